// Handshake rules of the clock crossings, bound into every instance of both crossing modules
//
// scripts/cdc_formal.sh proves these on the ring nodes. The testbench does not read this file,
// because sign-off's bench rules take a bind as reaching inside the design.
module hj_cdc_checks #(
  parameter int WIDTH = 1
) (
  input logic             sender_clk,
  input logic             request,
  input logic             acknowledge_seen,
  input logic [WIDTH-1:0] shadow,
  input logic             receiver_clk,
  input logic             receiver_rst,
  input logic             request_seen,
  input logic             acknowledge
);

  logic             sender_started = 1'b0;
  logic             shadow_held;
  logic [WIDTH-1:0] shadow_before;
  logic             receiver_started = 1'b0;
  logic             receiver_rst_before;
  logic             request_seen_before;
  logic             acknowledge_before;

  // Each check looks at the edge before the current one, whose inputs are held in the registers
  // below and whose result is the current value. Only the receiver's own reset may lower the
  // acknowledge early, because it also clears the synchronized request. The shadow rule has no
  // exception, because no reset touches the shadow and a reset of its own side holds the
  // synchronized acknowledge high.

  // shadow held while request or synchronized acknowledge is high
  always @(posedge sender_clk) begin
    if (sender_started && shadow_held) begin
      shadow_stable: assert (shadow == shadow_before)
        else $error("%m: shadow changed while request or synchronized acknowledge was high");
    end
    sender_started <= 1'b1;
    shadow_held <= request || acknowledge_seen;
    shadow_before <= shadow;
  end

  // acknowledge held while the synchronized request is high
  always @(posedge receiver_clk) begin
    if (receiver_started && !receiver_rst_before && request_seen_before) begin
      acknowledge_held: assert (acknowledge || !acknowledge_before)
        else $error("%m: acknowledge fell while the synchronized request was high");
    end
    receiver_started <= 1'b1;
    receiver_rst_before <= receiver_rst;
    request_seen_before <= request_seen;
    acknowledge_before <= acknowledge;
  end

endmodule

// core status to the ring clock, in every lane and in the top
bind hj_cdc_snapshot hj_cdc_checks #(
  .WIDTH (WIDTH)
) u_checks (
  .sender_clk       (clk),
  .request          (request),
  .acknowledge_seen (acknowledge_seen),
  .shadow           (shadow),
  .receiver_clk     (ring_clk),
  .receiver_rst     (ring_rst),
  .request_seen     (request_seen),
  .acknowledge      (acknowledge)
);

// HOT_MIN to the core clock, in the top
bind hj_cdc_config hj_cdc_checks #(
  .WIDTH (hj_pkg::COUNT_BITS)
) u_checks (
  .sender_clk       (ring_clk),
  .request          (request),
  .acknowledge_seen (acknowledge_seen),
  .shadow           (shadow),
  .receiver_clk     (clk),
  .receiver_rst     (core_rst),
  .request_seen     (request_seen),
  .acknowledge      (acknowledge)
);
