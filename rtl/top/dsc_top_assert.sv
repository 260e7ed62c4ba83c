module dsc_top_assert (
  input wire        clk_core,
  input wire        clk_link,
  input wire        rst_core_n,
  input wire        rst_link_n,
  input wire        core_rst_n,
  input wire        link_rst_n,
  input wire        trig_valid,
  input wire        trig_ready,
  input wire [3:0]  trig_kind,
  input wire [3:0]  trig_page,
  input wire        tc_valid,
  input wire [3:0]  tc_kind,
  input wire        count_reject,
  input wire        send,
  input wire [7:0]  command_credit,
  input wire [3:0]  rd_valid,
  input wire [3:0]  skid_pop,
  input wire [15:0] skid_count,
  input wire        stage_write,
  input wire        linked,
  input wire        link_ready_core,
  input wire [9:0]  stage_used,
  input wire        link_flush,
  input wire [2:0]  link_credits,
  input wire        link_issue_valid,
  input wire        link_access_valid,
  input wire        link_capture_valid,
  input wire [2:0]  link_count,
  input wire        link_pop_return
);

  `include "dsc_params.vh"

  // the pins take part too, because before the first clock edge a simulation
  // from a random state has not yet cleared the synchronizers
  wire core_on = rst_core_n & core_rst_n;
  wire link_on = rst_link_n & link_rst_n;

  wire accept = trig_valid & trig_ready;
  wire accept_trigger = accept & (trig_kind == 4'h1);
  wire accept_seed = accept & (trig_kind == 4'h2) & (trig_page == 4'h1);

  // accept to command register in two edges, the top's share of the 11
  reg [2:0] accepted;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accepted <= 3'd0;
    end else begin
      accepted <= {accepted[1:0], accept_trigger};
    end
  end

  trigger_latency: assert property (@(posedge clk_core) disable iff (!core_on)
    accepted[2] |-> ((tc_valid & (tc_kind == 4'h1)) | count_reject));

  // pacing at the pins
  reg [5:0] low_left;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      low_left <= 6'd0;
    end else if (accept_trigger) begin
      low_left <= 6'd4;
    end else if (accept_seed) begin
      low_left <= RECUR_CYCLES[5:0] + 6'd1;
    end else if (low_left != 6'd0) begin
      low_left <= low_left - 6'd1;
    end
  end

  trigger_pace: assert property (@(posedge clk_core) disable iff (!core_on)
    (low_left != 6'd0) |-> !trig_ready);

  // a command goes out only when all four partitions hold a credit
  credit_at_send: assert property (@(posedge clk_core) disable iff (!core_on)
    send |-> ((command_credit[1:0] != 2'd0) & (command_credit[3:2] != 2'd0) & (command_credit[5:4] != 2'd0) & (command_credit[7:6] != 2'd0)));

  // no read word arrives for a full skid buffer
  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_skid
      skid_room: assert property (@(posedge clk_core) disable iff (!core_on)
        rd_valid[part] |-> ((skid_count[4*part +: 4] < RD_SKID[3:0]) | skid_pop[part]));
    end
  endgenerate

  // staging FIFO never holds more than its 512 words
  // checked two cycles late, because a link reset clears the read pointer a
  // cycle or two before the core side sees it and stops writing
  reg [1:0] write_seen;
  reg [9:0] used_seen [0:1];
  reg [1:0] ready_seen;

  always @(posedge clk_core) begin
    write_seen <= {write_seen[0], linked & stage_write};
    used_seen[0] <= stage_used;
    used_seen[1] <= used_seen[0];
    ready_seen <= {ready_seen[0], link_ready_core};
  end

  stage_room: assert property (@(posedge clk_core) disable iff (!core_on)
    (write_seen[1] & ready_seen[1] & ready_seen[0] & link_ready_core) |-> (used_seen[1] < 10'd512));

  // link side read credits are conserved
  wire [3:0] link_total = {1'b0, link_credits} + {3'd0, link_issue_valid} + {3'd0, link_access_valid}
                        + {3'd0, link_capture_valid} + {1'b0, link_count} + {3'd0, link_pop_return};

  link_credit: assert property (@(posedge clk_link) disable iff (!link_on)
    !link_flush |-> (link_total == 4'd6));

endmodule

bind dsc_top dsc_top_assert u_assert (
  .clk_core           (clk_core),
  .clk_link           (clk_link),
  .rst_core_n         (rst_core_n),
  .rst_link_n         (rst_link_n),
  .core_rst_n         (core_rst_n),
  .link_rst_n         (link_rst_n),
  .trig_valid         (trig_valid),
  .trig_ready         (trig_ready),
  .trig_kind          (trig_data[63:60]),
  .trig_page          (trig_data[55:52]),
  .tc_valid           (tc_valid),
  .tc_kind            (tc_data[63:60]),
  .count_reject       (count_reject),
  .send               (u_dispatch.send),
  .command_credit     ({u_dispatch.command_credit[3], u_dispatch.command_credit[2], u_dispatch.command_credit[1], u_dispatch.command_credit[0]}),
  .rd_valid           (rd_valid),
  .skid_pop           (u_drain.pop),
  .skid_count         ({u_drain.g_part[3].u_skid.count, u_drain.g_part[2].u_skid.count, u_drain.g_part[1].u_skid.count, u_drain.g_part[0].u_skid.count}),
  .stage_write        (write),
  .linked             (linked),
  .link_ready_core    (u_stage.link_ready_core),
  .stage_used         (u_stage.u_write.used),
  .link_flush         (flush),
  .link_credits       (u_stage.u_read.credits),
  .link_issue_valid   (u_stage.u_read.issue_valid),
  .link_access_valid  (u_stage.u_read.access_valid),
  .link_capture_valid (u_stage.u_read.capture_valid),
  .link_count         (u_stage.u_read.count),
  .link_pop_return    (u_stage.u_read.pop_return)
);
