// ----------------------------------------------------------------------------
// rapla_block_merge.v: applies parked updates to current and pending blocks
// ----------------------------------------------------------------------------

module rapla_block_merge (
  input              clk,
  input              rst,

  input      [6:0]   alloc_ptr,
  input      [6:0]   close_ptr,
  input      [63:0]  kind_home,
  input      [63:0]  kind_token,
  input      [63:0]  arrived,
  output             entry_free,
  output             chain_clear,
  output     [5:0]   chain_entry,

  output             wr_read,
  output     [5:0]   wr_read_addr,
  input              wr_blocked,
  input      [511:0] wr_rdata,

  output             rd_read,
  output     [5:0]   rd_read_addr,
  input      [511:0] rd_rdata,

  output reg         cr_valid,
  input              cr_ready,
  output reg [5:0]   cr_entry,
  output reg [27:0]  cr_index,

  input              fl_pop_valid,
  output             fl_pop_ready,
  input      [27:0]  fl_pop_index,

  input              queue_full,
  output             enq_valid,
  output     [511:0] enq_data,
  output             enq_home,
  output     [27:0]  enq_index,

  input              capture_free,
  output             count_insert,
  output             count_remove,
  output             count_noop,
  output             count_split,
  output             token_pass,

  output             idle
);

  // ---------------------------------------------------------------- state
  // Next entry, prefetched while the current one is applied
  reg  [6:0]   next_ptr;
  reg          next_loaded;
  reg          next_token;
  reg          next_home;
  reg          next_last;
  reg  [3:0]   next_count;
  reg  [23:0]  next_vertex;
  reg  [494:0] next_updates;
  reg          wr_pending;
  reg  [6:0]   wr_tag;
  reg          rd_pending;

  // Current entry
  reg          cur_valid;
  reg  [5:0]   cur_entry;
  reg          cur_token;
  reg          cur_last;
  reg  [3:0]   updates_left;
  reg  [494:0] updates;

  // Current block W, sixteen slots so that an insert into a full block can
  // be formed before it splits
  reg          w_valid;
  reg  [511:0] w_slots;
  reg  [4:0]   w_count;
  reg  [14:0]  w_valid_mask;
  reg  [14:0]  w_last_mask;
  reg  [27:0]  w_link;
  reg          w_home;
  reg  [27:0]  w_index;
  reg          w_dirty;

  // Pending block P, always the upper half of a split, eight entries
  reg          p_valid;
  reg  [255:0] p_slots;
  reg  [27:0]  p_link;
  reg  [27:0]  p_index;

  // Chain read and split sequencing
  reg          chain_wait;
  reg          chain_load;
  reg  [27:0]  chain_index;
  reg          split_phase;
  reg          split_high;

  // ---------------------------------------------------------------- entry lookups
  // The entry table is looked up one cycle ahead for the next entry and the
  // one after it, so no 64-way select sits in front of the control. Each
  // snapshot takes closed, allocated and kind in the same cycle, so they
  // agree. A snapshot is one cycle late, which only delays prefetch.
  wire [6:0] next_ptr_1;
  wire [6:0] next_ptr_2;
  wire [5:0] index_0;
  wire [5:0] index_1;
  wire [5:0] index_2;
  wire       closed_now_0;
  wire       closed_now_1;
  wire       closed_now_2;
  wire       allocated_now_0;
  wire       allocated_now_1;
  wire [4:0] look_now_0;
  wire [4:0] look_now_1;
  wire [1:0] ahead_now_1;
  wire [1:0] ahead_now_2;
  reg  [4:0] look_0;
  reg  [1:0] look_1;
  reg        arrived_cur;
  wire       closed_0;
  wire       closed_1;
  wire       allocated_0;
  wire       home_0;
  wire       token_0;
  wire       token_1;
  wire       arrived_0;

  assign next_ptr_1 = next_ptr + 7'd1;
  assign next_ptr_2 = next_ptr + 7'd2;
  assign index_0    = next_ptr[5:0];
  assign index_1    = next_ptr_1[5:0];
  assign index_2    = next_ptr_2[5:0];

  assign closed_now_0    = (next_ptr != close_ptr);
  assign closed_now_1    = closed_now_0 & (next_ptr_1 != close_ptr);
  assign closed_now_2    = closed_now_1 & (next_ptr_2 != close_ptr);
  assign allocated_now_0 = (next_ptr != alloc_ptr);
  assign allocated_now_1 = allocated_now_0 & (next_ptr_1 != alloc_ptr);

  assign look_now_0  = {closed_now_0, allocated_now_0, kind_home[index_0], kind_token[index_0], arrived[index_0]};
  assign look_now_1  = {closed_now_1, allocated_now_1, kind_home[index_1], kind_token[index_1], arrived[index_1]};
  assign ahead_now_1 = {closed_now_1, kind_token[index_1]};
  assign ahead_now_2 = {closed_now_2, kind_token[index_2]};

  assign closed_0    = look_0[4];
  assign allocated_0 = look_0[3];
  assign home_0      = look_0[2];
  assign token_0     = look_0[1];
  assign arrived_0   = look_0[0];
  assign closed_1    = look_1[1];
  assign token_1     = look_1[0];

  // ---------------------------------------------------------------- staged block decode
  // Read staging words above the header count are cleared on the way in, so
  // W always holds zeros above its entries.
  wire [3:0]   rd_count;
  wire [27:0]  rd_link;
  wire [479:0] rd_slots;
  wire [14:0]  rd_keep;

  assign rd_count = rd_rdata[31:28];
  assign rd_link  = rd_rdata[27:0];

  genvar i;
  generate
    for (i = 0; i < 15; i = i + 1) begin : staged_slot
      assign rd_keep[i]             = (rd_count > i);
      assign rd_slots[32*i+31:32*i] = {32{rd_keep[i]}} & rd_rdata[32*i+63:32*i+32];
    end
  endgenerate

  // ---------------------------------------------------------------- update datapath
  wire [31:0]  key;
  wire         key_op;
  wire         w_empty;
  wire         w_full;
  wire         w_linked;
  wire         stage_update;
  wire         advance_needed;
  wire         apply;
  wire         present;
  wire         beyond;
  wire         high_half;
  wire         do_insert;
  wire         do_remove;
  wire [511:0] result;

  assign key      = updates[31:0];
  assign key_op   = updates[32];
  assign w_empty  = ~w_valid_mask[0];
  assign w_full   = w_valid_mask[14];
  assign w_linked = (w_link != 28'd0);

  assign stage_update   = cur_valid & ~cur_token & ~split_phase & ~chain_wait & ~chain_load
                        & w_valid & (updates_left != 4'd0);
  assign advance_needed = w_linked & (w_empty | beyond);
  assign apply          = stage_update & ~advance_needed;

  rapla_block_update u_update (
    .slots     (w_slots),
    .valid     (w_valid_mask),
    .last      (w_last_mask),
    .key       (key),
    .op        (key_op),
    .enable    (apply),
    .present   (present),
    .beyond    (beyond),
    .high_half (high_half),
    .do_insert (do_insert),
    .do_remove (do_remove),
    .result    (result)
  );

  // ---------------------------------------------------------------- control
  // One step per cycle. The last update of an entry also leaves the entry in
  // the same cycle, so a vertex switch costs no cycle when the next entry is
  // prefetched, no block is pending and the output queue has room.
  wire block_ready;
  wire next_ready;
  wire stage_finish;
  wire stage_token;
  wire w_stuck;
  wire advance;
  wire advance_pending;
  wire advance_chain;
  wire split_key;
  wire split_start;
  wire split_go;
  wire end_clear;
  wire ready_to_end;
  wire leave_state;
  wire switch_state;
  wire switch_update;
  wire bulk_state;
  wire bulk_end;
  wire bulk_pending;
  wire update_go;
  wire update_end;
  wire finish_pending;
  wire finish_vertex;
  wire finish_entry;
  wire token_go;
  wire leave;
  wire switch;
  wire updates_take;
  wire retire;
  wire vertex_end;
  wire chain_go;
  wire bulk_load;
  wire enq_update;
  wire enq_other;
  wire enq_advance;

  assign block_ready  = rd_pending;
  assign next_ready   = next_loaded & (~next_home | block_ready);
  assign stage_finish = cur_valid & ~cur_token & ~split_phase & ~chain_wait & ~chain_load
                      & (updates_left == 4'd0);
  assign stage_token  = cur_valid & cur_token;
  assign w_stuck      = w_dirty & queue_full;

  assign advance         = stage_update & advance_needed & ~w_stuck;
  assign advance_pending = advance & p_valid;
  assign advance_chain   = advance & ~p_valid;
  assign split_key       = key_op & ~present & w_full;
  assign split_start     = apply & split_key;
  assign split_go        = split_phase & fl_pop_valid & ~(split_high & queue_full);

  assign end_clear      = ~cur_last | (~p_valid & ~queue_full);
  assign finish_pending = stage_finish & cur_last & p_valid & ~w_stuck;
  assign finish_vertex  = stage_finish & cur_last & ~p_valid & ~w_stuck;
  assign finish_entry   = stage_finish & ~cur_last;
  assign token_go       = stage_token & capture_free;

  // The selects of U and W fan out to about a thousand flops. Their state
  // terms are formed from flops alone, and the compare reaches them only
  // through advance_needed and split_key. U takes the next entry on
  // updates_take, which leaves out split_key, so the late switch drives only
  // the entry control. U is unused once the last update of an entry has been
  // applied, until the next switch loads it.
  assign ready_to_end  = stage_update & (updates_left == 4'd1) & end_clear;
  assign leave_state   = finish_vertex | finish_entry | token_go;
  assign switch_state  = (leave_state | ~cur_valid) & next_ready;
  assign switch_update = ready_to_end & next_ready;
  assign bulk_state    = (switch_state & next_home) | finish_pending | (split_go & split_high) | chain_load;
  assign bulk_end      = switch_update & next_home;
  assign bulk_pending  = stage_update & p_valid & ~w_stuck;
  assign update_go     = ~advance_needed & ~split_key;

  assign update_end   = ready_to_end & update_go;
  assign leave        = leave_state | update_end;
  assign switch       = switch_state | (switch_update & update_go);
  assign updates_take = switch_state | (switch_update & ~advance_needed);
  assign retire       = leave & ~next_ready;
  assign vertex_end   = (update_end & cur_last) | finish_vertex;

  assign chain_go   = chain_wait & ~cr_valid & arrived_cur;
  assign bulk_load  = bulk_state | (bulk_end & update_go) | (bulk_pending & advance_needed);

  assign entry_free  = leave;
  assign chain_clear = advance_chain;
  assign chain_entry = cur_entry;

  assign fl_pop_ready = split_go;
  assign count_insert = do_insert;
  assign count_remove = do_remove;
  assign count_noop   = apply & ~do_insert & ~do_remove;
  assign count_split  = split_go;
  assign token_pass   = token_go;

  // ---------------------------------------------------------------- output block
  // The block leaving is W after this cycle's step: the updated W at the end
  // of a vertex, W itself when membership moves on, or the lower half of a
  // split whose key went to the upper half.
  wire [479:0] res_slots;
  wire [3:0]   res_count;
  wire [27:0]  res_link;
  wire [4:0]   count_step;

  assign count_step = w_count + {4'd0, do_insert} - {4'd0, do_remove};
  assign res_slots  = {result[479:256] & {224{~split_phase}}, result[255:0]};
  assign res_count  = split_phase ? 4'd8 : count_step[3:0];
  assign res_link   = split_phase ? fl_pop_index : w_link;

  // The enqueue is written as a select on the two late compare results, so
  // that the load of the write buffer waits for nothing else. With W kept,
  // the step applies and do_insert or do_remove follows from present.
  assign enq_update  = ready_to_end & cur_last
                     & (present ? (w_dirty | ~key_op) : (~split_key & (w_dirty | key_op)));
  assign enq_advance = stage_update & ~w_stuck & w_dirty;
  assign enq_other   = ((finish_pending | finish_vertex) & w_dirty)
                     | (split_go & split_high);
  assign enq_valid   = enq_other | (advance_needed ? enq_advance : enq_update);
  assign enq_data    = {res_slots, res_count, res_link};
  assign enq_home    = w_home;
  assign enq_index   = w_index;

  // ---------------------------------------------------------------- bulk source
  // Whole-block loads into W. The source is chosen from state alone, off the
  // compare path: the upper half of a split, the pending block, or a block
  // in read staging (the next entry's home block or a chain block).
  wire [255:0] bulk_low;
  wire [255:0] bulk_high;
  wire [3:0]   bulk_count;
  wire [27:0]  bulk_link;
  wire         bulk_home;
  wire [27:0]  bulk_index;
  wire         bulk_dirty;
  wire [14:0]  bulk_valid_mask;
  wire [14:0]  bulk_last_mask;

  assign bulk_low   = split_phase ? w_slots[511:256]
                    : p_valid     ? p_slots
                    : rd_slots[255:0];
  assign bulk_high  = {256{~split_phase & ~p_valid}} & {32'd0, rd_slots[479:256]};
  assign bulk_count = (split_phase | p_valid) ? 4'd8 : rd_count;
  assign bulk_link  = split_phase ? w_link
                    : p_valid     ? p_link
                    : rd_link;
  assign bulk_home  = ~split_phase & ~p_valid & ~chain_load;
  assign bulk_index = split_phase ? fl_pop_index
                    : p_valid     ? p_index
                    : chain_load  ? chain_index
                    : {4'd0, next_vertex};
  assign bulk_dirty = split_phase | p_valid;

  generate
    for (i = 0; i < 15; i = i + 1) begin : bulk_mask
      assign bulk_valid_mask[i] = (bulk_count > i);
      assign bulk_last_mask[i]  = (bulk_count == i + 1);
    end
  endgenerate

  // ---------------------------------------------------------------- current block
  wire [511:0] w_slots_next;
  wire         clear_high;

  assign clear_high   = split_go & ~split_high;
  assign w_slots_next = bulk_load ? {bulk_high, bulk_low}
                      : {result[511:256] & {256{~clear_high}}, result[255:0]};

  always @(posedge clk) begin
    w_slots <= w_slots_next;
  end

  always @(posedge clk) begin
    if (bulk_load) begin
      w_count      <= {1'b0, bulk_count};
      w_valid_mask <= bulk_valid_mask;
      w_last_mask  <= bulk_last_mask;
      w_link       <= bulk_link;
      w_home       <= bulk_home;
      w_index      <= bulk_index;
      w_dirty      <= bulk_dirty;
    end else if (split_go) begin
      w_count      <= 5'd8;
      w_valid_mask <= 15'h00ff;
      w_last_mask  <= 15'h0080;
      w_link       <= fl_pop_index;
      w_dirty      <= 1'b1;
    end else if (do_insert | do_remove) begin
      w_count      <= count_step;
      w_valid_mask <= do_insert ? {w_valid_mask[13:0], 1'b1} : {1'b0, w_valid_mask[14:1]};
      w_last_mask  <= do_insert ? {w_last_mask[13:0], w_empty} : {1'b0, w_last_mask[14:1]};
      w_dirty      <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else if (bulk_load) begin
      w_valid <= 1'b1;
    end else if (advance_chain | vertex_end) begin
      w_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- pending block
  always @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else if (clear_high) begin
      p_valid <= 1'b1;
    end else if (advance_pending | finish_pending) begin
      p_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (clear_high) begin
      p_slots <= w_slots[511:256];
      p_link  <= w_link;
      p_index <= fl_pop_index;
    end
  end

  // ---------------------------------------------------------------- split and chain
  always @(posedge clk) begin
    if (rst) begin
      split_phase <= 1'b0;
      chain_wait  <= 1'b0;
      chain_load  <= 1'b0;
      cr_valid    <= 1'b0;
    end else begin
      if (split_start) begin
        split_phase <= 1'b1;
      end else if (split_go) begin
        split_phase <= 1'b0;
      end
      if (advance_chain) begin
        chain_wait <= 1'b1;
      end else if (chain_go) begin
        chain_wait <= 1'b0;
      end
      chain_load <= chain_go;
      if (advance_chain) begin
        cr_valid <= 1'b1;
      end else if (cr_ready) begin
        cr_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (split_start) begin
      split_high <= high_half;
    end
  end

  always @(posedge clk) begin
    if (advance_chain) begin
      cr_entry    <= cur_entry;
      cr_index    <= w_link;
      chain_index <= w_link;
    end
  end

  // ---------------------------------------------------------------- current entry
  always @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (switch) begin
      cur_valid <= 1'b1;
    end else if (retire) begin
      cur_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (switch) begin
      cur_entry    <= index_0;
      cur_token    <= next_token;
      cur_last     <= next_last;
      updates_left <= next_count;
    end else if (apply) begin
      updates_left <= updates_left - 4'd1;
    end
  end

  always @(posedge clk) begin
    if (updates_take) begin
      updates <= next_updates;
    end else if (apply) begin
      updates <= {33'd0, updates[494:33]};
    end
  end

  // ---------------------------------------------------------------- prefetch
  // The next entry's updates are read into registers ahead of time. A read
  // for the entry after it is also issued in a cycle that may switch, and
  // kept only if the switch happened. The next home block is read from
  // read staging in each cycle before one that may switch, and W loads it
  // straight from the macro output.
  wire may_switch;
  wire may_switch_soon;
  wire wr_want_0;
  wire wr_want_1;
  wire rd_want;
  wire take_updates;
  wire take_token;

  assign may_switch      = ~cur_valid | cur_token
                         | (~split_phase & ~chain_wait & ~chain_load & (updates_left[3:1] == 3'd0) & end_clear);
  assign may_switch_soon = ~cur_valid | cur_token
                         | (~split_phase & ~chain_wait & ~chain_load & (updates_left <= 4'd2));

  assign wr_want_0 = ~next_loaded & closed_0 & ~token_0 & ~(wr_pending & (wr_tag == next_ptr));
  assign wr_want_1 = next_ready & may_switch & closed_1 & ~token_1;
  assign rd_want   = ~chain_go & allocated_0 & home_0 & arrived_0 & may_switch_soon;

  assign wr_read      = wr_want_0 | wr_want_1;
  assign wr_read_addr = wr_want_0 ? index_0 : index_1;
  assign rd_read      = chain_go | rd_want;
  assign rd_read_addr = chain_go ? cur_entry : index_0;

  always @(posedge clk) begin
    if (rst) begin
      look_0      <= 5'd0;
      look_1      <= 2'd0;
      arrived_cur <= 1'b0;
    end else begin
      look_0      <= switch ? look_now_1 : look_now_0;
      look_1      <= switch ? ahead_now_2 : ahead_now_1;
      arrived_cur <= arrived[cur_entry] & ~chain_clear;
    end
  end

  assign take_updates = wr_pending & (wr_tag == next_ptr) & ~next_loaded;
  assign take_token   = ~next_loaded & closed_0 & token_0;

  always @(posedge clk) begin
    if (rst) begin
      next_ptr    <= 7'd0;
      next_loaded <= 1'b0;
      wr_pending  <= 1'b0;
      rd_pending  <= 1'b0;
    end else begin
      wr_pending <= wr_read & ~wr_blocked;
      rd_pending <= rd_want & ~switch;
      if (switch) begin
        next_ptr    <= next_ptr_1;
        next_loaded <= 1'b0;
      end else if (take_updates | take_token) begin
        next_loaded <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (wr_read) begin
      wr_tag <= wr_want_0 ? next_ptr : next_ptr_1;
    end
  end

  always @(posedge clk) begin
    if (take_updates) begin
      next_token   <= 1'b0;
      next_home    <= home_0;
      next_last    <= wr_rdata[499];
      next_count   <= wr_rdata[498:495];
      next_updates <= wr_rdata[494:0];
      next_vertex  <= wr_rdata[485:462];
    end else if (take_token) begin
      next_token <= 1'b1;
      next_home  <= 1'b0;
      next_last  <= 1'b0;
      next_count <= 4'd0;
    end
  end

  assign idle = ~cur_valid & ~next_loaded & ~w_valid & ~p_valid & ~chain_wait & ~chain_load
              & ~split_phase & ~cr_valid & ~wr_pending & ~rd_pending;

endmodule
