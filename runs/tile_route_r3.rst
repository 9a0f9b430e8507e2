=====================================
Tile, third routed run (tile route r3)
=====================================

The tile rebuilt from its placement at 8 threads with two changes from tile
route r2 (commit 8da5eda). repair_design now keeps a 20% slew margin and a 10%
capacitance margin, after placement and again on the global route, and the
clock tree takes LVT buffers instead of RVT. Timing is with propagated clocks
and the extracted SPEF read for each corner (``make tile-final``).

The slew miss of r2 was one INVx2 driving 16 loads, repaired to 320 ps on the
placement estimate, which the extracted wires then took to 327 ps. With the
margin the resizer repairs to 256 ps, and no pin of r3 is over the limit at
any corner.

.. list-table::
   :header-rows: 1

   * - figure
     - tile route r2
     - tile route r3
   * - SS setup WNS
     - +24.0 ps
     - +27.7 ps
   * - FF hold WNS
     - +15.9 ps
     - +13.6 ps
   * - clock tree path of the slow view
     - 365 ps
     - 285.4 ps
   * - register clock arrivals at SS
     - 319.5 to 400.3 ps (mean 371.6)
     - 258.3 to 316.9 ps (mean 299.3)
   * - cell area, utilization
     - 12,010 um2, 62.8%
     - 11,956 um2, 63%
   * - Vt mix (R / L / SL)
     - 84.3 / 15.7 / 0 %
     - 82.0 / 18.0 / 0 %
   * - detailed route
     - 45.4 min, 25.5 GB, 0 violations
     - 55.3 min, 24.5 GB, 0 violations
   * - sign-off slew at SS
     - 7 pins over 320 ps
     - none over

The worst setup path is still the broadcast of the expected levels to the
engines (``u_levels.levels[34]`` to ``g_engine[12].u_engine.early_metric[28]``,
+27.7 ps at SS). The worst hold paths are scan hops into SI pins at FF
(+13.6 ps).

Static drop
-----------

The flow's final report reads 1.26% on VDD and 1.23% on VSS, where sign-off
reads 0.21% on VDD against its 0.5% share (r2: 1.09% in the flow, 0.25% in
sign-off). The two
models differ in every input:

.. list-table::
   :header-rows: 1

   * - input
     - the flow's report
     - sign-off's ``ir``
   * - corner and supply
     - slow (WC), 0.63 V
     - typical, 0.7 V
   * - power
     - 144 mW, vectorless default activity at the slow corner, whose
       leakage is about seven times the typical one
     - 54.7 mW, the activity of the bench's workload run
   * - sheet resistances
     - the platform's
     - sign-off's extraction rules
   * - feed points
     - the flow's default
     - the tile's own M6 supply pins

So the flow's figure is a pessimistic bound that the partition budget does
not use. Sign-off's figure is the one held to the 0.5% share.

Sign-off
--------

The first whole ``signoff run`` on this tile (8 threads, about 25 minutes)
failed only ``electrical``, because the pending row of r2's slew miss had
nothing left under it. With the row removed, a second whole run, with
``--record``, which renewed the tile's rows of runs/signoff.csv, ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  power        4 of 4 items passed
    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off's figures: setup slack +27.7 ps, hold slack +13.6 ps, 54.7 mW at the
workload. Leakage recovery has not run on this tile.

.. image:: img/tile_route_r3.png
   :width: 600
