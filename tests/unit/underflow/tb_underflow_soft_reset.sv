// UNDERFLOWS across a soft reset that cuts a packet, with the converter domain's two clears skewed
`timescale 1ns / 1ps

module tb_underflow_soft_reset;

  localparam real CORE_PERIOD_NS = 7.5;
  localparam real RST_NS = 200.0;
  // One SPI frame of 32 clocks at 10 MHz, the shortest soft reset
  localparam real SOFT_RESET_NS = 3200.0;
  localparam int SETTLE_EDGES = 8;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_UNDERFLOWS = 7'h17;
  localparam logic [3:0] PACKET_BEFORE = 4'd1;
  localparam logic [3:0] PACKET_CUT = 4'd2;
  localparam logic [3:0] PACKET_AFTER = 4'd3;

  // The soft reset is written so that it asserts this many dac_clk periods after rst_n rises. By then the
  // packets with the real underflows have ended and the cut packet has played at least 8 samples.
  localparam int ASSERT_DAC_PERIODS = 64;

  // Reset tree skew
  // dac_rst_n reaches the converter FIFO's read side and the DAC output's registers through one tree, which
  // the chip's reset report puts at 0.72 to 0.87 ns at the slow corner and 0.32 to 0.38 ns at the fast one.
  // A zero-delay simulation clears both groups in one time step, so each group gets its own transport delay
  // from the synchronizer's output here. The group cleared first waits EARLY_CLEAR_NS, the other the skew
  // more. 0.15 ns is the slow corner's spread between the tree's pins and 0.06 ns the fast one's; 1.0 ns is
  // more than the whole insertion. The write side's clear, play_rst_n, stays undelayed because its pointer
  // reaches the read side through two dac_clk flops and can't move fifo_valid before the read side's clear.
  localparam real EARLY_CLEAR_NS = 0.72;
  real skews [8] = '{0.0, 0.05, 0.10, 0.15, 0.30, 0.50, 0.75, 1.00};

  // Assertion time against dac_clk
  // The phase is the time from the soft reset's assertion to the next rising dac_clk edge. It steps through
  // the whole period in 0.05 ns, the smallest skew, so that every skew puts at least one step between the
  // clears. The steps lie at least 5 ps off every clear, since the simulator would order a dac_clk edge and
  // a clear in the same time step arbitrarily.
  localparam real PHASE_FIRST_NS = 0.025;
  localparam real PHASE_STEP_NS = 0.05;

  // Converter clocks: 90 MHz, the fastest, and 30 MHz, the slowest the specification allows for
  real periods [2] = '{11.111, 33.333};

  localparam int FIFO_FIRST = 0;
  localparam int DAC_OUT_FIRST = 1;

  logic        core_clk = 1'b0;
  logic        dac_clk_in = 1'b0;
  logic        rst_n = 1'b0;
  logic        access_write = 1'b0;
  logic [6:0]  access_address = ADDRESS_UNDERFLOWS;
  logic [15:0] access_data = '0;
  logic [15:0] read_value;
  logic        link_reset;
  logic        play_reset;
  logic        dac_clk;
  logic        core_rst_n;
  logic        play_rst_n;
  logic        dac_rst_n;
  logic        dac_count_rst_n;
  logic        write_valid = 1'b0;
  logic [17:0] write_data = '0;
  logic        write_ready;
  logic        fifo_valid;
  logic [17:0] fifo_data;
  logic        fifo_pop;
  logic [15:0] dac_d;
  logic        dac_frame;
  logic        dac_clk_out;
  logic [5:0]  pop_gray;
  logic        underflow_toggle;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // Skewed clears
  real  fifo_clear_ns = EARLY_CLEAR_NS;
  real  dac_out_clear_ns = EARLY_CLEAR_NS;
  logic fifo_read_rst_n = 1'b0;
  logic dac_out_rst_n = 1'b0;

  always @(dac_rst_n)
    fifo_read_rst_n <= #(fifo_clear_ns) dac_rst_n;

  always @(dac_rst_n)
    dac_out_rst_n <= #(dac_out_clear_ns) dac_rst_n;

  lrx_clocks clocks (
    .core_clk(core_clk),
    .ref_clk_in(1'b0),
    .dac_clk_in(dac_clk_in),
    .spi_sclk_in(1'b0),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .spi_cs_n(1'b1),
    .link_reset(link_reset),
    .ret_reset(1'b0),
    .play_reset(play_reset),
    .lane_reset(4'h0),
    .ref_clk(),
    .dac_clk(dac_clk),
    .spi_clk(),
    .spi_clear_n(),
    .spi_select_clear_n(),
    .spi_hold_rst_n(),
    .core_rst_n(core_rst_n),
    .link_rst_n(),
    .play_rst_n(play_rst_n),
    .dac_rst_n(dac_rst_n),
    .dac_count_rst_n(dac_count_rst_n),
    .ret_rst_n(),
    .queue_wr_rst_n(),
    .queue_rd_rst_n(),
    .lane_rst_req_n()
  );

  lrx_async_fifo #(
    .WIDTH(18),
    .DEPTH_LOG2(5)
  ) converter_fifo (
    .scan_en(1'b0),
    .wr_clk(core_clk),
    .wr_storage_clk(core_clk),
    .wr_rst_n(play_rst_n),
    .wr_valid(write_valid),
    .wr_data(write_data),
    .wr_ready(write_ready),
    .rd_clk(dac_clk),
    .rd_rst_n(fifo_read_rst_n),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_pop(fifo_pop)
  );

  lrx_dac_out dac_out (
    .dac_clk(dac_clk),
    .rst_n(dac_out_rst_n),
    .count_rst_n(dac_count_rst_n),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .offset_binary(1'b0),
    .dac_sample(dac_d),
    .dac_frame(dac_frame),
    .dac_clk_out(dac_clk_out),
    .pop_gray(pop_gray),
    .underflow_toggle(underflow_toggle)
  );

  lrx_registers registers (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_value(read_value),
    .link_reset(link_reset),
    .ret_reset(),
    .play_reset(play_reset),
    .lane_reset(),
    .latency_clear(),
    .lane_sync(4'h0),
    .lane_error(4'h0),
    .link_width(3'd0),
    .lane_active(4'h0),
    .aligned(1'b0),
    .ev_idle_error(1'b0),
    .ev_realign(1'b0),
    .ev_lane_fail(1'b0),
    .expected_ackid(5'd0),
    .accept_state(2'd0),
    .buffer_words(12'd0),
    .latency_last(8'd0),
    .latency_max(8'd0),
    .ev_crc5_error(1'b0),
    .ev_crc16_error(1'b0),
    .ev_length_error(1'b0),
    .ev_ackid_error(1'b0),
    .ev_accepted(1'b0),
    .ev_retried(1'b0),
    .ev_discarded(1'b0),
    .ev_stomp(1'b0),
    .ev_play_drop(1'b0),
    .play_drops(6'd0),
    .underflow_toggle(underflow_toggle),
    .ev_answer_drop(1'b0)
  );

  // Reference count
  // A real underflow is a dac_clk edge outside the converter domain's reset and inside a packet that finds
  // the FIFO empty. The reset is the synchronizer's own output, not a delayed copy, because a soft reset
  // must count nothing. The edges see the values from before the edge, as the flops do.
  int      reference = 0;
  bit      reference_in_packet = 1'b0;
  realtime last_underflow_time = -1.0e6;
  int      cut_samples = 0;
  int      packets_ended = 0;
  int      reference_at_cut = 0;
  bit      edge_between_clears = 1'b0;
  realtime assert_time = 0.0;
  realtime first_edge_after_assert = 0.0;

  always @(posedge dac_clk) begin
    if ($realtime > assert_time) begin
      if (first_edge_after_assert < assert_time)
        first_edge_after_assert = $realtime;
      if (fifo_read_rst_n != dac_out_rst_n)
        edge_between_clears = 1'b1;
    end
    if (!dac_rst_n) begin
      reference_in_packet = 1'b0;
    end else begin
      if (!fifo_valid && reference_in_packet) begin
        reference++;
        last_underflow_time = $realtime;
      end
      if (fifo_valid) begin
        if (fifo_data[17] && fifo_data[15:12] == PACKET_CUT)
          reference_at_cut = reference;
        if (fifo_data[15:12] == PACKET_CUT)
          cut_samples++;
        if (fifo_data[16] && (reference_in_packet || fifo_data[17]))
          packets_ended++;
        reference_in_packet = !fifo_data[16] && (reference_in_packet || fifo_data[17]);
      end
    end
  end

  // Converter clock of one case, with a rising edge exactly phase_ns after the planned assertion
  bit dac_running = 1'b0;

  task automatic run_dac_clock(input realtime first_rise, input real period);
    realtime rise;
    for (int k = 0; dac_running; k++) begin
      rise = first_rise + real'(k) * period;
      #(rise - $realtime);
      dac_clk_in = 1'b1;
      #(period / 2.0);
      dac_clk_in = 1'b0;
    end
  endtask

  // Playout side of the FIFO
  // A sample is offered on the falling core edge when the FIFO has room, so the rising edge takes it.
  task automatic push(input bit first, input bit last, input logic [3:0] packet, input int index);
    @(negedge core_clk);
    while (!write_ready) begin
      write_valid = 1'b0;
      @(negedge core_clk);
    end
    write_valid = 1'b1;
    write_data = {first, last, packet, 12'(index)};
  endtask

  task automatic pause(input int dac_edges);
    @(negedge core_clk);
    write_valid = 1'b0;
    repeat (dac_edges)
      @(posedge dac_clk);
  endtask

  // A packet that the FIFO runs dry in: a sample after each gap of the given dac_clk edges. It returns when
  // the last sample has left the FIFO, so the reference count is final.
  task automatic send_gapped(input logic [3:0] packet, input int gaps []);
    int ended;
    ended = packets_ended;
    push(1, 0, packet, 0);
    foreach (gaps[index]) begin
      pause(gaps[index]);
      push(0, index == gaps.size() - 1, packet, index + 1);
    end
    pause(0);
    wait (packets_ended > ended);
  endtask

  // Toggle level at the soft reset
  // Short packets with one gap follow until the count of real underflows has the parity that gives the
  // level the case asks for. A gap yields one or more underflows as the sample's write falls against the
  // dac_clk edges, so the gap's length alternates to change the count's parity within a few tries.
  task automatic set_toggle(input bit level);
    for (int tries = 0; reference % 2 != int'(level) && tries < 6; tries++)
      send_gapped(PACKET_BEFORE, '{1 + tries % 2});
  endtask

  // A packet sent as fast as the FIFO takes it until the soft reset cuts it. The core clock is faster than
  // every converter clock, so the FIFO never runs dry inside it.
  task automatic send_until_reset();
    int index;
    push(1, 0, PACKET_CUT, 0);
    index = 1;
    forever begin
      @(negedge core_clk);
      if (!play_rst_n)
        break;
      write_valid = write_ready;
      if (write_ready) begin
        write_data = {2'b00, PACKET_CUT, 12'(index)};
        index++;
      end
    end
    write_valid = 1'b0;
  endtask

  task automatic write_control(input logic [15:0] value);
    @(negedge core_clk);
    access_write = 1'b1;
    access_address = ADDRESS_CONTROL;
    access_data = value;
    @(negedge core_clk);
    access_write = 1'b0;
    access_address = ADDRESS_UNDERFLOWS;
  endtask

  task automatic settle();
    repeat (SETTLE_EDGES)
      @(posedge core_clk);
  endtask

  // Watchdog
  // A case that hangs, on a packet that never ends for example, fails the run instead of stalling it.
  realtime case_deadline = 1.0e9;

  always @(posedge core_clk)
    if ($realtime > case_deadline)
      $fatal(1, "FAIL tb_underflow_soft_reset: case %0d did not finish", cases);

  // Case results
  int    cases = 0;
  int    failed_cases = 0;
  int    toggle_cases [2] = '{0, 0};
  int    window_cases [2] = '{0, 0};
  bit    case_failed;
  string case_note;

  task automatic case_error(input string message);
    if (!case_failed)
      case_note = message;
    case_failed = 1'b1;
  endtask

  task automatic check_count(input string where);
    if (int'(read_value) != reference)
      case_error($sformatf("first off %s, %0d against %0d", where, read_value, reference));
  endtask

  // One case from rst_n: a packet with real underflows, a packet that the soft reset cuts, one SPI frame of
  // reset, and a packet with real underflows again
  task automatic run_case(input real period, input real phase, input int order, input real skew,
                          input string reset_name, input logic [15:0] control_bit, input bit toggle_level);
    realtime start;
    realtime first_rise;
    int      assert_edges;
    int      gaps_before [];
    int      gaps_after [];
    string   order_name;

    cases++;
    case_failed = 1'b0;
    case_note = "";
    edge_between_clears = 1'b0;
    fifo_clear_ns = EARLY_CLEAR_NS + ((order == DAC_OUT_FIRST) ? skew : 0.0);
    dac_out_clear_ns = EARLY_CLEAR_NS + ((order == FIFO_FIRST) ? skew : 0.0);

    gaps_before = '{2, 5, 3};
    gaps_after = '{2, 1};

    @(posedge core_clk);
    start = $realtime;
    assert_edges = int'($ceil((RST_NS + real'(ASSERT_DAC_PERIODS) * period) / CORE_PERIOD_NS));
    assert_time = start + real'(assert_edges) * CORE_PERIOD_NS;
    first_edge_after_assert = -1.0;
    first_rise = assert_time + phase - $floor((assert_time + phase - start) / period) * period;
    case_deadline = assert_time + SOFT_RESET_NS + 500.0 + 50.0 * period;

    rst_n = 1'b0;
    reference = 0;
    reference_in_packet = 1'b0;
    cut_samples = 0;
    reference_at_cut = -1;
    dac_running = 1'b1;

    fork
      run_dac_clock(first_rise, period);

      begin
        #(RST_NS);
        rst_n = 1'b1;

        // Traffic and the soft reset
        fork
          begin
            wait (play_rst_n && dac_rst_n);
            send_gapped(PACKET_BEFORE, gaps_before);
            set_toggle(toggle_level);
            send_until_reset();
          end

          begin
            #(assert_time - CORE_PERIOD_NS + 1.0 - $realtime);
            if ($realtime - last_underflow_time < real'(SETTLE_EDGES) * CORE_PERIOD_NS)
              case_error("an underflow too close to the soft reset to have been counted");
            if (reference == 0)
              case_error("no real underflow before the soft reset");
            if (reference_at_cut != reference || !reference_in_packet || cut_samples < 8)
              case_error($sformatf("the cut packet played %0d samples and %0d underflows before the reset",
                                   cut_samples, reference - reference_at_cut));
            check_count("before the reset");
            if (underflow_toggle !== toggle_level)
              case_error($sformatf("the toggle is %b at the reset, the case asks for %b", underflow_toggle,
                                   toggle_level));
            toggle_cases[underflow_toggle]++;
            write_control(control_bit);
            if (dac_rst_n !== 1'b0)
              case_error($sformatf("%s written, dac_rst_n not asserted", reset_name));
          end
        join

        #(SOFT_RESET_NS);
        write_control(16'h0000);
        wait (play_rst_n && dac_rst_n);
        settle();
        check_count("after the reset");

        // Counting after the reset
        send_gapped(PACKET_AFTER, gaps_after);
        repeat (4)
          @(posedge dac_clk);
        settle();
        if (reference_in_packet)
          case_error("the last packet did not end");
        check_count("at the end");
        dac_running = 1'b0;
      end
    join

    if (edge_between_clears)
      window_cases[order]++;
    if (case_failed) begin
      failed_cases++;
      if (skew == 0.0)
        order_name = "both clears at once";
      else if (order == FIFO_FIRST)
        order_name = $sformatf("FIFO read side cleared %4.2f ns first", skew);
      else
        order_name = $sformatf("DAC output cleared %4.2f ns first", skew);
      if (edge_between_clears)
        order_name = {order_name, ", edge between the clears"};
      $display("FAIL %4.1f MHz %s with the toggle at %b, dac_clk edge %6.3f ns after assertion, %s: UNDERFLOWS %0d, expected %0d (%s)",
               1000.0 / period, reset_name, toggle_level, first_edge_after_assert - assert_time, order_name,
               read_value, reference, case_note);
    end
  endtask

  // Both resets at each point, one with the toggle at 0 and one at 1, swapped from step to step
  task automatic run_phase(input real period, input int step);
    real phase;
    phase = PHASE_FIRST_NS + real'(step) * PHASE_STEP_NS;
    foreach (skews[index]) begin
      for (int order = FIFO_FIRST; order <= DAC_OUT_FIRST; order++) begin
        if (skews[index] == 0.0 && order == DAC_OUT_FIRST)
          continue;
        run_case(period, phase, order, skews[index], "play_reset", 16'h0004, 1'(step));
        run_case(period, phase, order, skews[index], "link_reset", 16'h0001, 1'(step + 1));
      end
    end
  endtask

  initial begin
    #(RST_NS);

    foreach (periods[index]) begin
      for (int step = 0; PHASE_FIRST_NS + real'(step) * PHASE_STEP_NS < periods[index]; step++)
        run_phase(periods[index], step);
    end

    $display("%0d cases, the toggle at 0 in %0d and at 1 in %0d at the reset", cases, toggle_cases[0],
             toggle_cases[1]);
    $display("a dac_clk edge between the clears in %0d cases with the FIFO read side first, %0d with the DAC output first",
             window_cases[FIFO_FIRST], window_cases[DAC_OUT_FIRST]);
    if (failed_cases == 0)
      $display("PASS tb_underflow_soft_reset: %0d cases", cases);
    else
      $display("FAIL tb_underflow_soft_reset: %0d of %0d cases failed", failed_cases, cases);
    $finish;
  end

endmodule
