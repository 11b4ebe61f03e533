// Lane testbench: 8b/10b character streams on both lane clock edges, checked character by character at the
// core-side outputs against the count and idle-drop rules
module tb_lrx_lane;
  import lane_code_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [7:0] data;
    logic       k;
    logic       err;
    logic [4:0] count;
    logic       count_known;
  } character_t;

  logic       lane_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic       rst_req_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [4:0] lane_d = '0;
  logic       scan_out;
  logic       char_valid;
  logic [7:0] char_data;
  logic       char_k;
  logic       char_err;
  logic [4:0] char_count;
  logic       lane_sync;
  logic       drive_clock;

  lrx_lane dut (
    .lane_clk(lane_clk),
    .lane_d(lane_d),
    .core_clk(core_clk),
    .rst_req_n(rst_req_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(scan_out),
    .char_valid(char_valid),
    .char_data(char_data),
    .char_k(char_k),
    .char_err(char_err),
    .char_count(char_count),
    .lane_sync(lane_sync)
  );

  // Clocks: 7.5 ns core, lane 20 ns plus an offset so the phase between them drifts, from a random start
  int unsigned seed = 1;
  logic        lane_running = 1'b1;
  realtime lane_half = 10.003ns;
  realtime lane_start = 3.1ns;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    lane_start = real'($urandom_range(0, 19999)) * 1ps;
    #(lane_start);
    forever begin
      #(lane_half);
      lane_clk = lane_running ? ~lane_clk : 1'b0;
    end
  end

  always #3.75ns core_clk = ~core_clk;

  assign drive_clock = test_mode ? core_clk : lane_clk;

  // Serial bits, earliest first; new data 1.0 to 4.0 ns after each edge, with junk in between
  bit      stream [$];
  logic    sender_disparity = 1'b0;
  int      auto_idles = 0;

  always @(drive_clock) begin
    logic [4:0] half;
    realtime    settle;
    if (stream.size() < 5) begin
      send_idle();
      auto_idles++;
    end
    for (int i = 0; i < 5; i++) begin
      half[i] = stream.pop_front();
    end
    settle = test_mode ? real'($urandom_range(1000, 2500)) * 1ps : real'($urandom_range(1000, 4000)) * 1ps;
    #1ns;
    lane_d = 5'($urandom());
    #(settle - 1ns);
    lane_d = half;
  end

  // Expected characters and the count model
  character_t expected [$];
  logic       expecting = 1'b0;
  logic       count_known = 1'b0;
  int         model_count = 0;
  int         errors = 0;
  int         received = 0;
  int         sent_kept = 0;
  logic       discard_until_align = 1'b0;
  logic       sync_required = 1'b0;
  logic       in_reset = 1'b1;

  task automatic fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("FAIL %t %s", $realtime, message);
    end
  endtask

  // Elastic FIFO entry clocks: one edge in each lane clock cycle with the entry's write or scan_en, none in
  // others. The gates take their enable in the low phase, so the bench samples there too.
  int entry_edges [8];
  int entry_open_cycles [8];

  for (genvar e = 0; e < 8; e++) begin : g_entry_check
    always @(posedge dut.u_elastic_fifo.g_entry_gates.g_entry[e].entry_clk) begin
      entry_edges[e]++;
      if (dut.lane_clock !== 1'b1) begin
        fail($sformatf("entry %0d clock edge away from a rising lane clock edge", e));
      end
    end

    always @(negedge dut.lane_clock) begin
      if (dut.u_elastic_fifo.g_entry_gates.g_entry[e].u_gate.enable === 1'b1 || scan_en) begin
        entry_open_cycles[e]++;
      end
    end
  end

  task automatic clear_entry_counts();
    for (int e = 0; e < 8; e++) begin
      entry_edges[e] = 0;
      entry_open_cycles[e] = 0;
    end
  endtask

  task automatic check_entry_clocks(string name);
    for (int e = 0; e < 8; e++) begin
      if (entry_edges[e] != entry_open_cycles[e]) begin
        fail($sformatf("%s: entry %0d clock has %0d edges in %0d open cycles", name, e, entry_edges[e],
                       entry_open_cycles[e]));
      end
    end
  endtask

  function automatic void push_code(logic [9:0] code);
    for (int i = 9; i >= 0; i--) begin
      stream.push_back(code[i]);
    end
  endfunction

  function automatic void push_filler(int bits);
    for (int i = 0; i < bits; i++) begin
      stream.push_back(1'(i & 1));
    end
  endfunction

  function automatic void track(logic [7:0] data, logic k, logic err);
    character_t entry;
    logic       align = k && !err && data == K27_7;
    logic       idle = k && !err && (data == K28_5 || data == K29_7);
    if (align) begin
      entry.count = 5'(model_count + 1);
      entry.count_known = count_known;
      model_count = 0;
      count_known = expecting;
    end else begin
      model_count++;
      entry.count = 5'(model_count);
      entry.count_known = count_known;
    end
    if (expecting && !idle) begin
      entry.data = data;
      entry.k = k;
      entry.err = err;
      expected.push_back(entry);
      sent_kept++;
    end
  endfunction

  function automatic void send(logic [7:0] data, logic k);
    logic [10:0] result = encode(data, k, sender_disparity);
    push_code(result[9:0]);
    sender_disparity = result[10];
    track(data, k, 1'b0);
  endfunction

  // A code the receiver must flag; the sender follows the disparity that the receiver will compute
  function automatic void send_error(logic [9:0] code);
    push_code(code);
    sender_disparity = code_disparity(code, sender_disparity);
    track(8'h00, 1'b0, 1'b1);
  endfunction

  // Only a character whose two columns differ can carry a disparity error
  function automatic void send_wrong_disparity();
    logic [7:0]  data = 8'($urandom());
    logic [10:0] result;
    while ((encode(data, 1'b0, 1'b0) & 11'h3FF) == (encode(data, 1'b0, 1'b1) & 11'h3FF)) begin
      data = 8'($urandom());
    end
    result = encode(data, 1'b0, !sender_disparity);
    push_code(result[9:0]);
    sender_disparity = result[10];
    track(8'h00, 1'b0, 1'b1);
  endfunction

  function automatic void send_idle();
    send(($urandom_range(0, 1) == 1) ? K28_5 : K29_7, 1'b1);
  endfunction

  function automatic void send_random(int length);
    int pick;
    for (int i = 0; i < length; i++) begin
      pick = $urandom_range(0, 99);
      if (pick < 60) begin
        send(8'($urandom()), 1'b0);
      end else if (pick < 80) begin
        send_idle();
      end else if (pick < 88) begin
        send(K28_0, 1'b1);
      end else if (pick < 96) begin
        send(K28_3, 1'b1);
      end else begin
        send(K27_7, 1'b1);
      end
    end
  endfunction

  task automatic wait_stream();
    while (stream.size() > 20) begin
      @(posedge drive_clock);
    end
  endtask

  task automatic wait_lane_cycles(int cycles);
    repeat (cycles) @(posedge drive_clock);
  endtask

  task automatic drain();
    wait_stream();
    wait_lane_cycles(12);
    repeat (10) @(posedge core_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected characters never arrived", expected.size()));
      expected.delete();
    end
  endtask

  // Idle run long enough to lock, then the /A/ that anchors the count
  task automatic lock_and_anchor(int idles);
    for (int i = 0; i < idles; i++) begin
      if (i % 2 == 0) begin
        send(K28_5, 1'b1);
      end else begin
        send_idle();
      end
    end
    expecting = 1'b1;
    count_known = 1'b0;
    send(K27_7, 1'b1);
  endtask

  task automatic reset_lane(realtime length, int filler);
    expecting = 1'b0;
    sync_required = 1'b0;
    #(real'($urandom_range(0, 20000)) * 1ps);
    request_reset(length, filler);
  endtask

  // The request clears the outputs at once, with no core clock edge. The filler goes in at once, so that
  // idles added while the stream runs dry keep the new alignment.
  task automatic request_reset(realtime length, int filler);
    expecting = 1'b0;
    sync_required = 1'b0;
    rst_req_n = 1'b0;
    in_reset = 1'b1;
    expected.delete();
    #1ns;
    if (char_valid || lane_sync) begin
      fail("outputs not cleared at once by the reset request");
    end
    @(posedge drive_clock);
    #0.5ns;
    stream.delete();
    push_filler(filler);
    #(length);
    in_reset = 1'b0;
    rst_req_n = 1'b1;
  endtask

  // Output monitor, sampled away from the core clock edge
  always @(negedge core_clk) begin
    character_t entry;
    if (in_reset && (char_valid || lane_sync) && !rst_req_n) begin
      fail("output active during reset");
    end
    if (sync_required && !lane_sync) begin
      fail("lane_sync low while locked");
    end
    if (char_valid) begin
      received++;
      if (discard_until_align && !(char_k && char_data == K27_7 && !char_err)) begin
        // characters cut at the old offset
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected character %h k%b e%b count %0d", char_data, char_k, char_err, char_count));
      end else begin
        discard_until_align = 1'b0;
        entry = expected.pop_front();
        if (entry.k && entry.data == K27_7 && !entry.count_known) begin
          sync_required = 1'b1;
        end
        if (char_data != entry.data || char_k != entry.k || char_err != entry.err || (entry.count_known && char_count != entry.count)) begin
          fail($sformatf("got %h k%b e%b count %0d, expected %h k%b e%b count %0d%s", char_data, char_k, char_err, char_count, entry.data, entry.k, entry.err, entry.count, entry.count_known ? "" : " (count free)"));
        end
        if (!lane_sync) begin
          fail("character delivered with lane_sync low");
        end
      end
    end
  end

  // Offsets seen at lock
  logic [9:0] offsets_locked = '0;

  always @(posedge dut.locked) begin
    offsets_locked[dut.u_comma_align.align_offset] = 1'b1;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL lane: time-out");
  end

  always @(negedge core_clk) begin
    if (scan_out !== 1'b0) begin
      fail("scan_out not tied low");
    end
  end

  // Test sequence
  int         lock_offset;
  logic [9:0] sync_loss_check;

  initial begin
    #1ns;
    stream.delete();
    #200ns;

    // Lock at every bit offset from reset, alternating with relock after a slip without reset
    for (int shift = 1; shift <= 20; shift++) begin
      if (shift % 2 == 1) begin
        reset_lane(100ns, (shift - 1) / 2);
      end else begin
        expecting = 1'b0;
        sync_required = 1'b0;
        wait_stream();
        discard_until_align = 1'b1;
        push_filler(3);
      end
      lock_and_anchor(24);
      send_random(60);
      drain();
    end
    if (offsets_locked != 10'h3FF) begin
      fail($sformatf("lock offsets seen %b", offsets_locked));
    end
    $display("lock at every offset done, errors %0d", errors);

    // Every data byte and control code, from both disparities
    for (int pass = 0; pass < 2; pass++) begin
      for (int value = 0; value < 256; value++) begin
        send(8'(value), 1'b0);
        if (pass == 1 && value % 3 == 0) begin
          send(8'h00, 1'b0);
        end
        wait_stream();
      end
    end
    send(K28_0, 1'b1);
    send(K28_3, 1'b1);
    send(K28_5, 1'b1);
    send(K27_7, 1'b1);
    send(K29_7, 1'b1);
    drain();
    $display("all codes done, errors %0d", errors);

    // Count example, and an /A/ distance past 32
    send(K27_7, 1'b1);
    send(K28_5, 1'b1);
    send(K29_7, 1'b1);
    if (expected.size() != 1) begin
      fail("count example setup");
    end
    send(K28_0, 1'b1);
    if (expected[$].count != 5'd3) begin
      fail("model count for /A/ /K/ /R/ /SC/");
    end
    for (int i = 0; i < 40; i++) begin
      send_idle();
    end
    send(K27_7, 1'b1);
    if (expected[$].count != 5'd12) begin
      fail("model count past 32");
    end
    drain();

    // Single code and disparity errors, spaced so that lock holds
    for (int i = 0; i < 8; i++) begin
      send_random(8);
      case (i % 4)
        0: send_error(10'b1101110101);
        1: send_wrong_disparity();
        2: send_error(10'(encode(8'h3C, 1'b1, sender_disparity)));
        default: send_error(10'b1000111110);
      endcase
      send_random(8);
    end
    drain();
    $display("error characters done, errors %0d", errors);

    // Errors one per five characters never reach the loss count
    for (int i = 0; i < 12; i++) begin
      send_error(10'b1101110101);
      for (int j = 0; j < 4; j++) begin
        send(8'($urandom()), 1'b0);
      end
      wait_stream();
    end
    drain();
    $display("spaced errors done, errors %0d", errors);

    // One per four characters does: the fourth error is the last character written
    for (int i = 0; i < 4; i++) begin
      send_error(10'b1101110101);
      if (i < 3) begin
        for (int j = 0; j < 3; j++) begin
          send(8'($urandom()), 1'b0);
        end
      end
    end
    expecting = 1'b0;
    sync_required = 1'b0;
    for (int i = 0; i < 16; i++) begin
      send(8'($urandom()), 1'b0);
    end
    while (stream.size() > 60) begin
      @(posedge drive_clock);
    end
    if (lane_sync) begin
      fail("lock held after four errors in 16 characters");
    end
    drain();
    lock_and_anchor(24);
    send_random(40);
    drain();
    $display("error loss done, errors %0d", errors);

    // Exact lock rule: a code error between commas restarts the count
    reset_lane(100ns, 7);
    for (int i = 0; i < 20; i++) begin
      send(8'hB5, 1'b0);
    end
    send(K28_5, 1'b1);
    send(8'h4A, 1'b0);
    send(K28_5, 1'b1);
    send_error(10'b1101110101);
    send(K28_5, 1'b1);
    send(8'h4A, 1'b0);
    send(K28_5, 1'b1);
    send(K28_0, 1'b1);
    expecting = 1'b1;
    count_known = 1'b1;
    model_count = 0;
    send(K28_5, 1'b1);
    model_count = 0;
    send(K28_0, 1'b1);
    send(K27_7, 1'b1);
    if (expected[0].count != 5'd1 || expected[1].count != 5'd2) begin
      fail("model counts after lock");
    end
    send_random(30);
    drain();
    $display("lock rule done, errors %0d", errors);

    // Commas at another offset: decoder errors are held off so that only the offset rule can drop lock
    expecting = 1'b0;
    sync_required = 1'b0;
    wait_stream();
    discard_until_align = 1'b1;
    force dut.u_decode.code_error = 1'b0;
    force dut.u_decode.disparity_error = 1'b0;
    push_filler(4);
    for (int comma = 0; comma < 3; comma++) begin
      send(K28_5, 1'b1);
      for (int i = 0; i < 24; i++) begin
        send(8'hB5, 1'b0);
      end
      while (stream.size() > 100) begin
        @(posedge drive_clock);
      end
      sync_loss_check[comma] = lane_sync;
    end
    release dut.u_decode.code_error;
    release dut.u_decode.disparity_error;
    if (sync_loss_check[2:0] != 3'b011) begin
      fail($sformatf("lane_sync after commas at another offset %b, expected 011", sync_loss_check[2:0]));
    end
    lock_and_anchor(24);
    send_random(40);
    drain();
    $display("offset loss done, errors %0d", errors);

    // Long random run across the clock crossing; the entry clocks are counted here, away from resets and
    // stopped clocks, which can move an enable after the bench has sampled it
    @(posedge dut.lane_clock);
    #1ns;
    clear_entry_counts();
    send_random(3000);
    drain();
    @(posedge dut.lane_clock);
    #1ns;
    check_entry_clocks("random run");
    if (entry_edges[0] < 100) begin
      fail($sformatf("only %0d writes into entry 0 in the random run", entry_edges[0]));
    end
    $display("random run done, errors %0d", errors);

    // Resets in mid-traffic at random points; nothing may come out before the next anchor
    for (int i = 0; i < 16; i++) begin
      send_random(20 + $urandom_range(0, 10));
      wait_lane_cycles($urandom_range(0, 25));
      reset_lane(100ns + real'($urandom_range(0, 40000)) * 1ps, 0);
      lock_and_anchor(16);
      send_random(20);
      drain();
    end
    $display("resets done, errors %0d", errors);

    // Reset requests half a nanosecond after a core edge that put a character on the outputs
    for (int i = 0; i < 8; i++) begin
      send_random(20 + $urandom_range(0, 10));
      do begin
        @(posedge core_clk);
        #0.5ns;
      end while (!char_valid);
      request_reset(100ns, 0);
      lock_and_anchor(16);
      send_random(20);
      drain();
    end
    $display("resets after a character done, errors %0d", errors);

    // Reset released while the lane clock is stopped: the core side runs and reports no lock, and the lane
    // side leaves reset when its clock returns
    reset_lane(100ns, 0);
    lane_running = 1'b0;
    rst_req_n = 1'b0;
    in_reset = 1'b1;
    #100ns;
    rst_req_n = 1'b1;
    in_reset = 1'b0;
    repeat (200) begin
      @(negedge core_clk);
      if (char_valid || lane_sync) begin
        fail("output while the lane clock is stopped");
      end
    end
    lane_running = 1'b1;
    lock_and_anchor(16);
    send_random(40);
    drain();
    $display("stopped lane clock done, errors %0d", errors);

    // scan_en opens every entry clock in every cycle; the FIFO is empty, so no character is overwritten
    @(posedge dut.lane_clock);
    #1ns;
    clear_entry_counts();
    scan_en = 1'b1;
    repeat (20) @(posedge dut.lane_clock);
    #1ns;
    scan_en = 1'b0;
    for (int e = 0; e < 8; e++) begin
      if (entry_edges[e] != 20) begin
        fail($sformatf("entry %0d clock has %0d edges in 20 cycles with scan_en", e, entry_edges[e]));
      end
    end
    $display("entry clocks done, errors %0d", errors);

    // Test mode: the lane runs on core_clk and resets straight from the request
    reset_lane(100ns, 0);
    test_mode = 1'b1;
    rst_req_n = 1'b0;
    in_reset = 1'b1;
    #50ns;
    stream.delete();
    rst_req_n = 1'b1;
    in_reset = 1'b0;
    push_filler(6);
    lock_and_anchor(16);
    send_random(100);
    drain();
    sync_required = 1'b0;
    rst_req_n = 1'b0;
    #1ns;
    if (lane_sync || char_valid) begin
      fail("test-mode reset not immediate");
    end
    $display("test mode done, errors %0d", errors);

    if (errors == 0 && received > 4000) begin
      $display("PASS lane: %0d characters received, %0d kept characters sent", received, sent_kept);
    end else begin
      $fatal(1, "FAIL lane: %0d errors, %0d characters received", errors, received);
    end
    $finish;
  end

endmodule
