// Level-3 split of a TX block: four nodes of eight levels (three exact, the last one bounded),
// one every two cycles. A node's cumulative counts T(x) come from seven products
// N_4(y) * N_4(E - y) (or M_4(B - y)) a pass, terms 0 to 6 in the first pass and 7 to 12 in the
// second, and each pass runs through operand, factor, product and two residual stages. Since every
// term is non-negative, T never falls, and the model's binary search over T lands on the number
// of probes 1 to 15 with T(x) at most the index, which is what the passes count. A three-stage
// pipelined divider then splits the residual by the second quarter's count.
module shaping_level3 (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            start,
  input  logic [12:0]     exact_quotient,
  input  logic [12:0]     exact_remainder,
  input  logic [8:0]      exact_tag,
  input  logic [12:0]     bounded_quotient,
  input  logic [15:0]     bounded_remainder,
  input  logic [9:0]      bounded_tag,
  input  logic [13*6-1:0] n4,
  input  logic [13*9-1:0] m4,
  output logic            node_valid,
  output logic            node_bounded,
  output logic [4:0]      node_energy,
  output logic [8:0]      node_index
);

  // pass sequence: node = pass[2:1], half = pass[0]
  logic       active;
  logic [2:0] pass;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      pass <= '0;
    end else if (start) begin
      active <= 1'b1;
      pass <= '0;
    end else if (active) begin
      active <= pass != 3'd7;
      pass <= pass + 3'd1;
    end
  end

  // second-quarter count X(a) of an exact (N_4) or bounded (M_4) node
  function automatic logic [8:0] quarter_count(
    input logic [13*6-1:0]   exact_table,
    input logic [13*9-1:0]   bounded_table,
    input logic              bounded,
    input logic signed [6:0] argument
  );
    logic [8:0] value;
    value = '0;
    for (int k = 0; k < 13; k++) begin
      if (argument == 7'(k)) begin
        value = bounded ? bounded_table[9*k +: 9] : {3'd0, exact_table[6*k +: 6]};
      end
    end
    if (bounded && argument > 7'sd12) begin
      value = bounded_table[9*12 +: 9];
    end
    return value;
  endfunction

  // stage 1: node operands, and the window position E - 7h + 7 of the pass's second factors
  logic [4:0]  source_energy;
  logic [15:0] source_index;

  always_comb begin
    case (pass[2:1])
      2'd0: begin
        source_energy = {1'b0, exact_tag[8:5]};
        source_index = {3'd0, exact_quotient};
      end
      2'd1: begin
        source_energy = exact_tag[4:0];
        source_index = {3'd0, exact_remainder};
      end
      2'd2: begin
        source_energy = bounded_tag[9:5];
        source_index = {3'd0, bounded_quotient};
      end
      default: begin
        source_energy = bounded_tag[4:0];
        source_index = bounded_remainder;
      end
    endcase
  end

  logic        operand_valid;
  logic        operand_half;
  logic [4:0]  operand_shift;
  logic [4:0]  operand_energy;
  logic [15:0] operand_index;
  logic        operand_bounded;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= active;
    end
  end

  always_ff @(posedge core_clk) begin
    if (active) begin
      operand_half <= pass[0];
      operand_bounded <= pass[2:1] == 2'd3;
      operand_shift <= pass[0] ? source_energy : source_energy + 5'd7;
      operand_energy <= source_energy;
      operand_index <= source_index;
    end
  end

  // stage 2: the pass's factors. Entry q of the extended table is X(q - 13), so the
  // factors X(E - 7h - m) are entries E - 7h + 13 - m, a window at the registered position.
  logic [36*9-1:0] extended;
  logic [36*9-1:0] window;
  logic [5:0]      first_factor [7];
  logic            factors_valid;
  logic            factors_half;
  logic [8:0]      factors [7];
  logic [15:0]     factors_index;
  logic [4:0]      factors_energy;
  logic            factors_bounded;
  logic [5:0]      first_factors [7];

  always_comb begin
    for (int q = 0; q < 36; q++) begin
      extended[9*q +: 9] = quarter_count(n4, m4, operand_bounded, 7'(q - 13));
    end
  end

  assign window = extended >> (9 * operand_shift);

  always_comb begin
    for (int m = 0; m < 7; m++) begin
      if (!operand_half) begin
        first_factor[m] = n4[6*m +: 6];
      end else if (m < 6) begin
        first_factor[m] = n4[6*(m+7) +: 6];
      end else begin
        first_factor[m] = '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      factors_valid <= 1'b0;
    end else begin
      factors_valid <= operand_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (operand_valid) begin
      factors_half <= operand_half;
      factors_index <= operand_index;
      factors_energy <= operand_energy;
      factors_bounded <= operand_bounded;
      for (int m = 0; m < 7; m++) begin
        factors[m] <= window[9*(6-m) +: 9];
        first_factors[m] <= first_factor[m];
      end
    end
  end

  // stage 3: products N_4(7h + m) * X(E - 7h - m)
  logic        products_valid;
  logic        products_half;
  logic [14:0] products [7];
  logic [15:0] products_index;
  logic [4:0]  products_energy;
  logic        products_bounded;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      products_valid <= 1'b0;
    end else begin
      products_valid <= factors_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (factors_valid) begin
      products_half <= factors_half;
      products_index <= factors_index;
      products_energy <= factors_energy;
      products_bounded <= factors_bounded;
      for (int m = 0; m < 7; m++) begin
        products[m] <= {9'd0, first_factors[m]} * {6'd0, factors[m]};
      end
    end
  end

  // stage 4: prefix sums of products 0 to 3 and, on their own, of products 4 to 6, so that no
  // carry runs through all seven
  logic        partial_valid;
  logic        partial_half;
  logic [16:0] partial_front [4];
  logic [16:0] partial_back [3];
  logic [4:0]  partial_energy;
  logic        partial_bounded;
  logic [16:0] pair_first;
  logic [16:0] pair_second;
  logic [16:0] pair_third;

  // sums of adjacent products, so that the longest prefix is two adders deep
  assign pair_first = {2'd0, products[0]} + {2'd0, products[1]};
  assign pair_second = {2'd0, products[2]} + {2'd0, products[3]};
  assign pair_third = {2'd0, products[4]} + {2'd0, products[5]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= products_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (products_valid) begin
      partial_half <= products_half;
      partial_energy <= products_energy;
      partial_bounded <= products_bounded;
      partial_front[0] <= {2'd0, products[0]};
      partial_front[1] <= pair_first;
      partial_front[2] <= pair_first + {2'd0, products[2]};
      partial_front[3] <= pair_first + pair_second;
      partial_back[0] <= {2'd0, products[4]};
      partial_back[1] <= pair_third;
      partial_back[2] <= pair_third + {2'd0, products[6]};
    end
  end

  // stage 5: the residuals index - T(7h + m + 1), the first pass from the index and the second
  // from the first pass's last residual, the probes passed and the residual at the last one. The
  // start register takes the index as the first pass enters stage 4, and the first pass's last
  // residual as it leaves stage 5, just in time for the second pass.
  logic [16:0] start_residual;
  logic [16:0] residual [7];
  logic [6:0]  passing;
  logic [2:0]  count;
  logic [16:0] reached;
  logic [2:0]  first_count;
  logic [14:0] first_reached;

  always_ff @(posedge core_clk) begin
    if (partial_valid && !partial_half) begin
      start_residual <= residual[6];
    end else if (products_valid && !products_half) begin
      start_residual <= {1'b0, products_index};
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      residual[m] = start_residual - partial_front[m];
    end
    for (int m = 0; m < 3; m++) begin
      residual[m+4] = start_residual - partial_front[3] - partial_back[m];
    end
    for (int m = 0; m < 7; m++) begin
      passing[m] = !residual[m][16];
    end
  end

  // The residuals only fall, so the passed probes are a run of ones from probe 1 and their count
  // and last residual come from the edge of that run.
  always_comb begin
    count[2] = passing[3];
    count[1] = (passing[1] & !passing[3]) | passing[5];
    count[0] = (passing[0] & !passing[1]) | (passing[2] & !passing[3]) | (passing[4] & !passing[5]) | passing[6];
    reached = passing[0] ? 17'd0 : start_residual;
    for (int m = 0; m < 6; m++) begin
      if (passing[m] && !passing[m+1]) begin
        reached = reached | residual[m];
      end
    end
    if (passing[6]) begin
      reached = reached | residual[6];
    end
  end

  always_ff @(posedge core_clk) begin
    if (partial_valid && !partial_half) begin
      first_count <= count;
      first_reached <= reached[14:0];
    end
  end

  // division stage 0: the split, the residual and the second quarter's count
  logic        divide_valid [4];
  logic [8:0]  divide_count [1:3];
  logic [8:0]  divide_partial [1:3];
  logic [5:0]  divide_shifter [1:3];
  logic [3:0]  divide_split [1:3];
  logic [4:0]  divide_energy [4];
  logic        divide_bounded [4];
  logic [2:0]  second_count;
  logic        second_last;
  logic [14:0] second_reached;
  logic [3:0]  node_split;
  logic [14:0] node_residual;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      divide_valid[0] <= 1'b0;
    end else begin
      divide_valid[0] <= partial_valid & partial_half;
    end
  end

  always_ff @(posedge core_clk) begin
    if (partial_valid && partial_half) begin
      second_count <= count;
      second_last <= passing[6];
      second_reached <= reached[14:0];
      divide_energy[0] <= partial_energy;
      divide_bounded[0] <= partial_bounded;
    end
  end

  assign node_split = first_count == 3'd7 ? 4'd7 + {1'b0, second_count} + {3'd0, second_last} : {1'b0, first_count};
  assign node_residual = first_count == 3'd7 ? second_reached : first_reached;

  always_ff @(posedge core_clk) begin
    if (divide_valid[0]) begin
      divide_count[1] <= quarter_count(n4, m4, divide_bounded[0],
                                       $signed({2'b00, divide_energy[0]}) - $signed({3'b000, node_split}));
      divide_partial[1] <= node_residual[14:6];
      divide_shifter[1] <= node_residual[5:0];
      divide_split[1] <= node_split;
      divide_energy[1] <= divide_energy[0] - {1'b0, node_split};
      divide_bounded[1] <= divide_bounded[0];
    end
  end

  // division stages 1 to 3, two quotient bits each
  logic       second_pending;
  logic       second_bounded;
  logic [4:0] second_energy;
  logic [8:0] second_index;

  for (genvar stage = 1; stage < 4; stage++) begin : g_divide
    logic [9:0] window_high;
    logic [9:0] window_low;
    logic [9:0] difference_high;
    logic [9:0] difference_low;
    logic [8:0] partial_mid;
    logic       fits_high;
    logic       fits_low;

    assign window_high = {divide_partial[stage], divide_shifter[stage][5]};
    assign fits_high = window_high >= {1'b0, divide_count[stage]};
    assign difference_high = window_high - {1'b0, divide_count[stage]};
    assign partial_mid = fits_high ? difference_high[8:0] : window_high[8:0];
    assign window_low = {partial_mid, divide_shifter[stage][4]};
    assign fits_low = window_low >= {1'b0, divide_count[stage]};
    assign difference_low = window_low - {1'b0, divide_count[stage]};

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        divide_valid[stage] <= 1'b0;
      end else begin
        divide_valid[stage] <= divide_valid[stage-1];
      end
    end

    if (stage < 3) begin : g_next
      always_ff @(posedge core_clk) begin
        if (divide_valid[stage]) begin
          divide_count[stage+1] <= divide_count[stage];
          divide_partial[stage+1] <= fits_low ? difference_low[8:0] : window_low[8:0];
          divide_shifter[stage+1] <= {divide_shifter[stage][3:0], fits_high, fits_low};
          divide_split[stage+1] <= divide_split[stage];
          divide_energy[stage+1] <= divide_energy[stage];
          divide_bounded[stage+1] <= divide_bounded[stage];
        end
      end
    end else begin : g_last
      always_ff @(posedge core_clk) begin
        if (divide_valid[stage]) begin
          node_bounded <= 1'b0;
          node_energy <= {1'b0, divide_split[stage]};
          node_index <= {3'd0, divide_shifter[stage][3:0], fits_high, fits_low};
          second_bounded <= divide_bounded[stage];
          second_energy <= divide_energy[stage];
          second_index <= fits_low ? difference_low[8:0] : window_low[8:0];
        end else if (second_pending) begin
          node_bounded <= second_bounded;
          node_energy <= second_energy;
          node_index <= second_index;
        end
      end
    end
  end

  // children out one a cycle, the first half's node first
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      node_valid <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      node_valid <= divide_valid[3] | second_pending;
      second_pending <= divide_valid[3];
    end
  end

endmodule
