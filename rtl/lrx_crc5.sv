// CRC-5 of a control symbol, x^5 + x^4 + x^2 + 1, preset all ones, MSB first
module lrx_crc5 (
  input  logic [18:0] data,
  output logic [4:0]  crc
);

  localparam logic [4:0] POLYNOMIAL = 5'h15;

  function automatic logic [4:0] serial_crc(input logic [18:0] bits);
    logic [4:0] state;
    logic       feedback;
    state = 5'h1F;
    for (int i = 18; i >= 0; i--) begin
      feedback = state[4] ^ bits[i];
      state = {state[3:0], 1'b0} ^ (feedback ? POLYNOMIAL : 5'h00);
    end
    return state;
  endfunction

  assign crc = serial_crc(data);

endmodule
