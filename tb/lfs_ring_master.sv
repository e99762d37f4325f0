module lfs_ring_master
  import lfs_bench_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic [3:0]  node_id,
  output logic        ring_in_valid,
  output logic        ring_in_write,
  output logic [3:0]  ring_in_node,
  output logic [7:0]  ring_in_addr,
  output logic [31:0] ring_in_data,
  output logic        ring_in_done,
  input  logic        ring_out_valid,
  input  logic        ring_out_write,
  input  logic [3:0]  ring_out_node,
  input  logic [7:0]  ring_out_addr,
  input  logic [31:0] ring_out_data,
  input  logic        ring_out_done
);

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [3:0]  node;
    logic [7:0]  addr;
    logic [31:0] data;
    logic        done;
  } packet_t;

  // REQUESTS FROM THE TEST
  bit request_pending = 1'b0;
  bit request_write = 1'b0;
  logic [7:0] request_addr = '0;
  logic [31:0] request_data = '0;
  int requests = 0;
  int requests_driven = 0;
  int answers = 0;
  logic [31:0] answer_data = '0;
  bit answer_lost = 1'b0;
  bit foreign_traffic = 1'b1;

  // REGISTER MODEL of the writable shadows
  logic [31:0] shadow [7];
  int checked_reads = 0;

  // PACKETS IN FLIGHT
  packet_t sent = '0;          // sampled by the node at the last edge
  bit sent_is_request = 1'b0;
  logic [1:0] reset_samples = '0;   // ring_rst_n low at the last edges, the newest in bit 0
  logic [2:0] synchronized = '0;    // the reset synchronizer's output at the last edges
  logic node_reset;            // the node's flops take their reset at the last edge
  bit armed = 1'b0;

  function automatic logic [31:0] field_mask(input logic [7:0] addr);
    case (addr)
      ADDR_BEAT_WINDOW: return 32'hFFFF_FFFF;
      ADDR_REQUALIFY: return 32'h0000_000F;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  task automatic shadow_defaults();
    shadow[ADDR_BEAT_PERIOD] = 32'(TIMING_DEFAULT.beat_period);
    shadow[ADDR_BEAT_WINDOW] = {TIMING_DEFAULT.window_max, TIMING_DEFAULT.window_min};
    shadow[ADDR_REQUALIFY] = 32'(TIMING_DEFAULT.requalify);
    shadow[ADDR_REPLAY_TIMEOUT] = 32'(TIMING_DEFAULT.replay_timeout);
    shadow[ADDR_GUARD_TIME] = 32'(TIMING_DEFAULT.guard_time);
    shadow[ADDR_QUIET_TIME] = 32'(TIMING_DEFAULT.quiet_time);
    shadow[ADDR_ACK_INTERVAL] = 32'(TIMING_DEFAULT.ack_interval);
  endtask

  initial begin
    shadow_defaults();
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    ring_in_done = 1'b0;
  end

  // Queues an access without waiting for its answer
  task automatic post(input bit write, input logic [7:0] addr, input logic [31:0] data);
    wait (!request_pending && answers == requests);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_pending = 1'b1;
    requests++;
  endtask

  // One access; lost is set when the packet met the node in reset
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] reply,
                        output bit lost);
    int number;
    wait (!request_pending && answers == requests);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_pending = 1'b1;
    requests++;
    number = requests;
    wait (answers == number);
    reply = answer_data;
    lost = answer_lost;
  endtask

  // What a read must return, or -1 when only the test can judge it
  function automatic longint expected_read(input logic [7:0] addr);
    if (addr <= ADDR_ACK_INTERVAL) begin
      return longint'(shadow[addr]);
    end
    if (addr == ADDR_ID) begin
      return longint'(BLOCK_ID);
    end
    if (addr >= ADDR_LINK_STATUS && addr <= ADDR_EVENTS) begin
      return -1;
    end
    return 0;
  endfunction

  // The synchronizer holds its output for two edges after ring_rst_n rises, except in scan capture, where it passes
  // the pin straight on. Two more flops stand between it and the node's flops, so these take the reset from the third
  // edge after ring_rst_n falls to the fourth edge after it rises.
  always @(posedge ring_clk) begin
    reset_samples <= {reset_samples[0], !ring_rst_n};
    synchronized <= {synchronized[1:0], !ring_rst_n || (!test_mode && reset_samples != 2'b00)};
  end

  assign node_reset = synchronized[2];

  always @(negedge ring_clk) begin
    packet_t seen;
    packet_t expected;
    packet_t next;
    bit served;
    longint wanted;

    seen = '{ring_out_valid, ring_out_write, ring_out_node, ring_out_addr, ring_out_data, ring_out_done};

    if (node_reset) begin
      armed = 1'b1;
    end

    // PASS-THROUGH CHECK
    served = sent.valid && !sent.done && sent.node == node_id;
    expected = sent;
    if (served) begin
      expected.done = 1'b1;
    end
    if (node_reset) begin
      shadow_defaults();
      if (seen != '0) begin
        fail($sformatf("ring_out is %h while the ring node is in reset", seen));
      end
      if (sent_is_request) begin
        answer_lost = 1'b1;
        answers++;
      end
    end else if (!armed) begin
      if (sent_is_request) begin
        answer_lost = 1'b1;
        answers++;
      end
    end else begin
      if (seen.valid !== expected.valid || seen.write !== expected.write || seen.node !== expected.node
          || seen.addr !== expected.addr || seen.done !== expected.done
          || (!(served && !sent.write) && seen.data !== expected.data)) begin
        fail($sformatf("ring_out %h, expected %h from the packet of the previous cycle", seen, expected));
      end
      if (served && sent.write && sent.addr <= ADDR_ACK_INTERVAL) begin
        shadow[sent.addr] = sent.data & field_mask(sent.addr);
      end
      if (served && !sent.write) begin
        wanted = expected_read(sent.addr);
        if (wanted >= 0 && longint'(seen.data) != wanted) begin
          fail($sformatf("ring read of 0x%02h returned 0x%08h, expected 0x%08h", sent.addr, seen.data, wanted));
        end
        checked_reads++;
      end
      if (sent_is_request) begin
        answer_data = seen.data;
        answer_lost = 1'b0;
        answers++;
      end
    end

    // NEXT PACKET
    sent_is_request = 1'b0;
    if (request_pending) begin
      next = '{1'b1, request_write, node_id, request_addr, request_data, 1'b0};
      request_pending = 1'b0;
      sent_is_request = 1'b1;
      requests_driven++;
    end else begin
      next.valid = foreign_traffic && ($urandom % 4 != 0);
      next.write = $urandom % 2;
      next.node = 4'($urandom);
      next.addr = 8'($urandom);
      next.data = $urandom;
      next.done = $urandom % 2;
      if (next.valid && !next.done && next.node == node_id) begin
        next.node = node_id + 4'd1;
      end
      if (!foreign_traffic) begin
        next = '0;
      end
    end
    sent = next;
    ring_in_valid <= next.valid;
    ring_in_write <= next.write;
    ring_in_node <= next.node;
    ring_in_addr <= next.addr;
    ring_in_data <= next.data;
    ring_in_done <= next.done;
  end

endmodule
