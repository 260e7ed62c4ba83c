module dsc_out_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         header_alloc,
  input  wire [63:0]  header_word,
  input  wire         header_last,
  input  wire         header_after,
  input  wire         read_alloc,
  input  wire [1:0]   read_bank,
  input  wire         read_last,
  input  wire         close,
  input  wire [255:0] bank_data_flat,
  input  wire         credit_return,
  output wire         room_one,
  output wire         room_two,
  output reg          rd_valid,
  output reg  [63:0]  rd_data,
  output reg          rd_last
);

  `include "dsc_params.vh"

  localparam integer DEPTH = 6;
  localparam [3:0] SLOTS = DEPTH[3:0];
  localparam [2:0] LAST_SLOT = DEPTH[2:0] - 3'd1;

  reg  [3:0]  used;
  reg  [2:0]  head;
  reg  [2:0]  tail;
  reg  [3:0]  credits;
  wire [DEPTH-1:0] filled;
  wire [DEPTH-1:0] last;
  reg  [2:0]  fill_valid;
  reg  [5:0]  fill_bank;
  reg  [8:0]  fill_slot;
  wire [2:0]  tail_one;
  wire [2:0]  tail_two;
  wire [2:0]  header_slot;
  wire [2:0]  read_slot;
  wire [2:0]  newest;
  wire [63:0] fill_data;
  wire [1:0]  land_bank;
  wire [2:0]  land_slot;
  wire        land;
  wire        head_ready;
  reg         head_filled;
  reg         head_last;
  reg  [63:0] head_word;
  integer     k;
  wire        pop;
  wire [3:0]  allocs;
  wire        out_clk;
  wire [63:0] slot_flat [0:DEPTH-1];

  assign tail_one = (tail == LAST_SLOT) ? 3'd0 : tail + 3'd1;
  assign tail_two = (tail_one == LAST_SLOT) ? 3'd0 : tail_one + 3'd1;

  // a header goes ahead of the read in the same cycle, except the closing header of a window
  assign header_slot = (read_alloc & header_after) ? tail_one : tail;
  assign read_slot = (header_alloc & ~header_after) ? tail_one : tail;
  assign newest = (tail == 3'd0) ? LAST_SLOT : tail - 3'd1;

  assign allocs = {3'd0, header_alloc} + {3'd0, read_alloc};
  assign room_one = (used < SLOTS);
  assign room_two = (used < SLOTS - 4'd1);

  // reads in flight through pins, array and capture register
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 3'd0;
    end else begin
      fill_valid <= {fill_valid[1:0], read_alloc};
    end
  end

  always @(posedge clk) begin
    fill_bank <= {fill_bank[3:0], read_bank};
    fill_slot <= {fill_slot[5:0], read_slot};
  end

  assign land = fill_valid[2];
  assign land_bank = fill_bank[5:4];
  assign land_slot = fill_slot[8:6];
  assign fill_data = bank_data_flat[64*land_bank +: 64];

  // head slot
  always @(*) begin
    head_filled = 1'b0;
    head_last = 1'b0;
    head_word = 64'd0;
    for (k = 0; k < DEPTH; k = k + 1) begin
      if (head == k[2:0]) begin
        head_filled = filled[k];
        head_last = last[k];
        head_word = slot_flat[k];
      end
    end
  end

  // the newest word of an open segment waits until it is known whether it ends the packet
  assign head_ready = head_filled & (head_last | (used > 4'd1));
  assign pop = (used != 4'd0) & head_ready & (credits != 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      used <= 4'd0;
      credits <= RD_SKID[3:0];
    end else begin
      if (pop) begin
        head <= (head == LAST_SLOT) ? 3'd0 : head + 3'd1;
      end
      if (allocs == 4'd2) begin
        tail <= tail_two;
      end else if (allocs == 4'd1) begin
        tail <= tail_one;
      end
      used <= used + allocs - {3'd0, pop};
      credits <= credits + {3'd0, credit_return} - {3'd0, pop};
    end
  end

  // slots
  genvar s;
  generate
    for (s = 0; s < DEPTH; s = s + 1) begin : g_slot
      localparam [2:0] SLOT = s;
      wire       header_here;
      wire       read_here;
      wire       land_here;
      wire       slot_clk;
      reg        is_filled;
      reg        is_last;
      reg [63:0] word;

      assign header_here = header_alloc & (header_slot == SLOT);
      assign read_here = read_alloc & (read_slot == SLOT);
      assign land_here = land & (land_slot == SLOT);

      always @(posedge clk) begin
        if (!rst_n) begin
          is_filled <= 1'b0;
          is_last <= 1'b0;
        end else begin
          if (header_here | land_here) begin
            is_filled <= 1'b1;
          end else if (pop & (head == SLOT)) begin
            is_filled <= 1'b0;
          end
          if (header_here) begin
            is_last <= header_last;
          end else if (read_here) begin
            is_last <= read_last;
          end else if (close & (newest == SLOT)) begin
            is_last <= 1'b1;
          end
        end
      end

      dsc_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (header_here | land_here),
        .test_mode (test_mode),
        .gclk      (slot_clk)
      );

      always @(posedge slot_clk) begin
        word <= header_here ? header_word : fill_data;
      end

      assign filled[s] = is_filled;
      assign last[s] = is_last;
      assign slot_flat[s] = word;
    end
  endgenerate

  // output registers
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      rd_valid <= pop;
      rd_last <= pop & head_last;
    end
  end

  dsc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pop),
    .test_mode (test_mode),
    .gclk      (out_clk)
  );

  always @(posedge out_clk) begin
    rd_data <= head_word;
  end

endmodule
