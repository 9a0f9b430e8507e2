=========================================
Top r8: new packer and commit path, placed
=========================================

Top r8 is the first top built from the RTL with the rotators in the column
stores and the equal-depth commit path (commits 04df0d5 and aeccbb2), on
tile route r3's routed abstract and views, with the register arrays mapped to
flops before synthesis, the rows' keep-out around the band macros, and the
placed cells taken back from SLVT where they have 30 ps of setup slack. It
ran through placement at 8 threads (flow of commit fa17db5) and was stopped
there, because its placed timing showed a fault of the resizer.

.. list-table::
   :header-rows: 1

   * - figure
     - top r7
     - top r8
   * - band cells at synthesis (sign-off's count)
     - 211,400
     - 202,545 (C2 alone; r8 adds the commit path's registers)
   * - flops at synthesis
     - 36,626
     - 36,021
   * - own cells placed (taps left out)
     - 232,187
     - 228,187
   * - utilization of the rows, placed
     - 33.5%
     - 34.1%
   * - placed WNS at SS, ideal clocks
     - -892.1 ps
     - -1,722.1 ps
   * - Vt mix placed (R / L / SL)
     - 71.5 / 7.5 / 21.0 %
     - 75.4 / 5.4 / 19.3 % (64.3 / 10.1 / 25.5 % before the recovery)

The floorplan rules pass at the top for the first time: utilization 34.1% of
the rows, no row within the macros' keep-out, 3,758 reserved M7 tracks
blocked, every pin on its edge and layer, 8 chains holding all 35,918 band
scan flops (``make top-check``). The check's reserved-track rule had stopped
with an error since it was written. That was found and fixed here.

The placement Vt recovery (``vt_recovery.tcl``, early stage, 11 minutes)
swapped 39,480 cells and undid 561, with no timing figure worse in either mode
at SS or FF. Leakage at SS fell from 8.58 to 7.73 mW.

Worst path
----------

Every one of the worst paths starts at a column store's copy of the rotation
control and ends in its landing register. The control register now sits in its
column, as planned, but repair_design buffered its 600 loads as a daisy chain
of 50 buffers, each driving five to eight loads::

     3    2.1   47.6   88.2   88.2 v g_column[3].u_column/rotation[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     7    6.4   25.6   39.7  127.9 v g_column[3].u_column/load_slew45104/Y (BUFx3_ASAP7_75t_L)
     6    5.3   21.3   34.1  162.0 v g_column[3].u_column/load_slew45102/Y (BUFx3_ASAP7_75t_L)
     ...
     6    4.9   18.1   25.7 1561.7 v g_column[3].u_column/load_slew44996/Y (BUFx3_ASAP7_75t_SL)

Top r7's worst path had the same chain on the packer's rotation register (17
buffers and then eight BUFx16f in series), so the chain, more than the split
packer, set r7's -892.1 ps too.

Fix
---

A script before repair_design (``fanout_tree.tcl``) gives every net of more
than 24 loads a balanced buffer tree by place: the loads are cut into strips
and groups of at most 24, a buffer stands at each group's centre, and the
buffers are grouped again until the driver has at most 24 loads.
repair_design's own gain buffering (``-buffer_gain``) is deprecated in the
installed OpenROAD, and a trial of it had not finished after 15 minutes.

On r8's global placement, with BUFx4 buffers in the trees (913 nets, 5,811
buffers), the placed WNS at SS went from -1,722.1 ps to -401.0 ps. The worst
paths then came from the core reset synchronizer to column 2's scheduler
(-401.0 ps), and, with those set aside, from the canceller's weight broadcast
(``single1`` to 600 adders, -278.7 ps) and the packer's base registers
(-258.8 ps). Those paths still ran through BUFx4 trees at 145 to 243 ps of
slew, which repair_design leaves alone under the limit, so the trees now take
BUFx12f. That run is top r9.

.. image:: img/top_place_r8_density.png
   :width: 600

What was not run on r8
----------------------

The clock tree, routing and every sign-off check. The tree and the repairs
were started on r8's placement and stopped after a minute, once the placed
timing had been read.
