// Keys of a sketch pass update a space-saving sketch of SKETCH_ENTRIES entries, one key a cycle.
// Each key is compared with every entry one stage ahead of the update and corrected there for the
// entry that the key ahead of it replaced, so the update loop holds only the hit, the victim choice
// and the increment, with the victim taken as the lowest set bit of a bitmap of the entries at the
// smallest count. After the pass one sweep over the entries ranks them by count less error, and
// runs are allocated in rank order into a staging register that replaces the hot set in one cycle.
module hj_sketch
  import hj_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  start,
  input  logic                                  key_valid,
  input  logic [31:0]                           key,
  input  logic                                  finish,
  input  logic [COUNT_BITS-1:0]                 hot_min,
  output logic                                  busy,
  output logic [HOT_KEYS-1:0]                   hot_valid,
  output logic [HOT_KEYS-1:0][31:0]             hot_key,
  output logic [HOT_KEYS-1:0][7:0]              hot_base,
  output logic [HOT_KEYS-1:0][8:0]              hot_length,
  output logic [$clog2(HOT_KEYS+1)-1:0]         hot_count
);

  localparam int ENTRIES = SKETCH_ENTRIES;
  localparam int INDEX_BITS = SKETCH_INDEX_BITS;
  localparam int RANK_BITS = $clog2(HOT_KEYS + 1);
  localparam int PICK_FIRST = ENTRIES + 1;
  localparam int LOAD_STEP = ENTRIES + HOT_KEYS + 2;
  localparam int STEP_BITS = $clog2(LOAD_STEP + 1);

  // Bit i is high when any bit below i is high (parallel prefix OR)
  function automatic logic [ENTRIES-1:0] any_below(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] prefix;
    prefix = bits << 1;
    for (int distance = 1; distance < ENTRIES; distance = distance * 2) begin
      prefix = prefix | (prefix << distance);
    end
    return prefix;
  endfunction

  // arrival registers
  logic        start_q;
  logic        finish_q;
  logic        arrival_valid;
  logic [31:0] arrival_key;
  logic        clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      finish_q <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      start_q <= start;
      finish_q <= finish;
      arrival_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_key <= key;
  end

  assign clear = rst | start_q;

  // sketch entries
  // We keep count less error (score) in place of the error, so the freeze needs no subtractor.
  logic [ENTRIES-1:0][31:0]           entry_key;
  logic [ENTRIES-1:0][COUNT_BITS-1:0] entry_count;
  logic [ENTRIES-1:0][COUNT_BITS-1:0] entry_score;
  logic [COUNT_BITS-1:0]              min_count;
  logic [ENTRIES-1:0]                 at_min;

  // compare stage
  logic [ENTRIES-1:0] arrival_match;
  logic               arrival_same;
  logic               update_valid;
  logic [31:0]        update_key;
  logic [ENTRIES-1:0] update_match;
  logic               update_same;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      arrival_match[entry] = (entry_key[entry] == arrival_key) && (entry_count[entry] != '0);
    end
  end

  assign arrival_same = arrival_key == update_key;

  always_ff @(posedge clk) begin
    if (clear) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_key <= arrival_key;
    update_match <= arrival_match;
    update_same <= arrival_same;
  end

  // update loop
  // The compare saw the entries before the previous key was written. An entry that key replaced
  // now holds the previous key, so its hit is taken from the key-to-key compare instead.
  logic [ENTRIES-1:0]    replaced_last;
  logic [ENTRIES-1:0]    hit_vector;
  logic                  hit;
  logic [ENTRIES-1:0]    below_min;
  logic [ENTRIES-1:0]    victim;
  logic                  min_single;
  logic                  hit_at_min;
  logic [ENTRIES-1:0]    increment;
  logic [ENTRIES-1:0]    replace;
  logic                  advance_min;
  logic [COUNT_BITS-1:0] min_plus_one;
  logic [ENTRIES-1:0]    at_min_plus_one;

  always_comb begin
    hit_vector = (replaced_last & {ENTRIES{update_same}}) | (~replaced_last & update_match);
    hit = |hit_vector;

    below_min = any_below(at_min);
    victim = at_min & ~below_min;
    min_single = ~|(at_min & below_min);
    hit_at_min = |(hit_vector & at_min);

    increment = '0;
    replace = '0;
    if (update_valid) begin
      if (hit) begin
        increment = hit_vector;
      end else begin
        increment = victim;
        replace = victim;
      end
    end

    advance_min = update_valid && min_single && (!hit || hit_at_min);
  end

  // entries one above the minimum
  // This is the new at-min bitmap when the last entry at the minimum moves up.
  assign min_plus_one = min_count + 1'b1;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      at_min_plus_one[entry] = entry_count[entry] == min_plus_one;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      min_count <= '0;
      at_min <= '1;
      replaced_last <= '0;
    end else begin
      replaced_last <= replace;
      if (advance_min) begin
        min_count <= min_plus_one;
        at_min <= at_min_plus_one | increment;
      end else begin
        at_min <= at_min & ~increment;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (clear) begin
        entry_count[entry] <= '0;
        entry_score[entry] <= '0;
      end else if (increment[entry]) begin
        entry_count[entry] <= entry_count[entry] + 1'b1;
        if (replace[entry]) begin
          entry_score[entry] <= COUNT_BITS'(1);
        end else begin
          entry_score[entry] <= entry_score[entry] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (replace[entry]) begin
        entry_key[entry] <= update_key;
      end
    end
  end

  // freeze sequence
  logic                 freezing;
  logic [STEP_BITS-1:0] freeze_step;
  logic                 sweep_read;
  logic                 picking;
  logic                 load;

  assign sweep_read = freezing && (freeze_step < STEP_BITS'(ENTRIES));
  assign picking = freezing && (freeze_step >= STEP_BITS'(PICK_FIRST)) && (freeze_step < STEP_BITS'(PICK_FIRST + HOT_KEYS));
  assign load = freezing && (freeze_step == STEP_BITS'(LOAD_STEP));

  always_ff @(posedge clk) begin
    if (rst) begin
      freezing <= 1'b0;
      freeze_step <= '0;
    end else if (finish_q) begin
      freezing <= 1'b1;
      freeze_step <= '0;
    end else if (load) begin
      freezing <= 1'b0;
    end else if (freezing) begin
      freeze_step <= freeze_step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (finish) begin
      busy <= 1'b1;
    end else if (load) begin
      busy <= 1'b0;
    end
  end

  // rank sweep
  // Entry i ends with the number of qualifying entries that rank above it, held at HOT_KEYS.
  logic                               sweep_valid;
  logic [INDEX_BITS-1:0]              sweep_index;
  logic [COUNT_BITS-1:0]              sweep_score;
  logic                               sweep_qualified;
  logic [ENTRIES-1:0]                 beaten;
  logic [ENTRIES-1:0][RANK_BITS-1:0]  entry_rank;
  logic [ENTRIES-1:0]                 entry_qualified;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= sweep_read;
    end
  end

  always_ff @(posedge clk) begin
    sweep_index <= freeze_step[INDEX_BITS-1:0];
    sweep_score <= entry_score[freeze_step[INDEX_BITS-1:0]];
  end

  // An empty entry never qualifies, even with a minimum of zero
  assign sweep_qualified = sweep_valid && (sweep_score >= hot_min) && (sweep_score != '0);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      beaten[entry] = sweep_qualified && ((sweep_score > entry_score[entry]) || ((sweep_score == entry_score[entry]) && (sweep_index < INDEX_BITS'(entry))));
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (finish_q) begin
        entry_rank[entry] <= '0;
        entry_qualified[entry] <= 1'b0;
      end else begin
        if (beaten[entry] && (entry_rank[entry] != RANK_BITS'(HOT_KEYS))) begin
          entry_rank[entry] <= entry_rank[entry] + 1'b1;
        end
        if (sweep_valid && (sweep_index == INDEX_BITS'(entry))) begin
          entry_qualified[entry] <= sweep_qualified;
        end
      end
    end
  end

  // pick by rank
  logic [RANK_BITS-1:0]  pick_rank;
  logic [ENTRIES-1:0]    pick_select;
  logic [31:0]           pick_key_next;
  logic [COUNT_BITS-1:0] pick_count_next;
  logic                  take_valid;
  logic                  pick_found;
  logic [31:0]           pick_key;
  logic [COUNT_BITS-1:0] pick_count;

  assign pick_rank = RANK_BITS'(freeze_step - STEP_BITS'(PICK_FIRST));

  always_comb begin
    pick_key_next = '0;
    pick_count_next = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick_select[entry] = entry_qualified[entry] && (entry_rank[entry] == pick_rank);
      pick_key_next = pick_key_next | ({32{pick_select[entry]}} & entry_key[entry]);
      pick_count_next = pick_count_next | ({COUNT_BITS{pick_select[entry]}} & entry_count[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= picking;
    end
  end

  always_ff @(posedge clk) begin
    pick_found <= |pick_select;
    pick_key <= pick_key_next;
    pick_count <= pick_count_next;
  end

  // run allocation
  logic [8:0]            run_base;
  logic [8:0]            run_room;
  logic [COUNT_BITS:0]   run_end;
  logic                  run_full;
  logic                  take;
  logic [8:0]            take_length;
  logic [RANK_BITS-1:0]  taken;

  assign run_room = 9'd256 - run_base;
  assign run_end = (COUNT_BITS + 1)'(run_base) + (COUNT_BITS + 1)'(pick_count);
  assign run_full = |run_end[COUNT_BITS:8];
  assign take = take_valid && pick_found && !run_base[8];
  assign take_length = run_full ? run_room : pick_count[8:0];

  always_ff @(posedge clk) begin
    if (finish_q) begin
      run_base <= '0;
      taken <= '0;
    end else if (take) begin
      run_base <= run_full ? 9'd256 : run_end[8:0];
      taken <= taken + 1'b1;
    end
  end

  // staging register
  // It shifts on every cycle with no enable. The HOT_KEYS takes are on consecutive cycles and the
  // load follows the last one, so hot key 0 is in place 0 when the hot set loads.
  logic [HOT_KEYS-1:0]             stage_valid;
  logic [HOT_KEYS-1:0][31:0]       stage_key;
  logic [HOT_KEYS-1:0][7:0]        stage_base;
  logic [HOT_KEYS-1:0][8:0]        stage_length;

  always_ff @(posedge clk) begin
    for (int place = 0; place < HOT_KEYS - 1; place++) begin
      stage_valid[place] <= stage_valid[place + 1];
      stage_key[place] <= stage_key[place + 1];
      stage_base[place] <= stage_base[place + 1];
      stage_length[place] <= stage_length[place + 1];
    end
    stage_valid[HOT_KEYS-1] <= take;
    stage_key[HOT_KEYS-1] <= take ? pick_key : '0;
    stage_base[HOT_KEYS-1] <= take ? run_base[7:0] : '0;
    stage_length[HOT_KEYS-1] <= take ? take_length : '0;
  end

  // hot set
  always_ff @(posedge clk) begin
    if (rst) begin
      hot_valid <= '0;
      hot_count <= '0;
    end else if (load) begin
      hot_valid <= stage_valid;
      hot_count <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hot_key <= stage_key;
      hot_base <= stage_base;
      hot_length <= stage_length;
    end
  end

endmodule
