// Heartbeat pulse, sent on both rails in every link state.
module lfs_beat_gen (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] beat_period,
  output logic        beat
);

  logic [15:0] phase;  // cycles since the last beat, from 1
  logic        period_done;

  // A period of 0 acts as 1, so a beat is sent every cycle.
  assign period_done = phase >= beat_period;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 16'd1;
      beat <= 1'b0;
    end else begin
      phase <= period_done ? 16'd1 : phase + 16'd1;
      beat <= period_done;
    end
  end

endmodule
