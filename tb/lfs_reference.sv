module lfs_reference
  import lfs_bench_pkg::*;
#(
  parameter bit FALLING_EDGE = 1'b1,
  parameter int BUFFER_DEPTH = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  timing_t      timing,
  input  logic         configured,
  input  logic         ack_hold,
  input  rail_word_t   rail_a_rx,
  input  rail_word_t   rail_b_rx,
  output rail_word_t   rail_a_tx,
  output rail_word_t   rail_b_tx,
  input  logic         tun_tx_valid,
  input  logic [255:0] tun_tx_data,
  output logic         tun_tx_ready,
  output logic         tun_rx_valid,
  output logic [15:0]  tun_rx_seq,
  output logic [255:0] tun_rx_data,
  output logic         tun_rx_active,
  output status_t      status
);

  typedef struct packed {
    logic [15:0]  seq;
    logic [255:0] data;
  } frame_t;

  // LINK START
  logic [1:0] state = QUIET;
  int state_age = 0;
  bit got_init = 1'b0;
  bit far_active = 1'b0;

  // MONITORS AND TRANSMIT ENABLES
  monitor_t monitor [2];
  bit link_ok [2] = '{1'b0, 1'b0};

  // TRANSMIT
  logic [15:0] head_seq = '0;
  logic [15:0] tail_seq = '0;
  logic [255:0] store [STORE_WORDS];
  bit replay = 1'b0;
  logic [15:0] replay_seq = '0;
  int stall_time = 0;
  int beat_count = 0;

  // RECEIVE
  frame_t buffer_a [$];
  frame_t buffer_b [$];
  logic [15:0] cum_seq = 16'hFFFF;
  logic [15:0] hi_seq = 16'hFFFF;
  bit seen [65536];
  logic [15:0] last_ack = 16'hFFFF;
  int ack_age = 0;

  // COUNTERS
  logic [15:0] frame_errors [2] = '{16'd0, 16'd0};
  logic [15:0] control_errors [2] = '{16'd0, 16'd0};
  logic [15:0] buffer_drops [2] = '{16'd0, 16'd0};
  logic [15:0] ack_errors = '0;
  logic [15:0] window_drops = '0;
  logic [15:0] failovers = '0;
  logic [15:0] replays = '0;

  // EVENTS READ BY THE TESTS
  int restarts = 0;               // ACTIVE left on a received restart request
  int late_wait_words = 0;        // init with init_ack after GUARD_TIME, answered without a restart
  int late_duplicates = 0;        // duplicates more than a window behind cum + 1

  initial begin
    monitor_reset(monitor[0]);
    monitor_reset(monitor[1]);
    for (int i = 0; i < 65536; i++) begin
      seen[i] = 1'b0;
    end
    for (int i = 0; i < STORE_WORDS; i++) begin
      store[i] = '0;
    end
    rail_a_tx = '0;
    rail_b_tx = '0;
    tun_tx_ready = 1'b0;
    tun_rx_valid = 1'b0;
    tun_rx_seq = '0;
    tun_rx_data = '0;
    tun_rx_active = 1'b0;
    status = '0;
  end

  function automatic logic [15:0] saturate(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // CLEARED ON ENTRY TO QUIET
  task automatic enter_quiet();
    state = QUIET;
    state_age = 0;
    got_init = 1'b0;
    far_active = 1'b0;
    link_ok[0] = 1'b0;
    link_ok[1] = 1'b0;
    head_seq = '0;
    tail_seq = '0;
    replay = 1'b0;
    replay_seq = '0;
    stall_time = 0;
    buffer_a.delete();
    buffer_b.delete();
    for (int i = 0; i < 65536; i++) begin
      seen[i] = 1'b0;
    end
    cum_seq = 16'hFFFF;
    hi_seq = 16'hFFFF;
    last_ack = 16'hFFFF;
    ack_age = 0;
  endtask

  task automatic reset_all();
    enter_quiet();
    monitor_reset(monitor[0]);
    monitor_reset(monitor[1]);
    beat_count = 0;
    for (int r = 0; r < 2; r++) begin
      frame_errors[r] = '0;
      control_errors[r] = '0;
      buffer_drops[r] = '0;
    end
    ack_errors = '0;
    window_drops = '0;
    failovers = '0;
    replays = '0;
  endtask

  task automatic start_replay();
    replay = 1'b1;
    replay_seq = tail_seq;
    stall_time = 0;
    replays = saturate(replays);
  endtask

  function automatic bit is_fill(input logic [15:0] seq);
    return (seq - cum_seq - 16'd1) < (hi_seq - cum_seq);
  endfunction

  task automatic deliver(input frame_t frame);
    seen[frame.seq] = 1'b1;
    if (!is_fill(frame.seq)) begin
      hi_seq = frame.seq;
    end
    while (seen[cum_seq + 16'd1]) begin
      cum_seq = cum_seq + 16'd1;
      seen[cum_seq] = 1'b0;
    end
  endtask

  // Pops heads that can never be delivered
  task automatic discard_heads(ref frame_t buffer [$]);
    int kind;
    bit drop;
    drop = 1'b1;
    while (buffer.size() > 0 && drop) begin
      kind = frame_class(buffer[0].seq, cum_seq);
      drop = kind != FRAME_IN_WINDOW || seen[buffer[0].seq];
      if (kind == FRAME_DUPLICATE && 16'(buffer[0].seq - cum_seq - 16'd1) < 16'(65536 - WINDOW)) begin
        late_duplicates++;
      end
      if (kind == FRAME_OUT_OF_WINDOW) begin
        window_drops = saturate(window_drops);
      end
      if (drop) begin
        buffer.delete(0);
      end
    end
  endtask

  // ONE CYCLE
  task automatic step();
    rail_word_t rx [2];
    rail_word_t control;
    bit control_good [2];
    bit usable [2];
    bit rail_up [2];
    bit previous_ok [2];
    bit any_init;
    bit any_init_ack;
    bit any_restart;
    bit any_running;
    bit init_ack_next;
    bit accepted;
    bit have_frame;
    bit send_ack;
    bit beat;
    bit take_a;
    int best;
    int outcome;
    frame_t frame;
    frame_t delivered;
    bit have_delivery;
    int needed_interval;

    rx[0] = rail_a_rx;
    rx[1] = rail_b_rx;

    if (reset) begin
      reset_all();
      rail_a_tx <= '0;
      rail_b_tx <= '0;
      tun_tx_ready <= 1'b0;
      tun_rx_valid <= 1'b0;
      tun_rx_active <= 1'b0;
      status <= '0;
      return;
    end

    // CONTROL WORDS AND MONITORS
    for (int r = 0; r < 2; r++) begin
      control_good[r] = control_ok(rx[r]);
      if (!control_good[r]) begin
        control_errors[r] = saturate(control_errors[r]);
      end
      rail_up[r] = monitor[r].up;
      usable[r] = control_good[r] && rail_up[r];
      void'(monitor_step(monitor[r], control_good[r] && rx[r].beat, timing));
    end

    // FRAMES INTO THE BUFFERS
    for (int r = 0; r < 2; r++) begin
      if (rx[r].valid) begin
        if (!frame_ok(rx[r])) begin
          if (rail_up[r]) begin
            frame_errors[r] = saturate(frame_errors[r]);
          end
        end else if (rail_up[r] && state == ACTIVE) begin
          frame.seq = rx[r].seq;
          frame.data = rx[r].data;
          if (r == 0) begin
            if (buffer_a.size() < BUFFER_DEPTH) begin
              buffer_a.push_back(frame);
            end else begin
              buffer_drops[0] = saturate(buffer_drops[0]);
            end
          end else begin
            if (buffer_b.size() < BUFFER_DEPTH) begin
              buffer_b.push_back(frame);
            end else begin
              buffer_drops[1] = saturate(buffer_drops[1]);
            end
          end
        end
      end
    end

    // ACKNOWLEDGMENTS
    if (state == ACTIVE) begin
      best = 0;
      for (int r = 0; r < 2; r++) begin
        if (usable[r] && rx[r].ack_valid) begin
          outcome = ack_outcome(rx[r].ack_seq, tail_seq, head_seq);
          if (outcome < 0) begin
            ack_errors = saturate(ack_errors);
          end else if (outcome > best) begin
            best = outcome;
          end
        end
      end
      if (best > 0) begin
        tail_seq = tail_seq + 16'(best);
        stall_time = 0;
      end
    end

    // LINK START
    any_init = 1'b0;
    any_init_ack = 1'b0;
    any_restart = 1'b0;
    any_running = 1'b0;
    for (int r = 0; r < 2; r++) begin
      if (usable[r]) begin
        any_init |= rx[r].init;
        any_init_ack |= rx[r].init_ack;
        any_restart |= rx[r].init && !rx[r].init_ack;
        any_running |= !rx[r].init;
      end
    end
    init_ack_next = 1'b0;
    case (state)
      QUIET: begin
        state_age++;
        if (state_age >= int'(timing.quiet_time) && configured) begin
          state = WAIT;
          state_age = 0;
          got_init = 1'b0;
        end
      end
      WAIT: begin
        state_age++;
        if (any_init) begin
          got_init = 1'b1;
        end
        if (any_init_ack) begin
          state = ACTIVE;
          state_age = 0;
          far_active = any_running;
          init_ack_next = any_init;
        end
      end
      // Only init without init_ack restarts. A word with both is a late WAIT word of a far end that has already
      // heard this end, and it is only answered.
      default: begin
        state_age++;
        if (any_restart && state_age > int'(timing.guard_time)) begin
          restarts++;
          enter_quiet();
        end else begin
          if (any_init && state_age > int'(timing.guard_time)) begin
            late_wait_words++;
          end
          init_ack_next = any_init;
          if (any_running) begin
            far_active = 1'b1;
          end
        end
      end
    endcase

    // TRANSMIT ENABLES
    previous_ok = link_ok;
    if (state != QUIET) begin
      for (int r = 0; r < 2; r++) begin
        bit any_down;
        any_down = (usable[0] && !rx[0].rx_up[r]) || (usable[1] && !rx[1].rx_up[r]);
        if (any_down) begin
          link_ok[r] = 1'b0;
        end else if (usable[0] || usable[1]) begin
          link_ok[r] = 1'b1;
        end
      end
    end

    // REPLAY STARTS
    // Rail A is the active rail while it is enabled, so only its loss beside an enabled rail B is a failover
    if (state == ACTIVE) begin
      if (previous_ok[0] && !link_ok[0] && link_ok[1]) begin
        failovers = saturate(failovers);
        start_replay();
      end
      if (!previous_ok[0] && !previous_ok[1] && (link_ok[0] || link_ok[1])) begin
        start_replay();
      end
      if (head_seq == tail_seq || !(link_ok[0] || link_ok[1])) begin
        stall_time = 0;
      end else if (best == 0) begin
        stall_time++;
        if (stall_time >= ((timing.replay_timeout == 0) ? 1 : int'(timing.replay_timeout))) begin
          start_replay();
        end
      end
    end

    // TRANSMIT
    accepted = tun_tx_ready && tun_tx_valid;
    have_frame = 1'b0;
    if (state == ACTIVE) begin
      if (accepted) begin
        store[head_seq[10:0]] = tun_tx_data;
        frame.seq = head_seq;
        frame.data = tun_tx_data;
        have_frame = 1'b1;
        head_seq = head_seq + 16'd1;
      end else if (replay && (link_ok[0] || link_ok[1])) begin
        if ((replay_seq - tail_seq) > (head_seq - tail_seq)) begin
          replay_seq = tail_seq;
        end
        if (replay_seq != head_seq) begin
          frame.seq = replay_seq;
          frame.data = store[replay_seq[10:0]];
          have_frame = 1'b1;
          replay_seq = replay_seq + 16'd1;
        end
        if (replay_seq == head_seq) begin
          replay = 1'b0;
        end
      end
    end

    // DUPLICATE FILTER
    have_delivery = 1'b0;
    if (state == ACTIVE) begin
      discard_heads(buffer_a);
      discard_heads(buffer_b);
      if (buffer_a.size() > 0 && buffer_b.size() > 0) begin
        if (buffer_a[0].seq == buffer_b[0].seq) begin
          take_a = 1'b1;
          buffer_b.delete(0);
        end else if (is_fill(buffer_a[0].seq) != is_fill(buffer_b[0].seq)) begin
          take_a = is_fill(buffer_a[0].seq);
        end else begin
          take_a = (buffer_a[0].seq - cum_seq) <= (buffer_b[0].seq - cum_seq);
        end
        have_delivery = 1'b1;
      end else begin
        take_a = buffer_a.size() > 0;
        have_delivery = buffer_a.size() > 0 || buffer_b.size() > 0;
      end

      // Head read and deleted apart: Verilator 5.046 runs both pops of an if-else that assigns one variable
      if (have_delivery && take_a) begin
        delivered = buffer_a[0];
        buffer_a.delete(0);
      end else if (have_delivery) begin
        delivered = buffer_b[0];
        buffer_b.delete(0);
      end
      if (have_delivery) begin
        deliver(delivered);
      end
    end

    // ACKNOWLEDGMENT GENERATOR
    send_ack = 1'b0;
    if (state == ACTIVE && !ack_hold) begin
      needed_interval = (timing.ack_interval == 0) ? 1 : int'(timing.ack_interval);
      ack_age++;
      if (cum_seq != last_ack || ack_age >= needed_interval) begin
        send_ack = 1'b1;
        last_ack = cum_seq;
        ack_age = 0;
      end
    end

    // HEARTBEAT
    beat = beat_count + 1 >= ((timing.beat_period == 0) ? 1 : int'(timing.beat_period));
    beat_count = beat ? 0 : beat_count + 1;

    // OUTPUTS
    control = '0;
    control.beat = beat;
    control.ack_valid = send_ack;
    control.ack_seq = send_ack ? cum_seq : 16'h0;
    control.init = state != ACTIVE;
    control.init_ack = (state == WAIT) ? got_init : (state == ACTIVE) ? init_ack_next : 1'b0;
    control.rx_up = {monitor[1].up, monitor[0].up};
    control = seal_control(control);
    if (have_frame) begin
      control.seq = frame.seq;
      control.data = frame.data;
      control.crc = crc32_frame(frame.seq, frame.data);
    end
    control.valid = have_frame && link_ok[0];
    rail_a_tx <= control;
    control.valid = have_frame && link_ok[1];
    rail_b_tx <= control;

    tun_rx_valid <= have_delivery;
    tun_rx_seq <= have_delivery ? delivered.seq : 16'h0;
    tun_rx_data <= have_delivery ? delivered.data : '0;
    tun_rx_active <= state == ACTIVE;
    tun_tx_ready <= state == ACTIVE && far_active && !replay && (head_seq - tail_seq) < 16'(STORE_WORDS)
                    && (link_ok[0] || link_ok[1]);

    status <= '{
      link_state: state,
      rx_up: {monitor[1].up, monitor[0].up},
      tx_ok: {link_ok[1], link_ok[0]},
      replaying: replay,
      configured: configured,
      head: head_seq,
      tail: tail_seq,
      cum: cum_seq,
      hi: hi_seq,
      frame_errors_a: frame_errors[0],
      frame_errors_b: frame_errors[1],
      control_errors_a: control_errors[0],
      control_errors_b: control_errors[1],
      buffer_drops_a: buffer_drops[0],
      buffer_drops_b: buffer_drops[1],
      ack_errors: ack_errors,
      window_drops: window_drops,
      failovers: failovers,
      replays: replays
    };
  endtask

  if (FALLING_EDGE) begin : g_falling
    always @(negedge clk) step();
  end else begin : g_rising
    always @(posedge clk) step();
  end

endmodule
