// Lane input: port registers, cold and hot queues, control operations
//
// The port registers take no reset and stand at the depth of the lane's reset register. Each
// operation goes into the cold queue, the hot queue or both, and a queue is read through from
// the port register while it is empty. Run setup, clear and flush are in both queues and leave
// them together, once both tables have put every earlier result into the result queue.
module hj_lane_input
  import hj_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst,

  // port
  input  logic                      tup_valid,
  input  logic [2:0]                tup_op,
  input  logic [7:0]                tup_slot,
  input  logic [31:0]               tup_key,
  input  logic [31:0]               tup_row,
  output logic [1:0]                tup_credit,

  // cold queue head
  output logic                      cold_valid,
  output logic [2:0]                cold_op,
  output logic [7:0]                cold_bucket,
  output logic [31:0]               cold_key,
  output logic [31:0]               cold_row,
  input  logic                      cold_pop,

  // hot queue head
  output logic                      hot_valid,
  output logic [2:0]                hot_op,
  output logic [HOT_INDEX_BITS-1:0] hot_index,
  output logic [31:0]               hot_key,
  output logic [31:0]               hot_row,
  input  logic                      hot_pop,

  // control operations
  input  logic                      cold_idle,
  input  logic                      hot_idle,
  input  logic                      result_space,
  output logic                      control_run_setup,
  output logic                      control_clear,
  output logic                      control_flush
);

  localparam int COLD_WIDTH = 3 + 8 + 32 + 32;
  localparam int HOT_WIDTH = 3 + HOT_INDEX_BITS + 32 + 32;

  logic        port_valid;
  logic [2:0]  port_op;
  logic [7:0]  port_slot;
  logic [31:0] port_key;
  logic [31:0] port_row;

  logic        arrive;
  logic        port_hot_only;
  logic        port_cold_only;
  logic        cold_queue_pop;
  logic        hot_queue_pop;
  logic        cold_control;
  logic        hot_control;
  logic        control_go;

  // port registers
  always_ff @(posedge clk) begin
    port_valid <= tup_valid;
    port_op <= tup_op;
    port_slot <= tup_slot;
    port_key <= tup_key;
    port_row <= tup_row;
  end

  // queue choice
  assign arrive = port_valid & ~core_rst;
  assign port_hot_only = (port_op == OP_HOT_INSERT) | (port_op == OP_HOT_PROBE);
  assign port_cold_only = (port_op == OP_COLD_INSERT) | (port_op == OP_COLD_PROBE) | (port_op == OP_SPILL);

  // queues
  hj_lane_queue #(
    .WIDTH (COLD_WIDTH),
    .DEPTH (LANE_COLD_DEPTH)
  ) u_cold_queue (
    .clk          (clk),
    .rst          (core_rst),
    .arrive_valid (arrive & ~port_hot_only),
    .arrive_data  ({port_op, port_slot, port_key, port_row}),
    .head_valid   (cold_valid),
    .head_data    ({cold_op, cold_bucket, cold_key, cold_row}),
    .pop          (cold_queue_pop)
  );

  hj_lane_queue #(
    .WIDTH (HOT_WIDTH),
    .DEPTH (LANE_HOT_DEPTH)
  ) u_hot_queue (
    .clk          (clk),
    .rst          (core_rst),
    .arrive_valid (arrive & ~port_cold_only),
    .arrive_data  ({port_op, port_slot[HOT_INDEX_BITS-1:0], port_key, port_row}),
    .head_valid   (hot_valid),
    .head_data    ({hot_op, hot_index, hot_key, hot_row}),
    .pop          (hot_queue_pop)
  );

  // Both heads hold the same control operation, because it entered both queues at once and
  // leaves both at once.
  assign cold_control = cold_valid & ((cold_op == OP_RUN_SETUP) | (cold_op == OP_CLEAR) | (cold_op == OP_FLUSH));
  assign hot_control = hot_valid & ((hot_op == OP_RUN_SETUP) | (hot_op == OP_CLEAR) | (hot_op == OP_FLUSH));
  assign control_go = cold_control & hot_control & cold_idle & hot_idle & (result_space | (hot_op != OP_FLUSH));

  assign control_run_setup = control_go & (hot_op == OP_RUN_SETUP);
  assign control_clear = control_go & (hot_op == OP_CLEAR);
  assign control_flush = control_go & (hot_op == OP_FLUSH);

  // credit return
  assign cold_queue_pop = cold_pop | control_go;
  assign hot_queue_pop = hot_pop | control_go;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tup_credit <= 2'b00;
    end else begin
      tup_credit <= {hot_queue_pop, cold_queue_pop};
    end
  end

endmodule
