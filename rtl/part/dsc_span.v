module dsc_span (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        trig_valid,
  input  wire [11:0] trig_tag,
  input  wire [15:0] trig_dm,
  input  wire [23:0] trig_time,
  input  wire        trig_cont,
  input  wire [23:0] trig_prev_time,
  input  wire [15:0] margin_pre,
  input  wire [15:0] margin_post,
  input  wire        seed_write,
  input  wire [23:0] seed_k0,
  input  wire [23:0] seed_d1,
  input  wire [23:0] seed_d2,
  input  wire [23:0] seed_d3,
  output reg         span_valid,
  output reg  [1:0]  span_bank,
  output reg  [11:0] span_tag,
  output reg  [23:0] span_start,
  output reg  [23:0] span_end,
  output reg         span_cont,
  output reg         span_empty,
  output wire        recur_busy
);

  // bank sequence, bank 0 in the cycle of trig_valid
  reg       seq_busy;
  reg [1:0] seq_bank;
  reg       mult_valid;
  reg [1:0] mult_bank;

  wire [1:0] issue_bank = trig_valid ? 2'd0 : seq_bank;
  wire issue = trig_valid || seq_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      seq_busy <= 1'b0;
      seq_bank <= 2'd0;
      mult_valid <= 1'b0;
      span_valid <= 1'b0;
    end else begin
      if (trig_valid) begin
        seq_busy <= 1'b1;
        seq_bank <= 2'd1;
      end else if (seq_busy) begin
        seq_bank <= seq_bank + 2'd1;
        if (seq_bank == 2'd3) begin
          seq_busy <= 1'b0;
        end
      end
      mult_valid <= issue;
      span_valid <= mult_valid;
    end
  end

  // no hold terms below, each group loads exactly when its clock gate opens
  wire trig_clk;
  wire mult_clk;
  wire out_clk;

  dsc_clock_gate u_gate_trig (
    .clk       (clk),
    .enable    (trig_valid),
    .test_mode (test_mode),
    .gclk      (trig_clk)
  );

  dsc_clock_gate u_gate_mult (
    .clk       (clk),
    .enable    (issue),
    .test_mode (test_mode),
    .gclk      (mult_clk)
  );

  dsc_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (mult_valid),
    .test_mode (test_mode),
    .gclk      (out_clk)
  );

  // octet bounds, swapped only where no trigger straddles
  wire [23:0] kmin;
  wire [23:0] kmax;

  dsc_delay_gen u_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (seed_write),
    .seed_k0   (seed_k0),
    .seed_d1   (seed_d1),
    .seed_d2   (seed_d2),
    .seed_d3   (seed_d3),
    .hold      (trig_valid || (seq_busy && seq_bank != 2'd3)),
    .read_bank (issue_bank),
    .kmin      (kmin),
    .kmax      (kmax),
    .busy      (recur_busy)
  );

  // multipliers
  reg [15:0] dm_hold;

  wire [15:0] dm = trig_valid ? trig_dm : dm_hold;
  wire [23:0] dmin;
  wire [23:0] dmax;

  dsc_mult u_mult_min (
    .clk     (mult_clk),
    .dm      (dm),
    .k       (kmin),
    .product (dmin)
  );

  dsc_mult u_mult_max (
    .clk     (mult_clk),
    .dm      (dm),
    .k       (kmax),
    .product (dmax)
  );

  always @(posedge mult_clk) begin
    mult_bank <= issue_bank;
  end

  // per trigger terms, taken while the products form
  wire [23:0] pre = {8'd0, margin_pre};
  wire [23:0] post = {8'd0, margin_post};
  wire [23:0] margin_total = pre + post + 24'd1;
  wire [23:0] diff = trig_time - trig_prev_time;
  wire        negative = diff[23];

  reg [11:0] tag;
  reg        cont;
  reg        diff_negative;
  reg        diff_zero;
  reg        diff_limit;
  reg [23:0] base_start;
  reg [23:0] base_end;
  reg [23:0] base_prev;
  reg [23:0] gap;
  reg [23:0] width_base;

  // the earlier span is the new one moved back by diff, so only its end (diff >= 0) or its start matters
  always @(posedge trig_clk) begin
    dm_hold <= trig_dm;
    tag <= trig_tag;
    cont <= trig_cont;
    diff_negative <= negative;
    diff_zero <= diff == 24'd0;
    diff_limit <= diff == 24'h800000;
    base_start <= trig_time - pre;
    base_end <= trig_time + post + 24'd1;
    base_prev <= negative ? trig_prev_time - pre : trig_prev_time + post + 24'd1;
    gap <= negative ? 24'd0 - diff - margin_total : margin_total - diff;
    width_base <= margin_total;
  end

  // span and continuation
  wire [23:0] near = diff_negative ? dmin : dmax;
  wire [23:0] far = diff_negative ? dmax : dmin;
  wire [23:0] start = base_start + dmin;
  wire [23:0] stop = base_end + dmax;
  wire [23:0] prev = base_prev + near;

  // taken from the products rather than from start and stop, so the compare is not a second adder behind them
  wire [23:0] reach = gap + near - far;
  wire [23:0] width = width_base + dmax - dmin;

  wire raise = cont && !diff_negative && !reach[23] && reach != 24'd0;
  wire lower = cont && diff_negative && reach[23];
  wire width_empty = width[23] || width == 24'd0;

  reg empty;

  always @(*) begin
    if (raise) begin
      empty = diff_zero;
    end else if (lower) begin
      // -2^23 is its own negation, so the lowered end falls on the start
      empty = diff_limit;
    end else begin
      empty = width_empty;
    end
  end

  always @(posedge out_clk) begin
    span_bank <= mult_bank;
    span_tag <= tag;
    span_cont <= cont;
    span_start <= raise ? prev : start;
    span_end <= lower ? prev : stop;
    span_empty <= empty;
  end

endmodule
