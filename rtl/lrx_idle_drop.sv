// Idle drop and character count. Every character received in lock advances a 5-bit counter that an /A/
// restarts at 0. /K/ and /R/ are dropped; every other character is written with the counter value at it, so an
// /A/ carries its distance from the previous /A/. An error character is written with data 0 and k low.
module lrx_idle_drop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [7:0]  data,
  input  logic        k,
  input  logic        code_error,
  input  logic        disparity_error,
  output logic        write_valid,
  output logic [14:0] write_data,
  output logic        write_locked
);

  localparam logic [7:0] IDLE_K = 8'hBC;
  localparam logic [7:0] IDLE_R = 8'hFD;
  localparam logic [7:0] ALIGN = 8'hFB;

  logic       error;
  logic       idle;
  logic       align;
  logic [4:0] count;
  logic [4:0] count_next;

  assign error = code_error | disparity_error;
  assign idle = k & ~error & ((data == IDLE_K) | (data == IDLE_R));
  assign align = k & ~error & (data == ALIGN);
  assign count_next = count + 5'd1;

  // Count since the last /A/, held at 0 until lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!enable || align) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Kept characters, and the lock state in step with them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_data <= '0;
      write_locked <= 1'b0;
    end else begin
      write_valid <= enable & ~idle;
      write_data <= {error, k & ~error, count_next, error ? 8'h00 : data};
      write_locked <= enable;
    end
  end

endmodule
