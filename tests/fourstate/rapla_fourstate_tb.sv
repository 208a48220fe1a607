// ----------------------------------------------------------------------------
// rapla_fourstate_tb.sv: four-state reset check of rapla_asm
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rapla_fourstate_tb;

    localparam CLK_LOW_NS     = 0.555;
    localparam CLK_HIGH_NS    = 0.556;
    localparam RING_START_NS  = 1.373;
    localparam RING_HALF_NS   = 2.5;
    localparam DRIVE_NS       = 0.1;
    localparam RESET_NS       = 50.0;
    localparam RING_RESET_NS  = 45.7;
    localparam REACT_EDGES    = 3;
    localparam IDLE_CYCLES    = 300;
    localparam TAIL_CYCLES    = 200;
    localparam WAIT_LIMIT     = 20000;
    localparam RING_LIMIT     = 64;
    localparam TIMEOUT_NS     = 200000.0;

    localparam [7:0]  REG_ID           = 8'h00;
    localparam [7:0]  REG_EDGE_LO      = 8'h01;
    localparam [7:0]  REG_EDGE_HI      = 8'h02;
    localparam [7:0]  REG_POOL_LO      = 8'h03;
    localparam [7:0]  REG_POOL_HI      = 8'h04;
    localparam [7:0]  REG_COMMIT       = 8'h05;
    localparam [7:0]  REG_CONFIG       = 8'h06;
    localparam [7:0]  REG_SNAPSHOT     = 8'h07;
    localparam [7:0]  REG_SNAP_STATUS  = 8'h08;
    localparam [7:0]  REG_BLOCKS_READ  = 8'h10;
    localparam [7:0]  REG_BLOCKS_WRITE = 8'h11;
    localparam [7:0]  REG_SPLITS       = 8'h12;
    localparam [7:0]  REG_BATCHES      = 8'h13;
    localparam [7:0]  REG_UPDATES      = 8'h14;
    localparam [7:0]  REG_FREE_COUNT   = 8'h17;

    localparam [31:0] EDGE_BASE        = 32'h0010_0000;
    localparam [31:0] POOL_BASE        = 32'h0020_0000;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg clk        = 1'b0;
    reg ring_clk   = 1'b0;
    reg rst_n      = 1'b0;
    reg ring_rst_n = 1'b0;

    always begin
        #(CLK_LOW_NS) clk = 1'b1;
        #(CLK_HIGH_NS) clk = 1'b0;
    end

    // The ring clock starts at an odd offset to the core clock
    initial begin
        #(RING_START_NS) ring_clk = 1'b1;
        forever begin
            #(RING_HALF_NS) ring_clk = 1'b0;
            #(RING_HALF_NS) ring_clk = 1'b1;
        end
    end

    // Both pins are low from power-up, well past both minimum lengths, and
    // rise at times unrelated to either clock.
    initial begin
        #(RING_RESET_NS) ring_rst_n = 1'b1;
        #(RESET_NS - RING_RESET_NS) rst_n = 1'b1;
    end

    // Until a synchronizer has taken the pin twice its output is unknown, and
    // an "if (rst)" with an unknown condition takes the else branch. That
    // branch can give a register without reset a known value by chance. With
    // +early_reset the synchronized resets are held high over those edges
    // instead, so such a register stays unknown into the check.
    initial begin
        if ($test$plusargs("early_reset")) begin
            $display("fourstate: synchronized resets held high up to the third edge");
            force u_dut.rst = 1'b1;
            repeat (REACT_EDGES - 1) @(posedge clk);
            #(DRIVE_NS);
            release u_dut.rst;
        end
    end

    initial begin
        if ($test$plusargs("early_reset")) begin
            force u_dut.ring_rst = 1'b1;
            repeat (REACT_EDGES - 1) @(posedge ring_clk);
            #(DRIVE_NS);
            release u_dut.ring_rst;
        end
    end

    // Checks start at the third edge after each pin fell, where the
    // synchronized reset has acted.
    reg     core_enable = 1'b0;
    reg     ring_enable = 1'b0;
    integer core_reset_edges = 0;
    integer ring_reset_edges = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!core_enable && rst_n === 1'b0) begin
            core_reset_edges = core_reset_edges + 1;
            if (core_reset_edges == REACT_EDGES) begin
                core_enable = 1'b1;
                $display("fourstate: clk checks start at edge %0d, %0.3f ns", cycle, $realtime);
            end
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_enable && ring_rst_n === 1'b0) begin
            ring_reset_edges = ring_reset_edges + 1;
            if (ring_reset_edges == REACT_EDGES) begin
                ring_enable = 1'b1;
                $display("fourstate: ring_clk checks start at %0.3f ns", $realtime);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg          upd_valid     = 1'b0;
    reg  [63:0]  upd_data      = 64'd0;
    reg          sts_ready     = 1'b1;
    reg          ring_in_valid = 1'b0;
    reg  [31:0]  ring_in_data  = 32'd0;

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
    wire         axi_arready;
    wire [5:0]   axi_rid;
    wire [255:0] axi_rdata;
    wire [1:0]   axi_rresp;
    wire         axi_rlast;
    wire         axi_rvalid;
    wire         axi_rready;
    wire [5:0]   axi_awid;
    wire [39:0]  axi_awaddr;
    wire [7:0]   axi_awlen;
    wire [2:0]   axi_awsize;
    wire [1:0]   axi_awburst;
    wire         axi_awvalid;
    wire         axi_awready;
    wire [255:0] axi_wdata;
    wire [31:0]  axi_wstrb;
    wire         axi_wlast;
    wire         axi_wvalid;
    wire         axi_wready;
    wire [5:0]   axi_bid;
    wire [1:0]   axi_bresp;
    wire         axi_bvalid;
    wire         axi_bready;

    rapla_asm u_dut (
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
        .axi_arready    (axi_arready),
        .axi_rid        (axi_rid),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .axi_rlast      (axi_rlast),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_awid       (axi_awid),
        .axi_awaddr     (axi_awaddr),
        .axi_awlen      (axi_awlen),
        .axi_awsize     (axi_awsize),
        .axi_awburst    (axi_awburst),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_wlast      (axi_wlast),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (axi_wready),
        .axi_bid        (axi_bid),
        .axi_bresp      (axi_bresp),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready)
    );

    // ------------------------------------------------------------------------
    // Memory and monitor
    // ------------------------------------------------------------------------

    wire [31:0] memory_reads;
    wire [31:0] memory_writes;
    wire [31:0] memory_errors;
    wire [31:0] monitor_errors;
    wire [31:0] core_checks;
    wire [31:0] ring_checks;

    rapla_fourstate_memory u_memory (
        .clk         (clk),
        .rst_n       (rst_n),
        .axi_arid    (axi_arid),
        .axi_araddr  (axi_araddr),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_rid     (axi_rid),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .axi_rlast   (axi_rlast),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_awaddr  (axi_awaddr),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_wdata   (axi_wdata),
        .axi_wlast   (axi_wlast),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_bid     (axi_bid),
        .axi_bresp   (axi_bresp),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .reads       (memory_reads),
        .writes      (memory_writes),
        .error_count (memory_errors)
    );

    rapla_fourstate_monitor u_monitor (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_enable    (core_enable),
        .ring_enable    (ring_enable),
        .scan_out       (scan_out),
        .upd_ready      (upd_ready),
        .upd_credit     (upd_credit),
        .sts_valid      (sts_valid),
        .sts_data       (sts_data),
        .sts_busy       (sts_busy),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .axi_arid       (axi_arid),
        .axi_araddr     (axi_araddr),
        .axi_arlen      (axi_arlen),
        .axi_arsize     (axi_arsize),
        .axi_arburst    (axi_arburst),
        .axi_arvalid    (axi_arvalid),
        .axi_rready     (axi_rready),
        .axi_awid       (axi_awid),
        .axi_awaddr     (axi_awaddr),
        .axi_awlen      (axi_awlen),
        .axi_awsize     (axi_awsize),
        .axi_awburst    (axi_awburst),
        .axi_awvalid    (axi_awvalid),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_wlast      (axi_wlast),
        .axi_wvalid     (axi_wvalid),
        .axi_bready     (axi_bready),
        .error_count    (monitor_errors),
        .core_checks    (core_checks),
        .ring_checks    (ring_checks)
    );

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------
    // A macro model reads an unknown ce_in as low and returns unknown data
    // without a message, so the enables are checked here with the ports.

    integer macro_errors = 0;

    initial begin
        $display("fourstate: macro pins checked every clk cycle:");
        $display("fourstate:   ce of the 13 macros, and we and addr while ce is high");
    end

    task macro_check;
        input [8*16:1] name;
        input          ce;
        input          we;
        input [7:0]    address;
        begin
            if ((ce !== 1'b0 && ce !== 1'b1) || (ce === 1'b1 && (we !== 1'b0 && we !== 1'b1)) ||
                (ce === 1'b1 && ^address === 1'bx)) begin
                macro_errors = macro_errors + 1;
                $display("FAIL fourstate: macro %0s ce %b we %b addr %h at %0.3f ns", name, ce, we, address, $realtime);
                if (macro_errors >= 20) begin
                    $fatal(1, "unknown macro pin");
                end
            end
        end
    endtask

    always @(negedge clk) begin
        if (core_enable) begin
            macro_check("u_runbuf_a_bank0", u_dut.u_runbuf_a_bank0.ce, u_dut.u_runbuf_a_bank0.we, u_dut.u_runbuf_a_bank0.addr);
            macro_check("u_runbuf_a_bank1", u_dut.u_runbuf_a_bank1.ce, u_dut.u_runbuf_a_bank1.we, u_dut.u_runbuf_a_bank1.addr);
            macro_check("u_runbuf_a_bank2", u_dut.u_runbuf_a_bank2.ce, u_dut.u_runbuf_a_bank2.we, u_dut.u_runbuf_a_bank2.addr);
            macro_check("u_runbuf_a_bank3", u_dut.u_runbuf_a_bank3.ce, u_dut.u_runbuf_a_bank3.we, u_dut.u_runbuf_a_bank3.addr);
            macro_check("u_runbuf_b_bank0", u_dut.u_runbuf_b_bank0.ce, u_dut.u_runbuf_b_bank0.we, u_dut.u_runbuf_b_bank0.addr);
            macro_check("u_runbuf_b_bank1", u_dut.u_runbuf_b_bank1.ce, u_dut.u_runbuf_b_bank1.we, u_dut.u_runbuf_b_bank1.addr);
            macro_check("u_runbuf_b_bank2", u_dut.u_runbuf_b_bank2.ce, u_dut.u_runbuf_b_bank2.we, u_dut.u_runbuf_b_bank2.addr);
            macro_check("u_runbuf_b_bank3", u_dut.u_runbuf_b_bank3.ce, u_dut.u_runbuf_b_bank3.we, u_dut.u_runbuf_b_bank3.addr);
            macro_check("u_rdstage_lo",     u_dut.u_rdstage_lo.ce,     u_dut.u_rdstage_lo.we,     {2'd0, u_dut.u_rdstage_lo.addr});
            macro_check("u_rdstage_hi",     u_dut.u_rdstage_hi.ce,     u_dut.u_rdstage_hi.we,     {2'd0, u_dut.u_rdstage_hi.addr});
            macro_check("u_wrstage_lo",     u_dut.u_wrstage_lo.ce,     u_dut.u_wrstage_lo.we,     {2'd0, u_dut.u_wrstage_lo.addr});
            macro_check("u_wrstage_hi",     u_dut.u_wrstage_hi.ce,     u_dut.u_wrstage_hi.we,     {2'd0, u_dut.u_wrstage_hi.addr});
            macro_check("u_freelist",       u_dut.u_freelist.ce,       u_dut.u_freelist.we,       u_dut.u_freelist.addr);
        end
    end

    // ------------------------------------------------------------------------
    // Handshakes between the clocks
    // ------------------------------------------------------------------------
    // The request and acknowledge levels of the configuration and snapshot
    // transfers are not ports, so they are checked by name in the domain
    // that drives them.

    integer handshake_errors = 0;

    initial begin
        $display("fourstate: handshake levels checked every cycle of their clock:");
        $display("fourstate:   clk:      cfg_ack cfg_request cfg_valid snap_ack");
        $display("fourstate:   ring_clk: cfg_req snap_req");
    end

    task handshake_check;
        input [8*12:1] name;
        input          value;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                handshake_errors = handshake_errors + 1;
                $display("FAIL fourstate: handshake %0s is %b at %0.3f ns", name, value, $realtime);
                if (handshake_errors >= 20) begin
                    $fatal(1, "unknown handshake level");
                end
            end
        end
    endtask

    always @(negedge clk) begin
        if (core_enable) begin
            handshake_check("cfg_ack",     u_dut.cfg_ack);
            handshake_check("cfg_request", u_dut.cfg_request);
            handshake_check("cfg_valid",   u_dut.cfg_valid);
            handshake_check("snap_ack",    u_dut.snap_ack);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_enable) begin
            handshake_check("cfg_req",  u_dut.cfg_req);
            handshake_check("snap_req", u_dut.snap_req);
        end
    end

    // ------------------------------------------------------------------------
    // Bench errors
    // ------------------------------------------------------------------------

    integer errors = 0;

    task fail;
        input [8*80:1] message;
        begin
            errors = errors + 1;
            $display("FAIL fourstate: %0s at %0.3f ns", message, $realtime);
        end
    endtask

    initial begin
        #(TIMEOUT_NS);
        $display("FAIL fourstate: time-out at %0.3f ns", $realtime);
        $fatal(1, "time-out");
    end

    // ------------------------------------------------------------------------
    // Stream monitors
    // ------------------------------------------------------------------------

    reg  [63:0] summaries [0:7];
    integer     summary_count = 0;
    integer     credits       = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            if (sts_valid === 1'b1 && sts_ready === 1'b1) begin
                summaries[summary_count % 8] = sts_data;
                summary_count = summary_count + 1;
            end
            if (upd_credit === 1'b1) begin
                credits = credits + 1;
            end
        end
    end

    reg  [31:0] frame_header;
    reg  [31:0] frame_data;
    reg  [31:0] word_header;
    reg         word_odd    = 1'b0;
    integer     frames_out  = 0;

    always @(posedge ring_clk) begin
        if (ring_rst_n !== 1'b1) begin
            word_odd = 1'b0;
        end else if (ring_out_valid === 1'b1) begin
            if (!word_odd) begin
                word_header = ring_out_data;
            end else begin
                frame_header = word_header;
                frame_data   = ring_out_data;
                frames_out   = frames_out + 1;
            end
            word_odd = !word_odd;
        end else begin
            word_odd = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Register ring access
    // ------------------------------------------------------------------------

    integer ring_waited;
    integer frames_before;

    task ring_frame;
        input [31:0] header_word;
        input [31:0] data_word;
        begin
            frames_before = frames_out;
            @(posedge ring_clk);
            #(DRIVE_NS);
            ring_in_valid = 1'b1;
            ring_in_data  = header_word;
            @(posedge ring_clk);
            #(DRIVE_NS);
            ring_in_data  = data_word;
            @(posedge ring_clk);
            #(DRIVE_NS);
            ring_in_valid = 1'b0;
            ring_in_data  = 32'd0;
            ring_waited   = 0;
            while (frames_out == frames_before && ring_waited < RING_LIMIT) begin
                @(posedge ring_clk);
                ring_waited = ring_waited + 1;
            end
            if (frames_out == frames_before) begin
                fail("no frame came back on ring_out");
            end
        end
    endtask

    task ring_write;
        input [7:0]  address;
        input [31:0] value;
        begin
            ring_frame({2'b01, 6'd0, 16'd0, address}, value);
            if (frame_header !== {2'b01, 6'd63, 16'd0, address} || frame_data !== value) begin
                fail("write acknowledge does not match the write");
            end
        end
    endtask

    task ring_read;
        input  [7:0]  address;
        output [31:0] value;
        begin
            ring_frame({2'b10, 6'd0, 16'd0, address}, 32'd0);
            if (frame_header !== {2'b11, 6'd63, 16'd0, address}) begin
                fail("read response header does not match the read");
            end
            value = frame_data;
        end
    endtask

    reg [31:0] register_value;

    task ring_expect;
        input [7:0]  address;
        input [31:0] value;
        begin
            ring_read(address, register_value);
            $display("fourstate: register 0x%h reads 0x%h", address, register_value);
            if (register_value !== value) begin
                fail("register value differs from the expected value");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Host access
    // ------------------------------------------------------------------------

    integer host_waited;

    // The record is held until upd_ready is seen high at a rising edge
    task send;
        input [63:0] record;
        begin
            @(posedge clk);
            #(DRIVE_NS);
            upd_valid = 1'b1;
            upd_data  = record;
            host_waited = 0;
            @(posedge clk);
            while (upd_ready !== 1'b1 && host_waited < WAIT_LIMIT) begin
                @(posedge clk);
                host_waited = host_waited + 1;
            end
            if (upd_ready !== 1'b1) begin
                fail("record not taken");
            end
            #(DRIVE_NS);
            upd_valid = 1'b0;
            upd_data  = 64'd0;
        end
    endtask

    task send_update;
        input        last;
        input        insert;
        input [23:0] source;
        input [31:0] destination;
        begin
            send({1'b0, last, 5'd0, insert, source, destination});
        end
    endtask

    task send_pointer;
        input [27:0] index;
        begin
            send({1'b1, 35'd0, index});
        end
    endtask

    task wait_summaries;
        input integer count;
        begin
            host_waited = 0;
            while (summary_count < count && host_waited < WAIT_LIMIT) begin
                @(posedge clk);
                host_waited = host_waited + 1;
            end
            if (summary_count < count) begin
                fail("summary missing");
            end
        end
    endtask

    task expect_summary;
        input integer     number;
        input [63:0]      value;
        begin
            $display("fourstate: summary %0d is %h (updates %0d inserts %0d deletes %0d no-ops %0d splits %0d)",
                     number, summaries[number], summaries[number][62:52], summaries[number][51:41],
                     summaries[number][40:30], summaries[number][29:19], summaries[number][18:8]);
            if (summaries[number] !== value) begin
                fail("summary differs from the expected record");
            end
        end
    endtask

    // cut, updates, inserts, deletes, no-ops, splits, batch number
    function [63:0] summary_record;
        input [10:0] updates;
        input [10:0] inserts;
        input [10:0] deletes;
        input [10:0] noops;
        input [10:0] splits;
        input [7:0]  number;
        begin
            summary_record = {1'b0, updates, inserts, deletes, noops, splits, number};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer start_cycle;
    integer ready_cycle;
    integer index;

    initial begin
        @(posedge rst_n);
        start_cycle = cycle;
        ready_cycle = -1;

        // idle after reset
        while (cycle < start_cycle + IDLE_CYCLES) begin
            @(posedge clk);
            if (ready_cycle < 0 && upd_ready === 1'b1) begin
                ready_cycle = cycle;
            end
        end
        if (ready_cycle < 0) begin
            fail("upd_ready did not rise after reset");
        end else begin
            $display("fourstate: upd_ready high %0d clk edges after rst_n rose", ready_cycle - start_cycle);
        end
        $display("fourstate: idle phase done at %0.3f ns", $realtime);

        // reset values of the ring registers, read before any write
        ring_expect(REG_ID,           32'h5241_5031);
        ring_expect(REG_EDGE_LO,      32'd0);
        ring_expect(REG_EDGE_HI,      32'd0);
        ring_expect(REG_POOL_LO,      32'd0);
        ring_expect(REG_POOL_HI,      32'd0);
        ring_expect(REG_CONFIG,       32'd2);
        ring_expect(REG_SNAP_STATUS,  32'd0);
        for (index = 0; index < 8; index = index + 1) begin
            ring_expect(REG_BLOCKS_READ + index, 32'd0);
        end

        // bases and commit
        ring_write(REG_EDGE_LO, EDGE_BASE);
        ring_write(REG_EDGE_HI, 32'd0);
        ring_write(REG_POOL_LO, POOL_BASE);
        ring_write(REG_POOL_HI, 32'd0);
        ring_write(REG_COMMIT,  32'd1);
        register_value = 32'd0;
        index = 0;
        while (register_value !== 32'd2 && index < RING_LIMIT) begin
            ring_read(REG_CONFIG, register_value);
            index = index + 1;
        end
        if (register_value !== 32'd2) begin
            fail("CONFIG_STATUS did not reach 2");
        end
        $display("fourstate: configuration committed at %0.3f ns", $realtime);

        // batch 0: three vertices, one cancelled insert, one no-op delete
        send_pointer(28'd5);
        send_pointer(28'd6);
        send_update(1'b0, 1'b1, 24'd1, 32'd10);
        send_update(1'b0, 1'b1, 24'd1, 32'd5);
        send_update(1'b0, 1'b1, 24'd2, 32'd7);
        send_update(1'b0, 1'b1, 24'd1, 32'd10);
        send_update(1'b0, 1'b0, 24'd3, 32'd4);
        send_update(1'b0, 1'b1, 24'd2, 32'd3);
        send_update(1'b1, 1'b1, 24'd1, 32'd20);
        wait_summaries(1);
        expect_summary(0, summary_record(11'd7, 11'd5, 11'd0, 11'd1, 11'd0, 8'd0));

        // batch 1: reads back batch 0, and 16 inserts split one home block
        send_update(1'b0, 1'b0, 24'd1, 32'd10);
        send_update(1'b0, 1'b1, 24'd2, 32'd7);
        send_update(1'b0, 1'b1, 24'd3, 32'd1);
        for (index = 0; index < 15; index = index + 1) begin
            send_update(1'b0, 1'b1, 24'd4, 32'd100 + index);
        end
        send_update(1'b1, 1'b1, 24'd4, 32'd115);
        wait_summaries(2);
        expect_summary(1, summary_record(11'd19, 11'd17, 11'd1, 11'd1, 11'd1, 8'd1));

        host_waited = 0;
        while (sts_busy !== 1'b0 && host_waited < WAIT_LIMIT) begin
            @(posedge clk);
            host_waited = host_waited + 1;
        end
        if (sts_busy !== 1'b0) begin
            fail("sts_busy stayed high after the last summary");
        end
        if (credits != 1) begin
            fail("upd_credit pulses differ from the splits");
        end

        // counter snapshot
        ring_write(REG_SNAPSHOT, 32'd1);
        register_value = 32'd1;
        index = 0;
        while (register_value !== 32'd0 && index < RING_LIMIT) begin
            ring_read(REG_SNAP_STATUS, register_value);
            index = index + 1;
        end
        if (register_value !== 32'd0) begin
            fail("SNAP_STATUS did not clear");
        end
        ring_expect(REG_UPDATES,      32'd26);
        ring_expect(REG_BATCHES,      32'd2);
        ring_expect(REG_SPLITS,       32'd1);
        ring_expect(REG_FREE_COUNT,   32'd1);
        ring_expect(REG_BLOCKS_READ,  memory_reads);
        ring_expect(REG_BLOCKS_WRITE, memory_writes);

        // idle tail
        start_cycle = cycle;
        while (cycle < start_cycle + TAIL_CYCLES) begin
            @(posedge clk);
        end

        errors = errors + memory_errors;
        $display("fourstate: %0d clk and %0d ring_clk cycles checked, %0d block reads, %0d block writes, %0d credit",
                 core_checks, ring_checks, memory_reads, memory_writes, credits);
        if (errors != 0 || monitor_errors != 0 || macro_errors != 0 || handshake_errors != 0) begin
            $display("FAIL fourstate: %0d unknown outputs, %0d macro pins, %0d handshake levels, %0d bench errors",
                     monitor_errors, macro_errors, handshake_errors, errors);
            $fatal(1, "failed");
        end
        $display("fourstate: PASS at %0.3f ns", $realtime);
        $finish;
    end

endmodule
