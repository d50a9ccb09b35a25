`timescale 1ns/1ps

// BIST through the TAP on the top's netlist, with traffic idle
module bist_netlist_tb;

  import kpalime_pkg::*;

  localparam logic [31:0] IDCODE_VALUE = 32'h1D34_0001;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [31:0] BIST_PASSED = 32'h00ff_0002;
  localparam int SRAMS = PARTITIONS * ENGINES * 3;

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

  bind fakeram_256x64 bist_sram_monitor #(.WORDS(256), .ADDRESS_BITS(8)) u_monitor (.*);
  bind fakeram7_128x64 bist_sram_monitor #(.WORDS(128), .ADDRESS_BITS(7)) u_monitor (.*);

  int cycle = 0;
  int cycle_limit = 200000;
  int errors = 0;
  int hold_start = -1;
  int hold_end = -1;

  function automatic void fail(input string message);
    errors++;
    $display("BIST FAIL cycle %0d: %s", cycle, message);
  endfunction

  // clocks, asynchronous to each other
  always #0.3545 core_clk = ~core_clk;

  initial begin
    #7.3;
    forever #20.0 tck = ~tck;
  end

  // core cycles, and the window in which BIST holds traffic
  always @(negedge core_clk) begin
    cycle++;
    if (hold_start >= 0 && hold_end < 0 && tx_in_ready === 1'b1) hold_end = cycle;
    if (cycle > cycle_limit) begin
      fail($sformatf("BIST did not finish within %0d core cycles", cycle_limit));
      $display("BIST FAIL %0d errors", errors);
      $finish;
    end
  end

  // TMS and TDI change on the falling edge of tck, and TDO is sampled on the rising edge.
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  // Run-Test/Idle to Shift-IR, four bits, Update-IR and back to Run-Test/Idle
  task automatic tap_load_ir(input logic [3:0] code);
    logic sampled;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  task automatic tap_read_dr(output logic [31:0] value);
    logic sampled;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, sampled);
      value[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  function automatic string partitions_in(input logic [7:0] bits);
    string names = "";
    for (int p = 0; p < PARTITIONS; p++) begin
      if (bits[p] !== 1'b0) names = {names, $sformatf(" %0d", p)};
    end
    return names;
  endfunction

  initial begin
    logic [31:0] value;
    logic sampled;
    void'($value$plusargs("cycles=%d", cycle_limit));

    // power-on reset of both domains
    #100.3;
    trst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    while (tx_in_ready !== 1'b1) begin
      @(negedge core_clk);
      if (cycle > 500) begin
        fail("tx_in_ready stayed low for 500 cycles after reset");
        break;
      end
    end

    // Test-Logic-Reset selects IDCODE
    tap_step(1'b0, 1'b0, sampled);
    tap_read_dr(value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE read %h, expected %h", value, IDCODE_VALUE));

    // start BIST, and read its register until the run ends
    tap_load_ir(IR_BIST);
    $display("BIST loaded in cycle %0d", cycle);
    fork
      begin
        while (tx_in_ready === 1'b1 && cycle < cycle_limit) @(negedge core_clk);
        hold_start = cycle;
      end
    join_none
    do begin
      tap_read_dr(value);
    end while (value[1] !== 1'b1 && value[2] !== 1'b1);
    $display("BIST register %h in cycle %0d", value, cycle);
    if (hold_start >= 0 && hold_end >= 0) begin
      $display("BIST held traffic from cycle %0d to %0d (%0d cycles)", hold_start, hold_end, hold_end - hold_start);
    end else begin
      fail("tx_in_ready did not drop and rise again around the run");
    end

    // result
    if (value[2] !== 1'b0) fail($sformatf("BIST register %h: the run was aborted", value));
    if (value[15:8] !== 8'h0) begin
      fail($sformatf("BIST register %h: partition%s failed", value, partitions_in(value[15:8])));
    end
    if (value[23:16] !== 8'hff) begin
      fail($sformatf("BIST register %h: partition%s did not finish", value, partitions_in(~value[23:16])));
    end
    if (value !== BIST_PASSED) fail($sformatf("BIST register %h, expected %h", value, BIST_PASSED));

    // every word of every SRAM written and read back both ways
    -> bist_coverage::report;
    #1;
    $display("%0d SRAMs watched, %0d not fully tested", bist_coverage::srams, bist_coverage::incomplete);
    if (bist_coverage::srams != SRAMS) begin
      fail($sformatf("%0d SRAMs in the netlist, expected %0d", bist_coverage::srams, SRAMS));
    end
    if (bist_coverage::incomplete != 0) fail($sformatf("%0d SRAMs not fully tested", bist_coverage::incomplete));

    if (errors == 0) $display("BIST PASS");
    else $display("BIST FAIL %0d errors", errors);
    $finish;
  end

endmodule
