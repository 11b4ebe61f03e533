// Packet path from the deskewed columns to the DAC pins: framer, accept unit,
// buffer manager with its eight SRAM banks, playout, converter FIFO into the
// dac_clk domain and the DAC output registers with the forwarded clock. A
// packet's last column at the deskew output register (edge 0) reaches the
// converter FIFO as its first sample on edge 9 when the ring is empty.
module lrx_packet_path (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        play_rst_n,
  input  logic        scan_en,
  input  logic        dac_clk,
  input  logic        dac_rst_n,
  input  logic        dac_count_rst_n,
  input  logic        offset_binary,
  input  logic        col_valid,
  input  logic [31:0] col_data,
  input  logic [3:0]  col_k,
  input  logic [3:0]  col_err,
  output logic        answer_valid,
  output logic [1:0]  answer_type,
  output logic [4:0]  answer_ackid,
  output logic [4:0]  answer_param,
  output logic [15:0] dac_d,
  output logic        dac_frame,
  output logic        dac_clk_out,
  output logic [4:0]  expected_ackid,
  output logic [1:0]  accept_state,
  output logic [11:0] buffer_words,
  output logic [7:0]  latency_last,
  output logic [7:0]  latency_max,
  input  logic        latency_clear,
  output logic        ev_crc5_error,
  output logic        ev_crc16_error,
  output logic        ev_length_error,
  output logic        ev_ackid_error,
  output logic        ev_accepted,
  output logic        ev_retried,
  output logic        ev_discarded,
  output logic        ev_stomp,
  output logic        ev_play_drop,
  output logic [5:0]  play_drops,
  output logic        underflow_toggle
);

  // Framer
  logic        length_valid;
  logic [7:1]  length_count;
  logic        last_column;
  logic        write_valid;
  logic [6:0]  write_index;
  logic [31:0] write_data;
  logic [6:0]  packet_words;
  logic        end_packet;
  logic        end_crc_ok;
  logic        end_cut;
  logic        end_overlength;
  logic        symbol_stomp;
  logic        symbol_restart;
  logic        symbol_link_request;
  logic        symbol_bad;
  logic        symbol_in_packet;
  logic        stray_data;
  logic        event_header_seen;
  logic [4:0]  event_ackid;

  lrx_framer u_framer (
    .clk(clk),
    .rst_n(link_rst_n),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_k(col_k),
    .col_err(col_err),
    .length_valid(length_valid),
    .length_count(length_count),
    .last_column(last_column),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_data(write_data),
    .packet_words(packet_words),
    .end_packet(end_packet),
    .end_crc_ok(end_crc_ok),
    .end_cut(end_cut),
    .end_overlength(end_overlength),
    .symbol_stomp(symbol_stomp),
    .symbol_restart(symbol_restart),
    .symbol_link_request(symbol_link_request),
    .symbol_bad(symbol_bad),
    .symbol_in_packet(symbol_in_packet),
    .stray_data(stray_data),
    .event_header_seen(event_header_seen),
    .event_ackid(event_ackid)
  );

  // Accept
  logic fit;
  logic commit;
  logic packet_decided;
  logic write_allowed;

  lrx_accept u_accept (
    .clk(clk),
    .rst_n(link_rst_n),
    .core_rst_n(core_rst_n),
    .end_packet(end_packet),
    .end_crc_ok(end_crc_ok),
    .end_cut(end_cut),
    .end_overlength(end_overlength),
    .symbol_stomp(symbol_stomp),
    .symbol_restart(symbol_restart),
    .symbol_link_request(symbol_link_request),
    .symbol_bad(symbol_bad),
    .symbol_in_packet(symbol_in_packet),
    .stray_data(stray_data),
    .event_header_seen(event_header_seen),
    .event_ackid(event_ackid),
    .fit(fit),
    .commit(commit),
    .packet_decided(packet_decided),
    .write_allowed(write_allowed),
    .answer_valid(answer_valid),
    .answer_type(answer_type),
    .answer_ackid(answer_ackid),
    .answer_param(answer_param),
    .expected_ackid(expected_ackid),
    .accept_state(accept_state),
    .ev_crc5_error(ev_crc5_error),
    .ev_crc16_error(ev_crc16_error),
    .ev_length_error(ev_length_error),
    .ev_ackid_error(ev_ackid_error),
    .ev_accepted(ev_accepted),
    .ev_retried(ev_retried),
    .ev_discarded(ev_discarded),
    .ev_stomp(ev_stomp)
  );

  // Buffer manager and banks
  logic        read_request;
  logic [10:0] read_address;
  logic [6:0]  read_request_tag;
  logic        read_grant;
  logic        read_valid;
  logic [31:0] read_data;
  logic [6:0]  read_tag;
  logic        packet_available;
  logic        ring_empty;
  logic [10:0] read_base;
  logic        free_packet;
  logic [6:0]  free_words;

  lrx_buffer u_buffer (
    .clk(clk),
    .rst_n(link_rst_n),
    .play_rst_n(play_rst_n),
    .length_valid(length_valid),
    .length_count(length_count),
    .fit(fit),
    .packet_words(packet_words),
    .commit(commit),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_data(write_data),
    .write_allowed(write_allowed),
    .read_request(read_request),
    .read_address(read_address),
    .read_request_tag(read_request_tag),
    .read_grant(read_grant),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_tag(read_tag),
    .packet_available(packet_available),
    .ring_empty(ring_empty),
    .read_base(read_base),
    .free_packet(free_packet),
    .free_words(free_words),
    .buffer_words(buffer_words),
    .ev_play_drop(ev_play_drop),
    .play_drops(play_drops)
  );

  // Playout
  logic        fifo_wr_valid;
  logic        fifo_wr_open;
  logic [17:0] fifo_wr_data;
  logic        fifo_wr_ready;
  logic [5:0]  pop_gray;
  logic        playout_idle;

  lrx_playout u_playout (
    .clk(clk),
    .rst_n(play_rst_n),
    .packet_available(packet_available),
    .read_base(read_base),
    .free_packet(free_packet),
    .free_words(free_words),
    .read_request(read_request),
    .read_address(read_address),
    .read_request_tag(read_request_tag),
    .read_grant(read_grant),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_tag(read_tag),
    .fifo_valid(fifo_wr_valid),
    .fifo_open(fifo_wr_open),
    .fifo_data(fifo_wr_data),
    .fifo_ready(fifo_wr_ready),
    .pop_gray(pop_gray),
    .idle(playout_idle)
  );

  // Converter FIFO into the dac_clk domain
  logic        fifo_rd_valid;
  logic [17:0] fifo_rd_data;
  logic        fifo_rd_pop;
  logic        fifo_storage_clk;

  // The storage clock opens with the playout's output register, which holds every sample offered
  lrx_clock_gate u_coarse_gate (
    .clk(clk),
    .enable(fifo_wr_open),
    .test_enable(scan_en),
    .gclk(fifo_storage_clk)
  );

  lrx_async_fifo #(
    .WIDTH(18),
    .DEPTH_LOG2(5)
  ) u_converter_fifo (
    .scan_en(scan_en),
    .wr_clk(clk),
    .wr_storage_clk(fifo_storage_clk),
    .wr_rst_n(play_rst_n),
    .wr_valid(fifo_wr_valid),
    .wr_data(fifo_wr_data),
    .wr_ready(fifo_wr_ready),
    .rd_clk(dac_clk),
    .rd_rst_n(dac_rst_n),
    .rd_valid(fifo_rd_valid),
    .rd_data(fifo_rd_data),
    .rd_pop(fifo_rd_pop)
  );

  // DAC output registers
  lrx_dac_out u_dac_out (
    .dac_clk(dac_clk),
    .rst_n(dac_rst_n),
    .count_rst_n(dac_count_rst_n),
    .offset_binary(offset_binary),
    .fifo_valid(fifo_rd_valid),
    .fifo_data(fifo_rd_data),
    .fifo_pop(fifo_rd_pop),
    .dac_sample(dac_d),
    .dac_frame(dac_frame),
    .dac_clk_out(dac_clk_out),
    .pop_gray(pop_gray),
    .underflow_toggle(underflow_toggle)
  );

  // Latency monitor
  lrx_latency_monitor u_latency_monitor (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(last_column & ring_empty & playout_idle),
    .packet_decided(packet_decided),
    .commit(commit),
    .first_written(fifo_wr_valid & fifo_wr_ready & fifo_wr_data[17]),
    .clear(latency_clear),
    .latency_last(latency_last),
    .latency_max(latency_max)
  );

endmodule
