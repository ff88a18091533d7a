// Reset X check bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.9375;
  localparam realtime LANE_PERIOD = 1.875;
  localparam int RESET_CYCLES = 20;
  localparam int READY_WAIT = 400;
  localparam int RUN_CYCLES = 200;
  localparam int KEYS = 8;
  localparam int REPORT_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 2000;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic [3:0] lane_clk = '0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic [3:0] lane_rst_n = '0;

  logic req_valid = 0;
  logic [23:0] req_key = '0;
  logic [5:0] req_mask = '0;
  logic tbl_valid0 = 0;
  logic tbl_valid1 = 0;
  logic [143:0] tbl_data0 = '0;
  logic [143:0] tbl_data1 = '0;
  logic [3:0] lane_valid = '0;
  logic [143:0] lane_data = '0;
  logic axil_awvalid = 0;
  logic [7:0] axil_awaddr = '0;
  logic axil_wvalid = 0;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bready = 0;
  logic axil_arvalid = 0;
  logic [7:0] axil_araddr = '0;
  logic axil_rready = 0;

  wire req_ready;
  wire res_valid;
  wire [23:0] res_key;
  wire [127:0] res_data;
  wire [5:0] res_hit;
  wire [5:0] res_perr;
  wire [5:0] res_miss;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire [7:0] scan_out;

  leq dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .qdr_rclk0(lane_clk[0]), .qdr_rclk1(lane_clk[1]), .rld_rclk0(lane_clk[2]), .rld_rclk1(lane_clk[3]),
    .qdr_rst_n0(lane_rst_n[0]), .qdr_rst_n1(lane_rst_n[1]), .rld_rst_n0(lane_rst_n[2]), .rld_rst_n1(lane_rst_n[3]),
    .req_valid(req_valid), .req_ready(req_ready), .req_key(req_key), .req_mask(req_mask),
    .res_valid(res_valid), .res_key(res_key), .res_data(res_data), .res_hit(res_hit), .res_perr(res_perr), .res_miss(res_miss),
    .qdr_rvalid0(lane_valid[0]), .qdr_rvalid1(lane_valid[1]), .rld_rvalid0(lane_valid[2]), .rld_rvalid1(lane_valid[3]),
    .qdr_rdata0(lane_data), .qdr_rdata1(lane_data), .rld_rdata0(lane_data), .rld_rdata1(lane_data),
    .tbl_valid0(tbl_valid0), .tbl_valid1(tbl_valid1), .tbl_data0(tbl_data0), .tbl_data1(tbl_data1),
    .axil_awvalid(axil_awvalid), .axil_awready(axil_awready), .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid), .axil_wready(axil_wready), .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid), .axil_bready(axil_bready), .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid), .axil_arready(axil_arready), .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid), .axil_rready(axil_rready), .axil_rdata(axil_rdata), .axil_rresp(axil_rresp),
    .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // Drive core_clk and cfg_clk from one loop, so that their rising edges coincide
  initial begin
    forever begin
      #(CORE_PERIOD / 2) core_clk = 1;
      cfg_clk = !cfg_clk;
      #(CORE_PERIOD / 2) core_clk = 0;
    end
  end

  // Run each lane clock at its own phase
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.13 + 0.41 * lane);
      forever begin
        #(LANE_PERIOD / 2) lane_clk[lane] = !lane_clk[lane];
      end
    end
  end

  // Outputs under check, by name
  // The scan outputs come from data flops that no reset clears, so they are only reported.
  localparam int OUTPUTS = 16;
  localparam int SCAN_OUT = 15;
  string names [OUTPUTS] = '{"req_ready", "res_valid", "res_key", "res_data", "res_hit", "res_perr", "res_miss",
                             "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp", "axil_arready", "axil_rvalid",
                             "axil_rdata", "axil_rresp", "scan_out (reported only)"};

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(axil_rresp), $isunknown(axil_rdata), $isunknown(axil_rvalid),
            $isunknown(axil_arready), $isunknown(axil_bresp), $isunknown(axil_bvalid), $isunknown(axil_wready),
            $isunknown(axil_awready), $isunknown(res_miss), $isunknown(res_perr), $isunknown(res_hit),
            $isunknown(res_data), $isunknown(res_key), $isunknown(res_valid), $isunknown(req_ready)};
  endfunction

  // Sample every output in the middle of each core cycle once the resets are released
  bit checking = 0;
  int samples = 0;
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int reports = 0;
  always @(negedge core_clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] unknown;
      unknown = unknown_outputs();
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
          if (index != SCAN_OUT && reports < REPORT_LIMIT) begin
            reports++;
            $display("reset-x: %s is unknown at %0.3f ns", names[index], $realtime);
          end
        end
      end
    end
  end

  // Handshakes
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    axil_awvalid = 1;
    axil_awaddr = address;
    axil_wvalid = 1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_bready = 1;
    fork
      begin
        do @(posedge cfg_clk); while (axil_awready !== 1'b1);
        #0.1 axil_awvalid = 0;
      end
      begin
        do @(posedge cfg_clk); while (axil_wready !== 1'b1);
        #0.1 axil_wvalid = 0;
      end
    join
    do @(posedge cfg_clk); while (axil_bvalid !== 1'b1);
    #0.1 axil_bready = 0;
  endtask

  task automatic axi_read(input logic [7:0] address);
    @(negedge cfg_clk);
    axil_arvalid = 1;
    axil_araddr = address;
    axil_rready = 1;
    do @(posedge cfg_clk); while (axil_arready !== 1'b1);
    #0.1 axil_arvalid = 0;
    do @(posedge cfg_clk); while (axil_rvalid !== 1'b1);
    #0.1 axil_rready = 0;
  endtask

  string report_file;
  int failures = 0;
  int waited = 0;

  // Write the report and end the run
  task automatic finish_run(input string stuck);
    int report;
    report = $fopen(report_file, "w");
    $fdisplay(report, "Reset X report");
    $fdisplay(report, "Every reset low for %0d core cycles with every clock running, then %0d samples, one in each core cycle.", RESET_CYCLES, samples);
    $fdisplay(report, "req_ready rose %0d core cycles after the release.", waited);
    $fdisplay(report, "");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index]) begin
        $fdisplay(report, "%s: unknown in %0d samples, first at %0.3f ns", names[index], unknown_samples[index], first_unknown[index]);
      end else begin
        $fdisplay(report, "%s: never unknown", names[index]);
      end
    end
    $fdisplay(report, "");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] && index != SCAN_OUT) begin
        $fdisplay(report, "MISS %s is unknown in %0d samples after the resets", names[index], unknown_samples[index]);
        failures++;
      end
    end
    if (stuck != "") begin
      $fdisplay(report, "MISS %s", stuck);
      failures++;
    end
    $fdisplay(report, "Result: %s", failures ? "FAIL" : "PASS");
    $fclose(report);
    if (failures) begin
      $error("reset-x: %0d misses, see %s", failures, report_file);
    end else begin
      $display("reset-x: PASS, no output unknown in %0d samples", samples);
    end
    $finish;
  endtask

  // End a run whose handshakes stall
  initial begin
    #(WATCHDOG_CYCLES * CORE_PERIOD);
    finish_run($sformatf("the run stalled and was ended after %0d core cycles", WATCHDOG_CYCLES));
  end

  initial begin
    if (!$value$plusargs("report=%s", report_file)) begin
      report_file = "reset_x_report.txt";
    end

    // Hold every reset for the minimum length with all clocks running
    $display("reset-x: every reset low for %0d core cycles", RESET_CYCLES);
    #(RESET_CYCLES * CORE_PERIOD + 0.05);
    core_rst_n = 1;
    cfg_rst_n = 1;
    lane_rst_n = '1;
    checking = 1;
    $display("reset-x: resets released at %0.3f ns, checking the outputs every core cycle", $realtime);

    // Wait for the core to take keys
    while (req_ready !== 1'b1 && waited < READY_WAIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      finish_run($sformatf("req_ready did not rise within %0d core cycles", READY_WAIT));
    end
    $display("reset-x: req_ready high after %0d core cycles", waited);

    // Read and write the registers
    axi_read(8'h08);
    axi_read(8'h00);
    axi_write(8'h10, 32'h0);
    $display("reset-x: register read and write done at %0.3f ns", $realtime);

    // Offer keys that name no source, and one that names the table ports
    for (int key = 0; key < KEYS; key++) begin
      @(negedge core_clk);
      req_valid = 1;
      req_key = 24'h100 + key;
      req_mask = (key == KEYS - 1) ? 6'h30 : 6'h00;
      @(posedge core_clk);
      while (req_ready !== 1'b1) @(posedge core_clk);
    end
    @(negedge core_clk);
    req_valid = 0;
    req_mask = '0;
    repeat (RUN_CYCLES) @(posedge core_clk);
    finish_run("");
  end

endmodule
