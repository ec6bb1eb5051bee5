// Cold table: four slot SRAMs with their valid bits, insert and lookup
//
// The head of the cold queue is issued to the SRAMs when the match register has room for it.
// An insert takes the lowest free slot of its bucket, and the valid bits change on the same
// edge, so the next insert to that bucket already sees the slot taken. A probe reads all four
// slots, and one cycle later each valid slot whose key matches becomes a pending result in the
// match register, which hands out one result per grant.
module hj_cold_table
  import hj_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,

  // cold queue head
  input  logic        head_valid,
  input  logic [2:0]  head_op,
  input  logic [7:0]  head_bucket,
  input  logic [31:0] head_key,
  input  logic [31:0] head_row,
  output logic        head_pop,

  // control
  input  logic        clear,
  output logic        idle,

  // results
  output logic        result_request,
  output logic [2:0]  result_kind,
  output logic [31:0] result_key,
  output logic [31:0] result_build_row,
  output logic [31:0] result_probe_row,
  input  logic        result_grant,

  // counter
  output logic [31:0] count_inserts
);

  localparam int MATCH_DEPTH = 2;

  // what an operation leaves in the match register
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_PROBE = 2'd1;
  localparam logic [1:0] KIND_COLD_SPILL = 2'd2;
  localparam logic [1:0] KIND_HOT_SPILL = 2'd3;

  logic [BUCKETS-1:0][SLOTS-1:0] bucket_valid;
  logic [SLOTS-1:0]              head_slots;
  logic [SLOTS-1:0]              free_slot;
  logic                          bucket_full;

  logic                          head_insert;
  logic                          head_probe;
  logic                          head_spill;
  logic                          room;
  logic                          issue;
  logic                          store;

  logic [SLOTS-1:0]              sram_enable;
  logic [SLOTS-1:0][63:0]        sram_read;

  logic                          read_valid;
  logic [1:0]                    read_kind;
  logic [SLOTS-1:0]              read_slots;
  logic [31:0]                   read_key;
  logic [31:0]                   read_row;
  logic [SLOTS-1:0]              read_hits;
  logic [SLOTS-1:0]              read_pending;
  logic [SLOTS-1:0][31:0]        read_rows;

  logic [1:0]                    match_kind [MATCH_DEPTH];
  logic [SLOTS-1:0]              match_pending [MATCH_DEPTH];
  logic [SLOTS-1:0][31:0]        match_rows [MATCH_DEPTH];
  logic [31:0]                   match_key [MATCH_DEPTH];
  logic [31:0]                   match_row [MATCH_DEPTH];
  logic                          match_read_pointer;
  logic                          match_write_pointer;
  logic [1:0]                    match_count;
  logic [1:0]                    reserved;

  logic [1:0]                    front_kind;
  logic [SLOTS-1:0]              front_pending;
  logic [SLOTS-1:0]              front_lowest;
  logic [1:0]                    front_slot;
  logic                          front_probe;
  logic                          match_pop;

  // operation decode
  assign head_insert = head_valid & (head_op == OP_COLD_INSERT);
  assign head_probe = head_valid & (head_op == OP_COLD_PROBE);
  assign head_spill = head_valid & (head_op == OP_SPILL);

  // Every issued operation holds a match register entry from issue until its last result is
  // granted. Counting the entry that leaves in this cycle keeps one operation per cycle going.
  assign reserved = {1'b0, read_valid} + match_count;
  assign room = (reserved != 2'd2) | match_pop;
  assign issue = (head_insert | head_probe | head_spill) & room;
  assign head_pop = issue;

  // lowest free slot
  assign head_slots = bucket_valid[head_bucket];
  assign free_slot = ~head_slots & (head_slots + 1'b1);
  assign bucket_full = &head_slots;
  assign store = issue & head_insert & ~bucket_full;

  // valid bits
  for (genvar bucket = 0; bucket < BUCKETS; bucket++) begin : g_bucket
    always_ff @(posedge clk) begin
      if (core_rst | clear) begin
        bucket_valid[bucket] <= '0;
      end else if (store & (head_bucket == bucket)) begin
        bucket_valid[bucket] <= bucket_valid[bucket] | free_slot;
      end
    end
  end

  // slot SRAMs
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign sram_enable[slot] = (issue & head_probe) | (store & free_slot[slot]);

    hj_sram u_sram (
      .clk        (clk),
      .enable     (sram_enable[slot]),
      .write      (head_insert),
      .address    (head_bucket),
      .write_data ({head_row, head_key}),
      .read_data  (sram_read[slot])
    );
  end

  // read stage
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_slots <= head_slots;
      read_key <= head_key;
      read_row <= head_row;
      if (head_probe) begin
        read_kind <= KIND_PROBE;
      end else if (head_spill) begin
        read_kind <= KIND_HOT_SPILL;
      end else if (bucket_full) begin
        read_kind <= KIND_COLD_SPILL;
      end else begin
        read_kind <= KIND_NONE;
      end
    end
  end

  // key compare
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_compare
    assign read_hits[slot] = read_slots[slot] & (sram_read[slot][31:0] == read_key);
    assign read_rows[slot] = sram_read[slot][63:32];
  end

  always_comb begin
    case (read_kind)
      KIND_PROBE: read_pending = read_hits;
      KIND_NONE: read_pending = '0;
      default: read_pending = 4'b0001;
    endcase
  end

  // match register entries
  for (genvar entry = 0; entry < MATCH_DEPTH; entry++) begin : g_match
    always_ff @(posedge clk) begin
      if (read_valid & (match_write_pointer == entry)) begin
        match_kind[entry] <= read_kind;
        match_key[entry] <= read_key;
        match_row[entry] <= read_row;
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid & (match_write_pointer == entry) & (read_kind == KIND_PROBE)) begin
        match_rows[entry] <= read_rows;
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid & (match_write_pointer == entry)) begin
        match_pending[entry] <= read_pending;
      end else if (result_grant & (match_read_pointer == entry)) begin
        match_pending[entry] <= front_pending & ~front_lowest;
      end
    end
  end

  // match register order
  always_ff @(posedge clk) begin
    if (core_rst) begin
      match_read_pointer <= 1'b0;
      match_write_pointer <= 1'b0;
      match_count <= 2'd0;
    end else begin
      if (read_valid) begin
        match_write_pointer <= ~match_write_pointer;
      end
      if (match_pop) begin
        match_read_pointer <= ~match_read_pointer;
      end
      match_count <= match_count + {1'b0, read_valid} - {1'b0, match_pop};
    end
  end

  // oldest entry and its lowest pending slot
  assign front_kind = match_kind[match_read_pointer];
  assign front_pending = match_pending[match_read_pointer];
  assign front_lowest = front_pending & (~front_pending + 1'b1);
  assign front_probe = (front_kind == KIND_PROBE);

  always_comb begin
    case (front_lowest)
      4'b0010: front_slot = 2'd1;
      4'b0100: front_slot = 2'd2;
      4'b1000: front_slot = 2'd3;
      default: front_slot = 2'd0;
    endcase
  end

  assign match_pop = (match_count != 2'd0) & ((front_pending == '0) | (result_grant & (front_pending == front_lowest)));
  assign idle = ~read_valid & (match_count == 2'd0);

  // result
  assign result_request = (match_count != 2'd0) & (front_pending != '0);
  assign result_key = match_key[match_read_pointer];
  assign result_build_row = front_probe ? match_rows[match_read_pointer][front_slot] : match_row[match_read_pointer];
  assign result_probe_row = front_probe ? match_row[match_read_pointer] : 32'd0;

  always_comb begin
    case (front_kind)
      KIND_PROBE: result_kind = RES_COLD_MATCH;
      KIND_COLD_SPILL: result_kind = RES_COLD_SPILL;
      default: result_kind = RES_HOT_SPILL;
    endcase
  end

  // stored tuples
  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_inserts <= '0;
    end else if (store) begin
      count_inserts <= count_inserts + 1'b1;
    end
  end

endmodule
