// Packet path unit testbench: drives deskewed columns and checks answers, samples at the DAC, latency and rate
`timescale 1ps / 1ps

module tb_packet_path;

  localparam int CORE_HALF = 3750;
  localparam int DAC_HALF = 5556;
  localparam logic [7:0] CHAR_SC = 8'h1C;

  localparam int ANSWER_ACCEPTED = 0;
  localparam int ANSWER_RETRY = 1;
  localparam int ANSWER_NOT_ACCEPTED = 2;
  localparam int ANSWER_LINK_RESPONSE = 3;

  // Clocks and resets
  logic clk = 1'b0;
  logic dac_clk = 1'b0;
  bit   dac_running = 1'b1;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic play_rst_n = 1'b0;
  logic dac_rst_n = 1'b0;
  logic dac_count_rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(CORE_HALF) clk = ~clk;

  always begin
    #(DAC_HALF);
    if (dac_running) begin
      dac_clk = ~dac_clk;
    end
  end

  // Device
  logic        col_valid = 1'b0;
  logic [31:0] col_data = '0;
  logic [3:0]  col_k = '0;
  logic [3:0]  col_err = '0;
  logic        answer_valid;
  logic [1:0]  answer_type;
  logic [4:0]  answer_ackid;
  logic [4:0]  answer_param;
  logic [15:0] dac_d;
  logic        dac_frame;
  logic        dac_clk_out;
  logic [4:0]  expected_ackid;
  logic [1:0]  accept_state;
  logic [11:0] buffer_words;
  logic [7:0]  latency_last;
  logic [7:0]  latency_max;
  logic        latency_clear = 1'b0;
  logic        ev_crc5_error;
  logic        ev_crc16_error;
  logic        ev_length_error;
  logic        ev_ackid_error;
  logic        ev_accepted;
  logic        ev_retried;
  logic        ev_discarded;
  logic        ev_stomp;
  logic        ev_play_drop;
  logic [5:0]  play_drops;
  logic        underflow_toggle;

  lrx_packet_path dut (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .play_rst_n(play_rst_n),
    .scan_en(scan_en),
    .dac_clk(dac_clk),
    .dac_rst_n(dac_rst_n),
    .dac_count_rst_n(dac_count_rst_n),
    .offset_binary(1'b0),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_k(col_k),
    .col_err(col_err),
    .answer_valid(answer_valid),
    .answer_type(answer_type),
    .answer_ackid(answer_ackid),
    .answer_param(answer_param),
    .dac_d(dac_d),
    .dac_frame(dac_frame),
    .dac_clk_out(dac_clk_out),
    .expected_ackid(expected_ackid),
    .accept_state(accept_state),
    .buffer_words(buffer_words),
    .latency_last(latency_last),
    .latency_max(latency_max),
    .latency_clear(latency_clear),
    .ev_crc5_error(ev_crc5_error),
    .ev_crc16_error(ev_crc16_error),
    .ev_length_error(ev_length_error),
    .ev_ackid_error(ev_ackid_error),
    .ev_accepted(ev_accepted),
    .ev_retried(ev_retried),
    .ev_discarded(ev_discarded),
    .ev_stomp(ev_stomp),
    .ev_play_drop(ev_play_drop),
    .play_drops(play_drops),
    .underflow_toggle(underflow_toggle)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // Converter FIFO storage clock: one edge in each cycle that opens with the playout's output register or
  // scan_en, none in others. The gate takes its enable in the low phase, so the bench samples there too.
  int storage_edges = 0;
  int storage_open_cycles = 0;

  always @(posedge dut.fifo_storage_clk) begin
    storage_edges++;
    if (clk !== 1'b1) fail("converter FIFO storage clock edge away from a rising clk edge");
  end

  always @(negedge clk) begin
    if (dut.fifo_wr_open || scan_en) storage_open_cycles++;
  end

  // Reference CRCs
  function automatic logic [4:0] crc5(input logic [18:0] bits);
    logic [4:0] state = 5'h1F;
    for (int i = 18; i >= 0; i--) begin
      logic feedback = state[4] ^ bits[i];
      state = {state[3:0], 1'b0} ^ (feedback ? 5'h15 : 5'h00);
    end
    return state;
  endfunction

  function automatic logic [15:0] crc16_column(input logic [15:0] state, input logic [31:0] bits);
    for (int i = 31; i >= 0; i--) begin
      logic feedback = state[15] ^ bits[i];
      state = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return state;
  endfunction

  // Column source at the deskew output register, with a rate of 3 columns in 8 core cycles (50 M columns/s)
  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  k;
    logic [3:0]  err;
    logic        last;
  } column_t;

  column_t   columns[$];
  bit        full_rate = 1'b0;
  int        rate_accumulator = 0;
  longint    cycle = 0;
  longint    last_column_cycle = -1;
  bit        last_column_isolated = 1'b0;
  int        latency_seen[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    bit slot;
    col_valid <= 1'b0;
    rate_accumulator = rate_accumulator + 3;
    slot = full_rate || rate_accumulator >= 8;
    if (rate_accumulator >= 8) begin
      rate_accumulator = rate_accumulator - 8;
    end
    if (slot && columns.size() > 0) begin
      column_t column;
      column = columns.pop_front();
      col_valid <= 1'b1;
      col_data <= column.data;
      col_k <= column.k;
      col_err <= column.err;
      if (column.last) begin
        last_column_cycle = cycle;
        last_column_isolated = (dut.u_buffer.committed == dut.u_buffer.read_pointer) && dut.u_playout.idle;
      end
    end
  end

  // Latency seen at the converter FIFO write port
  always @(posedge clk) begin
    if (dut.fifo_wr_valid && dut.fifo_wr_ready && dut.fifo_wr_data[17] && last_column_cycle >= 0) begin
      if (last_column_isolated) begin
        latency_seen.push_back(int'(cycle - last_column_cycle));
      end
      last_column_cycle = -1;
    end
  end

  function automatic column_t symbol(input logic [2:0] stype0, input logic [4:0] param0, input logic [4:0] param1,
                                     input logic [2:0] stype1, input logic [2:0] command, input bit bad_crc);
    logic [18:0] bits = {stype0, param0, param1, stype1, command};
    column_t column;
    column.data = {CHAR_SC, bits, crc5(bits) ^ {4'b0000, bad_crc}};
    column.k = 4'b1000;
    column.err = 4'b0000;
    column.last = 1'b0;
    return column;
  endfunction

  function automatic column_t data_column(input logic [31:0] data);
    column_t column;
    column.data = data;
    column.k = 4'b0000;
    column.err = 4'b0000;
    column.last = 1'b0;
    return column;
  endfunction

  function automatic logic [15:0] sample_value(input int seed, input int index);
    return 16'(seed * 977 + index * 31 + 5);
  endfunction

  // Expected DAC samples: {first, last, sample}
  logic [17:0] expected_samples[$];

  task automatic send_symbol(input logic [2:0] stype1, input bit bad_crc = 1'b0);
    columns.push_back(symbol(3'd0, 5'd0, 5'd0, stype1, 3'd4, bad_crc));
  endtask

  // Queues a packet; columns_cut > 0 sends only that many packet columns
  task automatic send_packet(input int ackid, input int count, input int seed, input bit expect_play,
                             input bit bad_crc = 1'b0, input int columns_cut = 0);
    logic [31:0] packet[$];
    logic [15:0] crc = 16'hFFFF;
    int          sample_columns = (count + 1) / 2;
    packet.push_back({5'(ackid), 2'b00, 1'b0, 2'b00, 2'b00, 4'h9, 8'h12, 8'h34});
    packet.push_back({8'h01, 8'(count - 1), 16'(seed)});
    for (int i = 0; i < sample_columns; i++) begin
      logic [15:0] low = (2 * i + 1 < count) ? sample_value(seed, 2 * i + 1) : 16'h0000;
      packet.push_back({sample_value(seed, 2 * i), low});
    end
    for (int i = 0; i < packet.size(); i++) begin
      crc = crc16_column(crc, (i == 0) ? {6'b000000, packet[i][25:0]} : packet[i]);
    end
    packet.push_back({crc ^ {15'd0, bad_crc}, 16'h0000});
    columns.push_back(symbol(3'd0, 5'd0, 5'd0, 3'd0, 3'd0, 1'b0));
    for (int i = 0; i < packet.size(); i++) begin
      column_t column = data_column(packet[i]);
      if (columns_cut > 0 && i >= columns_cut) begin
        break;
      end
      column.last = (i == packet.size() - 1);
      columns.push_back(column);
    end
    if (expect_play) begin
      for (int i = 0; i < count; i++) begin
        expected_samples.push_back({i == 0, i == count - 1, sample_value(seed, i)});
      end
    end
  endtask

  // Answers
  int answers_total = 0;
  logic [11:0] answer_log[$];

  always @(posedge clk) begin
    if (answer_valid) begin
      answer_log.push_back({answer_type, answer_ackid, answer_param});
      answers_total++;
    end
  end

  task automatic check_answers(input logic [11:0] expected[$], input string name);
    if (answer_log.size() != expected.size()) begin
      fail($sformatf("%s: %0d answers, expected %0d", name, answer_log.size(), expected.size()));
    end
    for (int i = 0; i < answer_log.size() && i < expected.size(); i++) begin
      if (answer_log[i] !== expected[i]) begin
        fail($sformatf("%s: answer %0d is type %0d ackID %0d param %0d, expected type %0d ackID %0d param %0d", name, i,
                       answer_log[i][11:10], answer_log[i][9:5], answer_log[i][4:0],
                       expected[i][11:10], expected[i][9:5], expected[i][4:0]));
      end
    end
    answer_log.delete();
  endtask

  function automatic logic [11:0] answer(input int kind, input int ackid, input int param);
    return {2'(kind), 5'(ackid), 5'(param)};
  endfunction

  // Samples at the DAC: a sample popped at a rising edge was visible on the FIFO head at the falling edge before
  int     samples_seen = 0;
  int     underflows = 0;
  realtime first_sample_time = 0;
  realtime last_sample_time = 0;
  bit     sample_timing = 1'b0;
  int     timed_samples = 0;
  logic   underflow_seen = 1'b0;

  always @(negedge dac_clk) begin
    if (dut.fifo_rd_valid && dac_rst_n) begin
      logic [17:0] sample;
      sample = dut.fifo_rd_data;
      samples_seen++;
      if (expected_samples.size() == 0) begin
        fail($sformatf("unexpected sample %h", sample));
      end else begin
        logic [17:0] wanted;
        wanted = expected_samples.pop_front();
        if (sample !== wanted) begin
          fail($sformatf("sample %h, expected %h", sample, wanted));
        end
      end
      if (sample_timing) begin
        if (timed_samples == 0) begin
          first_sample_time = $realtime;
        end
        last_sample_time = $realtime;
        timed_samples++;
      end
    end
  end

  // Every change of the toggle counts in UNDERFLOWS, whose register file only rst_n resets
  always @(posedge dac_clk) begin
    underflow_seen <= underflow_toggle;
    if (underflow_seen !== underflow_toggle && dac_count_rst_n) begin
      underflows++;
    end
  end

  // Underflow reference
  // A cycle without a sample after a packet's first sample and before its last is one underflow. A reset of
  // the converter domain ends the packet, so a play_reset or link_reset inside one adds nothing.
  int underflows_expected = 0;
  bit reference_in_packet = 1'b0;

  always @(posedge dac_clk) begin
    if (!dac_rst_n) begin
      reference_in_packet = 1'b0;
    end else if (dut.fifo_rd_valid) begin
      reference_in_packet = !dut.fifo_rd_data[16] && (reference_in_packet || dut.fifo_rd_data[17]);
    end else if (reference_in_packet) begin
      underflows_expected++;
    end
  end

  // Event counters
  int count_crc5 = 0;
  int count_crc16 = 0;
  int count_length = 0;
  int count_ackid = 0;
  int count_accepted = 0;
  int count_retried = 0;
  int count_discarded = 0;
  int count_stomp = 0;
  int count_play_drops = 0;

  always @(posedge clk) begin
    count_crc5 += int'(ev_crc5_error);
    count_crc16 += int'(ev_crc16_error);
    count_length += int'(ev_length_error);
    count_ackid += int'(ev_ackid_error);
    count_accepted += int'(ev_accepted);
    count_retried += int'(ev_retried);
    count_discarded += int'(ev_discarded);
    count_stomp += int'(ev_stomp);
    if (ev_play_drop) begin
      count_play_drops += int'(play_drops);
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(input int extra = 200);
    while (columns.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(extra);
  endtask

  task automatic wait_played(input int limit = 40000);
    int n = 0;
    while (expected_samples.size() > 0 && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (expected_samples.size() > 0) begin
      fail($sformatf("%0d samples never reached the DAC", expected_samples.size()));
      expected_samples.delete();
    end
    wait_cycles(20);
  endtask

  task automatic check_equal(input string name, input int value, input int wanted);
    if (value != wanted) begin
      fail($sformatf("%s is %0d, expected %0d", name, value, wanted));
    end
  endtask

  // Resets: asserted at once, released on each domain's own clock
  task automatic reset_domains(input bit core, input bit link, input bit play, input int length = 20);
    if (core) begin
      core_rst_n = 1'b0;
      dac_count_rst_n = 1'b0;
    end
    if (link || core) begin
      link_rst_n = 1'b0;
    end
    play_rst_n = 1'b0;
    dac_rst_n = 1'b0;
    wait_cycles(length);
    @(posedge clk);
    core_rst_n <= 1'b1;
    link_rst_n <= 1'b1;
    play_rst_n <= 1'b1;
    @(posedge dac_clk);
    dac_rst_n <= 1'b1;
    dac_count_rst_n <= 1'b1;
    wait_cycles(4);
  endtask

  function automatic int take_latency();
    int value = -1;
    if (latency_seen.size() > 0) begin
      value = latency_seen.pop_back();
    end
    latency_seen.delete();
    return value;
  endfunction

  int ackid = 0;
  logic [11:0] wanted[$];

  // Interface specification, Accept rules: an answer to a packet carries the packet's ackID, and a length
  // error is answered ahead of an unexpected ackID. Both length errors are sent with an unexpected ackID: a
  // count over 128, decided at column 1, and a packet cut by a start symbol right after its column 0.
  task automatic test_length_error_ackid();
    automatic int length_before = count_length;
    automatic int ackid_errors_before = count_ackid;
    automatic int discarded_before = count_discarded;
    automatic int offsets[3] = '{1, 16, 31};
    foreach (offsets[i]) begin
      automatic int other = (ackid + offsets[i]) % 32;
      send_packet(other, 129 + 60 * i, 1100 + i, 1'b0);
      wanted.push_back(answer(ANSWER_NOT_ACCEPTED, other, 5));
      send_symbol(3'd4);
      wanted.push_back(answer(ANSWER_LINK_RESPONSE, ackid, 16));
      send_packet(other, 20, 1110 + i, 1'b0, 1'b0, 1);
      send_packet(ackid, 20, 1120 + i, 1'b0);
      wanted.push_back(answer(ANSWER_NOT_ACCEPTED, other, 5));
      send_symbol(3'd4);
      wanted.push_back(answer(ANSWER_LINK_RESPONSE, ackid, 16));
    end
    send_packet(ackid, 7, 1130, 1'b1);
    wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
    ackid = (ackid + 1) % 32;
    drain();
    wait_played();
    check_answers(wanted, "length error with an unexpected ackID");
    wanted.delete();
    check_equal("length errors", count_length - length_before, 6);
    check_equal("ackID errors behind length errors", count_ackid - ackid_errors_before, 0);
    check_equal("packets discarded behind the cuts", count_discarded - discarded_before, 3);
    check_equal("expected ackID", int'(expected_ackid), ackid);
  endtask

  // Specification, Latency and throughput: with the ring empty the first sample reaches the converter FIFO at
  // edge 9 after the last column, or at edge 10 after a bank conflict, which a packet of 4 or 5 words can't
  // meet. The interface specification's DAC port section gives only the bound of 12. Short packets after a
  // play_reset are probed with the last column on four successive core cycles, so that a stage that
  // loses a cycle on every other edge shows.
  task automatic test_latency_after_play_reset();
    full_rate = 1'b1;
    for (int count = 1; count <= 3; count++) begin
      for (int offset = 0; offset < 4; offset++) begin
        automatic int latency;
        play_rst_n = 1'b0;
        dac_rst_n = 1'b0;
        wait_cycles(20);
        @(posedge clk);
        play_rst_n <= 1'b1;
        fork
          begin
            @(posedge dac_clk);
            dac_rst_n <= 1'b1;
          end
        join_none
        wait_cycles(4 + offset);
        send_packet(ackid, count, 1300 + 4 * count + offset, 1'b1);
        wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
        ackid = (ackid + 1) % 32;
        drain();
        wait_played();
        latency = take_latency();
        $display("latency %0d samples, packet %0d cycles after play_reset: %0d cycles (monitor %0d)", count,
                 4 + offset, latency, latency_last);
        check_equal("latency of a short packet after play_reset", latency, 9);
        check_equal("latency monitor", int'(latency_last), latency);
      end
    end
    full_rate = 1'b0;
    check_answers(wanted, "latency after play_reset");
    wanted.delete();
  endtask

  // Tests that also run alone, from reset, with +test=NAME
  string test_name = "all";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    reset_domains(1'b1, 1'b1, 1'b1);
    case (test_name)
      "all": run_all();
      "length_error_ackid": test_length_error_ackid();
      "latency_after_play_reset": test_latency_after_play_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (errors == 0) begin
      $display("PASS tb_packet_path%s", test_name == "all" ? "" : {" ", test_name});
    end else begin
      $display("FAIL tb_packet_path%s: %0d errors", test_name == "all" ? "" : {" ", test_name}, errors);
    end
    $finish;
  end

  // Default run, every test in order
  task automatic run_all();
    // Good packets, one at a time: latency with the queue empty
    $display("test good packets");
    begin
      automatic int counts[4] = '{1, 2, 127, 128};
      foreach (counts[i]) begin
        send_packet(ackid, counts[i], 100 + i, 1'b1);
        drain();
        wait_played();
        wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
        begin
          automatic int latency = take_latency();
          $display("latency %0d samples: %0d cycles (monitor %0d)", counts[i], latency, latency_last);
          check_equal("latency", latency, 9);
          check_equal("latency monitor", int'(latency_last), latency);
        end
        ackid++;
      end
      check_answers(wanted, "good packets");
      wanted.delete();
      check_equal("expected ackID", int'(expected_ackid), ackid);
      check_equal("underflows after idle gaps", underflows, 0);
    end

    // Back-to-back 128-sample packets at 50 M columns/s
    $display("test Back-to-back 128-sample");
    begin
      // The first part of the stream runs with scan_en high, which holds the storage clock open
      #1000;
      scan_en = 1'b1;
      fork
        begin
          repeat (3000) @(posedge clk);
          #1000;
          scan_en = 1'b0;
        end
      join_none
      sample_timing = 1'b1;
      timed_samples = 0;
      for (int i = 0; i < 40; i++) begin
        send_packet(ackid, 128, 200 + i, 1'b1);
        wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
        ackid = (ackid + 1) % 32;
      end
      drain();
      wait_played();
      sample_timing = 1'b0;
      check_answers(wanted, "stream");
      wanted.delete();
      begin
        automatic real msps = (timed_samples - 1) / ((last_sample_time - first_sample_time) * 1.0e-6);
        $display("FIGURE msps %0.1f over %0d samples, underflows %0d", msps, timed_samples, underflows);
        if (msps < 89.9) begin
          fail($sformatf("stream rate %0.1f MSPS", msps));
        end
      end
      check_equal("underflows in the stream", underflows, 0);
    end

    // Errors: CRC-5, CRC-16, length, ackID; each answered not-accepted, cleared by link-request
    $display("test Errors: CRC-5");
    begin
      automatic int crc5_before = count_crc5;
      send_symbol(3'd7, 1'b1);
      wanted.push_back(answer(ANSWER_NOT_ACCEPTED, ackid, 2));
      send_packet(ackid, 4, 300, 1'b0);
      send_symbol(3'd4);
      wanted.push_back(answer(ANSWER_LINK_RESPONSE, ackid, 16));
      send_packet(ackid, 4, 301, 1'b0, 1'b1);
      wanted.push_back(answer(ANSWER_NOT_ACCEPTED, ackid, 4));
      send_symbol(3'd4);
      wanted.push_back(answer(ANSWER_LINK_RESPONSE, ackid, 16));
      send_packet(ackid, 200, 302, 1'b0);
      wanted.push_back(answer(ANSWER_NOT_ACCEPTED, ackid, 5));
      send_symbol(3'd4);
      wanted.push_back(answer(ANSWER_LINK_RESPONSE, ackid, 16));
      send_packet(ackid, 20, 303, 1'b0, 1'b0, 5);
      send_packet(ackid, 20, 304, 1'b0);
      wanted.push_back(answer(ANSWER_NOT_ACCEPTED, ackid, 5));
      send_symbol(3'd4);
      wanted.push_back(answer(ANSWER_LINK_RESPONSE, ackid, 16));
      send_packet((ackid + 3) % 32, 6, 305, 1'b0);
      wanted.push_back(answer(ANSWER_NOT_ACCEPTED, (ackid + 3) % 32, 1));
      send_symbol(3'd4);
      wanted.push_back(answer(ANSWER_LINK_RESPONSE, ackid, 16));
      send_packet(ackid, 6, 306, 1'b1);
      wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
      ackid = (ackid + 1) % 32;
      drain();
      wait_played();
      check_answers(wanted, "errors");
      wanted.delete();
      check_equal("CRC-5 errors", count_crc5 - crc5_before, 1);
      check_equal("CRC-16 errors", count_crc16, 1);
      check_equal("length errors", count_length, 2);
      check_equal("ackID errors", count_ackid, 1);
      check_equal("discarded", count_discarded, 2);
    end

    $display("test length error with an unexpected ackID");
    test_length_error_ackid();

    // Retry on a full buffer with packets in flight, then restart-from-retry and replay
    $display("test Retry on a full buffer");
    begin
      automatic int first = ackid;
      automatic int discarded_before = count_discarded;
      dac_running = 1'b0;
      for (int i = 0; i < 33; i++) begin
        send_packet((first + i) % 32, 128, 400 + i, i < 30);
        if (i < 30) begin
          wanted.push_back(answer(ANSWER_ACCEPTED, (first + i) % 32, 0));
        end
      end
      wanted.push_back(answer(ANSWER_RETRY, (first + 30) % 32, 0));
      drain();
      check_answers(wanted, "full buffer");
      wanted.delete();
      check_equal("state after retry", int'(accept_state), 1);
      check_equal("discarded behind the retry", count_discarded - discarded_before, 2);
      dac_running = 1'b1;
      wait_cycles(3000);
      send_symbol(3'd3);
      for (int i = 30; i < 33; i++) begin
        send_packet((first + i) % 32, 128, 400 + i, 1'b1);
        wanted.push_back(answer(ANSWER_ACCEPTED, (first + i) % 32, 0));
      end
      ackid = (first + 33) % 32;
      drain();
      wait_played();
      check_answers(wanted, "replay after retry");
      wanted.delete();
      check_equal("underflows after the full buffer", underflows, 0);
    end

    // Stomp in a packet, restart-from-retry, replay
    $display("test Stomp in a packet");
    begin
      send_packet(ackid, 40, 500, 1'b0, 1'b0, 10);
      send_symbol(3'd1);
      wanted.push_back(answer(ANSWER_RETRY, ackid, 0));
      send_packet((ackid + 1) % 32, 8, 501, 1'b0);
      send_symbol(3'd3);
      send_packet(ackid, 40, 500, 1'b1);
      wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
      ackid = (ackid + 1) % 32;
      drain();
      wait_played();
      check_answers(wanted, "stomp");
      wanted.delete();
      check_equal("stomps", count_stomp, 1);
    end

    // Link-request in each state, outside and inside a packet
    $display("test Link-request in each state");
    begin
      send_symbol(3'd4);
      wanted.push_back(answer(ANSWER_LINK_RESPONSE, ackid, 16));
      send_packet(ackid, 30, 600, 1'b0, 1'b0, 6);
      send_symbol(3'd4);
      wanted.push_back(answer(ANSWER_LINK_RESPONSE, ackid, 16));
      send_packet(ackid, 30, 601, 1'b0, 1'b0, 6);
      send_symbol(3'd1);
      wanted.push_back(answer(ANSWER_RETRY, ackid, 0));
      send_symbol(3'd4);
      wanted.push_back(answer(ANSWER_LINK_RESPONSE, ackid, 16));
      send_packet((ackid + 5) % 32, 3, 602, 1'b0);
      wanted.push_back(answer(ANSWER_NOT_ACCEPTED, (ackid + 5) % 32, 1));
      send_packet(ackid, 30, 603, 1'b0, 1'b0, 6);
      send_symbol(3'd4);
      wanted.push_back(answer(ANSWER_LINK_RESPONSE, ackid, 16));
      send_packet(ackid, 3, 604, 1'b1);
      wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
      ackid = (ackid + 1) % 32;
      drain();
      wait_played();
      check_answers(wanted, "link-request");
      wanted.delete();
      check_equal("state after link-request", int'(accept_state), 0);
    end

    // link_reset in mid-traffic keeps the expected ackID
    $display("test link_reset in mid-traffic");
    begin
      send_packet(ackid, 128, 700, 1'b0);
      wait_cycles(60);
      columns.delete();
      expected_samples.delete();
      reset_domains(1'b0, 1'b1, 1'b1, 30);
      answer_log.delete();
      check_equal("expected ackID after link_reset", int'(expected_ackid), ackid);
      check_equal("buffer words after link_reset", int'(buffer_words), 0);
      send_packet(ackid, 9, 701, 1'b1);
      wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
      ackid = (ackid + 1) % 32;
      drain();
      wait_played();
      check_answers(wanted, "link_reset");
      wanted.delete();
    end

    // play_reset drops the queued packets and restarts on a packet boundary
    $display("test play_reset drops");
    begin
      automatic int drops_before = count_play_drops;
      dac_running = 1'b0;
      for (int i = 0; i < 5; i++) begin
        send_packet(ackid, 100, 800 + i, 1'b0);
        wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
        ackid = (ackid + 1) % 32;
      end
      drain();
      check_answers(wanted, "before play_reset");
      wanted.delete();
      play_rst_n = 1'b0;
      dac_rst_n = 1'b0;
      dac_running = 1'b1;
      wait_cycles(30);
      @(posedge clk);
      play_rst_n <= 1'b1;
      @(posedge dac_clk);
      dac_rst_n <= 1'b1;
      wait_cycles(10);
      check_equal("packets dropped by play_reset", count_play_drops - drops_before, 5);
      check_equal("buffer words after play_reset", int'(buffer_words), 0);
      send_packet(ackid, 11, 810, 1'b1);
      wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
      ackid = (ackid + 1) % 32;
      drain();
      wait_played();
      check_answers(wanted, "play_reset");
      wanted.delete();
      begin
        automatic int latency = take_latency();
        $display("latency 11 samples after play_reset: %0d cycles (monitor %0d)", latency, latency_last);
        check_equal("latency after play_reset", latency, 9);
      end
    end

    $display("test latency after play_reset");
    test_latency_after_play_reset();

    // play_reset inside a packet after column 1, released before its CRC column: retry, then replay
    $display("test play_reset inside a packet");
    begin
      send_packet(ackid, 128, 850, 1'b0);
      wanted.push_back(answer(ANSWER_RETRY, ackid, 0));
      send_symbol(3'd3);
      send_packet(ackid, 128, 850, 1'b1);
      wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
      ackid = (ackid + 1) % 32;
      while (!dut.length_valid) begin
        @(posedge clk);
      end
      wait_cycles(4);
      play_rst_n = 1'b0;
      dac_rst_n = 1'b0;
      wait_cycles(20);
      @(posedge clk);
      play_rst_n <= 1'b1;
      @(posedge dac_clk);
      dac_rst_n <= 1'b1;
      drain();
      wait_played();
      check_answers(wanted, "play_reset inside a packet");
      wanted.delete();
    end

    // A stall inside a packet counts underflows; the idle time after it does not
    // 101 cycles give an odd count, so the link_reset test below meets the toggle at 1.
    $display("test underflow inside a packet");
    begin
      automatic int underflows_before = underflows;
      send_packet(ackid, 128, 900, 1'b1);
      wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
      ackid = (ackid + 1) % 32;
      while (samples_seen == 0 || expected_samples.size() > 100) begin
        @(posedge clk);
      end
      force dut.read_grant = 1'b0;
      wait_cycles(101);
      release dut.read_grant;
      drain();
      wait_played();
      check_answers(wanted, "stall");
      wanted.delete();
      if (underflows - underflows_before < 20) begin
        fail($sformatf("%0d underflows counted in a 101-cycle stall", underflows - underflows_before));
      end
      $display("underflows in a forced stall: %0d", underflows - underflows_before);
      check_equal("underflows against the reference after the stall", underflows, underflows_expected);
      underflows_before = underflows;
      wait_cycles(2000);
      check_equal("underflows while idle", underflows - underflows_before, 0);
    end

    // A packet in the first cycle after link_reset ends
    $display("test access right after link_reset");
    begin
      if (underflow_toggle !== 1'b1) begin
        fail("the underflow toggle is 0 before link_reset, so the test does not show that the reset keeps it");
      end
      link_rst_n = 1'b0;
      play_rst_n = 1'b0;
      dac_rst_n = 1'b0;
      wait_cycles(30);
      @(posedge clk);
      link_rst_n <= 1'b1;
      play_rst_n <= 1'b1;
      full_rate = 1'b1;
      send_packet(ackid, 5, 950, 1'b1);
      wanted.push_back(answer(ANSWER_ACCEPTED, ackid, 0));
      ackid = (ackid + 1) % 32;
      @(posedge dac_clk);
      dac_rst_n <= 1'b1;
      drain();
      full_rate = 1'b0;
      wait_played();
      check_answers(wanted, "first cycle after link_reset");
      wanted.delete();
      check_equal("underflows against the reference after link_reset", underflows, underflows_expected);
    end

    check_equal("underflows against the reference", underflows, underflows_expected);
    @(posedge clk);
    #1000;
    check_equal("converter FIFO storage clock edges", storage_edges, storage_open_cycles);
    if (storage_open_cycles < 10000) begin
      fail($sformatf("only %0d cycles with the converter FIFO storage clock open", storage_open_cycles));
    end
    $display("FIGURE latency_cycles %0d (maximum seen by the monitor)", latency_max);
    $display("samples %0d, answers %0d, accepted %0d, retried %0d, discarded %0d, underflows %0d",
             samples_seen, answers_total, count_accepted, count_retried, count_discarded, underflows);
  endtask

  initial begin
    #(20ms);
    $display("FAIL tb_packet_path: time-out");
    $finish;
  end

endmodule
