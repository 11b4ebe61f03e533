diff -ru a/rtl/lrx_chip.sv b/rtl/lrx_chip.sv
--- a/rtl/lrx_chip.sv
+++ b/rtl/lrx_chip.sv
@@ -49,6 +49,7 @@
   logic        core_clk_core;
   logic        rst_n_core;
   logic        test_mode_core;
+  logic        offset_binary;
   logic        scan_en_core;
 
   // Clocks and resets
@@ -177,6 +178,7 @@
     .play_rst_n(play_rst_n),
     .dac_rst_n(dac_rst_n),
     .dac_count_rst_n(dac_count_rst_n),
+    .offset_binary(offset_binary),
     .ret_rst_n(ret_rst_n),
     .queue_wr_rst_n(queue_wr_rst_n),
     .queue_rd_rst_n(queue_rd_rst_n),
@@ -309,6 +311,8 @@
     .dac_clk(dac_clk_root),
     .dac_rst_n(dac_rst_n),
     .dac_count_rst_n(dac_count_rst_n),
+    .offset_binary(offset_binary),
+    .test_mode(test_mode_core),
     .col_valid(col_valid),
     .col_data(col_data),
     .col_k(col_k),
diff -ru a/rtl/lrx_control.sv b/rtl/lrx_control.sv
--- a/rtl/lrx_control.sv
+++ b/rtl/lrx_control.sv
@@ -17,6 +17,7 @@
   output logic        play_rst_n,
   output logic        dac_rst_n,
   output logic        dac_count_rst_n,
+  output logic        offset_binary,
   output logic        ret_rst_n,
   output logic        queue_wr_rst_n,
   output logic        queue_rd_rst_n,
@@ -116,6 +117,7 @@
     .link_reset(link_reset),
     .ret_reset(ret_reset),
     .play_reset(play_reset),
+    .offset_binary(offset_binary),
     .lane_reset(lane_reset),
     .latency_clear(latency_clear),
     .lane_sync(lane_sync),
diff -ru a/rtl/lrx_dac_out.sv b/rtl/lrx_dac_out.sv
--- a/rtl/lrx_dac_out.sv
+++ b/rtl/lrx_dac_out.sv
@@ -2,23 +2,30 @@
 // high on the first sample of a packet. An empty FIFO between a first and a last sample holds the last sample
 // and counts as an underflow, which flips underflow_toggle one cycle later. The pop count goes back to the
 // core side in Gray code, and the toggle is cleared by rst_n alone, so a soft reset of the domain keeps it.
+// In offset binary (CONTROL bit 3, synchronized here) a mux after bit 15's register inverts it, held off in
+// test mode since a chain leaves on that pin, so a soft reset leaves the port at 0x8000.
 module lrx_dac_out (
   input  logic        dac_clk,
   input  logic        rst_n,
   input  logic        count_rst_n,
+  input  logic        offset_binary,
+  input  logic        test_mode,
 
   input  logic        fifo_valid,
   input  logic [17:0] fifo_data,
   output logic        fifo_pop,
 
-  output logic [15:0] dac_d,
+  output logic [15:0] dac_sample,
   output logic        dac_frame,
   output logic        dac_clk_out,
   output logic [5:0]  pop_gray,
   output logic        underflow_toggle
 );
 
+  logic [15:0] dac_d;
   logic       in_packet;
+  logic       offset_synced;
+  logic       format_select;
   logic       underflow;
   logic [5:0] pop_count;
   logic [5:0] pop_count_next;
@@ -61,6 +68,17 @@
     end
   end
 
+  // Sample format select
+  lrx_sync u_format_sync (
+    .clk(dac_clk),
+    .rst_n(count_rst_n),
+    .d(offset_binary),
+    .q(offset_synced)
+  );
+
+  assign format_select = offset_synced & ~test_mode;
+  assign dac_sample = {format_select ? ~dac_d[15] : dac_d[15], dac_d[14:0]};
+
   // Forwarded clock from the same tree as the output registers
   lrx_clock_forward u_clock_forward (
     .clk(dac_clk),
diff -ru a/rtl/lrx_packet_path.sv b/rtl/lrx_packet_path.sv
--- a/rtl/lrx_packet_path.sv
+++ b/rtl/lrx_packet_path.sv
@@ -11,6 +11,8 @@
   input  logic        dac_clk,
   input  logic        dac_rst_n,
   input  logic        dac_count_rst_n,
+  input  logic        offset_binary,
+  input  logic        test_mode,
   input  logic        col_valid,
   input  logic [31:0] col_data,
   input  logic [3:0]  col_k,
@@ -230,10 +232,12 @@
     .dac_clk(dac_clk),
     .rst_n(dac_rst_n),
     .count_rst_n(dac_count_rst_n),
+    .offset_binary(offset_binary),
+    .test_mode(test_mode),
     .fifo_valid(fifo_rd_valid),
     .fifo_data(fifo_rd_data),
     .fifo_pop(fifo_rd_pop),
-    .dac_d(dac_d),
+    .dac_sample(dac_d),
     .dac_frame(dac_frame),
     .dac_clk_out(dac_clk_out),
     .pop_gray(pop_gray),
diff -ru a/rtl/lrx_registers.sv b/rtl/lrx_registers.sv
--- a/rtl/lrx_registers.sv
+++ b/rtl/lrx_registers.sv
@@ -1,4 +1,5 @@
-// Register file and error counters in the core domain, reset by the chip reset only. Status and event
+// Register file and error counters in the core domain, reset by the chip reset only. Every CONTROL write
+// loads all eight bits, the sample format select (bit 3) with the soft-reset bits. Status and event
 // inputs arrive from units across the die and are registered once here, and the converter-domain underflow
 // toggle is synchronized and edge-detected. The read multiplexer feeds the SPI slave's read capture.
 module lrx_registers (
@@ -6,7 +7,7 @@
   input  logic        rst_n,
   input  logic        access_write,
   input  logic [6:0]  access_address,
-  // CONTROL is the only writable register and uses seven of the sixteen data bits
+  // CONTROL is the only writable register and uses the low eight of the sixteen data bits
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [15:0] access_data,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -14,6 +15,7 @@
   output logic        link_reset,
   output logic        ret_reset,
   output logic        play_reset,
+  output logic        offset_binary,
   output logic [3:0]  lane_reset,
   output logic        latency_clear,
   input  logic [3:0]  lane_sync,
@@ -77,7 +79,7 @@
       latency_clear <= 1'b0;
     end else begin
       if (access_write && access_address == ADDRESS_CONTROL) begin
-        control <= {access_data[7:4], 1'b0, access_data[2:0]};
+        control <= access_data[7:0];
       end
       latency_clear <= access_write && access_address == ADDRESS_LATENCY;
     end
@@ -86,6 +88,7 @@
   assign link_reset = control[0];
   assign ret_reset = control[1];
   assign play_reset = control[2];
+  assign offset_binary = control[3];
   assign lane_reset = control[7:4];
 
   // Status input registers
