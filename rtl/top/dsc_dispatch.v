module dsc_dispatch (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        word_valid,
  input  wire        decode_valid,
  input  wire        decode_trigger,
  input  wire        decode_config,
  input  wire        decode_status,
  input  wire        decode_unknown,
  input  wire [15:0] decode_dm,
  input  wire [23:0] decode_time,
  input  wire [7:0]  decode_addr,
  input  wire [23:0] decode_value,
  input  wire        any_hit,
  input  wire [1:0]  hit_slot,
  input  wire [11:0] hit_tag,
  input  wire [3:0]  tc_credit,
  input  wire [15:0] park_free,
  input  wire [47:0] tag_oldest,
  output wire        tc_valid,
  output wire [63:0] tc_data,
  output wire        push,
  output wire [11:0] push_tag,
  output wire [2:0]  credit_avail,
  output reg         count_trigger,
  output reg         count_merge,
  output reg         count_reject,
  output reg         count_unknown,
  output reg         status_request
);

  `include "dsc_params.vh"

  localparam integer PARK_PER_BANK = N_PARK / 4;
  localparam [1:0] CMD_START = CMD_SLOTS[1:0];
  localparam [3:0] PARK_START = PARK_PER_BANK[3:0];

  // partition returns, registered on arrival
  reg [3:0]  credit_in;
  reg [15:0] free_in;
  reg [11:0] oldest_in [0:3];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 4'd0;
      free_in <= 16'd0;
      oldest_in[0] <= 12'd0;
      oldest_in[1] <= 12'd0;
      oldest_in[2] <= 12'd0;
      oldest_in[3] <= 12'd0;
    end else begin
      credit_in <= tc_credit;
      free_in <= park_free;
      oldest_in[0] <= tag_oldest[11:0];
      oldest_in[1] <= tag_oldest[23:12];
      oldest_in[2] <= tag_oldest[35:24];
      oldest_in[3] <= tag_oldest[47:36];
    end
  end

  // credits and tags
  reg [1:0]  command_credit [0:3];
  reg [3:0]  park_credit [0:15];
  reg [11:0] next_tag;

  // rejection checks at decode
  reg        park_ok;
  reg        tag_blocked;

  wire [15:0] bank_has_credit;
  wire [3:0]  tag_near_oldest;

  genvar bank;
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
      assign bank_has_credit[bank] = (park_credit[bank] != 4'd0);
    end
  endgenerate

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_tag
      wire [11:0] distance = next_tag - oldest_in[part];
      assign tag_near_oldest[part] = (distance >= 12'd4032);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_ok <= 1'b0;
      tag_blocked <= 1'b0;
    end else if (word_valid) begin
      park_ok <= &bank_has_credit;
      tag_blocked <= |tag_near_oldest;
    end
  end

  // command choice
  wire reject = decode_trigger & (~park_ok | (~any_hit & tag_blocked));
  wire send_trigger = decode_valid & decode_trigger & ~reject;
  wire send = send_trigger | (decode_valid & decode_config);
  wire [11:0] tag = any_hit ? hit_tag : next_tag;

  wire [63:0] trigger_word = {4'h1, tag, decode_dm, any_hit, hit_slot, 5'd0, decode_time};
  wire [63:0] config_word = {4'h2, 4'h0, decode_addr, 24'd0, decode_value};

  // command register
  reg        command_valid;
  reg [63:0] command_data;

  // tag and parking credits are settled a cycle after the command leaves,
  // which the pacing allows because the next trigger is five cycles behind
  reg        sent_trigger;
  reg        sent_new_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      sent_trigger <= 1'b0;
      sent_new_tag <= 1'b0;
      next_tag <= 12'd0;
    end else begin
      command_valid <= send;
      sent_trigger <= send_trigger;
      sent_new_tag <= send_trigger & ~any_hit;
      if (sent_new_tag) begin
        next_tag <= next_tag + 12'd1;
      end
    end
  end

  wire command_clk;

  dsc_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (send),
    .test_mode (test_mode),
    .gclk      (command_clk)
  );

  always @(posedge command_clk) begin
    command_data <= decode_trigger ? trigger_word : config_word;
  end

  assign tc_valid = command_valid;
  assign tc_data = command_data;
  assign push = send_trigger;
  assign push_tag = tag;

  // command credits
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_cmd
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          command_credit[slot] <= CMD_START;
        end else begin
          command_credit[slot] <= command_credit[slot] + {1'b0, credit_in[slot]} - {1'b0, send};
        end
      end
    end
  endgenerate

  // command room for the input
  wire [2:0] room0 = {1'b0, command_credit[0]} + {2'b0, credit_in[0]};
  wire [2:0] room1 = {1'b0, command_credit[1]} + {2'b0, credit_in[1]};
  wire [2:0] room2 = {1'b0, command_credit[2]} + {2'b0, credit_in[2]};
  wire [2:0] room3 = {1'b0, command_credit[3]} + {2'b0, credit_in[3]};
  wire [2:0] room01 = (room0 < room1) ? room0 : room1;
  wire [2:0] room23 = (room2 < room3) ? room2 : room3;

  assign credit_avail = (room01 < room23) ? room01 : room23;

  // parking credits
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_park
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          park_credit[bank] <= PARK_START;
        end else begin
          park_credit[bank] <= park_credit[bank] + {3'd0, free_in[bank]} - {3'd0, sent_trigger};
        end
      end
    end
  endgenerate

  // events for the status counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_trigger <= 1'b0;
      count_merge <= 1'b0;
      count_reject <= 1'b0;
      count_unknown <= 1'b0;
      status_request <= 1'b0;
    end else begin
      count_trigger <= decode_valid & decode_trigger;
      count_merge <= send_trigger & any_hit;
      count_reject <= decode_valid & reject;
      count_unknown <= decode_valid & decode_unknown;
      status_request <= decode_valid & decode_status;
    end
  end

endmodule
