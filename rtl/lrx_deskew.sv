// Deskew unit: one FIFO per lane, /A/ training on per-character counts, and the column output register.
// Characters from the four lanes are registered, written into their lane FIFOs and popped by the training logic
// until the lanes hold the same /A/, then together as columns by the pop rule on counts. Lane failures retrain
// the link to x2 or x1, where two or four pops are assembled into one column.
module lrx_deskew #(
  parameter int DESKEW_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  lane_valid,
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_k,
  input  logic [3:0]  lane_err,
  input  logic [19:0] lane_count,
  input  logic [3:0]  lane_sync,
  output logic        col_valid,
  output logic [31:0] col_data,
  output logic [3:0]  col_k,
  output logic [3:0]  col_err,
  output logic [2:0]  link_width,
  output logic [3:0]  lane_active,
  output logic        aligned,
  output logic        ev_idle_error,
  output logic        ev_realign,
  output logic        ev_lane_fail
);

  localparam int ENTRY_WIDTH = 14;

  // Tolerated skew in characters. The training names an /A/ by its own and the previous two distances, so
  // lanes may be two /A/ apart at most (at least 16 characters each); beyond 32 entries the depth adds margin only.
  localparam int SKEW_LIMIT = (DESKEW_DEPTH - 6 < 26) ? DESKEW_DEPTH - 6 : 26;

  logic [3:0]             input_valid;
  logic [ENTRY_WIDTH-1:0] input_entry [4];
  logic [3:0]             sync;
  logic [3:0]             deliver;

  logic [3:0]             head_valid;
  logic [ENTRY_WIDTH-1:0] head_entry [4];
  logic [3:0]             fifo_empty;
  logic [3:0]             fifo_nearly_full;
  logic [3:0]             fifo_overflow;
  logic [31:0]            head_data;
  logic [3:0]             head_k;
  logic [3:0]             head_err;
  logic [3:0]             head_align;
  logic [19:0]            head_count;

  logic                   running;
  logic [3:0]             active;
  logic [2:0]             width;
  logic [3:0]             train_pop;
  logic [3:0]             train_flush;
  logic [3:0]             lane_fail;
  logic                   realign;
  logic [3:0]             align_pop;
  logic                   slice_valid;
  logic                   slice_column;
  logic                   slice_align;
  logic [2:0]             slice_width;
  logic [31:0]            slice_data;
  logic [3:0]             slice_k;
  logic [3:0]             slice_err;
  logic [4:0]             slice_count;
  logic [3:0]             lone_pop;
  logic                   realign_request;
  logic [2:0]             column_drop;

  logic [3:0]             idle_new;
  logic [2:0]             fail_new;
  logic [3:0]             idle_pending;
  logic [3:0]             fail_pending;
  logic [4:0]             idle_total;
  logic [4:0]             fail_total;

  // Input registers; an error character is kept as K with data 0, which no kept K character uses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 4'b0000;
      sync <= 4'b0000;
      for (int i = 0; i < 4; i++) begin
        input_entry[i] <= '0;
      end
    end else begin
      input_valid <= lane_valid;
      sync <= lane_sync;
      for (int i = 0; i < 4; i++) begin
        input_entry[i] <= {lane_count[5*i +: 5], lane_k[i] | lane_err[i], lane_err[i] ? 8'h00 : lane_data[8*i +: 8]};
      end
    end
  end

  assign deliver = input_valid & sync;

  // Lane FIFOs; each FIFO gates its storage clock with input_valid, which must stay a register
  for (genvar i = 0; i < 4; i++) begin : g_lane
    lrx_deskew_fifo #(
      .DEPTH(DESKEW_DEPTH),
      .NEARLY_FULL(SKEW_LIMIT + 4)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .flush(~active[i] | train_flush[i]),
      .write(input_valid[i]),
      .write_data(input_entry[i]),
      .pop(align_pop[i]),
      .pop_next(train_pop[i]),
      .head_valid(head_valid[i]),
      .head_data(head_entry[i]),
      .head_k(head_k[i]),
      .head_err(head_err[i]),
      .head_align(head_align[i]),
      .empty(fifo_empty[i]),
      .nearly_full(fifo_nearly_full[i]),
      .overflow(fifo_overflow[i])
    );

    assign head_count[5*i +: 5] = head_entry[i][13:9];
    assign head_data[8*i +: 8] = head_entry[i][7:0];
  end

  // Training and lane set
  lrx_deskew_train #(
    .HOLD_LIMIT(4 * (SKEW_LIMIT + 6))
  ) u_train (
    .clk(clk),
    .rst_n(rst_n),
    .lane_sync(sync),
    .lane_deliver(deliver),
    .head_valid(head_valid),
    .head_align(head_align),
    .head_count(head_count),
    .fifo_empty(fifo_empty),
    .fifo_overflow(fifo_overflow),
    .fifo_nearly_full(fifo_nearly_full),
    .realign_request(realign_request),
    .running(running),
    .active(active),
    .width(width),
    .train_pop(train_pop),
    .train_flush(train_flush),
    .lane_fail(lane_fail),
    .realign(realign)
  );

  // Column pop
  lrx_deskew_align u_align (
    .clk(clk),
    .rst_n(rst_n),
    .running(running),
    .active(active),
    .width(width),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_k(head_k),
    .head_err(head_err),
    .head_align(head_align),
    .head_count(head_count),
    .pop(align_pop),
    .slice_valid(slice_valid),
    .slice_column(slice_column),
    .slice_align(slice_align),
    .slice_width(slice_width),
    .slice_data(slice_data),
    .slice_k(slice_k),
    .slice_err(slice_err),
    .slice_count(slice_count),
    .lone_pop(lone_pop),
    .realign_request(realign_request)
  );

  // Column assembly and output register
  lrx_deskew_column u_column (
    .clk(clk),
    .rst_n(rst_n),
    .running(running),
    .active(active),
    .slice_valid(slice_valid),
    .slice_column(slice_column),
    .slice_align(slice_align),
    .slice_width(slice_width),
    .slice_data(slice_data),
    .slice_k(slice_k),
    .slice_err(slice_err),
    .slice_count(slice_count),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_k(col_k),
    .col_err(col_err),
    .drop(column_drop)
  );

  // Events; several in one cycle leave as pulses on the following cycles
  assign idle_new = 4'(lone_pop[0]) + 4'(lone_pop[1]) + 4'(lone_pop[2]) + 4'(lone_pop[3]) + 4'(column_drop);
  assign fail_new = 3'(lane_fail[0]) + 3'(lane_fail[1]) + 3'(lane_fail[2]) + 3'(lane_fail[3]);
  assign idle_total = 5'(idle_pending) + 5'(idle_new);
  assign fail_total = 5'(fail_pending) + 5'(fail_new);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_pending <= '0;
      fail_pending <= '0;
      ev_idle_error <= 1'b0;
      ev_lane_fail <= 1'b0;
      ev_realign <= 1'b0;
    end else begin
      ev_idle_error <= (idle_total != 5'd0);
      ev_lane_fail <= (fail_total != 5'd0);
      ev_realign <= realign;
      idle_pending <= (idle_total == 5'd0) ? 4'd0 : (idle_total > 5'd16) ? 4'd15 : 4'(idle_total - 5'd1);
      fail_pending <= (fail_total == 5'd0) ? 4'd0 : 4'(fail_total - 5'd1);
    end
  end

  // Status: width and lanes are reported once training has finished, so the width symbol names a trained link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_width <= 3'd0;
      lane_active <= 4'b0000;
      aligned <= 1'b0;
    end else begin
      link_width <= running ? width : 3'd0;
      lane_active <= running ? active : 4'b0000;
      aligned <= running;
    end
  end

endmodule
