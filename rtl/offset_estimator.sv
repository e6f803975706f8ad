// Frequency offset estimator

module offset_estimator #(
  parameter int ENGINES = 8
) (
  input  logic                    clk,
  input  logic                    rst_in,
  input  logic                    blk_event,
  input  logic [7:0]              blk_num,
  output logic [9:0]              ofs_block,
  input  logic [ENGINES-1:0]      sum_valid,
  input  logic [8*ENGINES-1:0]    sum_tag,
  input  logic [17*ENGINES-1:0]   sum_value,
  output logic [ENGINES-1:0]      sum_ack,
  input  logic [3:0]              est_shift,
  input  logic                    est_hold,
  input  logic                    ofs_write,
  input  logic [15:0]             ofs_wdata,
  output logic [15:0]             ofs_value
);

  localparam int Pending = 4;

  logic                    rst;
  logic [3:0]              shift_q;
  logic                    hold_q;
  logic [ENGINES-1:0]      offered;
  logic [ENGINES-1:0]      grant;
  logic [7:0]              granted_tag;
  logic [16:0]             granted_value;
  logic                    arrival_valid_q;
  logic [7:0]              arrival_tag_q;
  logic [16:0]             arrival_value_q;
  logic [Pending-1:0]      pending_valid_q;
  logic [7:0]              pending_tag_q [Pending];
  logic signed [16:0]      pending_value_q [Pending];
  logic [Pending-1:0]      free_slot;
  logic [Pending-1:0]      due_q;
  logic [Pending-1:0]      retire;
  logic [Pending-1:0]      due_next;
  logic [15:0]             due_sum;
  logic [15:0]             due_sum_q;
  logic [7:0]              next_block_q;
  logic [7:0]              age [Pending];
  logic [15:0]             offset_q;
  logic [15:0]             offset_next;
  logic [9:0]              offset_rounded;

  // Register the unit reset and the estimator settings
  always_ff @(posedge clk) begin
    rst <= rst_in;
    shift_q <= est_shift;
    hold_q <= est_hold;
  end

  // Take one sum a cycle, lowest engine first
  assign offered = sum_valid & ~sum_ack;

  always_comb begin
    grant = '0;
    granted_tag = '0;
    granted_value = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (offered[e]) begin
        grant = ENGINES'(1) << e;
        granted_tag = sum_tag[8*e +: 8];
        granted_value = sum_value[17*e +: 17];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_ack <= '0;
      arrival_valid_q <= 1'b0;
    end else begin
      sum_ack <= grant;
      arrival_valid_q <= |offered;
    end
    arrival_tag_q <= granted_tag;
    arrival_value_q <= granted_value;
  end

  // Queue the sum in the lowest free slot, or drop it when all four are taken
  always_comb begin
    free_slot = '0;
    for (int i = Pending - 1; i >= 0; i--) begin
      if (!pending_valid_q[i]) begin
        free_slot = Pending'(1) << i;
      end
    end
  end

  assign retire = blk_event ? due_q : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= '0;
    end else begin
      pending_valid_q <= (pending_valid_q & ~retire) | (arrival_valid_q ? free_slot : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Pending; i++) begin
      if (arrival_valid_q && free_slot[i]) begin
        pending_tag_q[i] <= arrival_tag_q;
        pending_value_q[i] <= arrival_value_q;
      end
    end
  end

  // Count block numbers to know the next block ahead of its first word
  always_ff @(posedge clk) begin
    if (rst) begin
      next_block_q <= '0;
    end else if (blk_event) begin
      next_block_q <= blk_num + 8'd1;
    end
  end

  // Find the updates due at the next block and sum them ahead of time, or
  // discard them while held. Block events are at least 60 cycles apart, so
  // one cycle of lag in the block number after an event never reaches the
  // next event.
  always_comb begin
    due_sum = '0;
    for (int i = 0; i < Pending; i++) begin
      age[i] = next_block_q - pending_tag_q[i];
      due_next[i] = pending_valid_q[i] & ~retire[i] & (age[i] >= 8'd12);
      if (due_next[i] && !hold_q) begin
        due_sum = due_sum + 16'(pending_value_q[i] >>> shift_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      due_q <= '0;
      due_sum_q <= '0;
    end else begin
      due_q <= due_next;
      due_sum_q <= due_sum;
    end
  end

  // Apply the due updates, or the register write, and publish the block offset
  always_comb begin
    if (ofs_write) begin
      offset_next = ofs_wdata;
    end else if (blk_event) begin
      offset_next = offset_q + due_sum_q;
    end else begin
      offset_next = offset_q;
    end
  end

  assign offset_rounded = 10'((offset_next + 16'd32) >> 6);

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_q <= '0;
      ofs_block <= '0;
    end else begin
      offset_q <= offset_next;
      if (blk_event) begin
        ofs_block <= offset_rounded;
      end
    end
  end

  assign ofs_value = offset_q;

endmodule
