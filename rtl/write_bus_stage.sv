// Write bus register stage

module write_bus_stage #(
  parameter logic [7:0] ENGINE_MASK = 8'hFF
) (
  input  logic         clk,
  input  logic         rst_in,
  input  logic [383:0] bus_data_in,
  // the fields of engines that the other stage serves stay unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   bus_we_in,
  input  logic [55:0]  bus_addr_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   bus_tag_in,
  input  logic         bus_ref_in,
  input  logic [9:0]   bus_ofs_in,
  output logic [383:0] bus_data,
  output logic [7:0]   bus_we,
  output logic [55:0]  bus_addr,
  output logic [7:0]   bus_tag,
  output logic         bus_ref,
  output logic [9:0]   bus_ofs
);

  logic rst;

  // stage the core reset
  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // register the enable and address of each engine served here
  for (genvar e = 0; e < 8; e++) begin : g_engine
    if (ENGINE_MASK[e]) begin : g_served
      always_ff @(posedge clk) begin
        if (rst) begin
          bus_we[e] <= 1'b0;
        end else begin
          bus_we[e] <= bus_we_in[e];
        end
      end

      always_ff @(posedge clk) begin
        bus_addr[7*e +: 7] <= bus_addr_in[7*e +: 7];
      end
    end else begin : g_other
      assign bus_we[e] = 1'b0;
      assign bus_addr[7*e +: 7] = 7'd0;
    end
  end

  // register the word and the block fields
  always_ff @(posedge clk) begin
    bus_data <= bus_data_in;
    bus_tag <= bus_tag_in;
    bus_ref <= bus_ref_in;
    bus_ofs <= bus_ofs_in;
  end

endmodule
