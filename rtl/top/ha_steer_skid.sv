// Input steering behind a two-entry skid buffer, with per-target credits and a registered ready.
module ha_steer_skid #(
  parameter int WIDTH = 8,
  parameter int TARGETS = 4,
  parameter int CREDITS = 4,
  parameter int LAST_CREDITS = CREDITS                      // the last target's own count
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

  logic               accept;
  logic [1:0]         count;
  logic               head_index;
  logic [TARGETS-1:0] entry_target [2];
  logic [WIDTH-1:0]   entry_payload [2];
  logic               waiting;
  logic [TARGETS-1:0] head_target;
  logic               head_send;
  logic               in_send;
  logic               candidate_valid;
  logic [WIDTH-1:0]   candidate_payload;
  logic [TARGETS-1:0] credit_available;
  logic               pop;
  logic               tail_index;
  logic [TARGETS-1:0] spend;

  assign accept = in_valid && ready;
  assign waiting = count != 2'd0;

  // CANDIDATE
  // The oldest waiting entry goes first, so requests leave in order. Only an empty buffer
  // lets the input's own target decide, which keeps that late signal off the count and ready.
  assign head_target = entry_target[head_index];
  assign head_send = (head_target & credit_available) != '0;
  assign in_send = (in_target & credit_available) != '0;
  assign candidate_valid = waiting || accept;
  assign candidate_payload = waiting ? entry_payload[head_index] : in_payload;

  assign pop = waiting && head_send;
  assign spend = waiting ? head_target & {TARGETS{head_send}} : in_target & credit_available & {TARGETS{accept}};
  assign tail_index = head_index ^ (count == 2'd1);

  // SKID BUFFER
  // ready falls only when both entries are taken: a full buffer whose head stays, or one
  // entry whose head stays while another arrives.
  // The input's own target decides only in an empty buffer, so it selects between two counts.
  logic [1:0] count_next;
  logic [1:0] count_kept;
  logic       fills;

  always_comb begin
    case (count)
      2'd0:    count_kept = {1'b0, accept};
      2'd1:    count_kept = head_send ? {1'b0, accept} : {accept, !accept};
      default: count_kept = head_send ? 2'd1 : 2'd2;
    endcase
  end

  assign count_next = (in_send && count == 2'd0) ? 2'd0 : count_kept;
  assign fills = (count == 2'd2 && !head_send) || (count == 2'd1 && accept && !head_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head_index <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      head_index <= head_index ^ pop;
      ready <= open && !fills;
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
    end else begin
      out_valid <= spend;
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

  // The spend decision comes late from the input's target, so it reaches the counts only a cycle
  // later, through the output register's valid. Until then the spent credit still stands in the
  // count, and a target has a credit only while it holds more than the one being spent. The count
  // is a thermometer code (bit i set while more than i credits are held).
  for (genvar t = 0; t < TARGETS; t++) begin : g_credit
    localparam int HELD = (t == TARGETS - 1) ? LAST_CREDITS : CREDITS;

    logic [HELD-1:0] credits;
    logic [HELD-1:0] kept;

    assign kept = credit_returned[t] ? {credits[HELD-2:0], 1'b1} : credits;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= '1;
      end else if (out_valid[t]) begin
        credits <= {1'b0, kept[HELD-1:1]};
      end else begin
        credits <= kept;
      end
    end

    assign credit_available[t] = out_valid[t] ? credits[1] : credits[0];
  end

  // CHECKS
  one_target: assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && ready) || (in_target != '0 && (in_target & (in_target - 1'b1)) == '0));

endmodule
