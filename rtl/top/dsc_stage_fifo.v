module dsc_stage_fifo (
  input  wire        clk_core,
  input  wire        core_rst_n,
  input  wire        core_run,
  input  wire        clk_link,
  input  wire        link_rst_n,
  input  wire        test_mode,
  input  wire        write,
  input  wire [63:0] write_data,
  input  wire        write_last,
  output wire        linked,
  output wire        space,
  output wire        packet_space,
  output wire        flush,
  output wire        head_valid,
  output wire [63:0] head_data,
  output wire        head_last,
  input  wire        pop
);

  wire        link_ready;
  wire [9:0]  read_gray;
  wire [3:0]  packet_read_gray;
  wire        core_clear;
  wire [3:0]  packet_write_gray;
  wire [79:0] packet_ends;

  wire        link_ready_core;
  wire [9:0]  read_gray_core;
  wire [3:0]  packet_read_gray_core;
  wire        core_run_link;
  wire        core_clear_link;
  wire [3:0]  packet_write_gray_link;

  wire        sram_write_enable;
  wire [8:0]  sram_write_addr;
  wire [63:0] sram_write_data;
  wire        sram_read_enable;
  wire [8:0]  sram_read_addr;
  wire [63:0] sram_read_data;

  // link to core
  dsc_sync #(.WIDTH(1)) u_link_ready_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (link_ready),
    .q     (link_ready_core)
  );

  dsc_sync #(.WIDTH(10)) u_read_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  dsc_sync #(.WIDTH(4)) u_packet_read_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (packet_read_gray),
    .q     (packet_read_gray_core)
  );

  // core to link
  dsc_sync #(.WIDTH(1)) u_core_run_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (core_run),
    .q     (core_run_link)
  );

  dsc_sync #(.WIDTH(1)) u_core_clear_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (core_clear),
    .q     (core_clear_link)
  );

  dsc_sync #(.WIDTH(4)) u_packet_write_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (packet_write_gray),
    .q     (packet_write_gray_link)
  );

  // core side
  dsc_stage_write u_write (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .write            (write),
    .write_data       (write_data),
    .write_last       (write_last),
    .link_ready       (link_ready_core),
    .read_gray        (read_gray_core),
    .packet_read_gray  (packet_read_gray_core),
    .linked           (linked),
    .space            (space),
    .packet_space      (packet_space),
    .core_clear       (core_clear),
    .packet_write_gray (packet_write_gray),
    .packet_ends        (packet_ends),
    .sram_enable      (sram_write_enable),
    .sram_addr        (sram_write_addr),
    .sram_data        (sram_write_data)
  );

  // macros
  dsc_sram_2p u_sram (
    .wr_clk    (clk_core),
    .wr_enable (sram_write_enable),
    .wr_addr   (sram_write_addr),
    .wr_data   (sram_write_data),
    .rd_clk    (clk_link),
    .rd_enable (sram_read_enable),
    .rd_addr   (sram_read_addr),
    .rd_data   (sram_read_data)
  );

  // link side
  dsc_stage_read u_read (
    .clk              (clk_link),
    .rst_n            (link_rst_n),
    .test_mode        (test_mode),
    .core_run         (core_run_link),
    .core_clear       (core_clear_link),
    .packet_write_gray (packet_write_gray_link),
    .packet_ends        (packet_ends),
    .link_ready       (link_ready),
    .read_gray        (read_gray),
    .packet_read_gray  (packet_read_gray),
    .sram_enable      (sram_read_enable),
    .sram_addr        (sram_read_addr),
    .sram_data        (sram_read_data),
    .flush            (flush),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_last        (head_last),
    .pop              (pop)
  );

endmodule
