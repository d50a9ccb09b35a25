// Root split of a TX block: a four-step binary search over D_32(22, x) in the root SRAM, then the
// read of the divisor M_16(22 - x). Each step reads in an even cycle, registers the word in the
// odd cycle, and compares it with the index in the next even cycle, whose result picks the next
// address from two candidates prepared the cycle before. The same compare keeps the index less
// the last passed word, so the residual is ready when the divisor arrives.
module shaping_root_search (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        start,
  input  logic [47:0] index,
  output logic        sram_read,
  output logic [7:0]  sram_addr,
  input  logic [63:0] sram_rdata,
  output logic        divide,
  output logic [47:0] residual,
  output logic [30:0] divisor,
  output logic [3:0]  energy
);

  logic [9:0]  phase;
  logic [9:1]  phase_held;
  logic [48:0] word;
  logic        passed;
  logic [47:0] difference;
  logic [3:0]  prefix;
  logic [7:0]  address_passed;
  logic [7:0]  address_failed;
  logic        compare_cycle;

  // step timing, phase k being the k-th cycle of the block
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase_held <= '0;
    end else begin
      phase_held <= phase[8:0];
    end
  end

  assign phase = {phase_held, start};

  assign compare_cycle = phase[2] | phase[4] | phase[6] | phase[8];

  // Registered SRAM word, and the index less the word. The subtraction is done in the cycle the
  // word arrives, so that the compare in the next cycle shares no adder with it and stays short.
  always_ff @(posedge core_clk) begin
    if (phase[1] | phase[3] | phase[5] | phase[7]) begin
      word <= sram_rdata[48:0];
      difference <= index - sram_rdata[47:0];
    end
  end

  // compare and residual
  assign passed = !word[48] && (index >= word[47:0]);

  always_ff @(posedge core_clk) begin
    if (start) begin
      residual <= index;
    end else if (compare_cycle) begin
      residual <= passed ? difference : residual;
    end
  end

  // energy bits, most significant first
  always_ff @(posedge core_clk) begin
    if (phase[2]) begin
      prefix[3] <= passed;
    end
    if (phase[4]) begin
      prefix[2] <= passed;
    end
    if (phase[6]) begin
      prefix[1] <= passed;
    end
    if (phase[8]) begin
      prefix[0] <= passed;
    end
  end

  // candidate addresses for the next read; both point at word 8 between blocks, so the first
  // read of a block goes through the same two-input mux as the others
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || phase[9]) begin
      address_passed <= 8'd8;
      address_failed <= 8'd8;
    end else if (phase[1]) begin
      address_passed <= 8'd12;
      address_failed <= 8'd4;
    end else if (phase[3]) begin
      address_passed <= {4'd0, prefix[3], 3'b110};
      address_failed <= {4'd0, prefix[3], 3'b010};
    end else if (phase[5]) begin
      address_passed <= {4'd0, prefix[3:2], 2'b11};
      address_failed <= {4'd0, prefix[3:2], 2'b01};
    end else if (phase[7]) begin
      address_passed <= {4'd1, prefix[3:1], 1'b1};
      address_failed <= {4'd1, prefix[3:1], 1'b0};
    end
  end

  // SRAM request
  assign sram_read = phase[0] | compare_cycle;
  assign sram_addr = passed ? address_passed : address_failed;

  // divider hand-off
  assign divide = phase[9];
  assign divisor = sram_rdata[30:0];
  assign energy = prefix;

endmodule
