// Unit testbench of one shaping engine against vectors from the reference model.
module engine_bench;

  import kpalime_pkg::*;

  localparam int MAX_TABLE_WRITES = 512;
  localparam int MAX_TX = 8192;
  localparam int MAX_RX = 1024;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        engine_enable = 1'b1;
  logic        sram_enable = 1'b1;
  logic        engine_empty;
  logic        tx_in_valid = 1'b0;
  logic [79:0] tx_in_block = '0;
  logic        tx_out_valid;
  logic [95:0] tx_out_amp;
  logic        rx_in_valid = 1'b0;
  logic [95:0] rx_in_amp = '0;
  logic        rx_out_valid;
  logic [79:0] rx_out_block;
  logic        rx_out_error;
  logic        cfg_write_valid = 1'b0;
  logic [3:0]  cfg_write_target = '0;
  logic [7:0]  cfg_write_addr = '0;
  logic [63:0] cfg_write_data = '0;
  logic        bist_active = 1'b0;
  logic        bist_read = 1'b0;
  logic        bist_write = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [63:0] bist_wdata = '0;
  logic [63:0] bist_rdata_root;
  logic [63:0] bist_rdata_exact;
  logic [63:0] bist_rdata_bounded;

  shaping_engine dut (.*);

  always #5 core_clk = !core_clk;

  // vectors
  logic [79:0]  table_writes [MAX_TABLE_WRITES];
  logic [179:0] tx_vectors [MAX_TX];
  logic [183:0] rx_vectors [MAX_RX];
  int table_count;
  int tx_count;
  int rx_count;
  string folder;
  bit check_rx;

  // cycle counter
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // results
  int passed = 0;
  int failed = 0;
  int tx_sent = 0;
  int tx_seen = 0;
  int rx_sent = 0;
  int rx_seen = 0;
  int even_arrivals = 0;
  int odd_arrivals = 0;
  int tx_in_cycle [MAX_TX];
  int rx_in_cycle [MAX_RX];

  task automatic report_failure(input string text);
    failed++;
    if (failed <= 10) begin
      $display("MISMATCH at cycle %0d: %s", cycle, text);
    end
  endtask

  // TX checker
  always @(negedge core_clk) begin
    if (core_rst_n && tx_out_valid) begin
      if (tx_seen >= tx_sent) begin
        report_failure("TX output with no block in flight");
      end else begin
        if (tx_out_amp !== tx_vectors[tx_seen][95:0]) begin
          report_failure($sformatf("TX block %0d index %h: amplitudes %h, expected %h", tx_seen, tx_vectors[tx_seen][143:96], tx_out_amp, tx_vectors[tx_seen][95:0]));
        end else if (cycle - tx_in_cycle[tx_seen] != ENGINE_TX_LATENCY) begin
          report_failure($sformatf("TX block %0d latency %0d", tx_seen, cycle - tx_in_cycle[tx_seen]));
        end else begin
          passed++;
        end
        tx_seen++;
      end
    end
  end

  // RX checker
  always @(negedge core_clk) begin
    if (core_rst_n && rx_out_valid && check_rx) begin
      if (rx_seen >= rx_sent) begin
        report_failure("RX output with no block in flight");
      end else begin
        if (rx_out_error !== rx_vectors[rx_seen][80] || rx_out_block !== rx_vectors[rx_seen][79:0]) begin
          report_failure($sformatf("RX block %0d: error %b block %h, expected %b %h", rx_seen, rx_out_error, rx_out_block, rx_vectors[rx_seen][80], rx_vectors[rx_seen][79:0]));
        end else if (cycle - rx_in_cycle[rx_seen] != ENGINE_RX_LATENCY) begin
          report_failure($sformatf("RX block %0d latency %0d", rx_seen, cycle - rx_in_cycle[rx_seen]));
        end else begin
          passed++;
        end
        rx_seen++;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // BIST port: every SRAM, and the 128-word SRAMs ignore bist_addr[7]
  task automatic bist_access(input bit write, input logic [7:0] address, input logic [63:0] data);
    @(negedge core_clk);
    bist_active = 1'b1;
    bist_read = !write;
    bist_write = write;
    bist_addr = address;
    bist_wdata = data;
    @(negedge core_clk);
    bist_read = 1'b0;
    bist_write = 1'b0;
  endtask

  task automatic check_bist();
    logic [63:0] pattern;
    logic [63:0] alias_pattern;
    pattern = 64'h5A5A_0F0F_C3C3_9696;
    alias_pattern = 64'hA5A5_F0F0_3C3C_6969;
    bist_access(1'b1, 8'h05, pattern);
    bist_access(1'b1, 8'h85, alias_pattern);
    bist_access(1'b0, 8'h05, '0);
    if (bist_rdata_root === pattern && bist_rdata_exact === pattern && bist_rdata_bounded === pattern) begin
      passed++;
    end else begin
      report_failure("BIST read of word 5");
    end
    bist_access(1'b0, 8'h85, '0);
    if (bist_rdata_root === alias_pattern && bist_rdata_exact === pattern && bist_rdata_bounded === pattern) begin
      passed++;
    end else begin
      report_failure("BIST read of word 0x85");
    end
    @(negedge core_clk);
    bist_active = 1'b0;
  endtask

  // The engine clock stops when the engine is disabled and empty, and runs for a table write.
  int engine_edges = 0;

  always @(posedge dut.engine_clk) begin
    engine_edges <= engine_edges + 1;
  end

  task automatic check_engine_gate();
    int edges_before;
    @(negedge core_clk);
    engine_enable = 1'b0;
    wait_cycles(3);
    edges_before = engine_edges;
    wait_cycles(10);
    if (engine_edges == edges_before) begin
      passed++;
    end else begin
      report_failure($sformatf("engine clock ran %0d times while disabled and empty", engine_edges - edges_before));
    end
    edges_before = engine_edges;
    cfg_write_valid = 1'b1;
    {cfg_write_target, cfg_write_addr, cfg_write_data} = table_writes[0][75:0];
    @(negedge core_clk);
    cfg_write_valid = 1'b0;
    wait_cycles(3);
    if (engine_edges - edges_before == 1) begin
      passed++;
    end else begin
      report_failure($sformatf("engine clock ran %0d times for one table write", engine_edges - edges_before));
    end
    engine_enable = 1'b1;
  endtask

  task automatic load_tables();
    for (int k = 0; k < table_count; k++) begin
      @(negedge core_clk);
      cfg_write_valid = 1'b1;
      {cfg_write_target, cfg_write_addr, cfg_write_data} = table_writes[k][75:0];
    end
    @(negedge core_clk);
    cfg_write_valid = 1'b0;
  endtask

  // TX and RX sources, each with gaps of 10 to 13 cycles and now and then a longer one
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state[31:8];
  endfunction

  task automatic send_tx();
    for (int k = 0; k < tx_count; k++) begin
      int gap;
      gap = 10 + ((next_random() % 7 == 0) ? 7 : next_random() % 4);
      @(negedge core_clk);
      tx_in_valid = 1'b1;
      tx_in_block = tx_vectors[k][175:96];
      tx_in_cycle[k] = cycle;
      tx_sent++;
      if (dut.even_cycle) begin
        even_arrivals++;
      end else begin
        odd_arrivals++;
      end
      @(negedge core_clk);
      tx_in_valid = 1'b0;
      wait_cycles(gap - 2);
    end
  endtask

  task automatic send_rx();
    for (int k = 0; k < rx_count; k++) begin
      int gap;
      gap = 10 + next_random() % 5;
      @(negedge core_clk);
      rx_in_valid = 1'b1;
      rx_in_amp = rx_vectors[k][179:84];
      rx_in_cycle[k] = cycle;
      rx_sent++;
      @(negedge core_clk);
      rx_in_valid = 1'b0;
      wait_cycles(gap - 2);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    check_rx = !$test$plusargs("no_rx");
    $readmemh({folder, "/table_writes.hex"}, table_writes);
    $readmemh({folder, "/tx_vectors.hex"}, tx_vectors);
    $readmemh({folder, "/rx_vectors.hex"}, rx_vectors);
    table_count = 0;
    while (table_count < MAX_TABLE_WRITES && table_writes[table_count][79:76] === 4'd1) begin
      table_count++;
    end
    tx_count = 0;
    while (tx_count < MAX_TX && tx_vectors[tx_count][179:176] === 4'd1) begin
      tx_count++;
    end
    rx_count = 0;
    while (rx_count < MAX_RX && rx_vectors[rx_count][183:180] === 4'd1) begin
      rx_count++;
    end
    if (table_count == 0 || tx_count == 0 || rx_count == 0) begin
      $fatal(1, "vectors missing in %s", folder);
    end

    wait_cycles(4);
    core_rst_n = 1'b1;
    wait_cycles(2);
    if (engine_empty !== 1'b1 || tx_out_valid !== 1'b0 || rx_out_valid !== 1'b0) begin
      report_failure("control outputs after reset");
    end

    check_bist();
    load_tables();
    wait_cycles(3);

    fork
      send_tx();
      if (check_rx) begin
        send_rx();
      end
    join
    wait_cycles(ENGINE_TX_LATENCY + ENGINE_RX_LATENCY + 10);

    if (tx_seen != tx_sent) begin
      report_failure($sformatf("%0d TX blocks sent, %0d returned", tx_sent, tx_seen));
    end
    if (check_rx && rx_seen != rx_sent) begin
      report_failure($sformatf("%0d RX blocks sent, %0d returned", rx_sent, rx_seen));
    end
    if (engine_empty !== 1'b1) begin
      report_failure("engine not empty at the end");
    end
    check_engine_gate();

    $display("TX blocks %0d (%0d arrived in even cycles, %0d in odd), RX blocks %0d", tx_sent, even_arrivals, odd_arrivals, check_rx ? rx_sent : 0);
    $display("engine: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "engine bench failed");
    end
    $finish;
  end

endmodule
