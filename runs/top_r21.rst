=======
Top r21
=======

Commit cc3bbe4 (main with the scan chains stitched again in clock order
after the tree, Design review C23): top r20's synthesis, floorplan and
placement with main's tree stage. 4 threads, in a build of its own that took
r20's files up to the placement; the synthesis stamps were rewritten in the
new stamp form (the same sums and the unused-cell list after them) with
their old dates, so that the make run rebuilt only the tree stage. It ran
beside r20's detailed route (14 threads), with its processes marked to be
ended first if memory ran out; they were not. The stage took 31 min 18 s
(6.1 GB at most).

Why
---

r20's detailed route gathered its violations in the middle of column 2,
whose rows the tree stage had packed to 92.7%, and every hold buffer there
sat on a scan flop's SI pin. Over the top, 10,597 of 12,385 hold buffers
fed SI pins, almost all on links between flops of different clock leaves
(``runs/top_r20.rst``).

Tree stage
----------

The step stitched the 8 chains of the top's own 39,116 scan flops again
(35,208 SI pins moved) and cut the chains' changes of clock leaf from
30,505 to 5,651. It also removed 1,867 buffers that it took to be left
without loads. A reading of r21's database afterwards showed that most of
them were the tree's dummy loads (``clkload*``, whose outputs are never
connected): r21 keeps 2,219 of them where r20's tree stage has 3,922. The
step as run swept every buffer without a load in the design; it now looks
only at the nets that lost an SI pin (commit below), and on r20's
tree-stage database it then keeps all 3,922 dummy loads. r21's figures
below are those of a tree that lost about 1,700 dummy loads after it was
balanced, so its skew is not the balanced tree's, and the stage must run
again with the mended step before its route. The figures below are the stage's own view (placement
estimate); its stage report (register spread, port registers) was not run,
since it needs about 12 GB beside the router's 28 to 36.

.. list-table::
   :header-rows: 1

   * - figure
     - top r20
     - top r21
   * - setup repair: endpoints found, end (own view), cells resized, buffers
     - 487, +0.0 ps, 589, 4
     - 921, +0.0 ps (+0.011), 646 (15 up, 631 by Vt), 4
   * - hold: endpoints under the 10 ps margin before the repair
     - 14,988
     - 5,472 (worst -83.5 ps, TNS -59,784.8 ps)
   * - hold: buffers, rounds, end (own view)
     - 12,385 named hold buffers after three rounds, -7.0 ps left on two
       shift paths (RSZ-0064)
     - 4,391 in one round, +10.0 ps (the margin), none left
   * - cells added after the tree
     - 13,214
     - 4,395
   * - hold buffers on SI pins (``hold*`` cells, database)
     - 10,597 of 12,385
     - 1,332 of 3,090
   * - cells in x = 425 to 445 um, y = 175 to 230 um (column 2's middle)
     - 1,018.6 of 1,100 um2 (92.6%), 646 hold buffers
     - 957.8 of 1,100 um2 (87.1%), 93 hold buffers
   * - cell area of the band (core cells)
     - 37,892.0 um2
     - 36,735.3 um2
   * - SRAM pins out of their lead window
     - 3 (10.5 to 64.7 ps at SS)
     - 3 (the same chains: 10.5 to 64.7 ps at SS)

The two scan shift paths into tiles 4's and 5's prefetch registers, which
r18's and r20's hold repair left at about -7 ps at FF, are met. The middle
of column 2 is still packed to 87% by the column store's own logic, so how
far the detailed route gains is not known until r21 is routed; its global
route was not started, since it could not end before the session did.
The scan links grow from 103,875 to 153,956 um (measured on r20's tree
stage with the same step), about 1.5% of the top's wire length.

The database (``4_cts.odb``) is kept in r21's build. No layout picture was
made of it.
