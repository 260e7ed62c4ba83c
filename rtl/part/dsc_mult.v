module dsc_mult (
  input  wire        clk,
  input  wire [15:0] dm,
  input  wire [23:0] k,
  output wire [23:0] product
);

  // halves of the code, one cycle
  wire [31:0] low_product = dm[7:0] * k;
  wire [31:0] high_product = dm[15:8] * k;

  reg [23:0] low_part;
  reg [31:0] high_part;

  always @(posedge clk) begin
    low_part <= low_product[31:8];
    high_part <= high_product;
  end

  // joined in the next cycle, which also holds the span adders
  wire [31:0] full = high_part + {8'd0, low_part};

  assign product = full[31:8];

endmodule
