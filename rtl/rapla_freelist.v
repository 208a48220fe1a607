// ----------------------------------------------------------------------------
// rapla_freelist.v: circular queue of free block indices
// ----------------------------------------------------------------------------

module rapla_freelist (
  input             clk,
  input             rst,

  input             fl_push_valid,
  output reg        fl_push_ready,
  input      [27:0] fl_push_index,

  output            fl_pop_valid,
  input             fl_pop_ready,
  output     [27:0] fl_pop_index,
  output reg        credit,

  output            fl_ce,
  output            fl_we,
  output     [7:0]  fl_addr,
  output     [31:0] fl_wdata,
  input      [31:0] fl_rdata,

  output     [8:0]  free_count
);

  // ---------------------------------------------------------------- push skid
  // Pushes wait here while the queue refills its head from the macro.
  reg         push_valid [0:1];
  reg  [27:0] push_index [0:1];
  reg         push_head;
  reg         push_tail;
  wire        push_take;
  wire        push_drain;
  wire [1:0]  push_fill;
  wire [1:0]  push_fill_next;

  // ---------------------------------------------------------------- queue
  // The head register holds a copy of the word at the read pointer, so a pop
  // needs no macro access. The held count includes the skid.
  reg  [8:0]  write_ptr;
  reg  [8:0]  read_ptr;
  reg         head_valid;
  reg  [27:0] head_index;
  reg         refill;
  reg  [8:0]  held;
  wire        pop;
  wire        stored_empty;
  wire        want_refill;
  wire [8:0]  read_next;
  wire [8:0]  held_next;

  assign pop          = head_valid & fl_pop_ready;
  assign read_next    = read_ptr + {8'd0, pop};
  assign stored_empty = (write_ptr == read_ptr);
  assign want_refill  = ~head_valid & ~refill & ~stored_empty;

  assign push_take      = fl_push_valid & fl_push_ready;
  assign push_drain     = push_valid[push_head] & ~want_refill;
  assign push_fill      = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
  assign push_fill_next = push_fill + {1'b0, push_take} - {1'b0, push_drain};
  assign held_next      = held + {8'd0, push_take} - {8'd0, pop};

  always @(posedge clk) begin
    if (rst) begin
      push_head     <= 1'b0;
      push_tail     <= 1'b0;
      push_valid[0] <= 1'b0;
      push_valid[1] <= 1'b0;
      fl_push_ready <= 1'b0;
      held          <= 9'd0;
    end else begin
      if (push_take) begin
        push_tail             <= ~push_tail;
        push_valid[push_tail] <= 1'b1;
      end
      if (push_drain) begin
        push_head             <= ~push_head;
        push_valid[push_head] <= 1'b0;
      end
      fl_push_ready <= (push_fill_next != 2'd2) & (held_next != 9'd256);
      held          <= held_next;
    end
  end

  always @(posedge clk) begin
    if (push_take) begin
      push_index[push_tail] <= fl_push_index;
    end
  end

  // ---------------------------------------------------------------- head
  // A push into an empty queue also loads the head, which saves the refill read.
  wire bypass;

  assign bypass = push_drain & stored_empty & ~head_valid;

  always @(posedge clk) begin
    if (rst) begin
      write_ptr  <= 9'd0;
      read_ptr   <= 9'd0;
      head_valid <= 1'b0;
      refill     <= 1'b0;
      credit     <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {8'd0, push_drain};
      read_ptr  <= read_next;
      refill    <= want_refill;
      credit    <= pop;
      if (refill | bypass) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (bypass) begin
      head_index <= push_index[push_head];
    end else if (refill) begin
      head_index <= fl_rdata[27:0];
    end
  end

  assign fl_pop_valid = head_valid;
  assign fl_pop_index = head_index;

  assign fl_ce    = want_refill | push_drain;
  assign fl_we    = push_drain;
  assign fl_addr  = push_drain ? write_ptr[7:0] : read_ptr[7:0];
  assign fl_wdata = {4'd0, push_index[push_head]};

  assign free_count = held;

endmodule
