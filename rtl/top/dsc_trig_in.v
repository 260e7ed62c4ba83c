module dsc_trig_in (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire [63:0] trig_data,
  input  wire        trig_valid,
  output wire        trig_ready,
  input  wire [2:0]  credit_avail,
  input  wire        decode_valid,
  input  wire        status_room,
  output wire        word_valid,
  output wire [43:0] word_data
);

  `include "dsc_params.vh"

  localparam [4:0] TRIGGER_GAP = 5'd4;
  localparam [4:0] SEED_GAP = RECUR_CYCLES[4:0] + 5'd1;

  reg        ready;
  reg [4:0]  pace;
  reg        held_valid;
  reg [43:0] held_data;

  wire accept = trig_valid & ready;

  // type decode at the pins
  wire pin_trigger = (trig_data[63:60] == 4'h1);
  wire pin_seed = (trig_data[63:60] == 4'h2) & (trig_data[55:52] == 4'h1);

  // pacing
  wire [4:0] pace_down = (pace != 5'd0) ? pace - 5'd1 : 5'd0;
  wire       pace_done = (pace_down == 5'd0);

  // a word may only be taken when every word ahead of it and the next one
  // will find a command credit, so nothing behind this register ever stalls
  wire [2:0] words_ahead = {2'b0, held_valid} + {2'b0, decode_valid};
  wire       room_idle = (words_ahead + 3'd1) <= credit_avail;
  wire       room_taken = (words_ahead + 3'd2) <= credit_avail;

  // only the accept and the pin decode arrive late, so they pick between
  // two results made ready from registers
  wire ready_idle = pace_done & room_idle & status_room;
  wire ready_taken = pace_done & room_taken & status_room & ~pin_trigger & ~pin_seed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      pace <= 5'd0;
      held_valid <= 1'b0;
    end else begin
      ready <= accept ? ready_taken : ready_idle;
      if (accept & pin_trigger) begin
        pace <= TRIGGER_GAP;
      end else if (accept & pin_seed) begin
        pace <= SEED_GAP;
      end else begin
        pace <= pace_down;
      end
      held_valid <= accept;
    end
  end

  // north input register, reserved bits 43:24 are not kept
  wire held_clk;

  dsc_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gclk      (held_clk)
  );

  always @(posedge held_clk) begin
    held_data <= {trig_data[63:44], trig_data[23:0]};
  end

  assign trig_ready = ready;
  assign word_valid = held_valid;
  assign word_data = held_data;

endmodule
