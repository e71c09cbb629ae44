// ============================================================================
// jbs_gain.sv : per-flow gain in Q4.12 with rounding
// ============================================================================

module jbs_gain
  import jbs_pkg::*;
#(
  parameter int SIDE_BITS = 16
)
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [31:0]          in_sample,
  input  logic [15:0]          in_gain,
  input  logic [SIDE_BITS-1:0] in_side,

  output logic                 out_valid,
  output logic [31:0]          out_sample,
  output logic [SIDE_BITS-1:0] out_side
);

  localparam int PARTIAL_BITS = 16 + 8;
  localparam int PRODUCT_BITS = 32;

  // ------------------------------------------------------------------------
  // Stage 1: partial products of the gain's two bytes
  // ------------------------------------------------------------------------

  logic                           s1_valid;
  logic [SIDE_BITS-1:0]           s1_side;
  logic signed [PARTIAL_BITS-1:0] s1_high_i;
  logic signed [PARTIAL_BITS-1:0] s1_low_i;
  logic signed [PARTIAL_BITS-1:0] s1_high_q;
  logic signed [PARTIAL_BITS-1:0] s1_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_side   <= in_side;
    s1_high_i <= $signed(in_sample[15:0]) * $signed({1'b0, in_gain[15:8]});
    s1_low_i  <= $signed(in_sample[15:0]) * $signed({1'b0, in_gain[7:0]});
    s1_high_q <= $signed(in_sample[31:16]) * $signed({1'b0, in_gain[15:8]});
    s1_low_q  <= $signed(in_sample[31:16]) * $signed({1'b0, in_gain[7:0]});
  end

  // ------------------------------------------------------------------------
  // Stage 2: product
  // ------------------------------------------------------------------------

  logic                           s2_valid;
  logic [SIDE_BITS-1:0]           s2_side;
  logic signed [PRODUCT_BITS-1:0] s2_product_i;
  logic signed [PRODUCT_BITS-1:0] s2_product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_side      <= s1_side;
    s2_product_i <= (PRODUCT_BITS'(s1_high_i) <<< 8) + PRODUCT_BITS'(s1_low_i);
    s2_product_q <= (PRODUCT_BITS'(s1_high_q) <<< 8) + PRODUCT_BITS'(s1_low_q);
  end

  // ------------------------------------------------------------------------
  // Stage 3: round and saturate
  // ------------------------------------------------------------------------

  function automatic logic [15:0] round_sat(input logic signed [PRODUCT_BITS-1:0] product);
    logic signed [PRODUCT_BITS:0]    rounded;
    logic signed [PRODUCT_BITS-12:0] result;

    rounded = (PRODUCT_BITS + 1)'(product) + (PRODUCT_BITS + 1)'(2 ** 11);
    result  = rounded[PRODUCT_BITS:12];
    if (result > 32767) begin
      round_sat = 16'h7FFF;
    end else if (result < -32768) begin
      round_sat = 16'h8000;
    end else begin
      round_sat = result[15:0];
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
    out_sample[15:0]  <= round_sat(s2_product_i);
    out_sample[31:16] <= round_sat(s2_product_q);
  end

endmodule
