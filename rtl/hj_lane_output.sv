// Lane output: result queue, cold and hot arbitration, output register and result credits
//
// The cold and hot tables offer one result each per cycle, and the two take turns when both
// offer. The end-of-pass marker of a flush is written only when both tables are idle, so it
// never meets another result. The output register sends the oldest queued result in each
// cycle in which the lane holds a result credit.
module hj_lane_output
  import hj_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,

  // cold results
  input  logic        cold_request,
  input  logic [2:0]  cold_kind,
  input  logic [31:0] cold_key,
  input  logic [31:0] cold_build_row,
  input  logic [31:0] cold_probe_row,
  output logic        cold_grant,

  // hot results
  input  logic        hot_request,
  input  logic [31:0] hot_key,
  input  logic [31:0] hot_build_row,
  input  logic [31:0] hot_probe_row,
  output logic        hot_grant,

  // end of pass
  input  logic        end_write,
  output logic        result_space,

  // port
  output logic        res_valid,
  output logic [2:0]  res_kind,
  output logic [31:0] res_key,
  output logic [31:0] res_build_row,
  output logic [31:0] res_probe_row,
  input  logic        res_credit,

  // counters
  output logic [31:0] count_spills,
  output logic [31:0] count_matches
);

  localparam int QUEUE_DEPTH = 4;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int CREDIT_BITS = $clog2(RESULT_CREDITS + 1);

  logic                    hot_turn;
  logic                    write;
  logic                    cold_first;
  logic [2:0]              write_kind;
  logic [31:0]             write_key;
  logic [31:0]             write_build_row;
  logic [31:0]             write_probe_row;

  logic [2:0]              queue_kind [QUEUE_DEPTH];
  logic [31:0]             queue_key [QUEUE_DEPTH];
  logic [31:0]             queue_build_row [QUEUE_DEPTH];
  logic [31:0]             queue_probe_row [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;

  logic                    credit_return;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    send;

  // arbitration
  assign result_space = (count != (POINTER_BITS+1)'(QUEUE_DEPTH));
  assign cold_grant = result_space & cold_request & ~(hot_request & hot_turn);
  assign hot_grant = result_space & hot_request & ~(cold_request & ~hot_turn);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hot_turn <= 1'b0;
    end else if (cold_grant) begin
      hot_turn <= 1'b1;
    end else if (hot_grant) begin
      hot_turn <= 1'b0;
    end
  end

  // queue write
  assign write = cold_grant | hot_grant | end_write;
  assign cold_first = cold_request & ~(hot_request & hot_turn);

  // The fields follow the requests and not the grants, and are written into the free entry in
  // every cycle with space. Only the kind and the pointers wait for the write itself. An end
  // marker is written only while neither table requests, so its fields come out zero.
  always_comb begin
    if (cold_first) begin
      write_key = cold_key;
      write_build_row = cold_build_row;
      write_probe_row = cold_probe_row;
    end else if (hot_request) begin
      write_key = hot_key;
      write_build_row = hot_build_row;
      write_probe_row = hot_probe_row;
    end else begin
      write_key = '0;
      write_build_row = '0;
      write_probe_row = '0;
    end
  end

  always_comb begin
    if (end_write) begin
      write_kind = RES_END;
    end else if (cold_grant) begin
      write_kind = cold_kind;
    end else begin
      write_kind = RES_HOT_MATCH;
    end
  end

  // result queue
  always_ff @(posedge clk) begin
    if (write) begin
      queue_kind[write_pointer] <= write_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (result_space) begin
      queue_key[write_pointer] <= write_key;
      queue_build_row[write_pointer] <= write_build_row;
      queue_probe_row[write_pointer] <= write_probe_row;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, write} - {{POINTER_BITS{1'b0}}, send};
    end
  end

  // result credits
  always_ff @(posedge clk) begin
    credit_return <= res_credit;
  end

  assign send = (count != '0) & (credits != '0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      credits <= CREDIT_BITS'(RESULT_CREDITS);
    end else begin
      credits <= credits + {{(CREDIT_BITS-1){1'b0}}, credit_return} - {{(CREDIT_BITS-1){1'b0}}, send};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_kind <= queue_kind[read_pointer];
      res_key <= queue_key[read_pointer];
      res_build_row <= queue_build_row[read_pointer];
      res_probe_row <= queue_probe_row[read_pointer];
    end
  end

  // sent spills and matches
  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_spills <= '0;
    end else if (res_valid & ((res_kind == RES_COLD_SPILL) | (res_kind == RES_HOT_SPILL))) begin
      count_spills <= count_spills + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_matches <= '0;
    end else if (res_valid & ((res_kind == RES_COLD_MATCH) | (res_kind == RES_HOT_MATCH))) begin
      count_matches <= count_matches + 1'b1;
    end
  end

endmodule
