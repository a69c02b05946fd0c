// Memory-controller requests of the four slices: queues, arbiter, write-line accounting and the flush.
module ha_mc_request_arbiter
  import ha_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // LINK STATE
  input  logic                                run,          // the crossings are aligned
  input  logic                                consume,      // freed lines are taken from the counters
  input  logic                                clear,        // the counters restart from 0
  input  logic                                flush_done,   // lines still at the MC side are lost
  output logic                                settled,      // every freed line has been taken

  // SLICES
  input  logic [SLICES-1:0]                   slice_valid,
  input  logic [SLICES-1:0][1:0]              slice_opcode,
  input  logic [SLICES-1:0][ADDR_W-1:0]       slice_addr,
  input  logic [SLICES-1:0][SLICE_SLOT_W-1:0] slice_slot,
  output logic [SLICES-1:0]                   slice_credit,
  output logic [SLICES-1:0]                   line_credit,

  // WRITE-DATA BUFFER
  input  logic [SLICES-1:0]                   line_complete,
  input  logic [SLICES-1:0][3:0]              freed_gray,   // lines sent on mcwd_, from the other domain

  // REQUEST CROSSING
  input  logic                                crossing_full,
  output logic                                crossing_write,
  output logic [1+1+ADDR_W+SLOT_W-1:0]        crossing_data, // {opcode, addr, tag}

  // COUNT
  output logic [5:0]                          lost_writes
);

  localparam int ENTRY_W = 2 + ADDR_W + SLICE_SLOT_W;
  localparam int DEPTH = MCREQ_CREDITS;
  localparam int POINTER_W = $clog2(DEPTH) + 1;
  localparam int LINE_W = $clog2(SLICE_WDB_LINES);
  localparam int LINES_W = LINE_W + 1;
  localparam bit WRAPS = (DEPTH & (DEPTH - 1)) == 0;        // a power of two wraps by itself

  // A pointer is a lap bit above the entry index.
  function automatic logic [POINTER_W-1:0] advanced(input logic [POINTER_W-1:0] pointer);
    if (!WRAPS && pointer[POINTER_W-2:0] == (POINTER_W-1)'(DEPTH - 1)) begin
      return {~pointer[POINTER_W-1], (POINTER_W-1)'(0)};
    end
    return pointer + POINTER_W'(1);
  endfunction

  function automatic logic [POINTER_W-1:0] filled(input logic [POINTER_W-1:0] write, input logic [POINTER_W-1:0] read);
    if (WRAPS || write[POINTER_W-1] == read[POINTER_W-1]) begin
      return write - read;
    end
    return write - read - POINTER_W'((1 << (POINTER_W - 1)) - DEPTH);
  endfunction

  function automatic logic [3:0] gray_of(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [SLICES-1:0]                 head_valid;
  logic [SLICES-1:0]                 head_lost;
  logic [SLICES-1:0]                 head_write;
  logic [SLICES-1:0]                 line_ready;
  logic [SLICES-1:0][ENTRY_W-1:0]    head_data;
  logic [SLICES-1:0][LINE_W-1:0]     line_request;
  logic [SLICES-1:0][LINES_W-1:0]    lines_at_mc;
  logic [SLICES-1:0]                 drop;
  logic [SLICES-1:0]                 candidate;
  logic [SLICES-1:0]                 grant;
  logic [SLICES-1:0]                 forward;
  logic [SLICES-1:0]                 freed;
  logic [SLICES-1:0][3:0]            freed_synced;

  ha_sync #(
    .WIDTH (SLICES * 4)
  ) u_freed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (freed_gray),
    .q     (freed_synced)
  );

  // QUEUES
  // Every entry that sits in a queue while the crossings are held is lost: while held,
  // the lost count follows the queue's fill, and lost entries at the head are dropped.
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W-1:0] write_next;
    logic [POINTER_W-1:0] read_next;
    logic [POINTER_W-1:0] lost_count;
    logic [ENTRY_W-1:0]   entry [DEPTH];

    assign write_next = slice_valid[s] ? advanced(write_pointer) : write_pointer;
    assign read_next = (drop[s] || forward[s]) ? advanced(read_pointer) : read_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        lost_count <= '0;
      end else begin
        write_pointer <= write_next;
        read_pointer <= read_next;
        if (!run) begin
          lost_count <= filled(write_next, read_next);
        end else begin
          lost_count <= lost_count - POINTER_W'(drop[s]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (slice_valid[s]) begin
        entry[write_pointer[POINTER_W-2:0]] <= {slice_opcode[s], slice_addr[s], slice_slot[s]};
      end
    end

    assign head_valid[s] = write_pointer != read_pointer;
    assign head_lost[s] = !run || lost_count != '0;
    assign head_data[s] = entry[read_pointer[POINTER_W-2:0]];
    assign head_write[s] = head_data[s][ENTRY_W-1 -: 2] == MC_WRITE;

    no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(slice_valid[s] && write_pointer == {~read_pointer[POINTER_W-1], read_pointer[POINTER_W-2:0]}));
  end

  // WRITE LINES
  // A WRITE may leave, or be dropped, only once its whole line is in the buffer.
  logic [5:0] lost_sum;
  logic [5:0] flush_sum;

  for (genvar s = 0; s < SLICES; s++) begin : g_lines
    logic [LINES_W-1:0] lines_ready;
    logic [3:0]         freed_seen;
    logic [LINES_W:0]   owed;
    logic [LINES_W:0]   owed_plain;
    logic [LINES_W:0]   owed_flush;
    logic [LINES_W:0]   owed_plain_freed;
    logic [LINES_W:0]   owed_flush_freed;
    logic [LINES_W-1:0] at_mc_base;
    logic [LINES_W-1:0] at_mc_freed;
    logic               write_taken;

    assign write_taken = (drop[s] || forward[s]) && head_write[s];
    assign line_ready[s] = lines_ready != '0;
    assign freed[s] = consume && gray_of(freed_seen) != freed_synced[s];

    // A freed line and the end of a flush come late from the synchronized counters, so they
    // only select among sums made beforehand.
    assign owed_plain = owed + (LINES_W+1)'(drop[s] && head_write[s]) - (LINES_W+1)'(owed != '0);
    assign owed_flush = owed_plain + (LINES_W+1)'(lines_at_mc[s]);
    assign owed_plain_freed = owed_plain + (LINES_W+1)'(1);
    assign owed_flush_freed = owed_flush + (LINES_W+1)'(1);
    assign at_mc_base = lines_at_mc[s] + LINES_W'(forward[s] && head_write[s]);
    assign at_mc_freed = at_mc_base - LINES_W'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lines_ready <= '0;
        line_request[s] <= '0;
        lines_at_mc[s] <= '0;
        freed_seen <= '0;
        owed <= '0;
        line_credit[s] <= 1'b0;
      end else begin
        lines_ready <= lines_ready + LINES_W'(line_complete[s]) - LINES_W'(write_taken);
        line_request[s] <= line_request[s] + LINE_W'(write_taken);

        if (flush_done) begin
          lines_at_mc[s] <= '0;
        end else begin
          lines_at_mc[s] <= freed[s] ? at_mc_freed : at_mc_base;
        end

        if (clear) begin
          freed_seen <= '0;
        end else if (freed[s]) begin
          freed_seen <= freed_seen + 4'd1;
        end

        if (flush_done) begin
          owed <= freed[s] ? owed_flush_freed : owed_flush;
        end else begin
          owed <= freed[s] ? owed_plain_freed : owed_plain;
        end
        line_credit[s] <= owed != '0;
      end
    end
  end

  always_comb begin
    lost_sum = '0;
    flush_sum = '0;
    for (int s = 0; s < SLICES; s++) begin
      lost_sum = lost_sum + 6'(drop[s] && head_write[s]);
      flush_sum = flush_sum + 6'(lines_at_mc[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_writes <= '0;
    end else begin
      lost_writes <= lost_sum + (flush_done ? flush_sum : 6'd0);
    end
  end
  assign settled = freed == '0;

  // ARBITER
  // A queue entry is written from the slice's port at core edge 6 of an uncontended read; the
  // arbiter takes it in the next cycle and writes the crossing at edge 7.
  assign drop = head_valid & head_lost & (~head_write | line_ready);
  assign candidate = head_valid & ~head_lost & (~head_write | line_ready) & {SLICES{!crossing_full}};
  assign forward = grant & candidate;
  assign crossing_write = candidate != '0;

  ha_round_robin #(
    .COUNT (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .advance (crossing_write),
    .grant   (grant)
  );

  always_comb begin
    crossing_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        if (head_write[s]) begin
          crossing_data = {MC_WRITE, head_data[s][ENTRY_W-3 -: ADDR_W], 1'b0, SLICE_W'(s), line_request[s]};
        end else begin
          crossing_data = {head_data[s][ENTRY_W-1 -: 2 + ADDR_W], SLICE_W'(s), head_data[s][SLICE_SLOT_W-1:0]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_credit <= '0;
    end else begin
      slice_credit <= drop | forward;
    end
  end

endmodule
