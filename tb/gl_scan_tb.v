// ============================================================================
// gl_scan_tb.v : scan shift flush of the gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module gl_scan_tb;

  localparam real PERIOD = 8.7;
  localparam int  WINDOW = 512;
  localparam int  DEPTH  = 1 << 15;

  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  // ==========================================================================
  // Device under test, functional inputs idle
  // ==========================================================================

`ifdef GL_PART
  wire        cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire        play_valid;
  wire [31:0] play_data;
  wire [7:0]  play_tag;
  wire [7:0]  play_ref;

  jbs_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing_valid  (1'b0),
    .ing_sop    (1'b0),
    .ing_eop    (1'b0),
    .ing_error  (1'b0),
    .ing_flow   (4'h0),
    .ing_time   (28'h0),
    .ing_length (8'h0),
    .ing_data   (64'h0),
    .ing_keep   (2'h0),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (13'h0),
    .cfg_wdata  (32'h0),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .ref_time   (32'h0),
    .play_valid (play_valid),
    .play_data  (play_data),
    .play_tag   (play_tag),
    .play_ref   (play_ref),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  wire [3:0]  in_tready;
  wire [31:0] out_tdata  [0:3];
  wire [7:0]  out_tuser  [0:3];
  wire [3:0]  out_tvalid;
  wire [31:0] stat_tdata;
  wire        stat_tlast;
  wire        stat_tvalid;

  jbs_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in0_tdata   (64'h0),
    .in0_tkeep   (8'h0),
    .in0_tlast   (1'b0),
    .in0_tvalid  (1'b0),
    .in0_tready  (in_tready[0]),
    .in1_tdata   (64'h0),
    .in1_tkeep   (8'h0),
    .in1_tlast   (1'b0),
    .in1_tvalid  (1'b0),
    .in1_tready  (in_tready[1]),
    .in2_tdata   (64'h0),
    .in2_tkeep   (8'h0),
    .in2_tlast   (1'b0),
    .in2_tvalid  (1'b0),
    .in2_tready  (in_tready[2]),
    .in3_tdata   (64'h0),
    .in3_tkeep   (8'h0),
    .in3_tlast   (1'b0),
    .in3_tvalid  (1'b0),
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
    .stat_tready (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // ==========================================================================
  // Clock, chain lengths and pattern
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  int          length [0:3];
  int          invert [0:3];
  logic [31:0] state  [0:3];
  logic [3:0]  sent   [0:DEPTH-1];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int   value;
  int   longest;
  int   cycles;
  int   equal  [0:3];
  int   differ [0:3];
  int   first  [0:3];
  bit   failed;
  logic expected;

  initial begin
    failed  = 1'b0;
    longest = 0;
    for (int k = 0; k < 4; k++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value <= 0) begin
        $display("SCAN FAIL chain %0d has no length (+length%0d=N)", k, k);
        failed = 1'b1;
      end
      length[k] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", k), value));
      invert[k] = value;
      state[k]  = 32'h9E37_79B9 * (k + 1);
      equal[k]  = 0;
      differ[k] = 0;
      first[k]  = -1;
      if (length[k] > longest)
        longest = length[k];
    end
    if (longest + WINDOW > DEPTH) begin
      $display("SCAN FAIL a chain of %0d flops is longer than the bench holds", longest);
      failed = 1'b1;
    end
    if (failed)
      $finish;

    // functional reset, then the synchronizer releases
    rst_n   = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // One bit a chain enters at every rising edge. At the falling edge of
    // cycle n the outputs show the bits that entered length cycles earlier.
    cycles = longest + WINDOW;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        if (n >= length[k] && n < length[k] + WINDOW) begin
          expected = sent[n - length[k]][k] ^ invert[k][0];
          if (scan_out[k] === expected) begin
            equal[k]++;
          end else begin
            differ[k]++;
            if (first[k] < 0)
              first[k] = n;
          end
        end
        state[k]   = xorshift(state[k]);
        scan_in[k] = state[k][0];
      end
      scan_en = 1'b1;
      sent[n] = scan_in;
    end

    for (int k = 0; k < 4; k++) begin
      if (first[k] < 0)
        $display("SCAN chain %0d length %0d: %0d bits equal, %0d differ", k, length[k], equal[k], differ[k]);
      else
        $display("SCAN chain %0d length %0d: %0d bits equal, %0d differ, the first one entered at shift %0d", k,
                 length[k], equal[k], differ[k], first[k] - length[k]);
      if (differ[k] != 0 || equal[k] != WINDOW)
        failed = 1'b1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
