// Pad ring: one kit pad cell per pin, supply pads kept by attribute
module lrx_pad_ring (
  input  logic [4:0]  lane0_d,
  input  logic [4:0]  lane1_d,
  input  logic [4:0]  lane2_d,
  input  logic [4:0]  lane3_d,
  input  logic        lane0_clk,
  input  logic        lane1_clk,
  input  logic        lane2_clk,
  input  logic        lane3_clk,
  output logic [15:0] dac_d,
  output logic        dac_frame,
  output logic        dac_clk_out,
  input  logic        dac_clk,
  output logic [4:0]  ret_d,
  output logic        ret_clk_out,
  input  logic        ref_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  output logic [4:0]  lane0_d_core,
  output logic [4:0]  lane1_d_core,
  output logic [4:0]  lane2_d_core,
  output logic [4:0]  lane3_d_core,
  output logic        lane0_clk_core,
  output logic        lane1_clk_core,
  output logic        lane2_clk_core,
  output logic        lane3_clk_core,
  input  logic [15:0] dac_d_core,
  input  logic        dac_frame_core,
  input  logic        dac_clk_out_core,
  output logic        dac_clk_core,
  input  logic [4:0]  ret_d_core,
  input  logic        ret_clk_out_core,
  output logic        ref_clk_core,
  output logic        spi_sclk_core,
  output logic        spi_cs_n_core,
  output logic        spi_mosi_core,
  input  logic        spi_miso_core,
  output logic        core_clk_core,
  output logic        rst_n_core,
  output logic        test_mode_core,
  output logic        scan_en_core
);

  // West side
  sg13g2_IOPadIn u_pad_lane0_d0 (
    .pad(lane0_d[0]),
    .p2c(lane0_d_core[0])
  );

  sg13g2_IOPadIn u_pad_lane0_d1 (
    .pad(lane0_d[1]),
    .p2c(lane0_d_core[1])
  );

  sg13g2_IOPadIn u_pad_lane0_clk (
    .pad(lane0_clk),
    .p2c(lane0_clk_core)
  );

  sg13g2_IOPadIn u_pad_lane0_d2 (
    .pad(lane0_d[2]),
    .p2c(lane0_d_core[2])
  );

  sg13g2_IOPadIn u_pad_lane0_d3 (
    .pad(lane0_d[3]),
    .p2c(lane0_d_core[3])
  );

  sg13g2_IOPadIn u_pad_lane0_d4 (
    .pad(lane0_d[4]),
    .p2c(lane0_d_core[4])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  sg13g2_IOPadIn u_pad_lane1_d0 (
    .pad(lane1_d[0]),
    .p2c(lane1_d_core[0])
  );

  sg13g2_IOPadIn u_pad_lane1_d1 (
    .pad(lane1_d[1]),
    .p2c(lane1_d_core[1])
  );

  sg13g2_IOPadIn u_pad_lane1_clk (
    .pad(lane1_clk),
    .p2c(lane1_clk_core)
  );

  sg13g2_IOPadIn u_pad_lane1_d2 (
    .pad(lane1_d[2]),
    .p2c(lane1_d_core[2])
  );

  sg13g2_IOPadIn u_pad_lane1_d3 (
    .pad(lane1_d[3]),
    .p2c(lane1_d_core[3])
  );

  sg13g2_IOPadIn u_pad_lane1_d4 (
    .pad(lane1_d[4]),
    .p2c(lane1_d_core[4])
  );

  sg13g2_IOPadIn u_pad_lane2_d0 (
    .pad(lane2_d[0]),
    .p2c(lane2_d_core[0])
  );

  sg13g2_IOPadIn u_pad_lane2_d1 (
    .pad(lane2_d[1]),
    .p2c(lane2_d_core[1])
  );

  sg13g2_IOPadIn u_pad_lane2_clk (
    .pad(lane2_clk),
    .p2c(lane2_clk_core)
  );

  sg13g2_IOPadIn u_pad_lane2_d2 (
    .pad(lane2_d[2]),
    .p2c(lane2_d_core[2])
  );

  sg13g2_IOPadIn u_pad_lane2_d3 (
    .pad(lane2_d[3]),
    .p2c(lane2_d_core[3])
  );

  sg13g2_IOPadIn u_pad_lane2_d4 (
    .pad(lane2_d[4]),
    .p2c(lane2_d_core[4])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west1 ();

  sg13g2_IOPadIn u_pad_lane3_d0 (
    .pad(lane3_d[0]),
    .p2c(lane3_d_core[0])
  );

  sg13g2_IOPadIn u_pad_lane3_d1 (
    .pad(lane3_d[1]),
    .p2c(lane3_d_core[1])
  );

  sg13g2_IOPadIn u_pad_lane3_clk (
    .pad(lane3_clk),
    .p2c(lane3_clk_core)
  );

  sg13g2_IOPadIn u_pad_lane3_d2 (
    .pad(lane3_d[2]),
    .p2c(lane3_d_core[2])
  );

  sg13g2_IOPadIn u_pad_lane3_d3 (
    .pad(lane3_d[3]),
    .p2c(lane3_d_core[3])
  );

  sg13g2_IOPadIn u_pad_lane3_d4 (
    .pad(lane3_d[4]),
    .p2c(lane3_d_core[4])
  );

  // East side
  sg13g2_IOPadOut16mA u_pad_dac_d15 (
    .pad(dac_d[15]),
    .c2p(dac_d_core[15])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d14 (
    .pad(dac_d[14]),
    .c2p(dac_d_core[14])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d13 (
    .pad(dac_d[13]),
    .c2p(dac_d_core[13])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d12 (
    .pad(dac_d[12]),
    .c2p(dac_d_core[12])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east0 ();

  sg13g2_IOPadOut16mA u_pad_dac_d11 (
    .pad(dac_d[11]),
    .c2p(dac_d_core[11])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d10 (
    .pad(dac_d[10]),
    .c2p(dac_d_core[10])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d9 (
    .pad(dac_d[9]),
    .c2p(dac_d_core[9])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d8 (
    .pad(dac_d[8]),
    .c2p(dac_d_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_dac_frame (
    .pad(dac_frame),
    .c2p(dac_frame_core)
  );

  sg13g2_IOPadOut16mA u_pad_dac_clk_out (
    .pad(dac_clk_out),
    .c2p(dac_clk_out_core)
  );

  sg13g2_IOPadIn u_pad_dac_clk (
    .pad(dac_clk),
    .p2c(dac_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_dac_d7 (
    .pad(dac_d[7]),
    .c2p(dac_d_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d6 (
    .pad(dac_d[6]),
    .c2p(dac_d_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d5 (
    .pad(dac_d[5]),
    .c2p(dac_d_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d4 (
    .pad(dac_d[4]),
    .c2p(dac_d_core[4])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();

  sg13g2_IOPadOut16mA u_pad_dac_d3 (
    .pad(dac_d[3]),
    .c2p(dac_d_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d2 (
    .pad(dac_d[2]),
    .c2p(dac_d_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d1 (
    .pad(dac_d[1]),
    .c2p(dac_d_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d0 (
    .pad(dac_d[0]),
    .c2p(dac_d_core[0])
  );

  // North side
  sg13g2_IOPadOut16mA u_pad_ret_d0 (
    .pad(ret_d[0]),
    .c2p(ret_d_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_ret_d1 (
    .pad(ret_d[1]),
    .c2p(ret_d_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_ret_d2 (
    .pad(ret_d[2]),
    .c2p(ret_d_core[2])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north0 ();

  sg13g2_IOPadOut16mA u_pad_ret_clk_out (
    .pad(ret_clk_out),
    .c2p(ret_clk_out_core)
  );

  sg13g2_IOPadOut16mA u_pad_ret_d3 (
    .pad(ret_d[3]),
    .c2p(ret_d_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_ret_d4 (
    .pad(ret_d[4]),
    .c2p(ret_d_core[4])
  );

  sg13g2_IOPadIn u_pad_ref_clk (
    .pad(ref_clk),
    .p2c(ref_clk_core)
  );

  // South side
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south0 ();

  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

endmodule
