// Registers that carry the BIST sequencer's signals between the west end of the die, the middle and
// the partitions, and the status back to the sequencer: two stages along the west half, one to each
// half, one to each quarter of the die and one beside each partition's ports. Every signal here is
// a level, so its latency only delays the sequence. Each stage loads only in the cycles where its input differs from what it
// holds, so the pipeline takes no clock while BIST and the status rest.
module bist_pipeline (
  input  logic        core_clk,
  input  logic        west_rst_n,
  input  logic        center_rst_n,
  input  logic [1:0]  half_rst_n,
  input  logic [3:0]  quarter_rst_n,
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
  output logic [7:0]  bist_arriving,
  output logic [7:0]  bist_run,
  input  logic [7:0]  bist_done,
  input  logic [7:0]  bist_fail
);

  logic [9:0]       forward_west;
  logic [9:0]       forward_trunk;
  logic [9:0]       forward_center;
  logic [7:0]       run_center;
  logic [1:0][11:0] half_next;
  logic [1:0][11:0] half_stage;
  logic [3:0][5:0]  quarter_next;
  logic [3:0][5:0]  quarter_stage;
  logic [7:0][2:0]  partition_next;
  logic [7:0][2:0]  partition_stage;
  logic [7:0]       run_quarter;
  logic [7:0]       done_partition;
  logic [7:0]       fail_partition;
  logic [7:0]       run_half;
  logic [7:0]       done_half;
  logic [7:0]       fail_half;
  logic [7:0]       done_quarter;
  logic [7:0]       fail_quarter;
  logic [15:0]      return_center;
  logic [35:0]      return_middle;
  logic [35:0]      return_trunk;
  logic [35:0]      return_west;

  // west to middle
  assign forward_west = {sequencer_hold, sequencer_tables_invalidate, sequencer_bist_run};

  always_ff @(posedge core_clk) begin
    if (!west_rst_n) begin
      forward_trunk <= '0;
    end else if (forward_trunk != forward_west) begin
      forward_trunk <= forward_west;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      forward_center <= '0;
    end else if (forward_center != forward_trunk) begin
      forward_center <= forward_trunk;
    end
  end

  assign hold = forward_center[9];
  assign tables_invalidate = forward_center[8];
  assign run_center = forward_center[7:0];

  // middle to partitions and back
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_next[h] = {run_center[4 * h +: 4],
                           done_quarter[4 * h +: 4],
                           fail_quarter[4 * h +: 4]};
    assign run_half[4 * h +: 4] = half_stage[h][11:8];
    assign done_half[4 * h +: 4] = half_stage[h][7:4];
    assign fail_half[4 * h +: 4] = half_stage[h][3:0];

    always_ff @(posedge core_clk) begin
      if (!half_rst_n[h]) begin
        half_stage[h] <= '0;
      end else if (half_stage[h] != half_next[h]) begin
        half_stage[h] <= half_next[h];
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign quarter_next[q] = {run_half[2 * q +: 2],
                              done_partition[2 * q +: 2],
                              fail_partition[2 * q +: 2]};
    assign run_quarter[2 * q +: 2] = quarter_stage[q][5:4];
    assign done_quarter[2 * q +: 2] = quarter_stage[q][3:2];
    assign fail_quarter[2 * q +: 2] = quarter_stage[q][1:0];

    always_ff @(posedge core_clk) begin
      if (!quarter_rst_n[q]) begin
        quarter_stage[q] <= '0;
      end else if (quarter_stage[q] != quarter_next[q]) begin
        quarter_stage[q] <= quarter_next[q];
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_partition
    assign partition_next[p] = {run_quarter[p], bist_done[p], bist_fail[p]};
    assign bist_run[p] = partition_stage[p][2];
    assign done_partition[p] = partition_stage[p][1];
    assign fail_partition[p] = partition_stage[p][0];

    always_ff @(posedge core_clk) begin
      if (!quarter_rst_n[p / 2]) begin
        partition_stage[p] <= '0;
      end else if (partition_stage[p] != partition_next[p]) begin
        partition_stage[p] <= partition_next[p];
      end
    end
  end

  assign bist_arriving = run_quarter;

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      return_center <= '0;
    end else if (return_center != {done_half, fail_half}) begin
      return_center <= {done_half, fail_half};
    end
  end

  // middle to west
  assign return_middle = {return_center,
                          all_empty,
                          tables_valid,
                          rx_overflow,
                          mask_rejected,
                          discard_count};

  always_ff @(posedge core_clk) begin
    if (!west_rst_n) begin
      return_trunk <= '0;
      return_west <= '0;
    end else begin
      if (return_trunk != return_middle) begin
        return_trunk <= return_middle;
      end
      if (return_west != return_trunk) begin
        return_west <= return_trunk;
      end
    end
  end

  assign sequencer_bist_done = return_west[35:28];
  assign sequencer_bist_fail = return_west[27:20];
  assign sequencer_all_empty = return_west[19];
  assign sequencer_tables_valid = return_west[18];
  assign sequencer_rx_overflow = return_west[17];
  assign sequencer_mask_rejected = return_west[16];
  assign sequencer_discard_count = return_west[15:0];

endmodule
