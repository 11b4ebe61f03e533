// Column pop of the trained lanes. When every active head is present and their counts agree, the heads are
// popped together in one cycle (an /A/ column is dropped). Any disagreement stops the pops for two cycles while
// registered stages pick the reference count (most agreeing lanes, then a clean head, then the lower count);
// then a head one behind or a stray error character is popped alone, a head one ahead is replaced by an error
// character, and anything else asks for a realignment. Between two clean lanes one count apart the lane ahead
// has lost a character, so the lower count is the reference.
module lrx_deskew_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic [3:0]  active,
  input  logic [2:0]  width,
  input  logic [3:0]  head_valid,
  input  logic [31:0] head_data,
  input  logic [3:0]  head_k,
  input  logic [3:0]  head_err,
  input  logic [3:0]  head_align,
  input  logic [19:0] head_count,
  output logic [3:0]  pop,
  output logic        slice_valid,
  output logic        slice_column,
  output logic        slice_align,
  output logic [2:0]  slice_width,
  output logic [31:0] slice_data,
  output logic [3:0]  slice_k,
  output logic [3:0]  slice_err,
  output logic [4:0]  slice_count,
  output logic [3:0]  lone_pop,
  output logic        realign_request
);

  typedef enum logic [1:0] {
    FAST,
    REFERENCE,
    ACT
  } step_t;

  step_t      step;
  logic [3:0] lanes;
  logic       mode_x4;
  logic       mode_low;
  logic       mode_high;
  logic       mode_none;
  logic [4:0] count [4];
  logic [4:0] count_plus [4];
  logic       all_valid;
  logic       all_equal;
  logic       all_align;
  logic       no_align;
  logic       fast_go;
  logic       slow_start;
  logic [4:0] lowest_count;

  logic [3:0] equal_reg [4];
  logic [3:0] behind_reg [4];
  logic [3:0] err_reg;
  logic [3:0] align_reg;
  logic [3:0] reference;
  logic [3:0] reference_reg;

  logic [3:0] in_column;
  logic [3:0] ahead;
  logic [3:0] lone;
  logic [3:0] bad;
  logic       column_all_align;
  logic       column_no_align;
  logic       act;
  logic       act_lone;
  logic       act_realign;
  logic       act_column;
  logic [4:0] reference_count;

  for (genvar i = 0; i < 4; i++) begin : g_count
    assign count[i] = head_count[5*i +: 5];
    assign count_plus[i] = count[i] + 5'd1;
  end

  // Lane set registered here; it changes only while the unit trains, two cycles or more before it runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes <= 4'b0000;
      mode_x4 <= 1'b0;
      mode_low <= 1'b0;
      mode_high <= 1'b0;
      mode_none <= 1'b1;
    end else begin
      lanes <= active;
      mode_x4 <= (active == 4'b1111);
      mode_low <= (active == 4'b0011);
      mode_high <= (active == 4'b1100);
      mode_none <= (active == 4'b0000);
    end
  end

  // Fast path
  assign all_valid = ((head_valid | ~lanes) == 4'b1111) & ~mode_none;
  assign all_align = ((head_align | ~lanes) == 4'b1111);
  assign no_align = ((head_align & lanes) == 4'b0000);

  always_comb begin
    all_equal = 1'b1;
    if (mode_x4) begin
      all_equal = (count[0] == count[1]) & (count[0] == count[2]) & (count[0] == count[3]);
    end
    if (mode_low) begin
      all_equal = (count[0] == count[1]);
    end
    if (mode_high) begin
      all_equal = (count[2] == count[3]);
    end
  end

  assign fast_go = running & (step == FAST) & all_valid & all_equal & (all_align | no_align);
  assign slow_start = running & (step == FAST) & all_valid & ~fast_go;

  always_comb begin
    if (lanes[0]) begin
      lowest_count = count[0];
    end else if (lanes[1]) begin
      lowest_count = count[1];
    end else if (lanes[2]) begin
      lowest_count = count[2];
    end else begin
      lowest_count = count[3];
    end
  end

  // Relations between the heads, registered every cycle
  always_ff @(posedge clk) begin
    err_reg <= head_err;
    align_reg <= head_align;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        equal_reg[i][j] <= (count[i] == count[j]);
        behind_reg[i][j] <= (count_plus[i] == count[j]);
      end
    end
  end

  // Reference lane: most agreeing lanes, then a clean head, then a lane one behind another
  always_comb begin
    logic [1:0] score [4];
    logic [3:0] key [4];
    logic       beaten;
    for (int i = 0; i < 4; i++) begin
      score[i] = '0;
      key[i][0] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j != i && lanes[j] && equal_reg[i][j]) begin
          score[i] = score[i] + 2'd1;
        end
        if (j != i && lanes[j] && behind_reg[i][j]) begin
          key[i][0] = 1'b1;
        end
      end
      key[i][3:2] = score[i];
      key[i][1] = ~err_reg[i];
    end
    for (int i = 0; i < 4; i++) begin
      beaten = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (lanes[j] && ((j < i && key[j] >= key[i]) || (j > i && key[j] > key[i]))) begin
          beaten = 1'b1;
        end
      end
      reference[i] = lanes[i] & ~beaten;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_reg <= 4'b0000;
    end else begin
      reference_reg <= reference;
    end
  end

  // Classification against the reference lane
  always_comb begin
    in_column = 4'b0000;
    ahead = 4'b0000;
    lone = 4'b0000;
    bad = 4'b0000;
    reference_count = '0;
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < 4; r++) begin
        if (reference_reg[r]) begin
          in_column[i] = lanes[i] & (r == i || equal_reg[i][r]);
          ahead[i] = lanes[i] & ~in_column[i] & behind_reg[r][i];
          lone[i] = lanes[i] & ~in_column[i] & ~ahead[i] & (behind_reg[i][r] | err_reg[i]);
          bad[i] = lanes[i] & ~in_column[i] & ~ahead[i] & ~lone[i];
        end
      end
      if (reference_reg[i]) begin
        reference_count = count[i];
      end
    end
  end

  assign column_all_align = ((align_reg | ~in_column) == 4'b1111);
  assign column_no_align = ((align_reg & in_column) == 4'b0000);
  assign act = running & (step == ACT);
  assign act_lone = act & (lone != 4'b0000);
  assign act_realign = act & ~act_lone & ((bad != 4'b0000) | ~(column_all_align | column_no_align) | ((ahead != 4'b0000) & column_all_align));
  assign act_column = act & ~act_lone & ~act_realign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= FAST;
    end else if (!running) begin
      step <= FAST;
    end else begin
      case (step)
        FAST: step <= slow_start ? REFERENCE : FAST;
        REFERENCE: step <= ACT;
        default: step <= FAST;
      endcase
    end
  end

  // Pops
  always_comb begin
    pop = 4'b0000;
    if (fast_go) begin
      pop = lanes;
    end else if (act_lone) begin
      pop = lone;
    end else if (act_column) begin
      pop = in_column;
    end
  end

  // Slice register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_column <= 1'b0;
      slice_align <= 1'b0;
      slice_width <= 3'd0;
      slice_data <= '0;
      slice_k <= 4'b0000;
      slice_err <= 4'b0000;
      slice_count <= '0;
      lone_pop <= 4'b0000;
      realign_request <= 1'b0;
    end else begin
      slice_valid <= fast_go | act_column;
      slice_column <= ((fast_go & ~all_align) | (act_column & ~column_all_align)) & (width == 3'd4);
      slice_align <= act_column ? column_all_align : all_align;
      slice_width <= width;
      slice_count <= act_column ? reference_count : lowest_count;
      for (int i = 0; i < 4; i++) begin
        slice_data[8*i +: 8] <= (act_column && ahead[i]) ? 8'h00 : head_data[8*i +: 8];
        slice_k[i] <= head_k[i] & ~(act_column & ahead[i]);
        slice_err[i] <= head_err[i] | (act_column & ahead[i]);
      end
      lone_pop <= act_lone ? lone : 4'b0000;
      realign_request <= act_realign;
    end
  end

endmodule
