// the product takes any value in every step, which covers every value that it can deliver
module dsc_mult (
  input  wire        clk,
  input  wire [15:0] dm,
  input  wire [23:0] k,
  output wire [23:0] product
);
`ifdef FREE_OUTPUTS
  assign product = $anyseq;
`endif
endmodule
