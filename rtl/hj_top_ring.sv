// Top node of the register ring
//
// Node 0 of the ring holds the top's register map. HOT_MIN and SCRATCH live on the ring clock,
// and HOT_MIN is sent to the core after every write and after either reset. STATUS and
// TKEEP_ERRORS are read from one snapshot of the core's counters, so the two always agree.
module hj_top_ring
  import hj_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    ring_rst,
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_frame,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_frame,
  output logic [COUNT_BITS-1:0]   hot_min,
  output logic                    config_loaded,
  input  logic [15:0]             status_passes,
  input  logic [5:0]              status_hot_keys,
  input  logic                    status_busy,
  input  logic [31:0]             status_tkeep_errors
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_HOT_MIN = 8'h01;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_TKEEP_ERRORS = 8'h04;
  localparam int SNAPSHOT_BITS = 55;

  logic [7:0]               register_address;
  logic                     register_write;
  logic [31:0]              register_write_data;
  logic [31:0]              register_read_data;
  logic                     register_present;
  logic                     register_core;
  logic                     core_in_reset;
  logic [COUNT_BITS-1:0]    hot_min_register;
  logic                     hot_min_written;
  logic [31:0]              scratch;
  logic [SNAPSHOT_BITS-1:0] core_status;
  logic [SNAPSHOT_BITS-1:0] status_snapshot;
  logic [31:0]              status_word;
  logic [31:0]              tkeep_errors_word;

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

  // ring-side registers
  assign hot_min_written = register_write && register_address == ADDRESS_HOT_MIN;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      hot_min_register <= HOT_MIN_RESET;
    end else if (hot_min_written) begin
      hot_min_register <= register_write_data[COUNT_BITS-1:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      scratch <= 32'd0;
    end else if (register_write && register_address == ADDRESS_SCRATCH) begin
      scratch <= register_write_data;
    end
  end

  // core status snapshot
  assign core_status = {status_tkeep_errors, status_busy, status_hot_keys, status_passes};

  hj_cdc_snapshot #(
    .WIDTH (SNAPSHOT_BITS)
  ) u_snapshot (
    .clk                (clk),
    .core_rst           (core_rst),
    .core_value         (core_status),
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_value         (status_snapshot),
    .ring_core_in_reset (core_in_reset)
  );

  assign status_word = {7'd0, status_snapshot[22], 2'd0, status_snapshot[21:0]};
  assign tkeep_errors_word = status_snapshot[54:23];

  // configuration to the core
  hj_cdc_config u_config (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .ring_value   (hot_min_register),
    .ring_written (hot_min_written),
    .clk          (clk),
    .core_rst     (core_rst),
    .core_value   (hot_min),
    .core_loaded  (config_loaded)
  );

  // register map
  always_comb begin
    register_read_data = 32'd0;
    register_present = 1'b1;
    register_core = 1'b0;
    case (register_address)
      ADDRESS_ID: begin
        register_read_data = TOP_ID;
      end
      ADDRESS_HOT_MIN: begin
        register_read_data = {{(32 - COUNT_BITS){1'b0}}, hot_min_register};
      end
      ADDRESS_SCRATCH: begin
        register_read_data = scratch;
      end
      ADDRESS_STATUS: begin
        register_read_data = status_word;
        register_core = 1'b1;
      end
      ADDRESS_TKEEP_ERRORS: begin
        register_read_data = tkeep_errors_word;
        register_core = 1'b1;
      end
      default: begin
        register_present = 1'b0;
      end
    endcase
  end

endmodule
