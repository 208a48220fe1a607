// ----------------------------------------------------------------------------
// rapla_parker.v: collects updates of one vertex into staging entries
// ----------------------------------------------------------------------------

module rapla_parker (
  input              clk,
  input              rst,

  input              cnl_valid,
  output reg         cnl_ready,
  input              cnl_token,
  input      [23:0]  cnl_src,
  input      [31:0]  cnl_dst,
  input              cnl_op,

  input              room,
  input      [5:0]   alloc_index,
  output             alloc_valid,
  output             alloc_home,
  output             alloc_token,
  output     [23:0]  alloc_vertex,
  output     [1:0]   close_count,

  output             park_write,
  output     [5:0]   park_entry,
  output     [511:0] park_data,

  output             idle
);

  // ---------------------------------------------------------------- input register
  // The record taken in one cycle is parked in the next, always: room is only
  // given while the entries and the read queue can take this record and the
  // one that may arrive behind it.
  reg         in_valid;
  reg         in_token;
  reg  [23:0] in_src;
  reg  [32:0] in_update;

  always @(posedge clk) begin
    if (rst) begin
      cnl_ready <= 1'b0;
      in_valid  <= 1'b0;
    end else begin
      cnl_ready <= room;
      in_valid  <= cnl_valid & cnl_ready;
    end
  end

  always @(posedge clk) begin
    if (cnl_valid & cnl_ready) begin
      in_token  <= cnl_token;
      in_src    <= cnl_src;
      in_update <= {cnl_op, cnl_dst};
    end
  end

  // ---------------------------------------------------------------- open entry
  // A home entry keeps its vertex in the place of slot 14, so it holds 14
  // updates. A continuation entry holds 15.
  reg         open;
  reg         entry_home;
  reg  [23:0] vertex;
  reg  [3:0]  count;
  reg  [5:0]  entry;
  reg  [32:0] slot [0:14];

  wire same_vertex;
  wire entry_full;
  wire append;
  wire start_entry;
  wire take_token;

  assign same_vertex = open & (in_src == vertex);
  assign entry_full  = entry_home ? (count == 4'd14) : (count == 4'd15);
  assign append      = in_valid & ~in_token & same_vertex & ~entry_full;
  assign start_entry = in_valid & ~in_token & ~append;
  assign take_token  = in_valid & in_token;

  // An entry closes at a token, at a record of another vertex, or when its
  // vertex overflows it. Only the last case continues the vertex.
  assign park_write = in_valid & open & ~append;
  assign park_entry = entry;

  assign alloc_valid  = in_valid & ~append;
  assign alloc_home   = start_entry & ~same_vertex;
  assign alloc_token  = take_token;
  assign alloc_vertex = in_src;
  assign close_count  = {park_write & take_token, park_write ^ take_token};

  always @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
    end else if (in_valid) begin
      open <= ~in_token;
    end
  end

  always @(posedge clk) begin
    if (start_entry) begin
      entry_home <= ~same_vertex;
      vertex     <= in_src;
      entry      <= alloc_index;
    end
  end

  always @(posedge clk) begin
    if (start_entry) begin
      count <= 4'd1;
    end else if (append) begin
      count <= count + 4'd1;
    end
  end

  genvar i;
  generate
    for (i = 0; i < 15; i = i + 1) begin : slots
      always @(posedge clk) begin
        if ((append & (count == i)) | (start_entry & (i == 0))) begin
          slot[i] <= in_update;
        end
      end
    end
    for (i = 0; i < 14; i = i + 1) begin : slot_data
      assign park_data[33*i+32:33*i] = slot[i];
    end
  endgenerate

  // ---------------------------------------------------------------- entry word
  // Bits 498:495 hold the update count and bit 499 marks the last entry of the
  // vertex, so the merger reads them with the updates.
  assign park_data[494:462] = entry_home ? {9'd0, vertex} : slot[14];
  assign park_data[498:495] = count;
  assign park_data[499]     = in_token | ~same_vertex;
  assign park_data[511:500] = 12'd0;

  assign idle = ~in_valid & ~open;

endmodule
