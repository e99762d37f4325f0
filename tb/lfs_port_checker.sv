module lfs_port_checker
  import lfs_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  timing_t      timing,
  input  logic         timing_settled,
  input  logic         tun_tx_valid,
  input  logic [255:0] tun_tx_data,
  input  logic         tun_tx_ready,
  input  logic         tun_rx_valid,
  input  logic [15:0]  tun_rx_seq,
  input  logic [255:0] tun_rx_data,
  input  logic         tun_rx_active,
  input  rail_word_t   rail_a_rx,
  input  rail_word_t   rail_b_rx,
  input  rail_word_t   rail_a_tx,
  input  rail_word_t   rail_b_tx,
  input  longint       rx_delivered_cum
);

  localparam int UP_LAG_MIN = 1;
  localparam int UP_LAG_MAX = 6;
  localparam int HISTORY = 128;
  localparam int ACK_LAG = 100;      // cycles from a delivery to an acknowledgment that covers it
  localparam int RECORD = 4096;
  localparam int LANDED = 8192;

  bit check_failover = 1'b1;   // the failover obligation, cleared by a test where the carrying rail is unknown
  bit check_ack_values = 1'b0; // set by a test whose gaps are all filled from their first sequence up
  bit check_failover_edge = 1'b0; // exact failover edge, set by a test whose acknowledgments move tail by one at most

  // TIME
  bit armed = 1'b0;           // outputs are judged once a reset has acted
  longint cycle = 0;
  logic [5:0] reset_samples = '0;   // rst_n low at the last edges, the newest in bit 0
  logic reset_at_edge;        // the core's flops take their reset at this edge
  logic reset_before_edge;
  longint since_release = 0;  // edges since the core's flops last took their reset

  // MONITOR MODEL of the block's receive side
  monitor_t model [2];
  bit synced [2] = '{1'b0, 1'b0};
  int last_judged [2] = '{NO_EVENT, NO_EVENT};
  int agree_run [2] = '{0, 0};
  longint unsynced_age [2] = '{0, 0};
  bit up_history [2][8];
  bit usable [2] = '{1'b0, 1'b0};
  longint up_age [2] = '{0, 0};

  // TRANSMIT ENABLE MODEL
  bit tx_ok [2] = '{1'b0, 1'b0};
  longint tx_ok_age [2] = '{0, 0};

  // LINK MODEL
  bit far_active = 1'b0;
  longint far_active_age = 0;
  longint active_age = 0;
  longint fall_age = 1000;
  bit previous_active = 1'b0;
  bit active_before = 1'b0;
  bit init_since_quiet = 1'b0;
  longint last_init_in = -1000;
  int active_mismatch = 0;
  longint init_ack_due = -1;
  longint last_request_in = -1000;  // last good word with init = 1 and init_ack = 0
  longint request_active_age = 0;
  longint late_wait_words = 0;      // usable init with init_ack after GUARD_TIME, which must not restart

  // TRANSMIT MODEL
  longint head = 0;
  longint tail = 0;
  longint tail_history [HISTORY];
  longint tail_moved = 0;
  logic [255:0] record [RECORD];
  longint accepted_at [RECORD];
  longint last_sent = -1;
  bit in_replay = 1'b0;
  int replays_seen = 0;
  int epoch_countdown = 0;
  bit ready_previous = 1'b0;
  int ready_stuck = 0;
  longint accepted_total = 0;

  // FAILOVER OBLIGATION
  bit failover_pending = 1'b0;
  longint quiet_until = -1;     // no replay may start before this cycle
  longint failover_edge = 0;
  longint failover_tail_low = 0;
  int failovers_checked = 0;
  int failover_residue = 0;
  longint last_replay_index = 0;
  longint last_replay_cycle = 0;
  longint last_replay_tail = 0;
  longint failover_latency_worst = 0;

  // ACKNOWLEDGMENT MODEL
  longint last_claim = -1;
  longint last_ack_cycle = 0;
  longint claim_queue_cycle [$];
  longint claim_queue_value [$];
  longint cum_history [HISTORY];
  bit recent_valid [8];
  logic [15:0] recent_seq [8];
  longint landed [LANDED];     // values that the delivered cumulative point has taken in this link
  longint landed_last = -1;
  longint ack_value_checks = 0;

  // BEATS
  longint last_beat = -1;
  bit beat_armed = 1'b0;
  longint settled_age = 0;

  // CHECKS MADE
  longint up_checks = 0;
  longint beat_checks = 0;
  longint claim_checks = 0;
  longint frame_checks = 0;
  longint late_copies = 0;     // frames that arrive more than a window behind the delivered prefix

  // EXPECTED COUNTERS, as ranges where the block's exact cycle is free
  int control_errors_low [2] = '{0, 0};
  int control_errors_high [2] = '{0, 0};
  int frame_errors_low [2] = '{0, 0};
  int frame_errors_high [2] = '{0, 0};
  int ack_errors_low = 0;
  int ack_errors_high = 0;

  initial begin
    monitor_reset(model[0]);
    monitor_reset(model[1]);
    for (int i = 0; i < HISTORY; i++) begin
      tail_history[i] = 0;
      cum_history[i] = -1;
    end
    for (int i = 0; i < RECORD; i++) begin
      record[i] = '0;
      accepted_at[i] = 0;
    end
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 8; k++) begin
        up_history[r][k] = 1'b0;
      end
    end
    for (int k = 0; k < 8; k++) begin
      recent_valid[k] = 1'b0;
      recent_seq[k] = '0;
    end
    for (int i = 0; i < LANDED; i++) begin
      landed[i] = -2;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_samples <= {reset_samples[4:0], !rst_n};
  end

  // The synchronizer and two more flops stand between rst_n and the core's flops, so these take the reset from the
  // third edge after rst_n falls to the fourth edge after it rises.
  assign reset_at_edge = |reset_samples[4:2];
  assign reset_before_edge = |reset_samples[5:3];

  function automatic longint tail_at(input int back);
    return tail_history[(cycle - back) % HISTORY];
  endfunction

  function automatic int saturating(input int count);
    return (count >= 65535) ? 65535 : count + 1;
  endfunction

  task automatic new_epoch();
    head = 0;
    tail = 0;
    tail_moved = cycle;
    last_sent = -1;
    in_replay = 1'b0;
    failover_pending = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      tail_history[i] = 0;
    end
  endtask

  task automatic reset_models();
    new_epoch();
    for (int r = 0; r < 2; r++) begin
      monitor_reset(model[r]);
      synced[r] = 1'b0;
      last_judged[r] = NO_EVENT;
      agree_run[r] = 0;
      unsynced_age[r] = 0;
      tx_ok[r] = 1'b0;
      tx_ok_age[r] = 0;
      up_age[r] = 0;
      control_errors_low[r] = 0;
      control_errors_high[r] = 0;
      frame_errors_low[r] = 0;
      frame_errors_high[r] = 0;
      for (int k = 0; k < 8; k++) begin
        up_history[r][k] = 1'b0;
      end
    end
    ack_errors_low = 0;
    ack_errors_high = 0;
    far_active = 1'b0;
    far_active_age = 0;
    active_age = 0;
    fall_age = 1000;
    init_since_quiet = 1'b0;
    active_mismatch = 0;
    init_ack_due = -1;
    last_claim = -1;
    claim_queue_cycle.delete();
    claim_queue_value.delete();
    beat_armed = 1'b0;
    epoch_countdown = 0;
    ready_stuck = 0;
    for (int k = 0; k < 8; k++) begin
      recent_valid[k] = 1'b0;
    end
  endtask

  task automatic step();
    rail_word_t rx [2];
    rail_word_t tx [2];
    bit control_good [2];
    bit reported [2];
    bit before_up [2];
    bit previous_ok [2];
    bit frame_a;
    bit frame_b;
    bit accepted;
    bit sure_active;
    rail_word_t frame;
    longint index;
    longint remaining;
    int event_code;
    int best;
    int outcome;
    int needed;
    bit match;
    bit settled;
    bit clean;

    rx[0] = rail_a_rx;
    rx[1] = rail_b_rx;
    tx[0] = rail_a_tx;
    tx[1] = rail_b_tx;
    accepted = ready_previous && tun_tx_valid;
    ready_previous = tun_tx_ready;
    cum_history[cycle % HISTORY] = rx_delivered_cum;
    if (rx_delivered_cum < landed_last) begin
      for (int i = 0; i < LANDED; i++) begin
        landed[i] = -2;
      end
    end
    if (rx_delivered_cum >= 0) begin
      landed[rx_delivered_cum % LANDED] = rx_delivered_cum;
    end
    landed_last = rx_delivered_cum;

    if (reset_at_edge) begin
      armed = 1'b1;
    end
    if (!armed) begin
      ready_previous = 1'b0;
      return;
    end

    // OUTPUTS DURING RESET
    if (reset_at_edge) begin
      if (tun_tx_ready !== 1'b0 || tun_rx_valid !== 1'b0 || tun_rx_active !== 1'b0 || rail_a_tx.valid !== 1'b0
          || rail_b_tx.valid !== 1'b0) begin
        fail($sformatf("core in reset: ready %b, rx_valid %b, rx_active %b, rail valids %b%b must all be 0",
                       tun_tx_ready, tun_rx_valid, tun_rx_active, rail_a_tx.valid, rail_b_tx.valid));
      end
      // A word may still be taken at the edge where the reset takes effect
      if (accepted && reset_before_edge) begin
        fail("a tunnel word was accepted while the core was in reset");
      end
      reset_models();
      // The input registers have no reset, so a bad control word sampled at the last edge of the reset is counted
      for (int r = 0; r < 2; r++) begin
        control_errors_high[r] = control_ok(rx[r]) ? 0 : 1;
      end
      since_release = 0;
      previous_active = 1'b0;
      tail_history[cycle % HISTORY] = 0;
      return;
    end
    since_release++;
    settled = timing_settled && since_release > 100;
    settled_age = settled ? settled_age + 1 : 0;
    needed = (timing.requalify == 0) ? 1 : int'(timing.requalify);

    // CONTROL WORDS IN
    for (int r = 0; r < 2; r++) begin
      control_good[r] = control_ok(rx[r]);
      if (!control_good[r]) begin
        control_errors_high[r] = saturating(control_errors_high[r]);
        if (since_release > 1) begin
          control_errors_low[r] = saturating(control_errors_low[r]);
        end
      end
      if (control_good[r] && rx[r].init) begin
        last_init_in = cycle;
        init_since_quiet = 1'b1;
      end
      if (control_good[r] && rx[r].init && !rx[r].init_ack) begin
        last_request_in = cycle;
        request_active_age = active_age;
      end
    end

    // MONITORS
    for (int r = 0; r < 2; r++) begin
      before_up[r] = model[r].up;
      event_code = monitor_step(model[r], control_good[r] && rx[r].beat, timing);
      for (int k = 7; k > 0; k--) begin
        up_history[r][k] = up_history[r][k-1];
      end
      up_history[r][0] = model[r].up;
      reported[r] = tx[0].rx_up[r];
      if (event_code == GOOD_BEAT || event_code == EARLY_MISS || event_code == LATE_MISS) begin
        last_judged[r] = event_code;
      end
      if (!settled) begin
        synced[r] = 1'b0;
        unsynced_age[r] = 0;
        last_judged[r] = NO_EVENT;
        agree_run[r] = 0;
      end else if (synced[r]) begin
        up_checks++;
        match = 1'b0;
        for (int k = UP_LAG_MIN; k <= UP_LAG_MAX; k++) begin
          match |= up_history[r][k] == reported[r];
        end
        if (!match) begin
          fail($sformatf("rx_up[%0d] is %b, but the heartbeat rules give %b over the last %0d to %0d cycles", r, reported[r],
                         !reported[r], UP_LAG_MIN, UP_LAG_MAX));
          synced[r] = 1'b0;
        end
      end else begin
        unsynced_age[r]++;
        agree_run[r] = (reported[r] == model[r].up) ? agree_run[r] + 1 : 0;
        if (reported[r] && !model[r].up && model[r].goods + 1 >= needed && last_judged[r] == GOOD_BEAT) begin
          // The block judged the first beat after a reset or a change, which the model leaves unjudged
          model[r].up = 1'b1;
          model[r].goods = 0;
          model[r].misses = 0;
          for (int k = 0; k < 8; k++) begin
            up_history[r][k] = 1'b1;
          end
          synced[r] = 1'b1;
        end else if (agree_run[r] > UP_LAG_MAX
                     && ((model[r].up && last_judged[r] == GOOD_BEAT) || (!model[r].up && (last_judged[r] == EARLY_MISS
                         || last_judged[r] == LATE_MISS)))) begin
          synced[r] = 1'b1;
        end else if (unsynced_age[r] > 16 * int'(timing.beat_period) + 400) begin
          fail($sformatf("rx_up[%0d] has not followed the heartbeat rules for %0d cycles", r, unsynced_age[r]));
          unsynced_age[r] = 0;
        end
      end
      usable[r] = control_good[r] && (synced[r] ? before_up[r] : reported[r]);
      up_age[r] = (synced[r] && model[r].up && before_up[r]) ? up_age[r] + 1 : 0;
    end

    // FRAMES IN
    for (int r = 0; r < 2; r++) begin
      if (rx[r].valid && !frame_ok(rx[r])) begin
        if ((synced[r] ? before_up[r] : reported[r]) || reported[r]) begin
          frame_errors_high[r] = saturating(frame_errors_high[r]);
        end
        if (synced[r] && before_up[r] && reported[r] && up_age[r] > 8) begin
          frame_errors_low[r] = saturating(frame_errors_low[r]);
        end
      end
      if (rx[r].valid && tun_rx_active && active_age > 16 && rx_delivered_cum >= 0
          && rx_delivered_cum + 1 - unwrap(rx[r].seq, rx_delivered_cum) > WINDOW && frame_ok(rx[r])) begin
        late_copies++;
      end
    end

    // LINK STATE AT THE PINS
    if (tun_rx_active && !previous_active) begin
      active_age = 0;
      far_active = 1'b0;
      far_active_age = 0;
    end
    // Only a restart request after GUARD_TIME ends ACTIVE. The pin falls three edges after the word is sampled.
    if (!tun_rx_active && previous_active) begin
      if (reset_samples[1:0] != 2'b00 && cycle - last_request_in > 8) begin
        fail($sformatf("tun_rx_active fell at edge %0d after rst_n fell, before the core's flops take the reset at edge 3",
                       reset_samples[1] ? 2 : 1));
      end else if (cycle - last_request_in > 8) begin
        fail($sformatf("tun_rx_active fell with no init = 1, init_ack = 0 received in the 8 cycles before (last %0d cycles ago)",
                       cycle - last_request_in));
      end else if (timing_settled && request_active_age + 4 <= longint'(timing.guard_time)) begin
        fail($sformatf("tun_rx_active fell on a restart request received %0d cycles into ACTIVE, GUARD_TIME is %0d",
                       request_active_age, timing.guard_time));
      end
      fall_age = 0;
      epoch_countdown = 3;
      init_since_quiet = 1'b0;
      for (int r = 0; r < 2; r++) begin
        tx_ok[r] = 1'b0;
        tx_ok_age[r] = 0;
      end
    end
    active_before = previous_active;
    previous_active = tun_rx_active;
    active_age = tun_rx_active ? active_age + 1 : 0;
    fall_age++;
    if (epoch_countdown > 0) begin
      epoch_countdown--;
      if (epoch_countdown == 0) begin
        new_epoch();
      end
    end
    if (tun_rx_active) begin
      for (int r = 0; r < 2; r++) begin
        if (usable[r] && !rx[r].init) begin
          far_active = 1'b1;
        end
      end
    end
    far_active_age = far_active ? far_active_age + 1 : 0;
    for (int r = 0; r < 2; r++) begin
      if (usable[r] && rx[r].init && rx[r].init_ack && tun_rx_active && active_age > longint'(timing.guard_time) + 4) begin
        late_wait_words++;
      end
    end
    sure_active = tun_rx_active && active_age > 16;

    // ACKNOWLEDGMENTS IN
    if (tun_rx_active) begin
      best = 0;
      for (int r = 0; r < 2; r++) begin
        if (control_good[r] && rx[r].ack_valid) begin
          outcome = ack_outcome(rx[r].ack_seq, tail[15:0], head[15:0]);
          if (usable[r] && outcome > best) begin
            best = outcome;
          end
          if (outcome < 0) begin
            if (usable[r] || reported[r]) begin
              ack_errors_high++;
            end
            if (usable[r] && reported[r] && synced[r] && up_age[r] > 8 && sure_active) begin
              ack_errors_low++;
            end
          end
        end
      end
      if (best > 0) begin
        tail += best;
        tail_moved = cycle;
      end
    end
    tail_history[cycle % HISTORY] = tail;

    // TRANSMIT ENABLES
    previous_ok = tx_ok;
    for (int r = 0; r < 2; r++) begin
      if ((usable[0] && !rx[0].rx_up[r]) || (usable[1] && !rx[1].rx_up[r])) begin
        tx_ok[r] = 1'b0;
      end else if (usable[0] || usable[1]) begin
        tx_ok[r] = 1'b1;
      end
      tx_ok_age[r] = (tx_ok[r] == previous_ok[r]) ? tx_ok_age[r] + 1 : 0;
    end

    // FAILOVER REPORT
    // Rail A is the active rail while it is enabled: its loss beside an enabled rail B is a failover
    clean = sure_active && active_age > 64 && synced[0] && synced[1] && up_age[0] > 32 && up_age[1] > 32 && !in_replay;
    if (check_failover && previous_ok[0] && !tx_ok[0] && tx_ok[1] && clean && tail <= last_sent && !failover_pending) begin
      failover_pending = 1'b1;
      failover_edge = cycle;
      failover_tail_low = tail_at(16);
      failover_residue = int'((head - 1 - tail) % 8);
    end

    // Losing the standby rail, or a rail rising beside an enabled one, starts no replay
    for (int r = 0; r < 2; r++) begin
      if (clean && previous_ok[r] != tx_ok[r] && tx_ok[1-r] && previous_ok[1-r] && !(r == 0 && !tx_ok[0])) begin
        quiet_until = cycle + 24;
      end
    end

    // CONTROL WORDS OUT
    if (since_release > 1) begin
      for (int r = 0; r < 2; r++) begin
        if (!control_ok(tx[r])) begin
          fail($sformatf("rail %s ctl_crc %h does not match its control word %h", r ? "B" : "A", tx[r].ctl_crc,
                         control_of(tx[r])));
        end
      end
      if (control_of(tx[0]) !== control_of(tx[1]) || tx[0].ctl_crc !== tx[1].ctl_crc) begin
        fail($sformatf("control words differ between the rails: A %h, B %h", control_of(tx[0]), control_of(tx[1])));
      end
      if (tx[0].ack_valid && tx[0].init) begin
        fail("an acknowledgment is sent with init = 1 (outside ACTIVE)");
      end

      // Active flag against init
      active_mismatch = (tun_rx_active == tx[0].init) ? active_mismatch + 1 : 0;
      if (active_mismatch > 2) begin
        fail($sformatf("tun_rx_active %b disagrees with the transmitted init %b", tun_rx_active, tx[0].init));
        active_mismatch = 0;
      end

      // init_ack only after a received init
      if (tx[0].init_ack && !tx[0].init && cycle - last_init_in > 8) begin
        fail("init_ack = 1 in ACTIVE without a received init");
      end
      if (tx[0].init_ack && tx[0].init && !init_since_quiet) begin
        fail("init_ack = 1 in QUIET or WAIT before any init was received");
      end
      if (tx[0].init_ack || tx[0].init) begin
        init_ack_due = -1;
      end else if (init_ack_due >= 0 && cycle > init_ack_due) begin
        fail("a usable init in ACTIVE got no init_ack within 6 cycles");
        init_ack_due = -1;
      end
      for (int r = 0; r < 2; r++) begin
        if (usable[r] && up_age[r] > 8 && rx[r].init && sure_active && !tx[0].init && init_ack_due < 0) begin
          init_ack_due = cycle + 6;
        end
      end
    end

    // BEATS
    if (tx[0].beat) begin
      if (beat_armed) begin
        beat_checks++;
      end
      if (beat_armed && cycle - last_beat != longint'(timing.beat_period)) begin
        fail($sformatf("beats %0d cycles apart, BEAT_PERIOD is %0d", cycle - last_beat, timing.beat_period));
      end
      beat_armed = settled && settled_age > 2 * int'(timing.beat_period) + 80;
      last_beat = cycle;
    end else if (beat_armed && cycle - last_beat > longint'(timing.beat_period)) begin
      fail($sformatf("no beat for %0d cycles, BEAT_PERIOD is %0d", cycle - last_beat, timing.beat_period));
      beat_armed = 1'b0;
    end
    if (!settled) begin
      beat_armed = 1'b0;
    end

    // ACCEPTED WORDS
    if (accepted) begin
      if (head - tail >= STORE_WORDS) begin
        fail($sformatf("word accepted with %0d words unacknowledged", head - tail));
      end
      if (in_replay) begin
        remaining = head - ((last_sent + 1 > tail) ? last_sent + 1 : tail);
        if (remaining > 8) begin
          fail($sformatf("word accepted while a replay still has %0d words to send", remaining));
        end
      end
      in_replay = 1'b0;
      record[head % RECORD] = tun_tx_data;
      accepted_at[head % RECORD] = cycle;
      head++;
      accepted_total++;
    end

    // READY
    // The register follows the link state of the cycle before, so it may stay 1 for one cycle after ACTIVE ends
    if (tun_tx_ready && !tun_rx_active && !active_before) begin
      fail("tun_tx_ready = 1 while tun_rx_active = 0");
    end
    if (tun_tx_ready && failover_pending && cycle >= failover_edge + 3) begin
      fail($sformatf("tun_tx_ready = 1 after edge n + %0d of a failover, before its replay", cycle - failover_edge));
    end
    if (tun_tx_ready && tx_ok_age[0] > 16 && tx_ok_age[1] > 16 && !tx_ok[0] && !tx_ok[1] && sure_active) begin
      fail("tun_tx_ready = 1 while the far end reports neither rail up");
    end
    if (settled && sure_active && far_active_age > 32 && (!in_replay || head - 1 <= last_sent)
        && ((tx_ok[0] && tx_ok_age[0] > 32) || (tx_ok[1] && tx_ok_age[1] > 32)) && tx_ok_age[0] > 32 && tx_ok_age[1] > 32
        && head - tail < STORE_WORDS - 8 && (head == tail || cycle - tail_moved < longint'(timing.replay_timeout) - 32)
        && !tun_tx_ready) begin
      ready_stuck++;
      if (ready_stuck > 24) begin
        fail($sformatf("tun_tx_ready held at 0 with the link active, %0d words unacknowledged and a rail enabled",
                       head - tail));
        ready_stuck = -1000;
      end
    end else if (ready_stuck > 0) begin
      ready_stuck = 0;
    end

    // FRAMES OUT
    frame_a = rail_a_tx.valid;
    frame_b = rail_b_tx.valid;
    if (frame_a && !frame_ok(rail_a_tx)) begin
      fail($sformatf("rail A frame %0d has a bad CRC", rail_a_tx.seq));
    end
    if (frame_b && !frame_ok(rail_b_tx)) begin
      fail($sformatf("rail B frame %0d has a bad CRC", rail_b_tx.seq));
    end
    if (frame_a && frame_b && (rail_a_tx.seq !== rail_b_tx.seq || rail_a_tx.data !== rail_b_tx.data)) begin
      fail($sformatf("rails send different frames in one cycle: A %0d, B %0d", rail_a_tx.seq, rail_b_tx.seq));
    end
    if ((frame_a || frame_b) && !tun_rx_active && fall_age > 3) begin
      fail("frame sent while the link is not ACTIVE");
    end
    if (sure_active && tx_ok_age[0] > 16 && tx_ok_age[1] > 16) begin
      if (frame_a && !tx_ok[0]) begin
        fail("frame on rail A while the far end reports rail A down");
      end
      if (frame_b && !tx_ok[1]) begin
        fail("frame on rail B while the far end reports rail B down");
      end
      if (frame_a != frame_b && tx_ok[0] && tx_ok[1]) begin
        fail("frame on one rail only while both are enabled");
      end
    end
    if (frame_a || frame_b) begin
      frame = frame_a ? rail_a_tx : rail_b_tx;
      index = unwrap(frame.seq, head);
      frame_checks++;
      if (index >= head || index < head - RECORD) begin
        fail($sformatf("frame %0d is not an accepted word (next sequence %0d)", frame.seq, head[15:0]));
      end else begin
        if (record[index % RECORD] !== frame.data) begin
          fail($sformatf("frame %0d carries other data than the word accepted with that sequence", frame.seq));
        end
        if (index <= last_sent) begin
          replays_seen++;
          in_replay = 1'b1;
          last_replay_index = index;
          last_replay_cycle = cycle;
          last_replay_tail = tail;
          if (index < tail_at(24) || index > tail) begin
            fail($sformatf("replay starts at %0d, the unacknowledged words start at %0d", frame.seq, tail[15:0]));
          end
          if (cycle < quiet_until && !failover_pending) begin
            fail("replay after losing the standby rail or after a rail rose beside an enabled one");
          end
          if (failover_pending) begin
            if (!frame_b) begin
              fail("the first replayed frame after a failover of rail A is not on rail B");
            end
            if (cycle - failover_edge < 3) begin
              fail($sformatf("replay %0d cycles after the failover report, sooner than the rail-down register allows",
                             cycle - failover_edge));
            end
            if (index < failover_tail_low || index > tail) begin
              fail($sformatf("first replayed frame %0d after a failover does not carry tail %0d", frame.seq, tail[15:0]));
            end
            // The first read waits a cycle only for the write of the word accepted at edge n + 3 to its own bank.
            // Acknowledgments can move tail by one during that wait, so the read then carries the next word.
            if (check_failover_edge) begin
              bit written;
              bit same_bank;
              bit moved_bank;
              longint last_word;
              last_word = head - 1;
              written = accepted_at[last_word % RECORD] == failover_edge + 3;
              same_bank = written && last_word % 8 == index % 8;
              moved_bank = written && last_word % 8 == (index - 1) % 8 && tail_at(16) != tail;
              if (cycle - failover_edge == 7 ? same_bank : (cycle - failover_edge != 8 || !(same_bank || moved_bank))) begin
                string where;
                where = !written ? "no word" : same_bank ? "its own bank" : moved_bank ? "the bank before it" : "another bank";
                fail($sformatf("first replayed frame %0d at edge n + %0d, with a write at n + 3 to %s",
                               frame.seq, cycle - failover_edge, where));
              end
            end
            if (cycle - failover_edge > failover_latency_worst) begin
              failover_latency_worst = cycle - failover_edge;
            end
            failover_pending = 1'b0;
            failovers_checked++;
          end
        end else if (index > last_sent + 1) begin
          if (tail < index) begin
            fail($sformatf("frame %0d skips unacknowledged words after %0d", frame.seq, last_sent[15:0]));
          end
        end else begin
          if (in_replay && index < tail_at(24)) begin
            fail($sformatf("replayed frame %0d was acknowledged long before", frame.seq));
          end
          // Only words accepted up to edge n + 3 may leave ahead of the failover replay
          if (failover_pending && !in_replay && accepted_at[index % RECORD] > failover_edge + 3) begin
            fail($sformatf("word %0d, accepted at edge n + %0d, leaves as a new frame ahead of the failover replay",
                           frame.seq, accepted_at[index % RECORD] - failover_edge));
          end
        end
        last_sent = index;
      end
    end
    a_failover_latency: assert (!(failover_pending && cycle - failover_edge > 10)) else begin
      fail($sformatf("no replayed frame on the surviving rail by edge n + 10 after the failover report at edge %0d",
                     failover_edge));
      failover_pending = 1'b0;
    end

    // DELIVERIES
    if (tun_rx_valid) begin
      if (!tun_rx_active && !(fall_age <= 3 && since_release > fall_age)) begin
        fail($sformatf("word %0d delivered while tun_rx_active = 0", tun_rx_seq));
      end
      for (int k = 0; k < 8; k++) begin
        a_bitmap_forwarding: assert (!(recent_valid[k] && recent_seq[k] == tun_rx_seq)) else begin
          fail($sformatf("sequence %0d delivered twice within %0d cycles", tun_rx_seq, k + 1));
        end
      end
    end
    for (int k = 7; k > 0; k--) begin
      recent_valid[k] = recent_valid[k-1];
      recent_seq[k] = recent_seq[k-1];
    end
    recent_valid[0] = tun_rx_valid && tun_rx_active;
    recent_seq[0] = tun_rx_seq;

    // ACKNOWLEDGMENTS OUT
    if (tx[0].ack_valid && since_release > 1) begin
      claim_queue_cycle.push_back(cycle);
      claim_queue_value.push_back(unwrap(tx[0].ack_seq, rx_delivered_cum));
      if (tun_rx_active && active_age > 8) begin
        last_ack_cycle = cycle;
      end
    end
    while (claim_queue_cycle.size() > 0 && cycle - claim_queue_cycle[0] >= 3) begin
      longint claim;
      claim = claim_queue_value.pop_front();
      void'(claim_queue_cycle.pop_front());
      if (sure_active) begin
        claim_checks++;
      end
      if (sure_active && claim > rx_delivered_cum) begin
        fail($sformatf("acknowledgment %0d covers words that were not delivered (delivered up to %0d)", claim[15:0],
                       rx_delivered_cum[15:0]));
      end

      // An acknowledgment names the end of the delivered prefix, never a word that the prefix jumped past
      if (check_ack_values && sure_active && claim >= 0 && claim <= rx_delivered_cum) begin
        ack_value_checks++;
        if (landed[claim % LANDED] != claim) begin
          fail($sformatf("acknowledgment %0d names a point that the delivered words passed over", claim[15:0]));
        end
      end
      if (claim > last_claim || !sure_active) begin
        last_claim = claim;
      end
    end
    if (sure_active && active_age > ACK_LAG + 64 && settled) begin
      if (last_claim < cum_history[(cycle - ACK_LAG) % HISTORY] && cum_history[(cycle - ACK_LAG) % HISTORY] >= 0) begin
        fail($sformatf("delivered words up to %0d are not acknowledged within %0d cycles (last acknowledgment %0d)",
                       cum_history[(cycle - ACK_LAG) % HISTORY], ACK_LAG, last_claim));
        last_claim = rx_delivered_cum;
      end
      if (cycle - last_ack_cycle > longint'((timing.ack_interval == 0) ? 1 : timing.ack_interval) + 3) begin
        fail($sformatf("no acknowledgment for %0d cycles, ACK_INTERVAL is %0d", cycle - last_ack_cycle, timing.ack_interval));
        last_ack_cycle = cycle;
      end
    end
    if (!sure_active) begin
      last_ack_cycle = cycle;
      last_claim = -1;
    end
  endtask

  always @(negedge clk) step();

endmodule
