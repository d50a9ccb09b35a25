// Registers that carry the BIST sequencer's signals between the west end of the die, the middle and
// the partitions, and the status back to the sequencer: two stages along the west half, one to each
// half of the die. Every signal here is a level, so its latency only delays the sequence.
module bist_pipeline (
  input  logic        core_clk,
  input  logic        west_rst_n,
  input  logic        center_rst_n,
  input  logic [1:0]  half_rst_n,
  input  logic        sequencer_hold,
  input  logic        sequencer_tables_invalidate,
  input  logic [7:0]  sequencer_bist_run,
  output logic        sequencer_all_empty,
  output logic [7:0]  sequencer_bist_done,
  output logic [7:0]  sequencer_bist_fail,
  output logic        sequencer_tables_valid,
  output logic        sequencer_rx_overflow,
  output logic        sequencer_mask_rejected,
  output logic [15:0] sequencer_discard_count,
  output logic        hold,
  output logic        tables_invalidate,
  input  logic        all_empty,
  input  logic        tables_valid,
  input  logic        rx_overflow,
  input  logic        mask_rejected,
  input  logic [15:0] discard_count,
  output logic [7:0]  bist_run,
  input  logic [7:0]  bist_done,
  input  logic [7:0]  bist_fail
);

  logic        hold_trunk;
  logic        invalidate_trunk;
  logic [7:0]  run_trunk;
  logic [7:0]  run_center;
  logic [7:0]  done_half;
  logic [7:0]  fail_half;
  logic [7:0]  done_center;
  logic [7:0]  fail_center;
  logic [7:0]  done_trunk;
  logic [7:0]  fail_trunk;
  logic        empty_trunk;
  logic [18:0] status_trunk;

  // west to middle
  always_ff @(posedge core_clk) begin
    if (!west_rst_n) begin
      hold_trunk <= 1'b0;
      invalidate_trunk <= 1'b0;
      run_trunk <= '0;
    end else begin
      hold_trunk <= sequencer_hold;
      invalidate_trunk <= sequencer_tables_invalidate;
      run_trunk <= sequencer_bist_run;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      hold <= 1'b0;
      tables_invalidate <= 1'b0;
      run_center <= '0;
    end else begin
      hold <= hold_trunk;
      tables_invalidate <= invalidate_trunk;
      run_center <= run_trunk;
    end
  end

  // middle to partitions and back
  always_ff @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!half_rst_n[h]) begin
        bist_run[4 * h +: 4] <= '0;
        done_half[4 * h +: 4] <= '0;
        fail_half[4 * h +: 4] <= '0;
      end else begin
        bist_run[4 * h +: 4] <= run_center[4 * h +: 4];
        done_half[4 * h +: 4] <= bist_done[4 * h +: 4];
        fail_half[4 * h +: 4] <= bist_fail[4 * h +: 4];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      done_center <= '0;
      fail_center <= '0;
    end else begin
      done_center <= done_half;
      fail_center <= fail_half;
    end
  end

  // middle to west
  always_ff @(posedge core_clk) begin
    if (!west_rst_n) begin
      done_trunk <= '0;
      fail_trunk <= '0;
      empty_trunk <= 1'b0;
      status_trunk <= '0;
      sequencer_bist_done <= '0;
      sequencer_bist_fail <= '0;
      sequencer_all_empty <= 1'b0;
      sequencer_tables_valid <= 1'b0;
      sequencer_rx_overflow <= 1'b0;
      sequencer_mask_rejected <= 1'b0;
      sequencer_discard_count <= '0;
    end else begin
      done_trunk <= done_center;
      fail_trunk <= fail_center;
      empty_trunk <= all_empty;
      status_trunk <= {tables_valid, rx_overflow, mask_rejected, discard_count};
      sequencer_bist_done <= done_trunk;
      sequencer_bist_fail <= fail_trunk;
      sequencer_all_empty <= empty_trunk;
      sequencer_tables_valid <= status_trunk[18];
      sequencer_rx_overflow <= status_trunk[17];
      sequencer_mask_rejected <= status_trunk[16];
      sequencer_discard_count <= status_trunk[15:0];
    end
  end

endmodule
