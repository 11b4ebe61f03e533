// 8b/10b decoder with running disparity (IEEE 802.3 clause 36 code tables). The 6b and 4b sub-blocks are
// decoded apart, then checked against the column of either starting disparity: a code in neither column, a
// misplaced primary or alternate x.7, or a K code the lane does not use is a code error, and a code only in the
// other column is a disparity error. The running disparity follows the received sub-blocks, so it recovers by itself.
module lrx_decode_8b10b (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] code,
  output logic [7:0] data,
  output logic       k,
  output logic       code_error,
  output logic       disparity_error
);

  logic [5:0] six;
  logic [3:0] four;
  logic [3:0] four_value_code;
  logic [4:0] low_value;
  logic [2:0] high_value;
  logic       six_valid;
  logic       four_valid;
  logic [2:0] six_ones;
  logic [2:0] four_ones;

  logic six_k28;
  logic six_needs_negative;
  logic six_needs_positive;
  logic six_sets_positive;
  logic six_sets_negative;
  logic four_needs_negative;
  logic four_needs_positive;
  logic four_sets_positive;
  logic four_sets_negative;

  logic alternate_negative;
  logic alternate_positive;
  logic primary_negative;
  logic primary_positive;
  logic alternate_low_negative;
  logic alternate_low_positive;
  logic alternate_low_special;
  logic seven_valid;
  logic special;
  logic special_used;
  logic structure_valid;

  logic middle_from_negative;
  logic middle_from_positive;
  logic fits_negative;
  logic fits_positive;
  logic running_disparity;
  logic middle_disparity;
  logic running_disparity_next;
  logic invalid;
  logic wrong_disparity;

  assign six = code[9:4];
  assign four = code[3:0];

  // 5b/6b sub-block, abcdei
  always_comb begin
    six_valid = 1'b1;
    low_value = 5'd0;
    case (six)
      6'b100111, 6'b011000: low_value = 5'd0;
      6'b011101, 6'b100010: low_value = 5'd1;
      6'b101101, 6'b010010: low_value = 5'd2;
      6'b110001: low_value = 5'd3;
      6'b110101, 6'b001010: low_value = 5'd4;
      6'b101001: low_value = 5'd5;
      6'b011001: low_value = 5'd6;
      6'b111000, 6'b000111: low_value = 5'd7;
      6'b111001, 6'b000110: low_value = 5'd8;
      6'b100101: low_value = 5'd9;
      6'b010101: low_value = 5'd10;
      6'b110100: low_value = 5'd11;
      6'b001101: low_value = 5'd12;
      6'b101100: low_value = 5'd13;
      6'b011100: low_value = 5'd14;
      6'b010111, 6'b101000: low_value = 5'd15;
      6'b011011, 6'b100100: low_value = 5'd16;
      6'b100011: low_value = 5'd17;
      6'b010011: low_value = 5'd18;
      6'b110010: low_value = 5'd19;
      6'b001011: low_value = 5'd20;
      6'b101010: low_value = 5'd21;
      6'b011010: low_value = 5'd22;
      6'b111010, 6'b000101: low_value = 5'd23;
      6'b110011, 6'b001100: low_value = 5'd24;
      6'b100110: low_value = 5'd25;
      6'b010110: low_value = 5'd26;
      6'b110110, 6'b001001: low_value = 5'd27;
      6'b001110, 6'b001111, 6'b110000: low_value = 5'd28;
      6'b101110, 6'b010001: low_value = 5'd29;
      6'b011110, 6'b100001: low_value = 5'd30;
      6'b101011, 6'b010100: low_value = 5'd31;
      default: six_valid = 1'b0;
    endcase
  end

  // 3b/4b sub-block, fghj; K28 with a negative 6b carries the complement of its positive form
  assign six_k28 = (six == 6'b001111) | (six == 6'b110000);
  assign four_value_code = (six == 6'b110000) ? ~four : four;

  always_comb begin
    four_valid = 1'b1;
    high_value = 3'd0;
    case (four_value_code)
      4'b1011, 4'b0100: high_value = 3'd0;
      4'b1001: high_value = 3'd1;
      4'b0101: high_value = 3'd2;
      4'b1100, 4'b0011: high_value = 3'd3;
      4'b1101, 4'b0010: high_value = 3'd4;
      4'b1010: high_value = 3'd5;
      4'b0110: high_value = 3'd6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000: high_value = 3'd7;
      default: four_valid = 1'b0;
    endcase
  end

  // Sub-block disparity
  assign six_ones = 3'(code[9]) + 3'(code[8]) + 3'(code[7]) + 3'(code[6]) + 3'(code[5]) + 3'(code[4]);
  assign four_ones = 3'(code[3]) + 3'(code[2]) + 3'(code[1]) + 3'(code[0]);
  assign six_needs_negative = (six_ones == 3'd4) | (six == 6'b111000);
  assign six_needs_positive = (six_ones == 3'd2) | (six == 6'b000111);
  assign six_sets_positive = (six_ones > 3'd3) | (six == 6'b000111);
  assign six_sets_negative = (six_ones < 3'd3) | (six == 6'b111000);
  assign four_needs_negative = (four_ones == 3'd3) | (four == 4'b1100);
  assign four_needs_positive = (four_ones == 3'd1) | (four == 4'b0011);
  assign four_sets_positive = (four_ones > 3'd2) | (four == 4'b0011);
  assign four_sets_negative = (four_ones < 3'd2) | (four == 4'b1100);

  // Primary and alternate x.7
  assign alternate_negative = (four == 4'b0111);
  assign alternate_positive = (four == 4'b1000);
  assign primary_negative = (four == 4'b1110);
  assign primary_positive = (four == 4'b0001);
  assign alternate_low_negative = (six == 6'b100011) | (six == 6'b010011) | (six == 6'b001011);
  assign alternate_low_positive = (six == 6'b110100) | (six == 6'b101100) | (six == 6'b011100);
  assign alternate_low_special = six_k28 | (low_value == 5'd23) | (low_value == 5'd27) | (low_value == 5'd29) | (low_value == 5'd30);

  always_comb begin
    seven_valid = 1'b1;
    if (alternate_negative) begin
      seven_valid = alternate_low_negative | alternate_low_special;
    end else if (alternate_positive) begin
      seven_valid = alternate_low_positive | alternate_low_special;
    end else if (primary_negative) begin
      seven_valid = ~alternate_low_negative & ~six_k28;
    end else if (primary_positive) begin
      seven_valid = ~alternate_low_positive & ~six_k28;
    end
  end

  // Control codes in use: K28.0, K28.3, K28.5, K27.7, K29.7
  assign special = six_k28 | (alternate_low_special & (alternate_negative | alternate_positive));
  assign special_used = six_k28 ? ((high_value == 3'd0) | (high_value == 3'd3) | (high_value == 3'd5)) : ((low_value == 5'd27) | (low_value == 5'd29));
  assign structure_valid = six_valid & four_valid & seven_valid & (~special | special_used);

  // Column check for both starting disparities
  assign middle_from_negative = six_sets_positive;
  assign middle_from_positive = ~six_sets_negative;
  assign fits_negative = ~six_needs_positive & ~(four_needs_negative & middle_from_negative) & ~(four_needs_positive & ~middle_from_negative);
  assign fits_positive = ~six_needs_negative & ~(four_needs_negative & middle_from_positive) & ~(four_needs_positive & ~middle_from_positive);
  assign invalid = ~structure_valid | ~(fits_negative | fits_positive);
  assign wrong_disparity = running_disparity ? ~fits_positive : ~fits_negative;

  assign middle_disparity = running_disparity ? middle_from_positive : middle_from_negative;
  assign running_disparity_next = four_sets_positive | (~four_sets_negative & middle_disparity);

  // Decoded character; running disparity starts negative
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_disparity <= 1'b0;
      data <= '0;
      k <= 1'b0;
      code_error <= 1'b0;
      disparity_error <= 1'b0;
    end else begin
      running_disparity <= running_disparity_next;
      data <= invalid ? 8'h00 : {high_value, low_value};
      k <= ~invalid & special;
      code_error <= invalid;
      disparity_error <= ~invalid & wrong_disparity;
    end
  end

endmodule
