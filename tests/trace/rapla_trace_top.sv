// ----------------------------------------------------------------------------
// rapla_trace_top.sv: testbench wrapper recording the port trace
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rapla_trace_top;

  localparam int CORE_PORTS = 42;
  localparam int RING_PORTS = 5;

  rapla_asm_tb bench ();

  // Ports are sampled at the falling edge of their clock, where every input driven by the
  // testbench and every registered output is settled for the next rising edge.
  string        core_name [CORE_PORTS];
  string        ring_name [RING_PORTS];
  logic [255:0] core_now  [CORE_PORTS];
  logic [255:0] core_last [CORE_PORTS];
  logic [255:0] ring_now  [RING_PORTS];
  logic [255:0] ring_last [RING_PORTS];
  longint       core_count = 0;
  longint       ring_count = 0;
  int           trace      = 0;

  initial begin
    string path;
    $timeformat(-12, 0, "", 0);
    core_name = '{"rst_n", "test_mode", "scan_en", "scan_in", "scan_out",
                  "upd_valid", "upd_ready", "upd_data", "upd_credit",
                  "sts_valid", "sts_ready", "sts_data", "sts_busy",
                  "axi_arid", "axi_araddr", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arvalid", "axi_arready",
                  "axi_rid", "axi_rdata", "axi_rresp", "axi_rlast", "axi_rvalid", "axi_rready",
                  "axi_awid", "axi_awaddr", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awvalid", "axi_awready",
                  "axi_wdata", "axi_wstrb", "axi_wlast", "axi_wvalid", "axi_wready",
                  "axi_bid", "axi_bresp", "axi_bvalid", "axi_bready"};
    ring_name = '{"ring_rst_n", "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data"};
    for (int i = 0; i < CORE_PORTS; i++) begin
      core_last[i] = '1;
    end
    for (int i = 0; i < RING_PORTS; i++) begin
      ring_last[i] = '1;
    end
    if (!$value$plusargs("trace_file=%s", path)) begin
      path = "rapla_asm.trace";
    end
    trace = $fopen(path, "w");
    $fwrite(trace, "# rapla_asm port trace: time in ps, domain, cycle, port, value; changes only\n");
  end

  always @(negedge bench.clk) begin
    core_now[0]  = 256'(bench.rst_n);
    core_now[1]  = 256'(bench.test_mode);
    core_now[2]  = 256'(bench.scan_en);
    core_now[3]  = 256'(bench.scan_in);
    core_now[4]  = 256'(bench.scan_out);
    core_now[5]  = 256'(bench.upd_valid);
    core_now[6]  = 256'(bench.upd_ready);
    core_now[7]  = 256'(bench.upd_data);
    core_now[8]  = 256'(bench.upd_credit);
    core_now[9]  = 256'(bench.sts_valid);
    core_now[10] = 256'(bench.sts_ready);
    core_now[11] = 256'(bench.sts_data);
    core_now[12] = 256'(bench.sts_busy);
    core_now[13] = 256'(bench.axi_arid);
    core_now[14] = 256'(bench.axi_araddr);
    core_now[15] = 256'(bench.axi_arlen);
    core_now[16] = 256'(bench.axi_arsize);
    core_now[17] = 256'(bench.axi_arburst);
    core_now[18] = 256'(bench.axi_arvalid);
    core_now[19] = 256'(bench.axi_arready);
    core_now[20] = 256'(bench.axi_rid);
    core_now[21] = bench.axi_rdata;
    core_now[22] = 256'(bench.axi_rresp);
    core_now[23] = 256'(bench.axi_rlast);
    core_now[24] = 256'(bench.axi_rvalid);
    core_now[25] = 256'(bench.axi_rready);
    core_now[26] = 256'(bench.axi_awid);
    core_now[27] = 256'(bench.axi_awaddr);
    core_now[28] = 256'(bench.axi_awlen);
    core_now[29] = 256'(bench.axi_awsize);
    core_now[30] = 256'(bench.axi_awburst);
    core_now[31] = 256'(bench.axi_awvalid);
    core_now[32] = 256'(bench.axi_awready);
    core_now[33] = bench.axi_wdata;
    core_now[34] = 256'(bench.axi_wstrb);
    core_now[35] = 256'(bench.axi_wlast);
    core_now[36] = 256'(bench.axi_wvalid);
    core_now[37] = 256'(bench.axi_wready);
    core_now[38] = 256'(bench.axi_bid);
    core_now[39] = 256'(bench.axi_bresp);
    core_now[40] = 256'(bench.axi_bvalid);
    core_now[41] = 256'(bench.axi_bready);
    for (int i = 0; i < CORE_PORTS; i++) begin
      if (core_now[i] !== core_last[i]) begin
        $fwrite(trace, "%0t c %0d %s %0h\n", $realtime, core_count, core_name[i], core_now[i]);
        core_last[i] = core_now[i];
      end
    end
    core_count = core_count + 1;
  end

  always @(negedge bench.ring_clk) begin
    ring_now[0] = 256'(bench.ring_rst_n);
    ring_now[1] = 256'(bench.ring_in_valid);
    ring_now[2] = 256'(bench.ring_in_data);
    ring_now[3] = 256'(bench.ring_out_valid);
    ring_now[4] = 256'(bench.ring_out_data);
    for (int i = 0; i < RING_PORTS; i++) begin
      if (ring_now[i] !== ring_last[i]) begin
        $fwrite(trace, "%0t r %0d %s %0h\n", $realtime, ring_count, ring_name[i], ring_now[i]);
        ring_last[i] = ring_now[i];
      end
    end
    ring_count = ring_count + 1;
  end

  final begin
    $fwrite(trace, "%0t end %0d %0d\n", $realtime, core_count, ring_count);
    $fclose(trace);
  end

endmodule
