// ============================================================================
// jbs_scheduler.sv : playout visits, read pointers and coverage
// ============================================================================

module jbs_scheduler
  import jbs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // reference time, low byte
  input  logic [3:0]                          ref_slot,
  input  logic [3:0]                          ref_rotation,

  // flow state kept elsewhere
  input  logic [FLOWS-1:0]                    aligned,
  input  logic [FLOWS-1:0][TIME_BITS-1:0]     head,
  input  logic [FLOWS-1:0][DESCS-1:0]         desc_valid,
  input  logic [FLOWS-1:0][7:0]               target,

  // alignment and head update from the writer
  input  logic                                align_valid,
  input  logic [FLOW_BITS-1:0]                align_flow,
  input  logic [TIME_BITS-1:0]                align_rp,
  input  logic                                head_valid,
  input  logic [FLOW_BITS-1:0]                head_flow,

  // read pointers
  output logic [FLOWS-1:0][TIME_BITS-1:0]     rp,

  // flag and alignment updates
  output logic                                unalign_ahead_valid,
  output logic [FLOW_BITS-1:0]                unalign_ahead_flow,
  output logic                                unalign_valid,
  output logic [FLOW_BITS-1:0]                unalign_flow,
  output logic                                clear_valid,
  output logic [FLOW_BITS-1:0]                clear_flow,
  output logic [DESC_BITS-1:0]                clear_slot,
  output logic                                clear_hit,

  // descriptor read port
  output logic                                desc_rd_en,
  output logic [7:0]                          desc_rd_addr,
  input  logic [31:0]                         desc_rd_data,

  // rate loop
  output logic                                vis_valid,
  output logic [FLOW_BITS-1:0]                vis_flow,
  output logic [8:0]                          vis_fill,
  output logic [7:0]                          vis_target,
  output logic                                vis_aligned,
  output logic                                vis_restart,
  output logic                                vis_xfade_busy,
  input  logic                                dec_valid,
  input  logic [FLOW_BITS-1:0]                dec_flow,
  input  logic                                dec_drop,
  input  logic                                dec_insert,

  // ring read request, one cycle before the grant
  output logic                                pair_valid,
  output logic [FLOW_BITS-1:0]                pair_flow,
  output logic [RING_BITS-1:0]                pair_first,
  output logic                                pair_drop,

  // splice control, two cycles after the grant
  output logic                                splice_valid,
  output logic                                splice_silent,
  output logic                                splice_fade,
  output logic [2:0]                          splice_step,
  output logic [FLOW_BITS-1:0]                splice_flow,
  output logic [7:0]                          splice_tag,

  // visit events for the counters
  output logic                                event_valid,
  output logic [FLOW_BITS-1:0]                event_flow,
  output logic                                event_underrun,
  output logic                                event_drop,
  output logic                                event_insert,
  output logic [7:0]                          event_fill
);

  // Flow f is taken up DEPTH cycles before its grant cycle, so that its ring
  // addresses reach the SRAM pins exactly when the reference slot equals f.
  localparam int DEPTH = 5;

  typedef logic signed [TIME_BITS-1:0] stime_t;

  // ---------------------------------------------------------------- per-flow state
  logic [FLOWS-1:0]                 fresh_q;
  logic [FLOWS-1:0]                 pend_drop_q;
  logic [FLOWS-1:0]                 pend_insert_q;
  logic [FLOWS-1:0]                 xrun_q;
  logic [FLOWS-1:0][2:0]            xstep_q;
  logic [FLOWS-1:0]                 xdrop_q;
  logic [FLOWS-1:0]                 start_ahead_q;
  logic [FLOWS-1:0][TIME_BITS-1:0]  cover_end_q;

  // ---------------------------------------------------------------- flow ahead of the slot
  // The visit taken up is that of the reference time advanced by DEPTH
  // slots, and it keeps that time as its tag. After a REF_TIME load the
  // visits already taken up still leave under their own tags.
  logic [4:0]           slot_ahead;
  logic [4:0]           slot_wrapped;
  logic                 carry_ahead;
  logic [4:0]           flow_ahead;
  logic                 a_valid;
  logic [FLOW_BITS-1:0] a_flow;
  logic [7:0]           a_tag;

  assign slot_ahead   = {1'b0, ref_slot} + 5'(DEPTH);
  assign slot_wrapped = slot_ahead - 5'(FLOWS);
  assign carry_ahead  = (slot_ahead >= 5'(FLOWS));
  assign flow_ahead   = carry_ahead ? slot_wrapped : slot_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_flow  <= '0;
    end else begin
      a_valid <= (flow_ahead < 5'(FLOWS));
      a_flow  <= flow_ahead[FLOW_BITS-1:0];
    end
  end

  always_ff @(posedge clk)
    a_tag <= {ref_rotation + 4'(carry_ahead), flow_ahead[3:0]};

  // ---------------------------------------------------------------- step 1 ahead
  // The test head - rp <= 0 of step 1 is made in the take-up cycle, so that
  // the writer's end test can use it without a subtractor in its path. The
  // writes that land at the end of that cycle are applied after the flop: an
  // end test that raises head leaves head ahead of rp, since its start was not
  // behind rp, and an alignment leaves head TARGET_FILL ahead of rp.
  logic [FLOW_BITS-1:0] ahead_index;
  logic [TIME_BITS-1:0] ahead_diff;
  logic                 ahead_empty_q;
  logic                 ahead_raised_q;
  logic                 ahead_aligned_q;
  logic                 ahead_zero_q;

  assign ahead_index = flow_ahead[FLOW_BITS-1:0];
  assign ahead_diff  = head[ahead_index] - rp[ahead_index];

  always_ff @(posedge clk) begin
    ahead_empty_q   <= (stime_t'(ahead_diff) <= 0);
    ahead_raised_q  <= head_valid & (head_flow == ahead_index);
    ahead_aligned_q <= align_valid & (align_flow == ahead_index);
    ahead_zero_q    <= (target[ahead_index] == 8'd0);
  end

  // ---------------------------------------------------------------- void visits
  // A flow taken up again within DEPTH cycles of a visit that was carried
  // out, which only a REF_TIME load can cause, would meet its own state
  // before that visit has written it back. Such a visit is void: it plays
  // silence under its tag and writes no state.
  logic                 b_valid;
  logic                 c_valid;
  logic                 d_valid;
  logic                 e_valid;
  logic                 f_valid;
  logic                 b_void;
  logic                 c_void;
  logic                 d_void;
  logic                 e_void;
  logic                 f_void;
  logic [FLOW_BITS-1:0] b_flow;
  logic [FLOW_BITS-1:0] c_flow;
  logic [FLOW_BITS-1:0] d_flow;
  logic [FLOW_BITS-1:0] e_flow;
  logic [FLOW_BITS-1:0] f_flow;
  logic                 a_void;
  logic                 a_live;

  assign a_void = (b_valid & ~b_void & (b_flow == a_flow))
                | (c_valid & ~c_void & (c_flow == a_flow))
                | (d_valid & ~d_void & (d_flow == a_flow))
                | (e_valid & ~e_void & (e_flow == a_flow))
                | (f_valid & ~f_void & (f_flow == a_flow));
  assign a_live = a_valid & ~a_void;

  // ---------------------------------------------------------------- stage A: correction
  logic                 a_fresh;
  logic                 a_aligned;
  logic                 a_start_drop;
  logic                 a_start_insert;
  logic                 a_start;
  logic                 a_run;
  logic [2:0]           a_step;
  logic [TIME_BITS-1:0] a_rp;
  logic [TIME_BITS-1:0] a_rp_play;
  logic [TIME_BITS-1:0] a_diff;

  assign a_fresh        = fresh_q[a_flow];
  assign a_aligned      = aligned[a_flow];
  assign a_start_drop   = pend_drop_q[a_flow] & ~a_fresh;
  assign a_start_insert = pend_insert_q[a_flow] & ~a_fresh & ~pend_drop_q[a_flow];
  assign a_start        = a_start_drop | a_start_insert;
  assign a_run          = xrun_q[a_flow] & ~a_fresh;
  assign a_step         = xstep_q[a_flow];
  assign a_rp           = rp[a_flow];
  assign a_rp_play      = a_rp + {{(TIME_BITS-1){a_start_insert}}, a_start};
  assign a_diff         = head[a_flow] - a_rp;

  logic                 a_unalign;

  assign a_unalign           = a_aligned & (ahead_aligned_q ? ahead_zero_q : ahead_empty_q & ~ahead_raised_q);
  assign unalign_ahead_valid = a_live & a_unalign;
  assign unalign_ahead_flow  = a_flow;

  logic                 b_aligned;
  logic                 b_unalign_q;
  logic                 b_fresh;
  logic                 b_start_drop;
  logic                 b_start_insert;
  logic                 b_fade;
  logic [2:0]           b_step;
  logic                 b_drop;
  logic                 b_next_run;
  logic [2:0]           b_next_step;
  logic [DESC_BITS-1:0] b_slot_old;
  logic [TIME_BITS-1:0] b_rp_play;
  logic [TIME_BITS-1:0] b_diff;
  logic [7:0]           b_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid        <= 1'b0;
      b_void         <= 1'b0;
      b_aligned      <= 1'b0;
      b_unalign_q    <= 1'b0;
      b_fresh        <= 1'b0;
      b_start_drop   <= 1'b0;
      b_start_insert <= 1'b0;
      b_fade         <= 1'b0;
      b_next_run     <= 1'b0;
      desc_rd_en     <= 1'b0;
    end else begin
      b_valid        <= a_valid;
      b_void         <= a_void;
      b_aligned      <= a_live & a_aligned;
      b_unalign_q    <= a_live & a_unalign;
      b_fresh        <= a_fresh;
      b_start_drop   <= a_start_drop;
      b_start_insert <= a_start_insert;
      b_fade         <= a_start | a_run;
      b_next_run     <= a_start | (a_run & (a_step != 3'd7));
      desc_rd_en     <= a_live & a_aligned;
    end
  end

  always_ff @(posedge clk) begin
    b_flow       <= a_flow;
    b_tag        <= a_tag;
    b_step       <= a_start ? 3'd0 : a_step;
    b_drop       <= a_start ? a_start_drop : xdrop_q[a_flow];
    b_next_step  <= a_start ? 3'd1 : a_step + 3'd1;
    b_slot_old   <= a_rp[RING_BITS-1:2];
    b_rp_play    <= a_rp_play;
    b_diff       <= a_diff;
    desc_rd_addr <= 8'({a_flow, a_rp_play[RING_BITS-1:2]});
  end

  // ---------------------------------------------------------------- stage B: step 1, advance
  logic                 b_unalign;
  logic                 b_go;
  logic [TIME_BITS-1:0] b_rp_new;
  logic                 b_leave;
  logic [8:0]           b_fill;
  logic [RING_BITS-1:0] b_first;

  assign b_unalign = b_unalign_q;
  assign b_go      = b_aligned & ~b_unalign;
  assign b_rp_new  = b_rp_play + 1'b1;
  assign b_leave   = (b_rp_new[RING_BITS-1:2] != b_slot_old);
  assign b_first   = (b_fade & b_drop) ? b_rp_play[RING_BITS-1:0] - 1'b1 : b_rp_play[RING_BITS-1:0];

  always_comb begin
    if (!b_go || b_diff[TIME_BITS-1])
      b_fill = '0;
    else if (b_diff > TIME_BITS'(RING))
      b_fill = 9'(RING);
    else
      b_fill = b_diff[8:0];
  end

  assign unalign_valid = b_valid & b_unalign;
  assign unalign_flow  = b_flow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vis_valid      <= 1'b0;
      vis_aligned    <= 1'b0;
      vis_restart    <= 1'b0;
      vis_xfade_busy <= 1'b0;
    end else begin
      vis_valid      <= b_valid & ~b_void;
      vis_aligned    <= b_valid & b_go;
      vis_restart    <= b_valid & b_go & b_fresh;
      vis_xfade_busy <= b_valid & b_go & b_next_run;
    end
  end

  always_ff @(posedge clk) begin
    vis_flow   <= b_flow;
    vis_fill   <= b_fill;
    vis_target <= target[b_flow];
  end

  // ---------------------------------------------------------------- read pointer bank
  // The writer's alignment and a visit never write the same flow in one cycle,
  // because a visit writes only an aligned flow and the writer only an
  // unaligned one.
  for (genvar f = 0; f < FLOWS; f++) begin : g_rp
    logic                 visit_we;
    logic                 align_we;
    logic                 gated_clk;
    logic [TIME_BITS-1:0] rp_store;

    assign visit_we = b_valid & b_go & (b_flow == FLOW_BITS'(f));
    assign align_we = align_valid & (align_flow == FLOW_BITS'(f));

    jbs_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (visit_we | align_we),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      rp_store <= align_we ? align_rp : b_rp_new;

    assign rp[f] = rp_store;

    // crossfade, pending correction, restart
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh_q[f]       <= 1'b0;
        xrun_q[f]        <= 1'b0;
        xstep_q[f]       <= 3'd0;
        xdrop_q[f]       <= 1'b0;
        pend_drop_q[f]   <= 1'b0;
        pend_insert_q[f] <= 1'b0;
      end else begin
        if (align_we) begin
          fresh_q[f] <= 1'b1;
          xrun_q[f]  <= 1'b0;
        end else if (visit_we) begin
          fresh_q[f] <= 1'b0;
          xrun_q[f]  <= b_next_run;
          xstep_q[f] <= b_next_step;
          xdrop_q[f] <= b_drop;
        end else if (b_valid && !b_void && b_flow == FLOW_BITS'(f)) begin
          xrun_q[f]  <= 1'b0;
        end

        if (dec_valid && dec_flow == FLOW_BITS'(f)) begin
          pend_drop_q[f]   <= dec_drop;
          pend_insert_q[f] <= dec_insert;
        end else if (a_live && a_flow == FLOW_BITS'(f)) begin
          pend_drop_q[f]   <= 1'b0;
          pend_insert_q[f] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- stage C: flag, clear, cover distance
  logic                 c_go;
  logic                 c_fresh;
  logic                 c_leave;
  logic                 c_fade;
  logic                 c_drop;
  logic                 c_start_drop;
  logic                 c_start_insert;
  logic [2:0]           c_step;
  logic [DESC_BITS-1:0] c_slot_old;
  logic [RING_BITS-1:0] c_first;
  logic [7:0]           c_fill;
  logic [TIME_BITS-1:0] c_rp_play;
  logic [7:0]           c_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid        <= 1'b0;
      c_void         <= 1'b0;
      c_go           <= 1'b0;
      c_fresh        <= 1'b0;
      c_leave        <= 1'b0;
      c_fade         <= 1'b0;
      c_start_drop   <= 1'b0;
      c_start_insert <= 1'b0;
    end else begin
      c_valid        <= b_valid;
      c_void         <= b_void;
      c_go           <= b_valid & b_go;
      c_fresh        <= b_fresh;
      c_leave        <= b_leave;
      c_fade         <= b_go & b_fade;
      c_start_drop   <= b_go & b_start_drop;
      c_start_insert <= b_go & b_start_insert;
    end
  end

  always_ff @(posedge clk) begin
    c_flow     <= b_flow;
    c_tag      <= b_tag;
    c_drop     <= b_drop;
    c_step     <= b_step;
    c_slot_old <= b_slot_old;
    c_first    <= b_first;
    c_fill     <= b_fill[7:0];
    c_rp_play  <= b_rp_play;
  end

  // The flag is sampled in the cycle in which the descriptor word leaves the
  // SRAM, and the old slot is cleared in that same cycle. A set that lands in
  // this cycle loses to the clear, and a later one sees the advanced pointer.
  logic [DESCS-1:0]     c_row;

  assign c_row       = desc_valid[c_flow];
  assign clear_valid = c_go & c_leave;
  assign clear_flow  = c_flow;
  assign clear_slot  = c_slot_old;
  assign clear_hit   = c_row[c_slot_old];

  // The start of the interval is never more than one sample ahead of the
  // read pointer, so one bit per flow stands for it. The start is ahead
  // when it equals the pointer of the flow's previous visit plus one, which
  // this visit reaches unless it starts an insert.
  logic                 c_flag;
  logic                 c_start_behind;
  logic [TIME_BITS-1:0] c_dce;

  assign c_flag         = c_row[c_rp_play[RING_BITS-1:2]];
  assign c_start_behind = c_fresh | ~(start_ahead_q[c_flow] & c_start_insert);
  assign c_dce          = c_fresh ? '0 : cover_end_q[c_flow] - c_rp_play;

  // ring read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    pair_flow  <= c_flow;
    pair_first <= c_first;
    pair_drop  <= c_fade & c_drop;
  end

  // ---------------------------------------------------------------- stage D: descriptor distance
  logic                 d_go;
  logic                 d_fresh;
  logic                 d_flag;
  logic                 d_fade;
  logic                 d_drop;
  logic                 d_start_drop;
  logic                 d_start_insert;
  logic [2:0]           d_step;
  logic [7:0]           d_fill;
  logic                 d_start_behind;
  logic [TIME_BITS-1:0] d_rp_play;
  logic [TIME_BITS-1:0] d_dce;
  logic [31:0]          d_desc;
  logic [7:0]           d_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid        <= 1'b0;
      d_void         <= 1'b0;
      d_go           <= 1'b0;
      d_fresh        <= 1'b0;
      d_flag         <= 1'b0;
      d_fade         <= 1'b0;
      d_start_drop   <= 1'b0;
      d_start_insert <= 1'b0;
    end else begin
      d_valid        <= c_valid;
      d_void         <= c_void;
      d_go           <= c_go;
      d_fresh        <= c_fresh;
      d_flag         <= c_flag;
      d_fade         <= c_fade;
      d_start_drop   <= c_start_drop;
      d_start_insert <= c_start_insert;
    end
  end

  // descriptor word registered at the SRAM pins
  always_ff @(posedge clk) begin
    d_desc    <= desc_rd_data;
    d_step    <= c_step;
    d_drop    <= c_drop;
    d_flow    <= c_flow;
    d_tag     <= c_tag;
    d_fill    <= c_fill;
    d_rp_play      <= c_rp_play;
    d_start_behind <= c_start_behind;
    d_dce          <= c_dce;
  end

  logic signed [15:0] d_ds;
  logic signed [16:0] d_de;
  logic               d_candidate;

  assign d_ds        = d_desc[23:8] - d_rp_play[15:0];
  assign d_de        = 17'(d_ds) + 17'(d_desc[7:0]);
  assign d_candidate = d_flag & (d_ds <= 16'sd1);

  // ---------------------------------------------------------------- stage E: extension, coverage
  logic                 e_go;
  logic                 e_fresh;
  logic                 e_candidate;
  logic                 e_fade;
  logic                 e_drop;
  logic                 e_start_drop;
  logic                 e_start_insert;
  logic [2:0]           e_step;
  logic [7:0]           e_fill;
  logic                 e_start_behind;
  logic [TIME_BITS-1:0] e_rp_play;
  logic [TIME_BITS-1:0] e_dce;
  logic signed [15:0]   e_ds;
  logic signed [16:0]   e_de;
  logic [7:0]           e_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid        <= 1'b0;
      e_void         <= 1'b0;
      e_go           <= 1'b0;
      e_fresh        <= 1'b0;
      e_candidate    <= 1'b0;
      e_fade         <= 1'b0;
      e_start_drop   <= 1'b0;
      e_start_insert <= 1'b0;
    end else begin
      e_valid        <= d_valid;
      e_void         <= d_void;
      e_go           <= d_go;
      e_fresh        <= d_fresh;
      e_candidate    <= d_candidate;
      e_fade         <= d_fade;
      e_start_drop   <= d_start_drop;
      e_start_insert <= d_start_insert;
    end
  end

  always_ff @(posedge clk) begin
    e_step    <= d_step;
    e_drop    <= d_drop;
    e_flow    <= d_flow;
    e_tag     <= d_tag;
    e_fill    <= d_fill;
    e_rp_play      <= d_rp_play;
    e_start_behind <= d_start_behind;
    e_dce          <= d_dce;
    e_ds      <= d_ds;
    e_de      <= d_de;
  end

  stime_t e_ds_wide;
  stime_t e_de_wide;
  logic   e_after_end;
  logic   e_start_inside;
  logic   e_extend;
  logic   e_covered;

  assign e_ds_wide      = TIME_BITS'(e_ds);
  assign e_de_wide      = TIME_BITS'(e_de);
  assign e_after_end    = (stime_t'(e_de_wide - e_dce) > 0);
  assign e_start_inside = (stime_t'(e_ds_wide - e_dce) <= 0);
  assign e_extend       = e_candidate & e_after_end;

  always_comb begin
    if (e_extend)
      e_covered = (e_start_inside ? e_start_behind : (e_ds <= 0)) & (e_de > 0);
    else
      e_covered = e_start_behind & (stime_t'(e_dce) > 0);
  end

  // The old sample of a crossfade lies at rp - 1 after a drop and at rp + 1
  // after an insert, and is mixed in only when the interval covers it. Its
  // start is behind the old sample except in a running drop whose start is
  // ahead.
  stime_t e_end_rel;
  logic   e_old_start_ok;
  logic   e_old_end_ok;
  logic   e_old_covered;

  assign e_end_rel      = e_extend ? e_de_wide : e_dce;
  assign e_old_start_ok = e_new_start ? (e_drop ? (e_ds <= -16'sd1) : (e_ds <= 16'sd1))
                                      : ~(e_drop & ~e_start_drop & start_ahead_q[e_flow]);
  assign e_old_end_ok   = e_drop ? (e_end_rel >= 0) : (e_end_rel > 1);
  assign e_old_covered  = e_old_start_ok & e_old_end_ok;

  // ---------------------------------------------------------------- cover bank
  logic                 e_new_start;
  logic [TIME_BITS-1:0] e_end_abs;
  logic                 e_end_we;

  assign e_new_start = e_extend & ~e_start_inside;
  assign e_end_abs   = e_rp_play + e_de_wide;
  assign e_end_we    = e_go & (e_fresh | e_extend);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_ahead_q <= '0;
    else if (e_go)
      start_ahead_q[e_flow] <= e_new_start ? (e_ds == 16'sd1) : (~e_fresh & ~e_start_behind);
  end

  for (genvar f = 0; f < FLOWS; f++) begin : g_cover
    logic                 end_clk;
    logic [TIME_BITS-1:0] end_store;

    jbs_clock_gate u_gate_end (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (e_end_we & (e_flow == FLOW_BITS'(f))),
      .scan_en   (scan_en),
      .gated_clk (end_clk)
    );

    always_ff @(posedge end_clk)
      end_store <= e_extend ? e_end_abs : e_rp_play;

    assign cover_end_q[f] = end_store;
  end

  // ---------------------------------------------------------------- stage F: result, events
  logic                 f_silent;
  logic                 f_fade;
  logic [2:0]           f_step;
  logic [7:0]           f_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid        <= 1'b0;
      f_void         <= 1'b0;
      f_silent       <= 1'b1;
      f_fade         <= 1'b0;
      event_valid    <= 1'b0;
      event_underrun <= 1'b0;
      event_drop     <= 1'b0;
      event_insert   <= 1'b0;
    end else begin
      f_valid        <= e_valid;
      f_void         <= e_void;
      f_silent       <= ~(e_go & e_covered);
      f_fade         <= e_fade & e_old_covered;
      event_valid    <= e_valid & ~e_void;
      event_underrun <= e_go & ~e_covered;
      event_drop     <= e_start_drop;
      event_insert   <= e_start_insert;
    end
  end

  always_ff @(posedge clk) begin
    f_step     <= e_step;
    f_flow     <= e_flow;
    f_tag      <= e_tag;
    event_flow <= e_flow;
    event_fill <= e_fill;
  end

  // ---------------------------------------------------------------- splice control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      splice_valid  <= 1'b0;
      splice_silent <= 1'b1;
      splice_fade   <= 1'b0;
    end else begin
      splice_valid  <= f_valid;
      splice_silent <= f_silent;
      splice_fade   <= f_fade;
    end
  end

  always_ff @(posedge clk) begin
    splice_step <= f_step;
    splice_flow <= f_flow;
    splice_tag  <= f_tag;
  end

endmodule
