// Framer unit testbench: the packet length that goes to the buffer's commit comes only from a packet whose
// count is in range, and a count over 128 ends the packet as a length error
`timescale 1ns / 1ps

module tb_framer;
  import lrx_tb_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        col_valid = 1'b0;
  logic [31:0] col_data = '0;
  logic [3:0]  col_k = '0;
  logic        length_valid;
  logic [7:1]  length_count;
  logic        last_column;
  logic        write_valid;
  logic [6:0]  write_index;
  logic [31:0] write_data;
  logic [6:0]  packet_words;
  logic        end_packet;
  logic        end_crc_ok;
  logic        end_cut;
  logic        end_overlength;
  logic        symbol_stomp;
  logic        symbol_restart;
  logic        symbol_link_request;
  logic        symbol_bad;
  logic        symbol_in_packet;
  logic        stray_data;
  logic        event_header_seen;
  logic [4:0]  event_ackid;

  int errors = 0;

  always #3.75 clk = ~clk;

  lrx_framer dut (
    .clk(clk),
    .rst_n(rst_n),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_k(col_k),
    .col_err(4'b0000),
    .length_valid(length_valid),
    .length_count(length_count),
    .last_column(last_column),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_data(write_data),
    .packet_words(packet_words),
    .end_packet(end_packet),
    .end_crc_ok(end_crc_ok),
    .end_cut(end_cut),
    .end_overlength(end_overlength),
    .symbol_stomp(symbol_stomp),
    .symbol_restart(symbol_restart),
    .symbol_link_request(symbol_link_request),
    .symbol_bad(symbol_bad),
    .symbol_in_packet(symbol_in_packet),
    .stray_data(stray_data),
    .event_header_seen(event_header_seen),
    .event_ackid(event_ackid)
  );

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  // Verdicts
  int packets_ended = 0;
  int crc_good = 0;
  int overlength = 0;

  always @(posedge clk) begin
    if (end_packet) begin
      packets_ended++;
      crc_good += int'(end_crc_ok);
    end
    overlength += int'(end_overlength);
  end

  task automatic send(input logic [31:0] data, input logic [3:0] k);
    @(posedge clk);
    col_valid <= 1'b1;
    col_data <= data;
    col_k <= k;
    @(posedge clk);
    col_valid <= 1'b0;
  endtask

  // Start-of-packet symbol, the packet's columns, then a few idle cycles
  task automatic send_packet(input int seq, input int count, input bit count_over);
    logic [31:0] words [$];
    build_packet(seq, 5'(seq), count, 0, words, count_over);
    send({CHAR_SC, symbol_bits(STYPE0_ACCEPTED, 5'd0, 5'd0, STYPE1_SOP, 3'd0)}, 4'b1000);
    foreach (words[index])
      send(words[index], 4'b0000);
    repeat (4) @(posedge clk);
  endtask

  // A packet in range sets the length to its own words; one over range leaves it
  task automatic good_packet(input int seq, input int count);
    int ended_before = packets_ended;
    int good_before = crc_good;
    send_packet(seq, count, 0);
    if (packets_ended != ended_before + 1 || crc_good != good_before + 1)
      fail($sformatf("packet %0d of %0d samples: %0d ends, %0d with a good CRC", seq, count,
                     packets_ended - ended_before, crc_good - good_before));
    if (packet_words != 7'(3 + (count + 1) / 2))
      fail($sformatf("packet %0d of %0d samples: length %0d words, expected %0d", seq, count, packet_words,
                     3 + (count + 1) / 2));
  endtask

  task automatic over_packet(input int seq, input int count);
    logic [6:0] words_before = packet_words;
    int ended_before = packets_ended;
    int over_before = overlength;
    send_packet(seq, count, 1);
    if (overlength != over_before + 1 || packets_ended != ended_before)
      fail($sformatf("count over 128 (%0d): %0d length errors, %0d packet ends", count,
                     overlength - over_before, packets_ended - ended_before));
    if (packet_words != words_before)
      fail($sformatf("count over 128 (%0d): length %0d words, %0d before", count, packet_words, words_before));
  endtask

  initial begin
    #(20);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    good_packet(1, 10);
    over_packet(2, 20);
    good_packet(3, 128);
    over_packet(4, 1);
    over_packet(5, 128);
    good_packet(6, 1);
    over_packet(7, 100);

    $display("packets ended %0d, length errors %0d, last length %0d words", packets_ended, overlength, packet_words);
    if (errors == 0) $display("PASS tb_framer");
    else $display("FAIL tb_framer: %0d errors", errors);
    $finish;
  end

endmodule
