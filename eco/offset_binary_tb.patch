diff -ru a/tb/lrx_chip_tb.sv b/tb/lrx_chip_tb.sv
--- a/tb/lrx_chip_tb.sv
+++ b/tb/lrx_chip_tb.sv
@@ -145,9 +145,21 @@
     if (rst_n && spi.miso_checked && ret_d != 5'b00000 && $realtime != ref_rise_time)
       fail($sformatf("ret_d changed to %05b away from a rising ref_clk edge", ret_d));
 
-  always @(dac_d or dac_frame)
-    if (rst_n && spi.miso_checked && {dac_d, dac_frame} != 17'h0 && $realtime != dac_rise_time)
+  // A reset may take the DAC pins to the rest value of a format in use at any time, but a change between
+  // the two rest values is a format change and waits for a dac_clk edge
+  logic [16:0] dac_pins_before = 17'h00000;
+
+  function automatic bit dac_rest(logic [16:0] pins, bit two_complement, bit offset_binary);
+    return (pins === 17'h00000 && two_complement) || (pins === {16'h8000, 1'b0} && offset_binary);
+  endfunction
+
+  always @(dac_d or dac_frame) begin
+    if (rst_n && spi.miso_checked && $realtime != dac_rise_time &&
+        !(dac_rest({dac_d, dac_frame}, !dac.format || dac.format_pending, dac.format || dac.format_pending) &&
+          !dac_rest(dac_pins_before, 1, 1)))
       fail($sformatf("DAC pins changed to %04h %b away from a rising dac_clk edge", dac_d, dac_frame));
+    dac_pins_before = {dac_d, dac_frame};
+  end
 
   always @(spi_miso)
     if (rst_n && spi.miso_checked && spi_miso !== 1'b0 && $realtime != sclk_fall_time &&
@@ -169,11 +181,70 @@
   bit dac_reset_checked = 0;
 
   always @(posedge dac_clk_out)
-    if (dac_reset_checked && {dac_d, dac_frame} !== 17'h00000) begin
+    if (dac_reset_checked && {dac_d, dac_frame} !== {format_selected, 15'h0000, 1'b0}) begin
       fail($sformatf("DAC pins %04h %b after a reset with no packet sent", dac_d, dac_frame));
       dac_reset_checked = 0;
     end
 
+  // CONTROL writes, decoded from the SPI pins
+  // Every write that reaches CONTROL is seen here, the runs' raw frames included, so the bench knows the
+  // sample format that each one selects. rst_n clears the register and cuts a frame that has begun.
+  logic [7:0]  control_written = 8'h00;
+  bit          format_selected = 0;
+  int          format_generation = 0;
+  logic [31:0] monitor_bits = '0;
+  int          monitor_count = 0;
+  bit          monitor_cut = 0;
+
+  always @(negedge rst_n) begin
+    monitor_cut = monitor_count > 0;
+    monitor_count = 0;
+    control_written = 8'h00;
+    format_selected = 0;
+    format_generation++;
+    dac.format = 0;
+    dac.format_pending = 0;
+  end
+
+  always @(posedge spi_cs_n) begin
+    monitor_count = 0;
+    monitor_cut = 0;
+  end
+
+  always @(posedge spi_sclk)
+    if (!spi_cs_n && rst_n && !test_mode && !monitor_cut) begin
+      monitor_bits = {monitor_bits[30:0], spi_mosi};
+      monitor_count++;
+      if (monitor_count == 32 && !monitor_bits[31] && monitor_bits[30:24] == REG_CONTROL) begin
+        control_written = monitor_bits[7:0];
+        if (monitor_bits[3] != format_selected) begin
+          format_selected = monitor_bits[3];
+          format_generation++;
+          dac.expect_format(format_selected);
+          fork
+            format_deadline(format_generation);
+          join_none
+        end
+      end
+    end
+
+  function automatic string format_name(bit offset);
+    return offset ? "offset binary" : "two's complement";
+  endfunction
+
+  // A write takes effect within 4 core cycles after its 32nd rising spi_sclk edge, and a new format is at
+  // the pins within four dac_clk edges after that
+  task automatic format_deadline(int generation);
+    #(4.0 * core_period_ns);
+    repeat (4)
+      @(posedge dac_clk);
+    @(posedge dac_clk_out);
+    #(0.1);
+    if (generation == format_generation && dac.enabled)
+      check(!dac.format_pending, $sformatf("DAC pins still in %s four dac_clk edges after CONTROL bit 3 was written",
+                                           format_name(!format_selected)));
+  endtask
+
   // Watchdog
   initial begin
     wait (clocks_running);
@@ -336,9 +407,40 @@
     spi.expect_register(address, 16'(low), 16'(high), name);
   endtask
 
+  // The DAC pins rest at mid-scale of the selected format while play_reset or link_reset holds the output
+  // registers
+  task automatic check_rest(string what);
+    repeat (4)
+      @(posedge dac_clk);
+    repeat (4) begin
+      @(posedge dac_clk_out);
+      check({dac_d, dac_frame} === {format_selected, 15'h0000, 1'b0},
+            $sformatf("DAC pins %04h %b during %s in %s", dac_d, dac_frame, what, format_name(format_selected)));
+    end
+  endtask
+
+  // Soft resets are pulsed with the other CONTROL bits as last written, so the sample format stays
   task automatic soft_reset(logic [15:0] bits);
-    spi.write(REG_CONTROL, bits);
-    spi.write(REG_CONTROL, 16'h0000);
+    spi.write(REG_CONTROL, {8'h00, control_written} | bits);
+    if ((bits & (CONTROL_LINK_RESET | CONTROL_PLAY_RESET)) != 16'h0000)
+      check_rest((bits & CONTROL_LINK_RESET) != 16'h0000 ? "link_reset" : "play_reset");
+    spi.write(REG_CONTROL, {8'h00, control_written} & ~bits);
+  endtask
+
+  task automatic read_control(output logic [15:0] value, input string what);
+    read_register(REG_CONTROL, value);
+    check(value == {8'h00, control_written}, $sformatf("CONTROL reads %04h %s, %04h written", value, what,
+                                                       {8'h00, control_written}));
+  endtask
+
+  // The DSP's way to change the format: read, modify, write with play_reset asserted
+  task automatic select_format(bit offset, string what);
+    logic [15:0] value;
+    read_control(value, what);
+    value = (value & ~CONTROL_OFFSET_BINARY) | (offset ? CONTROL_OFFSET_BINARY : 16'h0000);
+    spi.write(REG_CONTROL, value | CONTROL_PLAY_RESET);
+    check_rest({"play_reset ", what});
+    spi.write(REG_CONTROL, value);
   endtask
 
   // Script from the reference model
@@ -498,7 +600,10 @@
     $display("FIGURE latency_cycles %0d", worst);
     check(worst <= LATENCY_BOUND, $sformatf("latency %0d core cycles over the bound of %0d", worst, LATENCY_BOUND));
 
-    // Sustained stream until the ring is full and retries have run for a while
+    // Sustained stream until the ring is full and retries have run for a while, in offset binary
+    reset_window(1);
+    select_format(1, "before the stream");
+    reset_window(0);
     traffic(31, 128, 128, -1);
     limit = $realtime + 2000000.0;
     while (dac.packets < 8 && $realtime < limit)
@@ -550,6 +655,24 @@
     check(shortest <= LATENCY_BOUND && longest <= LATENCY_BOUND && conflict_worst <= LATENCY_BOUND,
           $sformatf("latency cases %0d, %0d and %0d core cycles against the bound of %0d", shortest, longest,
                     conflict_worst, LATENCY_BOUND));
+
+    // Format changes in a stream of full packets without play_reset: every sample leaves whole in one
+    // format, and the new one is at the pins within four dac_clk edges
+    traffic(31, 128, 128, -1);
+    wait_accepted(4, 40000.0, "before the format changes");
+    for (int change = 0; change < 4; change++) begin
+      #(real'(random_range(0, 1400)));
+      spi.write(REG_CONTROL, {8'h00, control_written ^ CONTROL_OFFSET_BINARY[7:0]});
+      wait_accepted(2, 40000.0, $sformatf("after format change %0d", change));
+    end
+    drain(80000.0, "format changes");
+    $display("format changes: %0d at the pins, %0d inside a packet", dac.format_changes,
+             dac.format_changes_in_packet);
+    check(dac.format_changes == 5 && dac.format_changes_in_packet >= 2,
+          $sformatf("%0d format changes at the pins, %0d inside a packet", dac.format_changes,
+                    dac.format_changes_in_packet));
+    expect_register(REG_CONTROL, CONTROL_OFFSET_BINARY, CONTROL_OFFSET_BINARY, "CONTROL after the format changes");
+    expect_register(REG_UNDERFLOWS, 0, 0, "UNDERFLOWS after the format changes");
   endtask
 
   //--------------------------------------------------------------------------
@@ -1090,6 +1213,7 @@
     int skipped;
     logic [15:0] lane_bits;
     logic [3:0] expected_lanes;
+    logic [15:0] format_bit;
 
     watchdog_ns = 900000.0;
     start_chip();
@@ -1142,22 +1266,25 @@
     read_register(REG_STATUS, value);
     wait_accepted(8, 80000.0, "after ret_reset");
 
-    // play_reset, three times: queued packets dropped and counted, playout restarts at a packet boundary
+    // play_reset, three times: queued packets dropped and counted, playout restarts at a packet boundary.
+    // The first runs in two's complement, the second selects offset binary and the third keeps it.
     for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
+      format_bit = (repeat_index > 0) ? CONTROL_OFFSET_BINARY : 16'h0000;
       traffic(31, 1, 128, -1);
       read_register(REG_PLAY_DROPS, drops_before);
       wait_accepted(4, 40000.0, "before play_reset");
       #(real'(random_range(0, 3000)));
       skipped_before = dac.skipped_packets;
       reset_window(1);
-      spi.write(REG_CONTROL, CONTROL_PLAY_RESET);
-      spi.write(REG_CONTROL, 16'h0000);
+      spi.write(REG_CONTROL, CONTROL_PLAY_RESET | format_bit);
+      check_rest("play_reset");
+      spi.write(REG_CONTROL, format_bit);
       if (verbose)
         $display("%0.1f ns: play_reset cleared", $realtime);
       #(100);
       dac.cut_allowed = 0;
       read_register(REG_CONTROL, value);
-      check(value == 16'h0000, $sformatf("CONTROL %04h after play_reset", value));
+      check(value == format_bit, $sformatf("CONTROL %04h after play_reset", value));
       wait_accepted(8, 80000.0, "after play_reset");
       drain(80000.0, "after play_reset");
       dac.gap_allowed = 0;
@@ -1187,11 +1314,31 @@
       reset_window(0);
     end
 
-    // chip reset for 100 ns in mid-traffic, then an SPI frame at once (R6)
+    // ret_reset pulsed by read, modify, write keeps offset binary; pulsed by writing 0x0002 and 0x0000, it
+    // returns the port to two's complement in mid-traffic (M3)
+    traffic(31, 1, 128, -1);
+    wait_accepted(4, 40000.0, "before ret_reset in offset binary");
+    read_control(value, "before ret_reset");
+    spi.write(REG_CONTROL, value | CONTROL_RET_RESET);
+    spi.write(REG_CONTROL, value);
+    read_control(value, "after ret_reset by read, modify, write");
+    check(value == CONTROL_OFFSET_BINARY, $sformatf("CONTROL %04h after ret_reset by read, modify, write", value));
+    wait_accepted(6, 80000.0, "after ret_reset in offset binary");
+    spi.write(REG_CONTROL, CONTROL_RET_RESET);
+    spi.write(REG_CONTROL, 16'h0000);
+    read_control(value, "after ret_reset written without bit 3");
+    check(value == 16'h0000, $sformatf("CONTROL %04h after ret_reset written without bit 3", value));
+    wait_accepted(6, 80000.0, "after ret_reset written without bit 3");
+
+    // offset binary again in mid-traffic, then rst_n for 100 ns and an SPI frame at once (R6); rst_n clears
+    // the format, so the samples after it are two's complement
+    spi.write(REG_CONTROL, CONTROL_OFFSET_BINARY);
+    wait_accepted(4, 40000.0, "offset binary before rst_n");
     reset_window(1);
     chip_reset(100.0);
     read_register(REG_ID, value);
     check(value == CHIP_ID, $sformatf("ID %04h in the first frame after rst_n", value));
+    expect_register(REG_CONTROL, 0, 0, "CONTROL after rst_n");
     wait_link(20000.0, "after rst_n");
     wait_accepted(8, 80000.0, "after rst_n");
     reset_window(0);
@@ -1202,7 +1349,7 @@
     // stands at 5 and not at zero when rst_n comes in capture mode. A pointer synchronizer stage that rst_n
     // failed to clear would then show the FIFO as full of samples after the pulse.
     reset_window(1);
-    soft_reset(CONTROL_PLAY_RESET);
+    select_format(1, "before the 5-sample packet");
     #(100);
     reset_window(0);
     traffic(31, 5, 5, 1);
@@ -1274,8 +1421,12 @@
       chip_reset_at = real'(random_range(0, 7000)) + real'(random_range(0, 99)) / 10.0;
       $display("round %0d: CONTROL %04h%s", round, bits, with_chip_reset ? " with rst_n" : "");
       reset_window(1);
+      // plain writes, since rst_n may cut a read
       fork
-        soft_reset(bits);
+        begin
+          spi.write(REG_CONTROL, bits);
+          spi.write(REG_CONTROL, 16'h0000);
+        end
         if (with_chip_reset) begin
           #(chip_reset_at);
           chip_reset(100.0);
@@ -1302,7 +1453,8 @@
     logic [15:0] value;
     logic [15:0] ignored;
     logic [6:0] unmapped [5];
-    logic [15:0] resets [4];
+    logic [15:0] resets [5];
+    logic [15:0] format_bit;
     int seq;
     real stall_ns;
     logic [31:0] frame_bits;
@@ -1316,9 +1468,10 @@
     spi.miso_checked = 1;
 
     // first frame after the chip reset: a write, read back
-    spi.write(REG_CONTROL, CONTROL_PLAY_RESET);
+    spi.write(REG_CONTROL, CONTROL_PLAY_RESET | CONTROL_OFFSET_BINARY);
     read_register(REG_CONTROL, value);
-    check(value == CONTROL_PLAY_RESET, $sformatf("CONTROL %04h after the first write after rst_n", value));
+    check(value == (CONTROL_PLAY_RESET | CONTROL_OFFSET_BINARY),
+          $sformatf("CONTROL %04h after the first write after rst_n", value));
     spi.write(REG_CONTROL, 16'h0000);
     read_register(REG_ID, value);
     check(value == CHIP_ID, $sformatf("ID reads %04h", value));
@@ -1329,8 +1482,10 @@
     unmapped = '{7'h06, 7'h07, 7'h1A, 7'h40, 7'h7F};
     foreach (unmapped[index])
       expect_register(unmapped[index], 0, 0, $sformatf("unmapped %02h", unmapped[index]));
-    spi.write(REG_CONTROL, 16'h00F6);
-    spi.expect_masked(REG_CONTROL, 16'h00F7, 16'h00F6, "CONTROL all resets but link_reset");
+    spi.write(REG_CONTROL, 16'hFFFE);
+    expect_register(REG_CONTROL, 16'h00FE, 16'h00FE, "CONTROL all resets but link_reset, offset binary");
+    spi.write(REG_CONTROL, 16'h0008);
+    expect_register(REG_CONTROL, 16'h0008, 16'h0008, "CONTROL offset binary alone");
     spi.write(REG_CONTROL, 16'h0000);
     expect_register(REG_CONTROL, 0, 0, "CONTROL cleared");
 
@@ -1402,13 +1557,17 @@
     read_register(REG_CONTROL, value);
     check(value == 16'h0000, $sformatf("CONTROL %04h in the first frame after the soft resets", value));
     expect_register(REG_ACKID, 16, 16, "ACKID after link_reset");
-    resets = '{CONTROL_RET_RESET, CONTROL_PLAY_RESET, 16'h0010, 16'h0080};
+    // each soft reset alone, in either format, and a write in the first frame after it that changes the
+    // format
+    resets = '{CONTROL_LINK_RESET, CONTROL_RET_RESET, CONTROL_PLAY_RESET, 16'h0010, 16'h0080};
     foreach (resets[index]) begin
-      spi.write(REG_CONTROL, resets[index]);
-      spi.write(REG_CONTROL, 16'h0000);
-      spi.write(REG_CONTROL, CONTROL_PLAY_RESET);
-      expect_register(REG_CONTROL, CONTROL_PLAY_RESET, CONTROL_PLAY_RESET,
-                      $sformatf("CONTROL written in the first frame after CONTROL %04h", resets[index]));
+      format_bit = (index % 2 == 1) ? CONTROL_OFFSET_BINARY : 16'h0000;
+      spi.write(REG_CONTROL, resets[index] | format_bit);
+      spi.write(REG_CONTROL, format_bit);
+      spi.write(REG_CONTROL, CONTROL_PLAY_RESET | (format_bit ^ CONTROL_OFFSET_BINARY));
+      expect_register(REG_CONTROL, CONTROL_PLAY_RESET | (format_bit ^ CONTROL_OFFSET_BINARY),
+                      CONTROL_PLAY_RESET | (format_bit ^ CONTROL_OFFSET_BINARY),
+                      $sformatf("CONTROL written in the first frame after CONTROL %04h", resets[index] | format_bit));
       spi.write(REG_CONTROL, 16'h0000);
       expect_register(REG_ID, CHIP_ID, CHIP_ID, "ID");
     end
@@ -1464,9 +1623,10 @@
     end
     read_register(REG_CONTROL, value);
     check(value == 16'h0000, $sformatf("CONTROL %04h after rst_n cut a write", value));
-    spi.write(REG_CONTROL, CONTROL_PLAY_RESET);
+    spi.write(REG_CONTROL, CONTROL_PLAY_RESET | CONTROL_OFFSET_BINARY);
     read_register(REG_CONTROL, value);
-    check(value == CONTROL_PLAY_RESET, $sformatf("CONTROL %04h written right after rst_n", value));
+    check(value == (CONTROL_PLAY_RESET | CONTROL_OFFSET_BINARY),
+          $sformatf("CONTROL %04h written right after rst_n", value));
     spi.write(REG_CONTROL, 16'h0000);
     expect_register(REG_ACCEPTED, 1, 1, "ACCEPTED after rst_n");
     expect_register(REG_ACKID, 1, 1, "ACKID after rst_n");
diff -ru a/tb/lrx_tb_dac.sv b/tb/lrx_tb_dac.sv
--- a/tb/lrx_tb_dac.sv
+++ b/tb/lrx_tb_dac.sv
@@ -24,6 +24,15 @@
   int next_seq = -1;
   bit lost = 0;
 
+  // Sample format at the pins, 1 for offset binary (bit 15 inverted). While a written change is pending,
+  // each sample is taken in the old format if it fits there and in the new one otherwise, and the first
+  // sample in the new format ends the change, so a return to the old format is a mismatch.
+  bit format = 0;
+  bit format_pending = 0;
+  int unsigned format_changes = 0;
+  int unsigned format_changes_in_packet = 0;
+  logic [15:0] sample;
+
   // Results
   int unsigned samples = 0;
   int unsigned packets = 0;
@@ -80,6 +89,40 @@
     count_sample();
   endfunction
 
+  // Sample format
+  function automatic logic [15:0] format_mask();
+    return {format, 15'h0000};
+  endfunction
+
+  function automatic void expect_format(bit offset);
+    if (enabled) begin
+      format_pending = offset != format;
+    end else begin
+      format = offset;
+      format_pending = 0;
+    end
+  endfunction
+
+  function automatic bit fits(logic [15:0] value, logic frame);
+    if (script_mode)
+      return (expected.size() > 0 && expected[0].sample == value && expected[0].first == frame) ||
+             (!frame && value == last_value);
+    if (frame)
+      return count_by_seq.exists(int'(value ^ 16'h5A5A));
+    return value == last_value || (in_packet && index < count && value == sample_value(seq, index));
+  endfunction
+
+  function automatic logic [15:0] decode(logic [15:0] pins, logic frame);
+    if (format_pending && !fits(pins ^ format_mask(), frame) && fits(pins ^ format_mask() ^ 16'h8000, frame)) begin
+      if (in_packet && index < count && !frame)
+        format_changes_in_packet++;
+      format = !format;
+      format_pending = 0;
+      format_changes++;
+    end
+    return pins ^ format_mask();
+  endfunction
+
   // Script mode: the model's sample list
   function automatic void script_sample(logic [15:0] value, logic frame);
     expected_sample_t head;
@@ -135,14 +178,15 @@
 
   always @(posedge dac_clk_out) begin
     if (enabled && !$isunknown({dac_d, dac_frame})) begin
+      sample = decode(dac_d, dac_frame);
       if (script_mode)
-        script_sample(dac_d, dac_frame);
+        script_sample(sample, dac_frame);
       else
-        link_sample(dac_d, dac_frame);
+        link_sample(sample, dac_frame);
     end else if (enabled) begin
       fail($sformatf("DAC pins unknown: %h %b", dac_d, dac_frame));
     end
-    last_value = dac_d;
+    last_value = dac_d ^ format_mask();
   end
 
   function automatic bit packet_done();
diff -ru a/tb/lrx_tb_pkg.sv b/tb/lrx_tb_pkg.sv
--- a/tb/lrx_tb_pkg.sv
+++ b/tb/lrx_tb_pkg.sv
@@ -58,6 +58,7 @@
   localparam logic [15:0] CONTROL_LINK_RESET = 16'h0001;
   localparam logic [15:0] CONTROL_RET_RESET = 16'h0002;
   localparam logic [15:0] CONTROL_PLAY_RESET = 16'h0004;
+  localparam logic [15:0] CONTROL_OFFSET_BINARY = 16'h0008;
 
   // Bench records
   typedef struct {
