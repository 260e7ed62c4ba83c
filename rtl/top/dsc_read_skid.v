module dsc_read_skid (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        rd_valid,
  input  wire [63:0] rd_data,
  input  wire        rd_last,
  output wire        rd_ready,
  input  wire        pop,
  output wire        head_valid,
  output wire [63:0] head_data,
  output wire        head_last
);

  `include "dsc_params.vh"

  localparam integer INDEX_BITS = (RD_SKID > 8) ? 4 : 3;
  localparam integer LAST = RD_SKID - 1;
  localparam [INDEX_BITS-1:0] LAST_INDEX = LAST[INDEX_BITS-1:0];
  localparam [INDEX_BITS-1:0] INDEX_ONE = 1;

  reg [INDEX_BITS-1:0] write_index;
  reg [INDEX_BITS-1:0] read_index;
  reg [3:0]            count;
  reg                  credit;

  // no full check, the partition sends only against credits
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= {INDEX_BITS{1'b0}};
      read_index <= {INDEX_BITS{1'b0}};
      count <= 4'd0;
      credit <= 1'b0;
    end else begin
      if (rd_valid) begin
        write_index <= (write_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : write_index + INDEX_ONE;
      end
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : read_index + INDEX_ONE;
      end
      count <= count + {3'd0, rd_valid} - {3'd0, pop};
      credit <= pop;
    end
  end

  // last flags kept apart from the words to keep the wide multiplexer off the
  // drain's control path
  reg [RD_SKID-1:0] last_flag;

  always @(posedge clk) begin
    if (rd_valid) begin
      last_flag[write_index] <= rd_last;
    end
  end

  // word slots
  wire [63:0] slot_word [0:RD_SKID-1];

  genvar slot;
  generate
    for (slot = 0; slot < RD_SKID; slot = slot + 1) begin : g_slot
      wire slot_clk;
      reg [63:0] word;

      dsc_clock_gate u_gate (
        .clk       (clk),
        .enable    (rd_valid & (write_index == slot)),
        .test_mode (test_mode),
        .gclk      (slot_clk)
      );

      always @(posedge slot_clk) begin
        word <= rd_data;
      end

      assign slot_word[slot] = word;
    end
  endgenerate

  assign head_valid = (count != 4'd0);
  assign head_data = slot_word[read_index];
  assign head_last = last_flag[read_index];
  assign rd_ready = credit;

endmodule
