// Reset synchronizer: asserts at once, releases after two clock edges.
module lfs_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage_n;
  logic second_stage_n;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // Scan shift takes the reset straight from the pin, so the synchronizers need no chain.
  assign reset = test_mode ? ~async_reset_n : ~second_stage_n;

endmodule
