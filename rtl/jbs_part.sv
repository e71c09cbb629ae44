// ============================================================================
// jbs_part.sv : hardened partition, eight flows of ring playout
// ============================================================================

module jbs_part
  import jbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ingress from the front end
  input  logic        ing_valid,
  input  logic        ing_sop,
  input  logic        ing_eop,
  input  logic        ing_error,
  input  logic [3:0]  ing_flow,
  input  logic [27:0] ing_time,
  input  logic [7:0]  ing_length,
  input  logic [63:0] ing_data,
  input  logic [1:0]  ing_keep,

  // register access
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // reference time
  input  logic [31:0] ref_time,

  // playout
  output logic        play_valid,
  output logic [31:0] play_data,
  output logic [7:0]  play_tag,
  output logic [7:0]  play_ref,

  // scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ---------------------------------------------------------------- reference time
  logic [31:0] ref_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ref_q <= '0;
    else
      ref_q <= ref_time;
  end

  // ---------------------------------------------------------------- interconnect
  logic [FLOWS-1:0][TIME_BITS-1:0] rp;
  logic [FLOWS-1:0][TIME_BITS-1:0] head;
  logic [FLOWS-1:0]                aligned;
  logic [FLOWS-1:0][DESCS-1:0]     desc_valid;
  logic [FLOWS-1:0][DESC_BITS:0]   desc_count;
  logic [FLOWS-1:0][15:0]          gain;
  logic [FLOWS-1:0][7:0]           target;
  logic [3:0]                      kp;
  logic [3:0]                      ki;
  logic                            loop_enable;

  logic                 align_valid;
  logic [FLOW_BITS-1:0] align_flow;
  logic [TIME_BITS-1:0] align_rp;
  logic [TIME_BITS-1:0] align_head;
  logic                 unalign_ahead_valid;
  logic [FLOW_BITS-1:0] unalign_ahead_flow;
  logic                 unalign_valid;
  logic [FLOW_BITS-1:0] unalign_flow;
  logic                 set_valid;
  logic [FLOW_BITS-1:0] set_flow;
  logic [DESC_BITS-1:0] set_slot;
  logic                 clear_valid;
  logic [FLOW_BITS-1:0] clear_flow;
  logic [DESC_BITS-1:0] clear_slot;
  logic                 clear_hit;
  logic                 head_valid;
  logic [FLOW_BITS-1:0] head_flow;
  logic [TIME_BITS-1:0] head_value;

  logic                 desc_wr_en;
  logic [7:0]           desc_wr_addr;
  logic [31:0]          desc_wr_data;
  logic                 desc_rd_en;
  logic [7:0]           desc_rd_addr;
  logic [31:0]          desc_rd_data;
  logic                 even_wr_en;
  logic [8:0]           even_wr_addr;
  logic [31:0]          even_wr_data;
  logic                 odd_wr_en;
  logic [8:0]           odd_wr_addr;
  logic [31:0]          odd_wr_data;
  logic                 even_rd_en;
  logic [8:0]           even_rd_addr;
  logic [31:0]          even_rd_data;
  logic                 odd_rd_en;
  logic [8:0]           odd_rd_addr;
  logic [31:0]          odd_rd_data;

  logic                 wr_event_valid;
  logic [FLOW_BITS-1:0] wr_event_flow;
  logic                 wr_event_accepted;
  logic                 wr_event_late;
  logic                 wr_event_taken;
  logic                 wr_event_overflow;
  logic                 wr_event_error;
  logic                 vis_event_valid;
  logic [FLOW_BITS-1:0] vis_event_flow;
  logic                 vis_event_underrun;
  logic                 vis_event_drop;
  logic                 vis_event_insert;
  logic [7:0]           vis_event_fill;

  logic                 vis_valid;
  logic [FLOW_BITS-1:0] vis_flow;
  logic [8:0]           vis_fill;
  logic [7:0]           vis_target;
  logic                 vis_aligned;
  logic                 vis_restart;
  logic                 vis_xfade_busy;
  logic                 dec_valid;
  logic [FLOW_BITS-1:0] dec_flow;
  logic                 dec_drop;
  logic                 dec_insert;

  logic                 pair_valid;
  logic [FLOW_BITS-1:0] pair_flow;
  logic [RING_BITS-1:0] pair_first;
  logic                 pair_drop;
  logic                 splice_valid;
  logic                 splice_silent;
  logic                 splice_fade;
  logic [2:0]           splice_step;
  logic [FLOW_BITS-1:0] splice_flow;
  logic [7:0]           tag_splice;
  logic [31:0]          sample_old;
  logic [31:0]          sample_new;

  // ---------------------------------------------------------------- writer
  jbs_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .ing_valid      (ing_valid),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_error      (ing_error),
    .ing_flow       (ing_flow),
    .ing_time       (ing_time),
    .ing_length     (ing_length),
    .ing_data       (ing_data),
    .ing_keep       (ing_keep),
    .rp             (rp),
    .head           (head),
    .aligned        (aligned),
    .desc_valid     (desc_valid),
    .target         (target),
    .unalign_ahead_valid (unalign_ahead_valid),
    .unalign_ahead_flow  (unalign_ahead_flow),
    .unalign_valid  (unalign_valid),
    .unalign_flow   (unalign_flow),
    .clear_valid    (clear_valid),
    .clear_flow     (clear_flow),
    .clear_slot     (clear_slot),
    .align_valid    (align_valid),
    .align_flow     (align_flow),
    .align_rp       (align_rp),
    .align_head     (align_head),
    .set_valid      (set_valid),
    .set_flow       (set_flow),
    .set_slot       (set_slot),
    .head_valid     (head_valid),
    .head_flow      (head_flow),
    .head_value     (head_value),
    .desc_wr_en     (desc_wr_en),
    .desc_wr_addr   (desc_wr_addr),
    .desc_wr_data   (desc_wr_data),
    .even_wr_en     (even_wr_en),
    .even_wr_addr   (even_wr_addr),
    .even_wr_data   (even_wr_data),
    .odd_wr_en      (odd_wr_en),
    .odd_wr_addr    (odd_wr_addr),
    .odd_wr_data    (odd_wr_data),
    .event_valid    (wr_event_valid),
    .event_flow     (wr_event_flow),
    .event_accepted (wr_event_accepted),
    .event_late     (wr_event_late),
    .event_taken    (wr_event_taken),
    .event_overflow (wr_event_overflow),
    .event_error    (wr_event_error)
  );

  // ---------------------------------------------------------------- descriptor flags
  jbs_desc_ctrl u_desc_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .set_valid     (set_valid),
    .set_flow      (set_flow),
    .set_slot      (set_slot),
    .clear_valid   (clear_valid),
    .clear_flow    (clear_flow),
    .clear_slot    (clear_slot),
    .clear_hit     (clear_hit),
    .align_valid   (align_valid),
    .align_flow    (align_flow),
    .align_head    (align_head),
    .unalign_valid (unalign_valid),
    .unalign_flow  (unalign_flow),
    .head_valid    (head_valid),
    .head_flow     (head_flow),
    .head_value    (head_value),
    .desc_valid    (desc_valid),
    .desc_count    (desc_count),
    .aligned       (aligned),
    .head          (head)
  );

  // ---------------------------------------------------------------- scheduler
  jbs_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ref_slot       (ref_q[3:0]),
    .ref_rotation   (ref_q[7:4]),
    .aligned        (aligned),
    .head           (head),
    .desc_valid     (desc_valid),
    .target         (target),
    .align_valid    (align_valid),
    .align_flow     (align_flow),
    .align_rp       (align_rp),
    .head_valid     (head_valid),
    .head_flow      (head_flow),
    .rp             (rp),
    .unalign_ahead_valid (unalign_ahead_valid),
    .unalign_ahead_flow  (unalign_ahead_flow),
    .unalign_valid  (unalign_valid),
    .unalign_flow   (unalign_flow),
    .clear_valid    (clear_valid),
    .clear_flow     (clear_flow),
    .clear_slot     (clear_slot),
    .clear_hit      (clear_hit),
    .desc_rd_en     (desc_rd_en),
    .desc_rd_addr   (desc_rd_addr),
    .desc_rd_data   (desc_rd_data),
    .vis_valid      (vis_valid),
    .vis_flow       (vis_flow),
    .vis_fill       (vis_fill),
    .vis_target     (vis_target),
    .vis_aligned    (vis_aligned),
    .vis_restart    (vis_restart),
    .vis_xfade_busy (vis_xfade_busy),
    .dec_valid      (dec_valid),
    .dec_flow       (dec_flow),
    .dec_drop       (dec_drop),
    .dec_insert     (dec_insert),
    .pair_valid     (pair_valid),
    .pair_flow      (pair_flow),
    .pair_first     (pair_first),
    .pair_drop      (pair_drop),
    .splice_valid   (splice_valid),
    .splice_silent  (splice_silent),
    .splice_fade    (splice_fade),
    .splice_step    (splice_step),
    .splice_flow    (splice_flow),
    .splice_tag     (tag_splice),
    .event_valid    (vis_event_valid),
    .event_flow     (vis_event_flow),
    .event_underrun (vis_event_underrun),
    .event_drop     (vis_event_drop),
    .event_insert   (vis_event_insert),
    .event_fill     (vis_event_fill)
  );

  // ---------------------------------------------------------------- rate loop
  jbs_pi_loop u_pi_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .kp             (kp),
    .ki             (ki),
    .enable         (loop_enable),
    .vis_valid      (vis_valid),
    .vis_flow       (vis_flow),
    .vis_fill       (vis_fill),
    .vis_target     (vis_target),
    .vis_aligned    (vis_aligned),
    .vis_restart    (vis_restart),
    .vis_xfade_busy (vis_xfade_busy),
    .dec_valid      (dec_valid),
    .dec_flow       (dec_flow),
    .dec_drop       (dec_drop),
    .dec_insert     (dec_insert)
  );

  // ---------------------------------------------------------------- SRAMs
  jbs_sram_ring u_ring_even (
    .clk     (clk),
    .wr_en   (even_wr_en),
    .wr_addr (even_wr_addr),
    .wr_data (even_wr_data),
    .rd_en   (even_rd_en),
    .rd_addr (even_rd_addr),
    .rd_data (even_rd_data)
  );

  jbs_sram_ring u_ring_odd (
    .clk     (clk),
    .wr_en   (odd_wr_en),
    .wr_addr (odd_wr_addr),
    .wr_data (odd_wr_data),
    .rd_en   (odd_rd_en),
    .rd_addr (odd_rd_addr),
    .rd_data (odd_rd_data)
  );

  jbs_sram_desc u_desc (
    .clk     (clk),
    .wr_en   (desc_wr_en),
    .wr_addr (desc_wr_addr),
    .wr_data (desc_wr_data),
    .rd_en   (desc_rd_en),
    .rd_addr (desc_rd_addr),
    .rd_data (desc_rd_data)
  );

  // ---------------------------------------------------------------- ring read
  jbs_ring_read u_ring_read (
    .clk          (clk),
    .rst_n        (rst_n),
    .pair_valid   (pair_valid),
    .pair_flow    (pair_flow),
    .pair_first   (pair_first),
    .pair_drop    (pair_drop),
    .even_wr_en   (even_wr_en),
    .even_wr_addr (even_wr_addr),
    .even_wr_data (even_wr_data),
    .odd_wr_en    (odd_wr_en),
    .odd_wr_addr  (odd_wr_addr),
    .odd_wr_data  (odd_wr_data),
    .even_rd_en   (even_rd_en),
    .even_rd_addr (even_rd_addr),
    .even_rd_data (even_rd_data),
    .odd_rd_en    (odd_rd_en),
    .odd_rd_addr  (odd_rd_addr),
    .odd_rd_data  (odd_rd_data),
    .sample_old   (sample_old),
    .sample_new   (sample_new)
  );

  // ---------------------------------------------------------------- splice
  logic        spliced_valid;
  logic [31:0] spliced_sample;
  logic [7:0]  spliced_tag;

  jbs_splice #(
    .SIDE_BITS (8)
  ) u_splice (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (splice_valid),
    .in_old     (sample_old),
    .in_new     (sample_new),
    .in_fade    (splice_fade),
    .in_step    (splice_step),
    .in_silent  (splice_silent),
    .in_side    (tag_splice),
    .out_valid  (spliced_valid),
    .out_sample (spliced_sample),
    .out_side   (spliced_tag)
  );

  // ---------------------------------------------------------------- gain lookup
  // The flow follows the splice in its own registers, and its gain is looked
  // up one cycle ahead so that the multiplier input is a register.
  logic [FLOW_BITS-1:0] flow_splice1;
  logic [FLOW_BITS-1:0] flow_splice2;
  logic [15:0]          gain_q;

  always_ff @(posedge clk) begin
    flow_splice1 <= splice_flow;
    flow_splice2 <= flow_splice1;
    gain_q       <= gain[flow_splice2];
  end

  // ---------------------------------------------------------------- gain
  logic        gained_valid;
  logic [31:0] gained_sample;
  logic [7:0]  gained_tag;

  jbs_gain #(
    .SIDE_BITS (8)
  ) u_gain (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (spliced_valid),
    .in_sample  (spliced_sample),
    .in_gain    (gain_q),
    .in_side    (spliced_tag),
    .out_valid  (gained_valid),
    .out_sample (gained_sample),
    .out_side   (gained_tag)
  );

  // ---------------------------------------------------------------- playout registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_valid <= 1'b0;
      play_data  <= '0;
      play_tag   <= '0;
      play_ref   <= '0;
    end else begin
      play_valid <= 1'b1;
      play_data  <= gained_valid ? gained_sample : 32'd0;
      play_tag   <= gained_tag;
      play_ref   <= ref_q[7:0];
    end
  end

  // ---------------------------------------------------------------- registers
  jbs_part_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .gain               (gain),
    .target             (target),
    .kp                 (kp),
    .ki                 (ki),
    .loop_enable        (loop_enable),
    .wr_event_valid     (wr_event_valid),
    .wr_event_flow      (wr_event_flow),
    .wr_event_accepted  (wr_event_accepted),
    .wr_event_late      (wr_event_late),
    .wr_event_taken     (wr_event_taken),
    .wr_event_overflow  (wr_event_overflow),
    .wr_event_error     (wr_event_error),
    .vis_event_valid    (vis_event_valid),
    .vis_event_flow     (vis_event_flow),
    .vis_event_underrun (vis_event_underrun),
    .vis_event_drop     (vis_event_drop),
    .vis_event_insert   (vis_event_insert),
    .vis_event_fill     (vis_event_fill),
    .desc_count         (desc_count),
    .aligned            (aligned)
  );

  // ---------------------------------------------------------------- scan
  // Chains are stitched after synthesis.
  assign scan_out = 4'd0;

endmodule
