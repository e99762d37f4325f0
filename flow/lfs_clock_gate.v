// Clock gate as the kit's integrated clock gate, read by synthesis in place of the RTL model.
module lfs_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
