// ----------------------------------------------------------------------------
// rapla_block_adder.v: block address adder, parallel prefix
// ----------------------------------------------------------------------------

module rapla_block_adder (
  input  [33:0] base,
  input  [27:0] offset,
  output [33:0] sum
);

  // ---------------------------------------------------------------- bit level
  wire [33:0] addend;
  wire [33:0] generate_0;
  wire [33:0] propagate_0;

  assign addend      = {6'd0, offset};
  assign generate_0  = base & addend;
  assign propagate_0 = base ^ addend;

  // ---------------------------------------------------------------- prefix levels
  // Sklansky tree: at level k each bit in the upper half of a 2^k group takes
  // the group term of the lower half, six levels for 34 bits.
  wire [33:0] generate_level  [0:6];
  wire [33:0] propagate_level [0:6];

  assign generate_level[0]  = generate_0;
  assign propagate_level[0] = propagate_0;

  genvar k;
  genvar i;
  generate
    for (k = 0; k < 6; k = k + 1) begin : level
      for (i = 0; i < 34; i = i + 1) begin : bit_term
        if (((i >> k) & 1) == 1) begin : combine
          localparam integer FROM = ((i >> k) << k) - 1;
          assign generate_level[k+1][i]  = generate_level[k][i]
                                         | (propagate_level[k][i] & generate_level[k][FROM]);
          assign propagate_level[k+1][i] = propagate_level[k][i] & propagate_level[k][FROM];
        end else begin : pass
          assign generate_level[k+1][i]  = generate_level[k][i];
          assign propagate_level[k+1][i] = propagate_level[k][i];
        end
      end
    end
  endgenerate

  assign sum = propagate_0 ^ {generate_level[6][32:0], 1'b0};

endmodule
