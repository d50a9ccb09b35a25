// Gathers the RX blocks from the partitions' north ports and restores the beats. Every RX beat also
// travels as a token on a delay line of the same latency as the dealt blocks, so a block that was not
// dealt (invalid tables, table write, BIST or overflow) still has its place in the beat and comes out
// there as 80 zero bits with its error flag set. The delay line is clocked only while it holds a
// token or takes one. Its last stage has a copy at each block slot, which opens the slot's clock
// gate, and beats alternate between the even and the odd partitions, so a toggle register names the
// partition that the slot takes its data from, and a partition's valid only sets the slot's valid.
module rx_collector (
  input  logic               core_clk,
  input  logic               center_rst_n,
  input  logic [3:0]         quarter_rst_n,
  input  logic               beat_valid,
  input  logic [7:0]         rx_block_valid,
  input  logic [7:0][79:0]   rx_block_data,
  input  logic [7:0]         rx_block_error,
  output logic [3:0]         rx_data_load,
  output logic [3:0][79:0]   rx_data_next,
  output logic [3:0]         rx_error_next,
  output logic               rx_valid_next
);

  import kpalime_pkg::*;

  // From the RX input pin register to the cycle in which the partitions' results are at their
  // ports: dealing, the stage beside the partition, partition input register and the partition.
  localparam int TOKEN_STAGES = PARTITION_RX_LATENCY + 3;

  logic [TOKEN_STAGES-1:0] token;
  logic                    token_moving;
  logic [3:0]              token_near;
  logic [3:0]              odd_next;
  logic [3:0]              token_slot;
  logic [3:0]              merged_valid;
  logic [3:0][79:0]        merged_data;
  logic [3:0]              merged_error;

  // beat tokens
  assign token_moving = beat_valid || |token;

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      token <= '0;
    end else if (token_moving) begin
      token <= {token[TOKEN_STAGES-2:0], beat_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      rx_valid_next <= 1'b0;
    end else begin
      rx_valid_next <= token[TOKEN_STAGES-1];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!quarter_rst_n[k]) begin
        token_near[k] <= 1'b0;
        odd_next[k] <= 1'b0;
        token_slot[k] <= 1'b0;
      end else begin
        token_near[k] <= token[TOKEN_STAGES-2];
        odd_next[k] <= odd_next[k] ^ token_near[k];
        token_slot[k] <= token_near[k];
      end
    end
  end

  // merge per block slot
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!quarter_rst_n[k]) begin
        merged_valid[k] <= 1'b0;
      end else begin
        merged_valid[k] <= rx_block_valid[2 * k] || rx_block_valid[2 * k + 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (token_near[k]) begin
        merged_data[k] <= rx_block_data[2 * k + int'(odd_next[k])];
        merged_error[k] <= rx_block_error[2 * k + int'(odd_next[k])];
      end
    end
  end

  // blocks not dealt become errors
  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign rx_data_load[k] = token_slot[k];
    assign rx_data_next[k] = merged_valid[k] ? merged_data[k] : '0;
    assign rx_error_next[k] = token_slot[k] && (!merged_valid[k] || merged_error[k]);
  end

  // a block comes only with its beat's token and from the partition named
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
        assert (!rx_block_valid[2 * k + int'(!odd_next[k])]);
        assert (token_near[k] || !rx_block_valid[2 * k + int'(odd_next[k])]);
      end
    end
  end

endmodule
