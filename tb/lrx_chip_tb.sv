// Electrum-LRX chip testbench, pins only
`timescale 1ns/1ps

module lrx_chip_tb;
  import lrx_tb_pkg::*;

  // Tolerated skew between the earliest and the latest lane, in characters
  localparam int SKEW_LIMIT_CHARACTERS = 26;
  localparam int LATENCY_BOUND = 12;
  // Pin-to-pin time around the core latency: lane capture, decode, elastic FIFO and deskew ahead of edge 0,
  // the converter FIFO crossing and the DAC register after the FIFO write
  localparam real PIN_OVERHEAD_MIN_NS = 30.0;
  localparam real PIN_OVERHEAD_MAX_NS = 400.0;
  // Spread of that overhead between packets: one lane character, one core and one converter cycle
  localparam real PIN_OVERHEAD_SPREAD_NS = 20.0 + 7.5 + 11.11 + 2.0;
  localparam real MSPS_REQUIRED = 90.0;

  real core_period_ns = 7.5;
  real dac_period_ns = 11.11;
  bit  dac_stopped = 0;
  bit  core_stopped = 0;
  real ref_half_ns = 10.0 * (1.0 - 25.0e-6);
  bit  clocks_running = 0;
  real watchdog_ns = 600000.0;
  string test_name = "workload";

  logic        core_clk = 1'b0;
  logic        ref_clk = 1'b0;
  logic        dac_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  lane_clk;
  logic [19:0] lane_d;
  logic [15:0] dac_d;
  logic        dac_frame;
  logic        dac_clk_out;
  logic [4:0]  ret_d;
  logic        ret_clk_out;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;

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

  lrx_tb_spi spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  lrx_tb_dac dac (
    .dac_clk_out (dac_clk_out),
    .dac_d       (dac_d),
    .dac_frame   (dac_frame)
  );

  // Clocks
  // a stopped core clock stays low
  initial begin
    wait (clocks_running);
    forever begin
      #(core_period_ns / 2.0);
      if (!core_stopped || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_running);
    #(1.7);
    // a stopped converter clock stays low
    forever begin
      #(dac_period_ns / 2.0);
      if (!dac_stopped || dac_clk)
        dac_clk = ~dac_clk;
    end
  end

  initial begin
    longint edges;
    realtime edge_time;
    wait (clocks_running);
    edges = 0;
    forever begin
      edge_time = 3.3 + real'(edges) * ref_half_ns;
      #(edge_time - $realtime);
      ref_clk = ~ref_clk;
      edges++;
    end
  end

  // Outputs change only at their launching edges, or to their reset value when a reset asserts
  realtime ref_rise_time = -1.0;
  realtime dac_rise_time = -1.0;
  realtime sclk_fall_time = -1.0;
  realtime cs_edge_time = -1.0;

  always @(posedge ref_clk)
    ref_rise_time = $realtime;

  always @(posedge dac_clk)
    dac_rise_time = $realtime;

  always @(negedge spi_sclk)
    sclk_fall_time = $realtime;

  always @(spi_cs_n)
    cs_edge_time = $realtime;

  always @(ret_d)
    if (rst_n && spi.miso_checked && ret_d != 5'b00000 && $realtime != ref_rise_time)
      fail($sformatf("ret_d changed to %05b away from a rising ref_clk edge", ret_d));

  // A reset may take the DAC pins to the rest value of a format in use at any time, but a change between
  // the two rest values is a format change and waits for a dac_clk edge
  logic [16:0] dac_pins_before = 17'h00000;

  function automatic bit dac_rest(logic [16:0] pins, bit two_complement, bit offset_binary);
    return (pins === 17'h00000 && two_complement) || (pins === {16'h8000, 1'b0} && offset_binary);
  endfunction

  always @(dac_d or dac_frame) begin
    if (rst_n && spi.miso_checked && $realtime != dac_rise_time &&
        !(dac_rest({dac_d, dac_frame}, !dac.format || dac.format_pending, dac.format || dac.format_pending) &&
          !dac_rest(dac_pins_before, 1, 1)))
      fail($sformatf("DAC pins changed to %04h %b away from a rising dac_clk edge", dac_d, dac_frame));
    dac_pins_before = {dac_d, dac_frame};
  end

  always @(spi_miso)
    if (rst_n && spi.miso_checked && spi_miso !== 1'b0 && $realtime != sclk_fall_time &&
        $realtime != cs_edge_time)
      fail("spi_miso rose away from a falling spi_sclk edge");

  // Off while test_mode switches the clock muxes, which may glitch the forwarded clocks
  bit forwarded_checked = 1;

  always @(posedge ret_clk_out)
    if (rst_n && clocks_running && forwarded_checked)
      check(ref_clk === 1'b0, "ret_clk_out rose while ref_clk was high");

  always @(posedge dac_clk_out)
    if (rst_n && clocks_running && forwarded_checked)
      check(dac_clk === 1'b0, "dac_clk_out rose while dac_clk was high");

  // After a reset and before the next packet the DAC port holds its reset value
  bit dac_reset_checked = 0;

  always @(posedge dac_clk_out)
    if (dac_reset_checked && {dac_d, dac_frame} !== {format_selected, 15'h0000, 1'b0}) begin
      fail($sformatf("DAC pins %04h %b after a reset with no packet sent", dac_d, dac_frame));
      dac_reset_checked = 0;
    end

  // CONTROL writes, decoded from the SPI pins
  // Every write that reaches CONTROL is seen here, the runs' raw frames included, so the bench knows the
  // sample format that each one selects. rst_n clears the register and cuts a frame that has begun.
  logic [7:0]  control_written = 8'h00;
  bit          format_selected = 0;
  int          format_generation = 0;
  logic [31:0] monitor_bits = '0;
  int          monitor_count = 0;
  bit          monitor_cut = 0;

  always @(negedge rst_n) begin
    monitor_cut = monitor_count > 0;
    monitor_count = 0;
    control_written = 8'h00;
    format_selected = 0;
    format_generation++;
    dac.format = 0;
    dac.format_pending = 0;
  end

  always @(posedge spi_cs_n) begin
    monitor_count = 0;
    monitor_cut = 0;
  end

  always @(posedge spi_sclk)
    if (!spi_cs_n && rst_n && !test_mode && !monitor_cut) begin
      monitor_bits = {monitor_bits[30:0], spi_mosi};
      monitor_count++;
      if (monitor_count == 32 && !monitor_bits[31] && monitor_bits[30:24] == REG_CONTROL) begin
        control_written = monitor_bits[7:0];
        if (monitor_bits[3] != format_selected) begin
          format_selected = monitor_bits[3];
          format_generation++;
          dac.expect_format(format_selected);
          fork
            format_deadline(format_generation);
          join_none
        end
      end
    end

  function automatic string format_name(bit offset);
    return offset ? "offset binary" : "two's complement";
  endfunction

  // A write takes effect within 4 core cycles after its 32nd rising spi_sclk edge, and a new format is at
  // the pins within four dac_clk edges after that
  task automatic format_deadline(int generation);
    #(4.0 * core_period_ns);
    repeat (4)
      @(posedge dac_clk);
    @(posedge dac_clk_out);
    #(0.1);
    if (generation == format_generation && dac.enabled)
      check(!dac.format_pending, $sformatf("DAC pins still in %s four dac_clk edges after CONTROL bit 3 was written",
                                           format_name(!format_selected)));
  endtask

  // Watchdog
  initial begin
    wait (clocks_running);
    while ($realtime < watchdog_ns)
      #1000;
    $display("watchdog: %s still running at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Lane timing: one transmit frequency with small per-lane offsets, own phases and output delays
  task automatic configure_lanes(bit random_skew);
    real tco [4];
    tco = '{1.0, 4.0, 2.0, 3.0};
    for (int lane = 0; lane < 4; lane++) begin
      dsp.lane_half_ns[lane] = 10.0 * (1.0 + real'(40 + random_range(-3, 3)) * 1.0e-6);
      dsp.lane_start_ns[lane] = 0.5 + real'(random_range(0, 190)) / 10.0;
      dsp.lane_tco_ns[lane] = tco[lane];
      if (random_skew)
        dsp.delay_lane(lane, random_range(0, 3), random_range(0, 1) == 1);
    end
  endtask

  // Vectors from the reference model
  task automatic check_vectors();
    logic [63:0] vectors [0:63];
    logic [31:0] words [$];
    logic [18:0] fields;
    foreach (vectors[index])
      vectors[index] = '0;
    $readmemh("tests/cases/vectors.hex", vectors);
    foreach (vectors[index]) begin
      case (vectors[index][63:56])
        8'h10: begin
          fields = vectors[index][42:24];
          check(symbol_bits(fields[18:16], fields[15:11], fields[10:6], fields[5:3], fields[2:0]) ==
                vectors[index][23:0], $sformatf("CRC-5 of %05h differs from the model", fields));
        end
        8'h11: begin
          build_packet(int'(vectors[index][31:16]), vectors[index][52:48], int'(vectors[index][47:40]) + 1, 0,
                       words);
          check(words[words.size() - 1][31:16] == vectors[index][15:0],
                $sformatf("CRC-16 of packet %0d differs from the model", vectors[index][31:16]));
        end
        8'h12: dsp.bad_code[vectors[index][12]] = vectors[index][9:0];
        8'h13: dsp.misplaced_codes.push_back({vectors[index][16], vectors[index][12], vectors[index][9:0]});
        default: ;
      endcase
    end
    check(dsp.misplaced_codes.size() == 4, "misplaced sub-blocks not loaded");
    check(dsp.code_table[{1'b1, 1'b1, CHAR_K}] == 11'h4FA && dsp.code_table[{1'b0, 1'b0, 8'h00}] == 11'h58B,
          "8b/10b table not loaded");
  endtask

  // Power-up
  // The pins start with rst_n high and spi_cs_n low, and the first rst_n assertion raises spi_cs_n, so
  // every clear in the chip falls once. A clear held low from time zero has no edge, and a simulator's
  // flop that clears only on that edge would keep its random start state where silicon clears it.
  task automatic power_up();
    rst_n = 1'b1;
    spi.spi_cs_n = 1'b0;
    #(1.0);
    rst_n = 1'b0;
    spi.spi_cs_n = 1'b1;
  endtask

  // Chip reset, link bring-up
  task automatic chip_reset(real length_ns);
    rst_n = 1'b0;
    dsp.chip_was_reset();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_link(real timeout_ns, string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!(dsp.link_up() && dsp.tx_width == dsp.rx_width) && $realtime < limit)
      #100;
    check(dsp.link_up(), $sformatf("%s: no width status from the chip within %0.0f ns", what, timeout_ns));
  endtask

  task automatic wait_width(int width, logic [3:0] active, real timeout_ns, string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!(dsp.rx_width == width && dsp.rx_active == active) && $realtime < limit)
      #100;
    check(dsp.rx_width == width && dsp.rx_active == active,
          $sformatf("%s: width x%0d lanes %04b, expected x%0d lanes %04b", what, dsp.rx_width, dsp.rx_active,
                    width, active));
  endtask

  // The DSP waits for the deskew to report alignment before its first packet
  task automatic wait_aligned(string what);
    logic [15:0] value;
    realtime limit;
    limit = $realtime + 30000.0;
    value = '0;
    while (!value[11] && $realtime < limit)
      read_register(REG_STATUS, value);
    check(value[11] == 1'b1, $sformatf("%s: STATUS %04h, not aligned", what, value));
  endtask

  task automatic start_chip();
    configure_lanes(1);
    clocks_running = 1;
    dsp.lanes_running = 1;
    #(200);
    rst_n = 1'b1;
    spi.miso_checked = 1;
    wait_link(20000.0, "bring-up");
    wait_aligned("bring-up");
    spi.expect_masked(REG_STATUS, 16'h3FF0, 16'h0CF0, "STATUS at bring-up");
    dsp.ret_errors_allowed = 0;
    dac.enabled = 1;
  endtask

  // Traffic
  task automatic traffic(int window, int count_low, int count_high, int packets);
    dsp.window = window;
    dsp.count_low = count_low;
    dsp.count_high = count_high;
    dsp.packets_left = packets;
    dsp.new_packets_allowed = 1;
  endtask

  task automatic wait_accepted(int packets, real timeout_ns, string what);
    realtime limit;
    int target;
    target = dsp.accepted_packets + packets;
    limit = $realtime + timeout_ns;
    while (dsp.accepted_packets < target && $realtime < limit)
      #100;
    check(dsp.accepted_packets >= target,
          $sformatf("%s: %0d of %0d packets accepted in %0.0f ns", what, dsp.accepted_packets + packets - target,
                    packets, timeout_ns));
  endtask

  task automatic drain(real timeout_ns, string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (dsp.packets_left > 0 && $realtime < limit)
      #100;
    dsp.new_packets_allowed = 0;
    while (!dsp.idle() && $realtime < limit)
      #100;
    check(dsp.idle(), $sformatf("%s: %0d packets still unanswered", what, dsp.outstanding.size()));
    while (!(dac.last_seq == dsp.last_accepted_seq && dac.packet_done()) && $realtime < limit)
      #100;
    check(dac.last_seq == dsp.last_accepted_seq && dac.packet_done(),
          $sformatf("%s: last packet played %0d, last accepted %0d", what, dac.last_seq, dsp.last_accepted_seq));
    #(1000);
  endtask

  task automatic read_register(logic [6:0] address, output logic [15:0] data);
    spi.read(address, data);
  endtask

  task automatic expect_register(logic [6:0] address, int low, int high, string name);
    spi.expect_register(address, 16'(low), 16'(high), name);
  endtask

  // The DAC pins rest at mid-scale of the selected format while play_reset or link_reset holds the output
  // registers
  task automatic check_rest(string what);
    repeat (4)
      @(posedge dac_clk);
    repeat (4) begin
      @(posedge dac_clk_out);
      check({dac_d, dac_frame} === {format_selected, 15'h0000, 1'b0},
            $sformatf("DAC pins %04h %b during %s in %s", dac_d, dac_frame, what, format_name(format_selected)));
    end
  endtask

  // Soft resets are pulsed with the other CONTROL bits as last written, so the sample format stays
  task automatic soft_reset(logic [15:0] bits);
    spi.write(REG_CONTROL, {8'h00, control_written} | bits);
    if ((bits & (CONTROL_LINK_RESET | CONTROL_PLAY_RESET)) != 16'h0000)
      check_rest((bits & CONTROL_LINK_RESET) != 16'h0000 ? "link_reset" : "play_reset");
    spi.write(REG_CONTROL, {8'h00, control_written} & ~bits);
  endtask

  task automatic read_control(output logic [15:0] value, input string what);
    read_register(REG_CONTROL, value);
    check(value == {8'h00, control_written}, $sformatf("CONTROL reads %04h %s, %04h written", value, what,
                                                       {8'h00, control_written}));
  endtask

  // The DSP's way to change the format: read, modify, write with play_reset asserted
  task automatic select_format(bit offset, string what);
    logic [15:0] value;
    read_control(value, what);
    value = (value & ~CONTROL_OFFSET_BINARY) | (offset ? CONTROL_OFFSET_BINARY : 16'h0000);
    spi.write(REG_CONTROL, value | CONTROL_PLAY_RESET);
    check_rest({"play_reset ", what});
    spi.write(REG_CONTROL, value);
  endtask

  // Script from the reference model
  task automatic wait_script(string what);
    realtime limit;
    limit = $realtime + 100000.0;
    while ((dsp.script_queue.size() > 0 || dsp.script_answers.size() > 0 || dac.expected.size() > 0) &&
           $realtime < limit)
      #100;
    check(dsp.script_queue.size() == 0 && dsp.script_answers.size() == 0 && dac.expected.size() == 0,
          $sformatf("%s: %0d answers and %0d samples missing", what, dsp.script_answers.size(),
                    dac.expected.size()));
    #(2000);
  endtask

  task automatic run_script(string file_name);
    logic [63:0] script [0:4095];
    column_t column;
    answer_t answer;
    expected_sample_t sample;
    foreach (script[index])
      script[index] = '0;
    $readmemh(file_name, script);
    check(script[0] != '0, $sformatf("script %s is empty", file_name));
    dsp.script_mode = 1;
    dac.script_mode = 1;
    foreach (script[index]) begin
      if ($isunknown(script[index]) || script[index][63:56] == 8'h00)
        break;
      column.data = script[index][31:0];
      column.k = script[index][39:36];
      column.bad = script[index][43:40];
      column.tag = 0;
      column.idle_count = 0;
      case (script[index][63:56])
        8'h01: dsp.script_queue.push_back(column);
        8'h02: begin
          column.idle_count = int'(script[index][31:0]);
          dsp.script_queue.push_back(column);
        end
        8'h03: begin
          answer.kind = int'(script[index][17:16]);
          answer.ackid = script[index][12:8];
          answer.param = script[index][4:0];
          dsp.script_answers.push_back(answer);
        end
        8'h04: expect_register(script[index][54:48], int'(script[index][47:32]), int'(script[index][31:16]),
                               $sformatf("%s line %0d register %02h", file_name, index + 2, script[index][54:48]));
        8'h05: wait_script($sformatf("%s line %0d", file_name, index + 2));
        8'h06: begin
          sample.first = script[index][17];
          sample.last = script[index][16];
          sample.sample = script[index][15:0];
          dac.expected.push_back(sample);
        end
        8'h07: spi.write(script[index][54:48], script[index][15:0]);
        8'h08: spi.expect_masked(script[index][54:48], script[index][47:32], script[index][31:16],
                                 $sformatf("%s line %0d register %02h", file_name, index + 2,
                                           script[index][54:48]));
        default: fail($sformatf("%s line %0d: unknown operation", file_name, index + 2));
      endcase
    end
    wait_script(file_name);
    dsp.script_mode = 0;
    dac.script_mode = 0;
    dac.in_packet = 0;
    dac.next_seq = -1;
  endtask

  // Continue the closed-loop sender from the chip's expected ackID
  task automatic resume_link_mode();
    logic [15:0] ackid;
    read_register(REG_ACKID, ackid);
    dsp.next_ackid = ackid[4:0];
    dsp.last_progress = $realtime;
  endtask

  // Counters that must not move in a clean run
  task automatic expect_clean_counters(string what);
    expect_register(REG_CRC5_ERRORS, 0, 0, {what, " CRC5_ERRORS"});
    expect_register(REG_CRC16_ERRORS, 0, 0, {what, " CRC16_ERRORS"});
    expect_register(REG_LENGTH_ERRORS, 0, 0, {what, " LENGTH_ERRORS"});
    expect_register(REG_ACKID_ERRORS, 0, 0, {what, " ACKID_ERRORS"});
    expect_register(REG_UNDERFLOWS, 0, 0, {what, " UNDERFLOWS"});
    expect_register(REG_ANSWER_DROPS, 0, 0, {what, " ANSWER_DROPS"});
    expect_register(REG_LANE_FAILS, 0, 0, {what, " LANE_FAILS"});
    for (int lane = 0; lane < 4; lane++)
      expect_register(REG_LANE0_ERRORS + 7'(lane), 0, 0, $sformatf("%s LANE%0d_ERRORS", what, lane));
  endtask

  //--------------------------------------------------------------------------
  // workload: latency probes, then back-to-back 128-sample packets into a full ring

  task automatic test_workload();
    int counts [6];
    logic [15:0] latency;
    int worst;
    int running_max;
    real overhead;
    real overhead_low;
    real overhead_high;
    real pin_ns;
    real msps;
    realtime limit;
    int seq;
    logic [15:0] buffer_words;
    bit conflict_possible;
    int shortest;
    int longest;
    int conflict_worst;
    int conflicts_seen;

    watchdog_ns = 2500000.0;
    start_chip();
    counts = '{1, 2, 128, 3, 127, 64};
    worst = 0;
    running_max = 0;
    overhead_low = 1.0e9;
    overhead_high = -1.0e9;
    foreach (counts[index]) begin
      // each probe after the first follows a play_reset, so the latency is also taken right after one
      if (index > 0) begin
        reset_window(1);
        soft_reset(CONTROL_PLAY_RESET);
        reset_window(0);
      end
      seq = dsp.next_seq;
      traffic(1, counts[index], counts[index], 1);
      drain(30000.0, $sformatf("latency probe of %0d samples", counts[index]));
      read_register(REG_LATENCY, latency);
      check(dac.first_sample_time.exists(seq) && dsp.last_column_time.exists(seq),
            $sformatf("latency probe %0d not seen at the pins", seq));
      pin_ns = dac.first_sample_time[seq] - dsp.last_column_time[seq];
      overhead = pin_ns - real'(latency[7:0]) * core_period_ns;
      $display("latency probe: %0d samples, LATENCY last %0d max %0d, pins %0.2f ns, overhead %0.2f ns",
               counts[index], latency[7:0], latency[15:8], pin_ns, overhead);
      // the latency table puts the first sample at edge 9, or at 10 after a bank conflict, which needs the
      // CRC word in the bank of word 2 (a packet of 3 modulo 8 words)
      conflict_possible = ((counts[index] + 1) / 2 + 3) % 8 == 3;
      check(latency[7:0] == 8'd9 || (conflict_possible && latency[7:0] == 8'd10),
            $sformatf("LATENCY last is %0d after a %0d-sample packet", latency[7:0], counts[index]));
      running_max = (int'(latency[7:0]) > running_max) ? int'(latency[7:0]) : running_max;
      check(int'(latency[15:8]) == running_max, $sformatf("LATENCY max %0d, largest last value %0d",
                                                          latency[15:8], running_max));
      check(overhead >= PIN_OVERHEAD_MIN_NS && overhead <= PIN_OVERHEAD_MAX_NS,
            $sformatf("pin latency %0.2f ns does not fit LATENCY %0d", pin_ns, latency[7:0]));
      if (counts[index] == 1)
        shortest = int'(latency[7:0]);
      if (counts[index] == 128)
        longest = int'(latency[7:0]);
      overhead_low = (overhead < overhead_low) ? overhead : overhead_low;
      overhead_high = (overhead > overhead_high) ? overhead : overhead_high;
      worst = (int'(latency[15:8]) > worst) ? int'(latency[15:8]) : worst;
    end
    check(overhead_high - overhead_low <= PIN_OVERHEAD_SPREAD_NS,
          $sformatf("pin latency minus LATENCY spreads %0.2f ns over the probes", overhead_high - overhead_low));
    $display("FIGURE latency_cycles %0d", worst);
    check(worst <= LATENCY_BOUND, $sformatf("latency %0d core cycles over the bound of %0d", worst, LATENCY_BOUND));

    // Sustained stream until the ring is full and retries have run for a while, in offset binary
    reset_window(1);
    select_format(1, "before the stream");
    reset_window(0);
    traffic(31, 128, 128, -1);
    limit = $realtime + 2000000.0;
    while (dac.packets < 8 && $realtime < limit)
      #100;
    dac.window_start = $realtime;
    dac.window_end = 1.0e12;
    while (dsp.retry_answers == 0 && $realtime < limit)
      #1000;
    check(dsp.retry_answers > 0, "the ring never filled during the stream");
    read_register(REG_BUFFER, buffer_words);
    $display("ring full at %0.1f us: BUFFER %0d words", $realtime / 1000.0, buffer_words);
    check(buffer_words >= 16'd1700 && buffer_words <= 16'd2048, $sformatf("BUFFER %0d with the ring full",
                                                                         buffer_words));
    #(60000);
    dac.window_end = $realtime;
    drain(200000.0, "stream");
    msps = real'(dac.window_samples) * 1000.0 / (dac.window_end - dac.window_start);
    $display("stream: %0d packets accepted, %0d retries, window %0.1f us with %0d samples and %0d holds",
             dsp.accepted_packets, dsp.retry_answers, (dac.window_end - dac.window_start) / 1000.0,
             dac.window_samples, dac.window_holds);
    $display("FIGURE msps %0.2f", msps);
    check(msps >= MSPS_REQUIRED, $sformatf("%0.2f samples per microsecond at the DAC", msps));
    check(dac.window_holds == 0, $sformatf("%0d converter underflows in the stream", dac.window_holds));
    expect_register(REG_ACCEPTED, dsp.accepted_packets, dsp.accepted_packets, "ACCEPTED");
    expect_register(REG_RETRIED, dsp.retry_answers, dsp.retry_answers, "RETRIED");
    expect_register(REG_BUFFER, 0, 0, "BUFFER after the stream");
    expect_clean_counters("workload");

    // Bank conflict candidates: a packet with the next one right behind it, at each word count modulo 8 (4 to
    // 11 words), and the 67-word packet above, whose CRC word shares the bank of word 2. A conflict costs the
    // read of word 2 or 1 one cycle, edge 10 of the latency table.
    conflict_worst = longest;
    conflicts_seen = (longest == 10);
    for (int words = 4; words < 12; words++) begin
      spi.write(REG_LATENCY, 16'h0000);
      traffic(2, 2 * words - 7, 2 * words - 7, 2);
      drain(30000.0, $sformatf("latency probe of %0d words with a packet behind it", words));
      read_register(REG_LATENCY, latency);
      $display("latency probe: %0d words and a packet behind it, LATENCY max %0d", words, latency[15:8]);
      check(latency[15:8] == 8'd9 || latency[15:8] == 8'd10,
            $sformatf("LATENCY max is %0d after %0d words with a packet behind it", latency[15:8], words));
      conflict_worst = (int'(latency[15:8]) > conflict_worst) ? int'(latency[15:8]) : conflict_worst;
      conflicts_seen += (latency[15:8] == 8'd10);
    end
    $display("latency case shortest: %0d core cycles", shortest);
    $display("latency case longest: %0d core cycles", longest);
    $display("latency case bank_conflict: %0d core cycles, largest of 9 candidates, %0d with the extra cycle",
             conflict_worst, conflicts_seen);
    check(shortest <= LATENCY_BOUND && longest <= LATENCY_BOUND && conflict_worst <= LATENCY_BOUND,
          $sformatf("latency cases %0d, %0d and %0d core cycles against the bound of %0d", shortest, longest,
                    conflict_worst, LATENCY_BOUND));

    // Format changes in a stream of full packets without play_reset: every sample leaves whole in one
    // format, and the new one is at the pins within four dac_clk edges
    traffic(31, 128, 128, -1);
    wait_accepted(4, 40000.0, "before the format changes");
    for (int change = 0; change < 4; change++) begin
      #(real'(random_range(0, 1400)));
      spi.write(REG_CONTROL, {8'h00, control_written ^ CONTROL_OFFSET_BINARY[7:0]});
      wait_accepted(2, 40000.0, $sformatf("after format change %0d", change));
    end
    drain(80000.0, "format changes");
    $display("format changes: %0d at the pins, %0d inside a packet", dac.format_changes,
             dac.format_changes_in_packet);
    check(dac.format_changes == 5 && dac.format_changes_in_packet >= 2,
          $sformatf("%0d format changes at the pins, %0d inside a packet", dac.format_changes,
                    dac.format_changes_in_packet));
    expect_register(REG_CONTROL, CONTROL_OFFSET_BINARY, CONTROL_OFFSET_BINARY, "CONTROL after the format changes");
    expect_register(REG_UNDERFLOWS, 0, 0, "UNDERFLOWS after the format changes");
  endtask

  //--------------------------------------------------------------------------
  // errors: the model's script, then bad CRC-16 packets in closed loop

  task automatic test_errors();
    logic [15:0] crc16_before;
    logic [15:0] realigns_before;
    logic [15:0] length_before;
    logic [15:0] lane_errors [4];
    logic [15:0] value;
    logic [15:0] idle_before;
    start_chip();
    run_script("tests/cases/errors.hex");
    resume_link_mode();
    read_register(REG_CRC16_ERRORS, crc16_before);
    dsp.errors_expected = 1;
    traffic(8, 1, 128, 40);
    for (int index = 0; index < 6; index++) begin
      wait_accepted(5, 40000.0, "bad CRC-16 in closed loop");
      dsp.inject_bad_crc = 1;
    end
    // a corrupted idle character on lane 2 right before a start-of-packet symbol (C3)
    drain(60000.0, "errors");
    dsp.bad_idle_before_sop = 4'b0100;
    traffic(8, 1, 128, 3);
    drain(60000.0, "packets after a corrupted idle");
    check(dsp.bad_idle_before_sop == 4'b0000, "no corrupted idle sent");
    expect_register(REG_IDLE_ERRORS, 1, 1, "IDLE_ERRORS after one corrupted idle");
    expect_register(REG_LANE0_ERRORS + 7'd2, 1, 1, "LANE2_ERRORS after one corrupted idle");
    // a data character turned into /R/ on lane 1: the deskew fills the column with an error character
    read_register(REG_REALIGNS, realigns_before);
    dsp.lose_char_lane = 1;
    traffic(8, 16, 128, 3);
    drain(60000.0, "packets after a lost character");
    check(dsp.lose_char_lane < 0, "no character lost");
    check(dsp.not_accepted_answers == 7, $sformatf("%0d not-accepted after 6 bad packets and a lost character",
                                                   dsp.not_accepted_answers));
    expect_register(REG_REALIGNS, realigns_before, realigns_before, "REALIGNS after a lost character");
    expect_register(REG_LANE_FAILS, 0, 0, "LANE_FAILS after a lost character");
    // a count over 128 whose columns fit the count's low seven bits: not-accepted cause 5
    read_register(REG_LENGTH_ERRORS, length_before);
    dsp.inject_count_over = 1;
    traffic(8, 2, 100, 2);
    drain(60000.0, "packets after a count over 128");
    check(dsp.not_accepted_answers == 8 && dsp.last_cause == 5'd5,
          $sformatf("%0d not-accepted, the last with cause %0d, after a count over 128", dsp.not_accepted_answers,
                    dsp.last_cause));
    expect_register(REG_LENGTH_ERRORS, length_before + 1, length_before + 1, "LENGTH_ERRORS after a count over 128");
    // and a count of 256 with all its 131 columns
    dsp.inject_count_full = 1;
    traffic(8, 2, 100, 2);
    drain(60000.0, "packets after a count of 256");
    check(dsp.not_accepted_answers == 9 && dsp.last_cause == 5'd5,
          $sformatf("%0d not-accepted, the last with cause %0d, after a count of 256", dsp.not_accepted_answers,
                    dsp.last_cause));
    expect_register(REG_LENGTH_ERRORS, length_before + 2, length_before + 2, "LENGTH_ERRORS after a count of 256");
    check(dsp.bad_crc_sent == 6, $sformatf("%0d bad packets sent", dsp.bad_crc_sent));
    expect_register(REG_CRC16_ERRORS, crc16_before + 6, crc16_before + 7, "CRC16_ERRORS after closed loop");
    expect_register(REG_UNDERFLOWS, 0, 0, "UNDERFLOWS");

    // every lane slips by half a character during link_reset, with commas at the new offset every fifth
    // character and one error character in five at the old one: each lane must realign on the commas
    reset_window(1);
    spi.write(REG_CONTROL, CONTROL_LINK_RESET);
    for (int lane = 0; lane < 4; lane++)
      read_register(REG_LANE0_ERRORS + 7'(lane), lane_errors[lane]);
    dsp.slip_pattern = 1;
    #(200);
    for (int lane = 0; lane < 4; lane++)
      dsp.slip_lane(lane);
    #(8000);
    spi.expect_masked(REG_STATUS, 16'h000F, 16'h000F, "lane_sync after a slip of half a character");
    for (int lane = 0; lane < 4; lane++) begin
      read_register(REG_LANE0_ERRORS + 7'(lane), value);
      $display("slip: LANE%0d_ERRORS %0d -> %0d", lane, lane_errors[lane], value);
      check(value > lane_errors[lane] && value <= lane_errors[lane] + 12,
            $sformatf("LANE%0d_ERRORS %0d -> %0d over a slip of half a character", lane, lane_errors[lane], value));
    end
    dsp.slip_pattern = 0;

    // after a loss of sync, commas two at a time between code errors never lock a lane, so no lane delivers
    // an error character and the lane error counters stand still
    dsp.lane_corrupt = '{1, 1, 1, 1};
    #(2000);
    dsp.comma_pair_pattern = 1;
    dsp.lane_corrupt = '{0, 0, 0, 0};
    #(2000);
    for (int lane = 0; lane < 4; lane++)
      read_register(REG_LANE0_ERRORS + 7'(lane), lane_errors[lane]);
    #(6000);
    spi.expect_masked(REG_STATUS, 16'h000F, 16'h0000, "lane_sync with two commas between code errors");
    for (int lane = 0; lane < 4; lane++)
      expect_register(REG_LANE0_ERRORS + 7'(lane), lane_errors[lane], lane_errors[lane],
                      $sformatf("LANE%0d_ERRORS with two commas between code errors", lane));
    dsp.comma_pair_pattern = 0;
    #(2000);
    spi.expect_masked(REG_STATUS, 16'h000F, 16'h000F, "lane_sync on plain idle");
    spi.write(REG_CONTROL, 16'h0000);
    wait_width(4, 4'b1111, 20000.0, "training after the slip");
    reset_window(0);
    traffic(8, 1, 128, 4);
    drain(60000.0, "packets after the slip");

    // misplaced sub-blocks in idle, one at a time on every lane: each is one error character, popped alone
    read_register(REG_IDLE_ERRORS, idle_before);
    read_register(REG_REALIGNS, realigns_before);
    for (int lane = 0; lane < 4; lane++)
      read_register(REG_LANE0_ERRORS + 7'(lane), lane_errors[lane]);
    for (int lane = 0; lane < 4; lane++) begin
      foreach (dsp.misplaced_codes[index]) begin
        dsp.inject_queue[lane].push_back(dsp.misplaced_codes[index]);
        while (dsp.inject_queue[lane].size() > 0)
          #(100);
        #(1000);
      end
    end
    for (int lane = 0; lane < 4; lane++)
      expect_register(REG_LANE0_ERRORS + 7'(lane), lane_errors[lane] + 4, lane_errors[lane] + 4,
                      $sformatf("LANE%0d_ERRORS after four misplaced sub-blocks", lane));
    expect_register(REG_IDLE_ERRORS, idle_before + 16, idle_before + 16, "IDLE_ERRORS after 16 misplaced sub-blocks");
    expect_register(REG_REALIGNS, realigns_before, realigns_before, "REALIGNS after misplaced sub-blocks");
    expect_register(REG_LANE_FAILS, 0, 0, "LANE_FAILS after misplaced sub-blocks");
    traffic(8, 1, 128, 4);
    drain(60000.0, "packets after misplaced sub-blocks");
  endtask

  //--------------------------------------------------------------------------
  // stomp: the model's script, then random stomps with every sample checked

  task automatic test_stomp();
    logic [15:0] stomps_before;
    logic [15:0] retried_before;
    logic [15:0] accepted_before;
    start_chip();
    run_script("tests/cases/stomp.hex");
    resume_link_mode();
    read_register(REG_STOMPS, stomps_before);
    read_register(REG_RETRIED, retried_before);
    read_register(REG_ACCEPTED, accepted_before);
    dsp.stomp_percent = 30;
    traffic(31, 1, 128, 80);
    wait_accepted(80, 250000.0, "stomped stream");
    dsp.stomp_percent = 0;
    drain(60000.0, "stomp");
    $display("stomp: %0d stomps, %0d retries, %0d accepted, at most %0d packets in flight behind a stomped one",
             dsp.stomps_sent, dsp.retry_answers, dsp.accepted_packets, dsp.most_in_flight);
    check(dsp.stomps_sent > 10, $sformatf("only %0d stomps sent", dsp.stomps_sent));
    check(dsp.most_in_flight >= 2, $sformatf("at most %0d packets in flight behind a stomped one",
                                             dsp.most_in_flight));
    check(dsp.retry_answers > 0 && dsp.retry_answers <= dsp.stomps_sent,
          $sformatf("%0d retries for %0d stomps", dsp.retry_answers, dsp.stomps_sent));
    expect_register(REG_STOMPS, stomps_before + dsp.stomps_sent, stomps_before + dsp.stomps_sent, "STOMPS");
    expect_register(REG_RETRIED, retried_before + dsp.retry_answers, retried_before + dsp.retry_answers,
                    "RETRIED");
    expect_register(REG_ACCEPTED, accepted_before + dsp.accepted_packets, accepted_before + dsp.accepted_packets,
                    "ACCEPTED");
    expect_register(REG_UNDERFLOWS, 0, 0, "UNDERFLOWS");
  endtask

  //--------------------------------------------------------------------------
  // retry: a slow converter clock keeps the ring full, so retries with several packets in flight repeat

  task automatic test_retry();
    logic [15:0] buffer_words;
    logic [15:0] discarded;
    realtime limit;
    watchdog_ns = 600000.0;
    // 25 MHz unless +dac_period_ns says otherwise
    if (!$test$plusargs("dac_period_ns="))
      dac_period_ns = 40.0;
    $display("converter clock %0.2f ns", dac_period_ns);
    start_chip();
    traffic(31, 1, 48, -1);
    limit = $realtime + 200000.0;
    while (dsp.retry_answers == 0 && $realtime < limit)
      #500;
    check(dsp.retry_answers > 0, "no retry: the ring never filled");
    read_register(REG_BUFFER, buffer_words);
    $display("ring full at %0.1f us: BUFFER %0d words", $realtime / 1000.0, buffer_words);
    check(buffer_words >= 16'd1900 && buffer_words <= 16'd2048, $sformatf("BUFFER %0d with the ring full",
                                                                         buffer_words));
    limit = $realtime + 200000.0;
    while (!(dsp.retry_answers >= 20 && dsp.most_in_flight >= 4) && $realtime < limit)
      #500;
    drain(200000.0, "retry");
    read_register(REG_DISCARDED, discarded);
    $display("retry: %0d accepted, %0d retries, at most %0d packets in flight behind a retried one, DISCARDED %0d",
             dsp.accepted_packets, dsp.retry_answers, dsp.most_in_flight, discarded);
    check(dsp.retry_answers >= 20, $sformatf("only %0d retries", dsp.retry_answers));
    check(dsp.most_in_flight >= 3, $sformatf("at most %0d packets in flight behind a retried one",
                                             dsp.most_in_flight));
    check(discarded >= dsp.discards_low && discarded <= dsp.discards_high,
          $sformatf("DISCARDED %0d, packets sent behind retried ones %0d to %0d", discarded, dsp.discards_low,
                    dsp.discards_high));
    check(dac.holds == 0, $sformatf("%0d converter underflows with a full ring", dac.holds));
    expect_register(REG_RETRIED, dsp.retry_answers, dsp.retry_answers, "RETRIED");
    expect_register(REG_ACCEPTED, dsp.accepted_packets, dsp.accepted_packets, "ACCEPTED");
    expect_register(REG_BUFFER, 0, 0, "BUFFER after the stream");
    expect_clean_counters("retry");
  endtask

  //--------------------------------------------------------------------------
  // lost_answers: each answer type lost once, then a lost width status symbol (C2)

  task automatic drop_and_wait(int kind, string what);
    realtime limit;
    dsp.drop_next[kind] = 1;
    limit = $realtime + 80000.0;
    while (dsp.drop_next[kind] && $realtime < limit)
      #100;
    check(!dsp.drop_next[kind], $sformatf("%s: no answer to drop", what));
    wait_accepted(6, 80000.0, {what, " recovery"});
  endtask

  task automatic test_lost_answers();
    int timeouts_before;
    watchdog_ns = 900000.0;
    start_chip();
    dsp.lossy = 1;
    dsp.errors_expected = 1;
    dsp.timeouts_allowed = 1;
    traffic(31, 1, 128, -1);
    wait_accepted(10, 40000.0, "start");

    // accepted lost inside a stream: the next accepted covers it
    drop_and_wait(ANSWER_ACCEPTED, "accepted lost mid-stream");

    // accepted lost for the last packet: only the time-out recovers
    drain(60000.0, "before the lost last answer");
    timeouts_before = dsp.timeouts;
    dsp.drop_next[ANSWER_ACCEPTED] = 1;
    traffic(31, 1, 128, 1);
    drain(60000.0, "accepted lost at the end");
    check(dsp.timeouts > timeouts_before, "the lost last answer needed no time-out");

    // retry lost: the chip stays retry-stopped until the link-request
    traffic(31, 1, 128, -1);
    timeouts_before = dsp.timeouts;
    dsp.inject_stomp = 1;
    drop_and_wait(ANSWER_RETRY, "retry lost");
    check(dsp.timeouts > timeouts_before, "the lost retry needed no time-out");

    // not-accepted lost: the chip stays error-stopped until the link-request
    timeouts_before = dsp.timeouts;
    dsp.inject_bad_crc = 1;
    drop_and_wait(ANSWER_NOT_ACCEPTED, "not-accepted lost");
    check(dsp.timeouts > timeouts_before, "the lost not-accepted needed no time-out");

    // link-response lost: the link-request is sent again
    timeouts_before = dsp.timeouts;
    dsp.inject_bad_crc = 1;
    drop_and_wait(ANSWER_LINK_RESPONSE, "link-response lost");
    check(dsp.timeouts > timeouts_before, "the lost link-response needed no time-out");

    // C2: the width status after a lane reset is lost, the repeated one after clock compensation recovers
    dsp.drop_next[ANSWER_WIDTH] = 1;
    soft_reset(16'h0080);
    begin
      realtime limit;
      limit = $realtime + 300000.0;
      while (!(dsp.rx_width == 2 && dsp.rx_active == 4'b0011) && $realtime < limit)
        #500;
      check(!dsp.drop_next[ANSWER_WIDTH], "the width status after the lane reset was not dropped");
      check(dsp.rx_width == 2 && dsp.rx_active == 4'b0011,
            $sformatf("width x%0d lanes %04b after a lost width status, expected x2 lanes 0011", dsp.rx_width,
                      dsp.rx_active));
    end
    wait_accepted(10, 60000.0, "after the repeated width status");
    drain(100000.0, "lost_answers");
    check(dsp.periodic_width_symbols > 0, "no width status after a clock compensation sequence");
    $display("lost_answers: %0d time-outs, %0d link-requests, %0d dropped, %0d accepted", dsp.timeouts,
             dsp.link_requests, dsp.answers_dropped, dsp.accepted_packets);
    expect_register(REG_ACCEPTED, dsp.accepted_packets, dsp.accepted_packets, "ACCEPTED");
    expect_register(REG_UNDERFLOWS, 0, 0, "UNDERFLOWS");
  endtask

  //--------------------------------------------------------------------------
  // short_packets: 1-sample packets back to back, every answer in order (R2)

  task automatic test_short_packets();
    start_chip();
    traffic(31, 1, 1, 700);
    wait_accepted(700, 300000.0, "short packets");
    drain(50000.0, "short packets");
    check(dac.packets == 700, $sformatf("%0d of 700 packets played", dac.packets));
    check(dsp.timeouts == 0 && dsp.retry_answers == 0, "time-outs or retries with short packets");
    expect_register(REG_ACCEPTED, 700, 700, "ACCEPTED");
    expect_register(REG_RETRIED, 0, 0, "RETRIED");
    expect_clean_counters("short packets");
  endtask

  //--------------------------------------------------------------------------
  // lane_failure: sync loss to x2 and x1, then a lane clock that stops (C1)

  // Once the DSP stripes for the new width, packets must flow with no error and no time-out, with /PD/
  // delimiters, NOP and end-of-packet symbols inside packets, stomps, and a corrupted idle on an active lane
  task automatic clean_phase(int packets, string what);
    logic [15:0] idle_before;
    read_register(REG_IDLE_ERRORS, idle_before);
    dsp.errors_expected = 0;
    dsp.timeouts_allowed = 0;
    dsp.pd_percent = 50;
    dsp.nop_percent = 10;
    dsp.stomp_percent = 20;
    dsp.bad_idle_before_sop = 4'b0001 << dsp.tx_lanes[0];
    wait_accepted(packets, 120000.0, what);
    dsp.pd_percent = 0;
    dsp.nop_percent = 0;
    dsp.stomp_percent = 0;
    check(dsp.bad_idle_before_sop == 4'b0000, {what, ": no corrupted idle sent"});
    expect_register(REG_IDLE_ERRORS, idle_before + 1, idle_before + 1, {what, ": IDLE_ERRORS"});
    // in x2 and x1 a column starts only at /SC/ or /PD/, so a data character in idle starts none
    if (dsp.tx_width < 4) begin
      dsp.stray_before_sop = 1;
      wait_accepted(3, 60000.0, {what, ": packets after a data character in idle"});
      check(!dsp.stray_before_sop, {what, ": no data character sent in idle"});
    end
    dsp.errors_expected = 1;
    dsp.timeouts_allowed = 1;
  endtask

  task automatic test_lane_failure();
    logic [15:0] fails;
    watchdog_ns = 900000.0;
    start_chip();
    dsp.errors_expected = 1;
    dsp.lossy = 1;
    dsp.timeouts_allowed = 1;
    traffic(31, 1, 128, -1);
    wait_accepted(10, 40000.0, "x4");

    dsp.lane_corrupt[2] = 1;
    wait_width(2, 4'b0011, 10000.0, "lane 2 sync loss");
    spi.expect_masked(REG_STATUS, 16'h0004, 16'h0000, "STATUS lane_sync of the corrupted lane 2");
    dsp.lane_corrupt[2] = 0;
    wait_accepted(10, 60000.0, "x2 on lanes 0 and 1");
    clean_phase(12, "clean x2 on lanes 0 and 1");
    spi.expect_masked(REG_STATUS, 16'h07F0, 16'h0230, "STATUS width x2 lanes 0011");

    dsp.lane_corrupt[1] = 1;
    wait_width(1, 4'b0001, 10000.0, "lane 1 sync loss");
    dsp.lane_corrupt[1] = 0;
    wait_accepted(6, 80000.0, "x1 on lane 0");
    clean_phase(8, "clean x1 on lane 0");
    spi.expect_masked(REG_STATUS, 16'h07F0, 16'h0110, "STATUS width x1 lanes 0001");

    dac.gap_allowed = 1;
    dac.cut_allowed = 1;
    soft_reset(CONTROL_LINK_RESET);
    wait_width(4, 4'b1111, 20000.0, "retraining after link_reset");
    wait_accepted(6, 60000.0, "x4 after link_reset");
    dac.gap_allowed = 0;
    dac.cut_allowed = 0;

    // lane 3's clock stops, five times; the first time the width status that follows is lost (C1, C2)
    for (int episode = 0; episode < 5; episode++) begin
      if (episode > 0) begin
        dsp.restart_lane(3);
        reset_window(1);
        soft_reset(CONTROL_LINK_RESET);
        wait_width(4, 4'b1111, 20000.0, "retraining with lane 3 running again");
        wait_accepted(6, 60000.0, "x4 with lane 3 running again");
        reset_window(0);
        #(real'(random_range(0, 5000)));
      end
      dsp.drop_next[ANSWER_WIDTH] = episode == 0;
      dsp.lane_stopped[3] = 1;
      wait_width(2, 4'b0011, 250000.0, $sformatf("lane 3 clock stopped, episode %0d", episode));
      check(!dsp.drop_next[ANSWER_WIDTH], "no width status was lost");
      wait_accepted(10, 60000.0, "x2 with lane 3 dead");
      clean_phase(6, "clean x2 with lane 3 dead");
    end
    // lane 2's clock stops and a link_reset follows while it is still stopped: the link trains x2 again
    dsp.restart_lane(3);
    reset_window(1);
    soft_reset(CONTROL_LINK_RESET);
    wait_width(4, 4'b1111, 20000.0, "retraining with lane 3 running again");
    wait_accepted(6, 60000.0, "x4 with lane 3 running again");
    dsp.lane_stopped[2] = 1;
    wait_width(2, 4'b0011, 250000.0, "lane 2 clock stopped");
    wait_accepted(6, 60000.0, "x2 with lane 2 dead");

    // lane 1 then loses sync: lane 2 has delivered nothing since it failed, so the link narrows to x1 on
    // lane 0 with exactly one more lane failure
    read_register(REG_LANE_FAILS, fails);
    dsp.lane_corrupt[1] = 1;
    begin
      realtime limit;
      limit = $realtime + 20000.0;
      while (!(dsp.rx_width == 1 && dsp.rx_active == 4'b0001) && $realtime < limit) begin
        check(dsp.rx_active != 4'b1100, "x2 on lanes 2 and 3 announced with lane 2 dead");
        #(100);
      end
    end
    wait_width(1, 4'b0001, 0.0, "lane 1 sync loss with lane 2 dead");
    dsp.lane_corrupt[1] = 0;
    wait_accepted(4, 80000.0, "x1 on lane 0 with lane 2 dead");
    expect_register(REG_LANE_FAILS, fails + 1, fails + 1, "LANE_FAILS after lane 1's sync loss with lane 2 dead");

    // lanes 0, 1 and 3 are reset, so no good lane is left: the chip waits for a lane that delivers
    // characters, which lane 2 never does, and counts two more lane failures (lane 1 had already failed)
    spi.write(REG_CONTROL, 16'h00B0);
    wait_width(0, 4'b0000, 10000.0, "lanes 0, 1 and 3 in reset with lane 2 dead");
    spi.write(REG_CONTROL, 16'h0000);
    begin
      realtime limit;
      limit = $realtime + 40000.0;
      while (!(dsp.rx_width != 0 && dsp.rx_active[2] == 1'b0) && $realtime < limit) begin
        check(dsp.rx_active[2] == 1'b0, "lane 2 announced while its clock is stopped");
        #(100);
      end
      check(dsp.rx_width != 0 && dsp.rx_active[2] == 1'b0,
            $sformatf("no link without lane 2 after lanes 0, 1 and 3 were reset: x%0d lanes %04b", dsp.rx_width,
                      dsp.rx_active));
    end
    expect_register(REG_LANE_FAILS, fails + 3, fails + 3,
                    "LANE_FAILS after lanes 0, 1 and 3 were reset with lane 2 dead");
    soft_reset(CONTROL_LINK_RESET);
    begin
      realtime limit;
      limit = $realtime + 100000.0;
      while (!(dsp.rx_width == 2 && dsp.rx_active == 4'b0011) && $realtime < limit) begin
        check(dsp.rx_width != 4, "x4 announced with lane 2 dead");
        #(100);
      end
    end
    wait_width(2, 4'b0011, 0.0, "link_reset with lane 2 dead");
    wait_accepted(6, 60000.0, "x2 after a link_reset with lane 2 dead");
    dsp.restart_lane(2);
    soft_reset(CONTROL_LINK_RESET);
    wait_width(4, 4'b1111, 20000.0, "retraining with lane 2 running again");
    wait_accepted(6, 60000.0, "x4 with lane 2 running again");
    reset_window(0);
    drain(100000.0, "lane_failure");
    read_register(REG_LANE_FAILS, fails);
    check(fails >= 7, $sformatf("LANE_FAILS %0d after seven failures", fails));
    expect_register(REG_UNDERFLOWS, 0, 0, "UNDERFLOWS");
  endtask

  //--------------------------------------------------------------------------
  // skew: the tolerated skew in both directions from several start phases, and a corrupted idle (C3)

  task automatic test_skew();
    int target [4];
    int current [4];
    int shift;
    int difference;
    logic [15:0] idle_before;
    logic [15:0] idle_after;
    logic [15:0] lane_before;
    logic [15:0] lane_after;
    logic [15:0] realigns_before;
    int corrupt_lane;
    bit boundary;

    // Lanes 0 and 3 share one clock so that their skew is exactly the limit; delays count half characters
    configure_lanes(0);
    dsp.lane_start_ns[3] = dsp.lane_start_ns[0];
    dsp.lane_half_ns[3] = dsp.lane_half_ns[0];
    foreach (current[lane])
      current[lane] = 0;
    clocks_running = 1;
    dsp.lanes_running = 1;
    spi.miso_checked = 1;

    for (int setting = 0; setting < 6; setting++) begin
      boundary = (setting / 2) % 2 == 1;
      target[0] = 2 * ((setting % 2 == 0) ? SKEW_LIMIT_CHARACTERS : 0) + int'(boundary);
      target[3] = 2 * ((setting % 2 == 0) ? 0 : SKEW_LIMIT_CHARACTERS) + int'(boundary);
      target[1] = random_range(2, 2 * SKEW_LIMIT_CHARACTERS - 3);
      target[2] = random_range(2, 2 * SKEW_LIMIT_CHARACTERS - 3);
      rst_n = 1'b0;
      dsp.chip_was_reset();
      dsp.ret_errors_allowed = 1;
      dac.enabled = 0;
      dac.in_packet = 0;
      dac.next_seq = -1;
      #(150);
      shift = 0;
      foreach (target[lane])
        if (current[lane] - target[lane] > shift)
          shift = current[lane] - target[lane];
      for (int lane = 0; lane < 4; lane++) begin
        difference = target[lane] + shift - current[lane];
        dsp.delay_lane(lane, difference / 2, difference % 2 == 1);
        current[lane] = target[lane] + shift;
      end
      dsp.idle_lfsr = 7'(random_range(1, 127));
      dsp.since_align = random_range(0, 15);
      $display("skew setting %0d: lanes delayed by %0.1f %0.1f %0.1f %0.1f characters", setting,
               real'(target[0]) / 2.0, real'(target[1]) / 2.0, real'(target[2]) / 2.0, real'(target[3]) / 2.0);
      #(100);
      rst_n = 1'b1;
      wait_link(20000.0, $sformatf("skew setting %0d", setting));
      wait_aligned($sformatf("skew setting %0d", setting));
      dsp.ret_errors_allowed = 0;
      dac.enabled = 1;
      wait_width(4, 4'b1111, 1000.0, $sformatf("skew setting %0d", setting));
      traffic(8, 1, 128, 12);
      wait_accepted(12, 60000.0, $sformatf("skew setting %0d", setting));

      corrupt_lane = (setting % 2 == 0) ? 0 : 3;
      drain(60000.0, "before the corrupted idle");
      read_register(REG_IDLE_ERRORS, idle_before);
      read_register(REG_LANE0_ERRORS + 7'(corrupt_lane), lane_before);
      read_register(REG_REALIGNS, realigns_before);
      dsp.bad_idle_before_sop = 4'b0001 << corrupt_lane;
      traffic(8, 1, 128, 4);
      wait_accepted(4, 30000.0, $sformatf("packets after a corrupted idle on lane %0d", corrupt_lane));
      drain(60000.0, "after the corrupted idle");
      read_register(REG_IDLE_ERRORS, idle_after);
      read_register(REG_LANE0_ERRORS + 7'(corrupt_lane), lane_after);
      check(idle_after == idle_before + 1, $sformatf("IDLE_ERRORS %0d -> %0d after one corrupted idle",
                                                     idle_before, idle_after));
      check(lane_after == lane_before + 1, $sformatf("LANE%0d_ERRORS %0d -> %0d after one corrupted idle",
                                                     corrupt_lane, lane_before, lane_after));
      expect_register(REG_REALIGNS, realigns_before, realigns_before, "REALIGNS after one corrupted idle");
      expect_register(REG_LANE_FAILS, 0, 0, "LANE_FAILS");
      spi.expect_masked(REG_STATUS, 16'h0FF0, 16'h0CF0, "STATUS x4 aligned");
    end
  endtask

  //--------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic at its minimum length, an access right after

  task automatic reset_window(bit open);
    dac.gap_allowed = open;
    dac.cut_allowed = open;
  endtask

  task automatic test_resets();
    logic [15:0] value;
    logic [15:0] ackid_before;
    logic [4:0] oldest_ackid;
    logic [15:0] drops_before;
    int skipped_before;
    int skipped;
    logic [15:0] lane_bits;
    logic [3:0] expected_lanes;
    logic [15:0] format_bit;

    watchdog_ns = 900000.0;
    start_chip();
    dsp.lossy = 1;
    dsp.errors_expected = 1;
    dsp.timeouts_allowed = 1;
    dsp.timeout_ns = 5000.0;
    dsp.ret_errors_allowed = 1;
    traffic(31, 1, 128, -1);
    wait_accepted(8, 40000.0, "start");

    // link_reset in mid-traffic
    reset_window(1);
    soft_reset(CONTROL_LINK_RESET);
    oldest_ackid = (dsp.outstanding.size() > 0) ? dsp.outstanding[0].ackid : dsp.next_ackid;
    read_register(REG_ACKID, value);
    check(5'(value[4:0] - oldest_ackid) <= 5'(dsp.next_ackid - oldest_ackid),
          $sformatf("ACKID %0d after link_reset is outside the DSP's window %0d to %0d", value, oldest_ackid,
                    dsp.next_ackid));
    wait_accepted(8, 80000.0, "after link_reset");
    reset_window(0);

    // link_reset with the link quiet keeps the expected ackID (C4) and empties the ring
    drain(80000.0, "before the quiet link_reset");
    read_register(REG_ACKID, ackid_before);
    check(ackid_before[4:0] == dsp.next_ackid, $sformatf("ACKID %0d, the DSP's next ackID %0d", ackid_before,
                                                         dsp.next_ackid));
    reset_window(1);
    soft_reset(CONTROL_LINK_RESET);
    read_register(REG_ACKID, value);
    check(value == ackid_before, $sformatf("ACKID %0d after link_reset, %0d before", value, ackid_before));
    expect_register(REG_BUFFER, 0, 0, "BUFFER after link_reset");
    wait_width(4, 4'b1111, 20000.0, "after the quiet link_reset");
    traffic(31, 1, 128, -1);
    wait_accepted(8, 40000.0, "after the quiet link_reset");
    reset_window(0);

    // ret_reset: the return lane sends zeros, answers are lost, no sample is lost
    spi.write(REG_CONTROL, CONTROL_RET_RESET);
    fork
      spi.write(REG_CONTROL, 16'h0000);
      begin
        #(1500);
        repeat (20) begin
          @(posedge ret_clk_out);
          check(ret_d == 5'b00000, $sformatf("ret_d %05b during ret_reset", ret_d));
        end
      end
    join
    read_register(REG_STATUS, value);
    wait_accepted(8, 80000.0, "after ret_reset");

    // play_reset, three times: queued packets dropped and counted, playout restarts at a packet boundary.
    // The first runs in two's complement, the second selects offset binary and the third keeps it.
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      format_bit = (repeat_index > 0) ? CONTROL_OFFSET_BINARY : 16'h0000;
      traffic(31, 1, 128, -1);
      read_register(REG_PLAY_DROPS, drops_before);
      wait_accepted(4, 40000.0, "before play_reset");
      #(real'(random_range(0, 3000)));
      skipped_before = dac.skipped_packets;
      reset_window(1);
      spi.write(REG_CONTROL, CONTROL_PLAY_RESET | format_bit);
      check_rest("play_reset");
      spi.write(REG_CONTROL, format_bit);
      if (verbose)
        $display("%0.1f ns: play_reset cleared", $realtime);
      #(100);
      dac.cut_allowed = 0;
      read_register(REG_CONTROL, value);
      check(value == format_bit, $sformatf("CONTROL %04h after play_reset", value));
      wait_accepted(8, 80000.0, "after play_reset");
      drain(80000.0, "after play_reset");
      dac.gap_allowed = 0;
      read_register(REG_PLAY_DROPS, value);
      $display("play_reset: %0d packets skipped at the pins, PLAY_DROPS %0d -> %0d",
               dac.skipped_packets - skipped_before, drops_before, value);
      skipped = int'(dac.skipped_packets) - skipped_before;
      check(int'(value - drops_before) >= skipped - 1 && int'(value - drops_before) <= skipped + 1,
            $sformatf("PLAY_DROPS moved by %0d, %0d packets skipped", value - drops_before,
                      dac.skipped_packets - skipped_before));
    end

    // each lane_reset alone, then a link_reset to return to x4
    for (int lane = 0; lane < 4; lane++) begin
      traffic(31, 1, 128, -1);
      wait_accepted(4, 40000.0, "before lane_reset");
      lane_bits = 16'h0010 << lane;
      expected_lanes = (lane < 2) ? 4'b1100 : 4'b0011;
      soft_reset(lane_bits);
      read_register(REG_STATUS, value);
      wait_width(2, expected_lanes, 20000.0, $sformatf("lane_reset %0d", lane));
      wait_accepted(6, 80000.0, $sformatf("after lane_reset %0d", lane));
      reset_window(1);
      soft_reset(CONTROL_LINK_RESET);
      wait_width(4, 4'b1111, 20000.0, $sformatf("link_reset after lane_reset %0d", lane));
      wait_accepted(6, 80000.0, $sformatf("x4 after lane_reset %0d", lane));
      reset_window(0);
    end

    // ret_reset pulsed by read, modify, write keeps offset binary; pulsed by writing 0x0002 and 0x0000, it
    // returns the port to two's complement in mid-traffic (M3)
    traffic(31, 1, 128, -1);
    wait_accepted(4, 40000.0, "before ret_reset in offset binary");
    read_control(value, "before ret_reset");
    spi.write(REG_CONTROL, value | CONTROL_RET_RESET);
    spi.write(REG_CONTROL, value);
    read_control(value, "after ret_reset by read, modify, write");
    check(value == CONTROL_OFFSET_BINARY, $sformatf("CONTROL %04h after ret_reset by read, modify, write", value));
    wait_accepted(6, 80000.0, "after ret_reset in offset binary");
    spi.write(REG_CONTROL, CONTROL_RET_RESET);
    spi.write(REG_CONTROL, 16'h0000);
    read_control(value, "after ret_reset written without bit 3");
    check(value == 16'h0000, $sformatf("CONTROL %04h after ret_reset written without bit 3", value));
    wait_accepted(6, 80000.0, "after ret_reset written without bit 3");

    // offset binary again in mid-traffic, then rst_n for 100 ns and an SPI frame at once (R6); rst_n clears
    // the format, so the samples after it are two's complement
    spi.write(REG_CONTROL, CONTROL_OFFSET_BINARY);
    wait_accepted(4, 40000.0, "offset binary before rst_n");
    reset_window(1);
    chip_reset(100.0);
    read_register(REG_ID, value);
    check(value == CHIP_ID, $sformatf("ID %04h in the first frame after rst_n", value));
    expect_register(REG_CONTROL, 0, 0, "CONTROL after rst_n");
    wait_link(20000.0, "after rst_n");
    wait_accepted(8, 80000.0, "after rst_n");
    reset_window(0);
    drain(80000.0, "resets");
    expect_register(REG_UNDERFLOWS, 0, 0, "UNDERFLOWS");

    // One 5-sample packet through a converter FIFO that play_reset has just emptied, so its write pointer
    // stands at 5 and not at zero when rst_n comes in capture mode. A pointer synchronizer stage that rst_n
    // failed to clear would then show the FIFO as full of samples after the pulse.
    reset_window(1);
    select_format(1, "before the 5-sample packet");
    #(100);
    reset_window(0);
    traffic(31, 5, 5, 1);
    wait_accepted(1, 40000.0, "5-sample packet before capture mode");
    drain(80000.0, "5-sample packet before capture mode");

    // rst_n in capture mode with core_clk stopped, then eight capture cycles and back to functional mode.
    // The clock stays stopped through the pulse because a lane core side that rst_n failed to clear would
    // otherwise see its lane side lose sync and drain its FIFO before rst_n rose, and so look cleared.
    spi.miso_checked = 0;
    forwarded_checked = 0;
    dsp.ret_errors_allowed = 1;
    reset_window(1);
    core_stopped = 1;
    #(core_period_ns);
    test_mode = 1'b1;
    rst_n = 1'b0;
    dsp.chip_was_reset();
    #(100);
    rst_n = 1'b1;
    #(20);
    core_stopped = 0;
    repeat (8)
      @(posedge core_clk);
    core_stopped = 1;
    #(core_period_ns);
    test_mode = 1'b0;
    #(20);
    core_stopped = 0;
    spi.miso_checked = 1;
    forwarded_checked = 1;
    dac_reset_checked = 1;

    // every lane trains as after a functional chip reset
    wait_width(4, 4'b1111, 20000.0, "after rst_n in capture mode");
    spi.expect_masked(REG_STATUS, 16'h0FFF, 16'h0CFF, "STATUS after rst_n in capture mode");
    expect_register(REG_LANE_FAILS, 0, 0, "LANE_FAILS after rst_n in capture mode");
    expect_register(REG_REALIGNS, 0, 0, "REALIGNS after rst_n in capture mode");
    expect_register(REG_ACCEPTED, 0, 0, "ACCEPTED after rst_n in capture mode");
    dac_reset_checked = 0;
    dsp.ret_errors_allowed = 0;
    traffic(31, 1, 128, 8);
    wait_accepted(8, 80000.0, "after rst_n in capture mode");
    reset_window(0);
    drain(80000.0, "after rst_n in capture mode");
    expect_register(REG_ACCEPTED, 8, 8, "ACCEPTED after rst_n in capture mode");
  endtask

  //--------------------------------------------------------------------------
  // resets_together: random sets of resets from random start times

  task automatic test_resets_together();
    logic [15:0] bits;
    bit with_chip_reset;
    real chip_reset_at;
    watchdog_ns = 900000.0;
    start_chip();
    dsp.lossy = 1;
    dsp.errors_expected = 1;
    dsp.timeouts_allowed = 1;
    dsp.timeout_ns = 5000.0;
    dsp.ret_errors_allowed = 1;
    traffic(31, 1, 128, -1);
    wait_accepted(6, 40000.0, "start");
    for (int round = 0; round < 6; round++) begin
      #(real'(random_range(500, 9000)) + real'(random_range(0, 99)) / 10.0);
      bits = {8'h00, 4'(random_range(0, 15)), 1'b0, 3'(random_range(1, 7))};
      with_chip_reset = random_range(0, 2) == 0;
      chip_reset_at = real'(random_range(0, 7000)) + real'(random_range(0, 99)) / 10.0;
      $display("round %0d: CONTROL %04h%s", round, bits, with_chip_reset ? " with rst_n" : "");
      reset_window(1);
      // plain writes, since rst_n may cut a read
      fork
        begin
          spi.write(REG_CONTROL, bits);
          spi.write(REG_CONTROL, 16'h0000);
        end
        if (with_chip_reset) begin
          #(chip_reset_at);
          chip_reset(100.0);
        end
      join
      spi.write(REG_CONTROL, 16'h0000);
      read_register(REG_CONTROL, bits);
      check(bits == 16'h0000, $sformatf("CONTROL %04h after the resets", bits));
      wait_link(30000.0, "after the resets");
      if (dsp.rx_width != 4) begin
        soft_reset(CONTROL_LINK_RESET);
        wait_width(4, 4'b1111, 30000.0, "link_reset after the resets");
      end
      wait_accepted(6, 100000.0, $sformatf("round %0d", round));
      reset_window(0);
    end
    drain(80000.0, "resets_together");
  endtask

  //--------------------------------------------------------------------------
  // spi: register access, the first frame after each reset (R6), a soft reset during a write

  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] ignored;
    logic [6:0] unmapped [5];
    logic [15:0] resets [5];
    logic [15:0] format_bit;
    int seq;
    real stall_ns;
    logic [31:0] frame_bits;
    configure_lanes(1);
    clocks_running = 1;
    dsp.lanes_running = 1;
    #(150);
    check(spi_miso === 1'b0, "spi_miso during reset");
    #(50);
    rst_n = 1'b1;
    spi.miso_checked = 1;

    // first frame after the chip reset: a write, read back
    spi.write(REG_CONTROL, CONTROL_PLAY_RESET | CONTROL_OFFSET_BINARY);
    read_register(REG_CONTROL, value);
    check(value == (CONTROL_PLAY_RESET | CONTROL_OFFSET_BINARY),
          $sformatf("CONTROL %04h after the first write after rst_n", value));
    spi.write(REG_CONTROL, 16'h0000);
    read_register(REG_ID, value);
    check(value == CHIP_ID, $sformatf("ID reads %04h", value));

    // read-only and unmapped addresses
    spi.write(REG_ID, 16'h1234);
    expect_register(REG_ID, CHIP_ID, CHIP_ID, "ID after a write");
    unmapped = '{7'h06, 7'h07, 7'h1A, 7'h40, 7'h7F};
    foreach (unmapped[index])
      expect_register(unmapped[index], 0, 0, $sformatf("unmapped %02h", unmapped[index]));
    spi.write(REG_CONTROL, 16'hFFFE);
    expect_register(REG_CONTROL, 16'h00FE, 16'h00FE, "CONTROL all resets but link_reset, offset binary");
    spi.write(REG_CONTROL, 16'h0008);
    expect_register(REG_CONTROL, 16'h0008, 16'h0008, "CONTROL offset binary alone");
    spi.write(REG_CONTROL, 16'h0000);
    expect_register(REG_CONTROL, 0, 0, "CONTROL cleared");

    // a frame of 31 clocks is discarded
    spi.frame({1'b0, REG_CONTROL, 8'h00, CONTROL_PLAY_RESET}, 31, ignored);
    expect_register(REG_CONTROL, 0, 0, "CONTROL after a 31-clock frame");

    // the lane resets above failed every lane, so the link is trained again; the deskew must be aligned by
    // the time the chip announces its width
    wait_link(20000.0, "bring-up");
    soft_reset(CONTROL_LINK_RESET);
    wait_width(4, 4'b1111, 20000.0, "link_reset after the lane resets");
    spi.expect_masked(REG_STATUS, 16'h3FF0, 16'h0CF0, "STATUS right after the width status");
    wait_aligned("bring-up");
    dsp.ret_errors_allowed = 0;
    dac.enabled = 1;
    traffic(8, 1, 128, 10);
    drain(60000.0, "spi traffic");
    expect_register(REG_ACCEPTED, 10, 10, "ACCEPTED");
    spi.write(REG_ACCEPTED, 16'h5555);
    expect_register(REG_ACCEPTED, 0, 0, "ACCEPTED after a write");
    read_register(REG_LATENCY, value);
    check(value[7:0] != 0 && value[15:8] >= value[7:0], $sformatf("LATENCY %04h after traffic", value));
    spi.write(REG_LATENCY, 16'h0000);
    expect_register(REG_LATENCY, 0, 0, "LATENCY after a write");
    spi.expect_masked(REG_STATUS, 16'h3FFF, 16'h0CFF, "STATUS with x4 trained");
    expect_register(REG_ACKID, 10, 10, "ACKID");

    // a latency over 64 cycles: a 32-sample packet fills the converter FIFO while the converter clock is
    // stopped, so the next packet's first sample waits until the clock runs again
    spi.write(REG_LATENCY, 16'h0000);
    dac_stopped = 1;
    traffic(1, 32, 32, 1);
    wait_accepted(1, 30000.0, "32 samples with the converter clock stopped");
    #(2000);
    seq = dsp.next_seq;
    traffic(1, 1, 1, 1);
    while (!dsp.last_column_time.exists(seq))
      #(10);
    stall_ns = 800.0 + real'(random_range(0, 100));
    #(dsp.last_column_time[seq] + stall_ns - $realtime);
    dac_stopped = 0;
    drain(30000.0, "packet behind a stopped converter clock");
    read_register(REG_LATENCY, value);
    $display("converter clock stopped for %0.1f ns after the last column: LATENCY %04h", stall_ns, value);
    check(real'(value[7:0]) * core_period_ns >= stall_ns - PIN_OVERHEAD_MAX_NS &&
          real'(value[7:0]) * core_period_ns <= stall_ns + 100.0 && value[15:8] == value[7:0],
          $sformatf("LATENCY %04h after a %0.1f ns stall of the converter clock", value, stall_ns));
    spi.write(REG_LATENCY, 16'h0000);

    // packets queue behind a stopped converter clock and play in full when it runs again
    dac_stopped = 1;
    traffic(8, 100, 128, 4);
    wait_accepted(4, 30000.0, "packets behind a stopped converter clock");
    #(3000);
    dac_stopped = 0;
    drain(30000.0, "packets behind a stopped converter clock");
    check(dac.holds == 0, $sformatf("%0d converter underflows after the converter clock ran again", dac.holds));

    // writes during a soft reset take effect, the first frame after it too
    dsp.ret_errors_allowed = 1;
    reset_window(1);
    spi.write(REG_CONTROL, CONTROL_LINK_RESET);
    spi.write(REG_CONTROL, CONTROL_LINK_RESET | CONTROL_RET_RESET);
    read_register(REG_CONTROL, value);
    check(value == 16'h0003, $sformatf("CONTROL %04h, written during link_reset", value));
    spi.write(REG_ACKID_ERRORS, 16'h0000);
    spi.write(REG_CONTROL, 16'h0000);
    read_register(REG_CONTROL, value);
    check(value == 16'h0000, $sformatf("CONTROL %04h in the first frame after the soft resets", value));
    expect_register(REG_ACKID, 16, 16, "ACKID after link_reset");
    // each soft reset alone, in either format, and a write in the first frame after it that changes the
    // format
    resets = '{CONTROL_LINK_RESET, CONTROL_RET_RESET, CONTROL_PLAY_RESET, 16'h0010, 16'h0080};
    foreach (resets[index]) begin
      format_bit = (index % 2 == 1) ? CONTROL_OFFSET_BINARY : 16'h0000;
      spi.write(REG_CONTROL, resets[index] | format_bit);
      spi.write(REG_CONTROL, format_bit);
      spi.write(REG_CONTROL, CONTROL_PLAY_RESET | (format_bit ^ CONTROL_OFFSET_BINARY));
      expect_register(REG_CONTROL, CONTROL_PLAY_RESET | (format_bit ^ CONTROL_OFFSET_BINARY),
                      CONTROL_PLAY_RESET | (format_bit ^ CONTROL_OFFSET_BINARY),
                      $sformatf("CONTROL written in the first frame after CONTROL %04h", resets[index] | format_bit));
      spi.write(REG_CONTROL, 16'h0000);
      expect_register(REG_ID, CHIP_ID, CHIP_ID, "ID");
    end

    // every lane relocks after a lane_reset on commas of one running disparity only, first negative, then
    // positive, while link_reset holds the deskew; then the link trains on plain idle
    dsp.ret_errors_allowed = 1;
    reset_window(1);
    for (int mode = 1; mode <= 2; mode++) begin
      spi.write(REG_CONTROL, CONTROL_LINK_RESET | 16'h00F0);
      dsp.comma_disparity = mode;
      spi.write(REG_CONTROL, CONTROL_LINK_RESET);
      begin
        realtime limit;
        limit = $realtime + 10000.0;
        value = '0;
        while (value[3:0] != 4'hF && $realtime < limit)
          read_register(REG_STATUS, value);
      end
      check(value[3:0] == 4'hF, $sformatf("lane_sync %04b with commas of one disparity (mode %0d)", value[3:0],
                                          mode));
      dsp.comma_disparity = 0;
    end
    spi.write(REG_CONTROL, 16'h0000);
    wait_width(4, 4'b1111, 20000.0, "training after commas of one disparity");

    // chip reset in the middle of a write frame: the frame is lost, the next one works
    dsp.ret_errors_allowed = 1;
    fork
      spi.write(REG_CONTROL, CONTROL_RET_RESET);
      begin
        #(2000);
        chip_reset(100.0);
      end
    join
    // a packet sent as soon as the chip announces its width is answered without a time-out
    wait_link(20000.0, "bring-up after rst_n");
    dsp.ret_errors_allowed = 0;
    dac.next_seq = -1;
    traffic(1, 1, 128, 1);
    drain(30000.0, "packet right after the width status");
    read_register(REG_CONTROL, value);
    check(value == 16'h0000, $sformatf("CONTROL %04h after rst_n cut a write", value));
    for (int attempt = 0; attempt < 3; attempt++) begin
      dsp.ret_errors_allowed = 1;
      reset_window(1);
      dsp.idle_lfsr = 7'(random_range(1, 127));
      chip_reset(100.0);
      wait_link(20000.0, "bring-up after rst_n");
      dsp.ret_errors_allowed = 0;
      traffic(1, 1, 128, 1);
      drain(30000.0, $sformatf("packet right after the width status, attempt %0d", attempt));
    end
    read_register(REG_CONTROL, value);
    check(value == 16'h0000, $sformatf("CONTROL %04h after rst_n cut a write", value));
    spi.write(REG_CONTROL, CONTROL_PLAY_RESET | CONTROL_OFFSET_BINARY);
    read_register(REG_CONTROL, value);
    check(value == (CONTROL_PLAY_RESET | CONTROL_OFFSET_BINARY),
          $sformatf("CONTROL %04h written right after rst_n", value));
    spi.write(REG_CONTROL, 16'h0000);
    expect_register(REG_ACCEPTED, 1, 1, "ACCEPTED after rst_n");
    expect_register(REG_ACKID, 1, 1, "ACKID after rst_n");
    check(spi.frames > 30, "SPI frames");

    // capture mode: the SPI clock is core_clk and only rst_n clears the SPI logic, so a write frame that
    // starts as rst_n rises reaches CONTROL; the mode is left with core_clk low so no clock glitches
    spi.miso_checked = 0;
    forwarded_checked = 0;
    dsp.ret_errors_allowed = 1;
    dac.enabled = 0;
    frame_bits = {1'b0, REG_CONTROL, 8'h00, CONTROL_PLAY_RESET};
    @(negedge core_clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    dsp.chip_was_reset();
    spi.spi_cs_n = 1'b0;
    spi.spi_mosi = frame_bits[31];
    #(100);
    @(negedge core_clk);
    rst_n = 1'b1;
    for (int index = 1; index < 32; index++) begin
      @(negedge core_clk);
      spi.spi_mosi = frame_bits[31 - index];
    end
    @(negedge core_clk);
    spi.spi_mosi = 1'b0;
    repeat (8)
      @(negedge core_clk);
    test_mode = 1'b0;
    spi.spi_cs_n = 1'b1;
    #(200);
    read_register(REG_CONTROL, value);
    check(value == CONTROL_PLAY_RESET, $sformatf("CONTROL %04h after a write frame in capture mode", value));
    spi.write(REG_CONTROL, 16'h0000);

    // a frame that rst_n cut stays ignored when capture mode follows with spi_cs_n still low, because the
    // chip-select clear then comes from rst_n
    spi.spi_cs_n = 1'b0;
    repeat (4) begin
      #(50);
      spi.spi_sclk = 1'b1;
      #(50);
      spi.spi_sclk = 1'b0;
    end
    chip_reset(100.0);
    #(100);
    @(negedge core_clk);
    test_mode = 1'b1;
    for (int index = 0; index < 32; index++) begin
      spi.spi_mosi = frame_bits[31 - index];
      @(negedge core_clk);
    end
    spi.spi_mosi = 1'b0;
    repeat (8)
      @(negedge core_clk);
    test_mode = 1'b0;
    spi.spi_cs_n = 1'b1;
    #(200);
    read_register(REG_CONTROL, value);
    check(value == 16'h0000, $sformatf("CONTROL %04h after a frame cut by rst_n went on in capture mode", value));
    chip_reset(100.0);
    spi.miso_checked = 1;
    forwarded_checked = 1;
    wait_link(20000.0, "bring-up after capture mode");
    expect_register(REG_ID, CHIP_ID, CHIP_ID, "ID after capture mode");
  endtask

  //--------------------------------------------------------------------------

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.5;
    void'($value$plusargs("dac_period_ns=%f", dac_period_ns));
    $display("test %s, core clock %0.3f ns", test_name, core_period_ns);
    power_up();
    wait (dsp.tables_loaded);
    check_vectors();

    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "retry": test_retry();
      "stomp": test_stomp();
      "lost_answers": test_lost_answers();
      "short_packets": test_short_packets();
      "lane_failure": test_lane_failure();
      "skew": test_skew();
      "resets": test_resets();
      "resets_together": test_resets_together();
      "spi": test_spi();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("DSP: %0d packets made, %0d sent, %0d accepted answers, %0d link-responses, %0d NOP or EOP inside packets",
             dsp.packets_created, dsp.packets_started, dsp.accepted_answers, dsp.link_responses, dsp.nops_sent);
    $display("return lane: %0d symbols, %0d width status, %0d code errors; DAC: %0d holds, %0d cut, %0d skipped",
             dsp.ret_symbols, dsp.width_symbols, dsp.ret_code_errors, dac.holds, dac.cut_packets, dac.skipped_packets);
    $display("%s: %0d checks, %0d failed, %0d packets played, %0d samples, %0.1f us simulated", test_name, checks,
             failures, dac.packets, dac.samples, $realtime / 1000.0);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
