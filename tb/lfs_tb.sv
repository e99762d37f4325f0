module lfs_tb;
  import lfs_bench_pkg::*;

  localparam int TO_FAR = 0;
  localparam int TO_BLOCK = 1;

  // CLOCKS
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = !clk;
  end

  // 4.01 ns, within 1% of the ring period, so that the phase between the clocks drifts through every value
  initial begin
    #(0.37);
    forever #(2.005) ring_clk = !ring_clk;
  end

  // Toggled only in a run that gives +scan_period_ns, with test_mode held at 0 so that the block must ignore it.
  // The scan capture check instead makes it follow ring_clk.
  real scan_period_ns = 0.0;
  logic scan_clk = 1'b0;
  bit scan_follows_ring = 1'b0;

  initial begin
    if ($value$plusargs("scan_period_ns=%f", scan_period_ns) && scan_period_ns > 0.0) begin
      #(1.13);
      forever #(scan_period_ns / 2.0) scan_clk = !scan_clk;
    end
  end

  always @(ring_clk) begin
    if (scan_follows_ring) begin
      scan_clk = ring_clk;
    end
  end

  // TEST PORTS
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  // RESETS
  // Released at time zero and asserted just after, so that an asynchronous reset sees a falling edge
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic far_reset = 1'b1;

  // START STATE
  // A run given +verilator+rand+reset+2 starts from random state, so every assertion stays off until both resets have
  // acted and ended. The seed is printed so that the start can be repeated.
  int start_seed = 0;
  int start_fill = 0;

  initial begin
    $assertoff;
    void'($value$plusargs("verilator+seed+%d", start_seed));
    void'($value$plusargs("verilator+rand+reset+%d", start_fill));
    $display("start state: %s, seed %0d", start_fill == 2 ? "random" : start_fill == 1 ? "all ones" : "zeros", start_seed);
    wait (rst_n === 1'b0);
    wait (ring_rst_n === 1'b0);
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (4) @(posedge clk);
    $asserton;
  end

  // BLOCK PORTS
  logic         tun_tx_valid = 1'b0;
  logic [255:0] tun_tx_data = '0;
  logic [255:0] offered_data = '0;   // tun_tx_data as the next edge samples it
  logic         tun_tx_ready;
  logic         tun_rx_valid;
  logic [15:0]  tun_rx_seq;
  logic [255:0] tun_rx_data;
  logic         tun_rx_active;
  logic [7:0]   scan_out;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [3:0]   ring_in_node;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_in_done;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [3:0]   ring_out_node;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         ring_out_done;
  logic [3:0]   ring_node = 4'd6;
  rail_word_t   block_a_tx;
  rail_word_t   block_b_tx;
  rail_word_t   block_a_rx;
  rail_word_t   block_b_rx;

  // A build may set the buffer depth, so that the bench also runs at the smaller depths that the block allows
`ifdef LFS_EB_DEPTH
  `define LFS_DUT_PARAMETERS #(.EB_DEPTH(`LFS_EB_DEPTH))
`else
  `define LFS_DUT_PARAMETERS
`endif

  bohinj_lfs `LFS_DUT_PARAMETERS dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .scan_clk            (scan_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (8'h00),
    .scan_out            (scan_out),
    .tun_tx_valid        (tun_tx_valid),
    .tun_tx_data         (tun_tx_data),
    .tun_tx_ready        (tun_tx_ready),
    .tun_rx_valid        (tun_rx_valid),
    .tun_rx_seq          (tun_rx_seq),
    .tun_rx_data         (tun_rx_data),
    .tun_rx_active       (tun_rx_active),
    .rail_a_tx_valid     (block_a_tx.valid),
    .rail_a_tx_seq       (block_a_tx.seq),
    .rail_a_tx_data      (block_a_tx.data),
    .rail_a_tx_crc       (block_a_tx.crc),
    .rail_a_tx_beat      (block_a_tx.beat),
    .rail_a_tx_ack_valid (block_a_tx.ack_valid),
    .rail_a_tx_ack_seq   (block_a_tx.ack_seq),
    .rail_a_tx_init      (block_a_tx.init),
    .rail_a_tx_init_ack  (block_a_tx.init_ack),
    .rail_a_tx_rx_up     (block_a_tx.rx_up),
    .rail_a_tx_ctl_crc   (block_a_tx.ctl_crc),
    .rail_a_rx_valid     (block_a_rx.valid),
    .rail_a_rx_seq       (block_a_rx.seq),
    .rail_a_rx_data      (block_a_rx.data),
    .rail_a_rx_crc       (block_a_rx.crc),
    .rail_a_rx_beat      (block_a_rx.beat),
    .rail_a_rx_ack_valid (block_a_rx.ack_valid),
    .rail_a_rx_ack_seq   (block_a_rx.ack_seq),
    .rail_a_rx_init      (block_a_rx.init),
    .rail_a_rx_init_ack  (block_a_rx.init_ack),
    .rail_a_rx_rx_up     (block_a_rx.rx_up),
    .rail_a_rx_ctl_crc   (block_a_rx.ctl_crc),
    .rail_b_tx_valid     (block_b_tx.valid),
    .rail_b_tx_seq       (block_b_tx.seq),
    .rail_b_tx_data      (block_b_tx.data),
    .rail_b_tx_crc       (block_b_tx.crc),
    .rail_b_tx_beat      (block_b_tx.beat),
    .rail_b_tx_ack_valid (block_b_tx.ack_valid),
    .rail_b_tx_ack_seq   (block_b_tx.ack_seq),
    .rail_b_tx_init      (block_b_tx.init),
    .rail_b_tx_init_ack  (block_b_tx.init_ack),
    .rail_b_tx_rx_up     (block_b_tx.rx_up),
    .rail_b_tx_ctl_crc   (block_b_tx.ctl_crc),
    .rail_b_rx_valid     (block_b_rx.valid),
    .rail_b_rx_seq       (block_b_rx.seq),
    .rail_b_rx_data      (block_b_rx.data),
    .rail_b_rx_crc       (block_b_rx.crc),
    .rail_b_rx_beat      (block_b_rx.beat),
    .rail_b_rx_ack_valid (block_b_rx.ack_valid),
    .rail_b_rx_ack_seq   (block_b_rx.ack_seq),
    .rail_b_rx_init      (block_b_rx.init),
    .rail_b_rx_init_ack  (block_b_rx.init_ack),
    .rail_b_rx_rx_up     (block_b_rx.rx_up),
    .rail_b_rx_ctl_crc   (block_b_rx.ctl_crc),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_node        (ring_in_node),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_in_done        (ring_in_done),
    .ring_node_id        (ring_node),
    .ring_out_valid      (ring_out_valid),
    .ring_out_write      (ring_out_write),
    .ring_out_node       (ring_out_node),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data),
    .ring_out_done       (ring_out_done)
  );

  // FAR END
  timing_t      timing_far = TIMING_DEFAULT;
  bit           far_ack_hold = 1'b0;
  rail_word_t   far_a_rx;
  rail_word_t   far_b_rx;
  rail_word_t   far_a_tx;
  rail_word_t   far_b_tx;
  logic         far_tx_valid = 1'b0;
  logic [255:0] far_tx_data = '0;
  logic         far_tx_ready;
  logic         far_rx_valid;
  logic [15:0]  far_rx_seq;
  logic [255:0] far_rx_data;
  logic         far_rx_active;
  status_t      far_status;

  lfs_reference #(.FALLING_EDGE(1'b1), .BUFFER_DEPTH(64)) far (
    .clk          (clk),
    .reset        (far_reset),
    .timing       (timing_far),
    .configured   (1'b1),
    .ack_hold     (far_ack_hold),
    .rail_a_rx    (far_a_rx),
    .rail_b_rx    (far_b_rx),
    .rail_a_tx    (far_a_tx),
    .rail_b_tx    (far_b_tx),
    .tun_tx_valid (far_tx_valid),
    .tun_tx_data  (far_tx_data),
    .tun_tx_ready (far_tx_ready),
    .tun_rx_valid (far_rx_valid),
    .tun_rx_seq   (far_rx_seq),
    .tun_rx_data  (far_rx_data),
    .tun_rx_active(far_rx_active),
    .status       (far_status)
  );

  // CHANNELS, one per rail and direction
  lfs_channel to_far_a (.clk(clk), .in_word(block_a_tx), .out_word(far_a_rx));
  lfs_channel to_far_b (.clk(clk), .in_word(block_b_tx), .out_word(far_b_rx));
  lfs_channel to_block_a (.clk(clk), .in_word(far_a_tx), .out_word(block_a_rx));
  lfs_channel to_block_b (.clk(clk), .in_word(far_b_tx), .out_word(block_b_rx));

  // RING MASTER
  lfs_ring_master ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .node_id       (ring_node),
    .ring_in_valid (ring_in_valid),
    .ring_in_write (ring_in_write),
    .ring_in_node  (ring_in_node),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_in_done  (ring_in_done),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_node (ring_out_node),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .ring_out_done (ring_out_done)
  );

  // PORT CHECKS
  timing_t timing_block = TIMING_DEFAULT;
  bit timing_settled = 1'b1;
  longint delivered_to_block_cum;

  lfs_port_checker ports (
    .clk              (clk),
    .rst_n            (rst_n),
    .timing           (timing_block),
    .timing_settled   (timing_settled),
    .tun_tx_valid     (tun_tx_valid),
    .tun_tx_data      (offered_data),
    .tun_tx_ready     (tun_tx_ready),
    .tun_rx_valid     (tun_rx_valid),
    .tun_rx_seq       (tun_rx_seq),
    .tun_rx_data      (tun_rx_data),
    .tun_rx_active    (tun_rx_active),
    .rail_a_rx        (block_a_rx),
    .rail_b_rx        (block_b_rx),
    .rail_a_tx        (block_a_tx),
    .rail_b_tx        (block_b_tx),
    .rx_delivered_cum (delivered_to_block_cum)
  );

  // SCOREBOARDS
  logic ready_previous = 1'b0;
  logic block_reset_at_edge;
  bit bench_armed = 1'b0;
  int inactive_age = 0;
  logic block_accept;
  logic block_inactive;
  logic far_inactive;
  longint to_far_head;
  int to_far_pending;
  longint to_far_delivered;
  longint to_far_cum;
  longint to_far_lost;
  longint to_block_head;
  int to_block_pending;
  longint to_block_delivered;
  longint to_block_lost;

  assign block_reset_at_edge = ports.reset_at_edge;

  always @(posedge clk) begin
    if (block_reset_at_edge) begin
      bench_armed <= 1'b1;
    end
  end

  always @(negedge clk) begin
    ready_previous <= bench_armed && tun_tx_ready === 1'b1;
    inactive_age <= (tun_rx_active === 1'b1) ? 0 : inactive_age + 1;
  end

  assign block_accept = ready_previous && tun_tx_valid;
  assign block_inactive = block_reset_at_edge || (tun_rx_active !== 1'b1 && inactive_age >= 3);
  assign far_inactive = far_status.link_state != ACTIVE;

  lfs_scoreboard #(.NAME("block to far end")) to_far (
    .clk              (clk),
    .sender_accept    (block_accept),
    .sender_data      (offered_data),
    .sender_restart   (block_inactive),
    .receiver_valid   (far_rx_valid),
    .receiver_seq     (far_rx_seq),
    .receiver_data    (far_rx_data),
    .receiver_restart (far_inactive),
    .sender_head      (to_far_head),
    .pending          (to_far_pending),
    .delivered        (to_far_delivered),
    .delivered_cum    (to_far_cum),
    .lost_at_restart  (to_far_lost)
  );

  lfs_scoreboard #(.NAME("far end to block")) to_block (
    .clk              (clk),
    .sender_accept    (far_tx_ready && far_tx_valid),
    .sender_data      (far_tx_data),
    .sender_restart   (far_inactive),
    .receiver_valid   (tun_rx_valid === 1'b1 && bench_armed),
    .receiver_seq     (tun_rx_seq),
    .receiver_data    (tun_rx_data),
    .receiver_restart (block_inactive),
    .sender_head      (to_block_head),
    .pending          (to_block_pending),
    .delivered        (to_block_delivered),
    .delivered_cum    (delivered_to_block_cum),
    .lost_at_restart  (to_block_lost)
  );

  // TRAFFIC SOURCES
  bit block_source_on = 1'b0;
  int block_load = 100;
  int block_idle = 0;
  bit far_source_on = 1'b0;
  int far_load = 100;

  always @(negedge clk) begin
    bit offer;
    logic [255:0] word;
    offer = block_source_on && block_idle == 0 && (block_load >= 100 || ($urandom % 100) < block_load);
    if (block_idle > 0) begin
      block_idle--;
    end
    word = offer ? random_word() : offered_data;
    tun_tx_valid <= offer;
    offered_data <= word;
    tun_tx_data <= word;
    offer = far_source_on && (far_load >= 100 || ($urandom % 100) < far_load);
    far_tx_valid <= offer;
    if (offer) begin
      far_tx_data <= random_word();
    end
  end

  // Only the value at the edge is defined, so the data pins are inverted from shortly after each edge until the
  // next word is driven. A register that samples them at any other time takes the wrong word.
  always @(posedge clk) begin
    #(period_ns * 0.3);
    tun_tx_data = ~offered_data;
  end

  // LINK EVENTS AT THE PINS
  int active_falls = 0;
  int active_rises = 0;
  int active_run = 0;
  int far_quiet_entries = 0;
  int far_restarts_seen = 0;
  bit active_seen = 1'b0;
  logic [1:0] far_state_seen = QUIET;
  longint last_answer_in = 0;   // last good init_ack from an ACTIVE far end at the block's pins

  always @(negedge clk) begin
    if (bench_armed && tun_rx_active !== 1'b1 && active_seen) begin
      active_falls++;
    end
    if (bench_armed && tun_rx_active === 1'b1 && !active_seen) begin
      active_rises++;
    end
    active_seen = bench_armed && tun_rx_active === 1'b1;
    active_run = active_seen ? active_run + 1 : 0;

    // The far end may restart only while the block is not ACTIVE, which the pin shows one edge late
    if (far.restarts != far_restarts_seen) begin
      far_restarts_seen = far.restarts;
      if (active_run > 4) begin
        fail($sformatf("the far end restarted while the block had been ACTIVE for %0d cycles", active_run));
      end
    end
    if ((block_a_rx.init_ack === 1'b1 && block_a_rx.init === 1'b0 && control_ok(block_a_rx))
        || (block_b_rx.init_ack === 1'b1 && block_b_rx.init === 1'b0 && control_ok(block_b_rx))) begin
      last_answer_in = ports.cycle;
    end
    if (far_status.link_state == QUIET && far_state_seen != QUIET) begin
      far_quiet_entries++;
    end
    far_state_seen = far_status.link_state;
    if (bench_armed && test_mode === 1'b0 && scan_out !== 8'h00) begin
      fail($sformatf("scan_out is %h in functional operation", scan_out));
    end
  end

`ifdef LFS_RESET_STRUCTURE
  // RESET STRUCTURE
  // Only a bench built with this define reaches inside the block. Whenever the reset pins move between edges, every
  // reset that the logic reads must still change at a rising edge of its own clock.
  realtime core_edge_at = 0.0;
  realtime ring_edge_at = 0.0;
  int reset_changes = 0;

  always @(posedge dut.core_clk) begin
    core_edge_at = $realtime;
  end

  always @(posedge dut.ring_domain_clk) begin
    ring_edge_at = $realtime;
  end

  always @(dut.receive_reset or dut.transmit_reset or dut.link_reset or dut.crossing_reset) begin
    reset_changes++;
    if ($realtime != core_edge_at) begin
      fail($sformatf("a core reset changed %0.3f ns after the last core clock edge: receive %b, transmit %b, link %b, crossing %b",
                     $realtime - core_edge_at, dut.receive_reset, dut.transmit_reset, dut.link_reset, dut.crossing_reset));
    end
  end

  always @(dut.ring_reset) begin
    reset_changes++;
    if ($realtime != ring_edge_at) begin
      fail($sformatf("the ring reset changed to %b %0.3f ns after the last ring clock edge", dut.ring_reset,
                     $realtime - ring_edge_at));
    end
  end
`endif

  // WATCHDOG
  longint watchdog_cycles = 200000;

  always @(negedge clk) begin
    if (ports.cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // COMMON TASKS
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] reply;
    bit lost;
    ring.access(1'b1, addr, data, reply, lost);
    if (lost) begin
      fail($sformatf("ring write of 0x%02h was lost", addr));
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit lost;
    ring.access(1'b0, addr, 32'h0, data, lost);
    if (lost) begin
      fail($sformatf("ring read of 0x%02h was lost", addr));
    end
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, value, expected,
                     mask));
    end
  endtask

  task automatic expect_count(input string what, input int value, input int low, input int high);
    if (value < low || value > high) begin
      fail($sformatf("%s is %0d, expected %0d to %0d", what, value, low, high));
    end
  endtask

  function automatic timing_t short_timing(input int slow_latency);
    timing_t timing;
    timing.beat_period = 16'd16;
    timing.window_min = 16'd15;
    timing.window_max = 16'd17;
    timing.requalify = 4'd2;
    timing.replay_timeout = 16'd1024;
    timing.guard_time = 16'(2 * slow_latency + 96);
    timing.quiet_time = 16'(4 * slow_latency + 192);
    timing.ack_interval = 16'd16;
    return timing;
  endfunction

  // Writes every timing register; the block is expected to use the values once they have crossed
  task automatic program_timing(input timing_t timing);
    timing_settled = 1'b0;
    reg_write(ADDR_BEAT_PERIOD, 32'(timing.beat_period));
    reg_write(ADDR_BEAT_WINDOW, {timing.window_max, timing.window_min});
    reg_write(ADDR_REQUALIFY, 32'(timing.requalify));
    reg_write(ADDR_REPLAY_TIMEOUT, 32'(timing.replay_timeout));
    reg_write(ADDR_GUARD_TIME, 32'(timing.guard_time));
    reg_write(ADDR_QUIET_TIME, 32'(timing.quiet_time));
    reg_write(ADDR_ACK_INTERVAL, 32'(timing.ack_interval));
    timing_block = timing;
    ring_cycles(20);
    timing_settled = 1'b1;
  endtask

  task automatic set_latencies(input int to_far_a_cycles, input int to_far_b_cycles, input int to_block_a_cycles,
                               input int to_block_b_cycles);
    to_far_a.latency = to_far_a_cycles;
    to_far_b.latency = to_far_b_cycles;
    to_block_a.latency = to_block_a_cycles;
    to_block_b.latency = to_block_b_cycles;
  endtask

  task automatic set_cut(input int direction, input int rail, input bit value);
    case ({direction[0], rail[0]})
      2'b00: to_far_a.cut = value;
      2'b01: to_far_b.cut = value;
      2'b10: to_block_a.cut = value;
      default: to_block_b.cut = value;
    endcase
  endtask

  // Rail A's fiber toward the far end is cut: wait until the far end reports rail A down.
  task automatic wait_far_reports_a_down();
    int waited = 0;
    while (far_status.rx_up[0]) begin
      cycles(1);
      if (++waited > 400) begin
        fail("the far end never reported rail A down");
        break;
      end
    end
  endtask

  task automatic wait_until_ready(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(tun_rx_active === 1'b1 && far_status.link_state == ACTIVE && tun_tx_ready === 1'b1 && far_tx_ready)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: link not ready after %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  // Waits until words flow again in both directions
  task automatic wait_flowing(input int limit, input string what);
    longint to_far_start;
    longint to_block_start;
    int waited;
    waited = 0;
    to_far_start = to_far_delivered;
    to_block_start = to_block_delivered;
    while (!(tun_rx_active === 1'b1 && far_status.link_state == ACTIVE && to_far_delivered > to_far_start + 100
             && to_block_delivered > to_block_start + 100)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: words do not flow both ways after %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_rails_up(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(ports.tx_ok[0] && ports.tx_ok[1] && ports.tx_ok_age[0] > 64 && ports.tx_ok_age[1] > 64
             && far_status.tx_ok == 2'b11 && far_status.rx_up == 2'b11 && block_a_tx.rx_up == 2'b11)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: both rails not up again after %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  // Resets at time zero, the ring programmed while the core is held, then both ends released
  task automatic bring_up(input timing_t timing);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    far_reset = 1'b1;
    ring_cycles(6);
    ring_rst_n = 1'b1;
    ring_cycles(4);
    program_timing(timing);
    timing_far = timing;
    @(negedge clk);
    rst_n <= 1'b1;
    far_reset <= 1'b0;
    wait_until_ready(int'(timing.quiet_time) + 4000, "bring-up");
  endtask

  task automatic start_traffic(input int to_far_load, input int to_block_load);
    block_load = to_far_load;
    far_load = to_block_load;
    block_source_on = 1'b1;
    far_source_on = 1'b1;
  endtask

  // Stops both sources and waits until every accepted word has been delivered and acknowledged
  task automatic drain(input int limit);
    int waited;
    block_source_on = 1'b0;
    far_source_on = 1'b0;
    waited = 0;
    cycles(4);
    while (to_far_pending != 0 || to_block_pending != 0 || ports.head != ports.tail
           || far_status.head != far_status.tail) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("dangling: %0d words to the far end never delivered (%s), %0d to the block (%s), %0d unacknowledged",
                       to_far_pending, to_far.oldest(8), to_block_pending, to_block.oldest(8), ports.head - ports.tail));
        finish_run();
      end
    end
    cycles(64);
  endtask

  task automatic read_events(output int failovers, output int replays);
    logic [31:0] value;
    ring_cycles(24);
    reg_read(ADDR_EVENTS, value);
    failovers = int'(value[15:0]);
    replays = int'(value[31:16]);
  endtask

  // Error counters against what crossed the block's pins
  task automatic check_counters(input int window_errors, input bit no_drops);
    logic [31:0] value;
    ring_cycles(24);
    reg_read(ADDR_CONTROL_ERRORS, value);
    expect_count("CONTROL_ERRORS rail A", int'(value[15:0]), ports.control_errors_low[0], ports.control_errors_high[0]);
    expect_count("CONTROL_ERRORS rail B", int'(value[31:16]), ports.control_errors_low[1], ports.control_errors_high[1]);
    reg_read(ADDR_FRAME_ERRORS, value);
    expect_count("FRAME_ERRORS rail A", int'(value[15:0]), ports.frame_errors_low[0], ports.frame_errors_high[0]);
    expect_count("FRAME_ERRORS rail B", int'(value[31:16]), ports.frame_errors_low[1], ports.frame_errors_high[1]);
    reg_read(ADDR_PROTOCOL_ERRORS, value);
    expect_count("PROTOCOL_ERRORS acknowledgments", int'(value[15:0]), ports.ack_errors_low, ports.ack_errors_high);
    expect_count("PROTOCOL_ERRORS frames", int'(value[31:16]), window_errors, window_errors);
    reg_read(ADDR_BUFFER_DROPS, value);
    if (no_drops) begin
      expect_count("BUFFER_DROPS rail A", int'(value[15:0]), 0, 0);
      expect_count("BUFFER_DROPS rail B", int'(value[31:16]), 0, 0);
    end
    $display("counters: control errors %0d/%0d, buffer drops %0d/%0d", ports.control_errors_high[0],
             ports.control_errors_high[1], value[15:0], value[31:16]);
  endtask

  // Pointers once the link is quiet
  task automatic check_pointers();
    ring_cycles(24);
    expect_register(ADDR_TX_POINTERS, {ports.head[15:0], ports.head[15:0]}, 32'hFFFF_FFFF, "TX_POINTERS after drain");
    expect_register(ADDR_RX_POINTERS, {delivered_to_block_cum[15:0], delivered_to_block_cum[15:0]}, 32'hFFFF_FFFF,
                    "RX_POINTERS after drain");
    expect_register(ADDR_LINK_STATUS, 32'h0000_00BE, 32'h0000_00FF, "LINK_STATUS with both rails up");
  endtask

  task automatic finish_run();
    $display("words: %0d to the far end, %0d to the block, %0d and %0d lost at link restarts, %0d replays seen",
             to_far_delivered, to_block_delivered, to_far_lost, to_block_lost, ports.replays_seen);
    $display("checks: %0d rx_up cycles, %0d beat intervals, %0d acknowledgments (%0d values), %0d frames,", ports.up_checks,
             ports.beat_checks, ports.claim_checks, ports.ack_value_checks, ports.frame_checks);
    $display("checks: %0d ring reads, %0d failovers timed", ring.checked_reads, ports.failovers_checked);
`ifdef LFS_RESET_STRUCTURE
    $display("checks: %0d changes of the subsystem resets", reset_changes);
    if (reset_changes == 0) begin
      fail("no subsystem reset changed, so the reset structure was not checked");
    end
`endif
    $display("FIGURE cycles %0d", ports.cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  // RUNS
  // PULSES AND PROBES
  int block_acks = 0;

  always @(negedge clk) begin
    if (bench_armed && block_a_tx.ack_valid === 1'b1) begin
      block_acks++;
    end
  end

  // Asserted between clock edges and held for the given number of rising edges
  task automatic core_reset_pulse(input int length);
    @(posedge clk);
    #(0.25);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(0.25);
    rst_n = 1'b1;
  endtask

  // The ring reset pin moves 100 ps before a ring_clk edge. The ring master samples it at the edge, so a change at the
  // edge itself could leave its model of the node one edge apart from the block.
  task automatic drive_ring_reset(input logic value);
    @(negedge ring_clk);
    #(1.905);
    ring_rst_n = value;
  endtask

  task automatic ring_reset_pulse(input int length);
    drive_ring_reset(1'b0);
    repeat (length) @(posedge ring_clk);
    drive_ring_reset(1'b1);
  endtask

  task automatic far_reset_pulse(input int length);
    @(negedge clk);
    far_reset <= 1'b1;
    cycles(length);
    far_reset <= 1'b0;
  endtask

  // A frame lost on both rails toward the far end must come back by the replay timer
  task automatic timeout_probe(input int timeout);
    longint target;
    longint stopped;
    longint lateness;
    int replays_start;
    int waited;
    target = ports.head + 40;
    to_far_a.drop_seq = target[15:0];
    to_far_b.drop_seq = target[15:0];
    to_far_a.drop_seq_armed = 1'b1;
    to_far_b.drop_seq_armed = 1'b1;
    waited = 0;
    while (ports.tail != target) begin
      cycles(1);
      if (++waited > 3000) begin
        fail($sformatf("timeout probe: unacknowledged words never reached %0d", target[15:0]));
        return;
      end
    end
    stopped = ports.tail_moved;
    replays_start = ports.replays_seen;
    waited = 0;
    while (ports.replays_seen == replays_start) begin
      cycles(1);
      if (++waited > timeout + 1000) begin
        fail($sformatf("no replay %0d cycles after the tail stopped, REPLAY_TIMEOUT is %0d", waited, timeout));
        return;
      end
    end
    lateness = ports.last_replay_cycle - stopped;
    $display("replay timer: first replayed frame %0d cycles after the tail stopped, REPLAY_TIMEOUT %0d", lateness, timeout);
    if (lateness < timeout - 2 || lateness > timeout + 24) begin
      fail($sformatf("timeout replay %0d cycles after the tail stopped, REPLAY_TIMEOUT is %0d", lateness, timeout));
    end
    if (ports.last_replay_index != target) begin
      fail($sformatf("timeout replay starts at %0d, not at the lost frame %0d", ports.last_replay_index[15:0], target[15:0]));
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    localparam int WINDOW_CYCLES = 20000;
    timing_t timing;
    longint accepted_start;
    longint far_start;
    longint block_start;
    longint counts [3];
    real start_ns;
    real window_ns;
    real lowest;
    int failovers_start;
    int replays_start;
    int failovers_end;
    int replays_end;

    watchdog_cycles = 40000;
    timing = short_timing(24);
    set_latencies(24, 24, 24, 24);
    bring_up(timing);
    start_traffic(100, 100);
    cycles(1000);
    read_events(failovers_start, replays_start);

    // STEADY WINDOW
    @(negedge clk);
    accepted_start = ports.accepted_total;
    far_start = to_far_delivered;
    block_start = to_block_delivered;
    start_ns = $realtime;
    cycles(WINDOW_CYCLES);
    window_ns = $realtime - start_ns;
    counts[0] = ports.accepted_total - accepted_start;
    counts[1] = to_far_delivered - far_start;
    counts[2] = to_block_delivered - block_start;
    lowest = 1.0e9;
    foreach (counts[i]) begin
      if (real'(counts[i]) * 256.0 / window_ns < lowest) begin
        lowest = real'(counts[i]) * 256.0 / window_ns;
      end
      if (counts[i] != WINDOW_CYCLES) begin
        fail($sformatf("steady window of %0d cycles moved %0d words (accepted, delivered far, delivered here: %0d %0d %0d)",
                       WINDOW_CYCLES, counts[i], counts[0], counts[1], counts[2]));
      end
    end
    $display("steady window %0d cycles, %0.1f ns: %0d words accepted, %0d delivered at the far end, %0d delivered here",
             WINDOW_CYCLES, window_ns, counts[0], counts[1], counts[2]);
    $display("FIGURE throughput_gbps %0.1f", lowest);

    drain(4000);
    read_events(failovers_end, replays_end);
    if (failovers_end != failovers_start || replays_end != replays_start || ports.replays_seen != 0) begin
      fail($sformatf("steady traffic without loss counted %0d failovers and %0d replays, %0d seen",
                     failovers_end - failovers_start, replays_end - replays_start, ports.replays_seen));
    end
    check_counters(0, 1'b1);
    check_pointers();
  endtask

  // LOSS
  task automatic run_loss();
    int peak;
    int outstanding;

    watchdog_cycles = 60000;
    set_latencies(20, 20, 20, 20);
    bring_up(short_timing(24));
    ports.check_ack_values = 1'b1;
    start_traffic(92, 92);

    // Single losses and short bursts, with rail B behind rail A by 0 to 5 cycles
    for (int skew = 0; skew <= 5; skew++) begin
      to_block_b.latency = 20 + skew;
      to_far_b.latency = 20 + skew;
      cycles(200);
      repeat (10) begin
        to_block_a.drop_frames = 1 + ($urandom % 3);
        cycles(50 + $urandom % 50);
        to_block_b.drop_frames = 1 + ($urandom % 2);
        cycles(50 + $urandom % 50);
        to_far_a.drop_frames = 1 + ($urandom % 3);
        cycles(40);
      end
    end

    // Recurring losses on rail A with rail B 400 cycles behind
    to_block_b.latency = 420;
    to_far_b.latency = 420;
    cycles(1200);
    peak = 0;
    repeat (20) begin
      to_block_a.drop_frames = 1;
      for (int i = 0; i < 300; i++) begin
        @(negedge clk);
        outstanding = int'(far_status.head - far_status.tail);
        if (outstanding > peak) begin
          peak = outstanding;
        end
      end
    end
    $display("far end outstanding peaks at %0d words with recurring losses and rail B 400 cycles behind", peak);
    if (peak > 400 + 2 * 20 + 160) begin
      fail($sformatf("acknowledgments lag: the far end had %0d words outstanding", peak));
    end
    cycles(600);
    outstanding = int'(far_status.head - far_status.tail);
    if (outstanding > 120) begin
      fail($sformatf("the far end's outstanding count stays at %0d after the losses stop", outstanding));
    end

    // A frame lost on both rails holds cum while single losses open more gaps behind it
    to_block_b.latency = 23;
    to_far_b.latency = 23;
    cycles(800);
    begin
      longint target;
      target = to_block_head + 20;
      to_block_a.drop_seq = target[15:0];
      to_block_b.drop_seq = target[15:0];
      to_block_a.drop_seq_armed = 1'b1;
      to_block_b.drop_seq_armed = 1'b1;
    end
    repeat (12) begin
      cycles(60);
      to_block_a.drop_frames = 1;
    end
    cycles(1500);
    outstanding = int'(far_status.head - far_status.tail);
    if (outstanding > 120) begin
      fail($sformatf("the far end's outstanding count stays at %0d once the replay has filled the oldest gap", outstanding));
    end

    // A frame lost on both rails, and its replayed copy lost again on rail A, with rail B 4 to 7 cycles behind. In
    // the replay both rails bring frames of the open window in every cycle, so at one of these skews rail B's copy
    // reaches its head in a cycle where rail A's next frame reads the same bitmap bank. Rail B's copy must fill the
    // gap without a second timeout replay.
    for (int skew = 4; skew <= 7; skew++) begin
      longint target;
      int replays_start;
      int waited;

      to_block_b.latency = 20 + skew;
      to_far_b.latency = 20 + skew;
      cycles(800);
      replays_start = int'(far_status.replays);
      target = to_block_head + 20;
      to_block_a.drop_seq = target[15:0];
      to_block_b.drop_seq = target[15:0];
      to_block_a.drop_seq_armed = 1'b1;
      to_block_b.drop_seq_armed = 1'b1;
      waited = 0;
      while (to_block_a.drop_seq_armed || to_block_b.drop_seq_armed) begin
        cycles(1);
        if (++waited > 400) begin
          fail($sformatf("frame %0d never reached the channels, rail B %0d cycles behind", target[15:0], skew));
          break;
        end
      end
      to_block_a.drop_seq_armed = 1'b1;
      waited = 0;
      while (int'(far_status.replays) == replays_start) begin
        cycles(1);
        if (++waited > int'(timing_block.replay_timeout) + 400) begin
          fail($sformatf("frame %0d lost on both rails started no timeout replay, rail B %0d cycles behind",
                         target[15:0], skew));
          break;
        end
      end
      cycles(int'(timing_block.replay_timeout) + 400);
      outstanding = int'(far_status.head - far_status.tail);
      $display("frame %0d lost on both rails and again on rail A in the replay, rail B %0d cycles behind: %0d replays, %0d outstanding",
               target[15:0], skew, int'(far_status.replays) - replays_start, outstanding);
      if (to_block_a.drop_seq_armed) begin
        fail($sformatf("the replayed copy of frame %0d never reached rail A, rail B %0d cycles behind", target[15:0], skew));
      end
      if (int'(far_status.replays) != replays_start + 1 || outstanding > 120) begin
        fail($sformatf("frame %0d, lost on rail A twice and kept by rail B, took %0d timeout replays (%0d outstanding), rail B %0d cycles behind",
                       target[15:0], int'(far_status.replays) - replays_start, outstanding, skew));
      end
    end
    drain(8000);
    check_counters(0, 1'b0);
  endtask

  // BURST
  task automatic run_burst();
    logic [31:0] drops;
    int lengths [8] = '{1, 2, 3, 4, 5, 6, 8, 12};

    watchdog_cycles = 40000;
    set_latencies(20, 20, 20, 32);
    bring_up(short_timing(32));
    start_traffic(100, 100);
    cycles(400);

    // Bursts on the leading rail at full load, up to and beyond the buffer depth
    foreach (lengths[i]) begin
      to_block_a.drop_frames = lengths[i];
      to_far_a.drop_frames = lengths[i];
      cycles(400);
      far_source_on = 1'b0;
      block_source_on = 1'b0;
      cycles(40);
      far_source_on = 1'b1;
      block_source_on = 1'b1;
      cycles(100);
    end

    // The same without skew, and bursts that overlap on both rails
    to_block_b.latency = 20;
    cycles(200);
    foreach (lengths[i]) begin
      to_block_a.drop_frames = lengths[i];
      cycles(150);
    end
    to_block_a.drop_frames = 5;
    to_block_b.drop_frames = 5;
    cycles(2000);
    drain(6000);
    reg_read(ADDR_BUFFER_DROPS, drops);
    $display("buffer drops after bursts: rail A %0d, rail B %0d", drops[15:0], drops[31:16]);
    if (drops == 0) begin
      fail("bursts beyond EB_DEPTH at full load dropped no frame from a full buffer");
    end
    check_counters(0, 1'b0);
  endtask

  // OUTAGE OF BOTH RAILS
  // Rail A is reported down beside rail B, which starts a failover replay, and rail B is reported down a few cycles
  // later. The replay must hold while neither rail is enabled, so the recovery replay on the rail that comes back
  // starts at tail with no frame of the held replay ahead of it.
  task automatic outage_replay(input int gap, input int dark, input int back);
    rail_word_t frame;
    longint first;
    longint last;
    longint expected;
    longint head_at;
    int waited;
    string name;

    name = back ? "B" : "A";
    far_ack_hold = 1'b1;
    cycles(120);
    if (ports.head - ports.tail < dark + 16) begin
      fail($sformatf("outage of %0d cycles: only %0d words unacknowledged, fewer than the outage needs", dark,
                     ports.head - ports.tail));
    end

    // The masks act on the words that the block samples at the edge after they are set
    @(posedge clk);
    to_block_a.rx_up_mask = 2'b10;
    to_block_b.rx_up_mask = 2'b10;
    repeat (gap) @(posedge clk);
    to_block_a.rx_up_mask = 2'b00;
    to_block_b.rx_up_mask = 2'b00;
    repeat (dark) @(posedge clk);
    to_block_a.rx_up_mask = back ? 2'b10 : 2'b01;
    to_block_b.rx_up_mask = back ? 2'b10 : 2'b01;
    @(posedge clk);

    // RECOVERY REPLAY on the returning rail, from the edge that samples the report
    head_at = ports.head;
    first = -1;
    last = -1;
    waited = 0;
    while (last != head_at - 1) begin
      @(negedge clk);
      if (++waited > int'(head_at - ports.tail) + 64) begin
        fail($sformatf("outage of %0d cycles: the recovery replay on rail %s reached %0d, not %0d", dark, name,
                       last[15:0], head_at[15:0] - 16'd1));
        break;
      end
      frame = back ? block_b_tx : block_a_tx;
      if (frame.valid !== 1'b1) begin
        continue;
      end
      expected = (first < 0) ? ports.tail : last + 1;
      if (first < 0) begin
        first = unwrap(frame.seq, head_at);
        $display("outage of %0d cycles, rail B %0d cycles after rail A: recovery replay on rail %s from %0d, tail %0d",
                 dark, gap, name, frame.seq, ports.tail[15:0]);
      end
      if (unwrap(frame.seq, head_at) != expected) begin
        fail($sformatf("outage of %0d cycles: frame %0d on rail %s where the recovery replay must send %0d", dark,
                       frame.seq, name, expected[15:0]));
        break;
      end
      last = expected;
    end

    to_block_a.rx_up_mask = 2'b11;
    to_block_b.rx_up_mask = 2'b11;
    far_ack_hold = 1'b0;
    wait_rails_up(3000, "after an outage of both rails");
  endtask

  // FAILOVER
  task automatic run_failover();
    timing_t timing;
    int lead;
    int idle;
    int checked;
    int waited;
    int failovers_start;
    int replays_start;
    int failovers_end;
    int replays_end;
    int seen_start;
    int falls;
    bit residues [8];
    bit stalled;
    int darks [6] = '{3, 4, 7, 12, 40, 100};

    watchdog_cycles = 40000;
    timing = short_timing(24);
    timing.replay_timeout = 3000;
    set_latencies(24, 24, 24, 24);
    bring_up(timing);
    start_traffic(100, 100);
    cycles(500);
    falls = active_falls;
    read_events(failovers_start, replays_start);
    seen_start = ports.replays_seen;

    // Rail A carries while it is enabled, so it fails over to rail B, once with each alignment of head - 1 - tail
    ports.check_failover_edge = 1'b1;
    foreach (residues[i]) begin
      residues[i] = 1'b0;
    end
    for (int target = 0; target < 8; target++) begin
      far_ack_hold = 1'b1;
      cycles(80);
      checked = ports.failovers_checked;
      to_far_a.cut = 1'b1;
      wait_far_reports_a_down();

      // The report reaches the block's pins one channel latency later; idle cycles set the alignment there
      @(posedge clk);
      lead = (to_block_a.latency < to_block_b.latency) ? to_block_a.latency : to_block_b.latency;
      idle = int'((ports.head + lead - 1 - ports.tail - target) % 8);
      block_idle = idle;
      waited = 0;
      while (ports.failovers_checked == checked) begin
        cycles(1);
        if (++waited > 200) begin
          fail("failover from rail A was not checked");
          break;
        end
      end
      residues[ports.failover_residue] = 1'b1;
      $display("failover: (head - 1 - tail) mod 8 = %0d, first replayed frame at edge n + %0d", ports.failover_residue,
               ports.last_replay_cycle - ports.failover_edge);
      far_ack_hold = 1'b0;
      cycles(200);
      to_far_a.cut = 1'b0;
      wait_rails_up(3000, "after failover");
    end
    $display("failover latency worst case: edge n + %0d", ports.failover_latency_worst);
    if (!residues[0]) begin
      fail("no failover was reported with (head - 1 - tail) mod 8 = 0");
    end

    // Acknowledgments keep flowing through the failover, so tail passes the replay pointer while the last
    // accepted words are still being written. Only a write to tail's own bank may delay the replay.
    for (int target = 0; target < 8; target++) begin
      checked = ports.failovers_checked;
      cycles(80);
      to_far_a.cut = 1'b1;
      wait_far_reports_a_down();
      // Idle cycles move head against tail, and so the bank of the last write against the first read
      block_idle = target;
      waited = 0;
      while (ports.failovers_checked == checked) begin
        cycles(1);
        if (++waited > 600) begin
          fail("failover from rail A with acknowledgments flowing was not checked");
          break;
        end
      end
      $display("failover with acknowledgments flowing: first replayed frame %0d at edge n + %0d",
               ports.last_replay_index[15:0], ports.last_replay_cycle - ports.failover_edge);
      cycles(200);
      to_far_a.cut = 1'b0;
      wait_rails_up(3000, "after failover with acknowledgments flowing");
    end
    ports.check_failover_edge = 1'b0;

    // Standby rail B lost while rail A carries: no replay
    begin
      int failovers_mid;
      int replays_mid;
      int seen_mid;
      int failovers_after;
      int replays_after;
      read_events(failovers_mid, replays_mid);
      seen_mid = ports.replays_seen;
      to_far_b.cut = 1'b1;
      cycles(400);
      to_far_b.cut = 1'b0;
      wait_rails_up(3000, "after standby loss");
      read_events(failovers_after, replays_after);
      if (failovers_after != failovers_mid || replays_after != replays_mid || ports.replays_seen != seen_mid) begin
        fail($sformatf("standby loss gave %0d failovers and %0d replays counted, %0d replays seen",
                       failovers_after - failovers_mid, replays_after - replays_mid, ports.replays_seen - seen_mid));
      end
    end

    // Both rails down: the transmit side stalls, keeps its store, and replays everything on recovery
    begin
      int seen_before;
      ports.check_failover = 1'b0;
      to_far_a.cut = 1'b1;
      to_far_b.cut = 1'b1;
      waited = 0;
      while (!(!ports.tx_ok[0] && !ports.tx_ok[1] && ports.tx_ok_age[0] > 32 && ports.tx_ok_age[1] > 32)) begin
        cycles(1);
        if (++waited > 1000) begin
          fail("both rails cut, but the far end's reports never took both down");
          break;
        end
      end
      stalled = ports.head != ports.tail;
      cycles(400);
      if (!stalled) begin
        fail("no word was outstanding when both rails went down");
      end
      seen_before = ports.replays_seen;
      to_far_a.cut = 1'b0;
      to_far_b.cut = 1'b0;
      waited = 0;
      while (ports.replays_seen == seen_before) begin
        cycles(1);
        if (++waited > 2000) begin
          fail("no replay when a rail came back after both were down");
          break;
        end
      end
      if (ports.last_replay_index != ports.last_replay_tail) begin
        fail($sformatf("recovery replay starts at %0d, tail is %0d", ports.last_replay_index[15:0],
                       ports.last_replay_tail[15:0]));
      end
      wait_rails_up(3000, "after both rails were down");
      ports.check_failover = 1'b1;
      if (active_falls != falls) begin
        fail("losing both rails restarted the link");
      end
    end

    // Requalification of the block's own receive monitor
    to_block_a.cut = 1'b1;
    cycles(300);
    if (block_a_tx.rx_up[0] !== 1'b0) begin
      fail("rail A receive monitor still up after 300 cycles without beats");
    end
    to_block_a.cut = 1'b0;
    waited = 0;
    while (block_a_tx.rx_up[0] !== 1'b1) begin
      cycles(1);
      if (++waited > 400) begin
        fail("rail A receive monitor did not requalify");
        break;
      end
    end
    $display("rail A requalified %0d cycles after its beats returned", waited);
    wait_rails_up(3000, "after requalification");

    drain(6000);
    read_events(failovers_end, replays_end);
    $display("events: %0d failovers, %0d replays counted, %0d replays seen", failovers_end - failovers_start,
             replays_end - replays_start, ports.replays_seen - seen_start);
    if (replays_end - replays_start != ports.replays_seen - seen_start) begin
      fail("EVENTS replays disagree with the replays seen at the pins");
    end
    if (failovers_end - failovers_start != 16) begin
      fail($sformatf("%0d failovers counted for 16 losses of rail A", failovers_end - failovers_start));
    end
    check_counters(0, 1'b1);
    check_pointers();

    // Outages of both rails during a failover replay, shorter than the replay. The carrying rail is unknown while
    // neither is enabled, so the failover obligation is off.
    start_traffic(100, 100);
    cycles(300);
    read_events(failovers_start, replays_start);
    ports.check_failover = 1'b0;
    foreach (darks[i]) begin
      outage_replay(1 + i % 3, darks[i], i % 2);
    end
    ports.check_failover = 1'b1;
    drain(6000);
    read_events(failovers_end, replays_end);
    $display("outages: %0d failovers, %0d replays counted", failovers_end - failovers_start, replays_end - replays_start);
    if (failovers_end - failovers_start != $size(darks) || replays_end - replays_start != 2 * $size(darks)) begin
      fail($sformatf("%0d outages of both rails counted %0d failovers and %0d replays, expected one failover and two replays each",
                     $size(darks), failovers_end - failovers_start, replays_end - replays_start));
    end
    check_counters(0, 1'b1);
    check_pointers();
  endtask

  // ONE-WAY CUTS
  task automatic run_oneway();
    longint far_start;
    longint block_start;
    logic [31:0] status;

    watchdog_cycles = 30000;
    set_latencies(20, 20, 20, 20);
    bring_up(short_timing(24));
    start_traffic(100, 100);
    cycles(500);
    for (int phase = 0; phase < 2; phase++) begin
      // Far end to block cut on one rail, block to far end cut on the other
      set_cut(TO_BLOCK, phase, 1'b1);
      set_cut(TO_FAR, 1 - phase, 1'b1);
      cycles(400);
      far_start = to_far_delivered;
      block_start = to_block_delivered;
      cycles(2000);
      $display("one-way cuts, phase %0d: %0d words to the far end, %0d to the block in 2000 cycles", phase,
               to_far_delivered - far_start, to_block_delivered - block_start);
      if (to_far_delivered - far_start < 1900 || to_block_delivered - block_start < 1900) begin
        fail("words do not flow both ways with one-way cuts");
      end
      ring_cycles(24);
      reg_read(ADDR_LINK_STATUS, status);
      if (status[5:0] !== {phase ? 2'b10 : 2'b01, phase ? 2'b01 : 2'b10, ACTIVE}) begin
        fail($sformatf("LINK_STATUS 0x%02h with one-way cuts in phase %0d", status[7:0], phase));
      end
      set_cut(TO_BLOCK, phase, 1'b0);
      set_cut(TO_FAR, 1 - phase, 1'b0);
      wait_rails_up(3000, "after one-way cuts");
    end
    drain(6000);
    check_counters(0, 1'b0);
    check_pointers();
  endtask

  // NOISE
  task automatic run_noise();
    int falls;
    int corrupted_start;
    int waited;
    logic [31:0] value;

    watchdog_cycles = 110000;
    set_latencies(20, 20, 20, 20);
    bring_up(short_timing(24));
    start_traffic(100, 100);
    cycles(300);
    falls = active_falls;

    // A cut fiber that passes random bits, toward the block and then toward the far end
    to_block_a.noise = 1'b1;
    cycles(3000);
    to_block_a.noise = 1'b0;
    wait_rails_up(3000, "after noise toward the block");
    to_far_b.noise = 1'b1;
    cycles(3000);
    to_far_b.noise = 1'b0;
    wait_rails_up(3000, "after noise toward the far end");

    // Single flipped bits in frames and control words
    repeat (60) begin
      case ($urandom % 6)
        0: to_block_a.corrupt_frames = 1;
        1: to_block_b.corrupt_frames = 1;
        2: to_block_a.corrupt_controls = 1;
        3: to_block_b.corrupt_controls = 1;
        4: to_far_a.corrupt_controls = 1;
        default: to_far_b.corrupt_frames = 1;
      endcase
      cycles(60 + $urandom % 60);
    end
    drain(6000);
    if (active_falls != falls) begin
      fail("noise or corruption restarted the link");
    end
    check_counters(0, 1'b0);
    reg_read(ADDR_CONTROL_ERRORS, value);
    if (value[15:0] < 3000) begin
      fail($sformatf("CONTROL_ERRORS rail A is %0d after 3000 cycles of noise", value[15:0]));
    end
    reg_read(ADDR_FRAME_ERRORS, value);
    if (value[15:0] == 0 || value[31:16] == 0) begin
      fail($sformatf("FRAME_ERRORS 0x%08h after corrupted frames on both rails", value));
    end
    check_pointers();

    // Counters saturate: rail B toward the block cut for more than 65,535 cycles, while every frame on rail A is
    // corrupted. A replay timer of 1 makes the far end send its oldest word again in every cycle.
    timing_far.replay_timeout = 16'd1;
    far_load = 100;
    far_source_on = 1'b1;
    corrupted_start = to_block_a.frames_corrupted;
    to_block_a.corrupt_frames = 1000000;
    to_block_b.cut = 1'b1;
    cycles(65600);
    waited = 0;
    while (to_block_a.frames_corrupted - corrupted_start < 65600) begin
      cycles(1);
      if (++waited > 2000) begin
        fail($sformatf("only %0d corrupted frames on rail A during the long cut",
                       to_block_a.frames_corrupted - corrupted_start));
        break;
      end
    end
    to_block_a.corrupt_frames = 0;
    to_block_b.cut = 1'b0;
    timing_far.replay_timeout = timing_block.replay_timeout;
    wait_rails_up(3000, "after the long cut");
    drain(8000);
    check_counters(0, 1'b0);
    reg_read(ADDR_CONTROL_ERRORS, value);
    expect_count("CONTROL_ERRORS rail B after a long cut", int'(value[31:16]), 65535, 65535);
    reg_read(ADDR_FRAME_ERRORS, value);
    expect_count("FRAME_ERRORS rail A after every frame was corrupted", int'(value[15:0]), 65535, 65535);
  endtask

  // LINK START
  // Both ends restart together, and the one that enters WAIT last goes ACTIVE first, on the other's init_ack. The
  // leader's control words are then lost on both rails past its GUARD_TIME, so the other end stays in WAIT and its
  // WAIT words (init = 1, init_ack = 1) reach the leader late. They must be answered and restart nothing.
  task automatic link_start_late_wait(input bit block_leads);
    timing_t timing;
    timing_t leader;
    int lost_words;
    int waited;
    int falls;
    int rises;
    int far_restarts;
    longint late_start;
    longint lost_start [2];

    timing = timing_block;
    drain(8000);
    leader = timing;
    leader.quiet_time = timing.quiet_time + 16'd300;
    if (block_leads) begin
      program_timing(leader);
      timing_far = timing;
    end else begin
      timing_far = leader;
    end
    lost_words = int'(timing.guard_time) + to_far_b.latency + to_block_b.latency;
    late_start = block_leads ? ports.late_wait_words : longint'(far.late_wait_words);
    lost_start[0] = to_far_lost;
    lost_start[1] = to_block_lost;

    fork
      core_reset_pulse(16);
      far_reset_pulse(8);
    join
    cycles(4);
    falls = active_falls;
    rises = active_rises;
    far_restarts = far.restarts;

    // Every control word of the leader is lost from its first ACTIVE word on
    waited = 0;
    while (block_leads ? !(block_a_tx.init === 1'b0 && block_a_tx.init_ack === 1'b1) : far.state != ACTIVE) begin
      cycles(1);
      if (++waited > int'(leader.quiet_time) + 2000) begin
        fail($sformatf("late WAIT words: the %s never went ACTIVE", block_leads ? "block" : "far end"));
        break;
      end
    end
    if (block_leads) begin
      to_far_a.corrupt_controls = lost_words;
      to_far_b.corrupt_controls = lost_words;
      if (far.state == ACTIVE) begin
        fail("late WAIT words: the far end went ACTIVE before the block");
      end
    end else begin
      to_block_a.corrupt_controls = lost_words;
      to_block_b.corrupt_controls = lost_words;
      if (tun_rx_active === 1'b1) begin
        fail("late WAIT words: the block went ACTIVE before the far end");
      end
    end
    wait_until_ready(lost_words + 4000, "after late WAIT words");

    if (block_leads) begin
      $display("late WAIT words: %0d reached the block after its GUARD_TIME", ports.late_wait_words - late_start);
      if (ports.late_wait_words == late_start) begin
        fail("late WAIT words: no init with init_ack reached the ACTIVE block after GUARD_TIME");
      end
      program_timing(timing);
    end else begin
      $display("late WAIT words: %0d reached the far end after its GUARD_TIME", far.late_wait_words - late_start);
      if (far.late_wait_words == late_start) begin
        fail("late WAIT words: no init with init_ack reached the ACTIVE far end after GUARD_TIME");
      end
      timing_far = timing;
    end
    wait_rails_up(3000, "after late WAIT words");
    start_traffic(100, 100);
    wait_flowing(4000, "after late WAIT words");
    cycles(1000);
    drain(8000);
    if (active_falls != falls || active_rises != rises + 1 || far.restarts != far_restarts) begin
      fail($sformatf("late WAIT words: the block rose %0d times and fell %0d times, the far end restarted %0d times",
                     active_rises - rises, active_falls - falls, far.restarts - far_restarts));
    end
    if (to_far_lost != lost_start[0] || to_block_lost != lost_start[1]) begin
      fail($sformatf("late WAIT words: %0d and %0d accepted words lost", to_far_lost - lost_start[0],
                     to_block_lost - lost_start[1]));
    end
  endtask

  // The block is reset in WAIT in the cycle after its first init_ack, with rail A toward the far end cut, so the
  // far end goes ACTIVE on that word from the slow rail and answers the block's QUIET words until its GUARD_TIME
  // ends. The block's later words are lost until its QUIET has ended. QUIET_TIME at GUARD_TIME plus the slow round
  // trip plus the far end's turnaround must outlast those answers, so the far end restarts on the block's WAIT
  // words while the block is not ACTIVE, and the link comes up once.
  task automatic quiet_time_bound();
    localparam int FAR_TURNAROUND = 1;   // the reference answers a word in the cycle in which it arrives
    timing_t timing;
    timing_t bound;
    longint release_cycle;
    longint quiet_end;
    longint far_active_at;
    longint far_restart_at;
    int waited;
    int falls;
    int rises;
    int far_restarts;
    longint lost_start [2];

    timing = timing_block;
    drain(8000);
    bound = timing;
    bound.quiet_time = 16'(int'(timing.guard_time) + to_far_b.latency + to_block_b.latency + FAR_TURNAROUND);
    program_timing(bound);
    timing_far = bound;
    timing_far.quiet_time = bound.quiet_time + 16'd200;
    to_far_a.cut = 1'b1;
    waited = 0;
    while (far_status.rx_up[0]) begin
      cycles(1);
      if (++waited > 1000) begin
        fail("QUIET_TIME bound: the far end's monitor of rail A stayed up");
        break;
      end
    end
    lost_start[0] = to_far_lost;
    lost_start[1] = to_block_lost;

    fork
      core_reset_pulse(16);
      far_reset_pulse(8);
    join
    waited = 0;
    while (!(block_a_tx.init === 1'b1 && block_a_tx.init_ack === 1'b1)) begin
      cycles(1);
      if (++waited > int'(bound.quiet_time) + 2000) begin
        fail("QUIET_TIME bound: the block never answered init in WAIT");
        break;
      end
    end
    if (far.state != QUIET) begin
      fail("QUIET_TIME bound: the far end left QUIET before the block's first init_ack");
    end
    falls = active_falls;
    rises = active_rises;
    far_restarts = far.restarts;
    core_reset_pulse(16);
    release_cycle = ports.cycle;
    quiet_end = release_cycle + longint'(bound.quiet_time) + 4;

    waited = 0;
    while (far.state != ACTIVE) begin
      cycles(1);
      if (++waited > 2 * to_far_b.latency) begin
        fail("QUIET_TIME bound: the far end did not go ACTIVE on the block's init_ack from the slow rail");
        break;
      end
    end
    far_active_at = ports.cycle;
    while (far.state == ACTIVE && far.state_age < int'(bound.guard_time) - 3) begin
      cycles(1);
    end
    to_far_b.corrupt_controls = int'(quiet_end + to_far_b.latency + 8 - ports.cycle);

    waited = 0;
    while (far.restarts == far_restarts) begin
      cycles(1);
      if (active_rises != rises) begin
        fail("QUIET_TIME bound: the block went ACTIVE on the far end's answers to its QUIET words");
        break;
      end
      if (++waited > int'(bound.quiet_time) + 4000) begin
        fail("QUIET_TIME bound: the far end never restarted");
        break;
      end
    end
    far_restart_at = ports.cycle;
    $display("QUIET_TIME bound %0d: the far end went ACTIVE %0d cycles after the block's reset", bound.quiet_time,
             far_active_at - release_cycle);
    $display("QUIET_TIME bound: its last init_ack reached the block %0d cycles before QUIET ended, its restart %0d after",
             quiet_end - last_answer_in, far_restart_at - quiet_end);
    if (last_answer_in < far_active_at || quiet_end - last_answer_in > 64 || far_restart_at < quiet_end) begin
      fail("QUIET_TIME bound: the far end's answers did not last into the end of the block's QUIET");
    end
    wait_until_ready(int'(timing_far.quiet_time) + 4000, "after the QUIET_TIME bound");
    program_timing(timing);
    timing_far = timing;
    to_far_a.cut = 1'b0;
    wait_rails_up(3000, "after the QUIET_TIME bound");
    start_traffic(100, 100);
    wait_flowing(4000, "after the QUIET_TIME bound");
    cycles(1000);
    drain(8000);
    if (active_falls != falls || active_rises != rises + 1 || far.restarts != far_restarts + 1) begin
      fail($sformatf("QUIET_TIME bound: the block rose %0d times and fell %0d times, the far end restarted %0d times",
                     active_rises - rises, active_falls - falls, far.restarts - far_restarts));
    end
    if (to_far_lost != lost_start[0] || to_block_lost != lost_start[1]) begin
      fail($sformatf("QUIET_TIME bound: %0d and %0d accepted words lost", to_far_lost - lost_start[0],
                     to_block_lost - lost_start[1]));
    end
  endtask

  task automatic run_linkstart();
    int falls;
    int quiet_entries;

    watchdog_cycles = 100000;
    set_latencies(40, 400, 40, 400);
    bring_up(short_timing(400));
    start_traffic(100, 100);
    cycles(1500);

    // Block reset alone in mid-traffic
    falls = active_falls;
    quiet_entries = far_quiet_entries;
    core_reset_pulse(20);
    wait_flowing(8000, "after the block's reset");
    if (active_falls != falls + 1 || far_quiet_entries != quiet_entries + 1) begin
      fail($sformatf("block reset: %0d link restarts here and %0d at the far end, expected one each",
                     active_falls - falls, far_quiet_entries - quiet_entries));
    end
    cycles(1500);

    // Far end reset alone in mid-traffic
    falls = active_falls;
    quiet_entries = far_quiet_entries;
    far_reset_pulse(20);
    wait_flowing(8000, "after the far end's reset");
    if (active_falls != falls + 1 || far_quiet_entries != quiet_entries + 1) begin
      fail($sformatf("far end reset: %0d link restarts here and %0d at the far end, expected one each",
                     active_falls - falls, far_quiet_entries - quiet_entries));
    end
    cycles(1000);

    // A late init that arrives on the slow rail only, behind old frames and acknowledgments
    falls = active_falls;
    to_block_a.cut = 1'b1;
    cycles(300);
    far_reset_pulse(20);
    cycles(1200);
    to_block_a.cut = 1'b0;
    wait_flowing(8000, "after a late init on the slow rail");
    if (active_falls != falls + 1) begin
      fail($sformatf("late init on the slow rail: %0d link restarts, expected one", active_falls - falls));
    end
    cycles(1000);

    // Late WAIT words at either end, and QUIET_TIME at its bound
    link_start_late_wait(1'b1);
    link_start_late_wait(1'b0);
    quiet_time_bound();
    drain(8000);
    check_counters(0, 1'b0);
    check_pointers();
  endtask

  // RESETS
  task automatic run_resets();
    timing_t timing;
    logic [31:0] value;
    logic [15:0] period;
    int falls;
    int driven;
    bit lost;

    watchdog_cycles = 140000;
    timing = TIMING_DEFAULT;
    timing.quiet_time = 16'd400;
    timing.guard_time = 16'd150;
    timing.replay_timeout = 16'd2000;
    timing.requalify = 4'd2;
    set_latencies(16, 16, 16, 16);

    // From a random start: the clocks run with both resets released before the first one
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    cycles(50 + $urandom % 100);
    #(0.3);
    rst_n = 1'b0;
    drive_ring_reset(1'b0);
    ring_cycles(6);
    ring_rst_n = 1'b1;
    ring_cycles(4);
    program_timing(timing);
    timing_far = timing;
    @(negedge clk);
    rst_n <= 1'b1;
    far_reset <= 1'b0;
    wait_until_ready(6000, "bring-up");
    start_traffic(100, 100);
    wait_flowing(3000, "start");

    // Core reset at its minimum length in each cycle of a ring write's crossing
    for (int offset = 0; offset < 40; offset++) begin
      falls = active_falls;
      period = (offset % 2 == 1) ? 16'd63 : 16'd65;
      timing_settled = 1'b0;
      timing_block.beat_period = period;
      driven = ring.requests_driven;
      ring.post(1'b1, ADDR_BEAT_PERIOD, 32'(period));
      wait (ring.requests_driven == driven + 1);
      @(posedge ring_clk);
      repeat (offset) @(posedge clk);
      core_reset_pulse(16);
      // A ring packet right after the reset ends, and a tunnel word offered in that cycle by the source
      expect_register(ADDR_GUARD_TIME, 32'(timing.guard_time), 32'hFFFF_FFFF, "shadow across a core reset");
      wait_flowing(4000, "after a core reset");
      timing_settled = 1'b1;
      cycles(260);
      expect_register(ADDR_BEAT_PERIOD, 32'(period), 32'hFFFF_FFFF, "BEAT_PERIOD written across a core reset");
      expect_register(ADDR_LINK_STATUS, {24'h0, 1'b1, 1'b0, 2'b11, 2'b11, ACTIVE}, 32'h0000_00BF,
                      "status snapshot renewed after a core reset");
      if (active_falls != falls + 1) begin
        fail($sformatf("core reset at offset %0d: %0d link restarts", offset, active_falls - falls));
      end
    end

    // Ring reset at its minimum length in each cycle of a ring write's crossing
    for (int offset = 0; offset < 40; offset++) begin
      falls = active_falls;
      period = (offset % 2 == 1) ? 16'd63 : 16'd65;
      timing_settled = 1'b0;
      driven = ring.requests_driven;
      ring.post(1'b1, ADDR_BEAT_PERIOD, 32'(period));
      wait (ring.requests_driven == driven + 1);
      @(posedge ring_clk);
      repeat (offset) @(posedge clk);
      ring_reset_pulse(4);
      // A ring packet in the first cycle after the node leaves reset, which samples it at the fifth edge after the release
      repeat (4) @(posedge ring_clk);
      ring.access(1'b0, ADDR_BEAT_PERIOD, 32'h0, value, lost);
      if (lost || value !== 32'd64) begin
        fail($sformatf("ring reset at offset %0d: the read in the first cycle after it %s 0x%08h", offset,
                       lost ? "was lost, last reply" : "returned", value));
      end
      timing_block = TIMING_DEFAULT;
      ring_cycles(24);
      timing_settled = 1'b1;
      cycles(400);
      expect_register(ADDR_BEAT_PERIOD, 32'd64, 32'hFFFF_FFFF, "BEAT_PERIOD after a ring reset");
      expect_register(ADDR_QUIET_TIME, 32'd4096, 32'hFFFF_FFFF, "QUIET_TIME after a ring reset");
      if (active_falls != falls) begin
        fail($sformatf("ring reset at offset %0d disturbed the link", offset));
      end
    end
    program_timing(timing);

    // Both resets together, the ring released first and programmed while the core is held
    falls = active_falls;
    #(0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(4);
    #(0.3);
    ring_rst_n = 1'b1;
    ring_cycles(4);
    program_timing(timing);
    expect_register(ADDR_QUIET_TIME, 32'(timing.quiet_time), 32'hFFFF_FFFF, "shadow written while the core is held");
    @(negedge clk);
    rst_n <= 1'b1;
    wait_flowing(6000, "after both resets");

    // Both together, the core released first: it takes the defaults that the node sends after its reset
    #(0.3);
    rst_n = 1'b0;
    drive_ring_reset(1'b0);
    timing_settled = 1'b0;
    ring_cycles(4);
    #(0.3);
    rst_n = 1'b1;
    cycles(40);
    drive_ring_reset(1'b1);
    timing_block = TIMING_DEFAULT;
    ring_cycles(24);
    timing_settled = 1'b1;
    ring_cycles(8);
    program_timing(timing);
    wait_flowing(9000, "after both resets, core first");
    if (active_falls != falls + 2) begin
      fail($sformatf("two double resets gave %0d link restarts", active_falls - falls));
    end

    // A long core reset: the ring node serves every packet meanwhile
    #(0.3);
    rst_n = 1'b0;
    for (int addr = 0; addr <= 6; addr++) begin
      reg_read(8'(addr), value);
    end
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID during a core reset");
    cycles(20);
    #(0.3);
    rst_n = 1'b1;
    wait_flowing(6000, "after a long core reset");
    cycles(500);
    drain(6000);
    check_counters(0, 1'b0);
    check_pointers();
  endtask

  // REGISTERS
  task automatic run_registers();
    timing_t timing;
    timing_t blind;
    logic [31:0] value;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C};
    logic [7:0] unmapped [10] = '{8'h07, 8'h08, 8'h0F, 8'h18, 8'h1E, 8'h20, 8'h55, 8'h7F, 8'h80, 8'hFF};
    longint head_at;
    longint rise;
    longint fall;
    longint waited;
    int acks_start;
    longint beats_start;
    int failovers_start;
    int replays_start;
    int seen_start;
    int failovers_end;
    int replays_end;
    logic [15:0] head_seq;
    logic [15:0] cum_seq;

    watchdog_cycles = 90000;
    set_latencies(20, 20, 20, 20);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    far_reset = 1'b1;
    ring_cycles(6);
    ring_rst_n = 1'b1;
    ring_cycles(4);

    // DEFAULTS, read with the core still in reset
    expect_register(ADDR_BEAT_PERIOD, 32'd64, 32'hFFFF_FFFF, "default");
    expect_register(ADDR_BEAT_WINDOW, {16'd66, 16'd62}, 32'hFFFF_FFFF, "default");
    expect_register(ADDR_REQUALIFY, 32'd4, 32'hFFFF_FFFF, "default");
    expect_register(ADDR_REPLAY_TIMEOUT, 32'd4096, 32'hFFFF_FFFF, "default");
    expect_register(ADDR_GUARD_TIME, 32'd2048, 32'hFFFF_FFFF, "default");
    expect_register(ADDR_QUIET_TIME, 32'd4096, 32'hFFFF_FFFF, "default");
    expect_register(ADDR_ACK_INTERVAL, 32'd32, 32'hFFFF_FFFF, "default");
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID");
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    for (int addr = 0; addr < 256; addr++) begin
      reg_read(8'(addr), value);
    end

    // ACCESS, masked to the fields
    for (int addr = 0; addr <= 6; addr++) begin
      foreach (patterns[i]) begin
        reg_write(8'(addr), patterns[i]);
        expect_register(8'(addr), patterns[i] & ring.field_mask(8'(addr)), 32'hFFFF_FFFF, "write and read back");
      end
    end

    // Writes to read-only and unmapped addresses are ignored
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_LINK_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_EVENTS, 32'hFFFF_FFFF);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after a write");
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address after a write");
    end

    // LINK UP
    // The far end stays in QUIET 1,000 cycles longer, so the pointers are read while the block waits in WAIT
    timing = short_timing(24);
    program_timing(timing);
    timing_far = timing;
    timing_far.quiet_time = timing.quiet_time + 16'd1000;
    @(negedge clk);
    rst_n <= 1'b1;
    far_reset <= 1'b0;
    waited = 0;
    do begin
      reg_read(ADDR_LINK_STATUS, value);
      waited++;
    end while (value[1:0] != WAIT && waited < 40);
    if (value[1:0] != WAIT) begin
      fail($sformatf("LINK_STATUS reads 0x%08h after the reset, the block never waited in WAIT", value));
    end
    expect_register(ADDR_TX_POINTERS, 32'h0, 32'hFFFF_FFFF, "TX_POINTERS in WAIT after a reset");
    expect_register(ADDR_RX_POINTERS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "RX_POINTERS in WAIT after a reset");
    expect_register(ADDR_LINK_STATUS, {30'h0, WAIT}, 32'h0000_0003, "LINK_STATUS after the pointers were read");
    timing_far = timing;
    wait_until_ready(4000, "bring-up");
    check_pointers();
    expect_register(ADDR_RX_POINTERS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "RX_POINTERS before any word");
    expect_register(ADDR_TX_POINTERS, 32'h0, 32'hFFFF_FFFF, "TX_POINTERS before any word");
    start_traffic(100, 100);
    cycles(2000);
    head_at = ports.head;
    reg_read(ADDR_TX_POINTERS, value);
    if (unwrap(value[15:0], head_at) > ports.head || unwrap(value[15:0], head_at) < head_at - 200) begin
      fail($sformatf("TX_POINTERS head %0d is not a recent head (%0d to %0d)", value[15:0], head_at[15:0], ports.head[15:0]));
    end

    // COUNTERS from single flipped bits
    repeat (5) begin
      to_block_a.corrupt_frames = 1;
      cycles(80);
    end
    repeat (3) begin
      to_block_b.corrupt_frames = 1;
      cycles(80);
    end
    repeat (4) begin
      to_block_a.corrupt_controls = 1;
      cycles(80);
    end
    repeat (6) begin
      to_block_b.corrupt_controls = 1;
      cycles(80);
    end
    drain(4000);
    check_counters(0, 1'b1);
    check_pointers();
    start_traffic(100, 100);

    // BEAT_PERIOD of 600 with a window of [599, 601] on both ends, to reach the upper bits of the period
    timing.beat_period = 16'd600;
    timing.window_min = 16'd599;
    timing.window_max = 16'd601;
    timing_far = timing;
    program_timing(timing);
    beats_start = ports.beat_checks;
    wait_rails_up(6000, "beat period 600");
    waited = 0;
    while (ports.beat_checks < beats_start + 2) begin
      cycles(1);
      if (++waited > 4000) begin
        fail($sformatf("%0d beat intervals checked at BEAT_PERIOD 600", ports.beat_checks - beats_start));
        break;
      end
    end

    // BEAT_PERIOD and BEAT_WINDOW move both ends to 20 cycles in [19, 21]
    timing.beat_period = 16'd20;
    timing.window_min = 16'd19;
    timing.window_max = 16'd21;
    timing_far = timing;
    program_timing(timing);
    wait_rails_up(3000, "beat period 20");
    cycles(400);

    // A window that the far end's beats miss takes both receive monitors down
    blind = timing;
    blind.window_min = 16'd30;
    blind.window_max = 16'd40;
    program_timing(blind);
    waited = 0;
    while (block_a_tx.rx_up !== 2'b00) begin
      cycles(1);
      if (++waited > 400) begin
        fail("BEAT_WINDOW [30, 40] against beats 20 apart left a receive monitor up");
        break;
      end
    end
    program_timing(timing);
    wait_rails_up(4000, "window restored");

    // REQUALIFY, and 0 acting as 1
    for (int pass = 0; pass < 2; pass++) begin
      timing.requalify = pass ? 4'd0 : 4'd5;
      program_timing(timing);
      cycles(300);
      to_block_a.cut = 1'b1;
      cycles(200);
      to_block_a.cut = 1'b0;
      waited = 0;
      while (block_a_tx.rx_up[0] !== 1'b1) begin
        cycles(1);
        if (++waited > 1000) begin
          fail("rail A did not requalify");
          break;
        end
      end
      $display("REQUALIFY %0d: rail A up %0d cycles after its beats returned", timing.requalify, waited);
      wait_rails_up(3000, "requalified");
    end
    timing.requalify = 4'd2;
    program_timing(timing);

    // REPLAY_TIMEOUT at two values
    timing.replay_timeout = 16'd300;
    program_timing(timing);
    timeout_probe(300);
    cycles(800);
    timing.replay_timeout = 16'd700;
    program_timing(timing);
    timeout_probe(700);
    cycles(800);
    timing.replay_timeout = 16'd1024;
    program_timing(timing);

    // QUIET_TIME and GUARD_TIME, seen from the block's link start
    for (int pass = 0; pass < 2; pass++) begin
      timing.guard_time = 16'd400;
      timing.quiet_time = pass ? 16'd1500 : 16'd1000;
      timing_far = timing;
      program_timing(timing);

      // Late init from a far end reset: QUIET lasts QUIET_TIME before init_ack answers
      far_reset_pulse(10);
      waited = 0;
      while (tun_rx_active === 1'b1) begin
        cycles(1);
        if (++waited > 2000) begin
          fail("the block did not leave ACTIVE on a late init");
          break;
        end
      end
      fall = ports.cycle;
      // QUIET ends with init_ack in WAIT, or at once with ACTIVE when the far end's init_ack is already there
      while (!((block_a_tx.init === 1'b1 && block_a_tx.init_ack === 1'b1) || tun_rx_active === 1'b1)) begin
        cycles(1);
        if (ports.cycle - fall > 4000) begin
          fail("the block never answered init after QUIET");
          break;
        end
      end
      $display("QUIET_TIME %0d: QUIET left %0d cycles after tun_rx_active fell", timing.quiet_time, ports.cycle - fall);
      if (ports.cycle - fall < longint'(timing.quiet_time) - 2 || ports.cycle - fall > longint'(timing.quiet_time) + 40) begin
        fail($sformatf("QUIET lasted %0d cycles, QUIET_TIME is %0d", ports.cycle - fall, timing.quiet_time));
      end
      wait_flowing(6000, "after the late init");
      rise = ports.cycle;

      // An init within GUARD_TIME of ACTIVE is answered and ignored, one after it restarts the link
      if (pass == 0) begin
        int falls;
        longint late;
        falls = active_falls;
        while (ports.cycle < rise + 200) begin
          cycles(1);
        end
        to_block_a.forge_init_armed = 1'b1;
        cycles(600);
        if (active_falls != falls) begin
          fail("an init within GUARD_TIME restarted the link");
        end

        // A late WAIT word (init = 1, init_ack = 1) after GUARD_TIME is answered and restarts nothing
        late = ports.late_wait_words;
        to_block_b.forge_init_ack = 1'b1;
        to_block_b.forge_init_armed = 1'b1;
        cycles(100);
        to_block_b.forge_init_ack = 1'b0;
        if (ports.late_wait_words != late + 1) begin
          fail($sformatf("%0d forged late WAIT words reached the block, expected 1", ports.late_wait_words - late));
        end
        if (active_falls != falls) begin
          fail("an init with init_ack after GUARD_TIME restarted the link");
        end
        to_block_b.forge_init_armed = 1'b1;
        cycles(100);
        if (active_falls != falls + 1) begin
          fail("an init after GUARD_TIME did not restart the link");
        end
        wait_flowing(6000, "after a forged late init");
      end
    end
    timing = short_timing(24);
    timing_far = timing;
    program_timing(timing);
    cycles(500);

    // ACK_INTERVAL with the far end idle, and 0 acting as 1
    far_source_on = 1'b0;
    cycles(200);
    timing.ack_interval = 16'd100;
    program_timing(timing);
    acks_start = block_acks;
    cycles(1000);
    expect_count("acknowledgments in 1000 idle cycles at ACK_INTERVAL 100", block_acks - acks_start, 9, 1000);
    timing.ack_interval = 16'd8;
    program_timing(timing);
    acks_start = block_acks;
    cycles(400);
    expect_count("acknowledgments in 400 idle cycles at ACK_INTERVAL 8", block_acks - acks_start, 49, 400);
    timing.ack_interval = 16'd0;
    program_timing(timing);
    acks_start = block_acks;
    cycles(200);
    expect_count("acknowledgments in 200 idle cycles at ACK_INTERVAL 0", block_acks - acks_start, 198, 200);
    timing.ack_interval = 16'd16;
    program_timing(timing);

    // PROTOCOL ERRORS: acknowledgments at or beyond head count, stale ones do not
    drain(4000);
    ring_cycles(24);
    reg_read(ADDR_PROTOCOL_ERRORS, errors_before);
    head_seq = ports.head[15:0];
    begin
      logic [15:0] offsets [7] = '{16'd0, 16'd5, 16'hFFFF, 16'hF800, 16'h8000, 16'h7FFF, 16'd30000};
      foreach (offsets[i]) begin
        to_block_a.forge_ack_seq = head_seq + offsets[i];
        to_block_a.forge_ack_armed = 1'b1;
        cycles(40);
      end
    end

    ring_cycles(24);
    reg_read(ADDR_PROTOCOL_ERRORS, errors_after);
    expect_count("acknowledgment errors from forged acknowledgments", int'(errors_after[15:0] - errors_before[15:0]), 4, 4);

    // Frames against the filter's table. A word lost on both rails holds cum while the far end fills its store, so
    // hi is cum + 2048 and d = 2047 names a word already delivered.
    begin
      longint target;
      logic [15:0] distances [8] = '{16'd2047, 16'd2048, 16'd32767, 16'd32768, 16'd63487, 16'd63488, 16'd65534,
                                     16'd65535};
      bit counted [8] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      timing_far.replay_timeout = 16'hFFFF;
      target = to_block_head;
      to_block_a.drop_seq = target[15:0];
      to_block_b.drop_seq = target[15:0];
      to_block_a.drop_seq_armed = 1'b1;
      to_block_b.drop_seq_armed = 1'b1;
      far_source_on = 1'b1;
      waited = 0;
      while (!(far_status.head - far_status.tail == 16'(STORE_WORDS) && to_block_pending == 1)) begin
        cycles(1);
        if (++waited > 6000) begin
          fail("forged frames: the far end's store did not fill behind the lost word");
          break;
        end
      end
      far_source_on = 1'b0;
      cycles(100);
      cum_seq = delivered_to_block_cum[15:0];
      if (cum_seq != target[15:0] - 16'd1) begin
        fail($sformatf("forged frames: delivered prefix ends at %0d, expected %0d", cum_seq, target[15:0] - 16'd1));
      end
      ring_cycles(24);
      expect_register(ADDR_RX_POINTERS, {cum_seq + 16'd2048, cum_seq}, 32'hFFFF_FFFF, "RX_POINTERS with cum held by a gap");
      errors_before = errors_after;
      foreach (distances[i]) begin
        to_block_a.forge_seq = cum_seq + 16'd1 + distances[i];
        to_block_a.forge_data = random_word();
        to_block_a.forge_frame_armed = 1'b1;
        cycles(40);
        ring_cycles(24);
        reg_read(ADDR_PROTOCOL_ERRORS, errors_after);
        expect_count($sformatf("out-of-window frames from a forged frame at d = %0d", distances[i]),
                     int'(errors_after[31:16] - errors_before[31:16]), int'(counted[i]), int'(counted[i]));
        errors_before = errors_after;
      end
      timing_far.replay_timeout = timing.replay_timeout;
      drain(6000);
    end
    check_counters(2, 1'b1);

    // LINK_STATUS and EVENTS with one rail down in each direction
    start_traffic(100, 100);
    cycles(300);
    read_events(failovers_start, replays_start);
    seen_start = ports.replays_seen;
    to_block_b.cut = 1'b1;
    to_far_a.cut = 1'b1;
    cycles(500);
    ring_cycles(24);
    expect_register(ADDR_LINK_STATUS, {24'h0, 1'b1, 1'b0, 2'b10, 2'b01, ACTIVE}, 32'h0000_00FF,
                    "LINK_STATUS with rail B down here and rail A down at the far end");
    to_block_b.cut = 1'b0;
    to_far_a.cut = 1'b0;
    wait_rails_up(3000, "after the status check");
    read_events(failovers_end, replays_end);
    if (replays_end - replays_start != ports.replays_seen - seen_start || failovers_end - failovers_start > 1
        || failovers_end - failovers_start != replays_end - replays_start) begin
      fail($sformatf("EVENTS count %0d failovers and %0d replays, %0d replays seen", failovers_end - failovers_start,
                     replays_end - replays_start, ports.replays_seen - seen_start));
    end

    // CONFIGURATION after a core reset alone: the shadows reload the core, and the counters clear
    timing.window_min = 16'd14;
    timing.window_max = 16'd18;
    program_timing(timing);
    core_reset_pulse(16);
    wait_flowing(6000, "after a core reset with a programmed window");
    expect_register(ADDR_BEAT_WINDOW, {16'd18, 16'd14}, 32'hFFFF_FFFF, "BEAT_WINDOW across a core reset");
    drain(4000);
    check_counters(0, 1'b1);
    check_pointers();

    // A new ring_node_id while the ring node is held in reset: packets for the old number pass untouched
    timing_settled = 1'b0;
    #(0.3);
    ring_rst_n = 1'b0;
    ring_cycles(4);
    ring_node = 4'd9;
    ring_cycles(2);
    #(0.3);
    ring_rst_n = 1'b1;
    ring_cycles(4);
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID at node 9");
    expect_register(ADDR_BEAT_PERIOD, 32'd64, 32'hFFFF_FFFF, "BEAT_PERIOD at node 9 after the ring reset");
    program_timing(timing);
    start_traffic(100, 100);
    wait_flowing(3000, "at node 9");
    drain(4000);
    scan_capture();
  endtask

  // SCAN CAPTURE
  // With test_mode 1 and scan_en 0 every flop takes its functional input on scan_clk, and both resets come straight
  // from their pins. The core is held in reset first, then scan_clk follows ring_clk, so the ring node must serve
  // packets as in functional operation and must take its ring reset.
  task automatic scan_capture();
    int reads_before;
    #(0.3);
    rst_n = 1'b0;
    cycles(16);
    scan_follows_ring = 1'b1;
    ring_cycles(2);
    test_mode = 1'b1;
    ring_cycles(4);
    reads_before = ring.checked_reads;
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID in scan capture");
    reg_write(ADDR_BEAT_PERIOD, 32'd77);
    expect_register(ADDR_BEAT_PERIOD, 32'd77, 32'hFFFF_FFFF, "BEAT_PERIOD written in scan capture");
    ring_reset_pulse(4);
    repeat (2) @(posedge ring_clk);
    expect_register(ADDR_BEAT_PERIOD, 32'd64, 32'hFFFF_FFFF, "BEAT_PERIOD after a ring reset in scan capture");
    $display("scan capture: %0d ring reads checked on scan_clk", ring.checked_reads - reads_before);
    test_mode = 1'b0;
    ring_cycles(2);
    scan_follows_ring = 1'b0;
    #(0.3);
    rst_n = 1'b1;
    cycles(16);
  endtask

  // TIMEOUT
  // The far end fills its store while every acknowledgment toward it is lost, and the first one let through after
  // its replay timer fires ends the replay. The replayed copies on the slower rail then land more than 2,048 behind
  // cum + 1, behind new words on the faster rail, and must be taken as duplicates.
  task automatic replay_behind_window(input int skew);
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    longint copies_start;
    int waited;

    to_block_b.latency = to_block_a.latency + skew;
    cycles(300);
    copies_start = ports.late_copies;
    ring_cycles(24);
    reg_read(ADDR_PROTOCOL_ERRORS, errors_before);
    to_far_a.strip_acks = 1'b1;
    to_far_b.strip_acks = 1'b1;

    // Set between the far end's steps, so that the first acknowledgment let through reaches it in the step after
    // the one in which its timer fires
    waited = 0;
    @(posedge clk);
    while (far.stall_time < int'(timing_far.replay_timeout) - 1) begin
      @(posedge clk);
      if (++waited > int'(timing_far.replay_timeout) + 1000) begin
        fail("replay behind the window: the far end's replay timer did not run");
        break;
      end
    end
    if (far_status.head - far_status.tail != 16'(STORE_WORDS) || far.replay) begin
      fail($sformatf("replay behind the window: the far end holds %0d words before its replay, not a full store",
                     far_status.head - far_status.tail));
    end
    to_far_a.strip_acks = 1'b0;
    to_far_b.strip_acks = 1'b0;
    @(posedge clk);
    if (!far.replay) begin
      fail("replay behind the window: the far end's replay did not start");
    end
    @(posedge clk);
    if (far.replay || far_status.head != far_status.tail) begin
      fail("replay behind the window: the acknowledgment did not end the replay in the step after it started");
    end
    cycles(400);
    if (far_status.head - far_status.tail > 16'd200) begin
      fail("replay behind the window: the far end's store did not drain after the acknowledgments returned");
    end
    ring_cycles(24);
    reg_read(ADDR_PROTOCOL_ERRORS, errors_after);
    $display("replay behind the window at skew %0d: %0d copies arrived more than 2048 behind the delivered words", skew,
             ports.late_copies - copies_start);
    // The pins see the copy against the delivered words, which trail the filter's cum, so only a larger skew is
    // sure to show it there
    if (skew >= 8 && ports.late_copies == copies_start) begin
      fail($sformatf("replay behind the window at skew %0d: no replayed copy arrived more than 2048 behind", skew));
    end
    expect_count($sformatf("PROTOCOL_ERRORS frames after a replay behind the window at skew %0d", skew),
                 int'(errors_after[31:16] - errors_before[31:16]), 0, 0);
    expect_count($sformatf("PROTOCOL_ERRORS acknowledgments after a replay behind the window at skew %0d", skew),
                 int'(errors_after[15:0] - errors_before[15:0]), 0, 0);
  endtask

  // The same toward the far end: the block's store fills while the far end holds its acknowledgments
  task automatic replay_behind_far_window(input int skew);
    longint duplicates_start;
    logic [15:0] drops_start;
    int seen_start;
    int waited;

    to_far_b.latency = to_far_a.latency + skew;
    cycles(300);
    duplicates_start = far.late_duplicates;
    drops_start = far_status.window_drops;
    far_ack_hold = 1'b1;
    seen_start = ports.replays_seen;
    waited = 0;
    while (ports.replays_seen == seen_start) begin
      cycles(1);
      if (++waited > int'(timing_block.replay_timeout) + 1000) begin
        fail("replay behind the far window: the block's replay timer did not fire");
        break;
      end
    end
    if (ports.head - ports.tail != STORE_WORDS) begin
      fail($sformatf("replay behind the far window: the block's store holds %0d words, not a full store",
                     ports.head - ports.tail));
    end
    far_ack_hold = 1'b0;
    cycles(400);
    $display("replay behind the far window at skew %0d: %0d copies taken more than 2048 behind cum + 1", skew,
             far.late_duplicates - duplicates_start);
    if (far.late_duplicates == duplicates_start) begin
      fail($sformatf("replay behind the far window at skew %0d: no copy arrived more than 2048 behind cum + 1", skew));
    end
    expect_count("far end's out-of-window frames after a replay behind its window", int'(far_status.window_drops - drops_start),
                 0, 0);
  endtask

  task automatic run_timeout();
    timing_t timing;
    int waited;
    int p2_skews [5] = '{2, 3, 4, 8, 16};
    timing_t timing_far_start;

    watchdog_cycles = 70000;
    timing = short_timing(24);
    timing.replay_timeout = 16'd600;
    set_latencies(20, 20, 20, 20);
    bring_up(timing);
    timing_far_start = timing_far;
    ports.check_ack_values = 1'b1;
    start_traffic(100, 100);
    cycles(500);

    // A frame lost on both rails, each direction
    timeout_probe(600);
    cycles(1000);
    begin
      longint target;
      target = to_block_head + 30;
      to_block_a.drop_seq = target[15:0];
      to_block_b.drop_seq = target[15:0];
      to_block_a.drop_seq_armed = 1'b1;
      to_block_b.drop_seq_armed = 1'b1;
      cycles(1500);
    end

    // Store full: 2,048 unacknowledged words back-pressure the tunnel port
    timing.replay_timeout = 16'd12000;
    program_timing(timing);
    far_ack_hold = 1'b1;
    cycles(2400);
    if (ports.head - ports.tail != 2048) begin
      fail($sformatf("%0d words unacknowledged with acknowledgments held, expected exactly 2048", ports.head - ports.tail));
    end
    if (tun_tx_ready !== 1'b0) begin
      fail("tun_tx_ready = 1 with 2048 words unacknowledged");
    end
    ring_cycles(24);
    expect_register(ADDR_TX_POINTERS, {ports.tail[15:0], ports.head[15:0]}, 32'hFFFF_FFFF, "TX_POINTERS with the store full");
    far_ack_hold = 1'b0;
    waited = 0;
    while (tun_tx_ready !== 1'b1) begin
      cycles(1);
      if (++waited > 500) begin
        fail("tun_tx_ready did not return after the acknowledgments resumed");
        break;
      end
    end
    wait_flowing(3000, "after the store was full");

    // Full stores and replays behind the window in both directions, acknowledgments sent every cycle
    timing.replay_timeout = 16'd2600;
    timing.ack_interval = 16'd1;
    program_timing(timing);
    timing_far.replay_timeout = 16'd2600;
    foreach (p2_skews[i]) begin
      replay_behind_window(p2_skews[i]);
    end
    replay_behind_far_window(64);
    to_block_b.latency = 20;
    to_far_b.latency = 20;
    timing.ack_interval = 16'd16;
    program_timing(timing);
    timing_far.replay_timeout = timing_far_start.replay_timeout;

    // Both rails lost for a while toward the far end
    timing.replay_timeout = 16'd2500;
    program_timing(timing);
    to_far_a.cut = 1'b1;
    to_far_b.cut = 1'b1;
    cycles(100);
    to_far_a.cut = 1'b0;
    to_far_b.cut = 1'b0;
    cycles(4000);
    drain(8000);
    check_counters(0, 1'b0);
    check_pointers();
  endtask

  // BITMAP
  task automatic run_bitmap();
    watchdog_cycles = 130000;
    set_latencies(20, 20, 20, 20);
    bring_up(short_timing(24));
    start_traffic(97, 97);
    to_block_a.drop_permille = 4;
    to_block_b.drop_permille = 4;
    to_far_a.drop_permille = 2;

    // Rail B level with rail A, then one to three cycles behind, until both sequences have wrapped
    for (int phase = 0; to_block_head < 65536 + 6000 || to_far_head < 65536 + 6000; phase++) begin
      to_block_b.latency = 20 + phase % 4;
      to_far_b.latency = 20 + (phase + 1) % 4;
      cycles(4000);
      if (phase > 40) begin
        fail("the sequences did not wrap");
        break;
      end
    end
    $display("sequences reached %0d toward the block and %0d toward the far end", to_block_head, to_far_head);
    to_block_a.drop_permille = 0;
    to_block_b.drop_permille = 0;
    to_far_a.drop_permille = 0;
    drain(8000);
    check_counters(0, 1'b0);
    check_pointers();
  endtask


  // DOWN RAIL
  // Frames of a rail whose monitor is down must never slow the rail that carries alone. Rail B loses frames, so the
  // far end's timeout replays bring gap fills and duplicates, each of which needs its seen bit, while rail A is down.
  task automatic survivor_drops(input string what, input logic [31:0] drops_start);
    logic [31:0] drops;
    ring_cycles(24);
    reg_read(ADDR_BUFFER_DROPS, drops);
    $display("down rail, %s: rail B dropped %0d frames from a full buffer", what, drops[31:16] - drops_start[31:16]);
    if (drops[31:16] != drops_start[31:16]) begin
      fail($sformatf("rail B alone dropped %0d frames from a full buffer with rail A down, %s",
                     drops[31:16] - drops_start[31:16], what));
    end
  endtask

  task automatic run_downrail();
    logic [31:0] drops_start;
    longint target;
    int waited;

    watchdog_cycles = 40000;
    set_latencies(20, 20, 20, 20);
    bring_up(short_timing(24));
    timing_far.replay_timeout = 16'd64;
    start_traffic(100, 100);
    cycles(300);

    // RANDOM LOSS, with rail A cut toward the far end and passing noise toward the block
    to_far_a.cut = 1'b1;
    to_block_a.noise = 1'b1;
    waited = 0;
    while (block_a_tx.rx_up[0] !== 1'b0) begin
      cycles(1);
      if (++waited > 400) begin
        fail("down rail: the block's monitor of rail A stayed up with noise on its fiber");
        break;
      end
    end
    ring_cycles(24);
    reg_read(ADDR_BUFFER_DROPS, drops_start);
    to_block_b.drop_permille = 40;
    cycles(5000);
    to_block_b.drop_permille = 0;
    cycles(200);
    survivor_drops("noise on rail A and random loss on rail B", drops_start);
    to_far_a.cut = 1'b0;
    to_block_a.noise = 1'b0;
    wait_rails_up(3000, "after noise on rail A");

    // LOST FILLS, with every word on rail A corrupted by one bit. The far end is told that rail A still arrives, so
    // rail A carries copies of rail B's frames, a few of them with a wrong sequence number. Rail B loses a frame and
    // its first replayed copy, so every word of that replay up to hi needs its seen bit.
    timing_far.replay_timeout = 16'd256;
    to_far_a.rx_up_force = 2'b01;
    to_far_b.rx_up_force = 2'b01;
    to_block_a.corrupt_frames = 1000000;
    to_block_a.corrupt_controls = 1000000;
    waited = 0;
    while (block_a_tx.rx_up[0] !== 1'b0) begin
      cycles(1);
      if (++waited > 400) begin
        fail("down rail: the block's monitor of rail A stayed up with every control word corrupted");
        break;
      end
    end
    cycles(100);
    ring_cycles(24);
    reg_read(ADDR_BUFFER_DROPS, drops_start);
    repeat (6) begin
      target = to_block_head + 20;
      to_block_b.drop_seq = target[15:0];
      for (int copy = 0; copy < 2; copy++) begin
        to_block_b.drop_seq_armed = 1'b1;
        waited = 0;
        while (to_block_b.drop_seq_armed) begin
          cycles(1);
          if (++waited > 2000) begin
            fail($sformatf("down rail: copy %0d of word %0d never reached rail B", copy + 1, target[15:0]));
            break;
          end
        end
      end
      cycles(int'(timing_far.replay_timeout) + 200);
    end
    survivor_drops("corrupted copies on rail A and lost fills on rail B", drops_start);
    to_block_a.corrupt_frames = 0;
    to_block_a.corrupt_controls = 0;
    to_far_a.rx_up_force = 2'b00;
    to_far_b.rx_up_force = 2'b00;
    timing_far.replay_timeout = timing_block.replay_timeout;
    wait_rails_up(3000, "after corrupted copies on rail A");

    drain(8000);
    check_counters(0, 1'b0);
    check_pointers();
  endtask


  initial begin
    string test;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("run %s", test);
    if (test != "resets") begin
      #(0.2);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    case (test)
      "workload": run_workload();
      "loss": run_loss();
      "burst": run_burst();
      "failover": run_failover();
      "oneway": run_oneway();
      "noise": run_noise();
      "linkstart": run_linkstart();
      "resets": run_resets();
      "registers": run_registers();
      "timeout": run_timeout();
      "bitmap": run_bitmap();
      "downrail": run_downrail();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
