package lfs_bench_pkg;

  // RAIL WORD, one cycle of one rail and direction
  typedef struct packed {
    logic         valid;
    logic [15:0]  seq;
    logic [255:0] data;
    logic [31:0]  crc;
    logic         beat;
    logic         ack_valid;
    logic [15:0]  ack_seq;
    logic         init;
    logic         init_ack;
    logic [1:0]   rx_up;
    logic [31:0]  ctl_crc;
  } rail_word_t;

  // TIMING REGISTERS
  typedef struct packed {
    logic [15:0] beat_period;
    logic [15:0] window_min;
    logic [15:0] window_max;
    logic [3:0]  requalify;
    logic [15:0] replay_timeout;
    logic [15:0] guard_time;
    logic [15:0] quiet_time;
    logic [15:0] ack_interval;
  } timing_t;

  // STATUS OF ONE END, as the status registers show it
  typedef struct packed {
    logic [1:0]  link_state;
    logic [1:0]  rx_up;
    logic [1:0]  tx_ok;
    logic        replaying;
    logic        configured;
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

  localparam timing_t TIMING_DEFAULT = '{
    beat_period:    16'd64,
    window_min:     16'd62,
    window_max:     16'd66,
    requalify:      4'd4,
    replay_timeout: 16'd4096,
    guard_time:     16'd2048,
    quiet_time:     16'd4096,
    ack_interval:   16'd32
  };

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam int STORE_WORDS = 2048;
  localparam int WINDOW = 2048;

  // LINK STATES
  localparam logic [1:0] QUIET = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;

  // MONITOR EVENTS
  localparam int NO_EVENT = 0;
  localparam int GOOD_BEAT = 1;
  localparam int EARLY_MISS = 2;
  localparam int LATE_MISS = 3;
  localparam int FIRST_BEAT = 4;

  // REGISTER MAP
  localparam logic [7:0] ADDR_BEAT_PERIOD = 8'h00;
  localparam logic [7:0] ADDR_BEAT_WINDOW = 8'h01;
  localparam logic [7:0] ADDR_REQUALIFY = 8'h02;
  localparam logic [7:0] ADDR_REPLAY_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDR_GUARD_TIME = 8'h04;
  localparam logic [7:0] ADDR_QUIET_TIME = 8'h05;
  localparam logic [7:0] ADDR_ACK_INTERVAL = 8'h06;
  localparam logic [7:0] ADDR_LINK_STATUS = 8'h10;
  localparam logic [7:0] ADDR_TX_POINTERS = 8'h11;
  localparam logic [7:0] ADDR_RX_POINTERS = 8'h12;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h13;
  localparam logic [7:0] ADDR_CONTROL_ERRORS = 8'h14;
  localparam logic [7:0] ADDR_BUFFER_DROPS = 8'h15;
  localparam logic [7:0] ADDR_PROTOCOL_ERRORS = 8'h16;
  localparam logic [7:0] ADDR_EVENTS = 8'h17;
  localparam logic [7:0] ADDR_ID = 8'h1F;
  localparam logic [31:0] BLOCK_ID = 32'h4C46_5331;

  // FAILURES
  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    if (failures >= 20) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // CRC-32
  logic [31:0] crc_table [256];
  bit crc_table_built = 1'b0;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic bit_in);
    return {crc[30:0], 1'b0} ^ ((crc[31] ^ bit_in) ? POLYNOMIAL : 32'h0);
  endfunction

  function automatic void build_crc_table();
    logic [31:0] crc;
    for (int value = 0; value < 256; value++) begin
      crc = {value[7:0], 24'h0};
      for (int i = 0; i < 8; i++) begin
        crc = crc_step(crc, 1'b0);
      end
      crc_table[value] = crc;
    end
    crc_table_built = 1'b1;
  endfunction

  // Byte at a time, which matches the bit-serial definition for a message that is a whole number of bytes
  function automatic logic [31:0] crc32_frame(input logic [15:0] seq, input logic [255:0] data);
    logic [271:0] message;
    logic [31:0] crc;
    if (!crc_table_built) begin
      build_crc_table();
    end
    message = {seq, data};
    crc = 32'hFFFF_FFFF;
    for (int k = 33; k >= 0; k--) begin
      crc = {crc[23:0], 8'h0} ^ crc_table[crc[31:24] ^ message[k*8 +: 8]];
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_frame_serial(input logic [15:0] seq, input logic [255:0] data);
    logic [271:0] message;
    logic [31:0] crc;
    message = {seq, data};
    crc = 32'hFFFF_FFFF;
    for (int i = 271; i >= 0; i--) begin
      crc = crc_step(crc, message[i]);
    end
    return crc;
  endfunction

  function automatic logic [21:0] control_of(input rail_word_t word);
    return {word.beat, word.ack_valid, word.ack_seq, word.init, word.init_ack, word.rx_up};
  endfunction

  function automatic logic [31:0] crc32_control(input logic [21:0] control);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 21; i >= 0; i--) begin
      crc = crc_step(crc, control[i]);
    end
    return crc;
  endfunction

  function automatic logic control_ok(input rail_word_t word);
    return word.ctl_crc == crc32_control(control_of(word));
  endfunction

  function automatic logic frame_ok(input rail_word_t word);
    return word.crc == crc32_frame(word.seq, word.data);
  endfunction

  function automatic rail_word_t seal_control(input rail_word_t word);
    rail_word_t sealed;
    sealed = word;
    sealed.ctl_crc = crc32_control(control_of(word));
    return sealed;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[i*32 +: 32] = $urandom;
    end
    return word;
  endfunction

  // HEARTBEAT MONITOR
  typedef struct {
    bit up;
    bit referenced;   // a beat has set the reference since reset
    int since;        // d of the current cycle
    int misses;
    int goods;
  } monitor_t;

  function automatic void monitor_reset(ref monitor_t monitor);
    monitor.up = 1'b0;
    monitor.referenced = 1'b0;
    monitor.since = 1;
    monitor.misses = 0;
    monitor.goods = 0;
  endfunction

  // One cycle; beat is a beat in a control word whose CRC passed
  function automatic int monitor_step(ref monitor_t monitor, input logic beat, input timing_t timing);
    int event_code;
    int needed;
    event_code = NO_EVENT;
    if (!monitor.referenced) begin
      if (beat) begin
        monitor.referenced = 1'b1;
        monitor.since = 1;
        return FIRST_BEAT;
      end
      return NO_EVENT;
    end
    if (beat && monitor.since < int'(timing.window_min)) begin
      event_code = EARLY_MISS;
    end else if (beat && monitor.since <= int'(timing.window_max)) begin
      event_code = GOOD_BEAT;
    end else if (monitor.since >= int'(timing.window_max) + 1) begin
      event_code = LATE_MISS;
    end
    if (event_code == NO_EVENT) begin
      monitor.since++;
      return NO_EVENT;
    end
    monitor.since = 1;
    needed = (timing.requalify == 0) ? 1 : int'(timing.requalify);
    if (monitor.up) begin
      if (event_code == GOOD_BEAT) begin
        monitor.misses = 0;
      end else begin
        monitor.misses++;
        if (monitor.misses >= 3) begin
          monitor.up = 1'b0;
          monitor.misses = 0;
          monitor.goods = 0;
        end
      end
    end else begin
      if (event_code == GOOD_BEAT) begin
        monitor.goods++;
        if (monitor.goods >= needed) begin
          monitor.up = 1'b1;
          monitor.goods = 0;
          monitor.misses = 0;
        end
      end else begin
        monitor.goods = 0;
      end
    end
    return event_code;
  endfunction

  // ACKNOWLEDGMENT TABLE: words retired, 0 for stale, -1 for a protocol error
  function automatic int ack_outcome(input logic [15:0] ack_seq, input logic [15:0] tail, input logic [15:0] head);
    logic [15:0] offset;
    logic [15:0] outstanding;
    logic [15:0] behind;
    offset = ack_seq - tail;
    outstanding = head - tail;
    behind = tail - ack_seq;
    if (offset < outstanding) begin
      return int'(offset) + 1;
    end
    if (behind >= 16'd1 && behind <= 16'd32768) begin
      return 0;
    end
    return -1;
  endfunction

  // FILTER WINDOW
  localparam int FRAME_DUPLICATE = 0;
  localparam int FRAME_OUT_OF_WINDOW = 1;
  localparam int FRAME_IN_WINDOW = 2;

  // Duplicates are the whole half of the sequence space behind cum + 1
  function automatic int frame_class(input logic [15:0] seq, input logic [15:0] cum);
    logic [15:0] distance;
    distance = seq - cum - 16'd1;
    if (distance >= 16'd32768) begin
      return FRAME_DUPLICATE;
    end
    if (distance >= 16'(WINDOW)) begin
      return FRAME_OUT_OF_WINDOW;
    end
    return FRAME_IN_WINDOW;
  endfunction

  // Linear index of a 16-bit sequence nearest to a reference index
  function automatic longint unwrap(input logic [15:0] seq, input longint reference);
    logic [15:0] delta;
    delta = seq - reference[15:0];
    return reference + longint'($signed(delta));
  endfunction

endpackage
