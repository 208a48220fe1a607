// ----------------------------------------------------------------------------
// rapla_tb_ring.sv: register ring driver and frame monitor
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rapla_tb_ring #(
  parameter int FRAME_MAX = 64
) (
  input  logic        ring_clk,
  input  logic [63:0] ring_cycle,
  input  logic        ring_rst_n,

  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data,

  output int          error_count
);

  localparam logic [1:0] KIND_WRITE    = 2'b01;
  localparam logic [1:0] KIND_READ     = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;
  localparam int         LATENCY       = 2;
  localparam int         WAIT_LIMIT    = 64;
  localparam realtime    DRIVE_DELAY   = 100ps;

  // frames entering and leaving the station, written by the monitor only
  logic [31:0] seen_header [FRAME_MAX];
  logic [31:0] seen_data   [FRAME_MAX];
  logic [63:0] seen_edge   [FRAME_MAX];
  logic [63:0] entry_edge  [FRAME_MAX];
  int          frames_seen    = 0;
  int          frames_entered = 0;
  bit          word_odd       = 1'b0;
  bit          input_odd      = 1'b0;
  logic [31:0] word_header    = '0;
  logic [63:0] word_edge      = '0;

  // frames taken, written by the tasks only
  int          frames_taken  = 0;
  int          entries_taken = 0;

  initial begin
    error_count   = 0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("BENCH ERROR ring cycle %0d ring: %s", ring_cycle, message);
  endfunction

  function automatic logic [31:0] header(input logic [1:0] kind, input logic [5:0] hops, input logic [7:0] address);
    return {kind, hops, 16'd0, address};
  endfunction

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      input_odd = 1'b0;
    end else if (ring_in_valid) begin
      if (!input_odd) begin
        entry_edge[frames_entered % FRAME_MAX] = ring_cycle;
        frames_entered = frames_entered + 1;
      end
      input_odd = !input_odd;
    end else begin
      input_odd = 1'b0;
    end
    if (!ring_rst_n) begin
      word_odd = 1'b0;
    end else if (ring_out_valid) begin
      if (!word_odd) begin
        word_header = ring_out_data;
        word_edge   = ring_cycle;
      end else begin
        seen_header[frames_seen % FRAME_MAX] = word_header;
        seen_data[frames_seen % FRAME_MAX]   = ring_out_data;
        seen_edge[frames_seen % FRAME_MAX]   = word_edge;
        frames_seen = frames_seen + 1;
      end
      word_odd = !word_odd;
    end else if (word_odd) begin
      fail($sformatf("frame of one word on ring_out (header %h)", word_header));
      word_odd = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  // Drives one frame and leaves ring_in_valid high, so frames can follow back to back. Inputs
  // change a little after the edge, because a task's assignment at the edge can race the design.
  task automatic drive_frame(input logic [31:0] header_word, input logic [31:0] data_word);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data  = header_word;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_data  = data_word;
  endtask

  task automatic drive_idle();
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // Waits for the next frame on ring_out and checks that it left two cycles after its request entered.
  task automatic take_frame(output logic [31:0] header_word, output logic [31:0] data_word, output bit found);
    int   waited;
    logic [63:0] latency;
    waited = 0;
    while (frames_seen == frames_taken && waited < WAIT_LIMIT) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    found = frames_seen != frames_taken;
    header_word = '0;
    data_word   = '0;
    if (!found) begin
      fail("no frame on ring_out");
      return;
    end
    header_word  = seen_header[frames_taken % FRAME_MAX];
    data_word    = seen_data[frames_taken % FRAME_MAX];
    frames_taken = frames_taken + 1;
    if (entries_taken < frames_entered) begin
      latency = seen_edge[(frames_taken - 1) % FRAME_MAX] - entry_edge[entries_taken % FRAME_MAX];
      entries_taken = entries_taken + 1;
      if (latency != 64'(LATENCY)) begin
        fail($sformatf("frame %h left %0d ring cycles after it entered, not %0d", header_word, latency, LATENCY));
      end
    end
  endtask

  // Discards frames cut by a ring reset.
  task automatic flush();
    frames_taken  = frames_seen;
    entries_taken = frames_entered;
  endtask

  task automatic expect_frame(input logic [31:0] header_word, input logic [31:0] data_word, input string what);
    logic [31:0] got_header;
    logic [31:0] got_data;
    bit          found;
    take_frame(got_header, got_data, found);
    if (found && (got_header != header_word || got_data != data_word)) begin
      fail($sformatf("%s: frame %h %h, expected %h %h", what, got_header, got_data, header_word, data_word));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    drive_frame(header(KIND_WRITE, 6'd0, address), value);
    drive_idle();
    expect_frame(header(KIND_WRITE, 6'd63, address), value, $sformatf("write acknowledge of register %h", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] got_header;
    bit          found;
    drive_frame(header(KIND_READ, 6'd0, address), 32'd0);
    drive_idle();
    take_frame(got_header, value, found);
    if (found && got_header != header(KIND_RESPONSE, 6'd63, address)) begin
      fail($sformatf("read of register %h: response header %h", address, got_header));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] got;
    read_register(address, got);
    if (got != value) begin
      fail($sformatf("register %h reads %h, expected %h", address, got, value));
    end
  endtask

endmodule
