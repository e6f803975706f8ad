// Block sequencer

module block_sequencer #(
  parameter int ENGINES = 8
) (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         symbol_valid,
  input  logic [383:0] symbol_data,
  input  logic [7:0]   engine_en,
  input  logic [15:0]  bank_busy,
  input  logic [15:0]  slot_busy,
  output logic         blk_event,
  output logic [7:0]   blk_num,
  input  logic [9:0]   ofs_block,
  output logic [383:0] bus_data,
  output logic [7:0]   bus_we,
  output logic [55:0]  bus_addr,
  output logic [7:0]   bus_tag,
  output logic         bus_ref,
  output logic [9:0]   bus_ofs,
  output logic         desc_valid,
  output logic [2:0]   desc_engine,
  output logic         desc_slot,
  output logic         desc_dropped,
  output logic         drop_pulse
);

  localparam logic [7:0] PRESENT = 8'((9'd1 << ENGINES) - 9'd1);
  localparam logic [5:0] LAST_POSITION = 6'd59;
  localparam logic [5:0] SHARED_WORDS = 6'd4;
  localparam logic [5:0] OVERLAP_BASE = 6'd60;

  logic rst;

  // position in the stream
  logic [5:0] position;
  logic block_start;
  logic [7:0] block_number;
  logic first_word;

  // engine state
  logic [2:0] last_engine;
  logic [7:0] next_bank;
  logic [7:0] engine_free;

  // decision at the first word
  logic [7:0] enabled;
  logic [15:0] enabled_twice;
  logic [15:0] candidates;
  logic [7:0] chosen;
  logic [2:0] chosen_engine;
  logic any_enabled;
  logic [7:0] lowest;
  logic [7:0] second_lowest;
  logic filling;
  logic accept;
  logic reference;

  // registered decision
  logic decided_any;
  logic [7:0] decided_chosen;
  logic decided_accept;
  logic decided_reference;

  // blocks on the bus
  logic [2:0] current_engine;
  logic current_bank;
  logic current_accepted;
  logic [2:0] previous_engine;
  logic previous_bank;
  logic previous_accepted;
  logic [2:0] word_engine;
  logic word_bank;
  logic word_accepted;
  logic [2:0] shared_engine;
  logic shared_bank;
  logic shared_accepted;

  // pipeline
  logic [383:0] word_decided;
  logic valid_decided;
  logic first_decided;
  logic [5:0] position_decided;
  logic [7:0] number_decided;
  logic [383:0] word_staged;
  logic [7:0] we_staged;
  logic [55:0] addr_staged;
  logic [7:0] tag_staged;
  logic ref_staged;
  logic [7:0] write_enable;
  logic [55:0] write_address;

  // stage the core reset
  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // count words within the block
  assign first_word = symbol_valid && block_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      block_start <= 1'b1;
      block_number <= '0;
    end else if (symbol_valid) begin
      block_start <= (position == LAST_POSITION);
      if (position == LAST_POSITION) begin
        position <= '0;
        block_number <= block_number + 8'd1;
      end else begin
        position <= position + 6'd1;
      end
    end
  end

  // find the next enabled engine after the last choice
  assign enabled = engine_en & PRESENT;
  assign any_enabled = |enabled;
  assign enabled_twice = {enabled, enabled};
  assign candidates = enabled_twice & ~((16'd2 << last_engine) - 16'd1);

  always_comb begin
    chosen = 8'd0;
    chosen_engine = 3'd0;
    for (int i = 15; i >= 0; i--) begin
      if (candidates[i]) begin
        chosen = 8'd1 << (i % 8);
        chosen_engine = 3'(i % 8);
      end
    end
  end

  // pick the two lowest enabled engines for reference
  assign lowest = enabled & (~enabled + 8'd1);
  assign second_lowest = (enabled & ~lowest) & (~(enabled & ~lowest) + 8'd1);

  // accept only into a free bank and slot, and never into the engine still filling
  assign filling = current_accepted && (current_engine == chosen_engine);
  assign accept = any_enabled && (|(chosen & engine_free)) && !filling;
  assign reference = accept && (|(chosen & (lowest | second_lowest)));

  // register whether each engine's next bank and slot are free
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      engine_free[e] <= !bank_busy[2*e + int'(next_bank[e])] && !slot_busy[2*e + int'(next_bank[e])];
    end
  end

  // Register the decision every cycle and update the engine state one cycle
  // later, so that the first-word strobe drives no wide enable. The next
  // decision is at least 60 words away.
  always_ff @(posedge clk) begin
    decided_any <= any_enabled;
    decided_chosen <= chosen;
    decided_accept <= accept;
    decided_reference <= reference;
  end

  // announce the block to the estimator and the merger
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_event <= 1'b0;
      desc_valid <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      blk_event <= first_word;
      desc_valid <= first_word;
      drop_pulse <= first_word && !accept;
    end
  end

  always_ff @(posedge clk) begin
    desc_engine <= chosen_engine;
    desc_slot <= next_bank[chosen_engine];
    desc_dropped <= !accept;
  end

  assign blk_num = number_decided;

  // advance the engine state after the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      last_engine <= 3'd7;
      next_bank <= '0;
      current_engine <= '0;
      current_bank <= 1'b0;
      current_accepted <= 1'b0;
      previous_engine <= '0;
      previous_bank <= 1'b0;
      previous_accepted <= 1'b0;
    end else if (first_decided) begin
      if (decided_any) begin
        last_engine <= desc_engine;
      end
      if (decided_accept) begin
        next_bank <= next_bank ^ decided_chosen;
      end
      current_engine <= desc_engine;
      current_bank <= desc_slot;
      current_accepted <= decided_accept;
      previous_engine <= current_engine;
      previous_bank <= current_bank;
      previous_accepted <= current_accepted;
    end
  end

  // hold the word while the decision registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_decided <= 1'b0;
    end else begin
      valid_decided <= symbol_valid;
    end
  end

  // Reset the first-word flag, since a decision taken in the reset cycle
  // would otherwise update the engine state in the cycle after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_decided <= 1'b0;
    end else begin
      first_decided <= first_word;
    end
  end

  always_ff @(posedge clk) begin
    word_decided <= symbol_data;
    position_decided <= position;
    number_decided <= block_number;
  end

  // take the new decision for the first word of a block
  assign word_engine = first_decided ? desc_engine : current_engine;
  assign word_bank = first_decided ? desc_slot : current_bank;
  assign word_accepted = first_decided ? decided_accept : current_accepted;
  assign shared_engine = first_decided ? current_engine : previous_engine;
  assign shared_bank = first_decided ? current_bank : previous_bank;
  assign shared_accepted = first_decided ? current_accepted : previous_accepted;

  // address the block and, for the shared words, the previous block
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      if (valid_decided && shared_accepted && (shared_engine == 3'(e)) && (position_decided < SHARED_WORDS)) begin
        write_enable[e] = 1'b1;
        write_address[7*e +: 7] = {shared_bank, OVERLAP_BASE + position_decided};
      end else begin
        write_enable[e] = valid_decided && word_accepted && (word_engine == 3'(e));
        write_address[7*e +: 7] = {word_bank, position_decided};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      we_staged <= '0;
    end else begin
      we_staged <= write_enable & PRESENT;
    end
  end

  always_ff @(posedge clk) begin
    word_staged <= word_decided;
    addr_staged <= write_address;
    tag_staged <= number_decided;
    ref_staged <= first_decided && decided_reference;
  end

  // drive the bus, taking the offset that the estimator published meanwhile
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_we <= '0;
    end else begin
      bus_we <= we_staged;
    end
  end

  always_ff @(posedge clk) begin
    bus_data <= word_staged;
    bus_addr <= addr_staged;
    bus_tag <= tag_staged;
    bus_ref <= ref_staged;
    bus_ofs <= ofs_block;
  end

endmodule
