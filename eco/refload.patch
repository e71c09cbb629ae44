eco/refload.patch : scheduler change for REF_TIME loads during traffic

--- a/rtl/jbs_scheduler.sv
+++ b/rtl/jbs_scheduler.sv
@@ -101,19 +101,55 @@
   assign slot_wrapped = slot_ahead - 5'(FLOWS);
   assign flow_ahead   = (slot_ahead >= 5'(FLOWS)) ? slot_wrapped : slot_ahead;
 
+  // When the reference slot breaks its sequence, the visits already taken
+  // up were meant for the old one. With a skipped slot they hold one visit
+  // of the flow just before the new slot that is not due, and lack one of
+  // the flow after the last one taken up. The next take-up of the first is
+  // handed to the second, so that every flow keeps its own count of visits.
+  logic [FLOW_BITS-1:0] ahead_q;
+  logic [FLOW_BITS-1:0] ahead_next;
+  logic [FLOW_BITS-1:0] flow_before;
+  logic                 slot_break;
+  logic                 swap_live;
+  logic                 swap;
+  logic [FLOW_BITS-1:0] swap_from;
+  logic [FLOW_BITS-1:0] swap_to;
+  logic                 swap_pend_q;
+  logic [FLOW_BITS-1:0] swap_from_q;
+  logic [FLOW_BITS-1:0] swap_to_q;
+
+  assign ahead_next  = (ahead_q == FLOW_BITS'(FLOWS - 1)) ? '0 : ahead_q + 1'b1;
+  assign flow_before = (ref_slot == 4'd0) ? FLOW_BITS'(FLOWS - 1) : FLOW_BITS'(ref_slot - 4'd1);
+  assign slot_break  = a_valid & (flow_ahead[FLOW_BITS-1:0] != ahead_next);
+  assign swap_from   = slot_break ? flow_before : swap_from_q;
+  assign swap_to     = slot_break ? ahead_next : swap_to_q;
+  assign swap_live   = slot_break | swap_pend_q;
+  assign swap        = swap_live & (flow_ahead[FLOW_BITS-1:0] == swap_from);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      a_valid <= 1'b0;
-      a_flow  <= '0;
+      a_valid     <= 1'b0;
+      a_flow      <= '0;
+      ahead_q     <= '0;
+      swap_pend_q <= 1'b0;
+      swap_from_q <= '0;
+      swap_to_q   <= '0;
     end else begin
-      a_valid <= (flow_ahead < 5'(FLOWS));
-      a_flow  <= flow_ahead[FLOW_BITS-1:0];
+      a_valid     <= (flow_ahead < 5'(FLOWS));
+      a_flow      <= swap ? swap_to : flow_ahead[FLOW_BITS-1:0];
+      ahead_q     <= flow_ahead[FLOW_BITS-1:0];
+      swap_pend_q <= swap_live & ~swap;
+      swap_from_q <= swap_from;
+      swap_to_q   <= swap_to;
     end
   end
 
   // ---------------------------------------------------------------- stage A: correction
   logic                 a_fresh;
   logic                 a_aligned;
+  logic                 a_dec;
+  logic                 a_pend_drop;
+  logic                 a_pend_insert;
   logic                 a_start_drop;
   logic                 a_start_insert;
   logic                 a_start;
@@ -123,10 +159,16 @@
   logic [TIME_BITS-1:0] a_rp_play;
   logic [TIME_BITS-1:0] a_diff;
 
+  // A decision reaches the pending bits 6 cycles after its visit was taken
+  // up. A skipped slot brings visits 5 cycles apart, so the decision is
+  // also taken straight from the rate loop.
+  assign a_dec          = dec_valid & (dec_flow == a_flow);
+  assign a_pend_drop    = pend_drop_q[a_flow] | (a_dec & dec_drop);
+  assign a_pend_insert  = pend_insert_q[a_flow] | (a_dec & dec_insert);
   assign a_fresh        = fresh_q[a_flow];
   assign a_aligned      = aligned[a_flow];
-  assign a_start_drop   = pend_drop_q[a_flow] & ~a_fresh;
-  assign a_start_insert = pend_insert_q[a_flow] & ~a_fresh & ~pend_drop_q[a_flow];
+  assign a_start_drop   = a_pend_drop & ~a_fresh;
+  assign a_start_insert = a_pend_insert & ~a_fresh & ~a_pend_drop;
   assign a_start        = a_start_drop | a_start_insert;
   assign a_run          = xrun_q[a_flow] & ~a_fresh;
   assign a_step         = xstep_q[a_flow];
@@ -276,12 +318,12 @@
           xrun_q[f]  <= 1'b0;
         end
 
-        if (dec_valid && dec_flow == FLOW_BITS'(f)) begin
-          pend_drop_q[f]   <= dec_drop;
-          pend_insert_q[f] <= dec_insert;
-        end else if (a_valid && a_flow == FLOW_BITS'(f)) begin
+        if (a_valid && a_flow == FLOW_BITS'(f)) begin
           pend_drop_q[f]   <= 1'b0;
           pend_insert_q[f] <= 1'b0;
+        end else if (dec_valid && dec_flow == FLOW_BITS'(f)) begin
+          pend_drop_q[f]   <= dec_drop;
+          pend_insert_q[f] <= dec_insert;
         end
       end
     end
