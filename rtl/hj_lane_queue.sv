// Operation queue behind a port register, read through when empty
module hj_lane_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             arrive_valid,
  input  logic [WIDTH-1:0] arrive_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    stored;
  logic                    push;
  logic                    take;

  // head selection
  assign stored = (count != '0);
  assign head_valid = stored | arrive_valid;
  assign head_data = stored ? entries[read_pointer] : arrive_data;

  // an arrival taken at once is never stored
  assign push = arrive_valid & ~(pop & ~stored);
  assign take = pop & stored;

  // An arrival is written even when it is taken at once, so the entries' enables come from the
  // port register alone. The entry at the write pointer is free, because credits never let an
  // arrival meet a full queue.
  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      entries[write_pointer] <= arrive_data;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, take};
    end
  end

endmodule
