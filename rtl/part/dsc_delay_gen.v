module dsc_delay_gen (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        start,
  input  wire [23:0] seed_k0,
  input  wire [23:0] seed_d1,
  input  wire [23:0] seed_d2,
  input  wire [23:0] seed_d3,
  input  wire        hold,
  input  wire [1:0]  read_bank,
  output wire [23:0] kmin,
  output wire [23:0] kmax,
  output reg         busy
);

  reg       stepping;
  reg [3:0] step;
  reg       done;

  wire octet_closes = stepping && step[1:0] == 2'd3;
  wire swap = done && !hold && !start;

  // sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stepping <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      stepping <= 1'b1;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      if (stepping) begin
        step <= step + 4'd1;
      end
      if (stepping && step == 4'd15) begin
        stepping <= 1'b0;
        done <= 1'b1;
      end
      if (swap) begin
        done <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  // no hold terms below, each group loads exactly when its clock gate opens
  wire step_clk;
  wire seed_clk;
  wire live_clk;

  dsc_clock_gate u_gate_step (
    .clk       (clk),
    .enable    (start || stepping),
    .test_mode (test_mode),
    .gclk      (step_clk)
  );

  dsc_clock_gate u_gate_seed (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gclk      (seed_clk)
  );

  dsc_clock_gate u_gate_live (
    .clk       (clk),
    .enable    (swap || !rst_n),
    .test_mode (test_mode),
    .gclk      (live_clk)
  );

  // two edges per step
  reg [23:0] k;
  reg [23:0] d1;
  reg [23:0] d2;
  reg [23:0] d3;

  wire [23:0] edge_odd = k + d1;
  wire [23:0] edge_even = k + {d1[22:0], 1'b0} + d2;
  wire [23:0] next_d1 = d1 + {d2[22:0], 1'b0} + d3;
  wire [23:0] next_d2 = d2 + {d3[22:0], 1'b0};

  always @(posedge seed_clk) begin
    d3 <= seed_d3;
  end

  // running bounds of the open octet, unsigned
  reg [23:0] run_min;
  reg [23:0] run_max;

  wire odd_below_even = edge_odd < edge_even;
  wire odd_below_min = edge_odd < run_min;
  wire even_below_min = edge_even < run_min;
  wire odd_above_max = edge_odd > run_max;
  wire even_above_max = edge_even > run_max;

  reg [23:0] pair_min;
  reg [23:0] pair_max;

  always @(*) begin
    if (odd_below_even) begin
      pair_min = odd_below_min ? edge_odd : run_min;
      pair_max = even_above_max ? edge_even : run_max;
    end else begin
      pair_min = even_below_min ? edge_even : run_min;
      pair_max = odd_above_max ? edge_odd : run_max;
    end
  end

  // edge 8b+8 closes octet b and opens octet b+1
  always @(posedge step_clk) begin
    if (start) begin
      k <= seed_k0;
      d1 <= seed_d1;
      d2 <= seed_d2;
      run_min <= seed_k0;
      run_max <= seed_k0;
    end else begin
      k <= edge_even;
      d1 <= next_d1;
      d2 <= next_d2;
      run_min <= octet_closes ? edge_even : pair_min;
      run_max <= octet_closes ? edge_even : pair_max;
    end
  end

  genvar g;

  // per octet, a shadow pair filled by the recurrence and a live pair read by triggers
  wire [23:0] live_min [0:3];
  wire [23:0] live_max [0:3];

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_octet
      localparam [1:0] BANK = g;

      reg [23:0] shadow_min;
      reg [23:0] shadow_max;
      reg [23:0] bound_min;
      reg [23:0] bound_max;
      wire shadow_clk;

      dsc_clock_gate u_gate (
        .clk       (clk),
        .enable    (octet_closes && step[3:2] == BANK),
        .test_mode (test_mode),
        .gclk      (shadow_clk)
      );

      always @(posedge shadow_clk) begin
        shadow_min <= pair_min;
        shadow_max <= pair_max;
      end

      // replaced whole between triggers
      always @(posedge live_clk) begin
        bound_min <= rst_n ? shadow_min : 24'd0;
        bound_max <= rst_n ? shadow_max : 24'd0;
      end

      assign live_min[g] = bound_min;
      assign live_max[g] = bound_max;
    end
  endgenerate

  assign kmin = live_min[read_bank];
  assign kmax = live_max[read_bank];

endmodule
