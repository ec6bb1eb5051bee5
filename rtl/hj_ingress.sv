// Ingress of the tuple stream: skid buffer, ingress register and sketch serializer.
// Beats are captured on the handshake edge into the ingress register, or into the skid register
// when the ingress register is held, so in_tready comes straight from a register. Build, probe and
// empty passes go on to classify a beat at a time, and a sketch pass feeds the sketch one key a cycle.
// The end of a sketch pass goes on to classify as an empty beat, and the next beat waits until the
// dispatch has sent the new runs to the lanes. Each beat is captured with the hot-key threshold in
// force when it is taken at the port, and the sketch receives the value that came with a sketch
// pass's first beat at the pass's start, so a write or a ring reset after that beat never changes
// the pass, however long the beat waits in the skid or ingress register.
module hj_ingress
  import hj_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // ingress stream
  input  logic [255:0]         in_tdata,
  input  logic [31:0]          in_tkeep,
  input  logic [1:0]           in_tuser,
  input  logic                 in_tlast,
  input  logic                 in_tvalid,
  output logic                 in_tready,
  input  logic                 config_loaded,
  input  logic [COUNT_BITS-1:0] hot_min,

  // beats to classify
  output logic                 beat_valid,
  output logic [3:0]           beat_present,
  output logic [3:0][31:0]     beat_key,
  output logic [3:0][31:0]     beat_row,
  output logic [1:0]           beat_pass,
  output logic                 beat_last,
  input  logic                 beat_advance,
  input  logic                 downstream_idle,

  // keys to the sketch
  output logic                 sketch_start,
  output logic [COUNT_BITS-1:0] sketch_hot_min,
  output logic                 sketch_key_valid,
  output logic [31:0]          sketch_key,
  output logic                 sketch_finish,

  // status
  output logic                 pass_opened,
  output logic                 holding,
  output logic [31:0]          tkeep_errors
);

  logic         ready_q;
  logic         handshake;

  logic         main_valid;
  logic [255:0] main_data;
  logic [31:0]  main_keep;
  logic [1:0]   main_user;
  logic         main_last;
  logic [COUNT_BITS-1:0] main_hot_min;
  logic         main_free;
  logic         main_pop;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic [1:0]   skid_user;
  logic         skid_last;
  logic [COUNT_BITS-1:0] skid_hot_min;
  logic         skid_valid_next;

  logic         first_beat;
  logic [1:0]   pass_q;
  logic [3:0]   present;
  logic [3:0]   absent;
  logic         malformed;
  logic         malformed_pop;
  logic         sketch_beat;

  logic         sketch_open;
  logic         finish_sent;
  logic [3:0]   serial_done;
  logic [3:0]   serial_left;
  logic [3:0]   serial_pick;
  logic [31:0]  serial_key;
  logic         serial_last_key;
  logic         serial_start;
  logic         serial_key_valid;
  logic         serial_finish;
  logic         serial_token;
  logic         serial_pop;
  logic         freeze_wait;

  assign in_tready = ready_q;
  assign handshake = in_tvalid && ready_q;

  // tuple decode
  always_comb begin
    for (int tuple = 0; tuple < 4; tuple++) begin
      present[tuple] = &main_keep[8 * tuple +: 8];
      absent[tuple] = ~|main_keep[8 * tuple +: 8];
      beat_key[tuple] = main_data[64 * tuple +: 32];
      beat_row[tuple] = main_data[64 * tuple + 32 +: 32];
    end
  end

  assign malformed = |(~present & ~absent);
  assign beat_pass = first_beat ? main_user : pass_q;
  assign beat_last = main_last;
  assign sketch_beat = beat_pass == PASS_SKETCH;

  // sketch serializer
  assign serial_left = present & ~serial_done;

  always_comb begin
    serial_pick = '0;
    serial_key = beat_key[0];
    for (int tuple = 3; tuple >= 0; tuple--) begin
      if (serial_left[tuple]) begin
        serial_pick = 4'b0001 << tuple;
        serial_key = beat_key[tuple];
      end
    end
  end

  assign serial_last_key = (serial_left & ~serial_pick) == 4'b0000;

  // The start waits until every earlier beat has left the dispatch, because the freeze replaces
  // the hot set and the run lengths that those beats still use.
  always_comb begin
    serial_start = 1'b0;
    serial_key_valid = 1'b0;
    serial_finish = 1'b0;
    serial_token = 1'b0;
    serial_pop = 1'b0;
    if (main_valid && sketch_beat) begin
      if (!sketch_open) begin
        serial_start = downstream_idle;
      end else if (serial_left != 4'b0000) begin
        serial_key_valid = 1'b1;
        serial_pop = serial_last_key && !main_last;
      end else if (!main_last) begin
        serial_pop = 1'b1;
      end else if (!finish_sent) begin
        serial_finish = 1'b1;
      end else begin
        serial_token = 1'b1;
        serial_pop = beat_advance;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sketch_open <= 1'b0;
      finish_sent <= 1'b0;
      serial_done <= '0;
      sketch_start <= 1'b0;
      sketch_key_valid <= 1'b0;
      sketch_finish <= 1'b0;
    end else begin
      sketch_start <= serial_start;
      sketch_key_valid <= serial_key_valid;
      sketch_finish <= serial_finish;

      if (serial_start) begin
        sketch_open <= 1'b1;
      end else if (serial_token && serial_pop) begin
        sketch_open <= 1'b0;
      end

      if (serial_finish) begin
        finish_sent <= 1'b1;
      end else if (serial_token && serial_pop) begin
        finish_sent <= 1'b0;
      end

      if (main_pop) begin
        serial_done <= '0;
      end else if (serial_key_valid) begin
        serial_done <= serial_done | serial_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    sketch_key <= serial_key;
  end

  // The start is raised only for a sketch pass's first beat, so the value goes out with it.
  always_ff @(posedge clk) begin
    if (serial_start) begin
      sketch_hot_min <= main_hot_min;
    end
  end

  // Classify compares against the hot set when it loads, so no beat may reach it during a freeze.
  always_ff @(posedge clk) begin
    if (rst) begin
      freeze_wait <= 1'b0;
    end else if (serial_token && serial_pop) begin
      freeze_wait <= 1'b1;
    end else if (downstream_idle) begin
      freeze_wait <= 1'b0;
    end
  end

  // beats to classify
  always_comb begin
    beat_valid = 1'b0;
    beat_present = '0;
    if (main_valid && !sketch_beat && !freeze_wait) begin
      beat_valid = 1'b1;
      if (beat_pass != PASS_NONE) begin
        beat_present = present;
      end
    end else if (serial_token) begin
      beat_valid = 1'b1;
    end
  end

  assign main_pop = sketch_beat ? serial_pop : main_valid && beat_advance && !freeze_wait;
  assign main_free = !main_valid || main_pop;

  // skid buffer
  assign skid_valid_next = skid_valid ? !main_free : handshake && !main_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= config_loaded && !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (main_free) begin
        main_valid <= skid_valid || handshake;
      end
    end
  end

  // Input registers take no reset, so that a beat in the first cycle after reset is refused whole.
  always_ff @(posedge clk) begin
    if (handshake && !main_free) begin
      skid_data <= in_tdata;
      skid_keep <= in_tkeep;
      skid_user <= in_tuser;
      skid_last <= in_tlast;
      skid_hot_min <= hot_min;
    end
    if (main_free) begin
      main_data <= skid_valid ? skid_data : in_tdata;
      main_keep <= skid_valid ? skid_keep : in_tkeep;
      main_user <= skid_valid ? skid_user : in_tuser;
      main_last <= skid_valid ? skid_last : in_tlast;
      main_hot_min <= skid_valid ? skid_hot_min : hot_min;
    end
  end

  // pass tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      first_beat <= 1'b1;
      pass_q <= PASS_SKETCH;
    end else if (main_pop) begin
      first_beat <= main_last;
      pass_q <= beat_pass;
    end
  end

  // The error is counted a cycle after the beat leaves, to keep the carry chain off the pop path.
  always_ff @(posedge clk) begin
    if (rst) begin
      malformed_pop <= 1'b0;
      tkeep_errors <= '0;
    end else begin
      malformed_pop <= main_pop && malformed;
      if (malformed_pop) begin
        tkeep_errors <= tkeep_errors + 32'd1;
      end
    end
  end

  assign pass_opened = main_pop && first_beat;
  assign holding = main_valid || skid_valid || handshake || !first_beat;

endmodule
