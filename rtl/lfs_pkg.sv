// Shared types and constants of the link-failover path switcher.
package lfs_pkg;

  // LINK STATES
  typedef enum logic [1:0] {
    LINK_QUIET  = 2'd0,
    LINK_WAIT   = 2'd1,
    LINK_ACTIVE = 2'd2
  } link_state_t;

  // CRC-32, IEEE 802.3 polynomial, MSB first, no reflection or final inversion
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  localparam int CTL_BITS   = 22;  // beat, ack_valid, ack_seq, init, init_ack, rx_up

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_BEAT_PERIOD    = 8'h00;
  localparam logic [7:0] REG_BEAT_WINDOW    = 8'h01;
  localparam logic [7:0] REG_REQUALIFY      = 8'h02;
  localparam logic [7:0] REG_REPLAY_TIMEOUT = 8'h03;
  localparam logic [7:0] REG_GUARD_TIME     = 8'h04;
  localparam logic [7:0] REG_QUIET_TIME     = 8'h05;
  localparam logic [7:0] REG_ACK_INTERVAL   = 8'h06;
  localparam logic [7:0] REG_LINK_STATUS    = 8'h10;
  localparam logic [7:0] REG_TX_POINTERS    = 8'h11;
  localparam logic [7:0] REG_RX_POINTERS    = 8'h12;
  localparam logic [7:0] REG_FRAME_ERRORS   = 8'h13;
  localparam logic [7:0] REG_CONTROL_ERRORS = 8'h14;
  localparam logic [7:0] REG_BUFFER_DROPS   = 8'h15;
  localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h16;
  localparam logic [7:0] REG_EVENTS         = 8'h17;
  localparam logic [7:0] REG_ID             = 8'h1F;

  localparam logic [31:0] BLOCK_ID = 32'h4C46_5331;

  // CONFIGURATION, ring shadows to core
  typedef struct packed {
    logic [15:0] beat_period;
    logic [15:0] window_min;
    logic [15:0] window_max;
    logic [3:0]  requalify;
    logic [15:0] replay_timeout;
    logic [15:0] guard_time;
    logic [15:0] quiet_time;
    logic [15:0] ack_interval;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    beat_period:    16'd64,
    window_min:     16'd62,
    window_max:     16'd66,
    requalify:      4'd4,
    replay_timeout: 16'd4096,
    guard_time:     16'd2048,
    quiet_time:     16'd4096,
    ack_interval:   16'd32
  };

  // STATUS SNAPSHOT, core to ring shadows
  typedef struct packed {
    logic [1:0]  link_state;
    logic [1:0]  rx_up;         // bit 0 rail A, bit 1 rail B
    logic [1:0]  tx_ok;
    logic        replaying;
    logic        config_valid;
    logic [15:0] head;
    logic [15:0] tail;
    logic [15:0] cum;
    logic [15:0] hi;
    logic [15:0] frame_errors_a;
    logic [15:0] frame_errors_b;
    logic [15:0] control_errors_a;
    logic [15:0] control_errors_b;
    logic [15:0] buffer_drops_a;
    logic [15:0] buffer_drops_b;
    logic [15:0] ack_errors;
    logic [15:0] window_drops;
    logic [15:0] failovers;
    logic [15:0] replays;
  } status_t;

  // RECEIVED CONTROL WORD, one per rail, registered after its CRC check
  typedef struct packed {
    logic        usable;        // CRC passed and the rail's monitor is up
    logic        ack_valid;
    logic [15:0] ack_seq;
    logic        init;
    logic        init_ack;
    logic [1:0]  rx_up;         // far end's receive state, bit 0 rail A
  } rx_control_t;

  // CRC MASKS
  // The CRC is linear in its start value and its message, so each output bit is the parity of a fixed set of
  // input bits. Written as masked parities the XOR trees are balanced instead of a 272-stage chain. A message
  // bit followed by k more bits adds the polynomial shifted k times, and a start bit is shifted once per bit.
  function automatic logic [31:0] crc32_shift(input logic [31:0] crc);
    return {crc[30:0], 1'b0} ^ (crc[31] ? CRC_POLY : 32'h0);
  endfunction

  function automatic logic [31:0][271:0] message_masks(input int bits);
    logic [31:0][271:0] masks;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      masks[j] = '0;
    end
    column = CRC_POLY;
    for (int k = 0; k < bits; k++) begin
      for (int j = 0; j < 32; j++) begin
        masks[j][k] = column[j];
      end
      column = crc32_shift(column);
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] state_masks(input int bits);
    logic [31:0][31:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int i = 0; i < 32; i++) begin
      column = 32'h1 << i;
      for (int k = 0; k < bits; k++) begin
        column = crc32_shift(column);
      end
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][271:0] FRAME_MESSAGE_MASKS = message_masks(272);
  localparam logic [31:0][31:0]  FRAME_STATE_MASKS   = state_masks(272);
  localparam logic [31:0][271:0] HALF_MESSAGE_MASKS  = message_masks(136);
  localparam logic [31:0][31:0]  HALF_STATE_MASKS    = state_masks(136);
  localparam logic [31:0][271:0] CONTROL_MESSAGE_MASKS = message_masks(22);
  localparam logic [31:0][31:0]  CONTROL_STATE_MASKS   = state_masks(22);

  // CRC STEPS
  function automatic logic [31:0] crc32_22(input logic [31:0] crc_in, input logic [21:0] message);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(crc_in & CONTROL_STATE_MASKS[j]) ^ ^(message & CONTROL_MESSAGE_MASKS[j][21:0]);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_136(input logic [31:0] crc_in, input logic [135:0] message);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(crc_in & HALF_STATE_MASKS[j]) ^ ^(message & HALF_MESSAGE_MASKS[j][135:0]);
    end
    return crc;
  endfunction

  // Frame CRC over {seq, data}, in one parity tree per bit
  function automatic logic [31:0] crc32_frame(input logic [15:0] seq, input logic [255:0] data);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(CRC_INIT & FRAME_STATE_MASKS[j]) ^ ^({seq, data} & FRAME_MESSAGE_MASKS[j]);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_control(input logic [21:0] control);
    return crc32_22(CRC_INIT, control);
  endfunction

endpackage
