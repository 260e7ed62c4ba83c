module dsc_write_path (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        cw_valid,
  input  wire [1:0]  cw_bank,
  input  wire [63:0] cw_data,
  output wire [3:0]  write_claim,
  output wire [35:0] write_addr_flat,
  output wire [63:0] write_data,
  output wire [95:0] write_ptr_flat,
  output wire [35:0] limit_flat
);

  `include "dsc_params.vh"

  // oldest readable age once the ring is full
  localparam [8:0] LIMIT_MAX = 9'd511 - GUARD[8:0];

  reg        word_valid;
  reg [1:0]  word_bank;
  reg [63:0] word_data;
  wire       data_clk;

  // input registers
  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cw_valid;
    end
  end

  always @(posedge clk) begin
    word_bank <= cw_bank;
  end

  dsc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (cw_valid),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  always @(posedge data_clk) begin
    word_data <= cw_data;
  end

  assign write_data = word_data;

  // write pointer and readable limit per bank
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      localparam [1:0] BANK = b;
      reg [23:0] write_ptr;
      reg [8:0]  limit;

      assign write_claim[b] = word_valid & (word_bank == BANK);

      // the pointer moves when the pin registers load, one edge before the array is written
      always @(posedge clk) begin
        if (!rst_n) begin
          write_ptr <= 24'd0;
          limit <= 9'd0;
        end else if (write_claim[b]) begin
          write_ptr <= write_ptr + 24'd1;
          if (limit != LIMIT_MAX) begin
            limit <= limit + 9'd1;
          end
        end
      end

      assign write_addr_flat[9*b +: 9] = write_ptr[8:0];
      assign write_ptr_flat[24*b +: 24] = write_ptr;
      assign limit_flat[9*b +: 9] = limit;
    end
  endgenerate

endmodule
