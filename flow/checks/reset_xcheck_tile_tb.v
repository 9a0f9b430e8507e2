`timescale 1ns/1ps

module reset_xcheck_tile_tb;

    localparam RING_BITS = 96;

    // CLOCKS
    reg clk = 1'b0;
    reg ring_clk = 1'b0;

    always begin
        #0.470 clk = 1'b1;
        #0.471 clk = 1'b0;
    end

    always #5 ring_clk = ~ring_clk;

    // DESIGN
    reg         rst_n;
    reg         sw0_valid;
    reg         sw0_first;
    reg  [3:0]  sw0_eng;
    reg  [59:0] sw0_data;
    reg         sw1_valid;
    reg         sw1_first;
    reg  [3:0]  sw1_eng;
    reg  [59:0] sw1_data;
    reg         dw_ready;
    reg         cfg_commit;
    reg         ring_in;
    reg         ring_en;
    wire        dw_valid;
    wire [3:0]  dw_eng;
    wire [2:0]  dw_index;
    wire [63:0] dw_data;
    wire        err_underrun;
    wire        err_overrun;
    wire        ring_out;
    wire [3:0]  scan_out;

    mlse_tile dut (
        .clk          (clk),
        .ring_clk     (ring_clk),
        .rst_n        (rst_n),
        .sw0_valid    (sw0_valid),
        .sw0_first    (sw0_first),
        .sw0_eng      (sw0_eng),
        .sw0_data     (sw0_data),
        .sw1_valid    (sw1_valid),
        .sw1_first    (sw1_first),
        .sw1_eng      (sw1_eng),
        .sw1_data     (sw1_data),
        .dw_valid     (dw_valid),
        .dw_eng       (dw_eng),
        .dw_index     (dw_index),
        .dw_data      (dw_data),
        .dw_ready     (dw_ready),
        .cfg_commit   (cfg_commit),
        .err_underrun (err_underrun),
        .err_overrun  (err_overrun),
        .ring_in      (ring_in),
        .ring_en      (ring_en),
        .ring_load    (1'b0),
        .ring_out     (ring_out),
        .scan_en      (1'b0),
        .scan_in      (4'bx),
        .scan_out     (scan_out)
    );

    // CORE STIMULUS
    // The fields of a port are unknown whenever its valid is 0. Engine
    // numbers 14 and 15 are sent too, and the tile must drop them. dw_ready
    // is mostly low in the second half, so that decision words are replaced.
    // The ring is never loaded, so +commit_before_load, a commit in the idle
    // cycles after the reset, copies the unknown hold register into the
    // levels.
    integer reset_cycles;
    integer idle_cycles;
    integer traffic_cycles;
    integer seed;
    integer cycle;
    reg     commit_before_load;
    reg     finished = 1'b0;

    task send;
        output       valid;
        output       first;
        output [3:0] eng;
        output [59:0] data;
        begin
            valid = $random(seed);
            if (valid) begin
                first = ($random(seed) & 7) == 0;
                eng   = $random(seed);
                data  = {$random(seed), $random(seed)};
            end else begin
                first = 1'bx;
                eng   = 4'bx;
                data  = 60'bx;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
        if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 300;
        if (!$value$plusargs("traffic_cycles=%d", traffic_cycles)) traffic_cycles = 1000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        commit_before_load = $test$plusargs("commit_before_load");

        rst_n     = 1'b0;
        sw0_valid = 1'b0;
        sw1_valid = 1'b0;
        sw0_first = 1'bx;
        sw1_first = 1'bx;
        sw0_eng   = 4'bx;
        sw1_eng   = 4'bx;
        sw0_data  = 60'bx;
        sw1_data  = 60'bx;
        dw_ready  = 1'b0;
        cfg_commit = 1'b0;
        repeat (reset_cycles) @(posedge clk);
        #0.1 rst_n = 1'b1;

        repeat (idle_cycles / 2) @(posedge clk);
        #0.1 cfg_commit = commit_before_load;
        @(posedge clk);
        #0.1 cfg_commit = 1'b0;
        repeat (idle_cycles - idle_cycles / 2 - 1) @(posedge clk);

        for (cycle = 0; cycle < traffic_cycles; cycle = cycle + 1) begin
            @(posedge clk);
            #0.1;
            send(sw0_valid, sw0_first, sw0_eng, sw0_data);
            send(sw1_valid, sw1_first, sw1_eng, sw1_data);
            dw_ready = (cycle < traffic_cycles / 2) ? ($random(seed) & 3) != 0 : ($random(seed) & 15) == 0;
        end
        finished = 1'b1;
    end

    // RING STIMULUS
    integer ring_shifts = 0;

    initial begin
        ring_en = 1'b0;
        ring_in = 1'bx;
        repeat (4) @(posedge ring_clk);
        forever begin
            #0.1;
            ring_en = 1'b1;
            ring_in = $random(seed);
            @(posedge ring_clk);
            ring_shifts = ring_shifts + 1;
        end
    end

    // CHECKS
    // Every cycle from the third edge of rst_n is checked at the falling edge,
    // where each output holds the value the next rising edge samples. dw_eng
    // and dw_index must be known with dw_valid, since the band stores the
    // word by them. Icarus takes the else branch of an if whose condition is
    // unknown, so an unknown registered commit would leave the levels as they
    // were and reach no port. It is therefore checked itself.
    integer edges = 0;
    integer checked = 0;
    integer failures = 0;
    integer words = 0;
    integer unknown_words = 0;
    integer underruns = 0;
    integer overruns = 0;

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
        if (edges >= 3 && !finished) begin
            checked = checked + 1;
            if (^{dw_valid, err_underrun, err_overrun} === 1'bx) begin
                complain("dw_valid, err_underrun or err_overrun is unknown");
            end
            if (^scan_out === 1'bx) begin
                complain("scan_out is unknown");
            end
            if (ring_shifts >= RING_BITS && ring_out !== 1'b0 && ring_out !== 1'b1) begin
                complain("ring_out is unknown after the whole segment was shifted");
            end
            if (^{cfg_commit, dut.cfg_commit_q} === 1'bx) begin
                complain("cfg_commit or its registered copy is unknown");
            end
            if (dw_valid === 1'b1) begin
                words = words + 1;
                if (^{dw_eng, dw_index} === 1'bx) begin
                    complain("dw_eng or dw_index is unknown with dw_valid");
                end
                if (^dw_data === 1'bx) begin
                    unknown_words = unknown_words + 1;
                    complain("dw_data has unknown bits with dw_valid");
                end
            end
            underruns = underruns + (err_underrun === 1'b1);
            overruns  = overruns + (err_overrun === 1'b1);
        end
    end

    // RESULT
    initial begin
        wait (finished);
        if (words == 0) begin
            complain("no decision word in the whole run");
        end
        if (ring_shifts < RING_BITS) begin
            complain("the ring segment was not shifted through");
        end
        if (commit_before_load) begin
            $display("mlse_tile: commit before any ring load");
        end
        $display("mlse_tile: %0d cycles checked, %0d decision words (%0d with unknown bits), %0d underrun and %0d overrun pulses, %0d ring shifts",
                 checked, words, unknown_words, underruns, overruns, ring_shifts);
        if (failures) begin
            $display("FAIL: %0d unknown outputs or commits", failures);
            $fatal(1);
        end
        $display("PASS: mlse_tile outputs and commit known from the third cycle of the reset");
        $finish;
    end

endmodule
