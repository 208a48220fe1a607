// ----------------------------------------------------------------------------
// rapla_merge_node.v: two-input merge node with output queue
// ----------------------------------------------------------------------------
module rapla_merge_node #(
    parameter TAG_W = 7,
    parameter REC_W = 64
) (
    input              clk,
    input              rst,

    // left child, earlier runs
    input              left_valid,
    input  [REC_W-1:0] left_data,
    input  [TAG_W-1:0] left_open,
    output             left_pop,

    // right child, later runs
    input              right_valid,
    input  [REC_W-1:0] right_data,
    input  [TAG_W-1:0] right_open,
    output             right_pop,

    // output queue head
    output             out_valid,
    output [REC_W-1:0] out_data,
    output [TAG_W-1:0] out_open,
    input              out_pop
);

    // Record layout: tag {batch[2:0], pass, group}, key[55:0], op.
    // The batch field wraps, every other field compares unsigned.
    function tag_before;
        input [TAG_W-1:0] first;
        input [TAG_W-1:0] second;
        reg   [2:0]       distance;
        begin
            distance = second[TAG_W-1:TAG_W-3] - first[TAG_W-1:TAG_W-3];
            if (distance != 3'd0) begin
                tag_before = ~distance[2];
            end else begin
                tag_before = first[TAG_W-4:0] < second[TAG_W-4:0];
            end
        end
    endfunction

    wire [TAG_W-1:0] left_tag  = left_data[REC_W-1:REC_W-TAG_W];
    wire [TAG_W-1:0] right_tag = right_data[REC_W-1:REC_W-TAG_W];

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------
    wire [2:0] batch_distance = right_data[REC_W-1:REC_W-3] - left_data[REC_W-1:REC_W-3];
    wire       batch_same     = batch_distance == 3'd0;
    wire       batch_earlier  = ~batch_same & ~batch_distance[2];
    wire       rest_not_above;
    wire       left_first     = batch_earlier | (batch_same & rest_not_above);

    rapla_sort_compare #(
        .WIDTH     (REC_W - 4)
    ) u_compare (
        .first     (left_data[REC_W-4:1]),
        .second    (right_data[REC_W-4:1]),
        .not_above (rest_not_above)
    );

    // An empty child blocks the other until it is done with that tag.
    wire       left_clear     = tag_before(left_tag, right_open);
    wire       right_clear    = tag_before(right_tag, left_open);

    wire       left_wins      = left_valid & (right_valid ? left_first : left_clear);
    wire       right_wins     = right_valid & (left_valid ? ~left_first : right_clear);

    wire       space;
    wire       select_left    = space & left_wins;
    wire       select_right   = space & right_wins;
    wire       push           = select_left | select_right;

    // The data select leaves out space and the open checks, which only
    // decide whether the winner is pushed at all.
    wire             take_left = left_valid & (~right_valid | left_first);
    wire [REC_W-1:0] winner    = take_left ? left_data : right_data;

    assign left_pop  = select_left;
    assign right_pop = select_right;

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------
    rapla_sort_fifo2 #(
        .WIDTH     (REC_W)
    ) u_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (push),
        .push_data (winner),
        .space     (space),
        .valid     (out_valid),
        .data      (out_data),
        .pop       (out_pop)
    );

    // ------------------------------------------------------------------------
    // Open tag
    // ------------------------------------------------------------------------
    // Every record with a tag before open_tag has entered the output queue.
    wire [TAG_W-1:0] left_bound  = left_valid ? left_tag : left_open;
    wire [TAG_W-1:0] right_bound = right_valid ? right_tag : right_open;
    reg  [TAG_W-1:0] open_tag;

    always @(posedge clk) begin
        if (rst) begin
            open_tag <= {TAG_W{1'b0}};
        end else if (tag_before(left_bound, right_bound)) begin
            open_tag <= left_bound;
        end else begin
            open_tag <= right_bound;
        end
    end

    assign out_open = open_tag;

endmodule
