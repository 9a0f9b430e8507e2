=====================================
Aljezur-MLSE detector: specification
=====================================

Aljezur-MLSE is the maximum-likelihood sequence detector of one 200G PAM4
receive lane. Each core cycle it takes 100 equalized 6-bit samples and 100
tentative decisions from the feed-forward equalizer, cancels two reflections,
cuts the stream into overlapping blocks, decides each block with a 4-state
Viterbi engine and returns 100 final decisions to the FEC decoder. It is built
on ASAP7 at 1.0625 GHz (941 ps) as eight hardened detector tiles
(``mlse_tile``) around a buffer band (``mlse_top``) that holds 40 SRAM macros.

This document is the specification that the RTL, the reference model
(``model/mlse_model.py``) and the testbenches are written from. The port and
register tables are in the interface note. Where this document and the RTL
differ, the RTL is wrong.

Stream and numbering
====================

The input stream is the sequence of words accepted at the west edge. A word is
accepted in a cycle where ``rx_valid`` is 1 and the core is out of reset. Word
t is the t-th accepted word since the end of the core reset, counting from 0,
and lane i of word t carries symbol n = 100t + i. A gap in ``rx_valid`` is a
pause, never a break, so symbol numbers continue across it.

* The sample of symbol n is ``rx_sample[6i+5:6i]`` in two's complement.
* Its tentative decision is the code ``rx_tent[2i+1:2i]``.
* A code c stands for the PAM4 level 2c-3 (0 is -3, 3 is +3).
* The same lane order and code are used on ``dec_data``.

Samples and decisions of negative symbol numbers are taken as 0 (sample 0,
level 0), so the first block after a core reset is well defined.

Reflection canceller
====================

Each sample is corrected by two floating taps::

    y(n) = sat6( floor( (8*x(n) - w1*a1(n) - w2*a2(n) + 4) / 8 ) )

* x(n) is the input sample and y(n) the corrected one, both 6-bit signed.
* a1(n) is the level of the tentative decision of symbol n-D1, and a2(n) that
  of symbol n-D2. The level is 0 when that symbol number is negative.
* w1 and w2 are 6-bit signed weights in eighths of an LSB (-32 to +31).
* D1 and D2 are 12-bit delays. The specified range is 32 to 4,095 UI. The
  formula holds for any value that leaves the history window below, and the
  RTL checks nothing at a smaller value.
* sat6 clips to -32 and +31, and the floor rounds half up, because of the +4.

The settings w1, w2, D1 and D2 are sampled together when a word passes the
input register, and travel with the word. A word is therefore never corrected
with a mix of two settings.

History window
--------------

With q = floor(D/100) and r = D mod 100, lane i of word t needs word t-q at
lane i-r when i >= r, and word t-q-1 at lane 100+i-r otherwise. Each tap has
four 64x64 two-port macros side by side (200 of their 256 bits used). Word t
is written at address t mod 64 as it leaves the input register, and on the
same clock edge the tap reads word t-q, so the macros serve every q >= 1 and
a read never meets the write address (q+1 <= 41 < 64). For q = 0, word t
comes from a held register. The previous read is kept as word t-q-1.

After a change of delay, the kept word belongs to the old q. In a cycle with
no accepted word, a tap that sees a q other than its kept word's marks a
refill, and in the next such cycle it reads word t-q-1 at the new q, where t
is the next word. The refill therefore needs two cycles without a word after
the new delay reaches the tap. A word whose q differs from the kept word's
still takes level 0 on lanes i < r of that tap. Only the first word with the
new q can, and only when it is accepted in the first or second cycle after
the commit edge, inside the commit window (see Window after a commit).

Block cutting
=============

Block k covers symbols 224k-12 to 224k+235 as trellis steps 0 to 247. Steps 12
to 235 are decided, so block k decides symbols 224k to 224k+223 and every
symbol is decided by exactly one block. Consecutive blocks share 24 samples.

* Block k goes to tile k mod 8 and to engine floor(k/8) mod E of that tile.
* Block word w (0 to 24) holds steps 10w to 10w+9, sample j of the word at
  bits [6j+5:6j]. Word 24 holds steps 240 to 247 and has bits [59:48] at 0.
* Tiles 0 to 3 form the north row and tiles 4 to 7 the south row. Column
  c (0 to 3) serves tiles c and c+4 and receives blocks k with k mod 4 = c.

Detector engine
===============

The engine runs one trellis step per cycle. The state is the previous symbol
code, so there are four states, and the branch from state p into state c
expects level L[p][c], a 6-bit signed value from configuration.

For step s with corrected sample y:

#. Branch metric: BM[p][c] = min(|y - L[p][c]|, 31), 5 bits.
#. Candidates: cand[p][c] = (PM[p] + BM[p][c]) mod 128.
#. Select: the predecessor of c is the p with the smallest cand[p][c]. The
   lower p wins a tie. PM[c] becomes that candidate.
#. Survivor: SV[c] becomes SV[p][21:0] shifted left by one symbol with p in
   bits [1:0]. SV holds 12 codes, the oldest in bits [23:22].

Path metrics are 7-bit and compared modulo 128: a is smaller than b when
((a - b) mod 128) >= 64. They are all 0 before step 0. Every state reaches
every state, so after any step the four metrics lie within 31 of each other
and a candidate difference stays below 64, which keeps the comparison exact.

Decision rule
-------------

After step s (s from 24 to 247) the best state is the one with the smallest
metric, scanning states 0 to 3 and keeping the first minimum. The decision for
step s-12 is the oldest code SV[best][23:22] of its survivor. Step 12 is the
first decided step and step 235 the last.

The 224 decisions of a block are packed into seven 64-bit words. Decision d
(step d+12, symbol 224k+d) goes to word d div 32, bits [2e+1:2e] with
e = d mod 32. Word j is complete after step 32j+55.

Decision path and output
========================

Output word t holds the decisions of symbols 100t to 100t+99, in the lane
order of the input. Input word t+3 completes every block that output word t
needs, because block floor((100t+99)/224) ends at most at symbol 100t+334.

Output word t leaves on ``dec_data`` exactly ``L_OUT`` cycles after the cycle
in which input word t+3 was accepted, with ``dec_valid`` at 1. This holds with
or without gaps. With ``rx_valid`` high every cycle, ``dec_valid`` therefore
follows ``rx_valid`` by a fixed L = ``L_OUT`` cycles, three words behind.
``dec_data`` is 0 in every cycle where ``dec_valid`` is 0. The first three
accepted words after a core reset produce no output of their own.

If the decisions of an output word are not in the output buffer when the word
is due, the word leaves with whatever the buffer holds and the sticky flag
``late`` is set. The model runs show that this never happens in normal
operation.

Detector tile
=============

A tile holds E engines (E = 14), the word distributor, the decision collector
and its ring segment with the 16 expected levels. Every ``clk`` data input is
registered at the tile edge, and every ``clk`` data output leaves a register.

Word delivery
-------------

A sample word arrives at engine e in the cycle in which the tile's edge
register holds it with ``valid`` at 1 and ``eng`` equal to e. Word 0 of a
block carries ``first`` at 1. With word 0 arriving in cycle a:

* step s of the block uses sample s of the block, and the engine advances one
  step every cycle until step 247;
* word w (2 to 24) must arrive in a cycle from a+10(w-1) to a+10w-1, and word 1
  from a+1 to a+9;
* the next block's word 0 may arrive from cycle a+248 on;
* at most one word reaches an engine in a cycle. If both ports name the same
  engine in one cycle, the ``sw0`` word is taken and the ``sw1`` word is
  dropped. The band never does this.

A word that arrives outside its window is taken as the next word all the
same. A word with ``first`` at 1 that arrives before cycle a+248 is taken as
the running block's next word, and its ``first`` is ignored. A word without
``first`` that reaches an idle engine is held and discarded when the next
block starts, and a word whose ``eng`` is E or more is dropped. If the next word has not arrived when the engine needs it (the end of
cycle a+10w for word w), the engine goes on with the data it holds and the
tile pulses ``err_underrun`` for one cycle.

Decision collection
-------------------

A finished decision word waits in its engine until the collector takes it.
In each cycle where the registered ``dw_ready`` is 1, the collector takes the
word of the lowest-numbered engine that has one and presents it on ``dw_*``
in the next cycle, for exactly one cycle. So ``dw_valid`` can be 1 in cycle c
only if ``dw_ready`` was 1 at the port in cycle c-2. If an engine finishes a
word while its previous word is still waiting, the new word replaces it and
the tile pulses ``err_overrun``. The model runs show that the band's skid
buffer keeps ``dw_ready`` high often enough for this never to happen.

Clock gating
------------

Each engine runs behind its own clock gate (ICG, test enable on ``scan_en``).
The gate is open while the engine has a block, while a word for it is in the
edge register, while one of its decision words waits, and while the tile's
core reset is active. The last term lets the synchronous reset reach every
engine flop.

Configuration
=============

The ring runs from ``ring_in`` through the top segment (40 bits), then tile 0
to tile 7 (96 bits each), to ``ring_out``: 808 bits in all. Each segment is a
shift register on ``ring_clk``. On a rising edge with ``ring_en`` at 1 every
segment shifts towards ``ring_out`` by one bit, taking its bit 0 from the
segment before. So the first bit shifted in after 808 shifts sits in bit 95 of
tile 7, and bit 95 of tile 7 is on ``ring_out``.

Top segment
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - 5:0
     - w1, signed
     - 0
   * - 11:6
     - w2, signed
     - 0
   * - 23:12
     - D1
     - 32
   * - 35:24
     - D2
     - 64
   * - 39:36
     - status: overflow, underrun, late, refused (bit 36 to 39)
     - 0

Tile segment
------------

Level L[p][c] sits at bits [6(4p+c)+5 : 6(4p+c)] as a signed value. The reset
value of L[p][c] is 16c-24 for every p, the ideal PAM4 levels at a scale of 8.

Commit
------

A rising ``ring_clk`` edge with ``ring_load`` at 1 is a load. The load copies
every segment, as it stood before that edge's shift, into the segment's hold
register and opens the commit handshake in the top segment. One handshake
serves all nine segments:

#. The top raises a request in the ``ring_clk`` domain.
#. The core synchronizes the request with two flops. Once the core has been
   out of reset for 8 cycles, the top copies its hold register into w1, w2,
   D1 and D2 and raises the acknowledge. In the next cycle it sends a
   registered ``cfg_commit`` pulse towards the eight tiles.
#. The pulse passes two more band registers: column c's register, which
   feeds the registers beside tiles c and c+4, and then the register beside
   each tile. Every tile therefore receives it in the same cycle. Each tile
   registers it once more and copies its hold register into its levels in
   the next cycle. With the commit edge as E, the tiles' levels change at
   E+4, four cycles after the top's settings. The core reset clears the
   band's registers of the pulse's path, and each tile's reset clears its
   own.
#. The ring side synchronizes the acknowledge and drops the request. The core
   drops the acknowledge once it sees the request low, and no earlier than
   E+5, which the configuration segment counts for itself. The tiles have
   then copied their hold registers a cycle before any new load can be
   accepted. The handshake is closed once the ring side sees the
   acknowledge low.

A load while the handshake is open is refused by the whole ring, leaves every
hold register unchanged and sets the sticky flag ``refused``. The ring can
shift again at once after a load, because the hold registers keep the loaded
values.

While the core is out of reset, a load 1 to 5 ``ring_clk`` cycles after an
accepted load is refused, and one 8 or more cycles after it is accepted (6 or
more at 10 ns). A load accepted before the core can take it counts from the
edge at which the core takes it, 8 cycles after the band leaves reset. These
counts take every synchronizer's first flop to sample a settled input. A first
flop that samples its input as it changes can add a cycle of its own clock,
which below a ``ring_clk`` period of four ``clk`` periods can refuse a load up
to two cycles later.

The ``ring_clk`` period may be any value from twice the ``clk`` period up, 10
ns nominal. A ring reset clears the request while the core may still take it
for two or three ``clk`` cycles, and a faster ring could accept the next load
before that commit reaches the tiles. At twice the period or more, the ring
reset's minimum length already keeps the next load beyond E+4, so the hold of
the acknowledge to E+5 is a safeguard that no legal load reaches.

Window after a commit
---------------------

The settings change while data flows, so a commit has a window in which
decisions may follow either setting. Take T as the ``ring_clk`` edge that
samples the accepted load, and block k as the block that decides a symbol.

* The symbol follows the old settings if the input word that holds symbol
  224k+235 was accepted at least 300 ``clk`` cycles before T.
* It follows the new settings if the input word that holds symbol 224k-12 was
  accepted at least 8 ``clk`` cycles after T.
* Otherwise it may follow either, or a mix of the two within the block. The
  decisions are still valid codes and ``dec_valid`` keeps its timing.

A load still pending when ``rst_n`` ends counts from the edge at which the
core takes it, 8 cycles after the band leaves reset, in place of T.

Inside the window, the first word whose q changed may also take level 0 on
lanes i < r of that tap, in place of the term from word t-q-1 (see History
window). It does so only when it is accepted in the first or second cycle
after the commit edge, which always lies inside the window.

Status
------

In every ``ring_clk`` cycle with ``ring_en`` at 0, bits 39:36 of the top
segment take the sticky flags (after two-flop synchronizers for the three core
flags). An accepted load clears each flag whose status bit in the shift
register is 1: ``refused`` at the load edge, and the core flags when the core
takes the commit.

Each core flag collects the events below. Every event comes from a register
of its unit, or for a tile's outputs from the register beside the tile.

.. list-table::
   :header-rows: 1

   * - flag
     - events
   * - ``overflow``
     - a staged word lands on a full slot of a column store, or a decision
       word is lost to a decision store's full skid buffer
   * - ``underrun``
     - a column store misses a read deadline, or a tile pulses
       ``err_underrun``
   * - ``late``
     - a decision store's fetch finds its block late, or a tile pulses
       ``err_overrun``

The flags sit in the configuration segment at the west end of the band,
while the sources lie along the whole band. A source at the east end is
about 550 um away, which takes about 640 ps of repeaters at SS, and an OR of
12 or 16 sources and the flag's own logic do not fit beside that in a 941 ps
cycle. Each event is therefore registered twice on its way. A register
beside each column takes the events of the column store and of the column's
two tiles and decision stores. A band register takes the four columns and is
placed with column 2, at the west edge of the column's placement region near
the middle of the band. No hop then spans much more than 300 um, or about
350 ps of repeaters at SS.

A flag takes an event at the third edge after the edge that loads the event
into its source register, so three core cycles pass from the event register
to the flag. With the commit edge as E, the commit clears the
events that their sources took at E-4 or earlier. An event taken at E-3 or
later sets the flag, even one that lasts a single cycle, because a new event
wins over a clear at the same edge. The two event registers have no reset.
The band's reset copies and the tiles' own resets clear every source at
least eight cycles before the band leaves reset, so no event from before a
core reset sets a flag after it.

Resets
======

Each reset is asynchronous at its port, synchronized into its own domain by
two flops and then used as a synchronous reset. Only control state is reset.
The datapath, the memories and the ring shift and hold registers are not.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - clears every valid bit, counter and flag of the core, restores the
       reset values of w1, w2, D1, D2 and the levels, clears the acknowledge
       and restarts the stream at word 0. ``dec_valid`` is 0 from the fourth
       cycle of the reset until the first output word after it.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - clears the request and the ``refused`` flag. A load that the core has
       not yet taken is dropped. Core settings never change.

At power-up both resets are asserted. They may be asserted together, each at
its minimum length, and released in either order, with no overlap needed.

Cycle n of a core reset is the cycle after the n-th rising ``clk`` edge at
which ``rst_n`` is low. The edges after the reset are counted in the same way
from the first edge at which ``rst_n`` is high. The ring domain enters reset
at the third rising ``ring_clk`` edge at which ``ring_rst_n`` is low, and
takes ``ring_en`` and ``ring_load`` again from the third edge at which it is
high.

The request and hold registers start at any value, and at power-up the core
can be awake before the ring reset has cleared the request. The core
therefore reads ``ring_rst_n`` through two flops of its own and takes no
request while it is low. The port rises at least one ``ring_clk`` period
after the edge that clears the request, and the two paths into the core have
the same two flops, so the core sees the request low before it sees the ring
out of reset. In the other direction, the band's reset clears the acknowledge
and the core flags at the fourth ``clk`` edge of a power-up, before the ring's
synchronizers sample them for its first load.

The synchronized core reset drives nothing but the band's reset copies. Each
band unit takes its reset from a copy of its own, and a unit that spans the
band takes one copy per column. The synchronizer's output still fans out
along the band to the 25 copies, but that path now runs from register to
register with no logic between, where it used to run into the reset logic of
every unit. The copies are kept apart in synthesis and take the
synchronizer's output on the same edge, so every band unit enters and leaves
reset at the same edge. Only the output buffer's skip counter takes the reset
one edge later, in step with the buffer's own copy of the input valid. The
band enters reset at the fourth edge at which ``rst_n`` is low. It leaves
reset at the fourth edge at which ``rst_n`` is high, which is the first edge
that takes ``rx_valid``. Since ``rst_n`` is asynchronous, each of these edges
comes one later when ``rst_n`` changes inside the setup window of the
synchronizer's first flop.

.. list-table::
   :header-rows: 1

   * - copies
     - registers they reset
   * - 1
     - the configuration segment
   * - 1
     - the canceller
   * - 1
     - the packer's stream start
   * - 4
     - the packer's valid copy, cutter, block base (row and macro), bank and
       output register of each column
   * - 4
     - each column store with its scheduler
   * - 4
     - the commit registers of each column and of its two tiles
   * - 8
     - each decision store
   * - 1
     - the output buffer
   * - 1
     - the first register of the tiles' path

While a domain is in reset, its ports take no transfer: ``rx_valid`` is
ignored in the core, and ``ring_en`` and ``ring_load`` in the ring domain. A
request that is still pending when ``rst_n`` ends is taken 8 cycles after
the band leaves reset, so the held settings are applied. A core reset that
ends while the handshake is closing gives either the reset values or the held
values, but the same in the top and in all eight tiles.

Each tile's ``rst_n`` passes three registers on the commit pulse's path: its
copy in the band, column c's register and the register beside the tile. Each
tile synchronizes it again, so the tiles leave reset four cycles after the
band. These are timed paths like any other, since a tile times its ``rst_n``
port against its budget. A request that is pending when ``rst_n`` ends
reaches the tiles' levels 12 cycles after the band leaves reset. Scan
shifting does not reset anything. RTL assertions hold the first of these
registers equal to the synchronized reset one cycle earlier, and each of the
other two equal to the one before it one cycle earlier.

The ring shift and hold registers have no reset, so ``ring_out`` is unknown
after power-up until 808 bits have been shifted in. Every other output is
known from the fourth cycle of ``rst_n``.

Buffer band
===========

The band carries the stream from the west edge to the tiles and back to the
east edge. Every stage passes a valid bit with its data, so a gap travels as
a bubble. The units, in the order of the data, are the input register, the
reflection canceller, the block packer, the four column stores, the eight
decision stores and the output buffer. The configuration segment and the
reset synchronizers sit beside them. Each unit's copies of the core reset sit
with the unit, one in each column where the unit spans the band.

Input register and canceller
----------------------------

The input register takes ``rx_valid``, ``rx_sample`` and ``rx_tent`` and the
current settings. Its valid bit is 0 while the core is in reset. The canceller
writes each accepted word's tentative decisions into both taps' history
macros, forms a1 and a2 for all 100 lanes, and applies the formula of the
reflection canceller section. It hands the corrected 600-bit word to the
packer, and the word's valid bit one cycle earlier, so that the packer can
register the valid bit itself.

The lanes are served in ten groups of ten. Each group takes w and 3w of both
taps, and each tap's two lane valid bits (which clear the tap term, one for
lanes i >= r and one for lanes i < r), from registers of its own. One
register would otherwise drive the tap terms of all 100 lanes, each through
about a dozen gates of the lane's sum and saturation into the canceller's
output register. The copies are loaded on the same edge from the same stage,
hold equal values and are kept apart in synthesis. An RTL assertion holds
each equal to its source one cycle earlier. The canceller's latency and its
corrected word are unchanged.

Each tap aligns its history window to the lanes with a shifter of seven
steps, one for each bit of r. Every step is cut into ten slices of 40 bits
(20 symbols), and each slice takes its select from a copy of r of its own,
so that one register drives about 40 multiplexers instead of a whole step.
The copies are loaded on the same edge as the tap's r register, which now
feeds only the codes of the lane valid bits, and all of them are kept apart
in synthesis. Copies whose slice reaches no lane are removed, which leaves
45 in each tap. An RTL assertion holds each slice's copies equal to r one
cycle earlier.

Block packer
------------

The packer keeps lanes 92 to 99 of the previous corrected word, which are
all that a block word can take from it, and cuts every block word that the
newest word completes. A block
word is complete when its last sample has arrived (sample 9, or sample 7 for
word 24). The start phase of block k, (224k-12) mod 10, is one of 8, 2, 6, 0
and 4, so each block's words are ten-sample groups of the stream at a fixed
offset, and at most two blocks are open at once (k and k+1, in different
columns). In one cycle a column receives words of at most one block. The
packer gives column c, for the column's block j (block k = 4j+c):

* a valid bit for each word index w (0 to 24),
* the words in eleven 60-bit groups: word w (1 to 23) in group w mod 10, and
  words 0 and 24 in group 10, because two words of one cycle can share w mod
  10 at the edges of a block,
* the bank j mod 2,
* the base address 29j mod 1536, as its row (base div 6) and macro (base mod 6).

Each word is rotated by its block's start lane (224k-12) mod 100, always a
multiple of 4. A cutter follows the blocks of one parity. It keeps its
block's rotation and word count and decides, for every input word, which
words of the block it completes. Every column keeps its own copy of the
cutter of its parity (columns 0 and 2 the even blocks, columns 1 and 3 the
odd ones) and acts on every second block of it, so no control is shared
across the band. The two copies of a cutter always hold equal values and are
kept apart in synthesis. The valid bit of the input word is registered in
the packer too, once for each column and once for the kept lanes, so that
placement can put each copy beside the logic that reads it. A single valid
register in the canceller would drive all four columns across the band.
These five copies are also kept apart in synthesis. RTL assertions hold each
valid copy equal to the canceller's early valid one cycle earlier (0 after a
reset), and each cutter copy equal to the other copy of its parity at every
edge after the reset.

The packer registers the input word with the eight lanes that it keeps of
the previous one (648 bits) once and sends it to all four columns, beside
each column's valid bits, bank, base and rotation control. The kept lanes
are 0 until the first word is accepted.

The rotation itself is done in each column store. The store registers the
control of its own column's cutter on the same edge as the packer registers
the word. The control holds:

* the rotation R/4, from which the store decodes the lanes 90+P to 99 that
  come from the previous word (the splice),
* the group 10 select: word 0, the current word's raw lanes 92 to 99 for word
  24 (rotation 13 at its third stream word), or lanes 40 to 47 of the rotated
  word,
* a zero flag for the first word after reset, which clears group 10 (word 0
  of block 0).

The store splices and rotates the word and selects group 10 on the path into
its landing register. No control register then drives rotator inputs across
the band, and a guide that places each store under its tiles keeps each
rotator with its control. The landed data must equal the packer's former
output in every cycle. The band now has four rotators instead of two, but no
longer registers the rotated words in the packer (1,320 flops), so it
synthesizes to about 8,900 fewer cells.

Samples of negative symbol numbers are 0, so block 0 starts with twelve
zero samples.

Column store
------------

Each column store has six single-port 256x64 macros, a staging buffer, the
access scheduler, one read register beside each macro and the band-edge
registers of its two tiles' word ports.

The store is a circular buffer of 1,536 words. Block j of the column starts
at base 29j mod 1536, and its word w lands at address a = (base+w) mod 1536,
in macro a mod 6 at row a div 6. A base step of 29 (5 modulo 6) spreads each
block's pending reads evenly over the six macros. About 28 blocks are resident
at a time against 52 slots, so a word is overwritten about 475 cycles after it
was written, long after it was read.

The packer registers the input word, each store registers its control on
the same edge, and the store splices and rotates the word between that
register and its landing register. The cycle into the landing register
therefore carries the wire across the band (up to about 500 um) and seven to
nine multiplexer levels (the splice, five rotator stages and the group 10
select). A word accepted at the port in cycle P lands in
staging in cycle P+7.

Staging has two banks of 25 slots. Word w of block j waits in slot
w + 25(j mod 2) until it is written. A slot is refilled no sooner than 16
cycles after it was filled, because the input carries at most one word per
cycle, so a staged word has a write deadline 15 cycles after it lands. If a
slot is still full when its next word lands, the sticky flag ``overflow`` is
set and an RTL assertion fails.

Block j of the column goes to the north tile (c) when j is even and to the
south tile (c+4) when j is odd, to engine floor(j/2) mod E. A block is
released to its engine once all 25 of its words are written. It then waits
until the engine can take word 0 (from cycle a+248 of the engine's previous
block), and is started by reading its word 0. Every read of word w then has
the arrival window of the detector tile section.

Access scheduler
----------------

The scheduler decides in every cycle which access each macro makes. It is a
two-stage pipeline, because one selection over 28 engines and the tile limit
do not fit in one 941 ps cycle. A read granted by stage 2 in cycle i reaches
the tile's edge register in cycle i+5, so a read of word w is eligible from
its window's first cycle less 5 and has its deadline at the window's last
cycle less 5. A start request (word 0) is eligible from the cycle it can
arrive in time, and its deadline is one cycle later.

A block released to a south-tile engine that is already free (its start
would be eligible in the next cycle) waits five more cycles before its start
request is made. Consecutive blocks of a column go to alternate tiles, and
when the input is paced at about 900 words in 1000 cycles the blocks are
completed ten cycles apart, in step with the engines' sample words. Without
the delay every engine of the column would then read in one phase. All the
reads of a ten-cycle window fall on the three macros of one parity, up to
nine of them on one macro, and a single cycle lost to the tile limit, to a
start or to a candidate left out after stage 2 dropped it makes a read miss
its deadline. The delay keeps the two tiles' windows half a word apart. An
engine that is still busy when its block is released is not delayed, so the
engines keep up with continuous input.

Stage 1, in cycle i-1, prepares the candidates for cycle i from the state at
the start of cycle i-1:

#. For each macro and each of its two tiles, the eligible read with the
   earliest deadline among the engines whose next word lies in that macro
   (lowest engine on a tie).
#. For each macro, the staged word with the earliest write deadline among the
   slots that map to it (lowest slot on a tie).

Engines and slots that are stage 2's candidates in cycle i-1 are left out, so
stage 1 never offers what stage 2 may be granting at the same time. A
candidate that stage 2 does not grant can be offered again for cycle i+2.
The RTL also forms the tile choice, the read-or-write comparison and the read
ranking at the end of stage 1 and registers them, which leaves stage 2 only
the tile limit, the reserve reads and the grants. The decisions are the ones
listed below.

Stage 2, in cycle i, grants:

#. Each macro takes the more urgent of its two tile candidates (the north tile
   on a tie) and keeps the other in reserve.
#. A macro reads if its read is strictly more urgent than its write, and
   writes otherwise.
#. A tile has two word ports, so if more than two macros read for one tile,
   the two with the earliest deadlines keep their reads (lowest macro on a
   tie). The north tile is settled first. Each dropped macro serves its
   reserve read instead if that tile still has a free port and the read is
   strictly more urgent than the macro's write, and writes otherwise.
#. Of a tile's reads, the one from the lower macro goes out on ``sw0`` and the
   other on ``sw1``.

Stage 2 ends at one register per engine. The grant of cycle i is applied to
the engine's state in cycle i+1, where stage 1 reads the engine through a
multiplexer between its held state and the state after the grant. Both are
formed from the engine's own registers (a granted read sets the count 9 above
the count before the grant, a granted start sets it to 9), and an engine is
never a candidate in the cycle after its grant, so stage 2 reads a
candidate's registers directly. The thresholds of each count (count k or
less, k from 0 to 12), the engine's eligibility and its macro after a grant
are registered beside the count, and each engine registers its own bit of
the tile's release, so that stage 1 starts from registers and not from
comparators. Stage 1 reads the grant register through a copy of its own,
which synthesis keeps. The staging overflow and the read underrun are each
gathered from registers and completed by a short term after the grants. No
port of the scheduler changes in any cycle. RTL assertions hold the copy and
the release bits equal to their sources, and the thresholds and the values
after a grant equal to those of the held state.

A read never targets a word that is not yet written, because a block is
released only after its last write, and a write never reaches a word that is
not yet read, because a slot of the circular buffer is reused 53 blocks, or
more than 470 cycles, later.

Schedule model
--------------

``python3 model/store_schedule.py`` runs the same scheduler cycle by cycle for
10^6 cycles. It reports the peak staging occupancy per column, staging
overflows and engine waits. The table gives the runs, with ``--gaps`` as the
chance that a cycle has no input word, ``--burst`` for gaps of 1 to 40
cycles, and ``--paced`` for an input that takes a word whenever a credit of
the given number of words per 1000 cycles reaches a whole word. The paced
input is the one of the top bench runs ``test=paced`` and ``test=sweep``.

.. include:: schedule_runs.rst

We compared the model with the RTL grant by grant, for every macro of the
four column stores, over 30,000 cycles of eight inputs (paced at 850, 895, 900
and 950, continuous, gaps 0.05 and 0.3, and bursts), and they agree in every
cycle.

The paced rows cover the rates from 850 to 950 words per 1000 cycles and
show no engine waits and no overflows. Without the start delay of the south
tile (the access scheduler section), the same model misses 9 read deadlines
at 900 words per 1000 cycles in the first 30,000 cycles, the first in cycle
1,001 of column 1, and the RTL misses the same reads in the same cycles.

Decision store
--------------

Each tile's decision words go to its own 256x64 macro in the band, in a
circular buffer of 32 block slots of 8 rows. Block k sits in slot
(k div 8) mod 32, and its word j at row 8 slot + j. The store counts each
engine's blocks, so an engine's words find their slot without a block number
on the port. A skid buffer of four words takes ``dw_*`` and drives the
registered ``dw_ready``, which is 1 while at most one word waits, so no
word is lost within the tile's two-cycle ready latency.

Reads have priority over writes. A fetch of block k reads its seven words on
seven consecutive cycles into the tile's prefetch buffer, where word j of the
block sits in entry j. A word is late if its engine's slot counter still
points at the block when the fetch makes its first read, which means that
word 6 was not yet written. The store then pulses ``late``.

The output needs 3.125 stream words per cycle in order, and seven consecutive
stream words always come from one tile, so a first-in first-out buffer with
one head word per tile cannot keep up. Each store therefore exposes all seven
entries, and the output buffer selects them. We counted both options of the
plan for the prefetch storage: eight buffers of seven words cost 3,584 flops,
and a shared reorder buffer of 28 words 1,792 flops, but the shared buffer
needs an 8-way input selection and a 28-way output selection on every bit,
about 16,000 more cells. The eight buffers are therefore the smaller.

Output buffer
-------------

Because every block is exactly seven decision words long, the decision words
in block order form one aligned stream, in which word g = 7k+j holds symbols
32g to 32g+31. Output word t is bits 200t to 200t+199 of that stream, which
start on a 4-symbol boundary.

The output buffer delays each accepted-word pulse by ``L_OUT`` cycles in a
shift register. The first three pulses after a core reset produce no word.
When the pulse that belongs to output word t reaches the tap ``FETCH_LEAD``
(12) cycles before ``dec_valid``, every block that word t needs and that has
not yet been fetched is fetched from its tile's decision store. Output word t
is then cut from the selected prefetch entries, rotated by g mod 7 and
aligned to its 4-symbol offset, and driven on ``dec_data`` with
``dec_valid``.

``L_OUT`` is 320 cycles. For a word accepted at the port in cycle P, the
fetch command reaches the store in P+309 and checks the block in P+310. Word
6 of a block whose word 0 reached its engine in cycle a arrives at the band in
a+253 and is written in a+254, so the engine must start by P+55. The schedule
model's longest start lag is 31 cycles (paced input at 890 and 895 words per
1000 cycles), which leaves 24 cycles of margin. The top bench checks the
``late`` flag in every run.

The valid bit of the input register sits at the west end of the band, and
the output buffer at the east end. The buffer therefore registers that bit
once more on its own side and runs one cycle behind the canceller. For a
word accepted at the port in cycle P, the pulse enters the shift register
in P+3, and both taps are one stage shorter, so the pulse still reaches the
fetch tap in P+308 and the cut tap in P+318. The counter that skips the
first three pulses takes the core reset one cycle after the rest of the
buffer, so that it skips the same words. No port sees the extra register.
``dec_valid``, ``dec_data`` and the fetch commands keep their cycles, also
after a core reset of any length from the minimum on.

The shift register is not reset. Its taps are masked for 306 cycles after
the band's reset ends, counted from the band's reset and not from the skip
counter's. After a 16-cycle reset the zeros shifted in have cleared every
older pulse from the cut tap 4 cycles before the mask opens, and the first
pulse of the new stream reaches the fetch tap 5 cycles after it opens. An
RTL assertion holds the buffer's copy of the valid bit and its skip
counter's reset each equal to its source one cycle earlier.

The decision stores lie under their tiles, up to about 600 um west of the
buffer. Each store registers its own seven select bits beside itself, and
the buffer drives their value for the next edge, which crosses the band in a
cycle of its own. The copies load on the same edge as the buffer's cut
controls, so the merge bus and ``dec_data`` keep their cycles. An RTL
assertion holds each store's copy equal to the buffer's next select one
cycle earlier.

Floorplan
=========

The floorplan follows the data. The band runs west to east between two rows
of four tiles, with the input at its west end and the output at its east end.
Every size below lies on the grids that the tile pins need: x on multiples of
0.144 um and y on the 0.27 um rows.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - tile
     - 172.8 x 111.24 um (1200 x 0.144 um by 412 rows, 410 of them core)
     - 10,350 um2 of cells at the first synthesis plus 670 um2 of scan
       flops, at 58%
   * - channel
     - 10.08 um between tiles, 10.26 um between a tile row and the band
     - at most 12 um; 70 x 0.144 um and 38 rows
   * - band
     - 721.44 x 160.38 um (594 rows)
     - two macro rows of 42 um and 76.38 um of logic between them; the
       macros block M1 to M4, so the band's west-east wiring runs between
       the rows or on M6 over them
   * - die
     - 721.44 x 403.38 um (0.291 mm2)
     - four tiles and three channels wide (5,010 x 0.144 um), 1494 rows high

The band's height is set by its routing, not by its cells. At 110.16 um the
logic between the macro rows was 26 um high and global routing left 106,447
overflow on the west-east layers (top r5). At 160.38 um it is 76 um high and
the overflow fell to 117 (top r7), and the band's cells then fill about a
third of its rows (33.5% placed in top r7). The floorplan rules therefore ask
30 to 75% of the rows at the top, where a tile asks 50 to 66%. The rows stop
2.16 um from each band macro's sides and 1.08 um from its top and bottom, so
that no cell takes the M4 access to the pins on one side.

The die area must not exceed 291,100 um2, the outline above (291,014 um2)
with the band at its routed height. The outline may shrink but not grow. The
size limit of the band's own cells is 170,000, and the size check allows 1.5
times that (255,000) at synthesis. The plan's 16,000 was corrected to the
first synthesis, which gave 224,861 cells of the band's own (two-bank staging,
the canceller's arithmetic, the packer's rotators and four column
schedulers). With the rotators in the column stores the band synthesizes to
202,545 cells of its own. Area recovery may lower the count, but the limit is
no room to grow.

The first estimate of the plan (a 136.08 x 69.12 um tile) assumed 5,400 um2 of
cells per tile. The first synthesis gave twice that, mostly flops (the engine's
two sample words, survivors and decision words), so the tile and the die were
scaled up with the same layout.

* The north row (tiles 0 to 3) is placed as drawn, with its pin edge facing
  south. The south row (tiles 4 to 7) is mirrored about the x axis, so its pin
  edge faces north. Both rows face the band.
* Tile j of a row sits at x = 183.168 (j mod 4) um.
* The input register, the canceller and the eight history macros sit at the
  west end of the band, the four columns' stores under their tiles, and the
  output buffer at the east end.
* Each column's six sample macros and its two decision macros form two rows of
  four, the north row beside the north tile and the south row beside the south
  tile. Each decision macro sits on its tile's side.
* Macros are not rotated, because their pins are on the left edge in M4.
  Pairs face each other across a channel for their read registers, the left
  macro of a pair being flipped about the y axis.
* The 801 input pins sit on the west edge within the band, on M4 and M6. The
  201 output pins sit on the east edge within the band. Clock, reset and ring
  pins sit on the north edge on M7, over the middle channel. The 80 scan pins
  sit on the north edge on M3 and M5 over the first and third channels
  (columns 0 and 1 in the first, 2 and 3 in the third) and run down them to
  the band, because over a tile the router finds no free M7 track beside the
  reserved ones and the supply pairs.
* Every signal pin's track keeps clear of the supply wires and via landings of
  its layer, by the spacing that the layer's spacing table gives beside them,
  from the die's edge to 1 um into the die.

Routing layers
--------------

Tiles route on M1 to M6. The top routes on M1 to M7. The chip reserves every
third M7 track over the whole block for its lane-to-lane routes: the tracks at
x = 0.016 + 0.192k um from the die's west edge. The top blocks them with
routing obstructions and keeps all its shapes off them, so our M7 signals and
power landings use the two tracks in between. The gap between two reserved
tracks (0.16 um) takes only one minimum-width (0.032 um) M7 wire.

Clocking
========

``clk`` drives everything except the ring segments' shift and hold registers
and the ring side of the handshake, which run on ``ring_clk``. The two are
asynchronous, and every crossing goes through a two-flop synchronizer or is
qualified by one (the hold registers, which are still while the handshake is
open). Each engine is behind its own ICG, enabled as the detector tile section
says, with its test enable on ``scan_en``.

Clock arrivals are planned, not left to the tree builder.

* The macros' inputs need 50 ps of hold (typical view) and their registers
  launch in about 40 ps at the fast corner. The macro clock pins are therefore
  taken off the clock net before the tree is built and joined to it
  afterwards, each through a buffer chain of its own from a tree net early
  enough for the pin to lead the macro's own registers by about 50 ps. Only nets that trace back, through
  the tree's buffers, to the macro's own clock source are taken (the ``clk``
  port for all 40), never a net below a clock gate. The read path uses about
  290 ps of the 913 ps, so setup has room.
* The tiles' clock pins are clocked early by the tile's clock insertion
  delay, which the tree builder takes from the clock tree path of the routed
  tile's timing view (285 ps at SS). The tile's registers and the band
  registers that drive them then share one arrival, so the band-to-tile hops
  hold without buffer chains.
* Mode ``shift`` runs ``clk`` and ``ring_clk`` at 10 ns with ``scan_en`` at 1.

The top's tree is built from the floorplan. A trunk runs from the pin down
the middle channel to the band's centre line and along the band, with a
branch for each column, each end and each edge's port registers. The tiles'
clock pins hang on a trunk of their own. Every branch is then padded to the
latest, which is the tiles' pin arrival plus their insertion delay, because
the band registers that drive a tile must share the tile registers' arrival.
The tiles' trunk therefore sets the latency of every register. It reaches the
farthest tile pin, about 590 um from the clock pin, in about 430 ps at SS.

The targets below hold at each corner unless one is named. The 5% derates
cost 0.05 of the unshared latency on every path, so at 800 ps a path within
one branch loses about 25 to 30 ps of hold and a path between branches up to
about 60 ps, which the hold repair after the tree must give back.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - mean latency of ``clk``'s registers
     - at most 800 ps at SS (350 ps in a tile)
     - the tiles' trunk plus the tile's insertion delay (285 ps at SS)
   * - every register of a clock
     - within 47 ps of its clock's mean
     - 5% of the period, the same share as the port budget
   * - the port registers of ``clk``
     - within 30 ps of their mean
     - sign-off's 47.05 ps less 17 ps for routing and extraction
   * - each tile's pin arrival plus its insertion delay
     - within 25 ps of the band's mean at SS and FF
     - the band-to-tile hops hold without buffer chains
   * - each SRAM clock pin
     - 50 +/- 15 ps ahead of its registers' mean at SS, at least 30 ps at FF
     - 50 ps of input hold and 8 ps of uncertainty, less about 38 ps of
       clock-to-output at FF and about 15 ps of derate
   * - clock pin slew
     - at most 60 ps at TT (below about 80 ps at SS)
     - sign-off's limit for ASAP7

The clock summary checks the first three at both levels. The tiles' and the
SRAMs' figures are reported by the tree's own scripts.

Scan
----

Scan covers every ``clk`` flop except the synchronizer stages. The
``ring_clk`` flops are not on chains, because the ring itself shifts them.
The ASAP7 scan flop (SDFHx1) has only QN, so each chain inverts at every
stage. Each tile has four chains and the band eight, which gives 40 chains at
the top ports.

Power
=====

The grid uses M1 and M2 rails and M5 and M6 straps in the tiles and the band,
and an M8 and M9 mesh at the top that drops to M6 through minimum-width M7
landings between the reserved tracks. The static drop limit of 3% per rail is
shared out as 0.5% inside a tile and 2.5% at the top, since the drops add.

* The band carries 108 mW of macro power (32 x 3 mW and 8 x 1.5 mW).
* We assume C4 bumps on a 50 um pitch for each rail, VDD and VSS interleaved,
  over the whole die. VDD bumps sit at (25 + 50i, 25 + 50j) um and VSS bumps
  at (50 + 50i, 50 + 50j) um, where the pad fits inside the die. Each bump is
  modelled as feed points on the M9 straps under a 16 um pad, 6 um apart
  along each strap (98 VDD and 84 VSS bumps on the current die).
* M7 landings stand on every third M7 track pair, 0.576 um apart (three
  reserved-track periods), each one a 0.032 um wire with single cuts to M6 and
  M8.

RTL freeze
==========

The RTL is frozen at commit 0498dc3, the last change to ``rtl/``. A later
change to the RTL needs a reason from a report, a review finding or a failing
test, named in its commit message.
