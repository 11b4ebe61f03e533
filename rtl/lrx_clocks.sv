// Shift-mode clock selection and the domain resets. Every domain reset is a synchronizer fed by an
// asynchronous request, the AND of the rst_n pad and the soft-reset bits, so assertion is immediate and
// release follows two edges of the domain's own clock. While test_mode is high every request, and the SPI
// clear, is the rst_n pad alone, so no scanned flop can reset a domain during shift.
module lrx_clocks (
  input  logic       core_clk,
  input  logic       ref_clk_in,
  input  logic       dac_clk_in,
  input  logic       spi_sclk_in,
  input  logic       rst_n_in,
  input  logic       test_mode,
  input  logic       spi_cs_n,
  input  logic       link_reset,
  input  logic       ret_reset,
  input  logic       play_reset,
  input  logic [3:0] lane_reset,
  output logic       ref_clk,
  output logic       dac_clk,
  output logic       spi_clk,
  output logic       spi_clear_n,
  output logic       spi_select_clear_n,
  output logic       spi_hold_rst_n,
  output logic       core_rst_n,
  output logic       link_rst_n,
  output logic       play_rst_n,
  output logic       dac_rst_n,
  output logic       dac_count_rst_n,
  output logic       ret_rst_n,
  output logic       queue_wr_rst_n,
  output logic       queue_rd_rst_n,
  output logic [3:0] lane_rst_req_n
);

  logic link_request_n;
  logic play_request_n;
  logic ret_request_n;
  logic queue_request_n;

  // Clock muxes
  lrx_clock_mux u_ref_clock_mux (
    .clk_func(ref_clk_in),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk(ref_clk)
  );

  lrx_clock_mux u_dac_clock_mux (
    .clk_func(dac_clk_in),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk(dac_clk)
  );

  lrx_clock_mux u_spi_clock_mux (
    .clk_func(spi_sclk_in),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk(spi_clk)
  );

  // Reset requests
  assign link_request_n = rst_n_in & (test_mode | ~link_reset);
  assign play_request_n = rst_n_in & (test_mode | ~(link_reset | play_reset));
  assign ret_request_n = rst_n_in & (test_mode | ~ret_reset);
  assign queue_request_n = rst_n_in & (test_mode | ~(ret_reset | link_reset));
  assign lane_rst_req_n = {4{rst_n_in}} & ({4{test_mode}} | ~lane_reset);

  // SPI clears
  // The SPI domain has no synchronizer on spi_sclk, because that clock only runs inside a frame. The frame
  // logic is held clear while spi_cs_n is high and the held access registers by the rst_n pad alone.
  // The select clear ignores rst_n, so the slave can tell a frame that rst_n cut from a new one.
  assign spi_clear_n = rst_n_in & (test_mode | ~spi_cs_n);
  assign spi_select_clear_n = test_mode ? rst_n_in : ~spi_cs_n;
  assign spi_hold_rst_n = rst_n_in;

  // Core domain resets
  lrx_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_req_n(rst_n_in),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  lrx_reset_sync u_link_reset_sync (
    .clk(core_clk),
    .rst_req_n(link_request_n),
    .test_mode(test_mode),
    .rst_n(link_rst_n)
  );

  lrx_reset_sync u_play_reset_sync (
    .clk(core_clk),
    .rst_req_n(play_request_n),
    .test_mode(test_mode),
    .rst_n(play_rst_n)
  );

  lrx_reset_sync u_queue_wr_reset_sync (
    .clk(core_clk),
    .rst_req_n(queue_request_n),
    .test_mode(test_mode),
    .rst_n(queue_wr_rst_n)
  );

  // Converter domain reset
  lrx_reset_sync u_dac_reset_sync (
    .clk(dac_clk),
    .rst_req_n(play_request_n),
    .test_mode(test_mode),
    .rst_n(dac_rst_n)
  );

  // Converter domain reset of the underflow toggle: rst_n alone, so that a soft reset of the domain keeps
  // the toggle's level and UNDERFLOWS counts no underflow that did not happen
  lrx_reset_sync u_dac_count_reset_sync (
    .clk(dac_clk),
    .rst_req_n(rst_n_in),
    .test_mode(test_mode),
    .rst_n(dac_count_rst_n)
  );

  // Reference domain resets
  lrx_reset_sync u_ret_reset_sync (
    .clk(ref_clk),
    .rst_req_n(ret_request_n),
    .test_mode(test_mode),
    .rst_n(ret_rst_n)
  );

  lrx_reset_sync u_queue_rd_reset_sync (
    .clk(ref_clk),
    .rst_req_n(queue_request_n),
    .test_mode(test_mode),
    .rst_n(queue_rd_rst_n)
  );

endmodule
