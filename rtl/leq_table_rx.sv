// Table port capture

module leq_table_rx (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         tbl_valid,
  input  logic [143:0] tbl_data,
  output logic         word_valid,
  output logic [143:0] word
);

  // Register the east-edge pins
  always_ff @(posedge core_clk) begin
    word_valid <= tbl_valid && !rst;
    word <= tbl_data;
  end

endmodule
