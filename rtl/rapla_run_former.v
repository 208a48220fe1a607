// ----------------------------------------------------------------------------
// rapla_run_former.v: stable sort of groups of eight into runs
// ----------------------------------------------------------------------------
module rapla_run_former (
    input             clk,
    input             rst,

    // ingress
    input             ing_valid,
    output            ing_ready,
    input  [55:0]     ing_key,
    input             ing_op,
    input             ing_last,

    // run buffer write request
    input             write_go,
    output            write_valid,
    output [9:0]      write_position,
    output [56:0]     write_data,
    output            write_last
);

    // ------------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------------
    wire        in_valid;
    wire [57:0] in_data;
    wire        in_take;

    rapla_sort_fifo2 #(
        .WIDTH     (58)
    ) u_input (
        .clk       (clk),
        .rst       (rst),
        .push      (ing_valid & ing_ready),
        .push_data ({ing_last, ing_key, ing_op}),
        .space     (ing_ready),
        .valid     (in_valid),
        .data      (in_data),
        .pop       (in_take)
    );

    wire        in_last = in_data[57];
    wire [55:0] in_key  = in_data[56:1];

    // ------------------------------------------------------------------------
    // Insertion array
    // ------------------------------------------------------------------------
    // Entries stay sorted as they arrive. A new record goes behind every entry
    // whose key is not above its own, which keeps equal keys in arrival order.
    reg  [8*57-1:0] sort_entry;
    reg  [3:0]      sort_count;
    reg             sort_full;
    reg             sort_last;

    reg  [8*57-1:0] out_entry;
    reg  [3:0]      out_count;
    reg  [2:0]      out_index;
    reg             out_valid;
    reg             out_last;
    reg  [9:0]      out_position;

    wire            out_final = out_index == out_count[2:0] - 3'd1;
    wire            out_write = out_valid & write_go;
    wire            out_free  = ~out_valid | (out_write & out_final);
    wire            transfer  = sort_full & out_free;

    assign in_take = in_valid & (~sort_full | transfer);

    wire [7:0]      above;
    wire [3:0]      fill_count = (transfer ? 4'd0 : sort_count) + 4'd1;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : insert
            assign above[slot] = (sort_count <= slot) | (sort_entry[57*slot+1 +: 56] > in_key);

            // A group that leaves this cycle makes room at entry 0.
            if (slot == 0) begin : head
                always @(posedge clk) begin
                    if (in_take & (transfer | above[0])) begin
                        sort_entry[0 +: 57] <= in_data[56:0];
                    end
                end
            end else begin : rest
                always @(posedge clk) begin
                    if (in_take & ~transfer & above[slot]) begin
                        sort_entry[57*slot +: 57] <= above[slot-1] ? sort_entry[57*(slot-1) +: 57] : in_data[56:0];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            sort_count <= 4'd0;
            sort_full  <= 1'b0;
            sort_last  <= 1'b0;
        end else if (in_take) begin
            sort_count <= fill_count;
            sort_full  <= (fill_count == 4'd8) | in_last;
            sort_last  <= in_last;
        end else if (transfer) begin
            sort_count <= 4'd0;
            sort_full  <= 1'b0;
            sort_last  <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Output group
    // ------------------------------------------------------------------------
    // A full group moves here whole, so the next group sorts while this one
    // is written at one record per cycle.
    always @(posedge clk) begin
        if (transfer) begin
            out_entry <= sort_entry;
            out_count <= sort_count;
            out_last  <= sort_last;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid    <= 1'b0;
            out_index    <= 3'd0;
            out_position <= 10'd0;
        end else begin
            if (transfer) begin
                out_valid <= 1'b1;
                out_index <= 3'd0;
            end else if (out_write) begin
                out_valid <= ~out_final;
                out_index <= out_index + 3'd1;
            end
            if (out_write) begin
                out_position <= (out_last & out_final) ? 10'd0 : out_position + 10'd1;
            end
        end
    end

    assign write_valid    = out_write;
    assign write_position = out_position;
    assign write_data     = out_entry[57*out_index +: 57];
    assign write_last     = out_last & out_final;

endmodule
