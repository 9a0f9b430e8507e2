`timescale 1ns/1ps

module reset_xcheck_top_tb;

    localparam RING_BITS = 808;

    // CLOCKS
    reg clk = 1'b0;
    reg ring_clk = 1'b0;

    always begin
        #0.470 clk = 1'b1;
        #0.471 clk = 1'b0;
    end

    always #5 ring_clk = ~ring_clk;

    // DESIGN
    reg          rst_n;
    reg          ring_rst_n;
    reg          rx_valid;
    reg  [599:0] rx_sample;
    reg  [199:0] rx_tent;
    reg          ring_in;
    reg          ring_en;
    reg          ring_load;
    wire         dec_valid;
    wire [199:0] dec_data;
    wire         ring_out;
    wire [39:0]  scan_out;

    mlse_top dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .ring_clk   (ring_clk),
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
        .scan_en    (1'b0),
        .scan_in    (40'bx),
        .scan_out   (scan_out)
    );

    // POWER-UP START
    // Every register starts unknown. +power_up_request starts the ring's
    // request at 1 and its hold register at known settings, which the core
    // must not commit while ring_rst_n is low, because the tiles' hold
    // registers are still unknown.
    localparam [38:0] POWER_UP_HOLD = 39'h0a5c3f1e2d;

    reg power_up_request;

    initial begin
        power_up_request = $test$plusargs("power_up_request");
        if (power_up_request) begin
            dut.u_config.request = 1'b1;
            dut.u_config.hold    = POWER_UP_HOLD;
        end
    end

`ifdef XCHECK_BREAK_RING_RESET_WAIT
    // The break takes the core's wait for ring_rst_n away, as the RTL was
    // before it had one.
    initial force dut.u_config.ring_reset_core = 1'b0;
`endif

    // CORE STIMULUS
    // Data is unknown whenever rx_valid is 0, so nothing of an idle word may
    // reach an output.
    integer reset_cycles;
    integer idle_cycles;
    integer traffic_cycles;
    integer seed;
    integer cycle;
    integer i;
    reg     finished = 1'b0;

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
        if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 300;
        if (!$value$plusargs("traffic_cycles=%d", traffic_cycles)) traffic_cycles = 700;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;

        rst_n     = 1'b0;
        rx_valid  = 1'b0;
        rx_sample = 600'bx;
        rx_tent   = 200'bx;
        repeat (reset_cycles) @(posedge clk);
        #0.1 rst_n = 1'b1;

        repeat (idle_cycles) @(posedge clk);

        for (cycle = 0; cycle < traffic_cycles; cycle = cycle + 1) begin
            @(posedge clk);
            #0.1;
            rx_valid = ($random(seed) & 3) != 0;
            if (rx_valid) begin
                for (i = 0; i < 100; i = i + 1) begin
                    rx_sample[6*i +: 6] = $random(seed);
                    rx_tent[2*i +: 2]   = $random(seed);
                end
            end else begin
                rx_sample = 600'bx;
                rx_tent   = 200'bx;
            end
        end
        finished = 1'b1;
    end

    // RING STIMULUS
    // ring_en rises well after the ring reset, so every later edge is a shift.
    integer ring_reset_cycles;
    integer ring_shifts = 0;

    initial begin
        if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) ring_reset_cycles = 4;

        ring_rst_n = 1'b0;
        ring_en    = 1'b0;
        ring_load  = 1'b0;
        ring_in    = 1'bx;
        repeat (ring_reset_cycles) @(posedge ring_clk);
        #0.1 ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        forever begin
            #0.1;
            ring_en = 1'b1;
            ring_in = $random(seed);
            @(posedge ring_clk);
            ring_shifts = ring_shifts + 1;
        end
    end

    // COMMIT CONTROLS
    // Icarus takes the else branch of an if whose condition is unknown, so an
    // unknown commit leaves the settings and the tiles' levels as they were
    // and reaches no port. The commit and each of its copies down to the
    // tiles' registered ones are therefore checked themselves. The tiles'
    // registered copies take the reset copies' 0 a cycle later than the
    // rest, so they are checked from the fifth cycle.
    wire [7:0] tile_commit;
    wire [7:0] tile_commit_registered;

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tile_commit
            assign tile_commit[t]            = dut.g_tile[t].tile_commit;
            assign tile_commit_registered[t] = dut.g_tile[t].u_tile.cfg_commit_q;
        end
    endgenerate

    // CHECKS
    // Every cycle from the fourth edge of rst_n on is checked at the falling
    // edge, where each output holds the value the next rising edge samples.
    integer edges = 0;
    integer checked = 0;
    integer failures = 0;
    integer words = 0;
    integer unknown_words = 0;

    always @(posedge clk) begin
        edges <= edges + 1;
    end

    task complain;
        input [8*64-1:0] message;
        begin
            failures = failures + 1;
            if (failures <= 10) begin
                $display("FAIL cycle %0d: %0s", edges, message);
            end
        end
    endtask

    always @(negedge clk) begin
        if (edges >= 4 && !finished) begin
            checked = checked + 1;
            if (dec_valid !== 1'b0 && dec_valid !== 1'b1) begin
                complain("dec_valid is unknown");
            end
            if (^scan_out === 1'bx) begin
                complain("scan_out is unknown");
            end
            if (dec_valid === 1'b0 && dec_data !== 200'd0) begin
                complain("dec_data is not 0 without dec_valid");
            end
            if (ring_shifts >= RING_BITS && ring_out !== 1'b0 && ring_out !== 1'b1) begin
                complain("ring_out is unknown after the whole ring was shifted");
            end
            if (^{dut.u_config.commit, dut.cfg_commit} === 1'bx) begin
                complain("the commit or cfg_commit is unknown");
            end
            if (^{dut.column_commit, tile_commit} === 1'bx) begin
                complain("a column's or a tile's commit is unknown");
            end
            if (edges >= 5 && ^tile_commit_registered === 1'bx) begin
                complain("a tile's registered commit is unknown");
            end
            if (dec_valid === 1'b1) begin
                words = words + 1;
                if (^dec_data === 1'bx) begin
                    unknown_words = unknown_words + 1;
                    complain("dec_data has unknown bits with dec_valid");
                end
            end
        end
    end

    // RESULT
    initial begin
        wait (finished);
        if (words == 0) begin
            complain("no output word in the whole run");
        end
        if (power_up_request) begin
            $display("mlse_top: power-up start with request 1 and hold %h", POWER_UP_HOLD);
        end else begin
            $display("mlse_top: power-up start with every register unknown");
        end
        $display("mlse_top: %0d cycles checked, %0d output words (%0d with unknown bits), %0d ring shifts",
                 checked, words, unknown_words, ring_shifts);
        if (ring_shifts < RING_BITS) begin
            $display("note: ring_out is not checked, the ring was shifted by %0d of %0d bits",
                     ring_shifts, RING_BITS);
        end
        if (failures) begin
            $display("FAIL: %0d unknown or unmasked outputs or commits", failures);
            $fatal(1);
        end
        $display("PASS: mlse_top outputs and commits known from the fourth cycle of the reset");
        $finish;
    end

endmodule
