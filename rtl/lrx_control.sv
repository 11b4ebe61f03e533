// Chip control: shift-mode clock muxes, domain resets, the SPI slave and the register file with its error
// counters. The CONTROL register's soft-reset bits feed the reset requests directly as flop outputs.
module lrx_control (
  input  logic        core_clk,
  input  logic        ref_clk_in,
  input  logic        dac_clk_in,
  input  logic        spi_sclk_in,
  input  logic        rst_n_in,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        ref_clk,
  output logic        dac_clk,
  output logic        core_rst_n,
  output logic        link_rst_n,
  output logic        play_rst_n,
  output logic        dac_rst_n,
  output logic        dac_count_rst_n,
  output logic        offset_binary,
  output logic        ret_rst_n,
  output logic        queue_wr_rst_n,
  output logic        queue_rd_rst_n,
  output logic [3:0]  lane_rst_req_n,
  input  logic [3:0]  lane_sync,
  input  logic [3:0]  lane_error,
  input  logic [2:0]  link_width,
  input  logic [3:0]  lane_active,
  input  logic        aligned,
  input  logic        ev_idle_error,
  input  logic        ev_realign,
  input  logic        ev_lane_fail,
  input  logic [4:0]  expected_ackid,
  input  logic [1:0]  accept_state,
  input  logic [11:0] buffer_words,
  input  logic [7:0]  latency_last,
  input  logic [7:0]  latency_max,
  output logic        latency_clear,
  input  logic        ev_crc5_error,
  input  logic        ev_crc16_error,
  input  logic        ev_length_error,
  input  logic        ev_ackid_error,
  input  logic        ev_accepted,
  input  logic        ev_retried,
  input  logic        ev_discarded,
  input  logic        ev_stomp,
  input  logic        ev_play_drop,
  input  logic [5:0]  play_drops,
  input  logic        underflow_toggle,
  input  logic        ev_answer_drop
);

  logic        spi_clk;
  logic        spi_clear_n;
  logic        spi_select_clear_n;
  logic        spi_hold_rst_n;
  logic        link_reset;
  logic        ret_reset;
  logic        play_reset;
  logic [3:0]  lane_reset;
  logic        access_write;
  logic [6:0]  access_address;
  logic [15:0] access_data;
  logic [15:0] read_value;

  lrx_clocks u_clocks (
    .core_clk(core_clk),
    .ref_clk_in(ref_clk_in),
    .dac_clk_in(dac_clk_in),
    .spi_sclk_in(spi_sclk_in),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode),
    .spi_cs_n(spi_cs_n),
    .link_reset(link_reset),
    .ret_reset(ret_reset),
    .play_reset(play_reset),
    .lane_reset(lane_reset),
    .ref_clk(ref_clk),
    .dac_clk(dac_clk),
    .spi_clk(spi_clk),
    .spi_clear_n(spi_clear_n),
    .spi_select_clear_n(spi_select_clear_n),
    .spi_hold_rst_n(spi_hold_rst_n),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .play_rst_n(play_rst_n),
    .dac_rst_n(dac_rst_n),
    .dac_count_rst_n(dac_count_rst_n),
    .ret_rst_n(ret_rst_n),
    .queue_wr_rst_n(queue_wr_rst_n),
    .queue_rd_rst_n(queue_rd_rst_n),
    .lane_rst_req_n(lane_rst_req_n)
  );

  lrx_spi_slave u_spi_slave (
    .spi_clk(spi_clk),
    .spi_clear_n(spi_clear_n),
    .spi_select_clear_n(spi_select_clear_n),
    .spi_hold_rst_n(spi_hold_rst_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_value(read_value)
  );

  lrx_registers u_registers (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_value(read_value),
    .link_reset(link_reset),
    .ret_reset(ret_reset),
    .play_reset(play_reset),
    .offset_binary(offset_binary),
    .lane_reset(lane_reset),
    .latency_clear(latency_clear),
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

endmodule
