// Block packer that cuts the corrected stream into the ten-sample words of each column's blocks.
module block_packer (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire [599:0] in_sample,
    output wire [647:0] out_stream,      // lanes 92 to 99 of the previous word above the word
    output wire [4:0]   cutter0_rotation,
    output wire         cutter0_word0,
    output wire         cutter0_raw,
    output wire         cutter0_zero,
    output wire [4:0]   cutter1_rotation,
    output wire         cutter1_word0,
    output wire         cutter1_raw,
    output wire         cutter1_zero,
    output wire [24:0]  col0_valid,
    output wire         col0_bank,
    output wire [10:0]  col0_base,
    output wire [24:0]  col1_valid,
    output wire         col1_bank,
    output wire [10:0]  col1_base,
    output wire [24:0]  col2_valid,
    output wire         col2_bank,
    output wire [10:0]  col2_base,
    output wire [24:0]  col3_valid,
    output wire         col3_bank,
    output wire [10:0]  col3_base
);

    // Two cutters share the work: cutter 0 takes the even blocks (columns 0 and
    // 2) and cutter 1 the odd ones (columns 1 and 3). A cutter follows the
    // block's start lane R = (224k-12) mod 100, a multiple of 4, by which the
    // column stores rotate the word so that word w of the block lands in group
    // w mod 10. Word 0 and word 24 always travel in group 10, because word 0 of
    // block 0 meets word 10 and word 24 can meet word 14 in one stream word.

    genvar u;
    genvar w;

    // STREAM START
    reg        started;                 // a word has been accepted since reset
    reg [47:0] previous_tail;           // lanes 92 to 99 of the previous word

    always @(posedge clk) begin
        if (rst) begin
            started <= 1'b0;
        end else if (in_valid) begin
            started <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            previous_tail <= in_sample[599:552];
        end
    end

    wire [47:0] tail = started ? previous_tail : 48'd0;

    // CUTTERS
    wire [24:0] cut_valid    [0:1];
    wire        cut_upper    [0:1];     // 1 while the cutter serves column u+2
    wire        cut_done     [0:1];
    wire [4:0]  cut_rotation [0:1];
    wire        cut_raw      [0:1];
    wire        cut_zero     [0:1];

    generate
        for (u = 0; u < 2; u = u + 1) begin : g_cutter

            reg        [4:0] rotation;   // R/4
            reg signed [2:0] step;       // stream word within the block, from its first lane's word
            reg              upper;

            always @(posedge clk) begin
                if (rst) begin
                    rotation <= (u == 0) ? 5'd22 : 5'd3;
                    step     <= (u == 0) ? 3'sd1 : -3'sd2;
                    upper    <= 1'b0;
                end else if (in_valid) begin
                    if (cut_done[u]) begin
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
            wire              zero      = (u == 0) & ~started;

            for (w = 0; w < 24; w = w + 1) begin : g_valid
                if (w == 0) begin : g_first
                    assign cut_valid[u][w] = ((high >= 7'sd0) & (high <= 7'sd9)) | zero;
                end else begin : g_middle
                    assign cut_valid[u][w] = (high >= w) & (high <= w + 9);
                end
            end

            assign cut_valid[u][24] = (high >= 7'sd24) | eleven;
            assign cut_done[u]      = cut_valid[u][24];
            assign cut_upper[u]     = upper;
            assign cut_rotation[u]  = rotation;
            assign cut_raw[u]       = eleven;
            assign cut_zero[u]      = zero;
        end
    endgenerate

    // ROTATION CONTROL
    // Each column store registers its cutter's control on the edge that
    // registers the stream word below, and rotates the word itself, so the
    // control leaves here unregistered and only its flops see the band.
    assign cutter0_rotation = cut_rotation[0];
    assign cutter0_word0    = cut_valid[0][0];
    assign cutter0_raw      = cut_raw[0];
    assign cutter0_zero     = cut_zero[0];
    assign cutter1_rotation = cut_rotation[1];
    assign cutter1_word0    = cut_valid[1][0];
    assign cutter1_raw      = cut_raw[1];
    assign cutter1_zero     = cut_zero[1];

    // COLUMN BLOCKS
    // The base 29j mod 1536 is kept as its macro row (base div 6) and macro (base mod 6).
    reg [7:0] base_row   [0:3];
    reg [2:0] base_macro [0:3];
    reg [3:0] bank;

    genvar c;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column
            wire finish = in_valid & cut_done[c % 2] & (cut_upper[c % 2] == (c / 2 == 1));

            always @(posedge clk) begin
                if (rst) begin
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

    // OUTPUT REGISTER
    // One stream word serves all four columns. Bank and base are taken before
    // the block's last word advances them.
    wire [24:0] valid_even = cut_valid[0] & {25{in_valid}};
    wire [24:0] valid_odd  = cut_valid[1] & {25{in_valid}};

    reg [24:0]  out_valid [0:3];
    reg [3:0]   out_bank;
    reg [10:0]  out_base  [0:3];
    reg [647:0] stream;

    always @(posedge clk) begin
        if (rst) begin
            out_valid[0] <= 25'd0;
            out_valid[1] <= 25'd0;
            out_valid[2] <= 25'd0;
            out_valid[3] <= 25'd0;
        end else begin
            out_valid[0] <= cut_upper[0] ? 25'd0 : valid_even;
            out_valid[2] <= cut_upper[0] ? valid_even : 25'd0;
            out_valid[1] <= cut_upper[1] ? 25'd0 : valid_odd;
            out_valid[3] <= cut_upper[1] ? valid_odd : 25'd0;
        end
    end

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
