module sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gated_clk;

  // the macro's clock runs only in cycles with an access
  clock_gate u_gate (
    .clk_in (clk),
    .enable (ce),
    .test_en(test_mode),
    .clk_out(gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (gated_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
