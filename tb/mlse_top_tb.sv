`timescale 1ns/1ps

module mlse_top_tb;

  localparam int  L_OUT = 320;
  localparam int  MAX_WORDS = 8192;              // per core reset
  localparam int  MAX_SYMBOLS = 100 * MAX_WORDS;
  localparam int  MAX_ERAS = 512;
  localparam int  RING_BITS = 808;
  localparam int  QUIET = 20;                    // idle cycles after a core reset ends
  localparam int  WAKE = 3;                      // cycles from the rise of rst_n to the first word taken
  localparam int  OLD_LIMIT = 301;               // commit window, one cycle of slack on each side
  localparam int  NEW_LIMIT = 9;
  localparam real HANDSHAKE_NS = 400.0;          // a handshake is surely closed after this
  localparam int  FAR_PAST = -1000000000;

  typedef logic [RING_BITS-1:0] image_t;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic [599:0] rx_sample = '0;
  logic [199:0] rx_tent = '0;
  logic         dec_valid;
  logic [199:0] dec_data;
  logic         ring_in = 1'b0;
  logic         ring_en = 1'b0;
  logic         ring_load = 1'b0;
  logic         ring_out;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.941;
  real   ring_period_ns = 10.0;
  string power_order = "together";
  real   clk_low_ns;
  real   clk_high_ns;
  real   ring_phase_ns;
  real   watchdog_ns = 400000.0;

  // RANDOM NUMBERS
  // A private generator keeps the stimulus the same whatever the simulator does with $urandom.
  longint unsigned rng_state = 64'h243f6a8885a308d3;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return 32'((rng_state * 64'h2545f4914f6cdd1d) >> 32);
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // ERRORS
  int cycle = 0;
  int errors = 0;

  function automatic void complain(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors == 40)
      $display("ERROR further errors not shown");
  endfunction

  // CLOCKS
  bit clk_run = 1'b1;
  bit clk_parked = 1'b0;

  task automatic core_clock();
    forever begin
      if (!clk_run) begin
        clk_parked = 1'b1;
        wait (clk_run);
        clk_parked = 1'b0;
      end
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  endtask

  task automatic ring_clock();
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // CONFIGURATION IMAGES
  // Bit g of an image is ring position g: 0 to 39 the top segment, then 96 bits per tile.
  // Level L[p][c] of tile j is entry 16j+4p+c, at bit 40 plus six times the entry.
  function automatic int w1_of(input image_t image);
    return int'($signed(image[5:0]));
  endfunction

  function automatic int w2_of(input image_t image);
    return int'($signed(image[11:6]));
  endfunction

  function automatic int d1_of(input image_t image);
    return int'(image[23:12]);
  endfunction

  function automatic int d2_of(input image_t image);
    return int'(image[35:24]);
  endfunction

  function automatic int level_entry(input image_t image, input int entry);
    logic [5:0] raw;
    raw = image[40 + 6 * entry +: 6];
    return int'($signed(raw));
  endfunction

  function automatic int clip6(input int value);
    if (value > 31)
      return 31;
    if (value < -32)
      return -32;
    return value;
  endfunction

  // Levels with a first-order tail alpha and a small offset per tile. Alpha 0 gives the
  // reset levels.
  function automatic image_t make_image(input int w1, input int w2, input int d1, input int d2,
                                        input int alpha);
    image_t image;
    int level;
    image = '0;
    image[5:0] = 6'(w1);
    image[11:6] = 6'(w2);
    image[23:12] = 12'(d1);
    image[35:24] = 12'(d2);
    for (int entry = 0; entry < 128; entry++) begin
      level = 16 * (entry % 4) - 24 + alpha * (2 * ((entry / 4) % 4) - 3);
      if (alpha != 0)
        level = level + (entry / 16) % 3 - 1;
      image[40 + 6 * entry +: 6] = 6'(clip6(level));
    end
    return image;
  endfunction

  // Random levels are filled in apart from make_image, because the simulator faults when a
  // function that it may fold calls the generator.
  function automatic image_t with_random_levels(input image_t image);
    image_t result;
    result = image;
    for (int b = 40; b < RING_BITS; b++)
      result[b] = 1'(rnd() % 2);
    return result;
  endfunction

  function automatic image_t reset_image();
    return make_image(0, 0, 32, 64, 0);
  endfunction

  function automatic image_t random_image();
    image_t image;
    for (int b = 0; b < RING_BITS; b++)
      image[b] = rnd() % 2;
    return image;
  endfunction

  // STREAM SINCE THE LAST CORE RESET
  int  stream = 0;
  int  words = 0;
  int  blocks_done = 0;
  int  word_cycle [MAX_WORDS];
  int  word_era [MAX_WORDS];
  byte sample_of [MAX_SYMBOLS];
  byte code_of [MAX_SYMBOLS];
  byte corrected [2][MAX_SYMBOLS];
  byte decision [2][MAX_SYMBOLS];

  // SETTINGS ERAS
  // An era starts at a commit or at the end of a core reset and holds one or two candidate
  // settings. Two stand where either outcome is allowed, and every exact
  // decision of the era must then follow one of them throughout.
  int     eras = 0;
  int     current_era = 0;
  image_t era_cfg [MAX_ERAS][2];
  int     era_cands [MAX_ERAS];
  int     era_start [MAX_ERAS];
  int     era_stream [MAX_ERAS];
  int     era_mask [MAX_ERAS];
  bit     era_failed [MAX_ERAS];
  int     era_checked [MAX_ERAS];
  string  era_name [MAX_ERAS];
  int     era_w1 [MAX_ERAS][2];
  int     era_w2 [MAX_ERAS][2];
  int     era_d1 [MAX_ERAS][2];
  int     era_d2 [MAX_ERAS][2];
  int     era_level [MAX_ERAS][2][128];

  function automatic void decode_settings(input int era, input int slot, input image_t image);
    era_cfg[era][slot] = image;
    era_w1[era][slot] = w1_of(image);
    era_w2[era][slot] = w2_of(image);
    era_d1[era][slot] = d1_of(image);
    era_d2[era][slot] = d2_of(image);
    for (int entry = 0; entry < 128; entry++)
      era_level[era][slot][entry] = level_entry(image, entry);
  endfunction

  function automatic string describe(input int era, input int slot);
    int sum;
    sum = 0;
    for (int entry = 0; entry < 128; entry++)
      sum = sum + (entry + 1) * era_level[era][slot][entry];
    return $sformatf("w1 %0d w2 %0d D1 %0d D2 %0d levels %0d/%0d/%0d/%0d (sum %0d)",
                     era_w1[era][slot], era_w2[era][slot], era_d1[era][slot], era_d2[era][slot],
                     era_level[era][slot][0], era_level[era][slot][1],
                     era_level[era][slot][2], era_level[era][slot][3], sum);
  endfunction

  function automatic void new_era(input bit at_stream_start, input image_t first, input image_t second,
                                  input int cands, input string name);
    if (eras >= MAX_ERAS) begin
      complain("too many settings eras");
      return;
    end
    decode_settings(eras, 0, first);
    decode_settings(eras, 1, cands == 2 ? second : first);
    era_cands[eras] = cands;
    era_start[eras] = at_stream_start ? FAR_PAST : cycle;
    era_stream[eras] = stream;
    era_mask[eras] = cands == 2 ? 3 : 1;
    era_failed[eras] = 1'b0;
    era_checked[eras] = 0;
    era_name[eras] = name;
    current_era = eras;
    eras++;
    if (cands == 2)
      $display("INFO cycle %0d: era %0d (%s) follows %s or %s", cycle, current_era, name,
               describe(current_era, 0), describe(current_era, 1));
    else
      $display("INFO cycle %0d: era %0d (%s) follows %s", cycle, current_era, name, describe(current_era, 0));
  endfunction

  // REFERENCE: REFLECTION CANCELLER
  function automatic int level_at(input int n);
    if (n < 0)
      return 0;
    return 2 * int'(code_of[n]) - 3;
  endfunction

  // Every word takes the full reflection of its settings. The first words after a
  // change of q may still lack it on lanes i < r, but only inside the commit window,
  // where block_exact leaves them unchecked.
  function automatic void cancel_word(input int t);
    int era, w1, w2, d1, d2, a1, a2, n, y;
    era = word_era[t];
    for (int slot = 0; slot < 2; slot++) begin
      w1 = era_w1[era][slot];
      w2 = era_w2[era][slot];
      d1 = era_d1[era][slot];
      d2 = era_d2[era][slot];
      for (int i = 0; i < 100; i++) begin
        n = 100 * t + i;
        a1 = level_at(n - d1);
        a2 = level_at(n - d2);
        y = (8 * int'(sample_of[n]) - w1 * a1 - w2 * a2 + 4) >>> 3;
        corrected[slot][n] = byte'(clip6(y));
      end
    end
  endfunction

  // REFERENCE: DETECTOR
  function automatic bit less_mod(input int a, input int b);
    return ((a - b) & 127) >= 64;
  endfunction

  function automatic void decide_block(input int k);
    int era, tile, n, y, branch, candidate, best, best_p, best_state;
    int level [4][4];
    int metric [4];
    int survivor [4];
    int next_metric [4];
    int next_survivor [4];
    era = word_era[(224 * k + 235) / 100];
    tile = k % 8;
    for (int slot = 0; slot < 2; slot++) begin
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < 4; c++)
          level[p][c] = era_level[era][slot][16 * tile + 4 * p + c];
      for (int c = 0; c < 4; c++) begin
        metric[c] = 0;
        survivor[c] = 0;
      end
      for (int s = 0; s < 248; s++) begin
        n = 224 * k - 12 + s;
        y = n < 0 ? 0 : int'(corrected[slot][n]);
        for (int c = 0; c < 4; c++) begin
          best = 0;
          best_p = 0;
          for (int p = 0; p < 4; p++) begin
            branch = y - level[p][c];
            if (branch < 0)
              branch = -branch;
            if (branch > 31)
              branch = 31;
            candidate = (metric[p] + branch) & 127;
            if (p == 0 || less_mod(candidate, best)) begin
              best = candidate;
              best_p = p;
            end
          end
          next_metric[c] = best;
          next_survivor[c] = ((survivor[best_p] << 2) | best_p) & 24'hffffff;
        end
        metric = next_metric;
        survivor = next_survivor;
        if (s >= 24) begin
          best_state = 0;
          for (int c = 1; c < 4; c++)
            if (less_mod(metric[c], metric[best_state]))
              best_state = c;
          decision[slot][224 * k + s - 24] = byte'((survivor[best_state] >> 22) & 3);
        end
      end
    end
  endfunction

  // A block is checked exactly when it lies inside one era and outside the window of the
  // commits that open this era and the next one.
  function automatic bit block_exact(input int k);
    int first_word, last_word, era;
    first_word = 224 * k - 12 < 0 ? 0 : (224 * k - 12) / 100;
    last_word = (224 * k + 235) / 100;
    era = word_era[last_word];
    if (word_era[first_word] != era)
      return 1'b0;
    if (era_start[era] != FAR_PAST && word_cycle[first_word] < era_start[era] + NEW_LIMIT)
      return 1'b0;
    if (era + 1 < eras && era_stream[era + 1] == era_stream[era]
        && word_cycle[last_word] > era_start[era + 1] - OLD_LIMIT)
      return 1'b0;
    return 1'b1;
  endfunction

  // SAMPLE GENERATOR
  typedef enum int {DATA_PAM4, DATA_RANDOM, DATA_SATURATE, DATA_MIXED} data_mode_t;

  data_mode_t data_mode = DATA_PAM4;
  int gen_w1 = 0;
  int gen_w2 = 0;
  int gen_d1 = 32;
  int gen_d2 = 64;
  int gen_alpha = 0;
  int gen_noise = 5;
  int gen_tent_error = 3;                        // percent of wrong tentative codes
  int last_code = 0;

  function automatic void channel_from(input image_t image, input int alpha);
    gen_w1 = w1_of(image);
    gen_w2 = w2_of(image);
    gen_d1 = d1_of(image);
    gen_d2 = d2_of(image);
    gen_alpha = alpha;
  endfunction

  function automatic void make_word(input int t, output logic [599:0] samples, output logic [199:0] codes);
    data_mode_t mode;
    int n, code, truth, x, pick;
    mode = data_mode;
    if (mode == DATA_MIXED) begin
      pick = rnd_range(0, 3);
      mode = pick < 2 ? DATA_PAM4 : pick == 2 ? DATA_RANDOM : DATA_SATURATE;
    end
    for (int i = 0; i < 100; i++) begin
      n = 100 * t + i;
      if (mode == DATA_PAM4) begin
        truth = rnd_range(0, 3);
        code = chance(gen_tent_error) ? rnd_range(0, 3) : truth;
        code_of[n] = byte'(code);
        x = 8 * (2 * truth - 3) + gen_alpha * (2 * last_code - 3) + rnd_range(-gen_noise, gen_noise);
        x = x + ((gen_w1 * level_at(n - gen_d1) + gen_w2 * level_at(n - gen_d2) + 4) >>> 3);
        last_code = truth;
      end else if (mode == DATA_RANDOM) begin
        code = rnd_range(0, 3);
        code_of[n] = byte'(code);
        x = rnd_range(-32, 31);
      end else begin
        code = rnd_range(0, 3);
        code_of[n] = byte'(code);
        pick = rnd_range(0, 9);
        x = pick < 3 ? 31 : pick < 6 ? -32 : pick == 6 ? 30 : pick == 7 ? -31 : rnd_range(-32, 31);
      end
      x = clip6(x);
      sample_of[n] = byte'(x);
      samples[6 * i +: 6] = 6'(x);
      codes[2 * i +: 2] = 2'(code);
    end
  endfunction

  // CORE DOMAIN STATE
  typedef enum int {CORE_DEAD, CORE_QUIET, CORE_LIVE} core_state_t;

  core_state_t core_state = CORE_DEAD;
  int  reset_fall_cycle = 0;
  real reset_fall_time = 0.0;
  int  live_from = 0;
  int  wake_from = 0;                            // first cycle in which rx_valid counts
  bit  wake_word = 1'b0;                         // the next stream starts in that cycle
  bit  want_reset = 1'b0;
  bit  want_release = 1'b0;
  bit  want_restart = 1'b0;
  bit  junk_in_reset = 1'b0;
  bit  junk_hold = 1'b0;
  bit  junk_when_idle = 1'b0;

  // The core cannot take a commit while its clock is stopped or while it is surely in reset.
  function automatic bit core_frozen();
    return (clk_parked && !clk_run) || (core_state == CORE_DEAD && cycle >= reset_fall_cycle + 4);
  endfunction

  // HANDSHAKE KNOWLEDGE
  image_t hold_image;
  image_t pending_image;
  bit     pending = 1'b0;                        // taken by the ring while the core was frozen
  real    hs_free_at = 0.0;                      // the ring surely accepts a load from here on
  real    take_open_until = 0.0;                 // a core reset before this may meet a handshake
  bit     race_declared = 1'b0;                  // a ring reset may meet the next load
  int     open_edges = 0;                        // ring edges at which the request is surely high
  int     accepted_loads = 0;
  int     refused_loads = 0;

  // TRAFFIC
  int  send_left = 0;
  int  gap_percent = 0;
  int  gap_max = 1;
  int  gap_left = 0;
  bit  force_window = 1'b0;                      // no gap close to a planned load
  int  pace_milli = 0;                           // words per 1000 cycles, 0 for random gaps
  int  pace_credit = 0;
  real load_planned_at = -1.0e9;

  function automatic void drive();
    logic [599:0] samples;
    logic [199:0] codes;
    bit send;
    int t;
    send = 1'b0;
    if (core_state == CORE_QUIET && cycle >= live_from)
      core_state = CORE_LIVE;
    if (core_state == CORE_LIVE && send_left > 0) begin
      if (wake_word && cycle == wake_from)
        send = 1'b1;
      else if (force_window && $realtime > load_planned_at - 4.0 * period_ns
          && $realtime < load_planned_at + 14.0 * period_ns)
        send = 1'b1;
      else if (pace_milli > 0) begin
        pace_credit = pace_credit + pace_milli;
        if (pace_credit >= 1000) begin
          pace_credit = pace_credit - 1000;
          send = 1'b1;
        end
      end else if (gap_left > 0)
        gap_left--;
      else if (gap_percent > 0 && chance(gap_percent))
        gap_left = rnd_range(1, gap_max) - 1;
      else
        send = 1'b1;
    end
    if (send) begin
      t = words;
      if (t >= MAX_WORDS) begin
        complain("stream longer than the bench holds");
        rx_valid = 1'b0;
        return;
      end
      make_word(t, samples, codes);
      rx_valid = 1'b1;
      rx_sample = samples;
      rx_tent = codes;
      word_cycle[t] = cycle;
      word_era[t] = current_era;
      words++;
      send_left--;
      cancel_word(t);
      while (224 * blocks_done + 235 <= 100 * words - 1) begin
        decide_block(blocks_done);
        blocks_done++;
      end
    end else begin
      rx_valid = (core_state == CORE_DEAD || core_state == CORE_QUIET && cycle < wake_from)
                 && junk_in_reset && !junk_hold ? 1'(rnd() % 2) : 1'b0;

      // A band that left reset one edge early would take only this word, so it is always sent.
      if (wake_word && cycle == wake_from - 1)
        rx_valid = 1'b1;
      if (junk_when_idle || rx_valid) begin
        for (int i = 0; i < 20; i++)
          rx_sample[30 * i +: 30] = 30'(rnd());
        for (int i = 0; i < 10; i++)
          rx_tent[20 * i +: 20] = 20'(rnd());
      end else begin
        rx_sample = '0;
        rx_tent = '0;
      end
    end
  endfunction

  // OUTPUT MONITOR
  int     judge_from = 4;
  bit     dying = 1'b1;                          // a core reset has begun
  int     dying_end = 3;
  int     next_out = 0;
  int     outputs_checked = 0;
  longint exact_symbols = 0;
  longint open_symbols = 0;
  longint differ_from_tent = 0;
  int     steady_from = -1;
  int     steady_to = -1;
  int     steady_valid = 0;
  real    steady_from_ns = 0.0;
  real    steady_to_ns = 0.0;

  function automatic void check_word(input int t);
    int n, k, era, got, mismatches, first_lane, first_expected, seen, m;
    mismatches = 0;
    first_lane = -1;
    first_expected = 0;
    for (int i = 0; i < 100; i++) begin
      n = 100 * t + i;
      k = n / 224;
      got = int'(dec_data[2 * i +: 2]);
      if (!block_exact(k)) begin
        open_symbols++;
        continue;
      end
      exact_symbols++;
      if (got != int'(code_of[n]))
        differ_from_tent++;
      era = word_era[(224 * k + 235) / 100];
      era_checked[era]++;
      if (era_cands[era] == 1) begin
        if (got != int'(decision[0][n])) begin
          mismatches++;
          if (first_lane < 0) begin
            first_lane = i;
            first_expected = int'(decision[0][n]);
          end
        end
      end else begin
        m = (got == int'(decision[0][n]) ? 1 : 0) | (got == int'(decision[1][n]) ? 2 : 0);
        if ((era_mask[era] & m) == 0) begin
          if (!era_failed[era])
            complain($sformatf("output word %0d lane %0d (symbol %0d, block %0d, tile %0d): got %0d, era %0d (%s) allows %0d or %0d but earlier decisions ruled out %s",
                               t, i, n, k, k % 8, got, era, era_name[era], decision[0][n], decision[1][n],
                               era_mask[era] == 1 ? "the second" : "the first"));
          era_failed[era] = 1'b1;
        end else
          era_mask[era] = era_mask[era] & m;
      end
    end
    if (mismatches > 0) begin
      n = 100 * t + first_lane;
      k = n / 224;
      complain($sformatf("output word %0d (input word %0d accepted in cycle %0d): %0d decisions differ, first at lane %0d (symbol %0d, block %0d, tile %0d, step %0d): got %0d, expected %0d",
                         t, t + 3, word_cycle[t + 3], mismatches, first_lane, n, k, k % 8, n - 224 * k + 12,
                         int'(dec_data[2 * first_lane +: 2]), first_expected));
    end
    outputs_checked++;
  endfunction

  function automatic void monitor();
    bit due;
    if (cycle < judge_from)
      return;
    if ($isunknown(dec_valid))
      complain("dec_valid is unknown");
    if ($isunknown(dec_data))
      complain("dec_data is unknown");
    due = next_out + 3 < words && word_cycle[next_out + 3] + L_OUT == cycle;
    if (!dying && next_out + 3 < words && word_cycle[next_out + 3] + L_OUT < cycle) begin
      complain($sformatf("bench lost track of output word %0d", next_out));
      next_out++;
    end
    if (dying && cycle > dying_end)
      due = 1'b0;
    if (due) begin
      if (dec_valid === 1'b1)
        check_word(next_out);
      else if (!dying)
        complain($sformatf("output word %0d missing: due %0d cycles after input word %0d, accepted in cycle %0d",
                           next_out, L_OUT, next_out + 3, word_cycle[next_out + 3]));
      else if (dec_data !== '0)
        complain("dec_data is not 0 while dec_valid is 0");
      next_out++;
    end else begin
      if (dec_valid !== 1'b0) begin
        if (dying && cycle > dying_end)
          complain($sformatf("dec_valid is 1 in cycle %0d of a core reset that began in cycle %0d",
                             cycle - reset_fall_cycle, reset_fall_cycle));
        else if (next_out + 3 < words)
          complain($sformatf("dec_valid is 1 but output word %0d is due in cycle %0d (%0d after input word %0d)",
                             next_out, word_cycle[next_out + 3] + L_OUT, L_OUT, next_out + 3));
        else
          complain($sformatf("dec_valid is 1 but output word %0d waits for input word %0d (%0d words accepted)",
                             next_out, next_out + 3, words));
      end
      if (dec_data !== '0)
        complain("dec_data is not 0 while dec_valid is 0");
    end
    if (cycle == steady_from)
      steady_from_ns = $realtime;
    if (cycle == steady_to)
      steady_to_ns = $realtime;
    if (cycle >= steady_from && cycle <= steady_to && dec_valid === 1'b1)
      steady_valid++;
  endfunction

  // CORE RESET EDGES
  function automatic void core_reset_fall();
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_fall_time = $realtime;
    core_state = CORE_DEAD;
    dying = 1'b1;
    dying_end = cycle + 3;
    gap_left = 0;
  endfunction

  function automatic void core_reset_rise();
    image_t first;
    rst_n = 1'b1;
    stream++;
    words = 0;
    blocks_done = 0;
    next_out = 0;
    dying = 1'b0;
    last_code = 0;
    core_state = CORE_QUIET;
    wake_from = cycle + WAKE;
    live_from = wake_word ? wake_from : cycle + QUIET;
    first = reset_image();
    if (pending) begin
      pending = 1'b0;
      hs_free_at = $realtime + (QUIET + 12) * period_ns + HANDSHAKE_NS;
      take_open_until = hs_free_at;
      new_era(1'b1, pending_image, pending_image, 1, "load taken when rst_n ends");
    end else if (reset_fall_time < take_open_until) begin
      if (hs_free_at < $realtime + (QUIET + 12) * period_ns + HANDSHAKE_NS)
        hs_free_at = $realtime + (QUIET + 12) * period_ns + HANDSHAKE_NS;
      take_open_until = hs_free_at;
      new_era(1'b1, first, hold_image, 2, "rst_n met a handshake");
    end else
      new_era(1'b1, first, first, 1, "reset values");
  endfunction

  // A load taken by the ring while the clock was stopped reaches a running core now.
  function automatic void clock_restarted();
    if (pending && core_state != CORE_DEAD) begin
      pending = 1'b0;
      hs_free_at = $realtime + HANDSHAKE_NS;
      take_open_until = hs_free_at;
      new_era(1'b0, pending_image, pending_image, 1, "load taken when clk restarts");
    end
  endfunction

  always @(negedge clk) begin
    if (want_restart) begin
      clock_restarted();
      want_restart = 1'b0;
    end
    if (want_reset) begin
      core_reset_fall();
      want_reset = 1'b0;
    end
    if (want_release) begin
      core_reset_rise();
      want_release = 1'b0;
    end
    monitor();
    drive();
  end

  // RING DOMAIN
  typedef enum int {RING_DEAD, RING_SETTLING, RING_LIVE} ring_state_t;

  ring_state_t ring_state = RING_DEAD;
  int     ring_settle = 0;
  image_t ring_image = '0;
  image_t ring_care = '0;
  bit     refused_flag = 1'b0;
  int     ring_steps = 0;

  function automatic string ring_place(input int g);
    if (g == 36)
      return "status flag overflow";
    if (g == 37)
      return "status flag underrun";
    if (g == 38)
      return "status flag late";
    if (g == 39)
      return "status flag refused";
    if (g < 40)
      return $sformatf("top segment bit %0d", g);
    return $sformatf("tile %0d segment bit %0d", (g - 40) / 96, (g - 40) % 96);
  endfunction

  function automatic void ring_load_edge(input image_t previous, input image_t previous_care,
                                        input bit surely_open);
    if (pending || surely_open) begin
      refused_flag = 1'b1;
      refused_loads++;
      $display("INFO cycle %0d: load refused", cycle);
      return;
    end
    if ($realtime < hs_free_at)
      complain("bench fault: a load while the handshake state is not known");
    if (previous_care[35:0] != '1 || previous_care[RING_BITS-1:40] != '1 || previous_care[39] != 1'b1)
      complain("bench fault: a load of a ring image that is not fully known");
    hold_image = previous;
    if (previous[39])
      refused_flag = 1'b0;
    accepted_loads++;

    // The request stays high for two more edges while the acknowledge crosses.
    open_edges = 2;
    if (core_frozen()) begin
      pending = 1'b1;
      pending_image = previous;
      $display("INFO cycle %0d: load taken by the ring while the core is stopped or in reset", cycle);
    end else begin
      hs_free_at = $realtime + HANDSHAKE_NS;
      take_open_until = hs_free_at;
      if (race_declared)
        new_era(1'b0, previous, era_cfg[current_era][0], 2, "load met by ring_rst_n");
      else
        new_era(1'b0, previous, previous, 1, "commit");
    end
  endfunction

  function automatic void ring_edge();
    image_t previous;
    image_t previous_care;
    bit refused_previous;
    bit surely_open;
    surely_open = open_edges > 0;
    if (open_edges > 0)
      open_edges--;
    if (ring_state != RING_LIVE) begin
      open_edges = 0;
      if (ring_state == RING_SETTLING) begin
        if (ring_en || ring_load)
          complain("bench fault: ring driven while its reset settles");
        ring_settle--;
        if (ring_settle == 0)
          ring_state = ring_rst_n ? RING_LIVE : RING_DEAD;
      end
      ring_care[39:36] = '0;
      return;
    end
    previous = ring_image;
    previous_care = ring_care;
    refused_previous = refused_flag;
    if (ring_load)
      ring_load_edge(previous, previous_care, surely_open);
    if (ring_en) begin
      ring_image = {ring_image[RING_BITS-2:0], ring_in};
      ring_care = {ring_care[RING_BITS-2:0], 1'b1};
    end else begin
      ring_image[38:36] = '0;
      ring_care[38:36] = '1;
      if (refused_flag != refused_previous)
        ring_care[39] = 1'b0;
      else begin
        ring_image[39] = refused_flag;
        ring_care[39] = 1'b1;
      end
    end
    ring_steps++;
  endfunction

  always @(posedge ring_clk)
    ring_edge();

  // RING OPERATIONS
  // One process runs every ring operation, one step per falling edge, so the test tasks
  // only start an operation and wait for it to end.
  typedef enum int {OP_NONE, OP_IDLE, OP_WRITE, OP_READ, OP_LOAD, OP_REFUSE, OP_RESET, OP_RACE} ring_op_t;

  ring_op_t ring_op = OP_NONE;
  int       op_count = 0;
  int       op_step = 0;
  int       op_loads = 0;
  image_t   op_image;
  bit       op_flag = 1'b0;                     // rotate for a read, junk for a reset, lead for a race

  function automatic void ring_drive(input bit enable, input bit load, input bit data);
    if ((enable || load) && ring_state != RING_LIVE)
      complain("bench fault: ring driven while in reset");
    ring_en = enable;
    ring_load = load;
    ring_in = data;
    if (load)
      load_planned_at = $realtime + ring_period_ns / 2.0;
  endfunction

  // Reset edges, also taken by the power-up test between ring edges
  function automatic void ring_reset_fall();
    ring_rst_n = 1'b0;
    ring_state = RING_SETTLING;
    ring_settle = 3;
    if (pending)
      $display("INFO cycle %0d: ring_rst_n drops the load that the core has not taken", cycle);
    else if ($realtime < hs_free_at && !race_declared)
      complain("bench fault: ring_rst_n during a handshake without a declared race");
    pending = 1'b0;
  endfunction

  function automatic void ring_reset_rise();
    ring_rst_n = 1'b1;
    ring_state = RING_SETTLING;
    ring_settle = 3;
    refused_flag = 1'b0;
    hs_free_at = $realtime + HANDSHAKE_NS;
  endfunction

  function automatic void ring_cycle();
    bit done;
    int position;
    done = 1'b0;
    if ($isunknown(ring_out))
      complain("ring_out is unknown");
    case (ring_op)
      OP_NONE:
        ring_drive(1'b0, 1'b0, 1'b0);
      OP_IDLE: begin
        ring_drive(1'b0, 1'b0, 1'b0);
        op_step++;
        done = op_step >= op_count;
      end
      OP_WRITE: begin
        ring_drive(1'b1, 1'b0, op_image[RING_BITS - 1 - op_step]);
        op_step++;
        done = op_step == RING_BITS;
      end
      OP_READ: begin
        position = RING_BITS - 1 - op_step;
        if (ring_care[RING_BITS-1] && ring_out !== ring_image[RING_BITS-1])
          complain($sformatf("ring readback: %s read %0d, expected %0d", ring_place(position),
                             ring_out, ring_image[RING_BITS-1]));
        ring_drive(1'b1, 1'b0, op_flag ? ring_image[RING_BITS-1] : op_image[position]);
        op_step++;
        done = op_step == RING_BITS;
      end
      OP_LOAD: begin
        if (op_step == 0) begin
          if (pending)
            complain("bench fault: a load planned as accepted while the handshake is open");
          if ($realtime >= hs_free_at) begin
            op_loads = accepted_loads;
            ring_drive(op_flag, 1'b1, 1'b0);
            op_step = 1;
          end else
            ring_drive(1'b0, 1'b0, 1'b0);
        end else begin
          ring_drive(1'b0, 1'b0, 1'b0);
          if (accepted_loads != op_loads + 1)
            complain("bench fault: the load was not taken");
          done = 1'b1;
        end
      end
      OP_REFUSE: begin
        if (op_step == 0) begin
          if (!pending && open_edges == 0)
            complain("bench fault: a load planned as refused while no handshake is surely open");
          op_loads = refused_loads;
          ring_drive(1'b0, 1'b1, 1'b0);
          op_step = 1;
        end else begin
          ring_drive(1'b0, 1'b0, 1'b0);
          if (refused_loads != op_loads + 1)
            complain("bench fault: the load was not refused");
          done = 1'b1;
        end
      end
      OP_RESET: begin
        ring_en = 1'b0;
        ring_load = 1'b0;
        if (op_step == 0)
          ring_reset_fall();
        else if (op_step <= op_count) begin
          if (op_flag && ring_state == RING_DEAD && op_step < op_count - 1) begin
            ring_en = 1'(rnd() % 2);
            ring_load = 1'(rnd() % 2);
            ring_in = 1'(rnd() % 2);
          end
        end else if (op_step == op_count + 1)
          ring_reset_rise();
        op_step++;
        done = op_step == op_count + 6;
      end
      // ring_rst_n falls with the load, or one ring cycle ahead of it, so the reset
      // clears the request while the core may still take the commit.
      OP_RACE: begin
        ring_en = 1'b0;
        ring_load = 1'b0;
        if (op_step == 0) begin
          if (!race_declared || $realtime < hs_free_at)
            complain("bench fault: a load raced by ring_rst_n without a declared race or a free handshake");
          ring_rst_n = 1'b0;
        end
        if (op_step == int'(op_flag)) begin
          ring_load = 1'b1;
          load_planned_at = $realtime + ring_period_ns / 2.0;
        end else if (op_step == int'(op_flag) + 1) begin
          ring_state = RING_SETTLING;
          ring_settle = 2 - int'(op_flag);
        end else if (op_step == op_count + 1)
          ring_reset_rise();
        op_step++;
        done = op_step == op_count + 6;
      end
      default: ;
    endcase
    if (done)
      ring_op = OP_NONE;
  endfunction

  always @(negedge ring_clk)
    ring_cycle();

  task automatic ring_run(input ring_op_t op, input int count, input image_t image, input bit flag);
    op_count = count;
    op_image = image;
    op_flag = flag;
    op_step = 0;
    ring_op = op;
    wait (ring_op == OP_NONE);
  endtask

  task automatic ring_idle(input int count);
    ring_run(OP_IDLE, count, '0, 1'b0);
  endtask

  task automatic ring_write(input image_t image);
    ring_run(OP_WRITE, RING_BITS, image, 1'b0);
  endtask

  // Shift a whole ring length while checking every bit that leaves, with a new image or
  // with ring_out fed back.
  task automatic ring_read(input image_t next_image, input bit rotate);
    ring_run(OP_READ, RING_BITS, next_image, rotate);
    ring_idle(1);
  endtask

  task automatic ring_load_accepted();
    ring_run(OP_LOAD, 0, '0, 1'b0);
  endtask

  // A load on a shifting edge takes the ring as it stood before the shift, so it follows a
  // write with no idle edge between them, and no flag capture.
  task automatic ring_load_shifting();
    ring_run(OP_LOAD, 0, '0, 1'b1);
  endtask

  task automatic wait_handshake_free();
    while ($realtime < hs_free_at)
      @(posedge ring_clk);
  endtask

  task automatic ring_load_refused();
    ring_run(OP_REFUSE, 0, '0, 1'b0);
  endtask

  // ring_rst_n alone. With junk, ring_en, ring_load and ring_in toggle while the reset surely holds.
  task automatic ring_reset(input int low_cycles, input bit junk);
    ring_run(OP_RESET, low_cycles, '0, junk);
  endtask

  task automatic ring_reset_racing_load(input bit lead);
    wait_handshake_free();
    ring_run(OP_RACE, 5, '0, lead);
  endtask

  // Capture the flags, then read the whole ring and put it back as it was.
  task automatic check_status();
    ring_idle(4);
    $display("INFO cycle %0d: status read, expecting overflow 0 underrun 0 late 0 refused %0d",
             cycle, refused_flag);
    ring_read('0, 1'b1);
  endtask

  // CORE SEQUENCES
  task automatic stop_clock();
    clk_run = 1'b0;
    wait (clk_parked);
  endtask

  task automatic start_clock();
    clk_run = 1'b1;
    wait (!clk_parked);
    want_restart = 1'b1;
    wait (!want_restart);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic assert_core_reset();
    want_reset = 1'b1;
    wait (!want_reset);
  endtask

  task automatic release_core_reset();
    junk_hold = 1'b1;
    wait_cycles(3);
    want_release = 1'b1;
    wait (!want_release);
    junk_hold = 1'b0;
  endtask

  task automatic core_reset(input int low_cycles);
    assert_core_reset();
    wait_cycles(low_cycles);
    release_core_reset();
  endtask

  // Release at the next falling edge, word 0 in the first cycle taken
  task automatic release_core_reset_exact();
    wake_word = 1'b1;
    want_release = 1'b1;
    wait (!want_release);
    wait (cycle > wake_from);
    wake_word = 1'b0;
  endtask

  // rst_n low for exactly low_cycles edges, with junk on rx_valid up to the last cycle
  // that the core ignores, always in that cycle, and the next stream's word 0 in the
  // first cycle that it takes
  task automatic core_reset_exact(input int low_cycles);
    assert_core_reset();
    wait_cycles(low_cycles);
    release_core_reset_exact();
  endtask

  task automatic send(input int count);
    send_left = send_left + count;
    while (send_left > 0)
      @(posedge clk);
  endtask

  task automatic drain();
    if (words >= 4)
      while (cycle <= word_cycle[words - 1] + L_OUT + 3)
        @(posedge clk);
    wait_cycles(4);
  endtask

  // Both resets from time zero, the first settings loaded while the core is in reset and
  // its clock is stopped, so they apply from word 0.
  task automatic power_up(input image_t first);
    ring_reset(6, 1'b0);
    stop_clock();
    ring_write(first);
    ring_load_accepted();
    start_clock();
    wait_cycles(8);
    release_core_reset();
  endtask

  // A new stream whose settings are loaded during the core reset
  task automatic reset_with_settings(input image_t settings);
    assert_core_reset();
    wait_cycles(20);
    stop_clock();
    ring_write(settings);
    ring_load_accepted();
    start_clock();
    wait_cycles(4);
    release_core_reset();
  endtask

  task automatic finish_run();
    int open_eras;
    send_left = 0;
    drain();
    wait_cycles(20);
    stop_clock();
    check_status();
    open_eras = 0;
    for (int e = 0; e < eras; e++)
      if (era_cands[e] == 2)
        $display("INFO era %0d (%s): %0d exact decisions, %s", e, era_name[e], era_checked[e],
                 era_failed[e] ? "mixed settings" :
                 era_mask[e] == 1 ? "followed the first settings" :
                 era_mask[e] == 2 ? "followed the second settings" : "both settings agree");
    $display("INFO %0d output words checked, %0d exact decisions, %0d inside commit windows, %0d ring edges",
             outputs_checked, exact_symbols, open_symbols, ring_steps);
    if (exact_symbols > 0)
      $display("INFO %0.2f%% of the exact decisions differ from the tentative code",
               100.0 * real'(differ_from_tent) / real'(exact_symbols));
    if (accepted_loads + refused_loads > 0)
      $display("INFO %0d loads accepted, %0d refused", accepted_loads, refused_loads);
    if (outputs_checked == 0)
      complain("no output word was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL (watchdog)");
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    image_t settings;
    settings = make_image(10, -6, 530, 1870, 4);
    channel_from(settings, 4);
    data_mode = DATA_PAM4;
    power_up(settings);
    send_left = 1200;
    wait (words > 3);
    steady_from = word_cycle[3] + L_OUT;
    steady_to = 1 << 30;
    while (send_left > 0)
      @(posedge clk);
    steady_to = word_cycle[words - 1] + L_OUT;
    drain();
    $display("FIGURE symbols_per_cycle %0.3f", 100.0 * real'(steady_valid) / real'(steady_to - steady_from + 1));
    $display("FIGURE steady_from_ns %0.1f", steady_from_ns);
    $display("FIGURE steady_to_ns %0.1f", steady_to_ns);
  endtask

  // Gaps of every length, inside the arrival of a block and long enough to idle every engine
  task automatic test_gaps();
    image_t settings;
    if (seed % 2 == 1) begin
      settings = make_image(rnd_range(-20, 20), rnd_range(-20, 20), rnd_range(32, 4095), rnd_range(32, 4095), 4);
      channel_from(settings, 4);
      data_mode = DATA_PAM4;
    end else begin
      settings = with_random_levels(make_image(rnd_range(-32, 31), rnd_range(-32, 31), rnd_range(32, 4095), rnd_range(32, 4095), 0));
      channel_from(settings, 0);
      data_mode = DATA_MIXED;
      junk_when_idle = 1'b1;
      junk_in_reset = 1'b1;
    end
    power_up(settings);
    send(9);
    wait_cycles(20);
    gap_percent = 15;
    gap_max = 12;
    send(300);
    gap_percent = 5;
    gap_max = 40;
    send(250);
    wait_cycles(450);
    gap_percent = 40;
    gap_max = 3;
    send(250);
    for (int i = 0; i < 6; i++) begin
      gap_percent = 0;
      send(rnd_range(1, 30));
      wait_cycles(rnd_range(1, 60));
    end
    gap_percent = 10;
    gap_max = 25;
    send(250);
  endtask

  // Regular gaps at about one cycle in ten, in step with the ten cycles an engine
  // spends on each sample word, load the column stores hardest. The paced run
  // holds one rate (+pace, words per 1000 cycles), the sweep runs four in turn.
  // The sweep starts at 885, where a south engine whose read counts run one or
  // two cycles late misses reads.
  task automatic test_paced(input bit sweep);
    image_t settings;
    int rates [4] = '{885, 895, 905, 890};
    settings = make_image(10, -6, 530, 1870, 4);
    channel_from(settings, 4);
    data_mode = DATA_PAM4;
    power_up(settings);
    if (!sweep) begin
      pace_milli = 900;
      void'($value$plusargs("pace=%d", pace_milli));
      $display("INFO %0d words per 1000 cycles", pace_milli);
      send(3000);
    end else
      foreach (rates[i]) begin
        pace_milli = rates[i];
        $display("INFO cycle %0d: %0d words per 1000 cycles", cycle, pace_milli);
        send(1500);
      end
  endtask

  // Delays at the edges of a history word, the largest delay, extreme weights and saturation.
  // Each stream starts with its settings, so the first 41 words reach back before symbol 0.
  task automatic test_delays();
    image_t settings;
    int d1 [5] = '{32, 99, 101, 4095, 100};
    int d2 [5] = '{4095, 100, 32, 99, 101};
    int w1 [5] = '{-32, 31, -32, 31, 31};
    int w2 [5] = '{31, -32, -32, 31, -32};
    data_mode = DATA_MIXED;
    junk_in_reset = 1'b1;
    for (int i = 0; i < 5; i++) begin
      settings = make_image(w1[i], w2[i], d1[i], d2[i], 3);
      channel_from(settings, 3);
      if (i == 0)
        power_up(settings);
      else
        reset_with_settings(settings);
      send(70);
      drain();
    end
  endtask

  // Commits while words flow: levels alone, a change of q on one tap, a change of q on both
  // taps across a gap, where the first word with the new q is checked exactly, q crossing
  // zero on both taps with no gap at all, and a ring shifted under traffic.
  task automatic test_commit();
    image_t first, levels_only, new_q, across_gap, shifted_live, zero_q, back_q;
    int target;
    first = make_image(12, -9, 150, 1234, 4);
    levels_only = make_image(12, -9, 150, 1234, 7);
    new_q = make_image(-20, 15, 250, 1299, 4);
    across_gap = make_image(25, -18, 4095, 99, 5);
    shifted_live = make_image(-8, 6, 700, 3333, 3);
    zero_q = make_image(-30, 28, 60, 1800, 4);
    back_q = make_image(27, -31, 2345, 45, 4);
    channel_from(first, 4);
    data_mode = DATA_PAM4;
    gap_percent = 10;
    gap_max = 6;
    force_window = 1'b1;
    power_up(first);
    send(200);

    send_left = 500;
    wait_cycles(60);
    stop_clock();
    ring_write(levels_only);
    start_clock();
    wait_cycles(40);
    ring_load_accepted();
    channel_from(levels_only, 7);
    while (send_left > 0)
      @(posedge clk);

    send_left = 500;
    wait_cycles(60);
    stop_clock();
    ring_write(new_q);
    start_clock();
    wait_cycles(40);
    ring_load_accepted();
    channel_from(new_q, 4);
    while (send_left > 0)
      @(posedge clk);

    // Block 13 + 25j starts at lane 0 of word 29 + 56j.
    target = words + 60;
    while (target % 56 != 29)
      target++;
    send(target - words);
    wait_cycles(30);
    stop_clock();
    ring_write(across_gap);
    start_clock();
    wait_cycles(10);
    ring_load_accepted();
    wait_cycles(40);
    channel_from(across_gap, 5);
    $display("INFO cycle %0d: word %0d is the first with the new q, block %0d starts at its lane 0",
             cycle, words, (100 * words + 12) / 224);
    send(400);

    // The source of the newest word follows the first word with the new q, so the
    // commits that move q to and from 0 must also hold with no gap after them.
    gap_percent = 0;
    force_window = 1'b0;
    send_left = 500;
    wait_cycles(60);
    stop_clock();
    ring_write(zero_q);
    start_clock();
    wait_cycles(40);
    ring_load_accepted();
    channel_from(zero_q, 4);
    while (send_left > 0)
      @(posedge clk);
    send_left = 500;
    wait_cycles(60);
    stop_clock();
    ring_write(back_q);
    start_clock();
    wait_cycles(40);
    ring_load_accepted();
    channel_from(back_q, 4);
    while (send_left > 0)
      @(posedge clk);
    force_window = 1'b1;

    // ring shifted under traffic
    gap_percent = 50;
    gap_max = 8;
    send_left = 100000;
    ring_write(shifted_live);
    ring_load_accepted();
    channel_from(shifted_live, 3);
    wait_cycles(800);
    send_left = 0;

    // delay changes in pauses
    drain();
    test_retune(1'b0);
  endtask

  // Each reset alone in mid-traffic, and both together
  task automatic test_resets();
    image_t settings, unloaded;
    settings = make_image(14, -10, 420, 2600, 5);
    unloaded = with_random_levels(make_image(-14, 10, 77, 3000, 0));
    test_powerup();
    drain();
    channel_from(settings, 5);
    data_mode = DATA_PAM4;
    gap_percent = 5;
    gap_max = 4;
    junk_in_reset = 1'b1;
    reset_with_settings(settings);
    send(150);

    // Shifted but never loaded, so a load that leaks through a ring reset shows up.
    stop_clock();
    ring_write(unloaded);
    start_clock();

    send_left = 100000;
    wait_cycles(200);
    $display("INFO cycle %0d: ring_rst_n alone", cycle);
    ring_reset(12, 1'b1);
    wait_cycles(500);

    $display("INFO cycle %0d: rst_n alone", cycle);
    core_reset(20);
    wait_cycles(500);

    $display("INFO cycle %0d: both resets", cycle);
    fork
      core_reset(40);
      ring_reset(5, 1'b1);
    join
    wait_cycles(500);

    $display("INFO cycle %0d: rst_n alone at 16 cycles, word 0 in the first cycle after it", cycle);
    core_reset_exact(16);
    wait_cycles(500);

    $display("INFO cycle %0d: both resets at their minimum lengths", cycle);
    fork
      core_reset_exact(16);
      ring_reset(3, 1'b1);
    join
    wait_cycles(500);

    $display("INFO cycle %0d: load after the resets", cycle);
    ring_load_accepted();
    channel_from(unloaded, 2);
    wait_cycles(700);
    send_left = 0;
  endtask

  // rst_n at every cycle of a handshake, with a load refused two ring edges into it, then
  // ring_rst_n at each ring cycle of one, both at their minimum lengths, and ring_rst_n
  // that clears the request while the core takes the commit
  task automatic test_handshake();
    image_t settings, loads_raced [2];
    int loads;
    settings = make_image(18, -13, 640, 1500, 6);
    loads_raced[0] = make_image(-16, 11, 700, 1900, 5);
    loads_raced[1] = make_image(21, -15, 90, 2500, 3);
    channel_from(settings, 6);
    data_mode = DATA_PAM4;
    power_up(settings);
    send(24);
    drain();
    for (int offset = 0; offset < 72; offset++) begin
      loads = accepted_loads;
      fork
        begin
          ring_load_accepted();
          ring_load_refused();
        end
        begin
          wait (accepted_loads > loads);
          wait_cycles(offset);
          assert_core_reset();
          $display("INFO cycle %0d: rst_n %0d cycles after the load", cycle, offset);

          // 16 edges low with the release's three
          wait_cycles(13);
          release_core_reset();
        end
      join
      send(24);
      drain();
    end
    check_status();
    for (int edge_count = 0; edge_count < 8; edge_count++) begin
      core_reset(20);
      race_declared = 1'b1;
      ring_load_accepted();
      repeat (edge_count) @(negedge ring_clk);
      $display("INFO cycle %0d: ring_rst_n %0d ring cycles after the load", cycle, edge_count + 1);
      ring_reset(3, 1'b0);
      race_declared = 1'b0;
      send(24);
      drain();
    end
    for (int lead = 0; lead < 2; lead++) begin
      core_reset(20);
      stop_clock();
      ring_write(loads_raced[lead]);
      start_clock();
      wait_cycles(20);
      race_declared = 1'b1;
      ring_reset_racing_load(lead == 1);
      $display("INFO cycle %0d: ring_rst_n %0d ring cycles ahead of the load", cycle, lead);
      race_declared = 1'b0;
      channel_from(loads_raced[lead], lead == 0 ? 5 : 3);
      send(24);
      drain();
    end
  endtask

  // A commit during rst_n followed by another shift, the refused flag and its clearing, and
  // a load dropped by ring_rst_n before the core takes it
  task automatic test_reload();
    image_t first, during_reset, shifted_after, clear_kept;
    first = make_image(9, -7, 333, 2222, 4);
    during_reset = make_image(-22, 16, 910, 123, 6);
    shifted_after = with_random_levels(make_image(5, 5, 48, 4000, 0));
    clear_kept = make_image(-11, 13, 1717, 58, 3);
    channel_from(first, 4);
    data_mode = DATA_PAM4;
    junk_in_reset = 1'b1;
    power_up(first);
    send_left = 400;
    wait_cycles(150);

    assert_core_reset();
    wait_cycles(20);
    stop_clock();
    ring_write(during_reset);
    ring_load_accepted();
    ring_write(shifted_after);
    ring_load_refused();
    start_clock();
    wait_cycles(4);
    release_core_reset();
    channel_from(during_reset, 6);
    send_left = 80;
    while (send_left > 0)
      @(posedge clk);
    drain();
    stop_clock();
    check_status();

    // An accepted load with the refused bit at 0 keeps the flag.
    wait_handshake_free();
    ring_write(clear_kept);
    ring_load_shifting();
    start_clock();
    channel_from(clear_kept, 3);
    send_left = 300;
    while (send_left > 0)
      @(posedge clk);
    drain();
    stop_clock();
    check_status();

    // After the status read the refused bit holds the flag, so this load clears it.
    start_clock();
    ring_load_accepted();
    stop_clock();
    check_status();

    start_clock();
    assert_core_reset();
    wait_cycles(20);
    stop_clock();
    ring_write(first);
    ring_load_accepted();
    ring_reset(5, 1'b0);
    start_clock();
    wait_cycles(4);
    release_core_reset();
    channel_from(first, 4);
    send(80);
  endtask

  // The whole ring written and read back, status capture, a refused load and ring_rst_n
  task automatic test_ring();
    image_t settings, image_a, image_b, image_c, image_d, image_e, late_settings;
    settings = make_image(-9, 12, 260, 3900, 3);
    channel_from(settings, 3);
    data_mode = DATA_PAM4;
    power_up(settings);
    send(40);
    drain();
    stop_clock();

    image_a = random_image();
    image_b = random_image();
    image_c = random_image();
    image_d = random_image();
    image_e = random_image();
    ring_write(image_a);
    $display("INFO ring: continuous shift");
    ring_read(image_b, 1'b0);
    ring_idle(3);
    $display("INFO ring: after a pause, with the captured flags");
    ring_read(image_c, 1'b0);

    // The core clock is stopped, so the first load stays open and the second is refused.
    ring_load_accepted();
    ring_load_refused();
    ring_idle(3);
    $display("INFO ring: refused flag");
    ring_read(image_d, 1'b0);

    // ring_en and ring_load are ignored in reset, which also drops the open load.
    $display("INFO ring: ring_rst_n with ring_en and ring_load toggling");
    ring_reset(12, 1'b1);
    ring_idle(3);
    ring_read(image_e, 1'b0);
    start_clock();
    send(60);
    drain();

    late_settings = with_random_levels(make_image(rnd_range(-32, 31), rnd_range(-32, 31), rnd_range(32, 4095), rnd_range(32, 4095), 0));
    stop_clock();
    ring_write(late_settings);
    start_clock();
    ring_load_accepted();
    channel_from(late_settings, 0);
    data_mode = DATA_MIXED;
    send(80);
  endtask

  // Delay changes committed in a pause, with q changing on both taps, on each alone, and
  // to and from 0. The first word after each pause comes 30 cycles after the load, and a
  // block starts in one of its first 25 lanes. The tap must have refilled its kept word
  // in the pause, so that block follows the new settings on lanes i < r too.
  task automatic test_retune(input bit fresh);
    int w1 [7] = '{14, 23, -19, 21, -27, 25, -22};
    int w2 [7] = '{-12, -21, 17, -25, 24, -23, 26};
    int d1 [7] = '{2297, 3899, 45, 1234, 4095, 2599, 2599};
    int d2 [7] = '{3949, 500, 1299, 99, 3250, 3250, 777};
    int after_pause [7];
    image_t settings;
    int target, block, lane, load_cycle;
    settings = make_image(w1[0], w2[0], d1[0], d2[0], 4);
    channel_from(settings, 4);
    data_mode = DATA_PAM4;
    gap_percent = 0;
    force_window = 1'b0;
    if (fresh)
      power_up(settings);
    else
      reset_with_settings(settings);
    send(120);
    for (int step = 1; step < 7; step++) begin
      // next word with a block start in its first 25 lanes
      target = words + 1;
      forever begin
        block = (100 * target + 12 + 223) / 224;
        lane = 224 * block - 12 - 100 * target;
        if (lane < 25)
          break;
        target++;
      end
      send(target - words);

      // load in the pause
      settings = make_image(w1[step], w2[step], d1[step], d2[step], 4);
      wait_cycles(4);
      stop_clock();
      ring_write(settings);
      start_clock();
      wait_cycles(10);
      ring_load_accepted();
      load_cycle = era_start[current_era];
      channel_from(settings, 4);
      while (cycle < load_cycle + 29)
        @(posedge clk);
      send_left = 350;
      wait (words > target);
      after_pause[step] = block;
      $display("INFO cycle %0d: word %0d accepted %0d cycles after the load, block %0d starts at its lane %0d",
               cycle, target, word_cycle[target] - load_cycle, block, lane);
      while (send_left > 0)
        @(posedge clk);
    end

    // Each of those blocks must lie outside the commit windows, or the check is void.
    for (int step = 1; step < 7; step++)
      if (!block_exact(after_pause[step]))
        complain($sformatf("bench fault: block %0d after pause %0d is not checked exactly", after_pause[step], step));
  endtask

  // Minimum reset lengths from now, ring_rst_n 4 ring_clk edges and rst_n 16 clk edges
  task automatic ring_reset_minimum();
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_reset_rise();
  endtask

  task automatic core_reset_minimum();
    wait_cycles(16);
    if (power_order == "ring_first") begin
      wait (ring_rst_n);
      wait_cycles(rnd_range(1, 8));
    end
    release_core_reset_exact();
  endtask

  // Both resets from time zero at their minimum lengths, then again from a ring that
  // holds a load the core has not taken. That load stands in for the request and hold
  // registers, which start at any value and which the bench cannot set, and the ring
  // reset clears it only at its third ring_clk edge. Every decision must follow the
  // reset settings. The second part runs at ring periods from twice the clk period to
  // 100 ns, once with the ring released ahead of the core (ring_first) and once with the
  // ring reset alone under a core that is out of reset and whose clock restarts with it
  // (ring_alone). The first part takes the run's ring period and +order.
  task automatic test_powerup();
    real   phase_period [6] = '{10.0, 30.0, 100.0, 1.882, 10.0, 1.882};
    string phase_order [6] = '{"together", "together", "together", "together", "ring_first", "ring_alone"};
    image_t stale;
    real ring_lead;
    real run_period;
    bit ring_alone;
    run_period = ring_period_ns;
    if (power_order != "together" && power_order != "ring_first")
      complain($sformatf("unknown order %s", power_order));
    stale = with_random_levels(reset_image());
    stale[38:0] = 39'h6ae983db8b;
    channel_from(reset_image(), 0);
    data_mode = DATA_PAM4;

    // from time zero
    $display("INFO both resets from time zero, order %s", power_order);
    send_left = MAX_WORDS;
    fork
      ring_reset_minimum();
      core_reset_minimum();
    join
    wait (ring_state == RING_LIVE);
    wait_cycles(100);
    send_left = 0;

    for (int phase = 0; phase < 6; phase++) begin
      drain();
      power_order = phase_order[phase];
      ring_alone = power_order == "ring_alone";
      ring_period_ns = phase_period[phase];
      $display("INFO cycle %0d: load left open, ring_clk %0.3f ns, order %s", cycle, ring_period_ns, power_order);

      // load left open
      if (!ring_alone) begin
        assert_core_reset();
        wait_cycles(20);
      end
      stop_clock();
      ring_write(stale);
      ring_load_accepted();

      // Place the restart so that the first ring edge after it comes 6 to 9.5 ns after
      // the first clk edge, as from time zero, or anywhere in a shorter ring period.
      if (ring_period_ns >= 10.0)
        ring_lead = clk_low_ns + 6.0 + real'(rnd() % 3501) / 1000.0;
      else
        ring_lead = ring_period_ns * (0.1 + real'(rnd() % 801) / 1000.0);
      @(posedge ring_clk);
      #(ring_period_ns - ring_lead);
      $display("INFO cycle %0d: ring_rst_n falls as clk restarts, first clk edge after %0.3f ns, first ring edge after %0.3f ns",
               cycle, clk_low_ns, ring_lead);
      send_left = MAX_WORDS;
      ring_reset_fall();
      clk_run = 1'b1;
      want_restart = 1'b1;
      fork
        ring_reset_minimum();
        if (!ring_alone)
          core_reset_minimum();
      join
      wait (ring_state == RING_LIVE);
      wait_cycles(100);
      send_left = 0;
    end
    drain();
    ring_period_ns = run_period;
  endtask

  // MAIN
  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("order=%s", power_order));
    rng_state = rng_state ^ (64'(seed) * 64'h9e3779b97f4a7c15);
    repeat (8) void'(rnd());
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    ring_phase_ns = 0.3 + real'(rnd() % 9000) / 1000.0;
    if (test_name == "powerup" || test_name == "resets")
      ring_phase_ns = clk_low_ns + 6.0 + real'(rnd() % 3901) / 1000.0;
    hold_image = reset_image();
    $display("INFO test %s seed %0d clk %0.3f ns ring_clk %0.3f ns phase %0.3f ns",
             test_name, seed, period_ns, ring_period_ns, ring_phase_ns);
    fork
      core_clock();
      ring_clock();
      watchdog();
    join_none
    case (test_name)
      "workload":  test_workload();
      "gaps":      test_gaps();
      "delays":    test_delays();
      "commit":    test_commit();
      "resets":    test_resets();
      "handshake": test_handshake();
      "reload":    test_reload();
      "ring":      test_ring();
      "paced":     test_paced(1'b0);
      "sweep":     test_paced(1'b1);
      "powerup":   test_powerup();
      "retune":    test_retune(1'b1);
      default:     complain($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
