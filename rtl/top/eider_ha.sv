// Eider-HA top level: steering, configuration, memory-controller crossings and four tracker slices.
module eider_ha
  import ha_pkg::*;
(
  input  logic                core_clk,
  input  logic                mc_clk,
  input  logic                core_rst_n,
  input  logic                mc_rst_n,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0]   scan_in,                      // top chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]   scan_out,

  // REQUEST
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [3:0]          req_opcode,
  input  logic [ADDR_W-1:0]   req_addr,
  input  logic [SRC_W-1:0]    req_src,
  input  logic [TXN_W-1:0]    req_txn,
  input  logic [CFG_W-1:0]    req_data,

  // SNOOP REQUEST
  output logic                snp_req_valid,
  input  logic                snp_req_ready,
  output logic [HTID_W-1:0]   snp_req_htid,
  output logic [ADDR_W-1:0]   snp_req_addr,
  output logic                snp_req_type,
  output logic [SRC_W-1:0]    snp_req_src,

  // SNOOP RESPONSE
  input  logic                snp_rsp_valid,
  input  logic [HTID_W-1:0]   snp_rsp_htid,
  input  logic [1:0]          snp_rsp_opcode,

  // WRITEBACK DATA
  input  logic                wb_valid,
  output logic                wb_ready,
  input  logic [HTID_W-1:0]   wb_htid,
  input  logic                wb_status,
  input  logic [DATA_W-1:0]   wb_data,

  // RESPONSE
  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [2:0]          rsp_opcode,
  output logic [SRC_W-1:0]    rsp_dst,
  output logic [TXN_W-1:0]    rsp_txn,
  output logic [HTID_W-1:0]   rsp_htid,
  output logic                rsp_last,
  output logic [DATA_W-1:0]   rsp_data,

  // MEMORY-CONTROLLER REQUEST
  output logic                mcreq_valid,
  input  logic                mcreq_ready,
  output logic [1:0]          mcreq_opcode,
  output logic [ADDR_W-1:0]   mcreq_addr,
  output logic [SLOT_W-1:0]   mcreq_tag,

  // MEMORY-CONTROLLER READ DATA
  input  logic                mcrd_valid,
  input  logic [SLOT_W-1:0]   mcrd_tag,
  input  logic [1:0]          mcrd_status,
  input  logic [DATA_W-1:0]   mcrd_data,

  // MEMORY-CONTROLLER WRITE DATA
  output logic                mcwd_valid,
  input  logic                mcwd_ready,
  output logic                mcwd_last,
  output logic [DATA_W-1:0]   mcwd_data
);

  localparam int CROSSING_DEPTH = 8;
  localparam int REQUEST_W = 2 + ADDR_W + SLOT_W;
  localparam int RECORD_W = SLOT_W + 2;

  // RESETS
  logic core_rst_sync_n;
  logic mc_rst_sync_n;

  ha_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  ha_reset_sync u_mc_reset_sync (
    .clk         (mc_clk),
    .rst_async_n (mc_rst_n),
    .rst_sync_n  (mc_rst_sync_n)
  );

  // SLICE SIGNALS
  logic [SLICES-1:0]                   in_req_valid;
  logic [3:0]                          in_req_opcode;
  logic [ADDR_W-1:0]                   in_req_addr;
  logic [SRC_W-1:0]                    in_req_src;
  logic [TXN_W-1:0]                    in_req_txn;
  logic [SLICES-1:0]                   in_req_credit;
  logic [SLICES-1:0]                   in_srsp_valid;
  logic [INDEX_W-1:0]                  in_srsp_index;
  logic [1:0]                          in_srsp_opcode;
  logic [SLICES-1:0]                   in_wb_valid;
  logic [INDEX_W-1:0]                  in_wb_index;
  logic                                in_wb_status;
  logic [DATA_W-1:0]                   in_wb_data;
  logic [SLICES-1:0]                   in_wb_credit;
  logic [SLICES-1:0]                   in_mcans_valid;
  logic [SLICE_SLOT_W-1:0]             in_mcans_slot;
  logic [1:0]                          in_mcans_status;
  logic                                in_mc_down;
  logic [SLICES-1:0]                   out_snp_valid;
  logic [SLICES-1:0][INDEX_W-1:0]      out_snp_index;
  logic [SLICES-1:0][ADDR_W-1:0]       out_snp_addr;
  logic [SLICES-1:0]                   out_snp_type;
  logic [SLICES-1:0][SRC_W-1:0]        out_snp_src;
  logic [SLICES-1:0]                   out_snp_credit;
  logic [SLICES-1:0]                   out_mcreq_valid;
  logic [SLICES-1:0][1:0]              out_mcreq_opcode;
  logic [SLICES-1:0][ADDR_W-1:0]       out_mcreq_addr;
  logic [SLICES-1:0][SLICE_SLOT_W-1:0] out_mcreq_slot;
  logic [SLICES-1:0]                   out_mcreq_credit;
  logic [SLICES-1:0]                   out_wd_valid;
  logic [SLICES-1:0]                   out_wd_last;
  logic [SLICES-1:0][DATA_W-1:0]       out_wd_data;
  logic [SLICES-1:0]                   out_wd_credit;
  logic [SLICES-1:0]                   out_rsp_valid;
  logic [SLICES-1:0][1:0]              out_rsp_kind;
  logic [SLICES-1:0][2:0]              out_rsp_opcode;
  logic [SLICES-1:0][SRC_W-1:0]        out_rsp_dst;
  logic [SLICES-1:0][TXN_W-1:0]        out_rsp_txn;
  logic [SLICES-1:0][INDEX_W-1:0]      out_rsp_index;
  logic [SLICES-1:0][SLICE_SLOT_W-1:0] out_rsp_slot;
  logic [SLICES-1:0]                   out_rsp_last;
  logic [SLICES-1:0][DATA_W-1:0]       out_rsp_data;
  logic [SLICES-1:0]                   out_rsp_credit;
  logic [SLICES*SLICE_CHAINS-1:0]      slice_scan_out;

  // LINK BETWEEN THE DOMAINS
  logic core_request;
  logic mc_ack;
  logic mc_ready;
  logic settled;
  logic core_run;
  logic consume;
  logic request_write_clear;
  logic record_read_clear;
  logic record_read_allowed;
  logic flush_done;
  logic started;
  logic mc_run;
  logic mc_clear;
  logic drained;

  ha_core_link u_core_link (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .mc_ack       (mc_ack),
    .mc_ready     (mc_ready),
    .core_request (core_request),
    .settled      (settled),
    .run          (core_run),
    .consume      (consume),
    .write_clear  (request_write_clear),
    .read_clear   (record_read_clear),
    .read_allowed (record_read_allowed),
    .flush_done   (flush_done),
    .mc_down      (in_mc_down),
    .started      (started)
  );

  ha_mc_link u_mc_link (
    .clk          (mc_clk),
    .rst_n        (mc_rst_sync_n),
    .core_request (core_request),
    .drained      (drained),
    .mc_ack       (mc_ack),
    .mc_ready     (mc_ready),
    .run          (mc_run),
    .clear        (mc_clear)
  );

  // REQUEST INPUT
  logic               config_valid;
  logic [CFG_W-1:0]   config_data;
  logic               config_credit;
  logic               request_counted;

  ha_request_input u_request_input (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .open          (started),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_opcode    (req_opcode),
    .req_addr      (req_addr),
    .req_src       (req_src),
    .req_txn       (req_txn),
    .req_data      (req_data),
    .slice_credit  (in_req_credit),
    .config_credit (config_credit),
    .slice_valid   (in_req_valid),
    .config_valid  (config_valid),
    .out_opcode    (in_req_opcode),
    .out_addr      (in_req_addr),
    .out_src       (in_req_src),
    .out_txn       (in_req_txn),
    .out_data      (config_data),
    .counted       (request_counted)
  );

  // CONFIGURATION
  logic              mc_error;
  logic [5:0]        lost_writes;
  logic              config_response_valid;
  logic [2:0]        config_response_opcode;
  logic [SRC_W-1:0]  config_response_dst;
  logic [TXN_W-1:0]  config_response_txn;
  logic [CFG_W-1:0]  config_response_data;

  ha_config u_config (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .request_valid   (config_valid),
    .request_opcode  (in_req_opcode),
    .request_index   (in_req_addr[3:0]),
    .request_src     (in_req_src),
    .request_txn     (in_req_txn),
    .request_data    (config_data),
    .request_counted (request_counted),
    .mc_error        (mc_error),
    .lost_writes     (lost_writes),
    .response_valid  (config_response_valid),
    .response_opcode (config_response_opcode),
    .response_dst    (config_response_dst),
    .response_txn    (config_response_txn),
    .response_data   (config_response_data),
    .response_pop    (config_credit)
  );

  // SNOOPS
  ha_snoop_merge u_snoop_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .slice_valid   (out_snp_valid),
    .slice_index   (out_snp_index),
    .slice_addr    (out_snp_addr),
    .slice_type    (out_snp_type),
    .slice_src     (out_snp_src),
    .slice_credit  (out_snp_credit),
    .snp_req_valid (snp_req_valid),
    .snp_req_ready (snp_req_ready),
    .snp_req_htid  (snp_req_htid),
    .snp_req_addr  (snp_req_addr),
    .snp_req_type  (snp_req_type),
    .snp_req_src   (snp_req_src)
  );

  ha_snoop_response_steer u_snoop_response_steer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_htid   (snp_rsp_htid),
    .snp_rsp_opcode (snp_rsp_opcode),
    .slice_valid    (in_srsp_valid),
    .out_index      (in_srsp_index),
    .out_opcode     (in_srsp_opcode)
  );

  // WRITEBACK DATA
  ha_writeback_steer u_writeback_steer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_enable  (scan_en),
    .open         (started),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_htid      (wb_htid),
    .wb_status    (wb_status),
    .wb_data      (wb_data),
    .slice_credit (in_wb_credit),
    .slice_valid  (in_wb_valid),
    .out_index    (in_wb_index),
    .out_status   (in_wb_status),
    .out_data     (in_wb_data)
  );

  // RESPONSES
  logic              read_buffer_read;
  logic [SLOT_W:0]   read_buffer_read_addr;
  logic [DATA_W-1:0] read_buffer_read_data;

  ha_response_mux u_response_mux (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .slice_valid   (out_rsp_valid),
    .slice_kind    (out_rsp_kind),
    .slice_opcode  (out_rsp_opcode),
    .slice_dst     (out_rsp_dst),
    .slice_txn     (out_rsp_txn),
    .slice_index   (out_rsp_index),
    .slice_slot    (out_rsp_slot),
    .slice_last    (out_rsp_last),
    .slice_data    (out_rsp_data),
    .slice_credit  (out_rsp_credit),
    .config_valid  (config_response_valid),
    .config_opcode (config_response_opcode),
    .config_dst    (config_response_dst),
    .config_txn    (config_response_txn),
    .config_data   (config_response_data),
    .config_pop    (config_credit),
    .buffer_read   (read_buffer_read),
    .buffer_addr   (read_buffer_read_addr),
    .buffer_data   (read_buffer_read_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_opcode    (rsp_opcode),
    .rsp_dst       (rsp_dst),
    .rsp_txn       (rsp_txn),
    .rsp_htid      (rsp_htid),
    .rsp_last      (rsp_last),
    .rsp_data      (rsp_data)
  );

  // MEMORY-CONTROLLER REQUESTS, CORE SIDE
  logic [SLICES-1:0]    line_complete;
  logic [SLICES-1:0][3:0] freed_gray;
  logic                 request_full;
  logic                 request_write;
  logic [REQUEST_W-1:0] request_write_data;

  ha_mc_request_arbiter u_mc_request_arbiter (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .run            (core_run),
    .consume        (consume),
    .clear          (record_read_clear),
    .flush_done     (flush_done),
    .settled        (settled),
    .slice_valid    (out_mcreq_valid),
    .slice_opcode   (out_mcreq_opcode),
    .slice_addr     (out_mcreq_addr),
    .slice_slot     (out_mcreq_slot),
    .slice_credit   (out_mcreq_credit),
    .line_credit    (out_wd_credit),
    .line_complete  (line_complete),
    .freed_gray     (freed_gray),
    .crossing_full  (request_full),
    .crossing_write (request_write),
    .crossing_data  (request_write_data),
    .lost_writes    (lost_writes)
  );

  // REQUEST CROSSING
  // The crossing write is at core edge 7 of an uncontended read. With the crossing empty and
  // the mcreq_ flops free, mcreq_valid rises at the third mc_clk edge after that core edge,
  // counting the first mc_clk edge strictly after it as 1: two synchronizer stages, then the
  // mcreq_ flops.
  logic                 request_valid;
  logic [REQUEST_W-1:0] request_read_data;
  logic                 request_read;

  ha_crossing_fifo #(
    .WIDTH (REQUEST_W),
    .DEPTH (CROSSING_DEPTH)
  ) u_request_crossing (
    .write_clk    (core_clk),
    .write_clear  (request_write_clear),
    .write_enable (request_write),
    .write_data   (request_write_data),
    .write_full   (request_full),
    .read_clk     (mc_clk),
    .read_rst_n   (mc_rst_sync_n),
    .read_clear   (mc_clear),
    .read_enable  (request_read),
    .read_valid   (request_valid),
    .read_data    (request_read_data)
  );

  // MEMORY-CONTROLLER REQUESTS, MC SIDE
  logic                read_accepted;
  logic                write_accepted;
  logic [SLOT_W-2:0]   write_line;
  logic                request_busy;

  ha_mc_request_sender u_mc_request_sender (
    .clk            (mc_clk),
    .rst_n          (mc_rst_sync_n),
    .test_enable    (scan_en),
    .run            (mc_run),
    .crossing_valid (request_valid),
    .crossing_data  (request_read_data),
    .crossing_read  (request_read),
    .mcreq_valid    (mcreq_valid),
    .mcreq_ready    (mcreq_ready),
    .mcreq_opcode   (mcreq_opcode),
    .mcreq_addr     (mcreq_addr),
    .mcreq_tag      (mcreq_tag),
    .read_accepted  (read_accepted),
    .write_accepted (write_accepted),
    .write_line     (write_line),
    .busy           (request_busy)
  );

  // WRITE-DATA BUFFER
  logic              write_buffer_write;
  logic [SLOT_W-1:0] write_buffer_write_addr;
  logic [DATA_W-1:0] write_buffer_write_data;
  logic              write_buffer_read;
  logic [SLOT_W-1:0] write_buffer_read_addr;
  logic [DATA_W-1:0] write_buffer_read_data;
  logic              write_busy;

  ha_write_data_intake u_write_data_intake (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .slice_valid   (out_wd_valid),
    .slice_last    (out_wd_last),
    .slice_data    (out_wd_data),
    .buffer_write  (write_buffer_write),
    .buffer_addr   (write_buffer_write_addr),
    .buffer_data   (write_buffer_write_data),
    .line_complete (line_complete)
  );

  ha_write_data_buffer u_write_data_buffer (
    .core_clk     (core_clk),
    .write_enable (write_buffer_write),
    .write_addr   (write_buffer_write_addr),
    .write_data   (write_buffer_write_data),
    .mc_clk       (mc_clk),
    .read_enable  (write_buffer_read),
    .read_addr    (write_buffer_read_addr),
    .read_data    (write_buffer_read_data)
  );

  ha_write_data_sender u_write_data_sender (
    .clk            (mc_clk),
    .rst_n          (mc_rst_sync_n),
    .test_enable    (scan_en),
    .clear          (mc_clear),
    .write_accepted (write_accepted),
    .write_line     (write_line),
    .buffer_read    (write_buffer_read),
    .buffer_addr    (write_buffer_read_addr),
    .buffer_data    (write_buffer_read_data),
    .mcwd_valid     (mcwd_valid),
    .mcwd_ready     (mcwd_ready),
    .mcwd_last      (mcwd_last),
    .mcwd_data      (mcwd_data),
    .freed_gray     (freed_gray),
    .busy           (write_busy)
  );

  // READ-DATA BUFFER
  logic                read_buffer_write;
  logic [SLOT_W:0]     read_buffer_write_addr;
  logic [DATA_W-1:0]   read_buffer_write_data;
  logic                record_write;
  logic [RECORD_W-1:0] record_write_data;
  logic                record_full;
  logic                record_valid;
  logic [RECORD_W-1:0] record_read_data;
  logic                record_read;
  logic                reads_idle;

  ha_read_data_receiver u_read_data_receiver (
    .clk           (mc_clk),
    .rst_n         (mc_rst_sync_n),
    .test_enable   (scan_en),
    .run           (mc_run),
    .mcrd_valid    (mcrd_valid),
    .mcrd_tag      (mcrd_tag),
    .mcrd_status   (mcrd_status),
    .mcrd_data     (mcrd_data),
    .buffer_write  (read_buffer_write),
    .buffer_addr   (read_buffer_write_addr),
    .buffer_data   (read_buffer_write_data),
    .record_write  (record_write),
    .record_data   (record_write_data),
    .read_accepted (read_accepted),
    .idle          (reads_idle)
  );

  ha_read_data_buffer u_read_data_buffer (
    .mc_clk       (mc_clk),
    .write_enable (read_buffer_write),
    .write_addr   (read_buffer_write_addr),
    .write_data   (read_buffer_write_data),
    .core_clk     (core_clk),
    .read_enable  (read_buffer_read),
    .read_addr    (read_buffer_read_addr),
    .read_data    (read_buffer_read_data)
  );

  ha_crossing_fifo #(
    .WIDTH (RECORD_W),
    .DEPTH (CROSSING_DEPTH)
  ) u_record_crossing (
    .write_clk    (mc_clk),
    .write_clear  (mc_clear),
    .write_enable (record_write),
    .write_data   (record_write_data),
    .write_full   (record_full),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_sync_n),
    .read_clear   (record_read_clear),
    .read_enable  (record_read),
    .read_valid   (record_valid),
    .read_data    (record_read_data)
  );

  ha_answer_steer u_answer_steer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .run          (record_read_allowed),
    .record_valid (record_valid),
    .record_data  (record_read_data),
    .record_read  (record_read),
    .slice_valid  (in_mcans_valid),
    .out_slot     (in_mcans_slot),
    .out_status   (in_mcans_status),
    .mc_error     (mc_error)
  );

  assign drained = reads_idle && !request_busy && !write_busy;

  // The core side reads a record within a few mc_clk cycles, so the record crossing never fills.
  record_room: assert property (@(posedge mc_clk) disable iff (!mc_rst_sync_n) !(record_write && record_full));

  // SLICES
  ha_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (slice_scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_req_valid     (in_req_valid[0]),
    .in_req_opcode    (in_req_opcode[1:0]),
    .in_req_addr      (in_req_addr),
    .in_req_src       (in_req_src),
    .in_req_txn       (in_req_txn),
    .in_req_credit    (in_req_credit[0]),
    .in_srsp_valid    (in_srsp_valid[0]),
    .in_srsp_index    (in_srsp_index),
    .in_srsp_opcode   (in_srsp_opcode),
    .in_wb_valid      (in_wb_valid[0]),
    .in_wb_index      (in_wb_index),
    .in_wb_status     (in_wb_status),
    .in_wb_data       (in_wb_data),
    .in_wb_credit     (in_wb_credit[0]),
    .in_mcans_valid   (in_mcans_valid[0]),
    .in_mcans_slot    (in_mcans_slot),
    .in_mcans_status  (in_mcans_status),
    .in_mc_down       (in_mc_down),
    .out_snp_valid    (out_snp_valid[0]),
    .out_snp_index    (out_snp_index[0]),
    .out_snp_addr     (out_snp_addr[0]),
    .out_snp_type     (out_snp_type[0]),
    .out_snp_src      (out_snp_src[0]),
    .out_snp_credit   (out_snp_credit[0]),
    .out_mcreq_valid  (out_mcreq_valid[0]),
    .out_mcreq_opcode (out_mcreq_opcode[0]),
    .out_mcreq_addr   (out_mcreq_addr[0]),
    .out_mcreq_slot   (out_mcreq_slot[0]),
    .out_mcreq_credit (out_mcreq_credit[0]),
    .out_wd_valid     (out_wd_valid[0]),
    .out_wd_last      (out_wd_last[0]),
    .out_wd_data      (out_wd_data[0]),
    .out_wd_credit    (out_wd_credit[0]),
    .out_rsp_valid    (out_rsp_valid[0]),
    .out_rsp_kind     (out_rsp_kind[0]),
    .out_rsp_opcode   (out_rsp_opcode[0]),
    .out_rsp_dst      (out_rsp_dst[0]),
    .out_rsp_txn      (out_rsp_txn[0]),
    .out_rsp_index    (out_rsp_index[0]),
    .out_rsp_slot     (out_rsp_slot[0]),
    .out_rsp_last     (out_rsp_last[0]),
    .out_rsp_data     (out_rsp_data[0]),
    .out_rsp_credit   (out_rsp_credit[0])
  );

  ha_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (slice_scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_req_valid     (in_req_valid[1]),
    .in_req_opcode    (in_req_opcode[1:0]),
    .in_req_addr      (in_req_addr),
    .in_req_src       (in_req_src),
    .in_req_txn       (in_req_txn),
    .in_req_credit    (in_req_credit[1]),
    .in_srsp_valid    (in_srsp_valid[1]),
    .in_srsp_index    (in_srsp_index),
    .in_srsp_opcode   (in_srsp_opcode),
    .in_wb_valid      (in_wb_valid[1]),
    .in_wb_index      (in_wb_index),
    .in_wb_status     (in_wb_status),
    .in_wb_data       (in_wb_data),
    .in_wb_credit     (in_wb_credit[1]),
    .in_mcans_valid   (in_mcans_valid[1]),
    .in_mcans_slot    (in_mcans_slot),
    .in_mcans_status  (in_mcans_status),
    .in_mc_down       (in_mc_down),
    .out_snp_valid    (out_snp_valid[1]),
    .out_snp_index    (out_snp_index[1]),
    .out_snp_addr     (out_snp_addr[1]),
    .out_snp_type     (out_snp_type[1]),
    .out_snp_src      (out_snp_src[1]),
    .out_snp_credit   (out_snp_credit[1]),
    .out_mcreq_valid  (out_mcreq_valid[1]),
    .out_mcreq_opcode (out_mcreq_opcode[1]),
    .out_mcreq_addr   (out_mcreq_addr[1]),
    .out_mcreq_slot   (out_mcreq_slot[1]),
    .out_mcreq_credit (out_mcreq_credit[1]),
    .out_wd_valid     (out_wd_valid[1]),
    .out_wd_last      (out_wd_last[1]),
    .out_wd_data      (out_wd_data[1]),
    .out_wd_credit    (out_wd_credit[1]),
    .out_rsp_valid    (out_rsp_valid[1]),
    .out_rsp_kind     (out_rsp_kind[1]),
    .out_rsp_opcode   (out_rsp_opcode[1]),
    .out_rsp_dst      (out_rsp_dst[1]),
    .out_rsp_txn      (out_rsp_txn[1]),
    .out_rsp_index    (out_rsp_index[1]),
    .out_rsp_slot     (out_rsp_slot[1]),
    .out_rsp_last     (out_rsp_last[1]),
    .out_rsp_data     (out_rsp_data[1]),
    .out_rsp_credit   (out_rsp_credit[1])
  );

  ha_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (slice_scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_req_valid     (in_req_valid[2]),
    .in_req_opcode    (in_req_opcode[1:0]),
    .in_req_addr      (in_req_addr),
    .in_req_src       (in_req_src),
    .in_req_txn       (in_req_txn),
    .in_req_credit    (in_req_credit[2]),
    .in_srsp_valid    (in_srsp_valid[2]),
    .in_srsp_index    (in_srsp_index),
    .in_srsp_opcode   (in_srsp_opcode),
    .in_wb_valid      (in_wb_valid[2]),
    .in_wb_index      (in_wb_index),
    .in_wb_status     (in_wb_status),
    .in_wb_data       (in_wb_data),
    .in_wb_credit     (in_wb_credit[2]),
    .in_mcans_valid   (in_mcans_valid[2]),
    .in_mcans_slot    (in_mcans_slot),
    .in_mcans_status  (in_mcans_status),
    .in_mc_down       (in_mc_down),
    .out_snp_valid    (out_snp_valid[2]),
    .out_snp_index    (out_snp_index[2]),
    .out_snp_addr     (out_snp_addr[2]),
    .out_snp_type     (out_snp_type[2]),
    .out_snp_src      (out_snp_src[2]),
    .out_snp_credit   (out_snp_credit[2]),
    .out_mcreq_valid  (out_mcreq_valid[2]),
    .out_mcreq_opcode (out_mcreq_opcode[2]),
    .out_mcreq_addr   (out_mcreq_addr[2]),
    .out_mcreq_slot   (out_mcreq_slot[2]),
    .out_mcreq_credit (out_mcreq_credit[2]),
    .out_wd_valid     (out_wd_valid[2]),
    .out_wd_last      (out_wd_last[2]),
    .out_wd_data      (out_wd_data[2]),
    .out_wd_credit    (out_wd_credit[2]),
    .out_rsp_valid    (out_rsp_valid[2]),
    .out_rsp_kind     (out_rsp_kind[2]),
    .out_rsp_opcode   (out_rsp_opcode[2]),
    .out_rsp_dst      (out_rsp_dst[2]),
    .out_rsp_txn      (out_rsp_txn[2]),
    .out_rsp_index    (out_rsp_index[2]),
    .out_rsp_slot     (out_rsp_slot[2]),
    .out_rsp_last     (out_rsp_last[2]),
    .out_rsp_data     (out_rsp_data[2]),
    .out_rsp_credit   (out_rsp_credit[2])
  );

  ha_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (slice_scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_req_valid     (in_req_valid[3]),
    .in_req_opcode    (in_req_opcode[1:0]),
    .in_req_addr      (in_req_addr),
    .in_req_src       (in_req_src),
    .in_req_txn       (in_req_txn),
    .in_req_credit    (in_req_credit[3]),
    .in_srsp_valid    (in_srsp_valid[3]),
    .in_srsp_index    (in_srsp_index),
    .in_srsp_opcode   (in_srsp_opcode),
    .in_wb_valid      (in_wb_valid[3]),
    .in_wb_index      (in_wb_index),
    .in_wb_status     (in_wb_status),
    .in_wb_data       (in_wb_data),
    .in_wb_credit     (in_wb_credit[3]),
    .in_mcans_valid   (in_mcans_valid[3]),
    .in_mcans_slot    (in_mcans_slot),
    .in_mcans_status  (in_mcans_status),
    .in_mc_down       (in_mc_down),
    .out_snp_valid    (out_snp_valid[3]),
    .out_snp_index    (out_snp_index[3]),
    .out_snp_addr     (out_snp_addr[3]),
    .out_snp_type     (out_snp_type[3]),
    .out_snp_src      (out_snp_src[3]),
    .out_snp_credit   (out_snp_credit[3]),
    .out_mcreq_valid  (out_mcreq_valid[3]),
    .out_mcreq_opcode (out_mcreq_opcode[3]),
    .out_mcreq_addr   (out_mcreq_addr[3]),
    .out_mcreq_slot   (out_mcreq_slot[3]),
    .out_mcreq_credit (out_mcreq_credit[3]),
    .out_wd_valid     (out_wd_valid[3]),
    .out_wd_last      (out_wd_last[3]),
    .out_wd_data      (out_wd_data[3]),
    .out_wd_credit    (out_wd_credit[3]),
    .out_rsp_valid    (out_rsp_valid[3]),
    .out_rsp_kind     (out_rsp_kind[3]),
    .out_rsp_opcode   (out_rsp_opcode[3]),
    .out_rsp_dst      (out_rsp_dst[3]),
    .out_rsp_txn      (out_rsp_txn[3]),
    .out_rsp_index    (out_rsp_index[3]),
    .out_rsp_slot     (out_rsp_slot[3]),
    .out_rsp_last     (out_rsp_last[3]),
    .out_rsp_data     (out_rsp_data[3]),
    .out_rsp_credit   (out_rsp_credit[3])
  );

  // SCAN
  // Slice chains first, then the top's core chains and its MC chain. The top's own chains are
  // stitched after placement and read 0 until then.
  assign scan_out = {{TOP_MC_CHAINS{1'b0}}, {TOP_CORE_CHAINS{1'b0}}, slice_scan_out};

endmodule
