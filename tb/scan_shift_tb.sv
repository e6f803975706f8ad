// Scan shift through every chain of the placed foulard_hdm

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int LANE_CHAINS = 4;
  localparam int RING_CHAIN = 4;
  localparam int DOMAINS = 6;
  localparam int RING_DOMAIN = 4;
  localparam int CORE_DOMAIN = 5;
  localparam int CHECKED_BITS = 100;
  localparam real PERIOD = 10.0;

  logic [DOMAINS-1:0] clock = '0;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // Unused outputs
  logic [15:0] ter_word;
  logic ter_valid;
  logic [63:0] fec_data;
  logic fec_valid;
  logic ring_out_valid;
  logic [35:0] ring_out_flit;

  logic [31:0] length [CHAINS];
  int shifts [DOMAINS];
  int rises [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];

  foulard_hdm dut (
    .fclk0          (clock[0]),
    .fclk1          (clock[1]),
    .fclk2          (clock[2]),
    .fclk3          (clock[3]),
    .adc0_data      (96'h0),
    .adc1_data      (96'h0),
    .adc2_data      (96'h0),
    .adc3_data      (96'h0),
    .ter_word       (ter_word),
    .ter_valid      (ter_valid),
    .fec_data       (fec_data),
    .fec_valid      (fec_valid),
    .core_clk       (clock[CORE_DOMAIN]),
    .core_rst_n     (1'b1),
    .ring_clk       (clock[RING_DOMAIN]),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_flit   (36'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Give bit k of a chain's pattern, a hash so that a shifted copy does not match
  function automatic logic pattern(input int chain, input int k);
    logic [31:0] v;
    v = (32'(chain) << 16) ^ 32'(k) ^ 32'h5A5A_0000;
    v = v ^ (v >> 16);
    v = v * 32'h85EB_CA6B;
    v = v ^ (v >> 13);
    v = v * 32'hC2B2_AE35;
    v = v ^ (v >> 16);
    return v[0];
  endfunction

  function automatic int domain_of(input int chain);
    if (chain < LANE_CHAINS) begin
      return chain;
    end
    return (chain == RING_CHAIN) ? RING_DOMAIN : CORE_DOMAIN;
  endfunction

  function automatic string clock_name(input int domain);
    if (domain < LANE_CHAINS) begin
      return $sformatf("fclk%0d", domain);
    end
    return (domain == RING_DOMAIN) ? "ring_clk" : "core_clk";
  endfunction

  // Shift each chain on its own clock and compare at the falling edge
  // The flops start unknown, so scan_out must stay unknown until exactly length shifts have
  // passed, and then give the pattern, inverted once for every flop.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    localparam int DOMAIN = (c < LANE_CHAINS) ? c : (c == RING_CHAIN) ? RING_DOMAIN : CORE_DOMAIN;

    initial begin
      rises[c] = 0;
      checked[c] = 0;
      wrong[c] = 0;
      early[c] = 0;
      scan_in[c] = pattern(c, 0);
    end

    always @(posedge clock[DOMAIN]) begin
      rises[c]++;
    end

    always @(negedge clock[DOMAIN]) begin
      logic expected;

      if (rises[c] < length[c]) begin
        if (!$isunknown(scan_out[c])) begin
          early[c]++;
          if (early[c] == 1) begin
            $display("scan_shift: chain %0d gives %b after %0d shifts, before its first bit can arrive", c,
                     scan_out[c], rises[c]);
          end
        end
      end else begin
        expected = pattern(c, rises[c] - length[c]) ^ length[c][0];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          wrong[c]++;
          if (wrong[c] == 1) begin
            $display("scan_shift: chain %0d gives %b after %0d shifts, expected %b", c, scan_out[c], rises[c],
                     expected);
          end
        end
      end
      scan_in[c] = pattern(c, rises[c]);
    end
  end

  initial begin
    string table_file;
    int failed;

    // Read the chain lengths and size each domain's shift
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift: give the chain table as +chains=FILE");
    end
    $readmemh(table_file, length);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      shifts[domain] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0) begin
        $fatal(1, "scan_shift: no length for chain %0d in %s", chain, table_file);
      end
      if (length[chain] + CHECKED_BITS > shifts[domain_of(chain)]) begin
        shifts[domain_of(chain)] = length[chain] + CHECKED_BITS;
      end
    end

    // Shift one domain at a time with every other clock stopped
    // A flop on another domain's clock then holds still and breaks its chain.
    #(PERIOD);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      $display("scan_shift: %0.0f ns: %0d shifts on %s, the other clocks stopped", $realtime, shifts[domain],
               clock_name(domain));
      repeat (shifts[domain]) begin
        #(PERIOD / 2);
        clock[domain] = 1'b1;
        #(PERIOD / 2);
        clock[domain] = 1'b0;
      end
    end
    #(PERIOD);

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;

      verdict = "ok";
      if (wrong[chain] > 0 || early[chain] > 0 || checked[chain] < CHECKED_BITS) begin
        verdict = "FAIL";
        failed++;
      end
      $display("scan_shift: chain %2d on %8s length %4d: %0d bits checked, %0d wrong, %0d early, %s", chain,
               clock_name(domain_of(chain)), length[chain], checked[chain], wrong[chain], early[chain], verdict);
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL, %0d chains", failed);
    end
    $finish;
  end

endmodule
