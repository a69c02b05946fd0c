// Read-data slots owned by a slice and the entry that holds each.
module ha_slice_slots
  import ha_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // allocation at issue
  input  logic                       alloc,
  input  logic [$clog2(ENTRIES)-1:0] alloc_index,
  output logic                       next_valid,
  output logic [SLICE_SLOT_W-1:0]    next_slot,

  // answers from the top
  input  logic                       answer_in_valid,
  input  logic [SLICE_SLOT_W-1:0]    answer_in_slot,
  input  logic [1:0]                 answer_in_status,
  output logic                       answer_valid,
  output logic [$clog2(ENTRIES)-1:0] answer_index,
  output logic                       answer_ok,

  // snoop responses and MC state
  input  logic                       srsp_valid,
  input  logic [$clog2(ENTRIES)-1:0] srsp_index,
  input  logic [1:0]                 srsp_opcode,
  input  logic                       mc_down,

  // slot of an answered read
  input  logic [$clog2(ENTRIES)-1:0] query_index,
  output logic [SLICE_SLOT_W-1:0]    query_slot
);

  localparam int ENTRY_W = $clog2(ENTRIES);

  logic [SLICE_SLOTS-1:0] busy;
  logic [SLICE_SLOTS-1:0] answered;
  logic [SLICE_SLOTS-1:0] owner_dirty;                     // the owner's snoop returned DIRTY
  logic [SLICE_SLOTS-1:0] dirty_now;                       // it does in this cycle
  logic [ENTRY_W-1:0]     owner [SLICE_SLOTS];

  // ANSWER
  logic srsp_dirty;
  logic srsp_frees;
  logic answer_drop;

  assign srsp_dirty = srsp_valid && srsp_opcode == SRSP_DIRTY;
  assign srsp_frees = srsp_dirty || (srsp_valid && srsp_opcode == SRSP_COMP_ACK);
  assign answer_valid = answer_in_valid && !mc_down && busy[answer_in_slot];
  assign answer_index = owner[answer_in_slot];
  assign answer_ok = answer_in_status == MC_OK;

  // Data that a dirty snoop replaced is dropped, also when the snoop response arrives in the same cycle.
  // Each slot keeps its owner's snoop result, so the answer looks up one slot and not the owner's entry.
  for (genvar s = 0; s < SLICE_SLOTS; s++) begin : g_dirty
    assign dirty_now[s] = srsp_dirty && owner[s] == srsp_index;
  end

  assign answer_drop = !answer_ok || owner_dirty[answer_in_slot] || dirty_now[answer_in_slot];

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      answered <= '0;
    end else begin
      for (int s = 0; s < SLICE_SLOTS; s++) begin
        if (alloc && !mc_down && next_slot == SLICE_SLOT_W'(s)) begin
          busy[s] <= 1'b1;
          answered[s] <= 1'b0;
        end else begin
          if (answer_valid && answer_in_slot == SLICE_SLOT_W'(s)) begin
            busy[s] <= !answer_drop;
            answered[s] <= !answer_drop;
          end

          // An answered slot keeps its data words through an MC reset until its owner is done with them,
          // because a slot transfer may still wait in the top's response queue. Only unanswered slots are freed.
          if (mc_down && !answered[s]) begin
            busy[s] <= 1'b0;
          end
          if (srsp_frees && answered[s] && owner[s] == srsp_index) begin
            busy[s] <= 1'b0;
            answered[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      owner[next_slot] <= alloc_index;
    end
  end

  // A slot is taken at issue, when its read's snoop goes out, so its owner's result starts clean.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_dirty <= '0;
    end else begin
      for (int s = 0; s < SLICE_SLOTS; s++) begin
        if (alloc && next_slot == SLICE_SLOT_W'(s)) begin
          owner_dirty[s] <= 1'b0;
        end else if (dirty_now[s]) begin
          owner_dirty[s] <= 1'b1;
        end
      end
    end
  end

  // NEXT FREE SLOT
  logic [SLICE_SLOTS-1:0]  free_others;
  logic                    first_found;
  logic [SLICE_SLOT_W-1:0] first_slot;
  logic                    other_found;
  logic [SLICE_SLOT_W-1:0] other_slot;

  always_comb begin
    free_others = ~busy;
    free_others[next_slot] = 1'b0;
  end

  ha_slice_first_set #(.WIDTH(SLICE_SLOTS)) u_free_first (
    .bits (~busy),
    .found(first_found),
    .index(first_slot)
  );

  ha_slice_first_set #(.WIDTH(SLICE_SLOTS)) u_free_other (
    .bits (free_others),
    .found(other_found),
    .index(other_slot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b1;
      next_slot <= '0;
    end else if (alloc) begin
      next_valid <= other_found;
      next_slot <= other_slot;
    end else begin
      next_valid <= first_found;
      next_slot <= first_slot;
    end
  end

  // SLOT OF AN ANSWERED READ
  always_comb begin
    query_slot = '0;
    for (int s = 0; s < SLICE_SLOTS; s++) begin
      if (answered[s] && owner[s] == query_index) begin
        query_slot = query_slot | SLICE_SLOT_W'(s);
      end
    end
  end

endmodule
