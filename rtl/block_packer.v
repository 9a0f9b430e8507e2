// Block packer that cuts the corrected stream into the ten-sample words of each column's blocks.
module block_packer (
    input  wire         clk,
    input  wire         rst,             // stream start
    input  wire [3:0]   column_rst,      // each column's cutter and output register
    input  wire         early_valid,     // valid of in_sample, one cycle ahead
    input  wire [599:0] in_sample,
    output wire [647:0] out_stream,      // lanes 92 to 99 of the previous word above the word
    output wire [24:0]  col0_valid,
    output wire         col0_bank,
    output wire [10:0]  col0_base,
    output wire [4:0]   col0_rotation,
    output wire         col0_word0,
    output wire         col0_raw,
    output wire         col0_zero,
    output wire [24:0]  col1_valid,
    output wire         col1_bank,
    output wire [10:0]  col1_base,
    output wire [4:0]   col1_rotation,
    output wire         col1_word0,
    output wire         col1_raw,
    output wire         col1_zero,
    output wire [24:0]  col2_valid,
    output wire         col2_bank,
    output wire [10:0]  col2_base,
    output wire [4:0]   col2_rotation,
    output wire         col2_word0,
    output wire         col2_raw,
    output wire         col2_zero,
    output wire [24:0]  col3_valid,
    output wire         col3_bank,
    output wire [10:0]  col3_base,
    output wire [4:0]   col3_rotation,
    output wire         col3_word0,
    output wire         col3_raw,
    output wire         col3_zero
);

    // A cutter follows the blocks of one parity and their start lane
    // R = (224k-12) mod 100, a multiple of 4, by which the column stores
    // rotate the word so that word w of the block lands in group w mod 10.
    // Word 0 and word 24 always travel in group 10, because word 0 of block 0
    // meets word 10 and word 24 can meet word 14 in one stream word.

    genvar c;
    genvar w;

    // VALID COPIES
    // The valid of in_sample is registered here and not in the canceller, once
    // for the stream start and once for each column, so that every copy can be
    // placed beside the logic that reads it. The copies hold equal values, and
    // keep stops synthesis from merging them.
    reg       stream_valid;             // the stream start's copy
    reg [3:0] column_valid;             // one copy for each column

    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            stream_valid <= 1'b0;
        end else begin
            stream_valid <= early_valid;
        end
    end

    // COPY CHECKS
    // The benches start every register at a random value, so the checks wait
    // for an edge that resets the stream start and every column. Icarus has
    // no $past, so the reset X-check runs without the valid checks.
    // A random start fakes a reset of a few edges through the synchronizer
    // and the reset copies, and rst_n lasts at least sixteen, so a reset
    // counts once it has lasted eight edges. An unknown reset clears the count
    // in Icarus, which takes the else branch.
    reg [3:0] reset_edges = 4'd0;
    wire      reset_seen  = reset_edges[3];

    always @(posedge clk) begin
        if (!reset_seen) begin
            if (rst & (&column_rst)) begin
                reset_edges <= reset_edges + 4'd1;
            end else begin
                reset_edges <= 4'd0;
            end
        end
    end

`ifndef __ICARUS__
    always @(posedge clk) begin
        if (reset_seen) begin
            assert (stream_valid == $past(early_valid & ~rst))
                else $error("the packer's stream valid copy is not the canceller's early valid one cycle late");
            assert (column_valid == $past({4{early_valid}} & ~column_rst))
                else $error("a column's valid copy is not the canceller's early valid one cycle late");
        end
    end
`endif

    // STREAM START
    reg        started;                 // a word has been accepted since reset
    reg [47:0] previous_tail;           // lanes 92 to 99 of the previous word

    always @(posedge clk) begin
        if (rst) begin
            started <= 1'b0;
        end else if (stream_valid) begin
            started <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (stream_valid) begin
            previous_tail <= in_sample[599:552];
        end
    end

    wire [47:0] tail = started ? previous_tail : 48'd0;

    // COLUMN CUTTERS
    // Columns 0 and 2 each keep a copy of the even blocks' cutter, and columns
    // 1 and 3 of the odd blocks' cutter, so that a column's control, base,
    // bank and valid logic reads only its own registers and never spans the
    // band. The copies hold equal values, and keep stops synthesis from
    // merging them.
    wire [24:0] cut_valid    [0:3];
    wire        cut_own      [0:3];     // the cutter's block belongs to the column
    wire [4:0]  cut_rotation [0:3];
    wire        cut_raw      [0:3];
    wire        cut_zero     [0:3];

    // The base 29j mod 1536 is kept as its macro row (base div 6) and macro (base mod 6).
    reg [7:0] base_row   [0:3];
    reg [2:0] base_macro [0:3];
    reg [3:0] bank;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column
            localparam EVEN  = (c % 2 == 0);
            localparam UPPER = (c / 2 == 1);

            reg        [4:0] rotation;   // R/4
            reg signed [2:0] step;       // stream word within the block, from its first lane's word
            reg              upper;      // 1 while the cutter serves column 2 or 3

            wire done;

            (* keep *)
            always @(posedge clk) begin
                if (column_rst[c]) begin
                    column_valid[c] <= 1'b0;
                end else begin
                    column_valid[c] <= early_valid;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                if (column_rst[c]) begin
                    rotation <= EVEN ? 5'd22 : 5'd3;
                    step     <= EVEN ? 3'sd1 : -3'sd2;
                    upper    <= 1'b0;
                end else if (column_valid[c]) begin
                    if (done) begin
                        rotation <= (rotation >= 5'd13) ? rotation - 5'd13 : rotation + 5'd12;
                        step     <= (rotation == 5'd13) ? -3'sd2 : -3'sd1;
                        upper    <= ~upper;
                    end else begin
                        step <= step + 3'sd1;
                    end
                end
            end

            // word range of this stream word
            reg signed [6:0] offset;     // last word that ends in the block's first stream word

            always @* begin
                case (rotation)
                    5'd0:                                offset = 7'sd9;
                    5'd1,  5'd2:                         offset = 7'sd8;
                    5'd3,  5'd4,  5'd5:                  offset = 7'sd7;
                    5'd6,  5'd7:                         offset = 7'sd6;
                    5'd8,  5'd9,  5'd10:                 offset = 7'sd5;
                    5'd11, 5'd12:                        offset = 7'sd4;
                    5'd13, 5'd14, 5'd15:                 offset = 7'sd3;
                    5'd16, 5'd17:                        offset = 7'sd2;
                    5'd18, 5'd19, 5'd20:                 offset = 7'sd1;
                    5'd21, 5'd22:                        offset = 7'sd0;
                    default:                             offset = -7'sd1;
                endcase
            end

            wire signed [6:0] step_wide = {{4{step[2]}}, step};
            wire signed [6:0] high      = offset + 7'sd10 * step_wide;
            wire              eleven    = (rotation == 5'd13) & (step == 3'sd2);
            wire              zero      = EVEN & ~started;

            for (w = 0; w < 24; w = w + 1) begin : g_valid
                if (w == 0) begin : g_first
                    assign cut_valid[c][w] = ((high >= 7'sd0) & (high <= 7'sd9)) | zero;
                end else begin : g_middle
                    assign cut_valid[c][w] = (high >= w) & (high <= w + 9);
                end
            end

            assign cut_valid[c][24] = (high >= 7'sd24) | eleven;
            assign done             = cut_valid[c][24];
            assign cut_own[c]       = (upper == UPPER);
            assign cut_rotation[c]  = rotation;
            assign cut_raw[c]       = eleven;
            assign cut_zero[c]      = zero;

            // column blocks
            wire finish = column_valid[c] & done & cut_own[c];

            always @(posedge clk) begin
                if (column_rst[c]) begin
                    base_row[c]   <= 8'd0;
                    base_macro[c] <= 3'd0;
                    bank[c]       <= 1'b0;
                end else if (finish) begin
                    base_row[c]   <= base_row[c] + ((base_macro[c] == 3'd0) ? 8'd4 : 8'd5);
                    base_macro[c] <= (base_macro[c] == 3'd0) ? 3'd5 : base_macro[c] - 3'd1;
                    bank[c]       <= ~bank[c];
                end
            end
        end
    endgenerate

    // CUTTER COPY CHECKS
    // Columns 2 and 3 hold the same cutter state as columns 0 and 1 at every
    // edge after the reset.
    always @(posedge clk) begin
        if (reset_seen) begin
            assert ({g_column[2].rotation, g_column[2].step, g_column[2].upper,
                     g_column[3].rotation, g_column[3].step, g_column[3].upper}
                    == {g_column[0].rotation, g_column[0].step, g_column[0].upper,
                        g_column[1].rotation, g_column[1].step, g_column[1].upper})
                else $error("a column's cutter copy differs from the other copy of its parity");
        end
    end

    // ROTATION CONTROL
    // Each column store registers its cutter's control on the edge that
    // registers the stream word below, and rotates the word itself, so the
    // control leaves here unregistered and only its flops see the band.
    assign col0_rotation = cut_rotation[0];
    assign col0_word0    = cut_valid[0][0];
    assign col0_raw      = cut_raw[0];
    assign col0_zero     = cut_zero[0];
    assign col1_rotation = cut_rotation[1];
    assign col1_word0    = cut_valid[1][0];
    assign col1_raw      = cut_raw[1];
    assign col1_zero     = cut_zero[1];
    assign col2_rotation = cut_rotation[2];
    assign col2_word0    = cut_valid[2][0];
    assign col2_raw      = cut_raw[2];
    assign col2_zero     = cut_zero[2];
    assign col3_rotation = cut_rotation[3];
    assign col3_word0    = cut_valid[3][0];
    assign col3_raw      = cut_raw[3];
    assign col3_zero     = cut_zero[3];

    // OUTPUT REGISTER
    // One stream word serves all four columns. Bank and base are taken before
    // the block's last word advances them.
    reg [24:0]  out_valid [0:3];
    reg [3:0]   out_bank;
    reg [10:0]  out_base  [0:3];
    reg [647:0] stream;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_out_valid
            always @(posedge clk) begin
                if (column_rst[c]) begin
                    out_valid[c] <= 25'd0;
                end else begin
                    out_valid[c] <= cut_own[c] ? cut_valid[c] & {25{column_valid[c]}} : 25'd0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        out_bank    <= bank;
        out_base[0] <= {base_row[0], base_macro[0]};
        out_base[1] <= {base_row[1], base_macro[1]};
        out_base[2] <= {base_row[2], base_macro[2]};
        out_base[3] <= {base_row[3], base_macro[3]};
        stream      <= {tail, in_sample};
    end

    assign out_stream = stream;

    assign col0_valid = out_valid[0];
    assign col1_valid = out_valid[1];
    assign col2_valid = out_valid[2];
    assign col3_valid = out_valid[3];

    assign col0_bank = out_bank[0];
    assign col1_bank = out_bank[1];
    assign col2_bank = out_bank[2];
    assign col3_bank = out_bank[3];

    assign col0_base = out_base[0];
    assign col1_base = out_base[1];
    assign col2_base = out_base[2];
    assign col3_base = out_base[3];

endmodule
