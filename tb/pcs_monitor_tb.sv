`timescale 1ns/1ps

module pcs_monitor_tb;

  `include "rs_code.svh"

  localparam int LANES = 8;
  localparam int RING = 64;
  localparam int WORD_RING = 4096;
  localparam int MAX_RESULTS = 4096;
  localparam int MAX_ERRORS = 48;
  localparam int SWEEP_STRIDE = 96;
  localparam int SWEEP_RECORDS = 336;
  localparam int SWEEP_CODEWORDS = 16;
  localparam longint MARKER_PATTERN = 60'hA5F3C960E1B4D27;
  localparam logic [99:0] FILL_WORD = {10{10'h155}};

  // results reach the registers this long after the word with the codeword's last symbol:
  // the solver's 36 cycles plus capture, alignment and the crossing
  localparam int RESULT_MIN_CYCLES = 4;
  localparam int RESULT_MAX_CYCLES = 60;

  // The partition writes an aligned word into its elastic buffer at the fourth rx_clk edge after its rx_port
  // register takes the word that holds the aligned word's first bit, one edge after the top's receive capture
  // register, and while the clocks stay locked every read leaves half the depth in the buffer (the
  // specification, sections Elastic buffer and Synchronized fill).
  localparam int EB_DEPTH = 6;
  localparam int EB_WRITE_EDGES = 4;
  localparam int EB_FILL = EB_DEPTH / 2;
  localparam int EDGE_RING = 256;

  // registers from the elastic-buffer read register to phy_tx_data, both counted (the specification, section
  // Latency): read, crossbar input, crossbar stage, crossbar output, lane_tx port, status insertion, tx_port
  localparam int TX_PATH_REGISTERS = 7;

  // registers
  localparam int ID = 'h000;
  localparam int LANE_MAP = 'h001;
  localparam int LANE_STATUS = 'h002;
  localparam int WATCHDOG = 'h003;
  localparam int HIST_SLOT_LENGTH = 'h004;
  localparam int HIST_HIGH = 'h005;
  localparam int HIST_SLOT = 'h006;
  localparam int EB_FLAGS = 'h007;
  localparam int MARKER_SPACING = 'h100;
  localparam int LOCK_MISSES = 'h101;
  localparam int SER_WINDOW = 'h102;
  localparam int SER_ACTIVATE = 'h103;
  localparam int SER_DEACTIVATE = 'h104;
  localparam int SER_UNCORR_WEIGHT = 'h105;
  localparam int SER_LAST_SUM = 'h106;
  localparam int CW_COUNT = 'h107;
  localparam int IDENTITY_MAP = 'hFAC688;

  function automatic int lane_register(int register, int lane);
    return register + 16 * lane;
  endfunction

  function automatic int hist_address(int lane, int slot, int bin);
    return 'h800 + 256 * lane + 16 * slot + bin;
  endfunction

  // ports
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        reg_clk = 0;
  logic        reg_rst_n = 0;
  logic [7:0]  rx_clk = 0;
  logic [7:0]  rx_rst_n = 0;
  logic [99:0] rx_data [LANES];
  wire  [99:0] tx_data [LANES];
  wire  [7:0]  fec_degraded;
  logic        csr_req = 0;
  logic        csr_write = 0;
  logic [11:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  wire         csr_error;
  wire  [35:0] scan_out;
  logic        scan_clk = 0;
  logic        test_mode = 0;

  pcs_monitor dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk_0(rx_clk[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_rst_n_0(rx_rst_n[0]),
    .rx_rst_n_1(rx_rst_n[1]),
    .rx_rst_n_2(rx_rst_n[2]),
    .rx_rst_n_3(rx_rst_n[3]),
    .rx_rst_n_4(rx_rst_n[4]),
    .rx_rst_n_5(rx_rst_n[5]),
    .rx_rst_n_6(rx_rst_n[6]),
    .rx_rst_n_7(rx_rst_n[7]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .phy_rx_data_0(rx_data[0]),
    .phy_rx_data_1(rx_data[1]),
    .phy_rx_data_2(rx_data[2]),
    .phy_rx_data_3(rx_data[3]),
    .phy_rx_data_4(rx_data[4]),
    .phy_rx_data_5(rx_data[5]),
    .phy_rx_data_6(rx_data[6]),
    .phy_rx_data_7(rx_data[7]),
    .phy_tx_data_0(tx_data[0]),
    .phy_tx_data_1(tx_data[1]),
    .phy_tx_data_2(tx_data[2]),
    .phy_tx_data_3(tx_data[3]),
    .phy_tx_data_4(tx_data[4]),
    .phy_tx_data_5(tx_data[5]),
    .phy_tx_data_6(tx_data[6]),
    .phy_tx_data_7(tx_data[7]),
    .fec_degraded(fec_degraded),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // failures
  int errors = 0;
  string test_name = "workload";

  // the part in progress, whose streams are seeded as in the run of that part's own name
  string part_name = "workload";

  function automatic bit first_few(ref int count);
    count++;
    return count <= 4;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks: every rx_clk at the core period with a phase of its own
  real period = 0.941;
  real clock_high;
  real clock_low;
  bit  clocks_ready = 0;
  int  rx_phase_ps [LANES] = '{113, 257, 331, 468, 592, 671, 809, 887};
  bit  [7:0] rx_running = 8'hFF;
  int  rx_restart_ps [LANES];
  int  rx_slip_ps [LANES] = '{default: 0};

  // From power-up a domain's ports are undefined until its reset has acted, which it has for certain once the
  // reset port has been low at four edges of the domain's clock (the specification, section Resets).
  localparam int RESET_EDGES = 4;
  int  core_reset_edges = 0;
  bit  core_defined = 0;
  bit  reg_defined = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941;
    void'($value$plusargs("test=%s", test_name));
    clock_high = $rtoi(period * 500.0 + 0.5) / 1000.0;
    clock_low = period - clock_high;
    clocks_ready = 1;
    forever begin
      core_clk = 1;

      // counted here, since a process that waits for the edge can miss the one at time 0
      core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
      if (core_reset_edges >= RESET_EDGES)
        core_defined = 1;
      #(clock_high);
      core_clk = 0;
      #(clock_low);
    end
  end

  initial begin
    #3.3;
    forever begin
      reg_clk = 1;
      #5;
      reg_clk = 0;
      #5;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : rx_clock
    initial begin
      wait (clocks_ready && traffic_ready);
      #(rx_phase_ps[lane] / 1000.0);
      forever begin
        if (!rx_running[lane]) begin
          wait (rx_running[lane]);
          #(rx_restart_ps[lane] / 1000.0);
        end
        rx_clk[lane] = 1;
        #(clock_high);
        rx_clk[lane] = 0;
        #(clock_low);

        // a phase step, as a CDR makes, stretches one cycle
        if (rx_slip_ps[lane] != 0) begin
          #(rx_slip_ps[lane] / 1000.0);
          rx_slip_ps[lane] = 0;
        end
      end
    end
  end

  function automatic realtime cycles(real count);
    return count * period;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // random numbers, xorshift, one stream per lane and one for the sequencer
  longint unsigned random_state [LANES + 1];

  function automatic int unsigned random_next(int stream);
    longint unsigned state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return state[47:16];
  endfunction

  function automatic int random_below(int stream, int limit);
    return random_next(stream) % limit;
  endfunction

  // case files written by the reference model
  logic [15:0] rs_reference [0:N_SYMBOLS + 3 * PARITY - 1];
  logic [15:0] sweep [0:SWEEP_RECORDS * SWEEP_STRIDE - 1];
  int parity_change [0:3][0:PARITY-1];

  task automatic load_cases();
    $readmemh("tests/cases/rs_reference.mem", rs_reference);
    $readmemh("tests/cases/error_sweep.mem", sweep);
    /* verilator unroll_disable */
    for (int status = 0; status < 4; status++)
      for (int index = 0; index < PARITY; index++)
        parity_change[status][index] = status == 0 ? 0 : rs_reference[N_SYMBOLS + (status - 1) * PARITY + index];
  endtask

  // the bench's encoder, syndromes, solver and decoder against the model's vectors
  task automatic check_code();
    int positions [0:47];
    int values [0:47];
    int count;
    int expected;
    int mismatches;
    mismatches = 0;
    /* verilator unroll_disable */
    for (int symbol = 0; symbol < N_SYMBOLS; symbol++)
      work[symbol] = symbol < K_SYMBOLS ? rs_reference[symbol] : 0;
    encode_work();
    /* verilator unroll_disable */
    for (int symbol = K_SYMBOLS; symbol < N_SYMBOLS; symbol++)
      if (work[symbol] != rs_reference[symbol])
        mismatches++;
    syndromes_of_work();
    if (mismatches != 0 || !syndromes_zero())
      fail("the bench's encoder differs from the model's reference codeword");

    /* verilator unroll_disable */
    for (int status = 1; status < 4; status++) begin
      /* verilator unroll_disable */
      for (int symbol = 0; symbol < N_SYMBOLS; symbol++)
        work[symbol] = symbol == 6 ? status : 0;
      encode_work();
      /* verilator unroll_disable */
      for (int index = 0; index < PARITY; index++)
        if (work[K_SYMBOLS + index] != parity_change[status][index])
          mismatches++;
    end
    if (mismatches != 0)
      fail("the bench's parity change differs from the model's");

    /* verilator unroll_disable */
    for (int record = 0; record < SWEEP_RECORDS; record++) begin
      count = sweep[record * SWEEP_STRIDE + 1];
      expected = sweep[record * SWEEP_STRIDE + 2];
      /* verilator unroll_disable */
      for (int error = 0; error < 48; error++) begin
        positions[error] = error < count ? sweep[record * SWEEP_STRIDE + 3 + error] : 0;
        values[error] = error < count ? sweep[record * SWEEP_STRIDE + 43 + error] : 0;
      end
      error_syndromes(count, positions, values);
      berlekamp_massey();
      if (locator_length != expected)
        fail($sformatf("sweep record %0d: the bench's solver gives L = %0d, the model %0d", record, locator_length, expected));
      if (record % 41 == 13) begin
        /* verilator unroll_disable */
        for (int symbol = 0; symbol < N_SYMBOLS; symbol++)
          work[symbol] = 0;
        /* verilator unroll_disable */
        for (int error = 0; error < count; error++)
          work[positions[error]] = values[error];
        if (!decode_work())
          fail($sformatf("sweep record %0d: the bench's decoder fails", record));
        /* verilator unroll_disable */
        for (int symbol = 0; symbol < N_SYMBOLS; symbol++)
          if (work[symbol] != 0)
            mismatches++;
      end
    end
    if (mismatches != 0)
      fail("the bench's decoder leaves errors");
  endtask

  // far-end senders: codewords from a systematic encoder, markers, injected errors and a bit slip
  longint stream_start [LANES];
  longint words_presented [LANES];
  realtime word_sampled [LANES][WORD_RING];
  longint word_edge [LANES][WORD_RING];
  longint rx_edges [LANES];
  realtime rx_edge_time [LANES][EDGE_RING];
  logic [99:0] captured_word [LANES];
  longint generated [LANES];
  int marker_spacing_sent [LANES];
  longint false_marker [LANES];
  longint marker_base [LANES];
  int old_spacing_sent [LANES];
  longint old_marker_base [LANES];
  bit traffic_ready = 0;

  logic [9:0] sent [LANES][RING][N_SYMBOLS];
  longint cw_number [LANES][RING];
  bit cw_marker [LANES][RING];
  int cw_length [LANES][RING];
  int cw_error_count [LANES][RING];
  int cw_error_position [LANES][RING][MAX_ERRORS];
  int cw_error_value [LANES][RING][MAX_ERRORS];
  realtime cw_end [LANES][RING];

  // error plans: 0 none, 1 light random, 2 model sweep, 3 scripted counts, 4 status symbol, 5 errors in odd codewords
  int error_plan = 0;
  int sweep_next [LANES];
  int script_errors [LANES][256];
  bit script_uncorrectable [LANES][256];
  int sweep_uncorrectable [LANES];

  // measurement: codewords from the lock marker on produce results, and while timing_checked is set the
  // bench times each of them at fec_degraded
  bit measuring [LANES];
  bit timing_checked [LANES];
  int flag_results [LANES];
  longint measure_from [LANES];
  longint lock_pending [LANES];
  realtime lock_uncertain_until [LANES];

  // Marker codewords that the far end leaves out, bit k of the pattern standing for the k-th from the first.
  // A lane that loses lock over them has no results from loss_from up to its next lock marker, loss_to.
  longint blank_first [LANES];
  int blank_pattern [LANES];
  longint loss_marker [LANES];
  longint loss_from [LANES];
  longint loss_to [LANES];
  longint loss_word [LANES];
  realtime loss_seen [LANES];

  function automatic bit is_blanked(int lane, longint number);
    longint index;
    if (blank_first[lane] < 0 || number < blank_first[lane])
      return 0;
    index = (number - blank_first[lane]) / marker_spacing_sent[lane];
    return index < 32 && blank_pattern[lane][index];
  endfunction

  function automatic bit is_marker(int lane, longint number);
    if (number >= marker_base[lane])
      return (number - marker_base[lane]) % marker_spacing_sent[lane] == 0;
    return number >= old_marker_base[lane] && (number - old_marker_base[lane]) % old_spacing_sent[lane] == 0;
  endfunction

  function automatic longint next_marker_after(int lane, longint number);
    longint candidate;
    candidate = number + 1;
    while (!is_marker(lane, candidate))
      candidate++;
    return candidate;
  endfunction

  function automatic int sent_symbol(int lane, longint symbol);
    return sent[lane][(symbol / N_SYMBOLS) % RING][symbol % N_SYMBOLS];
  endfunction

  function automatic bit excluded_position(bit marker, int position);
    return marker && position < 6;
  endfunction

  function automatic void add_random_errors(int lane, int slot, bit marker, int count);
    int position;
    bit taken;
    while (cw_error_count[lane][slot] < count) begin
      position = random_below(lane, N_SYMBOLS);
      taken = excluded_position(marker, position);
      /* verilator unroll_disable */
      for (int error = 0; error < cw_error_count[lane][slot]; error++)
        if (cw_error_position[lane][slot][error] == position)
          taken = 1;
      if (taken)
        continue;
      cw_error_position[lane][slot][cw_error_count[lane][slot]] = position;
      cw_error_value[lane][slot][cw_error_count[lane][slot]] = 1 + random_below(lane, 1023);
      cw_error_count[lane][slot]++;
    end
  endfunction

  function automatic void use_sweep_record(int lane, int slot, int record);
    int count;
    count = sweep[record * SWEEP_STRIDE + 1];
    cw_error_count[lane][slot] = count;
    /* verilator unroll_disable */
    for (int error = 0; error < count; error++) begin
      cw_error_position[lane][slot][error] = sweep[record * SWEEP_STRIDE + 3 + error];
      cw_error_value[lane][slot][error] = sweep[record * SWEEP_STRIDE + 43 + error];
    end
  endfunction

  // lane N sends the model's patterns of N mod 4, N mod 4 + 4, ... up to 40 errors, then its uncorrectable one,
  // so that lanes 0 to 3 together cover every count from 0 to 40, and lanes 4 to 7 again with other patterns
  function automatic int sweep_length(int lane);
    return (40 - lane % 4) / 4 + 2;
  endfunction

  function automatic int sweep_record(int lane, int step);
    return step < sweep_length(lane) - 1 ? lane * 42 + lane % 4 + 4 * step : lane * 42 + 41;
  endfunction

  function automatic void plan_errors(int lane, int slot, longint number, bit marker);
    longint index;
    int draw;
    cw_error_count[lane][slot] = 0;
    index = number - measure_from[lane];
    case (error_plan)
      1: begin
        draw = random_below(lane, 64);
        if (draw < 16)
          add_random_errors(lane, slot, marker, 1 + draw % 4);
        else if (draw == 16)
          add_random_errors(lane, slot, marker, 16 + random_below(lane, 8));

        // one measured codeword in 32 has the model's uncorrectable pattern
        if (measuring[lane] && index >= 0 && !marker && index % 32 == 9)
          use_sweep_record(lane, slot, sweep_uncorrectable[lane]);
      end
      2: if (measuring[lane] && index >= 0 && !marker && sweep_next[lane] < sweep_length(lane)) begin
        use_sweep_record(lane, slot, sweep_record(lane, sweep_next[lane]));
        sweep_next[lane]++;
      end
      3: if (measuring[lane] && index >= 0) begin
        if (script_uncorrectable[lane][index % 256])
          use_sweep_record(lane, slot, sweep_uncorrectable[lane]);
        else
          add_random_errors(lane, slot, marker, script_errors[lane][index % 256]);
      end
      5: if (number % 2 == 1) begin
        draw = random_below(lane, 64);
        add_random_errors(lane, slot, marker, draw == 0 ? 16 + random_below(lane, 8) : 1 + draw % 4);
        if (measuring[lane] && index >= 0 && !marker && index % 32 == 9)
          use_sweep_record(lane, slot, sweep_uncorrectable[lane]);
      end
      4: if (marker) begin
        cw_error_position[lane][slot][0] = 6;
        cw_error_value[lane][slot][0] = 1 + random_below(lane, 1023);
        cw_error_count[lane][slot] = 1;
        add_random_errors(lane, slot, marker, 1 + random_below(lane, 3));
      end else if (random_below(lane, 4) == 0)
        add_random_errors(lane, slot, marker, 1 + random_below(lane, 4));
      default: ;
    endcase
  endfunction

  function automatic void generate_codeword(int lane);
    longint number;
    int slot;
    bit marker;
    int positions [0:47];
    int values [0:47];
    number = generated[lane];
    slot = number % RING;
    marker = is_marker(lane, number) && !is_blanked(lane, number);
    /* verilator unroll_disable */
    for (int symbol = 0; symbol < K_SYMBOLS; symbol++)
      work[symbol] = random_below(lane, 1024);
    if (marker || number == false_marker[lane]) begin
      /* verilator unroll_disable */
      for (int symbol = 0; symbol < 6; symbol++)
        work[symbol] = (MARKER_PATTERN >> (10 * symbol)) & 'h3FF;
    end
    if (marker)
      work[6] = 0;
    encode_work();

    // link errors never hit a pattern, false or true
    plan_errors(lane, slot, number, marker || number == false_marker[lane]);
    /* verilator unroll_disable */
    for (int error = 0; error < MAX_ERRORS; error++) begin
      positions[error] = error < cw_error_count[lane][slot] ? cw_error_position[lane][slot][error] : 0;
      values[error] = error < cw_error_count[lane][slot] ? cw_error_value[lane][slot][error] : 0;
    end
    /* verilator unroll_disable */
    for (int error = 0; error < cw_error_count[lane][slot]; error++)
      work[positions[error]] = work[positions[error]] ^ values[error];
    /* verilator unroll_disable */
    for (int symbol = 0; symbol < N_SYMBOLS; symbol++)
      sent[lane][slot][symbol] = work[symbol];
    error_syndromes(cw_error_count[lane][slot], positions, values);
    berlekamp_massey();
    cw_length[lane][slot] = locator_length;
    cw_marker[lane][slot] = marker;
    cw_number[lane][slot] = number;
    cw_end[lane][slot] = 0;
    generated[lane]++;
  endfunction

  function automatic logic [99:0] build_word(int lane, longint word);
    longint first_bit;
    longint first_symbol;
    logic [109:0] bits;
    first_bit = stream_start[lane] + 100 * word;
    first_symbol = first_bit / 10;
    while ((first_symbol + 10) / N_SYMBOLS >= generated[lane])
      generate_codeword(lane);
    /* verilator unroll_disable */
    for (int k = 0; k < 11; k++)
      bits[10 * k +: 10] = sent_symbol(lane, first_symbol + k);
    bits = bits >> (first_bit % 10);
    return bits[99:0];
  endfunction

  function automatic longint start_word_of(int lane, longint number);
    return (5440 * number - stream_start[lane]) / 100;
  endfunction

  // the aligned words start at this stream symbol, modulo ten
  function automatic int aligned_grid(int lane);
    longint first;
    first = stream_start[lane] + (20 - stream_start[lane] % 20) % 20;
    return (first / 10) % 10;
  endfunction

  // expected results, in the order the lane delivers them
  int results [LANES];
  realtime result_time [LANES][MAX_RESULTS];
  int result_length [LANES][MAX_RESULTS];
  bit result_maybe [LANES][MAX_RESULTS];
  longint result_edge [LANES][MAX_RESULTS];
  int result_solver_edges [LANES][MAX_RESULTS];
  bit result_marker [LANES][MAX_RESULTS];
  realtime result_toggle_time [LANES][MAX_RESULTS];
  realtime core_epoch = 0;

  // degraded-SER monitor, as the model runs it
  int ser_window [LANES];
  int ser_activate [LANES];
  int ser_deactivate [LANES];
  int ser_weight [LANES];
  int ser_count [LANES];
  int ser_total [LANES];
  int ser_last [LANES];
  bit ser_flag [LANES];
  bit ser_flag_after [LANES][MAX_RESULTS + 1];
  int ser_last_after [LANES][MAX_RESULTS + 1];
  bit ser_checked [LANES];
  realtime ser_window_end [LANES];
  int ser_late_cycles = 0;

  function automatic void ser_reset_model(int lane);
    ser_window[lane] = 0;
    ser_activate[lane] = 0;
    ser_deactivate[lane] = 0;
    ser_weight[lane] = 16;
    ser_count[lane] = 0;
    ser_total[lane] = 0;
    ser_last[lane] = 0;
    ser_flag[lane] = 0;
    ser_flag_after[lane][results[lane]] = 0;
    ser_last_after[lane][results[lane]] = 0;
  endfunction

  // a window write restarts the window; 0 also clears the flag
  function automatic void ser_set_window(int lane, int window);
    ser_window[lane] = window;
    ser_count[lane] = 0;
    ser_total[lane] = 0;
    if (window == 0)
      ser_flag[lane] = 0;
    ser_flag_after[lane][results[lane]] = ser_flag[lane];
    ser_last_after[lane][results[lane]] = ser_last[lane];
  endfunction

  function automatic void ser_apply(int lane, int length, realtime time_end);
    if (ser_window[lane] != 0) begin
      ser_total[lane] += length > CORRECTABLE ? ser_weight[lane] : length;
      ser_count[lane]++;
      if (ser_count[lane] >= ser_window[lane]) begin
        ser_last[lane] = ser_total[lane] & 'hFFFFFF;
        if (!ser_flag[lane] && ser_total[lane] >= ser_activate[lane])
          ser_flag[lane] = 1;
        else if (ser_flag[lane] && ser_total[lane] <= ser_deactivate[lane])
          ser_flag[lane] = 0;
        ser_count[lane] = 0;
        ser_total[lane] = 0;
        ser_window_end[lane] = time_end;
      end
    end
    ser_flag_after[lane][results[lane] + 1] = ser_flag[lane];
    ser_last_after[lane][results[lane] + 1] = ser_last[lane];
  endfunction

  // rx_clk edges from the rx port register's capture of the word that holds a codeword's last bit to the edge
  // that registers the codeword's degree, by where the last symbol lies in its aligned word (the specification,
  // section Key-equation solver)
  function automatic int solver_edges(int lane, longint number);
    longint last_symbol;
    int position;
    last_symbol = N_SYMBOLS * (number + 1) - 1;
    position = ((last_symbol - aligned_grid(lane)) % 10 + 10) % 10;
    if (position == 1 || position == 3)
      return 36;
    if (position == 9 && stream_start[lane] % 20 != 0)
      return 34;
    return 35;
  endfunction

  function automatic void codeword_ended(int lane, longint number, realtime time_end);
    int slot;
    slot = number % RING;
    cw_end[lane][slot] = time_end;
    if (!measuring[lane] || number < measure_from[lane])
      return;
    if (number == loss_marker[lane] - 1)
      lock_uncertain_until[lane] = 1.0e9;
    if (number >= loss_from[lane] && number < loss_to[lane])
      return;
    if (number == measure_from[lane] || number == loss_to[lane])
      lock_uncertain_until[lane] = time_end + cycles(RESULT_MAX_CYCLES + 20);
    if (results[lane] >= MAX_RESULTS) begin
      fail("result list full");
      return;
    end
    ser_apply(lane, cw_length[lane][slot], time_end);
    result_solver_edges[lane][results[lane]] = solver_edges(lane, number);
    result_edge[lane][results[lane]] = rx_edges[lane] + 1 + result_solver_edges[lane][results[lane]];
    result_marker[lane][results[lane]] = cw_marker[lane][slot];
    result_time[lane][results[lane]] = time_end;
    result_length[lane][results[lane]] = cw_length[lane][slot];
    result_maybe[lane][results[lane]] = 0;
    result_toggle_time[lane][results[lane]] = time_end + (2 + result_solver_edges[lane][results[lane]]) * period;
    results[lane]++;
  endfunction

  // results in flight when a lane's receive reset falls may be dropped
  function automatic void stop_measuring(int lane);
    measuring[lane] = 0;
    timing_checked[lane] = 0;
    lock_pending[lane] = -1;
    /* verilator unroll_disable */
    for (int index = results[lane] - 1; index >= 0; index--) begin
      if (result_time[lane][index] + cycles(RESULT_MAX_CYCLES) < $realtime)
        break;
      result_maybe[lane][index] = 1;
    end
  endfunction

  // bounds on the results that a register read served between request and acknowledge counts
  function automatic void result_bounds(int lane, realtime request, realtime acknowledge, output int low, output int high,
                                         input int bin = -1);
    low = 0;
    high = 0;
    /* verilator unroll_disable */
    for (int index = 0; index < results[lane]; index++) begin
      if (bin >= 0 && (result_length[lane][index] == 0 || (result_length[lane][index] > CORRECTABLE ? 0 : result_length[lane][index]) != bin))
        continue;
      if (result_time[lane][index] + cycles(RESULT_MIN_CYCLES) > core_epoch + cycles(3) && !result_maybe[lane][index]
          && result_time[lane][index] + cycles(RESULT_MAX_CYCLES) <= request)
        low++;
      if (result_time[lane][index] + cycles(RESULT_MAX_CYCLES) > core_epoch
          && result_time[lane][index] + cycles(RESULT_MIN_CYCLES) <= acknowledge)
        high++;
    end
  endfunction

  // senders
  longint offered [LANES];
  bit measuring_rate = 0;

  // Words that a lane's port takes in its receive reset: random, and at stale_edge (and the edge after it, for a
  // pattern that spans two words) the marker pattern. The edges are those at which the top's capture register
  // takes the word.
  int stale_lane = -1;
  longint stale_from;
  longint stale_to;
  longint stale_edge;
  logic [199:0] stale_block;

  function automatic logic [99:0] random_word();
    logic [127:0] bits;
    /* verilator unroll_disable */
    for (int part = 0; part < 4; part++)
      bits[32 * part +: 32] = random_next(LANES);
    return bits[99:0];
  endfunction

  function automatic logic [99:0] stale_word(longint capture_edge);
    if (capture_edge == stale_edge)
      return stale_block[99:0];
    if (capture_edge == stale_edge + 1)
      return stale_block[199:100];
    return random_word();
  endfunction

  // one process serves every sender, so that the encoder is not repeated for each lane
  logic [7:0] rx_clk_before = 0;
  logic [99:0] next_word [LANES];

  always @(rx_clk) begin : senders
    longint word;
    longint first_bit;
    longint number;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rx_clk[lane] || rx_clk_before[lane])
        continue;
      word = words_presented[lane];
      word_sampled[lane][word % WORD_RING] = $realtime;
      rx_edges[lane]++;
      rx_edge_time[lane][rx_edges[lane] % EDGE_RING] = $realtime;
      word_edge[lane][word % WORD_RING] = rx_edges[lane];
      captured_word[lane] = rx_data[lane];
      first_bit = stream_start[lane] + 100 * word;
      number = (first_bit + 99 - 5439) / 5440;
      if (first_bit + 99 >= 5439 && 5440 * number + 5439 >= first_bit)
        codeword_ended(lane, number, $realtime);
      if (measuring_rate)
        offered[lane]++;
      words_presented[lane] = word + 1;
      next_word[lane] = build_word(lane, word + 1);
      if (lane == stale_lane && rx_edges[lane] + 1 >= stale_from && rx_edges[lane] + 1 <= stale_to)
        next_word[lane] = stale_word(rx_edges[lane] + 1);
      if (lane == trace_lane)
        $display("%0.3f rx %0d: word %0d %025h", $realtime, lane, word + 1, next_word[lane]);
    end
    rx_clk_before = rx_clk;
  end

  // each word is driven 200 ps after its clock edge
  for (genvar lane = 0; lane < LANES; lane++) begin : drive
    always @(posedge rx_clk[lane]) begin
      #0.2;
      rx_data[lane] = next_word[lane];
    end
  end

  function automatic longint rx_edges_before(int lane, realtime limit);
    longint edge_index;
    edge_index = rx_edges[lane];
    while (edge_index > 0 && rx_edge_time[lane][edge_index % EDGE_RING] >= limit)
      edge_index--;
    return edge_index;
  endfunction

  // Exact result timing. A codeword's degree is registered at a fixed rx_clk edge, the result toggle moves at the
  // next one, the partition registers cw_valid at the third core_clk edge after that, and a window that this
  // result ends shows on fec_degraded at the fifth core_clk edge after cw_valid (the specification, sections
  // Key-equation solver, Result crossing and Degraded-SER monitor). So fec_degraded must show the model's flag
  // after every result whose eighth core_clk edge after its toggle has passed, and after no other, at every edge.
  localparam int FLAG_EDGES = 8;

  int timing_failures [LANES];
  int solver_edge_counts [34:36];
  int eb_fill_counts [0:15];

  function automatic void timing_fail(int lane, string message);
    timing_failures[lane]++;
    if (timing_failures[lane] <= 3)
      fail($sformatf("lane %0d: %s", lane, message));
  endfunction

  function automatic void check_flag_timing(int lane, realtime edge_time);
    longint toggle_edge;
    int index;
    while (flag_results[lane] < results[lane]) begin
      index = flag_results[lane];
      toggle_edge = result_edge[lane][index] + 1;
      if (rx_edges[lane] < toggle_edge || edge_time - rx_edge_time[lane][toggle_edge % EDGE_RING] < cycles(FLAG_EDGES - 1))
        break;
      flag_results[lane]++;
      solver_edge_counts[result_solver_edges[lane][index]]++;
    end
    if (fec_degraded[lane] !== ser_flag_after[lane][flag_results[lane]]) begin
      index = flag_results[lane] > 0 ? flag_results[lane] - 1 : 0;
      timing_fail(lane, $sformatf("fec_degraded is %b, the model's flag after %0d results is %b (the last of them has degree %0d, registered %0d rx_clk edges after its last word)",
                                  fec_degraded[lane], flag_results[lane], ser_flag_after[lane][flag_results[lane]],
                                  result_length[lane][index], result_solver_edges[lane][index]));
    end
  endfunction

  always @(posedge core_clk) begin : flag_timing
    realtime edge_time;
    #0.3;
    edge_time = $realtime - 0.3;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      if (timing_checked[lane] && core_defined)
        check_flag_timing(lane, edge_time);
  end

  // The elastic buffer's fill at a read is the number of words written before the reading core_clk edge and not
  // read at it or earlier (the specification, section Synchronized fill). A word read at edge n is registered on
  // phy_tx_data at edge n + 6, and an aligned word is written at the fifth rx_clk edge after the top's receive
  // capture register takes the word that holds its first bit, so the fill is the count of rx_clk edges between.
  // A transmit path one register longer or shorter therefore shows as a fill of one word more or less.
  localparam int READ_TO_TX_EDGES = TX_PATH_REGISTERS - 1;

  function automatic void check_buffer_fill(int lane, int source, longint position);
    longint word;
    longint written;
    longint fill;
    realtime read_time;
    word = (10 * position - stream_start[source]) / 100;
    if (words_presented[source] - word >= WORD_RING)
      return;
    read_time = $realtime - 0.3 - cycles(READ_TO_TX_EDGES);
    written = word_edge[source][word % WORD_RING] + 1 + EB_WRITE_EDGES;
    fill = rx_edges_before(source, read_time) - written;
    eb_fill_counts[fill < 0 ? 0 : (fill > 15 ? 15 : fill)]++;
    if (fill != EB_FILL)
      timing_fail(source, $sformatf("the elastic buffer held %0d words after reading the word at symbol %0d, sent on tx lane %0d, expected %0d with %0d registers from the read to phy_tx_data",
                                    fill, position, lane, EB_FILL, TX_PATH_REGISTERS));
  endfunction

  task automatic start_traffic(int spacing, longint seed = 0);
    random_state[LANES] = 64'hD1B54A32D192ED03 ^ 64'(part_name.len()) ^ (seed << 20);
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      random_state[lane] = 64'h9E3779B97F4A7C15 ^ (64'(lane + 1) * 64'hBF58476D1CE4E5B9) ^ 64'(part_name.len()) ^ (seed << 20);
      void'(random_next(lane));
      marker_spacing_sent[lane] = spacing;
      old_spacing_sent[lane] = spacing;
      marker_base[lane] = 0;
      old_marker_base[lane] = 0;
      false_marker[lane] = -1;
      blank_first[lane] = -1;
      blank_pattern[lane] = 0;
      loss_marker[lane] = -1;
      loss_from[lane] = -1;
      loss_to[lane] = -1;
      loss_word[lane] = -1;
      loss_seen[lane] = 0;
      stream_start[lane] = 5440 + random_below(lane, 5440 * spacing);

      // lane 0 takes its aligned words at bit 0 of the marker window, the others mostly further on
      if (lane == 0)
        stream_start[lane] -= stream_start[lane] % 20;
      generated[lane] = 0;
      words_presented[lane] = 0;
      measuring[lane] = 0;
      measure_from[lane] = 0;
      lock_pending[lane] = -1;
      lock_uncertain_until[lane] = 1.0e9;
      results[lane] = 0;
      flag_results[lane] = 0;
      timing_checked[lane] = 0;
      sweep_next[lane] = 0;
      sweep_uncorrectable[lane] = lane * 42 + 41;
      ser_reset_model(lane);
      rx_data[lane] = build_word(lane, 0);
    end
    traffic_ready = 1;
  endtask

  // observed flags
  bit flag_seen [LANES];
  realtime flag_changed [LANES];
  int result_low_pointer [LANES];
  int result_high_pointer [LANES];
  int flag_failures [LANES];

  always @(posedge core_clk) begin : flag_monitor
    #0.3;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_defined && fec_degraded[lane] !== flag_seen[lane]) begin
        flag_seen[lane] = fec_degraded[lane];
        flag_changed[lane] = $realtime;
        if (ser_checked[lane] && fec_degraded[lane] && ser_window_end[lane] > 0) begin
          if ($realtime - ser_window_end[lane] > cycles(ser_late_cycles))
            ser_late_cycles = ($realtime - ser_window_end[lane]) / period;
        end
      end
      while (result_low_pointer[lane] < results[lane]
             && result_time[lane][result_low_pointer[lane]] + cycles(RESULT_MAX_CYCLES + 2) <= $realtime)
        result_low_pointer[lane]++;
      while (result_high_pointer[lane] < results[lane]
             && result_time[lane][result_high_pointer[lane]] + cycles(RESULT_MIN_CYCLES) <= $realtime)
        result_high_pointer[lane]++;
      if (ser_checked[lane]) begin : compare
        bit allowed;
        allowed = 0;
        /* verilator unroll_disable */
        for (int index = result_low_pointer[lane]; index <= result_high_pointer[lane]; index++)
          if (ser_flag_after[lane][index] == fec_degraded[lane])
            allowed = 1;
        if (!allowed)
          flag_failures[lane]++;
        if (!allowed && flag_failures[lane] <= 3)
          fail($sformatf("fec_degraded[%0d] is %b, the model gives %b after %0d to %0d results", lane, fec_degraded[lane],
                         ser_flag_after[lane][result_high_pointer[lane]], result_low_pointer[lane], result_high_pointer[lane]));
      end
    end
  end

  // transmit checker: every word against the aligned words of its source
  int tx_source [LANES];
  int tx_old_source [LANES];
  realtime map_window_from [LANES];
  realtime map_window_to [LANES];
  bit tx_synced [LANES];
  int tx_synced_source [LANES];
  longint tx_position [LANES];
  longint tx_last_position [LANES];
  int tx_last_source [LANES];
  longint tx_codeword [LANES];
  bit tx_whole [LANES];
  int tx_symbols [LANES][N_SYMBOLS];
  realtime tx_status_time [LANES];
  realtime tx_marker_time [LANES];
  bit tx_status_flag [LANES];
  bit tx_status_flag_stable [LANES];
  realtime disrupt_until [LANES];
  realtime source_disrupt_until [LANES];
  bit settings_reloading [LANES];
  bit decode_markers = 0;
  bit tx_checking = 1;
  // capture and port 2, marker window 3, buffer write 1 and fill at most 7, transmit path, phase 1
  int latency_limit = 14 + TX_PATH_REGISTERS;
  int trace_lane = -1;

  longint tx_delivered [LANES];
  longint tx_window_delivered [LANES];
  longint tx_fill [LANES];
  longint tx_markers [LANES];
  longint tx_locked_markers [LANES];
  longint tx_clean_markers [LANES];
  longint tx_decoded_markers [LANES];
  longint tx_codewords [LANES];
  longint tx_syncs [LANES];
  realtime tx_first_data [LANES];
  realtime tx_last_sync [LANES];
  int tx_failures [LANES];
  int latency_max = 0;
  int latency_min = 1000;
  int lock_edges [LANES] = '{default: -1};

  function automatic void tx_fail(int lane, string message);
    tx_failures[lane]++;
    if (tx_failures[lane] <= 4)
      fail($sformatf("tx lane %0d: %s", lane, message));
  endfunction

  function automatic bit patchable(int source, longint symbol);
    int position;
    position = symbol % N_SYMBOLS;
    return cw_marker[source][(symbol / N_SYMBOLS) % RING] && (position == 6 || position >= K_SYMBOLS);
  endfunction

  function automatic bit is_fill(logic [99:0] word);
    return word == FILL_WORD;
  endfunction

  function automatic bit disruption_allowed(int lane, int source);
    return $realtime < disrupt_until[lane] || $realtime < source_disrupt_until[source];
  endfunction

  function automatic longint newest_symbol(int source);
    return (stream_start[source] + 100 * words_presented[source]) / 10 - 1;
  endfunction

  // the word matches the source at position, except for a status change and its parity change in each codeword
  function automatic bit word_matches(int source, longint position, logic [99:0] word);
    int difference;
    int index;
    bit [3:0] statuses;
    if (position < 0 || position + 9 > newest_symbol(source) || position / N_SYMBOLS + RING <= generated[source])
      return 0;
    statuses = 4'hF;
    /* verilator unroll_disable */
    for (int k = 0; k < 10; k++) begin
      if ((position + k) % N_SYMBOLS == 0) begin
        if (statuses == 0)
          return 0;
        statuses = 4'hF;
      end
      difference = word[10 * k +: 10] ^ sent_symbol(source, position + k);
      if (!patchable(source, position + k)) begin
        if (difference != 0)
          return 0;
        continue;
      end
      index = (position + k) % N_SYMBOLS;
      /* verilator unroll_disable */
      for (int status = 0; status < 4; status++)
        if ((index == 6 ? status : parity_change[status][index - K_SYMBOLS]) != difference)
          statuses[status] = 0;
    end
    return statuses != 0;
  endfunction

  // for a word that is not on the aligned grid, where it is
  function automatic string off_grid(int source, logic [99:0] word);
    longint newest;
    newest = newest_symbol(source) - 9;
    /* verilator unroll_disable */
    for (longint position = newest; position > newest - 4000 && position >= 0; position--)
      if (word_matches(source, position, word))
        return $sformatf(" (it is at symbol %0d, %0d words back, off the grid by %0d symbols)", position,
                         (newest - position) / 10, ((position - aligned_grid(source)) % 10 + 10) % 10);
    return "";
  endfunction

  function automatic longint find_word(int source, logic [99:0] word, longint after);
    longint newest;
    longint position;
    newest = newest_symbol(source) - 9;
    position = newest - ((newest - aligned_grid(source)) % 10 + 10) % 10;
    /* verilator unroll_disable */
    for (int step = 0; step < 400 && position > after; step++) begin
      if (word_matches(source, position, word))
        return position;
      position -= 10;
    end
    return -1;
  endfunction

  function automatic int status_choices(int lane, int source);
    int choices;
    bit lock_known;
    lock_known = tx_status_time[lane] >= lock_uncertain_until[source];
    choices = 0;
    /* verilator unroll_disable */
    for (int status = 0; status < 4; status++) begin
      if (lock_known && status[1] != 1)
        continue;
      if (tx_status_flag_stable[lane] && status[0] != tx_status_flag[lane])
        continue;
      choices |= 1 << status;
    end

    // while a lane's spacing is reloaded, a marker codeword where the lane expects none passes unchanged
    if (settings_reloading[source])
      choices |= 1;
    return choices;
  endfunction

  function automatic void check_codeword(int lane, int source, longint number);
    int slot;
    int status;
    int difference;
    int choices;
    slot = number % RING;
    tx_codewords[lane]++;
    if (cw_number[source][slot] != number) begin
      tx_fail(lane, "checker fell behind the sender");
      return;
    end
    if (!cw_marker[source][slot])
      return;
    tx_markers[lane]++;
    status = tx_symbols[lane][6] ^ sent[source][slot][6];
    choices = status_choices(lane, source);
    if (status > 3 || !choices[status]) begin
      tx_fail(lane, $sformatf("marker codeword %0d of lane %0d carries status change %03h, allowed set %b (flag %b, stable %b)",
                              number, source, status, choices[3:0], tx_status_flag[lane], tx_status_flag_stable[lane]));
      return;
    end
    /* verilator unroll_disable */
    for (int index = 0; index < PARITY; index++) begin
      difference = tx_symbols[lane][K_SYMBOLS + index] ^ sent[source][slot][K_SYMBOLS + index];
      if (difference != parity_change[status][index]) begin
        tx_fail(lane, $sformatf("marker codeword %0d: parity symbol %0d changed by %03h, status %0d needs %03h",
                                number, index, difference, status, parity_change[status][index]));
        return;
      end
    end
    if (status[1])
      tx_locked_markers[lane]++;
    if (cw_error_count[source][slot] == 0) begin
      /* verilator unroll_disable */
      for (int symbol = 0; symbol < N_SYMBOLS; symbol++)
        work[symbol] = tx_symbols[lane][symbol];
      syndromes_of_work();
      if (!syndromes_zero())
        tx_fail(lane, $sformatf("marker codeword %0d has non-zero syndromes after the patch", number));
      tx_clean_markers[lane]++;
    end else if (decode_markers && cw_length[source][slot] <= CORRECTABLE) begin

      // the far end corrects the link errors and reads the new status
      /* verilator unroll_disable */
      for (int symbol = 0; symbol < N_SYMBOLS; symbol++)
        work[symbol] = tx_symbols[lane][symbol];
      if (!decode_work())
        tx_fail(lane, $sformatf("marker codeword %0d does not decode", number));
      else begin
        /* verilator unroll_disable */
        for (int symbol = 0; symbol < N_SYMBOLS; symbol++) begin
          difference = sent[source][slot][symbol];
          /* verilator unroll_disable */
          for (int error = 0; error < cw_error_count[source][slot]; error++)
            if (cw_error_position[source][slot][error] == symbol)
              difference ^= cw_error_value[source][slot][error];
          if (symbol == 6)
            difference ^= status;
          if (symbol >= K_SYMBOLS)
            difference ^= parity_change[status][symbol - K_SYMBOLS];
          if (work[symbol] != difference) begin
            tx_fail(lane, $sformatf("marker codeword %0d decodes to %03h in symbol %0d, expected %03h", number, work[symbol], symbol, difference));
            break;
          end
        end
        if (work[6] != status)
          tx_fail(lane, $sformatf("marker codeword %0d: the far end decodes status %03h, inserted %0d", number, work[6], status));
        tx_decoded_markers[lane]++;
      end
    end
  endfunction

  function automatic void accept_word(int lane, int source, longint position, logic [99:0] word);
    longint symbol;
    longint number;
    int index;
    /* verilator unroll_disable */
    for (int k = 0; k < 10; k++) begin
      symbol = position + k;
      number = symbol / N_SYMBOLS;
      index = symbol % N_SYMBOLS;
      if (number != tx_codeword[lane]) begin
        tx_codeword[lane] = number;
        tx_whole[lane] = index == 0;
      end
      tx_symbols[lane][index] = word[10 * k +: 10];
      if (word[10 * k +: 10] != sent_symbol(source, symbol) && !tx_whole[lane])
        tx_fail(lane, $sformatf("symbol %0d of codeword %0d changed by %03h after a restart (status 2 or 3 would change it by %03h or %03h)",
                                index, number, word[10 * k +: 10] ^ sent_symbol(source, symbol),
                                index >= K_SYMBOLS ? parity_change[2][index - K_SYMBOLS] : 0,
                                index >= K_SYMBOLS ? parity_change[3][index - K_SYMBOLS] : 0));
      if (index == 6) begin
        if (cw_marker[source][number % RING])
          tx_marker_time[lane] = $realtime;
        tx_status_time[lane] = $realtime;
        tx_status_flag[lane] = flag_seen[source];
        tx_status_flag_stable[lane] = $realtime - flag_changed[source] > cycles(24);
      end
      if (index == N_SYMBOLS - 1 && tx_whole[lane])
        check_codeword(lane, source, number);
    end
    if (timing_checked[source])
      check_buffer_fill(lane, source, position);
    tx_position[lane] = position + 10;
    tx_last_position[lane] = position;
    tx_last_source[lane] = source;
    tx_delivered[lane]++;
    if (measuring_rate)
      tx_window_delivered[lane]++;
  endfunction

  // The fill at the first read after every restart is half the depth at any phase (the specification, section
  // Synchronized fill). Each lock therefore delivers its first word the same number of core_clk cycles after the
  // cycle in which the receive word that completes it was sampled, whatever the rx_clk phase has become.
  function automatic void check_lock_edges(int lane, int source, longint position);
    longint word;
    longint edges;
    realtime now;
    realtime sampled;
    word = (10 * position + 99 - stream_start[source]) / 100;
    if (words_presented[source] - word >= WORD_RING)
      return;

    // inside a cast, Verilator 5.046 reads $realtime as whole ns, so both times pass through variables
    now = $realtime;
    sampled = word_sampled[source][word % WORD_RING];
    edges = longint'(now * 1000.0) / longint'(period * 1000.0) - longint'(sampled * 1000.0) / longint'(period * 1000.0);
    if (lock_edges[source] < 0)
      lock_edges[source] = edges;
    else if (edges != lock_edges[source])
      tx_fail(lane, $sformatf("lane %0d's first word after a lock took %0d core_clk edges, %0d at its first lock", source,
                              edges, lock_edges[source]));
  endfunction

  function automatic void synchronize(int lane, logic [99:0] word);
    int source;
    longint position;
    longint after;
    longint expected;
    int latency;
    source = tx_source[lane];
    after = tx_last_source[lane] == source ? tx_last_position[lane] : -1;
    position = find_word(source, word, after);
    if (lane == trace_lane)
      $display("%0.3f sync tx %0d at %0d (codeword %0d symbol %0d), newest %0d, after %0d", $realtime, lane, position,
               position / N_SYMBOLS, position % N_SYMBOLS, newest_symbol(source), after);
    if (position < 0 && $realtime < map_window_to[lane]) begin
      source = tx_old_source[lane];
      after = tx_last_source[lane] == source ? tx_last_position[lane] : -1;
      position = find_word(source, word, after);
    end
    if (position < 0) begin
      position = find_word(tx_source[lane], word, -1);
      if (position >= 0)
        tx_fail(lane, $sformatf("word at symbol %0d of lane %0d again, after %0d", position, tx_source[lane], tx_last_position[lane]));
      else
        tx_fail(lane, $sformatf("word %025h is in no recent aligned word of lane %0d%s", word, tx_source[lane],
                                off_grid(tx_source[lane], word)));
      return;
    end
    if ($realtime < map_window_to[lane] && source == tx_source[lane] && tx_source[lane] != tx_old_source[lane]
        && $realtime < map_window_from[lane])
      tx_fail(lane, "the new source appeared before the LANE_MAP write");
    if (lock_pending[source] >= 0) begin
      expected = (N_SYMBOLS * lock_pending[source]) - (((N_SYMBOLS * lock_pending[source]) - aligned_grid(source)) % 10 + 10) % 10;
      if (position != expected)
        tx_fail(lane, $sformatf("lane %0d starts at symbol %0d, expected the word of lock marker codeword %0d at %0d",
                                source, position, lock_pending[source], expected));
      latency = ($realtime - word_sampled[source][((N_SYMBOLS * lock_pending[source] * 10 - stream_start[source]) / 100) % WORD_RING]) / period;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_limit)
        tx_fail(lane, $sformatf("first word of lane %0d took %0d cycles from phy_rx_data", source, latency));
      check_lock_edges(lane, source, position);
      lock_pending[source] = -1;
    end
    tx_synced[lane] = 1;
    tx_synced_source[lane] = source;
    tx_syncs[lane]++;
    tx_last_sync[lane] = $realtime;
    if (tx_first_data[lane] == 0)
      tx_first_data[lane] = $realtime;
    tx_codeword[lane] = -1;
    accept_word(lane, source, position, word);
  endfunction

  // the word in which the last allowed miss is found carries valid = 0, so every word before it is delivered
  function automatic void lock_loss_seen(int lane, int source);
    if (loss_word[source] < 0 || loss_seen[source] > 0)
      return;
    loss_seen[source] = $realtime;
    if (tx_last_position[lane] != loss_word[source] - 10)
      tx_fail(lane, $sformatf("lane %0d stops after the word at symbol %0d, expected the last word before missed marker codeword %0d, at %0d",
                              source, tx_last_position[lane], loss_marker[source], loss_word[source] - 10));
  endfunction

  function automatic void check_tx_word(int lane, logic [99:0] word);
    int source;
    if (lane == trace_lane) begin : trace
      logic [99:0] expected;
      /* verilator unroll_disable */
      for (int k = 0; k < 10; k++)
        expected[10 * k +: 10] = sent_symbol(tx_synced_source[lane], tx_position[lane] + k);
      $display("%0.3f tx %0d: %025h synced %b source %0d position %0d (codeword %0d symbol %0d), difference %025h", $realtime,
               lane, word, tx_synced[lane], tx_synced_source[lane], tx_position[lane], tx_position[lane] / N_SYMBOLS,
               tx_position[lane] % N_SYMBOLS, word ^ expected);
    end
    if (is_fill(word)) begin
      tx_fill[lane]++;
      if (tx_synced[lane]) begin
        lock_loss_seen(lane, tx_synced_source[lane]);
        if (!disruption_allowed(lane, tx_synced_source[lane]))
          tx_fail(lane, $sformatf("fill word after %0d words of lane %0d", tx_delivered[lane], tx_synced_source[lane]));
        tx_synced[lane] = 0;
      end
      return;
    end
    if (tx_synced[lane]) begin
      source = tx_synced_source[lane];
      if (word_matches(source, tx_position[lane], word) && !($realtime >= map_window_to[lane] && source != tx_source[lane])) begin
        accept_word(lane, source, tx_position[lane], word);
        return;
      end
      if (!disruption_allowed(lane, source) && !($realtime < map_window_to[lane]))
        tx_fail(lane, $sformatf("word differs from symbol %0d of lane %0d: %025h", tx_position[lane], source, word));
      tx_synced[lane] = 0;
    end
    synchronize(lane, word);
  endfunction

  always @(posedge core_clk) begin : transmit
    #0.3;
    if (traffic_ready && core_defined && tx_checking)
      for (int lane = 0; lane < LANES; lane++)
        check_tx_word(lane, tx_data[lane]);
  end

  // register port: four-phase requester and protocol monitor
  bit      raise_at_once = 0;
  realtime ack_low_seen = -100;
  int      accesses = 0;

  // one agent process drives the port, so that its code is not repeated at every call
  bit      agent_start = 0;
  bit      agent_write;
  int      agent_address;
  int      agent_data;
  int      agent_read_data;
  bit      agent_refused;
  realtime agent_request_time;
  realtime agent_ack_time;

  task automatic csr_access(input bit write, input int address, input int data, output int read_data,
                            output bit refused, output realtime request_time, output realtime ack_time);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_start = 1;
    wait (!agent_start);
    read_data = agent_read_data;
    refused = agent_refused;
    request_time = agent_request_time;
    ack_time = agent_ack_time;
  endtask

  always begin : register_agent
    int waited;
    wait (agent_start);
    agent_read_data = 0;
    agent_refused = 1;
    if (raise_at_once)
      raise_at_once = 0;
    else if ($realtime - ack_low_seen < 0.5)
      #1;
    else begin
      @(posedge reg_clk);
      #2;
    end
    csr_write = agent_write;
    csr_addr = agent_address;
    csr_wdata = agent_write ? agent_data : 32'hDEAD0000 | agent_address;
    csr_req = 1;
    agent_request_time = $realtime;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
    end while (!csr_ack && waited < 400);
    if (!csr_ack) begin
      fail($sformatf("no acknowledge for %s of %03h", agent_write ? "a write" : "a read", agent_address));
      csr_req = 0;
      agent_ack_time = $realtime;
      reg_cycles(4);
    end else begin
      agent_ack_time = $realtime;
      agent_read_data = csr_rdata;
      agent_refused = csr_error;
      #1;
      csr_req = 0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        #1;
        waited++;
      end while (csr_ack && waited < 400);
      if (csr_ack)
        fail($sformatf("acknowledge of %03h never falls", agent_address));
      ack_low_seen = $realtime;
      accesses++;
    end
    agent_start = 0;
  end

  bit      request_at_edge;
  bit      ack_before = 0;
  bit      error_before;
  logic [31:0] data_before;
  int      protocol_failures = 0;
  bit      reg_quiet = 0;
  int      reset_edges = 0;
  int      released_edges = 1000;

  always @(posedge reg_clk) begin : protocol_monitor
    request_at_edge = csr_req;
    #1;
    if (!reg_rst_n) begin
      reset_edges++;
      released_edges = 0;
    end else begin
      reset_edges = 0;
      if (released_edges < 1000)
        released_edges++;
    end
    if (reset_edges >= RESET_EDGES)
      reg_defined = 1;
    reg_quiet = !reg_rst_n || released_edges <= 2;
    if (reg_defined) begin
      if (csr_ack && ((!reg_rst_n && reset_edges >= RESET_EDGES) || (reg_rst_n && released_edges <= 2)) && first_few(protocol_failures))
        fail("csr_ack high while the register side is in reset or just after it");
      if (csr_ack && !ack_before && !request_at_edge && first_few(protocol_failures))
        fail("csr_ack rose without csr_req");
      if (!csr_ack && ack_before && request_at_edge && !reg_quiet && first_few(protocol_failures))
        fail("csr_ack fell while csr_req was high");
      if (csr_ack && ack_before && (csr_rdata !== data_before || csr_error !== error_before) && first_few(protocol_failures))
        fail("csr_rdata or csr_error changed while csr_ack was high");
      if (csr_ack && (csr_error || csr_write) && csr_rdata !== 0 && first_few(protocol_failures))
        fail($sformatf("csr_rdata is %08h on a write or a refused request", csr_rdata));
      if ((csr_ack === 1'bx || csr_error === 1'bx) && reg_rst_n && first_few(protocol_failures))
        fail("csr_ack or csr_error unknown");
    end
    ack_before = csr_ack;
    error_before = csr_error;
    data_before = csr_rdata;
  end

  // register expectations
  function automatic int register_mask(int address);
    int offset;
    if (address >= 'h100 && address < 'h180) begin
      offset = address & 'hF;
      case (offset)
        0: return 'hFFFF;
        1: return 'hF;
        2, 3, 4: return 'hFFFFFF;
        5: return 'hFF;
        default: return 0;
      endcase
    end
    case (address)
      LANE_MAP: return 'hFFFFFF;
      WATCHDOG: return 'hFFFF;
      HIST_SLOT_LENGTH: return 'hFFFFFF;
      default: return 0;
    endcase
  endfunction

  task automatic write_register(int address, int data);
    int read_data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    csr_access(1, address, data, read_data, refused, request_time, ack_time);
    if (refused)
      fail($sformatf("write of %08h to %03h refused", data, address));
  endtask

  task automatic read_register(int address, output int data, output realtime request_time, output realtime ack_time);
    bit refused;
    csr_access(0, address, 0, data, refused, request_time, ack_time);
    if (refused)
      fail($sformatf("read of %03h refused", address));
  endtask

  task automatic expect_register(int address, int expected);
    int data;
    realtime request_time;
    realtime ack_time;
    read_register(address, data, request_time, ack_time);
    if (data != expected)
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic expect_refused(bit write, int address);
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    csr_access(write, address, 'h5A5A5A5A, data, refused, request_time, ack_time);
    if (!refused)
      fail($sformatf("%s of %03h not refused", write ? "write" : "read", address));
  endtask

  task automatic expect_count(int lane);
    int data;
    int low;
    int high;
    realtime request_time;
    realtime ack_time;
    read_register(lane_register(CW_COUNT, lane), data, request_time, ack_time);
    result_bounds(lane, request_time, ack_time, low, high);
    if (data < low || data > high)
      fail($sformatf("CW_COUNT of lane %0d is %0d, expected %0d to %0d", lane, data, low, high));
  endtask

  // with a slot length of 0 every result since the core reset is in slot 0
  task automatic expect_bin_since_reset(int lane, int bin);
    int data;
    int low;
    int high;
    realtime request_time;
    realtime ack_time;
    read_register(hist_address(lane, 0, bin), data, request_time, ack_time);
    result_bounds(lane, request_time, ack_time, low, high, bin);
    if (data < low || data > high)
      fail($sformatf("lane %0d bin %0d reads %0d since the core reset, expected %0d to %0d", lane, bin, data, low, high));
  endtask

  task automatic check_status(input bit [7:0] locked_known, input bit [7:0] locked, input bit [7:0] reading_known,
                              input bit [7:0] reading);
    int data;
    realtime request_time;
    realtime ack_time;
    bit [7:0] flags_before;
    flags_before = fec_degraded;
    read_register(LANE_STATUS, data, request_time, ack_time);
    if (((data[7:0] ^ locked) & locked_known) != 0)
      fail($sformatf("LANE_STATUS locked %08b, expected %08b where known (%08b)", data[7:0], locked, locked_known));
    if (((data[23:16] ^ reading) & reading_known) != 0)
      fail($sformatf("LANE_STATUS reading %08b, expected %08b where known (%08b)", data[23:16], reading, reading_known));
    if (flags_before == fec_degraded && data[15:8] != fec_degraded)
      fail($sformatf("LANE_STATUS degraded %08b, fec_degraded %08b", data[15:8], fec_degraded));
    if (data[31:24] != 0)
      fail("LANE_STATUS unused bits set");
  endtask

  // bring-up: register side, core side, marker settings while the receive sides are still in reset, then each lane
  int spacing_programmed [LANES];
  int misses_programmed [LANES];

  task automatic program_markers();
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(lane_register(MARKER_SPACING, lane), spacing_programmed[lane]);
      if (misses_programmed[lane] != 3)
        write_register(lane_register(LOCK_MISSES, lane), misses_programmed[lane]);
    end
  endtask

  task automatic wait_core_ready(realtime released);
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    int tries;
    tries = 0;
    do begin
      csr_access(0, ID, 0, data, refused, request_time, ack_time);
      tries++;
    end while (refused && tries < 200);
    if (refused)
      fail("the core side never serves requests after its reset");
    else if (request_time - released < cycles(256))
      fail($sformatf("a request %0.1f cycles after the core reset was served, before the histograms can be clear",
                     (request_time - released) / period));
    else if (data != 'h50434D31)
      fail($sformatf("ID reads %08h", data));
  endtask

  // The receive clocks run while the resets act and then, in most runs, stop until the lanes start, as a CDR's
  // clock would before the link trains. The register and core bring-up then simulates faster.
  bit rx_clocks_held = 1;

  // A run of several parts starts each part from every reset at once. The checks of the part before stop first,
  // and stopped receive clocks run again so that the receive resets act.
  task automatic reset_all(int spacing, longint seed = 0);
    tx_checking = 0;
    ser_checked = '{default: 0};
    timing_checked = '{default: 0};
    core_rst_n = 0;
    rx_rst_n = 0;
    reg_rst_n = 0;
    if (rx_running != 8'hFF) begin
      rx_restart_ps = rx_phase_ps;
      rx_running = 8'hFF;
    end
    stale_lane = -1;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      tx_source[lane] = lane;
      tx_old_source[lane] = lane;
      tx_last_source[lane] = -1;
      tx_codeword[lane] = -1;
      map_window_to[lane] = 0;
      disrupt_until[lane] = 0;
      source_disrupt_until[lane] = 0;
      settings_reloading[lane] = 0;
      spacing_programmed[lane] = spacing;
      misses_programmed[lane] = 3;
      result_low_pointer[lane] = 0;
      result_high_pointer[lane] = 0;

      // a new stream can take its aligned words at another bit of the window, which moves the first word after a
      // lock by an edge
      lock_edges[lane] = -1;
    end
    start_traffic(spacing, seed);
    reg_cycles(6);
    if (rx_clocks_held)
      rx_running = 0;
    tx_synced = '{default: 0};
    tx_checking = 1;
  endtask

  // the core side is still in reset, so a request in the first register cycle is refused
  task automatic release_register_side();
    @(posedge reg_clk);
    #2;
    if (!reg_defined)
      fail("the register reset is released before it has certainly acted");
    reg_rst_n = 1;
    raise_at_once = 1;
    expect_refused(1, lane_register(MARKER_SPACING, 0));
  endtask

  task automatic release_core_side();
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    realtime released;
    @(posedge core_clk);
    #0.3;
    if (!core_defined)
      fail("the core reset is released before it has certainly acted");
    core_rst_n = 1;
    released = $realtime;
    core_epoch = released;
    csr_access(0, ID, 0, data, refused, request_time, ack_time);
    if (!refused)
      fail("a request in the first cycle after the core reset was served");
    wait_core_ready(released);
    program_markers();
  endtask

  // release a lane's receive reset well away from a marker, so that the lock marker is known
  bit [7:0] false_candidate = 0;

  function automatic bit release_if_safe(int lane);
    longint word;
    longint position;
    longint previous;
    longint next;
    word = words_presented[lane];
    position = stream_start[lane] + 100 * word;
    previous = position / 5440;
    while (!is_marker(lane, previous))
      previous--;
    next = next_marker_after(lane, position / 5440);
    if (false_candidate[lane]) begin

      // the pattern in the data codeword ahead of the next marker is taken as a candidate, which hides
      // that marker and fails a spacing later, so the lane locks two markers on
      if (word - start_word_of(lane, previous) < 20 || start_word_of(lane, next - 1) - word < 20)
        return 0;
      false_marker[lane] = next - 1;
      false_candidate[lane] = 0;
      next = next_marker_after(lane, next - 1 + marker_spacing_sent[lane]);
    end else if (word - start_word_of(lane, previous) < 20 || start_word_of(lane, next) - word < 40)
      return 0;
    rx_rst_n[lane] = 1;
    measure_from[lane] = next_marker_after(lane, next);
    measuring[lane] = 1;
    lock_pending[lane] = measure_from[lane];
    lock_uncertain_until[lane] = 1.0e9;
    source_disrupt_until[lane] = 0;
    return 1;
  endfunction

  task automatic release_receive_sides(bit [7:0] lanes);
    bit [7:0] waiting;
    waiting = lanes;
    while (waiting != 0) begin
      @(posedge core_clk);
      #0.3;
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++)
        if (waiting[lane] && release_if_safe(lane))
          waiting[lane] = 0;
    end
  endtask

  task automatic release_receive_side(int lane);
    release_receive_sides(8'h1 << lane);
  endtask

  task automatic assert_receive_reset(int lane);
    @(posedge rx_clk[lane]);
    #0.3;
    rx_rst_n[lane] = 0;
    stop_measuring(lane);
    source_disrupt_until[lane] = 1.0e9;
  endtask

  task automatic wait_synchronized(bit [7:0] lanes, int limit);
    int waited;
    bit done;
    waited = 0;
    do begin
      core_cycles(8);
      waited += 8;
      done = 1;
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && (!tx_synced[lane] || lock_pending[tx_source[lane]] >= 0))
          done = 0;
    end while (!done && waited < limit);
    if (!done)
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && (!tx_synced[lane] || lock_pending[tx_source[lane]] >= 0))
          fail($sformatf("tx lane %0d carries no data %0d cycles on", lane, limit));
  endtask

  // wait for marker codewords patched with the lock bit set, on every lane of the set
  task automatic wait_markers(bit [7:0] lanes, int count, int limit);
    longint markers_before [LANES];
    int waited;
    bit done;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      markers_before[lane] = tx_locked_markers[lane];
    waited = 0;
    do begin
      core_cycles(8);
      waited += 8;
      done = 1;
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && tx_locked_markers[lane] < markers_before[lane] + count)
          done = 0;
    end while (!done && waited < limit);
    if (!done)
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && tx_locked_markers[lane] < markers_before[lane] + count)
          fail($sformatf("tx lane %0d passed %0d of %0d locked marker codewords in %0d cycles", lane,
                         tx_locked_markers[lane] - markers_before[lane], count, limit));
  endtask

  task automatic bring_up(int spacing);
    reset_all(spacing);
    release_register_side();
    release_core_side();
  endtask

  task automatic start_lanes();
    if (rx_running != 8'hFF) begin
      @(posedge core_clk);
      rx_restart_ps = rx_phase_ps;
      rx_running = 8'hFF;
      core_cycles(8);
    end
    release_receive_sides(8'hFF);
    wait_synchronized(8'hFF, 3000);
  endtask

  // a setting that already holds its value is not written again, but the window always is, because its write
  // restarts the window
  task automatic configure_ser(int lane, int window, int activate, int deactivate, int weight);
    if (activate != ser_activate[lane])
      write_register(lane_register(SER_ACTIVATE, lane), activate);
    if (deactivate != ser_deactivate[lane])
      write_register(lane_register(SER_DEACTIVATE, lane), deactivate);
    if (weight != ser_weight[lane])
      write_register(lane_register(SER_UNCORR_WEIGHT, lane), weight);
    write_register(lane_register(SER_WINDOW, lane), window);
    ser_activate[lane] = activate;
    ser_deactivate[lane] = deactivate;
    ser_weight[lane] = weight;
    ser_set_window(lane, window);
    ser_checked[lane] = 1;
  endtask

  task automatic expect_last_sum(int lane);
    int data;
    int low;
    int high;
    bit found;
    realtime request_time;
    realtime ack_time;
    read_register(lane_register(SER_LAST_SUM, lane), data, request_time, ack_time);
    result_bounds(lane, request_time, ack_time, low, high);
    found = 0;
    /* verilator unroll_disable */
    for (int count = low; count <= high; count++)
      if (ser_last_after[lane][count] == data)
        found = 1;
    if (!found)
      fail($sformatf("SER_LAST_SUM of lane %0d is %0d, the model gives %0d after %0d to %0d results",
                     lane, data, ser_last_after[lane][high], low, high));
  endtask

  task automatic check_register_map();
    int data;
    realtime request_time;
    realtime ack_time;
    int addresses [0:5] = '{'h008, 'h0FF, 'h108, 'h17F, 'h180, 'h7FF};
    expect_register(ID, 'h50434D31);
    write_register(ID, 0);
    expect_register(ID, 'h50434D31);
    write_register(lane_register(CW_COUNT, 2), 0);
    /* verilator unroll_disable */
    foreach (addresses[index]) begin
      expect_refused(0, addresses[index]);
      expect_refused(1, addresses[index]);
    end
    expect_register(HIST_HIGH, 0);
  endtask

  // a LANE_MAP write: a changed transmit lane may switch between request and acknowledge, and shows its new
  // source at phy_tx_data five cycles after the select changes, three after the crossbar output
  task automatic write_map(int value);
    int data;
    bit refused;
    bit [7:0] changed;
    realtime request_time;
    realtime ack_time;
    changed = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      if (value[3 * lane +: 3] != tx_source[lane]) begin
        changed[lane] = 1;
        tx_old_source[lane] = tx_source[lane];
        tx_source[lane] = value[3 * lane +: 3];
        map_window_from[lane] = 1.0e9;
        map_window_to[lane] = 1.0e9;
      end
    fork
      csr_access(1, LANE_MAP, value, data, refused, request_time, ack_time);
      begin
        @(posedge csr_req);
        /* verilator unroll_disable */
        for (int lane = 0; lane < LANES; lane++)
          if (changed[lane])
            map_window_from[lane] = $realtime;
      end
    join
    if (refused)
      fail("LANE_MAP write refused");
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      if (changed[lane])
        map_window_to[lane] = ack_time + cycles(TX_PATH_REGISTERS - 1);
  endtask

  function automatic realtime last_first_data();
    realtime latest;
    latest = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      if (tx_first_data[lane] > latest)
        latest = tx_first_data[lane];
    return latest;
  endfunction

  // runs
  task automatic run_workload();
    realtime start;
    longint delivered;
    longint offered_total;
    real percent;
    rx_clocks_held = 0;
    error_plan = 5;
    bring_up(4);
    timing_checked = '{default: 1};

    // A window of one codeword and thresholds of 1 and 0 turn each flag into the last codeword's error state,
    // and the odd codewords alone carry errors, so every result moves the flag and is timed there.
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      configure_ser(lane, 1, 1, 0, 6 + lane);
    write_register(HIST_SLOT_LENGTH, 24);

    // results arrive at most 57 cycles apart, so a watchdog of 64 never marks a running lane unlocked
    write_register(WATCHDOG, 64);
    start_lanes();

    // measured window, from the first data word of the last lane to start
    @(posedge core_clk);
    #0.1;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      offered[lane] = 0;
      tx_window_delivered[lane] = 0;
    end
    measuring_rate = 1;
    start = $realtime;
    check_register_map();
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      expect_count(lane);
    check_status(8'hFF, 8'hFF, 8'hFF, 8'hFF);
    /* verilator unroll_disable */
    for (int lane = 0; $realtime - start < cycles(2000); lane = (lane + 3) % LANES) begin
      expect_last_sum(lane);
      check_status(8'hFF, 8'hFF, 8'hFF, 8'hFF);
      core_cycles(40);
    end
    @(posedge core_clk);
    #0.1;
    measuring_rate = 0;
    delivered = 0;
    offered_total = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      delivered += tx_window_delivered[lane];
      offered_total += offered[tx_source[lane]];
    end
    percent = offered_total == 0 ? 0.0 : 100.0 * delivered / offered_total;
    $display("FIGURE line_rate_pct %0.3f", percent);
    $display("words delivered %0d of %0d offered over %0d cycles, from %0.3f ns (the last lane's first data word at %0.3f ns)",
             delivered, offered_total, ($realtime - start) / period, start, last_first_data());
    /* verilator unroll_disable */
    for (int lane = 1; lane < LANES; lane += 2)
      expect_count(lane);
    expect_register(EB_FLAGS, 0);
  endtask

  task automatic run_errors();
    int data;
    int low;
    int high;
    int slot;
    int bin;
    realtime request_time;
    realtime ack_time;
    longint expected;
    bit [255:0] entries;
    bit high_checked;
    error_plan = 2;
    bring_up(4);
    timing_checked = '{default: 1};
    write_register(HIST_SLOT_LENGTH, 4);
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      configure_ser(lane, SWEEP_CODEWORDS, 0, 0, 7 + lane);
    start_lanes();

    // the measured codewords hold each lane's sweep; then the lane's receive side is held in reset,
    // and its clock stops for the reads
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      while (results[lane] < SWEEP_CODEWORDS + 2)
        @(posedge core_clk);
      assert_receive_reset(lane);
    end
    core_cycles(RESULT_MAX_CYCLES + 10);
    rx_running = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      if (sweep_next[lane] != sweep_length(lane))
        fail($sformatf("lane %0d sent %0d sweep codewords", lane, sweep_next[lane]));
      expect_count(lane);
      expect_last_sum(lane);
    end
    read_register(HIST_SLOT, data, request_time, ack_time);
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      result_bounds(lane, request_time, ack_time, low, high);
      if (data[4 * lane +: 4] != high / 4 % 16 && data[4 * lane +: 4] != low / 4 % 16)
        fail($sformatf("HIST_SLOT of lane %0d is %0d after %0d to %0d results", lane, data[4 * lane +: 4], low, high));
    end

    // a write to a counter, which is read below, has no effect
    write_register(hist_address(0, 3, 0), 5);

    // every counter that a sweep codeword reached, and those one address bit away from the uncorrectable
    // codeword's in slot 3, bin 0, which a stuck address bit would merge with it
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      entries = 0;
      /* verilator unroll_disable */
      for (int index = 0; index < SWEEP_CODEWORDS; index++)
        if (result_length[lane][index] != 0)
          entries[16 * (index / 4) + (result_length[lane][index] > CORRECTABLE ? 0 : result_length[lane][index])] = 1;
      /* verilator unroll_disable */
      for (int address_bit = 0; address_bit < 8; address_bit++)
        entries[48 ^ (1 << address_bit)] = 1;
      high_checked = lane % 3 != 0;
      /* verilator unroll_disable */
      for (int entry = 0; entry < 256; entry++) begin
        if (!entries[entry])
          continue;
        slot = entry / 16;
        bin = entry % 16;
        read_register(hist_address(lane, slot, bin), data, request_time, ack_time);
        expected = 0;
        /* verilator unroll_disable */
        for (int index = 4 * slot; index < 4 * slot + 4 && index < SWEEP_CODEWORDS; index++)
          if (result_length[lane][index] != 0 && (result_length[lane][index] > CORRECTABLE ? 0 : result_length[lane][index]) == bin)
            expected++;
        if (data != expected)
          fail($sformatf("lane %0d slot %0d bin %0d reads %0d, the model gives %0d", lane, slot, bin, data, expected));
        if (!high_checked)
          expect_register(HIST_HIGH, 0);
        high_checked = 1;
      end
    end
  endtask

  task automatic run_core_reset();
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    realtime released;
    bit [7:0] all = 8'hFF;
    error_plan = 1;
    reset_all(2);
    /* verilator unroll_disable */
    for (int lane = 4; lane < LANES; lane++) begin
      marker_spacing_sent[lane] = 3;
      old_spacing_sent[lane] = 3;
      spacing_programmed[lane] = 3;
      misses_programmed[lane] = 2;
    end
    release_register_side();
    release_core_side();
    start_lanes();

    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin

      // non-default core settings that the reset returns to their defaults, all of them in the first round
      write_map(IDENTITY_MAP ^ 'h7);
      if (round == 0)
        write_register(WATCHDOG, 300);
      write_register(HIST_SLOT_LENGTH, 9);
      if (round == 0)
        configure_ser(2, 3, 1, 0, 5);
      else
        configure_ser(2, 3, 0, 0, 16);
      ser_checked[2] = 0;
      core_cycles(100 + 60 * round);
      if (accesses % 2 != round)
        expect_register(ID, 'h50434D31);

      // reset in mid-traffic, then a request in the first register cycle after it
      while (result_time[1][results[1] - 1] + cycles(50) > $realtime)
        @(posedge core_clk);
      #0.3;
      core_rst_n = 0;
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++)
        disrupt_until[lane] = 1.0e9;
      core_cycles(4 + 2 * round);
      #0.3;
      core_rst_n = 1;
      released = $realtime;
      core_epoch = released;
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++) begin
        tx_old_source[lane] = tx_source[lane];
        tx_source[lane] = lane;
        map_window_to[lane] = 0;
        disrupt_until[lane] = released + cycles(4);
        lock_uncertain_until[lane] = released + cycles(55 + RESULT_MAX_CYCLES + 20);
        ser_checked[lane] = 0;
        ser_reset_model(lane);
      end
      csr_access(0, LANE_MAP, 0, data, refused, request_time, ack_time);
      if (!refused)
        fail("a request in the first cycle after the core reset was served");
      wait_core_ready(released);

      // the lanes stay locked, so data resumes at once
      while ($realtime - released < cycles(150))
        @(posedge core_clk);
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++)
        if (!tx_synced[lane] || tx_last_sync[lane] < released)
          fail($sformatf("tx lane %0d did not resume within 150 cycles of the core reset", lane));
      expect_register(LANE_MAP, IDENTITY_MAP);
      expect_register(HIST_SLOT, 0);
      expect_register(lane_register(SER_LAST_SUM, 2), 0);
      if (round == 0) begin
        expect_register(WATCHDOG, 1024);
        expect_register(HIST_SLOT_LENGTH, 0);
        expect_register(lane_register(SER_WINDOW, 2), 0);
        expect_register(lane_register(SER_UNCORR_WEIGHT, 2), 16);
        expect_register(lane_register(MARKER_SPACING, 5), 3);
        expect_register(lane_register(LOCK_MISSES, 5), 2);
      end
      expect_bin_since_reset(1, 1);
      expect_bin_since_reset(4, 2);
      /* verilator unroll_disable */
      for (int lane = 4 * round; lane < 4 * round + 4; lane++)
        expect_count(lane);
      if (fec_degraded != 0)
        fail("fec_degraded set after the core reset");
      core_cycles(50);
      check_status(all, all, all, all);
    end

    // a one-cycle core reset while a read is pending: the reset may take effect, and the read then ends with
    // csr_error, or be missed, and the read is then served
    /* verilator unroll_disable */
    for (int offset = 1; offset < 6; offset += 3) begin
    fork
      begin
        csr_access(0, lane_register(SER_WINDOW, 0), 0, data, refused, request_time, ack_time);
      end
      begin
        @(posedge csr_req);
        @(posedge reg_clk);
        core_cycles(offset);
        #0.3;
        core_rst_n = 0;
        /* verilator unroll_disable */
        for (int lane = 0; lane < LANES; lane++)
          disrupt_until[lane] = 1.0e9;
        @(posedge core_clk);
        #0.3;
        core_rst_n = 1;
        released = $realtime;
        core_epoch = released;
        /* verilator unroll_disable */
        for (int lane = 0; lane < LANES; lane++) begin
          disrupt_until[lane] = released + cycles(4);
          lock_uncertain_until[lane] = released + cycles(55 + RESULT_MAX_CYCLES + 20);
        end
      end
    join
    if (refused)
      wait_core_ready(released);
    else if (data != 0)
      fail($sformatf("a read pending across a one-cycle core reset that was missed gave %08h", data));
    core_cycles(100);
    check_status(all, all, all, all);
    end
    check_reset_order();
  endtask

  // One probe: a one-cycle core reset a given number of core_clk edges after one of lane 4's codewords ends, and
  // whether that codeword's result counts in CW_COUNT afterwards. Lane 4's rx_clk stops once the result has
  // crossed and before the next one can, so the count then reads 1 or 0, and restarts at its first phase. The
  // probes are five codewords apart, so that each starts at the same symbol offset and its result takes the same
  // number of cycles.
  localparam int PROBE_LANE = 4;
  localparam int PROBE_STOP_CYCLES = RESULT_MAX_CYCLES + 10;

  task automatic reset_probe(int offset, output bit counted);
    longint number;
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    realtime released;
    realtime ended;
    number = (stream_start[PROBE_LANE] + 100 * words_presented[PROBE_LANE]) / 5440 + 2;
    number += (5 - number % 5) % 5;
    while (cw_number[PROBE_LANE][number % RING] != number || cw_end[PROBE_LANE][number % RING] == 0)
      @(posedge core_clk);
    ended = cw_end[PROBE_LANE][number % RING];
    core_cycles(offset);
    #0.3;
    core_rst_n = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      disrupt_until[lane] = 1.0e9;
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1;
    released = $realtime;
    core_epoch = released;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      disrupt_until[lane] = released + cycles(4);
      lock_uncertain_until[lane] = 1.0e9;
    end
    while ($realtime < ended + cycles(PROBE_STOP_CYCLES))
      @(posedge core_clk);
    rx_running[PROBE_LANE] = 0;
    csr_access(0, ID, 0, data, refused, request_time, ack_time);
    if (!refused)
      fail("a request in the first cycle after a one-cycle core reset was served");
    wait_core_ready(released);
    read_register(lane_register(CW_COUNT, PROBE_LANE), data, request_time, ack_time);
    if (data > 1)
      fail($sformatf("CW_COUNT of lane %0d reads %0d after a core reset with one result in flight", PROBE_LANE, data));
    counted = data != 0;
    $display("one-cycle core reset %0d cycles after lane %0d's codeword %0d ended: its result %s", offset, PROBE_LANE, number,
             counted ? "counted" : "dropped");
    @(posedge core_clk);
    rx_restart_ps[PROBE_LANE] = rx_phase_ps[PROBE_LANE];
    rx_running[PROBE_LANE] = 1;
  endtask

  // A core reset drops the results in flight (the specification, section Resets), and a result that crossed
  // before it is cleared with the counters, so only results sent after the reset count. Moving a one-cycle
  // reset later against a codeword's end can therefore only turn its result from counted to dropped, never back.
  // The change is found by bisection between an offset before the solver can finish (counted) and one after
  // every result has crossed (dropped), and every offset around it is then tried. Only lane 4 runs.
  task automatic check_reset_order();
    int low;
    int high;
    int middle;
    bit counted;
    bit [127:0] tried;
    bit [127:0] outcome;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != PROBE_LANE)
        rx_running[lane] = 0;
      source_disrupt_until[lane] = 1.0e9;
    end
    tried = 0;
    outcome = 0;
    low = 20;
    high = RESULT_MAX_CYCLES + 6;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      reset_probe(middle, counted);
      tried[middle] = 1;
      outcome[middle] = counted;
      if (counted)
        low = middle;
      else
        high = middle;
    end
    /* verilator unroll_disable */
    for (int offset = low - 2; offset <= low + 4; offset++)
      if (!tried[offset]) begin
        reset_probe(offset, counted);
        tried[offset] = 1;
        outcome[offset] = counted;
      end
    /* verilator unroll_disable */
    for (int offset = 0; offset < 128; offset++)
      if (tried[offset] && outcome[offset] != (offset <= low))
        fail($sformatf("lane %0d's result was %s after a one-cycle core reset %0d cycles after its codeword ended, out of order with the change from counted to dropped after %0d cycles",
                       PROBE_LANE, outcome[offset] ? "counted" : "dropped", offset, low));
  endtask

  task automatic run_rx_reset();
    int lane = 3;
    bit [7:0] others;
    error_plan = 1;
    bring_up(2);
    write_register(HIST_SLOT_LENGTH, 6);
    configure_ser(5, 8, 6, 2, 20);

    // every lane first meets a false marker pattern, and lane 3 again after its second reset
    false_candidate = 8'hFF;
    start_lanes();
    others = 8'hFF & ~(8'h1 << lane);
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      core_cycles(150);
      expect_count(lane);

      // assert after a result has crossed and before the next codeword ends, for each toggle parity
      while (results[lane] % 2 != round)
        @(posedge rx_clk[lane]);
      while (result_time[lane][results[lane] - 1] + cycles(48) > $realtime)
        @(posedge rx_clk[lane]);
      assert_receive_reset(lane);
      core_cycles(100);
      check_status(8'hFF, others, 8'hFF, others);
      false_candidate[lane] = round == 1;
      release_receive_side(lane);
      check_status(8'hFF, others, 8'h00, 8'h00);
      wait_synchronized(8'hFF, 2000);
      core_cycles(150);
      check_status(8'hFF, 8'hFF, 8'hFF, 8'hFF);
      expect_count(lane);
      expect_last_sum(5);
    end
    expect_register(EB_FLAGS, 0);
  endtask

  // Test mode puts scan_clk on every clock root (the specification, section Clocks), so while scan_clk is low no
  // output moves, whatever the functional clocks do. Each scan_clk edge then steps every domain at once. Both
  // sides of each elastic buffer take the same edges, so it keeps reading, and no lane can miss the three markers
  // that lose lock within 24 edges, so every lane sends a data word at each one.
  task automatic check_test_mode();
    logic [99:0] words [LANES];
    bit [7:0] flags;
    int fill_steps [LANES];
    int changed_steps [LANES];
    tx_checking = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      ser_checked[lane] = 0;
      fill_steps[lane] = 0;
      changed_steps[lane] = 0;
    end
    test_mode = 1;
    #0.1;
    words = tx_data;
    flags = fec_degraded;
    core_cycles(20);
    #0.3;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      if (tx_data[lane] !== words[lane])
        fail($sformatf("phy_tx_data_%0d moved in test mode with scan_clk low", lane));
    if (fec_degraded !== flags)
      fail("fec_degraded moved in test mode with scan_clk low");

    /* verilator unroll_disable */
    for (int step = 0; step < 24; step++) begin
      scan_clk = 1;
      #5;
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++) begin
        if (is_fill(tx_data[lane]))
          fill_steps[lane]++;
        if (tx_data[lane] !== words[lane])
          changed_steps[lane]++;
        words[lane] = tx_data[lane];
      end
      scan_clk = 0;
      #5;
    end
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      if (fill_steps[lane] != 0 || changed_steps[lane] != 24)
        fail($sformatf("phy_tx_data_%0d sent fill at %0d and changed at %0d of 24 scan_clk edges in test mode", lane,
                       fill_steps[lane], changed_steps[lane]));
  endtask

  task automatic run_reg_reset();
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    error_plan = 1;
    bring_up(2);
    write_register(WATCHDOG, 700);
    write_register(HIST_SLOT_LENGTH, 10);
    configure_ser(2, 8, 6, 2, 20);
    start_lanes();
    write_map(IDENTITY_MAP ^ ('h7 << 3));
    ser_checked[2] = 0;
    core_cycles(150);

    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin

      // one more settings load on lanes 0 to 3, so that their load toggles meet this reset at the other parity
      if (round == 1)
        /* verilator unroll_disable */
        for (int lane = 0; lane < 4; lane++)
          write_register(lane_register(LOCK_MISSES, lane), 4);
      if (accesses % 2 != round)
        expect_register(ID, 'h50434D31);

      // the settings return to their defaults and reach every lane, whose marker handling is then left open
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++) begin
        settings_reloading[lane] = 1;
        lock_uncertain_until[lane] = 1.0e9;
        source_disrupt_until[lane] = 1.0e9;
      end
      if (round == 0) begin
        @(posedge reg_clk);
        #2;
        reg_rst_n = 0;
        reg_cycles(5);
        #2;
        reg_rst_n = 1;
        raise_at_once = 1;
        expect_register(lane_register(SER_ACTIVATE, 2), 6);
      end else begin
        fork
          csr_access(0, lane_register(SER_DEACTIVATE, 2), 0, data, refused, request_time, ack_time);
          begin
            @(posedge csr_req);
            @(posedge reg_clk);
            #2;
            reg_rst_n = 0;
            reg_cycles(4);
            #2;
            reg_rst_n = 1;
          end
        join
        if (refused || data != 2)
          fail($sformatf("a read pending across a register reset gave %0d, refused %b", data, refused));
      end
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES - 4 * round; lane++) begin
        expect_register(lane_register(MARKER_SPACING, lane), 1024);
        expect_register(lane_register(LOCK_MISSES, lane), 3);
      end
      expect_register(WATCHDOG, 700);
      expect_register(HIST_SLOT_LENGTH, 10);
      expect_register(LANE_MAP, IDENTITY_MAP ^ ('h7 << 3));
      expect_register(lane_register(SER_WINDOW, 2), 8);
      program_markers();

      // once every lane patches its markers as locked again, the checks are strict again
      wait_markers(8'hFF, 2, 3000);
      check_status(8'hFF, 8'hFF, 8'hFF, 8'hFF);
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++) begin
        settings_reloading[lane] = 0;
        source_disrupt_until[lane] = 0;
        lock_uncertain_until[lane] = $realtime;
      end
      wait_markers(8'hFF, 2, 1000);
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++)
        if (!tx_synced[lane])
          fail($sformatf("tx lane %0d carries no data after the register reset", lane));
    end
  endtask

  // a core reset in mid-traffic, then requests until the core side serves them
  task automatic pulse_core_reset(int edges, output realtime released);
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      disrupt_until[lane] = 1.0e9;
    core_cycles(edges);
    #0.3;
    core_rst_n = 1;
    released = $realtime;
    core_epoch = released;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      tx_old_source[lane] = tx_source[lane];
      tx_source[lane] = lane;
      map_window_to[lane] = 0;
      disrupt_until[lane] = released + cycles(4);
      lock_uncertain_until[lane] = released + cycles(55 + RESULT_MAX_CYCLES + 20);
      ser_checked[lane] = 0;
      ser_reset_model(lane);
    end
    csr_access(0, ID, 0, data, refused, request_time, ack_time);
    if (!refused)
      fail("a request in the first cycle after the core reset was served");
    wait_core_ready(released);
  endtask

  localparam int WATCHDOG_MAX = 65535;

  task automatic run_rx_clk_stop();
    int lane = 6;
    int data;
    realtime request_time;
    realtime ack_time;
    realtime restarted;
    realtime released;
    realtime stopped;
    void'($value$plusargs("stop_lane=%d", lane));
    error_plan = 1;
    bring_up(2);
    write_register(WATCHDOG, 200);
    start_lanes();
    core_cycles(150);
    check_status(8'hFF, 8'hFF, 8'hFF, 8'hFF);

    @(negedge rx_clk[lane]);
    rx_running[lane] = 0;
    source_disrupt_until[lane] = 1.0e9;

    // reading stops at once, and the watchdog, 145 to 200 cycles after the stop, marks the lane unlocked
    core_cycles(60);
    check_status(8'hFF, 8'hFF, 8'hFF, 8'hFF & ~(8'h1 << lane));
    core_cycles(200);
    check_status(8'hFF, 8'hFF & ~(8'h1 << lane), 8'hFF, 8'hFF & ~(8'h1 << lane));
    read_register(EB_FLAGS, data, request_time, ack_time);
    if (data != (1 << (8 + lane)))
      fail($sformatf("EB_FLAGS is %04h with lane %0d's rx_clk stopped", data, lane));

    // A core reset restarts the watchdog, whose limit returns to 1024, while the stopped lane's receive lock
    // state stays frozen at locked. The lane is therefore reported locked again until 1024 cycles after the
    // reset, although its last result is over 1024 cycles older.
    core_cycles(800);
    pulse_core_reset(4, released);
    check_status(8'hFF, 8'hFF, 8'hFF, 8'hFF & ~(8'h1 << lane));
    if ($realtime - released > cycles(900))
      fail("LANE_STATUS read too late after the core reset");
    while ($realtime - released < cycles(1024 + 10))
      @(posedge core_clk);
    check_status(8'hFF, 8'hFF & ~(8'h1 << lane), 8'hFF, 8'hFF & ~(8'h1 << lane));

    rx_restart_ps[lane] = 417;
    rx_running[lane] = 1;
    restarted = $realtime;
    lock_uncertain_until[lane] = restarted + cycles(55 + RESULT_MAX_CYCLES + 20);
    core_cycles(200);
    source_disrupt_until[lane] = 0;
    if (!tx_synced[lane] || tx_last_sync[lane] < restarted)
      fail($sformatf("tx lane %0d did not resume within 200 cycles of the restart", lane));
    check_status(8'hFF, 8'hFF, 8'hFF, 8'hFF);
    write_register(EB_FLAGS, 'hFFFF);
    expect_register(EB_FLAGS, 0);
    core_cycles(300);
    expect_register(EB_FLAGS, 0);
    expect_count(lane);

    // At its largest value the watchdog still acts: with WATCHDOG at 65,535 and every receive clock stopped, each
    // lane is reported locked until 65,535 cycles after its last result and unlocked after that. The last results
    // arrive 60 cycles before the stop at the earliest (results are at most 57 cycles apart) and 5 cycles after it
    // at the latest (a toggle that moved before the stop crosses in three core_clk edges), so the first read is
    // answered before any lane's limit and the second is raised after every lane's.
    write_register(WATCHDOG, 'hFFFF);
    @(posedge core_clk);
    #0.3;
    stopped = $realtime;
    /* verilator unroll_disable */
    for (int other = 0; other < LANES; other++) begin
      source_disrupt_until[other] = 1.0e9;
      stop_measuring(other);
    end
    rx_running = 0;
    #(cycles(WATCHDOG_MAX - 200));
    read_register(LANE_STATUS, data, request_time, ack_time);
    if (ack_time - stopped > cycles(WATCHDOG_MAX - 60))
      fail("LANE_STATUS read too late before the largest watchdog limit");
    if (data[7:0] != 8'hFF)
      fail($sformatf("LANE_STATUS locked %08b under 65,535 cycles after the last results, with WATCHDOG at 65,535",
                     data[7:0]));
    while ($realtime - stopped < cycles(WATCHDOG_MAX + 20))
      @(posedge core_clk);
    read_register(LANE_STATUS, data, request_time, ack_time);
    if (request_time - stopped < cycles(WATCHDOG_MAX + 10))
      fail("LANE_STATUS read too early after the largest watchdog limit");
    if (data[7:0] != 8'h00)
      fail($sformatf("LANE_STATUS locked %08b over 65,535 cycles after the last results, with WATCHDOG at 65,535",
                     data[7:0]));
  endtask

  task automatic run_ser();
    int sums [0:7] = '{6, 7, 6, 5, 7, 5, 0, 6};
    realtime request_time;
    realtime ack_time;
    int data;
    bit refused;
    error_plan = 3;
    /* verilator unroll_disable */
    for (int index = 0; index < 256; index++)
      for (int lane = 0; lane < LANES; lane++) begin
        script_errors[lane][index] = 0;
        script_uncorrectable[lane][index] = 0;
      end
    /* verilator unroll_disable */
    for (int index = 0; index < 256; index++) begin

      // equal thresholds: window sums at, above and below them, with the flag clear and set
      script_errors[0][index] = index % 4 == 2 ? sums[(index / 4) % 8] : 0;

      // hysteresis over windows of three
      script_errors[1][index] = (index * 7) % 6;

      // an uncorrectable codeword weighs 9 in every other window
      script_uncorrectable[2][index] = index % 8 == 5;
      script_errors[2][index] = index % 8 == 1 ? 1 : 0;

      script_errors[3][index] = 1;
      script_errors[4][index] = index % 5;
      script_errors[5][index] = index % 8 == 3 ? 12 : (index % 8 == 6 ? 8 - (index / 8) % 3 : 0);
      script_errors[7][index] = 3;
    end
    bring_up(2);
    configure_ser(0, 4, 6, 6, 16);
    configure_ser(1, 3, 10, 3, 16);
    configure_ser(2, 4, 9, 8, 9);
    configure_ser(3, 2, 1, 0, 16);
    configure_ser(4, 1, 2, 1, 16);
    configure_ser(5, 8, 20, 20, 16);
    configure_ser(6, 5, 0, 0, 16);
    configure_ser(7, 0, 1, 0, 16);
    start_lanes();
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      core_cycles(300);
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++)
        if (lane != 3 || round < 1)
          expect_last_sum(lane);
      if (round == 1) begin

        // a zero window clears the flag at once and holds it clear
        if (!fec_degraded[3])
          fail("lane 3's flag is not set before its window is turned off");
        ser_checked[3] = 0;
        write_register(lane_register(SER_WINDOW, 3), 0);
        core_cycles(4);
        /* verilator unroll_disable */
        for (int cycle = 0; cycle < 200; cycle++) begin
          if (fec_degraded[3])
            fail("lane 3's flag set with a window of 0");
          @(posedge core_clk);
        end
        write_register(lane_register(SER_WINDOW, 3), 2);
      end
    end
    if (!fec_degraded[3])
      fail("lane 3's flag is not set again after its window is restored");
    expect_register(lane_register(SER_WINDOW, 3), 2);
    expect_register(lane_register(SER_UNCORR_WEIGHT, 2), 9);
    check_large_sum();
  endtask

  // A window sum past 2^17, which takes 515 codewords at the largest weight: lane 4 alone runs on, every measured
  // codeword uncorrectable. Lane 5's uncorrectable pattern leaves symbols 0 to 6 alone, so it serves the marker
  // codewords too.
  localparam int LARGE_WINDOW = 516;

  task automatic check_large_sum();
    int lane = 4;
    int data;
    int base;
    realtime request_time;
    realtime ack_time;
    /* verilator unroll_disable */
    for (int other = 0; other < LANES; other++)
      if (other != lane) begin
        rx_running[other] = 0;
        source_disrupt_until[other] = 1.0e9;
      end
    assert_receive_reset(lane);
    core_cycles(RESULT_MAX_CYCLES);
    /* verilator unroll_disable */
    for (int index = 0; index < 256; index++)
      script_uncorrectable[lane][index] = 1;
    sweep_uncorrectable[lane] = 5 * 42 + 41;
    configure_ser(lane, LARGE_WINDOW, 1 << 17, 1 << 16, 255);
    base = results[lane];
    release_receive_side(lane);
    while (results[lane] < base + LARGE_WINDOW + 1)
      core_cycles(50);
    core_cycles(RESULT_MAX_CYCLES);
    read_register(lane_register(SER_LAST_SUM, lane), data, request_time, ack_time);
    if (data != LARGE_WINDOW * 255)
      fail($sformatf("SER_LAST_SUM of lane %0d is %0d after a window of %0d uncorrectable codewords at weight 255, expected %0d",
                     lane, data, LARGE_WINDOW, LARGE_WINDOW * 255));
    if (!fec_degraded[lane])
      fail($sformatf("lane %0d's flag is not set by a window sum of %0d with SER_ACTIVATE at %0d", lane, LARGE_WINDOW * 255, 1 << 17));
  endtask

  task automatic run_crossbar();
    error_plan = 3;
    /* verilator unroll_disable */
    for (int index = 0; index < 256; index++)
      for (int lane = 0; lane < LANES; lane++) begin
        script_errors[lane][index] = lane == 5 ? 2 : 0;
        script_uncorrectable[lane][index] = 0;
      end
    bring_up(2);
    configure_ser(0, 2, 1, 0, 16);
    configure_ser(5, 2, 1, 0, 16);
    start_lanes();
    core_cycles(250);
    if (fec_degraded != 8'h20)
      fail($sformatf("fec_degraded is %02h, expected lane 5 alone", fec_degraded));

    // Two transmit lanes on one source, then all on one, then back. The first and the last change follow a
    // marker codeword on a changed lane closely, so that they meet its parity change pending, which they drop.
    /* verilator unroll_disable */
    for (int step = 0; step < 3; step++) begin
      if (step != 1)
        wait_marker_sent(step == 0 ? 2 : 1);
      case (step)
        0: write_map((IDENTITY_MAP & ~('h7 << 6)) | (5 << 6));
        1: write_map(0);
        default: write_map(IDENTITY_MAP);
      endcase
      expect_register(LANE_MAP, step == 0 ? ((IDENTITY_MAP & ~('h7 << 6)) | (5 << 6)) : (step == 1 ? 0 : IDENTITY_MAP));
      wait_markers(8'hFF, 2, 1000);
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++)
        if (!tx_synced[lane] || tx_synced_source[lane] != tx_source[lane])
          fail($sformatf("tx lane %0d is not carrying patched markers of lane %0d after the LANE_MAP change", lane, tx_source[lane]));
    end

    // Transmit lane 3 switches between lanes 3 and 4 at a delay after a marker codeword that grows by one cycle
    // each time, so that the first word of the new source meets the old source's parity words in some of the
    // switches. Only the restart word drops the pending parity change, so a restart flag one word late XORs
    // it into the new source's first word. Only lanes 3 and 4 take part, so the other receive clocks stop, and
    // their elastic buffers flag underflow.
    expect_register(EB_FLAGS, 0);
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      if (lane != 3 && lane != 4) begin
        source_disrupt_until[lane] = 1.0e9;
        stop_measuring(lane);
        ser_checked[lane] = 0;
        rx_running[lane] = 0;
      end
    /* verilator unroll_disable */
    for (int delay = 18; delay < 50; delay++) begin
      wait_marker_sent(3);
      core_cycles(delay);
      write_map(delay % 2 == 0 ? (IDENTITY_MAP & ~('h7 << 9)) | (4 << 9) : IDENTITY_MAP);
    end
    wait_markers(8'h08, 2, 1000);
    if (!tx_synced[3] || tx_synced_source[3] != 3)
      fail("tx lane 3 is not carrying patched markers of lane 3 after the switches");
    expect_register(EB_FLAGS, 'hE7 << 8);
  endtask

  task automatic wait_marker_sent(int lane);
    realtime previous;
    previous = tx_marker_time[lane];
    while (tx_marker_time[lane] == previous)
      @(posedge core_clk);
  endtask

  // histogram model, with a length change somewhere in the range of result counts given
  int hist_length_before;
  int hist_length_after;
  int hist_change_low [LANES];
  int hist_change_high [LANES];

  function automatic longint hist_value(int lane, int slot, int bin, int count, int change, output int current_slot);
    int length;
    int in_slot;
    longint value;
    length = hist_length_before;
    current_slot = 0;
    in_slot = 0;
    value = 0;
    /* verilator unroll_disable */
    for (int index = 0; index <= count; index++) begin
      if (index == change) begin
        length = hist_length_after;
        if (length != 0 && in_slot >= length) begin
          current_slot = (current_slot + 1) % 16;
          in_slot = 0;
          if (current_slot == slot)
            value = 0;
        end
      end
      if (index == count)
        break;
      if (result_length[lane][index] != 0 && (result_length[lane][index] > CORRECTABLE ? 0 : result_length[lane][index]) == bin
          && current_slot == slot)
        value++;
      in_slot++;
      if (length != 0 && in_slot >= length) begin
        current_slot = (current_slot + 1) % 16;
        in_slot = 0;
        if (current_slot == slot)
          value = 0;
      end
    end
    return value;
  endfunction

  function automatic int hist_advances(int count, int change);
    int length;
    int in_slot;
    int advances;
    length = hist_length_before;
    in_slot = 0;
    advances = 0;
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      if (index == change) begin
        length = hist_length_after;
        if (length != 0 && in_slot >= length) begin
          advances++;
          in_slot = 0;
        end
      end
      in_slot++;
      if (length != 0 && in_slot >= length) begin
        advances++;
        in_slot = 0;
      end
    end
    return advances;
  endfunction

  int hist_reads = 0;
  int hist_races = 0;

  task automatic check_hist(int lane, int slot, int bin, bit check_high);
    int data;
    int low;
    int high;
    int current_slot;
    bit found;
    longint first;
    realtime request_time;
    realtime ack_time;
    read_register(hist_address(lane, slot, bin), data, request_time, ack_time);
    if (check_high)
      expect_register(HIST_HIGH, 0);
    result_bounds(lane, request_time, ack_time, low, high);
    found = 0;
    /* verilator unroll_disable */
    for (int change = hist_change_low[lane]; change <= hist_change_high[lane]; change++)
      for (int count = low; count <= high; count++)
        if (change <= count && hist_value(lane, slot, bin, count, change, current_slot) == data)
          found = 1;
    first = hist_value(lane, slot, bin, low, hist_change_low[lane], current_slot);
    if (hist_value(lane, slot, bin, high, hist_change_high[lane], current_slot) != first)
      hist_races++;
    hist_reads++;
    if (!found)
      fail($sformatf("lane %0d slot %0d bin %0d reads %0d, the model gives %0d after %0d to %0d results",
                     lane, slot, bin, data, hist_value(lane, slot, bin, high, hist_change_high[lane], current_slot), low, high));
  endtask

  // the slot is not monotonic in the result count at which a shorter length took effect,
  // so every pairing of that count with the count at the read is a candidate
  task automatic check_slots();
    int data;
    int low;
    int high;
    int current_slot;
    bit [15:0] candidates;
    realtime request_time;
    realtime ack_time;
    read_register(HIST_SLOT, data, request_time, ack_time);
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      result_bounds(lane, request_time, ack_time, low, high);
      candidates = 0;
      /* verilator unroll_disable */
      for (int change = hist_change_low[lane]; change <= hist_change_high[lane]; change++)
        for (int count = low; count <= high; count++)
          if (change <= count) begin
            void'(hist_value(lane, 0, 0, count, change, current_slot));
            candidates[current_slot] = 1;
          end
      if (!candidates[data[4 * lane +: 4]])
        fail($sformatf("HIST_SLOT of lane %0d is %0d, the model gives one of %016b (bit per slot) after %0d to %0d results",
                       lane, data[4 * lane +: 4], candidates, low, high));
    end
  endtask

  task automatic run_hist_race();
    int current_slot;
    int low;
    int high;
    int lane;
    realtime request_time;
    realtime ack_time;
    int data;
    bit refused;
    error_plan = 3;
    /* verilator unroll_disable */
    for (int index = 0; index < 256; index++)
      for (int other = 0; other < LANES; other++) begin
        script_errors[other][index] = 1 + (index + other) % 3;
        script_uncorrectable[other][index] = 0;
      end
    hist_length_before = 4;
    hist_length_after = 4;
    /* verilator unroll_disable */
    for (int other = 0; other < LANES; other++) begin
      hist_change_low[other] = -1;
      hist_change_high[other] = -1;
    end
    bring_up(2);
    write_register(HIST_SLOT_LENGTH, 4);
    start_lanes();

    // reads of the current and the next slot race the updates and the slot advance
    /* verilator unroll_disable */
    for (int round = 0; round < 9; round++) begin
      lane = round % LANES;
      result_bounds(lane, $realtime, $realtime, low, high);
      void'(hist_value(lane, 0, 0, high, -1, current_slot));
      check_hist(lane, current_slot, 1 + round % 3, round % 4 == 0);
      check_hist(lane, (current_slot + 1) % 16, 1 + (round + 1) % 3, 0);
      if (round % 6 == 5)
        check_slots();
    end

    // lane 7 stops three results into a slot, so that only the write can advance it
    while (results[7] % 4 != 3 || result_time[7][results[7] - 1] + cycles(48) > $realtime)
      @(posedge rx_clk[7]);
    assert_receive_reset(7);
    core_cycles(RESULT_MAX_CYCLES);

    // The write finds lanes below, at and past the new length, and the last two advance at once.
    // The slots wrap from 15 to 0 in the rounds after it.
    csr_access(1, HIST_SLOT_LENGTH, 2, data, refused, request_time, ack_time);
    if (refused)
      fail("HIST_SLOT_LENGTH write refused");
    hist_length_after = 2;
    /* verilator unroll_disable */
    for (int other = 0; other < LANES; other++) begin
      result_bounds(other, request_time, ack_time, low, high);
      hist_change_low[other] = low;
      hist_change_high[other] = high;
    end
    check_slots();
    /* verilator unroll_disable */
    for (int round = 0; round < 12; round++) begin
      lane = (round * 3) % LANES;
      result_bounds(lane, $realtime, $realtime, low, high);
      void'(hist_value(lane, 0, 0, high, hist_change_high[lane], current_slot));
      check_hist(lane, current_slot, 1 + round % 3, round % 4 == 0);
      check_hist(lane, (current_slot + 15) % 16, 1 + (round + 2) % 3, 0);
      if (round % 4 == 1)
        check_slots();
    end
    check_slots();
    /* verilator unroll_disable */
    for (int other = 0; other < 7; other++)
      if (hist_advances(results[other], hist_change_high[other]) < 17)
        fail($sformatf("the slots of lane %0d did not wrap while they were read", other));
    /* verilator unroll_disable */
    for (int other = 0; other < LANES; other += 2)
      expect_count(other);
  endtask

  task automatic run_settings();
    int lane;
    rx_clocks_held = 0;
    error_plan = 1;
    reset_all(2);
    /* verilator unroll_disable */
    for (int other = 4; other < LANES; other++) begin
      marker_spacing_sent[other] = 3;
      old_spacing_sent[other] = 3;
      spacing_programmed[other] = 3;
    end
    release_register_side();
    release_core_side();
    start_lanes();
    core_cycles(150);

    // lane 5: a receive reset after programming keeps the spacing
    assert_receive_reset(5);
    core_cycles(20);
    release_receive_side(5);
    expect_register(lane_register(MARKER_SPACING, 5), 3);
    wait_synchronized(8'hFF, 3000);

    // lane 6: new settings written while its receive side is in reset
    lane = 6;
    assert_receive_reset(lane);
    write_register(lane_register(MARKER_SPACING, lane), 2);
    write_register(lane_register(LOCK_MISSES, lane), 5);
    spacing_programmed[lane] = 2;
    old_spacing_sent[lane] = 3;
    old_marker_base[lane] = marker_base[lane];
    marker_base[lane] = next_marker_after(lane, generated[lane]);
    marker_spacing_sent[lane] = 2;
    core_cycles(40);
    release_receive_side(lane);
    expect_register(lane_register(LOCK_MISSES, lane), 5);
    wait_synchronized(8'hFF, 3000);
    core_cycles(150);

    // and once more without a write
    assert_receive_reset(lane);
    core_cycles(30);
    release_receive_side(lane);
    wait_synchronized(8'hFF, 3000);
    core_cycles(150);
    check_pending_load();
    check_status(8'hFF, 8'hFF, 8'hFF, 8'hFF);
    expect_register(lane_register(MARKER_SPACING, lane), 2);
    /* verilator unroll_disable */
    for (int other = 4; other < LANES; other++)
      expect_count(other);
  endtask

  // A write made while a lane's receive side is in reset reaches the held copy during the reset, so the load in the
  // first cycle after the reset already carries it (the specification, section Settings load). Lane 3 is first
  // held in search by a spacing of 0 and then given spacing 2 during a receive reset. It must take the marker that
  // it sees a few words after the reset's end as its candidate and lock at the next one.
  localparam int PENDING_MARKER_WORDS = 4;

  task automatic check_pending_load();
    int lane = 3;
    longint marker;
    assert_receive_reset(lane);
    write_register(lane_register(MARKER_SPACING, lane), 0);
    spacing_programmed[lane] = 0;
    core_cycles(20);
    rx_rst_n[lane] = 1;
    core_cycles(200);

    assert_receive_reset(lane);
    core_cycles(60);
    write_register(lane_register(MARKER_SPACING, lane), 2);
    spacing_programmed[lane] = 2;
    core_cycles(40);

    // release PENDING_MARKER_WORDS words before the marker codeword's first word is sampled
    do begin
      @(posedge rx_clk[lane]);
      #0.3;
      marker = next_marker_after(lane, (stream_start[lane] + 100 * words_presented[lane]) / 5440);
    end while (start_word_of(lane, marker) - words_presented[lane] != PENDING_MARKER_WORDS);
    rx_rst_n[lane] = 1;
    measure_from[lane] = next_marker_after(lane, marker);
    measuring[lane] = 1;
    lock_pending[lane] = measure_from[lane];
    lock_uncertain_until[lane] = 1.0e9;
    source_disrupt_until[lane] = 0;
    wait_synchronized(8'hFF, 3000);
    core_cycles(150);
    expect_register(lane_register(MARKER_SPACING, lane), 2);
    expect_count(lane);
  endtask

  task automatic run_status_error();
    bit done;
    error_plan = 4;
    decode_markers = 1;
    bring_up(2);
    /* verilator unroll_disable */
    for (int lane = 4; lane < LANES; lane++)
      configure_ser(lane, 8, 1, 0, 16);
    start_lanes();
    /* verilator unroll_disable */
    for (int waited = 0; waited < 3000; waited += 8) begin
      done = 1;
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++)
        if (tx_decoded_markers[lane] < 8)
          done = 0;
      if (done)
        break;
      core_cycles(8);
    end
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      if (tx_decoded_markers[lane] < 8)
        fail($sformatf("tx lane %0d decoded only %0d marker codewords", lane, tx_decoded_markers[lane]));
    if (fec_degraded != 8'hF0)
      fail($sformatf("fec_degraded is %02h, expected f0", fec_degraded));
  endtask

  // the far end leaves out marker codewords; a lane loses lock at its LOCK_MISSES-th consecutive miss
  // (0 acts as 1), and a marker found between misses clears the count
  function automatic int lock_loss_index(int lane, int pattern);
    int limit;
    int count;
    limit = misses_programmed[lane] == 0 ? 1 : misses_programmed[lane];
    count = 0;
    /* verilator unroll_disable */
    for (int index = 0; index < 32; index++) begin
      count = pattern[index] ? count + 1 : 0;
      if (count >= limit)
        return index;
    end
    return -1;
  endfunction

  // from the marker codeword that starts in the losing word, the lane searches again and locks at the second
  // marker after it. The codeword that ends in the losing word has no result.
  function automatic void plan_missed_markers(int lane, int pattern);
    int index;
    int offset;
    longint marker;
    blank_first[lane] = next_marker_after(lane, generated[lane]);
    blank_pattern[lane] = pattern;
    index = lock_loss_index(lane, pattern);
    if (index < 0)
      return;
    marker = blank_first[lane] + index * marker_spacing_sent[lane];
    offset = ((N_SYMBOLS * marker - aligned_grid(lane)) % 10 + 10) % 10;
    loss_marker[lane] = marker;
    loss_word[lane] = N_SYMBOLS * marker - offset;
    loss_from[lane] = offset == 0 ? marker : marker - 1;
    loss_to[lane] = marker + 2 * marker_spacing_sent[lane];
    lock_pending[lane] = loss_to[lane];
    source_disrupt_until[lane] = 1.0e9;
  endfunction

  // Between a lost lock and the next lock the lane is reported unlocked, and its elastic buffer, restarted by
  // the word with valid = 0, reads again. A read counts for the lanes whose next lock marker had not arrived when
  // it was answered. No result is in flight late in that interval, so CW_COUNT then shows exactly whether the
  // codeword that ended in the losing word was measured. The oldest loss is served first.
  task automatic check_lock_gaps(bit [7:0] losing);
    bit [7:0] checked;
    bit [7:0] counted;
    bit [7:0] in_gap;
    bit [7:0] known;
    int data;
    int low;
    int high;
    int next_lane;
    bit next_count;
    realtime oldest;
    realtime request_time;
    realtime ack_time;
    realtime started;
    checked = 0;
    counted = 0;
    started = $realtime;
    while ((checked & counted) != losing && $realtime - started < cycles(2000)) begin
      in_gap = 0;
      next_lane = -1;
      next_count = 0;
      oldest = 1.0e9;
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++) begin
        if (!losing[lane] || loss_seen[lane] == 0 || words_presented[lane] > start_word_of(lane, loss_to[lane]))
          continue;
        in_gap[lane] = 1;
        if (loss_seen[lane] < oldest && (!checked[lane] || (!counted[lane] && $realtime - loss_seen[lane] >= cycles(50)))) begin
          oldest = loss_seen[lane];
          next_lane = lane;
          next_count = checked[lane];
        end
      end
      if (next_lane < 0) begin
        core_cycles(4);
        continue;
      end
      if (!next_count) begin
        read_register(LANE_STATUS, data, request_time, ack_time);
        known = ~losing;
        /* verilator unroll_disable */
        for (int lane = 0; lane < LANES; lane++)
          if (in_gap[lane] && words_presented[lane] <= start_word_of(lane, loss_to[lane]))
            known[lane] = 1;
        checked |= known & losing;
        if (((data[7:0] ^ ~in_gap) & known) != 0 || (~data[23:16] & known) != 0)
          fail($sformatf("LANE_STATUS locked %08b, reading %08b, expected locked %08b and reading where known (%08b)",
                         data[7:0], data[23:16], ~in_gap, known));
      end else begin
        read_register(lane_register(CW_COUNT, next_lane), data, request_time, ack_time);
        result_bounds(next_lane, request_time, ack_time, low, high);
        if (data < low || data > high)
          fail($sformatf("CW_COUNT of lane %0d is %0d after it lost lock, expected %0d to %0d", next_lane, data, low, high));
        if (low != high)
          fail($sformatf("CW_COUNT of lane %0d was not read between its last result and its next lock", next_lane));
        counted[next_lane] = 1;
      end
    end
    if (checked != losing)
      fail($sformatf("LANE_STATUS was read between a lost lock and the next lock only on lanes %08b of %08b", checked, losing));
    if (counted != losing)
      fail($sformatf("CW_COUNT was read between a lost lock and the next lock only on lanes %08b of %08b", counted, losing));
  endtask

  task automatic run_lock_loss();
    int limits [LANES] = '{2, 0, 1, 3, 3, 4, 3, 15};
    int patterns [LANES] = '{'hD, 'h1, 'h2, 'h1B, 'h7, 'h7, 'h0, 'h1F};
    bit [7:0] losing;
    error_plan = 1;
    reset_all(2);
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES - 1; lane++)
      misses_programmed[lane] = limits[lane];
    release_register_side();
    release_core_side();
    start_lanes();

    // lane 7's limit reaches it while it is locked
    write_register(lane_register(LOCK_MISSES, 7), limits[7]);
    misses_programmed[7] = limits[7];

    // Every rx_clk slips 900 ps across a core_clk edge, which lowers each fill by one word, within the drift that
    // the buffer accepts. The lanes that lose lock below restart their buffers at half depth.
    rx_slip_ps = '{default: 900};
    core_cycles(50);

    // lanes 0, 1, 2 and 4 lose lock; lanes 3, 5 and 7 miss fewer markers in a row than their limit
    losing = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      plan_missed_markers(lane, patterns[lane]);
      losing[lane] = loss_marker[lane] >= 0;
    end
    check_lock_gaps(losing);
    wait_synchronized(8'hFF, 2000);
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      if (losing[lane] && loss_seen[lane] == 0)
        fail($sformatf("lane %0d kept its lock with LOCK_MISSES at %0d", lane, limits[lane]));

    // past every left-out marker, the lanes that kept their lock never stopped
    wait_markers(8'hFF, 2, 1000);
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      source_disrupt_until[lane] = 0;
    check_status(8'hFF, 8'hFF, 8'hFF, 8'hFF);
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      expect_count(lane);
    expect_register(lane_register(LOCK_MISSES, 7), 15);
    check_load_edge(6);
    expect_register(EB_FLAGS, 0);
  endtask

  // A marker-settings write moves the lane's load toggle at the reg_clk edge after the one that raises csr_ack,
  // the lane loads the setting at the third rx_clk edge after that, and the marker check of an aligned word uses
  // the setting loaded by the second rx_clk edge after the rx_port register takes the word that holds the
  // aligned word's first bit (the specification, sections Settings load and Marker lock and symbol alignment).
  // The lane, at a limit of 3, misses two markers in a row, and LOCK_MISSES is written to 1 so that its toggle
  // moves within the two rx_clk cycles before the second check. The new limit comes one edge too late for that
  // check, so the lane keeps its lock.
  localparam real REG_FIRST_EDGE = 3.3;
  localparam real REG_PERIOD = 10.0;

  task automatic check_load_edge(int lane);
    longint candidate;
    longint second;
    longint aligned;
    longint first_word;
    longint check_edge;
    longint edge_now;
    realtime edge_time;
    realtime window_from;
    realtime window_to;
    realtime toggle_time;
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    bit found;
    @(posedge rx_clk[lane]);
    #0.3;
    edge_now = rx_edges[lane];
    edge_time = rx_edge_time[lane][edge_now % EDGE_RING];
    candidate = next_marker_after(lane, generated[lane] + 1);
    found = 0;
    /* verilator unroll_disable */
    for (int tries = 0; tries < 64 && !found; tries++) begin
      second = candidate + marker_spacing_sent[lane];
      aligned = N_SYMBOLS * second - ((N_SYMBOLS * second - aligned_grid(lane)) % 10 + 10) % 10;
      first_word = (10 * aligned - stream_start[lane]) / 100;
      check_edge = edge_now + (first_word - (words_presented[lane] - 1)) + 2;
      window_from = edge_time + (check_edge - 1 - edge_now) * period;
      window_to = edge_time + (check_edge + 1 - edge_now) * period;
      toggle_time = REG_FIRST_EDGE + REG_PERIOD * $ceil((window_from - REG_FIRST_EDGE) / REG_PERIOD);
      if (toggle_time < window_to && toggle_time - $realtime > 4 * REG_PERIOD)
        found = 1;
      else
        candidate = next_marker_after(lane, candidate);
    end
    if (!found) begin
      fail($sformatf("no marker of lane %0d lets a reg_clk edge fall within two rx_clk cycles before its check", lane));
      return;
    end
    blank_first[lane] = candidate;
    blank_pattern[lane] = 'h3;
    if (lock_loss_index(lane, 'h3) >= 0)
      fail($sformatf("lane %0d's limit of %0d would not keep its lock over two missed markers", lane, misses_programmed[lane]));

    // the write is acknowledged one reg_clk edge before the toggle moves
    while ($realtime < toggle_time - 2 * REG_PERIOD - 1.0)
      @(posedge reg_clk);
    #2;
    raise_at_once = 1;
    csr_access(1, lane_register(LOCK_MISSES, lane), 1, data, refused, request_time, ack_time);
    if (refused || ack_time > toggle_time - REG_PERIOD + 1.5 || ack_time < toggle_time - REG_PERIOD)
      fail($sformatf("the LOCK_MISSES write of lane %0d was acknowledged at %0.3f ns, planned at %0.3f ns", lane, ack_time,
                     toggle_time - REG_PERIOD + 1.0));
    misses_programmed[lane] = 1;
    wait_markers(8'h1 << lane, 3, 1000);
    expect_register(lane_register(LOCK_MISSES, lane), 1);
  endtask

  // Histogram slots, cycle by cycle. A result reaches the histogram engines in the cycle after the top's result
  // register takes cw_valid, which the partition registers at the third core_clk edge after its toggle edge (the
  // specification, section Result crossing). A HIST_SLOT_LENGTH write is compared from the fourth core_clk edge
  // after the reg_clk edge at which the register port takes the request.
  int      slot_writes = 0;
  longint  slot_write_cycle [16];
  int      slot_write_length [16];
  longint  slot_counts [LANES][16][16];
  int      model_slot [LANES];

  function automatic longint core_edge_after(realtime moment);
    return longint'($floor(moment / period)) + 1;
  endfunction

  function automatic realtime reg_edge_after(realtime moment);
    return REG_FIRST_EDGE + REG_PERIOD * ($floor((moment - REG_FIRST_EDGE) / REG_PERIOD) + 1);
  endfunction

  function automatic longint arrival_cycle(int lane, int index);
    return core_edge_after(result_toggle_time[lane][index]) + 3;
  endfunction

  function automatic longint length_cycle(realtime request);
    return core_edge_after(reg_edge_after(request)) + 3;
  endfunction

  task automatic write_slot_length(int length);
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    csr_access(1, HIST_SLOT_LENGTH, length, data, refused, request_time, ack_time);
    if (refused)
      fail($sformatf("HIST_SLOT_LENGTH write of %0d refused", length));
    slot_write_cycle[slot_writes] = length_cycle(request_time);
    slot_write_length[slot_writes] = length;
    slot_writes++;
  endtask

  // the engine's slot, count and counters after every result whose toggle moved before the receive clocks stopped
  function automatic void run_slot_model(int lane, realtime stopped);
    int slot;
    int length;
    int write;
    int index;
    int last;
    longint count;
    longint cycle;
    longint next;
    slot = 0;
    length = 0;
    write = 0;
    index = 0;
    count = 0;
    cycle = -1;
    last = 0;
    while (last < results[lane] && result_toggle_time[lane][last] < stopped)
      last++;
    /* verilator unroll_disable */
    for (int other = 0; other < 16; other++)
      for (int bin = 0; bin < 16; bin++)
        slot_counts[lane][other][bin] = 0;

    // the state changes only where a length is first compared, where a result arrives and in the cycle after it
    forever begin
      next = -1;
      if (write < slot_writes)
        next = slot_write_cycle[write];
      if (index < last && (next < 0 || arrival_cycle(lane, index) < next))
        next = arrival_cycle(lane, index);
      if (index > 0 && arrival_cycle(lane, index - 1) + 1 > cycle && (next < 0 || arrival_cycle(lane, index - 1) + 1 < next))
        next = arrival_cycle(lane, index - 1) + 1;
      if (next < 0)
        break;
      cycle = next;
      while (write < slot_writes && slot_write_cycle[write] <= cycle) begin
        length = slot_write_length[write];
        write++;
      end
      if (length != 0 && count >= length) begin
        slot = (slot + 1) % 16;
        count = 0;
        /* verilator unroll_disable */
        for (int bin = 0; bin < 16; bin++)
          slot_counts[lane][slot][bin] = 0;
      end
      if (index < last && arrival_cycle(lane, index) == cycle) begin
        count++;
        if (result_length[lane][index] != 0)
          slot_counts[lane][slot][result_length[lane][index] > CORRECTABLE ? 0 : result_length[lane][index]]++;
        index++;
      end
    end
    model_slot[lane] = slot;
  endfunction

  // A slot that advances again while its own clearing writes are still due. With a length of 2 every slot is
  // used once, with one result in bin 15 and one in bin 9, and the slot is then held. A length of 1 written 6 to
  // 8 cycles before a lane's next result, one in bin 9, advances that lane's slot at once and again in the cycle
  // after the result. No counter of the skipped slot may keep its count from the fill: not bin 15, whose clearing
  // write is still due when the slot advances again, nor bin 9, which the racing result updates while its
  // clearing write is still due and those of about as many lower bins as the gap's cycles have been made. The
  // counters are compared with the model through the registers. The limit of two slots with clearing writes due
  // is internal to the engine and is not seen here.
  localparam int FILL_RESULTS = 40;
  localparam int RACE_BIN = 9;

  task automatic run_hist_slot_clear();
    int data;
    int slot;
    int race_lane;
    int race_gap;
    int mismatches;
    longint landing;
    realtime taken;
    realtime stopped;
    realtime request_time;
    realtime ack_time;
    bit ready;
    error_plan = 3;
    /* verilator unroll_disable */
    for (int index = 0; index < 256; index++)
      for (int lane = 0; lane < LANES; lane++) begin
        script_errors[lane][index] = index >= FILL_RESULTS ? 1 + (index + 3 * lane) % 14 : index % 2 == 0 ? CORRECTABLE : RACE_BIN;
        script_uncorrectable[lane][index] = index >= FILL_RESULTS && index % 16 == 11;
      end
    bring_up(2);
    slot_writes = 0;
    write_slot_length(2);
    start_lanes();

    // every slot of every lane has been used once, and the slot is then held
    do begin
      core_cycles(50);
      ready = 1;
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES; lane++)
        if (results[lane] < 34)
          ready = 0;
    end while (!ready);
    write_slot_length(0);
    core_cycles(120);

    // The write must be compared 6 to 8 cycles before some lane's result arrives in bin 9, with the agent raising
    // the request 2 ns after the next reg_clk edge.
    race_lane = -1;
    race_gap = 0;
    landing = 0;
    while (race_lane < 0) begin
      @(posedge reg_clk);
      #0.5;
      taken = reg_edge_after($realtime + REG_PERIOD + 1.5);
      landing = length_cycle($realtime + REG_PERIOD + 1.5);
      if (taken / period - $floor(taken / period) < 0.01 || taken / period - $floor(taken / period) > 0.99)
        continue;
      /* verilator unroll_disable */
      for (int lane = 0; lane < LANES && race_lane < 0; lane++)
        for (int index = results[lane] > 3 ? results[lane] - 3 : 0; index < results[lane]; index++)
          if (result_length[lane][index] == RACE_BIN
              && arrival_cycle(lane, index) - landing >= 6 && arrival_cycle(lane, index) - landing <= 8) begin
            race_lane = lane;
            race_gap = arrival_cycle(lane, index) - landing;
          end
    end
    write_slot_length(1);
    if (slot_write_cycle[slot_writes - 1] != landing)
      fail($sformatf("HIST_SLOT_LENGTH 1 is compared from cycle %0d, planned from %0d", slot_write_cycle[slot_writes - 1], landing));
    write_slot_length(0);
    $display("HIST_SLOT_LENGTH 1 compared from core_clk cycle %0d, %0d cycles before a result of lane %0d, and 0 from cycle %0d",
             slot_write_cycle[slot_writes - 2], race_gap, race_lane, slot_write_cycle[slot_writes - 1]);

    // the receive clocks stop, so that no result arrives during the reads
    core_cycles(40);
    @(posedge core_clk);
    #0.3;
    stopped = $realtime;
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      source_disrupt_until[lane] = 1.0e9;
      stop_measuring(lane);
    end
    rx_running = 0;
    core_cycles(30);

    read_register(HIST_SLOT, data, request_time, ack_time);
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      run_slot_model(lane, stopped);
      if (data[4 * lane +: 4] != model_slot[lane])
        fail($sformatf("HIST_SLOT of lane %0d is %0d, the model gives %0d", lane, data[4 * lane +: 4], model_slot[lane]));
    end

    // the last three slots: every counter of the racing lane, and bin 15 and the counted bins of the others
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      mismatches = 0;
      /* verilator unroll_disable */
      for (int back = 2; back >= 0; back--) begin
        slot = (model_slot[lane] + 16 - back) % 16;
        /* verilator unroll_disable */
        for (int bin = 0; bin < 16; bin++) begin
          if (lane != race_lane && bin != CORRECTABLE && slot_counts[lane][slot][bin] == 0)
            continue;
          read_register(hist_address(lane, slot, bin), data, request_time, ack_time);
          if (data != slot_counts[lane][slot][bin]) begin
            mismatches++;
            if (mismatches <= 3)
              fail($sformatf("lane %0d slot %0d bin %0d reads %0d, expected %0d from the results counted since the slot was cleared (current slot %0d)",
                             lane, slot, bin, data, slot_counts[lane][slot][bin], model_slot[lane]));
          end
        end
      end
      if (mismatches > 3)
        fail($sformatf("lane %0d: %0d counters of its last three slots differ", lane, mismatches));
    end
    expect_register(HIST_HIGH, 0);
  endtask

  // the first marker codeword that starts in the given word or later
  function automatic longint first_marker_from(int lane, longint word);
    longint number;
    number = (stream_start[lane] + 100 * word) / 5440;
    while (!is_marker(lane, number) || start_word_of(lane, number) < word)
      number++;
    return number;
  endfunction

  // A receive reset whose port input is low at eight rx_clk edges. The synchronized reset is then low at the third
  // to the tenth edge after the one before the assertion, and the lane's port register takes the first word after
  // the reset at the eleventh, which the top's capture register took at the tenth. The pattern is placed in the
  // word that the port register takes at the last low edge less before_last, at bit offset, and the other words
  // taken in the reset are random. With first_word set, the stream's next marker codeword starts in the first word
  // taken after the reset, else 10 to 80 words later, well before a candidate at the stale pattern is checked.
  task automatic stale_marker_reset(int lane, int before_last, int offset, bit first_word);
    longint assert_edge;
    longint fresh_word;
    longint marker;
    longint gap;
    longint stale_bit;
    int placed;
    do begin
      @(posedge rx_clk[lane]);
      #0.3;
      fresh_word = words_presented[lane] + 9;
      marker = first_marker_from(lane, fresh_word);
      gap = start_word_of(lane, marker) - fresh_word;
    end while (first_word ? gap != 0 : (gap < 10 || gap > 80));
    assert_edge = rx_edges[lane];
    rx_rst_n[lane] = 0;
    stop_measuring(lane);
    source_disrupt_until[lane] = 1.0e9;

    if (before_last >= 0) begin
      placed = offset;

      // a pattern exactly a whole number of codewords before a marker would line up with the stream
      stale_bit = stream_start[lane] + 100 * (words_presented[lane] + 8 - before_last) + placed;
      if (stale_bit % 5440 == 0)
        placed = placed == 0 ? 1 : placed - 1;
      stale_block = {random_word(), random_word()};
      stale_block[placed +: 60] = MARKER_PATTERN;
      stale_edge = assert_edge + 9 - before_last;
    end else
      stale_edge = -10;
    stale_from = assert_edge + 2;
    stale_to = assert_edge + 9;
    stale_lane = lane;

    repeat (8) @(posedge rx_clk[lane]);
    #0.3;
    rx_rst_n[lane] = 1;
    measure_from[lane] = next_marker_after(lane, marker);
    measuring[lane] = 1;
    lock_pending[lane] = measure_from[lane];
    lock_uncertain_until[lane] = 1.0e9;
    source_disrupt_until[lane] = $realtime + cycles(60);
    @(posedge rx_clk[lane]);
    stale_lane = -1;
    $display("lane %0d: receive reset with %s, the stream's next marker codeword %0d starts %0d words after the reset",
             lane, before_last < 0 ? "no pattern" : $sformatf("the pattern at bit %0d of the word taken %0d edges before the last in the reset", placed, before_last),
             marker, gap);
  endtask

  // Lane 2 of running traffic at spacing 2, six receive resets with words of the marker pattern taken in them.
  // The other receive clocks stop meanwhile. Their lanes keep their lock and carry data again once the clocks run.
  task automatic check_stale_markers();
    int lane = 2;
    int before_last [0:5] = '{3, 2, 1, 0, 1, -1};
    int offsets [0:5] = '{0, 57, 99, 23, 71, 0};
    bit first_word [0:5] = '{0, 0, 0, 0, 1, 1};
    int failures;
    /* verilator unroll_disable */
    for (int other = 0; other < LANES; other++)
      if (other != lane) begin
        source_disrupt_until[other] = 1.0e9;
        stop_measuring(other);
        ser_checked[other] = 0;
        rx_running[other] = 0;
      end
    /* verilator unroll_disable */
    for (int round = 0; round < 6; round++) begin
      core_cycles(60);
      failures = tx_failures[lane];
      stale_marker_reset(lane, before_last[round], offsets[round], first_word[round]);
      wait_synchronized(8'h1 << lane, 1500);
      if (tx_failures[lane] != failures)
        fail($sformatf("lane %0d did not lock at its first marker after the receive reset of round %0d", lane, round));
    end
    core_cycles(100);
    expect_count(lane);

    // the watchdog has marked the stopped lanes unlocked until their next result
    @(posedge core_clk);
    rx_restart_ps = rx_phase_ps;
    rx_running = 8'hFF;
    /* verilator unroll_disable */
    for (int other = 0; other < LANES; other++)
      if (other != lane)
        lock_uncertain_until[other] = $realtime + cycles(55 + RESULT_MAX_CYCLES + 20);
    core_cycles(200);
    /* verilator unroll_disable */
    for (int other = 0; other < LANES; other++)
      if (other != lane) begin
        source_disrupt_until[other] = 0;
        if (!tx_synced[other])
          fail($sformatf("tx lane %0d did not resume within 200 cycles of its receive clock", other));
      end
    wait_markers(8'hFF, 1, 1000);
  endtask

  task automatic run_rx_reset_marker();
    error_plan = 1;
    bring_up(2);
    start_lanes();
    check_stale_markers();
  endtask

  // Release one lane's receive reset while its first marker codeword that the lane can take starts at most 20
  // words on. The release is sampled at the next rx_clk edge, the lane leaves reset two edges later, and its port
  // register then takes the word that the capture register takes at the edge after the release.
  function automatic bit release_near_marker(int lane);
    longint fresh_word;
    longint marker;
    fresh_word = words_presented[lane] + 1;
    marker = first_marker_from(lane, fresh_word);
    if (start_word_of(lane, marker) - fresh_word > 20)
      return 0;
    rx_rst_n[lane] = 1;
    measuring[lane] = 1;
    measure_from[lane] = next_marker_after(lane, marker);
    lock_pending[lane] = measure_from[lane];
    lock_uncertain_until[lane] = 1.0e9;
    source_disrupt_until[lane] = 0;
    return 1;
  endfunction

  // From power-up, so that every held copy of the marker settings starts in the simulator's initial state. The
  // register and core sides leave reset, spacing 1 is written while the receive sides are still in reset, and each
  // stream has a marker in every codeword. A lane released a few words before a marker must take it as its
  // candidate (the specification, section Settings load). Lane 5 then gets new settings in two receive resets.
  task automatic run_settings_power_up();
    int lane = 5;
    longint marker;
    longint syncs;
    bit [7:0] waiting;
    rx_clocks_held = 0;
    error_plan = 1;
    reset_all(1);
    release_register_side();
    release_core_side();
    waiting = 8'hFF;
    while (waiting != 0) begin
      @(posedge core_clk);
      #0.3;
      /* verilator unroll_disable */
      for (int other = 0; other < LANES; other++)
        if (waiting[other] && release_near_marker(other))
          waiting[other] = 0;
    end
    wait_synchronized(8'hFF, 1000);
    check_status(8'hFF, 8'hFF, 8'hFF, 8'hFF);

    // a spacing of 0 written in a receive reset holds the lane in search from the reset's end
    assert_receive_reset(lane);
    write_register(lane_register(MARKER_SPACING, lane), 0);
    spacing_programmed[lane] = 0;
    core_cycles(10);
    @(posedge rx_clk[lane]);
    #0.3;
    rx_rst_n[lane] = 1;
    syncs = tx_syncs[lane];
    core_cycles(200);
    if (tx_syncs[lane] != syncs)
      fail($sformatf("tx lane %0d carried data with a spacing of 0 written in its receive reset", lane));
    check_status(8'hFF, 8'hFF & ~(8'h1 << lane), 8'hFF & ~(8'h1 << lane), 8'hFF & ~(8'h1 << lane));

    // spacing 1 and four misses written in the next reset: the marker seen two to six words after the reset's end
    // is the candidate
    assert_receive_reset(lane);
    write_register(lane_register(MARKER_SPACING, lane), 1);
    write_register(lane_register(LOCK_MISSES, lane), 4);
    spacing_programmed[lane] = 1;
    misses_programmed[lane] = 4;
    core_cycles(10);
    do begin
      @(posedge rx_clk[lane]);
      #0.3;
      marker = first_marker_from(lane, words_presented[lane] + 1);
    end while (start_word_of(lane, marker) - words_presented[lane] < 2 || start_word_of(lane, marker) - words_presented[lane] > 6);
    rx_rst_n[lane] = 1;
    measure_from[lane] = next_marker_after(lane, marker);
    measuring[lane] = 1;
    lock_pending[lane] = measure_from[lane];
    lock_uncertain_until[lane] = 1.0e9;
    source_disrupt_until[lane] = 0;
    wait_synchronized(8'hFF, 1000);
    core_cycles(100);
    check_status(8'hFF, 8'hFF, 8'hFF, 8'hFF);
    expect_register(lane_register(LOCK_MISSES, lane), 4);
    expect_count(lane);
  endtask

  // Reads in and just after a short register reset are timed against the same read outside any reset, at the same
  // core_clk phase. The port leaves its reset at the third edge after the first one that samples reg_rst_n high and
  // takes a request from the fourth edge after that (the specification, sections Register port and Resets), and no
  // answer can come sooner after that edge than it does outside a reset.
  localparam int PORT_RELEASE_EDGES = 3;
  localparam int PORT_SETTLE_EDGES = 4;
  int reference_edges [4];

  // the request toggle as the port's accesses move it: a register reset returns it to 0
  bit request_toggle_model;

  function automatic int core_quarter(realtime moment);
    return int'($floor(4.0 * (moment / period - $floor(moment / period))));
  endfunction

  function automatic bit near_core_edge(realtime moment);
    return moment / period - $floor(moment / period) < 0.01 || moment / period - $floor(moment / period) > 0.99;
  endfunction

  function automatic realtime taking_edge(realtime request_time, realtime port_free);
    realtime taken;
    taken = reg_edge_after(request_time);
    return taken < port_free ? port_free : taken;
  endfunction

  // reg_clk edges from the one that takes the request to the one that raises csr_ack, which the agent sees 1 ns on
  function automatic int answer_edges(realtime request_time, realtime ack_time, realtime port_free);
    return $rtoi((ack_time - 1.0 - taking_edge(request_time, port_free)) / REG_PERIOD + 0.5);
  endfunction

  function automatic void check_answer_edges(int address, string when, bit refused, realtime request_time,
                                             realtime ack_time, realtime port_free);
    realtime taken;
    int edges;
    if (!refused)
      request_toggle_model = !request_toggle_model;
    taken = taking_edge(request_time, port_free);
    edges = answer_edges(request_time, ack_time, port_free);
    if (edges < reference_edges[core_quarter(taken)])
      fail($sformatf("a read of %03h %s was answered %0d reg_clk edges after the port could take it, %0d outside a reset at that core_clk phase",
                     address, when, edges, reference_edges[core_quarter(taken)]));
  endfunction

  function automatic void check_answer(int address, string when, int data, bit refused, int expected,
                                       realtime request_time, realtime ack_time, realtime port_free);
    if (refused || data != expected)
      fail($sformatf("a read of %03h %s gave %08h, refused %b, expected %08h", address, when, data, refused, expected));
    check_answer_edges(address, when, refused, request_time, ack_time, port_free);
  endfunction

  task automatic timed_read(int address, int expected, realtime port_free, string when);
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    csr_access(0, address, 0, data, refused, request_time, ack_time);
    check_answer(address, when, data, refused, expected, request_time, ack_time, port_free);
  endtask

  // one read taken at an edge in each quarter of the core_clk period
  task automatic measure_reference_reads();
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    /* verilator unroll_disable */
    for (int quarter = 0; quarter < 4; quarter++) begin
      do begin
        @(posedge reg_clk);
      end while (core_quarter($realtime + REG_PERIOD) != quarter || near_core_edge($realtime + REG_PERIOD));
      #3;
      raise_at_once = 1;
      csr_access(0, WATCHDOG, 0, data, refused, request_time, ack_time);
      reference_edges[quarter] = answer_edges(request_time, ack_time, 0);
      check_answer(WATCHDOG, "outside a register reset", data, refused, 700, request_time, ack_time, 0);
    end
    $display("reads outside a register reset are answered %0d, %0d, %0d and %0d reg_clk edges after the port takes them, by quarter of the core_clk period",
             reference_edges[0], reference_edges[1], reference_edges[2], reference_edges[3]);
  endtask

  // A register reset whose port input is low at exactly edges rising reg_clk edges, the first of them at a given
  // phase of core_clk. The request toggle stands at 1 before it, or at 0 in the last phase without a read, so that
  // the reset moves it or leaves it. A read is raised while the port is in reset (kind 1), in the first cycle after
  // it (kind 2), or not at all (kind 0), and every read after the reset is timed.
  task automatic short_register_reset(int edges, int phase, int kind);
    realtime first_low;
    realtime released;
    realtime port_free;
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    string when;
    if (request_toggle_model != !(phase == 3 && kind == 0))
      timed_read(WATCHDOG, 700, 0, "before a register reset");
    do begin
      @(posedge reg_clk);
      first_low = $realtime + REG_PERIOD;
    end while (core_quarter(first_low) != phase || near_core_edge(first_low));
    #2;
    reg_rst_n = 0;
    fork
      begin
        repeat (edges) @(posedge reg_clk);
        #2;
        reg_rst_n = 1;
        released = $realtime - 2.0 + REG_PERIOD;
      end
      if (kind != 0) begin
        repeat (kind == 1 ? 3 : edges + 3) @(posedge reg_clk);
        #3;
        raise_at_once = 1;
        csr_access(0, WATCHDOG, 0, data, refused, request_time, ack_time);
      end
    join
    request_toggle_model = 0;
    port_free = released + (PORT_RELEASE_EDGES + PORT_SETTLE_EDGES) * REG_PERIOD;
    if (kind == 1)
      when = "during";
    else
      when = "just after";
    if (kind != 0)
      check_answer(WATCHDOG, $sformatf("raised %s a %0d-edge register reset (phase %0d)", when, edges, phase),
                   data, refused, 700, request_time, ack_time, port_free);
    else
      reg_cycles(edges + 3);
    timed_read(HIST_SLOT_LENGTH, 5, port_free, $sformatf("after a %0d-edge register reset (phase %0d, kind %0d)", edges, phase, kind));
    core_cycles(4);
  endtask

  // Short register resets with only the register port running: the receive clocks stop, and a reset of five edges
  // first returns the request toggle to 0.
  task automatic check_short_register_resets();
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      source_disrupt_until[lane] = 1.0e9;
      stop_measuring(lane);
    end
    rx_running = 0;
    write_register(WATCHDOG, 700);
    write_register(HIST_SLOT_LENGTH, 5);
    @(posedge reg_clk);
    #2;
    reg_rst_n = 0;
    reg_cycles(5);
    #2;
    reg_rst_n = 1;
    reg_cycles(PORT_RELEASE_EDGES + PORT_SETTLE_EDGES + 1);
    request_toggle_model = 0;
    measure_reference_reads();
    /* verilator unroll_disable */
    for (int edges = 1; edges <= 3; edges++)
      for (int phase = 0; phase < 4; phase++)
        for (int kind = 0; kind < 3; kind++)
          short_register_reset(edges, phase, kind);
  endtask

  task automatic run_reg_reset_short();
    error_plan = 1;
    bring_up(2);
    start_lanes();
    wait_markers(8'hFF, 1, 1000);
    check_short_register_resets();
  endtask

  // A register reset whose port input is low at exactly one rising reg_clk edge, with a read raised before the
  // next edge. The port can issue that read before its own reset acts, and the core side can answer the issue
  // after it, so the answer must be dropped and the read served again (the specification, sections Register
  // port and Resets). Each read after it is raised in the cycle after csr_ack falls, as the interface document
  // allows (section Register protocol), and must carry its own data no sooner than a read outside a reset.
  localparam int EDGE_REQUEST_STEPS = 12;
  int hist_reads_behind = 0;

  // A histogram read reaches its engine at the fourth core_clk edge after the reg_clk edge that takes it, and
  // starts at the next edge unless an update is in the pipeline. An update whose result arrived one or two edges
  // after that reg_clk edge still is, so a read of its lane and bin waits behind it. This only aims the reads, and
  // no check rests on it.
  function automatic bit update_ahead(realtime taken, output int lane, output int bin);
    longint lead;
    /* verilator unroll_disable */
    for (int other = 0; other < LANES; other++)
      for (int index = results[other] - 1; index >= 0 && index >= results[other] - 2; index--) begin
        lead = arrival_cycle(other, index) - core_edge_after(taken);
        if (result_length[other][index] == 0 || lead < 1 || lead > 2)
          continue;
        lane = other;
        bin = result_length[other][index] > CORRECTABLE ? 0 : result_length[other][index];
        return 1;
      end
    return 0;
  endfunction

  task automatic hist_read_behind(int lane, int bin, string when);
    int data;
    int low;
    int high;
    bit refused;
    realtime request_time;
    realtime ack_time;
    csr_access(0, hist_address(lane, 0, bin), 0, data, refused, request_time, ack_time);
    result_bounds(lane, request_time, ack_time, low, high, bin);
    hist_reads++;
    hist_reads_behind++;
    if (low != high)
      hist_races++;
    if (refused || data < low || data > high)
      fail($sformatf("lane %0d bin %0d read %s gave %0d, refused %b, expected %0d to %0d", lane, bin, when, data, refused,
                     low, high));
    check_answer_edges(hist_address(lane, 0, bin), when, refused, request_time, ack_time, 0);
  endtask

  // A pulse that is missed leaves the request toggle and the settings as they were, and either outcome is
  // allowed. Lane 0's LOCK_MISSES, written to 4 before the pulse, shows which one it was.
  task automatic edge_request_reset(int parity, int phase);
    realtime first_low;
    int lane;
    int bin;
    int data;
    bit refused;
    realtime request_time;
    realtime ack_time;
    string when;
    write_register(lane_register(LOCK_MISSES, 0), 4);
    if (request_toggle_model != parity)
      timed_read(WATCHDOG, 700, 0, "before a one-edge register reset");
    do begin
      @(posedge reg_clk);
      first_low = $realtime + REG_PERIOD;
    end while (core_quarter(first_low) != phase || near_core_edge(first_low));
    #2;
    reg_rst_n = 0;
    @(posedge reg_clk);
    #2;
    reg_rst_n = 1;
    #1;
    raise_at_once = 1;
    request_toggle_model = 0;
    when = $sformatf("after a one-edge register reset (toggle %0d, phase %0d)", parity, phase);
    timed_read(WATCHDOG, 700, 0, {"raised just ", when});

    // back to back, with a histogram read wherever one would meet an update
    /* verilator unroll_disable */
    for (int step = 0; step < EDGE_REQUEST_STEPS; step++) begin
      if (update_ahead(reg_edge_after($realtime), lane, bin))
        hist_read_behind(lane, bin, when);
      else if (step % 2 == 0)
        timed_read(ID, 'h50434D31, 0, when);
      else
        timed_read(WATCHDOG, 700, 0, when);
    end

    // after a pause, no answer is left over
    reg_cycles(8);
    timed_read(LANE_MAP, IDENTITY_MAP, 0, when);
    csr_access(0, lane_register(LOCK_MISSES, 0), 0, data, refused, request_time, ack_time);
    if (refused || (data != 3 && data != 4))
      fail($sformatf("LOCK_MISSES of lane 0 reads %0d %s, refused %b, expected 3 or 4", data, when, refused));
    $display("one-edge register reset (toggle %0d, phase %0d) %s", parity, phase, data == 3 ? "took effect" : "was missed");
  endtask

  task automatic check_edge_requests();

    // the settings return to their defaults, and the lanes' marker handling is left open
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      settings_reloading[lane] = 1;
      lock_uncertain_until[lane] = 1.0e9;
      source_disrupt_until[lane] = 1.0e9;
    end
    write_register(WATCHDOG, 700);

    // a reset of five edges returns the request toggle to 0, and the port serves again seven edges after it
    @(posedge reg_clk);
    #2;
    reg_rst_n = 0;
    reg_cycles(5);
    #2;
    reg_rst_n = 1;
    reg_cycles(PORT_RELEASE_EDGES + PORT_SETTLE_EDGES + 1);
    request_toggle_model = 0;
    measure_reference_reads();
    edge_request_reset(0, 1);
    edge_request_reset(1, 3);
    $display("%0d histogram reads after one-edge register resets met an update", hist_reads_behind);
    if (hist_reads_behind == 0)
      fail("no histogram read after a one-edge register reset met an update");

    // receive clocks stop for the closing reads
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++)
      stop_measuring(lane);
    rx_running = 0;
  endtask

  task automatic run_reg_reset_edge_request();
    error_plan = 5;
    bring_up(2);
    start_lanes();
    check_edge_requests();
  endtask

  // A receive reset whose port input is low at exactly edges rising rx_clk edges, with the lane's result toggle at 1
  // and no result in flight: its last result has crossed and the next codeword has not ended. The toggle moves at
  // every result and returns to 0 in a reset of two edges or more (the specification, section Resets). The lane
  // then searches again and locks at the second marker codeword that starts in a word taken after the reset.
  int short_resets_done = 0;
  event short_resets_start;

  task automatic short_receive_resets(int lane);
    longint marker;
    int toggle_base;
    toggle_base = 0;
    /* verilator unroll_disable */
    for (int edges = 1; edges <= 3; edges++) begin
      core_cycles(60);
      do begin
        @(posedge rx_clk[lane]);
        #0.3;
      end while ((results[lane] - toggle_base) % 2 != 1 || result_time[lane][results[lane] - 1] + cycles(48) > $realtime
                 || result_time[lane][results[lane] - 1] + cycles(53) < $realtime);
      rx_rst_n[lane] = 0;
      measuring[lane] = 0;
      lock_pending[lane] = -1;
      source_disrupt_until[lane] = 1.0e9;
      repeat (edges) @(posedge rx_clk[lane]);
      #0.3;
      rx_rst_n[lane] = 1;
      if (edges >= 2)
        toggle_base = results[lane];
      marker = first_marker_from(lane, words_presented[lane] + 1);
      measure_from[lane] = next_marker_after(lane, marker);
      measuring[lane] = 1;
      lock_pending[lane] = measure_from[lane];
      lock_uncertain_until[lane] = 1.0e9;
      source_disrupt_until[lane] = $realtime + cycles(60);
      /* verilator unroll_disable */
      for (int waited = 0; waited < 2000 && lock_pending[lane] >= 0; waited++)
        @(posedge core_clk);
      if (lock_pending[lane] >= 0)
        fail($sformatf("lane %0d did not lock within 2000 cycles of a %0d-edge receive reset", lane, edges));
    end
    short_resets_done++;
  endtask

  // the lanes run their resets at once, each at its own rx_clk phase
  for (genvar lane = 0; lane < LANES; lane++) begin : short_resets
    always @(short_resets_start)
      short_receive_resets(lane);
  end

  // Once the receive clocks stop, every result sent has arrived, and the counts and bins hold exactly the results
  // that the lanes measured.
  task automatic run_rx_reset_short();
    int low;
    int high;
    error_plan = 1;
    bring_up(2);
    start_lanes();
    ->short_resets_start;
    wait (short_resets_done == LANES);
    core_cycles(100);
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      source_disrupt_until[lane] = 1.0e9;
      stop_measuring(lane);
    end
    rx_running = 0;
    core_cycles(30);
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      expect_count(lane);
      /* verilator unroll_disable */
      for (int bin = 0; bin < 16; bin++) begin
        result_bounds(lane, $realtime, $realtime, low, high, bin);
        if (high != 0)
          expect_bin_since_reset(lane, bin);
      end
    end
  endtask

  // sequencer
  realtime time_limit = 60000;

  initial begin
    gf_setup();
    load_cases();
    check_code();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_lane=%d", trace_lane));
    $display("test %s", test_name);
    part_name = test_name;

    // some runs go on with a second part, which the run of that part's own name runs alone
    case (test_name)
      "workload": run_workload();
      "errors": run_errors();
      "core_reset": run_core_reset();
      "rx_reset": begin
        run_rx_reset();
        check_stale_markers();
      end
      "reg_reset": begin
        run_reg_reset();
        check_short_register_resets();
        part_name = "reg_reset_edge_request";
        run_reg_reset_edge_request();
      end
      "rx_clk_stop": run_rx_clk_stop();
      "ser": run_ser();
      "crossbar": begin
        run_crossbar();
        part_name = "status_error";
        run_status_error();
      end
      "hist_race": begin
        run_hist_race();
        part_name = "hist_slot_clear";
        run_hist_slot_clear();
      end
      "settings": begin
        part_name = "settings_power_up";
        run_settings_power_up();
        part_name = "settings";
        run_settings();
      end
      "status_error": run_status_error();
      "lock_loss": run_lock_loss();
      "hist_slot_clear": run_hist_slot_clear();
      "rx_reset_marker": run_rx_reset_marker();
      "settings_power_up": run_settings_power_up();
      "reg_reset_short": run_reg_reset_short();
      "reg_reset_edge_request": run_reg_reset_edge_request();
      "rx_reset_short": run_rx_reset_short();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    expect_register(ID, 'h50434D31);
    expect_refused(0, 'h108 + 16 * (accesses % 8));
    expect_refused(1, 'h7FF);

    // last, because the register port stops with the functional clocks
    if (test_name == "rx_reset")
      check_test_mode();
    finish_run();
  end

  task automatic finish_run();
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      $display("tx lane %0d: %0d words, %0d fill, %0d codewords, %0d markers (%0d with zero syndromes, %0d decoded), %0d syncs",
               lane, tx_delivered[lane], tx_fill[lane], tx_codewords[lane], tx_markers[lane], tx_clean_markers[lane],
               tx_decoded_markers[lane], tx_syncs[lane]);
      if (tx_delivered[lane] == 0 || tx_markers[lane] == 0)
        fail($sformatf("tx lane %0d checked no marker codeword", lane));
      if (timing_checked[lane] && flag_results[lane] == 0)
        fail($sformatf("no result of lane %0d was timed at fec_degraded", lane));
    end
    $display("first-word latency %0d to %0d cycles from phy_rx_data to phy_tx_data", latency_min, latency_max);
    $display("results timed at fec_degraded: %0d, %0d and %0d with the degree 34, 35 and 36 rx_clk edges after the codeword's last word",
             solver_edge_counts[34], solver_edge_counts[35], solver_edge_counts[36]);
    /* verilator unroll_disable */
    for (int fill = 0; fill < 16; fill++)
      if (eb_fill_counts[fill] != 0)
        $display("elastic-buffer fill %0d at %0d reads", fill, eb_fill_counts[fill]);
    $display("degraded flag rose up to %0d cycles after the last symbol of its window", ser_late_cycles);
    $display("%0d register accesses, %0d histogram reads (%0d racing an update)", accesses, hist_reads, hist_races);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // the run that waits out the largest watchdog limit takes about 70 us
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "rx_clk_stop")
      time_limit = 130000;
    #(time_limit);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
