// Rebuilds the 48-bit index of a block of 32 decided amplitudes, bottom-up through the shaping tree.
// A block runs a fixed schedule of 22 steps, one a cycle, started a cycle late when it arrives in an
// even cycle so that its SRAM reads fall in odd cycles, and held a cycle at the end when it did not
// wait, so that rx_out_valid follows rx_in_valid by 23 cycles. Steps 1 to 9 read the input
// register: node energies and bounds, then the eight quad indices. Four oct lanes rebuild their
// indices in steps 3 to 13, and the multiply-accumulate unit builds the level-2 indices in steps 12
// to 16 and the root product on top of them in steps 16 to 21.
module shaping_dematcher (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             odd_cycle,
  input  logic             rx_in_valid,
  input  logic [95:0]      rx_in_amp,
  output logic             rx_out_valid,
  output logic [79:0]      rx_out_block,
  output logic             rx_out_error,
  output logic             busy,
  output logic             root_read,
  output logic [7:0]       root_addr,
  input  logic [63:0]      root_rdata,
  output logic             exact_read,
  output logic [6:0]       exact_addr,
  input  logic [63:0]      exact_rdata,
  output logic             bounded_read,
  output logic [6:0]       bounded_addr,
  input  logic [63:0]      bounded_rdata,
  input  logic [25*13-1:0] n8,
  input  logic [23*16-1:0] m8,
  input  logic [13*6-1:0]  n4,
  input  logic [13*9-1:0]  m4,
  input  logic [7*3-1:0]   n2,
  input  logic [7*5-1:0]   m2
);

  localparam int LAST_STEP = 22;
  localparam logic [6:0] ENERGY_BOUND = 7'd22;
  localparam logic [5:0] FIRST_HALF_LIMIT = 6'd14;

  logic [LAST_STEP:0] step;
  logic               step_enable;
  logic [95:0]        amplitudes;
  logic               arrival_wait;
  logic [1:0]         level [32];
  logic [31:0]        signs;

  // schedule: step[0] is the parity wait
  assign step_enable = rx_in_valid || (|step);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step <= '0;
    end else if (step_enable) begin
      step[0] <= rx_in_valid && !odd_cycle;
      step[1] <= (rx_in_valid && odd_cycle) || step[0];
      step[LAST_STEP:2] <= step[LAST_STEP-1:1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rx_in_valid) begin
      amplitudes <= rx_in_amp;
      arrival_wait <= !odd_cycle;
    end
  end

  for (genvar position = 0; position < 32; position++) begin : g_amplitude
    assign level[position] = amplitudes[3*position +: 2];
    assign signs[position] = amplitudes[3*position + 2];
  end

  // step 1: pair, quad and oct energies
  logic [2:0] pair_energy [16];
  logic [3:0] quad_energy [8];
  logic [4:0] oct_energy_in [4];
  logic [4:0] oct_energy [4];
  logic [3:0] first_quad_energy [4];

  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    assign pair_energy[pair] = 3'(level[2*pair]) + 3'(level[2*pair + 1]);
  end

  for (genvar quad = 0; quad < 8; quad++) begin : g_quad_energy
    assign quad_energy[quad] = 4'(pair_energy[2*quad]) + 4'(pair_energy[2*quad + 1]);
  end

  for (genvar oct = 0; oct < 4; oct++) begin : g_oct_energy
    assign oct_energy_in[oct] = 5'(quad_energy[2*oct]) + 5'(quad_energy[2*oct + 1]);

    always_ff @(posedge core_clk) begin
      if (step[1]) begin
        oct_energy[oct] <= oct_energy_in[oct];
        first_quad_energy[oct] <= quad_energy[2*oct];
      end
    end
  end

  // step 2: flags and the bounds of the last oct and quad
  logic [5:0] half_energy_in;
  logic [6:0] total_energy;
  logic [4:0] oct_bound_in;
  logic [4:0] quad_bound_in;
  logic [3:0] half_energy;
  logic [4:0] oct_bound;
  logic [4:0] quad_bound;
  logic       energy_error;

  assign half_energy_in = 6'(oct_energy[0]) + 6'(oct_energy[1]);
  assign total_energy = 7'(oct_energy[0]) + 7'(oct_energy[1]) + 7'(oct_energy[2]) + 7'(oct_energy[3]);
  assign oct_bound_in = 5'(ENERGY_BOUND) - oct_energy[0] - oct_energy[1] - oct_energy[2];
  assign quad_bound_in = 5'(ENERGY_BOUND) - oct_energy[0] - oct_energy[1] - oct_energy[2] - 5'(first_quad_energy[3]);

  always_ff @(posedge core_clk) begin
    if (step[2]) begin
      half_energy <= half_energy_in[3:0];
      oct_bound <= oct_bound_in;
      quad_bound <= quad_bound_in;
      energy_error <= (total_energy > ENERGY_BOUND) || (half_energy_in > FIRST_HALF_LIMIT);
    end
  end

  // quads 0 to 6 into the exact quad pipeline, first halves first: 0, 2, 1, 3, 4, 6, 5
  localparam int QUAD_ORDER [7] = '{0, 2, 1, 3, 4, 6, 5};

  logic [7:0] levels_of_quad [8];
  logic [7:0] quad_levels;
  logic [5:0] quad_result;
  logic [5:0] quad_index [7];
  logic [7:0] bounded_quad_index;

  for (genvar quad = 0; quad < 8; quad++) begin : g_quad_levels
    assign levels_of_quad[quad] = {level[4*quad + 3], level[4*quad + 2], level[4*quad + 1], level[4*quad]};
  end

  always_comb begin
    quad_levels = '0;
    for (int slot = 0; slot < 7; slot++) begin
      if (step[2 + slot]) begin
        quad_levels = quad_levels | levels_of_quad[QUAD_ORDER[slot]];
      end
    end
  end

  dematcher_quad u_quad (
    .core_clk(core_clk),
    .load    (|step[8:2]),
    .decode  (|step[9:3]),
    .weigh   (|step[10:4]),
    .levels  (quad_levels),
    .n2      (n2),
    .index   (quad_result)
  );

  for (genvar slot = 0; slot < 7; slot++) begin : g_quad_index
    always_ff @(posedge core_clk) begin
      if (step[5 + slot]) begin
        quad_index[QUAD_ORDER[slot]] <= quad_result;
      end
    end
  end

  // quad 7 is bounded: captured in step 3, summed in steps 4 to 10
  dematcher_bounded_quad u_bounded_quad (
    .core_clk (core_clk),
    .capture  (step[3]),
    .term_step(step[10:4]),
    .levels   (levels_of_quad[7]),
    .bound    (quad_bound),
    .n2       (n2),
    .m2       (m2),
    .index    (bounded_quad_index)
  );

  // oct totals in steps 4 to 6 and the level-2 divisors in steps 11, 13 and 14. A read port serves
  // a block at steps less than 10 apart, since the next block may run 10 steps behind.
  logic [4:0]  n8_position;
  logic [4:0]  m8_position;
  logic [4:0]  held_bound;
  logic [12:0] n8_value;
  logic [15:0] m8_value;
  logic [12:0] n8_held;
  logic [15:0] m8_held;

  always_comb begin
    n8_position = oct_energy[1];
    if (step[4]) begin
      n8_position = oct_energy[0];
    end else if (step[6]) begin
      n8_position = oct_energy[2];
    end
  end

  dematcher_table_read #(
    .ENTRIES(25),
    .WIDTH(13),
    .POSITION_BITS(6)
  ) u_n8 (
    .entries (n8),
    .position({1'b0, n8_position}),
    .saturate(1'b0),
    .value   (n8_value)
  );

  dematcher_table_read #(
    .ENTRIES(23),
    .WIDTH(16),
    .POSITION_BITS(6)
  ) u_m8 (
    .entries (m8),
    .position({1'b0, m8_position}),
    .saturate(1'b1),
    .value   (m8_value)
  );

  assign m8_position = step[6] ? oct_bound : held_bound;

  always_ff @(posedge core_clk) begin
    if (step[4] || step[5] || step[6]) begin
      n8_held <= n8_value;
    end
    if (step[6]) begin
      m8_held <= m8_value;
    end
  end

  // N_4(j) and N_4(12 - j) for the lanes' terms, fetched in steps 3 to 8
  logic [5:0] head_count;
  logic [5:0] tail_count;

  always_comb begin
    head_count = '0;
    tail_count = '0;
    for (int term = 0; term < 6; term++) begin
      if (step[3 + term]) begin
        head_count = head_count | n4[6*term +: 6];
        tail_count = tail_count | n4[6*(12 - term) +: 6];
      end
    end
  end

  // oct lanes: terms fetched in steps 3 to 8, multiplied in 4 to 9, added in 5 to 10; octs 0 and 1
  // turn in steps 9 to 11, octs 2 and 3 in 11 to 13
  logic [12:0] oct_index [3];
  logic [12:0] oct_next [3];
  logic [15:0] bounded_oct_index;
  logic        fetch_term;
  logic        sum_term;

  assign fetch_term = |step[8:3];
  assign sum_term = |step[10:5];

  dematcher_lane #(
    .WIDTH(13),
    .COUNT_WIDTH(6),
    .SECOND_WIDTH(6),
    .BOUNDED(1'b0)
  ) u_lane0 (
    .core_clk    (core_clk),
    .start       (step[3]),
    .fetch_term  (fetch_term),
    .fetch_turn  (step[9]),
    .multiply    ((|step[9:4]) || step[10]),
    .first_sum   (step[5]),
    .sum_term    (sum_term),
    .total_sum   (step[5]),
    .turn_sum    (step[11]),
    .energy      (oct_energy[0]),
    .first_energy(first_quad_energy[0]),
    .head_count  (head_count),
    .tail_count  (tail_count),
    .first_index (quad_index[0]),
    .second_index(quad_index[1]),
    .total       (n8_held),
    .counts      (n4),
    .index       (oct_index[0]),
    .next_index  (oct_next[0])
  );

  dematcher_lane #(
    .WIDTH(13),
    .COUNT_WIDTH(6),
    .SECOND_WIDTH(6),
    .BOUNDED(1'b0)
  ) u_lane1 (
    .core_clk    (core_clk),
    .start       (step[3]),
    .fetch_term  (fetch_term),
    .fetch_turn  (step[9]),
    .multiply    ((|step[9:4]) || step[10]),
    .first_sum   (step[5]),
    .sum_term    (sum_term),
    .total_sum   (step[6]),
    .turn_sum    (step[11]),
    .energy      (oct_energy[1]),
    .first_energy(first_quad_energy[1]),
    .head_count  (head_count),
    .tail_count  (tail_count),
    .first_index (quad_index[2]),
    .second_index(quad_index[3]),
    .total       (n8_held),
    .counts      (n4),
    .index       (oct_index[1]),
    .next_index  ()
  );

  dematcher_lane #(
    .WIDTH(13),
    .COUNT_WIDTH(6),
    .SECOND_WIDTH(6),
    .BOUNDED(1'b0)
  ) u_lane2 (
    .core_clk    (core_clk),
    .start       (step[3]),
    .fetch_term  (fetch_term),
    .fetch_turn  (step[11]),
    .multiply    ((|step[9:4]) || step[12]),
    .first_sum   (step[5]),
    .sum_term    (sum_term),
    .total_sum   (step[7]),
    .turn_sum    (step[13]),
    .energy      (oct_energy[2]),
    .first_energy(first_quad_energy[2]),
    .head_count  (head_count),
    .tail_count  (tail_count),
    .first_index (quad_index[4]),
    .second_index(quad_index[5]),
    .total       (n8_held),
    .counts      (n4),
    .index       (oct_index[2]),
    .next_index  (oct_next[2])
  );

  dematcher_lane #(
    .WIDTH(16),
    .COUNT_WIDTH(9),
    .SECOND_WIDTH(8),
    .BOUNDED(1'b1)
  ) u_lane3 (
    .core_clk    (core_clk),
    .start       (step[3]),
    .fetch_term  (fetch_term),
    .fetch_turn  (step[11]),
    .multiply    ((|step[9:4]) || step[12]),
    .first_sum   (step[5]),
    .sum_term    (sum_term),
    .total_sum   (step[7]),
    .turn_sum    (step[13]),
    .energy      (oct_bound),
    .first_energy(first_quad_energy[3]),
    .head_count  (head_count),
    .tail_count  (tail_count),
    .first_index (quad_index[6]),
    .second_index(bounded_quad_index),
    .total       (m8_held),
    .counts      (m4),
    .index       (bounded_oct_index),
    .next_index  ()
  );

  // SRAM reads: exact and root cumulative in step 10, bounded cumulative in 12, root divisor in 14
  logic       block_error;
  logic [4:0] first_pair_word;
  logic [4:0] bounded_size;
  logic [7:0] bounded_start;
  logic [7:0] bounded_entry;
  logic       exact_high;
  logic       exact_hit;
  logic       bounded_high;
  logic       bounded_hit;

  assign first_pair_word = oct_energy[0] - 5'd1;
  assign bounded_size = 5'(ENERGY_BOUND) - 5'(half_energy);
  assign bounded_start = 8'(((10'(bounded_size) - 10'd1) * 10'(bounded_size)) >> 1) - 8'd28;
  assign bounded_entry = bounded_start + 8'(oct_energy[2]) - 8'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      root_read <= 1'b0;
      exact_read <= 1'b0;
      bounded_read <= 1'b0;
      root_addr <= '0;
      exact_addr <= '0;
      bounded_addr <= '0;
    end else begin
      exact_read <= step[9] && !energy_error && (oct_energy[0] != 5'd0);
      root_read <= (step[9] && !energy_error) || (step[13] && !block_error);
      bounded_read <= step[11] && !energy_error && (oct_energy[2] != 5'd0);
      if (step[9]) begin
        exact_addr <= {half_energy, 3'b000} + 7'(first_pair_word[4:1]);
        root_addr <= 8'(half_energy);
      end else if (step[13]) begin
        root_addr <= root_addr + 8'd16;
      end
      if (step[11]) begin
        bounded_addr <= bounded_entry[7:1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (step[9]) begin
      exact_hit <= !energy_error && (oct_energy[0] != 5'd0);
      exact_high <= !oct_energy[0][0];
    end
    if (step[11]) begin
      bounded_hit <= !energy_error && (oct_energy[2] != 5'd0);
      bounded_high <= bounded_entry[0];
    end
  end

  // read data registered in the cycle after each read
  logic [30:0] level2_cumulative;
  logic [47:0] root_word;
  logic [7:0]  mac_multiplier;

  always_ff @(posedge core_clk) begin
    if (step[11]) begin
      level2_cumulative <= '0;
      if (exact_hit) begin
        level2_cumulative <= 31'(exact_high ? exact_rdata[56:32] : exact_rdata[24:0]);
      end
    end else if (step[13]) begin
      level2_cumulative <= '0;
      if (bounded_hit) begin
        level2_cumulative <= bounded_high ? bounded_rdata[62:32] : bounded_rdata[30:0];
      end
    end
    if (step[11]) begin
      root_word <= root_rdata[47:0];
    end else if (step[15]) begin
      root_word <= 48'(root_rdata[30:8]);
    end else if (step[16] || step[17]) begin
      root_word <= root_word >> 8;
    end
  end

  // multiplier bytes, fetched a cycle ahead: N_8 and M_8 most significant byte first, then the root
  // divisor least significant byte first
  logic [7:0] exact_divisor_low;

  always_ff @(posedge core_clk) begin
    if (step[11]) begin
      mac_multiplier <= 8'(n8_value[12:8]);
      exact_divisor_low <= n8_value[7:0];
    end else if (step[12]) begin
      mac_multiplier <= exact_divisor_low;
    end else if (step[13]) begin
      mac_multiplier <= m8_value[15:8];
    end else if (step[14]) begin
      mac_multiplier <= m8_value[7:0];
    end else if (step[15]) begin
      mac_multiplier <= root_rdata[7:0];
    end else if (step[16] || step[17] || step[18]) begin
      mac_multiplier <= root_word[7:0];
    end
  end

  // multiply-accumulate, products in steps 12 to 19 and sums a step later: the level-2 exact index
  // in steps 13, 14; in 15, 16 the level-2 bounded index plus T1; in 17 to 20 the root product on
  // top, its low bytes resolved in 18 to 20. The oct indices enter as multiplicands, taken as their
  // lanes write them and shifted up a byte for the high divisor byte. The unit's controls are
  // registered a step ahead.
  logic [24:0] mac_multiplicand;
  logic [48:0] mac_load_sum;
  logic [48:0] mac_load_carry;
  logic [24:0] mac_resolved;
  logic        mac_multiply;
  logic        mac_accumulate;
  logic        mac_load;
  logic        mac_exact_load;
  logic        mac_shift;
  logic        mac_addend;

  always_ff @(posedge core_clk) begin
    if (step[11]) begin
      mac_multiplicand <= 25'(oct_next[0]) << 8;
    end else if (step[13]) begin
      mac_multiplicand <= 25'(oct_next[2]) << 8;
    end else if (step[12] || step[14]) begin
      mac_multiplicand <= mac_multiplicand >> 8;
    end else if (step[15]) begin
      mac_multiplicand <= mac_resolved;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mac_multiply <= 1'b0;
      mac_accumulate <= 1'b0;
      mac_load <= 1'b0;
      mac_exact_load <= 1'b0;
      mac_shift <= 1'b0;
      mac_addend <= 1'b0;
    end else begin
      mac_multiply <= |step[18:11];
      mac_accumulate <= |step[19:12];
      mac_load <= step[12] || step[14];
      mac_exact_load <= step[12];
      mac_shift <= step[17] || step[18] || step[19];
      mac_addend <= step[15];
    end
  end

  assign mac_load_sum = mac_exact_load ? 49'(level2_cumulative) : 49'(root_word);
  assign mac_load_carry = mac_exact_load ? 49'(oct_index[1]) : 49'(bounded_oct_index);

  dematcher_mac u_mac (
    .core_clk    (core_clk),
    .multiply    (mac_multiply),
    .accumulate  (mac_accumulate),
    .load        (mac_load),
    .shift       (mac_shift),
    .load_sum    (mac_load_sum),
    .load_carry  (mac_load_carry),
    .multiplicand(mac_multiplicand),
    .multiplier  (mac_multiplier),
    .addend      (mac_addend ? level2_cumulative : '0),
    .resolved    (mac_resolved)
  );

  // signs and flags to the output
  logic [31:0] held_signs;
  logic        held_wait;
  logic [31:0] out_signs;
  logic [47:0] out_index;
  logic        out_wait;
  logic        out_error;
  logic        index_error;

  always_ff @(posedge core_clk) begin
    if (step[9]) begin
      held_signs <= signs;
      held_wait <= arrival_wait;
      held_bound <= oct_bound;
      block_error <= energy_error;
    end
  end

  assign index_error = out_error || mac_resolved[24];

  always_ff @(posedge core_clk) begin
    if (step[18]) begin
      out_index[7:0] <= mac_resolved[7:0];
    end
    if (step[19]) begin
      out_index[15:8] <= mac_resolved[7:0];
      out_signs <= held_signs;
      out_wait <= held_wait;
      out_error <= block_error;
    end
    if (step[20]) begin
      out_index[23:16] <= mac_resolved[7:0];
    end
    if (step[21]) begin
      out_error <= index_error;
      if (index_error) begin
        out_index <= '0;
        out_signs <= '0;
      end else begin
        out_index[47:24] <= mac_resolved[23:0];
      end
    end
  end

  // busy: a block is in the schedule or at the output in the next cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_out_valid <= 1'b0;
      rx_out_error <= 1'b0;
      busy <= 1'b0;
    end else begin
      rx_out_valid <= (step[21] && out_wait) || (step[22] && !out_wait);
      rx_out_error <= (step[21] && out_wait && index_error) || (step[22] && !out_wait && out_error);
      busy <= rx_in_valid || (|step[LAST_STEP-1:0]) || (step[LAST_STEP] && !out_wait);
    end
  end

  assign rx_out_block = {out_signs, out_index};

endmodule
