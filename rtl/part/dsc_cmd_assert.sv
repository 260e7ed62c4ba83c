module dsc_cmd_assert (
  input wire        clk,
  input wire        rst_n,
  input wire        cmd_valid,
  input wire [3:0]  cmd_kind,
  input wire [1:0]  queue_count,
  input wire        trig_valid,
  input wire        seq_busy,
  input wire        seed_write,
  input wire        recur_busy,
  input wire        span_valid,
  input wire [1:0]  span_bank
);

  `include "dsc_params.vh"

  // input register to bank 0 in three edges, so the entry is written on the fourth
  reg [5:0] trigger_age;

  always @(posedge clk) begin
    if (!rst_n) begin
      trigger_age <= 6'd0;
    end else begin
      trigger_age <= {trigger_age[4:0], cmd_valid && cmd_kind == 4'h1};
    end
  end

  genvar b;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      localparam [1:0] BANK = b;

      trigger_latency: assert property (@(posedge clk) disable iff (!rst_n)
        trigger_age[b + 2] |-> (span_valid && span_bank == BANK));
    end
  endgenerate

  // the top holds a credit for every command it sends
  queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    cmd_valid |-> queue_count < CMD_SLOTS[1:0]);

  trigger_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    trig_valid |-> !seq_busy);

  // the bounds are swapped before the top lets the next trigger through
  reg [5:0] since_seed;

  always @(posedge clk) begin
    if (!rst_n || seed_write) begin
      since_seed <= 6'd0;
    end else if (since_seed != 6'h3f) begin
      since_seed <= since_seed + 6'd1;
    end
  end

  recurrence_window: assert property (@(posedge clk) disable iff (!rst_n)
    recur_busy |-> since_seed < RECUR_CYCLES[5:0] - 6'd4);

endmodule

bind dsc_part dsc_cmd_assert u_cmd_assert (
  .clk         (clk_core),
  .rst_n       (reset_n),
  .cmd_valid   (cmd_valid),
  .cmd_kind    (cmd_data[63:60]),
  .queue_count (u_cmd.count),
  .trig_valid  (u_cmd.trig_valid),
  .seq_busy    (u_span.seq_busy),
  .seed_write  (u_cmd.seed_write),
  .recur_busy  (u_span.recur_busy),
  .span_valid  (u_span.span_valid),
  .span_bank   (u_span.span_bank)
);
