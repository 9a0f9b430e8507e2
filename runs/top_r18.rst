=======
Top r18
=======

Commit 4ea3ce3: top r17's commit with the decision stores' select copies
(Design review, C21). 4 threads (``NUM_CORES=4``), from synthesis, in a
build of its own beside r17, which held the other 8 threads. The tile's
results and views were copied from the main build, where r17 had just run
the tile's finish again, so the tile is tile route r3's.

Global placement
----------------

Every region stopped at the overflow of 0.16 with no divergence guard, at
nearly r17's iterations (1,826, 1,815, 1,884 and 1,959).

Placement
---------

The placement report (SS, ideal clocks, placement estimate, after the
recovery) reads WNS -83.4 ps and TNS -594.8 ps, against r17's -84.9 and
-1,789.2 ps. The output buffer has no failing endpoint left (r17: 101, to
-65.3 ps), and column 0's write path from the scheduler's
``stage_write_bank[2]`` to macro 2's write registers binds as in r17::

  unit                               endpoints  worst_ps       tns_ps
  g_column[0].u_column                      11     -83.4       -495.4
  g_column[1].u_column                       1     -12.4        -12.4
  g_column[2].u_column/u_scheduler           5     -18.6        -53.6
  u_canceller/u_tap1                         1     -33.4        -33.4

The path is made of the synthesis sizes: the SDFHx1 stage register with 15
loads (177 ps of slew), an INVx1 with 11 loads and a NOR2x1 (about 160 ps
each), then a fanout buffer, an INVx2 with 14 loads and the write data's
OR tree. Scan flops are barred from the repairs (``SDF*`` in the list of
unused cells, since synthesis must not map to them), so the register itself
cannot be sized up.

The recovery's first pass kept 62,337 swaps and undid 1,482 in 24 minutes,
with no figure worse::

  flavour      before    share      after    share
  RVT          157706    65.7%     157706    65.7%
  LVT           16193     6.7%      78530    32.7%
  SLVT          66121    27.5%       3784     1.6%

  scene         setup WNS                 setup TNS                  hold WNS
                 before        after       before        after       before        after
  SS_func           -83.4        -83.4       -594.8       -594.8         12.5         12.5
  FF_func           204.8        204.8          0.0          0.0         -7.0         -7.0

The placed design holds 240,020 cells of its own on 36.3% of the rows.

.. image:: img/top_place_r18_density.png

Clock tree and repair
---------------------

The tree stage took 32 minutes at 4 threads. Setup repair resized 562 cells
and added 55 buffers; hold repair found 15,059 failing endpoints and ran
three rounds, the last two with 25 and 7 endpoints left at -6.9 ps (RSZ-0064
in each). The stage report (func mode, propagated clocks, placement
estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - top r17
     - top r18
   * - setup WNS / TNS at SS
     - -27.9 / -65.7 ps
     - -2.6 / -3.2 ps
   * - hold WNS at SS / FF
     - +23.0 / +4.9 ps
     - +7.0 / -6.2 ps (FF TNS -6.8 ps)
   * - registers at SS (min / mean / max, largest distance from the mean)
     - 701.7 / 737.8 / 789.4 ps, 51.5 ps
     - 694.1 / 732.6 / 771.9 ps, 39.3 ps
   * - port registers off their mean at SS / FF
     - 50.3 / 30.6 ps
     - 24.8 / 16.4 ps
   * - largest clock-pin slew at SS, clk / ring_clk
     - 66.6 / 63.6 ps
     - 54.7 / 65.5 ps
   * - SRAM clock leads at SS (median, range)
     - +51.7 ps (+32.3 to +63.7)
     - +51.6 ps (+9.9 to +63.7)
   * - SRAM clock leads at FF (median, range)
     - +35.3 ps (+21.7 to +41.5)
     - +34.9 ps (+9.9 to +44.4)
   * - cells (taps in, fill and decap out), hold buffers, SLVT share
     - 263,659, 12,762, 2.4%
     - 263,354, 12,382, 1.8%

Setup is within 2.6 ps at SS, on column 0's write path again (-2.6 ps) and
the output buffer's path from tile 4's select copy to ``dec_data[15]``
(-0.6 ps). The registers' spread and the port registers now lie inside
their targets (47 ps), for the first time on a tree stage.

The two hold misses at FF are shift paths through the new select copies:
scan stitching by location runs a chain from ``g_tile[1].u_store/select[6]``
across the band into tile 5's prefetch register ``word[20]`` (-6.2 ps), and
from tile 0's copy into tile 4's (-0.6 ps). The repair gave up on them in
each round. Five SRAM pins miss their lead, tile 3's store by most (9.9 ps
at both corners on a tap that the last round chose again, three buffers).

Global route
------------

Congested places in the route's reports after 10, 20 and 30 extra
iterations: 308, 39 and 1 (r17: 340, 33 and 6), in the same stripe of
column 2 around its clock tap. The route ended with no overflow after 31
extra iterations (2 h 9 min for the stage at 4 threads, 12.0 GB at most)::

  Total         16357743       4831480           29.54%             0 /  0 /  0

r17's hook had crashed after its repair (see r17's record). The hook was
corrected on main (commit 3b89b16) while r18's route was still iterating,
and the same change was applied to r18's worktree before the stage sourced
the hook, so r18's stage ran the corrected hook; its content stamp was
written by hand to match, so that the next make does not route again. The
hook's repair_design found 173 slew misses (321 buffers in 160 nets, 13
cells resized), and the detailed placement and incremental route after it
ran through.

The two readings of timing after the stage disagree by far:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS / TNS at SS
     - hold WNS at SS / FF
   * - global route (the hook's own figures)
     - -1,159.9 / -315,946.3 ps
     - -260.7 / -230.8 ps
   * - placement estimate (stage report on ``5_1_grt.odb``)
     - -0.3 / -0.6 ps
     - +7.0 / -6.2 ps

On the global route's parasitics the worst paths end at column 2's macro
write registers (``g_macro[3].write_data[55]`` at -1,159.9 ps), and the hook
also counts 702 slew and 4 capacitance misses on them.

Cause: detours
~~~~~~~~~~~~~~

A later session read ``5_1_grt.odb`` back (the database holds its routes)
with the stage report's libraries and views, and timed it on the global
route's parasitics: setup -1,159.9 ps (TNS -315,946.3) and hold -260.7 ps at
SS, -215.8 / -230.8 ps at FF, the hook's figures to the 0.1 ps. The same
session on the placement estimate read -0.3 and +7.0 ps, so the two readings
differ only in the wires.

The worst path (from ``u_scheduler/write_slot[9]``) has three nets far
heavier on the route than on the estimate: ``write_slot[9]`` at 77.6 fF,
``_09868_`` at 86.9 fF and ``g_macro[3].write_word[55]`` at 46.8 fF, where
the estimate gives the last 9.2 fF. Slews reach 1,251 ps. ``write_word[55]``
joins two pins 21.6 um and 28.4 um apart, and its guides run west to
x = 401 um and south to y = 148 um before they come back. The worst hold
path is the same fault on a clock net: the leaf of slot 21's gated clock
in column 2 carries 71.9 fF, so the capturing register's clock comes late.

The route cleared its overflow by such detours. The detour count of the
global-route hook (``route_detours.tcl``, commit 2f8b6af, run
on this database by itself) finds 526 of 263,538 nets with guides longer
than twice their pins' half-perimeter plus 20 um, 63,233 um beyond their
half-perimeters, the longest 643.5 um on an 80.8 um span::

    240 to  260     80     (column 1, x of its first pin channel 242.5 to 252.7)
    420 to  440    132     (column 2, first pin channel 425.4 to 435.6)
    440 to  460    108
    600 to  620    163     (column 3, first pin channel 608.3 to 618.5)
    elsewhere       43

Nearly all lie in the band's middle at the x of a column's first pin
channel, where the column's write and read logic gathers; column 2's
detoured nets have their pins at y = 175 to 229 um, between its macro rows.
There the cells are packed to 0.75 to 0.84 of the rows (0.84 in column 2),
while each column region's rows are used to 0.41 and the west end's to
0.51 (0.33 and 0.43 at global placement): the placement's target density
of 0.68, with the last global placement stopped at an overflow of 0.16,
caps the middles and the wires pull the cells up to it. The route's
report after the hook still shows one congested place there (x = 431.5 um,
y = 194.4 um, capacity 21, usage 22).

Two runs follow from this: the same tree stage routed again at the layer
adjustment that the router named (GRT-0704, 19% in place of 25%; below),
and top r19, placed at a target density of 0.60 (a record of its own).

Second global route: layer adjustment 19%
------------------------------------------

r18's tree stage (``4_cts.odb`` as above) routed again in the same build,
with the hook before the route setting the adjustment that the route's
GRT-0704 message had named (commit 1054845 on r18's branch, 4 threads).
The derated resources rise by 5.9% on M2 and 13.6% on M6 and by 0.9 to 2.4%
on M3 to M5 (M7 is held by its reserved tracks):

.. list-table::
   :header-rows: 1

   * - figure
     - adjustment 25% (first route)
     - adjustment 19%
   * - congested places after 10 extra iterations
     - 308
     - 77
   * - extra iterations to no overflow
     - 31
     - 14
   * - route time (global_route alone) / stage
     - 85.5 min / 2 h 9 min
     - 34.3 min / 1 h 16 min
   * - total wire length
     - 3,329,730 um
     - 3,252,606 um
   * - detours (guides over 2 x half-perimeter + 20 um)
     - 526 nets, 63,233 um beyond
     - 139 nets, 13,575 um beyond
   * - longest detour (guides on half-perimeter)
     - 643.5 um on 80.8 um
     - 310.1 um on 68.0 um
   * - setup WNS / TNS at SS, route's parasitics
     - -1,159.9 / -315,946.3 ps
     - -34.8 / -4,995.9 ps
   * - hold WNS at SS / FF, route's parasitics
     - -260.7 / -230.8 ps
     - +6.2 / -7.6 ps (FF TNS -16.8 ps)
   * - slew / capacitance misses, route's parasitics
     - 702 / 4
     - 287 / 0

The hook's repair_design was the same as before (173 slew misses, 321
buffers in 160 nets, 13 cells resized), since it reads the placement
estimate. The worst paths on the route's parasitics are the column
schedulers' again (column 1's ``stage_ahead[2][4]`` at -34.8 ps, column 0's
``g_engine[18].granted_offer`` at -32.3 ps), and the canceller's first
history macro's read address at -26.3 ps. The remaining detours lie where
the first route's did (31 by column 1's first pin channel, 55 by column
2's, 46 by column 3's). Setup within 47 ps (5% of the period) and no
overflow are the figures on which detailed routing may start, so it was
started on this route.

Detailed route
--------------

The detailed route with the router's full passes and the timing ECO after
it (``make top-route``, 8 threads, with the ECO's hold-leftover step of
commit 2eb06a6 and the hook of 3b89b16 on top of 4ea3ce3) was started at
about 11:12 UTC, the global route's zero overflow and the placement estimate
being met; whether the global route's parasitics or the estimate is right
is what its extraction will show. The session had to land before the route
could run a pass, so it was stopped in its pin access. No top has a
detailed route from the full passes yet.

It was not started again. The detoured wires would be the detailed route's
too, since the router follows the guides, and at -1,159.9 ps on them the
route's timing is not near its target.

Second detailed route (on the second global route)
---------------------------------------------------

``make top-route`` at 10 threads on the second global route, with the
ECO's scan-flop leave (commit 503c8ae on r18's branch, the same change as
main's e44f202) waiting behind it. It started at 13:11 UTC; the router's
pin access and its first pass took until about 14:45, and each later pass
40 to 50 minutes. Violations after each pass, with top r9's detailed route
(adjustment 25%, the only other top routed past pass 0) beside them:

.. list-table::
   :header-rows: 1

   * - after pass
     - r18, second route (19%)
     - r9 (25%)
   * - 0
     - 175,706
     - 121,507
   * - 1
     - 77,447
     - 37,997
   * - 2
     - 76,363
     - 34,848
   * - 3
     - 30,125
     - 7,234
   * - 4
     - not reached (stopped in the pass)
     - 3,916

The router held 31 to 35.1 GB at 10 threads (3 h 54 min in all when
stopped). After pass 0 most violations were shorts on M2 (15,063), M3
(6,237) and M4 (5,307) and metal spacing on M3 (8,605) and M2 (4,380). The
counts fall as r9's did, but about two passes behind (30,125 after pass 3,
where r9 had 37,997 and 34,848 after passes 1 and 2), so the narrower
margin of the 19% adjustment costs the router work where the global route
saves detours. The session had to land, and the route was stopped at
17:03 UTC, 10% into its pass 4 with 29,755 violations. No top has a
complete detailed route yet; the second global route's database is
kept, so that a later session can start the router on it at once.
