=======
Top r25
=======

Top r25 is r24's tree stage (the same ``4_cts.odb``, RTL of commit cd26434)
routed again with a layer adjustment of its own on each layer (commit
b120c4f), in place of r24's 19% on every layer.

Cause
-----

The detailed routes of r23 and r24 kept their last violations in the band's
middle below the SRAM pin channels, and r23 stopped converging at 694 after
many passes. r24's global route (``GRT-0096``) loaded the lower layers far
more than the upper ones::

    Layer         Resource        Demand        Usage (%)
    M2             3103056       1009860           32.54%
    M3             4008925       1396696           34.84%
    M4             3023549        977123           32.32%
    M5             3172802        673980           21.24%
    M6             2538195        758536           29.88%
    M7             1135208        181876           16.02%

In the band's middle its M3 guides across the middle height took up to 276
of 339 tracks in a stripe and 308 in a box beside one (``route_stripes.tcl``),
around the 81% that an adjustment of 19% leaves, where M5 took about half
and M7 a fifth. The cells' pins in the
middle need M2 and M3 as well, so the router was short of exactly the layers
that the global route had filled. The adjustment is now 0.30 on M2, 0.35 on
M3, 0.19 on M4 and 0.10 on M5 to M7, so that the global route lifts longer
wires to M4 to M7.

Global route
------------

``make top-grt`` at 8 threads from r24's tree stage, 50 minutes (r24 57) at
14.0 GB at most. No overflow after 15 extra iterations (r24 17), with
3,390,619 um of wire (r24 3,392,526 um)::

    Layer         Resource        Demand        Usage (%)
    M2             2721404        896631           32.95%
    M3             3263355       1212864           37.17%
    M4             3023549        980059           32.41%
    M5             3571117        854056           23.92%
    M6             2892600        875210           30.26%
    M7             1135562        174717           15.39%

M7's derated resource did not move (1,135,208 against 1,135,562), because
the reserved tracks' blockages already take more than the adjustment there.
Demand moved off M2 (-11%) and M3 (-13%) onto M5 (+27%) and M6 (+15%).
The hook (``5_1_grt.log``)::

    [INFO FLW-0993] Global route: 86 detours of 254992 nets, 9576 um beyond their half-perimeters (route_detours.rpt).
    [INFO FLW-0968] Global route at WC: setup WNS -38.5 TNS -4260.4, hold WNS 24.5 TNS 0.0 ps
    [INFO FLW-0968] Global route at BC: setup WNS 252.0 TNS 0.0, hold WNS 5.2 TNS 0.0 ps
    [INFO FLW-0969] Global route: 216 slew, 0 capacitance and 0 fanout misses on its parasitics after repair_design on the estimate.

.. list-table::
   :header-rows: 1

   * - global route
     - extra iterations
     - detours
     - WC setup WNS / TNS (ps)
     - BC hold WNS (ps)
     - slew misses
   * - r24, 19% on every layer
     - 17
     - 112
     - -37.5 / -4,287.3
     - +4.5
     - 260
   * - r25, own adjustment on each layer
     - 15
     - 86
     - -38.5 / -4,260.4
     - +5.2
     - 216

The detours lie around column 2 (43 between x 420 and 480 um) and column
3's first pin channel (36 between x 600 and 620 um), as before.

``route_stripes.tcl`` (run by hand on ``5_1_grt.odb``), the guides across
the middle height of the eight stripes below the pin channels and of the
boxes of their width west and east of them::

    box side      M3 used/tracks  M5 used/tracks  M7 used/tracks
    r24
    all west         1749/2712        855/2032        283/1520
    all stripe       1929/2712       1089/2032        344/1520
    all east         1897/2712        706/2032        242/1520
    r25
    all west         1611/2712       1065/2032        284/1520
    all stripe       1760/2712       1217/2032        352/1520
    all east         1742/2712        868/2032        239/1520

M3 in the stripes fell by 9%, and the busiest stripe (x 424.4 um, column 2)
went from 276 to 250 of 339 M3 tracks. Some boxes still count more M3
guides than the adjustment leaves tracks (the box east of it, 288 of 339).
The count takes every guide that crosses the middle line, and how that
relates to the router's own edge capacity was not worked out.

Detailed route
--------------

``make top-route NUM_CORES=14`` from the global route, started at 21:22
UTC. The route stage moved the same 174 of 1,091 edge pins off blocked
tracks (``pin_escape.tcl``) and the router then ran 22 passes without a
stop. It left no violation after pass 21, at 00:28 UTC, 3 hours 6 minutes
after the start and 34.1 GB at most. This is the first top with a complete
detailed route.

.. list-table::
   :header-rows: 1

   * - violations after pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - r23, 19% on every layer
     - 134,839
     - 44,186
     - 41,085
     - 7,631
     - 4,090
     - 2,927
     - 2,480
     - 2,006
   * - r25, own adjustment on each layer
     - 116,273
     - 33,857
     - 31,395
     - 4,106
     - 1,654
     - 905
     - 740
     - 601

r25's later passes left 343, 276, 131, 75, 58, 34, 20, 20, 1, 1, 1, 1, 1
and 0 after passes 8 to 21. Passes 0 to 3 took 35, 37, 23 and 15 minutes,
and the later ones 1 to 9 minutes each. r23 never went below 694 in more
than 20 passes over three runs.

The router's report after pass 5 (``5_route_drc.rpt-5.rpt``, 905
violations) still put them in the same places as r23's, below the pin
channels of columns 2 and 0, though far fewer::

    violations 905: Lef58EolKeepOut 392, Short 223, Metal Spacing 95, Lef58SpacingEndOfLine 91, Lef58CutSpacingTable 63
    layers: M2 348, M3 206, M4 184, M5 53, M6 39, V3 35, V4 24
    10 um squares: x 430 y 200: 269, x 430 y 210: 216, x 90 y 210: 145, x 470 y 270: 80, x 420 y 210: 45

After pass 10, 116 of the 131 left lay in the two squares at x 430 um, y
200 and 210 um, and the router then cleared them. The routed database has
2,915,758 um of wire and 3,294,813 vias (``5_2_route.log``)::

    M2 430,038 um   M3 730,505 um   M4 651,977 um
    M5 486,790 um   M6 501,479 um   M7 114,966 um

.. image:: img/top_route_r25.png
   :alt: Top r25 after its detailed route, supply nets hidden

Routed timing
-------------

The stage report (``tile_route_report.tcl``, run by hand on
``5_3_fillcell.odb`` with the SPEF that the ECO extracted first,
``eco_before.spef``; func mode, propagated clocks, SRAMs on their typical
view)::

    corner  setup WNS  setup TNS   hold WNS   hold TNS
    SS         -149.7   -31334.2        3.7        0.0
    FF          253.1        0.0      -13.0     -192.7

       slack  startpoint                                                 endpoint
      -149.7  g_column[2].u_column/u_scheduler/write_slot[16]$_SDFF_PP0_/QN  g_column[2].u_column/g_macro[0].write_data[39]$_DFF_P_/D
      -130.1  g_column[2].u_column/u_scheduler/write_slot[2]$_SDFF_PP0_/QN   g_column[2].u_column/g_macro[2].write_data[24]$_DFF_P_/D
      -116.7  g_tile[0].u_store/select[5]$_DFF_P_/QN                     u_output/dec_data[5]$_DFF_P_/D

    worst hold at FF
       -13.0  u_output/line[228]$_DFF_P_/QN                              u_output/line[229]$_DFF_P_/D
        -6.0  g_tile[0].u_tile/err_overrun                               tile_overrun[0]$_DFF_P_/D

The worst setup paths run from column 2's scheduler into its SRAM write
data registers, across the middle that the router cleared last, and from
the decision stores' select registers to the output buffer, as in the tree
stage (-26.1 ps there). Register clock arrivals at SS are 709.7 to 787.6 ps
(mean 741.6 ps, 46.0 ps from it at most, in column 2), 31.1 ps at FF. Vt
mix RVT 61.4%, LVT 36.0%, SLVT 2.6%. Cell area 215,891 um2 in a core of
291,015 um2 (74.2%, taps in, fill and decap out), 255,041 cells, of them
3,134 hold buffers and 10,240 clock buffers.

Timing ECO
----------

``make top-route`` went on from the route to the fill and the timing ECO
(``eco_timing.tcl``) at 14 threads. The ECO read the same figures before
its repair (``FLW-0965``), and the setup repair took the worst slack to
-8.7 ps (TNS -49.1 ps in its own view) in 1,811 moves (948 resizes, one
buffer, 11 pin swaps). It then stopped the stage in a rebuffering move::

    [WARNING RSZ-0075] makeBufferedNet failed for driver g_column\[3\].u_column/u_scheduler/_25082_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout_3117/Y' and net 'fanout_3117_net' at grid (235695, 175275): found route to 1 pins, expected 24

The ECO ran again with ``-skip_buffering`` (commit 8c0d78f), since nearly
every move was a resize. It read the same figures, reached the same -8.7
ps after 1,812 moves (949 resizes, 12 pin swaps, no buffer) and stopped
again on the same net with RSZ-0074, once its main loop had ended. So the
stop does not come from rebuffering. Which later step builds the net's tree
from the global route was not found. The setup repair now also skips buffer
removal and its last gasp phase (commit fb2a0ec), and the ECO was started
a third time at 01:24 UTC.

Reserved tracks
---------------

``reserved_tracks.tcl`` (run by hand with ``CHECK_ROUTED=1`` on
``5_2_route.odb``, before the ECO)::

    PASS: reserved_tracks 5_2_route.odb: 347747 M7 shapes clear of 3758 reserved tracks
    M7 shape             checked  on track
    signal wire            21611         0
    signal via             43691         0
    special wire            2506         0
    special via           279930         0
    pin                        9         0

The ECO's rerouted nets and the finished layout have not been checked.

The third run went through both repairs. In its own view (the extracted
wires, with the incremental global route for the nets that changed)::

    setup   final |  0 | 1214 | 0 | 0 | 13 | +0.0% |  4.343 |  0.0 |  0.0 |  1 | u_output/dec_data\[2\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 1214 instances: 257 up, 0 up match, 0 down, 957 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    hold    iteration 0: WNS -12.985 TNS -192.702, final: WNS 5.016 TNS 0.000
    [INFO FLW-0967] 1332 new or resized cells; 0 wires taken off here, 3877 signal nets to route (changed).

Setup ends at +4.3 ps, 0.7 ps short of the repair's 5 ps margin (hence
RSZ-0062), and hold at +5.0 ps. Of the 1,332 new or resized cells 1,214
were resized by the setup repair, so the hold repair added about 118
buffers, though its closing message (RSZ-0032) counts 4 and the two were
not reconciled. The ECO then legalized the cells and began to route the
3,877 changed nets. Its detailed route stopped once in its setup with
DRT-1231 on the SE pin of column 0's scheduler register ``handed[15]``,
and the stage took the wires of ``fanout_489_net`` off and started it again
(``FLW-0960``). That route was stopped
when the session landed, so r25 has no ECO database, extracted timing after the ECO, finish or GDS
yet.
