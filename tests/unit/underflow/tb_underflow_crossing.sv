// Converter underflow toggle into UNDERFLOWS, with random resolution at the synchronizer's first flop
`timescale 1ns / 1ps

module tb_underflow_crossing;

  localparam real CORE_PERIOD_NS = 7.5;
  // The first flop resolves at random when the toggle moves inside this window around a core edge. It is
  // wider than the kit flop's setup (0.84 ns) and hold (0.31 ns) at the slow corner.
  localparam real SETUP_NS = 1.0;
  localparam real HOLD_NS = 1.0;
  // Core edges from the toggle's last change until UNDERFLOWS must have counted it: window edge, two
  // synchronizer stages, the edge detect, the event register and the counter, and margin
  localparam int SETTLE_EDGES = 8;
  localparam logic [6:0] ADDRESS_UNDERFLOWS = 7'h17;

  logic        core_clk = 1'b0;
  logic        dac_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        dac_rst_n = 1'b0;
  logic        dac_count_rst_n = 1'b0;
  logic        fifo_valid = 1'b0;
  logic [17:0] fifo_data = '0;
  logic        fifo_pop;
  logic [15:0] dac_d;
  logic        dac_frame;
  logic        dac_clk_out;
  logic [5:0]  pop_gray;
  logic        underflow_toggle;
  logic [15:0] read_value;

  int errors = 0;
  int checks = 0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  lrx_dac_out dac_out (
    .dac_clk(dac_clk),
    .rst_n(dac_rst_n),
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
    .access_write(1'b0),
    .access_address(ADDRESS_UNDERFLOWS),
    .access_data(16'h0000),
    .read_value(read_value),
    .link_reset(),
    .ret_reset(),
    .play_reset(),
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

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0.3f ns: %s", $realtime, message);
  endtask

  // Toggle history
  realtime toggle_change_time = -1.0e6;
  logic    toggle_before = 1'b0;

  always @(underflow_toggle) begin
    if (dac_count_rst_n) begin
      toggle_change_time = $realtime;
      toggle_before = ~underflow_toggle;
    end
  end

  // Random resolution
  // After each core edge the first stage is overwritten with the old or the new toggle value when the
  // toggle moved within the window. No other change can fall in the window, since a level lasts at least
  // one dac_clk period.
  int resolved_old = 0;
  int resolved_new = 0;

  always @(posedge core_clk) begin
    realtime edge_time;
    logic    value;
    edge_time = $realtime;
    #(HOLD_NS);
    if (core_rst_n && toggle_change_time >= edge_time - SETUP_NS && toggle_change_time <= edge_time + HOLD_NS) begin
      value = ($urandom_range(0, 1) == 1) ? underflow_toggle : toggle_before;
      if (value == underflow_toggle)
        resolved_new++;
      else
        resolved_old++;
      registers.u_underflow_sync.stage_first = value;
    end
  end

  // Counter against the underflows sent
  // A rising dac_clk edge can fall in the same time step as a core edge, so an underflow sent in this step
  // may not have moved the toggle yet; the settled check waits from whichever came last.
  int      expected = 0;
  realtime sent_time = -1.0e6;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (int'(read_value) > expected)
        fail($sformatf("UNDERFLOWS %0d, only %0d underflows sent", read_value, expected));
      if ($realtime - toggle_change_time > real'(SETTLE_EDGES) * CORE_PERIOD_NS &&
          $realtime - sent_time > real'(SETTLE_EDGES) * CORE_PERIOD_NS) begin
        checks++;
        if (int'(read_value) != expected)
          fail($sformatf("UNDERFLOWS %0d with the toggle settled, %0d underflows sent", read_value, expected));
      end
    end
  end

  // Converter FIFO model
  // One slot per dac_clk cycle: a sample with its first and last flags, or nothing. A cycle without a
  // sample after a packet's first sample and before its last is an underflow; gaps between packets are not.
  typedef struct {
    bit valid;
    bit first;
    bit last;
  } slot_t;

  slot_t slots [$];

  function automatic void add_slot(bit valid, bit first, bit last);
    slot_t slot;
    slot.valid = valid;
    slot.first = first;
    slot.last = last;
    slots.push_back(slot);
  endfunction

  function automatic void add_gap(int cycles);
    for (int i = 0; i < cycles; i++)
      add_slot(0, 0, 0);
  endfunction

  // Packets with gaps of every kind inside: single empty cycles, alternating sample and empty cycle, and runs
  // of back-to-back underflows
  function automatic void add_packets(int packets);
    int samples;
    int style;
    for (int packet = 0; packet < packets; packet++) begin
      samples = $urandom_range(1, 24);
      style = $urandom_range(0, 3);
      for (int index = 0; index < samples; index++) begin
        add_slot(1, index == 0, index == samples - 1);
        if (index == samples - 1)
          break;
        case (style)
          0: add_gap(($urandom_range(0, 3) == 0) ? 1 : 0);
          1: add_gap(1);
          2: add_gap(($urandom_range(0, 1) == 0) ? $urandom_range(2, 12) : 0);
          default: add_gap($urandom_range(0, 4));
        endcase
      end
      add_gap($urandom_range(0, 12));
    end
  endfunction

  // One converter clock setting: the first rising edge comes phase_ns after a core edge, and each period
  // grows by drift, so that the phase sweeps the core period when drift is not zero
  task automatic run_setting(real period_ns, real phase_ns, real drift, int packets);
    realtime base;
    realtime rise;
    real     period;
    bit      in_packet;
    int      sent_before;
    int      old_before;
    int      new_before;

    slots.delete();
    add_packets(packets);
    add_gap(4);

    sent_before = expected;
    old_before = resolved_old;
    new_before = resolved_new;
    period = period_ns * (1.0 + drift);
    @(posedge core_clk);
    base = $realtime + 4.0 * CORE_PERIOD_NS + phase_ns;
    in_packet = 0;

    foreach (slots[index]) begin
      rise = base + real'(index) * period;
      #(rise - period / 2.0 - $realtime);
      dac_clk = 1'b0;
      fifo_valid = slots[index].valid;
      fifo_data = {slots[index].first, slots[index].last, 16'(index)};
      #(rise - $realtime);
      dac_clk = 1'b1;
      if (!slots[index].valid && in_packet) begin
        expected++;
        sent_time = $realtime;
      end
      if (slots[index].valid)
        in_packet = !slots[index].last && (in_packet || slots[index].first);
    end
    #(period / 2.0);
    dac_clk = 1'b0;
    fifo_valid = 1'b0;

    repeat (SETTLE_EDGES + 2)
      @(posedge core_clk);
    checks++;
    if (int'(read_value) != expected)
      fail($sformatf("UNDERFLOWS %0d after the setting, %0d underflows sent", read_value, expected));
    $display("dac_clk %6.3f ns (%5.1f MHz), phase %5.3f ns, drift %6.1e: %4d underflows, %4d near an edge (%0d old, %0d new), UNDERFLOWS %0d",
             period_ns, 1000.0 / period_ns, phase_ns, drift, expected - sent_before,
             resolved_old + resolved_new - old_before - new_before, resolved_old - old_before,
             resolved_new - new_before, read_value);
  endtask

  // Settings
  // 30 MHz, the slowest converter clock the specification allows for, to 90 MHz, with the ratios 3:2, 2:1,
  // 5:2 and 3:1 to the core clock among them. Phase 0 puts every rising dac_clk edge on a core edge in
  // the exact ratios.
  real periods [8] = '{11.111, 11.25, 12.0, 15.0, 18.75, 22.5, 27.0, 33.333};

  initial begin
    int unsigned seed;
    real only_period;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    only_period = 0.0;
    void'($value$plusargs("dac_period_ns=%f", only_period));

    #(100);
    core_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    dac_count_rst_n = 1'b1;
    #(50);

    foreach (periods[index]) begin
      real period;
      period = (only_period > 0.0) ? only_period : periods[index];
      run_setting(period, 0.0, 0.0, 60);
      run_setting(period, real'($urandom_range(0, 7499)) / 1000.0, 0.0, 60);
      run_setting(period, real'($urandom_range(0, 7499)) / 1000.0, 3.0e-4, 60);
      if (only_period > 0.0)
        break;
    end

    if (resolved_old == 0 || resolved_new == 0)
      fail($sformatf("the window resolved %0d times to the old and %0d to the new value", resolved_old,
                     resolved_new));
    $display("%0d underflows, %0d counter checks, %0d samples near an edge (%0d old, %0d new)", expected, checks,
             resolved_old + resolved_new, resolved_old, resolved_new);
    if (errors == 0)
      $display("PASS tb_underflow_crossing");
    else
      $display("FAIL tb_underflow_crossing: %0d errors", errors);
    $finish;
  end

endmodule
