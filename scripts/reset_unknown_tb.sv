// Four-state start from unknown: after reset no valid, ready or credit output may be unknown.
`timescale 1ns/1ps

module reset_unknown_tb;

  localparam int RESET_EDGES = 8;       // least reset length of the specification
  localparam int RUN_EDGES = 200;       // idle cycles checked after the release

  logic core_clk = 1'b0;
  logic mc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mc_rst_n = 1'b0;
  int core_edges;

  always #0.5555ns core_clk = ~core_clk;
  always #0.625ns mc_clk = ~mc_clk;
  always @(posedge core_clk) core_edges++;

  // Payload inputs stay unknown throughout, with every valid at 0, so that a control output that
  // follows payload without its valid shows up too. Payload outputs, last included, may stay
  // unknown while their valid is 0.
`ifdef RESET_TOP
  localparam int CHAINS = ha_pkg::CHAINS;
  wire req_ready, snp_req_valid, wb_ready, rsp_valid, mcreq_valid, mcwd_valid;

  eider_ha dut (
    .core_clk(core_clk), .mc_clk(mc_clk), .core_rst_n(core_rst_n), .mc_rst_n(mc_rst_n),
    .scan_en(1'b0), .scan_in({CHAINS{1'bx}}), .scan_out(),
    .req_valid(1'b0), .req_ready(req_ready), .req_opcode('x), .req_addr('x), .req_src('x), .req_txn('x), .req_data('x),
    .snp_req_valid(snp_req_valid), .snp_req_ready(1'b1), .snp_req_htid(), .snp_req_addr(), .snp_req_type(), .snp_req_src(),
    .snp_rsp_valid(1'b0), .snp_rsp_htid('x), .snp_rsp_opcode('x),
    .wb_valid(1'b0), .wb_ready(wb_ready), .wb_htid('x), .wb_status('x), .wb_data('x),
    .rsp_valid(rsp_valid), .rsp_ready(1'b1), .rsp_opcode(), .rsp_dst(), .rsp_txn(), .rsp_htid(), .rsp_last(), .rsp_data(),
    .mcreq_valid(mcreq_valid), .mcreq_ready(1'b1), .mcreq_opcode(), .mcreq_addr(), .mcreq_tag(),
    .mcrd_valid(1'b0), .mcrd_tag('x), .mcrd_status('x), .mcrd_data('x),
    .mcwd_valid(mcwd_valid), .mcwd_ready(1'b1), .mcwd_last(), .mcwd_data()
  );

  wire [5:0] control = {req_ready, wb_ready, snp_req_valid, rsp_valid, mcreq_valid, mcwd_valid};
  wire [5:0] offers = {2'b0, snp_req_valid, rsp_valid, mcreq_valid, mcwd_valid};
  wire [5:0] accepts = {req_ready, wb_ready, 4'b0};
  localparam string NAMES = "req_ready wb_ready snp_req_valid rsp_valid mcreq_valid mcwd_valid";
`else
  localparam int CHAINS = ha_pkg::SLICE_CHAINS;
  logic in_mc_down = 1'b1;
  wire in_req_credit, in_wb_credit, out_snp_valid, out_mcreq_valid, out_wd_valid, out_rsp_valid;

  ha_slice dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(1'b0), .scan_in({CHAINS{1'bx}}), .scan_out(),
    .in_req_valid(1'b0), .in_req_opcode('x), .in_req_addr('x), .in_req_src('x), .in_req_txn('x), .in_req_credit(in_req_credit),
    .in_srsp_valid(1'b0), .in_srsp_index('x), .in_srsp_opcode('x),
    .in_wb_valid(1'b0), .in_wb_index('x), .in_wb_status('x), .in_wb_data('x), .in_wb_credit(in_wb_credit),
    .in_mcans_valid(1'b0), .in_mcans_slot('x), .in_mcans_status('x), .in_mc_down(in_mc_down),
    .out_snp_valid(out_snp_valid), .out_snp_index(), .out_snp_addr(), .out_snp_type(), .out_snp_src(), .out_snp_credit(1'b0),
    .out_mcreq_valid(out_mcreq_valid), .out_mcreq_opcode(), .out_mcreq_addr(), .out_mcreq_slot(), .out_mcreq_credit(1'b0),
    .out_wd_valid(out_wd_valid), .out_wd_last(), .out_wd_data(), .out_wd_credit(1'b0),
    .out_rsp_valid(out_rsp_valid), .out_rsp_kind(), .out_rsp_opcode(), .out_rsp_dst(), .out_rsp_txn(), .out_rsp_index(),
    .out_rsp_slot(), .out_rsp_last(), .out_rsp_data(), .out_rsp_credit(1'b0)
  );

  wire [5:0] control = {in_req_credit, in_wb_credit, out_snp_valid, out_mcreq_valid, out_wd_valid, out_rsp_valid};
  wire [5:0] offers = {2'b0, out_snp_valid, out_mcreq_valid, out_wd_valid, out_rsp_valid};
  wire [5:0] accepts = {in_req_credit, in_wb_credit, 4'b0};
  localparam string NAMES = "in_req_credit in_wb_credit out_snp_valid out_mcreq_valid out_wd_valid out_rsp_valid";
`endif

  // CHECK
  // From the second edge of the reset on, every control output is known, and nothing is offered
  // or accepted until the release.
  int faults;

  task automatic check(input string phase);
    if ($isunknown(control)) begin
      if (faults < 10)
        $display("%s, core edge %0d: unknown control output, {%s} = %b", phase, core_edges, NAMES, control);
      faults++;
    end
    if (phase == "reset" && (offers !== '0 || accepts !== '0)) begin
      if (faults < 10)
        $display("reset, core edge %0d: a port offers or accepts during reset, {%s} = %b", core_edges, NAMES, control);
      faults++;
    end
  endtask

  initial begin
    repeat (2) @(posedge core_clk);
    repeat (RESET_EDGES) begin
      @(negedge core_clk);
      check("reset");
    end
    repeat (RESET_EDGES) @(posedge mc_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    mc_rst_n = 1'b1;
`ifndef RESET_TOP
    repeat (4) @(negedge core_clk);
    in_mc_down = 1'b0;
`endif
    repeat (RUN_EDGES) begin
      @(negedge core_clk);
      check("after reset");
    end
    if (faults != 0) begin
      $error("RESET UNKNOWN FAIL: %0d faults", faults);
    end else begin
      $display("RESET UNKNOWN PASS: %s known from the second reset edge, %0d cycles after the release", NAMES, RUN_EDGES);
    end
    $finish;
  end

endmodule
