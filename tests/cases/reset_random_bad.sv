// RTL with the block's ports in which rail_a_tx_init comes from a flop that no reset reaches.
module bohinj_lfs (clk, ring_clk, scan_clk, rst_n, ring_rst_n, test_mode, scan_en, scan_in, scan_out,
  tun_tx_valid, tun_tx_data, tun_tx_ready, tun_rx_valid, tun_rx_seq, tun_rx_data, tun_rx_active,
  rail_a_tx_valid, rail_a_tx_seq, rail_a_tx_data, rail_a_tx_crc, rail_a_tx_beat, rail_a_tx_ack_valid,
  rail_a_tx_ack_seq, rail_a_tx_init, rail_a_tx_init_ack, rail_a_tx_rx_up, rail_a_tx_ctl_crc,
  rail_a_rx_valid, rail_a_rx_seq, rail_a_rx_data, rail_a_rx_crc, rail_a_rx_beat, rail_a_rx_ack_valid,
  rail_a_rx_ack_seq, rail_a_rx_init, rail_a_rx_init_ack, rail_a_rx_rx_up, rail_a_rx_ctl_crc,
  rail_b_tx_valid, rail_b_tx_seq, rail_b_tx_data, rail_b_tx_crc, rail_b_tx_beat, rail_b_tx_ack_valid,
  rail_b_tx_ack_seq, rail_b_tx_init, rail_b_tx_init_ack, rail_b_tx_rx_up, rail_b_tx_ctl_crc,
  rail_b_rx_valid, rail_b_rx_seq, rail_b_rx_data, rail_b_rx_crc, rail_b_rx_beat, rail_b_rx_ack_valid,
  rail_b_rx_ack_seq, rail_b_rx_init, rail_b_rx_init_ack, rail_b_rx_rx_up, rail_b_rx_ctl_crc,
  ring_in_valid, ring_in_write, ring_in_node, ring_in_addr, ring_in_data, ring_in_done, ring_node_id,
  ring_out_valid, ring_out_write, ring_out_node, ring_out_addr, ring_out_data, ring_out_done);

  // CLOCKS, RESETS AND TEST
  input clk;
  input ring_clk;
  input scan_clk;
  input rst_n;
  input ring_rst_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  // TUNNEL
  input tun_tx_valid;
  input [255:0] tun_tx_data;
  output tun_tx_ready;
  output tun_rx_valid;
  output [15:0] tun_rx_seq;
  output [255:0] tun_rx_data;
  output tun_rx_active;

  // RAIL A
  output rail_a_tx_valid;
  output [15:0] rail_a_tx_seq;
  output [255:0] rail_a_tx_data;
  output [31:0] rail_a_tx_crc;
  output rail_a_tx_beat;
  output rail_a_tx_ack_valid;
  output [15:0] rail_a_tx_ack_seq;
  output rail_a_tx_init;
  output rail_a_tx_init_ack;
  output [1:0] rail_a_tx_rx_up;
  output [31:0] rail_a_tx_ctl_crc;
  input rail_a_rx_valid;
  input [15:0] rail_a_rx_seq;
  input [255:0] rail_a_rx_data;
  input [31:0] rail_a_rx_crc;
  input rail_a_rx_beat;
  input rail_a_rx_ack_valid;
  input [15:0] rail_a_rx_ack_seq;
  input rail_a_rx_init;
  input rail_a_rx_init_ack;
  input [1:0] rail_a_rx_rx_up;
  input [31:0] rail_a_rx_ctl_crc;

  // RAIL B
  output rail_b_tx_valid;
  output [15:0] rail_b_tx_seq;
  output [255:0] rail_b_tx_data;
  output [31:0] rail_b_tx_crc;
  output rail_b_tx_beat;
  output rail_b_tx_ack_valid;
  output [15:0] rail_b_tx_ack_seq;
  output rail_b_tx_init;
  output rail_b_tx_init_ack;
  output [1:0] rail_b_tx_rx_up;
  output [31:0] rail_b_tx_ctl_crc;
  input rail_b_rx_valid;
  input [15:0] rail_b_rx_seq;
  input [255:0] rail_b_rx_data;
  input [31:0] rail_b_rx_crc;
  input rail_b_rx_beat;
  input rail_b_rx_ack_valid;
  input [15:0] rail_b_rx_ack_seq;
  input rail_b_rx_init;
  input rail_b_rx_init_ack;
  input [1:0] rail_b_rx_rx_up;
  input [31:0] rail_b_rx_ctl_crc;

  // REGISTER RING
  input ring_in_valid;
  input ring_in_write;
  input [3:0] ring_in_node;
  input [7:0] ring_in_addr;
  input [31:0] ring_in_data;
  input ring_in_done;
  input [3:0] ring_node_id;
  output ring_out_valid;
  output ring_out_write;
  output [3:0] ring_out_node;
  output [7:0] ring_out_addr;
  output [31:0] ring_out_data;
  output ring_out_done;

  // UNRESET FLOP
  // A toggle flop with no reset starts from whatever state the simulator draws and never settles.
  logic init_toggle;

  always @(posedge clk) init_toggle <= ~init_toggle;

  assign rail_a_tx_init = init_toggle;
  assign tun_tx_ready = 1'b0;
  assign ring_out_valid = 1'b0;

  // TIED OUTPUTS
  assign scan_out = 8'b0;
  assign tun_rx_valid = 1'b0;
  assign tun_rx_seq = 16'b0;
  assign tun_rx_data = 256'b0;
  assign tun_rx_active = 1'b0;
  assign rail_a_tx_valid = 1'b0;
  assign rail_a_tx_seq = 16'b0;
  assign rail_a_tx_data = 256'b0;
  assign rail_a_tx_crc = 32'b0;
  assign rail_a_tx_beat = 1'b0;
  assign rail_a_tx_ack_valid = 1'b0;
  assign rail_a_tx_ack_seq = 16'b0;
  assign rail_a_tx_init_ack = 1'b0;
  assign rail_a_tx_rx_up = 2'b0;
  assign rail_a_tx_ctl_crc = 32'b0;
  assign rail_b_tx_valid = 1'b0;
  assign rail_b_tx_seq = 16'b0;
  assign rail_b_tx_data = 256'b0;
  assign rail_b_tx_crc = 32'b0;
  assign rail_b_tx_beat = 1'b0;
  assign rail_b_tx_ack_valid = 1'b0;
  assign rail_b_tx_ack_seq = 16'b0;
  assign rail_b_tx_init = 1'b0;
  assign rail_b_tx_init_ack = 1'b0;
  assign rail_b_tx_rx_up = 2'b0;
  assign rail_b_tx_ctl_crc = 32'b0;
  assign ring_out_write = 1'b0;
  assign ring_out_node = 4'b0;
  assign ring_out_addr = 8'b0;
  assign ring_out_data = 32'b0;
  assign ring_out_done = 1'b0;

endmodule
