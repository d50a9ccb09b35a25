// One slot's RX data register against a copy whose partition select has bit 1 stuck at 1
`ifndef STUCK_SLOT
`define STUCK_SLOT 3
`endif

module collector_probe #(
  parameter int SLOT = 3
) (
  input logic             core_clk,
  input logic [3:0]       token_near,
  input logic [3:0]       odd_next,
  input logic [7:0][79:0] rx_block_data,
  input logic [3:0][79:0] merged_data
);

  logic        started = 1'b0;
  logic [2:0]  stuck_source;
  logic [79:0] stuck_data;

  assign stuck_source = 3'(2 * SLOT + int'(odd_next[SLOT])) | 3'b010;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    if (token_near[SLOT]) begin
      stuck_data <= rx_block_data[stuck_source];
    end
  end

  // both registers start alike, as they are one register in the mutant
  always_comb begin
    if (!started) begin
      assume (stuck_data == merged_data[SLOT]);
    end
    assert (stuck_data == merged_data[SLOT]);
  end

endmodule

bind rx_collector collector_probe #(
  .SLOT(`STUCK_SLOT)
) u_probe (
  .core_clk     (core_clk),
  .token_near   (token_near),
  .odd_next     (odd_next),
  .rx_block_data(rx_block_data),
  .merged_data  (merged_data)
);
