// Acknowledgment judgment, tail pointer, store room and replay timer.
module lfs_ack_tracker (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 link_clear,
  input  logic                 link_active,
  input  logic [15:0]          replay_timeout,
  input  lfs_pkg::rx_control_t control_a,
  input  lfs_pkg::rx_control_t control_b,
  input  logic [15:0]          head,
  input  logic                 accept,
  input  logic [1:0]           tx_ok,
  input  logic                 replay_start,
  output logic [15:0]          tail,
  output logic                 outstanding,
  output logic                 room_next,
  output logic                 timeout_request,
  output logic [15:0]          ack_errors
);

  logic        offered_a;
  logic        offered_b;
  logic [15:0] ahead_a;        // ack_seq - tail
  logic [15:0] ahead_b;
  logic [15:0] short_a;        // head - 1 - ack_seq
  logic [15:0] short_b;
  logic        retire_a;
  logic        retire_b;
  logic        stale_a;
  logic        stale_b;
  logic        error_a;
  logic        error_b;
  logic [15:0] lead;           // ack_seq of rail A - ack_seq of rail B
  logic        take_a;
  logic        take_b;
  logic [15:0] next_tail_a;
  logic [15:0] next_tail_b;
  logic [11:0] unacknowledged;
  logic        full;
  logic        one_short;
  logic [15:0] idle_cycles;
  logic [15:0] idle_next;
  logic [15:0] timeout_limit;
  logic        timer_hold;

  // JUDGMENT
  // With 0 <= head - tail <= 2048, ack_seq is in [tail, head - 1] exactly when both ack_seq - tail and
  // head - 1 - ack_seq are below 2048. Both sums and the comparison of the two rails run in parallel.
  assign offered_a = link_active && control_a.usable && control_a.ack_valid;
  assign offered_b = link_active && control_b.usable && control_b.ack_valid;
  assign ahead_a = control_a.ack_seq - tail;
  assign ahead_b = control_b.ack_seq - tail;
  assign short_a = head + ~control_a.ack_seq;
  assign short_b = head + ~control_b.ack_seq;

  assign retire_a = offered_a && ahead_a < 16'd2048 && short_a < 16'd2048;
  assign retire_b = offered_b && ahead_b < 16'd2048 && short_b < 16'd2048;
  // Everything in the half of the sequence space behind tail is stale.
  assign stale_a = ahead_a[15];
  assign stale_b = ahead_b[15];
  assign error_a = offered_a && !retire_a && !stale_a;
  assign error_b = offered_b && !retire_b && !stale_b;

  // RETIRE MORE WINS
  assign lead = control_a.ack_seq - control_b.ack_seq;
  assign take_a = retire_a && (!retire_b || lead < 16'd2048);
  assign take_b = retire_b && !take_a;

  // TAIL
  lfs_increment u_next_tail_a (
    .value  (control_a.ack_seq),
    .result (next_tail_a)
  );

  lfs_increment u_next_tail_b (
    .value  (control_b.ack_seq),
    .result (next_tail_b)
  );

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      tail <= '0;
    end else if (take_a) begin
      tail <= next_tail_a;
    end else if (take_b) begin
      tail <= next_tail_b;
    end
  end

  // STORE ROOM
  // Ready was 0 in any cycle that began with 2,048 unacknowledged, so only two cases leave no room after the edge.
  assign unacknowledged = head[11:0] - tail[11:0];
  assign outstanding = head != tail;
  assign full = unacknowledged[11];
  assign one_short = unacknowledged == 12'd2047;
  assign room_next = retire_a || retire_b || !(full || (one_short && accept));

  // REPLAY TIMER
  // The timer restarts whenever tail moves, nothing is outstanding, no rail is enabled or a replay starts.
  // A timeout of 0 acts as 1.
  assign timer_hold = link_clear || !outstanding || take_a || take_b || tx_ok == 2'b00 || replay_start;
  assign idle_next = idle_cycles + 16'd1;
  assign timeout_limit = replay_timeout == 16'd0 ? 16'd1 : replay_timeout;

  always_ff @(posedge clk) begin
    if (reset || timer_hold) begin
      idle_cycles <= '0;
      timeout_request <= 1'b0;
    end else begin
      idle_cycles <= idle_next;
      timeout_request <= idle_next >= timeout_limit;
    end
  end

  // PROTOCOL ERRORS
  // Two erroneous acknowledgments in one cycle count once.
  lfs_counter u_errors (
    .clk      (clk),
    .reset    (reset),
    .event_in (error_a || error_b),
    .count    (ack_errors)
  );

  // ASSERTIONS
  assert_room: assert property (@(posedge clk) disable iff (reset)
    !(accept && full));

  assert_window: assert property (@(posedge clk) disable iff (reset)
    16'(head - tail) <= 16'd2048);

endmodule
