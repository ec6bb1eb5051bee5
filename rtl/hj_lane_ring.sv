// Lane node of the register ring
//
// A lane's node holds its ID, a scratch register and a snapshot of the lane's three counters,
// which are copied from the core clock in one transfer so that a set of reads sees one instant.
module hj_lane_ring
  import hj_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        core_rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic [31:0] count_inserts,
  input  logic [31:0] count_spills,
  input  logic [31:0] count_matches
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_INSERTS = 8'h02;
  localparam logic [7:0] ADDRESS_SPILLS = 8'h03;
  localparam logic [7:0] ADDRESS_MATCHES = 8'h04;

  logic [7:0]  register_address;
  logic        register_write;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        register_present;
  logic        register_core;
  logic        core_in_reset;
  logic [31:0] scratch;
  logic [95:0] counts_snapshot;

  // ring node
  hj_ring_node u_node (
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_out_data),
    .ring_out_frame      (ring_out_frame),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_present    (register_present),
    .register_core       (register_core),
    .core_in_reset       (core_in_reset)
  );

  // scratch
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      scratch <= 32'd0;
    end else if (register_write && register_address == ADDRESS_SCRATCH) begin
      scratch <= register_write_data;
    end
  end

  // counter snapshot
  hj_cdc_snapshot #(
    .WIDTH (96)
  ) u_snapshot (
    .clk                (clk),
    .core_rst           (core_rst),
    .core_value         ({count_matches, count_spills, count_inserts}),
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_value         (counts_snapshot),
    .ring_core_in_reset (core_in_reset)
  );

  // register map
  always_comb begin
    register_read_data = 32'd0;
    register_present = 1'b1;
    register_core = 1'b0;
    case (register_address)
      ADDRESS_ID: begin
        register_read_data = LANE_ID;
      end
      ADDRESS_SCRATCH: begin
        register_read_data = scratch;
      end
      ADDRESS_INSERTS: begin
        register_read_data = counts_snapshot[31:0];
        register_core = 1'b1;
      end
      ADDRESS_SPILLS: begin
        register_read_data = counts_snapshot[63:32];
        register_core = 1'b1;
      end
      ADDRESS_MATCHES: begin
        register_read_data = counts_snapshot[95:64];
        register_core = 1'b1;
      end
      default: begin
        register_present = 1'b0;
      end
    endcase
  end

endmodule
