// Sixteen-bit incrementer with a balanced carry.
module lfs_increment (
  input  logic [15:0] value,
  output logic [15:0] result
);

  // Written out bit by bit so that synthesis cannot share one adder behind a late select, which would put the
  // carry chain after the select.
  for (genvar position = 0; position < 16; position++) begin : g_bit
    if (position == 0) begin : g_first
      assign result[position] = !value[position];
    end else begin : g_rest
      assign result[position] = value[position] ^ (&value[position-1:0]);
    end
  end

endmodule
