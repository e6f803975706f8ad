// Foulard-HDM top-level testbench

`timescale 1ns/1ps

module foulard_hdm_tb;

  // Sizes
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

  // Timing of the stimulus, in ps
  localparam longint FCLK_PS = 800;
  localparam longint RING_PS = 10000;
  localparam longint EYE_PS = 140;
  localparam longint LANE_SKEW_PS = 400;
  localparam longint STREAM_LEAD_PS = 200;

  // Output order bounds, in core cycles
  localparam longint MIN_BLOCK_LATENCY = 500;
  localparam longint MIN_TER_LATENCY = 2;
  localparam longint STALL_CYCLES = 5000;
  localparam longint DRAIN_CYCLES = 2500;

  // Ring
  localparam logic [3:0] RING_NODE = 4'd0;
  localparam longint RING_TIMEOUT = 60;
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

  // Lane words
  localparam logic [383:0] MARKER_WORD = {64{6'h1F}};
  localparam logic [383:0] FILLER_WORD = {64{6'h20}};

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

  int n_adc [2] = '{0, 0};
  int n_fec [2] = '{0, 0};
  int n_ter [2] = '{0, 0};
  int n_blocks = 0;
  int data_start [2] = '{0, 0};

  // Run selection
  string test_name = "";
  string case_name = "";
  real core_period_ns = 0.7407;
  bit setup_done = 1'b0;
  bit uses_seg1 = 1'b0;
  bit uses_blocks = 1'b0;
  int errors = 0;

  // Clock placement
  longint unsigned rng_state = 64'h0;
  real core_period_ps = 740.7;
  longint core_t0_ps = 0;
  longint ring_t0_ps = 0;
  longint fclk_t0_ps = 0;
  longint skew_ps [4] = '{0, 0, 0, 0};

  // Rises seen so far; a change made at a falling edge is sampled by the rise of this number
  longint cycle = 0;
  longint rcycle = 0;

  // ADC stream
  int stream_seg = 0;
  int stream_entry = 0;
  bit hold_training = 1'b1;
  bit start_seg1 = 1'b0;
  longint stop_word = -1;
  longint stop_index = -1;
  longint stream_index = -1;
  bit lane_stopped [4] = '{0, 0, 0, 0};
  logic [383:0] stream_slot [4];
  int data_sent [2] = '{0, 0};
  longint data_cycle0 [MAX_ADC];
  longint data_cycle1 [MAX_ADC];

  // Output checking
  localparam int MODE_SEQ = 0;
  localparam int MODE_BLOCKS = 1;
  int fec_mode = MODE_SEQ;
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
  longint min_block_latency = 0;
  longint min_ter_latency = 0;
  longint last_fec_cycle = 0;

  // Block matching for runs with drops
  logic [63:0] block_buffer [BLOCK_WORDS];
  int block_fill = 0;
  longint block_start_cycle = 0;
  int block_cursor = 0;
  int blocks_matched = 0;
  int blocks_skipped = 0;

  // Ring host
  bit ring_rst_prev = 1'b1;
  bit ring_reset_seen = 1'b0;
  logic [5:0] next_tag = 6'd0;
  bit tag_open [64];
  bit tag_done [64];
  logic [35:0] tag_flit [64];
  longint tag_sent [64];
  longint tag_answered [64];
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
    fclk_t0_ps = 1000 + rng_below(FCLK_PS);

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

  function automatic longint data_cycle(input int seg, input int word);
    if (word < 0 || word >= MAX_ADC)
      return 0;
    if (seg == 0)
      return data_cycle0[word];
    return data_cycle1[word];
  endfunction

  initial begin : stream
    logic [383:0] word;
    int d;
    wait (setup_done);
    for (longint i = 0; ; i++) begin
      wait_until_ps(fclk_t0_ps + i * FCLK_PS - STREAM_LEAD_PS);

      // Switch to segment 1 when the host asks for training again
      if (start_seg1) begin
        stream_seg = 1;
        stream_entry = 0;
        start_seg1 = 1'b0;
      end

      word = FILLER_WORD;
      if (stream_entry < n_adc[stream_seg])
        word = adc_entry(stream_seg, stream_entry);

      // Time stamp each data word for the order checks
      if (stream_entry >= data_start[stream_seg]) begin
        d = stream_entry - data_start[stream_seg];
        if (d < MAX_ADC) begin
          if (stream_seg == 0)
            data_cycle0[d] = cycle;
          else
            data_cycle1[d] = cycle;
        end
        data_sent[stream_seg] = d + 1;
        if (stop_word >= 0 && longint'(d) == stop_word)
          stop_index = i;
      end

      // Replay the first training period while the host is busy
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
        rise = fclk_t0_ps + i * FCLK_PS + skew_ps[k];
        wait_until_ps(rise - EYE_PS);
        if (stop_index >= 0 && i > stop_index)
          break;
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
        wait_until_ps(rise + FCLK_PS / 2);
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

  // A block's output must wait for its last data word and 512 symbols of work
  function automatic void check_block_order(input int seg, input int block, input longint first_cycle);
    int last;
    last = block * BLOCK_STRIDE + BLOCK_SPAN - 1;
    if (data_sent[seg] <= last)
      error($sformatf("segment %0d block %0d: output before data word %0d reached the lanes", seg, block, last));
    else if (min_block_latency == 0 || first_cycle - data_cycle(seg, last) < min_block_latency)
      min_block_latency = first_cycle - data_cycle(seg, last);
    if (data_sent[seg] > last && first_cycle - data_cycle(seg, last) < MIN_BLOCK_LATENCY)
      error($sformatf("segment %0d block %0d: output %0d cycles after its data word %0d, fewer than %0d",
                      seg, block, first_cycle - data_cycle(seg, last), last, MIN_BLOCK_LATENCY));
  endfunction

  function automatic void check_fec_seq(input logic [63:0] got);
    logic [63:0] want;
    int block;
    int word;
    if (fec_pos >= n_fec[fec_seg])
      return;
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

  function automatic void check_fec_block(input logic [63:0] got);
    if (block_fill == 0)
      block_start_cycle = cycle;
    block_buffer[block_fill] = got;
    block_fill++;
    if (block_fill == BLOCK_WORDS) begin
      block_fill = 0;
      match_block();
    end
  endfunction

  function automatic void check_ter(input logic [15:0] got);
    int last;
    logic [15:0] want;
    if (ter_pos >= n_ter[ter_seg])
      return;
    last = ter_pos * TER_WORDS + TER_WORDS - 1;
    if (data_sent[ter_seg] <= last)
      error($sformatf("segment %0d ter word %0d before data word %0d reached the lanes", ter_seg, ter_pos, last));
    else if (min_ter_latency == 0 || cycle - data_cycle(ter_seg, last) < min_ter_latency)
      min_ter_latency = cycle - data_cycle(ter_seg, last);
    if (data_sent[ter_seg] > last && cycle - data_cycle(ter_seg, last) < MIN_TER_LATENCY)
      error($sformatf("segment %0d ter word %0d only %0d cycles after data word %0d",
                      ter_seg, ter_pos, cycle - data_cycle(ter_seg, last), last));
    want = expected_ter(ter_seg, ter_pos);
    if (got != want)
      error($sformatf("segment %0d ter word %0d: got %04h, expected %04h", ter_seg, ter_pos, got, want));
    ter_pos++;
  endfunction

  // Sample every output at the core rise, before the design updates it
  always @(posedge core_clk) begin
    core_rst_hist <= {core_rst_hist[6:0], core_rst_n};

    // The pin low at edge k-4 holds every core output low at edge k
    if (core_rst_hist[3] == 1'b0) begin
      reset_seen <= 1'b1;
      if (fec_valid)
        error("fec_valid high while the core is in reset");
      if (ter_valid)
        error("ter_valid high while the core is in reset");
      if (switch_on_reset) begin
        switch_on_reset = 1'b0;
        fec_seg = 1;
        fec_pos = 0;
        ter_seg = 1;
        ter_pos = 0;
        note("core reset has acted: outputs are now checked against segment 1");
      end
    end else if (reset_seen) begin
      if (fec_valid) begin
        last_fec_cycle = cycle;
        last_progress = cycle;
        if (fec_mode == MODE_SEQ)
          check_fec_seq(fec_data);
        else
          check_fec_block(fec_data);
      end
      if (ter_valid) begin
        last_progress = cycle;
        check_ter(ter_word);
      end
    end

    if (stall_watch && cycle - last_progress > STALL_CYCLES)
      fatal($sformatf("no output for %0d core cycles (fec word %0d, ter word %0d)", STALL_CYCLES, fec_pos, ter_pos));
  end

  // Ring monitor

  function automatic void ring_monitor(input logic [35:0] flit);
    logic [5:0] tag;
    if (flit[35] && flit[33:30] == RING_NODE) begin
      tag = flit[21:16];
      if (tag_open[tag] && !tag_done[tag]) begin
        tag_done[tag] = 1'b1;
        tag_flit[tag] = flit;
        tag_answered[tag] = rcycle;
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

  // Drop an access that a ring reset has cancelled, so that a late answer is an error
  function automatic void ring_cancel(input logic [5:0] tag);
    tag_open[tag] = 1'b0;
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

  task automatic pulse_core_reset(input longint assert_edge, input int length);
    wait_core_edge(assert_edge);
    core_rst_n = 1'b0;
    wait_core_edge(assert_edge + longint'(length));
    core_rst_n = 1'b1;
  endtask

  // Phases shared by the runs

  task automatic bring_up();
    logic [15:0] value;
    note("phase: resets, then lane training");
    repeat (24)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    reg_poll(REG_STATUS, STATUS_LANE_RESET | STATUS_ALIGNED, STATUS_ALIGNED, 40, value);
    if (value != STATUS_ALIGNED)
      error($sformatf("STATUS reads %04h during training, expected %04h", value, STATUS_ALIGNED));
    note("lanes aligned on the training pattern");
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
    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED);
    reg_expect(REG_ENGINE_IDLE, 16'h0);
  endtask

  // Enabled engines never read idle; disabled ones read idle once drained
  task automatic check_idle(input logic [15:0] enabled);
    logic [15:0] value;
    reg_read(REG_ENGINE_IDLE, value);
    if ((value & enabled) != 16'h0)
      error($sformatf("ENGINE_IDLE reads %04h right after ENGINE_EN = %04h", value, enabled));
    if (value != (~enabled & 16'h00FF))
      reg_poll(REG_ENGINE_IDLE, 16'hFFFF, ~enabled & 16'h00FF, 10, value);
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
    first = blocks - 21;
    if (first < 4) begin
      error($sformatf("workload case holds %0d blocks, 25 are needed for the throughput window", blocks));
      return;
    end
    cycles = block_first_cycle[first + 20] - block_first_cycle[first];
    figure = real'(20 * BLOCK_WORDS * 8) / real'(cycles);
    note($sformatf("throughput window: output blocks %0d to %0d, fec words %0d to %0d, core cycles %0d to %0d (%0d cycles, %0d soft symbols)",
                   first, first + 20, first * BLOCK_WORDS, (first + 20) * BLOCK_WORDS,
                   block_first_cycle[first], block_first_cycle[first + 20], cycles, 20 * BLOCK_WORDS * 8));
    $display("FIGURE soft_symbols_per_cycle %.4f", figure);
    $display("FIGURE window_start_ns %.3f", real'(core_rise_ps(block_first_cycle[first])) / 1000.0);
    $display("FIGURE window_end_ns %.3f", real'(core_rise_ps(block_first_cycle[first + 20])) / 1000.0);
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

  task automatic run_offset(input real start, input real stop, input real tolerance);
    logic [15:0] value;
    int block;
    int mark;
    int last;
    real estimate;
    real expected;
    real lag;
    bring_up();
    start_traffic();

    // A ramp is tracked with a lag of slope / gain, two updates of gain 480 / 2^11 every 8 blocks
    lag = -(stop - start) * real'(BLOCK_STRIDE) / real'(n_adc[0] - data_start[0]) / (2.0 / 8.0 * 480.0 / 2048.0);
    last = n_fec[0] / BLOCK_WORDS - 4;
    mark = 20;
    forever begin
      if (mark > last)
        mark = last;
      while (data_sent[0] < mark * BLOCK_STRIDE)
        @(posedge core_clk);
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
  endtask

  task automatic run_ring_reset();
    logic [5:0] tag;
    logic [5:0] tag_after;
    logic [1:0] status;
    logic [15:0] value;
    longint sent;
    bring_up();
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
    if (status != ST_DONE || value != 16'h00FF)
      error($sformatf("first read after the ring reset: status %02b data %04h, expected 00 and 00ff", status, value));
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

    wait_all(0);
    check_no_drop();
  endtask

  task automatic run_core_reset(input int length, input int trigger, input bit in_reset);
    longint assert_edge;
    longint ring_edge;
    logic [5:0] tag;
    logic [1:0] status;
    logic [15:0] value;
    bit written;
    bring_up();
    start_traffic();
    if (trigger >= n_fec[0])
      fatal($sformatf("segment 0 holds %0d fec words, the reset needs %0d first", n_fec[0], trigger));

    // Stop in mid-traffic: output so far is a prefix of segment 0
    wait_fec(0, trigger);
    reg_read(REG_OFS, value);
    note($sformatf("OFS reads %0d before the core reset", $signed(value)));
    plan_core_reset(length, 40, assert_edge, ring_edge);
    note($sformatf("phase: core reset for %0d cycle(s) from core edge %0d, after %0d fec and %0d ter words of segment 0",
                   length, assert_edge + 1, fec_pos, ter_pos));
    stall_watch = 1'b0;
    switch_on_reset = 1'b1;
    fork
      pulse_core_reset(assert_edge, length);
    join_none

    // An access in flight as the reset begins is answered either way
    if (in_reset) begin
      wait_ring_edge((core_rise_ps(assert_edge) - longint'(core_period_ps / 2.0) - ring_t0_ps) / RING_PS);
      ring_request(1'b0, REG_ENGINE_EN, 16'h0, 1'b1, tag);
      ring_wait(tag, 1'b0, status, value);
      if (status == ST_DONE && value != 16'h00FF)
        error($sformatf("read as the core reset begins: data %04h, expected 00ff", value));
      else if (status != ST_DONE && status != ST_CORE_RESET)
        error($sformatf("read as the core reset begins: status %02b", status));
      note($sformatf("read in flight as the core reset begins: status %02b", status));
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
          2: begin address = REG_ENGINE_EN; data = 16'h000F; write = 1'b1; end
          3: begin address = REG_EST_CTRL; data = 16'h0013; write = 1'b1; end
          4: begin address = REG_OFS; data = 16'h1234; write = 1'b1; end
          default: begin address = REG_STATUS; data = 16'h0; write = 1'b0; end
        endcase
        reg_access(write, address, data, status, value);
        if (status != ST_CORE_RESET)
          error($sformatf("%s of register %02h during core reset: status %02b, expected 01",
                          write ? "write" : "read", address, status));
      end
      if (rcycle >= ring_edge)
        fatal("accesses during the core reset ran past its end");
    end

    // Access at the first ring rise after the pin rises
    wait_ring_edge(ring_edge);
    if (in_reset) begin
      ring_request(1'b1, REG_RING_TARGET, 16'h0100, 1'b1, tag);
      ring_wait(tag, 1'b1, status, value);
      written = status == ST_DONE;
      if (status != ST_DONE && status != ST_CORE_RESET)
        error($sformatf("write in the first ring cycle after core reset: status %02b", status));
      note($sformatf("write in the first ring cycle after the core reset: status %02b", status));
      reg_expect(REG_RING_TARGET, written ? 16'h0100 : 16'h00D8);
      if (written)
        reg_write(REG_RING_TARGET, 16'h00D8);
    end else begin
      ring_request(1'b0, REG_OFS, 16'h0, 1'b1, tag);
      ring_wait(tag, 1'b0, status, value);
      if (status == ST_DONE && value != 16'h0)
        error($sformatf("OFS reads %04h in the first ring cycle after core reset, expected 0", value));
      else if (status != ST_DONE && status != ST_CORE_RESET)
        error($sformatf("read in the first ring cycle after core reset: status %02b", status));
      note($sformatf("read in the first ring cycle after the core reset: status %02b", status));
    end
    reg_expect(REG_OFS, 16'h0);

    // The lanes are unaligned until the ADC trains again
    reg_poll(REG_STATUS, STATUS_LANE_RESET, 16'h0, 20, value);
    if (value != 16'h0)
      error($sformatf("STATUS reads %04h after core reset with no training, expected 0", value));
    if (in_reset) begin
      reg_expect(REG_ENV_MID, 16'h0168);
      reg_expect(REG_LMS_STEP, 16'h0001);
      reg_expect(REG_ENGINE_EN, 16'h00FF);
      reg_expect(REG_EST_CTRL, 16'h0005);
    end

    note("phase: training again, then segment 1");
    start_seg1 = 1'b1;
    last_progress = cycle;
    stall_watch = 1'b1;
    wait_fec(1, n_fec[1] / 2);
    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED);
    wait_all(1);
    check_no_drop();
  endtask

  task automatic run_drops(input bit overrun);
    logic [15:0] value;
    int skipped;
    int ter_due;
    longint stop_cycle;
    fec_mode = MODE_BLOCKS;
    stop_word = longint'((n_blocks - 1) * BLOCK_STRIDE + BLOCK_SPAN + 2);
    bring_up();

    // Hold the taps and the estimate, so that each block stands alone
    note("phase: adaptation and offset estimate held");
    reg_write(REG_LMS_STEP, 16'h0);
    reg_write(REG_EST_CTRL, 16'h0015);
    reg_expect(REG_LMS_STEP, 16'h0);
    reg_expect(REG_EST_CTRL, 16'h0015);
    if (overrun) begin
      reg_write(REG_ENGINE_EN, 16'h003F);
      check_idle(16'h003F);
    end
    start_traffic();

    if (!overrun) begin
      while (blocks_matched < 3)
        @(posedge core_clk);
      note("phase: engine 3 turned off");
      reg_write(REG_ENGINE_EN, 16'h00F7);
      for (int i = 0; ; i++) begin
        reg_read(REG_ENGINE_IDLE, value);
        if ((value & 16'hFFF7) != 16'h0)
          error($sformatf("ENGINE_IDLE reads %04h with only engine 3 off", value));
        if (value == 16'h0008)
          break;
        if (i == 60)
          fatal("engine 3 never reads idle after it was turned off");
      end
      note("engine 3 has drained and reads idle");

      // Keep it off until a block drops or ten blocks of the case remain
      reg_read(REG_DROP_COUNT, value);
      while (value == 16'h0 && data_sent[0] < (n_blocks - 10) * BLOCK_STRIDE)
        reg_read(REG_DROP_COUNT, value);
      note($sformatf("phase: engine 3 on again, %0d drops so far, %0d data words in", value, data_sent[0]));
      reg_write(REG_ENGINE_EN, 16'h00FF);
      reg_expect(REG_ENGINE_IDLE, 16'h0);
    end

    // Stop the lanes after the last block of the case and let the engines drain
    while (stop_index < 0)
      @(posedge core_clk);
    stall_watch = 1'b0;
    stop_cycle = cycle;
    note("phase: lanes stopped after the last block, draining");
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
    if (skipped == 0 && overrun)
      error("no block was dropped");
    if (skipped == 0 && !overrun)
      note("no block was dropped: seven engines fall behind the line only after about eight blocks each");
    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED | (value != 0 ? STATUS_DROPPED : 16'h0));
    reg_expect(REG_ENGINE_IDLE, overrun ? 16'h00C0 : 16'h0000);
    reg_write(REG_DROP_COUNT, 16'h0);
    reg_expect(REG_DROP_COUNT, 16'h0);
    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED);

    ter_due = data_sent[0] / TER_WORDS;
    if (ter_due > n_ter[0])
      ter_due = n_ter[0];
    if (ter_pos != ter_due)
      error($sformatf("%0d ter words out, %0d expected", ter_pos, ter_due));
  endtask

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
    reg_expect(REG_ENGINE_EN, 16'h00FF);
    reg_expect(REG_LMS_STEP, 16'h0001);
    reg_expect(REG_ENV_MID, 16'h0168);
    reg_expect(REG_RING_TARGET, 16'h00D8);
    reg_expect(REG_EST_CTRL, 16'h0005);
    reg_expect(REG_OFS, 16'h0000);
    reg_expect(REG_STATUS, status);
    reg_expect(REG_DROP_COUNT, 16'h0000);
    reg_expect(REG_ENGINE_IDLE, 16'h0000);
  endtask

  task automatic run_registers();
    logic [5:0] tag;
    logic [5:0] tag_busy;
    logic [1:0] status;
    logic [15:0] value;
    logic [5:0] unknown [4] = '{6'h09, 6'h10, 6'h20, 6'h3F};
    bring_up();

    // A core reset with one fclk held leaves that lane in reset until it runs
    note("phase: core reset with the fclk of lane 2 held low");
    lane_stopped[2] = 1'b1;
    repeat (8)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_poll(REG_STATUS, 16'hFFFF, 16'h0004, 20, value);
    repeat (4)
      @(negedge ring_clk);
    reg_expect(REG_STATUS, 16'h0004);
    lane_stopped[2] = 1'b0;
    reg_poll(REG_STATUS, 16'hFFFF, STATUS_ALIGNED, 40, value);
    note("lane 2 left reset once its fclk ran, and the lanes aligned again");

    note("phase: reset values");
    check_defaults(STATUS_ALIGNED);

    note("phase: every writable bit");
    check_rw(REG_ENGINE_EN, 16'h00FF, 16'h00FF);
    check_rw(REG_LMS_STEP, 16'h000F, 16'h0001);
    check_rw(REG_ENV_MID, 16'h0FFF, 16'h0168);
    check_rw(REG_RING_TARGET, 16'h0FFF, 16'h00D8);
    check_rw(REG_EST_CTRL, 16'h001F, 16'h0005);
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
    if (status != ST_DONE || value != 16'h00FF)
      error($sformatf("first request in flight: status %02b data %04h, expected 00 and 00ff", status, value));

    // Flits for other nodes, and responses, pass unchanged
    ring_pass({1'b0, 1'b0, 4'd5, 6'h03, 2'b00, 6'h2A, 16'hBEEF}, 1'b0);
    ring_pass({1'b1, 1'b1, RING_NODE, 6'h01, 2'b10, 6'h15, 16'h1357}, 1'b1);
    ring_pass({1'b0, 1'b1, 4'd15, 6'h3F, 2'b11, 6'h3F, 16'hFFFF}, 1'b1);
    repeat (4)
      @(posedge ring_clk);

    // A response waits for a slot that no passing flit takes
    ring_request(1'b0, REG_RING_TARGET, 16'h0, 1'b0, tag);
    for (int i = 0; i < 10; i++)
      ring_pass({1'b0, 1'b0, 4'd7, 6'(i), 2'b00, 6'(40 + i), 16'(i * 4919)}, 1'b1);
    ring_wait(tag, 1'b0, status, value);
    if (status != ST_DONE || value != 16'h00D8)
      error($sformatf("read among passing flits: status %02b data %04h, expected 00 and 00d8", status, value));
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
    reg_write(REG_ENV_MID, 16'h0168);
    check_defaults(STATUS_ALIGNED);

    // The registers left no trace on the data path
    start_traffic();
    wait_fec(0, n_fec[0] / 2);
    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED);
    wait_all(0);
    check_no_drop();
  endtask

  // Run selection

  initial begin : watchdog
    real limit_ns;
    wait (setup_done);
    limit_ns = 20000.0 + 1.2 * real'(n_adc[0] + n_adc[1]);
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

    case (test_name)
      "workload", "ring_reset", "registers":
        case_name = "workload";
      "core_reset_short", "core_reset_long", "ring_in_core_reset": begin
        case_name = "core_reset";
        uses_seg1 = 1'b1;
      end
      "offset_pos", "offset_neg", "offset_drift":
        case_name = test_name;
      "engine_off", "overrun": begin
        case_name = test_name;
        uses_blocks = 1'b1;
      end
      default:
        fatal($sformatf("unknown test %s", test_name));
    endcase

    core_period_ps = core_period_ns * 1000.0;
    seed_clocks(seed);
    note($sformatf("run %s on case %s, core_clk %.4f ns, seed %0d", test_name, case_name, core_period_ns, seed));
    note($sformatf("fclk rise at %0d ps, lane skew %0d/%0d/%0d/%0d ps, ring_clk rise at %0d ps, core_clk rise at %0d ps",
                   fclk_t0_ps, skew_ps[0], skew_ps[1], skew_ps[2], skew_ps[3], ring_t0_ps, core_t0_ps));
    load_case();

    // Clear the bench's own tables, which a gate-level start fills at random
    for (int i = 0; i < MAX_ADC; i++) begin
      data_cycle0[i] = 0;
      data_cycle1[i] = 0;
    end
    for (int i = 0; i < MAX_BLOCKS; i++)
      block_first_cycle[i] = 0;
    for (int i = 0; i < 64; i++) begin
      tag_open[i] = 1'b0;
      tag_done[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++)
      stream_slot[i] = FILLER_WORD;
    setup_done = 1'b1;

    case (test_name)
      "workload": run_workload();
      "core_reset_short": run_core_reset(1, 150, 1'b0);
      "core_reset_long": run_core_reset(200, 210, 1'b0);
      "ring_in_core_reset": run_core_reset(1200, 270, 1'b1);
      "ring_reset": run_ring_reset();
      "offset_pos": run_offset(0.12, 0.12, 0.005);
      "offset_neg": run_offset(-0.12, -0.12, 0.005);
      "offset_drift": run_offset(0.12, -0.12, 0.015);
      "engine_off": run_drops(1'b0);
      "overrun": run_drops(1'b1);
      "registers": run_registers();
      default: ;
    endcase
    finish_run();
  end

endmodule
