================================================
Top r6, a taller band and a first detailed route
================================================

Top r6 starts from the RTL of commit 0498dc3 (the RTL freeze), the placement
and clock-tree settings of top r5, and a band of 160.38 um instead of 110.16
um. It ran at 8 threads with the routed tile's results held.

Why r5 did not route
--------------------

Each of the band's two macro rows is 42 um high, and the SRAM abstracts
block M1 to M4. At 110.16 um the logic between the rows was 26 um high, so
every west-east net of the band crossed a column either through that strip
on M2, M4 and M6, or over the macros on M6 alone. r5's global route of its
placed design (106,447 overflow) had nine tenths of its overflow on the
horizontal layers, in strips over the columns. Placement settings could not
mend that, because the band's middle held 52.5% of its rows in cells and
every column's buses had to pass the same 26 um.

The band is now 160.38 um (594 rows), which leaves 76.38 um between the
macro rows. The die grows to 721.44 x 403.38 um (1.79 times as wide as
tall), the tiles keep their origins on the 0.144 um and row grids, and the
bump model was written again from the new floorplan (``make top-bumps``).
Nothing else changed in the flow.

Placement
---------

With the same regions and the same density addend, the lower bound fell
from 0.43 to 0.35 and the target density to 0.555. The column regions hold
26.7% of their rows each. Global placement ran 1,848 iterations, then the
last pass after the timing-driven repair diverged in one region and fell
back to its snapshot at iteration 1,771 (overflow 0.248)::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.249399, HPWL increase: 28.242%.
    [WARNING GPL-0999] Revert to iter: 1771 overflow: 0.248 HPWL: 2071879059

The detailed placer legalized it with an average move of 0.3 um and a
largest of 112.1 um. The check after global placement found the 48 macros
legal and the M7 supply shapes and pins off the reserved tracks.

.. list-table::
   :header-rows: 1

   * - figure (``make top-report``, SS, ideal clocks)
     - r5
     - r6
   * - WNS / TNS
     - -804.2 / -1,679,239 ps
     - -962.7 / -1,267,495 ps
   * - own cells (taps left out)
     - 233,529
     - 232,174
   * - utilization of the rows
     - 52.5%
     - 33.5%
   * - Vt mix (R / L / SL)
     - 71.1 / 8.1 / 20.9 %
     - 71.5 / 7.5 / 21.0 %

The packer still splits, now into two clusters (5,900 cells at x = 144 to
192 um and 10,900 at 336 to 384 um), and its rotators' control is again the
worst path (``u_packer/g_cutter[0].rotation[0]`` to
``u_packer/out_data[0][116]``). The columns stay in their ranges.

.. image:: img/top_place_r6_density.png
   :width: 700

Global route of the placed design
---------------------------------

The same judge as in r5 (ten rounds, the platform's adjustment of 0.25 on
M2 to M7, ``-allow_congestion``, 4 threads) took 3 minutes instead of 28:

.. list-table::
   :header-rows: 1

   * - layer
     - r5 overflow
     - r6 overflow
     - r6 usage
   * - M2
     - 21,839
     - 2,442
     - 32.4%
   * - M3
     - 8,324
     - 2,243
     - 32.8%
   * - M4
     - 43,013
     - 1,222
     - 32.9%
   * - M5
     - 5,744
     - 3,774
     - 18.8%
   * - M6
     - 23,051
     - 911
     - 29.4%
   * - M7
     - 4,476
     - 4,267
     - 2.7%
   * - total (most in one routing tile)
     - 106,447 (23)
     - 14,859 (7)
     -

Every one of r6's 14,257 overflowed routing tiles lies over the north row of
tiles, on the 80 scan nets (``scan_in[*]``, ``scan_out[*]``) that run from
their pins on the north edge down to the band. Over a tile the top has only
M7, and on M7 every third track is reserved and two in nine carry the grid's
straps. The report gives capacity 0 in every one of those routing tiles,
although four tracks in each 0.576 um stay free. Each free track lies next
to a reserved track or a strap, and we take it that the global router
blocks a track beside an obstruction, while a 0.032 um wire there keeps the
0.032 um spacing. That reading was not checked in the router's source. The
detailed router works on the tracks themselves, so its result on these 80
nets decides.

Clock tree
----------

The tree was built as in r5, with SLVT buffers and no repair after it.

.. list-table::
   :header-rows: 1

   * - figure (``make top-cts``)
     - r5
     - r6
   * - register clock arrivals at SS
     - 424 to 1,100 ps, mean 852
     - 461 to 1,104 ps, mean 877
   * - register clock arrivals at FF
     - 275 to 642 ps, mean 541
     - 301 to 692 ps, mean 558
   * - setup WNS / TNS at SS
     - -885.9 ps
     - -1,071.9 / -1,479,668 ps
   * - hold WNS at SS / FF
     - -299.1 / -175.5 ps
     - -259.2 / -181.8 ps
   * - Vt mix (R / L / SL)
     - 68.9 / 7.9 / 23.2 %
     - 69.2 / 7.4 / 23.4 %

The worst setup path at SS is now ``u_config/cfg_commit`` to tile 7's
``cfg_commit`` pin, across the die, followed by the packer's rotator paths.
The worst hold path at SS is a shift path inside tile 6's decision store,
behind its gated branch (1,104 ps), and at FF the input ports ``rx_tent[*]``
to the canceller's input registers.

.. image:: img/top_cts_r6.png
   :width: 700

A side trial held the packer between columns 1 and 2 (``TOP_PACKER_BETWEEN
= 1 2``, 4 threads, r6's floorplan). The packer's own range converged at
iteration 2,438, but the rest of the band did not: at iteration 3,100 its
overflow still swung between 0.43 and 0.68 with 18 times r6's wire length,
and the trial was stopped. It is the third range for the packer that has
failed (r5's attempts d and e were the others).

Global route, first attempt
---------------------------

The flow's global route (15 rounds, ``-allow_congestion``) ended its first
15 rounds with overflow only on the scan nets over the north tiles, as the
judge had. The router then dropped the non-default rule of the clock nets
that crossed overflowed routing tiles and started its 15 rounds again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_column\[3\].u_column\/g_bank\[0\].g_slot\[18\].slot_clk
    [INFO GRT-0102] Start extra iteration 1/15

It did so five times, dropping 15, 4, 1 and 1 rules, at about 25 minutes a
time. The tree has 631 nets with a non-default rule, and the scan nets'
overflow never clears, so the run was stopped in its fifth time round after
96 minutes. The next attempt routes the clock nets on the default rule from
the start (``flow/scripts/top_global_route_pre.tcl`` before global routing) and
takes five rounds, after which the judge's fifth-round report had 11 routing
tiles outside the scan nets.

Global route, second and third attempts
---------------------------------------

With the clock nets on the default rule and five rounds, the route itself
took 5.5 minutes (19 minutes for the stage, most of it in pin access) and
left this::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2932386        982889           33.52%             2 /  0 / 378
    M3             3911453       1318113           33.70%             0 /  1 / 8208
    M4             2995623       1030515           34.40%             2 /  0 / 780
    M5             3141675        673376           21.43%             0 /  2 / 4555
    M6             2231687        694606           31.12%             2 /  0 / 518
    M7             1134409         41779            3.68%             0 /  1 / 2380
    Total         16347233       4741278           29.00%             6 /  4 / 16819

Of the 11,533 overflowed routing tiles in its report, all but 15 (overflow
15, in the band) lie over the north tiles on the scan nets. The layer
assignment put those nets' runs over the tiles on M3 and M5 as well, where
the tiles' abstract blocks every track, so the detailed router must move
them to M7.

The second attempt then stopped in the stock stage's incremental route
after power recovery, which is called without ``-allow_congestion``::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

The third attempt (``flow/scripts/top_global_route_pre.tcl`` also gives
that call the flag) made the same route and wrote the database.

Detailed route
--------------

The flow's detailed route ran at 8 threads with pin access taking 15 minutes.
The first attempt had an end iteration of 1, which runs the router's passes 0
and 1; pass 1 was 10% through after 7 minutes (124,559 violations) when it was
stopped with the working day. The second attempt runs pass 0 only
(``DETAILED_ROUTE_END_ITERATION = 0``) and repeated pass 0 exactly: 131,492
violations after 61 minutes, at a peak of 32.3 GB::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   2425      0   1535      0   1747      0   1545      0
    EOL                  0      0   5339      0   2083      0    950      0     44      0      9      0   1413
    Metal Spacing     1108      0   2961      0   6118      0   1503      0    436      0    293      0   1413
    Recheck             80      0  10905      0   8870      0   3067      0    930      0    458      0     14
    Short                0      2  11319    611   5772    185   4811    186   3195    137   5185    104     82
    eolKeepOut           0      0  26799      0   6847      0   4912      0   1512      0    285      0   4299
    Total wire length = 2755113 um.

The router's report (``5_route_drc.rpt``) lists 58,318 markers. A count by
place shows where they are:

.. list-table::
   :header-rows: 1

   * - markers
     - count
   * - in the band (y 121.5 to 281.9 um)
     - 40,881
   * - over the tile rows
     - 17,437
   * - on a scan net
     - 16,356
   * - on a supply net
     - 6,252

The band's markers gather in its middle (y 160 to 240 um) over the columns'
logic. Those over the tile rows are the scan nets, which run on M7 over the
north tiles beside the reserved tracks and the supply pairs (see top r7).

Finish and GDS
--------------

``make top-final`` filled the rows, extracted the top and merged the routed
tile's GDS into a 580 MB layout in 20 minutes. Its report, with the tile's
routed views and the top's SPEF at each corner:

.. list-table::
   :header-rows: 1

   * - figure (``make top-final``)
     - SS
     - FF
   * - setup WNS / TNS
     - -1,260.1 / -2,034,658 ps
     - -526.8 / -121,006 ps
   * - hold WNS / TNS
     - -267.9 / -445,444 ps
     - -196.4 / -647,649 ps
   * - register clock arrivals
     - 436 to 1,092 ps, mean 878
     - 289 to 710 ps, mean 567

The worst setup path is the packer's rotation register to its output
registers (``u_packer/g_cutter[1].rotation[1]`` to ``out_data[0][891]``). The
worst hold path at SS is a shift path in tile 6's decision store, and at FF
the ``rx_tent`` inputs to the canceller. The band holds 241,182 cells (taps
in, fill and decap out): 8,831 clock buffers, 19,747 other buffers and 36,523
scan flops. The Vt mix is 69.2 / 7.4 / 23.4 % (RVT / LVT / SLVT).

.. image:: img/top_route_r6.png
   :width: 700

Whole sign-off run
------------------

``signoff run signoff/mlse_top.toml -j 8 --record`` ran on r6's GDS and
final database, in both modes at the slow, typical and fast corners. The
checks as they were printed:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, bench, placement, structure, coverage, mutants
     - pass
     -
   * - size
     - open (pending)
     - 211,400 cells against 48,000
   * - crossings
     - fail
     - 46 crossings with no entry (the commit handshake, the flags, the two
       reset synchronizers, the hold register)
   * - gatesim
     - fail
     - 12 of 24: every test on the final netlist fails from every start
   * - equiv
     - fail
     - 11 of 4,728 macro inputs differ, all SRAM clock pins
   * - rtl
     - fail
     - the same 11 macro inputs, and 3,876 registers
   * - electrical
     - fail
     - 4,524 slew misses at SS (worst 1,222 ps), 9 capacitance misses
   * - slack
     - fail
     - setup -1,260.1 ps (SS), hold -267.9 ps (SS), -195.5 ps (FF)
   * - parasitics, corners, grid, sdc, constrained
     - pass
     -
   * - clocks
     - fail
     - port register skew 154.8 ps at SS (budget 47.05 ps), 90 ring_clk
       pins over the 60 ps clock slew at TT
   * - lvs
     - fail
     - 6,227 shorts, traced from the metal to the cells' pins
   * - macros
     - fail
     - the routed tile's abstract differs from the placed tile's abstract
       that the top was made with (obstructions on the Vt layers and M1 to
       M6)
   * - drc
     - fail
     - 22 of 25 rule groups on 599 of 2,993 windows
   * - routing
     - fail
     - 41 of 45 items on the sampled tiles (cut shorts, cut spacing)
   * - power, ir
     - fail
     - no figure: the activity run of ``test=workload`` fails on the final
       netlist (the SRAM clock fault below)
   * - levels
     - fail
     - the tile's last report fails (its one slew miss)

The run took about 4 hours at 8 jobs; its python process peaked near
39 GB with 10 GB in swap during the routing check. Its verdict is SIGNOFF
FAIL with 14 checks passed, and its figures are in ``runs/signoff.csv``.

Two of the misses are not the layout's. The top's configuration had no
``[[crossing]]`` entries: they are now listed (the handshake and flags as
synchronizers, both resets as reset schemes, the hold register as qualified
data), and ``signoff run --only crossings`` passes on r6's netlist (6 of 6).
The ``rtl`` check pairs 278 of the RTL's registers with none in the netlist
(the column schedulers' ``stage_spare_wins``), while ``equiv`` from the
synthesized netlist passes every register, which points at registers that
synthesis merged. That was not analysed further.

The gatesim and equiv failures are a flow fault. The tree script moves each
SRAM clock pin to a tree net near it, and it searched every clock net,
gated ones too, so 10 SRAMs were clocked through slot, skid and prefetch
gates. Top r7 has the fix.

Flat timing
-----------

``make flat-timing`` read both levels' netlists, the top's SPEF and each
tile's SPEF under its instance, one mode and corner a session (2 threads,
about 10 minutes and 3 GB each). All four fail on the top's unrepaired paths:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - func SS
     - -1,260.1 / -2,035,925
     - -267.8 / -440,813
   * - func FF
     - -526.8 / -121,365
     - -195.6 / -633,308
   * - shift SS
     - +3,109.4 / 0
     - -247.1 / -98,164
   * - shift FF
     - +3,767.8 / 0
     - -192.1 / -92,521

With one tile SPEF left out (``make flat-timing-break``) the check fails on
89,099 drivers without parasitics, as it must.

The project's other checks on r6's final database: Vt mix passes (69.1 /
7.4 / 23.4 %), the reserved M7 tracks are clear (294,806 M7 shapes checked),
and the clock summary gives a skew of 655.3 ps at SS across the band's
36,575 registers (436.3 to 1,091.6 ps) with no hold buffers.

What is open after r6
---------------------

* Setup and hold repair at the top, and the slew and capacitance repair that
  the first full pass left out.
* The router's later passes (r6 ran pass 0 only).
* The scan pins on the north edge over the tiles, and the SRAM clock fault.
  Both are changed in top r7.
