// Link start state machine that restarts both ends of the link together.
module lfs_link_start (
  input  logic                  clk,
  input  logic                  reset,
  input  lfs_pkg::config_t      cfg,
  input  logic                  config_valid,
  input  logic                  bitmap_clear_done,
  input  lfs_pkg::rx_control_t  control_a,
  input  lfs_pkg::rx_control_t  control_b,
  output lfs_pkg::link_state_t  link_state,
  output logic                  link_active,
  output logic                  link_clear,
  output logic                  peer_active,
  output logic                  init,
  output logic                  init_ack
);

  lfs_pkg::link_state_t next_state;
  logic [15:0] state_cycles;      // cycles since the state was entered
  logic [16:0] state_cycles_next;
  logic        quiet_passed;      // at least QUIET_TIME cycles in the state
  logic        guard_passed;      // more than GUARD_TIME cycles in the state
  logic        init_seen;
  logic        restart_seen;
  logic        init_ack_seen;
  logic        peer_active_seen;
  logic        quiet_done;

  // USABLE LINK START FIELDS
  assign init_seen = (control_a.usable & control_a.init) | (control_b.usable & control_b.init);
  assign restart_seen = (control_a.usable & control_a.init & ~control_a.init_ack)
                      | (control_b.usable & control_b.init & ~control_b.init_ack);
  assign init_ack_seen = (control_a.usable & control_a.init_ack) | (control_b.usable & control_b.init_ack);
  assign peer_active_seen = (control_a.usable & ~control_a.init) | (control_b.usable & ~control_b.init);

  // NEXT STATE
  // The first cycle in QUIET is excluded because bitmap_clear_done still shows the previous clear until the
  // receive side has seen link_clear.
  assign quiet_done = ~link_clear & quiet_passed & bitmap_clear_done & config_valid;

  always_comb begin
    next_state = link_state;
    case (link_state)
      lfs_pkg::LINK_QUIET: begin
        if (quiet_done) begin
          next_state = lfs_pkg::LINK_WAIT;
        end
      end
      lfs_pkg::LINK_WAIT: begin
        if (init_ack_seen) begin
          next_state = lfs_pkg::LINK_ACTIVE;
        end
      end
      // A word with init and init_ack comes from a far end in WAIT that has already heard this end, as a late
      // word on the slower rail does. Only init without init_ack shows a far end that has restarted.
      lfs_pkg::LINK_ACTIVE: begin
        if (restart_seen && guard_passed) begin
          next_state = lfs_pkg::LINK_QUIET;
        end
      end
      default: begin
        next_state = lfs_pkg::LINK_QUIET;
      end
    endcase
  end

  // STATE AND TIMER
  // Both time comparisons are registered, so that they stay off the next state logic. Each is made one cycle
  // ahead to keep the exact count.
  assign state_cycles_next = {1'b0, state_cycles} + 17'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_state <= lfs_pkg::LINK_QUIET;
      state_cycles <= '0;
      quiet_passed <= 1'b0;
      guard_passed <= 1'b0;
    end else begin
      link_state <= next_state;
      if (next_state != link_state) begin
        state_cycles <= '0;
        quiet_passed <= 1'b0;
        guard_passed <= 1'b0;
      end else begin
        if (!state_cycles_next[16]) begin
          state_cycles <= state_cycles_next[15:0];
        end
        quiet_passed <= state_cycles_next >= {1'b0, cfg.quiet_time};
        guard_passed <= state_cycles >= cfg.guard_time;
      end
    end
  end

  // OUTPUTS
  // link_clear is held during reset, so that it is also seen in the first cycle after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_active <= 1'b0;
      link_clear <= 1'b1;
      peer_active <= 1'b0;
      init <= 1'b1;
      init_ack <= 1'b0;
    end else begin
      link_active <= next_state == lfs_pkg::LINK_ACTIVE;
      link_clear <= (next_state == lfs_pkg::LINK_QUIET) && (link_state != lfs_pkg::LINK_QUIET);
      peer_active <= (next_state == lfs_pkg::LINK_ACTIVE)
                     && (peer_active || (link_state == lfs_pkg::LINK_ACTIVE && peer_active_seen));
      init <= next_state != lfs_pkg::LINK_ACTIVE;
      case (next_state)
        lfs_pkg::LINK_WAIT: init_ack <= (link_state == lfs_pkg::LINK_WAIT) && (init_ack || init_seen);
        lfs_pkg::LINK_ACTIVE: init_ack <= init_seen;
        default: init_ack <= 1'b0;
      endcase
    end
  end

endmodule
