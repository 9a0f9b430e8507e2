// Top ring segment with the core settings, the commit handshake and the sticky flags.
module config_segment (
    input  wire        clk,
    input  wire        reset,            // core reset, synchronized
    input  wire        ring_clk,
    input  wire        ring_reset,       // ring reset, synchronized
    input  wire        ring_reset_core,  // ring reset port, synchronized into clk
    input  wire        ring_in,
    input  wire        ring_en,
    input  wire        ring_load,
    output wire        ring_out,
    output wire        tile_ring_en,
    output wire        tile_ring_load,
    output reg         cfg_commit,
    input  wire        overflow_event,
    input  wire        underrun_event,
    input  wire        late_event,
    output reg  [5:0]  w1,
    output reg  [5:0]  w2,
    output reg  [11:0] d1,
    output reg  [11:0] d2
);

    // RING CONTROLS
    reg         request;
    reg         refused;
    wire        ack_ring;
    wire [2:0]  flags_ring;

    wire shift_enable   = ring_en & ~ring_reset;
    wire load           = ring_load & ~ring_reset;
    wire handshake_open = request | ack_ring;
    wire accept         = load & ~handshake_open;
    wire refuse         = load & handshake_open;

    assign tile_ring_en   = shift_enable;
    assign tile_ring_load = accept;

    // SHIFT REGISTER
    reg [39:0] shift;
    reg [38:0] hold;

    always @(posedge ring_clk) begin
        if (shift_enable) begin
            shift <= {shift[38:0], ring_in};
        end else begin
            shift[39:36] <= {refused, flags_ring};
        end
    end

    assign ring_out = shift[39];

    always @(posedge ring_clk) begin
        if (accept) begin
            hold <= shift[38:0];
        end
    end

    // REQUEST AND REFUSED FLAG
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            request <= 1'b0;
        end else if (accept) begin
            request <= 1'b1;
        end else if (ack_ring) begin
            request <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            refused <= 1'b0;
        end else if (refuse) begin
            refused <= 1'b1;
        end else if (accept & shift[39]) begin
            refused <= 1'b0;
        end
    end

    // CROSSINGS
    reg       ack;
    reg [2:0] flags;
    wire      request_core;

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_core)
    );

    sync_2ff u_ack_sync (
        .clk (ring_clk),
        .d   (ack),
        .q   (ack_ring)
    );

    genvar f;
    generate
        for (f = 0; f < 3; f = f + 1) begin : g_flag_sync
            sync_2ff u_flag_sync (
                .clk (ring_clk),
                .d   (flags[f]),
                .q   (flags_ring[f])
            );
        end
    endgenerate

    // COMMIT
    // The tiles leave reset four cycles after the band, so a commit waits
    // until the core has been out of reset for 8 cycles to reach them all.
    // It also waits while ring_rst_n is low: the request and the hold
    // registers start at any value, and the ring reset clears the request
    // only at its third ring_clk edge, which comes after the core is awake
    // when both resets start together at their minimum lengths. ring_rst_n
    // rises at least one ring_clk period after that edge, and its
    // synchronizer here is no faster than the request's, so the core sees
    // the cleared request before it sees the ring out of reset.
    reg  [3:0] awake;
    reg  [2:0] tile_wait;
    wire       commit = request_core & ~ack & awake[3] & ~ring_reset_core;

    always @(posedge clk) begin
        if (reset) begin
            awake <= 4'd0;
        end else if (~awake[3]) begin
            awake <= awake + 4'd1;
        end
    end

    // The tiles copy their hold registers at the fourth edge after the
    // commit. A ring reset can drop the request earlier, so the acknowledge
    // is held until then to keep the ring from loading new values.
    always @(posedge clk) begin
        if (reset) begin
            tile_wait <= 3'd0;
        end else if (commit) begin
            tile_wait <= 3'd4;
        end else if (tile_wait != 3'd0) begin
            tile_wait <= tile_wait - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            ack <= 1'b0;
        end else if (commit) begin
            ack <= 1'b1;
        end else if (~request_core & (tile_wait == 3'd0)) begin
            ack <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            cfg_commit <= 1'b0;
        end else begin
            cfg_commit <= commit;
        end
    end

    // COMMIT TIMING CHECKS
    // The benches start every register at a random value, so the checks wait
    // for a reset. Icarus has no $past, so the reset X-check runs without the
    // first one.
    // A random start fakes a reset of a few edges through the synchronizer
    // and the reset copies, and rst_n lasts at least sixteen, so a reset
    // counts once it has lasted eight edges. An unknown reset clears the count
    // in Icarus, which takes the else branch.
    reg [3:0] reset_edges = 4'd0;
    wire      reset_seen  = reset_edges[3];

    always @(posedge clk) begin
        if (!reset_seen) begin
            if (reset) begin
                reset_edges <= reset_edges + 4'd1;
            end else begin
                reset_edges <= 4'd0;
            end
        end
    end

`ifndef __ICARUS__
    always @(posedge clk) begin
        if (reset_seen) begin
            assert ($past(reset) | ~$past(ack) | ack | (&{$past(ack, 2), $past(ack, 3), $past(ack, 4), $past(ack, 5)}))
                else $error("acknowledge dropped before the fifth edge after the commit");
        end
    end
`endif

    always @(posedge ring_clk) begin
        assert (~reset_seen | ~accept | (tile_wait == 3'd0))
            else $error("load accepted while the tiles have still to copy their hold registers");
    end

    // The hold register is stable while the request is high, so it is
    // sampled directly once the synchronized request is seen.
    always @(posedge clk) begin
        if (reset) begin
            w1 <= 6'd0;
            w2 <= 6'd0;
            d1 <= 12'd32;
            d2 <= 12'd64;
        end else if (commit) begin
            w1 <= hold[5:0];
            w2 <= hold[11:6];
            d1 <= hold[23:12];
            d2 <= hold[35:24];
        end
    end

    // STICKY FLAGS
    // A new event wins over a clear in the same cycle.
    wire [2:0] events = {late_event, underrun_event, overflow_event};
    wire [2:0] clear  = {3{commit}} & hold[38:36];

    always @(posedge clk) begin
        if (reset) begin
            flags <= 3'd0;
        end else begin
            flags <= (flags & ~clear) | events;
        end
    end

endmodule
