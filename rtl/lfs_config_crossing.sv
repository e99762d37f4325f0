// Configuration transfer from the ring shadows to the core through a 4-phase handshake.
module lfs_config_crossing (
  // RING SIDE
  input  logic                ring_clk,
  input  logic                ring_reset,
  input  lfs_pkg::config_t    shadow_config,
  input  logic                shadow_written,

  // CORE SIDE
  input  logic                core_clk,
  input  logic                core_reset,
  output lfs_pkg::config_t    cfg,
  output logic                config_valid
);

  logic             ring_request;
  logic             ring_acknowledge;
  logic             ring_reload;
  logic             ring_dirty;
  logic             ring_idle;
  lfs_pkg::config_t held_config;

  logic             core_request;
  logic             core_acknowledge;
  logic             core_reload;
  logic             core_capture;

  // RING HANDSHAKE
  lfs_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (core_acknowledge),
    .sync_out (ring_acknowledge)
  );

  lfs_sync u_reload_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (core_reload),
    .sync_out (ring_reload)
  );

  assign ring_idle = ~ring_request & ~ring_acknowledge;

  // The dirty flag is set by reset, so the default vector is sent after a ring reset.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_request <= 1'b0;
      ring_dirty <= 1'b1;
    end else begin
      if (ring_idle && ring_dirty) begin
        ring_request <= 1'b1;
      end else if (ring_request && ring_acknowledge) begin
        ring_request <= 1'b0;
      end
      if (shadow_written || ring_reload) begin
        ring_dirty <= 1'b1;
      end else if (ring_idle) begin
        ring_dirty <= 1'b0;
      end
    end
  end

  // HELD VECTOR
  // Kept outside both resets and loaded only while idle, so a reset of either domain never changes the vector
  // while the core may still be capturing it.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset && ring_idle) begin
      held_config <= shadow_config;
    end
  end

  // CORE CAPTURE
  lfs_sync u_request_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in (ring_request),
    .sync_out (core_request)
  );

  assign core_capture = core_request & ~core_acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_acknowledge <= 1'b0;
      core_reload <= 1'b1;
      config_valid <= 1'b0;
      cfg <= lfs_pkg::CONFIG_DEFAULT;
    end else begin
      core_acknowledge <= core_request;
      if (core_capture) begin
        core_reload <= 1'b0;
        config_valid <= 1'b1;
        cfg <= held_config;
      end
    end
  end

endmodule
