======
Top r13
======

Commit f2cd027 (the column schedulers' grant register of C17, the sticky
flags' stages of C18, the global-route hook's repair on the placement
estimate), 8 threads, from top r12's build with the tile of tile route r3.
Synthesis, floorplan and the first global placement ran; the stage's last
global placement diverged and the run was stopped there. It has no placed
database.

Global placement
----------------

The target density was 0.548 (the addend of 0.30 on a lower bound of 0.34).
The three column ranges converged on their own (iterations 2,040, 2,063 and
2,423). The top-level region, the cells outside the ranges, passed an
overflow of 0.215 at iteration 1,750 and then diverged. Its wire length grew
by a factor of 24 in 80 iterations, and its overflow rose again, as read
from the run's log::

  Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty | Group
       1750 |   0.2149 |  1.969137e+06 |   +0.74% |  5.08e-06 |
       1760 |   0.2820 |  2.392055e+06 |  +21.48% |  5.58e-06 |
       1770 |   0.4547 |  7.281941e+06 | +204.42% |  5.50e-06 |
       1790 |   0.4841 |  1.302696e+07 |  +22.75% |  5.90e-06 |
       1990 |   0.6344 |  3.425733e+07 |   +2.88% |  1.80e-05 |
       2510 |   0.6255 |  4.257554e+07 |   -5.17% |  2.00e-04 |

The placer's divergence guard did not stop it, since it acts only once a
region's overflow has been below 0.20, and the top-level region's lowest
was 0.2149. In r12 the same region had reached 0.1985, so the guard went
back to iteration 1,774 with 25% overflow left. Both runs diverge at the
same point of the same region; r13 only lacked the guard. The run was
stopped at iteration 2,510, with the placer still working towards its
5,000 iterations on a placement of no use.

Cause and next run
------------------

Every top placement from r6 on has ended this way, and r5, the last to
converge (iteration 1,805), placed at a target density of 0.68. The taller
band of r6 lowered the placer's lower bound, so the same addend gave 0.555
(r6) to 0.541 (r12). Why the top-level region diverges near an overflow of
0.2 at the lower target was not traced further. The target density is now 0.68
(commit 3ac73ae), in top r13b (this commit's RTL) and in top r14 (with the
merge bus in two chains, Design review, C19).

Not run
-------

No placement report, tree stage, global route, detailed route or sign-off
check ran on r13. The placed timing of the schedulers' grant register is
still not measured.
