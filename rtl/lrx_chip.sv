// Electrum-LRX: four-lane receiver with link-level retry feeding one 16-bit DAC.
// The lanes deliver characters to the deskew unit, whose columns pass the framer, the accept unit and the
// buffer ring to the playout and the DAC port. Answers leave on the return lane, and the SPI slave holds
// configuration and error counters. Each lane is a hardened partition, placed four times by its pads.
module lrx_chip (
  input  logic [4:0]  lane0_d,
  input  logic [4:0]  lane1_d,
  input  logic [4:0]  lane2_d,
  input  logic [4:0]  lane3_d,
  input  logic        lane0_clk,
  input  logic        lane1_clk,
  input  logic        lane2_clk,
  input  logic        lane3_clk,
  output logic [15:0] dac_d,
  output logic        dac_frame,
  output logic        dac_clk_out,
  input  logic        dac_clk,
  output logic [4:0]  ret_d,
  output logic        ret_clk_out,
  input  logic        ref_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en
);

  // Deskew FIFO depth per lane (16 to 64, a multiple of 8), set from the synthesized cell count to bring the
  // chip nearest its planned size; the tolerated skew stops growing above 32
  localparam int DESKEW_DEPTH = 64;

  // Pad side
  logic [4:0]  lane_d_core [4];
  logic [3:0]  lane_clk_core;
  logic [15:0] dac_d_core;
  logic        dac_frame_core;
  logic        dac_clk_out_core;
  logic        dac_clk_core;
  logic [4:0]  ret_d_core;
  logic        ret_clk_out_core;
  logic        ref_clk_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        offset_binary;
  logic        scan_en_core;

  // Clocks and resets
  logic        ref_clk_root;
  logic        dac_clk_root;
  logic        core_rst_n;
  logic        link_rst_n;
  logic        play_rst_n;
  logic        dac_rst_n;
  logic        dac_count_rst_n;
  logic        ret_rst_n;
  logic        queue_wr_rst_n;
  logic        queue_rd_rst_n;
  logic [3:0]  lane_rst_req_n;

  // Lane characters
  logic [3:0]  lane_valid;
  logic [31:0] lane_data;
  logic [3:0]  lane_k;
  logic [3:0]  lane_err;
  logic [19:0] lane_count;
  logic [3:0]  lane_sync;
  logic [3:0]  lane_scan_out;

  // Deskewed columns and link status
  logic        col_valid;
  logic [31:0] col_data;
  logic [3:0]  col_k;
  logic [3:0]  col_err;
  logic [2:0]  link_width;
  logic [3:0]  lane_active;
  logic        aligned;
  logic        ev_idle_error;
  logic        ev_realign;
  logic        ev_lane_fail;

  // Answers
  logic        answer_valid;
  logic [1:0]  answer_type;
  logic [4:0]  answer_ackid;
  logic [4:0]  answer_param;
  logic        ev_answer_drop;

  // Packet path status and events
  logic [4:0]  expected_ackid;
  logic [1:0]  accept_state;
  logic [11:0] buffer_words;
  logic [7:0]  latency_last;
  logic [7:0]  latency_max;
  logic        latency_clear;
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

  lrx_pad_ring u_pads (
    .lane0_d(lane0_d),
    .lane1_d(lane1_d),
    .lane2_d(lane2_d),
    .lane3_d(lane3_d),
    .lane0_clk(lane0_clk),
    .lane1_clk(lane1_clk),
    .lane2_clk(lane2_clk),
    .lane3_clk(lane3_clk),
    .dac_d(dac_d),
    .dac_frame(dac_frame),
    .dac_clk_out(dac_clk_out),
    .dac_clk(dac_clk),
    .ret_d(ret_d),
    .ret_clk_out(ret_clk_out),
    .ref_clk(ref_clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .lane0_d_core(lane_d_core[0]),
    .lane1_d_core(lane_d_core[1]),
    .lane2_d_core(lane_d_core[2]),
    .lane3_d_core(lane_d_core[3]),
    .lane0_clk_core(lane_clk_core[0]),
    .lane1_clk_core(lane_clk_core[1]),
    .lane2_clk_core(lane_clk_core[2]),
    .lane3_clk_core(lane_clk_core[3]),
    .dac_d_core(dac_d_core),
    .dac_frame_core(dac_frame_core),
    .dac_clk_out_core(dac_clk_out_core),
    .dac_clk_core(dac_clk_core),
    .ret_d_core(ret_d_core),
    .ret_clk_out_core(ret_clk_out_core),
    .ref_clk_core(ref_clk_core),
    .spi_sclk_core(spi_sclk_core),
    .spi_cs_n_core(spi_cs_n_core),
    .spi_mosi_core(spi_mosi_core),
    .spi_miso_core(spi_miso_core),
    .core_clk_core(core_clk_core),
    .rst_n_core(rst_n_core),
    .test_mode_core(test_mode_core),
    .scan_en_core(scan_en_core)
  );

  lrx_control u_control (
    .core_clk(core_clk_core),
    .ref_clk_in(ref_clk_core),
    .dac_clk_in(dac_clk_core),
    .spi_sclk_in(spi_sclk_core),
    .rst_n_in(rst_n_core),
    .test_mode(test_mode_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .ref_clk(ref_clk_root),
    .dac_clk(dac_clk_root),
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
    .lane_error(lane_valid & lane_err),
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

  // Lanes, each a hardened partition beside its pads
  lrx_lane u_lane0 (
    .lane_clk(lane_clk_core[0]),
    .lane_d(lane_d_core[0]),
    .core_clk(core_clk_core),
    .rst_req_n(lane_rst_req_n[0]),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(1'b0),
    .scan_out(lane_scan_out[0]),
    .char_valid(lane_valid[0]),
    .char_data(lane_data[7:0]),
    .char_k(lane_k[0]),
    .char_err(lane_err[0]),
    .char_count(lane_count[4:0]),
    .lane_sync(lane_sync[0])
  );

  lrx_lane u_lane1 (
    .lane_clk(lane_clk_core[1]),
    .lane_d(lane_d_core[1]),
    .core_clk(core_clk_core),
    .rst_req_n(lane_rst_req_n[1]),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(1'b0),
    .scan_out(lane_scan_out[1]),
    .char_valid(lane_valid[1]),
    .char_data(lane_data[15:8]),
    .char_k(lane_k[1]),
    .char_err(lane_err[1]),
    .char_count(lane_count[9:5]),
    .lane_sync(lane_sync[1])
  );

  lrx_lane u_lane2 (
    .lane_clk(lane_clk_core[2]),
    .lane_d(lane_d_core[2]),
    .core_clk(core_clk_core),
    .rst_req_n(lane_rst_req_n[2]),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(1'b0),
    .scan_out(lane_scan_out[2]),
    .char_valid(lane_valid[2]),
    .char_data(lane_data[23:16]),
    .char_k(lane_k[2]),
    .char_err(lane_err[2]),
    .char_count(lane_count[14:10]),
    .lane_sync(lane_sync[2])
  );

  lrx_lane u_lane3 (
    .lane_clk(lane_clk_core[3]),
    .lane_d(lane_d_core[3]),
    .core_clk(core_clk_core),
    .rst_req_n(lane_rst_req_n[3]),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(1'b0),
    .scan_out(lane_scan_out[3]),
    .char_valid(lane_valid[3]),
    .char_data(lane_data[31:24]),
    .char_k(lane_k[3]),
    .char_err(lane_err[3]),
    .char_count(lane_count[19:15]),
    .lane_sync(lane_sync[3])
  );

  lrx_deskew #(
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_deskew (
    .clk(core_clk_core),
    .rst_n(link_rst_n),
    .scan_en(scan_en_core),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_k(lane_k),
    .lane_err(lane_err),
    .lane_count(lane_count),
    .lane_sync(lane_sync),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_k(col_k),
    .col_err(col_err),
    .link_width(link_width),
    .lane_active(lane_active),
    .aligned(aligned),
    .ev_idle_error(ev_idle_error),
    .ev_realign(ev_realign),
    .ev_lane_fail(ev_lane_fail)
  );

  lrx_packet_path u_path (
    .clk(core_clk_core),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .play_rst_n(play_rst_n),
    .scan_en(scan_en_core),
    .dac_clk(dac_clk_root),
    .dac_rst_n(dac_rst_n),
    .dac_count_rst_n(dac_count_rst_n),
    .offset_binary(offset_binary),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_k(col_k),
    .col_err(col_err),
    .answer_valid(answer_valid),
    .answer_type(answer_type),
    .answer_ackid(answer_ackid),
    .answer_param(answer_param),
    .dac_d(dac_d_core),
    .dac_frame(dac_frame_core),
    .dac_clk_out(dac_clk_out_core),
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

  lrx_return_lane u_return (
    .core_clk(core_clk_core),
    .core_rst_n(core_rst_n),
    .queue_wr_rst_n(queue_wr_rst_n),
    .scan_en(scan_en_core),
    .answer_valid(answer_valid),
    .answer_type(answer_type),
    .answer_ackid(answer_ackid),
    .answer_param(answer_param),
    .ev_answer_drop(ev_answer_drop),
    .link_width(link_width),
    .lane_active(lane_active),
    .ref_clk(ref_clk_root),
    .ret_rst_n(ret_rst_n),
    .queue_rd_rst_n(queue_rd_rst_n),
    .ret_d(ret_d_core),
    .ret_clk_out(ret_clk_out_core)
  );

endmodule
