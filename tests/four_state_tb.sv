// Four-state reset test of mariestad_hj: control outputs known after both resets
`timescale 1ps / 1ps

module four_state_tb;

  localparam int CLK_HALF_PS = 469;
  localparam int RING_HALF_PS = 5000;
  localparam int RING_PHASE_PS = 1234;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_LIMIT_CYCLES = 3000;
  localparam int TAIL_CYCLES = 300;
  localparam int MAX_REPORTS = 10;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic [255:0] in_tdata;
  logic [31:0]  in_tkeep;
  logic [1:0]   in_tuser;
  logic         in_tlast;
  logic         in_tvalid;
  logic         in_tready;
  logic [511:0] out_tdata;
  logic [63:0]  out_tkeep;
  logic         out_tlast;
  logic         out_tvalid;
  logic         out_tready;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;

  mariestad_hj dut (.*);

  always #CLK_HALF_PS clk = ~clk;

  initial begin
    #RING_PHASE_PS;
    forever #RING_HALF_PS ring_clk = ~ring_clk;
  end

  // checks
  // Each output is sampled at the falling edge of its clock, half a cycle after it changes.
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;
  logic core_in_reset = 1'b0;
  int   errors = 0;
  int   core_checks = 0;
  int   ring_checks = 0;

  task automatic flag(input string what);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("unknown or wrong at %0t ps: %s", $time, what);
    end
  endtask

  always @(negedge clk) begin
    if (core_in_reset && (in_tready !== 1'b0 || out_tvalid !== 1'b0)) begin
      flag($sformatf("in reset, in_tready %b out_tvalid %b", in_tready, out_tvalid));
    end

    if (core_checked) begin
      core_checks++;
      if ($isunknown({in_tready, out_tvalid, out_tlast, out_tkeep, scan_out})) begin
        flag($sformatf("in_tready %b out_tvalid %b out_tlast %b out_tkeep %h scan_out %h",
                       in_tready, out_tvalid, out_tlast, out_tkeep, scan_out));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_checks++;
      if ($isunknown(ring_out_frame)) begin
        flag($sformatf("ring_out_frame %b", ring_out_frame));
      end
    end
  end

  // traffic counts
  int beats_taken = 0;
  int results_taken = 0;
  int passes_ended = 0;
  int frames_back = 0;

  always @(posedge clk) begin
    if (in_tvalid === 1'b1 && in_tready === 1'b1) begin
      beats_taken++;
    end

    if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
      results_taken++;
      if (out_tlast === 1'b1) begin
        passes_ended++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      frames_back++;
    end
  end

  // ready pattern
  // The host stalls one cycle in three once traffic starts, so the skid buffer is used.
  logic stall_host = 1'b0;
  int   ready_count = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      ready_count++;
      out_tready <= !(stall_host && (ready_count % 3 == 0));
    end
  end

  // one ring frame, a read of the top's ID register
  task automatic send_frame();
    logic [7:0] frame [7] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_in_frame = (index == 0);
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // ingress beats of a case file
  string beats_path;
  int    beats_sent = 0;
  int    passes_sent = 0;

  task automatic send_beats();
    int          file;
    int          fields;
    int          gap;
    int          user;
    int          last;
    logic [31:0] keep;
    logic [255:0] data;
    int          waited;

    file = $fopen(beats_path, "r");
    if (file == 0) begin
      $display("FOUR-STATE FAIL: can't open %s", beats_path);
      $finish;
    end

    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %h %h\n", gap, user, last, keep, data);
      if (fields != 5) begin
        break;
      end

      repeat (gap) @(negedge clk);
      in_tvalid = 1'b1;
      in_tuser = user[1:0];
      in_tlast = last[0];
      in_tkeep = keep;
      in_tdata = data;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (in_tready !== 1'b1 && waited < TRAFFIC_LIMIT_CYCLES);
      @(negedge clk);
      in_tvalid = 1'b0;
      in_tdata = 'x;
      in_tkeep = 'x;
      in_tuser = 'x;
      in_tlast = 'x;
      beats_sent++;
      passes_sent += last;
    end
    $fclose(file);
  endtask

  initial begin
    int waited;

    if (!$value$plusargs("beats=%s", beats_path)) begin
      beats_path = "tests/cases/smoke.beats";
    end

    // all-X start
    // Every input but scan_en is unknown until its domain's reset has been applied. scan_in stays
    // unknown throughout, as functional mode must not read it.
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    in_tvalid = 1'bx;
    in_tdata = 'x;
    in_tkeep = 'x;
    in_tuser = 'x;
    in_tlast = 1'bx;
    out_tready = 1'bx;
    ring_in_data = 'x;
    ring_in_frame = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;

    // both resets at their minimum lengths, overlapping
    fork
      begin
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        @(posedge clk);
        @(negedge clk);
        core_in_reset = 1'b1;
        repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
        @(negedge clk);
        core_in_reset = 1'b0;
        rst_n = 1'b1;
        in_tvalid = 1'b0;
      end
      begin
        repeat (2) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
      end
    join
    $display("resets released at %0t ps", $time);

    // idle after reset
    @(posedge clk);
    out_tready = 1'b1;
    core_checked = 1'b1;
    @(posedge ring_clk);
    ring_checked = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // short traffic
    stall_host = 1'b1;
    fork
      send_frame();
      send_beats();
    join
    waited = 0;
    while (passes_ended < passes_sent && waited < TRAFFIC_LIMIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("checked %0d core cycles and %0d ring cycles", core_checks, ring_checks);
    $display("beats %0d of %0d taken, %0d result beats, %0d of %0d passes ended, %0d ring frames back",
             beats_taken, beats_sent, results_taken, passes_ended, passes_sent, frames_back);
    if (beats_sent == 0 || beats_taken != beats_sent || passes_ended != passes_sent || frames_back != 1) begin
      $display("FOUR-STATE FAIL: the traffic did not complete");
    end else if (errors != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown or wrong control outputs", errors);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
