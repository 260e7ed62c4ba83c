module dsc_bank_grant #(
  parameter integer ENTRIES = 8
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire [23:0]             write_ptr,
  input  wire [8:0]              limit,
  input  wire                    room,
  input  wire                    words_first,
  input  wire [ENTRIES-1:0]      favor,
  input  wire [23:0]             favor_next,
  input  wire                    favor_open,
  input  wire [ENTRIES-1:0]      valid,
  input  wire [ENTRIES-1:0]      busy,
  input  wire [ENTRIES-1:0]      flush,
  input  wire [24*ENTRIES-1:0]   next_flat,
  input  wire [ENTRIES*(ENTRIES-1)/2-1:0] order,
  output reg                     grant_valid,
  output reg                     grant_flush,
  output reg                     grant_over,
  output reg  [ENTRIES-1:0]      grant_onehot,
  output reg  [23:0]             grant_next
);

  wire [ENTRIES-1:0] candidate;
  wire [ENTRIES-1:0] waiting;
  wire [ENTRIES-1:0] overrun;
  wire [ENTRIES-1:0] urgent;
  wire [ENTRIES-1:0] favored;
  wire [ENTRIES-1:0] older;
  wire [ENTRIES-1:0] winner;
  wire               any_waiting;
  wire               any_overrun;
  wire               any_urgent;
  wire               by_age;
  wire               by_favor;
  reg  [23:0]        winner_next;
  wire [23:0]        safe;
  integer            k;

  // class of the grant
  // an overrun entry is always the oldest of its bank, so the age winner is overrun whenever any entry is
  assign any_waiting = |waiting;
  assign any_overrun = |overrun;
  assign any_urgent = |urgent;
  assign by_age = ~any_urgent | any_overrun | (words_first & any_waiting);

  // a window passed over after its segment end ranks by its next step before its skips, ahead of every entry with
  // words of that step or later. While a segment can start it also goes ahead of done entries, since a start is no
  // closing. While none can, done entries keep their class, so that they close in bank order, and overrun entries
  // go first, so that their skips go on.
  assign favored = waiting & favor;
  assign by_favor = (by_age | favor_open) & (|favored) & ~|(waiting & ~favor & older) & (~any_overrun | favor_open);

  // oldest step of the bank that is neither overwritten nor at the guard
  assign safe = write_ptr - {15'd0, limit};

  // every entry against the write pointer, ready once its next step is written
  genvar i;
  genvar j;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      localparam [ENTRIES-1:0] BELOW = {ENTRIES{1'b1}} >> (ENTRIES - i);
      wire [23:0]        ahead;
      wire [23:0]        behind;
      wire               ready;
      wire [ENTRIES-1:0] beats;

      assign ahead = next_flat[24*i +: 24] - write_ptr;
      assign ready = ahead[23];

      assign behind = next_flat[24*i +: 24] - safe;

      wire [23:0] earlier;
      assign earlier = next_flat[24*i +: 24] - favor_next;
      assign older[i] = earlier[23];

      assign waiting[i] = valid[i] & ~busy[i] & ~flush[i] & ready;
      assign overrun[i] = waiting[i] & behind[23];

      // a finished window waits out a full output buffer, so that it does not hold off the overrun skips
      assign urgent[i] = valid[i] & ~busy[i] & flush[i] & room;
      assign candidate[i] = waiting[i] | urgent[i];

      // order holds, for i < j, whether entry i is at least as old as entry j
      for (j = 0; j < ENTRIES; j = j + 1) begin : g_pair
        if (j < i) begin : g_lower
          assign beats[j] = ~waiting[j] | ~order[j*ENTRIES - j*(j+1)/2 + i - j - 1];
        end else if (j > i) begin : g_upper
          assign beats[j] = ~waiting[j] | order[i*ENTRIES - i*(i+1)/2 + j - i - 1];
        end else begin : g_self
          assign beats[j] = 1'b1;
        end
      end

      assign winner[i] = by_favor ? favored[i] : by_age ? (waiting[i] & (&beats)) : (urgent[i] & ~|(urgent & BELOW));
    end
  endgenerate

  always @(*) begin
    winner_next = 24'd0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      winner_next = winner_next | ({24{winner[k]}} & next_flat[24*k +: 24]);
    end
  end

  // grant register
  always @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= |candidate;
    end
  end

  always @(posedge clk) begin
    grant_flush <= ~by_age & ~by_favor;
    grant_over <= any_overrun;
    grant_onehot <= winner;
    grant_next <= winner_next;
  end

endmodule
