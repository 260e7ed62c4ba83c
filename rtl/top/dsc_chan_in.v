module dsc_chan_in (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [63:0]  chan_data,
  input  wire         chan_valid,
  input  wire [3:0]   chan_octet,
  output wire [3:0]   cw_valid,
  output wire [7:0]   cw_bank,
  output wire [255:0] cw_data,
  output wire [23:0]  block_time
);

  // west edge input register
  reg        in_valid;
  reg [3:0]  in_octet;
  reg [63:0] in_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= chan_valid;
    end
  end

  always @(posedge clk) begin
    in_octet <= chan_octet;
    in_data <= chan_data;
  end

  // octet-0 start and block time
  reg        started;
  reg [23:0] step_count;

  wire octet_zero = (in_octet == 4'd0);
  wire forward = in_valid & (started | octet_zero);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      step_count <= 24'd0;
    end else begin
      if (forward) begin
        started <= 1'b1;
      end
      if (forward & octet_zero) begin
        step_count <= step_count + 24'd1;
      end
    end
  end

  assign block_time = step_count;

  // partition decode
  wire [3:0] select;

  assign select[0] = forward & (in_octet[3:2] == 2'd0);
  assign select[1] = forward & (in_octet[3:2] == 2'd1);
  assign select[2] = forward & (in_octet[3:2] == 2'd2);
  assign select[3] = forward & (in_octet[3:2] == 2'd3);

  // pipelines per partition pair
  reg [3:0]  pipe1_valid;
  reg [3:0]  pipe2_valid;
  reg [1:0]  pipe1_bank [0:1];
  reg [1:0]  pipe2_bank [0:1];
  reg [63:0] pipe1_data [0:1];
  reg [63:0] pipe2_data [0:1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid <= 4'd0;
      pipe2_valid <= 4'd0;
    end else begin
      pipe1_valid <= select;
      pipe2_valid <= pipe1_valid;
    end
  end

  genvar pair;
  generate
    for (pair = 0; pair < 2; pair = pair + 1) begin : g_pair
      always @(posedge clk) begin
        pipe1_bank[pair] <= in_octet[1:0];
        pipe1_data[pair] <= in_data;
        pipe2_bank[pair] <= pipe1_bank[pair];
        pipe2_data[pair] <= pipe1_data[pair];
      end
    end
  endgenerate

  assign cw_valid = pipe2_valid;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_part
      assign cw_bank[2*part +: 2] = pipe2_bank[part % 2];
      assign cw_data[64*part +: 64] = pipe2_data[part % 2];
    end
  endgenerate

endmodule
