// Register ring node
//
// Every ring byte is registered on entry and again on exit, so a node adds two ring cycles.
// Frame bytes are counted from the strobe held in the input register, which takes no reset, so
// a frame that starts in the first ring cycle after reset is still parsed from its command
// byte. A node acts on hop count 0, reads or writes one register of the map around it, and
// merges its flags into the status byte.
module hj_ring_node
  import hj_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // register map
  output logic [7:0]  register_address,
  output logic        register_write,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,
  input  logic        register_present,
  input  logic        register_core,
  input  logic        core_in_reset
);

  localparam logic [2:0] ADDRESS_BYTE = 3'd1;
  localparam logic [2:0] FIRST_DATA_BYTE = 3'd2;
  localparam logic [2:0] LAST_DATA_BYTE = 3'd5;
  localparam logic [2:0] STATUS_BYTE = 3'd6;
  localparam logic [3:0] HOP_DONE = 4'hf;

  logic [7:0]  in_data;
  logic        in_frame;
  logic [2:0]  bytes_seen;
  logic        at_address;
  logic        at_first_data;
  logic        at_data;
  logic        at_last_data;
  logic        at_status;
  logic [3:0]  hop;
  logic        acting;
  logic        write_frame;
  logic        reading;
  logic        core_blocked;
  logic [31:0] read_value;
  logic [23:0] read_shift;
  logic [23:0] write_shift;
  logic        missing;
  logic        core_flag;
  logic [7:0]  next_data;

  // input register, no reset
  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    in_frame <= ring_in_frame;
  end

  // frame byte counter
  // The strobe alone marks the command byte, and bytes_seen counts the bytes after it. It
  // holds zero through reset, so the byte in the input register at reset release is read as
  // a command whenever its strobe is set.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      bytes_seen <= 3'd0;
    end else if (in_frame) begin
      bytes_seen <= ADDRESS_BYTE;
    end else if (bytes_seen != 3'd0 && bytes_seen != STATUS_BYTE) begin
      bytes_seen <= bytes_seen + 3'd1;
    end else begin
      bytes_seen <= 3'd0;
    end
  end

  assign at_address = !in_frame && bytes_seen == ADDRESS_BYTE;
  assign at_first_data = !in_frame && bytes_seen == FIRST_DATA_BYTE;
  assign at_data = !in_frame && bytes_seen >= FIRST_DATA_BYTE && bytes_seen <= LAST_DATA_BYTE;
  assign at_last_data = !in_frame && bytes_seen == LAST_DATA_BYTE;
  assign at_status = !in_frame && bytes_seen == STATUS_BYTE;

  // command
  assign hop = in_data[3:0];

  always_ff @(posedge ring_clk) begin
    if (in_frame) begin
      acting <= hop == 4'd0;
      write_frame <= in_data[7];
    end
  end

  // address
  always_ff @(posedge ring_clk) begin
    if (at_address) begin
      register_address <= in_data;
    end
  end

  // read data
  assign reading = acting && !write_frame && register_present;
  assign core_blocked = register_core && core_in_reset;
  assign read_value = core_blocked ? 32'd0 : register_read_data;

  always_ff @(posedge ring_clk) begin
    if (at_first_data) begin
      read_shift <= read_value[31:8];
    end else if (at_data) begin
      read_shift <= read_shift >> 8;
    end
  end

  // status flags
  always_ff @(posedge ring_clk) begin
    if (at_first_data) begin
      missing <= !register_present;
      core_flag <= !write_frame && core_blocked;
    end
  end

  // write data
  always_ff @(posedge ring_clk) begin
    if (at_data) begin
      write_shift <= {in_data, write_shift[23:8]};
    end
  end

  assign register_write = acting && write_frame && at_last_data;
  assign register_write_data = {in_data, write_shift};

  // outgoing byte
  always_comb begin
    next_data = in_data;
    if (in_frame && hop == 4'd0) begin
      next_data = {in_data[7:4], HOP_DONE};
    end else if (in_frame && hop != HOP_DONE) begin
      next_data = {in_data[7:4], hop - 4'd1};
    end else if (at_first_data && reading) begin
      next_data = read_value[7:0];
    end else if (at_data && reading) begin
      next_data = read_shift[7:0];
    end else if (at_status && acting) begin
      next_data = in_data | {5'd0, missing, core_flag, 1'b1};
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= next_data;
      ring_out_frame <= in_frame;
    end
  end

endmodule
