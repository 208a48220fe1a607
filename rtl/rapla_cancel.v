// ----------------------------------------------------------------------------
// rapla_cancel.v: latest operation per edge and batch-end token
// ----------------------------------------------------------------------------
module rapla_cancel (
    input         clk,
    input         rst,

    // sorted records of the final pass
    input         in_push,
    input  [55:0] in_key,
    input         in_op,
    input         in_last,
    output        in_space,

    // to the block merger
    output        cnl_valid,
    input         cnl_ready,
    output        cnl_token,
    output [23:0] cnl_src,
    output [31:0] cnl_dst,
    output        cnl_op
);

    // ------------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------------
    wire        next_valid;
    wire [57:0] next_data;
    wire        step;

    rapla_sort_fifo2 #(
        .WIDTH     (58)
    ) u_input (
        .clk       (clk),
        .rst       (rst),
        .push      (in_push),
        .push_data ({in_last, in_key, in_op}),
        .space     (in_space),
        .valid     (next_valid),
        .data      (next_data),
        .pop       (step)
    );

    wire        next_last = next_data[57];
    wire [55:0] next_key  = next_data[56:1];
    wire        next_op   = next_data[0];

    // ------------------------------------------------------------------------
    // Held record
    // ------------------------------------------------------------------------
    reg         held_valid;
    reg  [55:0] held_key;
    reg         held_op;
    reg         ending;

    wire        out_space;
    wire        same_key   = next_key == held_key;

    assign step = next_valid & ~ending & out_space;

    // The held record closes when a different key arrives or the batch ends.
    // Whether a closed record leaves is decided by held_emit alone.
    wire        held_close = held_valid & (ending ? out_space : (step & ~same_key));
    wire        held_emit  = held_close;
    wire        token_emit = ending & ~held_valid & out_space;

    always @(posedge clk) begin
        if (step) begin
            held_key <= next_key;
            held_op  <= next_op;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
            ending     <= 1'b0;
        end else begin
            if (step) begin
                held_valid <= 1'b1;
            end else if (held_close) begin
                held_valid <= 1'b0;
            end
            if (step & next_last) begin
                ending <= 1'b1;
            end else if (token_emit) begin
                ending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------
    wire [57:0] out_data;

    rapla_sort_fifo2 #(
        .WIDTH     (58)
    ) u_output (
        .clk       (clk),
        .rst       (rst),
        .push      (held_emit | token_emit),
        .push_data ({token_emit, held_key, held_op}),
        .space     (out_space),
        .valid     (cnl_valid),
        .data      (out_data),
        .pop       (cnl_valid & cnl_ready)
    );

    assign cnl_token = out_data[57];
    assign cnl_src   = out_data[56:33];
    assign cnl_dst   = out_data[32:1];
    assign cnl_op    = out_data[0];

endmodule
