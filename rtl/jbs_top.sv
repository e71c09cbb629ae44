// ============================================================================
// jbs_top.sv : jitter-buffer switch, four ports and four partitions
// ============================================================================

module jbs_top
  import jbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ingress ports
  input  logic [63:0] in0_tdata,
  input  logic [7:0]  in0_tkeep,
  input  logic        in0_tlast,
  input  logic        in0_tvalid,
  output logic        in0_tready,
  input  logic [63:0] in1_tdata,
  input  logic [7:0]  in1_tkeep,
  input  logic        in1_tlast,
  input  logic        in1_tvalid,
  output logic        in1_tready,
  input  logic [63:0] in2_tdata,
  input  logic [7:0]  in2_tkeep,
  input  logic        in2_tlast,
  input  logic        in2_tvalid,
  output logic        in2_tready,
  input  logic [63:0] in3_tdata,
  input  logic [7:0]  in3_tkeep,
  input  logic        in3_tlast,
  input  logic        in3_tvalid,
  output logic        in3_tready,

  // output ports
  output logic [31:0] out0_tdata,
  output logic [7:0]  out0_tuser,
  output logic        out0_tvalid,
  output logic [31:0] out1_tdata,
  output logic [7:0]  out1_tuser,
  output logic        out1_tvalid,
  output logic [31:0] out2_tdata,
  output logic [7:0]  out2_tuser,
  output logic        out2_tvalid,
  output logic [31:0] out3_tdata,
  output logic [7:0]  out3_tuser,
  output logic        out3_tvalid,

  // status stream
  output logic [31:0] stat_tdata,
  output logic        stat_tlast,
  output logic        stat_tvalid,
  input  logic        stat_tready,

  // scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic                          reset_n;

  jbs_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n)
  );

  // ==========================================================================
  // Ingress ports
  // ==========================================================================

  logic [3:0][63:0]              in_tdata;
  logic [3:0]                    in_tupper;
  logic [3:0]                    in_tlast;
  logic [3:0]                    in_tvalid;
  logic [3:0]                    in_tready;

  logic [3:0]                    ing_valid;
  logic [3:0]                    ing_sop;
  logic [3:0]                    ing_eop;
  logic [3:0]                    ing_error;
  logic [3:0][3:0]               ing_flow;
  logic [3:0][TIME_BITS-1:0]     ing_time;
  logic [3:0][LEN_BITS-1:0]      ing_length;
  logic [3:0][63:0]              ing_data;
  logic [3:0][1:0]               ing_keep;

  logic [3:0]                    cmd_valid;
  logic [3:0][31:0]              cmd_command;
  logic [3:0][31:0]              cmd_wdata;
  logic [3:0]                    done_valid;
  logic [3:0][15:0]              done_sequence;

  logic [3:0][15:0]              pkt_count;
  logic [3:0][15:0]              drop_unknown;
  logic [3:0][15:0]              drop_format;

  logic [3:0][FLOWS-1:0][31:0]   stream_id;
  logic [3:0][FLOWS-1:0]         stream_en;
  logic [3:0][FLOWS-1:0][3:0]    route;

  // The size field defines a packet's words, so only the upper-word enable of
  // an early last beat is used
  assign in_tdata  = {in3_tdata, in2_tdata, in1_tdata, in0_tdata};
  assign in_tupper = {in3_tkeep[4], in2_tkeep[4], in1_tkeep[4], in0_tkeep[4]};
  assign in_tlast  = {in3_tlast, in2_tlast, in1_tlast, in0_tlast};
  assign in_tvalid = {in3_tvalid, in2_tvalid, in1_tvalid, in0_tvalid};

  assign in0_tready = in_tready[0];
  assign in1_tready = in_tready[1];
  assign in2_tready = in_tready[2];
  assign in3_tready = in_tready[3];

  for (genvar p = 0; p < 4; p++) begin : g_ingress
    jbs_ingress #(
      .CONFIG_PORT (p == 0)
    ) u_ingress (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .in_tdata      (in_tdata[p]),
      .in_tupper     (in_tupper[p]),
      .in_tlast      (in_tlast[p]),
      .in_tvalid     (in_tvalid[p]),
      .in_tready     (in_tready[p]),
      .stream_id     (stream_id[p]),
      .stream_en     (stream_en[p]),
      .ing_valid     (ing_valid[p]),
      .ing_sop       (ing_sop[p]),
      .ing_eop       (ing_eop[p]),
      .ing_error     (ing_error[p]),
      .ing_flow      (ing_flow[p]),
      .ing_time      (ing_time[p]),
      .ing_length    (ing_length[p]),
      .ing_data      (ing_data[p]),
      .ing_keep      (ing_keep[p]),
      .cmd_valid     (cmd_valid[p]),
      .cmd_command   (cmd_command[p]),
      .cmd_wdata     (cmd_wdata[p]),
      .done_valid    (done_valid[p]),
      .done_sequence (done_sequence[p]),
      .pkt_count     (pkt_count[p]),
      .drop_unknown  (drop_unknown[p]),
      .drop_format   (drop_format[p])
    );
  end

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  logic                          ref_load;
  logic [31:0]                   ref_load_value;
  logic [31:0]                   ref_next;
  logic [3:0][7:0]               ref_loop;

  logic [3:0]                    cfg_valid;
  logic                          cfg_write;
  logic [12:0]                   cfg_addr;
  logic [31:0]                   cfg_wdata;
  logic [3:0]                    cfg_rvalid;
  logic [3:0][31:0]              cfg_rdata;
  logic [3:0][31:0]              read_pairs;

  // A partition drives zero read data except in its response cycle, so the
  // west pair and the east pair are each merged, and only one bus crosses
  // the middle of the band
  assign read_pairs[0] = cfg_rdata[0] | cfg_rdata[1];
  assign read_pairs[1] = cfg_rdata[0] | cfg_rdata[1];
  assign read_pairs[2] = cfg_rdata[2] | cfg_rdata[3];
  assign read_pairs[3] = cfg_rdata[2] | cfg_rdata[3];

  jbs_config u_config (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid[0]),
    .cmd_command    (cmd_command[0]),
    .cmd_wdata      (cmd_wdata[0]),
    .done_valid     (done_valid[0]),
    .done_sequence  (done_sequence[0]),
    .pkt_count      (pkt_count),
    .drop_unknown   (drop_unknown),
    .drop_format    (drop_format),
    .stream_id      (stream_id),
    .stream_en      (stream_en),
    .route          (route),
    .ref_load       (ref_load),
    .ref_load_value (ref_load_value),
    .ref_next       (ref_next),
    .ref_loop       (ref_loop),
    .part_valid     (cfg_valid),
    .part_write     (cfg_write),
    .part_addr      (cfg_addr),
    .part_wdata     (cfg_wdata),
    .part_rvalid    (cfg_rvalid),
    .part_rdata     (read_pairs),
    .stat_tdata     (stat_tdata),
    .stat_tlast     (stat_tlast),
    .stat_tvalid    (stat_tvalid),
    .stat_tready    (stat_tready)
  );

  // ==========================================================================
  // Reference time
  // ==========================================================================

  logic [31:0]                   ref_time;
  logic [3:0][7:0]               play_ref;

  jbs_reftime u_reftime (
    .clk        (clk),
    .rst_n      (reset_n),
    .load       (ref_load),
    .load_value (ref_load_value),
    .ref_next   (ref_next),
    .ref_time   (ref_time),
    .play_ref   (play_ref),
    .ref_loop   (ref_loop)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0]                    play_valid;
  logic [3:0][31:0]              play_data;
  logic [3:0][7:0]               play_tag;
  logic [4:0][3:0]               scan_chain;

  // The partitions read only the reference time's low byte, word addresses
  // and 16-bit write data. The other bits are tied, so that no wire that
  // nothing reads crosses the band.
  logic [12:0] part_cfg_addr;
  logic [31:0] part_cfg_wdata;
  logic [31:0] part_ref_time;

  assign part_cfg_addr  = {cfg_addr[12:2], 2'b00};
  assign part_cfg_wdata = {16'h0000, cfg_wdata[15:0]};
  assign part_ref_time  = {24'h000000, ref_time[7:0]};

  // The partitions form one daisy chain from scan_in to scan_out
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[4];

  jbs_part u_part0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .ing_valid  (ing_valid[0]),
    .ing_sop    (ing_sop[0]),
    .ing_eop    (ing_eop[0]),
    .ing_error  (ing_error[0]),
    .ing_flow   (ing_flow[0]),
    .ing_time   (ing_time[0]),
    .ing_length (ing_length[0]),
    .ing_data   (ing_data[0]),
    .ing_keep   (ing_keep[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .ref_time   (part_ref_time),
    .play_valid (play_valid[0]),
    .play_data  (play_data[0]),
    .play_tag   (play_tag[0]),
    .play_ref   (play_ref[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1])
  );

  jbs_part u_part1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .ing_valid  (ing_valid[1]),
    .ing_sop    (ing_sop[1]),
    .ing_eop    (ing_eop[1]),
    .ing_error  (ing_error[1]),
    .ing_flow   (ing_flow[1]),
    .ing_time   (ing_time[1]),
    .ing_length (ing_length[1]),
    .ing_data   (ing_data[1]),
    .ing_keep   (ing_keep[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .ref_time   (part_ref_time),
    .play_valid (play_valid[1]),
    .play_data  (play_data[1]),
    .play_tag   (play_tag[1]),
    .play_ref   (play_ref[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2])
  );

  jbs_part u_part2 (
    .clk        (clk),
    .rst_n      (reset_n),
    .ing_valid  (ing_valid[2]),
    .ing_sop    (ing_sop[2]),
    .ing_eop    (ing_eop[2]),
    .ing_error  (ing_error[2]),
    .ing_flow   (ing_flow[2]),
    .ing_time   (ing_time[2]),
    .ing_length (ing_length[2]),
    .ing_data   (ing_data[2]),
    .ing_keep   (ing_keep[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .ref_time   (part_ref_time),
    .play_valid (play_valid[2]),
    .play_data  (play_data[2]),
    .play_tag   (play_tag[2]),
    .play_ref   (play_ref[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3])
  );

  jbs_part u_part3 (
    .clk        (clk),
    .rst_n      (reset_n),
    .ing_valid  (ing_valid[3]),
    .ing_sop    (ing_sop[3]),
    .ing_eop    (ing_eop[3]),
    .ing_error  (ing_error[3]),
    .ing_flow   (ing_flow[3]),
    .ing_time   (ing_time[3]),
    .ing_length (ing_length[3]),
    .ing_data   (ing_data[3]),
    .ing_keep   (ing_keep[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (part_cfg_addr),
    .cfg_wdata  (part_cfg_wdata),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .ref_time   (part_ref_time),
    .play_valid (play_valid[3]),
    .play_data  (play_data[3]),
    .play_tag   (play_tag[3]),
    .play_ref   (play_ref[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[3]),
    .scan_out   (scan_chain[4])
  );

  // ==========================================================================
  // Crossbar and output ports
  // ==========================================================================

  logic [3:0][31:0]              out_data;
  logic [3:0][7:0]               out_user;
  logic [3:0]                    out_valid;

  // The grant tag is the same in every partition, so partition 0 supplies it
  jbs_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (reset_n),
    .play_valid (play_valid),
    .play_data  (play_data),
    .play_tag   (play_tag[0]),
    .route      (route),
    .out_data   (out_data),
    .out_user   (out_user),
    .out_valid  (out_valid)
  );

  assign out0_tdata  = out_data[0];
  assign out0_tuser  = out_user[0];
  assign out0_tvalid = out_valid[0];
  assign out1_tdata  = out_data[1];
  assign out1_tuser  = out_user[1];
  assign out1_tvalid = out_valid[1];
  assign out2_tdata  = out_data[2];
  assign out2_tuser  = out_user[2];
  assign out2_tvalid = out_valid[2];
  assign out3_tdata  = out_data[3];
  assign out3_tuser  = out_user[3];
  assign out3_tvalid = out_valid[3];

endmodule
