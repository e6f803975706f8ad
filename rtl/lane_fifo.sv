// ADC lane capture and FIFO

module lane_fifo (
  input  logic        fclk,
  input  logic [95:0] adc_data,
  input  logic        clk,
  input  logic        rst_in,
  input  logic        release_write,
  output logic        acknowledged,
  output logic        lane_reset,
  input  logic        lanes_in_reset,
  input  logic        pop,
  output logic        head_valid,
  output logic [95:0] head_data,
  output logic        head_marker,
  output logic        head_filler
);

  typedef enum logic [2:0] {
    DRAIN,
    REQUEST,
    HOLD,
    RELEASE,
    RUN
  } handshake_t;

  localparam logic [5:0] MARKER_SAMPLE = 6'h1F;
  localparam logic [5:0] FILLER_SAMPLE = 6'h20;
  localparam int LONG_RESET_CYCLES = 32;

  logic rst;
  logic [LONG_RESET_CYCLES-2:0] reset_history;
  logic long_reset;
  handshake_t state;
  handshake_t state_next;
  logic request_q;
  logic write_reset;
  logic acknowledge;

  logic [95:0] capture_q;
  logic capture_marker;
  logic capture_filler;
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [97:0] entry [8];

  logic [3:0] write_gray_sync;
  logic [3:0] write_pointer_sync;
  logic read_hold;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_pointer_next;
  logic available;
  logic load;

  // stage the core reset
  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // Count the core reset's cycles with a shift register, which is known
  // after as many cycles of reset even when it starts unknown.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[LONG_RESET_CYCLES-3:0], rst};
  end

  assign long_reset = rst && (&reset_history);

  // Step the write-side reset handshake. A reset that finds the acknowledge
  // of an earlier request still high waits in DRAIN for it to fall, so that
  // a stale acknowledge is never taken for the new request. A reset that has
  // lasted 32 cycles holds the handshake in REQUEST, so that its state is
  // known at power-up too. A lane with a running fclk has passed REQUEST by
  // then from every state, so the hold changes no handshake in progress.
  always_comb begin
    state_next = state;
    if (long_reset) begin
      state_next = REQUEST;
    end else begin
      case (state)
        DRAIN: begin
          if (!acknowledge) begin
            state_next = REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge) begin
            state_next = HOLD;
          end
        end
        HOLD: begin
          if (release_write && !rst) begin
            state_next = RELEASE;
          end
        end
        RELEASE: begin
          if (rst) begin
            state_next = acknowledge ? DRAIN : REQUEST;
          end else if (!acknowledge) begin
            state_next = RUN;
          end
        end
        RUN: begin
          if (rst) begin
            state_next = REQUEST;
          end
        end
        default: begin
          state_next = DRAIN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    request_q <= (state_next == REQUEST) || (state_next == HOLD);
    lane_reset <= (state_next != RUN);
  end

  assign acknowledged = (state == HOLD);

  // pass the request to the lane clock
  sync_2ff u_request_sync (
    .clk (fclk),
    .rst (1'b0),
    .d   (request_q),
    .q   (write_reset)
  );

  // return the acknowledge to the core clock
  sync_2ff u_acknowledge_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (write_reset),
    .q   (acknowledge)
  );

  // capture the lane
  always_ff @(posedge fclk) begin
    capture_q <= adc_data;
  end

  // Flag markers and fillers on the lane clock and store the flags with the
  // word, so that the core side compares nothing behind its read mux.
  always_comb begin
    capture_marker = 1'b1;
    capture_filler = 1'b1;
    for (int i = 0; i < 16; i++) begin
      capture_marker = capture_marker && (capture_q[6*i +: 6] == MARKER_SAMPLE);
      capture_filler = capture_filler && (capture_q[6*i +: 6] == FILLER_SAMPLE);
    end
  end

  // write one entry every lane cycle
  always_ff @(posedge fclk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
    end
  end

  always_ff @(posedge fclk) begin
    if (!write_reset) begin
      entry[write_pointer[2:0]] <= {capture_filler, capture_marker, capture_q};
    end
  end

  // bring the write pointer to the core clock
  sync_2ff #(
    .WIDTH (4)
  ) u_pointer_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // Hold the read side at the synchronized write pointer until every lane
  // runs. A write side that runs while another lane is still in reset then
  // never laps its reader, and the four lanes start reading together.
  assign read_hold = rst || lanes_in_reset;

  // decode the synchronized write pointer
  always_comb begin
    write_pointer_sync[3] = write_gray_sync[3];
    for (int i = 2; i >= 0; i--) begin
      write_pointer_sync[i] = write_pointer_sync[i + 1] ^ write_gray_sync[i];
    end
  end

  // refill the head when it empties or is popped
  assign available = (read_gray != write_gray_sync);
  assign load = !read_hold && available && (!head_valid || pop);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (read_hold) begin
      read_pointer <= write_pointer_sync;
      read_gray <= write_gray_sync;
      head_valid <= 1'b0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // read the entry that the synchronized pointer has released
  always_ff @(posedge clk) begin
    if (load) begin
      {head_filler, head_marker, head_data} <= entry[read_pointer[2:0]];
    end
  end

endmodule
