// ----------------------------------------------------------------------------
// three_pass_tb.v: three-pass sort path at eight merge ways
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module three_pass_tb;

    localparam integer CLK_HIGH     = 555;
    localparam integer CLK_LOW      = 556;
    localparam integer RING_HALF    = 2500;
    localparam integer RING_PHASE   = 1234;

    // Record layout at eight ways: tag {batch 3, pass 2, group 4}, key, op
    localparam integer REC_W        = 66;
    localparam integer PASSES       = 3;

    localparam integer MAX_ITEMS    = 40000;
    localparam integer MAX_BATCHES  = 64;
    localparam integer MEM_BLOCKS   = 4096;
    localparam integer WATCHDOG     = 20000;

    // Capacity ahead of the run buffers: input buffer 2, run former queue 2,
    // insertion array 8, output group 8
    localparam integer EARLY_LIMIT  = 20;

    localparam integer SPLIT_VERTEX = 0;
    localparam integer SPLIT_DST    = 50;
    localparam integer POINTER      = 3000;

    localparam integer CORE_LOW_CLK = 16;
    localparam integer RING_LOW     = 4;

    // ------------------------------------------------------------------------
    // Options
    // ------------------------------------------------------------------------
    // +case=roles | h2 | barrier | reset, with +domain=core|ring +pass=1..3
    // +fault=roles   expects the two-pass buffer of each pass
    // +fault=ingress forces the run former's go flag high in pass 2 of batch 0
    // +fault=tags    allows at most eight groups in pass 1
    // +fault=stream  expects the first operation of an edge
    // +fault=barrier forces the read barrier open
    // +fault=h2      sends batch 2 ahead of the pointer, before summary 0
    // +fault=reset   keeps the core reset away from the sort path
    // +fault=ring    lets the ring reset reach the sort path
    reg [8*16-1:0] case_name;
    reg [8*16-1:0] fault_name;
    reg [8*16-1:0] domain_name;
    integer        reset_pass;
    integer        seed;

    // ------------------------------------------------------------------------
    // Clocks and device
    // ------------------------------------------------------------------------
    reg          clk        = 1'b0;
    reg          ring_clk   = 1'b0;
    reg          rst_n      = 1'b0;
    reg          ring_rst_n = 1'b0;
    integer      cycle      = 0;

    initial begin
        forever begin
            #CLK_HIGH clk = 1'b1;
            #CLK_LOW  clk = 1'b0;
        end
    end

    initial begin
        #RING_PHASE;
        forever begin
            #RING_HALF ring_clk = ~ring_clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    reg          upd_valid = 1'b0;
    reg  [63:0]  upd_data  = 64'd0;
    wire         upd_ready;
    wire         upd_credit;
    wire         sts_valid;
    wire [63:0]  sts_data;
    wire         sts_busy;
    wire [16:0]  scan_out;
    wire         ring_out_valid;
    wire [31:0]  ring_out_data;

    wire [5:0]   axi_arid;
    wire [39:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire [2:0]   axi_arsize;
    wire [1:0]   axi_arburst;
    wire         axi_arvalid;
    wire [5:0]   axi_rid;
    wire [255:0] axi_rdata;
    wire         axi_rlast;
    wire         axi_rvalid;
    wire         axi_rready;
    wire [5:0]   axi_awid;
    wire [39:0]  axi_awaddr;
    wire [7:0]   axi_awlen;
    wire [2:0]   axi_awsize;
    wire [1:0]   axi_awburst;
    wire         axi_awvalid;
    wire [255:0] axi_wdata;
    wire [31:0]  axi_wstrb;
    wire         axi_wlast;
    wire         axi_wvalid;
    wire [5:0]   axi_bid;
    wire         axi_bvalid;
    wire         axi_bready;

    rapla_asm dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (17'd0),
        .scan_out       (scan_out),
        .upd_valid      (upd_valid),
        .upd_ready      (upd_ready),
        .upd_data       (upd_data),
        .upd_credit     (upd_credit),
        .sts_valid      (sts_valid),
        .sts_ready      (1'b1),
        .sts_data       (sts_data),
        .sts_busy       (sts_busy),
        .ring_in_valid  (1'b0),
        .ring_in_data   (32'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .axi_arid       (axi_arid),
        .axi_araddr     (axi_araddr),
        .axi_arlen      (axi_arlen),
        .axi_arsize     (axi_arsize),
        .axi_arburst    (axi_arburst),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (1'b1),
        .axi_rid        (axi_rid),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (2'd0),
        .axi_rlast      (axi_rlast),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_awid       (axi_awid),
        .axi_awaddr     (axi_awaddr),
        .axi_awlen      (axi_awlen),
        .axi_awsize     (axi_awsize),
        .axi_awburst    (axi_awburst),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (1'b1),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_wlast      (axi_wlast),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (1'b1),
        .axi_bid        (axi_bid),
        .axi_bresp      (2'd0),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready)
    );

    // ------------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------------
    integer errors = 0;

    task fail;
        input [8*120-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus and expectations
    // ------------------------------------------------------------------------
    reg  [63:0]  stim_data [0:MAX_ITEMS-1];
    integer      stim_gate [0:MAX_ITEMS-1];
    integer      stim_batch [0:MAX_ITEMS-1];
    integer      stim_count = 0;

    reg  [55:0]  expect_key   [0:MAX_ITEMS-1];
    reg          expect_op    [0:MAX_ITEMS-1];
    reg          expect_token [0:MAX_ITEMS-1];
    integer      expect_count = 0;

    reg  [63:0]  expect_summary [0:MAX_BATCHES-1];
    integer      batch_size     [0:MAX_BATCHES-1];
    integer      batch_end      [0:MAX_BATCHES-1];
    integer      batch_count    = 0;

    // Post-reset part of the stimulus, and the first batch and output that
    // the monitors expect since the last core reset
    integer      post_item      = 0;
    integer      post_expect    = 0;
    integer      post_batch     = 0;
    reg          reset_armed    = 1'b0;
    integer      base_batch     = 0;
    integer      base_expect    = 0;

    always @(posedge clk) begin
        if (dut.rst & reset_armed) begin
            base_batch  = post_batch;
            base_expect = post_expect;
        end
    end

    reg          present [0:32767];
    reg          seen    [0:32767];
    reg          latest  [0:32767];
    integer      draw_seed;
    integer      index;

    // One batch of updates on vertices base to base+span-1 and destinations
    // 1 to 14, so no block fills. Its expected cancel output is the latest
    // operation of every key in key order, then the token.
    task add_batch;
        input integer size;
        input integer base;
        input integer span;
        input integer cut;
        input integer split_insert;
        input integer gate;
        integer       item;
        integer       vertex;
        integer       dst;
        integer       slot;
        integer       inserts;
        integer       deletes;
        integer       noops;
        integer       splits;
        integer       number;
        reg   [31:0]  draw;
        reg           op;
        reg           last;
        begin
            number  = batch_count - post_batch;
            inserts = 0;
            deletes = 0;
            noops   = 0;
            splits  = 0;
            for (item = 0; item < size; item = item + 1) begin
                draw   = $random(draw_seed);
                vertex = base + ((draw[30:12] % span));
                dst    = 1 + (draw[11:4] % 14);
                op     = draw[0];
                if (split_insert && (item == 0)) begin
                    vertex = SPLIT_VERTEX;
                    dst    = SPLIT_DST;
                    op     = 1'b1;
                end
                last = (item == size - 1) && (cut == 0);
                stim_data[stim_count]  = {1'b0, last, 5'd0, op, vertex[23:0], dst[31:0]};
                stim_gate[stim_count]  = (item == 0) ? gate : 0;
                stim_batch[stim_count] = batch_count;
                stim_count = stim_count + 1;
                if (!(split_insert && (item == 0))) begin
                    slot         = (vertex - base) * 16 + dst;
                    seen[slot]   = 1'b1;
                    latest[slot] = op;
                end
            end

            if (split_insert) begin
                expect_key[expect_count]   = {SPLIT_VERTEX[23:0], SPLIT_DST[31:0]};
                expect_op[expect_count]    = 1'b1;
                expect_token[expect_count] = 1'b0;
                expect_count = expect_count + 1;
                inserts = inserts + 1;
                splits  = splits + 1;
            end
            for (vertex = 0; vertex < span; vertex = vertex + 1) begin
                for (dst = 1; dst < 15; dst = dst + 1) begin
                    slot = vertex * 16 + dst;
                    if (seen[slot]) begin
                        expect_key[expect_count]   = {vertex[23:0] + base[23:0], dst[31:0]};
                        expect_op[expect_count]    = latest[slot];
                        expect_token[expect_count] = 1'b0;
                        expect_count = expect_count + 1;
                        if (latest[slot] & ~present[(base + vertex) * 16 + dst]) begin
                            inserts = inserts + 1;
                        end else if (~latest[slot] & present[(base + vertex) * 16 + dst]) begin
                            deletes = deletes + 1;
                        end else begin
                            noops = noops + 1;
                        end
                        present[(base + vertex) * 16 + dst] = latest[slot];
                        seen[slot] = 1'b0;
                    end
                end
            end
            expect_key[expect_count]   = 56'd0;
            expect_op[expect_count]    = 1'b0;
            expect_token[expect_count] = 1'b1;
            expect_count = expect_count + 1;

            batch_end[batch_count] = expect_count;
            expect_summary[batch_count] = {cut != 0, size[10:0], inserts[10:0], deletes[10:0],
                                           noops[10:0], splits[10:0], number[7:0]};
            batch_size[batch_count] = size;
            batch_count = batch_count + 1;
        end
    endtask

    task add_pointer;
        input integer block;
        begin
            stim_data[stim_count]  = {1'b1, 35'd0, block[27:0]};
            stim_gate[stim_count]  = 0;
            stim_batch[stim_count] = -1;
            stim_count = stim_count + 1;
        end
    endtask

    // Rule H2: the first update of batch k waits for k-1 summaries.
    function integer h2_gate;
        input integer number;
        begin
            h2_gate = (number >= 2) ? number - 1 : 0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------
    reg          host_enable  = 1'b0;
    reg          host_restart = 1'b0;
    integer      host_next    = 0;
    integer      host_item    = 0;
    integer      summaries    = 0;
    integer      credits      = 0;
    integer      host_updates [0:MAX_BATCHES-1];
    integer      host_last_cycle [0:MAX_BATCHES-1];
    integer      pointer_cycle = -1;
    integer      pointer_outputs = -1;
    integer      credit_cycle  = -1;
    integer      last_activity = 0;

    // The watchdog counts from the last transfer on any port.
    wire         activity = (upd_valid & upd_ready) | sts_valid | (dut.cnl_valid & dut.cnl_ready)
                          | axi_arvalid | axi_awvalid | dut.rst | ~host_enable;

    always @(posedge clk) begin
        if (activity) begin
            last_activity <= cycle;
        end
    end

    always @(posedge clk) begin
        if (upd_valid & upd_ready) begin
            if (stim_data[host_item][63]) begin
                pointer_cycle   <= cycle;
                pointer_outputs <= cnl_next;
            end else begin
                host_updates[stim_batch[host_item]]    <= host_updates[stim_batch[host_item]] + 1;
                host_last_cycle[stim_batch[host_item]] <= cycle;
            end
        end
        if (host_restart) begin
            upd_valid <= 1'b0;
            host_next <= post_item;
        end else if (~host_enable) begin
            upd_valid <= 1'b0;
        end else if (~upd_valid | upd_ready) begin
            if ((host_next < stim_count) && (summaries >= stim_gate[host_next])) begin
                upd_valid <= 1'b1;
                upd_data  <= stim_data[host_next];
                host_item <= host_next;
                host_next <= host_next + 1;
            end else begin
                upd_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Summary and credit check
    // ------------------------------------------------------------------------
    integer summary_next = 0;

    always @(posedge clk) begin
        if (dut.rst) begin
            summary_next = base_batch;
            summaries    = 0;
            credits      = 0;
        end
        if (~dut.rst & upd_credit) begin
            credits = credits + 1;
            if (credit_cycle < 0) begin
                credit_cycle = cycle;
            end
        end
        if (~dut.rst & sts_valid) begin
            if (summary_next >= batch_count) begin
                fail("summary beyond the expected batches");
            end else if (sts_data != expect_summary[summary_next]) begin
                fail("summary differs");
                $display("    summary %0d: %016h, expected %016h", summary_next, sts_data,
                         expect_summary[summary_next]);
            end
            summary_next = summary_next + 1;
            summaries    = summaries + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Cancel unit output check
    // ------------------------------------------------------------------------
    integer cnl_next   = 0;
    integer cnl_tokens = 0;

    always @(posedge clk) begin
        if (dut.rst) begin
            cnl_next = base_expect;
        end
        if (~dut.rst & dut.cnl_valid & dut.cnl_ready) begin
            if (cnl_next >= expect_count) begin
                fail("cancel output beyond the expected stream");
            end else if (dut.cnl_token != expect_token[cnl_next]) begin
                fail("token where a record was expected, or the reverse");
                $display("    output %0d: token %0d %014h", cnl_next, dut.cnl_token, {dut.cnl_src, dut.cnl_dst});
            end else if (~dut.cnl_token && (({dut.cnl_src, dut.cnl_dst} != expect_key[cnl_next])
                         || (dut.cnl_op != (expect_op[cnl_next] ^ (fault_name == "stream"))))) begin
                fail("cancel output differs");
                $display("    output %0d: %014h op %0d, expected %014h op %0d", cnl_next,
                         {dut.cnl_src, dut.cnl_dst}, dut.cnl_op, expect_key[cnl_next],
                         expect_op[cnl_next] ^ (fault_name == "stream"));
            end
            if (dut.cnl_token) begin
                cnl_tokens = cnl_tokens + 1;
            end
            cnl_next = cnl_next + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------
    // Reads answer in order after read_latency cycles with the block as it
    // was at the address handshake. A read of a block with a write between
    // its address and its response breaks the barrier.
    reg  [511:0] memory  [0:MEM_BLOCKS-1];
    integer      pending [0:MEM_BLOCKS-1];
    integer      read_latency  = 100;
    integer      write_latency = 1;
    integer      reads         = 0;
    integer      writes        = 0;
    integer      barrier_reads = 0;

    reg  [5:0]   read_id   [0:255];
    reg  [511:0] read_data [0:255];
    integer      read_due  [0:255];
    reg  [7:0]   read_head = 8'd0;
    reg  [7:0]   read_tail = 8'd0;
    reg          read_beat = 1'b0;

    reg  [5:0]   address_id    [0:255];
    integer      address_block [0:255];
    reg  [7:0]   address_head = 8'd0;
    reg  [7:0]   address_tail = 8'd0;
    reg  [511:0] data_block    [0:255];
    reg  [7:0]   data_head = 8'd0;
    reg  [7:0]   data_tail = 8'd0;
    reg  [255:0] data_low;
    reg          data_beat = 1'b0;

    reg  [5:0]   response_id    [0:255];
    integer      response_block [0:255];
    integer      response_due   [0:255];
    reg  [7:0]   response_head = 8'd0;
    reg  [7:0]   response_tail = 8'd0;

    integer      block;
    integer      word;

    assign axi_rvalid = (read_head != read_tail) && (cycle >= read_due[read_head]);
    assign axi_rid    = read_id[read_head];
    assign axi_rdata  = read_beat ? read_data[read_head][511:256] : read_data[read_head][255:0];
    assign axi_rlast  = read_beat;

    assign axi_bvalid = (response_head != response_tail) && (cycle >= response_due[response_head]);
    assign axi_bid    = response_id[response_head];

    always @(posedge clk) begin
        if (dut.rst) begin
            // The memory port is reset with the core.
            read_head     <= 8'd0;
            read_tail     <= 8'd0;
            read_beat     <= 1'b0;
            address_head  <= 8'd0;
            address_tail  <= 8'd0;
            data_head     <= 8'd0;
            data_tail     <= 8'd0;
            data_beat     <= 1'b0;
            response_head <= 8'd0;
            response_tail <= 8'd0;
            for (block = 0; block < MEM_BLOCKS; block = block + 1) begin
                pending[block] = 0;
            end
        end else begin
            if (axi_arvalid) begin
                block = axi_araddr[17:6];
                if (axi_araddr[39:18] != 0) begin
                    fail("read outside the memory model");
                end
                if (pending[block] != 0) begin
                    barrier_reads = barrier_reads + 1;
                    fail("read of a block with a write outstanding");
                    $display("    block %0d, %0d writes outstanding", block, pending[block]);
                end
                read_id[read_tail]   <= axi_arid;
                read_data[read_tail] <= memory[block];
                read_due[read_tail]  <= cycle + read_latency;
                read_tail            <= read_tail + 8'd1;
                reads = reads + 1;
            end
            if (axi_rvalid & axi_rready) begin
                read_beat <= ~read_beat;
                if (read_beat) begin
                    read_head <= read_head + 8'd1;
                end
            end

            if (axi_awvalid) begin
                block = axi_awaddr[17:6];
                if (axi_awaddr[39:18] != 0) begin
                    fail("write outside the memory model");
                end
                pending[block] = pending[block] + 1;
                address_id[address_tail]    <= axi_awid;
                address_block[address_tail] <= block;
                address_tail                <= address_tail + 8'd1;
            end
            if (axi_wvalid) begin
                data_beat <= ~data_beat;
                if (data_beat) begin
                    data_block[data_tail] <= {axi_wdata, data_low};
                    data_tail             <= data_tail + 8'd1;
                end else begin
                    data_low <= axi_wdata;
                end
            end
            if ((address_head != address_tail) && (data_head != data_tail)) begin
                memory[address_block[address_head]] = data_block[data_head];
                response_id[response_tail]    <= address_id[address_head];
                response_block[response_tail] <= address_block[address_head];
                response_due[response_tail]   <= cycle + write_latency;
                response_tail                 <= response_tail + 8'd1;
                address_head                  <= address_head + 8'd1;
                data_head                     <= data_head + 8'd1;
                writes = writes + 1;
            end
            if (axi_bvalid & axi_bready) begin
                pending[response_block[response_head]] = pending[response_block[response_head]] - 1;
                response_head <= response_head + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Root tracker and tag check
    // ------------------------------------------------------------------------
    // At the root every batch must show pass 1, 2 and 3 in turn, each with all
    // records of the batch, groups ascending and keys ascending in a group.
    wire             root_pop   = dut.u_sort_path.root_pop;
    wire             root_valid = dut.u_sort_path.root_valid;
    wire [REC_W-1:0] root_data  = dut.u_sort_path.root_data;
    wire [2:0]       root_batch = root_data[65:63];
    wire [1:0]       root_pass  = root_data[62:61];
    wire [3:0]       root_group = root_data[60:57];
    wire [55:0]      root_key   = root_data[56:1];
    wire             cancel_push = dut.u_sort_path.u_pass_ctrl.cancel_push;

    integer      root_index   = 0;
    integer      root_step    = 0;
    integer      root_records = 0;
    integer      root_group_q = 0;
    reg  [55:0]  root_key_q   = 56'd0;
    reg          root_started = 1'b0;
    integer      final_pop    [0:MAX_BATCHES-1];
    integer      early_updates [0:MAX_BATCHES-1];
    integer      pops_in_ring_reset = 0;
    integer      reset_index  = -1;
    integer      reset_step   = -1;
    integer      reset_cycle  = -1;
    integer      reset_reads  = -1;
    integer      reset_writes = -1;

    function integer group_limit;
        input integer step;
        input integer size;
        begin
            if (step == 0) begin
                group_limit = (size + 63) / 64;
                if ((fault_name == "tags") && (group_limit > 8)) begin
                    group_limit = 8;
                end
            end else if (step == 1) begin
                group_limit = (size + 511) / 512;
            end else begin
                group_limit = 1;
            end
        end
    endfunction

    always @(posedge clk) begin
        if (dut.rst & reset_armed & (reset_cycle < 0)) begin
            reset_index = root_index;
            reset_step  = root_step;
            reset_cycle = cycle;
            reset_reads  = (read_tail - read_head) & 255;
            reset_writes = (response_tail - response_head) & 255;
        end
        if (dut.rst) begin
            root_index   = 0;
            root_step    = 0;
            root_records = 0;
            root_started = 1'b0;
        end else begin
            if (dut.ring_rst & root_pop) begin
                pops_in_ring_reset = pops_in_ring_reset + 1;
            end
            if (cancel_push != (root_pop & (root_pass == 2'd2))) begin
                fail("cancel unit push does not match a final-pass root record");
            end
            if (root_pop) begin
                if (root_started && (root_records == batch_size[base_batch + root_index])) begin
                    root_records = 0;
                    if (root_step == PASSES - 1) begin
                        root_step  = 0;
                        root_index = root_index + 1;
                    end else begin
                        root_step = root_step + 1;
                    end
                    root_started = 1'b0;
                end
                if ((root_batch != root_index[2:0]) || (root_pass != root_step[1:0])) begin
                    fail("root record out of batch and pass order");
                    $display("    tag batch %0d pass %0d, expected batch %0d pass %0d after %0d records",
                             root_batch, root_pass, root_index[2:0], root_step, root_records);
                end
                if (root_group >= group_limit(root_step, batch_size[base_batch + root_index])) begin
                    fail("root group beyond the groups of its pass");
                    $display("    batch %0d pass %0d group %0d", root_index, root_step, root_group);
                end
                if (!root_started) begin
                    if (root_step == PASSES - 1) begin
                        final_pop[base_batch + root_index] = cycle;
                    end
                end else if (root_group < root_group_q) begin
                    fail("root group moved back within a pass");
                end else if ((root_group == root_group_q) && (root_key < root_key_q)) begin
                    fail("root key moved back within a group");
                end
                root_started = 1'b1;
                root_group_q = root_group;
                root_key_q   = root_key;
                root_records = root_records + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run buffer roles
    // ------------------------------------------------------------------------
    // Buffer 0 is A. Pass 1 reads and pass 3 streams the buffer of batch
    // parity, pass 2 reads the other one.
    wire [4:0]   write_a_owner = dut.u_sort_path.u_pass_ctrl.write_a_owner;
    wire [4:0]   write_b_owner = dut.u_sort_path.u_pass_ctrl.write_b_owner;
    wire         write_a_valid = dut.u_sort_path.u_pass_ctrl.write_a_valid;
    wire         write_b_valid = dut.u_sort_path.u_pass_ctrl.write_b_valid;
    wire [7:0]   grant_a       = dut.u_sort_path.grant_a;
    wire [7:0]   grant_b       = dut.u_sort_path.grant_b;
    wire [23:0]  read_batch    = dut.u_sort_path.read_batch;
    wire [15:0]  read_pass     = dut.u_sort_path.read_pass;
    wire         former_valid  = dut.u_sort_path.u_pass_ctrl.former_valid;
    wire [2:0]   former_batch  = dut.u_sort_path.u_pass_ctrl.former_batch;

    reg  [1:0]   written_mask [0:23];
    reg  [1:0]   read_mask    [0:23];
    integer      last_second_read [0:MAX_BATCHES-1];
    integer      first_former_write [0:MAX_BATCHES-1];
    integer      leaf;

    function expected_buffer;
        input [2:0] batch;
        input [1:0] pass;
        begin
            if (fault_name == "roles") begin
                expected_buffer = pass[0];
            end else begin
                expected_buffer = batch[0] ^ (pass == 2'd1);
            end
        end
    endfunction

    // Batch number since the reset of a 3-bit batch field, near the root's
    function integer batch_of;
        input [2:0] field;
        reg   [2:0] distance;
        begin
            distance = field - root_index[2:0];
            batch_of = root_index + (distance[2] ? distance - 8 : distance);
        end
    endfunction

    always @(posedge clk) begin
        if (~dut.rst) begin
            if (write_a_valid) begin
                if (write_a_owner[1:0] > 2'd2) begin
                    fail("run buffer A written for a pass past the third");
                end else if (expected_buffer(write_a_owner[4:2], write_a_owner[1:0]) != 1'b0) begin
                    fail("run buffer A written for a pass that owns B");
                    $display("    owner batch %0d pass %0d", write_a_owner[4:2], write_a_owner[1:0]);
                end
                written_mask[write_a_owner[4:2] * 3 + write_a_owner[1:0]] =
                    written_mask[write_a_owner[4:2] * 3 + write_a_owner[1:0]] | 2'b01;
            end
            if (write_b_valid) begin
                if (write_b_owner[1:0] > 2'd2) begin
                    fail("run buffer B written for a pass past the third");
                end else if (expected_buffer(write_b_owner[4:2], write_b_owner[1:0]) != 1'b1) begin
                    fail("run buffer B written for a pass that owns A");
                    $display("    owner batch %0d pass %0d", write_b_owner[4:2], write_b_owner[1:0]);
                end
                written_mask[write_b_owner[4:2] * 3 + write_b_owner[1:0]] =
                    written_mask[write_b_owner[4:2] * 3 + write_b_owner[1:0]] | 2'b10;
            end
            for (leaf = 0; leaf < 8; leaf = leaf + 1) begin
                if (grant_a[leaf] | grant_b[leaf]) begin
                    if (read_pass[leaf*2 +: 2] > 2'd2) begin
                        fail("leaf read in a pass past the third");
                    end else if (expected_buffer(read_batch[leaf*3 +: 3], read_pass[leaf*2 +: 2]) != grant_b[leaf]) begin
                        fail("leaf read from the wrong run buffer");
                        $display("    leaf %0d batch %0d pass %0d buffer %s", leaf, read_batch[leaf*3 +: 3],
                                 read_pass[leaf*2 +: 2], grant_b[leaf] ? "B" : "A");
                    end
                    read_mask[read_batch[leaf*3 +: 3] * 3 + read_pass[leaf*2 +: 2]] =
                        read_mask[read_batch[leaf*3 +: 3] * 3 + read_pass[leaf*2 +: 2]] | {grant_b[leaf], grant_a[leaf]};
                    if (read_pass[leaf*2 +: 2] == 2'd1) begin
                        last_second_read[base_batch + batch_of(read_batch[leaf*3 +: 3])] = cycle;
                    end
                end
            end
            if (former_valid && (first_former_write[base_batch + batch_of(former_batch)] < 0)) begin
                first_former_write[base_batch + batch_of(former_batch)] = cycle;
                early_updates[base_batch + batch_of(former_batch)]      = host_updates[base_batch + batch_of(former_batch)];
            end
        end
    end

    function [8*4-1:0] buffer_name;
        input [1:0] mask;
        begin
            buffer_name = (mask == 2'b01) ? "A" : (mask == 2'b10) ? "B" : (mask == 2'b11) ? "A+B" : "none";
        end
    endfunction

    task report_roles;
        integer batch;
        begin
            for (batch = 0; batch < 4; batch = batch + 1) begin
                $display("roles batch %0d: former writes %0s, pass 1 reads %0s writes %0s, pass 2 reads %0s writes %0s, pass 3 reads %0s into the cancel unit",
                         batch, buffer_name(written_mask[batch*3]), buffer_name(read_mask[batch*3]),
                         buffer_name(written_mask[batch*3 + 1]), buffer_name(read_mask[batch*3 + 1]),
                         buffer_name(written_mask[batch*3 + 2]), buffer_name(read_mask[batch*3 + 2]));
                if ((written_mask[batch*3] == 2'b00) || (read_mask[batch*3 + 2] == 2'b00)) begin
                    fail("roles not recorded");
                end
            end
        end
    endtask

    // The run former writes batch k+1 only once every leaf has left pass 2 of
    // batch k, and until then the port takes at most EARLY_LIMIT of its
    // updates.
    task check_ingress;
        input integer first;
        input integer last;
        integer batch;
        integer most;
        begin
            most = 0;
            for (batch = first + 1; batch <= last; batch = batch + 1) begin
                if ((first_former_write[batch] < 0) || (last_second_read[batch - 1] < 0)) begin
                    fail("ingress timing not recorded");
                    $display("    batch %0d: first former write %0d, last pass-2 read of batch %0d %0d",
                             batch, first_former_write[batch], batch - 1, last_second_read[batch - 1]);
                end else if (first_former_write[batch] <= last_second_read[batch - 1]) begin
                    fail("run buffer written with the next batch before pass 2 has been read");
                    $display("    batch %0d: first former write %0d, last pass-2 read of batch %0d %0d",
                             batch, first_former_write[batch], batch - 1, last_second_read[batch - 1]);
                end
                if (early_updates[batch] > most) begin
                    most = early_updates[batch];
                end
                if (early_updates[batch] > EARLY_LIMIT) begin
                    fail("port took more of the next batch than the run former holds");
                    $display("    batch %0d: %0d updates before its first run buffer write", batch, early_updates[batch]);
                end
                $display("ingress batch %0d: last pass-2 read of batch %0d at %0d, first run buffer write %0d, pass 3 at the root %0d, updates taken before the write %0d",
                         batch, batch - 1, last_second_read[batch - 1], first_former_write[batch],
                         final_pop[batch - 1], early_updates[batch]);
            end
            $display("ingress: at most %0d updates of a batch taken before its first run buffer write", most);
        end
    endtask

    // ------------------------------------------------------------------------
    // Barrier
    // ------------------------------------------------------------------------
    wire    barrier_release = dut.u_block_path.barrier_release;
    wire    barrier_held    = dut.u_block_path.u_stage.queue_live & dut.u_block_path.u_stage.queue_token
                            & ~dut.u_block_path.u_stage.barrier_open;
    integer releases        = 0;
    integer held_cycles     = 0;
    integer release_index   [0:MAX_BATCHES-1];
    integer release_step    [0:MAX_BATCHES-1];

    always @(posedge clk) begin
        if (dut.rst) begin
            releases = 0;
        end else begin
            if (barrier_held) begin
                held_cycles = held_cycles + 1;
            end
            if (barrier_release) begin
                release_index[base_batch + releases] = root_index;
                release_step[base_batch + releases]  = root_step;
                releases = releases + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ports and configuration in a reset
    // ------------------------------------------------------------------------
    reg     rst_before = 1'b0;
    reg     ring_seen  = 1'b0;

    always @(posedge clk) begin
        rst_before <= dut.rst;
        if (dut.rst & rst_before) begin
            if (upd_ready | upd_credit | sts_valid | axi_arvalid | axi_awvalid | axi_wvalid | axi_rready
                | axi_bready | ~sts_busy) begin
                fail("port not in its reset state during a core reset");
            end
        end
        ring_seen <= dut.ring_rst;
        if (dut.ring_rst & ~ring_seen & (reset_cycle < 0) & host_enable) begin
            reset_index = root_index;
            reset_step  = root_step;
            reset_cycle = cycle;
        end
        if (host_enable & ~dut.rst & ~dut.cfg_valid) begin
            fail("core configuration lost");
        end
    end

    // ------------------------------------------------------------------------
    // Start state of the model and the monitors
    // ------------------------------------------------------------------------
    task clear_state;
        begin
            for (index = 0; index < 32768; index = index + 1) begin
                present[index] = 1'b0;
                seen[index]    = 1'b0;
            end
            for (block = 0; block < MEM_BLOCKS; block = block + 1) begin
                memory[block]  = 512'd0;
                pending[block] = 0;
            end
            for (index = 0; index < 24; index = index + 1) begin
                written_mask[index] = 2'b00;
                read_mask[index]    = 2'b00;
            end
            for (index = 0; index < MAX_BATCHES; index = index + 1) begin
                host_updates[index]       = 0;
                host_last_cycle[index]    = -1;
                final_pop[index]          = -1;
                early_updates[index]      = -1;
                last_second_read[index]   = -1;
                first_former_write[index] = -1;
                release_index[index]      = -1;
                release_step[index]       = -1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequences
    // ------------------------------------------------------------------------
    task wait_done;
        begin
            while (((cnl_next < expect_count) || (summary_next < batch_count) || ~dut.sort_idle)
                   && (cycle - last_activity < WATCHDOG)) begin
                @(posedge clk);
            end
            if ((cnl_next < expect_count) || (summary_next < batch_count)) begin
                fail("engine hung");
                $display("    %0d of %0d outputs, %0d of %0d summaries, %0d of %0d records sent, root batch %0d pass %0d",
                         cnl_next, expect_count, summary_next, batch_count, host_next, stim_count,
                         root_index, root_step);
            end
            repeat (50) @(posedge clk);
            if (~dut.sort_idle | ~dut.block_idle) begin
                fail("engine not idle at the end");
            end
        end
    endtask

    task power_up;
        begin
            fork
                begin
                    repeat (20) @(posedge clk);
                    rst_n <= 1'b1;
                end
                begin
                    repeat (6) @(posedge ring_clk);
                    ring_rst_n <= 1'b1;
                end
            join
            while (~upd_ready) begin
                @(posedge clk);
            end
        end
    endtask

    task wait_root;
        input integer batch;
        input integer step;
        input integer records;
        begin
            while (((root_index < batch) || ((root_index == batch) && (root_step < step))
                    || ((root_index == batch) && (root_step == step) && (root_records < records)))
                   && (cycle - last_activity < WATCHDOG)) begin
                @(posedge clk);
            end
        end
    endtask

    integer number;

    initial begin
        case_name   = "roles";
        fault_name  = "none";
        domain_name = "core";
        reset_pass  = 1;
        seed        = 1;
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "roles";
        end
        if (!$value$plusargs("fault=%s", fault_name)) begin
            fault_name = "none";
        end
        if (!$value$plusargs("domain=%s", domain_name)) begin
            domain_name = "core";
        end
        if (!$value$plusargs("pass=%d", reset_pass)) begin
            reset_pass = 1;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        draw_seed = seed;
        clear_state;
        $display("three_pass_tb: case %0s, fault %0s, domain %0s, pass %0d, seed %0d",
                 case_name, fault_name, domain_name, reset_pass, seed);

        if (dut.MERGE_WAYS != 8) begin
            fail("the design is not at eight merge ways");
        end
        if (fault_name == "barrier") begin
            force dut.u_block_path.u_stage.barrier_open = 1'b1;
        end

        // --------------------------------------------------------------------
        // Stimulus
        // --------------------------------------------------------------------
        if (case_name == "roles") begin
            // full batches, every size boundary of the three passes, a cut
            // batch, and more than eight batches so the batch field wraps
            for (number = 0; number < 4; number = number + 1) begin
                add_batch(1024, 1, 1000, 0, 0, h2_gate(number));
            end
            add_batch(1,    1, 1000, 0, 0, h2_gate(4));
            add_batch(7,    1, 1000, 0, 0, h2_gate(5));
            add_batch(8,    1, 1000, 0, 0, h2_gate(6));
            add_batch(9,    1, 1000, 0, 0, h2_gate(7));
            add_batch(63,   1, 16,   0, 0, h2_gate(8));
            add_batch(64,   1, 16,   0, 0, h2_gate(9));
            add_batch(65,   1, 1000, 0, 0, h2_gate(10));
            add_batch(511,  1, 1000, 0, 0, h2_gate(11));
            add_batch(512,  1, 16,   0, 0, h2_gate(12));
            add_batch(513,  1, 1000, 0, 0, h2_gate(13));
            add_batch(1023, 1, 1000, 0, 0, h2_gate(14));
            add_batch(1024, 1, 1000, 1, 0, h2_gate(15));
            add_batch(100,  1, 16,   0, 0, h2_gate(16));
            add_batch(1024, 1, 16,   0, 0, h2_gate(17));
            add_batch(1024, 1, 1000, 0, 0, h2_gate(18));
            add_batch(1024, 1, 1000, 0, 0, h2_gate(19));
        end else if (case_name == "h2") begin
            // The first record of batch 0 splits a full block with the free
            // list empty. The pointer follows all of batch 1, and batch 2
            // keeps to H2.
            memory[SPLIT_VERTEX] = 512'd0;
            memory[SPLIT_VERTEX][31:0] = {4'd15, 28'd0};
            for (word = 1; word < 16; word = word + 1) begin
                memory[SPLIT_VERTEX][32*word +: 32] = 99 + word;
            end
            add_batch(1024, 1, 1000, 0, 1, 0);
            add_batch(1024, 1, 1000, 0, 0, 0);
            if (fault_name == "h2") begin
                add_batch(1024, 1, 1000, 0, 0, 0);
                add_pointer(POINTER);
            end else begin
                add_pointer(POINTER);
                add_batch(1024, 1, 1000, 0, 0, h2_gate(2));
            end
            add_batch(500, 1, 1000, 0, 0, h2_gate(3));
        end else if (case_name == "barrier") begin
            // Write responses take longer than two passes, and each batch
            // reads the blocks that the batch before wrote.
            write_latency = 2600;
            for (number = 0; number < 5; number = number + 1) begin
                add_batch(1024, 1, 200, 0, 0, h2_gate(number));
            end
        end else if (case_name == "reset") begin
            for (number = 0; number < 6; number = number + 1) begin
                add_batch(1024, 1, 1000, 0, 0, h2_gate(number));
            end
            if (domain_name == "core") begin
                // after the reset: new vertices, batch numbers from 0
                post_item   = stim_count;
                post_expect = expect_count;
                post_batch  = batch_count;
                add_batch(1024, 1024, 1000, 0, 0, h2_gate(0));
                add_batch(300,  1024, 1000, 0, 0, h2_gate(1));
                add_batch(1024, 1024, 1000, 0, 0, h2_gate(2));
                add_batch(9,    1024, 1000, 0, 0, h2_gate(3));
            end
        end else begin
            fail("unknown case");
        end

        // --------------------------------------------------------------------
        // Run
        // --------------------------------------------------------------------
        power_up;
        host_enable   <= 1'b1;

        if (fault_name == "ingress") begin
            wait_root(0, 1, 100);
            force dut.u_sort_path.u_pass_ctrl.go = 1'b1;
            repeat (5) @(posedge clk);
            release dut.u_sort_path.u_pass_ctrl.go;
        end

        if (case_name == "reset") begin
            // reset pin falls at record 300 of the chosen pass of batch 2
            wait_root(2, reset_pass - 1, 300);
            $display("reset %0s pin falls at cycle %0d, root at batch %0d pass %0d record %0d",
                     domain_name, cycle, root_index, root_step + 1, root_records);
            if (domain_name == "core") begin
                if (fault_name == "reset") begin
                    force dut.u_sort_path.rst = 1'b0;
                end
                reset_armed <= 1'b1;
                rst_n       <= 1'b0;
                host_enable <= 1'b0;
                repeat (CORE_LOW_CLK) @(posedge clk);
                rst_n <= 1'b1;
                host_restart <= 1'b1;
                @(posedge clk);
                host_restart <= 1'b0;
                while (dut.rst | ~upd_ready) begin
                    @(posedge clk);
                end
                if (fault_name == "reset") begin
                    release dut.u_sort_path.rst;
                end
                if (~dut.u_sort_path.idle) begin
                    fail("sort path not idle after the core reset");
                end
                host_enable   <= 1'b1;
            end else begin
                if (fault_name == "ring") begin
                    force dut.u_sort_path.rst = 1'b1;
                end
                @(posedge ring_clk);
                ring_rst_n <= 1'b0;
                repeat (RING_LOW) @(posedge ring_clk);
                ring_rst_n <= 1'b1;
                while (dut.ring_rst) begin
                    @(posedge clk);
                end
                if (fault_name == "ring") begin
                    release dut.u_sort_path.rst;
                end
            end
        end

        wait_done;

        // --------------------------------------------------------------------
        // Results
        // --------------------------------------------------------------------
        $display("%0d batches, %0d outputs, %0d tokens, %0d summaries, %0d reads, %0d writes, %0d credits",
                 batch_count, cnl_next, cnl_tokens, summary_next, reads, writes, credits);
        if (case_name != "reset") begin
            check_ingress(0, batch_count - 1);
        end
        if (case_name == "roles") begin
            report_roles;
            for (number = 0; number < 4; number = number + 1) begin
                $display("barrier of batch %0d set while the root is in batch %0d pass %0d",
                         number, release_index[number], release_step[number] + 1);
                if ((number < 3) && ((release_index[number] != number + 1) || (release_step[number] != 0))) begin
                    fail("barrier of a full batch not set in pass 1 of the next batch");
                end
            end
        end
        if (case_name == "h2") begin
            $display("h2: pass 3 of batch 0 from cycle %0d, last update of batch 1 at %0d, pointer taken at %0d with %0d of %0d outputs of batch 0 out, upd_credit at %0d",
                     final_pop[0], host_last_cycle[1], pointer_cycle, pointer_outputs, batch_end[0], credit_cycle);
            if (credits != 1) begin
                fail("credit pulses differ from the splits");
            end
            if (pointer_cycle <= host_last_cycle[1]) begin
                fail("pointer taken before the last update of batch 1");
            end
            if ((final_pop[0] < 0) || (final_pop[0] > host_last_cycle[1]) || (pointer_outputs >= batch_end[0])
                || (credit_cycle <= pointer_cycle)) begin
                fail("the split did not hold pass 3 of batch 0 while batch 1 was taken");
            end
        end
        if (case_name == "barrier") begin
            $display("barrier: %0d cycles with the token of a batch held at the barrier, %0d reads of blocks with writes outstanding",
                     held_cycles, barrier_reads);
            if (held_cycles == 0) begin
                fail("the barrier never held a read");
            end
        end
        if (case_name == "reset") begin
            $display("reset %0s acts at cycle %0d with the root in batch %0d pass %0d, %0d root records during a ring reset",
                     domain_name, reset_cycle, reset_index, reset_step + 1, pops_in_ring_reset);
            if (domain_name == "core") begin
                $display("reset core: %0d reads and %0d write responses outstanding", reset_reads, reset_writes);
            end
            if ((reset_index != 2) || (reset_step != reset_pass - 1)) begin
                fail("reset did not act in the chosen pass");
            end
            if ((domain_name == "ring") && (pops_in_ring_reset == 0)) begin
                fail("the sort path did not run through the ring reset");
            end
            if (domain_name == "core") begin
                check_ingress(post_batch, batch_count - 1);
            end else begin
                check_ingress(0, batch_count - 1);
            end
        end

        if (errors == 0) begin
            $display("PASS three_pass_tb %0s", case_name);
        end else begin
            $display("FAIL three_pass_tb %0s: %0d errors", case_name, errors);
        end
        $finish;
    end

endmodule

// ----------------------------------------------------------------------------
// Behavioural macros, a write replaces the word
// ----------------------------------------------------------------------------
module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [63:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {$random, $random};
        end
    end

endmodule

module fakeram7_256x32 (
    output reg [31:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [31:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [31:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= $random;
        end
    end

endmodule
