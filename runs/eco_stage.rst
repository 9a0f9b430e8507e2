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
