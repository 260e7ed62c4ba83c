package dsc_ref_pkg;

  `include "dsc_params.vh"

  // sizes and limits
  localparam int EDGES = 33;
  localparam int TAG_REJECT_DISTANCE = 4032;
  localparam int SEGMENT_WORDS = 64;
  localparam int FAR_AHEAD = 1 << 22;
  localparam int LOST_LIMIT = 65535;
  localparam int MARGIN_RESET = 16;
  localparam int HISTORY_DEPTH = 4;
  localparam int GUARD_AGE = 512 - GUARD;

  // trigger stream types
  localparam bit [3:0] TYPE_TRIGGER = 4'd1;
  localparam bit [3:0] TYPE_CONFIG = 4'd2;
  localparam bit [3:0] TYPE_SYNC = 4'd3;
  localparam bit [3:0] TYPE_STATUS = 4'd4;

  // configuration addresses
  localparam bit [7:0] ADDR_MARGIN_PRE = 8'h00;
  localparam bit [7:0] ADDR_MARGIN_POST = 8'h01;
  localparam bit [7:0] ADDR_SEED = 8'h10;

  // capture packet kinds
  localparam bit [3:0] KIND_SEGMENT = 4'd1;
  localparam bit [3:0] KIND_STATUS = 4'd2;
  localparam bit [3:0] KIND_CLOSE = 4'd3;
  localparam bit [63:0] CLOSE_WORD = {4'h3, 60'h0};

  typedef bit [23:0] step_t;
  typedef bit [3:0][23:0] seed_set_t;
  typedef bit [EDGES-1:0][23:0] edge_k_t;

  typedef struct packed {
    bit [3:0][23:0] low;
    bit [3:0][23:0] high;
  } bounds_t;

  // stop is exclusive
  typedef struct packed {
    step_t start;
    step_t stop;
  } span_t;

  typedef struct packed {
    bit [3:0]  kind;
    bit [11:0] tag;
    bit [3:0]  octet;
    bit        first;
    bit        continuation;
    bit        overrun;
    bit        final_segment;
    bit [15:0] lost;
    step_t     step;
  } header_t;

  typedef struct packed {
    step_t       epoch_base;
    bit [31:0]   triggers;
    bit [31:0]   merges;
    bit [31:0]   rejects;
    bit [31:0]   unknown;
    bit [31:0]   overruns;
    bit [31:0]   lost_words;
  } status_t;

  typedef struct {
    bit [11:0] tag;
    bit        continuation;
    bit        written [4];
    span_t     span [4];
  } part_result_t;

  typedef struct {
    bit        accepted;
    bit        continuation;
    bit [1:0]  slot;
    bit [11:0] tag;
    bit [15:0] dm;
    step_t     arrival;
    bit        written [16];
    span_t     span [16];
  } trigger_result_t;

  // modular time
  function automatic int step_diff(step_t a, step_t b);
    step_t difference;
    difference = a - b;
    if (difference[23])
      return int'(difference) - (1 << 24);
    return int'(difference);
  endfunction

  // channelizer data, invertible in step and octet
  function automatic bit [63:0] channel_word(bit [3:0] octet, step_t step);
    bit [31:0] mix;
    mix = {octet, 4'h0, step} * 32'h9e3779b1;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h85ebca77;
    mix = mix ^ (mix >> 13);
    return {step, octet, mix, ~mix[3:0]};
  endfunction

  function automatic step_t word_step(bit [63:0] word);
    return word[63:40];
  endfunction

  function automatic bit [3:0] word_octet(bit [63:0] word);
    return word[39:36];
  endfunction

  // delay recurrence
  function automatic edge_k_t edge_values(seed_set_t seed);
    edge_k_t values;
    bit [23:0] k;
    bit [23:0] d1;
    bit [23:0] d2;
    k = seed[0];
    d1 = seed[1];
    d2 = seed[2];
    for (int e = 0; e < EDGES; e++) begin
      values[e] = k;
      k = k + d1;
      d1 = d1 + d2;
      d2 = d2 + seed[3];
    end
    return values;
  endfunction

  function automatic bounds_t octet_bounds(seed_set_t seed);
    edge_k_t values;
    bounds_t bounds;
    values = edge_values(seed);
    for (int b = 0; b < 4; b++) begin
      bounds.low[b] = values[8 * b];
      bounds.high[b] = values[8 * b];
      for (int e = 8 * b + 1; e <= 8 * b + 8; e++) begin
        if (values[e] < bounds.low[b])
          bounds.low[b] = values[e];
        if (values[e] > bounds.high[b])
          bounds.high[b] = values[e];
      end
    end
    return bounds;
  endfunction

  // seeds for the cold-plasma law, by forward differences at the first four edges
  // (delay_scale turns 1/MHz^2 into steps per DM code, edge_step_mhz is negative with channel 0 at the top)
  function automatic seed_set_t band_seeds(int partition, real edge0_mhz, real edge_step_mhz,
                                           real reference_mhz, real delay_scale);
    real k [4];
    longint q [4];
    seed_set_t seed;
    for (int e = 0; e < 4; e++) begin
      real f;
      f = edge0_mhz + edge_step_mhz * (32 * partition + e);
      k[e] = delay_scale * (1.0 / (f * f) - 1.0 / (reference_mhz * reference_mhz)) * 65536.0;
      q[e] = longint'(k[e]);
    end
    seed[0] = q[0][23:0];
    seed[1] = 24'(q[1] - q[0]);
    seed[2] = 24'(q[2] - 2 * q[1] + q[0]);
    seed[3] = 24'(q[3] - 3 * q[2] + 3 * q[1] - q[0]);
    return seed;
  endfunction

  // spans
  function automatic step_t scaled_delay(bit [15:0] dm, bit [23:0] k);
    bit [39:0] product;
    product = {24'h0, dm} * {16'h0, k};
    return product[39:16];
  endfunction

  function automatic span_t octet_span(step_t arrival, bit [15:0] dm, bit [23:0] low, bit [23:0] high,
                                       bit [15:0] margin_pre, bit [15:0] margin_post);
    span_t span;
    span.start = arrival + scaled_delay(dm, low) - {8'h0, margin_pre};
    span.stop = arrival + scaled_delay(dm, high) + {8'h0, margin_post} + 24'd1;
    return span;
  endfunction

  function automatic bit span_empty(span_t span);
    return step_diff(span.stop, span.start) <= 0;
  endfunction

  function automatic int span_length(span_t span);
    int length;
    length = step_diff(span.stop, span.start);
    return (length > 0) ? length : 0;
  endfunction

  // the earlier trigger's span is this one shifted by diff
  function automatic span_t continuation_span(span_t span, int diff);
    step_t limit;
    if (diff >= 0) begin
      limit = span.stop - step_t'(diff);
      if (step_diff(limit, span.start) > 0)
        span.start = limit;
    end else begin
      limit = span.start - step_t'(diff);
      if (step_diff(limit, span.stop) < 0)
        span.stop = limit;
    end
    return span;
  endfunction

  function automatic bit tag_room(bit [11:0] next_tag, bit [11:0] oldest);
    bit [11:0] distance;
    distance = next_tag - oldest;
    return int'(distance) < TAG_REJECT_DISTANCE;
  endfunction

  // trigger stream words
  function automatic bit [63:0] trigger_word(bit [15:0] dm, step_t arrival);
    return {TYPE_TRIGGER, dm, 20'h0, arrival};
  endfunction

  function automatic bit [63:0] config_word(bit [7:0] address, bit [23:0] value);
    return {TYPE_CONFIG, 4'h0, address, 24'h0, value};
  endfunction

  function automatic bit [63:0] seed_word(int partition, int index, bit [23:0] value);
    return config_word(ADDR_SEED + 8'(4 * partition + index), value);
  endfunction

  function automatic bit [63:0] bare_word(bit [3:0] kind);
    return {kind, 60'h0};
  endfunction

  // partition command words
  function automatic bit [63:0] part_trigger_word(bit [11:0] tag, bit [15:0] dm, bit continuation,
                                                  bit [1:0] slot, step_t arrival);
    return {TYPE_TRIGGER, tag, dm, continuation, slot, 5'h0, arrival};
  endfunction

  // capture words
  function automatic bit [63:0] header_encode(header_t header);
    return 64'(header);
  endfunction

  function automatic header_t header_decode(bit [63:0] word);
    return header_t'(word);
  endfunction

  function automatic bit [3:0][63:0] status_words(status_t status);
    bit [3:0][63:0] words;
    words[0] = {KIND_STATUS, 36'h0, status.epoch_base};
    words[1] = {status.triggers, status.merges};
    words[2] = {status.rejects, status.unknown};
    words[3] = {status.overruns, status.lost_words};
    return words;
  endfunction

  function automatic string header_text(header_t header);
    return $sformatf("tag %0d octet %0d step %0d lost %0d flags first %0d cont %0d overrun %0d final %0d",
                     header.tag, header.octet, header.step, header.lost, header.first,
                     header.continuation, header.overrun, header.final_segment);
  endfunction

  // one partition: configuration, history and spans
  class dsc_part_model;
    int partition;
    bit [15:0] margin_pre;
    bit [15:0] margin_post;
    seed_set_t seed;
    bounds_t bounds;
    step_t history [HISTORY_DEPTH];
    bit [11:0] newest;

    function new(int partition);
      this.partition = partition;
      reset();
    endfunction

    function void reset();
      margin_pre = 16'(MARGIN_RESET);
      margin_post = 16'(MARGIN_RESET);
      seed = '0;
      bounds = octet_bounds(seed);
      for (int i = 0; i < HISTORY_DEPTH; i++)
        history[i] = '0;
      newest = 12'hfff;
    endfunction

    function void configure(bit [7:0] address, bit [23:0] value);
      if (address == ADDR_MARGIN_PRE)
        margin_pre = value[15:0];
      else if (address == ADDR_MARGIN_POST)
        margin_post = value[15:0];
      else if (address[7:4] == ADDR_SEED[7:4] && int'(address[3:2]) == partition) begin
        seed[address[1:0]] = value;
        bounds = octet_bounds(seed);
      end
    endfunction

    function part_result_t trigger(bit [11:0] tag, bit [15:0] dm, bit continuation, bit [1:0] slot,
                                   step_t arrival);
      part_result_t result;
      int diff;
      result.tag = tag;
      result.continuation = continuation;
      diff = step_diff(arrival, history[slot]);
      for (int b = 0; b < 4; b++) begin
        result.span[b] = octet_span(arrival, dm, bounds.low[b], bounds.high[b], margin_pre, margin_post);
        if (continuation)
          result.span[b] = continuation_span(result.span[b], diff);
        result.written[b] = !span_empty(result.span[b]);
      end
      for (int i = HISTORY_DEPTH - 1; i > 0; i--)
        history[i] = history[i - 1];
      history[0] = arrival;
      if (!continuation)
        newest = tag;
      return result;
    endfunction

    function part_result_t command(bit [63:0] word);
      part_result_t result;
      result.tag = '0;
      result.continuation = 1'b0;
      for (int b = 0; b < 4; b++) begin
        result.written[b] = 1'b0;
        result.span[b] = '0;
      end
      if (word[63:60] == TYPE_TRIGGER)
        result = trigger(word[59:48], word[47:32], word[31], word[30:29], word[23:0]);
      else if (word[63:60] == TYPE_CONFIG)
        configure(word[55:48], word[23:0]);
      return result;
    endfunction
  endclass

  // top with epoch base, merge, tags and counters
  class dsc_top_model;
    dsc_part_model part [4];
    bit [15:0] margin_pre;
    bit [15:0] margin_post;
    bit history_valid [HISTORY_DEPTH];
    bit [15:0] history_dm [HISTORY_DEPTH];
    step_t history_arrival [HISTORY_DEPTH];
    bit [11:0] history_tag [HISTORY_DEPTH];
    bit history_latest [HISTORY_DEPTH];
    bit history_earliest [HISTORY_DEPTH];
    bit [11:0] next_tag;
    step_t epoch_base;
    int unsigned triggers;
    int unsigned merges;
    int unsigned rejects;
    int unsigned unknown;

    function new();
      for (int p = 0; p < 4; p++)
        part[p] = new(p);
      reset();
    endfunction

    function void clear_history();
      for (int i = 0; i < HISTORY_DEPTH; i++)
        history_valid[i] = 1'b0;
    endfunction

    function void reset();
      for (int p = 0; p < 4; p++)
        part[p].reset();
      margin_pre = 16'(MARGIN_RESET);
      margin_post = 16'(MARGIN_RESET);
      clear_history();
      next_tag = '0;
      epoch_base = '0;
      triggers = 0;
      merges = 0;
      rejects = 0;
      unknown = 0;
    endfunction

    function void configure(bit [7:0] address, bit [23:0] value);
      for (int p = 0; p < 4; p++)
        part[p].configure(address, value);
      if (address == ADDR_MARGIN_PRE || address == ADDR_MARGIN_POST || address[7:4] == ADDR_SEED[7:4]) begin
        if (address == ADDR_MARGIN_PRE)
          margin_pre = value[15:0];
        if (address == ADDR_MARGIN_POST)
          margin_post = value[15:0];
        clear_history();
      end
    endfunction

    function void time_sync(step_t base);
      epoch_base = base;
    endfunction

    function void ignore();
      unknown++;
    endfunction

    // the most recent slot whose chain the trigger extends past its latest or before its earliest arrival, or -1
    function int merge_slot(bit [15:0] dm, step_t arrival);
      int reach;
      int diff;
      reach = int'(margin_pre) + int'(margin_post);
      for (int i = 0; i < HISTORY_DEPTH; i++) begin
        diff = step_diff(arrival, history_arrival[i]);
        if (history_valid[i] && history_dm[i] == dm) begin
          if (history_latest[i] && diff >= 0 && diff <= reach)
            return i;
          if (history_earliest[i] && diff < 0 && diff >= -reach)
            return i;
        end
      end
      return -1;
    endfunction

    // reject comes from the bench, which knows whether credits or tags run out
    function trigger_result_t trigger(bit [15:0] dm, step_t epoch_arrival, bit reject);
      trigger_result_t result;
      part_result_t part_result;
      int slot;
      bit later;
      result.accepted = 1'b0;
      result.continuation = 1'b0;
      result.slot = '0;
      result.tag = '0;
      for (int o = 0; o < 16; o++) begin
        result.written[o] = 1'b0;
        result.span[o] = '0;
      end
      triggers++;
      result.dm = dm;
      result.arrival = epoch_arrival + epoch_base;
      if (reject) begin
        rejects++;
        return result;
      end
      result.accepted = 1'b1;
      slot = merge_slot(dm, result.arrival);
      later = 1'b1;
      if (slot >= 0) begin
        later = step_diff(result.arrival, history_arrival[slot]) >= 0;
        if (later)
          history_latest[slot] = 1'b0;
        else
          history_earliest[slot] = 1'b0;
        merges++;
        result.continuation = 1'b1;
        result.slot = 2'(slot);
        result.tag = history_tag[slot];
      end else begin
        result.tag = next_tag;
        next_tag = next_tag + 12'd1;
      end
      for (int p = 0; p < 4; p++) begin
        part_result = part[p].trigger(result.tag, dm, result.continuation, result.slot, result.arrival);
        for (int b = 0; b < 4; b++) begin
          result.span[4 * p + b] = part_result.span[b];
          result.written[4 * p + b] = part_result.written[b];
        end
      end
      for (int i = HISTORY_DEPTH - 1; i > 0; i--) begin
        history_valid[i] = history_valid[i - 1];
        history_dm[i] = history_dm[i - 1];
        history_arrival[i] = history_arrival[i - 1];
        history_tag[i] = history_tag[i - 1];
        history_latest[i] = history_latest[i - 1];
        history_earliest[i] = history_earliest[i - 1];
      end
      history_valid[0] = 1'b1;
      history_dm[0] = dm;
      history_arrival[0] = result.arrival;
      history_tag[0] = result.tag;
      history_latest[0] = later;
      history_earliest[0] = !result.continuation || !later;
      return result;
    endfunction

    function bit [63:0] part_command(trigger_result_t result);
      return part_trigger_word(result.tag, result.dm, result.continuation, result.slot, result.arrival);
    endfunction

    function status_t status(int unsigned overruns, int unsigned lost_words);
      status_t snapshot;
      snapshot.epoch_base = epoch_base;
      snapshot.triggers = triggers;
      snapshot.merges = merges;
      snapshot.rejects = rejects;
      snapshot.unknown = unknown;
      snapshot.overruns = overruns;
      snapshot.lost_words = lost_words;
      return snapshot;
    endfunction
  endclass

  // one window of one octet, and what has been read of it
  class dsc_window;
    bit [11:0] tag;
    bit [3:0] octet;
    bit continuation;
    span_t span;
    int serial;
    bit lost_whole;
    bit parked;
    int lost_low;
    int lost_high;
    step_t next;
    int lost;
    int delivered;
    int segments;
    bit started;
    bit done;
    bit relaxed;

    function new(bit [11:0] tag, bit [3:0] octet, bit continuation, span_t span, int serial, step_t now);
      this.tag = tag;
      this.octet = octet;
      this.continuation = continuation;
      this.span = span;
      this.serial = serial;
      lost_whole = step_diff(span.start, now) >= FAR_AHEAD;
      parked = 1'b0;
      lost_low = 0;
      lost_high = LOST_LIMIT;
      next = span.start;
      lost = 0;
      delivered = 0;
      segments = 0;
      started = 1'b0;
      done = 1'b0;
      relaxed = 1'b0;
    endfunction

    function string text();
      return $sformatf("window tag %0d octet %0d cont %0d span [%0d, %0d) next %0d lost %0d",
                       tag, octet, continuation, span.start, span.stop, next, lost);
    endfunction
  endclass

  // expected windows and the check of every capture packet against them
  class dsc_window_board;
    dsc_window windows [$];
    int live [16];
    int serial;
    int completed;
    int packets;
    int data_words;
    int lost_windows;
    bit sent_steps [bit [55:0]];
    int sent_count [bit [31:0]];
    bit [15:0] tag_round [bit [11:0]];
    int closings;
    int order_serial;
    int order_closed [16];
    bit order_behind [16];

    function new();
      serial = 0;
      completed = 0;
      packets = 0;
      data_words = 0;
      lost_windows = 0;
      closings = 0;
      order_serial = -1;
      for (int o = 0; o < 16; o++)
        live[o] = 0;
    endfunction

    // a continuation must not cover steps that a live window of its tag covers
    function string add(trigger_result_t result, step_t now);
      dsc_window window;
      string message;
      message = "";
      if (!result.accepted)
        return message;
      if (!result.continuation)
        forget_tag(result.tag);
      for (int o = 0; o < 16; o++) begin
        if (result.written[o]) begin
          foreach (windows[i])
            if (windows[i].tag == result.tag && int'(windows[i].octet) == o && !windows[i].done
                && step_diff(result.span[o].start, windows[i].span.stop) < 0
                && step_diff(windows[i].span.start, result.span[o].stop) < 0)
              message = $sformatf("continuation span [%0d, %0d) of tag %0d overlaps %s", result.span[o].start,
                                  result.span[o].stop, result.tag, windows[i].text());
          window = new(result.tag, 4'(o), result.continuation, result.span[o], serial, now);
          windows.push_back(window);
          live[o]++;
        end
      end
      serial++;
      return message;
    endfunction

    // steps sent under a tag, keyed by the tag's round of use, tag, octet and block time
    function void forget_tag(bit [11:0] tag);
      if (tag_round.exists(tag))
        tag_round[tag] = tag_round[tag] + 16'd1;
      else
        tag_round[tag] = 16'd1;
    endfunction

    function bit [31:0] sent_key(bit [11:0] tag, bit [3:0] octet);
      return {tag_round.exists(tag) ? tag_round[tag] : 16'd0, tag, octet};
    endfunction

    function string note_sent(bit [11:0] tag, bit [3:0] octet, step_t step);
      bit [31:0] key;
      key = sent_key(tag, octet);
      if (sent_steps.exists({key, step}))
        return $sformatf("step %0d of octet %0d sent twice under tag %0d", step, octet, tag);
      sent_steps[{key, step}] = 1'b1;
      sent_count[key] = sent_count.exists(key) ? sent_count[key] + 1 : 1;
      return "";
    endfunction

    // the steps sent under a tag in one octet must be exactly the range given
    function string sent_exactly(bit [11:0] tag, bit [3:0] octet, span_t range);
      bit [31:0] key;
      int count;
      key = sent_key(tag, octet);
      count = sent_count.exists(key) ? sent_count[key] : 0;
      for (step_t step = range.start; step != range.stop; step++)
        if (!sent_steps.exists({key, step}))
          return $sformatf("tag %0d octet %0d: step %0d of [%0d, %0d) not sent", tag, octet, step, range.start,
                           range.stop);
      if (count != span_length(range))
        return $sformatf("tag %0d octet %0d: %0d steps sent, expected the %0d of [%0d, %0d)", tag, octet, count,
                         span_length(range), range.start, range.stop);
      return "";
    endfunction

    // windows of the last accepted trigger
    function void expect_lost(int low, int high);
      foreach (windows[i])
        if (windows[i].serial == serial - 1) begin
          windows[i].lost_low = low;
          windows[i].lost_high = high;
        end
    endfunction

    function void expect_parked();
      foreach (windows[i])
        if (windows[i].serial == serial - 1)
          windows[i].parked = 1'b1;
    endfunction

    function void expect_parked_in(int partition);
      foreach (windows[i])
        if (windows[i].serial == serial - 1 && int'(windows[i].octet[3:2]) == partition)
          windows[i].parked = 1'b1;
    endfunction

    function void release_parked(bit [11:0] tag);
      foreach (windows[i])
        if (windows[i].tag == tag)
          windows[i].parked = 1'b0;
    endfunction

    function int live_in_octet(int octet);
      return live[octet];
    endfunction

    function int live_most();
      int most;
      most = 0;
      for (int o = 0; o < 16; o++)
        if (live[o] > most)
          most = live[o];
      return most;
    endfunction

    function bit tag_live(bit [11:0] tag);
      foreach (windows[i])
        if (!windows[i].done && windows[i].tag == tag)
          return 1'b1;
      return 1'b0;
    endfunction

    function int oldest_live_tag(bit [11:0] next_tag);
      int oldest;
      int distance;
      int best;
      oldest = -1;
      best = -1;
      foreach (windows[i])
        if (!windows[i].done) begin
          distance = int'(12'(next_tag - windows[i].tag));
          if (distance > best) begin
            best = distance;
            oldest = int'(windows[i].tag);
          end
        end
      return oldest;
    endfunction

    function int pending();
      int count;
      count = 0;
      foreach (windows[i])
        if (!windows[i].done && !windows[i].parked && !windows[i].relaxed)
          count++;
      return count;
    endfunction

    function int pending_relaxed();
      int count;
      count = 0;
      foreach (windows[i])
        if (!windows[i].done && windows[i].relaxed)
          count++;
      return count;
    endfunction

    function int pending_parked();
      int count;
      count = 0;
      foreach (windows[i])
        if (!windows[i].done && windows[i].parked)
          count++;
      return count;
    endfunction

    function bit serial_open(int serial);
      foreach (windows[i])
        if (!windows[i].done && windows[i].serial == serial)
          return 1'b1;
      return 1'b0;
    endfunction

    function int open_outside(int octet);
      int count;
      count = 0;
      foreach (windows[i])
        if (!windows[i].done && int'(windows[i].octet) != octet)
          count++;
      return count;
    endfunction

    function void report_pending(int most);
      int shown;
      shown = 0;
      foreach (windows[i])
        if (!windows[i].done && !windows[i].parked && shown < most) begin
          $display("  open %s segments %0d", windows[i].text(), windows[i].segments);
          shown++;
        end
    endfunction

    // windows whose final packet a link reset may have dropped
    function void drop_relaxed();
      for (int i = windows.size() - 1; i >= 0; i--)
        if (!windows[i].done && windows[i].relaxed) begin
          live[windows[i].octet]--;
          windows.delete(i);
        end
    endfunction

    // a link reset may drop any packet of the windows open at that time
    function void relax_open();
      foreach (windows[i])
        if (!windows[i].done)
          windows[i].relaxed = 1'b1;
    endfunction

    function void clear();
      windows.delete();
      sent_steps.delete();
      sent_count.delete();
      for (int o = 0; o < 16; o++)
        live[o] = 0;
    endfunction

    function void retire();
      for (int i = windows.size() - 1; i >= 0; i--)
        if (windows[i].done)
          windows.delete(i);
    endfunction

    function dsc_window find(header_t header, int count);
      foreach (windows[i]) begin
        dsc_window window;
        window = windows[i];
        if (window.done || window.tag != header.tag || window.octet != header.octet)
          continue;
        if (step_diff(header.step, window.next) < 0)
          continue;
        if (count == 0 && step_diff(header.step, window.span.stop) == 0)
          return window;
        if (count > 0 && step_diff(header.step, window.span.stop) < 0)
          return window;
      end
      return null;
    endfunction

    // whole is 0 for a packet cut by a reset, and offset is the channel step less the block time
    function string check_segment(header_t header, bit [63:0] data [$], step_t offset, bit whole);
      dsc_window window;
      int count;
      int gap;
      int expected_lost;
      int left;
      string message;
      count = data.size();
      packets++;
      if (header.kind != KIND_SEGMENT)
        return $sformatf("header kind %0d is not a segment header", header.kind);
      if (count > SEGMENT_WORDS)
        return $sformatf("segment of %0d data words, more than %0d (%s)", count, SEGMENT_WORDS, header_text(header));
      window = find(header, whole ? count : 1);
      if (window == null)
        return $sformatf("no open window for %s with %0d data words", header_text(header), count);
      gap = step_diff(header.step, window.next);
      left = step_diff(window.span.stop, header.step);
      expected_lost = window.lost + gap;
      if (expected_lost > LOST_LIMIT)
        expected_lost = LOST_LIMIT;
      message = "";

      // header fields
      if (header.continuation != window.continuation)
        message = $sformatf("continuation flag %0d, expected %0d", header.continuation, window.continuation);
      else if (!window.relaxed && header.first != !window.started)
        message = $sformatf("first flag %0d, expected %0d", header.first, !window.started);
      else if (!window.relaxed && int'(header.lost) != expected_lost)
        message = $sformatf("lost count %0d, expected %0d", header.lost, expected_lost);
      else if (window.relaxed && (int'(header.lost) < window.lost || int'(header.lost) > expected_lost))
        message = $sformatf("lost count %0d, expected %0d to %0d", header.lost, window.lost, expected_lost);
      else if (!window.relaxed && gap > 0 && !header.overrun)
        message = $sformatf("overrun flag clear after %0d skipped steps", gap);
      else if (header.overrun && header.lost == 0)
        message = "overrun flag set with a lost count of 0";
      else if (whole && count > 0 && header.final_segment)
        message = "final flag on a data segment; only the closing header-only packet carries it";
      else if (whole && count == 0 && !header.final_segment)
        message = "header-only packet without the final flag";
      else if (whole && count == 0 && left != 0)
        message = $sformatf("closing packet at step %0d with %0d steps of the span left", header.step, left);
      else if (window.lost_whole && (count != 0 || !header.first))
        message = $sformatf("far span must give one header-only packet, got %0d words, first %0d", count, header.first);
      if (message != "")
        message = $sformatf("%s: %s; %s", header_text(header), message, window.text());

      // data words
      for (int i = 0; i < count && message == ""; i++) begin
        bit [63:0] expected;
        expected = channel_word(header.octet, header.step + step_t'(i) + offset);
        if (data[i] != expected)
          message = $sformatf("%s: data word %0d is %h (step %0d octet %0d), expected %h (step %0d)",
                              header_text(header), i, data[i], word_step(data[i]), word_octet(data[i]), expected,
                              header.step + step_t'(i) + offset);
        else
          message = note_sent(header.tag, header.octet, header.step + step_t'(i));
      end

      // progress
      data_words += count;
      window.segments++;
      window.started = 1'b1;
      window.lost = int'(header.lost);
      window.next = header.step + step_t'(count);
      window.delivered += count;
      if (!whole) begin
        window.relaxed = 1'b1;
      end else if (header.final_segment) begin
        window.done = 1'b1;
        live[window.octet]--;
        completed++;
        closings++;
        if (window.serial == order_serial)
          order_closed[window.octet] = closings;
        if (window.lost != 0)
          lost_windows++;
        if (message == "" && !window.relaxed && (window.lost < window.lost_low || window.lost > window.lost_high))
          message = $sformatf("%s: final lost count %0d outside %0d to %0d", window.text(), window.lost,
                              window.lost_low, window.lost_high);
        if (message == "" && window.parked)
          message = $sformatf("%s: completed although parked far ahead", window.text());
      end
      return message;
    endfunction

    // closing order of the windows of the last accepted trigger
    function void watch_order();
      order_serial = serial - 1;
      for (int o = 0; o < 16; o++) begin
        order_closed[o] = 0;
        order_behind[o] = 1'b0;
      end
    endfunction

    // a waiting entry is skipped whenever it is picked, also while the output is stalled, so a window whose span
    // end has been behind the guard for slack steps of a stall is a done entry when the output runs again
    function void stall_ends(step_t now, int slack);
      foreach (windows[i])
        if (windows[i].serial == order_serial && !windows[i].done)
          order_behind[windows[i].octet] = step_diff(now, windows[i].span.stop) >= GUARD_AGE + slack;
    endfunction

    // done entries of two banks are granted lower bank first, so they close in bank order within a partition
    function string check_order(output int judged);
      int first;
      int second;
      judged = 0;
      for (int o = 0; o < 16; o++)
        for (int later = o + 1; later < 4 * (o / 4 + 1); later++) begin
          if (!order_behind[o] || !order_behind[later])
            continue;
          first = order_closed[o];
          second = order_closed[later];
          if (first == 0 || second == 0)
            return $sformatf("the window of octet %0d or %0d never closed", o, later);
          if (second < first)
            return $sformatf("octet %0d closed as closing packet %0d, before octet %0d as closing packet %0d, though both were done entries when the output ran again",
                             later, second, o, first);
          judged++;
        end
      return "";
    endfunction

    // the words are read when the drain takes the packet, so commands accepted after the request may count, and
    // low and high bound the overruns and lost words by the headers that went ahead of the packet
    function string check_status(bit [63:0] data [$], status_t requested, status_t arrived, status_t low_loss,
                                 status_t high_loss);
      bit [31:0] seen [6];
      bit [31:0] low [6];
      bit [31:0] high [6];
      string names [6];
      if (data.size() != 4)
        return $sformatf("status packet of %0d words, expected 4", data.size());
      if (data[0][63:24] != {KIND_STATUS, 36'h0})
        return $sformatf("status header %h", data[0]);
      if (data[0][23:0] != requested.epoch_base && data[0][23:0] != arrived.epoch_base)
        return $sformatf("status epoch base %0d, expected %0d", data[0][23:0], requested.epoch_base);
      names = '{"triggers", "merges", "rejects", "unknown", "overruns", "lost words"};
      seen = '{data[1][63:32], data[1][31:0], data[2][63:32], data[2][31:0], data[3][63:32], data[3][31:0]};
      low = '{requested.triggers, requested.merges, requested.rejects, requested.unknown, low_loss.overruns,
              low_loss.lost_words};
      high = '{arrived.triggers, arrived.merges, arrived.rejects, arrived.unknown, high_loss.overruns,
               high_loss.lost_words};
      for (int i = 0; i < 6; i++)
        if (seen[i] < low[i] || seen[i] > high[i])
          return $sformatf("status %s %0d, expected %0d to %0d", names[i], seen[i], low[i], high[i]);
      return "";
    endfunction
  endclass

  // tag_oldest cycle by cycle: the exact value from the held tags, and the window in which the port may show it
  class dsc_oldest_trace;
    int depth;
    bit [11:0] exact [];
    int stamp [];

    function new(int depth);
      this.depth = depth;
      exact = new[depth];
      stamp = new[depth];
      foreach (stamp[i])
        stamp[i] = -1;
    endfunction

    function void clear();
      foreach (stamp[i])
        stamp[i] = -1;
    endfunction

    function void record(int cycle, bit [11:0] value);
      exact[cycle % depth] = value;
      stamp[cycle % depth] = cycle;
    endfunction

    // the sweep over the entries lets the port trail the exact value by lag cycles, and a freed entry reaches the
    // port up to lead cycles before its closing header leaves
    function bit allowed(int cycle, bit [11:0] seen, int lag, int lead);
      int known;
      known = 0;
      for (int c = cycle - lag; c <= cycle + lead; c++) begin
        if (c < 0 || stamp[c % depth] != c)
          continue;
        known++;
        if (exact[c % depth] == seen)
          return 1'b1;
      end
      return known == 0;
    endfunction
  endclass

  // packets at a partition's read port with the bank word counts around them, from a probe that a bench run binds
  // into dsc_part. Edge k is the k-th rising edge of clk_core.
  typedef struct {
    int        partition;
    bit [63:0] header;
    int        words;
    int        header_edge;
    int        last_edge;
    bit        end_known;
    step_t     count_end [4];
    step_t     count_last [4];
    step_t     count_after [4];
  } port_packet_t;

  port_packet_t port_packets [$];
  int port_probes = 0;

endpackage
