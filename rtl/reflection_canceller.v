// Reflection canceller of the buffer band, from the input register to the corrected word.
module reflection_canceller (
    input  wire         clk,
    input  wire         rst,
    input  wire         rx_valid,
    input  wire [599:0] rx_sample,
    input  wire [199:0] rx_tent,
    input  wire [5:0]   w1,
    input  wire [5:0]   w2,
    input  wire [11:0]  d1,
    input  wire [11:0]  d2,
    output wire         accepted,
    output wire         early_valid,     // out_sample's valid, one cycle ahead
    output reg  [599:0] out_sample
);

    localparam LATENCY = 4;   // rx_valid to out_sample, in cycles

    // INPUT REGISTER
    // The output register's valid bit is registered in the packer instead,
    // once beside each column, so that no valid net crosses the band from here.
    reg [LATENCY-2:0] stage_valid;   // bit 0 is the input register
    reg [599:0]       input_sample;
    reg [199:0]       input_tent;
    reg [5:0]         input_weight1;
    reg [5:0]         input_weight2;
    reg [11:0]        input_delay1;
    reg [11:0]        input_delay2;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= {(LATENCY-1){1'b0}};
        end else begin
            stage_valid <= {stage_valid[LATENCY-3:0], rx_valid};
        end
    end

    always @(posedge clk) begin
        input_sample  <= rx_sample;
        input_tent    <= rx_tent;
        input_weight1 <= w1;
        input_weight2 <= w2;
        input_delay1  <= d1;
        input_delay2  <= d2;
    end

    assign accepted    = stage_valid[0];
    assign early_valid = stage_valid[LATENCY-2];

    // WORD COUNTER
    reg [5:0] word_address;   // t mod 64 of the word in the input register
    reg       word_wrapped;   // t >= 64

    always @(posedge clk) begin
        if (rst) begin
            word_address <= 6'd0;
            word_wrapped <= 1'b0;
        end else if (accepted) begin
            word_address <= word_address + 6'd1;
            if (word_address == 6'd63) begin
                word_wrapped <= 1'b1;
            end
        end
    end

    // TAPS
    reg  [199:0] newest_tent;
    wire [199:0] tap1_level;
    wire [99:0]  tap1_valid;
    wire [199:0] tap2_level;
    wire [99:0]  tap2_valid;

    always @(posedge clk) begin
        if (accepted) begin
            newest_tent <= input_tent;
        end
    end

    history_tap u_tap1 (
        .clk          (clk),
        .word_valid   (accepted),
        .word_address (word_address),
        .word_wrapped (word_wrapped),
        .word_tent    (input_tent),
        .delay        (input_delay1),
        .newest_tent  (newest_tent),
        .lane_level   (tap1_level),
        .lane_valid   (tap1_valid)
    );

    history_tap u_tap2 (
        .clk          (clk),
        .word_valid   (accepted),
        .word_address (word_address),
        .word_wrapped (word_wrapped),
        .word_tent    (input_tent),
        .delay        (input_delay2),
        .newest_tent  (newest_tent),
        .lane_level   (tap2_level),
        .lane_valid   (tap2_valid)
    );

    // SAMPLE AND WEIGHT PIPELINE
    reg [599:0] window_sample;
    reg [599:0] lane_sample;
    reg [5:0]   window_weight1;
    reg [5:0]   window_weight2;

    wire [7:0] window_single1 = {{2{window_weight1[5]}}, window_weight1};
    wire [7:0] window_single2 = {{2{window_weight2[5]}}, window_weight2};
    wire [7:0] window_triple1 = window_single1 + {window_single1[6:0], 1'b0};
    wire [7:0] window_triple2 = window_single2 + {window_single2[6:0], 1'b0};

    always @(posedge clk) begin
        window_sample  <= input_sample;
        lane_sample    <= window_sample;
        window_weight1 <= input_weight1;
        window_weight2 <= input_weight2;
    end

    // WEIGHT COPIES
    // Each group of ten lanes takes w and 3w from registers of its own, so
    // that no weight register drives all 100 lanes. The copies hold equal
    // values, and keep stops synthesis from merging them.
    reg [59:0] single1;   // w1, six bits for each group
    reg [79:0] triple1;   // 3*w1, eight bits for each group
    reg [59:0] single2;
    reg [79:0] triple2;

    genvar group;

    generate
        for (group = 0; group < 10; group = group + 1) begin : g_weight
            (* keep *)
            always @(posedge clk) begin
                single1[6*group +: 6] <= window_weight1;
                triple1[8*group +: 8] <= window_triple1;
                single2[6*group +: 6] <= window_weight2;
                triple2[8*group +: 8] <= window_triple2;
            end
        end
    endgenerate

    // WEIGHT COPY CHECKS
    // The benches start every register at a random value, so the check waits
    // for a reset. Icarus has no $past, so the reset X-check runs without it.
    // A random start fakes a reset of a few edges through the synchronizer
    // and the reset copies, and rst_n lasts at least sixteen, so a reset
    // counts once it has lasted eight edges. An unknown reset clears the count
    // in Icarus, which takes the else branch.
    reg [3:0] reset_edges = 4'd0;
    wire      reset_seen  = reset_edges[3];

    always @(posedge clk) begin
        if (!reset_seen) begin
            if (rst) begin
                reset_edges <= reset_edges + 4'd1;
            end else begin
                reset_edges <= 4'd0;
            end
        end
    end

`ifndef __ICARUS__
    always @(posedge clk) begin
        if (reset_seen) begin
            assert ({single1, triple1, single2, triple2}
                    == {{10{$past(window_weight1)}}, {10{$past(window_triple1)}}, {10{$past(window_weight2)}}, {10{$past(window_triple2)}}})
                else $error("a lane group's weight copy is not the window stage's weight one cycle late");
        end
    end
`endif

    // LANE ARITHMETIC
    // The tap term -w*a is one of 0, +-w and +-3w. A negative term is formed as
    // the complement of w or 3w, and its +1 enters the sum in a free low bit.
    // The lane valid gates the term last, because it arrives after the level.
    function automatic [8:0] tap_term(input [1:0] level, input present, input [7:0] single, input [7:0] triple);
        reg [7:0] magnitude;
        reg       negate;
        begin
            magnitude = level[0] ? triple : single;
            negate    = level[1];
            tap_term  = {negate & present, (magnitude ^ {8{negate}}) & {8{present}}};
        end
    endfunction

    wire [599:0] corrected;

    genvar lane;

    generate
        for (lane = 0; lane < 100; lane = lane + 1) begin : g_lane
            localparam GROUP = lane / 10;

            wire [5:0] weight1 = single1[6*GROUP +: 6];
            wire [5:0] weight2 = single2[6*GROUP +: 6];
            wire [5:0] sample  = lane_sample[6*lane +: 6];
            wire [8:0] term1   = tap_term(tap1_level[2*lane +: 2], tap1_valid[lane], {{2{weight1[5]}}, weight1}, triple1[8*GROUP +: 8]);
            wire [8:0] term2   = tap_term(tap2_level[2*lane +: 2], tap2_valid[lane], {{2{weight2[5]}}, weight2}, triple2[8*GROUP +: 8]);

            // 8x + 4 - w1*a1 - w2*a2 modulo 1024, in carry-save form. Each sign
            // bit is inverted in place of a sign extension, and the constant
            // 516 holds the +4 and the three folded -2^p.
            wire [9:0] operand_x  = {1'b1, ~sample[5], sample[4:0], 2'b10, term2[8]};
            wire [9:0] operand_1  = {2'b00, ~term1[7], term1[6:0]};
            wire [9:0] operand_2  = {2'b00, ~term2[7], term2[6:0]};
            wire [9:0] save_sum   = operand_x ^ operand_1 ^ operand_2;
            wire [8:0] save_carry = (operand_x[8:0] & operand_1[8:0]) | (operand_x[8:0] & operand_2[8:0]) | (operand_1[8:0] & operand_2[8:0]);

            // floor division by 8 keeps bits 9:3
            /* verilator lint_off UNUSEDSIGNAL */
            wire [9:0] total = save_sum + {save_carry, term1[8]};
            /* verilator lint_on UNUSEDSIGNAL */

            wire overflow = total[9] ^ total[8];

            assign corrected[6*lane +: 6] = overflow ? {total[9], {5{~total[9]}}} : total[8:3];
        end
    endgenerate

    // OUTPUT REGISTER
    always @(posedge clk) begin
        out_sample <= corrected;
    end

endmodule
