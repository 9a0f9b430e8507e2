// Buffer band of the detector with its eight tiles.
module mlse_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         rx_valid,
    input  wire [599:0] rx_sample,
    input  wire [199:0] rx_tent,
    output wire         dec_valid,
    output wire [199:0] dec_data,
    input  wire         ring_in,
    input  wire         ring_en,
    input  wire         ring_load,
    output wire         ring_out,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [39:0]  scan_in,         // band chains are stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [39:0]  scan_out
);

    localparam ENGINES = 14;

    genvar c;
    genvar x;

    // RESETS
    wire core_reset_n;
    wire ring_reset_n;
    wire ring_reset = ~ring_reset_n;

    sync_2ff u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_reset_n)
    );

    sync_2ff u_ring_reset_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_reset_n)
    );

    // The core takes no request while ring_rst_n is low. The ring's request
    // register starts at any value and is cleared only at the third ring_clk
    // edge of the reset, so the core reads the port itself, through two flops
    // of its own, and not the ring domain's synchronizer, whose output is
    // itself unknown until the ring clock's second edge.
    wire ring_reset_core_n;

    sync_2ff u_ring_reset_core_sync (
        .clk (clk),
        .d   (ring_rst_n),
        .q   (ring_reset_core_n)
    );

    // BAND RESET COPIES
    // The synchronizer drives only these registers, one for each band unit and
    // one for each column of a unit that spans the band, so that no reset net
    // crosses the band from it. The copies share their input, and keep stops
    // synthesis from merging them.
    reg       band_rst_n;               // first register of the tiles' path
    reg       config_rst_n;
    reg       canceller_rst_n;
    reg       packer_rst_n;             // the packer's stream start
    reg [3:0] packer_column_rst_n;      // the packer's logic beside each column
    reg [3:0] column_store_rst_n;
    reg [3:0] commit_rst_n;             // commit registers of each column and its two tiles
    reg [7:0] decision_rst_n;
    reg       output_rst_n;

    (* keep *)
    always @(posedge clk) begin
        band_rst_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge clk) begin
        config_rst_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge clk) begin
        canceller_rst_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge clk) begin
        packer_rst_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge clk) begin
        output_rst_n <= core_reset_n;
    end

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column_reset
            (* keep *)
            always @(posedge clk) begin
                packer_column_rst_n[c] <= core_reset_n;
            end

            (* keep *)
            always @(posedge clk) begin
                column_store_rst_n[c] <= core_reset_n;
            end

            (* keep *)
            always @(posedge clk) begin
                commit_rst_n[c] <= core_reset_n;
            end
        end

        for (x = 0; x < 8; x = x + 1) begin : g_decision_reset
            (* keep *)
            always @(posedge clk) begin
                decision_rst_n[x] <= core_reset_n;
            end
        end
    endgenerate

    // check start
    // The benches start every register at a random value, so a check waits
    // for the edges that have loaded what it reads.
    reg [1:0] loaded_edges = 2'd0;

    always @(posedge clk) begin
        if (loaded_edges != 2'd3) begin
            loaded_edges <= loaded_edges + 2'd1;
        end
    end

    // CONFIGURATION
    wire [8:0]  ring;                // ring[j] enters tile j, ring[8] leaves the block
    wire        tile_ring_en;
    wire        tile_ring_load;
    wire        cfg_commit;
    wire [5:0]  w1;
    wire [5:0]  w2;
    wire [11:0] d1;
    wire [11:0] d2;
    wire        overflow_event;
    wire        underrun_event;
    wire        late_event;

    config_segment u_config (
        .clk            (clk),
        .reset          (~config_rst_n),
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .ring_reset_core (~ring_reset_core_n),
        .ring_in        (ring_in),
        .ring_en        (ring_en),
        .ring_load      (ring_load),
        .ring_out       (ring[0]),
        .tile_ring_en   (tile_ring_en),
        .tile_ring_load (tile_ring_load),
        .cfg_commit     (cfg_commit),
        .overflow_event (overflow_event),
        .underrun_event (underrun_event),
        .late_event     (late_event),
        .w1             (w1),
        .w2             (w2),
        .d1             (d1),
        .d2             (d2)
    );

    assign ring_out = ring[8];

    // COMMIT AND TILE RESET PATHS
    // cfg_commit and the tiles' reset pass one register per column and one
    // beside each tile, so that every tile takes them in the same cycle. The
    // copies share their inputs, and keep stops synthesis from merging them.
    reg [3:0] column_commit;
    reg [3:0] column_rst_n;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column_path
            wire commit_reset = ~commit_rst_n[c];

            (* keep *)
            always @(posedge clk) begin
                if (commit_reset) begin
                    column_commit[c] <= 1'b0;
                end else begin
                    column_commit[c] <= cfg_commit;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                column_rst_n[c] <= band_rst_n;
            end
        end
    endgenerate

    // CANCELLER AND PACKER
    wire         accepted;
    wire         corrected_early;   // valid of the corrected word, one cycle ahead
    wire [599:0] corrected;
    wire [24:0]  column_valid [0:3];
    wire         column_bank  [0:3];
    wire [10:0]  column_base  [0:3];
    wire [647:0] stream;
    wire [4:0]   column_rotation [0:3];
    wire [3:0]   column_word0;
    wire [3:0]   column_raw;
    wire [3:0]   column_zero;

    reflection_canceller u_canceller (
        .clk         (clk),
        .rst         (~canceller_rst_n),
        .rx_valid    (rx_valid),
        .rx_sample   (rx_sample),
        .rx_tent     (rx_tent),
        .w1          (w1),
        .w2          (w2),
        .d1          (d1),
        .d2          (d2),
        .accepted    (accepted),
        .early_valid (corrected_early),
        .out_sample  (corrected)
    );

    block_packer u_packer (
        .clk              (clk),
        .rst              (~packer_rst_n),
        .column_rst       (~packer_column_rst_n),
        .early_valid      (corrected_early),
        .in_sample        (corrected),
        .out_stream       (stream),
        .col0_valid       (column_valid[0]),
        .col0_bank        (column_bank[0]),
        .col0_base        (column_base[0]),
        .col0_rotation    (column_rotation[0]),
        .col0_word0       (column_word0[0]),
        .col0_raw         (column_raw[0]),
        .col0_zero        (column_zero[0]),
        .col1_valid       (column_valid[1]),
        .col1_bank        (column_bank[1]),
        .col1_base        (column_base[1]),
        .col1_rotation    (column_rotation[1]),
        .col1_word0       (column_word0[1]),
        .col1_raw         (column_raw[1]),
        .col1_zero        (column_zero[1]),
        .col2_valid       (column_valid[2]),
        .col2_bank        (column_bank[2]),
        .col2_base        (column_base[2]),
        .col2_rotation    (column_rotation[2]),
        .col2_word0       (column_word0[2]),
        .col2_raw         (column_raw[2]),
        .col2_zero        (column_zero[2]),
        .col3_valid       (column_valid[3]),
        .col3_bank        (column_bank[3]),
        .col3_base        (column_base[3]),
        .col3_rotation    (column_rotation[3]),
        .col3_word0       (column_word0[3]),
        .col3_raw         (column_raw[3]),
        .col3_zero        (column_zero[3])
    );

    // COLUMN STORES
    // Column c feeds tile c on its north side and tile c+4 on its south side.
    wire        sw0_valid [0:7];
    wire        sw0_first [0:7];
    wire [3:0]  sw0_eng   [0:7];
    wire [59:0] sw0_data  [0:7];
    wire        sw1_valid [0:7];
    wire        sw1_first [0:7];
    wire [3:0]  sw1_eng   [0:7];
    wire [59:0] sw1_data  [0:7];
    wire [3:0]  column_overflow;
    wire [3:0]  column_underrun;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column
            column_store u_column (
                .clk             (clk),
                .rst             (~column_store_rst_n[c]),
                .scan_en         (scan_en),
                .in_valid        (column_valid[c]),
                .in_bank         (column_bank[c]),
                .in_base         (column_base[c]),
                .in_stream       (stream),
                .in_rotation     (column_rotation[c]),
                .in_word0        (column_word0[c]),
                .in_raw          (column_raw[c]),
                .in_zero         (column_zero[c]),
                .north_sw0_valid (sw0_valid[c]),
                .north_sw0_first (sw0_first[c]),
                .north_sw0_eng   (sw0_eng[c]),
                .north_sw0_data  (sw0_data[c]),
                .north_sw1_valid (sw1_valid[c]),
                .north_sw1_first (sw1_first[c]),
                .north_sw1_eng   (sw1_eng[c]),
                .north_sw1_data  (sw1_data[c]),
                .south_sw0_valid (sw0_valid[c+4]),
                .south_sw0_first (sw0_first[c+4]),
                .south_sw0_eng   (sw0_eng[c+4]),
                .south_sw0_data  (sw0_data[c+4]),
                .south_sw1_valid (sw1_valid[c+4]),
                .south_sw1_first (sw1_first[c+4]),
                .south_sw1_eng   (sw1_eng[c+4]),
                .south_sw1_data  (sw1_data[c+4]),
                .overflow        (column_overflow[c]),
                .underrun        (column_underrun[c])
            );
        end
    endgenerate

    // TILES AND DECISION STORES
    // The merge bus runs in two chains west to east, one through the north
    // tiles' stores and one through the south tiles' stores, so that each
    // store's neighbours sit at its own edge of the band. The output buffer
    // takes the OR of both chains' ends.
    wire [7:0]   fetch_valid;
    wire [4:0]   fetch_slot;
    wire [3:0]   fetch_engine;
    wire [55:0]  select_next;
    wire [447:0] merge [0:9];
    wire [447:0] merge_words;
    wire [7:0]   store_overflow;
    wire [7:0]   store_late;
    reg  [7:0]   tile_underrun;
    reg  [7:0]   tile_overrun;

    assign merge[0]    = 448'd0;
    assign merge[5]    = 448'd0;
    assign merge_words = merge[4] | merge[9];

    generate
        for (x = 0; x < 8; x = x + 1) begin : g_tile
            localparam CHAIN = x + x / 4;

            wire        dw_valid;
            wire [3:0]  dw_eng;
            wire [2:0]  dw_index;
            wire [63:0] dw_data;
            wire        dw_ready;
            wire        err_underrun;
            wire        err_overrun;
            reg         tile_commit;
            reg         tile_rst_n;
            wire        commit_reset = ~commit_rst_n[x % 4];

            // commit and reset beside the tile
            (* keep *)
            always @(posedge clk) begin
                if (commit_reset) begin
                    tile_commit <= 1'b0;
                end else begin
                    tile_commit <= column_commit[x % 4];
                end
            end

            (* keep *)
            always @(posedge clk) begin
                tile_rst_n <= column_rst_n[x % 4];
            end

            // The tile copies its levels two cycles after tile_commit, so
            // every tile changes its levels at the fourth edge after the commit.
            // Icarus has no $past, so the reset X-check runs without this one.
`ifndef __ICARUS__
            always @(posedge clk) begin
                if (loaded_edges[1]) begin
                    assert ($past(~commit_rst_n[x % 4]) | $past(~commit_rst_n[x % 4], 2) | (tile_commit == $past(cfg_commit, 2)))
                        else $error("tile %0d would change its levels out of step with the other tiles or not at the fourth edge after the commit", x);
                end
            end
`endif

            mlse_tile u_tile (
                .clk          (clk),
                .ring_clk     (ring_clk),
                .rst_n        (tile_rst_n),
                .sw0_valid    (sw0_valid[x]),
                .sw0_first    (sw0_first[x]),
                .sw0_eng      (sw0_eng[x]),
                .sw0_data     (sw0_data[x]),
                .sw1_valid    (sw1_valid[x]),
                .sw1_first    (sw1_first[x]),
                .sw1_eng      (sw1_eng[x]),
                .sw1_data     (sw1_data[x]),
                .dw_valid     (dw_valid),
                .dw_eng       (dw_eng),
                .dw_index     (dw_index),
                .dw_data      (dw_data),
                .dw_ready     (dw_ready),
                .cfg_commit   (tile_commit),
                .err_underrun (err_underrun),
                .err_overrun  (err_overrun),
                .ring_in      (ring[x]),
                .ring_en      (tile_ring_en),
                .ring_load    (tile_ring_load),
                .ring_out     (ring[x+1]),
                .scan_en      (scan_en),
                .scan_in      (scan_in[4*x +: 4]),
                .scan_out     (scan_out[4*x +: 4])
            );

            decision_store #(
                .ENGINES (ENGINES)
            ) u_store (
                .clk          (clk),
                .reset        (~decision_rst_n[x]),
                .scan_en      (scan_en),
                .dw_valid     (dw_valid),
                .dw_eng       (dw_eng),
                .dw_index     (dw_index),
                .dw_data      (dw_data),
                .dw_ready     (dw_ready),
                .fetch_valid  (fetch_valid[x]),
                .fetch_slot   (fetch_slot),
                .fetch_engine (fetch_engine),
                .select_next  (select_next[7*x +: 7]),
                .merge_in     (merge[CHAIN]),
                .merge_out    (merge[CHAIN+1]),
                .overflow     (store_overflow[x]),
                .late         (store_late[x])
            );

            always @(posedge clk) begin
                tile_underrun[x] <= err_underrun;
                tile_overrun[x]  <= err_overrun;
            end
        end
    endgenerate

    assign scan_out[39:32] = 8'd0;

    // OUTPUT BUFFER
    output_buffer #(
        .ENGINES (ENGINES)
    ) u_output (
        .clk          (clk),
        .reset        (~output_rst_n),
        .accepted     (accepted),
        .fetch_valid  (fetch_valid),
        .fetch_slot   (fetch_slot),
        .fetch_engine (fetch_engine),
        .select_next  (select_next),
        .merge        (merge_words),
        .dec_valid    (dec_valid),
        .dec_data     (dec_data)
    );

    // STICKY FLAG EVENTS
    // The flags sit at the west end and their sources along the whole band, so
    // each event is registered beside its column and once more in the middle
    // of the band. A flag takes an event at the third edge after its source.
    // These registers have no reset: the band's and the tiles' resets clear
    // every source at least eight cycles before the flags leave reset.
    reg [3:0] column_overflow_event;
    reg [3:0] column_underrun_event;
    reg [3:0] column_late_event;
    reg       band_overflow_event;
    reg       band_underrun_event;
    reg       band_late_event;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column_events
            always @(posedge clk) begin
                column_overflow_event[c] <= column_overflow[c] | store_overflow[c] | store_overflow[c+4];
                column_underrun_event[c] <= column_underrun[c] | tile_underrun[c] | tile_underrun[c+4];
                column_late_event[c]     <= store_late[c] | store_late[c+4] | tile_overrun[c] | tile_overrun[c+4];
            end
        end
    endgenerate

    always @(posedge clk) begin
        band_overflow_event <= |column_overflow_event;
        band_underrun_event <= |column_underrun_event;
        band_late_event     <= |column_late_event;
    end

    assign overflow_event = band_overflow_event;
    assign underrun_event = band_underrun_event;
    assign late_event     = band_late_event;

    // CHECKS
    // Each unit's reset is compared as the unit takes it, so that a unit fed
    // from the wrong register fails as well as a copy that differs.
    always @(posedge clk) begin
        if (loaded_edges != 2'd0) begin
            assert ({u_config.reset, u_canceller.rst, u_packer.rst, u_output.reset} === {4{~band_rst_n}})
                else $error("a band unit leaves reset in another cycle than the band");
        end
    end

    // The band's reset copy and the tiles' reset path are compared with their
    // sources one edge back. Icarus has no $past, so the reset X-check runs
    // without these.
`ifndef __ICARUS__
    always @(posedge clk) begin
        if (loaded_edges[1]) begin
            assert (band_rst_n == $past(core_reset_n))
                else $error("the band's reset copy is not the synchronized reset one cycle late");
            assert (column_rst_n == {4{$past(band_rst_n)}})
                else $error("a column's tile reset register is not the band's reset one cycle late");
        end
    end

    // Every flag event passes both stages one edge at a time, however short.
    always @(posedge clk) begin
        if (loaded_edges[1]) begin
            assert (column_overflow_event == $past(column_overflow | store_overflow[3:0] | store_overflow[7:4])
                    && column_underrun_event == $past(column_underrun | tile_underrun[3:0] | tile_underrun[7:4])
                    && column_late_event == $past(store_late[3:0] | store_late[7:4] | tile_overrun[3:0] | tile_overrun[7:4]))
                else $error("a column's flag event register is not its sources one cycle late");
            assert ({band_overflow_event, band_underrun_event, band_late_event}
                    == {$past(|column_overflow_event), $past(|column_underrun_event), $past(|column_late_event)})
                else $error("the band's flag event register is not the columns' one cycle late");
        end
    end
`endif

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column_check
            always @(posedge clk) begin
                if (loaded_edges != 2'd0) begin
                    assert ({u_packer.column_rst[c], g_column[c].u_column.rst, g_column_path[c].commit_reset}
                            === {3{~band_rst_n}})
                        else $error("column %0d leaves reset in another cycle than the band", c);
                end
            end
        end

        for (x = 0; x < 8; x = x + 1) begin : g_tile_check
            always @(posedge clk) begin
                if (loaded_edges != 2'd0) begin
                    assert ({g_tile[x].u_store.reset, g_tile[x].commit_reset} === {2{~band_rst_n}})
                        else $error("tile %0d's store or commit register leaves reset in another cycle than the band", x);
                end
            end

`ifndef __ICARUS__
            always @(posedge clk) begin
                if (loaded_edges[1]) begin
                    assert (g_tile[x].tile_rst_n == $past(column_rst_n[x % 4]))
                        else $error("tile %0d's reset register is not its column's one cycle late", x);
                end
            end
`endif
        end
    endgenerate

endmodule
