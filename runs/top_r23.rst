=======
Top r23
=======

Commit a80a030's RTL (the core's wait for ``ring_rst_n`` and the history
taps' refill, Design review C24 and C25) with main's flow, built from an
empty build folder on a new machine at 8 threads: ``make tile-views``, then
``make top-synth`` on the placed tile's views and ``make top-grt`` once the
routed tile's views stood. It is the first layout of the top with either
change. The flow is r22's (the column stores' partial blockages during the
last global placement), so r22 is the run to compare with.

Tile
----

The tile's RTL and flow did not change, and the rebuild reproduces tile
route r3: 21,117 violations after the router's pass 0 and none at the end,
in 75 minutes from RTL to its views.

Placement
---------

Top synthesis took 5 minutes. The last global placement stopped at its
overflow of 0.16 at iteration 1,914 (r22: 1,914) with 2.100e6 um of wire
(r22: 2.089e6 um) in 18.5 minutes. The partial blockages as placed
(``3_3_place_gp.log``)::

    Column store 0: 37988 cells, partial blockage of 85% over x 61.71 to 187.08, y 169.25 to 234.97 um.
    Column store 1: 37996 cells, partial blockage of 85% over x 203.00 to 292.93, y 153.45 to 246.93 um.
    Column store 2: 37996 cells, partial blockage of 85% over x 384.63 to 474.53, y 160.47 to 253.01 um.
    Column store 3: 38070 cells, partial blockage of 85% over x 571.08 to 667.10, y 163.99 to 243.85 um.

The placement's Vt recovery (``build/top_flow/place/vt_recovery.rpt``)::

    SS_func setup WNS -169.5 ps, TNS -4779.6 ps, hold WNS 12.4 ps, none worse
    FF_func setup WNS 217.1 ps, TNS 0.0 ps, hold WNS -7.2 ps, none worse

    flavour      before    share      after    share
    RVT          159038    66.1%     159038    66.1%
    LVT           16914     7.0%      75257    31.3%
    SLVT          64713    26.9%       6370     2.6%

The stage report (``build/top_flow/place/timing.rpt``, slow corner, ideal
clocks, placement estimate) puts every one of its ten worst paths in column
0's scheduler, from ``candidate[6]``: an SDFHx1 drives an INVx1 that takes
160.8 ps into a BUFx12f fanout buffer at 242.1 ps of slew, and the path ends
at -169.5 ps on ``stage_ahead[4][5]`` through 18 cells. r22's worst paths
were the packer's column 1 step register (-122.2 ps) and the same column's
write path (-122.0 ps). The canceller's worst is -60.1 ps, from tap 2's
``lane_tens_equal[6]`` to ``out_sample[400]``, and tap 1's is -14.2 ps on
its shifter (``slice_shift_64[3]`` to ``lane_level[36]``), read in a scratch
session on the same database. Neither runs through the refill's address
select. The placement density (same script as r22's picture):

.. image:: img/top_place_r23_density.png

Tree stage
----------

22 minutes at 8 threads (5.9 GB at most; r22 46 minutes at 4). The
balance met its target of 761.5 ps in three rounds, and the SRAM chains
brought every lead inside its window in three rounds: 45.3 to 63.8 ps at
WC (median 52.4) and 32.7 to 56.6 ps at BC (median 38.2), so no pin misses
at FF for the first time (r22: 43.5 to 63.8 and 32.2 to 54.8 ps, one pin
missed in the chain model). The step that stitches the chains in clock
order moved 35,192 SI pins (leaf changes 30,519 before, 5,621 after). The
setup repair took 1,166 endpoints from -189.1 ps (TNS -10,162.8 ps) to
+0.017 ps (764 cells resized, 12 buffers), and the hold repair met its
10 ps margin on 4,151 endpoints with 4,118 hold buffers in one round
(r22: 4,528 and 3,890).

The stage report on the tree-stage database (``build/top_flow/cts``,
func mode, propagated clocks, placement estimate)::

    corner  setup WNS  setup TNS   hold WNS   hold TNS
    SS           -2.2       -9.8       14.4        0.0
    FF          230.2        0.0        9.2        0.0

The worst setup path at SS is the refill's: tap 1's read address from the
canceller's ``input_delay1[7]`` to ``raddr_in[5]`` of its first macro
(-2.2 ps), then tap 2's (-1.5 ps), so the refill's select sits on the band's
worst path by a few ps after the tree. Register clock arrivals at SS: 732.9
to 806.8 ps (mean 764.8, 42.0 ps from it at most, column 3's branch), every
column within 42.0 ps of its mean. At FF: 438.7 to 492.2 ps (32.1 ps). Vt
mix: RVT 64.3%, LVT 32.7%, SLVT 3.0%.

The stage report's row of port registers (737.6 to 803.2 ps at SS, 38.4 ps
from their mean against the 30 ps target) takes the registers of every
input but ``scan_en``, the reset synchronizers and the scan chains' first
flops among them; the clock summary check, which leaves the clock, reset
and scan ports out, has not run on r23. The new synchronizer's first flop
(``u_ring_reset_core_sync``) sits at 777.8 ps at SS, and its input from
``ring_rst_n`` arrives at 377.4 ps against its 941 ps bound (scratch
session on the tree-stage database, placement estimate).

Global route
------------

``make top-grt``: 39 minutes at 8 threads (14.1 GB at most; r22 42
minutes at 14). No overflow after 11 extra iterations, with 3,365,958 um of
wire (r22 3,351,357 um) and 29.2% of the derated resources used. Its hook
(``5_1_grt.log``)::

    [INFO FLW-0993] Global route: 41 detours of 255304 nets, 3737 um beyond their half-perimeters (route_detours.rpt).
    [INFO FLW-0968] Global route at WC: setup WNS -38.9 TNS -5878.0, hold WNS 6.4 TNS 0.0 ps
    [INFO FLW-0968] Global route at BC: setup WNS 233.4 TNS 0.0, hold WNS -2.2 TNS -2.2 ps
    [INFO FLW-0969] Global route: 141 slew, 0 capacitance and 0 fanout misses on its parasitics after repair_design on the estimate.

.. list-table::
   :header-rows: 1

   * - global route
     - extra iterations
     - detours
     - WC setup WNS / TNS (ps)
     - BC hold WNS (ps)
     - slew misses
   * - r22 (RTL before a80a030)
     - 10
     - 25
     - -67.1 / -5,707.4
     - -8.0
     - 46
   * - r23
     - 11
     - 41
     - -38.9 / -5,878.0
     - -2.2
     - 141

The worst endpoints of the route's timing were not read out of the hook's
log in this session.

Detailed route
--------------

``make top-route NUM_CORES=14`` on the global route's database, with
little else running: about 10 minutes of pin access, then 35 minutes for
pass 0 and 41 for pass 1, at 35.2 GB at most (r22: 48 and 43 minutes
beside other runs). Passes 2, 3 and 4 took 28, 24 and about 10 minutes.

.. list-table::
   :header-rows: 1

   * - violations after pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - r20 (r18's placement)
     - 174,898
     - 77,222
     - 76,196
     - 30,993
     - 21,716
   * - r22 (stores spread)
     - 134,857
     - 41,490
     - not reached
     - not reached
     - not reached
   * - r23
     - 134,839
     - 44,186
     - 41,085
     - 7,631
     - 4,090

The route was stopped in pass 5 when the session landed. The router's
database after each complete pass stays in the build folder as the stage's
resume point, which a new machine does not keep. No picture of the partial
route was drawn, since a second session on it would have shared the
machine's memory with the router.

Second detailed route
---------------------

The next session found the build folder kept. The stage resumed from the
pass-4 database and stopped in its first pass with DRT-1231 on two SDFHx1
pins (``u_canceller/newest_tent[101]$_DFFE_PP_/SE`` and
``g_column[0].u_column/g_bank[0].g_slot[16].word[5]$_DFF_P_/D``), so the
route was started again from the global route (``make top-route
NUM_CORES=14``). It repeated the first route to the violation: 134,839,
44,186, 41,085, 7,631 and 4,090 after passes 0 to 4. Its passes took 46,
46, 35, 23 and 11 minutes (the first route's 35, 41, 28, 24 and about 10),
at 35.1 GB at most.

.. list-table::
   :header-rows: 1

   * - violations after pass
     - 4
     - 5
     - 6
     - 7
   * - r23, second route
     - 4,090
     - 2,927
     - 2,480
     - 2,006

Passes 5 to 7 took 11, 11 and 10 minutes each, but used only 29 to 45
minutes of processor time each at 14 threads: the few routing windows
that still hold violations set each pass's time. The count fell by 15% to
28% a pass. The route was stopped 3 minutes into pass 8 (1,955 violations
at 40%) to try the resume with the change below; pass 7's database is its
resume point.

.. image:: img/top_route_r23_pass7.png
   :width: 700

Where the violations are
~~~~~~~~~~~~~~~~~~~~~~~~

The router's report after pass 5 (``5_route_drc.rpt-5.rpt``, 2,927
violations; 1,304 end-of-line keep-out, 721 shorts, 332 spacing, 271
end-of-line spacing, 194 cut spacing; 983 on M2, 743 on M4, 685 on M3)
puts 1,843 of them in the 100 x 50 um from x 400 to 500 um and y 200 to
250 um, the middle of column 2, and 837 in the one 10 um square from x 430
to 440 um and y 210 to 220 um. The 50 um squares with the most::

    x, y (um)   violations
    400, 200    1,363
    450, 200      480
     50, 200      435
    350, 200      257
      0, 200       54

That square lies below the mouth of the pin channel between column 2's
SRAMs 0 and 1 (x 425.4 to 435.6 um, from y 239.9 um up): SRAM 0 is
mirrored, so the channel holds the pins of both macros, 138 signal pins
each. Every column has such a channel between its SRAMs 0 and 1 (column 0
at x 91.0 to 101.2 um, under the second-worst square above; column 1 at
242.5 to 252.7 um and column 3 at 608.3 to 618.5 um, with few
violations), so the channel alone does not explain column 2. Read on the
databases of this run (one thread, beside the route):

- In the 10 um squares at x 430 to 440 um the cells take 74.6% of the area
  at y 210 to 220 um after placement (``3_5_place_dp.odb``) and 90.2%
  after the tree stage (``4_cts.odb``, and the same at the global route).
  17 squares of the band reach 80% after the tree stage and none after
  placement. Two are denser than this one, at the west edge (x 0 to
  10 um, 93.8%, where the port registers sit) and in column 0 (x 130 to
  140 um, 90.3%), and neither holds many violations, so density alone
  does not explain the square either.
- The strip from y 200 to 230 um holds 1,279 cells after placement and
  1,424 after the tree stage. The 161 added are 83 buffers of the trees
  of column 2's slot clock gates, 43 of the tree builder's dummy loads and
  25 hold buffers (the tree builder adds 3,885 dummy loads over the top,
  on 301 nets).
- 343 of the strip's cells are the placement repair's BUFx6f repeaters,
  305 of them on nets of tile 2's and tile 6's decision stores. These nets
  run from about x 368 um to about x 500 um, and the repair puts their
  middle repeater at the same x on each, in this strip.
- Padding those repeaters by 2 sites on each side in the placement's
  legalization (a scratch run of the flow's two stages on this run's
  global placement, not committed; the repair itself reproduced the run's
  database to the bit) moved the square's density from 74.6% to 74.0%, so
  it was not taken up.

The strips of 20 x 50 um under each column's channel mouth (y 190 to
240 um, the channel's x range widened by 5 um on each side), read on the
tree stage's database and on pass 5's report:

.. list-table::
   :header-rows: 1

   * - strip
     - cells
     - density
     - placement repeaters
     - tree buffers / dummy loads
     - hold buffers
     - violations after pass 5
   * - column 0, x 86.0 to 106.0 um
     - 4,544
     - 56.8%
     - 312
     - 53 / 36
     - 1
     - 493
   * - column 1, x 237.5 to 257.5 um
     - 3,635
     - 60.0%
     - 360
     - 194 / 78
     - 46
     - 0
   * - column 2, x 420.4 to 440.6 um
     - 4,202
     - 65.8%
     - 909
     - 178 / 120
     - 54
     - 1,158
   * - column 3, x 603.3 to 623.5 um
     - 3,587
     - 53.0%
     - 302
     - 113 / 56
     - 42
     - 0

Column 2's strip holds about three times the placement repeaters of the
others. Of 47 buffers drawn at random in the 10 x 30 um at x 430 to
440 um and y 200 to 230 um, 24 are repeaters on nets of tile 2's and tile
6's stores, 4 repeaters on nets from about y 150 um to y 280 um, 3 on nets
of column 2's SRAM read registers (which stand in the channel), 9 in the
trees of column 2's slot gates and of a leaf, and the rest on the
scheduler's nets and fanout trees. Five were traced back and forward through their buffers: four sit on the merge
bus's hop from tile 1's store to tile 2's and from tile 5's to tile 6's
(448 bits each, from store cells at about x 343 um to store cells at about
x 500 um), and one on a net from column 2's south logic to one of its
north output registers, which stand in the channel itself
(``north_sw0_data[16]``, from y 121 um to y 281 um). This is the
likeliest cause and the next change to judge at placement: the repeaters
of those buses kept off the channel's mouth, or the hop made shorter. It
has not been tried.

Resume with the named nets cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stopped resume of r20 and r23 stopped on an SDFHx1 pin of a net
whose wires came from the database. The stage took the wires off every
net on the same pin of the same cell, which on r20 undid most of its
route. It now takes off only the nets that the stop names
(``route_cut_net.tcl``), and starts again, for at most eight stops.

From pass 7's database (``make top-route NUM_CORES=14``, 14 threads) the
stage stopped four times, each time early in the first pass: on the two
pins above, then on one, two and one more SE pins as the first pass went
further (past 10%, 10% and 20% of it), and its cuts took the wires off six
nets (five scan-enable fanout nets on SE pins, one data net on a D pin). Each
attempt cost about 3 minutes of track assignment and data preparation
before the pass. The fifth attempt went through its first pass in 27
minutes, at 34.7 GB at most, and left 2,099 violations (pass 7 left
2,006, and the six nets had no wires). Its second and third passes left
1,990 and 1,984 in 24 and 1.4 minutes, as the router's first three passes
do little on a routed database (``route_resumable.sh`` gives the reason).
Its passes 3 to 6, the first that repair, left 1,628, 1,390, 1,238 and
1,167 in about 6 to 7 minutes each (the first route's passes 5 to 7 took
10 to 11), and the route was stopped in pass 7 at 04:23 UTC to land. Its
pass-6 database (1,167 violations) is the stage's resume point in the
build folder, with the six cuts in its ``cut.log``. So a resume costs about 50 minutes of
first passes and 3 minutes a stop, against about 3 hours 25 minutes to
reach pass 7 from the global route.

The router also has a single-step mode (``detailed_route -single_step_dr``
with ``drt::step_dr``, each pass with its own settings), with which a
resume could start at the repairing passes. It has not been tried.


Pins at the die's edge
~~~~~~~~~~~~~~~~~~~~~~

The router's report after the resume's pass 5 (1,238 violations) held 132
within 3 um of the west edge, almost all between an input pin's net and
VSS or VDD: shorts, spacing and end-of-line keep-outs on M4 at x 0.248 to
0.352 um, and spacing on M6 from x 0. The band's grid puts an M5 strap pair
at x 0.24 to 0.36 and 0.43 to 0.55 um, with an M2-to-M5 via stack on each
rail, so a landing on M4 every 0.27 um in each column. The pin picker
(``top_pins.tcl``) keeps a pin off the supply wires of its own layer by the
minimum spacing, but not off those landings, nor by the spacing table's
0.072 um beside a wide shape: an M4 pin whose track runs into a landing can
leave the edge only by a jog in the few tracks before it, and an M6 pin
0.063 um from a 0.288 um strap breaks the rule by itself, which no route
can mend. The clusters were otherwise 389 violations in the 10 um square
at x 430, y 210 um (column 2's mouth), 310 at x 90, y 230 um (column 0's),
98 at x 470, y 210 um and 80 at x 390, y 220 um.

``pin_escape.tcl`` (commit 68cb343) now runs on the route's input before
each route and resume. On r23's resume point it found 174 of the 1,091
edge pins blocked within 1 um of the edge (141 west on M4, 22 west and 11
east on M6), moved each to the nearest free track (78 by -0.048 um, 63 by
+0.048 um, the rest by 0.064 to 0.384 um), took the wires off their nets,
and a second run on the result found none. The resume then ran the
router's pin access again, since the moved pins had no access point.

From the resume point with the pins moved (``make top-route
NUM_CORES=14``), the stage ran the router's pin access again (about 10
minutes) and went through without a stop. Its passes left:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - resume from pass 7's database, 2,006 (previous record)
     - 2,099
     - 1,990
     - 1,984
     - 1,628
     - 1,390
     - 1,238
     - 1,167
   * - resume with the edge pins moved
     - 1,291
     - 1,082
     - 1,072
     - 841
     - 806
     - 748
     - 694

After its pass 5 no violation lay at either edge. The 748 left were all in
the middles of columns 0 and 2: 258 in the 10 um square at x 430, y 210
um, 230 and 34 at x 90 and 100, y 230 um, 75 at x 470, y 210 um, 42 at
x 430, y 220 um, 35 at x 390, y 220 um and 33 at x 430, y 200 um. The
repairing passes took 6 to 7 minutes each and 4 to 7% of the count.

Cells spread under the hotspots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Column 0's spot (x 97 to 99.5, y 231 to 235.5 um) holds 60 cells of
column 0's scheduler, nearly all AO32, AO221 and OR5 of six pins, whose
nets run among each other. Its rows are only 55% full, so the spot is
short of wiring rather than of room. Column 2's spot (x 432 to 435.5, y 214
to 219 um) is 95% full, with SDFHx1 store flops, AO221 and OAI22 cells and
the placement repair's BUFx6f repeaters. Both lie in the stripes below
their column's SRAM pin channels.

``route_spread.tcl`` (commit 0f73a80, ``make top-route-spread``) was run
on the pass-6 database: it padded the 319 cells that touch two or more of
pass 5's violations by 4 sites a side and legalized with at most 10 um of
movement. It moved 687 cells by at most 6.6 um and took the wires off
1,617 nets. The spots' rows went from 55, 95, 80 and 56% to 48, 78, 72
and 50%. The resume after it stopped once in its first pass with DRT-1231
on the SE pin of ``g_slot[17].word[4]`` in column 2 (the same pin as the
resume before the pins moved; one net cut) and then left:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - resume after the spread
     - 30,515
     - 12,013
     - 9,917
     - 7,768
     - 6,552
     - 5,466

Pass 1 took 33 minutes and passes 3 to 5 took 14 to 17. After pass 5 the
square at x 430, y 210 um held 1,969 violations (258 before), x 430, y
220 um 1,059 (42), x 470, y 210 um 863 (75) and column 0's spot 618
(230). Rerouting the moved cells' nets through the same stripes added far
more violations than the room took away, which fits the spots being short
of tracks for the nets that cross them rather than of cell area. The
spread was dropped: the route was stopped in pass 6 at 10:07 UTC, and the
pass-6 database of the resume before it (694 violations, kept in the build
folder as ``old/r23e_pass6.odb``) was put back as the resume point. The
step and its make target stay in the tree, unused by the flow.

.. image:: img/top_route_r23e_pass6_column2.png
   :alt: Column 2's middle (x 380 to 500 um, y 180 to 250 um) in the pass-6 database of the resume with the edge pins moved; the SRAMs' lower edges at the top

The picture shows column 2's middle in the resume point (supply nets
hidden). The vertical wiring is densest in the stripes below the SRAM pin
channels at x 425 to 436 um and 469 to 479 um, where the violations are.
