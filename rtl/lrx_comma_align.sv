// Comma alignment and lane lock. Every window is searched for K28.5 at the ten bit offsets, and the character at
// the current offset goes to the decoder. While hunting, the offset follows the latest comma and three commas at
// one offset with no code error between them give lock. Lock is lost on four errors (up one per error, down one
// per four clean characters) or on three successive commas at one other offset, which then becomes the offset.
module lrx_comma_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] window,
  input  logic        code_error,
  input  logic        disparity_error,
  output logic [9:0]  code,
  output logic        lane_sync
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;

  logic [9:0] candidate [10];
  logic [9:0] comma_hit;
  logic       comma_found;
  logic [3:0] comma_offset;

  logic [3:0] align_offset;
  logic       aligned_comma_found;
  logic [3:0] aligned_comma_offset;
  logic [3:0] aligned_offset;
  logic       decoded_comma_found;
  logic [3:0] decoded_comma_offset;
  logic [3:0] decoded_offset;

  logic       comma_at_offset;
  logic       comma_elsewhere;
  logic       stale;
  logic       char_error;
  logic [1:0] comma_count;
  logic [2:0] error_count;
  logic [1:0] clean_count;
  logic [1:0] slip_count;
  logic [3:0] slip_offset;
  logic       slip_repeat;
  logic       slip_loss;
  logic       error_loss;

  // Comma search, lowest offset first
  always_comb begin
    for (int offset = 0; offset < 10; offset++) begin
      candidate[offset] = window[19 - offset -: 10];
      comma_hit[offset] = (candidate[offset] == COMMA_NEGATIVE) | (candidate[offset] == COMMA_POSITIVE);
    end
  end

  always_comb begin
    comma_found = |comma_hit;
    comma_offset = 4'd0;
    for (int offset = 9; offset >= 0; offset--) begin
      if (comma_hit[offset]) begin
        comma_offset = 4'(offset);
      end
    end
  end

  // Aligned character and its tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
      aligned_comma_found <= 1'b0;
      aligned_comma_offset <= '0;
      aligned_offset <= '0;
    end else begin
      code <= (align_offset < 4'd10) ? candidate[align_offset] : candidate[0];
      aligned_comma_found <= comma_found;
      aligned_comma_offset <= comma_offset;
      aligned_offset <= align_offset;
    end
  end

  // Tags delayed to line up with the decoder output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_comma_found <= 1'b0;
      decoded_comma_offset <= '0;
      decoded_offset <= '0;
    end else begin
      decoded_comma_found <= aligned_comma_found;
      decoded_comma_offset <= aligned_comma_offset;
      decoded_offset <= aligned_offset;
    end
  end

  // Lock state
  assign comma_at_offset = decoded_comma_found & (decoded_comma_offset == align_offset);
  assign comma_elsewhere = decoded_comma_found & (decoded_comma_offset != align_offset);
  assign stale = (decoded_offset != align_offset);
  assign char_error = code_error | disparity_error;
  assign slip_repeat = (decoded_comma_offset == slip_offset) & (slip_count != 2'd0);
  assign slip_loss = lane_sync & comma_elsewhere & slip_repeat & (slip_count == 2'd2);
  assign error_loss = lane_sync & char_error & (error_count == 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sync <= 1'b0;
      align_offset <= '0;
      comma_count <= '0;
      error_count <= '0;
      clean_count <= '0;
      slip_count <= '0;
      slip_offset <= '0;
    end else if (!lane_sync) begin
      // Hunting: the two characters behind an offset change were cut at the old offset, so their code errors
      // are ignored and lock waits for a comma decoded at the new offset, which also sets the running disparity
      if (comma_at_offset && comma_count != 2'd2) begin
        comma_count <= comma_count + 2'd1;
      end else if (comma_at_offset && !stale) begin
        lane_sync <= 1'b1;
        comma_count <= '0;
      end else if (comma_elsewhere) begin
        align_offset <= decoded_comma_offset;
        comma_count <= 2'd1;
      end else if (code_error && !stale) begin
        comma_count <= '0;
      end
    end else if (slip_loss || error_loss) begin
      lane_sync <= 1'b0;
      error_count <= '0;
      clean_count <= '0;
      slip_count <= '0;
      if (slip_loss) begin
        align_offset <= slip_offset;
      end
    end else begin
      // Locked: error count
      if (char_error) begin
        error_count <= error_count + 3'd1;
        clean_count <= '0;
      end else if (error_count != 3'd0) begin
        clean_count <= clean_count + 2'd1;
        if (clean_count == 2'd3) begin
          error_count <= error_count - 3'd1;
        end
      end

      // Locked: commas at another offset
      if (comma_at_offset) begin
        slip_count <= '0;
      end else if (comma_elsewhere && slip_repeat) begin
        slip_count <= slip_count + 2'd1;
      end else if (comma_elsewhere) begin
        slip_offset <= decoded_comma_offset;
        slip_count <= 2'd1;
      end
    end
  end

endmodule
