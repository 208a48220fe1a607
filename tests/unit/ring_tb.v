// ----------------------------------------------------------------------------
// ring_tb.v: register ring, handshake, reset and ingress testbench
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module ring_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam integer CLK_HIGH       = 555;
    localparam integer CLK_LOW        = 556;
    localparam integer CLK_PERIOD     = 1111;
    localparam integer RING_HALF      = 2500;
    localparam integer RING_PERIOD    = 5000;
    localparam integer RING_PHASE     = 1234;
    localparam integer DRIVE_DELAY    = 100;
    localparam integer POLL_LIMIT     = 200;

    localparam [7:0]   ADDR_ID        = 8'h00;
    localparam [7:0]   ADDR_EDGE_LO   = 8'h01;
    localparam [7:0]   ADDR_EDGE_HI   = 8'h02;
    localparam [7:0]   ADDR_POOL_LO   = 8'h03;
    localparam [7:0]   ADDR_POOL_HI   = 8'h04;
    localparam [7:0]   ADDR_COMMIT    = 8'h05;
    localparam [7:0]   ADDR_CFG_STAT  = 8'h06;
    localparam [7:0]   ADDR_SNAPSHOT  = 8'h07;
    localparam [7:0]   ADDR_SNAP_STAT = 8'h08;
    localparam [7:0]   ADDR_COUNTERS  = 8'h10;

    localparam [31:0]  ID_VALUE       = 32'h52415031;

    localparam [33:0]  A_EDGE         = 34'h1_2345_6789;
    localparam [33:0]  A_POOL         = 34'h2_468a_ce13;
    localparam [33:0]  B_EDGE         = ~A_EDGE;
    localparam [33:0]  B_POOL         = ~A_POOL;

    // Reset lengths, in cycles of each clock (defaults are the minimum)
    integer core_reset_clk;
    integer core_reset_ring;
    integer ring_reset_ring;
    integer ring_reset_clk;
    integer core_reset_ps;
    integer ring_reset_ps;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg          clk;
    reg          rst_n;
    reg          ring_clk;
    reg          ring_rst_n;
    reg          upd_valid;
    reg  [63:0]  upd_data;
    reg          sts_ready;
    reg          ring_in_valid;
    reg  [31:0]  ring_in_data;

    wire [16:0]  scan_out;
    wire         upd_ready;
    wire         upd_credit;
    wire         sts_valid;
    wire [63:0]  sts_data;
    wire         sts_busy;
    wire         ring_out_valid;
    wire [31:0]  ring_out_data;
    wire [5:0]   axi_arid;
    wire [39:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire [2:0]   axi_arsize;
    wire [1:0]   axi_arburst;
    wire         axi_arvalid;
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
        .sts_ready      (sts_ready),
        .sts_data       (sts_data),
        .sts_busy       (sts_busy),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .axi_arid       (axi_arid),
        .axi_araddr     (axi_araddr),
        .axi_arlen      (axi_arlen),
        .axi_arsize     (axi_arsize),
        .axi_arburst    (axi_arburst),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (1'b0),
        .axi_rid        (6'd0),
        .axi_rdata      (256'd0),
        .axi_rresp      (2'd0),
        .axi_rlast      (1'b0),
        .axi_rvalid     (1'b0),
        .axi_rready     (axi_rready),
        .axi_awid       (axi_awid),
        .axi_awaddr     (axi_awaddr),
        .axi_awlen      (axi_awlen),
        .axi_awsize     (axi_awsize),
        .axi_awburst    (axi_awburst),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (1'b0),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_wlast      (axi_wlast),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (1'b0),
        .axi_bid        (6'd0),
        .axi_bresp      (2'd0),
        .axi_bvalid     (1'b0),
        .axi_bready     (axi_bready)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever begin
            #CLK_HIGH clk = 1'b1;
            #CLK_LOW  clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #RING_PHASE;
        forever begin
            #RING_HALF ring_clk = ~ring_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------------

    integer errors;
    integer show_errors;

    task automatic fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= show_errors) begin
                $display("ERROR %0t ps: %0s", $time, what);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Data path stand-ins
    // ------------------------------------------------------------------------
    // The bench drives the idle flags and counters of the two data path units
    // by forcing the nets between them and the top's infrastructure. The
    // force is renewed on every falling edge.

    reg          sort_idle_tb;
    reg          block_idle_tb;
    reg  [31:0]  counter_n;

    always @(posedge clk) begin
        counter_n <= counter_n + 32'd1;
    end

    always @(negedge clk) begin
        force dut.sort_idle          = sort_idle_tb;
        force dut.block_idle         = block_idle_tb;
        force dut.cnt_blocks_read    = counter_n;
        force dut.cnt_blocks_written = counter_n + 32'd1;
        force dut.cnt_splits         = counter_n + 32'd2;
        force dut.cnt_batches        = counter_n + 32'd3;
        force dut.cnt_chain_reads    = counter_n + 32'd5;
        force dut.cnt_axi_errors     = counter_n[15:0] + 16'd6;
        force dut.free_count         = counter_n[8:0] + 9'd7;
    end

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    reg          check_bases;
    reg          allow_zero;
    reg          expect_first_en;
    reg  [33:0]  expect_first_edge;
    reg  [33:0]  expect_first_pool;
    reg  [33:0]  previous_edge;
    reg  [33:0]  previous_pool;
    reg          previous_valid;
    reg          previous_idle;
    reg          previous_credit;
    reg          previous_rst;
    reg          update_at_port;
    integer      deliveries;

    wire [33:0]  core_edge;
    wire [33:0]  core_pool;
    wire         core_valid;

    assign core_edge  = dut.cfg_edge_base;
    assign core_pool  = dut.cfg_pool_base;
    assign core_valid = dut.cfg_valid;

    always @(negedge clk) begin
        // Valid and ready outputs low from the first edge the reset acts on
        if (dut.rst & previous_rst) begin
            if (upd_ready | sts_valid | axi_arvalid | axi_awvalid | axi_wvalid | axi_rready | axi_bready) begin
                fail("core valid or ready output high in reset");
            end
        end

        // No update accepted before the configuration
        if (upd_ready & ~core_valid) begin
            fail("upd_ready high without configuration");
        end

        // Bases change only while both paths are idle
        if (previous_valid & core_valid & ~previous_rst & ~dut.rst) begin
            if (((core_edge != previous_edge) | (core_pool != previous_pool)) & ~previous_idle) begin
                fail("core bases changed while a path was busy");
            end
        end

        // Bases are only ever old or new, never cleared or mixed
        if (check_bases & core_valid) begin
            if (!(((core_edge == A_EDGE) & (core_pool == A_POOL)) |
                  ((core_edge == B_EDGE) & (core_pool == B_POOL)) |
                  (allow_zero & (core_edge == 34'd0) & (core_pool == 34'd0)))) begin
                fail("core holds cleared or mixed bases");
            end
        end

        // First delivery after a core reset
        if (core_valid & ~previous_valid & expect_first_en) begin
            if ((core_edge != expect_first_edge) | (core_pool != expect_first_pool)) begin
                fail("first configuration after core reset is wrong");
            end
        end
        if (core_valid & ~previous_valid) begin
            deliveries = deliveries + 1;
        end

        // Busy from the cycle after an update is taken
        if (update_at_port & ~sts_busy) begin
            fail("sts_busy low in the cycle after an update was taken");
        end
        if (sts_valid & ~sts_busy) begin
            fail("sts_busy low with a summary at the port");
        end
        if (~core_valid & ~sts_busy & ~dut.rst) begin
            fail("sts_busy low without configuration");
        end

        // Credit is the block path's pulse one cycle later
        if (~dut.rst & ~previous_rst & (upd_credit != previous_credit)) begin
            fail("upd_credit is not the registered credit pulse");
        end

        update_at_port  = upd_valid & upd_ready & ~upd_data[63];
        previous_edge   = core_edge;
        previous_pool   = core_pool;
        previous_valid  = core_valid;
        previous_idle   = dut.sort_idle & dut.block_idle;
        previous_credit = dut.credit;
        previous_rst    = dut.rst;
    end

    reg          previous_ring_rst;

    always @(negedge ring_clk) begin
        if (dut.ring_rst & previous_ring_rst & ring_out_valid) begin
            fail("ring_out_valid high in ring reset");
        end
        previous_ring_rst = dut.ring_rst;
    end

    // Holding registers change only while their handshake is idle
    reg  [67:0]  previous_config_hold;
    reg          previous_config_busy;
    reg  [216:0] previous_counter_hold;
    reg          previous_snap_ack;

    wire [67:0]  config_hold;
    wire [216:0] counter_hold;

    assign config_hold  = {dut.hold_edge_base, dut.hold_pool_base};
    assign counter_hold = {dut.snap_blocks_read, dut.snap_blocks_written, dut.snap_splits, dut.snap_batches,
                           dut.snap_updates, dut.snap_chain_reads, dut.snap_axi_errors, dut.snap_free_count};

    always @(negedge ring_clk) begin
        if (previous_config_busy & (config_hold != previous_config_hold)) begin
            fail("configuration holding register changed during a transfer");
        end
        previous_config_hold = config_hold;
        previous_config_busy = dut.cfg_req | dut.cfg_ack;
    end

    always @(negedge clk) begin
        if (previous_snap_ack & (counter_hold != previous_counter_hold)) begin
            fail("counter holding register changed during a transfer");
        end
        previous_counter_hold = counter_hold;
        previous_snap_ack     = dut.snap_ack;
    end

    // The receiving side may take a holding register only after it has been
    // steady for one core clock period, the delay bound of the crossing.
    // Changes are found on the falling edge after the rising edge that made
    // them, so each use is checked against the change before it and each
    // change against the use just before it. The smallest margin is printed.
    reg  [63:0]  config_change_time;
    reg  [63:0]  counter_change_time;
    reg  [63:0]  last_capture_time;
    reg  [63:0]  last_copy_time;
    reg  [63:0]  config_margin;
    reg  [63:0]  counter_margin;
    reg  [67:0]  config_sample;
    reg  [216:0] counter_sample;
    reg          capture_armed;
    reg          copy_armed;

    task automatic note_margin(input [63:0] use_time, input [63:0] change_time, input is_config);
        begin
            if (use_time >= change_time) begin
                if (is_config & (use_time - change_time < config_margin)) config_margin = use_time - change_time;
                if (~is_config & (use_time - change_time < counter_margin)) counter_margin = use_time - change_time;
                if (use_time - change_time < CLK_PERIOD) begin
                    if (is_config) fail("core took the configuration holding register while it settled");
                    else fail("ring took the counter holding register while it settled");
                end
            end
        end
    endtask

    always @(negedge ring_clk) begin
        if (config_hold != config_sample) begin
            config_change_time = $time - RING_HALF;
            note_margin(last_capture_time, config_change_time, 1'b1);
        end
        config_sample = config_hold;
        copy_armed    = dut.u_ring_station.snap_copy & ~dut.ring_rst;
    end

    always @(negedge clk) begin
        if (counter_hold != counter_sample) begin
            counter_change_time = $time - CLK_LOW;
            note_margin(last_copy_time, counter_change_time, 1'b0);
        end
        counter_sample = counter_hold;
        capture_armed  = dut.u_cfg_core.capture & ~dut.rst;
    end

    always @(posedge clk) begin
        if (capture_armed) begin
            last_capture_time = $time;
            note_margin($time, config_change_time, 1'b1);
        end
    end

    always @(posedge ring_clk) begin
        if (copy_armed) begin
            last_copy_time = $time;
            note_margin($time, counter_change_time, 1'b0);
        end
    end

    initial begin
        #(64'd5_000_000_000);
        $display("ring_tb: FAIL, watchdog expired");
        $fatal(1, "ring_tb failed");
    end

    // ------------------------------------------------------------------------
    // Ingress checker
    // ------------------------------------------------------------------------
    // Expected records are queued in send order: bit 64 marks a pointer,
    // bit 57 the expected last flag of an update.

    reg  [64:0]  expect_records [$];
    reg  [11:0]  expect_descriptors [$];
    reg  [64:0]  expect_record;
    reg  [11:0]  expect_descriptor;
    integer      updates_sent;
    integer      batch_fill;

    always @(negedge clk) begin
        if (dut.ing_valid & dut.ing_ready) begin
            if (expect_records.size() == 0) begin
                fail("unexpected update at the sort path");
            end else begin
                expect_record = expect_records.pop_front();
                if (expect_record[64] | (dut.ing_key != expect_record[55:0]) | (dut.ing_op != expect_record[56]) | (dut.ing_last != expect_record[57])) begin
                    fail("update at the sort path differs");
                end
            end
        end
        if (dut.fl_push_valid & dut.fl_push_ready) begin
            if (expect_records.size() == 0) begin
                fail("unexpected pointer at the free list");
            end else begin
                expect_record = expect_records.pop_front();
                if (~expect_record[64] | (dut.fl_push_index != expect_record[27:0])) begin
                    fail("pointer at the free list differs");
                end
            end
        end
        if (dut.bd_valid & dut.bd_ready) begin
            if (expect_descriptors.size() == 0) begin
                fail("unexpected batch descriptor");
            end else begin
                expect_descriptor = expect_descriptors.pop_front();
                if ((dut.bd_count != expect_descriptor[10:0]) | (dut.bd_cut != expect_descriptor[11])) begin
                    fail("batch descriptor differs");
                end
            end
        end
    end

    // Expected view of one record, kept in step with the ingress framing
    task automatic expect_host_record(input [63:0] record);
        reg last;
        begin
            if (record[63]) begin
                expect_records.push_back({1'b1, 36'd0, record[27:0]});
            end else begin
                last = record[62] | (batch_fill == 1023);
                expect_records.push_back({1'b0, 6'd0, last, record[56:0]});
                updates_sent = updates_sent + 1;
                if (last) begin
                    expect_descriptors.push_back({~record[62], 11'(batch_fill + 1)});
                    batch_fill = 0;
                end else begin
                    batch_fill = batch_fill + 1;
                end
            end
        end
    endtask

    // Offer one record from a falling edge until it is taken
    task automatic send_record(input [63:0] record);
        reg taken;
        begin
            upd_valid = 1'b1;
            upd_data  = record;
            taken     = 1'b0;
            while (!taken) begin
                taken = upd_ready;
                @(negedge clk);
            end
            upd_valid = 1'b0;
            expect_host_record(record);
        end
    endtask

    function automatic [63:0] make_update(input last, input op, input [23:0] source, input [31:0] destination);
        begin
            make_update = {1'b0, last, 5'd0, op, source, destination};
        end
    endfunction

    function automatic [63:0] make_pointer(input [27:0] index);
        begin
            make_pointer = {1'b1, 35'h5_5555_5555, index};
        end
    endfunction

    task automatic wait_ingress_empty;
        integer guard;
        begin
            guard = 0;
            while ((dut.ingress_holds_update | dut.fl_push_valid | (expect_records.size() != 0)) && (guard < 10000)) begin
                @(negedge clk);
                guard = guard + 1;
            end
            if (guard >= 10000) begin
                fail("ingress did not drain");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------
    // Every task starts and ends DRIVE_DELAY after a rising ring clock edge.

    task automatic ring_align;
        begin
            @(posedge ring_clk);
            #DRIVE_DELAY;
        end
    endtask

    task automatic ring_transact(input [31:0] header, input [31:0] data, output [31:0] response_header, output [31:0] response_data);
        begin
            if (ring_out_valid) begin
                fail("ring output busy before a frame");
            end
            ring_in_valid = 1'b1;
            ring_in_data  = header;
            ring_align;
            ring_in_data  = data;
            ring_align;
            ring_in_valid = 1'b0;
            ring_in_data  = 32'd0;
            if (~ring_out_valid) begin
                fail("ring header not out two cycles after entry");
            end
            response_header = ring_out_data;
            ring_align;
            if (~ring_out_valid) begin
                fail("ring data not out two cycles after entry");
            end
            response_data = ring_out_data;
            ring_align;
            if (ring_out_valid) begin
                fail("ring output longer than a frame");
            end
        end
    endtask

    // Frame without response checks, for transfers cut by a reset
    task automatic ring_send(input [31:0] header, input [31:0] data);
        begin
            ring_in_valid = 1'b1;
            ring_in_data  = header;
            ring_align;
            ring_in_data  = data;
            ring_align;
            ring_in_valid = 1'b0;
            ring_in_data  = 32'd0;
        end
    endtask

    task automatic ring_write(input [7:0] address, input [31:0] data);
        reg [31:0] response_header;
        reg [31:0] response_data;
        begin
            ring_transact({2'b01, 6'd0, 16'd0, address}, data, response_header, response_data);
            if ((response_header != {2'b01, 6'd63, 16'd0, address}) | (response_data != data)) begin
                fail("write acknowledge differs");
            end
        end
    endtask

    task automatic ring_read(input [7:0] address, output [31:0] data);
        reg [31:0] response_header;
        begin
            ring_transact({2'b10, 6'd0, 16'd0, address}, 32'h0bad_f00d, response_header, data);
            if (response_header != {2'b11, 6'd63, 16'd0, address}) begin
                fail("read response header differs");
            end
        end
    endtask

    task automatic ring_expect(input [7:0] address, input [31:0] value);
        reg [31:0] data;
        begin
            ring_read(address, data);
            if (data != value) begin
                $display("  address %02h read %08h expected %08h", address, data, value);
                fail("register read differs");
            end
        end
    endtask

    task automatic write_bases(input [33:0] edge_base, input [33:0] pool_base);
        begin
            ring_write(ADDR_EDGE_LO, {edge_base[25:0], 6'd0});
            ring_write(ADDR_EDGE_HI, {24'd0, edge_base[33:26]});
            ring_write(ADDR_POOL_LO, {pool_base[25:0], 6'd0});
            ring_write(ADDR_POOL_HI, {24'd0, pool_base[33:26]});
        end
    endtask

    // Poll a status register until the given bits read as wanted
    task automatic ring_poll(input [7:0] address, input [31:0] mask, input [31:0] value);
        reg [31:0] data;
        integer    polls;
        begin
            polls = 0;
            ring_read(address, data);
            while (((data & mask) != value) && (polls < POLL_LIMIT)) begin
                ring_read(address, data);
                polls = polls + 1;
            end
            if ((data & mask) != value) begin
                $display("  address %02h reads %08h", address, data);
                fail("status poll timed out");
            end
        end
    endtask

    task automatic commit_and_wait;
        begin
            ring_write(ADDR_COMMIT, 32'd1);
            ring_poll(ADDR_CFG_STAT, 32'd3, 32'd2);
        end
    endtask

    // Snapshot registers must all come from one counter value
    task automatic check_snapshot(input [31:0] not_before, input allow_cleared);
        reg [31:0] field [0:7];
        integer    i;
        reg [31:0] value;
        reg        consistent;
        reg        cleared;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                ring_read(ADDR_COUNTERS + i[7:0], field[i]);
            end
            value      = field[0];
            consistent = (field[1] == value + 32'd1) & (field[2] == value + 32'd2) & (field[3] == value + 32'd3) &
                         (field[5] == value + 32'd5) & (field[6] == {16'd0, value[15:0] + 16'd6}) &
                         (field[7] == {23'd0, value[8:0] + 9'd7});
            cleared    = (field[0] == 0) & (field[1] == 0) & (field[2] == 0) & (field[3] == 0) &
                         (field[4] == 0) & (field[5] == 0) & (field[6] == 0) & (field[7] == 0);
            if (!(consistent | (allow_cleared & cleared))) begin
                $display("  snapshot %08h %08h %08h %08h %08h %08h %08h %08h", field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7]);
                fail("snapshot fields are not from one counter value");
            end
            if (consistent & (value < not_before)) begin
                fail("snapshot is older than its request");
            end
            if (consistent & (field[4] > updates_sent)) begin
                fail("snapshot update count above the updates sent");
            end
        end
    endtask

    task automatic take_snapshot;
        reg [31:0] requested;
        begin
            requested = counter_n;
            ring_write(ADDR_SNAPSHOT, 32'd1);
            ring_poll(ADDR_SNAP_STAT, 32'd1, 32'd0);
            check_snapshot(requested, 1'b0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The third rising edge after release is the first out of reset
    task automatic ring_reset_release_check;
        begin
            @(posedge ring_clk);
            #DRIVE_DELAY;
            if (~dut.ring_rst) begin
                fail("ring reset ended before the second edge");
            end
            @(posedge ring_clk);
            #DRIVE_DELAY;
            if (dut.ring_rst) begin
                fail("ring reset still active at the third edge");
            end
        end
    endtask

    // Ends two rising edges after the release, ready to drive the third
    task automatic pulse_ring_reset;
        begin
            ring_rst_n = 1'b0;
            #(ring_reset_ps);
            ring_rst_n = 1'b1;
            ring_reset_release_check;
        end
    endtask

    task automatic pulse_core_reset;
        begin
            rst_n = 1'b0;
            #(core_reset_ps);
            rst_n = 1'b1;
        end
    endtask

    task automatic settle;
        begin
            repeat (40) ring_align;
        end
    endtask

    // ------------------------------------------------------------------------
    // Test state
    // ------------------------------------------------------------------------

    reg  [31:0]  response_header;
    reg  [31:0]  response_data;
    reg  [33:0]  old_edge;
    reg  [33:0]  old_pool;
    reg  [33:0]  new_edge;
    reg  [33:0]  new_pool;
    integer      offset;
    integer      outcome_old;
    integer      outcome_new;
    integer      i;
    integer      sweep_points;
    integer      sweep_step;
    reg  [31:0]  requested;
    reg  [63:0]  summary;
    reg          taken;
    integer      summaries_out;

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // Power-up: both resets, first ring access at the third edge
    task automatic test_power_up;
        begin
            #(core_reset_ps + ring_reset_ps);
            @(negedge clk);
            rst_n = 1'b1;
            #3000;
            ring_rst_n = 1'b1;
            ring_reset_release_check;
            ring_expect(ADDR_ID, ID_VALUE);
            ring_poll(ADDR_CFG_STAT, 32'd3, 32'd2);
            if (~core_valid | (core_edge != 34'd0) | (core_pool != 34'd0)) begin
                fail("power-up configuration is not the reset value");
            end
            repeat (4) @(negedge clk);
            if (~upd_ready) begin
                fail("upd_ready low after the configuration arrived");
            end
            if (sts_busy) begin
                fail("sts_busy high while idle after power-up");
            end
        end
    endtask

    // Register map and frame protocol
    task automatic test_register_map;
        begin
            $display("ring_tb: register map");
            ring_align;
            ring_expect(ADDR_EDGE_LO, 32'd0);
            ring_expect(ADDR_POOL_HI, 32'd0);
            ring_expect(ADDR_SNAP_STAT, 32'd0);
            ring_write(ADDR_EDGE_LO, 32'hffff_ffff);
            ring_write(ADDR_EDGE_HI, 32'hffff_ffff);
            ring_write(ADDR_POOL_LO, 32'h1234_5678);
            ring_write(ADDR_POOL_HI, 32'h8765_43a5);
            ring_expect(ADDR_EDGE_LO, 32'hffff_ffc0);
            ring_expect(ADDR_EDGE_HI, 32'h0000_00ff);
            ring_expect(ADDR_POOL_LO, 32'h1234_5640);
            ring_expect(ADDR_POOL_HI, 32'h0000_00a5);
            ring_expect(ADDR_COMMIT, 32'd0);
            ring_expect(ADDR_SNAPSHOT, 32'd0);
            ring_write(8'h09, 32'hffff_ffff);
            ring_write(8'h3f, 32'hffff_ffff);
            ring_write(ADDR_ID, 32'hffff_ffff);
            ring_expect(8'h09, 32'd0);
            ring_expect(8'h18, 32'd0);
            ring_expect(8'hff, 32'd0);
            ring_expect(ADDR_ID, ID_VALUE);

            // Frames for other stations pass with the hop count decremented
            ring_transact({2'b01, 6'd1, 16'd0, ADDR_EDGE_LO}, 32'h0000_0040, response_header, response_data);
            if ((response_header != {2'b01, 6'd0, 16'd0, ADDR_EDGE_LO}) | (response_data != 32'h0000_0040)) begin
                fail("passing write frame differs");
            end
            ring_transact({2'b10, 6'd5, 16'd0, ADDR_ID}, 32'hcafe_0001, response_header, response_data);
            if ((response_header != {2'b10, 6'd4, 16'd0, ADDR_ID}) | (response_data != 32'hcafe_0001)) begin
                fail("passing read frame differs");
            end
            ring_transact({2'b11, 6'd63, 16'd0, ADDR_ID}, 32'hcafe_0002, response_header, response_data);
            if ((response_header != {2'b11, 6'd62, 16'd0, ADDR_ID}) | (response_data != 32'hcafe_0002)) begin
                fail("passing response frame differs");
            end
            ring_transact({2'b11, 6'd0, 16'd0, ADDR_ID}, 32'hcafe_0003, response_header, response_data);
            if ((response_header != {2'b11, 6'd0, 16'd0, ADDR_ID}) | (response_data != 32'hcafe_0003)) begin
                fail("response frame with hop count 0 differs");
            end
            ring_expect(ADDR_EDGE_LO, 32'hffff_ffc0);

            // Back-to-back frames leave back to back
            ring_in_valid = 1'b1;
            ring_in_data  = {2'b10, 6'd0, 16'd0, ADDR_ID};
            ring_align;
            ring_in_data  = 32'h0;
            ring_align;
            if (~ring_out_valid | (ring_out_data != {2'b11, 6'd63, 16'd0, ADDR_ID})) fail("back-to-back frame 1 header");
            ring_in_data  = {2'b01, 6'd2, 16'd0, 8'h33};
            ring_align;
            if (~ring_out_valid | (ring_out_data != ID_VALUE)) fail("back-to-back frame 1 data");
            ring_in_data  = 32'h7777_7777;
            ring_align;
            if (~ring_out_valid | (ring_out_data != {2'b01, 6'd1, 16'd0, 8'h33})) fail("back-to-back frame 2 header");
            ring_in_valid = 1'b0;
            ring_in_data  = 32'd0;
            ring_align;
            if (~ring_out_valid | (ring_out_data != 32'h7777_7777)) fail("back-to-back frame 2 data");
            ring_align;
            if (ring_out_valid) fail("back-to-back frames too long");
        end
    endtask

    // Commit is applied only with both paths idle
    task automatic test_commit_idle;
        begin
            $display("ring_tb: commit and idle");
            @(negedge clk);
            sort_idle_tb = 1'b0;
            ring_align;
            write_bases(A_EDGE, A_POOL);
            ring_write(ADDR_COMMIT, 32'd1);
            repeat (50) ring_align;
            ring_expect(ADDR_CFG_STAT, 32'd1);
            if ((core_edge != 34'd0) | (core_pool != 34'd0)) fail("bases changed with the sort path busy");
            @(negedge clk);
            sort_idle_tb  = 1'b1;
            block_idle_tb = 1'b0;
            repeat (50) ring_align;
            ring_expect(ADDR_CFG_STAT, 32'd1);
            if ((core_edge != 34'd0) | (core_pool != 34'd0)) fail("bases changed with the block path busy");
            @(negedge clk);
            block_idle_tb = 1'b1;
            ring_align;
            ring_poll(ADDR_CFG_STAT, 32'd3, 32'd2);
            if ((core_edge != A_EDGE) | (core_pool != A_POOL)) fail("committed bases not applied when idle");

            // A commit written during a transfer is sent after it
            @(negedge clk);
            sort_idle_tb = 1'b0;
            ring_align;
            write_bases(B_EDGE, B_POOL);
            ring_write(ADDR_COMMIT, 32'd1);
            write_bases(A_EDGE, A_POOL);
            ring_write(ADDR_COMMIT, 32'd1);
            repeat (20) ring_align;
            @(negedge clk);
            sort_idle_tb = 1'b1;
            ring_align;
            ring_poll(ADDR_CFG_STAT, 32'd3, 32'd2);
            if ((core_edge != A_EDGE) | (core_pool != A_POOL)) fail("second commit not delivered");
        end
    endtask

    // Snapshot
    task automatic test_snapshot;
        begin
            $display("ring_tb: snapshot");
            take_snapshot;
            take_snapshot;
        end
    endtask

    // Ingress framing, pointers and descriptors
    task automatic test_ingress;
        begin
            $display("ring_tb: ingress");
            @(negedge clk);
            send_record(make_update(1'b0, 1'b1, 24'h000001, 32'h0000_0010));
            send_record(make_pointer(28'h000_0001));
            send_record(make_update(1'b0, 1'b0, 24'habcdef, 32'hffff_fff0));
            send_record(make_update(1'b1, 1'b1, 24'h000002, 32'h8000_0001));
            for (i = 0; i < 1024; i = i + 1) begin
                send_record(make_update(1'b0, i[0], i[23:0] ^ 24'h5a5a5a, {i[15:0], 16'h1234}));
                if (i % 97 == 5) begin
                    send_record(make_pointer(28'h0ff_0000 + i[27:0]));
                end
                if (i % 13 == 0) begin
                    repeat (i % 3) @(negedge clk);
                end
            end
            send_record(make_pointer(28'hfff_ffff));
            send_record(make_pointer(28'h000_0002));
            wait_ingress_empty;
            repeat (10) @(negedge clk);
            if (expect_descriptors.size() != 0) fail("batch descriptors missing");
            if (sts_busy) fail("sts_busy high after the ingress drained");
            ring_align;
            take_snapshot;
            ring_expect(ADDR_COUNTERS + 8'd4, updates_sent);
        end
    endtask

    // Summary port register and busy
    task automatic test_summary_port;
        begin
            $display("ring_tb: summary port");
            @(negedge clk);
            summaries_out = 0;
            fork
                begin
                    for (i = 0; i < 6; i = i + 1) begin
                        force dut.path_sts_valid = 1'b1;
                        force dut.path_sts_data  = {32'h5000_0000 + i[31:0], 32'h0000_a000 + i[31:0]};
                        taken = 1'b0;
                        while (!taken) begin
                            taken = dut.path_sts_ready;
                            @(negedge clk);
                        end
                        force dut.path_sts_valid = 1'b0;
                        repeat (i % 3) @(negedge clk);
                    end
                end
                begin
                    sts_ready = 1'b0;
                    repeat (10) @(negedge clk);
                    while (summaries_out < 6) begin
                        sts_ready = counter_n[0] ^ counter_n[2];
                        if (sts_valid & sts_ready) begin
                            summary = {32'h5000_0000 + summaries_out, 32'h0000_a000 + summaries_out};
                            if (sts_data != summary) fail("summary at the port differs");
                            summaries_out = summaries_out + 1;
                        end
                        @(negedge clk);
                    end
                    if (sts_busy) fail("sts_busy high in the cycle after the last summary left");
                    sts_ready = 1'b1;
                end
            join
            release dut.path_sts_valid;
            release dut.path_sts_data;
            repeat (4) @(negedge clk);
            if (sts_valid) fail("extra summary at the port");
        end
    endtask

    // Ring reset in every cycle of a configuration transfer
    task automatic test_ring_reset_config;
        begin
            $display("ring_tb: ring reset sweep over a configuration transfer");
            check_bases     = 1'b1;
            expect_first_en = 1'b0;
            outcome_old     = 0;
            outcome_new     = 0;
            old_edge        = A_EDGE;
            old_pool        = A_POOL;
            sweep_points    = 0;
            for (offset = -5000; offset <= 60000; offset = offset + sweep_step) begin
                new_edge = ~old_edge;
                new_pool = ~old_pool;
                ring_align;
                write_bases(new_edge, new_pool);
                fork
                    ring_send({2'b01, 6'd0, 16'd0, ADDR_COMMIT}, 32'd1);
                    begin
                        #(offset + 5000);
                        pulse_ring_reset;
                    end
                join
                ring_expect(ADDR_ID, ID_VALUE);
                settle;
                if ((core_edge == old_edge) & (core_pool == old_pool)) begin
                    outcome_old = outcome_old + 1;
                end else if ((core_edge == new_edge) & (core_pool == new_pool)) begin
                    outcome_new = outcome_new + 1;
                end else begin
                    fail("core bases neither old nor new after ring reset");
                end
                ring_expect(ADDR_EDGE_LO, 32'd0);
                ring_expect(ADDR_CFG_STAT, 32'd0);
                write_bases(new_edge, new_pool);
                commit_and_wait;
                if ((core_edge != new_edge) | (core_pool != new_pool)) fail("commit after ring reset not applied");
                old_edge     = new_edge;
                old_pool     = new_pool;
                sweep_points = sweep_points + 1;
            end
            $display("ring_tb:   %0d reset points, core kept old bases %0d times, took new bases %0d times", sweep_points, outcome_old, outcome_new);
            if ((outcome_old == 0) | (outcome_new == 0)) fail("ring reset sweep did not reach both outcomes");
        end
    endtask

    // Ring reset while the core waits for idle to take a transfer
    task automatic test_ring_reset_waiting;
        begin
            $display("ring_tb: ring reset sweep with the core waiting for idle");
            outcome_old  = 0;
            outcome_new  = 0;
            sweep_points = 0;
            for (offset = -5000; offset <= 30000; offset = offset + sweep_step) begin
                new_edge = ~old_edge;
                new_pool = ~old_pool;
                @(negedge clk);
                sort_idle_tb = 1'b0;
                ring_align;
                write_bases(new_edge, new_pool);
                ring_write(ADDR_COMMIT, 32'd1);
                repeat (10) ring_align;
                fork
                    begin
                        pulse_ring_reset;
                        ring_expect(ADDR_ID, ID_VALUE);
                    end
                    begin
                        #(offset + 5000);
                        @(negedge clk);
                        sort_idle_tb = 1'b1;
                    end
                join
                settle;
                if ((core_edge == old_edge) & (core_pool == old_pool)) begin
                    outcome_old = outcome_old + 1;
                end else if ((core_edge == new_edge) & (core_pool == new_pool)) begin
                    outcome_new = outcome_new + 1;
                end else begin
                    fail("core bases neither old nor new after ring reset");
                end
                write_bases(new_edge, new_pool);
                commit_and_wait;
                if ((core_edge != new_edge) | (core_pool != new_pool)) fail("commit after ring reset not applied");
                old_edge     = new_edge;
                old_pool     = new_pool;
                sweep_points = sweep_points + 1;
            end
            $display("ring_tb:   %0d reset points, core kept old bases %0d times, took new bases %0d times", sweep_points, outcome_old, outcome_new);
            if ((outcome_old == 0) | (outcome_new == 0)) fail("ring reset sweep did not reach both outcomes");
        end
    endtask

    // Ring reset in every cycle of a snapshot transfer
    task automatic test_ring_reset_snapshot;
        begin
            $display("ring_tb: ring reset sweep over a snapshot");
            sweep_points = 0;
            for (offset = -5000; offset <= 60000; offset = offset + 2 * sweep_step) begin
                ring_align;
                fork
                    ring_send({2'b01, 6'd0, 16'd0, ADDR_SNAPSHOT}, 32'd1);
                    begin
                        #(offset + 5000);
                        pulse_ring_reset;
                    end
                join
                ring_expect(ADDR_SNAP_STAT, 32'd0);
                check_snapshot(32'd0, 1'b1);
                settle;
                take_snapshot;
                sweep_points = sweep_points + 1;
            end
            $display("ring_tb:   %0d reset points", sweep_points);
            write_bases(old_edge, old_pool);
            commit_and_wait;
        end
    endtask

    // Core reset alone: configuration delivered again
    task automatic test_core_reset_alone;
        begin
            $display("ring_tb: core reset alone");
            ring_align;
            expect_first_en   = 1'b1;
            expect_first_edge = old_edge;
            expect_first_pool = old_pool;
            @(negedge clk);
            #123;
            pulse_core_reset;
            fork
                begin
                    // Update offered from the first core cycle after the reset
                    upd_valid = 1'b1;
                    upd_data  = make_update(1'b1, 1'b1, 24'h00beef, 32'h0000_0042);
                    @(negedge clk);
                    while (~upd_ready) @(negedge clk);
                    if ((core_edge != old_edge) | (core_pool != old_pool) | ~core_valid) begin
                        fail("update taken before the configuration came back");
                    end
                    expect_host_record(upd_data);
                    @(negedge clk);
                    upd_valid = 1'b0;
                end
                begin
                    // Ring access in the first ring cycle after the core reset
                    requested = counter_n;
                    ring_align;
                    ring_write(ADDR_SNAPSHOT, 32'd1);
                    ring_poll(ADDR_SNAP_STAT, 32'd1, 32'd0);
                    check_snapshot(requested, 1'b0);
                end
            join
            wait_ingress_empty;
            ring_align;
            ring_poll(ADDR_CFG_STAT, 32'd3, 32'd2);
        end
    endtask

    // A core reset gets the committed bases, not later writes
    task automatic test_committed_copy;
        begin
            $display("ring_tb: committed copy");
            new_edge          = ~old_edge;
            new_pool          = ~old_pool;
            expect_first_edge = old_edge;
            expect_first_pool = old_pool;
            ring_write(ADDR_EDGE_LO, {new_edge[25:0], 6'd0});
            ring_write(ADDR_EDGE_HI, {24'd0, new_edge[33:26]});
            pulse_core_reset;
            settle;
            ring_poll(ADDR_CFG_STAT, 32'd3, 32'd2);
            if ((core_edge != old_edge) | (core_pool != old_pool)) fail("core reset delivered uncommitted bases");
            write_bases(new_edge, new_pool);
            commit_and_wait;
            if ((core_edge != new_edge) | (core_pool != new_pool)) fail("commit after core reset not applied");
            old_edge = new_edge;
            old_pool = new_pool;

            // After a ring reset the committed value is the reset value
            pulse_ring_reset;
            write_bases(~old_edge, ~old_pool);
            allow_zero        = 1'b1;
            expect_first_edge = 34'd0;
            expect_first_pool = 34'd0;
            pulse_core_reset;
            settle;
            ring_poll(ADDR_CFG_STAT, 32'd3, 32'd2);
            if ((core_edge != 34'd0) | (core_pool != 34'd0)) fail("core reset after ring reset did not deliver the reset value");
            write_bases(old_edge, old_pool);
            commit_and_wait;
            if ((core_edge != old_edge) | (core_pool != old_pool)) fail("commit after both resets not applied");
            allow_zero = 1'b0;
        end
    endtask

    // Core reset in every cycle of a configuration transfer
    task automatic test_core_reset_config;
        begin
            // The first delivery may be the old committed bases when the request
            // overtakes the commit, so only the final state is checked here.
            $display("ring_tb: core reset sweep over a configuration transfer");
            expect_first_en = 1'b0;
            sweep_points    = 0;
            for (offset = -5000; offset <= 60000; offset = offset + sweep_step) begin
                new_edge          = ~old_edge;
                new_pool          = ~old_pool;
                expect_first_edge = new_edge;
                expect_first_pool = new_pool;
                ring_align;
                write_bases(new_edge, new_pool);
                fork
                    ring_write(ADDR_COMMIT, 32'd1);
                    begin
                        #(offset + 5000);
                        pulse_core_reset;
                    end
                join
                settle;
                ring_poll(ADDR_CFG_STAT, 32'd3, 32'd2);
                if ((core_edge != new_edge) | (core_pool != new_pool) | ~core_valid) fail("core lacks the new bases after core reset");
                old_edge     = new_edge;
                old_pool     = new_pool;
                sweep_points = sweep_points + 1;
            end
            $display("ring_tb:   %0d reset points, %0d configuration deliveries after a core reset so far", sweep_points, deliveries);
        end
    endtask

    // Core reset in every cycle of a snapshot transfer
    task automatic test_core_reset_snapshot;
        begin
            $display("ring_tb: core reset sweep over a snapshot");
            expect_first_en   = 1'b1;
            expect_first_edge = old_edge;
            expect_first_pool = old_pool;
            sweep_points      = 0;
            for (offset = -5000; offset <= 60000; offset = offset + sweep_step) begin
                ring_align;
                requested = counter_n;
                fork
                    ring_write(ADDR_SNAPSHOT, 32'd1);
                    begin
                        #(offset + 5000);
                        pulse_core_reset;
                    end
                join
                ring_poll(ADDR_SNAP_STAT, 32'd1, 32'd0);
                check_snapshot(requested, 1'b0);
                settle;
                sweep_points = sweep_points + 1;
            end
            $display("ring_tb:   %0d reset points", sweep_points);
        end
    endtask

    // Both resets together
    task automatic test_both_resets;
        begin
            $display("ring_tb: both resets together");
            allow_zero        = 1'b1;
            expect_first_edge = 34'd0;
            expect_first_pool = 34'd0;
            for (offset = 0; offset <= 40000; offset = offset + 2500) begin
                ring_align;
                write_bases(A_EDGE, A_POOL);
                fork
                    ring_send({2'b01, 6'd0, 16'd0, ADDR_COMMIT}, 32'd1);
                    begin
                        #(offset);
                        fork
                            pulse_core_reset;
                            begin
                                pulse_ring_reset;
                                ring_expect(ADDR_ID, ID_VALUE);
                            end
                        join
                    end
                join
                ring_poll(ADDR_CFG_STAT, 32'd3, 32'd2);
                if ((core_edge != 34'd0) | (core_pool != 34'd0) | ~core_valid) fail("core lacks reset bases after both resets");
                settle;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    initial begin
        errors               = 0;
        deliveries           = 0;
        updates_sent         = 0;
        batch_fill           = 0;
        counter_n            = 32'd100;
        sort_idle_tb         = 1'b1;
        block_idle_tb        = 1'b1;
        check_bases          = 1'b0;
        allow_zero           = 1'b0;
        expect_first_en      = 1'b1;
        expect_first_edge    = 34'd0;
        expect_first_pool    = 34'd0;
        previous_valid       = 1'b0;
        previous_idle        = 1'b1;
        previous_credit      = 1'b0;
        previous_rst         = 1'b1;
        previous_ring_rst    = 1'b1;
        previous_config_busy = 1'b0;
        previous_snap_ack    = 1'b0;
        config_change_time   = 64'd0;
        counter_change_time  = 64'd0;
        last_capture_time    = 64'd0;
        last_copy_time       = 64'd0;
        config_sample        = 68'd0;
        counter_sample       = 217'd0;
        config_margin        = ~64'd0;
        counter_margin       = ~64'd0;
        capture_armed        = 1'b0;
        copy_armed           = 1'b0;
        update_at_port       = 1'b0;
        upd_valid            = 1'b0;
        upd_data             = 64'd0;
        sts_ready            = 1'b1;
        ring_in_valid        = 1'b0;
        ring_in_data         = 32'd0;
        rst_n                = 1'b0;
        ring_rst_n           = 1'b0;

        if (!$value$plusargs("core_reset_clk=%d", core_reset_clk)) core_reset_clk = 16;
        if (!$value$plusargs("core_reset_ring=%d", core_reset_ring)) core_reset_ring = 3;
        if (!$value$plusargs("ring_reset_ring=%d", ring_reset_ring)) ring_reset_ring = 4;
        if (!$value$plusargs("ring_reset_clk=%d", ring_reset_clk)) ring_reset_clk = 8;
        if (!$value$plusargs("sweep_step=%d", sweep_step)) sweep_step = 250;
        if (!$value$plusargs("show_errors=%d", show_errors)) show_errors = 40;
        core_reset_ps = core_reset_clk * CLK_PERIOD;
        if (core_reset_ring * RING_PERIOD > core_reset_ps) core_reset_ps = core_reset_ring * RING_PERIOD;
        ring_reset_ps = ring_reset_ring * RING_PERIOD;
        if (ring_reset_clk * CLK_PERIOD > ring_reset_ps) ring_reset_ps = ring_reset_clk * CLK_PERIOD;
        $display("ring_tb: core reset %0d ps, ring reset %0d ps, sweep step %0d ps", core_reset_ps, ring_reset_ps, sweep_step);

        test_power_up;
        test_register_map;
        test_commit_idle;
        test_snapshot;
        test_ingress;
        test_summary_port;
        test_ring_reset_config;
        test_ring_reset_waiting;
        test_ring_reset_snapshot;
        test_core_reset_alone;
        test_committed_copy;
        test_core_reset_config;
        test_core_reset_snapshot;
        test_both_resets;

        $display("ring_tb: holding registers steady for at least %0d ps (configuration) and %0d ps (counters) before use", config_margin, counter_margin);
        if (errors != 0) begin
            $display("ring_tb: FAIL, %0d errors", errors);
            $fatal(1, "ring_tb failed");
        end
        $display("ring_tb: PASS");
        $finish;
    end

endmodule
