=======
Top r22
=======

Commit c061f15 (main with partial blockages over the column stores' cores
during the last global placement, Design review C23): top r21's synthesis,
floorplan and first global placement, main's last global placement, resize
step and tree stage. It ran in a build of its own that took r21's files up
to the placement's pin step (``3_2_place_iop.odb``). The last global
placement is the one that ran as the probe below (``do-3_3_place_gp`` of
the same commit's flow on the same input, 2 threads); its database was
taken into the build and the placement's stamp written by its own make
rule, so that the make run (``make top-cts NUM_CORES=4``) began at the
resize step. A rebuild from the commit runs the same global placement at
the build's thread count. The stages after it ran at 4 threads beside top
r20's resumed detailed route (14 threads), with their processes marked to be
ended first if memory ran out.

Why
---

r21's record read the column stores' cores at 76 to 80% after placement and
82 to 88% after the tree, where the detailed route keeps most of its
violations, and found that neither a lower target density nor an overflow
stop of 0.10 nor routability-driven placement spreads them. A reading of
r21's placement by owner (10 um bins, scratch script) shows why the regions
do not bind: each store's 5,500 um2 sits in a box about 100 um wide in the
80 um strip between the band's macro rows, inside a region 147 um wide, and
the last global placement, which stops at an overflow of 0.16, leaves its
excess there.

Two trials on the platform's small design decided the means:

- ``set_placement_padding -instances`` on half of its cells left global
  placement's cell area unchanged (37.806 um2 movable, 42.302 um2 with the
  pin density adjustment, at paddings of 0, 4 and 10 sites): the placer
  takes only its own global padding.
- A placement blockage with a maximum density of 30% over half of the core
  raised the placer's utilization from 79.6% to 123.5% (a full blockage:
  160.4%): the placer counts the blocked share as fixed area.

So the hook before the last global placement (``flow/scripts/top_store_blockages.tcl``)
puts a blockage of 85% maximum density over the middle 90% of each store's
cells, as the first global placement left them, and the hook after it
removes the blockages before the detailed placer and the repairs. On a bad
setting it stops (``TOP_STORE_DENSITY=120``: FLW-0905), and on a design
without column store cells too (the small design: FLW-0907).

Global placement
----------------

The blockages as placed (``3_3_place_gp.log``)::

    Column store 0: 38021 cells, partial blockage of 85% over x 65.61 to 186.66, y 167.79 to 235.14 um.
    Column store 1: 38134 cells, partial blockage of 85% over x 202.06 to 293.96, y 161.16 to 250.37 um.
    Column store 2: 38134 cells, partial blockage of 85% over x 384.49 to 474.15, y 161.75 to 254.65 um.
    Column store 3: 37978 cells, partial blockage of 85% over x 571.20 to 663.24, y 161.84 to 244.15 um.

Cell area in 10 um bins across the band's strip (y = 160 to 240 um), as a
share of the bin, from the global placements of r21 and r22 (same scratch
script): the stores' bins went from 55 to 70% (most 60 to 67%) to 40 to 57%
(most about 45%), and the stores now reach into the region's free space
beside them (x 300 to 310, 480 to 500 and 660 to 680 um). The canceller's
bins west of x = 60 um are unchanged (about 60%). The placement stopped at
its overflow of 0.16 at iteration 1,914 (r21: 1,959), with 6% more wire
length (2.089e6 against 1.971e6 um).

Placement
---------

The placement's Vt recovery (``build/top_flow/place/vt_recovery.rpt``)::

    SS_func setup WNS -122.2 ps, TNS -2959.2 ps, hold WNS 12.5 ps, none worse
    FF_func setup WNS 206.2 ps, TNS 0.0 ps, hold WNS -7.3 ps, none worse

    flavour      before    share      after    share
    RVT          157923    65.5%     157923    65.5%
    LVT           16965     7.0%      76054    31.5%
    SLVT          66267    27.5%       7178     3.0%

r18's placement, which r20 and r21 share, read -83.4 ps (TNS -594.8 ps), so
the spread stores cost about 39 ps of placed WNS and five times the TNS.

The placement's stage report (``build/top_flow/place/timing.rpt``, slow
corner, ideal clocks, placement estimate) puts two paths at the worst:
the packer's column 1 step register to its offset register (-122.2 ps) and
column 0's write path from its scheduler's ``stage_write_bank[2]`` (-122.0
ps; r18 -83.4 ps), then tile 4's decision store select to the output
buffer (-90.1 ps). The tree stage's repair meets all three (below).

Tree stage
----------

``make top-cts NUM_CORES=4``: 46 minutes (5.7 GB at most). The step that
stitches the chains in clock order moved 34,981 SI pins (leaf changes
30,394 before, 5,785 after) and removed 165 buffers left without loads.
The setup repair took 1,455 endpoints from -112.9 ps (TNS -9,713.7 ps) to
+0.004 ps (527 cells resized, 445 of them to a faster Vt, 10 buffers);
the hold repair found 4,528 endpoints and met its 10 ps margin with 3,890
hold buffers in one round (r21: 5,479 endpoints, 4,402 buffers). SRAM clock
leads: 43.5 to 63.8 ps at WC (median 52.8), 32.2 to 54.8 ps at BC (median
38.4); one pin missed the window in the chain model's last round.

The stage report on the tree-stage database (``build/top_flow/cts``,
func mode, propagated clocks, placement estimate)::

    corner  setup WNS  setup TNS   hold WNS   hold TNS
    SS           -0.5       -0.5       26.4        0.0
    FF          214.4        0.0        8.9        0.0

Register clock arrivals at SS: 724.1 to 798.2 ps (mean 764.1, 40.0 ps from
it at most); port registers 737.6 to 788.8 ps (26.5 ps from their mean);
every column within 34.1 ps of its mean. At FF: 435.8 to 485.3 ps, port
registers within 16.6 ps. Vt mix: RVT 63.8%, LVT 33.1%, SLVT 3.1%.

Cell area in the four boxes of r21's record (20 x 55 um across the
band's middle, y = 175 to 230 um; same scratch script):

.. list-table::
   :header-rows: 1

   * - box (x, um)
     - r21 placed
     - r22 placed
     - r21 after the tree
     - r22 after the tree
   * - 110 to 130 (column 0)
     - 70.3%
     - 59.8%
     - 72.3%
     - 61.6%
   * - 260 to 280 (column 1)
     - 77.8%
     - 58.9%
     - 86.9%
     - 65.5%
   * - 425 to 445 (column 2)
     - 79.5%
     - 63.4%
     - 87.8%
     - 70.7% (column store 2 554.3 um2, clock 71.8 um2)
   * - 600 to 620 (column 3)
     - 76.1%
     - 53.8%
     - 82.2%
     - 56.8%

Placement density after the tree (``flow/scripts/layout_picture.tcl`` with
``PICTURE_DENSITY=1``, as r21's picture); the stores' cores no longer show
as the dense patches of r21's:

.. image:: img/top_cts_r22_density.png

Global route
------------

``make top-grt NUM_CORES=14``: 42 minutes (14.0 GB at most; r21 73
minutes). The route had no overflow after 10 extra iterations (r21 14,
r20 15), with 3,351,357 um of wire (r21 3,322,951 um) and 29.1% of the
derated resources used. Its hook (``5_1_grt.log``)::

    [INFO FLW-0993] Global route: 25 detours of 255739 nets, 2378 um beyond their half-perimeters (route_detours.rpt).
    [INFO FLW-0968] Global route at WC: setup WNS -67.1 TNS -5707.4, hold WNS 18.3 TNS 0.0 ps
    [INFO FLW-0968] Global route at BC: setup WNS 177.0 TNS 0.0, hold WNS -8.0 TNS -8.0 ps
    [INFO FLW-0969] Global route: 46 slew, 0 capacitance and 0 fanout misses on its parasitics after repair_design on the estimate.

.. list-table::
   :header-rows: 1

   * - global route
     - extra iterations
     - detours
     - WC setup WNS / TNS (ps)
     - BC hold WNS (ps)
     - slew misses
   * - r20 (r18's placement)
     - 15
     - 145
     - -33.4 / -5,505.2
     - -7.9
     - not read
   * - r21 (r18's placement, chains in clock order)
     - 14
     - 222
     - -56.3 / -9,437.8
     - -1.3
     - 377
   * - r22 (stores spread)
     - 10
     - 25
     - -67.1 / -5,707.4
     - -8.0
     - 46

The detours that remain are fanout trees in column 2's store (the longest
355.1 um of guides on a 132.6 um half-perimeter, ``fanout_3678_net``). The
worst setup endpoints are the output buffer's ``dec_data`` registers
(-67.1 ps at ``dec_data[85]``), fed from the decision stores' select
registers, which bound the placement at -90.1 ps too; the tree stage's own
view had met them.

Detailed route
--------------

``make top-route NUM_CORES=14`` from the global route, started at 08:30
UTC: the router's pin access took 10 minutes, and pass 0 ended after 48
minutes with 134,857 violations (r20 174,898 and r21 187,766 at their
pass 0), at up to 33.9 GB. Pass 1 ended after 43 minutes with 41,490 violations
(r20 77,222, r21 88,681; r9, on a 25% layer adjustment, 37,997). The
route was stopped a minute into pass 2 when the session landed; pass 1's
database is its resume point (``5_2_route_snapshots/resume.odb``).

The router's snapshots hold no DRC markers (a reading of pass 0's
database found only the global route's 3 congestion markers), so where
pass 0's violations lie was not read; the router's own report comes at
pass 5.
