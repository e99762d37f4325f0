// Link-failover path switcher for one tunneled PCIe x8 link on two optical rails.
module bohinj_lfs #(
  parameter int EB_DEPTH = 4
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

  // Scan insertion connects the chains after synthesis.
  assign scan_out = '0;

endmodule
