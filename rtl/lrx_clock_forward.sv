// Forwarded clock: inverted, then delayed to centre the data window at the pins
module lrx_clock_forward (
  input  logic clk,
  output logic clk_out
);

  logic inverted;
  logic delayed_first;
  logic delayed_second;

  sg13g2_inv_2 u_invert (
    .A(clk),
    .Y(inverted)
  );

  // Two delay gates give about 2 ns at the slow corner; the layout trims the rest.
  sg13g2_dlygate4sd3_1 u_delay_first (
    .A(inverted),
    .X(delayed_first)
  );

  sg13g2_dlygate4sd3_1 u_delay_second (
    .A(delayed_first),
    .X(delayed_second)
  );

  sg13g2_buf_4 u_drive (
    .A(delayed_second),
    .X(clk_out)
  );

endmodule
