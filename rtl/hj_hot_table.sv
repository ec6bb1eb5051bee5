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

  logic                 setup_pending;
  logic                 clear_pending;
  logic [HOT_INDEX_BITS-1:0] setup_index;
  logic [7:0]           setup_base;
  logic                 hold;

  logic                 sram_enable;
  logic [7:0]           sram_address;
  logic [63:0]          sram_read;

  logic                 read_valid;
  logic [31:0]          read_key;
  logic [31:0]          read_row;

  logic [31:0]          buffer_key [BUFFER_DEPTH];
  logic [31:0]          buffer_build_row [BUFFER_DEPTH];
  logic [31:0]          buffer_probe_row [BUFFER_DEPTH];
  logic [1:0]           buffer_count;
  logic                 front_shift;
  logic                 front_load;
  logic                 back_load;

  // run of the head key
  assign head_base = run_base[head_index];
  assign head_fill = run_fill[head_index];

  // Every read holds a result buffer entry from issue until its result is granted, and the
  // entry granted in this cycle counts as free.
  assign reserved = {1'b0, read_valid} + buffer_count;
  assign room = (reserved != 2'd2) | result_grant;

  // A run setup or a clear is applied one cycle late to keep it off the run pointers' timing.
  // The reader holds for that cycle, so the next operation sees the new pointers.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      setup_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      setup_pending <= run_setup;
      clear_pending <= clear;
    end
  end

  always_ff @(posedge clk) begin
    setup_index <= head_index;
    setup_base <= head_row[7:0];
  end

  assign hold = setup_pending | clear_pending;

  // issue
  assign reader_issue = reader_active & room;
  assign start_insert = ~reader_active & ~hold & head_valid & (head_op == OP_HOT_INSERT);
  assign start_probe = ~reader_active & ~hold & head_valid & (head_op == OP_HOT_PROBE) & (room | (head_fill == '0));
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
      end else if (setup_pending & (setup_index == key)) begin
        run_base[key] <= setup_base;
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst | clear_pending) begin
        run_fill[key] <= '0;
      end else if (setup_pending & (setup_index == key)) begin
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

  // While the reader is idle its registers follow the queue head, so a first read needs no
  // enable of its own and the head's decode stays off their timing.
  always_ff @(posedge clk) begin
    if (~reader_active) begin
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

  // used only in the cycle after a read, so loaded in every cycle
  always_ff @(posedge clk) begin
    if (reader_active) begin
      read_key <= reader_key;
      read_row <= reader_row;
    end else begin
      read_key <= head_key;
      read_row <= head_row;
    end
  end

  // result buffer
  // The oldest result always stands in entry 0, and entry 1 moves up when entry 0 is granted.
  // The results then come straight from registers, without a read pointer's multiplexer.
  assign front_shift = result_grant & (buffer_count == 2'd2);
  assign front_load = read_valid & ((buffer_count == 2'd0) | ((buffer_count == 2'd1) & result_grant));
  assign back_load = read_valid & ~front_load;

  always_ff @(posedge clk) begin
    if (front_shift) begin
      buffer_key[0] <= buffer_key[1];
      buffer_build_row[0] <= buffer_build_row[1];
      buffer_probe_row[0] <= buffer_probe_row[1];
    end else if (front_load) begin
      buffer_key[0] <= read_key;
      buffer_build_row[0] <= sram_read[63:32];
      buffer_probe_row[0] <= read_row;
    end
  end

  always_ff @(posedge clk) begin
    if (back_load) begin
      buffer_key[1] <= read_key;
      buffer_build_row[1] <= sram_read[63:32];
      buffer_probe_row[1] <= read_row;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count + {1'b0, read_valid} - {1'b0, result_grant};
    end
  end

  assign idle = ~reader_active & ~read_valid & ~hold & (buffer_count == 2'd0);

  // result
  assign result_request = (buffer_count != 2'd0);
  assign result_key = buffer_key[0];
  assign result_build_row = buffer_build_row[0];
  assign result_probe_row = buffer_probe_row[0];

endmodule
