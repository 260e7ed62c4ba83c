module dsc_sequencer #(
  parameter integer ENTRIES = 8
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire [1:0]            part_id,
  input  wire [95:0]           write_ptr_flat,
  input  wire [35:0]           limit_flat,
  input  wire [3:0]            write_claim,
  input  wire [3:0]            grant_valid,
  input  wire [3:0]            grant_flush,
  input  wire [3:0]            grant_over,
  input  wire [4*ENTRIES-1:0]  grant_onehot,
  input  wire [95:0]           grant_next,
  output reg                   words_first,
  output wire [4*ENTRIES-1:0]  favor,
  output wire [23:0]           favor_next,
  output wire                  favor_open,
  output wire [4*ENTRIES-1:0]  look_select,
  input  wire [23:0]           look_end,
  input  wire [15:0]           look_lost,
  input  wire [11:0]           look_tag,
  input  wire                  look_first,
  input  wire                  look_cont,
  input  wire                  look_overrun,
  output wire                  take_valid,
  output wire [1:0]            take_bank,
  output wire [ENTRIES-1:0]    take_onehot,
  output reg                   wb_valid,
  output reg  [1:0]            wb_bank,
  output reg  [ENTRIES-1:0]    wb_onehot,
  output reg  [23:0]           wb_next,
  output reg  [15:0]           wb_lost,
  output reg                   wb_overrun,
  output reg                   wb_first,
  output reg                   wb_done,
  output reg                   wb_free,
  output wire [3:0]            read_request,
  output wire [8:0]            read_addr,
  input  wire                  room_one,
  input  wire                  room_two,
  output wire                  header_alloc,
  output wire [63:0]           header_word,
  output wire                  header_last,
  output wire                  header_after,
  output wire                  read_alloc,
  output wire [1:0]            read_bank,
  output wire                  read_last,
  output wire                  close
);

  `include "dsc_params.vh"

  localparam integer GUARD_AGE = 512 - GUARD;
  localparam [6:0] MAX_WORDS = 7'd64;
  localparam [8:0] LIMIT_MAX = 9'd511 - GUARD[8:0];
  localparam integer RANK = 26;

  // bank pick by class and greatest grant age, ties to the lowest bank
  wire [4*RANK-1:0]    grant_rank;
  wire [95:0]          safe_flat;
  wire [95:0]          moved_flat;
  wire [3:0]           full_flat;
  wire                 done_last;
  wire [3:0]           pick_win;
  wire [1:0]           pick_win_bank;
  reg  [ENTRIES-1:0]   pick_win_onehot;
  reg                  pick_valid;
  reg  [1:0]           pick_bank;
  reg  [ENTRIES-1:0]   pick_onehot;
  reg  [4*ENTRIES-1:0] pick_select;
  reg  [23:0]          pick_next;
  reg  [23:0]          pick_safe;
  reg  [23:0]          pick_moved_safe;
  reg  [3:0]           pick_full;
  reg                  pick_moved;
  reg                  pick_flush;
  reg  [23:0]          win_safe;
  reg  [23:0]          win_moved_safe;
  reg                  win_moved;
  reg                  kill_hold;
  reg                  skip_hold;
  reg                  kill_skip;
  wire                 skip_only;
  wire                 activate;
  reg                  passed_valid;
  reg  [1:0]           passed_bank;
  reg  [ENTRIES-1:0]   passed_onehot;
  reg  [23:0]          passed_next;
  wire                 sa_passed;
  reg                  seg_active;
  reg                  closing;
  integer              k;

  // a done grant drops below every entry with words after a closing header, and below an overrun grant
  assign done_last = words_first | (|grant_over);

  // While a segment can start, a passed window ranks with the overrun grants, so that it starts before them.
  // During a segment or a stall the overrun grants go first, and an overrun passed window loses ties, so that every
  // overrun entry is skipped in turn.
  wire open_start;
  assign open_start = ~seg_active & ~closing & room_two;

  genvar a;
  genvar c;
  generate
    for (a = 0; a < 4; a = a + 1) begin : g_pick
      wire [23:0] age;
      wire [23:0] favored_age;
      wire        named;
      wire        named_over;
      wire [23:0] safe;
      wire [23:0] back;
      wire [3:0]  beats;

      assign age = write_ptr_flat[24*a +: 24] - grant_next[24*a +: 24];

      // a passed window counts its age from its next step before its skips, plus one for the order of bank writes
      assign favored_age = write_ptr_flat[24*a +: 24] - passed_next + 24'd1;
      assign named = passed_valid & (passed_bank == a) & (grant_onehot[ENTRIES*a +: ENTRIES] == passed_onehot);
      assign named_over = ~age[23] & ((|age[22:9]) | (age[8:0] > limit_flat[9*a +: 9]));

      // oldest step that may still be read
      assign safe = write_ptr_flat[24*a +: 24] - {15'd0, limit_flat[9*a +: 9]};
      assign safe_flat[24*a +: 24] = safe;
      assign full_flat[a] = (limit_flat[9*a +: 9] == LIMIT_MAX);

      // oldest safe step after one more write
      assign back = 24'd1 - {15'd0, limit_flat[9*a +: 9]};
      assign moved_flat[24*a +: 24] = write_ptr_flat[24*a +: 24] + back;

      // the two low bits order equal ranks: a passed window first, then other grants, then an overrun passed window
      assign grant_rank[RANK*a +: RANK] = grant_flush[a] ? {~done_last, 25'd0}
                                        : ~named ? {grant_over[a], age[22:0], 2'b01}
                                        : (named_over & ~open_start) ? {1'b1, age[22:0], 2'b00}
                                        : {open_start, favored_age[22:0], 2'b10};

      for (c = 0; c < 4; c = c + 1) begin : g_other
        if (c == a) begin : g_self
          assign beats[c] = 1'b1;
        end else if (c > a) begin : g_upper
          assign beats[c] = ~grant_valid[c] | (grant_rank[RANK*a +: RANK] >= grant_rank[RANK*c +: RANK]);
        end else begin : g_lower
          assign beats[c] = ~grant_valid[c] | (grant_rank[RANK*a +: RANK] > grant_rank[RANK*c +: RANK]);
        end
      end
      assign pick_win[a] = grant_valid[a] & (&beats);
    end
  endgenerate

  assign pick_win_bank = {pick_win[3] | pick_win[2], pick_win[3] | pick_win[1]};

  always @(*) begin
    pick_win_onehot = {ENTRIES{1'b0}};
    win_safe = 24'd0;
    win_moved_safe = 24'd0;
    win_moved = 1'b0;
    for (k = 0; k < 4; k = k + 1) begin
      pick_win_onehot = pick_win_onehot | ({ENTRIES{pick_win[k]}} & grant_onehot[ENTRIES*k +: ENTRIES]);
      win_safe = win_safe | ({24{pick_win[k]}} & safe_flat[24*k +: 24]);
      win_moved_safe = win_moved_safe | ({24{pick_win[k]}} & moved_flat[24*k +: 24]);
      win_moved = win_moved | (pick_win[k] & full_flat[k] & write_claim[k]);
    end
  end

  // an activation voids the picks made before its entry was marked busy
  // A skipped entry is busy for one cycle only, and the pick made from that cycle's grants does not see it. A skip
  // of the passed window voids that pick too, so that no segment starts while the passed window is hidden.
  always @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      kill_hold <= 1'b0;
      skip_hold <= 1'b0;
      kill_skip <= 1'b0;
    end else begin
      pick_valid <= (|grant_valid) & ~activate & ~kill_hold & ~kill_skip;
      kill_hold <= activate;
      skip_hold <= skip_only & passed_valid & sa_passed;
      kill_skip <= skip_hold;
    end
  end

  always @(posedge clk) begin
    pick_bank <= pick_win_bank;
    pick_onehot <= pick_win_onehot;
    pick_next <= grant_next[24*pick_win_bank +: 24];
    pick_safe <= win_safe;
    pick_moved_safe <= win_moved_safe;
    pick_full <= pick_win & full_flat;
    pick_moved <= win_moved;
    pick_flush <= grant_flush[pick_win_bank];
    for (k = 0; k < 4; k = k + 1) begin
      pick_select[ENTRIES*k +: ENTRIES] <= {ENTRIES{pick_win[k]}} & grant_onehot[ENTRIES*k +: ENTRIES];
    end
  end

  // entry read, age and overrun skip
  wire [23:0] look_next;
  wire        look_flush;
  wire [23:0] pick_ptr;
  wire [8:0]  pick_limit;
  wire [23:0] age;
  wire [23:0] remaining;
  wire [23:0] safe;
  wire [23:0] skipped;
  wire [23:0] beyond;
  wire        over;
  wire        gone;
  wire [23:0] start_next;
  wire [23:0] rest;
  wire [23:0] lost_add;
  wire        rest_fits;
  wire        readable;
  wire        safe_moved;

  assign look_select = pick_select;
  assign look_next = pick_next;
  assign look_flush = pick_flush;

  assign pick_ptr = write_ptr_flat[24*pick_bank +: 24];
  assign pick_limit = limit_flat[9*pick_bank +: 9];

  assign age = pick_ptr - look_next;
  assign remaining = look_end - look_next;
  // a write to a full ring loaded at the next two edges moves the safe step on before the start is judged
  assign safe_moved = pick_moved | (|(pick_full & write_claim));
  // the moved step is pick_safe + 1, so the choice enters both subtractions as their carry
  assign safe = safe_moved ? pick_moved_safe : pick_safe;
  assign skipped = pick_moved_safe + ~look_next + {23'd0, safe_moved};
  assign beyond = look_end + ~pick_safe + {23'd0, ~safe_moved};

  assign over = ~look_flush & ~age[23] & ((|age[22:9]) | (age[8:0] > pick_limit));
  assign gone = beyond[23] | (beyond == 24'd0);

  assign start_next = look_flush ? look_end : (~over ? look_next : (gone ? look_end : safe));
  assign rest = (look_flush | (over & gone)) ? 24'd0 : (~over ? remaining : beyond);
  assign lost_add = (look_flush | (over & gone)) ? remaining : (~over ? 24'd0 : skipped);
  assign rest_fits = ~(|rest[23:7]) & ~(rest[6] & (|rest[5:0]));

  // after a skip the first word is the oldest safe one, which exists once a word has been written
  assign readable = over ? (pick_limit != 9'd0) : (~age[23] & (|age[22:0]));

  reg                sa_valid;
  reg  [1:0]         sa_bank;
  reg  [ENTRIES-1:0] sa_onehot;
  reg  [23:0]        sa_next;
  reg  [6:0]         sa_plan;
  reg                sa_ends_span;
  reg                sa_readable;
  reg                sa_done;
  reg                sa_over;
  reg                sa_late;
  reg  [15:0]        sa_lost_add;
  reg                sa_lost_add_big;
  reg  [15:0]        sa_lost;
  reg  [11:0]        sa_tag;
  reg                sa_first;
  reg                sa_cont;
  reg                sa_overrun;

  always @(posedge clk) begin
    if (!rst_n) begin
      sa_valid <= 1'b0;
    end else begin
      sa_valid <= pick_valid & ~activate;
    end
  end

  always @(posedge clk) begin
    sa_bank <= pick_bank;
    sa_onehot <= pick_onehot;
    sa_next <= start_next;
    sa_plan <= rest_fits ? rest[6:0] : MAX_WORDS;
    sa_ends_span <= rest_fits;
    sa_readable <= readable;
    sa_done <= look_flush | (over & gone);
    sa_over <= over;
    sa_late <= over & ~gone & (|pick_full);
    sa_lost_add <= lost_add[15:0];
    sa_lost_add_big <= |lost_add[23:16];
    sa_lost <= look_lost;
    sa_tag <= look_tag;
    sa_first <= look_first;
    sa_cont <= look_cont;
    sa_overrun <= look_overrun | over;
  end

  // write waiting for a full ring
  // a write in the input register in the start cycle takes the bank, so the entry can only be skipped, and the
  // skip lands one step past the write. A bank takes one write in 16 cycles, so one step is enough.
  wire skip_late;
  wire skip_ends;

  assign skip_late = sa_late & write_claim[sa_bank];
  assign skip_ends = skip_late & sa_ends_span & (sa_plan == 7'd1);

  // lost count of the header
  wire [16:0] lost_sum;
  wire [15:0] lost_total;

  assign lost_sum = {1'b0, sa_lost} + {1'b0, sa_lost_add} + {16'd0, skip_late};
  assign lost_total = (sa_lost_add_big | lost_sum[16]) ? 16'hffff : lost_sum[15:0];

  // open segment
  // a write to the bank pauses the segment, and its ends are checked against the live write pointer
  reg  [1:0]         seg_bank;
  reg  [ENTRIES-1:0] seg_onehot;
  reg  [23:0]        seg_next;
  reg  [6:0]         seg_left;
  reg                seg_ends_span;
  reg  [15:0]        seg_lost;
  reg  [11:0]        seg_tag;
  reg                seg_cont;
  wire [23:0]        seg_ptr;
  wire [23:0]        seg_age;
  wire               seg_unwritten;
  wire               seg_guard;
  wire               seg_go;
  wire               issue;
  wire               seg_done;
  wire [23:0]        seg_step;
  wire               close_with_read;
  wire               close_now;
  wire               closing_word;

  assign seg_ptr = write_ptr_flat[24*seg_bank +: 24];
  assign seg_age = seg_ptr - seg_next;
  assign seg_unwritten = seg_age[23] | (seg_age == 24'd0);
  assign seg_guard = ~seg_age[23] & ((|seg_age[22:9]) | (seg_age[8:0] >= GUARD_AGE[8:0]));
  assign seg_go = seg_active & ~write_claim[seg_bank];
  assign close = seg_go & (seg_unwritten | seg_guard);
  assign issue = seg_go & ~seg_unwritten & ~seg_guard & room_one;
  assign seg_done = issue & (seg_left == 7'd1);

  // the window closes with a header-only packet right behind the segment that reached its end,
  // in the same cycle as the last read when the buffer has room for both
  assign seg_step = seg_next + 24'd1;
  assign close_with_read = seg_done & seg_ends_span & room_two;
  assign close_now = closing & room_one;
  assign closing_word = close_with_read | close_now;

  // segment start, header and first read in one cycle
  wire [23:0] first_age;
  wire        first_guard;
  wire        start_room;
  wire        start;
  wire        start_reads;
  wire        start_silent;
  wire        start_single;
  wire        start_held;

  assign first_age = write_ptr_flat[24*sa_bank +: 24] - sa_next;
  assign first_guard = ~first_age[23] & ((|first_age[22:9]) | (first_age[8:0] >= GUARD_AGE[8:0]));

  assign start_reads = ~sa_done & sa_readable;
  assign start_silent = ~sa_done & ~sa_readable;
  assign start_single = start_reads & (sa_plan == 7'd1);
  // while a passed window waits, an overrun entry picked ahead of it is skipped instead of started
  assign start_held = passed_valid & ~sa_passed & sa_over & start_reads;
  assign start_room = start_silent | (sa_done & room_one) | (start_reads & ~write_claim[sa_bank] & ~first_guard & room_two);
  assign start = sa_valid & ~seg_active & ~closing & start_room & ~start_held;

  // an overrun entry that cannot start, behind an open segment or for want of buffer room, is skipped all the same
  assign skip_only = sa_valid & sa_over & ~start & ~seg_done & ~close & ~close_now;

  assign activate = start | skip_only;

  // words-first flag
  always @(posedge clk) begin
    if (!rst_n) begin
      words_first <= 1'b0;
    end else if (activate) begin
      words_first <= start & sa_done & ~sa_over;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      seg_active <= 1'b0;
      closing <= 1'b0;
    end else begin
      if (start) begin
        seg_active <= start_reads & (sa_plan > 7'd1);
      end else if (seg_done | close) begin
        seg_active <= 1'b0;
      end
      if (start) begin
        closing <= start_single & sa_ends_span;
      end else if (seg_done) begin
        closing <= seg_ends_span & ~room_two;
      end else if (close_now) begin
        closing <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      seg_bank <= sa_bank;
      seg_onehot <= sa_onehot;
      seg_next <= sa_next + 24'd1;
      seg_left <= sa_plan - 7'd1;
      seg_ends_span <= sa_ends_span;
      seg_lost <= lost_total;
      seg_tag <= sa_tag;
      seg_cont <= sa_cont;
    end else if (issue) begin
      seg_next <= seg_step;
      seg_left <= seg_left - 7'd1;
    end
  end

  // write-back of the entry
  wire wb_from_stage;
  wire wb_from_segment;
  wire start_sent;

  assign start_sent = start & start_reads;

  assign wb_from_stage = skip_only | (start & ~(start_reads & (sa_plan > 7'd1)) & ~(start_single & sa_ends_span));
  assign wb_from_segment = (seg_done & (~seg_ends_span | close_with_read)) | close | close_now;

  always @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wb_from_stage | wb_from_segment;
    end
  end

  always @(posedge clk) begin
    if (wb_from_stage) begin
      wb_bank <= sa_bank;
      wb_onehot <= sa_onehot;
      wb_next <= sa_next + {23'd0, start_sent | skip_late};
      wb_lost <= lost_total;
      wb_overrun <= sa_overrun & ~start_sent;
      wb_first <= sa_first & ~start_sent;
      wb_done <= sa_done | skip_ends;
      wb_free <= start & sa_done;
    end else if (wb_from_segment) begin
      wb_bank <= seg_bank;
      wb_onehot <= seg_onehot;
      wb_next <= seg_done ? seg_step : seg_next;
      wb_lost <= seg_lost;
      wb_overrun <= 1'b0;
      wb_first <= 1'b0;
      wb_done <= 1'b0;
      wb_free <= closing_word;
    end
  end

  // window passed over after its segment end
  // The pick that follows a segment end cannot see the ended window, so the next segment may pass it over. The
  // passed window then ranks by the next step that it had at its segment end until it starts, whatever skips move
  // its entry meanwhile, so it waits behind that one segment only.
  reg                ended_valid;
  reg  [1:0]         ended_bank;
  reg  [ENTRIES-1:0] ended_onehot;
  reg  [23:0]        ended_next;
  wire               seg_kept;
  wire [23:0]        ended_age;
  wire               ended_older;
  wire               sa_ended;
  wire               passed_set;
  wire               passed_clear;
  wire               ended_clear;
  assign seg_kept = (seg_done & ~seg_ends_span) | close;

  assign sa_ended = (sa_bank == ended_bank) & (sa_onehot == ended_onehot);
  assign sa_passed = (sa_bank == passed_bank) & (sa_onehot == passed_onehot);
  // the ended window is passed over only by a start that it would have won, by age and then by bank
  assign ended_age = write_ptr_flat[24*ended_bank +: 24] - ended_next;
  assign ended_older = (ended_age > first_age) | ((ended_age == first_age) & (ended_bank < sa_bank));
  assign passed_set = start_sent & ended_valid & ~sa_ended & ended_older;
  assign passed_clear = activate & sa_passed & (start | sa_done | skip_ends);
  assign ended_clear = activate & sa_ended & (start | sa_done | skip_ends);

  always @(posedge clk) begin
    if (!rst_n) begin
      ended_valid <= 1'b0;
      passed_valid <= 1'b0;
    end else begin
      if (seg_kept) begin
        ended_valid <= 1'b1;
      end else if (start_sent | ended_clear) begin
        ended_valid <= 1'b0;
      end
      if (passed_set) begin
        passed_valid <= 1'b1;
      end else if (passed_clear) begin
        passed_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (seg_kept) begin
      ended_bank <= seg_bank;
      ended_onehot <= seg_onehot;
      ended_next <= seg_done ? seg_step : seg_next;
    end
    if (passed_set) begin
      passed_bank <= ended_bank;
      passed_onehot <= ended_onehot;
      passed_next <= ended_next;
    end
  end

  assign favor = {4*ENTRIES{passed_valid}} & ({{(3*ENTRIES){1'b0}}, passed_onehot} << (ENTRIES*passed_bank));
  assign favor_next = passed_next;
  assign favor_open = open_start;

  // to the parking store, the banks and the output buffer
  assign take_valid = activate;
  assign take_bank = sa_bank;
  assign take_onehot = sa_onehot;

  assign header_alloc = (start & ~start_silent) | closing_word;
  assign header_word = closing_word ? {4'h1, seg_tag, part_id, seg_bank, 1'b0, seg_cont, 2'b01, seg_lost, (close_now ? seg_next : seg_step)}
                                 : {4'h1, sa_tag, part_id, sa_bank, sa_first, sa_cont, sa_overrun, sa_done, lost_total, sa_next};
  assign header_last = closing_word | sa_done;
  assign header_after = close_with_read;

  assign read_alloc = (start & start_reads) | issue;
  assign read_bank = start ? sa_bank : seg_bank;
  assign read_last = start ? start_single : (seg_left == 7'd1);
  assign read_addr = start ? sa_next[8:0] : seg_next[8:0];
  assign read_request = {4{read_alloc}} & (4'd1 << read_bank);

endmodule
