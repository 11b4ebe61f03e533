// Unit testbench of the deskew FIFO and its gated storage clock
`timescale 1ns / 1ps

module tb_deskew_fifo;

  localparam int DEPTH = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        flush = 1'b0;
  logic        write = 1'b0;
  logic [13:0] write_data = '0;
  logic        pop = 1'b0;
  logic        pop_next = 1'b0;
  logic        head_valid;
  logic [13:0] head_data;
  logic        head_k;
  logic        head_err;
  logic        head_align;
  logic        empty;
  logic        nearly_full;
  logic        overflow;

  lrx_deskew_fifo #(.DEPTH(DEPTH)) dut (.*);

  always #3.75 clk = ~clk;

  logic [13:0] expected [$];
  int          failures = 0;
  int          checked = 0;
  int          storage_edges = 0;
  int          open_cycles = 0;
  int          seed = 1;

  always @(posedge dut.storage_clk) begin
    storage_edges++;
    if (clk !== 1'b1) begin
      $display("ERROR storage clock edge away from a rising clk edge");
      failures++;
    end
  end

  // The bench drives just after each edge, so the registers that the RTL reads are settled
  task automatic step();
    @(posedge clk);
    if (write || scan_en) open_cycles++;
    #1;
  endtask

  task automatic check_head();
    logic [13:0] want;
    if (!head_valid) return;
    if (expected.size() == 0) begin
      $display("ERROR head %h with nothing written", head_data);
      failures++;
      return;
    end
    want = expected[0];
    checked++;
    if (head_data !== want) begin
      $display("ERROR head %h, expected %h (entry %0d)", head_data, want, checked);
      failures++;
    end
    if (head_k !== (want[8] & (want[7:0] != 8'h00)) || head_err !== (want[8] & (want[7:0] == 8'h00))
        || head_align !== (want[8] & (want[7:0] == 8'hFB))) begin
      $display("ERROR flags of %h: k %b err %b align %b", want, head_k, head_err, head_align);
      failures++;
    end
  endtask

  // One cycle: an optional write and an optional pop of the visible head
  task automatic cycle(input bit do_write, input bit do_pop);
    logic [13:0] data;
    data = 14'($urandom);
    write = do_write;
    write_data = data;
    check_head();
    pop = do_pop & head_valid;
    if (pop) void'(expected.pop_front());
    if (do_write) expected.push_back(data);
    step();
    write = 1'b0;
    pop = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) cycle(1'b0, 1'b0);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((expected.size() > 0 || head_valid) && guard < 4 * DEPTH) begin
      cycle(1'b0, 1'b1);
      guard++;
    end
    if (expected.size() != 0 || !empty) begin
      $display("ERROR %0d entries left after drain, empty %b", expected.size(), empty);
      failures++;
      expected.delete();
    end
  endtask

  task automatic expect_edges(input string name);
    if (storage_edges != open_cycles) begin
      $display("ERROR %s: %0d storage clock edges in %0d open cycles", name, storage_edges, open_cycles);
      failures++;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) step();
    storage_edges = 0;
    open_cycles = 0;

    // Writes after idle stretches of 1 to 40 cycles, each popped before the next
    for (int gap = 1; gap <= 40; gap++) begin
      idle(gap);
      cycle(1'b1, 1'b0);
      drain();
    end
    expect_edges("idle stretches");

    // Back-to-back writes up to the nearly full level, then drained with back-to-back pops
    cycle(1'b1, 1'b0);
    while (!nearly_full) cycle(1'b1, 1'b0);
    drain();
    expect_edges("back-to-back");

    // Writes and pops in the same cycles
    repeat (200) cycle(1'b1, 1'b1);
    drain();
    expect_edges("write with pop");

    // A write during flush is dropped, and the first write after it is the new head
    repeat (5) cycle(1'b1, 1'b0);
    write = 1'b1;
    write_data = 14'h1ABC;
    flush = 1'b1;
    step();
    write = 1'b0;
    flush = 1'b0;
    expected.delete();
    if (!empty || head_valid) begin
      $display("ERROR not empty after flush");
      failures++;
    end
    cycle(1'b1, 1'b0);
    repeat (3) cycle(1'b0, 1'b0);
    drain();
    expect_edges("flush");

    // Scan enable opens the gate in every cycle and leaves the contents alone
    storage_edges = 0;
    open_cycles = 0;
    repeat (4) cycle(1'b1, 1'b0);
    scan_en = 1'b1;
    idle(20);
    if (storage_edges != 24) begin
      $display("ERROR %0d storage clock edges with scan enable, expected 24", storage_edges);
      failures++;
    end
    repeat (4) cycle(1'b1, 1'b0);
    scan_en = 1'b0;
    drain();
    expect_edges("scan enable");

    // Random traffic with the lane's write rate, pop_next pops and scan enable now and then
    storage_edges = 0;
    open_cycles = 0;
    for (int n = 0; n < 20000; n++) begin
      bit do_write;
      bit do_pop;
      do_write = ($urandom_range(0, 99) < 38) && expected.size() < DEPTH - 8;
      do_pop = ($urandom_range(0, 99) < 40);
      scan_en = ($urandom_range(0, 999) < 5);
      if (do_pop && head_valid && $urandom_range(0, 3) == 0) begin
        // Removal one cycle late: the head is hidden meanwhile
        check_head();
        pop_next = 1'b1;
        write = do_write;
        write_data = 14'($urandom);
        if (do_write) expected.push_back(write_data);
        void'(expected.pop_front());
        step();
        pop_next = 1'b0;
        write = 1'b0;
        if (head_valid) begin
          $display("ERROR head visible in the cycle after pop_next");
          failures++;
        end
      end else begin
        cycle(do_write, do_pop);
      end
    end
    scan_en = 1'b0;
    drain();
    expect_edges("random traffic");

    if (overflow) begin
      $display("ERROR overflow flagged");
      failures++;
    end
    if (checked < 1000) begin
      $display("ERROR only %0d entries checked", checked);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS tb_deskew_fifo: %0d entries checked", checked);
    end else begin
      $display("FAILED tb_deskew_fifo: %0d errors", failures);
    end
    $finish;
  end

endmodule
