module dsc_top (
  input  wire        clk_core,
  input  wire        clk_link,
  input  wire        rst_core_n,
  input  wire        rst_link_n,
  input  wire [63:0] chan_data,
  input  wire        chan_valid,
  input  wire [3:0]  chan_octet,
  input  wire [63:0] trig_data,
  input  wire        trig_valid,
  output wire        trig_ready,
  output wire [63:0] cap_tdata,
  output wire        cap_tvalid,
  output wire        cap_tlast,
  output wire        cap_tuser,
  input  wire        cap_tready,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [29:0] scan_in,
  output wire [29:0] scan_out
);

  // resets
  wire       core_rst_n;
  wire       core_run;
  wire       link_rst_n;
  wire [3:0] part_rst_n;

  dsc_reset_ctrl u_reset (
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .core_run   (core_run),
    .link_rst_n (link_rst_n),
    .part_rst_n (part_rst_n)
  );

  // channel input
  wire [3:0]   cw_valid;
  wire [7:0]   cw_bank;
  wire [255:0] cw_data;
  wire [23:0]  block_time;

  dsc_chan_in u_chan (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .chan_data  (chan_data),
    .chan_valid (chan_valid),
    .chan_octet (chan_octet),
    .cw_valid   (cw_valid),
    .cw_bank    (cw_bank),
    .cw_data    (cw_data),
    .block_time (block_time)
  );

  // trigger input
  wire [2:0]  credit_avail;
  wire        status_room;
  wire        word_valid;
  wire [43:0] word_data;
  wire        decode_valid;

  dsc_trig_in u_trig (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .trig_data    (trig_data),
    .trig_valid   (trig_valid),
    .trig_ready   (trig_ready),
    .credit_avail (credit_avail),
    .decode_valid (decode_valid),
    .status_room  (status_room),
    .word_valid   (word_valid),
    .word_data    (word_data)
  );

  // trigger merge
  wire        decode_trigger;
  wire        decode_config;
  wire        decode_status;
  wire        decode_unknown;
  wire [15:0] decode_dm;
  wire [23:0] decode_time;
  wire [7:0]  decode_addr;
  wire [23:0] decode_value;
  wire        any_hit;
  wire [1:0]  hit_slot;
  wire [11:0] hit_tag;
  wire [23:0] epoch_base;
  wire        push;
  wire [11:0] push_tag;

  dsc_merge u_merge (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .block_time     (block_time),
    .push           (push),
    .push_tag       (push_tag),
    .decode_valid   (decode_valid),
    .decode_trigger (decode_trigger),
    .decode_config  (decode_config),
    .decode_status  (decode_status),
    .decode_unknown (decode_unknown),
    .decode_dm      (decode_dm),
    .decode_time    (decode_time),
    .decode_addr    (decode_addr),
    .decode_value   (decode_value),
    .any_hit        (any_hit),
    .hit_slot       (hit_slot),
    .hit_tag        (hit_tag),
    .epoch_base     (epoch_base)
  );

  // dispatch
  wire        tc_valid;
  wire [63:0] tc_data;
  wire [3:0]  tc_credit;
  wire [15:0] park_free;
  wire [47:0] tag_oldest;
  wire        count_trigger;
  wire        count_merge;
  wire        count_reject;
  wire        count_unknown;
  wire        status_request;

  dsc_dispatch u_dispatch (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .word_valid     (word_valid),
    .decode_valid   (decode_valid),
    .decode_trigger (decode_trigger),
    .decode_config  (decode_config),
    .decode_status  (decode_status),
    .decode_unknown (decode_unknown),
    .decode_dm      (decode_dm),
    .decode_time    (decode_time),
    .decode_addr    (decode_addr),
    .decode_value   (decode_value),
    .any_hit        (any_hit),
    .hit_slot       (hit_slot),
    .hit_tag        (hit_tag),
    .tc_credit      (tc_credit),
    .park_free      (park_free),
    .tag_oldest     (tag_oldest),
    .tc_valid       (tc_valid),
    .tc_data        (tc_data),
    .push           (push),
    .push_tag       (push_tag),
    .credit_avail   (credit_avail),
    .count_trigger  (count_trigger),
    .count_merge    (count_merge),
    .count_reject   (count_reject),
    .count_unknown  (count_unknown),
    .status_request (status_request)
  );

  // partitions
  wire [3:0]   rd_valid;
  wire [255:0] rd_data;
  wire [3:0]   rd_last;
  wire [3:0]   rd_ready;

  dsc_part u_part0 (
    .clk_core   (clk_core),
    .rst_n      (part_rst_n[0]),
    .part_id    (2'd0),
    .cw_valid   (cw_valid[0]),
    .cw_bank    (cw_bank[1:0]),
    .cw_data    (cw_data[63:0]),
    .tc_valid   (tc_valid),
    .tc_data    (tc_data),
    .tc_credit  (tc_credit[0]),
    .park_free  (park_free[3:0]),
    .tag_oldest (tag_oldest[11:0]),
    .rd_valid   (rd_valid[0]),
    .rd_data    (rd_data[63:0]),
    .rd_last    (rd_last[0]),
    .rd_ready   (rd_ready[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:0]),
    .scan_out   (scan_out[5:0])
  );

  dsc_part u_part1 (
    .clk_core   (clk_core),
    .rst_n      (part_rst_n[1]),
    .part_id    (2'd1),
    .cw_valid   (cw_valid[1]),
    .cw_bank    (cw_bank[3:2]),
    .cw_data    (cw_data[127:64]),
    .tc_valid   (tc_valid),
    .tc_data    (tc_data),
    .tc_credit  (tc_credit[1]),
    .park_free  (park_free[7:4]),
    .tag_oldest (tag_oldest[23:12]),
    .rd_valid   (rd_valid[1]),
    .rd_data    (rd_data[127:64]),
    .rd_last    (rd_last[1]),
    .rd_ready   (rd_ready[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:6]),
    .scan_out   (scan_out[11:6])
  );

  dsc_part u_part2 (
    .clk_core   (clk_core),
    .rst_n      (part_rst_n[2]),
    .part_id    (2'd2),
    .cw_valid   (cw_valid[2]),
    .cw_bank    (cw_bank[5:4]),
    .cw_data    (cw_data[191:128]),
    .tc_valid   (tc_valid),
    .tc_data    (tc_data),
    .tc_credit  (tc_credit[2]),
    .park_free  (park_free[11:8]),
    .tag_oldest (tag_oldest[35:24]),
    .rd_valid   (rd_valid[2]),
    .rd_data    (rd_data[191:128]),
    .rd_last    (rd_last[2]),
    .rd_ready   (rd_ready[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[17:12]),
    .scan_out   (scan_out[17:12])
  );

  dsc_part u_part3 (
    .clk_core   (clk_core),
    .rst_n      (part_rst_n[3]),
    .part_id    (2'd3),
    .cw_valid   (cw_valid[3]),
    .cw_bank    (cw_bank[7:6]),
    .cw_data    (cw_data[255:192]),
    .tc_valid   (tc_valid),
    .tc_data    (tc_data),
    .tc_credit  (tc_credit[3]),
    .park_free  (park_free[15:12]),
    .tag_oldest (tag_oldest[47:36]),
    .rd_valid   (rd_valid[3]),
    .rd_data    (rd_data[255:192]),
    .rd_last    (rd_last[3]),
    .rd_ready   (rd_ready[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:18]),
    .scan_out   (scan_out[23:18])
  );

  // status
  wire        count_overrun;
  wire        count_lost;
  wire [15:0] lost_words;
  wire        status_pop;
  wire        status_valid;
  wire [63:0] status_data;
  wire        status_last;

  dsc_status u_status (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .count_trigger (count_trigger),
    .count_merge   (count_merge),
    .count_reject  (count_reject),
    .count_unknown (count_unknown),
    .count_overrun (count_overrun),
    .count_lost    (count_lost),
    .lost_words    (lost_words),
    .request       (status_request),
    .epoch_base    (epoch_base),
    .pop           (status_pop),
    .word_valid    (status_valid),
    .word_data     (status_data),
    .word_last     (status_last),
    .room          (status_room)
  );

  // drain
  wire        linked;
  wire        space;
  wire        packet_space;
  wire        write;
  wire [63:0] write_data;
  wire        write_last;

  dsc_drain u_drain (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .rd_ready      (rd_ready),
    .status_valid  (status_valid),
    .status_data   (status_data),
    .status_last   (status_last),
    .status_pop    (status_pop),
    .linked        (linked),
    .space         (space),
    .packet_space   (packet_space),
    .write         (write),
    .write_data    (write_data),
    .write_last    (write_last),
    .count_overrun (count_overrun),
    .count_lost    (count_lost),
    .lost_words    (lost_words)
  );

  // staging FIFO
  wire        flush;
  wire        head_valid;
  wire [63:0] head_data;
  wire        head_last;
  wire        head_ready;

  dsc_stage_fifo u_stage (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .core_run    (core_run),
    .clk_link    (clk_link),
    .link_rst_n  (link_rst_n),
    .test_mode   (test_mode),
    .write       (write),
    .write_data  (write_data),
    .write_last  (write_last),
    .linked      (linked),
    .space       (space),
    .packet_space (packet_space),
    .flush       (flush),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_last   (head_last),
    .pop         (head_valid & head_ready)
  );

  // capture output
  dsc_link_out u_link (
    .clk        (clk_link),
    .rst_n      (link_rst_n),
    .flush      (flush),
    .in_valid   (head_valid),
    .in_data    (head_data),
    .in_last    (head_last),
    .in_ready   (head_ready),
    .cap_tdata  (cap_tdata),
    .cap_tvalid (cap_tvalid),
    .cap_tlast  (cap_tlast),
    .cap_tuser  (cap_tuser),
    .cap_tready (cap_tready)
  );

  // the top's own chains are stitched by the flow after synthesis
  assign scan_out[29:24] = scan_in[29:24];

endmodule
