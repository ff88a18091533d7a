// Slot bank of 128 rows

module leq_bank #(
  parameter int WIDTH = 152
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [6:0]       write_slot,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_valid,
  input  logic [6:0]       read_slot,
  output logic [WIDTH-1:0] read_data
);

  localparam int MACROS = (WIDTH + 63) / 64;
  localparam int BITS = 64 * MACROS;

  logic             read_enable;
  logic [6:0]       read_address;
  logic             write_clk;
  logic             read_clk;
  logic [BITS-1:0]  write_word;
  logic [BITS-1:0]  write_mask;
  // The macro bits above WIDTH are not read
  // verilator lint_off UNUSEDSIGNAL
  logic [BITS-1:0]  read_word;
  // verilator lint_on UNUSEDSIGNAL

  // Copy the read address for this bank alone, one flop cannot reach every macro
  always_ff @(posedge clk) begin
    read_enable <= read_valid;
    read_address <= read_slot;
  end

  // Clock each port only in a cycle that uses it
  leq_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  leq_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  // Pad the row; the bits above WIDTH are never written
  assign write_word = BITS'(write_data);
  assign write_mask = {{(BITS - WIDTH){1'b0}}, {WIDTH{1'b1}}};

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    leq_sram_128x64 u_sram (
      .write_clk    (write_clk),
      .write_enable (write_valid),
      .write_address(write_slot),
      .write_data   (write_word[64 * m +: 64]),
      .write_mask   (write_mask[64 * m +: 64]),
      .read_clk     (read_clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_word[64 * m +: 64])
    );
  end

  assign read_data = read_word[WIDTH-1:0];

endmodule
