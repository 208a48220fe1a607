// ----------------------------------------------------------------------------
// rapla_asm_checks.sv: sort path invariants and two port rules, bound into
// the RTL
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Arming and stop
// ----------------------------------------------------------------------------
// A check is active from the first edge after one at which its unit's reset
// was high, and not at an edge where the reset is high. The reset comes from
// the synchronizer, or from the pin in test_mode, and either way it acts at
// the edges where it is high, so the power-up contents are never judged.
// A run in Verilator stops at the first $error. The $fatal at the falling
// edge stops simulators that go on after $error, once every check of the
// edge has reported.

module rapla_check_arm #(
  parameter string NAME = ""
) (
  input  logic clk,
  input  logic rst,
  input  logic fired,
  output logic active
);

  bit              armed   = 1'b0;
  longint unsigned checked = 0;

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end else if (armed) begin
      checked <= checked + 1;
    end
  end

  assign active = armed & ~rst;

  always @(negedge clk) begin
    if (fired) begin
      $fatal(1, "check %s stops the run", NAME);
    end
  end

  final begin
    if ($test$plusargs("checks_report")) begin
      $display("CHECK REPORT %s %m %0d", NAME, checked);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// tag_spread: merge node
// ----------------------------------------------------------------------------
// The batch fields of every live tag at the node lie within four consecutive
// values modulo 8. The live tags are both children's heads and open tags,
// the output queue and the node's own open tag. Two fields five to seven
// apart read as three to one apart the other way round, so a leaf that far
// ahead is caught only while a field between the two is live.

module rapla_check_tag_spread #(
  parameter int TAG_W = 9
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             left_valid,
  input  logic [TAG_W-1:0] left_tag,
  input  logic [TAG_W-1:0] left_open,
  input  logic             right_valid,
  input  logic [TAG_W-1:0] right_tag,
  input  logic [TAG_W-1:0] right_open,
  input  logic [1:0]       queue_count,
  input  logic [TAG_W-1:0] queue_head,
  input  logic [TAG_W-1:0] queue_tail,
  input  logic [TAG_W-1:0] open_tag
);

  logic active;
  bit   fired = 1'b0;

  rapla_check_arm #(.NAME("tag_spread")) u_arm (.clk(clk), .rst(rst), .fired(fired), .active(active));

  function automatic logic [7:0] batch_bit(input logic [TAG_W-1:0] tag);
    return 8'b1 << tag[TAG_W-1 -: 3];
  endfunction

  function automatic bit within_four(input logic [7:0] batches);
    logic [7:0] window;
    for (int base = 0; base < 8; base++) begin
      window = (8'h0F << base) | (8'h0F >> (8 - base));
      if ((batches & ~window) == 8'h00) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic [7:0] live;

  always_comb begin
    live = batch_bit(left_open) | batch_bit(right_open) | batch_bit(open_tag);
    if (left_valid) begin
      live |= batch_bit(left_tag);
    end
    if (right_valid) begin
      live |= batch_bit(right_tag);
    end
    if (queue_count != 2'd0) begin
      live |= batch_bit(queue_head);
    end
    if (queue_count == 2'd2) begin
      live |= batch_bit(queue_tail);
    end
  end

  always @(posedge clk) begin
    if (active && !within_four(live)) begin
      $error("check tag_spread: live batch fields %b span more than four values (left %0d head %0d open %0d, right %0d head %0d open %0d, queue %0d head %0d tail %0d, open %0d)",
             live, left_valid, left_tag[TAG_W-1 -: 3], left_open[TAG_W-1 -: 3],
             right_valid, right_tag[TAG_W-1 -: 3], right_open[TAG_W-1 -: 3],
             queue_count, queue_head[TAG_W-1 -: 3], queue_tail[TAG_W-1 -: 3], open_tag[TAG_W-1 -: 3]);
      fired <= 1'b1;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// queue_fill: two-entry queue
// ----------------------------------------------------------------------------

module rapla_check_queue_fill (
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  logic       pop,
  input  logic [1:0] count
);

  logic active;
  bit   fired = 1'b0;

  rapla_check_arm #(.NAME("queue_fill")) u_arm (.clk(clk), .rst(rst), .fired(fired), .active(active));

  always @(posedge clk) begin
    if (active && push && count[1]) begin
      $error("check queue_fill: push at count %0d without space", count);
      fired <= 1'b1;
    end
    if (active && pop && count == 2'd0) begin
      $error("check queue_fill: pop from an empty queue");
      fired <= 1'b1;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// leaf_fill: merge leaf
// ----------------------------------------------------------------------------
// A read that returns must find room, so queued records and reads in flight
// never exceed the four entries of the prefetch queue.

module rapla_check_leaf_fill (
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0] queue_count,
  input  logic       stage1_valid,
  input  logic       stage2_valid
);

  logic active;
  bit   fired = 1'b0;

  rapla_check_arm #(.NAME("leaf_fill")) u_arm (.clk(clk), .rst(rst), .fired(fired), .active(active));

  wire [1:0] flight = {1'b0, stage1_valid} + {1'b0, stage2_valid};
  wire [3:0] held   = {1'b0, queue_count} + {2'd0, flight};

  always @(posedge clk) begin
    if (active && held > 4'd4) begin
      $error("check leaf_fill: %0d records queued and %0d reads in flight, four entries",
             queue_count, flight);
      fired <= 1'b1;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// former_group: run former insertion array
// ----------------------------------------------------------------------------
// The array holds at most eight records and is full exactly when it holds
// eight or the last record of a batch.

module rapla_check_former_group (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] sort_count,
  input  logic       sort_full,
  input  logic       sort_last
);

  logic active;
  bit   fired = 1'b0;

  rapla_check_arm #(.NAME("former_group")) u_arm (.clk(clk), .rst(rst), .fired(fired), .active(active));

  wire bad_count = sort_count > 4'd8 || (sort_last && sort_count == 4'd0);
  wire bad_full  = sort_full != (sort_count == 4'd8 || sort_last);

  always @(posedge clk) begin
    if (active && bad_count) begin
      $error("check former_group: %0d records in eight entries, last %0d", sort_count, sort_last);
      fired <= 1'b1;
    end
    if (active && bad_full) begin
      $error("check former_group: full flag %0d with %0d records, last %0d", sort_full, sort_count, sort_last);
      fired <= 1'b1;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// former_run: run former output group
// ----------------------------------------------------------------------------
// Each record is written at its rank in a run of eight, so every run starts
// at a position that is a multiple of eight.

module rapla_check_former_run (
  input  logic       clk,
  input  logic       rst,
  input  logic       out_valid,
  input  logic [3:0] out_count,
  input  logic [2:0] out_index,
  input  logic [9:0] out_position
);

  logic active;
  bit   fired = 1'b0;

  rapla_check_arm #(.NAME("former_run")) u_arm (.clk(clk), .rst(rst), .fired(fired), .active(active));

  wire bad_group    = out_valid && (out_count == 4'd0 || out_count > 4'd8 || {1'b0, out_index} >= out_count);
  wire bad_position = out_position[2:0] != (out_valid ? out_index : 3'd0);

  always @(posedge clk) begin
    if (active && bad_group) begin
      $error("check former_run: index %0d outside a group of %0d", out_index, out_count);
      fired <= 1'b1;
    end
    if (active && bad_position) begin
      $error("check former_run: position %0d at index %0d, group valid %0d", out_position, out_index, out_valid);
      fired <= 1'b1;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// size_queue: pass control batch sizes
// ----------------------------------------------------------------------------
// At most four closed batches wait for the end of their final pass. A record
// of a final pass finds its batch's size waiting, and the count of final
// records stays below that size.

module rapla_check_size_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  size_write,
  input  logic [2:0]  size_read,
  input  logic [9:0]  final_count,
  input  logic [10:0] size_head,
  input  logic        sink_cancel
);

  logic active;
  bit   fired = 1'b0;

  rapla_check_arm #(.NAME("size_queue")) u_arm (.clk(clk), .rst(rst), .fired(fired), .active(active));

  wire [2:0] waiting   = size_write - size_read;
  wire       too_many  = waiting > 3'd4;
  wire       no_size   = sink_cancel && waiting == 3'd0;
  wire       past_size = waiting != 3'd0 && {1'b0, final_count} >= size_head;

  always @(posedge clk) begin
    if (active && too_many) begin
      $error("check size_queue: %0d batch sizes waiting in four entries", waiting);
      fired <= 1'b1;
    end
    if (active && no_size) begin
      $error("check size_queue: final-pass record with no batch size waiting");
      fired <= 1'b1;
    end
    if (active && past_size) begin
      $error("check size_queue: final count %0d not below batch size %0d", final_count, size_head);
      fired <= 1'b1;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// buffer_reuse: run buffer fills
// ----------------------------------------------------------------------------
// A fill may start in a run buffer only once every leaf has moved past the
// buffer's owner, the batch and pass whose records it holds. The owner is
// the reset value until the first fill after a reset, so that fill is not
// judged.

module rapla_check_buffer_reuse #(
  parameter int WAYS      = 8,
  parameter int PASS_BITS = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [WAYS*3-1:0]           read_batch,
  input  logic [WAYS*PASS_BITS-1:0]   read_pass,
  input  logic [PASS_BITS+2:0]        owner_a,
  input  logic [PASS_BITS+2:0]        owner_b,
  input  logic                        write_a_valid,
  input  logic                        write_a_first,
  input  logic [PASS_BITS+2:0]        write_a_owner,
  input  logic                        write_b_valid,
  input  logic                        write_b_first,
  input  logic [PASS_BITS+2:0]        write_b_owner
);

  localparam int OWNER_W = PASS_BITS + 3;

  logic active;
  bit   fired = 1'b0;
  bit   filled_a;
  bit   filled_b;

  rapla_check_arm #(.NAME("buffer_reuse")) u_arm (.clk(clk), .rst(rst), .fired(fired), .active(active));

  // batch distance of 1 to 3 modulo 8 is ahead, 4 to 7 behind
  function automatic bit owner_after(input logic [OWNER_W-1:0] first, input logic [OWNER_W-1:0] second);
    logic [2:0] distance;
    distance = first[OWNER_W-1 -: 3] - second[OWNER_W-1 -: 3];
    if (distance != 3'd0) begin
      return ~distance[2];
    end
    return first[PASS_BITS-1:0] > second[PASS_BITS-1:0];
  endfunction

  task automatic judge_fill(input string buffer, input logic [OWNER_W-1:0] owner,
                            input logic [OWNER_W-1:0] new_owner);
    logic [OWNER_W-1:0] reader;
    for (int leaf = 0; leaf < WAYS; leaf++) begin
      reader = {read_batch[leaf*3 +: 3], read_pass[leaf*PASS_BITS +: PASS_BITS]};
      if (!owner_after(reader, owner)) begin
        $error("check buffer_reuse: fill of buffer %s for batch %0d pass %0d starts while leaf %0d reads batch %0d pass %0d, not past owner batch %0d pass %0d",
               buffer, new_owner[OWNER_W-1 -: 3], new_owner[PASS_BITS-1:0], leaf,
               reader[OWNER_W-1 -: 3], reader[PASS_BITS-1:0], owner[OWNER_W-1 -: 3], owner[PASS_BITS-1:0]);
        fired <= 1'b1;
        return;
      end
    end
  endtask

  always @(posedge clk) begin
    if (active && write_a_valid && write_a_first && filled_a) begin
      judge_fill("A", owner_a, write_a_owner);
    end
    if (active && write_b_valid && write_b_first && filled_b) begin
      judge_fill("B", owner_b, write_b_owner);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      filled_a <= 1'b0;
      filled_b <= 1'b0;
    end else begin
      filled_a <= filled_a | (write_a_valid & write_a_first);
      filled_b <= filled_b | (write_b_valid & write_b_first);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// bank_fill: run buffer port
// ----------------------------------------------------------------------------
// Every position below the written count has reached its bank since the
// fill began, a write that waits in a slot is one of the last four issued,
// and a fill is closed only after its last write, with every issued write
// in its bank.

module rapla_check_bank_fill (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_valid,
  input  logic        write_first,
  input  logic        write_last,
  input  logic [3:0]  we,
  input  logic [31:0] addr,
  input  logic [3:0]  slot_valid,
  input  logic [7:0]  slot_word_0,
  input  logic [7:0]  slot_word_1,
  input  logic [7:0]  slot_word_2,
  input  logic [7:0]  slot_word_3,
  input  logic [10:0] issued,
  input  logic [10:0] written,
  input  logic        closed
);

  logic active;
  bit   fired = 1'b0;

  rapla_check_arm #(.NAME("bank_fill")) u_arm (.clk(clk), .rst(rst), .fired(fired), .active(active));

  // Positions in the banks
  logic [1023:0] stored;
  bit            last_seen;
  logic [1023:0] landing;

  always_comb begin
    landing = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (we[bank]) begin
        landing[{addr[8*bank +: 8], 2'(bank)}] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      stored    <= '0;
      last_seen <= 1'b0;
    end else if (write_valid && write_first) begin
      stored    <= landing;
      last_seen <= write_last;
    end else begin
      stored    <= stored | landing;
      last_seen <= last_seen | (write_valid & write_last);
    end
  end

  // Rules
  logic [7:0]    slot_word [4];
  logic [1023:0] prefix;

  assign slot_word = '{slot_word_0, slot_word_1, slot_word_2, slot_word_3};
  assign prefix    = (written >= 11'd1024) ? '1 : ((1024'(1) << written) - 1024'(1));

  always @(posedge clk) begin : judge
    string       problem;
    logic [10:0] missing;
    logic [10:0] age;
    if (active) begin
      problem = "";
      if (written > issued) begin
        problem = {problem, $sformatf("; written %0d above issued %0d", written, issued)};
      end
      if ((prefix & ~stored) != '0) begin
        missing = 0;
        while (stored[missing[9:0]]) begin
          missing++;
        end
        problem = {problem, $sformatf("; position %0d below written %0d is not in its bank", missing, written)};
      end
      for (int bank = 0; bank < 4; bank++) begin
        age = issued - {1'b0, slot_word[bank], 2'(bank)};
        if (slot_valid[bank] && (age < 11'd1 || age > 11'd4)) begin
          problem = {problem, $sformatf("; position %0d waits in slot %0d with %0d issued",
                                        {slot_word[bank], 2'(bank)}, bank, issued)};
        end
      end
      if (closed && (!last_seen || written != issued)) begin
        problem = {problem, $sformatf("; closed with last write seen %0d, written %0d of %0d issued",
                                      last_seen, written, issued)};
      end
      if (problem != "") begin
        $error("check bank_fill: %s", problem.substr(2, problem.len() - 1));
        fired <= 1'b1;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// bank_access: run buffer port
// ----------------------------------------------------------------------------
// A write reaches a bank only in a cycle in which no leaf is granted a read
// of it.

module rapla_check_bank_access #(
  parameter int WAYS = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0]      we,
  input  logic [WAYS-1:0] grant_0,
  input  logic [WAYS-1:0] grant_1,
  input  logic [WAYS-1:0] grant_2,
  input  logic [WAYS-1:0] grant_3
);

  logic active;
  bit   fired = 1'b0;

  rapla_check_arm #(.NAME("bank_access")) u_arm (.clk(clk), .rst(rst), .fired(fired), .active(active));

  logic [WAYS-1:0] grant [4];

  assign grant = '{grant_0, grant_1, grant_2, grant_3};

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (active && we[bank] && grant[bank] != '0) begin
        $error("check bank_access: bank %0d is written while leaves %b read it", bank, grant[bank]);
        fired <= 1'b1;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// home_read: top
// ----------------------------------------------------------------------------
// Every home read carries the ID of the staging entry that the parker
// allocates to its vertex (specification, section 3.1), and the home reads of
// a batch all come before its summary. The check reduces the updates taken
// at the ingress port as section 2.2 gives, with the ECO rule under
// +revision=eco, and takes entries in order from 0 after a core reset: one
// home entry for each vertex with a record, a continuation entry at the
// vertex's 15th, 30th and each further fifteenth record, and one entry for
// the batch-end token. A read is the next home read when its address is the
// home block of the next vertex under the configured edge base, which the
// check reads in the core; any other read is a chain read.

module rapla_check_home_read (
  input  logic        clk,
  input  logic        rst,
  input  logic        upd_valid,
  input  logic        upd_ready,
  input  logic [63:0] upd_data,
  input  logic        sts_valid,
  input  logic        sts_ready,
  input  logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [5:0]  axi_arid,
  input  logic [39:0] axi_araddr,
  input  logic [39:6] edge_base
);

  localparam int BATCH_LIMIT  = 1024;
  localparam int CONTINUATION = 15;

  logic active;
  bit   fired = 1'b0;

  rapla_check_arm #(.NAME("home_read")) u_arm (.clk(clk), .rst(rst), .fired(fired), .active(active));

  typedef struct {
    int unsigned batch;
    logic [23:0] vertex;
    logic [5:0]  entry;
  } home_t;

  bit          eco = 1'b0;
  logic [1:0]  ops [logic [55:0]];   // first operation in bit 1, latest in bit 0
  int          batch_size = 0;
  int unsigned batches    = 0;
  int unsigned summaries  = 0;
  int unsigned next_entry = 0;
  home_t       expected [$];
  longint      matched    = 0;

  initial begin
    string revision;
    if ($value$plusargs("revision=%s", revision) || $value$plusargs("rev=%s", revision)) begin
      eco = revision == "eco";
    end
  end

  function automatic void take_vertex(input logic [23:0] vertex, input int count);
    expected.push_back('{batch: batches, vertex: vertex, entry: 6'(next_entry)});
    next_entry = (next_entry + 1 + count / CONTINUATION) % 64;
  endfunction

  // The records of a batch in key order, so in ascending source order.
  function automatic void close_batch();
    logic [55:0] key;
    logic [23:0] vertex;
    int          count;
    count  = 0;
    vertex = '0;
    if (ops.first(key)) begin
      do begin
        if (!(eco && ops[key] == 2'b10)) begin
          if (count > 0 && key[55:32] != vertex) begin
            take_vertex(vertex, count);
            count = 0;
          end
          vertex = key[55:32];
          count  = count + 1;
        end
      end while (ops.next(key));
    end
    if (count > 0) begin
      take_vertex(vertex, count);
    end
    next_entry = (next_entry + 1) % 64;
    ops.delete();
    batch_size = 0;
    batches    = batches + 1;
  endfunction

  always @(posedge clk) begin
    logic [55:0] key;
    if (rst) begin
      ops.delete();
      expected.delete();
      batch_size = 0;
      batches    = 0;
      summaries  = 0;
      next_entry = 0;
    end else begin
      if (axi_arvalid && axi_arready && expected.size() > 0
          && axi_araddr == {edge_base + 34'(expected[0].vertex), 6'd0}) begin
        if (active && axi_arid != expected[0].entry) begin
          $error("check home_read: home read of vertex %0d (address %h, batch %0d) with ID %0d, its staging entry is %0d",
                 expected[0].vertex, axi_araddr, expected[0].batch, axi_arid, expected[0].entry);
          fired <= 1'b1;
        end
        void'(expected.pop_front());
        matched = matched + 1;
      end
      if (sts_valid && sts_ready) begin
        if (active && expected.size() > 0 && expected[0].batch <= summaries) begin
          $error("check home_read: summary of batch %0d before the home read of vertex %0d (entry %0d, batch %0d)",
                 summaries, expected[0].vertex, expected[0].entry, expected[0].batch);
          fired <= 1'b1;
        end
        summaries = summaries + 1;
      end
      if (upd_valid && upd_ready && !upd_data[63]) begin
        key = {upd_data[55:32], upd_data[31:0]};
        if (ops.exists(key)) begin
          ops[key][0] = upd_data[56];
        end else begin
          ops[key] = {upd_data[56], upd_data[56]};
        end
        batch_size = batch_size + 1;
        if (upd_data[62] || batch_size == BATCH_LIMIT) begin
          close_batch();
        end
      end
    end
  end

  final begin
    if ($test$plusargs("checks_report")) begin
      $display("CHECK NOTE home_read %m: %0d home reads matched, %0d batches since the last core reset",
               matched, batches);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// scan_tie: top
// ----------------------------------------------------------------------------
// The RTL ties every scan output low, and the flow stitches the chains to
// them (specification, section 9.2). In the final netlist a scan output
// follows the last flip-flop of its chain, so sign-off's bench, which also
// runs on netlists, cannot require 0 there, and this check of the RTL does.

module rapla_check_scan_tie (
  input  logic        clk,
  input  logic        rst,
  input  logic [16:0] scan_out
);

  logic active;
  bit   fired = 1'b0;

  rapla_check_arm #(.NAME("scan_tie")) u_arm (.clk(clk), .rst(rst), .fired(fired), .active(active));

  always @(posedge clk) begin
    if (active && scan_out !== 17'd0) begin
      $error("check scan_tie: scan_out reads %b, not 0", scan_out);
      fired <= 1'b1;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind rapla_merge_node rapla_check_tag_spread #(
  .TAG_W       (TAG_W)
) u_check_tag_spread (
  .clk         (clk),
  .rst         (rst),
  .left_valid  (left_valid),
  .left_tag    (left_tag),
  .left_open   (left_open),
  .right_valid (right_valid),
  .right_tag   (right_tag),
  .right_open  (right_open),
  .queue_count (u_queue.count),
  .queue_head  (out_data[REC_W-1 -: TAG_W]),
  .queue_tail  (u_queue.tail[REC_W-1 -: TAG_W]),
  .open_tag    (open_tag)
);

bind rapla_sort_fifo2 rapla_check_queue_fill u_check_queue_fill (
  .clk         (clk),
  .rst         (rst),
  .push        (push),
  .pop         (pop),
  .count       (count)
);

bind rapla_merge_leaf rapla_check_leaf_fill u_check_leaf_fill (
  .clk          (clk),
  .rst          (rst),
  .queue_count  (queue_count),
  .stage1_valid (stage1_valid),
  .stage2_valid (stage2_valid)
);

bind rapla_run_former rapla_check_former_group u_check_former_group (
  .clk          (clk),
  .rst          (rst),
  .sort_count   (sort_count),
  .sort_full    (sort_full),
  .sort_last    (sort_last)
);

bind rapla_run_former rapla_check_former_run u_check_former_run (
  .clk          (clk),
  .rst          (rst),
  .out_valid    (out_valid),
  .out_count    (out_count),
  .out_index    (out_index),
  .out_position (out_position)
);

bind rapla_pass_ctrl rapla_check_size_queue u_check_size_queue (
  .clk          (clk),
  .rst          (rst),
  .size_write   (size_write),
  .size_read    (size_read),
  .final_count  (final_count),
  .size_head    (size_head),
  .sink_cancel  (sink_cancel)
);

bind rapla_sort_path rapla_check_buffer_reuse #(
  .WAYS          (MERGE_WAYS),
  .PASS_BITS     (PASS_BITS)
) u_check_buffer_reuse (
  .clk           (clk),
  .rst           (rst),
  .read_batch    (read_batch),
  .read_pass     (read_pass),
  .owner_a       (owner_a),
  .owner_b       (owner_b),
  .write_a_valid (write_a_valid),
  .write_a_first (write_a_first),
  .write_a_owner (write_a_owner),
  .write_b_valid (write_b_valid),
  .write_b_first (write_b_first),
  .write_b_owner (write_b_owner)
);

bind rapla_runbuf_port rapla_check_bank_fill u_check_bank_fill (
  .clk          (clk),
  .rst          (rst),
  .write_valid  (write_valid),
  .write_first  (write_first),
  .write_last   (write_last),
  .we           (we),
  .addr         (addr),
  .slot_valid   (slot_valid),
  .slot_word_0  (slot_word[0]),
  .slot_word_1  (slot_word[1]),
  .slot_word_2  (slot_word[2]),
  .slot_word_3  (slot_word[3]),
  .issued       (issued),
  .written      (written_r),
  .closed       (closed_r)
);

bind rapla_runbuf_port rapla_check_bank_access #(
  .WAYS         (WAYS)
) u_check_bank_access (
  .clk          (clk),
  .rst          (rst),
  .we           (we),
  .grant_0      (bank_grant[0]),
  .grant_1      (bank_grant[1]),
  .grant_2      (bank_grant[2]),
  .grant_3      (bank_grant[3])
);

bind rapla_asm rapla_check_home_read u_check_home_read (
  .clk          (clk),
  .rst          (rst),
  .upd_valid    (upd_valid),
  .upd_ready    (upd_ready),
  .upd_data     (upd_data),
  .sts_valid    (sts_valid),
  .sts_ready    (sts_ready),
  .axi_arvalid  (axi_arvalid),
  .axi_arready  (axi_arready),
  .axi_arid     (axi_arid),
  .axi_araddr   (axi_araddr),
  .edge_base    (cfg_edge_base)
);

bind rapla_asm rapla_check_scan_tie u_check_scan_tie (
  .clk          (clk),
  .rst          (rst),
  .scan_out     (scan_out)
);
