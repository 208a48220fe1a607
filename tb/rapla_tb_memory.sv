// ----------------------------------------------------------------------------
// rapla_tb_memory.sv: AXI4 slave memory with protocol checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rapla_tb_memory #(
  parameter int WINDOW_MAX  = 16384,
  parameter int READ_MAX    = 128,
  parameter int WRITE_MAX   = 256,
  parameter int WRITE_LIMIT = 128
) (
  input  logic         clk,
  input  logic [63:0]  cycle,
  input  logic         port_reset,

  input  logic [5:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  output logic [5:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic [5:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,

  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,

  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,

  output int           error_count
);

  localparam int QUEUE_DEPTH = 16;
  localparam int STALL_LIMIT = 2000;

  // --------------------------------------------------------------------------
  // Settings, written by the testbench top
  // --------------------------------------------------------------------------

  logic [39:0] window_base        = '0;
  int          window_blocks      = 0;
  int          read_latency_min   = 100;
  int          read_latency_max   = 100;
  int          first_read_latency = 0;
  bit          reorder            = 1'b0;
  bit          interleave         = 1'b0;
  int          r_gap_percent      = 0;
  int          ar_ready_percent   = 100;
  int          aw_ready_percent   = 100;
  int          w_ready_percent    = 100;
  int          b_latency_min      = 1;
  int          b_latency_max      = 1;
  int          b_gap_percent      = 0;
  int          b_hold_quiet       = 0;
  int          error_percent      = 0;
  bit          apply_at_response  = 1'b0;
  bit          upper_first        = 1'b0;
  bit          pair_beats         = 1'b0;
  int          pair_wait          = 200;
  int unsigned random_state       = 32'h1234_5678;

  // --------------------------------------------------------------------------
  // Statistics since the last port reset
  // --------------------------------------------------------------------------

  int          reads_accepted     = 0;
  int          writes_done        = 0;
  int          errors_injected    = 0;
  int          reads_outstanding  = 0;
  int          writes_outstanding = 0;
  int          reads_peak         = 0;
  int          writes_peak        = 0;
  int          holds              = 0;
  logic [63:0] last_activity      = '0;
  int          reads_done         = 0;
  logic [63:0] first_read_done    = '0;
  int          addresses_accepted = 0;
  logic [63:0] first_address      = '0;
  int          reads_before_write = 0;
  int          responses_done     = 0;
  logic [63:0] first_response     = '0;
  int          reads_after_write  = 0;
  int          rewrites           = 0;
  int          upper_first_writes = 0;
  int          pairs_older_first  = 0;
  int          pairs_younger_first = 0;
  int          single_reads       = 0;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [511:0] window   [WINDOW_MAX];
  logic [511:0] expected [WINDOW_MAX];
  bit           written  [WINDOW_MAX];

  // reads in flight
  bit           read_used   [READ_MAX];
  logic [5:0]   read_id     [READ_MAX];
  int           read_offset [READ_MAX];
  logic [511:0] read_data   [READ_MAX];
  logic [63:0]  read_due    [READ_MAX];
  logic [63:0]  read_age    [READ_MAX];
  bit           read_beat   [READ_MAX];
  bit           read_error  [READ_MAX];
  int           id_queue    [64][QUEUE_DEPTH];
  int           id_head     [64];
  int           id_count    [64];
  int           beat_entry  = -1;
  logic [63:0]  read_serial = '0;
  int           plan        [4];
  int           plan_head   = 0;
  int           plan_count  = 0;
  bit           plan_swap   = 1'b0;

  // writes in flight
  int           aw_offset   [WRITE_MAX];
  int           aw_head     = 0;
  int           aw_count    = 0;
  logic [255:0] w_data      [2 * WRITE_MAX];
  bit           w_last      [2 * WRITE_MAX];
  int           w_head      = 0;
  int           w_count     = 0;
  bit           w_odd       = 1'b0;
  int           b_offset    [WRITE_MAX];
  logic [63:0]  b_due       [WRITE_MAX];
  bit           b_error     [WRITE_MAX];
  logic [511:0] b_block     [WRITE_MAX];
  logic [63:0]  b_upper_due [WRITE_MAX];
  bit           b_upper_set [WRITE_MAX];
  bit           b_lower_set [WRITE_MAX];
  int           b_head      = 0;
  int           b_count     = 0;
  bit           b_holding   = 1'b0;
  logic [63:0]  last_aw     = '0;

  // handshake history for the stability checks
  bit           ar_waiting  = 1'b0;
  logic [58:0]  ar_held     = '0;
  bit           aw_waiting  = 1'b0;
  logic [58:0]  aw_held     = '0;
  bit           w_waiting   = 1'b0;
  logic [288:0] w_held      = '0;
  int           r_stall     = 0;
  int           b_stall     = 0;

  initial begin
    error_count = 0;
    axi_arready = 1'b0;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    axi_rvalid  = 1'b0;
    axi_awready = 1'b0;
    axi_wready  = 1'b0;
    axi_bid     = '0;
    axi_bresp   = '0;
    axi_bvalid  = 1'b0;
    for (int i = 0; i < READ_MAX; i++) begin
      read_used[i] = 1'b0;
    end
    for (int i = 0; i < 64; i++) begin
      id_head[i]  = 0;
      id_count[i] = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % (high - low + 1));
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
    $display("BENCH ERROR cycle %0d axi: %s", cycle, message);
  endfunction

  // Block offset of an address inside the window, or -1.
  function automatic int offset_of(input logic [39:0] address);
    logic [39:0] distance;
    distance = address - window_base;
    if (address[5:0] != 6'd0) begin
      return -1;
    end
    if (distance[39:6] >= 34'(window_blocks)) begin
      return -1;
    end
    return int'(distance[39:6]);
  endfunction

  function automatic bit read_pending_at(input int offset);
    for (int i = 0; i < READ_MAX; i++) begin
      if (read_used[i] && read_offset[i] == offset) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit write_pending_at(input int offset);
    for (int i = 0; i < aw_count; i++) begin
      if (aw_offset[(aw_head + i) % WRITE_MAX] == offset) begin
        return 1'b1;
      end
    end
    for (int i = 0; i < b_count; i++) begin
      if (b_offset[(b_head + i) % WRITE_MAX] == offset) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Checks a block the engine writes: ascending entries and zero words past the count.
  function automatic void check_block(input int offset, input logic [511:0] block);
    int count;
    count = int'(block[31:28]);
    for (int w = 2; w <= count; w++) begin
      if (block[32 * w +: 32] <= block[32 * (w - 1) +: 32]) begin
        fail($sformatf("write of block %0d: entries %0d and %0d not ascending", offset, w - 1, w));
      end
    end
    for (int w = count + 1; w < 16; w++) begin
      if (block[32 * w +: 32] != 32'd0) begin
        fail($sformatf("write of block %0d: word %0d past count %0d is %h", offset, w, count, block[32 * w +: 32]));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Window load and compare
  // --------------------------------------------------------------------------

  task automatic load(input string path);
    for (int i = 0; i < WINDOW_MAX; i++) begin
      window[i] = '0;
    end
    $readmemh(path, window);
  endtask

  task automatic compare(input string path, output int mismatches);
    mismatches = 0;
    for (int i = 0; i < WINDOW_MAX; i++) begin
      expected[i] = '0;
    end
    $readmemh(path, expected);
    for (int i = 0; i < window_blocks; i++) begin
      if (window[i] !== expected[i]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 8) begin
          for (int w = 0; w < 16; w++) begin
            if (window[i][32 * w +: 32] !== expected[i][32 * w +: 32]) begin
              fail($sformatf("final window block %0d word %0d is %h, expected %h",
                             i, w, window[i][32 * w +: 32], expected[i][32 * w +: 32]));
            end
          end
        end
      end
    end
    if (mismatches > 8) begin
      fail($sformatf("final window: %0d blocks differ in all", mismatches));
    end
  endtask

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    int           offset;
    int           slot;
    int           chosen;
    int           candidates;
    logic [63:0]  oldest;
    logic [511:0] block;
    bit           accepted_beat;
    bit           accepted_address;
    int           older;
    int           younger;
    int           position;

    if (port_reset) begin
      for (int i = 0; i < READ_MAX; i++) begin
        read_used[i] = 1'b0;
      end
      for (int i = 0; i < 64; i++) begin
        id_head[i]  = 0;
        id_count[i] = 0;
      end
      for (int i = 0; i < WINDOW_MAX; i++) begin
        written[i] = 1'b0;
      end
      beat_entry         = -1;
      plan_count         = 0;
      plan_swap          = 1'b0;
      aw_head            = 0;
      aw_count           = 0;
      w_head             = 0;
      w_count            = 0;
      w_odd              = 1'b0;
      b_head             = 0;
      b_count            = 0;
      b_holding          = 1'b0;
      ar_waiting         = 1'b0;
      aw_waiting         = 1'b0;
      w_waiting          = 1'b0;
      r_stall            = 0;
      b_stall            = 0;
      reads_accepted     = 0;
      writes_done        = 0;
      errors_injected    = 0;
      reads_outstanding  = 0;
      writes_outstanding = 0;
      reads_peak         = 0;
      writes_peak        = 0;
      holds              = 0;
      reads_done         = 0;
      addresses_accepted = 0;
      reads_before_write = 0;
      responses_done     = 0;
      reads_after_write  = 0;
      rewrites           = 0;
      upper_first_writes = 0;
      pairs_older_first  = 0;
      pairs_younger_first = 0;
      single_reads       = 0;
      axi_arready       <= 1'b0;
      axi_rvalid        <= 1'b0;
      axi_rlast         <= 1'b0;
      axi_awready       <= 1'b0;
      axi_wready        <= 1'b0;
      axi_bvalid        <= 1'b0;
    end else begin

      // ---------------------------------------------------------------- AR
      if (ar_waiting && (!axi_arvalid || {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} != ar_held)) begin
        fail("AR: arvalid dropped or payload changed before arready");
      end
      if (axi_arvalid) begin
        if (axi_arlen != 8'd1 || axi_arsize != 3'd5 || axi_arburst != 2'd1) begin
          fail($sformatf("AR: arlen %0d arsize %0d arburst %0d", axi_arlen, axi_arsize, axi_arburst));
        end
      end
      ar_waiting = axi_arvalid && !axi_arready;
      ar_held    = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
      if (axi_arvalid && axi_arready) begin
        last_activity = cycle;
        offset = offset_of(axi_araddr);
        if (offset < 0) begin
          fail($sformatf("AR: address %h outside the window or not block aligned", axi_araddr));
        end else if (write_pending_at(offset)) begin
          fail($sformatf("AR: read of block %0d (address %h) while a write to it is outstanding", offset, axi_araddr));
        end
        if (offset >= 0 && written[offset]) begin
          reads_after_write = reads_after_write + 1;
        end
        slot = -1;
        for (int i = 0; i < READ_MAX; i++) begin
          if (slot < 0 && !read_used[i]) begin
            slot = i;
          end
        end
        if (slot < 0 || id_count[axi_arid] == QUEUE_DEPTH) begin
          fail("AR: more reads outstanding than the memory model holds");
        end else begin
          read_used[slot]   = 1'b1;
          read_id[slot]     = axi_arid;
          read_offset[slot] = offset;
          read_data[slot]   = offset < 0 ? 512'd0 : window[offset];
          read_age[slot]    = read_serial;
          read_beat[slot]   = 1'b0;
          read_error[slot]  = chance(error_percent);
          if (first_read_latency > 0 && reads_outstanding == 0) begin
            read_due[slot] = cycle + 64'(first_read_latency);
          end else begin
            read_due[slot] = cycle + 64'(pick(read_latency_min, read_latency_max));
          end
          read_serial = read_serial + 1;
          id_queue[axi_arid][(id_head[axi_arid] + id_count[axi_arid]) % QUEUE_DEPTH] = slot;
          id_count[axi_arid] = id_count[axi_arid] + 1;
          reads_accepted     = reads_accepted + 1;
          reads_outstanding  = reads_outstanding + 1;
          if (reads_outstanding > reads_peak) begin
            reads_peak = reads_outstanding;
          end
        end
      end
      axi_arready <= chance(ar_ready_percent);

      // ---------------------------------------------------------------- R
      accepted_beat = axi_rvalid && axi_rready;
      if (axi_rvalid && !axi_rready) begin
        r_stall = r_stall + 1;
        if (r_stall == STALL_LIMIT) begin
          fail($sformatf("R: rready low for %0d cycles with rvalid high", STALL_LIMIT));
        end
      end else begin
        r_stall = 0;
      end
      if (accepted_beat) begin
        last_activity = cycle;
        if (axi_rresp != 2'd0) begin
          errors_injected = errors_injected + 1;
        end
        if (read_beat[beat_entry]) begin
          if (reads_done == 0) begin
            first_read_done = cycle;
          end
          reads_done = reads_done + 1;
          id_head[read_id[beat_entry]]  = (id_head[read_id[beat_entry]] + 1) % QUEUE_DEPTH;
          id_count[read_id[beat_entry]] = id_count[read_id[beat_entry]] - 1;
          read_used[beat_entry] = 1'b0;
          reads_outstanding     = reads_outstanding - 1;
          beat_entry            = -1;
        end else begin
          read_beat[beat_entry] = 1'b1;
          if (interleave) begin
            beat_entry = -1;
          end
        end
      end
      if (!axi_rvalid || accepted_beat) begin
        chosen = -1;
        if (chance(r_gap_percent)) begin
          chosen = -1;
        end else if (pair_beats) begin
          // Two reads that are due go out as beat 0, beat 0, beat 1, beat 1, the older ID first
          // and the younger first in turn. A read left alone goes out after pair_wait cycles.
          if (plan_count == 0) begin
            older   = -1;
            younger = -1;
            for (int id = 0; id < 64; id++) begin
              if (id_count[id] > 0) begin
                slot = id_queue[id][id_head[id]];
                if (read_due[slot] <= cycle) begin
                  if (older < 0 || read_age[slot] < read_age[older]) begin
                    younger = older;
                    older   = slot;
                  end else if (younger < 0 || read_age[slot] < read_age[younger]) begin
                    younger = slot;
                  end
                end
              end
            end
            if (younger >= 0) begin
              if (plan_swap) begin
                plan = '{younger, older, younger, older};
                pairs_younger_first = pairs_younger_first + 1;
              end else begin
                plan = '{older, younger, older, younger};
                pairs_older_first = pairs_older_first + 1;
              end
              plan_swap  = !plan_swap;
              plan_head  = 0;
              plan_count = 4;
            end else if (older >= 0 && read_due[older] + 64'(pair_wait) <= cycle) begin
              plan         = '{older, older, -1, -1};
              plan_head    = 0;
              plan_count   = 2;
              single_reads = single_reads + 1;
            end
          end
          if (plan_count > 0) begin
            chosen     = plan[plan_head];
            plan_head  = plan_head + 1;
            plan_count = plan_count - 1;
          end
        end else if (beat_entry >= 0 && !interleave) begin
          chosen = beat_entry;
        end else begin
          candidates = 0;
          oldest = '1;
          for (int id = 0; id < 64; id++) begin
            if (id_count[id] > 0) begin
              slot = id_queue[id][id_head[id]];
              if (read_due[slot] <= cycle) begin
                candidates = candidates + 1;
                if (reorder) begin
                  if (next_random() % candidates == 0) begin
                    chosen = slot;
                  end
                end else if (read_age[slot] < oldest) begin
                  oldest = read_age[slot];
                  chosen = slot;
                end
              end
            end
          end
        end
        if (chosen >= 0) begin
          beat_entry  = chosen;
          axi_rvalid <= 1'b1;
          axi_rid    <= read_id[chosen];
          axi_rdata  <= read_beat[chosen] ? read_data[chosen][511:256] : read_data[chosen][255:0];
          axi_rlast  <= read_beat[chosen];
          axi_rresp  <= (read_beat[chosen] && read_error[chosen]) ? 2'd2 : 2'd0;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast  <= 1'b0;
        end
      end

      // ---------------------------------------------------------------- AW
      if (aw_waiting && (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} != aw_held)) begin
        fail("AW: awvalid dropped or payload changed before awready");
      end
      if (axi_awvalid) begin
        if (axi_awid != 6'd0 || axi_awlen != 8'd1 || axi_awsize != 3'd5 || axi_awburst != 2'd1) begin
          fail($sformatf("AW: awid %0d awlen %0d awsize %0d awburst %0d", axi_awid, axi_awlen, axi_awsize, axi_awburst));
        end
      end
      aw_waiting = axi_awvalid && !axi_awready;
      aw_held    = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
      accepted_address = axi_awvalid && axi_awready;
      if (accepted_address) begin
        last_activity = cycle;
        last_aw       = cycle;
        if (addresses_accepted == 0) begin
          first_address      = cycle;
          reads_before_write = reads_accepted;
        end
        addresses_accepted = addresses_accepted + 1;
        if (b_hold_quiet > 0 && !b_holding && writes_outstanding == 0) begin
          b_holding = 1'b1;
          holds     = holds + 1;
        end
        offset = offset_of(axi_awaddr);
        if (offset < 0) begin
          fail($sformatf("AW: address %h outside the window or not block aligned", axi_awaddr));
        end else if (read_pending_at(offset)) begin
          fail($sformatf("AW: write of block %0d (address %h) while a read of it is outstanding", offset, axi_awaddr));
        end
        if (aw_count == WRITE_MAX) begin
          fail("AW: more writes outstanding than the memory model holds");
        end else begin
          aw_offset[(aw_head + aw_count) % WRITE_MAX] = offset;
          aw_count           = aw_count + 1;
          writes_outstanding = writes_outstanding + 1;
        end
      end
      axi_awready <= chance(aw_ready_percent);

      // ---------------------------------------------------------------- W
      if (w_waiting && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_held)) begin
        fail("W: wvalid dropped or payload changed before wready");
      end
      if (axi_wvalid && axi_wstrb != 32'hFFFF_FFFF) begin
        fail($sformatf("W: wstrb %h", axi_wstrb));
      end
      w_waiting = axi_wvalid && !axi_wready;
      w_held    = {axi_wdata, axi_wstrb, axi_wlast};
      if (axi_wvalid && axi_wready) begin
        last_activity = cycle;
        if (axi_wlast != w_odd) begin
          fail($sformatf("W: wlast %0d on beat %0d", axi_wlast, w_odd));
        end
        if (w_count == 2 * WRITE_MAX) begin
          fail("W: more write beats than the memory model holds");
        end else begin
          w_data[(w_head + w_count) % (2 * WRITE_MAX)] = axi_wdata;
          w_last[(w_head + w_count) % (2 * WRITE_MAX)] = axi_wlast;
          w_count = w_count + 1;
        end
        w_odd = !w_odd;
      end
      axi_wready <= chance(w_ready_percent);

      // a complete write: address and both beats
      if (aw_count > 0 && w_count >= 2) begin
        offset = aw_offset[aw_head];
        block  = {w_data[(w_head + 1) % (2 * WRITE_MAX)], w_data[w_head]};
        aw_head  = (aw_head + 1) % WRITE_MAX;
        aw_count = aw_count - 1;
        w_head   = (w_head + 2) % (2 * WRITE_MAX);
        w_count  = w_count - 2;
        if (offset >= 0) begin
          check_block(offset, block);
          if (written[offset]) begin
            rewrites = rewrites + 1;
          end
          written[offset] = 1'b1;
          if (!apply_at_response) begin
            window[offset] = block;
          end
        end
        writes_done = writes_done + 1;
        if (b_count == WRITE_MAX) begin
          fail("B: more responses owed than the memory model holds");
        end else begin
          position = (b_head + b_count) % WRITE_MAX;
          b_offset[position]    = offset;
          b_due[position]       = cycle + 64'(pick(b_latency_min, b_latency_max));
          b_error[position]     = chance(error_percent);
          b_block[position]     = block;
          b_upper_due[position] = upper_first ? cycle + (b_due[position] - cycle) / 2 : b_due[position];
          b_upper_set[position] = !apply_at_response || offset < 0;
          b_lower_set[position] = !apply_at_response || offset < 0;
          b_count = b_count + 1;
        end
      end

      // A deferred write takes effect at its response, and with upper_first beat 1 takes effect
      // halfway there while beat 0 still holds the old data.
      if (apply_at_response) begin
        for (int i = 0; i < b_count; i++) begin
          position = (b_head + i) % WRITE_MAX;
          if (!b_upper_set[position] && b_upper_due[position] <= cycle) begin
            window[b_offset[position]][511:256] = b_block[position][511:256];
            b_upper_set[position] = 1'b1;
            if (!b_lower_set[position] && b_due[position] > cycle) begin
              upper_first_writes = upper_first_writes + 1;
            end
          end
          if (!b_lower_set[position] && b_due[position] <= cycle) begin
            window[b_offset[position]][255:0] = b_block[position][255:0];
            b_lower_set[position] = 1'b1;
          end
        end
      end

      // ---------------------------------------------------------------- B
      // A hold starts at the first AW after every write has its response and withholds new
      // responses until no AW has been accepted for b_hold_quiet cycles, so the engine runs
      // into its limit of outstanding writes whenever it has that many blocks to write.
      if (b_holding && cycle - last_aw >= 64'(b_hold_quiet)) begin
        b_holding = 1'b0;
      end
      if (axi_bvalid && !axi_bready) begin
        b_stall = b_stall + 1;
        if (b_stall == STALL_LIMIT) begin
          fail($sformatf("B: bready low for %0d cycles with bvalid high", STALL_LIMIT));
        end
      end else begin
        b_stall = 0;
      end
      if (axi_bvalid && axi_bready) begin
        last_activity = cycle;
        if (axi_bresp != 2'd0) begin
          errors_injected = errors_injected + 1;
        end
        if (!b_upper_set[b_head] || !b_lower_set[b_head]) begin
          fail($sformatf("B: response for block %0d before its write took effect", b_offset[b_head]));
        end
        if (responses_done == 0) begin
          first_response = cycle;
        end
        responses_done     = responses_done + 1;
        b_head             = (b_head + 1) % WRITE_MAX;
        b_count            = b_count - 1;
        writes_outstanding = writes_outstanding - 1;
      end

      // A write waits for its response from its AW handshake to its B handshake. A response
      // taken at the same edge as an AW handshake ends its write before the count is checked.
      if (writes_outstanding > writes_peak) begin
        writes_peak = writes_outstanding;
      end
      if (accepted_address && writes_outstanding > WRITE_LIMIT) begin
        fail($sformatf("AW: %0d writes wait for their responses, more than %0d", writes_outstanding, WRITE_LIMIT));
      end
      if (!axi_bvalid || axi_bready) begin
        if (b_count > 0 && !b_holding && b_due[b_head] <= cycle && !chance(b_gap_percent)) begin
          axi_bvalid <= 1'b1;
          axi_bid    <= 6'd0;
          axi_bresp  <= b_error[b_head] ? 2'd2 : 2'd0;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
