// Release and result

module leq_release (
  input  logic              clk,
  input  logic              rst_port,
  input  logic              rst,

  input  logic              alloc_valid,
  input  logic [6:0]        applied_latency,
  output logic [7:0]        cycle_count,

  output logic              release_valid,
  output logic [6:0]        release_slot,
  input  logic [5:0]        source_release,
  input  logic [5:0]        source_live,

  output logic              read_valid,
  output logic [6:0]        read_slot,
  input  logic [5:0][151:0] source_data,
  input  logic [29:0]       meta_data,

  output logic              result_done,
  output logic              res_valid,
  output logic [23:0]       res_key,
  output logic [127:0]      res_data,
  output logic [5:0]        res_hit,
  output logic [5:0]        res_perr,
  output logic [5:0]        res_miss,

  output logic [5:0]        perr_event,
  output logic [5:0]        miss_event,
  output logic [5:0]        slack_valid,
  output logic [47:0]       slack_value
);

  // Count core cycles, and the same count three cycles back for the slack stage
  logic [7:0] slack_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= 8'd0;
      slack_count <= 8'd253;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      slack_count <= slack_count + 8'd1;
    end
  end

  // Delay each allocation by the latency less five; a key taken in cycle t
  // enters at position L - 6 and leaves position 0 in its due cycle t + L - 5
  logic [114:0] due_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      due_line <= '0;
    end else begin
      for (int i = 0; i < 115; i++) begin
        if (applied_latency == 7'(i + 6)) begin
          due_line[i] <= alloc_valid;
        end else if (i < 114) begin
          due_line[i] <= due_line[i + 1];
        end else begin
          due_line[i] <= 1'b0;
        end
      end
    end
  end

  assign release_valid = due_line[0];

  // Step the release pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      release_slot <= '0;
    end else if (release_valid) begin
      release_slot <= release_slot + 7'd1;
    end
  end

  // Read the banks in the due cycle; each bank registers its own address copy,
  // so the macros read at the second edge after it, one edge after the last
  // in-time write
  assign read_valid = release_valid;
  assign read_slot = release_slot;

  // Carry the release and the missing returns to the capture stage
  logic [3:1]       stage_valid;
  logic [3:1][5:0]  stage_missing;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], release_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_missing <= {stage_missing[2:1], source_release | ~source_live};
  end

  // Capture the rows beside the banks and check the byte parity
  logic [5:0][127:0] capture_data;
  logic [5:0][7:0]   capture_cycle;
  logic [5:0]        capture_good;
  logic [23:0]       capture_key;
  logic [5:0]        capture_mask;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 6; s++) begin
      capture_data[s] <= source_data[s][127:0];
      capture_cycle[s] <= source_data[s][151:144];
      capture_good[s] <= parity_good(source_data[s][143:0]);
    end
    capture_key <= meta_data[23:0];
    capture_mask <= meta_data[29:24];
  end

  // Every byte with its parity bit holds an even number of ones
  function automatic logic parity_good(input logic [143:0] row);
    logic good;
    good = 1'b1;
    for (int i = 0; i < 16; i++) begin
      good = good & ~(^{row[128 + i], row[8 * i +: 8]});
    end
    return good;
  endfunction

  // Gate the hits and take the lower source of each pair
  logic [5:0]        named;
  logic [5:0]        filled;
  logic [5:0]        hit;
  logic [2:0][127:0] pair_data;
  logic [5:0][7:0]   slack;

  assign named = capture_mask & {6{stage_valid[3]}};
  assign filled = named & ~stage_missing[3];
  assign hit = filled & capture_good;

  for (genvar p = 0; p < 3; p++) begin : g_pair
    assign pair_data[p] = hit[2 * p] ? capture_data[2 * p] : (capture_data[2 * p + 1] & {128{hit[2 * p + 1]}});
  end

  for (genvar s = 0; s < 6; s++) begin : g_slack
    assign slack[s] = slack_count - capture_cycle[s];
  end

  logic              merge_valid;
  logic [23:0]       merge_key;
  logic [5:0]        merge_hit;
  logic [5:0]        merge_perr;
  logic [5:0]        merge_miss;
  logic [2:0][127:0] merge_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_hit <= '0;
      merge_perr <= '0;
      merge_miss <= '0;
      slack_valid <= '0;
    end else begin
      merge_valid <= stage_valid[3];
      merge_hit <= hit;
      merge_perr <= filled & ~capture_good;
      merge_miss <= named & stage_missing[3];
      slack_valid <= filled;
    end
  end

  always_ff @(posedge clk) begin
    merge_key <= capture_key & {24{stage_valid[3]}};
    merge_pair <= pair_data;
    slack_value <= slack;
  end

  assign result_done = merge_valid;
  assign perr_event = merge_perr;
  assign miss_event = merge_miss;

  // Merge the pairs at the north edge and register the result
  logic [2:0]   pair_hit;
  logic [127:0] merged;

  for (genvar p = 0; p < 3; p++) begin : g_pair_hit
    assign pair_hit[p] = merge_hit[2 * p] | merge_hit[2 * p + 1];
  end

  assign merged = pair_hit[0] ? merge_pair[0] : pair_hit[1] ? merge_pair[1] : (merge_pair[2] & {128{pair_hit[2]}});

  // Clear the result port with the first reset flop, a cycle ahead of the logic
  always_ff @(posedge clk) begin
    if (rst_port) begin
      res_valid <= 1'b0;
      res_key <= '0;
      res_data <= '0;
      res_hit <= '0;
      res_perr <= '0;
      res_miss <= '0;
    end else begin
      res_valid <= merge_valid;
      res_key <= merge_key;
      res_data <= merged;
      res_hit <= merge_hit;
      res_perr <= merge_perr;
      res_miss <= merge_miss;
    end
  end

  // Check the latency range that the delay line covers
  always_ff @(posedge clk) begin
    if (!rst && alloc_valid) begin
      assert (applied_latency >= 7'd16 && applied_latency <= 7'd120);
    end
  end

endmodule
