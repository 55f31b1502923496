// Reset synchronizer turning an asynchronous active-low reset into a synchronous active-high one.
module hsu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // The input is sampled like data, so assertion also takes two edges. No ASAP7
  // scan flop has an asynchronous clear, and the interface allows two edges.
  always_ff @(posedge clk) begin
    stage1_q <= reset_n;
    stage2_q <= stage1_q;
  end

  assign rst = !stage2_q;

endmodule
