// ----------------------------------------------------------------------------
// fakeram7_64x256.v: simulation model of the 64x256 staging macro
// ----------------------------------------------------------------------------

module fakeram7_64x256
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS       = 256;
   parameter WORD_DEPTH = 64;
   parameter ADDR_WIDTH = 6;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   integer j;

   // Access
   // A write replaces the whole word. The read in the same cycle returns the
   // word as it was before the write. Without ce_in the output is unknown, so
   // a design that relies on held read data fails in simulation.
   always @(posedge clk)
   begin
      if (ce_in)
      begin
         if ((^we_in === 1'bx) || (^addr_in === 1'bx))
         begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
            rd_out <= {BITS{1'bx}};
            $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram7_64x256", we_in, addr_in);
         end
         else
         begin
            if (we_in)
               mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
         end
      end
      else
      begin
         rd_out <= {BITS{1'bx}};
      end
   end

   // Timing arcs for back annotation
   reg notifier;
   specify
      (posedge clk *> (rd_out +: wd_in)) = (0, 0);
      $width     (posedge clk,          0, 0, notifier);
      $width     (negedge clk,          0, 0, notifier);
      $period    (posedge clk,          0,    notifier);
      $setuphold (posedge clk, we_in,   0, 0, notifier);
      $setuphold (posedge clk, ce_in,   0, 0, notifier);
      $setuphold (posedge clk, addr_in, 0, 0, notifier);
      $setuphold (posedge clk, wd_in,   0, 0, notifier);
   endspecify

endmodule
