// Self-checking top-level testbench of mariestad_hj
`timescale 1ns / 1ps

module hj_tb;

  // sizes and codes of the interface
  localparam int LANES = 8;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int MAX_ERRORS = 20;
  localparam int ANY_LANE = 8;
  localparam int HOT_KEY_LIMIT = hj_pkg::HOT_KEYS;
  localparam logic [31:0] SWEEP_BASE = 32'h5a3c_0000;
  localparam logic [31:0] BACKLOG_BASE = 32'h3c96_0000;

  localparam logic [31:0] TOP_ID = 32'h4d484a01;
  localparam logic [31:0] LANE_ID = 32'h4d484c01;

  // top registers
  localparam logic [7:0] REG_TOP_ID = 8'h00;
  localparam logic [7:0] REG_HOT_MIN = 8'h01;
  localparam logic [7:0] REG_TOP_SCRATCH = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_TKEEP_ERRORS = 8'h04;

  // lane registers
  localparam logic [7:0] REG_LANE_ID = 8'h00;
  localparam logic [7:0] REG_LANE_SCRATCH = 8'h01;
  localparam logic [7:0] REG_INSERTS = 8'h02;
  localparam logic [7:0] REG_SPILLS = 8'h03;
  localparam logic [7:0] REG_MATCHES = 8'h04;

  // ring status byte
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_IN_RESET = 8'h02;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h04;

  // pass types
  localparam int PASS_SKETCH = 0;
  localparam int PASS_BUILD = 1;
  localparam int PASS_PROBE = 2;
  localparam int PASS_NONE = 3;

  // result kinds of the case files
  localparam int KIND_COLD_MATCH = 0;
  localparam int KIND_HOT_MATCH = 1;
  localparam int KIND_COLD_SPILL = 2;
  localparam int KIND_HOT_SPILL = 3;

  // out_tready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PERIODIC = 2;
  localparam int READY_LONG_STALLS = 3;
  localparam int READY_LOW = 4;

  // H3 rows, one per key bit
  localparam logic [10:0] HASH_ROWS [32] = '{
    11'h63a, 11'h4ab, 11'h3ac, 11'h626, 11'h3af, 11'h123, 11'h01a, 11'h271,
    11'h76c, 11'h191, 11'h25d, 11'h731, 11'h618, 11'h23e, 11'h6bc, 11'h2d2,
    11'h7ef, 11'h751, 11'h422, 11'h49d, 11'h172, 11'h14f, 11'h4db, 11'h3d9,
    11'h66f, 11'h239, 11'h66e, 11'h6ae, 11'h32b, 11'h2c8, 11'h022, 11'h72f
  };

  // Checking state and functions live in a class because Verilator copies a module's tasks into
  // every call site, which made the bench take minutes to compile. Class methods stay functions.
  class scoreboard;

    // run settings
    int unsigned watchdog_cycles = 400000;
    int          ready_mode = READY_HIGH;
    int          minimum_probe_gap = 0;

    // case files and errors
    string case_folder = "tests/cases";
    int    error_count = 0;

    // random sources, one per process
    logic [31:0] core_random = 32'h1;
    logic [31:0] ring_random = 32'h2;
    logic [31:0] control_random = 32'h3;

    // beats to drive
    int           beat_gap [$];
    logic [1:0]   beat_user [$];
    bit           beat_last [$];
    logic [31:0]  beat_keep [$];
    logic [255:0] beat_data [$];
    int           beat_pass [$];

    // expected passes
    string pass_case [$];
    int    pass_local [$];
    int    pass_type [$];
    int    pass_hot_keys [$];
    int    pass_result_start [$];
    int    pass_result_count [$];
    int    pass_beat_start [$];
    int    pass_beat_count [$];

    // measured passes
    int pass_first_accept [$];
    int pass_last_accept [$];
    int pass_tuples [$];
    int pass_end_cycle [$];
    bit pass_done [$];

    // expected results in the model's order
    int          result_kind [$];
    int          result_lane [$];
    logic [31:0] result_key [$];
    logic [31:0] result_build [$];
    logic [31:0] result_probe [$];

    // core side state
    int unsigned cycle = 0;

    // driver
    logic         drive_valid = 1'b0;
    logic [255:0] drive_data = '0;
    logic [31:0]  drive_keep = '0;
    logic [1:0]   drive_user = '0;
    logic         drive_last = 1'b0;
    int drive_index = 0;
    bit drive_presenting = 1'b0;
    bit drive_gap_loaded = 1'b0;
    int drive_gap_left = 0;
    bit accept_pending = 1'b0;

    // result monitor
    int           out_pass = 0;
    bit           out_pass_begun = 1'b0;
    bit           previous_valid = 1'b0;
    bit           previous_taken = 1'b0;
    logic [511:0] previous_data = '0;
    logic [63:0]  previous_keep = '0;
    logic         previous_last = 1'b0;
    int unsigned  beat_seen_cycle = 0;
    int           ready_phase_left = 0;
    int           ready_duty = 100;
    int           lane_next [LANES];
    int           any_lane_remaining [logic [97:0]];
    int           any_lane_total = 0;
    logic [31:0]  hot_run_rows [logic [63:0]][$];
    int           hot_run_length [logic [63:0]];
    int           hot_run_position [logic [66:0]];

    // counters that the registers must show
    int passes_completed = 0;
    int hot_keys_frozen = 0;
    int tkeep_errors = 0;
    int matches_seen [LANES];
    int spills_seen [LANES];
    int matches_total = 0;
    int spills_total = 0;
    int expected_inserts [LANES];
    int expected_spills [LANES];
    int expected_matches [LANES];

    // check keys and the tables as the model holds them
    int          check_copies [$] = '{150, 30, 10, 6, 4, 3, 2, 1};
    int          check_hot_min = 0;
    int          check_passes = 0;
    int          check_serial = 0;
    logic [31:0] check_rows [int][$];
    int          check_run_fill [int];
    int          bucket_fill [int];

    // bucket sweep keys
    logic [31:0] sweep_keys [int];

    // backlog keys and the rows that a build stored for them
    logic [31:0] backlog_keys [int];
    logic [31:0] backlog_rows [int];

    // matches at the port by cycle
    bit          history_on = 1'b0;
    int          history_first = 0;
    int          match_history [LANES][$];

    // latency of lone cold probes
    bit          latency_measure = 1'b0;
    int unsigned latency_start [logic [63:0]];
    int          latency_worst = -1;
    int          latency_count = 0;

    // error reporting
    function void finish_run();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", error_count);
      end
      $finish;
    endfunction

    function void fail(input string message);
      error_count = error_count + 1;
      $display("ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
      if (error_count >= MAX_ERRORS) begin
        $display("too many errors, run stopped");
        finish_run();
      end
    endfunction

    function logic [31:0] step_random(inout logic [31:0] state);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function logic [10:0] hash_key(input logic [31:0] key);
      logic [10:0] hash;
      hash = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (key[bit_index]) begin
          hash = hash ^ HASH_ROWS[bit_index];
        end
      end
      return hash;
    endfunction

    // loading passes
    function int add_pass(input string case_name, input int local_number, input int kind,
                                    input int hot_keys);
      pass_case.push_back(case_name);
      pass_local.push_back(local_number);
      pass_type.push_back(kind);
      pass_hot_keys.push_back(hot_keys);
      pass_result_start.push_back(result_kind.size());
      pass_result_count.push_back(0);
      pass_beat_start.push_back(beat_data.size());
      pass_beat_count.push_back(0);
      pass_first_accept.push_back(-1);
      pass_last_accept.push_back(-1);
      pass_tuples.push_back(0);
      pass_end_cycle.push_back(-1);
      pass_done.push_back(1'b0);
      return pass_type.size() - 1;
    endfunction

    function void add_beat(input int pass_index, input int gap, input logic [1:0] user,
                                     input bit last, input logic [31:0] keep, input logic [255:0] data);
      beat_gap.push_back(gap);
      beat_user.push_back(user);
      beat_last.push_back(last);
      beat_keep.push_back(keep);
      beat_data.push_back(data);
      beat_pass.push_back(pass_index);
      pass_beat_count[pass_index] = pass_beat_count[pass_index] + 1;
    endfunction

    function void add_result(input int pass_index, input int kind, input int lane,
                                       input logic [31:0] key, input logic [31:0] build,
                                       input logic [31:0] probe);
      result_kind.push_back(kind);
      result_lane.push_back(lane);
      result_key.push_back(key);
      result_build.push_back(build);
      result_probe.push_back(probe);
      pass_result_count[pass_index] = pass_result_count[pass_index] + 1;
    endfunction

    // The three files of a case are read into the same queues as the passes that the bench makes
    // itself. Results are stored grouped by pass, in the model's order within the pass.
    function int load_case(input string name);
      int    file;
      int    fields;
      int    number;
      int    kind;
      int    count;
      int    hot_keys;
      int    lane;
      int    gap;
      int    user;
      int    last;
      logic [31:0]  keep;
      logic [255:0] data;
      logic [31:0]  key;
      logic [31:0]  build;
      logic [31:0]  probe;
      int    first_pass;
      int    pass_count;
      int    wanted [$];
      int    current;
      int    beats_read;

      // passes
      file = $fopen({case_folder, "/", name, ".passes"}, "r");
      if (file == 0) begin
        fail($sformatf("case %s: can't open %s/%s.passes", name, case_folder, name));
        return -1;
      end
      first_pass = pass_type.size();
      pass_count = 0;
      fields = $fscanf(file, "%d %d %d %d", number, kind, count, hot_keys);
      while (fields == 4) begin
        if (number != pass_count) begin
          fail($sformatf("case %s: passes file numbers pass %0d as %0d", name, pass_count, number));
        end
        void'(add_pass(name, pass_count, kind, hot_keys));
        wanted.push_back(count);
        pass_count = pass_count + 1;
        fields = $fscanf(file, "%d %d %d %d", number, kind, count, hot_keys);
      end
      $fclose(file);
      if (pass_count == 0) begin
        fail($sformatf("case %s: no passes read", name));
        return -1;
      end

      // results
      file = $fopen({case_folder, "/", name, ".results"}, "r");
      if (file == 0) begin
        fail($sformatf("case %s: can't open %s/%s.results", name, case_folder, name));
        return -1;
      end
      current = 0;
      fields = $fscanf(file, "%d %d %d %h %h %h", number, kind, lane, key, build, probe);
      while (fields == 6) begin
        if (number < current || number >= pass_count) begin
          fail($sformatf("case %s: result for pass %0d out of place", name, number));
        end else begin
          current = number;
        end
        if (kind < 0 || kind > 3 || lane < 0 || lane > ANY_LANE) begin
          fail($sformatf("case %s: result kind %0d lane %0d not known", name, kind, lane));
        end
        add_result(first_pass + current, kind, lane, key, build, probe);
        fields = $fscanf(file, "%d %d %d %h %h %h", number, kind, lane, key, build, probe);
      end
      $fclose(file);

      // result starts follow from the counts, since results are grouped by pass
      for (int pass = 1; pass < pass_count; pass++) begin
        pass_result_start[first_pass + pass] = pass_result_start[first_pass + pass - 1]
                                             + pass_result_count[first_pass + pass - 1];
      end
      for (int pass = 0; pass < pass_count; pass++) begin
        if (pass_result_count[first_pass + pass] != wanted[pass]) begin
          fail($sformatf("case %s: pass %0d has %0d results in the results file, %0d in the passes file",
                         name, pass, pass_result_count[first_pass + pass], wanted[pass]));
        end
      end

      // beats
      file = $fopen({case_folder, "/", name, ".beats"}, "r");
      if (file == 0) begin
        fail($sformatf("case %s: can't open %s/%s.beats", name, case_folder, name));
        return -1;
      end
      current = 0;
      beats_read = 0;
      pass_beat_start[first_pass] = beat_data.size();
      fields = $fscanf(file, "%d %d %d %h %h", gap, user, last, keep, data);
      while (fields == 5) begin
        if (current >= pass_count) begin
          fail($sformatf("case %s: beats after the last pass", name));
          break;
        end
        if (pass_beat_count[first_pass + current] == 0) begin
          pass_beat_start[first_pass + current] = beat_data.size();
          if (user != pass_type[first_pass + current]) begin
            fail($sformatf("case %s: pass %0d starts with tuser %0d, passes file says %0d",
                           name, current, user, pass_type[first_pass + current]));
          end
        end
        add_beat(first_pass + current, gap, user[1:0], last != 0, keep, data);
        beats_read = beats_read + 1;
        if (last != 0) begin
          current = current + 1;
        end
        fields = $fscanf(file, "%d %d %d %h %h", gap, user, last, keep, data);
      end
      $fclose(file);
      if (current != pass_count) begin
        fail($sformatf("case %s: beats end %0d passes, passes file has %0d", name, current, pass_count));
      end
      $display("case %s: %0d passes, %0d beats, %0d results", name, pass_count, beats_read,
               result_kind.size() - pass_result_start[first_pass]);
      return first_pass;
    endfunction

    function int read_bound(input string name);
      int file;
      int bound;
      file = $fopen({case_folder, "/", name}, "r");
      if (file == 0) begin
        fail($sformatf("can't open %s/%s", case_folder, name));
        return -1;
      end
      if ($fscanf(file, "%d", bound) != 1) begin
        fail($sformatf("%s/%s holds no number", case_folder, name));
        bound = -1;
      end
      $fclose(file);
      return bound;
    endfunction

    // passes made by the bench
    function int hot_keys_for(input int hot_min, input int counts [$]);
      int hot;
      hot = 0;
      foreach (counts[index]) begin
        if (counts[index] >= hot_min) begin
          hot = hot + 1;
        end
      end
      if (hot > HOT_KEY_LIMIT) begin
        hot = HOT_KEY_LIMIT;
      end
      return hot;
    endfunction

    // Fourteen keys with known counts and no evictions, so the hot set size follows HOT_MIN alone:
    // 10 keys at 2, 2 at 20, 1 at 50 and none at 1,000.
    function int add_hot_min_sketch(input int hot_min, input int gap);
      int          counts [$];
      logic [31:0] keys [$];
      counts = '{60, 30, 10, 10, 10, 10, 2, 2, 2, 2, 1, 1, 1, 1};
      foreach (counts[index]) begin
        for (int copy = 0; copy < counts[index]; copy++) begin
          keys.push_back(32'h7000_0101 * (index + 1));
        end
      end
      return add_shuffled_sketch("hot_min_sketch", 0, keys, hot_keys_for(hot_min, counts), gap, gap);
    endfunction

    // a sketch pass of the given keys in a fixed shuffled order, four a beat
    function int add_shuffled_sketch(input string case_name, input int local_number, input logic [31:0] keys [$],
                                     input int hot_keys, input int first_gap, input int gap);
      logic [31:0]  shuffle_state;
      logic [31:0]  held;
      int           other;
      int           pass;
      logic [255:0] data;
      logic [31:0]  keep;
      int           slot;
      int           beats;
      shuffle_state = 32'h2545f491;
      for (int index = keys.size() - 1; index > 0; index--) begin
        other = int'(step_random(shuffle_state) % (index + 1));
        held = keys[index];
        keys[index] = keys[other];
        keys[other] = held;
      end
      pass = add_pass(case_name, local_number, PASS_SKETCH, hot_keys);
      data = '0;
      keep = '0;
      slot = 0;
      beats = 0;
      foreach (keys[index]) begin
        data[64 * slot +: 64] = {32'h5000_0000 + index, keys[index]};
        keep[8 * slot +: 8] = 8'hff;
        slot = slot + 1;
        if (slot == 4 || index == keys.size() - 1) begin
          add_beat(pass, beats == 0 ? first_gap : gap, PASS_SKETCH, index == keys.size() - 1, keep, data);
          beats = beats + 1;
          data = '0;
          keep = '0;
          slot = 0;
        end
      end
      return pass;
    endfunction

    // The hash is linear and its rows for key bits 10:0 are independent, so the keys
    // SWEEP_BASE ^ 0 to SWEEP_BASE ^ 2047 land in every bucket of every lane exactly once.
    function logic [31:0] sweep_key(input int table_index);
      logic [31:0] key;
      if (sweep_keys.size() == 0) begin
        for (int offset = 0; offset < 2048; offset++) begin
          key = SWEEP_BASE ^ 32'(offset);
          sweep_keys[int'(hash_key(key))] = key;
        end
        if (sweep_keys.size() != 2048) begin
          fail($sformatf("sweep keys reach %0d of 2048 buckets", sweep_keys.size()));
        end
      end
      if (!sweep_keys.exists(table_index)) begin
        fail($sformatf("no sweep key hashes to %h", table_index));
        return SWEEP_BASE;
      end
      return sweep_keys[table_index];
    endfunction

    // probes of every sweep key
    function void add_cleared_probe();
      int           pass;
      logic [255:0] data;
      logic [31:0]  keep;
      pass = add_pass("cleared_probe", 0, PASS_PROBE, 0);
      for (int beat = 0; beat < 512; beat++) begin
        data = '0;
        keep = '1;
        for (int tuple = 0; tuple < 4; tuple++) begin
          data[64 * tuple +: 64] = {32'he000_0000 + 32'(4 * beat + tuple), sweep_key(4 * beat + tuple)};
        end
        add_beat(pass, 0, PASS_PROBE, beat == 511, keep, data);
      end
    endfunction

    // Check keys: eight keys that a check sketch pass holds with check_copies copies each, so the
    // hot set that it freezes shows the HOT_MIN it used. The bench keeps what the tables hold for
    // them, and a probe pass of the check keys shows by its hot flags which keys are hot.
    function logic [31:0] check_key(input int index);
      return 32'h6b00_0d0b * 32'(index + 1);
    endfunction

    function int check_index(input logic [31:0] key);
      for (int index = 0; index < check_copies.size(); index++) begin
        if (check_key(index) == key) begin
          return index;
        end
      end
      return -1;
    endfunction

    function bit check_hot(input int index);
      return index >= 0 && check_hot_min > 0 && check_copies[index] >= check_hot_min;
    endfunction

    // tables as a freeze or a core reset leaves them, with the hot set of hot_min (0 for none)
    function void check_tables_cleared(input int hot_min);
      check_hot_min = hot_min;
      check_rows.delete();
      check_run_fill.delete();
      bucket_fill.delete();
    endfunction

    function int add_check_sketch(input int hot_min, input int first_gap, input int gap);
      logic [31:0] keys [$];
      int          pass;
      foreach (check_copies[index]) begin
        for (int copy = 0; copy < check_copies[index]; copy++) begin
          keys.push_back(check_key(index));
        end
      end
      pass = add_shuffled_sketch("hot_min_check", check_passes, keys, hot_keys_for(hot_min, check_copies),
                                 first_gap, gap);
      check_passes = check_passes + 1;
      check_tables_cleared(hot_min);
      return pass;
    endfunction

    // one build tuple, with the spill that the model gives when its run or bucket is full
    function void store_build(input int pass, input logic [31:0] key, input logic [31:0] row);
      int          index;
      logic [10:0] hash;
      int          table_index;
      index = check_index(key);
      hash = hash_key(key);
      table_index = int'(hash);
      if (check_hot(index)) begin
        if (!check_run_fill.exists(index)) begin
          check_run_fill[index] = 0;
        end
        if (check_run_fill[index] < check_copies[index]) begin
          check_run_fill[index] = check_run_fill[index] + 1;
          check_rows[index].push_back(row);
        end else begin
          add_result(pass, KIND_HOT_SPILL, ANY_LANE, key, row, 32'h0);
        end
      end else begin
        if (!bucket_fill.exists(table_index)) begin
          bucket_fill[table_index] = 0;
        end
        if (bucket_fill[table_index] < 4) begin
          bucket_fill[table_index] = bucket_fill[table_index] + 1;
          if (index >= 0) begin
            check_rows[index].push_back(row);
          end
        end else begin
          add_result(pass, KIND_COLD_SPILL, int'(hash[2:0]), key, row, 32'h0);
        end
      end
    endfunction

    // A build pass of the check keys in its first two beats, then filler beats of sweep keys. The
    // four tuples of a filler beat go to one lane, so each filler beat takes four cycles to send.
    function int add_check_build(input int first_gap, input int gap, input int filler_beats);
      int           pass;
      logic [255:0] data;
      logic [31:0]  keep;
      logic [31:0]  key;
      logic [31:0]  row;
      pass = add_pass("hot_min_check", check_passes, PASS_BUILD, 0);
      check_passes = check_passes + 1;
      for (int beat = 0; beat < 2 + filler_beats; beat++) begin
        data = '0;
        keep = '1;
        for (int tuple = 0; tuple < 4; tuple++) begin
          key = beat < 2 ? check_key(4 * beat + tuple) : sweep_key(8 * (4 * (beat - 2) + tuple) + beat % 8);
          row = 32'hb700_0000 + 32'(check_serial);
          check_serial = check_serial + 1;
          data[64 * tuple +: 64] = {row, key};
          store_build(pass, key, row);
        end
        add_beat(pass, beat == 0 ? first_gap : gap, PASS_BUILD, beat == 1 + filler_beats, keep, data);
      end
      return pass;
    endfunction

    // one probe of each check key: a hot key returns hot matches from any lane, a cold key cold
    // matches from its owner lane
    function int add_check_probe(input int first_gap);
      int           pass;
      logic [255:0] data;
      logic [31:0]  key;
      logic [31:0]  probe_row;
      logic [10:0]  hash;
      int           index;
      pass = add_pass("hot_min_check", check_passes, PASS_PROBE, 0);
      check_passes = check_passes + 1;
      for (int beat = 0; beat < 2; beat++) begin
        data = '0;
        for (int tuple = 0; tuple < 4; tuple++) begin
          index = 4 * beat + tuple;
          key = check_key(index);
          hash = hash_key(key);
          probe_row = 32'he700_0000 + 32'(check_serial);
          check_serial = check_serial + 1;
          data[64 * tuple +: 64] = {probe_row, key};
          if (check_rows.exists(index)) begin
            for (int position = 0; position < check_rows[index].size(); position++) begin
              if (check_hot(index)) begin
                add_result(pass, KIND_HOT_MATCH, ANY_LANE, key, check_rows[index][position], probe_row);
              end else begin
                add_result(pass, KIND_COLD_MATCH, int'(hash[2:0]), key, check_rows[index][position], probe_row);
              end
            end
          end
        end
        add_beat(pass, beat == 0 ? first_gap : 0, PASS_PROBE, beat == 1, '1, data);
      end
      return pass;
    endfunction

    // A probe pass of keys that no build holds, or a pass of type 3 of the check keys, both
    // without results.
    function int add_quiet_pass(input int kind, input int first_gap, input int gap, input int beats);
      int           pass;
      logic [255:0] data;
      logic [31:0]  key;
      pass = add_pass("hot_min_check", check_passes, kind, 0);
      check_passes = check_passes + 1;
      for (int beat = 0; beat < beats; beat++) begin
        data = '0;
        for (int tuple = 0; tuple < 4; tuple++) begin
          key = kind == PASS_PROBE ? 32'h0bad_5000 + 32'(4 * beat + tuple) : check_key((4 * beat + tuple) % 8);
          data[64 * tuple +: 64] = {32'hf700_0000 + 32'(check_serial), key};
          check_serial = check_serial + 1;
        end
        add_beat(pass, beat == 0 ? first_gap : gap, 2'(kind), beat == beats - 1, '1, data);
      end
      return pass;
    endfunction

    // Backlog keys: one key in each of buckets 0 to 31 of lane 0, none of them a sweep or check
    // key, so that probes of them all queue in lane 0.
    function logic [31:0] backlog_key(input int bucket);
      logic [31:0] key;
      logic [10:0] hash;
      if (backlog_keys.size() == 0) begin
        for (int offset = 0; offset < 2048; offset++) begin
          key = BACKLOG_BASE ^ 32'(offset);
          hash = hash_key(key);
          if (hash[2:0] == 3'd0 && hash[10:3] < 8'd32) begin
            backlog_keys[int'(hash[10:3])] = key;
          end
        end
      end
      if (!backlog_keys.exists(bucket)) begin
        fail($sformatf("no backlog key for bucket %0d of lane 0", bucket));
        return BACKLOG_BASE;
      end
      return backlog_keys[bucket];
    endfunction

    // a build pass of backlog keys 0 to keys - 1, four a beat
    function int add_backlog_build(input int keys);
      int           pass;
      int           results;
      logic [255:0] data;
      logic [31:0]  key;
      logic [31:0]  row;
      pass = add_pass("hot_min_backlog", check_passes, PASS_BUILD, 0);
      check_passes = check_passes + 1;
      backlog_rows.delete();
      for (int beat = 0; beat < keys / 4; beat++) begin
        data = '0;
        for (int tuple = 0; tuple < 4; tuple++) begin
          key = backlog_key(4 * beat + tuple);
          row = 32'hb800_0000 + 32'(check_serial);
          check_serial = check_serial + 1;
          data[64 * tuple +: 64] = {row, key};
          results = result_kind.size();
          store_build(pass, key, row);
          if (result_kind.size() == results) begin
            backlog_rows[4 * beat + tuple] = row;
          end
        end
        add_beat(pass, 0, PASS_BUILD, beat == keys / 4 - 1, '1, data);
      end
      return pass;
    endfunction

    // a probe pass of backlog keys 0 to probes - 1, four a beat, each with one cold match in lane 0
    function int add_backlog_probe(input int probes);
      int           pass;
      logic [255:0] data;
      logic [31:0]  keep;
      logic [31:0]  key;
      logic [31:0]  probe_row;
      logic [10:0]  hash;
      int           index;
      pass = add_pass("hot_min_backlog", check_passes, PASS_PROBE, 0);
      check_passes = check_passes + 1;
      for (int beat = 0; beat < (probes + 3) / 4; beat++) begin
        data = '0;
        keep = '0;
        for (int tuple = 0; tuple < 4; tuple++) begin
          index = 4 * beat + tuple;
          if (index < probes) begin
            key = backlog_key(index);
            hash = hash_key(key);
            probe_row = 32'he800_0000 + 32'(check_serial);
            check_serial = check_serial + 1;
            data[64 * tuple +: 64] = {probe_row, key};
            keep[8 * tuple +: 8] = 8'hff;
            if (backlog_rows.exists(index)) begin
              add_result(pass, KIND_COLD_MATCH, int'(hash[2:0]), key, backlog_rows[index], probe_row);
            end
          end
        end
        add_beat(pass, 0, PASS_PROBE, beat == (probes + 3) / 4 - 1, keep, data);
      end
      return pass;
    endfunction

    // A build and a probe pass with an empty hot set, so every tuple is cold and the bench can
    // predict each lane's results and counters from the hash alone.
    function void add_cold_join();
      logic [31:0] build_keys [$];
      logic [31:0] build_rows [$];
      logic [7:0]  build_keeps [$];
      logic [31:0] probe_keys [$];
      logic [31:0] stored_keys [int][$];
      logic [31:0] stored_rows [int][$];
      logic [10:0] hash;
      int          lane;
      int          table_index;
      int          build_pass;
      int          probe_pass;
      logic [255:0] data;
      logic [31:0]  keep;
      int           slot;
      int           beats;

      // build tuples, five of one key to fill its bucket
      for (int index = 0; index < 40; index++) begin
        build_keys.push_back(32'h0013_0000 + index * 32'h0001_9e37);
        build_rows.push_back(32'hb000_0000 + index);
        build_keeps.push_back(8'hff);
        if (index % 8 == 3) begin
          build_keys.push_back(32'h00ab_cdef);
          build_rows.push_back(32'hb100_0000 + index);
          build_keeps.push_back(8'hff);
        end
      end
      build_keeps[6] = 8'h00;
      build_keeps[13] = 8'h0f;
      build_keeps[22] = 8'h00;

      // one key in every bucket
      for (int index = 0; index < 2048; index++) begin
        build_keys.push_back(sweep_key(index));
        build_rows.push_back(32'hb200_0000 + index);
        build_keeps.push_back(8'hff);
      end

      // expected build results
      build_pass = add_pass("cold_join", 0, PASS_BUILD, 0);
      foreach (build_keys[index]) begin
        if (build_keeps[index] == 8'hff) begin
          hash = hash_key(build_keys[index]);
          lane = int'(hash[2:0]);
          table_index = int'(hash);
          if (stored_keys[table_index].size() < 4) begin
            stored_keys[table_index].push_back(build_keys[index]);
            stored_rows[table_index].push_back(build_rows[index]);
            expected_inserts[lane] = expected_inserts[lane] + 1;
          end else begin
            add_result(build_pass, KIND_COLD_SPILL, lane, build_keys[index], build_rows[index], 32'h0);
            expected_spills[lane] = expected_spills[lane] + 1;
          end
        end
      end

      // build beats
      data = '0;
      keep = '0;
      slot = 0;
      beats = 0;
      foreach (build_keys[index]) begin
        data[64 * slot +: 64] = {build_rows[index], build_keys[index]};
        keep[8 * slot +: 8] = build_keeps[index];
        slot = slot + 1;
        if (slot == 4 || index == build_keys.size() - 1) begin
          add_beat(build_pass, beats % 3, PASS_BUILD, index == build_keys.size() - 1, keep, data);
          beats = beats + 1;
          data = '0;
          keep = '0;
          slot = 0;
        end
      end

      // probes: every build key once, the full bucket's key, and four absent keys
      for (int index = 0; index < 40; index++) begin
        probe_keys.push_back(32'h0013_0000 + index * 32'h0001_9e37);
        if (index % 10 == 5) begin
          probe_keys.push_back(32'h00ab_cdef);
          probe_keys.push_back(32'h0bad_0000 + index);
        end
      end
      for (int index = 0; index < 2048; index++) begin
        probe_keys.push_back(sweep_key(index));
      end

      // expected probe results, slot order within a bucket
      probe_pass = add_pass("cold_join", 1, PASS_PROBE, 0);
      foreach (probe_keys[index]) begin
        hash = hash_key(probe_keys[index]);
        lane = int'(hash[2:0]);
        table_index = int'(hash);
        for (int slot_index = 0; slot_index < stored_keys[table_index].size(); slot_index++) begin
          if (stored_keys[table_index][slot_index] == probe_keys[index]) begin
            add_result(probe_pass, KIND_COLD_MATCH, lane, probe_keys[index],
                       stored_rows[table_index][slot_index], 32'hc000_0000 + index);
            expected_matches[lane] = expected_matches[lane] + 1;
          end
        end
      end

      // probe beats
      data = '0;
      keep = '0;
      slot = 0;
      foreach (probe_keys[index]) begin
        data[64 * slot +: 64] = {32'hc000_0000 + index, probe_keys[index]};
        keep[8 * slot +: 8] = 8'hff;
        slot = slot + 1;
        if (slot == 4 || index == probe_keys.size() - 1) begin
          add_beat(probe_pass, 0, PASS_PROBE, index == probe_keys.size() - 1, keep, data);
          data = '0;
          keep = '0;
          slot = 0;
        end
      end
    endfunction

    // One stored key in each of lanes 0 to 2, then probe beats of those three keys, so that each
    // of the three lanes returns a match on every cycle of the probe pass.
    function int add_steady_join(input int beats);
      int           build_pass;
      int           probe_pass;
      logic [31:0]  keys [3];
      logic [31:0]  probe_row;
      logic [255:0] data;
      build_pass = add_pass("steady_join", 0, PASS_BUILD, 0);
      data = '0;
      for (int lane = 0; lane < 3; lane++) begin
        keys[lane] = sweep_key(8 * 37 + lane);
        data[64 * lane +: 64] = {32'hb300_0000 + 32'(lane), keys[lane]};
        expected_inserts[lane] = expected_inserts[lane] + 1;
      end
      add_beat(build_pass, 0, PASS_BUILD, 1'b1, 32'h00ff_ffff, data);
      probe_pass = add_pass("steady_join", 1, PASS_PROBE, 0);
      for (int beat = 0; beat < beats; beat++) begin
        data = '0;
        for (int lane = 0; lane < 3; lane++) begin
          probe_row = 32'hd000_0000 + 32'(3 * beat + lane);
          data[64 * lane +: 64] = {probe_row, keys[lane]};
          add_result(probe_pass, KIND_COLD_MATCH, lane, keys[lane], 32'hb300_0000 + 32'(lane), probe_row);
          expected_matches[lane] = expected_matches[lane] + 1;
        end
        add_beat(probe_pass, 0, PASS_PROBE, beat == beats - 1, 32'h00ff_ffff, data);
      end
      return probe_pass;
    endfunction

    function void start_history();
      for (int lane = 0; lane < LANES; lane++) begin
        match_history[lane].delete();
      end
      history_first = int'(cycle) + 1;
      history_on = 1'b1;
    endfunction

    function void record_history();
      for (int lane = 0; lane < LANES; lane++) begin
        match_history[lane].push_back(matches_seen[lane]);
      end
    endfunction

    // lane matches seen by a cycle
    function int matches_by(input int lane, input int at_cycle);
      int index;
      index = at_cycle - history_first;
      if (index < 0 || index >= match_history[lane].size()) begin
        fail($sformatf("no match count of lane %0d recorded for cycle %0d", lane, at_cycle));
        return 0;
      end
      return match_history[lane][index];
    endfunction

    // scoreboard
    function logic [97:0] expected_value(input int index);
      logic [97:0] value;
      value[31:0] = result_key[index];
      value[63:32] = result_build[index];
      value[95:64] = result_probe[index];
      value[96] = result_kind[index] == KIND_COLD_SPILL || result_kind[index] == KIND_HOT_SPILL;
      value[97] = result_kind[index] == KIND_HOT_MATCH || result_kind[index] == KIND_HOT_SPILL;
      return value;
    endfunction

    function string describe(input logic [97:0] value, input int lane);
      return $sformatf("key %h build %h probe %h spill %0d hot %0d lane %0d", value[31:0], value[63:32],
                       value[95:64], value[96], value[97], lane);
    endfunction

    function int pass_end(input int pass);
      return pass_result_start[pass] + pass_result_count[pass];
    endfunction

    function int next_for_lane(input int pass, input int lane, input int from);
      int index;
      index = from;
      while (index < pass_end(pass) && result_lane[index] != lane) begin
        index = index + 1;
      end
      return index;
    endfunction

    // Hot matches are grouped by probe (key and probe row). Identical probes each return the whole
    // run, so the run length is the group's size over the number of such probes in the pass.
    function void begin_pass(input int pass);
      int          probes [logic [63:0]];
      logic [63:0] group;
      logic [31:0] tuple_key;
      logic [31:0] tuple_row;
      int          beat;
      int          copies;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_next[lane] = next_for_lane(pass, lane, pass_result_start[pass]);
      end
      any_lane_remaining.delete();
      any_lane_total = 0;
      hot_run_rows.delete();
      hot_run_length.delete();
      hot_run_position.delete();
      for (int index = pass_result_start[pass]; index < pass_end(pass); index++) begin
        if (result_lane[index] == ANY_LANE) begin
          if (any_lane_remaining.exists(expected_value(index))) begin
            any_lane_remaining[expected_value(index)] = any_lane_remaining[expected_value(index)] + 1;
          end else begin
            any_lane_remaining[expected_value(index)] = 1;
          end
          any_lane_total = any_lane_total + 1;
        end
        if (result_kind[index] == KIND_HOT_MATCH) begin
          hot_run_rows[{result_probe[index], result_key[index]}].push_back(result_build[index]);
        end
      end
      if (hot_run_rows.size() > 0) begin
        for (int index = 0; index < pass_beat_count[pass]; index++) begin
          beat = pass_beat_start[pass] + index;
          for (int tuple = 0; tuple < 4; tuple++) begin
            if (beat_keep[beat][8 * tuple +: 8] == 8'hff) begin
              tuple_key = beat_data[beat][64 * tuple +: 32];
              tuple_row = beat_data[beat][64 * tuple + 32 +: 32];
              group = {tuple_row, tuple_key};
              if (hot_run_rows.exists(group)) begin
                if (probes.exists(group)) begin
                  probes[group] = probes[group] + 1;
                end else begin
                  probes[group] = 1;
                end
              end
            end
          end
        end
        foreach (hot_run_rows[key_row]) begin
          copies = probes.exists(key_row) ? probes[key_row] : 0;
          if (copies == 0 || hot_run_rows[key_row].size() % copies != 0) begin
            fail($sformatf("case %s pass %0d: %0d hot matches for key %h probe %h fit no probe",
                           pass_case[pass], pass_local[pass], hot_run_rows[key_row].size(),
                           key_row[31:0], key_row[63:32]));
            hot_run_length[key_row] = hot_run_rows[key_row].size();
          end else begin
            hot_run_length[key_row] = hot_run_rows[key_row].size() / copies;
          end
        end
      end
      out_pass_begun = 1'b1;
    endfunction

    function void check_result(input logic [127:0] slot);
      logic [97:0] value;
      int          lane;
      int          pass;
      int          index;
      logic [63:0] group;
      logic [66:0] place;
      int          position;
      pass = out_pass;
      value = slot[97:0];
      lane = int'(slot[100:98]);
      if (slot[127:101] != 0) begin
        fail($sformatf("result bits 127:101 not zero: %h", slot));
      end
      if (value[96] && value[95:64] != 0) begin
        fail($sformatf("spill with a probe row: %s", describe(value, lane)));
      end

      // counters
      if (value[96]) begin
        spills_seen[lane] = spills_seen[lane] + 1;
        spills_total = spills_total + 1;
      end else begin
        matches_seen[lane] = matches_seen[lane] + 1;
        matches_total = matches_total + 1;
      end

      // latency of lone probes
      group = {value[95:64], value[31:0]};
      if (latency_measure && !value[96] && !value[97] && latency_start.exists(group)) begin
        position = int'(beat_seen_cycle - latency_start[group]);
        latency_start.delete(group);
        latency_count = latency_count + 1;
        if (position > latency_worst) begin
          latency_worst = position;
        end
      end

      // lane's own results in the model's order, else one of the results for any lane
      index = lane_next[lane];
      if (index < pass_end(pass) && expected_value(index) == value) begin
        lane_next[lane] = next_for_lane(pass, lane, index + 1);
      end else if (any_lane_remaining.exists(value) && any_lane_remaining[value] > 0) begin
        any_lane_remaining[value] = any_lane_remaining[value] - 1;
        any_lane_total = any_lane_total - 1;
      end else if (index < pass_end(pass)) begin
        fail($sformatf("case %s pass %0d: got %s, next result of lane %0d in the model's order is %s",
                       pass_case[pass], pass_local[pass], describe(value, lane), lane,
                       describe(expected_value(index), lane)));
      end else begin
        fail($sformatf("case %s pass %0d: result not in the model: %s", pass_case[pass],
                       pass_local[pass], describe(value, lane)));
      end

      // one hot probe's matches come from one lane in run order
      if (value[97] && !value[96]) begin
        group = {value[95:64], value[31:0]};
        place = {slot[100:98], group};
        if (hot_run_length.exists(group)) begin
          position = hot_run_position.exists(place) ? hot_run_position[place] : 0;
          if (hot_run_rows[group][position] != value[63:32]) begin
            fail($sformatf("case %s pass %0d: hot match %s is not next in its run (expected build %h)",
                           pass_case[pass], pass_local[pass], describe(value, lane),
                           hot_run_rows[group][position]));
          end
          hot_run_position[place] = (position + 1) % hot_run_length[group];
        end
      end
    endfunction

    function void end_pass();
      int pass;
      int missing;
      pass = out_pass;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_next[lane] < pass_end(pass)) begin
          missing = 0;
          for (int index = lane_next[lane]; index < pass_end(pass); index++) begin
            if (result_lane[index] == lane) begin
              missing = missing + 1;
            end
          end
          fail($sformatf("case %s pass %0d: tlast with %0d results of lane %0d missing, first %s",
                         pass_case[pass], pass_local[pass], missing, lane,
                         describe(expected_value(lane_next[lane]), lane)));
        end
      end
      if (any_lane_total != 0) begin
        foreach (any_lane_remaining[value]) begin
          if (any_lane_remaining[value] > 0) begin
            fail($sformatf("case %s pass %0d: tlast with %0d hot results missing, for example %s",
                           pass_case[pass], pass_local[pass], any_lane_total, describe(value, ANY_LANE)));
            break;
          end
        end
      end
      foreach (hot_run_position[place]) begin
        if (hot_run_position[place] != 0) begin
          fail($sformatf("case %s pass %0d: lane %0d ended the run of key %h probe %h after %0d matches",
                         pass_case[pass], pass_local[pass], place[66:64], place[31:0], place[63:32],
                         hot_run_position[place]));
        end
      end
      pass_done[pass] = 1'b1;
      pass_end_cycle[pass] = int'(cycle) + 1;
      passes_completed = passes_completed + 1;
      if (pass_type[pass] == PASS_SKETCH) begin
        hot_keys_frozen = pass_hot_keys[pass];
      end
      out_pass = out_pass + 1;
      out_pass_begun = 1'b0;
    endfunction

    function void take_beat(input logic [511:0] data, input logic [63:0] keep, input logic last);
      logic [127:0] slot;
      logic [15:0]  slot_keep;
      int           results;
      if (out_pass >= pass_type.size()) begin
        fail("result beat with no pass outstanding");
        return;
      end
      if (!out_pass_begun) begin
        begin_pass(out_pass);
      end
      results = 0;
      for (int index = 0; index < 4; index++) begin
        slot = data[128 * index +: 128];
        slot_keep = keep[16 * index +: 16];
        if (slot_keep == 16'hffff) begin
          results = results + 1;
          check_result(slot);
        end else if (slot_keep == 16'h0000) begin
          if (slot != 0) begin
            fail($sformatf("slot %0d with tkeep low holds %h", index, slot));
          end
        end else begin
          fail($sformatf("slot %0d has tkeep %h", index, slot_keep));
        end
      end
      if (results == 0 && !last) begin
        fail("result beat with no result and no tlast");
      end
      if (last) begin
        end_pass();
      end
    endfunction

    function void flush_core();
      out_pass = pass_type.size();
      out_pass_begun = 1'b0;
      drive_index = beat_data.size();
      drive_presenting = 1'b0;
      drive_gap_loaded = 1'b0;
      accept_pending = 1'b0;
      previous_valid = 1'b0;
      previous_taken = 1'b0;
      passes_completed = 0;
      hot_keys_frozen = 0;
      tkeep_errors = 0;
      matches_total = 0;
      spills_total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        matches_seen[lane] = 0;
        spills_seen[lane] = 0;
        expected_inserts[lane] = 0;
        expected_spills[lane] = 0;
        expected_matches[lane] = 0;
      end
      latency_start.delete();
    endfunction

    function void record_accept();
      int pass;
      int present;
      bit malformed;
      logic [7:0] tuple_keep;
      pass = beat_pass[drive_index];
      if (pass_first_accept[pass] < 0) begin
        pass_first_accept[pass] = int'(cycle);
      end
      pass_last_accept[pass] = int'(cycle);
      present = 0;
      malformed = 1'b0;
      for (int tuple = 0; tuple < 4; tuple++) begin
        tuple_keep = beat_keep[drive_index][8 * tuple +: 8];
        if (tuple_keep == 8'hff) begin
          present = present + 1;
        end else if (tuple_keep != 8'h00) begin
          malformed = 1'b1;
        end
      end
      pass_tuples[pass] = pass_tuples[pass] + present;
      if (malformed) begin
        tkeep_errors = tkeep_errors + 1;
      end
      if (latency_measure && pass_type[pass] == PASS_PROBE && present == 1) begin
        for (int tuple = 0; tuple < 4; tuple++) begin
          if (beat_keep[drive_index][8 * tuple +: 8] == 8'hff) begin
            latency_start[beat_data[drive_index][64 * tuple +: 64]] = cycle;
          end
        end
      end
      drive_index = drive_index + 1;
      drive_presenting = 1'b0;
      drive_gap_loaded = 1'b0;
    endfunction

    function void drive_idle();
      drive_valid = 1'b0;
      drive_data = {8{step_random(core_random)}};
      drive_keep = step_random(core_random);
      drive_user = step_random(core_random) & 2'b11;
      drive_last = step_random(core_random) & 1'b1;
    endfunction

    function void drive_next();
      int pass;
      if (drive_presenting) begin
        return;
      end
      if (drive_index >= beat_data.size()) begin
        drive_idle();
        return;
      end
      if (!drive_gap_loaded) begin
        drive_gap_left = beat_gap[drive_index];
        pass = beat_pass[drive_index];
        if (pass_type[pass] == PASS_PROBE && drive_gap_left < minimum_probe_gap) begin
          drive_gap_left = minimum_probe_gap;
        end
        drive_gap_loaded = 1'b1;
      end
      if (drive_gap_left > 0) begin
        drive_gap_left = drive_gap_left - 1;
        drive_idle();
        return;
      end
      drive_valid = 1'b1;
      drive_data = beat_data[drive_index];
      drive_keep = beat_keep[drive_index];
      drive_user = beat_user[drive_index];
      drive_last = beat_last[drive_index];
      drive_presenting = 1'b1;
    endfunction

    function bit choose_ready();
      int draw;
      case (ready_mode)
        READY_RANDOM: begin
          if (ready_phase_left == 0) begin
            ready_phase_left = 32 + int'(step_random(core_random) % 400);
            case (step_random(core_random) % 6)
              0: ready_duty = 100;
              1: ready_duty = 80;
              2: ready_duty = 50;
              3: ready_duty = 25;
              4: ready_duty = 5;
              default: ready_duty = 0;
            endcase
            if (ready_duty == 0) begin
              ready_phase_left = 8 + int'(step_random(core_random) % 80);
            end
          end
          ready_phase_left = ready_phase_left - 1;
          draw = int'(step_random(core_random) % 100);
          return draw < ready_duty;
        end
        READY_PERIODIC: begin
          return (cycle % 8) < 5;
        end
        READY_LONG_STALLS: begin
          return (cycle % 96) >= 48;
        end
        READY_LOW: begin
          return 1'b0;
        end
        default: begin
          return 1'b1;
        end
      endcase
    endfunction

    // ring frames: command, address, four data bytes, status
    function logic [55:0] make_frame(input int hop, input bit write, input logic [7:0] address,
                                               input logic [31:0] data);
      logic [7:0] command;
      command = {write, 3'b000, 4'(hop)};
      return {8'h00, data, address, command};
    endfunction

    function void check_reply(input logic [55:0] sent, input logic [55:0] reply, input int hop,
                                        input bit check_data, input logic [31:0] data,
                                        input logic [7:0] status, input string what);
      if (reply[7:0] !== {sent[7], 3'b000, 4'(hop)}) begin
        fail($sformatf("%s: command byte came back %h, expected %h", what, reply[7:0], {sent[7], 3'b000, 4'(hop)}));
      end
      if (reply[15:8] !== sent[15:8]) begin
        fail($sformatf("%s: address came back %h, sent %h", what, reply[15:8], sent[15:8]));
      end
      if (check_data && reply[47:16] !== data) begin
        fail($sformatf("%s: data %h, expected %h", what, reply[47:16], data));
      end
      if (reply[55:48] !== status) begin
        fail($sformatf("%s: status %h, expected %h", what, reply[55:48], status));
      end
    endfunction

    function int find_pass(input int first, input int kind);
      for (int pass = first; pass < pass_type.size(); pass++) begin
        if (pass_type[pass] == kind) begin
          return pass;
        end
      end
      return -1;
    endfunction

    // A sketch pass takes at most four cycles a beat, plus its gaps and a small constant.
    task check_sketch_rate(input int first);
      int span;
      int allowed;
      int beat;
      for (int pass = first; pass < pass_type.size(); pass++) begin
        if (pass_type[pass] == PASS_SKETCH && pass_beat_count[pass] > 1) begin
          allowed = 4 + 4;
          for (int index = 1; index < pass_beat_count[pass]; index++) begin
            beat = pass_beat_start[pass] + index;
            allowed = allowed + 4 + beat_gap[beat];
          end
          span = pass_last_accept[pass] - pass_first_accept[pass] + 1;
          $display("case %s pass %0d: sketch of %0d beats took %0d cycles, at most %0d allowed",
                   pass_case[pass], pass_local[pass], pass_beat_count[pass], span, allowed);
          if (span > allowed) begin
            fail($sformatf("case %s pass %0d: sketch stalled, %0d cycles for %0d beats",
                           pass_case[pass], pass_local[pass], span, pass_beat_count[pass]));
          end
        end
      end
    endtask

    // the lanes' counters summed against the model's results since the last core reset
    function void check_model_sums(input int first);
      int model_matches;
      int model_spills;
      model_matches = 0;
      model_spills = 0;
      for (int index = pass_result_start[first]; index < result_kind.size(); index++) begin
        if (result_kind[index] == KIND_COLD_SPILL || result_kind[index] == KIND_HOT_SPILL) begin
          model_spills = model_spills + 1;
        end else begin
          model_matches = model_matches + 1;
        end
      end
      if (model_matches != matches_total || model_spills != spills_total) begin
        fail($sformatf("lanes returned %0d matches and %0d spills, the model %0d and %0d",
                       matches_total, spills_total, model_matches, model_spills));
      end
    endfunction

  endclass

  scoreboard board = new;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] in_tdata = '0;
  logic [31:0]  in_tkeep = '0;
  logic [1:0]   in_tuser = '0;
  logic         in_tlast = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [511:0] out_tdata;
  logic [63:0]  out_tkeep;
  logic         out_tlast;
  logic         out_tvalid;
  logic         out_tready = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 1'b0;
  logic [47:0]  scan_in = '0;
  logic [47:0]  scan_out;

  mariestad_hj dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_tdata       (in_tdata),
    .in_tkeep       (in_tkeep),
    .in_tuser       (in_tuser),
    .in_tlast       (in_tlast),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // options
  real   clock_period = 0.938;
  string test_name = "workload";
  int    seed = 1;
  bit    options_read = 1'b0;

  bit          core_checks_on = 1'b0;
  int          core_reset_request = 0;
  int          core_reset_left = 80;
  bit          core_in_reset = 1'b1;
  int          core_resets_started = 0;
  int          core_resets_done = 0;
  int          cycles_since_release = 1000;

  // ring side state
  int unsigned ring_cycle = 0;
  bit          ring_checks_on = 1'b0;
  int          ring_reset_request = 0;
  int          ring_reset_left = 10;
  bit          ring_in_reset = 1'b1;
  int          ring_resets_done = 0;
  int          ring_reset_low_edges = 0;
  int          ring_reset_low_cycle = 0;
  int          ring_reset_high_cycle = 0;
  logic [55:0] ring_send_queue [$];
  logic [55:0] ring_reply_queue [$];
  int          ring_outstanding = 0;
  int          ring_frames_started = 0;
  int          tx_position = -1;
  logic [55:0] tx_frame = '0;
  int          rx_position = -1;
  logic [55:0] rx_frame = '0;

  // options and clocks
  function automatic void read_options();
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      clock_period = text.atoreal();
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", board.case_folder)) begin
      board.case_folder = "tests/cases";
    end
    board.core_random = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    board.ring_random = 32'hc2b2ae35 ^ (seed * 32'h27d4eb2f);
    board.control_random = 32'h165667b1 ^ (seed * 32'h61c88647);
    if (board.core_random == 0) board.core_random = 32'h1;
    if (board.ring_random == 0) board.ring_random = 32'h1;
    if (board.control_random == 0) board.control_random = 32'h1;
    options_read = 1'b1;
  endfunction

  initial begin
    read_options();
    forever begin
      #(clock_period / 2.0);
      clk = ~clk;
    end
  end

  // ring clock phase is chosen not to line up with the core clock
  initial begin
    #3.14159;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // core clock domain: everything is sampled and driven on the falling edge
  always @(negedge clk) begin
    bit reset_sampled;
    bit taken;
    board.cycle = board.cycle + 1;
    reset_sampled = !rst_n;
    if (board.cycle > board.watchdog_cycles) begin
      board.fail($sformatf("watchdog: run passed %0d cycles", board.watchdog_cycles));
      board.finish_run();
    end

    // ports while reset is sampled and just after
    if (reset_sampled && (core_checks_on || board.cycle > 4)) begin
      if (in_tready !== 1'b0) begin
        board.fail("in_tready not low while rst_n is sampled low");
      end
      if (out_tvalid !== 1'b0) begin
        board.fail("out_tvalid not low while rst_n is sampled low");
      end
    end
    if (!reset_sampled) begin
      cycles_since_release = cycles_since_release + 1;
      if (cycles_since_release <= 8 && in_tready !== 1'b0) begin
        board.fail($sformatf("in_tready high %0d cycles after rst_n rose, before the configuration can cross",
                       cycles_since_release));
      end
      if ($isunknown(in_tready) || $isunknown(out_tvalid)) begin
        board.fail("in_tready or out_tvalid unknown after reset");
      end
    end

    // beat taken at the edge just passed
    if (board.accept_pending && !reset_sampled) begin
      board.record_accept();
    end
    board.accept_pending = 1'b0;

    // result stream holds an offered beat
    if (board.previous_valid && !board.previous_taken && !reset_sampled) begin
      if (out_tvalid !== 1'b1) begin
        board.fail("out_tvalid fell before the beat was taken");
      end else if (out_tdata !== board.previous_data || out_tkeep !== board.previous_keep
                   || out_tlast !== board.previous_last) begin
        board.fail("result beat changed before it was taken");
      end
    end
    if (out_tvalid === 1'b1 && !(board.previous_valid && !board.previous_taken)) begin
      board.beat_seen_cycle = board.cycle;
    end

    // reset requests
    if (core_reset_left > 0) begin
      core_reset_left = core_reset_left - 1;
      if (core_reset_left == 0) begin
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_checks_on = 1'b1;
        cycles_since_release = 0;
        core_resets_done = core_resets_done + 1;
      end
    end else if (core_reset_request > 0) begin
      rst_n = 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_in_reset = 1'b1;
      core_resets_started = core_resets_started + 1;
      board.flush_core();
    end

    // result stream
    out_tready = board.choose_ready();
    taken = 1'b0;
    if (!rst_n) begin
      board.previous_valid = 1'b0;
    end else begin
      if (out_tvalid === 1'b1 && !reset_sampled) begin
        if ($isunknown(out_tkeep) || $isunknown(out_tlast) || $isunknown(out_tdata)) begin
          board.fail("result beat with unknown bits");
        end
      end
      taken = out_tvalid === 1'b1 && out_tready && !reset_sampled;
      if (taken) begin
        board.take_beat(out_tdata, out_tkeep, out_tlast);
      end
      board.previous_valid = out_tvalid === 1'b1 && !reset_sampled;
    end
    board.previous_taken = taken;
    if (board.history_on) begin
      board.record_history();
    end
    board.previous_data = out_tdata;
    board.previous_keep = out_tkeep;
    board.previous_last = out_tlast;

    // ingress stream
    if (!rst_n) begin
      board.drive_idle();
      board.drive_valid = board.step_random(board.core_random) & 1'b1;
      board.accept_pending = 1'b0;
    end else begin
      board.drive_next();
      board.accept_pending = board.drive_valid && in_tready === 1'b1;
    end
    in_tvalid = board.drive_valid;
    in_tdata = board.drive_data;
    in_tkeep = board.drive_keep;
    in_tuser = board.drive_user;
    in_tlast = board.drive_last;
  end

  // ring clock domain
  always @(negedge ring_clk) begin
    bit reset_sampled;
    ring_cycle = ring_cycle + 1;
    reset_sampled = !ring_rst_n;
    if (reset_sampled) begin
      ring_reset_low_edges = ring_reset_low_edges + 1;
    end else begin
      ring_reset_low_edges = 0;
    end

    // The last lane's output register sees the reset through two pin registers, so a frame
    // strobe already on its way may still leave in the first two cycles of the reset.
    if (reset_sampled) begin
      if ((ring_checks_on || ring_cycle > 4) && ring_reset_low_edges > 2 && ring_out_frame !== 1'b0) begin
        board.fail("ring_out_frame high while ring_rst_n is held low");
      end
      rx_position = -1;
    end else if (ring_checks_on) begin
      if ($isunknown(ring_out_frame)) begin
        board.fail("ring_out_frame unknown after reset");
      end
      if (rx_position >= 0) begin
        if (ring_out_frame === 1'b1) begin
          board.fail($sformatf("frame strobe at byte %0d of a returning frame", rx_position));
        end
        if ($isunknown(ring_out_data)) begin
          board.fail("ring byte unknown inside a frame");
        end
        rx_frame[8 * rx_position +: 8] = ring_out_data;
        rx_position = rx_position + 1;
        if (rx_position == 7) begin
          rx_position = -1;
          if (ring_outstanding == 0) begin
            board.fail($sformatf("a frame came back that was not sent: %h", rx_frame));
          end else begin
            ring_outstanding = ring_outstanding - 1;
            ring_reply_queue.push_back(rx_frame);
          end
        end
      end else if (ring_out_frame === 1'b1) begin
        rx_frame = '0;
        rx_frame[7:0] = ring_out_data;
        rx_position = 1;
      end
    end

    // reset requests
    if (ring_reset_left > 0) begin
      ring_reset_left = ring_reset_left - 1;
      if (ring_reset_left == 0) begin
        ring_rst_n = 1'b1;
        ring_reset_high_cycle = int'(board.cycle);
        ring_in_reset = 1'b0;
        ring_checks_on = 1'b1;
        ring_resets_done = ring_resets_done + 1;
      end
    end else if (ring_reset_request > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_low_cycle = int'(board.cycle);
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
      ring_in_reset = 1'b1;
      tx_position = -1;
      ring_outstanding = 0;
    end

    // send, starting a queued frame in the first board.cycle after a reset
    if (tx_position < 0 && ring_send_queue.size() > 0 && !ring_in_reset) begin
      tx_frame = ring_send_queue.pop_front();
      tx_position = 0;
      ring_frames_started = ring_frames_started + 1;
    end
    if (tx_position >= 0) begin
      ring_in_data = tx_frame[8 * tx_position +: 8];
      ring_in_frame = tx_position == 0;
      tx_position = tx_position + 1;
      if (tx_position == 7) begin
        tx_position = -1;
        ring_outstanding = ring_outstanding + 1;
      end
    end else begin
      ring_in_data = board.step_random(board.ring_random) & 8'hff;
      ring_in_frame = 1'b0;
    end
  end

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic start_core_reset(input int length);
    @(posedge clk);
    core_reset_request = length;
    wait (core_in_reset == 1'b1);
  endtask

  task automatic core_reset(input int length);
    int target;
    target = core_resets_done + 1;
    start_core_reset(length);
    wait (core_resets_done >= target);
  endtask

  task automatic start_ring_reset(input int length);
    @(posedge ring_clk);
    ring_reset_request = length;
    wait (ring_in_reset == 1'b1);
  endtask

  task automatic ring_reset(input int length);
    int target;
    target = ring_resets_done + 1;
    start_ring_reset(length);
    wait (ring_resets_done >= target);
  endtask

  task automatic wait_accepted(input int pass);
    int waited;
    waited = 0;
    while (pass < 0 || board.pass_first_accept[pass] < 0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 100000) begin
        board.fail("a pass was never started");
        board.finish_run();
      end
    end
  endtask

  task automatic wait_passes_done_body(input int limit);
    int waited;
    waited = 0;
    while (board.out_pass < board.pass_type.size()) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        board.fail($sformatf("pass %0d of case %s did not end within %0d cycles (%0d of its beats taken)",
                       board.pass_local[board.out_pass], board.pass_case[board.out_pass], limit,
                       board.drive_index - board.pass_beat_start[board.out_pass]));
        board.finish_run();
      end
    end
  endtask

  function automatic void ring_push(input logic [55:0] frame);
    ring_send_queue.push_back(frame);
  endfunction

  task automatic ring_pop_body(output logic [55:0] reply);
    int waited;
    waited = 0;
    while (ring_reply_queue.size() == 0) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > 60 + 7 * ring_send_queue.size()) begin
        board.fail("a ring frame did not come back");
        reply = '1;
        return;
      end
    end
    reply = ring_reply_queue.pop_front();
  endtask

  task automatic ring_write_body(input int node, input logic [7:0] address, input logic [31:0] data);
    logic [55:0] sent;
    logic [55:0] reply;
    sent = board.make_frame(node, 1'b1, address, data);
    ring_push(sent);
    ring_pop_body(reply);
    board.check_reply(sent, reply, 15, 1'b1, data, STATUS_DONE,
                $sformatf("write of node %0d register %h", node, address));
  endtask

  task automatic ring_expect_body(input int node, input logic [7:0] address, input logic [31:0] expected);
    logic [55:0] sent;
    logic [55:0] reply;
    sent = board.make_frame(node, 1'b0, address, board.step_random(board.control_random));
    ring_push(sent);
    ring_pop_body(reply);
    board.check_reply(sent, reply, 15, 1'b1, expected, STATUS_DONE,
                $sformatf("read of node %0d register %h", node, address));
  endtask

  // A core register reads with the in-reset flag until a snapshot has crossed after a reset, so
  // the read is repeated a few times before it fails.
  task automatic read_core_register_body(input int node, input logic [7:0] address, output logic [31:0] data);
    logic [55:0] sent;
    logic [55:0] reply;
    for (int attempt = 0; attempt < 6; attempt++) begin
      sent = board.make_frame(node, 1'b0, address, board.step_random(board.control_random));
      ring_push(sent);
      ring_pop_body(reply);
      data = reply[47:16];
      if (reply[55:48] === STATUS_DONE) begin
        board.check_reply(sent, reply, 15, 1'b0, 32'h0, STATUS_DONE,
                    $sformatf("read of node %0d register %h", node, address));
        return;
      end
      if (reply[55:48] !== (STATUS_DONE | STATUS_IN_RESET)) begin
        board.fail($sformatf("read of node %0d register %h: status %h", node, address, reply[55:48]));
        return;
      end
      wait_ring_cycles(10);
    end
    board.fail($sformatf("read of node %0d register %h still shows the core in reset", node, address));
  endtask

  // STATUS in the middle of a long pass
  task automatic check_busy_body();
    logic [31:0] data;
    read_core_register_body(0, REG_STATUS, data);
    if (data[24] != 1'b1) begin
      board.fail("STATUS shows no pass in progress in the middle of a pass");
    end
  endtask

  // STATUS and TKEEP_ERRORS against the passes seen since the last core reset
  task automatic check_top_counters_body();
    logic [31:0] data;
    wait_ring_cycles(14);
    read_core_register_body(0, REG_STATUS, data);
    if (data[15:0] != 16'(board.passes_completed)) begin
      board.fail($sformatf("STATUS shows %0d passes completed, expected %0d", data[15:0], board.passes_completed));
    end
    if (data[21:16] != 6'(board.hot_keys_frozen)) begin
      board.fail($sformatf("STATUS shows %0d hot keys, expected %0d", data[21:16], board.hot_keys_frozen));
    end
    if (data[24] != 1'b0) begin
      board.fail("STATUS shows a pass in progress after every pass ended");
    end
    read_core_register_body(0, REG_TKEEP_ERRORS, data);
    if (data != 32'(board.tkeep_errors)) begin
      board.fail($sformatf("TKEEP_ERRORS is %0d, expected %0d", data, board.tkeep_errors));
    end
  endtask

  // Lane counters: spills and matches per lane as the results showed them, and their sums against
  // the model, since a hot result may come from any lane.
  task automatic check_lane_counters_body(input bit exact);
    logic [31:0] data;
    int          sum_spills;
    int          sum_matches;
    sum_spills = 0;
    sum_matches = 0;
    wait_ring_cycles(14);
    for (int lane = 0; lane < LANES; lane++) begin
      read_core_register_body(lane + 1, REG_SPILLS, data);
      if (data != 32'(board.spills_seen[lane])) begin
        board.fail($sformatf("lane %0d SPILLS is %0d, its results showed %0d", lane, data, board.spills_seen[lane]));
      end
      sum_spills = sum_spills + int'(data);
      read_core_register_body(lane + 1, REG_MATCHES, data);
      if (data != 32'(board.matches_seen[lane])) begin
        board.fail($sformatf("lane %0d MATCHES is %0d, its results showed %0d", lane, data, board.matches_seen[lane]));
      end
      sum_matches = sum_matches + int'(data);
      if (exact) begin
        if (data != 32'(board.expected_matches[lane])) begin
          board.fail($sformatf("lane %0d MATCHES is %0d, expected %0d", lane, data, board.expected_matches[lane]));
        end
        read_core_register_body(lane + 1, REG_INSERTS, data);
        if (data != 32'(board.expected_inserts[lane])) begin
          board.fail($sformatf("lane %0d INSERTS is %0d, expected %0d", lane, data, board.expected_inserts[lane]));
        end
        if (board.spills_seen[lane] != board.expected_spills[lane]) begin
          board.fail($sformatf("lane %0d returned %0d spills, expected %0d", lane, board.spills_seen[lane],
                         board.expected_spills[lane]));
        end
      end
    end
    $display("lane counters: %0d matches, %0d spills", sum_matches, sum_spills);
  endtask

  // Ring transactions and register checks are served by one process, so that their code is
  // compiled once and not at every call.
  localparam int JOB_POP = 1;
  localparam int JOB_WRITE = 2;
  localparam int JOB_EXPECT = 3;
  localparam int JOB_TOP_COUNTERS = 4;
  localparam int JOB_LANE_COUNTERS = 5;
  localparam int JOB_PASSES_DONE = 6;
  localparam int JOB_BUSY = 7;

  int          job_kind = 0;
  int          job_node = 0;
  logic [7:0]  job_address = '0;
  logic [31:0] job_data = '0;
  logic [55:0] job_frame = '0;
  int          jobs_requested = 0;
  int          jobs_done = 0;

  task automatic run_job(input int kind, input int node, input logic [7:0] address, input logic [31:0] data);
    job_kind = kind;
    job_node = node;
    job_address = address;
    job_data = data;
    jobs_requested = jobs_requested + 1;
    wait (jobs_done == jobs_requested);
  endtask

  initial begin
    forever begin
      wait (jobs_requested > jobs_done);
      case (job_kind)
        JOB_POP: ring_pop_body(job_frame);
        JOB_WRITE: ring_write_body(job_node, job_address, job_data);
        JOB_EXPECT: ring_expect_body(job_node, job_address, job_data);
        JOB_TOP_COUNTERS: check_top_counters_body();
        JOB_LANE_COUNTERS: check_lane_counters_body(job_node != 0);
        JOB_PASSES_DONE: wait_passes_done_body(int'(job_data));
        JOB_BUSY: check_busy_body();
        default: board.fail("unknown job");
      endcase
      jobs_done = jobs_done + 1;
    end
  end

  task automatic ring_pop(output logic [55:0] reply);
    run_job(JOB_POP, 0, 8'h00, 32'h0);
    reply = job_frame;
  endtask

  task automatic ring_write(input int node, input logic [7:0] address, input logic [31:0] data);
    run_job(JOB_WRITE, node, address, data);
  endtask

  task automatic ring_expect(input int node, input logic [7:0] address, input logic [31:0] expected);
    run_job(JOB_EXPECT, node, address, expected);
  endtask

  task automatic check_top_counters();
    run_job(JOB_TOP_COUNTERS, 0, 8'h00, 32'h0);
  endtask

  task automatic check_busy();
    run_job(JOB_BUSY, 0, 8'h00, 32'h0);
  endtask

  task automatic check_lane_counters(input bit exact);
    run_job(JOB_LANE_COUNTERS, exact, 8'h00, 32'h0);
  endtask

  task automatic wait_passes_done(input int limit);
    run_job(JOB_PASSES_DONE, 0, 8'h00, limit);
  endtask


  // a case from the model, run to its end
  task automatic run_case(input string name, input bit reset_first);
    int first;
    if (reset_first) begin
      core_reset(CORE_RESET_CYCLES);
    end
    first = board.load_case(name);
    if (first < 0) begin
      board.finish_run();
    end
    wait_passes_done(200000);
    check_top_counters();
  endtask

  // runs
  task automatic run_workload();
    int  first;
    int  probe_pass;
    int  span;
    real rate;
    first = board.load_case("workload");
    if (first < 0) begin
      board.finish_run();
    end

    // the sketch pass lasts about 4,100 cycles, and this read ends well inside it
    wait_ring_cycles(60);
    check_busy();
    wait_passes_done(200000);
    probe_pass = board.find_pass(first, PASS_PROBE);
    if (probe_pass < 0) begin
      board.fail("workload case has no probe pass");
      return;
    end
    span = board.pass_last_accept[probe_pass] - board.pass_first_accept[probe_pass] + 1;
    rate = real'(board.pass_tuples[probe_pass]) / real'(span);
    $display("probe pass: %0d probes in %0d cycles", board.pass_tuples[probe_pass], span);
    $display("FIGURE probes_per_cycle %0.2f", rate);
    if (rate < 3.95) begin
      board.fail($sformatf("probe pass ran at %0.2f probes a cycle, below 3.95", rate));
    end
    check_top_counters();
  endtask

  task automatic run_latency();
    board.latency_measure = 1'b1;
    board.minimum_probe_gap = 40;
    run_case("latency", 1'b0);
    if (board.latency_count == 0) begin
      board.fail("no lone cold probe returned a result, so no latency was measured");
      return;
    end
    $display("%0d lone cold probes measured", board.latency_count);
    $display("FIGURE cold_latency_cycles %0d", board.latency_worst);
    if (board.latency_worst > 15) begin
      board.fail($sformatf("cold probe latency %0d cycles, above 15", board.latency_worst));
    end
  endtask

  task automatic run_sketch();
    int first;
    first = board.pass_type.size();
    run_case("sketch_repeat", 1'b0);
    board.check_sketch_rate(first);
    first = board.pass_type.size();
    run_case("sketch_sorted", 1'b1);
    board.check_sketch_rate(first);
  endtask

  task automatic run_skew();
    int first;
    int build_pass;
    int bound;
    int cycles;
    bound = board.read_bound("skew.bound");
    first = board.pass_type.size();
    run_case("skew", 1'b0);
    build_pass = board.find_pass(first, PASS_BUILD);
    if (build_pass < 0 || bound < 0) begin
      board.fail("skew case has no build pass or no bound");
      return;
    end
    cycles = board.pass_end_cycle[build_pass] - board.pass_first_accept[build_pass] + 1;
    $display("skew build pass: %0d cycles from its first beat to its tlast result (%0d to its last beat), bound %0d",
             cycles, board.pass_last_accept[build_pass] - board.pass_first_accept[build_pass] + 1, bound);
    if (cycles < bound) begin
      board.fail($sformatf("skew build pass took %0d cycles, below the bound of %0d", cycles, bound));
    end
  endtask

  task automatic run_random();
    board.ready_mode = READY_RANDOM;
    run_case("random", 1'b0);
    board.ready_mode = READY_HIGH;
    run_case("back_to_back", 1'b1);
  endtask

  task automatic run_ring();
    logic [55:0] sent [$];
    logic [55:0] reply;
    logic [31:0] values [9];
    logic [31:0] data;
    int          pass;

    // identification, back to back
    for (int node = 0; node < 9; node++) begin
      sent.push_back(board.make_frame(node, 1'b0, REG_TOP_ID, 32'hdead_0000 + node));
      ring_push(sent[node]);
    end
    for (int node = 0; node < 9; node++) begin
      ring_pop(reply);
      board.check_reply(sent[node], reply, 15, 1'b1, node == 0 ? TOP_ID : LANE_ID, STATUS_DONE,
                  $sformatf("ID of node %0d", node));
    end
    sent.delete();

    // scratch in every node, back to back
    for (int node = 0; node < 9; node++) begin
      values[node] = 32'h5ca0_0000 ^ (node * 32'h0102_0311);
      sent.push_back(board.make_frame(node, 1'b1, node == 0 ? REG_TOP_SCRATCH : REG_LANE_SCRATCH, values[node]));
      ring_push(sent[node]);
    end
    for (int node = 0; node < 9; node++) begin
      ring_pop(reply);
      board.check_reply(sent[node], reply, 15, 1'b1, values[node], STATUS_DONE,
                  $sformatf("SCRATCH write of node %0d", node));
    end
    sent.delete();
    for (int node = 0; node < 9; node++) begin
      ring_expect(node, node == 0 ? REG_TOP_SCRATCH : REG_LANE_SCRATCH, values[node]);
    end

    // read-only and wide registers
    ring_push(board.make_frame(0, 1'b1, REG_TOP_ID, 32'h1234_5678));
    ring_pop(reply);
    ring_push(board.make_frame(4, 1'b1, REG_LANE_ID, 32'h1234_5678));
    ring_pop(reply);
    ring_expect(0, REG_TOP_ID, TOP_ID);
    ring_expect(4, REG_LANE_ID, LANE_ID);
    ring_write(0, REG_HOT_MIN, 32'hffff_ffff);
    ring_expect(0, REG_HOT_MIN, 32'h000f_ffff);
    ring_write(0, REG_HOT_MIN, 32'h2);
    ring_expect(0, REG_HOT_MIN, 32'h2);

    // registers that a node lacks
    sent.push_back(board.make_frame(0, 1'b0, 8'h40, 32'h0102_0304));
    sent.push_back(board.make_frame(6, 1'b1, 8'h17, 32'h0a0b_0c0d));
    ring_push(sent[0]);
    ring_push(sent[1]);
    ring_pop(reply);
    board.check_reply(sent[0], reply, 15, 1'b1, 32'h0102_0304, STATUS_DONE | STATUS_NO_REGISTER,
                      "read of a missing register");
    ring_pop(reply);
    board.check_reply(sent[1], reply, 15, 1'b1, 32'h0a0b_0c0d, STATUS_DONE | STATUS_NO_REGISTER,
                      "write of a missing register");
    sent.delete();

    // frames addressed to no node
    sent.push_back(board.make_frame(9, 1'b1, REG_LANE_SCRATCH, 32'hbad0_0009));
    sent.push_back(board.make_frame(14, 1'b1, REG_TOP_SCRATCH, 32'hbad0_000e));
    sent.push_back(board.make_frame(15, 1'b1, REG_LANE_SCRATCH, 32'hbad0_000f));
    sent.push_back(board.make_frame(9, 1'b0, REG_LANE_ID, 32'hbad0_0109));
    foreach (sent[index]) begin
      ring_push(sent[index]);
    end
    ring_pop(reply);
    board.check_reply(sent[0], reply, 0, 1'b1, 32'hbad0_0009, 8'h00, "frame with hop count 9");
    ring_pop(reply);
    board.check_reply(sent[1], reply, 5, 1'b1, 32'hbad0_000e, 8'h00, "frame with hop count 14");
    ring_pop(reply);
    board.check_reply(sent[2], reply, 15, 1'b1, 32'hbad0_000f, 8'h00, "frame with hop count 15");
    ring_pop(reply);
    board.check_reply(sent[3], reply, 0, 1'b1, 32'hbad0_0109, 8'h00, "read with hop count 9");
    sent.delete();
    for (int node = 0; node < 9; node++) begin
      ring_expect(node, node == 0 ? REG_TOP_SCRATCH : REG_LANE_SCRATCH, values[node]);
    end

    // ring reset with a frame in its first board.cycle after it
    ring_write(0, REG_HOT_MIN, 32'd7);
    start_ring_reset(RING_RESET_CYCLES);
    ring_push(board.make_frame(4, 1'b0, REG_LANE_SCRATCH, 32'hffff_ffff));
    wait (ring_in_reset == 1'b0);
    ring_pop(reply);
    board.check_reply(board.make_frame(4, 1'b0, REG_LANE_SCRATCH, 32'h0), reply, 15, 1'b1, 32'h0, STATUS_DONE,
                "SCRATCH of lane 3 read in the first cycle after a ring reset");
    start_ring_reset(RING_RESET_CYCLES);
    ring_push(board.make_frame(7, 1'b1, REG_LANE_SCRATCH, 32'h600d_0007));
    wait (ring_in_reset == 1'b0);
    ring_pop(reply);
    board.check_reply(board.make_frame(7, 1'b1, REG_LANE_SCRATCH, 32'h600d_0007), reply, 15, 1'b1, 32'h600d_0007,
                STATUS_DONE, "SCRATCH of lane 6 written in the first cycle after a ring reset");
    for (int node = 0; node < 9; node++) begin
      ring_expect(node, node == 0 ? REG_TOP_SCRATCH : REG_LANE_SCRATCH, node == 7 ? 32'h600d_0007 : 32'h0);
    end
    ring_expect(0, REG_HOT_MIN, 32'd2);

    // core registers during a core reset
    start_core_reset(1200);
    wait_ring_cycles(8);
    sent.push_back(board.make_frame(0, 1'b0, REG_STATUS, 32'h1111_1111));
    sent.push_back(board.make_frame(0, 1'b0, REG_TKEEP_ERRORS, 32'h2222_2222));
    sent.push_back(board.make_frame(1, 1'b0, REG_INSERTS, 32'h3333_3333));
    sent.push_back(board.make_frame(8, 1'b0, REG_MATCHES, 32'h4444_4444));
    sent.push_back(board.make_frame(4, 1'b0, REG_SPILLS, 32'h5555_5555));
    foreach (sent[index]) begin
      ring_push(sent[index]);
    end
    foreach (sent[index]) begin
      ring_pop(reply);
      board.check_reply(sent[index], reply, 15, 1'b1, 32'h0, STATUS_DONE | STATUS_IN_RESET,
                  $sformatf("core register read %0d during a core reset", index));
    end
    sent.delete();
    if (core_in_reset != 1'b1) begin
      board.fail("core reset ended before the reads returned; the reads did not test it");
    end
    ring_expect(7, REG_LANE_SCRATCH, 32'h600d_0007);
    wait (core_in_reset == 1'b0);
    check_top_counters();

    // cold traffic, then every lane's counters
    board.add_cold_join();
    wait_passes_done(20000);
    check_top_counters();
    check_lane_counters(1'b1);

    // a sketch pass under the HOT_MIN read back
    ring_write(0, REG_HOT_MIN, 32'd20);
    ring_expect(0, REG_HOT_MIN, 32'd20);
    pass = board.add_hot_min_sketch(20, 0);
    wait_passes_done(20000);
    check_top_counters();

    // buckets empty after the freeze
    board.add_cleared_probe();
    wait_passes_done(20000);
    check_top_counters();
    check_lane_counters(1'b1);
  endtask

  task automatic run_core_reset();
    int first;
    int probe_pass;
    board.ready_mode = READY_LONG_STALLS;
    first = board.load_case("smoke");
    if (first < 0) begin
      board.finish_run();
    end
    probe_pass = board.find_pass(first, PASS_PROBE);
    if (probe_pass < 0) begin
      board.fail("smoke case has no probe pass");
      board.finish_run();
    end

    // reset while the probe pass is being sent
    wait_accepted(probe_pass);
    wait_cycles(2);
    if (board.drive_index >= board.beat_data.size() && board.out_pass >= board.pass_type.size()) begin
      board.fail("smoke case ended before the core reset, so the reset was not in mid-traffic");
    end
    $display("core reset at cycle %0d, %0d results of the probe pass taken so far", board.cycle,
             board.matches_total + board.spills_total);
    start_core_reset(CORE_RESET_CYCLES);

    // a new smoke sequence, offered in the first board.cycle after the reset
    board.ready_mode = READY_RANDOM;
    first = board.load_case("smoke");
    wait_passes_done(200000);
    check_top_counters();
    check_lane_counters(1'b0);
    board.check_model_sums(first);
  endtask

  task automatic run_ring_reset();
    int          first;
    int          probe_pass;
    int          pass;
    logic [55:0] reply;
    board.ready_mode = READY_PERIODIC;

    // ring registers away from their reset values
    for (int node = 0; node < 9; node++) begin
      ring_write(node, node == 0 ? REG_TOP_SCRATCH : REG_LANE_SCRATCH, 32'ha5a5_0000 + node);
    end
    first = board.load_case("workload");
    if (first < 0) begin
      board.finish_run();
    end
    probe_pass = board.find_pass(first, PASS_PROBE);
    if (probe_pass < 0) begin
      board.fail("workload case has no probe pass");
      board.finish_run();
    end

    // HOT_MIN written during the build, ring reset during the probe pass with frames in flight
    wait_accepted(board.find_pass(first, PASS_BUILD));
    ring_write(0, REG_HOT_MIN, 32'd1000);
    wait_accepted(probe_pass);
    ring_push(board.make_frame(2, 1'b0, REG_LANE_ID, 32'h0));
    ring_push(board.make_frame(5, 1'b1, REG_LANE_SCRATCH, 32'h1));
    wait_ring_cycles(3 + int'(board.step_random(board.control_random) % 8));
    if (board.out_pass >= board.pass_type.size()) begin
      board.fail("workload ended before the ring reset, so the reset was not in mid-traffic");
    end
    start_ring_reset(RING_RESET_CYCLES);
    ring_reply_queue.delete();
    ring_push(board.make_frame(6, 1'b0, REG_LANE_SCRATCH, 32'hffff_ffff));
    wait (ring_in_reset == 1'b0);
    ring_pop(reply);
    board.check_reply(board.make_frame(6, 1'b0, REG_LANE_SCRATCH, 32'h0), reply, 15, 1'b1, 32'h0, STATUS_DONE,
                "SCRATCH of lane 5 read in the first cycle after a ring reset");
    for (int node = 0; node < 9; node++) begin
      ring_expect(node, node == 0 ? REG_TOP_SCRATCH : REG_LANE_SCRATCH, 32'h0);
    end
    ring_expect(0, REG_HOT_MIN, 32'd2);

    // the core kept its passes, and takes HOT_MIN 2 at its next pass
    wait_passes_done(200000);
    pass = board.add_hot_min_sketch(2, 1);
    wait_passes_done(20000);
    check_top_counters();
    check_lane_counters(1'b0);
    ring_resets_beside_matches();
  endtask

  // No snapshot transfer starts while the core side sees a ring reset, so a MATCHES read after the
  // reset returns a count from before the reset or one from after it, never a count that the lane
  // reached in between. Lanes 0 to 2 count a match on every cycle, and the read in the first ring
  // cycle after the reset reaches them before a second transfer can have crossed.
  task automatic ring_resets_beside_matches();
    int          probe_pass;
    int          lane;
    int          count_before;
    int          count_after;
    logic [31:0] value;
    logic [55:0] sent;
    logic [55:0] reply;
    core_reset(CORE_RESET_CYCLES);
    board.ready_mode = READY_HIGH;
    probe_pass = board.add_steady_join(4400);
    board.start_history();
    wait_accepted(probe_pass);
    for (int trial = 0; trial < 9; trial++) begin
      lane = trial % 3;
      wait_ring_cycles(2 + trial);
      start_ring_reset(RING_RESET_CYCLES);
      ring_reply_queue.delete();
      sent = board.make_frame(lane + 1, 1'b0, REG_MATCHES, 32'hffff_ffff);
      ring_push(sent);
      wait (ring_in_reset == 1'b0);
      ring_pop(reply);
      board.check_reply(sent, reply, 15, 1'b0, 32'h0, STATUS_DONE,
                        $sformatf("MATCHES of lane %0d read in the first cycle after a ring reset", lane));

      // The core side sees the reset about 19 core cycles after ring_rst_n falls at the pin (half a
      // ring cycle, two reset registers and a synchronizer), and a match reaches the port about
      // three cycles after the lane counts it. The bounds leave a few cycles more on both sides.
      value = reply[47:16];
      count_before = board.matches_by(lane, ring_reset_low_cycle + 26);
      count_after = board.matches_by(lane, ring_reset_high_cycle + 10);
      $display("ring reset %0d: lane %0d MATCHES %0d, %0d before the reset and %0d after it", trial, lane,
               value, count_before, count_after);
      if (count_after - count_before < 40) begin
        board.fail($sformatf("lane %0d counted only %0d matches during ring reset %0d, so the read tested nothing",
                             lane, count_after - count_before, trial));
      end
      if (int'(value) > count_before && int'(value) < count_after) begin
        board.fail($sformatf("lane %0d MATCHES read %0d after a ring reset, a count from inside the reset (%0d before, %0d after)",
                             lane, value, count_before, count_after));
      end
    end
    if (board.out_pass >= board.pass_type.size()) begin
      board.fail("the probe pass ended before the last ring reset");
    end
    wait_passes_done(20000);
    board.history_on = 1'b0;
    check_top_counters();
    check_lane_counters(1'b1);
  endtask

  task automatic run_both_resets();
    int          node;
    bit          write;
    logic [7:0]  address;
    int          first;
    int          delay;
    logic [55:0] reply;
    board.ready_mode = READY_RANDOM;
    for (int round = 0; round < 3; round++) begin

      // random traffic on both clocks
      first = board.load_case("random");
      if (first < 0) begin
        board.finish_run();
      end
      for (int frame = 0; frame < 6; frame++) begin
        node = int'(board.step_random(board.control_random) % 9);
        write = board.step_random(board.control_random) & 1'b1;
        address = board.step_random(board.control_random) & 8'h03;
        ring_push(board.make_frame(node, write, address, board.step_random(board.control_random)));
      end
      delay = 50 + int'(board.step_random(board.control_random) % 1500);
      wait_cycles(delay);

      // both resets at their minimum length
      $display("round %0d: both resets at cycle %0d", round, board.cycle);
      fork
        start_core_reset(CORE_RESET_CYCLES);
        start_ring_reset(RING_RESET_CYCLES);
      join
      ring_send_queue.delete();
      ring_reply_queue.delete();
      ring_push(board.make_frame(int'(board.step_random(board.control_random) % 9), 1'b0, 8'h00, 32'h0));
      first = board.load_case("smoke");
      wait (ring_in_reset == 1'b0 && core_in_reset == 1'b0);
      ring_pop(reply);
      if (reply[55:48] !== STATUS_DONE || (reply[47:16] !== TOP_ID && reply[47:16] !== LANE_ID)) begin
        board.fail($sformatf("ID read in the first ring cycle after the resets returned %h", reply));
      end
      for (int node = 0; node < 9; node++) begin
        ring_expect(node, node == 0 ? REG_TOP_SCRATCH : REG_LANE_SCRATCH, 32'h0);
      end
      ring_expect(0, REG_HOT_MIN, 32'd2);
      wait_passes_done(200000);
      check_top_counters();
    end
    check_lane_counters(1'b0);
    board.check_model_sums(first);
  endtask

  // A reset of one side in each ring board.cycle of a HOT_MIN transfer. The next pass must freeze the
  // hot set that the value read back gives.
  task automatic run_handshake_reset();
    int          value;
    int          expected;
    int          start;
    int          pass;
    logic [55:0] reply;
    for (int side = 0; side < 2; side++) begin
      for (int delay = 0; delay < 14; delay++) begin
        value = delay % 2 == 0 ? 50 : 20;
        start = ring_frames_started;
        ring_push(board.make_frame(0, 1'b1, REG_HOT_MIN, value));
        wait (ring_frames_started > start);
        wait_ring_cycles(delay);
        if (side == 0) begin
          core_reset(CORE_RESET_CYCLES);
          ring_pop(reply);
          board.check_reply(board.make_frame(0, 1'b1, REG_HOT_MIN, value), reply, 15, 1'b1, value, STATUS_DONE,
                      "HOT_MIN write beside a core reset");
          pass = board.add_hot_min_sketch(value, 0);
          expected = value;
          ring_expect(0, REG_HOT_MIN, expected);
        end else begin
          ring_reset(RING_RESET_CYCLES);
          ring_reply_queue.delete();
          expected = 2;
          ring_expect(0, REG_HOT_MIN, expected);
          pass = board.add_hot_min_sketch(expected, 0);
        end
        wait_passes_done(20000);
        check_top_counters();
        $display("%s reset %0d ring cycles into a HOT_MIN transfer: HOT_MIN %0d, %0d hot keys",
                 side == 0 ? "core" : "ring", delay, expected, board.hot_keys_frozen);
      end
    end
  endtask

  // HOT_MIN changed inside a long pass, by a write or by a ring reset, then passes back to back up
  // to a check sketch pass. That pass starts hundreds of cycles after the new value is read back,
  // so it must freeze with it, and a check sketch pass that is itself the long pass must freeze
  // with the value in force when its first beat was taken (Interface of mariestad-hj, section
  // Register ring). A build and a probe of the check keys follow each check sketch pass and show its
  // hot set by their hot flags, and STATUS is read once every pass has ended.
  int hot_min_now = 2;

  task automatic hot_min_case(input string what, input int long_kind, input bit by_reset, input int value,
                              input bit middle_none, input bit middle_probe, input int idle);
    int long_pass;
    int sketch_pass;
    int new_value;
    int changed_cycle;
    int margin;
    new_value = by_reset ? 2 : value;

    // the long pass, then the passes back to back with idle cycles before each
    case (long_kind)
      PASS_SKETCH: long_pass = board.add_check_sketch(hot_min_now, 0, 16);
      PASS_BUILD: long_pass = board.add_check_build(0, 20, 58);
      default: long_pass = board.add_quiet_pass(long_kind, 0, 20, 60);
    endcase
    if (long_kind == PASS_SKETCH) begin
      void'(board.add_check_build(idle, 0, 0));
      void'(board.add_check_probe(idle));
    end
    if (middle_none) begin
      void'(board.add_quiet_pass(PASS_NONE, idle, 0, 2));
    end
    if (middle_probe) begin
      void'(board.add_quiet_pass(PASS_PROBE, idle, 0, 2));
    end
    sketch_pass = board.add_check_sketch(new_value, idle, 0);
    void'(board.add_check_build(0, 0, 0));
    void'(board.add_check_probe(0));

    // the change, read back while the long pass still has hundreds of cycles to run
    wait_accepted(long_pass);
    wait_cycles(40);
    if (by_reset) begin
      ring_reset(RING_RESET_CYCLES);
    end else begin
      ring_write(0, REG_HOT_MIN, value);
    end
    ring_expect(0, REG_HOT_MIN, new_value);
    hot_min_now = new_value;
    changed_cycle = int'(board.cycle);
    if (board.drive_index >= board.pass_beat_start[long_pass] + board.pass_beat_count[long_pass]) begin
      board.fail($sformatf("%s: the long pass ended before HOT_MIN was read back", what));
    end
    wait_passes_done(40000);
    margin = board.pass_last_accept[long_pass] - changed_cycle;
    if (margin < 100) begin
      board.fail($sformatf("%s: the long pass ended %0d cycles after HOT_MIN was read back, fewer than 100",
                           what, margin));
    end
    for (int pass = long_pass + 1; pass <= sketch_pass; pass++) begin
      $display("%s: first beat of pass %0d taken %0d cycles after the last beat of pass %0d", what,
               board.pass_local[pass], board.pass_first_accept[pass] - board.pass_last_accept[pass - 1],
               board.pass_local[pass - 1]);
    end
    if (long_kind != PASS_SKETCH
        && board.pass_first_accept[long_pass + 1] != board.pass_last_accept[long_pass] + idle + 1) begin
      board.fail($sformatf("%s: the pass after the long pass was not taken %0d cycles after it", what, idle + 1));
    end
    check_top_counters();
    $display("%s: HOT_MIN %0d read back %0d cycles before the long pass ended, sketch pass %0d expects %0d hot keys",
             what, new_value, margin, board.pass_local[sketch_pass], board.pass_hot_keys[sketch_pass]);
  endtask

  // A probe pass whose results out_tready holds back, then a check sketch pass whose first beat is
  // taken while the probe pass waits, either right behind it or behind an earlier check sketch pass
  // whose freeze waits for lane 0. HOT_MIN goes from 31 to value, by a write or by a ring reset (value
  // 2), after that first beat and before the pass's last beat. The pass must freeze with 31, the
  // value in force when its first beat was taken, and the next one with the new value (Interface of
  // mariestad-hj, sections Passes, Sketch and hot set and Register ring).
  task automatic hot_min_backlog_case(input string what, input bit by_reset, input int value,
                                      input bit behind_sketch, input int probes);
    int          probe_pass;
    int          earlier_pass;
    int          sketch_pass;
    int          held_beats;
    int          start;
    int          sent_cycle;
    int          done_cycle;
    logic [55:0] reply;

    // HOT_MIN 31 read back, lane 0 loaded and idle, then out_tready low
    wait_passes_done(40000);
    ring_write(0, REG_HOT_MIN, 32'd31);
    hot_min_now = 31;
    void'(board.add_backlog_build(32));
    wait_passes_done(20000);
    board.ready_mode = READY_LOW;

    // passes back to back
    probe_pass = board.add_backlog_probe(probes);
    earlier_pass = behind_sketch ? board.add_check_sketch(31, 0, 0) : probe_pass;
    sketch_pass = board.add_check_sketch(31, 0, 0);
    void'(board.add_check_build(0, 0, 0));
    void'(board.add_check_probe(0));
    start = int'(board.cycle);
    while (board.pass_first_accept[sketch_pass] < 0) begin
      @(posedge clk);
      if (int'(board.cycle) - start > 5000) begin
        board.fail($sformatf("%s: the sketch pass's first beat was not taken within 5000 cycles", what));
        board.finish_run();
      end
    end

    // the change, after the sketch pass's first beat
    if (by_reset) begin
      wait_ring_cycles(3);
      ring_reset(RING_RESET_CYCLES);
      sent_cycle = ring_reset_low_cycle;
      done_cycle = ring_reset_high_cycle;
      check_busy();
    end else begin
      check_busy();
      start = ring_frames_started;
      ring_push(board.make_frame(0, 1'b1, REG_HOT_MIN, value));
      wait (ring_frames_started > start);
      sent_cycle = int'(board.cycle);
      ring_pop(reply);
      board.check_reply(board.make_frame(0, 1'b1, REG_HOT_MIN, value), reply, 15, 1'b1, value, STATUS_DONE,
                        $sformatf("%s: HOT_MIN write", what));
      done_cycle = int'(board.cycle);
    end
    hot_min_now = value;
    wait_ring_cycles(20);
    held_beats = board.drive_index - board.pass_beat_start[sketch_pass];
    board.ready_mode = READY_HIGH;
    wait_passes_done(40000);

    // The case is void unless the change came after the sketch pass's first beat, and the engine
    // still held the pass at its first beats, behind the earlier pass, when out_tready rose.
    $display("%s: sketch pass %0d first beat at cycle %0d, change from cycle %0d to %0d, %0d beats taken when out_tready rose, last beat at cycle %0d",
             what, board.pass_local[sketch_pass], board.pass_first_accept[sketch_pass], sent_cycle, done_cycle,
             held_beats, board.pass_last_accept[sketch_pass]);
    if (board.pass_first_accept[sketch_pass] >= sent_cycle) begin
      board.fail($sformatf("%s: the sketch pass's first beat was taken at cycle %0d, not before the change at cycle %0d",
                           what, board.pass_first_accept[sketch_pass], sent_cycle));
    end
    if (board.pass_last_accept[sketch_pass] <= done_cycle) begin
      board.fail($sformatf("%s: the sketch pass's last beat was taken at cycle %0d, before the change ended at cycle %0d",
                           what, board.pass_last_accept[sketch_pass], done_cycle));
    end
    if (held_beats > 2) begin
      board.fail($sformatf("%s: %0d beats of the sketch pass were taken before out_tready rose, so pass %0d did not hold it back",
                           what, held_beats, board.pass_local[earlier_pass]));
    end
    check_top_counters();
    $display("%s: sketch pass %0d expects %0d hot keys under HOT_MIN 31", what, board.pass_local[sketch_pass],
             board.pass_hot_keys[sketch_pass]);

    // the next sketch pass under the new value
    ring_expect(0, REG_HOT_MIN, value);
    void'(board.add_check_sketch(value, 0, 0));
    void'(board.add_check_build(0, 0, 0));
    void'(board.add_check_probe(0));
    wait_passes_done(20000);
    check_top_counters();
  endtask

  task automatic run_hot_min_passes();
    board.check_tables_cleared(0);
    hot_min_case("write in a build pass", PASS_BUILD, 1'b0, 31, 1'b0, 1'b0, 0);
    hot_min_case("write in a build pass, 4 idle cycles", PASS_BUILD, 1'b0, 3, 1'b0, 1'b0, 4);
    hot_min_case("write in a pass of type 3, probe pass next", PASS_NONE, 1'b0, 11, 1'b0, 1'b1, 0);
    hot_min_case("write in a sketch pass", PASS_SKETCH, 1'b0, 4, 1'b0, 1'b0, 0);
    hot_min_case("write in a probe pass, type 3 and probe passes next", PASS_PROBE, 1'b0, 31, 1'b1, 1'b1, 1);
    hot_min_case("ring reset in a build pass", PASS_BUILD, 1'b1, 0, 1'b0, 1'b0, 0);

    // HOT_MIN away from its reset value before each further ring reset, written between passes
    ring_write(0, REG_HOT_MIN, 32'd31);
    hot_min_now = 31;
    hot_min_case("ring reset in a build pass, probe pass next, 3 idle cycles", PASS_BUILD, 1'b1, 0, 1'b0, 1'b1, 3);
    ring_write(0, REG_HOT_MIN, 32'd31);
    hot_min_now = 31;
    hot_min_case("ring reset in a sketch pass", PASS_SKETCH, 1'b1, 0, 1'b0, 1'b0, 0);

    // HOT_MIN changed while a sketch pass's first beat waits behind a held probe pass. With 24 probes
    // lane 0 can't take them all, so the sketch pass's first beat waits in the ingress. With 22 the
    // earlier sketch pass starts, but lane 0 has no room left for its freeze, and the later pass's
    // first two beats wait behind it. Both counts follow the lane's queue depths, and the case fails
    // if a change of depth leaves the sketch pass unheld.
    hot_min_backlog_case("write behind a held probe pass", 1'b0, 2, 1'b0, 24);
    hot_min_backlog_case("ring reset behind a held probe pass", 1'b1, 2, 1'b0, 24);
    hot_min_backlog_case("write behind a sketch pass's freeze", 1'b0, 5, 1'b1, 22);
  endtask

  // HOT_MIN 50 written, then a core reset while it crosses, then the case that needs it
  task automatic run_config_reset();
    int          start;
    logic [55:0] reply;
    int          first;
    for (int round = 0; round < 2; round++) begin
      ring_write(0, REG_HOT_MIN, 32'd2);
      wait_ring_cycles(20);
      start = ring_frames_started;
      ring_push(board.make_frame(0, 1'b1, REG_HOT_MIN, 32'd50));
      wait (ring_frames_started > start);
      if (round == 0) begin
        wait_ring_cycles(8);
      end else begin
        while (ring_reply_queue.size() == 0) begin
          @(posedge ring_clk);
        end
      end
      start_core_reset(CORE_RESET_CYCLES);
      first = board.load_case("config_min");
      if (first < 0) begin
        board.finish_run();
      end
      ring_pop(reply);
      board.check_reply(board.make_frame(0, 1'b1, REG_HOT_MIN, 32'd50), reply, 15, 1'b1, 32'd50, STATUS_DONE,
                  "HOT_MIN write before a core reset");
      wait_passes_done(200000);
      ring_expect(0, REG_HOT_MIN, 32'd50);
      check_top_counters();
    end
  endtask

  task automatic run_spills();
    board.ready_mode = READY_PERIODIC;
    run_case("spills", 1'b0);
    check_lane_counters(1'b0);
  endtask

  // sequence of a run
  initial begin
    wait (options_read);
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, clock_period);
    for (int lane = 0; lane < LANES; lane++) begin
      board.lane_next[lane] = 0;
      board.matches_seen[lane] = 0;
      board.spills_seen[lane] = 0;
      board.expected_inserts[lane] = 0;
      board.expected_spills[lane] = 0;
      board.expected_matches[lane] = 0;
    end
    wait (core_in_reset == 1'b0 && ring_in_reset == 1'b0);
    case (test_name)
      "workload": begin
        board.watchdog_cycles = 100000;
        run_workload();
      end
      "latency": begin
        board.watchdog_cycles = 100000;
        run_latency();
      end
      "sketch": begin
        board.watchdog_cycles = 100000;
        run_sketch();
      end
      "spills": begin
        board.watchdog_cycles = 100000;
        run_spills();
      end
      "skew": begin
        board.watchdog_cycles = 100000;
        run_skew();
      end
      "random": begin
        board.watchdog_cycles = 200000;
        run_random();
      end
      "ring": begin
        board.watchdog_cycles = 100000;
        run_ring();
      end
      "core_reset": begin
        board.watchdog_cycles = 100000;
        run_core_reset();
      end
      "ring_reset": begin
        board.watchdog_cycles = 100000;
        run_ring_reset();
      end
      "both_resets": begin
        board.watchdog_cycles = 200000;
        run_both_resets();
      end
      "handshake_reset": begin
        board.watchdog_cycles = 200000;
        run_handshake_reset();
      end
      "config_reset": begin
        board.watchdog_cycles = 100000;
        run_hot_min_passes();
        run_config_reset();
      end
      default: begin
        board.fail($sformatf("no test named %s", test_name));
      end
    endcase
    if (board.out_pass < board.pass_type.size()) begin
      wait_passes_done(200000);
    end
    if (ring_send_queue.size() != 0 || ring_outstanding != 0 || tx_position >= 0) begin
      wait_ring_cycles(40);
    end
    if (ring_reply_queue.size() != 0 || ring_outstanding != 0) begin
      board.fail($sformatf("%0d ring replies left unread, %0d frames still out", ring_reply_queue.size(),
                           ring_outstanding));
    end
    wait_cycles(20);
    board.finish_run();
  end

endmodule
