// Both-edge capture of the lane pins and the 20-bit window for comma search
module lrx_lane_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  lane_d,
  output logic [19:0] window
);

  logic [4:0] rise_half;
  logic [4:0] fall_half;
  logic [9:0] pair;
  logic [9:0] pair_previous;

  // Pin registers
  always_ff @(posedge clk) begin
    rise_half <= lane_d;
  end

  always_ff @(negedge clk) begin
    fall_half <= lane_d;
  end

  // The rising-edge half was sampled before the falling-edge half of the same cycle, so it leads the pair.
  // Bits are kept in serial order with the earliest bit highest, which matches the usual abcdei fghj notation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
      pair_previous <= '0;
    end else begin
      pair <= {rise_half[0], rise_half[1], rise_half[2], rise_half[3], rise_half[4], fall_half[0], fall_half[1], fall_half[2], fall_half[3], fall_half[4]};
      pair_previous <= pair;
    end
  end

  assign window = {pair_previous, pair};

endmodule
