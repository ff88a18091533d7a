// Latency equalizer testbench

`timescale 1ns/1ps

// Macro reads since the last core cycle, filled by the monitor in leq_macro_reads.sv where it is
// compiled in
package leq_tb_reads;
  bit present = 0;
  int count = 0;
  logic [6:0] first_row;
  bit rows_differ = 0;
endpackage

module leq_tb;

  // Specification figures
  localparam int SOURCES = 6;
  localparam int LANES = 4;
  localparam int SLOTS = 128;
  localparam int RELEASE_DEPTH = 5;
  localparam int LATENCY_MIN = 16;
  localparam int LATENCY_MAX = 120;
  localparam int LATENCY_DEFAULT = 64;
  localparam logic [5:0] SRC_EN_DEFAULT = 6'h3F;
  localparam int JOIN_WAIT = 256;
  localparam int RESET_WAIT = 256;
  localparam int RET_MAX = 240;
  localparam int RESET_MIN = 20;
  localparam int COUNTER_MAX = 'hFFFF;
  localparam int SLACK_NONE = 'hFF;
  // six banks of three macros, and the meta macro
  localparam int SRAMS = 19;
  // the macros read at the edge that ends cycle 1 of the release, three edges ahead of the result
  localparam int READ_AHEAD = 3;

  // Margins where the specification leaves a cycle or two open
  localparam int WRITE_GRACE = 6;
  localparam int READY_MARGIN = 16;
  // req_ready may rise this many cycles late after RESET_WAIT or JOIN_WAIT (synchronizers and the
  // lane's own report), and this many early, since the drain point's own cycle is open
  localparam int WAIT_LATE = 12;
  localparam int WAIT_EARLY = 4;
  localparam int LANE_MARGIN = 12;

  localparam int RING = 256;

  // Counter kinds, in register order
  localparam int PERR = 0;
  localparam int LATE = 1;
  localparam int MISS = 2;
  localparam int UNEXP = 3;

  // Return kinds
  localparam int RET_MISSING = 0;
  localparam int RET_DELAY = 1;
  localparam int RET_DEADLINE = 2;
  localparam int RET_LATEPOINT = 3;
  localparam int RET_LATE = 4;
  localparam int RET_WINDOW = 5;
  localparam int RET_MIX = 6;
  // a table word of an earlier key one cycle after this key, then this key's own
  localparam int RET_PAIR = 7;

  // Clocks, resets and ports
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic [3:0] rclk = '0;
  logic core_rst_n = 1;
  logic cfg_rst_n = 1;
  logic [3:0] lane_rst_n = '1;

  logic req_valid = 0;
  logic req_ready;
  logic [23:0] req_key = '0;
  logic [5:0] req_mask = '0;
  logic res_valid;
  logic [23:0] res_key;
  logic [127:0] res_data;
  logic [5:0] res_hit;
  logic [5:0] res_perr;
  logic [5:0] res_miss;

  logic [3:0] lane_rvalid = '0;
  logic [143:0] lane_rdata [LANES];
  logic [1:0] tbl_valid = '0;
  logic [143:0] tbl_data [2];

  logic axil_awvalid = 0;
  logic axil_awready;
  logic [7:0] axil_awaddr = '0;
  logic axil_wvalid = 0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 0;
  logic axil_arready;
  logic [7:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Assert every reset with a falling edge, ahead of the first clock edge
  initial begin
    for (int n = 0; n < LANES; n++) lane_rdata[n] = '0;
    tbl_data[0] = '0;
    tbl_data[1] = '0;
    #1;
    core_rst_n = 0;
    cfg_rst_n = 0;
    lane_rst_n = '0;
  end

  leq dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .qdr_rclk0    (rclk[0]),
    .qdr_rclk1    (rclk[1]),
    .rld_rclk0    (rclk[2]),
    .rld_rclk1    (rclk[3]),
    .qdr_rst_n0   (lane_rst_n[0]),
    .qdr_rst_n1   (lane_rst_n[1]),
    .rld_rst_n0   (lane_rst_n[2]),
    .rld_rst_n1   (lane_rst_n[3]),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_key      (req_key),
    .req_mask     (req_mask),
    .res_valid    (res_valid),
    .res_key      (res_key),
    .res_data     (res_data),
    .res_hit      (res_hit),
    .res_perr     (res_perr),
    .res_miss     (res_miss),
    .qdr_rvalid0  (lane_rvalid[0]),
    .qdr_rvalid1  (lane_rvalid[1]),
    .rld_rvalid0  (lane_rvalid[2]),
    .rld_rvalid1  (lane_rvalid[3]),
    .qdr_rdata0   (lane_rdata[0]),
    .qdr_rdata1   (lane_rdata[1]),
    .rld_rdata0   (lane_rdata[2]),
    .rld_rdata1   (lane_rdata[3]),
    .tbl_valid0   (tbl_valid[0]),
    .tbl_valid1   (tbl_valid[1]),
    .tbl_data0    (tbl_data[0]),
    .tbl_data1    (tbl_data[1]),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------
  // Run control

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.9375;
  longint period_fs = 937500;
  int run_cycles = 20000;
  int mismatches = 0;
  int mismatch_limit = 20;
  int results_checked = 0;
  int keys_accepted = 0;
  bit model_running = 0;
  bit trace = 0;
  int core_edge = -1;

  // Random numbers, xorshift64*. Each process draws from its own stream and selects it for
  // the stretch of code between two waits, so that a seed gives the same stimulus in every
  // simulator whatever order it runs processes in.
  localparam int STREAM_TEST = 0;
  localparam int STREAM_CORE = 1;
  localparam int STREAM_LANE = 2;
  localparam int STREAM_AXI = 6;
  bit [63:0] random_states [8];
  int random_stream = STREAM_TEST;

  function automatic bit [31:0] random32();
    bit [63:0] state;
    state = random_states[random_stream];
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    random_states[random_stream] = state;
    return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    logic [127:0] value;
    for (int i = 0; i < 4; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // Words
  function automatic logic [15:0] parity_of(logic [127:0] data);
    logic [15:0] bits;
    for (int i = 0; i < 16; i++) bits[i] = ^data[8*i +: 8];
    return bits;
  endfunction

  function automatic logic [143:0] make_word(logic [127:0] data, logic [15:0] bad);
    return {parity_of(data) ^ bad, data};
  endfunction

  function automatic bit word_good(logic [143:0] word);
    return word[143:128] == parity_of(word[127:0]);
  endfunction

  // Time in picoseconds
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_until_ps(longint target);
    longint now;
    now = now_ps();
    if (target > now) #(real'(target - now) / 1000.0);
  endtask

  function automatic void mismatch(string message);
    mismatches++;
    $display("[%0t] MISMATCH cycle %0d: %s", $realtime, core_edge, message);
    if (mismatches >= mismatch_limit) begin
      $display("BENCH FAIL %s: %0d mismatches, stopping", test_name, mismatches);
      $finish;
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0t] cycle %0d %s: %s", $realtime, core_edge, test_name, message);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  longint core_origin_ps = 2000;
  bit clocks_started = 0;
  real lane_start_ps [LANES];
  real lane_period_ps [LANES];

  function automatic longint edge_ps(int edge_index);
    return core_origin_ps + (longint'(edge_index) * period_fs + 500) / 1000;
  endfunction

  // Rising edge at or before a time, and at or after it
  function automatic int edge_floor(longint time_ps);
    int guess;
    guess = int'((time_ps - core_origin_ps) * 1000 / period_fs);
    while (guess > -1000 && edge_ps(guess) > time_ps) guess--;
    while (edge_ps(guess + 1) <= time_ps) guess++;
    return guess;
  endfunction

  function automatic int edge_ceil(longint time_ps);
    int low;
    low = edge_floor(time_ps);
    return edge_ps(low) == time_ps ? low : low + 1;
  endfunction

  function automatic longint lane_edge_ps(int lane, int index);
    real at;
    at = lane_start_ps[lane] + real'(index) * lane_period_ps[lane];
    return longint'(at);
  endfunction

  initial begin : core_clock
    longint rise;
    wait (clocks_started);
    for (int k = 0; ; k++) begin
      rise = edge_ps(k);
      wait_until_ps(rise);
      core_edge = k;
      core_clk = 1;
      cfg_clk = (k % 2 == 0);
      wait_until_ps(rise + (period_fs / 2 + 500) / 1000);
      core_clk = 0;
    end
  end

  // ---------------------------------------------------------------------
  // Scoreboard model state

  // Slots, indexed by acceptance number modulo RING
  logic [23:0] slot_key [RING];
  logic [5:0] slot_mask [RING];
  int slot_accept [RING];
  int slot_latency [RING];
  int slot_due [RING];
  int slot_release [RING];
  int slot_result [RING];
  logic [5:0] slot_joined [RING];
  logic [5:0] slot_claimed [RING];
  logic [5:0] slot_ambiguous [RING];
  logic [5:0] slot_any [RING];
  bit slot_released [RING];
  logic [143:0] slot_word [RING][SOURCES];
  int slot_first [RING][SOURCES];
  int slot_last [RING][SOURCES];

  int next_seq = 0;
  int in_flight [$];
  int pending_item [SOURCES][RING];
  int pending_head [SOURCES];
  int pending_size [SOURCES];
  int owed [SOURCES];
  bit joined [SOURCES];
  bit lane_out [LANES];
  bit lane_low [LANES];
  longint lane_fall_ps [LANES];
  longint lane_rise_ps [LANES];
  int lane_rise_cycle [LANES];
  int unexpected_until [SOURCES];

  int reg_latency = LATENCY_DEFAULT;
  logic [5:0] reg_src_en = SRC_EN_DEFAULT;
  int applied_latency = LATENCY_DEFAULT;
  logic [5:0] applied_enables = SRC_EN_DEFAULT;
  bit change_pending = 0;
  int change_cycle = 0;

  bit core_low = 0;
  int core_hold_from = -1;
  int core_clear_at = -1;
  int core_drain_at = -1;
  longint core_fall_ps = -1;
  longint core_rise_ps = -1;
  bit cfg_low = 0;
  bit cfg_open_ready = 0;
  int cfg_hold_until = -1;
  int cfg_fall_edge = -1;
  int cfg_rise_edge = -1;

  // Counters as ranges: a read pins them
  int count_low [4][SOURCES];
  int count_high [4][SOURCES];
  int overflow_low [LANES];
  int overflow_high [LANES];
  int slack_low [SOURCES];
  int slack_high [SOURCES];

  // Ready rules: cycles in which req_ready must be 0, 1 or is open (2)
  int rule_first [$];
  int rule_last [$];
  int rule_value [$];

  // Lane words on their way into the core
  typedef struct {
    longint time_ps;
    logic [143:0] word;
    int first;
    int last;
  } lane_word_t;
  localparam int LANE_QUEUE = 64;
  lane_word_t lane_item [LANES][LANE_QUEUE];
  int lane_head [LANES];
  int lane_size [LANES];

  // Pending slots of each source, oldest first
  function automatic void pending_push(int source, int seq);
    pending_item[source][(pending_head[source] + pending_size[source]) % RING] = seq;
    pending_size[source]++;
  endfunction

  function automatic int pending_pop(int source);
    int seq;
    seq = pending_item[source][pending_head[source]];
    pending_head[source] = (pending_head[source] + 1) % RING;
    pending_size[source]--;
    return seq;
  endfunction

  function automatic void pending_clear(int source);
    pending_size[source] = 0;
  endfunction

  function automatic void lane_push(int lane, lane_word_t entry);
    if (lane_size[lane] >= LANE_QUEUE) $fatal(1, "lane word queue overflow");
    lane_item[lane][(lane_head[lane] + lane_size[lane]) % LANE_QUEUE] = entry;
    lane_size[lane]++;
  endfunction

  function automatic lane_word_t lane_pop(int lane);
    lane_word_t entry;
    entry = lane_item[lane][lane_head[lane]];
    lane_head[lane] = (lane_head[lane] + 1) % LANE_QUEUE;
    lane_size[lane]--;
    return entry;
  endfunction

  // Table words sampled at the next edge
  bit table_sent [2];
  logic [143:0] table_word [2];
  int table_edge [2];

  // Settings writes seen by the AXI master, taken by the model at their edge
  typedef struct {
    int edge_index;
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } write_note_t;
  write_note_t write_notes [$];
  int write_taken_edge = -1;

  function automatic void add_rule(int first, int last, int value);
    rule_first.push_back(first);
    rule_last.push_back(last);
    rule_value.push_back(value);
  endfunction

  function automatic int ready_expect(int cycle);
    int value;
    value = 1;
    for (int i = 0; i < rule_first.size(); i++) begin
      if (cycle >= rule_first[i] && cycle <= rule_last[i]) begin
        if (rule_value[i] == 2) return 2;
        value = rule_value[i];
      end
    end
    if (change_pending && cycle > change_cycle + WRITE_GRACE) value = 0;
    if (core_hold_from >= 0 && cycle >= core_hold_from) value = 0;
    if (cfg_open_ready) return 2;
    return value;
  endfunction

  function automatic void prune_rules(int cycle);
    for (int i = rule_first.size() - 1; i >= 0; i--) begin
      if (rule_last[i] < cycle - 2) begin
        rule_first.delete(i);
        rule_last.delete(i);
        rule_value.delete(i);
      end
    end
  endfunction

  // Drops of each source in the last cycles, so that a drain point can make them uncertain
  localparam int RECENT = 8;
  int recent_cycle [SOURCES][RECENT];
  int recent_kind [SOURCES][RECENT];
  int recent_next [SOURCES];
  int drain_fuzzy_until [SOURCES];

  function automatic void count_add(int kind, int source, bit certain);
    if (count_high[kind][source] < COUNTER_MAX) count_high[kind][source]++;
    if (certain && count_low[kind][source] < COUNTER_MAX) begin
      count_low[kind][source]++;
      if (kind == LATE || kind == UNEXP) begin
        recent_cycle[source][recent_next[source]] = core_edge;
        recent_kind[source][recent_next[source]] = kind;
        recent_next[source] = (recent_next[source] + 1) % RECENT;
      end
    end
  endfunction

  // The drain point's own cycle is open, so drops of a source whose state it changes are
  // counted either way in the cycles around it
  function automatic void drain_blur(int source, int cycle);
    for (int i = 0; i < RECENT; i++) begin
      if (recent_cycle[source][i] >= cycle - LANE_MARGIN && count_low[recent_kind[source][i]][source] > 0) begin
        count_low[recent_kind[source][i]][source]--;
        count_add(recent_kind[source][i] == LATE ? UNEXP : LATE, source, 0);
        recent_cycle[source][i] = -1000;
      end
    end
    drain_fuzzy_until[source] = cycle + 2 * LANE_MARGIN;
  endfunction

  function automatic void count_forget(int source);
    count_high[LATE][source] = COUNTER_MAX;
    count_high[UNEXP][source] = COUNTER_MAX;
    count_low[LATE][source] = 0;
    count_low[UNEXP][source] = 0;
    // a flushed word leaves its slot open, so slack of the lane is open too
    slack_low[source] = 0;
  endfunction

  function automatic void clear_counters();
    for (int s = 0; s < SOURCES; s++) begin
      for (int kind = 0; kind < 4; kind++) begin
        count_low[kind][s] = 0;
        count_high[kind][s] = 0;
      end
      slack_low[s] = SLACK_NONE;
      slack_high[s] = SLACK_NONE;
    end
    for (int n = 0; n < LANES; n++) begin
      overflow_low[n] = 0;
      overflow_high[n] = 0;
    end
  endfunction

  function automatic void model_init();
    clear_counters();
    for (int s = 0; s < SOURCES; s++) begin
      pending_clear(s);
      owed[s] = 0;
      joined[s] = 1;
      unexpected_until[s] = -1000;
      drain_fuzzy_until[s] = -1000;
      recent_next[s] = 0;
      for (int i = 0; i < RECENT; i++) recent_cycle[s][i] = -1000;
    end
    for (int n = 0; n < LANES; n++) begin
      lane_out[n] = 0;
      lane_low[n] = 0;
      lane_fall_ps[n] = -1;
      lane_rise_ps[n] = -1;
      lane_rise_cycle[n] = -1000;
      lane_size[n] = 0;
    end
    in_flight.delete();
  endfunction

  // Is a lane word's count certain, or may a reset have flushed it
  function automatic bit lane_certain(int lane, longint time_ps);
    longint margin;
    margin = (longint'(LANE_MARGIN) * period_fs) / 1000;
    if (lane_fall_ps[lane] >= 0 && time_ps >= lane_fall_ps[lane] - margin &&
        (lane_low[lane] || time_ps <= lane_rise_ps[lane] + margin)) return 0;
    if (core_fall_ps >= 0 && time_ps >= core_fall_ps - margin &&
        (core_low || time_ps <= core_rise_ps + margin)) return 0;
    return 1;
  endfunction

  // A table word sampled while the port's logic is in reset is never taken. The logic is reset
  // from the third edge after the pin falls to the fourth after it rises (synchronizer, then two
  // plain flops), and a count made before that is cleared with the counters.
  function automatic int table_counted(int cycle);
    int fall;
    int rise;
    if (core_fall_ps < 0) return 1;
    fall = edge_floor(core_fall_ps);
    rise = core_low ? cycle + 10 : edge_floor(core_rise_ps);
    if (cycle >= fall + 2 && cycle <= rise + 4) return -1;
    return 1;
  endfunction

  // A drain point: apply the registers, let sources join
  function automatic void drain(int cycle, bit after_reset);
    logic [5:0] old;
    bit joining;
    last_drain = cycle;
    old = applied_enables;
    applied_latency = reg_latency;
    applied_enables = reg_src_en;
    if (trace) $display("[%0t] trace %0d: drain point applies L %0d enables %b (were %b)", $realtime, cycle,
                        reg_latency, reg_src_en, old);
    joining = 0;
    for (int s = 0; s < SOURCES; s++) begin
      bit was_in;
      was_in = joined[s] && old[s] && !after_reset;
      if (after_reset) drain_blur(s, cycle);
      if (s < LANES && lane_out[s]) begin
        if (lane_low[s]) begin
          joined[s] = 0;
          continue;
        end
        if (lane_rise_cycle[s] > cycle - LANE_MARGIN)
          mismatch($sformatf("testbench: lane %0d reset ended too close to a drain point", s));
        lane_out[s] = 0;
      end
      if (!after_reset && was_in != bit'(applied_enables[s])) drain_blur(s, cycle);
      if (applied_enables[s] && !was_in) begin
        owed[s] = 0;
        pending_clear(s);
        joining = 1;
      end
      joined[s] = applied_enables[s];
    end
    change_pending = 0;
    if (after_reset) return;
    if (joining) begin
      add_rule(cycle, cycle + JOIN_WAIT - WAIT_EARLY, 0);
      add_rule(cycle + JOIN_WAIT - WAIT_EARLY + 1, cycle + JOIN_WAIT + WAIT_LATE, 2);
    end else begin
      add_rule(cycle, cycle + READY_MARGIN, 2);
    end
  endfunction

  function automatic void allocate(int cycle, logic [23:0] key, logic [5:0] mask);
    int index;
    index = next_seq % RING;
    if (in_flight.size() >= SLOTS) mismatch("testbench: more keys in flight than slots");
    slot_key[index] = key;
    slot_mask[index] = mask;
    slot_accept[index] = cycle;
    slot_latency[index] = applied_latency;
    slot_due[index] = cycle + applied_latency - RELEASE_DEPTH;
    slot_release[index] = slot_due[index];
    slot_result[index] = cycle + applied_latency;
    slot_claimed[index] = '0;
    slot_ambiguous[index] = '0;
    slot_any[index] = '0;
    slot_released[index] = 0;
    for (int s = 0; s < SOURCES; s++) begin
      slot_joined[index][s] = joined[s] && applied_enables[s];
      if (mask[s] && slot_joined[index][s]) begin
        if (unexpected_until[s] >= cycle)
          mismatch($sformatf("testbench: word with no slot on source %0d may land in key %06x", s, key));
        pending_push(s, next_seq);
      end
    end
    if (trace) $display("[%0t] trace %0d: key %06x seq %0d mask %b L %0d joined %b", $realtime, cycle, key, next_seq, mask,
                        applied_latency, slot_joined[index]);
    in_flight.push_back(next_seq);
    next_seq++;
    keys_accepted++;
  endfunction

  function automatic void release_slots(int cycle);
    foreach (in_flight[i]) begin
      int index;
      index = in_flight[i] % RING;
      if (slot_released[index]) continue;
      if (slot_release[index] > cycle) break;
      slot_released[index] = 1;
      if (trace) $display("[%0t] trace %0d: release seq %0d claimed %b", $realtime, cycle, in_flight[i],
                          slot_claimed[index]);
      for (int s = 0; s < SOURCES; s++) begin
        if (pending_size[s] > 0 && pending_item[s][pending_head[s]] == in_flight[i]) begin
          void'(pending_pop(s));
          owed[s]++;
        end
      end
    end
  endfunction

  function automatic void arrive(int source, logic [143:0] word, int first, int last, bit certain);
    // near a drain point that changes the source, a drop may count as late, unexpected or not at all
    if (core_edge <= drain_fuzzy_until[source]) begin
      certain = 0;
      count_add(LATE, source, 0);
      count_add(UNEXP, source, 0);
    end
    if (trace) $display("[%0t] trace %0d: source %0d word %h window %0d..%0d joined %0d owed %0d pending %0d head %0d",
                        $realtime, core_edge, source, word[15:0], first, last, joined[source], owed[source],
                        pending_size[source], pending_size[source] > 0 ? pending_item[source][pending_head[source]] : -1);
    if (!joined[source]) begin
      // a disabled lane's clock is gated, so its words are never captured
      if (source < LANES && !applied_enables[source] && certain) return;
      count_add(UNEXP, source, certain);
      return;
    end
    if (owed[source] > 0) begin
      owed[source]--;
      count_add(LATE, source, certain);
      return;
    end
    if (pending_size[source] > 0) begin
      int index;
      index = pending_pop(source) % RING;
      slot_claimed[index][source] = 1;
      slot_word[index][source] = word;
      slot_first[index][source] = first;
      slot_last[index][source] = last;
      slot_ambiguous[index][source] = slot_release[index] <= last;
      if (!certain) slot_any[index][source] = 1;
      return;
    end
    count_add(UNEXP, source, certain);
    unexpected_until[source] = last;
  endfunction

  function automatic void arrivals(int cycle);
    for (int t = 0; t < 2; t++) begin
      if (table_sent[t] && table_edge[t] == cycle) begin
        if (table_counted(cycle) >= 0) arrive(4 + t, table_word[t], cycle, cycle, 1);
        table_sent[t] = 0;
      end
    end
    for (int n = 0; n < LANES; n++) begin
      while (lane_size[n] > 0 && lane_item[n][lane_head[n]].first <= cycle) begin
        lane_word_t entry;
        entry = lane_pop(n);
        if (entry.first < cycle) mismatch("testbench: lane word reached the model late");
        arrive(n, entry.word, entry.first, entry.last, lane_certain(n, entry.time_ps));
      end
    end
  endfunction

  // Result timing as a receiver sees it: a result before its key's cycle is early, after it late
  int results_out = 0;
  int results_early = 0;
  int results_late = 0;
  logic [23:0] overdue_keys [$];

  function automatic void note_result_timing(logic [23:0] key);
    foreach (overdue_keys[i]) begin
      if (overdue_keys[i] === key) begin
        results_late++;
        overdue_keys.delete(i);
        return;
      end
    end
    foreach (in_flight[i]) begin
      if (slot_key[in_flight[i] % RING] === key) begin
        results_early++;
        return;
      end
    end
  endfunction

  function automatic void note_overdue(logic [23:0] key);
    overdue_keys.push_back(key);
    if (overdue_keys.size() > 64) void'(overdue_keys.pop_front());
  endfunction

  // Every SRAM is read once for each released key, at the edge READ_AHEAD before its result,
  // at the next row of the ring, and never at another edge. A core reset leaves a few edges open.
  int read_seq = -1;
  int read_row = 0;
  int reads_checked = 0;
  bit reads_required = 0;

  function automatic void check_macro_reads(int cycle);
    int seq;
    int fall;
    if (!leq_tb_reads::present) return;
    seq = -1;
    foreach (in_flight[i]) begin
      int index;
      index = in_flight[i] % RING;
      if (slot_result[index] == cycle + READ_AHEAD) seq = in_flight[i];
      if (slot_result[index] >= cycle + READ_AHEAD) break;
    end
    fall = core_fall_ps >= 0 ? edge_floor(core_fall_ps) : -1000;
    if (cycle >= fall - 1 && cycle <= fall + 8) begin
      read_seq = -1;
    end else if (seq < 0 && leq_tb_reads::count != 0) begin
      mismatch($sformatf("%0d macro reads with no key due for release", leq_tb_reads::count));
    end else if (seq >= 0 && leq_tb_reads::count != SRAMS) begin
      mismatch($sformatf("%0d macro reads for key %06x, expected one of each of the %0d SRAMs",
                         leq_tb_reads::count, slot_key[seq % RING], SRAMS));
    end else if (leq_tb_reads::rows_differ) begin
      mismatch($sformatf("macros read different rows for key %06x", slot_key[seq % RING]));
    end else if (seq >= 0) begin
      if (read_seq >= 0 && seq == read_seq + 1 && int'(leq_tb_reads::first_row) != (read_row + 1) % SLOTS)
        mismatch($sformatf("key %06x read from row %0d after row %0d", slot_key[seq % RING],
                           leq_tb_reads::first_row, read_row));
      read_seq = seq;
      read_row = int'(leq_tb_reads::first_row);
      reads_checked++;
    end
    leq_tb_reads::count = 0;
    leq_tb_reads::rows_differ = 0;
  endfunction

  // Allowed outcomes of one source: bit 0 hit, 1 perr, 2 miss
  function automatic logic [2:0] allowed_outcomes(int index, int source);
    logic [2:0] claimed;
    claimed = '0;
    if (slot_claimed[index][source])
      claimed = word_good(slot_word[index][source]) ? 3'b001 : 3'b010;
    if (!slot_joined[index][source]) return 3'b100;
    if (slot_any[index][source]) return claimed | 3'b100;
    if (!slot_claimed[index][source]) return 3'b100;
    if (slot_ambiguous[index][source]) return claimed | 3'b100;
    return claimed;
  endfunction

  function automatic void check_result(int cycle);
    bit expected;
    int index;
    logic [127:0] data;
    bit found;
    expected = in_flight.size() > 0 && slot_result[in_flight[0] % RING] == cycle;
    if (in_flight.size() > 0 && slot_result[in_flight[0] % RING] < cycle) begin
      mismatch($sformatf("testbench: result of key %06x passed unchecked", slot_key[in_flight[0] % RING]));
      void'(in_flight.pop_front());
    end
    if (res_valid === 1'b1) results_out++;
    if (!expected) begin
      if (res_valid === 1'b1) note_result_timing(res_key);
      if (res_valid !== 1'b0)
        mismatch($sformatf("result with no key due: res_valid %b key %06x", res_valid, res_key));
      else if (res_key !== '0 || res_data !== '0 || res_hit !== '0 || res_perr !== '0 || res_miss !== '0)
        mismatch($sformatf("res_* not 0 without res_valid: key %h hit %h perr %h miss %h data %h",
                           res_key, res_hit, res_perr, res_miss, res_data));
      return;
    end
    index = in_flight.pop_front() % RING;
    results_checked++;
    if (res_valid !== 1'b1) begin
      note_overdue(slot_key[index]);
      mismatch($sformatf("no result for key %06x accepted at edge %0d (L %0d)", slot_key[index],
                         slot_accept[index], slot_latency[index]));
      return;
    end
    if (res_key !== slot_key[index]) begin
      note_overdue(slot_key[index]);
      note_result_timing(res_key);
      mismatch($sformatf("res_key %h, expected %06x", res_key, slot_key[index]));
    end
    data = '0;
    found = 0;
    for (int s = 0; s < SOURCES; s++) begin
      logic [2:0] seen;
      logic [2:0] allowed;
      seen = {res_miss[s], res_perr[s], res_hit[s]};
      if (!slot_mask[index][s]) begin
        if (seen !== 3'b000)
          mismatch($sformatf("key %06x: source %0d not named but hit/perr/miss %b%b%b", slot_key[index], s,
                             res_hit[s], res_perr[s], res_miss[s]));
        continue;
      end
      allowed = allowed_outcomes(index, s);
      if (!(seen === 3'b001 || seen === 3'b010 || seen === 3'b100) || (seen & allowed) == '0) begin
        mismatch($sformatf("key %06x (edge %0d, L %0d): source %0d hit %b perr %b miss %b, allowed %s%s%s",
                           slot_key[index], slot_accept[index], slot_latency[index], s, res_hit[s], res_perr[s],
                           res_miss[s], allowed[0] ? "hit " : "", allowed[1] ? "perr " : "", allowed[2] ? "miss" : ""));
        continue;
      end
      outcome_count[seen[2] ? 2 : seen[1] ? 1 : 0]++;
      if (slot_claimed[index][s] && slot_ambiguous[index][s] && slot_joined[index][s] && !slot_any[index][s]) begin
        if (seen[2]) window_misses++;
        else window_hits++;
      end
      if (seen[2]) begin
        count_add(MISS, s, 1);
        if (slot_claimed[index][s] && slot_ambiguous[index][s] && slot_joined[index][s] && !slot_any[index][s])
          count_add(LATE, s, 1);
      end else begin
        int low;
        int high;
        if (seen[1]) count_add(PERR, s, 1);
        high = slot_release[index] - slot_first[index][s];
        low = slot_release[index] - slot_last[index][s];
        if (low < 1) low = 1;
        if (low < slack_low[s]) slack_low[s] = low;
        if (high < slack_high[s]) slack_high[s] = high;
        if (seen[0] && !found) begin
          found = 1;
          data = slot_word[index][s][127:0];
        end
      end
    end
    if (res_data !== data)
      mismatch($sformatf("key %06x: res_data %h, expected %h", slot_key[index], res_data, data));
  endfunction

  // ---------------------------------------------------------------------
  // Resets, as the model sees them

  function automatic void note_core_fall(longint time_ps);
    int fall;
    fall = edge_floor(time_ps);
    if (trace) $display("[%0t] trace: core reset falls at %0d ps, in cycle %0d", $realtime, time_ps, fall);
    core_fall_ps = time_ps;
    core_rise_ps = -1;
    core_low = 1;
    core_hold_from = fall + 2;
    core_clear_at = fall + 2;
    core_drain_at = -1;
    add_rule(fall, fall + 1, 2);
  endfunction

  function automatic void note_core_rise(longint time_ps);
    int rise;
    rise = edge_floor(time_ps);
    core_rise_ps = time_ps;
    core_low = 0;
    core_drain_at = rise + RESET_WAIT + 1;
    add_rule(rise + RESET_WAIT + 1, rise + RESET_WAIT + WAIT_LATE, 2);
  endfunction

  function automatic void core_clear();
    in_flight.delete();
    for (int s = 0; s < SOURCES; s++) begin
      pending_clear(s);
      owed[s] = 0;
    end
    for (int n = 0; n < LANES; n++) begin
      lane_size[n] = 0;
      lane_drops[n] = 0;
    end
    clear_counters();
    change_pending = 0;

    // the core runs on its reset settings until RESET_WAIT ends, with every lane out
    applied_latency = LATENCY_DEFAULT;
    applied_enables = SRC_EN_DEFAULT;
    for (int s = 0; s < SOURCES; s++) joined[s] = s >= LANES;
    for (int n = 0; n < LANES; n++) lane_out[n] = 1;
  endfunction

  function automatic void note_cfg_fall(longint time_ps);
    int fall;
    fall = edge_floor(time_ps);
    if (trace) $display("[%0t] trace: cfg reset falls at %0d ps, in cycle %0d; registers %0d %h, applied %0d %h, pending %0d",
                        $realtime, time_ps, fall, reg_latency, reg_src_en, applied_latency, applied_enables,
                        change_pending);
    cfg_low = 1;
    cfg_fall_edge = fall;
    reg_latency = LATENCY_DEFAULT;
    reg_src_en = SRC_EN_DEFAULT;
    if (reg_latency != applied_latency || reg_src_en != applied_enables || change_pending) begin
      if (!change_pending) begin
        change_pending = 1;
        change_cycle = fall;
      end
      cfg_open_ready = 1;
    end
  endfunction

  function automatic void note_cfg_rise(longint time_ps);
    cfg_low = 0;
    cfg_rise_edge = edge_floor(time_ps);
    if (cfg_open_ready) begin
      add_rule(cfg_fall_edge, cfg_rise_edge + READY_MARGIN, 2);
      cfg_hold_until = cfg_rise_edge + READY_MARGIN;
    end
    cfg_open_ready = 0;
  endfunction

  function automatic void note_lane_fall(int lane, longint time_ps);
    int fall;
    fall = edge_floor(time_ps);
    if (trace) $display("[%0t] trace: lane %0d reset falls at %0d ps, in cycle %0d", $realtime, lane, time_ps, fall);
    lane_low[lane] = 1;
    lane_fall_ps[lane] = time_ps;
    lane_rise_ps[lane] = -1;
    lane_out[lane] = 1;

    // words already captured may still take their slot
    while (lane_size[lane] > 0 && lane_item[lane][lane_head[lane]].time_ps <= time_ps) begin
      lane_word_t entry;
      entry = lane_pop(lane);
      arrive(lane, entry.word, entry.first, entry.last, 0);
    end
    joined[lane] = 0;
    pending_clear(lane);
    owed[lane] = 0;
    foreach (in_flight[i]) begin
      int index;
      index = in_flight[i] % RING;
      if (!slot_mask[index][lane]) continue;
      if (slot_due[index] >= fall + 6) slot_joined[index][lane] = 0;
      else if (slot_due[index] >= fall - 1) slot_any[index][lane] = 1;
    end
    count_forget(lane);
    overflow_high[lane] = COUNTER_MAX;
    overflow_low[lane] = 0;
    lane_drops[lane] = 0;
  endfunction

  function automatic void note_lane_rise(int lane, longint time_ps);
    if (trace) $display("[%0t] trace: lane %0d reset rises at %0d ps", $realtime, lane, time_ps);
    lane_low[lane] = 0;
    lane_rise_ps[lane] = time_ps;
    lane_rise_cycle[lane] = edge_floor(time_ps);
  endfunction

  // ---------------------------------------------------------------------
  // Return planning and the memory models

  typedef struct {
    int seq;
    logic [143:0] word;
    longint target;
    bit latest;
    int kind;
  } return_t;

  // What the run exercised
  int sent_deadline = 0;
  longint deadline_margin = 1000000;
  int sent_latepoint = 0;
  longint latepoint_margin = 1000000;
  int outcome_count [3];
  int window_hits = 0;
  int window_misses = 0;
  localparam int RETURN_QUEUE = 1024;
  return_t return_item [SOURCES][RETURN_QUEUE];
  int return_head [SOURCES];
  int return_size [SOURCES];

  function automatic void return_push(int source, return_t entry);
    if (return_size[source] >= RETURN_QUEUE) $fatal(1, "return queue overflow");
    return_item[source][(return_head[source] + return_size[source]) % RETURN_QUEUE] = entry;
    return_size[source]++;
  endfunction

  function automatic return_t return_pop(int source);
    return_t entry;
    entry = return_item[source][return_head[source]];
    return_head[source] = (return_head[source] + 1) % RETURN_QUEUE;
    return_size[source]--;
    return entry;
  endfunction
  longint queue_tail [SOURCES];

  // Traffic settings, changed by the tests
  bit traffic_on = 0;
  int offer_percent = 100;
  int mask_style = 0;
  logic [5:0] mask_allow = 6'h3F;
  bit answer_disabled = 1;
  // RET_MAX binds only across drain points and resets; phases without them may go past it
  bit beyond_ret_max = 0;
  int mix_deadline = 0;
  int mix_latepoint = 0;
  int mix_late = 0;
  int mix_window = 0;
  int mix_parity = 0;
  int mix_missing = 0;
  int late_max = 200;
  int delay_base [SOURCES];
  int delay_jitter = 3;
  bit hold_keys = 0;
  int block_until [SOURCES];
  int last_named [SOURCES];

  localparam int MASK_WORKLOAD = 0;
  localparam int MASK_RANDOM = 1;
  localparam int MASK_SPARSE = 2;
  localparam int MASK_DIRECTED = 3;

  typedef struct {
    logic [23:0] key;
    logic [5:0] mask;
    logic [5:0][3:0] kind;
    logic [5:0][15:0] param;
    logic [5:0][15:0] bad;
  } directed_t;
  directed_t directed [$];

  // Offer for the next edge
  bit offer_valid = 0;
  logic [23:0] offer_key;
  logic [5:0] offer_mask;
  int offer_latency;
  bit ready_before = 0;

  function automatic longint lane_deadline(int accept, int latency);
    return edge_ps(accept + latency - RELEASE_DEPTH - 8);
  endfunction

  function automatic longint lane_latepoint(int accept, int latency);
    return edge_ps(accept + latency - RELEASE_DEPTH - 2);
  endfunction

  // Queue one return; false when it could not reach the pins within RET_MAX
  function automatic bit plan_return(int source, int seq, int accept, int latency, int kind, int param,
                                     logic [15:0] bad);
    return_t entry;
    longint rclk_ps;
    longint earliest;
    longint estimate;
    entry.seq = seq;
    entry.word = make_word(random128(), bad);
    entry.latest = 0;
    entry.kind = kind;
    if (kind == RET_MIX) begin
      int draw;
      draw = random_range(0, 99);
      if (draw < mix_missing) kind = RET_MISSING;
      else if (draw < mix_missing + mix_deadline) kind = RET_DEADLINE;
      else if (draw < mix_missing + mix_deadline + mix_latepoint) kind = RET_LATEPOINT;
      else if (draw < mix_missing + mix_deadline + mix_latepoint + mix_late) begin
        kind = RET_LATE;
        param = random_range(1, late_max);
      end else if (draw < mix_missing + mix_deadline + mix_latepoint + mix_late + mix_window) kind = RET_WINDOW;
      else begin
        kind = RET_DELAY;
        param = delay_base[source] + random_range(0, delay_jitter);
        if (param > latency - 18) param = random_range(2, latency > 20 ? latency - 18 : 2);
      end
      if (chance(mix_parity)) entry.word = make_word(entry.word[127:0], 16'(1) << random_range(0, 15));
    end
    entry.kind = kind;
    if (kind == RET_MISSING) return 1;
    if (source >= LANES) begin
      case (kind)
        RET_DELAY, RET_PAIR: entry.target = accept + (param < 2 ? 2 : param);
        RET_DEADLINE: entry.target = accept + latency - RELEASE_DEPTH - 1;
        RET_LATEPOINT, RET_WINDOW: entry.target = accept + latency - RELEASE_DEPTH;
        default: entry.target = accept + latency - RELEASE_DEPTH - 1 + param;
      endcase
      if (entry.target < accept + 2) entry.target = accept + 2;
      if (kind == RET_PAIR) begin
        return_t earlier;
        earlier = entry;
        earlier.seq = -1;
        earlier.word = make_word(random128(), '0);
        earlier.target = accept + 1;
        return_push(source, earlier);
      end
      estimate = entry.target;
      if (queue_tail[source] + 1 > estimate) estimate = queue_tail[source] + 1;
      if (estimate > accept + RET_MAX - 4 && !beyond_ret_max) return 0;
      queue_tail[source] = estimate;
    end else begin
      rclk_ps = longint'(lane_period_ps[source]);
      earliest = edge_ps(accept + 2);
      case (kind)
        RET_DELAY: entry.target = edge_ps(accept + (param < 2 ? 2 : param));
        RET_DEADLINE: begin
          entry.target = lane_deadline(accept, latency);
          entry.latest = 1;
          if (entry.target < earliest + rclk_ps) begin
            entry.target = earliest;
            entry.latest = 0;
          end
        end
        RET_LATEPOINT: entry.target = lane_latepoint(accept, latency);
        RET_WINDOW: entry.target = lane_deadline(accept, latency) +
                                   longint'(random_range(1, int'(lane_latepoint(accept, latency) -
                                                                 lane_deadline(accept, latency)) - 1));
        default: entry.target = lane_latepoint(accept, latency) + (longint'(param - 1) * period_fs) / 1000;
      endcase
      if (entry.target < earliest) entry.target = earliest;
      estimate = entry.target + rclk_ps;
      if (queue_tail[source] + 2 * rclk_ps > estimate) estimate = queue_tail[source] + 2 * rclk_ps;
      if (estimate > edge_ps(accept + RET_MAX - 4) && !beyond_ret_max) return 0;
      queue_tail[source] = estimate;
    end
    return_push(source, entry);
    return 1;
  endfunction

  // Unexpected word: queued behind any return still owed
  function automatic void plan_unexpected(int source, int after_cycles);
    return_t entry;
    entry.seq = -1;
    entry.word = make_word(random128(), '0);
    entry.latest = 0;
    entry.kind = RET_DELAY;
    if (source >= LANES) entry.target = core_edge + after_cycles;
    else entry.target = edge_ps(core_edge + after_cycles);
    return_push(source, entry);
    block_until[source] = core_edge + after_cycles + 400;
  endfunction

  function automatic logic [5:0] choose_mask(int seq);
    logic [5:0] mask;
    case (mask_style)
      MASK_WORKLOAD: mask = seq[0] ? 6'b111010 : 6'b110101;
      MASK_SPARSE: begin
        mask = '0;
        for (int s = 0; s < SOURCES; s++) mask[s] = chance(20);
      end
      default: begin
        mask = 6'(random32());
        if (chance(5)) mask = '0;
      end
    endcase
    return mask;
  endfunction

  // Pick the key for the next edge; called when req_ready is high
  function automatic void generate_key(int cycle);
    int accept;
    logic [5:0] mask;
    logic [5:0][3:0] kind;
    logic [5:0][15:0] param;
    logic [5:0][15:0] bad;
    logic [23:0] key;
    bit directed_key;
    accept = cycle + 1;
    offer_valid = 0;
    // a cfg reset raises its pending change at a time the specification leaves open
    if (hold_keys || core_low || core_hold_from >= 0 || cfg_open_ready || accept <= cfg_hold_until) return;
    if (change_pending && (accept > change_cycle + WRITE_GRACE || in_flight.size() == 0)) return;
    directed_key = 0;
    if (directed.size() > 0) begin
      directed_t entry;
      entry = directed.pop_front();
      key = entry.key;
      mask = entry.mask;
      kind = entry.kind;
      param = entry.param;
      bad = entry.bad;
      directed_key = 1;
    end else begin
      if (!traffic_on || mask_style == MASK_DIRECTED || !chance(offer_percent)) return;
      key = {8'(random32()), 16'(next_seq)};
      mask = choose_mask(next_seq) & mask_allow;
      for (int s = 0; s < SOURCES; s++) begin
        kind[s] = 4'(RET_MIX);
        param[s] = '0;
        bad[s] = '0;
        if (s < LANES && last_named[s] == next_seq - 1) mask[s] = 0;
        if (block_until[s] > cycle) mask[s] = 0;
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (!mask[s]) continue;
      if (!directed_key && !answer_disabled && !(joined[s] && applied_enables[s])) continue;
      if (!plan_return(s, next_seq, accept, applied_latency, int'(kind[s]), int'(param[s]), bad[s])) begin
        if (directed_key) mismatch("testbench: directed return beyond RET_MAX");
        mask[s] = 0;
      end
    end
    for (int s = 0; s < LANES; s++) if (mask[s]) last_named[s] = next_seq;
    offer_valid = 1;
    offer_key = key;
    offer_mask = mask;
    offer_latency = applied_latency;
  endfunction

  // Table ports: drive the word sampled at the next edge
  function automatic void drive_tables(int cycle);
    for (int t = 0; t < 2; t++) begin
      int source;
      source = 4 + t;
      if (return_size[source] > 0 && return_item[source][return_head[source]].target <= cycle + 1) begin
        return_t entry;
        entry = return_pop(source);
        tbl_valid[t] = 1;
        tbl_data[t] = entry.word;
        table_sent[t] = 1;
        table_word[t] = entry.word;
        table_edge[t] = cycle + 1;
      end else begin
        tbl_valid[t] = 0;
        tbl_data[t][127:0] = random128();
        tbl_data[t][143:128] = 16'(random32());
      end
    end
  endfunction

  // Lanes: each rclk edge decides the word that the following edge captures
  // A burst runs the lane clock faster than core_clk, with a word on every edge, to fill the
  // buffer. Its words are unexpected, and each is either counted in UNEXP or dropped into OVFL.
  int burst_edges [LANES];
  int burst_words [LANES];
  // words dropped at a full buffer since the lane's last reset, whose parity the overflow crossing holds
  int lane_drops [LANES];
  localparam int BURST_PERIOD_PS = 500;

  task automatic lane_process(int lane);
    longint rise;
    longint next;
    longint after;
    longint change;
    longint half;
    bit send;
    logic [143:0] word;
    wait (clocks_started);
    for (int m = 0; ; m++) begin
      if (burst_edges[lane] > 0) begin
        longint start;
        start = now_ps() + BURST_PERIOD_PS;
        for (int k = 0; k < burst_edges[lane]; k++) begin
          wait_until_ps(start + longint'(k) * BURST_PERIOD_PS);
          rclk[lane] = 1;
          wait_until_ps(start + longint'(k) * BURST_PERIOD_PS + BURST_PERIOD_PS / 4);
          random_stream = STREAM_LANE + lane;
          lane_rvalid[lane] = k < burst_edges[lane] - 1;
          lane_rdata[lane] = make_word(random128(), '0);
          random_stream = STREAM_TEST;
          if (k < burst_edges[lane] - 1) burst_words[lane]++;
          wait_until_ps(start + longint'(k) * BURST_PERIOD_PS + BURST_PERIOD_PS / 2);
          rclk[lane] = 0;
        end
        lane_start_ps[lane] += real'(now_ps() - lane_edge_ps(lane, m)) + lane_period_ps[lane];
        burst_edges[lane] = 0;
      end
      rise = lane_edge_ps(lane, m);
      next = lane_edge_ps(lane, m + 1);
      after = lane_edge_ps(lane, m + 2);
      wait_until_ps(rise);
      rclk[lane] = 1;
      send = 0;
      if (return_size[lane] > 0) begin
        return_t head;
        head = return_item[lane][return_head[lane]];
        if (head.latest) send = next > head.target || after > head.target;
        else send = next >= head.target;
      end
      if (send) begin
        return_t entry;
        lane_word_t note;
        entry = return_pop(lane);
        word = entry.word;
        if (entry.latest && next <= entry.target) begin
          sent_deadline++;
          if (entry.target - next < deadline_margin) deadline_margin = entry.target - next;
        end
        if (entry.kind == RET_LATEPOINT && next >= entry.target) begin
          sent_latepoint++;
          if (next - entry.target < latepoint_margin) latepoint_margin = next - entry.target;
        end
        note.time_ps = next;
        note.word = word;
        note.first = edge_floor(next) + 2;
        note.last = edge_ceil(next) + 7;
        if (model_running) lane_push(lane, note);
      end
      random_stream = STREAM_LANE + lane;
      if (!send) begin
        word[127:0] = random128();
        word[143:128] = 16'(random32());
      end
      change = rise + random_range(150, 900);
      random_stream = STREAM_TEST;
      half = rise + (next - rise) / 2;
      if (change < half) begin
        wait_until_ps(change);
        lane_rvalid[lane] = send;
        lane_rdata[lane] = word;
        wait_until_ps(half);
        rclk[lane] = 0;
      end else begin
        wait_until_ps(half);
        rclk[lane] = 0;
        wait_until_ps(change);
        lane_rvalid[lane] = send;
        lane_rdata[lane] = word;
      end
    end
  endtask

  initial begin
    for (int n = 0; n < LANES; n++) begin
      automatic int lane = n;
      fork
        lane_process(lane);
      join_none
    end
  end

  // Lane clock phase and drift as seen at the pins, from the edges outside bursts
  longint lane_first_ps [LANES];
  longint lane_last_ps [LANES];
  int lane_edges [LANES];
  int lane_burst_edges [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_lane_edges
    always @(posedge rclk[n]) begin
      if (burst_edges[n] > 0) begin
        lane_burst_edges[n]++;
      end else begin
        if (lane_edges[n] == 0) lane_first_ps[n] = now_ps();
        lane_last_ps[n] = now_ps();
        lane_edges[n]++;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Core cycle: check cycle k, then drive edge k+1

  int steady_keys = 0;
  int steady_results = 0;
  bit ready_seen_high = 0;
  int last_drain = -1;

  always @(negedge core_clk) begin
    if (model_running) core_cycle(core_edge);
  end

  function automatic void core_cycle(int cycle);
    int expect_ready;
    bit accepted;
    random_stream = STREAM_CORE;

    // settings writes taken by the AXI slave
    while (write_notes.size() > 0 && write_notes[0].edge_index <= cycle) begin
      write_note_t note;
      note = write_notes.pop_front();
      apply_write(note);
    end

    // reset steps
    if (core_drain_at >= 0 && cycle == core_drain_at) begin
      core_hold_from = -1;
      core_drain_at = -1;
      drain(cycle, 1);
    end
    if (change_pending && !core_low && core_hold_from < 0 && cycle >= change_cycle + WRITE_GRACE &&
        in_flight.size() == 0)
      drain(cycle, 0);

    // key accepted at this edge
    accepted = offer_valid && ready_before;
    if (accepted) begin
      if (offer_latency != applied_latency) mismatch("testbench: key planned with another latency");
      allocate(cycle, offer_key, offer_mask);
    end
    if (core_clear_at >= 0 && cycle == core_clear_at) begin
      core_clear();
      core_clear_at = -1;
    end

    check_macro_reads(cycle);
    release_slots(cycle);
    arrivals(cycle);
    check_result(cycle);

    // req_ready in this cycle
    if (trace && req_ready === 1'b1 && !ready_seen_high)
      $display("[%0t] trace %0d: req_ready rises; last drain %0d, last core reset release %0d", $realtime, cycle,
               last_drain, core_rise_ps >= 0 ? edge_floor(core_rise_ps) : -1);
    ready_seen_high = req_ready === 1'b1;
    expect_ready = ready_expect(cycle);
    if (expect_ready != 2 && req_ready !== 1'(expect_ready))
      mismatch($sformatf("req_ready %b, expected %0d", req_ready, expect_ready));
    if (cycle % 64 == 0) prune_rules(cycle);

    // next edge
    ready_before = req_ready === 1'b1 && expect_ready != 0;
    offer_valid = 0;
    if (ready_before) generate_key(cycle);
    if (offer_valid) begin
      req_valid = 1;
      req_key = offer_key;
      req_mask = offer_mask;
    end else if (traffic_on && req_ready === 1'b0) begin
      // offer a key that must not be taken
      req_valid = 1;
      req_key = 24'(random32());
      req_mask = 6'(random32());
    end else begin
      req_valid = 0;
      req_key = 24'(random32());
      req_mask = 6'(random32());
    end
    drive_tables(cycle);
    random_stream = STREAM_TEST;
  endfunction

  // Outputs change only at their clock's rising edge, whatever the inputs do in between
  initial begin : output_stability
    logic [171:0] core_outputs;
    logic [40:0] cfg_outputs;
    wait (model_running);
    forever begin
      int edge_index;
      @(posedge core_clk);
      edge_index = core_edge;
      wait_until_ps(edge_ps(edge_index) + (period_fs / 4000));
      core_outputs = {req_ready, res_valid, res_key, res_data, res_hit, res_perr, res_miss};
      cfg_outputs = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata,
                     axil_rresp};
      wait_until_ps(edge_ps(edge_index) + (3 * period_fs / 4000));
      if ({req_ready, res_valid, res_key, res_data, res_hit, res_perr, res_miss} !== core_outputs)
        mismatch("a core_clk output changed between rising edges");
      if (edge_index % 2 == 0) begin
        wait_until_ps(edge_ps(edge_index + 1) + (3 * period_fs / 4000));
        if ({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} !==
            {cfg_outputs[40:38], cfg_outputs[35:34]})
          mismatch("an AXI ready or valid changed between cfg_clk rising edges");
        if (axil_bvalid === 1'b1 && axil_bresp !== cfg_outputs[37:36])
          mismatch("bresp changed between cfg_clk rising edges");
        if (axil_rvalid === 1'b1 && {axil_rdata, axil_rresp} !== cfg_outputs[33:0])
          mismatch("rdata or rresp changed between cfg_clk rising edges");
      end
    end
  end

  // ---------------------------------------------------------------------
  // Register map

  function automatic bit address_mapped(logic [7:0] address);
    if (address[1:0] != 0) return 0;
    if (address <= 8'h08) return 1;
    if (address >= 8'h10 && address <= 8'h24) return 1;
    if (address >= 8'h40 && address <= 8'hAC) return 1;
    return 0;
  endfunction

  function automatic logic [1:0] write_response(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    if (!address_mapped(address)) return 2'd2;
    if (address == 8'h00 && strobe[0] && (data[6:0] < LATENCY_MIN || data[6:0] > LATENCY_MAX)) return 2'd2;
    return 2'd0;
  endfunction

  function automatic void apply_write(write_note_t note);
    bit lost;
    if (trace) $display("[%0t] trace %0d: write of %h to %h taken at edge %0d", $realtime, core_edge, note.data,
                        note.address, note.edge_index);
    if (write_response(note.address, note.data, note.strobe) != 0) return;
    lost = cfg_fall_edge >= 0 && note.edge_index >= cfg_fall_edge && (cfg_low || note.edge_index <= cfg_rise_edge);
    if (note.address == 8'h00 || note.address == 8'h04) begin
      // a second write close to the drain point may land before it or after it
      if (change_pending && in_flight.size() > 0 &&
          slot_result[in_flight[in_flight.size() - 1] % RING] <= note.edge_index + WRITE_GRACE)
        mismatch("testbench: settings write too close to a drain point");
      if (note.address == 8'h00 && note.strobe[0] && !lost) reg_latency = int'(note.data[6:0]);
      if (note.address == 8'h04 && note.strobe[0] && !lost) reg_src_en = note.data[5:0];
      if (lost) cfg_open_ready = 1;
      if (!change_pending) begin
        change_pending = 1;
        change_cycle = note.edge_index;
      end
      add_rule(note.edge_index, note.edge_index + WRITE_GRACE, 2);
    end else if (note.address >= 8'h40 && note.address < 8'hA0) begin
      int source;
      int kind;
      source = (int'(note.address) - 'h40) / 16;
      kind = (int'(note.address) % 16) / 4;
      count_low[kind][source] = 0;
      count_high[kind][source] = 0;
    end else if (note.address >= 8'hA0) begin
      overflow_low[(int'(note.address) - 'hA0) / 4] = 0;
      overflow_high[(int'(note.address) - 'hA0) / 4] = 0;
    end
  endfunction

  function automatic void check_status(logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] mask;
    int ready;
    expected = '0;
    expected[0] = change_pending;
    for (int n = 0; n < LANES; n++) expected[2 + n] = lane_out[n];
    expected[13:8] = applied_enables;
    expected[22:16] = 7'(applied_latency);
    mask = 32'hFFFF_FFFF;
    ready = ready_expect(core_edge);
    if (ready == 2) mask[1] = 0;
    else expected[1] = ready[0];
    for (int n = 0; n < LANES; n++) if (!reg_src_en[n] || !applied_enables[n]) mask[2 + n] = 0;
    if ((value & mask) !== (expected & mask))
      mismatch($sformatf("STATUS %h, expected %h under mask %h", value, expected, mask));
  endfunction

  function automatic void check_read(logic [7:0] address, logic [31:0] value, logic [1:0] response);
    logic [1:0] expected_response;
    expected_response = address_mapped(address) ? 2'd0 : 2'd2;
    if (response !== expected_response) begin
      mismatch($sformatf("read of %h: response %0d, expected %0d", address, response, expected_response));
      return;
    end
    if (expected_response != 0) return;
    if (address == 8'h00) begin
      if (value !== 32'(reg_latency)) mismatch($sformatf("LATENCY reads %h, expected %0d", value, reg_latency));
    end else if (address == 8'h04) begin
      if (value !== 32'(reg_src_en)) mismatch($sformatf("SRC_EN reads %h, expected %h", value, reg_src_en));
    end else if (address == 8'h08) begin
      check_status(value);
    end else if (address >= 8'h10 && address <= 8'h24) begin
      int source;
      source = (int'(address) - 'h10) / 4;
      if (value[31:8] !== '0 || int'(value[7:0]) < slack_low[source] || int'(value[7:0]) > slack_high[source])
        mismatch($sformatf("SLACK[%0d] reads %h, expected %0d..%0d", source, value, slack_low[source],
                           slack_high[source]));
      slack_low[source] = SLACK_NONE;
      slack_high[source] = SLACK_NONE;
    end else if (address >= 8'h40 && address < 8'hA0) begin
      int source;
      int kind;
      source = (int'(address) - 'h40) / 16;
      kind = (int'(address) % 16) / 4;
      if (value[31:16] !== '0 || int'(value[15:0]) < count_low[kind][source] ||
          int'(value[15:0]) > count_high[kind][source])
        mismatch($sformatf("%s[%0d] reads %0d, expected %0d..%0d",
                           kind == PERR ? "PERR" : kind == LATE ? "LATE" : kind == MISS ? "MISS" : "UNEXP",
                           source, value, count_low[kind][source], count_high[kind][source]));
      count_low[kind][source] = int'(value[15:0]);
      count_high[kind][source] = int'(value[15:0]);
    end else begin
      int lane;
      lane = (int'(address) - 'hA0) / 4;
      if (value[31:16] !== '0 || int'(value[15:0]) < overflow_low[lane] || int'(value[15:0]) > overflow_high[lane])
        mismatch($sformatf("OVFL[%0d] reads %0d, expected %0d..%0d", lane, value, overflow_low[lane],
                           overflow_high[lane]));
      overflow_low[lane] = int'(value[15:0]);
      overflow_high[lane] = int'(value[15:0]);
    end
  endfunction

  // ---------------------------------------------------------------------
  // AXI4-Lite master, reset with cfg_rst_n

  bit axi_stress = 0;
  int axi_address_edges = 0;

  task automatic cfg_tick();
    @(negedge core_clk);
    while ((core_edge + 1) % 2 != 0) @(negedge core_clk);
  endtask

  function automatic void axi_idle();
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_rready = 0;
  endfunction

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_wait, input int data_wait, input int response_wait,
                           output logic [1:0] response, output bit completed);
    bit address_taken;
    bit data_taken;
    bit done;
    int tick;
    int both_tick;
    address_taken = 0;
    data_taken = 0;
    done = 0;
    tick = 0;
    both_tick = -1;
    completed = 0;
    response = 2'bxx;
    while (!done) begin
      cfg_tick();
      if (cfg_rst_n !== 1'b1 && !axi_stress) begin
        axi_idle();
        return;
      end
      random_stream = STREAM_AXI;
      axil_awvalid = !address_taken && tick >= address_wait;
      axil_awaddr = axil_awvalid ? address : 8'(random32());
      axil_wvalid = !data_taken && tick >= data_wait;
      axil_wdata = axil_wvalid ? data : random32();
      axil_wstrb = axil_wvalid ? strobe : 4'(random32());
      random_stream = STREAM_TEST;
      axil_bready = both_tick >= 0 && tick >= both_tick + response_wait;
      if (axil_bready && axil_bvalid === 1'b1) begin
        response = axil_bresp;
        done = 1;
      end
      if (axil_awvalid && axil_awready === 1'b1) begin
        address_taken = 1;
        axi_address_edges = cfg_high_edges + 1;
      end
      if (axil_wvalid && axil_wready === 1'b1) data_taken = 1;
      if (address_taken && data_taken && both_tick < 0) begin
        write_note_t note;
        both_tick = tick + 1;
        note.edge_index = core_edge + 1;
        note.address = address;
        note.data = data;
        note.strobe = strobe;
        write_notes.push_back(note);
        write_taken_edge = note.edge_index;
      end
      tick++;
      if (tick > 400) begin
        mismatch($sformatf("AXI write to %h never completed", address));
        axi_idle();
        return;
      end
    end
    completed = 1;
  endtask

  // The first response is held back for a while; the slave must take the second request only
  // after it. Writes go to counters, which any write clears, so the model follows without care.
  task automatic axi_overlap(bit write, logic [7:0] first, logic [7:0] second, int hold);
    int taken;
    int answered;
    int tick;
    int first_taken_tick;
    bit [1:0] address_done;
    bit [1:0] data_done;
    taken = 0;
    answered = 0;
    tick = 0;
    first_taken_tick = -1;
    address_done = '0;
    data_done = '0;
    while (answered < 2) begin
      int current;
      cfg_tick();
      if (cfg_rst_n !== 1'b1) begin
        axi_idle();
        return;
      end
      current = address_done[0] && (!write || data_done[0]) ? 1 : 0;
      if (write) begin
        axil_awvalid = !address_done[current];
        axil_awaddr = current ? second : first;
        axil_wvalid = !data_done[current];
        axil_wdata = 32'h0;
        axil_wstrb = 4'hF;
        axil_bready = first_taken_tick >= 0 && (answered > 0 || tick >= first_taken_tick + hold);
        if (axil_bready && axil_bvalid === 1'b1) begin
          if (axil_bresp !== 2'd0) mismatch("counter clear refused");
          answered++;
        end
        if (axil_awvalid && axil_awready === 1'b1) address_done[current] = 1;
        if (axil_wvalid && axil_wready === 1'b1) data_done[current] = 1;
        if (address_done[current] && data_done[current] && taken == current) begin
          write_note_t note;
          note.edge_index = core_edge + 1;
          note.address = current ? second : first;
          note.data = '0;
          note.strobe = 4'hF;
          write_notes.push_back(note);
          taken++;
          if (current == 0) first_taken_tick = tick + 1;
        end
      end else begin
        axil_arvalid = !address_done[current];
        axil_araddr = current ? second : first;
        axil_rready = first_taken_tick >= 0 && (answered > 0 || tick >= first_taken_tick + hold);
        if (axil_rready && axil_rvalid === 1'b1) begin
          check_read(answered == 0 ? first : second, axil_rdata, axil_rresp);
          answered++;
        end
        if (axil_arvalid && axil_arready === 1'b1) begin
          address_done[current] = 1;
          if (current == 0) first_taken_tick = tick + 1;
        end
      end
      tick++;
      if (tick > 400) begin
        mismatch("overlapping AXI transfers never completed");
        axi_idle();
        return;
      end
    end

    // let the last response complete at the coming edge
    cfg_tick();
    axi_idle();
  endtask

  task automatic axi_read(input logic [7:0] address, input int address_wait, input int response_wait,
                          output logic [31:0] data, output logic [1:0] response, output bit completed);
    bit taken;
    bit done;
    int tick;
    int taken_tick;
    taken = 0;
    done = 0;
    tick = 0;
    taken_tick = -1;
    completed = 0;
    data = 'x;
    response = 2'bxx;
    while (!done) begin
      cfg_tick();
      if (cfg_rst_n !== 1'b1 && !axi_stress) begin
        axi_idle();
        return;
      end
      random_stream = STREAM_AXI;
      axil_arvalid = !taken && tick >= address_wait;
      axil_araddr = axil_arvalid ? address : 8'(random32());
      random_stream = STREAM_TEST;
      axil_rready = taken_tick >= 0 && tick >= taken_tick + response_wait;
      if (axil_rready && axil_rvalid === 1'b1) begin
        data = axil_rdata;
        response = axil_rresp;
        done = 1;
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        taken = 1;
        taken_tick = tick + 1;
      end
      tick++;
      if (tick > 400) begin
        mismatch($sformatf("AXI read of %h never completed", address));
        axi_idle();
        return;
      end
    end
    completed = 1;
  endtask

  // One process runs every AXI transfer, so that its code exists once
  typedef struct {
    bit write;
    bit overlap;
    logic [7:0] second_address;
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_wait;
    int data_wait;
    int response_wait;
    bit stress;
  } axi_request_t;
  axi_request_t axi_requests [$];
  int axi_started = 0;
  int axi_finished = 0;
  logic [31:0] axi_data;
  logic [1:0] axi_response;
  bit axi_completed;

  initial begin : axi_agent
    axi_request_t request;
    forever begin
      wait (axi_started > axi_finished);
      request = axi_requests.pop_front();
      axi_stress = request.stress;
      if (request.overlap)
        axi_overlap(request.write, request.address, request.second_address, request.response_wait);
      else if (request.write)
        axi_write(request.address, request.data, request.strobe, request.address_wait, request.data_wait,
                  request.response_wait, axi_response, axi_completed);
      else
        axi_read(request.address, request.address_wait, request.response_wait, axi_data, axi_response,
                 axi_completed);
      axi_stress = 0;
      if (trace) $display("[%0t] trace %0d: AXI %s %h data %h response %0d", $realtime, core_edge,
                          request.write ? "write" : "read", request.address, request.write ? request.data : axi_data,
                          axi_response);
      axi_finished++;
    end
  end

  function automatic int axi_start(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                   int address_wait, int data_wait, int response_wait, bit stress = 0);
    axi_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_wait = address_wait;
    request.data_wait = data_wait;
    request.response_wait = response_wait;
    request.stress = stress;
    request.overlap = 0;
    request.second_address = '0;
    axi_requests.push_back(request);
    axi_started++;
    return axi_started;
  endfunction

  // Test steps act a quarter period after the falling edge, so that the core loop, which runs
  // at the falling edge, sees them in the same cycle in every simulator
  task automatic off_edge();
    wait_until_ps(edge_ps(core_edge) + (3 * period_fs / 4000));
  endtask

  // Two transfers of one kind, the second offered while the first waits for its response
  function automatic int axi_start_overlap(bit write, logic [7:0] first, logic [7:0] second, int hold);
    axi_request_t request;
    request.write = write;
    request.overlap = 1;
    request.address = first;
    request.second_address = second;
    request.data = '0;
    request.strobe = 4'hF;
    request.address_wait = 0;
    request.data_wait = 0;
    request.response_wait = hold;
    request.stress = 0;
    axi_requests.push_back(request);
    axi_started++;
    return axi_started;
  endfunction

  task automatic axi_wait(int ticket);
    wait (axi_finished >= ticket);
    off_edge();
  endtask

  // AXI checks at every cfg_clk edge: handshakes only with a request, no transfer in reset
  int writes_open = 0;
  int address_open = 0;
  int data_open = 0;
  int reads_open = 0;
  bit bvalid_before = 0;
  bit rvalid_before = 0;
  logic [1:0] bresp_before;
  logic [31:0] rdata_before;
  logic [1:0] rresp_before;
  int cfg_low_edges = 0;
  int cfg_high_edges = 100;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      if (cfg_high_edges > 0) cfg_low_edges = 0;
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_high_edges++;
    end
    if (model_running) axi_monitor();
    if (cfg_rst_n === 1'b1 && cfg_high_edges > 8) cfg_low_edges = 0;
  end

  function automatic void axi_monitor();
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit read_taken;
    bit read_data_taken;
    bit in_reset;
    address_taken = axil_awvalid === 1'b1 && axil_awready === 1'b1;
    data_taken = axil_wvalid === 1'b1 && axil_wready === 1'b1;
    response_taken = axil_bvalid === 1'b1 && axil_bready === 1'b1;
    read_taken = axil_arvalid === 1'b1 && axil_arready === 1'b1;
    read_data_taken = axil_rvalid === 1'b1 && axil_rready === 1'b1;

    // no transfer while the logic behind the port is in reset: ready flops clear one cfg cycle
    // before the logic behind them
    in_reset = cfg_low_edges >= 3 && (cfg_rst_n === 1'b0 || cfg_high_edges <= 3);
    if (in_reset && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0 ||
                     ((axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) && (cfg_low_edges >= 4 || cfg_rst_n !== 1'b0))))
      mismatch($sformatf("AXI port active in cfg reset (%0d cfg edges low, %0d high): awready %b wready %b arready %b bvalid %b rvalid %b",
                         cfg_low_edges, cfg_high_edges, axil_awready, axil_wready, axil_arready, axil_bvalid,
                         axil_rvalid));
    if (cfg_rst_n === 1'b0) begin
      writes_open = 0;
      address_open = 0;
      data_open = 0;
      reads_open = 0;
      bvalid_before = 0;
      rvalid_before = 0;
      return;
    end

    // responses only for requests, held until taken
    if (axil_bvalid === 1'b1 && writes_open == 0) mismatch("bvalid with no write outstanding");
    if (axil_rvalid === 1'b1 && reads_open == 0) mismatch("rvalid with no read outstanding");
    if (bvalid_before && (axil_bvalid !== 1'b1 || axil_bresp !== bresp_before))
      mismatch("bvalid or bresp changed before bready");
    if (rvalid_before && (axil_rvalid !== 1'b1 || axil_rdata !== rdata_before || axil_rresp !== rresp_before))
      mismatch("rvalid, rdata or rresp changed before rready");
    bvalid_before = axil_bvalid === 1'b1 && !response_taken;
    rvalid_before = axil_rvalid === 1'b1 && !read_data_taken;
    bresp_before = axil_bresp;
    rdata_before = axil_rdata;
    rresp_before = axil_rresp;
    if (response_taken) writes_open--;
    if (read_data_taken) reads_open--;

    // one write and one read outstanding at most
    if (address_taken && writes_open + address_open > 0)
      mismatch("a write address taken while a write is outstanding");
    if (data_taken && writes_open + data_open > 0) mismatch("write data taken while a write is outstanding");
    if (read_taken && reads_open > 0) mismatch("a read address taken while a read is outstanding");
    address_open += int'(address_taken);
    data_open += int'(data_taken);
    if (address_open > 0 && data_open > 0) begin
      address_open--;
      data_open--;
      writes_open++;
    end
    if (read_taken) reads_open++;
  endfunction

  // ---------------------------------------------------------------------
  // Resets as the tests drive them. Every edge of a reset pin lands off the
  // core_clk edges, so that the cycle it falls in is well defined.

  function automatic int random_phase();
    int half;
    int full;
    half = int'(period_fs / 2000);
    full = int'(period_fs / 1000);
    return chance(50) ? random_range(20, half - 20) : random_range(half + 20, full - 10);
  endfunction

  function automatic longint cycles_ps(int cycles);
    return (longint'(cycles) * period_fs + 999) / 1000;
  endfunction

  localparam int RESET_CORE = 0;
  localparam int RESET_CFG = 1;
  localparam int RESET_LANE = 2;
  localparam int RESET_ALL = 3;

  // One process drives every reset pulse
  typedef struct {
    int kind;
    int lane;
    int length;
    int phase_ps;
  } reset_request_t;
  reset_request_t reset_requests [$];
  int reset_started = 0;
  int reset_finished = 0;

  initial begin : reset_agent
    reset_request_t request;
    longint fall;
    longint rise;
    forever begin
      wait (reset_started > reset_finished);
      request = reset_requests.pop_front();
      fall = edge_ps(core_edge + 1) + request.phase_ps;
      rise = fall + cycles_ps(request.length);
      wait_until_ps(fall);
      if (request.kind == RESET_CORE || request.kind == RESET_ALL) begin
        core_rst_n = 0;
        note_core_fall(fall);
      end
      if (request.kind == RESET_CFG || request.kind == RESET_ALL) begin
        cfg_rst_n = 0;
        note_cfg_fall(fall);
      end
      for (int n = 0; n < LANES; n++) begin
        if (request.kind == RESET_ALL || (request.kind == RESET_LANE && request.lane == n)) begin
          lane_rst_n[n] = 0;
          note_lane_fall(n, fall);
        end
      end
      wait_until_ps(rise);
      if (request.kind == RESET_CORE || request.kind == RESET_ALL) begin
        core_rst_n = 1;
        note_core_rise(rise);
      end
      if (request.kind == RESET_CFG || request.kind == RESET_ALL) begin
        cfg_rst_n = 1;
        note_cfg_rise(rise);
      end
      for (int n = 0; n < LANES; n++) begin
        if (request.kind == RESET_ALL || (request.kind == RESET_LANE && request.lane == n)) begin
          lane_rst_n[n] = 1;
          note_lane_rise(n, rise);
        end
      end
      reset_finished++;
    end
  end

  function automatic int reset_start(int kind, int lane, int length, int phase_ps);
    reset_request_t request;
    request.kind = kind;
    request.lane = lane;
    request.length = length;
    request.phase_ps = phase_ps;
    reset_requests.push_back(request);
    reset_started++;
    return reset_started;
  endfunction

  task automatic reset_wait(int ticket);
    wait (reset_finished >= ticket);
  endtask

  // Every reset low from 1 ns, released together after the minimum length
  task automatic power_up();
    clocks_started = 1;
    wait (core_edge == 4);
    @(negedge core_clk);
    note_core_fall(1000);
    note_cfg_fall(1000);
    for (int n = 0; n < LANES; n++) note_lane_fall(n, 1000);
    core_hold_from = core_edge;
    clear_counters();
    model_running = 1;
    all_resets_release(edge_ps(RESET_MIN + 1) + random_phase());
  endtask

  task automatic all_resets_release(longint rise);
    wait_until_ps(rise);
    core_rst_n = 1;
    cfg_rst_n = 1;
    lane_rst_n = '1;
    note_core_rise(rise);
    note_cfg_rise(rise);
    for (int n = 0; n < LANES; n++) note_lane_rise(n, rise);
  endtask

  int measure_from = -1;
  int measure_to = -1;

  // Test sequences, kept in a class so that each stays a routine of its own
  class test_sequence;

    task write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      int address_wait;
      int data_wait;
      int response_wait;
      address_wait = random_range(0, 2);
      data_wait = random_range(0, 2);
      response_wait = random_range(0, 2);
      axi_wait(axi_start(1, address, data, strobe, address_wait, data_wait, response_wait));
      if (axi_completed && axi_response !== write_response(address, data, strobe))
        mismatch($sformatf("write of %h to %h: response %0d, expected %0d", data, address, axi_response,
                           write_response(address, data, strobe)));
    endtask

    task read_register(logic [7:0] address, output logic [31:0] value);
      int address_wait;
      int response_wait;
      address_wait = random_range(0, 2);
      response_wait = random_range(0, 2);
      axi_wait(axi_start(0, address, '0, '0, address_wait, 0, response_wait));
      value = axi_data;
      if (axi_completed) check_read(address, axi_data, axi_response);
    endtask

    task check_register(logic [7:0] address);
      logic [31:0] ignored;
      read_register(address, ignored);
    endtask

    // Read every register and compare with the model
    task check_registers();
      check_register(8'h00);
      check_register(8'h04);
      check_register(8'h08);
      for (int s = 0; s < SOURCES; s++) check_register(8'(8'h10 + 4 * s));
      for (int s = 0; s < SOURCES; s++)
        for (int kind = 0; kind < 4; kind++) check_register(8'(8'h40 + 16 * s + 4 * kind));
      for (int n = 0; n < LANES; n++) check_register(8'(8'hA0 + 4 * n));
    endtask

    task core_reset(int length, int phase_ps);
      reset_wait(reset_start(RESET_CORE, 0, length, phase_ps));
    endtask

    task cfg_reset(int length, int phase_ps);
      reset_wait(reset_start(RESET_CFG, 0, length, phase_ps));
    endtask

    task lane_reset(int lane, int length, int phase_ps);
      reset_wait(reset_start(RESET_LANE, lane, length, phase_ps));
    endtask

    task all_resets(int length, int phase_ps);
      reset_wait(reset_start(RESET_ALL, 0, length, phase_ps));
    endtask

    // ---------------------------------------------------------------------
    // Test steps

    task cycles(int count);
      repeat (count) @(negedge core_clk);
      off_edge();
    endtask

    function bit returns_waiting();
      for (int s = 0; s < SOURCES; s++) if (return_size[s] > 0) return 1;
      for (int n = 0; n < LANES; n++) if (lane_size[n] > 0) return 1;
      return table_sent[0] || table_sent[1];
    endfunction

    task wait_quiet(int extra = 24);
      int waited;
      traffic_on = 0;
      waited = 0;
      while ((directed.size() > 0 || in_flight.size() > 0 || returns_waiting()) && waited < 20000) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 20000) mismatch("testbench: traffic never drained");
      cycles(extra);
    endtask

    // Wait until no change is pending and req_ready is expected and seen high
    task settle(int limit = 2000);
      int waited;
      waited = 0;
      while ((change_pending || core_low || core_drain_at >= 0 || core_hold_from >= 0 ||
              ready_expect(core_edge) != 1 || req_ready !== 1'b1) && waited < limit) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= limit) mismatch("req_ready never came back after a settings change or reset");
      off_edge();
    endtask

    task apply_settings(int latency, logic [5:0] enables);
      write_register(8'h00, 32'(latency));
      write_register(8'h04, 32'(enables));
      settle();
    endtask

    function void set_mix(int deadline, int latepoint, int late, int window, int parity, int missing);
      mix_deadline = deadline;
      mix_latepoint = latepoint;
      mix_late = late;
      mix_window = window;
      mix_parity = parity;
      mix_missing = missing;
    endfunction

    function void set_delays(int lane_least, int lane_most, int table_least, int table_most);
      for (int s = 0; s < SOURCES; s++)
        delay_base[s] = s < LANES ? random_range(lane_least, lane_most) : random_range(table_least, table_most);
    endfunction

    function void push_key(logic [5:0] mask, int kind, int param, logic [15:0] bad = '0);
      directed_t entry;
      entry.key = {8'(random32()), 16'(next_seq + directed.size())};
      entry.mask = mask;
      for (int s = 0; s < SOURCES; s++) begin
        entry.kind[s] = 4'(kind);
        entry.param[s] = 16'(param);
        entry.bad[s] = bad;
      end
      directed.push_back(entry);
    endfunction

    function void push_key_each(logic [5:0] mask, logic [5:0][3:0] kind, logic [5:0][15:0] param,
                                          logic [5:0][15:0] bad);
      directed_t entry;
      entry.key = {8'(random32()), 16'(next_seq + directed.size())};
      entry.mask = mask;
      entry.kind = kind;
      entry.param = param;
      entry.bad = bad;
      directed.push_back(entry);
    endfunction

    task run_traffic(int count);
      traffic_on = 1;
      cycles(count);
    endtask

    // Force a drain point so that lanes whose reset has ended rejoin
    task rejoin();
      int waited;
      cycles(LANE_MARGIN + 4);
      write_register(8'h04, 32'(reg_src_en));
      waited = 0;
      while (change_pending && waited < 2000) begin
        cycles(1);
        waited++;
      end
      // read STATUS inside the join wait
      cycles(60);
      check_register(8'h08);
      settle();
    endtask

    // Read STATUS while a change waits for keys still in flight
    task check_pending_status();
      if (change_pending && in_flight.size() > 0 &&
          slot_result[in_flight[in_flight.size() - 1] % RING] > core_edge + 40)
        check_register(8'h08);
    endtask

    // ---------------------------------------------------------------------
    // Tests


    // Sustained traffic: one key in and one result out per cycle
    task test_workload(int window);
      real rate;
      int lowest;
      progress("sustained workload, L 64, every lane named by every second key");
      mask_style = MASK_WORKLOAD;
      set_mix(0, 0, 0, 0, 0, 0);
      set_delays(3, 30, 2, 40);
      delay_jitter = 2;
      traffic_on = 1;
      cycles(applied_latency + 16);
      measure_from = core_edge + 2;
      measure_to = measure_from + window - 1;
      cycles(window + 4);
      lowest = steady_keys < steady_results ? steady_keys : steady_results;
      rate = real'(lowest) / real'(window) * 1000.0 / period_ns;
      progress($sformatf("%0d keys and %0d results in %0d cycles", steady_keys, steady_results, window));
      $display("FIGURE mkeys_per_s %0.3f", rate);
      if (lowest < window) mismatch($sformatf("throughput %0d of %0d cycles", lowest, window));
      wait_quiet();
      check_registers();
    endtask

    // Lane returns on both sides of the window at drifting rclk phases
    task test_drift(int segment);
      int latencies [5] = '{64, 22, 120, 40, 90};
      foreach (latencies[i]) begin
        progress($sformatf("drift, L %0d: returns at the deadline, the late point and in the window", latencies[i]));
        apply_settings(latencies[i], 6'h3F);
        mask_style = MASK_RANDOM;
        set_mix(10, 5, 2, 6, 4, 0);
        late_max = 40;
        offer_percent = 80;
        set_delays(2, latencies[i] > 30 ? latencies[i] - 24 : 4, 2, latencies[i] - 10);
        run_traffic(segment);
        wait_quiet();
        check_registers();
      end
    endtask

    // Back-to-back keys at both ends of the latency range, late returns, slack
    task test_latency(int segment);
      int latencies [2] = '{16, 120};
      foreach (latencies[i]) begin
        progress($sformatf("back-to-back keys at L %0d", latencies[i]));
        apply_settings(latencies[i], 6'h3F);
        mask_style = MASK_RANDOM;
        offer_percent = 100;
        set_mix(10, 10, 0, 5, 5, 0);
        set_delays(2, latencies[i] > 30 ? latencies[i] - 24 : 3, 2, latencies[i] - 10);
        run_traffic(segment);
        wait_quiet();
        check_registers();
        progress($sformatf("returns 1 to 200 cycles late at L %0d", latencies[i]));
        set_mix(0, 5, 40, 0, 0, 0);
        late_max = 200;
        offer_percent = 60;
        beyond_ret_max = 1;
        run_traffic(segment);
        wait_quiet();
        beyond_ret_max = 0;
        check_registers();
        offer_percent = 100;
      end

      progress("every latency from 16 to 120, table returns on both sides of the deadline");
      for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++) begin
        write_register(8'h00, 32'(latency));
        settle();
        push_key(6'h30, RET_DEADLINE, 0);
        push_key(6'h30, RET_LATEPOINT, 0);
        push_key(6'h11 << (latency % 2), RET_DELAY, 2);
        cycles(4);
      end
      wait_quiet();
      check_registers();

      progress("arrival slack against known arrival times");
      apply_settings(48, 6'h3F);
      check_registers();
      for (int delay = 2; delay <= 41; delay += 3) begin
        logic [5:0][3:0] kind;
        logic [5:0][15:0] param;
        logic [5:0][15:0] bad;
        for (int s = 0; s < SOURCES; s++) begin
          kind[s] = 4'(RET_DELAY);
          param[s] = 16'(s < LANES ? delay / 2 + 2 : delay);
          bad[s] = (delay % 4 == 1 && s == 5) ? 16'h0100 : 16'h0;
        end
        push_key_each(6'h3F, kind, param, bad);
        push_key_each(6'h30, kind, param, bad);
      end
      wait_quiet();
      check_registers();
      for (int s = 0; s < SOURCES; s++) check_register(8'(8'h10 + 4 * s));

      progress("latency writes while keys are in flight");
      mask_style = MASK_RANDOM;
      set_mix(5, 5, 5, 0, 0, 0);
      set_delays(2, 10, 2, 12);
      traffic_on = 1;
      for (int i = 0; i < 4; i++) begin
        cycles(random_range(20, 60));
        write_register(8'h00, 32'(random_range(LATENCY_MIN + 16, LATENCY_MAX)));
        cycles(random_range(10, 40));
        settle();
      end
      wait_quiet();
      check_registers();
    endtask

    // Sparse masks, first key after reset not naming a source, two sources in a slot,
    // words with no slot, keys with no source, missing returns
    task test_sparse(int segment);
      logic [5:0][3:0] kind;
      logic [5:0][15:0] param;
      logic [5:0][15:0] bad;
      int length;
      progress("first keys after reset skip a source");
      for (int s = 0; s < SOURCES; s++) begin
        length = RESET_MIN + random_range(0, 4);
        core_reset(length, random_phase());
        settle();
        push_key(6'h3F & ~(6'(1) << s) & 6'(random32()), RET_DELAY, 6);
        push_key(6'(1) << s | 6'h20, RET_DELAY, 4);
        push_key(6'(1) << s, RET_DELAY, 3);
        wait_quiet();
        check_registers();
      end

      progress("sparse masks");
      mask_style = MASK_SPARSE;
      set_mix(10, 10, 10, 0, 10, 0);
      late_max = 60;
      set_delays(2, 30, 2, 40);
      run_traffic(segment);
      wait_quiet();
      check_registers();

      progress("two sources writing one slot in one cycle, and keys naming no source");
      for (int i = 0; i < 8; i++) begin
        for (int s = 0; s < SOURCES; s++) begin
          kind[s] = 4'(RET_DELAY);
          param[s] = 16'(8 + i);
          bad[s] = '0;
        end
        push_key_each(6'h30, kind, param, bad);
        push_key_each(6'h00, kind, param, bad);
        push_key_each(6'h03 << (2 * (i % 2)), kind, param, bad);
        push_key_each(6'h11 << (i % 2), kind, param, bad);
      end
      wait_quiet();
      check_registers();

      progress("returns with no slot");
      for (int s = 0; s < SOURCES; s++) plan_unexpected(s, 4 + s);
      wait_quiet();
      for (int s = 0; s < SOURCES; s++) block_until[s] = -1;
      check_registers();

      // Rounds of seven keys step the first key of a round through all 128 slots, so one of them
      // takes the last slot of the ring while both table ports have nothing pending. The second
      // key's table 0 word fails parity, so that its result shows table 1's data.
      progress("table ports idle at every slot of the ring, then named again before their first return");
      for (int round = 0; round < SLOTS; round++) begin
        for (int s = 0; s < SOURCES; s++) begin
          kind[s] = 4'(RET_DELAY);
          param[s] = 16'(4);
          bad[s] = '0;
        end
        push_key_each(6'h30, kind, param, bad);
        bad[4] = 16'(1) << (round % 16);
        push_key_each(6'h30, kind, param, bad);
        push_key(6'h00, RET_DELAY, 2);
        push_key(6'(1) << (round % LANES), RET_DELAY, 6);
        push_key(6'h00, RET_DELAY, 2);
        push_key(6'h00, RET_DELAY, 2);
        push_key(6'h00, RET_DELAY, 2);
      end
      wait_quiet();

      progress("missing returns, then a lane reset and a table disable to realign");
      mask_style = MASK_RANDOM;
      set_mix(0, 0, 0, 0, 0, 8);
      set_delays(2, 20, 2, 30);
      run_traffic(segment / 2);
      wait_quiet();
      check_registers();
      for (int n = 0; n < LANES; n++) lane_reset(n, RESET_MIN, random_phase());
      cycles(LANE_MARGIN + 4);
      apply_settings(applied_latency, 6'h0F);
      apply_settings(applied_latency, 6'h3F);
      set_mix(0, 0, 0, 0, 0, 0);
      run_traffic(segment / 2);
      wait_quiet();
      check_registers();
    endtask

    // Each reset alone and together in mid-traffic, then the first key after it
    task test_resets(int segment);
      for (int step = 0; step < 14; step++) begin
        int kind;
        int length;
        kind = step % 7;
        length = step < 7 ? RESET_MIN : RESET_MIN + random_range(1, 60);
        mask_style = MASK_RANDOM;
        set_mix(5, 5, 5, 0, 3, 0);
        late_max = 30;
        set_delays(10, 40, 10, 60);
        if (kind == 1) apply_settings(random_range(30, 100), 6'h3F);
        traffic_on = 1;
        cycles(segment);
        case (kind)
          0: begin
            progress($sformatf("core reset of %0d cycles in mid-traffic", length));
            core_reset(length, random_phase());
          end
          1: begin
            progress($sformatf("cfg reset of %0d cycles in mid-traffic, defaults differ from the applied settings",
                               length));
            cfg_reset(length, random_phase());
          end
          6: begin
            progress($sformatf("every reset together for %0d cycles in mid-traffic", length));
            all_resets(length, random_phase());
          end
          default: begin
            progress($sformatf("lane %0d reset of %0d cycles in mid-traffic", kind - 2, length));
            lane_reset(kind - 2, length, random_phase());
            cycles(segment / 2);
            check_register(8'h08);
            rejoin();
          end
        endcase
        cycles(segment);
        settle();
        cycles(segment);
        wait_quiet();
        check_registers();
      end
    endtask

    // Resets in every phase of a handshake and of each transfer between clocks
    task test_handshake();

      progress("cfg reset in each phase of an AXI write and read");
      for (int phase = 0; phase < 8; phase++) begin
        int ticket;
        ticket = axi_start(1, 8'h00, 32'(40 + phase), 4'hF, phase % 3, (phase / 3) % 3, phase % 2);
        cycles(2 * phase + 1);
        cfg_reset(RESET_MIN, random_phase());
        axi_wait(ticket);
        if (axi_completed && axi_response !== 2'd0) mismatch("LATENCY write refused");
        settle();
        check_register(8'h00);
        check_register(8'h08);
        ticket = axi_start(0, 8'h04, '0, '0, phase % 2, 0, phase % 3);
        cycles(2 * phase + 1);
        cfg_reset(RESET_MIN, random_phase());
        axi_wait(ticket);
        settle();
      end

      progress("AXI requests held through a cfg reset, taken in the first ready cycle after it");
      for (int i = 0; i < 2; i++) begin
        int ticket;
        int reset_ticket;
        reset_ticket = reset_start(RESET_CFG, 0, RESET_MIN, random_phase());
        cycles(8);
        ticket = axi_start(1, 8'h00, 32'(70 + i), 4'hF, 0, 0, 0, 1);
        reset_wait(reset_ticket);
        axi_wait(ticket);
        if (!axi_completed || axi_response !== 2'd0) mismatch("write held through cfg reset was not taken");
        if (axi_address_edges > 6)
          mismatch($sformatf("write held through cfg reset taken %0d cfg edges after it", axi_address_edges));
        check_register(8'h00);
        settle();
      end
      apply_settings(LATENCY_DEFAULT, 6'h3F);

      progress("core reset in each phase of the intake handshake");
      mask_style = MASK_RANDOM;
      set_mix(0, 0, 0, 0, 0, 0);
      set_delays(2, 20, 2, 30);
      for (int phase = 0; phase < 4; phase++) begin
        traffic_on = 1;
        cycles(random_range(20, 80));
        core_reset(RESET_MIN, (phase * int'(period_fs / 1000)) / 4 + 20);
        settle();
        cycles(10);
      end
      wait_quiet();
      check_registers();

      progress("table words on every edge across a core reset");
    for (int i = 0; i < 3; i++) begin
      int length;
      length = RESET_MIN + 10 * i;
      for (int d = 1; d < length + 16; d++) begin
        plan_unexpected(4, d);
        plan_unexpected(5, d);
      end
      core_reset(length, random_phase());
      wait_quiet();
      settle();
      check_registers();
      for (int s = 0; s < SOURCES; s++) block_until[s] = -1;
    end

    progress("lane reset and core reset in each cycle of a lane word crossing");
      for (int offset = 0; offset < 10; offset++) begin
        int lane;
        longint captured;
        lane = offset % LANES;
        push_key(6'(1) << lane, RET_DELAY, 4);
        wait (lane_size[lane] > 0);
        captured = lane_item[lane][lane_head[lane]].time_ps;
        wait_until_ps(captured + cycles_ps(offset));
        if (offset % 3 == 2) begin
          core_reset(RESET_MIN, random_phase());
          settle();
        end else begin
          lane_reset(lane, RESET_MIN, random_phase());
          wait_quiet();
          rejoin();
        end
        push_key(6'(1) << lane | 6'h10, RET_DELAY, 3);
        wait_quiet();
      end
      check_registers();

      progress("core and cfg reset in each cycle of a settings transfer into the core");
      for (int offset = 0; offset < 6; offset++) begin
        write_register(8'h00, 32'(offset % 2 ? 30 : 90));
        cycles(offset);
        if (offset % 2) core_reset(RESET_MIN, random_phase());
        else cfg_reset(RESET_MIN, random_phase());
        settle();
        check_register(8'h08);
        push_key(6'h3F, RET_DELAY, 5);
        wait_quiet();
      end
      apply_settings(LATENCY_DEFAULT, 6'h3F);

      progress("every reset together at the minimum length in mid-traffic");
      traffic_on = 1;
      cycles(random_range(100, 200));
      all_resets(RESET_MIN, random_phase());
      settle();
      cycles(200);
      wait_quiet();
      check_registers();
    endtask

    // Cases at drain points and resets
    task test_drain();
      int length;
      progress("late return in flight across a drain point: L 16, returns 30 cycles after the key");
      apply_settings(16, 6'h3F);
      push_key(6'h31, RET_DELAY, 30);
      cycles(2);
      write_register(8'h00, 32'(64));
      push_key(6'h31, RET_DELAY, 12);
      push_key(6'h31, RET_DELAY, 12);
      wait_quiet();
      check_registers();

      progress("returns written in their slot's due cycle");
      for (int i = 0; i < 12; i++) push_key(i % 2 ? 6'h30 : 6'h33 << (i % 4 == 0 ? 0 : 2), RET_LATEPOINT, 0);
      for (int i = 0; i < 12; i++) push_key(6'h3F, i % 2 ? RET_DEADLINE : RET_LATEPOINT, 0);
      wait_quiet();
      check_registers();

      progress("lane reset asserted just before a core edge during traffic");
      mask_style = MASK_RANDOM;
      set_mix(5, 5, 0, 0, 0, 0);
      set_delays(2, 30, 2, 30);
      traffic_on = 1;
      for (int n = 0; n < LANES; n++) begin
        cycles(random_range(40, 100));
        lane_reset(n, RESET_MIN, int'(period_fs / 1000) - 5);
        cycles(random_range(20, 60));
        rejoin();
      end
      wait_quiet();
      check_registers();

      progress("lane reset while the lane is disabled, then enabled");
      for (int n = 0; n < LANES; n++) begin
        apply_settings(64, 6'h3F & ~(6'(1) << n));
        traffic_on = 1;
        cycles(100);
        length = RESET_MIN + random_range(0, 10);
        lane_reset(n, length, random_phase());
        cycles(100);
        check_register(8'h08);
        apply_settings(64, 6'h3F);
        cycles(100);
        wait_quiet();
        check_registers();
      end

      progress("keys right after a drain point that enables a lane, returns 2 cycles after them");
      for (int n = 0; n < LANES; n++) begin
        apply_settings(64, 6'h3F & ~(6'(1) << n));
        write_register(8'h04, 32'(6'h3F));
        for (int i = 0; i < 6; i++) push_key(6'(1) << n | 6'h10, RET_DELAY, 2);
        settle();
        wait_quiet();
      end
      check_registers();

      progress("enable and latency writes while keys are in flight");
      mask_style = MASK_RANDOM;
      set_mix(5, 5, 5, 0, 2, 0);
      late_max = 30;
      set_delays(2, 12, 2, 16);
      traffic_on = 1;
      for (int i = 0; i < 6; i++) begin
        cycles(random_range(20, 80));
        if (i % 2) write_register(8'h04, 32'(random32() | 32'h1));
        else write_register(8'h00, 32'(random_range(LATENCY_MIN + 30, LATENCY_MAX)));
        check_pending_status();
        cycles(i == 2 || i == 3 ? 2 : random_range(4, 30));
        if (change_pending && in_flight.size() > 0 &&
            slot_result[in_flight[in_flight.size() - 1] % RING] > core_edge + 24) begin
          if (i == 3) write_register(8'h04, 32'(random32()));
          if (i == 2) write_register(8'h00, 32'(random_range(LATENCY_MIN, LATENCY_MAX)));
        end
        settle(3000);
        check_register(8'h08);
      end
      wait_quiet();
      apply_settings(64, 6'h3F);
      check_registers();
    endtask

    // Clear each MISS counter in the middle of a run of releases that all count in it. Events
    // from the clear's own cycle on are counted after the clear, so the counter must then hold
    // only those, however much it held before.
    task miss_clear_runs();
      localparam int RUN = 16;
      apply_settings(16, 6'h3F);
      for (int step = 0; step <= SOURCES; step++) begin
        int first;
        int source;
        int clear_edge;
        int low;
        int high;

        // send a run of keys whose returns all come late; the first run only fills the counters
        first = next_seq;
        for (int i = 0; i < RUN; i++) push_key(6'h3F, RET_LATE, 4);
        wait_key(first);
        if (step == 0) begin
          wait_quiet(4);
          continue;
        end

        // aim the clear at the middle of the run's releases
        source = step - 1;
        while (core_edge < slot_result[first % RING] + RUN / 2 - 5) cycles(1);
        axi_wait(axi_start(1, 8'(8'h48 + 16 * source), random32(), 4'(random32()), 0, 0, 0));
        if (!axi_completed || axi_response !== 2'd0) mismatch($sformatf("MISS[%0d] clear refused", source));

        // the write takes effect one cfg_clk cycle after both halves are taken, and clears one core edge later
        clear_edge = write_taken_edge + 3;
        wait_quiet(4);

        // a release counts from its due cycle to its result cycle, so the count is a range
        low = 0;
        high = 0;
        for (int i = 0; i < RUN; i++) begin
          if (slot_due[(first + i) % RING] >= clear_edge - 1) low++;
          if (slot_result[(first + i) % RING] >= clear_edge - 1) high++;
        end
        progress($sformatf("MISS[%0d] cleared at edge %0d, inside a run of releases from edge %0d: %0d to %0d after it",
                           source, clear_edge, slot_due[first % RING], low, high));
        if (low < 1 || high > RUN - 1) mismatch("testbench: the counter clear missed the run of releases");
        count_low[MISS][source] = low;
        count_high[MISS][source] = high;
        check_register(8'(8'h48 + 16 * source));
      end
    endtask

    // Run a burst on one lane and check that every word went to UNEXP or OVFL
    task lane_burst(int n, int edges);
      logic [31:0] unexpected;
      logic [31:0] dropped;
      burst_words[n] = 0;
      burst_edges[n] = edges;
      while (burst_edges[n] != 0) cycles(1);
      cycles(40);
      axi_wait(axi_start(0, 8'(8'h4C + 16 * n), '0, '0, 0, 0, 0));
      unexpected = axi_data;
      axi_wait(axi_start(0, 8'(8'hA0 + 4 * n), '0, '0, 0, 0, 0));
      dropped = axi_data;
      if (int'(unexpected) - count_low[UNEXP][n] + int'(dropped) - overflow_low[n] != burst_words[n] ||
          int'(dropped) <= overflow_low[n])
        mismatch($sformatf("lane %0d burst of %0d words: UNEXP %0d to %0d, OVFL %0d to %0d", n, burst_words[n],
                           count_low[UNEXP][n], unexpected, overflow_low[n], dropped));
      progress($sformatf("lane %0d: %0d words, %0d counted unexpected, %0d dropped at a full buffer", n,
                         burst_words[n], int'(unexpected) - count_low[UNEXP][n], int'(dropped) - overflow_low[n]));
      lane_drops[n] += int'(dropped) - overflow_low[n];
      count_low[UNEXP][n] = int'(unexpected);
      count_high[UNEXP][n] = int'(unexpected);
      overflow_low[n] = int'(dropped);
      overflow_high[n] = int'(dropped);
    endtask

    // Bring a lane's drops since its last reset to an odd number, so that its overflow
    // crossing is left high when the next reset comes
    task lane_drops_odd(int n);
      for (int i = 0; i < 8 && lane_drops[n] % 2 == 0; i++) lane_burst(n, 40 + i);
      if (lane_drops[n] % 2 == 0) mismatch($sformatf("testbench: no odd drop count on lane %0d", n));
    endtask

    // Register map, responses, strobes, clears and disabled sources
    task test_registers();
      logic [7:0] unmapped [10] = '{8'h0C, 8'h28, 8'h3C, 8'hB0, 8'hFC, 8'hF0, 8'h01, 8'h06, 8'h4A, 8'hA3};
      int bad_latency [5] = '{0, 15, 121, 127, 8};
      int latency;

      progress("reset values");
      check_registers();

      progress("unmapped addresses and LATENCY out of range");
      foreach (unmapped[i]) begin
        check_register(unmapped[i]);
        write_register(unmapped[i], random32());
      end
      foreach (bad_latency[i]) write_register(8'h00, 32'(bad_latency[i]));
      check_register(8'h00);
      check_register(8'h08);

      progress("write strobes, and address and data in either order");
      write_register(8'h00, 32'h0000_0020, 4'b1110);
      settle();
      check_register(8'h00);
      write_register(8'h00, 32'h21, 4'b0001);
      settle();
      check_register(8'h00);
      for (int order = 0; order < 6; order++) begin
        axi_wait(axi_start(1, 8'h04, 32'h3F, 4'hF, order % 3, 2 - order % 3, order));
        if (!axi_completed || axi_response !== 2'd0) mismatch("SRC_EN write refused");
        axi_wait(axi_start(0, 8'h00, '0, '0, order % 2, 0, order));
        if (axi_completed) check_read(8'h00, axi_data, axi_response);
        settle();
      end
      progress("a second request offered while the first waits for its response");
      for (int hold = 0; hold < 6; hold++) begin
        axi_wait(axi_start_overlap(1, 8'(8'h40 + 4 * hold), 8'(8'h44 + 4 * hold), hold));
        axi_wait(axi_start_overlap(0, 8'h00, hold % 2 ? 8'h08 : 8'h04, hold));
      end
      write_register(8'h08, 32'hFFFF_FFFF);
      write_register(8'h10, 32'h0);
      check_register(8'h08);
      apply_settings(64, 6'h3F);

      progress("counters count events and clear on a write");
      mask_style = MASK_RANDOM;
      set_mix(10, 10, 10, 5, 20, 0);
      late_max = 40;
      set_delays(2, 30, 2, 40);
      run_traffic(600);
      wait_quiet();
      for (int s = 0; s < SOURCES; s++) plan_unexpected(s, 3);
      wait_quiet();
      for (int s = 0; s < SOURCES; s++) block_until[s] = -1;
      for (int round = 0; round < 3; round++) begin
        logic [23:0] clear;
        clear = 24'(random32());
        check_registers();
        for (int n = 0; n < 24; n++) if (clear[n]) write_register(8'(8'h40 + 4 * n), random32());
        check_registers();
        run_traffic(200);
        wait_quiet();
      end

      progress("lane buffers overflow under a lane clock faster than the specification's");
      apply_settings(64, 6'h3F);
      check_registers();
      for (int n = 0; n < LANES; n++) lane_burst(n, 64);
      for (int n = 0; n < LANES; n++) if (n % 2 == 0) write_register(8'(8'hA0 + 4 * n), random32());
      check_registers();

      progress("overflow counts across lane and core resets, each after an odd number of drops");
      for (int i = 0; i < 3; i++) begin
        logic [31:0] counted;
        lane_drops_odd(0);
        read_register(8'hA0, counted);
        lane_reset(0, RESET_MIN, random_phase());
        rejoin();
        expect_register(8'hA0, int'(counted), "OVFL[0] after a lane reset");
        check_registers();
      end
      lane_drops_odd(0);
      core_reset(RESET_MIN, random_phase());
      settle();
      expect_register(8'hA0, 0, "OVFL[0] after a core reset");
      check_registers();
      lane_burst(0, 64);
      check_registers();

      progress("slack reads clear, writes do not");
      push_key(6'h3F, RET_DELAY, 9);
      wait_quiet();
      write_register(8'h10, 32'h0);
      write_register(8'h20, 32'h0);
      for (int s = 0; s < SOURCES; s++) check_register(8'(8'h10 + 4 * s));
      for (int s = 0; s < SOURCES; s++) check_register(8'(8'h10 + 4 * s));

      progress("SLACK read in the cycles around the release that forms a slack");
      for (int step = 0; step < 30; step++) begin
        int offset;
        int seq;
        int due;
        int slack;
        logic [31:0] first_value;
        logic [31:0] second_value;
        // a read clears on a cfg_clk edge, so both parities of the due cycle are needed
        offset = step % 15 - 6;
        latency = step < 15 ? 40 : 41;
        slack = latency - RELEASE_DEPTH - 10;
        if (step % 15 == 0) begin
          apply_settings(latency, 6'h3F);
          check_registers();
        end
        seq = next_seq;
        push_key(6'h10, RET_DELAY, 10);
        while (next_seq <= seq) cycles(1);
        due = slot_accept[seq % RING] + latency - RELEASE_DEPTH;
        while (core_edge < due + offset - 2) cycles(1);
        axi_wait(axi_start(0, 8'h20, '0, '0, 0, 0, 0));
        first_value = axi_data;
        wait_quiet();
        axi_wait(axi_start(0, 8'h20, '0, '0, 0, 0, 0));
        second_value = axi_data;
        if (!((first_value == 32'(slack) && second_value == 32'hFF) ||
              (first_value == 32'hFF && second_value == 32'(slack))))
          mismatch($sformatf("SLACK[4] read %0d cycles from the due cycle gives %h, then %h; expected %0d once",
                             offset, first_value, second_value, slack));
        slack_low[4] = SLACK_NONE;
        slack_high[4] = SLACK_NONE;
      end

      progress("MISS counters cleared in the middle of a run of releases");
      miss_clear_runs();

      progress("disabled sources miss and count their returns as unexpected");
      for (int i = 0; i < 3; i++) begin
        latency = random_range(20, 100);
        apply_settings(latency, 6'(random32()));
        check_register(8'h08);
        answer_disabled = 1;
        mask_style = MASK_RANDOM;
        set_mix(0, 0, 0, 0, 5, 0);
        run_traffic(400);
        wait_quiet();
        check_registers();
      end
      apply_settings(64, 6'h3F);
      check_registers();
    endtask

    // Directed protocol cases: returns meeting their release, slot reuse, lane resets
    // Read a register, which the scoreboard checks, and compare it with a stated value too
    task expect_register(logic [7:0] address, int value, string what);
      logic [31:0] seen;
      read_register(address, seen);
      if (seen !== 32'(value)) mismatch($sformatf("%s: register %h reads %0d, expected %0d", what, address, seen, value));
    endtask

    task clear_table_counters();
      for (int kind = 0; kind < 4; kind++) write_register(8'(8'h80 + 4 * kind), '0);
      check_register(8'h20);
    endtask

    task wait_key(int seq);
      while (next_seq <= seq) cycles(1);
    endtask

    // The cases that the model check of the slot protocol gives, on tbl0 at L 16
    task model_check_cases();
      int seq;
      logic [5:0][3:0] kind;
      logic [5:0][15:0] param;
      logic [5:0][15:0] bad;
      for (int s = 0; s < SOURCES; s++) begin
        kind[s] = 4'(RET_DELAY);
        param[s] = 16'(2);
        bad[s] = '0;
      end
      apply_settings(16, 6'h3F);

      progress("model check case: owed count kept at a drain point");
      clear_table_counters();
      push_key(6'h10, RET_MISSING, 0);
      wait_quiet();
      write_register(8'h04, 32'h3F);
      settle();
      kind[4] = 4'(RET_PAIR);
      push_key_each(6'h10, kind, param, bad);
      wait_quiet();
      expect_register(8'h84, 1, "LATE[4]");
      expect_register(8'h8C, 0, "UNEXP[4]");
      clear_table_counters();
      push_key(6'h10, RET_MISSING, 0);
      wait_quiet();
      write_register(8'h04, 32'h3F);
      settle();
      plan_unexpected(4, 3);
      wait_quiet();
      block_until[4] = -1;
      expect_register(8'h84, 1, "LATE[4]");
      expect_register(8'h8C, 0, "UNEXP[4]");

      progress("model check case: same-cycle cancel");
      clear_table_counters();
      push_key(6'h10, RET_LATEPOINT, 0);
      push_key(6'h00, RET_DELAY, 2);
      push_key(6'h00, RET_DELAY, 2);
      push_key(6'h10, RET_DELAY, 9);
      wait_quiet();
      expect_register(8'h84, 1, "LATE[4]");
      expect_register(8'h88, 1, "MISS[4]");

      progress("model check case: filled bits cleared at allocation");
      clear_table_counters();
      push_key(6'h10, RET_DEADLINE, 0);
      for (int i = 0; i < 127; i++) push_key(6'h00, RET_DELAY, 2);
      push_key(6'h10, RET_DELAY, 18);
      wait_quiet();
      expect_register(8'h84, 1, "LATE[4]");
      expect_register(8'h88, 1, "MISS[4]");

      progress("model check case: current pointer");
      clear_table_counters();
      for (int gap = 0; gap < 3; gap++) begin
        push_key(6'h10, RET_DELAY, 2);
        for (int i = 0; i < gap; i++) push_key(6'h00, RET_DELAY, 2);
        push_key(6'h10, RET_DELAY, 2);
        wait_quiet();
      end
      expect_register(8'h84, 0, "LATE[4]");
      expect_register(8'h8C, 0, "UNEXP[4]");

      progress("model check case: wait kept at a drain point");
      clear_table_counters();
      seq = next_seq;
      push_key(6'h10, RET_DELAY, 200);
      wait_key(seq);
      beyond_ret_max = 0;
      core_reset(RESET_MIN, random_phase());
      write_register(8'h04, 32'h1F);
      push_key(6'h10, RET_DELAY, 3);
      wait_quiet();
      expect_register(8'h8C, 1, "UNEXP[4]");
      expect_register(8'h84, 0, "LATE[4]");
      apply_settings(16, 6'h3F);
      check_registers();
    endtask

    task test_protocol();
      logic [5:0][3:0] kind;
      logic [5:0][15:0] param;
      logic [5:0][15:0] bad;
      for (int s = 0; s < SOURCES; s++) bad[s] = '0;
      model_check_cases();

      progress("a return meets its own release, the next key's return is in time");
      for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency += 26) begin
        apply_settings(latency, 6'h3F);
        for (int s = 0; s < SOURCES; s++) begin
          push_key(6'(1) << s, RET_LATEPOINT, 0);
          push_key(6'(1) << s, RET_DELAY, 2);
          push_key(6'(1) << s | 6'h10, RET_DEADLINE, 0);
          push_key(6'h00, RET_DELAY, 2);
          push_key(6'(1) << s, RET_DELAY, 3);
        end
        wait_quiet();
        check_registers();
      end

      progress("a return 200 cycles late while its slot is reused at L 120");
      apply_settings(120, 6'h3F);
      beyond_ret_max = 1;
      for (int i = 0; i < 200; i++) begin
        for (int s = 0; s < SOURCES; s++) begin
          kind[s] = 4'(RET_DELAY);
          param[s] = 16'(8);
        end
        if (i == 0) begin
          kind[4] = 4'(RET_LATE);
          param[4] = 16'(200);
          kind[2] = 4'(RET_LATE);
          param[2] = 16'(180);
        end
        push_key_each(i == 0 ? 6'h14 : (i % 4 == 0 ? 6'h14 : 6'h00), kind, param, bad);
      end
      wait_quiet();
      beyond_ret_max = 0;
      check_registers();

      progress("lane reset with returns owed and slots pending, then the first keys after the rejoin");
      apply_settings(40, 6'h3F);
      for (int n = 0; n < LANES; n++) begin
        for (int i = 0; i < 6; i++) push_key(6'(1) << n, i % 2 ? RET_LATE : RET_DELAY, i % 2 ? 20 : 4);
        cycles(30);
        lane_reset(n, RESET_MIN, random_phase());
        wait_quiet();
        rejoin();
        push_key(6'h10, RET_DELAY, 2);
        push_key(6'(1) << n, RET_DELAY, 2);
        push_key(6'(1) << n | 6'h20, RET_DEADLINE, 0);
        wait_quiet();
      end
      check_registers();

      progress("a missing return on one source beside another source's returns, realigned by a disable");
      for (int i = 0; i < 8; i++) begin
        for (int s = 0; s < SOURCES; s++) begin
          kind[s] = 4'(RET_DELAY);
          param[s] = 16'(3 + i);
        end
        if (i == 2) kind[5] = 4'(RET_MISSING);
        push_key_each(6'h30, kind, param, bad);
      end
      wait_quiet();
      check_registers();
      apply_settings(40, 6'h1F);
      apply_settings(40, 6'h3F);
      push_key(6'h30, RET_DELAY, 5);
      wait_quiet();
      check_registers();
    endtask

    // Everything at once, from a seed
    task test_random(int rounds, int segment);
      for (int round = 0; round < rounds; round++) begin
        int action;
        int length;
        int lane;
        mask_style = chance(30) ? MASK_SPARSE : MASK_RANDOM;
        mix_deadline = random_range(0, 15);
        mix_latepoint = random_range(0, 10);
        mix_late = random_range(0, 15);
        mix_window = random_range(0, 10);
        mix_parity = random_range(0, 10);
        mix_missing = 0;
        late_max = random_range(1, 200);
        offer_percent = random_range(40, 100);
        set_delays(2, 40, 2, 60);
        delay_jitter = random_range(0, 8);
        traffic_on = 1;
        cycles(segment);
        action = random_range(0, 5);
        progress($sformatf("round %0d, action %0d", round, action));
        case (action)
          0: begin
            length = RESET_MIN + random_range(0, 20);
            core_reset(length, random_phase());
          end
          1: begin
            length = RESET_MIN + random_range(0, 20);
            cfg_reset(length, random_phase());
          end
          2: begin
            lane = random_range(0, LANES - 1);
            length = RESET_MIN + random_range(0, 20);
            lane_reset(lane, length, random_phase());
            cycles(random_range(0, 50));
            rejoin();
          end
          3: write_register(8'h00, 32'(random_range(LATENCY_MIN, LATENCY_MAX)));
          4: write_register(8'h04, 32'(random32()));
          default: begin
            wait_quiet();
            check_registers();
          end
        endcase
        settle(3000);
      end
      wait_quiet();
      check_registers();
    endtask

  endclass

  // ---------------------------------------------------------------------
  // Run

  function automatic int planned_cycles(string name);
    case (name)
      "workload": return 12000;
      "drift": return 26000;
      "latency": return 22000;
      "sparse": return 12000;
      "resets": return 26000;
      "handshake": return 11000;
      "drain": return 11000;
      "registers": return 12000;
      "protocol": return 6000;
      default: return 19000;
    endcase
  endfunction

  // Measure the steady window of the workload
  always @(negedge core_clk) begin
    if (measure_from >= 0 && core_edge >= measure_from && core_edge <= measure_to) begin
      if (res_valid === 1'b1) steady_results++;
      if (offer_valid && ready_before) steady_keys++;
    end
  end

  function automatic void finish_run();
    real nominal;
    real least;
    bit measured;
    nominal = 2.0 * real'(period_fs) / 1000.0;
    least = 0.0;
    measured = 0;

    // report each lane's start phase against the cfg_clk edges and its drift in lane periods
    for (int n = 0; n < LANES; n++) begin
      longint offset;
      real drift;
      offset = (lane_first_ps[n] - core_origin_ps) % longint'(nominal);
      if (offset < 0) offset += longint'(nominal);
      if (lane_burst_edges[n] > 0 || lane_edges[n] < 2) begin
        $display("%s: lane %0d starts at phase %0d ps (%0.3f of a period), %0d edges, %0d in bursts, drift not measured",
                 test_name, n, offset, real'(offset) / nominal, lane_edges[n], lane_burst_edges[n]);
        continue;
      end
      drift = (real'(lane_last_ps[n] - lane_first_ps[n]) - real'(lane_edges[n] - 1) * nominal) / nominal;
      $display("%s: lane %0d starts at phase %0d ps (%0.3f of a period), drifts %0.3f periods over %0d edges",
               test_name, n, offset, real'(offset) / nominal, drift, lane_edges[n]);
      drift = drift < 0 ? -drift : drift;
      if (!measured || drift < least) least = drift;
      measured = 1;
    end
    $display("%s: seed %0d, %0d keys in, %0d results out, %0d early, %0d late, %0d missing",
             test_name, seed, keys_accepted, results_out, results_early, results_late, overdue_keys.size());
    if (leq_tb_reads::present) $display("%s: macro reads checked at %0d releases", test_name, reads_checked);
    else if (reads_required) mismatch("+macro_reads given, but the macro read monitor is not compiled in");
    if (measured)
      $display("[%0t] %s: %0d keys accepted, %0d results checked, least lane drift %0.2f periods, %0d mismatches",
               $realtime, test_name, keys_accepted, results_checked, least, mismatches);
    else
      $display("[%0t] %s: %0d keys accepted, %0d results checked, every lane ran bursts, %0d mismatches",
               $realtime, test_name, keys_accepted, results_checked, mismatches);
    $display("%s: source results %0d hit, %0d parity error, %0d missing; lane words in the window %0d hit, %0d late",
             test_name, outcome_count[0], outcome_count[1], outcome_count[2], window_hits, window_misses);
    $display("%s: %0d lane words at the deadline (closest %0d ps before it), %0d at the late point (closest %0d ps after it)",
             test_name, sent_deadline, deadline_margin, sent_latepoint, latepoint_margin);
    if (mismatches == 0 && results_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d mismatches, %0d results checked", test_name, mismatches, results_checked);
    $finish;
  endfunction

  initial begin : main
    test_sequence tests;
    real run_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    reads_required = $test$plusargs("macro_reads");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    period_fs = longint'(period_ns * 1.0e6);
    for (int stream = 0; stream < 8; stream++) begin
      random_states[stream] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03) ^
                              (64'(stream + 1) << 40);
      random_stream = stream;
      repeat (8) void'(random32());
    end
    random_stream = STREAM_TEST;
    run_cycles = planned_cycles(test_name);

    // lane clocks: random phase, a full period of drift over the run
    for (int n = 0; n < LANES; n++) begin
      real nominal;
      real drift;
      nominal = 2.0 * real'(period_fs) / 1000.0;
      drift = 2.4 / real'(run_cycles) * (random32() % 2 ? 1.0 : -1.0);
      lane_start_ps[n] = real'(random_range(0, int'(nominal)));
      lane_period_ps[n] = nominal * (1.0 + drift);
    end
    for (int s = 0; s < SOURCES; s++) begin
      delay_base[s] = 4;
      block_until[s] = -1;
      last_named[s] = -10;
      queue_tail[s] = 0;
    end
    model_init();
    $display("%s: seed %0d, core period %0.4f ns, lane periods %0.4f %0.4f %0.4f %0.4f ns", test_name, seed,
             period_ns, lane_period_ps[0] / 1000.0, lane_period_ps[1] / 1000.0, lane_period_ps[2] / 1000.0,
             lane_period_ps[3] / 1000.0);

    run_ns = real'(run_cycles) * real'(period_fs) / 1.0e6;
    fork
      begin
        #(3.0 * run_ns + 20000.0);
        $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, core_edge);
        $finish;
      end
    join_none

    tests = new;
    power_up();
    tests.settle();
    progress("out of reset");
    case (test_name)
      "workload": tests.test_workload(12000);
      "drift": tests.test_drift(5000);
      "latency": tests.test_latency(2500);
      "sparse": tests.test_sparse(3000);
      "resets": tests.test_resets(400);
      "handshake": tests.test_handshake();
      "drain": tests.test_drain();
      "registers": tests.test_registers();
      "protocol": tests.test_protocol();
      "random": tests.test_random(20, 800);
      default: mismatch($sformatf("no test named %s", test_name));
    endcase
    tests.wait_quiet();
    finish_run();
  end

endmodule
