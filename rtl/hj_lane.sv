// Join lane: cold and hot tables of one eighth of the build relation
module hj_lane
  import hj_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // tuples in
  input  logic        tup_valid,
  input  logic [2:0]  tup_op,
  input  logic [7:0]  tup_slot,
  input  logic [31:0] tup_key,
  input  logic [31:0] tup_row,
  output logic [1:0]  tup_credit,

  // results out
  output logic        res_valid,
  output logic [2:0]  res_kind,
  output logic [31:0] res_key,
  output logic [31:0] res_build_row,
  output logic [31:0] res_probe_row,
  input  logic        res_credit,

  // ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // test
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
