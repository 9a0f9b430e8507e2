=============
Design review
=============

The plan was reviewed against the requirements before any design work, and a
second time by reading the plan and the requirements after the first draft of
the specification. The reviews worked concrete cases through the plan. Each
row gives the failing case, its severity, the fix that the specification
adopted (or the reason for none) and the test or run that covers it. Bench
runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With a block base step of 25 words, a column's pending reads crowd onto
       three or four of its six macros, and the staging needed by an
       earliest-deadline schedule grows to 40 words.
     - serious
     - Base step 29 (5 modulo 6), so each block's words start on a different
       macro and the reads spread evenly.
     - ``model/store_schedule.py`` at E = 14, 15, 16 for 10^6 cycles; RTL
       assertions on staging overflow and engine underrun in every bench run.
   * - DR2
     - A gap in ``rx_valid`` inside a block's arrival starves the engine that
       already started on the block's first words.
     - serious
     - A block is released to its engine only once all 25 words are in the
       store.
     - Top bench run with random gaps inside block arrivals; schedule model
       runs with single and burst gaps.
   * - DR3
     - A toggle commit makes each reset alone depend on the number of earlier
       commits, and a ring reset alone changes the core settings.
     - serious
     - Hold register and a four-phase level handshake. ``ring_rst_n`` clears
       the request only, ``rst_n`` clears the acknowledge and restores reset
       values, and a pending request is taken after ``rst_n`` ends.
     - Top bench reset runs: each reset alone in mid-traffic, both together,
       and a reset in each cycle of the handshake.
   * - DR4
     - A commit made while the core is in reset is lost or mixed with the
       next configuration that the host shifts in.
     - serious
     - The hold register keeps the loaded values, and a load while the
       handshake is open is refused and flagged.
     - Top bench run that commits during ``rst_n`` and shifts again, and the
       refused-load check.
   * - DR5
     - Edge registers on ``scan_en`` and the scan ports cut the chains and
       let the first shift cycle load chain data into the scan muxes.
     - serious
     - Clock, reset, scan and ring ports are exempt from the edge-register
       rule, and ``scan_en`` is a buffered static net.
     - Scan shift simulation through every chain at both levels;
       ``signoff run --early`` in mode ``shift``.
   * - DR6
     - A synchronous reset cannot reach the flops of an engine behind a
       closed clock gate, so a random start leaves stray valid bits.
     - serious
     - The engine gate is also open while the core reset is active, while a
       word for the engine arrives and while a decision word waits.
     - Gate-level simulation from random starts; four-state Icarus run after
       reset; bench runs with idle engines between blocks.
   * - DR7
     - No hold budget at the 40 macros' inputs or on the band-to-tile hops.
     - serious
     - Macro clock pins are clocked about 50 ps ahead of their registers,
       and the tiles' clock pins are clocked early by the tile's insertion
       delay from its view, so that the band registers that drive a tile
       share the arrival of the tile's registers.
     - Hold report and hold-buffer count after the clock tree; flat timing.
   * - DR8
     - The history macros hold unwritten data for the first words after a
       core reset, so four tap values per lane are not enough.
     - minor
     - Each lane selects among 0, +w, -w, +3w and -3w, with 0 for negative
       symbol numbers.
     - Top bench run at D = 32, 99, 100, 101 and 4,095 over the first 41
       words after reset.
   * - DR9
     - A commit of D in mid-traffic pairs the kept read of the old q with the
       new q and tears one word.
     - minor
     - q and r travel with each word. In two cycles without a word, each tap
       refills its kept word at the new q. A first word with a new q that
       comes sooner, within two cycles of the commit edge, takes level 0 on
       lanes i < r, and the specification gives the window after a commit.
     - Top bench run with commits in mid-traffic, exact outside the window.
   * - DR10
     - Pipelining ring data between segments but not ``ring_en`` shifts the
       tiles out of step.
     - minor
     - Ring data passes straight from segment to segment, and ``ring_en``
       and ``ring_load`` reach every segment unregistered.
     - Top bench run that writes the whole ring and reads it back.
   * - DR11
     - The sticky flags cross from ``clk`` to ``ring_clk`` without
       synchronizers.
     - minor
     - Two-flop synchronizers on each flag.
     - ``signoff`` crossings at both levels.
   * - DR12
     - The drop limit was split with the margin at the wrong level, and M7
       landings between reserved tracks take only minimum-width wires.
     - minor
     - 0.5% inside a tile and 2.5% at the top; the floorplan note gives the
       bump pitch, the source model and the M7 landing pitch.
     - ``signoff`` ir at both levels and the reserved-track check.
   * - DR13
     - A 146 um tile pitch and a 69 um tile height are off the routing and
       row grids.
     - minor
     - Tile 136.08 x 69.12 um, origins on multiples of 0.144 um in x and of
       the 0.27 um rows in y.
     - The floorplan check script in CI.
   * - R1
     - Nine separate commit handshakes sample their acknowledges at
       different ``ring_clk`` edges, so a core reset near the end of a
       handshake can leave one tile on the loaded levels and the others on
       the reset levels. A load near the end of a handshake can likewise be
       refused by some segments only.
     - serious
     - One handshake in the top segment for all nine hold registers, and a
       registered ``cfg_commit`` pulse that reaches every tile through three
       equal-depth band registers once all have left reset. Loads are
       accepted or refused there for the whole ring.
     - Top bench runs with a reset in each cycle of the handshake, checking
       that the top and all tiles end on the same settings.
   * - R2
     - Decision words have no back-pressure and can collide with a
       seven-read prefetch burst at the single-port decision store, when
       gaps line up seven engines to finish a word at once.
     - serious
     - A registered ``dw_ready`` from the band with a two-cycle latency and
       a four-word skid buffer. Engines hold finished words, which come at
       least 32 cycles apart.
     - Tile bench run that holds ``dw_ready`` low in bursts; top bench gap
       runs with the ``late`` and ``overflow`` flags checked.
   * - R3
     - With gaps in ``rx_valid`` a fixed latency from the input cannot be
       met, and the output timing was left open.
     - serious
     - Output word t leaves exactly ``L_OUT`` cycles after input word t+3 is
       accepted, with or without gaps. Word t+3 completes every block that
       word t needs.
     - Top bench gap runs, which check every output word's cycle.
   * - NT1
     - The budget pass read the limit ``cells`` as the planned size.
     - not taken
     - The limits set ``cells`` to twice each level's estimate, since
       synthesis settings alone move a count by half, and the size check
       allows 1.5 times that. The first synthesis counts both levels and
       corrects the planned size.
     - Cell counts at the first synthesis, recorded in the specification.

Closure review
==============

The first full pass of both levels was read against the requirements once it
had reached GDS and a whole sign-off run. Each row gives what the run showed,
the fix and the run that covers it. The rows marked CR came from a review of
the specification's changes for C2 and C3 by a reader who had no part in
them, held before the RTL was changed. CR10 to CR16 came from a review of
the change for C14 after its RTL and bench were committed.

.. list-table::
   :header-rows: 1
   :widths: 6 32 32 30

   * - id
     - case
     - fix
     - covered by
   * - C1
     - Sign-off's ``rtl`` check found 3,876 of 35,751 registers whose next
       states differ from the RTL, and 278 RTL registers without a partner
       (among them the column schedulers' ``stage_spare_wins``), in top r6.
     - Register arrays are mapped to flops before synthesis, so every flop
       keeps its RTL name. Yosys had widened three arrays (the schedulers'
       ``group_count`` and ``hold_engine`` and the packer's ``base_macro``),
       and 51 flops carried the names of other words. The check paired them
       wrongly, and every difference lay behind them.
       ``stage_spare_wins`` was not merged.
     - A synthesis with the change names every word as in the RTL (no flop
       with another word's name, against 51), and column 0's scheduler
       matched the RTL flop for flop over 20,000 random cycles. Sign-off's
       ``rtl`` reads a layout's netlist, and has not run on one with the
       change.
   * - C2
     - The packer's shared rotation control drives 1,320 multiplexers, and
       with column regions the rotators split across the band (top r7
       placed at -892.1 ps).
     - Each column store registers its own copy of its cutter's control and
       has its own rotator. The packer sends one registered 648-bit word to
       all four columns. The column regions keep each store, its rotator and
       its decision stores under their tiles.
     - The top bench (12 of 12 runs) and 100% line and branch coverage; a
       side-by-side simulation of the old and new packer and stores (five
       seeds of 20,010 cycles, no landed word differs); mutants at 86.7% and
       85%. Top r9 placed the band at -255.5 ps at SS (r7 -892.1 ps), once
       balanced fanout trees replaced repair_design's buffer chains; the
       worst paths were then inside the packer's cutters, each of which
       served two columns 370 um apart. Every column now keeps its own copy
       of its cutter (kept apart in synthesis), and an induction proof in
       Yosys showed every packer port equal to the shared-cutter packer; the
       bench, coverage and mutants are unchanged. Top r10 placed it at
       -286.8 ps: the worst paths now run from the canceller's valid
       register at the west end to column 3's copy, 570 um away, in one
       cycle. The goal is missed after three attempts (r8, r9, r10). The
       packer now registers the valid beside each column, proven equal at
       the ports by induction; a placement probe with it reads -227.9 ps,
       bound by column 0's scheduler and the band's synchronized reset.
   * - C3
     - ``cfg_commit`` is one register that drives all eight tiles across the
       die (-1,045.2 ps to tile 7 after the tree in top r7).
     - The pulse passes a register per column and one beside each tile, so
       that every tile takes the settings at E+4. The acknowledge falls no
       earlier than E+5. The tiles' ``rst_n`` follows the same path.
     - RTL assertions in every bench run (the tiles' commit step, the
       acknowledge's hold to E+5, no load accepted before the tiles copy),
       each seen to fail on a broken copy; the handshake runs, one of them at
       a 5 ns ``clk``. Top r9's placement: the tiles' ``cfg_commit`` pins at
       +611.7 ps and their ``rst_n`` pins at +567.1 ps of setup slack at SS
       with ideal clocks.
   * - C4
     - The top's tree reaches the band's registers at 401 to 1,006 ps at SS,
       and the port registers spread 154.8 ps from their mean against the
       47.05 ps budget.
     - A tree script built from the floorplan: a trunk down the middle
       channel and along the band, a branch for each column, each end and
       each edge's port registers, the tiles on a trunk of their own, and
       every branch padded to the tiles' arrival plus their insertion
       delay. The Clocking section gives the targets, and the clock summary
       checks them.
     - On r7's placement before repair: registers at 751 to 824 ps at SS
       (mean 795 ps), the rx and dec port registers within 23.5 and 12.0 ps
       of their mean, hold misses 6,346 against the stock tree's 19,359.
       Top r9 with repair: registers at 718.4 / 753.0 / 805.3 ps at SS
       (every column within 44.0 ps of its mean, the port registers within
       16.5 ps of theirs), balanced to the tiles' 755.6 ps. The ring clock's
       tile pins now hang on chains of their own: on r9's placement their
       largest slew fell from 247.7 to 76.5 ps at SS (TT not read). Top r10:
       registers at 702.9 / 741.1 / 774.7 ps at SS (38.1 ps from the mean),
       port registers within 24.6 ps, ring clock pins at 70.3 ps.
   * - C5
     - The SRAM clock pins lead their registers by a median of +2.2 ps
       (-98.6 to +116.2 ps) against the planned 50 ps.
     - Each SRAM clock pin is driven by a buffer chain of its own from a
       tree net early enough, never from a padding net, one chain a net.
     - On r7's placement: a median lead of 54.1 ps at SS (-43.5 to +70.5
       ps) and 30.5 ps at FF. 20 of 48 pins meet both targets. The 16 pins
       of the history macros at the west end find no early enough net
       within 200 um. The tree now gives those 16 pins a feed of their own
       from the trunk, one buffer above the west end's branch, and the
       chain model takes a fixed delay for a chain's ends and RVT copies of
       its last buffers for steps finer than a buffer. With the chains
       rebuilt on top r10's tree, all 48 pins lead by 42.9 to 60.2 ps at
       SS (median 52.8 ps) and 30.3 to 46.3 ps at FF on the placement
       estimate. The whole tree stage has not run with it yet, so the item
       stays open until a tree stage and a routed top read it.
   * - C6
     - The top repairs neither setup, hold, slew nor capacitance after the
       tree or the global route, and its detailed route runs pass 0 only.
     - Setup and then hold repair after the tree (hold margin 10 ps),
       repair_design and timing repair on the global route with 20% slew and
       10% capacitance margins, and the router's full passes.
     - Top r9's tree stage: setup at SS from -335.5 ps to -26.4 ps (TNS
       -1,657.6 ps), hold at -48.9 ps (SS) and -47.6 ps (FF) with 17,694
       hold buffers, the rest on the rx sample inputs (RSZ-0064). With setup
       repaired first and hold after it in rounds, with the library's hold
       buffers, the same placement ends with hold met (+19.3 / +8.1 ps at
       SS / FF, 15,890 buffers) and setup at -64.5 ps; top r10, built with
       it, ends at -46.7 ps with hold at +27.4 / +5.0 ps (13,744 buffers).
       The global route
       reached no overflow with 50 iterations, and -49.9 ps before repair
       with the resistance-aware layer assignment (stock assignment -151.8
       ps after repair_design). A timing ECO stage on the extracted routed
       database follows the detailed route; on the tile, routing only the
       changed nets over the kept wires failed (985,841 violations at 30% of
       the first pass), so it routes every signal net again. The router's
       full passes at the top, the ECO at the top and a routed top's
       sign-off have not finished.
   * - C7
     - The top is placed and routed with the placed tile's abstract, while
       sign-off reads the routed tile's, so ``macros`` fails.
     - Synthesis alone takes the placed tile's views. From the database on,
       the top takes the routed tile's abstract and timing views, and the
       whole top is rebuilt when their content changes.
     - Top r8 is floorplanned and placed on tile route r3's abstract.
       ``macros`` has not run on it.
   * - C8
     - The top's floorplan rules fail on utilization (26.4%) and on the
       missing blockage around the band's macros.
     - Utilization is counted against the rows, where cells can stand, and
       the specification derives the band's rule from its routing. The rows
       stop 2.16 um from each band macro's sides and 1.08 um from its ends.
       Placement blockages there made global placement diverge inside the
       column regions (GPL-0305), because it counted them twice. ``make
       signoff`` runs the rules at both levels.
     - ``make top-check`` on top r8's placement: 34.1% of the rows, no row in
       a macro's keep-out, and every other rule passes; the break run with a
       row against a macro fails.
   * - C9
     - One INVx2 in the tile drives 16 loads at 327 ps against 320 ps at SS.
     - repair_design keeps a 20% slew and a 10% capacitance margin after
       placement and on the global route. The tile's tree uses LVT buffers,
       which shortens its insertion delay.
     - Tile route r3: no pin over the slow corner's limit in sign-off's
       ``electrical``, and a whole ``signoff run`` of the tile.
   * - C10
     - Two clock nets of top r7 lie on reserved M7 tracks (9 shapes), left
       by the router's pass 0.
     - The router's full passes, which treat the tracks' obstructions as
       shorts to clear.
     - No full detailed route of the top has run yet, so this item stays
       open.
   * - C11
     - The top has no power or drop figure, because the workload's activity
       failed on r6's netlist. The tile's flow read 1.09 to 2.29% of static
       drop where sign-off passed its 0.5% share.
     - The SRAM clock fix of top r7 lets the workload's activity run on
       the final netlist. The tile's run record compares the flow's drop
       model with sign-off's.
     - ``signoff run --only power,ir`` on top r7: 138.2 mW without the
       tiles (their views carry no power), static drop 0.96% (VDD) and
       1.06% (VSS) with the tiles' current left out. Tile route r3's record
       gives the flow's 1.26% against sign-off's 0.21% and the inputs of
       each. No closed top exists yet.
   * - C12
     - The routed top is at 23.5% SLVT before any setup repair, against the
       25% cap.
     - The tree takes LVT buffers except on the tiles' trunk, and once
       placed every cell with 30 ps of setup slack to spare goes back to LVT
       or RVT (``vt_recovery.tcl``), so that the repairs add SLVT only where a
       path needs it.
     - Top r8's placement: SLVT 25.5% to 19.3%, no timing figure worse in
       either mode at SS or FF. The scripted tree on r7's placement left
       SLVT at 20.4% of cells (stock tree 23.5%). Top r9 and r10: SLVT
       26.3% to 9.2% after the placement recovery, which now judges setup
       only, since hold on ideal clocks stalled it in r10.
   * - C13
     - CI takes about 32 minutes. The tile's ``ring_*`` port entry stood
       after the ``func`` entry named ``*``, which hid it.
     - The tile's flow stops at global placement, whose database the
       floorplan rules and ``--early`` read, and the tile chain, the model
       tests and each level's function checks run side by side. The
       ``ring_*`` entry now stands first.
     - The committed ``.ci/run`` passed all 9 steps in 15 minutes on this
       machine (commit ac95986) while the top was being routed beside it.
   * - C14
     - The synchronized core reset crossed the band in one cycle from the
       synchronizer into the reset logic of every unit. A placement probe
       gave -225.4 ps at SS on that path to the packer.
     - The synchronizer drives 25 kept copy registers: one for each band
       unit, one per column for the packer, the column stores and the commit
       registers, and one per decision store. Each unit's reset logic is fed
       by its own copy, so the path across the band runs from register to
       register. The band enters and leaves reset one edge later, at the
       fourth edge of ``rst_n``.
     - Top bench 12 of 12, coverage 100% of lines and branches, and the
       reset X-check with outputs known from the fourth cycle. No placement
       has run on the copies yet.
   * - C15
     - The canceller's input-register valid at the west end fed the output
       buffer's skip counter at the east end in one cycle. Placement of the
       top read -187.0 ps at SS from ``u_canceller/stage_valid[0]`` to
       ``u_output/skipped[1]``, with about 640 ps in repeaters.
     - The output buffer registers the valid again on its own side, kept in
       synthesis, and runs one cycle behind the canceller. Its skip counter
       takes the band's reset one edge later and both taps are one stage
       shorter, while the mask stays at 306 cycles, so no port changes. RTL
       assertions hold the copy and the delayed reset equal to their sources
       one cycle earlier. Icarus has no ``$past``, so the reset X-check runs
       without them.
     - Top bench 12 of 12, ``test=resets`` at seeds 1 to 8, ``test=handshake``
       at seeds 1, 2, 3, 5 and 7 and at seeds 4 and 9 with a 5 ns ``clk``,
       and ``test=workload`` and ``test=resets`` from a random start at seeds
       1 to 3. A side-by-side simulation of the old and new buffer (five
       seeds of 200,000 cycles, resets of 16 to 40 cycles) gives the same
       outputs in every cycle. With 16-cycle resets every mask from 302 to
       311 cycles does, so 306 leaves 4 and 5 cycles. Coverage 100% of lines
       and branches, mutants 26 of 30 and 17 of 20 as before, the reset
       X-check passes and its one-cycle break fails. Each assertion fails on
       a copy broken on purpose. No placement has run on it.
   * - C16
     - Placement of the top read -201.1 ps at SS from a history tap's valid
       register (``u_canceller/u_tap1/lane_low_valid``) to the canceller's
       output register (``out_sample[593]``). Each tap's two valid registers
       and the four weight registers (w and 3w of each tap) drove all 100
       lanes, each lane through 12 gates of tap term, sum and saturation. In
       a synthesis of the canceller alone that register has 139 loads and
       the weight bits 100 to 206.
     - Each group of ten lanes takes both taps' valid bits and w and 3w from
       copies of its own (40 valid and 280 weight registers in place of 4
       and 32), kept in synthesis, so that no copy drives more than about 20
       loads. RTL assertions hold every copy equal to its source one cycle
       earlier. Icarus has no ``$past``, so the reset X-check runs without
       them.
     - The canceller alone, synthesized on the RVT cells and timed at SS
       without wires: from the valid copies to the output registers +154 ps
       at worst (single registers +137 to -55 ps), from the weight copies
       +233 ps (-67 to -370 ps), and from the per-lane level registers, which
       feed the same gates, +240 ps; 292 more flops. A side-by-side
       simulation of the old and new canceller with the settings changed at
       random gives the same outputs (eight seeds of 200,000 cycles). Top
       bench 12 of 12 and the runs of C15, and ``test=delays``, ``commit`` and
       ``gaps`` from a random start. Coverage 100% of lines and branches,
       mutants 26 of 30 and 17 of 20 as before, and four faults placed by
       hand in one group's copies fail the bench. The reset X-check passes and
       its break fails. Each assertion fails on a copy broken on purpose. No
       placement has run on it.
   * - C17
     - A placement of the top with commit 1a9bd09's RTL (SS, ideal clocks)
       was bound by the four column schedulers, with 746, 560, 476 and 393
       failing endpoints and -272.8, -188.4, -176.2 and -121.2 ps at worst in
       columns 0 to 3. The worst path ran from column 0's ``stage_south[2]``
       through 21 gates and 4 wire buffers (140 ps), by way of the tile
       limit, an engine's grant (24 loads) and the OR of the 28 engines'
       missed reads, into ``underrun``. Other paths ended in the engines'
       counts, macros and lines, or ran from an engine's count through stage
       1 to ``stage_ahead``. Each cycle carried stage 2 and the engines'
       update, or the count comparators and stage 1.
     - Stage 2 ends at one register per engine, and the engine's registers
       hold its state without the grant of the cycle before. Stage 1 reads
       the state after the grant through one multiplexer, from values
       registered beside the held state (the count's thresholds, the
       engine's eligibility and its macro after a grant). Each engine
       registers its own bit of the tile's release, and the overflow and
       underrun are gathered from registers with a short term after the
       grants. Stage 1 reads the grant register through a copy kept in
       synthesis. No port changes in any cycle. RTL assertions hold the copy
       and the release bits equal to their sources, and the derived
       registers equal to what the held state gives.
     - The scheduler alone, synthesized with the flow's ABC script on the
       RVT cells and timed at SS without wires: worst slack from +80.6 to
       +242.7 ps, longest path from 24 to 20 cells (583 endpoints at 19
       cells or more before, 8 after), 1,217 to 1,903 flops and 16,722 to
       19,880 cells. A side-by-side simulation of the old and new scheduler
       (16 seeds of 200,000 cycles each for arbitrary inputs, paced blocks
       and blocks at the port limit, with random resets) gives the same
       outputs in every cycle. Top bench 12 of 12, ``test=workload`` and
       ``test=resets`` at seeds 1 to 3 and ``test=delays``, ``commit`` and
       ``gaps`` from a random start, coverage 100% of lines and branches,
       mutants 17 of 20 in control logic as before but 25 of 30 over all
       modules (see Mutant survivors), the reset X-check passes and its
       break fails. Each assertion fails on a register broken on purpose,
       and the bench fails on a broken copy. No placement has run on it.
   * - C18
     - In the top's tree stage on commit 1a9bd09 (SS, propagated clocks,
       placement parasitics) the setup repair took the worst slack from
       -307.6 ps to -88.5 ps and then stalled for thousands of moves at
       ``u_config/flags[1]$_SDFF_PP0_/D``. Each sticky flag at the west end
       (x about 86 um) took the OR of 12 or 16 event registers spread over
       the whole band (the column stores, the decision stores and the
       registers beside the tiles) in one cycle. A source 550 um away costs
       about 640 ps of repeaters at SS, as the canceller's ``accepted`` did
       in C15.
     - Each event is registered beside its column, which ORs the events of
       the column store and of its two tiles and decision stores, and again
       by a band register that ORs the four columns. The band register joins
       column 2's placement region, whose west edge lies near the middle of
       the band, so no hop spans much more than 300 um. A flag takes an
       event at the third edge after its source register, two edges later
       than before, and a new event still wins over a clear at the same
       edge. The two stages have no reset, since the band's and the tiles'
       resets clear every source at least eight cycles before the flags
       leave reset. RTL assertions hold each stage equal to its sources one
       cycle earlier. Icarus has no ``$past``, so the reset X-check runs
       without them.
     - A proof in Yosys (``tests/test_flag_events.py``) of the top's flag
       path, with every unit and tile reduced to its ports and their outputs
       free, and the ring on the core clock so that a clearing commit can
       come in any cycle. From any state, each flag is 0 in reset and
       otherwise its former value, less the commit's clear, OR its sources
       three edges earlier (k-induction at depth 6, which also proves the
       top's own assertions). Covers reach a one-cycle
       event that meets the commit clearing its flag, and column 3's
       underrun setting a flag, after resets of minimum length. The proof
       fails on a column register that drops a tile, a band register that
       drops a column, a path without the band register and a clear that
       wins over an event, and the top's assertions fail on the first two.
       Top bench 12 of 12, and ``test=workload`` and ``test=resets`` from a
       random start at seeds 1 to 3. Coverage 100% of lines and branches,
       mutants 26 of 30 and 17 of 20 with the same survivors as before (a
       column register inverted, drawn this time, fails ``test=ring``). The
       reset X-check passes and its break fails. The bench never raises an
       event, since each source is an RTL assertion failure or a case that
       the model runs never reach, so the stages' assertions see only zeros
       in its runs. No placement has run on it, and the region script's new
       names are not yet checked against a synthesized netlist.
   * - C19
     - Top r12's global route left 244 overflow, 121 of them vertical in
       the channel between the band's north edge and tile 2, under the
       tile's control pins and beside its decision port, where most nets
       named were the decision stores' and the merge bus's. Column 2 held
       530 um2 of cells there, columns 1 and 3 349 and 302 um2, and about a
       third of tile 6's decision store had been placed by tile 2's, at the
       opposite edge from its own macro. The merge bus ran through the
       eight stores in one chain (tiles 0, 4, 1, 5, 2, 6, 3, 7), so each
       south store sat between two north stores and was pulled to the north
       edge, and the output buffer took an OR of eight stores in one cycle.
     - The bus runs in two chains, through the north stores (tiles 0 to 3)
       and through the south stores (tiles 4 to 7), and the output buffer
       takes the OR of both ends. Each store's neighbours in its chain sit
       at its own edge of the band, and the deepest chain is four stores.
       No port, store or cycle changes: each lane is still the OR of every
       store's selected word.
     - Top bench 16 of 16 items, coverage 3 of 3 items, mutants 25 of 30
       and 17 of 20 with the same survivors (``signoff run --only
       lock,design,bench,coverage,mutants`` at four threads). With the
       south chain left out of the OR on purpose, every one of the 12 bench
       runs fails (first at output word 8, tile 4's decisions). In top
       r14's global route (also at the new target density of 0.68) the
       overflow beside tile 2's decision store (x = 440 to 520 um, from
       y = 240 um) was 20 and 4 after 10 and 20 extra iterations, against
       138 and 77 in r12, while the middle of column 2 (x = 400 to 480 um,
       y = 160 to 240 um) rose from 12 and 0 to 297 and 53, which the denser
       placement may explain and no run has separated.
   * - C20
     - Placement of the top before its Vt recovery (the RTL of commit
       f2cd027 with the merge bus's two chains) read -182.4 ps at SS from a
       history tap's lane offset register
       (``u_canceller/u_tap1/window_shift[6]``) through five repeaters and a
       BUFx12f fanout tree, about 200 ps, to the tap's level register
       (``lane_level[5]``). ``u_tap2`` failed the same way at -129.6 ps. Each
       bit of ``window_shift`` selected one step of the 400-bit window
       shifter, and in a synthesis of the tap alone had 205 to 256 loads.
     - Every step of the shifter is cut into ten slices of 40 bits, and each
       slice takes its select from a copy of the lane offset of its own,
       loaded from the same stage on the same edge as ``window_shift`` and
       kept in synthesis. Copies whose slice reaches no lane are removed,
       which leaves 45 in each tap with 40 loads each (50 at most) in a
       synthesis of the tap alone. ``window_shift`` is kept as well and
       feeds only the lane valid codes (3 to 5 loads), since synthesis had
       otherwise merged it into a copy. One RTL assertion per slice holds
       its copies equal to the lane offset one cycle earlier. Icarus has no
       ``$past``, so the reset X-check runs without it.
     - A SAT miter in Yosys proves the new shifter, with every copy equal to
       ``window_shift``, equal to the old one. Top bench 16 of 16 items,
       coverage 3 of 3 items, mutants 25 of 30 and 17 of 20 with the same
       survivors as before and none drawn in the copies (``signoff run
       --only lock,design,bench,coverage,mutants`` at four threads).
       ``test=workload``, ``resets``, ``delays`` and ``commit`` pass from a
       random start at seeds 1 to 3. With one copy bit of each slice taken a
       cycle late, every slice's assertion in both taps fails in
       ``test=delays``. A slice's r[0] copy stuck at 0 fails 7 of the 12
       bench runs without the assertions, but slice 7's r[6] copy taken a
       cycle late passes all 12, so only the assertion catches a late copy.
       The reset X-check passes and its break fails, and pytest passes (22
       tests). Top r17 places it with the taps at -13.5 ps at worst (r16
       -182.4 ps). After its tree stage no shifter path is among the ten worst
       at SS, where a tap's register-file address reads -1.3 ps.
   * - C21
     - The placement of top r16 before its Vt recovery (SS, ideal clocks,
       placement estimate) read -104.1 ps in the output buffer, with 157
       failing endpoints (TNS -3,556.7 ps). The worst path ran from the
       buffer's select register (``u_output/select[6]``) through an inverter
       and a BUFx12f with 24 loads, about 230 ps, to tile 0's decision store,
       then along the north merge chain through stores 0 to 3 and the OR of
       both chains, and through six cells of the rotation and alignment to
       ``dec_data[11]``. The stores lie under their tiles, up to about 600 um
       west of the buffer at the band's east end, so the select crossed the
       band westward and the merge bus crossed it back in the same cycle.
     - Each decision store registers its own seven select bits beside
       itself, on the edge that loaded the buffer's select register, and the
       buffer drives their next value (from ``first_word`` and
       ``first_tile``), which has a whole cycle to cross the band. Nothing
       else read the buffer's select register, and it is removed. No port,
       store or output cycle changes. The copies take different inputs, and
       in a synthesis of the buffer with the eight stores (generic cells,
       flattened) all 56 stay apart without keep and drive 64 gates each, as
       the buffer's bits did, so they are not marked keep. One RTL assertion
       in each store holds its copy equal to the buffer's next select one
       cycle earlier, once a reset has been seen. Icarus has no ``$past``,
       so the reset X-check runs without it.
     - Top bench 16 of 16 items, coverage 3 of 3 items, mutants 25 of 30
       and 17 of 20 with the same survivors as before and none drawn in the
       copies or the next select (``signoff run --only
       lock,design,bench,coverage,mutants`` at four threads).
       ``test=workload``, ``resets``, ``delays`` and ``commit`` pass from a
       random start at seeds 1 to 3. With store 2's copy taken a cycle late,
       its assertion fails in all 12 bench runs. Without that assertion the
       bench alone fails 10 of the 12 runs, 9 of them first at output word
       24, and only the two handshake runs pass. Store 0's copy late fails
       the same 10 runs, and store 7's all 12. The reset X-check passes and
       its break fails, and pytest passes (22 tests). Top r18 (4 threads)
       places it at -83.4 ps with no failing endpoint in the output buffer
       (r17 without it: 101 endpoints, -65.3 ps), and its tree stage ends at
       -2.6 ps of setup at SS, where the output buffer's worst path from a
       store's select copy reads -0.6 ps. The scan chains now run through
       the copies, and two shift paths from a north store's copy into a
       south store's prefetch registers miss hold at FF by up to 6.2 ps
       after the tree stage's three hold rounds.
   * - C22
     - Top r18's global route ended with no overflow, but on its own
       parasitics it read -1,159.9 ps of setup and -260.7 ps of hold at SS,
       where the placement estimate of the same database read -0.3 and
       +7.0 ps. The route had cleared its overflow by detours: 526 nets
       with guides longer than twice their pins' half-perimeter plus 20 um,
       nearly all in the band's middle at the x of a column's first pin
       channel, where the cells were packed to 0.75 to 0.84 of the rows.
       The worst path's write data net, 21.6 by 28.4 um, ran west to
       x = 401 um and back (46.8 fF against 9.2 fF estimated), and a gated
       clock leaf in column 2 carried 71.9 fF. The detailed router follows
       the guides, so the route's timing would have been the layout's.
     - The global route takes the layer adjustment that its GRT-0704
       message named, 19% in place of the platform's 25% (set in the hook
       before the route). The hook after the route counts the detours and
       writes where they lie, so that a route without overflow is judged
       by its wires as well. A lower target density for the placement
       (0.60, top r19) was tried as well and is not taken.
     - r18's tree stage routed again at 19%: 14 extra iterations instead of
       31, 139 detours (13,575 um beyond the half-perimeters, against
       63,233 um), -34.8 ps of setup at SS and hold +6.2 / -7.6 ps at SS /
       FF on the route's parasitics. Top r19 at 19% and a density of 0.60:
       128 detours and -34.9 ps, but placed at -128.1 ps against r18's
       -83.4 ps. The detour count matches a separate reading of r18's guide
       file (526 nets, 63,233 um), and it stops on a database without a
       route (FLW-0994).
   * - C23
     - The detailed route of top r20 went from 174,898 violations after
       pass 0 to 17,855 after pass 5, about five times r9's pace from pass
       3 on, and 11,410 of those left lay in the middle of column 2 (x = 420
       to 460 um), where the rows held 92.7% cells after the tree. 645 hold
       buffers lay there, all on scan flops' SI pins. Over the top, 10,597
       of the 12,385 hold buffers fed SI pins: the chains are stitched by
       place before the tree, and 11,106 of the 30,505 links between flops
       on different clock leaves took a buffer, against 93 of the 8,603
       links inside one leaf.
     - Once the tree stands and before any repair, each chain is stitched
       again leaf by leaf (the leaves in the order in which the chain first
       reached them, in a leaf the nearest flop next), keeping its flops,
       its first and last flop and its ports.
     - On r20's tree-stage database the step cut the chains' changes of
       leaf from 30,505 to 5,651 and lengthened the scan links from 103,875
       to 153,956 um, every chain keeping its 39,116 flops; it stops on a
       chain made to fork (FLW-0938). Top r21 ran the tree stage with it
       on r20's placement (``runs/top_r21.rst``); that run also removed
       about 1,700 of the tree's dummy loads, since the step then swept
       every buffer without a load, and the step now looks only at nets
       that lost an SI pin (all 3,922 dummy loads kept on r20's tree
       stage). r21's tree stage ran again with the mended step: 4,402 hold
       buffers in one round (r20: 12,385 in three), hold met with its
       margin on its own view, every dummy load kept, and the scan shift
       check's trace finds all 39,116 flops on complete chains. Its global
       route is no better than r20's (222 detours against 145, -56.3 ps
       against -33.4 ps at WC), and column 2's middle still holds 87.8%
       cells. Its detailed route had 187,766 and 88,681 violations after
       passes 0 and 1, about 15% more than r20's: the step removes the SI
       hold buffers, but the crowding is the column stores' own logic (76
       to 80% of the middles of columns 1 to 3 after placement, 82 to 88%
       after the tree, ``runs/top_r21.rst``). The last global placement
       now puts a partial blockage (85% maximum density) over each
       store's core and takes it off afterwards (commit dd70bd5); top r22
       holds the four boxes at 54 to 63% placed and 57 to 71% after the
       tree, and its global route has 25 detours (r21 222) after 10 extra
       iterations, at -67.1 ps of setup at WC. Its detailed route left
       134,857 violations after pass 0 (r20 174,898, r21 187,766)
       and 41,490 after pass 1 (r20 77,222, r21 88,681)
       (``runs/top_r22.rst``). C23 stays open until a route of
       a spread placement ends.
   * - C24
     - From power-up, with both resets at their minimum lengths, the core
       could commit the ring's unreset request and hold registers. The ring
       reset clears the request only at its third ``ring_clk`` edge, up to
       30 ns after ``ring_rst_n`` falls at 10 ns, and the core wakes 8
       cycles after the band leaves reset, about 26 ns after ``rst_n``
       falls. w1, w2, D1, D2 and every tile's levels then took the hold
       registers, with no flag, until the next load.
     - The core reads ``ring_rst_n`` through two flops of its own
       (``u_ring_reset_core_sync``) and takes no request while it is low
       (commit a80a030).
     - Top bench run ``test=resets``, which now begins with both resets
       from time zero at their minimum lengths and then over a load that
       the core has not taken, at ring periods of 10, 30, 100 and 1.882 ns,
       with the ring released first and with the ring reset alone. It fails
       on the RTL before the change (1,264 errors) and passes after. The
       reset X-check also starts the top from a power-up request of 1 and
       fails on an unknown commit.
   * - C25
     - After a delay change committed while no word flowed, the first word
       with the new q took level 0 on lanes i < r of that tap however long
       after the commit it came, because the tap dropped its kept word
       instead of reading word t-q-1 at the new q. Blocks outside the
       commit window then missed a reflection term.
     - A cycle without a word that sees a new q marks a refill, and the
       next such cycle reads word t-q-1 at the new q (commit a80a030). Only
       a first word accepted within two cycles of the commit edge, inside
       the window, still takes level 0 there.
     - Top bench run ``test=commit``, which now ends with six delay changes
       committed in pauses, each first word 30 cycles after its load with a
       block starting in it. It fails on the RTL before the change, at all
       six and at the run's earlier gap case, and passes after. The bench's
       reference takes the full reflection in every checked word.
   * - CR1
     - "The pulse has left the last band register" can be read as a test of
       the registers beside the tiles, which would bring the die-wide path
       back into the acknowledge, and it leaves no cycle of margin.
     - The configuration segment counts the edges itself, and the
       acknowledge falls no earlier than E+5, one cycle after the tiles copy.
     - The acknowledge assertion fails on a copy whose acknowledge may fall
       at E+3, in the handshake run at a 5 ns ``clk``.
   * - CR2
     - The packer and column stages could be read as the control arriving a
       cycle after the data, and the text named only the rotation.
     - The word register and each store's control register load on the same
       edge. The control fields (rotation, group 10 select, zero flag) are
       listed, and the landed data is compared in cycles with a valid bit.
     - The side-by-side simulation of C2, which compares the landed data in
       every cycle.
   * - CR3
     - With ``ring_clk`` much faster than ``clk``, a ring reset can clear a
       request that the core still commits, and the ring may accept the next
       load before that commit reaches the tiles.
     - The ``ring_clk`` period must be at least twice the ``clk`` period
       (the ring runs at 10 ns). This case was already open before the
       change.
     - No run exercises a faster ring. The bench's slowest clock keeps the
       ratio at two.
   * - CR4
     - R1's bench runs do not show that a hold register stays still while
       the tiles copy it, and no run takes the slowest allowed clock.
     - An assertion in ``test=handshake`` on every commit, and a handshake
       run with the ``clk`` period at half the ring's.
     - ``test=handshake +seed=9 +period_ns=5``, which replaced the run at
       seed 8 because the bench takes at most 12 runs. The handshake test
       now resets the core at every cycle of a handshake, which covers the
       offsets that seed 8 gave.
   * - CR5
     - The packer text still said that it keeps the whole previous word.
     - It keeps lanes 92 to 99.
     - Reading of the specification.
   * - CR6
     - The cycle across the band used to carry only wire, and now carries
       the rotator too.
     - The Column store section gives the budget (the wire and seven to nine
       multiplexer levels).
     - Placed timing of the next top run.
   * - CR7
     - The size paragraph read as a limit already broken, and did not count
       the two added rotators.
     - The limit, the check's 1.5 factor and the band's count after the
       change (202,545 cells at synthesis) are stated.
     - Sign-off's ``size`` on the next top run.
   * - CR8
     - The commit step left out which column register feeds which tiles,
       the reset of the new registers, and when a pending request reaches
       the tiles after ``rst_n``.
     - Stated in the Commit and Resets sections.
     - Top bench reset and handshake runs.
   * - CR9
     - The tiles' ``rst_n`` is one register that drives all eight tiles, as
       ``cfg_commit`` did.
     - It takes the same three-register path, and the tiles leave reset
       four cycles after the band.
     - Top bench reset runs and the four-state reset check.
   * - CR10
     - The bench failed the RTL from before the copies only by chance. The
       junk on ``rx_valid`` in the last cycle that the core must ignore was
       a random bit, and that edge is the only one at which the two RTLs
       differ.
     - After a 16-cycle core reset the bench always drives ``rx_valid`` with
       junk data in that cycle.
     - ``test=resets`` at seeds 1 to 8 fails both minimum-length cases on
       the RTL from before the copies, and passes on the current RTL.
   * - CR11
     - From a random start (``+verilator+rand+reset+2``) the bench stopped
       at time 0 on the copies' assertion, and the tile commit, column store
       and decision store assertions could fire there too.
     - The top's checks wait for the first edge, or for two when they look
       back, and the checks inside units wait for a reset.
     - ``test=workload`` and ``test=resets`` from a random start at seeds 1
       to 3. A copy broken on purpose still fails there.
   * - CR12
     - The assertion compared only the copies with each other, so a unit
       fed from another register, or one that delayed its reset, passed it.
     - The check compares the reset that each unit takes, at its port or in
       its register's reset term, with the band's.
     - It fails on the canceller fed from a column's tile reset register (a
       cycle late), on column store 2 fed from the synchronizer (a cycle
       early) and on decision store 5's copy taken from the band register.
   * - CR13
     - The reset X-check was built without the RTL's assertions and no
       longer failed on one that fired, which turned off every assertion in
       four-state simulation and not only those that Icarus cannot build.
     - Only the assertions that use ``$past`` are left out under Icarus, 15
       of the RTL's 32 (in the configuration segment, the canceller and its
       history taps, the packer, the decision stores, the output buffer and
       the top), and any assertion error fails the check again.
     - ``make reset-xcheck`` passes and fails on a broken copy, and
       ``make reset-xcheck-break`` fails.
   * - CR14
     - The Resets section said that no reset net crosses the band, though
       the synchronizer's output still reaches 25 copies along it. The
       packer's row left out the block base and bank, the Buffer band
       section left out the copies, and nothing said that an edge of the
       asynchronous ``rst_n`` can be counted one later.
     - Reworded and completed in the Resets and Buffer band sections.
     - Reading of the specification.
   * - CR15
     - The handshake runs reset the core for about 23 cycles and the ring
       for 6 ring cycles, not at the minimum lengths.
     - Both resets in the handshake runs are at their minimum lengths, 16
       ``clk`` and 4 ``ring_clk`` cycles.
     - ``test=handshake +seed=5`` and ``test=handshake +seed=9
       +period_ns=5``.
   * - CR16
     - The column regions for global placement took none of the new copy
       registers, which were free to drift away from the units they reset.
     - Each column's copies and those of its two decision stores join the
       column's region by their flops' names.
     - No placement has run on it.
   * - CR17
     - From a random start (``+verilator+rand+reset+2``), 24 of 200 seeds of
       ``test=resets`` stopped at the third ``clk`` edge, before the reset
       had reached the band. Twenty-one stopped on the tile commit check in
       ``mlse_top``: Verilator 5.046 builds one ``$past`` register for the
       per-tile wire ``commit_reset`` and samples column 0's copy for every
       tile, so tiles 1 to 3 and 5 to 7 were checked against the wrong
       reset. Three stopped on the column store's block base parity check,
       whose ``reset_seen`` took a random 1 in the reset copy for a reset.
       The design was right in every case traced. The decision store,
       configuration segment, output buffer, canceller and packer guarded
       their checks the same way.
     - The tile commit check reads ``$past(~commit_rst_n[x % 4])``, and in
       all six units a reset enables the checks only once it has lasted
       eight edges. A random start fakes a shorter one, and ``rst_n`` lasts
       at least 16 cycles. The count is cleared by an unknown reset, so the
       reset X-check keeps every check that does not use ``$past``.
     - From a random start, ``test=resets`` and ``test=workload`` at seeds
       1 to 200 and the other ten bench runs at seeds 1 to 40 pass. With
       tile 5's commit a cycle late or column 2's bank bit inverted, the
       intended check fails. The listed bench runs start from zero, so
       neither the bench nor CI runs from a random start.
