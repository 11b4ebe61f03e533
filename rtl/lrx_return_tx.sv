// Return-lane transmitter in the ref_clk domain. Once per character (every second ref_clk cycle) it picks
// the next character: the clock compensation block every 4096 characters, /A/ when its pseudo-random
// spacing runs out, a width status symbol when the trained width changed, a queued answer, or /K/ and /R/
// at random. It then encodes the character and sends it as two 5-bit halves, bit a first on ret_d[0].
// Symbols start only where they end before the next /A/ or compensation block is due; a waiting symbol
// instead takes /A/ up to three characters early, and the compensation block delays an /A/ by up to 8.
module lrx_return_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        answer_valid,
  input  logic [11:0] answer,         // {type[1:0], ackid[4:0], param[4:0]}
  output logic        answer_pop,
  input  logic [6:0]  width_status,   // {lane_active[3:0], link_width[2:0]}
  output logic [4:0]  ret_d
);

  localparam logic [7:0] CODE_K = 8'hBC;    // K28.5
  localparam logic [7:0] CODE_R = 8'hFD;    // K29.7
  localparam logic [7:0] CODE_A = 8'hFB;    // K27.7
  localparam logic [7:0] CODE_SC = 8'h1C;   // K28.0

  localparam logic [2:0] STYPE1_NOP = 3'd7;
  localparam logic [2:0] STYPE0_WIDTH = 3'd7;
  localparam logic [2:0] STYPE0_LINK_RESPONSE = 3'd6;

  // K28.5 at negative disparity, bit a first
  localparam logic [9:0] RESET_CODE = 10'b0101111100;

  logic        phase;
  logic        advance;

  logic [15:0] lfsr;
  logic [11:0] compensation_count;
  logic [4:0]  align_count;
  logic [1:0]  idle_run;
  logic [2:0]  remaining;
  logic [23:0] symbol;
  logic [6:0]  width_sent;

  logic        width_pending;
  logic        compensation_due;
  logic        align_due;
  logic        align_early;
  logic        send_align;
  logic        symbol_fits;
  logic        start_width;
  logic        start_answer;
  logic [2:0]  answer_stype0;
  logic [18:0] answer_fields;
  logic [18:0] width_fields;
  logic [23:0] answer_symbol;
  logic [23:0] width_symbol;

  logic [7:0]  next_data;
  logic        next_k;
  logic [7:0]  char_data;
  logic        char_k;
  logic [9:0]  encoded;
  logic        disparity;
  logic        disparity_next;
  logic [9:0]  code;

  // CRC-5, x^5+x^4+x^2+1, preset all ones, MSB first
  function automatic logic [23:0] with_crc5(input logic [18:0] fields);
    logic [4:0] crc;
    logic       feedback;
    crc = 5'b11111;
    for (int index = 18; index >= 0; index--) begin
      feedback = crc[4] ^ fields[index];
      crc = {crc[3:0], 1'b0} ^ (feedback ? 5'b10101 : 5'b00000);
    end
    return {fields, crc};
  endfunction

  // Character timing
  assign advance = phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Symbol formatting
  always_comb begin
    case (answer[11:10])
      2'd0: answer_stype0 = 3'd0;
      2'd1: answer_stype0 = 3'd1;
      2'd2: answer_stype0 = 3'd2;
      default: answer_stype0 = STYPE0_LINK_RESPONSE;
    endcase
  end

  assign answer_fields = {answer_stype0, answer[9:5], answer[4:0], STYPE1_NOP, 3'd0};
  assign width_fields = {STYPE0_WIDTH, width_status[6:3], 1'b0, 2'd0, width_status[2:0], STYPE1_NOP, 3'd0};
  assign answer_symbol = with_crc5(answer_fields);
  assign width_symbol = with_crc5(width_fields);

  // Scheduling
  assign width_pending = width_status != width_sent;
  assign compensation_due = compensation_count == 12'd0;
  assign align_due = align_count == 5'd0;
  assign align_early = align_count < 5'd4 && (width_pending || answer_valid);
  assign send_align = remaining == 3'd0 && !compensation_due && (align_due || align_early);
  assign symbol_fits = align_count >= 5'd4 && compensation_count <= 12'd4092;
  assign start_width = remaining == 3'd0 && !compensation_due && symbol_fits && width_pending;
  assign start_answer = remaining == 3'd0 && !compensation_due && symbol_fits && !width_pending && answer_valid;
  assign answer_pop = advance && start_answer;

  always_comb begin
    next_k = 1'b0;
    next_data = CODE_K;
    if (remaining >= 3'd5) begin
      next_k = 1'b1;
      next_data = CODE_R;
    end else if (remaining == 3'd4) begin
      next_k = 1'b1;
      next_data = CODE_SC;
    end else if (remaining == 3'd3) begin
      next_data = symbol[23:16];
    end else if (remaining == 3'd2) begin
      next_data = symbol[15:8];
    end else if (remaining == 3'd1) begin
      next_data = symbol[7:0];
    end else if (compensation_due) begin
      next_k = 1'b1;
      next_data = CODE_K;
    end else if (send_align) begin
      next_k = 1'b1;
      next_data = CODE_A;
    end else if (start_width || start_answer) begin
      next_k = 1'b1;
      next_data = CODE_SC;
    end else begin
      // A random /K/ after /K/ /R/ /R/ keeps the compensation pattern unique to the compensation block
      next_k = 1'b1;
      next_data = (idle_run == 2'd3 || lfsr[0]) ? CODE_K : CODE_R;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
      compensation_count <= '0;
      align_count <= 5'd15;
      idle_run <= '0;
      remaining <= '0;
      symbol <= '0;
      width_sent <= '0;
    end else if (advance) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
      compensation_count <= compensation_count + 12'd1;

      // Spacing 19 to 23, so 16 to 23 when early and at most 31 behind a compensation block
      if (send_align) begin
        align_count <= 5'd18 + {3'd0, lfsr[5:4]} + {4'd0, lfsr[6]};
      end else if (!align_due) begin
        align_count <= align_count - 5'd1;
      end

      if (next_k && next_data == CODE_K) begin
        idle_run <= 2'd1;
      end else if (next_k && next_data == CODE_R && idle_run != 2'd0) begin
        idle_run <= idle_run + 2'd1;
      end else begin
        idle_run <= 2'd0;
      end

      if (remaining != 3'd0) begin
        remaining <= remaining - 3'd1;
      end else if (compensation_due) begin
        remaining <= 3'd7;
        symbol <= width_symbol;
        width_sent <= width_status;
      end else if (start_width) begin
        remaining <= 3'd3;
        symbol <= width_symbol;
        width_sent <= width_status;
      end else if (start_answer) begin
        remaining <= 3'd3;
        symbol <= answer_symbol;
      end
    end
  end

  // Character register and encoder
  lrx_encode_8b10b u_encode (
    .data(char_data),
    .k(char_k),
    .disparity_in(disparity),
    .code(encoded),
    .disparity_out(disparity_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      char_data <= CODE_K;
      char_k <= 1'b1;
      code <= RESET_CODE;
      disparity <= 1'b1;
      ret_d <= '0;
    end else begin
      if (advance) begin
        char_data <= next_data;
        char_k <= next_k;
        code <= encoded;
        disparity <= disparity_next;
        ret_d <= code[9:5];
      end else begin
        ret_d <= code[4:0];
      end
    end
  end

endmodule
