// Dispatch and crossbar from the classified beats to the eight lanes.
// Each cycle the tuples of the current beat that can go are put on a four-wide bus, with the lanes
// that each one addresses, and the bus is registered at dispatch, mid-band and in front of each lane
// before the launch register. A tuple goes only with a credit of its lane queue, at most one operation
// reaches a lane per cycle, and a tuple waits behind any earlier tuple of its beat for the same lane.
module hj_dispatch
  import hj_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // classified beats
  input  logic                               held_valid,
  input  logic [3:0]                         held_present,
  input  logic [3:0][31:0]                   held_key,
  input  logic [3:0][31:0]                   held_row,
  input  logic [1:0]                         held_pass,
  input  logic                               held_last,
  input  logic [3:0]                         held_hot,
  input  logic [3:0][HOT_INDEX_BITS-1:0]     held_hot_index,
  input  logic [3:0][2:0]                    held_lane,
  input  logic [3:0][7:0]                    held_bucket,
  output logic                               beat_advance,
  output logic                               idle,

  // hot set
  input  logic                               sketch_busy,
  input  logic [HOT_KEYS-1:0][7:0]           hot_base,
  input  logic [HOT_KEYS-1:0][8:0]           hot_length,
  input  logic [$clog2(HOT_KEYS+1)-1:0]      hot_count,

  // pass ends
  output logic                               pass_closed,
  output logic [15:0]                        passes,

  // lanes
  output logic [LANES-1:0]                   lane_tup_valid,
  output logic [LANES-1:0][2:0]              lane_tup_op,
  output logic [LANES-1:0][7:0]              lane_tup_slot,
  output logic [LANES-1:0][31:0]             lane_tup_key,
  output logic [LANES-1:0][31:0]             lane_tup_row,
  input  logic [LANES-1:0][1:0]              lane_tup_credit
);

  localparam int SETUP_BITS = $clog2(HOT_KEYS + 1);

  typedef enum logic [2:0] {
    CONTROL_IDLE,
    CONTROL_WAIT,
    CONTROL_CLEAR,
    CONTROL_SETUP,
    CONTROL_FLUSH
  } control_t;

  logic                        spare_valid;
  logic                        spare_valid_next;
  logic [3:0]                  spare_present;
  logic [3:0][31:0]            spare_key;
  logic [3:0][31:0]            spare_row;
  logic [1:0]                  spare_pass;
  logic                        spare_last;
  logic [3:0]                  spare_hot;
  logic [3:0][HOT_INDEX_BITS-1:0] spare_hot_index;
  logic [3:0][2:0]             spare_lane;
  logic [3:0][7:0]             spare_bucket;

  logic                        current_valid;
  logic [3:0]                  current_present;
  logic [3:0][31:0]            current_key;
  logic [3:0][31:0]            current_row;
  logic [1:0]                  current_pass;
  logic                        current_last;
  logic [3:0]                  current_hot;
  logic [3:0][HOT_INDEX_BITS-1:0] current_hot_index;
  logic [3:0][2:0]             current_lane;
  logic [3:0][7:0]             current_bucket;
  logic                        current_done;

  control_t                    control_state;
  logic [SETUP_BITS-1:0]       setup_index;

  logic [LANES-1:0][LANE_COLD_DEPTH-1:0] cold_credits;
  logic [LANES-1:0][LANE_HOT_DEPTH-1:0] hot_credits;
  logic [LANES-1:0][1:0]       credit_band;
  logic [LANES-1:0][1:0]       credit_mid;
  logic [LANES-1:0]            cold_ready;
  logic [LANES-1:0]            hot_ready;
  logic [LANES-1:0]            cold_spend;
  logic [LANES-1:0]            hot_spend;
  logic                        all_ready;

  logic [LANES-1:0]            probe_lane;
  logic [3:0]                  sent;
  logic [3:0]                  pending;
  logic [3:0]                  go;
  logic                        tuples_done;
  logic                        build_pass;
  logic                        probe_pass;
  logic                        sketch_end;

  logic [3:0]                  cold_kind;
  logic [3:0]                  insert_kind;
  logic [3:0]                  probe_kind;
  logic [3:0][LANES-1:0]       target;
  logic [3:0]                  credit_ok;
  logic [3:0]                  blocked;
  logic [3:0][2:0]             tuple_op;

  logic [HOT_KEYS-1:0][8:0]    fill;
  logic [HOT_KEYS-1:0]         run_full;
  logic [HOT_KEYS-1:0]         fill_step;

  logic                        flush_go;
  logic                        control_go;
  logic [2:0]                  control_op;
  logic                        control_clear;
  logic                        control_flush;

  logic [3:0][LANES-1:0]       bus_target;
  logic [3:0][2:0]             bus_op;
  logic [3:0][7:0]             bus_slot;
  logic [3:0][31:0]            bus_key;
  logic [3:0][31:0]            bus_row;

  logic [3:0][LANES-1:0]       mid_target;
  logic [3:0][2:0]             mid_op;
  logic [3:0][7:0]             mid_slot;
  logic [3:0][31:0]            mid_key;
  logic [3:0][31:0]            mid_row;

  // beat spare register
  // Classify loads on a registered advance, so that the long decision below never reaches its
  // enables or the ingress. A beat that is not finished when classify loads moves to the spare.
  assign spare_valid_next = spare_valid ? !current_done : held_valid && !current_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      beat_advance <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      beat_advance <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_present <= held_present;
      spare_key <= held_key;
      spare_row <= held_row;
      spare_pass <= held_pass;
      spare_last <= held_last;
      spare_hot <= held_hot;
      spare_hot_index <= held_hot_index;
      spare_lane <= held_lane;
      spare_bucket <= held_bucket;
    end
  end

  assign current_valid = spare_valid || held_valid;
  assign current_present = spare_valid ? spare_present : held_present;
  assign current_key = spare_valid ? spare_key : held_key;
  assign current_row = spare_valid ? spare_row : held_row;
  assign current_pass = spare_valid ? spare_pass : held_pass;
  assign current_last = spare_valid ? spare_last : held_last;
  assign current_hot = spare_valid ? spare_hot : held_hot;
  assign current_hot_index = spare_valid ? spare_hot_index : held_hot_index;
  assign current_lane = spare_valid ? spare_lane : held_lane;
  assign current_bucket = spare_valid ? spare_bucket : held_bucket;

  // credits
  // The counters are thermometer codes, one bit for each credit held, so that the update after the
  // decision is a shift. A credit that arrives from the band is spent in the cycle it arrives, which
  // keeps the lane's round trip at eight cycles, the depth of its queues.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cold_ready[lane] = cold_credits[lane][0] || credit_mid[lane][0];
      hot_ready[lane] = hot_credits[lane][0] || credit_mid[lane][1];
    end
  end

  assign all_ready = &cold_ready && &hot_ready;

  // hot probe spreading
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_lane <= 8'b00000001;
    end else begin
      probe_lane <= {probe_lane[LANES-2:0], probe_lane[LANES-1]};
    end
  end

  // tuple kinds and targets
  assign build_pass = current_pass == PASS_BUILD;
  assign probe_pass = current_pass == PASS_PROBE;
  assign pending = current_present & ~sent;

  always_comb begin
    for (int tuple = 0; tuple < 4; tuple++) begin
      cold_kind[tuple] = !current_hot[tuple] || (build_pass && run_full[current_hot_index[tuple]]);
      insert_kind[tuple] = current_hot[tuple] && build_pass && !run_full[current_hot_index[tuple]];
      probe_kind[tuple] = current_hot[tuple] && probe_pass;

      target[tuple] = '0;
      credit_ok[tuple] = 1'b0;
      if (cold_kind[tuple]) begin
        target[tuple] = LANES'(1) << current_lane[tuple];
        credit_ok[tuple] = cold_ready[current_lane[tuple]];
      end else if (insert_kind[tuple]) begin
        target[tuple] = '1;
        credit_ok[tuple] = &hot_ready;
      end else if (probe_kind[tuple]) begin
        target[tuple] = (probe_lane << tuple) | (probe_lane >> (LANES - tuple));
        credit_ok[tuple] = |(target[tuple] & hot_ready);
      end

      if (!current_hot[tuple]) begin
        tuple_op[tuple] = build_pass ? OP_COLD_INSERT : OP_COLD_PROBE;
      end else if (insert_kind[tuple]) begin
        tuple_op[tuple] = OP_HOT_INSERT;
      end else if (probe_kind[tuple]) begin
        tuple_op[tuple] = OP_HOT_PROBE;
      end else begin
        tuple_op[tuple] = OP_SPILL;
      end
    end
  end

  // A tuple waits behind every earlier pending tuple of its beat that shares a lane with it, which
  // keeps each lane's operations in tuple order and sends a lane at most one operation a cycle. A hot
  // probe also waits behind every earlier hot probe, because its lane changes from cycle to cycle.
  always_comb begin
    for (int tuple = 0; tuple < 4; tuple++) begin
      blocked[tuple] = 1'b0;
      for (int earlier = 0; earlier < tuple; earlier++) begin
        if (pending[earlier] && |(target[earlier] & target[tuple])) begin
          blocked[tuple] = 1'b1;
        end
        if (pending[earlier] && probe_kind[earlier] && probe_kind[tuple]) begin
          blocked[tuple] = 1'b1;
        end
      end
      go[tuple] = current_valid && pending[tuple] && credit_ok[tuple] && !blocked[tuple];
    end
  end

  assign tuples_done = (pending & ~go) == 4'b0000;
  assign sketch_end = current_valid && current_pass == PASS_SKETCH;

  // end of pass
  assign flush_go = current_valid && current_last && !sketch_end && pending == 4'b0000 && all_ready;

  always_comb begin
    control_go = 1'b0;
    control_op = OP_FLUSH;
    control_clear = 1'b0;
    control_flush = 1'b0;
    case (control_state)
      CONTROL_CLEAR: begin
        control_go = all_ready;
        control_op = OP_CLEAR;
        control_clear = all_ready;
      end
      CONTROL_SETUP: begin
        control_go = all_ready;
        control_op = OP_RUN_SETUP;
      end
      CONTROL_FLUSH: begin
        control_go = all_ready;
        control_flush = all_ready;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (!current_valid) begin
      current_done = 1'b0;
    end else if (sketch_end) begin
      current_done = control_flush;
    end else if (current_last) begin
      current_done = flush_go;
    end else begin
      current_done = tuples_done;
    end
  end


  assign pass_closed = flush_go || control_flush;
  assign idle = !current_valid && control_state == CONTROL_IDLE;

  // sketch pass end: wait for the freeze, then clear, run setups and flush
  always_ff @(posedge clk) begin
    if (rst) begin
      control_state <= CONTROL_IDLE;
      setup_index <= '0;
    end else begin
      case (control_state)
        CONTROL_IDLE: begin
          if (sketch_end) begin
            control_state <= CONTROL_WAIT;
          end
        end
        CONTROL_WAIT: begin
          if (!sketch_busy) begin
            control_state <= CONTROL_CLEAR;
          end
        end
        CONTROL_CLEAR: begin
          setup_index <= '0;
          if (all_ready) begin
            control_state <= hot_count == '0 ? CONTROL_FLUSH : CONTROL_SETUP;
          end
        end
        CONTROL_SETUP: begin
          if (all_ready) begin
            setup_index <= setup_index + 1'b1;
            if (setup_index + 1'b1 == hot_count) begin
              control_state <= CONTROL_FLUSH;
            end
          end
        end
        CONTROL_FLUSH: begin
          if (all_ready) begin
            control_state <= CONTROL_IDLE;
          end
        end
        default: begin
          control_state <= CONTROL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= '0;
    end else if (current_done) begin
      sent <= '0;
    end else begin
      sent <= sent | go;
    end
  end

  // hot run fill counts
  always_comb begin
    for (int key = 0; key < HOT_KEYS; key++) begin
      fill_step[key] = 1'b0;
      for (int tuple = 0; tuple < 4; tuple++) begin
        if (go[tuple] && insert_kind[tuple] && current_hot_index[tuple] == HOT_INDEX_BITS'(key)) begin
          fill_step[key] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      run_full <= '1;
    end else begin
      for (int key = 0; key < HOT_KEYS; key++) begin
        if (control_clear) begin
          fill[key] <= '0;
          run_full[key] <= hot_length[key] == '0;
        end else if (fill_step[key]) begin
          fill[key] <= fill[key] + 9'd1;
          run_full[key] <= fill[key] + 9'd1 >= hot_length[key];
        end
      end
    end
  end

  // credit counters
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cold_spend[lane] = control_go || flush_go;
      hot_spend[lane] = control_go || flush_go;
      for (int tuple = 0; tuple < 4; tuple++) begin
        if (go[tuple] && target[tuple][lane]) begin
          if (cold_kind[tuple]) begin
            cold_spend[lane] = 1'b1;
          end else begin
            hot_spend[lane] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cold_credits <= '1;
      hot_credits <= '1;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (credit_mid[lane][0] && !cold_spend[lane]) begin
          cold_credits[lane] <= {cold_credits[lane][LANE_COLD_DEPTH-2:0], 1'b1};
        end else if (!credit_mid[lane][0] && cold_spend[lane]) begin
          cold_credits[lane] <= {1'b0, cold_credits[lane][LANE_COLD_DEPTH-1:1]};
        end
        if (credit_mid[lane][1] && !hot_spend[lane]) begin
          hot_credits[lane] <= {hot_credits[lane][LANE_HOT_DEPTH-2:0], 1'b1};
        end else if (!credit_mid[lane][1] && hot_spend[lane]) begin
          hot_credits[lane] <= {1'b0, hot_credits[lane][LANE_HOT_DEPTH-1:1]};
        end
      end
    end
  end

  // bus launch register
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_target <= '0;
    end else begin
      for (int tuple = 0; tuple < 4; tuple++) begin
        bus_target[tuple] <= go[tuple] ? target[tuple] : '0;
      end
      if (control_go || flush_go) begin
        bus_target[0] <= '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tuple = 0; tuple < 4; tuple++) begin
      bus_op[tuple] <= tuple_op[tuple];
      bus_slot[tuple] <= current_hot[tuple] ? 8'(current_hot_index[tuple]) : current_bucket[tuple];
      bus_key[tuple] <= current_key[tuple];
      bus_row[tuple] <= current_row[tuple];
    end
    if (control_go || flush_go) begin
      bus_op[0] <= control_go ? control_op : OP_FLUSH;
      bus_slot[0] <= 8'(setup_index);
      bus_key[0] <= '0;
      bus_row[0] <= {24'd0, hot_base[setup_index[HOT_INDEX_BITS-1:0]]};
    end
  end

  // mid-band registers of the bus and of the credit returns
  always_ff @(posedge clk) begin
    if (rst) begin
      mid_target <= '0;
      credit_mid <= '0;
    end else begin
      mid_target <= bus_target;
      credit_mid <= credit_band;
    end
  end

  always_ff @(posedge clk) begin
    mid_op <= bus_op;
    mid_slot <= bus_slot;
    mid_key <= bus_key;
    mid_row <= bus_row;
  end

  // band and launch registers in front of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    hj_lane_port #(
      .LANE (lane)
    ) u_port (
      .clk           (clk),
      .rst           (rst),
      .bus_target    (mid_target),
      .bus_op        (mid_op),
      .bus_slot      (mid_slot),
      .bus_key       (mid_key),
      .bus_row       (mid_row),
      .tup_valid     (lane_tup_valid[lane]),
      .tup_op        (lane_tup_op[lane]),
      .tup_slot      (lane_tup_slot[lane]),
      .tup_key       (lane_tup_key[lane]),
      .tup_row       (lane_tup_row[lane]),
      .tup_credit    (lane_tup_credit[lane]),
      .credit_return (credit_band[lane])
    );
  end

  // passes counted at their flush
  always_ff @(posedge clk) begin
    if (rst) begin
      passes <= '0;
    end else if (pass_closed) begin
      passes <= passes + 16'd1;
    end
  end

endmodule
