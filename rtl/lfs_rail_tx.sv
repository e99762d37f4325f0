// Output registers of one transmit rail.
module lfs_rail_tx (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         frame_load,
  input  logic [15:0]  frame_seq,
  input  logic [255:0] frame_data,
  input  logic [31:0]  frame_crc,
  input  logic [21:0]  control,
  input  logic [31:0]  control_crc,
  output logic         tx_valid,
  output logic [15:0]  tx_seq,
  output logic [255:0] tx_data,
  output logic [31:0]  tx_crc,
  output logic         tx_beat,
  output logic         tx_ack_valid,
  output logic [15:0]  tx_ack_seq,
  output logic         tx_init,
  output logic         tx_init_ack,
  output logic [1:0]   tx_rx_up,
  output logic [31:0]  tx_ctl_crc
);

  // FRAME
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= frame_load;
    end
  end

  for (genvar slice = 0; slice < 10; slice++) begin : g_frame_slice
    logic gated_clk;

    lfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (frame_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (slice < 8) begin : g_data
      logic [31:0] slice_data;

      always_ff @(posedge gated_clk) begin
        slice_data <= frame_data[slice*32 +: 32];
      end

      assign tx_data[slice*32 +: 32] = slice_data;
    end else if (slice == 8) begin : g_crc
      always_ff @(posedge gated_clk) begin
        tx_crc <= frame_crc;
      end
    end else begin : g_seq
      always_ff @(posedge gated_clk) begin
        tx_seq <= frame_seq;
      end
    end
  end

  // CONTROL WORD
  always_ff @(posedge clk) begin
    if (reset) begin
      {tx_beat, tx_ack_valid, tx_ack_seq, tx_init, tx_init_ack, tx_rx_up} <= '0;
      tx_ctl_crc <= '0;
    end else begin
      {tx_beat, tx_ack_valid, tx_ack_seq, tx_init, tx_init_ack, tx_rx_up} <= control;
      tx_ctl_crc <= control_crc;
    end
  end

endmodule
