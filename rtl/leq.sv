// Latency equalizer

module leq #(
  parameter int EB_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         qdr_rclk0,
  input  logic         qdr_rclk1,
  input  logic         rld_rclk0,
  input  logic         rld_rclk1,
  input  logic         qdr_rst_n0,
  input  logic         qdr_rst_n1,
  input  logic         rld_rst_n0,
  input  logic         rld_rst_n1,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [23:0]  req_key,
  input  logic [5:0]   req_mask,

  output logic         res_valid,
  output logic [23:0]  res_key,
  output logic [127:0] res_data,
  output logic [5:0]   res_hit,
  output logic [5:0]   res_perr,
  output logic [5:0]   res_miss,

  input  logic         qdr_rvalid0,
  input  logic         qdr_rvalid1,
  input  logic         rld_rvalid0,
  input  logic         rld_rvalid1,
  input  logic [143:0] qdr_rdata0,
  input  logic [143:0] qdr_rdata1,
  input  logic [143:0] rld_rdata0,
  input  logic [143:0] rld_rdata1,

  input  logic         tbl_valid0,
  input  logic         tbl_valid1,
  input  logic [143:0] tbl_data0,
  input  logic [143:0] tbl_data1,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  // The scan chains are stitched into the netlist after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // Core and configuration resets: synchronizer, then a flop for the port
  // ready flops and one more for the logic behind them
  logic core_rst_sync_n;
  logic core_rst_port;
  logic core_rst;
  logic cfg_rst_sync_n;
  logic cfg_rst_port;
  logic cfg_rst;

  leq_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_port <= !core_rst_sync_n;
    core_rst <= core_rst_port;
  end

  leq_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst_n_out(cfg_rst_sync_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_rst_port <= !cfg_rst_sync_n;
    cfg_rst <= cfg_rst_port;
  end

  // Gather the sources in mask order: qdr0, qdr1, rld0, rld1, tbl0, tbl1
  logic [3:0]         lane_rclk;
  logic [3:0]         lane_rst_n;
  logic [3:0]         lane_rvalid;
  logic [3:0][143:0]  lane_rdata;
  logic [3:0]         lane_out;
  logic [3:0]         lane_write_ready;
  logic [3:0]         lane_overflow;
  logic [5:0]         word_valid;
  logic [5:0][143:0]  word;

  assign lane_rclk = {rld_rclk1, rld_rclk0, qdr_rclk1, qdr_rclk0};
  assign lane_rst_n = {rld_rst_n1, rld_rst_n0, qdr_rst_n1, qdr_rst_n0} & {4{core_rst_n}};
  assign lane_rvalid = {rld_rvalid1, rld_rvalid0, qdr_rvalid1, qdr_rvalid0};
  assign lane_rdata = {rld_rdata1, rld_rdata0, qdr_rdata1, qdr_rdata0};

  // Settings and state shared by the units
  logic [6:0]  cfg_latency;
  logic [5:0]  cfg_src_en;
  logic        settings_written;
  logic [6:0]  applied_latency;
  logic [5:0]  applied_enable;
  logic [5:0]  source_live;
  logic [3:0]  source_out;
  logic        change_pending;
  logic [7:0]  cycle_count;

  // Lane receivers
  for (genvar n = 0; n < 4; n++) begin : g_lane
    leq_lane_rx #(
      .EB_DEPTH(EB_DEPTH)
    ) u_lane_rx (
      .rclk           (lane_rclk[n]),
      .lane_rst_n     (lane_rst_n[n]),
      .scan_en        (scan_en),
      .rvalid         (lane_rvalid[n]),
      .rdata          (lane_rdata[n]),
      .core_clk       (core_clk),
      .core_src_enable(applied_enable[n]),
      .word_valid     (word_valid[n]),
      .word           (word[n]),
      .lane_out       (lane_out[n]),
      .write_ready    (lane_write_ready[n]),
      .overflow       (lane_overflow[n])
    );
  end

  // Table ports
  leq_table_rx u_table_rx0 (
    .core_clk  (core_clk),
    .rst       (core_rst),
    .tbl_valid (tbl_valid0),
    .tbl_data  (tbl_data0),
    .word_valid(word_valid[4]),
    .word      (word[4])
  );

  leq_table_rx u_table_rx1 (
    .core_clk  (core_clk),
    .rst       (core_rst),
    .tbl_valid (tbl_valid1),
    .tbl_data  (tbl_data1),
    .word_valid(word_valid[5]),
    .word      (word[5])
  );

  // Intake
  logic        alloc_valid;
  logic [6:0]  alloc_slot;
  logic [5:0]  alloc_sources;
  logic        meta_write_valid;
  logic [6:0]  meta_write_slot;
  logic [29:0] meta_write_data;
  logic        result_done;

  leq_intake u_intake (
    .clk             (core_clk),
    .rst_port        (core_rst_port),
    .rst             (core_rst),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_key         (req_key),
    .req_mask        (req_mask),
    .cfg_latency     (cfg_latency),
    .cfg_src_en      (cfg_src_en),
    .settings_written(settings_written),
    .lane_out        (lane_out),
    .lane_write_ready(lane_write_ready),
    .result_done     (result_done),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_sources   (alloc_sources),
    .meta_write_valid(meta_write_valid),
    .meta_write_slot (meta_write_slot),
    .meta_write_data (meta_write_data),
    .applied_latency (applied_latency),
    .applied_enable  (applied_enable),
    .source_live     (source_live),
    .source_out      (source_out),
    .change_pending  (change_pending)
  );

  // Slot state
  logic            release_valid;
  logic [6:0]      release_slot;
  logic [5:0]      source_take;
  logic [5:0]      source_pending;
  logic [5:0]      source_release;
  logic [5:0][6:0] source_slot;

  leq_slot_state u_slot_state (
    .clk           (core_clk),
    .rst           (core_rst),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_sources (alloc_sources),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .source_live   (source_live),
    .source_take   (source_take),
    .source_pending(source_pending),
    .source_release(source_release),
    .source_slot   (source_slot)
  );

  // Source writers and their banks
  logic              read_valid;
  logic [6:0]        read_slot;
  logic [5:0][151:0] source_data;
  logic [5:0]        late_event;
  logic [5:0]        unexpected_event;

  for (genvar s = 0; s < 6; s++) begin : g_source
    logic         write_valid;
    logic [6:0]   write_slot;
    logic [151:0] write_data;

    leq_source_writer u_writer (
      .clk         (core_clk),
      .rst         (core_rst),
      .word_valid  (word_valid[s]),
      .word        (word[s]),
      .live        (source_live[s]),
      .cycle_count (cycle_count),
      .slot_pending(source_pending[s]),
      .slot_release(source_release[s]),
      .slot        (source_slot[s]),
      .take        (source_take[s]),
      .write_valid (write_valid),
      .write_slot  (write_slot),
      .write_data  (write_data),
      .late        (late_event[s]),
      .unexpected  (unexpected_event[s])
    );

    leq_bank #(
      .WIDTH(152)
    ) u_bank (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .write_valid(write_valid),
      .write_slot (write_slot),
      .write_data (write_data),
      .read_valid (read_valid),
      .read_slot  (read_slot),
      .read_data  (source_data[s])
    );
  end

  // Meta bank: mask and key ID of each slot
  logic [29:0] meta_data;

  leq_bank #(
    .WIDTH(30)
  ) u_meta_bank (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .write_valid(meta_write_valid),
    .write_slot (meta_write_slot),
    .write_data (meta_write_data),
    .read_valid (read_valid),
    .read_slot  (read_slot),
    .read_data  (meta_data)
  );

  // Release and result
  logic [5:0]  perr_event;
  logic [5:0]  miss_event;
  logic [5:0]  slack_valid;
  logic [47:0] slack_value;

  leq_release u_release (
    .clk            (core_clk),
    .rst_port       (core_rst_port),
    .rst            (core_rst),
    .alloc_valid    (alloc_valid),
    .applied_latency(applied_latency),
    .cycle_count    (cycle_count),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .source_release (source_release),
    .source_live    (source_live),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .source_data    (source_data),
    .meta_data      (meta_data),
    .result_done    (result_done),
    .res_valid      (res_valid),
    .res_key        (res_key),
    .res_data       (res_data),
    .res_hit        (res_hit),
    .res_perr       (res_perr),
    .res_miss       (res_miss),
    .perr_event     (perr_event),
    .miss_event     (miss_event),
    .slack_valid    (slack_valid),
    .slack_value    (slack_value)
  );

  // Registers
  leq_csr u_csr (
    .cfg_clk         (cfg_clk),
    .cfg_rst_port    (cfg_rst_port),
    .cfg_rst         (cfg_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .cfg_latency     (cfg_latency),
    .cfg_src_en      (cfg_src_en),
    .settings_written(settings_written),
    .ev_perr         (perr_event),
    .ev_late         (late_event),
    .ev_miss         (miss_event),
    .ev_unexp        (unexpected_event),
    .ev_ovfl         (lane_overflow),
    .slack_valid     (slack_valid),
    .slack_value     (slack_value),
    .change_pending  (change_pending),
    .req_ready       (req_ready),
    .src_out         ({2'b00, source_out}),
    .applied_en      (applied_enable),
    .applied_lat     (applied_latency)
  );

  assign scan_out = '0;

endmodule
