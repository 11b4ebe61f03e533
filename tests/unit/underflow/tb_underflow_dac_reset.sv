// UNDERFLOWS across a reset of the converter domain alone, through CONTROL and the reset synchronizers
`timescale 1ns / 1ps

module tb_underflow_dac_reset;

  // dac_clk rises on the falling core edges, so the toggle always moves 3.75 ns from the next core edge and
  // the synchronizer's first flop never samples it inside its setup and hold window. The case needs no
  // random resolution and gives the same result on every run.
  localparam real CORE_PERIOD_NS = 7.5;
  localparam real DAC_PERIOD_NS = 15.0;
  localparam real RST_NS = 200.0;
  // One SPI frame of 32 clocks at 10 MHz, the shortest soft reset
  localparam real SOFT_RESET_NS = 3200.0;
  localparam int SETTLE_EDGES = 8;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_UNDERFLOWS = 7'h17;

  logic        core_clk = 1'b0;
  logic        dac_clk_in = 1'b0;
  logic        rst_n = 1'b0;
  logic        access_write = 1'b0;
  logic [6:0]  access_address = ADDRESS_UNDERFLOWS;
  logic [15:0] access_data = '0;
  logic        fifo_valid = 1'b0;
  logic [17:0] fifo_data = '0;
  logic [15:0] read_value;
  logic        link_reset;
  logic        play_reset;
  logic        dac_clk;
  logic        core_rst_n;
  logic        dac_rst_n;
  logic        dac_count_rst_n;
  logic        fifo_pop;
  logic [15:0] dac_d;
  logic        dac_frame;
  logic        dac_clk_out;
  logic [5:0]  pop_gray;
  logic        underflow_toggle;

  // Edge 3 writes CONTROL before the toggle's last change reaches the counter, edge 20 after it
  int write_edges [2] = '{3, 20};

  int errors = 0;
  int failed_cases = 0;
  int cases = 0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(CORE_PERIOD_NS);
    forever #(DAC_PERIOD_NS / 2.0) dac_clk_in = ~dac_clk_in;
  end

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
    .play_rst_n(),
    .dac_rst_n(dac_rst_n),
    .dac_count_rst_n(dac_count_rst_n),
    .ret_rst_n(),
    .queue_wr_rst_n(),
    .queue_rd_rst_n(),
    .lane_rst_req_n()
  );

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

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0.3f ns: %s", $realtime, message);
  endtask

  task automatic check_count(input int expected, input string where);
    string noun;
    noun = "underflows";
    if (expected == 1)
      noun = "underflow";
    if (int'(read_value) != expected)
      fail($sformatf("UNDERFLOWS %0d %s, %0d %s sent", read_value, where, expected, noun));
  endtask

  // Stimulus changes on the falling edge before the clock edge that takes it
  task automatic dac_cycle(input bit valid, input bit first, input bit last);
    @(negedge dac_clk_in);
    fifo_valid = valid;
    fifo_data = {first, last, 16'h1234};
    @(posedge dac_clk_in);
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

  // A packet whose every second cycle is missing: first sample, then a missing sample and a sample for each
  // underflow, the last sample flagged. It leaves the DAC output outside a packet.
  task automatic send_packet(input int underflows);
    dac_cycle(1, 1, underflows == 0);
    for (int index = 0; index < underflows; index++) begin
      dac_cycle(0, 0, 0);
      dac_cycle(1, 0, index == underflows - 1);
    end
    dac_cycle(0, 0, 0);
  endtask

  task automatic settle();
    repeat (SETTLE_EDGES)
      @(posedge core_clk);
  endtask

  // One case: rst_n, a packet with the given underflows, then one soft reset that CONTROL takes on the given
  // core edge after the toggle's last change, which is after the packet's last sample. UNDERFLOWS must
  // count the packet's underflows and the next packet's one, and nothing for the reset.
  task automatic run_case(input string reset_name, input logic [15:0] control_bit, input int underflows,
                          input int write_edge);
    int errors_before;
    bit toggle_expected;

    errors_before = errors;
    cases++;
    rst_n = 1'b0;
    #(RST_NS);
    rst_n = 1'b1;
    repeat (4)
      @(posedge dac_clk_in);
    settle();
    check_count(0, "after rst_n");

    // Packet, its last underflow crossing
    // The rest of the packet runs on while the core edges to the CONTROL write are counted from the
    // toggle's last change. The toggle moves on the dac_clk edge after the one that finds no sample.
    dac_cycle(1, 1, 0);
    for (int index = 0; index < underflows - 1; index++) begin
      dac_cycle(0, 0, 0);
      dac_cycle(1, 0, 0);
    end
    dac_cycle(0, 0, 0);
    fork
      begin
        dac_cycle(1, 0, 1);
        @(negedge dac_clk_in);
        fifo_valid = 1'b0;
      end
    join_none
    @(posedge dac_clk_in);
    repeat (write_edge - 1)
      @(posedge core_clk);

    // Soft reset between packets
    if (write_edge > SETTLE_EDGES)
      check_count(underflows, "before the reset");
    toggle_expected = 1'(underflows % 2);
    if (underflow_toggle !== toggle_expected)
      fail($sformatf("the toggle is %b before the reset, the bench aimed at %b", underflow_toggle,
                     toggle_expected));
    write_control(control_bit);
    if (dac_rst_n !== 1'b0)
      fail($sformatf("%s written, dac_rst_n not asserted", reset_name));
    #(SOFT_RESET_NS);
    write_control(16'h0000);
    repeat (4)
      @(posedge dac_clk_in);
    if (dac_rst_n !== 1'b1)
      fail($sformatf("%s cleared, dac_rst_n still asserted", reset_name));
    settle();
    check_count(underflows, $sformatf("after %s with the toggle at %b", reset_name, toggle_expected));

    // Next packet
    send_packet(1);
    settle();
    check_count(underflows + 1, $sformatf("after %s and one more packet", reset_name));

    if (errors > errors_before)
      failed_cases++;
    $display("%s with the toggle at %b, taken on core edge %0d after the toggle moved: %s", reset_name,
             toggle_expected, write_edge, (errors > errors_before) ? "FAIL" : "pass");
  endtask

  initial begin
    #(RST_NS);

    for (int underflows = 1; underflows <= 2; underflows++) begin
      foreach (write_edges[index]) begin
        run_case("play_reset", 16'h0004, underflows, write_edges[index]);
        run_case("link_reset", 16'h0001, underflows, write_edges[index]);
      end
    end

    if (errors == 0)
      $display("PASS tb_underflow_dac_reset: %0d cases", cases);
    else
      $display("FAIL tb_underflow_dac_reset: %0d errors in %0d of %0d cases", errors, failed_cases, cases);
    $finish;
  end

endmodule
