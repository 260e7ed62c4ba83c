module dsc_cmd (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        cmd_valid,
  input  wire [63:0] cmd_data,
  input  wire [1:0]  part_id,
  output reg         credit,
  output reg  [11:0] newest_tag,
  output reg         trig_valid,
  output reg  [11:0] trig_tag,
  output reg  [15:0] trig_dm,
  output reg  [23:0] trig_time,
  output reg         trig_cont,
  output reg  [23:0] trig_prev_time,
  output reg  [15:0] margin_pre,
  output reg  [15:0] margin_post,
  output reg         seed_write,
  output reg  [23:0] seed_k0,
  output reg  [23:0] seed_d1,
  output reg  [23:0] seed_d2,
  output reg  [23:0] seed_d3
);

  `include "dsc_params.vh"

  localparam [3:0] TYPE_TRIGGER = 4'd1;
  localparam [3:0] TYPE_CONFIG = 4'd2;
  localparam [7:0] ADDR_MARGIN_PRE = 8'h00;
  localparam [7:0] ADDR_MARGIN_POST = 8'h01;
  localparam [3:0] ADDR_SEED_GROUP = 4'h1;
  localparam [1:0] FULL = CMD_SLOTS[1:0];

  // command queue, slot 0 at the head
  wire [63:0] slot [0:CMD_SLOTS-1];
  reg [1:0]  count;
  reg [1:0]  pace;

  wire queue_empty = count == 2'd0;
  wire [63:0] head = queue_empty ? cmd_data : slot[0];
  wire head_present = !queue_empty || cmd_valid;
  wire head_trigger = head[63:60] == TYPE_TRIGGER;
  wire head_config = head[63:60] == TYPE_CONFIG;

  // head fields
  wire [11:0] tag = head[59:48];
  wire [15:0] dm = head[47:32];
  wire        cont = head[31];
  wire [1:0]  history_slot = head[30:29];
  wire [23:0] value = head[23:0];
  wire [7:0]  address = head[55:48];

  wire seed_hit = head_config && address[7:4] == ADDR_SEED_GROUP && address[3:2] == part_id;
  wire [1:0] seed_index = address[1:0];

  // a trigger waits until the span unit has taken all four banks of the last one
  wire take = head_present && (!head_trigger || pace == 2'd0);
  wire take_slot = take && !queue_empty;
  wire enqueue = cmd_valid && !(take && queue_empty) && (count != FULL || take_slot);
  wire [1:0] fill = count - {1'b0, take_slot};

  genvar g;

  generate
    for (g = 0; g < CMD_SLOTS; g = g + 1) begin : g_slot
      localparam [1:0] INDEX = g;

      reg [63:0] word;
      wire [63:0] word_next;
      wire slot_clk;

      if (g == CMD_SLOTS - 1) begin : g_last
        assign word_next = cmd_data;
      end else begin : g_inner
        assign word_next = take_slot && fill != INDEX ? slot[g + 1] : cmd_data;
      end

      dsc_clock_gate u_gate (
        .clk       (clk),
        .enable    (take_slot || (enqueue && fill == INDEX)),
        .test_mode (test_mode),
        .gclk      (slot_clk)
      );

      always @(posedge slot_clk) begin
        word <= word_next;
      end

      assign slot[g] = word;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      pace <= 2'd0;
      credit <= 1'b0;
      trig_valid <= 1'b0;
      seed_write <= 1'b0;
    end else begin
      count <= fill + {1'b0, enqueue};
      if (take && head_trigger) begin
        pace <= 2'd3;
      end else if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
      credit <= take;
      trig_valid <= take && head_trigger;
      seed_write <= take && seed_hit;
    end
  end

  // no hold terms below, each group loads exactly when its clock gate opens
  wire trig_clk;
  wire config_clk;

  dsc_clock_gate u_gate_trig (
    .clk       (clk),
    .enable    ((take && head_trigger) || !rst_n),
    .test_mode (test_mode),
    .gclk      (trig_clk)
  );

  dsc_clock_gate u_gate_config (
    .clk       (clk),
    .enable    ((take && head_config) || !rst_n),
    .test_mode (test_mode),
    .gclk      (config_clk)
  );

  // arrival times of the last four triggers, slot 0 the latest
  reg [23:0] history [0:3];

  integer i;

  always @(posedge trig_clk) begin
    trig_tag <= tag;
    trig_dm <= dm;
    trig_time <= value;
    trig_cont <= cont;
    trig_prev_time <= history[history_slot];
  end

  always @(posedge trig_clk) begin
    if (!rst_n) begin
      for (i = 0; i < 4; i = i + 1) begin
        history[i] <= 24'd0;
      end
    end else begin
      history[0] <= value;
      for (i = 1; i < 4; i = i + 1) begin
        history[i] <= history[i - 1];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      newest_tag <= 12'hfff;
    end else if (take && head_trigger && !cont) begin
      newest_tag <= tag;
    end
  end

  always @(posedge config_clk) begin
    if (!rst_n) begin
      margin_pre <= 16'd16;
      margin_post <= 16'd16;
      seed_k0 <= 24'd0;
      seed_d1 <= 24'd0;
      seed_d2 <= 24'd0;
      seed_d3 <= 24'd0;
    end else begin
      if (address == ADDR_MARGIN_PRE) begin
        margin_pre <= value[15:0];
      end
      if (address == ADDR_MARGIN_POST) begin
        margin_post <= value[15:0];
      end
      if (seed_hit && seed_index == 2'd0) begin
        seed_k0 <= value;
      end
      if (seed_hit && seed_index == 2'd1) begin
        seed_d1 <= value;
      end
      if (seed_hit && seed_index == 2'd2) begin
        seed_d2 <= value;
      end
      if (seed_hit && seed_index == 2'd3) begin
        seed_d3 <= value;
      end
    end
  end

endmodule
