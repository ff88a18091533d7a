// Lane buffer depth of four

module leq_depth4;

  defparam leq_tb.dut.EB_DEPTH = 4;

  // Stop at once if the depth did not reach the buffers
  initial begin
    if (leq_tb.dut.g_lane[0].u_lane_rx.u_buffer.EB_DEPTH != 4 ||
        leq_tb.dut.g_lane[3].u_lane_rx.u_buffer.EB_DEPTH != 4)
      $fatal(1, "EB_DEPTH of the lane buffers is not 4");
    $display("depth4: lane buffers built with EB_DEPTH 4");
  end

endmodule
