// Result queue of one lane in the east column. The lane's result is captured by a transport
// register that never stalls and written into one of RESULT_CREDITS entries; the lane holds a
// credit for each entry, and a credit pulse goes back for every entry that is popped. Flags for
// the head entry (a result, or the lane's end-of-pass marker) are kept in registers so that the
// select starts from flops.
module hj_result_queue
  import hj_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // from the lane
  input  logic        res_valid,
  input  logic [2:0]  res_kind,
  input  logic [31:0] res_key,
  input  logic [31:0] res_build_row,
  input  logic [31:0] res_probe_row,
  output logic        res_credit,

  // to the select
  input  logic        pop,
  output logic        head_result,
  output logic        head_marker,
  output logic        head_spill,
  output logic        head_hot,
  output logic [31:0] head_key,
  output logic [31:0] head_build_row,
  output logic [31:0] head_probe_row
);

  localparam int DEPTH = RESULT_CREDITS;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = 99;
  localparam int END_BIT = 98;

  // transport register
  logic                  transport_valid;
  logic [ENTRY_BITS-1:0] transport_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    transport_entry <= {res_kind, res_probe_row, res_build_row, res_key};
  end

  // entries
  logic [DEPTH-1:0]      write_pointer;
  logic [DEPTH-1:0]      read_pointer;
  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [DEPTH-1:0]      entry_end;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    hj_gated_register #(
      .WIDTH (ENTRY_BITS)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (transport_valid & write_pointer[entry]),
      .d       (transport_entry),
      .q       (entries[entry])
    );

    assign entry_end[entry] = entries[entry][END_BIT];
  end

  // head read
  logic [ENTRY_BITS-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_entry = head_entry | ({ENTRY_BITS{read_pointer[entry]}} & entries[entry]);
    end
  end

  assign head_key = head_entry[31:0];
  assign head_build_row = head_entry[63:32];
  assign head_probe_row = head_entry[95:64];
  assign head_hot = head_entry[96];
  assign head_spill = head_entry[97];

  // next head flags
  logic [COUNT_WIDTH-1:0] count;
  logic [DEPTH-1:0]       next_read_pointer;
  logic                   holds_any;
  logic                   holds_more;
  logic                   end_behind_head;
  logic                   next_holds_any;
  logic                   next_head_end;

  assign next_read_pointer = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
  assign holds_any = head_result | head_marker;
  assign holds_more = count > COUNT_WIDTH'(1);
  assign end_behind_head = |(entry_end & next_read_pointer);

  always_comb begin
    if (pop) begin
      next_holds_any = holds_more | transport_valid;
      next_head_end = holds_more ? end_behind_head : transport_entry[END_BIT];
    end else begin
      next_holds_any = holds_any | transport_valid;
      next_head_end = holds_any ? head_marker : transport_entry[END_BIT];
    end
  end

  // pointers, count and credit
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      head_result <= 1'b0;
      head_marker <= 1'b0;
      res_credit <= 1'b0;
    end else begin
      if (transport_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end

      if (pop) begin
        read_pointer <= next_read_pointer;
      end

      count <= count + COUNT_WIDTH'(transport_valid) - COUNT_WIDTH'(pop);
      head_result <= next_holds_any & ~next_head_end;
      head_marker <= next_holds_any & next_head_end;
      res_credit <= pop;
    end
  end

endmodule
