// Shared sizes and codes of the hash-join engine
package hj_pkg;

  // sizing
  localparam int HOT_KEYS = 8;
  localparam int SKETCH_ENTRIES = 4 * HOT_KEYS;
  localparam int HOT_INDEX_BITS = $clog2(HOT_KEYS);
  localparam int SKETCH_INDEX_BITS = $clog2(SKETCH_ENTRIES);
  localparam int COUNT_BITS = 20;
  localparam int LANES = 8;
  localparam int LANE_BITS = 3;
  localparam int BUCKETS = 256;
  localparam int SLOTS = 4;
  localparam int HOT_ENTRIES = 256;

  // queue depths, each at least its credit round trip
  localparam int LANE_COLD_DEPTH = 8;
  localparam int LANE_HOT_DEPTH = 8;
  localparam int RESULT_CREDITS = 8;

  // scan
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_PORTS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // configuration defaults
  localparam logic [COUNT_BITS-1:0] HOT_MIN_RESET = 20'd2;

  // tup_op codes
  typedef enum logic [2:0] {
    OP_COLD_INSERT = 3'd0,
    OP_HOT_INSERT  = 3'd1,
    OP_COLD_PROBE  = 3'd2,
    OP_HOT_PROBE   = 3'd3,
    OP_RUN_SETUP   = 3'd4,
    OP_CLEAR       = 3'd5,
    OP_FLUSH       = 3'd6,
    OP_SPILL       = 3'd7
  } op_t;

  // res_kind codes
  typedef enum logic [2:0] {
    RES_COLD_MATCH = 3'd0,
    RES_HOT_MATCH  = 3'd1,
    RES_COLD_SPILL = 3'd2,
    RES_HOT_SPILL  = 3'd3,
    RES_END        = 3'd4
  } res_kind_t;

  // in_tuser pass codes
  typedef enum logic [1:0] {
    PASS_SKETCH = 2'd0,
    PASS_BUILD  = 2'd1,
    PASS_PROBE  = 2'd2,
    PASS_NONE   = 2'd3
  } pass_t;

  // H3 hash rows: bit i of the key selects row i; result bits 2:0 are the lane, 10:3 the bucket
  function automatic logic [10:0] h3_row(input int index);
    case (index)
      0: return 11'h63a;
      1: return 11'h4ab;
      2: return 11'h3ac;
      3: return 11'h626;
      4: return 11'h3af;
      5: return 11'h123;
      6: return 11'h01a;
      7: return 11'h271;
      8: return 11'h76c;
      9: return 11'h191;
      10: return 11'h25d;
      11: return 11'h731;
      12: return 11'h618;
      13: return 11'h23e;
      14: return 11'h6bc;
      15: return 11'h2d2;
      16: return 11'h7ef;
      17: return 11'h751;
      18: return 11'h422;
      19: return 11'h49d;
      20: return 11'h172;
      21: return 11'h14f;
      22: return 11'h4db;
      23: return 11'h3d9;
      24: return 11'h66f;
      25: return 11'h239;
      26: return 11'h66e;
      27: return 11'h6ae;
      28: return 11'h32b;
      29: return 11'h2c8;
      30: return 11'h022;
      31: return 11'h72f;
      default: return 11'h000;
    endcase
  endfunction

  function automatic logic [10:0] h3_hash(input logic [31:0] key);
    logic [10:0] hash;
    hash = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (key[bit_index]) begin
        hash = hash ^ h3_row(bit_index);
      end
    end
    return hash;
  endfunction

  // ring
  localparam logic [31:0] TOP_ID = 32'h4d484a01;
  localparam logic [31:0] LANE_ID = 32'h4d484c01;

endpackage
