// Saturating 16-bit event counter.
module lfs_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        event_in,
  output logic [15:0] count
);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (event_in && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
