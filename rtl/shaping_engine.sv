// One shaping engine: a matcher and a dematcher sharing three SRAMs, and the flop tables. The
// SRAM ports are split by an engine-local cycle parity, matcher reads in even cycles and
// dematcher reads in odd ones, while table writes and BIST take the ports only while the engine
// is empty. The engine's own clock gate closes when the engine is disabled and empty, and opens
// for a table write or BIST whatever the mask.
module shaping_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        engine_enable,
  input  logic        sram_enable,
  output logic        engine_empty,
  input  logic        tx_in_valid,
  input  logic [79:0] tx_in_block,
  output logic        tx_out_valid,
  output logic [95:0] tx_out_amp,
  input  logic        rx_in_valid,
  input  logic [95:0] rx_in_amp,
  output logic        rx_out_valid,
  output logic [79:0] rx_out_block,
  output logic        rx_out_error,
  input  logic        cfg_write_valid,
  input  logic [3:0]  cfg_write_target,
  input  logic [7:0]  cfg_write_addr,
  input  logic [63:0] cfg_write_data,
  input  logic        bist_active,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata_root,
  output logic [63:0] bist_rdata_exact,
  output logic [63:0] bist_rdata_bounded
);

  import kpalime_pkg::*;

  // engine clock
  logic engine_clk;
  logic gate_enable;

  assign gate_enable = engine_enable | !engine_empty | tx_in_valid | rx_in_valid | cfg_write_valid | bist_active
                       | !core_rst_n;

  clock_gate u_engine_gate (
    .clk_in (core_clk),
    .enable (gate_enable),
    .test_en(test_mode),
    .clk_out(engine_clk)
  );

  // SRAM slot parity
  logic even_cycle;

  always_ff @(posedge engine_clk) begin
    if (!core_rst_n) begin
      even_cycle <= 1'b0;
    end else begin
      even_cycle <= !even_cycle;
    end
  end

  // flop tables
  logic [25*13-1:0] n8;
  logic [23*16-1:0] m8;
  logic [13*6-1:0]  n4;
  logic [13*9-1:0]  m4;
  logic [7*3-1:0]   n2;
  logic [7*5-1:0]   m2;

  shaping_tables u_tables (
    .core_clk        (engine_clk),
    .cfg_write_valid (cfg_write_valid),
    .cfg_write_target(cfg_write_target),
    .cfg_write_addr  (cfg_write_addr),
    .cfg_write_data  (cfg_write_data),
    .n8              (n8),
    .m8              (m8),
    .n4              (n4),
    .m4              (m4),
    .n2              (n2),
    .m2              (m2)
  );

  // matcher
  logic        matcher_busy;
  logic        matcher_root_read;
  logic [7:0]  matcher_root_addr;
  logic        matcher_exact_read;
  logic [6:0]  matcher_exact_addr;
  logic        matcher_bounded_read;
  logic [6:0]  matcher_bounded_addr;
  logic [63:0] root_rdata;
  logic [63:0] exact_rdata;
  logic [63:0] bounded_rdata;

  shaping_matcher u_matcher (
    .core_clk     (engine_clk),
    .core_rst_n   (core_rst_n),
    .even_cycle   (even_cycle),
    .tx_in_valid  (tx_in_valid),
    .tx_in_block  (tx_in_block),
    .tx_out_valid (tx_out_valid),
    .tx_out_amp   (tx_out_amp),
    .busy         (matcher_busy),
    .root_read    (matcher_root_read),
    .root_addr    (matcher_root_addr),
    .root_rdata   (root_rdata),
    .exact_read   (matcher_exact_read),
    .exact_addr   (matcher_exact_addr),
    .exact_rdata  (exact_rdata),
    .bounded_read (matcher_bounded_read),
    .bounded_addr (matcher_bounded_addr),
    .bounded_rdata(bounded_rdata),
    .n8           (n8),
    .m8           (m8),
    .n4           (n4),
    .m4           (m4),
    .n2           (n2),
    .m2           (m2)
  );

  // dematcher
  logic        dematcher_busy;
  logic        dematcher_root_read;
  logic [7:0]  dematcher_root_addr;
  logic        dematcher_exact_read;
  logic [6:0]  dematcher_exact_addr;
  logic        dematcher_bounded_read;
  logic [6:0]  dematcher_bounded_addr;

  shaping_dematcher u_dematcher (
    .core_clk     (engine_clk),
    .core_rst_n   (core_rst_n),
    .odd_cycle    (!even_cycle),
    .rx_in_valid  (rx_in_valid),
    .rx_in_amp    (rx_in_amp),
    .rx_out_valid (rx_out_valid),
    .rx_out_block (rx_out_block),
    .rx_out_error (rx_out_error),
    .busy         (dematcher_busy),
    .root_read    (dematcher_root_read),
    .root_addr    (dematcher_root_addr),
    .root_rdata   (root_rdata),
    .exact_read   (dematcher_exact_read),
    .exact_addr   (dematcher_exact_addr),
    .exact_rdata  (exact_rdata),
    .bounded_read (dematcher_bounded_read),
    .bounded_addr (dematcher_bounded_addr),
    .bounded_rdata(bounded_rdata),
    .n8           (n8),
    .m8           (m8),
    .n4           (n4),
    .m4           (m4),
    .n2           (n2),
    .m2           (m2)
  );

  // empty flag
  always_ff @(posedge engine_clk) begin
    if (!core_rst_n) begin
      engine_empty <= 1'b1;
    end else begin
      engine_empty <= !(matcher_busy | dematcher_busy | tx_in_valid | rx_in_valid);
    end
  end

  // SRAM ports: the functional read by parity, then the table write or BIST access
  logic        maintenance;
  logic [7:0]  maintenance_addr;
  logic [63:0] maintenance_wdata;
  logic        power_allowed;
  logic        bist_access;
  logic        bist_access_short;
  logic        root_write;
  logic        exact_write;
  logic        bounded_write;
  logic        root_ce;
  logic        root_we;
  logic [7:0]  root_addr;
  logic        exact_ce;
  logic        exact_we;
  logic [6:0]  exact_addr;
  logic        bounded_ce;
  logic        bounded_we;
  logic [6:0]  bounded_addr;
  logic        root_function_read;
  logic [7:0]  root_function_addr;
  logic        exact_function_read;
  logic [6:0]  exact_function_addr;
  logic        bounded_function_read;
  logic [6:0]  bounded_function_addr;

  assign maintenance = bist_active | cfg_write_valid;
  assign maintenance_addr = bist_active ? bist_addr : cfg_write_addr;
  assign maintenance_wdata = bist_active ? bist_wdata : cfg_write_data;
  assign power_allowed = sram_enable | cfg_write_valid | bist_active;
  assign bist_access = bist_read | bist_write;
  assign bist_access_short = bist_access & !bist_addr[7];
  assign root_write = cfg_write_valid & (cfg_write_target == TARGET_ROOT);
  assign exact_write = cfg_write_valid & (cfg_write_target == TARGET_EXACT);
  assign bounded_write = cfg_write_valid & (cfg_write_target == TARGET_BOUNDED);

  assign root_function_read = even_cycle ? matcher_root_read : dematcher_root_read;
  assign root_function_addr = even_cycle ? matcher_root_addr : dematcher_root_addr;
  assign exact_function_read = even_cycle ? matcher_exact_read : dematcher_exact_read;
  assign exact_function_addr = even_cycle ? matcher_exact_addr : dematcher_exact_addr;
  assign bounded_function_read = even_cycle ? matcher_bounded_read : dematcher_bounded_read;
  assign bounded_function_addr = even_cycle ? matcher_bounded_addr : dematcher_bounded_addr;

  assign root_addr = maintenance ? maintenance_addr : root_function_addr;
  assign exact_addr = maintenance ? maintenance_addr[6:0] : exact_function_addr;
  assign bounded_addr = maintenance ? maintenance_addr[6:0] : bounded_function_addr;

  assign root_ce = power_allowed
                   & (bist_active ? bist_access : (root_write | (!cfg_write_valid & root_function_read)));
  assign exact_ce = power_allowed
                    & (bist_active ? bist_access_short : (exact_write | (!cfg_write_valid & exact_function_read)));
  assign bounded_ce = power_allowed
                      & (bist_active ? bist_access_short : (bounded_write | (!cfg_write_valid & bounded_function_read)));
  assign root_we = bist_active ? bist_write : root_write;
  assign exact_we = bist_active ? bist_write : exact_write;
  assign bounded_we = bist_active ? bist_write : bounded_write;

  sram_256x64 u_root_sram (
    .clk      (engine_clk),
    .test_mode(test_mode),
    .ce       (root_ce),
    .we       (root_we),
    .addr     (root_addr),
    .wdata    (maintenance_wdata),
    .rdata    (root_rdata)
  );

  sram_128x64 u_exact_sram (
    .clk      (engine_clk),
    .test_mode(test_mode),
    .ce       (exact_ce),
    .we       (exact_we),
    .addr     (exact_addr),
    .wdata    (maintenance_wdata),
    .rdata    (exact_rdata)
  );

  sram_128x64 u_bounded_sram (
    .clk      (engine_clk),
    .test_mode(test_mode),
    .ce       (bounded_ce),
    .we       (bounded_we),
    .addr     (bounded_addr),
    .wdata    (maintenance_wdata),
    .rdata    (bounded_rdata)
  );

  assign bist_rdata_root = root_rdata;
  assign bist_rdata_exact = exact_rdata;
  assign bist_rdata_bounded = bounded_rdata;

  // Checks for the simulator, from the time the reset has acted, and a latency later for those that
  // look back. No SRAM sees two requests in a cycle: each side reads only in its own parity, and a
  // table write or BIST access never meets a read.
  bit reset_known;
  bit history_known;

  reset_watch u_reset_watch (
    .clk  (engine_clk),
    .rst_n(core_rst_n),
    .known(reset_known)
  );

  reset_watch #(
    .HISTORY(ENGINE_TX_LATENCY)
  ) u_history_watch (
    .clk  (engine_clk),
    .rst_n(core_rst_n),
    .known(history_known)
  );

  assert property (@(posedge engine_clk) disable iff (core_rst_n !== 1'b1 || !reset_known)
    (matcher_root_read | matcher_exact_read | matcher_bounded_read) |-> even_cycle);
  assert property (@(posedge engine_clk) disable iff (core_rst_n !== 1'b1 || !reset_known)
    (dematcher_root_read | dematcher_exact_read | dematcher_bounded_read) |-> !even_cycle);
  assert property (@(posedge engine_clk) disable iff (core_rst_n !== 1'b1 || !reset_known)
    maintenance |-> !(root_function_read | exact_function_read | bounded_function_read));
  assert property (@(posedge engine_clk) disable iff (core_rst_n !== 1'b1 || !reset_known)
    !(cfg_write_valid & bist_active));

  // Every block leaves exactly the specified number of cycles after it came in
  assert property (@(posedge engine_clk) disable iff (core_rst_n !== 1'b1 || !history_known)
    tx_out_valid == $past(tx_in_valid, ENGINE_TX_LATENCY));
  assert property (@(posedge engine_clk) disable iff (core_rst_n !== 1'b1 || !history_known)
    rx_out_valid == $past(rx_in_valid, ENGINE_RX_LATENCY));

endmodule
