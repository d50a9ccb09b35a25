// The 128x64 macro with one cell stuck at 0: bit 17 of word 77 in engine 2's exact-table SRAM of
// partition 5. BIST must report partition 5 alone as failed.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam string FAULTY = "g_partition[5].u_partition.g_engine[2].u_engine.u_exact_sram.u_macro";

  logic [63:0] mem [0:127];
  bit faulty = 1'b0;

  // the instance path without the escapes of a netlist's names
  initial begin
    string path = $sformatf("%m");
    string plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") plain = {plain, path.substr(i, i)};
    end
    faulty = plain.len() >= FAULTY.len() && plain.substr(plain.len() - FAULTY.len(), plain.len() - 1) == FAULTY;
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (faulty && addr_in == 7'd77) begin
        rd_out[17] <= 1'b0;
      end
    end
  end

endmodule
