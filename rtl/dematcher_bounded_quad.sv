// Index of the bounded quad (levels 28 to 31), one term a cycle. A capture cycle takes the pair
// energy x, the exact pair index i1, the bounded pair index i2 (from the fixed M_1) and the bound
// B; seven cycles u = 0..6 then add N_2(u) * M_2(B - u) below x and i1 * M_2(B - x) at x.
module dematcher_bounded_quad (
  input  logic           core_clk,
  input  logic           capture,
  input  logic [6:0]     term_step,
  input  logic [7:0]     levels,
  input  logic [4:0]     bound,
  input  logic [7*3-1:0] n2,
  input  logic [7*5-1:0] m2,
  output logic [7:0]     index
);

  logic [1:0] level [4];
  logic [2:0] pair_first;
  logic [4:0] pair_bound;
  logic [3:0] pair_index;
  logic [3:0] countdown;
  logic [5:0] distance;
  logic [1:0] first_index;
  logic [3:0] second_index;
  logic [2:0] pair_count;
  logic [2:0] weight;
  logic [4:0] factor;
  logic       first_term;

  for (genvar position = 0; position < 4; position++) begin : g_level
    assign level[position] = levels[2*position +: 2];
  end

  // bounded pair index from the fixed M_1(b) = min(b, 3) + 1
  assign pair_first = 3'(level[0]) + 3'(level[1]);
  assign pair_bound = bound - 5'(pair_first);

  always_comb begin
    pair_index = 4'(level[3]);
    for (int below = 0; below < 3; below++) begin
      if (2'(below) < level[2]) begin
        pair_index = pair_index + ((pair_bound >= 5'(below + 3)) ? 4'd4 : 4'(pair_bound - 5'(below) + 5'd1));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      countdown <= 4'(pair_first);
      distance <= 6'(bound);
      first_index <= (pair_first <= 3'd3) ? level[0] : 2'd3 - level[1];
      second_index <= pair_index;
    end else if (|term_step) begin
      countdown <= countdown - 4'd1;
      distance <= distance - 6'd1;
    end
  end

  // one term a cycle
  always_comb begin
    pair_count = '0;
    for (int u = 0; u < 7; u++) begin
      if (term_step[u]) begin
        pair_count = pair_count | n2[3*u +: 3];
      end
    end
  end

  assign weight = countdown[3] ? 3'd0 : (countdown == 4'd0) ? {1'b0, first_index} : pair_count;
  assign first_term = term_step[0];

  dematcher_table_read #(
    .ENTRIES(7),
    .WIDTH(5),
    .POSITION_BITS(6)
  ) u_factor (
    .entries (m2),
    .position(distance),
    .saturate(1'b1),
    .value   (factor)
  );

  always_ff @(posedge core_clk) begin
    if (|term_step) begin
      index <= (first_term ? 8'(second_index) : index) + 8'(weight * factor);
    end
  end

endmodule
