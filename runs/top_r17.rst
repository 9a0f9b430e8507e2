=======
Top r17
=======

Commit 26467bb: the history taps' slice copies of the lane offset (Design
review, C20) on top of r16's flow (target density 0.68, every region's
global placement stopped at an overflow of 0.16, the placement's Vt
recovery on a SPEF of the estimate), with the recovery's early stage cut to
its first pass (SLVT to LVT). 8 threads, from synthesis, in the main build
with the tile of tile route r3. The decision stores' select copies (C21)
came later and are placed in top r18.

The recovery script had changed, so the tile's finish stage ran again first.
Its Liberty views and abstract came out the same to the byte (SHA-256) for
the third time, so the top was synthesized on unchanged tile views.

Global placement
----------------

Every region reached the overflow of 0.16 and stopped, and no divergence
guard fired::

  [INFO GPL-1001] Global placement finished at iteration 1820
  [INFO GPL-1016] Region 'column_region_1' placement finished at iteration 1815
  [INFO GPL-1016] Region 'column_region_2' placement finished at iteration 1885
  [INFO GPL-1016] Region 'column_region_3' placement finished at iteration 1958

Placement
---------

The placement report's script, run in a scratch folder on
``3_5_place_dp.odb`` (SS, ideal clocks, placement estimate), reads WNS -84.9
ps and TNS -1,789.4 ps, against r16's -182.4 and -8,840.8 ps. The history
taps no longer bind (tap 1 at -13.5 ps, r16 -182.4 ps), and the schedulers'
own paths are within 11.4 ps::

  unit                               endpoints  worst_ps       tns_ps
  g_column[0].u_column                      13     -84.9       -475.6
  g_column[0].u_column/u_scheduler           2     -11.4        -12.2
  u_canceller/u_tap1                         2     -13.5        -14.5
  u_output                                 101     -65.3      -1287.2

The worst path leaves column 0's ``stage_write_bank[2]`` on an SDFHx1 with
15 loads (172 ps of slew), then an INVx1 with 11 loads and a NOR2x1, before
a fanout buffer reaches the macro write registers. The drivers are the
synthesis sizes, since timing is repaired only after the tree. The output
buffer's worst paths run from ``first_word`` to ``select`` registers that
the placer pulled west towards their stores (-65.3 ps, ten repeaters on the
way), and from ``select`` through the merge chain to ``dec_data`` (-39.0
ps). Both end where C21 now puts the select registers beside the stores.

The placement's Vt recovery (first pass only) kept 59,772 swaps and undid
1,061 in 22 minutes with 127 checks of the figures. No figure moved by more
than 0.2 ps, and the placement report reads the same WNS afterwards (TNS
-1,789.2 ps)::

  flavour      before    share      after    share
  RVT          158574    66.0%     158574    66.0%
  LVT           16450     6.9%      76222    31.7%
  SLVT          65083    27.1%       5311     2.2%

  scene         setup WNS                 setup TNS                  hold WNS
                 before        after       before        after       before        after
  SS_func           -84.9        -84.9      -1789.4      -1789.2         12.4         12.4
  FF_func           217.9        217.9          0.0          0.0         -7.0         -7.0

  Leakage at SS_func: 0.008656 W before, 0.006335 W after (26.8% less)

The placed design holds 240,107 cells of its own (taps and endcaps left
out) on 36.3% of the rows.

.. image:: img/top_place_r17_density.png

Global route of r16's placement
-------------------------------

r14's global route had crowded the middle of column 2 (297 overflow after
10 extra iterations), and r14 had been legalized from 25% overflow. To
separate the density from the unconverged placement, r16's converged
placement (``3_5_place_dp.odb``, same density, no tree) was routed globally
in a scratch folder with the platform's layer adjustment of 0.25, M2 to M7
for signals and M4 to M7 for clocks, 4 threads. After 10 extra iterations
32 places were still congested (r14: 310), and after 14 none was::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total         16359356       4478033           27.37%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3060060 um

So r14's crowding came from its unconverged placement, and the density of
0.68 stays.

Clock tree and repair
---------------------

The tree stage took 33 minutes (r14: 74). Setup repair after the tree
ended at +0.02 ps in the repair's own view (597 cells resized, 64 buffers),
and one round of hold repair inserted 13,467 hold buffers for 14,271
failing endpoints. The stage report, after the final detailed placement,
reads (SS and FF, func mode, propagated clocks, placement estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - top r14
     - top r17
   * - setup WNS / TNS at SS
     - -20.6 / -323.9 ps
     - -27.9 / -65.7 ps
   * - hold WNS at SS / FF
     - +20.9 / +6.8 ps
     - +23.0 / +4.9 ps
   * - registers at SS (min / mean / max, largest distance from the mean)
     - 694.2 / 744.5 / 786.2 ps, 50.3 ps
     - 701.7 / 737.8 / 789.4 ps, 51.5 ps
   * - port registers off their mean at SS / FF
     - 33.5 / 23.8 ps
     - 50.3 / 30.6 ps
   * - largest clock-pin slew at SS, clk / ring_clk
     - 53.5 ps / not read
     - 66.6 / 63.6 ps
   * - SRAM clock leads at SS (median, range)
     - +53.3 ps (+8.6 to +62.6)
     - +51.7 ps (+32.3 to +63.7)
   * - SRAM clock leads at FF (median, range)
     - +34.6 ps (+7.1 to +44.7)
     - +35.3 ps (+21.7 to +41.5)
   * - cells (taps in, fill and decap out), hold buffers, SLVT share
     - 263,806, 12,260, 3.6%
     - 263,659, 12,762, 2.4%

The worst setup path is column 0's write path of the placement, now at
-27.9 ps: the repair sized up the inverter and the NOR2 to SLVT but left the
SDFHx1 stage register with its 15 loads and the INVx2 with 14 (234 ps of
slew). The next ones are column 3's ``write_slot`` into macro 4's write
data (-8.4 ps) and the output buffer's ``select`` to ``dec_data`` (-5.9 ps,
which C21 removes). Column by column the registers lie within 22.8 to 34.7
ps of their means at SS; the spread over 47 ps comes from tile 4's decision
store alone (its skid registers up to 789.4 ps). The port registers reach
50.3 ps from their mean (latest 788.2 ps), which was not traced further.

Five of the 48 SRAM pins stay outside the lead window after the chains'
four rounds, all at FF and one at SS too. Three hang on the tiles' trunk
with chains of 9 to 12 buffers, whose fast lead comes out at about half the
slow one where the chain model takes 0.6::

  sram                                 lead SS  lead FF  wire  buffers slow
  g_column[1].u_column/g_macro[0]         48.0     24.3   122       10    3
  g_column[2].u_column/g_macro[5]         32.3     23.6    32        2    0
  g_column[3].u_column/g_macro[0]         50.5     21.7   121        9    2
  g_tile[3].u_store                       53.6     27.4   178       12    1
  g_tile[4].u_store                       44.8     23.8    54        2    1

The tree stage also shows a difference that was not traced: the setup
repair ended at +0.02 ps in its own view, and the stage report after the
hold repair and the final detailed placement reads -27.9 ps on the same
column 0 path, with the INVx2 of 14 loads at 234 ps of slew.

SRAM clock chains tried on r17's placement
------------------------------------------

Two changes to the chains (commits cc8c09e and 190fce3) ran the tree
stage again on r17's placement in a build of its own (both applied to
commit 26467bb, 8 threads): of the chain sizes within 3 ps of the slow delay
wanted, the one with the least fast delay is taken (more RVT buffers, fewer
LVT ones), and after the last round a pin goes back to the chain that
measured best in an earlier round where its tap is still free. The leads
as the SRAM step reports them (SS / FF):

.. list-table::
   :header-rows: 1

   * - figure
     - top r17
     - with both changes
   * - pins outside 50 +/- 15 ps at SS or under 30 ps at FF
     - 5
     - 2
   * - range at SS, median
     - +32.3 to +63.7 ps, 51.7 ps
     - +22.4 to +62.5 ps, 51.5 ps
   * - range at FF, median
     - +21.7 to +41.5 ps, 35.3 ps
     - +14.9 to +54.6 ps, 37.2 ps

The three long chains from the tiles' trunk now meet both leads. Column 3's
macro 1, which r17 had on a trunk tap with ten buffers at +55.6 / +41.5 ps,
took a late tree net in the first round with three buffers and stayed there
(+22.4 / +14.9 ps); going back did not apply, since it never measured better.
Tile 4's decision store leads by 28.3 ps at FF. The first change alters the
tap costs (fewer buffers), so the assignment differs from the first round
on, which is the likely cause; it was not traced further. The rest of that
tree stage reads as r17's: setup -27.9 ps at SS (TNS -60.4 ps), hold +23.6 /
+5.1 ps, registers 51.3 ps off their mean, SLVT 2.4%.

Global route
------------

The stage's route with 50 extra iterations (resistance-aware assignment for
the worst tenth of the nets) reported these congested places in its
congestion reports:

.. list-table::
   :header-rows: 1

   * - extra iterations
     - 10
     - 20
     - 30
   * - congested places, all
     - 340
     - 33
     - 6
   * - of them in column 2 (x = 400 to 480 um)
     - 316
     - 30
     - 2

From iteration 20 on, the places left lie in a stripe 4 um wide at x = 432
to 438 um, y = 186 to 229 um, around column 2's clock tap on the band's
centre line. After the tree stage the cells fill that stripe to 100% of
its area (177 um2 in 4 x 44 um) with column 2's logic, top-level repair and
hold buffers and about a hundred buffers of the column's gated trees, and
the stripes from x = 412 to 468 um hold 67 to 96%, so the middle of column
2 as a whole is packed close to full. The route ended with no overflow after 41 extra iterations (2 h 19 min
for the stage at 8 threads, 12.1 GB at most)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2930574        926439           31.61%             0 /  0 /  0
  M4             2996599        983752           32.83%             0 /  0 /  0
  M6             2235087        769218           34.42%             0 /  0 /  0
  Total         16357598       4843947           29.61%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3340248 um

The hook's repair_design on the placement estimate then took 91 seconds
(154 slew misses, 273 buffers in 146 nets, 8 cells resized), where r12's
had run at 600 to 1,300 nets a minute. The hook started the incremental
route only after the repair, and the detailed placement that followed
crashed in the router's callback::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::setOrigin(int, int)
   6# dpl::Opendp::updateDbInstLocations()

The router tracks new nets only once the incremental route has started, so
the nets that the repair made were unknown to it. The hook now starts the
incremental route first, as the stock stage does (commit 3b89b16). r17 has
no global-route database, and its timing on the global route was not read.
