// ============================================================================
// jbs_reftime.sv : reference time counter, station and loop delay
// ============================================================================

module jbs_reftime
  import jbs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // load from a register write
  input  logic                 load,
  input  logic [31:0]          load_value,

  // counter and partition reference
  output logic [31:0]          ref_next,
  output logic [31:0]          ref_time,

  // loop delay
  input  logic [3:0][7:0]      play_ref,
  output logic [3:0][7:0]      ref_loop
);

  // ==========================================================================
  // Counter {rotation, slot}
  // ==========================================================================

  logic [27:0]            rotation;
  logic [3:0]             slot;
  logic [31:0]            count_next;
  logic [3:0]             load_slot;

  assign count_next = (slot == 4'(FLOWS - 1)) ? {rotation + 28'd1, 4'd0} : {rotation, slot + 4'd1};
  assign load_slot  = (load_value[3:0] < 4'(FLOWS)) ? load_value[3:0] : 4'd0;
  assign ref_next   = load ? {load_value[31:4], load_slot} : count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      slot     <= '0;
    end else begin
      {rotation, slot} <= ref_next;
    end
  end

  // ==========================================================================
  // Station in the band
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_time <= '0;
    end else begin
      ref_time <= {rotation, slot};
    end
  end

  // ==========================================================================
  // Returned reference and loop delay
  // ==========================================================================

  logic [3:0][7:0]        returned;
  logic [3:0][3:0]        rotation_delta;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rotation_delta[p] = rotation[3:0] - returned[p][7:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
      ref_loop <= '0;
    end else begin
      returned <= play_ref;
      for (int p = 0; p < 4; p++) begin
        ref_loop[p] <= 8'(rotation_delta[p]) * 8'(FLOWS) + 8'(slot) - 8'(returned[p][3:0]);
      end
    end
  end

endmodule
