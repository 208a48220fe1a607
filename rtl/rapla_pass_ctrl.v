// ----------------------------------------------------------------------------
// rapla_pass_ctrl.v: run buffer roles, fill counts and root routing
// ----------------------------------------------------------------------------
module rapla_pass_ctrl #(
    parameter WAYS       = 16,
    parameter PASSES     = 2,
    parameter PASS_BITS  = 1,
    parameter REC_W      = 64
) (
    input                        clk,
    input                        rst,

    // run former
    input                        former_valid,
    input  [9:0]                 former_position,
    input  [56:0]                former_data,
    input                        former_last,
    output                       former_go,

    // leaf read progress
    input  [WAYS*3-1:0]          read_batch,
    input  [WAYS*PASS_BITS-1:0]  read_pass,

    // write registers
    output                       write_a_valid,
    output [9:0]                 write_a_position,
    output [56:0]                write_a_data,
    output                       write_a_first,
    output                       write_a_last,
    output [PASS_BITS+2:0]       write_a_owner,
    output                       write_b_valid,
    output [9:0]                 write_b_position,
    output [56:0]                write_b_data,
    output                       write_b_first,
    output                       write_b_last,
    output [PASS_BITS+2:0]       write_b_owner,

    // root of the merge tree
    input                        root_valid,
    input  [REC_W-1:0]           root_data,
    output                       root_pop,

    // cancel unit
    output                       cancel_push,
    output [55:0]                cancel_key,
    output                       cancel_op,
    output                       cancel_last,
    input                        cancel_space,

    // batch accounting
    input                        ing_accept,
    input                        ing_accept_last,
    input                        token_out,
    output                       idle
);

    localparam                 OWNER_W     = PASS_BITS + 3;
    localparam [PASS_BITS-1:0] READER_PASS = (PASSES == 3) ? 1'b1 : 1'b0;
    localparam [PASS_BITS-1:0] FINAL_PASS  = PASSES[PASS_BITS-1:0] - 1'b1;

    function buffer_of;
        input [2:0]           batch;
        input [PASS_BITS-1:0] pass;
        begin
            if (PASSES == 3) begin
                buffer_of = batch[0] ^ pass[0];
            end else begin
                buffer_of = pass[0];
            end
        end
    endfunction

    // Wrap-safe order of {batch, pass}: true when first comes after second.
    function owner_after;
        input [OWNER_W-1:0] first;
        input [OWNER_W-1:0] second;
        reg   [2:0]         distance;
        begin
            distance = first[OWNER_W-1:OWNER_W-3] - second[OWNER_W-1:OWNER_W-3];
            if (distance != 3'd0) begin
                owner_after = ~distance[2];
            end else begin
                owner_after = first[PASS_BITS-1:0] > second[PASS_BITS-1:0];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Run former buffer
    // ------------------------------------------------------------------------
    // Batch k goes into the buffer that pass PASSES-2 of batch k-1 has read,
    // once every leaf has moved past that pass.
    reg  [2:0]  former_batch;
    reg         go;
    reg  [WAYS-1:0] released;
    integer     leaf;

    wire        former_close      = former_valid & former_last;
    wire [2:0]  former_batch_next = former_batch + {2'd0, former_close};
    wire        former_buffer     = buffer_of(former_batch, {PASS_BITS{1'b0}});
    wire [OWNER_W-1:0] previous_reader = {former_batch_next - 3'd1, READER_PASS};

    always @* begin
        for (leaf = 0; leaf < WAYS; leaf = leaf + 1) begin
            released[leaf] = owner_after({read_batch[leaf*3 +: 3], read_pass[leaf*PASS_BITS +: PASS_BITS]},
                                         previous_reader);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            former_batch <= 3'd0;
            go           <= 1'b0;
        end else begin
            former_batch <= former_batch_next;
            go           <= &released;
        end
    end

    assign former_go = go;

    // ------------------------------------------------------------------------
    // Root routing
    // ------------------------------------------------------------------------
    wire [2:0]           root_batch = root_data[REC_W-1:REC_W-3];
    wire [PASS_BITS-1:0] root_pass  = root_data[REC_W-4:REC_W-3-PASS_BITS];
    wire                 root_final = root_pass == FINAL_PASS;

    assign root_pop = root_valid & (~root_final | cancel_space);

    wire                 sink_write  = root_pop & ~root_final;
    wire                 sink_cancel = root_pop & root_final;

    // pass output, written in root order from position 0
    reg                  writer_active;
    reg  [2:0]           writer_batch;
    reg  [PASS_BITS-1:0] writer_pass;
    reg  [9:0]           writer_position;

    wire                 writer_first    = ~writer_active | ({writer_batch, writer_pass} != {root_batch, root_pass});
    wire [9:0]           sink_position   = writer_first ? 10'd0 : writer_position + 10'd1;
    wire [PASS_BITS-1:0] sink_pass       = root_pass + 1'b1;
    wire                 sink_buffer     = buffer_of(root_batch, sink_pass);

    always @(posedge clk) begin
        if (rst) begin
            writer_active <= 1'b0;
        end else if (sink_write) begin
            writer_active <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (sink_write) begin
            writer_batch    <= root_batch;
            writer_pass     <= root_pass;
            writer_position <= sink_position;
        end
    end

    // ------------------------------------------------------------------------
    // Batch sizes
    // ------------------------------------------------------------------------
    // Closed batches wait here for the end of their final pass.
    reg  [10:0] size_entry [0:3];
    reg  [2:0]  size_write;
    reg  [2:0]  size_read;
    reg  [9:0]  final_count;

    wire [10:0] size_head = size_entry[size_read[1:0]];
    wire        final_end = ({1'b0, final_count} + 11'd1) == size_head;

    always @(posedge clk) begin
        if (former_close) begin
            size_entry[size_write[1:0]] <= {1'b0, former_position} + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            size_write  <= 3'd0;
            size_read   <= 3'd0;
            final_count <= 10'd0;
        end else begin
            if (former_close) begin
                size_write <= size_write + 3'd1;
            end
            if (sink_cancel) begin
                final_count <= final_end ? 10'd0 : final_count + 10'd1;
            end
            if (sink_cancel & final_end) begin
                size_read <= size_read + 3'd1;
            end
        end
    end

    assign cancel_push = sink_cancel;
    assign cancel_key  = root_data[56:1];
    assign cancel_op   = root_data[0];
    assign cancel_last = final_end;

    // ------------------------------------------------------------------------
    // Write registers
    // ------------------------------------------------------------------------
    wire load_a_former = former_valid & ~former_buffer;
    wire load_b_former = former_valid & former_buffer;
    wire load_a_sink   = sink_write & ~sink_buffer;
    wire load_b_sink   = sink_write & sink_buffer;

    reg                write_a_valid_r;
    reg  [9:0]         write_a_position_r;
    reg  [56:0]        write_a_data_r;
    reg                write_a_first_r;
    reg                write_a_last_r;
    reg  [OWNER_W-1:0] write_a_owner_r;
    reg                write_b_valid_r;
    reg  [9:0]         write_b_position_r;
    reg  [56:0]        write_b_data_r;
    reg                write_b_first_r;
    reg                write_b_last_r;
    reg  [OWNER_W-1:0] write_b_owner_r;

    always @(posedge clk) begin
        if (rst) begin
            write_a_valid_r <= 1'b0;
            write_b_valid_r <= 1'b0;
        end else begin
            write_a_valid_r <= load_a_former | load_a_sink;
            write_b_valid_r <= load_b_former | load_b_sink;
        end
    end

    always @(posedge clk) begin
        if (load_a_former) begin
            write_a_position_r <= former_position;
            write_a_data_r     <= former_data;
            write_a_first_r    <= former_position == 10'd0;
            write_a_last_r     <= former_last;
            write_a_owner_r    <= {former_batch, {PASS_BITS{1'b0}}};
        end else if (load_a_sink) begin
            write_a_position_r <= sink_position;
            write_a_data_r     <= root_data[56:0];
            write_a_first_r    <= writer_first;
            write_a_last_r     <= 1'b0;
            write_a_owner_r    <= {root_batch, sink_pass};
        end
        if (load_b_former) begin
            write_b_position_r <= former_position;
            write_b_data_r     <= former_data;
            write_b_first_r    <= former_position == 10'd0;
            write_b_last_r     <= former_last;
            write_b_owner_r    <= {former_batch, {PASS_BITS{1'b0}}};
        end else if (load_b_sink) begin
            write_b_position_r <= sink_position;
            write_b_data_r     <= root_data[56:0];
            write_b_first_r    <= writer_first;
            write_b_last_r     <= 1'b0;
            write_b_owner_r    <= {root_batch, sink_pass};
        end
    end

    assign write_a_valid    = write_a_valid_r;
    assign write_a_position = write_a_position_r;
    assign write_a_data     = write_a_data_r;
    assign write_b_valid    = write_b_valid_r;
    assign write_b_position = write_b_position_r;
    assign write_a_first    = write_a_first_r;
    assign write_a_last     = write_a_last_r;
    assign write_a_owner    = write_a_owner_r;
    assign write_b_data     = write_b_data_r;
    assign write_b_first    = write_b_first_r;
    assign write_b_last     = write_b_last_r;
    assign write_b_owner    = write_b_owner_r;

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------
    reg  [2:0] batches;
    reg        partial;
    reg        idle_r;

    wire [2:0] batches_next = batches + {2'd0, ing_accept_last} - {2'd0, token_out};
    wire       partial_next = ing_accept ? ~ing_accept_last : partial;

    always @(posedge clk) begin
        if (rst) begin
            batches <= 3'd0;
            partial <= 1'b0;
            idle_r  <= 1'b1;
        end else begin
            batches <= batches_next;
            partial <= partial_next;
            idle_r  <= (batches_next == 3'd0) & ~partial_next;
        end
    end

    assign idle = idle_r;

endmodule
