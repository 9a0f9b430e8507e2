// Two-stage access scheduler that grants each macro of a column store one read or write per cycle.
module column_scheduler (
    input  wire         clk,
    input  wire         rst,
    input  wire [24:0]  in_valid,
    input  wire         in_bank,
    input  wire [10:0]  in_base,         // {row, macro} of the block's word 0
    output wire [1:0]   land_group,      // landing of this cycle within its block
    input  wire [99:0]  staged_group,    // landing of each staged word, slot s at [2s+1:2s]
    output wire [49:0]  write_slot,      // slot is the write candidate of its macro
    output wire [35:0]  write_class,     // class each macro writes from, (m-2h-b) mod 6 of bank b at [6m+3b+h]
    output reg  [5:0]   macro_enable,
    output reg  [5:0]   macro_write,
    output reg  [47:0]  macro_address,
    output reg  [3:0]   port_valid,      // north sw0, north sw1, south sw0, south sw1
    output reg  [3:0]   port_first,
    output reg  [15:0]  port_engine,
    output reg  [23:0]  port_macro,      // one-hot macro whose read register feeds the port
    output reg          overflow,
    output reg          underrun
);

    // Every deadline d is held as the count d - t + 1 in cycle t. Stage 1 in
    // cycle t offers a request for the grant in cycle t+1, where its slack is
    // the count less 2. Reads are eligible at count 11 or less, starts at 3
    // or less, and a staged word lands with count 16 (held as 15 in its
    // landing counter). Stage 1 passes slacks on as levels: bit q is set when
    // the slack is q or less, so bit 9 is the valid bit, and a count of 2 or
    // less is slack 0.

    localparam ENGINES    = 14;
    localparam N          = 2 * ENGINES;
    localparam JUMP       = 58 * ENGINES - 24;    // word 24 to word 0 of the engine's next block
    localparam JUMP_MACRO = JUMP % 6;
    localparam [7:0] JUMP_ROW = JUMP / 6;

    genvar b;
    genvar r;
    genvar q;
    genvar m;
    genvar n;
    genvar t;
    genvar a;
    genvar c;

    function automatic two_or_more(input [5:0] bits);
        integer x;
        integer y;
        begin
            two_or_more = 1'b0;
            for (x = 0; x < 6; x = x + 1) begin
                for (y = x + 1; y < 6; y = y + 1) begin
                    two_or_more = two_or_more | (bits[x] & bits[y]);
                end
            end
        end
    endfunction

    // SHARED STATE
    reg  [N-1:0]   candidate;             // engine is a stage-2 read candidate
    reg  [49:0]    write_pick;            // slot is a stage-2 write candidate
    wire [N-1:0]   granted;
    wire [49:0]    clear;
    wire [5:0]     grant_write;
    reg  [1:0]     released;              // the bank's block was released in the cycle before

    // LANDING
    reg  [7:0]  bank_row   [0:1];
    reg  [2:0]  bank_phase [0:1];         // one-hot h of base mod 6 = 2h+b
    reg  [1:0]  land_count [0:1];
    reg  [3:0]  group_count [0:7];        // count less 1 of landing g of bank b at 4b+g
    reg  [1:0]  complete;                 // word 24 of the bank's block has landed
    reg         last_bank;
    reg  [49:0] full;

    wire        landing = |in_valid;
    wire [49:0] land    = in_bank ? {in_valid, 25'd0} : {25'd0, in_valid};
    wire [1:0]  release_block;

    assign land_group = in_valid[0] ? 2'd0 : land_count[in_bank];

    always @(posedge clk) begin
        if (landing) begin
            bank_row[in_bank]   <= in_base[10:3];
            bank_phase[in_bank] <= 3'b001 << in_base[2:1];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            land_count[0] <= 2'd0;
            land_count[1] <= 2'd0;
            last_bank     <= 1'b0;
            complete      <= 2'b00;
            full          <= 50'd0;
            released      <= 2'b00;
        end else begin
            if (landing) begin
                land_count[in_bank] <= land_group + 2'd1;
                last_bank           <= in_bank;
            end
            complete <= (complete & ~release_block) | ({in_bank, ~in_bank} & {2{in_valid[24]}});
            full     <= land | (full & ~clear);
            released <= release_block;
        end
    end

    wire [9:0] group_level [0:7];

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_group
            localparam integer BANK   = r / 4;
            localparam integer LANDED = r % 4;

            always @(posedge clk) begin
                if (rst) begin
                    group_count[r] <= 4'd0;
                end else if (landing & (in_bank == BANK[0]) & (land_group == LANDED[1:0])) begin
                    group_count[r] <= 4'd15;
                end else if (group_count[r] != 4'd0) begin
                    group_count[r] <= group_count[r] - 4'd1;
                end
            end

            for (q = 0; q < 10; q = q + 1) begin : g_level
                assign group_level[r][q] = group_count[r] <= q + 1;
            end
        end
    endgenerate

    // STAGE 1: CLASS HEADS
    // Class r of a bank holds words r, r+6, r+12 and r+18 (and 24 for r = 0),
    // which all go to one macro. Words land in order, so the lowest staged
    // word of a class has the earliest deadline. The slot now in stage 2 is
    // left out.
    wire [49:0] staged = full & ~write_pick;
    wire [4:0]  class_first [0:11];       // class (b, r) at 6b+r
    wire [11:0] class_any;
    wire [3:0]  class_group [0:11];       // a staged word of the class landed in group g
    wire [2:0]  class_index [0:11];

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            for (r = 0; r < 6; r = r + 1) begin : g_class
                wire [4:0] word_staged;
                wire [1:0] word_group [0:4];
                wire [4:0] first;
                wire [4:0] in_group [0:3];

                for (q = 0; q < 5; q = q + 1) begin : g_word
                    if (r + 6 * q <= 24) begin : g_slot
                        assign word_staged[q] = staged[25*b + r + 6*q];
                        assign word_group[q]  = staged_group[2*(25*b + r + 6*q) +: 2];
                    end else begin : g_none
                        assign word_staged[q] = 1'b0;
                        assign word_group[q]  = 2'd0;
                    end
                end

                assign first[0] = word_staged[0];
                assign first[1] = word_staged[1] & ~word_staged[0];
                assign first[2] = word_staged[2] & ~|word_staged[1:0];
                assign first[3] = word_staged[3] & ~|word_staged[2:0];
                assign first[4] = word_staged[4] & ~|word_staged[3:0];

                for (q = 0; q < 4; q = q + 1) begin : g_in_group
                    assign in_group[q] = word_staged & {word_group[4] == q, word_group[3] == q, word_group[2] == q,
                                                        word_group[1] == q, word_group[0] == q};
                    assign class_group[6*b + r][q] = |in_group[q];
                end

                assign class_first[6*b + r] = first;
                assign class_any[6*b + r]   = |word_staged;
                assign class_index[6*b + r] = {first[4], first[2] | first[3], first[1] | first[3]};
            end
        end
    endgenerate

    // STAGE 1: WRITE CANDIDATES
    // Blocks land one after the other, so every word of the older bank has an
    // earlier deadline than any word of the newer one, and the write level
    // is the union of both banks' head levels.
    wire       older = ~last_bank;
    wire [5:0] write_any;
    wire [5:0] write_bank;
    wire [2:0] write_offset [0:5];        // row of the candidate above its bank's base row
    wire [9:0] write_level  [0:5];

    generate
        for (m = 0; m < 6; m = m + 1) begin : g_write
            wire [1:0] any;
            wire [3:0] group [0:1];
            wire [2:0] offset [0:1];

            for (b = 0; b < 2; b = b + 1) begin : g_side
                localparam integer C0 = 6*b + (m - b + 6) % 6;
                localparam integer C1 = 6*b + (m - 2 - b + 12) % 6;
                localparam integer C2 = 6*b + (m - 4 - b + 12) % 6;

                wire [2:0] phase = bank_phase[b];
                wire [2:0] index = ({3{phase[0]}} & class_index[C0])
                                 | ({3{phase[1]}} & class_index[C1])
                                 | ({3{phase[2]}} & class_index[C2]);
                wire       wrap  = (phase[0] & (m < b)) | (phase[1] & (m < 2 + b)) | (phase[2] & (m < 4 + b));

                assign any[b]    = |(phase & {class_any[C2], class_any[C1], class_any[C0]});
                assign group[b]  = ({4{phase[0]}} & class_group[C0])
                                 | ({4{phase[1]}} & class_group[C1])
                                 | ({4{phase[2]}} & class_group[C2]);
                assign offset[b] = index + {2'd0, wrap};
            end

            assign write_bank[m]   = any[older] ? older : ~older;
            assign write_any[m]    = |any;
            assign write_offset[m] = offset[write_bank[m]];

            for (q = 0; q < 10; q = q + 1) begin : g_level
                wire [3:0] low  = {group_level[3][q], group_level[2][q], group_level[1][q], group_level[0][q]};
                wire [3:0] high = {group_level[7][q], group_level[6][q], group_level[5][q], group_level[4][q]};

                assign write_level[m][q] = |(group[0] & low) | |(group[1] & high);
            end
        end
    endgenerate

    wire [49:0] pick_next;

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_pick
            for (r = 0; r < 6; r = r + 1) begin : g_class
                localparam integer M0 = (r + b) % 6;
                localparam integer M1 = (r + 2 + b) % 6;
                localparam integer M2 = (r + 4 + b) % 6;

                wire [2:0] phase = bank_phase[b];
                wire       taken = (phase[0] & (write_bank[M0] == b))
                                 | (phase[1] & (write_bank[M1] == b))
                                 | (phase[2] & (write_bank[M2] == b));

                for (q = 0; q < 5; q = q + 1) begin : g_word
                    if (r + 6 * q <= 24) begin : g_slot
                        assign pick_next[25*b + r + 6*q] = class_first[6*b + r][q] & taken;
                    end
                end
            end
        end
    endgenerate

    // ENGINES
    // Engine n is engine n mod E of the north tile (n < E) or the south tile.
    wire [N-1:0]    request;
    wire [N-1:0]    busy_all;
    wire [11*N-1:0] below_all;            // count thresholds 0 to 10 as stage 1 sees them
    wire [10*N-1:0] level_all;
    wire [6*N-1:0]  target_all;
    wire [6*N-1:0]  read_target_all;      // the registers of a stage-2 candidate
    wire [8*N-1:0]  line_all;
    wire [N-1:0]    late_busy;
    wire [6*N-1:0]  late_offer;           // a candidate past its deadline targets the macro
    wire [N-1:0]    doubled;              // a block released to an engine that has one waiting
    reg  [ENGINES-1:0] next_engine [0:1]; // one-hot engine that takes the tile's next block
    reg  [N-1:0]       handed;            // the tile's block was released to the engine in the cycle before

    generate
        for (n = 0; n < N; n = n + 1) begin : g_engine
            localparam integer TILE        = n / ENGINES;
            localparam integer INDEX       = n % ENGINES;
            localparam integer FIRST_BASE  = (29 * (TILE + 2 * INDEX)) % 1536;
            localparam integer FIRST_LINE  = FIRST_BASE / 6;
            localparam [7:0]   FIRST_ROW   = FIRST_LINE[7:0];
            localparam [5:0]   FIRST_MACRO = 6'b000001 << (FIRST_BASE % 6);

            // The registers hold the engine's state as it would be without
            // the grant of the cycle before, and stepped applies that grant.
            // A grant thus ends in one flop per engine, and stage 1 sees the
            // engine through one multiplexer. An engine is never a candidate
            // in the cycle after its grant, so stage 2 reads a candidate's
            // registers directly.
            reg        state_busy;        // reading words 1 to 24 of a block
            reg        state_pending;     // a released block waits for this engine
            reg [4:0]  state_count;
            reg [12:0] state_below;       // bit k is set when the count is k or less
            reg [4:0]  state_word;
            reg        state_jump;        // busy with word 24
            reg [5:0]  state_macro;       // of the next read
            reg [7:0]  state_line;
            reg        state_offer;       // eligible to read unless a block is just released to it
            reg        state_idle;        // free, and a released block could start
            reg        stepped;           // granted in the cycle before, and not past its deadline
            reg        stepped_view;      // copy of stepped for the view of stage 1
            reg [5:0]  granted_macro;     // the macro after a grant of the held state
            reg        granted_offer;     // the same for offer

            wire       carry_step = state_macro[5];
            wire       carry_jump = (JUMP_MACRO == 0) ? 1'b0 : |(state_macro >> (6 - JUMP_MACRO));

            wire [4:0] word_next  = state_busy ? state_word + 5'd1 : 5'd1;
            wire [7:0] line_next  = state_line + (state_jump ? JUMP_ROW + {7'd0, carry_jump} : {7'd0, carry_step});

            // STATE AFTER THE LAST GRANT
            // A granted read sets the count 9 above the one before the grant,
            // which is 10 above the one held, and a granted start sets it to 9.
            wire        busy    = stepped ? ~state_jump : state_busy;
            wire        pending = state_pending & (~stepped | state_busy);
            wire [12:0] below   = ~stepped ? state_below : state_busy ? {state_below[2:0], 10'd0} : {4'b1111, 9'd0};
            wire [5:0]  macro   = stepped_view ? granted_macro : state_macro;
            wire        offer   = stepped_view ? granted_offer : state_offer;
            wire        idle    = ~stepped_view & state_idle;
            wire [10:0] level   = ~stepped_view ? state_below[10:0] : {state_busy ? state_below[0] : 1'b1, ~state_busy, 9'd0};

            wire waiting = pending | handed[n];
            wire late    = below[0];
            wire hold    = ~busy & ~waiting & below[3];
            wire overdue = busy & late;

            // NEXT STATE
            // A grant, or a read past its deadline, moves the engine to its
            // next word. After word 24 the count runs on to the start of the
            // next block and holds at 3 until a block waits, which then starts
            // at slack 1. A missed start holds at 0. A granted engine has a
            // count of 9 or more, so it neither holds nor defers, and a read
            // past its deadline moves on from a held count of 0 like a read
            // granted there.
            //
            // A south engine that is already free when its block is released
            // reloads the count with 7 and starts five cycles later. Blocks
            // paced ten cycles apart would otherwise start both tiles' engines
            // in one phase and crowd their reads onto three macros.
            wire        advanced   = stepped | overdue;
            wire        defer      = (TILE == 1) & handed[n] & ~busy & below[3];
            wire [4:0]  count_wait = defer ? 5'd7 : (hold | late) ? state_count : state_count - 5'd1;
            wire [12:0] below_wait = defer ? {6'b111111, 7'd0} : (hold | late) ? state_below
                                   : {state_count <= 5'd13, state_below[12:1]};

            wire [4:0]  count_kept = advanced ? (state_busy ? state_count + 5'd9 : 5'd8) : count_wait;
            wire [12:0] below_kept = advanced ? (state_busy ? {state_below[3:0], 9'd0} : {5'b11111, 8'd0}) : below_wait;
            wire        busy_kept  = advanced ? ~state_jump : state_busy;
            wire [4:0]  word_kept  = advanced ? word_next : state_word;
            wire [5:0]  macro_kept = advanced ? granted_macro : state_macro;
            wire        jump_kept  = busy_kept & (word_kept == 5'd24);

            wire [5:0] macro_kept_step = {macro_kept[4:0], macro_kept[5]};
            wire [5:0] macro_kept_jump = (JUMP_MACRO == 0) ? macro_kept
                                       : ((macro_kept << JUMP_MACRO) | (macro_kept >> (6 - JUMP_MACRO)));

            always @(posedge clk) begin
                if (rst) begin
                    state_busy    <= 1'b0;
                    state_pending <= 1'b0;
                    state_count   <= 5'd3;
                    state_below   <= 13'b1111111111000;
                    state_word    <= 5'd0;
                    state_jump    <= 1'b0;
                    state_macro   <= FIRST_MACRO;
                    state_line    <= FIRST_ROW;
                    state_offer   <= 1'b0;
                    state_idle    <= 1'b1;
                    stepped       <= 1'b0;
                    granted_macro <= {FIRST_MACRO[4:0], FIRST_MACRO[5]};
                    granted_offer <= 1'b1;
                end else begin
                    state_busy    <= busy_kept;
                    state_pending <= waiting;
                    state_count   <= count_kept;
                    state_below   <= below_kept;
                    state_word    <= word_kept;
                    state_jump    <= jump_kept;
                    state_macro   <= macro_kept;
                    state_line    <= advanced ? line_next : state_line;
                    state_offer   <= busy_kept ? below_kept[11] : (waiting & below_kept[3]);
                    state_idle    <= ~busy_kept & below_kept[3];
                    stepped       <= granted[n] & ~(state_busy & state_below[0]);
                    granted_macro <= jump_kept ? macro_kept_jump : macro_kept_step;
                    granted_offer <= ~busy_kept | (~jump_kept & below_kept[1]);
                end
            end

            // Stage 1 reads stepped through a copy of its own, which keep
            // holds apart from the copy that the next state reads.
            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    stepped_view <= 1'b0;
                end else begin
                    stepped_view <= granted[n] & ~(state_busy & state_below[0]);
                end
            end

            wire ready = offer | ((TILE == 0) & idle & handed[n]);

            assign request[n]          = ready & ~candidate[n];
            assign below_all[11*n +: 11] = level;
            assign target_all[6*n +: 6] = macro;
            assign late_busy[n]        = overdue;
            assign busy_all[n]         = state_busy;
            assign read_target_all[6*n +: 6] = state_macro;
            assign line_all[8*n +: 8]  = state_line;
            assign late_offer[6*n +: 6] = {6{state_below[0] & candidate[n]}} & state_macro;
            assign doubled[n]          = handed[n] & pending;

            for (q = 0; q < 9; q = q + 1) begin : g_level
                assign level_all[10*n + q] = level[q + 2];
            end

            assign level_all[10*n + 9] = 1'b1;
        end
    endgenerate

    // Each engine registers its own bit of released & next_engine, so that
    // the two release registers do not drive all 28 engines' request logic.
    generate
        for (t = 0; t < 2; t = t + 1) begin : g_next
            wire [ENGINES-1:0] next_after = released[t] ? {next_engine[t][ENGINES-2:0], next_engine[t][ENGINES-1]}
                                                        : next_engine[t];

            always @(posedge clk) begin
                if (rst) begin
                    next_engine[t]                <= {{(ENGINES-1){1'b0}}, 1'b1};
                    handed[ENGINES*t +: ENGINES] <= {ENGINES{1'b0}};
                end else begin
                    next_engine[t]                <= next_after;
                    handed[ENGINES*t +: ENGINES] <= {ENGINES{release_block[t]}} & next_after;
                end
            end
        end
    endgenerate

    // STAGE 1: READ LEVELS
    // The engines of a tile are split into two groups. The level of a
    // group for a macro is the union of the levels of its requests, and the
    // tile's level is the union of its groups' levels.
    localparam GROUPS = 2;

    wire [9:0] group_read [0:12*GROUPS-1]; // group g of tile t for macro m at 6(GROUPS t + g)+m
    wire [9:0] tile_level [0:11];         // tile t of macro m at 6t+m

    generate
        for (t = 0; t < 2; t = t + 1) begin : g_tile_level
            for (r = 0; r < GROUPS; r = r + 1) begin : g_group
                for (m = 0; m < 6; m = m + 1) begin : g_macro
                    for (q = 0; q < 10; q = q + 1) begin : g_level
                        wire [ENGINES-1:0] aimed;
                        wire [ENGINES-1:0] urgent;

                        for (n = 0; n < ENGINES; n = n + 1) begin : g_engine
                            if (n * GROUPS / ENGINES == r) begin : g_member
                                assign aimed[n]  = target_all[6*(ENGINES*t + n) + m] & request[ENGINES*t + n];
                                assign urgent[n] = level_all[10*(ENGINES*t + n) + q];
                            end else begin : g_other
                                assign aimed[n]  = 1'b0;
                                assign urgent[n] = 1'b0;
                            end
                        end

                        assign group_read[6*(GROUPS*t + r) + m][q] = |(aimed & urgent);
                    end
                end
            end

            for (m = 0; m < 6; m = m + 1) begin : g_macro
                wire [9:0] joined [0:GROUPS-1];

                for (r = 0; r < GROUPS; r = r + 1) begin : g_union
                    if (r == 0) begin : g_first
                        assign joined[r] = group_read[6*GROUPS*t + m];
                    end else begin : g_next
                        assign joined[r] = joined[r-1] | group_read[6*(GROUPS*t + r) + m];
                    end
                end

                assign tile_level[6*t + m] = joined[GROUPS-1];
            end
        end
    endgenerate

    // STAGE 1: READ CANDIDATES
    // Within a group the candidate is the engine that no other engine of the
    // group with the same target beats: a lower engine beats at equal slack,
    // a higher one only at less. Across the groups of a tile the group with
    // the lowest level wins, the lower group on a tie.
    wire [N*ENGINES-1:0] beaten;          // engine n is beaten by engine k of its tile at [n*E+k]
    wire [N-1:0]         winner;
    wire [5:0]           group_wins [0:2*GROUPS-1]; // group g of tile t wins macro m at [GROUPS t + g][m]

    generate
        for (t = 0; t < 2; t = t + 1) begin : g_tile_pairs
            for (a = 0; a < ENGINES; a = a + 1) begin : g_low
                for (c = 0; c < ENGINES; c = c + 1) begin : g_high
                    localparam integer A = ENGINES * t + a;
                    localparam integer C = ENGINES * t + c;

                    if (a < c && a * GROUPS / ENGINES == c * GROUPS / ENGINES) begin : g_pair
                        wire same   = |(target_all[6*A +: 6] & target_all[6*C +: 6]);
                        wire sooner = |(below_all[11*C +: 11] & ~below_all[11*A +: 11]);

                        assign beaten[A*ENGINES + c] = request[C] & same & sooner;
                        assign beaten[C*ENGINES + a] = request[A] & same & ~sooner;
                    end else if (a < c) begin : g_apart
                        assign beaten[A*ENGINES + c] = 1'b0;
                        assign beaten[C*ENGINES + a] = 1'b0;
                    end else if (a == c) begin : g_self
                        assign beaten[A*ENGINES + a] = 1'b0;
                    end
                end
            end

            for (m = 0; m < 6; m = m + 1) begin : g_macro
                for (r = 0; r < GROUPS; r = r + 1) begin : g_group
                    wire [9:0]        mine = group_read[6*(GROUPS*t + r) + m];
                    wire [GROUPS-1:0] beats;

                    for (q = 0; q < GROUPS; q = q + 1) begin : g_other
                        if (q < r) begin : g_lower
                            assign beats[q] = |(mine & ~group_read[6*(GROUPS*t + q) + m]);
                        end else if (q > r) begin : g_higher
                            assign beats[q] = ~|(group_read[6*(GROUPS*t + q) + m] & ~mine);
                        end else begin : g_self
                            assign beats[q] = 1'b1;
                        end
                    end

                    assign group_wins[GROUPS*t + r][m] = &beats;
                end
            end
        end

        for (n = 0; n < N; n = n + 1) begin : g_winner
            localparam integer TILE  = n / ENGINES;
            localparam integer GROUP = (n % ENGINES) * GROUPS / ENGINES;

            assign winner[n] = request[n] & ~|beaten[n*ENGINES +: ENGINES]
                             & |(target_all[6*n +: 6] & group_wins[GROUPS*TILE + GROUP]);
        end
    endgenerate

    // STAGE 1: ORDER
    // The macro's read is the more urgent tile's (north on a tie) and the
    // other is its reserve. A read wins only when strictly more urgent than
    // the write. Reads of one tile are ranked by slack, the lower macro first
    // on a tie.
    wire [5:0] read_wins;
    wire [5:0] spare_wins;
    wire [5:0] read_south;
    wire [5:0] ahead [0:5];               // reads of the same tile ranked before macro m
    wire [9:0] read_level [0:5];

    generate
        for (m = 0; m < 6; m = m + 1) begin : g_order
            wire [9:0] north = tile_level[m];
            wire [9:0] south = tile_level[6 + m];
            wire       north_wins = |(north & ~write_level[m]);
            wire       south_wins = |(south & ~write_level[m]);

            assign read_level[m] = north | south;
            assign read_south[m] = |(south & ~north);
            assign read_wins[m]  = |(read_level[m] & ~write_level[m]);
            assign spare_wins[m] = read_south[m] ? north_wins : south_wins;
        end

        for (m = 0; m < 6; m = m + 1) begin : g_rank
            for (q = 0; q < 6; q = q + 1) begin : g_other
                if (q == m) begin : g_self
                    assign ahead[m][q] = 1'b0;
                end else begin : g_pair
                    localparam integer HIGH = (q > m) ? q : m;
                    localparam integer LOW  = (q > m) ? m : q;

                    wire high_first = |(read_level[HIGH] & ~read_level[LOW]);
                    wire sooner_q   = (q > m) ? high_first : ~high_first;

                    assign ahead[m][q] = read_wins[q] & (read_south[q] == read_south[m]) & sooner_q;
                end
            end
        end
    endgenerate

    // STAGE 1 REGISTERS
    reg [5:0] stage_read_wins;
    reg [5:0] stage_spare_wins;
    reg [5:0] stage_south;
    reg [5:0] stage_write_any;
    reg [5:0] stage_write_bank;
    reg [2:0] stage_write_offset [0:5];
    reg [5:0] stage_ahead [0:5];

    always @(posedge clk) begin
        if (rst) begin
            candidate       <= {N{1'b0}};
            write_pick      <= 50'd0;
            stage_read_wins <= 6'd0;
            stage_write_any <= 6'd0;
        end else begin
            candidate       <= winner;
            write_pick      <= pick_next;
            stage_read_wins <= read_wins;
            stage_write_any <= write_any;
        end
    end

    always @(posedge clk) begin
        stage_spare_wins <= spare_wins;
        stage_south      <= read_south;
        stage_write_bank <= write_bank;
    end

    generate
        for (m = 0; m < 6; m = m + 1) begin : g_stage
            always @(posedge clk) begin
                stage_write_offset[m] <= write_offset[m];
                stage_ahead[m]        <= ahead[m];
            end
        end
    endgenerate

    // STAGE 2: TILE LIMIT
    // A tile keeps its two most urgent reads. A dropped macro reads its
    // reserve instead while the other tile has a free port, in the order of
    // the drops. Only one tile can both drop reads and have room in the
    // other, so the room is counted from the other tile's own reads.
    wire [5:0] north_reads = stage_read_wins & ~stage_south;
    wire [5:0] south_reads = stage_read_wins & stage_south;
    wire       north_none  = ~|north_reads;
    wire       south_none  = ~|south_reads;
    wire       north_one   = ~two_or_more(north_reads);
    wire       south_one   = ~two_or_more(south_reads);
    wire [5:0] dropped;
    wire [5:0] moved;

    generate
        for (m = 0; m < 6; m = m + 1) begin : g_drop
            assign dropped[m] = stage_read_wins[m] & two_or_more(stage_ahead[m]);
        end

        for (m = 0; m < 6; m = m + 1) begin : g_move
            wire [5:0] earlier  = stage_ahead[m] & dropped & stage_spare_wins;
            wire       room_two = stage_south[m] ? north_none : south_none;
            wire       room_one = stage_south[m] ? north_one : south_one;

            assign moved[m] = dropped[m] & stage_spare_wins[m]
                            & ((room_two & ~two_or_more(earlier)) | (room_one & ~|earlier));
        end
    endgenerate

    wire [5:0] kept        = stage_read_wins & ~dropped;
    wire [5:0] grant_read  = kept | moved;
    wire [5:0] serve_south = (kept & stage_south) | (moved & ~stage_south);
    wire [5:0] serve_north = grant_read & ~serve_south;

    assign grant_write = stage_write_any & ~grant_read;

    // STAGE 2: GRANTS
    wire [7:0] read_row    [0:11];        // candidate of tile t for macro m at 6t+m
    wire [3:0] read_engine [0:11];
    wire [11:0] read_start;

    generate
        for (t = 0; t < 2; t = t + 1) begin : g_serve
            wire [5:0] serve = (t == 0) ? serve_north : serve_south;

            for (n = 0; n < ENGINES; n = n + 1) begin : g_engine
                localparam integer K = ENGINES * t + n;

                assign granted[K] = candidate[K] & |(read_target_all[6*K +: 6] & serve);
            end

            for (m = 0; m < 6; m = m + 1) begin : g_macro
                wire [ENGINES-1:0] pick;
                wire [7:0]         row_part    [0:ENGINES-1];
                wire [3:0]         engine_part [0:ENGINES-1];
                wire [7:0]         row_any     [0:ENGINES-1];
                wire [3:0]         engine_any  [0:ENGINES-1];

                for (n = 0; n < ENGINES; n = n + 1) begin : g_engine
                    localparam [3:0] NUMBER = n;

                    assign pick[n]        = candidate[ENGINES*t + n] & read_target_all[6*(ENGINES*t + n) + m];
                    assign row_part[n]    = line_all[8*(ENGINES*t + n) +: 8] & {8{pick[n]}};
                    assign engine_part[n] = NUMBER & {4{pick[n]}};

                    if (n == 0) begin : g_first
                        assign row_any[n]    = row_part[n];
                        assign engine_any[n] = engine_part[n];
                    end else begin : g_next
                        assign row_any[n]    = row_any[n-1] | row_part[n];
                        assign engine_any[n] = engine_any[n-1] | engine_part[n];
                    end
                end

                assign read_row[6*t + m]    = row_any[ENGINES-1];
                assign read_engine[6*t + m] = engine_any[ENGINES-1];
                assign read_start[6*t + m]  = |(pick & ~busy_all[ENGINES*t +: ENGINES]);
            end
        end
    endgenerate

    // STAGE 2: MACRO CONTROL
    always @(posedge clk) begin
        if (rst) begin
            macro_enable <= 6'd0;
        end else begin
            macro_enable <= grant_read | stage_write_any;
        end
    end

    always @(posedge clk) begin
        macro_write <= grant_write;
    end

    generate
        for (m = 0; m < 6; m = m + 1) begin : g_address
            wire [7:0] write_row = bank_row[stage_write_bank[m]] + {5'd0, stage_write_offset[m]};

            always @(posedge clk) begin
                if (!grant_read[m]) begin
                    macro_address[8*m +: 8] <= write_row;
                end else if (serve_south[m]) begin
                    macro_address[8*m +: 8] <= read_row[6 + m];
                end else begin
                    macro_address[8*m +: 8] <= read_row[m];
                end
            end
        end
    endgenerate

    // STAGE 2: STAGING RELEASE
    // A bank's block is released when its last staged words are all written.
    wire [1:0] bank_idle;

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_release
            for (r = 0; r < 6; r = r + 1) begin : g_class
                localparam integer M0 = (r + b) % 6;
                localparam integer M1 = (r + 2 + b) % 6;
                localparam integer M2 = (r + 4 + b) % 6;

                wire [2:0] phase   = bank_phase[b];
                wire       written = (phase[0] & grant_write[M0])
                                   | (phase[1] & grant_write[M1])
                                   | (phase[2] & grant_write[M2]);

                for (q = 0; q < 5; q = q + 1) begin : g_word
                    if (r + 6 * q <= 24) begin : g_slot
                        assign clear[25*b + r + 6*q] = write_pick[25*b + r + 6*q] & written;
                    end
                end
            end

            wire [5:0] needed = stage_write_any & (b == 0 ? ~stage_write_bank : stage_write_bank);

            assign bank_idle[b]     = ~|(full[25*b +: 25] & ~write_pick[25*b +: 25]);
            assign release_block[b] = complete[b] & bank_idle[b] & ~|(needed & ~grant_write);
        end
    endgenerate

    assign write_slot = write_pick;

    generate
        for (m = 0; m < 6; m = m + 1) begin : g_class_select
            for (b = 0; b < 2; b = b + 1) begin : g_bank
                assign write_class[6*m + 3*b +: 3] = bank_phase[b] & {3{stage_write_bank[m] == b}};
            end
        end
    endgenerate

    // WORD PORTS
    // Each grant is held for two cycles before its port is formed, to meet
    // the data from the macro. Of a tile's reads, the lower macro goes out on
    // sw0 and the other on sw1.
    reg [5:0]  hold_serve  [0:3];         // tile t at 2d+t for delay d
    reg [3:0]  hold_engine [0:11];        // macro m at 6d+m
    reg [11:0] hold_start;

    always @(posedge clk) begin
        if (rst) begin
            hold_serve[0] <= 6'd0;
            hold_serve[1] <= 6'd0;
            hold_serve[2] <= 6'd0;
            hold_serve[3] <= 6'd0;
        end else begin
            hold_serve[0] <= serve_north;
            hold_serve[1] <= serve_south;
            hold_serve[2] <= hold_serve[0];
            hold_serve[3] <= hold_serve[1];
        end
    end

    generate
        for (m = 0; m < 6; m = m + 1) begin : g_hold
            always @(posedge clk) begin
                hold_engine[m]     <= serve_south[m] ? read_engine[6 + m] : read_engine[m];
                hold_start[m]      <= serve_south[m] ? read_start[6 + m] : read_start[m];
                hold_engine[6 + m] <= hold_engine[m];
                hold_start[6 + m]  <= hold_start[m];
            end
        end
    endgenerate

    wire [3:0]  form_valid;
    wire [3:0]  form_first;
    wire [15:0] form_engine;
    wire [23:0] form_macro;

    generate
        for (t = 0; t < 2; t = t + 1) begin : g_tile
            wire [5:0] reads  = hold_serve[2 + t];
            wire [5:0] lower  = reads & ~(reads - 6'd1);
            wire [5:0] higher = reads & ~lower;

            assign form_macro[12*t +: 6]     = lower;
            assign form_macro[12*t + 6 +: 6] = higher;
            assign form_valid[2*t]           = |lower;
            assign form_valid[2*t + 1]       = |higher;
            assign form_first[2*t]           = |(lower & hold_start[11:6]);
            assign form_first[2*t + 1]       = |(higher & hold_start[11:6]);

            for (q = 0; q < 2; q = q + 1) begin : g_port
                wire [5:0] pick = q == 0 ? lower : higher;

                assign form_engine[4*(2*t + q) +: 4] = ({4{pick[0]}} & hold_engine[6])
                                                     | ({4{pick[1]}} & hold_engine[7])
                                                     | ({4{pick[2]}} & hold_engine[8])
                                                     | ({4{pick[3]}} & hold_engine[9])
                                                     | ({4{pick[4]}} & hold_engine[10])
                                                     | ({4{pick[5]}} & hold_engine[11]);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 4'd0;
        end else begin
            port_valid <= form_valid;
        end
    end

    always @(posedge clk) begin
        port_first  <= form_first;
        port_engine <= form_engine;
        port_macro  <= form_macro;
    end

    // STATUS
    // Both events are split at the grants: the terms that do not wait for
    // stage 2 are gathered from registers, and only a short tail follows
    // serve_* and grant_write.
    wire [11:0] late_serve;               // tile t of macro m at 6t+m
    wire [11:0] landed_on;                // class (b, r) at 6b+r has a picked slot that lands again
    wire [11:0] class_written;

    generate
        for (t = 0; t < 2; t = t + 1) begin : g_late
            for (m = 0; m < 6; m = m + 1) begin : g_macro
                wire [ENGINES-1:0] offer;

                for (n = 0; n < ENGINES; n = n + 1) begin : g_engine
                    assign offer[n] = late_offer[6*(ENGINES*t + n) + m];
                end

                assign late_serve[6*t + m] = |offer;
            end
        end

        for (b = 0; b < 2; b = b + 1) begin : g_refill
            for (r = 0; r < 6; r = r + 1) begin : g_class
                localparam integer M0 = (r + b) % 6;
                localparam integer M1 = (r + 2 + b) % 6;
                localparam integer M2 = (r + 4 + b) % 6;

                wire [2:0] phase = bank_phase[b];
                wire [4:0] again;

                for (q = 0; q < 5; q = q + 1) begin : g_word
                    if (r + 6 * q <= 24) begin : g_slot
                        assign again[q] = land[25*b + r + 6*q] & full[25*b + r + 6*q] & write_pick[25*b + r + 6*q];
                    end else begin : g_none
                        assign again[q] = 1'b0;
                    end
                end

                assign landed_on[6*b + r]     = |again;
                assign class_written[6*b + r] = (phase[0] & grant_write[M0])
                                              | (phase[1] & grant_write[M1])
                                              | (phase[2] & grant_write[M2]);
            end
        end
    endgenerate

    wire overflow_event = |(land & full & ~write_pick) | |(landed_on & ~class_written);
    wire underrun_event = |late_busy | |(late_serve[5:0] & serve_north) | |(late_serve[11:6] & serve_south);

    always @(posedge clk) begin
        if (rst) begin
            overflow <= 1'b0;
            underrun <= 1'b0;
        end else begin
            overflow <= overflow_event;
            underrun <= underrun_event;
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
            if (rst) begin
                reset_edges <= reset_edges + 4'd1;
            end else begin
                reset_edges <= 4'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (reset_seen & !rst) begin
            assert (!overflow_event) else $error("column store staging overflow");
            assert (!underrun_event) else $error("column store read past its deadline");
            assert (!(|doubled)) else $error("column store block released to an engine with one waiting");
        end
    end

    // Every register that is formed beside another one must match it. The
    // view copy of stepped and each engine's release bit are copies, and the
    // thresholds and the values after a grant follow from the held state.
    generate
        for (n = 0; n < N; n = n + 1) begin : g_engine_check
            localparam integer TILE  = n / ENGINES;
            localparam integer INDEX = n % ENGINES;

            wire [4:0]  count = g_engine[n].state_count;
            wire [5:0]  macro = g_engine[n].state_macro;
            wire        busy  = g_engine[n].state_busy;
            wire [12:0] below = g_engine[n].state_below;
            wire        jump  = g_engine[n].state_jump;
            wire [12:0] thresholds;

            wire [5:0] macro_step = {macro[4:0], macro[5]};
            wire [5:0] macro_jump = (JUMP_MACRO == 0) ? macro : ((macro << JUMP_MACRO) | (macro >> (6 - JUMP_MACRO)));

            for (q = 0; q < 13; q = q + 1) begin : g_threshold
                assign thresholds[q] = count <= q;
            end

            always @(posedge clk) begin
                if (reset_seen) begin
                    assert (g_engine[n].stepped_view == g_engine[n].stepped)
                        else $error("column scheduler engine %0d: stage 1 copy of stepped differs", n);
                    assert (handed[n] == (released[TILE] & next_engine[TILE][INDEX]))
                        else $error("column scheduler engine %0d: release bit differs from the tile's release", n);
                    assert (!(candidate[n] & g_engine[n].stepped))
                        else $error("column scheduler engine %0d: candidate in the cycle after its grant", n);
                    assert (below == thresholds)
                        else $error("column scheduler engine %0d: thresholds differ from the count", n);
                    assert (jump == (busy & (g_engine[n].state_word == 5'd24))
                            && g_engine[n].state_offer == (busy ? below[11] : (g_engine[n].state_pending & below[3]))
                            && g_engine[n].state_idle == (~busy & below[3]))
                        else $error("column scheduler engine %0d: held flags differ from the held state", n);
                    assert (g_engine[n].granted_macro == (jump ? macro_jump : macro_step)
                            && g_engine[n].granted_offer == (~busy | (~jump & below[1])))
                        else $error("column scheduler engine %0d: values after a grant differ from the held state", n);
                end
            end
        end
    endgenerate

    // The write queues keep one block per bank. A bank is empty well before
    // its next block lands, and the block base has the bank's parity.
    always @(posedge clk) begin
        if (reset_seen & !rst & landing) begin
            assert (!(in_valid[0] & |(full[25*in_bank +: 25] & ~clear[25*in_bank +: 25])))
                else $error("column store bank still holds its previous block");
            assert (in_base[0] == in_bank) else $error("column store block base of the wrong parity");
        end
    end

endmodule
