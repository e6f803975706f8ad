// Core reset tree

module core_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic rst_pin_q,
  output logic rst_front,
  output logic rst_west,
  output logic rst_east_channel,
  output logic rst_east
);

  // register the pin beside its pad
  always_ff @(posedge core_clk) begin
    rst_pin_q <= !core_rst_n;
  end

  // drive one register per region
  always_ff @(posedge core_clk) begin
    rst_front <= rst_pin_q;
    rst_west <= rst_pin_q;
    rst_east_channel <= rst_pin_q;
    rst_east <= rst_pin_q;
  end

endmodule
