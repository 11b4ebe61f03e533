// 8b/10b reference encoder and character helpers for the lane testbenches
package lane_code_pkg;

  // 5b/6b (abcdei) and 3b/4b (fghj) codes for a negative running disparity
  localparam logic [5:0] SIX_NEGATIVE [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };
  localparam logic [3:0] FOUR_NEGATIVE [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
  };

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  function automatic int ones(logic [9:0] value);
    int total = 0;
    for (int i = 0; i < 10; i++) begin
      total += int'(value[i]);
    end
    return total;
  endfunction

  // Running disparity after a sub-block, as the receiver computes it
  function automatic logic six_disparity(logic [5:0] six, logic disparity);
    int count = ones({4'b0000, six});
    if (count > 3 || six == 6'b000111) begin
      return 1'b1;
    end
    if (count < 3 || six == 6'b111000) begin
      return 1'b0;
    end
    return disparity;
  endfunction

  function automatic logic four_disparity(logic [3:0] four, logic disparity);
    int count = ones({6'b000000, four});
    if (count > 2 || four == 4'b0011) begin
      return 1'b1;
    end
    if (count < 2 || four == 4'b1100) begin
      return 1'b0;
    end
    return disparity;
  endfunction

  function automatic logic code_disparity(logic [9:0] code, logic disparity);
    return four_disparity(code[3:0], six_disparity(code[9:4], disparity));
  endfunction

  // Encode one character; returns {running disparity after, code abcdeifghj}
  function automatic logic [10:0] encode(logic [7:0] value, logic k, logic disparity);
    logic [4:0] x = value[4:0];
    logic [2:0] y = value[7:5];
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    logic       alternate;
    logic [9:0] code;
    if (k && x == 5'd28) begin
      six = 6'b001111;
      four = (y == 3'd7) ? 4'b0111 : FOUR_NEGATIVE[y];
      if (ones({6'b0, four}) != 2 || y == 3'd3) begin
        four = ~four;
      end
      code = disparity ? ~{six, four} : {six, four};
    end else begin
      six = SIX_NEGATIVE[x];
      if (disparity && (ones({4'b0, six}) != 3 || x == 5'd7)) begin
        six = ~six;
      end
      middle = six_disparity(six, disparity);
      alternate = k || (!middle && (x == 5'd17 || x == 5'd18 || x == 5'd20)) || (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14));
      four = (y == 3'd7) ? (alternate ? 4'b0111 : 4'b1110) : FOUR_NEGATIVE[y];
      if (middle && (ones({6'b0, four}) != 2 || y == 3'd3)) begin
        four = ~four;
      end
      code = {six, four};
    end
    return {code_disparity(code, disparity), code};
  endfunction

endpackage
