// Issue of chain heads: snoop and speculative MC read, and the MC request egress.
module ha_slice_issue
  import ha_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // heads from the bucket pipeline
  input  logic                       fast_valid,
  input  logic [$clog2(ENTRIES)-1:0] fast_index,
  input  logic [ADDR_W-1:0]          fast_addr,
  input  logic [SRC_W-1:0]           fast_src,
  input  logic                       fast_unique,
  output logic                       fast_accept,
  input  logic [ENTRIES-1:0]         ready,
  input  logic [ENTRIES-1:0]         forward_valid,
  input  logic [ENTRIES-1:0][$clog2(ENTRIES)-1:0] forward_from,
  output logic                       unforward,          // predecessor's line is another address
  output logic [$clog2(ENTRIES)-1:0] unforward_index,
  output logic                       slow_pick,
  output logic [$clog2(ENTRIES)-1:0] slow_pick_index,

  // tracker table read for waiting heads
  output logic                       fetch_request,
  output logic [$clog2(ENTRIES)-1:0] fetch_index,
  input  logic                       fetch_grant,
  input  logic [ADDR_W-1:0]          tracker_addr,
  input  logic [SRC_W-1:0]           tracker_src,
  input  logic [1:0]                 tracker_opcode,

  // resources
  input  logic                       mc_down,
  input  logic                       snp_credit,
  input  logic                       mcreq_credit,
  input  logic                       slot_valid,
  input  logic [SLICE_SLOT_W-1:0]    slot_next,
  input  logic                       write_waiting,      // a line write waits for an MC request credit
  input  logic                       write_reserve,      // a line write took an MC request credit
  input  logic                       write_go,           // its WRITE leaves this cycle
  input  logic [ADDR_W-1:0]          write_addr,
  output logic                       mcreq_spare,        // two or more MC request credits

  // issue event
  output logic                       issue_valid,
  output logic [$clog2(ENTRIES)-1:0] issue_index,
  output logic                       issue_read,
  output logic                       issue_lost,

  // egress
  output logic                       out_snp_valid,
  output logic [$clog2(ENTRIES)-1:0] out_snp_index,
  output logic [ADDR_W-1:0]          out_snp_addr,
  output logic                       out_snp_type,
  output logic [SRC_W-1:0]           out_snp_src,
  output logic                       out_mcreq_valid,
  output logic [1:0]                 out_mcreq_opcode,
  output logic [ADDR_W-1:0]          out_mcreq_addr,
  output logic [SLICE_SLOT_W-1:0]    out_mcreq_slot
);

  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int SNP_CREDIT_W = $clog2(SNP_CREDITS + 1);

  // WAITING HEADS
  logic               pick_found;
  logic [ENTRY_W-1:0] pick_next;
  logic               pick_valid;
  logic [ENTRY_W-1:0] pick_index;
  logic               fetch_valid;
  logic               fetch_check;
  logic               check_request;
  logic [ENTRY_W-1:0] fetch_landing;
  logic               slow_valid;
  logic               slow_checking;
  logic [ENTRY_W-1:0] slow_index;
  logic [ADDR_W-1:0]  slow_addr;
  logic [SRC_W-1:0]   slow_src;
  logic               slow_unique;
  logic               slow_forward;

  // Heads after the last one picked go first, so that a head of a high index is not passed over while
  // low entries are freed and taken again.
  logic [ENTRY_W-1:0] last_pick;
  logic [ENTRIES-1:0] ready_upper;
  logic               upper_found;
  logic [ENTRY_W-1:0] upper_index;
  logic [ENTRY_W-1:0] lower_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ready_upper[i] = ready[i] && ENTRY_W'(i) > last_pick;
    end
  end

  ha_slice_first_set #(.WIDTH(ENTRIES)) u_pick_upper (
    .bits (ready_upper),
    .found(upper_found),
    .index(upper_index)
  );

  ha_slice_first_set #(.WIDTH(ENTRIES)) u_pick (
    .bits (ready),
    .found(pick_found),
    .index(lower_index)
  );

  assign pick_next = upper_found ? upper_index : lower_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= '1;
    end else if (slow_pick) begin
      last_pick <= pick_next;
    end
  end

  assign slow_pick = pick_found && !pick_valid;
  assign slow_pick_index = pick_next;
  // A forwarded line may belong to another address of the same bucket, so the predecessor's address is read and compared.
  assign check_request = slow_valid && slow_checking;
  assign fetch_request = !fetch_valid && (check_request || (pick_valid && !slow_valid));
  assign fetch_index = check_request ? forward_from[slow_index] : pick_index;
  assign unforward = fetch_valid && fetch_check && tracker_addr != slow_addr;
  assign unforward_index = slow_index;

  // FAST HEAD
  logic               fast_held;
  logic [ENTRY_W-1:0] fast_held_index;
  logic [ADDR_W-1:0]  fast_held_addr;
  logic [SRC_W-1:0]   fast_held_src;
  logic               fast_held_unique;

  // FIRE
  logic [SNP_CREDIT_W-1:0]   snp_credits;
  logic [MCREQ_CREDITS-1:0]  mcreq_credits;               // thermometer: bit i while more than i are held
  logic       can_snoop;
  logic       can_read;
  logic       slow_needs_read;
  logic       slow_fire;
  logic       fast_fire;
  logic       fire;
  logic       fire_read;

  assign mcreq_spare = mcreq_credits[1];
  assign can_snoop = snp_credits != '0;
  assign can_read = mcreq_credits[0] && slot_valid && !write_go && !write_waiting;
  assign slow_needs_read = !slow_forward && !mc_down;
  assign slow_fire = slow_valid && !slow_checking && can_snoop && (!slow_needs_read || can_read);
  assign fast_fire = !slow_fire && fast_held && can_snoop && (mc_down || can_read);
  assign fire = slow_fire || fast_fire;
  assign fire_read = slow_fire ? slow_needs_read : (fast_fire && !mc_down);
  assign fast_accept = fast_valid && (!fast_held || fast_fire);

  assign issue_valid = fire;
  assign issue_index = slow_fire ? slow_index : fast_held_index;
  assign issue_read = fire_read;
  assign issue_lost = fire && mc_down && !(slow_fire && slow_forward);

  // CANDIDATE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_check <= 1'b0;
      slow_valid <= 1'b0;
      slow_checking <= 1'b0;
      fast_held <= 1'b0;
    end else begin
      if (!pick_valid) begin
        pick_valid <= pick_found;
      end else if (fetch_grant && !check_request) begin
        pick_valid <= 1'b0;
      end
      fetch_valid <= fetch_grant;
      if (fetch_valid && !fetch_check) begin
        slow_valid <= 1'b1;
      end else if (slow_fire) begin
        slow_valid <= 1'b0;
      end
      if (fetch_grant) begin
        fetch_check <= check_request;
      end
      if (fetch_valid) begin
        slow_checking <= !fetch_check && forward_valid[fetch_landing];
      end
      if (fast_accept) begin
        fast_held <= 1'b1;
      end else if (fast_fire) begin
        fast_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid) begin
      pick_index <= pick_next;
    end
    if (fetch_grant && !check_request) begin
      fetch_landing <= pick_index;
    end
    if (fetch_valid && !fetch_check) begin
      slow_index <= fetch_landing;
      slow_addr <= tracker_addr;
      slow_src <= tracker_src;
      slow_unique <= tracker_opcode == REQ_RD_UNIQUE[1:0];
      slow_forward <= forward_valid[fetch_landing];
    end
    if (fetch_valid && fetch_check) begin
      slow_forward <= !unforward;
    end
    if (fast_accept) begin
      fast_held_index <= fast_index;
      fast_held_addr <= fast_addr;
      fast_held_src <= fast_src;
      fast_held_unique <= fast_unique;
    end
  end

  // CREDITS
  // The MC request credits take a returned credit first, then the spends only select among right
  // shifts of that. The write launch comes last, so it drives the final select alone.
  logic [MCREQ_CREDITS-1:0] mcreq_returned;
  logic [MCREQ_CREDITS-1:0] mcreq_no_write;
  logic [MCREQ_CREDITS-1:0] mcreq_write;

  assign mcreq_returned = mcreq_credit ? {mcreq_credits[MCREQ_CREDITS-2:0], 1'b1} : mcreq_credits;
  assign mcreq_no_write = fire_read ? {1'b0, mcreq_returned[MCREQ_CREDITS-1:1]} : mcreq_returned;
  assign mcreq_write = fire_read ? {2'b00, mcreq_returned[MCREQ_CREDITS-1:2]} : {1'b0, mcreq_returned[MCREQ_CREDITS-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_credits <= SNP_CREDIT_W'(SNP_CREDITS);
      mcreq_credits <= '1;
    end else begin
      snp_credits <= snp_credits - SNP_CREDIT_W'(fire) + SNP_CREDIT_W'(snp_credit);
      mcreq_credits <= write_reserve ? mcreq_write : mcreq_no_write;
    end
  end

  // EGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_snp_valid <= 1'b0;
      out_snp_index <= '0;
      out_snp_addr <= '0;
      out_snp_type <= SNP_SHARED;
      out_snp_src <= '0;
      out_mcreq_valid <= 1'b0;
      out_mcreq_opcode <= MC_READ;
      out_mcreq_addr <= '0;
      out_mcreq_slot <= '0;
    end else begin
      out_snp_valid <= fire;
      if (fire) begin
        out_snp_index <= issue_index;
        out_snp_addr <= slow_fire ? slow_addr : fast_held_addr;
        out_snp_type <= (slow_fire ? slow_unique : fast_held_unique) ? SNP_INVALIDATE : SNP_SHARED;
        out_snp_src <= slow_fire ? slow_src : fast_held_src;
      end
      out_mcreq_valid <= write_go || fire_read;
      if (write_go) begin
        out_mcreq_opcode <= MC_WRITE;
        out_mcreq_addr <= write_addr;
        out_mcreq_slot <= '0;
      end else if (fire_read) begin
        out_mcreq_opcode <= MC_READ;
        out_mcreq_addr <= slow_fire ? slow_addr : fast_held_addr;
        out_mcreq_slot <= slot_next;
      end
    end
  end

endmodule
