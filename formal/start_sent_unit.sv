module start_sent_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  part_id,
  input  wire [95:0] write_ptr_flat,
  input  wire [35:0] limit_flat,
  input  wire [3:0]  write_claim,
  input  wire        room_one,
  input  wire        room_two,
  input  wire        span_valid,
  input  wire [1:0]  span_bank,
  input  wire [11:0] span_tag,
  input  wire [23:0] span_start,
  input  wire [23:0] span_end,
  input  wire        span_cont,
  input  wire        span_empty,
  input  wire [11:0] newest_tag
);

  `include "dsc_params.vh"

  localparam integer ENTRIES = N_PARK / 4;
  localparam integer TOTAL = 4 * ENTRIES;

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
  wire [11:0]          tag_oldest;
  wire [3:0]           park_free;
  wire [3:0]           read_request;
  wire [8:0]           read_addr;
  wire                 header_alloc;
  wire [63:0]          header_word;
  wire                 header_last;
  wire                 header_after;
  wire                 read_alloc;
  wire [1:0]           read_bank;
  wire                 read_last;
  wire                 close;

  dsc_park_store #(
    .ENTRIES (ENTRIES)
  ) u_park (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .write_ptr_flat (write_ptr_flat),
    .limit_flat     (limit_flat),
`ifdef ROOM_PORT
    .room           (room_one),
`endif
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

  dsc_sequencer #(
    .ENTRIES (ENTRIES)
  ) u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .part_id        (part_id),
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

  // checks and the span assumption begin with the first reset, after which rst_n is free
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  wire checking = reset_seen;

  // what the span proof gives of every span that is not empty
  wire [23:0] span_left = span_end - span_start;

  always @(*) begin
    if (checking && span_valid && !span_empty) begin
      assume ((span_left != 24'd0) && !span_left[23]);
    end
  end

  // start_sent clears the first flag of a stage write-back only in this case, which never occurs
  always @(*) begin
    if (checking) begin
      first_kept: assert (!(u_seq.wb_from_stage & u_seq.start_sent & u_seq.sa_first));
    end
  end

  function automatic logic single(input logic [4*ENTRIES-1:0] bits);
    single = (bits & (bits - 1'b1)) == '0;
  endfunction

  // steps left in a span, end less next, from 1 to 2^23 - 1
  function automatic logic fits(input logic [23:0] left);
    fits = (left != 24'd0) && !left[23];
  endfunction

  function automatic logic [23:0] field(input logic [24*TOTAL-1:0] flat, input integer index);
    field = flat[24*index +: 24];
  endfunction

  // at most one entry named in each stage
  always @(*) begin
    if (checking) begin
      for (int b = 0; b < 4; b++) begin
        if (u_park.grant_valid[b]) begin
          assert (single(u_park.grant_onehot[ENTRIES*b +: ENTRIES]));
        end
      end
      if (u_seq.pick_valid) begin
        assert (single(u_seq.pick_onehot));
        assert (u_seq.pick_select == ({{(3*ENTRIES){1'b0}}, u_seq.pick_onehot} << (ENTRIES*u_seq.pick_bank)));
        assert (u_seq.pick_moved_safe == u_seq.pick_safe + 24'd1);
      end
      if (u_seq.sa_valid) begin
        assert (single(u_seq.sa_onehot));
      end
      if (u_seq.seg_active || u_seq.closing) begin
        assert (single(u_seq.seg_onehot));
      end
      if (u_seq.wb_valid) begin
        assert (single(u_seq.wb_onehot));
      end
      if (u_seq.ended_valid) begin
        assert (single(u_seq.ended_onehot));
      end
      if (u_seq.passed_valid) begin
        assert (single(u_seq.passed_onehot));
      end
      assert (!(u_seq.seg_active && u_seq.closing));
    end
  end

  // every entry against the stages that name it
  genvar e;
  generate
    for (e = 0; e < TOTAL; e = e + 1) begin : g_entry
      localparam [1:0] BANK = e / ENTRIES;
      localparam integer INDEX = e % ENTRIES;
      wire        valid = u_park.valid[e];
      wire        busy = u_park.busy[e];
      wire        flush = u_park.flush[e];
      wire [23:0] next = field(u_park.next_flat, e);
      wire [23:0] finish = field(u_park.end_flat, e);
      wire        granted = u_park.grant_onehot[e];
      wire        picked = u_seq.pick_select[e];
      wire        staged = (u_seq.sa_bank == BANK) && u_seq.sa_onehot[INDEX];
      wire        segment = (u_seq.seg_bank == BANK) && u_seq.seg_onehot[INDEX];
      wire        written = (u_seq.wb_bank == BANK) && u_seq.wb_onehot[INDEX];
      wire [23:0] stage_left = finish - u_seq.sa_next;
      wire [23:0] segment_left = finish - u_seq.seg_next;
      wire [23:0] written_left = finish - u_seq.wb_next;

      always @(*) begin
        if (checking) begin
          if (busy) begin
            assert (valid);
          end
          if (valid && !flush) begin
            assert (fits(finish - next));
          end

          if (u_park.grant_valid[BANK] && granted) begin
            assert (valid);
            assert (flush == u_park.grant_flush[BANK]);
            assert (next == u_park.grant_next[24*BANK +: 24]);
            if (!u_seq.kill_hold) begin
              assert (!busy);
            end
          end

          if (u_seq.pick_valid && picked) begin
            assert (valid && !busy);
            assert (flush == u_seq.pick_flush);
            assert (next == u_seq.pick_next);
          end

          if (u_seq.sa_valid && staged) begin
            assert (valid && !busy);
            if (!u_seq.sa_done) begin
              assert (!flush);
              assert (fits(stage_left));
              assert (u_seq.sa_plan != 7'd0);
              if (u_seq.sa_ends_span) begin
                assert (stage_left == {17'd0, u_seq.sa_plan});
              end else begin
                assert (stage_left > {17'd0, u_seq.sa_plan});
              end
            end
          end

          if ((u_seq.seg_active || u_seq.closing) && segment) begin
            assert (valid && busy && !flush);
          end
          if (u_seq.seg_active && segment) begin
            assert (u_seq.seg_left != 7'd0);
            assert (fits(segment_left));
            if (u_seq.seg_ends_span) begin
              assert (segment_left == {17'd0, u_seq.seg_left});
            end else begin
              assert (segment_left > {17'd0, u_seq.seg_left});
            end
          end

          if (u_seq.wb_valid && written) begin
            assert (valid && busy);
            assert (!((u_seq.seg_active || u_seq.closing) && segment));
            if (!u_seq.wb_free && !u_seq.wb_done) begin
              assert (fits(written_left));
            end
          end
        end
      end
    end
  endgenerate

endmodule
