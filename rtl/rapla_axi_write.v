// ----------------------------------------------------------------------------
// rapla_axi_write.v: two-block output queue and block writes
// ----------------------------------------------------------------------------

module rapla_axi_write (
  input              clk,
  input              rst,

  input      [39:6]  cfg_edge_base,
  input      [39:6]  cfg_pool_base,

  input              enq_valid,
  input      [511:0] enq_data,
  input              enq_home,
  input      [27:0]  enq_index,
  output             full,

  output     [5:0]   axi_awid,
  output     [39:0]  axi_awaddr,
  output     [7:0]   axi_awlen,
  output     [2:0]   axi_awsize,
  output     [1:0]   axi_awburst,
  output             axi_awvalid,
  input              axi_awready,

  output     [255:0] axi_wdata,
  output     [31:0]  axi_wstrb,
  output             axi_wlast,
  output             axi_wvalid,
  input              axi_wready,

  input      [5:0]   axi_bid,
  input      [1:0]   axi_bresp,
  input              axi_bvalid,
  output             axi_bready,

  output reg         count_write,
  output reg         count_error,
  output             idle
);

  // ---------------------------------------------------------------- block queue
  // Blocks enter slot B and move to slot A, the block on the write channel.
  // A's low half drives the write data and after beat 0 its high half moves
  // down, so wdata comes straight from flops. Beats of a block start once its
  // address has been issued.
  reg          a_valid;
  reg  [255:0] a_lo;
  reg  [255:0] a_hi;
  reg          a_beat;
  reg  [33:0]  a_address;
  reg          a_sent;
  reg          b_valid;
  reg  [511:0] b_data;
  reg  [33:0]  b_address;
  reg          b_sent;
  reg          wvalid_q;

  wire         beat;
  wire         a_done;
  wire         b_to_a;
  wire         a_valid_next;
  wire         b_valid_next;
  reg          a_sent_next;
  reg          b_sent_next;
  wire [33:0]  enq_base;
  wire [33:0]  enq_address;

  assign full         = a_valid & b_valid;
  assign beat         = wvalid_q & axi_wready;
  assign a_done       = beat & a_beat;
  assign b_to_a       = b_valid & (~a_valid | a_done);
  assign a_valid_next = b_to_a | (a_valid & ~a_done);
  assign b_valid_next = enq_valid | (b_valid & ~b_to_a);
  assign enq_base     = enq_home ? cfg_edge_base : cfg_pool_base;

  rapla_block_adder u_address (
    .base   (enq_base),
    .offset (enq_index),
    .sum    (enq_address)
  );

  always @(posedge clk) begin
    if (rst) begin
      a_valid  <= 1'b0;
      b_valid  <= 1'b0;
      a_sent   <= 1'b0;
      b_sent   <= 1'b0;
      wvalid_q <= 1'b0;
    end else begin
      a_valid  <= a_valid_next;
      b_valid  <= b_valid_next;
      a_sent   <= a_sent_next;
      b_sent   <= b_sent_next;
      wvalid_q <= a_valid_next & a_sent_next;
    end
  end

  always @(posedge clk) begin
    if (b_to_a) begin
      a_lo <= b_data[255:0];
    end else if (beat) begin
      a_lo <= a_hi;
    end
  end

  always @(posedge clk) begin
    if (b_to_a) begin
      a_hi      <= b_data[511:256];
      a_address <= b_address;
    end
  end

  always @(posedge clk) begin
    if (enq_valid) begin
      b_data    <= enq_data;
      b_address <= enq_address;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      a_beat <= 1'b0;
    end else if (beat) begin
      a_beat <= ~a_beat;
    end
  end

  // ---------------------------------------------------------------- address channel
  // Addresses leave in block order, and the sent flag follows a block from B
  // to A. At most 128 writes wait for their responses, each counted from the
  // cycle its address is offered. The block address is formed on entry to B,
  // so awready only steers a select.
  reg         aw_valid_q;
  reg  [33:0] aw_address;
  reg  [7:0]  outstanding;
  wire        aw_load;
  wire        aw_from_a;
  wire        aw_from_b;

  assign aw_load   = (~aw_valid_q | axi_awready) & ~outstanding[7];
  assign aw_from_a = aw_load & a_valid & ~a_sent;
  assign aw_from_b = aw_load & b_valid & a_sent & ~b_sent;

  always @(*) begin
    if (b_to_a) begin
      a_sent_next = b_sent | aw_from_b;
    end else begin
      a_sent_next = a_sent | aw_from_a;
    end
    if (enq_valid) begin
      b_sent_next = 1'b0;
    end else begin
      b_sent_next = b_sent | aw_from_b;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      aw_valid_q <= 1'b0;
    end else if (~aw_valid_q | axi_awready) begin
      aw_valid_q <= aw_from_a | aw_from_b;
    end
  end

  always @(posedge clk) begin
    if (aw_from_a | aw_from_b) begin
      aw_address <= aw_from_a ? a_address : b_address;
    end
  end

  assign axi_awid    = 6'd0;
  assign axi_awaddr  = {aw_address, 6'd0};
  assign axi_awlen   = 8'd1;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awvalid = aw_valid_q;

  assign axi_wdata  = a_lo;
  assign axi_wstrb  = 32'hffff_ffff;
  assign axi_wlast  = a_beat;
  assign axi_wvalid = wvalid_q;

  // ---------------------------------------------------------------- responses
  reg        bready_q;
  reg        b_seen;
  reg        b_error;
  wire       aw_fire;

  assign aw_fire    = aw_valid_q & axi_awready;
  assign axi_bready = bready_q;

  always @(posedge clk) begin
    if (rst) begin
      bready_q    <= 1'b0;
      b_seen      <= 1'b0;
      b_error     <= 1'b0;
      outstanding <= 8'd0;
      count_write <= 1'b0;
      count_error <= 1'b0;
    end else begin
      bready_q    <= 1'b1;
      b_seen      <= axi_bvalid & bready_q;
      b_error     <= axi_bvalid & bready_q & (axi_bresp != 2'd0);
      outstanding <= outstanding + {7'd0, aw_from_a | aw_from_b} - {7'd0, b_seen};
      count_write <= aw_fire;
      count_error <= b_error;
    end
  end

  assign idle = ~a_valid & ~b_valid & ~aw_valid_q & (outstanding == 8'd0) & ~b_seen;

endmodule
