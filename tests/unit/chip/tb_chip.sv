// Chip testbench of the reset rules, pins only
`timescale 1ns/1ps

module tb_chip;
  import lrx_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 7.5;
  localparam real REF_HALF_NS = 10.0;
  localparam real DAC_HALF_NS = 5.555;
  localparam real SPI_HALF_NS = 50.0;
  localparam real TRAIN_TIMEOUT_NS = 40000.0;

  string test_name = "";
  int    seed = 1;

  logic        core_clk = 1'b0;
  logic        ref_clk = 1'b0;
  logic        dac_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic [3:0]  lane_clk;
  logic [19:0] lane_d;
  logic [15:0] dac_d;
  logic        dac_frame;
  logic        dac_clk_out;
  logic [4:0]  ret_d;
  logic        ret_clk_out;

  lrx_chip dut (
    .lane0_d     (lane_d[4:0]),
    .lane1_d     (lane_d[9:5]),
    .lane2_d     (lane_d[14:10]),
    .lane3_d     (lane_d[19:15]),
    .lane0_clk   (lane_clk[0]),
    .lane1_clk   (lane_clk[1]),
    .lane2_clk   (lane_clk[2]),
    .lane3_clk   (lane_clk[3]),
    .dac_d       (dac_d),
    .dac_frame   (dac_frame),
    .dac_clk_out (dac_clk_out),
    .dac_clk     (dac_clk),
    .ret_d       (ret_d),
    .ret_clk_out (ret_clk_out),
    .ref_clk     (ref_clk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  lrx_tb_dsp dsp (
    .lane_clk    (lane_clk),
    .lane_d      (lane_d),
    .ret_d       (ret_d),
    .ret_clk_out (ret_clk_out)
  );

  // Clocks
  // Each clock finishes its cycle and stays low once its run bit clears.
  bit core_running = 0;
  bit ref_running = 0;
  bit dac_running = 0;

  always begin
    wait (core_running);
    #(CORE_PERIOD_NS / 2.0);
    core_clk = 1'b1;
    #(CORE_PERIOD_NS / 2.0);
    core_clk = 1'b0;
  end

  always begin
    wait (ref_running);
    #(REF_HALF_NS);
    ref_clk = 1'b1;
    #(REF_HALF_NS);
    ref_clk = 1'b0;
  end

  always begin
    wait (dac_running);
    #(DAC_HALF_NS);
    dac_clk = 1'b1;
    #(DAC_HALF_NS);
    dac_clk = 1'b0;
  end

  // The lane transmitters keep their own edge schedule from time zero and skip the edges of a stopped lane
  task automatic stop_clocks();
    core_running = 0;
    ref_running = 0;
    dac_running = 0;
    for (int lane = 0; lane < 4; lane++)
      dsp.lane_stopped[lane] = 1;
    #(2.0 * REF_HALF_NS + 5.0);
  endtask

  task automatic start_other_clocks();
    ref_running = 1;
    #(1.3);
    dac_running = 1;
    for (int lane = 0; lane < 4; lane++)
      dsp.restart_lane(lane);
  endtask

  // Lane timing: one transmit frequency with small offsets per lane, own phases, output delays and skew
  task automatic configure_lanes();
    real tco [4];
    tco = '{1.0, 4.0, 2.0, 3.0};
    for (int lane = 0; lane < 4; lane++) begin
      dsp.lane_half_ns[lane] = 10.0 * (1.0 + real'(40 + random_range(-3, 3)) * 1.0e-6);
      dsp.lane_start_ns[lane] = 0.5 + real'(random_range(0, 190)) / 10.0;
      dsp.lane_tco_ns[lane] = tco[lane];
      dsp.delay_lane(lane, random_range(0, 3), random_range(0, 1) == 1);
    end
  endtask

  // SPI master, mode 0 at 10 MHz
  // A frame can stop after its 31st clock with spi_sclk low, so that a test can place the 32nd rising edge.
  logic [31:0] spi_bits_in;
  realtime     spi_last_edge_time = 0;

  task automatic spi_begin(logic [31:0] bits_out);
    spi_bits_in = '0;
    spi_cs_n = 1'b0;
    for (int index = 0; index < 31; index++) begin
      spi_mosi = bits_out[31 - index];
      #(SPI_HALF_NS);
      spi_sclk = 1'b1;
      spi_bits_in[31 - index] = spi_miso;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    spi_mosi = bits_out[0];
  endtask

  task automatic spi_end(realtime edge_time = 0.0);
    if (edge_time < $realtime + SPI_HALF_NS)
      edge_time = $realtime + SPI_HALF_NS;
    #(edge_time - $realtime);
    spi_sclk = 1'b1;
    spi_last_edge_time = $realtime;
    spi_bits_in[0] = spi_miso;
    #(SPI_HALF_NS);
    spi_sclk = 1'b0;
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_HALF_NS);
  endtask

  task automatic write_register(logic [6:0] address, logic [15:0] data);
    spi_begin({1'b0, address, 8'h00, data});
    spi_end();
  endtask

  task automatic read_register(logic [6:0] address, output logic [15:0] data);
    spi_begin({1'b1, address, 8'h00, 16'h0000});
    spi_end();
    data = spi_bits_in[15:0];
    check(!$isunknown(data), $sformatf("register %02h reads %h", address, data));
  endtask

  // Training
  task automatic wait_trained(string what);
    logic [15:0] status;
    realtime limit;
    limit = $realtime + TRAIN_TIMEOUT_NS;
    while (!(dsp.link_up() && dsp.rx_width == 4 && dsp.rx_active == 4'b1111) && $realtime < limit)
      #100;
    check(dsp.link_up() && dsp.rx_width == 4,
          $sformatf("%s: width x%0d lanes %04b, no x4 width status within %0.0f ns", what, dsp.rx_width,
                    dsp.rx_active, TRAIN_TIMEOUT_NS));
    status = '0;
    while (!status[11] && $realtime < limit + 20000.0)
      read_register(REG_STATUS, status);
    check(status[11] == 1'b1, $sformatf("%s: STATUS %04h, not aligned", what, status));
  endtask

  // Functional power-up
  // rst_n and spi_cs_n start high and low and both move at the first assertion, so every clear in the chip
  // has a falling edge.
  task automatic functional_start();
    configure_lanes();
    #(1.0);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    core_running = 1;
    ref_running = 1;
    dac_running = 1;
    dsp.lanes_running = 1;
    #(200);
    rst_n = 1'b1;
    wait_trained("bring-up");
    dsp.ret_errors_allowed = 0;
  endtask

  // Test-mode reset with every clock stopped, then core_clk alone until test_mode falls
  task automatic test_mode_reset(real pulse_ns, int core_edges);
    test_mode = 1'b1;
    #(5.0);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    dsp.chip_was_reset();
    #(pulse_ns);
    rst_n = 1'b1;
    #(5.0);
    core_running = 1;
    repeat (core_edges)
      @(posedge core_clk);
    @(negedge core_clk);
    test_mode = 1'b0;
    #(1.0);
    start_other_clocks();
  endtask

  //--------------------------------------------------------------------------
  // accept_link_reset: a CONTROL write of link_reset whose last edge is swept across a packet's decision

  // Read-only looks into the chip, used only to aim the sweep and to say where each write landed: the
  // expected ackID moves on the decision edge, and link_rst_n falls when link_reset asserts. Both change
  // only at rising core_clk edges, so they are sampled on the falling edge and dated to the rising one.
  realtime decision_time = -1.0;
  realtime link_reset_time = -1.0;
  logic [4:0] ackid_before = 5'd0;
  logic link_rst_n_before = 1'b0;

  always @(negedge core_clk) begin
    if (dut.expected_ackid !== ackid_before)
      decision_time = $realtime - CORE_PERIOD_NS / 2.0;
    if (dut.link_rst_n === 1'b0 && link_rst_n_before === 1'b1)
      link_reset_time = $realtime - CORE_PERIOD_NS / 2.0;
    ackid_before = dut.expected_ackid;
    link_rst_n_before = dut.link_rst_n;
  end

  int next_seq = 0;

  // One packet in script mode, tagged so that the DSP model records the time of its last column
  function automatic int send_packet(logic [4:0] ackid, int count);
    logic [31:0] words [$];
    column_t column;
    int seq;
    seq = next_seq++;
    build_packet(seq, ackid, count, 0, words);
    column.data = {CHAR_SC, symbol_bits(3'd0, 5'd0, 5'd0, STYPE1_SOP, 3'd0)};
    column.k = 4'b1000;
    column.bad = 4'b0000;
    column.tag = 0;
    column.idle_count = 0;
    dsp.script_queue.push_back(column);
    foreach (words[index]) begin
      column.data = words[index];
      column.k = 4'b0000;
      column.tag = (index == words.size() - 1) ? seq + 1 : 0;
      dsp.script_queue.push_back(column);
    end
    return seq;
  endfunction

  function automatic void expect_accepted(logic [4:0] ackid);
    answer_t answer;
    answer.kind = ANSWER_ACCEPTED;
    answer.ackid = ackid;
    answer.param = 5'd0;
    dsp.script_answers.push_back(answer);
  endfunction

  // The model records the time when the first lane sends the column and moves it on for later lanes. The
  // first value is taken, because the sweep must be aimed before the later lanes have sent it.
  task automatic wait_last_column(int seq, output realtime last_column);
    while (!dsp.last_column_time.exists(seq))
      #(1.0);
    last_column = dsp.last_column_time[seq];
  endtask

  task automatic release_link_reset(string what);
    realtime limit;
    limit = $realtime + 5000.0;
    while (dsp.rx_width != 0 && $realtime < limit)
      #100;
    check(dsp.rx_width == 0, $sformatf("%s: no width status of none during link_reset", what));
    write_register(REG_CONTROL, 16'h0000);
    wait_trained(what);
  endtask

  task automatic test_accept_link_reset();
    localparam real STEP_NS = 2.0;
    int points;
    real from_ns;
    logic [15:0] ackid;
    logic [15:0] accepted;
    logic [15:0] drops;
    logic [15:0] ackid_after;
    logic [15:0] accepted_after;
    logic [15:0] drops_after;
    realtime last_column;
    realtime target;
    realtime edge_time;
    real decision_delay;
    int write_edges;
    real offset;
    int seq;
    int moved;
    int counted;
    int dropped;
    bit seen;
    bit answer_ok;
    int cycle;
    string where;
    int failures_before;
    int accept_misses;
    int answer_misses;
    int late_answer_misses;
    int failed_points;
    int window_points;

    // From 16 ns before the aim to 40 ns after it, about two core cycles before the decision to five after
    points = 29;
    from_ns = -16.0;
    void'($value$plusargs("sweep_points=%d", points));
    void'($value$plusargs("sweep_from_ns=%f", from_ns));
    functional_start();
    dsp.script_mode = 1;
    read_register(REG_ACKID, ackid);

    // Aim: the decision edge after a packet's last column, then the core edge after a write's last SPI edge
    // on which link_reset asserts
    expect_accepted(ackid[4:0]);
    decision_time = -1.0;
    seq = send_packet(ackid[4:0], 2);
    wait_last_column(seq, last_column);
    #(2000);
    check(decision_time > last_column && dsp.script_answers.size() == 0, "aiming packet not accepted");
    decision_delay = decision_time - last_column;
    write_register(REG_CONTROL, CONTROL_LINK_RESET);
    write_edges = int'($ceil((link_reset_time - spi_last_edge_time) / CORE_PERIOD_NS));
    release_link_reset("aiming write");
    $display("aim: decision edge %0.1f ns after the last column, link_reset on core edge %0d after the 32nd SPI edge",
             decision_delay, write_edges);

    read_register(REG_ACKID, ackid);
    read_register(REG_ACCEPTED, accepted);
    read_register(REG_ANSWER_DROPS, drops);
    accept_misses = 0;
    answer_misses = 0;
    late_answer_misses = 0;
    failed_points = 0;
    window_points = 0;
    for (int point = 0; point < points; point++) begin
      offset = from_ns + STEP_NS * real'(point);
      failures_before = failures;
      expect_accepted(ackid[4:0]);
      decision_time = -1.0;

      // The frame waits after its 31st clock for the packet, and its 32nd edge is placed so that link_reset
      // asserts in the cycle after the decision edge at offset 0
      spi_begin({1'b0, REG_CONTROL, 8'h00, CONTROL_LINK_RESET});
      seq = send_packet(ackid[4:0], 2);
      wait_last_column(seq, last_column);
      target = last_column + decision_delay - (real'(write_edges) - 0.5) * CORE_PERIOD_NS + offset;
      check(target > $realtime + SPI_HALF_NS, $sformatf("sweep point %0d aimed at %0.1f ns, too early", point,
                                                        target));
      spi_end(target);
      edge_time = spi_last_edge_time;
      release_link_reset($sformatf("sweep point %0d", point));

      read_register(REG_ACKID, ackid_after);
      read_register(REG_ACCEPTED, accepted_after);
      read_register(REG_ANSWER_DROPS, drops_after);
      seen = dsp.script_answers.size() == 0;
      dsp.script_answers.delete();
      moved = int'(5'(ackid_after[4:0] - ackid[4:0]));
      counted = int'(accepted_after - accepted);
      dropped = int'(drops_after - drops);
      cycle = (decision_time < 0.0) ? 0 : int'((link_reset_time - decision_time) / CORE_PERIOD_NS) + 1;
      window_points += cycle == 1;
      where = $sformatf("sweep point %0d, 32nd edge %0.1f ns after the last column, link_reset %s", point,
                        edge_time - last_column, cycle == 0 ? "before the decision" :
                                                 $sformatf("in core cycle %0d after the decision", cycle));

      // Interface specification, Accept rules: a packet that passes is accepted, committed and moves the
      // expected ackID by one, and ACCEPTED counts it
      check(moved == counted && moved <= 1,
            $sformatf("%s: ACKID %0d -> %0d, ACCEPTED +%0d", where, ackid[4:0], ackid_after[4:0], counted));
      accept_misses += !(moved == counted && moved <= 1);

      // Interface specification, Requests that meet and Return lane: an answer that arrives at the queue in
      // link_reset is lost and counted in ANSWER_DROPS. From cycle 2 on the answer is already queued, and one
      // that the reset flushes from the queue is not counted.
      answer_ok = (cycle <= 1) ? int'(seen) + dropped == moved : dropped == 0;
      check(answer_ok,
            $sformatf("%s: ACKID %0d -> %0d, answer %s, ANSWER_DROPS +%0d", where, ackid[4:0], ackid_after[4:0],
                      seen ? "sent" : "not sent", dropped));
      answer_misses += !answer_ok;
      late_answer_misses += !answer_ok && cycle > 1;

      failed_points += failures != failures_before;
      $display("%s: ACKID +%0d, ACCEPTED +%0d, answer %s, ANSWER_DROPS +%0d: %s", where, moved, counted,
               seen ? "sent" : "not sent", dropped, failures != failures_before ? "FAIL" : "pass");
      ackid = ackid_after;
      accepted = accepted_after;
      drops = drops_after;
    end
    $display("accept_link_reset: %0d of %0d sweep points fail, %0d on ACCEPTED, %0d on the answer", failed_points,
             points, accept_misses, answer_misses);
    $display("accept_link_reset: %0d points in the cycle after the decision, %0d answers missed later", window_points,
             late_answer_misses);
    check(window_points > 0, "no sweep point asserted link_reset in the cycle after the decision");
  endtask

  //--------------------------------------------------------------------------
  // test_mode_power_up: the first reset is a test-mode rst_n with every clock still

  string counter_names [18] = '{"CRC5_ERRORS", "CRC16_ERRORS", "LENGTH_ERRORS", "ACKID_ERRORS", "ACCEPTED",
                                "RETRIED", "DISCARDED", "STOMPS", "LANE0_ERRORS", "LANE1_ERRORS", "LANE2_ERRORS",
                                "LANE3_ERRORS", "IDLE_ERRORS", "REALIGNS", "LANE_FAILS", "UNDERFLOWS", "PLAY_DROPS",
                                "ANSWER_DROPS"};

  task automatic check_reset_value(logic [6:0] address, string name, logic [15:0] wanted);
    logic [15:0] value;
    read_register(address, value);
    check(value === wanted, $sformatf("%s reads %04h after the test-mode power-up, reset value %04h", name, value,
                                      wanted));
  endtask

  task automatic test_test_mode_power_up();
    real pulse_ns;
    int core_edges;
    test_mode = 1'b1;
    pulse_ns = real'(random_range(10, 500)) / 10.0;
    core_edges = random_range(2, 8);
    $display("rst_n low for %0.1f ns, test_mode falls after %0d core_clk edges", pulse_ns, core_edges);
    configure_lanes();
    for (int lane = 0; lane < 4; lane++)
      dsp.lane_stopped[lane] = 1;
    dsp.lanes_running = 1;
    #(1.0);
    test_mode_reset(pulse_ns, core_edges);
    wait_trained("after the test-mode power-up");

    // Interface specification, Resets and Registers: rst_n clears every register and counter to its reset
    // value, with test_mode high and no clock alike. STATUS has no reset value. An event flop that misses the
    // reset passes its power-up value to its counter at the first core_clk edge.
    check_reset_value(REG_ID, "ID", CHIP_ID);
    check_reset_value(REG_CONTROL, "CONTROL", 16'h0000);
    check_reset_value(REG_ACKID, "ACKID", 16'h0000);
    check_reset_value(REG_BUFFER, "BUFFER", 16'h0000);
    check_reset_value(REG_LATENCY, "LATENCY", 16'h0000);
    foreach (counter_names[index])
      check_reset_value(REG_CRC5_ERRORS + 7'(index), counter_names[index], 16'h0000);
  endtask

  //--------------------------------------------------------------------------
  // test_mode_reset_drops: every clock stops while a burst of link-requests overflows the answer queue, then
  // a test-mode rst_n

  task automatic test_test_mode_reset_drops();
    localparam int CASES = 48;
    int burst;
    real stop_delay;
    real pulse_ns;
    int core_edges;
    realtime limit;
    logic [15:0] drops;
    int failures_before;
    int failed_cases;

    functional_start();
    dsp.lossy = 1;
    dsp.errors_expected = 1;
    dsp.timeouts_allowed = 1;
    failed_cases = 0;
    for (int index = 0; index < CASES; index++) begin
      failures_before = failures;
      burst = random_range(50, 90);
      pulse_ns = real'(random_range(10, 500)) / 10.0;
      core_edges = random_range(2, 8);

      dsp.window = 8;
      dsp.count_low = 1;
      dsp.count_high = 128;
      dsp.packets_left = 4;
      dsp.new_packets_allowed = 1;
      limit = $realtime + 60000.0;
      while (!(dsp.packets_left == 0 && dsp.idle()) && $realtime < limit)
        #100;
      dsp.new_packets_allowed = 0;
      check(dsp.idle(), $sformatf("case %0d: %0d packets unanswered", index, dsp.outstanding.size()));

      // The answer queue sends one answer in the time that eight link-requests arrive, so its 32 entries are
      // full after about 36 answers, and the drops last until the last request is answered. A request
      // reaches the accept unit about 220 ns after the DSP sends it.
      dsp.ret_errors_allowed = 1;
      for (int request = 0; request < burst; request++)
        dsp.push_symbol(STYPE1_LINK_REQUEST, 3'b100);
      while (dsp.symbol_queue.size() == burst)
        #(1.0);
      stop_delay = 220.0 + 20.0 * real'(36 + burst) / 2.0 + real'(random_range(-800, 800)) / 10.0;
      #(stop_delay);
      stop_clocks();
      test_mode_reset(pulse_ns, core_edges);
      wait_trained($sformatf("case %0d", index));
      dsp.ret_errors_allowed = 0;

      // Interface specification, Resets: rst_n clears every counter, with test_mode high and no clock alike
      read_register(REG_ANSWER_DROPS, drops);
      check(drops == 16'd0, $sformatf("case %0d: ANSWER_DROPS reads %0d after a test-mode rst_n", index, drops));
      failed_cases += failures != failures_before;
      $display("case %0d: %0d link-requests, clocks stopped %0.1f ns after the first, rst_n low %0.1f ns, %s",
               index, burst, stop_delay, pulse_ns, $sformatf("%0d core_clk edges, ANSWER_DROPS %0d: %s", core_edges,
                                                             drops, failures != failures_before ? "FAIL" : "pass"));
    end
    $display("test_mode_reset_drops: %0d of %0d cases fail", failed_cases, CASES);
  endtask

  //--------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    $display("test %s, seed %0d", test_name, seed);
    wait (dsp.tables_loaded);

    case (test_name)
      "accept_link_reset": test_accept_link_reset();
      "test_mode_power_up": test_test_mode_power_up();
      "test_mode_reset_drops": test_test_mode_reset_drops();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("%s: %0d checks, %0d failed, %0.1f us simulated", test_name, checks, failures, $realtime / 1000.0);
    if (failures == 0 && checks > 0)
      $display("PASS tb_chip %s", test_name);
    else
      $display("FAIL tb_chip %s", test_name);
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0e7);
    fail($sformatf("%s still running", test_name));
    $display("FAIL tb_chip %s", test_name);
    $finish;
  end

endmodule
