// Each of the four tuples of a beat is compared with every hot key and hashed in one register
// stage. A present tuple whose key matches a valid hot key is hot, with the index of that key, and
// the H3 hash gives every tuple its owner lane and bucket.
module hj_classify
  import hj_pkg::*;
#(
  parameter int SIDE_BITS = 8
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   advance,
  input  logic                                   in_valid,
  input  logic [3:0]                             in_present,
  input  logic [3:0][31:0]                       in_key,
  input  logic [3:0][31:0]                       in_row,
  input  logic [SIDE_BITS-1:0]                   in_side,
  input  logic [HOT_KEYS-1:0]                    hot_valid,
  input  logic [HOT_KEYS-1:0][31:0]              hot_key,
  output logic                                   out_valid,
  output logic [3:0]                             out_present,
  output logic [3:0][31:0]                       out_key,
  output logic [3:0][31:0]                       out_row,
  output logic [SIDE_BITS-1:0]                   out_side,
  output logic [3:0]                             out_hot,
  output logic [3:0][HOT_INDEX_BITS-1:0]         out_hot_index,
  output logic [3:0][2:0]                        out_lane,
  output logic [3:0][7:0]                        out_bucket
);

  logic [3:0][HOT_KEYS-1:0]       hot_match;
  logic [3:0]                     hot;
  logic [3:0][HOT_INDEX_BITS-1:0] hot_index;
  logic [3:0][10:0]               hash;

  // hot-key compare and hash
  // Hot keys are distinct, so at most one matches and the index is the OR of the matching numbers.
  always_comb begin
    for (int tuple = 0; tuple < 4; tuple++) begin
      hot_index[tuple] = '0;
      for (int number = 0; number < HOT_KEYS; number++) begin
        hot_match[tuple][number] = hot_valid[number] && (in_key[tuple] == hot_key[number]);
        hot_index[tuple] = hot_index[tuple] | (hot_match[tuple][number] ? HOT_INDEX_BITS'(number) : '0);
      end
      hot[tuple] = in_present[tuple] && (|hot_match[tuple]);
      hash[tuple] = h3_hash(in_key[tuple]);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_present <= in_present;
      out_key <= in_key;
      out_row <= in_row;
      out_side <= in_side;
      out_hot <= hot;
      out_hot_index <= hot_index;
      for (int tuple = 0; tuple < 4; tuple++) begin
        out_lane[tuple] <= hash[tuple][2:0];
        out_bucket[tuple] <= hash[tuple][10:3];
      end
    end
  end

endmodule
