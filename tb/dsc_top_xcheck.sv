module dsc_top_xcheck (
  input wire clk_core,
  input wire clk_link,
  input wire rst_core_n,
  input wire rst_link_n,
  input wire trig_ready,
  input wire cap_tvalid,
  input wire cap_tlast,
  input wire cap_tuser
);

  localparam int REPORT_LIMIT = 10;

  bit core_released = 1'b0;
  bit link_released = 1'b0;
  int core_edges = 0;
  int link_edges = 0;
  int unknown_trig_ready = 0;
  int unknown_cap_tvalid = 0;
  int unknown_cap_tlast = 0;
  int unknown_cap_tuser = 0;

  function automatic void report(string name, logic value, string clock, int count);
    if (count <= REPORT_LIMIT)
      $error("%s is %b at a %s edge after reset", name, value, clock);
  endfunction

  // an output is checked on its clock once the reset of that domain has first been released
  always @(posedge rst_core_n)
    core_released = 1'b1;

  always @(posedge rst_link_n)
    link_released = 1'b1;

  always @(posedge clk_core) begin
    if (core_released) begin
      core_edges++;
      if ($isunknown(trig_ready)) begin
        unknown_trig_ready++;
        report("trig_ready", trig_ready, "clk_core", unknown_trig_ready);
      end
    end
  end

  always @(posedge clk_link) begin
    if (link_released) begin
      link_edges++;
      if ($isunknown(cap_tvalid)) begin
        unknown_cap_tvalid++;
        report("cap_tvalid", cap_tvalid, "clk_link", unknown_cap_tvalid);
      end
      if ($isunknown(cap_tlast)) begin
        unknown_cap_tlast++;
        report("cap_tlast", cap_tlast, "clk_link", unknown_cap_tlast);
      end
      if ($isunknown(cap_tuser)) begin
        unknown_cap_tuser++;
        report("cap_tuser", cap_tuser, "clk_link", unknown_cap_tuser);
      end
    end
  end

  final begin
    int unknown;
    unknown = unknown_trig_ready + unknown_cap_tvalid + unknown_cap_tlast + unknown_cap_tuser;
    if (core_edges == 0 || link_edges == 0) begin
      $display("XCHECK FAIL: %0d clk_core and %0d clk_link edges checked, a reset was never released", core_edges, link_edges);
    end else if (unknown > 0) begin
      $display("XCHECK FAIL: unknown at %0d edges (trig_ready %0d, cap_tvalid %0d, cap_tlast %0d, cap_tuser %0d)",
               unknown, unknown_trig_ready, unknown_cap_tvalid, unknown_cap_tlast, unknown_cap_tuser);
    end else begin
      $display("XCHECK PASS: trig_ready known at %0d clk_core edges, cap_tvalid, cap_tlast and cap_tuser at %0d clk_link edges",
               core_edges, link_edges);
    end
  end

endmodule

bind dsc_top dsc_top_xcheck xcheck (.*);
