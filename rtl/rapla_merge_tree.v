// ----------------------------------------------------------------------------
// rapla_merge_tree.v: leaves and merge nodes in heap order
// ----------------------------------------------------------------------------
module rapla_merge_tree #(
    parameter WAYS       = 16,
    parameter PASSES     = 2,
    parameter PASS_BITS  = 1,
    parameter GROUP_BITS = 3,
    parameter TAG_W      = 7,
    parameter REC_W      = 64
) (
    input                        clk,
    input                        rst,

    // run buffer fill state
    input  [PASS_BITS+2:0]       owner_a,
    input  [PASS_BITS+2:0]       owner_b,
    input  [10:0]                written_a,
    input  [10:0]                written_b,
    input                        closed_a,
    input                        closed_b,

    // leaf read requests, leaf j in slice j
    output [WAYS*8-1:0]          request_hot,
    output [WAYS*4-1:0]          request_class,
    output [WAYS*8-1:0]          request_word,
    input  [WAYS-1:0]            grant,
    input  [8*57-1:0]            lane_data,

    // read progress of every leaf
    output [WAYS*3-1:0]          read_batch,
    output [WAYS*PASS_BITS-1:0]  read_pass,

    // root stream
    output                       root_valid,
    output [REC_W-1:0]           root_data,
    input                        root_pop
);

    // ------------------------------------------------------------------------
    // Heap layout
    // ------------------------------------------------------------------------
    // Node h (1 to WAYS-1) merges streams 2h (left) and 2h+1 (right); streams
    // WAYS to 2*WAYS-1 are leaves. Each leaf reads the run whose index is its
    // rank in left-to-right order, so ties at every node favour earlier runs.
    function integer heap_depth;
        input integer heap;
        integer rest;
        begin
            heap_depth = 0;
            for (rest = heap; rest > 1; rest = rest / 2) begin
                heap_depth = heap_depth + 1;
            end
        end
    endfunction

    function integer leaf_rank;
        input integer heap;
        integer other;
        integer deepest;
        begin
            deepest   = heap_depth(2 * WAYS - 1);
            leaf_rank = 0;
            for (other = WAYS; other < 2 * WAYS; other = other + 1) begin
                if ((other << (deepest - heap_depth(other))) < (heap << (deepest - heap_depth(heap)))) begin
                    leaf_rank = leaf_rank + 1;
                end
            end
        end
    endfunction

    wire [2*WAYS-1:0]        stream_valid;
    wire [2*WAYS*REC_W-1:0]  stream_data;
    wire [2*WAYS*TAG_W-1:0]  stream_open;
    wire [2*WAYS-1:0]        stream_pop;

    assign stream_valid[0]             = 1'b0;
    assign stream_data[0 +: REC_W]     = {REC_W{1'b0}};
    assign stream_open[0 +: TAG_W]     = {TAG_W{1'b0}};
    assign stream_pop[0]               = 1'b0;

    // ------------------------------------------------------------------------
    // Nodes
    // ------------------------------------------------------------------------
    genvar heap;
    generate
        for (heap = 1; heap < WAYS; heap = heap + 1) begin : node
            rapla_merge_node #(
                .TAG_W       (TAG_W),
                .REC_W       (REC_W)
            ) u_node (
                .clk         (clk),
                .rst         (rst),
                .left_valid  (stream_valid[2*heap]),
                .left_data   (stream_data[2*heap*REC_W +: REC_W]),
                .left_open   (stream_open[2*heap*TAG_W +: TAG_W]),
                .left_pop    (stream_pop[2*heap]),
                .right_valid (stream_valid[2*heap+1]),
                .right_data  (stream_data[(2*heap+1)*REC_W +: REC_W]),
                .right_open  (stream_open[(2*heap+1)*TAG_W +: TAG_W]),
                .right_pop   (stream_pop[2*heap+1]),
                .out_valid   (stream_valid[heap]),
                .out_data    (stream_data[heap*REC_W +: REC_W]),
                .out_open    (stream_open[heap*TAG_W +: TAG_W]),
                .out_pop     (stream_pop[heap])
            );
        end

        // --------------------------------------------------------------------
        // Leaves
        // --------------------------------------------------------------------
        for (heap = WAYS; heap < 2 * WAYS; heap = heap + 1) begin : leaf
            rapla_merge_leaf #(
                .WAYS             (WAYS),
                .RUN              (leaf_rank(heap)),
                .PASSES           (PASSES),
                .PASS_BITS        (PASS_BITS),
                .GROUP_BITS       (GROUP_BITS),
                .TAG_W            (TAG_W),
                .REC_W            (REC_W)
            ) u_leaf (
                .clk              (clk),
                .rst              (rst),
                .owner_a          (owner_a),
                .owner_b          (owner_b),
                .written_a        (written_a),
                .written_b        (written_b),
                .closed_a         (closed_a),
                .closed_b         (closed_b),
                .request_hot      (request_hot[(heap-WAYS)*8 +: 8]),
                .request_class    (request_class[(heap-WAYS)*4 +: 4]),
                .request_word     (request_word[(heap-WAYS)*8 +: 8]),
                .grant            (grant[heap-WAYS]),
                .lane_data        (lane_data),
                .head_valid       (stream_valid[heap]),
                .head_data        (stream_data[heap*REC_W +: REC_W]),
                .head_open        (stream_open[heap*TAG_W +: TAG_W]),
                .head_pop         (stream_pop[heap]),
                .read_batch       (read_batch[(heap-WAYS)*3 +: 3]),
                .read_pass        (read_pass[(heap-WAYS)*PASS_BITS +: PASS_BITS])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Root
    // ------------------------------------------------------------------------
    assign root_valid    = stream_valid[1];
    assign root_data     = stream_data[REC_W +: REC_W];
    assign stream_pop[1] = root_pop;

endmodule
