// Width status crossing unit testbench: values, order and the delay of a change on an idle crossing
`timescale 1ns / 1ps

module tb_status_crossing;

  localparam real SRC_PERIOD = 7.5;
  localparam real DST_PERIOD = 20.0;
  // An idle crossing loads a change at the next source edge and shows it at the third destination edge
  localparam real IDLE_DELAY_LIMIT = SRC_PERIOD + 3.0 * DST_PERIOD;

  logic       src_clk = 1'b0;
  logic       dst_clk = 1'b0;
  logic       src_rst_n = 1'b0;
  logic       dst_rst_n = 1'b0;
  logic [6:0] src_data = '0;
  logic [6:0] dst_data;

  int errors = 0;
  int changes = 0;
  realtime worst_delay = 0;

  always #(SRC_PERIOD / 2.0) src_clk = ~src_clk;

  initial begin
    #(3.1);
    forever #(DST_PERIOD / 2.0) dst_clk = ~dst_clk;
  end

  lrx_status_crossing #(.WIDTH(7)) dut (
    .src_clk(src_clk),
    .src_rst_n(src_rst_n),
    .src_data(src_data),
    .dst_clk(dst_clk),
    .dst_rst_n(dst_rst_n),
    .dst_data(dst_data)
  );

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // Destination takes only values that the source held, in their order
  logic [6:0] last_dst = '0;
  logic [6:0] sent [$];

  always @(dst_data) begin
    if (dst_rst_n && dst_data != last_dst) begin
      while (sent.size() > 0 && sent[0] != dst_data)
        void'(sent.pop_front());
      if (sent.size() == 0)
        fail($sformatf("destination took %h, which the source did not hold", dst_data));
    end
    last_dst = dst_data;
  end

  // One change with the crossing idle, timed from the source edge that follows it
  task automatic change(input logic [6:0] value);
    realtime start;
    @(posedge src_clk);
    #(1.0);
    src_data = value;
    sent.push_back(value);
    start = $realtime;
    while (dst_data != value && $realtime - start < 1000.0)
      #(0.5);
    if (dst_data != value)
      fail($sformatf("%h never reached the destination", value));
    else if ($realtime - start > IDLE_DELAY_LIMIT)
      fail($sformatf("%h took %0.1f ns on an idle crossing, limit %0.1f ns", value, $realtime - start,
                     IDLE_DELAY_LIMIT));
    if ($realtime - start > worst_delay)
      worst_delay = $realtime - start;
    changes++;
  endtask

  // Width and lane set as the deskew reports them: {lane_active, link_width}
  logic [6:0] widths [8] = '{{4'b1111, 3'd4}, {4'b0011, 3'd2}, {4'b0001, 3'd1}, {4'b0000, 3'd0},
                             {4'b1111, 3'd4}, {4'b1100, 3'd2}, {4'b0100, 3'd1}, {4'b0000, 3'd0}};

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // reset, then both sides at 0
    #(100);
    src_rst_n = 1'b1;
    @(posedge dst_clk);
    dst_rst_n = 1'b1;
    repeat (10) @(posedge dst_clk);
    if (dst_data != 7'h00) fail($sformatf("destination %h after reset", dst_data));

    // every width in turn, then random values, each after a quiet time of 200 to 600 ns at a random phase
    for (int round = 0; round < 6; round++) begin
      foreach (widths[index]) begin
        #($urandom_range(200, 600) + real'($urandom_range(0, 74)) / 10.0);
        change(widths[index]);
      end
    end
    repeat (40) begin
      logic [6:0] value;
      value = 7'($urandom);
      if (value == src_data)
        value[0] = ~value[0];
      #($urandom_range(200, 600) + real'($urandom_range(0, 74)) / 10.0);
      change(value);
    end

    // a change while the previous one is in flight still ends at the last value
    @(posedge src_clk);
    #(1.0);
    src_data = {4'b0011, 3'd2};
    sent.push_back(src_data);
    repeat (2) @(posedge src_clk);
    #(1.0);
    src_data = {4'b1111, 3'd4};
    sent.push_back(src_data);
    repeat (40) @(posedge dst_clk);
    if (dst_data != {4'b1111, 3'd4}) fail($sformatf("destination %h after two quick changes", dst_data));

    $display("changes %0d, worst delay %0.1f ns (limit %0.1f ns)", changes, worst_delay, IDLE_DELAY_LIMIT);
    if (errors == 0) $display("PASS tb_status_crossing");
    else $display("FAIL tb_status_crossing: %0d errors", errors);
    $finish;
  end

endmodule
