// Cold table: four slot SRAMs with their valid bits, insert and lookup
//
// The head of the cold queue issues when the match register has room for it. A probe reads all
// four slots at issue, and in the next cycle each valid slot whose key matches becomes a pending
// result in the match register. An insert instead picks the lowest free slot of its bucket in the
// cycle after issue, writes that SRAM at the end of it, and sets the valid bit one cycle later.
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
  logic                          clear_pending;

  logic                          head_insert;
  logic                          head_probe;
  logic                          head_spill;
  logic                          room;
  logic                          issue;
  logic                          read_issue;

  logic                          read_valid;
  logic                          decide_valid;
  logic                          stage_valid;
  logic [2:0]                    stage_op;
  logic [7:0]                    stage_bucket;
  logic [31:0]                   stage_key;
  logic [31:0]                   stage_row;
  logic [SLOTS-1:0]              stage_slots;

  logic                          write_match;
  logic [SLOTS-1:0]              decide_slots;
  logic [SLOTS-1:0]              free_slot;
  logic                          bucket_full;

  logic                          write_valid;
  logic [7:0]                    write_bucket;
  logic [SLOTS-1:0]              write_slot;

  logic [SLOTS-1:0]              sram_enable;
  logic [7:0]                    sram_address;
  logic [SLOTS-1:0][63:0]        sram_read;

  logic                          stage_probe;
  logic [SLOTS-1:0]              read_hits;
  logic [SLOTS-1:0][31:0]        read_rows;
  logic [1:0]                    stage_kind;
  logic [SLOTS-1:0]              stage_pending;

  logic [1:0]                    match_kind [MATCH_DEPTH];
  logic [SLOTS-1:0]              match_pending [MATCH_DEPTH];
  logic [SLOTS-1:0][31:0]        match_rows [MATCH_DEPTH];
  logic [31:0]                   match_key [MATCH_DEPTH];
  logic [31:0]                   match_row [MATCH_DEPTH];
  logic [1:0]                    match_count;
  logic [1:0]                    reserved;
  logic                          front_shift;
  logic                          front_load;
  logic                          back_load;

  logic [1:0]                    front_kind;
  logic [SLOTS-1:0]              front_pending;
  logic [SLOTS-1:0]              front_lowest;
  logic [1:0]                    front_slot;
  logic                          front_probe;
  logic                          match_pop;

  logic [31:0]                   count_carry;

  // operation decode
  assign head_insert = head_valid & (head_op == OP_COLD_INSERT);
  assign head_probe = head_valid & (head_op == OP_COLD_PROBE);
  assign head_spill = head_valid & (head_op == OP_SPILL);

  // Every issued operation holds a match register entry from issue until its last result is
  // granted. Counting the entry that leaves in this cycle keeps one operation per cycle going.
  assign reserved = {1'b0, stage_valid} + match_count;
  assign room = (reserved != 2'd2) | match_pop;

  // A probe waits while an insert writes its slot, because both need the SRAMs in that cycle.
  assign read_issue = head_probe & ~decide_valid & room;
  assign issue = ((head_insert | head_spill) & room) | read_issue;
  assign head_pop = issue;

  // issue stage
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      read_valid <= read_issue | (head_spill & room);
      decide_valid <= head_insert & room;
    end
  end

  // The stage registers load in every cycle, because they are used only in the cycle after
  // an issue. That keeps the issue decision off their enables.
  always_ff @(posedge clk) begin
    stage_op <= head_op;
    stage_bucket <= head_bucket;
    stage_key <= head_key;
    stage_row <= head_row;
  end

  assign stage_valid = read_valid | decide_valid;

  // valid bits of the staged bucket
  assign stage_slots = bucket_valid[stage_bucket];

  // lowest free slot, with the slot still being written
  assign write_match = write_valid & (write_bucket == stage_bucket);
  assign decide_slots = stage_slots | (write_match ? write_slot : '0);
  assign free_slot = ~decide_slots & (decide_slots + 1'b1);
  assign bucket_full = &decide_slots;

  // write stage
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= decide_valid & ~bucket_full;
    end
  end

  always_ff @(posedge clk) begin
    write_bucket <= stage_bucket;
    write_slot <= free_slot;
  end

  // A clear is applied one cycle late to keep it off the valid bits' timing. The table then
  // reports busy, and an operation issued after it reads the valid bits only after that cycle.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= clear;
    end
  end

  // valid bits
  for (genvar bucket = 0; bucket < BUCKETS; bucket++) begin : g_bucket
    always_ff @(posedge clk) begin
      if (core_rst | clear_pending) begin
        bucket_valid[bucket] <= '0;
      end else if (write_valid & (write_bucket == bucket)) begin
        bucket_valid[bucket] <= bucket_valid[bucket] | write_slot;
      end
    end
  end

  // slot SRAMs
  assign sram_address = decide_valid ? stage_bucket : head_bucket;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign sram_enable[slot] = read_issue | (decide_valid & free_slot[slot]);

    hj_sram u_sram (
      .clk        (clk),
      .enable     (sram_enable[slot]),
      .write      (decide_valid),
      .address    (sram_address),
      .write_data ({stage_row, stage_key}),
      .read_data  (sram_read[slot])
    );
  end

  // key compare
  assign stage_probe = (stage_op == OP_COLD_PROBE);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_compare
    assign read_hits[slot] = stage_slots[slot] & (sram_read[slot][31:0] == stage_key);
    assign read_rows[slot] = sram_read[slot][63:32];
  end

  // what the staged operation leaves
  always_comb begin
    if (decide_valid) begin
      stage_kind = bucket_full ? KIND_COLD_SPILL : KIND_NONE;
      stage_pending = {3'b000, bucket_full};
    end else if (stage_probe) begin
      stage_kind = KIND_PROBE;
      stage_pending = read_hits;
    end else begin
      stage_kind = KIND_HOT_SPILL;
      stage_pending = 4'b0001;
    end
  end

  // The oldest entry always stands in entry 0, and entry 1 moves up when entry 0 leaves. The
  // results then come straight from registers, without a read pointer's multiplexer.
  assign front_shift = match_pop & (match_count == 2'd2);
  assign front_load = stage_valid & ((match_count == 2'd0) | ((match_count == 2'd1) & match_pop));
  assign back_load = stage_valid & ~front_load;

  // oldest entry
  always_ff @(posedge clk) begin
    if (front_shift) begin
      match_kind[0] <= match_kind[1];
      match_key[0] <= match_key[1];
      match_row[0] <= match_row[1];
      match_rows[0] <= match_rows[1];
    end else if (front_load) begin
      match_kind[0] <= stage_kind;
      match_key[0] <= stage_key;
      match_row[0] <= stage_row;
      match_rows[0] <= read_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (front_shift) begin
      match_pending[0] <= match_pending[1];
    end else if (front_load) begin
      match_pending[0] <= stage_pending;
    end else if (result_grant) begin
      match_pending[0] <= front_pending & ~front_lowest;
    end
  end

  // next entry
  always_ff @(posedge clk) begin
    if (back_load) begin
      match_kind[1] <= stage_kind;
      match_key[1] <= stage_key;
      match_row[1] <= stage_row;
      match_rows[1] <= read_rows;
      match_pending[1] <= stage_pending;
    end
  end

  // entry count
  always_ff @(posedge clk) begin
    if (core_rst) begin
      match_count <= 2'd0;
    end else begin
      match_count <= match_count + {1'b0, stage_valid} - {1'b0, match_pop};
    end
  end

  // oldest entry and its lowest pending slot
  assign front_kind = match_kind[0];
  assign front_pending = match_pending[0];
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
  assign idle = ~stage_valid & ~write_valid & ~clear_pending & (match_count == 2'd0);

  // result
  assign result_request = (match_count != 2'd0) & (front_pending != '0);
  assign result_key = match_key[0];
  assign result_build_row = front_probe ? match_rows[0][front_slot] : match_row[0];
  assign result_probe_row = front_probe ? match_row[0] : 32'd0;

  always_comb begin
    case (front_kind)
      KIND_PROBE: result_kind = RES_COLD_MATCH;
      KIND_COLD_SPILL: result_kind = RES_COLD_SPILL;
      default: result_kind = RES_HOT_SPILL;
    endcase
  end

  // stored tuples
  // Each bit takes its carry from a reduction of the bits below it, so the increment is a
  // shallow tree and not a ripple chain.
  assign count_carry[0] = 1'b1;

  for (genvar bit_index = 1; bit_index < 32; bit_index++) begin : g_count
    assign count_carry[bit_index] = &count_inserts[bit_index-1:0];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_inserts <= '0;
    end else if (write_valid) begin
      count_inserts <= count_inserts ^ count_carry;
    end
  end

endmodule
