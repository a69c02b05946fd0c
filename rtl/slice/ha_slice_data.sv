// Line buffer, writeback intake, responses and line writes of a slice.
module ha_slice_data
  import ha_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // writeback beats
  input  logic                                    in_wb_valid,
  input  logic [$clog2(ENTRIES)-1:0]              in_wb_index,
  input  logic                                    in_wb_status,
  input  logic [DATA_W-1:0]                       in_wb_data,
  output logic                                    in_wb_credit,
  output logic                                    wb_valid,
  output logic [$clog2(ENTRIES)-1:0]              wb_index,
  output logic                                    wb_status,
  input  logic                                    wb_second,

  // work from the entries
  input  logic [ENTRIES-1:0]                      want_grant,
  input  logic [ENTRIES-1:0]                      want_error,
  input  logic [ENTRIES-1:0]                      want_slot,
  input  logic [ENTRIES-1:0]                      want_forward,
  input  logic [ENTRIES-1:0]                      want_dirty,
  input  logic [ENTRIES-1:0]                      want_write,
  input  logic [ENTRIES-1:0][$clog2(ENTRIES)-1:0] forward_from,
  output logic [$clog2(ENTRIES)-1:0]              job_index,
  input  logic [SLICE_SLOT_W-1:0]                 job_slot,

  // tracker table read
  output logic                                    fetch_request,
  input  logic [ADDR_W-1:0]                       tracker_addr,
  input  logic [SRC_W-1:0]                        tracker_src,
  input  logic [TXN_W-1:0]                        tracker_txn,
  input  logic [1:0]                              tracker_opcode,

  // launch event
  output logic                                    launch_valid,
  output logic                                    launch_response,
  output logic                                    launch_write,

  // MC request channel
  input  logic                                    mc_down,
  input  logic                                    mcreq_spare,
  output logic                                    write_waiting,
  output logic                                    write_go,
  output logic [ADDR_W-1:0]                       write_addr,

  // credits
  input  logic                                    rsp_credit,
  input  logic                                    wd_credit,

  // egress
  output logic                                    out_rsp_valid,
  output logic [1:0]                              out_rsp_kind,
  output logic [2:0]                              out_rsp_opcode,
  output logic [SRC_W-1:0]                        out_rsp_dst,
  output logic [TXN_W-1:0]                        out_rsp_txn,
  output logic [$clog2(ENTRIES)-1:0]              out_rsp_index,
  output logic [SLICE_SLOT_W-1:0]                 out_rsp_slot,
  output logic                                    out_rsp_last,
  output logic [DATA_W-1:0]                       out_rsp_data,
  output logic                                    out_wd_valid,
  output logic                                    out_wd_last,
  output logic [DATA_W-1:0]                       out_wd_data
);

  localparam int ENTRY_W = $clog2(ENTRIES);

  // WRITEBACK INTAKE
  logic          wb_gated_clk;
  logic [DATA_W-1:0] wb_data;

  ha_clock_gate u_wb_gate (
    .clk        (clk),
    .enable     (in_wb_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (wb_gated_clk)
  );

  always_ff @(posedge wb_gated_clk) begin
    wb_data <= in_wb_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      in_wb_credit <= 1'b0;
    end else begin
      wb_valid <= in_wb_valid;
      in_wb_credit <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_index <= in_wb_index;
    wb_status <= in_wb_status;
  end

  // WRITE PACING
  // The top takes a slice's write-data beats one in four cycles from a two-beat queue, so a line
  // launches at most once in WD_WINDOW cycles. The window is closed for WD_WINDOW - 1 cycles after a launch.
  localparam int PACE_W = $clog2(WD_WINDOW);

  logic [PACE_W-1:0] pace_count;
  logic              pace_open;

  // CREDITS
  // Both counts are thermometer codes (bit i set while more than i credits are held), so the
  // picks read a flop and the late launch only selects among shifts.
  logic [RSP_CREDITS-1:0]     rsp_credits;
  logic [SLICE_WDB_LINES-1:0] wd_credits;
  logic                    rsp_one;
  logic                    rsp_two;
  logic                    write_room;

  assign rsp_one = rsp_credits[0];
  assign rsp_two = rsp_credits[1];
  assign write_room = wd_credits[0] && mcreq_spare && pace_open;

  // JOB PICK
  logic [ENTRIES-1:0] want;
  logic [ENTRIES-1:0] want_upper;
  logic               job_valid;
  logic [ENTRY_W-1:0] last_pick;
  logic               pick_found;
  logic [ENTRY_W-1:0] pick_index;
  logic               upper_found;
  logic [ENTRY_W-1:0] upper_index;
  logic               lower_found;
  logic [ENTRY_W-1:0] lower_index;

  always_comb begin
    want = ((want_grant | want_error) & {ENTRIES{rsp_one}})
         | (want_slot & {ENTRIES{rsp_one && !mc_down}})
         | (want_forward & {ENTRIES{rsp_two}})
         | (want_dirty & {ENTRIES{rsp_two && write_room}})
         | (want_write & {ENTRIES{write_room}});
    if (job_valid) begin
      want[job_index] = 1'b0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      want_upper[i] = want[i] && ENTRY_W'(i) > last_pick;
    end
  end

  ha_slice_first_set #(.WIDTH(ENTRIES)) u_upper (
    .bits (want_upper),
    .found(upper_found),
    .index(upper_index)
  );

  ha_slice_first_set #(.WIDTH(ENTRIES)) u_lower (
    .bits (want),
    .found(lower_found),
    .index(lower_index)
  );

  assign pick_found = lower_found;
  assign pick_index = upper_found ? upper_index : lower_index;

  // LAUNCH
  logic job_grant;
  logic job_error;
  logic job_slot_kind;
  logic job_forward;
  logic job_dirty;
  logic job_write_only;
  logic job_single;
  logic job_line;
  logic job_write;
  logic job_ram;
  logic job_ok;
  logic block;
  logic job_done;

  assign job_grant = want_grant[job_index];
  assign job_error = want_error[job_index];
  assign job_slot_kind = want_slot[job_index];
  assign job_forward = want_forward[job_index];
  assign job_dirty = want_dirty[job_index];
  assign job_write_only = want_write[job_index];
  assign job_single = job_grant || job_error || job_slot_kind;
  assign job_line = job_forward || job_dirty;
  assign job_write = job_dirty || job_write_only;
  assign job_ram = job_line || job_write_only;
  assign job_ok = ((job_grant || job_error) && rsp_one)
               || (job_slot_kind && rsp_one && !mc_down)
               || (job_forward && rsp_two)
               || (job_dirty && rsp_two && write_room)
               || (job_write_only && write_room);

  // A line job holds the response and write-data egress for two cycles, so nothing launches right after it.
  // The RAMs are read only in a cycle without a writeback beat, which has priority.
  assign launch_valid = job_valid && !block && job_ok && !(job_ram && wb_valid);
  assign launch_response = job_single || job_line;
  assign launch_write = job_write;
  assign job_done = job_valid && !block;
  assign fetch_request = job_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      last_pick <= '0;
      block <= 1'b0;
    end else begin
      if (!job_valid || job_done) begin
        job_valid <= pick_found;
        if (pick_found) begin
          last_pick <= pick_index;
        end
      end
      block <= launch_valid && job_ram;
    end
  end

  always_ff @(posedge clk) begin
    if (!job_valid || job_done) begin
      job_index <= pick_index;
    end
  end

  // Lines waiting for an MC request credit hold back speculative reads, once their pace window is open.
  assign write_waiting = |(want_write | (want_dirty & {ENTRIES{rsp_two}})) && wd_credits[0] && pace_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_count <= '0;
      pace_open <= 1'b1;
    end else if (launch_valid && job_write) begin
      pace_count <= PACE_W'(WD_WINDOW - 2);
      pace_open <= 1'b0;
    end else if (pace_count != '0) begin
      pace_count <= pace_count - PACE_W'(1);
    end else begin
      pace_open <= 1'b1;
    end
  end

  // The launch comes last, so it drives the final select alone.
  logic [RSP_CREDITS-1:0]     rsp_returned;
  logic [RSP_CREDITS-1:0]     rsp_spent;
  logic [SLICE_WDB_LINES-1:0] wd_returned;
  logic [SLICE_WDB_LINES-1:0] wd_spent;

  assign rsp_returned = rsp_credit ? {rsp_credits[RSP_CREDITS-2:0], 1'b1} : rsp_credits;
  assign wd_returned = wd_credit ? {wd_credits[SLICE_WDB_LINES-2:0], 1'b1} : wd_credits;

  always_comb begin
    if (job_line) begin
      rsp_spent = {2'b00, rsp_returned[RSP_CREDITS-1:2]};
    end else if (job_single) begin
      rsp_spent = {1'b0, rsp_returned[RSP_CREDITS-1:1]};
    end else begin
      rsp_spent = rsp_returned;
    end
  end

  assign wd_spent = job_write ? {1'b0, wd_returned[SLICE_WDB_LINES-1:1]} : wd_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credits <= '1;
      wd_credits <= '1;
    end else begin
      rsp_credits <= launch_valid ? rsp_spent : rsp_returned;
      wd_credits <= launch_valid ? wd_spent : wd_returned;
    end
  end

  // LINE BUFFER
  logic              ram_read;
  logic [ENTRY_W-1:0] ram_read_addr;
  logic              low_write;
  logic              high_write;
  logic [DATA_W-1:0] low_data;
  logic [DATA_W-1:0] high_data;

  assign ram_read = launch_valid && job_ram;
  assign ram_read_addr = job_forward ? forward_from[job_index] : job_index;
  assign low_write = wb_valid && !wb_second;
  assign high_write = wb_valid && wb_second;

  ha_ram_64x256 u_low (
    .clk         (clk),
    .enable      (low_write || ram_read),
    .write_enable(low_write),
    .addr        (low_write ? wb_index : ram_read_addr),
    .write_data  (wb_data),
    .read_data   (low_data)
  );

  ha_ram_64x256 u_high (
    .clk         (clk),
    .enable      (high_write || ram_read),
    .write_enable(high_write),
    .addr        (high_write ? wb_index : ram_read_addr),
    .write_data  (wb_data),
    .read_data   (high_data)
  );

  // OUTPUT PIPELINE
  logic                    first_response;
  logic                    first_line;
  logic                    first_write;
  logic [1:0]              first_kind;
  logic [2:0]              first_opcode;
  logic                    first_data_opcode;
  logic [ENTRY_W-1:0]      first_index;
  logic [SLICE_SLOT_W-1:0] first_slot;
  logic                    second_line;
  logic                    second_write;
  logic                    write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_response <= 1'b0;
      first_line <= 1'b0;
      first_write <= 1'b0;
      second_line <= 1'b0;
      second_write <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      first_response <= launch_valid && launch_response;
      first_line <= launch_valid && job_line;
      first_write <= launch_valid && job_write;
      second_line <= first_line;
      second_write <= first_write;
      write_ready <= second_write;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_valid) begin
      first_index <= job_index;
      first_slot <= job_slot_kind ? job_slot : '0;
      first_data_opcode <= job_slot_kind || job_line;
      if (job_line) begin
        first_kind <= KIND_LINE;
      end else if (job_slot_kind) begin
        first_kind <= KIND_SLOT;
      end else begin
        first_kind <= KIND_HEADER;
      end
      first_opcode <= job_grant ? RSP_WB_GRANT : RSP_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    if (first_write) begin
      write_addr <= tracker_addr;
    end
  end

  assign write_go = write_ready;

  // HIGH HALF STAGING
  // A write to the high RAM changes its read data, so the second beat is kept here for both egresses.
  logic              stage_gated_clk;
  logic [DATA_W-1:0] high_stage;

  ha_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (first_line || first_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (stage_gated_clk)
  );

  always_ff @(posedge stage_gated_clk) begin
    high_stage <= high_data;
  end

  // RESPONSE EGRESS
  logic rsp_load;
  logic rsp_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_rsp_valid <= 1'b0;
      out_rsp_kind <= KIND_HEADER;
      out_rsp_opcode <= RSP_DATA_SHARED;
      out_rsp_dst <= '0;
      out_rsp_txn <= '0;
      out_rsp_index <= '0;
      out_rsp_slot <= '0;
      out_rsp_last <= 1'b0;
    end else begin
      out_rsp_valid <= first_response || second_line;
      if (first_response) begin
        out_rsp_kind <= first_kind;
        if (!first_data_opcode) begin
          out_rsp_opcode <= first_opcode;
        end else if (tracker_opcode == REQ_RD_UNIQUE[1:0]) begin
          out_rsp_opcode <= RSP_DATA_UNIQUE;
        end else begin
          out_rsp_opcode <= RSP_DATA_SHARED;
        end
        out_rsp_dst <= tracker_src;
        out_rsp_txn <= tracker_txn;
        out_rsp_index <= first_index;
        out_rsp_slot <= first_slot;
        out_rsp_last <= !first_line;
      end else if (second_line) begin
        out_rsp_last <= 1'b1;
      end
    end
  end

  assign rsp_load = first_line || second_line || !rst_n;

  ha_clock_gate u_rsp_gate (
    .clk        (clk),
    .enable     (rsp_load),
    .test_enable(scan_en),
    .gated_clk  (rsp_gated_clk)
  );

  always_ff @(posedge rsp_gated_clk) begin
    out_rsp_data <= second_line ? high_stage : low_data;
  end

  // WRITE DATA EGRESS
  logic wd_load;
  logic wd_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_wd_valid <= 1'b0;
      out_wd_last <= 1'b0;
    end else begin
      out_wd_valid <= first_write || second_write;
      out_wd_last <= second_write;
    end
  end

  assign wd_load = first_write || second_write || !rst_n;

  ha_clock_gate u_wd_gate (
    .clk        (clk),
    .enable     (wd_load),
    .test_enable(scan_en),
    .gated_clk  (wd_gated_clk)
  );

  always_ff @(posedge wd_gated_clk) begin
    out_wd_data <= second_write ? high_stage : low_data;
  end

endmodule
