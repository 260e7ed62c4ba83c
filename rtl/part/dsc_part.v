module dsc_part (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire [1:0]  part_id,
  input  wire        cw_valid,
  input  wire [1:0]  cw_bank,
  input  wire [63:0] cw_data,
  input  wire        tc_valid,
  input  wire [63:0] tc_data,
  output reg         tc_credit,
  output wire [3:0]  park_free,
  output wire [11:0] tag_oldest,
  output wire        rd_valid,
  output wire [63:0] rd_data,
  output wire        rd_last,
  input  wire        rd_ready,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [5:0]  scan_in,
  output wire [5:0]  scan_out
);

  `include "dsc_params.vh"

  localparam integer ENTRIES = N_PARK / 4;

  // input registers
  reg        reset_n;
  reg [1:0]  part;
  reg        cmd_valid;
  reg [63:0] cmd_data;
  reg        credit_return;

  always @(posedge clk_core) begin
    reset_n <= rst_n;
    part <= part_id;
  end

  always @(posedge clk_core) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      cmd_valid <= tc_valid;
      credit_return <= rd_ready;
    end
  end

  always @(posedge clk_core) begin
    cmd_data <= tc_data;
  end

  // chains are stitched after synthesis, so the ports only pass through here
  assign scan_out = scan_in;

  // command and delay side
  wire        cmd_credit;
  wire [11:0] newest_tag;
  wire        trig_valid;
  wire [11:0] trig_tag;
  wire [15:0] trig_dm;
  wire [23:0] trig_time;
  wire        trig_cont;
  wire [23:0] trig_prev_time;
  wire [15:0] margin_pre;
  wire [15:0] margin_post;
  wire        seed_write;
  wire [23:0] seed_k0;
  wire [23:0] seed_d1;
  wire [23:0] seed_d2;
  wire [23:0] seed_d3;
  wire        span_valid;
  wire [1:0]  span_bank;
  wire [11:0] span_tag;
  wire [23:0] span_start;
  wire [23:0] span_end;
  wire        span_cont;
  wire        span_empty;
  wire        recur_busy;

  dsc_cmd u_cmd (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .part_id        (part),
    .credit         (cmd_credit),
    .newest_tag     (newest_tag),
    .trig_valid     (trig_valid),
    .trig_tag       (trig_tag),
    .trig_dm        (trig_dm),
    .trig_time      (trig_time),
    .trig_cont      (trig_cont),
    .trig_prev_time (trig_prev_time),
    .margin_pre     (margin_pre),
    .margin_post    (margin_post),
    .seed_write     (seed_write),
    .seed_k0        (seed_k0),
    .seed_d1        (seed_d1),
    .seed_d2        (seed_d2),
    .seed_d3        (seed_d3)
  );

  dsc_span u_span (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .trig_valid     (trig_valid),
    .trig_tag       (trig_tag),
    .trig_dm        (trig_dm),
    .trig_time      (trig_time),
    .trig_cont      (trig_cont),
    .trig_prev_time (trig_prev_time),
    .margin_pre     (margin_pre),
    .margin_post    (margin_post),
    .seed_write     (seed_write),
    .seed_k0        (seed_k0),
    .seed_d1        (seed_d1),
    .seed_d2        (seed_d2),
    .seed_d3        (seed_d3),
    .span_valid     (span_valid),
    .span_bank      (span_bank),
    .span_tag       (span_tag),
    .span_start     (span_start),
    .span_end       (span_end),
    .span_cont      (span_cont),
    .span_empty     (span_empty),
    .recur_busy     (recur_busy)
  );

  always @(posedge clk_core) begin
    if (!reset_n) begin
      tc_credit <= 1'b0;
    end else begin
      tc_credit <= cmd_credit;
    end
  end

  // write path and banks
  wire [3:0]   write_claim;
  wire [35:0]  write_addr_flat;
  wire [63:0]  write_data;
  wire [95:0]  write_ptr_flat;
  wire [35:0]  limit_flat;
  wire [3:0]   read_request;
  wire [8:0]   read_addr;
  wire [255:0] bank_data_flat;

  dsc_write_path u_write (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .cw_valid        (cw_valid),
    .cw_bank         (cw_bank),
    .cw_data         (cw_data),
    .write_claim     (write_claim),
    .write_addr_flat (write_addr_flat),
    .write_data      (write_data),
    .write_ptr_flat  (write_ptr_flat),
    .limit_flat      (limit_flat)
  );

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      dsc_bank_if u_bank (
        .clk        (clk_core),
        .rst_n      (reset_n),
        .test_mode  (test_mode),
        .write      (write_claim[b]),
        .write_addr (write_addr_flat[9*b +: 9]),
        .write_data (write_data),
        .read       (read_request[b]),
        .read_addr  (read_addr),
        .read_data  (bank_data_flat[64*b +: 64])
      );
    end
  endgenerate

  // parking store and grants
  wire                 take_valid;
  wire [1:0]           take_bank;
  wire [ENTRIES-1:0]   take_onehot;
  wire                 wb_valid;
  wire [1:0]           wb_bank;
  wire [ENTRIES-1:0]   wb_onehot;
  wire [23:0]          wb_next;
  wire [15:0]          wb_lost;
  wire                 wb_overrun;
  wire                 wb_first;
  wire                 wb_done;
  wire                 wb_free;
  wire [4*ENTRIES-1:0] look_select;
  wire [23:0]          look_end;
  wire [15:0]          look_lost;
  wire [11:0]          look_tag;
  wire                 look_first;
  wire                 look_cont;
  wire                 look_overrun;
  wire [3:0]           grant_valid;
  wire [3:0]           grant_flush;
  wire [3:0]           grant_over;
  wire [4*ENTRIES-1:0] favor;
  wire [23:0]          favor_next;
  wire                 favor_open;
  wire                 words_first;
  wire [4*ENTRIES-1:0] grant_onehot;
  wire [95:0]          grant_next;
  wire                 room_one;

  dsc_park_store #(
    .ENTRIES (ENTRIES)
  ) u_park (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .write_ptr_flat (write_ptr_flat),
    .limit_flat     (limit_flat),
    .room           (room_one),
    .words_first    (words_first),
    .favor          (favor),
    .favor_next     (favor_next),
    .favor_open     (favor_open),
    .span_valid     (span_valid),
    .span_bank      (span_bank),
    .span_tag       (span_tag),
    .span_start     (span_start),
    .span_end       (span_end),
    .span_cont      (span_cont),
    .span_empty     (span_empty),
    .take_valid     (take_valid),
    .take_bank      (take_bank),
    .take_onehot    (take_onehot),
    .wb_valid       (wb_valid),
    .wb_bank        (wb_bank),
    .wb_onehot      (wb_onehot),
    .wb_next        (wb_next),
    .wb_lost        (wb_lost),
    .wb_overrun     (wb_overrun),
    .wb_first       (wb_first),
    .wb_done        (wb_done),
    .wb_free        (wb_free),
    .look_select    (look_select),
    .look_end       (look_end),
    .look_lost      (look_lost),
    .look_tag       (look_tag),
    .look_first     (look_first),
    .look_cont      (look_cont),
    .look_overrun   (look_overrun),
    .grant_valid    (grant_valid),
    .grant_flush    (grant_flush),
    .grant_over     (grant_over),
    .grant_onehot   (grant_onehot),
    .grant_next     (grant_next),
    .newest_tag     (newest_tag),
    .tag_oldest     (tag_oldest),
    .park_free      (park_free)
  );

  // sequencer and output buffer
  wire        room_two;
  wire        header_alloc;
  wire [63:0] header_word;
  wire        header_last;
  wire        header_after;
  wire        read_alloc;
  wire [1:0]  read_bank;
  wire        read_last;
  wire        close;

  dsc_sequencer #(
    .ENTRIES (ENTRIES)
  ) u_seq (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .part_id        (part),
    .write_ptr_flat (write_ptr_flat),
    .limit_flat     (limit_flat),
    .write_claim    (write_claim),
    .grant_valid    (grant_valid),
    .grant_flush    (grant_flush),
    .grant_over     (grant_over),
    .grant_onehot   (grant_onehot),
    .grant_next     (grant_next),
    .words_first    (words_first),
    .favor          (favor),
    .favor_next     (favor_next),
    .favor_open     (favor_open),
    .look_select    (look_select),
    .look_end       (look_end),
    .look_lost      (look_lost),
    .look_tag       (look_tag),
    .look_first     (look_first),
    .look_cont      (look_cont),
    .look_overrun   (look_overrun),
    .take_valid     (take_valid),
    .take_bank      (take_bank),
    .take_onehot    (take_onehot),
    .wb_valid       (wb_valid),
    .wb_bank        (wb_bank),
    .wb_onehot      (wb_onehot),
    .wb_next        (wb_next),
    .wb_lost        (wb_lost),
    .wb_overrun     (wb_overrun),
    .wb_first       (wb_first),
    .wb_done        (wb_done),
    .wb_free        (wb_free),
    .read_request   (read_request),
    .read_addr      (read_addr),
    .room_one       (room_one),
    .room_two       (room_two),
    .header_alloc   (header_alloc),
    .header_word    (header_word),
    .header_last    (header_last),
    .header_after   (header_after),
    .read_alloc     (read_alloc),
    .read_bank      (read_bank),
    .read_last      (read_last),
    .close          (close)
  );

  dsc_out_buffer u_out (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .header_alloc   (header_alloc),
    .header_word    (header_word),
    .header_last    (header_last),
    .header_after   (header_after),
    .read_alloc     (read_alloc),
    .read_bank      (read_bank),
    .read_last      (read_last),
    .close          (close),
    .bank_data_flat (bank_data_flat),
    .credit_return  (credit_return),
    .room_one       (room_one),
    .room_two       (room_two),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_last        (rd_last)
  );

endmodule
