=================
Integration notes
=================

These notes are for the chip team that places Aljezur-MLSE in the module
DSP, one block per lane.

Views
=====

The hand-off of each level is its GDS, its LEF abstract, its Liberty views at
SS, TT and FF, its netlist with and without supply pins, its SPEF, the SDC of
each mode and a table of its Vt mix. ``make handoff`` builds them from the
signed-off databases into ``build/handoff/`` (``make handoff-tile`` for the
tile alone). ASAP7 has one set of RC rules, so each level has one SPEF, read
at every corner. The
tile's views are written one corner per session from an SDC without
``set_driving_cell``, because a driving cell on the clock port would be
counted into every arc of the timing model.

The SRAM macros have a typical Liberty view only. Every figure that rests on
them is an estimate, and their instances take a 10% derate.

Placement in the chip
=====================

* The block occupies four tiles and three channels in width and two tile rows,
  two channels and the band in height. The outline is in the specification's
  floorplan section.
* Inputs sit on the west edge within the band, so the equalizer should abut
  it there. Outputs sit on the east edge within the band.
* Clock, resets and ring sit on the north edge on M7, over the middle
  channel. The scan pins sit on the north edge on M3 and M5, over the first
  and third channels.
* The block routes on M1 to M7 and keeps every third M7 track free for the
  chip's lane-to-lane routes (x = 0.016 + 0.192k um from the block's west
  edge). M8 and M9 carry the power mesh.

Clocks and resets
=================

* ``clk`` is 941 ps in mode ``func`` and 10 ns in mode ``shift``. ``ring_clk``
  is asynchronous to ``clk``, and its period may be any value from twice the
  ``clk`` period up, 10 ns nominal.
* ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``ring_rst_n``
  for at least 4 ``ring_clk`` cycles. Both are asserted at power-up, where
  they may start together at their minimum lengths and end in either order.
  Either may be asserted alone later.
* The tree puts ``clk``'s registers at a mean latency of about 760 ps at SS
  (target at most 800 ps), set by the tiles' clock trunk and the tile's own
  insertion delay of 285 ps at SS. Port budgets count from that mean, so the
  chip's clock needs no other allowance for it.
* ``scan_en`` is static: 0 in functional operation and 1 while shifting.

Port timing
===========

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``rx_valid``, ``rx_sample``, ``rx_tent``
     - ``clk``
     - input arrives 376 ps after the clock
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     - 423 ps from the block's output to the next register
   * - ``ring_in``, ``ring_en``, ``ring_load``, ``ring_out``
     - ``ring_clk``
     - 4 ns each way
   * - ``scan_in``, ``scan_out``
     - ``clk`` in mode ``shift``
     - 4 ns each way

Budgets count from the mean clock arrival at the block's registers.

Configuration
=============

The host writes the 808-bit ring from ``ring_in`` while ``ring_en`` is high,
then pulses ``ring_load``. One handshake commits all segments together, and a
load during an open handshake is refused and flagged. The field layout, the
commit window and the reset rules are in the specification's configuration
section.

Power
=====

We assumed C4 bumps on a 50 um pitch for each rail over the whole die, fed
into the M9 straps. The static drop budget is 2.5% at the top and 0.5% inside
a tile. A different bump plan changes the drop figures and must be rerun.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - tile power at the workload (TT)
     - 54.35 mW, 15.7 uW of it leakage
     - tile route r3 after leakage recovery
   * - tile static drop in sign-off
     - 0.21% (VDD), within the 0.5% share
     - tile route r3
   * - band power at the workload (TT), tiles left out
     - 138.2 mW, 108 mW of it the 40 SRAMs by their stated powers
     - top r7, not a closed layout
   * - band static drop, tiles' current left out
     - 0.96% (VDD) and 1.06% (VSS)
     - top r7, not a closed layout
   * - Vt mix of the tile (R / L / SL)
     - 95.0 / 5.0 / 0 %
     - tile route r3 after leakage recovery

Known limits
============

The tile is signed off. The top is not: its last routed layout (top r7) has
no timing repair after the clock tree and 101,657 routing violations, and the
placed band of top r9 still misses setup by 255.5 ps at SS before the
repairs. Every open item stands with its figure in ``signoff/pending``. The
SRAM views are typical only, so every figure that rests on them is an
estimate.
