// ----------------------------------------------------------------------------
// rapla_ingress.v: ingress skid buffer and batch framing
// ----------------------------------------------------------------------------

module rapla_ingress (
    input         clk,
    input         rst,
    input         cfg_valid,

    input         upd_valid,
    output        upd_ready,
    input  [63:0] upd_data,

    output        ing_valid,
    input         ing_ready,
    output [55:0] ing_key,
    output        ing_op,
    output        ing_last,

    output        fl_push_valid,
    input         fl_push_ready,
    output [27:0] fl_push_index,

    output        bd_valid,
    input         bd_ready,
    output [10:0] bd_count,
    output        bd_cut,

    output        holds_update,
    output [31:0] updates
);

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------
    // Entry fields: bit 58 pointer record, bit 57 last, bit 56 op, bits 55:0
    // key (the block index of a pointer record is in bits 27:0).

    reg         ready_q;
    reg         head_valid;
    reg  [58:0] head_record;
    reg         tail_valid;
    reg  [58:0] tail_record;

    wire [58:0] in_record;
    wire        accept;
    wire        pop;
    wire        head_from_tail;
    wire        head_from_input;
    wire        tail_from_input;
    wire        head_valid_next;
    wire        tail_valid_next;

    assign in_record = {upd_data[63], upd_data[62], upd_data[56:0]};
    assign accept    = upd_valid & ready_q;

    // Ready is registered, so the buffer never holds more than two records and
    // is never written while full.
    assign head_from_tail  = pop & tail_valid;
    assign head_from_input = accept & (~head_valid | pop);
    assign tail_from_input = accept & head_valid & ~pop;

    assign head_valid_next = tail_valid | (head_valid & ~pop) | accept;
    assign tail_valid_next = (tail_valid & ~pop) | tail_from_input;

    always @(posedge clk) begin
        if (rst) begin
            ready_q    <= 1'b0;
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            ready_q    <= cfg_valid & ~tail_valid_next;
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
        end
    end

    always @(posedge clk) begin
        if (head_from_tail) begin
            head_record <= tail_record;
        end else if (head_from_input) begin
            head_record <= in_record;
        end
    end

    always @(posedge clk) begin
        if (tail_from_input) begin
            tail_record <= in_record;
        end
    end

    assign upd_ready = ready_q;

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------

    reg  [9:0]  batch_count;
    reg         batch_full;
    reg         descriptor_valid;
    reg  [10:0] descriptor_count;
    reg         descriptor_cut;
    reg  [31:0] update_count;

    wire        head_pointer;
    wire        head_update;
    wire        head_last;
    wire        update_taken;
    wire        pointer_taken;
    wire        batch_end;

    assign head_pointer = head_valid & head_record[58];
    assign head_update  = head_valid & ~head_record[58];
    assign head_last    = head_record[57] | batch_full;

    // A batch end waits while the previous descriptor is still offered
    assign ing_valid = head_update & ~(head_last & descriptor_valid);
    assign ing_key   = head_record[55:0];
    assign ing_op    = head_record[56];
    assign ing_last  = head_last;

    assign fl_push_valid = head_pointer;
    assign fl_push_index = head_record[27:0];

    assign update_taken  = ing_valid & ing_ready;
    assign pointer_taken = fl_push_valid & fl_push_ready;
    assign pop           = update_taken | pointer_taken;
    assign batch_end     = update_taken & head_last;

    // ------------------------------------------------------------------------
    // Batch framing
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            batch_count <= 10'd0;
            batch_full  <= 1'b0;
        end else if (batch_end) begin
            batch_count <= 10'd0;
            batch_full  <= 1'b0;
        end else if (update_taken) begin
            batch_count <= batch_count + 10'd1;
            batch_full  <= (batch_count == 10'd1022);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            descriptor_valid <= 1'b0;
        end else if (batch_end) begin
            descriptor_valid <= 1'b1;
        end else if (bd_ready) begin
            descriptor_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (batch_end) begin
            descriptor_count <= {1'b0, batch_count} + 11'd1;
            descriptor_cut   <= batch_full & ~head_record[57];
        end
    end

    assign bd_valid = descriptor_valid;
    assign bd_count = descriptor_count;
    assign bd_cut   = descriptor_cut;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            update_count <= 32'd0;
        end else if (update_taken) begin
            update_count <= update_count + 32'd1;
        end
    end

    assign holds_update = head_update | (tail_valid & ~tail_record[58]) | descriptor_valid;
    assign updates      = update_count;

endmodule
