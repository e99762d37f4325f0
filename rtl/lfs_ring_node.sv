// Register ring node with the configuration shadows and the status register map.
module lfs_ring_node (
  input  logic                clk,
  input  logic                reset,
  input  logic [3:0]          node_id,
  input  logic                ring_in_valid,
  input  logic                ring_in_write,
  input  logic [3:0]          ring_in_node,
  input  logic [7:0]          ring_in_addr,
  input  logic [31:0]         ring_in_data,
  input  logic                ring_in_done,
  output logic                ring_out_valid,
  output logic                ring_out_write,
  output logic [3:0]          ring_out_node,
  output logic [7:0]          ring_out_addr,
  output logic [31:0]         ring_out_data,
  output logic                ring_out_done,
  input  lfs_pkg::status_t    status,
  output lfs_pkg::config_t    shadow_config,
  output logic                shadow_written    // pulse after a write to a configuration register
);

  logic        serve;
  logic        write_config;
  logic [31:0] read_data;

  // PACKET DECODE
  assign serve = ring_in_valid & ~ring_in_done & (ring_in_node == node_id);

  always_comb begin
    case (ring_in_addr)
      lfs_pkg::REG_BEAT_PERIOD,
      lfs_pkg::REG_BEAT_WINDOW,
      lfs_pkg::REG_REQUALIFY,
      lfs_pkg::REG_REPLAY_TIMEOUT,
      lfs_pkg::REG_GUARD_TIME,
      lfs_pkg::REG_QUIET_TIME,
      lfs_pkg::REG_ACK_INTERVAL: write_config = serve & ring_in_write;
      default: write_config = 1'b0;
    endcase
  end

  // READ MUX
  always_comb begin
    case (ring_in_addr)
      lfs_pkg::REG_BEAT_PERIOD: read_data = {16'd0, shadow_config.beat_period};
      lfs_pkg::REG_BEAT_WINDOW: read_data = {shadow_config.window_max, shadow_config.window_min};
      lfs_pkg::REG_REQUALIFY: read_data = {28'd0, shadow_config.requalify};
      lfs_pkg::REG_REPLAY_TIMEOUT: read_data = {16'd0, shadow_config.replay_timeout};
      lfs_pkg::REG_GUARD_TIME: read_data = {16'd0, shadow_config.guard_time};
      lfs_pkg::REG_QUIET_TIME: read_data = {16'd0, shadow_config.quiet_time};
      lfs_pkg::REG_ACK_INTERVAL: read_data = {16'd0, shadow_config.ack_interval};
      lfs_pkg::REG_LINK_STATUS: read_data = {24'd0, status.config_valid, status.replaying, status.tx_ok, status.rx_up,
                                    status.link_state};
      lfs_pkg::REG_TX_POINTERS: read_data = {status.tail, status.head};
      lfs_pkg::REG_RX_POINTERS: read_data = {status.hi, status.cum};
      lfs_pkg::REG_FRAME_ERRORS: read_data = {status.frame_errors_b, status.frame_errors_a};
      lfs_pkg::REG_CONTROL_ERRORS: read_data = {status.control_errors_b, status.control_errors_a};
      lfs_pkg::REG_BUFFER_DROPS: read_data = {status.buffer_drops_b, status.buffer_drops_a};
      lfs_pkg::REG_PROTOCOL_ERRORS: read_data = {status.window_drops, status.ack_errors};
      lfs_pkg::REG_EVENTS: read_data = {status.replays, status.failovers};
      lfs_pkg::REG_ID: read_data = lfs_pkg::BLOCK_ID;
      default: read_data = '0;
    endcase
  end

  // PACKET STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_node <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
      ring_out_done <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_node <= ring_in_node;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= (serve && !ring_in_write) ? read_data : ring_in_data;
      ring_out_done <= ring_in_done | serve;
    end
  end

  // CONFIGURATION SHADOWS
  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_config <= lfs_pkg::CONFIG_DEFAULT;
      shadow_written <= 1'b0;
    end else begin
      shadow_written <= write_config;
      if (write_config) begin
        case (ring_in_addr)
          lfs_pkg::REG_BEAT_PERIOD: shadow_config.beat_period <= ring_in_data[15:0];
          lfs_pkg::REG_BEAT_WINDOW: begin
            shadow_config.window_min <= ring_in_data[15:0];
            shadow_config.window_max <= ring_in_data[31:16];
          end
          lfs_pkg::REG_REQUALIFY: shadow_config.requalify <= ring_in_data[3:0];
          lfs_pkg::REG_REPLAY_TIMEOUT: shadow_config.replay_timeout <= ring_in_data[15:0];
          lfs_pkg::REG_GUARD_TIME: shadow_config.guard_time <= ring_in_data[15:0];
          lfs_pkg::REG_QUIET_TIME: shadow_config.quiet_time <= ring_in_data[15:0];
          lfs_pkg::REG_ACK_INTERVAL: shadow_config.ack_interval <= ring_in_data[15:0];
          default: ;
        endcase
      end
    end
  end

endmodule
