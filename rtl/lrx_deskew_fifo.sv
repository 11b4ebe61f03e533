// Per-lane deskew FIFO with a registered head entry
module lrx_deskew_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 14,
  parameter int NEARLY_FULL = DEPTH - 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             nearly_full,
  output logic             overflow
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_INDEX = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [LEVEL_WIDTH-1:0] FULL_LEVEL = LEVEL_WIDTH'(DEPTH);
  localparam logic [LEVEL_WIDTH-1:0] NEARLY_FULL_LEVEL = LEVEL_WIDTH'(NEARLY_FULL);

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [LEVEL_WIDTH-1:0]   level;
  logic                     storage_empty;
  logic                     full;
  logic                     accept;
  logic                     head_load;

  assign storage_empty = (level == '0);
  assign full = (level == FULL_LEVEL);
  assign accept = write & ~full & ~flush;
  assign head_load = ~storage_empty & (pop | ~head_valid);
  assign empty = storage_empty & ~head_valid;
  assign nearly_full = (level >= NEARLY_FULL_LEVEL);

  // Storage
  always_ff @(posedge clk) begin
    if (accept) begin
      storage[write_pointer] <= write_data;
    end
  end

  // Pointers and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (accept) begin
        write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
      end
      if (head_load) begin
        read_pointer <= (read_pointer == LAST_INDEX) ? '0 : read_pointer + 1'b1;
      end
      if (accept && !head_load) begin
        level <= level + 1'b1;
      end else if (!accept && head_load) begin
        level <= level - 1'b1;
      end
    end
  end

  // Head entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= storage[read_pointer];
    end
  end

  // Write into a full storage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= write & full & ~flush;
    end
  end

endmodule
