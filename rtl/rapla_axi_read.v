// ----------------------------------------------------------------------------
// rapla_axi_read.v: block reads, read data into read staging
// ----------------------------------------------------------------------------

module rapla_axi_read (
  input              clk,
  input              rst,

  input      [39:6]  cfg_edge_base,
  input      [39:6]  cfg_pool_base,

  input              home_valid,
  output             home_ready,
  input      [5:0]   home_entry,
  input      [23:0]  home_vertex,

  input              chain_valid,
  output             chain_ready,
  input      [5:0]   chain_entry,
  input      [27:0]  chain_index,

  output     [5:0]   axi_arid,
  output     [39:0]  axi_araddr,
  output     [7:0]   axi_arlen,
  output     [2:0]   axi_arsize,
  output     [1:0]   axi_arburst,
  output             axi_arvalid,
  input              axi_arready,

  input      [5:0]   axi_rid,
  input      [255:0] axi_rdata,
  input      [1:0]   axi_rresp,
  input              axi_rlast,
  input              axi_rvalid,
  output             axi_rready,

  input              merge_read,
  input      [5:0]   merge_addr,
  output             rdlo_ce,
  output             rdlo_we,
  output     [5:0]   rdlo_addr,
  output     [255:0] rdlo_wdata,
  output             rdhi_ce,
  output             rdhi_we,
  output     [5:0]   rdhi_addr,
  output     [255:0] rdhi_wdata,

  output             read_done,
  output     [5:0]   read_done_entry,
  output reg         count_read,
  output reg         count_chain,
  output reg         count_error,
  output             idle
);

  // ---------------------------------------------------------------- request address
  // Chain reads go first: the merger waits on them, home reads run ahead.
  // The address is registered before the queue, so arready never meets the
  // adder.
  reg         can_push;
  reg         request_valid;
  reg  [33:0] request_address;
  reg  [5:0]  request_id;
  reg         request_chain;
  wire        push;
  wire        request_free;
  wire        take_chain;
  wire        take_home;
  wire [33:0] base;
  wire [27:0] offset;
  wire [33:0] address;

  assign push         = request_valid & can_push;
  assign request_free = ~request_valid | can_push;
  assign take_chain   = chain_valid & request_free;
  assign take_home    = home_valid & request_free & ~chain_valid;
  assign chain_ready  = take_chain;
  assign home_ready   = take_home;
  assign base         = chain_valid ? cfg_pool_base : cfg_edge_base;
  assign offset       = chain_valid ? chain_index : {4'd0, home_vertex};

  rapla_block_adder u_address (
    .base   (base),
    .offset (offset),
    .sum    (address)
  );

  always @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (request_free) begin
      request_valid <= take_chain | take_home;
    end
  end

  always @(posedge clk) begin
    if (take_chain | take_home) begin
      request_address <= address;
      request_id      <= chain_valid ? chain_entry : home_entry;
      request_chain   <= chain_valid;
    end
  end

  // ---------------------------------------------------------------- address queue
  // Two-entry queue, the head drives the channel. can_push is a register, so
  // arready only steers the pop.
  reg         head_valid;
  reg  [33:0] head_address;
  reg  [5:0]  head_id;
  reg         head_chain;
  reg         spare_valid;
  reg  [33:0] spare_address;
  reg  [5:0]  spare_id;
  reg         spare_chain;
  wire        pop;
  wire [1:0]  fill;
  wire [1:0]  fill_next;

  assign pop       = head_valid & axi_arready;
  assign fill      = {1'b0, head_valid} + {1'b0, spare_valid};
  assign fill_next = fill + {1'b0, push} - {1'b0, pop};

  always @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      can_push    <= 1'b0;
    end else begin
      head_valid  <= (fill_next != 2'd0);
      spare_valid <= (fill_next == 2'd2);
      can_push    <= (fill_next != 2'd2);
    end
  end

  always @(posedge clk) begin
    if (pop & spare_valid) begin
      head_address <= spare_address;
      head_id      <= spare_id;
      head_chain   <= spare_chain;
    end else if (push & (~head_valid | pop)) begin
      head_address <= request_address;
      head_id      <= request_id;
      head_chain   <= request_chain;
    end
  end

  always @(posedge clk) begin
    if (push & (spare_valid ? pop : (head_valid & ~pop))) begin
      spare_address <= request_address;
      spare_id      <= request_id;
      spare_chain   <= request_chain;
    end
  end

  assign axi_arid    = head_id;
  assign axi_araddr  = {head_address, 6'd0};
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arvalid = head_valid;

  always @(posedge clk) begin
    if (rst) begin
      count_read  <= 1'b0;
      count_chain <= 1'b0;
    end else begin
      count_read  <= pop;
      count_chain <= pop & head_chain;
    end
  end

  // ---------------------------------------------------------------- read data skid
  // Beats wait here while the merger reads the staging macros, which it does
  // ahead of any beat write.
  reg          beat_valid [0:1];
  reg  [5:0]   beat_id    [0:1];
  reg  [255:0] beat_data  [0:1];
  reg          beat_last  [0:1];
  reg  [1:0]   beat_resp  [0:1];
  reg          rready_q;
  reg          beat_head;
  reg          beat_tail;
  wire         beat_push;
  wire         beat_pop;
  wire [1:0]   beat_fill;
  wire [1:0]   beat_fill_next;

  assign beat_push      = axi_rvalid & rready_q;
  assign beat_pop       = beat_valid[beat_head] & ~merge_read;
  assign beat_fill      = {1'b0, beat_valid[0]} + {1'b0, beat_valid[1]};
  assign beat_fill_next = beat_fill + {1'b0, beat_push} - {1'b0, beat_pop};
  assign axi_rready     = rready_q;

  always @(posedge clk) begin
    if (rst) begin
      rready_q      <= 1'b0;
      beat_head     <= 1'b0;
      beat_tail     <= 1'b0;
      beat_valid[0] <= 1'b0;
      beat_valid[1] <= 1'b0;
    end else begin
      rready_q <= (beat_fill_next != 2'd2);
      if (beat_push) begin
        beat_tail <= ~beat_tail;
      end
      if (beat_pop) begin
        beat_head <= ~beat_head;
      end
      if (beat_push) begin
        beat_valid[beat_tail] <= 1'b1;
      end
      if (beat_pop) begin
        beat_valid[beat_head] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (beat_push) begin
      beat_id[beat_tail]   <= axi_rid;
      beat_data[beat_tail] <= axi_rdata;
      beat_last[beat_tail] <= axi_rlast;
      beat_resp[beat_tail] <= axi_rresp;
    end
  end

  // ---------------------------------------------------------------- read staging port
  // Beat 0 of a block goes to the low macro, beat 1 (rlast) to the high macro.
  wire [5:0]   pop_id;
  wire [255:0] pop_data;
  wire         pop_last;
  wire         write_lo;
  wire         write_hi;

  assign pop_id   = beat_id[beat_head];
  assign pop_data = beat_data[beat_head];
  assign pop_last = beat_last[beat_head];
  assign write_lo = beat_pop & ~pop_last;
  assign write_hi = beat_pop & pop_last;

  assign rdlo_ce    = merge_read | write_lo;
  assign rdlo_we    = write_lo;
  assign rdlo_addr  = merge_read ? merge_addr : pop_id;
  assign rdlo_wdata = pop_data;
  assign rdhi_ce    = merge_read | write_hi;
  assign rdhi_we    = write_hi;
  assign rdhi_addr  = merge_read ? merge_addr : pop_id;
  assign rdhi_wdata = pop_data;

  assign read_done       = write_hi;
  assign read_done_entry = pop_id;

  always @(posedge clk) begin
    if (rst) begin
      count_error <= 1'b0;
    end else begin
      count_error <= beat_pop & (beat_resp[beat_head] != 2'd0);
    end
  end

  assign idle = ~request_valid & ~head_valid & ~beat_valid[0] & ~beat_valid[1];

endmodule
