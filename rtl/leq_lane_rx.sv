// Lane receiver

module leq_lane_rx #(
  parameter int EB_DEPTH = 8
) (
  input  logic         rclk,
  input  logic         lane_rst_n,
  input  logic         scan_en,
  input  logic         rvalid,
  input  logic [143:0] rdata,
  input  logic         core_clk,
  input  logic         core_src_enable,
  output logic         word_valid,
  output logic [143:0] word,
  output logic         lane_out,
  output logic         write_ready,
  output logic         overflow
);

  // Write-side reset on the free-running rclk

  logic write_reset_sync_n;
  logic write_reset_stage1;
  logic write_reset;

  leq_reset_sync u_write_reset_sync (
    .clk      (rclk),
    .rst_n_in (lane_rst_n),
    .rst_n_out(write_reset_sync_n)
  );

  always_ff @(posedge rclk) begin
    write_reset_stage1 <= !write_reset_sync_n;
    write_reset <= write_reset_stage1;
  end

  // Root clock gate of the lane

  logic source_enable_seen;
  logic root_enable;
  logic write_clk;
  logic write_open;

  leq_sync u_enable_sync (
    .clk(rclk),
    .d  (core_src_enable),
    .q  (source_enable_seen)
  );

  // Hold the gate open during reset, so that a disabled lane is flushed too
  assign root_enable = source_enable_seen || write_reset;

  leq_clock_gate u_root_gate (
    .clk        (rclk),
    .enable     (root_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  // Report an open gate out of reset to the core
  always_ff @(posedge rclk) begin
    write_open <= source_enable_seen && !write_reset;
  end

  leq_sync u_ready_sync (
    .clk(core_clk),
    .d  (write_open),
    .q  (write_ready)
  );

  // Core-side reset

  logic read_reset_sync_n;
  logic read_reset_stage1;
  logic read_reset;

  leq_reset_sync u_read_reset_sync (
    .clk      (core_clk),
    .rst_n_in (lane_rst_n),
    .rst_n_out(read_reset_sync_n)
  );

  always_ff @(posedge core_clk) begin
    read_reset_stage1 <= !read_reset_sync_n;
    read_reset <= read_reset_stage1;
  end

  assign lane_out = read_reset;

  // Buffer from the pins to the core read flop

  leq_elastic_buffer #(
    .EB_DEPTH(EB_DEPTH)
  ) u_buffer (
    .write_clk  (write_clk),
    .write_reset(write_reset),
    .scan_en    (scan_en),
    .write_valid(rvalid),
    .write_data (rdata),
    .read_clk   (core_clk),
    .read_reset (read_reset),
    .read_valid (word_valid),
    .read_data  (word),
    .overflow   (overflow)
  );

endmodule
