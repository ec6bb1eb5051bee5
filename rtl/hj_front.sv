// West column of the top: ingress, sketch, classify and dispatch to the lanes.
// Beats pass from the ingress register through classify into the dispatch, which holds each beat
// until its tuples have gone to the lanes. A sketch pass feeds the sketch instead, and its end reaches
// the dispatch in order, which then waits for the freeze and sends the clear and the run setups.
module hj_front
  import hj_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [255:0]                  in_tdata,
  input  logic [31:0]                   in_tkeep,
  input  logic [1:0]                    in_tuser,
  input  logic                          in_tlast,
  input  logic                          in_tvalid,
  output logic                          in_tready,
  input  logic [COUNT_BITS-1:0]         hot_min,
  input  logic                          config_loaded,
  output logic [15:0]                   status_passes,
  output logic [5:0]                    status_hot_keys,
  output logic                          status_busy,
  output logic [31:0]                   status_tkeep_errors,
  output logic [LANES-1:0]              lane_tup_valid,
  output logic [LANES-1:0][2:0]         lane_tup_op,
  output logic [LANES-1:0][7:0]         lane_tup_slot,
  output logic [LANES-1:0][31:0]        lane_tup_key,
  output logic [LANES-1:0][31:0]        lane_tup_row,
  input  logic [LANES-1:0][1:0]         lane_tup_credit
);

  localparam int SIDE_BITS = 3;
  localparam int HOT_COUNT_BITS = $clog2(HOT_KEYS + 1);

  logic                             beat_valid;
  logic [3:0]                       beat_present;
  logic [3:0][31:0]                 beat_key;
  logic [3:0][31:0]                 beat_row;
  logic [1:0]                       beat_pass;
  logic                             beat_last;
  logic                             beat_advance;
  logic                             dispatch_idle;

  logic                             sketch_start;
  logic [COUNT_BITS-1:0]            sketch_hot_min;
  logic                             sketch_key_valid;
  logic [31:0]                      sketch_key;
  logic                             sketch_finish;
  logic                             sketch_busy;
  logic [HOT_KEYS-1:0]              hot_valid;
  logic [HOT_KEYS-1:0][31:0]        hot_key;
  logic [HOT_KEYS-1:0][7:0]         hot_base;
  logic [HOT_KEYS-1:0][8:0]         hot_length;
  logic [HOT_COUNT_BITS-1:0]        hot_count;

  logic                             held_valid;
  logic [3:0]                       held_present;
  logic [3:0][31:0]                 held_key;
  logic [3:0][31:0]                 held_row;
  logic [SIDE_BITS-1:0]             held_side;
  logic [3:0]                       held_hot;
  logic [3:0][HOT_INDEX_BITS-1:0]   held_hot_index;
  logic [3:0][2:0]                  held_lane;
  logic [3:0][7:0]                  held_bucket;

  logic                             pass_opened;
  logic                             pass_closed;
  logic                             ingress_holding;
  logic                             pass_open;
  logic                             pass_open_next;
  logic                             busy_next;

  hj_ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .in_tdata         (in_tdata),
    .in_tkeep         (in_tkeep),
    .in_tuser         (in_tuser),
    .in_tlast         (in_tlast),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .config_loaded    (config_loaded),
    .hot_min          (hot_min),
    .beat_valid       (beat_valid),
    .beat_present     (beat_present),
    .beat_key         (beat_key),
    .beat_row         (beat_row),
    .beat_pass        (beat_pass),
    .beat_last        (beat_last),
    .beat_advance     (beat_advance),
    .downstream_idle  (dispatch_idle),
    .sketch_start     (sketch_start),
    .sketch_hot_min   (sketch_hot_min),
    .sketch_key_valid (sketch_key_valid),
    .sketch_key       (sketch_key),
    .sketch_finish    (sketch_finish),
    .pass_opened      (pass_opened),
    .holding          (ingress_holding),
    .tkeep_errors     (status_tkeep_errors)
  );

  hj_sketch u_sketch (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (sketch_start),
    .key_valid  (sketch_key_valid),
    .key        (sketch_key),
    .finish     (sketch_finish),
    .hot_min    (sketch_hot_min),
    .busy       (sketch_busy),
    .hot_valid  (hot_valid),
    .hot_key    (hot_key),
    .hot_base   (hot_base),
    .hot_length (hot_length),
    .hot_count  (hot_count)
  );

  hj_classify #(
    .SIDE_BITS (SIDE_BITS)
  ) u_classify (
    .clk           (clk),
    .rst           (rst),
    .advance       (beat_advance),
    .in_valid      (beat_valid),
    .in_present    (beat_present),
    .in_key        (beat_key),
    .in_row        (beat_row),
    .in_side       ({beat_pass, beat_last}),
    .hot_valid     (hot_valid),
    .hot_key       (hot_key),
    .out_valid     (held_valid),
    .out_present   (held_present),
    .out_key       (held_key),
    .out_row       (held_row),
    .out_side      (held_side),
    .out_hot       (held_hot),
    .out_hot_index (held_hot_index),
    .out_lane      (held_lane),
    .out_bucket    (held_bucket)
  );

  hj_dispatch u_dispatch (
    .clk             (clk),
    .rst             (rst),
    .held_valid      (held_valid),
    .held_present    (held_present),
    .held_key        (held_key),
    .held_row        (held_row),
    .held_pass       (held_side[2:1]),
    .held_last       (held_side[0]),
    .held_hot        (held_hot),
    .held_hot_index  (held_hot_index),
    .held_lane       (held_lane),
    .held_bucket     (held_bucket),
    .beat_advance    (beat_advance),
    .idle            (dispatch_idle),
    .sketch_busy     (sketch_busy),
    .hot_base        (hot_base),
    .hot_length      (hot_length),
    .hot_count       (hot_count),
    .pass_closed     (pass_closed),
    .passes          (status_passes),
    .lane_tup_valid  (lane_tup_valid),
    .lane_tup_op     (lane_tup_op),
    .lane_tup_slot   (lane_tup_slot),
    .lane_tup_key    (lane_tup_key),
    .lane_tup_row    (lane_tup_row),
    .lane_tup_credit (lane_tup_credit)
  );

  // A pass is open from its first beat leaving the ingress register until its flush is sent. The
  // dispatch holds a pass's last beat until that flush, so at most one pass is open at a time.
  assign pass_open_next = pass_opened || (pass_open && !pass_closed);
  assign busy_next = pass_open_next || ingress_holding;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_open <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      pass_open <= pass_open_next;
      status_busy <= busy_next;
    end
  end

  assign status_hot_keys = 6'(hot_count);

endmodule
