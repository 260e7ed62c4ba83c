module dsc_merge (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        word_valid,
  input  wire [43:0] word_data,
  input  wire [23:0] block_time,
  input  wire        push,
  input  wire [11:0] push_tag,
  output wire        decode_valid,
  output wire        decode_trigger,
  output wire        decode_config,
  output wire        decode_status,
  output wire        decode_unknown,
  output wire [15:0] decode_dm,
  output wire [23:0] decode_time,
  output wire [7:0]  decode_addr,
  output wire [23:0] decode_value,
  output wire        any_hit,
  output wire [1:0]  hit_slot,
  output wire [11:0] hit_tag,
  output wire [23:0] epoch_base
);

  // word decode
  wire [3:0]  kind = word_data[43:40];
  wire [15:0] dm = word_data[39:24];
  wire [7:0]  addr = word_data[35:28];
  wire [23:0] arrival = word_data[23:0];

  wire is_trigger = (kind == 4'h1);
  wire is_config = (kind == 4'h2);
  wire is_sync = (kind == 4'h3);
  wire is_status = (kind == 4'h4);
  wire is_unknown = ~(is_trigger | is_config | is_sync | is_status);

  wire margin_write = word_valid & is_config & (addr[7:1] == 7'd0);
  wire seed_write = word_valid & is_config & (addr[7:4] == 4'h1);

  // margins and epoch base
  reg [15:0] margin_pre;
  reg [15:0] margin_post;
  reg [17:0] span;
  reg [23:0] base;

  wire [16:0] margin_sum = {1'b0, margin_pre} + {1'b0, margin_post};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      margin_pre <= 16'd16;
      margin_post <= 16'd16;
      span <= 18'd64;
      base <= 24'd0;
    end else begin
      if (margin_write & ~addr[0]) begin
        margin_pre <= word_data[15:0];
      end
      if (margin_write & addr[0]) begin
        margin_post <= word_data[15:0];
      end
      span <= {margin_sum, 1'b0};
      if (word_valid & is_sync) begin
        base <= block_time;
      end
    end
  end

  // history of the last four dispatched triggers
  // each slot keeps its arrival less the margin sum, which a margin write can
  // not change under it because every margin or seed write clears the history
  reg [3:0]  history_valid;
  reg [15:0] history_dm [0:3];
  reg [23:0] history_low [0:3];
  reg [11:0] history_tag [0:3];
  reg [3:0]  history_latest;
  reg [3:0]  history_earliest;

  wire [23:0] push_low = decode_time - {7'd0, margin_sum};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 4'd0;
    end else if (margin_write | seed_write) begin
      history_valid <= 4'd0;
    end else if (push) begin
      history_valid <= {history_valid[2:0], 1'b1};
    end
  end

  wire history_clk;

  dsc_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (push),
    .test_mode (test_mode),
    .gclk      (history_clk)
  );

  always @(posedge history_clk) begin
    history_dm[0] <= decode_dm;
    history_low[0] <= push_low;
    history_tag[0] <= push_tag;
    history_dm[1] <= history_dm[0];
    history_low[1] <= history_low[0];
    history_tag[1] <= history_tag[0];
    history_dm[2] <= history_dm[1];
    history_low[2] <= history_low[1];
    history_tag[2] <= history_tag[1];
    history_dm[3] <= history_dm[2];
    history_low[3] <= history_low[2];
    history_tag[3] <= history_tag[2];
  end

  // span compare
  // a slot is continued only at the end of its chain that the new arrival lies beyond
  wire [3:0]  hit;
  wire [3:0]  above;
  wire [23:0] same_time = {7'd0, span[17:1]};

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      wire [23:0] offset = arrival + base - history_low[slot];
      wire        near = history_valid[slot] & is_trigger & (history_dm[slot] == dm) & (offset <= {6'd0, span});
      wire        chain_end = above[slot] ? history_latest[slot] : history_earliest[slot];
      assign above[slot] = (offset >= same_time);
      assign hit[slot] = near & chain_end;
    end
  endgenerate

  // decode register
  reg        held_valid;
  reg        held_trigger;
  reg        held_config;
  reg        held_status;
  reg        held_unknown;
  reg [15:0] held_dm;
  reg [23:0] held_time;
  reg [7:0]  held_addr;
  reg [23:0] held_value;
  reg [3:0]  held_hit;
  reg [3:0]  held_above;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= word_valid;
    end
  end

  wire held_clk;

  dsc_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (word_valid),
    .test_mode (test_mode),
    .gclk      (held_clk)
  );

  always @(posedge held_clk) begin
    held_trigger <= is_trigger;
    held_config <= is_config;
    held_status <= is_status;
    held_unknown <= is_unknown;
    held_dm <= dm;
    held_time <= arrival + base;
    held_addr <= addr;
    held_value <= word_data[23:0];
    held_hit <= hit;
    held_above <= above;
  end

  assign decode_valid = held_valid;
  assign decode_trigger = held_trigger;
  assign decode_config = held_config;
  assign decode_status = held_status;
  assign decode_unknown = held_unknown;
  assign decode_dm = held_dm;
  assign decode_time = held_time;
  assign decode_addr = held_addr;
  assign decode_value = held_value;
  assign epoch_base = base;

  // most recent slot wins
  assign any_hit = |held_hit;
  assign hit_slot = held_hit[0] ? 2'd0 :
                    held_hit[1] ? 2'd1 :
                    held_hit[2] ? 2'd2 :
                                  2'd3;
  assign hit_tag = history_tag[hit_slot];

  // chain end flags
  // the continued entry moves down a slot on the same push, so its flag is cleared on the way
  wire       hit_above = held_above[hit_slot];
  wire [3:0] continued = {4{any_hit}} & (4'd1 << hit_slot);
  wire [3:0] keep_latest = history_latest & ~(continued & {4{hit_above}});
  wire [3:0] keep_earliest = history_earliest & ~(continued & {4{~hit_above}});

  always @(posedge history_clk) begin
    history_latest <= {keep_latest[2:0], ~any_hit | hit_above};
    history_earliest <= {keep_earliest[2:0], ~any_hit | ~hit_above};
  end

endmodule
