// Latency monitor: counts core cycles from a packet's last column at the deskew
// output register, with the ring and the playout empty, to the write of its
// first sample into the converter FIFO. The count stops without a result when
// the packet is not committed or after 255 cycles.
module lrx_latency_monitor (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic       packet_decided,
  input  logic       commit,
  input  logic       first_written,
  input  logic       clear,

  output logic [7:0] latency_last,
  output logic [7:0] latency_max
);

  logic       running;
  logic       decided;
  logic [7:0] count;
  logic [7:0] result;

  assign result = count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      decided <= 1'b0;
      count <= '0;
      latency_last <= '0;
      latency_max <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        decided <= 1'b0;
        count <= 8'd1;
      end else if (running) begin
        count <= result;
        if (packet_decided && !decided) begin
          decided <= 1'b1;
          if (!commit) begin
            running <= 1'b0;
          end
        end
        if (first_written || count == 8'd255) begin
          running <= 1'b0;
        end
      end

      if (clear) begin
        latency_last <= '0;
        latency_max <= '0;
      end else if (running && first_written) begin
        latency_last <= result;
        if (result > latency_max) begin
          latency_max <= result;
        end
      end
    end
  end

endmodule
