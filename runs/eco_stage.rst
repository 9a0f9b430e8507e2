==========================================
Timing ECO stage, first trials on the tile
==========================================

The timing ECO (``flow/scripts/eco_timing.tcl``) is the top's stage between
the detailed route and the finish. It extracts the routed database, reads
the wires at both corners, and stops there if setup and hold keep their
margins. Otherwise it repairs setup and then hold (hold with the library's
hold buffers), legalizes only new and resized cells, routes again and fills.

No top has a routed database yet, so the stage was tried on the routed tile
of tile route r3, in a scratch copy of the flow (``make run`` with the
tile's settings, 2 and then 4 threads), with margins raised above the tile's
own slack so that it has work to do.

Read only
---------

With the stage's own margins of 5 ps the tile needs nothing, and the stage
keeps the database. Its timer reads the same figures as sign-off's
``slack`` check on this tile::

   before  WC  setup WNS     27.7 TNS        0.0  hold WNS     45.2 TNS        0.0 ps
   before  BC  setup WNS    351.3 TNS        0.0  hold WNS     13.6 TNS        0.0 ps

Repair, first form
------------------

With margins of 40 ps (setup) and 20 ps (hold), the repair changed 143 cells.
The first form of the stage then took the wires off the 286 nets of those
cells only and let the detailed router route them among the kept wires. The
router's first pass read 985,841 violations at 30% of the die, mostly on M2
among nets that the ECO had not touched, and the run was stopped. The cause
was found later (below): the session had extracted the wires itself.

Repair, every net routed again
------------------------------

The stage now takes the wires off every signal net and routes the whole
block again from the updated global route, as a full detailed route does.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS
     - +27.7 ps
     - +33.9 ps
   * - hold WNS at FF
     - +13.6 ps
     - +16.5 ps
   * - hold WNS at SS
     - +45.2 ps
     - +44.0 ps
   * - cells changed
     - none
     - 1 Vt swap, 67 hold buffers
   * - detailed route violations by pass
     - 0 (tile route r3)
     - 20,868, 2,640, 1,907, 46, 6, 6, 0
   * - detailed route time, peak memory
     - not read
     - 99 minutes at 4 threads, 21.7 GB

The ECO routed clean and raised both slacks, but neither reached its raised
margin (setup 40 ps, hold 20 ps): the setup repair found one endpoint under
40 ps and moved only one cell, and the hold repair worked through 144
endpoints in one round. The run shared the machine with the top's detailed
route and tree stage, so its time is an upper bound. At the top a full
detailed route took 62 minutes for its first pass at 8 threads, so one ECO
round will cost about as much as the route itself.

Not run: the ECO on a routed top, sign-off on the ECO'd tile, and a second
repair round inside the stage.

Extraction apart, changed nets only
-----------------------------------

``extract_parasitics`` orders the wires of every net again (OpenROAD's
``orderWires``) in the database that it reads, and that rewrite does not keep
every shape as it was. The stage had extracted in the session that then
routed, so the router saw the reordered wires of every untouched net, which
explains the 985,841 violations of the first form. The stage now extracts in
a session of its own (``flow/scripts/extract_spef.tcl``, before the repair
and again on the written result) and reads only the SPEF, and it routes again
only the nets whose pins changed or moved (``ECO_WIRES = changed``; ``all``
keeps the full reroute).

The trial was repeated on the rebuilt tile (tile r4, the same database as
tile route r3 to the figure) with the same margins, 4 threads, beside the
top's placement. The repair had already taken the wires off every net that
it changed: the stage's own pin comparison found no wired net left to undo,
and 292 signal nets had no wire when the router started::

   [INFO FLW-0967] 143 new or resized cells; 0 wires taken off here, 292 signal nets to route (changed).

.. list-table::
   :header-rows: 1

   * - figure
     - every net routed again
     - changed nets only
   * - setup WNS at SS
     - +33.9 ps
     - +43.4 ps
   * - hold WNS at FF
     - +16.5 ps
     - +18.8 ps
   * - hold WNS at SS
     - +44.0 ps
     - +45.0 ps
   * - cells changed
     - 1 Vt swap, 67 hold buffers
     - 1 Vt swap, 67 hold buffers
   * - detailed route violations by pass
     - 20,868, 2,640, 1,907, 46, 6, 6, 0
     - 294, 122, 124, 2, 1, 1, 0
   * - detailed route time, peak memory
     - 99 minutes at 4 threads, 21.7 GB
     - 35 minutes at 4 threads, 25.5 GB
   * - whole stage
     - not recorded
     - 47 minutes

The first two passes still take about 15 minutes each on the tile, because
the router visits every region, but the count stays in the hundreds and the
later passes take two minutes or less. Setup ends higher than with the full
reroute because the untouched nets keep the detailed route's own wires.

The figures are from the first run of the stage as committed but for its
count line, which was added after it (it then counted wires taken off only).
A second run with the committed script matched it to pass 0 (292 nets to
route, 294 violations) and was stopped there to free memory for the top's
tree stage. Sign-off was not run on the ECO'd tile, and the stage has not
run on a routed top.

The route as a stage of its own, every net routed again
-------------------------------------------------------

The ECO is two stages: the repair (``eco_timing.tcl``), which writes
``5_4_eco_grt.odb`` after the incremental global route, and the route
(``eco_route.sh`` running ``eco_route.tcl``), which routes from a copy of
that database in a session of its own each attempt. ``TOP_ECO_WIRES``
now defaults to ``all``: every signal net loses its wires and the route
follows the global route's guides, as the first detailed route does. On
top r25 the route of the changed nets among kept wires stopped five times
in 75 minutes with DRT-1231 on SE pins of SDFHx1 flops (see
``runs/top_r25.rst``), while no route of the top from its global route has
stopped so. ``changed`` keeps the route among kept wires, with its cuts.

``make eco-trial`` runs both stages with the top's recipes on a copy of the
routed tile in ``build/eco_trial``, with margins of 40 ps (setup) and 20 ps
(hold). It was run at 6 threads (commit da91bdd), on the tile rebuilt from
an empty build folder at 8 threads, beside the top's synthesis and
placement. The repair read tile route r3's figures and changed the same
cells as the trials above::

   [INFO FLW-0965] before  WC  setup WNS     27.7 TNS        0.0  hold WNS     45.2 TNS        0.0 ps
   [INFO FLW-0965] before  BC  setup WNS    351.3 TNS        0.0  hold WNS     13.6 TNS        0.0 ps
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 67 hold buffers.
   [INFO FLW-0967] 143 new or resized cells; 88789 wires taken off here, 89084 signal nets to route (all).

The route stage ran once (no stop), routed 89,080 signal nets from the
global route and ended with no router violation; the timing after it, on
the extracted wires, repeats the full reroute of the first trial::

   [INFO FLW-0923] 89080 signal nets to route.
   [INFO FLW-0965] after   WC  setup WNS     33.9 TNS        0.0  hold WNS     44.0 TNS        0.0 ps
   [INFO FLW-0965] after   BC  setup WNS    352.2 TNS        0.0  hold WNS     16.5 TNS        0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - every net routed again, route stage of its own
   * - detailed route violations by pass
     - 14,092, 2,173, 1,591, 39, 6, 6, 0
   * - detailed route time, peak memory
     - 1 h 50 min at 6 threads, 24.2 GB (beside the top's placement at 8 threads)

Bad inputs
----------

The route stage as it was before (commit 1e8a180) was run by hand on a copy
of the trial's repair database. It gave the route's input with the results
folder in front, which the flow's ``load_design`` puts in front again, and
then read the attempt's log as a stop on a pin without an access point::

   [ERROR ORD-0007] .../base/work/main/build/eco_old/results/asap7/mlse_tile/base/5_4_eco_route/start.odb does not exist.
   [ERROR FLW-0924] .../5_4_eco_route/attempt.log names no pin without an access point (DRT-1231).

The stage now gives the input relative to the results folder, and an
attempt that writes no database and names no DRT-1231 pin stops the stage
with that attempt's own errors. ``make eco-trial-break`` starts the route
from the trial's repair with an SDC that does not exist, and it must stop
so, with no net cut::

   eco_route: attempt 0 wrote no database and stopped on no pin without an access point (status 2); its errors:
   [ERROR STA-0340] cannot open '/work/main/build/eco_trial_break/results/asap7/mlse_tile/base/no_such.sdc'.
   Error: eco_route.tcl, 9 STA-0340

With the route stage of commit 1e8a180 put back in place by hand, the same
break fails as it must (FLW-0924, "The ECO's route did not stop on the
attempt's own error.", exit status 2); the committed stage was then
restored.

Not run: the route of the changed nets among kept wires on the tile with
the stage as it is now, so the cut after a DRT-1231 stop has run only on
top r25's route inside one session; both ECO stages on a routed top with
the route as it is now; sign-off on the ECO'd tile.
