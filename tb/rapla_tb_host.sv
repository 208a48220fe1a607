// ----------------------------------------------------------------------------
// rapla_tb_host.sv: host driver and summary checker
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rapla_tb_host #(
  parameter int STREAM_MAX  = 32768,
  parameter int SUMMARY_MAX = 256,
  parameter int BATCH_MAX   = 64
) (
  input  logic        clk,
  input  logic [63:0] cycle,
  input  logic        restart,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [63:0] upd_data,
  input  logic        upd_credit,

  input  logic        sts_valid,
  output logic        sts_ready,
  input  logic [63:0] sts_data,

  output int          error_count
);

  localparam int POINTER_LIMIT = 256;
  localparam int BATCH_LIMIT   = 1024;

  // --------------------------------------------------------------------------
  // Settings, written by the testbench top
  // --------------------------------------------------------------------------

  logic [63:0] stream   [STREAM_MAX];
  logic [63:0] expected [SUMMARY_MAX];
  int          item_count         = 0;
  int          summary_count      = 0;
  bit          enable             = 1'b0;
  bit          check_summaries    = 1'b1;
  int          batch_limit        = 1 << 30;
  bit          hold_pointers      = 1'b0;
  int          gap_percent        = 0;
  int          ready_percent      = 100;
  int unsigned random_state       = 32'h9E37_79B9;

  // --------------------------------------------------------------------------
  // State since the last restart
  // --------------------------------------------------------------------------

  int          next_item          = 0;
  int          pointers_sent      = 0;
  int          credits            = 0;
  int          updates_accepted   = 0;
  int          batch_fill         = 0;
  int          batches_started    = 0;
  int          batches_complete   = 0;
  int          summaries_accepted = 0;
  int          splits_total       = 0;
  int          pointers_peak      = 0;
  logic [63:0] first_update_cycle [BATCH_MAX];
  logic [63:0] last_update_cycle  [BATCH_MAX];
  logic [63:0] summary_cycle      [BATCH_MAX];
  logic [63:0] last_activity      = '0;
  int          cycles_unready     = 0;
  int          cycles_pointer_hold = 0;
  int          cycles_batch_hold  = 0;
  bit          sts_waiting        = 1'b0;
  logic [63:0] sts_held           = '0;
  logic [63:0] first_credit_cycle = '0;

  initial begin
    error_count = 0;
    upd_valid   = 1'b0;
    upd_data    = '0;
    sts_ready   = 1'b0;
    for (int i = 0; i < BATCH_MAX; i++) begin
      first_update_cycle[i] = '0;
      last_update_cycle[i]  = '0;
      summary_cycle[i]      = '0;
    end
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    if (percent <= 0) begin
      return 1'b0;
    end
    if (percent >= 100) begin
      return 1'b1;
    end
    return (next_random() % 100) < percent;
  endfunction

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("BENCH ERROR cycle %0d host: %s", cycle, message);
  endfunction

  function automatic string fields(input logic [63:0] value);
    return $sformatf("cut %0d updates %0d inserts %0d deletes %0d noops %0d splits %0d number %0d",
                     value[63], value[62:52], value[51:41], value[40:30], value[29:19], value[18:8], value[7:0]);
  endfunction

  // Host rules H1 and H2 for the record at the head of the stream.
  function automatic bit may_send(input logic [63:0] record);
    if (record[63]) begin
      return !hold_pointers && pointers_sent - credits < POINTER_LIMIT;
    end
    if (batch_fill == 0) begin
      if (batches_complete >= batch_limit) begin
        return 1'b0;
      end
      if (batches_complete >= 2 && summaries_accepted < batches_complete - 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    logic [63:0] record;

    if (restart) begin
      next_item          = 0;
      pointers_sent      = 0;
      credits            = 0;
      updates_accepted   = 0;
      batch_fill         = 0;
      batches_started    = 0;
      batches_complete   = 0;
      summaries_accepted = 0;
      splits_total       = 0;
      pointers_peak      = 0;
      cycles_unready     = 0;
      cycles_pointer_hold = 0;
      cycles_batch_hold  = 0;
      sts_waiting        = 1'b0;
      upd_valid         <= 1'b0;
      sts_ready         <= 1'b0;
    end else begin

      // credits
      if (upd_credit) begin
        if (credits == 0) begin
          first_credit_cycle = cycle;
        end
        credits = credits + 1;
        if (credits > pointers_sent) begin
          fail($sformatf("upd_credit pulse %0d with only %0d pointers sent", credits, pointers_sent));
        end
      end

      // ingress transfer
      if (upd_valid && upd_ready) begin
        last_activity = cycle;
        if (upd_data[63]) begin
          pointers_sent = pointers_sent + 1;
          if (pointers_sent - credits > pointers_peak) begin
            pointers_peak = pointers_sent - credits;
          end
        end else begin
          if (batch_fill == 0) begin
            if (batches_started < BATCH_MAX) begin
              first_update_cycle[batches_started] = cycle;
            end
            batches_started = batches_started + 1;
          end
          updates_accepted = updates_accepted + 1;
          batch_fill       = batch_fill + 1;
          if (upd_data[62] || batch_fill == BATCH_LIMIT) begin
            if (batches_complete < BATCH_MAX) begin
              last_update_cycle[batches_complete] = cycle;
            end
            batches_complete = batches_complete + 1;
            batch_fill       = 0;
          end
        end
        next_item = next_item + 1;
      end

      // summary stream
      if (sts_waiting && (!sts_valid || sts_data != sts_held)) begin
        fail("sts_valid dropped or sts_data changed before sts_ready");
      end
      sts_waiting = sts_valid && !sts_ready;
      sts_held    = sts_data;
      if (sts_valid && sts_ready) begin
        last_activity = cycle;
        if (summaries_accepted >= batches_complete) begin
          fail($sformatf("summary %0d before its batch was complete: %s", summaries_accepted, fields(sts_data)));
        end
        if (check_summaries) begin
          if (summaries_accepted >= summary_count) begin
            fail($sformatf("summary %0d not expected: %s", summaries_accepted, fields(sts_data)));
          end else if (sts_data != expected[summaries_accepted]) begin
            fail($sformatf("summary %0d is %h (%s)", summaries_accepted, sts_data, fields(sts_data)));
            fail($sformatf("summary %0d expected %h (%s)", summaries_accepted, expected[summaries_accepted],
                           fields(expected[summaries_accepted])));
          end
        end
        if (summaries_accepted < BATCH_MAX) begin
          summary_cycle[summaries_accepted] = cycle;
        end
        splits_total       = splits_total + int'(sts_data[18:8]);
        summaries_accepted = summaries_accepted + 1;
      end
      sts_ready <= chance(ready_percent);

      // next record: held until accepted, gaps only between records
      if (!upd_valid || upd_ready) begin
        upd_valid <= 1'b0;
        if (enable && next_item < item_count && !chance(gap_percent)) begin
          record = stream[next_item];
          if (may_send(record)) begin
            upd_valid <= 1'b1;
            upd_data  <= record;
          end else if (record[63]) begin
            cycles_pointer_hold = cycles_pointer_hold + 1;
          end else begin
            cycles_batch_hold = cycles_batch_hold + 1;
          end
        end
      end else begin
        cycles_unready = cycles_unready + 1;
      end
    end
  end

endmodule
