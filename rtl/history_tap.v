// Decision history of one reflection tap and the shifter that aligns it to the lanes.
module history_tap (
    input  wire         clk,
    input  wire         word_valid,     // input register holds word t
    input  wire [5:0]   word_address,   // t mod 64
    input  wire         word_wrapped,   // t >= 64
    input  wire [199:0] word_tent,
    input  wire [11:0]  delay,          // D, sampled with the word
    input  wire [199:0] newest_tent,    // last accepted word, one stage later
    output reg  [199:0] lane_level,     // level of symbol n-D in lane i as {positive, magnitude 3}
    output wire [99:0]  lane_valid      // 0 where lane i takes level 0
);

    // DELAY SPLIT
    // D = 64h + l is taken as 100*qh + rh + l from tables of h, so the word
    // delay q and the lane offset r need one short compare instead of a divider.
    localparam QUOTIENT  = 0;
    localparam REMAINDER = 1;
    localparam LIMIT     = 2;

    function automatic [447:0] split_table(input integer field);
        integer high;
        reg [6:0] value;
        begin
            split_table = 448'd0;
            for (high = 0; high < 64; high = high + 1) begin
                if (field == QUOTIENT) begin
                    value = 7'((64 * high) / 100);
                end else if (field == REMAINDER) begin
                    value = 7'((64 * high) % 100);
                end else begin
                    value = 7'(100 - (64 * high) % 100);
                end
                split_table[7*high +: 7] = value;
            end
        end
    endfunction

    localparam [447:0] QUOTIENT_TABLE  = split_table(QUOTIENT);
    localparam [447:0] REMAINDER_TABLE = split_table(REMAINDER);
    localparam [447:0] LIMIT_TABLE     = split_table(LIMIT);

    wire [5:0] delay_high = delay[11:6];
    wire [6:0] delay_low  = {1'b0, delay[5:0]};

    wire [5:0] quotient_high  = QUOTIENT_TABLE[7*delay_high +: 6];
    wire [6:0] remainder_high = REMAINDER_TABLE[7*delay_high +: 7];
    wire [6:0] carry_limit    = LIMIT_TABLE[7*delay_high +: 7];   // 100 - rh
    wire       carry          = delay_low >= carry_limit;

    wire [5:0] delay_words = quotient_high + {5'd0, carry};   // q
    wire [6:0] delay_lanes = carry ? delay_low - carry_limit : remainder_high + delay_low;   // r

    // READ AND WRITE
    // Word t is written at address t mod 64 as it leaves the input register,
    // and word t-q is read on the same edge. For q = 0 there is no read, and
    // word t comes from the pipeline instead. Both read addresses are formed
    // before the carry is known, to keep the macro address path short.
    //
    // In a gap, the port is free for a refill read: word t-q-1 at the q at
    // the port, where t is the next word (see KEPT WORD REFILL).
    wire       newest_used  = (delay[11:7] == 5'd0) && (delay[6:0] < 7'd100);
    wire       refill;
    reg  [5:0] refill_address;
    wire       read_enable  = (word_valid & ~newest_used) | refill;
    wire [6:0] read_base    = {1'b0, word_address} - {1'b0, quotient_high};   // t - qh, bit 6 is the borrow
    wire [5:0] word_read    = carry ? word_address + ~quotient_high : read_base[5:0];
    wire [5:0] read_address = refill ? refill_address : word_read;

    wire [255:0] write_data = {56'd0, word_tent};

    // bits 255:200 are spare
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            regfile_64x64 u_regfile (
                .clk           (clk),
                .write_enable  (word_valid),
                .write_address (word_address),
                .write_data    (write_data[64*bank +: 64]),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (read_data[64*bank +: 64])
            );
        end
    endgenerate

    // WORD FLAGS
    // A lane takes level 0 when its symbol number is negative. Lanes i < r
    // also do so in a word whose q differs from the q of the kept word,
    // because the kept word then belongs to the old q. A refill in a gap
    // gives the kept word the new q, so this happens only to a word that
    // comes within two cycles of the change at the port.
    reg  [5:0] last_delay_words;   // q of the kept word
    wire       base_negative = read_base[6];
    wire       base_zero     = read_base == 7'd0;
    wire       base_one      = read_base == 7'd1;
    wire       high_present  = word_wrapped | (~base_negative & ~(carry & base_zero));                // t >= q
    wire       low_present   = word_wrapped | (~base_negative & ~base_zero & ~(carry & base_one));    // t > q
    wire       same_words    = delay_words == last_delay_words;

    // KEPT WORD REFILL
    // A gap edge that sees a q other than the kept word's marks a refill, and
    // the next gap edge reads word t-q-1 at that q. The address and q are
    // registered with the mark, so the refill adds only a select to the
    // macro's address path. In a gap, word_address and the delay hold, so
    // the registered address is still word t-q-1 at the refill edge. A word
    // that arrives first drops the refill.
    reg        refill_marked;
    reg  [5:0] refill_words;

    assign refill = refill_marked & ~word_valid;

    always @(posedge clk) begin
        refill_marked  <= ~word_valid & ~refill & ~same_words;
        refill_address <= word_address + ~delay_words;   // t - q - 1
        refill_words   <= delay_words;
    end

    always @(posedge clk) begin
        if (word_valid) begin
            last_delay_words <= delay_words;
        end else if (refill) begin
            last_delay_words <= refill_words;
        end
    end

    // WINDOW STAGE
    reg         window_newest;
    reg  [6:0]  window_shift;
    reg         window_high_valid;
    reg         window_low_valid;
    reg  [199:0] kept_word;

    // The source of the upper word holds in a gap, so that the kept word stays
    // with the last accepted word while the settings at the port change. A
    // refill turns it to the macro, whose output then holds the refilled word
    // until the next word.
    always @(posedge clk) begin
        if (word_valid) begin
            window_newest <= newest_used;
        end else if (refill) begin
            window_newest <= 1'b0;
        end
    end

    always @(posedge clk) begin
        window_high_valid <= high_present;
        window_low_valid  <= low_present & same_words;
    end

    // window_shift feeds only the lane stage's digit codes. keep stops
    // synthesis from merging it with one of the shifter's copies below.
    (* keep *)
    always @(posedge clk) begin
        window_shift <= delay_lanes;
    end

    // The kept word is the upper window word of the word before, or after a
    // refill word t-q-1 at the new q. It needs no enable, because in a gap
    // the macro output, the newest word and the source select all hold, apart
    // from a refill, which changes them to the refilled word.
    wire [199:0] window_high = window_newest ? newest_tent : read_data[199:0];
    wire [199:0] window_low  = kept_word;

    always @(posedge clk) begin
        kept_word <= window_high;
    end

    // WINDOW SHIFTER
    // Lane i takes window symbol 100+i-r, where symbols 0 to 99 are word t-q-1
    // and 100 to 199 are word t-q. The steps run from the largest down, so the
    // part of each level that can still reach a lane narrows towards the 100
    // lanes, and synthesis removes the rest.
    //
    // Each 40-bit slice of every step takes its select from a copy of the lane
    // offset of its own, loaded from delay_lanes on the same edge as
    // window_shift. A single select register would drive more than 200
    // multiplexers spread over the canceller. keep stops synthesis from
    // merging the copies, and the copies of slices that reach no lane are
    // removed.
    reg [9:0] slice_shift_64;   // bit s: r[6] for slice s
    reg [9:0] slice_shift_32;
    reg [9:0] slice_shift_16;
    reg [9:0] slice_shift_8;
    reg [9:0] slice_shift_4;
    reg [9:0] slice_shift_2;
    reg [9:0] slice_shift_1;

    genvar slice;

    generate
        for (slice = 0; slice < 10; slice = slice + 1) begin : g_slice
            (* keep *)
            always @(posedge clk) begin
                slice_shift_64[slice] <= delay_lanes[6];
                slice_shift_32[slice] <= delay_lanes[5];
                slice_shift_16[slice] <= delay_lanes[4];
                slice_shift_8[slice]  <= delay_lanes[3];
                slice_shift_4[slice]  <= delay_lanes[2];
                slice_shift_2[slice]  <= delay_lanes[1];
                slice_shift_1[slice]  <= delay_lanes[0];
            end
        end
    endgenerate

    function automatic [399:0] shift_step(input [399:0] value, input [9:0] select, input integer distance);
        integer position;
        reg [399:0] moved;
        begin
            moved = value << distance;
            for (position = 0; position < 400; position = position + 1) begin
                shift_step[position] = select[position / 40] ? moved[position] : value[position];
            end
        end
    endfunction

    wire [399:0] window     = {window_high, window_low};   // 2 bits per symbol
    wire [399:0] shifted_64 = shift_step(window, slice_shift_64, 128);
    wire [399:0] shifted_32 = shift_step(shifted_64, slice_shift_32, 64);
    wire [399:0] shifted_16 = shift_step(shifted_32, slice_shift_16, 32);
    wire [399:0] shifted_8  = shift_step(shifted_16, slice_shift_8, 16);
    wire [399:0] shifted_4  = shift_step(shifted_8, slice_shift_4, 8);
    wire [399:0] shifted_2  = shift_step(shifted_4, slice_shift_2, 4);

    // only symbols 100 to 199 reach the lanes
    /* verilator lint_off UNUSEDSIGNAL */
    wire [399:0] shifted_1  = shift_step(shifted_2, slice_shift_1, 2);
    /* verilator lint_on UNUSEDSIGNAL */

    // LANE STAGE
    // The lane offset is passed on as thermometer codes of its tens and
    // units, so that each lane finds i < r with one gate.
    wire [3:0] shift_tens  = 4'(window_shift / 7'd10);
    wire [3:0] shift_units = 4'(window_shift % 7'd10);

    reg [8:0] lane_tens_above;   // bit j: tens of r > j
    reg [9:0] lane_tens_equal;   // bit j: tens of r == j
    reg [8:0] lane_units_above;  // bit j: units of r > j
    reg [9:0] lane_high_valid;   // one copy for each ten lanes
    reg [9:0] lane_low_valid;

    genvar digit;

    generate
        for (digit = 0; digit < 10; digit = digit + 1) begin : g_digit
            localparam [3:0] VALUE = digit;
            always @(posedge clk) begin
                lane_tens_equal[digit] <= shift_tens == VALUE;
            end
            if (digit < 9) begin : g_above
                always @(posedge clk) begin
                    lane_tens_above[digit]  <= shift_tens > VALUE;
                    lane_units_above[digit] <= shift_units > VALUE;
                end
            end
        end
    endgenerate

    // Each group of ten lanes takes its valid bits from copies of its own,
    // so that no valid register drives all 100 lanes. The copies hold equal
    // values, and keep stops synthesis from merging them.
    genvar group;

    generate
        for (group = 0; group < 10; group = group + 1) begin : g_valid
            (* keep *)
            always @(posedge clk) begin
                lane_high_valid[group] <= window_high_valid;
                lane_low_valid[group]  <= window_low_valid;
            end
        end
    endgenerate

    // COPY CHECKS
    // The tap has no reset, so the checks wait for the first edge. Icarus has
    // no $past, so the reset X-check runs without them.
    reg loaded = 1'b0;

    always @(posedge clk) begin
        loaded <= 1'b1;
    end

`ifndef __ICARUS__
    always @(posedge clk) begin
        if (loaded) begin
            assert ({lane_high_valid, lane_low_valid} == {{10{$past(window_high_valid)}}, {10{$past(window_low_valid)}}})
                else $error("a lane group's valid copy is not the window stage's valid one cycle late");
        end
    end

    generate
        for (slice = 0; slice < 10; slice = slice + 1) begin : g_slice_check
            always @(posedge clk) begin
                if (loaded) begin
                    assert ({slice_shift_64[slice], slice_shift_32[slice], slice_shift_16[slice], slice_shift_8[slice],
                             slice_shift_4[slice], slice_shift_2[slice], slice_shift_1[slice]} == $past(delay_lanes))
                        else $error("slice %0d's copy of the lane offset is not delay_lanes one cycle late", slice);
                end
            end
        end
    endgenerate
`endif

    genvar lane;

    generate
        for (lane = 0; lane < 100; lane = lane + 1) begin : g_lane
            wire [1:0] code = shifted_1[200 + 2*lane +: 2];

            // code c stands for level 2c-3
            always @(posedge clk) begin
                lane_level[2*lane +: 2] <= {code[1], code[1] ~^ code[0]};
            end

            wire low_half;   // i < r
            if (lane == 99) begin : g_last
                assign low_half = 1'b0;
            end else if (lane / 10 == 9) begin : g_top_tens
                assign low_half = lane_tens_equal[9] & lane_units_above[lane % 10];
            end else if (lane % 10 == 9) begin : g_top_units
                assign low_half = lane_tens_above[lane / 10];
            end else begin : g_inner
                assign low_half = lane_tens_above[lane / 10] | (lane_tens_equal[lane / 10] & lane_units_above[lane % 10]);
            end
            assign lane_valid[lane] = low_half ? lane_low_valid[lane / 10] : lane_high_valid[lane / 10];
        end
    endgenerate

endmodule
