// Input steering behind a two-entry skid buffer, with per-target credits and a registered ready.
module ha_steer_skid #(
  parameter int WIDTH = 8,
  parameter int TARGETS = 4,
  parameter int CREDITS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               open,                          // ready may rise
  input  logic               in_valid,
  input  logic [TARGETS-1:0] in_target,                     // one-hot
  input  logic [WIDTH-1:0]   in_payload,
  output logic               ready,
  input  logic [TARGETS-1:0] credit_return,
  output logic [TARGETS-1:0] out_valid,
  output logic [WIDTH-1:0]   out_payload
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic               accept;
  logic [1:0]         count;
  logic               head_index;
  logic [TARGETS-1:0] entry_target [2];
  logic [WIDTH-1:0]   entry_payload [2];
  logic               waiting;
  logic               candidate_valid;
  logic [TARGETS-1:0] candidate_target;
  logic [WIDTH-1:0]   candidate_payload;
  logic [TARGETS-1:0] credit_available;
  logic               send;
  logic               pop;
  logic               push;
  logic [1:0]         count_next;
  logic               tail_index;

  assign accept = in_valid && ready;
  assign waiting = count != 2'd0;

  // CANDIDATE
  // The oldest waiting entry goes first, so requests leave in order.
  assign candidate_valid = waiting || accept;
  assign candidate_target = waiting ? entry_target[head_index] : in_target;
  assign candidate_payload = waiting ? entry_payload[head_index] : in_payload;
  assign send = candidate_valid && (candidate_target & credit_available) != '0;

  assign pop = waiting && send;
  assign push = accept && (waiting || !send);
  assign count_next = count + 2'(push) - 2'(pop);
  assign tail_index = head_index ^ (count == 2'd1);

  // SKID BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head_index <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      head_index <= head_index ^ pop;
      ready <= open && count_next != 2'd2;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic load;
    logic gated_clk;

    assign load = accept && tail_index == 1'(i);

    always_ff @(posedge clk) begin
      if (load) begin
        entry_target[i] <= in_target;
      end
    end

    ha_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [WIDTH-1:0] payload;

    assign entry_payload[i] = payload;

    always_ff @(posedge gated_clk) begin
      payload <= in_payload;
    end
  end

  // OUTPUT REGISTER
  logic out_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else if (send) begin
      out_valid <= candidate_target;
    end else begin
      out_valid <= '0;
    end
  end

  // The payload loads with any candidate, sent or not: the targets read it only with their valid.
  ha_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (candidate_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    out_payload <= candidate_payload;
  end

  // CREDITS
  logic [TARGETS-1:0] credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= credit_return;
    end
  end

  for (genvar t = 0; t < TARGETS; t++) begin : g_credit
    logic [CREDIT_W-1:0] credits;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_W'(CREDITS);
      end else begin
        credits <= credits - CREDIT_W'(send && candidate_target[t]) + CREDIT_W'(credit_returned[t]);
      end
    end

    assign credit_available[t] = credits != '0;
  end

  // CHECKS
  one_target: assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && ready) || (in_target != '0 && (in_target & (in_target - 1'b1)) == '0));

endmodule
