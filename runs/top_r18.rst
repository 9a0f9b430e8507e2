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
