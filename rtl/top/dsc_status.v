module dsc_status (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        count_trigger,
  input  wire        count_merge,
  input  wire        count_reject,
  input  wire        count_unknown,
  input  wire        count_overrun,
  input  wire        count_lost,
  input  wire [15:0] lost_words,
  input  wire        request,
  input  wire [23:0] epoch_base,
  input  wire        pop,
  output wire        word_valid,
  output wire [63:0] word_data,
  output wire        word_last,
  output wire        room
);

  // counters since the core reset
  reg [31:0] triggers;
  reg [31:0] merges;
  reg [31:0] rejects;
  reg [31:0] unknown;
  reg [31:0] overruns;
  reg [31:0] lost;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggers <= 32'd0;
      merges <= 32'd0;
      rejects <= 32'd0;
      unknown <= 32'd0;
      overruns <= 32'd0;
      lost <= 32'd0;
    end else begin
      if (count_trigger) begin
        triggers <= triggers + 32'd1;
      end
      if (count_merge) begin
        merges <= merges + 32'd1;
      end
      if (count_reject) begin
        rejects <= rejects + 32'd1;
      end
      if (count_unknown) begin
        unknown <= unknown + 32'd1;
      end
      if (count_overrun) begin
        overruns <= overruns + 32'd1;
      end
      if (count_lost) begin
        lost <= lost + {16'd0, lost_words};
      end
    end
  end

  // pending requests
  reg [3:0] pending;
  reg [1:0] index;

  wire finish = pop & (index == 2'd3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      index <= 2'd0;
    end else begin
      pending <= pending + {3'd0, request} - {3'd0, finish};
      if (pop) begin
        index <= index + 2'd1;
      end
    end
  end

  // packet words
  reg [63:0] word;

  always @(*) begin
    case (index)
      2'd0: word = {4'h2, 36'd0, epoch_base};
      2'd1: word = {triggers, merges};
      2'd2: word = {rejects, unknown};
      default: word = {overruns, lost};
    endcase
  end

  assign word_valid = (pending != 4'd0);
  assign word_data = word;
  assign word_last = (index == 2'd3);

  // leaves space for requests still between the pins and this counter
  assign room = (pending < 4'd12);

endmodule
