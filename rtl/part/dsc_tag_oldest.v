module dsc_tag_oldest #(
  parameter integer TOTAL = 32
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire [TOTAL-1:0]    valid,
  input  wire [12*TOTAL-1:0] tag_flat,
  input  wire [11:0]         newest_tag,
  output reg  [11:0]         tag_oldest
);

  localparam [5:0] LAST_INDEX = TOTAL[5:0] - 6'd1;

  reg  [5:0]  index;
  reg         seen_valid;
  reg  [11:0] seen_tag;
  reg         seen_first;
  reg         seen_last;
  reg  [11:0] base;
  reg         found;
  reg  [11:0] best_tag;
  reg  [11:0] best_distance;
  wire [11:0] sweep_base;
  wire [11:0] raw_distance;
  wire [11:0] distance;
  wire        carry_on;
  wire        take;
  wire        next_found;
  wire [11:0] next_tag;
  reg         index_valid;
  reg  [11:0] index_tag;
  integer     k;

  always @(*) begin
    index_valid = 1'b0;
    index_tag = 12'd0;
    for (k = 0; k < TOTAL; k = k + 1) begin
      if (index == k[5:0]) begin
        index_valid = valid[k];
        index_tag = tag_flat[12*k +: 12];
      end
    end
  end

  // one entry a cycle, so the result trails a change by up to two sweeps
  always @(posedge clk) begin
    if (!rst_n) begin
      index <= 6'd0;
      seen_valid <= 1'b0;
      seen_first <= 1'b0;
      seen_last <= 1'b0;
    end else begin
      index <= (index == LAST_INDEX) ? 6'd0 : index + 6'd1;
      seen_valid <= index_valid;
      seen_first <= (index == 6'd0);
      seen_last <= (index == LAST_INDEX);
    end
  end

  always @(posedge clk) begin
    seen_tag <= index_tag;
  end

  // distances behind newest, taken against the value of newest at the start of the sweep
  assign sweep_base = seen_first ? newest_tag : base;
  assign raw_distance = sweep_base - seen_tag;

  // a tag issued after the sweep began lies just ahead of the base and counts as newest
  assign distance = (&raw_distance[11:5]) ? 12'd0 : raw_distance;

  assign carry_on = found & ~seen_first;
  assign take = seen_valid & (~carry_on | (distance > best_distance));
  assign next_found = take | carry_on;
  assign next_tag = take ? seen_tag : best_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      base <= 12'hfff;
      tag_oldest <= 12'd0;
    end else begin
      found <= next_found;
      base <= sweep_base;
      if (seen_last) begin
        tag_oldest <= next_found ? next_tag : sweep_base + 12'd1;
      end
    end
  end

  always @(posedge clk) begin
    best_tag <= next_tag;
    if (take) begin
      best_distance <= distance;
    end
  end

endmodule
