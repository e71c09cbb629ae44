eco/refload_repair.patch : scheduler repair of take-ups after any REF_TIME load (RTL trial)

diff --git a/rtl/jbs_scheduler.sv b/rtl/jbs_scheduler.sv
index 289fedc..929756f 100644
--- a/rtl/jbs_scheduler.sv
+++ b/rtl/jbs_scheduler.sv
@@ -84,6 +84,8 @@ module jbs_scheduler
   logic [FLOWS-1:0]                 fresh_q;
   logic [FLOWS-1:0]                 pend_drop_q;
   logic [FLOWS-1:0]                 pend_insert_q;
+  logic [FLOWS-1:0]                 pend_late_q;
+  logic                             dec_late;
   logic [FLOWS-1:0]                 xrun_q;
   logic [FLOWS-1:0][2:0]            xstep_q;
   logic [FLOWS-1:0]                 xdrop_q;
@@ -101,39 +103,195 @@ module jbs_scheduler
   assign slot_wrapped = slot_ahead - 5'(FLOWS);
   assign flow_ahead   = (slot_ahead >= 5'(FLOWS)) ? slot_wrapped : slot_ahead;
 
+  // A REF_TIME load that breaks the slot sequence leaves the DEPTH visits in
+  // flight meant for the old one, so for a few flows the count of visits no
+  // longer matches the grants. The take-ups that follow are mended from the
+  // distance a between the last old take-up and the first new one (take-up
+  // k after the load). A flow that had one visit too many has its next
+  // take-up cancelled, or given to a flow that had one too few when the two
+  // visits of that flow stay 3 or more cycles apart and the late one lands in
+  // the disturbed cycles. A flow that still lacks a visit catches up at its
+  // next one, which plays one sample further on. The one extra visit that
+  // cannot be cancelled before the disturbed cycles end (FLOWS = 10) is
+  // echoed at its next take-up, which plays the same sample again.
+  logic [FLOW_BITS-1:0] ahead_q;
+  logic [FLOW_BITS-1:0] ahead_next;
+  logic                 slot_break;
+  logic [4:0]           break_gap;
+  logic                 mend_q;
+  logic [4:0]           mend_gap_q;
+  logic [4:0]           mend_take_q;
+  logic [4:0]           gap;
+  logic [4:0]           take;
+  logic                 extra;
+  logic                 lack;
+  logic                 hazard;
+  logic                 give_first;
+  logic                 give_second;
+  logic                 given;
+  logic                 cancel;
+  logic                 echo;
+  logic                 catch_up;
+  logic [4:0]           give_flow;
+  logic                 a_echo_q;
+  logic                 a_catch_q;
+
+  // offsets from the first new slot
+  function automatic logic [4:0] wrap(input logic [5:0] x);
+    if (x >= 6'(2 * FLOWS))
+      return 5'(x - 6'(2 * FLOWS));
+    else if (x >= 6'(FLOWS))
+      return 5'(x - 6'(FLOWS));
+    else
+      return 5'(x);
+  endfunction
+
+  // slot offset x was taken up in the DEPTH cycles before the load
+  function automatic logic in_flight(input logic [4:0] x, input logic [4:0] g);
+    return wrap(6'(x) + 6'(FLOWS) - 6'(g)) <= 5'(DEPTH - 1);
+  endfunction
+
+  // slot offset i had its grant in the first DEPTH cycles and no visit
+  function automatic logic short_of(input logic [4:0] i, input logic [4:0] g);
+    return (i <= 5'(DEPTH - 1)) && !in_flight(i, g);
+  endfunction
+
+  assign ahead_next = (ahead_q == FLOW_BITS'(FLOWS - 1)) ? '0 : ahead_q + 1'b1;
+  assign slot_break = a_valid & (flow_ahead[FLOW_BITS-1:0] != ahead_next);
+  assign break_gap  = wrap(6'(ahead_next) + 6'(FLOWS) - 6'(flow_ahead));
+  assign gap        = slot_break ? break_gap : mend_gap_q;
+  assign take       = slot_break ? 5'd0 : mend_take_q;
+
+  always_comb begin
+    extra       = 1'b0;
+    lack        = 1'b0;
+    hazard      = 1'b0;
+    give_first  = 1'b0;
+    give_second = 1'b0;
+    given       = 1'b0;
+    if (slot_break || mend_q) begin
+      if (take <= 5'(FLOWS - 6))
+        extra = in_flight(wrap(6'(take) + 6'(DEPTH)), gap);
+      if (take >= 5'(FLOWS - 5) && take < 5'(FLOWS))
+        lack = short_of(take + 5'(5) - 5'(FLOWS), gap);
+      if (take >= 5'(FLOWS - 5) && take < 5'(FLOWS))
+        hazard = (gap <= 5'd2) && (take < gap);
+      if (take >= 5'(FLOWS) && take - 5'(FLOWS) >= 5'(FLOWS - 5))
+        hazard = (gap <= 5'd2) && (take - 5'(FLOWS) < gap);
+
+      // give-aways, 5 cycles apart or 3 inside the disturbed cycles
+      if (take + 5'(10) >= 5'(FLOWS) && take + 5'(10) <= 5'(FLOWS + 4))
+        give_first = short_of(take + 5'(10) - 5'(FLOWS), gap);
+      if (FLOWS <= 8 && take == 5'd0)
+        give_second = short_of(5'(8 - FLOWS), gap);
+
+      // a lacking flow whose visit was given
+      if (lack) begin
+        if (take >= 5'd5 && take - 5'd5 <= 5'(FLOWS - 6) && take - 5'd5 <= 5'd3)
+          given = in_flight(take, gap);
+        if (FLOWS <= 8 && take == 5'd3 && !short_of(5'(10 - FLOWS), gap))
+          given = given | in_flight(5'(DEPTH), gap);
+      end
+    end
+  end
+
+  assign give_flow = wrap(6'(flow_ahead) + (give_first ? 6'd5 : 6'd3));
+  assign cancel    = (extra && take <= 5'd3 && !give_first && !give_second) || (hazard && take < 5'(FLOWS));
+  assign echo      = extra && take > 5'd3;
+  assign catch_up  = (lack && !given) || (hazard && take >= 5'(FLOWS));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      a_valid <= 1'b0;
-      a_flow  <= '0;
+      a_valid     <= 1'b0;
+      a_flow      <= '0;
+      a_echo_q    <= 1'b0;
+      a_catch_q   <= 1'b0;
+      ahead_q     <= '0;
+      mend_q      <= 1'b0;
+      mend_gap_q  <= '0;
+      mend_take_q <= '0;
     end else begin
-      a_valid <= (flow_ahead < 5'(FLOWS));
-      a_flow  <= flow_ahead[FLOW_BITS-1:0];
+      a_valid     <= (flow_ahead < 5'(FLOWS)) & ~cancel;
+      a_flow      <= (extra && (give_first || give_second) && take <= 5'd3) ? give_flow[FLOW_BITS-1:0] :
+                                                                             flow_ahead[FLOW_BITS-1:0];
+      a_echo_q    <= echo;
+      a_catch_q   <= catch_up;
+      ahead_q     <= flow_ahead[FLOW_BITS-1:0];
+      mend_q      <= (slot_break | mend_q) & (take < 5'(FLOWS + 1));
+      mend_gap_q  <= gap;
+      mend_take_q <= take + 1'b1;
     end
   end
 
   // ---------------------------------------------------------------- stage A: correction
   logic                 a_fresh;
   logic                 a_aligned;
+  logic                 a_echo;
+  logic                 a_catch;
+  logic                 a_dec;
+  logic                 a_pend_drop;
+  logic                 a_pend_insert;
+  logic                 a_late;
   logic                 a_start_drop;
   logic                 a_start_insert;
   logic                 a_start;
+  logic                 a_xrun;
+  logic [2:0]           a_xstep;
   logic                 a_run;
   logic [2:0]           a_step;
+  logic [2:0]           a_move;
   logic [TIME_BITS-1:0] a_rp;
   logic [TIME_BITS-1:0] a_rp_play;
   logic [TIME_BITS-1:0] a_diff;
-
+  logic                 echo_fade_q;
+
+  // A decision reaches the pending bits 6 cycles after its visit was taken
+  // up, and a load can bring the next visit 5 cycles after it, so the
+  // decision is also taken straight from the rate loop. A decision that
+  // comes after the next visit has passed this stage is kept as late, and
+  // the visit after starts it at step 1, as the missed visit would have
+  // started it.
   assign a_fresh        = fresh_q[a_flow];
   assign a_aligned      = aligned[a_flow];
-  assign a_start_drop   = pend_drop_q[a_flow] & ~a_fresh;
-  assign a_start_insert = pend_insert_q[a_flow] & ~a_fresh & ~pend_drop_q[a_flow];
+  assign a_echo         = a_echo_q & ~a_fresh;
+  assign a_catch        = a_catch_q & ~a_fresh;
+  assign a_dec          = dec_valid & (dec_flow == a_flow) & ~a_echo;
+  assign a_pend_drop    = (pend_drop_q[a_flow] | (a_dec & dec_drop)) & ~a_echo;
+  assign a_pend_insert  = (pend_insert_q[a_flow] | (a_dec & dec_insert)) & ~a_echo;
+  assign a_late         = pend_late_q[a_flow] | a_catch;
+  assign a_start_drop   = a_pend_drop & ~a_fresh;
+  assign a_start_insert = a_pend_insert & ~a_fresh & ~a_pend_drop;
   assign a_start        = a_start_drop | a_start_insert;
-  assign a_run          = xrun_q[a_flow] & ~a_fresh;
-  assign a_step         = xstep_q[a_flow];
+  assign a_xrun         = xrun_q[a_flow] & ~a_fresh;
+  assign a_xstep        = xstep_q[a_flow];
   assign a_rp           = rp[a_flow];
-  assign a_rp_play      = a_rp + {{(TIME_BITS-1){a_start_insert}}, a_start};
+  assign a_rp_play      = a_rp + {{(TIME_BITS-3){a_move[2]}}, a_move};
   assign a_diff         = head[a_flow] - a_rp;
 
+  // An echo plays the sample and crossfade step of the visit before again,
+  // and a catch-up plays those of the visit after the one it missed.
+  always_comb begin
+    if (a_echo) begin
+      a_run  = echo_fade_q;
+      a_step = a_xstep - 3'd1;
+    end else if (a_catch) begin
+      a_run  = a_xrun & (a_xstep != 3'd7);
+      a_step = a_xstep + 3'd1;
+    end else begin
+      a_run  = a_xrun;
+      a_step = a_xstep;
+    end
+
+    if (a_echo)
+      a_move = 3'b111;
+    else if (a_start_insert)
+      a_move = a_catch ? 3'd0 : 3'b111;
+    else if (a_start_drop)
+      a_move = a_catch ? 3'd2 : 3'd1;
+    else
+      a_move = a_catch ? 3'd1 : 3'd0;
+  end
+
   logic                 b_valid;
   logic [FLOW_BITS-1:0] b_flow;
   logic                 b_aligned;
@@ -141,6 +299,8 @@ module jbs_scheduler
   logic                 b_start_drop;
   logic                 b_start_insert;
   logic                 b_fade;
+  logic                 b_back;
+  logic                 b_echo;
   logic [2:0]           b_step;
   logic                 b_drop;
   logic                 b_next_run;
@@ -157,6 +317,8 @@ module jbs_scheduler
       b_start_drop   <= 1'b0;
       b_start_insert <= 1'b0;
       b_fade         <= 1'b0;
+      b_back         <= 1'b0;
+      b_echo         <= 1'b0;
       b_next_run     <= 1'b0;
       desc_rd_en     <= 1'b0;
     end else begin
@@ -166,6 +328,8 @@ module jbs_scheduler
       b_start_drop   <= a_start_drop;
       b_start_insert <= a_start_insert;
       b_fade         <= a_start | a_run;
+      b_back         <= (a_start_insert & ~a_catch) | a_echo;
+      b_echo         <= a_echo;
       b_next_run     <= a_start | (a_run & (a_step != 3'd7));
       desc_rd_en     <= a_valid & a_aligned;
     end
@@ -173,9 +337,9 @@ module jbs_scheduler
 
   always_ff @(posedge clk) begin
     b_flow       <= a_flow;
-    b_step       <= a_start ? 3'd0 : a_step;
+    b_step       <= a_start ? {2'b00, a_late} : a_step;
     b_drop       <= a_start ? a_start_drop : xdrop_q[a_flow];
-    b_next_step  <= a_start ? 3'd1 : a_step + 3'd1;
+    b_next_step  <= a_start ? {1'b0, a_late, ~a_late} : a_step + 3'd1;
     b_slot_old   <= a_rp[RING_BITS-1:2];
     b_rp_play    <= a_rp_play;
     b_diff       <= a_diff;
@@ -215,7 +379,7 @@ module jbs_scheduler
       vis_restart    <= 1'b0;
       vis_xfade_busy <= 1'b0;
     end else begin
-      vis_valid      <= b_valid;
+      vis_valid      <= b_valid & ~b_echo;
       vis_aligned    <= b_valid & b_go;
       vis_restart    <= b_valid & b_go & b_fresh;
       vis_xfade_busy <= b_valid & b_go & b_next_run;
@@ -263,6 +427,7 @@ module jbs_scheduler
         xdrop_q[f]       <= 1'b0;
         pend_drop_q[f]   <= 1'b0;
         pend_insert_q[f] <= 1'b0;
+        pend_late_q[f]   <= 1'b0;
       end else begin
         if (align_we) begin
           fresh_q[f] <= 1'b1;
@@ -276,12 +441,14 @@ module jbs_scheduler
           xrun_q[f]  <= 1'b0;
         end
 
-        if (dec_valid && dec_flow == FLOW_BITS'(f)) begin
-          pend_drop_q[f]   <= dec_drop;
-          pend_insert_q[f] <= dec_insert;
-        end else if (a_valid && a_flow == FLOW_BITS'(f)) begin
+        if (a_valid && a_flow == FLOW_BITS'(f) && !a_echo) begin
           pend_drop_q[f]   <= 1'b0;
           pend_insert_q[f] <= 1'b0;
+          pend_late_q[f]   <= 1'b0;
+        end else if (dec_valid && dec_flow == FLOW_BITS'(f) && (dec_drop || dec_insert)) begin
+          pend_drop_q[f]   <= dec_drop;
+          pend_insert_q[f] <= dec_insert;
+          pend_late_q[f]   <= dec_late;
         end
       end
     end
@@ -296,6 +463,7 @@ module jbs_scheduler
   logic                 c_drop;
   logic                 c_start_drop;
   logic                 c_start_insert;
+  logic                 c_back;
   logic [2:0]           c_step;
   logic [FLOW_BITS-1:0] c_flow;
   logic [DESC_BITS-1:0] c_slot_old;
@@ -312,6 +480,7 @@ module jbs_scheduler
       c_fade         <= 1'b0;
       c_start_drop   <= 1'b0;
       c_start_insert <= 1'b0;
+      c_back         <= 1'b0;
     end else begin
       c_valid        <= b_valid;
       c_go           <= b_valid & b_go;
@@ -320,6 +489,7 @@ module jbs_scheduler
       c_fade         <= b_go & b_fade;
       c_start_drop   <= b_go & b_start_drop;
       c_start_insert <= b_go & b_start_insert;
+      c_back         <= b_back;
     end
   end
 
@@ -353,7 +523,7 @@ module jbs_scheduler
   logic [TIME_BITS-1:0] c_dce;
 
   assign c_flag         = c_row[c_rp_play[RING_BITS-1:2]];
-  assign c_start_behind = c_fresh | ~(start_ahead_q[c_flow] & c_start_insert);
+  assign c_start_behind = c_fresh | ~(start_ahead_q[c_flow] & c_back);
   assign c_dce          = c_fresh ? '0 : cover_end_q[c_flow] - c_rp_play;
 
   // ring read request
@@ -473,6 +643,30 @@ module jbs_scheduler
     e_de      <= d_de;
   end
 
+  // a later visit of the deciding flow is already past stage A
+  assign dec_late = (b_valid & (b_flow == dec_flow)) | (c_valid & (c_flow == dec_flow)) |
+                    (d_valid & (d_flow == dec_flow)) | (e_valid & (e_flow == dec_flow));
+
+  // fade of the visit that an echo repeats, which is in stage E by then
+  logic [FLOW_BITS-1:0] echo_flow_q;
+  logic [FLOW_BITS-1:0] echo_flow;
+
+  logic [4:0]           echo_before;
+
+  assign echo_before = wrap(6'(flow_ahead) + 6'(FLOWS - DEPTH - 1));
+  assign echo_flow   = slot_break ? echo_before[FLOW_BITS-1:0] : echo_flow_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      echo_flow_q <= '0;
+      echo_fade_q <= 1'b0;
+    end else begin
+      echo_flow_q <= echo_flow;
+      if (e_valid && e_flow == echo_flow)
+        echo_fade_q <= e_fade;
+    end
+  end
+
   stime_t e_ds_wide;
   stime_t e_de_wide;
   logic   e_after_end;
