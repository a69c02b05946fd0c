// Conflict-chain bucket pipeline shared by requests and completions.
module ha_slice_bucket
  import ha_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // completion offer
  input  logic                       comp_valid,
  input  logic [$clog2(ENTRIES)-1:0] comp_index,
  input  logic [BUCKET_W-1:0]        comp_bucket,
  input  logic                       comp_line,          // completed entry holds a line to forward
  output logic                       comp_take,

  // request offer (ingress head with a free entry)
  input  logic                       req_valid,
  input  logic [$clog2(ENTRIES)-1:0] req_index,
  input  logic [1:0]                 req_opcode,
  input  logic [ADDR_W-1:0]          req_addr,
  input  logic [BUCKET_W-1:0]        req_bucket,
  input  logic [SRC_W-1:0]           req_src,
  output logic                       req_take,

  // resolve results
  output logic                       head_valid,         // an entry becomes head of its chain
  output logic [$clog2(ENTRIES)-1:0] head_index,
  output logic                       head_forward,       // it takes the line of the completed entry
  output logic [$clog2(ENTRIES)-1:0] head_from,
  output logic                       done_valid,         // a completion left its chain
  output logic [$clog2(ENTRIES)-1:0] done_index,
  output logic                       done_hold,          // completed entry keeps its line for the successor
  output logic                       fast_valid,         // read that found its bucket empty
  output logic [$clog2(ENTRIES)-1:0] fast_index,
  output logic [ADDR_W-1:0]          fast_addr,
  output logic [SRC_W-1:0]           fast_src,
  output logic                       fast_unique
);

  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int FIELD_W = 16;

  // S0 SELECT
  logic                s0_completion;
  logic [BUCKET_W-1:0] s0_bucket;
  logic                s0_same_bucket;
  logic                s0_same_word;
  logic                s0_stall;
  logic                s0_fire;
  logic                s0_bucket_valid;

  logic                s1_valid;
  logic                s1_completion;
  logic [ENTRY_W-1:0]  s1_index;
  logic [ENTRY_W-1:0]  s1_next_index;                      // copy for the next pointers
  logic [ENTRY_W-1:0]  s1_link_index;                      // copy for the forward links
  logic [ENTRY_W-1:0]  s1_successor;
  logic [BUCKET_W-1:0] s1_bucket;
  logic                s1_hit;
  logic                s1_bucket_valid;
  logic                s1_line;
  logic [1:0]          s1_opcode;
  logic [ADDR_W-1:0]   s1_addr;
  logic [SRC_W-1:0]    s1_src;

  logic [BUCKETS-1:0]  bucket_valid;
  logic [63:0]         table_read_data;
  logic [63:0]         table_write_data;
  logic [63:0]         table_write_mask;

  assign s0_completion = comp_valid;
  assign s0_bucket = s0_completion ? comp_bucket : req_bucket;
  assign s0_same_bucket = s1_valid && s0_bucket == s1_bucket;
  assign s0_same_word = s1_valid && s0_bucket[BUCKET_W-1:2] == s1_bucket[BUCKET_W-1:2];

  // Another bucket of the word written by S1 this cycle: the read would meet the write, so wait a cycle.
  assign s0_stall = s0_same_word && !s0_same_bucket;

  assign comp_take = comp_valid && !s0_stall;
  assign req_take = !comp_valid && req_valid && !s0_stall;
  assign s0_fire = comp_take || req_take;
  assign s0_bucket_valid = bucket_valid[s0_bucket];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_fire;
    end
  end

  logic [ENTRY_W-1:0] s0_index;
  logic [ENTRY_W-1:0] s0_successor;

  assign s0_index = s0_completion ? comp_index : req_index;

  always_ff @(posedge clk) begin
    s1_completion <= s0_completion;
    s1_index <= s0_index;
    s1_next_index <= s0_index;
    s1_link_index <= s0_index;
    s1_successor <= s0_successor;
    s1_bucket <= s0_bucket;
    s1_hit <= s0_same_bucket;
    s1_bucket_valid <= s0_bucket_valid;
    s1_line <= comp_line;
    s1_opcode <= req_opcode;
    s1_addr <= req_addr;
    s1_src <= req_src;
  end

  // BUCKET TABLE
  ha_regfile_128x64 u_table (
    .clk         (clk),
    .read_enable (s0_fire),
    .read_addr   (s0_bucket[BUCKET_W-1:2]),
    .read_data   (table_read_data),
    .write_enable(s1_valid),
    .write_addr  (s1_bucket[BUCKET_W-1:2]),
    .write_data  (table_write_data),
    .write_mask  (table_write_mask)
  );

  // S1 RESOLVE
  logic [2*ENTRY_W-1:0] s1_field;
  logic [ENTRY_W-1:0] s1_head_old;
  logic [ENTRY_W-1:0] s1_tail_old;
  logic               s1_occupied;
  logic               s1_tail_self;
  logic [ENTRY_W-1:0] new_head;
  logic [ENTRY_W-1:0] new_tail;
  logic               new_valid;
  logic [ENTRY_W-1:0] last_head;
  logic [ENTRY_W-1:0] last_tail;
  logic               last_valid;
  logic [ENTRY_W-1:0] next_entry [ENTRIES];

  assign s1_field = table_read_data[s1_bucket[1:0]*FIELD_W +: 2*ENTRY_W];
  assign s1_head_old = s1_hit ? last_head : s1_field[ENTRY_W-1:0];
  assign s1_tail_old = s1_hit ? last_tail : s1_field[ENTRY_W +: ENTRY_W];
  assign s1_occupied = s1_hit ? last_valid : s1_bucket_valid;
  assign s1_tail_self = s1_tail_old == s1_index;

  always_comb begin
    if (s1_completion) begin
      new_valid = !s1_tail_self;
      new_head = s1_successor;
      new_tail = s1_tail_old;
    end else begin
      new_valid = 1'b1;
      new_head = s1_occupied ? s1_head_old : s1_index;
      new_tail = s1_index;
    end
  end

  assign table_write_data = {(64 / FIELD_W){(FIELD_W - 2 * ENTRY_W)'(0), new_tail, new_head}};
  assign table_write_mask = 64'({FIELD_W{1'b1}}) << (s1_bucket[1:0] * FIELD_W);

  // VALID FLAGS AND LAST RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_valid <= '0;
      last_valid <= 1'b0;
    end else if (s1_valid) begin
      bucket_valid[s1_bucket] <= new_valid;
      last_valid <= new_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      last_head <= new_head;
      last_tail <= new_tail;
    end
  end

  // NEXT POINTERS
  // A completion reads its successor in S0, so S1 starts from a register. The append in S1 writes
  // next[] at the same edge, so its index is bypassed when it appends to the completing entry.
  logic s1_append;

  assign s1_append = s1_valid && !s1_completion && s1_occupied;
  assign s0_successor = (s1_append && s1_tail_old == comp_index) ? s1_index : next_entry[comp_index];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_next
    logic               gated_clk;
    logic [ENTRY_W-1:0] pointer;

    ha_clock_gate u_gate (
      .clk        (clk),
      .enable     ((s1_append && s1_tail_old == ENTRY_W'(e)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      pointer <= s1_next_index;
    end

    assign next_entry[e] = pointer;
  end

  // RESULTS
  assign head_valid = s1_valid && (s1_completion ? !s1_tail_self : !s1_occupied);
  assign head_index = s1_completion ? s1_successor : s1_index;
  assign head_forward = s1_completion && s1_line;
  assign head_from = s1_link_index;
  assign done_valid = s1_valid && s1_completion;
  assign done_index = s1_index;
  assign done_hold = s1_line && !s1_tail_self;
  assign fast_valid = s1_valid && !s1_completion && !s1_occupied && s1_opcode != REQ_WRITEBACK[1:0];
  assign fast_index = s1_index;
  assign fast_addr = s1_addr;
  assign fast_src = s1_src;
  assign fast_unique = s1_opcode == REQ_RD_UNIQUE[1:0];

endmodule
