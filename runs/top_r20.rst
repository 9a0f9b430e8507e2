=======
Top r20
=======

Commit e44f202 (branch of its own at main's head when it started): top r18's
placement with main's tree stage, which differs from r18's in two ways: the
SRAM clock chains' sizing (commits cc8c09e and 190fce3, which r18 predates)
and the setup repair's leave to size scan flops and change their Vt
(commit d089365). 4 threads (``NUM_CORES=4``), from the tree stage, in a
build of its own that took r18's synthesis, floorplan and placement (the
make run rebuilt only the tree stage). It ran beside r18's detailed route.

Why
---

Scan flops are in the flow's list of unused cells (``SDF*``), since
synthesis must not map to them, so no repair could size a scan flop or
change its Vt. Column 0's write path in r17 and r18 starts at an SDFHx1 with
15 loads, and the worst paths on r18's second global route start or end at
scan flops of the schedulers. The tree stage's and the ECO's setup repairs
now allow them. On the routed tile's tree stage, a setup repair with an
80 ps margin changed 6 scan flops with them allowed and none without (a
scratch session, not a flow stage).

Tree stage
----------

The stage's own figures (its stage report was not run: it needs about
12 GB, and r18's detailed route held 31 to 35 GB of the machine's 47):

.. list-table::
   :header-rows: 1

   * - figure
     - top r18
     - top r20
   * - setup endpoints found / end of the repair (own view)
     - 487 / +0.0 ps
     - 487 / +0.0 ps
   * - setup repair: cells resized (up / Vt), buffers
     - 562 (13 / 549), 55
     - 589 (11 / 578), 4
   * - scan flops changed
     - none (barred)
     - 33, all to SLVT (``SDFHx1_ASAP7_75t_SL``)
   * - hold: endpoints, buffers in the first round, rounds
     - 15,059, 6,241, 3
     - 14,988, 6,199, 3
   * - hold left (RSZ-0064), own view
     - -6.9 ps, the two shift paths into tiles 5's and 4's prefetch registers
     - -7.0 ps, the same two paths
   * - cells added after the tree
     - 13,345
     - 13,214
   * - SRAM pins out of their lead window after the last round
     - 5 (leads 9.9 to 63.7 ps at SS, 9.9 to 44.4 ps at FF)
     - 3 (leads 10.5 to 64.7 ps at SS, 10.2 to 61.6 ps at FF)

The scan flops' leave changed 33 of 39,116 of them, all by Vt, and the
repair ended where r18's did. The SRAM chains' new sizing leaves 3 pins out
of their window instead of 5, but one pin still takes a late tap (about
10 ps of lead at both corners), as in r18 and in the chains' trial on r17.

Global route
------------

Started once r18's detailed route had passed its largest memory, beside
it, with the route's processes marked as the first to end if memory ran
out; it did not. Layer adjustment 19%, 4 threads: congested places after
10 extra iterations 74, no overflow after 15 (34.8 minutes for the route,
1 h 18 min for the stage, 14.4 GB at most), total wire length
3,251,962 um. The hook's repair_design found 172 slew misses (319 buffers
in 159 nets, 13 cells resized).

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r18, second route
   * - detours (guides over 2 x half-perimeter + 20 um)
     - 145 nets, 13,941 um beyond
     - 139 nets, 13,575 um beyond
   * - setup WNS / TNS at SS, route's parasitics
     - -33.4 / -5,505.2 ps
     - -34.8 / -4,995.9 ps
   * - hold WNS at SS / FF, route's parasitics
     - +5.6 / -7.9 ps (FF TNS -18.6 ps)
     - +6.2 / -7.6 ps (FF TNS -16.8 ps)

The worst paths are r18's: column 1's ``stage_ahead[2][4]`` (-33.4 ps) and
column 0's ``g_engine[18].granted_offer`` (-31.4 ps). r20 is the first top
built on main's flow as it stands with a global route ready for the
detailed router; its ``5_1_grt.odb`` is kept in its build.

Detailed route
--------------

Started at the session's start on the kept global route, 14 threads
(``make top-route NUM_CORES=14`` in r20's build, commit e44f202 with the
ECO's changes 887938f and 851dc27 taken in; only ``do-5_2_route`` and
``do-5_3_fillcell`` ran). Pin access took 10 minutes, and the router held
up to 35.8 GB.

.. list-table::
   :header-rows: 1

   * - pass
     - r20 violations after it
     - time
     - r18 (19%, 10 threads)
     - r9 (25%, 10 threads)
   * - 0
     - 174,898
     - 46 min
     - 175,706
     - 121,507
   * - 1
     - 77,222
     - 55 min
     - 77,447
     - 37,997
   * - 2
     - 76,196
     - 47 min
     - 76,363
     - 34,848
   * - 3
     - 30,993
     - 43 min
     - 30,125
     - 7,234
   * - 4
     - 21,716
     - 30 min
     - (stopped)
     - 3,916
   * - 5
     - 17,855
     - 26 min
     -
     - (stopped)
   * - 6
     - 15,890
     - 21 min
     -
     -
   * - 7
     - 14,020
     - 21 min
     -
     -
   * - 8
     - 12,479
     - 21 min
     -
     -

At 14 threads a pass took about as long as at 10. The router's report
after pass 5 places 11,410 of its 17,855 violations in x = 420 to 460 um,
y = 120 to 260 um, the middle of column 2 (5,213 end-of-line keep-outs,
2,848 shorts, 1,173 end-of-line spacings and 1,052 metal spacings there,
most on M2 to M4). The nets there are
the fanout trees and the column store's slot logic. In r20's global-route
database the rows of x = 425 to 445 um, y = 175 to 230 um hold 1,019.9 um2
of cells in 1,100 um2 (92.7%), among them 645 hold buffers, every one on the
SI pin of a scan flop. Over the whole top, 10,597 of the 12,385 hold
buffers sit on SI pins, and 11,106 of the 30,505 scan links between flops on
different clock leaves carry one, against 93 of the 8,603 links inside one
leaf. This is the stripe that r17's global route had left congested last.
The cause and its fix (the chains stitched again in clock order after the
tree, commit cc3bbe4) are in ``runs/top_r21.rst``.

An unplanned step during this route: a debugger session meant for a scratch
route of the platform's small design attached to r20's router instead (the
process search matched the router first), called the logger's
``setDebugLevel`` for the router's ``snapshot`` switch, and detached at
20:09 UTC, during pass 3. The router went on without a fault, and from
then on it wrote its database after each pass into the worktree
(``drt_iterN.odb``, 511 MB). A loop outside the flow kept the newest
complete one as the resume point of the new resumable stage (commit
7dbf2eb, see below), with the sum of the global route that it followed.
The routing itself is the router's own, but the run is not one that the
flow as committed would repeat.

Pass 8's database, supply nets hidden (made with OpenROAD's save_image
from the resume point; the band's middle columns carry the densest
wiring):

.. image:: img/top_route_r20_pass8.png

Excerpt of the router's report after pass 5 (``5_route_drc.rpt-5.rpt``,
counted by a short script; x in 20 um bins over the whole band height)::

  all 17,855: Lef58EolKeepOut 8,244, Short 4,446, Lef58SpacingEndOfLine 1,854,
              Metal Spacing 1,666, Lef58CutSpacingTable 1,271, Cut Short 198
  x 380-400: 1,403   x 400-420: 1,174   x 420-440: 8,267   x 440-460: 3,143
  x 240-260: 1,044   x 600-620: 1,062   all other bins under 420 each

The route was stopped at 22:52 UTC, 2 minutes into pass 9, so that the
session could land. Pass 8's database was complete (the router had begun
pass 9), and it was moved by hand into r20's build as the resume point
(``5_2_route_snapshots/resume.odb``, with the global route's sum
66756c10...0783c). r20's branch carries the resumable stage (its commit
30ac0a7 takes main's 7dbf2eb), so ``make top-route`` there starts from it.
From pass 5 on the count fell by 11% to 12% a pass.

Resumed route
-------------

On 2026-12-27 r20's build ran the resumable stage from its pass-8 resume
point three times (10 threads, its branch with main's changes to the stage
picked in), beside r21's tree stage and global route:

- as committed then (commit 7dbf2eb): after the router's pin access it
  stopped 22 minutes in with DRT-1231 (``Pin ... does not have
  access point``) on ``g_column[0].u_column/land_data[527]$_DFF_P_/SE``
  (net ``fanout_518_net``). The error comes from a routing window in which
  the pin has no access point, not from the pin access;
- without the pin access (commit a7478ed): the same stop on the same pin,
  16 minutes in, in the first pass;
- with the cut of the stopping net (commit 09f1f8f): the wires of
  ``fanout_518_net`` were taken off the resume point and the route started
  again; it stopped once more, on the SE pin of
  ``g_tile[4].u_store/g_skid[2].word[18]$_DFF_P_`` (``fanout_497_net``),
  whose wires were taken off too, and the third attempt was ended early in
  its first pass when r21's detailed route needed the memory.

Both stops were on SDFHx1 SE pins of scan-enable nets. The cut now takes
the wires of every net on the same pin of the same cell (commit bb862ef);
run by hand on r20's resume point, it took off those of all 1,677 SE nets
in 13 s, and the resume point keeps that state (its ``cut.log`` lists the
three cuts). No resumed route has yet gone past its first pass.

On 2026-12-27 (second session of that day) the stage ran once more from
that resume point, with main's stage as of commit d14d0ee copied into r20's
build (14 threads, ``make top-route``). It went on through three attempts,
each started by the stage itself after a DRT-1231:

.. list-table::
   :header-rows: 1

   * - attempt
     - passes done
     - stopped on
     - wires then taken off
   * - 1 (from pass 8 with the SE nets cut)
     - pass 0 (count not kept)
     - ``u_canceller/input_tent[16]$_DFF_P_/D``, as pass 1 began
     - 24,406 nets on SDFHx1 D pins
   * - 2
     - pass 0 75,724; pass 1 (count not kept)
     - ``g_column[0].u_column/land_data[192]$_DFF_P_/SI``, as pass 2 began
     - 39,116 nets on SDFHx1 SI pins
   * - 3
     - pass 0 86,577
     - ended 4 minutes into pass 1 (83,393 violations at 10%) to give
       top r22 the memory
     -

Each attempt's first pass routes only the nets without wires, which the
cuts had made more of, so the count after it rose from the 12,479 of r20's
pass 8 to 75,724 and 86,577. Every stop of a resumed route so far (five,
over this run and the last) was on an SDFHx1 pin, on SE, D and SI in turn,
and on a net whose wires came from the database; none came in r20's or
r21's first route, nor in r9's. The cause inside the router was not found
(its source shows the error where no access point of the pin falls inside
the routing window and no temporary one can be made there). The two
earlier attempts' logs were written over by the next attempt, which is why
two counts above are missing; the stage now keeps each stopped attempt's
output as ``attempt_N.log`` (commit c061f15). The resume point is now
attempt 3's pass 0, with every SE, D and SI net of the scan flops rerouted.
