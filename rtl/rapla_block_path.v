// ----------------------------------------------------------------------------
// rapla_block_path.v: parking, staging, merger, AXI engines and summary
// ----------------------------------------------------------------------------

module rapla_block_path (
  input          clk,
  input          rst,

  input          cnl_valid,
  output         cnl_ready,
  input          cnl_token,
  input  [23:0]  cnl_src,
  input  [31:0]  cnl_dst,
  input          cnl_op,

  input          fl_push_valid,
  output         fl_push_ready,
  input  [27:0]  fl_push_index,
  output         credit,

  input          bd_valid,
  output         bd_ready,
  input  [10:0]  bd_count,
  input          bd_cut,

  input  [39:6]  cfg_edge_base,
  input  [39:6]  cfg_pool_base,
  output         idle,

  output [5:0]   axi_arid,
  output [39:0]  axi_araddr,
  output [7:0]   axi_arlen,
  output [2:0]   axi_arsize,
  output [1:0]   axi_arburst,
  output         axi_arvalid,
  input          axi_arready,
  input  [5:0]   axi_rid,
  input  [255:0] axi_rdata,
  input  [1:0]   axi_rresp,
  input          axi_rlast,
  input          axi_rvalid,
  output         axi_rready,
  output [5:0]   axi_awid,
  output [39:0]  axi_awaddr,
  output [7:0]   axi_awlen,
  output [2:0]   axi_awsize,
  output [1:0]   axi_awburst,
  output         axi_awvalid,
  input          axi_awready,
  output [255:0] axi_wdata,
  output [31:0]  axi_wstrb,
  output         axi_wlast,
  output         axi_wvalid,
  input          axi_wready,
  input  [5:0]   axi_bid,
  input  [1:0]   axi_bresp,
  input          axi_bvalid,
  output         axi_bready,

  output         sts_valid,
  input          sts_ready,
  output [63:0]  sts_data,

  output         rdlo_ce,
  output         rdlo_we,
  output [5:0]   rdlo_addr,
  output [255:0] rdlo_wdata,
  input  [255:0] rdlo_rdata,
  output         rdhi_ce,
  output         rdhi_we,
  output [5:0]   rdhi_addr,
  output [255:0] rdhi_wdata,
  input  [255:0] rdhi_rdata,
  output         wrlo_ce,
  output         wrlo_we,
  output [5:0]   wrlo_addr,
  output [255:0] wrlo_wdata,
  input  [255:0] wrlo_rdata,
  output         wrhi_ce,
  output         wrhi_we,
  output [5:0]   wrhi_addr,
  output [255:0] wrhi_wdata,
  input  [255:0] wrhi_rdata,
  output         fl_ce,
  output         fl_we,
  output [7:0]   fl_addr,
  output [31:0]  fl_wdata,
  input  [31:0]  fl_rdata,

  output [31:0]  cnt_blocks_read,
  output [31:0]  cnt_blocks_written,
  output [31:0]  cnt_splits,
  output [31:0]  cnt_batches,
  output [31:0]  cnt_chain_reads,
  output [15:0]  cnt_axi_errors,
  output [8:0]   free_count
);

  // ---------------------------------------------------------------- parker
  wire         room;
  wire [5:0]   alloc_index;
  wire         alloc_valid;
  wire         alloc_home;
  wire         alloc_token;
  wire [23:0]  alloc_vertex;
  wire [1:0]   close_count;
  wire         park_write;
  wire [5:0]   park_entry;
  wire [511:0] park_data;
  wire         parker_idle;

  rapla_parker u_parker (
    .clk          (clk),
    .rst          (rst),
    .cnl_valid    (cnl_valid),
    .cnl_ready    (cnl_ready),
    .cnl_token    (cnl_token),
    .cnl_src      (cnl_src),
    .cnl_dst      (cnl_dst),
    .cnl_op       (cnl_op),
    .room         (room),
    .alloc_index  (alloc_index),
    .alloc_valid  (alloc_valid),
    .alloc_home   (alloc_home),
    .alloc_token  (alloc_token),
    .alloc_vertex (alloc_vertex),
    .close_count  (close_count),
    .park_write   (park_write),
    .park_entry   (park_entry),
    .park_data    (park_data),
    .idle         (parker_idle)
  );

  // ---------------------------------------------------------------- staging entries
  wire [6:0]   alloc_ptr;
  wire [6:0]   close_ptr;
  wire [63:0]  kind_home;
  wire [63:0]  kind_token;
  wire [63:0]  arrived;
  wire         entry_free;
  wire         chain_clear;
  wire [5:0]   chain_entry;
  wire         read_done;
  wire [5:0]   read_done_entry;
  wire         barrier_release;
  wire         home_valid;
  wire         home_ready;
  wire [5:0]   home_entry;
  wire [23:0]  home_vertex;
  wire         stage_idle;

  rapla_stage_ctrl u_stage (
    .clk             (clk),
    .rst             (rst),
    .alloc_valid     (alloc_valid),
    .alloc_home      (alloc_home),
    .alloc_token     (alloc_token),
    .alloc_vertex    (alloc_vertex),
    .close_count     (close_count),
    .alloc_index     (alloc_index),
    .room            (room),
    .alloc_ptr       (alloc_ptr),
    .close_ptr       (close_ptr),
    .kind_home       (kind_home),
    .kind_token      (kind_token),
    .arrived         (arrived),
    .entry_free      (entry_free),
    .chain_clear     (chain_clear),
    .chain_entry     (chain_entry),
    .read_done       (read_done),
    .read_done_entry (read_done_entry),
    .barrier_release (barrier_release),
    .home_valid      (home_valid),
    .home_ready      (home_ready),
    .home_entry      (home_entry),
    .home_vertex     (home_vertex),
    .idle            (stage_idle)
  );

  // ---------------------------------------------------------------- write staging port
  // The parker writes ahead of any merger read, so a closing entry never waits.
  wire         wr_read;
  wire [5:0]   wr_read_addr;

  assign wrlo_ce    = park_write | wr_read;
  assign wrlo_we    = park_write;
  assign wrlo_addr  = park_write ? park_entry : wr_read_addr;
  assign wrlo_wdata = park_data[255:0];
  assign wrhi_ce    = park_write | wr_read;
  assign wrhi_we    = park_write;
  assign wrhi_addr  = park_write ? park_entry : wr_read_addr;
  assign wrhi_wdata = park_data[511:256];

  // ---------------------------------------------------------------- merger
  wire         rd_read;
  wire [5:0]   rd_read_addr;
  wire         cr_valid;
  wire         cr_ready;
  wire [5:0]   cr_entry;
  wire [27:0]  cr_index;
  wire         fl_pop_valid;
  wire         fl_pop_ready;
  wire [27:0]  fl_pop_index;
  wire         queue_full;
  wire         enq_valid;
  wire [511:0] enq_data;
  wire         enq_home;
  wire [27:0]  enq_index;
  wire         capture_free;
  wire         count_insert;
  wire         count_remove;
  wire         count_noop;
  wire         count_split;
  wire         token_pass;
  wire         merge_idle;

  rapla_block_merge u_merge (
    .clk          (clk),
    .rst          (rst),
    .alloc_ptr    (alloc_ptr),
    .close_ptr    (close_ptr),
    .kind_home    (kind_home),
    .kind_token   (kind_token),
    .arrived      (arrived),
    .entry_free   (entry_free),
    .chain_clear  (chain_clear),
    .chain_entry  (chain_entry),
    .wr_read      (wr_read),
    .wr_read_addr (wr_read_addr),
    .wr_blocked   (park_write),
    .wr_rdata     ({wrhi_rdata, wrlo_rdata}),
    .rd_read      (rd_read),
    .rd_read_addr (rd_read_addr),
    .rd_rdata     ({rdhi_rdata, rdlo_rdata}),
    .cr_valid     (cr_valid),
    .cr_ready     (cr_ready),
    .cr_entry     (cr_entry),
    .cr_index     (cr_index),
    .fl_pop_valid (fl_pop_valid),
    .fl_pop_ready (fl_pop_ready),
    .fl_pop_index (fl_pop_index),
    .queue_full   (queue_full),
    .enq_valid    (enq_valid),
    .enq_data     (enq_data),
    .enq_home     (enq_home),
    .enq_index    (enq_index),
    .capture_free (capture_free),
    .count_insert (count_insert),
    .count_remove (count_remove),
    .count_noop   (count_noop),
    .count_split  (count_split),
    .token_pass   (token_pass),
    .idle         (merge_idle)
  );

  // ---------------------------------------------------------------- read engine
  wire count_read;
  wire count_chain;
  wire read_error;
  wire read_idle;

  rapla_axi_read u_read (
    .clk             (clk),
    .rst             (rst),
    .cfg_edge_base   (cfg_edge_base),
    .cfg_pool_base   (cfg_pool_base),
    .home_valid      (home_valid),
    .home_ready      (home_ready),
    .home_entry      (home_entry),
    .home_vertex     (home_vertex),
    .chain_valid     (cr_valid),
    .chain_ready     (cr_ready),
    .chain_entry     (cr_entry),
    .chain_index     (cr_index),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .merge_read      (rd_read),
    .merge_addr      (rd_read_addr),
    .rdlo_ce         (rdlo_ce),
    .rdlo_we         (rdlo_we),
    .rdlo_addr       (rdlo_addr),
    .rdlo_wdata      (rdlo_wdata),
    .rdhi_ce         (rdhi_ce),
    .rdhi_we         (rdhi_we),
    .rdhi_addr       (rdhi_addr),
    .rdhi_wdata      (rdhi_wdata),
    .read_done       (read_done),
    .read_done_entry (read_done_entry),
    .count_read      (count_read),
    .count_chain     (count_chain),
    .count_error     (read_error),
    .idle            (read_idle)
  );

  // ---------------------------------------------------------------- write engine
  wire count_write;
  wire write_error;
  wire write_idle;

  rapla_axi_write u_write (
    .clk           (clk),
    .rst           (rst),
    .cfg_edge_base (cfg_edge_base),
    .cfg_pool_base (cfg_pool_base),
    .enq_valid     (enq_valid),
    .enq_data      (enq_data),
    .enq_home      (enq_home),
    .enq_index     (enq_index),
    .full          (queue_full),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .count_write   (count_write),
    .count_error   (write_error),
    .idle          (write_idle)
  );

  // ---------------------------------------------------------------- free list
  rapla_freelist u_freelist (
    .clk           (clk),
    .rst           (rst),
    .fl_push_valid (fl_push_valid),
    .fl_push_ready (fl_push_ready),
    .fl_push_index (fl_push_index),
    .fl_pop_valid  (fl_pop_valid),
    .fl_pop_ready  (fl_pop_ready),
    .fl_pop_index  (fl_pop_index),
    .credit        (credit),
    .fl_ce         (fl_ce),
    .fl_we         (fl_we),
    .fl_addr       (fl_addr),
    .fl_wdata      (fl_wdata),
    .fl_rdata      (fl_rdata),
    .free_count    (free_count)
  );

  // ---------------------------------------------------------------- summary
  wire count_batch;
  wire summary_idle;

  rapla_summary u_summary (
    .clk             (clk),
    .rst             (rst),
    .bd_valid        (bd_valid),
    .bd_ready        (bd_ready),
    .bd_count        (bd_count),
    .bd_cut          (bd_cut),
    .count_insert    (count_insert),
    .count_remove    (count_remove),
    .count_noop      (count_noop),
    .count_split     (count_split),
    .token_pass      (token_pass),
    .capture_free    (capture_free),
    .write_idle      (write_idle),
    .barrier_release (barrier_release),
    .sts_valid       (sts_valid),
    .sts_ready       (sts_ready),
    .sts_data        (sts_data),
    .count_batch     (count_batch),
    .idle            (summary_idle)
  );

  // ---------------------------------------------------------------- counters
  reg [31:0] blocks_read;
  reg [31:0] blocks_written;
  reg [31:0] splits;
  reg [31:0] batches;
  reg [31:0] chain_reads;
  reg [15:0] axi_errors;
  reg        split_q;

  always @(posedge clk) begin
    if (rst) begin
      blocks_read    <= 32'd0;
      blocks_written <= 32'd0;
      splits         <= 32'd0;
      batches        <= 32'd0;
      chain_reads    <= 32'd0;
      axi_errors     <= 16'd0;
      split_q        <= 1'b0;
    end else begin
      split_q        <= count_split;
      blocks_read    <= blocks_read + {31'd0, count_read};
      blocks_written <= blocks_written + {31'd0, count_write};
      splits         <= splits + {31'd0, split_q};
      batches        <= batches + {31'd0, count_batch};
      chain_reads    <= chain_reads + {31'd0, count_chain};
      axi_errors     <= axi_errors + {15'd0, read_error} + {15'd0, write_error};
    end
  end

  assign cnt_blocks_read    = blocks_read;
  assign cnt_blocks_written = blocks_written;
  assign cnt_splits         = splits;
  assign cnt_batches        = batches;
  assign cnt_chain_reads    = chain_reads;
  assign cnt_axi_errors     = axi_errors;

  // ---------------------------------------------------------------- idle
  assign idle = parker_idle & stage_idle & merge_idle & read_idle & write_idle & summary_idle;

endmodule
