// Test clock mux at the root of a clock domain.
module lfs_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? test_clk : functional_clk;

endmodule
