// Unrolled two-tap DFE and ring slicer

module dfe_slicer (
  input  logic               clk,
  input  logic signed [11:0] equalized,
  input  logic               decision_first,
  input  logic               decision_second,
  input  logic signed [11:0] feedback_first,
  input  logic signed [11:0] feedback_second,
  input  logic [11:0]        ring_target,
  output logic [1:0]         ring_llr,
  output logic               error_positive,
  output logic               previous_decision,
  output logic               older_decision
);

  logic signed [13:0] candidate [2][2];
  logic signed [13:0] candidate_q [2][2];
  logic [2:0]         outcome [2][2];
  logic [2:0]         outcome_q [2][2];
  logic [1:0]         slice_q;
  logic               decision_q;
  logic               decision_d1;
  logic [2:0]         selected;
  logic signed [14:0] target;

  // Subtract every sign combination of the two feedback taps
  always_comb begin
    for (int newer = 0; newer < 2; newer++) begin
      for (int older = 0; older < 2; older++) begin
        candidate[newer][older] = 14'(equalized)
                                - (newer == 1 ? 14'(feedback_first) : -14'(feedback_first))
                                - (older == 1 ? 14'(feedback_second) : -14'(feedback_second));
      end
    end
  end

  // Pin the decisions before the block to the inner ring
  always_ff @(posedge clk) begin
    for (int newer = 0; newer < 2; newer++) begin
      if (decision_first) begin
        candidate_q[newer][0] <= candidate[0][0];
        candidate_q[newer][1] <= candidate[0][0];
      end else if (decision_second) begin
        candidate_q[newer][0] <= candidate[newer][0];
        candidate_q[newer][1] <= candidate[newer][0];
      end else begin
        candidate_q[newer][0] <= candidate[newer][0];
        candidate_q[newer][1] <= candidate[newer][1];
      end
    end
  end

  // Slice both candidates of the newest decision a cycle ahead
  always_ff @(posedge clk) begin
    for (int newer = 0; newer < 2; newer++) begin
      slice_q[newer] <= decision_q ? ~candidate_q[newer][1][13] : ~candidate_q[newer][0][13];
    end
  end

  // Close the loop through one multiplexer
  always_ff @(posedge clk) begin
    decision_q <= decision_q ? slice_q[1] : slice_q[0];
    decision_d1 <= decision_q;
  end

  // Work out the ring LLR and the error sign of every candidate
  assign target = 15'(signed'({3'b000, ring_target}));

  always_comb begin
    for (int newer = 0; newer < 2; newer++) begin
      for (int older = 0; older < 2; older++) begin
        outcome[newer][older] = {ring_scale(candidate_q[newer][older]), error_negative(candidate_q[newer][older], target)};
      end
    end
  end

  always_ff @(posedge clk) begin
    outcome_q <= outcome;
  end

  // Pick the outcome of the decisions taken.
  // Multiplexers rather than indexes let the pinned candidates of a block's
  // first symbols resolve even while the decisions before them are unknown.
  assign selected = decision_q ? (decision_d1 ? outcome_q[1][1] : outcome_q[1][0])
                               : (decision_d1 ? outcome_q[0][1] : outcome_q[0][0]);

  always_ff @(posedge clk) begin
    ring_llr <= selected[2:1];
    error_positive <= ~selected[0];
    previous_decision <= decision_q;
    older_decision <= decision_d1;
  end

  // The error is y - RING_TARGET on the outer ring and y + RING_TARGET on the inner
  function automatic logic error_negative(input logic signed [13:0] value, input logic signed [14:0] level);
    if (value < 0) begin
      return 15'(value) < -level;
    end
    return 15'(value) < level;
  endfunction

  function automatic logic [1:0] ring_scale(input logic signed [13:0] value);
    logic signed [6:0] scaled;
    scaled = 7'(~value >>> 7);
    if (scaled > 7'sd1) begin
      return 2'b01;
    end
    if (scaled < -7'sd2) begin
      return 2'b10;
    end
    return scaled[1:0];
  endfunction

endmodule
