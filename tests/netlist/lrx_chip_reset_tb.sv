// Chip netlist after the minimum reset: no output pin and no lane status unknown
`timescale 1ns/1ps

module lrx_chip_reset_tb;
  localparam real CORE_HALF_NS = 3.75;
  localparam real LANE_HALF_NS = 10.0;
  localparam real REF_HALF_NS = 10.0;
  localparam real DAC_HALF_NS = 5.555;
  localparam real SPI_HALF_NS = 50.0;
  localparam real RESET_NS = 100.0;
  localparam real SETTLE_NS = 250.0;
  localparam real WATCH_NS = 3000.0;
  localparam real SAMPLE_NS = 0.5;

  logic        core_clk = 1'b0;
  logic        ref_clk = 1'b0;
  logic        dac_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic [3:0]  lane_clk = 4'b0000;
  logic [19:0] lane_d = '0;
  logic        rst_n = 1'b0;
  logic [15:0] dac_d;
  logic        dac_frame;
  logic        dac_clk_out;
  logic [4:0]  ret_d;
  logic        ret_clk_out;
  logic        spi_miso;
  int          unknown_samples = 0;

  lrx_chip dut (
    .lane0_d     (lane_d[4:0]),
    .lane1_d     (lane_d[9:5]),
    .lane2_d     (lane_d[14:10]),
    .lane3_d     (lane_d[19:15]),
    .lane0_clk   (lane_clk[0]),
    .lane1_clk   (lane_clk[1]),
    .lane2_clk   (lane_clk[2]),
    .lane3_clk   (lane_clk[3]),
    .dac_d       (dac_d),
    .dac_frame   (dac_frame),
    .dac_clk_out (dac_clk_out),
    .dac_clk     (dac_clk),
    .ret_d       (ret_d),
    .ret_clk_out (ret_clk_out),
    .ref_clk     (ref_clk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0)
  );

  // Clocks, each from its own phase
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(3.3);
    forever #(REF_HALF_NS) ref_clk = ~ref_clk;
  end

  initial begin
    #(1.7);
    forever #(DAC_HALF_NS) dac_clk = ~dac_clk;
  end

  initial begin
    #(7.0);
    forever #(SPI_HALF_NS) spi_sclk = ~spi_sclk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [19:0] comma_pair = 20'b0101_1111_0010_1000_0011;
    int          half = 0;

    initial begin
      #(1.1 + 2.3 * lane);
      forever #(LANE_HALF_NS) lane_clk[lane] = ~lane_clk[lane];
    end

    // K28.5 of both disparities, five bits a lane clock edge, changing 2 ns after each edge
    always @(lane_clk[lane]) begin
      #(2.0);
      lane_d[5 * lane +: 5] = comma_pair[5 * half +: 5];
      half = (half + 1) % 4;
    end
  end

  // Outputs of the chip and of each lane
  wire [27:0] watched = {dac_d, dac_frame, dac_clk_out, ret_d, ret_clk_out, spi_miso};
  wire [3:0]  char_valid = {dut.u_lane3.char_valid, dut.u_lane2.char_valid, dut.u_lane1.char_valid,
                            dut.u_lane0.char_valid};
  wire [3:0]  lane_sync = {dut.u_lane3.lane_sync, dut.u_lane2.lane_sync, dut.u_lane1.lane_sync,
                           dut.u_lane0.lane_sync};

  // Reset of the minimum length with every clock running, then everything watched until the end
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    #(SETTLE_NS);
    repeat (int'(WATCH_NS / SAMPLE_NS)) begin
      if ($isunknown({watched, char_valid, lane_sync})) begin
        if (unknown_samples < 10)
          $display("unknown at %0.2f ns: dac_d %b dac_frame %b dac_clk_out %b ret_d %b ret_clk_out %b spi_miso %b char_valid %b lane_sync %b",
                   $realtime, dac_d, dac_frame, dac_clk_out, ret_d, ret_clk_out, spi_miso, char_valid, lane_sync);
        unknown_samples++;
      end
      #(SAMPLE_NS);
    end
    if (unknown_samples > 0)
      $error("RESET X FAIL: %0d samples with an unknown output", unknown_samples);
    else
      $display("RESET X PASS: chip outputs and lane status known from %0.0f ns after reset release for %0.0f ns",
               SETTLE_NS, WATCH_NS);
    $finish;
  end
endmodule
