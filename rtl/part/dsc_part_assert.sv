module dsc_part_assert #(
  parameter integer ENTRIES = 8
) (
  input wire                    clk,
  input wire                    rst_n,
  input wire                    cmd_valid,
  input wire [63:0]             cmd_data,
  input wire                    span_valid,
  input wire [1:0]              span_bank,
  input wire                    span_empty,
  input wire [4*ENTRIES-1:0]    valid,
  input wire [4*ENTRIES-1:0]    busy,
  input wire [4*ENTRIES-1:0]    flush,
  input wire [96*ENTRIES-1:0]   next_flat,
  input wire [96*ENTRIES-1:0]   end_flat,
  input wire [95:0]             write_ptr_flat,
  input wire [3:0]              grant_valid,
  input wire [4*ENTRIES-1:0]    grant_onehot,
  input wire [95:0]             grant_next,
  input wire                    take_valid,
  input wire [1:0]              take_bank,
  input wire [ENTRIES-1:0]      take_onehot,
  input wire                    wb_valid,
  input wire [1:0]              wb_bank,
  input wire [ENTRIES-1:0]      wb_onehot,
  input wire [3:0]              write_claim,
  input wire [3:0]              read_request,
  input wire [3:0]              buffer_used,
  input wire [2:0]              buffer_head,
  input wire [2:0]              buffer_tail,
  input wire [3:0]              read_credits,
  input wire                    room_one,
  input wire                    words_first,
  input wire [4*ENTRIES-1:0]    favor,
  input wire [23:0]             favor_next,
  input wire                    favor_open
);

  `include "dsc_params.vh"

  localparam [23:0] GUARD_AGE = 24'(512 - GUARD);

  // grant of every bank worked out the plain way, one cycle behind its inputs
  reg [3:0]           expect_valid;
  reg [4*ENTRIES-1:0] expect_onehot;
  reg [95:0]          expect_next;
  reg [9:0]           written [4];

  // words written per bank, saturating at 512
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        written[b] <= 10'd0;
      end else if (write_claim[b] && written[b] != 10'd512) begin
        written[b] <= written[b] + 10'd1;
      end
    end
  end

  // classes overrun, done and ready in that order, with ready above done while words_first is set. A done entry
  // needs room for its closing header. A passed window is granted unless another entry of its bank with words has
  // an earlier next step, or the bank has an overrun entry and no segment can start. While no segment can start, a
  // done entry that the classes grant keeps its grant
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic        found_over;
      logic        found_done;
      logic        found_ready;
      logic [23:0] best_over;
      logic [23:0] best_ready;
      int          pick_over;
      int          pick_done;
      int          pick_ready;
      logic        found_favor;
      logic        favor_behind;
      logic        done_class;
      int          pick_favor;
      int          pick;
      found_favor = 1'b0;
      favor_behind = 1'b0;
      pick_favor = 0;
      found_over = 1'b0;
      found_done = 1'b0;
      found_ready = 1'b0;
      best_over = 24'd0;
      best_ready = 24'd0;
      pick_over = 0;
      pick_done = 0;
      pick_ready = 0;
      for (int i = 0; i < ENTRIES; i++) begin
        int          e;
        logic [23:0] age;
        logic        idle;
        logic        ready;
        logic        overrun;
        logic [23:0] lead;
        e = b * ENTRIES + i;
        age = write_ptr_flat[24*b +: 24] - next_flat[24*e +: 24];
        idle = valid[e] && !busy[e];
        ready = idle && !flush[e] && !age[23] && age != 24'd0;
        overrun = ready && (age >= GUARD_AGE || age > 24'(written[b]));
        if (overrun && (!found_over || age > best_over)) begin
          found_over = 1'b1;
          best_over = age;
          pick_over = i;
        end
        if (idle && flush[e] && room_one && !found_done) begin
          found_done = 1'b1;
          pick_done = i;
        end
        if (ready && (!found_ready || age > best_ready)) begin
          found_ready = 1'b1;
          best_ready = age;
          pick_ready = i;
        end
        lead = next_flat[24*e +: 24] - favor_next;
        if (ready && favor[e]) begin
          found_favor = 1'b1;
          pick_favor = i;
        end else if (ready && lead[23]) begin
          favor_behind = 1'b1;
        end
      end
      done_class = !found_over && found_done && !(words_first && found_ready);
      if (found_favor && !favor_behind && (!done_class || favor_open) && (!found_over || favor_open)) begin
        pick = pick_favor;
      end else if (found_over) begin
        pick = pick_over;
      end else if (found_done && !(words_first && found_ready)) begin
        pick = pick_done;
      end else begin
        pick = pick_ready;
      end
      expect_valid[b] <= found_done || found_ready;
      expect_onehot[ENTRIES*b +: ENTRIES] <= (found_done || found_ready) ? (ENTRIES'(1) << pick) : '0;
      expect_next[24*b +: 24] <= next_flat[24*(b*ENTRIES+pick) +: 24];
    end
  end

  // checks start one cycle after a reset has been applied, so a random power-up state is never judged
  reg reset_seen = 1'b0;
  reg armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    armed <= reset_seen & rst_n;
  end

  always @(posedge clk) begin
    if (armed) begin
      for (int b = 0; b < 4; b++) begin
        assert (grant_valid[b] == expect_valid[b])
          else $error("bank %0d grant valid %b, expected %b", b, grant_valid[b], expect_valid[b]);
        if (expect_valid[b]) begin
          assert (grant_onehot[ENTRIES*b +: ENTRIES] == expect_onehot[ENTRIES*b +: ENTRIES] && grant_next[24*b +: 24] == expect_next[24*b +: 24])
            else $error("bank %0d grant %b, expected %b", b, grant_onehot[ENTRIES*b +: ENTRIES], expect_onehot[ENTRIES*b +: ENTRIES]);
        end
      end
    end
  end

  // a trigger in the command register reaches the parking store three cycles later
  reg [2:0] trigger_age;

  always @(posedge clk) begin
    if (!rst_n) begin
      trigger_age <= 3'd0;
    end else begin
      trigger_age <= {trigger_age[1:0], cmd_valid && cmd_data[63:60] == 4'd1};
    end
  end

  always @(posedge clk) begin
    if (armed && trigger_age[2]) begin
      assert (span_valid && span_bank == 2'd0)
        else $error("trigger missed its parking entry edge");
    end
  end

  // age bound of an entry with words outside a segment, from its first take, or from its parking when it is parked
  // younger than the guard
  localparam int AGE_BOUND = 512 - GUARD + N_PARK / 2;
  reg [4*ENTRIES-1:0] age_valid;
  reg [4*ENTRIES-1:0] age_judged;

  always @(posedge clk) begin
    for (int e = 0; e < 4 * ENTRIES; e++) begin
      logic [23:0] age;
      logic        taken;
      age = write_ptr_flat[24*(e/ENTRIES) +: 24] - next_flat[24*e +: 24];
      taken = take_valid && take_bank == 2'(e / ENTRIES) && take_onehot[e % ENTRIES];
      if (!rst_n || !valid[e]) begin
        age_judged[e] <= 1'b0;
      end else if (taken || (!age_valid[e] && (age[23] || age < GUARD_AGE))) begin
        age_judged[e] <= 1'b1;
      end
      age_valid[e] <= rst_n && valid[e];
      if (armed && age_judged[e] && valid[e] && !busy[e] && !flush[e] && next_flat[24*e +: 24] != end_flat[24*e +: 24]
          && !age[23]) begin
        assert (int'(age) <= AGE_BOUND)
          else $error("entry %0d of bank %0d with words at age %0d, over the bound of %0d", e % ENTRIES, e / ENTRIES,
                      int'(age), AGE_BOUND);
      end
    end
  end

  // parking store and sequencer rules
  always @(posedge clk) begin
    if (armed) begin
      if (span_valid && !span_empty) begin
        assert (~valid[ENTRIES*span_bank +: ENTRIES] != '0)
          else $error("span for bank %0d without a free entry", span_bank);
      end
      if (take_valid) begin
        assert ((valid[ENTRIES*take_bank +: ENTRIES] & ~busy[ENTRIES*take_bank +: ENTRIES] & take_onehot) == take_onehot && $onehot(take_onehot))
          else $error("segment taken on an entry that is free or busy");
      end
      if (wb_valid) begin
        assert ((valid[ENTRIES*wb_bank +: ENTRIES] & busy[ENTRIES*wb_bank +: ENTRIES] & wb_onehot) == wb_onehot && $onehot(wb_onehot))
          else $error("write-back to an entry that is not held by the sequencer");
      end
      assert ((read_request & write_claim) == 4'd0)
        else $error("read issued into a bank that the write path has");
      assert (buffer_used <= 4'd6 && buffer_head < 3'd6 && buffer_tail < 3'd6)
        else $error("output buffer overrun");
      assert (read_credits <= RD_SKID)
        else $error("read credit returned twice");
    end
  end

endmodule

bind dsc_part dsc_part_assert #(
  .ENTRIES (ENTRIES)
) u_assert (
  .clk            (clk_core),
  .rst_n          (reset_n),
  .cmd_valid      (cmd_valid),
  .cmd_data       (cmd_data),
  .span_valid     (span_valid),
  .span_bank      (span_bank),
  .span_empty     (span_empty),
  .valid          (u_park.valid),
  .busy           (u_park.busy),
  .flush          (u_park.flush),
  .next_flat      (u_park.next_flat),
  .end_flat       (u_park.end_flat),
  .write_ptr_flat (write_ptr_flat),
  .grant_valid    (grant_valid),
  .grant_onehot   (grant_onehot),
  .grant_next     (grant_next),
  .take_valid     (take_valid),
  .take_bank      (take_bank),
  .take_onehot    (take_onehot),
  .wb_valid       (wb_valid),
  .wb_bank        (wb_bank),
  .wb_onehot      (wb_onehot),
  .write_claim    (write_claim),
  .read_request   (read_request),
  .buffer_used    (u_out.used),
  .buffer_head    (u_out.head),
  .buffer_tail    (u_out.tail),
  .read_credits   (u_out.credits),
  .room_one       (room_one),
  .words_first    (words_first),
  .favor          (favor),
  .favor_next     (favor_next),
  .favor_open     (favor_open)
);
