// ============================================================================
// gl_reset_tb.v : four-state reset of the gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module gl_reset_tb;

  import jbs_pkg::*;

  localparam real PERIOD       = 8.7;
  localparam int  START_CYCLES = 3;
  localparam int  RESET_CYCLES = 4;
  localparam int  AFTER_CYCLES = 64;

  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  // Every input is X until reset is asserted. From then on the inputs are
  // idle, at 0, and a partition gets the reference time that the top gives.
`ifdef GL_PART
  localparam int CONTROLS = 6;
  localparam int QUIET    = 2;

  logic        ing_valid;
  logic        ing_sop;
  logic        ing_eop;
  logic        ing_error;
  logic [3:0]  ing_flow;
  logic [27:0] ing_time;
  logic [7:0]  ing_length;
  logic [63:0] ing_data;
  logic [1:0]  ing_keep;
  logic        cfg_valid;
  logic        cfg_write;
  logic [12:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] ref_time;
  wire         cfg_rvalid;
  wire  [31:0] cfg_rdata;
  wire         play_valid;
  wire  [31:0] play_data;
  wire  [7:0]  play_tag;
  wire  [7:0]  play_ref;

  jbs_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing_valid  (ing_valid),
    .ing_sop    (ing_sop),
    .ing_eop    (ing_eop),
    .ing_error  (ing_error),
    .ing_flow   (ing_flow),
    .ing_time   (ing_time),
    .ing_length (ing_length),
    .ing_data   (ing_data),
    .ing_keep   (ing_keep),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .ref_time   (ref_time),
    .play_valid (play_valid),
    .play_data  (play_data),
    .play_tag   (play_tag),
    .play_ref   (play_ref),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // control outputs, the quiet ones first
  wire [CONTROLS-1:0] control = {play_valid, cfg_rvalid, scan_out};
  string names [0:CONTROLS-1] = '{"play_valid", "cfg_rvalid", "scan_out[3]", "scan_out[2]", "scan_out[1]",
                                  "scan_out[0]"};

  task automatic drive_inputs(input logic value);
    {ing_valid, ing_sop, ing_eop, ing_error, ing_flow, ing_time, ing_length, ing_data, ing_keep} = {110{value}};
    {cfg_valid, cfg_write, cfg_addr, cfg_wdata} = {47{value}};
  endtask

  // the top's reference counter, held at 0 in reset
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      ref_time <= 32'h0;
    else if (ref_time[3:0] == 4'(FLOWS - 1))
      ref_time <= {ref_time[31:4] + 28'h1, 4'h0};
    else
      ref_time <= ref_time + 32'h1;

  initial
    ref_time = 32'hx;
`else
  localparam int CONTROLS = 14;
  localparam int QUIET    = 9;

  logic [63:0] in_tdata  [0:3];
  logic [7:0]  in_tkeep  [0:3];
  logic [3:0]  in_tlast;
  logic [3:0]  in_tvalid;
  logic        stat_tready;
  wire  [3:0]  in_tready;
  wire  [31:0] out_tdata [0:3];
  wire  [7:0]  out_tuser [0:3];
  wire  [3:0]  out_tvalid;
  wire  [31:0] stat_tdata;
  wire         stat_tlast;
  wire         stat_tvalid;

  jbs_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in0_tdata   (in_tdata[0]),
    .in0_tkeep   (in_tkeep[0]),
    .in0_tlast   (in_tlast[0]),
    .in0_tvalid  (in_tvalid[0]),
    .in0_tready  (in_tready[0]),
    .in1_tdata   (in_tdata[1]),
    .in1_tkeep   (in_tkeep[1]),
    .in1_tlast   (in_tlast[1]),
    .in1_tvalid  (in_tvalid[1]),
    .in1_tready  (in_tready[1]),
    .in2_tdata   (in_tdata[2]),
    .in2_tkeep   (in_tkeep[2]),
    .in2_tlast   (in_tlast[2]),
    .in2_tvalid  (in_tvalid[2]),
    .in2_tready  (in_tready[2]),
    .in3_tdata   (in_tdata[3]),
    .in3_tkeep   (in_tkeep[3]),
    .in3_tlast   (in_tlast[3]),
    .in3_tvalid  (in_tvalid[3]),
    .in3_tready  (in_tready[3]),
    .out0_tdata  (out_tdata[0]),
    .out0_tuser  (out_tuser[0]),
    .out0_tvalid (out_tvalid[0]),
    .out1_tdata  (out_tdata[1]),
    .out1_tuser  (out_tuser[1]),
    .out1_tvalid (out_tvalid[1]),
    .out2_tdata  (out_tdata[2]),
    .out2_tuser  (out_tuser[2]),
    .out2_tvalid (out_tvalid[2]),
    .out3_tdata  (out_tdata[3]),
    .out3_tuser  (out_tuser[3]),
    .out3_tvalid (out_tvalid[3]),
    .stat_tdata  (stat_tdata),
    .stat_tlast  (stat_tlast),
    .stat_tvalid (stat_tvalid),
    .stat_tready (stat_tready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // control outputs, the quiet ones first
  wire [CONTROLS-1:0] control = {in_tready, out_tvalid, stat_tvalid, stat_tlast, scan_out};
  string names [0:CONTROLS-1] = '{"in3_tready", "in2_tready", "in1_tready", "in0_tready", "out3_tvalid",
                                  "out2_tvalid", "out1_tvalid", "out0_tvalid", "stat_tvalid", "stat_tlast",
                                  "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  task automatic drive_inputs(input logic value);
    for (int p = 0; p < 4; p++) begin
      in_tdata[p] = {64{value}};
      in_tkeep[p] = {8{value}};
    end
    in_tlast    = {4{value}};
    in_tvalid   = {4{value}};
    stat_tready = value;
  endtask
`endif

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // phase 0 before reset, 1 while rst_n is low, 2 after its release
  int    phase;
  int    cycle;
  int    errors;
  int    unknown;
  int    reported   [0:CONTROLS-1];
  int    last_error [0:CONTROLS-1];
  bit    known;
  string verdict;

  initial begin
    phase  = 0;
    cycle  = 0;
    errors = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      reported[i]   = 0;
      last_error[i] = 0;
    end
    rst_n   = 1'bx;
    scan_en = 1'bx;
    scan_in = 4'hx;
    drive_inputs(1'bx);

    repeat (START_CYCLES) @(posedge clk);
    @(negedge clk);
    unknown = 0;
    for (int i = 0; i < CONTROLS; i++)
      if (control[i] !== 1'b0 && control[i] !== 1'b1)
        unknown++;
    $display("RESET start: %0d of %0d control outputs unknown before rst_n falls", unknown, CONTROLS);
    rst_n   = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    drive_inputs(1'b0);
    phase = 1;

    // rst_n is low for exactly the minimum number of rising edges
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    phase = 2;

    repeat (AFTER_CYCLES) @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < CONTROLS; i++)
      if (reported[i] != 0)
        $display("RESET %s: %0d errors, the last at rising edge %0d after rst_n rose (0 in reset)", names[i],
                 reported[i], last_error[i]);
    verdict = (errors == 0) ? "PASS" : "FAIL";
    $display("RESET %s: %0d errors, %0d control outputs checked in reset and for %0d cycles after it",
             verdict, errors, CONTROLS, AFTER_CYCLES);
    $finish;
  end

  // ==========================================================================
  // Checks at every rising edge
  // ==========================================================================

  // The outputs are taken as a receiver takes them, just before the edge. In
  // reset the quiet outputs must be 0, and after it every control output
  // must be 0 or 1. The first errors of each output are printed.
  always @(posedge clk) begin
    cycle = (phase == 2) ? cycle + 1 : 0;
    for (int i = 0; i < CONTROLS && phase >= 1; i++) begin
      known = (control[CONTROLS-1-i] === 1'b0) || (control[CONTROLS-1-i] === 1'b1);
      if ((phase == 2 && !known) || (phase == 1 && i < QUIET && control[CONTROLS-1-i] !== 1'b0)) begin
        errors++;
        if (reported[i] < 3 && phase == 1)
          $display("RESET error: %s is %b while rst_n is low", names[i], control[CONTROLS-1-i]);
        if (reported[i] < 3 && phase == 2)
          $display("RESET error: %s is %b at rising edge %0d after rst_n rose", names[i],
                   control[CONTROLS-1-i], cycle);
        reported[i]++;
        last_error[i] = cycle;
      end
    end
  end

endmodule
