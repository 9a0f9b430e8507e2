===========================================
Top r5, column regions and a first routed top
===========================================

Top r5 starts from the RTL of commit 0498dc3 (the RTL freeze) and the flow of
commit ce03b1e, at 8 threads. It answers top r4's global route, which did not
converge (see the record of top r4's clock tree and routing).

Why r4's global route did not converge
--------------------------------------

r4's congestion reports (``congestion-5.rpt`` to ``congestion-25.rpt`` of its
global route, each listing its first 20,000 overflowed routing tiles) put
the overflow in two vertical strips across the whole band, at x = 328 to 344
um and 440 to 470 um, with up to 608 in one routing tile where
nothing but the staging slots' clock nets and column buses passed. A count of
r4's placed cells by module and position (``4_cts.odb``) showed why: column
store 1's logic sat at x = 360 to 456 um, under tile 2, while its macros sit
at 226 to 313 um; column store 2's logic was split into lobes at 288 to 360
and 504 to 576 um around its macros at 409 to 496 um. Both stores' buses to
their macros crossed each other in the middle of the band.

Placement attempts
------------------

Each column store, with the decision stores of its two tiles, is held in an
x-range around its own macros during global placement
(``flow/scripts/top_regions.tcl``), and released before the resizer and the
detailed placer. After r5, the script's column and packer parts were folded
into one procedure; on r5's floorplan database it makes the same ranges with
the same cells (41.3 to 41.4% utilization each for columns 1 to 3), and it
stops on a margin list of the wrong length (``FLW-0986``). The attempts, in
order:

.. list-table::
   :header-rows: 1

   * - attempt
     - ranges
     - target density
     - result
   * - a
     - columns 1 to 3, margins 24 / 22 um
     - 0.56
     - converged; column store 0 was pushed out of the crowded west into the
       channels between the ranges (about 14,000 of its cells at x = 336 to 384
       and 504 to 576 um). Stopped at the resizer.
   * - b
     - columns 1 to 3, margins 30 / 30 um
     - 0.73
     - diverged (``GPL-0307``) at iteration 890, after routability-driven
       inflation
   * - c
     - as b, without routability-driven placement, largest step 1.0
     - 0.68
     - converged at iteration 1,805; placed (r5 below)
   * - d
     - as c, with column 0 held from its first macro and the packer held in
       the channel between columns 1 and 2
     - 0.68
     - diverged (``GPL-0307``) at iteration 1,650, with the top-level
       overflow at 0.20 and the ranges' still at 0.30 to 0.60
   * - e
     - as d, without timing-driven placement (4 threads, a side run)
     - 0.68
     - overflow still 0.80 at iteration 2,010 with ten times the wire
       length; stopped
   * - f
     - no ranges; each column store, the packer, the canceller and the output
       buffer seeded at random over its own x-range before the last global
       placement, which skips its initial placement (4 threads, a side run
       with a script kept out of the flow)
     - 0.67
     - converged at iteration 2,165 (HPWL 1.85e6 um against 2.12e6 in c), but
       the clusters drifted west: column store 1's logic at x = 336 to 432 um,
       store 3's at 384 to 576 um, and the band east of 624 um nearly empty.
       Not taken further.

Attempt c is r5. In it the columns stay in their ranges, but the packer,
which has no range, split into three clusters beside the columns' landing
registers (x = 168 to 192, 336 to 384 and 528 to 552 um), and about 9,500 of
column store 0's cells, mostly its staging slots, followed it into the
channel between columns 1 and 2.

.. list-table::
   :header-rows: 1

   * - figure (r5, ``make top-report``, SS, ideal clocks)
     - value
   * - WNS / TNS
     - -804.2 ps / -1,679,239 ps
   * - worst path
     - ``u_packer/g_cutter[1].rotation[0]`` to ``u_packer/out_data[0][1275]``:
       the rotator's control runs from one packer cluster to another
   * - own cells (taps left out)
     - 233,529, utilization 52.5% of the rows
   * - Vt mix (R / L / SL)
     - 71.1 / 8.1 / 20.9 %

.. image:: img/top_place_r5_density.png
   :width: 700

The density map shows the band's middle, between columns 1 and 2, at the
highest density, and the channels east of column 2 and at the east end
nearly empty.

A global route of the placed r5 design (ten rounds, the platform's
adjustment of 0.25 on M2 to M7, ``-allow_congestion``, 28 minutes at 4
threads) left a total overflow of 106,447: M2 21,839, M3 8,324, M4 43,013,
M5 5,744, M6 23,051, M7 4,476, at most 23 in one routing tile. Its
congestion report puts the overflow in strips at x = 320 to 336 um and 440
to 528 um again, now over each column's decision stores rather than on one
tile; the nets there are repair buffers' nets, scheduler and decision-store
nets, the merge bus and the packer's nets. The horizontal layers (M2, M4,
M6) carry 88,000 of the 106,000; M5 is 31% used and M7 9%.

Clock tree
----------

The tree's buffers are SLVT from r5 on. With the setup repair stuck at -729
ps after 680 passes (the packer's split is not mended by sizing), r5 is
routed without repair after the tree (``TOP_SETUP_REPAIR = 0``).

.. list-table::
   :header-rows: 1

   * - figure (``make top-cts``)
     - r4 (RVT tree)
     - r5 (SLVT tree)
   * - register clock arrivals at SS
     - 557 to 1,212 ps, mean 991
     - 424 to 1,100 ps, mean 852
   * - register clock arrivals at FF
     - not recorded
     - 275 to 642 ps, mean 541
   * - setup WNS at SS
     - -50.4 ps (after repair)
     - -885.9 ps (no repair)
   * - hold WNS at SS / FF
     - -351.8 / -241.5 ps
     - -299.1 / -175.5 ps (no repair)
   * - clock buffers
     - not recorded
     - 8,536
   * - Vt mix (R / L / SL)
     - 67.9 / 11.7 / 20.4 % (placed)
     - 68.9 / 7.9 / 23.2 %

The arrivals include the tiles' clock pins, which lead the band by the
tiles' own tree (365 ps at SS). The worst hold path at SS is a shift path
into a decision store's prefetch register whose gated branch arrives at
1,100 ps; at FF it is ``rx_sample`` into the canceller's input register.

.. image:: img/top_cts_r5.png
   :width: 700

Global route
------------

``make top-grt`` started at 10:55 (15 rounds, ``-allow_congestion``). Pin
access took 15 minutes. The first 15 rounds left overflow; the router then
dropped the non-default rules of the staging slots' and prefetch registers'
clock nets and started a second round of 15, at over 10 minutes a round.
This record was written while that round ran: r5 has no global route
result, no detailed route, no GDS and no whole sign-off run. The overflow of
the placed design (above) is the last judged figure.

What follows from r5
--------------------

* Ranges fix where the column stores go, but the band's middle stays the
  densest part, and the horizontal layers carry most of the overflow.
* The packer needs a place of its own; in a range it made the placer diverge.
* A global route of this size takes hours once it has overflow: the next
  pass should be judged on the placed design with the ten-round probe first.
