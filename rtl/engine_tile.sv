// Engine tile with input banks and reorder buffer

module engine_tile (
  input  logic               clk,
  input  logic               rst_in,
  input  logic               scan_en,
  input  logic               engine_on,
  input  logic [3:0]         lms_step,
  input  logic [11:0]        env_mid,
  input  logic [11:0]        ring_target,
  input  logic [383:0]       bus_data,
  input  logic               bus_we,
  input  logic [6:0]         bus_addr,
  input  logic [7:0]         bus_tag,
  input  logic               bus_ref,
  input  logic [9:0]         bus_ofs,
  output logic [1:0]         bank_busy,
  output logic [1:0]         slot_busy,
  output logic [1:0]         slot_ready,
  input  logic               rob_re,
  input  logic [6:0]         rob_raddr,
  output logic [63:0]        rob_rdata,
  output logic               sum_valid,
  output logic [7:0]         sum_tag,
  output logic signed [16:0] sum_value,
  input  logic               sum_ack,
  output logic               idle
);

  logic               rst;
  logic               engine_on_q;
  logic               engine_enable;
  logic               engine_clock;
  logic               write_clock;
  logic               read_clock;
  logic               taps_clock;
  logic [3:0]         lms_step_q;
  logic [11:0]        env_mid_q;
  logic [11:0]        ring_target_q;
  logic [383:0]       write_data_q;
  logic [7:0]         write_tag_q;
  logic               write_reference_q;
  logic [9:0]         write_offset_q;
  logic [1:0]         bank_select;
  logic [1:0]         bank_write;
  logic [1:0]         bank_low;
  logic [1:0]         bank_high;
  logic [1:0]         bank_start;
  logic [1:0]         bank_filled;
  logic [1:0]         bank_done;
  logic [1:0]         bank_complete;
  logic [1:0][9:0]    bank_offset;
  logic [1:0][7:0]    bank_tag;
  logic [1:0]         bank_reference;
  logic [1:0][5:0]    bank_address;
  logic               read_issue;
  logic               read_bank;
  logic [6:0]         read_part;
  logic               read_capture;
  logic               capture_bank;
  logic               capture_half;
  logic [191:0]       read_word_q;
  logic               taps_enable;
  logic               result_write;
  logic [6:0]         result_address;
  logic [63:0]        result_data;
  logic [63:0]        result_rdata;
  logic               result_pending;
  logic [1:0]         slot_written;
  logic [1:0]         slot_read_out;

  // Bits 255:192 of each bank macro are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]       bank0_lo_rdata;
  logic [255:0]       bank0_hi_rdata;
  logic [255:0]       bank1_lo_rdata;
  logic [255:0]       bank1_hi_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the unit reset and the enable bit
  always_ff @(posedge clk) begin
    rst <= rst_in;
    engine_on_q <= engine_on;
  end

  // Open the engine clock while anything is left to do
  assign engine_enable = engine_on_q
                       | (|bank_busy)
                       | (|slot_busy)
                       | (|bank_write)
                       | result_pending
                       | sum_valid
                       | rst_in
                       | rst;

  clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clock)
  );

  always_ff @(posedge clk) begin
    idle <= ~engine_enable;
  end

  // Register the write bus slice for the macros
  clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (bus_we),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data_q <= bus_data;
    write_tag_q <= bus_tag;
    write_reference_q <= bus_ref;
    write_offset_q <= bus_ofs;
  end

  // Steer writes and reads to the two banks from registers beside the
  // macros. A bank never sees a read and a write in one cycle, because the
  // engine reads a bank only once it is complete.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_select[b] = bus_we & (bus_addr[6] == 1'(b));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] <= bank_select[b] & ~rst;
      bank_low[b] <= (bank_select[b] | (read_issue & (read_bank == 1'(b)) & ~read_part[0])) & ~rst;
      bank_high[b] <= (bank_select[b] | (read_issue & (read_bank == 1'(b)) & read_part[0])) & ~rst;
      bank_address[b] <= bank_select[b] ? bus_addr[5:0] : read_part[6:1];
    end
  end

`ifndef SYNTHESIS
  // check bank port sharing
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst === 1'b0) begin
        assert (!(bank_select[b] && read_issue && (read_bank == 1'(b))))
          else $error("engine tile bank %0d: read and write requested in one cycle", b);
      end
    end
  end
`endif

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_start[b] = bank_write[b] & (bank_address[b] == 6'd0);
      bank_filled[b] = bank_write[b] & (bank_address[b] == 6'd63);
      bank_done[b] = bank_high[b] & ~bank_write[b] & (bank_address[b] == 6'd63);
    end
  end

  sram_sp_64x256 u_bank0_lo (
    .clk   (engine_clock),
    .ce    (bank_low[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata ({64'd0, write_data_q[191:0]}),
    .rdata (bank0_lo_rdata)
  );

  sram_sp_64x256 u_bank0_hi (
    .clk   (engine_clock),
    .ce    (bank_high[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata ({64'd0, write_data_q[383:192]}),
    .rdata (bank0_hi_rdata)
  );

  sram_sp_64x256 u_bank1_lo (
    .clk   (engine_clock),
    .ce    (bank_low[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata ({64'd0, write_data_q[191:0]}),
    .rdata (bank1_lo_rdata)
  );

  sram_sp_64x256 u_bank1_hi (
    .clk   (engine_clock),
    .ce    (bank_high[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata ({64'd0, write_data_q[383:192]}),
    .rdata (bank1_hi_rdata)
  );

  // Register the bank read data as it leaves the macros
  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    case ({capture_bank, capture_half})
      2'b00: read_word_q <= bank0_lo_rdata[191:0];
      2'b01: read_word_q <= bank0_hi_rdata[191:0];
      2'b10: read_word_q <= bank1_lo_rdata[191:0];
      default: read_word_q <= bank1_hi_rdata[191:0];
    endcase
  end

  // Track what each bank and result slot holds
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      slot_written[b] = result_write & (result_address == {1'(b), 6'd59});
      slot_read_out[b] = rob_re & (rob_raddr == {1'(b), 6'd59});
    end
  end

  always_ff @(posedge engine_clock) begin
    if (rst) begin
      bank_busy <= '0;
      bank_complete <= '0;
      slot_busy <= '0;
      slot_ready <= '0;
    end else begin
      bank_busy <= (bank_busy & ~bank_done) | bank_start;
      bank_complete <= (bank_complete & ~bank_done) | bank_filled;
      slot_busy <= (slot_busy & ~slot_read_out) | bank_start;
      slot_ready <= (slot_ready & ~slot_read_out) | slot_written;
    end
  end

  // Keep each bank's block tag, reference flag and offset
  always_ff @(posedge engine_clock) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_start[b]) begin
        bank_tag[b] <= write_tag_q;
        bank_reference[b] <= write_reference_q;
        bank_offset[b] <= write_offset_q;
      end
    end
  end

  // Register the settings beside the engine
  always_ff @(posedge engine_clock) begin
    lms_step_q <= lms_step;
    env_mid_q <= env_mid;
    ring_target_q <= ring_target;
  end

  clock_gate u_gate_taps (
    .clk         (clk),
    .enable      (taps_enable | rst_in | rst),
    .test_enable (scan_en),
    .gated_clk   (taps_clock)
  );

  engine u_engine (
    .clk            (engine_clock),
    .taps_clk       (taps_clock),
    .rst            (rst),
    .lms_step       (lms_step_q),
    .env_mid        (env_mid_q),
    .ring_target    (ring_target_q),
    .bank_complete  (bank_complete),
    .bank_offset    (bank_offset),
    .bank_tag       (bank_tag),
    .bank_reference (bank_reference),
    .read_issue     (read_issue),
    .read_bank      (read_bank),
    .read_part      (read_part),
    .read_capture   (read_capture),
    .capture_bank   (capture_bank),
    .capture_half   (capture_half),
    .read_word      (read_word_q),
    .taps_enable    (taps_enable),
    .result_write   (result_write),
    .result_address (result_address),
    .result_data    (result_data),
    .sum_valid      (sum_valid),
    .sum_tag        (sum_tag),
    .sum_value      (sum_value),
    .sum_ack        (sum_ack)
  );

  // Write results and read them back for the merger
  sram_tp_128x64 u_rob (
    .wclk  (engine_clock),
    .we    (result_write),
    .waddr (result_address),
    .wdata (result_data),
    .rclk  (engine_clock),
    .re    (rob_re),
    .raddr (rob_raddr),
    .rdata (result_rdata)
  );

  // Keep the read-data register clocked until the last read has landed
  always_ff @(posedge engine_clock) begin
    result_pending <= rob_re & ~rst;
    rob_rdata <= result_rdata;
  end

endmodule
