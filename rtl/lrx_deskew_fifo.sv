// Per-lane deskew FIFO with a registered head entry and its decoded character flags. The storage runs on its
// own gated clock, which is open only in the cycles in which the lane writes, so the word gates below it see no
// clock while the lane is idle.
module lrx_deskew_fifo #(
  parameter int DEPTH = 32,
  parameter int NEARLY_FULL = DEPTH - 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        write,
  input  logic [13:0] write_data,
  input  logic        pop,
  input  logic        pop_next,
  output logic        head_valid,
  output logic [13:0] head_data,
  output logic        head_k,
  output logic        head_err,
  output logic        head_align,
  output logic        empty,
  output logic        nearly_full,
  output logic        overflow
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 2);
  localparam logic [POINTER_WIDTH-1:0] LAST_INDEX = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [LEVEL_WIDTH-1:0] FULL_LEVEL = LEVEL_WIDTH'(DEPTH);
  localparam logic [LEVEL_WIDTH-1:0] OVER_FULL_LEVEL = LEVEL_WIDTH'(DEPTH + 1);
  localparam logic [LEVEL_WIDTH-1:0] NEARLY_FULL_LEVEL = LEVEL_WIDTH'(NEARLY_FULL);
  localparam logic [7:0] ALIGN = 8'hFB;
  localparam int GROUPS = DEPTH / 8;

  logic [13:0]              storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [7:0]               read_row;
  logic [GROUPS-1:0]        read_group;
  logic [LEVEL_WIDTH-1:0]   level;
  logic                     head_loaded;
  logic                     storage_empty;
  logic                     full;
  logic                     store;
  logic                     head_present;
  logic                     pop_pending;
  logic                     head_load;
  logic [13:0]              read_data;
  logic                     read_err;
  logic                     storage_clk;

  // The level counts an entry until the cycle after it moves into the head, so the late head load never
  // reaches the counter. A pending pop frees its entry in this cycle, so full and nearly full read as if it
  // were done, the same as a pop in the cycle of the request.
  assign storage_empty = head_loaded ? (level == LEVEL_WIDTH'(1)) : (level == '0);
  assign full = ~pop_pending & (head_loaded ? (level == OVER_FULL_LEVEL) : (level == FULL_LEVEL));
  assign nearly_full = (head_loaded | pop_pending) ? (level > NEARLY_FULL_LEVEL + LEVEL_WIDTH'(head_loaded & pop_pending)) : (level >= NEARLY_FULL_LEVEL);
  assign store = write & ~full;
  assign head_load = ~storage_empty & (pop | pop_pending | ~head_present);
  assign head_valid = head_present & ~pop_pending;
  assign empty = storage_empty & ~head_valid;

  if (DEPTH % 8 != 0 || DEPTH < 16) begin : g_depth_check
    $error("deskew FIFO depth must be a multiple of 8 from 16");
  end

  // Storage clock
  // The gate stands above the word gates, so it sees its clock early, and write must therefore come straight
  // from a register. A write refused by full opens it for nothing, which costs power only.
  lrx_clock_gate u_coarse_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gclk(storage_clk)
  );

  // Storage; a write in a flush cycle lands beyond the cleared level and is never read
  always_ff @(posedge storage_clk) begin
    if (store) begin
      storage[write_pointer] <= write_data;
    end
  end

  // Read through one-hot group and row selects, so no pointer bit drives every entry
  always_comb begin
    read_data = '0;
    for (int r = 0; r < DEPTH; r++) begin
      read_data = read_data | (storage[r] & {14{read_group[r/8] & read_row[r%8]}});
    end
  end

  // Pointers and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_row <= 8'd1;
      read_group <= GROUPS'(1);
      level <= '0;
      head_loaded <= 1'b0;
    end else if (flush) begin
      write_pointer <= '0;
      read_row <= 8'd1;
      read_group <= GROUPS'(1);
      level <= '0;
      head_loaded <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
      end
      if (head_load) begin
        read_row <= {read_row[6:0], read_row[7]};
      end
      if (head_load && read_row[7]) begin
        read_group <= {read_group[GROUPS-2:0], read_group[GROUPS-1]};
      end
      head_loaded <= head_load;
      if (store && !head_loaded) begin
        level <= level + 1'b1;
      end else if (!store && head_loaded) begin
        level <= level - 1'b1;
      end
    end
  end

  // Head entry; a pop_next request removes the head in the following cycle and hides it until then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_present <= 1'b0;
      pop_pending <= 1'b0;
    end else if (flush) begin
      head_present <= 1'b0;
      pop_pending <= 1'b0;
    end else begin
      pop_pending <= pop_next;
      if (head_load) begin
        head_present <= 1'b1;
      end else if (pop || pop_pending) begin
        head_present <= 1'b0;
      end
    end
  end

  assign read_err = read_data[8] & (read_data[7:0] == 8'h00);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= read_data;
      head_err <= read_err;
      head_k <= read_data[8] & ~read_err;
      head_align <= read_data[8] & (read_data[7:0] == ALIGN);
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
