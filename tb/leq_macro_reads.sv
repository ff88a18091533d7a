// Macro read monitor

// Count every read of a macro, at its read clock with its read enable high
module leq_macro_reads (
  input logic       rclk,
  input logic       ren_in,
  input logic [6:0] raddr_in
);

  initial leq_tb_reads::present = 1;

  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (leq_tb_reads::count == 0) leq_tb_reads::first_row = raddr_in;
      else if (raddr_in !== leq_tb_reads::first_row) leq_tb_reads::rows_differ = 1;
      leq_tb_reads::count++;
    end
  end

endmodule

bind fakeregfile_128x64 leq_macro_reads u_macro_reads (
  .rclk    (rclk),
  .ren_in  (ren_in),
  .raddr_in(raddr_in)
);
