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
