// ----------------------------------------------------------------------------
// rapla_asm_tb.sv: self-checking testbench of rapla_asm
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rapla_asm_tb;

  localparam int STREAM_MAX  = 32768;
  localparam int SUMMARY_MAX = 256;
  localparam int WINDOW_MAX  = 16384;
  localparam int PARAM_COUNT = 15;
  localparam int ERROR_LIMIT = 40;
  localparam int WATCHDOG    = 40000;
  localparam int CYCLE_LIMIT = 1500000;
  localparam int CORE_MIN    = 16;
  localparam int RING_MIN    = 4;
  localparam int CUT_TAIL    = 32;
  localparam int WRITE_LIMIT = 128;
  localparam realtime DRIVE_DELAY = 100ps;

  localparam logic [7:0]  REG_ID          = 8'h00;
  localparam logic [7:0]  REG_EDGE_LO     = 8'h01;
  localparam logic [7:0]  REG_EDGE_HI     = 8'h02;
  localparam logic [7:0]  REG_POOL_LO     = 8'h03;
  localparam logic [7:0]  REG_POOL_HI     = 8'h04;
  localparam logic [7:0]  REG_COMMIT      = 8'h05;
  localparam logic [7:0]  REG_CONFIG      = 8'h06;
  localparam logic [7:0]  REG_SNAPSHOT    = 8'h07;
  localparam logic [7:0]  REG_SNAP_STATUS = 8'h08;
  localparam logic [7:0]  REG_COUNTERS    = 8'h10;
  localparam logic [31:0] ID_VALUE        = 32'h5241_5031;
  localparam logic [39:0] SHIFT           = 40'h00_0040_0000;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string       test_name  = "workload";
  int          seed       = 1;
  real         period_ns  = 1.111;
  bit          eco        = 1'b0;
  int          errors     = 0;
  logic [63:0] params [PARAM_COUNT];
  string       case_name  = "";
  logic [39:0] edge_base  = '0;
  logic [39:0] pool_base  = '0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [63:0] cycle      = '0;
  logic [63:0] ring_cycle = '0;

  initial begin : core_clock
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ps = int'(period_ns * 500.0);
    low_ps  = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset, and 5 ns against 1.111 ns drifts by 1 ps every 10 ns.
  initial begin : ring_clock
    int start_ps;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    start_ps = 1373 + (seed % 11) * 211;
    #(start_ps * 1ps) ring_clk = 1'b1;
    forever begin
      #(2500ps) ring_clk = 1'b0;
      #(2500ps) ring_clk = 1'b1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [16:0]  scan_in   = '0;
  logic [16:0]  scan_out;
  logic         upd_valid;
  logic         upd_ready;
  logic [63:0]  upd_data;
  logic         upd_credit;
  logic         sts_valid;
  logic         sts_ready;
  logic [63:0]  sts_data;
  logic         sts_busy;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;

  rapla_asm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  // --------------------------------------------------------------------------
  // Host, memory and ring
  // --------------------------------------------------------------------------

  logic host_restart = 1'b1;
  int   host_errors;
  int   memory_errors;
  int   ring_errors;

  rapla_tb_host #(
    .STREAM_MAX  (STREAM_MAX),
    .SUMMARY_MAX (SUMMARY_MAX)
  ) u_host (
    .clk         (clk),
    .cycle       (cycle),
    .restart     (host_restart),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_data    (upd_data),
    .upd_credit  (upd_credit),
    .sts_valid   (sts_valid),
    .sts_ready   (sts_ready),
    .sts_data    (sts_data),
    .error_count (host_errors)
  );

  rapla_tb_memory #(
    .WINDOW_MAX  (WINDOW_MAX),
    .WRITE_LIMIT (WRITE_LIMIT)
  ) u_memory (
    .clk         (clk),
    .cycle       (cycle),
    .port_reset  (!rst_n),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .error_count (memory_errors)
  );

  rapla_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_cycle     (ring_cycle),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .error_count    (ring_errors)
  );

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int error_total();
    return errors + host_errors + memory_errors + ring_errors;
  endfunction

  task automatic show_state(input string why);
    $display("BENCH STATE %s: test %s case %s cycle %0d", why, test_name, case_name, cycle);
    $display("BENCH STATE host: item %0d of %0d, pointers %0d, credits %0d, updates %0d, batches %0d complete, summaries %0d of %0d",
             u_host.next_item, u_host.item_count, u_host.pointers_sent, u_host.credits, u_host.updates_accepted,
             u_host.batches_complete, u_host.summaries_accepted, u_host.summary_count);
    $display("BENCH STATE memory: reads %0d accepted, %0d outstanding; writes %0d done, %0d outstanding",
             u_memory.reads_accepted, u_memory.reads_outstanding, u_memory.writes_done, u_memory.writes_outstanding);
    $display("BENCH STATE ports: upd_valid %0d upd_ready %0d sts_valid %0d sts_busy %0d arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d",
             upd_valid, upd_ready, sts_valid, sts_busy, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready);
  endtask

  task automatic finish_run();
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, error_total());
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (error_total() > ERROR_LIMIT) begin
      show_state("error limit");
      finish_run();
    end
    if (cycle == 64'(CYCLE_LIMIT)) begin
      fail($sformatf("run longer than %0d cycles", CYCLE_LIMIT));
      show_state("cycle limit");
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Reset checks: no valid or ready output of a domain while it is in reset
  // --------------------------------------------------------------------------

  // The window runs from the fourth edge that samples the pin low to the second that samples it high.
  int core_low_edges  = 0;
  int core_high_edges = 0;
  int ring_low_edges  = 0;
  int ring_high_edges = 0;
  bit core_first_valid = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_high_edges = core_high_edges + 1;
      core_low_edges  = 0;
    end
    if ((!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges <= 2)) begin
      if (upd_ready || sts_valid || axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready) begin
        fail($sformatf("core in reset: upd_ready %0d sts_valid %0d arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d",
                       upd_ready, sts_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
      end
      if (upd_credit || !sts_busy) begin
        fail($sformatf("core in reset: upd_credit %0d sts_busy %0d", upd_credit, sts_busy));
      end
    end
    if (rst_n && core_high_edges == 3) begin
      core_first_valid = upd_valid;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges  = ring_low_edges + 1;
      ring_high_edges = 0;
    end else begin
      ring_high_edges = ring_high_edges + 1;
      ring_low_edges  = 0;
    end
    if ((!ring_rst_n && ring_low_edges >= 4) || (ring_rst_n && ring_high_edges <= 2)) begin
      if (ring_out_valid) begin
        fail("ring in reset: ring_out_valid high");
      end
    end
  end

  // --------------------------------------------------------------------------
  // sts_busy: owed summaries or AXI transactions outstanding, sampled between edges
  // --------------------------------------------------------------------------

  // After a core reset sts_busy also stays high until the configuration has arrived, which the
  // testbench sees only once upd_ready rises.
  bit [3:0] busy_history = '0;
  bit       busy_check   = 1'b0;
  bit       configured   = 1'b0;

  always @(negedge clk) begin
    bit owed;
    owed = u_host.batches_started > u_host.summaries_accepted
           || u_memory.reads_outstanding > 0 || u_memory.writes_outstanding > 0;
    busy_history = {busy_history[2:0], owed};
    if (!rst_n) begin
      configured = 1'b0;
    end else if (upd_ready) begin
      configured = 1'b1;
    end
    if (busy_check && rst_n && core_high_edges > 4) begin
      if (busy_history[1:0] == 2'b11 && !sts_busy) begin
        fail("sts_busy low with a summary owed or an AXI transaction outstanding");
      end
      if (configured && busy_history == 4'b0000 && sts_busy) begin
        fail("sts_busy high with no summary owed and no AXI transaction outstanding");
      end
    end
  end

  // --------------------------------------------------------------------------
  // First read address after a core reset
  // --------------------------------------------------------------------------

  logic [39:0] first_read_address = '0;
  bit          first_read_seen    = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_read_seen = 1'b0;
    end else if (axi_arvalid && axi_arready && !first_read_seen) begin
      first_read_address = axi_araddr;
      first_read_seen    = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < PARAM_COUNT; i++) begin
      params[i] = '0;
    end
    $readmemh({folder, "params.hex"}, params);
    if (params[0] > 64'(STREAM_MAX) || params[5] > 64'(WINDOW_MAX) || params[6] > 64'(SUMMARY_MAX)) begin
      fail($sformatf("case %s exceeds the testbench arrays", name));
    end
    $readmemh({folder, "stream.hex"}, u_host.stream);
    if (eco) begin
      $readmemh({folder, "sts_eco.hex"}, u_host.expected);
    end else begin
      $readmemh({folder, "sts_base.hex"}, u_host.expected);
    end
    u_host.item_count    = int'(params[0]);
    u_host.summary_count = int'(eco ? params[7] : params[6]);
    edge_base = params[2][39:0];
    pool_base = params[3][39:0];
    u_memory.window_base   = params[4][39:0];
    u_memory.window_blocks = int'(params[5]);
    reload_window();
  endtask

  task automatic reload_window();
    u_memory.load({"tests/cases/", case_name, "/mem_init.hex"});
  endtask

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  task automatic write_bases(input logic [39:0] edge_value, input logic [39:0] pool_value);
    u_ring.write_register(REG_EDGE_LO, {edge_value[31:6], 6'd0});
    u_ring.write_register(REG_EDGE_HI, {24'd0, edge_value[39:32]});
    u_ring.write_register(REG_POOL_LO, {pool_value[31:6], 6'd0});
    u_ring.write_register(REG_POOL_HI, {24'd0, pool_value[39:32]});
    u_ring.expect_register(REG_EDGE_LO, {edge_value[31:6], 6'd0});
    u_ring.expect_register(REG_EDGE_HI, {24'd0, edge_value[39:32]});
    u_ring.expect_register(REG_POOL_LO, {pool_value[31:6], 6'd0});
    u_ring.expect_register(REG_POOL_HI, {24'd0, pool_value[39:32]});
  endtask

  task automatic wait_config();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      u_ring.read_register(REG_CONFIG, status);
      if (status[1:0] == 2'b10) begin
        return;
      end
    end
    fail($sformatf("CONFIG_STATUS stays %h after a commit", status));
  endtask

  task automatic configure(input logic [39:0] edge_value, input logic [39:0] pool_value);
    write_bases(edge_value, pool_value);
    u_ring.write_register(REG_COMMIT, 32'd1);
    wait_config();
  endtask

  task automatic read_counters(output logic [31:0] counters [8]);
    logic [31:0] status;
    u_ring.write_register(REG_SNAPSHOT, 32'd1);
    status = 32'd1;
    for (int poll = 0; poll < 200 && status[0]; poll++) begin
      u_ring.read_register(REG_SNAP_STATUS, status);
    end
    if (status[0]) begin
      fail("SNAP_STATUS stays pending");
    end
    for (int i = 0; i < 8; i++) begin
      u_ring.read_register(REG_COUNTERS + 8'(i), counters[i]);
    end
  endtask

  task automatic check_counters();
    logic [31:0] counters [8];
    logic [31:0] wanted   [8];
    string       names    [8];
    names = '{"BLOCKS_READ", "BLOCKS_WRITTEN", "SPLITS", "BATCHES", "UPDATES", "CHAIN_READS", "AXI_ERRORS", "FREE_COUNT"};
    read_counters(counters);
    wanted[0] = 32'(u_memory.reads_accepted);
    wanted[1] = 32'(u_memory.writes_done);
    wanted[2] = 32'(u_host.splits_total);
    wanted[3] = 32'(u_host.summaries_accepted);
    wanted[4] = 32'(u_host.updates_accepted);
    wanted[5] = eco ? params[13][31:0] : params[12][31:0];
    wanted[6] = 32'(u_memory.errors_injected);
    wanted[7] = 32'(u_host.pointers_sent - u_host.credits);
    for (int i = 0; i < 8; i++) begin
      if (counters[i] != wanted[i]) begin
        fail($sformatf("counter %s reads %0d, expected %0d", names[i], counters[i], wanted[i]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  // Tasks change signals a little after a clock edge. Verilator can commit a task's non-blocking
  // assignment before other modules evaluate the same edge, so edge-aligned drives would race.
  task automatic core_edge();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic ring_edge();
    @(posedge ring_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic pulse_core_reset(input int length);
    core_edge();
    rst_n = 1'b0;
    repeat (length) core_edge();
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int length);
    ring_edge();
    ring_rst_n = 1'b0;
    repeat (length) ring_edge();
    ring_rst_n = 1'b1;
  endtask

  task automatic restart_host();
    core_edge();
    host_restart = 1'b1;
    core_edge();
    host_restart = 1'b0;
  endtask

  // Both resets from power-up, then a ring access in the first ring cycle after the ring reset ends.
  task automatic power_up(input int core_length, input int ring_length);
    fork
      begin
        repeat (core_length) core_edge();
        rst_n        = 1'b1;
        host_restart = 1'b0;
      end
      begin
        repeat (ring_length) ring_edge();
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        u_ring.expect_register(REG_ID, ID_VALUE);
      end
    join
  endtask

  function automatic logic [63:0] progress();
    return u_host.last_activity > u_memory.last_activity ? u_host.last_activity : u_memory.last_activity;
  endfunction

  task automatic wait_updates(input int count);
    while (u_host.updates_accepted < count) begin
      @(posedge clk);
      if (cycle - progress() > 64'(WATCHDOG)) begin
        fail($sformatf("watchdog: no transfer for %0d cycles, waiting for update %0d", WATCHDOG, count));
        show_state("watchdog");
        finish_run();
      end
    end
  endtask

  task automatic wait_summaries(input int count);
    while (u_host.summaries_accepted < count) begin
      @(posedge clk);
      if (cycle - progress() > 64'(WATCHDOG)) begin
        fail($sformatf("watchdog: no transfer for %0d cycles, waiting for summary %0d", WATCHDOG, count));
        show_state("watchdog");
        finish_run();
      end
    end
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    for (int waited = 0; waited < 20000 && quiet < 32; waited++) begin
      @(posedge clk);
      if (!sts_busy && !sts_valid && u_memory.reads_outstanding == 0 && u_memory.writes_outstanding == 0
          && !axi_arvalid && !axi_awvalid && !axi_wvalid) begin
        quiet = quiet + 1;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 32) begin
      fail("the engine does not go idle after the last summary");
      show_state("idle");
    end
  endtask

  // Waits for the case to finish and checks summaries, memory, traffic and counters.
  task automatic finish_case();
    int mismatches;
    int reads_wanted;
    int writes_wanted;
    wait_summaries(u_host.summary_count);
    wait_idle();
    u_memory.compare({"tests/cases/", case_name, eco ? "/mem_eco.hex" : "/mem_base.hex"}, mismatches);
    reads_wanted  = int'(eco ? params[9] : params[8]);
    writes_wanted = int'(eco ? params[11] : params[10]);
    if (u_host.next_item != u_host.item_count) begin
      fail($sformatf("only %0d of %0d records accepted", u_host.next_item, u_host.item_count));
    end
    if (u_host.summaries_accepted != u_host.summary_count) begin
      fail($sformatf("%0d summaries, expected %0d", u_host.summaries_accepted, u_host.summary_count));
    end
    if (u_host.pointers_sent != int'(params[14])) begin
      fail($sformatf("%0d pointers sent, the case has %0d", u_host.pointers_sent, params[14]));
    end
    if (u_host.credits != u_host.splits_total) begin
      fail($sformatf("%0d upd_credit pulses for %0d splits", u_host.credits, u_host.splits_total));
    end
    if (u_memory.reads_accepted != reads_wanted) begin
      fail($sformatf("%0d blocks read, the model reads %0d", u_memory.reads_accepted, reads_wanted));
    end
    if (u_memory.writes_done != writes_wanted) begin
      fail($sformatf("%0d blocks written, the model writes %0d", u_memory.writes_done, writes_wanted));
    end
    check_counters();
    $display("BENCH NOTE case %s (%s): %0d summaries, %0d blocks read, %0d written, %0d window blocks differ, cycle %0d",
             case_name, eco ? "eco" : "base", u_host.summaries_accepted, u_memory.reads_accepted,
             u_memory.writes_done, mismatches, cycle);
    $display("BENCH NOTE at most %0d reads outstanding, at most %0d pointers outstanding, %0d error responses",
             u_memory.reads_peak, u_host.pointers_peak, u_memory.errors_injected);
    $display("BENCH NOTE at most %0d writes outstanding, %0d response holds", u_memory.writes_peak, u_memory.holds);
    if (u_memory.b_hold_quiet > 0 && u_memory.writes_peak < WRITE_LIMIT) begin
      fail($sformatf("held responses: at most %0d writes outstanding, the traffic does not reach the limit of %0d",
                     u_memory.writes_peak, WRITE_LIMIT));
    end
  endtask

  // Loads a case, resets both domains and configures the core before the first update.
  task automatic start_case(input string name, input int core_length, input int ring_length);
    load_case(name);
    u_host.batch_limit = 0;
    u_host.enable      = 1'b1;
    power_up(core_length, ring_length);
    configure(edge_base, pool_base);
    busy_check         = 1'b1;
    u_host.batch_limit = 1 << 30;
  endtask

  task automatic note_first_cycle(input string what);
    if (!core_first_valid) begin
      fail($sformatf("%s: the host had no record on upd_valid in the first cycle after the reset", what));
    end
  endtask

  // --------------------------------------------------------------------------
  // Memory and host settings of each run
  // --------------------------------------------------------------------------

  task automatic settings(input string name);
    u_memory.random_state = 32'h2545_F491 ^ 32'(seed * 7919);
    u_host.random_state   = 32'h9E37_79B9 ^ 32'(seed * 104729);
    case (name)
      "backpressure": begin
        u_host.gap_percent          = 30;
        u_host.ready_percent        = 40;
        u_memory.read_latency_min   = 20;
        u_memory.read_latency_max   = 150;
        u_memory.ar_ready_percent   = 50;
        u_memory.r_gap_percent      = 30;
        u_memory.aw_ready_percent   = 50;
        u_memory.w_ready_percent    = 50;
        u_memory.b_latency_min      = 1;
        u_memory.b_latency_max      = 60;
        u_memory.b_gap_percent      = 30;
        u_memory.b_hold_quiet       = 200;
      end
      "axi_random": begin
        u_host.ready_percent        = 90;
        u_memory.read_latency_min   = 1;
        u_memory.read_latency_max   = 400;
        u_memory.reorder            = 1'b1;
        u_memory.interleave         = 1'b1;
        u_memory.ar_ready_percent   = 80;
        u_memory.r_gap_percent      = 10;
        u_memory.aw_ready_percent   = 80;
        u_memory.w_ready_percent    = 80;
        u_memory.b_latency_min      = 1;
        u_memory.b_latency_max      = 200;
        u_memory.error_percent      = 3;
      end
      "splits": begin
        u_memory.read_latency_min   = 50;
        u_memory.read_latency_max   = 300;
        u_memory.first_read_latency = 700;
        u_memory.reorder            = 1'b1;
        u_memory.interleave         = 1'b1;
        u_memory.b_latency_min      = 1;
        u_memory.b_latency_max      = 40;
      end
      "batch_sizes": begin
        u_host.gap_percent          = 5;
        u_host.ready_percent        = 80;
      end
      "reset_start", "reset_core", "reset_both", "ring", "ring_cut": begin
        u_memory.read_latency_min   = 30;
        u_memory.read_latency_max   = 200;
        u_memory.reorder            = 1'b1;
        u_memory.b_latency_min      = 1;
        u_memory.b_latency_max      = 30;
      end
      "reset_ring": begin
        u_host.gap_percent          = 10;
        u_memory.read_latency_min   = 60;
        u_memory.read_latency_max   = 140;
      end
      default: begin
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Cycles from the first accepted update of batch 2 to that of batch 10, per 1,000 updates.
  task automatic report_rate(input string figure_name);
    real figure;
    if (u_host.batches_started < 11) begin
      fail($sformatf("case %s has fewer than eleven batches", case_name));
      return;
    end
    figure = real'(u_host.first_update_cycle[10] - u_host.first_update_cycle[2]) * 1000.0 / 8192.0;
    $display("BENCH NOTE case %s: first update of batch 2 at cycle %0d, of batch 10 at cycle %0d",
             case_name, u_host.first_update_cycle[2], u_host.first_update_cycle[10]);
    $display("BENCH NOTE cycles with a record offered and upd_ready low %0d, held by H1 %0d, held by H2 %0d",
             u_host.cycles_unready, u_host.cycles_pointer_hold, u_host.cycles_batch_hold);
    for (int k = 0; k < u_host.batches_started && k < 12; k++) begin
      $display("BENCH NOTE batch %2d: first update %6d, last update %6d, summary %6d",
               k, u_host.first_update_cycle[k], u_host.last_update_cycle[k], u_host.summary_cycle[k]);
    end
    $display("FIGURE %s %0.3f", figure_name, figure);
  endtask

  // A core reset, then the next case on freshly committed bases.
  task automatic restart_case(input string name);
    busy_check         = 1'b0;
    u_host.enable      = 1'b0;
    u_host.batch_limit = 0;
    fork
      pulse_core_reset(20);
      begin
        repeat (5) @(posedge clk);
        restart_host();
      end
    join
    load_case(name);
    u_host.enable = 1'b1;
    configure(edge_base, pool_base);
    busy_check         = 1'b1;
    u_host.batch_limit = 1 << 30;
  endtask

  // The throughput workload, then the chain-heavy mix after a core reset. The measured window of
  // the first phase is printed in ns for the power analysis.
  task automatic run_workload();
    start_case("workload", 20, 6);
    finish_case();
    report_rate("cycles_per_kupdate");
    if (u_host.batches_started >= 11) begin
      $display("FIGURE workload_from_ns %0.1f", real'(u_host.first_update_cycle[2]) * period_ns);
      $display("FIGURE workload_to_ns %0.1f", real'(u_host.first_update_cycle[10]) * period_ns);
    end
    restart_case("workload_chains");
    finish_case();
    report_rate("chain_cycles_per_kupdate");
  endtask

  task automatic run_plain(input string name);
    start_case(name, 20, 6);
    finish_case();
  endtask

  task automatic run_reset_start();
    start_case("reset_start", CORE_MIN, RING_MIN);
    note_first_cycle("power-up reset");
    finish_case();
  endtask

  task automatic run_reset_core();
    start_case("reset_core", 20, 6);
    wait_updates(800);
    while (u_memory.reads_outstanding == 0) begin
      @(posedge clk);
    end
    $display("BENCH NOTE core reset at cycle %0d with %0d reads outstanding", cycle, u_memory.reads_outstanding);
    busy_check = 1'b0;
    fork
      pulse_core_reset(CORE_MIN);
      begin
        repeat (5) @(posedge clk);
        restart_host();
        reload_window();
        u_ring.expect_register(REG_ID, ID_VALUE);
      end
    join
    wait (rst_n && core_high_edges >= 3);
    u_ring.expect_register(REG_EDGE_LO, {edge_base[31:6], 6'd0});
    note_first_cycle("core reset");
    busy_check = 1'b1;
    finish_case();
    wait_config();
    run_core_cut();
  endtask

  // A core reset of minimum length starting in each clk cycle of a configuration transfer. The two
  // base sets of core_cut_a and core_cut_b differ in both halves of both bases, and every mix of
  // their halves, or zero, reads outside the window. The window runs from the ring edge that drives
  // the commit header to the CONFIG_STATUS response that shows the acknowledge, plus CUT_TAIL
  // cycles for the core to drop its acknowledge and the station to see it low.
  task automatic run_core_cut();
    string       names  [2];
    logic [39:0] edges  [2];
    logic [39:0] pools  [2];
    int          landed [2];
    int          target;
    int          found;
    int          window;
    int          mismatches;
    logic [63:0] start;
    logic [31:0] status;

    names = '{"core_cut_a", "core_cut_b"};
    for (int i = 0; i < 2; i++) begin
      load_case(names[i]);
      edges[i]  = edge_base;
      pools[i]  = pool_base;
      landed[i] = 0;
    end
    busy_check    = 1'b0;
    u_host.enable = 1'b0;
    configure(edges[0], pools[0]);

    // length of an undisturbed transfer
    write_bases(edges[1], pools[1]);
    fork
      u_ring.drive_frame({2'b01, 6'd0, 16'd0, REG_COMMIT}, 32'd1);
      begin
        @(posedge ring_clk);
        start = cycle;
      end
    join
    u_ring.drive_idle();
    u_ring.expect_frame({2'b01, 6'd63, 16'd0, REG_COMMIT}, 32'd1, "write acknowledge of the commit");
    status = '0;
    for (int poll = 0; poll < 200 && status[1:0] != 2'b10; poll++) begin
      u_ring.read_register(REG_CONFIG, status);
    end
    if (status[1:0] != 2'b10) begin
      fail($sformatf("CONFIG_STATUS stays %h after a commit", status));
    end
    window = int'(cycle - start) + CUT_TAIL;
    $display("BENCH NOTE core reset sweep over %0d clk cycles from the commit", window);
    target = 1;

    for (int offset = 0; offset < window; offset++) begin
      target = 1 - target;
      load_case(names[target]);
      u_host.enable = 1'b1;
      write_bases(edges[target], pools[target]);
      fork
        begin
          u_ring.drive_frame({2'b01, 6'd0, 16'd0, REG_COMMIT}, 32'd1);
          u_ring.drive_idle();
          u_ring.expect_frame({2'b01, 6'd63, 16'd0, REG_COMMIT}, 32'd1, "write acknowledge of the commit");
        end
        begin
          @(posedge ring_clk);
          #(DRIVE_DELAY);
          repeat (offset) core_edge();
          rst_n = 1'b0;
          repeat (5) core_edge();
          restart_host();
          reload_window();
          repeat (CORE_MIN - 7) core_edge();
          rst_n = 1'b1;
        end
      join
      wait (rst_n && core_high_edges >= 3);
      note_first_cycle($sformatf("core reset at offset %0d", offset));
      busy_check = 1'b1;
      wait_summaries(1);
      wait_idle();
      busy_check = 1'b0;

      // bases seen in the first read, then the image of that set
      found = -1;
      for (int i = 0; i < 2; i++) begin
        if (first_read_seen && first_read_address - edges[i] < 40'd256) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("core reset at offset %0d: first read at %h is under neither base set", offset, first_read_address));
        found = target;
      end
      // A reset ahead of the commit can bring the previous bases.
      landed[found == target ? 1 : 0]++;
      if (found != target) begin
        $display("BENCH NOTE core reset at offset %0d came back with the previous bases", offset);
      end
      u_memory.compare({"tests/cases/", names[found], eco ? "/mem_eco.hex" : "/mem_base.hex"}, mismatches);
      if (u_host.next_item != u_host.item_count || u_memory.reads_accepted != 2 || u_memory.writes_done != 3
          || u_host.credits != 1) begin
        fail($sformatf("core reset at offset %0d: %0d records, %0d reads, %0d writes, %0d credits", offset,
                       u_host.next_item, u_memory.reads_accepted, u_memory.writes_done, u_host.credits));
      end
      if (mismatches != 0) begin
        fail($sformatf("core reset at offset %0d: bases of %s, %0d window blocks differ", offset, names[found], mismatches));
      end
      wait_config();
    end
    $display("BENCH NOTE core reset sweep: %0d resets came back with the new bases, %0d with the previous",
             landed[1], landed[0]);
    u_host.enable = 1'b0;
  endtask

  task automatic run_reset_ring();
    logic [31:0] counters [8];
    start_case("reset_ring", 20, 6);
    wait_updates(900);
    $display("BENCH NOTE ring reset during a snapshot at cycle %0d", cycle);
    u_ring.drive_frame({2'b01, 6'd0, 16'd0, REG_SNAPSHOT}, 32'd1);
    fork
      u_ring.drive_idle();
      pulse_ring_reset(RING_MIN);
    join
    @(posedge ring_clk);
    u_ring.flush();
    fork
      u_ring.expect_register(REG_ID, ID_VALUE);
      begin
        @(posedge ring_clk);
        @(posedge clk);
        $display("BENCH NOTE first cycle after the ring reset: upd_valid %0d upd_ready %0d", upd_valid, upd_ready);
      end
    join
    u_ring.expect_register(REG_EDGE_LO, 32'd0);
    u_ring.expect_register(REG_SNAP_STATUS, 32'd0);
    u_ring.expect_register(REG_CONFIG, 32'd0);
    read_counters(counters);
    if (counters[4] > 32'(u_host.updates_accepted) || counters[4] == 0) begin
      fail($sformatf("UPDATES after the ring reset reads %0d with %0d accepted", counters[4], u_host.updates_accepted));
    end
    wait_updates(2200);
    $display("BENCH NOTE ring reset at cycle %0d", cycle);
    pulse_ring_reset(RING_MIN);
    @(posedge ring_clk);
    u_ring.flush();
    u_ring.expect_register(REG_ID, ID_VALUE);
    finish_case();
  endtask

  task automatic run_reset_both();
    start_case("reset_both", 20, 6);
    wait_updates(600);
    while (u_memory.reads_outstanding == 0) begin
      @(posedge clk);
    end
    $display("BENCH NOTE both resets at cycle %0d with %0d reads outstanding", cycle, u_memory.reads_outstanding);
    busy_check = 1'b0;
    u_host.batch_limit = 0;
    fork
      pulse_core_reset(CORE_MIN);
      begin
        pulse_ring_reset(RING_MIN);
        @(posedge ring_clk);
        u_ring.flush();
        u_ring.expect_register(REG_ID, ID_VALUE);
      end
      begin
        repeat (5) @(posedge clk);
        restart_host();
        reload_window();
      end
    join
    wait (rst_n && core_high_edges >= 3);
    note_first_cycle("both resets");
    configure(edge_base, pool_base);
    busy_check = 1'b1;
    u_host.batch_limit = 1 << 30;
    finish_case();
  endtask

  // A ring reset in each ring cycle of a configuration transfer; the core must keep its bases.
  task automatic run_ring_cut();
    start_case("ring_cut", 20, 6);
    u_host.batch_limit = 0;
    for (int offset = 0; offset < 12; offset++) begin
      if (offset > 0) begin
        write_bases(edge_base, pool_base);
      end
      u_ring.drive_frame({2'b01, 6'd0, 16'd0, REG_COMMIT}, 32'd1);
      fork
        u_ring.drive_idle();
        begin
          repeat (offset) ring_edge();
          ring_rst_n = 1'b0;
          repeat (RING_MIN) ring_edge();
          ring_rst_n = 1'b1;
        end
      join
      @(posedge ring_clk);
      u_ring.flush();
      u_ring.expect_register(REG_EDGE_LO, 32'd0);
      u_host.batch_limit = offset + 1;
      wait_summaries(offset + 1);
    end
    configure(edge_base, pool_base);
    u_host.batch_limit = 1 << 30;
    finish_case();
  endtask

  task automatic run_ring();
    logic [31:0] counts_midway [8];
    logic [31:0] counts_end    [8];
    logic [39:0] far_edge;
    logic [39:0] far_pool;
    logic [39:0] written;

    load_case("ring");
    u_host.batch_limit = 0;
    u_host.enable      = 1'b1;
    power_up(20, 6);

    // registers
    u_ring.expect_register(REG_SNAP_STATUS, 32'd0);
    for (int i = 0; i < 8; i++) begin
      u_ring.expect_register(REG_COUNTERS + 8'(i), 32'd0);
    end
    u_ring.write_register(REG_EDGE_LO, 32'hFFFF_FFFF);
    u_ring.write_register(REG_EDGE_HI, 32'hFFFF_FFFF);
    u_ring.write_register(REG_POOL_LO, 32'hFFFF_FFFF);
    u_ring.write_register(REG_POOL_HI, 32'hFFFF_FFFF);
    u_ring.expect_register(REG_EDGE_LO, 32'hFFFF_FFC0);
    u_ring.expect_register(REG_EDGE_HI, 32'h0000_00FF);
    u_ring.expect_register(REG_POOL_LO, 32'hFFFF_FFC0);
    u_ring.expect_register(REG_POOL_HI, 32'h0000_00FF);
    u_ring.write_register(REG_ID, 32'd0);
    u_ring.expect_register(REG_ID, ID_VALUE);
    u_ring.write_register(REG_COUNTERS, 32'hFFFF_FFFF);
    u_ring.expect_register(REG_COUNTERS, 32'd0);
    u_ring.write_register(8'h09, 32'hFFFF_FFFF);
    u_ring.expect_register(8'h09, 32'd0);
    u_ring.expect_register(8'h0F, 32'd0);
    u_ring.expect_register(8'h18, 32'd0);
    u_ring.expect_register(8'hFF, 32'd0);

    // frames for other stations pass with one hop less
    u_ring.drive_frame({2'b10, 6'd5, 16'd0, REG_ID}, 32'h0000_1234);
    u_ring.drive_idle();
    u_ring.expect_frame({2'b10, 6'd4, 16'd0, REG_ID}, 32'h0000_1234, "read frame passing");
    u_ring.drive_frame({2'b11, 6'd1, 16'd0, REG_SNAPSHOT}, 32'hCAFE_F00D);
    u_ring.drive_idle();
    u_ring.expect_frame({2'b11, 6'd0, 16'd0, REG_SNAPSHOT}, 32'hCAFE_F00D, "response frame passing");
    u_ring.drive_frame({2'b01, 6'd63, 16'd0, REG_EDGE_LO}, 32'h5555_5540);
    u_ring.drive_idle();
    u_ring.expect_frame({2'b01, 6'd62, 16'd0, REG_EDGE_LO}, 32'h5555_5540, "write frame passing");
    u_ring.expect_register(REG_EDGE_LO, 32'hFFFF_FFC0);

    // back-to-back frames leave back to back
    u_ring.drive_frame({2'b10, 6'd0, 16'd0, REG_ID}, 32'd0);
    u_ring.drive_frame({2'b01, 6'd0, 16'd0, REG_POOL_LO}, 32'h1000_0040);
    u_ring.drive_frame({2'b10, 6'd0, 16'd0, REG_POOL_LO}, 32'd0);
    u_ring.drive_frame({2'b10, 6'd2, 16'd0, REG_POOL_HI}, 32'h0000_0077);
    u_ring.drive_idle();
    u_ring.expect_frame({2'b11, 6'd63, 16'd0, REG_ID}, ID_VALUE, "first of four frames");
    u_ring.expect_frame({2'b01, 6'd63, 16'd0, REG_POOL_LO}, 32'h1000_0040, "second of four frames");
    u_ring.expect_frame({2'b11, 6'd63, 16'd0, REG_POOL_LO}, 32'h1000_0040, "third of four frames");
    u_ring.expect_frame({2'b10, 6'd1, 16'd0, REG_POOL_HI}, 32'h0000_0077, "fourth of four frames");

    // a commit to far bases, then two commits back to back, then bases that wait for the next commit
    far_edge = edge_base ^ 40'h80_0000_0000;
    far_pool = pool_base ^ 40'h80_0000_0000;
    configure(far_edge, far_pool);
    write_bases(edge_base, pool_base);
    u_ring.drive_frame({2'b01, 6'd0, 16'd0, REG_COMMIT}, 32'd1);
    u_ring.drive_frame({2'b01, 6'd0, 16'd0, REG_COMMIT}, 32'd1);
    u_ring.drive_idle();
    u_ring.expect_frame({2'b01, 6'd63, 16'd0, REG_COMMIT}, 32'd1, "first commit");
    u_ring.expect_frame({2'b01, 6'd63, 16'd0, REG_COMMIT}, 32'd1, "second commit");
    wait_config();
    write_bases(edge_base + SHIFT, pool_base + SHIFT);
    u_ring.expect_register(REG_CONFIG, 32'd2);

    // traffic on the committed bases, with a snapshot in mid-traffic
    busy_check         = 1'b1;
    u_host.batch_limit = 1 << 30;
    wait_updates(400);
    read_counters(counts_midway);
    finish_case();
    read_counters(counts_end);
    for (int i = 0; i < 8; i++) begin
      if (i != 7 && counts_midway[i] > counts_end[i]) begin
        fail($sformatf("counter %0d went from %0d to %0d", i, counts_midway[i], counts_end[i]));
      end
    end

    // a core reset alone brings back the last commit, not the registers written after it
    busy_check = 1'b0;
    load_case("ring");
    fork
      pulse_core_reset(20);
      begin
        repeat (5) @(posedge clk);
        restart_host();
      end
    join
    written = edge_base + SHIFT;
    u_ring.expect_register(REG_EDGE_LO, {written[31:6], 6'd0});
    busy_check = 1'b1;
    finish_case();
    u_ring.expect_register(REG_CONFIG, 32'd2);

    // a ring reset forgets the commit, so a core reset after it brings zero bases
    pulse_ring_reset(RING_MIN);
    @(posedge ring_clk);
    u_ring.flush();
    u_ring.expect_register(REG_EDGE_LO, 32'd0);
    u_ring.expect_register(REG_POOL_LO, 32'd0);
    u_ring.expect_register(REG_CONFIG, 32'd0);
    busy_check    = 1'b0;
    u_host.enable = 1'b0;
    fork
      pulse_core_reset(20);
      begin
        repeat (5) @(posedge clk);
        restart_host();
      end
    join
    load_case("ring_zero");
    if (edge_base != 40'd0 || pool_base != 40'd0) begin
      fail("case ring_zero does not have zero bases");
    end
    u_host.enable = 1'b1;
    busy_check    = 1'b1;
    finish_case();
    u_ring.expect_register(REG_CONFIG, 32'd2);

    run_ring_test_mode();
  endtask

  // In the scan capture setting (test_mode 1, scan_en 0) the ring reset bypasses its synchronizer.
  // A read header driven with the release enters at the next edge, where the synchronized reset
  // would still drop it, and reads the register that the reset cleared.
  task automatic run_ring_test_mode();
    test_mode = 1'b1;
    u_ring.expect_register(REG_ID, ID_VALUE);
    u_ring.write_register(REG_EDGE_LO, 32'hFFFF_FFC0);
    u_ring.expect_register(REG_EDGE_LO, 32'hFFFF_FFC0);

    ring_edge();
    ring_rst_n = 1'b0;
    repeat (RING_MIN - 1) ring_edge();
    fork
      begin
        ring_edge();
        ring_rst_n = 1'b1;
      end
      u_ring.drive_frame({2'b10, 6'd0, 16'd0, REG_EDGE_LO}, 32'd0);
    join
    u_ring.drive_idle();
    u_ring.expect_frame({2'b11, 6'd63, 16'd0, REG_EDGE_LO}, 32'd0, "read entering with the test-mode ring reset release");
    u_ring.expect_register(REG_CONFIG, 32'd0);

    test_mode = 1'b0;
    u_ring.expect_register(REG_ID, ID_VALUE);
  endtask

  // --------------------------------------------------------------------------
  // Memory-ordering cases
  // --------------------------------------------------------------------------

  task automatic memory_defaults();
    u_host.gap_percent          = 0;
    u_host.ready_percent        = 100;
    u_host.hold_pointers        = 1'b0;
    u_memory.read_latency_min   = 100;
    u_memory.read_latency_max   = 100;
    u_memory.first_read_latency = 0;
    u_memory.reorder            = 1'b0;
    u_memory.interleave         = 1'b0;
    u_memory.r_gap_percent      = 0;
    u_memory.ar_ready_percent   = 100;
    u_memory.aw_ready_percent   = 100;
    u_memory.w_ready_percent    = 100;
    u_memory.b_latency_min      = 1;
    u_memory.b_latency_max      = 1;
    u_memory.b_gap_percent      = 0;
    u_memory.b_hold_quiet       = 0;
    u_memory.error_percent      = 0;
    u_memory.apply_at_response  = 1'b0;
    u_memory.upper_first        = 1'b0;
    u_memory.pair_beats         = 1'b0;
    u_memory.pair_wait          = 200;
  endtask

  task automatic note_ordering();
    $display("BENCH NOTE case %s: %0d reads before the first write at cycle %0d, first response at cycle %0d, first read data at cycle %0d",
             case_name, u_memory.reads_before_write, u_memory.first_address, u_memory.first_response, u_memory.first_read_done);
    $display("BENCH NOTE case %s: %0d reads of written blocks, %0d rewrites, %0d writes applied beat 1 first, read pairs %0d/%0d, %0d alone",
             case_name, u_memory.reads_after_write, u_memory.rewrites, u_memory.upper_first_writes, u_memory.pairs_older_first,
             u_memory.pairs_younger_first, u_memory.single_reads);
  endtask

  task automatic expect_count(input string what, input int value, input int wanted);
    if (value != wanted) begin
      fail($sformatf("case %s: %s is %0d, expected %0d", case_name, what, value, wanted));
    end
  endtask

  task automatic expect_before(input string what, input logic [63:0] early, input logic [63:0] late);
    if (early >= late) begin
      fail($sformatf("case %s: %s (cycle %0d, expected before cycle %0d)", case_name, what, early, late));
    end
  endtask

  // Batch 1 follows at once, and each write takes effect only with its response, 300 cycles
  // after WLAST. The variant applies beat 1 halfway there, before beat 0.
  task automatic run_order_raw(input bit variant);
    memory_defaults();
    u_memory.read_latency_min  = 10;
    u_memory.read_latency_max  = 10;
    u_memory.b_latency_min     = 300;
    u_memory.b_latency_max     = 300;
    u_memory.apply_at_response = 1'b1;
    u_memory.upper_first       = variant;
    restart_case("order_raw");
    finish_case();
    note_ordering();
    expect_count("reads before the first write", u_memory.reads_before_write, 2);
    expect_count("reads of a written block", u_memory.reads_after_write, 1);
    expect_count("writes applied beat 1 first", u_memory.upper_first_writes, variant ? 3 : 0);
    expect_before("batch 1 accepted before the first write response", u_host.last_update_cycle[1],
                  u_memory.first_response);
  endtask

  // Read beats of two IDs alternate, the older ID first in batch 0 and the younger in batch 1.
  // Both blocks have live words in beat 1, so writes apply beat 1 first here as well.
  task automatic run_read_interleave();
    memory_defaults();
    u_memory.read_latency_min  = 40;
    u_memory.read_latency_max  = 40;
    u_memory.b_latency_min     = 20;
    u_memory.b_latency_max     = 20;
    u_memory.apply_at_response = 1'b1;
    u_memory.upper_first       = 1'b1;
    u_memory.pair_beats        = 1'b1;
    restart_case("read_interleave");
    finish_case();
    note_ordering();
    expect_count("read pairs with the older ID first", u_memory.pairs_older_first, 1);
    expect_count("read pairs with the younger ID first", u_memory.pairs_younger_first, 1);
    expect_count("reads returned alone", u_memory.single_reads, 0);
    expect_count("writes applied beat 1 first", u_memory.upper_first_writes, 4);
    expect_count("reads of written blocks", u_memory.reads_after_write, 2);
  endtask

  // The chain read of batch 0 must pass the home reads of batch 1 held at the barrier.
  task automatic run_chain_barrier();
    memory_defaults();
    u_memory.read_latency_min  = 3000;
    u_memory.read_latency_max  = 3000;
    u_memory.apply_at_response = 1'b1;
    restart_case("chain_barrier");
    finish_case();
    note_ordering();
    expect_count("reads before the first write", u_memory.reads_before_write, 2);
    expect_before("batch 1 accepted before the first read data", u_host.last_update_cycle[1],
                  u_memory.first_read_done);
  endtask

  // Batch 0 holds vertex 7 and 62 more, so its entries and token take the staging, and the
  // chain read of vertex 7 must go while every other entry waits for the merger.
  task automatic run_chain_entries();
    memory_defaults();
    u_memory.read_latency_min  = 3000;
    u_memory.read_latency_max  = 3000;
    u_memory.apply_at_response = 1'b1;
    restart_case("chain_entries");
    finish_case();
    note_ordering();
    expect_count("reads before the first write", u_memory.reads_before_write, 64);
  endtask

  // The split of batch 0 finds the free list empty, and its pointer is sent 1,000 cycles after
  // the home block has arrived. Batch 1 is parked behind it meanwhile. In split_held batch 0
  // has 62 more vertices, whose entries the merger cannot free before the split.
  task automatic run_split_entries(input string name, input int home_reads, input int updates);
    logic [63:0] release_cycle;
    memory_defaults();
    u_memory.read_latency_min  = 3000;
    u_memory.read_latency_max  = 3000;
    u_memory.apply_at_response = 1'b1;
    u_host.hold_pointers       = 1'b1;
    restart_case(name);
    for (int waited = 0; waited < 20000 && u_memory.reads_done == 0; waited++) begin
      @(posedge clk);
    end
    repeat (1000) @(posedge clk);
    expect_count("reads completed before the pointer", u_memory.reads_done, home_reads);
    expect_count("reads before the pointer", u_memory.reads_accepted, home_reads);
    expect_count("pointers sent before the release", u_host.pointers_sent, 0);
    expect_count("upd_credit pulses before the pointer", u_host.credits, 0);
    expect_count("write addresses before the pointer", u_memory.addresses_accepted, 0);
    expect_count("updates accepted before the pointer", u_host.updates_accepted, updates);
    release_cycle        = cycle;
    u_host.hold_pointers = 1'b0;
    $display("BENCH NOTE case %s: home block data at cycle %0d, pointer released at cycle %0d",
             name, u_memory.first_read_done, release_cycle);
    finish_case();
    note_ordering();
    expect_count("upd_credit pulses", u_host.credits, 1);
    expect_count("splits", u_host.splits_total, 1);
    expect_count("reads before the first write", u_memory.reads_before_write, home_reads);
    expect_before("pointer release before the upd_credit pulse", release_cycle, u_host.first_credit_cycle);
  endtask

  // Twenty records of one vertex take a home and a continuation entry, with slow reads and
  // responses. The home block is read once and every block written once.
  task automatic run_continuation();
    memory_defaults();
    u_memory.read_latency_min  = 500;
    u_memory.read_latency_max  = 500;
    u_memory.b_latency_min     = 500;
    u_memory.b_latency_max     = 500;
    u_memory.apply_at_response = 1'b1;
    restart_case("continuation");
    finish_case();
    note_ordering();
    expect_count("blocks read", u_memory.reads_accepted, 1);
    expect_count("blocks written twice", u_memory.rewrites, 0);
  endtask

  // --------------------------------------------------------------------------
  // ECO cases
  // --------------------------------------------------------------------------

  // Batch 4 of eco_cancel leaves no record in the ECO revision. Its token must reach the merger
  // while batch 3 still waits for write responses, so batch 4 has to be in before that summary.
  task automatic run_eco_cancel();
    memory_defaults();
    u_host.gap_percent        = 5;
    u_host.ready_percent      = 70;
    u_memory.read_latency_min = 30;
    u_memory.read_latency_max = 200;
    u_memory.reorder          = 1'b1;
    u_memory.interleave       = 1'b1;
    u_memory.b_latency_min    = 150;
    u_memory.b_latency_max    = 400;
    restart_case("eco_cancel");
    finish_case();
    $display("BENCH NOTE case %s: batch 4 accepted by cycle %0d, summary of batch 3 at cycle %0d",
             case_name, u_host.last_update_cycle[4], u_host.summary_cycle[3]);
    expect_before("batch 4 accepted before the summary of batch 3", u_host.last_update_cycle[4],
                  u_host.summary_cycle[3]);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin : main
    string revision;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("revision=%s", revision) || $value$plusargs("rev=%s", revision)) begin
      eco = revision == "eco";
      if (revision != "eco" && revision != "base") begin
        fail($sformatf("unknown revision %s", revision));
      end
    end
    $display("BENCH NOTE test %s seed %0d revision %s period %0.3f ns", test_name, seed, eco ? "eco" : "base", period_ns);
    settings(test_name);
    case (test_name)
      "workload":    run_workload();
      "reset_start": run_reset_start();
      "reset_core":  run_reset_core();
      "reset_ring":  run_reset_ring();
      "reset_both":  run_reset_both();
      "ring_cut":    run_ring_cut();
      "ring":        run_ring();
      "axi_random": begin
        run_plain(test_name);
        run_order_raw(1'b0);
        run_order_raw(1'b1);
        run_read_interleave();
      end
      "splits": begin
        run_plain(test_name);
        run_chain_barrier();
        run_chain_entries();
        run_continuation();
      end
      "freelist": begin
        run_plain(test_name);
        expect_count("pointers outstanding at most", u_host.pointers_peak, 256);
        run_split_entries("split_entries", 1, 62);
        run_split_entries("split_held", 63, 124);
      end
      "batch_sizes": begin
        run_plain(test_name);
        run_eco_cancel();
      end
      "backpressure": run_plain(test_name);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
