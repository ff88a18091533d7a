// Reset synchronizer

module leq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic reset_stage1_n;
  logic reset_stage2_n;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_stage1_n <= 1'b0;
      reset_stage2_n <= 1'b0;
    end else begin
      reset_stage1_n <= 1'b1;
      reset_stage2_n <= reset_stage1_n;
    end
  end

  assign rst_n_out = reset_stage2_n;

endmodule
