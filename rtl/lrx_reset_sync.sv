// Reset synchronizer: asynchronous assertion, release on the second clock edge
module lrx_reset_sync (
  input  logic clk,
  input  logic rst_req_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge rst_req_n) begin
    if (!rst_req_n) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last <= stage_first;
    end
  end

  // In test mode the request is the rst_n pad itself, so no scanned flop can reset a domain during shift.
  // The select is a kit mux cell, so that synthesis can't fold it into the pad's logic and the crossing
  // check still finds the release flop behind each domain reset.
  sg13g2_mux2_1 u_select (
    .A0(stage_last),
    .A1(rst_req_n),
    .S(test_mode),
    .X(rst_n)
  );

endmodule
