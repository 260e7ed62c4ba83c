module dsc_park_store #(
  parameter integer ENTRIES = 8
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  test_mode,
  input  wire [95:0]           write_ptr_flat,
  input  wire [35:0]           limit_flat,
  input  wire                  room,
  input  wire                  words_first,
  input  wire [4*ENTRIES-1:0]  favor,
  input  wire [23:0]           favor_next,
  input  wire                  favor_open,
  input  wire                  span_valid,
  input  wire [1:0]            span_bank,
  input  wire [11:0]           span_tag,
  input  wire [23:0]           span_start,
  input  wire [23:0]           span_end,
  input  wire                  span_cont,
  input  wire                  span_empty,
  input  wire                  take_valid,
  input  wire [1:0]            take_bank,
  input  wire [ENTRIES-1:0]    take_onehot,
  input  wire                  wb_valid,
  input  wire [1:0]            wb_bank,
  input  wire [ENTRIES-1:0]    wb_onehot,
  input  wire [23:0]           wb_next,
  input  wire [15:0]           wb_lost,
  input  wire                  wb_overrun,
  input  wire                  wb_first,
  input  wire                  wb_done,
  input  wire                  wb_free,
  input  wire [4*ENTRIES-1:0]  look_select,
  output reg  [23:0]           look_end,
  output reg  [15:0]           look_lost,
  output reg  [11:0]           look_tag,
  output reg                   look_first,
  output reg                   look_cont,
  output reg                   look_overrun,
  output wire [3:0]            grant_valid,
  output wire [3:0]            grant_flush,
  output wire [3:0]            grant_over,
  output wire [4*ENTRIES-1:0]  grant_onehot,
  output wire [95:0]           grant_next,
  input  wire [11:0]           newest_tag,
  output wire [11:0]           tag_oldest,
  output wire [3:0]            park_free
);

  localparam integer TOTAL = 4 * ENTRIES;
  localparam integer PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  wire [TOTAL-1:0]    valid;
  wire [TOTAL-1:0]    busy;
  wire [TOTAL-1:0]    flush;
  wire [TOTAL-1:0]    first;
  wire [TOTAL-1:0]    cont;
  wire [TOTAL-1:0]    overrun;
  wire [24*TOTAL-1:0] next_flat;
  wire [24*TOTAL-1:0] end_flat;
  wire [16*TOTAL-1:0] lost_flat;
  wire [12*TOTAL-1:0] tag_flat;

  wire                span_write;
  wire [23:0]         span_ptr;
  wire [23:0]         span_ahead;
  wire                span_lost;
  wire [ENTRIES-1:0]  span_free;
  reg  [ENTRIES-1:0]  bank_valid;
  wire [ENTRIES-1:0]  span_slot;
  wire                wb_same_bank;

  integer k;

  // lowest free entry of the span's bank
  assign span_write = span_valid & ~span_empty;

  always @(*) begin
    bank_valid = {ENTRIES{1'b0}};
    for (k = 0; k < 4; k = k + 1) begin
      if (span_bank == k[1:0]) begin
        bank_valid = valid[ENTRIES*k +: ENTRIES];
      end
    end
  end

  assign span_free = ~bank_valid;
  assign span_slot = span_free & (~span_free + 1'b1);

  // a span that starts 2^22 or more ahead is lost whole, and its words are counted when the window is closed
  assign span_ptr = write_ptr_flat[24*span_bank +: 24];
  assign span_ahead = span_start - span_ptr;
  assign span_lost = (span_ahead[23:22] == 2'b01);

  assign wb_same_bank = wb_valid & (wb_bank == span_bank);

  // age order against a new next step, for the span and for the write-back
  // the carry-in breaks ties toward the lower index, so no equality test is needed
  wire [ENTRIES-1:0] span_mark;
  wire [ENTRIES-1:0] wb_mark;

  genvar c;
  generate
    for (c = 0; c < ENTRIES; c = c + 1) begin : g_compare
      localparam [ENTRIES-1:0] BELOW = {ENTRIES{1'b1}} >> (ENTRIES - c);
      wire [23:0] span_other;
      wire [23:0] span_diff;
      wire [23:0] wb_other;
      wire [23:0] wb_diff;
      wire        span_after;
      wire        wb_after;

      assign span_after = |(span_slot & BELOW);
      assign wb_after = |(wb_onehot & BELOW);

      // when both land in one bank the span compares against the written-back value
      assign span_other = (wb_same_bank & wb_onehot[c]) ? wb_next : next_flat[24*(ENTRIES*span_bank+c) +: 24];
      assign span_diff = span_other + ~span_start + {23'd0, span_after};
      assign span_mark[c] = span_diff[23] ^ span_after;

      assign wb_other = next_flat[24*(ENTRIES*wb_bank+c) +: 24];
      assign wb_diff = wb_other + ~wb_next + {23'd0, wb_after};
      assign wb_mark[c] = wb_diff[23] ^ wb_after;
    end
  endgenerate

  // entries
  genvar b;
  genvar i;
  genvar j;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      localparam [1:0] BANK = b;
      wire               span_here;
      wire               wb_here;
      wire               take_here;
      wire [PAIRS-1:0]   order;

      assign span_here = span_write & (span_bank == BANK);
      assign wb_here = wb_valid & (wb_bank == BANK);
      assign take_here = take_valid & (take_bank == BANK);

      for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
        localparam integer E = ENTRIES * b + i;
        wire       load;
        wire       update;
        wire       fixed_clk;
        wire       state_clk;
        reg        is_valid;
        reg        is_busy;
        reg [11:0] tag;
        reg [23:0] finish;
        reg        is_cont;
        reg [23:0] next;
        reg [15:0] lost;
        reg        is_first;
        reg        is_overrun;
        reg        is_flush;

        assign load = span_here & span_slot[i];
        assign update = wb_here & wb_onehot[i];

        always @(posedge clk) begin
          if (!rst_n) begin
            is_valid <= 1'b0;
            is_busy <= 1'b0;
          end else begin
            if (load) begin
              is_valid <= 1'b1;
            end else if (update & wb_free) begin
              is_valid <= 1'b0;
            end
            if (take_here & take_onehot[i]) begin
              is_busy <= 1'b1;
            end else if (update) begin
              is_busy <= 1'b0;
            end
          end
        end

        // fields written once per span
        dsc_clock_gate u_fixed_gate (
          .clk       (clk),
          .enable    (load),
          .test_mode (test_mode),
          .gclk      (fixed_clk)
        );

        always @(posedge fixed_clk) begin
          tag <= span_tag;
          finish <= span_end;
          is_cont <= span_cont;
        end

        // fields moved by the sequencer
        dsc_clock_gate u_state_gate (
          .clk       (clk),
          .enable    (load | update),
          .test_mode (test_mode),
          .gclk      (state_clk)
        );

        always @(posedge state_clk) begin
          if (load) begin
            next <= span_start;
            lost <= 16'd0;
            is_first <= 1'b1;
            is_overrun <= span_lost;
            is_flush <= span_lost;
          end else begin
            next <= wb_next;
            lost <= wb_lost;
            is_first <= wb_first;
            is_overrun <= wb_overrun;
            is_flush <= wb_done;
          end
        end

        assign valid[E] = is_valid;
        assign busy[E] = is_busy;
        assign flush[E] = is_flush;
        assign first[E] = is_first;
        assign cont[E] = is_cont;
        assign overrun[E] = is_overrun;
        assign tag_flat[12*E +: 12] = tag;
        assign end_flat[24*E +: 24] = finish;
        assign next_flat[24*E +: 24] = next;
        assign lost_flat[16*E +: 16] = lost;
      end

      for (i = 0; i < ENTRIES; i = i + 1) begin : g_row
        for (j = i + 1; j < ENTRIES; j = j + 1) begin : g_col
          localparam integer P = i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
          reg at_least_as_old;

          always @(posedge clk) begin
            if (span_here & span_slot[i]) begin
              at_least_as_old <= span_mark[j];
            end else if (span_here & span_slot[j]) begin
              at_least_as_old <= span_mark[i];
            end else if (wb_here & wb_onehot[i]) begin
              at_least_as_old <= wb_mark[j];
            end else if (wb_here & wb_onehot[j]) begin
              at_least_as_old <= wb_mark[i];
            end
          end

          assign order[P] = at_least_as_old;
        end
      end

      dsc_bank_grant #(
        .ENTRIES (ENTRIES)
      ) u_grant (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_ptr    (write_ptr_flat[24*b +: 24]),
        .limit        (limit_flat[9*b +: 9]),
        .room         (room),
        .words_first  (words_first),
        .favor        (favor[ENTRIES*b +: ENTRIES]),
        .favor_next   (favor_next),
        .favor_open   (favor_open),
        .valid        (valid[ENTRIES*b +: ENTRIES]),
        .busy         (busy[ENTRIES*b +: ENTRIES]),
        .flush        (flush[ENTRIES*b +: ENTRIES]),
        .next_flat    (next_flat[24*ENTRIES*b +: 24*ENTRIES]),
        .order        (order),
        .grant_valid  (grant_valid[b]),
        .grant_flush  (grant_flush[b]),
        .grant_over   (grant_over[b]),
        .grant_onehot (grant_onehot[ENTRIES*b +: ENTRIES]),
        .grant_next   (grant_next[24*b +: 24])
      );
    end
  endgenerate

  // read port for the sequencer
  always @(*) begin
    look_end = 24'd0;
    look_lost = 16'd0;
    look_tag = 12'd0;
    look_first = 1'b0;
    look_cont = 1'b0;
    look_overrun = 1'b0;
    for (k = 0; k < TOTAL; k = k + 1) begin
      look_end = look_end | ({24{look_select[k]}} & end_flat[24*k +: 24]);
      look_lost = look_lost | ({16{look_select[k]}} & lost_flat[16*k +: 16]);
      look_tag = look_tag | ({12{look_select[k]}} & tag_flat[12*k +: 12]);
      look_first = look_first | (look_select[k] & first[k]);
      look_cont = look_cont | (look_select[k] & cont[k]);
      look_overrun = look_overrun | (look_select[k] & overrun[k]);
    end
  end

  // free pulses, one per bank and cycle
  // an empty span and a freed entry can fall in the same cycle, so the second pulse waits
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_free
      localparam [1:0] BANK = b;
      wire [2:0] events;
      wire [2:0] total;
      reg  [2:0] pending;
      reg        pulse;

      assign events = {2'd0, span_valid & span_empty & (span_bank == BANK)} + {2'd0, wb_valid & wb_free & (wb_bank == BANK)};
      assign total = pending + events;

      always @(posedge clk) begin
        if (!rst_n) begin
          pending <= 3'd0;
          pulse <= 1'b0;
        end else begin
          pending <= (total == 3'd0) ? 3'd0 : total - 3'd1;
          pulse <= (total != 3'd0);
        end
      end

      assign park_free[b] = pulse;
    end
  endgenerate

  dsc_tag_oldest #(
    .TOTAL (TOTAL)
  ) u_tag_oldest (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (valid),
    .tag_flat   (tag_flat),
    .newest_tag (newest_tag),
    .tag_oldest (tag_oldest)
  );

endmodule
