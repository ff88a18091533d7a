// Key intake and drain control

module leq_intake (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [23:0] req_key,
  input  logic [5:0]  req_mask,

  input  logic [6:0]  cfg_latency,
  input  logic [5:0]  cfg_src_en,
  input  logic        settings_written,
  input  logic [3:0]  lane_out,
  input  logic [3:0]  lane_write_ready,
  input  logic        result_done,

  output logic        alloc_valid,
  output logic [6:0]  alloc_slot,
  output logic [5:0]  alloc_sources,

  output logic        meta_write_valid,
  output logic [6:0]  meta_write_slot,
  output logic [29:0] meta_write_data,

  output logic [6:0]  applied_latency,
  output logic [5:0]  applied_enable,
  output logic [5:0]  source_live,
  output logic [3:0]  source_out,
  output logic        change_pending
);

  localparam logic [8:0] JOIN_WAIT = 9'd256;

  // Capture the north pins; a key counts when ready was high at the same edge
  logic        key_valid;
  logic        ready_seen;
  logic [23:0] key;
  logic [5:0]  mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      key_valid <= req_valid;
      ready_seen <= req_ready;
    end
  end

  always_ff @(posedge clk) begin
    key <= req_key;
    mask <= req_mask;
  end

  assign alloc_valid = key_valid & ready_seen;
  assign alloc_sources = mask & source_live;

  // Allocate slots in ring order and write the meta row a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_slot <= '0;
      meta_write_valid <= 1'b0;
    end else begin
      alloc_slot <= alloc_slot + 7'(alloc_valid);
      meta_write_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    meta_write_slot <= alloc_slot;
    meta_write_data <= {mask, key};
  end

  // Count the keys whose result is not out yet
  logic [6:0] in_use;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= '0;
    end else begin
      in_use <= in_use + 7'(alloc_valid) - 7'(result_done);
    end
  end

  // Apply the settings at a drain point: no slot in use and no wait running.
  // The wait after a core reset ends in the first drain point, whose joining
  // sources need no wait of their own.
  logic       drain;
  logic       settling;
  logic [8:0] join_wait;
  logic [3:0] join_lanes;
  logic [5:0] drain_live;
  logic [5:0] joining;
  logic       pending_next;
  logic [8:0] wait_next;
  logic [3:0] join_next;
  logic [3:0] out_next;

  assign drain = change_pending & (in_use == 7'd0) & ~alloc_valid & (join_wait == 9'd0);
  assign drain_live = cfg_src_en & ~{2'b00, lane_out};
  assign joining = drain_live & ~source_live;

  assign pending_next = ~drain & (change_pending | (cfg_latency != applied_latency) | (cfg_src_en != applied_enable)) | settings_written;

  always_comb begin
    if (drain && !settling && joining != '0) begin
      wait_next = JOIN_WAIT;
    end else if (join_wait != '0) begin
      wait_next = join_wait - 9'd1;
    end else begin
      wait_next = '0;
    end
  end

  // Keep a lane out from its reset until the next drain point
  assign out_next = drain ? lane_out : source_out | lane_out;

  // Wait for the write side of each joining lane
  always_comb begin
    if (drain) begin
      join_next = (join_lanes | joining[3:0]) & ~lane_write_ready;
    end else begin
      join_next = join_lanes & ~lane_write_ready;
    end
  end

  // Every source counts as enabled until the first drain point, so that the
  // lanes run and every return still in flight is dropped as unexpected.
  always_ff @(posedge clk) begin
    if (rst) begin
      change_pending <= 1'b1;
      settling <= 1'b1;
      join_wait <= JOIN_WAIT;
      join_lanes <= '0;
      source_out <= '0;
      applied_latency <= 7'd64;
      applied_enable <= 6'h3F;
      source_live <= 6'h3F;
    end else begin
      change_pending <= pending_next;
      settling <= settling & ~drain;
      join_wait <= wait_next;
      join_lanes <= join_next;
      source_out <= out_next;
      if (drain) begin
        applied_latency <= cfg_latency;
        applied_enable <= cfg_src_en;
        source_live <= cfg_src_en & ~{2'b00, out_next};
      end else begin
        source_live <= applied_enable & ~{2'b00, out_next};
      end
    end
  end

  // Compute ready a cycle ahead, so that the pin is driven from a flop
  always_ff @(posedge clk) begin
    if (rst_port) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ~rst & ~pending_next & (wait_next == '0) & ((join_next & ~out_next) == '0);
    end
  end

  // Check that the ring never fills
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (in_use <= 7'd121);
    end
  end

endmodule
