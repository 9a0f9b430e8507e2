=======
Top r19
=======

Commit 95ae538 on its own branch: top r18's commit 4ea3ce3 with the flow
changes on main since (the ECO's hold-leftover step, the global-route hook's
incremental route first, the ECO's port guard), the global route's layer
adjustment of 19% (commit 1054845), the detour count in the global-route
hook (merged on main as 2f8b6af) and one change of its own: the placement's
target density is 0.60 instead of 0.68. 8 threads (``NUM_CORES=8``), from
global placement, in a build of its own that took r18's synthesis,
floorplan and tile. The global route ran beside r18's second global route
and its detailed route.

Why
---

r18's global route cleared its overflow by detours in the columns' middles,
where the cells were packed to 0.75 to 0.84 of the rows while each column
region's rows were used to 0.41 (Top r18, Cause: detours). The target
density caps a bin's use, and the wires pull the cells up to it. 0.60 still
lies above the west end's use (0.43 at global placement, 0.51 after the
repairs).

Global placement
----------------

Every region stopped at the overflow of 0.16 (iterations 1,847, 1,861,
1,906 and 1,984), with no divergence guard; 36.6 minutes. The cells' use of
the rows by the columns' first and second pin channels, in the band's
middle, at global placement and after the global route (r18 in brackets):

.. list-table::
   :header-rows: 1

   * - middle by
     - global placement
     - after the global route
   * - column 1, first / second channel
     - 0.54 / 0.59 (0.62 / 0.59)
     - 0.72 / 0.81 (0.78 / 0.80)
   * - column 2, first / second channel
     - 0.56 / 0.56 (0.63 / 0.58)
     - 0.78 / 0.76 (0.84 / 0.78)
   * - column 3, first / second channel
     - 0.54 / 0.50 (0.61 / 0.53)
     - 0.73 / 0.55 (0.80 / 0.58)

The middles fill by about a third after global placement: the resizer's
buffers, the tree and 14,548 hold buffers land among the cells already
there, so the target moves the final use by 0.07 at most.

.. image:: img/top_place_r19_density.png
   :width: 100%
   :alt: Top r19 after placement, cell density: the column middles less packed than r18's, with the dark strips between the column regions still unused

Placement
---------

The placement report (SS, ideal clocks, placement estimate, after the
recovery) reads WNS -128.1 ps and TNS -1,572.8 ps, against r18's -83.4 and
-594.8 ps: the longer wires cost 45 ps on column 0's write path from the
scheduler's ``stage_write_bank[2]``, which binds as in r17 and r18::

  unit                               endpoints  worst_ps       tns_ps
  g_column[0].u_column                      53    -128.1      -1470.7
  g_column[0].u_column/u_scheduler           2     -45.3        -70.2
  g_column[2].u_column                       1      -1.2         -1.2
  g_column[3].u_column                       2      -3.7         -7.2
  u_canceller/u_tap1                         2     -18.4        -23.5

The recovery's first pass kept 62,417 swaps and undid 1,565 (13 minutes of
swapping), SLVT 27.5% to 1.6%, no figure worse, leakage at SS 27.7% lower.

Tree stage
----------

The stage's own figures only (its stage report was not run, since it needs
about 12 GB beside the 31 GB of r18's detailed route): the setup repair
ended at +0.1 ps in its own view (889 cells resized, 27 buffers), one hold
round inserted 14,548 hold buffers and ended at its margin, and the SRAM
clock pins lead by 43.7 to 64.9 ps at SS (median 53.6 ps) and 21.3 to
42.8 ps at FF (median 34.7 ps). 36 minutes. The registers' spread and the
port registers' were not read.

Global route
------------

Layer adjustment 19%, as r18's second route. Congested places after 10
extra iterations: 19 (r18 at 19%: 77). No overflow after 13 extra
iterations (28.1 minutes for the route, 52.7 for the stage, 14.1 GB at
most). Total wire length 3,264,408 um.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r18, second route (19%)
   * - detours (guides over 2 x half-perimeter + 20 um)
     - 128 nets, 12,593 um beyond
     - 139 nets, 13,575 um beyond
   * - setup WNS / TNS at SS, route's parasitics
     - -34.9 / -2,952.3 ps
     - -34.8 / -4,995.9 ps
   * - hold WNS at SS / FF, route's parasitics
     - +15.5 / -6.5 ps
     - +6.2 / -7.6 ps
   * - slew misses, route's parasitics
     - 153
     - 287
   * - placed WNS / TNS at SS (estimate)
     - -128.1 / -1,572.8 ps
     - -83.4 / -594.8 ps

The worst path on the route's parasitics is column 3's
``g_macro[4].write_data[55]`` (-34.9 ps), then column 1's scheduler
(-32.9 ps) and the canceller's first history macro's read address
(-22.9 ps). The detours sit where r18's did, most of them (79) by column
2's first pin channel.

Outcome
-------

The lower density gains little at the global route (11 fewer detours, TNS
2,044 ps better, hold better) and costs 45 ps of placed WNS, which is the
figure with a goal of its own (-47 ps). The layer adjustment made the
difference in both routes. The flow on main keeps 0.68, and r19's branch is
not merged. No detailed route was run on r19.
