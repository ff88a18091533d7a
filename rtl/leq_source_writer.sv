// Source return writer

module leq_source_writer (
  input  logic         clk,
  input  logic         rst,

  input  logic         word_valid,
  input  logic [143:0] word,
  input  logic         live,
  input  logic [7:0]   cycle_count,

  input  logic         slot_pending,
  input  logic         slot_release,
  input  logic [6:0]   slot,
  output logic         take,

  output logic         write_valid,
  output logic [6:0]   write_slot,
  output logic [151:0] write_data,

  output logic         late,
  output logic         unexpected
);

  logic [7:0] owed;
  logic       owed_zero;
  logic       claim;
  logic       drop_late;
  logic       owed_up;
  logic       owed_down;

  // Offer the return to the pointer slot; the slot state removes it unless it is released now
  assign owed_zero = (owed == 8'd0);
  assign take = word_valid & live & owed_zero;
  assign claim = take & slot_pending & ~slot_release;

  // A return while owed, or in the cycle that releases its slot, is late
  assign drop_late = word_valid & live & (~owed_zero | slot_release);

  // Count the released slots that are still owed a return
  assign owed_up = slot_release & ~(word_valid & owed_zero);
  assign owed_down = word_valid & ~owed_zero;

  always_ff @(posedge clk) begin
    if (rst || !live) begin
      owed <= 8'd0;
    end else if (owed_up && !owed_down && owed != 8'hFF) begin
      owed <= owed + 8'd1;
    end else if (owed_down && !owed_up) begin
      owed <= owed - 8'd1;
    end
  end

  // Register the bank write, with the claim cycle in the spare bits
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= claim;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= slot;
    write_data <= {cycle_count, word};
  end

  // Report dropped returns
  always_ff @(posedge clk) begin
    if (rst) begin
      late <= 1'b0;
      unexpected <= 1'b0;
    end else begin
      late <= drop_late;
      unexpected <= word_valid & ~claim & ~drop_late;
    end
  end

endmodule
