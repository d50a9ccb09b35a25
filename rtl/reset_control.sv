// core_rst_n enters through the synchronizer at the west end and is carried in registers that
// follow the floorplan, two to the middle of the die, one to each half, one to each quarter and one
// beside each partition, so that every partition and every top unit leaves reset in the same cycle:
// six registers after the synchronizer each, the partition's own port register being the sixth for
// the partitions. The middle, the halves and the quarters each have leaf registers for the top's
// units there.
module reset_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       west_rst_n,
  output logic [2:0] center_rst_n,
  output logic [1:0] half_rst_n,
  output logic [3:0] quarter_rst_n,
  output logic [7:0] partition_rst_n,
  output logic       north_released,
  output logic       south_released
);

  logic       synchronized_rst_n;
  logic       north_synchronized;
  logic       south_synchronized;
  logic [5:0] north_release_stage;
  logic [5:0] south_release_stage;
  logic [5:0] west_stage;
  logic [1:0] trunk_stage;
  logic [2:0] center_stage;
  logic [2:0] center_leaf;
  logic [1:0] half_stage;
  logic [1:0] half_middle;
  logic [1:0] half_late;
  logic [1:0] half_leaf;
  logic [3:0] quarter_stage;
  logic [3:0] quarter_middle;
  logic [3:0] quarter_leaf;
  logic [7:0] partition_stage;

  sync_cell u_sync (
    .clk    (core_clk),
    .clear_n(core_rst_n),
    .d      (1'b1),
    .q      (synchronized_rst_n)
  );

  // Release flags at the handshake pins in the middle of each edge. Each is cleared straight from
  // the pin and opens six stages after its synchronizer, in the cycle that the carried reset lets
  // go of the pin registers. A reset of any length, even one shorter than a cycle, has then reached
  // the pins and every partition before the cuts reopen.
  sync_cell u_north_sync (
    .clk    (core_clk),
    .clear_n(core_rst_n),
    .d      (1'b1),
    .q      (north_synchronized)
  );

  sync_cell u_south_sync (
    .clk    (core_clk),
    .clear_n(core_rst_n),
    .d      (1'b1),
    .q      (south_synchronized)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      north_release_stage <= '0;
      south_release_stage <= '0;
    end else begin
      north_release_stage <= {north_release_stage[4:0], north_synchronized};
      south_release_stage <= {south_release_stage[4:0], south_synchronized};
    end
  end

  assign north_released = north_release_stage[5];
  assign south_released = south_release_stage[5];

  // west end, for the BIST sequencer
  always_ff @(posedge core_clk) begin
    west_stage <= {west_stage[4:0], synchronized_rst_n};
  end

  assign west_rst_n = west_stage[5];

  // trunk to the middle
  always_ff @(posedge core_clk) begin
    trunk_stage <= {trunk_stage[0], synchronized_rst_n};
    center_stage <= {center_stage[1:0], trunk_stage[1]};
    center_leaf <= {3{center_stage[2]}};
  end

  // halves, quarters and partitions
  always_ff @(posedge core_clk) begin
    half_stage <= {2{trunk_stage[1]}};
    half_middle <= half_stage;
    half_late <= half_middle;
    half_leaf <= half_late;
    for (int q = 0; q < 4; q++) begin
      quarter_stage[q] <= half_stage[q / 2];
    end
    quarter_middle <= quarter_stage;
    quarter_leaf <= quarter_middle;
    for (int p = 0; p < 8; p++) begin
      partition_stage[p] <= quarter_stage[p / 2];
    end
  end

  assign center_rst_n = center_leaf;
  assign half_rst_n = half_leaf;
  assign quarter_rst_n = quarter_leaf;

  for (genvar p = 0; p < 8; p++) begin : g_partition
    assign partition_rst_n[p] = partition_stage[p];
  end

endmodule
