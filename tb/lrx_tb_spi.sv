// SPI master of the chip testbench, mode 0 at 10 MHz
`timescale 1ns/1ps

module lrx_tb_spi (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);
  import lrx_tb_pkg::*;

  localparam real HALF_NS = 50.0;

  bit busy = 0;
  bit miso_checked = 0;
  int unsigned frames = 0;

  // spi_cs_n starts low and the top raises it at power-up
  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
  end

  // MISO idles low between frames; the clear settles within the time step in which spi_cs_n rises
  always @(spi_miso)
    if (miso_checked && spi_cs_n && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));

  always @(posedge spi_cs_n) begin
    #(1);
    if (miso_checked && spi_cs_n && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b after spi_cs_n rose", spi_miso));
  end

  // One frame of clock_count clocks; the first 16 returned bits must be zero
  task automatic frame(input logic [31:0] bits_out, input int clock_count, output logic [15:0] data_in);
    logic [31:0] bits_in;
    if (busy)
      fail("two SPI frames at once");
    busy = 1;
    bits_in = '0;
    spi_cs_n = 1'b0;
    for (int index = 0; index < clock_count; index++) begin
      spi_mosi = bits_out[31 - index];
      #(HALF_NS);
      spi_sclk = 1'b1;
      bits_in[31 - index] = spi_miso;
      #(HALF_NS);
      spi_sclk = 1'b0;
    end
    #(HALF_NS);
    if (clock_count == 32 && miso_checked && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b after the last data bit", spi_miso));
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    if (clock_count == 32 && bits_in[31:16] !== 16'h0000)
      fail($sformatf("spi_miso not low outside the data bits: %04h", bits_in[31:16]));
    data_in = bits_in[15:0];
    frames++;
    if (verbose)
      $display("%0.1f ns: SPI frame of %0d clocks, out %08h, in %08h", $realtime, clock_count, bits_out, bits_in);
    #(HALF_NS);
    busy = 0;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    frame({1'b0, address, 8'h00, data}, 32, ignored);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    frame({1'b1, address, 8'h00, 16'h0000}, 32, data);
    if ($isunknown(data))
      fail($sformatf("register %02h reads %h", address, data));
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] low, input logic [15:0] high,
                                 input string name);
    logic [15:0] data;
    read(address, data);
    check(data >= low && data <= high,
          $sformatf("%s reads %0d (0x%04h), expected %0d to %0d", name, data, data, low, high));
  endtask

  task automatic expect_masked(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] value,
                               input string name);
    logic [15:0] data;
    read(address, data);
    check((data & mask) == value,
          $sformatf("%s reads 0x%04h, expected 0x%04h under mask 0x%04h", name, data, value, mask));
  endtask

endmodule
