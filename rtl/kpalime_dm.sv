// Kpalime-DM top: eight shaping partitions in a row under the top's north and south strips. The
// handshake pins, the distributors' engine slots and the configuration parser sit in the middle of
// the die, each 80-bit block slot of the pins feeds the two partitions beneath it, and everything
// that runs further is registered on the way: the dealing decisions in the middle, and table
// writes, enables, resets and BIST levels at each half and again at each quarter of the die. Every
// partition input then leaves a register beside its partition, and every partition output is
// captured beside it. The TAP and the BIST sequencer sit at the west end with the clock and reset
// pins.
module kpalime_dm (
  input  logic [319:0] tx_in_data,
  input  logic         tx_in_valid,
  input  logic         tx_in_config,
  output logic         tx_in_ready,
  output logic [383:0] tx_out_amp,
  output logic         tx_out_valid,
  input  logic [383:0] rx_in_amp,
  input  logic         rx_in_valid,
  output logic [319:0] rx_out_data,
  output logic         rx_out_valid,
  output logic [3:0]   rx_out_error,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [kpalime_pkg::TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [kpalime_pkg::TOP_SCAN_CHAINS-1:0] scan_out
);

  import kpalime_pkg::*;

  // resets
  logic       west_rst_n;
  logic [2:0] center_rst_n;
  logic [1:0] half_rst_n;
  logic [3:0] quarter_rst_n;
  logic [7:0] partition_rst_n;

  // pin registers
  logic             payload_taken;
  logic             config_taken;
  logic [3:0]       slot_taken;
  logic [319:0]     beat_data;
  logic             ready_next;
  logic             rx_beat_valid;
  logic [3:0]       rx_slot_valid;
  logic [383:0]     rx_beat_amp;
  logic [3:0]       tx_amp_load;
  logic [3:0][95:0] tx_amp_next;
  logic             tx_valid_next;
  logic [3:0]       rx_data_load;
  logic [3:0][79:0] rx_data_next;
  logic [3:0]       rx_error_next;
  logic             rx_valid_next;

  // distributors and parser
  logic [1:0]   config_capture;
  logic [319:0] beat_held;
  logic         config_busy;
  logic         hold;
  logic         allow;
  logic         all_empty;
  logic         tables_valid;
  logic [39:0]  engine_mask;
  logic         mask_loaded;
  logic         mask_rejected;
  logic         rx_overflow;
  logic [15:0]  discard_count;
  logic [3:0]   cfg_arriving;
  logic [7:0]   cfg_presented;

  // BIST and status
  logic         bist_hold;
  logic         tables_invalidate;
  logic         sequencer_hold;
  logic         sequencer_tables_invalidate;
  logic [7:0]   sequencer_bist_run;
  logic         sequencer_all_empty;
  logic [7:0]   sequencer_bist_done;
  logic [7:0]   sequencer_bist_fail;
  logic         sequencer_tables_valid;
  logic         sequencer_rx_overflow;
  logic         sequencer_mask_rejected;
  logic [15:0]  sequencer_discard_count;

  // TAP crossing
  logic         bist_request;
  logic         bist_token;
  logic         snapshot_request;
  logic         snapshot_ack;
  logic         snapshot_tables_valid;
  logic         snapshot_rx_overflow;
  logic         snapshot_mask_rejected;
  logic [15:0]  snapshot_discard_count;
  logic         snapshot_running;
  logic         snapshot_done;
  logic         snapshot_aborted;
  logic [7:0]   snapshot_partition_done;
  logic [7:0]   snapshot_partition_fail;
  logic         snapshot_request_seen;
  logic         snapshot_token_seen;

  // partition ports
  logic [7:0]       partition_clk;
  logic [7:0]       sram_enable;
  logic [7:0]       tx_block_valid;
  logic [7:0][2:0]  tx_block_engine;
  logic [7:0][79:0] tx_block_data;
  logic [7:0]       rx_block_valid;
  logic [7:0][79:0] rx_block_data;
  logic [7:0]       rx_block_error;
  logic [7:0]       tx_amp_valid;
  logic [7:0][95:0] tx_amp_data;
  logic [7:0]       rx_amp_valid;
  logic [7:0][2:0]  rx_amp_engine;
  logic [7:0][95:0] rx_amp_data;
  logic [7:0]       cfg_write_valid;
  logic [7:0][3:0]  cfg_write_target;
  logic [7:0][7:0]  cfg_write_addr;
  logic [7:0][63:0] cfg_write_data;
  logic [7:0][4:0]  cfg_engine_enable;
  logic [7:0]       cfg_busy;
  logic             north_released;
  logic             south_released;
  logic [7:0]       tx_deal_valid;
  logic [7:0]       rx_deal_valid;
  logic [7:0]       partition_busy;
  logic [7:0]       bist_arriving;
  logic [7:0]       bist_run;
  logic [7:0]       bist_done;
  logic [7:0]       bist_fail;

  reset_control u_reset (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .west_rst_n     (west_rst_n),
    .center_rst_n   (center_rst_n),
    .half_rst_n     (half_rst_n),
    .quarter_rst_n  (quarter_rst_n),
    .partition_rst_n(partition_rst_n),
    .north_released (north_released),
    .south_released (south_released)
  );

  pin_registers u_pins (
    .core_clk     (core_clk),
    .north_rst_n  (center_rst_n[0]),
    .south_rst_n  (center_rst_n[1]),
    .quarter_rst_n(quarter_rst_n),
    .north_released(north_released),
    .south_released(south_released),
    .tx_in_data   (tx_in_data),
    .tx_in_valid  (tx_in_valid),
    .tx_in_config (tx_in_config),
    .tx_in_ready  (tx_in_ready),
    .tx_out_amp   (tx_out_amp),
    .tx_out_valid (tx_out_valid),
    .rx_in_amp    (rx_in_amp),
    .rx_in_valid  (rx_in_valid),
    .rx_out_data  (rx_out_data),
    .rx_out_valid (rx_out_valid),
    .rx_out_error (rx_out_error),
    .payload_taken(payload_taken),
    .config_taken (config_taken),
    .slot_taken   (slot_taken),
    .beat_data    (beat_data),
    .ready_next   (ready_next),
    .rx_beat_valid(rx_beat_valid),
    .rx_slot_valid(rx_slot_valid),
    .rx_beat_amp  (rx_beat_amp),
    .tx_amp_load  (tx_amp_load),
    .tx_amp_next  (tx_amp_next),
    .tx_valid_next(tx_valid_next),
    .rx_data_load (rx_data_load),
    .rx_data_next (rx_data_next),
    .rx_error_next(rx_error_next),
    .rx_valid_next(rx_valid_next)
  );

  tx_distributor u_tx_distributor (
    .core_clk       (core_clk),
    .center_rst_n   (center_rst_n[0]),
    .half_rst_n     (half_rst_n),
    .quarter_rst_n  (quarter_rst_n),
    .payload_taken  (payload_taken),
    .config_taken   (config_taken),
    .slot_taken     (slot_taken),
    .beat_data      (beat_data),
    .ready          (tx_in_ready),
    .ready_next     (ready_next),
    .tables_valid   (tables_valid),
    .config_busy    (config_busy),
    .hold           (hold),
    .engine_mask    (engine_mask),
    .mask_loaded    (mask_loaded),
    .config_capture (config_capture),
    .beat_held      (beat_held),
    .discard_count  (discard_count),
    .deal_valid     (tx_deal_valid),
    .tx_block_valid (tx_block_valid),
    .tx_block_engine(tx_block_engine),
    .tx_block_data  (tx_block_data)
  );

  rx_distributor u_rx_distributor (
    .core_clk     (core_clk),
    .center_rst_n (center_rst_n[1]),
    .quarter_rst_n(quarter_rst_n),
    .beat_valid   (rx_beat_valid),
    .slot_valid   (rx_slot_valid),
    .beat_amp     (rx_beat_amp),
    .allow        (allow),
    .engine_mask  (engine_mask),
    .mask_loaded  (mask_loaded),
    .overflow     (rx_overflow),
    .deal_valid   (rx_deal_valid),
    .rx_amp_valid (rx_amp_valid),
    .rx_amp_engine(rx_amp_engine),
    .rx_amp_data  (rx_amp_data)
  );

  config_parser u_config_parser (
    .core_clk         (core_clk),
    .center_rst_n     (center_rst_n[2]),
    .half_rst_n       (half_rst_n),
    .quarter_rst_n    (quarter_rst_n),
    .config_taken     (config_taken),
    .config_capture   (config_capture),
    .beat_held        (beat_held),
    .partition_busy   (partition_busy),
    .bist_hold        (bist_hold),
    .tables_invalidate(tables_invalidate),
    .config_busy      (config_busy),
    .hold             (hold),
    .allow            (allow),
    .all_empty        (all_empty),
    .tables_valid     (tables_valid),
    .engine_mask      (engine_mask),
    .mask_loaded      (mask_loaded),
    .mask_rejected    (mask_rejected),
    .cfg_write_valid  (cfg_write_valid),
    .cfg_write_target (cfg_write_target),
    .cfg_write_addr   (cfg_write_addr),
    .cfg_write_data   (cfg_write_data),
    .cfg_engine_enable(cfg_engine_enable),
    .cfg_arriving     (cfg_arriving),
    .cfg_presented    (cfg_presented)
  );

  tx_collector u_tx_collector (
    .core_clk     (core_clk),
    .quarter_rst_n(quarter_rst_n),
    .tx_amp_valid (tx_amp_valid),
    .tx_amp_data  (tx_amp_data),
    .tx_amp_load  (tx_amp_load),
    .tx_amp_next  (tx_amp_next),
    .tx_valid_next(tx_valid_next)
  );

  rx_collector u_rx_collector (
    .core_clk      (core_clk),
    .center_rst_n  (center_rst_n[2]),
    .quarter_rst_n (quarter_rst_n),
    .beat_valid    (rx_beat_valid),
    .rx_block_valid(rx_block_valid),
    .rx_block_data (rx_block_data),
    .rx_block_error(rx_block_error),
    .rx_data_load  (rx_data_load),
    .rx_data_next  (rx_data_next),
    .rx_error_next (rx_error_next),
    .rx_valid_next (rx_valid_next)
  );

  bist_pipeline u_bist_pipeline (
    .core_clk                   (core_clk),
    .west_rst_n                 (west_rst_n),
    .center_rst_n               (center_rst_n[2]),
    .half_rst_n                 (half_rst_n),
    .quarter_rst_n              (quarter_rst_n),
    .sequencer_hold             (sequencer_hold),
    .sequencer_tables_invalidate(sequencer_tables_invalidate),
    .sequencer_bist_run         (sequencer_bist_run),
    .sequencer_all_empty        (sequencer_all_empty),
    .sequencer_bist_done        (sequencer_bist_done),
    .sequencer_bist_fail        (sequencer_bist_fail),
    .sequencer_tables_valid     (sequencer_tables_valid),
    .sequencer_rx_overflow      (sequencer_rx_overflow),
    .sequencer_mask_rejected    (sequencer_mask_rejected),
    .sequencer_discard_count    (sequencer_discard_count),
    .hold                       (bist_hold),
    .tables_invalidate          (tables_invalidate),
    .all_empty                  (all_empty),
    .tables_valid               (tables_valid),
    .rx_overflow                (rx_overflow),
    .mask_rejected              (mask_rejected),
    .discard_count              (discard_count),
    .bist_arriving              (bist_arriving),
    .bist_run                   (bist_run),
    .bist_done                  (bist_done),
    .bist_fail                  (bist_fail)
  );

  // TAP and BIST sequencer
  tap_controller u_tap (
    .tck                    (tck),
    .tms                    (tms),
    .tdi                    (tdi),
    .trst_n                 (trst_n),
    .tdo                    (tdo),
    .core_rst_n             (core_rst_n),
    .bist_request           (bist_request),
    .bist_token             (bist_token),
    .snapshot_request       (snapshot_request),
    .snapshot_ack           (snapshot_ack),
    .snapshot_tables_valid  (snapshot_tables_valid),
    .snapshot_rx_overflow   (snapshot_rx_overflow),
    .snapshot_mask_rejected (snapshot_mask_rejected),
    .snapshot_discard_count (snapshot_discard_count),
    .snapshot_running       (snapshot_running),
    .snapshot_done          (snapshot_done),
    .snapshot_aborted       (snapshot_aborted),
    .snapshot_partition_done(snapshot_partition_done),
    .snapshot_partition_fail(snapshot_partition_fail),
    .snapshot_request_seen  (snapshot_request_seen),
    .snapshot_token_seen    (snapshot_token_seen)
  );

  bist_sequencer u_bist_sequencer (
    .core_clk               (core_clk),
    .core_rst_n             (west_rst_n),
    .bist_request           (bist_request),
    .bist_token             (bist_token),
    .hold                   (sequencer_hold),
    .all_empty              (sequencer_all_empty),
    .tables_invalidate      (sequencer_tables_invalidate),
    .bist_run               (sequencer_bist_run),
    .bist_done              (sequencer_bist_done),
    .bist_fail              (sequencer_bist_fail),
    .running                (),
    .done                   (),
    .aborted                (),
    .partition_done         (),
    .partition_fail         (),
    .tables_valid           (sequencer_tables_valid),
    .rx_overflow            (sequencer_rx_overflow),
    .mask_rejected          (sequencer_mask_rejected),
    .discard_count          (sequencer_discard_count),
    .snapshot_request       (snapshot_request),
    .snapshot_ack           (snapshot_ack),
    .snapshot_tables_valid  (snapshot_tables_valid),
    .snapshot_rx_overflow   (snapshot_rx_overflow),
    .snapshot_mask_rejected (snapshot_mask_rejected),
    .snapshot_discard_count (snapshot_discard_count),
    .snapshot_running       (snapshot_running),
    .snapshot_done          (snapshot_done),
    .snapshot_aborted       (snapshot_aborted),
    .snapshot_partition_done(snapshot_partition_done),
    .snapshot_partition_fail(snapshot_partition_fail),
    .snapshot_request_seen  (snapshot_request_seen),
    .snapshot_token_seen    (snapshot_token_seen)
  );

  // partitions, each behind its own root clock gate
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    power_control u_power (
      .core_clk       (core_clk),
      .rst_n          (quarter_rst_n[p / 2]),
      .test_mode      (test_mode),
      .partition_rst_n(partition_rst_n[p]),
      .tx_arriving    (tx_deal_valid[p]),
      .rx_arriving    (rx_deal_valid[p]),
      .cfg_arriving   (cfg_arriving[p / 2]),
      .bist_arriving  (bist_arriving[p]),
      .tx_presented   (tx_block_valid[p]),
      .rx_presented   (rx_amp_valid[p]),
      .cfg_presented  (cfg_presented[p]),
      .bist_presented (bist_run[p]),
      .partition_busy (cfg_busy[p]),
      .busy           (partition_busy[p]),
      .partition_clk  (partition_clk[p]),
      .sram_enable    (sram_enable[p])
    );

    shaping_partition u_partition (
      .core_clk         (partition_clk[p]),
      .core_rst_n       (partition_rst_n[p]),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (scan_in[PARTITION_SCAN_CHAINS * p +: PARTITION_SCAN_CHAINS]),
      .scan_out         (scan_out[PARTITION_SCAN_CHAINS * p +: PARTITION_SCAN_CHAINS]),
      .tx_block_valid   (tx_block_valid[p]),
      .tx_block_engine  (tx_block_engine[p]),
      .tx_block_data    (tx_block_data[p]),
      .rx_block_valid   (rx_block_valid[p]),
      .rx_block_data    (rx_block_data[p]),
      .rx_block_error   (rx_block_error[p]),
      .tx_amp_valid     (tx_amp_valid[p]),
      .tx_amp_data      (tx_amp_data[p]),
      .rx_amp_valid     (rx_amp_valid[p]),
      .rx_amp_engine    (rx_amp_engine[p]),
      .rx_amp_data      (rx_amp_data[p]),
      .cfg_write_valid  (cfg_write_valid[p]),
      .cfg_write_target (cfg_write_target[p]),
      .cfg_write_addr   (cfg_write_addr[p]),
      .cfg_write_data   (cfg_write_data[p]),
      .cfg_engine_enable(cfg_engine_enable[p]),
      .cfg_sram_enable  (sram_enable[p]),
      .cfg_busy         (cfg_busy[p]),
      .bist_run         (bist_run[p]),
      .bist_done        (bist_done[p]),
      .bist_fail        (bist_fail[p])
    );
  end

  // The top's own chains and the tck chain are stitched in the flow.
  assign scan_out[TOP_SCAN_CHAINS-1:PARTITIONS * PARTITION_SCAN_CHAINS] = '0;

endmodule
