// Status snapshot transfer from the core to the ring shadows through a 4-phase handshake.
module lfs_status_crossing (
  // CORE SIDE
  input  logic                core_clk,
  input  logic                core_reset,
  input  lfs_pkg::status_t    status,

  // RING SIDE
  input  logic                ring_clk,
  input  logic                ring_reset,
  output lfs_pkg::status_t    shadow_status
);

  logic             core_request;
  logic             core_acknowledge;
  logic             core_idle;
  logic [2:0]       settle_count;
  logic             settled;
  lfs_pkg::status_t held_status;

  logic             ring_request;
  logic             ring_acknowledge;
  logic             ring_capture;

  // CORE HANDSHAKE
  lfs_sync u_acknowledge_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in (ring_acknowledge),
    .sync_out (core_acknowledge)
  );

  // After a core reset the ring side can still capture the request that it saw before the reset, up to two
  // ring_clk cycles later, and raise an acknowledge for it. Wait 7 more cycles before the first load, so that the
  // held snapshot stays stable for that capture and its acknowledge is not taken for a new request.
  assign settled = settle_count == 3'd7;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign core_idle = ~core_request & ~core_acknowledge & settled;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_request <= 1'b0;
    end else if (core_idle) begin
      core_request <= 1'b1;
    end else if (core_request && core_acknowledge) begin
      core_request <= 1'b0;
    end
  end

  // HELD SNAPSHOT
  // Kept outside both resets and loaded only while idle.
  always_ff @(posedge core_clk) begin
    if (!core_reset && core_idle) begin
      held_status <= status;
    end
  end

  // RING CAPTURE
  lfs_sync u_request_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (core_request),
    .sync_out (ring_request)
  );

  assign ring_capture = ring_request & ~ring_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_acknowledge <= 1'b0;
      shadow_status <= '0;
    end else begin
      ring_acknowledge <= ring_request;
      if (ring_capture) begin
        shadow_status <= held_status;
      end
    end
  end

endmodule
