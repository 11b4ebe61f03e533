// Control unit testbench: SPI accesses, register map, counters, domain resets and test-mode resets.
`timescale 1ns / 1ps

module tb_control;

  logic        core_clk = 1'b0;
  logic        ref_clk_in = 1'b0;
  logic        dac_clk_in = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        ref_clk;
  logic        dac_clk;
  logic        core_rst_n;
  logic        link_rst_n;
  logic        play_rst_n;
  logic        dac_rst_n;
  logic        dac_count_rst_n;
  logic        offset_binary;
  logic        ret_rst_n;
  logic        queue_wr_rst_n;
  logic        queue_rd_rst_n;
  logic [3:0]  lane_rst_req_n;
  logic [3:0]  lane_sync = '0;
  logic [3:0]  lane_error = '0;
  logic [2:0]  link_width = '0;
  logic [3:0]  lane_active = '0;
  logic        aligned = 1'b0;
  logic        ev_idle_error = 1'b0;
  logic        ev_realign = 1'b0;
  logic        ev_lane_fail = 1'b0;
  logic [4:0]  expected_ackid = '0;
  logic [1:0]  accept_state = '0;
  logic [11:0] buffer_words = '0;
  logic [7:0]  latency_last = '0;
  logic [7:0]  latency_max = '0;
  logic        latency_clear;
  logic        ev_crc5_error = 1'b0;
  logic        ev_crc16_error = 1'b0;
  logic        ev_length_error = 1'b0;
  logic        ev_ackid_error = 1'b0;
  logic        ev_accepted = 1'b0;
  logic        ev_retried = 1'b0;
  logic        ev_discarded = 1'b0;
  logic        ev_stomp = 1'b0;
  logic        ev_play_drop = 1'b0;
  logic [5:0]  play_drops = '0;
  logic        underflow_toggle = 1'b0;
  logic        ev_answer_drop = 1'b0;

  int errors = 0;
  realtime last_rising_edge;

  always #3.75 core_clk = ~core_clk;
  always #10 ref_clk_in = ~ref_clk_in;
  always #5.555 dac_clk_in = ~dac_clk_in;

  lrx_control dut (
    .core_clk(core_clk),
    .ref_clk_in(ref_clk_in),
    .dac_clk_in(dac_clk_in),
    .spi_sclk_in(spi_sclk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .ref_clk(ref_clk),
    .dac_clk(dac_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .play_rst_n(play_rst_n),
    .dac_rst_n(dac_rst_n),
    .dac_count_rst_n(dac_count_rst_n),
    .offset_binary(offset_binary),
    .ret_rst_n(ret_rst_n),
    .queue_wr_rst_n(queue_wr_rst_n),
    .queue_rd_rst_n(queue_rd_rst_n),
    .lane_rst_req_n(lane_rst_req_n),
    .lane_sync(lane_sync),
    .lane_error(lane_error),
    .link_width(link_width),
    .lane_active(lane_active),
    .aligned(aligned),
    .ev_idle_error(ev_idle_error),
    .ev_realign(ev_realign),
    .ev_lane_fail(ev_lane_fail),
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
    .underflow_toggle(underflow_toggle),
    .ev_answer_drop(ev_answer_drop)
  );

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // SPI master, mode 0, 10 MHz; checks spi_miso is 0 outside the data bits
  task automatic spi_frame(input logic read, input logic [6:0] address, input logic [15:0] data_in,
                           output logic [15:0] data_out, input int clocks = 32);
    logic [31:0] frame;
    frame = {read, address, 8'h5A, data_in};
    data_out = '0;
    if (spi_miso !== 1'b0) fail("spi_miso not 0 before the frame");
    spi_cs_n = 1'b0;
    #40;
    for (int i = 0; i < clocks; i++) begin
      spi_mosi = frame[31 - i];
      #50;
      spi_sclk = 1'b1;
      last_rising_edge = $realtime;
      if (i >= 16 && read) begin
        data_out[31 - i] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso not 0 at rising edge %0d", i + 1));
      end
      #50;
      spi_sclk = 1'b0;
    end
    #40;
    spi_cs_n = 1'b1;
    #1;
    if (spi_miso !== 1'b0) fail("spi_miso not 0 after the frame");
    #200;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_frame(1'b0, address, value, unused);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] want);
    logic [15:0] got;
    spi_frame(1'b1, address, 16'h0000, got);
    if (got !== want) fail($sformatf("read 0x%02h = 0x%04h, expected 0x%04h", address, got, want));
  endtask

  // Resets as a vector: core, link, play, dac, dac_count, ret, queue_wr, queue_rd, lanes 3..0
  function automatic logic [11:0] resets();
    return {core_rst_n, link_rst_n, play_rst_n, dac_rst_n, dac_count_rst_n, ret_rst_n, queue_wr_rst_n,
            queue_rd_rst_n, lane_rst_req_n};
  endfunction

  // The underflow toggle's reset follows rst_n alone
  always @(negedge dac_count_rst_n) begin
    if (rst_n === 1'b1) fail("dac_count_rst_n asserted with rst_n high");
  end

  // Check a soft-reset write: asserted within 4 core cycles of the 32nd edge, released after a clearing write
  task automatic check_soft_reset(input logic [15:0] control, input logic [11:0] want, input string name);
    realtime seen;
    realtime give_up;
    seen = -1.0;
    give_up = $realtime + 5000.0;
    fork
      spi_write(7'h01, control);
      while (seen < 0.0 && $realtime < give_up) begin
        #0.5;
        if (resets() === want) seen = $realtime;
      end
    join
    if (seen < 0.0) fail($sformatf("%s: resets %b, expected %b", name, resets(), want));
    else if (seen > last_rising_edge + 4 * 7.5 + 0.5) fail($sformatf("%s: asserted %0.1f ns after the 32nd edge", name, seen - last_rising_edge));
    expect_read(7'h01, control & 16'h00FF);
    if (offset_binary !== control[3]) fail($sformatf("%s: offset_binary %b", name, offset_binary));
    if (resets() !== want) fail($sformatf("%s: resets %b during the read", name, resets()));
    spi_write(7'h01, 16'h0000);
    #100;
    if (resets() !== 12'hFFF) fail($sformatf("%s: resets %b after release", name, resets()));
  endtask

  task automatic pulse_event(ref logic signal, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      #1 signal = 1'b1;
      @(posedge core_clk);
      #1 signal = 1'b0;
    end
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #2;
    if (resets() !== 12'h000) fail($sformatf("resets %b while rst_n is low", resets()));
    #100;
    rst_n = 1'b1;
  endtask

  // Release of each domain within 2 to 3 of its own edges after rst_n rises
  task automatic check_release();
    int core_edges = 0;
    int ref_edges = 0;
    int dac_edges = 0;
    int dac_count_edges = 0;
    fork
      while (!core_rst_n || !link_rst_n || !play_rst_n || !queue_wr_rst_n) begin
        @(posedge core_clk);
        core_edges++;
        #0.1;
      end
      while (!ret_rst_n || !queue_rd_rst_n) begin
        @(posedge ref_clk);
        ref_edges++;
        #0.1;
      end
      while (!dac_rst_n) begin
        @(posedge dac_clk);
        dac_edges++;
        #0.1;
      end
      while (!dac_count_rst_n) begin
        @(posedge dac_clk);
        dac_count_edges++;
        #0.1;
      end
    join
    if (core_edges < 2 || core_edges > 3) fail($sformatf("core domain left reset after %0d edges", core_edges));
    if (ref_edges < 2 || ref_edges > 3) fail($sformatf("ref domain left reset after %0d edges", ref_edges));
    if (dac_edges < 2 || dac_edges > 3) fail($sformatf("dac domain left reset after %0d edges", dac_edges));
    if (dac_count_edges < 2 || dac_count_edges > 3) begin
      fail($sformatf("dac_count_rst_n released after %0d edges", dac_count_edges));
    end
    if (lane_rst_req_n !== 4'hF) fail("lane requests not released with rst_n");
  endtask

  // Watchdog
  initial begin
    #5ms;
    fail("time-out");
    $finish;
  end

  initial begin
    logic [15:0] value;

    // Chip reset with every clock running
    #5;
    chip_reset();
    check_release();

    $display("reset released");
    // First frame after rst_n is a write, read back
    spi_write(7'h01, 16'h00A0);
    if (lane_rst_req_n !== 4'b0101) fail("first frame after reset: lane_reset not applied");
    expect_read(7'h01, 16'h00A0);
    spi_write(7'h01, 16'h0000);

    // First frame after rst_n is a read
    #300;
    chip_reset();
    check_release();
    expect_read(7'h00, 16'h4C52);
    expect_read(7'h01, 16'h0000);

    // A frame cut by rst_n is ignored up to spi_cs_n rising; after the 14th clock its rest would read ID
    fork
      spi_write(7'h01, 16'h0000);
      begin
        #1300;
        chip_reset();
      end
    join
    expect_read(7'h00, 16'h4C52);
    expect_read(7'h01, 16'h0000);

    // Read-only and unmapped addresses
    spi_write(7'h00, 16'h1234);
    expect_read(7'h00, 16'h4C52);
    expect_read(7'h06, 16'h0000);
    expect_read(7'h1A, 16'h0000);
    expect_read(7'h7F, 16'h0000);

    // Short frame is discarded
    spi_frame(1'b0, 7'h01, 16'h00F7, value, 31);
    expect_read(7'h01, 16'h0000);
    if (resets() !== 12'hFFF) fail("short frame applied");

    $display("soft resets");
    // Soft resets one at a time
    check_soft_reset(16'h0001, 12'b100011001111, "link_reset");
    check_soft_reset(16'h0002, 12'b111110001111, "ret_reset");
    check_soft_reset(16'h0004, 12'b110011111111, "play_reset");
    check_soft_reset(16'h0010, 12'b111111111110, "lane_reset[0]");
    check_soft_reset(16'h0020, 12'b111111111101, "lane_reset[1]");
    check_soft_reset(16'h0040, 12'b111111111011, "lane_reset[2]");
    check_soft_reset(16'h0080, 12'b111111110111, "lane_reset[3]");
    check_soft_reset(16'h00FF, 12'b100010000000, "every soft bit");

    // Sample format bit: loaded by every CONTROL write, kept by the soft resets, cleared by rst_n
    spi_write(7'h01, 16'h0008);
    expect_read(7'h01, 16'h0008);
    if (offset_binary !== 1'b1) fail("offset_binary not set by CONTROL bit 3");
    check_soft_reset(16'h000D, 12'b100011001111, "link_reset and play_reset with bit 3");
    spi_write(7'h01, 16'h0008);
    expect_read(7'h01, 16'h0008);
    if (resets() !== 12'hFFF || offset_binary !== 1'b1) fail("format bit or resets wrong after the soft reset");
    chip_reset();
    expect_read(7'h01, 16'h0000);
    if (offset_binary !== 1'b0) fail("offset_binary not cleared by rst_n");

    $display("status");
    // Status registers
    lane_sync = 4'b1011;
    lane_active = 4'b0011;
    link_width = 3'd2;
    aligned = 1'b1;
    accept_state = 2'd2;
    expected_ackid = 5'd19;
    buffer_words = 12'hABC;
    latency_last = 8'd9;
    latency_max = 8'd11;
    expect_read(7'h02, {2'd0, 2'd2, 1'b1, 3'd2, 4'b0011, 4'b1011});
    expect_read(7'h03, 16'd19);
    expect_read(7'h04, 16'h0ABC);
    expect_read(7'h05, 16'h0B09);

    // LATENCY write pulses latency_clear for one cycle
    begin
      int pulses = 0;
      fork
        spi_write(7'h05, 16'hFFFF);
        repeat (600) begin
          @(posedge core_clk);
          #0.1;
          if (latency_clear) pulses++;
        end
      join
      if (pulses != 1) fail($sformatf("latency_clear high for %0d cycles", pulses));
    end

    // Every counter counts its own event
    pulse_event(ev_crc5_error, 1);
    pulse_event(ev_crc16_error, 2);
    pulse_event(ev_length_error, 3);
    pulse_event(ev_ackid_error, 4);
    pulse_event(ev_accepted, 5);
    pulse_event(ev_retried, 6);
    pulse_event(ev_discarded, 7);
    pulse_event(ev_stomp, 8);
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 9 + lane; i++) begin
        @(posedge core_clk);
        #1 lane_error[lane] = 1'b1;
        @(posedge core_clk);
        #1 lane_error[lane] = 1'b0;
      end
    end
    pulse_event(ev_idle_error, 13);
    pulse_event(ev_realign, 14);
    pulse_event(ev_lane_fail, 15);
    for (int i = 0; i < 16; i++) begin
      @(posedge dac_clk);
      #1 underflow_toggle = ~underflow_toggle;
      repeat (3) @(posedge dac_clk);
    end
    @(posedge core_clk);
    #1 play_drops = 6'd7;
    pulse_event(ev_play_drop, 2);
    #1 play_drops = 6'd3;
    pulse_event(ev_play_drop, 1);
    pulse_event(ev_answer_drop, 18);
    for (int index = 0; index < 18; index++) begin
      expect_read(7'h08 + 7'(index), (index == 16) ? 16'd17 : 16'(index + 1));
    end

    // Soft resets leave the counters alone
    spi_write(7'h01, 16'h00F7);
    expect_read(7'h08, 16'd1);
    spi_write(7'h01, 16'h0000);

    // Clear on write, one counter only
    spi_write(7'h0A, 16'h0000);
    expect_read(7'h0A, 16'd0);
    expect_read(7'h0B, 16'd4);

    // Saturation, then clear with the event still active
    @(posedge core_clk);
    #1 ev_accepted = 1'b1;
    repeat (70000) @(posedge core_clk);
    expect_read(7'h0C, 16'hFFFF);
    spi_write(7'h0C, 16'h0000);
    #1 ev_accepted = 1'b0;
    spi_frame(1'b1, 7'h0C, 16'h0000, value);
    if (value > 16'd700 || value == 16'd0) fail($sformatf("ACCEPTED after clearing with events: %0d", value));
    #1 play_drops = 6'd63;
    @(posedge core_clk);
    #1 ev_play_drop = 1'b1;
    repeat (1100) @(posedge core_clk);
    #1 ev_play_drop = 1'b0;
    expect_read(7'h18, 16'hFFFF);

    // The chip reset clears the counters
    chip_reset();
    check_release();
    expect_read(7'h18, 16'h0000);
    expect_read(7'h0D, 16'h0000);

    // Test mode: every reset follows the rst_n pad, clocks come from core_clk
    spi_write(7'h01, 16'h00F7);
    if (resets() !== 12'b100010000000) fail("soft bits not applied before test mode");
    test_mode = 1'b1;
    #1;
    if (resets() !== 12'hFFF) fail($sformatf("test mode: resets %b with rst_n high", resets()));
    if (dut.u_clocks.spi_clear_n !== 1'b1) fail("test mode: SPI cleared by spi_cs_n");
    rst_n = 1'b0;
    #1;
    if (resets() !== 12'h000) fail($sformatf("test mode: resets %b with rst_n low", resets()));
    if (dut.u_clocks.spi_clear_n !== 1'b0) fail("test mode: SPI clear does not follow rst_n");
    rst_n = 1'b1;
    repeat (5) begin
      @(core_clk);
      #0.1;
      if (ref_clk !== core_clk || dac_clk !== core_clk || dut.u_clocks.spi_clk !== core_clk) begin
        fail("test mode: clocks not taken from core_clk");
      end
    end
    test_mode = 1'b0;

    if (errors == 0) $display("PASS tb_control");
    else $display("FAIL tb_control: %0d errors", errors);
    $finish;
  end

endmodule
