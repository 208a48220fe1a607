// ----------------------------------------------------------------------------
// rapla_cfg_core.v: core side of the configuration and snapshot handshakes
// ----------------------------------------------------------------------------

module rapla_cfg_core (
    input         clk,
    input         rst,

    // Configuration transfer
    input         cfg_req,
    input  [33:0] hold_edge_base,
    input  [33:0] hold_pool_base,
    output        cfg_ack,
    output        cfg_request,

    input         sort_idle,
    input         block_idle,
    output [39:6] cfg_edge_base,
    output [39:6] cfg_pool_base,
    output        cfg_valid,

    // Counter snapshot
    input         snap_req,
    output        snap_ack,

    input  [31:0] cnt_blocks_read,
    input  [31:0] cnt_blocks_written,
    input  [31:0] cnt_splits,
    input  [31:0] cnt_batches,
    input  [31:0] cnt_updates,
    input  [31:0] cnt_chain_reads,
    input  [15:0] cnt_axi_errors,
    input  [8:0]  free_count,

    output [31:0] snap_blocks_read,
    output [31:0] snap_blocks_written,
    output [31:0] snap_splits,
    output [31:0] snap_batches,
    output [31:0] snap_updates,
    output [31:0] snap_chain_reads,
    output [15:0] snap_axi_errors,
    output [8:0]  snap_free_count
);

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    wire cfg_req_sync;
    wire snap_req_sync;

    rapla_sync2 u_cfg_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (cfg_req),
        .q   (cfg_req_sync)
    );

    rapla_sync2 u_snap_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (snap_req),
        .q   (snap_req_sync)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    reg         ack_q;
    reg         request_q;
    reg         valid_q;
    reg  [33:0] edge_base_q;
    reg  [33:0] pool_base_q;

    wire        capture;

    // The ring holds its holding register steady while req is high, so the
    // bases are taken in the cycle the synchronized req is first seen.
    // Outside the first delivery they change only with both paths idle.
    assign capture = cfg_req_sync & ~ack_q & (~valid_q | (sort_idle & block_idle));

    always @(posedge clk) begin
        if (rst) begin
            ack_q       <= 1'b0;
            request_q   <= 1'b1;
            valid_q     <= 1'b0;
            edge_base_q <= 34'd0;
            pool_base_q <= 34'd0;
        end else if (capture) begin
            ack_q       <= 1'b1;
            request_q   <= 1'b0;
            valid_q     <= 1'b1;
            edge_base_q <= hold_edge_base;
            pool_base_q <= hold_pool_base;
        end else if (~cfg_req_sync) begin
            ack_q       <= 1'b0;
        end
    end

    assign cfg_ack       = ack_q;
    assign cfg_request   = request_q;
    assign cfg_valid     = valid_q;
    assign cfg_edge_base = edge_base_q;
    assign cfg_pool_base = pool_base_q;

    // ------------------------------------------------------------------------
    // Counter snapshot
    // ------------------------------------------------------------------------

    reg         snap_ack_q;
    reg  [31:0] hold_blocks_read;
    reg  [31:0] hold_blocks_written;
    reg  [31:0] hold_splits;
    reg  [31:0] hold_batches;
    reg  [31:0] hold_updates;
    reg  [31:0] hold_chain_reads;
    reg  [15:0] hold_axi_errors;
    reg  [8:0]  hold_free_count;

    wire        snap_load;

    assign snap_load = snap_req_sync & ~snap_ack_q;

    always @(posedge clk) begin
        if (rst) begin
            snap_ack_q <= 1'b0;
        end else if (snap_load) begin
            snap_ack_q <= 1'b1;
        end else if (~snap_req_sync) begin
            snap_ack_q <= 1'b0;
        end
    end

    // Holding register: not reset, steady while snap_ack is high
    always @(posedge clk) begin
        if (snap_load & ~rst) begin
            hold_blocks_read    <= cnt_blocks_read;
            hold_blocks_written <= cnt_blocks_written;
            hold_splits         <= cnt_splits;
            hold_batches        <= cnt_batches;
            hold_updates        <= cnt_updates;
            hold_chain_reads    <= cnt_chain_reads;
            hold_axi_errors     <= cnt_axi_errors;
            hold_free_count     <= free_count;
        end
    end

    assign snap_ack            = snap_ack_q;
    assign snap_blocks_read    = hold_blocks_read;
    assign snap_blocks_written = hold_blocks_written;
    assign snap_splits         = hold_splits;
    assign snap_batches        = hold_batches;
    assign snap_updates        = hold_updates;
    assign snap_chain_reads    = hold_chain_reads;
    assign snap_axi_errors     = hold_axi_errors;
    assign snap_free_count     = hold_free_count;

endmodule
