// Transmit subsystem: numbering, replay store, framing, acknowledgments and failover.
module lfs_transmit (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  lfs_pkg::config_t      cfg,

  // TUNNEL TRANSMIT
  input  logic                  tun_tx_valid,
  input  logic [255:0]          tun_tx_data,
  output logic                  tun_tx_ready,

  // RAIL A TRANSMIT
  output logic                  rail_a_tx_valid,
  output logic [15:0]           rail_a_tx_seq,
  output logic [255:0]          rail_a_tx_data,
  output logic [31:0]           rail_a_tx_crc,
  output logic                  rail_a_tx_beat,
  output logic                  rail_a_tx_ack_valid,
  output logic [15:0]           rail_a_tx_ack_seq,
  output logic                  rail_a_tx_init,
  output logic                  rail_a_tx_init_ack,
  output logic [1:0]            rail_a_tx_rx_up,
  output logic [31:0]           rail_a_tx_ctl_crc,

  // RAIL B TRANSMIT
  output logic                  rail_b_tx_valid,
  output logic [15:0]           rail_b_tx_seq,
  output logic [255:0]          rail_b_tx_data,
  output logic [31:0]           rail_b_tx_crc,
  output logic                  rail_b_tx_beat,
  output logic                  rail_b_tx_ack_valid,
  output logic [15:0]           rail_b_tx_ack_seq,
  output logic                  rail_b_tx_init,
  output logic                  rail_b_tx_init_ack,
  output logic [1:0]            rail_b_tx_rx_up,
  output logic [31:0]           rail_b_tx_ctl_crc,

  // RECEIVE AND LINK START
  input  lfs_pkg::rx_control_t  control_a,
  input  lfs_pkg::rx_control_t  control_b,
  input  logic [1:0]            rx_up,
  input  logic                  ack_valid,
  input  logic [15:0]           ack_seq,
  input  logic                  init,
  input  logic                  init_ack,
  input  lfs_pkg::link_state_t  link_state,
  input  logic                  link_clear,
  input  logic                  peer_active,

  // STATUS
  output logic [15:0]           head,
  output logic [15:0]           tail,
  output logic [1:0]            tx_ok,
  output logic                  replaying,
  output logic [15:0]           ack_errors,
  output logic [15:0]           failovers,
  output logic [15:0]           replays
);

  logic         link_active;
  logic         accept;
  logic         word_valid;
  logic [255:0] word_data;
  logic         write_valid;
  logic [10:0]  write_slot;
  logic [255:0] write_data;
  logic         new_valid;
  logic [15:0]  new_seq;
  logic [255:0] new_data;
  logic         read_issue;
  logic [15:0]  read_seq;
  logic         replay_valid;
  logic [15:0]  replay_seq;
  logic [255:0] replay_data;
  logic         outstanding;
  logic         room_next;
  logic         timeout_request;
  logic [1:0]   tx_ok_next;
  logic         failover;
  logic         replay_start;
  logic         replaying_next;
  logic         beat;

  assign link_active = link_state == lfs_pkg::LINK_ACTIVE;

  // INGRESS AND NUMBERING
  lfs_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .link_active    (link_active),
    .peer_active    (peer_active),
    .replaying_next (replaying_next),
    .tx_ok_next     (tx_ok_next),
    .room_next      (room_next),
    .tun_tx_valid   (tun_tx_valid),
    .tun_tx_data    (tun_tx_data),
    .tun_tx_ready   (tun_tx_ready),
    .accept         (accept),
    .word_valid     (word_valid),
    .word_data      (word_data)
  );

  lfs_sequencer u_sequencer (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .link_clear  (link_clear),
    .accept      (accept),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .head        (head),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_data  (write_data),
    .new_valid   (new_valid),
    .new_seq     (new_seq),
    .new_data    (new_data)
  );

  // REPLAY STORE
  lfs_replay_store u_store (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_data   (write_data),
    .read_issue   (read_issue),
    .read_seq     (read_seq),
    .replay_valid (replay_valid),
    .replay_seq   (replay_seq),
    .replay_data  (replay_data)
  );

  // ACKNOWLEDGMENTS AND FAILOVER
  lfs_ack_tracker u_tracker (
    .clk             (clk),
    .reset           (reset),
    .link_clear      (link_clear),
    .link_active     (link_active),
    .replay_timeout  (cfg.replay_timeout),
    .control_a       (control_a),
    .control_b       (control_b),
    .head            (head),
    .accept          (accept),
    .tx_ok           (tx_ok),
    .replay_start    (replay_start),
    .tail            (tail),
    .outstanding     (outstanding),
    .room_next       (room_next),
    .timeout_request (timeout_request),
    .ack_errors      (ack_errors)
  );

  lfs_failover u_failover (
    .clk             (clk),
    .reset           (reset),
    .link_clear      (link_clear),
    .link_state      (link_state),
    .control_a       (control_a),
    .control_b       (control_b),
    .timeout_request (timeout_request),
    .head            (head),
    .tail            (tail),
    .outstanding     (outstanding),
    .write_valid     (write_valid),
    .write_bank      (write_slot[2:0]),
    .tx_ok           (tx_ok),
    .tx_ok_next      (tx_ok_next),
    .failover        (failover),
    .replay_start    (replay_start),
    .replaying       (replaying),
    .replaying_next  (replaying_next),
    .read_issue      (read_issue),
    .read_seq        (read_seq),
    .failovers       (failovers),
    .replays         (replays)
  );

  // FRAMING
  lfs_beat_gen u_beat (
    .clk         (clk),
    .reset       (reset),
    .beat_period (cfg.beat_period),
    .beat        (beat)
  );

  lfs_framer u_framer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .link_active         (link_active),
    .tx_ok               (tx_ok),
    .new_valid           (new_valid),
    .new_seq             (new_seq),
    .new_data            (new_data),
    .replay_valid        (replay_valid),
    .replay_seq          (replay_seq),
    .replay_data         (replay_data),
    .beat                (beat),
    .ack_valid           (ack_valid),
    .ack_seq             (ack_seq),
    .init                (init),
    .init_ack            (init_ack),
    .rx_up               (rx_up),
    .rail_a_tx_valid     (rail_a_tx_valid),
    .rail_a_tx_seq       (rail_a_tx_seq),
    .rail_a_tx_data      (rail_a_tx_data),
    .rail_a_tx_crc       (rail_a_tx_crc),
    .rail_a_tx_beat      (rail_a_tx_beat),
    .rail_a_tx_ack_valid (rail_a_tx_ack_valid),
    .rail_a_tx_ack_seq   (rail_a_tx_ack_seq),
    .rail_a_tx_init      (rail_a_tx_init),
    .rail_a_tx_init_ack  (rail_a_tx_init_ack),
    .rail_a_tx_rx_up     (rail_a_tx_rx_up),
    .rail_a_tx_ctl_crc   (rail_a_tx_ctl_crc),
    .rail_b_tx_valid     (rail_b_tx_valid),
    .rail_b_tx_seq       (rail_b_tx_seq),
    .rail_b_tx_data      (rail_b_tx_data),
    .rail_b_tx_crc       (rail_b_tx_crc),
    .rail_b_tx_beat      (rail_b_tx_beat),
    .rail_b_tx_ack_valid (rail_b_tx_ack_valid),
    .rail_b_tx_ack_seq   (rail_b_tx_ack_seq),
    .rail_b_tx_init      (rail_b_tx_init),
    .rail_b_tx_init_ack  (rail_b_tx_init_ack),
    .rail_b_tx_rx_up     (rail_b_tx_rx_up),
    .rail_b_tx_ctl_crc   (rail_b_tx_ctl_crc)
  );

  // FAILOVER LATENCY
  // After a failover with words outstanding, the first replayed frame must be loaded into an enabled rail's output
  // registers within 8 edges of the tx_ok fall, unless everything is retired, no rail is left or the link restarts.
  logic failover_due;
  logic replay_met;

  assign failover_due = failover && outstanding && link_active;
  assign replay_met = (replay_valid && link_active && tx_ok != 2'b00) || !outstanding || tx_ok == 2'b00 || !link_active;

  assert_failover_latency: assert property (@(posedge clk) disable iff (reset)
    !$past(failover_due, 7) || replay_met || $past(replay_met, 1) || $past(replay_met, 2) ||
    $past(replay_met, 3) || $past(replay_met, 4) || $past(replay_met, 5) || $past(replay_met, 6) ||
    $past(replay_met, 7));

endmodule
