// One receive lane: both-edge capture, comma alignment, 8b/10b decode, idle drop and the elastic FIFO into the
// core domain. The lane side runs on lane_clk (core_clk in test mode). Both FIFO sides leave reset from the same
// request, and the core side pops whenever the FIFO holds a character.
module lrx_lane (
  input  logic       lane_clk,
  input  logic [4:0] lane_d,
  input  logic       core_clk,
  input  logic       rst_req_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_in,
  output logic       scan_out,
  output logic       char_valid,
  output logic [7:0] char_data,
  output logic       char_k,
  output logic       char_err,
  output logic [4:0] char_count,
  output logic       lane_sync
);

  logic        lane_clock;
  logic        lane_rst_n;
  logic        core_rst_n;

  logic [19:0] window;
  logic [9:0]  code;
  logic        locked;
  logic [7:0]  decoded_data;
  logic        decoded_k;
  logic        code_error;
  logic        disparity_error;
  logic        write_valid;
  logic [14:0] write_data;
  logic        write_locked;
  logic        fifo_valid;
  logic [14:0] fifo_data;
  logic        locked_synced;
  logic [1:0]  locked_hold;

  assign scan_out = 1'b0;

  // Clock and resets
  lrx_clock_mux u_clock_mux (
    .clk_func(lane_clk),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk(lane_clock)
  );

  lrx_reset_sync u_lane_reset_sync (
    .clk(lane_clock),
    .rst_req_n(rst_req_n),
    .test_mode(test_mode),
    .rst_n(lane_rst_n)
  );

  lrx_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_req_n(rst_req_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  // Lane side
  lrx_lane_capture u_capture (
    .clk(lane_clock),
    .rst_n(lane_rst_n),
    .lane_d(lane_d),
    .window(window)
  );

  lrx_comma_align u_comma_align (
    .clk(lane_clock),
    .rst_n(lane_rst_n),
    .window(window),
    .code_error(code_error),
    .disparity_error(disparity_error),
    .code(code),
    .lane_sync(locked)
  );

  lrx_decode_8b10b u_decode (
    .clk(lane_clock),
    .rst_n(lane_rst_n),
    .code(code),
    .data(decoded_data),
    .k(decoded_k),
    .code_error(code_error),
    .disparity_error(disparity_error)
  );

  lrx_idle_drop u_idle_drop (
    .clk(lane_clock),
    .rst_n(lane_rst_n),
    .enable(locked),
    .data(decoded_data),
    .k(decoded_k),
    .code_error(code_error),
    .disparity_error(disparity_error),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_locked(write_locked)
  );

  // Elastic FIFO; a write into a full FIFO is lost, which only a stopped core clock can cause
  // The lane clock passes the clock mux, behind which synthesis gates no enable, so the FIFO gates its entries
  lrx_async_fifo #(
    .WIDTH(15),
    .DEPTH_LOG2(3),
    .ENTRY_GATES(1'b1)
  ) u_elastic_fifo (
    .scan_en(scan_en),
    .wr_clk(lane_clock),
    .wr_storage_clk(lane_clock),
    .wr_rst_n(lane_rst_n),
    .wr_valid(write_valid),
    .wr_data(write_data),
    .wr_ready(),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_pop(fifo_valid)
  );

  // Core side
  lrx_sync u_sync_lane_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(write_locked),
    .q(locked_synced)
  );

  // The fall of lane_sync is held back two cycles, so that it follows the last character written in lock
  // through the FIFO, whose pointer crossing may resolve a cycle later than this one
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      locked_hold <= '0;
      lane_sync <= 1'b0;
    end else begin
      locked_hold <= {locked_hold[0], locked_synced};
      lane_sync <= locked_synced | locked_hold[0] | locked_hold[1];
    end
  end

  // Character register, held between characters
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      char_valid <= 1'b0;
      char_data <= '0;
      char_k <= 1'b0;
      char_err <= 1'b0;
      char_count <= '0;
    end else begin
      char_valid <= fifo_valid;
      if (fifo_valid) begin
        char_data <= fifo_data[7:0];
        char_k <= fifo_data[13];
        char_err <= fifo_data[14];
        char_count <= fifo_data[12:8];
      end
    end
  end

endmodule
