module dsc_sram_2p (
  input  wire        wr_clk,
  input  wire        wr_enable,
  input  wire [8:0]  wr_addr,
  input  wire [63:0] wr_data,
  input  wire        rd_clk,
  input  wire        rd_enable,
  input  wire [8:0]  rd_addr,
  output wire [63:0] rd_data
);

  // two 512x32 macros side by side; port A writes on wr_clk, port B reads on rd_clk
  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (wr_clk),
        .A_MEN       (wr_enable),
        .A_WEN       (wr_enable),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data[32*half +: 32]),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (rd_clk),
        .B_MEN       (rd_enable),
        .B_WEN       (1'b0),
        .B_REN       (rd_enable),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (rd_data[32*half +: 32]),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
      );
    end
  endgenerate

endmodule
