`timescale 1ns/1ps

// Self-checking top-level testbench of kpalime_dm, driven and checked at the ports only.
module kpalime_dm_tb;

  import kpalime_pkg::*;

  localparam int TX_VECTORS_MAX = 65536;
  localparam int SMALL_VECTORS_MAX = 4096;
  localparam int TABLE_BEATS_MAX = 4096;
  localparam int ENERGY_BOUND = 22;
  localparam int AMPLITUDES_PER_BEAT = 128;

  // RX blocks this many cycles around a hold may come back either way
  localparam int HOLD_MARGIN = 40;

  // no RX beat is offered this long after core reset ends
  localparam int RESET_SETTLE_CYCLES = 64;

  // The core reset reaches the partitions through two synchronizer stages and six registers, so
  // tx_in_ready stays low for at least this many rising edges after core_rst_n rises.
  localparam int RESET_RELEASE_EDGES = 8;

  // each sweep block goes out this many times in a row, so that every engine gets it
  localparam int SWEEP_COPIES = PARTITIONS * ENGINES;

  localparam logic [31:0] IDCODE_VALUE = 32'h1D34_0001;
  localparam logic [3:0] IR_STATUS = 4'b0010;
  localparam logic [3:0] IR_BIST = 4'b1000;

  localparam logic [39:0] MASK_ALL = {40{1'b1}};
  localparam logic [39:0] MASK_TWO = {8{5'b00011}};
  localparam logic [39:0] MASK_ONE = {8{5'b00001}};

  // ports
  logic                       core_clk = 1'b0;
  logic                       core_rst_n = 1'b0;
  logic [319:0]               tx_in_data = '0;
  logic                       tx_in_valid = 1'b0;
  logic                       tx_in_config = 1'b0;
  logic                       tx_in_ready;
  logic [383:0]               tx_out_amp;
  logic                       tx_out_valid;
  logic [383:0]               rx_in_amp = '0;
  logic                       rx_in_valid = 1'b0;
  logic [319:0]               rx_out_data;
  logic                       rx_out_valid;
  logic [3:0]                 rx_out_error;
  logic                       tck = 1'b0;
  logic                       tms = 1'b1;
  logic                       tdi = 1'b0;
  logic                       tdo;
  logic                       trst_n = 1'b0;
  logic                       scan_en = 1'b0;
  logic                       test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  kpalime_dm dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tx_in_data  (tx_in_data),
    .tx_in_valid (tx_in_valid),
    .tx_in_config(tx_in_config),
    .tx_in_ready (tx_in_ready),
    .tx_out_amp  (tx_out_amp),
    .tx_out_valid(tx_out_valid),
    .rx_in_amp   (rx_in_amp),
    .rx_in_valid (rx_in_valid),
    .rx_out_data (rx_out_data),
    .rx_out_valid(rx_out_valid),
    .rx_out_error(rx_out_error),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // vectors, one spare nibble above each word marks the end of a file
  logic [83:0]  tx_block_memory [TX_VECTORS_MAX];
  logic [99:0]  tx_amp_memory [TX_VECTORS_MAX];
  logic [83:0]  edge_block_memory [SMALL_VECTORS_MAX];
  logic [99:0]  edge_amp_memory [SMALL_VECTORS_MAX];
  logic [99:0]  case_amp_memory [SMALL_VECTORS_MAX];
  logic [87:0]  case_expect_memory [SMALL_VECTORS_MAX];
  logic [83:0]  sweep_block_memory [SMALL_VECTORS_MAX];
  logic [99:0]  sweep_amp_memory [SMALL_VECTORS_MAX];
  logic [323:0] table_memory [TABLE_BEATS_MAX];
  int tx_count = 0;
  int edge_count = 0;
  int case_count = 0;
  int sweep_count = 0;
  int table_count = 0;

  // run control
  string test_name = "workload";
  real period_ns = 0.709;
  int watchdog_cycles = 60000;
  int cycle = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit reset_done = 1'b0;
  event cycle_done;
  event tap_dr_captured;
  bit tap_busy = 1'b0;

  // core reset edges, also for pulses between two samples
  real reset_fall_time = -1.0;
  real reset_rise_time = -1.0;
  real clock_rise_time = -1.0;
  real sample_time = -1.0;
  int release_edges = 1000;

  // TX source
  typedef enum int {SOURCE_RANDOM, SOURCE_EDGE, SOURCE_CASES, SOURCE_SWEEP} source_t;
  logic [319:0] config_queue [$];
  bit payload_on = 1'b0;
  int tx_idle_period = 0;
  int tx_idle_phase = 500;
  source_t tx_source = SOURCE_RANDOM;
  int tx_pointer = 0;
  int tx_edge_pointer = 0;
  int tx_edge_sent = 0;
  int tx_sweep_sent = 0;
  logic [383:0] tx_offered_amp = '0;
  bit tx_offered = 1'b0;
  bit ready_before = 1'b0;
  bit reset_before = 1'b0;
  int payload_taken = 0;

  // RX source
  bit rx_on = 1'b0;
  int rx_idle_period = 0;
  int rx_idle_phase = 250;
  int rx_gap = 1;
  source_t rx_source = SOURCE_RANDOM;
  int rx_pointer = 0;
  int rx_edge_pointer = 0;
  int rx_edge_sent = 0;
  int rx_case_pointer = 0;
  int rx_case_sent = 0;
  int rx_sweep_sent = 0;
  int rx_beats = 0;
  int rx_last_cycle [2] = '{-100, -100};
  bit rx_overflow_allowed = 1'b0;
  bit rx_once = 1'b0;

  // model of the visible state
  bit tables_valid = 1'b0;
  logic [39:0] engine_mask = MASK_ALL;
  bit mask_rejected = 1'b0;
  int discarded = 0;
  bit bist_hold_pending = 1'b0;
  int bist_hold_cycle = -1;

  // expected outputs
  typedef struct {
    int           cycle;
    logic [383:0] amp;
  } tx_expect_t;

  typedef struct {
    int           cycle;
    logic [319:0] data;
    logic [3:0]   error;
    bit           tables_invalid;
    bit           overflow_allowed;
  } rx_expect_t;

  tx_expect_t tx_expect [$];
  rx_expect_t rx_expect [$];
  int tx_latency = -1;
  int rx_latency = -1;
  int tx_out_beats = 0;
  int rx_out_beats = 0;

  // hold windows, in cycles; an open window ends at the largest int
  int window_start [$];
  int window_end [$];
  int config_window = -1;
  int bist_window = -1;
  int rx_errors_in_windows = 0;

  // measurement window
  bit measure_on = 1'b0;
  int measure_cycles = 0;
  int measure_tx_beats = 0;
  int measure_tx_taken = 0;
  int measure_rx_good_blocks = 0;
  int measure_rx_blocks = 0;
  int measure_rx_dropped = 0;

  // TAP model
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  bit tck_running = 1'b1;

  // failures
  function automatic void fail(input string message);
    if (errors >= 8) return;
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == 8) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // tck stops low while tck_running is clear
  initial begin
    #7.3;
    forever begin
      #20.0;
      if (tck_running || tck) tck = ~tck;
    end
  end

  always @(posedge core_clk) clock_rise_time = $realtime;
  always @(negedge core_rst_n) reset_fall_time = $realtime;
  always @(posedge core_rst_n) reset_rise_time = $realtime;

  // tdo changes on the falling edge of tck only
  always @(tdo) begin
    if (tck === 1'b1 && trst_n === 1'b1 && reset_done) fail("tdo changed while tck was high");
  end

  // watchdog
  always @(cycle_done) begin
    if (cycle > watchdog_cycles && !finished) begin
      $display("BENCH FAIL cycle %0d: watchdog, run did not finish", cycle);
      $finish;
    end
  end

  // vectors
  initial begin
    for (int i = 0; i < TX_VECTORS_MAX; i++) begin
      tx_block_memory[i] = {4'hf, 80'h0};
      tx_amp_memory[i] = {4'hf, 96'h0};
    end
    for (int i = 0; i < SMALL_VECTORS_MAX; i++) begin
      edge_block_memory[i] = {4'hf, 80'h0};
      edge_amp_memory[i] = {4'hf, 96'h0};
      case_amp_memory[i] = {4'hf, 96'h0};
      case_expect_memory[i] = {4'hf, 84'h0};
      sweep_block_memory[i] = {4'hf, 80'h0};
      sweep_amp_memory[i] = {4'hf, 96'h0};
    end
    for (int i = 0; i < TABLE_BEATS_MAX; i++) begin
      table_memory[i] = {4'hf, 320'h0};
    end

    $readmemh("tests/cases/tx_blocks.hex", tx_block_memory);
    $readmemh("tests/cases/tx_amps.hex", tx_amp_memory);
    $readmemh("tests/cases/edge_blocks.hex", edge_block_memory);
    $readmemh("tests/cases/edge_amps.hex", edge_amp_memory);
    $readmemh("tests/cases/rx_cases_amps.hex", case_amp_memory);
    $readmemh("tests/cases/rx_cases_expect.hex", case_expect_memory);
    $readmemh("tests/cases/table_load.hex", table_memory);
    $readmemh("tests/cases/sweep_blocks.hex", sweep_block_memory);
    $readmemh("tests/cases/sweep_amps.hex", sweep_amp_memory);

    while (tx_count < TX_VECTORS_MAX && tx_block_memory[tx_count][83:80] == 4'h0) tx_count++;
    while (edge_count < SMALL_VECTORS_MAX && edge_block_memory[edge_count][83:80] == 4'h0) edge_count++;
    while (case_count < SMALL_VECTORS_MAX && case_amp_memory[case_count][99:96] == 4'h0) case_count++;
    while (table_count < TABLE_BEATS_MAX && table_memory[table_count][323:320] == 4'h0) table_count++;
    while (sweep_count < SMALL_VECTORS_MAX && sweep_block_memory[sweep_count][83:80] == 4'h0) sweep_count++;

    if (tx_count < 64 || tx_amp_memory[tx_count - 1][99:96] != 4'h0 || tx_amp_memory[tx_count][99:96] == 4'h0) begin
      fail($sformatf("tx_blocks.hex and tx_amps.hex hold %0d blocks, need 64 or more of each, equal", tx_count));
    end
    if (edge_count < 4 || edge_amp_memory[edge_count - 1][99:96] != 4'h0 || edge_amp_memory[edge_count][99:96] == 4'h0) begin
      fail($sformatf("edge_blocks.hex and edge_amps.hex hold %0d blocks, not equal in number", edge_count));
    end
    if (case_count < 4 || case_expect_memory[case_count - 1][87:84] != 4'h0 || case_expect_memory[case_count][87:84] == 4'h0) begin
      fail($sformatf("rx_cases_amps.hex and rx_cases_expect.hex hold %0d cases, not equal in number", case_count));
    end
    if (table_count < 2 || !beat_completes_tables(table_memory[table_count - 1][319:0])) begin
      fail($sformatf("table_load.hex holds %0d beats and does not end with tables complete", table_count));
    end
    if (sweep_count < 1 || sweep_amp_memory[sweep_count - 1][99:96] != 4'h0 || sweep_amp_memory[sweep_count][99:96] == 4'h0) begin
      fail($sformatf("sweep_blocks.hex and sweep_amps.hex hold %0d blocks, not equal in number", sweep_count));
    end
    $display("vectors: %0d TX blocks, %0d edge blocks, %0d RX cases, %0d sweep blocks, %0d table beats", tx_count,
             edge_count, case_count, sweep_count, table_count);
  end

  // block helpers
  function automatic int block_energy(input logic [95:0] amp);
    int energy = 0;
    for (int j = 0; j < 32; j++) begin
      energy += int'(amp[3 * j +: 2]);
    end
    return energy;
  endfunction

  function automatic bit beat_completes_tables(input logic [319:0] beat);
    for (int k = 0; k < 4; k++) begin
      if (beat[80 * k + 76 +: 4] == OP_TABLES_COMPLETE) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit beat_writes_only(input logic [319:0] beat);
    bit writes = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (beat[80 * k + 76 +: 4] == OP_TABLE_WRITE) writes = 1'b1;
      else if (beat[80 * k + 76 +: 4] != OP_NOP) return 1'b0;
    end
    return writes;
  endfunction

  function automatic logic [319:0] mask_beat(input logic [39:0] mask);
    return {240'h0, OP_ENGINE_MASK, 36'h0, mask};
  endfunction

  function automatic bit mask_acceptable(input logic [39:0] mask);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (mask[5 * p +: 5] == 5'b0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit in_window(input int at);
    for (int w = 0; w < window_start.size(); w++) begin
      if (at >= window_start[w] - HOLD_MARGIN && (window_end[w] == 32'h7fffffff || at <= window_end[w] + HOLD_MARGIN)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int open_window();
    window_start.push_back(cycle);
    window_end.push_back(32'h7fffffff);
    return window_start.size() - 1;
  endfunction

  // configuration beat taken
  function automatic void config_beat_taken(input logic [319:0] beat);
    for (int k = 0; k < 4; k++) begin
      case (beat[80 * k + 76 +: 4])
        OP_ENGINE_MASK: begin
          if (mask_acceptable(beat[80 * k +: 40])) engine_mask = beat[80 * k +: 40];
          else mask_rejected = 1'b1;
        end
        OP_TABLES_COMPLETE: tables_valid = 1'b1;
        default: ;
      endcase
    end
  endfunction

  // next vectors
  function automatic void next_tx_block(output logic [79:0] block, output logic [95:0] amp);
    if (tx_source == SOURCE_EDGE) begin
      block = edge_block_memory[tx_edge_pointer][79:0];
      amp = edge_amp_memory[tx_edge_pointer][95:0];
      tx_edge_pointer = (tx_edge_pointer + 1) % edge_count;
      tx_edge_sent++;
    end else if (tx_source == SOURCE_SWEEP) begin
      block = sweep_block_memory[(tx_sweep_sent / SWEEP_COPIES) % sweep_count][79:0];
      amp = sweep_amp_memory[(tx_sweep_sent / SWEEP_COPIES) % sweep_count][95:0];
      tx_sweep_sent++;
    end else begin
      block = tx_block_memory[tx_pointer][79:0];
      amp = tx_amp_memory[tx_pointer][95:0];
      tx_pointer = (tx_pointer + 1) % tx_count;
    end
  endfunction

  function automatic void next_rx_block(output logic [95:0] amp, output logic [79:0] block, output logic error);
    if (rx_source == SOURCE_EDGE) begin
      amp = edge_amp_memory[rx_edge_pointer][95:0];
      block = edge_block_memory[rx_edge_pointer][79:0];
      error = 1'b0;
      rx_edge_pointer = (rx_edge_pointer + 1) % edge_count;
      rx_edge_sent++;
    end else if (rx_source == SOURCE_CASES) begin
      amp = case_amp_memory[rx_case_pointer][95:0];
      block = case_expect_memory[rx_case_pointer][79:0];
      error = case_expect_memory[rx_case_pointer][80];
      rx_case_pointer = (rx_case_pointer + 1) % case_count;
      rx_case_sent++;
    end else if (rx_source == SOURCE_SWEEP) begin
      amp = sweep_amp_memory[(rx_sweep_sent / SWEEP_COPIES) % sweep_count][95:0];
      block = sweep_block_memory[(rx_sweep_sent / SWEEP_COPIES) % sweep_count][79:0];
      error = 1'b0;
      rx_sweep_sent++;
    end else begin
      amp = tx_amp_memory[rx_pointer][95:0];
      block = tx_block_memory[rx_pointer][79:0];
      error = 1'b0;
      rx_pointer = (rx_pointer + 1) % tx_count;
    end
  endfunction

  // TX output check
  function automatic void check_tx_output();
    tx_expect_t expected;
    if ($isunknown(tx_out_amp)) fail($sformatf("tx_out_amp has unknown bits: %h", tx_out_amp));
    for (int k = 0; k < 4; k++) begin
      if (block_energy(tx_out_amp[96 * k +: 96]) > ENERGY_BOUND) begin
        fail($sformatf("TX block %0d has energy %0d: %h", k, block_energy(tx_out_amp[96 * k +: 96]),
                       tx_out_amp[96 * k +: 96]));
      end
    end
    if (tx_expect.size() == 0) begin
      fail("tx_out_valid with no payload beat outstanding");
      return;
    end
    expected = tx_expect.pop_front();
    for (int k = 0; k < 4; k++) begin
      if (tx_out_amp[96 * k +: 96] !== expected.amp[96 * k +: 96]) begin
        fail($sformatf("TX beat %0d (taken in cycle %0d) block %0d: expected %h, seen %h", tx_out_beats,
                       expected.cycle, k, expected.amp[96 * k +: 96], tx_out_amp[96 * k +: 96]));
      end
    end
    if (tx_latency < 0) begin
      tx_latency = cycle - expected.cycle;
      $display("TX latency %0d cycles", tx_latency);
    end else if (cycle - expected.cycle != tx_latency) begin
      fail($sformatf("TX beat %0d latency %0d cycles, first beat had %0d", tx_out_beats, cycle - expected.cycle,
                     tx_latency));
    end
    tx_out_beats++;
    if (measure_on) measure_tx_beats++;
  endfunction

  // RX output check
  function automatic void check_rx_output();
    rx_expect_t expected;
    bit lenient;
    string either;
    logic [79:0] want_block;
    logic want_error;
    logic [79:0] seen_block;
    if (rx_expect.size() == 0) begin
      fail("rx_out_valid with no RX beat outstanding");
      return;
    end
    expected = rx_expect.pop_front();
    lenient = expected.overflow_allowed || in_window(expected.cycle);
    either = lenient ? " or zero with error" : "";
    for (int k = 0; k < 4; k++) begin
      want_block = expected.tables_invalid ? 80'h0 : expected.data[80 * k +: 80];
      want_error = expected.tables_invalid ? 1'b1 : expected.error[k];
      seen_block = rx_out_data[80 * k +: 80];
      if (seen_block === want_block && rx_out_error[k] === want_error) begin
        if (measure_on && !want_error) measure_rx_good_blocks++;
      end else if (lenient && seen_block === 80'h0 && rx_out_error[k] === 1'b1) begin
        rx_errors_in_windows++;
        if (measure_on && expected.overflow_allowed) measure_rx_dropped++;
      end else begin
        fail($sformatf("RX beat %0d (in cycle %0d) block %0d: expected %h error %b%s, seen %h error %b", rx_out_beats,
                       expected.cycle, k, want_block, want_error, either, seen_block,
                       rx_out_error[k]));
      end
      if (measure_on) measure_rx_blocks++;
    end
    if (rx_latency < 0) begin
      rx_latency = cycle - expected.cycle;
      $display("RX latency %0d cycles", rx_latency);
    end else if (cycle - expected.cycle != rx_latency) begin
      fail($sformatf("RX beat %0d latency %0d cycles, first beat had %0d", rx_out_beats, cycle - expected.cycle,
                     rx_latency));
    end
    rx_out_beats++;
  endfunction

  // Inputs change on the falling edge and outputs are sampled there, so the bench never races the
  // design's gated clocks. Cycle k is the rising edge just before this falling edge.
  always @(negedge core_clk) begin
    bit taken;
    bit config_now;
    logic [79:0] block;
    logic [95:0] amp;
    logic error;
    rx_expect_t rx_entry;
    bit reset_fell;

    cycle++;
    reset_fell = reset_fall_time > sample_time;

    // rising edges since core_rst_n rose
    if (!core_rst_n) begin
      release_edges = 0;
    end else if (reset_rise_time > sample_time) begin
      release_edges = (reset_rise_time < clock_rise_time) ? 1 : 0;
    end else if (release_edges < 1000) begin
      release_edges++;
    end
    sample_time = $realtime;

    // core reset seen, however short
    if ((!core_rst_n && reset_before) || reset_fell) begin
      tx_expect.delete();
      rx_expect.delete();
      tables_valid = 1'b0;
      engine_mask = MASK_ALL;
      mask_rejected = 1'b0;
      discarded = 0;
      rx_beats = 0;
      rx_last_cycle[0] = -100;
      rx_last_cycle[1] = -100;
      bist_hold_pending = 1'b0;
    end

    // Beat taken at the last rising edge. In a cycle in which core_rst_n fell, either the reset came
    // first and ready was low at the edge, or it came after and cleared the beat.
    taken = tx_in_valid && ready_before && core_rst_n && reset_before && !reset_fell;
    config_now = taken && tx_in_config;
    if (taken) begin
      tx_offered = 1'b0;
      if (tx_in_config) begin
        config_beat_taken(tx_in_data);
        if (config_window < 0) config_window = open_window();
      end else begin
        payload_taken++;
        if (measure_on) measure_tx_taken++;
        if (tables_valid) begin
          tx_expect.push_back('{cycle: cycle, amp: tx_offered_amp});
        end else if (discarded < 65535) begin
          discarded++;
        end
      end
    end

    // control outputs known
    if (reset_done) begin
      if ($isunknown(tx_in_ready)) fail("tx_in_ready unknown");
      if ($isunknown(tx_out_valid)) fail("tx_out_valid unknown");
      if ($isunknown(rx_out_valid)) fail("rx_out_valid unknown");
      if ($isunknown(rx_out_error)) fail("rx_out_error unknown");
    end

    // ready rules
    if (reset_done && !core_rst_n && tx_in_ready !== 1'b0) fail("tx_in_ready high while core_rst_n is low");
    if (reset_done && core_rst_n && release_edges <= RESET_RELEASE_EDGES && tx_in_ready !== 1'b0) begin
      fail($sformatf("tx_in_ready high %0d rising edges after core_rst_n rose, before the reset reached every partition",
                     release_edges));
    end
    if (config_now && tx_in_ready !== 1'b0) fail("tx_in_ready high in the cycle after a configuration beat was taken");
    if (config_window >= 0 && !config_now && tx_in_ready === 1'b1) begin
      window_end[config_window] = cycle;
      config_window = -1;
    end
    if (bist_hold_pending && tx_in_ready === 1'b0) begin
      bist_hold_pending = 1'b0;
      bist_hold_cycle = cycle;
      tables_valid = 1'b0;
    end

    // outputs
    if (tx_out_valid === 1'b1) check_tx_output();
    if (rx_out_valid === 1'b1) check_rx_output();
    if (measure_on) measure_cycles++;

    ready_before = (tx_in_ready === 1'b1);
    reset_before = core_rst_n;

    // TX source for the next rising edge
    if (!tx_offered) begin
      if (config_queue.size() > 0) begin
        tx_in_data = config_queue.pop_front();
        tx_in_config = 1'b1;
        tx_in_valid = 1'b1;
        tx_offered = 1'b1;
      end else if (payload_on && !(tx_idle_period > 0 && cycle % tx_idle_period == tx_idle_phase)) begin
        for (int k = 0; k < 4; k++) begin
          next_tx_block(block, amp);
          tx_in_data[80 * k +: 80] = block;
          tx_offered_amp[96 * k +: 96] = amp;
        end
        tx_in_config = 1'b0;
        tx_in_valid = 1'b1;
        tx_offered = 1'b1;
      end else begin
        tx_in_valid = 1'b0;
        tx_in_config = 1'b0;
      end
    end

    // RX source for the next rising edge
    if (rx_once || (rx_on && !(rx_idle_period > 0 && cycle % rx_idle_period == rx_idle_phase)
        && cycle + 1 - rx_last_cycle[rx_beats % 2] >= rx_gap)) begin
      rx_once = 1'b0;
      rx_entry.cycle = cycle + 1;
      rx_entry.tables_invalid = core_rst_n && !tables_valid && !in_window(cycle + 1);
      rx_entry.overflow_allowed = rx_overflow_allowed;
      for (int k = 0; k < 4; k++) begin
        next_rx_block(amp, block, error);
        rx_in_amp[96 * k +: 96] = amp;
        rx_entry.data[80 * k +: 80] = block;
        rx_entry.error[k] = error;
      end
      rx_in_valid = 1'b1;
      if (core_rst_n) begin
        rx_expect.push_back(rx_entry);
        rx_last_cycle[rx_beats % 2] = cycle + 1;
        rx_beats++;
      end
    end else begin
      rx_in_valid = 1'b0;
    end

    -> cycle_done;
  end

  // scenario steps
  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_ready(input int timeout, input string what);
    int start = cycle;
    while (tx_in_ready !== 1'b1) begin
      if (cycle - start > timeout) begin
        fail($sformatf("tx_in_ready stayed low for %0d cycles %s", timeout, what));
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_config_done(input int timeout);
    int start = cycle;
    while (config_queue.size() > 0 || (tx_offered && tx_in_config)) begin
      if (cycle - start > timeout) begin
        fail($sformatf("configuration beats not taken within %0d cycles", timeout));
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic send_config(input logic [319:0] beat);
    config_queue.push_back(beat);
    wait_config_done(2000);
  endtask

  task automatic load_tables();
    for (int b = 0; b < table_count; b++) config_queue.push_back(table_memory[b][319:0]);
    wait_config_done(20 * table_count + 2000);
  endtask

  task automatic stop_traffic();
    int start = cycle;
    payload_on = 1'b0;
    rx_on = 1'b0;
    while (tx_offered) begin
      if (cycle - start > 2000) begin
        fail("offered beat not taken within 2000 cycles");
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic drain(input int timeout);
    int start = cycle;
    while (tx_expect.size() > 0 || rx_expect.size() > 0) begin
      if (cycle - start > timeout) begin
        fail($sformatf("%0d TX and %0d RX beats still outstanding after %0d cycles", tx_expect.size(),
                       rx_expect.size(), timeout));
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic full_load();
    tx_source = SOURCE_RANDOM;
    rx_source = SOURCE_RANDOM;
    payload_on = 1'b1;
    tx_idle_period = 1000;
    rx_on = 1'b1;
    rx_gap = 1;
    rx_idle_period = 1000;
  endtask

  task automatic wait_tx_outputs(input int count, input int timeout);
    int start = cycle;
    int target = tx_out_beats + count;
    while (tx_out_beats < target) begin
      if (cycle - start > timeout) begin
        fail($sformatf("fewer than %0d TX output beats in %0d cycles", count, timeout));
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic measure(input int count);
    measure_cycles = 0;
    measure_tx_beats = 0;
    measure_tx_taken = 0;
    measure_rx_good_blocks = 0;
    measure_rx_blocks = 0;
    measure_rx_dropped = 0;
    measure_on = 1'b1;
    wait_cycles(count);
    measure_on = 1'b0;
  endtask

  function automatic real tx_rate();
    return real'(AMPLITUDES_PER_BEAT) * real'(measure_tx_beats) / real'(measure_cycles);
  endfunction

  function automatic real rx_rate();
    return 32.0 * real'(measure_rx_good_blocks) / real'(measure_cycles);
  endfunction

  // Resets change off the clock edges: 0.1 ns after a falling edge of core_clk.
  task automatic core_reset_assert();
    @(cycle_done);
    #0.1;
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(cycle_done);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  // Core reset of LOW_NS, falling FALL_NS after a falling edge of core_clk. Both sources stop at the
  // fall and the TX source drops its offered beat, so no beat from before the reset is sent again.
  task automatic core_reset_pulse(input real fall_ns, input real low_ns);
    @(cycle_done);
    #(fall_ns);
    core_rst_n = 1'b0;
    payload_on = 1'b0;
    rx_on = 1'b0;
    tx_offered = 1'b0;
    config_queue.delete();
    #0.01;
    if (tx_in_ready !== 1'b0 || tx_out_valid !== 1'b0 || rx_out_valid !== 1'b0) begin
      fail($sformatf("ready %b, tx_out_valid %b, rx_out_valid %b just after core_rst_n fell", tx_in_ready,
                     tx_out_valid, rx_out_valid));
    end
    #(low_ns - 0.01);
    core_rst_n = 1'b1;
  endtask

  // trst_n low across two rising edges of tck, for a simulator that starts the TAP unknown
  task automatic power_on();
    core_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #100.3;
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    core_reset_release();
    reset_done = 1'b1;
    wait_ready(200, "after power-on reset");
  endtask

  // Power-up with tck held low: trst_n and core_rst_n low with core_clk running, both released
  // with tms high, and tck started only after the table load if LOAD is set.
  task automatic power_up_tck_stopped(input bit load);
    tck_running = 1'b0;
    while (tck !== 1'b0) @(cycle_done);

    // A simulator applies an asynchronous reset at its falling edge, and tck gives no edge here, so
    // both resets go high first, also at the start of the run, where they start low.
    @(cycle_done);
    #0.1;
    core_rst_n = 1'b1;
    trst_n = 1'b1;
    @(cycle_done);
    #0.1;
    core_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    wait_cycles(40);
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    wait_cycles(4);
    core_reset_release();
    reset_done = 1'b1;
    wait_ready(200, "after power-up");
    if (load) load_tables();
  endtask

  // the first rising edge of tck leaves Test-Logic-Reset
  task automatic tck_start();
    tms = 1'b0;
    tck_running = 1'b1;
    @(posedge tck);
    tap_state = TAP_IDLE;
  endtask

  // TAP
  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // TMS and TDI change on the falling edge of tck, TDO is sampled on the rising edge
  task automatic tap_step(input bit mode, input bit data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    if ((tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR) && $isunknown(tdo)) fail("tdo unknown while shifting");
    tap_state = trst_n ? tap_next(tap_state, mode) : TAP_RESET;
  endtask

  task automatic tap_to_idle();
    logic sampled;
    while (tap_state != TAP_IDLE) tap_step(tap_state == TAP_RESET ? 1'b0 : 1'b1, 1'b0, sampled);
  endtask

  task automatic tap_load_ir(input logic [3:0] code);
    logic sampled;
    logic [3:0] captured;
    tap_to_idle();
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], sampled);
      captured[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    if (code == IR_BIST) begin
      bist_hold_pending = 1'b1;
      bist_window = open_window();
    end
    tap_step(1'b0, 1'b0, sampled);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] data, output logic [31:0] value);
    logic sampled;
    value = '0;
    tap_to_idle();
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    -> tap_dr_captured;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], sampled);
      value[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  task automatic tap_read_dr(output logic [31:0] value);
    tap_shift_dr(32, 32'h0, value);
  endtask

  // BYPASS captures 0 and passes TDI through one stage
  task automatic check_bypass(input logic [3:0] code);
    logic [31:0] value;
    logic [31:0] pattern = 32'h0000_00b5;
    tap_load_ir(code);
    tap_shift_dr(9, pattern, value);
    if (value[8:0] !== {pattern[7:0], 1'b0}) begin
      fail($sformatf("BYPASS under instruction %b: shifted %h in, %h out", code, pattern[8:0], value[8:0]));
    end
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] care, input string when);
    logic [31:0] value;
    tap_load_ir(IR_STATUS);
    tap_read_dr(value);
    $display("STATUS %h %s", value, when);
    if ((value & care) !== (expected & care)) begin
      fail($sformatf("STATUS %s: read %h, expected %h in bits %h", when, value, expected, care));
    end
  endtask

  function automatic logic [31:0] status_model(input bit in_reset, input bit aborted);
    logic [15:0] count = discarded[15:0];
    return {count, 11'h0, aborted, mask_rejected, 1'b0, tables_valid, in_reset};
  endfunction

  // STATUS bits other than the overflow flag
  localparam logic [31:0] STATUS_CARE = 32'hffff_fffb;

  task automatic check_idcode(input string when);
    logic [31:0] value;
    tap_read_dr(value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE %s: read %h, expected %h", when, value, IDCODE_VALUE));
  endtask

  task automatic read_bist(output logic [31:0] value);
    tap_read_dr(value);
    if (value[7:3] !== 5'h0 || value[31:24] !== 8'h0) fail($sformatf("BIST register %h has reserved bits set", value));
  endtask

  task automatic close_bist_window();
    window_end[bist_window] = cycle;
    bist_window = -1;
  endtask

  // runs
  task automatic run_workload();
    power_on();
    full_load();
    load_tables();
    wait_tx_outputs(1, 2000);
    wait_cycles(100);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    measure(2000);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE tx_amplitudes_per_cycle %0.2f", tx_rate());
    $display("FIGURE rx_amplitudes_per_cycle %0.2f", rx_rate());
    if (tx_rate() < 127.66) fail($sformatf("TX rate %0.2f amplitudes a cycle, below 127.66", tx_rate()));
    if (rx_rate() < 127.66) fail($sformatf("RX rate %0.2f amplitudes a cycle, below 127.66", rx_rate()));

    // edge indices both ways
    tx_source = SOURCE_EDGE;
    rx_source = SOURCE_EDGE;
    while (tx_edge_sent < 2 * edge_count || rx_edge_sent < 2 * edge_count) @(cycle_done);

    // rare node energies in every engine, both ways
    tx_source = SOURCE_SWEEP;
    rx_source = SOURCE_SWEEP;
    while (tx_sweep_sent < SWEEP_COPIES * sweep_count || rx_sweep_sent < SWEEP_COPIES * sweep_count) @(cycle_done);
    tx_source = SOURCE_RANDOM;
    rx_source = SOURCE_RANDOM;
    wait_cycles(50);
    stop_traffic();
    drain(2000);
  endtask

  task automatic run_partial();
    power_on();
    full_load();
    load_tables();
    wait_tx_outputs(100, 2000);

    // RX paced to two engines a partition before the mask changes
    rx_gap = 5;
    wait_cycles(20);
    config_queue.push_back(mask_beat(MASK_TWO));
    wait_config_done(500);
    wait_cycles(200);
    $display("FIGURE partial_start_ns %0.1f", $realtime);
    measure(1000);
    $display("FIGURE partial_end_ns %0.1f", $realtime);
    $display("FIGURE tx_partial_amplitudes_per_cycle %0.2f", tx_rate());
    $display("partial load: %0d beats taken, %0d out, %0d RX blocks dematched in %0d cycles", measure_tx_taken,
             measure_tx_beats, measure_rx_good_blocks, measure_cycles);
    if (tx_rate() < 0.39 * 128.0 || tx_rate() > 0.41 * 128.0) begin
      fail($sformatf("TX rate at two engines a partition %0.2f amplitudes a cycle, expected 51.2", tx_rate()));
    end
    if (measure_rx_good_blocks != measure_rx_blocks) fail("RX blocks lost at a paced partial load");
    stop_traffic();
    drain(2000);
  endtask

  task automatic run_idle();
    power_on();
    full_load();
    load_tables();
    wait_tx_outputs(100, 2000);
    stop_traffic();
    drain(2000);

    // idle with the configuration path live
    // The power window ends before the table load, which opens every engine and SRAM.
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(300);
    send_config(mask_beat(MASK_ALL));
    wait_cycles(300);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    load_tables();
    wait_cycles(600);

    full_load();
    wait_tx_outputs(200, 2000);
    stop_traffic();
    drain(2000);
  endtask

  task automatic run_table_write();
    int writes = -1;
    int errors_before;
    int stall_start;
    power_on();
    full_load();
    load_tables();
    wait_tx_outputs(100, 2000);
    for (int b = 0; b < table_count && writes < 0; b++) begin
      if (beat_writes_only(table_memory[b][319:0])) writes = b;
    end
    if (writes < 0) begin
      fail("table_load.hex has no beat of table writes alone");
      return;
    end

    // table write at full RX load
    errors_before = rx_errors_in_windows;
    config_queue.push_back(table_memory[writes][319:0]);
    wait_config_done(500);
    stall_start = cycle;
    wait_ready(2000, "after a table write");
    $display("table write: tx_in_ready low for %0d cycles", cycle - stall_start);
    wait_tx_outputs(200, 2000);
    stop_traffic();
    drain(2000);
    $display("table write: %0d RX blocks returned as zero with error", rx_errors_in_windows - errors_before);
    if (rx_errors_in_windows == errors_before) fail("no RX block was held back during a table write at full load");
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    power_on();
    full_load();
    load_tables();
    wait_tx_outputs(100, 2000);
    tap_load_ir(IR_STATUS);

    // reset in mid-traffic, the source holding its payload beat
    core_reset_assert();
    if (!tx_offered || tx_in_config) fail("source holds no payload beat at the core reset");
    tap_busy = 1'b1;
    fork
      begin
        tap_read_dr(value);
        tap_busy = 1'b0;
      end
    join_none
    @(tap_dr_captured);
    wait_cycles(4);
    rx_on = 1'b0;
    core_reset_release();
    wait_ready(200, "after core reset");
    wait_cycles(RESET_SETTLE_CYCLES);
    rx_on = 1'b1;
    wait_cycles(150);
    if (discarded == 0) fail("no payload beat taken while the tables were invalid");

    // first payload after tables complete is shaped
    load_tables();
    wait_tx_outputs(100, 2000);
    while (tap_busy) @(cycle_done);
    if (value !== 32'h0000_0001) fail($sformatf("STATUS captured in core reset: read %h, expected 00000001", value));
    stop_traffic();
    drain(2000);
    check_status(status_model(1'b0, 1'b0), 32'hffff_ffff, "after core reset and reload");
  endtask

  task automatic run_tap_reset();
    logic [31:0] value;
    power_on();
    full_load();
    load_tables();
    wait_tx_outputs(50, 2000);

    // TAP reset in mid-traffic, then IDCODE with no extra reset clocks
    tap_load_ir(IR_STATUS);
    @(negedge tck);
    #13.0;
    trst_n = 1'b0;
    tap_state = TAP_RESET;
    #95.0;
    tms = 1'b1;
    #17.0;
    trst_n = 1'b1;
    check_idcode("right after trst_n");
    check_bypass(4'b1111);
    check_bypass(4'b0101);
    wait_tx_outputs(50, 2000);

    // TAP reset in mid-BIST, after partition 0 has finished
    tap_load_ir(IR_BIST);
    do begin
      read_bist(value);
      if (bist_hold_cycle >= 0 && cycle > bist_hold_cycle + 500) rx_on = 1'b0;
    end while (value[16] !== 1'b1 && value[1] !== 1'b1 && cycle < watchdog_cycles);
    $display("BIST %h before trst_n", value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0) fail($sformatf("BIST register %h, expected a run in progress", value));
    #11.0;
    trst_n = 1'b0;
    tap_state = TAP_RESET;
    #60.0;
    trst_n = 1'b1;
    wait_ready(500, "after trst_n in mid-BIST");
    wait_cycles(100);
    if (tx_in_ready !== 1'b1) fail("tx_in_ready low after the aborted BIST run");
    stop_traffic();
    drain(2000);
    close_bist_window();
    check_status(status_model(1'b0, 1'b0), STATUS_CARE, "after trst_n in mid-BIST");

    // reload, traffic
    full_load();
    load_tables();
    wait_tx_outputs(100, 2000);
    stop_traffic();
    drain(2000);
  endtask

  task automatic run_mask_widen();
    // tables loaded in idle under a partial mask
    power_on();
    send_config(mask_beat(MASK_TWO));
    wait_cycles(50);
    load_tables();
    wait_cycles(100);

    // partial load
    payload_on = 1'b1;
    rx_on = 1'b1;
    rx_gap = 5;
    wait_tx_outputs(100, 2000);

    // widened to all engines
    config_queue.push_back(mask_beat(MASK_ALL));
    wait_config_done(500);
    wait_cycles(20);
    full_load();
    wait_cycles(200);
    measure(400);
    if (tx_rate() < 127.0) fail($sformatf("TX rate %0.2f after widening the mask", tx_rate()));

    // rejected masks leave the old one
    config_queue.push_back(mask_beat(40'h0));
    config_queue.push_back(mask_beat({5'b0, {7{5'b11111}}}));
    wait_config_done(500);
    if (engine_mask !== MASK_ALL || !mask_rejected) fail("bench mask model out of step");
    wait_cycles(100);
    measure(400);
    if (tx_rate() < 127.0) fail($sformatf("TX rate %0.2f after a rejected mask", tx_rate()));
    stop_traffic();
    drain(2000);
    check_status(status_model(1'b0, 1'b0), STATUS_CARE, "after rejected masks");
  endtask

  task automatic run_rx_errors();
    power_on();
    full_load();
    load_tables();
    wait_tx_outputs(20, 2000);

    // flagged blocks
    rx_source = SOURCE_CASES;
    while (rx_case_sent < 2 * case_count) @(cycle_done);
    rx_source = SOURCE_RANDOM;
    wait_cycles(100);
    check_status(status_model(1'b0, 1'b0), 32'hffff_ffff, "before overflow");

    // overflow at partial load
    config_queue.push_back(mask_beat(MASK_TWO));
    wait_config_done(500);
    rx_overflow_allowed = 1'b1;
    wait_cycles(100);
    measure(500);
    $display("overflow: %0d of %0d RX blocks dropped", measure_rx_dropped, measure_rx_blocks);
    if (measure_rx_dropped < measure_rx_blocks * 55 / 100 || measure_rx_dropped > measure_rx_blocks * 65 / 100) begin
      fail($sformatf("%0d of %0d RX blocks dropped at line rate on two engines a partition, expected 60%%",
                     measure_rx_dropped, measure_rx_blocks));
    end
    stop_traffic();
    drain(2000);
    check_status(status_model(1'b0, 1'b0) | 32'h4, 32'hffff_ffff, "after RX overflow");
  endtask

  task automatic run_bist();
    logic [31:0] value;
    logic [7:0] finished_before;
    power_on();
    full_load();
    load_tables();
    wait_tx_outputs(50, 2000);

    // BIST with blocks in flight, RX at line rate
    tap_load_ir(IR_BIST);
    finished_before = 8'h0;
    do begin
      read_bist(value);
      if (value[15:8] !== 8'h0) fail($sformatf("BIST register %h: a partition failed", value));
      if ((value[23:16] & finished_before) !== finished_before || (value[23:16] & (value[23:16] + 8'h1)) !== 8'h0) begin
        fail($sformatf("BIST register %h: partitions do not finish in order", value));
      end
      finished_before = value[23:16];
      if (bist_hold_cycle >= 0 && cycle > bist_hold_cycle + 500) rx_on = 1'b0;
    end while (value[1] !== 1'b1 && value[2] !== 1'b1 && cycle < watchdog_cycles);
    $display("BIST %h after the run, %0d cycles from the hold", value, cycle - bist_hold_cycle);
    if (value !== 32'h00ff_0002) fail($sformatf("BIST register %h after the run, expected 00ff0002", value));
    if (bist_hold_cycle < 0) fail("tx_in_ready never dropped for the BIST run");
    wait_ready(500, "after the BIST run");
    stop_traffic();
    drain(2000);
    close_bist_window();
    check_status(status_model(1'b0, 1'b0), STATUS_CARE, "after BIST");

    // reload, traffic
    full_load();
    load_tables();
    wait_tx_outputs(100, 2000);

    // core reset pulse of 20 ns in mid-BIST
    tap_load_ir(IR_BIST);
    for (int poll = 0; poll < 4; poll++) begin
      read_bist(value);
      if (value[0] === 1'b1) break;
    end
    if (value[0] !== 1'b1) fail($sformatf("BIST register %h, expected a run in progress", value));
    payload_on = 1'b0;
    rx_on = 1'b0;
    @(cycle_done);
    #0.1;
    core_rst_n = 1'b0;
    #20.0;
    core_rst_n = 1'b1;
    read_bist(value);
    $display("BIST %h after the core reset pulse", value);
    if (value[2:0] !== 3'b100) fail($sformatf("BIST register %h after a core reset, expected aborted", value));
    finished_before = value[23:16];
    wait_cycles(1500);
    read_bist(value);
    if (value[2:0] !== 3'b100 || value[23:16] !== finished_before) begin
      fail($sformatf("BIST register %h, the aborted run went on", value));
    end
    if (tx_in_ready !== 1'b1) fail("tx_in_ready low after the aborted BIST run");
    if (tx_offered) fail("payload beat held through the core reset was not taken");
    close_bist_window();
    check_status(status_model(1'b0, 1'b1), STATUS_CARE, "after a core reset in mid-BIST");

    // reload, traffic
    full_load();
    load_tables();
    wait_tx_outputs(100, 2000);
    stop_traffic();
    drain(2000);
  endtask

  task automatic run_short_reset();
    // Fall and low time in core_clk periods, the fall counted from a falling edge. The first two
    // pulses lie between two edges, before and after a rising edge.
    real fall_periods [7] = '{0.14, 0.56, 0.14, 0.35, 0.7, 0.14, 0.42};
    real low_periods [7] = '{0.28, 0.35, 1.0, 2.0, 3.0, 4.0, 6.0};
    power_on();
    full_load();
    load_tables();
    for (int i = 0; i < 7; i++) begin
      // reset with blocks in flight both ways
      wait_tx_outputs(20, 2000);
      core_reset_pulse(fall_periods[i] * period_ns, low_periods[i] * period_ns);

      // the first beat offered after the reset
      config_queue.push_back(mask_beat(MASK_ONE));
      wait_config_done(200);
      wait_cycles(RESET_SETTLE_CYCLES);
      load_tables();

      // one engine a partition paces TX to a fifth of the beats
      payload_on = 1'b1;
      rx_on = 1'b1;
      rx_gap = 10;
      wait_tx_outputs(20, 2000);
      measure(300);
      $display("core reset of %0.2f cycles: TX at %0.2f amplitudes a cycle after the mask", low_periods[i],
               tx_rate());
      if (tx_rate() < 0.18 * 128.0 || tx_rate() > 0.22 * 128.0) begin
        fail($sformatf("TX rate %0.2f after a core reset of %0.2f cycles and a mask of one engine a partition, expected 25.6",
                       tx_rate(), low_periods[i]));
      end

      // full load again
      config_queue.push_back(mask_beat(MASK_ALL));
      wait_config_done(500);
      wait_cycles(20);
      full_load();
    end
    wait_tx_outputs(20, 2000);
    stop_traffic();
    drain(2000);
    check_status(status_model(1'b0, 1'b0), 32'hffff_ffff, "after short core resets");
  endtask

  task automatic run_reset_in_flight();
    real fall;
    int low;
    power_on();
    load_tables();
    wait_cycles(100);

    // one RX beat at the second rising edge after core_rst_n falls, nothing in flight
    core_reset_assert();
    rx_once = 1'b1;
    wait_cycles(12);
    core_reset_release();
    wait_ready(200, "after a core reset with one RX beat");
    wait_cycles(RESET_SETTLE_CYCLES);
    load_tables();
    full_load();
    wait_tx_outputs(300, 2000);

    // resets of 10 to 35 cycles at random phase, traffic at full rate both ways
    for (int r = 0; r < 4; r++) begin
      fall = real'($urandom_range(95, 5)) / 100.0 * period_ns;
      low = $urandom_range(35, 10);
      $display("core reset of %0d cycles, %0.3f ns after a falling edge", low, fall);
      core_reset_pulse(fall, low * period_ns);
      wait_ready(200, "after a core reset in mid-traffic");
      wait_cycles(RESET_SETTLE_CYCLES);
      load_tables();
      full_load();
      wait_tx_outputs(300, 2000);
    end
    stop_traffic();
    drain(2000);
  endtask

  task automatic run_tap_power_up();
    logic [31:0] value;
    int low;

    // Three power-ups with tck held low while trst_n is low. The first starts from the simulator's
    // start values. The others start from what the one before left when tck stopped one edge after
    // leaving Test-Logic-Reset, in the middle of a status handshake.
    for (int round = 0; round < 3; round++) begin
      power_up_tck_stopped(round == 2);
      tck_start();
      if (round < 2) @(posedge tck);
    end

    // BIST from the first edge out of Test-Logic-Reset
    tap_load_ir(IR_BIST);
    do begin
      read_bist(value);
    end while (value[1] !== 1'b1 && value[2] !== 1'b1 && cycle < watchdog_cycles);
    $display("BIST %h after the run, %0d cycles from the hold", value, cycle - bist_hold_cycle);
    if (value !== 32'h00ff_0002) fail($sformatf("BIST register %h after the run, expected 00ff0002", value));
    wait_ready(500, "after the BIST run");
    close_bist_window();

    // a core reset clears the finished run
    low = $urandom_range(40, 8);
    $display("core reset of %0d cycles", low);
    core_reset_pulse(0.1, low * period_ns);
    wait_ready(200, "after the core reset");
    wait_cycles(100);
    read_bist(value);
    $display("BIST %h after the core reset", value);
    if (value !== 32'h0000_0000) begin
      fail($sformatf("BIST register %h after a core reset that followed a finished run, expected 00000000", value));
    end
    check_status(status_model(1'b0, 1'b0), 32'hffff_ffff, "after a core reset that followed a finished BIST run");
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "bist") watchdog_cycles = 400000;
    wait_cycles(1);
    case (test_name)
      "workload":        run_workload();
      "partial":         run_partial();
      "idle":            run_idle();
      "table_write":     run_table_write();
      "core_reset":      run_core_reset();
      "tap_reset":       run_tap_reset();
      "mask_widen":      run_mask_widen();
      "rx_errors":       run_rx_errors();
      "bist":            run_bist();
      "short_reset":     run_short_reset();
      "reset_in_flight": run_reset_in_flight();
      "tap_power_up":    run_tap_power_up();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (tx_latency >= 0) $display("FIGURE tx_latency_cycles %0d", tx_latency);
    if (rx_latency >= 0) $display("FIGURE rx_latency_cycles %0d", rx_latency);
    $display("%s: %0d payload beats taken, %0d discarded, %0d TX and %0d RX beats checked", test_name, payload_taken,
             discarded, tx_out_beats, rx_out_beats);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
