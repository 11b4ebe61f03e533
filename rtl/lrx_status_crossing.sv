// Request and acknowledge handshake for a quasi-static bus. The source side loads its holding register only
// when no transfer is outstanding, so the bus is still while the destination side captures it.
module lrx_status_crossing #(
  parameter int WIDTH = 7
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             acknowledge_synced;
  logic             request_synced;
  logic             acknowledge;

  // Source side
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      held <= '0;
      request <= 1'b0;
    end else if (request == acknowledge_synced && src_data != held) begin
      held <= src_data;
      request <= ~request;
    end
  end

  lrx_sync u_acknowledge_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // Destination side
  lrx_sync u_request_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(request),
    .q(request_synced)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_data <= '0;
    end else if (request_synced != acknowledge) begin
      acknowledge <= request_synced;
      dst_data <= held;
    end
  end

endmodule
