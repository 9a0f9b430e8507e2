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
