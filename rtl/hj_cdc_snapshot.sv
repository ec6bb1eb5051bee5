// Core status snapshot to the ring clock
//
// The core side loads its live status into a shadow register and raises a request, and the
// ring side copies the shadow once the synchronized request arrives, then acknowledges. The
// handshake repeats while both sides are out of reset, so the ring side always holds a whole
// and recent copy. From the moment the ring side sees a core reset until it has taken the next
// copy, the copy is flagged as not valid.
module hj_cdc_snapshot
  import hj_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic [WIDTH-1:0] core_value,
  input  logic             ring_clk,
  input  logic             ring_rst,
  output logic [WIDTH-1:0] ring_value,
  output logic             ring_core_in_reset
);

  logic             request;
  logic             acknowledge_seen;
  logic             ring_reset_seen;
  logic             shadow_free;
  logic [WIDTH-1:0] shadow;
  logic             request_seen;
  logic             core_reset_seen;
  logic             acknowledge;
  logic             capture;
  logic             stale;

  // core side synchronizers
  // The acknowledge reads as high through a core reset, so the shadow stays frozen until the
  // ring side is seen to be idle. A request that the reset cut short can then still be taken
  // whole by the ring side.
  hj_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk (clk),
    .rst (core_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  hj_sync u_ring_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_rst),
    .q   (ring_reset_seen)
  );

  // shadow register, no reset
  assign shadow_free = !request && !acknowledge_seen;

  always_ff @(posedge clk) begin
    if (shadow_free) begin
      shadow <= core_value;
    end
  end

  // request
  always_ff @(posedge clk) begin
    if (core_rst) begin
      request <= 1'b0;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end else if (shadow_free && !ring_reset_seen) begin
      request <= 1'b1;
    end
  end

  // ring side synchronizers
  // The view of the core reset takes no reset of its own, so a ring reset alone leaves the
  // last copy valid.
  hj_sync u_request_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (request),
    .q   (request_seen)
  );

  hj_sync u_core_reset_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_reset_seen)
  );

  // copy, no reset
  assign capture = request_seen && !acknowledge && !core_reset_seen;

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      ring_value <= shadow;
    end
  end

  // acknowledge
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // copy not valid since a core reset
  always_ff @(posedge ring_clk) begin
    if (core_reset_seen) begin
      stale <= 1'b1;
    end else if (capture) begin
      stale <= 1'b0;
    end
  end

  assign ring_core_in_reset = core_reset_seen || stale;

endmodule
