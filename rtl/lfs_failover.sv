// Rail enables from the far end's reports, and the replay controller.
module lfs_failover (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  link_clear,
  input  lfs_pkg::link_state_t  link_state,
  input  lfs_pkg::rx_control_t  control_a,
  input  lfs_pkg::rx_control_t  control_b,
  input  logic                  timeout_request,
  input  logic [15:0]           head,
  input  logic [15:0]           tail,
  input  logic                  outstanding,
  input  logic                  write_valid,
  input  logic [2:0]            write_bank,
  output logic [1:0]            tx_ok,
  output logic [1:0]            tx_ok_next,
  output logic                  failover,         // registered at the edge where tx_ok falls
  output logic                  replay_start,
  output logic                  replaying,
  output logic                  replaying_next,
  output logic                  read_issue,
  output logic [15:0]           read_seq,
  output logic [15:0]           failovers,
  output logic [15:0]           replays
);

  logic        link_active;
  logic        reports_taken;
  logic        heard;
  logic [1:0]  reported_down;
  logic [1:0]  fell;
  logic        failover_next;
  logic        recovery;
  logic [15:0] pointer;       // next word to read unless tail has passed it
  logic [12:0] pointer_gap;   // pointer - tail, within 2,048 either way
  logic        behind;
  logic        remaining;
  logic        conflict;
  logic [15:0] tail_next;     // tail + 1
  logic [15:0] pointer_next;  // pointer + 1

  assign link_active = link_state == lfs_pkg::LINK_ACTIVE;
  assign reports_taken = link_state == lfs_pkg::LINK_WAIT || link_active;

  // RAIL ENABLES
  // Down wins, and up needs every usable word of the cycle to agree.
  assign heard = control_a.usable || control_b.usable;

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    assign reported_down[rail] = (control_a.usable && !control_a.rx_up[rail]) ||
                                 (control_b.usable && !control_b.rx_up[rail]);

    assign tx_ok_next[rail] = link_clear ? 1'b0 :
                              !reports_taken ? tx_ok[rail] :
                              reported_down[rail] ? 1'b0 :
                              heard ? 1'b1 :
                              tx_ok[rail];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_ok <= 2'b00;
    end else begin
      tx_ok <= tx_ok_next;
    end
  end

  // EVENTS
  // A failover replay starts from the registered event, one edge after tx_ok falls. A recovery replay starts at
  // the edge where tx_ok rises, so that ready stays 0 and no new word goes out ahead of it.
  // Rail A is active while it is enabled, so losing rail B beside it is a standby loss and replays nothing.
  assign fell = tx_ok & ~tx_ok_next;
  assign failover_next = link_active && ((fell[0] && tx_ok_next[1]) || (!tx_ok[0] && fell[1] && tx_ok_next[0]));
  assign recovery = link_active && tx_ok == 2'b00 && tx_ok_next != 2'b00;
  assign replay_start = failover || recovery || timeout_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      failover <= 1'b0;
    end else begin
      failover <= failover_next;
    end
  end

  // REPLAY POINTER
  // Words that tail has passed are skipped in the same cycle, so a steady stream of acknowledgments cannot
  // hold the replay back. Every term that follows the pointer is formed for both candidates and then selected.
  assign pointer_gap = pointer[12:0] - tail[12:0];
  assign behind = pointer_gap >= 13'h1000;
  assign read_seq = behind ? tail : pointer;
  assign remaining = behind ? outstanding : pointer != head;
  assign conflict = write_valid && (behind ? tail[2:0] == write_bank : pointer[2:0] == write_bank);
  assign read_issue = replaying && remaining && !conflict && tx_ok != 2'b00;
  assign replaying_next = !link_clear && (replay_start || (replaying && remaining));

  always_ff @(posedge clk) begin
    if (reset) begin
      replaying <= 1'b0;
    end else begin
      replaying <= replaying_next;
    end
  end

  lfs_increment u_tail_next (
    .value  (tail),
    .result (tail_next)
  );

  lfs_increment u_pointer_next (
    .value  (pointer),
    .result (pointer_next)
  );

  always_ff @(posedge clk) begin
    if (replay_start) begin
      pointer <= tail;
    end else if (read_issue) begin
      pointer <= behind ? tail_next : pointer_next;
    end else begin
      pointer <= read_seq;
    end
  end

  // COUNTERS
  lfs_counter u_failovers (
    .clk      (clk),
    .reset    (reset),
    .event_in (failover),
    .count    (failovers)
  );

  lfs_counter u_replays (
    .clk      (clk),
    .reset    (reset),
    .event_in (replay_start),
    .count    (replays)
  );

endmodule
