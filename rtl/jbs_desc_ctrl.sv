// ============================================================================
// jbs_desc_ctrl.sv : descriptor valid flags, counts, heads, alignment
// ============================================================================

module jbs_desc_ctrl
  import jbs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // flag set by the writer
  input  logic                                set_valid,
  input  logic [FLOW_BITS-1:0]                set_flow,
  input  logic [DESC_BITS-1:0]                set_slot,

  // flag clear by the scheduler
  input  logic                                clear_valid,
  input  logic [FLOW_BITS-1:0]                clear_flow,
  input  logic [DESC_BITS-1:0]                clear_slot,
  input  logic                                clear_hit,

  // alignment
  input  logic                                align_valid,
  input  logic [FLOW_BITS-1:0]                align_flow,
  input  logic [TIME_BITS-1:0]                align_head,
  input  logic                                unalign_valid,
  input  logic [FLOW_BITS-1:0]                unalign_flow,

  // head at a packet end
  input  logic                                head_valid,
  input  logic [FLOW_BITS-1:0]                head_flow,
  input  logic [TIME_BITS-1:0]                head_value,

  // state
  output logic [FLOWS-1:0][DESCS-1:0]         desc_valid,
  output logic [FLOWS-1:0][DESC_BITS:0]       desc_count,
  output logic [FLOWS-1:0]                    aligned,
  output logic [FLOWS-1:0][TIME_BITS-1:0]     head
);

  // ---------------------------------------------------------------- count deltas
  // The writer never sets a flag that is already set (the slot-taken test
  // sees every earlier set), so only the clear needs the flag's old value,
  // which the scheduler looks up with its own flag read.
  logic same_flag;
  logic set_effective;
  logic clear_effective;

  assign same_flag       = clear_valid & (clear_flow == set_flow) & (clear_slot == set_slot);
  assign set_effective   = set_valid & ~same_flag;
  assign clear_effective = clear_valid & clear_hit;

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow

    // ---------------------------------------------------------------- valid flags
    for (genvar k = 0; k < DESCS; k++) begin : g_slot
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          desc_valid[f][k] <= 1'b0;
        else if (clear_valid && clear_flow == FLOW_BITS'(f) && clear_slot == DESC_BITS'(k))
          desc_valid[f][k] <= 1'b0;
        else if (set_valid && set_flow == FLOW_BITS'(f) && set_slot == DESC_BITS'(k))
          desc_valid[f][k] <= 1'b1;
      end
    end

    // ---------------------------------------------------------------- count of set flags
    logic up;
    logic down;

    assign up   = set_effective & (set_flow == FLOW_BITS'(f));
    assign down = clear_effective & (clear_flow == FLOW_BITS'(f));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        desc_count[f] <= '0;
      else if (up && !down)
        desc_count[f] <= desc_count[f] + 1'b1;
      else if (down && !up)
        desc_count[f] <= desc_count[f] - 1'b1;
    end

    // ---------------------------------------------------------------- aligned flag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        aligned[f] <= 1'b0;
      else if (align_valid && align_flow == FLOW_BITS'(f))
        aligned[f] <= 1'b1;
      else if (unalign_valid && unalign_flow == FLOW_BITS'(f))
        aligned[f] <= 1'b0;
    end

    // ---------------------------------------------------------------- head
    // A plain enable: the head's write enable settles too late in the cycle
    // for a clock gate, whose enable must arrive ahead of its early clock.
    logic align_we;
    logic end_we;
    logic [TIME_BITS-1:0] head_store;

    assign align_we = align_valid & (align_flow == FLOW_BITS'(f));
    assign end_we   = head_valid & (head_flow == FLOW_BITS'(f));

    always_ff @(posedge clk)
      if (align_we || end_we)
        head_store <= align_we ? align_head : head_value;

    assign head[f] = head_store;
  end

endmodule
