// Snoop merge: one queue per slice and a round-robin arbiter in front of the snp_req_ flops.
module ha_snoop_merge
  import ha_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // SLICES
  input  logic [SLICES-1:0]   slice_valid,
  input  logic [SLICES-1:0][INDEX_W-1:0] slice_index,
  input  logic [SLICES-1:0][ADDR_W-1:0] slice_addr,
  input  logic [SLICES-1:0]   slice_type,
  input  logic [SLICES-1:0][SRC_W-1:0] slice_src,
  output logic [SLICES-1:0]   slice_credit,

  // PINS
  output logic                snp_req_valid,
  input  logic                snp_req_ready,
  output logic [HTID_W-1:0]   snp_req_htid,
  output logic [ADDR_W-1:0]   snp_req_addr,
  output logic                snp_req_type,
  output logic [SRC_W-1:0]    snp_req_src
);

  localparam int ENTRY_W = INDEX_W + ADDR_W + 1 + SRC_W;

  logic [SLICES-1:0]  head_valid;
  logic [ENTRY_W-1:0] head_data [SLICES];
  logic [SLICES-1:0]  grant;
  logic               load;
  logic               take;

  // QUEUES
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    ha_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (SNP_CREDITS)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .push        (slice_valid[s]),
      .push_data   ({slice_index[s], slice_addr[s], slice_type[s], slice_src[s]}),
      .pop         (take && grant[s]),
      .head_valid  (head_valid[s]),
      .head_data   (head_data[s])
    );
  end

  // ARBITER
  assign load = !snp_req_valid || snp_req_ready;
  assign take = load && head_valid != '0;

  ha_round_robin #(
    .COUNT (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (take),
    .grant   (grant)
  );

  // OUTPUT REGISTER
  logic [SLICE_W-1:0] grant_slice;
  logic [ENTRY_W-1:0] grant_data;

  always_comb begin
    grant_slice = '0;
    grant_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        grant_slice = SLICE_W'(s);
        grant_data = head_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_req_valid <= 1'b0;
      slice_credit <= '0;
    end else begin
      if (load) begin
        snp_req_valid <= take;
      end
      slice_credit <= take ? grant : '0;
    end
  end

  // A gate instead of a load mux keeps snp_req_ready off the enables of 49 flops.
  logic out_gated_clk;

  ha_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    snp_req_htid <= {grant_slice, grant_data[ENTRY_W-1 -: INDEX_W]};
    {snp_req_addr, snp_req_type, snp_req_src} <= grant_data[ENTRY_W-INDEX_W-1:0];
  end

endmodule
