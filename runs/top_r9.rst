==================================
Top r9: balanced fanout trees, tree
==================================

Top r9 starts from top r8's global placement (the same RTL, tile views and
floorplan) and differs from r8 in one step: before repair_design, every net
of more than 24 loads gets a balanced buffer tree of BUFx12f by place
(``fanout_tree.tcl``, flow of commit 3f56c67). The global placement was held
(``make -o``), since its inputs did not change.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - top r7
     - top r8
     - top r9
   * - placed WNS at SS, ideal clocks
     - -892.1 ps
     - -1,722.1 ps
     - -255.5 ps
   * - placed TNS at SS
     - -1,109,374 ps
     - -3,642,932 ps
     - -159,729 ps
   * - setup WNS at FF, func
     - -726.7 ps
     - -637.9 ps
     - +243.2 ps
   * - fanout trees
     - none
     - none
     - 913 nets, 5,811 buffers
   * - own cells placed (taps left out)
     - 232,187
     - 228,187
     - 223,121
   * - utilization of the rows
     - 33.5%
     - 34.1%
     - 33.9%
   * - Vt mix after the placement recovery (R / L / SL)
     - 71.5 / 7.5 / 21.0 % (no recovery)
     - 75.4 / 5.4 / 19.3 %
     - 87.7 / 3.1 / 9.2 %

With the chains gone, timing left the rotation control entirely. The worst
paths now run inside the packer, from cutter 1's rotation register through
its valid logic and a chain of six BUFx6f across the packer to column 3's
base registers::

     5   14.6  233.7  170.2  170.2 ^ u_packer/cutter1_rotation[1]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_R)
     2   15.7  138.4  128.5  397.5 v u_packer/_2267_/Y (OR5x1_ASAP7_75t_SL)
     3    3.8   53.1  117.6  515.2 v u_packer/_2268_/Y (OR3x1_ASAP7_75t_R)
     ...
     2    9.8   21.9   38.3  866.8 v u_packer/wire31211/Y (BUFx6f_ASAP7_75t_L)
    10   16.5  164.1   92.3 1025.6 v u_packer/_3064_/Y (NOR2x1_ASAP7_75t_SL)
     1    0.9   24.4  108.5 1134.1 v u_packer/_3101_/Y (AO32x1_ASAP7_75t_R)
                            -255.5   slack (VIOLATED)

The cutter now sends its control to two columns 370 um apart, so its cells
are pulled apart by placement. The commit and reset paths are no longer
near the worst (C3): at SS with ideal clocks the eight tiles' ``cfg_commit``
pins have at least +611.7 ps of setup slack and their ``rst_n`` pins +567.1
ps, where r7's ``cfg_commit`` missed by 1,045.2 ps after its tree.

The placement recovery took SLVT from 25.6% to 9.2% of the cells in 11
minutes (81,369 swaps kept, 1,320 undone), with no timing figure worse in
either mode at SS or FF, and cut leakage at SS from 8.31 to 6.58 mW. The
floorplan rules pass (``make top-check``, 33.9% of the rows), and the break
run with a row against a macro fails.

.. image:: img/top_place_r9_density.png
   :width: 600

The placed WNS misses the -47 ps goal by 208.5 ps. The repairs after the tree
are the next step for these paths. Moving the cutters' valid logic beside the
columns it serves would be the next RTL step if they cannot close them.

Clock tree and repair
---------------------

The tree stage ran the scripted tree (``top_clock_tree.tcl``), its balance,
the SRAM clock chains, and then setup and hold repair with a hold margin of
10 ps, at 8 threads in 51 minutes (35 of them in the hold repair). Timing is
with propagated clocks on the placement estimate (``make top-cts``).

.. list-table::
   :header-rows: 1

   * - figure
     - top r7 tree, no repair
     - top r9 tree and repair
   * - setup WNS / TNS at SS
     - -1,045.2 / -1,298,918 ps
     - -26.4 / -1,657.6 ps
   * - setup WNS at FF
     - not recorded
     - +249.3 ps
   * - hold WNS / TNS at SS
     - -172.9 ps
     - -48.9 / -20,960 ps
   * - hold WNS / TNS at FF
     - -133.0 ps
     - -47.6 / -31,525 ps
   * - register clock arrivals at SS (min / mean / max)
     - 440 / 861 / 959 ps
     - 718.4 / 753.0 / 805.3 ps
   * - each column's registers, off their mean at SS
     - not recorded
     - 22.3 to 44.0 ps
   * - port registers, off their mean at SS / FF
     - not recorded
     - 16.5 / 17.7 ps
   * - SRAM clock leads at SS (median, range)
     - +2.2 ps (-98.6 to +116.2)
     - +47.9 ps (-56.7 to +64.5)
   * - SRAM clock leads at FF (median, range)
     - not recorded
     - +29.2 ps (-32.1 to +44.0)
   * - hold buffers
     - none
     - 15,863 (17,694 inserted)
   * - cells after the stage (taps, fill and decap out)
     - not recorded
     - 251,016, of them 9,414 clock buffers

The balance padded every group to 755.6 ps, the tiles' pin arrival plus their
285 ps insertion delay, in three rounds. The setup repair took the worst path
at SS from -335.5 ps after the tree to -21.1 ps, and 6,051 failing endpoints to
194, with 729 buffers and 4,720 resized cells, most of them Vt swaps. The worst
setup paths now are spread over the units (a decision store's read pointer,
the packer's stream word into column 3's landing register, a scheduler's busy
flag), each within 26.4 ps::

   -26.4  g_tile[6].u_store/read_pointer[0]$_SDFFE_PP1P_/QN   g_tile[6].u_store/g_engine[8].block[1]$_SDFFE_PP0P_/D
   -23.0  u_packer/out_stream[298]$_DFF_P_/QN                  g_column[3].u_column/land_data[298]$_DFF_P_/D

The hold repair left 17,572 endpoints to work on and stopped with the rx
sample inputs at -47.6 ps at FF (RSZ-0064, unable to repair within margin),
rx_sample to ``u_canceller/input_sample``, with 261 ps of setup slack on
the same paths. The repair visits each endpoint once, and the input delay
counts from a register elsewhere in the tree, so the 5% derates on about
450 ps of tree at FF stand against it without credit for the shared trunk.

The stage report first counted the tiles' clock pins as registers and read
a port register 289.6 ps before the mean. Those pins are the tiles' own
(463.3 to 467.9 ps at SS, early by the tiles' insertion delay by design).
The report now leaves macros out of the arrival rows, and the figures above
are from it, run again on the same database: registers at 718.4 to 805.3 ps
at SS, port registers within 16.5 ps of their mean at SS and 17.7 ps at FF.

.. image:: img/top_cts_r9.png
   :width: 600

Not run on r9
-------------

The global route ran (``make top-grt``, 4 minutes for the route itself after
the router's pin access) and left 99 overflow in 49 routing cells, against
117 in r7: 48 on M4, 15 on M3, 13 each on M5 and M6, 5 each on M2 and M7. They
lie in three places, beside the macro pins of column 3 (x about 600 to 620
um) and column 2 (x about 420 to 440 um), and at the canceller's east edge (x
about 124 to 134 um), among the columns' write and port buses and fanout
trees::

    M2             2950459        912300           30.92%             1 /  0 /  5
    M3             3916761       1316078           33.60%             2 /  1 / 15
    M4             2996599        961642           32.09%             2 /  0 / 48
    Total         16377483       4590112           28.03%             6 /  4 / 99

The repair on the global route's parasitics had finished repair_design and
was in the setup repair when the work was stopped (110 moves, worst slack
from -139.5 to -54.3 ps at SS, 2,513 failing endpoints). The stage's database
was not written, so the detailed route, the finish and every sign-off check
were not run on r9 then.

Global route again
------------------

The route was run again on r9's tree-stage database in scratch copies of the
flow (4 threads each), to find out what the overflow and the slow repair
come from before the next full run:

.. list-table::
   :header-rows: 1

   * - variant
     - overflow
     - route time
     - setup WNS / TNS at SS
     - hold WNS at SS / FF
   * - 5 iterations (r9 as run)
     - 99
     - 4 min
     - -139.5 ps after repair_design
     - not read
   * - 50 iterations
     - 0
     - 19 min
     - -151.8 / -28,404 ps after repair_design
     - not read
   * - 50 iterations, resistance-aware for the worst 10% of the nets
     - 0
     - 33 min
     - -49.9 / -19,450 ps, no repair
     - -31.5 / -34.3 ps

Pin access took 22 minutes before each route. With the tree's nets on the
default rule from the start, the router's extra iterations no longer
restart, and 50 of them clear the overflow that 5 left. The timing gap
between the placement estimate (-26.4 ps) and the global route comes from
the router's layer assignment, which puts long nets on M2 to M4: the
resistance-aware assignment moves the worst nets up and takes a third of the
gap's worst slack away. The stock repair on the global route is slow at this
size because every move reroutes incrementally: with 50 iterations it worked
through 2,500 of 3,337 failing endpoints in 40 minutes (worst slack -151.8 to
-52.4 ps, TNS -28,404 to -8,895 ps) before it was stopped. The flow now
routes resistance-aware with 50 iterations and keeps the stock repair after
it.

The tree stage again
--------------------

The tree stage was also run again on r9's placement with the flow of commit
87b398b, which gives the ring clock's tile pins chains of their own and
repairs setup before hold, hold with the library's hold buffers and in up to
three rounds:

.. list-table::
   :header-rows: 1

   * - figure
     - r9 as run
     - r9, tree stage again
   * - setup WNS / TNS at SS
     - -26.4 / -1,657.6 ps
     - -64.5 / -2,492.1 ps
   * - hold WNS at SS / FF
     - -48.9 / -47.6 ps
     - +19.3 / +8.1 ps
   * - hold buffers
     - 17,694
     - 15,890 (two rounds)
   * - largest ring_clk pin slew at SS
     - 247.7 ps
     - 76.5 ps
   * - registers at SS (min / mean / max), port registers off their mean
     - 718.4 / 753.0 / 805.3 ps, 16.5 ps
     - 718.4 / 753.0 / 805.2 ps, 16.4 ps

Hold is met at both corners, the rx inputs included. The setup repair alone
ended at -20.0 ps (195 endpoints); the hold buffers then slowed one
scheduler path into a column's write data to -64.5 ps, and every other path
is within 29 ps. The repair on the global route takes both again.

Detailed route
--------------

The detailed route with the router's full passes started on the
resistance-aware global route (overflow 0, -49.9 ps at SS), with no repair on
the global route, since that route was within about 5% of the period. At 8
threads, pass 0 took 62 minutes and left 121,507 violations, mostly on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   6402      0   2052      0   1433      0    237      0     54      0     16
   Metal Spacing     1039      0   2912      0   5696      0   1748      0    298      0    265      0     15
   Short                0      2   9760    531   3748     65   2548    137    891    182   1972     89    814
   eolKeepOut           0      0  32721      0   6759      0   6983      0   1311      0    313      0     66

Pass 1 had brought them to 72,421 at 60% of the die when the kernel stopped
the router for memory (26.7 GB peak, 2 hours 16 minutes in): a local CI run
and a mutant draw, four Yosys processes of about 5 GB each, ran beside it
with the tile's ECO trial. The route was started again alone; it had not
finished when this record was written. The tile went from 21,117 violations
after pass 0 to none in seven passes. At the top, pass 1 alone covered 60%
of the die in 44 minutes, so a full route takes several hours, and only one
such job fits in memory at a time.

The second attempt ran alone at 10 threads, on a scratch copy of the same
global route, with the router's full passes. The violations after each pass
fell steadily:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after the pass
     - time
   * - 0
     - 121,507
     - 45 min
   * - 1
     - 37,997
     - 47 min
   * - 2
     - 34,848
     - 33 min
   * - 3
     - 7,234
     - 27 min
   * - 4
     - 3,916
     - not recorded
   * - 5
     - 3,780 at 30% of the die
     - stopped

Its peak memory was 31.7 GB. The session that ran it stopped during pass 5,
and with it the route, so the route's end, the finish and every sign-off
check on it were not run. The route was converging: the count fell by a
factor of 30 in four passes, and most of what was left sat on M2, where the
regions' cells stand at the 0.68 target density with their pins close
together.
