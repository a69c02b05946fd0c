// Request input: slice fold ahead of the input register, skid buffer and request credits.
module ha_request_input
  import ha_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                open,

  // PINS
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [3:0]          req_opcode,
  input  logic [ADDR_W-1:0]   req_addr,
  input  logic [SRC_W-1:0]    req_src,
  input  logic [TXN_W-1:0]    req_txn,
  input  logic [CFG_W-1:0]    req_data,

  // SLICES AND CONFIGURATION UNIT
  input  logic [SLICES-1:0]   slice_credit,
  input  logic                config_credit,
  output logic [SLICES-1:0]   slice_valid,
  output logic                config_valid,
  output logic [3:0]          out_opcode,
  output logic [ADDR_W-1:0]   out_addr,
  output logic [SRC_W-1:0]    out_src,
  output logic [TXN_W-1:0]    out_txn,
  output logic [CFG_W-1:0]    out_data,
  output logic                counted                       // a read or writeback went to its slice
);

  localparam int PAYLOAD_W = 4 + ADDR_W + SRC_W + TXN_W + CFG_W;

  logic              to_config;
  logic [SLICE_W-1:0] slice;
  logic [SLICES:0]   target;
  logic [SLICES:0]   out_valid;

  // SLICE FOLD
  // The fold sits between the pins and the input register on purpose: the register then
  // drives the slices directly and the far slice gets the whole cycle for its wire.
  assign to_config = req_opcode != REQ_RD_SHARED && req_opcode != REQ_RD_UNIQUE && req_opcode != REQ_WRITEBACK;
  assign slice = slice_of(req_addr);

  always_comb begin
    target = '0;
    if (to_config) begin
      target[SLICES] = 1'b1;
    end else begin
      target[{1'b0, slice}] = 1'b1;
    end
  end

  ha_steer_skid #(
    .WIDTH   (PAYLOAD_W),
    .TARGETS (SLICES + 1),
    .CREDITS (REQ_CREDITS),
    .LAST_CREDITS (CFG_CREDITS)
  ) u_skid (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .open          (open),
    .in_valid      (req_valid),
    .in_target     (target),
    .in_payload    ({req_opcode, req_addr, req_src, req_txn, req_data}),
    .ready         (req_ready),
    .credit_return ({config_credit, slice_credit}),
    .out_valid     (out_valid),
    .out_payload   ({out_opcode, out_addr, out_src, out_txn, out_data})
  );

  assign slice_valid = out_valid[SLICES-1:0];
  assign config_valid = out_valid[SLICES];
  assign counted = slice_valid != '0;

endmodule
