// Tunnel transmit input register and ready flop.
module lfs_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         link_active,
  input  logic         peer_active,
  input  logic         replaying_next,
  input  logic [1:0]   tx_ok_next,
  input  logic         room_next,       // fewer than 2,048 unacknowledged after this edge
  input  logic         tun_tx_valid,
  input  logic [255:0] tun_tx_data,
  output logic         tun_tx_ready,
  output logic         accept,
  output logic         word_valid,
  output logic [255:0] word_data
);

  assign accept = tun_tx_valid && tun_tx_ready;

  // READY
  // Ready is loaded from the next values of the replay state, the rail enables and the store count, so that it
  // matches them in every cycle and no accepted word ever has to wait for room. Link state and peer_active are
  // registers of link start and are taken as they stand, so ready follows them one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      tun_tx_ready <= 1'b0;
    end else begin
      tun_tx_ready <= link_active && peer_active && !replaying_next && tx_ok_next != 2'b00 && room_next;
    end
  end

  // WORD REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_word_slice
    logic        gated_clk;
    logic [31:0] slice_data;

    lfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slice_data <= tun_tx_data[slice*32 +: 32];
    end

    assign word_data[slice*32 +: 32] = slice_data;
  end

endmodule
