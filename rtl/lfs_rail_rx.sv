// Input registers, CRC checks and heartbeat monitor of one receive rail.
module lfs_rail_rx (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [15:0]           window_min,
  input  logic [15:0]           window_max,
  input  logic [3:0]            requalify,
  input  logic                  link_active,

  // RAIL PINS
  input  logic                  rx_valid,
  input  logic [15:0]           rx_seq,
  input  logic [255:0]          rx_data,
  input  logic [31:0]           rx_crc,
  input  logic                  rx_beat,
  input  logic                  rx_ack_valid,
  input  logic [15:0]           rx_ack_seq,
  input  logic                  rx_init,
  input  logic                  rx_init_ack,
  input  logic [1:0]            rx_rx_up,
  input  logic [31:0]           rx_ctl_crc,

  // CHECKED CONTROL WORD
  output lfs_pkg::rx_control_t  control,
  output logic                  up,

  // FRAME TO THE ELASTIC BUFFER
  output logic                  frame_valid,    // a frame of a rail that is up is in the check stage, its CRC still open
  output logic [15:0]           frame_seq,
  output logic [255:0]          frame_data,
  output logic                  frame_take,     // CRC passed, rail up and link active

  // STATUS
  output logic [15:0]           frame_errors,
  output logic [15:0]           control_errors
);

  import lfs_pkg::*;

  localparam int STAGE_BITS = 16 + 256 + 32 + 32;
  localparam int SLICE_BITS = 32;
  localparam int SLICES = (STAGE_BITS + SLICE_BITS - 1) / SLICE_BITS;

  // INPUT REGISTERS
  logic         pin_valid;
  logic [15:0]  pin_seq;
  logic [255:0] pin_data;
  logic [31:0]  pin_crc;
  logic         pin_beat;
  logic         pin_ack_valid;
  logic [15:0]  pin_ack_seq;
  logic         pin_init;
  logic         pin_init_ack;
  logic [1:0]   pin_rx_up;
  logic [31:0]  pin_ctl_crc;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_seq <= rx_seq;
    pin_data <= rx_data;
    pin_crc <= rx_crc;
    pin_beat <= rx_beat;
    pin_ack_valid <= rx_ack_valid;
    pin_ack_seq <= rx_ack_seq;
    pin_init <= rx_init;
    pin_init_ack <= rx_init_ack;
    pin_rx_up <= rx_rx_up;
    pin_ctl_crc <= rx_ctl_crc;
  end

  // CONTROL WORD CHECK
  logic [21:0] control_word;
  logic        control_ok;
  logic        control_error;

  assign control_word = {pin_beat, pin_ack_valid, pin_ack_seq, pin_init, pin_init_ack, pin_rx_up};
  assign control_ok = crc32_control(control_word) == pin_ctl_crc;

  // The word is judged with the monitor state that its own beat has not changed yet.
  always_ff @(posedge clk) begin
    if (reset) begin
      control <= '0;
      control_error <= 1'b0;
    end else begin
      control.usable <= control_ok & up;
      control.ack_valid <= pin_ack_valid;
      control.ack_seq <= pin_ack_seq;
      control.init <= pin_init;
      control.init_ack <= pin_init_ack;
      control.rx_up <= pin_rx_up;
      control_error <= ~control_ok;
    end
  end

  lfs_beat_monitor u_monitor (
    .clk        (clk),
    .reset      (reset),
    .window_min (window_min),
    .window_max (window_max),
    .requalify  (requalify),
    .beat       (pin_beat & control_ok),
    .up         (up)
  );

  // FRAME CHECK, FIRST STAGE
  // The CRC is linear, so the low half is run from a zero register here and the
  // high half's register is carried through 136 zero bits in the second stage.
  logic [31:0]           upper_crc;
  logic [31:0]           lower_residue;
  logic [STAGE_BITS-1:0] stage_in;
  logic [STAGE_BITS-1:0] stage_word;

  assign upper_crc = crc32_136(CRC_INIT, {pin_seq, pin_data[255:136]});
  assign lower_residue = crc32_136(32'h0, pin_data[135:0]) ^ pin_crc;
  assign stage_in = {pin_seq, pin_data, upper_crc, lower_residue};

  logic checked_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= pin_valid;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_stage
    localparam int LOW = slice * SLICE_BITS;
    localparam int WIDTH = (STAGE_BITS - LOW < SLICE_BITS) ? STAGE_BITS - LOW : SLICE_BITS;

    logic             gated_clk;
    logic [WIDTH-1:0] slice_word;

    lfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slice_word <= stage_in[LOW +: WIDTH];
    end

    assign stage_word[LOW +: WIDTH] = slice_word;
  end

  // FRAME CHECK, SECOND STAGE
  logic [31:0] stage_upper_crc;
  logic [31:0] stage_lower_residue;
  logic        frame_ok;
  logic        frame_error;

  assign frame_seq = stage_word[STAGE_BITS-1 -: 16];
  assign frame_data = stage_word[64 +: 256];
  assign stage_upper_crc = stage_word[32 +: 32];
  assign stage_lower_residue = stage_word[0 +: 32];
  assign frame_ok = crc32_136(stage_upper_crc, 136'h0) == stage_lower_residue;
  // A rail that is down offers nothing downstream, so its noise never takes a bitmap read from the other rail.
  assign frame_valid = checked_valid & up;
  assign frame_take = frame_valid & frame_ok & link_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= frame_valid & ~frame_ok;
    end
  end

  // COUNTERS
  lfs_counter u_frame_errors (
    .clk      (clk),
    .reset    (reset),
    .event_in (frame_error),
    .count    (frame_errors)
  );

  lfs_counter u_control_errors (
    .clk      (clk),
    .reset    (reset),
    .event_in (control_error),
    .count    (control_errors)
  );

endmodule
