// ============================================================================
// jbs_part_regs.sv : partition registers and status counters
// ============================================================================

module jbs_part_regs
  import jbs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // register access
  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [12:0]                         cfg_addr,
  input  logic [31:0]                         cfg_wdata,
  output logic                                cfg_rvalid,
  output logic [31:0]                         cfg_rdata,

  // settings
  output logic [FLOWS-1:0][15:0]              gain,
  output logic [FLOWS-1:0][7:0]               target,
  output logic [3:0]                          kp,
  output logic [3:0]                          ki,
  output logic                                loop_enable,

  // writer events
  input  logic                                wr_event_valid,
  input  logic [FLOW_BITS-1:0]                wr_event_flow,
  input  logic                                wr_event_accepted,
  input  logic                                wr_event_late,
  input  logic                                wr_event_taken,
  input  logic                                wr_event_overflow,
  input  logic                                wr_event_error,

  // visit events
  input  logic                                vis_event_valid,
  input  logic [FLOW_BITS-1:0]                vis_event_flow,
  input  logic                                vis_event_underrun,
  input  logic                                vis_event_drop,
  input  logic                                vis_event_insert,
  input  logic [7:0]                          vis_event_fill,

  // live state
  input  logic [FLOWS-1:0][DESC_BITS:0]       desc_count,
  input  logic [FLOWS-1:0]                    aligned
);

  // ---------------------------------------------------------------- request registers
  logic        req_valid;
  logic        req_write;
  logic [12:2] req_addr;
  logic [31:0] req_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else
      req_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    req_write <= cfg_write;
    req_addr  <= cfg_addr[12:2];
    req_wdata <= cfg_wdata;
  end

  // ---------------------------------------------------------------- decode
  logic [3:0] req_flow;
  logic [2:0] req_field;
  logic       req_per_flow;
  logic       req_loop;

  assign req_flow     = req_addr[8:5];
  assign req_field    = req_addr[4:2];
  assign req_per_flow = (req_addr[12:9] == 4'd0) & (req_flow < 4'(FLOWS));
  assign req_loop     = (req_addr == 11'h100);

  // ---------------------------------------------------------------- loop register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp          <= 4'd8;
      ki          <= 4'd0;
      loop_enable <= 1'b1;
    end else if (req_valid && req_write && req_loop) begin
      kp          <= req_wdata[3:0];
      ki          <= req_wdata[7:4];
      loop_enable <= req_wdata[8];
    end
  end

  // ---------------------------------------------------------------- writer events
  logic                 wr_valid;
  logic [FLOW_BITS-1:0] wr_flow;
  logic [4:0]           wr_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_kind  <= '0;
    end else begin
      wr_valid <= wr_event_valid;
      wr_kind  <= {wr_event_error, wr_event_overflow, wr_event_taken, wr_event_late, wr_event_accepted};
    end
  end

  always_ff @(posedge clk)
    wr_flow <= wr_event_flow;

  // ---------------------------------------------------------------- visit events
  logic                 vis_valid;
  logic [FLOW_BITS-1:0] vis_flow;
  logic [2:0]           vis_kind;
  logic [7:0]           vis_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vis_valid <= 1'b0;
      vis_kind  <= '0;
    end else begin
      vis_valid <= vis_event_valid;
      vis_kind  <= {vis_event_insert, vis_event_drop, vis_event_underrun};
    end
  end

  always_ff @(posedge clk) begin
    vis_flow <= vis_event_flow;
    vis_fill <= vis_event_fill;
  end

  // ---------------------------------------------------------------- per-flow banks
  logic [FLOWS-1:0][15:0] accepted;
  logic [FLOWS-1:0][7:0]  drop_late;
  logic [FLOWS-1:0][7:0]  drop_taken;
  logic [FLOWS-1:0][7:0]  drop_overflow;
  logic [FLOWS-1:0][7:0]  drop_error;
  logic [FLOWS-1:0][15:0] underrun;
  logic [FLOWS-1:0][7:0]  corr_drop;
  logic [FLOWS-1:0][7:0]  corr_insert;
  logic [FLOWS-1:0][7:0]  fill;

  // One incrementer per counter field serves every flow, because a source
  // reports at most one event a cycle. Each field of each flow has its own
  // clock gate, so the counters need no hold multiplexer.
  logic [15:0] accepted_next;
  logic [7:0]  late_next;
  logic [7:0]  taken_next;
  logic [7:0]  overflow_next;
  logic [7:0]  error_next;
  logic [15:0] underrun_next;
  logic [7:0]  corr_drop_next;
  logic [7:0]  corr_insert_next;

  assign accepted_next    = accepted[wr_flow] + 1'b1;
  assign late_next        = drop_late[wr_flow] + 1'b1;
  assign taken_next       = drop_taken[wr_flow] + 1'b1;
  assign overflow_next    = drop_overflow[wr_flow] + 1'b1;
  assign error_next       = drop_error[wr_flow] + 1'b1;
  assign underrun_next    = underrun[vis_flow] + 1'b1;
  assign corr_drop_next   = corr_drop[vis_flow] + 1'b1;
  assign corr_insert_next = corr_insert[vis_flow] + 1'b1;

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    logic       wr_here;
    logic       vis_here;
    logic       gain_we;
    logic       target_we;
    logic [8:0] enable;
    logic [8:0] gated_clk;

    assign wr_here   = wr_valid & (wr_flow == FLOW_BITS'(f));
    assign vis_here  = vis_valid & (vis_flow == FLOW_BITS'(f));
    assign gain_we   = req_valid & req_write & req_per_flow & (req_flow == 4'(f)) & (req_field == 3'd0);
    assign target_we = req_valid & req_write & req_per_flow & (req_flow == 4'(f)) & (req_field == 3'd1);

    assign enable[0] = wr_here & wr_kind[0];
    assign enable[1] = wr_here & wr_kind[1];
    assign enable[2] = wr_here & wr_kind[2];
    assign enable[3] = wr_here & wr_kind[3];
    assign enable[4] = wr_here & wr_kind[4];
    assign enable[5] = vis_here & vis_kind[0];
    assign enable[6] = vis_here & vis_kind[1];
    assign enable[7] = vis_here & vis_kind[2];
    assign enable[8] = vis_here;

    for (genvar g = 0; g < 9; g++) begin : g_gate
      jbs_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (enable[g]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk[g])
      );
    end

    // counters
    logic [15:0] accepted_q;
    logic [7:0]  late_q;
    logic [7:0]  taken_q;
    logic [7:0]  overflow_q;
    logic [7:0]  error_q;
    logic [15:0] underrun_q;
    logic [7:0]  corr_drop_q;
    logic [7:0]  corr_insert_q;
    logic [7:0]  fill_q;

    always_ff @(posedge gated_clk[0] or negedge rst_n) begin
      if (!rst_n)
        accepted_q <= '0;
      else
        accepted_q <= accepted_next;
    end

    always_ff @(posedge gated_clk[1] or negedge rst_n) begin
      if (!rst_n)
        late_q <= '0;
      else
        late_q <= late_next;
    end

    always_ff @(posedge gated_clk[2] or negedge rst_n) begin
      if (!rst_n)
        taken_q <= '0;
      else
        taken_q <= taken_next;
    end

    always_ff @(posedge gated_clk[3] or negedge rst_n) begin
      if (!rst_n)
        overflow_q <= '0;
      else
        overflow_q <= overflow_next;
    end

    always_ff @(posedge gated_clk[4] or negedge rst_n) begin
      if (!rst_n)
        error_q <= '0;
      else
        error_q <= error_next;
    end

    always_ff @(posedge gated_clk[5] or negedge rst_n) begin
      if (!rst_n)
        underrun_q <= '0;
      else
        underrun_q <= underrun_next;
    end

    always_ff @(posedge gated_clk[6] or negedge rst_n) begin
      if (!rst_n)
        corr_drop_q <= '0;
      else
        corr_drop_q <= corr_drop_next;
    end

    always_ff @(posedge gated_clk[7] or negedge rst_n) begin
      if (!rst_n)
        corr_insert_q <= '0;
      else
        corr_insert_q <= corr_insert_next;
    end

    always_ff @(posedge gated_clk[8] or negedge rst_n) begin
      if (!rst_n)
        fill_q <= '0;
      else
        fill_q <= vis_fill;
    end

    assign accepted[f]      = accepted_q;
    assign drop_late[f]     = late_q;
    assign drop_taken[f]    = taken_q;
    assign drop_overflow[f] = overflow_q;
    assign drop_error[f]    = error_q;
    assign underrun[f]      = underrun_q;
    assign corr_drop[f]     = corr_drop_q;
    assign corr_insert[f]   = corr_insert_q;
    assign fill[f]          = fill_q;

    // gain and target fill
    logic        gain_clk;
    logic        target_clk;
    logic [15:0] gain_q;
    logic [7:0]  target_q;

    jbs_clock_gate u_gate_gain (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (gain_we),
      .scan_en   (scan_en),
      .gated_clk (gain_clk)
    );

    jbs_clock_gate u_gate_target (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (target_we),
      .scan_en   (scan_en),
      .gated_clk (target_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n)
        gain_q <= 16'h1000;
      else
        gain_q <= req_wdata[15:0];
    end

    always_ff @(posedge target_clk or negedge rst_n) begin
      if (!rst_n)
        target_q <= 8'(RING / 2);
      else
        target_q <= req_wdata[7:0];
    end

    assign gain[f]   = gain_q;
    assign target[f] = target_q;
  end

  // ---------------------------------------------------------------- read
  logic                 sel_valid;
  logic                 sel_flow_reg;
  logic                 sel_loop;
  logic [FLOW_BITS-1:0] sel_flow;
  logic [2:0]           sel_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid    <= 1'b0;
      sel_flow_reg <= 1'b0;
      sel_loop     <= 1'b0;
    end else begin
      sel_valid    <= req_valid & ~req_write;
      sel_flow_reg <= req_per_flow;
      sel_loop     <= req_loop;
    end
  end

  always_ff @(posedge clk) begin
    sel_flow  <= req_flow[FLOW_BITS-1:0];
    sel_field <= req_field;
  end

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (sel_loop) begin
      read_word = {23'd0, loop_enable, ki, kp};
    end else if (sel_flow_reg) begin
      case (sel_field)
        3'd0:    read_word = {16'd0, gain[sel_flow]};
        3'd1:    read_word = {24'd0, target[sel_flow]};
        3'd2:    read_word = {16'd0, accepted[sel_flow]};
        3'd3:    read_word = {drop_error[sel_flow], drop_overflow[sel_flow], drop_taken[sel_flow], drop_late[sel_flow]};
        3'd4:    read_word = {16'd0, underrun[sel_flow]};
        3'd5:    read_word = {16'd0, corr_insert[sel_flow], corr_drop[sel_flow]};
        3'd6:    read_word = {15'd0, aligned[sel_flow], 8'(desc_count[sel_flow]), fill[sel_flow]};
        default: read_word = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= sel_valid;
      cfg_rdata  <= sel_valid ? read_word : 32'd0;
    end
  end

endmodule
