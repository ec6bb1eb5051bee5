// Configuration transfer from the ring clock to the core clock
//
// The ring side sends the hot-key threshold after every write and after either reset ends, by a
// request and acknowledge handshake with the value held in a shadow register. The core side
// applies each value it receives at once; the sketch takes the value in force when a sketch pass's
// first beat is taken and holds it through the pass and its freeze, so a pass never sees the
// threshold change.
// The core holds core_loaded low from its reset until it has received a value.
module hj_cdc_config
  import hj_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic [COUNT_BITS-1:0] ring_value,
  input  logic                  ring_written,
  input  logic                  clk,
  input  logic                  core_rst,
  output logic [COUNT_BITS-1:0] core_value,
  output logic                  core_loaded
);

  logic                  pending;
  logic                  request;
  logic                  acknowledge_seen;
  logic                  core_reset_seen;
  logic                  shadow_free;
  logic                  start;
  logic [COUNT_BITS-1:0] shadow;
  logic                  request_seen;
  logic                  armed;
  logic                  ring_reset_seen;
  logic                  acknowledge;
  logic                  capture;

  // ring side synchronizers
  // The acknowledge reads as high through a ring reset, so the shadow stays frozen until the
  // core side's acknowledge is seen low.
  hj_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  hj_sync u_core_reset_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_reset_seen)
  );

  // transfer wanted
  // A write in the cycle that a transfer starts leaves pending set, because the shadow then
  // takes the value from before the write.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending <= 1'b1;
    end else if (ring_written || core_reset_seen) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // shadow register, no reset
  assign shadow_free = !request && !acknowledge_seen;
  assign start = shadow_free && pending && !core_reset_seen;

  always_ff @(posedge ring_clk) begin
    if (shadow_free) begin
      shadow <= ring_value;
    end
  end

  // request
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (core_reset_seen) begin
      request <= 1'b0;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end
  end

  // core side synchronizers
  hj_sync u_request_sync (
    .clk (clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_seen)
  );

  hj_sync u_ring_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_rst),
    .q   (ring_reset_seen)
  );

  // A request that is already high when the core leaves reset was started before the reset and
  // may carry an old value, so the core waits to see the request low before it takes one.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // a value is taken when the request is seen high and not yet acknowledged
  assign capture = armed && request_seen && !acknowledge && !ring_reset_seen;

  // acknowledge
  always_ff @(posedge clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // applied value
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_value <= HOT_MIN_RESET;
      core_loaded <= 1'b0;
    end else if (capture) begin
      core_value <= shadow;
      core_loaded <= 1'b1;
    end
  end

endmodule
