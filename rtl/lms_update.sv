// Sign-sign LMS tap update

module lms_update (
  input  logic                    clk,
  input  logic                    taps_clk,
  input  logic                    rst,
  input  logic [3:0]              lms_step,
  input  logic [1:0]              envelope_sign,
  input  logic                    adapt,
  input  logic                    error_positive,
  input  logic                    previous_decision,
  input  logic                    older_decision,
  output logic [6:0][9:0]         taps,
  output logic signed [11:0]      feedback_first,
  output logic signed [11:0]      feedback_second,
  output logic                    taps_enable
);

  logic [1:0]         sign_history [9];
  logic               oldest_sign;
  logic [6:0]         window_sign;
  logic [4:1]         adapt_q;
  logic [4:1]         error_q;
  logic [4:1]         previous_q;
  logic [4:1]         older_q;
  logic [6:0][9:0]    taps_next;
  logic signed [11:0] feedback_first_next;
  logic signed [11:0] feedback_second_next;

  // Keep the signs of the FFE samples until the update of their symbol
  always_ff @(posedge clk) begin
    sign_history[0] <= envelope_sign;
    for (int d = 1; d < 9; d++) begin
      sign_history[d] <= sign_history[d - 1];
    end
    oldest_sign <= sign_history[8][1];
  end

  // The update of symbol j runs seven cycles after its FFE products, so the
  // sample signs of its window are seven to ten cycles old here.
  assign window_sign = {sign_history[6], sign_history[7], sign_history[8], oldest_sign};

  // Delay the error and decisions to the FFE and DFE update cycles. The DFE
  // taps are read three stages after the FFE taps, so their update runs three
  // cycles later, which keeps both exactly eight symbols behind.
  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_q <= '0;
    end else begin
      adapt_q <= {adapt_q[3:1], adapt};
    end
    error_q <= {error_q[3:1], error_positive};
    previous_q <= {previous_q[3:1], previous_decision};
    older_q <= {older_q[3:1], older_decision};
  end

  assign taps_enable = adapt_q[1] | adapt_q[4];

  // Step each FFE tap against the product of the signs
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      taps_next[i] = step_tap(taps[i], lms_step, error_q[1] == window_sign[i]);
    end
  end

  // Step each DFE tap with the product of the signs
  assign feedback_first_next = step_feedback(feedback_first, lms_step, error_q[4] == previous_q[4]);
  assign feedback_second_next = step_feedback(feedback_second, lms_step, error_q[4] == older_q[4]);

  always_ff @(posedge taps_clk) begin
    if (rst) begin
      taps <= {10'd0, 10'd0, 10'd0, 10'd256, 10'd0, 10'd0, 10'd0};
    end else if (adapt_q[1]) begin
      taps <= taps_next;
    end
  end

  always_ff @(posedge taps_clk) begin
    if (rst) begin
      feedback_first <= '0;
      feedback_second <= '0;
    end else if (adapt_q[4]) begin
      feedback_first <= feedback_first_next;
      feedback_second <= feedback_second_next;
    end
  end

  function automatic logic [9:0] step_tap(input logic [9:0] tap, input logic [3:0] step, input logic raise);
    logic signed [10:0] sum;
    sum = raise ? 11'(signed'(tap)) + 11'(step) : 11'(signed'(tap)) - 11'(step);
    if (sum > 11'sd511) begin
      return 10'h1ff;
    end
    if (sum < -11'sd512) begin
      return 10'h200;
    end
    return sum[9:0];
  endfunction

  function automatic logic signed [11:0] step_feedback(input logic signed [11:0] tap, input logic [3:0] step, input logic raise);
    logic signed [12:0] sum;
    sum = raise ? 13'(tap) + 13'(step) : 13'(tap) - 13'(step);
    if (sum > 13'sd2047) begin
      return 12'sh7ff;
    end
    if (sum < -13'sd2048) begin
      return 12'sh800;
    end
    return sum[11:0];
  endfunction

endmodule
