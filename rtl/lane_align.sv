// Lane alignment on the training pattern

module lane_align (
  input  logic         clk,
  input  logic         rst_in,
  input  logic [3:0]   lane_reset,
  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_marker,
  input  logic [3:0]   head_filler,
  input  logic [383:0] head_data,
  output logic [3:0]   pop,
  output logic         word_valid,
  output logic [383:0] word_data,
  output logic         aligned,
  output logic         started
);

  logic rst;
  logic hold;
  logic read_cycle;
  logic all_marker;
  logic training;

  // stage the core reset
  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // wait for every lane to leave reset
  assign hold = rst || (|lane_reset);

  // read only when no lane is empty
  assign read_cycle = !hold && (&head_valid);
  assign all_marker = &head_marker;
  assign training = all_marker || (&head_filler);

  // slip the lanes that wait on a marker
  always_comb begin
    if (!read_cycle) begin
      pop = 4'b0000;
    end else if (aligned || all_marker) begin
      pop = 4'b1111;
    end else begin
      pop = ~head_marker;
    end
  end

  // track alignment and the first data word
  always_ff @(posedge clk) begin
    if (hold) begin
      aligned <= 1'b0;
      started <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_cycle && aligned && (started || !training);
      if (read_cycle && all_marker) begin
        aligned <= 1'b1;
      end
      if (read_cycle && aligned && !training) begin
        started <= 1'b1;
      end
    end
  end

  // register the aligned word
  always_ff @(posedge clk) begin
    word_data <= head_data;
  end

endmodule
