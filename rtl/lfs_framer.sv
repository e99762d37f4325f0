// Frame and control word assembly with their CRCs, registered at both rail outputs.
module lfs_framer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         link_active,
  input  logic [1:0]   tx_ok,
  input  logic         new_valid,
  input  logic [15:0]  new_seq,
  input  logic [255:0] new_data,
  input  logic         replay_valid,
  input  logic [15:0]  replay_seq,
  input  logic [255:0] replay_data,
  input  logic         beat,
  input  logic         ack_valid,
  input  logic [15:0]  ack_seq,
  input  logic         init,
  input  logic         init_ack,
  input  logic [1:0]   rx_up,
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
  output logic [31:0]  rail_b_tx_ctl_crc
);

  logic                          frame_valid;
  logic [15:0]                   frame_seq;
  logic [255:0]                  frame_data;
  logic [31:0]                   frame_crc;
  logic [1:0]                    frame_load;
  logic [lfs_pkg::CTL_BITS-1:0]  control;
  logic [31:0]                   control_crc;

  // FRAME SELECT
  // Both sources hold zeros while not valid, and never carry a word in the same cycle.
  assign frame_valid = new_valid || replay_valid;
  assign frame_seq = new_seq | replay_seq;
  assign frame_data = new_data | replay_data;
  assign frame_crc = lfs_pkg::crc32_frame(frame_seq, frame_data);
  assign frame_load = {2{frame_valid && link_active}} & tx_ok;

  // CONTROL WORD
  // The receive side's acknowledgment lags the link state by a cycle, so it is held off here outside ACTIVE.
  assign control = {beat, ack_valid && link_active, ack_seq, init, init_ack, rx_up};
  assign control_crc = lfs_pkg::crc32_control(control);

  // RAIL OUTPUTS
  lfs_rail_tx u_rail_a (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .frame_load   (frame_load[0]),
    .frame_seq    (frame_seq),
    .frame_data   (frame_data),
    .frame_crc    (frame_crc),
    .control      (control),
    .control_crc  (control_crc),
    .tx_valid     (rail_a_tx_valid),
    .tx_seq       (rail_a_tx_seq),
    .tx_data      (rail_a_tx_data),
    .tx_crc       (rail_a_tx_crc),
    .tx_beat      (rail_a_tx_beat),
    .tx_ack_valid (rail_a_tx_ack_valid),
    .tx_ack_seq   (rail_a_tx_ack_seq),
    .tx_init      (rail_a_tx_init),
    .tx_init_ack  (rail_a_tx_init_ack),
    .tx_rx_up     (rail_a_tx_rx_up),
    .tx_ctl_crc   (rail_a_tx_ctl_crc)
  );

  lfs_rail_tx u_rail_b (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .frame_load   (frame_load[1]),
    .frame_seq    (frame_seq),
    .frame_data   (frame_data),
    .frame_crc    (frame_crc),
    .control      (control),
    .control_crc  (control_crc),
    .tx_valid     (rail_b_tx_valid),
    .tx_seq       (rail_b_tx_seq),
    .tx_data      (rail_b_tx_data),
    .tx_crc       (rail_b_tx_crc),
    .tx_beat      (rail_b_tx_beat),
    .tx_ack_valid (rail_b_tx_ack_valid),
    .tx_ack_seq   (rail_b_tx_ack_seq),
    .tx_init      (rail_b_tx_init),
    .tx_init_ack  (rail_b_tx_init_ack),
    .tx_rx_up     (rail_b_tx_rx_up),
    .tx_ctl_crc   (rail_b_tx_ctl_crc)
  );

  // ASSERTIONS
  assert_one_source: assert property (@(posedge clk) disable iff (reset)
    !(new_valid && replay_valid));

endmodule
