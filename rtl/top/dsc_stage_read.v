module dsc_stage_read (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        core_run,
  input  wire        core_clear,
  input  wire [3:0]  packet_write_gray,
  input  wire [79:0] packet_ends,
  output wire        link_ready,
  output wire [9:0]  read_gray,
  output wire [3:0]  packet_read_gray,
  output wire        sram_enable,
  output wire [8:0]  sram_addr,
  input  wire [63:0] sram_data,
  output wire        flush,
  output wire        head_valid,
  output wire [63:0] head_data,
  output wire        head_last,
  input  wire        pop
);

  // the read loop is five cycles from one issue to the next on the same
  // credit (issue, SRAM access, DOUT register, east edge FIFO, pop), so six
  // slots keep one word a cycle flowing with one to spare
  localparam [2:0] DEPTH = 3'd6;
  localparam [2:0] LAST_SLOT = 3'd5;

  reg [9:0] read_pointer;
  reg [3:0] packet_read_pointer;
  reg [9:0] read_gray_reg;
  reg [3:0] packet_gray_reg;
  reg [2:0] credits;
  reg       pop_return;
  reg       ready;
  reg [1:0] settle;

  // core reset flush
  assign flush = ~core_run;

  // published packet ends
  wire [3:0] packet_write_pointer;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_packet
      assign packet_write_pointer[bit_index] = ^packet_write_gray[3:bit_index];
    end
  endgenerate

  wire        has_packet = (packet_read_pointer != packet_write_pointer);
  wire [9:0]  packet_end = packet_ends[10*packet_read_pointer[2:0] +: 10];
  wire [9:0]  read_next = read_pointer + 10'd1;
  wire        credit_ok = (credits != 3'd0) | pop_return;
  wire        issue = ready & ~flush & has_packet & credit_ok;
  wire        issue_end = (read_next == packet_end);

  // read pipeline
  reg        issue_valid;
  reg        issue_last;
  reg [8:0]  issue_addr;
  reg        access_valid;
  reg        access_last;
  reg        capture_valid;
  reg        capture_last;
  reg [63:0] capture_data;

  // east edge FIFO
  reg [2:0] write_slot;
  reg [2:0] read_slot;
  reg [2:0] count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      packet_read_pointer <= 4'd0;
      read_gray_reg <= 10'd0;
      packet_gray_reg <= 4'd0;
      credits <= DEPTH;
      pop_return <= 1'b0;
      ready <= 1'b0;
      settle <= 2'd0;
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
      access_valid <= 1'b0;
      access_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      count <= 3'd0;
    end else if (flush) begin
      read_pointer <= 10'd0;
      packet_read_pointer <= 4'd0;
      read_gray_reg <= 10'd0;
      packet_gray_reg <= 4'd0;
      credits <= DEPTH;
      pop_return <= 1'b0;
      ready <= 1'b0;
      settle <= 2'd0;
      issue_valid <= 1'b0;
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      count <= 3'd0;
    end else begin
      if (issue) begin
        read_pointer <= read_next;
      end
      if (issue & issue_end) begin
        packet_read_pointer <= packet_read_pointer + 4'd1;
      end
      read_gray_reg <= read_pointer ^ {1'b0, read_pointer[9:1]};
      packet_gray_reg <= packet_read_pointer ^ {1'b0, packet_read_pointer[3:1]};
      credits <= credits - {2'd0, issue} + {2'd0, pop_return};
      pop_return <= pop;

      // ready once the core side has shown it is clear for a few cycles,
      // which lets every bit of its reset pointers through the synchronizers
      if (~ready) begin
        if (core_clear) begin
          settle <= settle + 2'd1;
          ready <= (settle == 2'd2);
        end else begin
          settle <= 2'd0;
        end
      end

      issue_valid <= issue;
      issue_last <= issue_end;
      access_valid <= issue_valid;
      access_last <= issue_last;
      capture_valid <= access_valid;
      capture_last <= access_last;

      if (capture_valid) begin
        write_slot <= (write_slot == LAST_SLOT) ? 3'd0 : write_slot + 3'd1;
      end
      if (pop) begin
        read_slot <= (read_slot == LAST_SLOT) ? 3'd0 : read_slot + 3'd1;
      end
      count <= count + {2'd0, capture_valid} - {2'd0, pop};
    end
  end

  // SRAM read pins, DOUT goes straight into the capture register
  always @(posedge clk) begin
    issue_addr <= read_pointer[8:0];
    capture_data <= sram_data;
  end

  wire [64:0] slot_word [0:5];

  genvar slot;
  generate
    for (slot = 0; slot < 6; slot = slot + 1) begin : g_slot
      wire slot_clk;
      reg [64:0] word;

      dsc_clock_gate u_gate (
        .clk       (clk),
        .enable    (capture_valid & (write_slot == slot)),
        .test_mode (test_mode),
        .gclk      (slot_clk)
      );

      always @(posedge slot_clk) begin
        word <= {capture_last, capture_data};
      end

      assign slot_word[slot] = word;
    end
  endgenerate

  wire [64:0] head = slot_word[read_slot];

  assign head_valid = (count != 3'd0) & ~flush;
  assign head_data = head[63:0];
  assign head_last = head[64];
  assign link_ready = ready;
  assign read_gray = read_gray_reg;
  assign packet_read_gray = packet_gray_reg;
  assign sram_enable = issue_valid;
  assign sram_addr = issue_addr;

endmodule
