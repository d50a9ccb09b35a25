// Smoke test of the top: table load, TX at full rate, TX amplitudes looped back into RX, the RX
// error cases, a partial mask with an RX overflow, a table write in mid-traffic and BIST.
`timescale 1ps / 1ps

module top_smoke_tb;

  import kpalime_pkg::*;

  localparam int PERIOD = 709;
  localparam int TABLE_BEATS = 89;
  localparam int TX_BEATS = 256;
  localparam int RX_CASE_BEATS = 32;
  localparam int PARTIAL_BEATS = 40;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [319:0] tx_in_data = '0;
  logic         tx_in_valid = 1'b0;
  logic         tx_in_config = 1'b0;
  logic         tx_in_ready;
  logic [383:0] tx_out_amp;
  logic         tx_out_valid;
  logic [383:0] rx_in_amp = '0;
  logic         rx_in_valid = 1'b0;
  logic [319:0] rx_out_data;
  logic         rx_out_valid;
  logic [3:0]   rx_out_error;
  logic         tdo;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic [319:0] table_load [TABLE_BEATS];
  logic [79:0]  tx_blocks [4096];
  logic [95:0]  tx_amps [4096];
  logic [95:0]  rx_case_amps [128];
  logic [80:0]  rx_case_expect [128];

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int first_taken_cycle = -1;
  int last_taken_cycle = -1;
  int first_tx_out_cycle = -1;
  int first_rx_in_cycle = -1;
  int first_rx_out_cycle = -1;
  int tx_out_count = 0;
  int rx_out_count = 0;
  int rx_check_base = 0;
  int rx_mode = 0;
  int bist_cycles = 0;

  kpalime_dm dut (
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
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tck         (1'b0),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .trst_n      (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) core_clk = !core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %s (cycle %0d)", what, cycle);
      end
    end
  endtask

  // Offers one beat and returns after the edge that takes it. Inputs change at the falling edge,
  // where ready already holds the value that the next rising edge samples.
  task automatic send_beat(input logic [319:0] data, input logic config_beat);
    bit taken;
    tx_in_valid = 1'b1;
    tx_in_data = data;
    tx_in_config = config_beat;
    taken = 1'b0;
    while (!taken) begin
      taken = tx_in_ready;
      @(negedge core_clk);
    end
    if (!config_beat) begin
      if (first_taken_cycle < 0) begin
        first_taken_cycle = cycle - 1;
      end
      last_taken_cycle = cycle - 1;
    end
  endtask

  task automatic idle_tx();
    tx_in_valid = 1'b0;
    tx_in_config = 1'b0;
  endtask

  function automatic logic [319:0] mask_beat(input logic [39:0] mask);
    return {OP_ENGINE_MASK, 36'h0, mask, 240'h0};
  endfunction

  // no unknown handshake once the first ready has been seen
  bit started = 1'b0;
  int unknown_cycles = 0;

  always @(negedge core_clk) begin
    if (tx_in_ready === 1'b1) begin
      started = 1'b1;
    end
    if (started && $isunknown({tx_in_ready, tx_out_valid, rx_out_valid, rx_out_error})) begin
      unknown_cycles++;
    end
  end

  // TX monitor
  always @(negedge core_clk) begin
    if (tx_out_valid) begin
      if (first_tx_out_cycle < 0) begin
        first_tx_out_cycle = cycle;
      end
      for (int k = 0; k < 4; k++) begin
        check(tx_out_amp[96 * k +: 96] == tx_amps[4 * tx_out_count + k], $sformatf("TX beat %0d block %0d", tx_out_count, k));
      end
      tx_out_count++;
    end
  end

  // RX monitor: mode 1 loops TX amplitudes back, mode 2 the error cases, mode 3 counts errors only
  int rx_errors_seen = 0;

  always @(negedge core_clk) begin
    if (rx_out_valid) begin
      if (first_rx_out_cycle < 0) begin
        first_rx_out_cycle = cycle;
      end
      for (int k = 0; k < 4; k++) begin
        if (rx_mode == 1) begin
          check(rx_out_data[80 * k +: 80] == tx_blocks[4 * rx_out_count + k] && !rx_out_error[k], $sformatf("RX beat %0d block %0d", rx_out_count, k));
        end else if (rx_mode == 2) begin
          check(rx_out_data[80 * k +: 80] == rx_case_expect[4 * rx_out_count + k][79:0] && rx_out_error[k] == rx_case_expect[4 * rx_out_count + k][80], $sformatf("RX case %0d", 4 * rx_out_count + k));
        end else begin
          if (rx_out_error[k]) begin
            rx_errors_seen++;
            check(rx_out_data[80 * k +: 80] == '0, "RX error block is zero");
          end else begin
            check(rx_out_data[80 * k +: 80] == tx_blocks[4 * rx_out_count + k], $sformatf("partial RX beat %0d block %0d", rx_out_count, k));
          end
        end
      end
      rx_out_count++;
    end
  end

  initial begin
    $readmemh("tests/cases/table_load.hex", table_load);
    $readmemh("tests/cases/tx_blocks.hex", tx_blocks);
    $readmemh("tests/cases/tx_amps.hex", tx_amps);
    $readmemh("tests/cases/rx_cases_amps.hex", rx_case_amps);
    $readmemh("tests/cases/rx_cases_expect.hex", rx_case_expect);

    // reset
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    while (!tx_in_ready) @(negedge core_clk);
    $display("ready %0d cycles after reset", cycle - 10);

    // table load
    for (int beat = 0; beat < TABLE_BEATS; beat++) begin
      send_beat(table_load[beat], 1'b1);
    end
    idle_tx();
    while (!tx_in_ready) @(negedge core_clk);
    check(dut.tables_valid, "tables valid after the load");

    // TX at full rate
    for (int beat = 0; beat < TX_BEATS; beat++) begin
      send_beat({tx_blocks[4 * beat + 3], tx_blocks[4 * beat + 2], tx_blocks[4 * beat + 1], tx_blocks[4 * beat]}, 1'b0);
    end
    idle_tx();
    repeat (TX_LATENCY + 10) @(negedge core_clk);
    check(tx_out_count == TX_BEATS, $sformatf("TX beats out %0d", tx_out_count));
    check(first_tx_out_cycle - first_taken_cycle == TX_LATENCY, $sformatf("TX latency %0d", first_tx_out_cycle - first_taken_cycle));
    $display("TX: %0d beats taken in %0d cycles, latency %0d", TX_BEATS, last_taken_cycle - first_taken_cycle + 1, first_tx_out_cycle - first_taken_cycle);
    check(last_taken_cycle - first_taken_cycle + 1 == TX_BEATS, "TX at one beat a cycle");

    // RX loopback at full rate
    rx_mode = 1;
    rx_out_count = 0;
    first_rx_out_cycle = -1;
    first_rx_in_cycle = cycle;
    for (int beat = 0; beat < TX_BEATS; beat++) begin
      rx_in_valid = 1'b1;
      rx_in_amp = {tx_amps[4 * beat + 3], tx_amps[4 * beat + 2], tx_amps[4 * beat + 1], tx_amps[4 * beat]};
      @(negedge core_clk);
    end
    rx_in_valid = 1'b0;
    repeat (RX_LATENCY + 10) @(negedge core_clk);
    check(rx_out_count == TX_BEATS, $sformatf("RX beats out %0d", rx_out_count));
    check(first_rx_out_cycle - first_rx_in_cycle == RX_LATENCY, $sformatf("RX latency %0d", first_rx_out_cycle - first_rx_in_cycle));
    $display("RX: %0d beats in %0d cycles, latency %0d", TX_BEATS, TX_BEATS, first_rx_out_cycle - first_rx_in_cycle);

    // RX error cases
    rx_mode = 2;
    rx_out_count = 0;
    for (int beat = 0; beat < RX_CASE_BEATS; beat++) begin
      rx_in_valid = 1'b1;
      rx_in_amp = {rx_case_amps[4 * beat + 3], rx_case_amps[4 * beat + 2], rx_case_amps[4 * beat + 1], rx_case_amps[4 * beat]};
      @(negedge core_clk);
    end
    rx_in_valid = 1'b0;
    repeat (RX_LATENCY + 10) @(negedge core_clk);
    check(rx_out_count == RX_CASE_BEATS, $sformatf("RX case beats out %0d", rx_out_count));

    // partial load: two engines a partition, TX paced by ready, RX at full rate overflows
    send_beat(mask_beat(40'h318c6318c6), 1'b1);
    idle_tx();
    while (!tx_in_ready) @(negedge core_clk);
    check(dut.engine_mask == 40'h318c6318c6, "partial mask taken");
    tx_out_count = 0;
    first_taken_cycle = -1;
    first_tx_out_cycle = -1;
    for (int beat = 0; beat < PARTIAL_BEATS; beat++) begin
      send_beat({tx_blocks[4 * beat + 3], tx_blocks[4 * beat + 2], tx_blocks[4 * beat + 1], tx_blocks[4 * beat]}, 1'b0);
    end
    idle_tx();
    $display("partial TX: %0d beats taken in %0d cycles", PARTIAL_BEATS, last_taken_cycle - first_taken_cycle + 1);
    check((last_taken_cycle - first_taken_cycle + 1) <= (PARTIAL_BEATS * 5 + 1) / 2, "partial TX at 40% of the beats");
    repeat (TX_LATENCY + 10) @(negedge core_clk);
    check(tx_out_count == PARTIAL_BEATS, $sformatf("partial TX beats out %0d", tx_out_count));

    rx_mode = 3;
    rx_out_count = 0;
    for (int beat = 0; beat < PARTIAL_BEATS; beat++) begin
      rx_in_valid = 1'b1;
      rx_in_amp = {tx_amps[4 * beat + 3], tx_amps[4 * beat + 2], tx_amps[4 * beat + 1], tx_amps[4 * beat]};
      @(negedge core_clk);
    end
    rx_in_valid = 1'b0;
    repeat (RX_LATENCY + 10) @(negedge core_clk);
    check(rx_out_count == PARTIAL_BEATS, $sformatf("partial RX beats out %0d", rx_out_count));
    $display("partial RX: %0d of %0d blocks returned as overflow errors", rx_errors_seen, 4 * PARTIAL_BEATS);
    check(rx_errors_seen == 4 * PARTIAL_BEATS * 3 / 5, "three blocks in five overflow");
    check(dut.rx_overflow, "overflow sticky bit");

    // a mask without an engine in partition 7 is refused
    send_beat(mask_beat(40'h00ffffffff), 1'b1);
    idle_tx();
    while (!tx_in_ready) @(negedge core_clk);
    check(dut.mask_rejected && dut.engine_mask == 40'h318c6318c6, "mask refused, previous kept");

    // table write in mid-traffic, all engines again: RX blocks held off come back as errors in
    // place, the rest unchanged
    send_beat(mask_beat('1), 1'b1);
    idle_tx();
    while (!tx_in_ready) @(negedge core_clk);
    rx_mode = 3;
    rx_out_count = 0;
    rx_errors_seen = 0;
    fork
      begin
        for (int beat = 0; beat < 128; beat++) begin
          rx_in_valid = 1'b1;
          rx_in_amp = {tx_amps[4 * beat + 3], tx_amps[4 * beat + 2], tx_amps[4 * beat + 1], tx_amps[4 * beat]};
          @(negedge core_clk);
        end
        rx_in_valid = 1'b0;
      end
      begin
        repeat (40) @(negedge core_clk);
        send_beat(table_load[0], 1'b1);
        idle_tx();
      end
    join
    repeat (RX_LATENCY + 10) @(negedge core_clk);
    check(rx_out_count == 128, $sformatf("RX beats out around a table write %0d", rx_out_count));
    $display("table write in mid-traffic: %0d of %0d RX blocks held off", rx_errors_seen, 4 * 128);
    check(rx_errors_seen > 0 && rx_errors_seen < 4 * 128, "some RX blocks held off");
    check(dut.tables_valid, "tables still valid after a table write");

    // BIST on partitions 0 and 7 through the sequencer's ports, partition 7 with a stuck read bit
    force dut.sequencer_hold = 1'b1;
    while (!dut.sequencer_all_empty) @(negedge core_clk);
    check(!tx_in_ready, "ready low under the BIST hold");
    force dut.sequencer_tables_invalidate = 1'b1;
    @(negedge core_clk);
    force dut.sequencer_tables_invalidate = 1'b0;
    force dut.g_partition[7].u_partition.bist_rdata_exact[2][17] = 1'b1;
    force dut.sequencer_bist_run = 8'b1000_0001;
    bist_cycles = 0;
    while (dut.sequencer_bist_done != 8'b1000_0001 && bist_cycles < 4000) begin
      @(negedge core_clk);
      bist_cycles++;
    end
    $display("BIST: done after %0d cycles, fail %b", bist_cycles, dut.sequencer_bist_fail);
    check(dut.sequencer_bist_done == 8'b1000_0001, "BIST done");
    check(dut.sequencer_bist_fail == 8'b1000_0000, "BIST fails only where a bit is stuck");
    force dut.sequencer_bist_run = 8'b0000_0000;
    while (dut.sequencer_bist_done != 8'b0000_0000) @(negedge core_clk);
    check(dut.sequencer_bist_fail == 8'b0000_0000, "BIST result cleared");
    release dut.g_partition[7].u_partition.bist_rdata_exact[2][17];
    release dut.sequencer_bist_run;
    release dut.sequencer_tables_invalidate;
    release dut.sequencer_hold;
    check(!dut.tables_valid, "tables invalid after BIST");

    // discarded payload, then reload and shape again
    while (!tx_in_ready) @(negedge core_clk);
    send_beat('0, 1'b0);
    send_beat('0, 1'b0);
    idle_tx();
    repeat (4) @(negedge core_clk);
    check(dut.discard_count == 16'd2, $sformatf("payload discarded %0d", dut.discard_count));
    for (int beat = 0; beat < TABLE_BEATS; beat++) begin
      send_beat(table_load[beat], 1'b1);
    end
    idle_tx();
    tx_out_count = 0;
    for (int beat = 0; beat < 16; beat++) begin
      send_beat({tx_blocks[4 * beat + 3], tx_blocks[4 * beat + 2], tx_blocks[4 * beat + 1], tx_blocks[4 * beat]}, 1'b0);
    end
    idle_tx();
    repeat (TX_LATENCY + 10) @(negedge core_clk);
    check(tx_out_count == 16, $sformatf("TX beats out after the reload %0d", tx_out_count));

    check(unknown_cycles == 0, $sformatf("%0d cycles with an unknown handshake", unknown_cycles));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top smoke test failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 60000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
