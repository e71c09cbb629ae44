// ============================================================================
// jbs_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module jbs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign rst_n_out = stages[1];

endmodule
