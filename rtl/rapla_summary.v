// ----------------------------------------------------------------------------
// rapla_summary.v: per-batch counters and summary records
// ----------------------------------------------------------------------------

module rapla_summary (
  input             clk,
  input             rst,

  input             bd_valid,
  output reg        bd_ready,
  input      [10:0] bd_count,
  input             bd_cut,

  input             count_insert,
  input             count_remove,
  input             count_noop,
  input             count_split,
  input             token_pass,
  output            capture_free,

  input             write_idle,
  output reg        barrier_release,

  output reg        sts_valid,
  input             sts_ready,
  output reg [63:0] sts_data,
  output reg        count_batch,

  output            idle
);

  // ---------------------------------------------------------------- batch descriptors
  reg  [11:0] desc      [0:3];
  reg  [1:0]  desc_head;
  reg  [1:0]  desc_tail;
  reg  [2:0]  desc_fill;
  wire        desc_push;
  wire        desc_pop;
  wire [2:0]  desc_fill_next;

  assign desc_push      = bd_valid & bd_ready;
  assign desc_fill_next = desc_fill + {2'd0, desc_push} - {2'd0, desc_pop};

  always @(posedge clk) begin
    if (rst) begin
      desc_head <= 2'd0;
      desc_tail <= 2'd0;
      desc_fill <= 3'd0;
      bd_ready  <= 1'b0;
    end else begin
      desc_head <= desc_head + {1'b0, desc_pop};
      desc_tail <= desc_tail + {1'b0, desc_push};
      desc_fill <= desc_fill_next;
      bd_ready  <= (desc_fill_next != 3'd4);
    end
  end

  always @(posedge clk) begin
    if (desc_push) begin
      desc[desc_tail] <= {bd_cut, bd_count};
    end
  end

  // ---------------------------------------------------------------- counters
  // The merger's count pulses come off its compare path, so they are
  // registered once here. The token pulse is delayed with them to keep order.
  reg         insert_q;
  reg         remove_q;
  reg         noop_q;
  reg         split_q;
  reg         token_q;
  reg  [10:0] inserts;
  reg  [10:0] removes;
  reg  [10:0] noops;
  reg  [10:0] splits;

  always @(posedge clk) begin
    if (rst) begin
      insert_q <= 1'b0;
      remove_q <= 1'b0;
      noop_q   <= 1'b0;
      split_q  <= 1'b0;
      token_q  <= 1'b0;
    end else begin
      insert_q <= count_insert;
      remove_q <= count_remove;
      noop_q   <= count_noop;
      split_q  <= count_split;
      token_q  <= token_pass;
    end
  end

  always @(posedge clk) begin
    if (rst | token_q) begin
      inserts <= 11'd0;
      removes <= 11'd0;
      noops   <= 11'd0;
      splits  <= 11'd0;
    end else begin
      inserts <= inserts + {10'd0, insert_q};
      removes <= removes + {10'd0, remove_q};
      noops   <= noops + {10'd0, noop_q};
      splits  <= splits + {10'd0, split_q};
    end
  end

  // ---------------------------------------------------------------- held batch
  // A batch is held from its token until its writes are answered, which also
  // opens the read barrier, and then until its record leaves.
  reg         held_valid;
  reg         held_drained;
  reg  [43:0] held_counts;
  reg  [7:0]  batch_number;
  wire        drain;
  wire        send;

  assign capture_free = ~held_valid & ~token_q;
  assign drain        = held_valid & ~held_drained & write_idle;
  assign send         = held_valid & held_drained & (desc_fill != 3'd0) & (~sts_valid | sts_ready);
  assign desc_pop     = send;

  always @(posedge clk) begin
    if (rst) begin
      held_valid      <= 1'b0;
      held_drained    <= 1'b0;
      barrier_release <= 1'b0;
    end else begin
      barrier_release <= drain;
      if (token_q) begin
        held_valid   <= 1'b1;
        held_drained <= 1'b0;
      end else if (send) begin
        held_valid <= 1'b0;
      end else if (drain) begin
        held_drained <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (token_q) begin
      held_counts <= {inserts, removes, noops, splits};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      sts_valid    <= 1'b0;
      batch_number <= 8'd0;
      count_batch  <= 1'b0;
    end else begin
      count_batch <= sts_valid & sts_ready;
      if (send) begin
        sts_valid    <= 1'b1;
        batch_number <= batch_number + 8'd1;
      end else if (sts_ready) begin
        sts_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (send) begin
      sts_data <= {desc[desc_head], held_counts, batch_number};
    end
  end

  assign idle = ~held_valid & ~token_q & ~sts_valid & (desc_fill == 3'd0);

endmodule
