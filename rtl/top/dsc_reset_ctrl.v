module dsc_reset_ctrl (
  input  wire       clk_core,
  input  wire       clk_link,
  input  wire       rst_core_n,
  input  wire       rst_link_n,
  input  wire       test_mode,
  output wire       core_rst_n,
  output wire       core_run,
  output wire       link_rst_n,
  output wire [3:0] part_rst_n
);

  // top core logic leaves reset this many cycles after the synchronizer,
  // five cycles after the partitions' rst_n pins rise
  localparam [2:0] STRETCH_LAST = 3'd7;

  wire core_sync_n;

  dsc_reset_sync u_core_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  dsc_reset_sync u_link_sync (
    .clk         (clk_link),
    .rst_async_n (rst_link_n),
    .test_mode   (test_mode),
    .rst_sync_n  (link_rst_n)
  );

  // partition reset pipelines
  // plain flops, so all four partitions enter and leave reset on the same edge
  reg       part_stage0;
  reg [3:0] part_stage1;
  reg [3:0] part_stage2;

  always @(posedge clk_core) begin
    part_stage0 <= core_sync_n;
    part_stage1 <= {4{part_stage0}};
    part_stage2 <= part_stage1;
  end

  assign part_rst_n = part_stage2;

  // stretched core reset
  reg [2:0] stretch_count;
  reg       run;

  always @(posedge clk_core or negedge core_sync_n) begin
    if (!core_sync_n) begin
      stretch_count <= 3'd0;
      run <= 1'b0;
    end else if (!run) begin
      stretch_count <= stretch_count + 3'd1;
      run <= (stretch_count == STRETCH_LAST);
    end
  end

  assign core_run = run;

  // scan drives the top's reset straight from the pin
  assign core_rst_n = test_mode ? rst_core_n : run;

endmodule
