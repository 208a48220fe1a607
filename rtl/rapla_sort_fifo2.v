// ----------------------------------------------------------------------------
// rapla_sort_fifo2.v: two-entry queue with registered space flag
// ----------------------------------------------------------------------------
module rapla_sort_fifo2 #(
    parameter WIDTH = 64
) (
    input              clk,
    input              rst,

    input              push,
    input  [WIDTH-1:0] push_data,
    output             space,

    output             valid,
    output [WIDTH-1:0] data,
    input              pop
);

    reg [1:0]       count;
    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] tail;

    // ------------------------------------------------------------------------
    // Entry select
    // ------------------------------------------------------------------------
    // The producer pushes only on space, so push never meets a full queue.
    // The entry that a push would fill is loaded whether or not the push
    // comes, so the entry selects do not wait for the producer's decision.
    wire push_head = (count == 2'd0) | ((count == 2'd1) & pop);
    wire push_tail = (count == 2'd1) & ~pop;
    wire tail_head = pop & (count == 2'd2);

    always @(posedge clk) begin
        if (push_head) begin
            head <= push_data;
        end else if (tail_head) begin
            head <= tail;
        end
        if (push_tail) begin
            tail <= push_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            count <= 2'd0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    assign space = ~count[1];
    assign valid = count[0] | count[1];
    assign data  = head;

endmodule
