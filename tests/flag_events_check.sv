// Sticky flag path of the top, with every band unit and tile as a stub whose outputs are free.
module flag_events_check #(
    parameter RESET_START = 0            // begin with both resets at their minimum lengths
) (
    input wire         clk,
    input wire         rst_n,
    input wire         ring_rst_n,
    input wire         rx_valid,
    input wire [599:0] rx_sample,
    input wire [199:0] rx_tent,
    input wire         ring_in,
    input wire         ring_en,
    input wire         ring_load,
    input wire         scan_en,
    input wire [39:0]  scan_in
);

    wire         dec_valid;
    wire [199:0] dec_data;
    wire         ring_out;
    wire [39:0]  scan_out;

    // The ring runs on the core clock, so a load and its commit can come in
    // any cycle, faster than the ring's own rule allows.
    mlse_top dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .ring_clk   (clk),
        .ring_rst_n (ring_rst_n),
        .rx_valid   (rx_valid),
        .rx_sample  (rx_sample),
        .rx_tent    (rx_tent),
        .dec_valid  (dec_valid),
        .dec_data   (dec_data),
        .ring_in    (ring_in),
        .ring_en    (ring_en),
        .ring_load  (ring_load),
        .ring_out   (ring_out),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // SOURCES
    // The registers that hold each event, in the order of the flags.
    wire [2:0] sources = {
        |dut.store_late | |dut.tile_overrun,
        |dut.column_underrun | |dut.tile_underrun,
        |dut.column_overflow | |dut.store_overflow
    };

    wire [2:0] flags  = dut.u_config.flags;
    wire [2:0] clear  = dut.u_config.clear;
    wire       reset  = dut.u_config.reset;

    // START
    reg [2:0] edges = 3'd0;
    reg [4:0] start_edges = 5'd0;

    always @(posedge clk) begin
        if (edges != 3'd4) begin
            edges <= edges + 3'd1;
        end
        if (start_edges != 5'd16) begin
            start_edges <= start_edges + 5'd1;
        end
    end

    always @(*) begin
        if (RESET_START) begin
            assume (!rst_n || start_edges == 5'd16);
            assume (!ring_rst_n || start_edges >= 5'd4);
        end
    end

    // FLAG RULE
    // Each flag keeps its value unless a commit clears it, and takes every
    // event of its sources at the third edge, over a clear at the same edge.
    always @(posedge clk) begin
        if (edges == 3'd4) begin
            assert (flags == ($past(reset) ? 3'd0 : ($past(flags) & ~$past(clear)) | $past(sources, 3)));
        end
    end

    // REACHED CASES
    // An event of one cycle meets the commit that clears its flag, and column
    // 3's underrun, the farthest source, sets a flag that was 0.
    genvar f;
    generate
        for (f = 0; f < 3; f = f + 1) begin : g_flag
            always @(posedge clk) begin
                if (edges == 3'd4) begin
                    cover (!$past(reset) && $past(flags[f]) && $past(clear[f]) && flags[f]
                           && $past(sources[f], 3) && !$past(sources[f], 2) && !$past(sources[f], 4));
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (edges == 3'd4) begin
            cover (!$past(reset) && !$past(flags[1]) && flags[1]
                   && $past(dut.column_underrun, 3) == 4'b1000 && $past(dut.tile_underrun, 3) == 8'd0);
        end
    end

endmodule
