// Configuration and status registers

module leq_csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst_port,
  input  logic        cfg_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  // Only the bits of the widest field are stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [7:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic [6:0]  cfg_latency,
  output logic [5:0]  cfg_src_en,
  output logic        settings_written,

  input  logic [5:0]  ev_perr,
  input  logic [5:0]  ev_late,
  input  logic [5:0]  ev_miss,
  input  logic [5:0]  ev_unexp,
  input  logic [3:0]  ev_ovfl,
  input  logic [5:0]  slack_valid,
  input  logic [47:0] slack_value,
  input  logic        change_pending,
  input  logic        req_ready,
  input  logic [5:0]  src_out,
  input  logic [5:0]  applied_en,
  input  logic [6:0]  applied_lat
);

  localparam int SOURCES = 6;
  localparam int LANES = 4;
  localparam int COUNTERS = 4 * SOURCES + LANES;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [6:0] LATENCY_DEFAULT = 7'd64;
  localparam logic [6:0] LATENCY_MIN = 7'd16;
  localparam logic [6:0] LATENCY_MAX = 7'd120;
  localparam logic [5:0] SRC_EN_DEFAULT = 6'h3F;

  // Register addresses. The arrays go by word address (byte address bits 7:2):
  // counter n sits at word 16 + n, with PERR, LATE, MISS and UNEXP of source s
  // at 4s to 4s + 3, then OVFL of each lane.
  localparam logic [7:0] ADDR_LATENCY = 8'h00;
  localparam logic [7:0] ADDR_SRC_EN = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [5:0] WORD_SLACK = 6'd4;
  localparam logic [5:0] WORD_COUNTER = 6'd16;

  function automatic logic is_slack(input logic [5:0] word);
    return (word >= WORD_SLACK) && (word < WORD_SLACK + 6'(SOURCES));
  endfunction

  function automatic logic is_counter(input logic [5:0] word);
    return (word >= WORD_COUNTER) && (word < WORD_COUNTER + 6'(COUNTERS));
  endfunction

  // Registers sit at word addresses alone
  function automatic logic is_mapped(input logic [7:0] address);
    return (address[1:0] == 2'b00) && ((address <= ADDR_STATUS) || is_slack(address[7:2]) || is_counter(address[7:2]));
  endfunction

  // Write channel

  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        aw_taken;
  logic        w_taken;
  logic        write_commit;
  logic [7:0]  write_address;
  logic [6:0]  write_data;
  logic        write_strobe;
  logic [6:0]  latency_written;
  logic        latency_in_range;
  logic        latency_write;
  logic        src_en_write;
  logic        write_error;
  logic        write_toggle;
  logic        write_setting;
  logic [COUNTERS-1:0] clear_select;
  logic [COUNTERS-1:0] clear_select_next;

  assign aw_fire = axil_awvalid && axil_awready;
  assign w_fire = axil_wvalid && axil_wready;
  assign b_fire = axil_bvalid && axil_bready;
  assign write_commit = aw_taken && w_taken && !axil_bvalid;

  assign latency_written = write_strobe ? write_data : cfg_latency;
  assign latency_in_range = (latency_written >= LATENCY_MIN) && (latency_written <= LATENCY_MAX);
  assign latency_write = (write_address == ADDR_LATENCY) && latency_in_range;
  assign src_en_write = (write_address == ADDR_SRC_EN);
  assign write_error = !is_mapped(write_address) || ((write_address == ADDR_LATENCY) && !latency_in_range);

  for (genvar n = 0; n < COUNTERS; n++) begin : g_clear_select
    assign clear_select_next[n] = (write_address == {WORD_COUNTER + 6'(n), 2'b00});
  end

  // Drop ready with the port reset, raise it as the logic leaves reset
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_port) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
    end else if (cfg_rst) begin
      axil_awready <= 1'b1;
      axil_wready <= 1'b1;
    end else begin
      if (aw_fire) begin
        axil_awready <= 1'b0;
      end else if (b_fire) begin
        axil_awready <= 1'b1;
      end
      if (w_fire) begin
        axil_wready <= 1'b0;
      end else if (b_fire) begin
        axil_wready <= 1'b1;
      end
    end
  end

  // Hold address and data until both are in
  always_ff @(posedge cfg_clk) begin
    if (aw_fire) begin
      write_address <= axil_awaddr;
    end
    if (w_fire) begin
      write_data <= axil_wdata[6:0];
      write_strobe <= axil_wstrb[0];
    end
  end

  // Commit the write and answer it
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
      cfg_latency <= LATENCY_DEFAULT;
      cfg_src_en <= SRC_EN_DEFAULT;
      write_toggle <= 1'b0;
      write_setting <= 1'b0;
      clear_select <= '0;
    end else begin
      if (aw_fire) begin
        aw_taken <= 1'b1;
      end else if (b_fire) begin
        aw_taken <= 1'b0;
      end
      if (w_fire) begin
        w_taken <= 1'b1;
      end else if (b_fire) begin
        w_taken <= 1'b0;
      end
      if (write_commit) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
        write_toggle <= !write_toggle;
        write_setting <= latency_write || src_en_write;
        clear_select <= clear_select_next;
      end else if (b_fire) begin
        axil_bvalid <= 1'b0;
      end
      if (write_commit && latency_write) begin
        cfg_latency <= latency_written;
      end
      if (write_commit && src_en_write && write_strobe) begin
        cfg_src_en <= write_data[5:0];
      end
    end
  end

  // Read channel

  logic        ar_fire;
  logic        r_fire;
  logic        read_wait;
  logic [7:0]  read_address;
  logic [5:0]  read_word;
  logic        read_aligned;
  logic [31:0] read_value;
  logic        read_toggle;
  logic [SOURCES-1:0] slack_select;
  logic [SOURCES-1:0] slack_select_next;
  logic [7:0]  slack_min [SOURCES];
  logic [15:0] counter [COUNTERS];

  assign ar_fire = axil_arvalid && axil_arready;
  assign read_word = read_address[7:2];
  assign read_aligned = (read_address[1:0] == 2'b00);
  assign r_fire = axil_rvalid && axil_rready;

  for (genvar s = 0; s < SOURCES; s++) begin : g_slack_select
    assign slack_select_next[s] = (axil_araddr == {WORD_SLACK + 6'(s), 2'b00});
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_port) begin
      axil_arready <= 1'b0;
    end else if (cfg_rst) begin
      axil_arready <= 1'b1;
    end else if (ar_fire) begin
      axil_arready <= 1'b0;
    end else if (r_fire) begin
      axil_arready <= 1'b1;
    end
  end

  // Take the address and tell the core, which clears a read SLACK two core edges
  // later, at the cfg_clk edge that loads the read data.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      read_wait <= 1'b0;
      read_toggle <= 1'b0;
      slack_select <= '0;
      axil_rvalid <= 1'b0;
      axil_rresp <= RESP_OKAY;
    end else begin
      read_wait <= ar_fire;
      if (ar_fire) begin
        read_toggle <= !read_toggle;
        slack_select <= slack_select_next;
      end
      if (read_wait) begin
        axil_rvalid <= 1'b1;
        axil_rresp <= is_mapped(read_address) ? RESP_OKAY : RESP_SLVERR;
      end else if (r_fire) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_fire) begin
      read_address <= axil_araddr;
    end
  end

  // Clear the read data with the port, so that it is never unknown after reset
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      axil_rdata <= '0;
    end else if (read_wait) begin
      axil_rdata <= read_value;
    end
  end

  // Select the read word; the core values are sampled one core period after they change
  always_comb begin
    read_value = '0;
    if (read_address == ADDR_LATENCY) begin
      read_value[6:0] = cfg_latency;
    end
    if (read_address == ADDR_SRC_EN) begin
      read_value[5:0] = cfg_src_en;
    end
    if (read_address == ADDR_STATUS) begin
      read_value = {9'd0, applied_lat, 2'd0, applied_en, src_out, req_ready, change_pending};
    end
    if (read_aligned && is_slack(read_word)) begin
      read_value[7:0] = slack_min[3'(read_word - WORD_SLACK)];
    end
    if (read_aligned && is_counter(read_word)) begin
      read_value[15:0] = counter[5'(read_word - WORD_COUNTER)];
    end
  end

  // Core side of the commands

  logic                read_toggle_seen;
  logic                read_command;
  logic                write_toggle_seen;
  logic                write_command;
  logic [SOURCES-1:0]  slack_clear;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_event;

  // Turn each toggle into one core-cycle command. A cfg reset clears the toggle
  // and the selects together, so the command that it makes does nothing.
  always_ff @(posedge core_clk) begin
    read_toggle_seen <= read_toggle;
    read_command <= read_toggle != read_toggle_seen;
    write_toggle_seen <= write_toggle;
    settings_written <= !core_rst && write_command && write_setting;
  end

  assign write_command = write_toggle != write_toggle_seen;
  // Clear only when the read data is loaded too: a cfg reset at that edge drops the read.
  assign slack_clear = {SOURCES{read_command && !cfg_rst}} & slack_select;
  assign counter_clear = {COUNTERS{write_command}} & clear_select;

  // Counters, saturating; an event in the clear cycle counts after the clear

  for (genvar s = 0; s < SOURCES; s++) begin : g_source_events
    assign counter_event[4 * s] = ev_perr[s];
    assign counter_event[4 * s + 1] = ev_late[s];
    assign counter_event[4 * s + 2] = ev_miss[s];
    assign counter_event[4 * s + 3] = ev_unexp[s];
  end
  assign counter_event[4 * SOURCES +: LANES] = ev_ovfl;

  always_ff @(posedge core_clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (core_rst) begin
        counter[n] <= '0;
      end else if (counter_clear[n]) begin
        counter[n] <= {15'd0, counter_event[n]};
      end else if (counter_event[n] && (counter[n] != 16'hFFFF)) begin
        counter[n] <= counter[n] + 16'd1;
      end
    end
  end

  // Least slack per source; a slack in the clear cycle starts the new minimum
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (core_rst) begin
        slack_min[s] <= 8'hFF;
      end else if (slack_clear[s]) begin
        slack_min[s] <= slack_valid[s] ? slack_value[8 * s +: 8] : 8'hFF;
      end else if (slack_valid[s] && (slack_value[8 * s +: 8] < slack_min[s])) begin
        slack_min[s] <= slack_value[8 * s +: 8];
      end
    end
  end

endmodule
