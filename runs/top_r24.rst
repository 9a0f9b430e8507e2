=======
Top r24
=======

The build folder of r23 did not survive a change of machine, so the whole
design was built again from an empty folder at 8 threads: ``make
tile-views``, ``make top-synth`` on the placed tile's views, and ``make
top-cts`` and ``make top-grt`` once the routed tile's views stood. Two
changes go into this layout beside r23's flow:

- The band's RTL checks wait for a reset of eight edges, and the tile
  commit check reads the column's commit reset directly (commit cd26434,
  Design review CR17). The checks are not synthesized, but the netlist
  moves with them: 231,139 cells against 231,601 from the RTL before the
  change, in two syntheses that each repeat to the byte. The flop count is
  the same (39,247). So r24 does not repeat r23's placement.
- A region adjustment was to keep half of M3 and M5 off the band's middle
  below each SRAM pin channel in the global route (commit 74136cf), where
  r23's detailed route left nearly all of its last violations. It raised
  the capacity there instead and was taken out before the route went on
  (commit 04cc7bd, below), so r24's global route runs as r23's did.

Tile
----

The tile's RTL and flow did not change. Its route repeated tile route r3
(21,117 violations after pass 0, none at the end), and its views stood 92
minutes after the start, beside the top's synthesis and a bench run.

Placement
---------

Top synthesis took 5 minutes. The last global placement stopped at its
overflow of 0.16 at iteration 1,847 (r23: 1,914) with 2.068e6 um of wire
(r23: 2.100e6 um) in 31 minutes (r23: 18.5, with less beside it). The
partial blockages as placed (``3_3_place_gp.log``)::

    Column store 0: 38138 cells, partial blockage of 85% over x 61.37 to 186.44, y 168.73 to 234.68 um.
    Column store 1: 38013 cells, partial blockage of 85% over x 203.65 to 294.37, y 153.96 to 242.12 um.
    Column store 2: 38013 cells, partial blockage of 85% over x 384.02 to 474.09, y 156.84 to 246.41 um.
    Column store 3: 38054 cells, partial blockage of 85% over x 571.06 to 663.82, y 162.61 to 244.09 um.

The placement's Vt recovery (``build/top_flow/place/vt_recovery.rpt``)::

    SS_func setup WNS -133.5 ps, TNS -2149.9 ps, hold WNS 12.4 ps, none worse
    FF_func setup WNS 211.1 ps, TNS 0.0 ps, hold WNS -7.6 ps, none worse

    flavour      before    share      after    share
    RVT          151874    63.2%     151874    63.2%
    LVT           17972     7.5%      83193    34.6%
    SLVT          70457    29.3%       5236     2.2%

It took 29 minutes (r23 22). The placement reads -133.5 ps (TNS -2,149.9
ps) against r23's -169.5 ps (TNS -4,779.6 ps), still short of the -47 ps
goal.

The stage report (``build/top_flow/place/timing.rpt``, slow corner, ideal
clocks, placement estimate) puts the worst paths in the output buffer, from
tile 0's decision store select register to ``dec_data``::

       slack  startpoint                                  endpoint
      -133.5  g_tile[0].u_store/select[6]$_DFF_P_/QN      u_output/dec_data[2]$_DFF_P_/D
       -90.7  g_tile[0].u_store/select[5]$_DFF_P_/QN      u_output/dec_data[1]$_DFF_P_/D
       -80.3  u_canceller/input_delay2[6]$_DFF_P_/QN      u_canceller/u_tap2/g_bank[0].u_regfile/u_macro/raddr_in[5]

By unit (``unit_slack.rpt``): the output buffer -133.5 ps (16 endpoints),
tap 2 -80.3 ps (24), column 0's store -45.4 ps and its scheduler -29.4 ps,
and no other unit under -22 ps. In r23 column 0's scheduler bound at
-169.5 ps. The placement density (the stage report's picture):

.. image:: img/top_place_r24_density.png
   :alt: Placement density of top r24, the band's four column regions between the tile rows

Tree stage
----------

``make top-cts``: 32 minutes at 8 threads (r23 22), with the stage report.
The balance met its target of 759.3 ps in three rounds. The SRAM chains
left 2 of 48 leads outside their window after four rounds and put one pin
back on the chain that measured best: 41.7 to 60.0 ps at WC (median 51.0)
and 28.5 to 48.3 ps at BC (median 38.3), so two pins are under the 30 ps
asked for at FF in the chain model (r23: none). The chains in clock order
moved 35,179 SI pins (leaf changes 30,454 before, 5,724 after). The setup
repair took 1,117 endpoints to -25.9 ps (1,312 cells resized, 4 buffers)
and stopped there (RSZ-0062), where r23's reached +0.017 ps. The hold
repair met its margin with 4,160 hold buffers in one round (r23 4,118).

The stage report (``build/top_flow/cts``, func mode, propagated clocks,
placement estimate)::

    corner  setup WNS  setup TNS   hold WNS   hold TNS
    SS          -26.1      -66.0       27.3        0.0
    FF          196.6        0.0        9.5        0.0

       slack  startpoint                                  endpoint
       -26.1  g_tile[4].u_store/select[0]$_DFF_P_/QN      u_output/dec_data[1]$_DFF_P_/D
       -23.6  g_tile[0].u_store/select[1]$_DFF_P_/QN      u_output/dec_data[19]$_DFF_P_/D
        -6.6  g_tile[4].u_store/select[4]$_DFF_P_/QN      u_output/dec_data[2]$_DFF_P_/D

The output buffer's ``dec_data`` paths from the decision stores' select
registers bind again, as they did in r16 to r18 before each store took its
own select copy (Design review C21). Register clock arrivals at SS: 727.3
to 794.2 ps (mean 759.4 ps, 34.7 ps from it at most, r23 42.0 ps), every
column and tile within 34.7 ps of its mean; at FF 26.2 ps. Vt mix: RVT
61.5%, LVT 35.9%, SLVT 2.6%.

Global route
------------

The first global route ran with the pin channel stripes' region adjustment
(``TOP_GRT_STRIPE_ADJUSTMENT`` = 0.5 on M3 and M5 in eight stripes of 12.2
by 76.3 um, from y 163.5 to 239.9 um). Beside it, a scratch run from the
same tree-stage database at 6 threads had the adjustment at 0. Their
resource analyses (``GRT-0053``):

.. list-table::
   :header-rows: 1

   * - layer
     - original
     - derated, stripes at 0
     - derated, stripes at 0.5
   * - M3
     - 5,270,920
     - 4,008,925 (23.94%)
     - 6,034,444 (-14.49%)
   * - M5
     - 4,283,070
     - 3,172,802 (25.92%)
     - 3,326,875 (22.32%)

Every other layer read the same in both. The region adjustment gave M3
about 2 million more edges than the stripes' whole share of the layer,
so OpenROAD's region adjustment raised the capacity of the stripes' edges
instead of lowering it, and the router would have pulled traffic into
them. The first run was stopped in its third extra iteration and the
scratch run in its own third extra iteration, the adjustment was taken out of the hook (commit 04cc7bd), and ``make
top-grt`` ran again at 8 threads as in r23. The stripes' geometry stays
for the hand-run report ``route_stripes.tcl``. Keeping traffic out of the
stripes needs another means, such as routing blockages for the global
route alone, and has not been tried.

``make top-grt`` at 8 threads, started again at 18:16 UTC: no overflow
after 17 extra iterations (r23 11), with 3,392,526 um of wire (r23
3,365,958 um) and 29.43% of the derated resources used (r23 29.2%), about
50 minutes to the end of the route itself (``GRT-0096``)::

    Layer         Resource        Demand        Usage (%)
    M2             3103056       1009860           32.54%
    M3             4008925       1396696           34.84%
    M4             3023549        977123           32.32%
    M5             3172802        673980           21.24%
    M6             2538195        758536           29.88%
    M7             1135208        181876           16.02%

The stage ended at 19:13 UTC, 57 minutes in all at 13.8 GB at most. Its
hook (``5_1_grt.log``)::

    [INFO FLW-0993] Global route: 112 detours of 254992 nets, 12159 um beyond their half-perimeters (route_detours.rpt).
    [INFO FLW-0968] Global route at WC: setup WNS -37.5 TNS -4287.3, hold WNS 21.6 TNS 0.0 ps
    [INFO FLW-0968] Global route at BC: setup WNS 201.1 TNS 0.0, hold WNS 4.5 TNS 0.0 ps
    [INFO FLW-0969] Global route: 260 slew, 0 capacitance and 0 fanout misses on its parasitics after repair_design on the estimate.

.. list-table::
   :header-rows: 1

   * - global route
     - extra iterations
     - detours
     - WC setup WNS / TNS (ps)
     - BC hold WNS (ps)
     - slew misses
   * - r23
     - 11
     - 41
     - -38.9 / -5,878.0
     - -2.2
     - 141
   * - r24
     - 17
     - 112
     - -37.5 / -4,287.3
     - +4.5
     - 260

On the route's parasitics hold is met at both corners (r23: -2.2 ps at
BC). The worst setup endpoints were not read out of the hook's log.

Vertical demand below the pin channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``route_stripes.tcl`` (run by hand on ``5_1_grt.odb``) counts, for each
stripe and the boxes of its width west and east of it, the guides of each
vertical layer that cross the stripe's middle height (y 201.7 um), against
the layer's tracks there. Totals over the eight stripes::

    box side      M3 used/tracks  M5 used/tracks  M7 used/tracks
    all west         1749/2712        855/2032        283/1520
    all stripe       1929/2712       1089/2032        344/1520
    all east         1897/2712        706/2032        242/1520

The stripes carry 10% more M3 guides than the boxes west of them and 27%
more M5, and the two worst lie in column 2, where r23's spots were: x
424.4 um with 276 of 339 M3 and 202 of 254 M5 tracks (80%), and x 607.3 um
in column 3 with 273 and 192. Column 0's first stripe (x 90.0 um, r23's
other spot) holds 232 and 145, no more than its west neighbour on M3.
These are guides of the global route, whose shares of the stripes the
detailed router then has to realise beside the cells' own pin access; the
count gives a figure to compare when a means of keeping traffic out of
the stripes is tried.
On the tree stage's database, which holds no global route, the script
stops with FLW-0998.

Detailed route
--------------

``make top-route NUM_CORES=14`` started at 19:14 UTC on the global
route's database, with under an hour of the session left. The stage's
pin step found 174 of the 1,091 edge pins blocked (as in r23) and moved
them before the router started::

    [INFO FLW-0917] 1091 edge pins, 174 blocked, 174 moved.

The router's pin access and track assignment took about 8 minutes and its
pass 0 about 38 minutes at 34.0 GB at most. Pass 0 left 136,383
violations (r23 134,839, r22 134,857). The route was then stopped at 20:02
UTC, at the end of the session. Its pass-0 database stays in the build folder as the stage's
resume point (``5_2_route_snapshots/resume.odb``), which a new machine
does not keep. Where the violations lay was not read, and no picture of
the partial route was drawn.
