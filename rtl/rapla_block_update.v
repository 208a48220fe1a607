// ----------------------------------------------------------------------------
// rapla_block_update.v: fifteen-way compare and insert or delete
// ----------------------------------------------------------------------------

module rapla_block_update (
  input  [511:0] slots,
  input  [14:0]  valid,
  input  [14:0]  last,
  input  [31:0]  key,
  input          op,
  input          enable,
  output         present,
  output         beyond,
  output         high_half,
  output         do_insert,
  output         do_remove,
  output [511:0] result
);

  // ---------------------------------------------------------------- compares
  wire [14:0] below_raw;
  wire [14:0] equal_raw;
  wire [14:0] below;
  wire [14:0] equal;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 15; i = i + 1) begin : compare
      rapla_block_compare u_compare (
        .entry (slots[32*i+31:32*i]),
        .key   (key),
        .below (below_raw[i]),
        .equal (equal_raw[i])
      );
    end
  endgenerate

  assign below = below_raw & valid;
  assign equal = equal_raw & valid;

  // ---------------------------------------------------------------- last entry
  // The last valid entry is selected from state while the key is still being
  // buffered, and one more compare against it gives beyond. This keeps the
  // fifteen-way reduction out of the membership test that the control waits for.
  wire [31:0] last_entry;
  wire        last_below;
  wire        last_equal;

  generate
    for (i = 0; i < 32; i = i + 1) begin : last_pick
      wire [14:0] column;
      for (j = 0; j < 15; j = j + 1) begin : row
        assign column[j] = slots[32*j+i];
      end
      assign last_entry[i] = |(column & last);
    end
  endgenerate

  rapla_block_compare u_last (
    .entry (last_entry),
    .key   (key),
    .below (last_below),
    .equal (last_equal)
  );

  // ---------------------------------------------------------------- decision
  // Valid entries are sorted, so below is a thermometer code and its top bit
  // marks the insert position. Seven entries below the key means the key lands
  // in the upper half (or is the eighth entry) when the block splits. At most
  // one bit of last is set, and only on a valid entry.
  wire change;

  assign present   = |equal;
  assign beyond    = last_below & (|last);
  assign high_half = below[6];
  assign do_insert = enable & op & ~present;
  assign do_remove = enable & ~op & present;
  assign change    = do_insert | do_remove;

  // ---------------------------------------------------------------- slot select
  // Each slot keeps its entry, takes the one above (delete), or takes the key
  // or the one below (insert). The late selects (change, remove) act last.
  wire [15:0]  below_slot;
  wire [15:0]  below_prev;
  wire [543:0] slots_wide;

  assign below_slot = {1'b0, below};
  assign below_prev = {below, 1'b1};
  assign slots_wide = {32'd0, slots};

  generate
    for (i = 0; i < 16; i = i + 1) begin : slot
      wire [31:0] shift_up;
      wire [31:0] moved;

      if (i == 0) begin : first
        assign shift_up = key;
      end else begin : other
        assign shift_up = below_prev[i] ? key : slots[32*i-1:32*i-32];
      end

      assign moved                = do_remove ? slots_wide[32*i+63:32*i+32] : shift_up;
      assign result[32*i+31:32*i] = (below_slot[i] | ~change) ? slots[32*i+31:32*i] : moved;
    end
  endgenerate

endmodule
