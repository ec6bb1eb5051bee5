// Join lane: cold and hot tables of one eighth of the build relation
module hj_lane
  import hj_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // tuples in
  input  logic        tup_valid,
  input  logic [2:0]  tup_op,
  input  logic [7:0]  tup_slot,
  input  logic [31:0] tup_key,
  input  logic [31:0] tup_row,
  output logic [1:0]  tup_credit,

  // results out
  output logic        res_valid,
  output logic [2:0]  res_kind,
  output logic [31:0] res_key,
  output logic [31:0] res_build_row,
  output logic [31:0] res_probe_row,
  input  logic        res_credit,

  // ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // test
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                      core_rst;
  logic                      ring_rst;

  logic                      cold_valid;
  logic [2:0]                cold_op;
  logic [7:0]                cold_bucket;
  logic [31:0]               cold_key;
  logic [31:0]               cold_row;
  logic                      cold_pop;

  logic                      hot_valid;
  logic [2:0]                hot_op;
  logic [HOT_INDEX_BITS-1:0] hot_index;
  logic [31:0]               hot_key;
  logic [31:0]               hot_row;
  logic                      hot_pop;

  logic                      cold_idle;
  logic                      hot_idle;
  logic                      result_space;
  logic                      control_run_setup;
  logic                      control_clear;
  logic                      control_flush;

  logic                      cold_request;
  logic [2:0]                cold_kind;
  logic [31:0]               cold_result_key;
  logic [31:0]               cold_build_row;
  logic [31:0]               cold_probe_row;
  logic                      cold_grant;

  logic                      hot_request;
  logic [31:0]               hot_result_key;
  logic [31:0]               hot_build_row;
  logic [31:0]               hot_probe_row;
  logic                      hot_grant;

  logic [31:0]               count_inserts;
  logic [31:0]               count_spills;
  logic [31:0]               count_matches;

  // reset registers
  always_ff @(posedge clk) begin
    core_rst <= ~rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_rst_n;
  end

  // input queues
  hj_lane_input u_input (
    .clk               (clk),
    .core_rst          (core_rst),
    .tup_valid         (tup_valid),
    .tup_op            (tup_op),
    .tup_slot          (tup_slot),
    .tup_key           (tup_key),
    .tup_row           (tup_row),
    .tup_credit        (tup_credit),
    .cold_valid        (cold_valid),
    .cold_op           (cold_op),
    .cold_bucket       (cold_bucket),
    .cold_key          (cold_key),
    .cold_row          (cold_row),
    .cold_pop          (cold_pop),
    .hot_valid         (hot_valid),
    .hot_op            (hot_op),
    .hot_index         (hot_index),
    .hot_key           (hot_key),
    .hot_row           (hot_row),
    .hot_pop           (hot_pop),
    .cold_idle         (cold_idle),
    .hot_idle          (hot_idle),
    .result_space      (result_space),
    .control_run_setup (control_run_setup),
    .control_clear     (control_clear),
    .control_flush     (control_flush)
  );

  // cold table
  hj_cold_table u_cold_table (
    .clk              (clk),
    .core_rst         (core_rst),
    .head_valid       (cold_valid),
    .head_op          (cold_op),
    .head_bucket      (cold_bucket),
    .head_key         (cold_key),
    .head_row         (cold_row),
    .head_pop         (cold_pop),
    .clear            (control_clear),
    .idle             (cold_idle),
    .result_request   (cold_request),
    .result_kind      (cold_kind),
    .result_key       (cold_result_key),
    .result_build_row (cold_build_row),
    .result_probe_row (cold_probe_row),
    .result_grant     (cold_grant),
    .count_inserts    (count_inserts)
  );

  // hot table
  hj_hot_table u_hot_table (
    .clk              (clk),
    .core_rst         (core_rst),
    .head_valid       (hot_valid),
    .head_op          (hot_op),
    .head_index       (hot_index),
    .head_key         (hot_key),
    .head_row         (hot_row),
    .head_pop         (hot_pop),
    .run_setup        (control_run_setup),
    .clear            (control_clear),
    .idle             (hot_idle),
    .result_request   (hot_request),
    .result_key       (hot_result_key),
    .result_build_row (hot_build_row),
    .result_probe_row (hot_probe_row),
    .result_grant     (hot_grant)
  );

  // result output
  hj_lane_output u_output (
    .clk            (clk),
    .core_rst       (core_rst),
    .cold_request   (cold_request),
    .cold_kind      (cold_kind),
    .cold_key       (cold_result_key),
    .cold_build_row (cold_build_row),
    .cold_probe_row (cold_probe_row),
    .cold_grant     (cold_grant),
    .hot_request    (hot_request),
    .hot_key        (hot_result_key),
    .hot_build_row  (hot_build_row),
    .hot_probe_row  (hot_probe_row),
    .hot_grant      (hot_grant),
    .end_write      (control_flush),
    .result_space   (result_space),
    .res_valid      (res_valid),
    .res_kind       (res_kind),
    .res_key        (res_key),
    .res_build_row  (res_build_row),
    .res_probe_row  (res_probe_row),
    .res_credit     (res_credit),
    .count_spills   (count_spills),
    .count_matches  (count_matches)
  );

  // ring node
  hj_lane_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .clk            (clk),
    .core_rst       (core_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .count_inserts  (count_inserts),
    .count_spills   (count_spills),
    .count_matches  (count_matches)
  );

  // chains are stitched in the netlist
  assign scan_out = '0;

endmodule
