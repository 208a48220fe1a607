// ----------------------------------------------------------------------------
// rapla_fourstate_monitor.sv: unknown-value check of rapla_asm outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rapla_fourstate_monitor #(
    parameter ERROR_LIMIT = 20
) (
    input          clk,
    input          ring_clk,
    input          core_enable,
    input          ring_enable,

    // Test
    input  [16:0]  scan_out,

    // Ingress and summary
    input          upd_ready,
    input          upd_credit,
    input          sts_valid,
    input  [63:0]  sts_data,
    input          sts_busy,

    // Register ring
    input          ring_out_valid,
    input  [31:0]  ring_out_data,

    // AXI4 master
    input  [5:0]   axi_arid,
    input  [39:0]  axi_araddr,
    input  [7:0]   axi_arlen,
    input  [2:0]   axi_arsize,
    input  [1:0]   axi_arburst,
    input          axi_arvalid,
    input          axi_rready,
    input  [5:0]   axi_awid,
    input  [39:0]  axi_awaddr,
    input  [7:0]   axi_awlen,
    input  [2:0]   axi_awsize,
    input  [1:0]   axi_awburst,
    input          axi_awvalid,
    input  [255:0] axi_wdata,
    input  [31:0]  axi_wstrb,
    input          axi_wlast,
    input          axi_wvalid,
    input          axi_bready,

    output reg [31:0] error_count,
    output reg [31:0] core_checks,
    output reg [31:0] ring_checks
);

    // ------------------------------------------------------------------------
    // Port lists
    // ------------------------------------------------------------------------

    initial begin
        error_count = 0;
        core_checks = 0;
        ring_checks = 0;
        $display("fourstate: clk outputs checked every cycle:");
        $display("fourstate:   upd_ready upd_credit sts_valid sts_busy");
        $display("fourstate:   axi_arvalid axi_rready axi_awvalid axi_wvalid axi_wlast axi_bready");
        $display("fourstate:   scan_out[16:0]");
        $display("fourstate: clk outputs checked while their valid is high:");
        $display("fourstate:   sts_valid:   sts_data[63:0]");
        $display("fourstate:   axi_arvalid: axi_arid axi_araddr axi_arlen axi_arsize axi_arburst");
        $display("fourstate:   axi_awvalid: axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst");
        $display("fourstate:   axi_wvalid:  axi_wdata axi_wstrb");
        $display("fourstate: ring_clk outputs checked every cycle:");
        $display("fourstate:   ring_out_valid");
        $display("fourstate: ring_clk outputs checked while their valid is high:");
        $display("fourstate:   ring_out_valid: ring_out_data[31:0]");
    end

    // ------------------------------------------------------------------------
    // Check of one port
    // ------------------------------------------------------------------------

    integer bit_index;
    integer first_bit;

    task check;
        input [8*16:1] name;
        input [255:0]  value;
        input integer  width;
        input [8*8:1]  clock_name;
        begin
            first_bit = -1;
            for (bit_index = width - 1; bit_index >= 0; bit_index = bit_index - 1) begin
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                    first_bit = bit_index;
                end
            end
            if (first_bit >= 0) begin
                error_count = error_count + 1;
                $display("FAIL fourstate: port %0s bit %0d is %b at %0.3f ns (%0s domain)",
                         name, first_bit, value[first_bit], $realtime, clock_name);
                if (error_count >= ERROR_LIMIT) begin
                    $display("FAIL fourstate: %0d unknown outputs, stopped", error_count);
                    $fatal(1, "unknown control output");
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Core clock outputs
    // ------------------------------------------------------------------------
    // The check runs at the falling edge, so it sees what the rising edge
    // before it left on the pins, after the bench inputs have moved.

    always @(negedge clk) begin
        if (core_enable) begin
            core_checks = core_checks + 1;
            check("upd_ready",   upd_ready,   1,  "clk");
            check("upd_credit",  upd_credit,  1,  "clk");
            check("sts_valid",   sts_valid,   1,  "clk");
            check("sts_busy",    sts_busy,    1,  "clk");
            check("axi_arvalid", axi_arvalid, 1,  "clk");
            check("axi_rready",  axi_rready,  1,  "clk");
            check("axi_awvalid", axi_awvalid, 1,  "clk");
            check("axi_wvalid",  axi_wvalid,  1,  "clk");
            check("axi_wlast",   axi_wlast,   1,  "clk");
            check("axi_bready",  axi_bready,  1,  "clk");
            check("scan_out",    scan_out,    17, "clk");

            if (sts_valid === 1'b1) begin
                check("sts_data", sts_data, 64, "clk");
            end

            if (axi_arvalid === 1'b1) begin
                check("axi_arid",    axi_arid,    6,  "clk");
                check("axi_araddr",  axi_araddr,  40, "clk");
                check("axi_arlen",   axi_arlen,   8,  "clk");
                check("axi_arsize",  axi_arsize,  3,  "clk");
                check("axi_arburst", axi_arburst, 2,  "clk");
            end

            if (axi_awvalid === 1'b1) begin
                check("axi_awid",    axi_awid,    6,  "clk");
                check("axi_awaddr",  axi_awaddr,  40, "clk");
                check("axi_awlen",   axi_awlen,   8,  "clk");
                check("axi_awsize",  axi_awsize,  3,  "clk");
                check("axi_awburst", axi_awburst, 2,  "clk");
            end

            if (axi_wvalid === 1'b1) begin
                check("axi_wdata", axi_wdata, 256, "clk");
                check("axi_wstrb", axi_wstrb, 32,  "clk");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring clock outputs
    // ------------------------------------------------------------------------

    always @(negedge ring_clk) begin
        if (ring_enable) begin
            ring_checks = ring_checks + 1;
            check("ring_out_valid", ring_out_valid, 1, "ring_clk");

            if (ring_out_valid === 1'b1) begin
                check("ring_out_data", ring_out_data, 32, "ring_clk");
            end
        end
    end

endmodule
