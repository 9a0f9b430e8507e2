// Output buffer that fetches decided blocks and cuts the output words in stream order.
module output_buffer #(
    parameter ENGINES = 14
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         accepted,        // input register valid, one cycle after the port
    output reg  [7:0]   fetch_valid,     // one per tile
    output reg  [4:0]   fetch_slot,
    output reg  [3:0]   fetch_engine,
    output wire [55:0]  select_next,     // seven prefetch words per tile, for the stores' next edge
    input  wire [447:0] merge,
    output reg          dec_valid,
    output reg  [199:0] dec_data
);

    // For a word taken at the port in cycle P, the pulse sits in line[i] in
    // cycle P+3+i. It reaches line[CUT_TAP] in P+L_OUT-2, the cut controls in
    // P+L_OUT-1 and dec_valid in P+L_OUT. The fetch tap is FETCH_LEAD cycles
    // before dec_valid.
    localparam L_OUT      = 320;
    localparam FETCH_LEAD = 12;
    localparam CUT_TAP    = L_OUT - 5;
    localparam FETCH_TAP  = L_OUT - FETCH_LEAD - 3;

    // The delay line is not reset. Its taps stay masked for FLUSH cycles after
    // a reset. By then the zeros shifted in during the reset (16 cycles or
    // more) have pushed out every older pulse, and no pulse of the new stream
    // has reached the fetch tap yet. The mask counts from the band's reset and
    // not from the skip counter's, so it stays at 306 cycles.
    localparam [8:0] FLUSH = FETCH_TAP + 1;

    // ACCEPTED COPY
    // The canceller's input register sits at the west end of the band, so its
    // valid is registered again here and the whole buffer runs one cycle
    // behind it. The skip counter takes the reset one cycle late for the same
    // reason. The taps above are one stage shorter, so every output keeps its
    // cycle. Keep holds the copy as a register of this unit.
    reg accepted_copy;
    reg count_reset;

    (* keep *)
    always @(posedge clk) begin
        accepted_copy <= accepted;
    end

    always @(posedge clk) begin
        count_reset <= reset;
    end

    // COPY CHECKS
    // The benches start every register at a random value, so the checks wait
    // for a reset. Icarus has no $past, so the reset X-check runs without them.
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
            assert (accepted_copy == $past(accepted))
                else $error("the output buffer's accepted copy is not the canceller's valid one cycle late");
            assert (count_reset == $past(reset))
                else $error("the output buffer's skip counter does not take its reset one cycle late");
        end
    end
`endif

    // SKIP THE FIRST THREE WORDS
    reg  [1:0] skipped;
    wire       counted = skipped == 2'd3;

    always @(posedge clk) begin
        if (count_reset) begin
            skipped <= 2'd0;
        end else if (accepted_copy & ~counted) begin
            skipped <= skipped + 2'd1;
        end
    end

    // DELAY LINE
    reg [CUT_TAP:0] line;
    reg [8:0]       flush;
    wire            flushed = flush == FLUSH;

    always @(posedge clk) begin
        line <= {line[CUT_TAP-1:0], accepted_copy & counted};
    end

    always @(posedge clk) begin
        if (reset) begin
            flush <= 9'd0;
        end else if (~flushed) begin
            flush <= flush + 9'd1;
        end
    end

    wire fetch_tap = line[FETCH_TAP] & flushed;
    wire cut_tap   = line[CUT_TAP] & flushed;

    // FETCH
    // Balance of decided symbols fetched ahead of the last symbol of the
    // word at the fetch tap. Each word fetches at most one new block.
    reg  signed [8:0] ahead;
    reg         [2:0] tile;
    reg         [4:0] slot;
    reg         [3:0] engine;
    wire              needed = ahead <= 9'sd0;

    always @(posedge clk) begin
        if (reset) begin
            ahead  <= -9'sd99;
            tile   <= 3'd0;
            slot   <= 5'd0;
            engine <= 4'd0;
        end else if (fetch_tap) begin
            ahead <= needed ? ahead + 9'sd124 : ahead - 9'sd100;
            if (needed) begin
                tile <= tile + 3'd1;
                if (tile == 3'd7) begin
                    slot   <= slot + 5'd1;
                    engine <= (engine == ENGINES - 1) ? 4'd0 : engine + 4'd1;
                end
            end
        end
    end

    integer x;

    always @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 8'd0;
        end else begin
            for (x = 0; x < 8; x = x + 1) begin
                fetch_valid[x] <= fetch_tap & needed & (tile == x[2:0]);
            end
        end
    end

    always @(posedge clk) begin
        fetch_slot   <= slot;
        fetch_engine <= engine;
    end

    // CUT CONTROL
    // Output word t starts in stream word g = floor(25t/8) at byte t mod 8.
    // Word g sits in prefetch word g mod 7 of tile (g div 7) mod 8, so the
    // four words of a cut come from at most two tiles.
    reg  [2:0] phase;                // t mod 8
    reg  [2:0] first_word;           // g mod 7
    reg  [2:0] first_tile;           // (g div 7) mod 8
    wire [3:0] next_word = {1'b0, first_word} + ((phase == 3'd7) ? 4'd4 : 4'd3);
    wire       wrap      = next_word >= 4'd7;

    always @(posedge clk) begin
        if (reset) begin
            phase      <= 3'd0;
            first_word <= 3'd0;
            first_tile <= 3'd0;
        end else if (cut_tap) begin
            phase      <= phase + 3'd1;
            first_word <= wrap ? next_word[2:0] - 3'd7 : next_word[2:0];
            first_tile <= first_tile + {2'd0, wrap};
        end
    end

    reg  [6:0] cut_word;             // one-hot g mod 7
    reg  [7:0] cut_byte;             // one-hot t mod 8, 0 without a cut
    integer    j;

    always @(posedge clk) begin
        for (j = 0; j < 7; j = j + 1) begin
            cut_word[j] <= first_word == j[2:0];
        end
        for (j = 0; j < 8; j = j + 1) begin
            cut_byte[j] <= cut_tap & (phase == j[2:0]);
        end
    end

    // NEXT SELECT
    // Each decision store registers its seven select bits beside itself, on
    // the same edge as cut_word. The buffer drives their next value, which
    // has a whole cycle to cross the band to stores up to 600 um west.
    wire [2:0] second_tile = first_tile + 3'd1;

    genvar store;
    genvar entry;

    generate
        for (store = 0; store < 8; store = store + 1) begin : g_select
            for (entry = 0; entry < 7; entry = entry + 1) begin : g_entry
                assign select_next[7*store + entry] = (entry >= first_word) ? (first_tile == store) : (second_tile == store);
            end
        end
    endgenerate

    // WORD ROTATION
    // The selections are one-hot AND-OR trees, which map onto fewer cells
    // than a logarithmic shifter in a library without multiplexers.
    wire [255:0] rotated [0:7];

    assign rotated[0] = 256'd0;

    genvar r;
    genvar w;
    generate
        for (r = 0; r < 7; r = r + 1) begin : g_rotate
            wire [255:0] pick;

            for (w = 0; w < 4; w = w + 1) begin : g_word
                assign pick[64*w +: 64] = {64{cut_word[r]}} & merge[64*((r+w)%7) +: 64];
            end

            assign rotated[r+1] = rotated[r] | pick;
        end
    endgenerate

    wire [255:0] window = rotated[7];

    // BYTE ALIGNMENT
    // A cycle without a cut selects no byte offset, so the output word is 0.
    wire [7:0]   byte_enable = cut_byte & {8{~reset}};
    wire         due         = |byte_enable;
    wire [199:0] aligned [0:8];

    assign aligned[0] = 200'd0;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_align
            assign aligned[r+1] = aligned[r] | ({200{byte_enable[r]}} & window[8*r +: 200]);
        end
    endgenerate

    // OUTPUT REGISTERS
    always @(posedge clk) begin
        dec_valid <= due;
        dec_data  <= aligned[8];
    end

endmodule
