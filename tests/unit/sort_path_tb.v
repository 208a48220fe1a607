// ----------------------------------------------------------------------------
// sort_path_tb.v: unit testbench of the sort path
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module sort_path_tb;

    parameter MERGE_WAYS = 16;
    parameter SEED       = 1;

    localparam PASSES      = (MERGE_WAYS >= 12) ? 2 : 3;
    localparam PASS_BITS   = (PASSES == 3) ? 2 : 1;
    localparam GROUPS      = (128 + MERGE_WAYS - 1) / MERGE_WAYS;
    localparam GROUP_BITS  = (GROUPS > 8) ? 4 : (GROUPS > 4) ? 3 : (GROUPS > 2) ? 2 : 1;
    localparam TAG_W       = 3 + PASS_BITS + GROUP_BITS;
    localparam REC_W       = TAG_W + 57;

    localparam MAX_RECORDS = 131072;
    localparam BATCH_CYCLE = 1024 * PASSES;
    localparam LATENCY_MAX = 7;

    // ------------------------------------------------------------------------
    // Options
    // ------------------------------------------------------------------------
    // +fault=1 expects the first operation of an edge instead of the latest
    // +fault=2 tightens the leaf-to-root latency limit to 6 cycles
    // +fault=3 drops cnl_ready for one cycle in a final pass of the window
    // +quick skips the steady-state phase
    integer fault;
    integer seed;
    integer timing_seed;

    // ------------------------------------------------------------------------
    // Clock, reset, device
    // ------------------------------------------------------------------------
    reg          clk = 1'b0;
    reg          rst = 1'b1;
    integer      cycle = 0;

    always #1 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    reg          ing_valid = 1'b0;
    wire         ing_ready;
    reg  [55:0]  ing_key   = 56'd0;
    reg          ing_op    = 1'b0;
    reg          ing_last  = 1'b0;

    wire [3:0]   ra_ce;
    wire [3:0]   ra_we;
    wire [31:0]  ra_addr;
    wire [255:0] ra_wdata;
    wire [255:0] ra_rdata;
    wire [3:0]   rb_ce;
    wire [3:0]   rb_we;
    wire [31:0]  rb_addr;
    wire [255:0] rb_wdata;
    wire [255:0] rb_rdata;

    wire         cnl_valid;
    reg          cnl_ready = 1'b1;
    wire         cnl_token;
    wire [23:0]  cnl_src;
    wire [31:0]  cnl_dst;
    wire         cnl_op;
    wire         idle;

    rapla_sort_path #(
        .MERGE_WAYS (MERGE_WAYS)
    ) dut (
        .clk        (clk),
        .rst        (rst),
        .ing_valid  (ing_valid),
        .ing_ready  (ing_ready),
        .ing_key    (ing_key),
        .ing_op     (ing_op),
        .ing_last   (ing_last),
        .ra_ce      (ra_ce),
        .ra_we      (ra_we),
        .ra_addr    (ra_addr),
        .ra_wdata   (ra_wdata),
        .ra_rdata   (ra_rdata),
        .rb_ce      (rb_ce),
        .rb_we      (rb_we),
        .rb_addr    (rb_addr),
        .rb_wdata   (rb_wdata),
        .rb_rdata   (rb_rdata),
        .cnl_valid  (cnl_valid),
        .cnl_ready  (cnl_ready),
        .cnl_token  (cnl_token),
        .cnl_src    (cnl_src),
        .cnl_dst    (cnl_dst),
        .cnl_op     (cnl_op),
        .idle       (idle)
    );

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : ram
            sort_path_tb_ram u_a (
                .clk   (clk),
                .ce    (ra_ce[bank]),
                .we    (ra_we[bank]),
                .addr  (ra_addr[8*bank +: 8]),
                .wdata (ra_wdata[64*bank +: 64]),
                .rdata (ra_rdata[64*bank +: 64])
            );
            sort_path_tb_ram u_b (
                .clk   (clk),
                .ce    (rb_ce[bank]),
                .we    (rb_we[bank]),
                .addr  (rb_addr[8*bank +: 8]),
                .wdata (rb_wdata[64*bank +: 64]),
                .rdata (rb_rdata[64*bank +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stimulus and expectation store
    // ------------------------------------------------------------------------
    reg  [55:0]  stim_key  [0:MAX_RECORDS-1];
    reg          stim_op   [0:MAX_RECORDS-1];
    reg          stim_last [0:MAX_RECORDS-1];
    integer      stim_count = 0;
    integer      stim_next  = 0;
    integer      stim_limit = 0;

    reg  [55:0]  expect_key   [0:MAX_RECORDS-1];
    reg          expect_op    [0:MAX_RECORDS-1];
    reg          expect_token [0:MAX_RECORDS-1];
    integer      expect_count = 0;
    integer      expect_next  = 0;

    reg  [55:0]  sort_key [0:1023];
    reg          sort_op  [0:1023];

    integer      errors  = 0;
    integer      batches = 0;

    function [55:0] random_key;
        input integer pattern;
        input integer index;
        input integer size;
        reg   [31:0]  high;
        reg   [31:0]  low;
        begin
            high = $random(seed);
            low  = $random(seed);
            case (pattern)
                0: random_key = {high[23:0], low};
                1: random_key = {22'd0, high[1:0], 29'd0, low[2:0]};
                2: random_key = {high[23:0], 28'd0, low[3:0]};
                3: random_key = {24'd5, 32'd0} + (index / 2);
                4: random_key = {24'hFFFFFF, 32'hFFFFFFFF} - index / 3;
                5: random_key = {24'hFFFFFF, 32'hFFFFFFFF};
                6: random_key = high[0] ? {24'hFFFFFF, 32'hFFFFFFFF} : 56'd0;
                // run 3 of group 0 holds the smallest keys and group 3 the
                // largest, so one leaf ends the final pass and starts the next batch
                7: random_key = ((index >= 24) && (index < 32)) ? {24'd0, low}
                              : ((index >= 384) && (index < 388)) ? {24'hFFFFFF, low}
                              : {8'h10 + high[23:20], high[19:0], low};
                // the one-record last run holds the smallest key
                default: random_key = (index == size - 1) ? 56'd0 : {high[23:0] | 24'd1, low};
            endcase
        end
    endfunction

    // Appends one batch and its expected cancel output (stable sort, then
    // the latest operation of every key, then the token).
    task add_batch;
        input integer size;
        input integer pattern;
        integer       index;
        integer       slot;
        integer       first;
        integer       latest;
        reg   [55:0]  key;
        reg   [55:0]  source_key;
        reg           op;
        reg   [31:0]  draw;
        begin
            source_key = 56'd0;
            for (index = 0; index < size; index = index + 1) begin
                draw = $random(seed);
                if (pattern == 2) begin
                    // four updates per vertex in arrival order
                    if (index % 4 == 0) begin
                        source_key = random_key(2, index, size);
                    end
                    key = {source_key[55:32], 28'd0, draw[7:4]};
                end else begin
                    key = random_key(pattern, index, size);
                end
                op = draw[0];
                stim_key[stim_count + index]  = key;
                stim_op[stim_count + index]   = op;
                stim_last[stim_count + index] = (index == size - 1);
                sort_key[index] = key;
                sort_op[index]  = op;
            end
            stim_count = stim_count + size;

            for (index = 1; index < size; index = index + 1) begin
                key  = sort_key[index];
                op   = sort_op[index];
                slot = index - 1;
                while ((slot >= 0) && (sort_key[slot] > key)) begin
                    sort_key[slot + 1] = sort_key[slot];
                    sort_op[slot + 1]  = sort_op[slot];
                    slot = slot - 1;
                end
                sort_key[slot + 1] = key;
                sort_op[slot + 1]  = op;
            end

            first = 0;
            while (first < size) begin
                latest = first;
                while ((latest + 1 < size) && (sort_key[latest + 1] == sort_key[first])) begin
                    latest = latest + 1;
                end
                expect_key[expect_count]   = sort_key[first];
                expect_op[expect_count]    = (fault == 1) ? sort_op[first] : sort_op[latest];
                expect_token[expect_count] = 1'b0;
                expect_count = expect_count + 1;
                first = latest + 1;
            end
            expect_token[expect_count] = 1'b1;
            expect_key[expect_count]   = 56'd0;
            expect_op[expect_count]    = 1'b0;
            expect_count = expect_count + 1;
            batches = batches + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Ingress driver
    // ------------------------------------------------------------------------
    integer ingress_gap = 0;

    always @(posedge clk) begin
        if (rst) begin
            ing_valid <= 1'b0;
        end else if (~ing_valid | ing_ready) begin
            if ((stim_next < stim_limit) && (($random(timing_seed) & 255) >= ingress_gap)) begin
                ing_valid <= 1'b1;
                ing_key   <= stim_key[stim_next];
                ing_op    <= stim_op[stim_next];
                ing_last  <= stim_last[stim_next];
                stim_next <= stim_next + 1;
            end else begin
                ing_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------------
    integer ready_chance = 256;
    integer tokens       = 0;
    integer last_output  = 0;

    always @(posedge clk) begin
        if (~rst) begin
            cnl_ready <= ($random(timing_seed) & 255) < ready_chance;
        end
    end

    always @(posedge clk) begin
        if (~rst & cnl_valid & cnl_ready) begin
            last_output <= cycle;
            if (expect_next >= expect_count) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: output beyond expectation", cycle);
            end else if (cnl_token != expect_token[expect_next]) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("ERROR cycle %0d: output %0d token %0d, expected %0d",
                             cycle, expect_next, cnl_token, expect_token[expect_next]);
                end
            end else if (~cnl_token && (({cnl_src, cnl_dst} != expect_key[expect_next])
                                        || (cnl_op != expect_op[expect_next]))) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("ERROR cycle %0d: output %0d %014h op %0d, expected %014h op %0d",
                             cycle, expect_next, {cnl_src, cnl_dst}, cnl_op,
                             expect_key[expect_next], expect_op[expect_next]);
                end
            end
            if (cnl_token) begin
                tokens = tokens + 1;
            end
            expect_next = expect_next + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Known control outputs
    // ------------------------------------------------------------------------
    // Only a four-state simulator can see an unknown here.
    always @(posedge clk) begin
        if (~rst && ((^{ing_ready, ra_ce, ra_we, rb_ce, rb_we, cnl_valid, idle}) === 1'bx)) begin
            errors = errors + 1;
            if (errors < 10) begin
                $display("ERROR cycle %0d: unknown control output", cycle);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Idle check
    // ------------------------------------------------------------------------
    // Busy from the first accepted record of a batch until its token leaves;
    // idle may trail the transfers by one cycle.
    integer accepted_last = 0;
    reg     partial       = 1'b0;
    reg     busy_before   = 1'b0;
    wire    busy_now      = (accepted_last != tokens) | partial;

    always @(posedge clk) begin
        if (~rst) begin
            if (ing_valid & ing_ready) begin
                partial <= ~ing_last;
                if (ing_last) begin
                    accepted_last <= accepted_last + 1;
                end
            end
            busy_before <= busy_now;
            if (busy_now & busy_before & idle) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("ERROR cycle %0d: idle high with a batch in the sort path", cycle);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Root and read monitors
    // ------------------------------------------------------------------------
    wire                  root_pop  = dut.root_pop;
    wire [REC_W-1:0]      root_data = dut.root_data;
    wire [2:0]            root_batch = root_data[REC_W-1:REC_W-3];
    wire [PASS_BITS-1:0]  root_pass  = root_data[REC_W-4:REC_W-3-PASS_BITS];
    wire                  bank_read = (|(ra_ce & ~ra_we)) | (|(rb_ce & ~rb_we));

    integer read_cycle [0:15];
    integer pop_cycle  [0:15];
    integer reads      = 0;
    integer pops       = 0;
    reg     probe      = 1'b0;

    always @(posedge clk) begin
        if (probe & bank_read & (reads < 16)) begin
            read_cycle[reads] = cycle;
            reads = reads + 1;
        end
        if (probe & root_pop & (pops < 16)) begin
            pop_cycle[pops] = cycle;
            pops = pops + 1;
        end
    end

    integer start_cycle [0:63];
    integer starts      = 0;
    integer window_pops = 0;
    reg     measure     = 1'b0;
    reg     seen        = 1'b0;
    reg [2:0] seen_batch = 3'd0;

    always @(posedge clk) begin
        if (measure & root_pop) begin
            if ((root_pass == 0) && (~seen || (root_batch != seen_batch))) begin
                if (starts < 64) begin
                    start_cycle[starts] = cycle;
                end
                starts = starts + 1;
            end
            if (root_pass == 0) begin
                seen       <= 1'b1;
                seen_batch <= root_batch;
            end
            if ((starts > 2) && (starts <= 10)) begin
                window_pops = window_pops + 1;
            end
        end
        if (measure & ~root_pop & (starts > 2) && (starts <= 10) && (errors < 40)) begin
            $display("note cycle %0d: no root record %0d cycles into batch %0d (root valid %0d, last batch %0d pass %0d)",
                     cycle, cycle - start_cycle[starts - 1], starts - 1, dut.root_valid, root_batch, root_pass);
        end
    end

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------
    task wait_drained;
        integer waited;
        begin
            waited = 0;
            while (((expect_next < expect_count) || ~idle) && (waited < 200000)) begin
                @(posedge clk);
                waited = waited + 1;
                if (cycle - last_output > 50000) begin
                    waited = 200000;
                end
            end
            if ((expect_next < expect_count) || ~idle) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: sort path hung, %0d of %0d outputs, idle %0d",
                         cycle, expect_next, expect_count, idle);
            end
        end
    endtask

    integer round;
    integer pick;
    integer limit;
    integer pattern;
    integer patterns;
    integer sizes [0:6];
    integer span;

    initial begin
        fault = 0;
        seed  = SEED;
        if ($value$plusargs("fault=%d", fault)) begin
            $display("fault %0d", fault);
        end
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        timing_seed = seed ^ 32'h5a5a5a5a;
        sizes[0] = 1;
        sizes[1] = 7;
        sizes[2] = 8;
        sizes[3] = 9;
        sizes[4] = 100;
        sizes[5] = 1023;
        sizes[6] = 1024;

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        // latency with the tree otherwise empty
        add_batch(1, 0);
        probe      <= 1'b1;
        stim_limit <= stim_count;
        wait_drained;
        probe <= 1'b0;
        limit = (fault == 2) ? LATENCY_MAX - 1 : LATENCY_MAX;
        if ((reads != PASSES) || (pops != PASSES)) begin
            errors = errors + 1;
            $display("ERROR latency probe saw %0d reads and %0d root pops", reads, pops);
        end else begin
            for (pick = 0; pick < PASSES; pick = pick + 1) begin
                $display("latency pass %0d: root %0d cycles after the bank read",
                         pick + 1, pop_cycle[pick] - read_cycle[pick]);
                if (pop_cycle[pick] - read_cycle[pick] > limit) begin
                    errors = errors + 1;
                    $display("ERROR latency pass %0d above %0d cycles", pick + 1, limit);
                end
            end
        end

        // random sizes back to back, random gaps and stalls
        ingress_gap  = 64;
        ready_chance = 160;
        for (round = 0; round < 4; round = round + 1) begin
            for (pick = 0; pick < 7; pick = pick + 1) begin
                add_batch(sizes[($random(seed) & 32'h7fffffff) % 7], ($random(seed) & 32'h7fffffff) % 8);
            end
        end
        for (pick = 0; pick < 7; pick = pick + 1) begin
            add_batch(sizes[pick], pick);
        end
        add_batch(1024, 7);
        for (pick = 0; pick < 3; pick = pick + 1) begin
            add_batch(9, 8);
            add_batch(17, 8);
            add_batch(129, 8);
            add_batch(1017, 8);
        end
        stim_limit <= stim_count;
        wait_drained;
        $display("random phase: %0d batches, %0d outputs checked, %0d errors", batches, expect_next, errors);

        // steady state: full batches, continuous ingress, cnl_ready high
        ingress_gap  = 0;
        ready_chance = 256;
        patterns     = $test$plusargs("quick") ? 0 : 6;
        for (pattern = 0; pattern < patterns; pattern = pattern + 1) begin
            for (round = 0; round < 12; round = round + 1) begin
                add_batch(1024, (pattern == 1) ? 2 : (pattern == 2) ? 1 : (pattern == 3) ? 3
                              : (pattern == 4) ? 4 : (pattern == 5) ? 7 : 0);
            end
            starts      = 0;
            window_pops = 0;
            seen        <= 1'b0;
            measure     <= 1'b1;
            stim_limit  <= stim_count;
            if (fault == 3) begin
                while (starts < 5) begin
                    @(posedge clk);
                end
                repeat (BATCH_CYCLE - 900) @(posedge clk);
                ready_chance = 0;
                @(posedge clk);
                ready_chance = 256;
            end
            wait_drained;
            measure <= 1'b0;
            span = start_cycle[10] - start_cycle[2];
            $display("steady state pattern %0d: batch 2 to 10 in %0d cycles, %0d root records, %0d per batch, %0d cycles per 1000 updates",
                     pattern, span, window_pops, span / 8, (span * 1000) / 8192);
            for (pick = 2; pick < 10; pick = pick + 1) begin
                if (start_cycle[pick + 1] - start_cycle[pick] != BATCH_CYCLE) begin
                    errors = errors + 1;
                    $display("ERROR pattern %0d batch %0d took %0d root cycles, expected %0d",
                             pattern, pick, start_cycle[pick + 1] - start_cycle[pick], BATCH_CYCLE);
                end
            end
            if (window_pops != span) begin
                errors = errors + 1;
                $display("ERROR pattern %0d: %0d root cycles without a record", pattern, span - window_pops);
            end
        end

        $display("%0d batches, %0d outputs, %0d tokens", batches, expect_next, tokens);
        if (errors == 0) begin
            $display("PASS sort_path_tb MERGE_WAYS=%0d", MERGE_WAYS);
        end else begin
            $display("FAIL sort_path_tb MERGE_WAYS=%0d: %0d errors", MERGE_WAYS, errors);
        end
        $finish;
    end

endmodule

// ----------------------------------------------------------------------------
// Behavioural 256x64 single-port RAM
// ----------------------------------------------------------------------------
module sort_path_tb_ram (
    input             clk,
    input             ce,
    input             we,
    input      [7:0]  addr,
    input      [63:0] wdata,
    output reg [63:0] rdata
);

    reg [63:0] memory [0:255];

    // Read data is scrambled in cycles without a read, so a design that
    // samples it at the wrong time fails the output check.
    always @(posedge clk) begin
        if (ce) begin
            rdata <= memory[addr];
            if (we) begin
                memory[addr] <= wdata;
            end
        end else begin
            rdata <= {$random, $random};
        end
    end

endmodule
