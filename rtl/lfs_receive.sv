// Receive subsystem: rail checks, elastic buffers, duplicate filter and acknowledgments.
module lfs_receive #(
  parameter int EB_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  lfs_pkg::config_t      cfg,
  input  logic                  link_active,
  input  logic                  link_clear,
  output logic                  bitmap_clear_done,

  // RAIL A RECEIVE
  input  logic                  rail_a_rx_valid,
  input  logic [15:0]           rail_a_rx_seq,
  input  logic [255:0]          rail_a_rx_data,
  input  logic [31:0]           rail_a_rx_crc,
  input  logic                  rail_a_rx_beat,
  input  logic                  rail_a_rx_ack_valid,
  input  logic [15:0]           rail_a_rx_ack_seq,
  input  logic                  rail_a_rx_init,
  input  logic                  rail_a_rx_init_ack,
  input  logic [1:0]            rail_a_rx_rx_up,
  input  logic [31:0]           rail_a_rx_ctl_crc,

  // RAIL B RECEIVE
  input  logic                  rail_b_rx_valid,
  input  logic [15:0]           rail_b_rx_seq,
  input  logic [255:0]          rail_b_rx_data,
  input  logic [31:0]           rail_b_rx_crc,
  input  logic                  rail_b_rx_beat,
  input  logic                  rail_b_rx_ack_valid,
  input  logic [15:0]           rail_b_rx_ack_seq,
  input  logic                  rail_b_rx_init,
  input  logic                  rail_b_rx_init_ack,
  input  logic [1:0]            rail_b_rx_rx_up,
  input  logic [31:0]           rail_b_rx_ctl_crc,

  // CHECKED CONTROL WORDS
  output lfs_pkg::rx_control_t  control_a,
  output lfs_pkg::rx_control_t  control_b,
  output logic [1:0]            rx_up,

  // TUNNEL RECEIVE
  output logic                  tun_rx_valid,
  output logic [15:0]           tun_rx_seq,
  output logic [255:0]          tun_rx_data,

  // ACKNOWLEDGMENTS
  output logic                  ack_valid,
  output logic [15:0]           ack_seq,

  // STATUS
  output logic [15:0]           cum,
  output logic [15:0]           hi,
  output logic [15:0]           frame_errors_a,
  output logic [15:0]           frame_errors_b,
  output logic [15:0]           control_errors_a,
  output logic [15:0]           control_errors_b,
  output logic [15:0]           buffer_drops_a,
  output logic [15:0]           buffer_drops_b,
  output logic [15:0]           window_drops
);

  // RAIL A
  logic         frame_valid_a;
  logic [15:0]  frame_seq_a;
  logic [255:0] frame_data_a;
  logic         frame_take_a;

  lfs_rail_rx u_rail_a (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .window_min     (cfg.window_min),
    .window_max     (cfg.window_max),
    .requalify      (cfg.requalify),
    .link_active    (link_active),
    .rx_valid       (rail_a_rx_valid),
    .rx_seq         (rail_a_rx_seq),
    .rx_data        (rail_a_rx_data),
    .rx_crc         (rail_a_rx_crc),
    .rx_beat        (rail_a_rx_beat),
    .rx_ack_valid   (rail_a_rx_ack_valid),
    .rx_ack_seq     (rail_a_rx_ack_seq),
    .rx_init        (rail_a_rx_init),
    .rx_init_ack    (rail_a_rx_init_ack),
    .rx_rx_up       (rail_a_rx_rx_up),
    .rx_ctl_crc     (rail_a_rx_ctl_crc),
    .control        (control_a),
    .up             (rx_up[0]),
    .frame_valid    (frame_valid_a),
    .frame_seq      (frame_seq_a),
    .frame_data     (frame_data_a),
    .frame_take     (frame_take_a),
    .frame_errors   (frame_errors_a),
    .control_errors (control_errors_a)
  );

  // RAIL B
  logic         frame_valid_b;
  logic [15:0]  frame_seq_b;
  logic [255:0] frame_data_b;
  logic         frame_take_b;

  lfs_rail_rx u_rail_b (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .window_min     (cfg.window_min),
    .window_max     (cfg.window_max),
    .requalify      (cfg.requalify),
    .link_active    (link_active),
    .rx_valid       (rail_b_rx_valid),
    .rx_seq         (rail_b_rx_seq),
    .rx_data        (rail_b_rx_data),
    .rx_crc         (rail_b_rx_crc),
    .rx_beat        (rail_b_rx_beat),
    .rx_ack_valid   (rail_b_rx_ack_valid),
    .rx_ack_seq     (rail_b_rx_ack_seq),
    .rx_init        (rail_b_rx_init),
    .rx_init_ack    (rail_b_rx_init_ack),
    .rx_rx_up       (rail_b_rx_rx_up),
    .rx_ctl_crc     (rail_b_rx_ctl_crc),
    .control        (control_b),
    .up             (rx_up[1]),
    .frame_valid    (frame_valid_b),
    .frame_seq      (frame_seq_b),
    .frame_data     (frame_data_b),
    .frame_take     (frame_take_b),
    .frame_errors   (frame_errors_b),
    .control_errors (control_errors_b)
  );

  // ELASTIC BUFFERS
  logic         pop_a;
  logic         head_valid_a;
  logic [15:0]  head_seq_a;
  logic [255:0] head_data_a;
  logic         next_valid_a;
  logic [15:0]  next_seq_a;
  logic         pop_b;
  logic         head_valid_b;
  logic [15:0]  head_seq_b;
  logic [255:0] head_data_b;
  logic         next_valid_b;
  logic [15:0]  next_seq_b;

  lfs_elastic_buffer #(
    .DEPTH (EB_DEPTH)
  ) u_buffer_a (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .flush       (link_clear),
    .write_valid (frame_valid_a),
    .write_seq   (frame_seq_a),
    .write_data  (frame_data_a),
    .write_take  (frame_take_a),
    .pop         (pop_a),
    .head_valid  (head_valid_a),
    .head_seq    (head_seq_a),
    .head_data   (head_data_a),
    .next_valid  (next_valid_a),
    .next_seq    (next_seq_a),
    .drops       (buffer_drops_a)
  );

  lfs_elastic_buffer #(
    .DEPTH (EB_DEPTH)
  ) u_buffer_b (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .flush       (link_clear),
    .write_valid (frame_valid_b),
    .write_seq   (frame_seq_b),
    .write_data  (frame_data_b),
    .write_take  (frame_take_b),
    .pop         (pop_b),
    .head_valid  (head_valid_b),
    .head_seq    (head_seq_b),
    .head_data   (head_data_b),
    .next_valid  (next_valid_b),
    .next_seq    (next_seq_b),
    .drops       (buffer_drops_b)
  );

  // DUPLICATE FILTER
  lfs_dup_filter u_filter (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .link_active       (link_active),
    .link_clear        (link_clear),
    .bitmap_clear_done (bitmap_clear_done),
    .head_valid_a      (head_valid_a),
    .head_seq_a        (head_seq_a),
    .head_data_a       (head_data_a),
    .next_valid_a      (next_valid_a),
    .next_seq_a        (next_seq_a),
    .pop_a             (pop_a),
    .head_valid_b      (head_valid_b),
    .head_seq_b        (head_seq_b),
    .head_data_b       (head_data_b),
    .next_valid_b      (next_valid_b),
    .next_seq_b        (next_seq_b),
    .pop_b             (pop_b),
    .tun_rx_valid      (tun_rx_valid),
    .tun_rx_seq        (tun_rx_seq),
    .tun_rx_data       (tun_rx_data),
    .cum               (cum),
    .hi                (hi),
    .window_drops      (window_drops)
  );

  // ACKNOWLEDGMENTS
  lfs_ack_gen u_ack (
    .clk          (clk),
    .reset        (reset),
    .link_active  (link_active),
    .link_clear   (link_clear),
    .cum          (cum),
    .ack_interval (cfg.ack_interval),
    .ack_valid    (ack_valid),
    .ack_seq      (ack_seq)
  );

endmodule
