// ============================================================================
// jbs_writer.sv : ingress writer, packet tests and ring writes
// ============================================================================

module jbs_writer
  import jbs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // ingress from the front end
  input  logic                                ing_valid,
  input  logic                                ing_sop,
  input  logic                                ing_eop,
  input  logic                                ing_error,
  input  logic [3:0]                          ing_flow,
  input  logic [27:0]                         ing_time,
  input  logic [7:0]                          ing_length,
  input  logic [63:0]                         ing_data,
  input  logic [1:0]                          ing_keep,

  // flow state
  input  logic [FLOWS-1:0][TIME_BITS-1:0]     rp,
  input  logic [FLOWS-1:0][TIME_BITS-1:0]     head,
  input  logic [FLOWS-1:0]                    aligned,
  input  logic [FLOWS-1:0][DESCS-1:0]         desc_valid,
  input  logic [FLOWS-1:0][7:0]               target,

  // visits that unalign a flow, in stages A and B
  input  logic                                unalign_ahead_valid,
  input  logic [FLOW_BITS-1:0]                unalign_ahead_flow,
  input  logic                                unalign_valid,
  input  logic [FLOW_BITS-1:0]                unalign_flow,

  // scheduler clear, which wins over a set
  input  logic                                clear_valid,
  input  logic [FLOW_BITS-1:0]                clear_flow,
  input  logic [DESC_BITS-1:0]                clear_slot,

  // alignment
  output logic                                align_valid,
  output logic [FLOW_BITS-1:0]                align_flow,
  output logic [TIME_BITS-1:0]                align_rp,
  output logic [TIME_BITS-1:0]                align_head,

  // packet end
  output logic                                set_valid,
  output logic [FLOW_BITS-1:0]                set_flow,
  output logic [DESC_BITS-1:0]                set_slot,
  output logic                                head_valid,
  output logic [FLOW_BITS-1:0]                head_flow,
  output logic [TIME_BITS-1:0]                head_value,

  // descriptor write pins
  output logic                                desc_wr_en,
  output logic [7:0]                          desc_wr_addr,
  output logic [31:0]                         desc_wr_data,

  // ring write pins
  output logic                                even_wr_en,
  output logic [8:0]                          even_wr_addr,
  output logic [31:0]                         even_wr_data,
  output logic                                odd_wr_en,
  output logic [8:0]                          odd_wr_addr,
  output logic [31:0]                         odd_wr_data,

  // counter events
  output logic                                event_valid,
  output logic [FLOW_BITS-1:0]                event_flow,
  output logic                                event_accepted,
  output logic                                event_late,
  output logic                                event_taken,
  output logic                                event_overflow,
  output logic                                event_error
);

  typedef logic signed [TIME_BITS-1:0] stime_t;

  // ---------------------------------------------------------------- input registers
  logic                 in_valid;
  logic                 in_sop;
  logic                 in_eop;
  logic                 in_error;
  logic [3:0]           in_flow;
  logic [TIME_BITS-1:0] in_time;
  logic [7:0]           in_length;
  logic [63:0]          in_data;
  logic [1:0]           in_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ing_valid;
  end

  always_ff @(posedge clk) begin
    in_sop    <= ing_sop;
    in_eop    <= ing_eop;
    in_error  <= ing_error;
    in_flow   <= ing_flow;
    in_time   <= ing_time;
    in_length <= ing_length;
    in_data   <= ing_data;
    in_keep   <= ing_keep;
  end

  // ---------------------------------------------------------------- stage 1: header arithmetic
  logic                 h_valid;
  logic                 h_sop;
  logic                 h_eop;
  logic                 h_error;
  logic                 h_flow_ok;
  logic                 h_unaligned;
  logic [FLOW_BITS-1:0] h_flow;
  logic [TIME_BITS-1:0] h_time;
  logic [TIME_BITS-1:0] h_end_time;
  logic [TIME_BITS-1:0] h_rp_align;
  logic [TIME_BITS-1:0] h_lead;
  logic                 h_align_over;
  logic [7:0]           h_length;
  logic [RING_BITS-1:0] h_pos;
  logic [63:0]          h_data;
  logic [1:0]           h_keep;

  logic [FLOW_BITS-1:0] in_flow_index;
  logic                 in_flow_ok;
  logic [RING_BITS-1:0] pos_run;
  logic [RING_BITS-1:0] in_pos;
  logic [TIME_BITS-1:0] in_rp;
  logic                 forward_rp;

  assign in_flow_index = in_flow[FLOW_BITS-1:0];
  assign in_flow_ok    = (in_flow < 4'(FLOWS));
  assign in_pos        = in_sop ? in_time[RING_BITS-1:0] : pos_run;

  // A header right behind another header of the same unaligned flow takes
  // the pointer that the first one is about to align to.
  assign forward_rp = h_valid & h_sop & h_unaligned & (h_flow == in_flow_index);
  assign in_rp      = forward_rp ? h_rp_align : rp[in_flow_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      pos_run <= '0;
    end else begin
      h_valid <= in_valid;
      if (in_valid)
        pos_run <= in_pos + RING_BITS'(in_keep[0]) + RING_BITS'(in_keep[1]);
    end
  end

  always_ff @(posedge clk) begin
    h_sop    <= in_sop;
    h_eop    <= in_eop;
    h_error  <= in_error;
    h_pos    <= in_pos;
    h_data   <= in_data;
    h_keep   <= in_keep;
    if (in_valid && in_sop) begin
      h_flow_ok   <= in_flow_ok;
      h_unaligned <= ~aligned[in_flow_index];
      h_flow      <= in_flow_index;
      h_time      <= in_time;
      h_length    <= in_length;
      h_end_time  <= in_time + TIME_BITS'(in_length);
      h_rp_align  <= in_time - TIME_BITS'(target[in_flow_index]);
      h_lead      <= in_time - in_rp;
      h_align_over <= (9'(in_length) + 9'(target[in_flow_index])) > 9'(RING - 1);
    end
  end

  // ---------------------------------------------------------------- stage 2: header tests
  logic                 e_valid;
  logic                 e_end;
  logic                 e_error;
  logic                 e_late;
  logic                 e_taken;
  logic                 e_overflow;
  logic [FLOW_BITS-1:0] e_flow;
  logic [DESC_BITS-1:0] e_slot;
  logic [TIME_BITS-1:0] e_time;
  logic [TIME_BITS-1:0] e_end_time;

  logic [DESC_BITS-1:0] h_slot;
  logic                 h_aligned;
  logic                 h_late;
  logic                 h_overflow;
  logic                 h_taken;
  logic                 h_accept;
  logic                 h_ok;
  logic                 packet_ok;
  logic [9:0]           h_reach;

  assign h_slot    = h_time[RING_BITS-1:2];
  assign h_aligned = aligned[h_flow];
  assign h_reach   = {1'b0, h_lead[8:0]} + 10'(h_length);

  // An end test in flight for the same slot counts as a set flag.
  assign h_taken    = desc_valid[h_flow][h_slot]
                    | (e_end & ~e_error & (e_flow == h_flow) & (e_slot == h_slot));
  // An aligning packet is tested against the rp that it sets.
  assign h_late     = h_aligned & h_lead[TIME_BITS-1];
  assign h_overflow = h_aligned ? ~h_late & ((h_lead[TIME_BITS-2:9] != '0) | (h_reach > 10'(RING - 1)))
                                : h_align_over;
  assign h_accept   = h_flow_ok & ~h_late & ~h_overflow & ~h_taken;
  assign h_ok       = h_sop ? h_accept : packet_ok;

  assign align_valid = h_valid & h_sop & h_accept & ~h_aligned;
  assign align_flow  = h_flow;
  assign align_rp    = h_rp_align;
  assign align_head  = h_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_ok  <= 1'b0;
      desc_wr_en <= 1'b0;
      even_wr_en <= 1'b0;
      odd_wr_en  <= 1'b0;
      e_valid    <= 1'b0;
      e_end      <= 1'b0;
    end else begin
      if (h_valid && h_sop)
        packet_ok <= h_accept;
      desc_wr_en <= h_valid & h_sop & h_accept;
      even_wr_en <= h_valid & h_ok & (h_pos[0] ? h_keep[1] : h_keep[0]);
      odd_wr_en  <= h_valid & h_ok & (h_pos[0] ? h_keep[0] : h_keep[1]);
      e_valid    <= h_valid & h_flow_ok & ((h_sop & ~h_accept) | (h_eop & h_ok));
      e_end      <= h_valid & h_eop & h_ok;
    end
  end

  // descriptor word and samples
  always_ff @(posedge clk) begin
    desc_wr_addr <= 8'({h_flow, h_slot});
    desc_wr_data <= {8'h00, h_time[15:0], h_length};
    even_wr_addr <= 9'({h_flow, h_pos[RING_BITS-1:1] + (RING_BITS-1)'(h_pos[0])});
    odd_wr_addr  <= 9'({h_flow, h_pos[RING_BITS-1:1]});
    even_wr_data <= h_pos[0] ? h_data[63:32] : h_data[31:0];
    odd_wr_data  <= h_pos[0] ? h_data[31:0] : h_data[63:32];
    e_error      <= h_error;
    e_late       <= h_sop & h_late;
    e_taken      <= h_sop & ~h_late & ~h_overflow & h_taken;
    e_overflow   <= h_sop & h_overflow;
    e_flow       <= h_flow;
    e_slot       <= h_slot;
    e_time       <= h_time;
    e_end_time   <= h_end_time;
  end

  // ---------------------------------------------------------------- stage 3: end test
  logic e_late_end;
  logic e_unaligning;
  logic e_blocked;
  logic e_later;

  // A visit in stage A or B that unaligns the flow read head before this
  // test could raise it, so the packet counts as late.
  assign e_unaligning = (unalign_ahead_valid & (unalign_ahead_flow == e_flow))
                      | (unalign_valid & (unalign_flow == e_flow));
  assign e_late_end   = ~aligned[e_flow] | e_unaligning | (stime_t'(e_time - rp[e_flow]) < 0);
  assign e_blocked  = clear_valid & (clear_flow == e_flow) & (clear_slot == e_slot);
  assign e_later    = (stime_t'(e_end_time - head[e_flow]) > 0);

  assign set_valid  = e_end & ~e_error & ~e_late_end & ~e_blocked;
  assign set_flow   = e_flow;
  assign set_slot   = e_slot;
  assign head_valid = set_valid & e_later;
  assign head_flow  = e_flow;
  assign head_value = e_end_time;

  // counter events
  assign event_valid    = e_valid;
  assign event_flow     = e_flow;
  assign event_accepted = set_valid;
  assign event_late     = e_late | (e_end & ~e_error & (e_late_end | e_blocked));
  assign event_taken    = e_taken;
  assign event_overflow = e_overflow;
  assign event_error    = e_end & e_error;

endmodule
