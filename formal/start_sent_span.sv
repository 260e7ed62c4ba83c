module start_sent_span (
  input  wire        clk,
  input  wire        rst_n,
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
  input  wire [23:0] seed_d3
);

  wire        span_valid;
  wire [1:0]  span_bank;
  wire [11:0] span_tag;
  wire [23:0] span_start;
  wire [23:0] span_end;
  wire        span_cont;
  wire        span_empty;
  wire        recur_busy;

  dsc_span u_span (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .trig_valid     (trig_valid),
    .trig_tag       (trig_tag),
    .trig_dm        (trig_dm),
    .trig_time      (trig_time),
    .trig_cont      (trig_cont),
    .trig_prev_time (trig_prev_time),
    .margin_pre     (margin_pre),
    .margin_post    (margin_post),
    .seed_write     (seed_write),
    .seed_k0        (seed_k0),
    .seed_d1        (seed_d1),
    .seed_d2        (seed_d2),
    .seed_d3        (seed_d3),
    .span_valid     (span_valid),
    .span_bank      (span_bank),
    .span_tag       (span_tag),
    .span_start     (span_start),
    .span_end       (span_end),
    .span_cont      (span_cont),
    .span_empty     (span_empty),
    .recur_busy     (recur_busy)
  );

  // checks begin with the first reset, after which rst_n is free
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the registered terms of a trigger, which are loaded together
  wire [23:0] base_diff = u_span.diff_negative ? u_span.base_start - u_span.base_prev
                                               : u_span.base_end - u_span.base_prev;
  wire [23:0] span_left = span_end - span_start;

  always @(*) begin
    if (reset_seen) begin
      if (u_span.seq_busy || u_span.mult_valid) begin
        assert (u_span.base_end - u_span.base_start == u_span.width_base);
        assert (base_diff[23] == u_span.diff_negative);
        assert (u_span.diff_zero == (base_diff == 24'd0));
        assert (u_span.diff_limit == (base_diff == 24'h800000));
      end

      // every span that is not empty runs 1 to 2^23 - 1 steps
      if (span_valid && !span_empty) begin
        assert (span_left != 24'd0 && !span_left[23]);
      end
    end
  end

endmodule
