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
