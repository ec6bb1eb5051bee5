// Skew-aware hash-join engine: shared top logic and eight join lanes
module mariestad_hj
  import hj_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ingress stream
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic [1:0]   in_tuser,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,

  // result stream
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // test
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  // reset registers
  // The reset registers take no reset themselves and sit at the same depth as the first
  // register on every input port. Synthesis merges equal registers unless every copy carries
  // keep, so each copy of the core reset register has it.
  logic core_rst;
  logic ring_rst;
  logic ingress_rst;
  logic result_rst;
  logic front_ready;
  logic merge_valid;

  (* keep *)
  always_ff @(posedge clk) begin
    core_rst <= ~rst_n;
  end

  // Copies of the reset register beside the ingress and result pins drop in_tready and
  // out_tvalid on the edge that samples the reset, so no transfer is made while the logic
  // behind the port is in reset.
  (* keep *)
  always_ff @(posedge clk) begin
    ingress_rst <= ~rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    result_rst <= ~rst_n;
  end

  assign in_tready = front_ready & ~ingress_rst;
  assign out_tvalid = merge_valid & ~result_rst;

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_rst_n;
  end

  // lane channels
  logic [LANES-1:0]       lane_tup_valid;
  logic [LANES-1:0][2:0]  lane_tup_op;
  logic [LANES-1:0][7:0]  lane_tup_slot;
  logic [LANES-1:0][31:0] lane_tup_key;
  logic [LANES-1:0][31:0] lane_tup_row;
  logic [LANES-1:0][1:0]  lane_tup_credit;
  logic [LANES-1:0]       lane_res_valid;
  logic [LANES-1:0][2:0]  lane_res_kind;
  logic [LANES-1:0][31:0] lane_res_key;
  logic [LANES-1:0][31:0] lane_res_build_row;
  logic [LANES-1:0][31:0] lane_res_probe_row;
  logic [LANES-1:0]       lane_res_credit;

  // ring chain, index n is the input of lane n
  logic [LANES:0][7:0] ring_data;
  logic [LANES:0]      ring_frame;

  // configuration and status
  logic [COUNT_BITS-1:0] hot_min;
  logic                  config_loaded;
  logic [15:0]           status_passes;
  logic [5:0]            status_hot_keys;
  logic                  status_busy;
  logic [31:0]           status_tkeep_errors;

  // west column
  hj_front u_front (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .in_tdata            (in_tdata),
    .in_tkeep            (in_tkeep),
    .in_tuser            (in_tuser),
    .in_tlast            (in_tlast),
    .in_tvalid           (in_tvalid),
    .in_tready           (front_ready),
    .hot_min             (hot_min),
    .config_loaded       (config_loaded),
    .status_passes       (status_passes),
    .status_hot_keys     (status_hot_keys),
    .status_busy         (status_busy),
    .status_tkeep_errors (status_tkeep_errors),
    .lane_tup_valid      (lane_tup_valid),
    .lane_tup_op         (lane_tup_op),
    .lane_tup_slot       (lane_tup_slot),
    .lane_tup_key        (lane_tup_key),
    .lane_tup_row        (lane_tup_row),
    .lane_tup_credit     (lane_tup_credit)
  );

  // east column
  hj_merge u_merge (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .lane_res_valid     (lane_res_valid),
    .lane_res_kind      (lane_res_kind),
    .lane_res_key       (lane_res_key),
    .lane_res_build_row (lane_res_build_row),
    .lane_res_probe_row (lane_res_probe_row),
    .lane_res_credit    (lane_res_credit),
    .out_tdata          (out_tdata),
    .out_tkeep          (out_tkeep),
    .out_tlast          (out_tlast),
    .out_tvalid         (merge_valid),
    .out_tready         (out_tready)
  );

  // ring node 0
  hj_top_ring u_ring (
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .clk                 (clk),
    .core_rst            (core_rst),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_data[0]),
    .ring_out_frame      (ring_frame[0]),
    .hot_min             (hot_min),
    .config_loaded       (config_loaded),
    .status_passes       (status_passes),
    .status_hot_keys     (status_hot_keys),
    .status_busy         (status_busy),
    .status_tkeep_errors (status_tkeep_errors)
  );

  assign ring_out_data = ring_data[LANES];
  assign ring_out_frame = ring_frame[LANES];

  // lanes

  hj_lane u_lane0 (
    .clk            (clk),
    .rst_n          (~core_rst),
    .ring_clk       (ring_clk),
    .ring_rst_n     (~ring_rst),
    .tup_valid      (lane_tup_valid[0]),
    .tup_op         (lane_tup_op[0]),
    .tup_slot       (lane_tup_slot[0]),
    .tup_key        (lane_tup_key[0]),
    .tup_row        (lane_tup_row[0]),
    .tup_credit     (lane_tup_credit[0]),
    .res_valid      (lane_res_valid[0]),
    .res_kind       (lane_res_kind[0]),
    .res_key        (lane_res_key[0]),
    .res_build_row  (lane_res_build_row[0]),
    .res_probe_row  (lane_res_probe_row[0]),
    .res_credit     (lane_res_credit[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  hj_lane u_lane1 (
    .clk            (clk),
    .rst_n          (~core_rst),
    .ring_clk       (ring_clk),
    .ring_rst_n     (~ring_rst),
    .tup_valid      (lane_tup_valid[1]),
    .tup_op         (lane_tup_op[1]),
    .tup_slot       (lane_tup_slot[1]),
    .tup_key        (lane_tup_key[1]),
    .tup_row        (lane_tup_row[1]),
    .tup_credit     (lane_tup_credit[1]),
    .res_valid      (lane_res_valid[1]),
    .res_kind       (lane_res_kind[1]),
    .res_key        (lane_res_key[1]),
    .res_build_row  (lane_res_build_row[1]),
    .res_probe_row  (lane_res_probe_row[1]),
    .res_credit     (lane_res_credit[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_frame (ring_frame[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  hj_lane u_lane2 (
    .clk            (clk),
    .rst_n          (~core_rst),
    .ring_clk       (ring_clk),
    .ring_rst_n     (~ring_rst),
    .tup_valid      (lane_tup_valid[2]),
    .tup_op         (lane_tup_op[2]),
    .tup_slot       (lane_tup_slot[2]),
    .tup_key        (lane_tup_key[2]),
    .tup_row        (lane_tup_row[2]),
    .tup_credit     (lane_tup_credit[2]),
    .res_valid      (lane_res_valid[2]),
    .res_kind       (lane_res_kind[2]),
    .res_key        (lane_res_key[2]),
    .res_build_row  (lane_res_build_row[2]),
    .res_probe_row  (lane_res_probe_row[2]),
    .res_credit     (lane_res_credit[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_frame (ring_frame[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  hj_lane u_lane3 (
    .clk            (clk),
    .rst_n          (~core_rst),
    .ring_clk       (ring_clk),
    .ring_rst_n     (~ring_rst),
    .tup_valid      (lane_tup_valid[3]),
    .tup_op         (lane_tup_op[3]),
    .tup_slot       (lane_tup_slot[3]),
    .tup_key        (lane_tup_key[3]),
    .tup_row        (lane_tup_row[3]),
    .tup_credit     (lane_tup_credit[3]),
    .res_valid      (lane_res_valid[3]),
    .res_kind       (lane_res_kind[3]),
    .res_key        (lane_res_key[3]),
    .res_build_row  (lane_res_build_row[3]),
    .res_probe_row  (lane_res_probe_row[3]),
    .res_credit     (lane_res_credit[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_frame (ring_frame[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  hj_lane u_lane4 (
    .clk            (clk),
    .rst_n          (~core_rst),
    .ring_clk       (ring_clk),
    .ring_rst_n     (~ring_rst),
    .tup_valid      (lane_tup_valid[4]),
    .tup_op         (lane_tup_op[4]),
    .tup_slot       (lane_tup_slot[4]),
    .tup_key        (lane_tup_key[4]),
    .tup_row        (lane_tup_row[4]),
    .tup_credit     (lane_tup_credit[4]),
    .res_valid      (lane_res_valid[4]),
    .res_kind       (lane_res_kind[4]),
    .res_key        (lane_res_key[4]),
    .res_build_row  (lane_res_build_row[4]),
    .res_probe_row  (lane_res_probe_row[4]),
    .res_credit     (lane_res_credit[4]),
    .ring_in_data   (ring_data[4]),
    .ring_in_frame  (ring_frame[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_frame (ring_frame[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  hj_lane u_lane5 (
    .clk            (clk),
    .rst_n          (~core_rst),
    .ring_clk       (ring_clk),
    .ring_rst_n     (~ring_rst),
    .tup_valid      (lane_tup_valid[5]),
    .tup_op         (lane_tup_op[5]),
    .tup_slot       (lane_tup_slot[5]),
    .tup_key        (lane_tup_key[5]),
    .tup_row        (lane_tup_row[5]),
    .tup_credit     (lane_tup_credit[5]),
    .res_valid      (lane_res_valid[5]),
    .res_kind       (lane_res_kind[5]),
    .res_key        (lane_res_key[5]),
    .res_build_row  (lane_res_build_row[5]),
    .res_probe_row  (lane_res_probe_row[5]),
    .res_credit     (lane_res_credit[5]),
    .ring_in_data   (ring_data[5]),
    .ring_in_frame  (ring_frame[5]),
    .ring_out_data  (ring_data[6]),
    .ring_out_frame (ring_frame[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  hj_lane u_lane6 (
    .clk            (clk),
    .rst_n          (~core_rst),
    .ring_clk       (ring_clk),
    .ring_rst_n     (~ring_rst),
    .tup_valid      (lane_tup_valid[6]),
    .tup_op         (lane_tup_op[6]),
    .tup_slot       (lane_tup_slot[6]),
    .tup_key        (lane_tup_key[6]),
    .tup_row        (lane_tup_row[6]),
    .tup_credit     (lane_tup_credit[6]),
    .res_valid      (lane_res_valid[6]),
    .res_kind       (lane_res_kind[6]),
    .res_key        (lane_res_key[6]),
    .res_build_row  (lane_res_build_row[6]),
    .res_probe_row  (lane_res_probe_row[6]),
    .res_credit     (lane_res_credit[6]),
    .ring_in_data   (ring_data[6]),
    .ring_in_frame  (ring_frame[6]),
    .ring_out_data  (ring_data[7]),
    .ring_out_frame (ring_frame[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  hj_lane u_lane7 (
    .clk            (clk),
    .rst_n          (~core_rst),
    .ring_clk       (ring_clk),
    .ring_rst_n     (~ring_rst),
    .tup_valid      (lane_tup_valid[7]),
    .tup_op         (lane_tup_op[7]),
    .tup_slot       (lane_tup_slot[7]),
    .tup_key        (lane_tup_key[7]),
    .tup_row        (lane_tup_row[7]),
    .tup_credit     (lane_tup_credit[7]),
    .res_valid      (lane_res_valid[7]),
    .res_kind       (lane_res_kind[7]),
    .res_key        (lane_res_key[7]),
    .res_build_row  (lane_res_build_row[7]),
    .res_probe_row  (lane_res_probe_row[7]),
    .res_credit     (lane_res_credit[7]),
    .ring_in_data   (ring_data[7]),
    .ring_in_frame  (ring_frame[7]),
    .ring_out_data  (ring_data[8]),
    .ring_out_frame (ring_frame[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // Chains of the top are stitched in the netlist.
  assign scan_out[SCAN_PORTS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule
