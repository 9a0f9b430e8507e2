=========================
Aljezur-MLSE: interface
=========================

The block has one core clock ``clk`` and one configuration clock
``ring_clk``, which are asynchronous to each other. All ``clk`` ports are
sampled and driven on the rising edge. Data inputs are registered at the edge
of the block that receives them.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps in mode ``func``, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration clock, any period from twice the ``clk`` period up, 10 ns
       nominal
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - input word valid
   * - ``rx_sample``
     - in
     - 600
     - ``clk``
     - 100 samples, lane i at [6i+5:6i], two's complement
   * - ``rx_tent``
     - in
     - 200
     - ``clk``
     - 100 tentative decisions, lane i at [2i+1:2i]
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - output word valid
   * - ``dec_data``
     - out
     - 200
     - ``clk``
     - 100 decisions, lane i at [2i+1:2i], 0 while ``dec_valid`` is 0
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - ring serial input
   * - ``ring_en``
     - in
     - 1
     - ``ring_clk``
     - shift enable
   * - ``ring_load``
     - in
     - 1
     - ``ring_clk``
     - load and commit request
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - ring serial output, bit 95 of tile 7
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 1 in mode ``shift``
   * - ``scan_in``
     - in
     - 40
     - ``clk``
     - scan chain inputs, bits 4j+3:4j to tile j, 39:32 to the band
   * - ``scan_out``
     - out
     - 40
     - ``clk``
     - scan chain outputs, in the same order

Tile ports
==========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``rst_n``
     - in
     - 1
     - core reset, driven from a band register
   * - ``sw0_valid``, ``sw0_first``
     - in
     - 1
     - sample word valid, word 0 of a block
   * - ``sw0_eng``
     - in
     - 4
     - engine number
   * - ``sw0_data``
     - in
     - 60
     - ten samples, sample j at [6j+5:6j]
   * - ``sw1_*``
     - in
     -
     - second sample word port, the same fields
   * - ``dw_valid``
     - out
     - 1
     - decision word valid, for one cycle
   * - ``dw_eng``
     - out
     - 4
     - engine number
   * - ``dw_index``
     - out
     - 3
     - word index j within the block (0 to 6)
   * - ``dw_data``
     - out
     - 64
     - 32 decisions, decision e at [2e+1:2e]
   * - ``dw_ready``
     - in
     - 1
     - the band can take decision words
   * - ``cfg_commit``
     - in
     - 1
     - copy the hold register into the levels, one-cycle pulse
   * - ``err_underrun``
     - out
     - 1
     - an engine missed a sample word, one-cycle pulse
   * - ``err_overrun``
     - out
     - 1
     - a decision word was replaced before it was taken, one-cycle pulse
   * - ``ring_in``, ``ring_en``, ``ring_load``
     - in
     - 1
     - ring, from the band (enable and load already gated there)
   * - ``ring_out``
     - out
     - 1
     - ring to the next segment
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the tile's four scan chains
