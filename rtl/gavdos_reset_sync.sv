// Reset synchronizer that asserts and releases at a clock edge.

module gavdos_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // The stages carry no reset of their own, so the pin reaches the domain
  // only through them and assertion is synchronous as well as release.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // SCAN BYPASS
  assign rst_n = test_mode ? rst_n_pin : stage2;

endmodule
