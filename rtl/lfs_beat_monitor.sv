// Heartbeat window monitor of one receive rail.
module lfs_beat_monitor (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] window_min,
  input  logic [15:0] window_max,
  input  logic [3:0]  requalify,
  input  logic        beat,        // beat of a control word whose CRC passed
  output logic        up
);

  logic [16:0] distance;   // cycles since the reference cycle
  logic [1:0]  misses;
  logic [3:0]  good_beats;
  logic [3:0]  good_needed;
  logic        late;
  logic        early;
  logic        good;
  logic        miss;
  logic        reference;

  // WINDOW RULES
  // A late cycle is a miss and a new reference whether or not it carries a beat.
  assign late = distance > {1'b0, window_max};
  assign early = distance < {1'b0, window_min};
  assign reference = late | beat;
  assign miss = late | (beat & early);
  assign good = beat & ~late & ~early;
  assign good_needed = (requalify == 4'd0) ? 4'd1 : requalify;

  // DISTANCE
  // The last reset cycle acts as the first reference.
  always_ff @(posedge clk) begin
    if (reset) begin
      distance <= 17'd1;
    end else if (reference) begin
      distance <= 17'd1;
    end else begin
      distance <= distance + 17'd1;
    end
  end

  // RAIL STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      up <= 1'b0;
      misses <= 2'd0;
      good_beats <= 4'd0;
    end else if (up) begin
      if (miss && misses == 2'd2) begin
        up <= 1'b0;
        misses <= 2'd0;
      end else if (miss) begin
        misses <= misses + 2'd1;
      end else if (good) begin
        misses <= 2'd0;
      end
    end else begin
      if (miss) begin
        good_beats <= 4'd0;
      end else if (good && {1'b0, good_beats} + 5'd1 >= {1'b0, good_needed}) begin
        up <= 1'b1;
        good_beats <= 4'd0;
      end else if (good) begin
        good_beats <= good_beats + 4'd1;
      end
    end
  end

endmodule
