// Narrow column assembly unit testbench: in x2 and x1 a column starts only at /SC/ or /PD/ or at the count
// that follows the previous column, and every other pop outside a column is dropped
`timescale 1ns / 1ps

module tb_deskew_column;

  localparam logic [7:0] CHAR_SC = 8'h1C;
  localparam logic [7:0] CHAR_PD = 8'h7C;
  localparam logic [7:0] CHAR_K = 8'hBC;
  localparam logic [7:0] CHAR_A = 8'hFB;
  localparam logic [7:0] CHAR_R = 8'hFD;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        running = 1'b0;
  logic [3:0]  active = 4'b0000;
  logic        slice_valid = 1'b0;
  logic [2:0]  slice_width = 3'd0;
  logic [31:0] slice_data = '0;
  logic [3:0]  slice_k = '0;
  logic [4:0]  slice_count = '0;
  logic        col_valid;
  logic [31:0] col_data;
  logic [3:0]  col_k;
  logic [3:0]  col_err;
  logic [2:0]  drop;

  int errors = 0;

  always #3.75 clk = ~clk;

  lrx_deskew_column dut (
    .clk(clk),
    .rst_n(rst_n),
    .running(running),
    .active(active),
    .slice_valid(slice_valid),
    .slice_column(1'b0),
    .slice_align(1'b0),
    .slice_width(slice_width),
    .slice_data(slice_data),
    .slice_k(slice_k),
    .slice_err(4'b0000),
    .slice_count(slice_count),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_k(col_k),
    .col_err(col_err),
    .drop(drop)
  );

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // Outputs
  logic [35:0] columns [$];
  int          drops = 0;

  always @(posedge clk) begin
    if (col_valid)
      columns.push_back({col_k, col_data});
    drops += int'(drop);
  end

  // One pop of the lanes in use, every second cycle: lane 0 alone in x1, lanes 0 and 1 in x2
  logic [4:0] count = '0;

  task automatic pop(input logic [7:0] first, input logic first_k, input logic [7:0] second = 8'h00);
    @(posedge clk);
    slice_valid <= 1'b1;
    slice_data <= {16'h0000, second, first};
    slice_k <= {3'b000, first_k};
    slice_count <= count;
    count = count + 5'd1;
    @(posedge clk);
    slice_valid <= 1'b0;
  endtask

  // Idle characters that the lanes dropped before the deskew, so the next pop's count jumps
  task automatic skip(input int characters);
    count = count + 5'(characters);
  endtask

  function automatic logic [7:0] data_byte(input int index);
    return 8'(8'h40 + 8'(index));
  endfunction

  // A column of one control character and data, as pops of the width
  task automatic send_column(input int width, input logic [7:0] control, input int base,
                             inout logic [35:0] expected [$]);
    logic [31:0] bytes;
    bytes = {control, data_byte(base), data_byte(base + 1), data_byte(base + 2)};
    if (width == 1) begin
      for (int i = 0; i < 4; i++)
        pop(bytes[31 - 8 * i -: 8], i == 0);
    end else begin
      pop(bytes[31:24], 1'b1, bytes[23:16]);
      pop(bytes[15:8], 1'b0, bytes[7:0]);
    end
    expected.push_back({4'b1000, bytes});
  endtask

  // The same shape led by a K character that is neither /SC/ nor /PD/: every pop is dropped
  task automatic send_stray(input int width, input logic [7:0] character, input int base);
    if (width == 1) begin
      pop(character, 1'b1);
      for (int i = 0; i < 3; i++)
        pop(data_byte(base + i), 1'b0);
    end else begin
      pop(character, 1'b1, data_byte(base));
      pop(data_byte(base + 1), 1'b0, data_byte(base + 2));
    end
  endtask

  task automatic run_width(input int width);
    logic [35:0] expected [$];
    logic [7:0]  strays [3] = '{CHAR_K, CHAR_A, CHAR_R};
    int          drops_before;
    int          stray_pops;

    columns.delete();
    rst_n = 1'b0;
    running = 1'b0;
    #(20);
    rst_n = 1'b1;
    @(posedge clk);
    active <= (width == 1) ? 4'b0001 : 4'b0011;
    slice_width <= 3'(width);
    running <= 1'b1;
    repeat (4) @(posedge clk);
    drops_before = drops;
    stray_pops = 0;

    // /SC/ and /PD/ columns, each after idle, with a stray K character between them
    for (int round = 0; round < 3; round++) begin
      skip(3);
      send_column(width, CHAR_SC, 16 * round, expected);
      skip(2);
      send_stray(width, strays[round], 16 * round + 4);
      stray_pops += 4 / width;
      skip(5);
      send_column(width, CHAR_PD, 16 * round + 8, expected);
    end
    repeat (10) @(posedge clk);

    if (columns.size() != expected.size())
      fail($sformatf("x%0d: %0d columns out, %0d expected", width, columns.size(), expected.size()));
    foreach (columns[index])
      if (index < expected.size() && columns[index] != expected[index])
        fail($sformatf("x%0d column %0d: K %b data %h, expected K %b data %h", width, index, columns[index][35:32],
                       columns[index][31:0], expected[index][35:32], expected[index][31:0]));
    if (drops - drops_before != stray_pops)
      fail($sformatf("x%0d: %0d pops dropped, %0d stray pops sent", width, drops - drops_before, stray_pops));
    $display("x%0d: %0d columns, %0d pops dropped", width, columns.size(), drops - drops_before);
  endtask

  initial begin
    run_width(1);
    run_width(2);
    if (errors == 0) $display("PASS tb_deskew_column");
    else $display("FAIL tb_deskew_column: %0d errors", errors);
    $finish;
  end

endmodule
