=============================================
Top r12: the band's units on reset copies
=============================================

Top r12 is a full build of both levels from an empty build folder at commit
1a9bd09, at 8 threads (``make tile-views``, then ``make top-report top-cts
top-grt``). Its RTL has every band unit on a registered reset copy of its own
(C14), the output buffer's copy of ``accepted`` (C15) and the canceller's
per-group copies of the tap valids and weights (C16). Its flow has the SRAM
chains with the west end's own feed (C5, commit 50d1cc7) and the global
route's single repair (commit 9fd8e88).

The tile was rebuilt first. It reproduces tile route r3 to the figure:
21,117 violations after the router's pass 0 and none after pass 6, setup
+27.7 ps at SS and hold +13.6 ps at FF before the finish's recovery, 89,898
cells, RVT 82.0% before and 95.0% after the recovery. The tile took about 90
minutes from RTL to its views.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - top r11
     - top r12
   * - placed WNS / TNS at SS, ideal clocks
     - -227.9 / -132,312 ps
     - -272.8 / -169,177 ps
   * - own cells placed (taps left out)
     - 222,838
     - 224,654
   * - utilization of the rows
     - 33.9%
     - 34.1%
   * - Vt mix after the placement recovery (R / L / SL)
     - 88.0 / 2.9 / 9.1 %
     - 89.9 / 2.4 / 7.6 %

The canceller's and the output buffer's paths no longer bind. The worst
paths are now all inside the column schedulers. The placement report's new
table of failing endpoints by unit (``unit_slack.rpt``, run by hand on r12's
placement with the committed report script) gives:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst (ps)
     - TNS (ps)
   * - column 0 scheduler
     - 746
     - -272.8
     - -63,780
   * - column 1 scheduler
     - 560
     - -188.4
     - -33,797
   * - column 2 scheduler
     - 476
     - -176.2
     - -26,090
   * - column 3 scheduler
     - 393
     - -121.2
     - -15,603
   * - canceller, first tap / second tap / rest
     - 134 / 116 / 121
     - -158.2 / -115.6 / -103.3
     - -7,188 / -3,355 / -3,027
   * - output buffer
     - 209
     - -119.2
     - -13,011

The worst path runs from ``stage_south[2]`` of column 0's scheduler, an
SDFHx1 with 12 loads (185.7 ps), through 24 levels of logic, two of them
with fanouts of 8 and 24, and four wire buffers (140 ps) to ``underrun``::

  -272.8  g_column[0].u_column/u_scheduler/stage_south[2]$_DFF_P_/QN  g_column[0].u_column/u_scheduler/underrun$_SDFF_PP0_/D

Column 0 has no region of its own, so its scheduler spreads further than
those of columns 1 to 3, but all four fail on the same logic. The scheduler's
depth is a fault of its structure, not of the floorplan.

Global placement did not converge. Its last run, with the regions, ended on
the placer's divergence guard and went back to an earlier iteration with
25% overflow left::

  [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.146394, HPWL increase: 32.8063%.
  [WARNING GPL-0999] Revert to iter: 1774 overflow: 0.249 HPWL: 1888527293

The detailed placer then spread what the global placer left overlapped. A
placement probe of commit 022b982 (the flag stages added) diverged at the
same point (iteration 1783, overflow 0.246). The logs of r9 to r11 did not
survive, but the records of r6 and r7 show the same guard at nearly the same
iteration (r6: 1,771, overflow 0.248; r7: 1,769, 0.249), while r5 converged
at iteration 1,805. r5 placed at a target density of 0.68; from r6 on, the
taller band lowered the placer's lower bound, so the same addend of 0.30
gives 0.555 (r6) and 0.541 (r12). Read afterwards from r12's log, it is the
top-level region (the cells outside the column ranges) whose overflow passed
0.20 and then rose with its wire length (iterations 1,780 to 1,790:
overflow 0.199 to 0.241, wire length +8.4%), while column 3's range still
stood at 0.34 and column 2's at 0.23. The density penalty grew about 1% an
iteration in every region. Whether it costs the placed timing much was not
measured.

Clock tree and repair
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top r11
     - top r12
   * - setup WNS / TNS at SS at the end of the stage
     - -48.7 / -3,330.5 ps
     - -27.1 / -2,710.4 ps
   * - hold WNS at SS / FF
     - +22.8 / +3.1 ps
     - +22.9 / +7.8 ps
   * - registers at SS (min / mean / max, largest distance from the mean)
     - 700.9 / 743.4 / 781.4 ps, 42.5 ps
     - 747.1 / 781.0 / 836.2 ps, 55.2 ps
   * - port registers off their mean at SS / FF
     - 26.6 / 23.1 ps
     - 23.8 / 21.1 ps
   * - largest clock-pin slew at SS, clk
     - 57.6 ps
     - 61.4 ps
   * - SRAM clock leads at SS (median, range)
     - +45.0 ps (-52.3 to +64.8)
     - +53.5 ps (+42.0 to +63.6)
   * - SRAM clock leads at FF (median, range)
     - not recorded
     - +35.0 ps (+26.6 to +42.7)
   * - cells (taps in, fill and decap out), SLVT share
     - 247,772
     - 250,527, 8.4%

The SRAM chains of commit 50d1cc7 bring every lead inside 50 +/- 15 ps at
SS for the first time, from the chain script's own figures::

  [INFO FLW-0944] 48 SRAM clock pins at WC on buffers of their own (19 moved after the first round), leads 42.0 to 63.6 ps, median 53.5 ps.
  [INFO FLW-0944] 48 SRAM clock pins at BC on buffers of their own (19 moved after the first round), leads 26.6 to 42.7 ps, median 35.0 ps.

Three pins stay under the 30 ps asked for at FF (26.6 ps at worst), so the
item stays open.

The registers' spread misses its 47 ps target for the first time since r9:
column 0's gated registers reach 836.2 ps, 55.2 ps over the mean. Column 0's
scheduler is spread widest (above), and its gated branch is the one that
the tree could not pad down.

The setup repair went from -307.6 to -88.5 ps in the flow's timer and then
stalled for thousands of moves at ``u_config/flags[1]``. Read again on the
stage's database with the stage report's settings, that path meets by 8.0
ps, but only because about 800 ps of its 941 ps are data: column 3's
scheduler's ``underrun`` at the east end reaches the configuration segment at
the west end through three BUFx12f and four BUFx4f repeaters and the flags'
OR. The sticky flags' events now pass a register beside each column and one
in the band's middle (C18, commit b50d762), which r12 does not have.

Global route
------------

The global route's 50 extra iterations did not clear the overflow, as they
had on r9 and r10: 244 over 73 congested places were left, 53 of them within
50 um of tile 2's decision store at the band's north edge (x = 450 to 500
um, y = 250 to 300 um), where r11's route also crowded, and most of the
rest beside column 3 (x = 600 to 650 um)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2947931        939625           31.87%             3 /  0 /  8
  M3             3916761       1341207           34.24%             0 / 14 / 77
  M4             2996599        986949           32.94%             4 /  0 / 16
  M5             3144006        638051           20.29%             0 /  4 / 47
  M6             2235087        582092           26.04%             4 /  0 / 81
  M7             1134571        163292           14.39%             1 /  1 / 15
  Total         16374955       4651216           28.40%            12 / 19 / 244

The stage's closing hook then ran repair_design on the global route's
parasitics. It went through the nets at about 1,300 a minute at first and
about 600 later (51,000 of 254,520 after 23 minutes), so it would have taken
well over three hours. On
r9's tree stage the stock repair_design had taken 34 minutes. Why this one
was so much slower was not found. The session ended before the stage did,
so r12 has no global-route database, timing or congestion picture.

With overflow left, r12 would not have gone on to detailed routing. The
crowding by tile 2's store is the same place that r11 showed.

Read afterwards from the stage's last congestion report and r12's tree-stage
database: 121 of the 244 overflow are vertical, in the 20 um square at
x = 460 to 480 um, y = 280 to 300 um. That is the channel between the band's
north edge (281.9 um) and tile 2 (from 292.1 um), under the tile's clock,
reset, ring, scan and configuration pins (x = 460 to 480 um) and beside its
decision port (x = 480 to 530 um), and above the 10 um gap between column 2's
third sample macro (to 469.2 um) and tile 2's decision macro (from 479.4 um).
Most nets named there belong to the decision stores (416 mentions) and the
merge bus (130). Every column has the same macro row and tile pins, but the
cells differ: between the last sample macro and 7 um east of the decision
macro, from y = 230 um to the band's edge, column 2 holds 530 um2 of cells
(its own column store 147, tile 2's decision store 135, tile 6's 121),
column 1 349 um2 and column 3 302 um2. About a third of tile 6's decision
store (121 of about 390 um2 of logic in synthesis), whose macro is at the
band's south edge, was placed there by tile 2's at the north edge; the merge
bus runs from tile 2's store through tile 6's to tile 3's.

Placement probe of the flag stages
----------------------------------

A placement of commit 022b982 (the flag stages of C18 added to r12's RTL)
in a scratch build at 4 threads read -183.1 ps at SS in the placement's Vt
recovery, against -272.4 ps for r12 in the same step. Its report had not
been written when this record was. The flag stages do not touch the
schedulers, so most of that 89 ps is the spread between two placements of
nearly the same netlist, which is as large as most single fixes measured at
placement.

Not run
-------

The tree stage's figures are on the placement estimate. The global route
did not finish its stage. No detailed route, ECO or sign-off check ran on
r12, and no placement has run on the column schedulers' grant register
(C17, commit 47ac4c7).
