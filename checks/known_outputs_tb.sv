`timescale 1ns/1ps

// Four-state run of the top: after reset no control output may be unknown, while idle data inputs are.
module known_outputs_tb;

  import kpalime_pkg::*;

  localparam int TABLE_BEATS_MAX = 4096;
  localparam int BLOCKS_MAX = 65536;
  localparam int PAYLOAD_BEATS = 32;
  localparam int ERRORS_MAX = 8;

  logic                       core_clk = 1'b0;
  logic                       core_rst_n = 1'b0;
  logic [319:0]               tx_in_data = 'x;
  logic                       tx_in_valid = 1'b0;
  logic                       tx_in_config = 1'bx;
  logic                       tx_in_ready;
  logic [383:0]               tx_out_amp;
  logic                       tx_out_valid;
  logic [383:0]               rx_in_amp = 'x;
  logic                       rx_in_valid = 1'b0;
  logic [319:0]               rx_out_data;
  logic                       rx_out_valid;
  logic [3:0]                 rx_out_error;
  logic                       tck = 1'b0;
  logic                       tms = 1'b1;
  logic                       tdi = 1'bx;
  logic                       tdo;
  logic                       trst_n = 1'b0;
  logic                       scan_en = 1'b0;
  logic                       test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = 'x;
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

  // vectors, with a spare nibble above each word that marks the end of a file
  logic [323:0] table_memory [TABLE_BEATS_MAX];
  logic [83:0]  block_memory [BLOCKS_MAX];
  logic [99:0]  amp_memory [BLOCKS_MAX];
  int table_count = 0;

  int cycle = 0;
  int errors = 0;
  int samples = 0;
  int tx_beats_out = 0;
  int rx_beats_out = 0;
  bit core_checked = 1'b0;
  bit tap_checked = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERRORS_MAX) $error("cycle %0d: %s", cycle, message);
  endfunction

  // clocks
  always #0.3545 core_clk = ~core_clk;

  initial begin
    #7.3;
    forever #20.0 tck = ~tck;
  end

  // outputs sampled on every falling edge of core_clk
  always @(negedge core_clk) begin
    cycle++;
    if (core_checked) begin
      samples++;
      if ($isunknown(tx_in_ready)) fail("tx_in_ready unknown");
      if ($isunknown(tx_out_valid)) fail("tx_out_valid unknown");
      if ($isunknown(rx_out_valid)) fail("rx_out_valid unknown");
      if ($isunknown(rx_out_error)) fail($sformatf("rx_out_error %b", rx_out_error));
      if (tx_out_valid === 1'b1) tx_beats_out++;
      if (rx_out_valid === 1'b1) rx_beats_out++;
    end
    if (tap_checked && $isunknown(tdo)) fail("tdo unknown");
  end

  // stimulus changes 0.1 ns after a falling edge
  task automatic next_cycle();
    @(negedge core_clk);
    #0.1;
  endtask

  task automatic offer(input logic [319:0] data, input logic configuration);
    int waited = 0;
    tx_in_data = data;
    tx_in_config = configuration;
    tx_in_valid = 1'b1;
    do begin
      @(posedge core_clk);
      waited++;
    end while (tx_in_ready !== 1'b1 && waited < 2000);
    if (waited >= 2000) fail("a beat was not taken in 2000 cycles");
    next_cycle();
    tx_in_valid = 1'b0;
    tx_in_config = 1'bx;
    tx_in_data = 'x;
  endtask

  task automatic send_rx(input logic [383:0] amp);
    rx_in_amp = amp;
    rx_in_valid = 1'b1;
    next_cycle();
    rx_in_valid = 1'b0;
    rx_in_amp = 'x;
  endtask

  task automatic tap_step(input bit mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
  endtask

  // IDCODE, selected after Test-Logic-Reset, shifted out
  task automatic tap_read_idcode();
    tap_step(1'b0, 1'bx);
    tap_step(1'b1, 1'bx);
    tap_step(1'b0, 1'bx);
    tap_step(1'b0, 1'bx);
    for (int i = 0; i < 32; i++) tap_step(i == 31, 1'b0);
    tap_step(1'b1, 1'bx);
    tap_step(1'b0, 1'bx);
  endtask

  initial begin
    logic [319:0] beat;
    logic [383:0] amps;

    for (int i = 0; i < TABLE_BEATS_MAX; i++) table_memory[i] = {4'hf, 320'h0};
    for (int i = 0; i < BLOCKS_MAX; i++) block_memory[i] = {4'hf, 80'h0};
    $readmemh("tests/cases/table_load.hex", table_memory);
    $readmemh("tests/cases/tx_blocks.hex", block_memory);
    $readmemh("tests/cases/tx_amps.hex", amp_memory);
    while (table_count < TABLE_BEATS_MAX && table_memory[table_count][323:320] == 4'h0) table_count++;
    if (table_count == 0 || block_memory[4 * PAYLOAD_BEATS - 1][83:80] != 4'h0) begin
      $fatal(1, "the table load or the TX vectors are missing");
    end

    // both resets from time zero, trst_n across two rising edges of tck
    #100.3;
    trst_n = 1'b1;
    tap_checked = 1'b1;
    repeat (20) next_cycle();
    core_rst_n = 1'b1;
    core_checked = 1'b1;

    // idle, then the table load
    repeat (100) next_cycle();
    for (int b = 0; b < table_count; b++) offer(table_memory[b][319:0], 1'b1);

    // payload and RX beats, with idle cycles between them
    for (int b = 0; b < PAYLOAD_BEATS; b++) begin
      for (int k = 0; k < 4; k++) beat[80 * k +: 80] = block_memory[4 * b + k][79:0];
      offer(beat, 1'b0);
      for (int k = 0; k < 4; k++) amps[96 * k +: 96] = amp_memory[4 * b + k][95:0];
      send_rx(amps);
      if (b % 4 == 3) repeat (3) next_cycle();
    end
    repeat (200) next_cycle();

    // a core reset in mid-traffic, and traffic again after it
    fork
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 4; k++) amps[96 * k +: 96] = amp_memory[4 * b + k][95:0];
        send_rx(amps);
      end
      begin
        repeat (3) next_cycle();
        core_rst_n = 1'b0;
      end
    join
    repeat (20) next_cycle();
    core_rst_n = 1'b1;
    repeat (100) next_cycle();
    for (int b = 0; b < table_count; b++) offer(table_memory[b][319:0], 1'b1);
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) beat[80 * k +: 80] = block_memory[4 * b + k][79:0];
      offer(beat, 1'b0);
    end

    // a TAP read while the core works
    tap_read_idcode();
    repeat (200) next_cycle();

    $display("%0d cycles sampled, %0d TX and %0d RX output beats, %0d faults",
             samples, tx_beats_out, rx_beats_out, errors);
    if (tx_beats_out < PAYLOAD_BEATS || rx_beats_out < PAYLOAD_BEATS) begin
      fail($sformatf("only %0d TX and %0d RX output beats of %0d", tx_beats_out, rx_beats_out, PAYLOAD_BEATS));
    end
    if (errors == 0) begin
      $display("KNOWN PASS");
    end else begin
      $display("KNOWN FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50000;
    $fatal(1, "watchdog: the run did not finish");
  end

endmodule
