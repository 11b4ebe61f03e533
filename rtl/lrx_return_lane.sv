// Return lane: the 32-entry answer queue from the core domain, the transmitter on ref_clk and the forwarded
// clock. An answer that meets a full queue, or a queue held in reset, is dropped and reported. The trained
// width and lane mask cross to ref_clk through a request and acknowledge handshake on the queue resets, so a
// link_reset or ret_reset restarts the handshake on both sides together.
module lrx_return_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        queue_wr_rst_n,
  input  logic        scan_en,
  input  logic        answer_valid,
  input  logic [1:0]  answer_type,
  input  logic [4:0]  answer_ackid,
  input  logic [4:0]  answer_param,
  output logic        ev_answer_drop,
  input  logic [2:0]  link_width,
  input  logic [3:0]  lane_active,
  input  logic        ref_clk,
  input  logic        ret_rst_n,
  input  logic        queue_rd_rst_n,
  output logic [4:0]  ret_d,
  output logic        ret_clk_out
);

  logic        queue_ready;
  logic        queue_valid;
  logic [11:0] queue_head;
  logic        queue_pop;
  logic [6:0]  width_status;
  logic        queue_clk;

  // Answer queue, its storage clocked only in answer cycles
  // answer_valid is the accept unit's register, so the gate's early clock leaves it the whole cycle.
  lrx_clock_gate u_coarse_gate (
    .clk(core_clk),
    .enable(answer_valid),
    .test_enable(scan_en),
    .gclk(queue_clk)
  );

  lrx_async_fifo #(
    .WIDTH(12),
    .DEPTH_LOG2(5)
  ) u_answer_queue (
    .scan_en(scan_en),
    .wr_clk(core_clk),
    .wr_storage_clk(queue_clk),
    .wr_rst_n(queue_wr_rst_n),
    .wr_valid(answer_valid),
    .wr_data({answer_type, answer_ackid, answer_param}),
    .wr_ready(queue_ready),
    .rd_clk(ref_clk),
    .rd_rst_n(queue_rd_rst_n),
    .rd_valid(queue_valid),
    .rd_data(queue_head),
    .rd_pop(queue_pop)
  );

  // Drop report, on the chip reset alone so that drops during a queue reset still reach the counter
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_answer_drop <= 1'b0;
    end else begin
      ev_answer_drop <= answer_valid & ~queue_ready;
    end
  end

  // Width and lane mask crossing
  lrx_status_crossing #(.WIDTH(7)) u_width_crossing (
    .src_clk(core_clk),
    .src_rst_n(queue_wr_rst_n),
    .src_data({lane_active, link_width}),
    .dst_clk(ref_clk),
    .dst_rst_n(queue_rd_rst_n),
    .dst_data(width_status)
  );

  // Transmitter
  lrx_return_tx u_transmitter (
    .clk(ref_clk),
    .rst_n(ret_rst_n),
    .answer_valid(queue_valid),
    .answer(queue_head),
    .answer_pop(queue_pop),
    .width_status(width_status),
    .ret_d(ret_d)
  );

  // Forwarded clock
  lrx_clock_forward u_clock_forward (
    .clk(ref_clk),
    .clk_out(ret_clk_out)
  );

endmodule
