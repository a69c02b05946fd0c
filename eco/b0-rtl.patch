--- a/rtl/ha_pkg.sv
+++ b/rtl/ha_pkg.sv
@@ -83,7 +83,7 @@
   localparam logic [3:0] CFG_MC_ERRORS = 4'h2;
   localparam logic [3:0] CFG_LOST_WRITES = 4'h3;
   localparam logic [3:0] CFG_REQUESTS = 4'h4;
-  localparam logic [CFG_W-1:0] ID_VALUE = 32'h4841_00A0;   // "HA", revision A0
+  localparam logic [CFG_W-1:0] ID_VALUE = 32'h4841_00B0;   // "HA", revision B0
 
   // SLICE SELECT: XOR fold of the line address into two bits
   function automatic logic [SLICE_W-1:0] slice_of(input logic [ADDR_W-1:0] addr);
--- a/rtl/slice/ha_slice.sv
+++ b/rtl/slice/ha_slice.sv
@@ -337,6 +337,10 @@
   logic                    slot_valid;
   logic [SLICE_SLOT_W-1:0] slot_next;
   logic [SLICE_SLOT_W-1:0] job_slot;
+  logic                    cancel_pending;
+  logic [SLICE_SLOT_W-1:0] cancel_slot;
+  logic                    cancel_offer;
+  logic                    cancel_go;
 
   ha_slice_slots #(.ENTRIES(ENTRIES)) u_slots (
     .clk             (core_clk),
@@ -355,6 +359,10 @@
     .srsp_index      (srsp_index),
     .srsp_opcode     (srsp_opcode),
     .mc_down         (mc_down),
+    .cancel_pending  (cancel_pending),
+    .cancel_slot     (cancel_slot),
+    .cancel_offer    (cancel_offer),
+    .cancel_go       (cancel_go),
     .query_index     (data_index),
     .query_slot      (job_slot)
   );
@@ -400,6 +408,10 @@
     .write_go        (write_go),
     .write_addr      (write_addr),
     .mcreq_spare     (mcreq_spare),
+    .cancel_pending  (cancel_pending),
+    .cancel_offer    (cancel_offer),
+    .cancel_slot     (cancel_slot),
+    .cancel_go       (cancel_go),
     .issue_valid     (issue_valid),
     .issue_index     (issue_index),
     .issue_read      (issue_read),
--- a/rtl/slice/ha_slice_issue.sv
+++ b/rtl/slice/ha_slice_issue.sv
@@ -41,6 +41,10 @@
   input  logic                       write_go,           // its WRITE leaves this cycle
   input  logic [ADDR_W-1:0]          write_addr,
   output logic                       mcreq_spare,        // two or more MC request credits
+  input  logic                       cancel_pending,
+  input  logic                       cancel_offer,
+  input  logic [SLICE_SLOT_W-1:0]    cancel_slot,
+  output logic                       cancel_go,
 
   // issue event
   output logic                       issue_valid,
@@ -112,10 +116,11 @@
   logic       fast_fire;
   logic       fire;
   logic       fire_read;
+  logic       mcreq_spend;
 
   assign mcreq_spare = mcreq_credits[1];
   assign can_snoop = snp_credits != '0;
-  assign can_read = mcreq_credits[0] && slot_valid && !write_go && !write_waiting;
+  assign can_read = mcreq_credits[0] && slot_valid && !write_go && !write_waiting && !cancel_pending;
   assign slow_needs_read = !slow_forward && !mc_down;
   assign slow_fire = slow_valid && !slow_checking && can_snoop && (!slow_needs_read || can_read);
   assign fast_fire = !slow_fire && fast_held && can_snoop && (mc_down || can_read);
@@ -123,6 +128,11 @@
   assign fire_read = slow_fire ? slow_needs_read : (fast_fire && !mc_down);
   assign fast_accept = fast_valid && (!fast_held || fast_fire);
 
+  // A waiting CANCEL goes ahead of the reads and after the line writes. It never fires with a
+  // READ, since can_read holds off while a candidate is pending.
+  assign cancel_go = cancel_offer && mcreq_credits[0] && !write_go && !write_waiting;
+  assign mcreq_spend = fire_read || cancel_go;
+
   assign issue_valid = fire;
   assign issue_index = slow_fire ? slow_index : fast_held_index;
   assign issue_read = fire_read;
@@ -196,8 +206,8 @@
   logic [MCREQ_CREDITS-1:0] mcreq_write;
 
   assign mcreq_returned = mcreq_credit ? {mcreq_credits[MCREQ_CREDITS-2:0], 1'b1} : mcreq_credits;
-  assign mcreq_no_write = fire_read ? {1'b0, mcreq_returned[MCREQ_CREDITS-1:1]} : mcreq_returned;
-  assign mcreq_write = fire_read ? {2'b00, mcreq_returned[MCREQ_CREDITS-1:2]} : {1'b0, mcreq_returned[MCREQ_CREDITS-1:1]};
+  assign mcreq_no_write = mcreq_spend ? {1'b0, mcreq_returned[MCREQ_CREDITS-1:1]} : mcreq_returned;
+  assign mcreq_write = mcreq_spend ? {2'b00, mcreq_returned[MCREQ_CREDITS-1:2]} : {1'b0, mcreq_returned[MCREQ_CREDITS-1:1]};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -229,11 +239,15 @@
         out_snp_type <= (slow_fire ? slow_unique : fast_held_unique) ? SNP_INVALIDATE : SNP_SHARED;
         out_snp_src <= slow_fire ? slow_src : fast_held_src;
       end
-      out_mcreq_valid <= write_go || fire_read;
+      out_mcreq_valid <= write_go || mcreq_spend;
       if (write_go) begin
         out_mcreq_opcode <= MC_WRITE;
         out_mcreq_addr <= write_addr;
         out_mcreq_slot <= '0;
+      end else if (cancel_go) begin
+        out_mcreq_opcode <= MC_CANCEL;
+        out_mcreq_addr <= '0;
+        out_mcreq_slot <= cancel_slot;
       end else if (fire_read) begin
         out_mcreq_opcode <= MC_READ;
         out_mcreq_addr <= slow_fire ? slow_addr : fast_held_addr;
--- a/rtl/slice/ha_slice_slots.sv
+++ b/rtl/slice/ha_slice_slots.sv
@@ -27,6 +27,12 @@
   input  logic [1:0]                 srsp_opcode,
   input  logic                       mc_down,
 
+  // cancel of a read whose snoop returned DIRTY
+  output logic                       cancel_pending,
+  output logic [SLICE_SLOT_W-1:0]    cancel_slot,
+  output logic                       cancel_offer,        // cancel_slot may leave this cycle
+  input  logic                       cancel_go,
+
   // slot of an answered read
   input  logic [$clog2(ENTRIES)-1:0] query_index,
   output logic [SLICE_SLOT_W-1:0]    query_slot
@@ -107,6 +113,56 @@
     end
   end
 
+  // CANCEL FLAGS
+  // A flag means that a CANCEL is owed and has not left the slice. The answer record clears it, so a
+  // tag is never freed with a CANCEL still owed, and one that has left stays ahead of the tag's next READ.
+  logic [SLICE_SLOTS-1:0]  cancel_flag;
+  logic [SLICE_SLOTS-1:0]  cancel_next;
+  logic                    cancel_found;
+  logic [SLICE_SLOT_W-1:0] cancel_first;
+
+  always_comb begin
+    for (int s = 0; s < SLICE_SLOTS; s++) begin
+      if (mc_down) begin
+        cancel_next[s] = 1'b0;
+      end else if (answer_valid && answer_in_slot == SLICE_SLOT_W'(s)) begin
+        cancel_next[s] = 1'b0;
+      end else if (cancel_go && cancel_slot == SLICE_SLOT_W'(s)) begin
+        cancel_next[s] = 1'b0;
+      end else if (dirty_now[s] && busy[s] && !answered[s]) begin
+        cancel_next[s] = 1'b1;
+      end else begin
+        cancel_next[s] = cancel_flag[s];
+      end
+    end
+  end
+
+  ha_slice_first_set #(.WIDTH(SLICE_SLOTS)) u_cancel_first (
+    .bits (cancel_next),
+    .found(cancel_found),
+    .index(cancel_first)
+  );
+
+  // The candidate is taken from the flags after the edge, so it always names a set flag. Allocation
+  // only takes a free tag, whose flag is already clear, so the candidate leaves it out and stays off
+  // the read launch path. The flag still clears there, so no flag outlives its READ.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cancel_flag <= '0;
+      cancel_pending <= 1'b0;
+      cancel_slot <= '0;
+    end else begin
+      for (int s = 0; s < SLICE_SLOTS; s++) begin
+        cancel_flag[s] <= cancel_next[s] && !(alloc && next_slot == SLICE_SLOT_W'(s));
+      end
+      cancel_pending <= cancel_found;
+      cancel_slot <= cancel_first;
+    end
+  end
+
+  // An answer record for the candidate in this cycle wins, and the CANCEL is dropped.
+  assign cancel_offer = cancel_pending && !mc_down && !(answer_in_valid && answer_in_slot == cancel_slot);
+
   // NEXT FREE SLOT
   logic [SLICE_SLOTS-1:0]  free_others;
   logic                    first_found;
--- a/rtl/top/ha_answer_steer.sv
+++ b/rtl/top/ha_answer_steer.sv
@@ -33,7 +33,7 @@
       for (int s = 0; s < SLICES; s++) begin
         slice_valid[s] <= record_read && tag[SLOT_W-1 -: SLICE_W] == SLICE_W'(s);
       end
-      mc_error <= record_read && status != MC_OK;
+      mc_error <= record_read && status == MC_ERROR;
     end
   end
 
