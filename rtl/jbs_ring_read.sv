// ============================================================================
// jbs_ring_read.sv : ring read addresses, data registers, bypass
// ============================================================================

module jbs_ring_read
  import jbs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // pair request, one cycle before the grant
  input  logic                  pair_valid,
  input  logic [FLOW_BITS-1:0]  pair_flow,
  input  logic [RING_BITS-1:0]  pair_first,
  input  logic                  pair_drop,

  // ring write pins, for the bypass
  input  logic                  even_wr_en,
  input  logic [8:0]            even_wr_addr,
  input  logic [31:0]           even_wr_data,
  input  logic                  odd_wr_en,
  input  logic [8:0]            odd_wr_addr,
  input  logic [31:0]           odd_wr_data,

  // ring read pins
  output logic                  even_rd_en,
  output logic [8:0]            even_rd_addr,
  input  logic [31:0]           even_rd_data,
  output logic                  odd_rd_en,
  output logic [8:0]            odd_rd_addr,
  input  logic [31:0]           odd_rd_data,

  // splice operands, two cycles after the grant
  output logic [31:0]           sample_old,
  output logic [31:0]           sample_new
);

  localparam int HALF_BITS = RING_BITS - 1;

  // ---------------------------------------------------------------- addresses
  // The even SRAM holds the pair's second sample when the first position is
  // odd, one word further on.
  logic [HALF_BITS-1:0] half;
  logic [HALF_BITS-1:0] half_even;

  assign half      = pair_first[RING_BITS-1:1];
  assign half_even = half + HALF_BITS'(pair_first[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_rd_en <= 1'b0;
      odd_rd_en  <= 1'b0;
    end else begin
      even_rd_en <= pair_valid;
      odd_rd_en  <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    even_rd_addr <= 9'({pair_flow, half_even});
    odd_rd_addr  <= 9'({pair_flow, half});
  end

  // ---------------------------------------------------------------- bypass compare
  // Both sides of the compare are registers at the SRAM pins. The macro has
  // no collision handling, so the written word is carried alongside the read.
  logic        even_hit_q1;
  logic        odd_hit_q1;
  logic        even_hit_q2;
  logic        odd_hit_q2;
  logic [31:0] even_bypass_q1;
  logic [31:0] odd_bypass_q1;
  logic [31:0] even_bypass_q2;
  logic [31:0] odd_bypass_q2;
  logic        swap_q1;
  logic        swap_q2;
  logic        drop_q1;
  logic        drop_q2;
  logic        swap_q0;
  logic        drop_q0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_hit_q1 <= 1'b0;
      odd_hit_q1  <= 1'b0;
      even_hit_q2 <= 1'b0;
      odd_hit_q2  <= 1'b0;
    end else begin
      even_hit_q1 <= even_rd_en & even_wr_en & (even_rd_addr == even_wr_addr);
      odd_hit_q1  <= odd_rd_en & odd_wr_en & (odd_rd_addr == odd_wr_addr);
      even_hit_q2 <= even_hit_q1;
      odd_hit_q2  <= odd_hit_q1;
    end
  end

  always_ff @(posedge clk) begin
    swap_q0        <= pair_first[0];
    drop_q0        <= pair_drop;
    swap_q1        <= swap_q0;
    drop_q1        <= drop_q0;
    swap_q2        <= swap_q1;
    drop_q2        <= drop_q1;
    even_bypass_q1 <= even_wr_data;
    odd_bypass_q1  <= odd_wr_data;
    even_bypass_q2 <= even_bypass_q1;
    odd_bypass_q2  <= odd_bypass_q1;
  end

  // ---------------------------------------------------------------- read data registers
  // Read data arrives late in the cycle, so it is registered with no logic
  // in front of the flops.
  logic [31:0] even_data_q;
  logic [31:0] odd_data_q;

  always_ff @(posedge clk) begin
    even_data_q <= even_rd_data;
    odd_data_q  <= odd_rd_data;
  end

  // ---------------------------------------------------------------- lanes and operands
  logic [31:0] even_word;
  logic [31:0] odd_word;
  logic [31:0] first_word;
  logic [31:0] second_word;

  assign even_word   = even_hit_q2 ? even_bypass_q2 : even_data_q;
  assign odd_word    = odd_hit_q2 ? odd_bypass_q2 : odd_data_q;
  assign first_word  = swap_q2 ? odd_word : even_word;
  assign second_word = swap_q2 ? even_word : odd_word;

  // After a drop the pair is (rp - 1, rp), otherwise (rp, rp + 1).
  assign sample_new  = drop_q2 ? second_word : first_word;
  assign sample_old  = drop_q2 ? first_word : second_word;

endmodule
