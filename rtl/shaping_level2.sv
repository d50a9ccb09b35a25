// Level-2 split of a TX block. The first half (exact, energy x) searches C_16(x, .) in SRAM A in
// four steps, and the second half (bounded by 22 - x) searches D_16(22 - x, .) in SRAM B in five,
// both reading in even cycles from the cycle the root quotient is about to finish. A probe past
// the bound is not read and compares as larger than any index. Each half then divides its
// residual by N_8 or M_8 of its second quarter in a pair of iterative dividers used in turn.
module shaping_level2 (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             start,
  input  logic [3:0]       root_energy,
  input  logic [24:0]      root_quotient,
  input  logic [30:0]      root_remainder,
  output logic             exact_read,
  output logic [6:0]       exact_addr,
  input  logic [63:0]      exact_rdata,
  output logic             bounded_read,
  output logic [6:0]       bounded_addr,
  input  logic [63:0]      bounded_rdata,
  input  logic [25*13-1:0] n8,
  input  logic [23*16-1:0] m8,
  output logic             exact_last,
  output logic [12:0]      exact_quotient,
  output logic [12:0]      exact_remainder,
  output logic [8:0]       exact_tag,
  output logic [12:0]      bounded_quotient,
  output logic [15:0]      bounded_remainder,
  output logic [9:0]       bounded_tag
);

  logic [11:0] phase;
  logic [11:1] phase_held;

  // step timing, phase k being the k-th cycle of the block
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase_held <= '0;
    end else begin
      phase_held <= phase[10:0];
    end
  end

  assign phase = {phase_held, start};

  // block operands
  logic [3:0]  energy;
  logic [4:0]  bound;
  logic [24:0] exact_index;
  logic [30:0] bounded_index;
  logic [4:0]  start_bound;
  logic [7:0]  start_offset;
  logic [7:0]  offset;

  assign start_bound = 5'd22 - {1'b0, root_energy};

  // S(B), the first entry of bound B in SRAM B
  always_comb begin
    case (start_bound)
      5'd8:    start_offset = 8'd0;
      5'd9:    start_offset = 8'd8;
      5'd10:   start_offset = 8'd17;
      5'd11:   start_offset = 8'd27;
      5'd12:   start_offset = 8'd38;
      5'd13:   start_offset = 8'd50;
      5'd14:   start_offset = 8'd63;
      5'd15:   start_offset = 8'd77;
      5'd16:   start_offset = 8'd92;
      5'd17:   start_offset = 8'd108;
      5'd18:   start_offset = 8'd125;
      5'd19:   start_offset = 8'd143;
      5'd20:   start_offset = 8'd162;
      5'd21:   start_offset = 8'd182;
      5'd22:   start_offset = 8'd203;
      default: start_offset = 8'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (phase[1]) begin
      energy <= root_energy;
      bound <= start_bound;
      offset <= start_offset;
      exact_index <= root_quotient;
      bounded_index <= root_remainder;
    end
  end

  // exact half: registered word, high entry for even probes and low for odd ones
  logic [24:0] exact_word;
  logic        exact_passed;
  logic [24:0] exact_residual;
  logic [3:0]  exact_prefix;
  logic [2:0]  exact_position_passed;
  logic [2:0]  exact_position_failed;
  logic        exact_compare;

  always_ff @(posedge core_clk) begin
    if (phase[1] | phase[3] | phase[5]) begin
      exact_word <= exact_rdata[56:32];
    end else if (phase[7]) begin
      exact_word <= exact_rdata[24:0];
    end
  end

  assign exact_compare = phase[2] | phase[4] | phase[6] | phase[8];
  assign exact_passed = exact_index >= exact_word;

  always_ff @(posedge core_clk) begin
    if (phase[1]) begin
      exact_residual <= root_quotient;
    end else if (exact_compare) begin
      exact_residual <= exact_passed ? exact_index - exact_word : exact_residual;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase[2]) begin
      exact_prefix[3] <= exact_passed;
    end
    if (phase[4]) begin
      exact_prefix[2] <= exact_passed;
    end
    if (phase[6]) begin
      exact_prefix[1] <= exact_passed;
    end
    if (phase[8]) begin
      exact_prefix[0] <= exact_passed;
    end
  end

  // word position (probe - 1) / 2 of the two candidates
  always_ff @(posedge core_clk) begin
    if (phase[1]) begin
      exact_position_passed <= 3'd5;
      exact_position_failed <= 3'd1;
    end else if (phase[3]) begin
      exact_position_passed <= {exact_prefix[3], 2'b10};
      exact_position_failed <= {exact_prefix[3], 2'b00};
    end else if (phase[5]) begin
      exact_position_passed <= {exact_prefix[3:2], 1'b1};
      exact_position_failed <= {exact_prefix[3:2], 1'b0};
    end
  end

  assign exact_read = phase[0] | phase[2] | phase[4] | phase[6];
  assign exact_addr = phase[0] ? {root_energy, 3'd3} : {energy, exact_passed ? exact_position_passed : exact_position_failed};

  // bounded half: probes above the bound are neither read nor passed
  logic [30:0] bounded_word;
  logic        bounded_passed;
  logic [30:0] bounded_residual;
  logic [4:0]  bounded_prefix;
  logic        bounded_compare;
  logic [4:0]  probe_passed;
  logic [4:0]  probe_failed;
  logic [7:0]  entry_passed;
  logic [7:0]  entry_failed;
  logic [7:0]  entry_start;
  logic [8:0]  candidate_passed;
  logic [8:0]  candidate_failed;
  logic [8:0]  candidate_start;
  logic [8:0]  candidate;
  logic        read_half;
  logic        read_valid;

  // probe candidates, prefix and step taken from the phase
  always_comb begin
    probe_passed = 5'd24;
    probe_failed = 5'd8;
    if (phase[3]) begin
      probe_passed = {bounded_prefix[4], 4'b1100};
      probe_failed = {bounded_prefix[4], 4'b0100};
    end else if (phase[5]) begin
      probe_passed = {bounded_prefix[4:3], 3'b110};
      probe_failed = {bounded_prefix[4:3], 3'b010};
    end else if (phase[7]) begin
      probe_passed = {bounded_prefix[4:2], 2'b11};
      probe_failed = {bounded_prefix[4:2], 2'b01};
    end
  end

  // entry k = S(B) + probe - 1, with its word, half and validity
  assign entry_passed = offset + {3'd0, probe_passed} - 8'd1;
  assign entry_failed = offset + {3'd0, probe_failed} - 8'd1;
  assign entry_start = start_offset + 8'd15;

  always_ff @(posedge core_clk) begin
    if (phase[1]) begin
      candidate_passed <= {start_offset[7:0] + 8'd23, 5'd24 <= start_bound};
      candidate_failed <= {start_offset[7:0] + 8'd7, 5'd8 <= start_bound};
    end else if (phase[3] | phase[5] | phase[7]) begin
      candidate_passed <= {entry_passed, probe_passed <= bound};
      candidate_failed <= {entry_failed, probe_failed <= bound};
    end
  end

  assign candidate_start = {entry_start, 5'd16 <= start_bound};
  assign bounded_compare = phase[2] | phase[4] | phase[6] | phase[8] | phase[10];
  assign bounded_passed = read_valid && (bounded_index >= bounded_word);
  assign candidate = phase[0] ? candidate_start : (bounded_passed ? candidate_passed : candidate_failed);

  always_ff @(posedge core_clk) begin
    if (phase[0] | phase[2] | phase[4] | phase[6] | phase[8]) begin
      read_half <= candidate[1];
      read_valid <= candidate[0];
    end
  end

  assign bounded_read = (phase[0] | phase[2] | phase[4] | phase[6] | phase[8]) & candidate[0];
  assign bounded_addr = candidate[8:2];

  always_ff @(posedge core_clk) begin
    if (phase[1] | phase[3] | phase[5] | phase[7] | phase[9]) begin
      bounded_word <= read_half ? bounded_rdata[62:32] : bounded_rdata[30:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase[1]) begin
      bounded_residual <= root_remainder;
    end else if (bounded_compare) begin
      bounded_residual <= bounded_passed ? bounded_index - bounded_word : bounded_residual;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase[2]) begin
      bounded_prefix[4] <= bounded_passed;
    end
    if (phase[4]) begin
      bounded_prefix[3] <= bounded_passed;
    end
    if (phase[6]) begin
      bounded_prefix[2] <= bounded_passed;
    end
    if (phase[8]) begin
      bounded_prefix[1] <= bounded_passed;
    end
    if (phase[10]) begin
      bounded_prefix[0] <= bounded_passed;
    end
  end

  // second-quarter counts from the flop tables
  logic [4:0]  exact_second;
  logic [4:0]  bounded_second;
  logic        bounded_second_negative;
  logic [12:0] exact_divisor;
  logic [15:0] bounded_divisor;

  assign exact_second = {1'b0, energy} - {1'b0, exact_prefix};
  assign {bounded_second_negative, bounded_second} = {1'b0, bound} - {1'b0, bounded_prefix};

  always_comb begin
    exact_divisor = '0;
    for (int e = 0; e < 16; e++) begin
      if (exact_prefix <= energy && exact_second == 5'(e)) begin
        exact_divisor = n8[13*e +: 13];
      end
    end
  end

  always_comb begin
    bounded_divisor = '0;
    for (int b = 0; b < 23; b++) begin
      if (!bounded_second_negative && bounded_second == 5'(b)) begin
        bounded_divisor = m8[16*b +: 16];
      end
    end
  end

  // dividers; level 3 starts from the exact half's last step and reads the bounded half later
  logic bounded_finishing;

  shaping_divider_pool #(
    .UNITS         (2),
    .DIVISOR_WIDTH (13),
    .QUOTIENT_WIDTH(13),
    .TAG_WIDTH     (9)
  ) u_exact_divider (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .load      (phase[9]),
    .dividend  ({1'b0, exact_residual}),
    .divisor   (exact_divisor),
    .tag_in    ({exact_prefix, exact_second}),
    .last      (exact_last),
    .quotient  (exact_quotient),
    .remainder (exact_remainder),
    .tag       (exact_tag)
  );

  shaping_divider_pool #(
    .UNITS         (2),
    .DIVISOR_WIDTH (16),
    .QUOTIENT_WIDTH(13),
    .TAG_WIDTH     (10)
  ) u_bounded_divider (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .load      (phase[11]),
    .dividend  (bounded_residual[28:0]),
    .divisor   (bounded_divisor),
    .tag_in    ({bounded_prefix, bounded_second}),
    .last      (bounded_finishing),
    .quotient  (bounded_quotient),
    .remainder (bounded_remainder),
    .tag       (bounded_tag)
  );

endmodule
