// Writeback data steering by HTID behind a skid buffer, with beat credits per slice.
module ha_writeback_steer
  import ha_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                open,

  // PINS
  input  logic                wb_valid,
  output logic                wb_ready,
  input  logic [HTID_W-1:0]   wb_htid,
  input  logic                wb_status,
  input  logic [DATA_W-1:0]   wb_data,

  // SLICES
  input  logic [SLICES-1:0]   slice_credit,
  output logic [SLICES-1:0]   slice_valid,
  output logic [INDEX_W-1:0]  out_index,
  output logic                out_status,
  output logic [DATA_W-1:0]   out_data
);

  logic [SLICES-1:0] target;

  always_comb begin
    target = '0;
    target[wb_htid[HTID_W-1 -: SLICE_W]] = 1'b1;
  end

  ha_steer_skid #(
    .WIDTH   (INDEX_W + 1 + DATA_W),
    .TARGETS (SLICES),
    .CREDITS (WB_CREDITS)
  ) u_skid (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .open          (open),
    .in_valid      (wb_valid),
    .in_target     (target),
    .in_payload    ({wb_htid[INDEX_W-1:0], wb_status, wb_data}),
    .ready         (wb_ready),
    .credit_return (slice_credit),
    .out_valid     (slice_valid),
    .out_payload   ({out_index, out_status, out_data})
  );

endmodule
