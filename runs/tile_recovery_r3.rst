==========================================
Tile leakage recovery on route r3
==========================================

Tile route r3 closed timing with 18% of its cells on LVT, the tree's buffers
and the cells that the repairs chose. The finish stage now swaps cells to a higher
Vt in place where their slack allows (``vt_recovery.tcl``, late stage), so
``make tile-final`` gives a recovered tile. The run took r3's routed database
at 4 threads. Placement, tree and route were not run again.

Finish stage
------------

The rule of ``6_final.gds`` runs the flow's finish, then the recovery on
``6_final.odb`` with the SPEF extracted by the finish, and writes the result
over ``6_final.odb``. The database and SPEF as routed stay beside it as
``6_final_unrecovered.*``. ``final_outputs.tcl`` then writes the netlist, the
DEF and the SPEF again from the recovered database, and the GDS is streamed
last. KLayout streams from ``6_final.def``, not from the database, and each
``*D`` line of the SPEF names a driver's cell, so all three must follow the
swaps. A recovery that makes any figure worse fails the stage.

The first version of ``final_outputs.tcl`` wrote the DEF after extraction.
Extraction reorders each net's wire in the session and leaves out the
router's patches, and that DEF held 229 ``RECT`` shapes where the flow's has
143,224. The DEF is now written first. Run on r3's unrecovered database, the
script gives the flow's netlist and DEF byte for byte, and its SPEF differs
only in the date. On the recovered database it differs from them in the
11,747 swapped masters and in 38,051 ``*D`` lines of the SPEF, and in nothing
else.

The recovery kept 11,747 swaps and undid 1,476 that took a path below the
floor or moved a figure. Of the 4,469 LVT cells left, 1,963 are the tree's
buffers and dummy loads, which keep their Vt, and the other 2,506 are logic
on paths near the worst slack. The flops were RVT already::

    Swaps      11747 kept, 1476 undone, 34 checks of the figures
    Run time   91 s loading, 26 s measuring, 248 s swapping
    Leakage at SS_func: 0.0002578 W before, 0.0001864 W after (27.7% less)

Results
-------

Vt mix from the project's check (``vt-mix``, tile half), over 89,898 cells
without taps, fill and decap:

.. list-table::
   :header-rows: 1

   * - flavour
     - route r3
     - recovered
   * - RVT
     - 73,682 (82.0%)
     - 85,429 (95.0%)
   * - LVT
     - 16,216 (18.0%)
     - 4,469 (5.0%)
   * - SLVT
     - 0
     - 0

Power from sign-off's ``power`` check on the activity of the bench's
``test=workload`` run, at TT in func mode:

.. list-table::
   :header-rows: 1

   * - figure
     - route r3
     - recovered
   * - total
     - 54.70 mW
     - 54.35 mW
   * - leakage
     - 23.4 uW
     - 15.7 uW
   * - workload energy
     - 81.04 nJ
     - 80.52 nJ

Slack from sign-off's ``slack`` check, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, route r3
     - setup, recovered
     - hold, route r3
     - hold, recovered
   * - func, SS
     - +27.7
     - +27.7
     - +45.2
     - +45.2
   * - func, TT
     - +303.7
     - +303.7
     - +27.2
     - +27.2
   * - func, FF
     - +351.3
     - +351.3
     - +13.6
     - +13.6
   * - shift, SS
     - +737.7
     - +737.7
     - +45.2
     - +45.2
   * - shift, TT
     - +807.9
     - +807.9
     - +27.2
     - +27.2
   * - shift, FF
     - +845.1
     - +845.1
     - +13.6
     - +13.6

Run times at 4 threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - flow's finish (fill, final report with extraction and IR)
     - 7.4 min
     - 3.6 GB
   * - recovery
     - 6.1 min
     - not measured alone
   * - netlist, DEF and SPEF written again
     - 35 s
     - 0.5 GB
   * - GDS
     - 14 s
     - 0.8 GB
   * - final report and the three views
     - 5.8 min
     - not measured alone
   * - whole ``make tile-final tile-views``
     - 20.2 min
     - 3.6 GB
   * - whole ``signoff run``
     - 21.7 min
     - 9.5 GB

Sign-off
--------

The whole ``signoff run`` on the recovered tile, at 4 jobs, ended::

    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

No slack figure moved by 0.1 ps, as the recovery's own checks had found at SS
and FF. Leakage at TT fell by a third, but it is 0.03% of the tile's power at
the workload, so the total fell by 0.6%, mostly in the internal power of the
swapped cells. Cell area, the tree and IR drop (0.21%) are unchanged.

Own checks
----------

The project's Vt mix check passes on the recovered tile (``make vt-mix``, the
tile half, 3 s)::

    PASS: vt_mix tile: RVT 95.0%, LVT 5.0%, SLVT 0.0% of 89898 cells

Flat timing of the tile alone (``FLAT_LEVEL=tile make flat-timing``) reads
the rewritten netlist and SPEF, and passes all four runs in 3.7 minutes
(1.3 GB):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - +27.7
     - +45.2
   * - func, FF
     - +351.3
     - +13.6
   * - shift, SS
     - +737.7
     - +53.8
   * - shift, FF
     - +845.1
     - +18.3

Not checked
-----------

- ``runs/signoff.csv`` still holds r3's figures, since the run was made
  without ``--record``.
- The top has not been rebuilt on the recovered tile's views, and the top
  half of ``vt-mix`` was not run. The tile's GDS and views have new
  contents, so the top's stamp of them reruns the top from its database
  stage on the next ``make``.
- The recovery's memory was not measured on its own. The make's peak of
  3.6 GB is the flow's final report.
- The recovery holds each scene's WNS, not the margin above it. After it, the
  ten worst setup paths at SS lie within 1.2 ps of the WNS (r3: one path, the
  next at +43.3 ps), so the tile has less room for a change of views or
  derates than r3 had.
