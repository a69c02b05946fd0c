// Tracker entry state, free list and completion queue of a slice.
module ha_slice_entries
  import ha_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // allocation
  input  logic                                  alloc,
  input  logic                                  alloc_writeback,
  output logic                                  free_valid,
  output logic [$clog2(ENTRIES)-1:0]            free_index,

  // chain events
  input  logic                                  head_valid,
  input  logic [$clog2(ENTRIES)-1:0]            head_index,
  input  logic                                  head_forward,
  input  logic [$clog2(ENTRIES)-1:0]            head_from,
  input  logic                                  done_valid,
  input  logic [$clog2(ENTRIES)-1:0]            done_index,
  input  logic                                  done_hold,

  // issue events
  input  logic                                  taken_fast,
  input  logic [$clog2(ENTRIES)-1:0]            taken_fast_index,
  input  logic                                  taken_slow,
  input  logic [$clog2(ENTRIES)-1:0]            taken_slow_index,
  input  logic                                  issue_valid,
  input  logic [$clog2(ENTRIES)-1:0]            issue_index,
  input  logic                                  issue_read,         // speculative READ sent
  input  logic                                  issue_lost,         // no READ because the MC side is down
  input  logic                                  unforward,          // successor of another address
  input  logic [$clog2(ENTRIES)-1:0]            unforward_index,

  // snoop responses and writeback beats
  input  logic                                  srsp_valid,
  input  logic [$clog2(ENTRIES)-1:0]            srsp_index,
  input  logic [1:0]                            srsp_opcode,
  input  logic                                  wb_valid,
  input  logic [$clog2(ENTRIES)-1:0]            wb_index,
  input  logic                                  wb_status,
  output logic                                  wb_second,          // the beat is beat 1 of its line

  // MC answers
  input  logic                                  answer_valid,
  input  logic [$clog2(ENTRIES)-1:0]            answer_index,
  input  logic                                  answer_ok,
  input  logic                                  mc_down,

  // data engine launches
  input  logic                                  launch_valid,
  input  logic [$clog2(ENTRIES)-1:0]            launch_index,
  input  logic                                  launch_response,
  input  logic                                  launch_write,

  // work vectors
  output logic [ENTRIES-1:0]                    ready,              // read head waiting for issue
  output logic [ENTRIES-1:0]                    forward_valid,
  output logic [ENTRIES-1:0][$clog2(ENTRIES)-1:0] forward_from,
  output logic [ENTRIES-1:0]                    want_grant,
  output logic [ENTRIES-1:0]                    want_error,
  output logic [ENTRIES-1:0]                    want_slot,
  output logic [ENTRIES-1:0]                    want_forward,
  output logic [ENTRIES-1:0]                    want_dirty,
  output logic [ENTRIES-1:0]                    want_write,

  // completion fetch through the tracker table
  output logic                                  fetch_request,
  output logic [$clog2(ENTRIES)-1:0]            fetch_index,
  input  logic                                  fetch_grant,
  input  logic [ADDR_W-1:0]                     tracker_addr,
  output logic                                  comp_valid,
  output logic [$clog2(ENTRIES)-1:0]            comp_index,
  output logic [BUCKET_W-1:0]                   comp_bucket,
  output logic                                  comp_line,
  input  logic                                  comp_take
);

  localparam int ENTRY_W = $clog2(ENTRIES);

  // STATE FLAGS
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] writeback;
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] snoop_seen;
  logic [ENTRIES-1:0] snoop_dirty;
  logic [ENTRIES-1:0] comp_ack;
  logic [ENTRIES-1:0] wb_half;
  logic [ENTRIES-1:0] wb_done;
  logic [ENTRIES-1:0] wb_stale;
  logic [ENTRIES-1:0] mc_wait;
  logic [ENTRIES-1:0] mc_ok;
  logic [ENTRIES-1:0] mc_error;
  logic [ENTRIES-1:0] response_sent;
  logic [ENTRIES-1:0] write_sent;
  logic [ENTRIES-1:0] forward_hold;
  logic [ENTRIES-1:0] comp_queued;
  logic [ENTRIES-1:0] comp_done;

  // DERIVED VECTORS
  logic [ENTRIES-1:0] line_valid;
  logic [ENTRIES-1:0] response_base;
  logic [ENTRIES-1:0] comp_want;
  logic [ENTRIES-1:0] release_entry;

  assign line_valid = wb_done & ~wb_stale & (writeback | snoop_dirty);
  assign ready = busy & head & ~writeback & ~taken;
  assign response_base = busy & ~writeback & snoop_seen & ~response_sent;
  assign want_grant = busy & writeback & head & ~response_sent;
  assign want_write = busy & writeback & response_sent & wb_done & ~wb_stale & ~write_sent;
  assign want_dirty = response_base & snoop_dirty & wb_done;
  assign want_forward = response_base & ~snoop_dirty & forward_valid;
  assign want_slot = response_base & ~snoop_dirty & ~forward_valid & mc_ok;
  assign want_error = response_base & ~snoop_dirty & ~forward_valid & mc_error;
  assign comp_want = busy & ~comp_queued & response_sent
                   & ((~writeback & comp_ack & (~snoop_dirty | write_sent))
                   | (writeback & wb_done & (wb_stale | write_sent)));
  assign release_entry = busy & comp_done & ~forward_hold & ~mc_wait;

  // COMPLETION PICK
  logic               pick_valid;
  logic               comp_pick;
  logic [ENTRY_W-1:0] comp_pick_index;
  logic               comp_load;

  assign comp_load = comp_pick && !pick_valid;

  // EVENT DECODE
  logic srsp_clean;
  logic srsp_dirty;
  logic srsp_ack;
  logic drop_by_snoop;
  logic drop_by_launch;
  logic [ENTRY_W-1:0] drop_check_from;
  logic [ENTRY_W-1:0] drop_snoop_from;
  logic [ENTRY_W-1:0] drop_launch_from;

  assign srsp_clean = srsp_valid && srsp_opcode == SRSP_CLEAN;
  assign srsp_dirty = srsp_valid && srsp_opcode == SRSP_DIRTY;
  assign srsp_ack = srsp_valid && srsp_opcode == SRSP_COMP_ACK;
  assign drop_by_snoop = srsp_dirty && forward_valid[srsp_index];
  assign drop_by_launch = launch_valid && forward_valid[launch_index];
  assign drop_snoop_from = forward_from[srsp_index];
  assign drop_launch_from = forward_from[launch_index];
  assign drop_check_from = forward_from[unforward_index];
  assign wb_second = wb_half[wb_index];

  // PER-ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      writeback <= '0;
      head <= '0;
      taken <= '0;
      snoop_seen <= '0;
      snoop_dirty <= '0;
      comp_ack <= '0;
      wb_half <= '0;
      wb_done <= '0;
      wb_stale <= '0;
      mc_wait <= '0;
      mc_ok <= '0;
      mc_error <= '0;
      response_sent <= '0;
      write_sent <= '0;
      forward_valid <= '0;
      forward_hold <= '0;
      comp_queued <= '0;
      comp_done <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc && free_index == ENTRY_W'(i)) begin
          busy[i] <= 1'b1;
          writeback[i] <= alloc_writeback;
          head[i] <= 1'b0;
          taken[i] <= 1'b0;
          snoop_seen[i] <= 1'b0;
          snoop_dirty[i] <= 1'b0;
          comp_ack[i] <= 1'b0;
          wb_half[i] <= 1'b0;
          wb_done[i] <= 1'b0;
          wb_stale[i] <= 1'b0;
          mc_wait[i] <= 1'b0;
          mc_ok[i] <= 1'b0;
          mc_error[i] <= 1'b0;
          response_sent[i] <= 1'b0;
          write_sent[i] <= 1'b0;
          forward_valid[i] <= 1'b0;
          forward_hold[i] <= 1'b0;
          comp_queued[i] <= 1'b0;
          comp_done[i] <= 1'b0;
        end else begin
          if (release_entry[i]) begin
            busy[i] <= 1'b0;
          end

          // chain
          if (head_valid && head_index == ENTRY_W'(i)) begin
            head[i] <= 1'b1;
            forward_valid[i] <= head_forward;
          end
          if (done_valid && done_index == ENTRY_W'(i)) begin
            comp_done[i] <= 1'b1;
            forward_hold[i] <= done_hold;
          end
          if ((drop_by_snoop && drop_snoop_from == ENTRY_W'(i))
              || (drop_by_launch && drop_launch_from == ENTRY_W'(i))
              || (unforward && drop_check_from == ENTRY_W'(i))) begin
            forward_hold[i] <= 1'b0;
          end
          if ((drop_by_snoop && srsp_index == ENTRY_W'(i))
              || (drop_by_launch && launch_index == ENTRY_W'(i))
              || (unforward && unforward_index == ENTRY_W'(i))) begin
            forward_valid[i] <= 1'b0;
          end

          // issue
          if ((taken_fast && taken_fast_index == ENTRY_W'(i))
              || (taken_slow && taken_slow_index == ENTRY_W'(i))) begin
            taken[i] <= 1'b1;
          end
          if (issue_valid && issue_index == ENTRY_W'(i)) begin
            mc_wait[i] <= issue_read;
            mc_error[i] <= issue_lost;
          end

          // snoop response
          if ((srsp_clean || srsp_dirty) && srsp_index == ENTRY_W'(i)) begin
            snoop_seen[i] <= 1'b1;
            snoop_dirty[i] <= srsp_dirty;
          end
          if (srsp_ack && srsp_index == ENTRY_W'(i)) begin
            comp_ack[i] <= 1'b1;
          end

          // writeback beats
          if (wb_valid && wb_index == ENTRY_W'(i)) begin
            wb_half[i] <= 1'b1;
            wb_done[i] <= wb_half[i];
            if (wb_status == WB_STALE) begin
              wb_stale[i] <= 1'b1;
            end
          end

          // MC answer
          if (answer_valid && answer_index == ENTRY_W'(i)) begin
            mc_wait[i] <= 1'b0;
            mc_ok[i] <= answer_ok;
            mc_error[i] <= !answer_ok;
          end
          if (mc_down && (mc_wait[i] || mc_ok[i])) begin
            mc_wait[i] <= 1'b0;
            mc_ok[i] <= 1'b0;
            mc_error[i] <= 1'b1;
          end

          // data engine
          if (launch_valid && launch_index == ENTRY_W'(i)) begin
            if (launch_response) begin
              response_sent[i] <= 1'b1;
            end
            if (launch_write) begin
              write_sent[i] <= 1'b1;
            end
          end

          // completion queue
          if (comp_load && comp_pick_index == ENTRY_W'(i)) begin
            comp_queued[i] <= 1'b1;
          end
        end
      end
    end
  end

  // FORWARD LINKS
  for (genvar e = 0; e < ENTRIES; e++) begin : g_link
    logic               gated_clk;
    logic [ENTRY_W-1:0] link;

    ha_clock_gate u_gate (
      .clk        (clk),
      .enable     ((head_valid && head_index == ENTRY_W'(e)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      link <= head_from;
    end

    assign forward_from[e] = link;
  end

  // FREE LIST
  // Both candidates are found from registers, and the allocation only selects one, to keep it off the encoder.
  logic [ENTRIES-1:0] free_others;
  logic               first_found;
  logic [ENTRY_W-1:0] first_index;
  logic               other_found;
  logic [ENTRY_W-1:0] other_index;

  always_comb begin
    free_others = ~busy;
    free_others[free_index] = 1'b0;
  end

  ha_slice_first_set #(.WIDTH(ENTRIES)) u_free_first (
    .bits (~busy),
    .found(first_found),
    .index(first_index)
  );

  ha_slice_first_set #(.WIDTH(ENTRIES)) u_free_other (
    .bits (free_others),
    .found(other_found),
    .index(other_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b1;
      free_index <= '0;
    end else if (alloc) begin
      free_valid <= other_found;
      free_index <= other_index;
    end else begin
      free_valid <= first_found;
      free_index <= first_index;
    end
  end

  // COMPLETION QUEUE
  logic [ENTRY_W-1:0] pick_index;
  logic               fetch_valid;
  logic [ENTRY_W-1:0] fetch_landing;

  // Round robin, as at issue: entries after the last one queued go first.
  logic [ENTRY_W-1:0] last_comp;
  logic [ENTRIES-1:0] comp_want_upper;
  logic               comp_upper_found;
  logic [ENTRY_W-1:0] comp_upper_index;
  logic [ENTRY_W-1:0] comp_lower_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      comp_want_upper[i] = comp_want[i] && ENTRY_W'(i) > last_comp;
    end
  end

  ha_slice_first_set #(.WIDTH(ENTRIES)) u_comp_pick_upper (
    .bits (comp_want_upper),
    .found(comp_upper_found),
    .index(comp_upper_index)
  );

  ha_slice_first_set #(.WIDTH(ENTRIES)) u_comp_pick (
    .bits (comp_want),
    .found(comp_pick),
    .index(comp_lower_index)
  );

  assign comp_pick_index = comp_upper_found ? comp_upper_index : comp_lower_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_comp <= '1;
    end else if (comp_load) begin
      last_comp <= comp_pick_index;
    end
  end

  assign fetch_request = pick_valid && !fetch_valid && !comp_valid;
  assign fetch_index = pick_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      fetch_valid <= 1'b0;
      comp_valid <= 1'b0;
    end else begin
      if (!pick_valid) begin
        pick_valid <= comp_pick;
      end else if (fetch_grant) begin
        pick_valid <= 1'b0;
      end
      fetch_valid <= fetch_grant;
      if (fetch_valid) begin
        comp_valid <= 1'b1;
      end else if (comp_take) begin
        comp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid) begin
      pick_index <= comp_pick_index;
    end
    if (fetch_grant) begin
      fetch_landing <= pick_index;
    end
    if (fetch_valid) begin
      comp_index <= fetch_landing;
      comp_bucket <= bucket_of(tracker_addr);
      comp_line <= line_valid[fetch_landing];
    end
  end

endmodule
