// Lane netlist after the minimum reset: no output unknown
`timescale 1ns/1ps

module lrx_lane_reset_tb;
  localparam real CORE_HALF_NS = 3.75;
  localparam real LANE_HALF_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam real SETTLE_NS = 200.0;
  localparam real WATCH_NS = 2000.0;

  logic       lane_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic [4:0] lane_d = 5'b00000;
  logic       rst_req_n = 1'b0;
  logic       scan_out;
  logic       char_valid;
  logic [7:0] char_data;
  logic       char_k;
  logic       char_err;
  logic [4:0] char_count;
  logic       lane_sync;
  int         unknown_samples = 0;

  lrx_lane dut (
    .lane_clk   (lane_clk),
    .lane_d     (lane_d),
    .core_clk   (core_clk),
    .rst_req_n  (rst_req_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out),
    .char_valid (char_valid),
    .char_data  (char_data),
    .char_k     (char_k),
    .char_err   (char_err),
    .char_count (char_count),
    .lane_sync  (lane_sync)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(1.3);
    forever #(LANE_HALF_NS) lane_clk = ~lane_clk;
  end

  // K28.5 of both disparities, five bits a lane clock edge, changing 2 ns after each edge
  logic [19:0] comma_pair = 20'b0101_1111_0010_1000_0011;
  int          half = 0;

  always @(lane_clk) begin
    #(2.0);
    lane_d = comma_pair[5 * half +: 5];
    half = (half + 1) % 4;
  end

  // Reset of the minimum length with every clock running, then outputs watched at each half core cycle
  initial begin
    #(RESET_NS);
    rst_req_n = 1'b1;
    #(SETTLE_NS);
    repeat (int'(WATCH_NS / CORE_HALF_NS)) begin
      if ($isunknown({scan_out, char_valid, char_data, char_k, char_err, char_count, lane_sync})) begin
        if (unknown_samples < 10)
          $display("unknown at %0.2f ns: scan_out %b char_valid %b char_data %b char_k %b char_err %b char_count %b lane_sync %b",
                   $realtime, scan_out, char_valid, char_data, char_k, char_err, char_count, lane_sync);
        unknown_samples++;
      end
      #(CORE_HALF_NS);
    end
    if (unknown_samples > 0)
      $error("RESET X FAIL: %0d samples with an unknown output", unknown_samples);
    else
      $display("RESET X PASS: lane outputs known from %0.0f ns after reset release for %0.0f ns", SETTLE_NS, WATCH_NS);
    $finish;
  end
endmodule
