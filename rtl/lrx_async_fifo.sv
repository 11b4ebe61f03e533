// Asynchronous FIFO with Gray pointers. The head entry is visible on rd_data while rd_valid is high, and
// rd_pop removes it. Each side must be reset whenever the other side is, so both pointers restart together.
// The storage takes its own clock, which is wr_clk itself or a gated copy of it that is open in every cycle
// with wr_valid high. With ENTRY_GATES each entry gets a clock gate of its own, for a write clock on which
// synthesis infers none.
module lrx_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3,
  parameter bit ENTRY_GATES = 1'b0
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_storage_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] wr_binary;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_binary_next;
  logic [DEPTH_LOG2:0] rd_gray_synced;
  logic                full;

  logic [DEPTH_LOG2:0] rd_binary;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_binary_next;
  logic [DEPTH_LOG2:0] wr_gray_synced;

  // Write side
  assign full = (wr_gray == {~rd_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_synced[DEPTH_LOG2-2:0]});
  assign wr_ready = wr_rst_n & ~full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_valid && !full) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  if (ENTRY_GATES) begin : g_entry_gates
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] entry;

      lrx_clock_gate u_gate (
        .clk(wr_storage_clk),
        .enable(wr_valid && !full && wr_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(e)),
        .test_enable(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= wr_data;
      end

      assign storage[e] = entry;
    end
  end else begin : g_entry_enables
    always_ff @(posedge wr_storage_clk) begin
      if (wr_valid && !full) begin
        storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
      end
    end
  end

  lrx_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_sync_rd_gray (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_synced)
  );

  // Read side, empty while in reset because both Gray values are then zero
  assign rd_valid = (rd_gray != wr_gray_synced);
  assign rd_data = storage[rd_binary[DEPTH_LOG2-1:0]];
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  lrx_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_sync_wr_gray (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_synced)
  );

endmodule
