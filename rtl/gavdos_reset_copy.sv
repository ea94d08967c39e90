// Registered copy of the core reset that serves one region of the block.
module gavdos_reset_copy (
  input  logic clk,
  input  logic rst_n_in,   // output of the reset synchronizer
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic copy;

  always_ff @(posedge clk) begin
    copy <= rst_n_in;
  end

  // Test mode gives the pin control, as at the synchronizer itself.
  assign rst_n = test_mode ? rst_n_pin : copy;

endmodule
