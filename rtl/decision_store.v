// Decision store of one tile: skid buffer, block-slot macro and prefetch buffer.
module decision_store #(
    parameter ENGINES = 14
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         dw_valid,
    input  wire [3:0]   dw_eng,
    input  wire [2:0]   dw_index,
    input  wire [63:0]  dw_data,
    output reg          dw_ready,
    input  wire         fetch_valid,
    input  wire [4:0]   fetch_slot,
    input  wire [3:0]   fetch_engine,
    input  wire [6:0]   select_next,     // prefetch words for the merge bus, one cycle ahead
    input  wire [447:0] merge_in,
    output wire [447:0] merge_out,
    output reg          overflow,
    output reg          late
);

    genvar i;
    genvar e;

    // SKID BUFFER
    reg  [2:0] count;
    reg  [3:0] write_pointer;        // one-hot
    reg  [3:0] read_pointer;         // one-hot
    reg        reading;
    wire       push    = dw_valid & ~reset;
    wire       pop     = (count != 3'd0) & ~reading;
    wire       full    = count[2];
    wire       lost    = push & full & ~pop;
    wire       stored  = push & ~lost;
    wire [2:0] count_next = count + {2'd0, stored} - {2'd0, pop};

    always @(posedge clk) begin
        if (reset) begin
            count         <= 3'd0;
            write_pointer <= 4'b0001;
            read_pointer  <= 4'b0001;
            dw_ready      <= 1'b0;
            overflow      <= 1'b0;
        end else begin
            count    <= count_next;
            dw_ready <= (count_next <= 3'd1);
            overflow <= lost;
            if (stored) begin
                write_pointer <= {write_pointer[2:0], write_pointer[3]};
            end
            if (pop) begin
                read_pointer <= {read_pointer[2:0], read_pointer[3]};
            end
        end
    end

    // The benches start every register at a random value, so the checks wait
    // for a reset.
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

    always @(posedge clk) begin
        if (reset_seen & !reset) begin
            assert (!lost) else $error("decision word lost in the skid buffer");
        end
    end

    wire [70:0] head_terms [0:4];

    assign head_terms[0] = 71'd0;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_skid
            wire       skid_clk;
            reg [70:0] word;

            clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (stored & write_pointer[i]),
                .test_enable (scan_en),
                .gated_clk   (skid_clk)
            );

            always @(posedge skid_clk) begin
                word <= {dw_eng, dw_index, dw_data};
            end

            assign head_terms[i+1] = head_terms[i] | ({71{read_pointer[i]}} & word);
        end
    endgenerate

    wire [70:0] head        = head_terms[4];
    wire [3:0]  head_engine = head[70:67];
    wire [2:0]  head_index  = head[66:64];
    wire [63:0] head_data   = head[63:0];

    // BLOCK SLOTS
    // Engine e's n-th block sits in slot (e + ENGINES*n) mod 32. With an even
    // engine count the low bit of the slot never changes, so only the upper
    // four bits are counted.
    localparam       EVEN       = (ENGINES % 2) == 0;
    localparam       COUNT_BITS = EVEN ? 4 : 5;
    localparam [4:0] STEP       = EVEN ? ENGINES / 2 : ENGINES;

    reg  [3:0]           sequence_engine;
    wire [3:0]           lookup_engine = reading ? sequence_engine : head_engine;
    wire [5*ENGINES-1:0] slots;
    wire                 block_done = pop & (head_index == 3'd6);

    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : g_engine
            localparam [4:0] FIRST = e;
            reg [COUNT_BITS-1:0] block;

            always @(posedge clk) begin
                if (reset) begin
                    block <= FIRST[4:5-COUNT_BITS];
                end else if (block_done & (head_engine == e)) begin
                    block <= block + STEP[COUNT_BITS-1:0];
                end
            end

            if (EVEN) begin : g_even
                assign slots[5*e +: 5] = {block, FIRST[0]};
            end else begin : g_odd
                assign slots[5*e +: 5] = block;
            end
        end
    endgenerate

    wire [4:0] lookup_slot = slots[5*lookup_engine +: 5];

    // FETCH SEQUENCE
    // The seven rows of a slot are read on consecutive cycles, and writes
    // wait until the sequence ends.
    reg [2:0] row;
    reg [4:0] sequence_slot;

    always @(posedge clk) begin
        if (reset) begin
            reading <= 1'b0;
        end else if (fetch_valid) begin
            reading <= 1'b1;
        end else if (row == 3'd6) begin
            reading <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fetch_valid) begin
            row             <= 3'd0;
            sequence_slot   <= fetch_slot;
            sequence_engine <= fetch_engine;
        end else begin
            row <= row + 3'd1;
        end
    end

    // The engine's slot counter still points at the fetched slot when the
    // block's last word is not yet in the macro.
    always @(posedge clk) begin
        if (reset) begin
            late <= 1'b0;
        end else begin
            late <= reading & (row == 3'd0) & (lookup_slot == sequence_slot);
        end
    end

    // MACRO
    wire        write   = pop;
    wire [7:0]  address = reading ? {sequence_slot, row} : {lookup_slot, head_index};
    wire [63:0] read_data;

    sram_256x64 u_sram (
        .clk        (clk),
        .enable     (reading | write),
        .write      (write),
        .address    (address),
        .write_data (head_data),
        .read_data  (read_data)
    );

    // PREFETCH BUFFER
    reg       returning;
    reg [2:0] return_row;

    always @(posedge clk) begin
        if (reset) begin
            returning <= 1'b0;
        end else begin
            returning <= reading;
        end
    end

    always @(posedge clk) begin
        return_row <= row;
    end

    // SELECT COPY
    // The output buffer at the east end of the band drives the next select,
    // and the store registers its own bits in step with the buffer's cut
    // controls. Icarus has no $past, so the reset X-check runs without the
    // copy's check.
    reg [6:0] select;

    always @(posedge clk) begin
        select <= select_next;
    end

`ifndef __ICARUS__
    always @(posedge clk) begin
        if (reset_seen) begin
            assert (select == $past(select_next))
                else $error("the decision store's select copy is not the output buffer's next select one cycle late");
        end
    end
`endif

    generate
        for (i = 0; i < 7; i = i + 1) begin : g_prefetch
            wire       prefetch_clk;
            reg [63:0] word;

            clock_gate u_prefetch_gate (
                .clk         (clk),
                .enable      (returning & (return_row == i)),
                .test_enable (scan_en),
                .gated_clk   (prefetch_clk)
            );

            always @(posedge prefetch_clk) begin
                word <= read_data;
            end

            assign merge_out[64*i +: 64] = merge_in[64*i +: 64] | ({64{select[i]}} & word);
        end
    endgenerate

endmodule
