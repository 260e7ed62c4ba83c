module dsc_bank_if (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        write,
  input  wire [8:0]  write_addr,
  input  wire [63:0] write_data,
  input  wire        read,
  input  wire [8:0]  read_addr,
  output reg  [63:0] read_data
);

  reg        mem_enable;
  reg        mem_write;
  reg        mem_read;
  reg        capture;
  reg [8:0]  mem_addr;
  reg [63:0] mem_din;
  wire       din_clk;
  wire       dout_clk;
  wire [63:0] mem_dout;

  // registers at the macro pins
  always @(posedge clk) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
      capture <= 1'b0;
    end else begin
      mem_enable <= write | read;
      mem_write <= write;
      mem_read <= read & ~write;
      capture <= mem_read;
    end
  end

  always @(posedge clk) begin
    if (write | read) begin
      mem_addr <= write ? write_addr : read_addr;
    end
  end

  dsc_clock_gate u_din_gate (
    .clk       (clk),
    .enable    (write),
    .test_mode (test_mode),
    .gclk      (din_clk)
  );

  always @(posedge din_clk) begin
    mem_din <= write_data;
  end

  dsc_sram_1p u_sram (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .read   (mem_read),
    .addr   (mem_addr),
    .wdata  (mem_din),
    .rdata  (mem_dout)
  );

  // nothing sits between the macro output and this register, whose gate opens in the cycle after a read
  dsc_clock_gate u_dout_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gclk      (dout_clk)
  );

  always @(posedge dout_clk) begin
    read_data <= mem_dout;
  end

endmodule
