// Gathers the amplitude blocks from the partitions' south ports. Both partitions under a block slot
// finish their blocks in dealing order after the same fixed latency, so at most one of the two has a
// block in a cycle, all four slots of a beat arrive together, and the beats alternate between the
// even and the odd partitions. Each slot therefore takes its data from the partition that a toggle
// register names, and a partition's valid only opens the slot's clock gate and sets its valid.
module tx_collector (
  input  logic               core_clk,
  input  logic [3:0]         quarter_rst_n,
  input  logic [7:0]         tx_amp_valid,
  input  logic [7:0][95:0]   tx_amp_data,
  output logic [3:0]         tx_amp_load,
  output logic [3:0][95:0]   tx_amp_next,
  output logic               tx_valid_next
);

  logic [3:0] arriving;
  logic [3:0] odd_next;
  logic [3:0] merged_valid;

  for (genvar k = 0; k < 4; k++) begin : g_arriving
    assign arriving[k] = tx_amp_valid[2 * k] || tx_amp_valid[2 * k + 1];
  end

  // merge per block slot
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!quarter_rst_n[k]) begin
        merged_valid[k] <= 1'b0;
        odd_next[k] <= 1'b0;
      end else begin
        merged_valid[k] <= arriving[k];
        odd_next[k] <= odd_next[k] ^ arriving[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (arriving[k]) begin
        tx_amp_next[k] <= tx_amp_data[2 * k + int'(odd_next[k])];
      end
    end
  end

  assign tx_amp_load = merged_valid;

  // beat valid from the slot next to the middle, where the pin is
  assign tx_valid_next = merged_valid[1];

  // a block comes only from the partition named
  bit [3:0] checked;

  for (genvar k = 0; k < 4; k++) begin : g_watch
    reset_watch u_watch (
      .clk  (core_clk),
      .rst_n(quarter_rst_n[k]),
      .known(checked[k])
    );
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (quarter_rst_n[k] && checked[k]) begin
        assert (!tx_amp_valid[2 * k + int'(!odd_next[k])]);
      end
    end
  end

endmodule
