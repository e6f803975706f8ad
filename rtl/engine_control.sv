// Engine bank reader and symbol stream

module engine_control (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   bank_complete,
  output logic         read_issue,
  output logic         read_bank,
  output logic [6:0]   read_part,
  output logic         read_capture,
  output logic         capture_bank,
  output logic         capture_half,
  input  logic [191:0] read_word,
  output logic [47:0]  symbol,
  output logic         symbol_first,
  output logic         symbol_bank,
  output logic         decision_first,
  output logic         decision_second,
  output logic         adapt,
  output logic         emit,
  output logic         emit_first,
  output logic         emit_last
);

  logic       block_open;
  logic       read_request;
  logic       request_bank;
  logic [6:0] request_part;
  logic [6:0] capture_part;
  logic       word_valid;
  logic [1:0] word_count;
  logic [6:0] word_part;
  logic       word_bank;
  logic [8:0] arrival;

  // Read the low macro of a bank word, then the high one, four symbols each.
  // Issue the next half word when the current one is nearly used up.
  assign read_issue = (block_open | bank_complete[read_bank])
                    & ~read_request
                    & ~read_capture
                    & (~word_valid | (word_count != 2'd0));

  // Walk the bank addresses, then move to the other bank
  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 1'b0;
      read_bank <= 1'b0;
      read_part <= 7'd0;
    end else if (read_issue) begin
      block_open <= (read_part != 7'd127);
      read_bank <= read_bank ^ (read_part == 7'd127);
      read_part <= read_part + 7'd1;
    end
  end

  // Follow each read to the cycle its data is captured
  always_ff @(posedge clk) begin
    read_request <= read_issue & ~rst;
    read_capture <= read_request & ~rst;
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      request_bank <= read_bank;
      request_part <= read_part;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      capture_bank <= request_bank;
      capture_part <= request_part;
    end
  end

  assign capture_half = capture_part[0];

  // Step through the four symbols of the captured half word
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_capture | (word_valid & (word_count != 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      word_count <= 2'd0;
      word_part <= capture_part;
      word_bank <= capture_bank;
    end else begin
      word_count <= word_count + 2'd1;
    end
  end

  assign arrival = {word_part, word_count};

  // Register the arriving symbol
  always_ff @(posedge clk) begin
    symbol <= read_word[48*word_count +: 48];
    symbol_bank <= word_bank;
  end

  // Flag the arrival and the symbol one behind it, whose FFE output it completes
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_first <= 1'b0;
      decision_first <= 1'b0;
      decision_second <= 1'b0;
      adapt <= 1'b0;
      emit <= 1'b0;
      emit_first <= 1'b0;
      emit_last <= 1'b0;
    end else begin
      symbol_first <= word_valid & (arrival == 9'd0);
      decision_first <= word_valid & (arrival == 9'd1);
      decision_second <= word_valid & (arrival == 9'd2);
      adapt <= word_valid & (arrival >= 9'd32) & (arrival <= 9'd503);
      emit <= word_valid & (arrival >= 9'd32);
      emit_first <= word_valid & (arrival == 9'd32);
      emit_last <= word_valid & (arrival == 9'd511);
    end
  end

endmodule
