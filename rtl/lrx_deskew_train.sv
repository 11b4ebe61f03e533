// Lane set, link width and /A/ training of the deskew unit. Each lane discards characters until its head is an
// /A/ with two named /A/ before it, so the pair of counts (previous distance, this distance) names that /A/ and the
// distance before them is known too, and the lanes hold such an /A/ once every lane has one. The unit then
// compares the pairs and either pops the /A/ column and runs, or advances the lanes that hold an /A/ one or two
// intervals earlier than another lane's.
// Lane failures (sync loss, overflow, failure to train) shrink the lane set and select x4, x2, x1 or none anew.
module lrx_deskew_train #(
  parameter int HOLD_LIMIT = 128,
  parameter int PROGRESS_LIMIT = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  lane_sync,
  input  logic [3:0]  lane_deliver,
  input  logic [3:0]  head_valid,
  input  logic [3:0]  head_align,
  input  logic [19:0] head_count,
  input  logic [3:0]  fifo_empty,
  input  logic [3:0]  fifo_overflow,
  input  logic [3:0]  fifo_nearly_full,
  input  logic        realign_request,
  output logic        running,
  output logic [3:0]  active,
  output logic [2:0]  width,
  output logic [3:0]  train_pop,
  output logic [3:0]  train_flush,
  output logic [3:0]  lane_fail,
  output logic        realign
);

  localparam int HOLD_WIDTH = $clog2(HOLD_LIMIT + 1);
  localparam int PROGRESS_WIDTH = $clog2(PROGRESS_LIMIT + 1);
  localparam logic [PROGRESS_WIDTH-1:0] PROGRESS_LAST = PROGRESS_WIDTH'(PROGRESS_LIMIT - 1);

  logic [3:0]                usable;
  logic [3:0]                usable_next;
  logic [3:0]                failed;
  logic [3:0]                sync_seen;
  logic [3:0]                active_next;
  logic [3:0]                sync_fail;
  logic [3:0]                empty_active;
  logic                      overflow_any;
  logic [3:0]                overflow_fail;
  logic [3:0]                timeout_fail;
  logic [3:0]                fail_mask;
  logic                      restart;

  logic [4:0]                count [4];
  logic [4:0]                previous [4];
  logic [3:0]                previous_valid;
  logic [3:0]                first_seen;
  logic [3:0]                named;
  logic                      all_named;
  logic [3:0]                pacer;
  logic                      wait_event;
  logic [3:0]                hold;
  logic                      all_hold;
  logic                      training;
  logic [3:0]                hunt_pop;
  logic [3:0]                release_pop;
  logic [3:0]                signature_equal [4];
  logic [3:0]                count_is_previous [4];
  logic                      compare_ready;
  logic                      decide;
  logic                      all_match;
  logic [3:0]                behind;
  logic [4:0]                second [4];
  logic [3:0]                second_valid;
  logic [3:0]                count_is_second [4];
  logic [HOLD_WIDTH-1:0]     hold_time [4];
  logic [3:0]                hold_expired;
  logic [3:0]                advance;
  logic [3:0]                seen_named;
  logic [9:0]                held_signature [4];
  logic [3:0]                held_equal [4];
  logic [PROGRESS_WIDTH-1:0] progress;
  logic                      progress_event;
  logic                      timeout;
  logic [3:0]                never_named;
  logic [3:0]                held_reference;
  logic [3:0]                held_agree;
  logic [3:0]                highest_active;
  logic [3:0]                timeout_mask;

  // Widest lane set that the usable lanes allow
  function automatic logic [3:0] select_lanes(input logic [3:0] lanes);
    logic [3:0] selected;
    if (lanes == 4'b1111) begin
      selected = 4'b1111;
    end else if (lanes[1:0] == 2'b11) begin
      selected = 4'b0011;
    end else if (lanes[3:2] == 2'b11) begin
      selected = 4'b1100;
    end else if (lanes[0]) begin
      selected = 4'b0001;
    end else if (lanes[1]) begin
      selected = 4'b0010;
    end else if (lanes[2]) begin
      selected = 4'b0100;
    end else begin
      selected = lanes & 4'b1000;
    end
    return selected;
  endfunction

  // Lane with the most agreeing lanes, lowest index on a tie
  function automatic logic [3:0] majority_lane(input logic [3:0] equal [4], input logic [3:0] lanes);
    logic [1:0] score [4];
    logic [3:0] winner;
    logic       beaten;
    for (int i = 0; i < 4; i++) begin
      score[i] = '0;
      for (int j = 0; j < 4; j++) begin
        if (j != i && lanes[j] && equal[i][j]) begin
          score[i] = score[i] + 2'd1;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      beaten = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (lanes[j] && ((j < i && score[j] >= score[i]) || (j > i && score[j] > score[i]))) begin
          beaten = 1'b1;
        end
      end
      winner[i] = lanes[i] & ~beaten;
    end
    return winner;
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_count
    assign count[i] = head_count[5*i +: 5];
  end

  // Failures
  assign sync_fail = usable & sync_seen & ~lane_sync;
  assign empty_active = fifo_empty & active;
  // An overflow counts only while the link runs. The lanes that fill behind a dead lane overflow over a few
  // cycles, and those reported after the first failure has restarted training are flushed, not failed.
  assign overflow_any = |(fifo_overflow & active & {4{running}});
  assign overflow_fail = !overflow_any ? 4'b0000 : (|empty_active) ? empty_active : (fifo_overflow & active);
  assign fail_mask = usable & (sync_fail | overflow_fail | timeout_fail);

  // A failed lane comes back only when no lane is left, once it delivers characters with sync again
  assign usable_next = (usable == 4'b0000) ? (~failed & lane_sync) : (usable & ~fail_mask);
  assign active_next = select_lanes(usable_next);
  assign restart = (active_next != active) | (running & realign_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      usable <= 4'b1111;
      failed <= 4'b0000;
      sync_seen <= 4'b0000;
      active <= 4'b0000;
      width <= 3'd0;
      lane_fail <= 4'b0000;
      realign <= 1'b0;
    end else begin
      usable <= usable_next;
      failed <= fail_mask | (failed & ~lane_deliver);
      sync_seen <= sync_seen | lane_sync;
      active <= active_next;
      width <= (active_next == 4'b1111) ? 3'd4 : (active_next == 4'b0011 || active_next == 4'b1100) ? 3'd2 : (active_next != 4'b0000) ? 3'd1 : 3'd0;
      lane_fail <= fail_mask;
      realign <= running & realign_request;
    end
  end

  // Hunt for a named /A/ on every lane. No lane holds until every lane can name its /A/, because a lane that
  // synced early would otherwise hold for as long as the latest lane takes to name three, and fill up.
  assign training = ~running & (active != 4'b0000);
  assign named = head_valid & head_align & second_valid & active;
  assign all_named = ((second_valid | ~active) == 4'b1111);
  assign hold = named & {4{all_named}};
  assign all_hold = training & ((hold | ~active) == 4'b1111);
  assign hunt_pop = head_valid & active & ~hold & {4{training}};
  assign release_pop = hold & hold_expired & ~fifo_nearly_full & {4{training & ~decide}};

  // A lane that fills up while it waits is far behind its own arrivals; it drops its backlog and hunts anew
  assign train_flush = fifo_nearly_full & active & {4{training & ~decide}};

  // Signature comparison, registered while every lane holds
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        signature_equal[i][j] <= (count[i] == count[j]) & (previous[i] == previous[j]);
        count_is_previous[i][j] <= (count[i] == previous[j]);
        count_is_second[i][j] <= (count[i] == second[j]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_ready <= 1'b0;
    end else begin
      compare_ready <= all_hold & ~decide & ~restart & (release_pop == 4'b0000) & (train_flush == 4'b0000);
    end
  end

  assign decide = compare_ready & all_hold;

  // Hold time per lane; a lane that holds longer than any skew allows holds an /A/ the others have passed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        hold_time[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (!hold[i] || train_pop[i]) begin
          hold_time[i] <= '0;
        end else if (!hold_expired[i]) begin
          hold_time[i] <= hold_time[i] + 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_expired
    assign hold_expired[i] = (hold_time[i] == HOLD_WIDTH'(HOLD_LIMIT));
  end

  always_comb begin
    all_match = 1'b1;
    behind = 4'b0000;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j != i && active[i] && active[j]) begin
          if (!signature_equal[i][j]) begin
            all_match = 1'b0;
          end
          if (count_is_previous[i][j] && !signature_equal[i][j]) begin
            behind[i] = 1'b1;
          end
          if (count_is_second[i][j] && !signature_equal[i][j]) begin
            behind[i] = 1'b1;
          end
        end
      end
    end
    advance = behind;
  end

  assign train_pop = (hunt_pop | release_pop | ({4{decide}} & (all_match ? active : advance))) & ~train_flush;

  // Previous /A/ per lane. The first /A/ after training starts is skipped, because after sync its count
  // covers only the characters since sync.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= 4'b0000;
      previous_valid <= 4'b0000;
      second_valid <= 4'b0000;
      for (int i = 0; i < 4; i++) begin
        previous[i] <= '0;
        second[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (restart) begin
          first_seen[i] <= 1'b0;
          previous_valid[i] <= 1'b0;
          second_valid[i] <= 1'b0;
        end else if (train_flush[i]) begin
          previous_valid[i] <= 1'b0;
          second_valid[i] <= 1'b0;
        end else if (train_pop[i] && head_align[i]) begin
          first_seen[i] <= 1'b1;
          previous_valid[i] <= first_seen[i];
          previous[i] <= count[i];
          second_valid[i] <= previous_valid[i];
          second[i] <= previous[i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (restart) begin
      running <= 1'b0;
    end else if (decide && all_match) begin
      running <= 1'b1;
    end
  end

  // Failure to train. While lanes wait to be named, each /A/ of the lowest named lane counts as progress, so a
  // lane that never names an /A/ still times out.
  assign pacer = (second_valid & active) & ~((second_valid & active) - 4'd1);
  assign wait_event = ~all_named & (|(hunt_pop & head_align & pacer));
  assign progress_event = (|release_pop) | (|train_flush) | (decide & ~all_match) | wait_event;
  assign timeout = training & progress_event & (progress == PROGRESS_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      progress <= '0;
      seen_named <= 4'b0000;
    end else if (restart) begin
      progress <= '0;
      seen_named <= 4'b0000;
    end else begin
      seen_named <= seen_named | named;
      if (timeout) begin
        progress <= '0;
      end else if (training && progress_event) begin
        progress <= progress + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (hold[i]) begin
        held_signature[i] <= {previous[i], count[i]};
      end
      for (int j = 0; j < 4; j++) begin
        held_equal[i][j] <= (held_signature[i] == held_signature[j]);
      end
    end
  end

  // The lanes that never named an /A/ fail; else those outside the largest agreeing group; else the highest lane
  assign never_named = active & ~seen_named;
  assign held_reference = majority_lane(held_equal, active);

  always_comb begin
    held_agree = 4'b0000;
    highest_active = 4'b0000;
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < 4; r++) begin
        if (held_reference[r] && (r == i || held_equal[i][r])) begin
          held_agree[i] = 1'b1;
        end
      end
      if (active[i]) begin
        highest_active = 4'b0001 << i;
      end
    end
  end

  assign timeout_mask = (never_named != 4'b0000) ? never_named : ((active & ~held_agree) != 4'b0000) ? (active & ~held_agree) : highest_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_fail <= 4'b0000;
    end else begin
      timeout_fail <= timeout ? timeout_mask : 4'b0000;
    end
  end

endmodule
