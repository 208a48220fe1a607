// ----------------------------------------------------------------------------
// rapla_merge_leaf.v: run reader and prefetch queue of one leaf
// ----------------------------------------------------------------------------
module rapla_merge_leaf #(
    parameter WAYS       = 16,
    parameter RUN        = 0,
    parameter PASSES     = 2,
    parameter PASS_BITS  = 1,
    parameter GROUP_BITS = 3,
    parameter TAG_W      = 7,
    parameter REC_W      = 64
) (
    input                    clk,
    input                    rst,

    // run buffer fill state
    input  [PASS_BITS+2:0]   owner_a,
    input  [PASS_BITS+2:0]   owner_b,
    input  [10:0]            written_a,
    input  [10:0]            written_b,
    input                    closed_a,
    input                    closed_b,

    // bank read request, lane {buffer, bank} one-hot
    output [7:0]             request_hot,
    output [3:0]             request_class,
    output [7:0]             request_word,
    input                    grant,
    input  [8*57-1:0]        lane_data,

    // record stream to the parent node
    output                   head_valid,
    output [REC_W-1:0]       head_data,
    output [TAG_W-1:0]       head_open,
    input                    head_pop,

    // read progress
    output [2:0]             read_batch,
    output [PASS_BITS-1:0]   read_pass
);

    localparam [PASS_BITS-1:0] FINAL_PASS = PASSES[PASS_BITS-1:0] - 1'b1;

    // ------------------------------------------------------------------------
    // Run geometry
    // ------------------------------------------------------------------------
    // Pass p merges runs of 8*WAYS^p records in groups of WAYS runs. Values
    // are held at 2047 at most, which is past any batch, so 12-bit sums of
    // them never wrap.
    function [11:0] held;
        input integer value;
        begin
            held = (value > 2047) ? 12'd2047 : value[11:0];
        end
    endfunction

    function integer run_length;
        input integer pass;
        integer step;
        begin
            run_length = 8;
            for (step = 0; step < pass; step = step + 1) begin
                run_length = run_length * WAYS;
            end
        end
    endfunction

    function [11:0] pass_start;
        input [PASS_BITS-1:0] pass;
        integer               number;
        begin
            number     = {{(32-PASS_BITS){1'b0}}, pass};
            pass_start = held(RUN * run_length(number));
        end
    endfunction

    function [11:0] pass_length;
        input [PASS_BITS-1:0] pass;
        integer               number;
        begin
            number      = {{(32-PASS_BITS){1'b0}}, pass};
            pass_length = held(run_length(number));
        end
    endfunction

    function [11:0] pass_stride;
        input [PASS_BITS-1:0] pass;
        integer               number;
        begin
            number      = {{(32-PASS_BITS){1'b0}}, pass};
            pass_stride = held(WAYS * run_length(number));
        end
    endfunction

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

    // ------------------------------------------------------------------------
    // Read state
    // ------------------------------------------------------------------------
    reg  [2:0]            batch;
    reg  [PASS_BITS-1:0]  pass;
    reg  [GROUP_BITS-1:0] group;
    reg  [11:0]           position;
    reg  [11:0]           run_end;
    reg  [11:0]           next_start;
    reg  [10:0]           size;
    reg                   size_known;

    reg                   stage1_valid;
    reg  [2:0]            stage1_lane;
    reg  [TAG_W-1:0]      stage1_tag;
    reg                   stage2_valid;
    reg  [2:0]            stage2_lane;
    reg  [TAG_W-1:0]      stage2_tag;

    reg  [2:0]            occupancy;
    reg  [2:0]            queue_count;

    wire                  buffer       = buffer_of(batch, pass);
    wire                  owned        = (buffer ? owner_b : owner_a) == {batch, pass};
    wire [11:0]           written      = {1'b0, buffer ? written_b : written_a};
    wire                  closed       = buffer ? closed_b : closed_a;
    wire [11:0]           size_value   = {1'b0, size};
    wire [11:0]           position_up  = position + 12'd1;

    // current run
    wire below_written   = position < written;
    wire up_at_written   = position_up == written;
    wire last_of_run     = (position_up == run_end) | (size_known & (position_up == size_value));
    wire run_over        = size_known & (position >= size_value);

    // next group of the same pass
    wire group_follows   = ~size_known | (next_start < size_value);
    wire group_readable  = owned & (next_start < written);

    // next pass, or first pass of the next batch
    wire                  last_pass     = pass == FINAL_PASS;
    wire [2:0]            follow_batch  = last_pass ? batch + 3'd1 : batch;
    wire [PASS_BITS-1:0]  follow_pass   = last_pass ? {PASS_BITS{1'b0}} : pass + 1'b1;
    wire                  follow_buffer = buffer_of(follow_batch, follow_pass);
    wire                  follow_owned  = (follow_buffer ? owner_b : owner_a) == {follow_batch, follow_pass};
    wire [11:0]           follow_written= {1'b0, follow_buffer ? written_b : written_a};
    wire [11:0]           follow_start  = pass_start(follow_pass);
    wire                  pass_readable = follow_owned & (follow_start < follow_written);

    wire advance_run     = grant & ~last_of_run;
    wire advance_group   = grant & last_of_run & group_follows;
    wire advance_pass    = (grant & last_of_run & ~group_follows) | (~grant & run_over);

    reg  [2:0]            batch_next;
    reg  [PASS_BITS-1:0]  pass_next;
    reg  [GROUP_BITS-1:0] group_next;
    reg  [11:0]           position_next;
    reg  [11:0]           run_end_next;
    reg  [11:0]           next_start_next;
    reg                   readable_next;

    always @* begin
        batch_next      = batch;
        pass_next       = pass;
        group_next      = group;
        position_next   = position;
        run_end_next    = run_end;
        next_start_next = next_start;
        readable_next   = owned & below_written;
        if (advance_run) begin
            position_next   = position_up;
            readable_next   = owned & below_written & ~up_at_written;
        end else if (advance_group) begin
            group_next      = group + 1'b1;
            position_next   = next_start;
            run_end_next    = run_end + pass_stride(pass);
            next_start_next = next_start + pass_stride(pass);
            readable_next   = group_readable;
        end else if (advance_pass) begin
            batch_next      = follow_batch;
            pass_next       = follow_pass;
            group_next      = {GROUP_BITS{1'b0}};
            position_next   = follow_start;
            run_end_next    = follow_start + pass_length(follow_pass);
            next_start_next = follow_start + pass_stride(follow_pass);
            readable_next   = pass_readable;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            batch      <= 3'd0;
            pass       <= {PASS_BITS{1'b0}};
            group      <= {GROUP_BITS{1'b0}};
            position   <= pass_start(0);
            run_end    <= pass_start(0) + pass_length(0);
            next_start <= pass_start(0) + pass_stride(0);
        end else begin
            batch      <= batch_next;
            pass       <= pass_next;
            group      <= group_next;
            position   <= position_next;
            run_end    <= run_end_next;
            next_start <= next_start_next;
        end
    end

    // The batch size is taken once the run former has closed the batch.
    always @(posedge clk) begin
        if (rst) begin
            size_known <= 1'b0;
        end else if (advance_pass & last_pass) begin
            size_known <= 1'b0;
        end else if (owned & closed & ~size_known) begin
            size_known <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (owned & closed & ~size_known) begin
            size <= written[10:0];
        end
    end

    // ------------------------------------------------------------------------
    // Reads in flight
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= grant;
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge clk) begin
        stage1_lane <= {buffer, position[1:0]};
        stage1_tag  <= {batch, pass, group};
        stage2_lane <= stage1_lane;
        stage2_tag  <= stage1_tag;
    end

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------
    // Request and class go to the bank arbiters decoded and straight from
    // flops, because the arbiters drive the SRAM pins in the same cycle.
    wire [2:0] occupancy_next = occupancy + {2'd0, grant} - {2'd0, head_pop};
    wire       request_next   = readable_next & ~occupancy_next[2];
    reg  [7:0] request_lane;
    reg  [3:0] request_level;

    always @(posedge clk) begin
        if (rst) begin
            request_lane  <= 8'd0;
            request_level <= 4'd0;
        end else begin
            request_lane  <= {7'd0, request_next} << {buffer_of(batch_next, pass_next), position_next[1:0]};
            request_level <= 4'd1 << occupancy_next[1:0];
        end
    end

    assign request_hot   = request_lane;
    assign request_class = request_level;
    assign request_word  = position[9:2];

    assign read_batch    = batch;
    assign read_pass     = pass;

    // ------------------------------------------------------------------------
    // Prefetch queue
    // ------------------------------------------------------------------------
    // Queue entries plus reads in flight never exceed four, so a read that
    // returns always finds room.
    reg  [REC_W-1:0] head;
    reg  [REC_W-1:0] store0;
    reg  [REC_W-1:0] store1;
    reg  [REC_W-1:0] store2;
    reg  [1:0]       store_read;
    reg  [1:0]       store_write;

    wire [56:0]      lane_word  = lane_data[stage2_lane*57 +: 57];
    wire [REC_W-1:0] push_data  = {stage2_tag, lane_word};
    wire             push       = stage2_valid;
    wire             pop        = head_pop;
    wire             store_pop  = pop & (queue_count[2] | queue_count[1]);
    wire             push_head  = push & ((queue_count == 3'd0) | ((queue_count == 3'd1) & pop));
    wire             push_store = push & ~push_head;

    wire [REC_W-1:0] store_head = (store_read == 2'd0) ? store0
                                : (store_read == 2'd1) ? store1
                                : store2;

    always @(posedge clk) begin
        if (push_head) begin
            head <= push_data;
        end else if (store_pop) begin
            head <= store_head;
        end
        if (push_store & (store_write == 2'd0)) begin
            store0 <= push_data;
        end
        if (push_store & (store_write == 2'd1)) begin
            store1 <= push_data;
        end
        if (push_store & (store_write == 2'd2)) begin
            store2 <= push_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_count <= 3'd0;
            occupancy   <= 3'd0;
            store_read  <= 2'd0;
            store_write <= 2'd0;
        end else begin
            queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
            occupancy   <= occupancy_next;
            if (store_pop) begin
                store_read <= (store_read == 2'd2) ? 2'd0 : store_read + 2'd1;
            end
            if (push_store) begin
                store_write <= (store_write == 2'd2) ? 2'd0 : store_write + 2'd1;
            end
        end
    end

    assign head_valid = queue_count != 3'd0;
    assign head_data  = head;

    // Records of a tag before head_open have all entered the queue.
    assign head_open  = stage2_valid ? stage2_tag
                      : stage1_valid ? stage1_tag
                      : {batch, pass, group};

endmodule
