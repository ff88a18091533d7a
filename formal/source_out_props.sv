// Source out proof harness

module source_out_props (
  input logic             clk,
  input logic             reset_request,
  input logic             req_valid,
  input logic [23:0]      req_key,
  input logic [5:0]       req_mask,
  input logic [6:0]       cfg_latency,
  input logic [5:0]       cfg_src_en,
  input logic             settings_written,
  input logic [3:0]       lane_out,
  input logic [3:0]       lane_write_ready,
  input logic [5:0]       source_take
);

  // Reset flops as the top has them: one for the ports, one more for the logic behind them
  logic rst_port;
  logic rst;

  always_ff @(posedge clk) begin
    rst_port <= reset_request;
    rst <= rst_port;
  end

  // Units under proof
  logic        req_ready;
  logic        alloc_valid;
  logic [6:0]  alloc_slot;
  logic [5:0]  alloc_sources;
  logic        meta_write_valid;
  logic [6:0]  meta_write_slot;
  logic [29:0] meta_write_data;
  logic [6:0]  applied_latency;
  logic [5:0]  applied_enable;
  logic [5:0]  source_live;
  logic [3:0]  source_out;
  logic        change_pending;
  logic        result_done;

  leq_intake u_intake (
    .clk             (clk),
    .rst_port        (rst_port),
    .rst             (rst),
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

  logic            release_valid;
  logic [6:0]      release_slot;
  logic [5:0]      source_pending;
  logic [5:0]      source_release;
  logic [5:0][6:0] source_slot;

  leq_slot_state u_slot_state (
    .clk           (clk),
    .rst           (rst),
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

  // The bank data cannot change when a slot is released, so it is held at zero
  logic [7:0]   cycle_count;
  logic         read_valid;
  logic [6:0]   read_slot;
  logic         res_valid;
  logic [23:0]  res_key;
  logic [127:0] res_data;
  logic [5:0]   res_hit;
  logic [5:0]   res_perr;
  logic [5:0]   res_miss;
  logic [5:0]   perr_event;
  logic [5:0]   miss_event;
  logic [5:0]   slack_valid;
  logic [47:0]  slack_value;

  leq_release u_release (
    .clk            (clk),
    .rst_port       (rst_port),
    .rst            (rst),
    .alloc_valid    (alloc_valid),
    .applied_latency(applied_latency),
    .cycle_count    (cycle_count),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .source_release (source_release),
    .source_live    (source_live),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .source_data    ('0),
    .meta_data      ('0),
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

  // Start from a reset, as the specification requires before any traffic
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
  end

  // LATENCY holds only 16 to 120, since a write outside that range is refused
  always_comb begin
    assume (cfg_latency >= 7'd16 && cfg_latency <= 7'd120);
  end

  // Count the keys in the release delay line by position, as the line shifts: count[i] is the
  // number of keys at positions 0 to i. Kept as registers so that every step of the proof is local.
  logic [114:0]      line;
  logic [114:0][6:0] line_count;
  logic [6:0]        stage_keys;

  assign line = u_release.due_line;
  assign stage_keys = 7'(u_release.stage_valid[1]) + 7'(u_release.stage_valid[2]) +
                      7'(u_release.stage_valid[3]) + 7'(u_release.merge_valid);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 115; i++) begin
      if (rst) begin
        line_count[i] <= '0;
      end else begin
        line_count[i] <= line_count[i < 114 ? i + 1 : 114] - 7'(line[0]) +
                         7'(alloc_valid && applied_latency <= 7'(i + 6));
      end
    end
  end

  // Keep the latency in range, the delay line below it, and every key counted once. The
  // pending proof takes these as assumptions, since the accounting proof shows them.
`ifdef PENDING
  `define ACCOUNTING assume
`else
  `define ACCOUNTING assert
`endif

`ifndef CHECK_FAILS
  always_comb begin
    if (started && !rst) begin
      `ACCOUNTING (applied_latency >= 7'd16 && applied_latency <= 7'd120);
      `ACCOUNTING ((line >> (applied_latency - 7'd5)) == '0);
      `ACCOUNTING (line_count[0] == 7'(line[0]));
      for (int i = 1; i < 115; i++) begin
        `ACCOUNTING (line_count[i] == line_count[i - 1] + 7'(line[i]));
        `ACCOUNTING (line_count[i] <= 7'(i + 1));
      end
      `ACCOUNTING (7'(alloc_slot - release_slot) == line_count[114]);
      `ACCOUNTING (u_intake.in_use == line_count[114] + stage_keys);
      `ACCOUNTING (u_slot_state.below_alloc == 127'((128'd1 << alloc_slot) - 128'd1));
    end
  end
`endif

`ifdef PENDING
  // A table port that is out has no slot pending. A pending slot lies between the release
  // and allocation pointers, and the search's wrap and low-slot registers agree with them.
  for (genvar s = 4; s < 6; s++) begin : g_table
    always_comb begin
      if (started && !rst) begin
        assert (source_live[s] == applied_enable[s]);
        table_out: assert (source_live[s] || !source_pending[s]);
        assert (!source_pending[s] || 7'(source_slot[s] - release_slot) < 7'(alloc_slot - release_slot));
        assert (u_slot_state.g_source[s].wrapped == (source_pending[s] && alloc_slot < source_slot[s]));
        assert (!u_slot_state.g_source[s].low_valid || u_slot_state.g_source[s].low_slot < alloc_slot);
      end
    end
  end
`endif

  // Claims that must fail: the delay line one position shorter, and a lane with no slot
  // pending while it is out, which a lane reset breaks
`ifdef LINE_SHORT
  always_comb begin
    if (started && !rst) line_one_short: assert ((line >> (applied_latency - 7'd6)) == '0);
  end
`endif

`ifdef LANE_OUT
  always_comb begin
    if (started && !rst) lane_pending_out: assert (source_live[0] || !source_pending[0]);
  end
`endif

endmodule
