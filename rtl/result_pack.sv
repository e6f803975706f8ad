// Soft-symbol packing and residual sum

module result_pack (
  input  logic               clk,
  input  logic               rst,
  input  logic [7:0]         soft_symbol,
  input  logic signed [7:0]  residual,
  input  logic               emit,
  input  logic               emit_first,
  input  logic               emit_last,
  input  logic               bank,
  input  logic [1:0][7:0]    bank_tag,
  input  logic [1:0]         bank_reference,
  output logic               result_write,
  output logic [6:0]         result_address,
  output logic [63:0]        result_data,
  output logic               sum_valid,
  output logic [7:0]         sum_tag,
  output logic signed [16:0] sum_value,
  input  logic               sum_ack
);

  logic               slot_q;
  logic               reference_q;
  logic [7:0]         tag_q;
  logic [8:0]         count_q;
  logic [8:0]         count;
  logic signed [16:0] running;
  logic signed [16:0] total;

  // Take the block's slot, tag and reference flag at its first emitted symbol
  always_ff @(posedge clk) begin
    if (emit_first) begin
      slot_q <= bank;
      reference_q <= bank_reference[bank];
      tag_q <= bank_tag[bank];
    end
  end

  // Count the emitted bytes, eight to a result word
  assign count = emit_first ? 9'd0 : count_q;

  always_ff @(posedge clk) begin
    if (emit) begin
      count_q <= count + 9'd1;
      result_data <= {soft_symbol, result_data[63:8]};
    end
  end

  // Write each word as its eighth byte arrives
  always_ff @(posedge clk) begin
    result_write <= emit & (count[2:0] == 3'd7) & ~rst;
    result_address <= {slot_q, count[8:3]};
  end

  // Sum the residuals of the emitted symbols
  assign total = (emit_first ? 17'sd0 : running) + 17'(residual);

  always_ff @(posedge clk) begin
    if (emit) begin
      running <= total;
    end
  end

  // Hand the sum of a reference block to the estimator
  always_ff @(posedge clk) begin
    if (emit_last) begin
      sum_tag <= tag_q;
      sum_value <= total;
    end
  end

  always_ff @(posedge clk) begin
    sum_valid <= ~rst & ((sum_valid & ~sum_ack) | (emit_last & reference_q));
  end

endmodule
