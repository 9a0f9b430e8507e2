====
Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile r1
     - tile
     - detailed placement
     - +99.3
     - 0
     - not timed
     - not routed
     - not routed
     - 11,138
     - Tile, first placement at 941 ps
   * - top r1
     - top
     - global placement and repair (detailed placement failed)
     - -411.3
     - -1,217,950
     - not timed
     - not routed
     - not routed
     - 28,861 (own cells)
     - Top, first placement at 941 ps
   * - tile route r1
     - tile
     - routed, filled, GDS
     - +29.3 (SS)
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 11,842
     - Tile, first routed run
   * - top r2
     - top
     - detailed placement (legal)
     - -337.5
     - -814,470
     - not timed
     - not routed
     - not routed
     - 28,694 (own cells)
     - Top, first placement at 941 ps
   * - tile route r2
     - tile
     - routed, filled, GDS (slew ECO at finish)
     - +24.0 (SS)
     - 0
     - +15.9 (FF)
     - 0
     - 0
     - 12,010
     - Tile, second routed run
   * - top r3
     - top
     - detailed placement
     - -157.6
     - -113,094
     - not timed
     - not routed
     - not routed
     - not recorded
     - Top, placement with registered packer words
   * - top r4
     - top
     - detailed placement
     - -81.4
     - -2,146
     - not timed
     - not routed
     - not routed
     - 32,364 (own cells, taps in)
     - Top, placement with registered packer words
   * - top r4 clock tree
     - top
     - clock tree and setup repair (no hold repair)
     - -50.4
     - -14,254
     - -351.8 (SS), -241.5 (FF)
     - not routed
     - not routed
     - not recorded
     - Top r4, clock tree and routing (first pass)
   * - top r4 global route
     - top
     - global route, not converged (stopped with the session)
     - not timed
     - not timed
     - not timed
     - not converged after 30 + 10 rounds, up to 608 in one routing tile
     - not routed
     - not recorded
     - Top r4, clock tree and routing (first pass)
   * - top r5
     - top
     - detailed placement (column regions)
     - -804.2
     - -1,679,239
     - not timed
     - 106,447 after 10 rounds on the placed design, at most 23 a routing tile
     - not routed
     - 33,756 (own cells, taps in)
     - Top r5, column regions and a first routed top
   * - top r5 clock tree
     - top
     - clock tree (SLVT), no repair
     - -885.9
     - -2,083,765
     - -299.1 (SS), -175.5 (FF)
     - not routed
     - not routed
     - not recorded
     - Top r5, column regions and a first routed top

   * - top r6
     - top
     - detailed placement (band 160.38 um high)
     - -962.7
     - -1,267,495
     - not timed
     - 14,859 after 10 rounds on the placed design, all on 80 scan nets over the north tiles
     - not routed
     - 33,663 (own cells, taps in)
     - Top r6, a taller band and a first detailed route
   * - top r6 clock tree
     - top
     - clock tree (SLVT), no repair
     - -1,071.9
     - -1,479,668
     - -259.2 (SS), -181.8 (FF)
     - not routed
     - not routed
     - not recorded
     - Top r6, a taller band and a first detailed route
   * - top r6 route
     - top
     - GDS; detailed route pass 0 only
     - -1,260.1 (SS), -526.8 (FF)
     - -2,034,658 (SS)
     - -267.9 (SS), -196.4 (FF)
     - 16,819 after 5 rounds, all but 15 on 80 scan nets over the north tiles
     - 131,492 after pass 0; sign-off drc fails 22 of 25 rule groups
     - 35,147 (own cells, taps in)
     - Top r6, a taller band and a first detailed route
   * - top r7
     - top
     - detailed placement (scan pins over the channels)
     - -892.1
     - -1,109,619
     - not timed
     - not judged
     - not routed
     - 33,673 (own cells, taps in)
     - Top r7, scan pins over the channels and the SRAM clock fix
   * - top r7 clock tree
     - top
     - clock tree (SLVT, SRAMs on their own source), no repair
     - -1,045.2
     - -1,298,918
     - -172.9 (SS), -133.0 (FF)
     - not routed
     - not routed
     - not recorded
     - Top r7, scan pins over the channels and the SRAM clock fix
   * - top r7 route
     - top
     - GDS; detailed route pass 0 only
     - -1,087.5 (SS), -371.5 (FF)
     - -1,930,808 (SS)
     - -206.2 (SS), -181.6 (FF)
     - 117 after 5 rounds, none on M7 or on a scan net
     - 101,657 after pass 0; sign-off drc not run
     - 35,169 (own cells, taps in)
     - Top r7, scan pins over the channels and the SRAM clock fix
   * - tile route r3
     - tile
     - routed, filled, GDS; whole sign-off run SIGNOFF PASS
     - +27.7 (SS)
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 11,956
     - Tile, third routed run (tile route r3)
   * - top r8
     - top
     - detailed placement (new packer and commit path, routed tile's abstract)
     - -1,722.1
     - -3,642,932
     - not timed
     - not routed
     - not routed
     - 33,312 (own cells, taps in)
     - Top r8: new packer and commit path, placed
   * - top r9
     - top
     - detailed placement (balanced fanout trees)
     - -255.5
     - -159,729
     - not timed
     - not routed
     - not routed
     - 33,183 (own cells, taps in)
     - Top r9: balanced fanout trees, tree
   * - tile recovery r3
     - tile
     - route r3 recovered to RVT 95.0%, GDS; whole sign-off run SIGNOFF PASS
     - +27.7 (SS)
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 11,956
     - Tile leakage recovery on route r3
   * - top r9 clock tree
     - top
     - scripted clock tree, setup and hold repair
     - -26.4 (SS), +249.3 (FF)
     - -1,658 (SS)
     - -48.9 (SS), -47.6 (FF)
     - not routed
     - not routed
     - not recorded
     - Top r9: balanced fanout trees, tree
   * - top r9 global route again
     - top
     - 50 resistance-aware global-route iterations on r9's tree stage, no repair
     - -49.9 (SS)
     - -19,450 (SS)
     - -31.5 (SS), -34.3 (FF)
     - 0
     - not routed (detailed route stopped by the memory limit in pass 1)
     - not recorded
     - Top r9: balanced fanout trees, tree
   * - top r9 tree stage again
     - top
     - tree with ring chains, setup then hold repair with hold buffers
     - -64.5 (SS), +248.0 (FF)
     - -2,492 (SS)
     - +19.3 (SS), +8.1 (FF)
     - not routed
     - not routed
     - not recorded
     - Top r9: balanced fanout trees, tree
   * - tile ECO trial
     - tile
     - timing ECO on tile route r3 with raised margins, every net routed again
     - +33.9 (SS)
     - 0
     - +16.5 (FF)
     - 0
     - 0 (router)
     - not recorded
     - Timing ECO stage, first trials on the tile
   * - top r10
     - top
     - detailed placement (per-column cutters); tree stage running
     - -286.8
     - -160,026
     - not timed
     - not routed
     - not routed
     - 33,162 (own cells, taps in)
     - Top r10: per-column cutters, new tree-stage repair
   * - top placement probe (valid copies)
     - top
     - detailed placement in a scratch build, no Vt recovery
     - -227.9
     - -116,902
     - not timed
     - not routed
     - not routed
     - 33,127 (own cells, taps in)
     - Top r10: per-column cutters, new tree-stage repair
   * - top r11
     - top
     - tree stage (valid copies); global route in a scratch build
     - -48.7 (SS, tree stage; placed -227.9)
     - -3,330.5 (placed -132,312)
     - +3.1 (FF)
     - see record
     - not routed
     - 33,127 (own cells placed, taps in)
     - Top r11: the valid registered beside each column
   * - top placement probe (reset copies)
     - top
     - detailed placement in a scratch build, no Vt recovery
     - -201.1
     - -98,241
     - not timed
     - not routed
     - not routed
     - not recorded
     - Top r11: the valid registered beside each column
   * - tile r4 (rebuild)
     - tile
     - routed, recovered, views (empty build folder, commit 1a9bd09)
     - +27.7
     - 0
     - +13.6 (FF)
     - 0
     - 0 (router)
     - 11,956
     - Top r12: the band's units on reset copies
   * - tile ECO trial (changed nets)
     - tile
     - timing ECO on tile r4's route, 40 / 20 ps margins
     - +43.4
     - 0
     - +18.8 (FF)
     - 0
     - 0 (router)
     - not recorded
     - Timing ECO stage, first trials on the tile
   * - top r12
     - top
     - tree stage; global route with 244 overflow, its repair stopped with the session
     - -27.1 (SS, tree stage; placed -272.8)
     - -2,710.4 (placed -169,177)
     - +7.8 (FF)
     - 244
     - not routed
     - 33,333 placed (214,654 with the macros, after the tree)
     - Top r12: the band's units on reset copies
   * - top placement probe (flag stages)
     - top
     - global and detailed placement in a scratch build (commit 022b982)
     - -183.1 (in the Vt recovery's timer)
     - not recorded
     - not timed
     - not routed
     - not routed
     - not recorded
     - Top r12: the band's units on reset copies
   * - top r13
     - top
     - global placement, diverged in the top-level region and stopped (commit f2cd027)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - Top r13
   * - top r14
     - top
     - tree stage; global route (merge chains, density 0.68; placement from 25% overflow, recovery without wires)
     - -20.6 (SS, tree stage; placed -247.2)
     - -323.9 (placed -98,122.8)
     - +6.8 (FF)
     - 93 after 30 of 50 iterations (stopped)
     - not routed
     - 216,663 after the tree (taps in, fill and decap out)
     - Top r14
   * - top r15
     - top
     - global placement converged at 0.16 in every region; stopped in the placement's Vt recovery (commit d9e8471)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - Top r15 and r16
   * - top r16
     - top
     - detailed placement, Vt recovery on a SPEF of the estimate (commit 9917751)
     - -182.4 (before the recovery)
     - -8,840.8 (before the recovery)
     - not timed
     - not routed
     - not routed
     - 35,523 placed (taps included)
     - Top r15 and r16
   * - top r17
     - top
     - tree stage; global route with no overflow after 41 extra iterations, its hook crashed after repair_design (commit 26467bb, 8 threads)
     - -27.9 (SS, tree stage; placed -84.9)
     - -65.7 (placed -1,789.2)
     - +4.9 (FF)
     - 0 after 41 extra iterations
     - not routed
     - 216,649.8 after the tree (taps in, fill and decap out)
     - Top r17
   * - top r18
     - top
     - global route with no overflow after 31 extra iterations at 25% and after 14 at 19%; detailed route on the second stopped in pass 4 with 30,125 violations after pass 3 (commit 4ea3ce3 with the flow changes of its branch, 4 threads to the tree stage, 10 in detailed route)
     - -2.6 (SS, tree stage; placed -83.4; -1,159.9 on the first global route's parasitics, -34.8 on the second's)
     - -3.2 (placed -594.8)
     - -6.2 (FF, two scan shift paths)
     - 0 after 31 (25%) and after 14 (19%) extra iterations
     - 30,125 after the router's pass 3 (stopped in pass 4)
     - 216,597.4 after the tree (taps in, fill and decap out)
     - Top r18
   * - top r19
     - top
     - global route with no overflow after 13 extra iterations at the 19% layer adjustment (commit 95ae538 on its branch, target density 0.60, 8 threads)
     - +0.1 (SS, tree stage's own view; placed -128.1; -34.9 on the global route's parasitics)
     - placed -1,572.8; -2,952.3 on the global route's parasitics
     - -6.5 (FF, global route's parasitics)
     - 0 after 13 extra iterations
     - not routed
     - 35,615.1 placed (taps included)
     - Top r19
   * - top r20
     - top
     - global route with no overflow after 15 extra iterations, on r18's placement, with scan flops open to the setup repair and the new SRAM chain sizing (commit e44f202, 4 threads); detailed route at 14 threads stopped in pass 9, after pass 8
     - +0.0 (SS, tree stage's own view); -33.4 on the global route's parasitics
     - -5,505.2 on the global route's parasitics
     - -7.9 (FF, global route's parasitics)
     - 0 after 15 extra iterations
     - 12,479 after the router's pass 8 (stopped in pass 9); resumed from it three times as main's resumable stage changed: stopped in the router's first pass with DRT-1231 on a scan-enable pin with and without the router's pin access, then, with the cut of such nets, ended after two cuts for r21's route; resumed again with main's stage of commit d14d0ee (14 threads): stopped as passes began with DRT-1231 on SDFHx1 D and SI pins, the wires of 24,406 and 39,116 such nets taken off, 86,577 after the third attempt's pass 0, ended in its pass 1 for r22's global route
     - not read
     - Top r20
   * - top r21
     - top
     - tree stage on r20's placement with the scan chains stitched again in clock order (commit cc3bbe4, 4 threads), run again with the mended step (commit 53dfa54, 14 threads); global route; detailed route at 10 threads (stopped in pass 2 with the session)
     - +0.0 (SS, tree stage's own view); -56.3 on the global route's parasitics
     - 0.0 (own view); -9,437.8 on the global route's parasitics
     - +10.0 (own view, the repair's margin), 4,402 hold buffers in one round; -1.3 (BC, global route's parasitics)
     - 0 after 14 extra iterations, 222 detours
     - 88,681 after the router's pass 1 (stopped in pass 2)
     - not read
     - Top r21
   * - top r22
     - top
     - r21's synthesis and first placement with partial blockages over the column stores' cores in the last global placement (commit c061f15; the last global placement from a probe of the same command at 2 threads, the rest at 4 threads); tree stage; global route and detailed route at 14 threads (stopped with the session)
     - -122.2 placed; +0.004 (SS, tree stage's own view), -0.5 in its stage report; -67.1 on the global route's parasitics
     - -2,959.2 placed; -5,707.4 on the global route's parasitics
     - +10.0 (own view, the repair's margin), 3,890 hold buffers in one round; +8.9 (FF, stage report); -8.0 (BC, global route's parasitics)
     - 0 after 10 extra iterations, 25 detours
     - 41,490 after the router's pass 1 (134,857 after pass 0; stopped in pass 2 with the session)
     - not read
     - Top r22
   * - top r23
     - top
     - the RTL of commit a80a030 (the core's wait for ring_rst_n, the history taps' refill) with r22's flow, from an empty build folder at 8 threads; detailed route at 14 threads (stopped with the session)
     - -169.5 placed; -2.2 (SS, tree stage report); -38.9 on the global route's parasitics
     - -4,779.6 placed; -9.8 (tree stage report); -5,878.0 on the global route's parasitics
     - +10.0 (own view), 4,118 hold buffers in one round; +9.2 (FF, stage report); -2.2 (BC, global route's parasitics)
     - 0 after 11 extra iterations, 41 detours
     - 694 after pass 7 and two resumes' passes 6 (134,839 violations after pass 0, 44,186 after pass 1, 41,085 after pass 2, 7,631 after pass 3 and 4,090 after pass 4, stopped in pass 5 with the session; a second route from the global route repeated these and left 2,927, 2,480 and 2,006 after passes 5 to 7, stopped in pass 8; its resume from pass 7 left 1,167 after its pass 6, stopped in pass 7 with the session; with 174 edge pins moved off the supply vias' tracks, a resume from that point left 694 after its pass 6, none at the edges; a resume after spreading 687 cells under the hotspots left 5,466 after its pass 5 and was dropped)
     - not read
     - Top r23
   * - top r24
     - top
     - the RTL checks of commit cd26434 with r23's flow, from an empty build folder at 8 threads (the global route's stripe adjustment of 74136cf stopped and taken out by 04cc7bd)
     - -133.5 placed; -26.1 (SS, tree stage report); -37.5 on the global route's parasitics
     - -2,149.9 placed; -66.0 (tree stage report); -4,287.3 on the global route's parasitics
     - +27.3 (SS) and +9.5 (FF), stage report, 4,160 hold buffers in one round; +4.5 (BC, global route's parasitics)
     - 0 after 17 extra iterations, 112 detours
     - 136,383 after pass 0, stopped there with the session
     - not read
     - Top r24
   * - top r25
     - top
     - r24's tree stage with a layer adjustment of its own on each layer in the global route (commit b120c4f); global route at 8 threads, detailed route at 14 threads
     - -38.5 on the global route's parasitics (WC)
     - -4,260.4 on the global route's parasitics
     - +24.5 (WC) and +5.2 (BC), global route's parasitics
     - 0 after 15 extra iterations, 86 detours
     - the router's count 0 after pass 21 (116,273 after pass 0, 4,106 after pass 3, 905 after pass 5); sign-off's drc not run
     - not read
     - Top r25
   * - tile ECO trial (route stage)
     - tile
     - make eco-trial at commit da91bdd: both ECO stages on the rebuilt tile's route, 40 / 20 ps margins, every net routed again
     - +33.9 (SS)
     - 0
     - +16.5 (FF)
     - 0
     - 0 (router)
     - not recorded
     - Timing ECO stage, first trials on the tile
