// Cumulative acknowledgment generator for the transmit control words.
module lfs_ack_gen (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_active,
  input  logic        link_clear,
  input  logic [15:0] cum,
  input  logic [15:0] ack_interval,   // 0 acts as 1
  output logic        ack_valid,
  output logic [15:0] ack_seq
);

  logic [15:0] last_sent;
  logic [15:0] elapsed;    // cycles since the last acknowledgment
  logic [15:0] elapsed_limit;
  logic        send;

  assign elapsed_limit = (ack_interval == 16'd0) ? 16'd0 : ack_interval - 16'd1;
  assign send = link_active & (cum != last_sent || elapsed >= elapsed_limit);

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      ack_valid <= 1'b0;
      ack_seq <= 16'hFFFF;
      last_sent <= 16'hFFFF;
      elapsed <= 16'd0;
    end else if (send) begin
      ack_valid <= 1'b1;
      ack_seq <= cum;
      last_sent <= cum;
      elapsed <= 16'd0;
    end else begin
      ack_valid <= 1'b0;
      if (elapsed != 16'hFFFF) begin
        elapsed <= elapsed + 16'd1;
      end
    end
  end

endmodule
