// Lane elastic buffer

module leq_elastic_buffer #(
  parameter int EB_DEPTH = 8
) (
  input  logic         write_clk,
  input  logic         write_reset,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [143:0] write_data,
  input  logic         read_clk,
  input  logic         read_reset,
  output logic         read_valid,
  output logic [143:0] read_data,
  output logic         overflow
);

  localparam int WORD_BITS = 144;
  localparam int STATES = 2 * EB_DEPTH;
  localparam int CODE_BITS = (EB_DEPTH > 4) ? 4 : 3;

  // Use the middle STATES words of the reflected Gray code, so that the wrap
  // from the last word to the first also changes a single bit.
  localparam int CODE_OFFSET = (2 ** (CODE_BITS - 1)) - EB_DEPTH;

  typedef logic [CODE_BITS-1:0] code_t;

  // Pointer code of a position
  function automatic code_t code_of(input code_t index);
    code_t position;
    position = index + code_t'(CODE_OFFSET);
    return position ^ (position >> 1);
  endfunction

  // Position of a pointer code
  function automatic code_t index_of(input code_t code);
    code_t position;
    for (int bit_index = 0; bit_index < CODE_BITS; bit_index++) begin
      position[bit_index] = ^(code >> bit_index);
    end
    return position - code_t'(CODE_OFFSET);
  endfunction

  // Next position, modulo STATES
  function automatic code_t step(input code_t index);
    return (index == code_t'(STATES - 1)) ? '0 : index + 1'b1;
  endfunction

  // Entry addressed by a position
  function automatic logic [EB_DEPTH-1:0] entry_select(input code_t index);
    logic [EB_DEPTH-1:0] select;
    for (int entry = 0; entry < EB_DEPTH; entry++) begin
      select[entry] = (index == code_t'(entry)) || (index == code_t'(entry + EB_DEPTH));
    end
    return select;
  endfunction

  // Entry that may be written at a position, none when the buffer is full
  function automatic logic [EB_DEPTH-1:0] allow_at(input code_t write_index, input code_t read_index);
    code_t used;
    used = write_index - read_index;
    if (write_index < read_index) begin
      used = used - code_t'(2 * CODE_OFFSET);
    end
    return (used >= code_t'(EB_DEPTH)) ? '0 : entry_select(write_index);
  endfunction

  // Write side, on the lane clock

  code_t               write_code;
  code_t               write_index;
  code_t               write_code_step;
  code_t               read_code;
  code_t               read_code_seen;
  logic [EB_DEPTH-1:0] write_allow;
  logic                write_accept;
  logic                word_dropped;
  logic                overflow_toggle;

  leq_sync #(
    .WIDTH(CODE_BITS)
  ) u_read_code_sync (
    .clk(write_clk),
    .d  (read_code),
    .q  (read_code_seen)
  );

  assign write_index = index_of(write_code);
  assign write_code_step = code_of(step(write_index));

  // Find the free entry from flops alone, so that rvalid meets only the last AND.
  // The read pointer seen here lags by its synchronizer, which can only make the
  // buffer look fuller.
  assign write_allow = allow_at(write_index, index_of(read_code_seen));
  assign write_accept = write_valid && (write_allow != '0);
  assign word_dropped = write_valid && (write_allow == '0);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_code <= code_of('0);
      overflow_toggle <= 1'b0;
    end else begin
      if (write_accept) begin
        write_code <= write_code_step;
      end
      overflow_toggle <= overflow_toggle ^ word_dropped;
    end
  end

  // Entries, each behind its own gate

  logic [EB_DEPTH-1:0]                read_select;
  logic [EB_DEPTH-1:0][WORD_BITS-1:0] entry_term;

  for (genvar entry = 0; entry < EB_DEPTH; entry++) begin : g_entry
    logic                 entry_enable;
    logic                 entry_clk;
    logic [WORD_BITS-1:0] entry_data;

    assign entry_enable = write_valid && write_allow[entry];

    leq_clock_gate u_entry_gate (
      .clk        (write_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign entry_term[entry] = entry_data & {WORD_BITS{read_select[entry]}};
  end

  // Read side, on the core clock

  code_t                write_code_seen;
  code_t                read_index;
  code_t                read_code_step;
  logic                 read_now;
  logic                 read_word_clk;
  logic [WORD_BITS-1:0] read_word;

  leq_sync #(
    .WIDTH(CODE_BITS)
  ) u_write_code_sync (
    .clk(read_clk),
    .d  (write_code),
    .q  (write_code_seen)
  );

  assign read_index = index_of(read_code);
  assign read_code_step = code_of(step(read_index));
  assign read_now = !read_reset && (read_code != write_code_seen);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_code <= code_of('0);
      read_select <= entry_select('0);
      read_valid <= 1'b0;
    end else begin
      if (read_now) begin
        read_code <= read_code_step;
        read_select <= {read_select[EB_DEPTH-2:0], read_select[EB_DEPTH-1]};
      end
      read_valid <= read_now;
    end
  end

  // Select the oldest entry
  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < EB_DEPTH; entry++) begin
      read_word = read_word | entry_term[entry];
    end
  end

  // Load the core read flop only when the synchronized pointer shows a word.
  // Its path from the entries is bounded by a maximum delay in the constraints.
  leq_clock_gate u_read_gate (
    .clk        (read_clk),
    .enable     (read_now),
    .test_enable(scan_en),
    .gated_clk  (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    read_data <= read_word;
  end

  // Overflow event, a toggle turned into a pulse

  logic overflow_toggle_seen;
  logic overflow_toggle_last;

  leq_sync u_overflow_sync (
    .clk(read_clk),
    .d  (overflow_toggle),
    .q  (overflow_toggle_seen)
  );

  always_ff @(posedge read_clk) begin
    overflow_toggle_last <= overflow_toggle_seen;
    overflow <= !read_reset && (overflow_toggle_seen != overflow_toggle_last);
  end

  // Check the depth and that every pointer step changes exactly one bit

  code_t write_step_change;
  code_t read_step_change;

  assign write_step_change = write_code ^ write_code_step;
  assign read_step_change = read_code ^ read_code_step;

  assert property (@(posedge read_clk) (EB_DEPTH >= 4) && (EB_DEPTH <= 8));
  assert property (@(posedge write_clk) disable iff (write_reset !== 1'b0) (write_step_change != '0) && ((write_step_change & (write_step_change - 1'b1)) == '0));
  assert property (@(posedge read_clk) disable iff (read_reset !== 1'b0) (read_step_change != '0) && ((read_step_change & (read_step_change - 1'b1)) == '0));

endmodule
