==========================================================
Top r7, scan pins over the channels and the SRAM clock fix
==========================================================

Top r7 starts from top r6's floorplan and settings at the same RTL (commit
0498dc3), with two changes. It ran at 8 threads with the routed tile's
results held.

Scan pins
---------

r6's global route left 16,819 overflow, all but 15 of it on the 80 scan nets
that leave the north edge over the north tiles. Over a tile the router sees
no M7 capacity, because every third M7 track is reserved and the supply pairs
take the rest, and M8 and M9 carry the mesh. The router's detailed pass then
left 16,356 markers on scan nets.

The scan pins now sit on the north edge over the first and third channels
between the tile columns, on M5 and M3, 40 to a channel (columns 0 and 1 in
the first, 2 and 3 in the third), where their nets run down the channel to
the band. The clock, reset, ring and scan-enable pins stay on M7 over the
middle channel. The floorplan rules check expects the scan pins on M3 or M5.

SRAM clock pins
---------------

r6's whole sign-off run failed ``gatesim`` on the final netlist (12 of 24
items passed, every final-netlist test failed from every start) and ``equiv``
on 11 of 4,728 macro inputs, all SRAM clock pins. The tree script takes the
SRAM clock pins off the clock net before the tree and hangs each one on the
tree net near it whose latency comes closest to 50 ps ahead of its
registers. It searched every clock net, so 10 of the 48 SRAM clock pins went
to nets below the column stores' slot gates and the decision stores' skid
and prefetch gates, where the clock runs only when that gate is open::

    g_tile\[6\].u_store/u_sram/u_macro/clk  net=g_tile\[6\].u_store/g_skid\[2\].skid_clk
        root=g_tile\[6\].u_store/g_skid\[2\].u_skid_gate/u_icg (ICGx1_ASAP7_75t_R)

The search now takes only the nets whose source, up through the tree's
buffers, is the source of the SRAM's own net before the tree (the ``clk``
port for all 48). On r7's tree all 48 SRAM clock pins trace back to the
``clk`` port, and the leads run from -98.6 to +116.2 ps with a median of
+2.2 ps (planned +50).

Placement
---------

Global placement diverged near its end as in r6 and fell back to its snapshot
at iteration 1,769 (overflow 0.249). The scan pins moved nothing else.

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - r7
   * - placed WNS / TNS at SS
     - -962.7 / -1,267,495 ps
     - -892.1 / -1,109,619 ps
   * - own cells, utilization of the rows
     - 232,174, 33.5%
     - 232,187, 33.5%
   * - setup WNS after the tree (SS)
     - -1,071.9 ps
     - -1,045.2 ps
   * - hold WNS after the tree (SS / FF)
     - -259.2 / -181.8 ps
     - -172.9 / -133.0 ps
   * - register clock arrivals at SS
     - 461 to 1,104 ps, mean 877
     - 440 to 959 ps, mean 861
   * - global route overflow (flow, 5 rounds)
     - 16,819
     - 117
   * - Vt mix after the tree (R / L / SL)
     - 69.2 / 7.4 / 23.4 %
     - 69.2 / 7.4 / 23.5 %

.. image:: img/top_place_r7_density.png
   :width: 700

The worst setup paths are as in r6: ``u_config/cfg_commit`` to the tiles'
``cfg_commit`` pins (-1,045.2 ps to tile 7) and the packer's rotation
registers to its output registers.

Global route
------------

The flow's global route (five rounds, 19 minutes, 9.4 GB) leaves 117
overflow, none on M7 and none on a scan net. A first global route on a tree
built before the SRAM fix left 134 in 85 gcells, all in the band's middle
(y 140 to 260 um) on M2 and M4::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2932411        947697           32.32%             2 /  0 / 27
    M4             2995623       1029185           34.36%             3 /  0 / 61
    M7             1134409         42194            3.72%             0 /  0 /  0
    Total         16347258       4696303           28.73%             7 /  3 / 117

Detailed route and finish
-------------------------

The detailed route ran the router's pass 0 only, as in r6 (8 threads, 57
minutes, peak 29.0 GB), and left 101,657 violations against r6's 131,492::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1462      0    485      0    405      0     11      0
    EOL                  0      0   5187      0   1923      0    988      0     57      0      4      0      1
    Metal Spacing     1188      0   2925      0   5826      0   1498      0     84      0     59      0      1
    Recheck             72      0  10987      0   8001      0   2449      0    725      0    214      0     10
    Short                0      3  10600    536   4020     76   2127     69    350     83    759     14      7
    eolKeepOut           0      0  26892      0   6303      0   4922      0    303      0     24      0      3
    Total wire length = 2731060 um.

Of the router's 51,308 markers, 2 are on scan nets (r6: 16,356) and 1,219 lie
over the tile rows (r6: 17,437). M7 is down from 7,125 violations to 22. The
band's own markers are as many as in r6, in its middle over the columns'
logic, and are left to the router's later passes.

.. list-table::
   :header-rows: 1

   * - figure (``make top-final``)
     - r6
     - r7
   * - setup WNS at SS / FF
     - -1,260.1 / -526.8 ps
     - -1,087.5 / -371.5 ps
   * - setup TNS at SS
     - -2,034,658 ps
     - -1,930,808 ps
   * - hold WNS at SS / FF
     - -267.9 / -196.4 ps
     - -206.2 / -181.6 ps
   * - register clock arrivals at SS
     - 436 to 1,092 ps, mean 878
     - 401 to 1,006 ps, mean 845
   * - cells (taps in, fill and decap out)
     - 241,182
     - 241,261
   * - Vt mix (R / L / SL)
     - 69.2 / 7.4 / 23.4 %
     - 69.2 / 7.4 / 23.5 %

.. image:: img/top_route_r7.png
   :width: 700

The scan nets now run down the first and third channels (the dark red
strips above the band).

Checks
------

``signoff run --only gatesim,equiv,crossings,slack,electrical,drc`` on r7's
GDS: ``equiv`` passes (6 of 6, every SRAM clock pin now matches the
synthesized netlist) and ``gatesim`` passes (24 of 24, the synthesized and
the final netlist from three random starts and from all ones). The other four
checks were stopped 34 minutes in, because r6's whole run, which ran beside
it, was then using 39 GB and 10 GB of swap, and the machine has 47 GB. They
have no result for r7.

The reserved-track check fails on r7: 9 M7 shapes of two clock nets
(``clknet_8_222__leaf_clk_regs`` at x = 471.36 um and a leaf of column 1's
slot gate 19 at x = 304.32 um) lie on reserved tracks, where the router's
pass 0 left them against the obstructions. r6 had none. The Vt mix passes
(69.2 / 7.4 / 23.5 %).

Flat timing
-----------

``make flat-timing`` on r7's routed layout (both netlists, the top's SPEF and
each tile's under its instance, one mode and corner a session):

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - func SS
     - -1,087.5 / -1,932,046
     - -206.5 / -283,002
   * - func FF
     - -371.5 / -98,162
     - -181.6 / -475,191
   * - shift SS
     - +3,232.6 / 0
     - -200.7 / -88,714
   * - shift FF
     - +3,879.0 / 0
     - -155.8 / -100,355

What is open after r7
---------------------

* A whole sign-off run on r7.
* The router's later passes, which should also take the two clock nets off
  the reserved tracks.
* Setup, hold, slew and capacitance repair at the top.

Power and static drop
---------------------

``signoff run --only power,ir`` on r7's routed layout (4 threads, 30
minutes) passed both checks, where r6 had no activity on its final netlist.
The workload's activity now runs on the final netlist, so the SRAM clock fix
of r7 holds there too.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sign-off's power of the top
     - 138.2 mW
   * - of it: the 40 SRAMs by the limits' macro powers
     - 108.0 mW
   * - of it: the band's cells and the SRAMs' Liberty power
     - 30.2 mW (leakage 6.1 mW, at TT)
   * - the tiles
     - 0 in this figure, because their timing views carry no power; the
       tile's own run gives 54.7 mW each (tile route r3)
   * - static drop, VDD / VSS
     - 0.96% / 1.06%, fed at the bump model's 480 and 462 points, against
       the top's 2.5% share

The drop leaves out the tiles' current (about 438 mW of load), which the
top's M7 to M9 mesh also carries down to the tiles' M6 pins, so the real drop
is higher. r7 is not a closed layout, so these are no sign-off figures of the
block.
