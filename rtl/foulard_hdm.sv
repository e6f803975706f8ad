// Foulard-HDM demodulator

module foulard_hdm #(
  parameter int ENGINES = 4,
  parameter int RING_NODE = 0
) (
  input  logic        fclk0,
  input  logic        fclk1,
  input  logic        fclk2,
  input  logic        fclk3,
  input  logic [95:0] adc0_data,
  input  logic [95:0] adc1_data,
  input  logic [95:0] adc2_data,
  input  logic [95:0] adc3_data,
  output logic [15:0] ter_word,
  output logic        ter_valid,
  output logic [63:0] fec_data,
  output logic        fec_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [35:0] ring_in_flit,
  output logic        ring_out_valid,
  output logic [35:0] ring_out_flit,
  // scan_mode and scan_in are used only once the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out
);

  localparam logic [7:0] PRESENT = 8'((9'd1 << ENGINES) - 9'd1);
  localparam logic [7:0] SOUTH_ENGINES = 8'b0011_0011 & PRESENT;
  localparam logic [7:0] NORTH_ENGINES = 8'b1100_1100 & PRESENT;

  // resets
  logic rst_pin_q;
  logic rst_front;
  logic rst_west;
  logic rst_east_channel;
  logic rst_east;

  // lanes
  logic [3:0] lane_acknowledged;
  logic release_write;
  logic [3:0] lane_reset;
  logic lanes_in_reset;
  logic [3:0] lane_waiting;
  logic [3:0] lane_pop;
  logic [3:0] head_valid;
  logic [3:0] head_marker;
  logic [3:0] head_filler;
  logic [383:0] head_data;
  logic word_valid;
  logic [383:0] word_data;
  logic aligned;
  logic started;

  // symbols
  logic symbol_valid;
  logic [383:0] symbol_data;

  // sequencer
  logic [15:0] bank_busy;
  logic [15:0] slot_busy;
  logic blk_event;
  logic [7:0] blk_num;
  logic [9:0] ofs_block;
  logic [383:0] bus_data;
  logic [7:0] bus_we;
  logic [55:0] bus_addr;
  logic [7:0] bus_tag;
  logic bus_ref;
  logic [9:0] bus_ofs;
  logic desc_valid;
  logic [2:0] desc_engine;
  logic desc_slot;
  logic desc_dropped;
  logic drop_pulse;

  // write bus halves
  logic [383:0] south_data;
  logic [7:0] south_tag;
  logic south_ref;
  logic [9:0] south_ofs;
  logic [383:0] north_data;
  logic [7:0] north_tag;
  logic north_ref;
  logic [9:0] north_ofs;

  // fields of engines that are not built stay unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] south_we;
  logic [55:0] south_addr;
  logic [7:0] north_we;
  logic [55:0] north_addr;
  logic [7:0] rob_re;
  /* verilator lint_on UNUSEDSIGNAL */

  // results
  logic [15:0] slot_ready;
  logic [6:0] rob_raddr;
  logic [511:0] rob_rdata;
  logic [7:0] engine_idle;

  // estimator
  logic [ENGINES-1:0] sum_valid;
  logic [8*ENGINES-1:0] sum_tag;
  logic [17*ENGINES-1:0] sum_value;
  logic [ENGINES-1:0] sum_ack;
  logic [15:0] ofs_value;

  // registers
  logic [7:0] engine_en;
  logic [3:0] lms_step;
  logic [11:0] env_mid;
  logic [11:0] ring_target;
  logic [3:0] est_shift;
  logic est_hold;
  logic ofs_write;
  logic [15:0] ofs_wdata;

  // ring
  logic ring_access_start;
  logic ring_access_write;
  logic [5:0] ring_access_address;
  logic [15:0] ring_access_wdata;
  logic ring_response_ready;
  logic [1:0] ring_response_status;
  logic [15:0] ring_response_data;
  logic ring_response_sent;
  logic core_access_valid;
  logic core_access_write;
  logic [5:0] core_access_address;
  logic [15:0] core_access_wdata;
  logic core_reply_valid;
  logic [1:0] core_reply_status;
  logic [15:0] core_reply_data;

  assign scan_out = '0;

  core_reset u_core_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rst_pin_q        (rst_pin_q),
    .rst_front        (rst_front),
    .rst_west         (rst_west),
    .rst_east_channel (rst_east_channel),
    .rst_east         (rst_east)
  );

  // Release every lane's write side in the same cycle, so that the lanes
  // start within a word of each other and the alignment slips stay short.
  assign release_write = &lane_acknowledged;
  assign lanes_in_reset = |lane_reset;

  // Flag only the lanes whose own write side has not answered, so that a
  // missing fclk shows on its lane alone while all four are held
  assign lane_waiting = lane_reset & ~lane_acknowledged;

  lane_fifo u_lane0 (
    .fclk           (fclk0),
    .adc_data       (adc0_data),
    .clk            (core_clk),
    .rst_in         (rst_front),
    .release_write  (release_write),
    .acknowledged   (lane_acknowledged[0]),
    .lane_reset     (lane_reset[0]),
    .lanes_in_reset (lanes_in_reset),
    .pop            (lane_pop[0]),
    .head_valid     (head_valid[0]),
    .head_data      (head_data[95:0]),
    .head_marker    (head_marker[0]),
    .head_filler    (head_filler[0])
  );

  lane_fifo u_lane1 (
    .fclk           (fclk1),
    .adc_data       (adc1_data),
    .clk            (core_clk),
    .rst_in         (rst_front),
    .release_write  (release_write),
    .acknowledged   (lane_acknowledged[1]),
    .lane_reset     (lane_reset[1]),
    .lanes_in_reset (lanes_in_reset),
    .pop            (lane_pop[1]),
    .head_valid     (head_valid[1]),
    .head_data      (head_data[191:96]),
    .head_marker    (head_marker[1]),
    .head_filler    (head_filler[1])
  );

  lane_fifo u_lane2 (
    .fclk           (fclk2),
    .adc_data       (adc2_data),
    .clk            (core_clk),
    .rst_in         (rst_front),
    .release_write  (release_write),
    .acknowledged   (lane_acknowledged[2]),
    .lane_reset     (lane_reset[2]),
    .lanes_in_reset (lanes_in_reset),
    .pop            (lane_pop[2]),
    .head_valid     (head_valid[2]),
    .head_data      (head_data[287:192]),
    .head_marker    (head_marker[2]),
    .head_filler    (head_filler[2])
  );

  lane_fifo u_lane3 (
    .fclk           (fclk3),
    .adc_data       (adc3_data),
    .clk            (core_clk),
    .rst_in         (rst_front),
    .release_write  (release_write),
    .acknowledged   (lane_acknowledged[3]),
    .lane_reset     (lane_reset[3]),
    .lanes_in_reset (lanes_in_reset),
    .pop            (lane_pop[3]),
    .head_valid     (head_valid[3]),
    .head_data      (head_data[383:288]),
    .head_marker    (head_marker[3]),
    .head_filler    (head_filler[3])
  );

  lane_align u_align (
    .clk         (core_clk),
    .rst_in      (rst_front),
    .lane_reset  (lane_reset),
    .head_valid  (head_valid),
    .head_marker (head_marker),
    .head_filler (head_filler),
    .head_data   (head_data),
    .pop         (lane_pop),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .aligned     (aligned),
    .started     (started)
  );

  downconverter u_ddc (
    .clk          (core_clk),
    .rst_in       (rst_front),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .symbol_valid (symbol_valid),
    .symbol_data  (symbol_data),
    .ter_valid    (ter_valid),
    .ter_word     (ter_word)
  );

  block_sequencer #(
    .ENGINES (ENGINES)
  ) u_seq (
    .clk          (core_clk),
    .rst_in       (rst_front),
    .symbol_valid (symbol_valid),
    .symbol_data  (symbol_data),
    .engine_en    (engine_en),
    .bank_busy    (bank_busy),
    .slot_busy    (slot_busy),
    .blk_event    (blk_event),
    .blk_num      (blk_num),
    .ofs_block    (ofs_block),
    .bus_data     (bus_data),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_tag      (bus_tag),
    .bus_ref      (bus_ref),
    .bus_ofs      (bus_ofs),
    .desc_valid   (desc_valid),
    .desc_engine  (desc_engine),
    .desc_slot    (desc_slot),
    .desc_dropped (desc_dropped),
    .drop_pulse   (drop_pulse)
  );

  write_bus_stage #(
    .ENGINE_MASK (SOUTH_ENGINES)
  ) u_wbus_south (
    .clk         (core_clk),
    .rst_in      (rst_front),
    .bus_data_in (bus_data),
    .bus_we_in   (bus_we),
    .bus_addr_in (bus_addr),
    .bus_tag_in  (bus_tag),
    .bus_ref_in  (bus_ref),
    .bus_ofs_in  (bus_ofs),
    .bus_data    (south_data),
    .bus_we      (south_we),
    .bus_addr    (south_addr),
    .bus_tag     (south_tag),
    .bus_ref     (south_ref),
    .bus_ofs     (south_ofs)
  );

  write_bus_stage #(
    .ENGINE_MASK (NORTH_ENGINES)
  ) u_wbus_north (
    .clk         (core_clk),
    .rst_in      (rst_front),
    .bus_data_in (bus_data),
    .bus_we_in   (bus_we),
    .bus_addr_in (bus_addr),
    .bus_tag_in  (bus_tag),
    .bus_ref_in  (bus_ref),
    .bus_ofs_in  (bus_ofs),
    .bus_data    (north_data),
    .bus_we      (north_we),
    .bus_addr    (north_addr),
    .bus_tag     (north_tag),
    .bus_ref     (north_ref),
    .bus_ofs     (north_ofs)
  );

  // place the engines, 0, 1, 4 and 5 on the south half of the bus
  for (genvar k = 0; k < ENGINES; k++) begin : g_tile
    localparam bit SOUTH = SOUTH_ENGINES[k];

    engine_tile u_tile (
      .clk         (core_clk),
      .rst_in      (k < 4 ? rst_west : rst_east_channel),
      .scan_en     (scan_en),
      .engine_on   (engine_en[k]),
      .lms_step    (lms_step),
      .env_mid     (env_mid),
      .ring_target (ring_target),
      .bus_data    (SOUTH ? south_data : north_data),
      .bus_we      (SOUTH ? south_we[k] : north_we[k]),
      .bus_addr    (SOUTH ? south_addr[7*k +: 7] : north_addr[7*k +: 7]),
      .bus_tag     (SOUTH ? south_tag : north_tag),
      .bus_ref     (SOUTH ? south_ref : north_ref),
      .bus_ofs     (SOUTH ? south_ofs : north_ofs),
      .bank_busy   (bank_busy[2*k +: 2]),
      .slot_busy   (slot_busy[2*k +: 2]),
      .slot_ready  (slot_ready[2*k +: 2]),
      .rob_re      (rob_re[k]),
      .rob_raddr   (rob_raddr),
      .rob_rdata   (rob_rdata[64*k +: 64]),
      .sum_valid   (sum_valid[k]),
      .sum_tag     (sum_tag[8*k +: 8]),
      .sum_value   (sum_value[17*k +: 17]),
      .sum_ack     (sum_ack[k]),
      .idle        (engine_idle[k])
    );
  end

  // tie off the engines that are not built
  for (genvar k = ENGINES; k < 8; k++) begin : g_absent
    assign bank_busy[2*k +: 2] = 2'b00;
    assign slot_busy[2*k +: 2] = 2'b00;
    assign slot_ready[2*k +: 2] = 2'b00;
    assign rob_rdata[64*k +: 64] = 64'd0;
    assign engine_idle[k] = 1'b0;
  end

  offset_estimator #(
    .ENGINES (ENGINES)
  ) u_est (
    .clk       (core_clk),
    .rst_in    (rst_west),
    .blk_event (blk_event),
    .blk_num   (blk_num),
    .ofs_block (ofs_block),
    .sum_valid (sum_valid),
    .sum_tag   (sum_tag),
    .sum_value (sum_value),
    .sum_ack   (sum_ack),
    .est_shift (est_shift),
    .est_hold  (est_hold),
    .ofs_write (ofs_write),
    .ofs_wdata (ofs_wdata),
    .ofs_value (ofs_value)
  );

  result_merger u_merge (
    .clk          (core_clk),
    .rst_in       (rst_east),
    .desc_valid   (desc_valid),
    .desc_engine  (desc_engine),
    .desc_slot    (desc_slot),
    .desc_dropped (desc_dropped),
    .slot_ready   (slot_ready),
    .rob_re       (rob_re),
    .rob_raddr    (rob_raddr),
    .rob_rdata    (rob_rdata),
    .fec_data     (fec_data),
    .fec_valid    (fec_valid)
  );

  ring_node #(
    .RING_NODE (4'(RING_NODE))
  ) u_ring (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_flit    (ring_in_flit),
    .ring_out_valid  (ring_out_valid),
    .ring_out_flit   (ring_out_flit),
    .access_start    (ring_access_start),
    .access_write    (ring_access_write),
    .access_address  (ring_access_address),
    .access_wdata    (ring_access_wdata),
    .response_ready  (ring_response_ready),
    .response_status (ring_response_status),
    .response_data   (ring_response_data),
    .response_sent   (ring_response_sent)
  );

  ring_bridge u_bridge (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .access_start        (ring_access_start),
    .access_write        (ring_access_write),
    .access_address      (ring_access_address),
    .access_wdata        (ring_access_wdata),
    .response_ready      (ring_response_ready),
    .response_status     (ring_response_status),
    .response_data       (ring_response_data),
    .response_sent       (ring_response_sent),
    .clk                 (core_clk),
    .rst_pin_q           (rst_pin_q),
    .rst_in              (rst_east),
    .core_access_valid   (core_access_valid),
    .core_access_write   (core_access_write),
    .core_access_address (core_access_address),
    .core_access_wdata   (core_access_wdata),
    .core_reply_valid    (core_reply_valid),
    .core_reply_status   (core_reply_status),
    .core_reply_data     (core_reply_data)
  );

  config_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .clk            (core_clk),
    .rst_in         (rst_east),
    .access_valid   (core_access_valid),
    .access_write   (core_access_write),
    .access_address (core_access_address),
    .access_wdata   (core_access_wdata),
    .reply_valid    (core_reply_valid),
    .reply_status   (core_reply_status),
    .reply_data     (core_reply_data),
    .engine_en      (engine_en),
    .lms_step       (lms_step),
    .env_mid        (env_mid),
    .ring_target    (ring_target),
    .est_shift      (est_shift),
    .est_hold       (est_hold),
    .ofs_write      (ofs_write),
    .ofs_wdata      (ofs_wdata),
    .ofs_value      (ofs_value),
    .lane_reset     (lane_waiting),
    .aligned        (aligned),
    .started        (started),
    .drop_pulse     (drop_pulse),
    .engine_idle    (engine_idle)
  );

endmodule
