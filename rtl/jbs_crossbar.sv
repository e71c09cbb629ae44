// ============================================================================
// jbs_crossbar.sv : masked sums of the partitions into four outputs
// ============================================================================

module jbs_crossbar
  import jbs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // playout of the partitions
  input  logic [3:0]                  play_valid,
  input  logic [3:0][31:0]            play_data,
  input  logic [7:0]                  play_tag,

  // routes, bit p of route[k][s] adds partition p to output k in slot s
  input  logic [3:0][FLOWS-1:0][3:0]  route,

  // output ports
  output logic [3:0][31:0]            out_data,
  output logic [3:0][7:0]             out_user,
  output logic [3:0]                  out_valid
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [3:0]             slot;
  logic [3:0][3:0]        mask;
  logic [3:0][3:0]        mask_q;
  logic [3:0][31:0]       data_q;
  logic [7:0]             tag_q;

  assign slot = play_tag[3:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mask[k] = '0;
      if (slot < 4'(FLOWS)) begin
        mask[k] = route[k][slot[FLOW_BITS-1:0]] & play_valid;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else begin
      mask_q <= mask;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= play_data;
    tag_q  <= play_tag;
  end

  // ==========================================================================
  // Masked sums and output registers
  // ==========================================================================

  function automatic logic [15:0] saturate(logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Kogge-Stone adder, so that the carry does not ripple through 18 bits
  function automatic logic [17:0] prefix_add(logic [17:0] a, logic [17:0] b);
    logic [17:0] generate_bits;
    logic [17:0] propagate_bits;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 18; distance = distance * 2) begin
      for (int i = 17; i >= distance; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return a ^ b ^ {generate_bits[16:0], 1'b0};
  endfunction

  // Four operands reduce to two in carry-save form ahead of one adder
  function automatic logic [17:0] add_four(logic [3:0][17:0] operand);
    logic [17:0] sum_a;
    logic [17:0] carry_a;
    logic [17:0] sum_b;
    logic [17:0] carry_b;
    sum_a   = operand[0] ^ operand[1] ^ operand[2];
    carry_a = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
    sum_b   = sum_a ^ carry_a ^ operand[3];
    carry_b = ((sum_a & carry_a) | (sum_a & operand[3]) | (carry_a & operand[3])) << 1;
    return prefix_add(sum_b, carry_b);
  endfunction

  logic [3:0][15:0]       sum_i;
  logic [3:0][15:0]       sum_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0][17:0] operand_i;
      logic [3:0][17:0] operand_q;
      for (int p = 0; p < 4; p++) begin
        operand_i[p] = mask_q[k][p] ? 18'(signed'(data_q[p][15:0])) : 18'd0;
        operand_q[p] = mask_q[k][p] ? 18'(signed'(data_q[p][31:16])) : 18'd0;
      end
      sum_i[k] = saturate(add_four(operand_i));
      sum_q[k] = saturate(add_four(operand_q));
    end
  end

  // One tag and one valid register serve all four outputs
  logic                   valid_out;
  logic [7:0]             tag_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    tag_out <= tag_q;
    for (int k = 0; k < 4; k++) begin
      out_data[k] <= {sum_q[k], sum_i[k]};
    end
  end

  assign out_user  = {4{tag_out}};
  assign out_valid = {4{valid_out}};

endmodule
