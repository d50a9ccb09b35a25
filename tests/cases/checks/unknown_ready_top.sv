// A stand-in top with the ports of kpalime_dm whose ready register reads tx_in_config without
// tx_in_valid, so an unknown idle input reaches tx_in_ready. The other outputs stay known.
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

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_in_ready <= 1'b0;
      tx_out_valid <= 1'b0;
      rx_out_valid <= 1'b0;
      rx_out_error <= '0;
    end else begin
      tx_in_ready <= !(tx_in_config && tx_in_ready);
      tx_out_valid <= tx_in_valid && tx_in_ready && !tx_in_config;
      rx_out_valid <= rx_in_valid;
      rx_out_error <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    tx_out_amp <= {tx_in_data, 64'h0};
    rx_out_data <= rx_in_amp[319:0];
  end

  assign tdo = 1'b0;
  assign scan_out = '0;

endmodule
