// Unit testbench of the deskew unit with a behavioural transmitter and four lane models
`timescale 1ns / 1ps

module tb_deskew #(
  parameter int DEPTH = 32
);

  localparam int MAX_CHARS = 24000;
  localparam real CHARACTER_NS = 20.0;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K28_0 = 8'h1C;

  typedef struct {
    logic [7:0] data;
    logic       k;
    logic       err;
  } character_t;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  k;
  } column_t;

  typedef struct {
    real         arrival;
    logic [7:0]  data;
    logic        k;
    logic        err;
    logic [4:0]  count;
  } kept_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  lane_valid = '0;
  logic [31:0] lane_data = '0;
  logic [3:0]  lane_k = '0;
  logic [3:0]  lane_err = '0;
  logic [19:0] lane_count = '0;
  logic [3:0]  lane_sync = '0;
  logic        col_valid;
  logic [31:0] col_data;
  logic [3:0]  col_k;
  logic [3:0]  col_err;
  logic [2:0]  link_width;
  logic [3:0]  lane_active;
  logic        aligned;
  logic        ev_idle_error;
  logic        ev_realign;
  logic        ev_lane_fail;

  lrx_deskew #(.DESKEW_DEPTH(DEPTH)) dut (.*);

  always #3.75 clk = ~clk;

  // Transmitter: character times of four lanes and the columns sent
  character_t tx [4][MAX_CHARS];
  int         tx_length;
  column_t    sent [$];
  int         align_countdown;

  // Lane models
  int         skew [4];
  real        phase [4];
  int         sync_start [4];
  int         stop_at [4];
  real        sync_lost_at [4];
  int         jitter_tenths;
  kept_t      kept [4][$];
  int         kept_index [4];

  // Results
  int         outputs;
  int         error_columns;
  int         gaps;
  int         unexpected;
  int         idle_errors;
  int         settled_idle_errors;
  int         settled_error_columns;
  int         settled_realigns;
  int         realigns;
  int         lane_fails;
  int         expected_index;
  bit         disturbed;
  int         failures;
  string      test;
  real        base;
  real        settle_from [$];
  real        settle_to [$];

  function automatic character_t make(logic [7:0] data, logic k);
    character_t c;
    c.data = data;
    c.k = k;
    c.err = 1'b0;
    return c;
  endfunction

  function automatic void corrupt(int lane, int index);
    tx[lane][index].err = 1'b1;
    tx[lane][index].k = 1'b0;
    tx[lane][index].data = 8'h00;
  endfunction

  // Mode of the transmitter: 4, 2 (lanes 0,1 or 2,3) or 1 (one lane)
  int mode_width;
  int mode_lane;

  function automatic void idle_time();
    logic [7:0] symbol;
    if (align_countdown <= 0) begin
      symbol = K27_7;
      align_countdown = 16 + $urandom_range(0, 15);
    end else begin
      symbol = $urandom_range(0, 1) ? K28_5 : K29_7;
    end
    for (int i = 0; i < 4; i++) begin
      tx[i][tx_length] = make(symbol, 1'b1);
    end
    tx_length++;
    align_countdown--;
  endfunction

  function automatic void send_column(column_t c);
    character_t b [4];
    for (int i = 0; i < 4; i++) begin
      b[i] = make(c.data[31-8*i -: 8], c.k[3-i]);
    end
    sent.push_back(c);
    if (mode_width == 4) begin
      for (int i = 0; i < 4; i++) begin
        tx[i][tx_length] = b[i];
      end
      tx_length++;
      align_countdown--;
    end else if (mode_width == 2) begin
      for (int t = 0; t < 2; t++) begin
        for (int i = 0; i < 4; i++) begin
          tx[i][tx_length] = make(K28_5, 1'b1);
        end
        tx[mode_lane][tx_length] = b[2*t];
        tx[mode_lane+1][tx_length] = b[2*t+1];
        tx_length++;
        align_countdown--;
      end
    end else begin
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < 4; i++) begin
          tx[i][tx_length] = make(K28_5, 1'b1);
        end
        tx[mode_lane][tx_length] = b[t];
        tx_length++;
        align_countdown--;
      end
    end
  endfunction

  int serial;

  function automatic void send_frame(int data_columns);
    column_t c;
    c.data = {K28_0, 8'($urandom_range(0, 255)), 16'(serial)};
    c.k = 4'b1000;
    serial++;
    send_column(c);
    for (int n = 0; n < data_columns; n++) begin
      c.data = {16'(serial), 16'($urandom_range(0, 65535))};
      c.k = 4'b0000;
      serial++;
      send_column(c);
    end
  endfunction

  // Traffic up to a character index; idle_max bounds the idle times between frames
  function automatic void traffic(int last_time, int idle_max, int frame_max);
    while (tx_length < last_time - 80) begin
      int idle = $urandom_range(0, idle_max);
      for (int n = 0; n < idle; n++) begin
        idle_time();
      end
      if (align_countdown <= 0) begin
        idle_time();
      end
      send_frame($urandom_range(0, frame_max));
    end
    while (tx_length < last_time) begin
      idle_time();
    end
  endfunction

  // Lane model: sync, idle drop and count, delivery into the core domain
  function automatic void build_lanes();
    for (int i = 0; i < 4; i++) begin
      logic [4:0] count = '0;
      real last = 0.0;
      kept[i].delete();
      kept_index[i] = 0;
      for (int n = sync_start[i]; n < tx_length && n < stop_at[i]; n++) begin
        character_t c = tx[i][n];
        logic [4:0] written = count + 5'd1;
        real arrival = (n + skew[i]) * CHARACTER_NS + phase[i] + 15.0 + $urandom_range(0, jitter_tenths) / 10.0;
        if (c.k && !c.err && c.data == K27_7) begin
          count = '0;
        end else begin
          count = written;
        end
        if (!(c.k && !c.err && (c.data == K28_5 || c.data == K29_7))) begin
          kept_t e;
          if (arrival < last + 8.0) begin
            arrival = last + 8.0;
          end
          last = arrival;
          e.arrival = arrival;
          e.data = c.err ? 8'h00 : c.data;
          e.k = c.k & ~c.err;
          e.err = c.err;
          e.count = written;
          kept[i].push_back(e);
        end
      end
    end
  endfunction

  // Drive lanes and watch outputs between clock edges
  always @(negedge clk) begin
    if (rst_n) begin
      real now;
      now = $realtime - base;
      for (int i = 0; i < 4; i++) begin
        real sync_time = (sync_start[i] + skew[i]) * CHARACTER_NS + phase[i];
        lane_sync[i] <= (now >= sync_time) && (now < sync_lost_at[i]);
        lane_valid[i] <= 1'b0;
        if (kept_index[i] < kept[i].size() && kept[i][kept_index[i]].arrival <= now && now < sync_lost_at[i]) begin
          lane_valid[i] <= 1'b1;
          lane_data[8*i +: 8] <= kept[i][kept_index[i]].data;
          lane_k[i] <= kept[i][kept_index[i]].k;
          lane_err[i] <= kept[i][kept_index[i]].err;
          lane_count[5*i +: 5] <= kept[i][kept_index[i]].count;
          kept_index[i]++;
        end
      end
      if (ev_idle_error) begin
        idle_errors++;
        if (!settling()) begin
          settled_idle_errors++;
        end
      end
      if (ev_realign) begin
        realigns++;
        if (!settling()) begin
          settled_realigns++;
        end
        disturbed = 1'b1;
      end
      if (ev_lane_fail) begin
        lane_fails++;
        disturbed = 1'b1;
      end
      if (!aligned) begin
        disturbed = 1'b1;
      end
      if (col_valid) begin
        check_column();
      end
    end
  end

  // Windows around a width change, where the transmitter still stripes for the old width
  function automatic bit settling();
    for (int w = 0; w < settle_from.size(); w++) begin
      if ($realtime - base >= settle_from[w] && $realtime - base < settle_to[w]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void settle(int from_character, int to_character);
    settle_from.push_back(from_character * CHARACTER_NS);
    settle_to.push_back(to_character * CHARACTER_NS + 3000.0);
  endfunction

  function automatic bit column_matches(column_t c);
    for (int b = 0; b < 4; b++) begin
      if (!col_err[3-b] && (col_data[31-8*b -: 8] != c.data[31-8*b -: 8] || col_k[3-b] != c.k[3-b])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_column();
    int found = -1;
    outputs++;
    if (col_err != 4'b0000) begin
      error_columns++;
      if (!settling()) begin
        settled_error_columns++;
      end
    end
    for (int j = expected_index; j < sent.size(); j++) begin
      if (column_matches(sent[j])) begin
        found = j;
        break;
      end
    end
    if (found < 0 && settling()) begin
      return;
    end
    if (found < 0) begin
      unexpected++;
      if (unexpected <= 5) begin
        $display("%s: unexpected column %h k %b err %b at %0t", test, col_data, col_k, col_err, $time);
      end
      return;
    end
    if (found > expected_index && !disturbed && outputs > 1 && !settling()) begin
      gaps++;
      if (gaps <= 5) begin
        $display("%s: %0d columns missing before %h at %0t", test, found - expected_index, col_data, $time);
      end
    end
    expected_index = found + 1;
    disturbed = 1'b0;
  endfunction

  // Test set-up
  function automatic void clear_test();
    tx_length = 0;
    sent.delete();
    serial = 0;
    align_countdown = $urandom_range(0, 20);
    mode_width = 4;
    mode_lane = 0;
    for (int i = 0; i < 4; i++) begin
      skew[i] = 0;
      phase[i] = $urandom_range(0, 199) / 10.0;
      sync_start[i] = $urandom_range(0, 3);
      stop_at[i] = MAX_CHARS;
      sync_lost_at[i] = 1.0e12;
    end
    jitter_tenths = 80;
    outputs = 0;
    error_columns = 0;
    gaps = 0;
    unexpected = 0;
    idle_errors = 0;
    settled_idle_errors = 0;
    settled_error_columns = 0;
    settled_realigns = 0;
    realigns = 0;
    lane_fails = 0;
    expected_index = 0;
    disturbed = 1'b1;
    settle_from.delete();
    settle_to.delete();
  endfunction

  task automatic run(int characters);
    build_lanes();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    base = $realtime;
    rst_n = 1'b1;
    #((characters + 40) * CHARACTER_NS);
  endtask

  function automatic void expect_true(bit condition, string what);
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s (outputs %0d, err columns %0d, gaps %0d, unexpected %0d, idle errors %0d, realigns %0d, fails %0d, width %0d, active %b)",
               test, what, outputs, error_columns, gaps, unexpected, idle_errors, realigns, lane_fails, link_width, lane_active);
    end
  endfunction

  function automatic void report();
    $display("%-14s outputs %5d sent %5d err-columns %0d gaps %0d unexpected %0d idle-errors %0d realigns %0d fails %0d width %0d active %b",
             test, outputs, sent.size(), error_columns, gaps, unexpected, idle_errors, realigns, lane_fails, link_width, lane_active);
  endfunction

  function automatic void expect_clean(int width, logic [3:0] lanes);
    expect_true(link_width == 3'(width), "link width");
    expect_true(lane_active == lanes, "active lanes");
    expect_true(aligned, "aligned at the end");
    expect_true(gaps == 0, "no missing columns while aligned");
    expect_true(unexpected == 0, "no unexpected columns");
    expect_true(outputs > sent.size() / 2, "most columns delivered");
  endfunction

  // Index of the first character time of a given column
  function automatic int find_column_time(int lane, logic [7:0] data, int from);
    for (int n = from; n < tx_length; n++) begin
      if (tx[lane][n].k == 1'b0 && tx[lane][n].data == data) begin
        return n;
      end
    end
    return -1;
  endfunction

  string selected;
  int skew_limit;
  int characters;

  initial begin
    if (!$value$plusargs("test=%s", selected)) begin
      selected = "all";
    end
    if (!$value$plusargs("skew=%d", skew_limit)) begin
      skew_limit = (DEPTH - 6 < 26) ? DEPTH - 6 : 26;
    end
    failures = 0;
    characters = 6000;

    // Skew at the limit, lane 0 late, then lane 0 early, dense traffic
    if (selected == "all" || selected == "skew") begin
      for (int direction = 0; direction < 2; direction++) begin
        clear_test();
        test = direction == 0 ? "skew_late" : "skew_early";
        traffic(characters, 2, 40);
        skew[0] = direction == 0 ? skew_limit : 0;
        skew[1] = direction == 0 ? 0 : skew_limit;
        skew[2] = direction == 0 ? skew_limit / 2 : skew_limit;
        skew[3] = direction == 0 ? 1 : skew_limit - 1;
        run(characters);
        report();
        expect_clean(4, 4'b1111);
        expect_true(realigns == 0 && lane_fails == 0, "no realign or failure");
        expect_true(error_columns == 0 && idle_errors == 0, "no error characters");
      end
    end

    // Training from several start phases and skews
    if (selected == "all" || selected == "phases") begin
      for (int trial = 0; trial < 6; trial++) begin
        clear_test();
        test = $sformatf("phase_%0d", trial);
        traffic(3000, 12, 8);
        for (int i = 0; i < 4; i++) begin
          skew[i] = $urandom_range(0, skew_limit);
          sync_start[i] = $urandom_range(0, 60);
        end
        run(3000);
        report();
        expect_clean(4, 4'b1111);
        expect_true(realigns == 0 && lane_fails == 0, "no realign or failure");
      end
    end

    // An idle character before an /SC/ column arrives as an error character on lane 2
    if (selected == "all" || selected == "idle_error") begin
      clear_test();
      test = "idle_error";
      traffic(3000, 6, 6);
      for (int n = 1500; n < tx_length; n++) begin
        if (tx[0][n].k && tx[0][n].data == K28_0 && tx[2][n-1].k && tx[2][n-1].data != K27_7) begin
          tx[2][n-1].err = 1'b1;
          tx[2][n-1].k = 1'b0;
          tx[2][n-1].data = 8'h00;
          break;
        end
      end
      skew[2] = 7;
      run(3000);
      report();
      expect_clean(4, 4'b1111);
      expect_true(idle_errors == 1, "one idle error");
      expect_true(error_columns == 0, "no error column");
      expect_true(realigns == 0 && lane_fails == 0, "no realign or failure");
    end

    // A data byte on lane 1 becomes K28.5 and is dropped by the lane
    if (selected == "all" || selected == "lost_byte") begin
      clear_test();
      test = "lost_byte";
      traffic(3000, 6, 6);
      for (int n = 1500; n < tx_length; n++) begin
        if (!tx[1][n].k && tx[1][n-1].k == 1'b0) begin
          tx[1][n] = make(K28_5, 1'b1);
          break;
        end
      end
      skew[1] = 5;
      run(3000);
      report();
      expect_clean(4, 4'b1111);
      expect_true(error_columns == 1, "one column with an error character");
      expect_true(idle_errors == 0, "no idle error");
      expect_true(realigns == 0 && lane_fails == 0, "no realign or failure");
    end

    // Lane 2 misses one /A/ of an idle column: the /A/ column check realigns, and the link trains again in x4
    if (selected == "all" || selected == "realign") begin
      int misaligned_at = -1;
      clear_test();
      test = "realign";
      traffic(4000, 6, 8);
      for (int n = 1500; n < tx_length; n++) begin
        if (tx[2][n].k && tx[2][n].data == K27_7) begin
          tx[2][n] = make(K28_5, 1'b1);
          misaligned_at = n;
          break;
        end
      end
      skew[0] = 4;
      skew[3] = 9;
      run(4000);
      report();
      expect_true(misaligned_at > 0, "an /A/ column to break");
      expect_clean(4, 4'b1111);
      expect_true(realigns == 1, "one realignment");
      expect_true(lane_fails == 0, "no lane failure");
      expect_true(error_columns == 0 && idle_errors == 0, "no error characters");
    end

    // Sync loss on lane 2 then lane 1: x4, x2 on lanes 0 and 1, x1 on lane 0
    if (selected == "all" || selected == "sync_loss") begin
      clear_test();
      test = "sync_loss";
      traffic(2500, 6, 8);
      sync_lost_at[2] = 2440 * CHARACTER_NS;
      settle(2440, 2500);
      mode_width = 2;
      mode_lane = 0;
      traffic(5000, 6, 8);
      sync_lost_at[1] = 4940 * CHARACTER_NS;
      settle(4940, 5000);
      mode_width = 1;
      mode_lane = 0;
      traffic(8000, 6, 8);
      for (int i = 0; i < 4; i++) begin
        skew[i] = $urandom_range(0, 10);
      end
      run(8000);
      report();
      expect_clean(1, 4'b0001);
      expect_true(lane_fails == 2, "two lane failures");
    end

    // Lane 0 loses sync: x2 on lanes 2 and 3, then lane 3: x1 on lane 1
    if (selected == "all" || selected == "x2_upper") begin
      clear_test();
      test = "x2_upper";
      traffic(2500, 6, 8);
      sync_lost_at[0] = 2440 * CHARACTER_NS;
      settle(2440, 2500);
      mode_width = 2;
      mode_lane = 2;
      traffic(5000, 6, 8);
      sync_lost_at[3] = 4940 * CHARACTER_NS;
      settle(4940, 5000);
      mode_width = 1;
      mode_lane = 1;
      traffic(8000, 6, 8);
      for (int i = 0; i < 4; i++) begin
        skew[i] = $urandom_range(0, 10);
      end
      run(8000);
      report();
      expect_clean(1, 4'b0010);
      expect_true(lane_fails == 2, "two lane failures");
    end

    // Lane 3 stops delivering with sync held: lane 3 fails, lanes 0 and 1 carry on in x2
    if (selected == "all" || selected == "dead_lane") begin
      clear_test();
      test = "dead_lane";
      traffic(2500, 3, 20);
      stop_at[3] = 2300;
      settle(2300, 2500);
      mode_width = 2;
      mode_lane = 0;
      traffic(6000, 3, 20);
      skew[0] = 3;
      skew[2] = 6;
      run(6000);
      report();
      expect_clean(2, 4'b0011);
      expect_true(lane_fails == 1, "one lane failure");
    end

    // Lane 3 stops with lanes 0 to 2 level and lane 0 one core cycle behind lane 1, so the live lanes overflow
    // on successive cycles and only lane 3 may fail
    if (selected == "all" || selected == "dead_lane_level") begin
      clear_test();
      test = "dead_lane_level";
      traffic(2500, 3, 20);
      stop_at[3] = 2300;
      settle(2300, 2500);
      mode_width = 2;
      mode_lane = 0;
      traffic(6000, 3, 20);
      jitter_tenths = 0;
      phase[1] = 2.0;
      phase[0] = phase[1] + 7.5;
      phase[2] = phase[1] + 7.5;
      phase[3] = 12.0;
      run(6000);
      report();
      expect_clean(2, 4'b0011);
      expect_true(lane_fails == 1, "one lane failure");
    end

    // x1 on lane 0 and x2 on lanes 0 and 1: an idle character between a packet's last column and the next /SC/
    // arrives as an error character on lane 0, and later the first character of a data column does
    for (int width = 1; width <= 2; width++) begin
      if (selected == "all" || selected == "narrow_idle_error") begin
        int idle_at;
        int data_at;
        clear_test();
        idle_at = -1;
        data_at = -1;
        test = $sformatf("x%0d_idle_error", width);
        mode_width = width;
        traffic(5000, 2, 4);
        for (int i = width; i < 4; i++) begin
          sync_lost_at[i] = 300 * CHARACTER_NS;
        end
        settle(0, 600);
        for (int n = 1500; n < tx_length - 1 && idle_at < 0; n++) begin
          if (tx[0][n+1].k && tx[0][n+1].data == K28_0 && tx[0][n].k && tx[0][n].data != K27_7 && !tx[0][n-1].k) begin
            idle_at = n;
          end
        end
        for (int n = 3000; n < tx_length - 4 && data_at < 0; n++) begin
          if (tx[0][n].k && tx[0][n].data == K28_0 && !tx[0][n+4/width].k) begin
            data_at = n + 4 / width;
          end
        end
        if (idle_at > 0 && data_at > 0) begin
          corrupt(0, idle_at);
          corrupt(0, data_at);
        end
        skew[1] = 4;
        run(5000);
        report();
        expect_true(idle_at > 0 && data_at > 0, "an idle character and a data character to corrupt");
        expect_clean(width, width == 1 ? 4'b0001 : 4'b0011);
        expect_true(settled_idle_errors == 1, "one idle error after training");
        expect_true(settled_error_columns == 1, "one column with an error character after training");
        expect_true(settled_realigns == 0, "no realign after training");
        expect_true(lane_fails == 4 - width, "only the lanes without sync fail");
      end
    end

    // Skew beyond the FIFO: must not pass clean
    if (selected == "over_skew") begin
      clear_test();
      test = "over_skew";
      traffic(characters, 2, 40);
      skew[0] = skew_limit;
      run(characters);
      report();
      expect_clean(4, 4'b1111);
      expect_true(realigns == 0 && lane_fails == 0, "no realign or failure");
    end

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAILED %0d checks", failures);
    end
    $finish;
  end

endmodule
