// Saturating 16-bit event counter, cleared by a register write (the write wins over an event)
module lrx_event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  event_valid,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {{(17 - STEP_WIDTH){1'b0}}, step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (event_valid) begin
      count <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
