// Skew-aware hash-join engine: shared top logic and eight join lanes
module mariestad_hj
  import hj_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ingress stream
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic [1:0]   in_tuser,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,

  // result stream
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // test
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

endmodule
