// Merge of the lanes' results onto the result stream. Each lane's results cross the band in a
// transport register into their own queue in the east column, and a select takes up to four
// queue heads a cycle, starting from a rotating lane, into the result register. A lane's queue
// stops at its end-of-pass marker, and the beat with out_tlast goes out once all eight markers
// are at the heads. A skid register behind the result register lets the select work from
// registered state, so out_tready reaches only the clock gate enables of the two registers.
module hj_merge
  import hj_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [LANES-1:0]              lane_res_valid,
  input  logic [LANES-1:0][2:0]         lane_res_kind,
  input  logic [LANES-1:0][31:0]        lane_res_key,
  input  logic [LANES-1:0][31:0]        lane_res_build_row,
  input  logic [LANES-1:0][31:0]        lane_res_probe_row,
  output logic [LANES-1:0]              lane_res_credit,
  output logic [511:0]                  out_tdata,
  output logic [63:0]                   out_tkeep,
  output logic                          out_tlast,
  output logic                          out_tvalid,
  input  logic                          out_tready
);

  localparam int SLOTS_PER_BEAT = 4;
  localparam int SLOT_BITS = 101;
  localparam int DATA_BITS = SLOTS_PER_BEAT * SLOT_BITS;
  localparam int CONTROL_BITS = SLOTS_PER_BEAT + 1;
  localparam int GROUP_BITS = 32;
  localparam int DATA_GROUPS = (DATA_BITS + GROUP_BITS - 1) / GROUP_BITS;
  localparam int AHEAD_WIDTH = $clog2(LANES);

  // lane queues
  logic [LANES-1:0]                 pop;
  logic [LANES-1:0]                 head_result;
  logic [LANES-1:0]                 head_marker;
  logic [LANES-1:0][SLOT_BITS-1:0]  head_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        head_spill;
    logic        head_hot;
    logic [31:0] head_key;
    logic [31:0] head_build_row;
    logic [31:0] head_probe_row;

    hj_result_queue u_queue (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .res_valid      (lane_res_valid[lane]),
      .res_kind       (lane_res_kind[lane]),
      .res_key        (lane_res_key[lane]),
      .res_build_row  (lane_res_build_row[lane]),
      .res_probe_row  (lane_res_probe_row[lane]),
      .res_credit     (lane_res_credit[lane]),
      .pop            (pop[lane]),
      .head_result    (head_result[lane]),
      .head_marker    (head_marker[lane]),
      .head_spill     (head_spill),
      .head_hot       (head_hot),
      .head_key       (head_key),
      .head_build_row (head_build_row),
      .head_probe_row (head_probe_row)
    );

    assign head_slot[lane] = {LANE_BITS'(lane), head_hot, head_spill, head_probe_row, head_build_row, head_key};
  end

  // pass end
  logic skid_valid;
  logic space;
  logic pass_end;
  logic fire;

  assign space = ~skid_valid;
  assign pass_end = &head_marker;
  assign fire = space & ((|head_result) | pass_end);

  // four-of-eight select
  // A lane's slot is the number of eligible lanes ahead of it, counted from the first lane.
  // Lanes with four or more ahead wait, so the four slots never collide. The window of lanes
  // ahead of each lane is kept in registers, so the count starts from flops.
  logic [LANES-1:0][LANES-1:1]          ahead_window;
  logic [LANES-1:0][AHEAD_WIDTH-1:0]    ahead;
  logic [LANES-1:0]                     grant;
  logic [SLOTS_PER_BEAT-1:0][LANES-1:0] slot_lane;
  logic [LANES-1:0]                     next_first;
  logic [LANES-1:0][LANES-1:1]          next_window;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ahead[lane] = '0;
      for (int distance = 1; distance < LANES; distance++) begin
        logic [LANE_BITS-1:0] other;
        other = LANE_BITS'(lane + LANES - distance);
        if (head_result[other] && ahead_window[lane][distance]) begin
          ahead[lane] = ahead[lane] + AHEAD_WIDTH'(1);
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant[lane] = head_result[lane] & (ahead[lane] < AHEAD_WIDTH'(SLOTS_PER_BEAT));
      for (int slot = 0; slot < SLOTS_PER_BEAT; slot++) begin
        slot_lane[slot][lane] = head_result[lane] & (ahead[lane] == AHEAD_WIDTH'(slot));
      end
    end
  end

  assign pop = {LANES{space}} & (grant | {LANES{pass_end}});

  // The lane after the fourth granted one goes first next time. With fewer than four granted,
  // every eligible lane was served and the order stays.
  assign next_first = {slot_lane[SLOTS_PER_BEAT-1][LANES-2:0], slot_lane[SLOTS_PER_BEAT-1][LANES-1]};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic passed_first;
      passed_first = next_first[lane];
      for (int distance = 1; distance < LANES; distance++) begin
        logic [LANE_BITS-1:0] other;
        other = LANE_BITS'(lane + LANES - distance);
        next_window[lane][distance] = ~passed_first;
        passed_first = passed_first | next_first[other];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int distance = 1; distance < LANES; distance++) begin
          ahead_window[lane][distance] <= (distance <= lane);
        end
      end
    end else if (space && |slot_lane[SLOTS_PER_BEAT-1]) begin
      ahead_window <= next_window;
    end
  end

  // beat assembly
  logic [DATA_BITS-1:0]    beat_data;
  logic [CONTROL_BITS-1:0] beat_control;

  always_comb begin
    beat_data = '0;
    for (int slot = 0; slot < SLOTS_PER_BEAT; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        beat_data[slot*SLOT_BITS +: SLOT_BITS] = beat_data[slot*SLOT_BITS +: SLOT_BITS]
                                               | ({SLOT_BITS{slot_lane[slot][lane]}} & head_slot[lane]);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS_PER_BEAT; slot++) begin
      beat_control[slot] = |slot_lane[slot];
    end
    beat_control[SLOTS_PER_BEAT] = pass_end;
  end

  // result and skid enables
  // out_tready is used only here, in the clock gate enables and the two valid flops, because
  // it arrives with about 300 ps left in the cycle.
  logic                    result_valid;
  logic                    result_open;
  logic                    result_enable;
  logic                    skid_enable;
  logic [DATA_BITS-1:0]    result_data;
  logic [CONTROL_BITS-1:0] result_control;
  logic [DATA_BITS-1:0]    skid_data;
  logic [CONTROL_BITS-1:0] skid_control;
  logic [DATA_BITS-1:0]    result_data_next;
  logic [CONTROL_BITS-1:0] result_control_next;

  assign result_open = ~result_valid | out_tready;
  assign result_enable = result_open & (skid_valid | fire);
  assign skid_enable = fire & result_valid & ~out_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (result_open) begin
        result_valid <= skid_valid | fire;
      end

      if (skid_valid) begin
        skid_valid <= ~out_tready;
      end else begin
        skid_valid <= skid_enable;
      end
    end
  end

  assign result_data_next = skid_valid ? skid_data : beat_data;

  // The control bits take the reset through their gate's enable, so the first tlast and tkeep
  // seen after reset are known even before any beat.
  assign result_control_next = rst ? '0 : (skid_valid ? skid_control : beat_control);

  // result and skid registers
  for (genvar group = 0; group < DATA_GROUPS; group++) begin : g_group
    localparam int LOW = group * GROUP_BITS;
    localparam int WIDTH = (DATA_BITS - LOW < GROUP_BITS) ? DATA_BITS - LOW : GROUP_BITS;

    hj_gated_register #(
      .WIDTH (WIDTH)
    ) u_result (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (result_enable),
      .d       (result_data_next[LOW +: WIDTH]),
      .q       (result_data[LOW +: WIDTH])
    );

    hj_gated_register #(
      .WIDTH (WIDTH)
    ) u_skid (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (skid_enable),
      .d       (beat_data[LOW +: WIDTH]),
      .q       (skid_data[LOW +: WIDTH])
    );
  end

  hj_gated_register #(
    .WIDTH (CONTROL_BITS)
  ) u_result_control (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (result_enable | rst),
    .d       (result_control_next),
    .q       (result_control)
  );

  hj_gated_register #(
    .WIDTH (CONTROL_BITS)
  ) u_skid_control (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (skid_enable),
    .d       (beat_control),
    .q       (skid_control)
  );

  // result stream
  always_comb begin
    out_tdata = '0;
    for (int slot = 0; slot < SLOTS_PER_BEAT; slot++) begin
      out_tdata[slot*128 +: SLOT_BITS] = result_data[slot*SLOT_BITS +: SLOT_BITS];
      out_tkeep[slot*16 +: 16] = {16{result_control[slot]}};
    end
  end

  assign out_tlast = result_control[SLOTS_PER_BEAT];
  assign out_tvalid = result_valid;

endmodule
