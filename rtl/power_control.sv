// Root clock gate and SRAM enable of one partition, placed next to its clock pin. The gate opens in
// the cycle a block, a table write, a mask change or a BIST level reaches the partition's inputs, and
// stays open while the partition reports busy and for a few cycles after any of these, which covers
// the partition's own registered busy and the BIST controller's return to idle. The enable is
// registered, one cycle ahead from what arrives at the registers beside the partition's ports, so
// that both the gate and the partition's SRAM enable input are driven from a register here.
module power_control (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic partition_rst_n,
  input  logic tx_arriving,
  input  logic rx_arriving,
  input  logic cfg_arriving,
  input  logic bist_arriving,
  input  logic tx_presented,
  input  logic rx_presented,
  input  logic cfg_presented,
  input  logic bist_presented,
  input  logic partition_busy,
  output logic busy,
  output logic partition_clk,
  output logic sram_enable
);

  localparam logic [2:0] LINGER_CYCLES = 3'd4;

  logic       arriving;
  logic       presented;
  logic       event_seen;
  logic [2:0] linger;
  logic       open;
  logic       enable;

  // The partition's busy is captured here, beside its port.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= partition_busy;
    end
  end

  assign arriving = tx_arriving || rx_arriving || cfg_arriving || bist_arriving;
  assign presented = tx_presented || rx_presented || cfg_presented || bist_presented;
  assign event_seen = presented || busy || !partition_rst_n;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      linger <= LINGER_CYCLES;
    end else if (event_seen) begin
      linger <= LINGER_CYCLES;
    end else if (linger != 3'd0) begin
      linger <= linger - 3'd1;
    end
  end

  // open in the next cycle: something presented then, or linger not yet run out
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      open <= 1'b1;
    end else begin
      open <= arriving || event_seen || linger > 3'd1;
    end
  end

  assign sram_enable = open;
  assign enable = open || !partition_rst_n;

  clock_gate u_gate (
    .clk_in (core_clk),
    .enable (enable),
    .test_en(test_mode),
    .clk_out(partition_clk)
  );

endmodule
