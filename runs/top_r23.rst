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
