// Downconverter and Gardner timing error

module downconverter (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         word_valid,
  input  logic [383:0] word_data,
  output logic         symbol_valid,
  output logic [383:0] symbol_data,
  output logic         ter_valid,
  output logic [15:0]  ter_word
);

  logic rst;

  // input samples
  logic signed [5:0] sample [2][32];
  logic signed [5:0] even_extended [2][19];
  logic signed [5:0] odd_extended [2][16];
  logic signed [5:0] history_even [2][3];
  logic signed [5:0] history_odd [2][2];

  // filter terms
  logic signed [6:0] outer_difference [2][16];
  logic signed [6:0] inner_difference [2][16];
  logic signed [6:0] outer_difference_q [2][16];
  logic signed [6:0] inner_difference_q [2][16];
  logic signed [5:0] quadrature_q [2][16];
  logic mix_valid;

  // complex samples
  logic signed [5:0] in_phase [2][16];
  logic signed [5:0] in_phase_q [2][16];
  logic signed [5:0] quadrature_out_q [2][16];

  // Gardner detector
  logic signed [5:0] last_on_time [2][2];
  logic signed [5:0] last_middle [2][2];
  logic signed [6:0] gardner_difference [32];
  logic signed [5:0] gardner_middle [32];
  logic signed [6:0] gardner_difference_q [32];
  logic [2:0] booth_one_q [32];
  logic [2:0] booth_two_q [32];
  logic [2:0] booth_negative_q [32];
  logic gardner_valid;
  logic signed [11:0] product [32];
  logic signed [11:0] product_q [32];
  logic product_valid;
  logic signed [13:0] partial_sum [8];
  logic signed [13:0] partial_sum_q [8];
  logic partial_valid;
  logic signed [16:0] word_sum;
  logic signed [16:0] word_sum_q;
  logic word_sum_valid;
  logic signed [22:0] accumulator;
  logic accumulator_clear;
  logic accumulator_final;
  logic [5:0] word_count;

  function automatic logic signed [5:0] saturate_6(input logic signed [6:0] value);
    if (value > 7'sd31) begin
      return 6'sd31;
    end else if (value < -7'sd32) begin
      return -6'sd32;
    end else begin
      return value[5:0];
    end
  endfunction

  function automatic logic signed [5:0] half_band(input logic signed [6:0] outer, input logic signed [6:0] inner);
    logic signed [10:0] total;
    total = 11'(outer) + (11'(inner) <<< 3) + 11'(inner) + 11'sd8;
    return saturate_6(7'(total >>> 4));
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end else if (value < -17'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  // stage the core reset
  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // split the word into polarizations
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 32; i++) begin
        sample[p][i] = word_data[192*p + 6*i +: 6];
      end
    end
  end

  // extend the even and odd samples backwards into the previous word
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 3; k++) begin
        even_extended[p][k] = history_even[p][k];
      end
      for (int k = 3; k < 19; k++) begin
        even_extended[p][k] = sample[p][2*k - 6];
      end
      for (int k = 0; k < 2; k++) begin
        odd_extended[p][k] = history_odd[p][k];
      end
      for (int k = 2; k < 16; k++) begin
        odd_extended[p][k] = sample[p][2*k - 3];
      end
    end
  end

  // keep the tail of the word for the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 3; k++) begin
          history_even[p][k] <= '0;
        end
        for (int k = 0; k < 2; k++) begin
          history_odd[p][k] <= '0;
        end
      end
    end else if (word_valid) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 3; k++) begin
          history_even[p][k] <= sample[p][26 + 2*k];
        end
        for (int k = 0; k < 2; k++) begin
          history_odd[p][k] <= sample[p][29 + 2*k];
        end
      end
    end
  end

  // fold the fs/4 mix into the filter signs
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 16; j++) begin
        if (j % 2 == 0) begin
          outer_difference[p][j] = 7'(even_extended[p][j]) - 7'(even_extended[p][j + 3]);
          inner_difference[p][j] = 7'(even_extended[p][j + 1]) - 7'(even_extended[p][j + 2]);
        end else begin
          outer_difference[p][j] = 7'(even_extended[p][j + 3]) - 7'(even_extended[p][j]);
          inner_difference[p][j] = 7'(even_extended[p][j + 2]) - 7'(even_extended[p][j + 1]);
        end
      end
    end
  end

  // register the filter terms and the mixed odd samples
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 16; j++) begin
        outer_difference_q[p][j] <= outer_difference[p][j];
        inner_difference_q[p][j] <= inner_difference[p][j];
        if (j % 2 == 0) begin
          quadrature_q[p][j] <= saturate_6(-7'(odd_extended[p][j]));
        end else begin
          quadrature_q[p][j] <= odd_extended[p][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= word_valid;
    end
  end

  // finish the half-band filter
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 16; j++) begin
        in_phase[p][j] = half_band(outer_difference_q[p][j], inner_difference_q[p][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 16; j++) begin
        in_phase_q[p][j] <= in_phase[p][j];
        quadrature_out_q[p][j] <= quadrature_q[p][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= mix_valid;
    end
  end

  // pack two samples of both polarizations per symbol
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 2; p++) begin
        symbol_data[48*s + 24*p +: 6] = in_phase_q[p][2*s];
        symbol_data[48*s + 24*p + 6 +: 6] = quadrature_out_q[p][2*s];
        symbol_data[48*s + 24*p + 12 +: 6] = in_phase_q[p][2*s + 1];
        symbol_data[48*s + 24*p + 18 +: 6] = quadrature_out_q[p][2*s + 1];
      end
    end
  end

  // keep samples 14 and 15 for the first symbol of the next word
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < 2; c++) begin
          last_on_time[p][c] <= '0;
          last_middle[p][c] <= '0;
        end
      end
    end else if (symbol_valid) begin
      for (int p = 0; p < 2; p++) begin
        last_on_time[p][0] <= in_phase_q[p][14];
        last_on_time[p][1] <= quadrature_out_q[p][14];
        last_middle[p][0] <= in_phase_q[p][15];
        last_middle[p][1] <= quadrature_out_q[p][15];
      end
    end
  end

  // form the Gardner differences
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 2; p++) begin
        if (s == 0) begin
          gardner_difference[4*s + 2*p] = 7'(last_on_time[p][0]) - 7'(in_phase_q[p][0]);
          gardner_difference[4*s + 2*p + 1] = 7'(last_on_time[p][1]) - 7'(quadrature_out_q[p][0]);
          gardner_middle[4*s + 2*p] = last_middle[p][0];
          gardner_middle[4*s + 2*p + 1] = last_middle[p][1];
        end else begin
          gardner_difference[4*s + 2*p] = 7'(in_phase_q[p][2*s - 2]) - 7'(in_phase_q[p][2*s]);
          gardner_difference[4*s + 2*p + 1] = 7'(quadrature_out_q[p][2*s - 2]) - 7'(quadrature_out_q[p][2*s]);
          gardner_middle[4*s + 2*p] = in_phase_q[p][2*s - 1];
          gardner_middle[4*s + 2*p + 1] = quadrature_out_q[p][2*s - 1];
        end
      end
    end
  end

  // Recode the middle samples in radix 4 here, a stage ahead of the
  // multiply, so that the multiply stage only selects and adds three rows.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 32; g++) begin
      gardner_difference_q[g] <= gardner_difference[g];
      for (int i = 0; i < 3; i++) begin
        logic low;
        logic middle;
        logic high;
        low = (i == 0) ? 1'b0 : gardner_middle[g][2*i - 1];
        middle = gardner_middle[g][2*i];
        high = gardner_middle[g][2*i + 1];
        booth_one_q[g][i] <= middle ^ low;
        booth_two_q[g][i] <= (high && !middle && !low) || (!high && middle && low);
        booth_negative_q[g][i] <= high && !(middle && low);
      end
    end
  end

  // multiply by adding the three signed rows
  always_comb begin
    for (int g = 0; g < 32; g++) begin
      product[g] = '0;
      for (int i = 0; i < 3; i++) begin
        logic signed [11:0] selected;
        if (booth_two_q[g][i]) begin
          selected = 12'(gardner_difference_q[g]) <<< 1;
        end else if (booth_one_q[g][i]) begin
          selected = 12'(gardner_difference_q[g]);
        end else begin
          selected = '0;
        end
        product[g] = product[g] + ((selected ^ {12{booth_negative_q[g][i]}}) <<< (2*i)) + (12'(booth_negative_q[g][i]) <<< (2*i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 32; g++) begin
      product_q[g] <= product[g];
    end
  end

  // add the products in groups of four
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      partial_sum[group] = '0;
      for (int g = 0; g < 4; g++) begin
        partial_sum[group] = partial_sum[group] + 14'(product_q[4*group + g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      partial_sum_q[group] <= partial_sum[group];
    end
  end

  // add the groups
  always_comb begin
    word_sum = '0;
    for (int group = 0; group < 8; group++) begin
      word_sum = word_sum + 17'(partial_sum_q[group]);
    end
  end

  always_ff @(posedge clk) begin
    word_sum_q <= word_sum;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gardner_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      word_sum_valid <= 1'b0;
    end else begin
      gardner_valid <= symbol_valid;
      product_valid <= gardner_valid;
      partial_valid <= product_valid;
      word_sum_valid <= partial_valid;
    end
  end

  // accumulate 64 words
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
      accumulator_clear <= 1'b0;
      accumulator_final <= 1'b0;
      word_count <= '0;
    end else begin
      accumulator_final <= word_sum_valid && (word_count == 6'd63);
      if (word_sum_valid) begin
        accumulator <= (accumulator_clear ? 23'sd0 : accumulator) + 23'(word_sum_q);
        accumulator_clear <= (word_count == 6'd63);
        word_count <= word_count + 6'd1;
      end
    end
  end

  // publish the timing error
  always_ff @(posedge clk) begin
    if (rst) begin
      ter_valid <= 1'b0;
      ter_word <= '0;
    end else begin
      ter_valid <= accumulator_final;
      if (accumulator_final) begin
        ter_word <= saturate_16(accumulator[22:6]);
      end
    end
  end

endmodule
