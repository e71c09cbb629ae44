// ============================================================================
// jbs_splice.sv : crossfade of old and new stream at a correction
// ============================================================================

module jbs_splice
  import jbs_pkg::*;
#(
  parameter int SIDE_BITS = 16
)
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [31:0]          in_old,
  input  logic [31:0]          in_new,
  input  logic                 in_fade,
  input  logic [2:0]           in_step,
  input  logic                 in_silent,
  input  logic [SIDE_BITS-1:0] in_side,

  output logic                 out_valid,
  output logic [31:0]          out_sample,
  output logic [SIDE_BITS-1:0] out_side
);

  // ------------------------------------------------------------------------
  // Weights of the new sample, round(2^16 * sin^2(pi (i + 0.5) / 16))
  // ------------------------------------------------------------------------

  localparam logic [7:0][15:0] WEIGHTS = {
    16'd64906, 16'd60014, 16'd50973, 16'd39161,
    16'd26375, 16'd14563, 16'd5522,  16'd630
  };

  localparam int DIFF_BITS    = 17;
  localparam int PARTIAL_BITS = DIFF_BITS + 8;
  localparam int SUM_BITS     = 34;

  // ------------------------------------------------------------------------
  // Stage 1: base and difference
  // ------------------------------------------------------------------------

  // Outside a crossfade the base is the new sample with weight 0, and a
  // silent sample is a zero base with weight 0, so stages 2 and 3 need no
  // case of their own.
  logic [31:0]                 base;
  logic [15:0]                 weight;
  logic signed [DIFF_BITS-1:0] diff_i;
  logic signed [DIFF_BITS-1:0] diff_q;

  always_comb begin
    if (in_silent) begin
      base   = '0;
      weight = '0;
    end else if (in_fade) begin
      base   = in_old;
      weight = WEIGHTS[in_step];
    end else begin
      base   = in_new;
      weight = '0;
    end

    diff_i = $signed({in_new[15], in_new[15:0]}) - $signed({in_old[15], in_old[15:0]});
    diff_q = $signed({in_new[31], in_new[31:16]}) - $signed({in_old[31], in_old[31:16]});
  end

  logic                        s1_valid;
  logic [SIDE_BITS-1:0]        s1_side;
  logic [31:0]                 s1_base;
  logic [15:0]                 s1_weight;
  logic signed [DIFF_BITS-1:0] s1_diff_i;
  logic signed [DIFF_BITS-1:0] s1_diff_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_side   <= in_side;
    s1_base   <= base;
    s1_weight <= weight;
    s1_diff_i <= diff_i;
    s1_diff_q <= diff_q;
  end

  // ------------------------------------------------------------------------
  // Stage 2: partial products of the weight's two bytes
  // ------------------------------------------------------------------------

  logic                           s2_valid;
  logic [SIDE_BITS-1:0]           s2_side;
  logic [31:0]                    s2_base;
  logic signed [PARTIAL_BITS-1:0] s2_high_i;
  logic signed [PARTIAL_BITS-1:0] s2_low_i;
  logic signed [PARTIAL_BITS-1:0] s2_high_q;
  logic signed [PARTIAL_BITS-1:0] s2_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_side   <= s1_side;
    s2_base   <= s1_base;
    s2_high_i <= s1_diff_i * $signed({1'b0, s1_weight[15:8]});
    s2_low_i  <= s1_diff_i * $signed({1'b0, s1_weight[7:0]});
    s2_high_q <= s1_diff_q * $signed({1'b0, s1_weight[15:8]});
    s2_low_q  <= s1_diff_q * $signed({1'b0, s1_weight[7:0]});
  end

  // ------------------------------------------------------------------------
  // Stage 3: sum, round and saturate
  // ------------------------------------------------------------------------

  function automatic logic [15:0] fade_sum(
    input logic signed [15:0]             base_part,
    input logic signed [PARTIAL_BITS-1:0] high,
    input logic signed [PARTIAL_BITS-1:0] low
  );
    logic signed [SUM_BITS-1:0] sum;
    logic signed [SUM_BITS-17:0] result;

    // a * 2^16 joins the sum, so the shift of the rounded sum adds a exactly
    sum = (SUM_BITS'(base_part) <<< 16) + (SUM_BITS'(high) <<< 8) + SUM_BITS'(low) + SUM_BITS'(2 ** 15);
    result = sum[SUM_BITS-1:16];
    if (result > 32767) begin
      fade_sum = 16'h7FFF;
    end else if (result < -32768) begin
      fade_sum = 16'h8000;
    end else begin
      fade_sum = result[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_side          <= s2_side;
    out_sample[15:0]  <= fade_sum(s2_base[15:0], s2_high_i, s2_low_i);
    out_sample[31:16] <= fade_sum(s2_base[31:16], s2_high_q, s2_low_q);
  end

endmodule
