`timescale 1ns/1ps

module random_start_break_tb;

    mlse_top_tb bench ();

    // POWER-UP REQUEST
    // The ring starts out of reset with its request at 1 over the random hold
    // register and no acknowledge on its way back, so the request lasts to
    // the third ring_clk edge of the ring reset. Until ring_rst_n first rises
    // the core does not wait for it, as the RTL was before it had the wait,
    // and commits the random settings. The wait is back for the rest of the
    // run, so only the start can fail.
    initial begin
        bench.dut.u_config.request = 1'b1;
        bench.dut.u_config.u_ack_sync.stage1 = 1'b0;
        bench.dut.u_config.u_ack_sync.stage2 = 1'b0;
        bench.dut.u_ring_reset_sync.stage1 = 1'b1;
        bench.dut.u_ring_reset_sync.stage2 = 1'b1;
        force bench.dut.u_config.ring_reset_core = 1'b0;
        wait (bench.ring_rst_n);
        release bench.dut.u_config.ring_reset_core;
    end

endmodule
