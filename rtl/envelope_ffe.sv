// Envelope and seven-tap envelope FFE

module envelope_ffe (
  input  logic                    clk,
  input  logic [47:0]             symbol,
  input  logic                    symbol_first,
  input  logic [11:0]             env_mid,
  input  logic [6:0][9:0]         taps,
  output logic [1:0]              envelope_sign,
  output logic signed [11:0]      equalized
);

  logic [7:0][10:0]         square;
  logic [7:0][10:0]         square_q;
  logic                     first_q;
  logic [1:0][12:0]         envelope;
  logic [1:0][9:0]          envelope_q;
  logic [4:0][9:0]          history;
  logic [6:0][9:0]          window;
  logic signed [15:0]       product_low [7];
  logic signed [15:0]       product_high [7];
  logic signed [15:0]       product_low_q [7];
  logic signed [15:0]       product_high_q [7];
  logic signed [17:0]       sum_low;
  logic signed [17:0]       sum_high;
  logic signed [17:0]       sum_low_q;
  logic signed [17:0]       sum_high_q;
  logic signed [22:0]       accumulator;
  logic signed [14:0]       scaled;

  // Square the eight sample fields
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      square[f] = 11'(unsigned'(32'(signed'(symbol[6*f +: 6])) * 32'(signed'(symbol[6*f +: 6]))));
    end
  end

  always_ff @(posedge clk) begin
    square_q <= square;
    first_q <= symbol_first;
  end

  // Sum the envelope of each half-symbol sample and centre it
  assign envelope[0] = 13'(square_q[0]) + 13'(square_q[1]) + 13'(square_q[4]) + 13'(square_q[5]);
  assign envelope[1] = 13'(square_q[2]) + 13'(square_q[3]) + 13'(square_q[6]) + 13'(square_q[7]);

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      envelope_q[t] <= saturate_envelope(14'(envelope[t]) - 14'(env_mid));
    end
  end

  // Shift the history by one symbol, cleared when a block starts
  always_ff @(posedge clk) begin
    if (first_q) begin
      history <= '0;
    end else begin
      history <= {envelope_q, history[4:2]};
    end
  end

  assign window = {envelope_q, history};
  assign envelope_sign = {envelope_q[1][9], envelope_q[0][9]};

  // Multiply each tap by the low and high halves of its sample
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      product_low[i] = 16'(signed'(taps[i])) * 16'(signed'({1'b0, window[i][4:0]}));
      product_high[i] = 16'(signed'(taps[i])) * 16'(signed'(window[i][9:5]));
    end
  end

  always_ff @(posedge clk) begin
    product_low_q <= product_low;
    product_high_q <= product_high;
  end

  // Add the partial products of all taps
  always_comb begin
    sum_low = '0;
    sum_high = '0;
    for (int i = 0; i < 7; i++) begin
      sum_low = sum_low + 18'(product_low_q[i]);
      sum_high = sum_high + 18'(product_high_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    sum_low_q <= sum_low;
    sum_high_q <= sum_high;
  end

  // Join the halves, scale and clamp to twelve bits
  assign accumulator = 23'(sum_low_q) + (23'(sum_high_q) <<< 5);
  assign scaled = 15'(accumulator >>> 8);

  always_ff @(posedge clk) begin
    if (scaled > 15'sd2047) begin
      equalized <= 12'sd2047;
    end else if (scaled < -15'sd2048) begin
      equalized <= -12'sd2048;
    end else begin
      equalized <= scaled[11:0];
    end
  end

  function automatic logic [9:0] saturate_envelope(input logic signed [13:0] value);
    if (value > 14'sd511) begin
      return 10'h1ff;
    end
    if (value < -14'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

endmodule
