// ----------------------------------------------------------------------------
// rapla_block_compare.v: 32-bit entry against key compare tree
// ----------------------------------------------------------------------------

module rapla_block_compare (
  input  [31:0] entry,
  input  [31:0] key,
  output        below,
  output        equal
);

  // ---------------------------------------------------------------- bit level
  wire [31:0] below_0;
  wire [31:0] equal_0;

  assign below_0 = ~entry & key;
  assign equal_0 = ~(entry ^ key);

  // ---------------------------------------------------------------- pair levels
  // Each level merges a high and a low group: the high group decides unless it is equal.
  wire [15:0] below_1;
  wire [15:0] equal_1;
  wire [7:0]  below_2;
  wire [7:0]  equal_2;
  wire [3:0]  below_3;
  wire [3:0]  equal_3;
  wire [1:0]  below_4;
  wire [1:0]  equal_4;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : level_1
      assign below_1[i] = below_0[2*i+1] | (equal_0[2*i+1] & below_0[2*i]);
      assign equal_1[i] = equal_0[2*i+1] & equal_0[2*i];
    end
    for (i = 0; i < 8; i = i + 1) begin : level_2
      assign below_2[i] = below_1[2*i+1] | (equal_1[2*i+1] & below_1[2*i]);
      assign equal_2[i] = equal_1[2*i+1] & equal_1[2*i];
    end
    for (i = 0; i < 4; i = i + 1) begin : level_3
      assign below_3[i] = below_2[2*i+1] | (equal_2[2*i+1] & below_2[2*i]);
      assign equal_3[i] = equal_2[2*i+1] & equal_2[2*i];
    end
    for (i = 0; i < 2; i = i + 1) begin : level_4
      assign below_4[i] = below_3[2*i+1] | (equal_3[2*i+1] & below_3[2*i]);
      assign equal_4[i] = equal_3[2*i+1] & equal_3[2*i];
    end
  endgenerate

  assign below = below_4[1] | (equal_4[1] & below_4[0]);
  assign equal = equal_4[1] & equal_4[0];

endmodule
