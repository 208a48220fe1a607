// ----------------------------------------------------------------------------
// rapla_ring_station.v: register ring station and ring side handshakes
// ----------------------------------------------------------------------------

module rapla_ring_station (
    input         clk,
    input         rst,

    input         ring_in_valid,
    input  [31:0] ring_in_data,
    output        ring_out_valid,
    output [31:0] ring_out_data,

    // Configuration transfer
    output        cfg_req,
    output [33:0] hold_edge_base,
    output [33:0] hold_pool_base,
    input         cfg_ack,
    input         cfg_request,

    // Counter snapshot
    output        snap_req,
    input         snap_ack,

    input  [31:0] snap_blocks_read,
    input  [31:0] snap_blocks_written,
    input  [31:0] snap_splits,
    input  [31:0] snap_batches,
    input  [31:0] snap_updates,
    input  [31:0] snap_chain_reads,
    input  [15:0] snap_axi_errors,
    input  [8:0]  snap_free_count
);

    // ------------------------------------------------------------------------
    // Register addresses
    // ------------------------------------------------------------------------

    localparam [7:0]  ADDR_ID             = 8'h00;
    localparam [7:0]  ADDR_EDGE_BASE_LO   = 8'h01;
    localparam [7:0]  ADDR_EDGE_BASE_HI   = 8'h02;
    localparam [7:0]  ADDR_POOL_BASE_LO   = 8'h03;
    localparam [7:0]  ADDR_POOL_BASE_HI   = 8'h04;
    localparam [7:0]  ADDR_CONFIG_COMMIT  = 8'h05;
    localparam [7:0]  ADDR_CONFIG_STATUS  = 8'h06;
    localparam [7:0]  ADDR_SNAPSHOT       = 8'h07;
    localparam [7:0]  ADDR_SNAP_STATUS    = 8'h08;
    localparam [7:0]  ADDR_BLOCKS_READ    = 8'h10;
    localparam [7:0]  ADDR_BLOCKS_WRITTEN = 8'h11;
    localparam [7:0]  ADDR_SPLITS         = 8'h12;
    localparam [7:0]  ADDR_BATCHES        = 8'h13;
    localparam [7:0]  ADDR_UPDATES        = 8'h14;
    localparam [7:0]  ADDR_CHAIN_READS    = 8'h15;
    localparam [7:0]  ADDR_AXI_ERRORS     = 8'h16;
    localparam [7:0]  ADDR_FREE_COUNT     = 8'h17;

    localparam [31:0] ID_VALUE            = 32'h52415031;

    localparam [1:0]  KIND_WRITE          = 2'b01;
    localparam [1:0]  KIND_READ           = 2'b10;
    localparam [1:0]  KIND_RESPONSE       = 2'b11;
    localparam [5:0]  HOP_RETURN          = 6'd63;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    wire cfg_ack_sync;
    wire cfg_request_sync;
    wire snap_ack_sync;

    rapla_sync2 u_cfg_ack_sync (
        .clk (clk),
        .rst (rst),
        .d   (cfg_ack),
        .q   (cfg_ack_sync)
    );

    rapla_sync2 u_cfg_request_sync (
        .clk (clk),
        .rst (rst),
        .d   (cfg_request),
        .q   (cfg_request_sync)
    );

    rapla_sync2 u_snap_ack_sync (
        .clk (clk),
        .rst (rst),
        .d   (snap_ack),
        .q   (snap_ack_sync)
    );

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    reg         in_valid;
    reg         in_is_data;
    reg  [31:0] in_word;

    always @(posedge clk) begin
        if (rst) begin
            in_valid   <= 1'b0;
            in_is_data <= 1'b0;
        end else begin
            in_valid   <= ring_in_valid;
            in_is_data <= ring_in_valid & in_valid & ~in_is_data;
        end
    end

    always @(posedge clk) begin
        if (ring_in_valid) begin
            in_word <= ring_in_data;
        end
    end

    // ------------------------------------------------------------------------
    // Header decode
    // ------------------------------------------------------------------------

    reg         frame_write;
    reg         frame_read;
    reg  [7:0]  frame_address;

    wire        header_valid;
    wire        data_valid;
    wire [1:0]  header_kind;
    wire [5:0]  header_hop;
    wire [7:0]  header_address;
    wire        hop_zero;
    wire        consume_write;
    wire        consume_read;
    wire [31:0] consumed_header;
    wire [31:0] passed_header;
    wire [31:0] header_out;

    assign header_valid   = in_valid & ~in_is_data;
    assign data_valid     = in_valid & in_is_data;
    assign header_kind    = in_word[31:30];
    assign header_hop     = in_word[29:24];
    assign header_address = in_word[7:0];

    assign hop_zero      = (header_hop == 6'd0);
    assign consume_write = hop_zero & (header_kind == KIND_WRITE);
    assign consume_read  = hop_zero & (header_kind == KIND_READ);

    // A response or an unused kind with hop count 0 is passed on unchanged
    assign consumed_header = {(consume_read ? KIND_RESPONSE : KIND_WRITE), HOP_RETURN, 16'd0, header_address};
    assign passed_header   = {header_kind, (hop_zero ? header_hop : header_hop - 6'd1), in_word[23:0]};
    assign header_out      = (consume_write | consume_read) ? consumed_header : passed_header;

    always @(posedge clk) begin
        if (rst) begin
            frame_write <= 1'b0;
            frame_read  <= 1'b0;
        end else if (header_valid) begin
            frame_write <= consume_write;
            frame_read  <= consume_read;
        end
    end

    always @(posedge clk) begin
        if (header_valid) begin
            frame_address <= header_address;
        end
    end

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------

    reg  [25:0] edge_base_lo;
    reg  [7:0]  edge_base_hi;
    reg  [25:0] pool_base_lo;
    reg  [7:0]  pool_base_hi;

    wire        write_strobe;
    wire        commit_write;
    wire        snapshot_write;

    assign write_strobe   = data_valid & frame_write;
    assign commit_write   = write_strobe & (frame_address == ADDR_CONFIG_COMMIT);
    assign snapshot_write = write_strobe & (frame_address == ADDR_SNAPSHOT);

    always @(posedge clk) begin
        if (rst) begin
            edge_base_lo <= 26'd0;
            edge_base_hi <= 8'd0;
            pool_base_lo <= 26'd0;
            pool_base_hi <= 8'd0;
        end else if (write_strobe) begin
            if (frame_address == ADDR_EDGE_BASE_LO) begin
                edge_base_lo <= in_word[31:6];
            end
            if (frame_address == ADDR_EDGE_BASE_HI) begin
                edge_base_hi <= in_word[7:0];
            end
            if (frame_address == ADDR_POOL_BASE_LO) begin
                pool_base_lo <= in_word[31:6];
            end
            if (frame_address == ADDR_POOL_BASE_HI) begin
                pool_base_hi <= in_word[7:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration transfer
    // ------------------------------------------------------------------------

    reg         cfg_req_q;
    reg         commit_pending;
    reg         cfg_acknowledged;
    reg         committed;
    reg  [33:0] hold_edge_base_q;
    reg  [33:0] hold_pool_base_q;

    wire        cfg_load;
    wire        hold_write;

    // The holding register changes only with req low and the acknowledge seen
    // low, and it is not reset, so a ring reset in the middle of a transfer
    // leaves the core either the old or the complete new bases.
    assign cfg_load = (commit_pending | cfg_request_sync) & ~cfg_req_q & ~cfg_ack_sync;

    // The holding register doubles as the committed copy that a core reset
    // asks for again. A request sends it unchanged, so base registers written
    // since the last commit are never sent. Before the first commit after a
    // ring reset a request sends the reset value.
    assign hold_write = cfg_load & (commit_pending | ~committed) & ~rst;

    always @(posedge clk) begin
        if (rst) begin
            cfg_req_q        <= 1'b0;
            cfg_acknowledged <= 1'b0;
        end else if (cfg_load) begin
            cfg_req_q        <= 1'b1;
            cfg_acknowledged <= 1'b0;
        end else if (cfg_req_q & cfg_ack_sync) begin
            cfg_req_q        <= 1'b0;
            cfg_acknowledged <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            commit_pending <= 1'b0;
        end else if (commit_write) begin
            commit_pending <= 1'b1;
        end else if (cfg_load) begin
            commit_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            committed <= 1'b0;
        end else if (cfg_load & commit_pending) begin
            committed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (hold_write) begin
            hold_edge_base_q <= commit_pending ? {edge_base_hi, edge_base_lo} : 34'd0;
            hold_pool_base_q <= commit_pending ? {pool_base_hi, pool_base_lo} : 34'd0;
        end
    end

    assign cfg_req        = cfg_req_q;
    assign hold_edge_base = hold_edge_base_q;
    assign hold_pool_base = hold_pool_base_q;

    // ------------------------------------------------------------------------
    // Counter snapshot
    // ------------------------------------------------------------------------

    reg         snap_req_q;
    reg         snap_pending;
    reg  [31:0] blocks_read;
    reg  [31:0] blocks_written;
    reg  [31:0] splits;
    reg  [31:0] batches;
    reg  [31:0] updates;
    reg  [31:0] chain_reads;
    reg  [15:0] axi_errors;
    reg  [8:0]  free_count;

    wire        snap_launch;
    wire        snap_copy;

    assign snap_launch = snap_pending & ~snap_req_q & ~snap_ack_sync;
    assign snap_copy   = snap_req_q & snap_ack_sync;

    always @(posedge clk) begin
        if (rst) begin
            snap_req_q <= 1'b0;
        end else if (snap_launch) begin
            snap_req_q <= 1'b1;
        end else if (snap_copy) begin
            snap_req_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            snap_pending <= 1'b0;
        end else if (snapshot_write) begin
            snap_pending <= 1'b1;
        end else if (snap_launch) begin
            snap_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            blocks_read    <= 32'd0;
            blocks_written <= 32'd0;
            splits         <= 32'd0;
            batches        <= 32'd0;
            updates        <= 32'd0;
            chain_reads    <= 32'd0;
            axi_errors     <= 16'd0;
            free_count     <= 9'd0;
        end else if (snap_copy) begin
            blocks_read    <= snap_blocks_read;
            blocks_written <= snap_blocks_written;
            splits         <= snap_splits;
            batches        <= snap_batches;
            updates        <= snap_updates;
            chain_reads    <= snap_chain_reads;
            axi_errors     <= snap_axi_errors;
            free_count     <= snap_free_count;
        end
    end

    assign snap_req = snap_req_q;

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    reg  [31:0] read_data;

    always @(*) begin
        case (frame_address)
            ADDR_ID:             read_data = ID_VALUE;
            ADDR_EDGE_BASE_LO:   read_data = {edge_base_lo, 6'd0};
            ADDR_EDGE_BASE_HI:   read_data = {24'd0, edge_base_hi};
            ADDR_POOL_BASE_LO:   read_data = {pool_base_lo, 6'd0};
            ADDR_POOL_BASE_HI:   read_data = {24'd0, pool_base_hi};
            ADDR_CONFIG_STATUS:  read_data = {30'd0, cfg_acknowledged, commit_pending | cfg_req_q};
            ADDR_SNAP_STATUS:    read_data = {31'd0, snap_pending | snap_req_q};
            ADDR_BLOCKS_READ:    read_data = blocks_read;
            ADDR_BLOCKS_WRITTEN: read_data = blocks_written;
            ADDR_SPLITS:         read_data = splits;
            ADDR_BATCHES:        read_data = batches;
            ADDR_UPDATES:        read_data = updates;
            ADDR_CHAIN_READS:    read_data = chain_reads;
            ADDR_AXI_ERRORS:     read_data = {16'd0, axi_errors};
            ADDR_FREE_COUNT:     read_data = {23'd0, free_count};
            default:             read_data = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    reg         out_valid;
    reg  [31:0] out_word;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_word  <= 32'd0;
        end else begin
            out_valid <= in_valid;
            if (header_valid) begin
                out_word <= header_out;
            end else if (data_valid) begin
                out_word <= frame_read ? read_data : in_word;
            end
        end
    end

    assign ring_out_valid = out_valid;
    assign ring_out_data  = out_word;

endmodule
