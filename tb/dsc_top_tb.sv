`timescale 1ns / 1ps

module dsc_top_tb;

  import dsc_ref_pkg::*;

  localparam real LINK_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 30.0;
  localparam int READY_QUIET_CYCLES = 2;
  localparam int READY_WITHIN_CYCLES = 18;
  localparam int VALID_QUIET_CYCLES = 3;
  localparam int OLD_WORD_CYCLES = 4;
  localparam int CLOSE_WITHIN_CYCLES = 24;
  localparam int ERROR_LIMIT = 20;
  localparam int ENTRIES_PER_BANK = N_PARK / 4;
  localparam int CREDIT_RETURN_CYCLES = 40;
  localparam int STALL_STEPS = 2000;
  localparam int STALL_SLACK = 1000;
  localparam real DELAY_SCALE = 4148.808 * 0.01 / 160.0e-9;
  localparam int AGE_SLACK = 2;
  localparam int PASSED_SHOWN = 40;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_RANDOM = 3;

  localparam int CUT_NONE = 0;
  localparam int CUT_HEADER = 1;
  localparam int CUT_MIDDLE = 2;
  localparam int CUT_LAST = 3;

  typedef struct {
    bit [63:0] word;
    int        reject;
    int        sync_octet;
    int        lost_low;
    int        lost_high;
    bit        parked;
    int        parked_partition;
  } command_t;

  typedef struct {
    status_t snapshot;
    bit      droppable;
  } status_wanted_t;

  // ports
  logic        clk_core;
  logic        clk_link;
  logic        rst_core_n;
  logic        rst_link_n;
  logic [63:0] chan_data;
  logic        chan_valid;
  logic [3:0]  chan_octet;
  logic [63:0] trig_data;
  logic        trig_valid;
  wire         trig_ready;
  wire  [63:0] cap_tdata;
  wire         cap_tvalid;
  wire         cap_tlast;
  wire         cap_tuser;
  logic        cap_tready;
  logic        scan_en;
  logic        test_mode;
  logic [29:0] scan_in;
  wire  [29:0] scan_out;

  dsc_top dut (
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .chan_data  (chan_data),
    .chan_valid (chan_valid),
    .chan_octet (chan_octet),
    .trig_data  (trig_data),
    .trig_valid (trig_valid),
    .trig_ready (trig_ready),
    .cap_tdata  (cap_tdata),
    .cap_tvalid (cap_tvalid),
    .cap_tlast  (cap_tlast),
    .cap_tuser  (cap_tuser),
    .cap_tready (cap_tready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run control
  string test_name;
  string domain;
  int errors = 0;
  bit verbose = 1'b0;
  int watchdog_cycles = 150000;
  int unsigned random_state = 32'h2545f491;
  real core_period = 8.695;
  real link_phase = 3.0;

  dsc_top_model model;
  dsc_window_board board;
  dsc_window_board old_board;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH at %0.1f ns (%s): %s", $realtime, test_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopped after %0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  bit link_phase_set = 1'b0;

  initial begin
    clk_link = 1'b0;
    wait (link_phase_set);
    #(link_phase);
    forever #(LINK_PERIOD_NS / 2.0) clk_link = ~clk_link;
  end

  // channel step less block time, learned from the first data word after a core reset
  step_t offset;
  step_t old_offset;
  bit offset_known = 1'b0;
  bit old_offset_known = 1'b0;
  step_t offset_candidates [$];
  step_t old_candidates [$];

  // core side state
  int core_cycle = 0;
  int core_release_cycle = -1000;
  bit core_reset_seen = 1'b0;
  int last_trigger_cycle = -1000;
  int last_seed_cycle = -1000;
  int accepted_triggers = 0;
  int accepted_commands = 0;
  int last_accept_cycle = -1000;

  int unsigned channel_step = 32'd1000;
  int channel_octet = 0;
  int channel_idle = 0;
  bit channel_nominal = 1'b0;
  bit presented_valid = 1'b0;
  int presented_octet = 0;
  step_t sampled_step;

  bit presented_valid_at_accept;
  int sampled_octet_at_accept;
  int last_core_reset_cycle = -1000;
  int last_link_reset_cycle = -1000;

  command_t command_queue [$];
  command_t command_current;
  trigger_result_t accepted_log [$];
  int unused_cycle [$];
  bit [15:0] unused_octets [$];
  status_wanted_t status_queue [$];
  bit lossless = 1'b0;

  // link side state
  int link_cycle = 0;
  int link_release_cycle = -1000;
  bit link_reset_seen = 1'b0;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  bit hold_pending = 1'b0;
  logic [65:0] hold_word;
  bit stall_mid_packet = 1'b0;
  bit stalled = 1'b0;
  int cut_on = CUT_NONE;
  bit cut_seen = 1'b0;

  bit [63:0] packet [$];
  bit packet_old = 1'b0;
  bit old_port_pending = 1'b0;
  realtime old_until = 0.0;
  int closing_words = 0;
  int unsigned seen_overruns = 0;
  int unsigned seen_lost = 0;
  bit epoch_link_reset = 1'b0;
  int cut_packets = 0;
  int status_packets = 0;
  int old_packets = 0;
  int link_resets = 0;
  int core_resets = 0;

  // drain figure
  bit measure_armed = 1'b0;
  bit measure_running = 1'b0;
  int measure_serial = -1;
  int measure_words = 0;
  int measure_first = 0;
  int measure_last = 0;
  real drain_percent = -1.0;

  // windows at the partitions' read ports, for the waits of windows passed over after a segment end
  typedef struct {
    step_t stop;
    step_t next;
    bit    far;
  } port_window_t;

  bit port_watch = 1'b0;
  port_window_t port_windows [bit [15:0]];
  bit ended_valid [4];
  bit ended_first [4];
  bit ended_oldest [4];
  bit [15:0] ended_key [4];
  step_t ended_next [4];
  int ended_edge [4];
  bit wait_valid [4];
  bit [15:0] wait_key [4];
  bit [15:0] wait_following [4];
  step_t wait_next [4];
  int wait_edge [4];
  int wait_low [4];
  int wait_high [4];
  int wait_left [4];
  int passed_windows = 0;
  int passed_judged = 0;
  int passed_losing = 0;
  int longest_wait = 0;
  int most_lost = 0;
  int phase_passed = 0;
  int phase_losing = 0;
  int phase_longest = 0;
  int phase_most_lost = 0;

  // helpers on the model state
  function automatic step_t offset_estimate();
    if (offset_known)
      return offset;
    if (offset_candidates.size() > 0)
      return offset_candidates[0];
    return sampled_step + 24'd1;
  endfunction

  function automatic step_t block_now();
    return sampled_step - offset_estimate();
  endfunction

  function automatic step_t epoch_now();
    return block_now() - model.epoch_base;
  endfunction

  // an octet that a trigger left without an entry returns its credit some cycles after the trigger
  function automatic bit credits_certain();
    int oldest;
    int unused [16];
    if (board.live_most() >= ENTRIES_PER_BANK)
      return 1'b0;
    while (unused_cycle.size() > 0 && core_cycle - unused_cycle[0] > CREDIT_RETURN_CYCLES) begin
      void'(unused_cycle.pop_front());
      void'(unused_octets.pop_front());
    end
    foreach (unused[o])
      unused[o] = board.live_in_octet(o);
    foreach (unused_octets[i])
      for (int o = 0; o < 16; o++)
        if (unused_octets[i][o]) begin
          unused[o]++;
          if (unused[o] >= ENTRIES_PER_BANK)
            return 1'b0;
        end
    oldest = board.oldest_live_tag(model.next_tag);
    if (oldest >= 0 && !tag_room(model.next_tag, 12'(oldest)))
      return 1'b0;
    return 1'b1;
  endfunction

  // command acceptance, in the order of the trigger stream
  function automatic void accept(command_t command);
    bit [63:0] word;
    trigger_result_t result;
    bit reject;
    bit [15:0] unused;
    step_t base;
    string message;
    status_wanted_t wanted;
    word = command.word;
    accepted_commands++;
    if (verbose)
      $display("%0.1f ns command %h at octet %0d of step %0d", $realtime, word, chan_octet, word_step(chan_data));
    last_accept_cycle = core_cycle;
    case (word[63:60])
      TYPE_TRIGGER: begin
        if (command.reject >= 0) begin
          reject = command.reject[0];
        end else begin
          reject = 1'b0;
          if (!credits_certain())
            fail("bench: trigger sent while parking credits or tags may have run out");
        end
        result = model.trigger(word[59:44], word[23:0], reject);
        accepted_log.push_back(result);
        unused = '0;
        for (int o = 0; o < 16; o++)
          unused[o] = result.accepted && !result.written[o];
        if (unused != '0) begin
          unused_cycle.push_back(core_cycle);
          unused_octets.push_back(unused);
        end
        if (result.accepted && !result.continuation && board.tag_live(result.tag))
          fail($sformatf("tag %0d handed out while a live window still holds it", result.tag));
        message = board.add(result, block_now());
        if (message != "")
          fail(message);
        if (port_watch)
          watch_windows(result);
        if (result.accepted && command.lost_low >= 0)
          board.expect_lost(command.lost_low, command.lost_high);
        if (result.accepted && command.parked)
          board.expect_parked();
        if (result.accepted && command.parked_partition >= 0)
          board.expect_parked_in(command.parked_partition);
        if (result.accepted && measure_armed && measure_serial < 0)
          measure_serial = board.serial - 1;
        last_trigger_cycle = core_cycle;
        accepted_triggers++;
      end
      TYPE_CONFIG: begin
        model.configure(word[55:48], word[23:0]);
        if (word[55:52] == 4'h1)
          last_seed_cycle = core_cycle;
      end
      TYPE_SYNC: begin
        if (!offset_known)
          fail("bench: time sync sent before the time base was learned");
        if (presented_valid_at_accept && sampled_octet_at_accept == 0)
          base = sampled_step - offset_estimate();
        else
          base = sampled_step + 24'd1 - offset_estimate();
        model.time_sync(base);
      end
      TYPE_STATUS: begin
        wanted.snapshot = model.status(0, 0);
        wanted.droppable = 1'b0;
        status_queue.push_back(wanted);
      end
      default: begin
        model.ignore();
      end
    endcase
  endfunction

  // channelizer and trigger stream on the core clock
  // triggers wait for a credit that is certainly free, so that the model knows every reject
  function automatic bit presentable(command_t command);
    if (command.word[63:60] == TYPE_TRIGGER && command.reject < 0)
      return credits_certain();
    if (command.sync_octet < 0)
      return 1'b1;
    return presented_valid && presented_octet == command.sync_octet && trig_ready === 1'b1 && !trig_valid;
  endfunction

  function automatic void sample_core();
    int since_release;
    if (rst_core_n !== 1'b1) begin
      if (core_reset_seen && trig_ready !== 1'b0)
        fail($sformatf("trig_ready is %b while rst_core_n is low", trig_ready));
      return;
    end
    if (core_release_cycle < 0 || core_release_cycle < last_core_reset_cycle)
      core_release_cycle = core_cycle;
    since_release = core_cycle - core_release_cycle;
    if (core_reset_seen && $isunknown(trig_ready))
      fail("trig_ready is unknown after reset");
    if (since_release < READY_QUIET_CYCLES && trig_ready === 1'b1)
      fail($sformatf("trig_ready rose %0d cycles after rst_core_n rose", since_release));
    if (chan_valid === 1'b1) begin
      sampled_step = word_step(chan_data);
      if (chan_octet == 4'd0 && !offset_known && since_release < 64)
        offset_candidates.push_back(sampled_step);
    end
    if (trig_ready === 1'b1) begin
      if (core_cycle - last_trigger_cycle <= 4)
        fail($sformatf("trig_ready high %0d cycles after a trigger was accepted", core_cycle - last_trigger_cycle));
      if (core_cycle - last_seed_cycle <= RECUR_CYCLES)
        fail($sformatf("trig_ready high %0d cycles after a seed write", core_cycle - last_seed_cycle));
    end
    if (trig_valid === 1'b1 && trig_ready === 1'b1) begin
      presented_valid_at_accept = chan_valid;
      sampled_octet_at_accept = int'(chan_octet);
      accept(command_current);
    end
  endfunction

  function automatic void drive_channel();
    if (channel_idle > 0) begin
      chan_valid <= 1'b0;
      chan_octet <= 4'(random_word());
      chan_data <= {random_word(), random_word()};
      channel_idle--;
      presented_valid = 1'b0;
      return;
    end
    chan_valid <= 1'b1;
    chan_octet <= 4'(channel_octet);
    chan_data <= channel_word(4'(channel_octet), step_t'(channel_step));
    presented_valid = 1'b1;
    presented_octet = channel_octet;
    if (channel_octet == 15) begin
      channel_octet = 0;
      channel_step++;
      if (channel_nominal)
        channel_idle = (channel_step % 5 == 0 || channel_step % 5 == 2) ? 3 : 2;
    end else begin
      channel_octet++;
    end
  endfunction

  function automatic void drive_trigger();
    bit transferred;
    transferred = trig_valid === 1'b1 && trig_ready === 1'b1 && rst_core_n === 1'b1;
    if (trig_valid === 1'b1 && !transferred)
      return;
    if (command_queue.size() > 0 && presentable(command_queue[0])) begin
      command_current = command_queue.pop_front();
      trig_valid <= 1'b1;
      trig_data <= command_current.word;
    end else begin
      trig_valid <= 1'b0;
      trig_data <= {random_word(), random_word()};
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    sample_core();
    if (port_watch)
      while (port_packets.size() > 0)
        take_port_packet(port_packets.pop_front());
    drive_channel();
    drive_trigger();
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d core cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // partition read ports
  function automatic void watch_windows(trigger_result_t result);
    port_window_t window;
    for (int o = 0; o < 16; o++)
      if (result.written[o]) begin
        window.stop = result.span[o].stop;
        window.next = result.span[o].start;
        window.far = step_diff(result.span[o].start, block_now()) >= FAR_AHEAD;
        port_windows[{result.tag, 4'(o)}] = window;
      end
  endfunction

  function automatic string port_name(bit [15:0] key);
    return $sformatf("window tag %0d octet %0d", key[15:4], key[3:0]);
  endfunction

  // whether a window whose segment just ended is the oldest window with words in its partition
  function automatic bit oldest_at_port(bit [15:0] key, step_t count [4]);
    int age;
    int other;
    age = step_diff(count[key[1:0]], port_windows[key].next);
    foreach (port_windows[k])
      if (k != key && k[3:2] == key[3:2] && !port_windows[k].far && port_windows[k].next != port_windows[k].stop) begin
        other = step_diff(count[k[1:0]], port_windows[k].next);
        if (other >= 1 && other > age + AGE_SLACK)
          return 1'b0;
      end
    return 1'b1;
  endfunction

  // a window passed over after its segment end is started or skipped by the fourth cycle after the rd_last of the
  // segment that follows, so it loses at most the words at the guard by then. It cannot start before that
  // segment's last read, so it loses at least the words at the guard when that read was issued at the earliest.
  function automatic void judge_wait(int partition, port_packet_t packet, header_t header);
    int lost;
    int waited;
    int left;
    lost = step_diff(header.step, wait_next[partition]);
    left = wait_left[partition];
    waited = packet.header_edge - wait_edge[partition];
    passed_judged++;
    if (lost > 0) begin
      passed_losing++;
      phase_losing++;
    end
    if (waited > longest_wait)
      longest_wait = waited;
    if (waited > phase_longest)
      phase_longest = waited;
    if (lost > most_lost)
      most_lost = lost;
    if (lost > phase_most_lost)
      phase_most_lost = lost;
    if (passed_judged <= PASSED_SHOWN || lost > wait_high[partition])
      $display("passed window: %s from step %0d waited %0d cycles behind %s, lost %0d words, %0d to %0d allowed",
               port_name(wait_key[partition]), wait_next[partition], waited, port_name(wait_following[partition]),
               lost, wait_low[partition] < left ? wait_low[partition] : left, wait_high[partition]);
    if (lost > wait_high[partition])
      fail($sformatf("%s lost %0d words from step %0d while it waited behind %s, where %0d had reached the guard by the fourth cycle after its rd_last",
                     port_name(wait_key[partition]), lost, wait_next[partition], port_name(wait_following[partition]),
                     wait_high[partition]));
    else if (packet.words > 0 && lost < wait_low[partition] && lost < left)
      fail($sformatf("%s lost %0d words from step %0d while it waited behind %s, where %0d had reached the guard before that segment's last read",
                     port_name(wait_key[partition]), lost, wait_next[partition], port_name(wait_following[partition]),
                     wait_low[partition]));
    wait_valid[partition] = 1'b0;
  endfunction

  function automatic void take_port_packet(port_packet_t packet);
    header_t header;
    bit [15:0] key;
    int partition;
    int bank;
    step_t next;
    header = header_decode(packet.header);
    key = {header.tag, header.octet};
    partition = packet.partition;
    if (verbose)
      $display("port %0d edges %0d to %0d: %s, %0d words, counts %0d %0d %0d %0d after %0d %0d %0d %0d", partition,
               packet.header_edge, packet.last_edge, header_text(header), packet.words, packet.count_last[0],
               packet.count_last[1], packet.count_last[2], packet.count_last[3], packet.count_after[0],
               packet.count_after[1], packet.count_after[2], packet.count_after[3]);
    if (header.kind != KIND_SEGMENT || int'(header.octet[3:2]) != partition || !port_windows.exists(key)) begin
      fail($sformatf("partition %0d read port: header %h matches no window", partition, packet.header));
      return;
    end

    // the passed window has the segment after the one that passed it
    if (wait_valid[partition] && key != wait_key[partition] && packet.words > 0 && wait_high[partition] < wait_left[partition])
      fail($sformatf("%s started a segment at step %0d while %s, passed over after its segment end, still waited behind %s",
                     port_name(key), header.step, port_name(wait_key[partition]), port_name(wait_following[partition])));

    // the packet that follows a segment end
    if (ended_valid[partition] && ended_first[partition]) begin
      ended_first[partition] = 1'b0;
      if (key != ended_key[partition] && ended_oldest[partition] && port_windows.exists(ended_key[partition])) begin
        if (wait_valid[partition])
          fail($sformatf("%s passed over while %s still waited", port_name(ended_key[partition]),
                         port_name(wait_key[partition])));
        bank = int'(ended_key[partition][1:0]);
        wait_valid[partition] = 1'b1;
        wait_key[partition] = ended_key[partition];
        wait_following[partition] = key;
        wait_next[partition] = ended_next[partition];
        wait_edge[partition] = ended_edge[partition];
        wait_left[partition] = step_diff(port_windows[ended_key[partition]].stop, ended_next[partition]);
        wait_high[partition] = step_diff(packet.count_after[bank], ended_next[partition]) - (GUARD_AGE - 1);
        if (wait_high[partition] < 0)
          wait_high[partition] = 0;
        wait_low[partition] = 0;
        if (packet.end_known)
          wait_low[partition] = step_diff(packet.count_end[bank], ended_next[partition]) - (GUARD_AGE - 1);
        if (wait_low[partition] < 0)
          wait_low[partition] = 0;
        passed_windows++;
        phase_passed++;
      end
    end
    if (wait_valid[partition] && key == wait_key[partition])
      judge_wait(partition, packet, header);

    // closing packets end the window, others move it on
    if (packet.words == 0 && header.final_segment) begin
      port_windows.delete(key);
      return;
    end
    next = header.step + step_t'(packet.words);
    port_windows[key].next = next;
    ended_valid[partition] = next != port_windows[key].stop;
    if (ended_valid[partition]) begin
      ended_first[partition] = 1'b1;
      ended_key[partition] = key;
      ended_next[partition] = next;
      ended_edge[partition] = packet.last_edge;
      ended_oldest[partition] = oldest_at_port(key, packet.count_last);
    end
  endfunction

  // capture stream on the link clock
  function automatic step_t learn_offset(header_t header, bit [63:0] first_word, step_t candidates [$]);
    step_t implied;
    bit found;
    implied = word_step(first_word) - header.step;
    found = 1'b0;
    foreach (candidates[i])
      if (candidates[i] == implied)
        found = 1'b1;
    if (!found)
      fail($sformatf("block time %0d holds channelizer step %0d, so block time 0 was step %0d, not an octet-0 word forwarded after the core reset",
                     header.step, word_step(first_word), implied));
    return implied;
  endfunction

  function automatic void finish_packet(bit whole);
    header_t header;
    bit [63:0] data [$];
    string message;
    status_wanted_t wanted;
    if (packet.size() == 0)
      return;
    header = header_decode(packet[0]);
    for (int i = 1; i < packet.size(); i++)
      data.push_back(packet[i]);
    if (packet_old)
      old_packets++;
    if (!whole)
      cut_packets++;
    if (header.kind == KIND_SEGMENT) begin
      if (packet_old) begin
        if (!old_offset_known && data.size() > 0) begin
          old_offset = learn_offset(header, data[0], old_candidates);
          old_offset_known = 1'b1;
        end
        message = old_board.check_segment(header, data, old_offset, whole);
      end else begin
        if (!offset_known && data.size() > 0) begin
          offset = learn_offset(header, data[0], offset_candidates);
          offset_known = 1'b1;
        end
        message = board.check_segment(header, data, offset, whole);
        if (header.overrun)
          seen_overruns++;
        if (header.final_segment && whole)
          seen_lost += header.lost;
        if (lossless && header.lost != 0)
          fail($sformatf("words lost in a run without overrun: %s", header_text(header)));
      end
      if (message != "")
        fail(message);
      board.retire();
    end else if (header.kind == KIND_STATUS) begin
      status_packets++;
      if (whole && !packet_old) begin
        message = "status packet that was not requested";
        while (status_queue.size() > 0) begin
          wanted = status_queue.pop_front();
          message = board.check_status(packet, wanted.snapshot, model.status(0, 0),
                                       model.status(seen_overruns, seen_lost),
                                       model.status(epoch_link_reset ? 32'hffffffff : seen_overruns,
                                                    epoch_link_reset ? 32'hffffffff : seen_lost));
          if (message == "" || !wanted.droppable)
            break;
        end
        if (message != "")
          fail(message);
      end
    end else begin
      fail($sformatf("packet of kind %0d: %h", header.kind, packet[0]));
    end
    packet.delete();
  endfunction

  function automatic bit old_allowed();
    return old_port_pending || $realtime <= old_until;
  endfunction

  int last_word_cycle = 0;

  function automatic void take_word(bit [63:0] word, bit last, bit user);
    last_word_cycle = link_cycle;
    if (verbose)
      $display("%0.1f ns capture %h last %0d user %0d", $realtime, word, last, user);
    if (measure_running) begin
      measure_words++;
      measure_last = link_cycle;
    end else if (measure_armed && measure_serial >= 0 && measure_words == 0) begin
      measure_running = 1'b1;
      measure_words = 1;
      measure_first = link_cycle;
      measure_last = link_cycle;
    end

    if (user) begin
      if (word != CLOSE_WORD || !last)
        fail($sformatf("cap_tuser on word %h with tlast %0d", word, last));
      else if (packet.size() == 0 || !packet_old)
        fail("closing word without a packet left open by a core reset");
      else begin
        closing_words++;
        finish_packet(1'b0);
      end
      old_port_pending = 1'b0;
      return;
    end

    if (packet.size() > 0 && packet_old && !old_allowed()) begin
      fail("packet open at a core reset went on without a closing word");
      finish_packet(1'b0);
    end
    if (packet.size() == 0)
      packet_old = old_allowed();
    old_port_pending = 1'b0;
    packet.push_back(word);

    if (cut_on == CUT_HEADER && packet.size() == 1 && !last)
      cut_seen = 1'b1;
    if (cut_on == CUT_MIDDLE && packet.size() == 10 && !last)
      cut_seen = 1'b1;
    if (cut_on == CUT_LAST && last && packet.size() > 1)
      cut_seen = 1'b1;
    if (cut_seen)
      cut_on = CUT_NONE;

    if (last)
      finish_packet(1'b1);

    if (stall_mid_packet && packet.size() >= 2) begin
      stall_mid_packet = 1'b0;
      stalled = 1'b1;
      ready_mode = READY_LOW;
    end

    if (measure_running && measure_serial >= 0 && !board.serial_open(measure_serial)) begin
      measure_running = 1'b0;
      measure_armed = 1'b0;
      drain_percent = 100.0 * measure_words / (measure_last - measure_first + 1);
    end
  endfunction

  function automatic void sample_link();
    bit transfer;
    if (rst_link_n !== 1'b1) begin
      if (link_reset_seen && cap_tvalid !== 1'b0)
        fail($sformatf("cap_tvalid is %b while rst_link_n is low", cap_tvalid));
      hold_pending = 1'b0;
      return;
    end
    if (link_release_cycle < last_link_reset_cycle)
      link_release_cycle = link_cycle;
    if (!link_reset_seen)
      return;
    if ($isunknown({cap_tvalid, cap_tlast, cap_tuser}))
      fail($sformatf("control output unknown: tvalid %b tlast %b tuser %b", cap_tvalid, cap_tlast, cap_tuser));
    if (cap_tvalid === 1'b1 && $isunknown(cap_tdata))
      fail($sformatf("cap_tdata unknown with cap_tvalid: %h", cap_tdata));
    if (link_cycle - link_release_cycle < VALID_QUIET_CYCLES && cap_tvalid === 1'b1)
      fail($sformatf("cap_tvalid high %0d cycles after rst_link_n rose", link_cycle - link_release_cycle));
    if (hold_pending && (cap_tvalid !== 1'b1 || {cap_tdata, cap_tlast, cap_tuser} !== hold_word))
      fail($sformatf("capture word changed while cap_tready was low: %h tvalid %b", cap_tdata, cap_tvalid));
    if (packet.size() > 0 && !packet_old && cap_tvalid !== 1'b1)
      fail("cap_tvalid fell inside a packet");
    transfer = cap_tvalid === 1'b1 && cap_tready === 1'b1;
    hold_pending = cap_tvalid === 1'b1 && cap_tready !== 1'b1;
    hold_word = {cap_tdata, cap_tlast, cap_tuser};
    if (transfer)
      take_word(cap_tdata, cap_tlast, cap_tuser);
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_HIGH: cap_tready <= 1'b1;
      READY_LOW: cap_tready <= 1'b0;
      READY_ALTERNATE: cap_tready <= link_cycle[0];
      default: cap_tready <= random_range(0, 99) < ready_percent;
    endcase
  endfunction

  always @(posedge clk_link) begin
    link_cycle++;
    sample_link();
    drive_ready();
  end

  // resets
  function automatic void core_reset_begin();
    core_resets++;
    core_reset_seen = 1'b1;
    last_core_reset_cycle = core_cycle;
    old_board = board;
    board = new();
    model.reset();
    old_offset = offset_estimate();
    old_offset_known = offset_known;
    old_candidates = offset_candidates;
    offset_known = 1'b0;
    if (packet.size() > 0)
      packet_old = 1'b1;
    offset_candidates.delete();
    old_until = $realtime + OLD_WORD_CYCLES * LINK_PERIOD_NS;
    old_port_pending = cap_tvalid === 1'b1 && rst_link_n === 1'b1;
    status_queue.delete();
    seen_overruns = 0;
    seen_lost = 0;
    epoch_link_reset = 1'b0;
    last_trigger_cycle = -1000;
    last_seed_cycle = -1000;
    measure_armed = 1'b0;
    measure_running = 1'b0;
  endfunction

  function automatic void link_reset_begin();
    link_resets++;
    link_reset_seen = 1'b1;
    epoch_link_reset = 1'b1;
    last_link_reset_cycle = link_cycle;
    if (packet.size() > 0)
      finish_packet(1'b0);
    board.relax_open();
    if (old_board != null)
      old_board.relax_open();
    foreach (status_queue[i])
      status_queue[i].droppable = 1'b1;
    hold_pending = 1'b0;
    old_port_pending = 1'b0;
    old_until = $realtime;
  endfunction

  task automatic core_reset(real length_ns);
    rst_core_n = 1'b0;
    core_reset_begin();
    #0.1;
    if (trig_ready !== 1'b0)
      fail("trig_ready did not fall with rst_core_n");
    #(length_ns - 0.1);
    rst_core_n = 1'b1;
  endtask

  task automatic link_reset(real length_ns);
    rst_link_n = 1'b0;
    link_reset_begin();
    #0.1;
    if (cap_tvalid !== 1'b0)
      fail("cap_tvalid did not fall with rst_link_n");
    #(length_ns - 0.1);
    rst_link_n = 1'b1;
  endtask

  task automatic both_reset(real length_ns);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    core_reset_begin();
    link_reset_begin();
    #(length_ns);
    rst_link_n = 1'b1;
    #(random_range(0, 7));
    rst_core_n = 1'b1;
  endtask

  // a random point inside a core cycle, away from the edge
  task automatic off_edge();
    @(posedge clk_core);
    #(0.5 + (random_word() % 1000) * (core_period - 1.0) / 1000.0);
  endtask

  // stimulus helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_steps(int steps);
    int unsigned target;
    target = channel_step + steps;
    while (channel_step < target)
      @(posedge clk_core);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (trig_ready !== 1'b1 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (trig_ready !== 1'b1)
      fail($sformatf("trig_ready still low %0d cycles after reset", limit));
  endtask

  task automatic wait_commands();
    int waited;
    waited = 0;
    while ((command_queue.size() > 0 || trig_valid === 1'b1) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("trigger stream stalled with %0d commands queued", command_queue.size()));
  endtask

  task automatic wait_time_base(int limit);
    int waited;
    waited = 0;
    while (!offset_known && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!offset_known)
      fail("no data word seen to fix the time base");
  endtask

  task automatic wait_credit(int limit);
    int waited;
    waited = 0;
    while (!credits_certain() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!credits_certain())
      fail("windows did not complete, so no parking credit is free");
  endtask

  task automatic wait_drain(int limit);
    int waited;
    waited = 0;
    while ((command_queue.size() > 0 || trig_valid === 1'b1 || board.pending() > 0 || packet.size() > 0
            || status_queue.size() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not drained after %0d cycles: %0d windows pending, %0d status packets missing, %0d words in an open packet",
                     limit, board.pending(), status_queue.size(), packet.size()));
      board.report_pending(4);
    end

    // a link reset may have dropped the final packet of a window open at that time
    waited = 0;
    while (board.pending_relaxed() > 0 && link_cycle - last_word_cycle < 1000 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    board.drop_relaxed();
    board.retire();
  endtask

  task automatic wait_packet_open();
    int waited;
    waited = 0;
    while (packet.size() == 0 && waited < 20000) begin
      @(posedge clk_link);
      waited++;
    end
    if (packet.size() == 0)
      fail("no capture packet under way to place a reset in");
    #(random_range(1, 8));
  endtask

  function automatic command_t plain(bit [63:0] word);
    command_t command;
    command.word = word;
    command.reject = -1;
    command.sync_octet = -1;
    command.lost_low = -1;
    command.lost_high = -1;
    command.parked = 1'b0;
    command.parked_partition = -1;
    return command;
  endfunction

  task automatic send(bit [63:0] word);
    command_queue.push_back(plain(word));
  endtask

  task automatic send_trigger(bit [15:0] dm, step_t arrival, int reject = -1, int lost_low = -1,
                              int lost_high = -1, bit parked = 1'b0);
    command_t command;
    command = plain(trigger_word(dm, arrival));
    command.reject = reject;
    command.lost_low = lost_low;
    command.lost_high = lost_high;
    command.parked = parked;
    command_queue.push_back(command);
  endtask

  task automatic send_parked_trigger(bit [15:0] dm, step_t arrival, int partition);
    command_t command;
    command = plain(trigger_word(dm, arrival));
    command.parked_partition = partition;
    command_queue.push_back(command);
  endtask

  task automatic send_config(bit [7:0] address, bit [23:0] value);
    send(config_word(address, value));
  endtask

  task automatic send_margins(int pre, int post);
    send_config(ADDR_MARGIN_PRE, 24'(pre));
    send_config(ADDR_MARGIN_POST, 24'(post));
  endtask

  task automatic send_seeds(int partition, seed_set_t seed);
    for (int i = 0; i < 4; i++)
      send(seed_word(partition, i, seed[i]));
  endtask

  task automatic send_band(real scale);
    for (int p = 0; p < 4; p++)
      send_seeds(p, band_seeds(p, 1800.0, -6.25, 1800.0, DELAY_SCALE * scale));
  endtask

  task automatic send_sync(int octet);
    command_t command;
    command = plain(bare_word(TYPE_SYNC));
    command.sync_octet = octet;
    command_queue.push_back(command);
  endtask

  task automatic send_status();
    send(bare_word(TYPE_STATUS));
  endtask

  // both resets from time 0, released at random phases
  task automatic start_up();
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    trig_valid = 1'b0;
    trig_data = '0;
    chan_valid = 1'b0;
    chan_octet = '0;
    chan_data = '0;
    cap_tready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #1;
    core_reset_begin();
    link_reset_begin();
    old_until = 0.0;
    old_port_pending = 1'b0;
    #(60.0 + random_range(0, 40));
    rst_link_n = 1'b1;
    #(random_range(0, 30));
    rst_core_n = 1'b1;
    wait_ready(READY_WITHIN_CYCLES);
  endtask

  // runs
  task automatic run_workload();
    channel_nominal = 1'b1;
    lossless = 1'b1;
    start_up();
    send_band(1.0);
    send_margins(180, 180);
    wait_steps(400);
    measure_armed = 1'b1;
    measure_serial = -1;
    send_trigger(16'd0, epoch_now() - 24'd210, -1, 0, 0);
    wait_commands();
    wait_drain(40000);
    if (drain_percent < 0.0)
      fail("backlog of ready windows was not measured");
    else
      $display("FIGURE drain_pct %0.2f", drain_percent);
    $display("backlog: %0d words in %0d link cycles", measure_words, measure_last - measure_first + 1);

    // dispersed pulses over the rest of the band
    send_margins(16, 16);
    send_trigger(16'd1, epoch_now() - 24'd150);
    send_trigger(16'd2, epoch_now() - 24'd350);
    send_status();
    wait_drain(60000);
  endtask

  task automatic run_backlog();
    lossless = 1'b1;
    start_up();
    send_band(0.125);
    wait_steps(200);

    // every partition backlogged, drained with a random ready and then a steady one
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int i = 0; i < ENTRIES_PER_BANK; i++)
      send_trigger(16'(1 + i), epoch_now() - 24'd100 + 24'(7 * i));
    wait_commands();
    wait_steps(20);
    ready_mode = READY_HIGH;
    wait_drain(40000);
    for (int i = 0; i < 4; i++)
      send_trigger(16'(9 + i), epoch_now() - 24'd180);
    send_status();
    wait_drain(40000);
  endtask

  task automatic run_triggers();
    lossless = 1'b1;
    start_up();
    wait_steps(100);

    // three back to back
    for (int i = 0; i < 3; i++)
      send_trigger(16'(1 + i), epoch_now() - 24'd40);
    wait_drain(20000);

    // seed write then a trigger at once
    send_seeds(1, band_seeds(1, 1800.0, -6.25, 1800.0, DELAY_SCALE * 0.25));
    send_trigger(16'd4, epoch_now() - 24'd50);
    wait_drain(20000);

    // a burst of configuration writes and other commands
    send(bare_word(4'd0));
    send_band(0.125);
    send_margins(12, 20);
    send(bare_word(4'd5));
    send_trigger(16'd5, epoch_now() - 24'd60);
    send_trigger(16'd6, epoch_now() - 24'd60);
    send(bare_word(4'd15));
    send_status();
    send_trigger(16'd7, epoch_now() - 24'd30);
    send_config(8'h02, 24'h00ffff);
    send_trigger(16'd8, epoch_now() - 24'd30);
    send_status();
    wait_drain(30000);

    // as many as the banks hold, at the full pace
    for (int p = 0; p < 4; p++)
      send_seeds(p, '0);
    for (int i = 0; i < ENTRIES_PER_BANK; i++)
      send_trigger(16'(100 + i), epoch_now() - 24'd40 + 24'(i));
    send_status();
    wait_drain(60000);
  endtask

  task automatic run_fullbank();
    seed_set_t ramp;
    step_t now;
    lossless = 1'b0;
    start_up();
    wait_steps(40);

    // every bank full
    now = epoch_now();
    for (int i = 0; i < ENTRIES_PER_BANK; i++)
      send_trigger(16'(1 + i), now + 24'd150);
    send_trigger(16'd99, now + 24'd150, 1);
    send_status();
    send_trigger(16'd98, now - 24'd30, 1);
    wait_commands();
    wait_drain(20000);
    send_trigger(16'd97, epoch_now() - 24'd30);
    send_status();
    wait_drain(20000);

    // a ramp in partition 2 holds octet 11 longer than the rest
    ramp = '0;
    ramp[1] = 24'd7 << 16;
    send_seeds(2, ramp);
    send_margins(0, 0);
    wait_steps(40);
    now = epoch_now();
    for (int i = 0; i < ENTRIES_PER_BANK; i++)
      send_trigger(16'd1, now - 24'd168 + 24'(i));
    wait_drain(20000);

    // one bank full, with a ramp in partition 0 that keeps octet 3 parked while the rest complete
    send_seeds(2, '0);
    send_seeds(0, ramp);
    wait_steps(20);
    now = epoch_now();
    for (int i = 0; i < ENTRIES_PER_BANK; i++)
      send_trigger(16'd2, now - 24'd224 + 24'(i));
    wait_commands();
    wait_open_only(3, 20000);
    send_trigger(16'd6, epoch_now() - 24'd10, 1);
    send_status();
    wait_commands();
    wait_drain(30000);
    send_trigger(16'd0, epoch_now() - 24'd10);
    send_status();
    wait_drain(20000);
  endtask

  task automatic wait_open_only(int octet, int limit);
    int waited;
    waited = 0;
    while (board.open_outside(octet) > 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (board.open_outside(octet) > 0)
      fail($sformatf("windows outside octet %0d still open after %0d cycles", octet, limit));
    if (board.live_in_octet(octet) < ENTRIES_PER_BANK)
      fail($sformatf("octet %0d holds %0d windows, so the bank is not full for the reject case", octet,
                     board.live_in_octet(octet)));
  endtask

  task automatic run_merge();
    int differences [8] = '{0, 1, 10, 16, 17, -1, -10, -17};
    step_t now;
    lossless = 1'b1;
    start_up();
    send_band(1.0 / 16.0);
    send_margins(8, 8);
    wait_steps(100);

    // pairs swept across the overlap, each with a DM of its own
    for (int i = 0; i < 8; i++) begin
      now = epoch_now();
      send_trigger(16'(3 + i), now - 24'd40);
      send_trigger(16'(3 + i), now - 24'd40 + step_t'(differences[i]));
      wait_commands();
      wait_steps(3);
    end

    // continuations of the triggers in history slots 2, 3 and 1, each group after a margin write
    now = epoch_now();
    send_margins(8, 8);
    send_trigger(16'd1, now - 24'd40);
    send_trigger(16'd2, now - 24'd40);
    send_trigger(16'd3, now - 24'd40);
    send_trigger(16'd1, now - 24'd35);
    wait_drain(20000);
    now = epoch_now();
    send_margins(8, 8);
    for (int i = 1; i <= 4; i++)
      send_trigger(16'(i), now - 24'd40);
    send_trigger(16'd1, now - 24'd37);
    wait_drain(20000);
    now = epoch_now();
    send_margins(8, 8);
    send_trigger(16'd1, now - 24'd40);
    send_trigger(16'd2, now - 24'd40);
    send_trigger(16'd1, now - 24'd42);
    wait_drain(20000);

    // a chain of three under one tag, and equal times with different DM
    now = epoch_now();
    send_trigger(16'd11, now - 24'd50);
    send_trigger(16'd11, now - 24'd45);
    send_trigger(16'd11, now - 24'd40);
    send_trigger(16'd12, now - 24'd40);
    send_trigger(16'd11, now - 24'd150);
    send_status();
    wait_drain(60000);
  endtask

  task automatic run_config();
    seed_set_t arch;
    seed_set_t flat;
    seed_set_t notch;
    step_t now;
    lossless = 1'b1;
    start_up();
    wait_steps(100);

    // margin write between overlapping triggers, and right behind a trigger
    send_margins(8, 8);
    now = epoch_now();
    send_trigger(16'd3, now - 24'd40);
    send_config(ADDR_MARGIN_PRE, 24'd10);
    send_trigger(16'd3, now - 24'd37);
    send_config(ADDR_MARGIN_POST, 24'd4);
    send_trigger(16'd3, now - 24'd35);
    send_trigger(16'd3, now - 24'd33);
    wait_commands();

    // seeds with the greatest K inside an octet, then a trigger at once
    arch[0] = 24'd30 << 16;
    arch[1] = 24'd2 << 16;
    arch[2] = -24'sd11397;
    arch[3] = '0;
    send_seeds(2, arch);
    send_trigger(16'd3, epoch_now() - 24'd60);
    send_seeds(0, arch);
    send_trigger(16'd2, epoch_now() - 24'd60);

    // K falling across the partition
    send_seeds(1, band_seeds(1, 1000.0, 6.25, 1800.0, DELAY_SCALE / 16.0));
    send_trigger(16'd3, epoch_now() - 24'd60);

    // ignored addresses and unknown types
    send_config(8'h02, 24'h000001);
    send_config(8'h20, 24'h123456);
    send_config(8'hff, 24'hffffff);
    send(bare_word(4'd0));
    send(bare_word(4'd6));
    send(bare_word(4'd15));
    send_status();
    send_trigger(16'd3, epoch_now() - 24'd50);
    send_margins(0, 40);
    send_trigger(16'd3, epoch_now() - 24'd50);
    send_status();
    wait_drain(60000);

    // high code bits on a flat K
    flat = '0;
    flat[0] = 24'h000040;
    for (int p = 0; p < 4; p++)
      send_seeds(p, flat);
    send_trigger(16'hffff, epoch_now() - 24'd120);
    send_trigger(16'ha5a5, epoch_now() - 24'd120);
    send_trigger(16'h2000, epoch_now() - 24'd120);
    wait_drain(20000);

    // K is 236 at edges 5 to 7 and 237 at edge 8, so the greatest K of octet 0 rests on bit 0 alone
    notch[0] = 24'd201;
    notch[1] = 24'd15;
    notch[2] = -24'sd5;
    notch[3] = 24'd1;
    for (int p = 0; p < 4; p++)
      send_seeds(p, notch);
    send_trigger(16'd277, epoch_now() - 24'd60);
    send_trigger(16'd554, epoch_now() - 24'd60);
    send_status();
    wait_drain(20000);
  endtask

  task automatic run_sync();
    step_t now;
    lossless = 1'b1;
    start_up();
    wait_steps(60);
    send_trigger(16'd1, epoch_now() - 24'd30);
    wait_time_base(8000);

    // window across a sync, decoded at octet 7, and a trigger one cycle after it
    send_trigger(16'd2, epoch_now() + 24'd10);
    wait_commands();
    send_sync(7);
    send_trigger(16'd3, 24'd5);
    send_status();
    wait_commands();

    // entry parked across a sync
    send_trigger(16'd4, epoch_now() + 24'd150);
    wait_commands();
    wait_steps(20);
    send_sync(3);
    send_trigger(16'd5, -24'sd20);
    send_status();
    wait_commands();
    wait_steps(20);
    send_sync(12);
    send_trigger(16'd6, 24'd0);
    send_trigger(16'd6, 24'd0);
    send_status();
    wait_commands();

    // a sync on the edge of an octet-0 word, and two syncs with no octet-0 word between them
    wait_steps(10);
    send_sync(0);
    send_trigger(16'd7, 24'd10);
    wait_commands();
    wait_steps(10);
    send_sync(5);
    send_sync(-1);
    send_trigger(16'd8, -24'sd10);
    send_status();
    wait_drain(30000);
  endtask

  task automatic run_linkready();
    lossless = 1'b1;
    start_up();
    send_margins(8, 8);
    wait_steps(40);
    for (int phase = 0; phase < 4; phase++) begin
      ready_mode = (phase == 0) ? READY_HIGH : (phase == 1) ? READY_ALTERNATE : READY_RANDOM;
      ready_percent = (phase == 2) ? 50 : 90;
      for (int i = 0; i < 4; i++)
        send_trigger(16'(10 * phase + i + 1), epoch_now() - 24'd30 + 24'(3 * i));
      wait_drain(30000);
    end
    ready_mode = READY_HIGH;
    send_status();
    wait_drain(10000);
  endtask

  // recent windows, kept after block time 0 so that they carry data
  task automatic traffic(int count, int age);
    int reach;
    reach = step_diff(block_now(), 24'd0) - 30;
    if (age > reach)
      age = (reach > 0) ? reach : 0;
    for (int i = 0; i < count; i++)
      send_trigger(16'(random_range(1, 60000)), epoch_now() - step_t'(age) + 24'(3 * i));
  endtask

  task automatic run_core_resets();
    int sweep;
    int closing_before;
    step_t now;
    lossless = 1'b0;
    start_up();
    wait_steps(40);

    // mid-traffic core reset of minimum length, cap_tready high, a trigger waiting across it
    traffic(4, 40);
    wait_commands();
    for (int waited = 0; board.packets <= 6 && waited < 20000; waited++)
      @(posedge clk_link);
    closing_before = closing_words;
    off_edge();
    send_trigger(16'd1, 24'd3, 0, 13, 13);
    core_reset(RESET_MIN_NS);
    repeat (CLOSE_WITHIN_CYCLES) @(posedge clk_link);
    if (packet.size() > 0 && packet_old)
      fail("packet open at the core reset was not closed");
    wait_ready(READY_WITHIN_CYCLES + 4);
    wait_commands();
    if (last_accept_cycle - core_release_cycle > 24)
      fail($sformatf("trigger waiting across the reset accepted %0d cycles after release",
                     last_accept_cycle - core_release_cycle));
    wait_drain(20000);

    // no stale credits, so one bank's worth of parked triggers fits and no more
    now = epoch_now();
    for (int i = 0; i < ENTRIES_PER_BANK; i++)
      send_trigger(16'(1 + i), now + 24'd100);
    send_trigger(16'd50, now + 24'd100, 1);
    send_status();
    wait_drain(20000);

    // cap_tready low from before the reset until 20 us after, triggers from 1 us on
    traffic(4, 40);
    wait_commands();
    stall_mid_packet = 1'b1;
    for (int waited = 0; !stalled && waited < 20000; waited++)
      @(posedge clk_link);
    if (!stalled)
      fail("no capture packet under way to stall");
    stalled = 1'b0;
    wait_core(20);
    closing_before = closing_words;
    off_edge();
    core_reset(RESET_MIN_NS);
    #1000;
    traffic(3, 30);
    #19000;
    if (closing_words != closing_before)
      fail("closing word sent while cap_tready was low");
    ready_mode = READY_HIGH;
    wait_drain(20000);
    if (closing_words != closing_before + 1)
      fail($sformatf("%0d closing words after a core reset with an open packet, expected 1",
                     closing_words - closing_before));

    // resets at each cycle of a transfer between the clocks, at random phases
    for (sweep = 0; sweep < 6; sweep++) begin
      traffic(3, 40);
      wait_commands();
      wait_packet_open();
      @(posedge clk_link);
      wait_core(sweep);
      #(random_range(1, 7));
      core_reset(RESET_MIN_NS + random_range(0, 20));
      wait_ready(READY_WITHIN_CYCLES + 4);
      wait_core(random_range(0, 100));
    end
    traffic(3, 40);
    wait_drain(20000);

    // both resets, the link side released well before the core side and then the other way round
    for (int order = 0; order < 2; order++) begin
      traffic(3, 40);
      wait_commands();
      wait_packet_open();
      rst_core_n = 1'b0;
      rst_link_n = 1'b0;
      core_reset_begin();
      link_reset_begin();
      #(RESET_MIN_NS);
      if (order == 0)
        rst_link_n = 1'b1;
      else
        rst_core_n = 1'b1;
      #(300 + random_range(0, 9));
      rst_link_n = 1'b1;
      rst_core_n = 1'b1;
      wait_ready(READY_WITHIN_CYCLES + 4);
      traffic(3, 40);
      wait_drain(20000);
    end

    // both resets together at their minimum length
    traffic(3, 40);
    wait_commands();
    wait_packet_open();
    off_edge();
    both_reset(RESET_MIN_NS);
    wait_ready(READY_WITHIN_CYCLES + 4);
    traffic(3, 40);
    wait_drain(20000);
    send_status();
    wait_drain(5000);
  endtask

  task automatic run_link_resets();
    lossless = 1'b0;
    start_up();
    send_margins(8, 8);
    wait_steps(60);

    // at a header, a middle word and the last word of a packet
    for (int where = CUT_HEADER; where <= CUT_LAST; where++) begin
      traffic(2, 40);
      wait_commands();
      cut_seen = 1'b0;
      cut_on = where;
      for (int waited = 0; !cut_seen && waited < 20000; waited++)
        @(posedge clk_link);
      if (!cut_seen)
        fail("no capture packet reached the word to reset at");
      #(random_range(1, 8));
      link_reset(RESET_MIN_NS);
      wait_drain(20000);
    end

    // in each cycle of the core-side synchronizer
    for (int gap = 1; gap <= 4; gap++) begin
      traffic(2, 40);
      wait_commands();
      wait_packet_open();
      link_reset(RESET_MIN_NS);
      @(posedge clk_core);
      wait_core(gap - 1);
      #(random_range(1, 7));
      link_reset(RESET_MIN_NS);
      wait_drain(20000);
    end

    // traffic held back by cap_tready low across a link reset
    traffic(2, 40);
    wait_commands();
    ready_mode = READY_LOW;
    wait_core(400);
    link_reset(RESET_MIN_NS);
    ready_mode = READY_HIGH;
    wait_drain(20000);

    // link reset alone while the core keeps parking, then both
    traffic(2, 40);
    wait_commands();
    wait_packet_open();
    off_edge();
    rst_link_n = 1'b0;
    link_reset_begin();
    traffic(2, 40);
    wait_core(30);
    rst_link_n = 1'b1;
    wait_drain(20000);
    traffic(2, 40);
    wait_commands();
    wait_packet_open();
    off_edge();
    both_reset(RESET_MIN_NS);
    wait_ready(READY_WITHIN_CYCLES + 4);
    traffic(2, 30);
    send_status();
    wait_drain(20000);
  endtask

  task automatic run_tags();
    watchdog_cycles = 200000;
    lossless = 1'b0;
    start_up();
    wait_steps(20);
    send_trigger(16'd1, epoch_now() + (24'd1 << 21), -1, -1, -1, 1'b1);
    send_margins(0, 0);
    for (int i = 0; i < 300; i++) begin
      wait_credit(20000);
      if (i % 2 == 0)
        send_trigger(16'(2 + i), epoch_now() - 24'd3);
      else
        send_trigger(16'(2 + i), epoch_now() - 24'd700);
      wait_commands();
    end
    send_status();
    wait_drain(30000);
    if (board.pending_parked() != 16)
      fail($sformatf("%0d windows of the far trigger still parked, expected 16", board.pending_parked()));

    tag_rule();
  endtask

  // a partition leads the tag rule only while no other one holds as old a tag, so each held window is delayed in
  // one partition alone. fillers are lost whole, which costs one word per octet on the link.
  task automatic tag_rule();
    seed_set_t steep;
    seed_set_t slope;
    step_t now;
    bit [11:0] first_held;
    bit [11:0] last_held;
    off_edge();
    core_reset(RESET_MIN_NS);
    wait_ready(READY_WITHIN_CYCLES + 4);
    wait_steps(20);
    send_margins(0, 0);
    steep = '0;
    steep[0] = 24'hffffff;
    slope = '0;
    slope[0] = 24'd1 << 16;
    send_seeds(1, steep);
    send_seeds(3, slope);
    wait_commands();

    // partition 1 holds its window for 6655 steps in the first entries, partition 3 for good in the last ones.
    // the first is released by time, so fillers slower than that end the run with a window completed while parked.
    now = epoch_now();
    send_parked_trigger(16'd26, now, 1);
    send_trigger(16'd0, now + 24'd30);
    send_trigger(16'd0, now + 24'd31);
    send_parked_trigger(16'hffff, now, 3);
    wait_commands();
    first_held = model.history_tag[3];
    last_held = model.history_tag[0];

    fill_tags(first_held);
    if (board.pending_parked() != 8)
      fail($sformatf("%0d held windows at the first tag limit, expected 8", board.pending_parked()));
    reject_new_tags();

    board.release_parked(first_held);
    wait_drain(40000);
    fill_tags(last_held);
    if (board.pending_parked() != 4)
      fail($sformatf("%0d held windows at the second tag limit, expected 4", board.pending_parked()));
    reject_new_tags();
  endtask

  task automatic fill_tags(bit [11:0] held);
    int count;
    wait_commands();
    count = int'(12'(held + 12'(TAG_REJECT_DISTANCE) - model.next_tag));
    for (int i = 0; i < count; i++) begin
      while (command_queue.size() > 1)
        @(posedge clk_core);
      send_trigger(16'(1 + i % 5), epoch_now() + step_t'(FAR_AHEAD + 256));
    end
    wait_drain(20000);
    if (model.next_tag != held + 12'(TAG_REJECT_DISTANCE))
      fail($sformatf("bench: next tag %0d with tag %0d held", model.next_tag, held));
  endtask

  // a trigger at every phase of the entry sweep, then a continuation
  task automatic reject_new_tags();
    for (int i = 0; i < 2 * N_PARK; i++)
      send_trigger(16'(100 + i), epoch_now() - 24'd5, 1);
    send_trigger(model.history_dm[0], model.history_arrival[0] - model.epoch_base, 0);
    send_status();
    wait_drain(20000);
  endtask

  task automatic run_overrun();
    step_t now;
    seed_set_t descending;
    string message;
    int judged;
    lossless = 1'b0;
    start_up();
    send_margins(40, 40);
    wait_steps(530);

    // late windows partly behind the guard or wholly lost, a far span and one just inside the far limit
    now = epoch_now();
    send_trigger(16'd1, now - 24'd520, -1, 55, 81);
    send_trigger(16'd2, now - 24'd700, -1, 81, 81);
    send_trigger(16'd3, now + (24'd1 << 22) + 24'd100, -1, 81, 81);
    send_trigger(16'd4, now + (24'd1 << 22) - 24'd200, -1, -1, -1, 1'b1);
    wait_commands();
    wait_drain(20000);

    // output stalled while windows age past the guard
    for (int i = 0; i < 4; i++)
      send_trigger(16'(10 + i), epoch_now() - 24'd380 + 24'(5 * i));
    wait_commands();
    ready_mode = READY_LOW;
    wait_core(6000);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_core(2000);
    ready_mode = READY_HIGH;
    wait_drain(30000);
    if (board.lost_windows == 0)
      fail("output stall of 52 us lost no words, so the overrun path was not reached");

    // a far span longer than the lost count can hold
    send_margins(40000, 40000);
    send_trigger(16'd20, epoch_now() + (24'd1 << 22) + 24'd50000, -1, LOST_LIMIT, LOST_LIMIT);
    send_status();
    wait_drain(5000);

    // long spans in every octet fill the staging FIFO and the partitions' output buffers behind a stalled output
    ready_mode = READY_LOW;
    send_margins(0, 300);
    send_trigger(16'd30, epoch_now() - 24'd320);
    wait_commands();
    wait_steps(100);

    // K at the edges is (32 - e)^2 / 8, so with DM 1 each partition holds its oldest span in bank 3 and its
    // youngest in bank 0. All four pass the guard during the stall and are skipped to their ends, and the done
    // entries then close in bank order, the reverse of their age order.
    descending[0] = 24'h800000;
    descending[1] = 24'hf82000;
    descending[2] = 24'h004000;
    descending[3] = '0;
    for (int p = 0; p < 4; p++)
      send_seeds(p, descending);
    send_margins(0, 0);
    send_trigger(16'd1, epoch_now() - 24'd300);
    wait_commands();
    board.watch_order();
    wait_steps(STALL_STEPS);
    board.stall_ends(block_now(), STALL_SLACK);
    ready_mode = READY_HIGH;
    send_status();
    wait_drain(30000);
    message = board.check_order(judged);
    if (message != "")
      fail(message);
    else if (judged == 0)
      fail("bench: no pair of windows in one partition was behind the guard when the stall ended");
    $display("closing order after a stall of %0d steps: %0d pairs of banks judged", STALL_STEPS, judged);
    for (int p = 0; p < 4; p++)
      $display("partition %0d: banks 0 to 3 closed as closing packets %0d, %0d, %0d and %0d", p,
               board.order_closed[4 * p], board.order_closed[4 * p + 1], board.order_closed[4 * p + 2],
               board.order_closed[4 * p + 3]);
  endtask

  // triggers of one DM at a chain's ends, each expected with its tag, slot and span in every octet
  function automatic void expect_link(trigger_result_t result, bit [11:0] tag, bit continuation, int slot,
                                      span_t span, string what);
    if (!result.accepted || result.tag != tag || result.continuation != continuation
        || (continuation && int'(result.slot) != slot)) begin
      fail($sformatf("%s: tag %0d continuation %0d slot %0d, expected tag %0d continuation %0d slot %0d", what,
                     result.tag, result.continuation, result.slot, tag, continuation, slot));
      return;
    end
    for (int o = 0; o < 16; o++) begin
      if (span_empty(span) && result.written[o])
        fail($sformatf("%s: octet %0d has span [%0d, %0d), expected none", what, o, result.span[o].start,
                       result.span[o].stop));
      if (!span_empty(span) && (!result.written[o] || result.span[o] != span))
        fail($sformatf("%s: octet %0d has span [%0d, %0d), expected [%0d, %0d)", what, o, result.span[o].start,
                       result.span[o].stop, span.start, span.stop));
    end
  endfunction

  function automatic span_t steps(int start, int stop);
    span_t span;
    span.start = step_t'(start);
    span.stop = step_t'(stop);
    return span;
  endfunction

  task automatic wait_block_time(int time_step);
    while (step_diff(block_now(), step_t'(time_step)) < 0)
      @(posedge clk_core);
  endtask

  // the chain of the interface's worked example, with zero seeds so that every span is the margins alone
  task automatic merge_example(int base, bit parked);
    trigger_result_t link [$];
    bit [11:0] tag;
    string message;
    int from;
    wait_block_time(parked ? base - 60 : base + 40);
    from = accepted_log.size();
    send_trigger(16'd0, step_t'(base));
    send_trigger(16'd0, step_t'(base + 10));
    send_trigger(16'd0, step_t'(base - 10));
    send_trigger(16'd0, step_t'(base + 10));
    send_trigger(16'd0, step_t'(base + 5));
    send_status();
    wait_commands();
    wait_drain(40000);
    if (accepted_log.size() != from + 5) begin
      fail($sformatf("%0d triggers of the chain accepted, expected 5", accepted_log.size() - from));
      return;
    end
    for (int i = from; i < from + 5; i++)
      link.push_back(accepted_log[i]);
    tag = link[0].tag;

    // model against the example
    expect_link(link[0], tag, 1'b0, 0, steps(base - 16, base + 17), "first trigger");
    expect_link(link[1], tag, 1'b1, 0, steps(base + 17, base + 27), "later arrival");
    expect_link(link[2], tag, 1'b1, 1, steps(base - 26, base - 16), "earlier arrival");
    expect_link(link[3], tag, 1'b1, 1, steps(0, 0), "repeated latest arrival");
    expect_link(link[4], tag + 12'd1, 1'b0, 0, steps(base - 11, base + 22), "arrival inside the chain");

    // steps sent at the ports, once each
    for (int o = 0; o < 16; o++) begin
      message = board.sent_exactly(tag, 4'(o), steps(base - 26, base + 27));
      if (message == "")
        message = board.sent_exactly(tag + 12'd1, 4'(o), steps(base - 11, base + 22));
      if (message != "")
        fail(message);
    end
  endtask

  // chains of one DM in shuffled order, mixed with other triggers and margin changes
  task automatic shuffled_chains(int rounds);
    int pre;
    int post;
    int count;
    int offsets [$];
    int other;
    bit [15:0] dm;
    step_t base;
    for (int round = 0; round < rounds; round++) begin
      if (round % 3 == 0) begin
        pre = random_range(2, 24);
        post = random_range(2, 24);
        send_margins(pre, post);
      end
      dm = 16'(random_range(1, 10));
      count = random_range(3, 6);
      offsets.delete();
      for (int i = 0; i < count; i++)
        offsets.push_back(random_range(0, pre + post));
      offsets.shuffle();
      base = (random_range(0, 3) == 0) ? epoch_now() + step_t'(random_range(0, 30))
                                       : epoch_now() - step_t'(random_range(30, 100));
      foreach (offsets[i]) begin
        if (random_range(0, 99) < 30) begin
          other = random_range(0, 3);
          send_trigger(other == 0 ? dm : 16'(random_range(1, 10)), epoch_now() - step_t'(random_range(20, 100)));
        end
        send_trigger(dm, base + step_t'(offsets[i]));
      end
      wait_drain(40000);
    end
    send_status();
    wait_drain(40000);
  endtask

  task automatic run_merge_chain();
    watchdog_cycles = 400000;
    lossless = 1'b1;
    start_up();
    send_margins(16, 16);
    merge_example(1000, 1'b0);
    merge_example(1500, 1'b1);

    send_band(1.0 / 16.0);
    wait_commands();
    shuffled_chains(18);
    $display("%0d of %0d accepted triggers sent as continuations", model.merges, accepted_log.size());
  endtask

  // the partition arrangement of segment_order in all four partitions at once, so that the drain shares the
  // output among them while segments end at the guard and the next segment goes to another window
  task automatic round_robin_phase(string name, int mode, int percent);
    step_t now;
    phase_passed = 0;
    phase_losing = 0;
    phase_longest = 0;
    phase_most_lost = 0;
    ready_mode = mode;
    ready_percent = percent;
    now = epoch_now();
    send_trigger(16'd4, now - 24'd560);
    send_trigger(16'd4, now - 24'd400);
    wait_commands();
    wait_drain(200000);
    ready_mode = READY_HIGH;
    wait_drain(20000);
    $display("round robin wait: %s: %0d passed windows, %0d of them losing words, longest wait %0d cycles, most words lost %0d",
             name, phase_passed, phase_losing, phase_longest, phase_most_lost);
  endtask

  task automatic run_round_robin_wait();
    seed_set_t descending;
    watchdog_cycles = 1000000;
    channel_nominal = 1'b1;
    lossless = 1'b0;
    start_up();
    if (port_probes != 4)
      fail($sformatf("%0d partition port probes bound, expected 4, so no wait can be judged", port_probes));
    port_watch = 1'b1;

    // K at the edges is (32 - e)^2 / 8, so with DM 4 bank 3 holds the oldest span and bank 0 the youngest
    descending[0] = 24'h800000;
    descending[1] = 24'hf82000;
    descending[2] = 24'h004000;
    descending[3] = '0;
    for (int p = 0; p < 4; p++)
      send_seeds(p, descending);
    send_margins(0, 31);
    wait_steps(600);

    round_robin_phase("cap_tready high", READY_HIGH, 100);
    round_robin_phase("cap_tready at 85 %", READY_RANDOM, 85);
    round_robin_phase("cap_tready toggling", READY_ALTERNATE, 50);
    send_status();
    wait_drain(20000);

    for (int p = 0; p < 4; p++)
      if (wait_valid[p])
        fail($sformatf("%s passed over and never read again", port_name(wait_key[p])));
    if (passed_windows == 0)
      fail("no window was passed over after a segment end");
    else if (passed_losing == 0)
      fail("no passed window lost words, so the long waits were not reached");
    $display("round robin wait: %0d passed windows, %0d judged, %0d losing words, longest wait %0d cycles, most words lost %0d",
             passed_windows, passed_judged, passed_losing, longest_wait, most_lost);
  endtask

  // run selection and the verdict
  initial begin
    int seed;
    model = new();
    board = new();
    old_board = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("domain=%s", domain))
      domain = "core";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9e3779b9);
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state ^ (32'(test_name[i]) << (i % 24));
    void'(random_word());
    link_phase = 0.5 + (random_word() % 90) / 10.0;
    link_phase_set = 1'b1;
    $display("run %s, core period %0.3f ns, link phase %0.1f ns", test_name, core_period, link_phase);

    case (test_name)
      "workload": run_workload();
      "backlog": run_backlog();
      "triggers": run_triggers();
      "fullbank": run_fullbank();
      "merge": run_merge();
      "merge_chain": run_merge_chain();
      "config": run_config();
      "sync": run_sync();
      "linkready": run_linkready();
      "resets": begin
        if (domain == "link")
          run_link_resets();
        else
          run_core_resets();
      end
      "tags": run_tags();
      "overrun": run_overrun();
      "round_robin_wait": run_round_robin_wait();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    if (command_queue.size() > 0)
      fail($sformatf("%0d commands never accepted", command_queue.size()));
    $display("%0d commands and %0d triggers accepted, %0d windows completed, %0d packets, %0d data words",
             accepted_commands, accepted_triggers, board.completed + old_board.completed,
             board.packets + old_board.packets, board.data_words + old_board.data_words);
    $display("%0d windows with lost words, %0d status packets, %0d closing words, %0d cut packets, %0d packets across a core reset",
             board.lost_windows + old_board.lost_windows, status_packets, closing_words, cut_packets, old_packets);
    $display("%0d core and %0d link resets", core_resets, link_resets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
