// Slot state of the sources

module leq_slot_state (
  input  logic            clk,
  input  logic            rst,

  input  logic            alloc_valid,
  input  logic [6:0]      alloc_slot,
  input  logic [5:0]      alloc_sources,

  input  logic            release_valid,
  input  logic [6:0]      release_slot,

  input  logic [5:0]      source_live,
  input  logic [5:0]      source_take,
  output logic [5:0]      source_pending,
  output logic [5:0]      source_release,
  output logic [5:0][6:0] source_slot
);

  // Find the lowest set bit of a group of eight
  function automatic logic [2:0] first_of_8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (bits[j]) begin
        index = 3'(j);
      end
    end
    return index;
  endfunction

  // Mark the lowest set bit of sixteen, in two levels of four
  function automatic logic [15:0] first_mark_16(input logic [15:0] bits);
    logic [3:0]  quad_any;
    logic [15:0] mark;
    for (int q = 0; q < 4; q++) begin
      quad_any[q] = |bits[q * 4 +: 4];
    end
    for (int g = 0; g < 16; g++) begin
      mark[g] = bits[g];
      for (int k = (g / 4) * 4; k < g; k++) begin
        mark[g] = mark[g] & ~bits[k];
      end
      for (int q = 0; q < g / 4; q++) begin
        mark[g] = mark[g] & ~quad_any[q];
      end
    end
    return mark;
  endfunction

  // Store each slot's live mask at allocation. The search reads a mask only
  // between the pointer and the allocation pointer, so the masks need no reset.
  logic [127:0][5:0] slot_mask;
  logic [6:0]        alloc_slot_next;
  logic [126:0]      below_alloc;
  logic [127:0]      before_alloc;

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_mask[alloc_slot] <= alloc_sources;
    end
  end

  assign alloc_slot_next = alloc_slot + 7'(alloc_valid);

  // Keep the slots below the allocation pointer as a register, cleared on the wrap
  always_ff @(posedge clk) begin
    if (rst || alloc_valid && alloc_slot == 7'd127) begin
      below_alloc <= '0;
    end else if (alloc_valid) begin
      below_alloc[alloc_slot] <= 1'b1;
    end
  end

  assign before_alloc = {1'b0, below_alloc};

  for (genvar s = 0; s < 6; s++) begin : g_source
    logic         any_pending;
    logic [6:0]   pointer;
    logic         remove;
    logic         alloc_here;
    logic         wrapped;
    logic         alloc_wraps;

    logic [15:0]  group_after;
    logic [15:0]  group_here;
    logic [7:0]   bit_after;
    logic [127:0] upper;
    logic [15:0]  upper_any;
    logic [15:0]  upper_bounded;
    logic [15:0][2:0] upper_first;
    logic [15:0]  upper_mark;
    logic         found_upper;
    logic         found;
    logic [3:0]   upper_group;
    logic [2:0]   upper_bit;
    logic         low_valid;
    logic [6:0]   low_slot;
    logic [6:0]   next_slot;
    logic [6:0]   park_slot;
    logic [6:0]   moved_slot;

    assign alloc_here = alloc_valid & alloc_sources[s];
    assign remove = source_take[s] & any_pending | source_release[s];

    // Decode the pointer into group and bit positions
    always_comb begin
      for (int g = 0; g < 16; g++) begin
        group_after[g] = 4'(g) > pointer[6:3];
        group_here[g] = 4'(g) == pointer[6:3];
      end
      for (int j = 0; j < 8; j++) begin
        bit_after[j] = 3'(j) > pointer[2:0];
      end
    end

    // Search the named slots after the pointer. Unless the allocation pointer has
    // wrapped, the first one counts only if it lies below the allocation pointer;
    // within a group that holds if any named slot after the pointer lies below it.
    always_comb begin
      for (int i = 0; i < 128; i++) begin
        upper[i] = slot_mask[i][s] & (group_after[i / 8] | group_here[i / 8] & bit_after[i % 8]);
      end
      for (int g = 0; g < 16; g++) begin
        upper_any[g] = |upper[g * 8 +: 8];
        upper_bounded[g] = |(upper[g * 8 +: 8] & before_alloc[g * 8 +: 8]);
        upper_first[g] = first_of_8(upper[g * 8 +: 8]);
      end
    end

    assign upper_mark = first_mark_16(upper_any);
    assign found_upper = |(upper_mark & (upper_bounded | {16{wrapped}}));

    // Encode the marked group and the first bit within it
    always_comb begin
      upper_group = 4'd0;
      upper_bit = 3'd0;
      for (int g = 0; g < 16; g++) begin
        upper_group = upper_group | {4{upper_mark[g]}} & 4'(g);
        upper_bit = upper_bit | {3{upper_mark[g]}} & upper_first[g];
      end
    end

    // Past the wrap the next slot is the first named one from slot 0. Allocation
    // alone sets it, so it is kept as a register rather than searched.
    always_ff @(posedge clk) begin
      if (rst || alloc_valid && alloc_slot == 7'd127) begin
        low_valid <= 1'b0;
      end else if (alloc_here && !low_valid) begin
        low_valid <= 1'b1;
        low_slot <= alloc_slot;
      end
    end

    assign found = found_upper | wrapped & low_valid;
    assign next_slot = found_upper ? {upper_group, upper_bit} : low_slot;

    // Park at the allocation pointer when nothing is pending
    assign park_slot = alloc_here ? alloc_slot : alloc_slot_next;
    assign moved_slot = found ? next_slot : park_slot;

    // Move the pointer, with the late remove as the last select
    assign alloc_wraps = alloc_valid & (alloc_slot == 7'd127);

    always_ff @(posedge clk) begin
      if (rst) begin
        pointer <= '0;
        any_pending <= 1'b0;
        wrapped <= 1'b0;
      end else if (!source_live[s] || !any_pending) begin
        pointer <= park_slot;
        any_pending <= source_live[s] & alloc_here;
        wrapped <= source_live[s] & alloc_here & alloc_wraps;
      end else if (remove) begin
        pointer <= moved_slot;
        any_pending <= found | alloc_here;
        wrapped <= found ? found_upper & (wrapped | alloc_wraps) : alloc_here & alloc_wraps;
      end else begin
        wrapped <= wrapped | alloc_wraps;
      end
    end

    assign source_pending[s] = any_pending;
    assign source_release[s] = release_valid & any_pending & (pointer == release_slot);
    assign source_slot[s] = pointer;

    // Check the pointer against the slot masks and the ring
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!any_pending || slot_mask[pointer][s]);
        assert (any_pending || pointer == alloc_slot);
        assert (wrapped == (any_pending && alloc_slot < pointer));
        assert (!low_valid || slot_mask[low_slot][s] && low_slot < alloc_slot);
        assert (7'(pointer - release_slot) <= 7'(alloc_slot - release_slot));
      end
    end
  end

endmodule
