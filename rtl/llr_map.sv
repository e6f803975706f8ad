// Offset subtraction and LLR map

module llr_map (
  input  logic               clk,
  input  logic [9:0]         angle,
  input  logic [9:0]         block_offset,
  input  logic [1:0]         ring_llr,
  output logic [7:0]         soft_symbol,
  output logic signed [7:0]  residual
);

  logic [9:0]        phase_q;
  logic [1:0]        ring_q;
  logic [2:0]        pair_low;
  logic [2:0]        pair_high;

  // Remove the offset
  always_ff @(posedge clk) begin
    phase_q <= angle - block_offset;
    ring_q <= ring_llr;
  end

  // Map the phase to the two pair LLRs and pack the soft symbol
  assign pair_low = pair_llr(phase_q + 10'd128);
  assign pair_high = pair_llr(phase_q - 10'd128);

  always_ff @(posedge clk) begin
    soft_symbol <= {ring_q, pair_high, pair_low};
    residual <= signed'(phase_q[7:0]);
  end

  function automatic logic [2:0] pair_llr(input logic [9:0] phase);
    logic signed [10:0] offset;
    logic signed [10:0] magnitude;
    logic signed [10:0] triangle;
    logic signed [5:0]  scaled;
    offset = 11'(signed'(phase));
    magnitude = offset < 0 ? -offset : offset;
    triangle = 11'sd256 - magnitude;
    scaled = 6'(triangle >>> 5);
    if (scaled > 6'sd3) begin
      return 3'b011;
    end
    if (scaled < -6'sd4) begin
      return 3'b100;
    end
    return scaled[2:0];
  endfunction

endmodule
