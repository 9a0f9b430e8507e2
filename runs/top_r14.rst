=======
Top r14
=======

Commit c3b1074: the merge bus in two chains (Design review, C19) and a
placement target density of 0.68 (r5's, in place of the addend that gave
0.541 in r12), on top of top r13's commit (the schedulers' grant register
of C17, the flag stages of C18, the global-route hook's repair on the
placement estimate). 8 threads, synthesis to global route in a build of its
own with the tile of tile route r3. Its global placement and its placement's
Vt recovery both turned out to be flawed (below), which top r15 and r16
correct.

Global placement
----------------

At 0.68 the top-level region got past the overflow of about 0.21 at which
r12 and r13 diverged, and went down to 0.103 at iteration 1,960 with its
wire length steady. Column 1's range finished at iteration 1,961 (overflow
0.0999), and at iteration 1,970 the top-level region's overflow had risen to
0.155 with 1.9% more wire length. The guard then found the jump and went
back to its snapshot, which it takes at an overflow of 0.25::

  [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.216241, HPWL increase: 42.4874%.
  [WARNING GPL-0999] Revert to iter: 1759 overflow: 0.249 HPWL: 1962240496

So r14 was legalized from the same 25% overflow as r6 to r12 (average move
0.6 um, largest 111.8 um). Top r15 stops every region at 0.16.

Placement
---------

The placement report (SS, ideal clocks, placement estimate) reads WNS -247.2
ps and TNS -98,122.8 ps, against r12's -272.8 and -169,177 ps. The worst
paths are still inside the column schedulers, now in stage 1 (from an
engine's ``state_busy`` through 17 cells to ``stage_ahead``) and between the
``candidate`` registers, all on x1 RVT cells with slews up to 223 ps::

  unit                               endpoints  worst_ps       tns_ps
  g_column[0].u_column/u_scheduler         241    -194.8     -17797.9
  g_column[1].u_column/u_scheduler         223    -247.2     -18487.8
  g_column[2].u_column/u_scheduler         218    -201.6     -13371.0
  g_column[3].u_column/u_scheduler         251    -228.2     -26140.4
  u_canceller/u_tap1                       157    -179.6      -5232.5
  u_output                                 192    -144.9      -4587.2

The schedulers' failing endpoints fell from 746, 560, 476 and 393 (r12) to
241, 223, 218 and 251.

The placement's Vt recovery reported -179.5 ps (TNS -6,390 ps) at SS after
its swaps, where the report above reads -247.2 ps on the database that it
wrote. Read in sessions of their own with the recovery's own setup, the
database before the recovery (``3_5_place_dp.odb``) gives -179.6 ps and
-6,453.5 ps, and the one after it -247.2 ps and -98,122.8 ps. The recovery
swaps with ``replace_cell``, which takes the estimated parasitics off the
swapped cell's nets, and nothing estimated them again in its session: 5,013
swaps of SLVT cells in column 1's scheduler read a TNS of -6,419.9 ps
without a new estimate and -10,675.4 ps with one (odb ``swapMaster`` gave
the same). With the estimate written as a SPEF and read as such, the same
swaps read -10,675.4 ps without a new estimate. The recovery now takes the
placement estimate as a SPEF (commit 919c182), so r14's placed figures, and
those of every top placement since r9, which ran the same recovery, are
worse than the netlist before the recovery by an amount that was not
measured before r14 (67.6 ps of WNS here).

Vt mix after the recovery: RVT 95.6%, LVT 1.9%, SLVT 2.5% (before 66.8%,
6.7%, 26.5%).

.. image:: img/top_place_r14_density.png

The density map shows the cells at about the 0.68 target in the band's
middle rows, and the channels between the column ranges nearly empty.

Clock tree and repair
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top r12
     - top r14
   * - setup WNS / TNS at SS at the end of the stage
     - -27.1 / -2,710.4 ps
     - -20.6 / -323.9 ps
   * - hold WNS at SS / FF
     - +22.9 / +7.8 ps
     - +20.9 / +6.8 ps
   * - registers at SS (min / mean / max, largest distance from the mean)
     - 747.1 / 781.0 / 836.2 ps, 55.2 ps
     - 694.2 / 744.5 / 786.2 ps, 50.3 ps
   * - port registers off their mean at SS / FF
     - 23.8 / 21.1 ps
     - 33.5 / 23.8 ps
   * - largest clock-pin slew at SS, clk
     - 61.4 ps
     - 53.5 ps
   * - SRAM clock leads at SS (median, range)
     - +53.5 ps (+42.0 to +63.6)
     - +53.3 ps (+8.6 to +62.6)
   * - SRAM clock leads at FF (median, range)
     - +35.0 ps (+26.6 to +42.7)
     - +34.6 ps (+7.1 to +44.7)
   * - cells (taps in, fill and decap out), hold buffers, SLVT share
     - 250,527, 14,787, 8.4%
     - 263,806, 12,260, 3.6%

The worst setup paths at the end of the stage run from the schedulers'
``write_slot`` registers into the column macros' write data (-20.6 ps), from
the packer into column 3's landing registers (-14.7 ps), and from the output
buffer's ``select`` to its ``dec_data`` (-11.9 ps). The register spread still
misses its 47 ps target (50.3 ps, the free branch), and 28 SRAM pins moved
after the chains' first round, some leading by under 35 ps at SS, so the
leads regressed from r12.

The tree stage's layout (the cells are too small to show at this scale):

.. image:: img/top_cts_r14.png

Global route
------------

The global route ran with 50 extra iterations, as r12's. Read from its
congestion reports after 10, 20 and 30 of them, the crowding beside tile 2's
decision store at the band's north edge that bound r11 and r12 has nearly
gone, and the middle of column 2 crowds instead, where the denser placement
packs column store 2 and both its decision stores:

.. list-table::
   :header-rows: 1

   * - overflow after extra iterations 10 / 20 / 30
     - top r12
     - top r14
   * - whole band
     - 181 / 92 / 98
     - 427 / 111 / 93
   * - beside tile 2's decision store (x = 440 to 520 um, y from 240 um)
     - 138 / 77 / 74
     - 20 / 4 / 8
   * - middle of column 2 (x = 400 to 480 um, y = 160 to 240 um)
     - 12 / 0 / 1
     - 297 / 53 / 32

After 10 iterations, most nets named in column 2's middle belong to the decision stores (868
mentions), column store 2 (708) and repair buffers, and 277 of the 297 are
horizontal. Whether the denser placement or the merge chains moved the
crowding there was not separated by a run.

The route was still in its extra iterations (38 of 50, about 3.5 minutes
each) when the session ended, and was stopped with it, so r14 has no
global-route database, and its hook's repair_design on the placement
estimate (commit f2cd027) has not yet been seen to finish on a top.

Not run
-------

No detailed route, ECO or sign-off check ran on r14. Its placed figures
are after the faulty recovery; its tree stage repaired from there.
