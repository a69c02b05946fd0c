// Memory-controller side of the reset handshake between the two clock domains.
module ha_mc_link (
  input  logic clk,
  input  logic rst_n,
  input  logic core_request,                                // from the other domain
  input  logic drained,
  output logic mc_ack,
  output logic mc_ready,
  output logic run,                                         // the crossings may be used
  output logic clear                                        // pointers and freed-line counters restart
);

  // The state is its own code to the core side: {mc_ack, mc_ready}.
  localparam logic [1:0] RESET = 2'b00;                     // after this side's reset
  localparam logic [1:0] IDLE = 2'b01;
  localparam logic [1:0] RUN = 2'b11;
  localparam logic [1:0] DRAIN = 2'b10;                     // the core side went down

  logic [1:0] state;
  logic       request;

  ha_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_request),
    .q     (request)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESET;
    end else begin
      case (state)
        RESET: begin
          if (!request) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!request) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (drained) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign {mc_ack, mc_ready} = state;
  assign run = state == RUN && request;
  assign clear = state != RUN && !request;

endmodule
