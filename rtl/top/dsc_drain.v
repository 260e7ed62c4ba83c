module dsc_drain (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire [3:0]   rd_valid,
  input  wire [255:0] rd_data,
  input  wire [3:0]   rd_last,
  output wire [3:0]   rd_ready,
  input  wire         status_valid,
  input  wire [63:0]  status_data,
  input  wire         status_last,
  output wire         status_pop,
  input  wire         linked,
  input  wire         space,
  input  wire         packet_space,
  output wire         write,
  output wire [63:0]  write_data,
  output wire         write_last,
  output reg          count_overrun,
  output reg          count_lost,
  output reg  [15:0]  lost_words
);

  // skid buffers, one per partition stream
  wire [3:0]  head_valid;
  wire [3:0]  head_last;
  wire [63:0] head_data [0:3];
  wire [3:0]  pop;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_part
      dsc_read_skid u_skid (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rd_valid   (rd_valid[part]),
        .rd_data    (rd_data[64*part +: 64]),
        .rd_last    (rd_last[part]),
        .rd_ready   (rd_ready[part]),
        .pop        (pop[part]),
        .head_valid (head_valid[part]),
        .head_data  (head_data[part]),
        .head_last  (head_last[part])
      );
    end
  endgenerate

  // sources, status packet last
  wire [4:0] source_valid = {status_valid, head_valid};
  wire [4:0] source_last = {status_last, head_last};

  reg  [2:0]  current;
  reg         active;
  reg         started;
  reg         discarding;
  reg  [6:0]  open_count;
  reg  [63:0] word_data;

  always @(*) begin
    case (current)
      3'd0: word_data = head_data[0];
      3'd1: word_data = head_data[1];
      3'd2: word_data = head_data[2];
      3'd3: word_data = head_data[3];
      default: word_data = status_data;
    endcase
  end

  wire word_valid = source_valid[current];
  wire word_last = source_last[current];

  // an open packet whose link side went away is read to its end and dropped
  wire drop = discarding | (started & ~linked);
  wire can_write = linked & space & (~word_last | packet_space);
  wire take = active & word_valid & (drop | can_write);
  wire take_write = take & ~drop;
  wire finish = take & word_last;

  assign pop[0] = take & (current == 3'd0);
  assign pop[1] = take & (current == 3'd1);
  assign pop[2] = take & (current == 3'd2);
  assign pop[3] = take & (current == 3'd3);
  assign status_pop = take & (current == 3'd4);

  // round robin at packet boundaries
  // both picks are ready before the packet end is known, which only selects one
  wire [4:0] current_bit = 5'b00001 << current;
  wire [4:0] others = source_valid & ~current_bit;
  wire [4:0] higher = {current < 3'd4, current < 3'd3, current < 3'd2, current < 3'd1, 1'b0};
  wire [4:0] any_upper = source_valid & higher;
  wire [4:0] other_upper = others & higher;
  wire [4:0] any_pool = (|any_upper) ? any_upper : source_valid;
  wire [4:0] other_pool = (|other_upper) ? other_upper : others;

  reg [2:0] any_pick;
  reg [2:0] other_pick;

  integer source;

  always @(*) begin
    any_pick = 3'd0;
    other_pick = 3'd0;
    for (source = 4; source >= 0; source = source - 1) begin
      if (any_pool[source]) begin
        any_pick = source[2:0];
      end
      if (other_pool[source]) begin
        other_pick = source[2:0];
      end
    end
  end

  wire [2:0] pick = finish ? other_pick : any_pick;
  wire       pick_valid = finish ? (|others) : (|source_valid);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 3'd0;
      active <= 1'b0;
      started <= 1'b0;
      discarding <= 1'b0;
      open_count <= 7'd0;
    end else begin
      if (~active | finish) begin
        active <= linked & pick_valid;
        if (pick_valid) begin
          current <= pick;
        end
      end
      if (take) begin
        started <= ~word_last;
      end
      if (finish) begin
        discarding <= 1'b0;
      end else if (started & ~linked) begin
        discarding <= 1'b1;
      end
      if (take_write) begin
        open_count <= started ? open_count + 7'd1 : 7'd1;
      end
    end
  end

  assign write = take_write;
  assign write_data = word_data;
  assign write_last = word_last;

  // overruns and lost words
  // every word of a dropped window packet counts as lost, written or not
  wire window = (current != 3'd4);
  wire header = take_write & ~started & window;
  wire enter = started & ~linked & ~discarding & window;
  wire dropped = take & drop & window;
  wire [6:0] dropped_before = enter ? open_count : 7'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_overrun <= 1'b0;
      count_lost <= 1'b0;
      lost_words <= 16'd0;
    end else begin
      count_overrun <= header & word_data[41];
      count_lost <= (header & word_data[40]) | enter | dropped;
      lost_words <= header ? word_data[39:24] : {9'd0, dropped_before} + {15'd0, dropped};
    end
  end

endmodule
