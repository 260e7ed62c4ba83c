module dsc_link_out (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,
  input  wire        in_valid,
  input  wire [63:0] in_data,
  input  wire        in_last,
  output wire        in_ready,
  output wire [63:0] cap_tdata,
  output wire        cap_tvalid,
  output wire        cap_tlast,
  output wire        cap_tuser,
  input  wire        cap_tready
);

  localparam [63:0] CLOSE_WORD = {4'h3, 60'd0};

  // port register and skid register
  reg        port_valid;
  reg [63:0] port_data;
  reg        port_last;
  reg        port_user;
  reg        skid_valid;
  reg [63:0] skid_data;
  reg        skid_last;
  reg        skid_user;
  reg        sent_open;
  reg        flush_seen;

  // cap_tready only reaches load enables, to fit the 3.5 ns inside the block
  wire port_free = ~port_valid | cap_tready;
  wire take = in_valid & ~skid_valid;

  // a core reset keeps the word on the port, drops the skid word and closes
  // a packet that was started, right behind the port word
  wire flush_start = flush & ~flush_seen;
  wire open_after_port = port_valid ? ~port_last : sent_open;
  wire close_now = flush_start & open_after_port;
  wire skid_keep = skid_valid & ~flush_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
      port_user <= 1'b0;
      skid_valid <= 1'b0;
      sent_open <= 1'b0;
      flush_seen <= 1'b1;
    end else begin
      flush_seen <= flush;
      if (port_valid & cap_tready) begin
        sent_open <= ~port_last;
      end
      if (port_free) begin
        port_valid <= close_now | skid_keep | take;
        port_last <= close_now | (skid_keep ? skid_last : take & in_last);
        port_user <= close_now | (skid_keep & skid_user);
      end
      if (flush_start) begin
        skid_valid <= close_now & ~port_free;
      end else if (port_free) begin
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (port_free) begin
      if (close_now) begin
        port_data <= CLOSE_WORD;
      end else if (skid_keep) begin
        port_data <= skid_data;
      end else begin
        port_data <= in_data;
      end
    end
    if (close_now & ~port_free) begin
      skid_data <= CLOSE_WORD;
      skid_last <= 1'b1;
      skid_user <= 1'b1;
    end else if (take & ~port_free) begin
      skid_data <= in_data;
      skid_last <= in_last;
      skid_user <= 1'b0;
    end
  end

  assign in_ready = ~skid_valid;
  assign cap_tdata = port_data;
  assign cap_tvalid = port_valid;
  assign cap_tlast = port_last;
  assign cap_tuser = port_user;

endmodule
