module dsc_part_probe (
  input wire        clk_core,
  input wire        rst_n,
  input wire [1:0]  part_id,
  input wire        cw_valid,
  input wire [1:0]  cw_bank,
  input wire        rd_valid,
  input wire [63:0] rd_data,
  input wire        rd_last
);

  import dsc_ref_pkg::*;

  localparam int LOG_EDGES = 4096;
  // rd_last is on rd_data in the cycle before the edge that samples it, so the fourth cycle after that one ends
  // three edges later
  localparam int AFTER_EDGES = 3;
  // the output buffer holds six words, reads in flight included, and the output register one more, so the last
  // read of a segment is issued no earlier than the cycle in which the word seven places before the last is on
  // rd_data
  localparam int WORDS_BEHIND = 7;

  int edge_count = 0;
  step_t count [4] = '{default: '0};
  step_t count_log [LOG_EDGES][4];
  int word_edge [WORDS_BEHIND + 1];
  bit packet_open = 1'b0;
  port_packet_t packet;
  port_packet_t finished [$];
  int index;

  initial
    port_probes++;

  // words of each bank as the partition samples them, counted from its own reset
  always @(posedge clk_core) begin
    edge_count++;
    if (rst_n !== 1'b1) begin
      count = '{default: '0};
      packet_open = 1'b0;
      finished.delete();
    end else if (cw_valid === 1'b1) begin
      count[cw_bank] = count[cw_bank] + 24'd1;
    end
    count_log[edge_count % LOG_EDGES] = count;

    if (rst_n === 1'b1 && rd_valid === 1'b1) begin
      if (!packet_open) begin
        packet.partition = int'(part_id);
        packet.header = rd_data;
        packet.words = 0;
        packet.header_edge = edge_count;
        packet_open = 1'b1;
      end else begin
        packet.words++;
      end
      word_edge[packet.words % (WORDS_BEHIND + 1)] = edge_count;
      if (rd_last === 1'b1) begin
        packet.last_edge = edge_count;
        packet.count_last = count;
        index = packet.words - WORDS_BEHIND;
        packet.end_known = index >= 0;
        if (packet.end_known)
          packet.count_end = count_log[(word_edge[index % (WORDS_BEHIND + 1)] - 1) % LOG_EDGES];
        finished.push_back(packet);
        packet_open = 1'b0;
      end
    end

    while (finished.size() > 0 && edge_count >= finished[0].last_edge + AFTER_EDGES) begin
      finished[0].count_after = count;
      port_packets.push_back(finished.pop_front());
    end
  end

endmodule

bind dsc_part dsc_part_probe probe (.*);
