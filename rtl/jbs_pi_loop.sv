// ============================================================================
// jbs_pi_loop.sv : time-shared PI rate loop for every flow
// ============================================================================

module jbs_pi_loop
  import jbs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // loop settings
  input  logic [3:0]           kp,
  input  logic [3:0]           ki,
  input  logic                 enable,

  // visit
  input  logic                 vis_valid,
  input  logic [FLOW_BITS-1:0] vis_flow,
  input  logic [8:0]           vis_fill,
  input  logic [7:0]           vis_target,
  input  logic                 vis_aligned,
  input  logic                 vis_restart,
  input  logic                 vis_xfade_busy,

  // decision
  output logic                 dec_valid,
  output logic [FLOW_BITS-1:0] dec_flow,
  output logic                 dec_drop,
  output logic                 dec_insert
);

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  // The error is 10 bits, so e <<< 15 fits in 25 bits and integ >>> 8 in 24,
  // and the control sum cannot wrap in 26 bits.
  localparam int ACC_BITS     = 26;
  localparam int INTEG_BITS   = 32;
  localparam int ERROR_BITS   = 10;
  localparam int SHIFT_BITS   = ERROR_BITS + 15;
  localparam int CONTROL_BITS = SHIFT_BITS + 1;
  localparam int SUM_BITS     = ACC_BITS + 2;

  localparam logic signed [CONTROL_BITS-1:0] RATE_LIMIT = CONTROL_BITS'(2 ** 20);
  localparam logic signed [SUM_BITS-1:0]     ACC_MAX    = {3'b000, {(ACC_BITS - 1){1'b1}}};
  localparam logic signed [SUM_BITS-1:0]     ACC_MIN    = -ACC_MAX;
  localparam logic signed [ACC_BITS-1:0]     ACC_STEP   = ACC_BITS'(2 ** (ACC_BITS - 2));
  localparam logic signed [INTEG_BITS:0]     INTEG_MAX  = {2'b00, {(INTEG_BITS - 1){1'b1}}};
  localparam logic signed [INTEG_BITS:0]     INTEG_MIN  = ~INTEG_MAX;

  // ------------------------------------------------------------------------
  // Per-flow state
  // ------------------------------------------------------------------------

  logic [FLOWS-1:0][INTEG_BITS-1:0] integ_state;
  logic [FLOWS-1:0][ACC_BITS-1:0]   acc_state;

  // ------------------------------------------------------------------------
  // Stage 1: error, shifts and state read
  // ------------------------------------------------------------------------

  // The state of a flow is read here and written two cycles later. Visits of
  // one flow are at least six cycles apart, so no bypass is needed.
  logic signed [ERROR_BITS-1:0] error;
  logic                         fill_edge;

  assign error     = $signed({1'b0, vis_fill}) - $signed({2'b00, vis_target});
  assign fill_edge = (vis_fill == '0) || (vis_fill >= 9'(RING));

  logic                         s1_valid;
  logic                         s1_aligned;
  logic                         s1_xfade_busy;
  logic                         s1_enable;
  logic                         s1_fill_edge;
  logic [FLOW_BITS-1:0]         s1_flow;
  logic signed [SHIFT_BITS-1:0] s1_error_kp;
  logic signed [SHIFT_BITS-1:0] s1_error_ki;
  logic signed [INTEG_BITS-1:0] s1_integ;
  logic signed [ACC_BITS-1:0]   s1_acc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= vis_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_aligned    <= vis_aligned;
    s1_xfade_busy <= vis_xfade_busy;
    s1_enable     <= enable;
    s1_fill_edge  <= fill_edge;
    s1_flow       <= vis_flow;
    s1_error_kp   <= SHIFT_BITS'(error) <<< kp;
    s1_error_ki   <= SHIFT_BITS'(error) <<< ki;
    s1_integ      <= integ_state[vis_flow];
    s1_acc        <= vis_restart ? '0 : acc_state[vis_flow];
  end

  // ------------------------------------------------------------------------
  // Stage 2: control sum and the three accumulator candidates
  // ------------------------------------------------------------------------

  // The accumulator is summed with the unlimited control value and with both
  // rate limits in parallel, and stage 3 picks one. This keeps the control
  // adder and the accumulator adder in separate cycles.
  logic signed [CONTROL_BITS-1:0] control;
  logic signed [SUM_BITS-1:0]     acc_free;
  logic signed [SUM_BITS-1:0]     acc_up;
  logic signed [SUM_BITS-1:0]     acc_down;
  logic signed [INTEG_BITS:0]     integ_sum;
  logic signed [INTEG_BITS-1:0]   integ_next;

  always_comb begin
    control  = CONTROL_BITS'(s1_error_kp) + CONTROL_BITS'(s1_integ >>> 8);
    acc_free = SUM_BITS'(s1_acc) + SUM_BITS'(s1_error_kp) + SUM_BITS'(s1_integ >>> 8);
    acc_up   = SUM_BITS'(s1_acc) + SUM_BITS'(RATE_LIMIT);
    acc_down = SUM_BITS'(s1_acc) - SUM_BITS'(RATE_LIMIT);

    integ_sum = (INTEG_BITS + 1)'(s1_integ) + (INTEG_BITS + 1)'(s1_error_ki);
    if (integ_sum > INTEG_MAX) begin
      integ_next = INTEG_BITS'(INTEG_MAX);
    end else if (integ_sum < INTEG_MIN) begin
      integ_next = INTEG_BITS'(INTEG_MIN);
    end else begin
      integ_next = INTEG_BITS'(integ_sum);
    end
  end

  logic                         s2_valid;
  logic                         s2_aligned;
  logic                         s2_xfade_busy;
  logic                         s2_enable;
  logic                         s2_rate_high;
  logic                         s2_rate_low;
  logic                         s2_freeze;
  logic [FLOW_BITS-1:0]         s2_flow;
  logic signed [SUM_BITS-1:0]   s2_acc_free;
  logic signed [SUM_BITS-1:0]   s2_acc_up;
  logic signed [SUM_BITS-1:0]   s2_acc_down;
  logic [INTEG_BITS-1:0]        s2_integ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_aligned    <= s1_aligned;
    s2_xfade_busy <= s1_xfade_busy;
    s2_enable     <= s1_enable;
    s2_rate_high  <= control > RATE_LIMIT;
    s2_rate_low   <= control < -RATE_LIMIT;
    s2_freeze     <= (control >= RATE_LIMIT) || (control <= -RATE_LIMIT) || s1_fill_edge || !s1_enable;
    s2_flow       <= s1_flow;
    s2_acc_free   <= acc_free;
    s2_acc_up     <= acc_up;
    s2_acc_down   <= acc_down;
    s2_integ      <= integ_next;
  end

  // ------------------------------------------------------------------------
  // Stage 3: rate limit, saturation, decision and write back
  // ------------------------------------------------------------------------

  logic signed [SUM_BITS-1:0] acc_sum;
  logic signed [ACC_BITS-1:0] acc_sat;
  logic signed [ACC_BITS-1:0] acc_next;
  logic                       update;
  logic                       decide;
  logic                       drop;
  logic                       insert;

  assign update = s2_valid && s2_aligned;
  assign decide = update && s2_enable && !s2_xfade_busy;

  always_comb begin
    if (s2_rate_high) begin
      acc_sum = s2_acc_up;
    end else if (s2_rate_low) begin
      acc_sum = s2_acc_down;
    end else begin
      acc_sum = s2_acc_free;
    end

    if (acc_sum > ACC_MAX) begin
      acc_sat = ACC_BITS'(ACC_MAX);
    end else if (acc_sum < ACC_MIN) begin
      acc_sat = ACC_BITS'(ACC_MIN);
    end else begin
      acc_sat = ACC_BITS'(acc_sum);
    end

    drop   = decide && (acc_sat >= ACC_STEP);
    insert = decide && (acc_sat <= -ACC_STEP);
    if (drop) begin
      acc_next = acc_sat - ACC_STEP;
    end else if (insert) begin
      acc_next = acc_sat + ACC_STEP;
    end else begin
      acc_next = acc_sat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_state   <= '0;
      integ_state <= '0;
    end else if (update) begin
      acc_state[s2_flow] <= acc_next;
      if (!s2_freeze) begin
        integ_state[s2_flow] <= s2_integ;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Decision register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_flow   <= '0;
      dec_drop   <= 1'b0;
      dec_insert <= 1'b0;
    end else begin
      dec_valid  <= s2_valid;
      dec_flow   <= s2_flow;
      dec_drop   <= drop;
      dec_insert <= insert;
    end
  end

endmodule
