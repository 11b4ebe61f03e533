// Column assembly and the deskew output register. In x4 a popped slice is a column. In x2 and x1 a column is
// two or four successive pops; it starts at /SC/ or /PD/ or at a pop whose count follows the previous column's
// last pop, and other pops outside a column are dropped. A count gap inside a column leaves error characters in
// the missing places; an /A/, /SC/ or /PD/ or a larger gap closes the column early with error characters.
// A column that closes early holding only error characters is dropped and counted instead, so that an error
// character in idle right after a packet never tears the next column.
// The pops of x2 and x1 pass a unit register and a column register, so narrow columns leave two cycles later
// than x4 columns.
module lrx_deskew_column (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic [3:0]  active,
  input  logic        slice_valid,
  input  logic        slice_column,
  input  logic        slice_align,
  input  logic [2:0]  slice_width,
  input  logic [31:0] slice_data,
  input  logic [3:0]  slice_k,
  input  logic [3:0]  slice_err,
  input  logic [4:0]  slice_count,
  output logic        col_valid,
  output logic [31:0] col_data,
  output logic [3:0]  col_k,
  output logic [3:0]  col_err,
  output logic [2:0]  drop
);

  localparam logic [7:0] START_CONTROL = 8'h1C;
  localparam logic [7:0] PACKET_DELIMITER = 8'h7C;

  logic        use_upper;
  logic        use_lane1;
  logic        use_lane3;
  logic [7:0]  select_data [2];
  logic [1:0]  select_k;
  logic [1:0]  select_err;

  logic        narrow;
  logic        single;
  logic        unit_running;
  logic        unit_align;
  logic [4:0]  unit_count;
  logic [4:0]  expected_next;
  logic [7:0]  unit_data [2];
  logic [1:0]  unit_k;
  logic [1:0]  unit_err;
  logic        unit_control;
  logic [1:0]  last_phase;
  logic [4:0]  gap;
  logic [2:0]  position;
  logic        fits;

  logic [1:0]  phase;
  logic        framing;
  logic [4:0]  expected;
  logic [31:0] buffer_data;
  logic [3:0]  buffer_k;
  logic [3:0]  buffer_err;

  logic        close;
  logic        start;
  logic        place;
  logic [1:0]  place_phase;
  logic        complete;
  logic        dropped;
  logic [1:0]  held;
  logic        error_only;
  logic        discard;
  logic [31:0] next_data;
  logic [3:0]  next_k;
  logic [3:0]  next_err;
  logic [15:0] last_data;
  logic [1:0]  last_k;
  logic [1:0]  last_err;
  logic        narrow_emit;
  logic [31:0] narrow_data;
  logic [3:0]  narrow_k;
  logic [3:0]  narrow_err;

  // Unit of one pop: lanes a and b in x2, the one lane in x1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_upper <= 1'b0;
      use_lane1 <= 1'b0;
      use_lane3 <= 1'b0;
    end else begin
      use_upper <= active[2] & ~active[0] & ~active[1];
      use_lane1 <= (active == 4'b0010);
      use_lane3 <= (active == 4'b1000);
    end
  end

  always_comb begin
    select_data[0] = slice_data[7:0];
    select_data[1] = slice_data[15:8];
    select_k = slice_k[1:0];
    select_err = slice_err[1:0];
    if (use_upper) begin
      select_data[0] = slice_data[23:16];
      select_data[1] = slice_data[31:24];
      select_k = slice_k[3:2];
      select_err = slice_err[3:2];
    end else if (use_lane1) begin
      select_data[0] = slice_data[15:8];
      select_k[0] = slice_k[1];
      select_err[0] = slice_err[1];
    end else if (use_lane3) begin
      select_data[0] = slice_data[31:24];
      select_k[0] = slice_k[3];
      select_err[0] = slice_err[3];
    end
  end

  // Unit register; the count gap is taken against the unit that the column steps take in the same cycle
  assign expected_next = narrow ? unit_count + 5'd1 : expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow <= 1'b0;
      single <= 1'b0;
      unit_running <= 1'b0;
      unit_align <= 1'b0;
      unit_count <= '0;
      gap <= '0;
      unit_data[0] <= '0;
      unit_data[1] <= '0;
      unit_k <= 2'b00;
      unit_err <= 2'b00;
      unit_control <= 1'b0;
    end else begin
      narrow <= running & slice_valid & (slice_width != 3'd4);
      single <= (slice_width == 3'd1);
      unit_running <= running;
      unit_align <= slice_align;
      unit_count <= slice_count;
      gap <= slice_count - expected_next;
      unit_data <= select_data;
      unit_k <= select_k;
      unit_err <= select_err;
      unit_control <= select_k[0] & ((select_data[0] == START_CONTROL) | (select_data[0] == PACKET_DELIMITER));
    end
  end

  assign last_phase = single ? 2'd3 : 2'd1;
  assign position = {1'b0, phase} + gap[2:0];
  assign fits = framing & (gap[4:2] == 3'b000) & (position <= {1'b0, last_phase});

  // Column steps
  always_comb begin
    close = 1'b0;
    start = 1'b0;
    place = 1'b0;
    place_phase = phase;
    dropped = 1'b0;
    if (narrow) begin
      if (unit_align) begin
        close = (phase != 2'd0);
      end else if (phase == 2'd0) begin
        start = unit_control | (framing & (gap == 5'd0));
        dropped = ~start;
      end else if (unit_control) begin
        close = 1'b1;
        start = 1'b1;
      end else if (fits) begin
        place = 1'b1;
        place_phase = position[1:0];
      end else begin
        close = 1'b1;
        dropped = 1'b1;
      end
    end
    if (start) begin
      place_phase = 2'd0;
    end
    complete = place & (place_phase == last_phase);
  end

  // Early close of a column without a good character
  assign error_only = (buffer_err == 4'b1111);
  assign discard = close & error_only;

  // Buffer with the unit placed; free places hold error characters
  always_comb begin
    next_data = buffer_data;
    next_k = buffer_k;
    next_err = buffer_err;
    if (start) begin
      next_data = '0;
      next_k = 4'b0000;
      next_err = 4'b1111;
    end
    for (int b = 0; b < 4; b++) begin
      if (single && place_phase == b[1:0]) begin
        next_data[31-8*b -: 8] = unit_data[0];
        next_k[3-b] = unit_k[0];
        next_err[3-b] = unit_err[0];
      end
      if (!single && {place_phase[0], 1'b0} == b[1:0]) begin
        next_data[31-8*b -: 8] = unit_data[0];
        next_k[3-b] = unit_k[0];
        next_err[3-b] = unit_err[0];
      end
      if (!single && {place_phase[0], 1'b1} == b[1:0]) begin
        next_data[31-8*b -: 8] = unit_data[1];
        next_k[3-b] = unit_k[1];
        next_err[3-b] = unit_err[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      framing <= 1'b0;
      expected <= '0;
      held <= 2'd0;
    end else if (!unit_running) begin
      phase <= 2'd0;
      framing <= 1'b0;
    end else if (narrow) begin
      expected <= expected_next;
      if (unit_align || dropped) begin
        phase <= 2'd0;
        framing <= 1'b0;
      end else if (start || place) begin
        phase <= complete ? 2'd0 : place_phase + 2'd1;
        framing <= 1'b1;
      end
      if (start) begin
        held <= 2'd1;
      end else if (place) begin
        held <= held + 2'd1;
      end
    end
  end

  // A completing unit always lands in the last places, so the output needs no placement decode
  always_comb begin
    last_data = {single ? buffer_data[15:8] : unit_data[0], single ? unit_data[0] : unit_data[1]};
    last_k = {single ? buffer_k[1] : unit_k[0], single ? unit_k[0] : unit_k[1]};
    last_err = {single ? buffer_err[1] : unit_err[0], single ? unit_err[0] : unit_err[1]};
  end

  always_ff @(posedge clk) begin
    if (start || place) begin
      buffer_data <= next_data;
      buffer_k <= next_k;
      buffer_err <= next_err;
    end
  end

  // Narrow column register, loaded every cycle so that no late enable fans out; read only with narrow_emit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_emit <= 1'b0;
    end else begin
      narrow_emit <= (close & ~error_only) | complete;
    end
  end

  always_ff @(posedge clk) begin
    narrow_data <= {buffer_data[31:16], complete ? last_data : buffer_data[15:0]};
    narrow_k <= {buffer_k[3:2], complete ? last_k : buffer_k[1:0]};
    narrow_err <= {buffer_err[3:2], complete ? last_err : buffer_err[1:0]};
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_data <= '0;
      col_k <= 4'b0000;
      col_err <= 4'b0000;
      drop <= 3'd0;
    end else begin
      col_valid <= 1'b0;
      drop <= 3'(dropped) + (discard ? 3'(held) : 3'd0);
      if (slice_column) begin
        col_valid <= 1'b1;
        for (int i = 0; i < 4; i++) begin
          col_data[31-8*i -: 8] <= slice_data[8*i +: 8];
          col_k[3-i] <= slice_k[i];
          col_err[3-i] <= slice_err[i];
        end
      end else if (narrow_emit) begin
        col_valid <= 1'b1;
        col_data <= narrow_data;
        col_k <= narrow_k;
        col_err <= narrow_err;
      end
    end
  end

endmodule
