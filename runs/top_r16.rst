===============
Top r15 and r16
===============

Top r15 is top r14's RTL and density (the merge bus in two chains, target
density 0.68) with the last global placement stopped at an overflow of 0.16
in every region (commit d9e8471). It ran from r14's floorplan at 8 threads
and was stopped in the placement's Vt recovery, once that was found to read
its nets without wires (top r14's record). Top r16 is the same placement
(the stages up to detailed placement repeat r15's exactly) with the
recovery timed on the placement estimate written as a SPEF (commit 919c182)
and allowed to move a WNS that stays above its floor before the tree
(commit 9917751). Its first start was stopped in the recovery's second pass,
where batches of swaps that moved shift mode's WNS of 3,563.750 ps by 0.002
ps were bisected for 900 s each. Its second start was stopped in the same
pass at batch 13 of 72 after 2,551 s, where batches whose SS TNS moved by
0.01 to 0.07 ps were bisected for 100 to 180 s each. A 1 ps allowance on
TNS from its first value (commit f12b46d) was tried by hand on r16's
detailed placement in a scratch folder, with the flow's settings and SPEF
(below), and was taken out again (commit 0cd8397), since it only delayed the
bisection.

Changing the recovery script changes the tile's finish stage too, which
runs it on the routed tile. The tile's finish ran again twice, and its
Liberty views and abstract came out the same to the byte (SHA-256), so the
top kept its synthesis and floorplan.

Global placement
----------------

Every region reached 0.16 and stopped, and no divergence guard fired, for
the first time since r5::

  Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty | Group
       1828 |   0.1597 |  1.970531e+06 |          |  1.22e-05 |
       1845 |   0.1600 |  1.972965e+06 |          |  1.28e-05 | column_region_1
       1885 |   0.1597 |  1.975671e+06 |          |  1.32e-05 | column_region_2
       1944 |   0.1600 |  1.977652e+06 |          |  1.44e-05 | column_region_3

The detailed placer moved cells by 0.5 um on average and 111.9 um at most
(r14, from 25% overflow: 0.6 and 111.8 um).

Placement before the Vt recovery
--------------------------------

The placement report's script, run in a scratch folder on r16's
``3_5_place_dp.odb`` (SS, ideal clocks, placement estimate), reads WNS
-182.4 ps and TNS -8,840.8 ps. The column schedulers, which bound r12 with
2,175 failing endpoints, now have 23, all within 58.4 ps. The history taps
of the canceller and the output buffer bind::

  unit                               endpoints  worst_ps       tns_ps
  g_column[0].u_column/u_scheduler           6     -46.4       -133.1
  g_column[1].u_column/u_scheduler           2     -21.3        -23.2
  g_column[2].u_column/u_scheduler          14     -58.4       -280.9
  g_column[3].u_column/u_scheduler           1      -0.4         -0.4
  u_canceller/u_tap1                        50    -182.4      -2022.6
  u_canceller/u_tap2                        80    -129.6      -2823.8
  u_output                                 157    -104.1      -3556.7

The worst path runs from tap 1's ``window_shift[6]``, which selects half of
a 400-bit shift step, through five repeaters (about 170 ps) and a BUFx12f
fanout tree, to ``lane_level[5]``. The taps' shifter now takes each 40-bit
slice's select from a copy of its own (Design review, C20, commit
bac7ee6), which no placement has run on. The output buffer's worst path
runs from ``select[6]`` to ``dec_data[11]``.

Placement's Vt recovery
-----------------------

With the SPEF, the recovery's first pass (SLVT to LVT) kept 56,108 swaps and
undid 1,067 in about 22 minutes, against 126,919 kept in both passes on
r14's wire-less timing. In the scratch run with the 1 ps TNS allowance, the
second pass went through batches in about 10 s until the swaps' side effects
had spent the allowance at batch 10 (SS TNS -8,840.807 to -8,841.809 ps), and
bisection then took about 180 s a batch again::

  Pass 2: 71366 LVT cells with slack above 30 ps, 7584 nets kept
    batch 9: 64502 swapped, 1061 undone so far, 1244 s
    batch 10: 65496 swapped, 1062 undone so far, 1417 s
    batch 11: 66493 swapped, 1063 undone so far, 1616 s

A budget on the sum only moves the point where bisection starts. The run was
stopped there and the allowance taken out, so r16 has no recovered
placement. The judge needs a different rule (for example, leaving out cells
whose loads' drivers lie on failing paths) before the stage can run in the
flow's time. The stage as it now stands (commit 0cd8397) was run again on
r16's placement up to its second batch, which it reached as before (one
swap undone in the first).

Not run
-------

r16 has no placed database after the recovery, no placement report on one,
no tree stage and no global route. The history taps' slice copies (C20)
have not been placed, and the recovery on SPEF has not run to the end of
its stage.
