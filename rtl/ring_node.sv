// Register ring node

module ring_node #(
  parameter logic [3:0] RING_NODE = 4'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [35:0] ring_in_flit,
  output logic        ring_out_valid,
  output logic [35:0] ring_out_flit,
  output logic        access_start,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [15:0] access_wdata,
  input  logic        response_ready,
  input  logic [1:0]  response_status,
  input  logic [15:0] response_data,
  output logic        response_sent
);

  localparam logic [1:0] STATUS_BUSY = 2'b11;

  logic rst;
  logic request;
  logic in_flight;
  logic [5:0] tag;
  logic send_response;

  // use the pin directly, so that the first flit after reset is served
  assign rst = !rst_n;

  // recognize a request for this node
  assign request = ring_in_valid && !ring_in_flit[35] && (ring_in_flit[33:30] == RING_NODE);

  // send a waiting response in the first empty slot
  assign send_response = !ring_in_valid && in_flight && response_ready;

  // take a request, answer busy, pass a flit through or send the response
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      in_flight <= 1'b0;
      access_start <= 1'b0;
      response_sent <= 1'b0;
    end else begin
      access_start <= request && !in_flight;
      response_sent <= send_response;
      if (request && !in_flight) begin
        in_flight <= 1'b1;
      end else if (send_response) begin
        in_flight <= 1'b0;
      end
      ring_out_valid <= (ring_in_valid && !(request && !in_flight)) || send_response;
    end
  end

  always_ff @(posedge clk) begin
    if (request && in_flight) begin
      ring_out_flit <= {1'b1, ring_in_flit[34], RING_NODE, ring_in_flit[29:24], STATUS_BUSY, ring_in_flit[21:16], 16'd0};
    end else if (ring_in_valid) begin
      ring_out_flit <= ring_in_flit;
    end else if (send_response) begin
      ring_out_flit <= {1'b1, access_write, RING_NODE, access_address, response_status, tag, response_data};
    end
  end

  // hold the request for the core while it is in flight
  always_ff @(posedge clk) begin
    if (request && !in_flight) begin
      access_write <= ring_in_flit[34];
      access_address <= ring_in_flit[29:24];
      tag <= ring_in_flit[21:16];
      access_wdata <= ring_in_flit[15:0];
    end
  end

endmodule
