# Aljezur-MLSE

Aljezur-MLSE is the reflection-aware PAM4 sequence detector of one 200G
receive lane. Each 941 ps core cycle (1.0625 GHz) it takes 100 equalized
6-bit samples and 100 tentative decisions, cancels two floating-tap
reflections, cuts the stream into overlapping blocks of 248 symbols and
decides each block with a 4-state Viterbi engine. It returns 100 decisions per
cycle to the FEC decoder. The block is built on ASAP7 as eight hardened
detector tiles (`mlse_tile`, 14 engines each) around a buffer band
(`mlse_top`) with 40 SRAM macros.

![Top r7 routed layout: eight tiles around the band and its 40 SRAMs, scan nets down the first and third channels](runs/img/top_route_r7.png)

The specification, the floorplan, clocking and power plan, the port and
register tables and the review table are in `doc/`. Run records are in
`runs/`.

## Status

The design is **not signed off**. The tile is: tile route r3 ends a whole
`signoff run` with SIGNOFF PASS (commit 9008812), and so does the same tile
after the finish stage's leakage recovery (RVT 82.0% to 95.0%, no slack
figure changed by 0.1 ps, commit 45d39d9). The top is not. Its first
full pass reached GDS (top r6 and r7) with no repair after the clock tree
and the router's pass 0 only, and the work since then has moved the top's
structure and flow towards closure without a new routed top:

- The RTL changed nine times after the freeze at 0498dc3, each for a
  report: the packer's rotators moved into the column stores with a
  registered copy of each cutter's control (the rotation register drove
  1,320 multiplexers across the band), `cfg_commit` and the tiles' reset
  now reach every tile through a register per column and one beside each
  tile (one register had driven all eight tiles, -1,045.2 ps), every
  column keeps its own copy of its cutter (one cutter had served two
  columns 370 um apart), every column registers the stream's valid beside
  itself (commit 09f36a4), every unit of the band takes the core reset from
  a registered copy of its own (commit a2a7514), the output buffer
  registers the canceller's `accepted` on its own side and the canceller's
  lane groups take copies of the tap valids and weights (commits c43d589
  and 659a064), and the sticky flags' events pass a register beside each
  column and one in the band's middle (commit b50d762). Every kept copy
  has an RTL assertion against its source. The column schedulers now end
  their grant stage on a register per engine (commit 47ac4c7), which cut
  the longest path from 24 to 20 cells and its slack in a synthesis of the
  scheduler alone from +80.6 to +242.7 ps; no placement has run on it.
  Both benches and coverage pass on the new RTL. The top's mutants fall to
  25 of 30 with it: survivor 24 lies in logic that only a read past its
  deadline reaches, which no input found by the schedule model causes.
- The top is now placed on the routed tile's abstract and views, the rows
  keep clear of the band macros' pins, register arrays keep their RTL names
  through synthesis, and the floorplan rules pass at the top (top r8).
- Top r8's placement showed that repair_design chained 50 buffers on a
  column store's 600-load rotation control (-1,722.1 ps), as it had on r7's
  packer. With balanced fanout trees before repair_design, top r9 placed at
  -255.5 ps at SS (r7 -892.1 ps), against the -47 ps goal, with SLVT at 9.2%
  of the cells after the placement's Vt recovery (see `runs/top_r8.rst` and
  `runs/top_r9.rst`).
- The top's clock tree is now scripted from the floorplan (a trunk, a branch
  a column and one for each edge's port registers, every group padded to
  the tiles' arrival plus their insertion delay, a buffer chain for each
  SRAM clock pin). In top r9 it holds the registers at 718.4 to 805.3 ps at
  SS (mean 753.0 ps), each column within 44.0 ps of its mean and the port
  registers within 16.5 ps of theirs.
- With the scripted tree and the repair after it, top r9 reaches -26.4 ps
  of setup at SS and -48.9 / -47.6 ps of hold at SS / FF (17,694 hold
  buffers) on the placement estimate. Repairing setup first and hold after
  it in rounds, with the library's hold buffers, the same placement ends
  with hold met (+19.3 / +8.1 ps) and setup at -64.5 ps; the ring clock's
  tile pins, now on chains of their own, read 76.5 ps of slew at SS where
  the stock tree gave 247.7 ps.
- The global route of r9's tree stage has no overflow with 50 iterations
  (99 after 5) and reads -49.9 ps at SS before any repair with the
  resistance-aware layer assignment (-151.8 ps after repair_design with the
  stock one). Its detailed route is described below.
- A timing ECO stage on the extracted routed database follows the detailed
  route. On the tile, with margins raised to give it work, it routed clean
  and raised setup from +27.7 to +33.9 ps and hold from +13.6 to +16.5 ps;
  it routes every net again, because routing only the changed nets among
  kept wires failed (see `runs/eco_stage.rst`).
- Top r12 (commit 1a9bd09) was built from an empty build folder; the
  tile reproduced tile route r3 to the figure. The top places at -272.8 ps
  with every worst path inside the column schedulers (about 24 levels of
  logic from one stage register; the canceller and output buffer no longer
  bind), and its tree stage ends at -27.1 ps of setup at SS with hold met
  (+22.9 / +7.8 ps), the port registers within 23.8 ps of their mean and
  the registers as a whole within 55.2 ps, over the 47 ps target in column
  0's gated branch (see `runs/top_r12.rst`; r11's tree stage read -48.7 ps).
- The SRAM clock chains take the west end's 16 history-macro pins from a
  feed of their own off the trunk (commit 50d1cc7). In r12 every lead lies
  inside 50 +/- 15 ps at SS (+42.0 to +63.6 ps), and three pins are under
  the 30 ps asked for at FF (+26.6 ps at worst).
- The top's global route now runs repair_design once in its closing hook,
  with one incremental route after it (commit 9fd8e88), where the stock
  repair with an incremental route after every move ran two hours on r9
  without finishing. On r12 the route itself left 244 overflow, most of it
  by tile 2's decision store, and the hook's repair_design went through the
  nets at 600 to 1,300 a minute, too slow to finish in the session.
- The timing ECO stage now extracts the routed database in a session of its
  own and routes again only the nets whose pins changed: extraction reorders
  every net's wires in the database that it reads, which had made routing
  over kept wires fail. On the rebuilt tile the router went from 294
  violations to none in seven passes, 35 minutes at 4 threads against 99
  for a full reroute (see `runs/eco_stage.rst`).
- A second detailed route of r9's global route with the router's full
  passes went from 121,507 violations after pass 0 to 3,916 after pass 4
  (about 2.5 hours at 10 threads, 31.7 GB) and was stopped with the session
  in pass 5, so no top has a complete detailed route yet.
- Top r7's layout now has a power figure (138.2 mW without the tiles, which
  add 54.7 mW each) and a static drop of 0.96% (VDD) and 1.06% (VSS).
- Two flow faults explain much of the placed figures since r6. Global
  placement ended on its divergence guard with 25% overflow from r6 on, when
  the taller band lowered the target density from 0.68 to about 0.54 (r13
  diverged without the guard). And the placement's Vt recovery read its nets
  without wires after each swap, so it swapped cells on failing paths: on
  top r14 it reported -179.5 ps where the database it wrote reads -247.2 ps.
  The placement now targets 0.68 and stops every region at an overflow of
  0.16, and the recovery times a SPEF of the estimate (commits d9e8471,
  919c182, 9917751 and 0cd8397). Top r16 converged in every region and
  places at -182.4 ps (TNS -8,840.8 ps) before its recovery, with the column
  schedulers within 58.4 ps; the canceller's history taps now bind (see
  `runs/top_r16.rst`). The recovery on correct wires is still too slow for
  the flow: its second pass bisects batches whose TNS moves by hundredths
  of a ps; a 1 ps TNS allowance only delayed that and was taken out again.
- The merge bus now runs in two chains, north and south stores (commit
  b7a87d8), after r12's worst global-route crowding held a third of a south
  store pulled to the north edge; the history taps' shifter takes a copy of
  its select per 40-bit slice (commit bac7ee6), after the taps' select
  registers bound r16's placement. Top r14 (the merge chains, density 0.68)
  reaches -20.6 ps of setup at SS after its tree stage (TNS -323.9 ps, hold
  met), but its global route crowds the middle of column 2 instead (see
  `runs/top_r14.rst`).
- The placement's Vt recovery now runs only its first pass (SLVT to LVT)
  before the tree, in 22 to 24 minutes with no figure worse; LVT to RVT is
  left to the routed database (commit 26467bb). Top r17 (commit 26467bb,
  with the history taps' slice copies) converged in global placement and
  places at -84.9 ps (TNS -1,789.4 ps, r16 -182.4 / -8,840.8 ps); its tree
  stage ends at -27.9 ps of setup at SS (TNS -65.7 ps) with hold met
  (+23.0 / +4.9 ps) and SLVT at 2.4% (see `runs/top_r17.rst`). A global
  route of r16's converged placement at the same density left no overflow
  after 14 extra iterations, so r14's crowding came from its unconverged
  placement.
- Each decision store now registers its own select bits beside itself
  (commit 4ea3ce3, Design review C21), after r16's and r17's output buffer
  paths ran from the select register across the band and back through the
  merge chain. Top r18 places it at -83.4 ps (TNS -594.8 ps) with no failing
  endpoint left in the output buffer; column 0's write path from the
  scheduler's `stage_write_bank` now binds both r17 and r18 (see
  `runs/top_r18.rst`). r18's tree stage ends at -2.6 ps of setup at SS with
  the registers within 39.3 ps and the port registers within 24.8 ps of
  their means, inside the 47 ps targets for the first time; two scan shift
  paths through the new copies miss hold at FF by up to 6.2 ps.
- Top r18's global route ends with no overflow after 31 extra iterations.
  r17's had too (41), but its hook's detailed placement after repair_design
  crashed in the router's callback; the hook now starts the incremental
  route first (commit 3b89b16). On its own parasitics r18's global route
  read -1,159.9 ps of setup and -260.7 ps of hold at SS, where the
  placement estimate of the same database reads -0.3 / +7.0 ps. The cause
  is detours: the route cleared its overflow by sending 526 nets around the
  columns' packed middles (guides over twice the pins' half-perimeter plus
  20 um, up to 643.5 um on an 80.8 um span); the worst path's write data
  net carries 46.8 fF where the estimate gives 9.2 fF. The global-route
  hook now counts such detours (commit 2f8b6af). At the layer adjustment
  that the router named (19% in place of the platform's 25%, commit
  1054845), the same tree stage routed with 14 extra iterations, 139
  detours and -34.8 ps of setup (hold +6.2 / -7.6 ps at SS / FF) on the
  route's own parasitics. Its detailed route with the router's full passes
  went from 175,706 violations after pass 0 to 77,447, 76,363 and 30,125
  after passes 1 to 3 (about 40 to 50 minutes a pass at 10 threads, up to
  35.1 GB), and was stopped in pass 4 when the session landed (see
  `runs/top_r18.rst`). Top r19, placed at a target density of 0.60, routed
  with 128 detours and -34.9 ps but placed at -128.1 ps, so the flow keeps
  0.68 (see `runs/top_r19.rst`). The tree stage's and the ECO's setup
  repairs may now size scan flops and change their Vt (commits d089365 and
  e44f202), which the list of unused cells had barred; top r20 (r18's
  placement through main's tree stage and global route) changed 33 scan
  flops, all by Vt, and routes globally with no overflow, 145 detours and
  -33.4 ps at SS (see `runs/top_r20.rst`). The ECO now gives endpoints
  that the hold repair leaves a hold buffer each (commit 2eb06a6).
- Top r20's detailed route (14 threads, up to 35.8 GB) went from 174,898
  violations after pass 0 to 77,222, 76,196, 30,993, 21,716, 17,855,
  15,890, 14,020 and 12,479 after passes 1 to 8, about 45 minutes a pass
  at first and 21 to 30 later, and it was stopped in pass 9 before the
  session landed; pass 8's database is kept as its resume point. After pass 5,
  11,410 of the 17,855 violations lay in the middle of column 2, whose rows
  the tree stage had packed to 92.7%, and all 645 hold buffers there sat
  on scan flops' SI pins. Over the top, 10,597 of the 12,385 hold buffers
  fed SI pins, almost all on links between flops of different clock
  leaves, since the chains are stitched by place before the tree. The
  tree stage now stitches each chain again in clock order before its
  repair (commit cc3bbe4, Design review C23). On r20's placement the
  tree stage with it (top r21) took 4,391 hold buffers in one round where
  r20's took 12,385 in three, met hold with its 10 ps margin on its own
  view (r20 left two shift paths at -7.0 ps), and added 4,395 cells instead
  of 13,214; column 2's middle still holds 87.1% cells there, so r21's
  route must show what the detailed router gains (see `runs/top_r21.rst`).
  The step as r21 first ran it also removed about 1,700 of the tree's
  dummy loads after balancing (it swept every buffer without a load); it
  now touches only nets that lost an SI pin, and r21's tree stage ran
  again with it (commit 53dfa54): 4,402 hold buffers in one round, hold
  met on its own view, every dummy load kept, and the scan shift check
  passes on its netlist (40 chains over 5,018 cycles). Its global route
  (no overflow after 14 extra iterations) is no better than r20's: 222
  detours against 145, most around column 2's middle, and -56.3 ps at WC
  against -33.4 ps. Its detailed route at 10 threads went from 187,766
  violations after pass 0 to 88,681 after pass 1 (r20: 174,898 and 77,222)
  and was stopped in pass 2 when the session landed, pass 1's database
  kept as its resume point. After the tree the column stores' own logic
  fills 82 to 88% of the middles of columns 1 to 3 while the band between
  the column regions stays nearly empty (`runs/top_r21.rst`), and neither
  a lower overflow stop of the last global placement (it diverged as r14's
  did) nor routability-driven placement (it inflated cells by under 1% a
  round) spreads them; a change that acts on the stores' cells themselves
  is next.
- The top's detailed route can now resume: the router writes its database
  after each pass, and a stopped route starts again from the newest
  complete one when it follows the same global route (commit 7dbf2eb).
  On the platform's small design a route stopped after pass 1 resumed and
  ended clean. r20's route has such a resume point by an unplanned step:
  a debugger session meant for that small design attached to r20's router
  and switched its database snapshots on (see `runs/top_r20.rst`). Resumed,
  r20's route stopped in its first pass with DRT-1231 on a scan flop's SE
  pin, both after the router's pin access (22 minutes in) and without it. A
  resumed route now skips the pin access and keeps the access points in
  the database (commit a7478ed), and on DRT-1231 it takes the wires of
  every net on that pin of that cell off the resume point and starts again,
  for at most eight stops (commits 09f1f8f and bb862ef). r20's resume
  stopped so on two SE nets before it was ended for r21's route; its resume
  point now has the wires of all 1,677 SE nets taken off, and it has not run
  since. A route stopped in pass N now resumes from pass N-1's database
  (commit 1e76d55), where it lost two passes before.
- The column stores' cores now get partial placement blockages during the
  last global placement (commit dd70bd5, Design review C23): the placer
  takes a blockage's maximum density, though no padding for single cells.
  Top r22 (r21's synthesis and first placement, with the blockages) holds
  four boxes across the band's middle at 54 to 63% placed and 57 to 71%
  after the tree (r21: 70 to 80% and 72 to 88%). It places at -122.2 ps
  (r18's placement -83.4 ps), its tree stage meets setup (+0.004 ps on its
  own view, -0.5 ps in the stage report) and hold with 3,890 buffers in one
  round, and its global route has no overflow after 10 extra iterations
  with 25 detours (r21: 14 and 222) in 42 minutes (r21: 73), at -67.1 ps
  of setup at WC on the output buffer's `dec_data` paths (r21 -56.3 ps,
  see `runs/top_r22.rst`). Its detailed route (14 threads) went from
  134,857 violations after pass 0 to 41,490 after pass 1 (r20: 174,898 and
  77,222; r21: 187,766 and 88,681), 48 and 43 minutes, and was stopped in
  pass 2 when the session landed, pass 1's database kept as its resume
  point.
- Resumed detailed routes keep stopping with DRT-1231, always on SDFHx1
  pins of nets whose wires came from the database. r20's route, resumed
  again from pass 8 with its SE nets' wires taken off, stopped as passes
  began on D pins and then on SI pins; with the wires of 24,406 and 39,116
  such nets taken off, its third attempt's first pass left 86,577
  violations against pass 8's 12,479 (see `runs/top_r20.rst`). No fresh
  route has stopped so, so for now a top route has to end within the
  session that starts it. The stage keeps each stopped attempt's output
  (commit c061f15).
- The timing ECO now starts its route again when the router stops with
  DRT-1231 on a pin whose net kept its wires (after taking that net's
  wires off, for at most eight pins), writes an antenna report, and takes
  its leftover hold buffer as a setting. A stage's stamp now also holds the
  make settings that the stage reads (the unused-cell lists, the ECO's
  margins), so that a changed setting reruns it.
- Two faults of the band's RTL are mended (commit a80a030, Design review
  C24 and C25). From power-up, with both resets at their minimum lengths,
  the core could commit the ring's unreset request and hold registers into
  w1, w2, D1, D2 and every tile's levels before the ring reset had cleared
  the request. It now reads `ring_rst_n` through two flops of its own and
  takes no request while it is low. After a delay change committed while no
  word flowed, the first word took level 0 on lanes i < r of a tap however
  late it came; each tap now refills its kept word at the new q in a cycle
  without a word, so only a first word within two cycles of the commit
  edge, inside the commit window, still does. The top bench's resets and
  commit runs fail on the RTL before the change and pass after it, the
  top's mutants stay at 25 of 30 with the same survivors, and the reset
  X-check now fails on an unknown commit or an unknown bit of a valid
  output word and also starts the top from a power-up request. Every placed
  or routed top figure above comes from RTL before the change. Top r23 is
  the first layout with it, built from an empty build folder: it places at
  -169.5 ps, its tree stage ends at -2.2 ps at SS (on the refill's read
  address) with hold met and every SRAM lead inside its window in the
  chain model, its global
  route has no overflow at -38.9 ps at WC (r22 -67.1 ps), and its detailed
  route left 4,090 violations after pass 4 (r20 21,716) when it was stopped
  in pass 5 with the session. Its resume stopped on SDFHx1 pins, and a
  second route from the global route repeated the first to the violation
  and left 2,927, 2,480 and 2,006 after passes 5 to 7, about 10 minutes
  a pass, with 1,843 of pass 5's violations in the middle of column 2,
  below the pin channel between its SRAMs 0 and 1 (see
  `runs/top_r23.rst`). A stopped resume now takes the wires off only the
  nets that the stop names, and r23's resume from pass 7 then went
  through its first pass after four stops and six nets cut, and left 1,167
  violations after its pass 6, when it was stopped with the session.
- 132 of that resume's violations lay at the west edge, where the pin
  picker had put M4 pins on tracks that run into the M2-to-M5 via landings
  at x 0.24 to 0.55 um and M6 pins 0.063 um from 0.288 um straps (0.072 um
  needed). The route stage now moves every edge pin whose track a supply
  shape blocks within 1 um of the edge to a free track and takes its net's
  wires off before it starts (commit 68cb343): 174 of r23's 1,091 edge
  pins moved, and the resume from there left 694 violations after its pass
  6, none at the edges, all in the middles of columns 0 and 2. Spreading
  the 687 cells under those spots (commit 0f73a80) made them worse (5,466
  after the next pass 5), so the pass-6 database with 694 is r23's resume
  point again (see `runs/top_r23.rst`).
- The build folder with r23's databases did not survive a change of
  machine, so the design was built again from committed files as top r24,
  with the band's RTL checks mended for runs from a random start (commit
  cd26434, Design review CR17). The checks are not synthesized, but the
  netlist moves with them (231,139 cells against 231,601), so r24 is a new
  placement. The tile repeats tile route r3. r24 places at -133.5 ps (TNS
  -2,149.9 ps, r23 -169.5 ps) on the output buffer's `dec_data` paths from
  tile 0's select register, and its tree stage ends at -26.1 ps of setup
  at SS (TNS -66.0 ps) on the same paths, with hold met (+27.3 / +9.5 ps,
  4,160 hold buffers), the registers within 34.7 ps of their mean and two
  SRAM leads under 30 ps at FF in the chain model. A region adjustment of
  the global route, meant to keep half of M3 and M5 off the stripes below
  the SRAM pin channels, raised their capacity in OpenROAD instead (M3's
  derated resources rose from 4.0 to 6.0 million) and was taken out
  (commit 04cc7bd). Its global route has no overflow after 17 extra iterations (112 detours) and reads -37.5 ps of setup at WC with hold met at both corners (r23 -38.9 ps, -2.2 ps of hold at BC). Its detailed route left 136,383 violations after pass 0 (r23 134,839) and was stopped there to try the change below (see `runs/top_r24.rst`).
- One adjustment on every layer had left the lower layers full and the upper ones half empty (r24: 34.8% of M3 against 21.2% of M5 and 16.0% of M7, and in the band's middle M3 up to the 81% that 19% leaves). The global route now takes 0.30 off M2, 0.35 off M3, 0.19 off M4 and 0.10 off M5 to M7 (commit b120c4f). Top r25 is r24's tree stage routed so: no overflow after 15 extra iterations, 86 detours, -38.5 ps at WC on the global route's parasitics, and hold met at both corners. Its detailed route at 14 threads ended with no violation after pass 21 (116,273 after pass 0, 905 after pass 5), 3 hours 6 minutes from the global route. It is the first complete detailed route of the top. On its extracted wires it reads -149.7 ps of setup at SS and -13.0 ps of hold at FF. The timing ECO's setup repair stopped twice there with RSZ-0074 and now only sizes and swaps pins (commits 8c0d78f, fb2a0ec). Its third and fourth runs repaired setup to +4.3 ps and hold to +5.0 ps in its own view, and its route of the changed nets stopped on SE pins of scan-enable fanout nets (DRT-1231) five times in the fourth run, which was stopped. The ECO is now two stages, the repair (`make top-eco-repair`, which has run on r25) and a route that starts again in a session of its own from the repair's database after each such stop (commit f8f31db, not yet run). r25 was finished without the ECO (`make top-final TOP_ECO=0`): the GDS exists, and sign-off's groups ran on it with `--only`. Their reports were lost with the build folder and no line of them was kept, so the sign-off table in `runs/top_r25.rst` gives only what was taken from them: placement, grid, power, gatesim, equiv, rtl, structure, crossings, size, corners and parasitics passed, lvs passed every item, and macros passed its tile-abstract item; setup missed by 149.7 ps at SS, hold by 13.0 ps at FF and 7.6 ps at TT, 427 pins missed the slew limit at SS (142 at TT, 130 at FF), and the VSS drop its limit (2.57% against 2.5%); drc and routing did not run to their end, and the other groups did not run. The rows for lvs shorts, capacitance, the tile's abstract and the rtl registers, which had left `signoff/pending` on those runs, are back on it with top r6's figures.
- The timing ECO's route stage gives its input relative to the results folder, and an attempt that writes no database and names no pin without an access point stops the stage with that attempt's own errors (commit da91bdd). It routes every signal net again from the global route by default (`TOP_ECO_WIRES=all`), since r25's route among kept wires stopped five times with DRT-1231 and no route of the top from its global route has stopped so. `make eco-trial` runs both ECO stages with the top's recipes on a copy of the routed tile: the repair changed 143 cells (one Vt swap, 67 hold buffers), the route of all 89,080 signal nets ended with no router violation after 1 h 50 min at 6 threads (14,092 violations after pass 0), and setup rose from +27.7 to +33.9 ps at SS and hold from +13.6 to +16.5 ps at FF on the extracted wires, as in the first full-reroute trial. `make eco-trial-break` stops on a missing SDC as it must (see `runs/eco_stage.rst`). Neither ECO stage has run on a top with this route.

Closed: the specification and review table, the bit-exact and schedule
models, the RTL of both levels with both benches (all runs pass, both
throughput goals met, 100% line and branch coverage), the tile's mutants draw,
the tile (SIGNOFF PASS), scan at both levels with a shift simulation of all
40 chains, the reset checks from an unknown and from a random start, the Vt
mix and clock-summary checks, flat timing of the
routed tile, the floorplan rules at both levels, and CI (9 steps, 21
minutes on commit ae6d081).

Open: everything in `signoff/pending`. The largest items are the top's
timing (the first routed top, r25, was finished without its timing ECO and
reads -149.7 ps of setup at SS and -13.0 ps of hold at FF on its extracted
wires; the ECO's route has run on the tile only), its sign-off checks on a routed layout (r25's detailed route
ends with no router violation, but sign-off's drc has not run to its end; before r25, r20's stopped after pass 8 with 12,479
violations, most in column 2's middle, and its resumes stop on SDFHx1 pins;
r22, with the stores spread, 41,490 after pass 1; r23, the first layout of the RTL
of a80a030, 694 after pass 7 and two resumes of seven passes each, all of
them in the middles of columns 0 and 2 below the SRAM pin channels, its
databases lost with the build folder; r24, rebuilt after that, 136,383 after pass 0), the SRAM clock leads at FF, the
registers' spread after the tree, the ring clock's slew at the tiles on a
routed top, leakage recovery on a closed top, and a whole sign-off run of a
closed top. Known weaknesses: the placement's Vt recovery leaves LVT to RVT
to the routed database, where on r16's placement estimate that pass
bisected batches whose TNS moved by hundredths of a ps, and the late stage
has not yet run on a top; scan flops can be sized only from the tree stage
on, so the placement still sees column 0's SDFHx1 `stage_write_bank[2]`
with 15 loads on its worst path (r17, r18); the scan chains' new clock
order lengthens their links by about half (r20's tree stage: 103,875 to
153,956 um) and has run on r21's tree stage only, whose route was stopped after pass 1;
a resumed detailed route repeats the router's first three passes, which
then only route what has no wires, and each stop on a pin without an
access point costs it a restart and a cut of the nets that the stop names
(r23's resume from pass 7 stopped four times on SDFHx1 pins, six nets
cut, before its first pass went through with 2,099 violations against
pass 7's 2,006; r20's, which cut every net on the same kind of pin, went
from 12,479 back to 86,577); several flow messages share numbers
across scripts (FLW-0941, 0952 to 0954, 0969 and others), so a message
is read with its script; tile 4's decision store sets the registers'
spread after the tree (51.5 ps, every column within 34.7 ps); the history
taps' `window_newest` still selects 200 bits from one register; a slice
copy of the taps' select loaded a cycle late is caught by its RTL assertion
but not by the bench; the listed bench runs start every register from
zero, and from a random start (`+verilator+rand+reset+2`, Design review
CR17) `make reset-random` runs only `test=resets` and `test=powerup`, so
the other tests, `test=handshake` among them, start at random by hand only;
the floorplan's pin picker still puts pins on blocked tracks, which the
route stage then moves; the route stage's spreading step made r23's spots
worse and is not used.

| target | limit | measured | run, commit |
|---|---|---|---|
| decided symbols per cycle, top | >= 100 | 100.0 | top bench `test=workload`, a6e71e9 |
| decided symbols per cycle, tile | >= 12.5 | 12.645 | tile route r3 sign-off, 9008812 |
| line and branch coverage | >= 90% | 100% / 100% at both levels | `signoff run --only coverage`, a6e71e9 |
| mutants, top (all / control) | >= 85% / >= 70% | 83.3% / 85% (25 of 30, survivor 24 unreached, listed); 86.7% / 85% before the scheduler change | `signoff run --only mutants`, 9cf31a2, 47ac4c7, b7a87d8, bac7ee6, cd26434 (same survivors); a6e71e9 |
| tile whole sign-off run | PASS | SIGNOFF PASS, 27 checks, before and after recovery | tile route r3, 9008812; tile recovery r3, 45d39d9 |
| tile routed setup / hold (SS / FF) | >= 0 | +27.7 ps / +13.6 ps | tile route r3, 9008812 |
| tile static drop (sign-off) | <= 0.5% | 0.21% (VDD) | tile route r3, 9008812 |
| tile power at the workload | reported | 54.35 mW (leakage 15.7 uW; 54.70 mW before recovery) | tile recovery r3, 45d39d9 |
| Vt mix, tile (R / L / SL) | RVT >= 35%, SLVT <= 25% | 95.0 / 5.0 / 0 % (82.0 / 18.0 / 0 before recovery) | tile recovery r3, 45d39d9 |
| tile cells at synthesis | <= 90,000 (1.5 x 60,000) | 85,035 | tile route r3, 9008812 |
| top's own cells at synthesis | <= 255,000 (1.5 x 170,000) | 202,545 (packer change alone) | C2 synthesis, 04df0d5 |
| top die area (goal) | <= 291,100 um2 | 291,014 um2 | top r8, fa17db5 |
| top floorplan rules | pass | pass (utilization 34.1% of the rows) | top r8, fa17db5 |
| top placed WNS at SS | >= -47 ps | -83.4 ps (TNS -594.8 ps) after the placement's Vt recovery, bound by column 0's write path (synthesis sizes); r17 -84.9 ps; r16 -182.4 ps before its recovery; r14 -247.2 ps after a recovery that read no wires; r22 (stores' blockages) -122.2 ps (TNS -2,959.2 ps); r23 (RTL of a80a030) -169.5 ps (TNS -4,779.6 ps), column 0's scheduler; r24 (RTL checks of cd26434, rebuilt) -133.5 ps (TNS -2,149.9 ps), the output buffer's `dec_data` from tile 0's select register | top r18, 4ea3ce3 (4 threads); top r22, c061f15; top r23, a80a030; top r24, 04cc7bd; top r17, 26467bb; top r16, 9917751; open after ten attempts |
| top clock tree, register arrivals at SS | within 47 ps of the mean | 694.1 / 732.6 / 771.9 ps (39.3 ps off the mean); port registers within 24.8 ps (SS) / 16.4 ps (FF); placement estimate (r17: 51.5 ps, tile 4's decision store); r24: 727.3 / 759.4 / 794.2 ps (34.7 ps off the mean), port registers within 33.6 ps at SS in the stage report's row, which also takes the reset synchronizers and scan ports' flops; r25 routed (extracted, before its ECO): 709.7 / 741.6 / 787.6 ps (46.0 ps off the mean, column 2), 31.1 ps at FF | top r18 tree stage, 4ea3ce3 (4 threads); top r24 tree stage, cd26434; top r25 routed, b120c4f; met on r25's extracted routed wires before its ECO, with 1 ps to spare |
| top setup / hold after the tree and repair (SS) | >= 0 | -2.6 ps (TNS -3.2 ps) / +7.0 ps; FF hold -6.2 ps on two scan shift paths through the stores' select copies; placement estimate (r17: -27.9 ps, TNS -65.7 ps); r21 (chains in clock order, r20's placement, tree stage run again): +0.0 ps / +10.0 ps on its own view, 4,402 hold buffers, stage report not run; r22 (stores' blockages): -0.5 ps (TNS -0.5 ps) / +26.4 ps, FF hold +8.9 ps, 3,890 hold buffers, stage report; r23 (RTL of a80a030): -2.2 ps (TNS -9.8 ps) on the refill's read address / +14.4 ps, FF hold +9.2 ps, 4,118 hold buffers, stage report; r24: -26.1 ps (TNS -66.0 ps) on the output buffer's `dec_data` / +27.3 ps, FF hold +9.5 ps, 4,160 hold buffers, stage report; r25 routed, extracted, before its ECO: -149.7 ps (TNS -31,334.2 ps) from column 2's scheduler into its SRAM write data registers / +3.7 ps, FF hold -13.0 ps (TNS -192.7 ps); its ECO stopped twice on RSZ-0074 at -8.7 ps, and its third run, sizing only, repaired setup to +4.3 ps and hold to +5.0 ps in its own view before rerouting the 3,877 changed nets (not yet extracted again) | top r18 tree stage, 4ea3ce3; top r21 tree stage, 53dfa54; top r22 tree stage, c061f15; top r23 tree stage, a80a030 (8 threads); top r24 tree stage, cd26434 (8 threads); top r25 routed, b120c4f; open |
| SRAM clock lead at SS / FF | 50 +/- 15 ps / >= 30 ps | r17: +32.3 to +63.7 ps / +21.7 to +41.5 ps, five pins miss at FF; with the chain changes of cc8c09e and 190fce3 on r17's placement two pins miss (+22.4 / +14.9 ps on a late tap, and +28.3 ps at FF); r18: +9.9 to +63.7 / +9.9 to +44.4 ps; r20 (main's chains on r18's placement): +10.5 to +64.7 / +10.2 to +61.6 ps, three pins miss; r23: +45.3 to +63.8 / +32.7 to +56.6 ps in the chain model, no pin misses; r24: +41.7 to +60.0 / +28.5 to +48.3 ps in the chain model, two pins under 30 ps at FF | top r17, 26467bb; top r18, 4ea3ce3; top r20, e44f202; top r23 tree stage, a80a030; top r24 tree stage, cd26434; met in r23's chain model, missed by two pins in r24's, open until a routed top reads it |
| top global route overflow | 0 before detailed routing | 0 after 14 extra iterations at a layer adjustment of 19%, 139 detours, -34.8 ps of setup at SS on its own parasitics; at 25% 0 after 31, but by 526 detours that read -1,159.9 ps; r20 (main's flow): 0 after 15, 145 detours, -33.4 ps; r21 (chains in clock order): 0 after 14, 222 detours, -56.3 ps; r22 (stores' blockages): 0 after 10, 25 detours, -67.1 ps; r23 (RTL of a80a030): 0 after 11, 41 detours, -38.9 ps; r24: 0 after 17, 112 detours, -37.5 ps; r25 (own adjustment on each layer): 0 after 15, 86 detours, -38.5 ps | top r18 second global route, 4ea3ce3 with 1054845; top r18, 4ea3ce3; top r20, e44f202; top r21, 53dfa54; top r22, c061f15; top r23, a80a030; top r24, 04cc7bd; top r25, b120c4f; met at 19% and with r25's adjustments |
| top routed layout and GDS | exists, clean | r25 (r24's tree stage, the global route's own adjustment on each layer, 14 threads): no router violation after pass 21 (116,273 after pass 0, 905 after pass 5), finished without its timing ECO into a GDS, sign-off's drc and routing checks not run to their end; r24 (rebuilt, 14 threads): 136,383 violations after pass 0, stopped there with the session; r23 (RTL of a80a030, 14 threads): 134,839 violations after pass 0, 44,186 after pass 1, 41,085 after pass 2, 7,631 after pass 3 and 4,090 after pass 4, stopped in pass 5 with the session; its second route repeated those and left 2,927, 2,480 and 2,006 after passes 5 to 7, stopped in pass 8, and its resume from pass 7 left 2,099, 1,990, 1,984, 1,628, 1,390, 1,238 and 1,167 after its passes 0 to 6, stopped in pass 7 with the session; a resume from there with 174 edge pins moved left 1,291, 1,082, 1,072, 841, 806, 748 and 694 after its passes 0 to 6, none at the edges; a resume after spreading the cells under the remaining spots left 5,466 after its pass 5 and was dropped; r22 (the stores spread, 14 threads): 134,857 after pass 0 and 41,490 after pass 1, stopped in pass 2 with the session; r20's resume: 86,577 after its third attempt's pass 0, with the wires of every SDFHx1 SE, D and SI net taken off; r21 (10 threads): 88,681 after pass 1, stopped in pass 2 with the session; r20 (14 threads): 12,479 violations after pass 8, stopped with the session, most in column 2's middle; r18 on its 19% route: 30,125 after pass 3, stopped in pass 4; r9: 3,916 after pass 4, stopped in pass 5; r7: GDS with 101,657 after pass 0 | top r25, b120c4f (14 threads); top r24, 04cc7bd (14 threads); top r23, a80a030 (14 threads), its resume with the cuts of 0986d67, its resume with the pins moved by 68cb343 and the dropped spread of 0f73a80; top r22, c061f15 (14 threads); top r21, 53dfa54 (10 threads); top r20, e44f202 with the ECO changes 887938f and 851dc27; top r18, 4ea3ce3 with its branch's flow changes; top r9 route, dbb70d6; top r7 route, 4f0fcf9; open |
| top whole sign-off run | PASS | SIGNOFF FAIL: 14 checks pass, 14 fail; the `mlse_top` rows of `runs/signoff.csv` are this run's figures. No whole run of the top since; r25, finished without its timing ECO, ran in `--only` groups (`runs/top_r25.rst`) | top r6 route, 5bef1ff, open |
| top flat timing, both levels (func SS) | >= 0 | setup -1,087.5 ps, hold -206.5 ps | top r7 route, 4f0fcf9, open |
| top power at the workload (sign-off) | reported | 138.2 mW without the tiles | top r7 route, 4f0fcf9 |
| top static drop (sign-off) | <= 2.5% | 0.96% / 1.06% (tiles' current left out); r25 finished without its timing ECO, tiles' power in: 0.96% (VDD) / 2.57% (VSS), from an `--only ir` run whose report was not kept | top r7 route, 4f0fcf9; top r25 finish, f8f31db, open |
| Vt mix, top (R / L / SL) | RVT >= 35%, SLVT <= 25% | 65.5 / 32.0 / 2.4 % after the tree; 66.0 / 31.7 / 2.2 % placed after the placement recovery's first pass (27.1% SLVT before it); r24: 61.5 / 35.9 / 2.6 % after the tree; r25 routed, before its ECO: 61.4 / 36.0 / 2.6 % | top r17, 26467bb; top r24 tree stage, cd26434; top r25 routed, b120c4f |

The figures come from the runs named in the run table (`runs/runs.rst`).

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only `SIGNOFF PASS` signs off. It also needs OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`,
SymbiYosys with Yices (the flag path's proof among the pytest tests),
Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

Beside the two whole sign-off runs, `make signoff` runs the project's own
checks in `flow/checks/`, each with a break run that must fail:

| check | script | what it judges |
|---|---|---|
| floorplan rules | `floorplan_rules.tcl` | outline grid, utilization of the rows, routing layers, pin edges and layers, macro orientation and keep-outs, reserved M7 tracks, scan chains |
| scan shift | `scan_shift.sh`, `scan_shift.tcl` | a shift through all 40 chains in the kit's cell models |
| reset | `reset_xcheck.sh` | Icarus four-state simulation of the RTL from an all-unknown start, and at the top also from a power-up request with known settings. From the fourth cycle of `rst_n` at the top, `dec_valid`, `scan_out`, the commit and its copies down to each tile's registered one (that one from the fifth) are known, and `dec_data` is 0 without `dec_valid` and has no unknown bit with it. From the third cycle in the tile, `dw_valid`, the error flags, `scan_out` and the registered commit are known, `dw_eng`, `dw_index` and `dw_data` have no unknown bit with `dw_valid`, and `ring_out` is known once the segment is shifted through. The top's `ring_out` is not judged, because the run shifts 88 of the ring's 808 bits. Icarus takes the `else` branch of an unknown `if`, so an unknown that reaches neither an output nor a commit goes unseen. |
| random start | `random_start.sh`, `icg_model.v` | Verilator runs of the top bench's `test=resets` and `test=powerup` with every register and unassigned bit at a random start value drawn from the run's seed, at seeds 1 to 100 and `ring_clk` periods of 1.882, 10, 30 and 100 ns, four at a time. Each run must print `BENCH PASS` with no error or assertion message within 600 s. `icg_model.v` stands in for the kit's clock gate cell, whose model works only through timing checks that Verilator drops. The break starts the ring out of reset with its request at 1 over random settings and takes the core's wait for `ring_rst_n` away until the port first rises. |
| flat timing | `flat_timing.sh`, `flat_timing.tcl` | both levels' netlists and SPEFs together, both modes at SS and FF |
| Vt mix | `vt_mix.tcl` | RVT at least 35% and SLVT at most 25% of the cells |
| reserved tracks | `reserved_tracks.tcl` | no shape of the top on a reserved M7 track |
| clock summary | `clock_summary.tcl` | register latency, spread and port-register skew against the Clocking section's targets |

The tile's finish runs `flow/scripts/vt_recovery.tcl`, which swaps cells to
a higher Vt where slack allows and fails the stage if any timing figure
gets worse.

## Building and testing

```
bash .ci/run          # the landing checks; ends with "N passed, N failed"
make tile-final       # tile from RTL to GDS, with stage reports
make tile-views       # the tile's abstract and one Liberty view a corner
make top-synth        # the top's synthesis, on the placed tile's views
make top-place        # top placement on the routed tile's abstract and views
make top-final        # top clock tree, routing and GDS
make signoff          # both levels to GDS, both whole sign-off runs, own checks (every part runs; fails if any part failed)
make eco-trial        # the top's timing ECO stages on a copy of the routed tile
make own-checks       # floorplan rules, scan shift, reset, random start, flat timing, Vt mix, tracks, clocks
```

CI (`.ci/run`) runs three groups side by side: the tile's chain (synthesis
and global placement, the floorplan rules, which must also fail on a tile
with one pin moved, `signoff run --early` on the placed tile, the top's
synthesis on views of the placed tile, and `--early` on the synthesized top),
the model tests with a short schedule run and the random-start reset check
with its break (`make reset-random`, `make reset-random-break`), and
`signoff run --only lock,design,bench,coverage,mutants` at each level at four
threads. The two random-start steps were added after the last local run of
the script and have run only as make targets, the last time in a clean
clone with an empty HOME (both in 6 min 10 s at four threads, beside the
top's timing ECO). A local run of the committed script in a clean clone at commit
6a6f21e passed all 9 steps it then had in 22 minutes while the machine was also routing the top and building
its clock tree (commit ac95986: 15 minutes beside a global route), most of it
in the top's mutants.

`build/` is only a work folder; every result rebuilds from the committed
files. A stage reruns when the content of its inputs changes. Runs use 8
threads, and repeat exactly only at that count.

## Hand-off

`make handoff` gathers each level's signed-off views into `build/handoff/`
(`make handoff-tile` and `make handoff-top` for one level). Nothing is
committed. The tile's hand-off holds its GDS after leakage recovery, its LEF
abstract, Liberty views at SS, TT and FF, its netlist with and without
supply pins, its SPEF, the SDC of each mode as read, a table of its Vt mix
and checksums. ASAP7 has one set of RC rules, so there is one SPEF, read at
every corner. Each SDC references its ports to the register nearest the mean
clock arrival at all three corners, where sign-off picks one a corner, so port
slacks can differ from sign-off's by a few ps. The top's half is defined but
has not run, since the top is not closed. The integration notes
(`doc/integration.rst`) give the figures that chip integration needs.

## Open items

Every miss stands in `signoff/pending` with its figure and cause. The band
and the engines are far larger than planned (about 5,800 placed cells an
engine against the plan's 2,100, and about 228,000 band cells against
16,000), so the outline grew to four 172.8 x 111.24 um tiles a row. The
band's limit was corrected to 170,000 cells, which the synthesized band
meets. The top's clock latency of about 800 ps at SS, set by the tiles'
trunk and the tiles' own insertion delay, turns the 5% derates into hold
misses between branches, which the repair after the tree must now take.
