// Flop tables of the lower levels, written through the table-write port (target 3).
module shaping_tables (
  input  logic                core_clk,
  input  logic                cfg_write_valid,
  input  logic [3:0]          cfg_write_target,
  input  logic [7:0]          cfg_write_addr,
  input  logic [63:0]         cfg_write_data,
  output logic [25*13-1:0]    n8,
  output logic [23*16-1:0]    m8,
  output logic [13*6-1:0]     n4,
  output logic [13*9-1:0]     m4,
  output logic [7*3-1:0]      n2,
  output logic [7*5-1:0]      m2
);

  import kpalime_pkg::*;

  logic flop_write;

  assign flop_write = cfg_write_valid & (cfg_write_target == TARGET_FLOPS);

  // N_8 at 0, M_8 at 32
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 25; e++) begin
      if (flop_write && cfg_write_addr == 8'(e)) begin
        n8[13*e +: 13] <= cfg_write_data[12:0];
      end
    end
    for (int b = 0; b < 23; b++) begin
      if (flop_write && cfg_write_addr == 8'(32 + b)) begin
        m8[16*b +: 16] <= cfg_write_data[15:0];
      end
    end
  end

  // N_4 at 64, M_4 at 80
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 13; e++) begin
      if (flop_write && cfg_write_addr == 8'(64 + e)) begin
        n4[6*e +: 6] <= cfg_write_data[5:0];
      end
    end
    for (int b = 0; b < 13; b++) begin
      if (flop_write && cfg_write_addr == 8'(80 + b)) begin
        m4[9*b +: 9] <= cfg_write_data[8:0];
      end
    end
  end

  // N_2 at 96, M_2 at 104
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 7; e++) begin
      if (flop_write && cfg_write_addr == 8'(96 + e)) begin
        n2[3*e +: 3] <= cfg_write_data[2:0];
      end
    end
    for (int b = 0; b < 7; b++) begin
      if (flop_write && cfg_write_addr == 8'(104 + b)) begin
        m2[5*b +: 5] <= cfg_write_data[4:0];
      end
    end
  end

endmodule
