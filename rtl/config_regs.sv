// Configuration and status registers

module config_regs #(
  parameter int ENGINES = 8
) (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [15:0] access_wdata,
  output logic        reply_valid,
  output logic [1:0]  reply_status,
  output logic [15:0] reply_data,
  output logic [7:0]  engine_en,
  output logic [3:0]  lms_step,
  output logic [11:0] env_mid,
  output logic [11:0] ring_target,
  output logic [3:0]  est_shift,
  output logic        est_hold,
  output logic        ofs_write,
  output logic [15:0] ofs_wdata,
  input  logic [15:0] ofs_value,
  input  logic [3:0]  lane_reset,
  input  logic        aligned,
  input  logic        started,
  input  logic        drop_pulse,
  input  logic [7:0]  engine_idle
);

  localparam logic [7:0] PRESENT = 8'((9'd1 << ENGINES) - 9'd1);

  localparam logic [5:0] ADDRESS_ENGINE_EN = 6'h00;
  localparam logic [5:0] ADDRESS_LMS_STEP = 6'h01;
  localparam logic [5:0] ADDRESS_ENV_MID = 6'h02;
  localparam logic [5:0] ADDRESS_RING_TARGET = 6'h03;
  localparam logic [5:0] ADDRESS_EST_CTRL = 6'h04;
  localparam logic [5:0] ADDRESS_OFS = 6'h05;
  localparam logic [5:0] ADDRESS_STATUS = 6'h06;
  localparam logic [5:0] ADDRESS_DROP_COUNT = 6'h07;
  localparam logic [5:0] ADDRESS_ENGINE_IDLE = 6'h08;

  // 0.12 of the symbol rate, in 1/65536 of a turn per symbol
  localparam logic signed [15:0] OFS_LIMIT = 16'sd7864;

  logic rst;
  logic write;
  logic [15:0] drop_count;
  logic dropped;
  logic [15:0] read_value;
  logic known;
  logic reply_unknown;
  logic ofs_outside;
  logic ofs_range;

  // stage the core reset
  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  assign write = access_valid && access_write;

  // write the control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_en <= PRESENT;
      lms_step <= 4'd1;
      env_mid <= 12'd360;
      ring_target <= 12'd216;
      est_shift <= 4'd6;
      est_hold <= 1'b0;
    end else if (write) begin
      case (access_address)
        ADDRESS_ENGINE_EN: begin
          engine_en <= access_wdata[7:0] & PRESENT;
        end
        ADDRESS_LMS_STEP: begin
          lms_step <= access_wdata[3:0];
        end
        ADDRESS_ENV_MID: begin
          env_mid <= access_wdata[11:0];
        end
        ADDRESS_RING_TARGET: begin
          ring_target <= access_wdata[11:0];
        end
        ADDRESS_EST_CTRL: begin
          est_shift <= access_wdata[3:0];
          est_hold <= access_wdata[4];
        end
        default: begin
        end
      endcase
    end
  end

  // pass offset writes to the estimator
  always_ff @(posedge clk) begin
    if (rst) begin
      ofs_write <= 1'b0;
    end else begin
      ofs_write <= write && (access_address == ADDRESS_OFS);
    end
  end

  always_ff @(posedge clk) begin
    ofs_wdata <= access_wdata;
  end

  // flag an offset beyond the acquisition range until the next offset write
  // The write clears the flag in the cycle that loads the estimator, so the old estimate does not set it again.
  assign ofs_outside = ($signed(ofs_value) > OFS_LIMIT) || ($signed(ofs_value) < -OFS_LIMIT);

  always_ff @(posedge clk) begin
    if (rst || ofs_write) begin
      ofs_range <= 1'b0;
    end else if (ofs_outside) begin
      ofs_range <= 1'b1;
    end
  end

  // count dropped blocks, cleared by any write
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
      dropped <= 1'b0;
    end else begin
      if (write && (access_address == ADDRESS_DROP_COUNT)) begin
        drop_count <= '0;
      end else if (drop_pulse && (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (drop_pulse) begin
        dropped <= 1'b1;
      end else if (write && (access_address == ADDRESS_DROP_COUNT)) begin
        dropped <= 1'b0;
      end
    end
  end

  // select the read value
  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (access_address)
      ADDRESS_ENGINE_EN: begin
        read_value[7:0] = engine_en;
      end
      ADDRESS_LMS_STEP: begin
        read_value[3:0] = lms_step;
      end
      ADDRESS_ENV_MID: begin
        read_value[11:0] = env_mid;
      end
      ADDRESS_RING_TARGET: begin
        read_value[11:0] = ring_target;
      end
      ADDRESS_EST_CTRL: begin
        read_value[4:0] = {est_hold, est_shift};
      end
      ADDRESS_OFS: begin
        read_value = ofs_value;
      end
      ADDRESS_STATUS: begin
        read_value[7:0] = {ofs_range, dropped, started, aligned, lane_reset};
      end
      ADDRESS_DROP_COUNT: begin
        read_value = drop_count;
      end
      ADDRESS_ENGINE_IDLE: begin
        read_value[7:0] = engine_idle & PRESENT;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // reply one cycle after the access
  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      reply_unknown <= !known;
      reply_data <= (known && !access_write) ? read_value : 16'd0;
    end
  end

  // answer 10 for an address without a register, else 00
  assign reply_status = {reply_unknown, 1'b0};

endmodule
