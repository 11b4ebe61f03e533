// Unit testbench of the deskew unit with a behavioural transmitter and four lane models
`timescale 1ns / 1ps

module tb_deskew #(
  parameter int DEPTH = 32
);

  localparam int MAX_CHARS = 100000;
  localparam real CHARACTER_NS = 20.0;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;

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

  real half_period = 3.75;

  always #(half_period) clk = ~clk;

  // Transmitter: character times of four lanes and the columns sent
  character_t tx [4][MAX_CHARS];
  int         tx_length;
  column_t    sent [$];
  int         sent_time [$];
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
  bit         lanes_free;
  real        outage_from [4][$];
  real        outage_to [4][$];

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
  int         delivered [$];
  logic [3:0] delivered_err [$];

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
    sent_time.push_back(tx_length);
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

  function automatic void send_frame(int data_columns, logic [7:0] start = K28_0);
    column_t c;
    c.data = {start, 8'($urandom_range(0, 255)), 16'(serial)};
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

  // Traffic up to a character index; idle_max bounds the idle times between frames. A frame may push the next /A/
  // past 31 columns unless on_time is set, which holds the frame back until it fits before that /A/.
  function automatic void traffic(int last_time, int idle_max, int frame_max, bit on_time = 1'b0);
    while (tx_length < last_time - 80) begin
      int idle = $urandom_range(0, idle_max);
      int columns;
      for (int n = 0; n < idle; n++) begin
        idle_time();
      end
      if (align_countdown <= 0) begin
        idle_time();
      end
      columns = $urandom_range(0, frame_max);
      while (on_time && align_countdown < (columns + 1) * 4 / mode_width) begin
        idle_time();
      end
      send_frame(columns);
    end
    while (tx_length < last_time) begin
      idle_time();
    end
  endfunction

  // Lane down while its own reset lasts and until it has found sync again
  function automatic bit lane_down(int lane, real at);
    for (int w = 0; w < outage_from[lane].size(); w++) begin
      if (at >= outage_from[lane][w] && at < outage_to[lane][w]) begin
        return 1'b1;
      end
    end
    return 1'b0;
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
        logic [4:0] written;
        real arrival = (n + skew[i]) * CHARACTER_NS + phase[i] + 15.0 + $urandom_range(0, jitter_tenths) / 10.0;
        if (lane_down(i, arrival)) begin
          count = '0;
          continue;
        end
        written = count + 5'd1;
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

  // Drive lanes and watch outputs between clock edges. Free-running lanes go on delivering while the unit is
  // held in reset, as they do through link_reset, and the others are reset with it.
  always @(negedge clk) begin
    if (rst_n || lanes_free) begin
      real now;
      now = $realtime - base;
      for (int i = 0; i < 4; i++) begin
        // Assigned apart from the declaration, because an initializer here would run once at time 0
        real sync_time;
        sync_time = (sync_start[i] + skew[i]) * CHARACTER_NS + phase[i];
        lane_sync[i] <= (now >= sync_time) && (now < sync_lost_at[i]) && !lane_down(i, now);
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
    end else begin
      lane_sync <= 4'b0000;
      lane_valid <= 4'b0000;
    end
    if (rst_n) begin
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
    delivered.push_back(found);
    delivered_err.push_back(col_err);
    expected_index = found + 1;
    disturbed = 1'b0;
  endfunction

  // Test set-up
  function automatic void clear_test();
    tx_length = 0;
    sent.delete();
    sent_time.delete();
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
      outage_from[i].delete();
      outage_to[i].delete();
    end
    lanes_free = 1'b0;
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
    delivered.delete();
    delivered_err.delete();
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

  // Restarts on the bench's time base
  task automatic wait_until(real at);
    if (base + at > $realtime) begin
      #(base + at - $realtime);
    end
  endtask

  task automatic pulse_reset(real from, real to);
    wait_until(from);
    @(negedge clk);
    rst_n = 1'b0;
    wait_until(to);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic bit trained_x4(int fails_before);
    return link_width == 3'd4 && lane_active == 4'b1111 && aligned && lane_fails == fails_before && lane_sync == 4'b1111;
  endfunction

  function automatic real tolerated_ns();
    return ((DEPTH - 6 < 26) ? DEPTH - 6 : 26) * CHARACTER_NS;
  endfunction

  // Arrival of a character time at a lane, without the crossing jitter
  function automatic real nominal_arrival(int lane, int index);
    return (index + skew[lane]) * CHARACTER_NS + phase[lane] + 15.0;
  endfunction

  // Columns first to last delivered in order, each once
  function automatic bit delivered_in_order(int first, int last);
    int next = first;
    for (int n = 0; n < delivered.size(); n++) begin
      if (delivered[n] >= first && delivered[n] <= last) begin
        if (delivered[n] != next) begin
          return 1'b0;
        end
        next++;
      end
    end
    return next == last + 1;
  endfunction

  function automatic logic [3:0] delivered_err_of(int index);
    for (int n = 0; n < delivered.size(); n++) begin
      if (delivered[n] == index) begin
        return delivered_err[n];
      end
    end
    return 4'bxxxx;
  endfunction

  string selected;
  int seed;
  int skew_limit;
  int characters;

  initial begin
    if (!$value$plusargs("test=%s", selected)) begin
      selected = "all";
    end
    if (!$value$plusargs("skew=%d", skew_limit)) begin
      skew_limit = (DEPTH - 6 < 26) ? DEPTH - 6 : 26;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    failures = 0;
    characters = 6000;
    if (!(selected inside {"all", "skew", "phases", "idle_error", "lost_byte", "realign", "sync_loss", "x2_upper", "dead_lane",
                           "dead_lane_level", "narrow_idle_error", "restart_skew", "retrain_skew", "x2_lost_byte",
                           "sync_skew", "over_skew"})) begin
      expect_true(1'b0, $sformatf("no test named %s", selected));
    end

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

    // Restarts at 503 ns of skew with the transmitter idle (interface specification, Link width and deskew, and
    // specification, Tolerated skew). Lanes 1 and 3 lead lanes 0 and 2 by 364 ns or more. When two /A/ are a short
    // interval apart, a restart after the second has passed the leading pair and before the first reaches the late
    // pair leaves the late pair's first /A/ two /A/ behind. Every other pair of restarts is placed so.
    if (selected == "all" || selected == "restart_skew") begin
      int restarts;
      int align_at [$];
      real release_at [$];
      real reset_length [$];
      bit chip_reset [$];
      bit placed [$];
      int narrow;
      int narrow_placed;
      int fails_before;
      real free_from;
      void'($urandom(seed));
      clear_test();
      test = "restart_skew";
      restarts = 120;

      // core_clk at 6.669 ns, lane offsets, bits ahead and lane clock phases
      half_period = 6.669 / 2.0;
      skew = '{23, 2, 27, 4};
      phase = '{2.057 - 7 * 2.0, 3.852 - 1 * 2.0, 6.781 - 1 * 2.0, 7.909 - 2 * 2.0};
      while (tx_length < MAX_CHARS) begin
        idle_time();
      end
      for (int n = 0; n < tx_length; n++) begin
        if (tx[0][n].data == K27_7) begin
          align_at.push_back(n);
        end
      end

      // Restart plan: rst_n, which also resets the lanes, and link_reset in turn. After rst_n each lane finds sync
      // again 40 to 140 ns after the release, which keeps every lane's first /A/ within two /A/ of the others.
      free_from = 500 * CHARACTER_NS;
      for (int r = 0; r < restarts; r++) begin
        bit chip;
        bit aim;
        real length;
        real resync [4];
        real start_low [4];
        real start_high [4];
        real release_time;
        real low;
        real high;
        int first;
        chip = (r % 2) == 0;
        aim = (r % 4) < 2;
        length = chip ? 100.0 + $urandom_range(0, 50) : 200.0 + $urandom_range(0, 1400);
        release_time = -1.0;
        if (aim) begin

          // Each lane starts after the /A/ before its first and by its first, with 7 ns for jitter and clock edges
          for (int a = 3; a < align_at.size() && release_time < 0.0; a++) begin
            low = 0.0;
            high = 1.0e12;
            for (int i = 0; i < 4; i++) begin
              first = (i == 1 || i == 3) ? a : a - 2;
              start_low[i] = nominal_arrival(i, align_at[first-1]) + 8.0 + 7.0;
              start_high[i] = nominal_arrival(i, align_at[first]) - 7.0;
              if (start_low[i] - (chip ? 140.0 : 0.0) > low) begin
                low = start_low[i] - (chip ? 140.0 : 0.0);
              end
              if (start_high[i] - (chip ? 40.0 : 0.0) < high) begin
                high = start_high[i] - (chip ? 40.0 : 0.0);
              end
            end
            if (low >= free_from + length && high - low >= 2.0) begin
              release_time = low + $urandom_range(0, int'((high - low) * 10.0)) / 10.0;
              for (int i = 0; i < 4; i++) begin
                low = start_low[i] - release_time > 40.0 ? start_low[i] - release_time : 40.0;
                high = start_high[i] - release_time < 140.0 ? start_high[i] - release_time : 140.0;
                resync[i] = low + $urandom_range(0, int'((high - low) * 10.0)) / 10.0;
              end
            end
          end
        end else begin
          release_time = free_from + length + $urandom_range(0, 800);
          for (int i = 0; i < 4; i++) begin
            resync[i] = 40.0 + $urandom_range(0, 100);
          end
        end
        if (release_time < 0.0 || release_time > (tx_length - 400) * CHARACTER_NS) begin
          break;
        end
        release_at.push_back(release_time);
        reset_length.push_back(length);
        chip_reset.push_back(chip);
        placed.push_back(aim);
        if (chip) begin
          for (int i = 0; i < 4; i++) begin
            outage_from[i].push_back(release_time - length);
            outage_to[i].push_back(release_time + resync[i]);
          end
        end
        free_from = release_time + 500 * CHARACTER_NS + 100.0;
      end

      build_lanes();
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      base = $realtime;
      rst_n = 1'b1;
      lanes_free = 1'b1;
      narrow = 0;
      narrow_placed = 0;

      // First training, then each restart checked 500 characters after its release. That leaves room for a
      // retraining after a false pairing where three successive intervals are equal.
      for (int r = -1; r < release_at.size(); r++) begin
        if (r < 0) begin
          fails_before = 0;
          wait_until(400 * CHARACTER_NS);
        end else begin
          pulse_reset(release_at[r] - reset_length[r], release_at[r]);
          fails_before = lane_fails;
          wait_until(release_at[r] + 500 * CHARACTER_NS);
        end
        if (!trained_x4(fails_before)) begin
          narrow++;
          if (r >= 0 && placed[r]) begin
            narrow_placed++;
          end
          if (narrow <= 10) begin
            string cause;
            cause = "the start";
            if (r >= 0) begin
              cause = chip_reset[r] ? "rst_n" : "link_reset";
              cause = {cause, placed[r] ? " (placed)" : " (random)"};
            end
            $display("%s: training %0d after %s ends width %0d active %b sync %b, %0d lane failures", test, r + 1, cause,
                     link_width, lane_active, lane_sync, lane_fails - fails_before);
          end
        end
      end
      $display("%-14s trainings %0d narrow %0d (placed restarts %0d of %0d)", test, release_at.size() + 1, narrow,
               narrow_placed, (release_at.size() + 1) / 2);
      expect_true(tolerated_ns() >= 503.0, "503 ns within the tolerated skew at this depth");
      expect_true(release_at.size() == restarts, "every restart fits the run");
      expect_true(narrow == 0, "every training ends x4, no lane failure, every lane in sync");
      half_period = 3.75;
    end

    // Retraining at 384 ns of skew with the transmitter idle (interface specification, Link width and deskew). In one
    // /A/ column one lane carries /K/ instead of /A/. Each lane in turn misses the /A/ and leads the others. In every
    // other case the next interval is 31, so that lane's next /A/ runs one behind and is dropped as an extra
    // character, and the lane trains two /A/ ahead of the others. In the rest it is 16 to 30 and the lane trains one
    // /A/ ahead.
    if (selected == "all" || selected == "retrain_skew") begin
      int cases;
      int missed_at [$];
      bit two_ahead [$];
      int failed;
      int failed_two_ahead;
      int fails_before;
      int realigns_before;
      bit ready;
      int total_failed;
      int total_two_ahead;
      total_failed = 0;
      total_two_ahead = 0;
      cases = 15;
      for (int lane = 0; lane < 4; lane++) begin
        void'($urandom(seed * 4 + lane));
        clear_test();
        test = $sformatf("retrain_skew_%0d", lane);
        half_period = 6.669 / 2.0;
        missed_at.delete();
        two_ahead.delete();

        // The others trail by 17 to 19 characters
        for (int i = 0; i < 4; i++) begin
          skew[i] = 16 + (i + 4 - lane) % 4;
          phase[i] = 3.0 + i * 0.7;
        end
        skew[lane] = 0;
        phase[lane] = 1.0;

        for (int c = 0; c < cases; c++) begin
          int previous;
          int interval;
          int next_interval;
          while (tx_length < 400 + c * 800) begin
            idle_time();
          end
          while (align_countdown > 0) begin
            idle_time();
          end
          idle_time();
          missed_at.push_back(tx_length - 1);
          two_ahead.push_back(c % 2 == 0);
          tx[lane][tx_length - 1] = make(K28_5, 1'b1);
          if (!two_ahead[c]) begin
            align_countdown = 15 + $urandom_range(0, 14);
          end else begin
            previous = tx_length - 2;
            while (tx[0][previous].data != K27_7) begin
              previous--;
            end
            interval = tx_length - 1 - previous;
            align_countdown = 30;
            while (align_countdown > 0) begin
              idle_time();
            end
            idle_time();

            // Next interval off by two or more, so the disagreeing /A/ retrains rather than pairs
            do begin
              next_interval = 16 + $urandom_range(0, 15);
            end while (next_interval >= interval - 1 && next_interval <= interval + 1);
            align_countdown = next_interval - 1;
          end
        end
        while (tx_length < 400 + cases * 800) begin
          idle_time();
        end

        build_lanes();
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        base = $realtime;
        rst_n = 1'b1;
        lanes_free = 1'b1;
        failed = 0;
        failed_two_ahead = 0;

        // A failed case gets a link_reset, so that the next case starts from x4 again
        for (int c = 0; c < cases; c++) begin
          wait_until((missed_at[c] - 40) * CHARACTER_NS);
          ready = trained_x4(lane_fails);
          fails_before = lane_fails;
          realigns_before = realigns;
          wait_until((missed_at[c] + 500) * CHARACTER_NS);
          if (!ready || !trained_x4(fails_before) || realigns == realigns_before) begin
            failed++;
            if (two_ahead[c]) begin
              failed_two_ahead++;
            end
            if (failed <= 4) begin
              string kind;
              string start;
              kind = two_ahead[c] ? "two /A/ ahead" : "one /A/ ahead";
              start = ready ? "x4 before" : "not x4 before";
              $display("%s: case %0d (%s) %s, ends width %0d active %b sync %b, %0d realigns, %0d lane failures", test, c,
                       kind, start, link_width, lane_active, lane_sync, realigns - realigns_before,
                       lane_fails - fails_before);
            end
            if (c < cases - 1) begin
              pulse_reset($realtime - base + 20.0, $realtime - base + 220.0);
            end
          end
        end
        $display("%-14s cases %0d failed %0d (two /A/ ahead %0d of %0d)", test, cases, failed, failed_two_ahead,
                 (cases + 1) / 2);
        expect_true(tolerated_ns() >= 384.0, "384 ns within the tolerated skew at this depth");
        expect_true(failed == 0, "every retraining ends x4, no lane failure, every lane in sync");
        total_failed += failed;
        total_two_ahead += failed_two_ahead;
      end
      $display("retrain_skew   cases %0d failed %0d (two /A/ ahead %0d of %0d)", 4 * cases, total_failed,
               total_two_ahead, 4 * ((cases + 1) / 2));
      half_period = 3.75;
    end

    // x2 on lanes 0 and 1: one data character of column 6 of a packet is lost on its lane, for each byte position
    // (interface specification, Link width and deskew)
    if (selected == "all" || selected == "x2_lost_byte") begin
      for (int position = 0; position < 4; position++) begin
        int first_column;
        int lost_column;
        void'($urandom(seed * 4 + position));
        clear_test();
        test = $sformatf("x2_lost_byte_%0d", position);
        mode_width = 2;

        // Lanes 2 and 3 lose sync before the first training can end, so the link trains x2 from the start
        for (int i = 2; i < 4; i++) begin
          sync_lost_at[i] = 40 * CHARACTER_NS;
        end
        settle(0, 600);
        traffic(1500, 6, 8);
        if (align_countdown <= 0) begin
          idle_time();
        end

        // Packet of 22 columns. Bytes 0 and 2 of a column go on lane 0, bytes 1 and 3 on lane 1.
        first_column = sent.size();
        send_frame(21, position % 2 ? K28_0 : K28_3);
        lost_column = first_column + 6;
        tx[position % 2][sent_time[lost_column] + position / 2] = make(K28_5, 1'b1);
        traffic(3000, 6, 8);
        skew[0] = position < 2 ? 0 : 6;
        skew[1] = position < 2 ? 4 : 0;
        run(3000);
        report();
        expect_clean(2, 4'b0011);
        expect_true(lane_fails == 2, "only the lanes without sync fail");
        expect_true(delivered_err_of(lost_column) == 4'b1000 >> position, "error character in place of the lost one");
        expect_true(delivered_in_order(first_column, first_column + 21), "packet columns in order");
        expect_true(settled_error_columns == 1, "one column with an error character after training");
        expect_true(settled_idle_errors == 0, "no idle error after training");
        expect_true(settled_realigns == 0, "no realign after training");
      end
    end

    // Trainings from sync points up to 62 characters apart with lane skews within the tolerated skew (interface
    // specification, Lanes, and Link width and deskew, and specification, Tolerated skew). A lane names an /A/ only
    // at its fourth /A/ after sync, so the lanes that sync first reach a named /A/ up to three /A/ intervals before
    // the last, while dense traffic fills their FIFOs. Cases 0 and 1 take the skews and sync points of two phases
    // trials that trained x1 on earlier RTL. Each drawn case syncs one lane first and another whose first /A/ comes
    // two or three /A/ later, and the other two in between. In every other pair of cases the late lane's skew is
    // within 4 characters of the limit and the early lane's within 4 of zero.
    if (selected == "all" || selected == "sync_skew") begin
      int cases;
      int failed;
      int retrained;
      int bad_intervals;
      int drawn_cases [5];
      int failed_cases [5];
      int align_at [$];
      int first_align [4];
      int early;
      int late;
      int early_align;
      int late_align;
      int align_gap;
      int spread;
      int first;
      int low;
      int high;
      bit placed;
      void'($urandom(seed));
      cases = 40;
      failed = 0;
      retrained = 0;
      bad_intervals = 0;
      drawn_cases = '{0, 0, 0, 0, 0};
      failed_cases = '{0, 0, 0, 0, 0};
      for (int c = 0; c < cases; c++) begin
        clear_test();
        test = $sformatf("sync_skew_%0d", c);
        traffic(1500, 3, 12, 1'b1);
        align_at.delete();
        for (int n = 0; n < tx_length; n++) begin
          if (tx[0][n].k && tx[0][n].data == K27_7) begin
            align_at.push_back(n);
          end
        end
        for (int a = 1; a < align_at.size(); a++) begin
          if (align_at[a] - align_at[a - 1] < 16 || align_at[a] - align_at[a - 1] > 31) begin
            bad_intervals++;
          end
        end

        if (c == 0) begin
          skew = '{0, 25, 16, 15};
          sync_start = '{3, 57, 17, 56};
        end else if (c == 1) begin
          skew = '{11, 1, 26, 22};
          sync_start = '{52, 0, 56, 8};
        end else begin

          // Early lane by one of the first four /A/, late lane after the one two or three later
          early = $urandom_range(0, 3);
          late = (early + $urandom_range(1, 3)) % 4;
          align_gap = 2 + c % 2;
          first = $urandom_range(0, 3);
          placed = 1'b0;
          for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
            early_align = (first + attempt) % 4;
            late_align = early_align + align_gap;
            low = early_align == 0 ? 0 : align_at[early_align - 1] + 1;
            high = align_at[late_align] < align_at[early_align] + 62 ? align_at[late_align] : align_at[early_align] + 62;
            if (align_at[late_align - 1] < high) begin
              sync_start[late] = $urandom_range(align_at[late_align - 1] + 1, high);
              low = low > sync_start[late] - 62 ? low : sync_start[late] - 62;
              sync_start[early] = $urandom_range(low, align_at[early_align]);
              placed = 1'b1;
            end
          end
          expect_true(placed, "sync points within 62 characters");

          for (int i = 0; i < 4; i++) begin
            if (i != early && i != late) begin
              sync_start[i] = $urandom_range(sync_start[early], sync_start[late]);
            end
            skew[i] = $urandom_range(0, skew_limit);
          end
          if (c % 4 >= 2) begin
            skew[early] = $urandom_range(0, 4);
            skew[late] = skew_limit - $urandom_range(0, 4);
          end
        end

        // First /A/ of each lane after its sync
        for (int i = 0; i < 4; i++) begin
          first_align[i] = 0;
          while (align_at[first_align[i]] < sync_start[i]) begin
            first_align[i]++;
          end
        end
        align_gap = first_align.max()[0] - first_align.min()[0];
        spread = sync_start.max()[0] - sync_start.min()[0];
        drawn_cases[align_gap]++;

        run(1500);
        if (realigns != 0) begin
          retrained++;
        end
        if (!trained_x4(0)) begin
          failed++;
          failed_cases[align_gap]++;
          $display("%s: skew %0d %0d %0d %0d, sync at %0d %0d %0d %0d (%0d apart, first /A/ %0d later) ends width %0d active %b sync %b, %0d lane failures",
                   test, skew[0], skew[1], skew[2], skew[3], sync_start[0], sync_start[1], sync_start[2], sync_start[3],
                   spread, align_gap, link_width, lane_active, lane_sync, lane_fails);
        end
      end
      test = "sync_skew";
      $display("%-14s cases %0d failed %0d, realigned %0d; first /A/ 2, 3 and 4 later: failed %0d of %0d, %0d of %0d, %0d of %0d",
               test, cases, failed, retrained, failed_cases[2], drawn_cases[2], failed_cases[3], drawn_cases[3],
               failed_cases[4], drawn_cases[4]);
      expect_true(bad_intervals == 0, "/A/ columns 16 to 31 apart");
      expect_true(drawn_cases[2] > 0 && drawn_cases[3] > 0, "lanes that see their first /A/ two and three later");
      expect_true(failed == 0, "every training ends x4, no lane failure, every lane in sync");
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
