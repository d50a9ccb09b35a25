// Five shaping engines behind registered ports. The top names the engine for every block, so the
// partition only decodes that index, and because no two blocks in one direction enter less than two
// cycles apart and every engine has the same fixed latency, at most one engine finishes a block in a
// cycle and the outputs merge with a plain AND-OR. cfg_busy tells the top that a block is anywhere
// between the input and output registers, for the drain before table writes and for the clock gate.
module shaping_partition (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [kpalime_pkg::PARTITION_SCAN_CHAINS-1:0] scan_in,
  output logic [kpalime_pkg::PARTITION_SCAN_CHAINS-1:0] scan_out,
  input  logic        tx_block_valid,
  input  logic [2:0]  tx_block_engine,
  input  logic [79:0] tx_block_data,
  output logic        rx_block_valid,
  output logic [79:0] rx_block_data,
  output logic        rx_block_error,
  output logic        tx_amp_valid,
  output logic [95:0] tx_amp_data,
  input  logic        rx_amp_valid,
  input  logic [2:0]  rx_amp_engine,
  input  logic [95:0] rx_amp_data,
  input  logic        cfg_write_valid,
  input  logic [3:0]  cfg_write_target,
  input  logic [7:0]  cfg_write_addr,
  input  logic [63:0] cfg_write_data,
  input  logic [4:0]  cfg_engine_enable,
  input  logic        cfg_sram_enable,
  output logic        cfg_busy,
  input  logic        bist_run,
  output logic        bist_done,
  output logic        bist_fail
);

  import kpalime_pkg::*;

  logic        rst_n;
  logic        tx_valid;
  logic [2:0]  tx_engine;
  logic [79:0] tx_block;
  logic [1:0]  tx_recent;
  logic        rx_valid;
  logic [2:0]  rx_engine;
  logic [95:0] rx_amp;
  logic [1:0]  rx_recent;
  logic        write_valid;
  logic [3:0]  write_target;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic [4:0]  engine_enable;
  logic        sram_enable;
  logic        bist_run_q;

  logic [ENGINES-1:0]       engine_empty;
  logic [ENGINES-1:0]       engine_tx_valid;
  logic [ENGINES-1:0][95:0] engine_tx_amp;
  logic [ENGINES-1:0]       engine_rx_valid;
  logic [ENGINES-1:0][79:0] engine_rx_block;
  logic [ENGINES-1:0]       engine_rx_error;
  logic [ENGINES-1:0][63:0] bist_rdata_root;
  logic [ENGINES-1:0][63:0] bist_rdata_exact;
  logic [ENGINES-1:0][63:0] bist_rdata_bounded;

  logic        bist_active;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_data;

  logic        tx_merge_valid;
  logic [95:0] tx_merge_amp;
  logic        rx_merge_valid;
  logic [79:0] rx_merge_block;
  logic        rx_merge_error;
  logic        busy_next;

  assign scan_out = '0;

  // port registers
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_recent <= '0;
      rx_valid <= 1'b0;
      rx_recent <= '0;
      write_valid <= 1'b0;
      engine_enable <= '1;
      sram_enable <= 1'b0;
      bist_run_q <= 1'b0;
    end else begin
      tx_valid <= tx_block_valid;
      tx_recent <= {tx_recent[0], tx_valid};
      rx_valid <= rx_amp_valid;
      rx_recent <= {rx_recent[0], rx_valid};
      write_valid <= cfg_write_valid;
      engine_enable <= cfg_engine_enable;
      sram_enable <= cfg_sram_enable;
      bist_run_q <= bist_run;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tx_block_valid) begin
      tx_engine <= tx_block_engine;
      tx_block <= tx_block_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rx_amp_valid) begin
      rx_engine <= rx_amp_engine;
      rx_amp <= rx_amp_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_write_valid) begin
      write_target <= cfg_write_target;
      write_addr <= cfg_write_addr;
      write_data <= cfg_write_data;
    end
  end

  // engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    shaping_engine u_engine (
      .core_clk          (core_clk),
      .core_rst_n        (rst_n),
      .test_mode         (test_mode),
      .engine_enable     (engine_enable[e]),
      .sram_enable       (sram_enable),
      .engine_empty      (engine_empty[e]),
      .tx_in_valid       (tx_valid && tx_engine == 3'(e)),
      .tx_in_block       (tx_block),
      .tx_out_valid      (engine_tx_valid[e]),
      .tx_out_amp        (engine_tx_amp[e]),
      .rx_in_valid       (rx_valid && rx_engine == 3'(e)),
      .rx_in_amp         (rx_amp),
      .rx_out_valid      (engine_rx_valid[e]),
      .rx_out_block      (engine_rx_block[e]),
      .rx_out_error      (engine_rx_error[e]),
      .cfg_write_valid   (write_valid),
      .cfg_write_target  (write_target),
      .cfg_write_addr    (write_addr),
      .cfg_write_data    (write_data),
      .bist_active       (bist_active),
      .bist_read         (bist_read),
      .bist_write        (bist_write),
      .bist_addr         (bist_addr),
      .bist_wdata        ({64{bist_data}}),
      .bist_rdata_root   (bist_rdata_root[e]),
      .bist_rdata_exact  (bist_rdata_exact[e]),
      .bist_rdata_bounded(bist_rdata_bounded[e])
    );
  end

  // output merge
  always_comb begin
    tx_merge_valid = 1'b0;
    tx_merge_amp = '0;
    rx_merge_valid = 1'b0;
    rx_merge_block = '0;
    rx_merge_error = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      tx_merge_valid = tx_merge_valid | engine_tx_valid[e];
      tx_merge_amp = tx_merge_amp | (engine_tx_amp[e] & {96{engine_tx_valid[e]}});
      rx_merge_valid = rx_merge_valid | engine_rx_valid[e];
      rx_merge_block = rx_merge_block | (engine_rx_block[e] & {80{engine_rx_valid[e]}});
      rx_merge_error = rx_merge_error | (engine_rx_error[e] & engine_rx_valid[e]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tx_amp_valid <= 1'b0;
      rx_block_valid <= 1'b0;
    end else begin
      tx_amp_valid <= tx_merge_valid;
      rx_block_valid <= rx_merge_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tx_merge_valid) begin
      tx_amp_data <= tx_merge_amp;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rx_merge_valid) begin
      rx_block_data <= rx_merge_block;
      rx_block_error <= rx_merge_error;
    end
  end

  // busy
  // An engine reports a new block as not empty two cycles after taking it, so the input register's
  // last two cycles count as busy too, and busy never drops while a block is in flight.
  assign busy_next = tx_valid
                   | rx_valid
                   | (|tx_recent)
                   | (|rx_recent)
                   | (|(~engine_empty))
                   | (|engine_tx_valid)
                   | (|engine_rx_valid)
                   | tx_amp_valid
                   | rx_block_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= busy_next;
    end
  end

  // memory BIST
  bist_controller u_bist (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .bist_run          (bist_run_q),
    .bist_active       (bist_active),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .rdata_root        (bist_rdata_root),
    .rdata_exact       (bist_rdata_exact),
    .rdata_bounded     (bist_rdata_bounded),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

endmodule
