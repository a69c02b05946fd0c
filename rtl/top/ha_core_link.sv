// Core side of the reset handshake between the two clock domains.
module ha_core_link (
  input  logic clk,
  input  logic rst_n,

  // MC SIDE
  input  logic mc_ack,                                      // from the other domain
  input  logic mc_ready,                                    // from the other domain
  output logic core_request,

  // CORE SIDE
  input  logic settled,
  output logic run,                                         // crossings aligned and in use
  output logic consume,                                     // freed lines may be taken
  output logic write_clear,                                 // clear the request write pointer
  output logic read_clear,                                  // clear the record and freed-line read pointers
  output logic read_allowed,                                // records may be read
  output logic flush_done,
  output logic mc_down,
  output logic started                                      // the core side has run since its reset
);

  typedef enum logic [1:0] {
    IDLE,                                                   // waiting for the MC side to come up idle
    REQUEST,                                                // asking the MC side to run
    RUN,
    FLUSH                                                   // the MC side went down; taking its last freed lines
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       ack;
  logic       ready;
  logic       mc_idle;
  logic [1:0] idle_history;
  logic [1:0] flush_cycles;

  ha_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({mc_ack, mc_ready}),
    .q     ({ack, ready})
  );

  // The two bits of the MC state can change together and cross apart for one cycle, so
  // the idle code counts only after three samples in a row.
  assign mc_idle = !ack && ready;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (mc_idle && idle_history == 2'b11) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack) begin
          state_next = RUN;
        end else if (!ready) begin
          state_next = IDLE;
        end
      end
      RUN: begin
        if (!ack) begin
          state_next = FLUSH;
        end
      end
      default: begin
        if (flush_cycles == 2'd3 && settled) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      idle_history <= '0;
      flush_cycles <= '0;
      core_request <= 1'b0;
      mc_down <= 1'b1;
      started <= 1'b0;
    end else begin
      state <= state_next;
      idle_history <= {idle_history[0], mc_idle};
      if (state == FLUSH) begin
        flush_cycles <= flush_cycles + 2'(flush_cycles != 2'd3);
      end else begin
        flush_cycles <= '0;
      end
      core_request <= state_next != IDLE;
      mc_down <= state_next != RUN;
      if (state_next == RUN) begin
        started <= 1'b1;
      end
    end
  end

  // The write pointer is cleared only while the MC side is seen not running, which is at
  // least two cycles before the request rises again.
  assign run = state == RUN;
  assign consume = state == RUN || state == FLUSH;
  assign write_clear = state == IDLE && !(ack && ready);
  assign read_clear = state == IDLE || state == REQUEST;
  assign read_allowed = state == RUN && ack;
  assign flush_done = state == FLUSH && state_next == IDLE;

endmodule
