// Link-failover path switcher for one tunneled PCIe x8 link on two optical rails.
module bohinj_lfs #(
  parameter int EB_DEPTH = 6
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // TUNNEL TRANSMIT
  input  logic         tun_tx_valid,
  input  logic [255:0] tun_tx_data,
  output logic         tun_tx_ready,

  // TUNNEL RECEIVE
  output logic         tun_rx_valid,
  output logic [15:0]  tun_rx_seq,
  output logic [255:0] tun_rx_data,
  output logic         tun_rx_active,

  // RAIL A TRANSMIT
  output logic         rail_a_tx_valid,
  output logic [15:0]  rail_a_tx_seq,
  output logic [255:0] rail_a_tx_data,
  output logic [31:0]  rail_a_tx_crc,
  output logic         rail_a_tx_beat,
  output logic         rail_a_tx_ack_valid,
  output logic [15:0]  rail_a_tx_ack_seq,
  output logic         rail_a_tx_init,
  output logic         rail_a_tx_init_ack,
  output logic [1:0]   rail_a_tx_rx_up,
  output logic [31:0]  rail_a_tx_ctl_crc,

  // RAIL A RECEIVE
  input  logic         rail_a_rx_valid,
  input  logic [15:0]  rail_a_rx_seq,
  input  logic [255:0] rail_a_rx_data,
  input  logic [31:0]  rail_a_rx_crc,
  input  logic         rail_a_rx_beat,
  input  logic         rail_a_rx_ack_valid,
  input  logic [15:0]  rail_a_rx_ack_seq,
  input  logic         rail_a_rx_init,
  input  logic         rail_a_rx_init_ack,
  input  logic [1:0]   rail_a_rx_rx_up,
  input  logic [31:0]  rail_a_rx_ctl_crc,

  // RAIL B TRANSMIT
  output logic         rail_b_tx_valid,
  output logic [15:0]  rail_b_tx_seq,
  output logic [255:0] rail_b_tx_data,
  output logic [31:0]  rail_b_tx_crc,
  output logic         rail_b_tx_beat,
  output logic         rail_b_tx_ack_valid,
  output logic [15:0]  rail_b_tx_ack_seq,
  output logic         rail_b_tx_init,
  output logic         rail_b_tx_init_ack,
  output logic [1:0]   rail_b_tx_rx_up,
  output logic [31:0]  rail_b_tx_ctl_crc,

  // RAIL B RECEIVE
  input  logic         rail_b_rx_valid,
  input  logic [15:0]  rail_b_rx_seq,
  input  logic [255:0] rail_b_rx_data,
  input  logic [31:0]  rail_b_rx_crc,
  input  logic         rail_b_rx_beat,
  input  logic         rail_b_rx_ack_valid,
  input  logic [15:0]  rail_b_rx_ack_seq,
  input  logic         rail_b_rx_init,
  input  logic         rail_b_rx_init_ack,
  input  logic [1:0]   rail_b_rx_rx_up,
  input  logic [31:0]  rail_b_rx_ctl_crc,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [3:0]   ring_in_node,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_done,
  input  logic [3:0]   ring_node_id,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [3:0]   ring_out_node,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_done
);

  logic                 core_clk;
  logic                 ring_domain_clk;
  logic                 core_reset_async;
  logic                 core_reset_meta;
  logic                 ring_reset_async;
  logic                 ring_reset_meta;
  logic                 ring_reset;
  logic                 receive_reset;
  logic                 transmit_reset;
  logic                 link_reset;
  logic                 crossing_reset;

  lfs_pkg::config_t     cfg;
  logic                 config_valid;
  lfs_pkg::config_t     shadow_config;
  logic                 shadow_written;
  lfs_pkg::status_t     status;
  lfs_pkg::status_t     shadow_status;

  lfs_pkg::link_state_t link_state;
  logic                 link_active;
  logic                 link_clear;
  logic                 peer_active;
  logic                 init;
  logic                 init_ack;
  logic                 bitmap_clear_done;

  lfs_pkg::rx_control_t control_a;
  lfs_pkg::rx_control_t control_b;
  logic [1:0]           rx_up;
  logic                 ack_valid;
  logic [15:0]          ack_seq;
  logic [15:0]          cum;
  logic [15:0]          hi;
  logic [15:0]          frame_errors_a;
  logic [15:0]          frame_errors_b;
  logic [15:0]          control_errors_a;
  logic [15:0]          control_errors_b;
  logic [15:0]          buffer_drops_a;
  logic [15:0]          buffer_drops_b;
  logic [15:0]          window_drops;

  logic [15:0]          head;
  logic [15:0]          tail;
  logic [1:0]           tx_ok;
  logic                 replaying;
  logic [15:0]          ack_errors;
  logic [15:0]          failovers;
  logic [15:0]          replays;

  // CLOCK ROOTS
  lfs_clock_mux u_core_clock_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  lfs_clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (ring_domain_clk)
  );

  // RESETS
  lfs_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .reset         (core_reset_async)
  );

  lfs_reset_sync u_ring_reset_sync (
    .clk           (ring_domain_clk),
    .async_reset_n (ring_rst_n),
    .test_mode     (test_mode),
    .reset         (ring_reset_async)
  );

  // The synchronizer output asserts at once, so one more flop takes it before any logic does. Every reset and load
  // enable then changes at a clock edge, and one copy per subsystem makes all of them enter and leave reset together.
  always_ff @(posedge core_clk) begin
    core_reset_meta <= core_reset_async;
    receive_reset <= core_reset_meta;
    transmit_reset <= core_reset_meta;
    link_reset <= core_reset_meta;
    crossing_reset <= core_reset_meta;
  end

  always_ff @(posedge ring_domain_clk) begin
    ring_reset_meta <= ring_reset_async;
    ring_reset <= ring_reset_meta;
  end

  // RECEIVE
  lfs_receive #(
    .EB_DEPTH (EB_DEPTH)
  ) u_receive (
    .clk                 (core_clk),
    .reset               (receive_reset),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .link_active         (link_active),
    .link_clear          (link_clear),
    .bitmap_clear_done   (bitmap_clear_done),
    .rail_a_rx_valid     (rail_a_rx_valid),
    .rail_a_rx_seq       (rail_a_rx_seq),
    .rail_a_rx_data      (rail_a_rx_data),
    .rail_a_rx_crc       (rail_a_rx_crc),
    .rail_a_rx_beat      (rail_a_rx_beat),
    .rail_a_rx_ack_valid (rail_a_rx_ack_valid),
    .rail_a_rx_ack_seq   (rail_a_rx_ack_seq),
    .rail_a_rx_init      (rail_a_rx_init),
    .rail_a_rx_init_ack  (rail_a_rx_init_ack),
    .rail_a_rx_rx_up     (rail_a_rx_rx_up),
    .rail_a_rx_ctl_crc   (rail_a_rx_ctl_crc),
    .rail_b_rx_valid     (rail_b_rx_valid),
    .rail_b_rx_seq       (rail_b_rx_seq),
    .rail_b_rx_data      (rail_b_rx_data),
    .rail_b_rx_crc       (rail_b_rx_crc),
    .rail_b_rx_beat      (rail_b_rx_beat),
    .rail_b_rx_ack_valid (rail_b_rx_ack_valid),
    .rail_b_rx_ack_seq   (rail_b_rx_ack_seq),
    .rail_b_rx_init      (rail_b_rx_init),
    .rail_b_rx_init_ack  (rail_b_rx_init_ack),
    .rail_b_rx_rx_up     (rail_b_rx_rx_up),
    .rail_b_rx_ctl_crc   (rail_b_rx_ctl_crc),
    .control_a           (control_a),
    .control_b           (control_b),
    .rx_up               (rx_up),
    .tun_rx_valid        (tun_rx_valid),
    .tun_rx_seq          (tun_rx_seq),
    .tun_rx_data         (tun_rx_data),
    .ack_valid           (ack_valid),
    .ack_seq             (ack_seq),
    .cum                 (cum),
    .hi                  (hi),
    .frame_errors_a      (frame_errors_a),
    .frame_errors_b      (frame_errors_b),
    .control_errors_a    (control_errors_a),
    .control_errors_b    (control_errors_b),
    .buffer_drops_a      (buffer_drops_a),
    .buffer_drops_b      (buffer_drops_b),
    .window_drops        (window_drops)
  );

  // TRANSMIT
  lfs_transmit u_transmit (
    .clk                 (core_clk),
    .reset               (transmit_reset),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .tun_tx_valid        (tun_tx_valid),
    .tun_tx_data         (tun_tx_data),
    .tun_tx_ready        (tun_tx_ready),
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
    .rail_b_tx_ctl_crc   (rail_b_tx_ctl_crc),
    .control_a           (control_a),
    .control_b           (control_b),
    .rx_up               (rx_up),
    .ack_valid           (ack_valid),
    .ack_seq             (ack_seq),
    .init                (init),
    .init_ack            (init_ack),
    .link_state          (link_state),
    .link_clear          (link_clear),
    .peer_active         (peer_active),
    .head                (head),
    .tail                (tail),
    .tx_ok               (tx_ok),
    .replaying           (replaying),
    .ack_errors          (ack_errors),
    .failovers           (failovers),
    .replays             (replays)
  );

  // LINK START
  lfs_link_start u_link_start (
    .clk               (core_clk),
    .reset             (link_reset),
    .cfg               (cfg),
    .config_valid      (config_valid),
    .bitmap_clear_done (bitmap_clear_done),
    .control_a         (control_a),
    .control_b         (control_b),
    .link_state        (link_state),
    .link_active       (link_active),
    .link_clear        (link_clear),
    .peer_active       (peer_active),
    .init              (init),
    .init_ack          (init_ack)
  );

  always_ff @(posedge core_clk) begin
    if (link_reset) begin
      tun_rx_active <= 1'b0;
    end else begin
      tun_rx_active <= link_active;
    end
  end

  // STATUS SNAPSHOT
  assign status.link_state = link_state;
  assign status.rx_up = rx_up;
  assign status.tx_ok = tx_ok;
  assign status.replaying = replaying;
  assign status.config_valid = config_valid;
  assign status.head = head;
  assign status.tail = tail;
  assign status.cum = cum;
  assign status.hi = hi;
  assign status.frame_errors_a = frame_errors_a;
  assign status.frame_errors_b = frame_errors_b;
  assign status.control_errors_a = control_errors_a;
  assign status.control_errors_b = control_errors_b;
  assign status.buffer_drops_a = buffer_drops_a;
  assign status.buffer_drops_b = buffer_drops_b;
  assign status.ack_errors = ack_errors;
  assign status.window_drops = window_drops;
  assign status.failovers = failovers;
  assign status.replays = replays;

  // REGISTER RING
  lfs_ring_node u_ring_node (
    .clk            (ring_domain_clk),
    .reset          (ring_reset),
    .node_id        (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_in_done   (ring_in_done),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_out_done  (ring_out_done),
    .status         (shadow_status),
    .shadow_config  (shadow_config),
    .shadow_written (shadow_written)
  );

  lfs_config_crossing u_config_crossing (
    .ring_clk       (ring_domain_clk),
    .ring_reset     (ring_reset),
    .shadow_config  (shadow_config),
    .shadow_written (shadow_written),
    .core_clk       (core_clk),
    .core_reset     (crossing_reset),
    .cfg            (cfg),
    .config_valid   (config_valid)
  );

  lfs_status_crossing u_status_crossing (
    .core_clk      (core_clk),
    .core_reset    (crossing_reset),
    .status        (status),
    .ring_clk      (ring_domain_clk),
    .ring_reset    (ring_reset),
    .shadow_status (shadow_status)
  );

  // TEST
  // Scan insertion connects the chains after synthesis.
  assign scan_out = '0;

endmodule
