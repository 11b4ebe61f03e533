// Shared definitions of the chip testbench
`timescale 1ns/1ps

package lrx_tb_pkg;

  // Special characters
  localparam logic [7:0] CHAR_SC = 8'h1C;
  localparam logic [7:0] CHAR_PD = 8'h7C;
  localparam logic [7:0] CHAR_K = 8'hBC;
  localparam logic [7:0] CHAR_R = 8'hFD;
  localparam logic [7:0] CHAR_A = 8'hFB;

  // Symbol types
  localparam logic [2:0] STYPE1_SOP = 3'd0;
  localparam logic [2:0] STYPE1_STOMP = 3'd1;
  localparam logic [2:0] STYPE1_EOP = 3'd2;
  localparam logic [2:0] STYPE1_RESTART = 3'd3;
  localparam logic [2:0] STYPE1_LINK_REQUEST = 3'd4;
  localparam logic [2:0] STYPE1_NOP = 3'd7;
  localparam logic [2:0] STYPE0_ACCEPTED = 3'd0;
  localparam logic [2:0] STYPE0_RETRY = 3'd1;
  localparam logic [2:0] STYPE0_NOT_ACCEPTED = 3'd2;
  localparam logic [2:0] STYPE0_LINK_RESPONSE = 3'd6;
  localparam logic [2:0] STYPE0_WIDTH = 3'd7;
  localparam logic [4:0] PORT_OK = 5'b10000;

  // Answer kinds, as in the answer queue
  localparam int ANSWER_ACCEPTED = 0;
  localparam int ANSWER_RETRY = 1;
  localparam int ANSWER_NOT_ACCEPTED = 2;
  localparam int ANSWER_LINK_RESPONSE = 3;
  localparam int ANSWER_WIDTH = 4;

  // Register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_ACKID = 7'h03;
  localparam logic [6:0] REG_BUFFER = 7'h04;
  localparam logic [6:0] REG_LATENCY = 7'h05;
  localparam logic [6:0] REG_CRC5_ERRORS = 7'h08;
  localparam logic [6:0] REG_CRC16_ERRORS = 7'h09;
  localparam logic [6:0] REG_LENGTH_ERRORS = 7'h0A;
  localparam logic [6:0] REG_ACKID_ERRORS = 7'h0B;
  localparam logic [6:0] REG_ACCEPTED = 7'h0C;
  localparam logic [6:0] REG_RETRIED = 7'h0D;
  localparam logic [6:0] REG_DISCARDED = 7'h0E;
  localparam logic [6:0] REG_STOMPS = 7'h0F;
  localparam logic [6:0] REG_LANE0_ERRORS = 7'h10;
  localparam logic [6:0] REG_IDLE_ERRORS = 7'h14;
  localparam logic [6:0] REG_REALIGNS = 7'h15;
  localparam logic [6:0] REG_LANE_FAILS = 7'h16;
  localparam logic [6:0] REG_UNDERFLOWS = 7'h17;
  localparam logic [6:0] REG_PLAY_DROPS = 7'h18;
  localparam logic [6:0] REG_ANSWER_DROPS = 7'h19;
  localparam logic [15:0] CHIP_ID = 16'h4C52;

  localparam logic [15:0] CONTROL_LINK_RESET = 16'h0001;
  localparam logic [15:0] CONTROL_RET_RESET = 16'h0002;
  localparam logic [15:0] CONTROL_PLAY_RESET = 16'h0004;
  localparam logic [15:0] CONTROL_OFFSET_BINARY = 16'h0008;

  // Bench records
  typedef struct {
    logic [31:0] data;
    logic [3:0]  k;
    logic [3:0]  bad;
    int          tag;
    int          idle_count;
  } column_t;

  typedef struct {
    int         kind;
    logic [4:0] ackid;
    logic [4:0] param;
  } answer_t;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [15:0] sample;
  } expected_sample_t;

  // Check bookkeeping
  bit verbose = 0;
  int unsigned failures = 0;
  int unsigned checks = 0;

  function automatic void fail(string message);
    failures++;
    $display("MISMATCH at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // Bench random numbers, xorshift, seeded by the test
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  // Packet contents known to the DAC scoreboard, by sequence number
  int count_by_seq[int];

  function automatic logic [15:0] sample_value(int seq, int index);
    logic [15:0] base;
    base = 16'(seq) ^ 16'h5A5A;
    return base + 16'(index * 16'h03B1);
  endfunction

  // CRC-5, x^5+x^4+x^2+1, preset 11111, over stype0..cmd
  function automatic logic [4:0] crc5(logic [18:0] fields);
    logic [4:0] crc;
    logic feedback;
    crc = 5'b11111;
    for (int bit_index = 18; bit_index >= 0; bit_index--) begin
      feedback = fields[bit_index] ^ crc[4];
      crc = {crc[3:0], 1'b0};
      if (feedback)
        crc = crc ^ 5'b10101;
    end
    return crc;
  endfunction

  function automatic logic [23:0] symbol_bits(logic [2:0] stype0, logic [4:0] param0, logic [4:0] param1,
                                              logic [2:0] stype1, logic [2:0] cmd);
    logic [18:0] fields;
    fields = {stype0, param0, param1, stype1, cmd};
    return {fields, crc5(fields)};
  endfunction

  // CRC-16 CCITT, preset 0xFFFF, one 32-bit column at a time
  function automatic logic [15:0] crc16_word(logic [15:0] crc_in, logic [31:0] word);
    logic [15:0] crc;
    logic feedback;
    crc = crc_in;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = word[bit_index] ^ crc[15];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Packet words: header, samples, CRC column; count_over sets the top bit of count_minus_one
  function automatic void build_packet(int seq, logic [4:0] ackid, int count, bit bad_crc,
                                       ref logic [31:0] words[$], input bit count_over = 0);
    logic [15:0] crc;
    logic [15:0] low;
    words.delete();
    words.push_back({ackid, 2'b00, 1'b0, 2'b00, 2'b00, 4'h9, 8'h4C, 8'h0D});
    words.push_back({8'h31, 8'(count - 1) | {count_over, 7'b0000000}, 16'(seq)});
    for (int index = 0; index < count; index += 2) begin
      low = (index + 1 < count) ? sample_value(seq, index + 1) : 16'h0000;
      words.push_back({sample_value(seq, index), low});
    end
    crc = 16'hFFFF;
    foreach (words[index])
      crc = crc16_word(crc, index == 0 ? {6'b0, words[index][25:0]} : words[index]);
    if (bad_crc)
      crc = crc ^ 16'h0001;
    words.push_back({crc, 16'h0000});
  endfunction

endpackage
