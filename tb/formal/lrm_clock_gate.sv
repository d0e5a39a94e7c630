// Root clock gate as a plain wire, for the proof of the queue depth.
module lrm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
