// ----------------------------------------------------------------------------
// block_path_tb.v: unit testbench of the block path
// ----------------------------------------------------------------------------

module block_path_tb;

  // ---------------------------------------------------------------- settings
  localparam integer HOME_BLOCKS = 4096;
  localparam integer POOL_BLOCKS = 4096;
  localparam integer BLOCKS      = HOME_BLOCKS + POOL_BLOCKS;
  localparam integer MAX_RECORDS = 12000;
  localparam integer MAX_BATCHES = 16;
  localparam integer MAX_PUSHES  = 4096;

  localparam [39:0] EDGE_BASE = 40'h12_3400_0000;
  localparam [39:0] POOL_BASE = 40'hff_ffff_c000;

  reg clk;
  reg rst;
  integer cycle;
  integer perf;
  integer stress;
  integer corrupt;
  integer errors;
  integer passed;
  integer failed;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // ---------------------------------------------------------------- design
  reg          cnl_valid;
  wire         cnl_ready;
  reg          cnl_token;
  reg  [23:0]  cnl_src;
  reg  [31:0]  cnl_dst;
  reg          cnl_op;
  reg          fl_push_valid;
  wire         fl_push_ready;
  reg  [27:0]  fl_push_index;
  wire         credit;
  reg          bd_valid;
  wire         bd_ready;
  reg  [10:0]  bd_count;
  reg          bd_cut;
  wire         idle;
  wire [5:0]   axi_arid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_arvalid;
  reg          axi_arready;
  reg  [5:0]   axi_rid;
  reg  [255:0] axi_rdata;
  reg  [1:0]   axi_rresp;
  reg          axi_rlast;
  reg          axi_rvalid;
  wire         axi_rready;
  wire [5:0]   axi_awid;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire         axi_awvalid;
  reg          axi_awready;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_wvalid;
  reg          axi_wready;
  reg  [5:0]   axi_bid;
  reg  [1:0]   axi_bresp;
  reg          axi_bvalid;
  wire         axi_bready;
  wire         sts_valid;
  reg          sts_ready;
  wire [63:0]  sts_data;
  wire         rdlo_ce;
  wire         rdlo_we;
  wire [5:0]   rdlo_addr;
  wire [255:0] rdlo_wdata;
  reg  [255:0] rdlo_rdata;
  wire         rdhi_ce;
  wire         rdhi_we;
  wire [5:0]   rdhi_addr;
  wire [255:0] rdhi_wdata;
  reg  [255:0] rdhi_rdata;
  wire         wrlo_ce;
  wire         wrlo_we;
  wire [5:0]   wrlo_addr;
  wire [255:0] wrlo_wdata;
  reg  [255:0] wrlo_rdata;
  wire         wrhi_ce;
  wire         wrhi_we;
  wire [5:0]   wrhi_addr;
  wire [255:0] wrhi_wdata;
  reg  [255:0] wrhi_rdata;
  wire         fl_ce;
  wire         fl_we;
  wire [7:0]   fl_addr;
  wire [31:0]  fl_wdata;
  reg  [31:0]  fl_rdata;
  wire [31:0]  cnt_blocks_read;
  wire [31:0]  cnt_blocks_written;
  wire [31:0]  cnt_splits;
  wire [31:0]  cnt_batches;
  wire [31:0]  cnt_chain_reads;
  wire [15:0]  cnt_axi_errors;
  wire [8:0]   free_count;

  rapla_block_path u_dut (
    .clk                (clk),
    .rst                (rst),
    .cnl_valid          (cnl_valid),
    .cnl_ready          (cnl_ready),
    .cnl_token          (cnl_token),
    .cnl_src            (cnl_src),
    .cnl_dst            (cnl_dst),
    .cnl_op             (cnl_op),
    .fl_push_valid      (fl_push_valid),
    .fl_push_ready      (fl_push_ready),
    .fl_push_index      (fl_push_index),
    .credit             (credit),
    .bd_valid           (bd_valid),
    .bd_ready           (bd_ready),
    .bd_count           (bd_count),
    .bd_cut             (bd_cut),
    .cfg_edge_base      (EDGE_BASE[39:6]),
    .cfg_pool_base      (POOL_BASE[39:6]),
    .idle               (idle),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .sts_valid          (sts_valid),
    .sts_ready          (sts_ready),
    .sts_data           (sts_data),
    .rdlo_ce            (rdlo_ce),
    .rdlo_we            (rdlo_we),
    .rdlo_addr          (rdlo_addr),
    .rdlo_wdata         (rdlo_wdata),
    .rdlo_rdata         (rdlo_rdata),
    .rdhi_ce            (rdhi_ce),
    .rdhi_we            (rdhi_we),
    .rdhi_addr          (rdhi_addr),
    .rdhi_wdata         (rdhi_wdata),
    .rdhi_rdata         (rdhi_rdata),
    .wrlo_ce            (wrlo_ce),
    .wrlo_we            (wrlo_we),
    .wrlo_addr          (wrlo_addr),
    .wrlo_wdata         (wrlo_wdata),
    .wrlo_rdata         (wrlo_rdata),
    .wrhi_ce            (wrhi_ce),
    .wrhi_we            (wrhi_we),
    .wrhi_addr          (wrhi_addr),
    .wrhi_wdata         (wrhi_wdata),
    .wrhi_rdata         (wrhi_rdata),
    .fl_ce              (fl_ce),
    .fl_we              (fl_we),
    .fl_addr            (fl_addr),
    .fl_wdata           (fl_wdata),
    .fl_rdata           (fl_rdata),
    .cnt_blocks_read    (cnt_blocks_read),
    .cnt_blocks_written (cnt_blocks_written),
    .cnt_splits         (cnt_splits),
    .cnt_batches        (cnt_batches),
    .cnt_chain_reads    (cnt_chain_reads),
    .cnt_axi_errors     (cnt_axi_errors),
    .free_count         (free_count)
  );

  // ---------------------------------------------------------------- staging and free list macros
  // Read data is valid the cycle after ce and is scrambled in every other
  // cycle, so any use of stale read data shows up.
  reg [255:0] rdlo_mem [0:63];
  reg [255:0] rdhi_mem [0:63];
  reg [255:0] wrlo_mem [0:63];
  reg [255:0] wrhi_mem [0:63];
  reg [31:0]  fl_mem   [0:255];

  function [255:0] noise;
    input integer dummy;
    begin
      noise = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endfunction

  always @(posedge clk) begin
    rdlo_rdata <= rdlo_ce ? rdlo_mem[rdlo_addr] : noise(0);
    rdhi_rdata <= rdhi_ce ? rdhi_mem[rdhi_addr] : noise(0);
    wrlo_rdata <= wrlo_ce ? wrlo_mem[wrlo_addr] : noise(0);
    wrhi_rdata <= wrhi_ce ? wrhi_mem[wrhi_addr] : noise(0);
    fl_rdata   <= fl_ce ? fl_mem[fl_addr] : $urandom;
    if (rdlo_ce & rdlo_we) begin
      rdlo_mem[rdlo_addr] <= rdlo_wdata;
    end
    if (rdhi_ce & rdhi_we) begin
      rdhi_mem[rdhi_addr] <= rdhi_wdata;
    end
    if (wrlo_ce & wrlo_we) begin
      wrlo_mem[wrlo_addr] <= wrlo_wdata;
    end
    if (wrhi_ce & wrhi_we) begin
      wrhi_mem[wrhi_addr] <= wrhi_wdata;
    end
    if (fl_ce & fl_we) begin
      fl_mem[fl_addr] <= fl_wdata;
    end
  end

  // ---------------------------------------------------------------- memory image
  reg [511:0] mem      [0:BLOCKS-1];
  reg [511:0] expected   [0:BLOCKS-1];
  integer     unanswered [0:BLOCKS-1];
  reg [511:0] build;
  integer     build_count;

  function integer home;
    input integer v;
    begin
      home = v;
    end
  endfunction

  function integer pool;
    input integer p;
    begin
      pool = HOME_BLOCKS + p;
    end
  endfunction

  // Block index of a byte address, or -1 outside both regions
  function integer decode;
    input [39:0] address;
    reg   [39:0] offset;
    begin
      decode = -1;
      offset = address - EDGE_BASE;
      if (offset < HOME_BLOCKS * 64) begin
        decode = offset[31:6];
      end else begin
        offset = address - POOL_BASE;
        if (offset < POOL_BLOCKS * 64) begin
          decode = HOME_BLOCKS + offset[31:6];
        end
      end
    end
  endfunction

  task block_begin;
    input [27:0] link;
    begin
      build       = 512'd0;
      build[27:0] = link;
      build_count = 0;
    end
  endtask

  task block_add;
    input [31:0] value;
    begin
      build_count = build_count + 1;
      build[32*build_count +: 32] = value;
      build[31:28] = build_count;
    end
  endtask

  task block_run;
    input [31:0] first;
    input [31:0] step;
    input integer number;
    integer n;
    begin
      for (n = 0; n < number; n = n + 1) begin
        block_add(first + step * n);
      end
    end
  endtask

  task store_initial;
    input integer index;
    begin
      mem[index]    = build;
      expected[index] = build;
    end
  endtask

  task store_expect;
    input integer index;
    begin
      expected[index] = build;
    end
  endtask

  // ---------------------------------------------------------------- stimulus tables
  reg  [57:0] record   [0:MAX_RECORDS-1];
  integer     record_time [0:MAX_RECORDS-1];
  integer     records;
  reg  [11:0] desc     [0:MAX_BATCHES-1];
  integer     descs;
  reg  [27:0] push     [0:MAX_PUSHES-1];
  integer     push_time [0:MAX_PUSHES-1];
  integer     pushes;
  reg  [63:0] sts_expect [0:MAX_BATCHES-1];
  reg  [63:0] sts_seen   [0:MAX_BATCHES-1];
  integer     sts_count;
  integer     batches;
  integer     batch_first [0:MAX_BATCHES-1];
  integer     batch_token [0:MAX_BATCHES-1];
  integer     stall_cycles [0:MAX_BATCHES-1];

  task add_update;
    input [23:0] src;
    input [31:0] dst;
    input        op;
    begin
      record[records]      = {1'b0, src, dst, op};
      record_time[records] = 0;
      records              = records + 1;
    end
  endtask

  task add_token;
    begin
      record[records]      = {1'b1, 24'd0, 32'd0, 1'b0};
      record_time[records] = 0;
      batch_token[batches] = records;
      records              = records + 1;
      batches              = batches + 1;
      batch_first[batches] = records;
    end
  endtask

  task add_desc;
    input [10:0] count;
    input        cut;
    begin
      desc[descs] = {cut, count};
      descs       = descs + 1;
    end
  endtask

  task add_push;
    input [27:0] index;
    input integer at;
    begin
      push[pushes]      = index;
      push_time[pushes] = at;
      pushes            = pushes + 1;
    end
  endtask

  function [63:0] summary;
    input        cut;
    input [10:0] count;
    input [10:0] inserts;
    input [10:0] deletes;
    input [10:0] noops;
    input [10:0] splits;
    input [7:0]  number;
    begin
      summary = {cut, count, inserts, deletes, noops, splits, number};
    end
  endfunction

  // ---------------------------------------------------------------- stream drivers
  integer record_next;
  integer desc_next;
  integer push_next;
  integer push_credit;
  integer hold;

  always @(posedge clk) begin
    if (rst) begin
      cnl_valid   <= 1'b0;
      record_next <= 0;
    end else if (~cnl_valid | cnl_ready) begin
      hold = ((perf == 0) || (stress != 0)) && (($urandom % 4) == 0);
      if ((record_next < records) && (cycle >= record_time[record_next]) && !hold) begin
        cnl_valid   <= 1'b1;
        cnl_token   <= record[record_next][57];
        cnl_src     <= record[record_next][56:33];
        cnl_dst     <= record[record_next][32:1];
        cnl_op      <= record[record_next][0];
        record_next <= record_next + 1;
      end else begin
        cnl_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bd_valid  <= 1'b0;
      desc_next <= 0;
    end else if (~bd_valid | bd_ready) begin
      if (desc_next < descs) begin
        bd_valid  <= 1'b1;
        bd_count  <= desc[desc_next][10:0];
        bd_cut    <= desc[desc_next][11];
        desc_next <= desc_next + 1;
      end else begin
        bd_valid <= 1'b0;
      end
    end
  end

  // In the throughput run every credit releases one more pointer.
  integer late_base;

  always @(posedge clk) begin
    if (rst) begin
      late_base <= 1000000;
    end else if ((sts_count == 3) && (late_base == 1000000)) begin
      late_base <= cycle;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fl_push_valid <= 1'b0;
      push_next     <= 0;
      push_credit   <= 0;
    end else begin
      if (credit) begin
        push_credit = push_credit + 1;
      end
      if (~fl_push_valid | fl_push_ready) begin
        if ((push_next < pushes)
            && ((push_time[push_next] >= 0) ? (cycle >= push_time[push_next]) : (cycle >= late_base - push_time[push_next]))
            && ((perf == 0) || (push_next < 256 + push_credit))) begin
          fl_push_valid <= 1'b1;
          fl_push_index <= push[push_next];
          push_next     <= push_next + 1;
        end else begin
          fl_push_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      sts_ready <= 1'b0;
      sts_count <= 0;
    end else begin
      sts_ready <= ((perf != 0) && (stress == 0)) || (($urandom % 3) != 0);
      if (sts_valid & sts_ready) begin
        sts_seen[sts_count] <= sts_data;
        sts_count           <= sts_count + 1;
      end
    end
  end

  // ---------------------------------------------------------------- throughput count
  integer batch_now;

  always @(posedge clk) begin
    if (rst) begin
      batch_now <= 0;
    end else if (cnl_valid) begin
      if (~cnl_ready) begin
        stall_cycles[batch_now] <= stall_cycles[batch_now] + 1;
      end else if (cnl_token) begin
        batch_now <= batch_now + 1;
      end
    end
  end

  // ---------------------------------------------------------------- AXI memory
  // Reads: any outstanding ID whose latency has run out may send its next
  // beat, so beats of different IDs interleave and blocks return out of order.
  // The throughput run answers in request order after exactly 100 cycles.
  integer     read_busy  [0:63];
  integer     read_due   [0:63];
  integer     read_order [0:63];
  integer     read_block [0:63];
  reg         read_beat  [0:63];
  reg [511:0] read_data  [0:63];
  integer     read_serial;
  integer     r_id;
  integer     pick;
  integer     best;
  integer     id;
  integer     ab;
  integer     latency_low;
  integer     latency_span;
  integer     ready_percent;
  integer     beats_sent;
  integer     errors_injected;

  always @(posedge clk) begin
    if (rst) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      read_serial = 0;
      beats_sent  = 0;
      for (id = 0; id < 64; id = id + 1) begin
        read_busy[id] = 0;
      end
    end else begin
      if (axi_arvalid & axi_arready) begin
        ab = decode(axi_araddr);
        if ((axi_arlen != 8'd1) || (axi_arsize != 3'd5) || (axi_arburst != 2'd1)) begin
          $display("ERROR cycle %0d: read burst fields %h %h %h", cycle, axi_arlen, axi_arsize, axi_arburst);
          errors = errors + 1;
        end
        if (ab < 0) begin
          $display("ERROR cycle %0d: read address %h outside both regions", cycle, axi_araddr);
          errors = errors + 1;
          ab = 0;
        end
        if (read_busy[axi_arid] != 0) begin
          $display("ERROR cycle %0d: read ID %0d reused while outstanding", cycle, axi_arid);
          errors = errors + 1;
        end
        if (unanswered[ab] != 0) begin
          $display("ERROR cycle %0d: read of block %0d with a write not yet answered", cycle, ab);
          errors = errors + 1;
        end
        read_busy[axi_arid]  = 1;
        read_due[axi_arid]   = cycle + latency_low + ((latency_span > 0) ? ($urandom % latency_span) : 0);
        read_order[axi_arid] = read_serial;
        read_block[axi_arid] = ab;
        read_beat[axi_arid]  = 1'b0;
        read_data[axi_arid]  = mem[ab];
        read_serial          = read_serial + 1;
      end
      axi_arready <= ($urandom % 100) < ready_percent;

      if (axi_rvalid & axi_rready) begin
        if (axi_rlast) begin
          read_busy[r_id] = 0;
        end else begin
          read_beat[r_id] = 1'b1;
        end
      end
      if (~axi_rvalid | axi_rready) begin
        pick = -1;
        best = 0;
        for (id = 0; id < 64; id = id + 1) begin
          if ((read_busy[id] != 0) && (perf != 0) && ((pick < 0) || (read_order[id] < best))) begin
            pick = id;
            best = read_order[id];
          end
        end
        if ((perf != 0) && (pick >= 0) && (read_due[pick] > cycle)) begin
          pick = -1;
        end
        if ((perf == 0) || (stress != 0)) begin
          pick = -1;
          for (id = 0; id < 64; id = id + 1) begin
            if ((read_busy[id] != 0) && (read_due[id] <= cycle) && ((pick < 0) || (($urandom % 3) == 0))) begin
              pick = id;
            end
          end
          if (($urandom % 100) >= ready_percent) begin
            pick = -1;
          end
        end
        if (pick >= 0) begin
          r_id = pick;
          axi_rvalid <= 1'b1;
          axi_rid    <= pick;
          axi_rlast  <= read_beat[pick];
          beats_sent = beats_sent + 1;
          if ((perf == 0) && ((beats_sent % 7) == 0)) begin
            axi_rresp       <= 2'd2;
            errors_injected = errors_injected + 1;
          end else begin
            axi_rresp <= 2'd0;
          end
          axi_rdata  <= read_beat[pick] ? read_data[pick][511:256] : read_data[pick][255:0];
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // Writes: addresses and data pair up in order, the block is written, and
  // responses return in order after a latency.
  integer     aw_block [0:255];
  integer     aw_head;
  integer     aw_tail;
  reg [511:0] w_block  [0:255];
  integer     w_head;
  integer     w_tail;
  reg [255:0] w_first;
  reg         w_second;
  integer     b_block  [0:255];
  integer     b_due    [0:255];
  integer     b_head;
  integer     b_tail;
  integer     b_last_due;
  integer     b_now;
  integer     writes_done;
  integer     wb;

  always @(posedge clk) begin
    if (rst) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      aw_head     = 0;
      aw_tail     = 0;
      w_head      = 0;
      w_tail      = 0;
      w_second    = 1'b0;
      b_head      = 0;
      b_tail      = 0;
      b_last_due  = 0;
      writes_done = 0;
    end else begin
      if (axi_awvalid & axi_awready) begin
        wb = decode(axi_awaddr);
        if ((axi_awlen != 8'd1) || (axi_awsize != 3'd5) || (axi_awburst != 2'd1) || (axi_awid != 6'd0)) begin
          $display("ERROR cycle %0d: write burst fields", cycle);
          errors = errors + 1;
        end
        if (wb < 0) begin
          $display("ERROR cycle %0d: write address %h outside both regions", cycle, axi_awaddr);
          errors = errors + 1;
          wb = 0;
        end
        unanswered[wb]    = unanswered[wb] + 1;
        aw_block[aw_tail] = wb;
        aw_tail           = (aw_tail + 1) % 256;
      end
      if (axi_wvalid & axi_wready) begin
        if (axi_wstrb != 32'hffff_ffff) begin
          $display("ERROR cycle %0d: partial write strobe", cycle);
          errors = errors + 1;
        end
        if (axi_wlast != w_second) begin
          $display("ERROR cycle %0d: wlast on beat %0d", cycle, w_second);
          errors = errors + 1;
        end
        if (w_second) begin
          w_block[w_tail] = {axi_wdata, w_first};
          w_tail          = (w_tail + 1) % 256;
        end else begin
          w_first = axi_wdata;
        end
        w_second = ~w_second;
      end
      if ((aw_head != aw_tail) && (w_head != w_tail)) begin
        mem[aw_block[aw_head]] = w_block[w_head];
        b_block[b_tail]        = aw_block[aw_head];
        b_due[b_tail]          = cycle + latency_low + ((latency_span > 0) ? ($urandom % latency_span) : 0);
        if (b_due[b_tail] < b_last_due) begin
          b_due[b_tail] = b_last_due;
        end
        b_last_due  = b_due[b_tail];
        b_tail      = (b_tail + 1) % 256;
        aw_head     = (aw_head + 1) % 256;
        w_head      = (w_head + 1) % 256;
        writes_done = writes_done + 1;
      end
      axi_awready <= ($urandom % 100) < ready_percent;
      axi_wready  <= ($urandom % 100) < ready_percent;

      if (axi_bvalid & axi_bready) begin
        unanswered[b_now] = unanswered[b_now] - 1;
      end
      if (~axi_bvalid | axi_bready) begin
        if ((b_head != b_tail) && (b_due[b_head] <= cycle) && (($urandom % 100) < ready_percent)) begin
          b_now = b_block[b_head];
          b_head = (b_head + 1) % 256;
          axi_bvalid <= 1'b1;
          axi_bid    <= 6'd0;
          if ((perf == 0) && ((b_head % 5) == 0)) begin
            axi_bresp       <= 2'd2;
            errors_injected = errors_injected + 1;
          end else begin
            axi_bresp <= 2'd0;
          end
        end else begin
          axi_bvalid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- handshake rules
  // A valid output stays up with the same payload until it is taken, and
  // every valid and ready output is low in reset.
  reg         ar_held;
  reg  [45:0] ar_last;
  reg         aw_held;
  reg  [39:0] aw_last;
  reg         w_held;
  reg  [256:0] w_last;
  reg         sts_held;
  reg  [63:0] sts_last;

  always @(posedge clk) begin
    if (rst) begin
      ar_held  <= 1'b0;
      aw_held  <= 1'b0;
      w_held   <= 1'b0;
      sts_held <= 1'b0;
    end else begin
      if (ar_held && (!axi_arvalid || ({axi_arid, axi_araddr} != ar_last))) begin
        $display("ERROR cycle %0d: AR changed before it was taken", cycle);
        errors = errors + 1;
      end
      if (aw_held && (!axi_awvalid || (axi_awaddr != aw_last))) begin
        $display("ERROR cycle %0d: AW changed before it was taken", cycle);
        errors = errors + 1;
      end
      if (w_held && (!axi_wvalid || ({axi_wlast, axi_wdata} != w_last))) begin
        $display("ERROR cycle %0d: W changed before it was taken", cycle);
        errors = errors + 1;
      end
      if (sts_held && (!sts_valid || (sts_data != sts_last))) begin
        $display("ERROR cycle %0d: summary changed before it was taken", cycle);
        errors = errors + 1;
      end
      ar_held  <= axi_arvalid & ~axi_arready;
      ar_last  <= {axi_arid, axi_araddr};
      aw_held  <= axi_awvalid & ~axi_awready;
      aw_last  <= axi_awaddr;
      w_held   <= axi_wvalid & ~axi_wready;
      w_last   <= {axi_wlast, axi_wdata};
      sts_held <= sts_valid & ~sts_ready;
      sts_last <= sts_data;
    end
  end

  integer reset_cycles;

  always @(posedge clk) begin
    reset_cycles <= rst ? reset_cycles + 1 : 0;
    if (rst && (reset_cycles > 1) && (cnl_ready | fl_push_ready | bd_ready | sts_valid | axi_arvalid
                               | axi_rready | axi_awvalid | axi_wvalid | axi_bready)) begin
      $display("ERROR: a valid or ready output is high in reset");
      errors = errors + 1;
    end
  end

  // ---------------------------------------------------------------- summary timing
  // A summary may appear only once every block queued before its token has
  // its write response.
  integer enq_total;
  integer b_total;
  integer token_seen;
  integer queued_at_token [0:MAX_BATCHES-1];
  reg     sts_valid_last;

  always @(posedge clk) begin
    if (rst) begin
      enq_total      <= 0;
      b_total        <= 0;
      token_seen     <= 0;
      sts_valid_last <= 1'b0;
    end else begin
      enq_total      <= enq_total + u_dut.enq_valid;
      b_total        <= b_total + (axi_bvalid & axi_bready);
      sts_valid_last <= sts_valid & ~sts_ready;
      if (u_dut.token_pass) begin
        queued_at_token[token_seen] <= enq_total + u_dut.enq_valid;
        token_seen                  <= token_seen + 1;
      end
      if (sts_valid && !sts_valid_last && (b_total < queued_at_token[sts_count])) begin
        $display("ERROR cycle %0d: summary %0d before its writes were answered", cycle, sts_count);
        errors = errors + 1;
      end
    end
  end

  // ---------------------------------------------------------------- internal monitors
  integer in_use_peak;
  integer split_waits;
  integer credits_seen;
  integer free_peak;

  always @(posedge clk) begin
    if (rst) begin
      in_use_peak  <= 0;
      split_waits  <= 0;
      credits_seen <= 0;
      free_peak    <= 0;
    end else begin
      credits_seen <= credits_seen + credit;
      if ({23'd0, free_count} > free_peak) begin
        free_peak <= {23'd0, free_count};
      end
      if ({25'd0, u_dut.u_stage.in_use} > in_use_peak) begin
        in_use_peak <= {25'd0, u_dut.u_stage.in_use};
      end
      if (u_dut.u_merge.split_phase & ~u_dut.fl_pop_valid) begin
        split_waits <= split_waits + 1;
      end
    end
  end

  // ---------------------------------------------------------------- functional cases
  // Worked by hand from the batch semantics. Pointers 500 to 508 are taken
  // in order by the splits of v1, v3 (batch 0), v8, v8, v9 (batch 1), and
  // v12, v12, v13, v14 (batch 3). Pointers 505 to 508 arrive after the third
  // summary, so the first split of batch 3 waits on an empty free list.
  integer v;
  integer n;
  integer b;

  task setup_cases;
    begin
      // v1: full home block, split with the key in the lower half
      block_begin(0);   block_run(10, 10, 15);                store_initial(home(1));
      // v2: chain of three blocks
      block_begin(700); block_add(5); block_add(6); block_add(7); store_initial(home(2));
      block_begin(701); block_add(100); block_add(200);         store_initial(pool(700));
      block_begin(0);   block_add(300); block_add(400);         store_initial(pool(701));
      // v3 (20 updates), v10, v11, v12: empty home blocks
      // v4: deletes empty the block
      block_begin(0);   block_add(40); block_add(41);           store_initial(home(4));
      // v5: empty home block stays in its chain
      block_begin(702); block_add(10);                          store_initial(home(5));
      block_begin(0);   block_add(20); block_add(30);           store_initial(pool(702));
      // v6: no-op insert and delete, block not written
      block_begin(0);   block_add(1); block_add(2); block_add(3); store_initial(home(6));
      // v7: words above the count are not zero in memory
      block_begin(0);   block_add(3); block_add(9);
      build[32*5 +: 32]  = 32'hdead_beef;
      build[32*15 +: 32] = 32'h1234_5678;
      store_initial(home(7));
      // v8, v9, v13, v14: full home blocks
      block_begin(0);   block_run(100, 100, 15);              store_initial(home(8));
      block_begin(0);   block_run(10, 10, 15);                store_initial(home(9));
      block_begin(0);   block_run(10, 10, 15);                store_initial(home(13));
      block_begin(0);   block_run(10, 10, 15);                store_initial(home(14));

      // batch 0
      add_desc(11'd40, 1'b0);
      add_update(1, 55, 1);
      add_update(1, 65, 1);
      add_update(1, 90, 0);
      add_update(1, 200, 1);
      add_update(2, 6, 0);
      add_update(2, 150, 1);
      add_update(2, 350, 1);
      add_update(2, 500, 1);
      for (n = 0; n < 20; n = n + 1) begin
        add_update(3, 1000 + n, 1);
      end
      add_update(4, 40, 0);
      add_update(4, 41, 0);
      add_update(5, 10, 0);
      add_update(5, 15, 1);
      add_update(6, 2, 1);
      add_update(6, 5, 0);
      add_update(7, 5, 1);
      add_token;
      sts_expect[0] = summary(1'b0, 11'd40, 11'd28, 11'd5, 11'd2, 11'd2, 8'd0);

      // batch 1: reads back blocks written by batch 0, v7 last of all
      add_desc(11'd15, 1'b0);
      add_update(1, 75, 1);
      add_update(3, 1007, 0);
      add_update(3, 1020, 1);
      add_update(7, 7, 1);
      add_update(8, 150, 1);
      for (n = 0; n < 7; n = n + 1) begin
        add_update(8, 210 + 10 * n, 1);
      end
      add_update(8, 280, 1);
      add_update(8, 1600, 1);
      add_update(9, 15, 1);
      add_token;
      sts_expect[1] = summary(1'b0, 11'd15, 11'd14, 11'd1, 11'd0, 11'd3, 8'd1);

      // batch 2: every record cancelled, token only
      add_desc(11'd3, 1'b0);
      add_token;
      sts_expect[2] = summary(1'b0, 11'd3, 11'd0, 11'd0, 11'd0, 11'd0, 8'd2);

      // batch 3: exactly 15 updates, 31 updates over three entries, and
      // splits with six and seven entries below the key
      add_desc(11'd1024, 1'b1);
      for (n = 1; n <= 15; n = n + 1) begin
        add_update(10, n, 1);
      end
      add_update(11, 7, 1);
      for (n = 0; n < 31; n = n + 1) begin
        add_update(12, 100 + n, 1);
      end
      add_update(13, 65, 1);
      add_update(13, 68, 1);
      add_update(14, 75, 1);
      add_update(14, 160, 1);
      add_token;
      sts_expect[3] = summary(1'b1, 11'd1024, 11'd51, 11'd0, 11'd0, 11'd4, 8'd3);

      for (n = 500; n <= 504; n = n + 1) begin
        add_push(n, 0);
      end
      add_push(505, -200);
      add_push(506, -500);
      add_push(507, -600);
      add_push(508, -700);

      // expected final blocks
      block_begin(500); block_run(10, 10, 5); block_add(55); block_add(60); block_add(65); block_add(70);
      store_expect(home(1));
      block_begin(0);   block_add(75); block_add(80); block_run(100, 10, 6); block_add(200);
      store_expect(pool(500));
      block_begin(700); block_add(5); block_add(7);             store_expect(home(2));
      block_begin(701); block_add(100); block_add(150); block_add(200); store_expect(pool(700));
      block_begin(0);   block_add(300); block_add(350); block_add(400); block_add(500);
      store_expect(pool(701));
      block_begin(501); block_run(1000, 1, 7);                  store_expect(home(3));
      block_begin(0);   block_run(1008, 1, 13);                 store_expect(pool(501));
      block_begin(0);                                           store_expect(home(4));
      block_begin(702);                                         store_expect(home(5));
      block_begin(0);   block_add(15); block_add(20); block_add(30); store_expect(pool(702));
      block_begin(0);   block_add(3); block_add(5); block_add(7); block_add(9);
      store_expect(home(7));
      block_begin(503); block_add(100); block_add(150); block_add(200); block_run(210, 10, 5);
      store_expect(home(8));
      block_begin(502); block_add(260); block_add(270); block_add(280); block_run(300, 100, 5);
      store_expect(pool(503));
      block_begin(0);   block_run(800, 100, 9);                 store_expect(pool(502));
      block_begin(504); block_add(10); block_add(15); block_run(20, 10, 6);
      store_expect(home(9));
      block_begin(0);   block_run(80, 10, 8);                   store_expect(pool(504));
      block_begin(0);   block_run(1, 1, 15);                    store_expect(home(10));
      block_begin(0);   block_add(7);                           store_expect(home(11));
      block_begin(505); block_run(100, 1, 8);                   store_expect(home(12));
      block_begin(506); block_run(108, 1, 8);                   store_expect(pool(505));
      block_begin(0);   block_run(116, 1, 15);                  store_expect(pool(506));
      block_begin(507); block_run(10, 10, 6); block_add(65); block_add(68); block_add(70);
      store_expect(home(13));
      block_begin(0);   block_run(80, 10, 8);                   store_expect(pool(507));
      block_begin(508); block_run(10, 10, 7); block_add(75);    store_expect(home(14));
      block_begin(0);   block_run(80, 10, 9);                   store_expect(pool(508));
    end
  endtask

  // ---------------------------------------------------------------- throughput workload
  // Batch b is released at cycle 100 + 2048b, the 2048 standing for the pass
  // 1 time of the next batch (+spacing= changes it). It touches vertices 256b
  // to 256b+255 once, four updates each, so every vertex starts from a single
  // block. Blocks hold the even numbers 2 to 2c with c = v mod 13, and updates
  // step by 3 from a random base, so inserts, deletes and no-ops mix. The sets are tracked here to give the
  // expected counts and the expected contents of every chain. The stress
  // run instead touches every other vertex of 0 to 511 in each batch, so
  // vertices return, grow, split and form chains.
  reg [63:0] member [0:HOME_BLOCKS-1];
  integer    perf_batches;
  integer    count_ins;
  integer    count_del;
  integer    count_noop;
  integer    base;
  integer    dst;
  integer    op;
  integer    touch;
  integer    spacing;

  task setup_perf;
    begin
      for (v = 0; v < HOME_BLOCKS; v = v + 1) begin
        block_begin(0);
        member[v] = 64'd0;
        for (n = 1; n <= v % 13; n = n + 1) begin
          block_add(2 * n);
          member[v][2 * n] = 1'b1;
        end
        store_initial(home(v));
      end
      for (b = 0; b < perf_batches; b = b + 1) begin
        add_desc(11'd1024, 1'b0);
        count_ins  = 0;
        count_del  = 0;
        count_noop = 0;
        for (v = 0; v < 256 * perf_batches; v = v + 1) begin
          if (stress != 0) begin
            touch = (v < 512) && (((v + b) % 2) == 0);
          end else begin
            touch = (v >= 256 * b) && (v < 256 * b + 256);
          end
          if (touch) begin
          base = $urandom % ((stress != 0) ? 52 : 30);
          for (n = 0; n < 4; n = n + 1) begin
            dst = base + 3 * n;
            op  = $urandom % 2;
            add_update(v, dst, op);
            record_time[records - 1] = 100 + spacing * b;
            if (member[v][dst] == op) begin
              count_noop = count_noop + 1;
            end else if (op == 1) begin
              count_ins = count_ins + 1;
            end else begin
              count_del = count_del + 1;
            end
            member[v][dst] = op;
          end
          end
        end
        add_token;
        record_time[records - 1] = 100 + spacing * b;
        if (stress != 0) begin
          for (n = batch_first[b]; n < records; n = n + 1) begin
            record_time[n] = 0;
          end
        end
        sts_expect[b] = summary(1'b0, 11'd1024, count_ins, count_del, count_noop, 11'd0, b);
      end
      for (n = 1; n < MAX_PUSHES; n = n + 1) begin
        add_push(n, 0);
      end
    end
  endtask

  // Walks a vertex chain: ascending entries, zeros above each count, and the
  // set of entries must equal the tracked set.
  function integer chain_error;
    input integer vertex;
    reg [511:0] blk;
    reg [63:0]  seen;
    integer     index;
    integer     steps;
    integer     w;
    integer     count;
    integer     previous;
    integer     value;
    begin
      chain_error = 0;
      seen        = 64'd0;
      previous    = -1;
      index       = home(vertex);
      steps       = 0;
      while ((index >= 0) && (steps < 16)) begin
        blk   = mem[index];
        count = blk[31:28];
        for (w = 1; w <= 15; w = w + 1) begin
          value = blk[32*w +: 32];
          if (w <= count) begin
            if ((value <= previous) || (value > 63)) begin
              chain_error = 1;
            end else begin
              seen[value] = 1'b1;
            end
            previous = value;
          end else if (value != 0) begin
            chain_error = 1;
          end
        end
        if (blk[27:0] >= POOL_BLOCKS) begin
          chain_error = 1;
          index       = -1;
        end else begin
          index = (blk[27:0] == 0) ? -1 : pool(blk[27:0]);
        end
        steps = steps + 1;
      end
      if (seen != member[vertex]) begin
        chain_error = 1;
      end
    end
  endfunction

  // ---------------------------------------------------------------- checks
  task check;
    input integer ok;
    input [8*48-1:0] name;
    begin
      if (ok != 0) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s", name);
      end
    end
  endtask

  integer mismatches;
  integer bad_chains;
  integer wait_cycles;
  integer start_cycle;

  initial begin
    perf    = 0;
    corrupt = 0;
    stress  = 0;
    if ($test$plusargs("perf")) perf = 1;
    if ($test$plusargs("stress")) begin
      perf   = 1;
      stress = 1;
    end
    if ($test$plusargs("corrupt")) corrupt = 1;
    errors          = 0;
    errors_injected = 0;
    passed          = 0;
    failed       = 0;
    records      = 0;
    descs        = 0;
    pushes       = 0;
    batches      = 0;
    perf_batches = 10;
    if (!$value$plusargs("spacing=%d", spacing)) begin
      spacing = 2048;
    end
    batch_first[0] = 0;
    for (b = 0; b < MAX_BATCHES; b = b + 1) begin
      stall_cycles[b] = 0;
    end
    for (b = 0; b < BLOCKS; b = b + 1) begin
      mem[b]        = 512'd0;
      expected[b]     = 512'd0;
      unanswered[b] = 0;
    end
    if (stress != 0) begin
      latency_low   = 4;
      latency_span  = 200;
      ready_percent = 70;
      setup_perf;
    end else if (perf != 0) begin
      latency_low   = 100;
      latency_span  = 0;
      ready_percent = 100;
      setup_perf;
    end else begin
      latency_low   = 4;
      latency_span  = 120;
      ready_percent = 70;
      setup_cases;
    end
    if (corrupt != 0) begin
      expected[pool(506)][32*15 +: 32] = 32'd131;
    end

    rst = 1'b1;
    repeat (20) @(posedge clk);
    rst <= 1'b0;

    wait_cycles = 0;
    while (((sts_count < batches) || !idle || (b_head != b_tail)) && (wait_cycles < 400000)) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    repeat (20) @(posedge clk);

    check(wait_cycles < 400000, "all summaries received and the path idle");
    check(errors == 0, "AXI and handshake rules");
    for (b = 0; b < batches; b = b + 1) begin
      if (sts_seen[b] !== sts_expect[b]) begin
        $display("summary %0d: got %h expected %h", b, sts_seen[b], sts_expect[b]);
      end
    end

    if (perf == 0) begin
      mismatches = 0;
      for (b = 0; b < BLOCKS; b = b + 1) begin
        if (mem[b] !== expected[b]) begin
          mismatches = mismatches + 1;
          if (mismatches <= 8) begin
            $display("block %0d: got      %h", b, mem[b]);
            $display("block %0d: expected %h", b, expected[b]);
          end
        end
      end
      check(mismatches == 0, "final memory image");
      for (b = 0; b < 4; b = b + 1) begin
        check(sts_seen[b] === sts_expect[b], "summary record");
      end
      check(cnt_blocks_read == 22, "blocks read counter");
      check(cnt_blocks_written == 29, "blocks written counter");
      check(cnt_splits == 9, "splits counter");
      check(cnt_batches == 4, "batches counter");
      check(cnt_chain_reads == 5, "chain reads counter");
      check(cnt_axi_errors == errors_injected, "AXI errors counter");
      check(credits_seen == 9, "one credit for each pointer taken");
      check(free_count == 0, "free count");
      check(split_waits > 0, "a split waited on an empty free list");
      $display("split cycles waiting for a pointer: %0d", split_waits);
      $display("counters: read %0d written %0d splits %0d batches %0d chain %0d errors %0d free %0d",
               cnt_blocks_read, cnt_blocks_written, cnt_splits, cnt_batches, cnt_chain_reads,
               cnt_axi_errors, free_count);
    end else begin
      bad_chains = 0;
      for (v = 0; v < 256 * perf_batches; v = v + 1) begin
        if (chain_error(v) != 0) begin
          bad_chains = bad_chains + 1;
          if (bad_chains <= 8) begin
            $display("vertex %0d: chain does not hold %h (home %h)", v, member[v], mem[home(v)]);
          end
        end
      end
      check(bad_chains == 0, "chain contents against tracked sets");
      for (b = 0; b < perf_batches; b = b + 1) begin
        check(sts_seen[b][63:19] === sts_expect[b][63:19], "summary counts");
        check(sts_seen[b][7:0] === b[7:0], "summary batch number");
        $display("batch %0d: cnl_ready low %0d cycles, splits %0d", b, stall_cycles[b], sts_seen[b][18:8]);
      end
      if (stress == 0) begin
        for (b = 1; b < perf_batches; b = b + 1) begin
          check(stall_cycles[b] == 0, "no cnl stall after the first batch");
        end
      end
      check(free_peak == 256, "free list fills to 256 pointers");
      check(credits_seen == cnt_splits, "one credit for each pointer taken");
      $display("peak entries in use %0d, blocks read %0d, written %0d, splits %0d, chain reads %0d",
               in_use_peak, cnt_blocks_read, cnt_blocks_written, cnt_splits, cnt_chain_reads);
    end

    $display("block_path: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
