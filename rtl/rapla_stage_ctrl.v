// ----------------------------------------------------------------------------
// rapla_stage_ctrl.v: staging entries, home read queue and batch barrier
// ----------------------------------------------------------------------------

module rapla_stage_ctrl (
  input             clk,
  input             rst,

  input             alloc_valid,
  input             alloc_home,
  input             alloc_token,
  input      [23:0] alloc_vertex,
  input      [1:0]  close_count,
  output     [5:0]  alloc_index,
  output            room,

  output     [6:0]  alloc_ptr,
  output     [6:0]  close_ptr,
  output     [63:0] kind_home,
  output     [63:0] kind_token,
  output     [63:0] arrived,
  input             entry_free,
  input             chain_clear,
  input      [5:0]  chain_entry,

  input             read_done,
  input      [5:0]  read_done_entry,
  input             barrier_release,

  output            home_valid,
  input             home_ready,
  output     [5:0]  home_entry,
  output     [23:0] home_vertex,

  output            idle
);

  // ---------------------------------------------------------------- pointers
  // Pointers carry a wrap bit, so equal low bits with different wrap bits
  // means 64 entries in use.
  reg  [6:0]  alloc_q;
  reg  [6:0]  close_q;
  reg  [6:0]  free_q;
  wire [6:0]  in_use;

  assign alloc_ptr   = alloc_q;
  assign close_ptr   = close_q;
  assign alloc_index = alloc_q[5:0];
  assign in_use      = alloc_q - free_q;

  always @(posedge clk) begin
    if (rst) begin
      alloc_q <= 7'd0;
      close_q <= 7'd0;
      free_q  <= 7'd0;
    end else begin
      alloc_q <= alloc_q + {6'd0, alloc_valid};
      close_q <= close_q + {5'd0, close_count};
      free_q  <= free_q + {6'd0, entry_free};
    end
  end

  // ---------------------------------------------------------------- entry table
  reg  [63:0] home_q;
  reg  [63:0] token_q;
  reg  [63:0] arrived_q;

  assign kind_home  = home_q;
  assign kind_token = token_q;
  assign arrived    = arrived_q;

  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : table_row
      wire allocate;

      assign allocate = alloc_valid & (alloc_q[5:0] == e);

      always @(posedge clk) begin
        if (rst) begin
          home_q[e]    <= 1'b0;
          token_q[e]   <= 1'b0;
          arrived_q[e] <= 1'b0;
        end else begin
          if (allocate) begin
            home_q[e]  <= alloc_home;
            token_q[e] <= alloc_token;
          end
          if (allocate | (chain_clear & (chain_entry == e))) begin
            arrived_q[e] <= 1'b0;
          end else if (read_done & (read_done_entry == e)) begin
            arrived_q[e] <= 1'b1;
          end
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------- home read queue
  // Home reads and batch tokens queue in allocation order. A token at the head
  // holds every later read until the batch before it has been written back.
  reg  [30:0] queue [0:7];
  reg  [3:0]  queue_head;
  reg  [3:0]  queue_tail;
  reg         barrier_open;
  wire [3:0]  queue_fill;
  wire        queue_push;
  wire        queue_live;
  wire [30:0] queue_out;
  wire        queue_token;
  wire        pass_token;
  wire        queue_pop;

  assign queue_fill  = queue_tail - queue_head;
  assign queue_push  = alloc_valid & (alloc_home | alloc_token);
  assign queue_live  = (queue_head != queue_tail);
  assign queue_out   = queue[queue_head[2:0]];
  assign queue_token = queue_out[30];
  assign pass_token  = queue_live & queue_token & barrier_open;
  assign queue_pop   = pass_token | (home_valid & home_ready);

  assign home_valid  = queue_live & ~queue_token;
  assign home_entry  = queue_out[29:24];
  assign home_vertex = queue_out[23:0];

  always @(posedge clk) begin
    if (rst) begin
      queue_head   <= 4'd0;
      queue_tail   <= 4'd0;
      barrier_open <= 1'b0;
    end else begin
      queue_head   <= queue_head + {3'd0, queue_pop};
      queue_tail   <= queue_tail + {3'd0, queue_push};
      barrier_open <= (barrier_open & ~pass_token) | barrier_release;
    end
  end

  always @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail[2:0]] <= {alloc_token, alloc_index, alloc_vertex};
    end
  end

  // ---------------------------------------------------------------- room
  // The parker registers this as its ready. Two records can be parked before
  // the one it admits, each opening at most one entry and one queued read.
  assign room = (in_use <= 7'd61) & (queue_fill <= 4'd5);

  assign idle = (alloc_q == free_q) & ~queue_live;

endmodule
