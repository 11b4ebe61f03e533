// CRC-16 (CCITT, 0x1021) advanced by one 32-bit column, MSB first. Each
// output bit is the parity of a constant selection of the 16 state and 32
// data bits, so synthesis builds one balanced XOR tree per bit (at most 5 to
// 6 levels) instead of a 32-step chain.
module lrx_crc16 (
  input  logic [15:0] state,
  input  logic [31:0] data,
  output logic [15:0] next
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  function automatic logic [15:0] serial_crc(input logic [15:0] start, input logic [31:0] bits);
    logic [15:0] value;
    logic        feedback;
    value = start;
    for (int i = 31; i >= 0; i--) begin
      feedback = value[15] ^ bits[i];
      value = {value[14:0], 1'b0} ^ (feedback ? POLYNOMIAL : 16'h0000);
    end
    return value;
  endfunction

  // Row of the update matrix for one output bit, over {state, data}
  function automatic logic [47:0] matrix_row(input logic [3:0] bit_index);
    logic [47:0] row;
    logic [47:0] unit;
    logic [15:0] result;
    for (int j = 0; j < 48; j++) begin
      unit = 48'd1 << j;
      result = serial_crc(unit[47:32], unit[31:0]);
      row[j] = result[bit_index];
    end
    return row;
  endfunction

  for (genvar b = 0; b < 16; b++) begin : g_bit
    localparam logic [47:0] ROW = matrix_row(4'(b));
    assign next[b] = ^({state, data} & ROW);
  end

endmodule
