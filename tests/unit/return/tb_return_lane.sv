// Return-lane unit testbench: decodes ret_d back to characters and checks the line code, idle rules,
// compensation, width symbols, answers in queue order and drops on a full or reset queue.
`timescale 1ns / 1ps

module tb_return_lane;

  logic       core_clk = 1'b0;
  logic       ref_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       queue_wr_rst_n = 1'b0;
  logic       ret_rst_n = 1'b0;
  logic       queue_rd_rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       answer_valid = 1'b0;
  logic [1:0] answer_type = '0;
  logic [4:0] answer_ackid = '0;
  logic [4:0] answer_param = '0;
  logic       ev_answer_drop;
  logic [2:0] link_width = 3'd4;
  logic [3:0] lane_active = 4'hF;
  logic [4:0] ret_d;
  logic       ret_clk_out;

  int errors = 0;

  always #3.75 core_clk = ~core_clk;
  always #10 ref_clk = ~ref_clk;

  lrx_return_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .queue_wr_rst_n(queue_wr_rst_n),
    .scan_en(scan_en),
    .answer_valid(answer_valid),
    .answer_type(answer_type),
    .answer_ackid(answer_ackid),
    .answer_param(answer_param),
    .ev_answer_drop(ev_answer_drop),
    .link_width(link_width),
    .lane_active(lane_active),
    .ref_clk(ref_clk),
    .ret_rst_n(ret_rst_n),
    .queue_rd_rst_n(queue_rd_rst_n),
    .ret_d(ret_d),
    .ret_clk_out(ret_clk_out)
  );

  // Answer queue storage clock: one edge in each cycle with an answer or scan_en, none in others
  int queue_edges = 0;
  int queue_open_cycles = 0;

  always @(posedge dut.queue_clk) begin
    queue_edges++;
    if (core_clk !== 1'b1) fail("queue clock edge away from a rising core_clk edge");
  end

  always @(posedge core_clk) begin
    if (answer_valid || scan_en) queue_open_cycles++;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // 8b/10b code tables (negative running disparity), a or f first
  function automatic logic [5:0] table6(input int x);
    logic [5:0] t [32] = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001,
                           6'b111000, 6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100,
                           6'b011100, 6'b010111, 6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011,
                           6'b101010, 6'b011010, 6'b111010, 6'b110011, 6'b100110, 6'b010110, 6'b110110,
                           6'b001110, 6'b101110, 6'b011110, 6'b101011};
    return t[x];
  endfunction

  function automatic int ones(input logic [5:0] v);
    int n = 0;
    for (int i = 0; i < 6; i++) n += v[i];
    return n;
  endfunction

  // Decoder state
  logic running_positive;
  int   decode_errors = 0;

  // Decode one character; serial[0] is bit a
  task automatic decode(input logic [9:0] serial, output logic [7:0] data, output logic k, output logic bad);
    logic [5:0] c6;
    logic [3:0] c4;
    logic [3:0] cc;
    int x;
    int y;
    int n6;
    int n4;
    logic k28;
    logic alt7;
    bad = 1'b0;
    c6 = {serial[0], serial[1], serial[2], serial[3], serial[4], serial[5]};
    c4 = {serial[6], serial[7], serial[8], serial[9]};
    // 6b disparity
    n6 = ones(c6);
    if (n6 == 3) begin
      if (c6 == 6'b111000 && running_positive) bad = 1'b1;
      if (c6 == 6'b000111 && !running_positive) bad = 1'b1;
    end else if (n6 == 4) begin
      if (running_positive) bad = 1'b1;
      running_positive = 1'b1;
    end else if (n6 == 2) begin
      if (!running_positive) bad = 1'b1;
      running_positive = 1'b0;
    end else begin
      bad = 1'b1;
    end
    // 6b value
    x = -1;
    k28 = (c6 == 6'b001111 || c6 == 6'b110000);
    if (k28) x = 28;
    for (int i = 0; i < 32; i++) begin
      if (c6 == table6(i)) x = i;
      if ((ones(table6(i)) != 3 || i == 7) && c6 == ~table6(i)) x = i;
    end
    if (x < 0) bad = 1'b1;
    // 4b disparity
    n4 = c4[0] + c4[1] + c4[2] + c4[3];
    if (n4 == 2) begin
      if (c4 == 4'b1100 && running_positive) bad = 1'b1;
      if (c4 == 4'b0011 && !running_positive) bad = 1'b1;
    end
    // 4b value (K28 swaps its balanced codes when the disparity is negative here)
    cc = c4;
    if (k28 && !running_positive && n4 == 2 && c4 != 4'b1100 && c4 != 4'b0011) cc = ~c4;
    alt7 = (c4 == 4'b0111 || c4 == 4'b1000);
    case (cc)
      4'b1011, 4'b0100: y = 0;
      4'b1001: y = 1;
      4'b0101: y = 2;
      4'b1100, 4'b0011: y = 3;
      4'b1101, 4'b0010: y = 4;
      4'b1010: y = 5;
      4'b0110: y = 6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000: y = 7;
      default: y = -1;
    endcase
    if (y < 0) bad = 1'b1;
    if (n4 == 3) begin
      if (running_positive) bad = 1'b1;
      running_positive = 1'b1;
    end else if (n4 == 1) begin
      if (!running_positive) bad = 1'b1;
      running_positive = 1'b0;
    end else if (n4 != 2) begin
      bad = 1'b1;
    end
    k = k28 || (alt7 && (x == 23 || x == 27 || x == 29 || x == 30));
    // A7 rule for data x.7: after 6b the disparity decides, checked from the sub-block itself
    if (!k && y == 7) begin
      logic want_alt;
      want_alt = (c4 == 4'b0111 && (x == 17 || x == 18 || x == 20))
                 || (c4 == 4'b1000 && (x == 11 || x == 13 || x == 14));
      if (alt7 != want_alt) bad = 1'b1;
    end
    data = {y[2:0], x[4:0]};
  endtask

  // Independent CRC-5: remainder of the preset-adjusted message times x^5 over x^5+x^4+x^2+1
  function automatic logic [4:0] crc5(input logic [18:0] fields);
    logic [23:0] dividend;
    dividend = {fields ^ {5'b11111, 14'd0}, 5'd0};
    for (int i = 23; i >= 5; i--) begin
      if (dividend[i]) dividend[i -: 6] = dividend[i -: 6] ^ 6'b110101;
    end
    return dividend[4:0];
  endfunction

  // Expected answers in queue order
  logic [11:0] expected [$];
  logic [11:0] pushed [$];
  int drops_seen = 0;
  int answers_checked = 0;
  int width_symbols = 0;
  int compensations_checked = 0;
  int aligns_checked = 0;
  int align_min = 99;
  int align_max = 0;
  realtime answer_times [$];

  // Width tracking
  logic [6:0] width_expected = {4'hF, 3'd4};
  realtime    width_change_time = 0;
  logic       width_change_open = 1'b0;

  // Drop bookkeeping: a push in cycle n shows as ev_answer_drop in cycle n+1
  logic        push_last = 1'b0;
  logic [11:0] push_last_data;
  always @(posedge core_clk) begin
    if (push_last) begin
      if (ev_answer_drop) drops_seen++;
      else expected.push_back(push_last_data);
    end else if (ev_answer_drop) begin
      fail("drop reported without an answer");
    end
    push_last <= answer_valid;
    push_last_data <= {answer_type, answer_ackid, answer_param};
  end

  // Receiver: sample on the forwarded clock, lock on K28.5, then decode
  logic [4:0] half_first;
  logic       have_first = 1'b0;
  logic       locked = 1'b0;
  logic [4:0] previous_half = '0;
  int         char_index = 0;
  int         last_align = -1;
  int         last_compensation = -1;
  logic [7:0] history_data [8];
  logic       history_k [8];
  logic [7:0] symbol_bytes [3];
  int         symbol_position = 0;
  logic       in_compensation_symbol = 1'b0;
  logic       receiver_enable = 1'b0;
  int         comp_pattern = 0;

  task automatic handle_char(input logic [7:0] data, input logic k);
    // /A/ spacing
    if (k && data == 8'hFB) begin
      if (last_align >= 0) begin
        if (char_index - last_align < 16 || char_index - last_align > 31) begin
          fail($sformatf("/A/ spacing %0d", char_index - last_align));
        end
        aligns_checked++;
        if (char_index - last_align < align_min) align_min = char_index - last_align;
        if (char_index - last_align > align_max) align_max = char_index - last_align;
      end
      last_align = char_index;
    end

    // Compensation K R R R
    if (k && data == 8'hBC) comp_pattern = 1;
    else if (k && data == 8'hFD && comp_pattern >= 1 && comp_pattern < 4) comp_pattern++;
    else comp_pattern = 0;
    if (comp_pattern == 4) begin
      comp_pattern = 0;
      if (last_compensation >= 0) begin
        if (char_index - 3 - last_compensation != 4096) begin
          fail($sformatf("compensation distance %0d", char_index - 3 - last_compensation));
        end
        compensations_checked++;
      end
      last_compensation = char_index - 3;
      in_compensation_symbol = 1'b1;
    end else if (in_compensation_symbol && symbol_position == 0 && !(k && data == 8'h1C)) begin
      fail("compensation not followed by a symbol");
      in_compensation_symbol = 1'b0;
    end

    // Symbols
    if (symbol_position > 0) begin
      if (k) fail("K character inside a symbol");
      symbol_bytes[symbol_position - 1] = data;
      symbol_position++;
      if (symbol_position == 4) begin
        logic [23:0] bits;
        logic [2:0] stype0;
        bits = {symbol_bytes[0], symbol_bytes[1], symbol_bytes[2]};
        symbol_position = 0;
        stype0 = bits[23:21];
        if (crc5(bits[23:5]) != bits[4:0]) fail($sformatf("CRC-5 of symbol %h", bits));
        if (bits[10:5] != {3'd7, 3'd0}) fail("stype1 or cmd");
        if (stype0 == 3'd7) begin
          logic [6:0] width_seen;
          width_seen = {bits[20:17], bits[13:11]};
          if (bits[16] != 1'b0 || bits[15:14] != 2'd0) fail("width symbol padding");
          if (width_seen == width_expected && width_change_open) begin
            if ($realtime - width_change_time > 1000.0) fail("width symbol later than 1 us");
            width_change_open = 1'b0;
          end
          if (!width_change_open) begin
            if (width_seen != width_expected) fail($sformatf("width symbol %h, expected %h", width_seen, width_expected));
          end
          width_symbols++;
        end else begin
          logic [11:0] got;
          logic [1:0] type_code;
          case (stype0)
            3'd0: type_code = 2'd0;
            3'd1: type_code = 2'd1;
            3'd2: type_code = 2'd2;
            3'd6: type_code = 2'd3;
            default: begin
              type_code = 2'd0;
              fail($sformatf("stype0 %0d", stype0));
            end
          endcase
          got = {type_code, bits[20:16], bits[15:11]};
          if (expected.size() == 0) fail($sformatf("answer %h with none expected", got));
          else begin
            logic [11:0] want;
            want = expected.pop_front();
            if (got != want) fail($sformatf("answer %h, expected %h", got, want));
          end
          answers_checked++;
          answer_times.push_back($realtime);
        end
        in_compensation_symbol = 1'b0;
      end
    end else if (k && data == 8'h1C) begin
      symbol_position = 1;
    end else if (!k) begin
      fail($sformatf("data character %h outside a symbol", data));
    end else if (!(data == 8'hBC || data == 8'hFD || data == 8'hFB)) begin
      fail($sformatf("unexpected K character %h", data));
    end
    char_index++;
  endtask

  always @(posedge ret_clk_out) begin
    if (!receiver_enable) begin
      locked = 1'b0;
      have_first = 1'b0;
      previous_half = '0;
    end else if (!locked) begin
      // K28.5 at either disparity
      logic [9:0] pair;
      pair = {ret_d, previous_half};
      if (pair == 10'b0101111100 || pair == 10'b1010000011) begin
        locked = 1'b1;
        running_positive = (pair == 10'b0101111100);
        char_index = 0;
        last_align = -1;
        last_compensation = -1;
        comp_pattern = 1;
        symbol_position = 0;
        in_compensation_symbol = 1'b0;
        if (pair != 10'b0101111100) fail("first comma after reset is not K28.5 at negative disparity");
      end
      previous_half = ret_d;
    end else if (!have_first) begin
      half_first = ret_d;
      have_first = 1'b1;
    end else begin
      logic [7:0] data;
      logic k;
      logic bad;
      have_first = 1'b0;
      decode({ret_d, half_first}, data, k, bad);
      if (bad) begin
        decode_errors++;
        fail($sformatf("code or disparity error %b", {ret_d, half_first}));
      end
      handle_char(data, k);
    end
  end

  // Stimulus helpers
  // Answers change 1 ns after the edge, because the simulator sees the gated queue clock's edge after the
  // bench's nonblocking updates at the same edge
  task automatic push_answer(input logic [1:0] t, input logic [4:0] a, input logic [4:0] p);
    #1;
    answer_valid = 1'b1;
    answer_type = t;
    answer_ackid = a;
    answer_param = p;
    @(posedge core_clk);
    #1;
    answer_valid = 1'b0;
  endtask

  task automatic change_width(input logic [2:0] w, input logic [3:0] a);
    @(posedge core_clk);
    link_width <= w;
    lane_active <= a;
    width_expected = {a, w};
    width_change_time = $realtime;
    width_change_open = 1'b1;
  endtask

  // Zero output in reset
  always @(posedge ref_clk) begin
    #1;
    if (!ret_rst_n && ret_d != 5'd0) fail("ret_d not zero in reset");
  end

  initial begin
    int drops_before;
    repeat (10) @(posedge core_clk);
    core_rst_n <= 1'b1;
    queue_wr_rst_n <= 1'b1;
    @(posedge ref_clk);
    ret_rst_n <= 1'b1;
    queue_rd_rst_n <= 1'b1;
    receiver_enable = 1'b1;
    width_change_time = $realtime;
    width_change_open = 1'b1;

    // Answers at a moderate rate, every type
    for (int i = 0; i < 200; i++) begin
      push_answer(2'(i % 4), 5'(i), 5'(i * 7));
      repeat (20 + (i * 13) % 40) @(posedge core_clk);
    end

    // Answers with scan_en high: the storage clock runs in every cycle and the answers are unchanged
    scan_en <= 1'b1;
    for (int i = 0; i < 20; i++) begin
      push_answer(2'(i % 4), 5'(i + 3), 5'(i * 5));
      if (i % 2 == 0) push_answer(2'((i + 1) % 4), 5'(i + 4), 5'(i * 3));
      repeat (25) @(posedge core_clk);
    end
    scan_en <= 1'b0;
    repeat (2) @(posedge core_clk);
    if (queue_edges != queue_open_cycles) fail($sformatf("%0d queue clock edges in %0d open cycles", queue_edges, queue_open_cycles));

    // Burst past the queue size
    drops_before = drops_seen;
    for (int i = 0; i < 48; i++) begin
      push_answer(2'd0, 5'(i), 5'd0);
    end
    answer_times.delete();
    repeat (2) @(posedge core_clk);
    if (drops_seen - drops_before < 10) fail($sformatf("only %0d drops on a 48-answer burst", drops_seen - drops_before));
    $display("burst of 48 answers: %0d dropped", drops_seen - drops_before);

    // Sustained answer rate from the full queue
    repeat (3000) @(posedge core_clk);
    if (answer_times.size() < 30) fail("burst answers missing");
    else $display("burst: %0d answers in %0.0f ns, %0.2f M answers/s", answer_times.size() - 1,
                  answer_times[answer_times.size() - 1] - answer_times[0],
                  1000.0 * (answer_times.size() - 1) / (answer_times[answer_times.size() - 1] - answer_times[0]));

    // Width changes
    change_width(3'd2, 4'b0011);
    repeat (300) @(posedge core_clk);
    if (width_change_open) fail("no width symbol 2.25 us after the change");
    change_width(3'd1, 4'b0100);
    for (int i = 0; i < 20; i++) begin
      push_answer(2'd1, 5'(i), 5'd0);
    end
    repeat (300) @(posedge core_clk);
    if (width_change_open) fail("no width symbol 2.25 us after the second change");

    // Run through three compensation blocks with answers
    for (int i = 0; i < 2000; i++) begin
      push_answer(2'(i % 4), 5'(i), 5'(i));
      repeat (30 + (i * 7) % 50) @(posedge core_clk);
    end

    // Long run for /A/ positions against many compensation blocks
    for (int i = 0; i < 4000; i++) begin
      push_answer(2'(i % 4), 5'(i), 5'(i));
      repeat (100 + (i * 11) % 300) @(posedge core_clk);
    end

    // ret_reset in mid-traffic: queue and transmitter reset, answers meanwhile dropped
    for (int i = 0; i < 10; i++) begin
      push_answer(2'd2, 5'(i), 5'd4);
    end
    receiver_enable = 1'b0;
    queue_wr_rst_n <= 1'b0;
    queue_rd_rst_n <= 1'b0;
    ret_rst_n <= 1'b0;
    expected.delete();
    drops_before = drops_seen;
    repeat (5) push_answer(2'd3, 5'd9, 5'b10000);
    repeat (2) @(posedge core_clk);
    if (drops_seen - drops_before != 5) fail("answers in queue reset not dropped");
    expected.delete();
    repeat (150) @(posedge core_clk);
    queue_wr_rst_n <= 1'b1;
    @(posedge ref_clk);
    ret_rst_n <= 1'b1;
    queue_rd_rst_n <= 1'b1;
    receiver_enable = 1'b1;
    width_change_time = $realtime;
    width_change_open = 1'b1;
    // first access after the reset ends
    @(posedge core_clk);
    push_answer(2'd0, 5'd21, 5'd0);
    for (int i = 0; i < 100; i++) begin
      push_answer(2'(i % 4), 5'(i), 5'(i));
      repeat (40) @(posedge core_clk);
    end
    repeat (2000) @(posedge core_clk);

    if (expected.size() != 0) fail($sformatf("%0d answers never sent", expected.size()));
    if (queue_edges != queue_open_cycles) fail($sformatf("%0d queue clock edges in %0d open cycles", queue_edges, queue_open_cycles));
    if (compensations_checked < 2) fail($sformatf("only %0d compensation distances checked", compensations_checked));
    if (width_symbols < 5) fail("too few width symbols");
    if (answers_checked < 2000) fail("too few answers checked");
    $display("answers %0d, drops %0d, width symbols %0d, compensation distances %0d, /A/ distances %0d (%0d to %0d)",
             answers_checked, drops_seen, width_symbols, compensations_checked, aligns_checked, align_min, align_max);
    if (errors == 0) $display("PASS tb_return_lane");
    else $display("FAIL tb_return_lane: %0d errors", errors);
    $finish;
  end

endmodule
