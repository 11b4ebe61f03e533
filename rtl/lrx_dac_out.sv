// DAC output: takes one sample per dac_clk from the converter FIFO into the pad registers, with dac_frame
// high on the first sample of a packet. An empty FIFO between a first and a last sample holds the last sample
// and counts as an underflow, which flips underflow_toggle one cycle later. The pop count goes back to the
// core side in Gray code, and the toggle is cleared by rst_n alone, so a soft reset of the domain keeps it.
// In offset binary (CONTROL bit 3, synchronized here) a mux after bit 15's register inverts it, so a soft
// reset leaves the port at 0x8000.
module lrx_dac_out (
  input  logic        dac_clk,
  input  logic        rst_n,
  input  logic        count_rst_n,
  input  logic        offset_binary,

  input  logic        fifo_valid,
  input  logic [17:0] fifo_data,
  output logic        fifo_pop,

  output logic [15:0] dac_sample,
  output logic        dac_frame,
  output logic        dac_clk_out,
  output logic [5:0]  pop_gray,
  output logic        underflow_toggle
);

  logic [15:0] dac_d;
  logic       in_packet;
  logic       offset_synced;
  logic       underflow;
  logic [5:0] pop_count;
  logic [5:0] pop_count_next;

  assign fifo_pop = fifo_valid;
  assign pop_count_next = pop_count + 6'd1;

  always_ff @(posedge dac_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_d <= '0;
      dac_frame <= 1'b0;
      in_packet <= 1'b0;
      underflow <= 1'b0;
      pop_count <= '0;
      pop_gray <= '0;
    end else begin
      underflow <= in_packet & ~fifo_valid;
      if (fifo_valid) begin
        dac_d <= fifo_data[15:0];
        dac_frame <= fifo_data[17];
        in_packet <= ~fifo_data[16] & (in_packet | fifo_data[17]);
        pop_count <= pop_count_next;
        pop_gray <= pop_count_next ^ (pop_count_next >> 1);
      end else begin
        dac_frame <= 1'b0;
      end
    end
  end

  // Underflow toggle
  // The toggle takes the registered underflow, never the FIFO's state, because a soft reset clears the
  // FIFO's read side and in_packet at slightly different times. An empty FIFO seen between those two clears
  // is held in underflow, which the same reset clears before the next edge while the reset tree's spread
  // stays under one dac_clk period.
  always_ff @(posedge dac_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      underflow_toggle <= 1'b0;
    end else if (underflow) begin
      underflow_toggle <= ~underflow_toggle;
    end
  end

  // Sample format select
  lrx_sync u_format_sync (
    .clk(dac_clk),
    .rst_n(count_rst_n),
    .d(offset_binary),
    .q(offset_synced)
  );

  // The mux sits after the register because the rest value must follow the format at once. It needs no
  // test-mode gate, since the scan chain's output mux lies between it and the dac_d[15] pad.
  assign dac_sample = {offset_synced ? ~dac_d[15] : dac_d[15], dac_d[14:0]};

  // Forwarded clock from the same tree as the output registers
  lrx_clock_forward u_clock_forward (
    .clk(dac_clk),
    .clk_out(dac_clk_out)
  );

endmodule
