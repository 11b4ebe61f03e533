// Exhaustive decoder check: every 10-bit code from either running disparity against the reference encoder
module tb_lrx_decode_8b10b;
  import lane_code_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [9:0] code = '0;
  logic [7:0] data;
  logic       k;
  logic       code_error;
  logic       disparity_error;

  // Reference tables per starting disparity
  logic       in_column [2][1024];
  logic [7:0] column_value [2][1024];
  logic       column_k [2][1024];
  logic       column_used [2][1024];
  int         errors = 0;
  int         checked = 0;

  lrx_decode_8b10b dut (
    .clk(clk),
    .rst_n(rst_n),
    .code(code),
    .data(data),
    .k(k),
    .code_error(code_error),
    .disparity_error(disparity_error)
  );

  always #5 clk = ~clk;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s", message);
    end
  endtask

  // Known codes from the standard's tables
  task automatic check_known(logic [7:0] value, logic is_k, logic disparity, logic [9:0] expected);
    logic [10:0] result = encode(value, is_k, disparity);
    if (result[9:0] != expected) begin
      fail($sformatf("encoder %s%0d.%0d rd%0d gives %b, expected %b", is_k ? "K" : "D", value[4:0], value[7:5], disparity, result[9:0], expected));
    end
  endtask

  task automatic add_code(logic [7:0] value, logic is_k, logic used);
    logic [10:0] result;
    for (int disparity = 0; disparity < 2; disparity++) begin
      result = encode(value, is_k, disparity[0]);
      if (in_column[disparity][result[9:0]]) begin
        fail($sformatf("code %b listed twice in column %0d", result[9:0], disparity));
      end
      if (code_disparity(result[9:0], disparity[0]) != result[10]) begin
        fail($sformatf("disparity of %b", result[9:0]));
      end
      in_column[disparity][result[9:0]] = 1'b1;
      column_value[disparity][result[9:0]] = value;
      column_k[disparity][result[9:0]] = is_k;
      column_used[disparity][result[9:0]] = used;
    end
  endtask

  task automatic step(logic [9:0] value);
    code = value;
    @(posedge clk);
    #1;
  endtask

  initial begin
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int value = 0; value < 1024; value++) begin
        in_column[disparity][value] = 1'b0;
        column_used[disparity][value] = 1'b0;
      end
    end

    check_known(K28_5, 1'b1, 1'b0, 10'b0011111010);
    check_known(K28_5, 1'b1, 1'b1, 10'b1100000101);
    check_known(8'hB5, 1'b0, 1'b0, 10'b1010101010);
    check_known(8'h00, 1'b0, 1'b0, 10'b1001110100);
    check_known(8'h00, 1'b0, 1'b1, 10'b0110001011);
    check_known(8'h4A, 1'b0, 1'b0, 10'b0101010101);
    check_known(K27_7, 1'b1, 1'b0, 10'b1101101000);
    check_known(K29_7, 1'b1, 1'b0, 10'b1011101000);
    check_known(K28_0, 1'b1, 1'b0, 10'b0011110100);
    check_known(K28_3, 1'b1, 1'b0, 10'b0011110011);
    check_known(8'hF1, 1'b0, 1'b0, 10'b1000110111);
    check_known(8'hEB, 1'b0, 1'b1, 10'b1101001000);
    check_known(8'hE3, 1'b0, 1'b0, 10'b1100011110);

    for (int value = 0; value < 256; value++) begin
      add_code(8'(value), 1'b0, 1'b1);
    end
    for (int y = 0; y < 8; y++) begin
      add_code({3'(y), 5'd28}, 1'b1, (y == 0) || (y == 3) || (y == 5));
    end
    add_code(8'hF7, 1'b1, 1'b0);
    add_code(K27_7, 1'b1, 1'b1);
    add_code(K29_7, 1'b1, 1'b1);
    add_code(8'hFE, 1'b1, 1'b0);

    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    #1;

    // Prime the running disparity, present the code, then probe the disparity it leaves with D0.0 in its negative form
    for (int start = 0; start < 2; start++) begin
      for (int value = 0; value < 1024; value++) begin
        logic [9:0] tested;
        logic       other;
        logic       after;
        tested = 10'(value);
        step(start == 1 ? 10'b0011111010 : 10'b1100000101);
        step(tested);
        other = 1'(1 - start);
        if (in_column[start][tested]) begin
          after = code_disparity(tested, start[0]);
          if (!column_used[start][tested]) begin
            if (!code_error) fail($sformatf("unused K %b rd%0d not a code error", tested, start));
          end else if (code_error || disparity_error || data != column_value[start][tested] || k != column_k[start][tested]) begin
            fail($sformatf("code %b rd%0d: data %h k %b ce %b de %b, expected %h k %b", tested, start, data, k, code_error, disparity_error, column_value[start][tested], column_k[start][tested]));
          end
        end else if (in_column[other][tested]) begin
          after = code_disparity(tested, other);
          if (!column_used[other][tested]) begin
            if (!code_error) fail($sformatf("unused K %b rd%0d not a code error", tested, start));
          end else if (code_error || !disparity_error || data != column_value[other][tested] || k != column_k[other][tested]) begin
            fail($sformatf("code %b rd%0d: data %h k %b ce %b de %b, expected disparity error on %h", tested, start, data, k, code_error, disparity_error, column_value[other][tested]));
          end
        end else begin
          after = code_disparity(tested, start[0]);
          if (!code_error || disparity_error || data != 8'h00 || k) begin
            fail($sformatf("code %b rd%0d: data %h k %b ce %b de %b, expected code error", tested, start, data, k, code_error, disparity_error));
          end
        end
        step(10'b1001110100);
        if (disparity_error != after) begin
          fail($sformatf("code %b rd%0d leaves disparity %0d", tested, start, !after));
        end
        checked++;
      end
    end

    if (errors == 0) begin
      $display("PASS decoder: %0d codes checked from both disparities", checked);
    end else begin
      $fatal(1, "FAIL decoder: %0d errors", errors);
    end
    $finish;
  end

endmodule
