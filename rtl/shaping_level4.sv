// Level-4 split of a TX block: eight nodes of four levels, one a cycle, as level 3 hands them
// over (first half, then second half of each). The seven products N_2(y) * N_2(E - y) (or
// M_2(B - y)) are summed and taken off the index in two stages, x is the number of probes 1 to 7
// whose prefix sum does not exceed the index, and the residual is divided by the second pair's
// count in two restoring steps.
module shaping_level4 (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           node_valid,
  input  logic           node_bounded,
  input  logic [4:0]     node_energy,
  input  logic [8:0]     node_index,
  input  logic [7*3-1:0] n2,
  input  logic [7*5-1:0] m2,
  output logic           pairs_valid,
  output logic [2:0]     pair_first_energy,
  output logic [1:0]     pair_first_index,
  output logic           pair_second_bounded,
  output logic [4:0]     pair_second_energy,
  output logic [4:0]     pair_second_index
);

  // second pair's count X(a) of an exact (N_2) or bounded (M_2) node
  function automatic logic [4:0] pair_count(
    input logic [7*3-1:0]    exact_table,
    input logic [7*5-1:0]    bounded_table,
    input logic              bounded,
    input logic signed [5:0] argument
  );
    logic [4:0] value;
    value = '0;
    for (int k = 0; k < 7; k++) begin
      if (argument == 6'(k)) begin
        value = bounded ? bounded_table[5*k +: 5] : {2'd0, exact_table[3*k +: 3]};
      end
    end
    if (bounded && argument > 6'sd6) begin
      value = bounded_table[5*6 +: 5];
    end
    return value;
  endfunction

  // products
  logic       products_valid;
  logic [7:0] products [7];
  logic [8:0] products_index;
  logic [4:0] products_energy;
  logic       products_bounded;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      products_valid <= 1'b0;
    end else begin
      products_valid <= node_valid;
    end
  end

  // Entry q of the extended table is X(q - 6), so the factors X(E - y) are entries E + 6 - y,
  // a window shifted by E.
  logic [29*5-1:0] extended;
  logic [29*5-1:0] window;

  always_comb begin
    for (int q = 0; q < 29; q++) begin
      extended[5*q +: 5] = pair_count(n2, m2, node_bounded, 6'(q - 6));
    end
  end

  assign window = extended >> (5 * node_energy);

  always_ff @(posedge core_clk) begin
    if (node_valid) begin
      products_index <= node_index;
      products_energy <= node_energy;
      products_bounded <= node_bounded;
      for (int y = 0; y < 7; y++) begin
        products[y] <= {5'd0, n2[3*y +: 3]} * {3'd0, window[5*(6-y) +: 5]};
      end
    end
  end

  // prefix sums of products 0 to 2 and, on their own, of products 3 to 6
  logic       partial_valid;
  logic [9:0] partial_front [3];
  logic [9:0] partial_back [4];
  logic [8:0] partial_index;
  logic [4:0] partial_energy;
  logic       partial_bounded;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= products_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (products_valid) begin
      partial_index <= products_index;
      partial_energy <= products_energy;
      partial_bounded <= products_bounded;
      partial_front[0] <= {2'd0, products[0]};
      partial_front[1] <= {2'd0, products[0]} + {2'd0, products[1]};
      partial_front[2] <= {2'd0, products[0]} + {2'd0, products[1]} + {2'd0, products[2]};
      partial_back[0] <= {2'd0, products[3]};
      partial_back[1] <= {2'd0, products[3]} + {2'd0, products[4]};
      partial_back[2] <= {2'd0, products[3]} + {2'd0, products[4]} + {2'd0, products[5]};
      partial_back[3] <= {2'd0, products[3]} + {2'd0, products[4]} + {2'd0, products[5]} + {2'd0, products[6]};
    end
  end

  // residuals index - T(y + 1), probes passed and the residual at the last one
  logic [9:0] residuals [7];
  logic [2:0] count;
  logic [9:0] reached;
  logic       split_valid;
  logic [2:0] split;
  logic [6:0] residual;
  logic [4:0] split_energy;
  logic       split_bounded;

  always_comb begin
    for (int y = 0; y < 3; y++) begin
      residuals[y] = {1'b0, partial_index} - partial_front[y];
    end
    for (int y = 0; y < 4; y++) begin
      residuals[y+3] = {1'b0, partial_index} - partial_front[2] - partial_back[y];
    end
  end

  // the passed probes are a run of ones from probe 1, as in level 3
  logic [6:0] passing;

  always_comb begin
    for (int y = 0; y < 7; y++) begin
      passing[y] = !residuals[y][9];
    end
    count[2] = passing[3];
    count[1] = (passing[1] & !passing[3]) | passing[5];
    count[0] = (passing[0] & !passing[1]) | (passing[2] & !passing[3]) | (passing[4] & !passing[5]) | passing[6];
    reached = passing[0] ? 10'd0 : {1'b0, partial_index};
    for (int y = 0; y < 6; y++) begin
      if (passing[y] && !passing[y+1]) begin
        reached = reached | residuals[y];
      end
    end
    if (passing[6]) begin
      reached = reached | residuals[6];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= partial_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (partial_valid) begin
      split <= count;
      residual <= reached[6:0];
      split_energy <= partial_energy;
      split_bounded <= partial_bounded;
    end
  end

  // division by the second pair's count, two quotient bits: the first step before the output
  // register, the second after it
  logic [4:0] divisor;
  logic [5:0] window_high;
  logic       fits_high;
  logic [4:0] pair_divisor;
  logic [4:0] pair_partial;
  logic       pair_low;
  logic [5:0] window_low;
  logic       fits_low;

  assign divisor = pair_count(n2, m2, split_bounded, $signed({1'b0, split_energy}) - $signed({3'b000, split}));
  assign window_high = {residual[6:2], residual[1]};
  assign fits_high = window_high >= {1'b0, divisor};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pairs_valid <= 1'b0;
    end else begin
      pairs_valid <= split_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (split_valid) begin
      pair_first_energy <= split;
      pair_first_index[1] <= fits_high;
      pair_divisor <= divisor;
      pair_partial <= fits_high ? 5'(window_high - {1'b0, divisor}) : window_high[4:0];
      pair_low <= residual[0];
      pair_second_bounded <= split_bounded;
      pair_second_energy <= split_energy - {2'd0, split};
    end
  end

  assign window_low = {pair_partial, pair_low};
  assign fits_low = window_low >= {1'b0, pair_divisor};
  assign pair_first_index[0] = fits_low;
  assign pair_second_index = fits_low ? 5'(window_low - {1'b0, pair_divisor}) : window_low[4:0];

endmodule
