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
buffers, though its closing message (RSZ-0032) counts 4. The hold
repair's table starts its Buffers column again at several iterations (after
130 at iteration 290 it reads 2 at 300, then restarts near 340, 470 and
later), and RSZ-0032 gives the last of those counts; summed, the restarts
give more than 118, so the column and the cell count were still not
reconciled. The ECO then legalized the cells and began to route the
3,877 changed nets. Its detailed route stopped once in its setup with
DRT-1231 on the SE pin of column 0's scheduler register ``handed[15]``,
and the stage took the wires of ``fanout_489_net`` off and started it again
(``FLW-0960``). That route was stopped when the session landed.

ECO route, fourth run
---------------------

In the next session the build folder had survived, and ``make top-route
NUM_CORES=14`` ran the same ECO again from ``5_3_fillcell.odb`` (02:57 UTC).
Its repair repeated the third run to the figure (1,214 resizes, 13 pin
swaps, hold +5.016 ps, 1,332 new or resized cells, 3,877 nets to route).
Its route then stopped five times with DRT-1231, each time about 10% to
60% into pass 0 and about 15 minutes after the previous start, all on SE
pins of SDFHx1 flops on the scan enable's fanout nets (25 pins each)::

    attempt  stopped at           pins named (net cut)
    1        setup                column 0 scheduler handed[15]/SE (fanout_489_net)
    2        10% of pass 0        column 0 bank 1 slot 20 word[51]/SE, column 1 bank 1 slot 9 word[55]/SE (fanout_923_net only)
    3        10%                  column 0 bank 1 slot 20 word[51]/SE (fanout_630_net)
    4        30%                  column 0 bank 1 slot 4 word[52]/SE (fanout_634_net)
    5        50% to 60%           column 0 bank 1 slot 23 word[45]/SE, column 1 land_data[650]/SE (fanout_882_net only)

The stage cut only the net of the last pin that a stop named, so attempt 3
stopped on a pin that attempt 2 had already named. Inside the one session
the router also kept the violations of every stopped attempt: the count at
10% of pass 0 read 1,125, 2,250, 3,375, then 27,489 in attempt 6 (26,364
at the stop of attempt 5 plus 1,125). With two pins named by attempt 5
still to come, and at most three more stops allowed, the run was stopped in
its sixth attempt (05:10 UTC, 2 h 13 min after it started). The pins lie in
the stores' second banks of columns 0 and 1 and in their schedulers; why
they lose their access points only when their nets' wires are kept was not
found.

The stage is now two (commit f8f31db). The repair ends by writing
``5_4_eco_grt.odb`` after the incremental global route (``make
top-eco-repair``), and ``eco_route.sh`` routes from a copy of it in a
session of its own each attempt, taking the wires of every net that a stop
names off that copy (``route_cut_net.tcl``) for at most 12 restarts. The
repair stage ran (05:14 to 05:41 UTC, 14 threads) and wrote
``5_4_eco_grt.odb`` with the same figures. The route stage has not run.

Finish without the ECO
----------------------

``make top-final TOP_ECO=0 NUM_CORES=14`` (commit f8f31db's setting,
05:10 to 05:36 UTC) took the routed and filled database as ``5_route.odb``,
as the stock flow does, and ran the finish, the GDS merge (1 minute, 617 MB)
and the stage report on ``6_final.odb`` with the flow's own SPEF. The
report repeats the routed figures above to the 0.1 ps, since no cell or
wire changed::

    corner  setup WNS  setup TNS   hold WNS   hold TNS
    SS         -149.7   -31334.2        3.7        0.0
    FF          253.1        0.0      -13.0     -192.7

    Core area         291014.5 um2
    Cell area         215891.3 um2 (taps in, fill and decap out)
    Utilization           74.2 %
    Cells               255041 (taps, fill and decap out)
    clock buffer 10240, clock gate 288, hold buffer 3134, scan flop 39142,
    flop 97, logic 140209, inverter 39018, other buffer 21287

.. image:: img/top_final_r25.png
   :alt: Top r25 finished without its timing ECO: the eight tiles and the band

The project's checks on ``6_final.odb`` (``make vt-mix reserved-tracks
clock-summary``)::

    PASS: vt_mix top: RVT 61.4%, LVT 36.0%, SLVT 2.6% of 254993 cells
    PASS: reserved_tracks 6_final.odb: 347747 M7 shapes clear of 3758 reserved tracks
    FAIL: clock_summary top: clk/ports registers 38.5 ps from their mean at SS, target 30 ps
    clock     corner   sinks      min     mean      max     skew
    clk       SS       39148    709.7    741.6    787.6     77.9
    clk       FF       39148    421.4    442.3    473.4     52.0
    ring_clk  SS          91    327.0    330.7    334.3      7.3
    ring_clk  FF          91    204.4    207.4    210.3      5.9
    clk/ports SS        1002    709.7    720.6    759.1     49.3
    clk/ports FF        1002    421.4    429.7    453.2     31.8

The clock summary's first run counted the tiles' clock pins as registers
(408.7 ps at SS, the tiles' own insertion delay early) and failed with
332.7 ps; it now leaves hardened blocks out, as the stage report does
(commit 28e8afc). The registers lie within 46.0 ps of their mean at
SS (target 47 ps); the port registers within 38.5 ps of theirs, against the
30 ps target, so the check fails there.

Sign-off groups on the finished layout
--------------------------------------

After the finish, sign-off's groups ran on r25's ``6_final`` files a few
at a time (``signoff run signoff/mlse_top.toml --only ...``, each with an
``--out`` of its own in the build folder). Their reports (``report.json``
and each tool's log) stayed in that build folder, which was lost with the
machine before this record was written, and no line of the tool's output
was copied out of it. No file in the repository holds those lines. The
table gives what the pending list, the README and the message of commit
1e8a180 took from the runs at the time; it cannot be checked against the
tool's own output.

.. list-table::
   :header-rows: 1

   * - group
     - result as taken from the run
     - figures as taken from the run
   * - placement, grid, power, gatesim, equiv, structure, crossings, size,
       corners, parasitics
     - pass
     - none kept
   * - rtl
     - pass, every item; nothing failed under the pending row
       ``mlse_top:rtl:registers``
     - none kept
   * - lvs
     - pass, every item, shorts among them
     - none kept
   * - macros
     - the item ``lef/mlse_tile`` passed; the group's other items and its
       result were not kept
     - none kept
   * - slack
     - fail: setup at SS, hold at FF and TT
     - setup -149.7 ps at SS in func, 1,076 of 82,587 endpoints (TNS
       -31.33 ns), worst from column 2's scheduler (``write_slot``) into its
       SRAM write data registers, and the decision stores' select registers
       into the output buffer at -116.7 ps; TT, FF and shift setup met.
       Hold -13.0 ps at FF (110 of 82,579 endpoints, TNS -0.19 ns) and
       -7.6 ps at TT (7 endpoints) in func and shift, worst from
       ``u_output`` ``line[228]`` to ``line[229]``; SS met (+3.7 ps)
   * - electrical
     - fail: slew at every corner; the capacitance items passed; the fanout
       and port items were not kept
     - 427 pins over 320 ps at SS, 142 at TT and 130 at FF, in func and
       shift alike, worst 852 ps at SS on the inputs of column 2's
       fanout-tree buffers ``fanout_3603`` and ``fanout_3604``
   * - ir
     - fail: VSS
     - with the tiles' Liberty power in: VSS 2.57% (18.0 mV) against
       2.5%, on the band's row 4 at its south edge between x 600 and 720 um
       (96 rail points over 2.36%, worst at ``clkbuf_ring_85``); VDD 0.96%
       (6.7 mV) at most, at the history taps' register files
   * - drc, routing
     - started, not run to their end; no result
     - none
   * - lock, design, bench, coverage, mutants, frozen, antenna, clocks, sdc,
       constrained, exceptions, rebuilt, levels, goals, faults, record
     - not run on r25: no result of theirs was taken into any file
     - none

The slack figures at SS and FF agree with the project's stage report on the
same database (WNS -149.7 and -13.0 ps, TNS -31,334.2 and -192.7 ps, in
"Finish without the ECO" above), which is the only part of the table that a
kept report shows. The clock summary's miss on the port registers (38.5 ps
against 30 ps) is the project's own check, shown above, not sign-off's
clocks group.

Four rows had left the pending list on these runs: ``mlse_top:lvs:shorts``,
``mlse_top:electrical:capacitance/*``, ``mlse_top:macros:lef/mlse_tile`` and
``mlse_top:rtl:registers``. Since no record shows the runs that passed them,
they are back on the list with their last recorded figures (top r6), until a
run whose output is kept passes them. The rows for setup, hold, slew and the
VSS drop give the figures in the table and keep those items open.
