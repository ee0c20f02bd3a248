// Reset synchronizer
module wlp_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert and release on clock edges, since every register resets synchronously
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  // Bypass in shift mode so that the tester controls the reset
  assign rst_n = test_mode ? raw_rst_n : stage2;

endmodule
