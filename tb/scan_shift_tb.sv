`timescale 1ns / 1ps

module scan_shift_driver #(
  parameter int CHAINS = 6
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 40.0;
  localparam int MIN_COMPARED = 64;

  string level = "netlist";
  int max_length = 1000;
  int cycles;
  int unsigned seed = 1;

  bit   [CHAINS-1:0] shifted [];
  logic [CHAINS-1:0] seen [];
  bit   [31:0]       lfsr [CHAINS];
  int                length [CHAINS];

  // one galois register per chain, x^32 + x^22 + x^2 + x + 1
  function automatic bit next_bit(int chain);
    bit out;
    out = lfsr[chain][0];
    lfsr[chain] = lfsr[chain] >> 1;
    if (out)
      lfsr[chain] = lfsr[chain] ^ 32'h80200003;
    return out;
  endfunction

  function automatic bit delay_matches(int chain, int delay);
    logic [CHAINS-1:0] output_bits;
    bit   [CHAINS-1:0] input_bits;
    for (int t = delay; t < cycles; t++) begin
      output_bits = seen[t];
      input_bits = shifted[t - delay];
      if (output_bits[chain] !== input_bits[chain])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int failures;
    int shortest;
    int longest;

    void'($value$plusargs("level=%s", level));
    void'($value$plusargs("max_length=%d", max_length));
    cycles = 2 * max_length + MIN_COMPARED;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));

    shifted = new[cycles];
    seen = new[cycles];
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = (seed * 32'h9e3779b9) ^ ((i + 1) * 32'h85ebca6b);
      if (lfsr[i] == 0)
        lfsr[i] = 32'h1;
    end

    // shift
    clock = 1'b0;
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = next_bit(i);
      shifted[t] = scan_in;
      #1;
      seen[t] = scan_out;
      #(PERIOD_NS / 2.0 - 1.0);
      clock = 1'b1;
      #(PERIOD_NS / 2.0);
      clock = 1'b0;
    end

    // measure and compare
    // scan_out is sampled after the next bit is driven, so a chain of L flops shows the bit driven L
    // cycles earlier and a plain wire shows a delay of 0
    failures = 0;
    shortest = cycles;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int expected;
      string name;

      length[i] = -1;
      for (int delay = 0; delay <= cycles - MIN_COMPARED && length[i] < 0; delay++)
        if (delay_matches(i, delay))
          length[i] = delay;

      name = $sformatf("length%0d=%%d", i);
      expected = -1;
      void'($value$plusargs(name, expected));

      if (length[i] < 0) begin
        failures++;
        $error("chain %0d: broken, its pattern never reaches scan_out[%0d] intact", i, i);
      end else if (length[i] == 0) begin
        failures++;
        $error("chain %0d: scan_out[%0d] follows scan_in[%0d] with no flop", i, i, i);
      end else if (length[i] > max_length) begin
        failures++;
        $error("chain %0d: %0d flops, more than %0d", i, length[i], max_length);
      end else if (expected >= 0 && length[i] != expected) begin
        failures++;
        $error("chain %0d: %0d flops, the flow stitched %0d", i, length[i], expected);
      end else begin
        $display("chain %0d: %0d flops, %0d bits checked at scan_out", i, length[i], cycles - length[i]);
      end

      if (length[i] > 0 && length[i] < shortest)
        shortest = length[i];
      if (length[i] > longest)
        longest = length[i];
    end

    if (failures == 0)
      $display("SCAN PASS: %s, %0d chains of %0d to %0d flops, %0d shift cycles", level, CHAINS, shortest, longest, cycles);
    else
      $display("SCAN FAIL: %s, %0d of %0d chains failed", level, failures, CHAINS);
    $finish;
  end

endmodule

module scan_shift_part_tb;

  logic       clock;
  logic [5:0] scan_in;
  wire  [5:0] scan_out;

  scan_shift_driver #(.CHAINS(6)) driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  dsc_part dut (
    .clk_core   (clock),
    .rst_n      (1'b1),
    .part_id    (2'd0),
    .cw_valid   (1'b0),
    .cw_bank    (2'd0),
    .cw_data    (64'd0),
    .tc_valid   (1'b0),
    .tc_data    (64'd0),
    .tc_credit  (),
    .park_free  (),
    .tag_oldest (),
    .rd_valid   (),
    .rd_ready   (1'b0),
    .rd_data    (),
    .rd_last    (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule

module scan_shift_top_tb;

  logic        clock;
  logic [29:0] scan_in;
  wire  [29:0] scan_out;

  scan_shift_driver #(.CHAINS(30)) driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // both clocks run the shift clock, and the resets stay released because test_mode bypasses
  // their synchronizers
  dsc_top dut (
    .clk_core   (clock),
    .clk_link   (clock),
    .rst_core_n (1'b1),
    .rst_link_n (1'b1),
    .chan_data  (64'd0),
    .chan_valid (1'b0),
    .chan_octet (4'd0),
    .trig_data  (64'd0),
    .trig_valid (1'b0),
    .trig_ready (),
    .cap_tdata  (),
    .cap_tvalid (),
    .cap_tlast  (),
    .cap_tuser  (),
    .cap_tready (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
