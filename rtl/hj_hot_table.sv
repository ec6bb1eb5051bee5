// Hot table: the hot SRAM, a base and a fill count for each hot key, and the run reader
//
// A hot insert writes its tuple at base + fill of its key and advances the fill on the same
// edge. A hot probe reads its run from base to base + fill - 1, one entry per cycle, and each
// entry read becomes one hot match in the result buffer a cycle later. A read is issued only
// when the result buffer has room for it, because the SRAM output is valid for one cycle only.
module hj_hot_table
  import hj_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst,

  // hot queue head
  input  logic                      head_valid,
  input  logic [2:0]                head_op,
  input  logic [HOT_INDEX_BITS-1:0] head_index,
  input  logic [31:0]               head_key,
  input  logic [31:0]               head_row,
  output logic                      head_pop,

  // control
  input  logic                      run_setup,
  input  logic                      clear,
  output logic                      idle,

  // results
  output logic                      result_request,
  output logic [31:0]               result_key,
  output logic [31:0]               result_build_row,
  output logic [31:0]               result_probe_row,
  input  logic                      result_grant
);

  localparam int BUFFER_DEPTH = 2;
  localparam int FILL_BITS = $clog2(HOT_ENTRIES) + 1;

  logic [7:0]           run_base [HOT_KEYS];
  logic [FILL_BITS-1:0] run_fill [HOT_KEYS];
  logic [7:0]           head_base;
  logic [FILL_BITS-1:0] head_fill;

  logic                 reader_active;
  logic [7:0]           reader_address;
  logic [FILL_BITS-1:0] reader_remaining;
  logic [31:0]          reader_key;
  logic [31:0]          reader_row;

  logic [1:0]           reserved;
  logic                 room;
  logic                 reader_issue;
  logic                 start_insert;
  logic                 start_probe;
  logic                 first_read;

  logic                 sram_enable;
  logic [7:0]           sram_address;
  logic [63:0]          sram_read;

  logic                 read_valid;
  logic [31:0]          read_key;
  logic [31:0]          read_row;

  logic [31:0]          buffer_key [BUFFER_DEPTH];
  logic [31:0]          buffer_build_row [BUFFER_DEPTH];
  logic [31:0]          buffer_probe_row [BUFFER_DEPTH];
  logic                 buffer_read_pointer;
  logic                 buffer_write_pointer;
  logic [1:0]           buffer_count;

  // run of the head key
  assign head_base = run_base[head_index];
  assign head_fill = run_fill[head_index];

  // Every read holds a result buffer entry from issue until its result is granted, and the
  // entry granted in this cycle counts as free.
  assign reserved = {1'b0, read_valid} + buffer_count;
  assign room = (reserved != 2'd2) | result_grant;

  // issue
  assign reader_issue = reader_active & room;
  assign start_insert = ~reader_active & head_valid & (head_op == OP_HOT_INSERT);
  assign start_probe = ~reader_active & head_valid & (head_op == OP_HOT_PROBE) & (room | (head_fill == '0));
  assign first_read = start_probe & (head_fill != '0);
  assign head_pop = start_insert | start_probe;

  // hot SRAM
  assign sram_enable = reader_issue | start_insert | first_read;

  always_comb begin
    if (reader_active) begin
      sram_address = reader_address;
    end else if (head_op == OP_HOT_INSERT) begin
      sram_address = head_base + head_fill[7:0];
    end else begin
      sram_address = head_base;
    end
  end

  hj_sram u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (start_insert),
    .address    (sram_address),
    .write_data ({head_row, head_key}),
    .read_data  (sram_read)
  );

  // run pointers
  for (genvar key = 0; key < HOT_KEYS; key++) begin : g_run
    always_ff @(posedge clk) begin
      if (core_rst) begin
        run_base[key] <= '0;
      end else if (run_setup & (head_index == key)) begin
        run_base[key] <= head_row[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst | clear) begin
        run_fill[key] <= '0;
      end else if (run_setup & (head_index == key)) begin
        run_fill[key] <= '0;
      end else if (start_insert & (head_index == key)) begin
        run_fill[key] <= run_fill[key] + 1'b1;
      end
    end
  end

  // run reader
  always_ff @(posedge clk) begin
    if (core_rst) begin
      reader_active <= 1'b0;
    end else if (first_read) begin
      reader_active <= (head_fill != 'd1);
    end else if (reader_issue) begin
      reader_active <= (reader_remaining != 'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (first_read) begin
      reader_address <= head_base + 1'b1;
      reader_remaining <= head_fill - 1'b1;
      reader_key <= head_key;
      reader_row <= head_row;
    end else if (reader_issue) begin
      reader_address <= reader_address + 1'b1;
      reader_remaining <= reader_remaining - 1'b1;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= reader_issue | first_read;
    end
  end

  always_ff @(posedge clk) begin
    if (first_read) begin
      read_key <= head_key;
      read_row <= head_row;
    end else if (reader_issue) begin
      read_key <= reader_key;
      read_row <= reader_row;
    end
  end

  // result buffer
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (read_valid & (buffer_write_pointer == entry)) begin
        buffer_key[entry] <= read_key;
        buffer_build_row[entry] <= sram_read[63:32];
        buffer_probe_row[entry] <= read_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_read_pointer <= 1'b0;
      buffer_write_pointer <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (read_valid) begin
        buffer_write_pointer <= ~buffer_write_pointer;
      end
      if (result_grant) begin
        buffer_read_pointer <= ~buffer_read_pointer;
      end
      buffer_count <= buffer_count + {1'b0, read_valid} - {1'b0, result_grant};
    end
  end

  assign idle = ~reader_active & ~read_valid & (buffer_count == 2'd0);

  // result
  assign result_request = (buffer_count != 2'd0);
  assign result_key = buffer_key[buffer_read_pointer];
  assign result_build_row = buffer_build_row[buffer_read_pointer];
  assign result_probe_row = buffer_probe_row[buffer_read_pointer];

endmodule
