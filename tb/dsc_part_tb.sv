`timescale 1ns/1ps

module dsc_part_tb;

  import dsc_ref_pkg::step_diff;
  import dsc_ref_pkg::channel_word;
  import dsc_ref_pkg::seed_set_t;
  import dsc_ref_pkg::bounds_t;
  import dsc_ref_pkg::octet_bounds;
  import dsc_ref_pkg::span_t;
  import dsc_ref_pkg::octet_span;
  import dsc_ref_pkg::continuation_span;
  import dsc_ref_pkg::part_trigger_word;
  import dsc_ref_pkg::config_word;
  import dsc_ref_pkg::header_t;
  import dsc_ref_pkg::header_decode;
  import dsc_ref_pkg::dsc_oldest_trace;

  `include "dsc_params.vh"

  localparam int BANKS = 4;
  localparam int ENTRIES = N_PARK / 4;
  localparam int SEGMENT = 64;
  localparam int SAFE_AGE = 512 - GUARD;
  localparam int MAX_WINDOWS = 512;
  localparam int FREE_SLACK = 16;
  localparam int EARLY_SLACK = 24;
  localparam int AGE_SLACK = 2;
  // interface bounds: the age of an entry with words from its first grant, the cycles from the rd_last of the
  // segment that passed over an ended window to that window's start or skip, and the done entries' closing packets
  // that may follow each other while an entry with words is eligible
  localparam int AGE_BOUND = SAFE_AGE + N_PARK / 2;
  localparam int PICK_DELAY = 4;
  localparam int START_SPACING = 4;
  localparam int WORDS_FIRST_PASSES = 1;
  // a grant in cycle n starts in cycle n+3 and its header is on rd_data in cycle n+5 at the earliest, so a closing
  // packet seen sooner after the entry became eligible was picked without it
  localparam int WORDS_FIRST_LATENCY = 5;
  // tag_oldest comes from a sweep over the entries and may trail by two sweeps
  localparam int TAG_SETTLE = 2 * N_PARK + 16;
  localparam int QUIET_AFTER_STALL = 64;
  // ages are modulo 2^24, so the age checks mean nothing for a window parked over 2^22 steps ago
  localparam int ANCIENT_CYCLES = 16 * (1 << 22);

  // the top spends edges 0 to 2 of the 11-cycle trigger latency, the partition the other nine
  localparam int ENTRY_LATENCY = 9;
  // grant, read issue, output buffer and output register after the entry
  localparam int HEADER_LATENCY = ENTRY_LATENCY + 4;
  // 30 ns at rst_core_n and the top's two synchronizer stages
  localparam int RESET_CYCLES = 5;
  localparam int TRIGGER_GAP = 5;
  localparam int OLDEST_LAG = 2 * N_PARK + ENTRY_LATENCY + 4;
  localparam int OLDEST_LEAD = 8;

  logic        clk_core;
  logic        rst_n;
  logic [1:0]  part_id;
  logic        cw_valid;
  logic [1:0]  cw_bank;
  logic [63:0] cw_data;
  logic        tc_valid;
  logic [63:0] tc_data;
  wire         tc_credit;
  wire  [3:0]  park_free;
  wire  [11:0] tag_oldest;
  wire         rd_valid;
  wire  [63:0] rd_data;
  wire         rd_last;
  logic        rd_ready;
  logic        scan_en;
  logic        test_mode;
  logic [5:0]  scan_in;
  wire  [5:0]  scan_out;

  dsc_part dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .part_id    (part_id),
    .cw_valid   (cw_valid),
    .cw_bank    (cw_bank),
    .cw_data    (cw_data),
    .tc_valid   (tc_valid),
    .tc_data    (tc_data),
    .tc_credit  (tc_credit),
    .park_free  (park_free),
    .tag_oldest (tag_oldest),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_last    (rd_last),
    .rd_ready   (rd_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run state
  int          cycle;
  int          errors;
  string       test_name;
  int          part;
  int          seed;
  bit          verbose;
  int unsigned rng_stimulus;
  int unsigned rng_channel;
  int unsigned rng_drain;
  real         period_ns;

  // channelizer
  bit          chan_enable;
  int          chan_from;
  bit          chan_hold;
  bit          chan_idle;
  int          chan_gap_pct;
  int          chan_slot;
  logic [23:0] chan_step;
  logic [23:0] wp [BANKS];
  logic [23:0] wp_log [BANKS][256];
  int          written [BANKS];
  int          write_cycle [BANKS][4096];
  logic [23:0] chan_offset;

  // commands and credits
  int          cmd_credits;
  int          park_credits [BANKS];
  int          next_command;
  int          credit_waits;
  int          last_send;
  int          commands_sent;
  int          credit_pulses;
  int          last_credit;

  // configuration as the partition holds it
  int          margin_pre;
  int          margin_post;
  seed_set_t   seeds [4];
  bounds_t     bounds;

  // tags and trigger history
  logic [11:0] next_tag;
  logic [11:0] newest;
  logic [23:0] hist_time [4];
  logic [11:0] hist_tag [4];
  logic [15:0] hist_dm [4];
  bit          hist_merge [4];
  int          trig_tag;
  int          trig_window [BANKS];
  int          trig_cycle;

  // expected windows
  typedef struct {
    bit          open;
    bit          far;
    logic [11:0] tag;
    int          bank;
    bit          cont;
    logic [23:0] start;
    logic [23:0] stop;
    logic [23:0] next;
    int          lost;
    bit          started;
    int          sent;
    int          segments;
    int          words;
    int          short_segment;
    int          header_only;
    int          first_header;
    logic [23:0] first_time;
    int          done;
  } window_t;

  window_t     win [MAX_WINDOWS];
  int          win_cursor;
  int          open_count [BANKS];
  int          finals [BANKS];
  int          empties [BANKS];

  // park_free bookkeeping
  int          free_pulses [BANKS];
  int          due_ring [BANKS][1024];
  int          due_total [BANKS];
  bit          free_late [BANKS];
  int          last_free [BANKS];

  // read stream
  int          drain_mode;
  int          drain_pct;
  int          drain_until;
  int          skid_count;
  int          last_stall;
  int          watch_from;
  int          reset_quiet_from;
  bit          watching;
  bit          expect_silence;
  bit          pk_open;
  int          pk_window;
  int          pk_bank;
  logic [23:0] pk_time;
  int          pk_words;
  int          pk_arrival [16];
  int          data_words;
  int          headers;
  int          last_word;
  int          word_before;
  int          issue_checks;
  bit          rate_on;
  int          rate_words;
  int          rate_first;
  int          rate_last;

  // tag_oldest tracking
  bit          tags_dirty;
  logic [11:0] oldest_expected;
  int          tag_mismatch;
  logic [11:0] park_hold_tag;
  int          park_hold_until;
  bit          oldest_each_cycle;
  int          oldest_checks;
  logic [11:0] oldest_seen [256];
  dsc_oldest_trace oldest_trace;

  // packets as they left, for order checks
  bit          allow_empty;
  int          ended_window;
  int          ended_cycle;
  int          ended_packets;
  logic [23:0] ended_next;
  bit          ended_oldest;
  int          ended_passed;
  int          ended_waits;
  int          ended_worst;
  int          wait_window;
  int          wait_following;
  int          wait_bank;
  logic [23:0] wait_next;
  int          wait_until;
  bit          wait_quiet;
  int          exact_skips;
  int          empty_segments;
  int          log_window [$];
  int          log_words [$];
  int          log_cycle [$];
  bit          log_final [$];
  logic [23:0] log_time [$];

  // done stream
  bit          stream_on;
  int          stream_waiting;
  int          stream_elapsed;
  int          stream_words;
  int          stream_closes;
  int          stream_closes_before;
  int          stream_last_close;
  int          stream_gaps [9];
  int          stream_triggers;
  int          stream_fewest_held;
  int          stream_segments_before;
  logic [23:0] stream_next_seen;
  int          stream_age_from;
  int          stream_age_at;
  int          stream_age_max;
  int          stream_age_worst;
  int          stream_ready_cycle;
  int          stream_parked;
  int          stream_previous;
  int          stream_passed;
  int          stream_passed_worst;
  int          stream_served;
  int          stream_bound_checks;

  localparam int DRAIN_FULL = 0;
  localparam int DRAIN_OFF = 1;
  localparam int DRAIN_RANDOM = 2;
  localparam int DRAIN_SHARED = 3;

  // helpers
  function automatic int unsigned shuffle(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return (state == 0) ? 32'h2545F491 : state;
  endfunction

  function automatic int stimulus_below(int limit);
    rng_stimulus = shuffle(rng_stimulus);
    return int'(rng_stimulus % limit);
  endfunction

  function automatic int stimulus_range(int low, int high);
    return low + stimulus_below(high - low + 1);
  endfunction

  int          fail_kinds [string];

  // messages that differ only in their numbers count as one kind, and each kind is printed three times
  function automatic string fail_kind(string message);
    string kind;
    byte   c;
    kind = "";
    for (int i = 0; i < message.len(); i++) begin
      c = message[i];
      if ((c >= "0" && c <= "9") || (c >= "a" && c <= "f" && i > 0 && message[i - 1] >= "0"
          && message[i - 1] <= "9"))
        continue;
      kind = {kind, string'(c)};
    end
    return kind;
  endfunction

  function automatic void fail(string message);
    string kind;
    kind = fail_kind(message);
    errors++;
    if (fail_kinds.exists(kind)) fail_kinds[kind]++;
    else fail_kinds[kind] = 1;
    if (fail_kinds[kind] <= 3)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // channel steps keep counting across resets, so words left in a ring from before never match
  function automatic logic [63:0] chan_word(int octet, logic [23:0] step);
    return channel_word(4'(octet), step + chan_offset);
  endfunction

  function automatic void update_bounds();
    bounds = octet_bounds(seeds[part]);
  endfunction

  function automatic span_t span_of(int b, logic [15:0] dm, logic [23:0] arrival);
    return octet_span(arrival, dm, bounds.low[b], bounds.high[b], 16'(margin_pre), 16'(margin_post));
  endfunction

  function automatic logic [11:0] compute_oldest();
    bit found;
    logic [11:0] best_tag;
    logic [11:0] distance;
    logic [11:0] best_distance;
    found = 1'b0;
    best_tag = 12'd0;
    best_distance = 0;
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      if (win[i].open) begin
        distance = newest - win[i].tag;
        if (!found || distance > best_distance) begin
          found = 1'b1;
          best_tag = win[i].tag;
          best_distance = distance;
        end
      end
    end

    // the trigger being parked holds its tag until its last octet is done, whether or not it writes an entry
    if (cycle < park_hold_until) begin
      distance = newest - park_hold_tag;
      if (!found || distance > best_distance) begin
        found = 1'b1;
        best_tag = park_hold_tag;
      end
    end
    return found ? best_tag : newest + 12'd1;
  endfunction

  function automatic bit ancient(int id);
    return cycle - win[id].sent > ANCIENT_CYCLES;
  endfunction

  function automatic void log_packet(int id, int words, bit final_flag);
    log_window.push_back(id);
    log_words.push_back(words);
    log_cycle.push_back(cycle);
    log_final.push_back(final_flag);
    log_time.push_back(pk_time);
  endfunction

  // the port value is judged OLDEST_LEAD cycles late, against the model's values around it
  function automatic void check_oldest_cycle();
    int judged;
    oldest_trace.record(cycle, oldest_expected);
    oldest_seen[cycle % 256] = tag_oldest;
    judged = cycle - OLDEST_LEAD;
    if (cycle - last_stall > QUIET_AFTER_STALL + OLDEST_LEAD && judged - watch_from > 2) begin
      oldest_checks++;
      if (!oldest_trace.allowed(judged, oldest_seen[judged % 256], OLDEST_LAG, OLDEST_LEAD))
        fail($sformatf("tag_oldest %0d in cycle %0d, which the held tags gave in none of the %0d cycles before it and %0d after (model %0d, newest %0d)",
                       oldest_seen[judged % 256], judged, OLDEST_LAG, OLDEST_LEAD, oldest_expected, newest));
    end
  endfunction

  function automatic string window_name(int id);
    string kind;
    kind = win[id].cont ? " continuation" : "";
    return $sformatf("window %0d (tag %0d bank %0d span %0d..%0d%s)", id, win[id].tag, win[id].bank,
                     win[id].start, win[id].stop, kind);
  endfunction

  // scoreboard
  function automatic int window_alloc();
    int k;
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      k = (win_cursor + i) % MAX_WINDOWS;
      if (!win[k].open) begin
        win_cursor = (k + 1) % MAX_WINDOWS;
        return k;
      end
    end
    return -1;
  endfunction

  function automatic void expect_free(int b, int at);
    due_ring[b][at % 1024]++;
  endfunction

  function automatic void close_window(int id);
    order_closing(id);
    win[id].open = 1'b0;
    win[id].done = cycle;
    open_count[win[id].bank]--;
    finals[win[id].bank]++;
    expect_free(win[id].bank, cycle + FREE_SLACK);
    tags_dirty = 1'b1;
  endfunction

  // a closing packet carries the span end, which is also the start of the next window of a chain
  function automatic int find_window(int b, logic [11:0] tag, bit cont, logic [23:0] time_field, bit closing);
    int best;
    int best_skip;
    int skip;
    best = -1;
    best_skip = 0;
    if (closing)
      for (int i = 0; i < MAX_WINDOWS; i++)
        if (win[i].open && win[i].bank == b && win[i].tag == tag && win[i].cont == cont && win[i].stop == time_field)
          return i;
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      if (win[i].open && win[i].bank == b && win[i].tag == tag && win[i].cont == cont) begin
        skip = step_diff(time_field, win[i].next);
        if (skip >= 0 && step_diff(win[i].stop, time_field) >= 0 && (best < 0 || skip < best_skip)) begin
          best = i;
          best_skip = skip;
        end
      end
    end
    return best;
  endfunction

  function automatic void check_order(int id, int b, int passed);
    int age_w;
    int age_v;
    int bv;
    bit closing [BANKS];

    // an entry with no word left goes ahead of the ready entries of its bank
    for (int k = 0; k < BANKS; k++) closing[k] = 1'b0;
    for (int i = 0; i < MAX_WINDOWS; i++)
      if (win[i].open && (win[i].far || win[i].next == win[i].stop)) closing[win[i].bank] = 1'b1;

    age_w = step_diff(wp[b], win[id].next);
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      if (i != id && win[i].open && !win[i].far && !closing[win[i].bank] && cycle - win[i].sent > 24) begin
        bv = win[i].bank;
        age_v = step_diff(wp[bv], win[i].next);
        if (age_v >= 1 && win[i].next != win[i].stop && age_v < SAFE_AGE - 1 && age_v <= written[bv]
            && age_v > age_w + AGE_SLACK) begin
          if (i == passed) ended_passed++;
          else
            fail($sformatf("segment of %s started at age %0d while %s waited at age %0d",
                           window_name(id), age_w, window_name(i), age_v));
        end
      end
    end
  endfunction

  // the window that ended the last segment while it was the oldest waits behind one segment at most, and loses
  // no more than the words that reach the guard by the fourth cycle after that segment's rd_last
  function automatic void check_ended_wait(int id, logic [23:0] time_field);
    logic [23:0] pointer;
    int          allowed;
    int          lost;
    pointer = (cycle > wait_until + 1) ? wp_log[wait_bank][wait_until % 256] : wp[wait_bank];
    allowed = step_diff(pointer, wait_next) - (SAFE_AGE - 1);
    if (allowed < 0) allowed = 0;
    lost = step_diff(time_field, wait_next);
    ended_waits++;
    if (lost > ended_worst) ended_worst = lost;
    if (lost > allowed)
      fail($sformatf("%s lost %0d words from step %0d while it waited behind one segment, where %0d reached the guard by %0d cycles after its rd_last",
                     window_name(id), lost, wait_next, allowed, PICK_DELAY));
  endfunction

  // whether the window of a segment that just ended is the oldest window with words of the partition
  function automatic bit oldest_window(int id);
    int age_w;
    int age_v;
    age_w = step_diff(wp[win[id].bank], win[id].next);
    for (int i = 0; i < MAX_WINDOWS; i++)
      if (i != id && win[i].open && !win[i].far && win[i].next != win[i].stop) begin
        age_v = step_diff(wp[win[i].bank], win[i].next);
        if (age_v >= 1 && age_v > age_w + AGE_SLACK) return 1'b0;
      end
    return 1'b1;
  endfunction

  // an entry with words is never older than AGE_BOUND steps, so a waiting window seen older than that by the
  // write pointer must show the words skipped in its next header
  function automatic void stream_header(int id, logic [23:0] time_field);
    int skipped;
    skipped = step_diff(time_field, win[id].next);
    stream_bound_checks++;
    if (stream_age_max > stream_age_worst) stream_age_worst = stream_age_max;
    if (stream_age_max > AGE_BOUND + AGE_SLACK && skipped < stream_age_max - AGE_BOUND - AGE_SLACK)
      fail($sformatf("%s reached age %0d at step %0d, but its next header at step %0d shows %0d words skipped",
                     window_name(id), stream_age_max, win[id].next, time_field, skipped));
    if (time_field != win[id].stop) stream_served++;
    stream_age_max = 0;
    stream_ready_cycle = -1;
    stream_passed = 0;
  endfunction

  // a done entry never wins two picks in a row while the waiting window is eligible. Older windows with words may
  // go first, so only the closing packets of picked done entries count, and any start of an entry with words
  // clears the count. A skip also clears the flag but is not seen at the ports, and the stream's windows with
  // words stay far below the guard, so none is skipped
  function automatic void stream_closing();
    if (stream_ready_cycle < 0 || cycle < stream_ready_cycle + WORDS_FIRST_LATENCY) return;
    stream_passed++;
    if (stream_passed > stream_passed_worst) stream_passed_worst = stream_passed;
    if (stream_passed == WORDS_FIRST_PASSES + 1)
      fail($sformatf("%0d done entries closed in a row while %s could be read from step %0d (eligible since cycle %0d)",
                     stream_passed, window_name(stream_waiting), win[stream_waiting].next, stream_ready_cycle));
  endfunction

  function automatic void take_header(logic [63:0] data, bit last);
    header_t     header;
    logic [3:0]  kind;
    logic [11:0] tag;
    logic [3:0]  octet;
    bit          first;
    bit          cont;
    bit          overrun;
    bit          final_flag;
    int          lost;
    logic [23:0] time_field;
    int          b;
    int          id;
    int          skip;
    int          age;
    int          lost_expected;

    header = header_decode(data);
    kind = header.kind;
    tag = header.tag;
    octet = header.octet;
    first = header.first;
    cont = header.continuation;
    overrun = header.overrun;
    final_flag = header.final_segment;
    lost = int'(header.lost);
    time_field = header.step;
    b = int'(octet[1:0]);
    headers++;

    pk_open = !last;
    pk_window = -1;
    pk_bank = b;
    pk_time = time_field;
    pk_words = 0;

    if (kind != 4'h1) begin
      fail($sformatf("header %h has kind %0d, not 1", data, kind));
      return;
    end
    if (int'(octet[3:2]) != part) begin
      fail($sformatf("header %h names octet %0d, not one of partition %0d", data, octet, part));
      return;
    end
    id = find_window(b, tag, cont, time_field, final_flag && last);
    if (id < 0) begin
      id = find_window(b, tag, !cont, time_field, final_flag && last);
      if (id >= 0)
        fail($sformatf("header %h has continuation flag %0d for %s", data, cont, window_name(id)));
    end
    if (id < 0) begin
      fail($sformatf("header %h (tag %0d octet %0d time %0d) matches no open window", data, tag, octet,
                     time_field));
      return;
    end
    pk_window = id;

    if (first != !win[id].started)
      fail($sformatf("first-segment flag %0d on %s after %0d segments", first, window_name(id),
                     win[id].segments));

    skip = step_diff(time_field, win[id].next);
    if (overrun != (skip > 0))
      fail($sformatf("overrun flag %0d on %s after %0d skipped steps", overrun, window_name(id), skip));
    if (final_flag && !last)
      fail($sformatf("final flag on a data segment of %s", window_name(id)));
    if (skip > 0) begin
      lost_expected = win[id].lost + skip;
      if (lost_expected > 65535) lost_expected = 65535;
      if (lost != lost_expected)
        fail($sformatf("%s skipped %0d words to %0d, lost count %0d, expected %0d", window_name(id), skip,
                       time_field, lost, lost_expected));
      age = step_diff(wp[b], time_field - 24'd1);
      if (!win[id].far && !ancient(id) && age < SAFE_AGE && age <= written[b])
        fail($sformatf("%s skipped to %0d, but word %0d was still safe at age %0d", window_name(id),
                       time_field, time_field - 24'd1, age));
    end else if (lost != win[id].lost) begin
      fail($sformatf("%s lost count went from %0d to %0d without a skip", window_name(id), win[id].lost,
                     lost));
    end

    // the segment right after a segment end may pass over the window that ended it
    ended_packets++;
    if (cycle - last_stall > QUIET_AFTER_STALL && !win[id].far && !last)
      check_order(id, b, (ended_packets == 1) ? ended_window : -1);
    passed_header(id, b, time_field, last);
    bound_header(id, time_field, final_flag && last);
    if (id == wait_window) begin
      if (wait_until >= 0 && wait_quiet && !win[id].far && !ancient(id) && cycle - last_stall > QUIET_AFTER_STALL)
        check_ended_wait(id, time_field);
      wait_window = -1;
    end
    if (ended_packets == 1 && ended_window >= 0 && id != ended_window && ended_oldest && win[ended_window].open
        && !win[ended_window].far) begin
      wait_window = ended_window;
      wait_following = id;
      wait_bank = win[ended_window].bank;
      wait_next = ended_next;
      wait_until = last ? cycle + PICK_DELAY - 2 : -1;
      wait_quiet = cycle - last_stall > QUIET_AFTER_STALL;
    end
    if (stream_on && !final_flag) stream_passed = 0;
    if (stream_on && id == stream_waiting) stream_header(id, time_field);
    // the closing packet right behind a window's last segment is not a pick
    if (stream_on && id != stream_waiting && last && final_flag && id != stream_previous) stream_closing();
    stream_previous = id;

    // a header that follows a quiet read stream with credits held reaches rd_valid two edges after its issue cycle,
    // so the bank's word count at the edge before that cycle gives the first word's age at issue
    if (!last && !win[id].far && cycle - word_before > 4 && cycle - last_stall > 8 && cycle - watch_from > 8) begin
      age = step_diff(wp_log[b][(cycle - 5) % 256], time_field);
      issue_checks++;
      if (age < 1 || age >= SAFE_AGE)
        fail($sformatf("first read of a segment of %s at step %0d issued at age %0d, outside 1 to %0d",
                       window_name(id), time_field, age, SAFE_AGE - 1));

      // a skip lands on the oldest safe word of the live write pointer, and the segment may start on it at once
      if (skip > 0 && written[b] >= 512 && !ancient(id)) begin
        exact_skips++;
        if (age != SAFE_AGE - 1)
          fail($sformatf("%s skipped to step %0d, which was %0d steps old when its segment was issued, not %0d",
                         window_name(id), time_field, age, SAFE_AGE - 1));
      end
    end

    if (win[id].first_header < 0) begin
      win[id].first_header = cycle;
      win[id].first_time = time_field;
    end
    win[id].next = time_field;
    win[id].lost = lost;
    win[id].started = 1'b1;
    win[id].segments++;

    // every window ends with one closing packet, a header alone at the span end
    if (last) log_packet(id, 0, final_flag);
    if (last && allow_empty && !final_flag && time_field != win[id].stop) begin
      win[id].header_only++;
      empty_segments++;
      ended_window = id;
      ended_cycle = cycle;
      ended_packets = 0;
      ended_next = time_field;
      ended_oldest = oldest_window(id);
    end else if (last) begin
      win[id].header_only++;
      if (time_field != win[id].stop || !final_flag)
        fail($sformatf("header-only packet %h for %s is not a closing packet with the final flag at %0d", data,
                       window_name(id), win[id].stop));
      if (time_field == win[id].stop)
        close_window(id);
    end
  endfunction

  function automatic void end_segment();
    int          id;
    int          b;
    int          age;
    bit          reaches;
    bit          unwritten;
    logic [23:0] following;

    id = pk_window;
    b = pk_bank;
    pk_open = 1'b0;
    if (id < 0) return;

    win[id].next = pk_time + 24'(pk_words);
    win[id].words += pk_words;
    reaches = (win[id].next == win[id].stop);
    ended_window = reaches ? -1 : id;
    ended_cycle = cycle;
    ended_packets = 0;
    ended_next = win[id].next;
    ended_oldest = !reaches && oldest_window(id);

    // rd_last is on rd_data in the cycle before this edge, and the bank's word count at the edge PICK_DELAY cycles
    // after that cycle is logged PICK_DELAY - 2 edges from now
    if (id == wait_following && wait_until < 0) wait_until = cycle + PICK_DELAY - 2;
    passed_segment_end(id);
    if (!reaches && (win[id].short_segment < 0 || pk_words < win[id].short_segment))
      win[id].short_segment = pk_words;

    if (!reaches && pk_words < SEGMENT && cycle - last_stall > QUIET_AFTER_STALL) begin
      following = win[id].next;
      age = step_diff(wp[b], following);
      unwritten = (age < 1) || (cycle - write_cycle[b][following[11:0]] < EARLY_SLACK);
      if (!unwritten && age < SAFE_AGE - 1)
        fail($sformatf("segment of %s ended after %0d words although word %0d was written (age %0d)",
                       window_name(id), pk_words, following, age));
    end
  endfunction

  function automatic void take_data(logic [63:0] data, bit last);
    logic [23:0] step;
    logic [63:0] expected;
    int          index;

    index = pk_words;
    step = pk_time + 24'(index);
    pk_words++;
    data_words++;
    if (rate_on) begin
      rate_words++;
      if (rate_first < 0) rate_first = cycle;
      rate_last = cycle;
    end

    if (pk_window >= 0) begin
      expected = chan_word(4 * part + pk_bank, step);
      if (step_diff(win[pk_window].stop, step) <= 0)
        fail($sformatf("data word for step %0d past the end of %s", step, window_name(pk_window)));
      else if (data !== expected)
        fail($sformatf("%s step %0d: expected %h, seen %h (octet %0d step %0d)",
                       window_name(pk_window), step, expected, data, dsc_ref_pkg::word_octet(data),
                       dsc_ref_pkg::word_step(data) - chan_offset));
      if (step_diff(wp[pk_bank], step) < 1 && !ancient(pk_window))
        fail($sformatf("%s step %0d read before it was written", window_name(pk_window), step));
    end
    if (pk_words == SEGMENT + 1)
      fail($sformatf("segment at %0d of bank %0d runs past %0d data words", pk_time, pk_bank, SEGMENT));

    if (last) log_packet(pk_window, pk_words, 1'b0);
    pk_arrival[index % 16] = cycle;
    if (!last && index >= 14 && pk_window >= 0 && cycle - last_stall > QUIET_AFTER_STALL
        && cycle - pk_arrival[(index - 14) % 16] > 15)
      fail($sformatf("segment of %s: 15 words took %0d cycles", window_name(pk_window),
                     cycle - pk_arrival[(index - 14) % 16] + 1));
    if (last) end_segment();
  endfunction

  function automatic void reset_model();
    chan_offset = chan_offset + chan_step + 24'd1024;
    chan_slot = 0;
    chan_step = 24'd0;
    for (int b = 0; b < BANKS; b++) begin
      wp[b] = 24'd0;
      written[b] = 0;
      park_credits[b] = ENTRIES;
      open_count[b] = 0;
      finals[b] = 0;
      empties[b] = 0;
      free_pulses[b] = 0;
      due_total[b] = 0;
      free_late[b] = 1'b0;
      last_free[b] = -1;
      for (int i = 0; i < 1024; i++) due_ring[b][i] = 0;
      for (int i = 0; i < 4096; i++) write_cycle[b][i] = -100000;
    end
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      win[i].open = 1'b0;
      win[i].first_header = -1;
    end
    cmd_credits = CMD_SLOTS;
    next_command = 0;
    last_credit = -1;
    margin_pre = 16;
    margin_post = 16;
    for (int p = 0; p < 4; p++) seeds[p] = '0;
    update_bounds();
    next_tag = 12'd0;
    newest = 12'd4095;
    for (int i = 0; i < 4; i++) begin
      hist_time[i] = 24'd0;
      hist_tag[i] = 12'd0;
      hist_dm[i] = 16'd0;
      hist_merge[i] = 1'b0;
    end
    skid_count = 0;
    pk_open = 1'b0;
    tags_dirty = 1'b1;
    tag_mismatch = 0;
    park_hold_until = -1;
    oldest_trace.clear();
  endfunction

  // clock
  initial begin
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // channelizer, one octet a cycle in order
  always @(posedge clk_core) begin
    int b;
    cw_valid <= 1'b0;
    if (chan_enable && cycle >= chan_from) begin
      if (chan_hold && chan_slot == 0) begin
        chan_idle = 1'b1;
      end else if (chan_gap_pct > 0 && int'(rng_channel % 100) < chan_gap_pct) begin
        chan_idle = 1'b0;
        rng_channel = shuffle(rng_channel);
      end else begin
        rng_channel = shuffle(rng_channel);
        chan_idle = 1'b0;
        cw_data <= chan_word(chan_slot, chan_step);
        cw_bank <= 2'(chan_slot % 4);
        if (chan_slot / 4 == part) begin
          b = chan_slot % 4;
          cw_valid <= 1'b1;
          write_cycle[b][chan_step[11:0]] = cycle;
          wp[b] = wp[b] + 24'd1;
          if (written[b] < 512) written[b]++;
        end
        chan_slot = (chan_slot + 1) % 16;
        if (chan_slot == 0) chan_step = chan_step + 24'd1;
      end
    end
    for (int k = 0; k < BANKS; k++) wp_log[k][cycle % 256] = wp[k];
  end

  // read stream, credits and free pulses as the top sees them
  always @(posedge clk_core) begin
    bit pop;
    int slot;
    if (watching && cycle >= watch_from) begin
      if (expect_silence && (rd_valid || tc_credit || park_free != 4'd0))
        fail($sformatf("output activity after reset with nothing sent: rd_valid %0d tc_credit %0d park_free %b",
                       rd_valid, tc_credit, park_free));

      if (rd_valid) begin
        if (skid_count >= RD_SKID)
          fail($sformatf("read word %h arrived with all %0d skid slots full", rd_data, RD_SKID));
        else
          skid_count++;
        word_before = last_word;
        last_word = cycle;
        if (!pk_open) take_header(rd_data, rd_last);
        else take_data(rd_data, rd_last);
      end
      passed_cycle();

      if (drain_until > 0 && cycle >= drain_until) begin
        drain_mode = DRAIN_FULL;
        drain_until = 0;
      end
      case (drain_mode)
        DRAIN_FULL: pop = 1'b1;
        DRAIN_OFF: pop = 1'b0;
        DRAIN_SHARED: pop = shared_pop();
        default: pop = int'(rng_drain % 100) < drain_pct;
      endcase
      rng_drain = shuffle(rng_drain);
      if (drain_mode != DRAIN_FULL) last_stall = cycle;
      if (pop && skid_count > 0) begin
        skid_count--;
        rd_ready <= 1'b1;
      end else begin
        rd_ready <= 1'b0;
      end

      if (tc_credit) begin
        credit_pulses++;
        last_credit = cycle;
        if (cmd_credits >= CMD_SLOTS) fail("tc_credit pulse with no command outstanding");
        else cmd_credits++;
      end

      slot = cycle % 1024;
      for (int b = 0; b < BANKS; b++) begin
        if (park_free[b]) begin
          free_pulses[b]++;
          last_free[b] = cycle;
          if (park_credits[b] >= ENTRIES) fail($sformatf("park_free pulse on bank %0d with every entry free", b));
          else park_credits[b]++;
        end
        due_total[b] += due_ring[b][slot];
        due_ring[b][slot] = 0;
        if (due_total[b] > free_pulses[b]) begin
          if (!free_late[b])
            fail($sformatf("bank %0d: %0d park_free pulses due, %0d seen", b, due_total[b], free_pulses[b]));
          free_late[b] = 1'b1;
        end else begin
          free_late[b] = 1'b0;
        end
      end

      if (tags_dirty || cycle == park_hold_until) begin
        oldest_expected = compute_oldest();
        tags_dirty = 1'b0;
      end
      if (oldest_each_cycle) check_oldest_cycle();
      if (tag_oldest != oldest_expected && cycle - last_stall > QUIET_AFTER_STALL) begin
        tag_mismatch++;
        if (tag_mismatch == TAG_SETTLE)
          fail($sformatf("tag_oldest %0d for %0d cycles, expected %0d (newest %0d)", tag_oldest, TAG_SETTLE,
                         oldest_expected, newest));
      end else begin
        tag_mismatch = 0;
      end
    end else begin
      rd_ready <= 1'b0;
      if (cycle >= reset_quiet_from && (rd_valid || tc_credit || park_free != 4'd0))
        fail($sformatf("outputs during reset: rd_valid %0d tc_credit %0d park_free %b", rd_valid, tc_credit,
                       park_free));
    end
  end

  // stimulus
  task automatic clock(int n);
    repeat (n) @(posedge clk_core);
    #0.1;
  endtask

  // the partition registers rst_n once, so it clears its outputs by the second edge after the fall and takes
  // its first inputs on the second edge after the rise
  task automatic reset_partition(int length);
    watching = 1'b0;
    rst_n = 1'b0;
    tc_valid = 1'b0;
    chan_from = 32'h7FFFFFFF;
    reset_quiet_from = cycle + 3;
    clock(length - 1);
    reset_model();
    chan_from = cycle + 2;
    watch_from = cycle + 2;
    clock(1);
    rst_n = 1'b1;
    watching = 1'b1;
    clock(1);
  endtask

  task automatic send_command(logic [63:0] word, int gap);
    int waited;
    waited = 0;
    while (cycle < next_command || cmd_credits == 0) begin
      if (cycle >= next_command) waited++;
      if (waited > 2000) begin
        fail("no command credit came back in 2000 cycles");
        return;
      end
      clock(1);
    end
    credit_waits += waited;
    tc_valid = 1'b1;
    tc_data = word;
    cmd_credits--;
    commands_sent++;
    last_send = cycle;
    next_command = cycle + gap;
    clock(1);
    tc_valid = 1'b0;
  endtask

  task automatic write_config(logic [7:0] address, logic [23:0] value);
    int p;
    bit is_seed;
    is_seed = (address >= 8'h10 && address <= 8'h1F);
    send_command(config_word(address, value), is_seed ? RECUR_CYCLES + 1 : 1);
    if (address == 8'h00) margin_pre = int'(value[15:0]);
    if (address == 8'h01) margin_post = int'(value[15:0]);
    if (is_seed) begin
      p = int'(address[3:2]);
      seeds[p][address[1:0]] = value;
      if (p == part) update_bounds();
    end
    if (is_seed || address == 8'h00 || address == 8'h01)
      for (int i = 0; i < 4; i++) hist_merge[i] = 1'b0;
  endtask

  task automatic set_margins(int pre, int post);
    if (pre != margin_pre) write_config(8'h00, 24'(pre));
    if (post != margin_post) write_config(8'h01, 24'(post));
  endtask

  task automatic write_seeds(int p, logic [23:0] k0, logic [23:0] d1, logic [23:0] d2, logic [23:0] d3);
    write_config(8'h10 + 8'(4 * p), k0);
    write_config(8'h11 + 8'(4 * p), d1);
    write_config(8'h12 + 8'(4 * p), d2);
    write_config(8'h13 + 8'(4 * p), d3);
  endtask

  function automatic void list_open(string why);
    int shown;
    shown = 0;
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      if (win[i].open && shown < 6) begin
        fail($sformatf("%s: %s still open at step %0d, %0d segments, bank write pointer %0d", why,
                       window_name(i), win[i].next, win[i].segments, wp[win[i].bank]));
        shown++;
      end
    end
  endfunction

  task automatic send_trigger(logic [15:0] dm, logic [23:0] arrival, bit cont, int slot);
    logic [11:0] tag;
    logic [23:0] previous;
    span_t       span;
    logic [23:0] start;
    logic [23:0] stop;
    int          id;
    int          waited;
    bit          ready;
    logic [11:0] distance;

    waited = 0;
    ready = 1'b0;
    while (!ready) begin
      ready = 1'b1;
      for (int b = 0; b < BANKS; b++)
        if (park_credits[b] == 0) ready = 1'b0;
      distance = next_tag - tag_oldest;
      if (!cont && distance >= 12'd4032) ready = 1'b0;
      if (!ready) begin
        waited++;
        if (waited > 20000) begin
          fail($sformatf("no parking credit or tag came back in 20000 cycles (credits %0d %0d %0d %0d)",
                         park_credits[0], park_credits[1], park_credits[2], park_credits[3]));
          list_open("waiting for a parking credit");
          return;
        end
        clock(1);
      end
    end

    tag = cont ? hist_tag[slot] : next_tag;
    previous = hist_time[slot];
    for (int b = 0; b < BANKS; b++) park_credits[b]--;
    send_command(part_trigger_word(tag, dm, cont, 2'(slot), arrival), TRIGGER_GAP);
    trig_tag = int'(tag);
    trig_cycle = last_send;
    park_hold_tag = tag;
    park_hold_until = last_send + ENTRY_LATENCY + 4;
    if (!cont) begin
      newest = tag;
      next_tag = next_tag + 12'd1;
    end

    for (int b = 0; b < BANKS; b++) begin
      span = span_of(b, dm, arrival);
      if (cont) span = continuation_span(span, step_diff(arrival, previous));
      start = span.start;
      stop = span.stop;
      trig_window[b] = -1;
      if (step_diff(stop, start) <= 0) begin
        empties[b]++;
        expect_free(b, last_send + ENTRY_LATENCY + 2 + b);
      end else begin
        id = window_alloc();
        if (id < 0) begin
          fail("bench window table full");
        end else begin
          win[id].open = 1'b1;
          win[id].far = step_diff(start, wp[b]) >= (1 << 22);
          win[id].tag = tag;
          win[id].bank = b;
          win[id].cont = cont;
          win[id].start = start;
          win[id].stop = stop;
          win[id].next = start;
          win[id].lost = 0;
          win[id].started = 1'b0;
          win[id].sent = last_send;
          win[id].segments = 0;
          win[id].words = 0;
          win[id].short_segment = -1;
          win[id].header_only = 0;
          win[id].first_header = -1;
          win[id].first_time = 24'd0;
          win[id].done = -1;
          open_count[b]++;
          trig_window[b] = id;
        end
      end
    end

    for (int i = 3; i > 0; i--) begin
      hist_time[i] = hist_time[i - 1];
      hist_tag[i] = hist_tag[i - 1];
      hist_dm[i] = hist_dm[i - 1];
      hist_merge[i] = hist_merge[i - 1];
    end
    hist_time[0] = arrival;
    hist_tag[0] = tag;
    hist_dm[0] = dm;
    hist_merge[0] = 1'b1;
    tags_dirty = 1'b1;
  endtask

  task automatic trigger_new(logic [15:0] dm, logic [23:0] arrival);
    send_trigger(dm, arrival, 1'b0, 0);
  endtask

  task automatic trigger_cont(logic [15:0] dm, logic [23:0] arrival, int slot);
    send_trigger(dm, arrival, 1'b1, slot);
  endtask

  // waiting
  task automatic fill(int steps);
    while (int'(chan_step) < steps) clock(1);
  endtask

  task automatic wait_steps(int steps);
    logic [23:0] target;
    target = chan_step + 24'(steps);
    while (step_diff(chan_step, target) < 0) clock(1);
  endtask

  // wait until every bank of the partition holds the same number of words
  task automatic align_banks();
    while (!(wp[0] == wp[1] && wp[1] == wp[2] && wp[2] == wp[3])) clock(1);
  endtask

  task automatic hold_channel();
    chan_hold = 1'b1;
    while (!chan_idle) clock(1);
    clock(8);
  endtask

  task automatic release_channel();
    chan_hold = 1'b0;
    clock(1);
  endtask

  function automatic bit quiet_now();
    if (pk_open || skid_count > 0) return 1'b0;
    for (int i = 0; i < MAX_WINDOWS; i++)
      if (win[i].open && (win[i].far || step_diff(wp[win[i].bank], win[i].next) > 0)) return 1'b0;
    return 1'b1;
  endfunction

  // every window with written words read out, then quiet until tag_oldest has settled
  task automatic settle(int limit);
    int waited;
    waited = 0;
    while (!(quiet_now() && cycle - last_word > TAG_SETTLE)) begin
      clock(1);
      waited++;
      if (waited > limit) begin
        list_open("no progress");
        return;
      end
    end
  endtask

  task automatic wait_all_done(int limit);
    int waited;
    int open;
    waited = 0;
    open = 1;
    while (open > 0 || pk_open || cycle - last_word <= TAG_SETTLE) begin
      open = 0;
      for (int b = 0; b < BANKS; b++) open += open_count[b];
      clock(1);
      waited++;
      if (waited > limit) begin
        list_open("timeout");
        return;
      end
    end
  endtask

  task automatic check_quiet(string where);
    for (int b = 0; b < BANKS; b++) begin
      if (park_credits[b] != ENTRIES - open_count[b])
        fail($sformatf("%s: bank %0d has %0d parking credits with %0d windows held", where, b,
                       park_credits[b], open_count[b]));
      if (free_pulses[b] != finals[b] + empties[b])
        fail($sformatf("%s: bank %0d gave %0d park_free pulses for %0d finished and %0d unused entries", where,
                       b, free_pulses[b], finals[b], empties[b]));
    end
    if (cmd_credits != CMD_SLOTS)
      fail($sformatf("%s: %0d of %0d command credits back", where, cmd_credits, CMD_SLOTS));
    if (tag_oldest != compute_oldest())
      fail($sformatf("%s: tag_oldest %0d, expected %0d", where, tag_oldest, compute_oldest()));
  endtask

  function automatic void expect_window(int id, string what, int segments, int words, int lost,
                                        int header_only, int first_time);
    if (id < 0) begin
      fail($sformatf("%s: no window", what));
      return;
    end
    if (win[id].open)
      fail($sformatf("%s: %s is still open", what, window_name(id)));
    if (segments >= 0 && win[id].segments != segments)
      fail($sformatf("%s: %s came in %0d segments, expected %0d", what, window_name(id), win[id].segments,
                     segments));
    if (words >= 0 && win[id].words != words)
      fail($sformatf("%s: %s gave %0d words, expected %0d", what, window_name(id), win[id].words, words));
    if (lost >= 0 && win[id].lost != lost)
      fail($sformatf("%s: %s lost %0d words, expected %0d", what, window_name(id), win[id].lost, lost));
    if (header_only >= 0 && win[id].header_only != header_only)
      fail($sformatf("%s: %s gave %0d header-only packets, expected %0d", what, window_name(id),
                     win[id].header_only, header_only));
    if (first_time >= 0 && win[id].first_time != 24'(first_time))
      fail($sformatf("%s: %s first header at step %0d, expected %0d", what, window_name(id),
                     win[id].first_time, 24'(first_time)));
  endfunction

  // read rate with all four banks backlogged and the channelizer at full rate
  task automatic test_read_rate();
    logic [23:0] base;
    int          span_cycles;
    real         percent;
    int          ids [BANKS];

    fill(520);
    set_margins(469, 0);
    align_banks();
    base = wp[0];
    rate_words = 0;
    rate_first = -1;
    rate_on = 1'b1;
    trigger_new(16'd1, base - 24'd1);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    wait_all_done(8000);
    rate_on = 1'b0;

    span_cycles = rate_last - rate_first + 1;
    percent = (rate_first < 0) ? 0.0 : 100.0 * rate_words / span_cycles;
    $display("FIGURE part_read_pct %0.1f", percent);
    $display("read rate: %0d data words in %0d cycles", rate_words, span_cycles);
    if (rate_words * 16 < span_cycles * 15)
      fail($sformatf("read %0d words in %0d cycles, under 15 in 16", rate_words, span_cycles));
    for (int b = 0; b < BANKS; b++)
      expect_window(ids[b], "backlog", -1, 470, 0, 1, int'(base) - 470);
    check_quiet("read rate");
  endtask

  // trigger to first entry, seen as park_free of an empty continuation and as a header
  task automatic test_latency();
    logic [23:0] far;
    int          measured;
    int          worst_free;
    int          worst_header;
    int          worst_credit;
    int          first;
    int          mark;

    fill(520);
    far = chan_step + 24'd400;
    trigger_new(16'd50, far);
    clock(40);

    worst_free = 0;
    worst_credit = 0;
    for (int phase = 0; phase < 8; phase++) begin
      while (chan_slot != (2 * phase + 4 * part) % 16) clock(1);
      mark = last_free[0];
      trigger_cont(16'd50, far, 0);
      clock(30);
      if (last_free[0] == mark) begin
        fail($sformatf("no park_free on bank 0 for an empty continuation sent at cycle %0d", trig_cycle));
      end else begin
        measured = last_free[0] - 1 - trig_cycle;
        if (measured > worst_free) worst_free = measured;
        if (measured > ENTRY_LATENCY + 1)
          fail($sformatf("park_free of an empty continuation set %0d edges after tc_valid, limit %0d", measured,
                         ENTRY_LATENCY + 1));
      end
      for (int b = 1; b < BANKS; b++)
        if (last_free[b] <= trig_cycle)
          fail($sformatf("no park_free on bank %0d for an empty continuation", b));
      measured = last_credit - 1 - trig_cycle;
      if (measured > worst_credit) worst_credit = measured;
    end
    $display("FIGURE part_free_latency %0d", worst_free);
    $display("FIGURE part_credit_latency %0d", worst_credit);

    worst_header = 0;
    for (int phase = 0; phase < 8; phase++) begin
      while (chan_slot != (2 * phase + 1) % 16) clock(1);
      trigger_new(16'd50, chan_step - 24'd100);
      first = -1;
      settle(3000);
      for (int b = 0; b < BANKS; b++) begin
        if (trig_window[b] >= 0 && win[trig_window[b]].first_header >= 0
            && (first < 0 || win[trig_window[b]].first_header < first))
          first = win[trig_window[b]].first_header;
      end
      measured = first - 1 - trig_cycle;
      if (first < 0) fail("no header for a window that was ready at once");
      else if (measured > worst_header) worst_header = measured;
    end
    $display("FIGURE part_header_latency %0d", worst_header);
    if (worst_header > HEADER_LATENCY)
      fail($sformatf("header of a ready window set %0d edges after tc_valid, limit %0d", worst_header,
                     HEADER_LATENCY));

    // new bounds right after the recurrence
    write_config(8'h10 + 8'(4 * part), 24'h00C000);
    trigger_new(16'd50, chan_step - 24'd150);
    settle(3000);
    first = -1;
    for (int b = 0; b < BANKS; b++)
      if (trig_window[b] >= 0 && win[trig_window[b]].first_header >= 0
          && (first < 0 || win[trig_window[b]].first_header < first))
        first = win[trig_window[b]].first_header;
    measured = first - 1 - trig_cycle;
    $display("header after a seed write: %0d edges", measured);
    if (first < 0 || measured > HEADER_LATENCY)
      fail($sformatf("header of a ready window after a seed write set %0d edges after tc_valid", measured));

    // triggers at the top's pace must never wait for a command credit
    write_config(8'h10 + 8'(4 * part), 24'h000000);
    credit_waits = 0;
    for (int i = 0; i < 6; i++) trigger_new(16'd60 + 16'(i), chan_step - 24'd60);
    if (credit_waits != 0)
      fail($sformatf("triggers one in %0d cycles waited %0d cycles for command credits", TRIGGER_GAP, credit_waits));

    wait_all_done(8000);
    check_quiet("latency");
  endtask

  // two entries of one bank a word apart at the full channelizer rate
  task automatic test_fullrate();
    logic [23:0] base;
    int          a [BANKS];
    int          c [BANKS];

    fill(520);
    set_margins(280, 0);
    align_banks();
    base = wp[0];
    trigger_new(16'd7, base - 24'd150);
    for (int b = 0; b < BANKS; b++) a[b] = trig_window[b];
    trigger_new(16'd9, base - 24'd149);
    for (int b = 0; b < BANKS; b++) c[b] = trig_window[b];
    wait_all_done(8000);
    for (int b = 0; b < BANKS; b++) begin
      expect_window(a[b], "older of a pair", -1, 281, 0, 1, int'(base) - 430);
      expect_window(c[b], "younger of a pair", -1, 281, 0, 1, int'(base) - 429);
    end

    // the same pair parked, read as the words arrive
    set_margins(20, 0);
    align_banks();
    base = wp[0];
    trigger_new(16'd7, base + 24'd60);
    for (int b = 0; b < BANKS; b++) a[b] = trig_window[b];
    trigger_new(16'd9, base + 24'd61);
    for (int b = 0; b < BANKS; b++) c[b] = trig_window[b];
    wait_all_done(4000);
    for (int b = 0; b < BANKS; b++) begin
      expect_window(a[b], "older parked", -1, 21, 0, 1, int'(base) + 40);
      expect_window(c[b], "younger parked", -1, 21, 0, 1, int'(base) + 41);
    end

    // eight entries per bank, one word apart
    set_margins(60, 0);
    align_banks();
    base = wp[0];
    for (int i = 0; i < ENTRIES; i++) trigger_new(16'd11, base - 24'd200 + 24'(i));
    wait_all_done(12000);
    check_quiet("fullrate");
  endtask

  // segment ends: 64 words, span end, unwritten word, guard
  task automatic test_segments();
    logic [23:0] base;
    int          ids [BANKS];
    int          guard_hit;

    fill(520);

    set_margins(199, 0);
    align_banks();
    base = wp[0];
    trigger_new(16'd3, base - 24'd51);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    wait_all_done(4000);
    for (int b = 0; b < BANKS; b++) begin
      expect_window(ids[b], "200 words", 5, 200, 0, 1, int'(base) - 250);
      if (win[ids[b]].short_segment != SEGMENT)
        fail($sformatf("%s had a middle segment of %0d words", window_name(ids[b]), win[ids[b]].short_segment));
    end

    set_margins(10, 30);
    align_banks();
    base = wp[0];
    trigger_new(16'd3, base);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    wait_all_done(4000);
    for (int b = 0; b < BANKS; b++) begin
      expect_window(ids[b], "partly written", -1, 41, 0, 1, int'(base) - 10);
      if (win[ids[b]].segments < 3)
        fail($sformatf("%s was read in one segment before its words were written", window_name(ids[b])));
    end

    // credits stop inside a segment until its next word reaches the guard
    set_margins(299, 0);
    align_banks();
    base = wp[0];
    trigger_new(16'd3, base - 24'd150);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    while (!(pk_open && pk_words >= 5)) clock(1);
    drain_mode = DRAIN_OFF;
    wait_steps(80);
    drain_mode = DRAIN_FULL;
    wait_all_done(6000);
    guard_hit = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (win[ids[b]].words + win[ids[b]].lost != 300)
        fail($sformatf("%s: %0d words and %0d lost of 300", window_name(ids[b]), win[ids[b]].words,
                       win[ids[b]].lost));
      if (win[ids[b]].lost > 0) guard_hit++;
    end
    if (guard_hit == 0) fail("no window lost words to the guard while credits were stopped");
    check_quiet("segments");
  endtask

  // credits stop and start at many points of a segment
  task automatic test_stall();
    logic [23:0] base;
    int          stop_at;
    int          count;

    fill(520);
    set_margins(149, 0);
    for (int round = 0; round < 3; round++) begin
      align_banks();
      base = wp[0];
      trigger_new(16'd5, base - 24'd30);
      trigger_new(16'd6, base - 24'd20);
      count = 0;
      while (count < 40 && !quiet_now()) begin
        stop_at = data_words + stimulus_range(1, 70);
        while (data_words < stop_at && !quiet_now()) clock(1);
        drain_mode = DRAIN_OFF;
        clock(stimulus_range(1, 60));
        drain_mode = DRAIN_FULL;
        count++;
      end
      wait_all_done(6000);
    end

    // segments that end at the newest written word, with credits stopping now and then
    set_margins(8, 60);
    align_banks();
    base = wp[0];
    trigger_new(16'd5, base);
    trigger_new(16'd6, base + 24'd3);
    drain_mode = DRAIN_RANDOM;
    drain_pct = 40;
    wait_steps(90);
    drain_mode = DRAIN_FULL;
    wait_all_done(6000);

    // random credits over a long backlog
    set_margins(200, 0);
    align_banks();
    base = wp[0];
    trigger_new(16'd5, base - 24'd10);
    drain_mode = DRAIN_RANDOM;
    drain_pct = 70;
    wait_all_done(12000);
    drain_mode = DRAIN_FULL;
    clock(QUIET_AFTER_STALL + 8);
    check_quiet("stall");
  endtask

  // lost words, with the channelizer held for exact counts
  task automatic test_overrun();
    logic [23:0] base;
    int          ids [BANKS];
    int          keep [BANKS];

    fill(600);
    hold_channel();
    base = wp[0];

    set_margins(49, 0);
    trigger_new(16'd4, base - 24'd551);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    settle(2000);
    for (int b = 0; b < BANKS; b++)
      expect_window(ids[b], "wholly lost", 1, 0, 50, 1, int'(base) - 550);

    set_margins(39, 0);
    trigger_new(16'd4, base - 24'd481);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    settle(2000);
    for (int b = 0; b < BANKS; b++)
      expect_window(ids[b], "partly lost", 2, 23, 17, 1, int'(base) - 503);

    set_margins(16, 16);
    trigger_new(16'd4, base + 24'(1 << 22) + 24'd100);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    settle(2000);
    for (int b = 0; b < BANKS; b++)
      expect_window(ids[b], "far ahead", 1, 0, 33, 1, int'(base) + (1 << 22) + 117);

    set_margins(65535, 0);
    trigger_new(16'd4, base - 24'd600);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    settle(2000);
    for (int b = 0; b < BANKS; b++)
      expect_window(ids[b], "saturating", 1, 0, 65535, 1, int'(base) - 599);
    release_channel();

    // a window overrun whole while credits are stopped: the skip ends at the span end
    set_margins(199, 0);
    align_banks();
    base = wp[0];
    drain_mode = DRAIN_OFF;
    trigger_new(16'd4, base - 24'd101);
    for (int b = 0; b < BANKS; b++) keep[b] = trig_window[b];
    clock(60);
    set_margins(9, 0);
    trigger_new(16'd4, base - 24'd486);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    wait_steps(40);
    drain_mode = DRAIN_FULL;
    wait_all_done(6000);
    for (int b = 0; b < BANKS; b++) begin
      expect_window(ids[b], "overrun to the span end", 1, 0, 10, 1, int'(base) - 485);
      expect_window(keep[b], "window read during the stop", -1, 200, 0, 1, int'(base) - 300);
    end
    check_quiet("overrun");
  endtask

  // continuations with positive, negative and zero arrival difference
  task automatic test_continuation();
    logic [23:0] base;
    logic [23:0] arrival;
    int          first [BANKS];
    int          second [BANKS];

    fill(520);
    write_seeds(part, 24'h00A000, 24'hFFFD00, 24'h000010, 24'h000000);
    write_seeds((part + 1) % 4, 24'h100000, 24'h001000, 24'h000000, 24'h000000);
    set_margins(8, 8);

    for (int diff = -16; diff <= 16; diff++) begin
      align_banks();
      base = wp[0];
      arrival = (diff % 3 == 0) ? base + 24'd30 : base - 24'd200;
      trigger_new(16'd120, arrival);
      for (int b = 0; b < BANKS; b++) first[b] = trig_window[b];
      trigger_cont(16'd120, arrival + 24'(diff), 0);
      for (int b = 0; b < BANKS; b++) second[b] = trig_window[b];
      for (int b = 0; b < BANKS; b++) begin
        if (diff == 0 && second[b] >= 0) fail("continuation with no difference left a window");
        if (diff > 0 && second[b] >= 0 && win[second[b]].start != win[first[b]].stop)
          fail($sformatf("reference: continuation %s does not start at %0d", window_name(second[b]),
                         win[first[b]].stop));
        if (diff < 0 && second[b] >= 0 && win[second[b]].stop != win[first[b]].start)
          fail($sformatf("reference: continuation %s does not end at %0d", window_name(second[b]),
                         win[first[b]].start));
      end
      if (diff % 3 == 0) wait_all_done(6000);
      else settle(6000);
    end
    wait_all_done(6000);

    // earlier trigger further back in the history
    align_banks();
    base = wp[0];
    trigger_new(16'd120, base - 24'd180);
    trigger_new(16'd33, base - 24'd100);
    trigger_new(16'd34, base - 24'd90);
    trigger_cont(16'd120, base - 24'd180 + 24'd6, 2);
    trigger_cont(16'd120, base - 24'd180 - 24'd5, 3);
    wait_all_done(6000);
    check_quiet("continuation");
  endtask

  // command credits, parking credits and ignored configuration
  task automatic test_credits();
    logic [23:0] base;
    int          sent_before;

    fill(520);
    sent_before = commands_sent;
    credit_pulses = 0;
    for (int i = 0; i < 12; i++) write_config(8'h00, 24'(16 + i));
    write_config(8'h05, 24'h123456);
    write_config(8'h20, 24'h000010);
    write_config(8'hFF, 24'h000001);
    write_seeds((part + 2) % 4, 24'h080000, 24'h000100, 24'h000000, 24'h000000);
    set_margins(16, 16);
    clock(40);
    if (credit_pulses != commands_sent - sent_before)
      fail($sformatf("%0d tc_credit pulses for %0d commands", credit_pulses, commands_sent - sent_before));
    check_quiet("configuration burst");

    // every entry of every bank parked
    align_banks();
    base = wp[0];
    for (int i = 0; i < ENTRIES - 1; i++) trigger_new(16'd20, base + 24'd40 + 24'(12 * i));
    trigger_cont(16'd20, base + 24'd40 + 24'(12 * (ENTRIES - 2)), 0);
    trigger_new(16'd21, base + 24'd40 + 24'(12 * (ENTRIES - 1)));
    clock(40);
    for (int b = 0; b < BANKS; b++)
      if (park_credits[b] != 0)
        fail($sformatf("bank %0d has %0d parking credits with every entry parked", b, park_credits[b]));
    check_quiet("all entries parked");
    wait_all_done(8000);
    check_quiet("parked entries read");

    // triggers at the top's pace, ready at once, from an empty command queue
    set_margins(4, 4);
    while (cmd_credits != CMD_SLOTS) clock(1);
    credit_waits = 0;
    for (int i = 0; i < 24; i++) trigger_new(16'd30 + 16'(i % 5), chan_step - 24'd40 - 24'(i));
    if (credit_waits != 0)
      fail($sformatf("triggers one in %0d cycles waited %0d cycles for command credits", TRIGGER_GAP, credit_waits));
    wait_all_done(8000);
    check_quiet("credits");
  endtask

  // tag_oldest through parked windows, continuations and the tag wrap
  task automatic test_tags();
    logic [23:0] base;
    int          held;

    clock(20);
    if (tag_oldest != 12'd0)
      fail($sformatf("tag_oldest %0d after reset, expected 0", tag_oldest));
    fill(520);
    set_margins(4, 4);
    align_banks();
    base = wp[0];
    trigger_new(16'd40, base + 24'd100);
    held = trig_tag;
    trigger_cont(16'd40, base + 24'd105, 0);
    for (int i = 0; i < 20; i++) trigger_new(16'd41, chan_step - 24'd50);
    settle(4000);
    check_quiet("older tag parked");
    if (tag_oldest != 12'(held))
      fail($sformatf("tag_oldest %0d with tag %0d parked", tag_oldest, held));
    wait_all_done(8000);

    // run the tags round to the wrap with wholly lost windows
    set_margins(2, 2);
    while (next_tag != 12'd4094) trigger_new(16'd42, chan_step - 24'd700);
    align_banks();
    base = wp[0];
    trigger_new(16'd43, base + 24'd300);
    held = trig_tag;
    for (int i = 0; i < 4; i++) trigger_new(16'd44, chan_step - 24'd30);
    settle(4000);
    check_quiet("across the wrap");
    if (tag_oldest != 12'(held))
      fail($sformatf("tag_oldest %0d with tag %0d parked across the wrap", tag_oldest, held));
    wait_all_done(8000);

    // an entry nearly a whole tag space behind newest
    align_banks();
    base = wp[0];
    trigger_new(16'd45, base + 24'd5000);
    held = trig_tag;
    while (next_tag != 12'(held + 3821)) trigger_new(16'd42, chan_step - 24'd700);
    trigger_new(16'd46, chan_step + 24'd40);
    settle(4000);
    check_quiet("far behind newest");
    if (tag_oldest != 12'(held))
      fail($sformatf("tag_oldest %0d with tag %0d parked 3821 tags behind newest %0d", tag_oldest, held, newest));
    wait_all_done(120000);
    check_quiet("tags");
  endtask

  // one seed write and a trigger at the top's pace, whose four octets must use the new bounds
  task automatic seed_then_trigger(int address, logic [23:0] value, logic [15:0] dm);
    logic [39:0] product;
    logic [23:0] highest;
    int          ids [BANKS];
    write_config(8'h10 + 8'(address), value);
    highest = 24'd0;
    for (int b = 0; b < BANKS; b++)
      if (bounds.high[b] > highest) highest = bounds.high[b];
    product = 40'(dm) * 40'(highest);
    trigger_new(dm, chan_step - product[39:16] - 24'd60);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    settle(4000);
    for (int b = 0; b < BANKS; b++)
      if (ids[b] >= 0)
        expect_window(ids[b], $sformatf("seed %0d = %h", address % 4, value), -1,
                      step_diff(win[ids[b]].stop, win[ids[b]].start), 0, 1, int'(win[ids[b]].start));
  endtask

  // seeds, margins latched per trigger, ignored addresses
  task automatic test_seeds();
    logic [23:0] base;
    logic [39:0] product;
    int          first [BANKS];
    int          second [BANKS];
    int          third [BANKS];

    fill(520);
    seed_then_trigger(4 * part, 24'h00A000, 16'd200);
    seed_then_trigger(4 * part + 1, 24'hFFFC80, 16'd200);
    seed_then_trigger(4 * part + 2, 24'h000020, 16'd200);
    seed_then_trigger(4 * part + 3, 24'hFFFFFF, 16'd200);
    seed_then_trigger(4 * ((part + 3) % 4), 24'h7FFFFF, 16'd200);
    seed_then_trigger(4 * part + 1, 24'h000200, 16'd300);
    seed_then_trigger(4 * ((part + 1) % 4) + 2, 24'h001000, 16'd300);

    // a product that needs all 40 bits
    seed_then_trigger(4 * part + 3, 24'h000000, 16'd100);
    seed_then_trigger(4 * part + 2, 24'h000000, 16'd100);
    seed_then_trigger(4 * part + 1, 24'hFFFFF8, 16'd100);
    seed_then_trigger(4 * part, 24'h1F0000, 16'd61440);

    // a falling then rising K, so the least K of an octet lies inside it
    seed_then_trigger(4 * part, 24'h030000, 16'd40);
    seed_then_trigger(4 * part + 2, 24'h000200, 16'd40);
    seed_then_trigger(4 * part + 1, 24'hFFE000, 16'd40);
    seed_then_trigger(4 * part + 1, 24'h000000, 16'd40);
    seed_then_trigger(4 * part + 2, 24'h000000, 16'd40);

    // the low partial product carries into the least delay
    seed_then_trigger(4 * part, 24'h0012F8, 16'd256);

    // a seed write right behind a trigger leaves that trigger on the old bounds
    align_banks();
    product = 40'd90 * 40'(bounds.high[3] > bounds.high[0] ? bounds.high[3] : bounds.high[0]);
    trigger_new(16'd90, chan_step - product[39:16] - 24'd60);
    for (int b = 0; b < BANKS; b++) first[b] = trig_window[b];
    write_config(8'h10 + 8'(4 * part), 24'h008000);
    settle(4000);
    for (int b = 0; b < BANKS; b++)
      expect_window(first[b], "seed write behind a trigger", -1,
                    step_diff(win[first[b]].stop, win[first[b]].start), 0, 1, int'(win[first[b]].start));

    // margins in force at decode hold for all four octets
    seed_then_trigger(4 * part, 24'h004000, 16'd100);
    set_margins(16, 16);
    align_banks();
    base = wp[0];
    trigger_new(16'd100, base - 24'd150);
    for (int b = 0; b < BANKS; b++) first[b] = trig_window[b];
    write_config(8'h00, 24'd40);
    trigger_new(16'd101, base - 24'd100);
    for (int b = 0; b < BANKS; b++) second[b] = trig_window[b];
    write_config(8'h01, 24'd3);
    trigger_new(16'd102, base - 24'd50);
    for (int b = 0; b < BANKS; b++) third[b] = trig_window[b];
    settle(4000);
    for (int b = 0; b < BANKS; b++) begin
      expect_window(first[b], "margins 16 and 16 before a write", -1,
                    step_diff(win[first[b]].stop, win[first[b]].start), 0, 1, int'(win[first[b]].start));
      expect_window(second[b], "margins 40 and 16", -1,
                    step_diff(win[second[b]].stop, win[second[b]].start), 0, 1, int'(win[second[b]].start));
      expect_window(third[b], "margins 40 and 3", -1,
                    step_diff(win[third[b]].stop, win[third[b]].start), 0, 1, int'(win[third[b]].start));
    end

    set_margins(0, 0);
    write_config(8'h0F, 24'h00FFFF);
    write_config(8'h02, 24'h000100);
    trigger_new(16'd0, chan_step - 24'd20);
    trigger_new(16'd100, chan_step - 24'd40);
    wait_all_done(6000);
    check_quiet("seeds");
  endtask

  // resets in mid-traffic and a command in the first cycle after release
  task automatic test_reset();
    logic [23:0] base;
    int          ids [BANKS];
    int          later [BANKS];

    fill(520);
    set_margins(200, 10);
    trigger_new(16'd8, chan_step - 24'd100);
    trigger_new(16'd8, chan_step + 24'd100);
    while (!(pk_open && pk_words >= 10)) clock(1);

    reset_partition(RESET_CYCLES);
    trigger_new(16'd8, 24'd0);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    clock(8);
    trigger_new(16'd9, 24'd1);
    for (int b = 0; b < BANKS; b++) later[b] = trig_window[b];
    wait_all_done(4000);
    for (int b = 0; b < BANKS; b++) begin
      expect_window(ids[b], "command in the first cycle after release", -1, 17, 16, 1, 0);
      expect_window(later[b], "span before step 0", -1, 18, 15, 1, 0);
    end
    check_quiet("first reset");

    // nothing may come out after a reset when nothing was sent
    fill(520);
    set_margins(300, 0);
    trigger_new(16'd8, chan_step - 24'd50);
    write_config(8'h10 + 8'(4 * part), 24'h00F000);
    drain_mode = DRAIN_OFF;
    clock(30);
    write_config(8'h00, 24'd5);
    clock(2);
    reset_partition(RESET_CYCLES);
    drain_mode = DRAIN_FULL;
    expect_silence = 1'b1;
    clock(200);
    expect_silence = 1'b0;
    check_quiet("silent reset");

    // the written count limits what a span may reach after reset
    fill(100);
    hold_channel();
    base = wp[0];
    set_margins(100, 0);
    trigger_new(16'd8, base - 24'd51);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    settle(2000);
    for (int b = 0; b < BANKS; b++)
      expect_window(ids[b], "older than the written words", 2, int'(base) - 50, 151 - int'(base), 1, 0);
    release_channel();

    // a reset in the middle of a seed recurrence
    write_config(8'h10 + 8'(4 * part), 24'h020000);
    clock(5);
    reset_partition(RESET_CYCLES);
    fill(60);
    trigger_new(16'd90, chan_step - 24'd30);
    wait_all_done(4000);
    check_quiet("reset");
  endtask

  // first words at age 503 with the channelizer held, released so that the bank's next word lands at every edge
  // around the grant and first read of the new segment
  task automatic test_guard_start();
    logic [23:0] base;
    int          lengths [3] = '{1, 6, 40};
    int          ids [BANKS];
    int          kept;
    int          skipped;

    fill(520);
    kept = 0;
    skipped = 0;
    foreach (lengths[n]) begin
      set_margins(0, lengths[n] - 1);
      for (int delay = 0; delay < 21; delay++) begin
        hold_channel();
        base = wp[0];
        trigger_new(16'd5, base - 24'd503);
        for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
        clock(delay);
        release_channel();
        settle(4000);
        for (int b = 0; b < BANKS; b++) begin
          expect_window(ids[b], $sformatf("first word at the guard, released after %0d cycles", delay), -1, -1, -1,
                        1, -1);
          if (win[ids[b]].words + win[ids[b]].lost != lengths[n])
            fail($sformatf("%s: %0d words sent and %0d lost, expected %0d in all", window_name(ids[b]),
                           win[ids[b]].words, win[ids[b]].lost, lengths[n]));
        end
        if (win[ids[0]].lost == 0) kept++;
        else skipped++;
      end
    end
    $display("guard start: first word of bank 0 sent in %0d trials and lost in %0d, %0d issue ages checked", kept,
             skipped, issue_checks);
    if (kept == 0 || skipped == 0)
      fail("the write to bank 0 never landed on both sides of the first read");
    wait_all_done(6000);
    check_quiet("guard start");
  endtask

  // the first trigger after reset parks at each phase of the entry sweep, and tag_oldest is judged in every cycle
  task automatic test_tags_cycle();
    int ids [BANKS];
    int open;
    int waited;
    int freed;

    oldest_each_cycle = 1'b1;
    for (int phase = 0; phase < N_PARK; phase++) begin
      reset_partition(RESET_CYCLES);
      fill(40);
      clock(phase);
      trigger_new(16'd0, chan_step + 24'd20);
      for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
      if (trig_tag != 0) fail($sformatf("first trigger after reset sent with tag %0d", trig_tag));

      // tag 0 is held from the command until its last entry is freed
      waited = 0;
      open = BANKS;
      while (open > 0 && waited < 4000) begin
        if (tag_oldest !== 12'd0)
          fail($sformatf("phase %0d: tag_oldest %0d %0d cycles after the trigger, with tag 0 held", phase, tag_oldest,
                         cycle - trig_cycle));
        clock(1);
        waited++;
        open = 0;
        for (int b = 0; b < BANKS; b++)
          if (ids[b] >= 0 && win[ids[b]].open) open++;
      end
      if (open > 0) list_open("tag 0 never freed");
      freed = cycle;

      // then newest + 1 once the sweep has seen every entry free
      clock(2 * N_PARK + 4);
      for (int n = 0; n < 2 * N_PARK; n++) begin
        if (tag_oldest !== 12'd1)
          fail($sformatf("phase %0d: tag_oldest %0d %0d cycles after the last entry was freed, expected 1", phase,
                         tag_oldest, cycle - freed));
        clock(1);
      end
    end
    $display("tags cycle: %0d cycles judged against the model", oldest_checks);
    wait_all_done(4000);
    check_quiet("tags cycle");
  endtask

  // a segment of bank 0 and, right behind it, the closing packet of a window lost whole in bank 1, parked in 16
  // successive cycles
  task automatic test_close_behind();
    int          first [BANKS];
    int          lost [BANKS];
    int          sent_first;
    int          end_offset;
    int          segment_end;
    int          position;
    int          behind;
    logic [23:0] arrival;

    oldest_each_cycle = 1'b1;
    end_offset = -1;
    behind = 0;
    for (int k = -1; k < 16; k++) begin
      reset_partition(RESET_CYCLES);

      // octet spans 60 steps apart, bank b from T + 60b
      write_seeds(part, 24'h000000, 24'h078000, 24'h000000, 24'h000000);
      set_margins(10, 0);
      fill(100);
      trigger_new(16'd1, chan_step - 24'd80);
      for (int b = 0; b < BANKS; b++) first[b] = trig_window[b];
      sent_first = trig_cycle;
      log_window.delete();
      log_words.delete();
      log_cycle.delete();
      log_final.delete();
      log_time.delete();

      // the first run finds where the 64-word segment of bank 0 ends
      if (k < 0) begin
        while (log_window.size() == 0 && cycle - sent_first < 2000) clock(1);
        if (log_window.size() == 0 || log_window[0] != first[0] || log_words[0] != SEGMENT) begin
          fail("no 64-word segment of bank 0 came first");
          return;
        end
        end_offset = log_cycle[0] - sent_first;
        $display("close behind: segment of bank 0 ends %0d cycles after its trigger", end_offset);
        continue;
      end

      // bank 0 of the second trigger stays parked just short of 2^22 ahead, banks 1 to 3 are lost whole
      while (cycle < sent_first + end_offset - 40 + k) clock(1);
      arrival = chan_step + 24'(1 << 22) - 24'd20;
      trigger_new(16'd1, arrival);
      for (int b = 0; b < BANKS; b++) lost[b] = trig_window[b];
      if (lost[1] < 0 || !win[lost[1]].far || win[lost[0]].far)
        fail("reference: the second trigger is not lost whole in bank 1 alone");

      while ((win[lost[1]].open || win[first[0]].open) && cycle - sent_first < 6000) clock(1);
      if (win[lost[1]].open || win[first[0]].open) list_open("closing packet behind a segment");

      // the packet right after the first segment of bank 0
      position = -1;
      foreach (log_window[i])
        if (position < 0 && log_window[i] == first[0] && log_words[i] == SEGMENT) position = i;
      if (position < 0 || position + 1 >= log_window.size()) begin
        fail($sformatf("park cycle %0d: no 64-word segment of bank 0 with a packet behind it", k));
      end else begin
        segment_end = log_cycle[position];
        if (log_window[position + 1] != lost[1] || log_words[position + 1] != 0 || !log_final[position + 1])
          fail($sformatf("park cycle %0d: the packet behind the segment of %s is not the closing packet of %s", k,
                         window_name(first[0]), window_name(lost[1])));
        else if (log_cycle[position + 1] <= segment_end)
          fail($sformatf("park cycle %0d: closing packet of %s in cycle %0d, before rd_last of bank 0 in cycle %0d",
                         k, window_name(lost[1]), log_cycle[position + 1], segment_end));
        else if (log_cycle[position + 1] - segment_end == 1)
          behind++;
      end
      expect_window(lost[1], $sformatf("lost whole, parked in cycle %0d", k), 1, 0, -1, 1, -1);
      expect_window(first[0], $sformatf("bank 0 segment, park cycle %0d", k), -1, 71, 0, 1, -1);
    end
    $display("close behind: closing packet in the cycle after rd_last of bank 0 in %0d of 16 park cycles", behind);
    reset_partition(RESET_CYCLES);
    clock(40);
    check_quiet("close behind");
  endtask

  // a window 520 steps old in every bank, parked at each of the 16 cycles of a time step with the output free
  task automatic test_empty_segment();
    int          ids [BANKS];
    int          ready;
    int          later;
    int          checks_before;
    logic [23:0] base;

    allow_empty = 1'b1;
    oldest_each_cycle = 1'b1;
    ready = 0;
    later = 0;
    fill(560);
    set_margins(0, 119);
    for (int phase = 0; phase < 16; phase++) begin
      wait_all_done(4000);
      while (chan_slot != (4 * part + phase) % 16) clock(1);
      checks_before = issue_checks;
      base = wp[0];
      trigger_new(16'd0, base - 24'd520);
      for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
      settle(4000);
      wait_all_done(4000);
      for (int b = 0; b < BANKS; b++) begin
        expect_window(ids[b], $sformatf("520 steps old, parked at phase %0d", phase), -1, -1, -1, -1, -1);
        if (win[ids[b]].words + win[ids[b]].lost != 120)
          fail($sformatf("%s: %0d words sent and %0d lost, expected 120 in all", window_name(ids[b]),
                         win[ids[b]].words, win[ids[b]].lost));
      end
      if (issue_checks == checks_before)
        fail($sformatf("phase %0d: no segment header judged at its issue cycle", phase));
      if (win[ids[0]].first_time == base - 24'd503) ready++;
      else later++;
    end
    $display("empty segment: first word of bank 0 at step wp - 503 of the park in %0d phases, later in %0d, %0d empty segments",
             ready, later, empty_segments);
    if (ready == 0 || later == 0)
      fail("the write to bank 0 never fell between the park and the first read on both sides");
    wait_all_done(6000);
    check_quiet("empty segment");
  endtask

  // an overrun window waits while the output is stalled for 2^23 + 1,000 time steps, past the wrap of its age
  task automatic test_long_stall();
    int          stalled [BANKS];
    int          waiting [BANKS];
    int          steps;
    bit          open;
    logic [23:0] base;

    fill(520);

    // K at the edges is (e - 12)^2 / 2, so that bank 1 holds the oldest span and bank 0 starts 800 steps later;
    // the stalled segment then reaches the guard and ends long before the second window is skipped to its end
    write_seeds(part, 24'h480000, 24'hF48000, 24'h010000, 24'h000000);
    set_margins(0, 0);
    align_banks();
    drain_mode = DRAIN_OFF;
    trigger_new(16'd100, wp[1] - 24'd463);
    for (int b = 0; b < BANKS; b++) stalled[b] = trig_window[b];
    while (!pk_open || pk_bank != 1) clock(1);
    clock(200);

    write_seeds(part, 24'h000000, 24'h000000, 24'h000000, 24'h000000);
    set_margins(0, 499);
    align_banks();
    base = wp[0];
    trigger_new(16'd0, base - 24'd600);
    for (int b = 0; b < BANKS; b++) waiting[b] = trig_window[b];

    // wait_steps takes less than half the step range at a time
    steps = (1 << 23) + 1000;
    void'($value$plusargs("stall_steps=%d", steps));
    while (steps > 0) begin
      wait_steps((steps > (1 << 22)) ? (1 << 22) : steps);
      steps -= (1 << 22);
    end
    $display("long stall: credits return at cycle %0d, step %0d", cycle, chan_step);
    drain_mode = DRAIN_FULL;
    for (int waited = 0; waited < 60000; waited++) begin
      open = win[stalled[1]].open;
      for (int b = 0; b < BANKS; b++) open |= win[waiting[b]].open;
      if (!open) break;
      clock(1);
    end
    for (int b = 0; b < BANKS; b++)
      expect_window(waiting[b], "overrun during the long stall", 1, 0, 500, 1, int'(base) - 100);
    expect_window(stalled[1], "window of the stalled segment", -1, -1, -1, 1, -1);

    // the long spans of banks 0, 2 and 3 may still be open after a shortened stall
    reset_partition(RESET_CYCLES);
    clock(40);
    check_quiet("long stall");
  endtask

  // windows overrun to their ends during an output stall become done entries, which close in bank order
  task automatic test_closing_order();
    int          ids [BANKS];
    bit          open;
    logic [23:0] base;

    fill(520);

    // a window of bank 1 takes the read credits and fills the output buffer
    write_seeds(part, 24'h480000, 24'hF48000, 24'h010000, 24'h000000);
    set_margins(0, 0);
    align_banks();
    drain_mode = DRAIN_OFF;
    trigger_new(16'd100, wp[1] - 24'd463);
    while (!pk_open || pk_bank != 1) clock(1);
    clock(200);

    // once that segment has ended at the guard, no segment is open until credits return
    wait_steps(100);

    // K at the edges is (32 - e)^2 / 8, so with DM 1 the youngest span lies in bank 0 and the oldest in bank 3; the
    // spans of banks 1 to 3 have passed the guard when they are parked, and that of bank 0 does 33 steps later
    write_seeds(part, 24'h800000, 24'hF82000, 24'h004000, 24'h000000);
    align_banks();
    base = wp[0];
    trigger_new(16'd1, base - 24'd600);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    wait_steps(2000);
    drain_mode = DRAIN_FULL;
    for (int waited = 0; waited < 20000; waited++) begin
      open = 1'b0;
      for (int b = 0; b < BANKS; b++) open |= win[ids[b]].open;
      if (!open) break;
      clock(1);
    end

    for (int b = 0; b < BANKS; b++)
      expect_window(ids[b], "overrun to its end during the stall", 1, 0, int'(win[ids[b]].stop - win[ids[b]].start),
                    1, int'(win[ids[b]].stop));
    for (int b = 1; b < BANKS; b++)
      if (!win[ids[b]].open && !win[ids[b - 1]].open && win[ids[b]].done <= win[ids[b - 1]].done)
        fail($sformatf("%s closed in cycle %0d, not after %s in cycle %0d", window_name(ids[b]), win[ids[b]].done,
                       window_name(ids[b - 1]), win[ids[b - 1]].done));
    $display("closing order: banks 0 to 3 closed in cycles %0d, %0d, %0d and %0d", win[ids[0]].done,
             win[ids[1]].done, win[ids[2]].done, win[ids[3]].done);

    // the long spans of the first trigger are still open
    reset_partition(RESET_CYCLES);
    clock(40);
    check_quiet("closing order");
  endtask

  // done stream figures, taken in every cycle while the stream runs. A process of the module takes them, since a
  // fork inside the run's task keeps the simulator from inlining the bench, and its model then compiled for over
  // half an hour

  initial begin : stream_monitor
    logic [23:0] last_step;
    logic [23:0] last_pointer;
    int          gap;
    int          held;
    int          age;

    stream_on = 1'b0;
    forever begin
      wait (stream_on);
      last_step = chan_step;
      last_pointer = wp[0];
      while (stream_on) begin
        clock(1);
        stream_elapsed += step_diff(chan_step, last_step);
        last_step = chan_step;
        stream_words += step_diff(wp[0], last_pointer);
        last_pointer = wp[0];
        if (finals[0] + finals[1] + finals[2] + finals[3] - stream_closes_before > stream_closes) begin
          gap = cycle - stream_last_close;
          if (stream_closes > 0) begin
            stream_gaps[(gap > 8) ? 8 : gap]++;
          end else begin
            stream_segments_before = win[stream_waiting].segments;
            stream_next_seen = win[stream_waiting].next;
            stream_age_from = step_diff(wp[0], stream_next_seen);
            stream_age_at = stream_words;
            $display("done stream: first closing header in cycle %0d, %s waits at step %0d with %0d words sent, write pointer %0d",
                     cycle, window_name(stream_waiting), stream_next_seen, win[stream_waiting].words, wp[0]);
          end
          stream_closes++;
          stream_last_close = cycle;
        end
        held = open_count[0] + open_count[1] + open_count[2] + open_count[3] - (win[stream_waiting].open ? 1 : 0);

        // age and readiness of the waiting window between its packets
        if (win[stream_waiting].open && !(pk_open && pk_window == stream_waiting)) begin
          age = step_diff(wp[win[stream_waiting].bank], win[stream_waiting].next);
          if (age > stream_age_max) stream_age_max = age;
          // the entry is eligible once parked, and the partition counts a word one edge after the bench drives it
          if (age >= 1 && win[stream_waiting].next != win[stream_waiting].stop && stream_ready_cycle < 0
              && cycle >= stream_parked)
            stream_ready_cycle = cycle + 1;
        end
        if (stream_triggers > 8 && held < stream_fewest_held) stream_fewest_held = held;
        if (stream_closes > 0 && win[stream_waiting].next != stream_next_seen) begin
          stream_next_seen = win[stream_waiting].next;
          stream_age_from = step_diff(wp[0], win[stream_waiting].next);
          stream_age_at = stream_words;
        end
      end
    end
  end

  // a partly read window of bank 0 waits while a chain of continuations parks spans lost whole in every bank as
  // fast as the parking credits come back, for 2^23 + 1,000 time steps; a new waiting window joins every 2^20 steps
  task automatic test_done_stream();
    int          ids [BANKS];
    int          waiting;
    int          steps;
    int          reported;
    int          chain_slot;
    int          joined;
    int          join_steps;
    int          waiting_windows;
    int          start_cycle;
    int          age;
    int          diff;
    int          credit_waits_before;
    logic [23:0] base;
    logic [23:0] lead;
    logic [23:0] arrival;

    fill(520);

    // K at the edges is (32 - e)^2 / 8, so with DM 1 bank 0 holds the youngest span, which runs 44 steps past
    // the write pointer, while the spans of banks 1 to 3 are written whole and take one segment each
    write_seeds(part, 24'h800000, 24'hF82000, 24'h004000, 24'h000000);
    set_margins(0, 15);
    align_banks();
    base = wp[0];
    trigger_new(16'd1, base - 24'd100);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    waiting = ids[0];
    for (int waited = 0; waited < 20000; waited++) begin
      if (!win[ids[1]].open && !win[ids[2]].open && !win[ids[3]].open) break;
      clock(1);
    end
    for (int b = 1; b < BANKS; b++)
      expect_window(ids[b], "written whole before the stream", -1, int'(win[ids[b]].stop - win[ids[b]].start), 0, 1,
                    -1);
    if (!win[waiting].started || win[waiting].next == win[waiting].stop)
      fail($sformatf("reference: %s is not partly read when the stream starts", window_name(waiting)));

    // the chain runs 3 * 2^21 steps ahead, in the middle of the range taken as lost whole. Every continuation
    // extends it by 1 to M steps, as the top merges it, and parks a span of that length in every bank. New tags
    // would stop at the tag rule after about 4,030 triggers, because the waiting window holds the oldest tag
    lead = 24'(3 << 21);
    arrival = wp[0] + lead;
    trigger_new(16'd0, arrival);

    steps = (1 << 23) + 1000;
    void'($value$plusargs("stream_steps=%d", steps));
    join_steps = 1 << 20;
    void'($value$plusargs("join_steps=%d", join_steps));
    reported = 0;
    stream_waiting = waiting;
    stream_elapsed = 0;
    stream_words = 0;
    stream_triggers = 1;
    stream_closes = 0;
    stream_closes_before = finals[0] + finals[1] + finals[2] + finals[3];
    stream_last_close = cycle;
    foreach (stream_gaps[k]) stream_gaps[k] = 0;
    stream_fewest_held = N_PARK;
    stream_age_at = 0;
    stream_age_max = 0;
    stream_age_worst = 0;
    stream_ready_cycle = -1;
    stream_parked = cycle;
    stream_previous = -1;
    stream_passed = 0;
    stream_passed_worst = 0;
    stream_served = 0;
    stream_bound_checks = 0;
    chain_slot = 0;
    joined = 0;
    waiting_windows = 1;
    start_cycle = cycle;
    credit_waits_before = credit_waits;
    stream_on = 1'b1;

    while (stream_elapsed < steps) begin
      diff = step_diff(wp[0] + lead, arrival);
      if (diff < 1) diff = 1;
      if (diff > margin_pre + margin_post) diff = margin_pre + margin_post;
      arrival = arrival + 24'(diff);
      trigger_cont(16'd0, arrival, chain_slot);
      chain_slot = 0;
      stream_triggers++;

      // the new trigger takes history slot 0, so the chain's next continuation names slot 1
      if (stream_elapsed - joined >= join_steps && !win[stream_waiting].open) begin
        joined = stream_elapsed;
        align_banks();
        trigger_new(16'd1, wp[0] - 24'd100);
        waiting = trig_window[0];
        stream_waiting = waiting;
        stream_segments_before = win[waiting].segments;
        stream_age_max = 0;
        stream_ready_cycle = -1;
        stream_parked = last_send + ENTRY_LATENCY;
        stream_passed = 0;
        waiting_windows++;
        chain_slot = 1;
      end
      if (stream_elapsed - reported >= (1 << 20)) begin
        reported = stream_elapsed;
        $display("done stream: step %0d, %0d triggers, %0d closing headers, %0d more than 4 cycles apart, waiting window %0d segments",
                 stream_elapsed, stream_triggers, stream_closes,
                 stream_closes - 1 - stream_gaps[4] - stream_gaps[3] - stream_gaps[2] - stream_gaps[1] - stream_gaps[0],
                 win[waiting].segments - stream_segments_before);
      end
    end
    stream_on = 1'b0;
    clock(1);

    age = stream_age_from + stream_words - stream_age_at;
    $display("done stream: %0d steps in %0d cycles, %0d triggers, %0d done entries parked, %0d closing headers",
             stream_elapsed, cycle - start_cycle, stream_triggers, 4 * stream_triggers, stream_closes);
    $display("done stream: %0.3f done entries parked and %0.3f closing headers sent per time step",
             4.0 * stream_triggers / stream_elapsed, 1.0 * stream_closes / stream_elapsed);
    $display("done stream: closing headers 1 to 8 and more cycles apart: %0d %0d %0d %0d %0d %0d %0d %0d",
             stream_gaps[1], stream_gaps[2], stream_gaps[3], stream_gaps[4], stream_gaps[5], stream_gaps[6],
             stream_gaps[7], stream_gaps[8]);
    $display("done stream: fewest chain windows open after the first eight triggers %0d, %0d cycles waited for command credits",
             stream_fewest_held, credit_waits - credit_waits_before);
    $display("done stream: waiting window started %0d segments during the stream, age %0d steps at the stop (%0d as a 24-bit difference)",
             win[waiting].segments - stream_segments_before, age, step_diff(wp[0], win[waiting].next));
    $display("done stream: %0d waiting windows, %0d of their segments during the stream, %0d headers judged against the age bound, oldest seen %0d steps",
             waiting_windows, stream_served, stream_bound_checks, stream_age_worst);
    $display("done stream: at most %0d done entries closed in a row while a waiting window could be read", stream_passed_worst);
    if (stream_served == 0)
      fail($sformatf("no waiting window started a segment in %0d steps of done entries", stream_elapsed));

    // the waiting window must close with every unsent step counted lost
    for (int waited = 0; waited < 60000; waited++) begin
      if (!win[waiting].open) break;
      clock(1);
    end
    expect_window(waiting, "waiting through the done stream", -1, -1,
                  int'(win[waiting].stop - win[waiting].start) - win[waiting].words, 1, -1);
    if (!win[waiting].open)
      $display("done stream: %s closed in cycle %0d with %0d words sent and %0d lost", window_name(waiting),
               win[waiting].done, win[waiting].words, win[waiting].lost);
    wait_all_done(20000);
    check_quiet("done stream");
  endtask

  // windows of four ages, so that segments end while their window is still the oldest; the first trigger keeps
  // clear of the guard, the second loses words to it
  task automatic test_segment_order();
    int          ages [2] = '{400, 560};
    int          ids [BANKS];
    int          length;
    logic [23:0] base;

    fill(600);

    // K at the edges is (32 - e)^2 / 8, so with DM 4 bank 3 holds the oldest span and bank 0 the youngest
    write_seeds(part, 24'h800000, 24'hF82000, 24'h004000, 24'h000000);
    set_margins(0, 31);
    foreach (ages[n]) begin
      wait_all_done(8000);
      align_banks();
      base = wp[0];
      ended_passed = 0;
      ended_waits = 0;
      ended_worst = 0;
      trigger_new(16'd4, base - 24'(ages[n]));
      for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
      wait_all_done(20000);
      for (int b = 0; b < BANKS; b++) begin
        length = step_diff(win[ids[b]].stop, win[ids[b]].start);
        expect_window(ids[b], $sformatf("trigger at wp - %0d", ages[n]), -1, -1, length - win[ids[b]].words, 1, -1);
        if (ages[n] == 400)
          expect_window(ids[b], "trigger at wp - 400, clear of the guard", -1, length, 0, 1, -1);
        $display("segment order: wp - %0d: %s, %0d segments, %0d words sent, %0d lost", ages[n], window_name(ids[b]),
                 win[ids[b]].segments, win[ids[b]].words, win[ids[b]].lost);
      end
      $display("segment order: wp - %0d: ended window passed over %0d times, %0d waits behind one segment judged, at most %0d words lost in one",
               ages[n], ended_passed, ended_waits, ended_worst);
    end
    $display("segment order: %0d skips judged at their landing", exact_skips);
    wait_all_done(8000);
    check_quiet("segment order");
  endtask

  // the top's drain as one partition sees it while all four have packets waiting. it takes one packet at a time,
  // in partition order, and the other three partitions always hold a packet, mostly of a whole segment
  localparam int SHARED_FULL = 0;
  localparam int SHARED_RANDOM = 1;
  localparam int SHARED_TOGGLE = 2;
  // every overrun entry is skipped within N_PARK picks of at most eight cycles each, and a start then follows
  localparam int IDLE_LIMIT = 8 * N_PARK + 32;
  // a passed window is started or skipped by the fourth cycle after the rd_last of the segment that passed it over,
  // a start follows a skip of it five cycles later, and a header is on rd_data two cycles after its start
  localparam int PROMPT_LIMIT = PICK_DELAY + START_SPACING + 1 + 2;
  // with the output free, no other segment open and its words readable, only a write to its bank in the issue cycle
  // turns a pick of the passed window after the rd_last into a skip. It therefore starts by the fifth cycle after
  // the rd_last, or five cycles after a write to its bank that met such a pick
  localparam int PASSED_START = START_SPACING + 1;
  localparam int STALL_MAKERS = 4;

  bit          passed_on;
  bit          prompt_armed;
  int          prompt_from;
  int          prompt_waiting;
  int          prompt_following;
  int          prompt_judged;
  int          prompt_longest;
  int          prompt_arms;
  int          start_judged;
  int          start_latest;
  int          start_delay;
  bit          start_seen;
  int          stall_done;
  int          stall_younger [$];
  int          stall_beside;
  int          shared_rate;
  int          shared_pct;
  bit          shared_backlog;
  int          shared_source;
  int          shared_served;
  int          shared_left;
  bit          shared_lasts [$];
  int unsigned rng_shared;
  logic [23:0] passed_pointer;
  int          passed_windows;
  int          passed_judged;
  int          passed_losing;
  int          passed_longest;
  int          passed_most;
  int          phase_longest;
  int          phase_most;
  int          passed_since;
  int          idle_since;

  function automatic int shared_next(int from);
    int source;
    for (int k = 1; k <= 4; k++) begin
      source = (from + k) % 4;
      if (source == part && shared_lasts.size() > 0) return source;
      if (source != part && shared_backlog) begin
        rng_shared = shuffle(rng_shared);
        shared_left = (rng_shared % 100 < 70) ? SEGMENT + 1 : 1 + int'(rng_shared % (SEGMENT + 1));
        return source;
      end
    end
    return -1;
  endfunction

  function automatic bit shared_pop();
    bit free;
    bit last;
    if (rd_valid) shared_lasts.push_back(rd_last);
    rng_shared = shuffle(rng_shared);
    case (shared_rate)
      SHARED_FULL: free = 1'b1;
      SHARED_RANDOM: free = int'(rng_shared % 100) < shared_pct;
      default: free = (cycle % 2) == 0;
    endcase

    // a partition without a word at a packet boundary is passed over
    if (shared_source < 0) begin
      shared_source = shared_next(shared_served);
      if (shared_source >= 0) shared_served = shared_source;
    end
    if (!free || shared_source < 0) return 1'b0;
    if (shared_source != part) begin
      shared_left--;
      if (shared_left == 0) shared_source = -1;
      return 1'b0;
    end
    if (shared_lasts.size() == 0) return 1'b0;
    last = shared_lasts.pop_front();
    if (last) shared_source = -1;
    return 1'b1;
  endfunction

  // a window that can be read, or an open packet, while the partition holds every read credit and sends nothing
  function automatic void check_idle();
    int age;
    if (rd_valid || skid_count > 0) begin
      idle_since = cycle;
      return;
    end
    if (cycle - idle_since != IDLE_LIMIT) return;
    if (pk_open) begin
      fail($sformatf("packet of %s open for %0d cycles without a word while every read credit was held",
                     (pk_window >= 0) ? window_name(pk_window) : "no window", IDLE_LIMIT));
      return;
    end
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      age = step_diff(wp[win[i].bank], win[i].next);
      if (win[i].open && !win[i].far && win[i].next != win[i].stop && win[i].sent + ENTRY_LATENCY < idle_since
          && age > IDLE_LIMIT / 16 + 1) begin
        fail($sformatf("%s could be read from step %0d (age %0d), but nothing was sent for %0d cycles with every read credit held",
                       window_name(i), win[i].next, age, IDLE_LIMIT));
        return;
      end
    end
  endfunction

  // the bank's word count at the fourth cycle after the rd_last of the segment that passed a window over, kept for
  // waits longer than the count log
  always @(posedge clk_core)
    if (passed_on) begin
      if (wait_window >= 0 && wait_until >= 0 && cycle == wait_until + 1)
        passed_pointer = wp_log[wait_bank][wait_until % 256];
      check_idle();
    end

  // first segment after a stall, armed by the phase as it frees the output
  function automatic void passed_segment_end(int id);
    if (!passed_on || !prompt_armed || id != wait_following || wait_window < 0) return;
    prompt_armed = 1'b0;
    prompt_from = cycle;
    prompt_waiting = wait_window;
    prompt_following = id;
    prompt_arms++;
    start_seen = 1'b0;
    if (stall_done >= 0 && win[stall_done].open) stall_beside = younger_overrun();
  endfunction

  // windows of other banks parked older than the guard and not yet sent, so that each is overrun or has been
  // skipped past the passed window's recorded step and is overrun again at the next write to its bank
  function automatic int younger_overrun();
    int count;
    int id;
    count = 0;
    foreach (stall_younger[k]) begin
      id = stall_younger[k];
      if (win[id].open && win[id].first_header < 0 && win[id].sent + ENTRY_LATENCY < cycle
          && step_diff(wp[win[id].bank], win[id].next) >= SAFE_AGE)
        count++;
    end
    return count;
  endfunction

  // the header of the passed window is the first word after the rd_last, and credits are held, so a header issued
  // after the rd_last finds the output buffer empty and is on rd_data two cycles later. The write path takes a bank
  // in the cycle after the channel word is driven
  function automatic void passed_start(int id);
    int last;
    int start;
    int limit;
    int b;
    if (drain_mode != DRAIN_FULL || word_before != prompt_from) return;
    last = prompt_from - 1;
    start = cycle - 3;
    limit = last + PASSED_START;
    b = win[id].bank;
    if (start > limit)
      for (int c = last + 1; c <= last + PASSED_START; c++)
        if (wp_log[b][(c - 1) % 256] != wp_log[b][(c - 2) % 256]) limit = c + PASSED_START;
    start_judged++;
    start_seen = 1'b1;
    start_delay = start - last;
    if (start_delay > start_latest) start_latest = start_delay;
    if (start > limit)
      fail($sformatf("%s started %0d cycles after the rd_last of %s, which passed over it, with the output free, where it had to start within %0d",
                     window_name(id), start - last, window_name(prompt_following), limit - last));
  endfunction

  // a later header is judged by take_header, which runs earlier in the same cycle
  function automatic void passed_cycle();
    if (prompt_from < 0 || cycle - prompt_from <= PROMPT_LIMIT) return;
    fail($sformatf("no segment started within %0d cycles of the rd_last of %s, which passed over %s, with the output free",
                   PROMPT_LIMIT, window_name(prompt_following), window_name(prompt_waiting)));
    prompt_from = -1;
  endfunction

  // whether a window may start ahead of the waiting passed window. A window of its bank with an earlier step holds
  // the bank grant. A window of another bank can outrank it at the pick made while the segment that passed it over
  // is still open, where the passed window ranks with the ready grants by its age plus one step and wins ties, and a
  // lower bank may already hold one more word
  function automatic bit passed_behind(int b, logic [23:0] time_field);
    int lead;
    lead = step_diff(wait_next, time_field);
    if (b == wait_bank) return lead > 0;
    return lead >= 2 || (lead == 1 && b < wait_bank);
  endfunction

  // the output stalls while the drain serves other partitions, so a header can reach rd_data long after its segment
  // started. the loss of a passed window is fixed when it starts, and the age order of the windows is the same at
  // the pick as at the header, because every bank is written at the same rate and a window skipped unseen is older
  // than the guard in the bench's view. both are therefore judged under stalls
  function automatic void passed_header(int id, int b, logic [23:0] time_field, bit last);
    logic [23:0] pointer;
    int          allowed;
    int          left;
    int          lost;
    int          waited;
    if (!passed_on) return;

    if (prompt_from >= 0 && !last) begin
      if (id == prompt_waiting) passed_start(id);
      prompt_judged++;
      if (cycle - prompt_from > prompt_longest) prompt_longest = cycle - prompt_from;
      if (cycle - prompt_from > PROMPT_LIMIT)
        fail($sformatf("segment of %s started %0d cycles after the rd_last of %s, which passed over %s, with the output free",
                       window_name(id), cycle - prompt_from, window_name(prompt_following), window_name(prompt_waiting)));
      prompt_from = -1;
    end

    if (!last && !win[id].far)
      check_order(id, b, (ended_packets == 1) ? ended_window : -1);

    if (wait_window >= 0 && wait_until >= 0) begin
      pointer = (cycle > wait_until + 1) ? passed_pointer : wp[wait_bank];
      allowed = step_diff(pointer, wait_next) - (SAFE_AGE - 1);
      if (allowed < 0) allowed = 0;
      left = step_diff(win[wait_window].stop, wait_next);
      if (id == wait_window) begin
        lost = step_diff(time_field, wait_next);
        waited = cycle - passed_since;
        passed_judged++;
        if (lost > 0) passed_losing++;
        if (lost > phase_most) phase_most = lost;
        if (waited > phase_longest) phase_longest = waited;
        if (lost > passed_most) passed_most = lost;
        if (waited > passed_longest) passed_longest = waited;
        $display("passed wait: %s from step %0d waited %0d cycles behind %s, lost %0d words, %0d allowed",
                 window_name(id), wait_next, waited, window_name(wait_following), lost, allowed);
        if (lost > allowed)
          fail($sformatf("%s lost %0d words from step %0d while it waited behind %s, where %0d reached the guard by %0d cycles after its rd_last",
                         window_name(id), lost, wait_next, window_name(wait_following), allowed, PICK_DELAY));
      end else if (!last && allowed < left && !passed_behind(b, time_field)) begin
        fail($sformatf("%s started a segment at step %0d while %s, passed over after its segment end, still waited behind %s",
                       window_name(id), time_field, window_name(wait_window), window_name(wait_following)));
      end
    end

    if (ended_packets == 1 && ended_window >= 0 && id != ended_window && ended_oldest && win[ended_window].open
        && !win[ended_window].far) begin
      if (wait_window >= 0 && id != wait_window)
        fail($sformatf("%s passed over while %s still waited", window_name(ended_window), window_name(wait_window)));
      passed_windows++;
      passed_since = ended_cycle;
    end
  endfunction

  task automatic passed_phase(string name, int rate, int percent);
    int          windows_before;
    int          losing_before;
    logic [23:0] base;

    wait_all_done(20000);
    while (pk_open || skid_count > 0) clock(1);
    windows_before = passed_windows;
    losing_before = passed_losing;
    phase_longest = 0;
    phase_most = 0;
    shared_rate = rate;
    shared_pct = percent;
    shared_lasts.delete();
    shared_source = -1;
    shared_served = part;
    shared_backlog = 1'b1;
    drain_mode = DRAIN_SHARED;
    idle_since = cycle;

    align_banks();
    base = wp[0];
    trigger_new(16'd4, base - 24'd560);
    trigger_new(16'd4, base - 24'd400);
    wait_all_done(200000);
    shared_backlog = 1'b0;
    drain_mode = DRAIN_FULL;
    $display("passed wait: %s: %0d passed windows, %0d of them losing words, longest wait %0d cycles, most words lost %0d",
             name, passed_windows - windows_before, passed_losing - losing_before, phase_longest, phase_most);
  endtask

  // windows of one trigger 100 steps apart, bank 3 oldest and bank 0 youngest, so that the window of bank 3 is passed
  // over by that of bank 2 after its first segment. K runs linearly from 0xC80000 down to 0 across the 33 edges
  task automatic passed_trigger(int phase, int age, int post);
    wait_all_done(20000);
    write_seeds(part, 24'hC80000, 24'hF9C000, 24'h000000, 24'h000000);
    set_margins(0, post);
    align_banks();
    while (chan_slot != (4 * part + phase) % 16) clock(1);
    trigger_new(16'd2, wp[3] - 24'(age));
  endtask

  // wait until the window of bank 3 is passed over by that of bank 2
  task automatic await_passed(int ids [BANKS], string what);
    for (int waited = 0; waited < 4000; waited++) begin
      if (wait_window == ids[3] && wait_following == ids[2]) return;
      clock(1);
    end
    fail($sformatf("reference: %s: %s was not passed over by %s", what, window_name(ids[3]), window_name(ids[2])));
  endtask

  // windows at the passed window's own step in every bank, parked while the segment that passed it over is open.
  // The passed window ranks one step older than its age and wins ties, so it starts ahead of every one of them,
  // whatever the phase of the bank writes when that segment ends
  task automatic passed_tie(int phase);
    int ids [BANKS];
    int same [BANKS];
    int resumed;

    passed_trigger(phase, 400, 15);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    await_passed(ids, "same step");
    trigger_new(16'd0, wait_next);
    for (int b = 0; b < BANKS; b++) same[b] = trig_window[b];
    while (wait_window == ids[3] && cycle - trig_cycle < 4000) clock(1);
    resumed = cycle;
    wait_all_done(8000);
    for (int b = 0; b < BANKS; b++) begin
      if (win[same[b]].first_header >= 0 && win[same[b]].first_header < resumed)
        fail($sformatf("%s, parked at the step of the passed %s, started before it resumed in cycle %0d",
                       window_name(same[b]), window_name(ids[3]), resumed));
      expect_window(ids[b], "passed over, then a window of its step in every bank", -1, 116, 0, 1, -1);
      expect_window(same[b], "parked at the passed window's step", -1, 16, 0, 1, -1);
    end
  endtask

  // a window parked 20 steps older than the passed window in its bank, while the segment that passed it over is
  // open. It holds the bank grant, so it starts ahead of the passed window
  task automatic passed_older(int phase);
    int ids [BANKS];
    int older [BANKS];
    int resumed;

    passed_trigger(phase, 400, 15);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    await_passed(ids, "older in its bank");
    trigger_new(16'd2, wait_next - 24'd20);
    for (int b = 0; b < BANKS; b++) older[b] = trig_window[b];
    while (wait_window == ids[3] && cycle - trig_cycle < 4000) clock(1);
    resumed = cycle;
    wait_all_done(8000);
    if (win[older[3]].first_header < 0 || win[older[3]].first_header > resumed)
      fail($sformatf("%s, parked 20 steps older in its bank, did not start before the passed %s resumed in cycle %0d",
                     window_name(older[3]), window_name(ids[3]), resumed));
    for (int b = 0; b < BANKS; b++) begin
      expect_window(ids[b], "passed over, then an older window in its bank", -1, 116, 0, 1, -1);
      expect_window(older[b], "parked older than the passed window", -1, 116, 0, 1, -1);
    end
  endtask

  // the output stops while the segment that passed over the window of bank 3 is open, until that window is
  // release_age steps old. As the output runs again, count triggers park windows that are overrun in banks 0 to 2 but
  // younger than the passed window, and a younger one in bank 3 (K runs linearly from 0 up to 0x3C0000, 15 steps a
  // bank at DM 1). With lost_whole, a span taken as lost whole is parked during the stall and leaves a done entry in
  // every bank. The first segment must then start within PROMPT_LIMIT cycles of the rd_last of the segment that
  // passed the window over
  task automatic passed_stall(int phase, int post, int release_age, int maker_dm, int count, bit lost_whole,
                              output int ids [BANKS], output int makers [STALL_MAKERS][BANKS], output int done [BANKS]);
    passed_trigger(0, 470, post);
    for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
    await_passed(ids, "stall");
    while (!(pk_open && pk_window == ids[2] && pk_words >= 20) && cycle - trig_cycle < 4000) clock(1);
    drain_mode = DRAIN_OFF;

    write_seeds(part, 24'h000000, 24'h01E000, 24'h000000, 24'h000000);
    set_margins(0, 60);
    for (int b = 0; b < BANKS; b++) done[b] = -1;
    if (lost_whole) begin
      trigger_new(16'd0, wp[0] + 24'(1 << 22) + 24'd1024);
      for (int b = 0; b < BANKS; b++) done[b] = trig_window[b];
    end
    stall_done = done[wait_bank];
    stall_younger.delete();
    stall_beside = 0;

    while (step_diff(wp[3], wait_next) < release_age && cycle - trig_cycle < 20000) clock(1);
    while (chan_slot != (4 * part + phase) % 16) clock(1);
    prompt_armed = 1'b1;
    drain_mode = DRAIN_FULL;
    for (int n = 0; n < STALL_MAKERS; n++) begin
      for (int b = 0; b < BANKS; b++) makers[n][b] = -1;
      if (n >= count) continue;
      trigger_new(16'(maker_dm), wp[0] - 24'(SAFE_AGE + 35 - 3 * n));
      for (int b = 0; b < BANKS; b++) begin
        makers[n][b] = trig_window[b];

        // a skip lands no earlier than the oldest safe word of the park
        if (b != wait_bank && trig_window[b] >= 0 && step_diff(wp[b] - 24'(SAFE_AGE - 1), wait_next) > 0)
          stall_younger.push_back(trig_window[b]);
      end
    end
    wait_all_done(20000);
    prompt_armed = 1'b0;
  endtask

  // the passed window keeps words and ranks above the six overrun windows, so it starts first although it is not
  // overrun itself at most of its picks
  task automatic passed_overrun(int phase);
    int ids [BANKS];
    int makers [STALL_MAKERS][BANKS];
    int done [BANKS];

    passed_stall(phase, 31, 550, 1, 2, 1'b0, ids, makers, done);
    for (int b = 0; b < BANKS; b++) begin
      expect_window(ids[b], "passed over during a stall", -1, -1, -1, 1, -1);
      for (int n = 0; n < 2; n++) expect_window(makers[n][b], "overrun during a stall", -1, -1, -1, 1, -1);
    end
  endtask

  // the passed window loses its last words during the stall, so a skip leaves it with nothing to read and ends its
  // passed state, and the overrun entries are started again
  task automatic passed_emptied(int phase);
    int ids [BANKS];
    int makers [STALL_MAKERS][BANKS];
    int done [BANKS];

    passed_stall(phase, 0, 560, 1, 2, 1'b0, ids, makers, done);
    expect_window(ids[3], "passed over and lost to the guard during a stall", 2, 64, 37, 1, -1);
    for (int b = 0; b < BANKS; b++)
      for (int n = 0; n < 2; n++) expect_window(makers[n][b], "overrun beside an emptied passed window", -1, -1, -1, 1, -1);
  endtask

  // the arrangement of segment_order in a partition whose output is shared with three others, so that segments
  // stay open for hundreds of cycles and a window passed over after its segment end loses words to the guard
  task automatic test_passed_wait();
    int rounds;

    rounds = 2;
    void'($value$plusargs("rounds=%d", rounds));
    rng_shared = 32'h13579BD ^ (32'(seed) * 32'h27D4EB2F);
    allow_empty = 1'b1;
    fill(600);

    // K at the edges is (32 - e)^2 / 8, so with DM 4 bank 3 holds the oldest span and bank 0 the youngest
    write_seeds(part, 24'h800000, 24'hF82000, 24'h004000, 24'h000000);
    set_margins(0, 31);
    idle_since = cycle;
    passed_on = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      passed_phase("credits every cycle", SHARED_FULL, 100);
      passed_phase("credits at 85 %", SHARED_RANDOM, 85);
      passed_phase("credits toggling", SHARED_TOGGLE, 50);
    end
    for (int phase = 0; phase < 16; phase++) passed_tie(phase);
    for (int phase = 0; phase < 4; phase++) passed_older(4 * phase);
    for (int phase = 0; phase < 16; phase++) passed_overrun(phase);
    for (int phase = 0; phase < 4; phase++) passed_emptied(4 * phase);
    $display("passed wait: %0d first segments after a stall judged, the latest %0d cycles after rd_last, %0d starts of the passed window judged, the latest %0d cycles after rd_last",
             prompt_judged, prompt_longest, start_judged, start_latest);
    if (prompt_judged != 20)
      fail($sformatf("reference: %0d first segments after a stall judged, expected 20", prompt_judged));
    passed_on = 1'b0;

    if (wait_window >= 0)
      fail($sformatf("%s passed over and never read again", window_name(wait_window)));
    if (passed_judged != passed_windows)
      fail($sformatf("%0d passed windows, but %0d judged", passed_windows, passed_judged));
    if (passed_judged == 0)
      fail("no passed window was judged");
    else if (passed_losing == 0)
      fail("no passed window lost words, so the long waits were not reached");
    $display("passed wait: %0d passed windows, %0d judged, %0d losing words, longest wait %0d cycles, most words lost %0d",
             passed_windows, passed_judged, passed_losing, passed_longest, passed_most);
    wait_all_done(8000);
    check_quiet("passed wait");
  endtask

  // a window overrun when it is parked, against a ready window parked in the same cycle of a time step. Where no
  // write takes the bank in the ready window's start cycle, the skip must not cost the overrun window a pick. Where
  // one does, the skip in that cycle lands past the write, and the window starts at its next pick
  task automatic test_skip_live();
    int          ready_latency [16];
    int          skip_latency [16];
    int          fastest;
    int          matched;
    int          first;
    int          skips_before;
    int          ages [2] = '{300, 520};

    fill(600);
    set_margins(0, 39);
    for (int phase = 0; phase < 16; phase++) begin
      foreach (ages[n]) begin
        wait_all_done(4000);
        clock(TAG_SETTLE);
        while (chan_slot != (4 * part + phase) % 16) clock(1);
        skips_before = exact_skips;
        trigger_new(16'd0, chan_step - 24'(ages[n]));
        while (win[trig_window[0]].first_header < 0 && cycle - trig_cycle < 2000) clock(1);
        wait_all_done(4000);
        first = -1;
        for (int b = 0; b < BANKS; b++)
          if (win[trig_window[b]].first_header >= 0 && (first < 0 || win[trig_window[b]].first_header < first))
            first = win[trig_window[b]].first_header;
        if (n == 0) ready_latency[phase] = first - trig_cycle;
        else skip_latency[phase] = first - trig_cycle;
        if (n == 1 && exact_skips == skips_before)
          fail($sformatf("phase %0d: no skip of the overrun window judged at its landing", phase));
        for (int b = 0; b < BANKS; b++)
          expect_window(trig_window[b], $sformatf("%0d steps old at phase %0d", ages[n], phase), -1, 40 - (n == 1 ?
                        win[trig_window[b]].lost : 0), -1, 1, -1);
      end
    end

    fastest = ready_latency[0];
    foreach (ready_latency[phase])
      if (ready_latency[phase] < fastest) fastest = ready_latency[phase];
    matched = 0;
    foreach (ready_latency[phase]) begin
      $display("skip live: phase %0d, first header %0d cycles after the ready trigger and %0d after the overrun one",
               phase, ready_latency[phase], skip_latency[phase]);
      if (ready_latency[phase] == fastest) begin
        matched++;
        if (skip_latency[phase] != ready_latency[phase])
          fail($sformatf("phase %0d: first header of the overrun window %0d cycles after its trigger, of a ready window %0d",
                         phase, skip_latency[phase], ready_latency[phase]));
      end else if (skip_latency[phase] > fastest + START_SPACING) begin
        fail($sformatf("phase %0d: first header of the overrun window %0d cycles after its trigger, more than one pick after %0d",
                       phase, skip_latency[phase], fastest));
      end
    end
    $display("skip live: %0d phases with the ready window's first header at %0d cycles, %0d skips judged at their landing",
             matched, fastest, exact_skips);
    if (matched < 12)
      fail($sformatf("the ready window's first header came at %0d cycles in only %0d phases", fastest, matched));
    check_quiet("skip live");
  endtask

  // done entries beside overrun and ready entries of their bank. While the output is stalled and the output buffer
  // is full, done entries wait for room and overrun entries are skipped to their ends. With the output free, the
  // first closing packet sets the words-first flag, and ready entries then go ahead of the done entries
  task automatic test_grant_classes();
    int          held [BANKS];
    int          behind [BANKS];
    int          lost [BANKS];
    int          id;
    int          logged;
    int          open;
    int          with_words;
    int          closings;
    int          judged;
    bit          closing;
    bit          previous;
    logic [23:0] base;

    // after a core reset a window fills the output buffer, and a span lost whole and a span wholly before step 0
    // park behind it
    reset_partition(RESET_CYCLES);
    fill(60);
    drain_mode = DRAIN_OFF;
    trigger_new(16'd0, 24'd30);
    for (int b = 0; b < BANKS; b++) held[b] = trig_window[b];
    clock(100);
    trigger_new(16'd0, chan_step + 24'(1 << 22) + 24'd500);
    for (int b = 0; b < BANKS; b++) lost[b] = trig_window[b];
    trigger_new(16'd0, -24'd40);
    for (int b = 0; b < BANKS; b++) behind[b] = trig_window[b];
    wait_steps(100);
    drain_mode = DRAIN_FULL;
    wait_all_done(8000);
    for (int b = 0; b < BANKS; b++) begin
      expect_window(held[b], "read across a stall after reset", -1, 33, 0, 1, 14);
      expect_window(lost[b], "lost whole during a stall after reset", 1, 0, 33, 1, int'(win[lost[b]].stop));
      expect_window(behind[b], "wholly before step 0", 1, 0, 33, 1, int'(win[behind[b]].stop));
    end

    // the spans of one trigger reach the guard during a stall of 700 steps and are skipped to their ends, then a
    // span 700 steps behind and a span lost whole park beside those done entries
    reset_partition(RESET_CYCLES);
    fill(200);
    trigger_new(16'd0, 24'd140);
    for (int b = 0; b < BANKS; b++) held[b] = trig_window[b];
    wait_steps(2);
    drain_mode = DRAIN_OFF;
    fill(760);
    trigger_new(16'd0, wp[0] - 24'd684);
    for (int b = 0; b < BANKS; b++) behind[b] = trig_window[b];
    trigger_new(16'd0, chan_step + 24'(1 << 22) + 24'd500);
    for (int b = 0; b < BANKS; b++) lost[b] = trig_window[b];
    fill(902);
    drain_mode = DRAIN_FULL;
    wait_all_done(8000);
    for (int b = 0; b < BANKS; b++) begin
      expect_window(held[b], "skipped to its end during a stall", -1, -1, 33 - win[held[b]].words, 1, -1);
      expect_window(behind[b], "parked 700 steps behind", 1, 0, 33, 1, int'(win[behind[b]].stop));
      expect_window(lost[b], "lost whole beside done entries", 1, 0, 33, 1, int'(win[lost[b]].stop));
    end
    if (win[held[BANKS - 1]].lost == 0)
      fail($sformatf("reference: %s lost no word to the guard during the stall", window_name(held[BANKS - 1])));

    // windows with words in every bank, then a span lost whole in every bank, with the output free. Once a closing
    // packet has set the words-first flag, a data segment must come before the next closing packet of a done entry.
    // This is judged only while three windows have words left, because one of them can be in a segment and
    // another can have its last words still on the way to the ports
    set_margins(100, 100);
    align_banks();
    base = wp[0];
    trigger_new(16'd0, base - 24'd300);
    for (int b = 0; b < BANKS; b++) held[b] = trig_window[b];
    trigger_new(16'd0, base + 24'(1 << 22) + 24'd500);
    for (int b = 0; b < BANKS; b++) lost[b] = trig_window[b];
    logged = log_window.size();
    previous = 1'b0;
    closings = 0;
    judged = 0;
    open = 1;
    for (int waited = 0; waited < 8000 && open > 0; waited++) begin
      clock(1);
      for (; logged < log_window.size(); logged++) begin
        id = log_window[logged];
        closing = id >= 0 && log_final[logged] && win[id].far;
        with_words = 0;
        for (int b = 0; b < BANKS; b++)
          if (win[held[b]].open && win[held[b]].next != win[held[b]].stop) with_words++;
        if (closing) closings++;
        if (closing && with_words >= 3) begin
          judged++;
          if (previous)
            fail($sformatf("closing packet of %s right behind another closing packet while %0d windows had words",
                           window_name(id), with_words));
        end
        previous = closing;
      end
      open = 0;
      for (int b = 0; b < BANKS; b++) open += open_count[b];
    end
    wait_all_done(8000);
    $display("grant classes: %0d closing packets of spans lost whole, %0d of them while three or more windows had words",
             closings, judged);
    if (judged < 2)
      fail($sformatf("reference: only %0d closing packets of spans lost whole came while windows had words", judged));
    for (int b = 0; b < BANKS; b++) begin
      expect_window(held[b], "read beside a done entry", -1, 201, 0, 1, int'(base) - 400);
      expect_window(lost[b], "lost whole beside a window with words", 1, 0, 201, 1, int'(win[lost[b]].stop));
    end

    // with room in the output buffer, a span lost whole and then a span 700 steps behind park while long windows
    // are read, so that an overrun entry meets a done entry that could be granted
    set_margins(300, 0);
    align_banks();
    base = wp[0];
    trigger_new(16'd0, base - 24'd100);
    for (int b = 0; b < BANKS; b++) held[b] = trig_window[b];
    clock(20);
    trigger_new(16'd0, base + 24'(1 << 22) + 24'd500);
    for (int b = 0; b < BANKS; b++) lost[b] = trig_window[b];
    trigger_new(16'd0, wp[0] - 24'd400);
    for (int b = 0; b < BANKS; b++) behind[b] = trig_window[b];
    wait_all_done(8000);
    for (int b = 0; b < BANKS; b++) begin
      expect_window(held[b], "read beside an overrun entry", -1, -1, 301 - win[held[b]].words, 1, int'(base) - 400);
      expect_window(lost[b], "lost whole beside an overrun entry", 1, 0, 301, 1, int'(win[lost[b]].stop));
      expect_window(behind[b], "700 steps behind with room", -1, -1, 301 - win[behind[b]].words, 1, -1);
      if (win[behind[b]].lost == 0)
        fail($sformatf("reference: %s lost no word although it started 700 steps behind", window_name(behind[b])));
    end
    check_quiet("grant classes");
  endtask

  // the stall of passed_wait with overrun windows of one step in every bank, so that the passed window's own bank
  // also holds one, younger than the passed window's step. While the passed window is not overrun, its bank grant
  // names that window, which is skipped when picked, and the passed window must still start within PROMPT_LIMIT
  // cycles of the rd_last and lose no word beyond those that reach the guard by its fourth cycle
  task automatic test_passed_bank_overrun();
    int ids [BANKS];
    int makers [STALL_MAKERS][BANKS];
    int done [BANKS];

    allow_empty = 1'b1;
    fill(600);
    idle_since = cycle;
    passed_on = 1'b1;
    for (int phase = 0; phase < 16; phase++) begin
      passed_stall(phase, 31, 550, 0, 2, 1'b0, ids, makers, done);
      for (int b = 0; b < BANKS; b++) begin
        expect_window(ids[b], "passed over during a stall", -1, -1, -1, 1, -1);
        for (int n = 0; n < 2; n++)
          expect_window(makers[n][b], "overrun in every bank during a stall", -1, -1, -1, 1, -1);
      end
    end
    passed_on = 1'b0;
    $display("passed bank overrun: %0d first segments after a stall judged, the latest %0d cycles after rd_last, %0d starts of the passed window judged, the latest %0d cycles after rd_last",
             prompt_judged, prompt_longest, start_judged, start_latest);
    if (prompt_judged != 16)
      fail($sformatf("reference: %0d first segments after a stall judged, expected 16", prompt_judged));
    if (passed_judged != passed_windows)
      fail($sformatf("%0d passed windows, but %0d judged", passed_windows, passed_judged));
    wait_all_done(8000);
    check_quiet("passed bank overrun");
  endtask

  // the stall of passed_overrun, released at age 520, with a done entry in every bank and as many overrun triggers
  // as the parking entries take, up to four (two at N_PARK 16). While a segment can start, the done entry of the
  // passed window's bank must not hide it, so the younger overrun windows of the other banks are not skipped ahead of
  // it and it starts within PASSED_START cycles of the rd_last
  task automatic test_passed_done_skips();
    int ids [BANKS];
    int makers [STALL_MAKERS][BANKS];
    int done [BANKS];
    int count;
    int beside;

    // the passed window and the done entry take one entry of each bank
    count = ENTRIES - 2;
    if (count > STALL_MAKERS) count = STALL_MAKERS;
    allow_empty = 1'b1;
    fill(600);
    idle_since = cycle;
    passed_on = 1'b1;
    beside = 0;
    for (int phase = 0; phase < 16; phase++) begin
      passed_stall(phase, 31, 520, 1, count, 1'b1, ids, makers, done);
      if (!start_seen)
        $display("passed done skips: phase %0d, %0d younger overrun windows beside the done entry at the rd_last, start of the passed window not judged",
                 phase, stall_beside);
      else
        $display("passed done skips: phase %0d, %0d younger overrun windows beside the done entry at the rd_last, passed window started %0d cycles after it",
                 phase, stall_beside, start_delay);
      if (stall_beside > 0) beside++;
      for (int b = 0; b < BANKS; b++) begin
        expect_window(ids[b], "passed over beside a done entry", -1, -1, -1, 1, -1);
        expect_window(done[b], "lost whole during a stall", 1, 0, 61, 1, -1);
        for (int n = 0; n < count; n++)
          expect_window(makers[n][b], "overrun beside a done entry", -1, -1, -1, 1, -1);
      end
    end
    passed_on = 1'b0;
    $display("passed done skips: %0d phases judged, %0d with a done entry in the passed window's bank and younger overrun windows, %0d overrun triggers a phase",
             16, beside, count);
    $display("passed done skips: %0d starts of the passed window judged, the latest %0d cycles after rd_last, %0d first segments judged against %0d cycles",
             start_judged, start_latest, prompt_judged, PROMPT_LIMIT);
    if (beside == 0)
      fail("reference: no phase reached a done entry in the passed window's bank beside younger overrun windows");
    if (prompt_arms != 16)
      fail($sformatf("reference: the passed window was passed over by the stalled segment in %0d phases, expected 16",
                     prompt_arms));
    if (passed_judged != passed_windows)
      fail($sformatf("%0d passed windows, but %0d judged", passed_windows, passed_judged));
    wait_all_done(8000);
    check_quiet("passed done skips");
  endtask

  // ages of the windows between their packets. A skip lands on the live write pointer, so a header cannot show how
  // late the skip came, and an age is taken only while the read stream has been idle for BOUND_QUIET cycles with
  // every read credit held, so that no header of the window can still wait in the output buffer
  localparam int BOUND_QUIET = 4;

  bit          bound_on;
  bit          bound_judged [MAX_WINDOWS];
  int          bound_age [MAX_WINDOWS];
  int          bound_worst;
  int          bound_headers;
  int          bound_closings;

  always @(posedge clk_core)
    if (bound_on && watching && skid_count == 0 && cycle - last_word > BOUND_QUIET)
      for (int i = 0; i < MAX_WINDOWS; i++) begin
        int age;
        if (!win[i].open || !bound_judged[i] || win[i].next == win[i].stop || (pk_open && pk_window == i))
          continue;
        age = step_diff(wp_log[win[i].bank][(cycle - BOUND_QUIET) % 256], win[i].next);
        if (age > bound_age[i]) bound_age[i] = age;
      end

  // an entry with words is never older than AGE_BOUND steps, so the next header of a window seen older than that
  // must show the words beyond the bound skipped. A closing packet shows every word left
  function automatic void bound_header(int id, logic [23:0] time_field, bit closing);
    int skipped;
    int needed;
    if (!bound_on || !bound_judged[id]) return;
    skipped = step_diff(time_field, win[id].next);
    needed = bound_age[id] - AGE_BOUND - AGE_SLACK;
    if (needed > step_diff(win[id].stop, win[id].next)) needed = step_diff(win[id].stop, win[id].next);
    if (closing) bound_closings++;
    else bound_headers++;
    if (bound_age[id] > bound_worst) bound_worst = bound_age[id];
    if (skipped < needed)
      fail($sformatf("%s was %0d steps old at step %0d, but its next header at step %0d shows %0d words skipped",
                     window_name(id), bound_age[id], win[id].next, time_field, skipped));
    bound_age[id] = 0;
  endfunction

  // a window parked older than the guard is not judged, because the bound holds only from an entry's first grant
  task automatic bound_trigger(logic [23:0] arrival, output int ids [BANKS]);
    trigger_new(16'd0, arrival);
    for (int b = 0; b < BANKS; b++) begin
      ids[b] = trig_window[b];
      bound_judged[ids[b]] = step_diff(wp[b], win[ids[b]].start) < SAFE_AGE;
      bound_age[ids[b]] = 0;
    end
  endtask

  // every entry holds a long window at the guard while the output is stalled, and one of them has been passed over
  // after its segment end. With the seeds at reset every bank holds the same span, from 600 steps before the
  // arrival to 1,400 after it
  task automatic age_bound_round(int pause, int credit_pct);
    int ids [ENTRIES][BANKS];
    int length;
    int first;

    wait_all_done(200000);
    set_margins(600, 1400);
    align_banks();

    // the window of bank 0 opens a segment, which the missing read credits end at the guard
    drain_mode = DRAIN_OFF;
    bound_trigger(wp[0] + 24'd130, ids[0]);
    first = ids[0][0];
    wait_steps(60);

    // credits for one more segment, which passes the ended window over and is ended at the guard in turn
    drain_mode = DRAIN_FULL;
    while (!(pk_open && pk_window >= 0 && pk_window != first) && cycle - trig_cycle < 20000) clock(1);
    drain_mode = DRAIN_OFF;
    if (!win[first].started || win[first].next == win[first].stop || !pk_open || pk_window == first)
      fail($sformatf("reference: %s was not passed over with words left", window_name(first)));
    wait_steps(4);

    // the other entries are parked 500 steps old while the channelizer pauses, so that they reach the guard together
    if (pause > 0) hold_channel();
    for (int n = 1; n < ENTRIES; n++) bound_trigger(wp[0] + 24'd100, ids[n]);
    if (pause > 0) begin
      clock(16 * pause);
      release_channel();
    end
    if (credit_pct > 0) begin
      drain_mode = DRAIN_RANDOM;
      drain_pct = credit_pct;
    end
    wait_steps(400);
    drain_mode = DRAIN_FULL;
    wait_all_done(200000);

    for (int n = 0; n < ENTRIES; n++)
      for (int b = 0; b < BANKS; b++) begin
        length = step_diff(win[ids[n][b]].stop, win[ids[n][b]].start);
        expect_window(ids[n][b], "parked at the guard", -1, -1, length - win[ids[n][b]].words, -1, -1);
      end
    $display("age bound: pause of %0d steps, credits at %0d %%: %0d headers and %0d closing packets judged so far, oldest age seen %0d steps",
             pause, credit_pct, bound_headers, bound_closings, bound_worst);
  endtask

  task automatic test_age_bound();
    allow_empty = 1'b1;
    bound_on = 1'b1;
    fill(700);
    age_bound_round(0, 0);
    age_bound_round(4, 0);
    age_bound_round(0, 1);
    age_bound_round(4, 1);
    bound_on = 1'b0;
    $display("age bound: %0d headers and %0d closing packets judged, oldest age seen %0d steps, bound %0d",
             bound_headers, bound_closings, bound_worst, AGE_BOUND);
    check_quiet("age bound");
  endtask

  // a second trigger 82 steps behind that of passed_trigger. After the first segment of the window of bank 3, its
  // bank grant names the second trigger's window of bank 3, which is younger than the ended window's next step but
  // older than every window of the other banks, so the ended window is passed over by a window of its own bank.
  // Windows at the passed window's step in every bank are then parked while that segment is open, and the passed
  // window must start ahead of all of them
  task automatic test_passed_own_bank();
    int ids [BANKS];
    int own [BANKS];
    int same [BANKS];
    int resumed;

    allow_empty = 1'b1;
    fill(600);
    idle_since = cycle;
    passed_on = 1'b1;
    for (int phase = 0; phase < 16; phase++) begin
      passed_trigger(phase, 400, 15);
      for (int b = 0; b < BANKS; b++) ids[b] = trig_window[b];
      trigger_new(16'd2, hist_time[0] + 24'd82);
      for (int b = 0; b < BANKS; b++) own[b] = trig_window[b];
      for (int waited = 0; waited < 4000; waited++) begin
        if (wait_window == ids[3] && wait_following == own[3]) break;
        clock(1);
      end
      if (wait_window != ids[3] || wait_following != own[3]) begin
        fail($sformatf("reference: phase %0d: %s was not passed over by %s", phase, window_name(ids[3]),
                       window_name(own[3])));
        wait_all_done(8000);
        continue;
      end

      trigger_new(16'd0, wait_next);
      for (int b = 0; b < BANKS; b++) same[b] = trig_window[b];
      while (wait_window == ids[3] && cycle - trig_cycle < 4000) clock(1);
      resumed = cycle;
      if (wait_window == ids[3])
        fail($sformatf("phase %0d: the passed %s did not resume within 4000 cycles", phase, window_name(ids[3])));
      wait_all_done(8000);
      for (int b = 0; b < BANKS; b++) begin
        if (win[same[b]].first_header >= 0 && win[same[b]].first_header < resumed)
          fail($sformatf("%s, parked at the step of the passed %s, started before it resumed in cycle %0d",
                         window_name(same[b]), window_name(ids[3]), resumed));
        expect_window(ids[b], "passed over by a window of its own bank", -1, 116, 0, 1, -1);
        expect_window(own[b], "passing a window of its own bank", -1, 116, 0, 1, -1);
        expect_window(same[b], "parked at the passed window's step", -1, 16, 0, 1, -1);
      end
    end
    passed_on = 1'b0;
    $display("passed own bank: %0d passed windows, %0d judged, longest wait %0d cycles, most words lost %0d",
             passed_windows, passed_judged, passed_longest, passed_most);
    if (passed_judged != passed_windows)
      fail($sformatf("%0d passed windows, but %0d judged", passed_windows, passed_judged));
    wait_all_done(8000);
    check_quiet("passed own bank");
  endtask

  // done entries after an output stall. The windows skipped to their ends during the stall close in bank order once
  // the output runs again. A closing granted during the stall waits in the output buffer, so it leaves among the
  // first six words after the stall and may stand ahead of them
  localparam int OUTPUT_WORDS = 6;

  bit          order_on;
  bit          order_judged [MAX_WINDOWS];
  int          order_from;
  int          order_bank;
  int          order_last;
  int          order_stalls;
  int          order_closings;
  int          order_held;
  int          order_beside;
  int          order_logged;
  int          order_ended;
  logic [23:0] order_ended_next;
  int          order_passed;
  string       order_name;

  // the packet log as seen at the ports: a window whose data segment ended with words left is passed over when
  // the next segment is of a younger window, and waits until its own next segment
  function automatic void order_track(int k);
    int          id;
    logic [23:0] next;
    int          lead;
    id = log_window[k];
    if (id < 0) return;
    if (id == order_passed) order_passed = -1;
    if (log_final[k]) begin
      if (id == order_ended) order_ended = -1;
      return;
    end
    if (order_ended >= 0 && id != order_ended) begin
      lead = step_diff(log_time[k], order_ended_next);
      if (lead > 0 || (lead == 0 && win[order_ended].bank < win[id].bank)) order_passed = order_ended;
    end
    next = log_time[k] + 24'(log_words[k]);
    order_ended = (next != win[id].stop) ? id : -1;
    order_ended_next = next;
  endfunction

  function automatic void order_closing(int id);
    int position;
    int b;
    bit beside;
    if (!order_on || !order_judged[id]) return;
    for (; order_logged < log_window.size(); order_logged++) order_track(order_logged);
    position = headers + data_words - order_from;
    beside = 1'b0;
    if (order_passed >= 0)
      for (int i = 0; i < MAX_WINDOWS; i++)
        if (order_judged[i] && win[i].open && win[i].bank == win[order_passed].bank) beside = 1'b1;
    order_judged[id] = 1'b0;
    if (position <= OUTPUT_WORDS) begin
      order_held++;
      return;
    end

    order_closings++;
    if (beside) order_beside++;
    b = win[id].bank;
    if (b < order_bank)
      fail($sformatf("%s: %s closed after %s, although both were skipped to their ends during the stall",
                     order_name, window_name(id), window_name(order_last)));
    else begin
      order_bank = b;
      order_last = id;
    end
  endfunction

  // windows whose last step is beyond the age bound are done entries when the stall ends
  task automatic order_release(int mode, int percent, string name);
    for (int i = 0; i < MAX_WINDOWS; i++)
      order_judged[i] = win[i].open && step_diff(wp[win[i].bank], win[i].stop) > AGE_BOUND + AGE_SLACK;
    order_from = headers + data_words;
    order_bank = 0;
    order_last = -1;
    order_on = 1'b1;
    order_name = name;
    order_stalls++;
    if (mode == DRAIN_SHARED) begin
      shared_rate = SHARED_RANDOM;
      shared_pct = percent;
      shared_source = -1;
      shared_served = part;
      shared_backlog = 1'b1;

      // the words already in the skid buffer count as one packet of the drain
      shared_lasts.delete();
      repeat (skid_count) shared_lasts.push_back(1'b0);
    end else begin
      drain_pct = percent;
    end
    drain_mode = mode;
  endtask

  // every window closed with its lost count
  task automatic order_finish(int ids [$], string what);
    int length;
    wait_all_done(60000);
    shared_backlog = 1'b0;
    drain_mode = DRAIN_FULL;
    order_on = 1'b0;
    foreach (ids[n]) begin
      length = step_diff(win[ids[n]].stop, win[ids[n]].start);
      expect_window(ids[n], what, -1, -1, length - win[ids[n]].words, 1, -1);
    end
  endtask

  // the bench's view of ended and passed windows starts afresh with the partition
  task automatic order_reset();
    reset_partition(RESET_CYCLES);
    ended_window = -1;
    ended_packets = 2;
    wait_window = -1;
    wait_following = -1;
    wait_until = -1;
    order_logged = log_window.size();
    order_ended = -1;
    order_passed = -1;
    fill(600);
  endtask

  // windows of 33 steps in every bank are parked while the output is stalled, and the stall lasts until they are
  // skipped to their ends. In odd phases a trigger with windows of 11 steps comes first, and the segment of bank 0
  // leaves the output buffer with one free word, so one closing is granted during the stall. A trigger with K rising
  // linearly from 0 to 0x3C0000 across the 33 edges then parks long windows 150 steps apart at DM 10, bank 0 oldest.
  // Once the output runs again, a segment of bank 0 can end while its window is still the oldest and be passed over
  // by the window of bank 1, beside the done entries of bank 0
  task automatic order_after_round(int phase, int mode, int percent);
    int ids [$];

    order_reset();

    // done entries
    drain_mode = DRAIN_OFF;
    if (phase % 2 == 1) begin
      set_margins(5, 5);
      trigger_new(16'd0, wp[0] - 24'd100);
      for (int b = 0; b < BANKS; b++) ids.push_back(trig_window[b]);
      set_margins(16, 16);
    end
    repeat (3 - phase % 2) begin
      trigger_new(16'd0, wp[0] - 24'd100);
      for (int b = 0; b < BANKS; b++) ids.push_back(trig_window[b]);
    end
    while (step_diff(wp[0], win[trig_window[0]].stop) <= AGE_BOUND + AGE_SLACK + 4) clock(1);

    // long windows, bank 0 oldest
    write_seeds(part, 24'h000000, 24'h01E000, 24'h000000, 24'h000000);
    set_margins(0, 200);
    align_banks();
    trigger_new(16'd10, wp[0] - 24'd320);
    for (int b = 0; b < BANKS; b++) ids.push_back(trig_window[b]);

    while (chan_slot != (4 * part + phase) % 16) clock(1);
    order_release(mode, percent, "passed after the stall");
    order_finish(ids, $sformatf("passed after a stall, phase %0d", phase));
  endtask

  // the long windows of order_after_round are parked first, with the output free, so that the window of bank 0 is
  // passed over by that of bank 1 after its first segment. The output stops during that segment, and two triggers
  // park windows of 41 steps in every bank that start 100 steps after the passed window's start, so their span
  // ends lie after its step at its segment end. The stall lasts until they are skipped to their ends
  task automatic order_before_round(int phase, int mode, int percent);
    int          ids [$];
    int          long_ids [BANKS];
    logic [23:0] start;

    order_reset();

    // long windows, bank 0 oldest
    write_seeds(part, 24'h000000, 24'h01E000, 24'h000000, 24'h000000);
    set_margins(0, 900);
    align_banks();
    trigger_new(16'd10, wp[0] - 24'd300);
    for (int b = 0; b < BANKS; b++) begin
      long_ids[b] = trig_window[b];
      ids.push_back(trig_window[b]);
    end
    start = win[long_ids[0]].start;
    for (int waited = 0; waited < 4000 && !(wait_window == long_ids[0] && wait_following == long_ids[1]); waited++)
      clock(1);
    if (wait_window != long_ids[0] || wait_following != long_ids[1])
      fail($sformatf("reference: phase %0d: %s was not passed over by %s", phase, window_name(long_ids[0]),
                     window_name(long_ids[1])));
    while (!(pk_open && pk_window == long_ids[1] && pk_words >= 20) && cycle - trig_cycle < 8000) clock(1);
    drain_mode = DRAIN_OFF;

    // done entries younger than the passed window's step
    write_seeds(part, 24'h000000, 24'h000000, 24'h000000, 24'h000000);
    set_margins(0, 40);
    repeat (2) begin
      trigger_new(16'd0, start + 24'd100);
      for (int b = 0; b < BANKS; b++) ids.push_back(trig_window[b]);
    end
    while (step_diff(wp[0], win[trig_window[0]].stop) <= AGE_BOUND + AGE_SLACK + 4) clock(1);

    while (chan_slot != (4 * part + phase) % 16) clock(1);
    if (wait_window != long_ids[0])
      fail($sformatf("reference: phase %0d: %s no longer waits as the passed window when the stall ends", phase,
                     window_name(long_ids[0])));
    order_release(mode, percent, "passed before the stall");
    order_finish(ids, $sformatf("passed before a stall, phase %0d", phase));
  endtask

  // done entries of a passed window's bank and of higher banks after an output stall, with the window passed over
  // once the output runs again or before the stall, and the output then shared with three other partitions or fed
  // with random credits
  task automatic test_passed_done_order();
    int modes [4] = '{DRAIN_SHARED, DRAIN_SHARED, DRAIN_RANDOM, DRAIN_RANDOM};
    int percents [4] = '{60, 40, 40, 25};
    string names [2] = '{"passed after the stall", "passed before the stall"};

    allow_empty = 1'b1;
    rng_shared = 32'h13579BD ^ (32'(seed) * 32'h27D4EB2F);
    foreach (names[arrangement]) begin
      order_stalls = 0;
      order_closings = 0;
      order_held = 0;
      order_beside = 0;
      for (int phase = 0; phase < 16; phase++)
        foreach (modes[k]) begin
          if (arrangement == 0) order_after_round(phase, modes[k], percents[k]);
          else order_before_round(phase, modes[k], percents[k]);
        end
      $display("passed done order: %s: %0d stalls judged, %0d closings after the stall, %0d with a passed window in a bank with done entries, %0d held in the output buffer when the stall ended",
               names[arrangement], order_stalls, order_closings, order_beside, order_held);
      if (order_beside == 0)
        fail($sformatf("reference: %s: no closing left while a passed window waited in a bank with done entries",
                       names[arrangement]));
    end
    clock(TAG_SETTLE);
    check_quiet("passed done order");
  endtask

  // random commands, stalls and channelizer gaps under the top's rules
  task automatic test_random();
    logic [23:0] arrival;
    logic [15:0] dm;
    int          choice;
    int          slot;
    int          window;
    int          diff;

    chan_gap_pct = 12;
    fill(520);
    for (int n = 0; n < 400 && cycle < 60000; n++) begin
      choice = stimulus_below(100);
      dm = 16'(10 * stimulus_range(1, 4));
      if (verbose)
        $display("random %0d at cycle %0d: choice %0d, credits %0d, parking %0d %0d %0d %0d", n, cycle, choice,
                 cmd_credits, park_credits[0], park_credits[1], park_credits[2], park_credits[3]);
      if (choice < 35) begin
        trigger_new(dm, chan_step - 24'(stimulus_range(30, 420)));
      end else if (choice < 55) begin
        trigger_new(dm, chan_step + 24'(stimulus_range(0, 60)));
      end else if (choice < 62) begin
        trigger_new(dm, chan_step - 24'(stimulus_range(470, 560)));
      end else if (choice < 80) begin
        slot = -1;
        window = margin_pre + margin_post + 1;
        for (int i = 3; i >= 0; i--)
          if (hist_merge[i] && hist_dm[i] == dm) slot = i;
        if (slot >= 0) begin
          diff = stimulus_range(-(window - 1), window - 1);
          trigger_cont(dm, hist_time[slot] + 24'(diff), slot);
        end else begin
          trigger_new(dm, chan_step - 24'(stimulus_range(0, 100)));
        end
      end else if (choice < 88) begin
        set_margins(stimulus_range(0, 40), stimulus_range(0, 40));
      end else if (choice < 91) begin
        write_config(8'h10 + 8'(4 * part), 24'(stimulus_range(24'h001000, 24'h006000)));
        write_config(8'h11 + 8'(4 * part), 24'(stimulus_range(-64, 64)));
      end else if (choice < 95) begin
        drain_mode = DRAIN_OFF;
        drain_until = cycle + stimulus_range(10, 250);
      end else begin
        drain_mode = DRAIN_RANDOM;
        drain_pct = stimulus_range(30, 90);
        drain_until = cycle + stimulus_range(50, 400);
      end
      clock(stimulus_range(1, 40));
    end
    drain_until = 0;
    drain_mode = DRAIN_FULL;
    wait_all_done(20000);
    check_quiet("random");
  endtask

  initial begin
    int limit;

    test_name = "none";
    part = 0;
    seed = 1;
    errors = 0;
    limit = 300000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", limit));
    verbose = $test$plusargs("verbose");
    rng_stimulus = 32'h1234567 ^ (32'(seed) * 32'h9E3779B9);
    rng_channel = 32'h7654321 ^ (32'(seed) * 32'h85EBCA6B);
    rng_drain = 32'h2468ACE ^ (32'(seed) * 32'hC2B2AE35);

    part_id = 2'(part);
    rst_n = 1'b0;
    cw_valid = 1'b0;
    cw_bank = 2'd0;
    cw_data = 64'd0;
    tc_valid = 1'b0;
    tc_data = 64'd0;
    rd_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 6'd0;
    chan_offset = 24'd0;
    chan_step = 24'd0;
    chan_enable = 1'b0;
    chan_hold = 1'b0;
    chan_idle = 1'b0;
    chan_gap_pct = 0;
    chan_from = 32'h7FFFFFFF;
    drain_mode = DRAIN_FULL;
    drain_pct = 100;
    drain_until = 0;
    last_stall = -1000;
    last_word = 0;
    watching = 1'b0;
    watch_from = 32'h7FFFFFFF;
    reset_quiet_from = 32'h7FFFFFFF;
    expect_silence = 1'b0;
    win_cursor = 0;
    commands_sent = 0;
    credit_pulses = 0;
    credit_waits = 0;
    data_words = 0;
    headers = 0;
    issue_checks = 0;
    word_before = 0;
    rate_on = 1'b0;
    oldest_expected = 12'd0;
    oldest_each_cycle = 1'b0;
    oldest_checks = 0;
    allow_empty = 1'b0;
    empty_segments = 0;
    ended_window = -1;
    ended_oldest = 1'b0;
    wait_window = -1;
    wait_following = -1;
    wait_until = -1;
    ended_cycle = 0;
    ended_packets = 2;
    ended_next = 24'd0;
    ended_passed = 0;
    ended_waits = 0;
    ended_worst = 0;
    exact_skips = 0;
    stream_on = 1'b0;
    stream_waiting = 0;
    prompt_armed = 1'b0;
    prompt_from = -1;
    prompt_arms = 0;
    start_judged = 0;
    start_latest = 0;
    start_delay = 0;
    start_seen = 1'b0;
    stall_done = -1;
    stall_beside = 0;
    oldest_trace = new(512);
    reset_model();

    fork
      begin
        while (cycle < limit) @(posedge clk_core);
        fail($sformatf("watchdog: run still going after %0d cycles", limit));
        $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
        $finish;
      end
    join_none

    clock(3);
    reset_partition(RESET_CYCLES + 4);
    chan_enable = 1'b1;

    case (test_name)
      "read_rate": test_read_rate();
      "latency": test_latency();
      "fullrate": test_fullrate();
      "segments": test_segments();
      "stall": test_stall();
      "overrun": test_overrun();
      "continuation": test_continuation();
      "credits": test_credits();
      "tags": test_tags();
      "seeds": test_seeds();
      "reset": test_reset();
      "random": test_random();
      "guard_start": test_guard_start();
      "tags_cycle": test_tags_cycle();
      "close_behind": test_close_behind();
      "empty_segment": test_empty_segment();
      "passed_wait": test_passed_wait();
      "passed_bank_overrun": test_passed_bank_overrun();
      "age_bound": test_age_bound();
      "passed_own_bank": test_passed_own_bank();
      "long_stall": test_long_stall();
      "closing_order": test_closing_order();
      "done_stream": test_done_stream();
      "segment_order": test_segment_order();
      "skip_live": test_skip_live();
      "grant_classes": test_grant_classes();
      "passed_done_order": test_passed_done_order();
      "passed_done_skips": test_passed_done_skips();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("%s: %0d commands, %0d headers, %0d data words in %0d cycles", test_name, commands_sent, headers,
             data_words, cycle);
    foreach (fail_kinds[kind])
      if (fail_kinds[kind] > 3) $display("  %0d times: %s", fail_kinds[kind], kind);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    end
    $finish;
  end

endmodule
