// Foulard-HDM top-level testbench

`timescale 1ns/1ps

module foulard_hdm_tb;

  // Sizes, for the engine count that the design builds by default
  localparam int ENGINES = 4;
  localparam logic [15:0] ENGINE_MASK = 16'((1 << ENGINES) - 1);
  localparam int MAX_ADC = 16384;
  localparam int MAX_FEC = 16384;
  localparam int MAX_TER = 1024;
  localparam int BLOCK_WORDS = 60;
  localparam int MAX_BLOCKS = MAX_FEC / BLOCK_WORDS;
  localparam int BLOCK_STRIDE = 60;
  localparam int BLOCK_SPAN = 64;
  localparam int TER_WORDS = 64;
  localparam int TRAINING_PERIOD = 8;
  localparam int MAX_ERRORS = 10;
  localparam int WINDOW_BLOCKS = 20;
  localparam int LONG_DROP_TARGET = 4100;
  localparam real MIN_FIGURE = 3.70;

  // Timing of the stimulus, in ps
  localparam longint LINE_FCLK_PS = 800 * 8 / ENGINES;
  localparam longint FULL_RATE_FCLK_PS = 800;
  localparam longint RING_PS = 10000;
  localparam longint EYE_PS = 140;
  localparam longint LANE_SKEW_PS = 400;
  localparam longint STREAM_LEAD_PS = 200;

  // Output latency from the last lane's FIFO write of a word, in core cycles
  localparam longint BLOCK_LATENCY = 544;
  localparam longint TER_LATENCY = 12;
  localparam longint ENGINE_SYMBOLS = 512;
  localparam longint RACE_PS = 5;
  localparam longint STALL_CYCLES = 5000;
  localparam longint DRAIN_CYCLES = 2500;

  // One-cycle core resets placed through the lane handshake
  localparam int HANDSHAKE_GAPS = 24;
  localparam int HANDSHAKE_ROUNDS = 3;
  localparam longint HANDSHAKE_SETTLE = 48;

  // One-cycle core resets moved over the first word of block 9, which is due
  // for engine 1 and reaches the core once blocks 0 to 3 have come out
  localparam int SWEEP_BLOCK = 9;
  localparam int SWEEP_CHECKED_BLOCKS = 4;
  localparam longint SWEEP_FIRST = 0;
  localparam longint SWEEP_LAST = 7;

  // An fclk stopped after its lane has answered a long core reset
  localparam int STOP_RESET_CYCLES = 45;
  localparam int STOP_AFTER_CYCLES = 26;
  localparam int POINTER_PHASES = 16;

  // An fclk held through a one-cycle core reset and started again before a read of STATUS
  localparam int RELEASE_TRIALS = 24;
  localparam longint RELEASE_FROM_PS = 800;
  localparam longint RELEASE_STEP_PS = 400;

  // Ring
  localparam logic [3:0] RING_NODE = 4'd0;
  localparam longint RING_TIMEOUT = 60;
  localparam longint RING_SEND_CYCLES = 4;
  localparam int RING_HISTORY = 256;
  localparam longint BOUNDARY_PS = 50;
  localparam logic [1:0] ST_DONE = 2'b00;
  localparam logic [1:0] ST_CORE_RESET = 2'b01;
  localparam logic [1:0] ST_NO_REGISTER = 2'b10;
  localparam logic [1:0] ST_BUSY = 2'b11;

  // Register map
  localparam logic [5:0] REG_ENGINE_EN = 6'h00;
  localparam logic [5:0] REG_LMS_STEP = 6'h01;
  localparam logic [5:0] REG_ENV_MID = 6'h02;
  localparam logic [5:0] REG_RING_TARGET = 6'h03;
  localparam logic [5:0] REG_EST_CTRL = 6'h04;
  localparam logic [5:0] REG_OFS = 6'h05;
  localparam logic [5:0] REG_STATUS = 6'h06;
  localparam logic [5:0] REG_DROP_COUNT = 6'h07;
  localparam logic [5:0] REG_ENGINE_IDLE = 6'h08;

  localparam logic [15:0] STATUS_ALIGNED = 16'h0010;
  localparam logic [15:0] STATUS_STARTED = 16'h0020;
  localparam logic [15:0] STATUS_DROPPED = 16'h0040;
  localparam logic [15:0] STATUS_LANE_RESET = 16'h000F;
  localparam logic [15:0] STATUS_OFS_RANGE = 16'h0080;
  localparam logic [15:0] EST_HOLD = 16'h0010;

  // Largest OFS magnitude that leaves STATUS.OFS_RANGE clear, 0.12 of the symbol rate
  localparam int OFS_LIMIT = 7864;

  // Core rises from the first of a block's data words reaching the core to the
  // publication of its offset, which the specification leaves to the sequencer
  localparam longint PUBLISH_WINDOW = 20;

  // Register defaults
  localparam logic [15:0] ENGINE_EN_RESET = 16'h00FF & ENGINE_MASK;
  localparam logic [15:0] LMS_STEP_RESET = 16'h0001;
  localparam logic [15:0] ENV_MID_RESET = 16'h0168;
  localparam logic [15:0] RING_TARGET_RESET = 16'h00D8;
  localparam logic [15:0] EST_CTRL_RESET = 16'h0006;
  localparam int EST_SHIFT_RESET = 6;

  // Lane words
  localparam logic [383:0] MARKER_WORD = {64{6'h1F}};
  localparam logic [383:0] FILLER_WORD = {64{6'h20}};

  // Unmodulated IF carrier: each polarization x = 12, -6, -12, 6, repeated,
  // which the downconverter turns into I = 12, Q = 6 and an envelope of 360
  localparam logic [95:0] CARRIER_LANE = {4{6'h06, 6'h34, 6'h3A, 6'h0C}};
  localparam logic [383:0] CARRIER_WORD = {4{CARRIER_LANE}};

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [35:0] ring_in_flit = '0;
  logic        ring_out_valid;
  logic [35:0] ring_out_flit;
  logic [15:0] ter_word;
  logic        ter_valid;
  logic [63:0] fec_data;
  logic        fec_valid;
  logic [31:0] scan_out;

  // Case data, entry 0 of each array holds the count
  logic [383:0] adc_seg0 [MAX_ADC];
  logic [383:0] adc_seg1 [MAX_ADC];
  logic [63:0]  fec_seg0 [MAX_FEC];
  logic [63:0]  fec_seg1 [MAX_FEC];
  logic [15:0]  ter_seg0 [MAX_TER];
  logic [15:0]  ter_seg1 [MAX_TER];
  logic [63:0]  blocks_seg0 [MAX_FEC];
  logic [15:0]  ofs_seg0 [MAX_BLOCKS];
  logic [15:0]  ofs_seg1 [MAX_BLOCKS];

  int n_adc [2] = '{0, 0};
  int n_fec [2] = '{0, 0};
  int n_ter [2] = '{0, 0};
  int n_blocks = 0;
  int n_ofs [2] = '{0, 0};
  int ofs_outside_block [2] = '{-1, -1};
  int data_start [2] = '{0, 0};

  // Run selection
  string test_name = "";
  string case_name = "";
  real core_period_ns = 0.7407;
  bit setup_done = 1'b0;
  bit uses_seg1 = 1'b0;
  bit uses_blocks = 1'b0;
  bit uses_ofs = 1'b0;
  int errors = 0;

  // Clock placement
  longint unsigned rng_state = 64'h0;
  real core_period_ps = 740.7;
  longint core_t0_ps = 0;
  longint ring_t0_ps = 0;
  longint fclk_ps = LINE_FCLK_PS;
  longint fclk_t0_ps = 0;
  longint skew_ps [4] = '{0, 0, 0, 0};

  // Rises seen so far; a change made at a falling edge is sampled by the rise of this number
  longint cycle = 0;
  longint rcycle = 0;

  // ADC stream
  int stream_seg = 0;
  int stream_entry = 0;
  bit adc_idle = 1'b1;
  bit periodic = 1'b0;
  bit carrier = 1'b0;
  bit lanes_resume = 1'b0;
  bit hold_training = 1'b1;
  bit start_seg1 = 1'b0;
  longint stop_word = -1;
  longint stop_index = -1;
  longint stream_index = -1;
  bit lane_stopped [4] = '{0, 0, 0, 0};
  logic [383:0] stream_slot [4];
  int data_sent [2] = '{0, 0};
  longint data_index0 [MAX_ADC];
  longint data_index1 [MAX_ADC];

  // Output checking
  localparam int MODE_SEQ = 0;
  localparam int MODE_BLOCKS = 1;
  localparam int MODE_SAME = 2;
  localparam int MODE_IGNORE = 3;
  int fec_mode = MODE_SEQ;
  bit ter_check = 1'b1;
  int switch_seg = 1;
  int fec_seg = 0;
  int fec_pos = 0;
  int ter_seg = 0;
  int ter_pos = 0;
  bit switch_on_reset = 1'b0;
  logic [7:0] core_rst_hist = 8'hFF;
  bit reset_seen = 1'b0;
  longint last_progress = 0;
  bit stall_watch = 1'b0;
  longint block_first_cycle [MAX_BLOCKS];
  bit latency_exact = 1'b1;
  int seg0_compare_blocks = -1;
  longint min_block_latency = 0;
  longint min_ter_latency = 0;
  longint block_latency_low [2] = '{0, 0};
  longint block_latency_high [2] = '{0, 0};
  longint ter_latency_low [2] = '{0, 0};
  longint ter_latency_high [2] = '{0, 0};
  longint last_fec_cycle = 0;

  // Block matching for runs with drops
  logic [63:0] block_buffer [BLOCK_WORDS];
  logic [63:0] round_buffer [BLOCK_WORDS];
  int block_fill = 0;
  longint block_start_cycle = 0;
  int block_cursor = 0;
  int blocks_matched = 0;
  int blocks_skipped = 0;
  int fec_ignored = 0;

  // STATUS.OFS_RANGE against the published estimates
  int ofs_range_judged = 0;
  int ofs_range_unjudged = 0;

  // Ring host
  bit ring_trace = 1'b0;
  bit ring_rst_prev = 1'b1;
  bit ring_reset_seen = 1'b0;
  logic [5:0] next_tag = 6'd0;
  bit tag_open [64];
  bit tag_done [64];
  bit cancel_due [64];
  logic [35:0] tag_flit [64];
  longint tag_sent [64];
  longint tag_answered [64];
  longint last_request_sent = 0;
  bit ring_slot_taken [RING_HISTORY];
  longint reset_low_first [$];
  longint reset_low_last [$];
  logic [35:0] pass_flit [$];
  longint pass_due [$];

  foulard_hdm dut (
    .fclk0          (lane[0].fclk),
    .fclk1          (lane[1].fclk),
    .fclk2          (lane[2].fclk),
    .fclk3          (lane[3].fclk),
    .adc0_data      (lane[0].data),
    .adc1_data      (lane[1].data),
    .adc2_data      (lane[2].data),
    .adc3_data      (lane[3].data),
    .ter_word       (ter_word),
    .ter_valid      (ter_valid),
    .fec_data       (fec_data),
    .fec_valid      (fec_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'h0),
    .scan_out       (scan_out)
  );

  // Reporting

  function automatic real now_ns();
    real t;
    t = $realtime;
    return t;
  endfunction

  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  function automatic void note(input string text);
    $display("%10.3f ns  %s", now_ns(), text);
  endfunction

  function automatic void finish_run();
    if (min_block_latency > 0)
      $display("%10.3f ns  shortest latency from a block's last data word to its first output word: %0d core cycles",
               now_ns(), min_block_latency);
    if (min_ter_latency > 0)
      $display("%10.3f ns  shortest latency from the last data word of a ter_word to its output: %0d core cycles",
               now_ns(), min_ter_latency);
    for (int seg = 0; seg < 2; seg++)
      if (ter_latency_high[seg] > 0)
        $display("%10.3f ns  segment %0d latency: blocks %0d to %0d, ter words %0d to %0d core cycles",
                 now_ns(), seg, block_latency_low[seg], block_latency_high[seg],
                 ter_latency_low[seg], ter_latency_high[seg]);
    if (errors == 0) begin
      $display("%10.3f ns  %s: all checks passed", now_ns(), test_name);
      $display("BENCH PASS");
    end else begin
      $display("%10.3f ns  %s: %0d error(s)", now_ns(), test_name, errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  function automatic void error(input string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("%10.3f ns  ERROR: %s", now_ns(), text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void fatal(input string text);
    errors++;
    $display("%10.3f ns  ERROR: %s", now_ns(), text);
    finish_run();
  endfunction

  // Seeded placement of the clocks

  function automatic longint unsigned rng_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic longint rng_below(input longint limit);
    return longint'(rng_next() % longint'(limit));
  endfunction

  function automatic void seed_clocks(input int seed);
    longint unsigned hash;
    int low;
    int high;
    hash = 64'hCBF29CE484222325;
    for (int i = 0; i < test_name.len(); i++) begin
      hash ^= longint'(test_name[i]);
      hash *= 64'h100000001B3;
    end
    hash ^= longint'(seed);
    hash *= 64'h100000001B3;
    rng_state = (hash == 0) ? 64'h1 : hash;
    void'(rng_next());
    void'(rng_next());

    core_t0_ps = 500 + rng_below(740);
    ring_t0_ps = 2000 + rng_below(RING_PS);
    fclk_t0_ps = 1000 + rng_below(fclk_ps);

    // Spread the lanes over the whole skew budget: one lane early, one late
    low = int'(rng_below(4));
    high = (low + 1 + int'(rng_below(3))) % 4;
    for (int k = 0; k < 4; k++)
      skew_ps[k] = rng_below(LANE_SKEW_PS + 1);
    skew_ps[low] = 0;
    skew_ps[high] = LANE_SKEW_PS;
  endfunction

  task automatic wait_until_ps(input longint target);
    longint now;
    now = now_ps();
    if (target > now)
      #(real'(target - now) / 1000.0);
  endtask

  function automatic longint core_rise_ps(input longint k);
    return core_t0_ps + longint'(real'(k) * core_period_ps);
  endfunction

  function automatic longint ring_rise_ps(input longint j);
    return ring_t0_ps + j * RING_PS;
  endfunction

  // Index of the first core_clk rise after a time; close when a rise lies
  // within RACE_PS of it, so that the order of the two edges is not certain
  function automatic longint core_rise_after(input longint time_ps, output bit close);
    longint k;
    k = longint'(real'(time_ps - core_t0_ps) / core_period_ps) - 2;
    if (k < 0)
      k = 0;
    while (core_rise_ps(k) <= time_ps)
      k++;
    close = core_rise_ps(k) - time_ps < RACE_PS || (k > 0 && time_ps - core_rise_ps(k - 1) < RACE_PS);
    return k;
  endfunction

  // Clocks

  initial begin : core_clock
    wait (setup_done);
    for (longint k = 0; ; k++) begin
      wait_until_ps(core_rise_ps(k));
      core_clk = 1'b1;
      wait_until_ps(core_t0_ps + longint'((real'(k) + 0.5) * core_period_ps));
      core_clk = 1'b0;
    end
  end

  initial begin : ring_clock
    wait (setup_done);
    for (longint j = 0; ; j++) begin
      wait_until_ps(ring_t0_ps + j * RING_PS);
      ring_clk = 1'b1;
      wait_until_ps(ring_t0_ps + j * RING_PS + RING_PS / 2);
      ring_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    rcycle <= rcycle + 1;

  // ADC stream: one word of all four lanes per fclk period, computed
  // ahead of the earliest lane

  function automatic logic [383:0] adc_entry(input int seg, input int entry);
    if (seg == 0)
      return adc_seg0[entry + 1];
    return adc_seg1[entry + 1];
  endfunction

  function automatic bit is_training(input logic [383:0] word);
    return word == MARKER_WORD || word == FILLER_WORD;
  endfunction

  // First core_clk rise after the last lane writes a data word into its
  // FIFO, at the fclk rise after the one that captured it. A core rise
  // within RACE_PS of that edge may see the word a cycle earlier.
  function automatic longint data_rise(input int seg, input int word, output bit close);
    longint index;
    longint written;
    if (word < 0 || word >= MAX_ADC) begin
      close = 1'b0;
      return 0;
    end
    index = seg == 0 ? data_index0[word] : data_index1[word];
    written = fclk_t0_ps + (index + 1) * fclk_ps + LANE_SKEW_PS;
    return core_rise_after(written, close);
  endfunction

  // Repeat the training pattern after the last case entry instead of bare fillers
  bit training_fill = 1'b0;

  initial begin : stream
    logic [383:0] word;
    int d;
    wait (setup_done);
    for (longint i = 0; ; i++) begin
      wait_until_ps(fclk_t0_ps + i * fclk_ps - STREAM_LEAD_PS);

      // Switch to segment 1 when the host asks for training again
      if (start_seg1) begin
        stream_seg = 1;
        stream_entry = 0;
        start_seg1 = 1'b0;
      end

      // Send noise until the host asks for the training pattern
      if (adc_idle && stream_seg == 0)
        stream_entry = 0;

      word = FILLER_WORD;
      if (adc_idle && stream_seg == 0)
        for (int j = 0; j < 12; j++)
          word[32 * j +: 32] = $urandom;
      else if (carrier && stream_entry >= data_start[stream_seg])
        word = CARRIER_WORD;
      else if (periodic && stream_entry >= data_start[stream_seg])
        word = adc_entry(stream_seg, data_start[stream_seg] + (stream_entry - data_start[stream_seg]) % BLOCK_STRIDE);
      else if (stream_entry < n_adc[stream_seg])
        word = adc_entry(stream_seg, stream_entry);
      if (training_fill && stream_entry >= n_adc[stream_seg] && stream_entry % TRAINING_PERIOD == 0)
        word = MARKER_WORD;

      // Note the fclk rise of each data word for the latency checks
      if (stream_entry >= data_start[stream_seg]) begin
        d = stream_entry - data_start[stream_seg];
        if (d < MAX_ADC) begin
          if (stream_seg == 0)
            data_index0[d] = i;
          else
            data_index1[d] = i;
        end
        data_sent[stream_seg] = d + 1;
        if (stop_word >= 0 && longint'(d) == stop_word)
          stop_index = i;
      end

      // Replay the first training period while the host is busy
      if (!(adc_idle && stream_seg == 0))
        stream_entry++;
      if (hold_training && stream_seg == 0 && stream_entry == TRAINING_PERIOD)
        stream_entry = 0;

      stream_slot[int'(i % 4)] = word;
      stream_index = i;
    end
  end

  // Each lane is valid only from EYE_PS before to EYE_PS after its fclk
  // rise and carries random bits for the rest of the period.
  for (genvar k = 0; k < 4; k++) begin : lane
    logic fclk = 1'b0;
    logic [95:0] data = '0;

    initial begin
      longint rise;
      wait (setup_done);
      for (longint i = 0; ; i++) begin
        rise = fclk_t0_ps + i * fclk_ps + skew_ps[k];
        wait_until_ps(rise - EYE_PS);
        if (stop_index >= 0 && i > stop_index && !lanes_resume)
          continue;
        if (stream_index < i)
          fatal($sformatf("lane %0d: stream word %0d not ready", k, i));

        // Skip the rise while the ADC holds this fclk
        if (lane_stopped[k])
          continue;
        data = stream_slot[int'(i % 4)][96 * k +: 96];
        wait_until_ps(rise);
        fclk = 1'b1;
        wait_until_ps(rise + EYE_PS);
        data = {$urandom, $urandom, $urandom};
        wait_until_ps(rise + fclk_ps / 2);
        fclk = 1'b0;
      end
    end
  end

  // Output checks

  function automatic logic [63:0] expected_fec(input int seg, input int pos);
    if (seg == 0)
      return fec_seg0[pos + 1];
    return fec_seg1[pos + 1];
  endfunction

  function automatic logic [15:0] expected_ter(input int seg, input int pos);
    if (seg == 0)
      return ter_seg0[pos + 1];
    return ter_seg1[pos + 1];
  endfunction

  function automatic logic [63:0] expected_block_word(input int block, input int word);
    return blocks_seg0[block * BLOCK_WORDS + word + 1];
  endfunction

  function automatic string symbol_diff(input logic [63:0] got, input logic [63:0] want, input int word);
    string text;
    text = "";
    for (int b = 0; b < 8; b++)
      if (got[8 * b +: 8] != want[8 * b +: 8])
        text = {text, $sformatf(" S%0d", 31 + 8 * word + b)};
    return text;
  endfunction

  function automatic void note_latency(inout longint low, inout longint high, input longint latency);
    if (low == 0 || latency < low)
      low = latency;
    if (latency > high)
      high = latency;
  endfunction

  // A block's first output word comes BLOCK_LATENCY cycles after its word 63
  // reached the core, and later only where an engine or the merger is busy
  function automatic void check_block_order(input int seg, input int block, input longint first_cycle);
    int last;
    longint latency;
    bit close;
    string bound;
    last = block * BLOCK_STRIDE + BLOCK_SPAN - 1;
    if (data_sent[seg] <= last) begin
      error($sformatf("segment %0d block %0d: output before data word %0d reached the lanes", seg, block, last));
      return;
    end
    latency = first_cycle - data_rise(seg, last, close);
    if (min_block_latency == 0 || latency < min_block_latency)
      min_block_latency = latency;
    note_latency(block_latency_low[seg], block_latency_high[seg], latency);
    bound = latency_exact ? "" : "at least ";
    if (latency < BLOCK_LATENCY - longint'(close) || (latency_exact && latency > BLOCK_LATENCY))
      error($sformatf("segment %0d block %0d: first output word %0d core cycles after data word %0d reached the core, expected %s%0d",
                      seg, block, latency, last, bound, BLOCK_LATENCY));
  endfunction

  function automatic void check_fec_seq(input logic [63:0] got);
    logic [63:0] want;
    int block;
    int word;
    if (fec_pos >= n_fec[fec_seg])
      return;
    if (fec_seg == 0 && seg0_compare_blocks >= 0 && fec_pos >= seg0_compare_blocks * BLOCK_WORDS) begin
      fec_ignored++;
      return;
    end
    block = fec_pos / BLOCK_WORDS;
    word = fec_pos % BLOCK_WORDS;
    if (word == 0) begin
      check_block_order(fec_seg, block, cycle);
      if (fec_seg == 0 && block < MAX_BLOCKS)
        block_first_cycle[block] = cycle;
    end
    want = expected_fec(fec_seg, fec_pos);
    if (got != want)
      error($sformatf("segment %0d fec word %0d (block %0d word %0d): got %016h, expected %016h, symbols%s",
                      fec_seg, fec_pos, block, word, got, want, symbol_diff(got, want, word)));
    fec_pos++;
    if (fec_pos % (10 * BLOCK_WORDS) == 0 || fec_pos == n_fec[fec_seg])
      note($sformatf("segment %0d: %0d of %0d fec words checked", fec_seg, fec_pos, n_fec[fec_seg]));
  endfunction

  function automatic void match_block();
    int found;
    int first_bad;
    found = -1;
    for (int j = block_cursor; j < n_blocks && found < 0; j++) begin
      bit same;
      same = 1'b1;
      for (int w = 0; w < BLOCK_WORDS && same; w++)
        if (block_buffer[w] != expected_block_word(j, w))
          same = 1'b0;
      if (same)
        found = j;
    end
    if (found < 0) begin
      first_bad = 0;
      if (block_cursor < n_blocks)
        while (first_bad < BLOCK_WORDS - 1 && block_buffer[first_bad] == expected_block_word(block_cursor, first_bad))
          first_bad++;
      error($sformatf("output block %0d matches no block from %0d on; against block %0d, word %0d is %016h, expected %016h",
                      blocks_matched + blocks_skipped, block_cursor, block_cursor, first_bad, block_buffer[first_bad],
                      block_cursor < n_blocks ? expected_block_word(block_cursor, first_bad) : 64'h0));
      return;
    end
    if (found > block_cursor)
      note($sformatf("blocks %0d to %0d skipped, block %0d matched", block_cursor, found - 1, found));
    check_block_order(0, found, block_start_cycle);
    blocks_skipped += found - block_cursor;
    blocks_matched++;
    block_cursor = found + 1;
    if (blocks_matched % 10 == 0)
      note($sformatf("%0d blocks matched, %0d skipped", blocks_matched, blocks_skipped));
  endfunction

  // On the carrier, the first round decides the outer ring at every symbol and
  // every later round the inner ring. The ring LLR is negative for the outer ring.
  function automatic void check_carrier_ring(input int block);
    bit outer;
    int wrong;
    int first_wrong;
    outer = block < ENGINES;
    wrong = 0;
    first_wrong = -1;
    for (int w = 0; w < BLOCK_WORDS; w++)
      for (int b = 0; b < 8; b++)
        if (block_buffer[w][8 * b + 7] != outer) begin
          if (first_wrong < 0)
            first_wrong = 8 * w + b;
          wrong++;
        end
    if (wrong > 0)
      error($sformatf("carrier block %0d (engine %0d): %0d ring decisions not on the %s ring, the first at S%0d",
                      block, block % ENGINES, wrong, outer ? "outer" : "inner", 31 + first_wrong));
  endfunction

  // Every engine sees the same blocks, so the blocks of one round must agree
  function automatic void compare_same();
    int block;
    int first_bad;
    block = blocks_matched;
    if (carrier)
      check_carrier_ring(block);
    if (block % ENGINES == 0) begin
      for (int w = 0; w < BLOCK_WORDS; w++)
        round_buffer[w] = block_buffer[w];
    end else begin
      first_bad = -1;
      for (int w = BLOCK_WORDS - 1; w >= 0; w--)
        if (block_buffer[w] != round_buffer[w])
          first_bad = w;
      if (first_bad >= 0)
        error($sformatf("block %0d (engine %0d) differs from block %0d (engine 0) of the same data and taps, from word %0d: %016h against %016h, symbols%s",
                        block, block % ENGINES, block - block % ENGINES, first_bad, block_buffer[first_bad],
                        round_buffer[first_bad], symbol_diff(block_buffer[first_bad], round_buffer[first_bad], first_bad)));
    end
    blocks_matched++;
    if (blocks_matched % ENGINES == 0)
      note($sformatf("%0d blocks compared across the engines", blocks_matched));
  endfunction

  function automatic void check_fec_block(input logic [63:0] got);
    if (block_fill == 0)
      block_start_cycle = cycle;
    block_buffer[block_fill] = got;
    block_fill++;
    if (block_fill == BLOCK_WORDS) begin
      block_fill = 0;
      if (fec_mode == MODE_SAME)
        compare_same();
      else
        match_block();
    end
  endfunction

  function automatic void check_ter(input logic [15:0] got);
    int last;
    longint latency;
    bit close;
    logic [15:0] want;
    if (ter_pos >= n_ter[ter_seg])
      return;
    last = ter_pos * TER_WORDS + TER_WORDS - 1;
    if (data_sent[ter_seg] <= last)
      error($sformatf("segment %0d ter word %0d before data word %0d reached the lanes", ter_seg, ter_pos, last));
    else begin
      latency = cycle - data_rise(ter_seg, last, close);
      if (min_ter_latency == 0 || latency < min_ter_latency)
        min_ter_latency = latency;
      note_latency(ter_latency_low[ter_seg], ter_latency_high[ter_seg], latency);
      if (latency < TER_LATENCY - longint'(close) || latency > TER_LATENCY)
        error($sformatf("segment %0d ter word %0d: %0d core cycles after data word %0d reached the core, expected %0d",
                        ter_seg, ter_pos, latency, last, TER_LATENCY));
    end
    want = expected_ter(ter_seg, ter_pos);
    if (got != want)
      error($sformatf("segment %0d ter word %0d: got %04h, expected %04h", ter_seg, ter_pos, got, want));
    ter_pos++;
  endfunction

  // Sample every output at the core rise, before the design updates it
  always @(posedge core_clk) begin
    core_rst_hist <= {core_rst_hist[6:0], core_rst_n};
    if (!core_rst_n) begin
      if (reset_low_last.size() > 0 && reset_low_last[$] == cycle - 1)
        reset_low_last[$] = cycle;
      else begin
        reset_low_first.push_back(cycle);
        reset_low_last.push_back(cycle);
      end
    end

    // The pin low at edge k-4 holds every core output low at edge k
    if (core_rst_hist[3] == 1'b0) begin
      reset_seen <= 1'b1;
      if (fec_valid)
        error("fec_valid high while the core is in reset");
      if (ter_valid)
        error("ter_valid high while the core is in reset");
      if (switch_on_reset) begin
        switch_on_reset = 1'b0;
        if (fec_mode == MODE_BLOCKS && block_fill != 0)
          note($sformatf("core reset cut output block %0d after %0d words", blocks_matched + blocks_skipped, block_fill));
        fec_mode = MODE_SEQ;
        ter_check = 1'b1;
        block_fill = 0;
        fec_seg = switch_seg;
        fec_pos = 0;
        ter_seg = switch_seg;
        ter_pos = 0;
        note($sformatf("core reset has acted: outputs are now checked against segment %0d", switch_seg));
      end
    end else if (reset_seen) begin
      if (fec_valid) begin
        last_fec_cycle = cycle;
        last_progress = cycle;
        if (fec_mode == MODE_SEQ)
          check_fec_seq(fec_data);
        else if (fec_mode != MODE_IGNORE)
          check_fec_block(fec_data);
        else
          fec_ignored++;
      end
      if (ter_valid) begin
        last_progress = cycle;
        if (ter_check)
          check_ter(ter_word);
      end
    end

    if (stall_watch && cycle - last_progress > STALL_CYCLES)
      fatal($sformatf("no output for %0d core cycles (fec word %0d, ter word %0d)", STALL_CYCLES, fec_pos, ter_pos));
  end

  // Ring monitor

  // Core rises at which core_rst_n was sampled low, as windows
  function automatic bit core_reset_near(input longint take);
    for (int i = 0; i < reset_low_first.size(); i++)
      if (reset_low_first[i] <= take - 1 && reset_low_last[i] >= take - 3)
        return 1'b1;
    return 1'b0;
  endfunction

  // A response leaves in the first slot without a flit from the fourth ring
  // rise after its request on, and a busy answer in the request's own slot
  function automatic void check_ring_latency(input logic [5:0] tag, input logic [35:0] flit);
    longint due;
    if (flit[23:22] == ST_BUSY)
      due = tag_sent[tag] + 1;
    else begin
      due = tag_sent[tag] + RING_SEND_CYCLES;
      while (due < rcycle && ring_slot_taken[int'(due % RING_HISTORY)])
        due++;
      due++;
    end
    if (rcycle != due)
      error($sformatf("ring response %09h to tag %0d after %0d ring cycles, expected %0d",
                      flit, tag, rcycle - tag_sent[tag], due - tag_sent[tag]));
  endfunction

  // The core takes a request at the third core rise after the ring rise that
  // follows the request, and refuses it with 01 when core_rst_n was sampled
  // low at one of the three core rises before that
  function automatic void check_ring_status(input logic [5:0] tag, input logic [35:0] flit);
    longint take;
    bit close;
    bit refused;
    if (flit[23:22] == ST_BUSY)
      return;
    take = core_rise_after(ring_rise_ps(tag_sent[tag] + 1), close) + 2;
    refused = core_reset_near(take);
    if (close && core_reset_near(take - 1) != refused)
      return;
    if (refused && flit[23:22] != ST_CORE_RESET)
      error($sformatf("ring response %09h to tag %0d: status %02b, expected 01 for an access taken at core rise %0d, within three rises of core_rst_n low",
                      flit, tag, flit[23:22], take));
    if (!refused && flit[23:22] == ST_CORE_RESET)
      error($sformatf("ring response %09h to tag %0d: status 01 for an access taken at core rise %0d, clear of the core reset",
                      flit, tag, take));
  endfunction

  function automatic void ring_monitor(input logic [35:0] flit);
    logic [5:0] tag;
    if (flit[35] && flit[33:30] == RING_NODE) begin
      tag = flit[21:16];
      if (tag_open[tag] && !tag_done[tag]) begin
        tag_done[tag] = 1'b1;
        tag_flit[tag] = flit;
        tag_answered[tag] = rcycle;
        if (ring_trace)
          note($sformatf("ring response %09h to tag %0d after %0d ring cycles", flit, tag, rcycle - tag_sent[tag]));
        check_ring_latency(tag, flit);
        check_ring_status(tag, flit);
      end else begin
        error($sformatf("ring response %09h with tag %0d that no access waits for", flit, tag));
      end
    end else begin
      error($sformatf("unexpected flit %09h on ring_out", flit));
    end
  endfunction

  always @(posedge ring_clk) begin
    bit taken;
    ring_rst_prev <= ring_rst_n;
    if (!ring_rst_n)
      ring_reset_seen <= 1'b1;
    ring_slot_taken[int'(rcycle % RING_HISTORY)] = ring_in_valid;
    taken = 1'b0;

    // The reset sampled at the previous edge must hold ring_out_valid low
    if (!ring_rst_prev && ring_out_valid)
      error($sformatf("ring_out_valid high during ring reset, flit %09h", ring_out_flit));

    // Flits passing through arrive exactly one ring cycle after the node took them
    if (pass_due.size() > 0 && pass_due[0] <= rcycle) begin
      if (!ring_out_valid || ring_out_flit != pass_flit[0])
        error($sformatf("pass-through flit %09h missing at ring cycle %0d (out valid %0b, flit %09h)",
                        pass_flit[0], rcycle, ring_out_valid, ring_out_flit));
      else
        taken = 1'b1;
      void'(pass_flit.pop_front());
      void'(pass_due.pop_front());
    end

    if (ring_rst_prev && ring_reset_seen && ring_out_valid && !taken)
      ring_monitor(ring_out_flit);

    if (!ring_rst_n)
      for (int t = 0; t < 64; t++)
        if (cancel_due[t]) begin
          tag_open[t] = 1'b0;
          cancel_due[t] = 1'b0;
        end
  end

  // Ring host, one access in flight

  // Drive on the falling edge; sent is the index of the rise that samples the flit
  task automatic ring_send(input logic [35:0] flit, input bit at_edge, output longint sent);
    if (!at_edge)
      @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_flit = flit;
    sent = rcycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_flit = '0;
  endtask

  task automatic ring_pass(input logic [35:0] flit, input bit at_edge);
    longint sent;
    ring_send(flit, at_edge, sent);
    pass_flit.push_back(flit);
    pass_due.push_back(sent + 1);
  endtask

  task automatic ring_request(input bit write, input logic [5:0] address, input logic [15:0] data,
                              input bit at_edge, output logic [5:0] tag);
    longint sent;
    tag = next_tag;
    next_tag++;
    tag_open[tag] = 1'b1;
    tag_done[tag] = 1'b0;
    ring_send({1'b0, write, RING_NODE, address, 2'b00, tag, write ? data : 16'h0}, at_edge, sent);
    tag_sent[tag] = sent;
    last_request_sent = sent;
  endtask

  task automatic ring_wait(input logic [5:0] tag, input bit write, output logic [1:0] status, output logic [15:0] data);
    while (!tag_done[tag]) begin
      @(posedge ring_clk);
      if (rcycle - tag_sent[tag] > RING_TIMEOUT)
        fatal($sformatf("no ring response to tag %0d within %0d ring cycles", tag, RING_TIMEOUT));
    end
    tag_open[tag] = 1'b0;
    status = tag_flit[tag][23:22];
    data = tag_flit[tag][15:0];
    if (write && data != 16'h0)
      error($sformatf("write response with tag %0d carries data %04h", tag, data));
  endtask

  // Drop an access that a ring reset cancels, so that a late answer is an error.
  // A response already on ring_out at the rise that samples the reset left
  // before it, so the access closes only after that rise.
  function automatic void ring_cancel(input logic [5:0] tag);
    cancel_due[tag] = 1'b1;
  endfunction

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [15:0] data,
                            output logic [1:0] status, output logic [15:0] value);
    logic [5:0] tag;
    ring_request(write, address, data, 1'b0, tag);
    ring_wait(tag, write, status, value);
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [15:0] data);
    logic [1:0] status;
    logic [15:0] value;
    reg_access(1'b1, address, data, status, value);
    if (status != ST_DONE)
      error($sformatf("write %04h to register %02h: status %02b, expected 00", data, address, status));
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [15:0] value);
    logic [1:0] status;
    reg_access(1'b0, address, 16'h0, status, value);
    if (status != ST_DONE)
      error($sformatf("read of register %02h: status %02b, expected 00", address, status));
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [15:0] want);
    logic [15:0] value;
    reg_read(address, value);
    if (value != want)
      error($sformatf("register %02h reads %04h, expected %04h", address, value, want));
  endtask

  // Read STATUS and give the core rise that took the read
  task automatic status_read(output logic [15:0] value, output longint take);
    logic [5:0] tag;
    logic [1:0] status;
    bit close;
    ring_request(1'b0, REG_STATUS, 16'h0, 1'b0, tag);
    ring_wait(tag, 1'b0, status, value);
    if (status != ST_DONE)
      error($sformatf("read of STATUS: status %02b, expected 00", status));
    take = core_rise_after(ring_rise_ps(tag_sent[tag] + 1), close) + 2;
  endtask

  function automatic bit ofs_outside(input logic [15:0] value);
    return int'($signed(value)) > OFS_LIMIT || int'($signed(value)) < -OFS_LIMIT;
  endfunction

  // STATUS.OFS_RANGE that the published estimates of a segment give for a read
  // taken at core rise take. The bit is not known inside the publish window of
  // the first estimate beyond the range, nor once the segment's last block has
  // been published, since later estimates are not in the case.
  function automatic bit ofs_range_due(input int seg, input longint take, output bit known);
    int first;
    longint reached;
    bit close;
    first = ofs_outside_block[seg];
    known = 1'b1;
    if (first >= 0 && data_sent[seg] > first * BLOCK_STRIDE) begin
      reached = data_rise(seg, first * BLOCK_STRIDE, close);
      if (take > reached + PUBLISH_WINDOW)
        return 1'b1;
      if (take >= reached)
        known = 1'b0;
      return 1'b0;
    end
    if (first < 0 && data_sent[seg] > n_ofs[seg] * BLOCK_STRIDE) begin
      reached = data_rise(seg, n_ofs[seg] * BLOCK_STRIDE, close);
      if (take >= reached)
        known = 1'b0;
    end
    return 1'b0;
  endfunction

  // Read STATUS and hold OFS_RANGE to the published estimates
  task automatic check_ofs_range(input int seg);
    logic [15:0] value;
    longint take;
    bit known;
    bit due;
    status_read(value, take);
    due = ofs_range_due(seg, take, known);
    if (!known) begin
      ofs_range_unjudged++;
      return;
    end
    ofs_range_judged++;
    if (value[7] != due)
      error($sformatf("STATUS reads %04h at core rise %0d, %0d data words of segment %0d sent: OFS_RANGE %0b, expected %0b (%s)",
                      value, take, data_sent[seg], seg, value[7], due,
                      ofs_outside_block[seg] < 0 ? "no published estimate beyond the range"
                      : $sformatf("estimates beyond the range from block %0d", ofs_outside_block[seg])));
  endtask

  // STATUS.OFS_RANGE at the end of a segment
  function automatic logic [15:0] ofs_range_final(input int seg);
    return uses_ofs && ofs_outside_block[seg] >= 0 ? STATUS_OFS_RANGE : 16'h0;
  endfunction

  // Poll a register until it shows a value, as long as a bound allows
  task automatic reg_poll(input logic [5:0] address, input logic [15:0] mask, input logic [15:0] want,
                          input int tries, output logic [15:0] value);
    for (int i = 0; i < tries; i++) begin
      reg_read(address, value);
      if ((value & mask) == want)
        return;
    end
    error($sformatf("register %02h still reads %04h after %0d reads, expected %04h under mask %04h",
                    address, value, tries, want, mask));
  endtask

  // Case files

  task automatic check_lines(input string path, input int count);
    int fd;
    int lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", path));
    if (count < 0) begin
      $fclose(fd);
      return;
    end
    lines = 0;
    while ($fgets(line, fd) > 0)
      if (line.len() > 1)
        lines++;
    $fclose(fd);
    if (lines != count + 1)
      fatal($sformatf("%s: count line says %0d entries, file has %0d", path, count, lines - 1));
  endtask

  function automatic string case_path(input int seg, input string kind);
    return $sformatf("tests/cases/%s/seg%0d_%s.hex", case_name, seg, kind);
  endfunction

  // Load one hex file whose first line holds the count
  `define LOAD_HEX(MEM, PATH, COUNT, LIMIT) \
    begin \
      check_lines(PATH, -1); \
      $readmemh(PATH, MEM); \
      COUNT = int'(MEM[0]); \
      if (COUNT < 1 || COUNT > (LIMIT) - 1) \
        fatal($sformatf("%s: %0d entries, the bench holds 1 to %0d", PATH, COUNT, (LIMIT) - 1)); \
      check_lines(PATH, COUNT); \
    end

  function automatic int find_data_start(input int seg);
    for (int e = 0; e < n_adc[seg]; e++)
      if (!is_training(adc_entry(seg, e)))
        return e;
    return -1;
  endfunction

  task automatic load_case();
    string path;
    int words;

    path = case_path(0, "adc");
    `LOAD_HEX(adc_seg0, path, n_adc[0], MAX_ADC)
    path = case_path(0, "ter");
    `LOAD_HEX(ter_seg0, path, n_ter[0], MAX_TER)
    if (uses_blocks) begin
      path = case_path(0, "blocks");
      `LOAD_HEX(blocks_seg0, path, words, MAX_FEC)
      if (words % BLOCK_WORDS != 0)
        fatal($sformatf("%s: %0d words is not a whole number of blocks", path, words));
      n_blocks = words / BLOCK_WORDS;
    end else begin
      path = case_path(0, "fec");
      `LOAD_HEX(fec_seg0, path, n_fec[0], MAX_FEC)
    end
    if (uses_seg1) begin
      path = case_path(1, "adc");
      `LOAD_HEX(adc_seg1, path, n_adc[1], MAX_ADC)
      path = case_path(1, "fec");
      `LOAD_HEX(fec_seg1, path, n_fec[1], MAX_FEC)
      path = case_path(1, "ter");
      `LOAD_HEX(ter_seg1, path, n_ter[1], MAX_TER)
    end

    // Find the first block of each segment whose published estimate lies beyond the range
    if (uses_ofs) begin
      path = case_path(0, "ofs");
      `LOAD_HEX(ofs_seg0, path, n_ofs[0], MAX_BLOCKS)
      if (uses_seg1) begin
        path = case_path(1, "ofs");
        `LOAD_HEX(ofs_seg1, path, n_ofs[1], MAX_BLOCKS)
      end
      for (int seg = 0; seg < (uses_seg1 ? 2 : 1); seg++) begin
        for (int n = n_ofs[seg] - 1; n >= 0; n--)
          if (ofs_outside(seg == 0 ? ofs_seg0[n + 1] : ofs_seg1[n + 1]))
            ofs_outside_block[seg] = n;
        note($sformatf("segment %0d: %0d published estimates, %s", seg, n_ofs[seg],
                       ofs_outside_block[seg] < 0 ? "none beyond the range"
                       : $sformatf("beyond the range from block %0d", ofs_outside_block[seg])));
      end
    end

    // Each segment opens with whole training periods
    for (int seg = 0; seg < (uses_seg1 ? 2 : 1); seg++) begin
      data_start[seg] = find_data_start(seg);
      if (data_start[seg] < 2 * TRAINING_PERIOD)
        fatal($sformatf("segment %0d: data starts at entry %0d, before two training periods", seg, data_start[seg]));
      for (int e = 0; e < TRAINING_PERIOD; e++)
        if (adc_entry(seg, e) != adc_entry(seg, e + TRAINING_PERIOD))
          fatal($sformatf("segment %0d: training entry %0d differs from entry %0d", seg, e, e + TRAINING_PERIOD));
      note($sformatf("segment %0d: %0d lane words, data from entry %0d, %0d fec words, %0d ter words%s",
                     seg, n_adc[seg], data_start[seg], n_fec[seg], n_ter[seg],
                     seg == 0 && uses_blocks ? $sformatf(", %0d blocks", n_blocks) : ""));
    end
  endtask

  // Core reset with a ring access at the first ring rise after the pin

  // Return at the falling edge before rise k, where a change is sampled by rise k
  task automatic wait_core_edge(input longint k);
    if (cycle > k)
      fatal($sformatf("core edge %0d already passed", k));
    do
      @(negedge core_clk);
    while (cycle != k);
  endtask

  task automatic wait_ring_edge(input longint j);
    if (rcycle > j)
      fatal($sformatf("ring edge %0d already passed", j));
    do
      @(negedge ring_clk);
    while (rcycle != j);
  endtask

  // Pick the first rise that samples the pin low so that the pin rises
  // 1.5 to 3 ns before a ring rise, the one that samples the next request
  task automatic plan_core_reset(input int length, input int margin, output longint assert_edge, output longint ring_edge);
    longint release_ps;
    longint phase;
    assert_edge = cycle + longint'(margin);
    forever begin
      release_ps = core_rise_ps(assert_edge + longint'(length)) - longint'(core_period_ps / 2.0);
      phase = (release_ps - ring_t0_ps) % RING_PS;
      if (phase >= 7000 && phase <= 8500)
        break;
      assert_edge++;
    end
    ring_edge = (release_ps - ring_t0_ps) / RING_PS + 1;
  endtask

  // Ring rise j and the first core rise after it, with no core rise within
  // BOUNDARY_PS of it on either side
  function automatic bit ring_rise_clear(input longint j, output longint first);
    bit close;
    longint rise;
    rise = ring_rise_ps(j);
    first = core_rise_after(rise, close);
    return core_rise_ps(first) - rise >= BOUNDARY_PS && (first == 0 || rise - core_rise_ps(first - 1) >= BOUNDARY_PS);
  endfunction

  // Place a core reset of odd length near 200 cycles, so that one request is
  // taken at the first rise that samples the pin low and a later one at the
  // last rise that refuses, two rises after the first that samples it high.
  // The two takes then differ in parity, and a take delayed by one core cycle
  // at either parity changes one of the two statuses.
  task automatic plan_boundary_reset(input int margin, output longint assert_edge, output int length,
                                     output longint start_edge, output longint end_edge);
    longint first;
    longint last;
    bit found;
    found = 1'b0;
    for (longint j = rcycle + 2; !found; j++) begin
      if (!ring_rise_clear(j, first) || first + 2 < cycle + longint'(margin))
        continue;
      for (longint later = j + 6; later < j + 30 && !found; later++)
        if (ring_rise_clear(later, last) && last - first - 2 >= 181 && last - first - 2 <= 221
            && (last - first - 2) % 2 == 1) begin
          assert_edge = first + 2;
          length = int'(last - assert_edge);
          start_edge = j - 1;
          end_edge = later - 1;
          found = 1'b1;
        end
    end
  endtask

  // Place a core reset of about the given length so that a request is taken
  // at the first core rise that refuses it, one after the first that samples
  // the pin low, and the pin rises 1.5 to 3 ns before a ring rise
  task automatic plan_refused_reset(input int length, input int margin, output longint assert_edge,
                                    output int reset_length, output longint start_edge, output longint ring_edge);
    longint first;
    longint release_ps;
    longint phase;
    bit found;
    found = 1'b0;
    for (longint j = rcycle + 2; !found; j++) begin
      if (!ring_rise_clear(j, first) || first + 1 < cycle + longint'(margin))
        continue;
      for (int extra = -10; extra <= 10 && !found; extra++) begin
        release_ps = core_rise_ps(first + 1 + longint'(length + extra)) - longint'(core_period_ps / 2.0);
        phase = (release_ps - ring_t0_ps) % RING_PS;
        if (phase >= 7000 && phase <= 8500) begin
          assert_edge = first + 1;
          reset_length = length + extra;
          start_edge = j - 1;
          ring_edge = (release_ps - ring_t0_ps) / RING_PS + 1;
          found = 1'b1;
        end
      end
    end
  endtask

  task automatic pulse_core_reset(input longint assert_edge, input int length);
    wait_core_edge(assert_edge);
    core_rst_n = 1'b0;
    wait_core_edge(assert_edge + longint'(length));
    core_rst_n = 1'b1;
  endtask

  // A one-cycle core reset starts the lane handshake, and a second one follows
  // it after each gap from 1 to HANDSHAKE_GAPS cycles, so that the second one
  // meets every lane in each state of its handshake. The fclk phase against
  // core_clk moves from one pair to the next, and each gap is placed in
  // several rounds so that it meets the handshake at more than one phase.
  task automatic handshake_resets();
    longint first;
    note($sformatf("phase: pairs of one-cycle core resets, the second 1 to %0d cycles after the first, %0d rounds",
                   HANDSHAKE_GAPS, HANDSHAKE_ROUNDS));
    for (int round = 0; round < HANDSHAKE_ROUNDS; round++)
      for (int gap = 1; gap <= HANDSHAKE_GAPS; gap++) begin
        first = cycle + 2 + longint'(round);
        pulse_core_reset(first, 1);
        pulse_core_reset(first + 1 + longint'(gap), 1);
        while (cycle < first + longint'(gap) + HANDSHAKE_SETTLE)
          @(negedge core_clk);
      end
    note($sformatf("%0d reset pairs placed", HANDSHAKE_ROUNDS * HANDSHAKE_GAPS));
  endtask

  // Phases shared by the runs

  // Wait for every lane's write side to answer the core reset
  task automatic wait_lanes_ready();
    logic [15:0] value;
    reg_poll(REG_STATUS, STATUS_LANE_RESET, 16'h0, 20, value);
    if (value != 16'h0)
      error($sformatf("STATUS reads %04h once the lanes left reset, expected 0 before training", value));
    note("lanes out of reset, not aligned");
  endtask

  // Start the pattern only now, so that the search begins on whole training periods
  task automatic train_lanes();
    logic [15:0] value;
    note("phase: lane training");
    adc_idle = 1'b0;
    reg_poll(REG_STATUS, STATUS_LANE_RESET | STATUS_ALIGNED, STATUS_ALIGNED, 40, value);
    if (value != STATUS_ALIGNED)
      error($sformatf("STATUS reads %04h during training, expected %04h", value, STATUS_ALIGNED));
    note("lanes aligned on the training pattern");
  endtask

  task automatic bring_up();
    note("phase: resets");
    repeat (24)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_lanes_ready();
    train_lanes();
  endtask

  task automatic start_traffic();
    hold_training = 1'b0;
    last_progress = cycle;
    stall_watch = 1'b1;
    note("phase: traffic, segment 0 data follows its training");
  endtask

  task automatic wait_fec(input int seg, input int words);
    while (!(fec_seg == seg && fec_pos >= words))
      @(posedge core_clk);
  endtask

  task automatic wait_all(input int seg);
    while (!(fec_seg == seg && fec_pos >= n_fec[seg] && ter_seg == seg && ter_pos >= n_ter[seg]))
      @(posedge core_clk);
    stall_watch = 1'b0;
    note($sformatf("segment %0d: every fec and ter word checked", seg));
  endtask

  task automatic check_no_drop();
    reg_expect(REG_DROP_COUNT, 16'h0);
    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED | ofs_range_final(fec_seg));
    reg_expect(REG_ENGINE_IDLE, 16'h0);
  endtask

  // Enabled engines never read idle; disabled ones read idle once drained
  task automatic check_idle(input logic [15:0] enabled);
    logic [15:0] value;
    reg_read(REG_ENGINE_IDLE, value);
    if ((value & enabled) != 16'h0)
      error($sformatf("ENGINE_IDLE reads %04h right after ENGINE_EN = %04h", value, enabled));
    if (value != (~enabled & ENGINE_MASK))
      reg_poll(REG_ENGINE_IDLE, 16'hFFFF, ~enabled & ENGINE_MASK, 10, value);
  endtask

  // Hold the taps and the estimate, so that each block stands alone
  task automatic hold_adaptation();
    note("phase: adaptation and offset estimate held");
    reg_write(REG_LMS_STEP, 16'h0);
    reg_write(REG_EST_CTRL, EST_CTRL_RESET | EST_HOLD);
    reg_expect(REG_LMS_STEP, 16'h0);
    reg_expect(REG_EST_CTRL, EST_CTRL_RESET | EST_HOLD);
    check_idle(ENGINE_EN_RESET);
  endtask

  // Adapt with the largest step, the estimate held
  task automatic fast_adaptation();
    note("phase: LMS_STEP 15, offset estimate held");
    reg_write(REG_LMS_STEP, 16'h000F);
    reg_write(REG_EST_CTRL, EST_CTRL_RESET | EST_HOLD);
    reg_expect(REG_LMS_STEP, 16'h000F);
    reg_expect(REG_EST_CTRL, EST_CTRL_RESET | EST_HOLD);
  endtask

  // Reset the core in mid-traffic and play segment 0 again, training first
  task automatic replay_after_reset();
    note("phase: core reset, then segment 0 again from its training");
    stall_watch = 1'b0;
    adc_idle = 1'b1;
    periodic = 1'b0;
    carrier = 1'b0;
    hold_training = 1'b1;
    data_sent[0] = 0;
    switch_seg = 0;
    switch_on_reset = 1'b1;
    pulse_core_reset(cycle + 4, 20);
    while (switch_on_reset)
      @(posedge core_clk);
    blocks_matched = 0;
    wait_lanes_ready();
    check_defaults(16'h0);
    train_lanes();
  endtask

  // With engine 3 alone every block it accepts is a reference block. Block 0's
  // sum must reach OFS at the first word of block 12, and no earlier.
  task automatic sole_reference_phase();
    localparam logic [15:0] OFS_WRITTEN = 16'h2000;
    logic [15:0] value;
    int due;
    note("phase: engine 3 alone, the only reference engine");
    reg_write(REG_ENGINE_EN, 16'h0008);
    check_idle(16'h0008);
    fec_mode = MODE_IGNORE;
    ter_check = 1'b0;
    start_traffic();
    due = 12 * BLOCK_STRIDE;
    do begin
      reg_read(REG_OFS, value);
      if (value != 16'h0 && data_sent[0] < due)
        error($sformatf("OFS reads %0d before block 12 reached the lanes", $signed(value)));
    end while (data_sent[0] < due);
    while (data_sent[0] < due + 24)
      @(posedge core_clk);
    reg_read(REG_OFS, value);
    note($sformatf("OFS reads %0d once block 12 is in, the update from block 0", $signed(value)));
    if ($signed(value) <= 0)
      error($sformatf("OFS reads %0d after block 12 with engine 3 alone, expected the positive update of block 0",
                      $signed(value)));

    // A write replaces the estimate and keeps the pending sum of block 2, due at block 14
    note("phase: OFS written while the update from block 2 is pending");
    reg_write(REG_OFS, OFS_WRITTEN);
    due = 14 * BLOCK_STRIDE;
    if (data_sent[0] >= due)
      error($sformatf("OFS written only after block 14 reached the lanes, %0d data words in", data_sent[0]));
    do begin
      reg_read(REG_OFS, value);
      if (value != OFS_WRITTEN && data_sent[0] < due)
        error($sformatf("OFS reads %04h after a write of %04h, before block 14", value, OFS_WRITTEN));
    end while (data_sent[0] < due);
    while (data_sent[0] < due + 24)
      @(posedge core_clk);
    reg_read(REG_OFS, value);
    note($sformatf("OFS reads %04h once block 14 is in, %0d above the written value", value, $signed(value - OFS_WRITTEN)));
    if ($signed(value - OFS_WRITTEN) <= 0)
      error($sformatf("OFS reads %04h after block 14, expected the positive update of block 2 on the written %04h",
                      value, OFS_WRITTEN));
    reg_read(REG_STATUS, value);
    if ((value & STATUS_OFS_RANGE) == 16'h0)
      error($sformatf("STATUS reads %04h after a write of OFS %04h, beyond the range: OFS_RANGE clear", value, OFS_WRITTEN));
    replay_after_reset();
  endtask

  // Every engine gets the same block, so with equal taps after reset every
  // round of ENGINES blocks must come out equal. A large step makes the DFE taps matter.
  task automatic same_blocks_phase();
    note("phase: every engine on one repeated block, LMS_STEP 15");
    reg_write(REG_LMS_STEP, 16'h000F);
    reg_write(REG_EST_CTRL, EST_CTRL_RESET | EST_HOLD);
    periodic = 1'b1;
    fec_mode = MODE_SAME;
    ter_check = 1'b0;
    blocks_matched = 0;
    start_traffic();
    while (blocks_matched < 4 * ENGINES)
      @(posedge core_clk);
    replay_after_reset();
  endtask

  // An unmodulated carrier puts every envelope at ENV_MID, so every FFE input
  // is 0 and y depends on the DFE taps and the earlier decisions alone. From
  // b1 = b2 = 0 the first block of each engine decides the outer ring, and the
  // LMS takes b1 + b2 to about -RING_TARGET. The next block must start from
  // a[-1] = a[-2] = 0 and then holds the inner ring. An engine that carried its
  // last decisions into the block would stay on the outer ring.
  task automatic carrier_phase();
    note("phase: unmodulated carrier on every engine, register defaults");
    carrier = 1'b1;
    fec_mode = MODE_SAME;
    ter_check = 1'b0;
    blocks_matched = 0;
    start_traffic();
    while (blocks_matched < 2 * ENGINES)
      @(posedge core_clk);
    replay_after_reset();
  endtask

  // Blocks that the sequencer decided before a write sent at ring rise sent
  // took effect. The write lands at the fourth core rise after the next ring
  // rise, and the sequencer decides a block at most BLOCK_LATENCY -
  // ENGINE_SYMBOLS cycles after its first word reached the core, since the
  // engine spends ENGINE_SYMBOLS cycles after its word 63.
  function automatic int blocks_decided_before(input longint sent);
    longint effect;
    bit close;
    int blocks;
    effect = core_rise_after(ring_rise_ps(sent + 1), close) + 3;
    blocks = 0;
    while (blocks * BLOCK_STRIDE < data_sent[0]
           && data_rise(0, blocks * BLOCK_STRIDE, close) + BLOCK_LATENCY - ENGINE_SYMBOLS < effect - 1)
      blocks++;
    return blocks;
  endfunction

  // Turn one engine off and wait until it has drained and reads idle
  task automatic engine_off(input int engine);
    logic [15:0] value;
    logic [15:0] bit_mask;
    bit_mask = 16'(1 << engine);
    note($sformatf("phase: engine %0d turned off", engine));
    reg_write(REG_ENGINE_EN, ENGINE_EN_RESET & ~bit_mask);
    if (fec_mode == MODE_SEQ) begin
      seg0_compare_blocks = blocks_decided_before(last_request_sent);
      note($sformatf("segment 0 compared up to block %0d, the last decided before the write", seg0_compare_blocks - 1));
    end
    for (int i = 0; ; i++) begin
      reg_read(REG_ENGINE_IDLE, value);
      if ((value & ~bit_mask) != 16'h0)
        error($sformatf("ENGINE_IDLE reads %04h with only engine %0d off", value, engine));
      if (value == bit_mask)
        break;
      if (i == 60)
        fatal($sformatf("engine %0d never reads idle after it was turned off", engine));
    end
    note($sformatf("engine %0d has drained and reads idle", engine));
  endtask

  // Runs

  task automatic run_workload();
    int blocks;
    int first;
    longint cycles;
    real figure;
    bring_up();
    start_traffic();
    wait_fec(0, n_fec[0] / 2);
    reg_expect(REG_DROP_COUNT, 16'h0);
    wait_all(0);
    check_no_drop();

    // Measure over the last 20 whole blocks of the case
    blocks = n_fec[0] / BLOCK_WORDS;
    first = blocks - WINDOW_BLOCKS - 1;
    if (first < 4) begin
      error($sformatf("workload case holds %0d blocks, %0d are needed for the throughput window",
                      blocks, WINDOW_BLOCKS + 5));
      return;
    end
    cycles = block_first_cycle[first + WINDOW_BLOCKS] - block_first_cycle[first];
    figure = real'(WINDOW_BLOCKS * BLOCK_WORDS * 8) / real'(cycles);
    note($sformatf("throughput window: output blocks %0d to %0d, fec words %0d to %0d, core cycles %0d to %0d (%0d cycles, %0d soft symbols)",
                   first, first + WINDOW_BLOCKS, first * BLOCK_WORDS, (first + WINDOW_BLOCKS) * BLOCK_WORDS,
                   block_first_cycle[first], block_first_cycle[first + WINDOW_BLOCKS], cycles,
                   WINDOW_BLOCKS * BLOCK_WORDS * 8));
    note($sformatf("line rate %.4f soft symbols a cycle", 8.0 * core_period_ps / real'(fclk_ps)));
    $display("FIGURE soft_symbols_per_cycle %.4f", figure);
    $display("FIGURE window_start_ns %.3f", real'(core_rise_ps(block_first_cycle[first])) / 1000.0);
    $display("FIGURE window_end_ns %.3f", real'(core_rise_ps(block_first_cycle[first + WINDOW_BLOCKS])) / 1000.0);
    if (figure < MIN_FIGURE)
      error($sformatf("%.4f soft symbols a cycle, below the line of %.2f", figure, MIN_FIGURE));
  endtask

  function automatic string turns(input real value);
    return $sformatf("%s%.4f", value < 0.0 ? "-" : "+", value < 0.0 ? -value : value + 0.0);
  endfunction

  // Offset in turns per symbol at the centre of block n, linear over the data words
  function automatic real true_offset(input real start, input real stop, input int block);
    real words;
    words = real'(n_adc[0] - data_start[0]);
    return start + (stop - start) * (real'(block * BLOCK_STRIDE) + 32.0) / words;
  endfunction

  task automatic run_offset(input real start, input real stop, input real tolerance, input bit sole_reference);
    logic [15:0] value;
    int block;
    int mark;
    int last;
    real estimate;
    real expected;
    real lag;
    real gain;
    bring_up();
    if (sole_reference)
      sole_reference_phase();
    start_traffic();

    // A ramp is tracked with a lag of slope over gain. Two blocks in every
    // ENGINES are reference blocks, each adding 480 / 2^(6 + EST_SHIFT) of the error.
    gain = 2.0 / real'(ENGINES) * 480.0 / real'(1 << (6 + EST_SHIFT_RESET));
    lag = -(stop - start) * real'(BLOCK_STRIDE) / real'(n_adc[0] - data_start[0]) / gain;
    last = n_fec[0] / BLOCK_WORDS - 4;
    mark = 20;
    forever begin
      if (mark > last)
        mark = last;
      while (data_sent[0] < mark * BLOCK_STRIDE)
        check_ofs_range(0);
      reg_read(REG_OFS, value);
      block = data_sent[0] / BLOCK_STRIDE;
      estimate = real'($signed(value)) / 65536.0;
      note($sformatf("block %0d in: OFS reads %0d (%s of the symbol rate), true offset %s",
                     block, $signed(value), turns(estimate), turns(true_offset(start, stop, block))));
      if (mark == last)
        break;
      mark += 20;
    end

    // Judge the estimate near the end of the data, before filler blocks feed the estimator
    expected = true_offset(start, stop, block) + lag;
    note($sformatf("expected estimate %s (lag %s), tolerance %.4f", turns(expected), turns(lag), tolerance));
    if (estimate - expected > tolerance || expected - estimate > tolerance)
      error($sformatf("OFS estimate %s is %s from the expected %s, beyond %.4f",
                      turns(estimate), turns(estimate - expected), turns(expected), tolerance));
    wait_all(0);
    check_no_drop();
    note($sformatf("%0d reads of STATUS.OFS_RANGE judged against the published estimates, %0d in a publish window or past the case",
                   ofs_range_judged, ofs_range_unjudged));
  endtask

  // The estimate leaves the range by itself on segment 0's ramp. Held there,
  // it meets writes that clear the flag and writes beyond the range that set it
  // again. A core reset clears it, and segment 1 keeps the estimate just inside.
  task automatic run_ofs_range();
    logic [15:0] value;
    logic [15:0] written [8] = '{16'd7865, 16'd7864, 16'hE147, 16'hE148, 16'h8000, 16'h7FFF, 16'hFFFF, 16'h7FFF};
    if (ofs_outside_block[0] < 0 || ofs_outside_block[1] >= 0)
      fatal("case ofs_range must leave the range in segment 0 and stay inside in segment 1");
    bring_up();
    start_traffic();

    // Poll STATUS through the ramp
    note("phase: offset ramp past 0.12 of the symbol rate, STATUS polled");
    while (!(fec_seg == 0 && fec_pos >= n_fec[0] && ter_pos >= n_ter[0]))
      check_ofs_range(0);
    wait_all(0);
    reg_read(REG_OFS, value);
    note($sformatf("OFS reads %0d at the end of the ramp, %0d reads of STATUS judged", $signed(value), ofs_range_judged));
    check_no_drop();

    // Hold the estimate, so that only writes move it
    note("phase: estimate held beyond the range, OFS written");
    reg_write(REG_EST_CTRL, EST_CTRL_RESET | EST_HOLD);
    reg_read(REG_OFS, value);
    if (!ofs_outside(value))
      error($sformatf("OFS reads %0d once held, expected beyond the range", $signed(value)));
    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED | STATUS_OFS_RANGE);

    // The write lands while the estimate is still beyond the range, so the
    // cycle that takes it also samples an estimate that sets the flag
    reg_write(REG_OFS, 16'h1000);
    reg_expect(REG_OFS, 16'h1000);
    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED);
    note("a write inside the range over an estimate beyond it leaves OFS_RANGE clear");

    // Write each side of both limits and the ends of the range
    for (int i = 0; i < 8; i++) begin
      reg_write(REG_OFS, written[i]);
      reg_expect(REG_OFS, written[i]);
      reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED | (ofs_outside(written[i]) ? STATUS_OFS_RANGE : 16'h0));
    end
    note("OFS written at 7865, 7864, -7865, -7864, -32768, 32767, -1 and 32767");

    // Reset the core with the flag set
    note("phase: core reset with OFS_RANGE set, then segment 1");
    stall_watch = 1'b0;
    switch_seg = 1;
    switch_on_reset = 1'b1;
    pulse_core_reset(cycle + 4, 20);
    while (switch_on_reset)
      @(posedge core_clk);
    reg_poll(REG_STATUS, STATUS_LANE_RESET, 16'h0, 20, value);
    if (value != 16'h0)
      error($sformatf("STATUS reads %04h once the lanes left the core reset, expected 0 with OFS_RANGE clear", value));
    reg_expect(REG_OFS, 16'h0);
    reg_expect(REG_EST_CTRL, EST_CTRL_RESET);

    // Keep the estimate just inside the range and poll STATUS
    note("phase: segment 1, an offset just inside the range, STATUS polled");
    ofs_range_judged = 0;
    start_seg1 = 1'b1;
    last_progress = cycle;
    stall_watch = 1'b1;
    while (!(fec_seg == 1 && fec_pos >= n_fec[1] && ter_pos >= n_ter[1]))
      check_ofs_range(1);
    wait_all(1);
    reg_read(REG_OFS, value);
    note($sformatf("OFS reads %0d at the end of segment 1, %0d reads of STATUS judged", $signed(value), ofs_range_judged));
    check_no_drop();
  endtask

  task automatic run_ring_reset();
    logic [5:0] tag;
    logic [5:0] tag_after;
    logic [1:0] status;
    logic [15:0] value;
    longint sent;
    bring_up();
    register_phases();
    same_blocks_phase();
    carrier_phase();
    start_traffic();

    // Reset the node one cycle after it took a read
    wait_fec(0, 120);
    note("phase: ring reset while the node holds a read");
    ring_request(1'b0, REG_STATUS, 16'h0, 1'b0, tag);
    ring_rst_n = 1'b0;
    ring_cancel(tag);
    ring_send({1'b0, 1'b0, 4'd5, 6'h01, 2'b00, 6'h11, 16'hCAFE}, 1'b1, sent);
    repeat (2)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_request(1'b0, REG_ENGINE_EN, 16'h0, 1'b1, tag_after);
    ring_wait(tag_after, 1'b0, status, value);
    if (status != ST_DONE || value != ENGINE_EN_RESET)
      error($sformatf("first read after the ring reset: status %02b data %04h, expected 00 and %04h", status, value, ENGINE_EN_RESET));
    repeat (20)
      @(posedge ring_clk);

    // Reset the node for one cycle while the core half holds a write
    wait_fec(0, 300);
    note("phase: ring reset while the core half holds a write");
    ring_request(1'b1, REG_DROP_COUNT, 16'h0, 1'b0, tag);
    repeat (2)
      @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cancel(tag);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_request(1'b1, REG_DROP_COUNT, 16'h0, 1'b1, tag_after);
    ring_wait(tag_after, 1'b1, status, value);
    if (status != ST_DONE)
      error($sformatf("first write after the ring reset: status %02b, expected 00", status));
    reg_expect(REG_DROP_COUNT, 16'h0);
    repeat (20)
      @(posedge ring_clk);

    // Move a one-cycle ring reset over every cycle of a write of ENV_MID
    wait_fec(0, 600);
    note("phase: ring reset at each cycle of an access");
    for (int delay = 1; delay <= 6; delay++) begin
      ring_request(1'b1, REG_ENV_MID, ENV_MID_RESET, 1'b0, tag);
      repeat (delay)
        @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_cancel(tag);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_request(1'b0, REG_ENV_MID, 16'h0, 1'b1, tag_after);
      ring_wait(tag_after, 1'b0, status, value);
      if (status != ST_DONE || value != ENV_MID_RESET)
        error($sformatf("read after a ring reset %0d cycles into a write: status %02b data %04h, expected 00 and %04h",
                        delay, status, value, ENV_MID_RESET));
      repeat (20)
        @(posedge ring_clk);
    end

    wait_all(0);
    check_no_drop();
  endtask

  task automatic run_core_reset(input int length, input int trigger, input bit in_reset, input bit stopped_engine,
                                input bit boundary, input bit reset_pairs);
    longint assert_edge;
    longint ring_edge;
    longint start_edge;
    longint end_edge;
    int reset_length;
    logic [5:0] tag;
    logic [1:0] status;
    logic [15:0] value;
    bit written;
    string progress;
    bring_up();

    // Let every engine adapt before engine 3 stops, so that its clock stops on
    // taps far from their reset values. Segment 0 is compared only up to the
    // last block decided before engine 3 is turned off.
    if (stopped_engine) begin
      fast_adaptation();
      start_traffic();
      wait_fec(0, trigger * BLOCK_WORDS);
      note($sformatf("%0d output blocks with the LMS running", trigger));
      engine_off(3);
    end else begin
      start_traffic();
      if (trigger >= n_fec[0])
        fatal($sformatf("segment 0 holds %0d fec words, the reset needs %0d first", n_fec[0], trigger));

      // Stop in mid-traffic: output so far is a prefix of segment 0
      wait_fec(0, trigger);
    end
    reg_read(REG_OFS, value);
    note($sformatf("OFS reads %0d before the core reset", $signed(value)));
    reset_length = length;
    if (boundary)
      plan_boundary_reset(40, assert_edge, reset_length, start_edge, end_edge);
    else if (in_reset)
      plan_refused_reset(length, 40, assert_edge, reset_length, start_edge, ring_edge);
    else
      plan_core_reset(length, 40, assert_edge, ring_edge);
    if (seg0_compare_blocks >= 0)
      progress = $sformatf("%0d fec words compared and %0d ignored", fec_pos, fec_ignored);
    else
      progress = $sformatf("%0d fec words", fec_pos);
    note($sformatf("phase: core reset for %0d cycle(s) from core edge %0d, after %s and %0d ter words of segment 0",
                   reset_length, assert_edge + 1, progress, ter_pos));
    stall_watch = 1'b0;
    switch_on_reset = 1'b1;
    fork
      pulse_core_reset(assert_edge, reset_length);
    join_none

    // One write taken at the rise that first samples the pin low, still
    // served, and one read taken at the last rise that is refused
    if (boundary) begin
      wait_ring_edge(start_edge);
      ring_request(1'b1, REG_ENV_MID, 16'h0155, 1'b1, tag);
      ring_wait(tag, 1'b1, status, value);
      if (status != ST_DONE)
        error($sformatf("write taken at core rise %0d, the first that samples core_rst_n low: status %02b, expected 00",
                        assert_edge, status));
      wait_ring_edge(end_edge);
      ring_request(1'b0, REG_OFS, 16'h0, 1'b1, tag);
      ring_wait(tag, 1'b0, status, value);
      if (status != ST_CORE_RESET)
        error($sformatf("read taken at core rise %0d, two after the first that samples core_rst_n high: status %02b, expected 01",
                        assert_edge + reset_length + 2, status));
      note("accesses taken at both ends of the core reset's reach");
    end

    // A write taken at the first core rise that refuses, one after the first
    // that samples the pin low, is answered 01 and has no effect
    if (in_reset) begin
      wait_ring_edge(start_edge);
      ring_request(1'b1, REG_ENV_MID, 16'h0155, 1'b1, tag);
      ring_wait(tag, 1'b1, status, value);
      if (status != ST_CORE_RESET)
        error($sformatf("write taken at core rise %0d, one after the first that samples core_rst_n low: status %02b, expected 01",
                        assert_edge + 1, status));
      note($sformatf("write in flight as the core reset begins: status %02b", status));
    end

    // Every access while the core is in reset is refused and changes nothing
    if (in_reset) begin
      while (cycle < assert_edge + 30)
        @(negedge core_clk);
      note("phase: ring accesses during the core reset");
      for (int i = 0; i < 6; i++) begin
        logic [5:0] address;
        logic [15:0] data;
        bit write;
        case (i)
          0: begin address = REG_ENV_MID; data = 16'h0200; write = 1'b1; end
          1: begin address = REG_LMS_STEP; data = 16'h0003; write = 1'b1; end
          2: begin address = REG_ENGINE_EN; data = 16'h0005; write = 1'b1; end
          3: begin address = REG_EST_CTRL; data = 16'h0013; write = 1'b1; end
          4: begin address = REG_OFS; data = 16'h1234; write = 1'b1; end
          default: begin address = REG_STATUS; data = 16'h0; write = 1'b0; end
        endcase
        reg_access(write, address, data, status, value);
        if (status != ST_CORE_RESET)
          error($sformatf("%s of register %02h during core reset: status %02b, expected 01",
                          write ? "write" : "read", address, status));
      end

      // A ring reset inside the core reset leaves the core half refusing
      note("phase: ring reset during the core reset");
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (2)
        @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_request(1'b0, REG_ENV_MID, 16'h0, 1'b1, tag);
      ring_wait(tag, 1'b0, status, value);
      if (status != ST_CORE_RESET)
        error($sformatf("read in the first cycle after a ring reset, core still in reset: status %02b, expected 01", status));
      if (rcycle >= ring_edge)
        fatal("accesses during the core reset ran past its end");
    end

    // Access at the first ring rise after the pin rises, which the core
    // takes well clear of the reset
    if (in_reset) begin
      wait_ring_edge(ring_edge);
      ring_request(1'b1, REG_RING_TARGET, 16'h0100, 1'b1, tag);
      ring_wait(tag, 1'b1, status, value);
      written = status == ST_DONE;
      if (status != ST_DONE)
        error($sformatf("write in the first ring cycle after core reset: status %02b, expected 00", status));
      note($sformatf("write in the first ring cycle after the core reset: status %02b", status));
      if (status != ST_DONE)
        error($sformatf("write in the first ring cycle after core reset refused with status %02b", status));
      reg_expect(REG_RING_TARGET, written ? 16'h0100 : RING_TARGET_RESET);
      if (written)
        reg_write(REG_RING_TARGET, RING_TARGET_RESET);
    end else if (!boundary) begin
      wait_ring_edge(ring_edge);
      ring_request(1'b0, REG_OFS, 16'h0, 1'b1, tag);
      ring_wait(tag, 1'b0, status, value);
      if (status != ST_DONE || value != 16'h0)
        error($sformatf("read of OFS in the first ring cycle after core reset: status %02b data %04h, expected 00 and 0",
                        status, value));
      note($sformatf("read in the first ring cycle after the core reset: status %02b", status));
      if (status != ST_DONE)
        error($sformatf("read in the first ring cycle after core reset refused with status %02b", status));
    end
    reg_expect(REG_OFS, 16'h0);
    if (reset_pairs)
      handshake_resets();

    // The lanes are unaligned until the ADC trains again
    reg_poll(REG_STATUS, STATUS_LANE_RESET, 16'h0, 20, value);
    if (value != 16'h0)
      error($sformatf("STATUS reads %04h after core reset with no training, expected 0", value));
    if (in_reset || stopped_engine || boundary) begin
      reg_expect(REG_ENV_MID, ENV_MID_RESET);
      reg_expect(REG_LMS_STEP, LMS_STEP_RESET);
      reg_expect(REG_ENGINE_EN, ENGINE_EN_RESET);
      reg_expect(REG_EST_CTRL, EST_CTRL_RESET);
    end
    reg_expect(REG_DROP_COUNT, 16'h0);
    reg_expect(REG_ENGINE_IDLE, 16'h0);

    note("phase: training again, then segment 1");
    start_seg1 = 1'b1;
    last_progress = cycle;
    stall_watch = 1'b1;
    wait_fec(1, n_fec[1] / 2);
    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED);
    wait_all(1);
    check_no_drop();
  endtask

  // Start segment 1 again, training first, once the lanes have left reset
  task automatic retrain_segment1();
    wait_lanes_ready();
    data_sent[1] = 0;
    start_seg1 = 1'b1;
    last_progress = cycle;
    stall_watch = 1'b1;
  endtask

  // Check the outputs against segment 1 again from the next core reset on
  task automatic switch_at_reset();
    stall_watch = 1'b0;
    switch_seg = 1;
    switch_on_reset = 1'b1;
  endtask

  // A one-cycle core reset holds the sequencer for the one cycle that ends
  // three rises after the pin is sampled. Lane align registers a word at rise 3
  // after it reached the core and the bank writes it at rise 11, so the
  // sequencer takes a block's first word in a cycle that ends at rise 4 to 10.
  // Resets sampled 0 to 7 rises after the word cover those cycles, one
  // position per epoch of segment 1. Each epoch after a reset must match the
  // model from block 0 on, with block 0 on engine 0 and every engine starting
  // from bank 0 and the reset taps.
  task automatic first_word_resets();
    int block;
    longint reached;
    bit close;
    note($sformatf("phase: one-cycle core resets at %0d to %0d core cycles after the first word of a block due for engine 1 reached the core",
                   SWEEP_FIRST, SWEEP_LAST));
    block = data_sent[1] / BLOCK_STRIDE + 1;
    while (block % ENGINES != 1)
      block++;
    for (longint offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      while (data_sent[1] <= block * BLOCK_STRIDE)
        @(posedge core_clk);
      reached = data_rise(1, block * BLOCK_STRIDE, close);
      if (offset > SWEEP_FIRST && fec_pos < SWEEP_CHECKED_BLOCKS * BLOCK_WORDS)
        error($sformatf("only %0d fec words of segment 1 out before the first word of block %0d, expected %0d",
                        fec_pos, block, SWEEP_CHECKED_BLOCKS * BLOCK_WORDS));
      note($sformatf("core reset sampled at core rise %0d, %0d after the first word of block %0d reached the core, %0d fec words checked",
                     reached + offset, offset, block, fec_pos));
      switch_at_reset();
      pulse_core_reset(reached + offset, 1);
      while (switch_on_reset)
        @(posedge core_clk);
      retrain_segment1();
      block = SWEEP_BLOCK;
    end
    wait_all(1);
    check_no_drop();
  endtask

  // Rise i of lane k's fclk
  function automatic longint lane_rise_ps(input int lane_index, input longint i);
    return fclk_t0_ps + i * fclk_ps + skew_ps[lane_index];
  endfunction

  // First rise of lane k's fclk at or after a time
  function automatic longint lane_rise_after(input int lane_index, input longint time_ps);
    longint i;
    i = (time_ps - fclk_t0_ps - skew_ps[lane_index]) / fclk_ps;
    while (lane_rise_ps(lane_index, i) < time_ps)
      i++;
    return i;
  endfunction

  // Let lane k's fclk run again from rise i on. The lane decides at the
  // opening of its eye whether the rise happens, so the stop clears just before.
  task automatic restart_lane(input int lane_index, input longint i);
    wait_until_ps(lane_rise_ps(lane_index, i) - EYE_PS - 100);
    lane_stopped[lane_index] = 1'b0;
  endtask

  // During a core reset of 45 cycles every lane has answered by cycle 26, when
  // fclk k stops. Lane k then stays in RELEASE after the reset while the other
  // write sides run. It starts again at each of the 16 positions of the
  // pointer cycle against them, and the epoch after it is checked with its
  // latencies. The last trial holds the fclk until STATUS has been read.
  task automatic lane_clock_stops();
    longint assert_edge;
    longint end_ps;
    longint first;
    longint restart;
    int lane_index;
    int phase;
    bit held;
    logic [15:0] value;
    note($sformatf("phase: fclk stopped %0d cycles into a %0d-cycle core reset, started again at each of %0d pointer phases",
                   STOP_AFTER_CYCLES, STOP_RESET_CYCLES, POINTER_PHASES));
    for (int trial = 0; trial <= POINTER_PHASES; trial++) begin
      lane_index = trial % 4;
      phase = trial % POINTER_PHASES;
      held = trial == POINTER_PHASES;

      // Let the epoch show a ter word and the first word of block 0
      while (!(fec_seg == 1 && ter_seg == 1 && fec_pos >= 1 && ter_pos >= 1))
        @(posedge core_clk);
      assert_edge = cycle + 4;
      switch_at_reset();
      fork
        pulse_core_reset(assert_edge, STOP_RESET_CYCLES);
      join_none
      wait_core_edge(assert_edge + STOP_AFTER_CYCLES);
      lane_stopped[lane_index] = 1'b1;
      wait_core_edge(assert_edge + STOP_RESET_CYCLES);
      end_ps = core_rise_ps(assert_edge + STOP_RESET_CYCLES);
      first = lane_rise_after(lane_index, end_ps);
      restart = first + phase;

      // Lane k alone still waits, while the others run
      if (held) begin
        reg_poll(REG_STATUS, 16'hFFFF, 16'(1 << lane_index), 20, value);
        repeat (4)
          @(negedge ring_clk);
        reg_expect(REG_STATUS, 16'(1 << lane_index));
        while (lane_rise_ps(lane_index, restart) - EYE_PS - 100 <= now_ps())
          restart += POINTER_PHASES;
      end
      restart_lane(lane_index, restart);
      note($sformatf("fclk%0d started again %.1f core cycles after the reset ended, %0d lane words after the first rise that could have run",
                     lane_index, real'(lane_rise_ps(lane_index, restart) - end_ps) / core_period_ps, restart - first));
      retrain_segment1();
    end
    wait_all(1);
    check_no_drop();
  endtask

  // With fclk k held through a core reset, the other lanes answer and wait in
  // HOLD with their LANE_RESET bits clear. Once fclk k runs and lane k
  // answers, all four lanes leave HOLD in the same cycle, and each shows its
  // bit again until its own write side has seen the release. A read of STATUS
  // is moved across that window, and every other lane must show its bit in
  // some read.
  task automatic held_lane_release();
    int lane_index;
    longint target_ps;
    longint best_error;
    longint error_ps;
    longint take;
    longint take_ps;
    longint ring_edge;
    longint restart;
    longint i;
    longint offset_ps;
    bit close;
    logic [5:0] tag;
    logic [1:0] status;
    logic [15:0] value;
    logic [3:0] seen [4];
    note("phase: fclk held through a core reset, STATUS read as it starts again");
    for (int k = 0; k < 4; k++)
      seen[k] = 4'h0;
    for (int trial = 0; trial < RELEASE_TRIALS; trial++) begin
      lane_index = 1 + trial % 3;
      target_ps = RELEASE_FROM_PS + longint'(trial) * RELEASE_STEP_PS;
      lane_stopped[lane_index] = 1'b1;
      repeat (4)
        @(negedge core_clk);
      pulse_core_reset(cycle + 1, 1);
      repeat (30)
        @(negedge core_clk);

      // Pick the ring rise whose take lies nearest the wanted offset from a rise of fclk k
      best_error = -1;
      for (longint j = rcycle + 3; j < rcycle + 7; j++) begin
        take = core_rise_after(ring_rise_ps(j + 1), close) + 2;
        take_ps = core_rise_ps(take);
        i = (take_ps - target_ps - fclk_t0_ps - skew_ps[lane_index] + fclk_ps / 2) / fclk_ps;
        error_ps = take_ps - lane_rise_ps(lane_index, i) - target_ps;
        if (error_ps < 0)
          error_ps = -error_ps;
        if (best_error < 0 || error_ps < best_error) begin
          best_error = error_ps;
          ring_edge = j;
          restart = i;
          offset_ps = take_ps - lane_rise_ps(lane_index, i);
        end
      end
      fork
        restart_lane(lane_index, restart);
        begin
          wait_ring_edge(ring_edge);
          ring_request(1'b0, REG_STATUS, 16'h0, 1'b1, tag);
          ring_wait(tag, 1'b0, status, value);
        end
      join
      if (status != ST_DONE)
        error($sformatf("read of STATUS as fclk%0d started again: status %02b, expected 00", lane_index, status));
      note($sformatf("fclk%0d held: STATUS reads %04h, taken %0d ps after it started again", lane_index, value, offset_ps));
      if (offset_ps < fclk_ps && value != 16'(1 << lane_index))
        error($sformatf("STATUS reads %04h %0d ps after fclk%0d started again, expected %04h before its write side can answer",
                        value, offset_ps, lane_index, 16'(1 << lane_index)));
      seen[lane_index] |= value[3:0] & ~4'(1 << lane_index);
      reg_poll(REG_STATUS, 16'hFFFF, 16'h0, 20, value);
    end
    for (int k = 1; k < 4; k++)
      for (int j = 0; j < 4; j++)
        if (j != k && !seen[k][j])
          error($sformatf("fclk%0d held through a core reset: no read of STATUS after it started again shows lane %0d in RELEASE",
                          k, j));
  endtask

  task automatic run_drops(input bit overrun);
    logic [15:0] value;
    int skipped;
    int ter_due;
    longint stop_cycle;
    fec_mode = MODE_BLOCKS;
    latency_exact = 1'b0;
    stop_word = longint'((n_blocks - 1) * BLOCK_STRIDE + BLOCK_SPAN + 2);
    bring_up();

    hold_adaptation();
    start_traffic();

    if (!overrun) begin
      while (blocks_matched < 3)
        @(posedge core_clk);

      // Clear the bit while engine 3's next block is being written into its bank
      while (data_sent[0] % (ENGINES * BLOCK_STRIDE) != 3 * BLOCK_STRIDE + 16)
        @(posedge core_clk);
      note($sformatf("engine 3 turned off while its block %0d is written", data_sent[0] / BLOCK_STRIDE));
      engine_off(3);

      // Keep it off until a drop has come out, or ten blocks of the case remain
      reg_read(REG_DROP_COUNT, value);
      while ((value == 16'h0 || blocks_skipped == 0) && data_sent[0] < (n_blocks - 10) * BLOCK_STRIDE)
        reg_read(REG_DROP_COUNT, value);
      if (value == 16'h0)
        error($sformatf("no drop with engine 3 off, %0d data words in", data_sent[0]));
      note($sformatf("phase: engine 3 on again, DROP_COUNT %0d, %0d blocks skipped at the output, %0d data words in",
                     value, blocks_skipped, data_sent[0]));
      reg_write(REG_ENGINE_EN, ENGINE_EN_RESET);
      reg_expect(REG_ENGINE_IDLE, 16'h0);
    end

    // Stop the lanes after the last block of the case and let the engines drain
    while (stop_index < 0)
      @(posedge core_clk);
    stall_watch = 1'b0;
    stop_cycle = cycle;
    note("phase: lanes stopped after the last block, draining");

    // Turn every engine off while each still holds blocks, so that each
    // reads out its last block with its enable off
    if (overrun) begin
      note("phase: every engine off while the last blocks drain");
      reg_write(REG_ENGINE_EN, 16'h0);
    end

    while (cycle - stop_cycle < DRAIN_CYCLES || cycle - last_fec_cycle < DRAIN_CYCLES)
      @(posedge core_clk);
    if (block_fill != 0)
      error($sformatf("output ends inside a block, after %0d words", block_fill));

    // Block n_blocks has its first words in and may have been dropped as well
    skipped = n_blocks - blocks_matched;
    reg_read(REG_DROP_COUNT, value);
    note($sformatf("%0d blocks matched, %0d skipped, DROP_COUNT %0d", blocks_matched, skipped, value));
    if (int'(value) != skipped && int'(value) != skipped + 1)
      error($sformatf("DROP_COUNT reads %0d, expected %0d or %0d", value, skipped, skipped + 1));
    if (skipped == 0)
      error("no block was dropped");
    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED | (value != 0 ? STATUS_DROPPED : 16'h0));
    reg_expect(REG_ENGINE_IDLE, overrun ? ENGINE_MASK : 16'h0000);
    reg_write(REG_DROP_COUNT, 16'h0);
    reg_expect(REG_DROP_COUNT, 16'h0);
    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED);

    ter_due = data_sent[0] / TER_WORDS;
    if (ter_due > n_ter[0])
      ter_due = n_ter[0];
    if (ter_pos != ter_due)
      error($sformatf("%0d ter words out, %0d expected", ter_pos, ter_due));
    if (overrun) begin
      count_past_4095();
      drop_clear_sweep();
    end
  endtask

  // Drop more than 4095 blocks with every engine off, so that the upper bits of DROP_COUNT are read
  task automatic count_past_4095();
    logic [15:0] value;
    longint words_before;
    longint base;
    longint low;
    longint high;
    note("phase: every engine off, lanes running on until DROP_COUNT passes 4095");
    reg_write(REG_ENGINE_EN, 16'h0);
    check_idle(16'h0);
    words_before = stop_word + 1;
    base = longint'(data_sent[0]) + 1;

    // Markers among the fillers must pass as data, since the lanes never realign in traffic
    training_fill = 1'b1;
    lanes_resume = 1'b1;
    do begin
      repeat (20000)
        @(posedge core_clk);
      low = blocks_started(words_before + longint'(data_sent[0]) - base - 2) - blocks_started(words_before);
      reg_read(REG_DROP_COUNT, value);
      high = blocks_started(words_before + longint'(data_sent[0]) - base + 2) - blocks_started(words_before);
      if (longint'(value) < low || longint'(value) > high)
        error($sformatf("DROP_COUNT reads %0d with every engine off, expected %0d to %0d", value, low, high));
      note($sformatf("DROP_COUNT %0d with every engine off", value));
    end while (low <= longint'(LONG_DROP_TARGET) && errors == 0);
    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED | STATUS_DROPPED);
  endtask

  // Let every lane carry exactly the stream words from_word to to_word - 1. The
  // stream publishes word i before the earliest lane opens its eye for it,
  // so all four lanes start and stop on the same word.
  task automatic deliver_words(input longint from_word, input longint to_word);
    if (stream_index >= from_word)
      fatal($sformatf("lane word %0d already passed", from_word));
    wait (stream_index == from_word);
    for (int k = 0; k < 4; k++)
      lane_stopped[k] = 1'b0;
    wait (stream_index == to_word);
    for (int k = 0; k < 4; k++)
      lane_stopped[k] = 1'b1;
  endtask

  // Offset of a time after the core rise at or before it, in ps
  function automatic longint core_phase_ps(input longint time_ps);
    longint k;
    k = longint'($floor(real'(time_ps - core_t0_ps) / core_period_ps));
    while (core_rise_ps(k + 1) <= time_ps)
      k++;
    while (core_rise_ps(k) > time_ps)
      k--;
    return time_ps - core_rise_ps(k);
  endfunction

  // A core rise no closer than margin to any lane's fclk rise, for a rise of lane 0 at phase
  function automatic bit lanes_clear_of_core(input longint phase, input longint margin);
    longint period;
    longint offset;
    period = longint'(core_period_ps);
    for (int k = 0; k < 4; k++) begin
      offset = (phase + skew_ps[k]) % period;
      if (offset < margin || offset > period - margin)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Move a write of DROP_COUNT across a drop in steps of a fifth of a core
  // cycle. The lanes deliver one block's first word at a time, and the ring
  // clock is stretched so that the write reaches the core at a chosen offset
  // from that word. A write after the drop leaves 0 with DROPPED clear, one
  // before it leaves 1 with DROPPED set, and one in the same cycle must leave
  // 0 with DROPPED set. Since the core sees the word at the same phase in
  // every trial, the outcome moves by at most one cycle a step and the
  // collision cannot be stepped over.
  task automatic drop_clear_sweep();
    localparam longint STEP_PS = 150;
    localparam longint OFFSET_HIGH_PS = -1000;
    localparam int TRIALS = 80;
    localparam longint PHASE_BAND_PS = 60;
    logic [15:0] value;
    logic [15:0] count_start;
    logic [15:0] status_value;
    logic [5:0] tag;
    logic [1:0] status;
    longint band;
    longint first_word;
    longint word;
    longint offset;
    longint request_ps;
    longint ring_edge;
    longint phase;
    int outcome;
    int last_outcome;
    int collisions;
    int found;
    string trace;
    note("phase: writes to DROP_COUNT moved across a drop, every engine off");

    // Stop the lanes and feed single words until one starts a block
    first_word = stream_index + 4;
    wait (stream_index == first_word);
    for (int k = 0; k < 4; k++)
      lane_stopped[k] = 1'b1;
    repeat (200)
      @(posedge core_clk);
    reg_write(REG_DROP_COUNT, 16'h0);
    reg_read(REG_DROP_COUNT, count_start);
    found = 0;
    for (int w = 0; w <= BLOCK_STRIDE && found == 0; w++) begin
      first_word = stream_index + 2;
      deliver_words(first_word, first_word + 1);
      repeat (60)
        @(posedge core_clk);
      reg_read(REG_DROP_COUNT, value);
      if (value != count_start)
        found = w + 1;
    end
    if (found == 0)
      fatal($sformatf("no drop after %0d single lane words", BLOCK_STRIDE + 1));
    note($sformatf("the block started at single lane word %0d", found));

    // Keep the last lane word of every trial at one phase of the core clock, clear of every lane's rise
    band = -1;
    for (phase = 0; phase < longint'(core_period_ps) && band < 0; phase += 20)
      if (lanes_clear_of_core(phase, 100) && lanes_clear_of_core(phase + PHASE_BAND_PS, 100))
        band = phase;
    if (band < 0)
      fatal("no core phase clear of every lane's fclk rise");

    last_outcome = 0;
    collisions = 0;
    trace = "";
    for (int trial = 0; trial < TRIALS; trial++) begin
      offset = OFFSET_HIGH_PS - longint'(trial) * STEP_PS;

      // Find the next block whose write edge lands in the phase band
      first_word = stream_index + 8;
      forever begin
        word = first_word + BLOCK_STRIDE - 1;
        phase = core_phase_ps(fclk_t0_ps + (word + 1) * fclk_ps) - band;
        if (phase >= 0 && phase < PHASE_BAND_PS && fclk_t0_ps + word * fclk_ps + offset > now_ps() + 3 * RING_PS)
          break;
        first_word++;
      end

      // Stretch the ring clock so that a rise samples the request at the chosen offset
      request_ps = fclk_t0_ps + word * fclk_ps + offset;
      ring_edge = (request_ps - ring_t0_ps) / RING_PS;
      if (ring_edge < rcycle + 2)
        fatal($sformatf("ring edge %0d for the sweep is too close, at ring cycle %0d", ring_edge, rcycle));
      ring_t0_ps += request_ps - (ring_t0_ps + ring_edge * RING_PS);
      fork
        deliver_words(first_word, first_word + BLOCK_STRIDE);
        begin
          wait_ring_edge(ring_edge);
          ring_request(1'b1, REG_DROP_COUNT, 16'h0, 1'b1, tag);
          ring_wait(tag, 1'b1, status, value);
          if (status != ST_DONE)
            error($sformatf("write to DROP_COUNT in the sweep: status %02b", status));
        end
      join
      repeat (60)
        @(posedge core_clk);
      reg_read(REG_STATUS, status_value);
      reg_read(REG_DROP_COUNT, value);

      // 0: write after the drop, 1: in the same cycle, 2: before it
      if (value == 16'h0 && !status_value[6])
        outcome = 0;
      else if (value == 16'h0 && status_value[6])
        outcome = 1;
      else if (value == 16'h1 && status_value[6])
        outcome = 2;
      else begin
        error($sformatf("write %0d ps from a drop: DROP_COUNT %0d and DROPPED %0b", offset, value, status_value[6]));
        outcome = last_outcome;
      end
      trace = {trace, $sformatf("%0d", outcome)};
      if (outcome < last_outcome)
        error($sformatf("write %0d ps from a drop gives outcome %0d after outcome %0d at a later offset",
                        offset, outcome, last_outcome));
      if (outcome == 1)
        collisions++;
      last_outcome = outcome;
    end
    note($sformatf("outcomes from %0d ps down in steps of %0d ps (0 after, 1 same cycle, 2 before the drop): %s",
                   OFFSET_HIGH_PS, STEP_PS, trace));
    if (trace[0] != "0" || trace[TRIALS - 1] != "2")
      error("the sweep does not reach from writes after the drop to writes before it");
    else if (collisions == 0)
      error("no write met the drop: a write in the cycle of a drop must leave DROP_COUNT 0 and DROPPED set");
    else if (longint'(collisions) * STEP_PS > longint'(core_period_ps) + 2 * STEP_PS)
      error($sformatf("%0d writes in steps of %0d ps met the drop, more than one core cycle", collisions, STEP_PS));
  endtask

  // Blocks whose first word is among the first words data words
  function automatic longint blocks_started(input longint words);
    if (words <= 0)
      return 0;
    return (words - 1) / BLOCK_STRIDE + 1;
  endfunction

  task automatic check_rw(input logic [5:0] address, input logic [15:0] mask, input logic [15:0] reset_value);
    logic [15:0] patterns [3] = '{16'hFFFF, 16'hA5A5, 16'h0000};
    for (int i = 0; i < 3; i++) begin
      reg_write(address, patterns[i]);
      reg_expect(address, patterns[i] & mask);
      if (address == REG_ENGINE_EN)
        check_idle(patterns[i] & mask);
    end
    reg_write(address, reset_value);
    reg_expect(address, reset_value);
    if (address == REG_ENGINE_EN)
      check_idle(reset_value);
  endtask

  task automatic check_defaults(input logic [15:0] status);
    reg_expect(REG_ENGINE_EN, ENGINE_EN_RESET);
    reg_expect(REG_LMS_STEP, LMS_STEP_RESET);
    reg_expect(REG_ENV_MID, ENV_MID_RESET);
    reg_expect(REG_RING_TARGET, RING_TARGET_RESET);
    reg_expect(REG_EST_CTRL, EST_CTRL_RESET);
    reg_expect(REG_OFS, 16'h0000);
    reg_expect(REG_STATUS, status);
    reg_expect(REG_DROP_COUNT, 16'h0000);
    reg_expect(REG_ENGINE_IDLE, 16'h0000);
  endtask

  task automatic register_phases();
    logic [5:0] tag;
    logic [5:0] tag_busy;
    logic [1:0] status;
    logic [15:0] value;
    logic [5:0] unknown [4] = '{6'h09, 6'h10, 6'h20, 6'h3F};

    // A core reset with one fclk held leaves that lane in reset until it runs
    // A core reset with two fclks held leaves those lanes in reset until each runs
    note("phase: core reset with the fclks of lanes 1 and 2 held low");
    adc_idle = 1'b1;
    lane_stopped[1] = 1'b1;
    lane_stopped[2] = 1'b1;
    repeat (8)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_poll(REG_STATUS, 16'hFFFF, 16'h0006, 20, value);
    repeat (4)
      @(negedge ring_clk);
    reg_expect(REG_STATUS, 16'h0006);
    lane_stopped[1] = 1'b0;
    reg_poll(REG_STATUS, 16'hFFFF, 16'h0004, 20, value);
    repeat (4)
      @(negedge ring_clk);
    reg_expect(REG_STATUS, 16'h0004);
    lane_stopped[2] = 1'b0;
    wait_lanes_ready();
    train_lanes();
    note("lanes 1 and 2 left reset once their fclks ran, and the lanes aligned again");

    note("phase: reset values");
    check_defaults(STATUS_ALIGNED);

    note("phase: every writable bit");
    check_rw(REG_ENGINE_EN, ENGINE_MASK, ENGINE_EN_RESET);
    check_rw(REG_LMS_STEP, 16'h000F, LMS_STEP_RESET);
    check_rw(REG_ENV_MID, 16'h0FFF, ENV_MID_RESET);
    check_rw(REG_RING_TARGET, 16'h0FFF, RING_TARGET_RESET);
    check_rw(REG_EST_CTRL, 16'h001F, EST_CTRL_RESET);
    check_rw(REG_OFS, 16'hFFFF, 16'h0000);

    // Read-only registers ignore writes, DROP_COUNT clears on any write
    note("phase: read-only registers and unknown addresses");
    reg_access(1'b1, REG_STATUS, 16'hFFFF, status, value);
    if (status != ST_DONE && status != ST_NO_REGISTER)
      error($sformatf("write to STATUS: status %02b", status));
    reg_access(1'b1, REG_ENGINE_IDLE, 16'hFFFF, status, value);
    if (status != ST_DONE && status != ST_NO_REGISTER)
      error($sformatf("write to ENGINE_IDLE: status %02b", status));
    reg_write(REG_DROP_COUNT, 16'h1234);

    // Unknown addresses answer 10 and alias no register
    for (int i = 0; i < 4; i++) begin
      reg_access(1'b0, unknown[i], 16'h0, status, value);
      if (status != ST_NO_REGISTER || value != 16'h0)
        error($sformatf("read of unknown address %02h: status %02b data %04h, expected 10 and 0", unknown[i], status, value));
      reg_access(1'b1, unknown[i], 16'h0000, status, value);
      if (status != ST_NO_REGISTER)
        error($sformatf("write to unknown address %02h: status %02b, expected 10", unknown[i], status));
    end
    check_defaults(STATUS_ALIGNED);

    // A second request while one is in flight is refused in its own slot
    note("phase: busy answer, pass-through flits and response slots");
    ring_request(1'b0, REG_ENGINE_EN, 16'h0, 1'b0, tag);
    ring_request(1'b0, REG_LMS_STEP, 16'h0, 1'b1, tag_busy);
    ring_wait(tag_busy, 1'b0, status, value);
    if (status != ST_BUSY)
      error($sformatf("second request in flight: status %02b, expected 11", status));
    if (tag_answered[tag_busy] != tag_sent[tag_busy] + 1)
      error($sformatf("busy answer %0d ring cycles after its request, expected in its own slot",
                      tag_answered[tag_busy] - tag_sent[tag_busy]));
    ring_wait(tag, 1'b0, status, value);
    if (status != ST_DONE || value != ENGINE_EN_RESET)
      error($sformatf("first request in flight: status %02b data %04h, expected 00 and %04h", status, value, ENGINE_EN_RESET));

    // A write refused as busy changes nothing
    ring_request(1'b0, REG_ENV_MID, 16'h0, 1'b0, tag);
    ring_request(1'b1, REG_LMS_STEP, 16'h0007, 1'b1, tag_busy);
    ring_wait(tag_busy, 1'b1, status, value);
    if (status != ST_BUSY)
      error($sformatf("write sent while a read is in flight: status %02b, expected 11", status));
    ring_wait(tag, 1'b0, status, value);
    if (status != ST_DONE || value != ENV_MID_RESET)
      error($sformatf("read in flight beside a busy write: status %02b data %04h, expected 00 and %04h",
                      status, value, ENV_MID_RESET));
    reg_expect(REG_LMS_STEP, LMS_STEP_RESET);

    // Flits for other nodes, and responses, pass unchanged
    ring_pass({1'b0, 1'b0, 4'd5, 6'h03, 2'b00, 6'h2A, 16'hBEEF}, 1'b0);
    ring_pass({1'b1, 1'b1, RING_NODE, 6'h01, 2'b10, 6'h15, 16'h1357}, 1'b1);
    ring_pass({1'b0, 1'b1, 4'd15, 6'h3F, 2'b11, 6'h3F, 16'hFFFF}, 1'b1);
    repeat (4)
      @(posedge ring_clk);

    // A response waits for a slot that no passing flit takes, and a request
    // in the train meanwhile is refused in its own slot
    ring_request(1'b0, REG_RING_TARGET, 16'h0, 1'b0, tag);
    for (int i = 0; i < 12; i++) begin
      if (i == 8)
        ring_request(1'b0, REG_LMS_STEP, 16'h0, 1'b1, tag_busy);
      else
        ring_pass({1'b0, 1'b0, 4'd7, 6'(i), 2'b00, 6'(40 + i), 16'(i * 4919)}, 1'b1);
    end
    ring_wait(tag_busy, 1'b0, status, value);
    if (status != ST_BUSY)
      error($sformatf("request while a response waits for a slot: status %02b, expected 11", status));
    if (tag_answered[tag_busy] != tag_sent[tag_busy] + 1)
      error($sformatf("busy answer %0d ring cycles after its request, expected in its own slot",
                      tag_answered[tag_busy] - tag_sent[tag_busy]));
    ring_wait(tag, 1'b0, status, value);
    if (status != ST_DONE || value != RING_TARGET_RESET)
      error($sformatf("read among passing flits: status %02b data %04h, expected 00 and %04h", status, value, RING_TARGET_RESET));
    if (tag_answered[tag] < tag_sent[tag] + 13)
      error($sformatf("read answered %0d ring cycles after its request, inside the train of passing flits",
                      tag_answered[tag] - tag_sent[tag]));
    repeat (4)
      @(posedge ring_clk);

    // A ring reset keeps the registers, and the next cycle is served
    note("phase: ring reset keeps the registers");
    reg_write(REG_ENV_MID, 16'h0123);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_request(1'b0, REG_ENV_MID, 16'h0, 1'b1, tag);
    ring_wait(tag, 1'b0, status, value);
    if (status != ST_DONE || value != 16'h0123)
      error($sformatf("read in the first cycle after a ring reset: status %02b data %04h, expected 00 and 0123", status, value));
    reg_write(REG_ENV_MID, ENV_MID_RESET);
    check_defaults(STATUS_ALIGNED);

    // Requests that arrive during a ring reset are discarded unanswered
    note("phase: requests during a ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_request(1'b1, REG_ENV_MID, 16'h0321, 1'b1, tag);
    ring_cancel(tag);
    ring_request(1'b1, REG_RING_TARGET, 16'h0321, 1'b1, tag_busy);
    ring_cancel(tag_busy);
    ring_rst_n = 1'b1;
    repeat (20)
      @(posedge ring_clk);
    reg_expect(REG_ENV_MID, ENV_MID_RESET);
    reg_expect(REG_RING_TARGET, RING_TARGET_RESET);
  endtask

  // Run selection

  initial begin : watchdog
    real limit_ns;
    wait (setup_done);
    limit_ns = 20000.0 + 1.5 * real'(fclk_ps) / 1000.0 * real'(n_adc[0] + n_adc[1]);
    if (test_name == "overrun")
      limit_ns += 1.1 * real'(fclk_ps) / 1000.0 * real'(LONG_DROP_TARGET * BLOCK_STRIDE);

    // Add the DROP_COUNT sweep of overrun, about 300 ns a trial
    if (test_name == "overrun")
      limit_ns += 60000.0;

    // Add the epochs of segment 1 that the reset sweeps play
    if (test_name == "core_reset_short")
      limit_ns += 1.5 * real'(fclk_ps) / 1000.0 * real'((SWEEP_LAST - SWEEP_FIRST + 1) * (SWEEP_BLOCK * BLOCK_STRIDE + n_adc[1]));
    if (test_name == "core_reset_long")
      limit_ns += 1.5 * real'(fclk_ps) / 1000.0 * real'((POINTER_PHASES + 1) * n_adc[1]) + 500.0 * real'(RELEASE_TRIALS);
    #(limit_ns);
    fatal($sformatf("watchdog: %s did not finish in %.0f ns (fec word %0d, ter word %0d)",
                    test_name, limit_ns, fec_pos, ter_pos));
  end

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      note("no +period_ns given, core_clk at 0.7407 ns");
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    ring_trace = $test$plusargs("ring_trace");

    case (test_name)
      "workload", "ring_reset":
        case_name = "workload";
      "core_reset_short", "core_reset_long", "ring_in_core_reset": begin
        case_name = "core_reset";
        uses_seg1 = 1'b1;
      end
      "offset_pos", "offset_neg", "offset_drift": begin
        case_name = test_name;
        uses_ofs = 1'b1;
      end
      "ofs_range": begin
        case_name = test_name;
        uses_seg1 = 1'b1;
        uses_ofs = 1'b1;
      end
      "engine_off", "overrun": begin
        case_name = test_name;
        uses_blocks = 1'b1;
      end
      "engine_off_reset": begin
        case_name = test_name;
        uses_seg1 = 1'b1;
      end
      default:
        fatal($sformatf("unknown test %s", test_name));
    endcase

    // Lanes at the line rate of the built engine count; the overrun run drives the 8-engine rate
    if (test_name == "overrun")
      fclk_ps = FULL_RATE_FCLK_PS;

    core_period_ps = core_period_ns * 1000.0;
    seed_clocks(seed);
    note($sformatf("run %s on case %s, core_clk %.4f ns, seed %0d", test_name, case_name, core_period_ns, seed));
    note($sformatf("fclk period %0d ps, %0d engines", fclk_ps, ENGINES));
    note($sformatf("fclk rise at %0d ps, lane skew %0d/%0d/%0d/%0d ps, ring_clk rise at %0d ps, core_clk rise at %0d ps",
                   fclk_t0_ps, skew_ps[0], skew_ps[1], skew_ps[2], skew_ps[3], ring_t0_ps, core_t0_ps));
    load_case();

    // Clear the bench's own tables, which a gate-level start fills at random
    for (int i = 0; i < MAX_ADC; i++) begin
      data_index0[i] = 0;
      data_index1[i] = 0;
    end
    for (int i = 0; i < MAX_BLOCKS; i++)
      block_first_cycle[i] = 0;
    for (int i = 0; i < 64; i++) begin
      tag_open[i] = 1'b0;
      tag_done[i] = 1'b0;
      cancel_due[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++)
      stream_slot[i] = FILLER_WORD;
    setup_done = 1'b1;

    case (test_name)
      "workload": run_workload();
      "core_reset_short": begin
        run_core_reset(1, 150, 1'b0, 1'b0, 1'b0, 1'b1);
        first_word_resets();
      end
      "core_reset_long": begin
        run_core_reset(0, 210, 1'b0, 1'b0, 1'b1, 1'b0);
        lane_clock_stops();
        held_lane_release();
      end
      "ring_in_core_reset": run_core_reset(1200, 270, 1'b1, 1'b0, 1'b0, 1'b0);
      "engine_off_reset": run_core_reset(1, 2 * ENGINES, 1'b0, 1'b1, 1'b0, 1'b0);
      "ring_reset": run_ring_reset();
      "offset_pos": run_offset(0.12, 0.12, 0.005, 1'b1);
      "offset_neg": run_offset(-0.12, -0.12, 0.005, 1'b0);
      "offset_drift": run_offset(0.12, -0.12, 0.015, 1'b0);
      "engine_off": run_drops(1'b0);
      "overrun": run_drops(1'b1);
      "ofs_range": run_ofs_range();
      default: ;
    endcase
    finish_run();
  end

endmodule
