// Result merger

module result_merger (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         desc_valid,
  input  logic [2:0]   desc_engine,
  input  logic         desc_slot,
  input  logic         desc_dropped,
  input  logic [15:0]  slot_ready,
  output logic [7:0]   rob_re,
  output logic [6:0]   rob_raddr,
  input  logic [511:0] rob_rdata,
  output logic [63:0]  fec_data,
  output logic         fec_valid
);

  localparam logic [5:0] LAST_WORD = 6'd59;

  logic rst;

  // descriptor queue
  logic [4:0] queue [32];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic queue_empty;

  // head of the queue
  logic head_valid;
  logic [2:0] head_engine;
  logic head_slot;
  logic head_dropped;
  logic consume;

  // slot readout
  logic reading;
  logic [2:0] engine;
  logic slot;
  logic [5:0] word;
  logic [2:0] engine_0;
  logic returning_1;
  logic returning_2;
  logic [2:0] engine_1;
  logic [2:0] engine_2;

  // stage the core reset
  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // queue the descriptors in block order
  always_ff @(posedge clk) begin
    if (desc_valid) begin
      queue[write_pointer[4:0]] <= {desc_dropped, desc_slot, desc_engine};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (desc_valid) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  assign queue_empty = (write_pointer == read_pointer);

  // skip a dropped block, or take a block once the engine has filled its slot
  assign consume = head_valid && !reading && (head_dropped || slot_ready[{head_engine, head_slot}]);

  // keep the next descriptor in a register
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
    end else if (!head_valid || consume) begin
      head_valid <= !queue_empty;
      if (!queue_empty) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || consume) begin
      {head_dropped, head_slot, head_engine} <= queue[read_pointer[4:0]];
    end
  end

  // read the 60 words of the slot
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      word <= '0;
    end else if (reading) begin
      word <= word + 6'd1;
      if (word == LAST_WORD) begin
        reading <= 1'b0;
      end
    end else if (consume && !head_dropped) begin
      reading <= 1'b1;
      word <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      engine <= head_engine;
      slot <= head_slot;
    end
  end

  // issue the reads
  always_ff @(posedge clk) begin
    if (rst) begin
      rob_re <= '0;
    end else begin
      rob_re <= reading ? (8'd1 << engine) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    rob_raddr <= {slot, word};
    engine_0 <= engine;
  end

  // follow each read to its data, two cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      returning_1 <= 1'b0;
      returning_2 <= 1'b0;
    end else begin
      returning_1 <= |rob_re;
      returning_2 <= returning_1;
    end
  end

  always_ff @(posedge clk) begin
    engine_1 <= engine_0;
    engine_2 <= engine_1;
  end

  // select the engine and drive the output
  always_ff @(posedge clk) begin
    if (rst) begin
      fec_valid <= 1'b0;
    end else begin
      fec_valid <= returning_2;
    end
  end

  // load every cycle, since a word without fec_valid carries no meaning
  always_ff @(posedge clk) begin
    fec_data <= rob_rdata[64*engine_2 +: 64];
  end

endmodule
