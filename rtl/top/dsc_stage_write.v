module dsc_stage_write (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write,
  input  wire [63:0] write_data,
  input  wire        write_last,
  input  wire        link_ready,
  input  wire [9:0]  read_gray,
  input  wire [3:0]  packet_read_gray,
  output wire        linked,
  output wire        space,
  output wire        packet_space,
  output wire        core_clear,
  output wire [3:0]  packet_write_gray,
  output wire [79:0] packet_ends,
  output wire        sram_enable,
  output wire [8:0]  sram_addr,
  output wire [63:0] sram_data
);

  reg [9:0] write_pointer;
  reg [3:0] packet_pointer;
  reg [3:0] packet_gray;
  reg       link_up;
  reg       seen_low;
  reg       clear;
  reg       space_flag;
  reg       packet_space_flag;

  // pointers from the link side
  wire [9:0] read_pointer;
  wire [3:0] packet_read_pointer;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_read
      assign read_pointer[bit_index] = ^read_gray[9:bit_index];
    end
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_packet
      assign packet_read_pointer[bit_index] = ^packet_read_gray[3:bit_index];
    end
  endgenerate

  wire [9:0] used = write_pointer - read_pointer;
  wire [3:0] packets_held = packet_pointer - packet_read_pointer;

  // seen_low is set in the first cycle after reset from the synchronizer's
  // cleared output, so it does not stop a stale ready. Writing waits for a
  // fresh ready only because the link side drops its ready before this side
  // first samples it, which needs clk_link at 27 MHz or more during a core reset
  wire unlink = link_up & ~link_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      packet_pointer <= 4'd0;
      packet_gray <= 4'd0;
      link_up <= 1'b0;
      seen_low <= 1'b0;
      clear <= 1'b1;
      space_flag <= 1'b0;
      packet_space_flag <= 1'b0;
    end else begin
      if (~link_ready) begin
        seen_low <= 1'b1;
      end
      if (unlink) begin
        link_up <= 1'b0;
        clear <= 1'b1;
      end else if (link_ready & seen_low & ~link_up) begin
        link_up <= 1'b1;
        clear <= 1'b0;
      end
      if (unlink) begin
        write_pointer <= 10'd0;
        packet_pointer <= 4'd0;
        packet_gray <= 4'd0;
      end else begin
        if (write) begin
          write_pointer <= write_pointer + 10'd1;
        end
        if (write & write_last) begin
          packet_pointer <= packet_pointer + 4'd1;
        end
        packet_gray <= packet_pointer ^ {1'b0, packet_pointer[3:1]};
      end
      // room for one more word, and for the end of one more packet up to 7,
      // with the late write only choosing between two ready results
      space_flag <= write ? (used < 10'd511) : (used < 10'd512);
      packet_space_flag <= (write & write_last) ? (packets_held < 4'd6) : (packets_held < 4'd7);
    end
  end

  // end pointer of every packet written, read by the link side once the
  // packet pointer shows it
  reg [9:0] end_pointer [0:7];

  genvar record;
  generate
    for (record = 0; record < 8; record = record + 1) begin : g_record
      always @(posedge clk) begin
        if (write & write_last & (packet_pointer[2:0] == record)) begin
          end_pointer[record] <= write_pointer + 10'd1;
        end
      end
      assign packet_ends[10*record +: 10] = end_pointer[record];
    end
  endgenerate

  // registers at the SRAM write pins
  reg       enable_pin;
  reg [8:0] addr_pin;
  reg [63:0] data_pin;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pin <= 1'b0;
    end else begin
      enable_pin <= write;
    end
  end

  always @(posedge clk) begin
    addr_pin <= write_pointer[8:0];
    data_pin <= write_data;
  end

  assign linked = link_up;
  assign space = space_flag;
  assign packet_space = packet_space_flag;
  assign core_clear = clear;
  assign packet_write_gray = packet_gray;
  assign sram_enable = enable_pin;
  assign sram_addr = addr_pin;
  assign sram_data = data_pin;

endmodule
