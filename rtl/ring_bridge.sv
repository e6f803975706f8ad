// Ring to core crossing

module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [15:0] access_wdata,
  output logic        response_ready,
  output logic [1:0]  response_status,
  output logic [15:0] response_data,
  input  logic        response_sent,
  input  logic        clk,
  input  logic        rst_pin_q,
  input  logic        rst_in,
  output logic        core_access_valid,
  output logic        core_access_write,
  output logic [5:0]  core_access_address,
  output logic [15:0] core_access_wdata,
  input  logic        core_reply_valid,
  input  logic [1:0]  core_reply_status,
  input  logic [15:0] core_reply_data
);

  localparam logic [1:0] STATUS_CORE_RESET = 2'b01;

  // ring half
  logic ring_rst;
  logic ring_reset_q;
  logic request_toggle;
  logic response_toggle_sync;
  logic response_seen;

  // core half
  logic bridge_reset;
  logic rst;
  logic core_in_reset;
  logic request_toggle_sync;
  logic request_seen;
  logic new_request;
  logic waiting;
  logic response_toggle;

  assign ring_rst = !ring_rst_n;

  // register the ring reset for the core half
  always_ff @(posedge ring_clk) begin
    ring_reset_q <= ring_rst;
  end

  // Clear the request toggle one ring cycle after the reset pin, from the
  // registered reset. The core half is then already in reset and cannot take
  // the falling toggle for a new request.
  always_ff @(posedge ring_clk) begin
    if (ring_reset_q) begin
      request_toggle <= 1'b0;
    end else if (access_start) begin
      request_toggle <= !request_toggle;
    end
  end

  // count the responses sent
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      response_seen <= 1'b0;
    end else if (response_sent) begin
      response_seen <= !response_seen;
    end
  end

  // see the response toggle in the ring domain
  sync_2ff u_response_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (response_toggle),
    .q   (response_toggle_sync)
  );

  assign response_ready = (response_toggle_sync != response_seen);

  // reset the core half with the synchronized ring reset
  sync_2ff u_ring_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_reset_q),
    .q   (bridge_reset)
  );

  // see the core reset from the pin register to the unit stage
  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  assign core_in_reset = rst_pin_q || rst_in || rst;

  // see the request toggle in the core domain
  sync_2ff u_request_sync (
    .clk (clk),
    .rst (bridge_reset),
    .d   (request_toggle),
    .q   (request_toggle_sync)
  );

  assign new_request = !waiting && (request_toggle_sync != request_seen);

  // run the access, or refuse it while the core is in reset
  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      request_seen <= 1'b0;
      waiting <= 1'b0;
      response_toggle <= 1'b0;
      core_access_valid <= 1'b0;
    end else begin
      core_access_valid <= new_request && !core_in_reset;
      if (new_request) begin
        request_seen <= request_toggle_sync;
        waiting <= !core_in_reset;
      end else if (waiting && core_reply_valid) begin
        waiting <= 1'b0;
      end
      if ((new_request && core_in_reset) || (waiting && core_reply_valid)) begin
        response_toggle <= !response_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      core_access_write <= access_write;
      core_access_address <= access_address;
      core_access_wdata <= access_wdata;
    end
  end

  // hold the response for the ring half
  always_ff @(posedge clk) begin
    if (new_request && core_in_reset) begin
      response_status <= STATUS_CORE_RESET;
      response_data <= 16'd0;
    end else if (waiting && core_reply_valid) begin
      response_status <= core_reply_status;
      response_data <= core_reply_data;
    end
  end

endmodule
