// Equalizer engine

module engine (
  input  logic               clk,
  input  logic               taps_clk,
  input  logic               rst,
  input  logic [3:0]         lms_step,
  input  logic [11:0]        env_mid,
  input  logic [11:0]        ring_target,
  input  logic [1:0]         bank_complete,
  input  logic [1:0][9:0]    bank_offset,
  input  logic [1:0][7:0]    bank_tag,
  input  logic [1:0]         bank_reference,
  output logic               read_issue,
  output logic               read_bank,
  output logic [6:0]         read_part,
  output logic               read_capture,
  output logic               capture_bank,
  output logic               capture_half,
  input  logic [191:0]       read_word,
  output logic               taps_enable,
  output logic               result_write,
  output logic [6:0]         result_address,
  output logic [63:0]        result_data,
  output logic               sum_valid,
  output logic [7:0]         sum_tag,
  output logic signed [16:0] sum_value,
  input  logic               sum_ack
);

  logic [47:0]        symbol;
  logic               symbol_first;
  logic               symbol_bank;
  logic               decision_first;
  logic               decision_second;
  logic               adapt;
  logic               emit;
  logic               emit_first;
  logic               emit_last;
  logic [6:0][9:0]    taps;
  logic signed [11:0] feedback_first;
  logic signed [11:0] feedback_second;
  logic [1:0]         envelope_sign;
  logic signed [11:0] equalized;
  logic [1:0]         ring_llr;
  logic               error_positive;
  logic               previous_decision;
  logic               older_decision;
  logic [9:0]         angle;
  logic [9:0]         block_offset;
  logic [7:0]         soft_symbol;
  logic signed [7:0]  residual;
  logic [1:0]         decision_q [5];
  logic [1:0]         offset_q [7];
  logic               adapt_q [8];
  logic [2:0]         emit_q [10];
  logic               bank_q [3];

  engine_control u_control (
    .clk             (clk),
    .rst             (rst),
    .bank_complete   (bank_complete),
    .read_issue      (read_issue),
    .read_bank       (read_bank),
    .read_part       (read_part),
    .read_capture    (read_capture),
    .capture_bank    (capture_bank),
    .capture_half    (capture_half),
    .read_word       (read_word),
    .symbol          (symbol),
    .symbol_first    (symbol_first),
    .symbol_bank     (symbol_bank),
    .decision_first  (decision_first),
    .decision_second (decision_second),
    .adapt           (adapt),
    .emit            (emit),
    .emit_first      (emit_first),
    .emit_last       (emit_last)
  );

  // Carry the symbol flags along the equalizer pipeline. They describe the
  // symbol before the arriving one and are taken off where the DFE (stage 5),
  // the offset (stage 7), the LMS (stage 8) and the packing (stage 10) need them.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 5; s++) begin
        decision_q[s] <= '0;
      end
      for (int s = 0; s < 7; s++) begin
        offset_q[s] <= '0;
      end
      for (int s = 0; s < 8; s++) begin
        adapt_q[s] <= 1'b0;
      end
      for (int s = 0; s < 10; s++) begin
        emit_q[s] <= '0;
      end
    end else begin
      decision_q[0] <= {decision_second, decision_first};
      offset_q[0] <= {symbol_bank, decision_first};
      adapt_q[0] <= adapt;
      emit_q[0] <= {emit_last, emit_first, emit};
      for (int s = 1; s < 5; s++) begin
        decision_q[s] <= decision_q[s - 1];
      end
      for (int s = 1; s < 7; s++) begin
        offset_q[s] <= offset_q[s - 1];
      end
      for (int s = 1; s < 8; s++) begin
        adapt_q[s] <= adapt_q[s - 1];
      end
      for (int s = 1; s < 10; s++) begin
        emit_q[s] <= emit_q[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_q[0] <= offset_q[6][1];
    bank_q[1] <= bank_q[0];
    bank_q[2] <= bank_q[1];
  end

  envelope_ffe u_ffe (
    .clk           (clk),
    .symbol        (symbol),
    .symbol_first  (symbol_first),
    .env_mid       (env_mid),
    .taps          (taps),
    .envelope_sign (envelope_sign),
    .equalized     (equalized)
  );

  dfe_slicer u_dfe (
    .clk               (clk),
    .equalized         (equalized),
    .decision_first    (decision_q[4][0]),
    .decision_second   (decision_q[4][1]),
    .feedback_first    (feedback_first),
    .feedback_second   (feedback_second),
    .ring_target       (ring_target),
    .ring_llr          (ring_llr),
    .error_positive    (error_positive),
    .previous_decision (previous_decision),
    .older_decision    (older_decision)
  );

  lms_update u_lms (
    .clk               (clk),
    .taps_clk          (taps_clk),
    .rst               (rst),
    .lms_step          (lms_step),
    .envelope_sign     (envelope_sign),
    .adapt             (adapt_q[7]),
    .error_positive    (error_positive),
    .previous_decision (previous_decision),
    .older_decision    (older_decision),
    .taps              (taps),
    .feedback_first    (feedback_first),
    .feedback_second   (feedback_second),
    .taps_enable       (taps_enable)
  );

  angle_cordic u_cordic (
    .clk          (clk),
    .on_time      ({symbol[35:24], symbol[11:0]}),
    .symbol_first (symbol_first),
    .angle        (angle)
  );

  // Take the block's offset as its first symbol reaches the phase stage
  always_ff @(posedge clk) begin
    if (offset_q[6][0]) begin
      block_offset <= bank_offset[offset_q[6][1]];
    end
  end

  llr_map u_llr (
    .clk          (clk),
    .angle        (angle),
    .block_offset (block_offset),
    .ring_llr     (ring_llr),
    .soft_symbol  (soft_symbol),
    .residual     (residual)
  );

  result_pack u_pack (
    .clk            (clk),
    .rst            (rst),
    .soft_symbol    (soft_symbol),
    .residual       (residual),
    .emit           (emit_q[9][0]),
    .emit_first     (emit_q[9][1]),
    .emit_last      (emit_q[9][2]),
    .bank           (bank_q[2]),
    .bank_tag       (bank_tag),
    .bank_reference (bank_reference),
    .result_write   (result_write),
    .result_address (result_address),
    .result_data    (result_data),
    .sum_valid      (sum_valid),
    .sum_tag        (sum_tag),
    .sum_value      (sum_value),
    .sum_ack        (sum_ack)
  );

endmodule
