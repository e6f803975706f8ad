// Four-state reset check of foulard_hdm

`timescale 1ns/1ps

module reset_xcheck_tb #(
  parameter int ENGINES = 4
);

  // Clock periods and phases, in ns
  localparam real CORE_PERIOD = 0.7407;
  localparam real FCLK_PERIOD = 0.8 * 8 / ENGINES;
  localparam real RING_PERIOD = 10.0;
  localparam real CORE_START = 0.21;
  localparam real RING_START = 3.7;
  localparam real FCLK_START [4] = '{0.05, 0.47, 0.96, 1.31};

  // Run lengths
  localparam int CORE_RESET_CYCLES = 240;
  localparam int RING_RESET_CYCLES = 6;
  localparam int CORE_SETTLE_CYCLES = 8;
  localparam int RING_SETTLE_CYCLES = 2;
  localparam int TRAINING_PERIODS = 12;
  localparam int FEC_WORDS = 120;
  localparam int RING_TIMEOUT = 40;
  localparam int POLL_LIMIT = 200;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int MAX_ERRORS = 10;

  // Ring flit fields
  localparam logic [3:0] RING_NODE = 4'd0;
  localparam logic [5:0] REG_STATUS = 6'h06;
  localparam logic [5:0] REG_LAST = 6'h08;
  localparam logic [15:0] LANE_RESET = 16'h000F;
  localparam logic [15:0] ALIGNED = 16'h0010;
  localparam logic [15:0] STARTED = 16'h0020;

  // Lane words
  localparam logic [95:0] MARKER = {16{6'h1F}};
  localparam logic [95:0] FILLER = {16{6'h20}};

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] fclk = 4'b0000;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [35:0] ring_in_flit = '0;
  logic [95:0] adc_data [4];
  logic [15:0] ter_word;
  logic ter_valid;
  logic [63:0] fec_data;
  logic fec_valid;
  logic ring_out_valid;
  logic [35:0] ring_out_flit;
  logic [31:0] scan_out;

  // Checker state
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  bit core_in_reset = 1'b1;
  bit stream_go = 1'b0;
  int errors = 0;
  int core_cycle = 0;
  int core_cycles_checked = 0;
  int ring_cycles_checked = 0;
  int fec_words = 0;
  int ter_words = 0;
  int responses = 0;
  logic [5:0] next_tag = 6'd1;

  // The netlist has its engine count built in
`ifdef GATE_NETLIST
  foulard_hdm dut (
`else
  foulard_hdm #(
    .ENGINES (ENGINES)
  ) dut (
`endif
    .fclk0          (fclk[0]),
    .fclk1          (fclk[1]),
    .fclk2          (fclk[2]),
    .fclk3          (fclk[3]),
    .adc0_data      (adc_data[0]),
    .adc1_data      (adc_data[1]),
    .adc2_data      (adc_data[2]),
    .adc3_data      (adc_data[3]),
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

  // Report a failure, and end the run after the first few
  function automatic void fail(input string text);
    errors++;
    $display("reset_xcheck: %0.3f ns: FAIL %s", $realtime, text);
    $error("reset_xcheck: %s", text);
    if (errors >= MAX_ERRORS) begin
      $display("RESET XCHECK FAIL, stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Drive the clocks
  initial begin
    #(CORE_START);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [31:0] noise = 32'h1234_5678 + 32'(k) * 32'h0101_0101;
    int word = 0;
    bit started = 1'b0;

    initial begin
      #(FCLK_START[k]);
      forever begin
        fclk[k] = 1'b1;
        #(FCLK_PERIOD / 2);
        fclk[k] = 1'b0;
        #(FCLK_PERIOD / 2);
      end
    end

    // Send zeros until the host starts the stream, then training, then noise
    // The words change at the falling edge, in the middle of the eye.
    initial begin
      adc_data[k] = '0;
      forever begin
        @(negedge fclk[k]);
        if (stream_go) begin
          started = 1'b1;
        end
        if (!started) begin
          adc_data[k] = '0;
        end else if (word < 8 * TRAINING_PERIODS) begin
          adc_data[k] = (word % 8 == 0) ? MARKER : FILLER;
          word++;
        end else begin
          for (int i = 0; i < 16; i++) begin
            noise = noise ^ (noise << 13);
            noise = noise ^ (noise >> 17);
            noise = noise ^ (noise << 5);
            adc_data[k][6*i +: 6] = 6'(noise % 40) - 6'd20;
          end
        end
      end
    end
  end

  // Count the core cycles
  always @(posedge core_clk) begin
    core_cycle++;
  end

  // Check the core outputs at every falling edge once the reset has acted
  always @(negedge core_clk) begin
    if (core_armed) begin
      core_cycles_checked++;
      if ($isunknown(fec_valid)) begin
        fail("fec_valid is unknown");
      end
      if ($isunknown(ter_valid)) begin
        fail("ter_valid is unknown");
      end
      if (core_in_reset && (fec_valid !== 1'b0 || ter_valid !== 1'b0)) begin
        fail($sformatf("fec_valid %b, ter_valid %b during the core reset", fec_valid, ter_valid));
      end
      if (fec_valid === 1'b1) begin
        fec_words++;
        if ($isunknown(fec_data)) begin
          fail($sformatf("fec_data %h has unknown bits while fec_valid is high", fec_data));
        end
      end
      if (ter_valid === 1'b1) begin
        ter_words++;
        if ($isunknown(ter_word)) begin
          fail($sformatf("ter_word %h has unknown bits while ter_valid is high", ter_word));
        end
      end
    end
  end

  // Check the ring outputs at every falling edge of the ring clock
  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_cycles_checked++;
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_flit)) begin
        fail($sformatf("ring_out_flit %h has unknown bits while ring_out_valid is high", ring_out_flit));
      end
    end
  end

  // Read a register over the ring and return its data and status
  task automatic ring_read(input logic [5:0] address, output logic [15:0] data, output logic [1:0] status);
    logic [5:0] tag;
    bit answered;

    tag = next_tag;
    next_tag = next_tag + 6'd1;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_flit = {1'b0, 1'b0, RING_NODE, address, 2'b00, tag, 16'h0000};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_flit = '0;

    answered = 1'b0;
    data = 'x;
    status = 'x;
    for (int cycle = 0; cycle < RING_TIMEOUT && !answered; cycle++) begin
      if (ring_out_valid === 1'b1 && ring_out_flit[35] === 1'b1 && ring_out_flit[21:16] === tag) begin
        answered = 1'b1;
        responses++;
        data = ring_out_flit[15:0];
        status = ring_out_flit[23:22];
        if ($isunknown(ring_out_flit)) begin
          fail($sformatf("response to a read of 0x%02h is %h", address, ring_out_flit));
        end
      end else begin
        @(negedge ring_clk);
      end
    end
    if (!answered) begin
      fail($sformatf("no response to a read of 0x%02h within %0d ring cycles", address, RING_TIMEOUT));
    end
  endtask

  // Read STATUS until every bit of the mask is as wanted
  task automatic poll_status(input logic [15:0] mask, input logic [15:0] wanted, input string what);
    logic [15:0] data;
    logic [1:0] status;

    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      ring_read(REG_STATUS, data, status);
      if (status === 2'b00 && (data & mask) === wanted) begin
        $display("reset_xcheck: %0.3f ns: STATUS 0x%04h, %s", $realtime, data, what);
        return;
      end
    end
    fail($sformatf("STATUS 0x%04h (status %b) after %0d reads, waiting for %s", data, status, POLL_LIMIT, what));
  endtask

  // Hold both resets, release them and run traffic
  initial begin
    logic [15:0] data;
    logic [1:0] status;

    $display("reset_xcheck: ENGINES %0d, core %0.4f ns, lanes %0.4f ns, ring %0.1f ns", ENGINES, CORE_PERIOD,
             FCLK_PERIOD, RING_PERIOD);

    // See that the outputs start unknown
    #(CORE_START / 2);
    if (!$isunknown(fec_valid) || !$isunknown(ring_out_valid)) begin
      fail($sformatf("fec_valid %b and ring_out_valid %b are known before any clock edge", fec_valid, ring_out_valid));
    end

    // Let the reset act
    fork
      begin
        repeat (CORE_SETTLE_CYCLES) @(posedge core_clk);
        core_armed = 1'b1;
        $display("reset_xcheck: %0.3f ns: checking the core outputs", $realtime);
      end
      begin
        repeat (RING_SETTLE_CYCLES) @(posedge ring_clk);
        ring_armed = 1'b1;
        $display("reset_xcheck: %0.3f ns: checking the ring outputs", $realtime);
      end
    join

    // Release the ring reset first, then the core reset
    while ($realtime < RING_RESET_CYCLES * RING_PERIOD) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("reset_xcheck: %0.3f ns: ring reset released", $realtime);

    // Read STATUS while the core is still in reset
    ring_read(REG_STATUS, data, status);
    $display("reset_xcheck: %0.3f ns: STATUS read during the core reset, status %b", $realtime, status);

    while ($realtime < CORE_RESET_CYCLES * CORE_PERIOD) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    $display("reset_xcheck: %0.3f ns: core reset released after %0d cycles", $realtime, core_cycle);

    // Wait for the lanes, then read every register
    poll_status(LANE_RESET, 16'h0000, "lanes out of reset");
    for (int address = 0; address <= REG_LAST; address++) begin
      ring_read(6'(address), data, status);
      $display("reset_xcheck: register 0x%02h reads 0x%04h, status %b", address, data, status);
    end

    // Train the lanes and run data
    stream_go = 1'b1;
    poll_status(ALIGNED | STARTED, ALIGNED | STARTED, "lanes aligned and data started");
    while (fec_words < FEC_WORDS && $realtime < WATCHDOG_NS) begin
      @(posedge core_clk);
    end
    if (fec_words < FEC_WORDS) begin
      fail($sformatf("only %0d soft-symbol words by %0.0f ns", fec_words, WATCHDOG_NS));
    end
    ring_read(REG_STATUS, data, status);

    $display("reset_xcheck: %0.0f ns: core outputs checked over %0d cycles, %0d fec words, %0d ter words", $realtime,
             core_cycles_checked, fec_words, ter_words);
    $display("reset_xcheck: ring outputs checked over %0d cycles, %0d responses", ring_cycles_checked, responses);
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS + 2000.0);
    fail("watchdog");
    $display("RESET XCHECK FAIL, watchdog");
    $finish;
  end

endmodule
