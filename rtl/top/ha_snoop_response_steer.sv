// Snoop response steering to the slice named by the HTID.
module ha_snoop_response_steer
  import ha_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                snp_rsp_valid,
  input  logic [HTID_W-1:0]   snp_rsp_htid,
  input  logic [1:0]          snp_rsp_opcode,
  output logic [SLICES-1:0]   slice_valid,
  output logic [INDEX_W-1:0]  out_index,
  output logic [1:0]          out_opcode
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_valid[s] <= snp_rsp_valid && snp_rsp_htid[HTID_W-1 -: SLICE_W] == SLICE_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    out_index <= snp_rsp_htid[INDEX_W-1:0];
    out_opcode <= snp_rsp_opcode;
  end

endmodule
