// ----------------------------------------------------------------------------
// rapla_asm.v: Rapla-ASM top level
// ----------------------------------------------------------------------------

module rapla_asm #(
    parameter MERGE_WAYS = 8
) (
    // Clocks, resets and test
    input          clk,
    input          rst_n,
    input          ring_clk,
    input          ring_rst_n,
    input          test_mode,
    input          scan_en,
    input  [16:0]  scan_in,
    output [16:0]  scan_out,

    // Ingress
    input          upd_valid,
    output         upd_ready,
    input  [63:0]  upd_data,
    output         upd_credit,

    // Summary
    output         sts_valid,
    input          sts_ready,
    output [63:0]  sts_data,
    output         sts_busy,

    // Register ring
    input          ring_in_valid,
    input  [31:0]  ring_in_data,
    output         ring_out_valid,
    output [31:0]  ring_out_data,

    // AXI4 read address
    output [5:0]   axi_arid,
    output [39:0]  axi_araddr,
    output [7:0]   axi_arlen,
    output [2:0]   axi_arsize,
    output [1:0]   axi_arburst,
    output         axi_arvalid,
    input          axi_arready,

    // AXI4 read data
    input  [5:0]   axi_rid,
    input  [255:0] axi_rdata,
    input  [1:0]   axi_rresp,
    input          axi_rlast,
    input          axi_rvalid,
    output         axi_rready,

    // AXI4 write address
    output [5:0]   axi_awid,
    output [39:0]  axi_awaddr,
    output [7:0]   axi_awlen,
    output [2:0]   axi_awsize,
    output [1:0]   axi_awburst,
    output         axi_awvalid,
    input          axi_awready,

    // AXI4 write data
    output [255:0] axi_wdata,
    output [31:0]  axi_wstrb,
    output         axi_wlast,
    output         axi_wvalid,
    input          axi_wready,

    // AXI4 write response
    input  [5:0]   axi_bid,
    input  [1:0]   axi_bresp,
    input          axi_bvalid,
    output         axi_bready
);

    // Scan chains are stitched by the flow
    assign scan_out = 17'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire rst;
    wire ring_rst;

    rapla_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    rapla_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst       (ring_rst)
    );

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    wire         cfg_valid;
    wire         ing_valid;
    wire         ing_ready;
    wire [55:0]  ing_key;
    wire         ing_op;
    wire         ing_last;
    wire         fl_push_valid;
    wire         fl_push_ready;
    wire [27:0]  fl_push_index;
    wire         bd_valid;
    wire         bd_ready;
    wire [10:0]  bd_count;
    wire         bd_cut;
    wire         ingress_holds_update;
    wire [31:0]  cnt_updates;

    rapla_ingress u_ingress (
        .clk           (clk),
        .rst           (rst),
        .cfg_valid     (cfg_valid),
        .upd_valid     (upd_valid),
        .upd_ready     (upd_ready),
        .upd_data      (upd_data),
        .ing_valid     (ing_valid),
        .ing_ready     (ing_ready),
        .ing_key       (ing_key),
        .ing_op        (ing_op),
        .ing_last      (ing_last),
        .fl_push_valid (fl_push_valid),
        .fl_push_ready (fl_push_ready),
        .fl_push_index (fl_push_index),
        .bd_valid      (bd_valid),
        .bd_ready      (bd_ready),
        .bd_count      (bd_count),
        .bd_cut        (bd_cut),
        .holds_update  (ingress_holds_update),
        .updates       (cnt_updates)
    );

    // ------------------------------------------------------------------------
    // Sort path
    // ------------------------------------------------------------------------

    wire [3:0]   ra_ce;
    wire [3:0]   ra_we;
    wire [31:0]  ra_addr;
    wire [255:0] ra_wdata;
    wire [255:0] ra_rdata;
    wire [3:0]   rb_ce;
    wire [3:0]   rb_we;
    wire [31:0]  rb_addr;
    wire [255:0] rb_wdata;
    wire [255:0] rb_rdata;
    wire         cnl_valid;
    wire         cnl_ready;
    wire         cnl_token;
    wire [23:0]  cnl_src;
    wire [31:0]  cnl_dst;
    wire         cnl_op;
    wire         sort_idle;

    rapla_sort_path #(
        .MERGE_WAYS (MERGE_WAYS)
    ) u_sort_path (
        .clk       (clk),
        .rst       (rst),
        .ing_valid (ing_valid),
        .ing_ready (ing_ready),
        .ing_key   (ing_key),
        .ing_op    (ing_op),
        .ing_last  (ing_last),
        .ra_ce     (ra_ce),
        .ra_we     (ra_we),
        .ra_addr   (ra_addr),
        .ra_wdata  (ra_wdata),
        .ra_rdata  (ra_rdata),
        .rb_ce     (rb_ce),
        .rb_we     (rb_we),
        .rb_addr   (rb_addr),
        .rb_wdata  (rb_wdata),
        .rb_rdata  (rb_rdata),
        .cnl_valid (cnl_valid),
        .cnl_ready (cnl_ready),
        .cnl_token (cnl_token),
        .cnl_src   (cnl_src),
        .cnl_dst   (cnl_dst),
        .cnl_op    (cnl_op),
        .idle      (sort_idle)
    );

    // ------------------------------------------------------------------------
    // Run buffer macros
    // ------------------------------------------------------------------------

    rapla_sram_256x64 u_runbuf_a_bank0 (
        .clk   (clk),
        .ce    (ra_ce[0]),
        .we    (ra_we[0]),
        .addr  (ra_addr[7:0]),
        .wdata (ra_wdata[63:0]),
        .rdata (ra_rdata[63:0])
    );

    rapla_sram_256x64 u_runbuf_a_bank1 (
        .clk   (clk),
        .ce    (ra_ce[1]),
        .we    (ra_we[1]),
        .addr  (ra_addr[15:8]),
        .wdata (ra_wdata[127:64]),
        .rdata (ra_rdata[127:64])
    );

    rapla_sram_256x64 u_runbuf_a_bank2 (
        .clk   (clk),
        .ce    (ra_ce[2]),
        .we    (ra_we[2]),
        .addr  (ra_addr[23:16]),
        .wdata (ra_wdata[191:128]),
        .rdata (ra_rdata[191:128])
    );

    rapla_sram_256x64 u_runbuf_a_bank3 (
        .clk   (clk),
        .ce    (ra_ce[3]),
        .we    (ra_we[3]),
        .addr  (ra_addr[31:24]),
        .wdata (ra_wdata[255:192]),
        .rdata (ra_rdata[255:192])
    );

    rapla_sram_256x64 u_runbuf_b_bank0 (
        .clk   (clk),
        .ce    (rb_ce[0]),
        .we    (rb_we[0]),
        .addr  (rb_addr[7:0]),
        .wdata (rb_wdata[63:0]),
        .rdata (rb_rdata[63:0])
    );

    rapla_sram_256x64 u_runbuf_b_bank1 (
        .clk   (clk),
        .ce    (rb_ce[1]),
        .we    (rb_we[1]),
        .addr  (rb_addr[15:8]),
        .wdata (rb_wdata[127:64]),
        .rdata (rb_rdata[127:64])
    );

    rapla_sram_256x64 u_runbuf_b_bank2 (
        .clk   (clk),
        .ce    (rb_ce[2]),
        .we    (rb_we[2]),
        .addr  (rb_addr[23:16]),
        .wdata (rb_wdata[191:128]),
        .rdata (rb_rdata[191:128])
    );

    rapla_sram_256x64 u_runbuf_b_bank3 (
        .clk   (clk),
        .ce    (rb_ce[3]),
        .we    (rb_we[3]),
        .addr  (rb_addr[31:24]),
        .wdata (rb_wdata[255:192]),
        .rdata (rb_rdata[255:192])
    );

    // ------------------------------------------------------------------------
    // Block path
    // ------------------------------------------------------------------------

    wire [39:6]  cfg_edge_base;
    wire [39:6]  cfg_pool_base;
    wire         block_idle;
    wire         credit;
    wire         path_sts_valid;
    wire         path_sts_ready;
    wire [63:0]  path_sts_data;
    wire         rdlo_ce;
    wire         rdlo_we;
    wire [5:0]   rdlo_addr;
    wire [255:0] rdlo_wdata;
    wire [255:0] rdlo_rdata;
    wire         rdhi_ce;
    wire         rdhi_we;
    wire [5:0]   rdhi_addr;
    wire [255:0] rdhi_wdata;
    wire [255:0] rdhi_rdata;
    wire         wrlo_ce;
    wire         wrlo_we;
    wire [5:0]   wrlo_addr;
    wire [255:0] wrlo_wdata;
    wire [255:0] wrlo_rdata;
    wire         wrhi_ce;
    wire         wrhi_we;
    wire [5:0]   wrhi_addr;
    wire [255:0] wrhi_wdata;
    wire [255:0] wrhi_rdata;
    wire         fl_ce;
    wire         fl_we;
    wire [7:0]   fl_addr;
    wire [31:0]  fl_wdata;
    wire [31:0]  fl_rdata;
    wire [31:0]  cnt_blocks_read;
    wire [31:0]  cnt_blocks_written;
    wire [31:0]  cnt_splits;
    wire [31:0]  cnt_batches;
    wire [31:0]  cnt_chain_reads;
    wire [15:0]  cnt_axi_errors;
    wire [8:0]   free_count;

    rapla_block_path u_block_path (
        .clk                (clk),
        .rst                (rst),
        .cnl_valid          (cnl_valid),
        .cnl_ready          (cnl_ready),
        .cnl_token          (cnl_token),
        .cnl_src            (cnl_src),
        .cnl_dst            (cnl_dst),
        .cnl_op             (cnl_op),
        .fl_push_valid      (fl_push_valid),
        .fl_push_ready      (fl_push_ready),
        .fl_push_index      (fl_push_index),
        .credit             (credit),
        .bd_valid           (bd_valid),
        .bd_ready           (bd_ready),
        .bd_count           (bd_count),
        .bd_cut             (bd_cut),
        .cfg_edge_base      (cfg_edge_base),
        .cfg_pool_base      (cfg_pool_base),
        .idle               (block_idle),
        .axi_arid           (axi_arid),
        .axi_araddr         (axi_araddr),
        .axi_arlen          (axi_arlen),
        .axi_arsize         (axi_arsize),
        .axi_arburst        (axi_arburst),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_rid            (axi_rid),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .axi_rlast          (axi_rlast),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .axi_awid           (axi_awid),
        .axi_awaddr         (axi_awaddr),
        .axi_awlen          (axi_awlen),
        .axi_awsize         (axi_awsize),
        .axi_awburst        (axi_awburst),
        .axi_awvalid        (axi_awvalid),
        .axi_awready        (axi_awready),
        .axi_wdata          (axi_wdata),
        .axi_wstrb          (axi_wstrb),
        .axi_wlast          (axi_wlast),
        .axi_wvalid         (axi_wvalid),
        .axi_wready         (axi_wready),
        .axi_bid            (axi_bid),
        .axi_bresp          (axi_bresp),
        .axi_bvalid         (axi_bvalid),
        .axi_bready         (axi_bready),
        .sts_valid          (path_sts_valid),
        .sts_ready          (path_sts_ready),
        .sts_data           (path_sts_data),
        .rdlo_ce            (rdlo_ce),
        .rdlo_we            (rdlo_we),
        .rdlo_addr          (rdlo_addr),
        .rdlo_wdata         (rdlo_wdata),
        .rdlo_rdata         (rdlo_rdata),
        .rdhi_ce            (rdhi_ce),
        .rdhi_we            (rdhi_we),
        .rdhi_addr          (rdhi_addr),
        .rdhi_wdata         (rdhi_wdata),
        .rdhi_rdata         (rdhi_rdata),
        .wrlo_ce            (wrlo_ce),
        .wrlo_we            (wrlo_we),
        .wrlo_addr          (wrlo_addr),
        .wrlo_wdata         (wrlo_wdata),
        .wrlo_rdata         (wrlo_rdata),
        .wrhi_ce            (wrhi_ce),
        .wrhi_we            (wrhi_we),
        .wrhi_addr          (wrhi_addr),
        .wrhi_wdata         (wrhi_wdata),
        .wrhi_rdata         (wrhi_rdata),
        .fl_ce              (fl_ce),
        .fl_we              (fl_we),
        .fl_addr            (fl_addr),
        .fl_wdata           (fl_wdata),
        .fl_rdata           (fl_rdata),
        .cnt_blocks_read    (cnt_blocks_read),
        .cnt_blocks_written (cnt_blocks_written),
        .cnt_splits         (cnt_splits),
        .cnt_batches        (cnt_batches),
        .cnt_chain_reads    (cnt_chain_reads),
        .cnt_axi_errors     (cnt_axi_errors),
        .free_count         (free_count)
    );

    // ------------------------------------------------------------------------
    // Staging and free list macros
    // ------------------------------------------------------------------------

    rapla_sram_64x256 u_rdstage_lo (
        .clk   (clk),
        .ce    (rdlo_ce),
        .we    (rdlo_we),
        .addr  (rdlo_addr),
        .wdata (rdlo_wdata),
        .rdata (rdlo_rdata)
    );

    rapla_sram_64x256 u_rdstage_hi (
        .clk   (clk),
        .ce    (rdhi_ce),
        .we    (rdhi_we),
        .addr  (rdhi_addr),
        .wdata (rdhi_wdata),
        .rdata (rdhi_rdata)
    );

    rapla_sram_64x256 u_wrstage_lo (
        .clk   (clk),
        .ce    (wrlo_ce),
        .we    (wrlo_we),
        .addr  (wrlo_addr),
        .wdata (wrlo_wdata),
        .rdata (wrlo_rdata)
    );

    rapla_sram_64x256 u_wrstage_hi (
        .clk   (clk),
        .ce    (wrhi_ce),
        .we    (wrhi_we),
        .addr  (wrhi_addr),
        .wdata (wrhi_wdata),
        .rdata (wrhi_rdata)
    );

    rapla_sram_256x32 u_freelist (
        .clk   (clk),
        .ce    (fl_ce),
        .we    (fl_we),
        .addr  (fl_addr),
        .wdata (fl_wdata),
        .rdata (fl_rdata)
    );

    // ------------------------------------------------------------------------
    // Configuration and snapshot, core side
    // ------------------------------------------------------------------------

    wire         cfg_req;
    wire [33:0]  hold_edge_base;
    wire [33:0]  hold_pool_base;
    wire         cfg_ack;
    wire         cfg_request;
    wire         snap_req;
    wire         snap_ack;
    wire [31:0]  snap_blocks_read;
    wire [31:0]  snap_blocks_written;
    wire [31:0]  snap_splits;
    wire [31:0]  snap_batches;
    wire [31:0]  snap_updates;
    wire [31:0]  snap_chain_reads;
    wire [15:0]  snap_axi_errors;
    wire [8:0]   snap_free_count;

    rapla_cfg_core u_cfg_core (
        .clk                 (clk),
        .rst                 (rst),
        .cfg_req             (cfg_req),
        .hold_edge_base      (hold_edge_base),
        .hold_pool_base      (hold_pool_base),
        .cfg_ack             (cfg_ack),
        .cfg_request         (cfg_request),
        .sort_idle           (sort_idle),
        .block_idle          (block_idle),
        .cfg_edge_base       (cfg_edge_base),
        .cfg_pool_base       (cfg_pool_base),
        .cfg_valid           (cfg_valid),
        .snap_req            (snap_req),
        .snap_ack            (snap_ack),
        .cnt_blocks_read     (cnt_blocks_read),
        .cnt_blocks_written  (cnt_blocks_written),
        .cnt_splits          (cnt_splits),
        .cnt_batches         (cnt_batches),
        .cnt_updates         (cnt_updates),
        .cnt_chain_reads     (cnt_chain_reads),
        .cnt_axi_errors      (cnt_axi_errors),
        .free_count          (free_count),
        .snap_blocks_read    (snap_blocks_read),
        .snap_blocks_written (snap_blocks_written),
        .snap_splits         (snap_splits),
        .snap_batches        (snap_batches),
        .snap_updates        (snap_updates),
        .snap_chain_reads    (snap_chain_reads),
        .snap_axi_errors     (snap_axi_errors),
        .snap_free_count     (snap_free_count)
    );

    // ------------------------------------------------------------------------
    // Register ring station
    // ------------------------------------------------------------------------

    rapla_ring_station u_ring_station (
        .clk                 (ring_clk),
        .rst                 (ring_rst),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .cfg_req             (cfg_req),
        .hold_edge_base      (hold_edge_base),
        .hold_pool_base      (hold_pool_base),
        .cfg_ack             (cfg_ack),
        .cfg_request         (cfg_request),
        .snap_req            (snap_req),
        .snap_ack            (snap_ack),
        .snap_blocks_read    (snap_blocks_read),
        .snap_blocks_written (snap_blocks_written),
        .snap_splits         (snap_splits),
        .snap_batches        (snap_batches),
        .snap_updates        (snap_updates),
        .snap_chain_reads    (snap_chain_reads),
        .snap_axi_errors     (snap_axi_errors),
        .snap_free_count     (snap_free_count)
    );

    // ------------------------------------------------------------------------
    // Summary port register
    // ------------------------------------------------------------------------
    // Two-entry skid buffer, so that sts_ready and the summary outputs meet
    // flops at the pins.

    reg          sts_head_valid;
    reg  [63:0]  sts_head_data;
    reg          sts_tail_valid;
    reg  [63:0]  sts_tail_data;
    reg          sts_take_q;

    wire         sts_accept;
    wire         sts_pop;
    wire         sts_head_from_tail;
    wire         sts_head_from_path;
    wire         sts_tail_from_path;
    wire         sts_head_valid_next;
    wire         sts_tail_valid_next;

    assign sts_accept = path_sts_valid & sts_take_q;
    assign sts_pop    = sts_head_valid & sts_ready;

    assign sts_head_from_tail  = sts_pop & sts_tail_valid;
    assign sts_head_from_path  = sts_accept & (~sts_head_valid | sts_pop);
    assign sts_tail_from_path  = sts_accept & sts_head_valid & ~sts_pop;
    assign sts_head_valid_next = sts_tail_valid | (sts_head_valid & ~sts_pop) | sts_accept;
    assign sts_tail_valid_next = (sts_tail_valid & ~sts_pop) | sts_tail_from_path;

    always @(posedge clk) begin
        if (rst) begin
            sts_take_q     <= 1'b0;
            sts_head_valid <= 1'b0;
            sts_tail_valid <= 1'b0;
        end else begin
            sts_take_q     <= ~sts_tail_valid_next;
            sts_head_valid <= sts_head_valid_next;
            sts_tail_valid <= sts_tail_valid_next;
        end
    end

    always @(posedge clk) begin
        if (sts_head_from_tail) begin
            sts_head_data <= sts_tail_data;
        end else if (sts_head_from_path) begin
            sts_head_data <= path_sts_data;
        end
    end

    always @(posedge clk) begin
        if (sts_tail_from_path) begin
            sts_tail_data <= path_sts_data;
        end
    end

    assign path_sts_ready = sts_take_q;
    assign sts_valid      = sts_head_valid;
    assign sts_data       = sts_head_data;

    // ------------------------------------------------------------------------
    // Credit and busy port registers
    // ------------------------------------------------------------------------

    reg          credit_q;
    reg          busy_q;

    wire         update_at_port;
    wire         quiet_next;

    assign update_at_port = upd_valid & upd_ready & ~upd_data[63];

    // Busy rises in the cycle after an update is taken at the pin and falls in
    // the cycle after the last owed summary leaves the pin.
    assign quiet_next = cfg_valid & ~update_at_port & ~ingress_holds_update & sort_idle & block_idle & ~sts_head_valid_next;

    always @(posedge clk) begin
        if (rst) begin
            credit_q <= 1'b0;
            busy_q   <= 1'b1;
        end else begin
            credit_q <= credit;
            busy_q   <= ~quiet_next;
        end
    end

    assign upd_credit = credit_q;
    assign sts_busy   = busy_q;

endmodule
