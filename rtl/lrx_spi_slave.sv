// SPI mode 0 slave with 32-clock frames: a command byte, a turnaround byte and 16 data bits, MSB first.
// The frame logic runs on spi_clk and is cleared while spi_cs_n is high, so the first frame after any reset
// starts cleanly without a synchronizer on spi_clk. The address (after the 8th clock) and write data (after
// the 32nd) are held in registers that only the chip reset clears, and a toggle per access crosses into the
// core domain, which captures the held values once the toggle is seen and returns read data the same way.
module lrx_spi_slave (
  input  logic        spi_clk,
  input  logic        spi_clear_n,
  input  logic        spi_select_clear_n,
  input  logic        spi_hold_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [15:0] access_data,
  input  logic [15:0] read_value
);

  logic        frame_started;
  logic        frame_cut;
  logic [5:0]  bit_count;
  logic [14:0] shift_in;
  logic        read_frame;
  logic        command_edge;
  logic        last_edge;

  logic [6:0]  address_hold;
  logic [15:0] data_hold;
  logic        read_toggle;
  logic        write_toggle;

  logic        read_toggle_synced;
  logic        write_toggle_synced;
  logic        read_toggle_seen;
  logic        write_toggle_seen;
  logic        read_capture;
  logic [15:0] read_hold;

  // Frame start
  // A frame that had clocked before rst_n cut it is ignored up to spi_cs_n rising, so the frame logic
  // leaves reset only at a falling spi_cs_n.
  always_ff @(posedge spi_clk or negedge spi_select_clear_n) begin
    if (!spi_select_clear_n) begin
      frame_started <= 1'b0;
    end else begin
      frame_started <= 1'b1;
    end
  end

  // Frame counter and shift register
  assign frame_cut = (bit_count == 6'd0) & frame_started;
  assign command_edge = (bit_count == 6'd7);
  assign last_edge = (bit_count == 6'd31);

  always_ff @(posedge spi_clk or negedge spi_clear_n) begin
    if (!spi_clear_n) begin
      bit_count <= '0;
      shift_in <= '0;
      read_frame <= 1'b0;
    end else begin
      if (!bit_count[5] && !frame_cut) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[13:0], spi_mosi};
      if (command_edge) begin
        read_frame <= shift_in[6];
      end
    end
  end

  // Held access registers
  always_ff @(posedge spi_clk or negedge spi_hold_rst_n) begin
    if (!spi_hold_rst_n) begin
      address_hold <= '0;
      data_hold <= '0;
      read_toggle <= 1'b0;
      write_toggle <= 1'b0;
    end else begin
      if (command_edge) begin
        address_hold <= {shift_in[5:0], spi_mosi};
        read_toggle <= read_toggle ^ shift_in[6];
      end
      if (last_edge && !read_frame) begin
        data_hold <= {shift_in, spi_mosi};
        write_toggle <= ~write_toggle;
      end
    end
  end

  // Read data out
  // Data bit 15 leaves on the 16th falling edge. read_hold was loaded in the core domain a few core
  // cycles after the 8th rising edge and stays still until the next frame's command, so it is safe here.
  always_ff @(negedge spi_clk or negedge spi_clear_n) begin
    if (!spi_clear_n) begin
      spi_miso <= 1'b0;
    end else if (read_frame && bit_count[5:4] == 2'b01) begin
      spi_miso <= read_hold[~bit_count[3:0]];
    end else begin
      spi_miso <= 1'b0;
    end
  end

  // Toggle synchronizers
  lrx_sync #(.WIDTH(2)) u_toggle_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({read_toggle, write_toggle}),
    .q({read_toggle_synced, write_toggle_synced})
  );

  // Core-side capture
  // The held address and data were written at least two core cycles before the toggle is seen here, and
  // they change again only in a later frame, so they are sampled directly.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_toggle_seen <= 1'b0;
      write_toggle_seen <= 1'b0;
      read_capture <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      read_hold <= '0;
    end else begin
      read_toggle_seen <= read_toggle_synced;
      write_toggle_seen <= write_toggle_synced;
      read_capture <= (read_toggle_synced != read_toggle_seen);
      access_write <= (write_toggle_synced != write_toggle_seen);
      if (read_toggle_synced != read_toggle_seen || write_toggle_synced != write_toggle_seen) begin
        access_address <= address_hold;
        access_data <= data_hold;
      end
      if (read_capture) begin
        read_hold <= read_value;
      end
    end
  end

endmodule
