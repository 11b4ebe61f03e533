// 8b/10b encoder with running disparity (IEEE 802.3 clause 36 code tables). It encodes every data byte,
// every K28.y and the Kx.7 codes; code[0] is bit a, the first on the line, and code[9] is bit j.
module lrx_encode_8b10b (
  input  logic [7:0] data,
  input  logic       k,
  input  logic       disparity_in,   // 1 = positive
  output logic [9:0] code,
  output logic       disparity_out
);

  logic [4:0] low;
  logic [2:0] high;
  logic       k28;
  logic [5:0] code6_negative;
  logic [2:0] ones6;
  logic       unbalanced6;
  logic       complement6;
  logic [5:0] code6;
  logic       disparity6;
  logic       alternate7;
  logic [3:0] code4_negative;
  logic       unbalanced4;
  logic       balanced_swappable;
  logic       complement4;
  logic [3:0] code4;
  logic [9:0] serial;

  assign low = data[4:0];
  assign high = data[7:5];
  assign k28 = k && low == 5'd28;

  // 5b/6b, abcdei with a in bit 5, for a negative running disparity
  always_comb begin
    case (low)
      5'd0: code6_negative = 6'b100111;
      5'd1: code6_negative = 6'b011101;
      5'd2: code6_negative = 6'b101101;
      5'd3: code6_negative = 6'b110001;
      5'd4: code6_negative = 6'b110101;
      5'd5: code6_negative = 6'b101001;
      5'd6: code6_negative = 6'b011001;
      5'd7: code6_negative = 6'b111000;
      5'd8: code6_negative = 6'b111001;
      5'd9: code6_negative = 6'b100101;
      5'd10: code6_negative = 6'b010101;
      5'd11: code6_negative = 6'b110100;
      5'd12: code6_negative = 6'b001101;
      5'd13: code6_negative = 6'b101100;
      5'd14: code6_negative = 6'b011100;
      5'd15: code6_negative = 6'b010111;
      5'd16: code6_negative = 6'b011011;
      5'd17: code6_negative = 6'b100011;
      5'd18: code6_negative = 6'b010011;
      5'd19: code6_negative = 6'b110010;
      5'd20: code6_negative = 6'b001011;
      5'd21: code6_negative = 6'b101010;
      5'd22: code6_negative = 6'b011010;
      5'd23: code6_negative = 6'b111010;
      5'd24: code6_negative = 6'b110011;
      5'd25: code6_negative = 6'b100110;
      5'd26: code6_negative = 6'b010110;
      5'd27: code6_negative = 6'b110110;
      5'd28: code6_negative = k ? 6'b001111 : 6'b001110;
      5'd29: code6_negative = 6'b101110;
      5'd30: code6_negative = 6'b011110;
      default: code6_negative = 6'b101011;
    endcase
  end

  // Unbalanced 6b codes and D.07 are sent inverted at a positive disparity
  assign ones6 = 3'(code6_negative[5]) + 3'(code6_negative[4]) + 3'(code6_negative[3])
                 + 3'(code6_negative[2]) + 3'(code6_negative[1]) + 3'(code6_negative[0]);
  assign unbalanced6 = ones6 != 3'd3;
  assign complement6 = disparity_in && (unbalanced6 || (!k && low == 5'd7));
  assign code6 = complement6 ? ~code6_negative : code6_negative;
  assign disparity6 = disparity_in ^ unbalanced6;

  // 3b/4b, fghj with f in bit 3, for a negative running disparity
  assign alternate7 = k
                      || (!disparity6 && (low == 5'd17 || low == 5'd18 || low == 5'd20))
                      || (disparity6 && (low == 5'd11 || low == 5'd13 || low == 5'd14));

  always_comb begin
    case (high)
      3'd0: code4_negative = 4'b1011;
      3'd1: code4_negative = 4'b1001;
      3'd2: code4_negative = 4'b0101;
      3'd3: code4_negative = 4'b1100;
      3'd4: code4_negative = 4'b1101;
      3'd5: code4_negative = 4'b1010;
      3'd6: code4_negative = 4'b0110;
      default: code4_negative = alternate7 ? 4'b0111 : 4'b1110;
    endcase
  end

  // K28 inverts its balanced 4b codes at a negative disparity so the comma stays unique
  assign unbalanced4 = high == 3'd0 || high == 3'd4 || high == 3'd7;
  assign balanced_swappable = !unbalanced4 && high != 3'd3;
  assign complement4 = disparity6 ? !balanced_swappable : (k28 && balanced_swappable);
  assign code4 = complement4 ? ~code4_negative : code4_negative;
  assign disparity_out = disparity6 ^ unbalanced4;

  // Serial order a first
  assign serial = {code6, code4};

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      code[index] = serial[9 - index];
    end
  end

endmodule
