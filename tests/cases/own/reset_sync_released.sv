// Reset synchronizer stuck released

module leq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Ignore the reset pin, so the logic behind it is never cleared
  assign rst_n_out = 1'b1;

endmodule
