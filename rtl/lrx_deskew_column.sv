// Column assembly and the deskew output register. In x4 a popped slice is a column. In x2 and x1 a column is
// two or four successive pops; it starts at /SC/ or /PD/ or at a pop whose count follows the previous column's
// last pop, and other pops outside a column are dropped. A count gap inside a column leaves error characters in
// the missing places; an /A/, /SC/ or /PD/ or a larger gap closes the column early with error characters.
// The pops of x2 and x1 pass a unit register first, so narrow columns leave one cycle later than x4 columns.
module lrx_deskew_column (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic [3:0]  active,
  input  logic        slice_valid,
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
  output logic        drop
);

  localparam logic [7:0] START_CONTROL = 8'h1C;
  localparam logic [7:0] PACKET_DELIMITER = 8'h7C;

  logic [3:0]  lanes;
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
  logic [31:0] next_data;
  logic [3:0]  next_k;
  logic [3:0]  next_err;

  // Unit of one pop: lanes a and b in x2, the one lane in x1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes <= 4'b0000;
    end else begin
      lanes <= active;
    end
  end

  always_comb begin
    select_data[0] = slice_data[7:0];
    select_data[1] = slice_data[15:8];
    select_k = slice_k[1:0];
    select_err = slice_err[1:0];
    if (lanes[2] && !lanes[0] && !lanes[1]) begin
      select_data[0] = slice_data[23:16];
      select_data[1] = slice_data[31:24];
      select_k = slice_k[3:2];
      select_err = slice_err[3:2];
    end else if (lanes == 4'b0010) begin
      select_data[0] = slice_data[15:8];
      select_k[0] = slice_k[1];
      select_err[0] = slice_err[1];
    end else if (lanes == 4'b1000) begin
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
    end
  end

  always_ff @(posedge clk) begin
    if (start || place) begin
      buffer_data <= next_data;
      buffer_k <= next_k;
      buffer_err <= next_err;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_data <= '0;
      col_k <= 4'b0000;
      col_err <= 4'b0000;
      drop <= 1'b0;
    end else begin
      col_valid <= 1'b0;
      drop <= dropped;
      if (slice_valid && !slice_align && slice_width == 3'd4) begin
        col_valid <= 1'b1;
        for (int i = 0; i < 4; i++) begin
          col_data[31-8*i -: 8] <= slice_data[8*i +: 8];
          col_k[3-i] <= slice_k[i];
          col_err[3-i] <= slice_err[i];
        end
      end else if (close) begin
        col_valid <= 1'b1;
        col_data <= buffer_data;
        col_k <= buffer_k;
        col_err <= buffer_err;
      end else if (complete) begin
        col_valid <= 1'b1;
        col_data <= next_data;
        col_k <= next_k;
        col_err <= next_err;
      end
    end
  end

endmodule
