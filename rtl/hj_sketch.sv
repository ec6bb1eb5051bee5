// Keys of a sketch pass update a space-saving sketch of SKETCH_ENTRIES entries, one key a cycle.
// Each key is compared with every entry one stage ahead of the update and corrected there for the
// entry that the key ahead of it replaced, so the update loop holds only the hit, the victim taken
// from a bitmap of the entries at the smallest count, and the write enables of the entries.
// After the pass one sweep inserts the qualifying entries into a sorted list of HOT_KEYS places,
// and the runs are then allocated in rank order straight into the hot set while busy is high.
module hj_sketch
  import hj_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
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
  localparam int PLACE_BITS = HOT_INDEX_BITS;
  localparam int RANK_BITS = $clog2(HOT_KEYS + 1);
  localparam int PICK_FIRST = ENTRIES + 3;
  localparam int DONE_STEP = PICK_FIRST + HOT_KEYS + 2;
  localparam int STEP_BITS = $clog2(DONE_STEP + 1);
  localparam int PREFIX_LEVELS = $clog2(ENTRIES);
  localparam int LOW_BITS = COUNT_BITS / 2;

  // arrival registers
  // The clear is registered from the reset as well as from start, so the reset reaches the wide
  // clear fan-out from a flop. It holds one cycle past the reset, when no key can arrive. A key
  // that meets a clear is dropped on arrival, so the update after a clear sees no hit. The
  // threshold comes with start from the ingress, which took it when the pass's first beat was
  // taken, and holds through the pass and its freeze, so a value that arrives after that beat
  // applies from the next sketch pass.
  logic                  clear;
  logic                  finish_q;
  logic                  arrival_valid;
  logic [31:0]           arrival_key;
  logic [COUNT_BITS-1:0] hot_min_q;

  always_ff @(posedge clk) begin
    clear <= rst | start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_q <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      finish_q <= finish;
      arrival_valid <= key_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    arrival_key <= key;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      hot_min_q <= hot_min;
    end
  end

  // sketch entries
  // A clear resets only the minimum and its bitmap. An entry counts as empty while the minimum
  // is zero and the entry is at it, so its stale count, error and key are never used.
  logic [ENTRIES-1:0][31:0]           entry_key;
  logic [ENTRIES-1:0][COUNT_BITS-1:0] entry_count;
  logic [ENTRIES-1:0][COUNT_BITS-1:0] entry_error;
  logic [ENTRIES-1:0]                 entry_empty;
  logic [COUNT_BITS-1:0]              min_count;
  logic [COUNT_BITS-1:0]              min_plus_one;
  logic                               min_zero;
  logic [ENTRIES-1:0]                 at_min;

  assign entry_empty = at_min & {ENTRIES{min_zero}};

  // compare stage
  logic [ENTRIES-1:0] arrival_match;
  logic               arrival_same;
  logic               update_valid;
  logic [31:0]        update_key;
  logic [ENTRIES-1:0] update_match;
  logic               update_same;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      arrival_match[entry] = arrival_valid && !entry_empty[entry] && (entry_key[entry] == arrival_key);
    end
  end

  assign arrival_same = arrival_valid && (arrival_key == update_key);

  always_ff @(posedge clk) begin
    update_valid <= arrival_valid;
    update_key <= arrival_key;
    update_match <= arrival_match;
    update_same <= arrival_same;
  end

  // update loop
  // The compare saw the entries before the previous key was written. An entry that key replaced
  // now holds the previous key, so its hit is taken from the key-to-key compare instead.
  logic [ENTRIES-1:0] replaced_last;
  logic [ENTRIES-1:0] hit_vector;
  logic               hit;
  logic               miss;
  logic [ENTRIES-1:0] below_min;
  logic [ENTRIES-1:0] victim;
  (* keep *) logic [PREFIX_LEVELS:0][ENTRIES-1:0] below_level;
  logic               min_single;
  logic               hit_at_min;
  logic [ENTRIES-1:0] replace;
  logic [ENTRIES-1:0] increment;
  logic               advance_min;
  logic [ENTRIES-1:0] at_min_plus_one;

  assign hit_vector = (replaced_last & {ENTRIES{update_same}}) | (~replaced_last & update_match);
  assign hit = |hit_vector;
  assign miss = update_valid && !hit;

  // lowest entry at the minimum
  // Bit i of below_min is high when an entry below i is at the minimum, by a parallel prefix OR.
  // Its levels are kept through mapping, which would otherwise fold them into a ripple chain.
  assign below_level[0] = at_min << 1;

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
    assign below_level[level+1] = below_level[level] | (below_level[level] << (1 << level));
  end

  assign below_min = below_level[PREFIX_LEVELS];
  assign victim = at_min & ~below_min;
  assign min_single = ~|(at_min & below_min);

  assign replace = victim & {ENTRIES{miss}};
  assign increment = hit_vector | replace;

  // The minimum moves up when its last entry is incremented, by a hit or by a replacement.
  assign hit_at_min = |(hit_vector & at_min);
  assign advance_min = min_single && (hit_at_min || miss);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      at_min_plus_one[entry] = entry_count[entry] == min_plus_one;
    end
  end

  // When the minimum moves, the entry that was alone at it joins the entries one above it.
  always_ff @(posedge clk) begin
    if (clear) begin
      at_min <= '1;
      replaced_last <= '0;
    end else begin
      replaced_last <= replace;
      if (advance_min) begin
        at_min <= at_min_plus_one | at_min;
      end else begin
        at_min <= at_min & ~increment;
      end
    end
  end

  // minimum count
  logic min_clk;

  hj_clock_gate u_min_gate (
    .clk       (clk),
    .enable    (clear | advance_min),
    .scan_en   (scan_en),
    .gated_clk (min_clk)
  );

  always_ff @(posedge min_clk) begin
    min_zero <= clear;
    if (clear) begin
      min_count <= '0;
      min_plus_one <= COUNT_BITS'(1);
    end else begin
      min_count <= min_plus_one;
      min_plus_one <= min_plus_one + 1'b1;
    end
  end

  // entry registers
  // A replaced entry was at the minimum, so its new count is its old one plus one and its error
  // is the minimum. An empty entry holds a stale count and restarts at one.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                  count_clk;
    logic                  replace_clk;
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] error;
    logic [31:0]           stored_key;

    hj_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (increment[entry]),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    hj_clock_gate u_replace_gate (
      .clk       (clk),
      .enable    (replace[entry]),
      .scan_en   (scan_en),
      .gated_clk (replace_clk)
    );

    always_ff @(posedge count_clk) begin
      if (entry_empty[entry]) begin
        count <= COUNT_BITS'(1);
      end else begin
        count <= count + 1'b1;
      end
    end

    always_ff @(posedge replace_clk) begin
      stored_key <= update_key;
      error <= min_count;
    end

    assign entry_count[entry] = count;
    assign entry_error[entry] = error;
    assign entry_key[entry] = stored_key;
  end

  // freeze sequence
  logic                 freezing;
  logic [STEP_BITS-1:0] freeze_step;
  logic                 freeze_done;

  assign freeze_done = freezing && (freeze_step == STEP_BITS'(DONE_STEP));

  always_ff @(posedge clk) begin
    if (rst) begin
      freezing <= 1'b0;
      freeze_step <= '0;
    end else if (finish_q) begin
      freezing <= 1'b1;
      freeze_step <= '0;
    end else if (freeze_done) begin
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
    end else if (freeze_done) begin
      busy <= 1'b0;
    end
  end

  // sweep read
  // A one-hot select walks the entries, one a cycle, from the cycle after finish_q.
  logic [ENTRIES-1:0]    sweep_select;
  logic [COUNT_BITS-1:0] read_count;
  logic [COUNT_BITS-1:0] read_error;
  logic                  read_empty;
  logic                  sweep_valid;
  logic [INDEX_BITS-1:0] sweep_index;
  logic [COUNT_BITS-1:0] sweep_count;
  logic [COUNT_BITS-1:0] sweep_error;
  logic                  sweep_used;

  always_ff @(posedge clk) begin
    sweep_select <= {sweep_select[ENTRIES-2:0], finish_q};
  end

  always_comb begin
    read_count = '0;
    read_error = '0;
    read_empty = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_count = read_count | ({COUNT_BITS{sweep_select[entry]}} & entry_count[entry]);
      read_error = read_error | ({COUNT_BITS{sweep_select[entry]}} & entry_error[entry]);
      read_empty = read_empty | (sweep_select[entry] & entry_empty[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= freezing && (freeze_step < STEP_BITS'(ENTRIES));
    end
  end

  always_ff @(posedge clk) begin
    sweep_index <= freeze_step[INDEX_BITS-1:0];
    sweep_count <= read_count;
    sweep_error <= read_error;
    sweep_used <= !read_empty;
  end

  // score and length cap
  // The high half of count less error is formed both with and without the borrow of the low half.
  // The three parts are kept through mapping, and the pick is an AND-OR, because either a
  // multiplexer or the mapping would fold them back into one ripple chain.
  logic                                        rank_valid;
  logic [INDEX_BITS-1:0]                       rank_index;
  logic [COUNT_BITS-1:0]                       rank_score;
  logic [8:0]                                  rank_length;
  (* keep *) logic [LOW_BITS:0]                score_low;
  (* keep *) logic [COUNT_BITS-LOW_BITS-1:0]   score_high;
  (* keep *) logic [COUNT_BITS-LOW_BITS-1:0]   score_high_borrow;

  assign score_low = {1'b0, sweep_count[LOW_BITS-1:0]} - {1'b0, sweep_error[LOW_BITS-1:0]};
  assign score_high = sweep_count[COUNT_BITS-1:LOW_BITS] - sweep_error[COUNT_BITS-1:LOW_BITS];
  assign score_high_borrow = sweep_count[COUNT_BITS-1:LOW_BITS] + ~sweep_error[COUNT_BITS-1:LOW_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= sweep_valid && sweep_used;
    end
  end

  always_ff @(posedge clk) begin
    rank_index <= sweep_index;
    rank_score[LOW_BITS-1:0] <= score_low[LOW_BITS-1:0];
    rank_score[COUNT_BITS-1:LOW_BITS] <= ({(COUNT_BITS - LOW_BITS){score_low[LOW_BITS]}} & score_high_borrow)
                                       | ({(COUNT_BITS - LOW_BITS){!score_low[LOW_BITS]}} & score_high);
    rank_length <= (|sweep_count[COUNT_BITS-1:8]) ? 9'd256 : {1'b0, sweep_count[7:0]};
  end

  // sorted list
  // Place 0 holds the highest count less error. The sweep visits entries in index order, so an
  // entry goes below every place with an equal score, and the last place drops off when full.
  logic [HOT_KEYS-1:0]                  place_valid;
  logic [HOT_KEYS-1:0][COUNT_BITS-1:0]  place_score;
  logic [HOT_KEYS-1:0][INDEX_BITS-1:0]  place_index;
  logic [HOT_KEYS-1:0][8:0]             place_length;
  logic [HOT_KEYS-1:0]                  rank_compare;
  logic                                 insert_valid;
  logic [INDEX_BITS-1:0]                insert_index;
  logic [COUNT_BITS-1:0]                insert_score;
  logic [8:0]                           insert_length;
  logic [HOT_KEYS-1:0]                  insert_compare;
  logic                                 insert_above_last;
  logic [HOT_KEYS-1:0]                  last_write;
  logic [HOT_KEYS-1:0]                  last_first;
  logic [HOT_KEYS-1:0]                  beaten;
  logic [HOT_KEYS-1:0]                  place_write;
  logic [HOT_KEYS-1:0]                  shift_down;
  logic [HOT_KEYS-1:0]                  above_valid;
  logic [HOT_KEYS-1:0][COUNT_BITS-1:0]  above_score;
  logic [HOT_KEYS-1:0][INDEX_BITS-1:0]  above_index;
  logic [HOT_KEYS-1:0][8:0]             above_length;

  // compare with the places one stage ahead
  always_comb begin
    for (int place = 0; place < HOT_KEYS; place++) begin
      rank_compare[place] = !place_valid[place] || (rank_score > place_score[place]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= rank_valid && (rank_score >= hot_min_q);
    end
  end

  always_ff @(posedge clk) begin
    insert_index <= rank_index;
    insert_score <= rank_score;
    insert_length <= rank_length;
    insert_compare <= rank_compare;
    insert_above_last <= rank_score > insert_score;
    last_write <= place_write;
  end

  // insertion
  // The compare saw the places before the entry ahead was inserted. Below its place every place
  // moved down by one, so the result of the place above is used there, and the place it took is
  // judged by the compare between the two entries.
  assign last_first = last_write & ~{last_write[HOT_KEYS-2:0], 1'b0};
  assign beaten = (last_first & {HOT_KEYS{insert_above_last}})
                | (~last_first & last_write & {insert_compare[HOT_KEYS-2:0], 1'b0})
                | (~last_write & insert_compare);
  assign place_write = beaten & {HOT_KEYS{insert_valid}};
  assign shift_down = {beaten[HOT_KEYS-2:0], 1'b0};
  assign above_valid = {place_valid[HOT_KEYS-2:0], 1'b1};
  assign above_score = {place_score[HOT_KEYS-2:0], insert_score};
  assign above_index = {place_index[HOT_KEYS-2:0], insert_index};
  assign above_length = {place_length[HOT_KEYS-2:0], insert_length};

  always_ff @(posedge clk) begin
    for (int place = 0; place < HOT_KEYS; place++) begin
      if (finish_q) begin
        place_valid[place] <= 1'b0;
      end else if (place_write[place]) begin
        place_valid[place] <= !shift_down[place] || above_valid[place];
      end
    end
  end

  for (genvar place = 0; place < HOT_KEYS; place++) begin : g_place
    logic                  place_clk;
    logic [COUNT_BITS-1:0] score;
    logic [INDEX_BITS-1:0] index;
    logic [8:0]            length;

    hj_clock_gate u_gate (
      .clk       (clk),
      .enable    (place_write[place]),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      if (shift_down[place]) begin
        score <= above_score[place];
        index <= above_index[place];
        length <= above_length[place];
      end else begin
        score <= insert_score;
        index <= insert_index;
        length <= insert_length;
      end
    end

    assign place_score[place] = score;
    assign place_index[place] = index;
    assign place_length[place] = length;
  end

  // pick by place
  logic                  pick_read;
  logic [PLACE_BITS-1:0] pick_place_next;
  logic                  pick_valid;
  logic [PLACE_BITS-1:0] pick_place;
  logic                  pick_found;
  logic [ENTRIES-1:0]    pick_select;
  logic [8:0]            pick_length;

  assign pick_read = freezing && (freeze_step >= STEP_BITS'(PICK_FIRST)) && (freeze_step < STEP_BITS'(PICK_FIRST + HOT_KEYS));
  assign pick_place_next = PLACE_BITS'(freeze_step - STEP_BITS'(PICK_FIRST));

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_read;
    end
  end

  always_ff @(posedge clk) begin
    pick_place <= pick_place_next;
    pick_found <= place_valid[pick_place_next];
    pick_select <= ENTRIES'(1) << place_index[pick_place_next];
    pick_length <= place_length[pick_place_next];
  end

  // key read
  logic [31:0]           read_key;
  logic                  take_valid;
  logic [PLACE_BITS-1:0] take_place;
  logic                  take_found;
  logic [31:0]           take_key;
  logic [8:0]            take_cap;

  always_comb begin
    read_key = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_key = read_key | ({32{pick_select[entry]}} & entry_key[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_place <= pick_place;
    take_found <= pick_found;
    take_key <= read_key;
    take_cap <= pick_length;
  end

  // run allocation
  // Taking stops at the first empty place or when the table is full, and every later place is
  // written as not valid.
  logic [8:0]           run_base;
  logic [8:0]           run_room;
  logic [9:0]           run_end;
  logic                 run_full;
  logic                 take;
  logic [8:0]           take_length;
  logic [RANK_BITS-1:0] taken;
  logic [HOT_KEYS-1:0]  hot_write;

  assign run_room = 9'd256 - run_base;
  assign run_end = {1'b0, run_base} + {1'b0, take_cap};
  assign run_full = run_end > 10'd256;
  assign take = take_valid && take_found && !run_base[8];
  assign take_length = !take ? 9'd0 : run_full ? run_room : take_cap;

  always_ff @(posedge clk) begin
    if (finish_q) begin
      run_base <= '0;
      taken <= '0;
    end else if (take) begin
      run_base <= run_full ? 9'd256 : run_end[8:0];
      taken <= taken + 1'b1;
    end
  end

  always_comb begin
    for (int place = 0; place < HOT_KEYS; place++) begin
      hot_write[place] = take_valid && (take_place == PLACE_BITS'(place));
    end
  end

  // hot set
  // The front reads the hot set only after busy falls, so places are written one by one here.
  // The count loads at the end, because the status register reads it at any time.
  always_ff @(posedge clk) begin
    if (rst) begin
      hot_valid <= '0;
    end else begin
      for (int place = 0; place < HOT_KEYS; place++) begin
        if (hot_write[place]) begin
          hot_valid[place] <= take;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hot_count <= '0;
    end else if (freeze_done) begin
      hot_count <= taken;
    end
  end

  for (genvar place = 0; place < HOT_KEYS; place++) begin : g_hot
    logic        hot_clk;
    logic [31:0] stored_key;
    logic [7:0]  base;
    logic [8:0]  length;

    hj_clock_gate u_gate (
      .clk       (clk),
      .enable    (hot_write[place]),
      .scan_en   (scan_en),
      .gated_clk (hot_clk)
    );

    always_ff @(posedge hot_clk) begin
      stored_key <= take_key;
      base <= run_base[7:0];
      length <= take_length;
    end

    assign hot_key[place] = stored_key;
    assign hot_base[place] = base;
    assign hot_length[place] = length;
  end

endmodule
