// Four-state reset check: every control output is known once the resets have acted.
`timescale 1ns/1ps
module reset_sim_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  wire         tun_tx_ready;
  wire         tun_rx_valid;
  wire [15:0]  tun_rx_seq;
  wire [255:0] tun_rx_data;
  wire         tun_rx_active;
  wire         rail_a_tx_valid, rail_b_tx_valid;
  wire [15:0]  rail_a_tx_seq, rail_b_tx_seq;
  wire [255:0] rail_a_tx_data, rail_b_tx_data;
  wire [31:0]  rail_a_tx_crc, rail_b_tx_crc;
  wire         rail_a_tx_beat, rail_b_tx_beat;
  wire         rail_a_tx_ack_valid, rail_b_tx_ack_valid;
  wire [15:0]  rail_a_tx_ack_seq, rail_b_tx_ack_seq;
  wire         rail_a_tx_init, rail_b_tx_init;
  wire         rail_a_tx_init_ack, rail_b_tx_init_ack;
  wire [1:0]   rail_a_tx_rx_up, rail_b_tx_rx_up;
  wire [31:0]  rail_a_tx_ctl_crc, rail_b_tx_ctl_crc;
  wire         ring_out_valid, ring_out_write, ring_out_done;
  wire [3:0]   ring_out_node;
  wire [7:0]   ring_out_addr;
  wire [31:0]  ring_out_data;
  wire [7:0]   scan_out;

  bohinj_lfs dut (
    .clk(clk), .ring_clk(ring_clk), .scan_clk(1'b0), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out),
    .tun_tx_valid(1'b0), .tun_tx_data(256'h0), .tun_tx_ready(tun_tx_ready),
    .tun_rx_valid(tun_rx_valid), .tun_rx_seq(tun_rx_seq), .tun_rx_data(tun_rx_data), .tun_rx_active(tun_rx_active),
    .rail_a_tx_valid(rail_a_tx_valid), .rail_a_tx_seq(rail_a_tx_seq), .rail_a_tx_data(rail_a_tx_data),
    .rail_a_tx_crc(rail_a_tx_crc), .rail_a_tx_beat(rail_a_tx_beat), .rail_a_tx_ack_valid(rail_a_tx_ack_valid),
    .rail_a_tx_ack_seq(rail_a_tx_ack_seq), .rail_a_tx_init(rail_a_tx_init), .rail_a_tx_init_ack(rail_a_tx_init_ack),
    .rail_a_tx_rx_up(rail_a_tx_rx_up), .rail_a_tx_ctl_crc(rail_a_tx_ctl_crc),
    .rail_a_rx_valid(1'b0), .rail_a_rx_seq(16'h0), .rail_a_rx_data(256'h0), .rail_a_rx_crc(32'h0),
    .rail_a_rx_beat(1'b0), .rail_a_rx_ack_valid(1'b0), .rail_a_rx_ack_seq(16'h0), .rail_a_rx_init(1'b0),
    .rail_a_rx_init_ack(1'b0), .rail_a_rx_rx_up(2'b00), .rail_a_rx_ctl_crc(32'h0),
    .rail_b_tx_valid(rail_b_tx_valid), .rail_b_tx_seq(rail_b_tx_seq), .rail_b_tx_data(rail_b_tx_data),
    .rail_b_tx_crc(rail_b_tx_crc), .rail_b_tx_beat(rail_b_tx_beat), .rail_b_tx_ack_valid(rail_b_tx_ack_valid),
    .rail_b_tx_ack_seq(rail_b_tx_ack_seq), .rail_b_tx_init(rail_b_tx_init), .rail_b_tx_init_ack(rail_b_tx_init_ack),
    .rail_b_tx_rx_up(rail_b_tx_rx_up), .rail_b_tx_ctl_crc(rail_b_tx_ctl_crc),
    .rail_b_rx_valid(1'b0), .rail_b_rx_seq(16'h0), .rail_b_rx_data(256'h0), .rail_b_rx_crc(32'h0),
    .rail_b_rx_beat(1'b0), .rail_b_rx_ack_valid(1'b0), .rail_b_rx_ack_seq(16'h0), .rail_b_rx_init(1'b0),
    .rail_b_rx_init_ack(1'b0), .rail_b_rx_rx_up(2'b00), .rail_b_rx_ctl_crc(32'h0),
    .ring_in_valid(1'b0), .ring_in_write(1'b0), .ring_in_node(4'h0), .ring_in_addr(8'h00), .ring_in_data(32'h0),
    .ring_in_done(1'b0), .ring_node_id(4'h3),
    .ring_out_valid(ring_out_valid), .ring_out_write(ring_out_write), .ring_out_node(ring_out_node),
    .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data), .ring_out_done(ring_out_done)
  );

  // CONTROL OUTPUTS
  wire [147:0] core_controls = {
    tun_tx_ready, tun_rx_valid, tun_rx_active,
    rail_a_tx_valid, rail_a_tx_beat, rail_a_tx_ack_valid, rail_a_tx_ack_seq, rail_a_tx_init, rail_a_tx_init_ack,
    rail_a_tx_rx_up, rail_a_tx_ctl_crc,
    rail_b_tx_valid, rail_b_tx_beat, rail_b_tx_ack_valid, rail_b_tx_ack_seq, rail_b_tx_init, rail_b_tx_init_ack,
    rail_b_tx_rx_up, rail_b_tx_ctl_crc, scan_out};
  wire [2:0] ring_controls = {ring_out_valid, ring_out_write, ring_out_done};

  integer unknown = 0;
  integer wrong = 0;
  integer checked = 0;
  logic checking = 1'b0;
  // QUIET is judged from 8 clk cycles after the release of rst_n, which covers its synchronizer, the subsystems'
  // reset copies and the output registers; before that the outputs hold their reset values.
  logic quiet_checking = 1'b0;
  logic [31:0] trace = 32'h0;

  // Values that the interface fixes in QUIET with nothing received: no frame, no tunnel word, init without
  // init_ack, no acknowledgment and both receive monitors down.
  wire [11:0] quiet_controls = {tun_tx_ready, tun_rx_valid, tun_rx_active, rail_a_tx_valid, rail_b_tx_valid,
    rail_a_tx_init, rail_b_tx_init, rail_a_tx_init_ack, rail_b_tx_init_ack, rail_a_tx_ack_valid,
    rail_b_tx_ack_valid, |{rail_a_tx_rx_up, rail_b_tx_rx_up}};

  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      trace = {trace[30:0], trace[31]} ^ core_controls[31:0] ^ core_controls[63:32] ^ core_controls[95:64]
              ^ core_controls[127:96] ^ {12'h0, core_controls[147:128]};
      if ((^core_controls) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("RESET_SIM unknown core control output at %0.3f ns: %b", $realtime, core_controls);
      end else if (quiet_checking && quiet_controls !== 12'b000_00_11_00_00_0) begin
        wrong = wrong + 1;
        if (wrong <= 5) $display("RESET_SIM core control outputs at %0.3f ns are not those of QUIET: %b", $realtime,
                                 quiet_controls);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      checked = checked + 1;
      if ((^ring_controls) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("RESET_SIM unknown ring control output at %0.3f ns: %b", $realtime, ring_controls);
      end
    end
  end

  // RESETS
  // Both resets assert at time zero and are released after the given number of cycles of their own clock, 16 of clk
  // and 4 of ring_clk at the least. Each release falls on a falling edge of its clock. The check starts after four
  // edges of each clock, while ring_rst_n may still be asserted, and runs 400 ns past the later release.
  int core_cycles = 16;
  int ring_cycles = 4;

  // A Verilator run from random state keeps the design's assertions off until both resets have ended.
  int seed = 0;

  initial begin
`ifdef VERILATOR
    $assertoff;
`endif
    if ($value$plusargs("verilator+seed+%d", seed)) $display("RESET_SIM start from random state, seed %0d", seed);
    else $display("RESET_SIM start from the four-state unknown state");
    void'($value$plusargs("core_reset_cycles=%d", core_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_cycles));
    if (core_cycles < 16 || ring_cycles < 4) begin
      $display("RESET_SIM FAIL reset shorter than its minimum length");
      $finish;
    end
    fork
      #(core_cycles * 1.0) rst_n = 1'b1;
      #(ring_cycles * 4.0) ring_rst_n = 1'b1;
      #17 checking = 1'b1;
      #(core_cycles * 1.0 + 8.0) quiet_checking = 1'b1;
    join
`ifdef VERILATOR
    #4 $asserton;
    #396;
`else
    #400;
`endif
    if (checked == 0) $display("RESET_SIM FAIL nothing was checked");
    else if (unknown != 0) $display("RESET_SIM FAIL %0d unknown samples of %0d", unknown, checked);
    else if (wrong != 0) $display("RESET_SIM FAIL %0d samples of %0d not in QUIET", wrong, checked);
    else $display("RESET_SIM PASS %0d samples, resets of %0d clk and %0d ring_clk cycles, trace %08h", checked,
                  core_cycles, ring_cycles, trace);
    $finish;
  end

endmodule
