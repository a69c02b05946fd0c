// One tracker slice of the home agent.
module ha_slice
  import ha_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]    scan_in,           // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]    scan_out,

  // requests
  input  logic                       in_req_valid,
  input  logic [1:0]                 in_req_opcode,
  input  logic [ADDR_W-1:0]          in_req_addr,
  input  logic [SRC_W-1:0]           in_req_src,
  input  logic [TXN_W-1:0]           in_req_txn,
  output logic                       in_req_credit,

  // snoop responses
  input  logic                       in_srsp_valid,
  input  logic [$clog2(ENTRIES)-1:0] in_srsp_index,
  input  logic [1:0]                 in_srsp_opcode,

  // writeback data
  input  logic                       in_wb_valid,
  input  logic [$clog2(ENTRIES)-1:0] in_wb_index,
  input  logic                       in_wb_status,
  input  logic [DATA_W-1:0]          in_wb_data,
  output logic                       in_wb_credit,

  // MC answers
  input  logic                       in_mcans_valid,
  input  logic [SLICE_SLOT_W-1:0]    in_mcans_slot,
  input  logic [1:0]                 in_mcans_status,
  input  logic                       in_mc_down,

  // snoop requests
  output logic                       out_snp_valid,
  output logic [$clog2(ENTRIES)-1:0] out_snp_index,
  output logic [ADDR_W-1:0]          out_snp_addr,
  output logic                       out_snp_type,
  output logic [SRC_W-1:0]           out_snp_src,
  input  logic                       out_snp_credit,

  // MC requests
  output logic                       out_mcreq_valid,
  output logic [1:0]                 out_mcreq_opcode,
  output logic [ADDR_W-1:0]          out_mcreq_addr,
  output logic [SLICE_SLOT_W-1:0]    out_mcreq_slot,
  input  logic                       out_mcreq_credit,

  // write data
  output logic                       out_wd_valid,
  output logic                       out_wd_last,
  output logic [DATA_W-1:0]          out_wd_data,
  input  logic                       out_wd_credit,

  // responses
  output logic                       out_rsp_valid,
  output logic [1:0]                 out_rsp_kind,
  output logic [2:0]                 out_rsp_opcode,
  output logic [SRC_W-1:0]           out_rsp_dst,
  output logic [TXN_W-1:0]           out_rsp_txn,
  output logic [$clog2(ENTRIES)-1:0] out_rsp_index,
  output logic [SLICE_SLOT_W-1:0]    out_rsp_slot,
  output logic                       out_rsp_last,
  output logic [DATA_W-1:0]          out_rsp_data,
  input  logic                       out_rsp_credit
);

  localparam int ENTRY_W = $clog2(ENTRIES);

  // Chains are stitched into the netlist, so the RTL only ties the outputs.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic                    srsp_valid;
  logic [ENTRY_W-1:0]      srsp_index;
  logic [1:0]              srsp_opcode;
  logic                    mcans_valid;
  logic [SLICE_SLOT_W-1:0] mcans_slot;
  logic [1:0]              mcans_status;
  logic                    mc_down;
  logic                    snp_credit;
  logic                    mcreq_credit;
  logic                    wd_credit;
  logic                    rsp_credit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      srsp_valid <= 1'b0;
      mcans_valid <= 1'b0;
      mc_down <= 1'b0;
      snp_credit <= 1'b0;
      mcreq_credit <= 1'b0;
      wd_credit <= 1'b0;
      rsp_credit <= 1'b0;
    end else begin
      srsp_valid <= in_srsp_valid;
      mcans_valid <= in_mcans_valid;
      mc_down <= in_mc_down;
      snp_credit <= out_snp_credit;
      mcreq_credit <= out_mcreq_credit;
      wd_credit <= out_wd_credit;
      rsp_credit <= out_rsp_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    srsp_index <= in_srsp_index;
    srsp_opcode <= in_srsp_opcode;
    mcans_slot <= in_mcans_slot;
    mcans_status <= in_mcans_status;
  end

  // INGRESS
  logic              head_valid;
  logic [1:0]        head_opcode;
  logic [ADDR_W-1:0] head_addr;
  logic [SRC_W-1:0]  head_src;
  logic [TXN_W-1:0]  head_txn;
  logic [BUCKET_W-1:0] head_bucket;
  logic              req_take;

  ha_slice_ingress u_ingress (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (in_req_valid),
    .push_opcode(in_req_opcode),
    .push_addr  (in_req_addr),
    .push_src   (in_req_src),
    .push_txn   (in_req_txn),
    .pop        (req_take),
    .head_valid (head_valid),
    .head_opcode(head_opcode),
    .head_addr  (head_addr),
    .head_src   (head_src),
    .head_txn   (head_txn),
    .head_bucket(head_bucket),
    .credit     (in_req_credit)
  );

  // TRACKER TABLE
  logic               free_valid;
  logic [ENTRY_W-1:0] free_index;
  logic               data_fetch;
  logic [ENTRY_W-1:0] data_index;
  logic               comp_fetch;
  logic [ENTRY_W-1:0] comp_fetch_index;
  logic               issue_fetch;
  logic [ENTRY_W-1:0] issue_fetch_index;
  logic               comp_grant;
  logic               issue_grant;
  logic [ENTRY_W-1:0] tracker_read_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        tracker_read_data;                // upper bits are spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ADDR_W-1:0]  tracker_addr;
  logic [SRC_W-1:0]   tracker_src;
  logic [TXN_W-1:0]   tracker_txn;
  logic [1:0]         tracker_opcode;

  localparam int TRACKER_FIELDS_W = ADDR_W + SRC_W + TXN_W + 2;

  // The data engine keeps the read port whenever it holds a job, because its launch needs the fields one cycle later.
  assign comp_grant = comp_fetch && !data_fetch;
  assign issue_grant = issue_fetch && !data_fetch && !comp_fetch;

  always_comb begin
    if (data_fetch) begin
      tracker_read_addr = data_index;
    end else if (comp_fetch) begin
      tracker_read_addr = comp_fetch_index;
    end else begin
      tracker_read_addr = issue_fetch_index;
    end
  end

  ha_regfile_64x64 u_tracker (
    .clk         (core_clk),
    .read_enable (data_fetch || comp_fetch || issue_fetch),
    .read_addr   (tracker_read_addr),
    .read_data   (tracker_read_data),
    .write_enable(head_valid && free_valid),
    .write_addr  (free_index),
    .write_data  (64'({head_opcode, head_txn, head_src, head_addr})),
    .write_mask  (64'({TRACKER_FIELDS_W{1'b1}}))
  );

  assign {tracker_opcode, tracker_txn, tracker_src, tracker_addr} = tracker_read_data[TRACKER_FIELDS_W-1:0];

  // BUCKET PIPELINE
  logic                    comp_valid;
  logic [ENTRY_W-1:0]      comp_index;
  logic [BUCKET_W-1:0]     comp_bucket;
  logic                    comp_line;
  logic                    comp_take;
  logic                    head_set;
  logic [ENTRY_W-1:0]      head_index;
  logic                    head_forward;
  logic [ENTRY_W-1:0]      head_from;
  logic                    done_valid;
  logic [ENTRY_W-1:0]      done_index;
  logic                    done_hold;
  logic                    fast_valid;
  logic [ENTRY_W-1:0]      fast_index;
  logic [ADDR_W-1:0]       fast_addr;
  logic [SRC_W-1:0]        fast_src;
  logic                    fast_unique;

  ha_slice_bucket #(.ENTRIES(ENTRIES)) u_bucket (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .comp_valid  (comp_valid),
    .comp_index  (comp_index),
    .comp_bucket (comp_bucket),
    .comp_line   (comp_line),
    .comp_take   (comp_take),
    .req_valid   (head_valid && free_valid),
    .req_index   (free_index),
    .req_opcode  (head_opcode),
    .req_addr    (head_addr),
    .req_bucket  (head_bucket),
    .req_src     (head_src),
    .req_take    (req_take),
    .head_valid  (head_set),
    .head_index  (head_index),
    .head_forward(head_forward),
    .head_from   (head_from),
    .done_valid  (done_valid),
    .done_index  (done_index),
    .done_hold   (done_hold),
    .fast_valid  (fast_valid),
    .fast_index  (fast_index),
    .fast_addr   (fast_addr),
    .fast_src    (fast_src),
    .fast_unique (fast_unique)
  );

  // ENTRY STATE
  logic                                    fast_accept;
  logic                                    slow_pick;
  logic [ENTRY_W-1:0]                      slow_pick_index;
  logic                                    issue_valid;
  logic [ENTRY_W-1:0]                      issue_index;
  logic                                    issue_read;
  logic                                    issue_lost;
  logic                                    unforward;
  logic [ENTRY_W-1:0]                      unforward_index;
  logic                                    wb_valid;
  logic [ENTRY_W-1:0]                      wb_index;
  logic                                    wb_status;
  logic                                    wb_second;
  logic                                    answer_valid;
  logic [ENTRY_W-1:0]                      answer_index;
  logic                                    answer_ok;
  logic                                    launch_valid;
  logic                                    launch_response;
  logic                                    launch_write;
  logic [ENTRIES-1:0]                      ready;
  logic [ENTRIES-1:0]                      forward_valid;
  logic [ENTRIES-1:0][ENTRY_W-1:0]         forward_from;
  logic [ENTRIES-1:0]                      want_grant;
  logic [ENTRIES-1:0]                      want_error;
  logic [ENTRIES-1:0]                      want_slot;
  logic [ENTRIES-1:0]                      want_forward;
  logic [ENTRIES-1:0]                      want_dirty;
  logic [ENTRIES-1:0]                      want_write;

  ha_slice_entries #(.ENTRIES(ENTRIES)) u_entries (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .alloc           (req_take),
    .alloc_writeback (head_opcode == REQ_WRITEBACK[1:0]),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .head_valid      (head_set),
    .head_index      (head_index),
    .head_forward    (head_forward),
    .head_from       (head_from),
    .done_valid      (done_valid),
    .done_index      (done_index),
    .done_hold       (done_hold),
    .taken_fast      (fast_accept),
    .taken_fast_index(fast_index),
    .taken_slow      (slow_pick),
    .taken_slow_index(slow_pick_index),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .issue_read      (issue_read),
    .issue_lost      (issue_lost),
    .unforward       (unforward),
    .unforward_index (unforward_index),
    .srsp_valid      (srsp_valid),
    .srsp_index      (srsp_index),
    .srsp_opcode     (srsp_opcode),
    .wb_valid        (wb_valid),
    .wb_index        (wb_index),
    .wb_status       (wb_status),
    .wb_second       (wb_second),
    .answer_valid    (answer_valid),
    .answer_index    (answer_index),
    .answer_ok       (answer_ok),
    .mc_down         (mc_down),
    .launch_valid    (launch_valid),
    .launch_index    (data_index),
    .launch_response (launch_response),
    .launch_write    (launch_write),
    .ready           (ready),
    .forward_valid   (forward_valid),
    .forward_from    (forward_from),
    .want_grant      (want_grant),
    .want_error      (want_error),
    .want_slot       (want_slot),
    .want_forward    (want_forward),
    .want_dirty      (want_dirty),
    .want_write      (want_write),
    .fetch_request   (comp_fetch),
    .fetch_index     (comp_fetch_index),
    .fetch_grant     (comp_grant),
    .tracker_addr    (tracker_addr),
    .comp_valid      (comp_valid),
    .comp_index      (comp_index),
    .comp_bucket     (comp_bucket),
    .comp_line       (comp_line),
    .comp_take       (comp_take)
  );

  // SLOTS
  logic                    slot_valid;
  logic [SLICE_SLOT_W-1:0] slot_next;
  logic [SLICE_SLOT_W-1:0] job_slot;

  ha_slice_slots #(.ENTRIES(ENTRIES)) u_slots (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .alloc           (issue_read),
    .alloc_index     (issue_index),
    .next_valid      (slot_valid),
    .next_slot       (slot_next),
    .answer_in_valid (mcans_valid),
    .answer_in_slot  (mcans_slot),
    .answer_in_status(mcans_status),
    .answer_valid    (answer_valid),
    .answer_index    (answer_index),
    .answer_ok       (answer_ok),
    .srsp_valid      (srsp_valid),
    .srsp_index      (srsp_index),
    .srsp_opcode     (srsp_opcode),
    .mc_down         (mc_down),
    .query_index     (data_index),
    .query_slot      (job_slot)
  );

  // ISSUE
  logic              mcreq_spare;
  logic              write_waiting;
  logic              write_reserve;
  logic              write_go;
  logic [ADDR_W-1:0] write_addr;

  assign write_reserve = launch_valid && launch_write;

  ha_slice_issue #(.ENTRIES(ENTRIES)) u_issue (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .fast_valid      (fast_valid),
    .fast_index      (fast_index),
    .fast_addr       (fast_addr),
    .fast_src        (fast_src),
    .fast_unique     (fast_unique),
    .fast_accept     (fast_accept),
    .ready           (ready),
    .forward_valid   (forward_valid),
    .forward_from    (forward_from),
    .unforward       (unforward),
    .unforward_index (unforward_index),
    .slow_pick       (slow_pick),
    .slow_pick_index (slow_pick_index),
    .fetch_request   (issue_fetch),
    .fetch_index     (issue_fetch_index),
    .fetch_grant     (issue_grant),
    .tracker_addr    (tracker_addr),
    .tracker_src     (tracker_src),
    .tracker_opcode  (tracker_opcode),
    .mc_down         (mc_down),
    .snp_credit      (snp_credit),
    .mcreq_credit    (mcreq_credit),
    .slot_valid      (slot_valid),
    .slot_next       (slot_next),
    .write_waiting   (write_waiting),
    .write_reserve   (write_reserve),
    .write_go        (write_go),
    .write_addr      (write_addr),
    .mcreq_spare     (mcreq_spare),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .issue_read      (issue_read),
    .issue_lost      (issue_lost),
    .out_snp_valid   (out_snp_valid),
    .out_snp_index   (out_snp_index),
    .out_snp_addr    (out_snp_addr),
    .out_snp_type    (out_snp_type),
    .out_snp_src     (out_snp_src),
    .out_mcreq_valid (out_mcreq_valid),
    .out_mcreq_opcode(out_mcreq_opcode),
    .out_mcreq_addr  (out_mcreq_addr),
    .out_mcreq_slot  (out_mcreq_slot)
  );

  // DATA
  ha_slice_data #(.ENTRIES(ENTRIES)) u_data (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_wb_valid    (in_wb_valid),
    .in_wb_index    (in_wb_index),
    .in_wb_status   (in_wb_status),
    .in_wb_data     (in_wb_data),
    .in_wb_credit   (in_wb_credit),
    .wb_valid       (wb_valid),
    .wb_index       (wb_index),
    .wb_status      (wb_status),
    .wb_second      (wb_second),
    .want_grant     (want_grant),
    .want_error     (want_error),
    .want_slot      (want_slot),
    .want_forward   (want_forward),
    .want_dirty     (want_dirty),
    .want_write     (want_write),
    .forward_from   (forward_from),
    .job_index      (data_index),
    .job_slot       (job_slot),
    .fetch_request  (data_fetch),
    .tracker_addr   (tracker_addr),
    .tracker_src    (tracker_src),
    .tracker_txn    (tracker_txn),
    .tracker_opcode (tracker_opcode),
    .launch_valid   (launch_valid),
    .launch_response(launch_response),
    .launch_write   (launch_write),
    .mc_down        (mc_down),
    .mcreq_spare    (mcreq_spare),
    .write_waiting  (write_waiting),
    .write_go       (write_go),
    .write_addr     (write_addr),
    .rsp_credit     (rsp_credit),
    .wd_credit      (wd_credit),
    .out_rsp_valid  (out_rsp_valid),
    .out_rsp_kind   (out_rsp_kind),
    .out_rsp_opcode (out_rsp_opcode),
    .out_rsp_dst    (out_rsp_dst),
    .out_rsp_txn    (out_rsp_txn),
    .out_rsp_index  (out_rsp_index),
    .out_rsp_slot   (out_rsp_slot),
    .out_rsp_last   (out_rsp_last),
    .out_rsp_data   (out_rsp_data),
    .out_wd_valid   (out_wd_valid),
    .out_wd_last    (out_wd_last),
    .out_wd_data    (out_wd_data)
  );

endmodule
