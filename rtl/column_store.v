// Column store that rotates one column's block words into place, keeps them in six macros and reads them to two tiles.
module column_store (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [24:0]  in_valid,
    input  wire         in_bank,
    input  wire [10:0]  in_base,
    input  wire [647:0] in_stream,       // lanes 92 to 99 of the previous word above the word
    input  wire [4:0]   in_rotation,     // R/4 of the column's cutter
    input  wire         in_word0,        // group 10 takes word 0
    input  wire         in_raw,          // group 10 takes lanes 92 to 99 as received
    input  wire         in_zero,         // first word after reset
    output reg          north_sw0_valid,
    output reg          north_sw0_first,
    output reg  [3:0]   north_sw0_eng,
    output reg  [59:0]  north_sw0_data,
    output reg          north_sw1_valid,
    output reg          north_sw1_first,
    output reg  [3:0]   north_sw1_eng,
    output reg  [59:0]  north_sw1_data,
    output reg          south_sw0_valid,
    output reg          south_sw0_first,
    output reg  [3:0]   south_sw0_eng,
    output reg  [59:0]  south_sw0_data,
    output reg          south_sw1_valid,
    output reg          south_sw1_first,
    output reg  [3:0]   south_sw1_eng,
    output reg  [59:0]  south_sw1_data,
    output wire         overflow,
    output wire         underrun
);

    genvar b;
    genvar w;
    genvar m;
    genvar p;

    // ROTATION CONTROL
    // The packer registers the stream word on the same edge.
    reg [4:0] rotation;
    reg       take_word0;
    reg       take_raw;
    reg       zero;

    always @(posedge clk) begin
        rotation   <= in_rotation;
        take_word0 <= in_word0;
        take_raw   <= in_raw;
        zero       <= in_zero;
    end

    // SPLICE
    // Lanes 90+P to 99 of a block's straddling word come from the previous word.
    reg [7:0] from_tail;

    always @* begin
        case (rotation)
            5'd3,  5'd8,  5'd13, 5'd18, 5'd23:   from_tail = 8'b1111_1111;
            5'd1,  5'd6,  5'd11, 5'd16, 5'd21:   from_tail = 8'b1111_1100;
            5'd4,  5'd9,  5'd14, 5'd19, 5'd24:   from_tail = 8'b1111_0000;
            5'd2,  5'd7,  5'd12, 5'd17, 5'd22:   from_tail = 8'b1100_0000;
            default:                             from_tail = 8'b0000_0000;
        endcase
    end

    wire [599:0] spliced;

    assign spliced[551:0] = in_stream[551:0];

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_splice
            assign spliced[552 + 6*p +: 6] = from_tail[p] ? in_stream[600 + 6*p +: 6] : in_stream[552 + 6*p +: 6];
        end
    endgenerate

    // ROTATOR
    // Position q takes lane (q+R) mod 100.
    wire [599:0] stage [0:5];

    assign stage[0] = spliced;

    generate
        for (p = 0; p < 5; p = p + 1) begin : g_rotate
            localparam integer SHIFT = 24 << p;
            wire [599:0] turned = {stage[p][SHIFT-1:0], stage[p][599:SHIFT]};

            assign stage[p+1] = rotation[p] ? turned : stage[p];
        end
    endgenerate

    wire [599:0] rotated = stage[5];

    // GROUP 10
    reg [59:0] group10;

    always @* begin
        if (zero) begin
            group10 = 60'd0;
        end else if (take_word0) begin
            group10 = rotated[59:0];
        end else if (take_raw) begin
            group10 = {12'd0, in_stream[599:552]};
        end else begin
            group10 = {12'd0, rotated[287:240]};
        end
    end

    // LANDING REGISTER
    // Word w in group w mod 10, words 0 and 24 in group 10.
    reg [24:0]  land_valid;
    reg         land_bank;
    reg [10:0]  land_base;
    reg [659:0] land_data;

    always @(posedge clk) begin
        if (rst) begin
            land_valid <= 25'd0;
        end else begin
            land_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        land_bank <= in_bank;
        land_base <= in_base;
        land_data <= {group10, rotated};
    end

    // SCHEDULER
    wire [1:0]  land_group;
    wire [99:0] staged_group;
    wire [49:0] write_slot;
    wire [35:0] write_class;
    wire [5:0]  macro_enable;
    wire [5:0]  macro_write;
    wire [47:0] macro_address;
    wire [3:0]  port_valid;
    wire [3:0]  port_first;
    wire [15:0] port_engine;
    wire [23:0] port_macro;

    column_scheduler u_scheduler (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (land_valid),
        .in_bank       (land_bank),
        .in_base       (land_base),
        .land_group    (land_group),
        .staged_group  (staged_group),
        .write_slot    (write_slot),
        .write_class   (write_class),
        .macro_enable  (macro_enable),
        .macro_write   (macro_write),
        .macro_address (macro_address),
        .port_valid    (port_valid),
        .port_first    (port_first),
        .port_engine   (port_engine),
        .port_macro    (port_macro),
        .overflow      (overflow),
        .underrun      (underrun)
    );

    // STAGING
    // Slot w + 25b holds word w of the bank-b block. Each slot loads on its own
    // clock gate straight from the packer group of its word.
    wire [59:0] staged [0:49];

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            for (w = 0; w < 25; w = w + 1) begin : g_slot
                localparam integer WIDTH = (w == 24) ? 48 : 60;
                localparam integer GROUP = (w == 0 || w == 24) ? 10 : w % 10;

                wire             slot_clk;
                reg [WIDTH-1:0]  word;
                reg [1:0]        group;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (land_valid[w] & (land_bank == b)),
                    .test_enable (scan_en),
                    .gated_clk   (slot_clk)
                );

                always @(posedge slot_clk) begin
                    word  <= land_data[60*GROUP +: WIDTH];
                    group <= land_group;
                end

                assign staged[25*b + w]                 = {{(60 - WIDTH){1'b0}}, word};
                assign staged_group[2*(25*b + w) +: 2] = group;
            end
        end
    endgenerate

    // CLASS HEADS
    // Class r of a bank is its words r, r+6, r+12, r+18 (and 24), which go to one macro.
    reg [59:0] class_word [0:11];

    integer c;
    integer s;

    always @* begin
        for (c = 0; c < 12; c = c + 1) begin
            class_word[c] = 60'd0;
        end
        for (s = 0; s < 50; s = s + 1) begin
            c = 6 * (s / 25) + (s % 25) % 6;
            class_word[c] = class_word[c] | (staged[s] & {60{write_slot[s]}});
        end
    end

    // MACROS
    // Bank b feeds macro m from one of its three classes (m-2h-b) mod 6, as
    // the block's base mod 6 (2h+b) has the parity of the bank.
    wire [59:0] read_data [0:5];

    generate
        for (m = 0; m < 6; m = m + 1) begin : g_macro
            wire [5:0] pick = write_class[6*m +: 6];

            wire [59:0] write_word = ({60{pick[0]}} & class_word[(m + 6) % 6])
                                   | ({60{pick[1]}} & class_word[(m + 4) % 6])
                                   | ({60{pick[2]}} & class_word[(m + 2) % 6])
                                   | ({60{pick[3]}} & class_word[6 + (m + 5) % 6])
                                   | ({60{pick[4]}} & class_word[6 + (m + 3) % 6])
                                   | ({60{pick[5]}} & class_word[6 + (m + 1) % 6]);

            reg  [59:0] write_data;
            reg  [59:0] read_word;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [63:0] macro_out;             // bits 63:60 are written as 0
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                write_data <= write_word;
            end

            sram_256x64 u_sram (
                .clk        (clk),
                .enable     (macro_enable[m]),
                .write      (macro_write[m]),
                .address    (macro_address[8*m +: 8]),
                .write_data ({4'd0, write_data}),
                .read_data  (macro_out)
            );

            always @(posedge clk) begin
                read_word <= macro_out[59:0];
            end

            assign read_data[m] = read_word;
        end
    endgenerate

    // WORD PORTS
    wire [59:0] port_data [0:3];

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            wire [5:0] pick = port_macro[6*p +: 6];

            assign port_data[p] = ({60{pick[0]}} & read_data[0])
                                | ({60{pick[1]}} & read_data[1])
                                | ({60{pick[2]}} & read_data[2])
                                | ({60{pick[3]}} & read_data[3])
                                | ({60{pick[4]}} & read_data[4])
                                | ({60{pick[5]}} & read_data[5]);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            north_sw0_valid <= 1'b0;
            north_sw1_valid <= 1'b0;
            south_sw0_valid <= 1'b0;
            south_sw1_valid <= 1'b0;
        end else begin
            north_sw0_valid <= port_valid[0];
            north_sw1_valid <= port_valid[1];
            south_sw0_valid <= port_valid[2];
            south_sw1_valid <= port_valid[3];
        end
    end

    always @(posedge clk) begin
        north_sw0_first <= port_first[0];
        north_sw1_first <= port_first[1];
        south_sw0_first <= port_first[2];
        south_sw1_first <= port_first[3];
        north_sw0_eng   <= port_engine[3:0];
        north_sw1_eng   <= port_engine[7:4];
        south_sw0_eng   <= port_engine[11:8];
        south_sw1_eng   <= port_engine[15:12];
        north_sw0_data  <= port_data[0];
        north_sw1_data  <= port_data[1];
        south_sw0_data  <= port_data[2];
        south_sw1_data  <= port_data[3];
    end

endmodule
