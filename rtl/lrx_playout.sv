// Playout: reads committed packets in ring order and unpacks two samples a word
// into the converter FIFO. For a packet it requests word 2 first, then word 1
// (the sample count), then words 3 onwards; words 3 and 4 are requested before
// the count is back and dropped if the packet is shorter. Every sample word
// reserves two FIFO entries when it is requested, and entries come back as the
// converter side pops, so the unpack stage never waits for FIFO space.
module lrx_playout (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        packet_available,
  input  logic [10:0] read_base,
  output logic        free_packet,
  output logic [6:0]  free_words,

  output logic        read_request,
  output logic [10:0] read_address,
  output logic [6:0]  read_request_tag,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic [6:0]  read_tag,

  output logic        fifo_valid,
  output logic        fifo_open,
  output logic [17:0] fifo_data,
  input  logic        fifo_ready,
  input  logic [5:0]  pop_gray,

  output logic        idle
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_COUNT = 2'd1;
  localparam logic [1:0] PHASE_DATA = 2'd2;
  localparam logic [2:0] WORDS_LIMIT = 3'd4;
  localparam logic [6:0] SPECULATIVE_LAST = 7'd4;

  // Converter FIFO entries returned by pops on the converter side
  logic [5:0] pop_gray_synced;
  logic [5:0] pop_binary;
  logic [5:0] pop_binary_seen;
  logic [5:0] pops;

  lrx_sync #(.WIDTH(6)) u_pop_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pop_gray),
    .q(pop_gray_synced)
  );

  for (genvar i = 0; i < 6; i++) begin : g_pop_binary
    assign pop_binary[i] = ^pop_gray_synced[5:i];
  end

  assign pops = pop_binary - pop_binary_seen;

  // Request issue
  logic [1:0]  phase;
  logic [10:0] base;
  logic [6:0]  next_word;
  logic        count_known;
  logic [6:0]  last_word;
  logic [5:0]  credits;
  logic [2:0]  outstanding;
  logic [1:0]  counts_pending;
  logic        request_free;
  logic        sample_room;
  logic        packet_done;
  logic        issue_first;
  logic        issue_count;
  logic        issue_sample;
  logic        issue_any;
  logic [10:0] issue_address;
  logic [6:0]  issue_tag;

  assign request_free = ~read_request | read_grant;
  assign sample_room = (credits >= 6'd2) & (outstanding < WORDS_LIMIT);
  assign packet_done = (phase == PHASE_DATA) & count_known & (next_word > last_word);

  assign issue_first = (phase == PHASE_IDLE) & packet_available & request_free & sample_room
                     & (counts_pending != 2'd2);
  assign issue_count = (phase == PHASE_COUNT) & request_free;
  assign issue_sample = (phase == PHASE_DATA) & ~packet_done & request_free & sample_room
                      & (count_known | (next_word <= SPECULATIVE_LAST));
  assign issue_any = issue_first | issue_count | issue_sample;

  assign free_packet = packet_done & request_free;
  assign free_words = last_word + 7'd2;

  always_comb begin
    issue_tag = next_word;
    issue_address = base + {4'b0000, next_word};
    if (issue_first) begin
      issue_tag = 7'd2;
      issue_address = read_base + 11'd2;
    end else if (issue_count) begin
      issue_tag = 7'd1;
      issue_address = base + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      base <= '0;
      next_word <= '0;
      count_known <= 1'b0;
      last_word <= '0;
      read_request <= 1'b0;
      read_address <= '0;
      read_request_tag <= '0;
    end else begin
      if (request_free) begin
        read_request <= issue_any;
        if (issue_any) begin
          read_address <= issue_address;
          read_request_tag <= issue_tag;
        end
      end
      if (issue_first) begin
        phase <= PHASE_COUNT;
        base <= read_base;
      end
      if (issue_count) begin
        phase <= PHASE_DATA;
        next_word <= 7'd3;
      end
      if (issue_sample) begin
        next_word <= next_word + 7'd1;
      end
      if (free_packet) begin
        phase <= PHASE_IDLE;
        count_known <= 1'b0;
      end else if (read_valid && read_tag == 7'd1) begin
        count_known <= 1'b1;
        last_word <= {1'b0, read_data[22:17]} + 7'd2;
      end
    end
  end

  // Read mux register: sample words queue here with their sample pair number, counts in their own queue
  logic [31:0] word_data [4];
  logic [6:0]  word_pair [4];
  logic [1:0]  word_write;
  logic [1:0]  word_read;
  logic [2:0]  word_fill;
  logic        word_push;
  logic        word_pop;
  logic [7:0]  count_value [2];
  logic        count_write;
  logic        count_read;
  logic [1:0]  count_fill;
  logic        count_push;
  logic        count_pop;

  assign word_push = read_valid & (read_tag != 7'd1);
  assign count_push = read_valid & (read_tag == 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write <= '0;
      word_read <= '0;
      word_fill <= '0;
      count_write <= 1'b0;
      count_read <= 1'b0;
      count_fill <= '0;
      for (int i = 0; i < 4; i++) begin
        word_data[i] <= '0;
        word_pair[i] <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        count_value[i] <= '0;
      end
    end else begin
      if (word_push) begin
        word_data[word_write] <= read_data;
        word_pair[word_write] <= read_tag - 7'd2;
        word_write <= word_write + 2'd1;
      end
      if (word_pop) begin
        word_read <= word_read + 2'd1;
      end
      word_fill <= word_fill + {2'b00, word_push} - {2'b00, word_pop};
      if (count_push) begin
        count_value[count_write] <= read_data[23:16];
        count_write <= ~count_write;
      end
      if (count_pop) begin
        count_read <= ~count_read;
      end
      count_fill <= count_fill + {1'b0, count_push} - {1'b0, count_pop};
    end
  end

  // Unpack
  logic        unpack_active;
  logic        half;
  logic        head_valid;
  logic [31:0] head_data;
  logic [6:0]  head_pair;
  logic [7:0]  head_sample;
  logic        head_first;
  logic        count_valid;
  logic [7:0]  count_head;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic        out_need_count;
  logic [15:0] out_sample;
  logic        out_free;
  logic        load_first;
  logic        load_sample;
  logic        skip_sample;
  logic [1:0]  credits_back;

  assign head_valid = (word_fill != 3'd0);
  assign head_data = word_data[word_read];
  assign head_pair = word_pair[word_read];
  assign head_sample = {head_pair, half};
  assign head_first = (head_pair == 7'd0) & ~half;
  assign count_valid = (count_fill != 2'd0);
  assign count_head = count_value[count_read];

  assign fifo_valid = out_valid & (~out_need_count | count_valid);
  assign fifo_open = out_valid;
  assign fifo_data = {out_first, out_need_count ? (count_head == 8'd0) : out_last, out_sample};
  assign out_free = ~out_valid | (fifo_valid & fifo_ready);

  assign load_first = head_valid & head_first & out_free;
  assign skip_sample = head_valid & ~head_first & count_valid & (head_sample > count_head);
  assign load_sample = head_valid & ~head_first & count_valid & ~skip_sample & out_free;
  assign word_pop = (load_sample & half) | (skip_sample & half) | (skip_sample & ~half);
  assign count_pop = load_first & unpack_active;
  assign credits_back = skip_sample ? (half ? 2'd1 : 2'd2) : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_active <= 1'b0;
      half <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_need_count <= 1'b0;
      out_sample <= '0;
    end else begin
      if (out_free) begin
        out_valid <= load_first | load_sample;
      end
      if (load_first) begin
        unpack_active <= 1'b1;
        half <= 1'b1;
        out_first <= 1'b1;
        out_last <= 1'b0;
        out_need_count <= 1'b1;
        out_sample <= head_data[31:16];
      end
      if (load_sample) begin
        half <= ~half;
        out_first <= 1'b0;
        out_last <= (head_sample == count_head);
        out_need_count <= 1'b0;
        out_sample <= half ? head_data[15:0] : head_data[31:16];
      end
      if (skip_sample) begin
        half <= 1'b0;
      end
    end
  end

  // FIFO entries and words in flight; entries and words come back a cycle late, which only delays an issue
  logic [1:0] credits_back_late;
  logic       word_pop_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_binary_seen <= '0;
      credits_back_late <= '0;
      word_pop_late <= 1'b0;
      credits <= 6'd32;
      outstanding <= '0;
      counts_pending <= '0;
    end else begin
      pop_binary_seen <= pop_binary;
      credits_back_late <= credits_back;
      word_pop_late <= word_pop;
      credits <= credits + pops + {4'b0000, credits_back_late} - ((issue_first | issue_sample) ? 6'd2 : 6'd0);
      outstanding <= outstanding + {2'b00, issue_first | issue_sample} - {2'b00, word_pop_late};
      counts_pending <= counts_pending + {1'b0, issue_count} - {1'b0, count_pop};
    end
  end

  assign idle = (phase == PHASE_IDLE) & ~read_request & (outstanding == 3'd0) & ~out_valid;

endmodule
