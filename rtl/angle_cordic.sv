// Differential angle by vectoring CORDIC

module angle_cordic (
  input  logic        clk,
  input  logic [23:0] on_time,
  input  logic        symbol_first,
  output logic [9:0]  angle
);

  localparam int Stages = 5;

  // Exact bounds over every reachable input: x never goes negative and y
  // shrinks with each iteration, so the stage registers are cut to these widths.
  // After iteration 9 only x >>> 10 is used, so the last stage keeps just that.
  localparam int XWidth [Stages + 1] = '{15, 15, 16, 16, 16, 6};
  localparam int YWidth [Stages + 1] = '{15, 15, 13, 12, 10, 8};

  // Arctangent of 2^-i in 1/16384 of a turn
  localparam logic [11:0] ArcTangent [12] = '{
    12'd2048, 12'd1209, 12'd639, 12'd324, 12'd163, 12'd81,
    12'd41, 12'd20, 12'd10, 12'd5, 12'd3, 12'd1
  };

  logic [23:0]               previous;
  logic [23:0]               prior;
  logic signed [11:0]        product [8];
  logic signed [11:0]        product_q [8];
  logic signed [13:0]        real_part;
  logic signed [13:0]        imaginary_part;
  logic signed [13:0]        real_q;
  logic signed [13:0]        imaginary_q;
  logic signed [17:0]        x_in [Stages + 1];
  logic signed [17:0]        y_in [Stages + 1];
  logic signed [13:0]        z_in [Stages + 1];
  logic                      half_turn_q [Stages + 2];
  logic signed [17:0]        y_last;
  logic signed [13:0]        z_mid;
  logic signed [13:0]        z_final;
  logic signed [13:0]        z_final_q;
  logic [13:0]               turn;

  // Keep the on-time samples of the previous symbol, none before a block
  always_ff @(posedge clk) begin
    previous <= on_time;
  end

  assign prior = symbol_first ? 24'd0 : previous;

  // Multiply the on-time samples with those one symbol earlier
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      product[4*p + 0] = field(on_time, 2*p) * field(prior, 2*p);
      product[4*p + 1] = field(on_time, 2*p + 1) * field(prior, 2*p + 1);
      product[4*p + 2] = field(on_time, 2*p + 1) * field(prior, 2*p);
      product[4*p + 3] = field(on_time, 2*p) * field(prior, 2*p + 1);
    end
  end

  always_ff @(posedge clk) begin
    product_q <= product;
  end

  // Sum the real and imaginary parts over both polarizations
  assign real_part = 14'(product_q[0]) + 14'(product_q[1]) + 14'(product_q[4]) + 14'(product_q[5]);
  assign imaginary_part = 14'(product_q[2]) - 14'(product_q[3]) + 14'(product_q[6]) - 14'(product_q[7]);

  always_ff @(posedge clk) begin
    real_q <= real_part;
    imaginary_q <= imaginary_part;
  end

  // Pipeline the rotations
  for (genvar s = 0; s <= Stages; s++) begin : g_stage
    logic [XWidth[s]-1:0]        x_q;
    logic signed [YWidth[s]-1:0] y_q;

    assign x_in[s] = 18'(x_q);
    assign y_in[s] = 18'(y_q);

    if (s == 0) begin : g_first
      assign z_in[s] = '0;

      // Rotate into the right half plane
      always_ff @(posedge clk) begin
        if (real_q < 0) begin
          x_q <= XWidth[s]'(-(18'(real_q) <<< 2));
          y_q <= YWidth[s]'(-(18'(imaginary_q) <<< 2));
          half_turn_q[0] <= 1'b1;
        end else begin
          x_q <= XWidth[s]'(18'(real_q) <<< 2);
          y_q <= YWidth[s]'(18'(imaginary_q) <<< 2);
          half_turn_q[0] <= 1'b0;
        end
      end
    end else begin : g_rotate
      logic signed [17:0] x_mid;
      logic signed [17:0] y_mid;
      logic signed [13:0] z_between;
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [17:0] x_next;
      logic signed [17:0] y_next;
      /* verilator lint_on UNUSEDSIGNAL */
      logic signed [13:0] z_next;
      logic signed [13:0] z_q;

      assign z_in[s] = z_q;

      // Run two iterations a stage
      always_comb begin
        rotate(x_in[s - 1], y_in[s - 1], z_in[s - 1], 2*s - 2, x_mid, y_mid, z_between);
        rotate(x_mid, y_mid, z_between, 2*s - 1, x_next, y_next, z_next);
      end

      if (s == Stages) begin : g_shifted
        always_ff @(posedge clk) begin
          x_q <= XWidth[s]'(x_next >>> 10);
        end
      end else begin : g_whole
        always_ff @(posedge clk) begin
          x_q <= XWidth[s]'(x_next);
        end
      end

      always_ff @(posedge clk) begin
        y_q <= YWidth[s]'(y_next);
        z_q <= z_next;
        half_turn_q[s] <= half_turn_q[s - 1];
      end
    end
  end

  // Finish with iterations 10 and 11, whose x is no longer needed
  always_comb begin
    if (y_in[Stages] >= 0) begin
      y_last = y_in[Stages] - x_in[Stages];
      z_mid = z_in[Stages] + 14'(ArcTangent[10]);
    end else begin
      y_last = y_in[Stages] + x_in[Stages];
      z_mid = z_in[Stages] - 14'(ArcTangent[10]);
    end
    if (y_last >= 0) begin
      z_final = z_mid + 14'(ArcTangent[11]);
    end else begin
      z_final = z_mid - 14'(ArcTangent[11]);
    end
  end

  always_ff @(posedge clk) begin
    z_final_q <= z_final;
    half_turn_q[Stages + 1] <= half_turn_q[Stages];
  end

  // Round to 1/1024 of a turn
  assign turn = {z_final_q[13] ^ half_turn_q[Stages + 1], z_final_q[12:0]};
  assign angle = 10'((15'(turn) + 15'd8) >> 4);

  function automatic logic signed [11:0] field(input logic [23:0] word, input int index);
    return 12'(signed'(word[6*index +: 6]));
  endfunction

  task automatic rotate(
    input  logic signed [17:0] x,
    input  logic signed [17:0] y,
    input  logic signed [13:0] z,
    input  int                 iteration,
    output logic signed [17:0] x_out,
    output logic signed [17:0] y_out,
    output logic signed [13:0] z_out
  );
    if (y >= 0) begin
      x_out = x + (y >>> iteration);
      y_out = y - (x >>> iteration);
      z_out = z + 14'(ArcTangent[iteration]);
    end else begin
      x_out = x - (y >>> iteration);
      y_out = y + (x >>> iteration);
      z_out = z - 14'(ArcTangent[iteration]);
    end
  endtask

endmodule
