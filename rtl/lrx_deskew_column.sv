// Column assembly and the deskew output register. In x4 a popped slice is a column. In x2 and x1 a column is
// two or four successive pops; it starts at /SC/ or /PD/ or at a pop whose count follows the previous column's
// last pop, and other pops outside a column are dropped. A count gap inside a column leaves error characters in
// the missing places; an /A/, /SC/ or /PD/ or a larger gap closes the column early with error characters.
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

  logic        narrow;
  logic        single;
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
  assign narrow = running & slice_valid & (slice_width != 3'd4);
  assign single = (slice_width == 3'd1);

  always_comb begin
    unit_data[0] = slice_data[7:0];
    unit_data[1] = slice_data[15:8];
    unit_k = slice_k[1:0];
    unit_err = slice_err[1:0];
    if (active[2] && !active[0] && !active[1]) begin
      unit_data[0] = slice_data[23:16];
      unit_data[1] = slice_data[31:24];
      unit_k = slice_k[3:2];
      unit_err = slice_err[3:2];
    end else if (active == 4'b0010) begin
      unit_data[0] = slice_data[15:8];
      unit_k[0] = slice_k[1];
      unit_err[0] = slice_err[1];
    end else if (active == 4'b1000) begin
      unit_data[0] = slice_data[31:24];
      unit_k[0] = slice_k[3];
      unit_err[0] = slice_err[3];
    end
  end

  assign unit_control = unit_k[0] & ((unit_data[0] == START_CONTROL) | (unit_data[0] == PACKET_DELIMITER));
  assign last_phase = single ? 2'd3 : 2'd1;
  assign gap = slice_count - expected;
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
      if (slice_align) begin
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
    end else if (!running) begin
      phase <= 2'd0;
      framing <= 1'b0;
    end else if (narrow) begin
      expected <= slice_count + 5'd1;
      if (slice_align || dropped) begin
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
