// Band registers in front of one lane
module hj_lane_port
  import hj_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst,

  // broadcast bus from the mid-band register
  input  logic [3:0][LANES-1:0] bus_target,
  input  logic [3:0][2:0]      bus_op,
  input  logic [3:0][7:0]      bus_slot,
  input  logic [3:0][31:0]     bus_key,
  input  logic [3:0][31:0]     bus_row,

  // lane input channel
  output logic                 tup_valid,
  output logic [2:0]           tup_op,
  output logic [7:0]           tup_slot,
  output logic [31:0]          tup_key,
  output logic [31:0]          tup_row,
  input  logic [1:0]           tup_credit,
  output logic [1:0]           credit_return
);

  logic        select_valid;
  logic [2:0]  select_op;
  logic [7:0]  select_slot;
  logic [31:0] select_key;
  logic [31:0] select_row;

  logic        band_valid;
  logic [2:0]  band_op;
  logic [7:0]  band_slot;
  logic [31:0] band_key;
  logic [31:0] band_row;

  // The dispatch sends a lane at most one operation a cycle, so at most one bus slot is selected.
  always_comb begin
    select_valid = 1'b0;
    select_op = '0;
    select_slot = '0;
    select_key = '0;
    select_row = '0;
    for (int position = 0; position < 4; position++) begin
      if (bus_target[position][LANE]) begin
        select_valid = 1'b1;
        select_op = select_op | bus_op[position];
        select_slot = select_slot | bus_slot[position];
        select_key = select_key | bus_key[position];
        select_row = select_row | bus_row[position];
      end
    end
  end

  // band register and launch register
  always_ff @(posedge clk) begin
    if (rst) begin
      band_valid <= 1'b0;
      tup_valid <= 1'b0;
    end else begin
      band_valid <= select_valid;
      tup_valid <= band_valid;
    end
  end

  always_ff @(posedge clk) begin
    band_op <= select_op;
    band_slot <= select_slot;
    band_key <= select_key;
    band_row <= select_row;
    tup_op <= band_op;
    tup_slot <= band_slot;
    tup_key <= band_key;
    tup_row <= band_row;
  end

  // credit capture
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
    end else begin
      credit_return <= tup_credit;
    end
  end

endmodule
