================
Mutant survivors
================

``signoff run --only mutants`` at both levels, with the default draw. The
tile catches 29 of 30 over all modules and 20 of 20 in control logic. The top
caught 26 of 30 and 17 of 20, after ``test=sweep`` was made to start at 885
words per 1000 cycles (the rate at which survivor 3 of the top shows wrong
decisions and an underrun). With the column schedulers' grant register
(Design review, C17) the draw takes five mutants of the new engine logic, and
the top catches 25 of 30, below the bar of 85%, and 17 of 20. Survivors 25
and 104 of the earlier draw are now 27 and 107. With the core's wait for
``ring_rst_n`` and the history taps' refill (commit a80a030) and the bench
runs that cover them (commit 9cf31a2), the top still catches 25 of 30 and 17
of 20, with the same survivors, survivor 15 now numbered 14. Each survivor
that is left has its answer below.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - survivor
     - mutant
     - answer
   * - tile 6
     - engine clock-gate enable stuck at 1
     - Power only. Every register behind the gate is cleared or overwritten
       before its next use, so no port shows it.
   * - top 14
     - clock-gate test enable stuck at 0
     - ``scan_en`` is 0 in every functional run, so the pin already is 0.
       The scan shift check (``make tile-scan-sim``) covers the shift side.
   * - top 17
     - history write clock inverted
     - The write moves half a cycle with the same address, data and enable.
       A read never meets the write address (specification, History window),
       so no port can show it.
   * - top 27
     - decision store ``lost`` with ``pop`` stuck at 0
     - Differs only for a push into a full skid buffer, which the two-cycle
       ``dw_ready`` rule never allows (specification, Decision collection).
   * - top 21
     - rank order of two macros in column 2 stuck
     - A read waits one cycle inside its window. No run and no schedule model
       run (paced 850 to 1000, random and burst gaps) brought such a read to
       its deadline. Not shown unreachable.
   * - top 24
     - an engine's grant register set by a grant past its deadline
     - Differs only when stage 2 grants a read whose count has reached 0,
       which is the underrun itself, so every run in which it could show
       already fails on the status flags (and on the RTL assertion). The
       term keeps the scheduler equal to the one before in that case too.
       No passing run can catch it.

       A test that provokes an underrun and expects the flag needs an input
       that makes a read miss its deadline, and the scheduler sees nothing of
       the input but the timing of its words (a core reset clears it). We
       found none. The schedule model shows no engine wait at any paced rate
       from 800 to 999 words per 1000 cycles (20,000 cycles each), nor in 400
       random gap patterns of 8,000 cycles, and a search that moved gaps of
       paced input (885 to 905) brought reads to their last cycle but never
       past it. Even with such an input, the mutant shows at the ports after
       the underrun only when the missed read is word 24 of engine 8 of
       column 1, where the second step starts a block without its word 0 and
       leaves the engine one block ahead (read from the RTL, not simulated).
       A missed read of any other word changes only the decisions of the
       block that underran, which neither the bench's reference nor the model
       predicts. Not shown unreachable.
   * - top 98, 100
     - engine gate enable, landing group count
     - Mutants of the same kind survived the draw before the band's reset
       copies (97 and 99), where no run showed them (paced 850 to 950,
       ``test=gaps`` with seeds 3 to 40 for 99). Not shown unreachable. The
       control bar is met.
   * - top 107
     - column 3's valid copy in the packer not cleared by its reset
     - The canceller's valid is cleared at the same edge, so the copy holds
       0 from the second cycle of the band's reset, and every register that
       it feeds is held in reset meanwhile. Only a reset shorter than the
       minimum can show it at a port (see below). The RTL assertion on the
       valid copies fails on it, but the mutants run without assertions.

Faults placed by hand
---------------------

With every column keeping its own copy of its cutter, single faults were
placed in one copy at a time and the top bench was run on each. A wrong
reset of column 3's ``upper``, a wrong step update in column 2, a stuck
``raw`` in column 1 and a wrong rotation step in column 3 all fail the
bench. A copy of column 0 that loses its zero flag does not: word 0 of
block 0 is then never delivered, and the tile reads an old macro word in
place of the warm-up samples, which no run tells apart (a longer stream
ahead of the reset in ``test=resets`` did not either). The shared cutter
had the same gap. The same fault in column 2's copy cannot show at any
port. This is an open weakness of the bench.

The stream's valid is now registered in the packer, once for the stream start
and once beside each column. A copy stuck at 1 and a column that reads the
valid a cycle early both fail the bench. A copy that is not cleared by reset,
for the stream start or for column 3, does not: under the reset rule of the
specification (``rst_n`` low for at least 16 cycles) the copy takes the
canceller's cleared valid from the second reset cycle, and every register
that it feeds is held in reset meanwhile. No run can show it at a port
without a reset shorter than the rule allows; the packer's induction proof,
in which the early valid is free during reset, does. The RTL assertions on
the valid copies fail on both, in ``test=delays``, ``test=resets +seed=4``
and ``test=reload``, because the copy takes the canceller's valid at the
first edge of the reset, before the canceller clears it.
