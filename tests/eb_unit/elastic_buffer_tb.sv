`timescale 1ns/1ps

module elastic_buffer_tb;

  parameter EB_DEPTH = 8;

  localparam HALF = EB_DEPTH / 2;

  // the bench's synchronizer resolves an input late only when it changed this close before the edge
  localparam WINDOW_PS = 50;
  localparam MAX_WORDS = 1 << 20;

  reg         wr_clk = 0;
  reg         rd_clk = 0;
  reg         wr_rst_n = 0;
  reg         rd_rst_n = 0;
  reg  [99:0] wr_data = 0;
  reg  [5:0]  wr_side = 0;
  wire [99:0] rd_data;
  wire [5:0]  rd_side;
  wire        rd_reading;
  wire        rd_overflow;
  wire        rd_underflow;

  elastic_buffer #(.EB_DEPTH(EB_DEPTH)) dut (
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_data(wr_data),
    .wr_side(wr_side),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .scan_enable(1'b0),
    .rd_data(rd_data),
    .rd_side(rd_side),
    .rd_reading(rd_reading),
    .rd_overflow(rd_overflow),
    .rd_underflow(rd_underflow)
  );

  // clocks, in ps; a stretch delays the write clock once to set a new phase
  integer wr_period = 941;
  integer rd_period = 941;
  integer wr_stretch = 0;

  always begin
    rd_clk = 1;
    #((rd_period / 2) / 1000.0);
    rd_clk = 0;
    #((rd_period - rd_period / 2) / 1000.0);
  end

  always begin
    if (wr_stretch != 0) begin
      #(wr_stretch / 1000.0);
      wr_stretch = 0;
    end
    wr_clk = 1;
    #((wr_period / 2) / 1000.0);
    wr_clk = 0;
    #((wr_period - wr_period / 2) / 1000.0);
  end

  // words carry their sequence number and a check pattern
  function automatic [99:0] word_data(input integer index);
    reg [31:0] number;
    begin
      number = index;
      word_data = {4'hC, number ^ 32'h5A5AA5A5, number * 32'h9E3779B1, number};
    end
  endfunction

  function automatic [4:0] word_side(input integer index);
    word_side = index[4:0] ^ 5'h15;
  endfunction

  // writer
  integer presented = 0;
  reg     write_valid = 1;
  reg     presented_valid = 0;
  reg     valid_word [0:MAX_WORDS-1];
  integer valid_before [0:MAX_WORDS];

  initial valid_before[0] = 0;

  always @(posedge wr_clk) begin
    valid_word[presented] = presented_valid;
    valid_before[presented + 1] = valid_before[presented] + (presented_valid ? 1 : 0);
    presented = presented + 1;
    #0.05;
    presented_valid = write_valid;
    wr_data = word_data(presented);
    wr_side = {word_side(presented), write_valid};
  end

  // reader
  integer errors = 0;
  integer last_read = -1;
  reg     reading_run = 0;
  integer first_fill = -1;
  integer starts = 0;
  integer overflows = 0;
  integer underflows = 0;
  integer fill_at_overflow = -1;
  integer fill_at_underflow = -1;
  integer reads = 0;
  reg     flags_allowed = 0;
  reg     expect_steady = 0;
  reg     trace = 0;
  reg     reading_fell = 0;

  always @(negedge rd_clk)
    if (!rd_reading)
      reading_fell = 1;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("  error at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // The fill at a read counts the words written before the reading edge and not read at it or earlier, so the
  // word read is not counted (the specification, section Synchronized fill). While the clocks stay locked every
  // read leaves the fill of the first.
  integer steady_fill = -1;

  always @(posedge rd_clk) begin : read_monitor
    integer written;
    integer number_read;
    integer fill;
    integer read_fill;
    written = presented;
    #0.1;
    if (trace)
      $display("%0.3f rd side %b reading %b ovf %b udf %b seq %0d written %0d", $realtime, rd_side, rd_reading, rd_overflow, rd_underflow, rd_data[31:0], written);
    fill = (last_read >= 0) ? valid_before[written] - valid_before[last_read + 1] : 0;
    if (rd_overflow) begin
      overflows = overflows + 1;
      fill_at_overflow = fill;
      if (!flags_allowed)
        fail($sformatf("overflow flagged at a true fill of %0d", fill));
    end
    if (rd_underflow) begin
      underflows = underflows + 1;
      fill_at_underflow = fill;
      if (!flags_allowed)
        fail($sformatf("underflow flagged at a true fill of %0d", fill));
    end
    if (rd_side[0]) begin
      number_read = rd_data[31:0];
      reads = reads + 1;
      if (number_read < 0 || number_read >= written)
        fail($sformatf("read word %0d that was not written (last written %0d)", number_read, written - 1));
      else if (rd_data !== word_data(number_read) || rd_side[5:1] !== word_side(number_read))
        fail($sformatf("word %0d read corrupted", number_read));
      else if (!valid_word[number_read])
        fail($sformatf("word %0d was written with valid 0 and read as valid", number_read));
      else if (reading_run) begin
        if (number_read != last_read + 1)
          fail($sformatf("read word %0d after %0d while reading", number_read, last_read));
      end else begin
        if (number_read <= last_read)
          fail($sformatf("restart read word %0d again after %0d", number_read, last_read));
        starts = starts + 1;
        first_fill = valid_before[written] - valid_before[number_read + 1];
      end
      read_fill = valid_before[written] - valid_before[number_read + 1];
      if (expect_steady && steady_fill >= 0 && read_fill != steady_fill)
        fail($sformatf("fill %0d at a read in steady state, %0d at the first read", read_fill, steady_fill));
      if (!rd_reading)
        fail("valid word while rd_reading is low");
      last_read = number_read;
      reading_run = 1;
    end else begin
      if (expect_steady && reading_run)
        fail("reading stopped in steady state");
      reading_run = 0;
    end
  end

  // write pointer in reflected Gray code, one bit per step
  integer pointer_steps = 0;
  integer pointer_codes = 0;
  integer quiet_writes = 0;
`ifdef WRITE_POINTER
  reg [4:0] last_pointer;
  reg       code_seen [0:31];
  initial begin
    last_pointer = 0;
    for (int code = 0; code < 32; code++)
      code_seen[code] = 0;
  end

  // a reset or a restart may set the pointer anew, so steps count only after four quiet writes
  always @(posedge wr_clk) begin : pointer_monitor
    #0.02;
    if (!wr_rst_n || !write_valid)
      quiet_writes = 0;
    else if (quiet_writes < 4)
      quiet_writes = quiet_writes + 1;
    if (`WRITE_POINTER !== last_pointer) begin
      if (quiet_writes >= 4) begin
        if ($countones(`WRITE_POINTER ^ last_pointer) != 1)
          fail($sformatf("write pointer stepped %b to %b", last_pointer, `WRITE_POINTER));
        pointer_steps = pointer_steps + 1;
        if (!code_seen[`WRITE_POINTER])
          pointer_codes = pointer_codes + 1;
        code_seen[`WRITE_POINTER] = 1;
      end
      last_pointer = `WRITE_POINTER;
    end
  end
`endif

  // cases
  integer passed = 0;
  integer failed = 0;
  integer case_errors;
  string  case_name;

  task automatic case_begin(input string name);
    begin
      case_name = name;
      case_errors = errors;
    end
  endtask

  task automatic case_end;
    begin
      if (errors == case_errors) begin
        passed = passed + 1;
        $display("PASS depth %0d %s", EB_DEPTH, case_name);
      end else begin
        failed = failed + 1;
        $display("FAIL depth %0d %s", EB_DEPTH, case_name);
      end
    end
  endtask

  task automatic rd_cycles(input integer count);
    repeat (count) @(posedge rd_clk);
  endtask

  // the write clock's edge relative to the read clock's, in ps
  function automatic integer measured_phase(input realtime wr_edge, input realtime rd_edge);
    integer difference;
    begin
      difference = $rtoi((wr_edge - rd_edge) * 1000.0 + 0.5);
      measured_phase = ((difference % rd_period) + rd_period) % rd_period;
    end
  endfunction

  realtime last_wr_edge;
  realtime last_rd_edge;
  always @(posedge wr_clk) last_wr_edge = $realtime;
  always @(posedge rd_clk) last_rd_edge = $realtime;

  task automatic set_phase(input integer phase);
    integer current;
    begin
      @(posedge rd_clk);
      #0.001;
      @(posedge wr_clk);
      current = measured_phase(last_wr_edge, last_rd_edge);
      wr_stretch = ((phase - current) % rd_period + rd_period) % rd_period;
      rd_cycles(3);
    end
  endtask

  // half the depth, or one more where a write can reach the synchronizer late
  reg late_capture = 0;

  task automatic check_first_fill(input string when);
    begin
      steady_fill = first_fill;
      if (first_fill < 0)
        fail({"no read after ", when});
      else if (first_fill != HALF && !(late_capture && first_fill == HALF + 1))
        fail($sformatf("fill at the first read after %s is %0d, expected %0d%s", when, first_fill, HALF,
                       late_capture ? $sformatf(" or %0d", HALF + 1) : ""));
    end
  endtask

  task automatic wait_first_read(input integer limit);
    integer count;
    begin
      count = 0;
      while (first_fill < 0 && count < limit) begin
        @(posedge rd_clk);
        count = count + 1;
      end
      #0.2;
    end
  endtask

  integer phase_index;
  integer phase;
  integer fills [0:1];
  integer restart_fill;
  integer reads_before;
  integer starts_before;

  initial begin
    fills[0] = 0;
    fills[1] = 0;
    $display("elastic buffer depth %0d", EB_DEPTH);

    // 16 phases across the period, then 8 within the synchronizer's window
    for (phase_index = 0; phase_index < 24; phase_index = phase_index + 1) begin
      if (phase_index < 16)
        phase = (phase_index * 941) / 16 + 13;
      else
        phase = 941 - 6 * (phase_index - 15);

      late_capture = phase > rd_period - WINDOW_PS;

      // start from reset of both sides
      case_begin($sformatf("phase %0d ps: start, steady state", phase));
      flags_allowed = 0;
      wr_rst_n = 0;
      rd_rst_n = 0;
      write_valid = 1;
      set_phase(phase);
      rd_cycles(6);
      reading_run = 0;
      first_fill = -1;
      last_read = -1;
      wr_rst_n = 1;
      rd_rst_n = 1;
      @(posedge wr_clk);
      if (measured_phase(last_wr_edge, last_rd_edge) > phase + 1 || measured_phase(last_wr_edge, last_rd_edge) < phase - 1)
        fail($sformatf("write clock at %0d ps after the read clock, expected %0d", measured_phase(last_wr_edge, last_rd_edge), phase));
      wait_first_read(100);
      check_first_fill("reset");
      if (first_fill == HALF)
        fills[0] = fills[0] + 1;
      else if (first_fill == HALF + 1)
        fills[1] = fills[1] + 1;
      expect_steady = 1;
      reads_before = reads;
      rd_cycles(300);
      #0.2;
      if (reads - reads_before != 300)
        fail($sformatf("%0d reads in 300 cycles", reads - reads_before));
      expect_steady = 0;
      case_end();

      // read side reset alone
      case_begin($sformatf("phase %0d ps: read reset alone", phase));
      rd_rst_n = 0;
      rd_cycles(5);
      first_fill = -1;
      rd_rst_n = 1;
      rd_cycles(2);
      if (rd_side[0])
        fail("valid word after the read reset");
      wait_first_read(100);
      check_first_fill("a read reset");
      expect_steady = 1;
      rd_cycles(100);
      expect_steady = 0;
      case_end();

      // write side reset alone
      case_begin($sformatf("phase %0d ps: write reset alone", phase));
      @(posedge wr_clk);
      wr_rst_n = 0;
      repeat (5) @(posedge wr_clk);
      first_fill = -1;
      wr_rst_n = 1;
      wait_first_read(100);
      check_first_fill("a write reset");
      expect_steady = 1;
      rd_cycles(100);
      expect_steady = 0;
      case_end();

      // loss of lock: valid falls for some cycles
      case_begin($sformatf("phase %0d ps: valid falls", phase));
      @(posedge wr_clk);
      trace = $test$plusargs("trace") && phase_index == 0;
      write_valid = 0;
      reading_fell = 0;
      repeat (3 + phase_index % 16) @(posedge wr_clk);
      rd_cycles(EB_DEPTH + 8);
      if (rd_side[0])
        fail("valid words still read after valid fell");
      if (!reading_fell)
        fail("no restart after valid fell");
      first_fill = -1;
      write_valid = 1;
      wait_first_read(100);
      check_first_fill("valid returned");
      trace = 0;
      expect_steady = 1;
      rd_cycles(100);
      expect_steady = 0;
      case_end();
    end

    // clocks drifting apart: read clock slower, then faster
    case_begin("read clock 1% slow: overflow");
    flags_allowed = 1;
    starts_before = starts;
    rd_period = 951;
    rd_cycles(2000);
    if (overflows == 0)
      fail("no overflow flagged");
    else if (fill_at_overflow <= HALF + 1)
      fail($sformatf("overflow flagged at a true fill of %0d", fill_at_overflow));
    if (underflows != 0)
      fail("underflow flagged while the read clock is slow");
    if (starts == starts_before)
      fail("reading did not restart after overflow");
    case_end();

    case_begin("read clock 1% fast: underflow");
    trace = $test$plusargs("trace");
    overflows = 0;
    rd_period = 931;
    rd_cycles(2000);
    if (underflows == 0)
      fail("no underflow flagged");
    else if (fill_at_underflow >= HALF)
      fail($sformatf("underflow flagged at a true fill of %0d", fill_at_underflow));
    if (overflows != 0)
      fail("overflow flagged while the read clock is fast");
    case_end();

    case_begin("locked again: no flags");
    rd_period = 941;
    rd_cycles(200);
    flags_allowed = 0;
    overflows = 0;
    underflows = 0;
    rd_cycles(2000);
    case_end();

`ifdef WRITE_POINTER
    case_begin("write pointer steps one bit at a time");
    if (pointer_steps < 4 * EB_DEPTH)
      fail($sformatf("only %0d pointer steps seen", pointer_steps));
    if (pointer_codes != 2 * EB_DEPTH)
      fail($sformatf("write pointer takes %0d codes, expected %0d", pointer_codes, 2 * EB_DEPTH));
    case_end();
`endif

    $display("first-read fill %0d at %0d phases and %0d at %0d phases", HALF, fills[0], HALF + 1, fills[1]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL depth %0d watchdog", EB_DEPTH);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
