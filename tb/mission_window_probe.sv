// Prints when the workload run's mission stream starts and ends, beside the unchanged bench.
`timescale 1ns/1ps

// Sign-off's flattened netlist renames the enable register, so its run passes the name. The RTL's is the default.
`ifndef MISSION_ENABLE
  `define MISSION_ENABLE gavdos_lin_tb.dut.u_ring_core.interp_en
`endif

module mission_window_probe;

  // INTERPOLATOR ENABLE
  // Sign-off's flops load once at power-on, so a rise only counts after the core reset has been released.
  initial begin
    wait (gavdos_lin_tb.rst_n === 1'b0);
    wait (gavdos_lin_tb.rst_n === 1'b1);
    @(posedge `MISSION_ENABLE);
    $display("MISSION from_ns %.3f", $realtime);
  end

  // END OF THE SUSTAINED STREAM
  initial begin
    @(posedge gavdos_lin_tb.measuring);
    @(negedge gavdos_lin_tb.measuring);
    $display("MISSION to_ns %.3f", $realtime);
  end

  final $display("MISSION end_ns %.3f", $realtime);

endmodule
