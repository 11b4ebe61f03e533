// DSP link partner: lane transmitters, column scheduler with the ackID window, return-lane receiver
`timescale 1ns/1ps

module lrx_tb_dsp (
  output logic [3:0]  lane_clk,
  output logic [19:0] lane_d,
  input  logic [4:0]  ret_d,
  input  logic        ret_clk_out
);
  import lrx_tb_pkg::*;

  typedef struct {
    logic [7:0] data;
    bit         k;
    bit         bad;
    int         tag;
  } lane_char_t;

  typedef struct {
    int         seq;
    logic [4:0] ackid;
    int         count;
    bit         bad_crc;
    bit         count_over;
    bit         count_full;
  } packet_t;

  // Clock compensation at least every 5000 columns, forced between packets near that
  localparam int CC_SPACING = 4900;
  // Back-to-back packets carry no idle, so an /A/ is forced between packets after this many characters
  localparam int ALIGN_FORCE = 256;

  // 8b/10b tables: code_table index {k, rd negative, byte} gives {valid, code}
  logic [10:0] code_table [0:1023];
  logic [9:0]  decode_table [0:2047];
  // Code errors that keep the running disparity, for a negative and a positive disparity, from the model
  logic [9:0]  bad_code [2] = '{10'b0000101111, 10'b0011110001};
  // Misplaced sub-blocks from the model, {negative after, negative before, code}, sent in place of an idle
  // character once the lane's running disparity is the one named
  logic [11:0] misplaced_codes [$];
  logic [11:0] inject_queue [4][$];

  // Lane timing, set by the test before the lanes start
  real  lane_half_ns [4] = '{10.0, 10.0, 10.0, 10.0};
  real  lane_start_ns [4] = '{1.0, 1.0, 1.0, 1.0};
  real  lane_tco_ns [4] = '{2.0, 2.0, 2.0, 2.0};
  bit   lane_stopped [4] = '{0, 0, 0, 0};
  // Idle for a lane that has not locked yet: 1 sends /K/ only at negative running disparity, 2 only at
  // positive, with D3.0 (unbalanced either way) in between, since /K/ alone alternates its disparity
  int   comma_disparity = 0;
  localparam logic [7:0] COMMA_FILLER = 8'h03;
  // Four D2.0 and a /K/, over and over: taken half a character late, every fifth character of the pattern
  // is the only one that decodes in error, while /K/ shows at another comma offset
  bit   slip_pattern = 0;
  int   slip_position [4] = '{0, 0, 0, 0};
  localparam logic [7:0] SLIP_FILLER = 8'h02;
  // Two /K/ and a code error, over and over: never three commas without an error between them
  bit   comma_pair_pattern = 0;
  // A data character on every lane in place of an idle character, right before a start-of-packet
  bit   stray_before_sop = 0;
  bit   stray_next = 0;
  localparam logic [7:0] STRAY_DATA = 8'h5A;
  bit   lane_corrupt [4] = '{0, 0, 0, 0};
  bit   lanes_running = 0;
  bit   tables_loaded = 0;

  lane_char_t lane_queue [4][$];
  logic [4:0] half_queue [4][$];
  bit         lane_rd_negative [4] = '{1, 1, 1, 1};
  realtime    last_column_time [int];

  // Column source
  bit        script_mode = 0;
  column_t   script_queue [$];
  column_t   symbol_queue [$];
  int        tx_width = 4;
  int        tx_lanes [4] = '{0, 1, 2, 3};
  column_t   slot_column;
  int        slot_index = 0;
  int        slots_left = 0;
  int        since_align = 0;
  int        align_gap = 20;
  int        since_cc = 0;
  int        cc_left = 0;
  logic [6:0] idle_lfsr = 7'h1D;
  logic [3:0] bad_idle_next = 4'b0000;
  logic [3:0] bad_idle_before_sop = 4'b0000;

  // Sender and ackID window
  bit          new_packets_allowed = 0;
  int          window = 31;
  int          packets_left = 0;
  int          count_low = 1;
  int          count_high = 128;
  int          stomp_percent = 0;
  int          pd_percent = 0;
  int          nop_percent = 0;
  int unsigned nops_sent = 0;
  int          lose_char_lane = -1;
  int          lose_char_at = -1;
  bit          inject_bad_crc = 0;
  bit          inject_count_over = 0;
  // The first sending of the next packet carries 256 samples, count_minus_one 255, with all its columns
  bit          inject_count_full = 0;
  bit          inject_stomp = 0;
  bit          lossy = 0;
  bit          errors_expected = 0;
  bit          timeouts_allowed = 0;
  real         timeout_ns = 8000.0;
  packet_t     outstanding [$];
  int          send_index = 0;
  int          next_seq = 0;
  logic [4:0]  next_ackid = 5'd0;
  logic [31:0] current_words [$];
  int          word_index = 0;
  int          stomp_at = -1;
  int          current_tag = 0;
  bit          waiting_link_response = 0;
  realtime     last_progress = 0;

  // Sender results
  int unsigned packets_started = 0;
  int unsigned packets_created = 0;
  int unsigned accepted_packets = 0;
  int unsigned accepted_answers = 0;
  int unsigned retry_answers = 0;
  int unsigned not_accepted_answers = 0;
  int unsigned link_responses = 0;
  int unsigned link_requests = 0;
  int unsigned timeouts = 0;
  int unsigned stomps_sent = 0;
  int unsigned bad_crc_sent = 0;
  logic [4:0]  last_cause = 5'd0;
  int          most_in_flight = 0;
  // Packets sent behind retried ones, the one cut by restart-from-retry only in the high count
  int unsigned discards_low = 0;
  int unsigned discards_high = 0;
  int          last_accepted_seq = -1;

  // Return-lane receiver
  bit         ret_locked = 0;
  bit         ret_phase = 0;
  bit         ret_edge_parity = 0;
  logic [4:0] ret_previous = 5'b00000;
  bit         ret_rd_negative = 1;
  int         ret_error_level = 0;
  int         ret_clean_run = 0;
  bit         ret_errors_allowed = 1;
  int         symbol_bytes = -1;
  logic [23:0] symbol_data = '0;
  int         idle_history = 0;
  int         chars_since_width = 0;
  int         idle_since_align = -1;
  int         chars_since_align = 0;
  bit         width_check_armed = 0;
  int unsigned ret_code_errors = 0;
  int unsigned ret_symbols = 0;
  int unsigned width_symbols = 0;
  int unsigned periodic_width_symbols = 0;
  int unsigned answers_dropped = 0;
  bit         drop_next [5] = '{0, 0, 0, 0, 0};
  answer_t    script_answers [$];
  int         rx_width = 0;
  logic [9:0] last_width_fields = 10'h3FF;
  logic [3:0] rx_active = 4'b0000;
  bit         width_pending = 0;

  // Tables
  initial begin
    logic [10:0] entry;
    $readmemh("tests/cases/code_8b10b.hex", code_table);
    foreach (decode_table[index])
      decode_table[index] = '0;
    for (int index = 0; index < 1024; index++) begin
      entry = code_table[index];
      if (entry[10])
        decode_table[{index[8], entry[9:0]}] = {1'b1, index[9], index[7:0]};
    end
    lane_clk = 4'b0000;
    lane_d = '0;
    tables_loaded = 1;
  end

  // 8b/10b encoding with the lane's running disparity
  function automatic logic [9:0] encode(int lane, logic [7:0] data, bit k);
    logic [10:0] entry;
    entry = code_table[{k, lane_rd_negative[lane], data}];
    if (!entry[10])
      fail($sformatf("no 8b/10b code for %02h k=%b", data, k));
    if ($countones(entry[9:0]) != 5)
      lane_rd_negative[lane] = !lane_rd_negative[lane];
    return entry[9:0];
  endfunction

  // Lane transmitters
  function automatic logic [4:0] next_half(int lane, realtime capture_time);
    lane_char_t char_out;
    logic [9:0] code;
    if (half_queue[lane].size() == 0) begin
      while (lane_queue[lane].size() == 0)
        produce_char_time();
      char_out = lane_queue[lane].pop_front();
      if (comma_disparity != 0 && char_out.k && (char_out.data == CHAR_K || char_out.data == CHAR_R)) begin
        if (lane_rd_negative[lane] == (comma_disparity == 1)) begin
          char_out.data = CHAR_K;
        end else begin
          char_out.data = COMMA_FILLER;
          char_out.k = 0;
        end
      end
      if (comma_pair_pattern) begin
        char_out.k = 1;
        char_out.data = CHAR_K;
        char_out.bad = slip_position[lane] == 2;
        slip_position[lane] = (slip_position[lane] + 1) % 3;
      end
      if (slip_pattern) begin
        char_out.k = slip_position[lane] == 4;
        char_out.data = char_out.k ? CHAR_K : SLIP_FILLER;
        slip_position[lane] = (slip_position[lane] + 1) % 5;
      end
      if (inject_queue[lane].size() > 0 && char_out.k && (char_out.data == CHAR_K || char_out.data == CHAR_R) &&
          inject_queue[lane][0][10] == lane_rd_negative[lane]) begin
        code = inject_queue[lane][0][9:0];
        lane_rd_negative[lane] = inject_queue[lane][0][11];
        void'(inject_queue[lane].pop_front());
      end else if (char_out.bad || lane_corrupt[lane]) begin
        code = bad_code[lane_rd_negative[lane]];
      end else begin
        code = encode(lane, char_out.data, char_out.k);
      end
      half_queue[lane].push_back({code[5], code[6], code[7], code[8], code[9]});
      half_queue[lane].push_back({code[0], code[1], code[2], code[3], code[4]});
      if (char_out.tag != 0) begin
        if (!last_column_time.exists(char_out.tag - 1) ||
            last_column_time[char_out.tag - 1] < capture_time + lane_half_ns[lane])
          last_column_time[char_out.tag - 1] = capture_time + lane_half_ns[lane];
      end
    end
    return half_queue[lane].pop_front();
  endfunction

  task automatic run_lane(input int lane);
    longint edges;
    realtime edge_time;
    edges = 0;
    forever begin
      edge_time = lane_start_ns[lane] + real'(edges) * lane_half_ns[lane];
      #(edge_time - $realtime);
      edges++;
      if (!lane_stopped[lane]) begin
        lane_clk[lane] = ~lane_clk[lane];
        #(lane_tco_ns[lane]);
        lane_d[5 * lane +: 5] = next_half(lane, edge_time + lane_half_ns[lane]);
      end
    end
  endtask

  initial begin
    wait (lanes_running);
    fork
      run_lane(0);
      run_lane(1);
      run_lane(2);
      run_lane(3);
    join_none
  end

  // Delay a lane by whole characters or by half a character (only while the chip is in reset)
  function automatic void delay_lane(int lane, int characters, bit half);
    lane_char_t filler;
    for (int index = 0; index < characters; index++) begin
      filler.data = (index % 2 == 0) ? CHAR_K : CHAR_R;
      filler.k = 1;
      filler.bad = 0;
      filler.tag = 0;
      lane_queue[lane].push_front(filler);
    end
    if (half)
      half_queue[lane].push_back(5'b00000);
  endfunction

  // Half a character more on a running lane, so its comma offset moves by five bits
  function automatic void slip_lane(int lane);
    half_queue[lane].push_back(5'b00000);
  endfunction

  // A stopped lane clock runs again; the characters queued meanwhile are dropped so the lane is not late
  function automatic void restart_lane(int lane);
    lane_queue[lane].delete();
    lane_stopped[lane] = 0;
  endfunction

  // Idle characters
  function automatic logic [7:0] next_idle_char();
    logic feedback;
    feedback = idle_lfsr[6] ^ idle_lfsr[5];
    idle_lfsr = {idle_lfsr[5:0], feedback};
    if (cc_left == 0 && since_cc >= CC_SPACING)
      cc_left = 4;
    if (cc_left > 0) begin
      cc_left--;
      if (cc_left == 3) begin
        since_cc = 0;
        return CHAR_K;
      end
      return CHAR_R;
    end
    if (since_align >= align_gap && bad_idle_next == 4'b0000) begin
      since_align = 0;
      align_gap = 16 + int'(idle_lfsr[3:0]);
      return CHAR_A;
    end
    return idle_lfsr[0] ? CHAR_K : CHAR_R;
  endfunction

  function automatic lane_char_t make_char(logic [7:0] data, bit k, bit bad, int tag);
    lane_char_t result;
    result.data = data;
    result.k = k;
    result.bad = bad;
    result.tag = tag;
    return result;
  endfunction

  function automatic void emit_slot();
    logic [7:0] filler;
    int byte_index;
    int lane;
    filler = idle_lfsr[1] ? CHAR_K : CHAR_R;
    for (lane = 0; lane < 4; lane++) begin
      if (lane == tx_lanes[0] || (tx_width == 2 && lane == tx_lanes[1])) begin
        byte_index = (tx_width == 2) ? 2 * slot_index + (lane == tx_lanes[0] ? 0 : 1) : slot_index;
        lane_queue[lane].push_back(make_char(slot_column.data[31 - 8 * byte_index -: 8],
                                             slot_column.k[3 - byte_index], slot_column.bad[3 - byte_index],
                                             slot_column.tag));
      end else begin
        lane_queue[lane].push_back(make_char(filler, 1, 0, 0));
      end
    end
    slot_index++;
    slots_left--;
  endfunction

  // One character time on every lane
  function automatic void produce_char_time();
    column_t column;
    logic [7:0] idle_char;
    since_align++;
    since_cc++;
    if (slots_left > 0) begin
      emit_slot();
      return;
    end
    if (width_pending) begin
      width_pending = 0;
      apply_width();
    end
    if (!next_column(column)) begin
      idle_char = next_idle_char();
      for (int lane = 0; lane < 4; lane++)
        lane_queue[lane].push_back(stray_next ? make_char(STRAY_DATA, 0, 0, 0) :
                                                make_char(idle_char, 1, bad_idle_next[lane], 0));
      stray_next = 0;
      bad_idle_next = 4'b0000;
      return;
    end
    if (tx_width == 4) begin
      for (int lane = 0; lane < 4; lane++)
        lane_queue[lane].push_back(make_char(column.data[31 - 8 * lane -: 8], column.k[3 - lane],
                                             column.bad[3 - lane], column.tag));
    end else begin
      slot_column = column;
      slot_index = 0;
      slots_left = 4 / tx_width;
      emit_slot();
    end
  endfunction

  function automatic void apply_width();
    int found;
    if (rx_width == 0)
      return;
    tx_width = rx_width;
    found = 0;
    for (int lane = 0; lane < 4; lane++)
      if (rx_active[lane] && found < 4) begin
        tx_lanes[found] = lane;
        found++;
      end
  endfunction

  function automatic column_t symbol_column(logic [2:0] stype1, logic [2:0] cmd);
    column_t column;
    column.data = {CHAR_SC, symbol_bits(3'd0, 5'd0, 5'd0, stype1, cmd)};
    column.k = 4'b1000;
    column.bad = 4'b0000;
    column.tag = 0;
    column.idle_count = 0;
    return column;
  endfunction

  function automatic bit next_column(output column_t column);
    if (cc_left > 0)
      return 0;
    if (script_mode)
      return script_column(column);
    return link_column(column);
  endfunction

  function automatic bit script_column(output column_t column);
    if (script_queue.size() == 0)
      return 0;
    if (script_queue[0].idle_count > 0) begin
      script_queue[0].idle_count--;
      if (script_queue[0].idle_count == 0)
        void'(script_queue.pop_front());
      return 0;
    end
    column = script_queue.pop_front();
    return 1;
  endfunction

  // Closed-loop sender
  function automatic bit can_start_packet();
    if (send_index < outstanding.size())
      return 1;
    return new_packets_allowed && outstanding.size() < window && packets_left != 0;
  endfunction

  function automatic bit link_column(output column_t column);
    packet_t packet;
    if (symbol_queue.size() > 0) begin
      column = symbol_queue.pop_front();
      return 1;
    end
    if (current_words.size() > 0) begin
      if (nop_percent > 0 && word_index > 0 && random_range(1, 100) <= nop_percent) begin
        column = symbol_column(random_range(0, 1) == 0 ? STYPE1_NOP : STYPE1_EOP, 3'd0);
        nops_sent++;
        return 1;
      end
      if (word_index == stomp_at) begin
        column = symbol_column(STYPE1_STOMP, 3'd0);
        current_words.delete();
        stomp_at = -1;
        stomps_sent++;
        return 1;
      end
      column.data = current_words.pop_front();
      column.k = 4'b0000;
      column.bad = 4'b0000;
      if (word_index == lose_char_at) begin
        column.data[31 - 8 * lose_char_lane -: 8] = CHAR_R;
        column.k[3 - lose_char_lane] = 1'b1;
        lose_char_at = -1;
        lose_char_lane = -1;
      end
      column.tag = current_words.size() == 0 ? current_tag : 0;
      column.idle_count = 0;
      word_index++;
      return 1;
    end
    if (!link_up() || waiting_link_response || !can_start_packet())
      return 0;
    if (since_cc >= CC_SPACING - 100) begin
      cc_left = 4;
      return 0;
    end
    if (since_align >= ALIGN_FORCE)
      return 0;
    if (stray_before_sop) begin
      stray_next = 1;
      stray_before_sop = 0;
      return 0;
    end
    if (bad_idle_before_sop != 4'b0000) begin
      bad_idle_next = bad_idle_before_sop;
      bad_idle_before_sop = 4'b0000;
      return 0;
    end

    if (send_index == outstanding.size()) begin
      packet.seq = next_seq;
      packet.ackid = next_ackid;
      packet.count = random_range(count_low, count_high);
      packet.bad_crc = inject_bad_crc;
      packet.count_over = inject_count_over;
      packet.count_full = inject_count_full;
      inject_bad_crc = 0;
      inject_count_over = 0;
      inject_count_full = 0;
      count_by_seq[packet.seq] = packet.count;
      if (outstanding.size() == 0)
        last_progress = $realtime;
      outstanding.push_back(packet);
      next_seq++;
      next_ackid++;
      if (packets_left > 0)
        packets_left--;
      packets_created++;
    end
    packet = outstanding[send_index];
    outstanding[send_index].bad_crc = 0;
    outstanding[send_index].count_over = 0;
    outstanding[send_index].count_full = 0;
    send_index++;
    build_packet(packet.seq, packet.ackid, packet.count_full ? 256 : packet.count, packet.bad_crc, current_words,
                 packet.count_over);
    if (packet.bad_crc)
      bad_crc_sent++;
    word_index = 0;
    stomp_at = -1;
    if (inject_stomp || (stomp_percent > 0 && random_range(1, 100) <= stomp_percent)) begin
      inject_stomp = 0;
      stomp_at = random_range(1, current_words.size() - 1);
    end
    if (lose_char_lane >= 0 && current_words.size() > 4)
      lose_char_at = 3;
    current_tag = packet.seq + 1;
    packets_started++;
    if (verbose)
      $display("%0.1f ns: DSP sends packet %0d ackID %0d count %0d, bad CRC %0d, stomp at %0d", $realtime,
               packet.seq, packet.ackid, packet.count, packet.bad_crc, stomp_at);
    column = symbol_column(STYPE1_SOP, 3'd0);
    if (pd_percent > 0 && random_range(1, 100) <= pd_percent)
      column.data[31:24] = CHAR_PD;
    return 1;
  endfunction

  function automatic void push_symbol(logic [2:0] stype1, logic [2:0] cmd);
    if (verbose)
      $display("%0.1f ns: DSP sends symbol stype1 %0d", $realtime, stype1);
    current_words.delete();
    stomp_at = -1;
    symbol_queue.push_back(symbol_column(stype1, cmd));
  endfunction

  function automatic void request_link();
    push_symbol(STYPE1_LINK_REQUEST, 3'b100);
    waiting_link_response = 1;
    link_requests++;
    last_progress = $realtime;
  endfunction

  function automatic int find_outstanding(logic [4:0] ackid);
    foreach (outstanding[index])
      if (outstanding[index].ackid == ackid)
        return index;
    return -1;
  endfunction

  // Packets before position 'count' in the window count as accepted
  function automatic void retire(int count);
    for (int index = 0; index < count; index++) begin
      last_accepted_seq = outstanding[0].seq;
      void'(outstanding.pop_front());
      accepted_packets++;
    end
    send_index = (send_index > count) ? send_index - count : 0;
  endfunction

  function automatic void handle_answer(int kind, logic [4:0] ackid, logic [4:0] param);
    int position;
    if (verbose)
      $display("%0.1f ns: DSP receives answer %0d ackID %0d param %0d", $realtime, kind, ackid, param);
    last_progress = $realtime;
    position = find_outstanding(ackid);
    case (kind)
      ANSWER_ACCEPTED: begin
        accepted_answers++;
        check(param == 5'd0, $sformatf("accepted %0d carries param1 %0d", ackid, param));
        if (position < 0) begin
          fail($sformatf("accepted %0d is not in the window (oldest %0d, %0d unanswered)", ackid,
                         outstanding.size() > 0 ? outstanding[0].ackid : next_ackid, outstanding.size()));
        end else begin
          if (position > 0 && !lossy)
            fail($sformatf("accepted %0d arrived before the answers of %0d older packets", ackid, position));
          if (position >= send_index && !waiting_link_response)
            fail($sformatf("accepted %0d for a packet not sent yet", ackid));
          retire(position + 1);
        end
      end
      ANSWER_RETRY: begin
        retry_answers++;
        check(param == 5'd0, $sformatf("retry %0d carries param1 %0d", ackid, param));
        if (position < 0) begin
          if (!lossy)
            fail($sformatf("retry %0d is not in the window", ackid));
        end else if (!waiting_link_response) begin
          if (position > 0 && !lossy)
            fail($sformatf("retry %0d arrived before the answers of %0d older packets", ackid, position));
          retire(position);
          if (send_index - 1 > most_in_flight)
            most_in_flight = send_index - 1;
          discards_high += send_index - 1;
          discards_low += send_index - 1 - ((current_words.size() > 0) ? 1 : 0);
          push_symbol(STYPE1_RESTART, 3'd0);
          send_index = 0;
        end
      end
      ANSWER_NOT_ACCEPTED: begin
        not_accepted_answers++;
        last_cause = param;
        if (!errors_expected)
          fail($sformatf("not-accepted %0d cause %0d", ackid, param));
        if (!waiting_link_response)
          request_link();
      end
      ANSWER_LINK_RESPONSE: begin
        link_responses++;
        check(param == PORT_OK, $sformatf("link-response port status %05b", param));
        if (!waiting_link_response && !lossy)
          fail($sformatf("link-response %0d without a link-request", ackid));
        if (position < 0 && ackid == next_ackid)
          position = outstanding.size();
        if (position < 0) begin
          fail($sformatf("link-response expects ackID %0d outside the window (oldest %0d, next %0d)", ackid,
                         outstanding.size() > 0 ? outstanding[0].ackid : next_ackid, next_ackid));
        end else begin
          retire(position);
          send_index = 0;
          current_words.delete();
          stomp_at = -1;
        end
        waiting_link_response = 0;
      end
      default: ;
    endcase
  endfunction

  // Lost answers: the DSP asks for the link status after a silence
  initial begin
    forever begin
      #100;
      if (!script_mode && link_up() && (outstanding.size() > 0 || waiting_link_response) &&
          $realtime - last_progress > timeout_ns) begin
        timeouts++;
        if (!timeouts_allowed)
          fail($sformatf("time-out with %0d packets unanswered (oldest ackID %0d)", outstanding.size(),
                         outstanding.size() > 0 ? outstanding[0].ackid : next_ackid));
        request_link();
      end
    end
  end

  // Forget the sender state after a chip reset; the chip restarts at ackID 0
  function automatic void chip_was_reset();
    outstanding.delete();
    symbol_queue.delete();
    current_words.delete();
    send_index = 0;
    next_ackid = 5'd0;
    waiting_link_response = 0;
    stomp_at = -1;
    rx_width = 0;
    rx_active = 4'b0000;
    width_pending = 0;
    last_progress = $realtime;
  endfunction

  function automatic bit link_up();
    return ret_locked && rx_width != 0;
  endfunction

  function automatic bit idle();
    return outstanding.size() == 0 && symbol_queue.size() == 0 && current_words.size() == 0 &&
           !waiting_link_response;
  endfunction

  // Return-lane receiver, sampled on the forwarded clock
  function automatic void ret_error(string message);
    ret_code_errors++;
    if (!ret_errors_allowed)
      fail($sformatf("return lane: %s", message));
    ret_error_level++;
    ret_clean_run = 0;
    symbol_bytes = -1;
    if (ret_error_level >= 4) begin
      ret_locked = 0;
      ret_error_level = 0;
      width_check_armed = 0;
    end
  endfunction

  function automatic void ret_symbol(logic [23:0] bits);
    logic [2:0] stype0;
    logic [4:0] param0;
    logic [4:0] param1;
    logic [2:0] stype1;
    logic [2:0] cmd;
    int kind;
    answer_t expected;
    {stype0, param0, param1, stype1, cmd} = bits[23:5];
    ret_symbols++;
    if (crc5(bits[23:5]) != bits[4:0]) begin
      ret_error($sformatf("symbol %06h with a bad CRC-5", bits));
      return;
    end
    if (!ret_errors_allowed)
      check(stype1 == STYPE1_NOP && cmd == 3'd0, $sformatf("return symbol %06h: stype1 %0d cmd %0d", bits,
                                                            stype1, cmd));
    case (stype0)
      STYPE0_ACCEPTED: kind = ANSWER_ACCEPTED;
      STYPE0_RETRY: kind = ANSWER_RETRY;
      STYPE0_NOT_ACCEPTED: kind = ANSWER_NOT_ACCEPTED;
      STYPE0_LINK_RESPONSE: kind = ANSWER_LINK_RESPONSE;
      STYPE0_WIDTH: kind = ANSWER_WIDTH;
      default: begin
        ret_error($sformatf("symbol %06h with stype0 %0d", bits, stype0));
        return;
      end
    endcase

    if (kind == ANSWER_WIDTH) begin
      width_symbols++;
      if (idle_history != 4 && !ret_errors_allowed)
        check({param0, param1} != last_width_fields,
              $sformatf("width status x%0d lanes %04b repeated with no change and no compensation", param1,
                        param0[4:1]));
      last_width_fields = {param0, param1};
      if (idle_history == 4) begin
        periodic_width_symbols++;
        if (width_check_armed)
          check(chars_since_width <= 4096 + 48,
                $sformatf("width status after clock compensation %0d characters after the last", chars_since_width));
      end
      chars_since_width = 0;
      width_check_armed = 1;
    end
    idle_history = 0;
    // a lost width status is one that names a width, not the link going down for retraining
    if (drop_next[kind] && !(kind == ANSWER_WIDTH && param1 == 5'd0)) begin
      drop_next[kind] = 0;
      answers_dropped++;
      $display("note: %0.1f ns dropped answer kind %0d ackID %0d param %0d", $realtime, kind, param0, param1);
      return;
    end
    if (kind == ANSWER_WIDTH) begin
      check(param1 inside {5'd0, 5'd1, 5'd2, 5'd4} && param0[0] == 1'b0 &&
            (param1 == 5'd0 || $countones(param0[4:1]) == int'(param1)),
            $sformatf("width status %0d with lanes %04b", param1, param0[4:1]));
      if (int'(param1) != rx_width || param0[4:1] != rx_active)
        $display("note: %0.1f ns width status x%0d lanes %04b", $realtime, param1, param0[4:1]);
      rx_width = int'(param1);
      rx_active = param0[4:1];
      width_pending = 1;
      return;
    end
    if (script_mode) begin
      if (script_answers.size() == 0) begin
        fail($sformatf("answer %0d ackID %0d param %0d, none expected", kind, param0, param1));
      end else begin
        expected = script_answers.pop_front();
        check(expected.kind == kind && expected.ackid == param0 && expected.param == param1,
              $sformatf("answer %0d ackID %0d param %0d, model expects %0d ackID %0d param %0d", kind, param0,
                        param1, expected.kind, expected.ackid, expected.param));
      end
      return;
    end
    handle_answer(kind, param0, param1);
  endfunction

  function automatic void ret_character(logic [9:0] code);
    logic [9:0] entry;
    logic [7:0] data;
    bit k;
    entry = decode_table[{ret_rd_negative, code}];
    if (!entry[9]) begin
      entry = decode_table[{!ret_rd_negative, code}];
      if (entry[9]) begin
        ret_error($sformatf("disparity error on %03h", code));
        ret_rd_negative = !ret_rd_negative;
      end else begin
        ret_error($sformatf("code error on %03h", code));
        return;
      end
    end
    if ($countones(code) != 5)
      ret_rd_negative = !ret_rd_negative;
    k = entry[8];
    data = entry[7:0];
    chars_since_width++;
    chars_since_align++;
    if (width_check_armed && chars_since_width > 4096 + 48) begin
      fail($sformatf("no width status for %0d characters on the return lane", chars_since_width));
      width_check_armed = 0;
    end
    ret_clean_run++;
    if (ret_clean_run >= 4 && ret_error_level > 0) begin
      ret_error_level--;
      ret_clean_run = 0;
    end

    if (symbol_bytes >= 0) begin
      if (k) begin
        ret_error($sformatf("K character %02h inside a symbol", data));
        return;
      end
      symbol_data = {symbol_data[15:0], data};
      symbol_bytes++;
      if (symbol_bytes == 3) begin
        symbol_bytes = -1;
        ret_symbol(symbol_data);
      end
      return;
    end
    if (!k) begin
      ret_error($sformatf("data character %02h outside a symbol", data));
      return;
    end
    // /A/ spacing: at most 31 idle characters and a compensation sequence between two /A/, at least 16 in all
    if (data == CHAR_K || data == CHAR_R)
      idle_since_align += (idle_since_align >= 0) ? 1 : 0;
    if (data == CHAR_A) begin
      if (idle_since_align >= 0 && !ret_errors_allowed)
        check(idle_since_align <= 31 + 4 && chars_since_align >= 16,
              $sformatf("return lane /A/ after %0d characters, %0d of them idle", chars_since_align,
                        idle_since_align));
      idle_since_align = 0;
      chars_since_align = 0;
    end
    case (data)
      CHAR_K: idle_history = 1;
      CHAR_R: idle_history = (idle_history >= 1 && idle_history < 4) ? idle_history + 1 : 0;
      CHAR_A: idle_history = 0;
      CHAR_SC, CHAR_PD: begin
        symbol_bytes = 0;
        symbol_data = '0;
      end
      default: ret_error($sformatf("K character %02h", data));
    endcase
  endfunction

  always @(posedge ret_clk_out) begin
    logic [9:0] code;
    ret_edge_parity = !ret_edge_parity;
    if ($isunknown(ret_d)) begin
      if (!ret_errors_allowed)
        fail("return lane unknown");
      ret_locked = 0;
    end else begin
      code = {ret_previous[0], ret_previous[1], ret_previous[2], ret_previous[3], ret_previous[4],
              ret_d[0], ret_d[1], ret_d[2], ret_d[3], ret_d[4]};
      if (!ret_locked && (code == 10'b0011111010 || code == 10'b1100000101)) begin
        ret_locked = 1;
        ret_phase = ret_edge_parity;
        ret_rd_negative = (code == 10'b0011111010);
        ret_error_level = 0;
        symbol_bytes = -1;
        idle_history = 0;
        idle_since_align = -1;
      end
      if (ret_locked && ret_edge_parity == ret_phase)
        ret_character(code);
    end
    ret_previous = ret_d;
  end

endmodule
