// Index of an exact quad (four levels) in a three-stage pipeline, one quad a cycle. The first stage
// registers the levels; the second the pair energies, the pair indices and the quad energy E as a
// one-hot code; the third forms T(x) + i1 * N_2(y) as seven weighted terms N_2(E - u), summed in
// pairs, so that index is the sum of four registered partial sums.
module dematcher_quad (
  input  logic           core_clk,
  input  logic           load,
  input  logic           decode,
  input  logic           weigh,
  input  logic [7:0]     levels,
  input  logic [7*3-1:0] n2,
  output logic [5:0]     index
);

  logic [7:0] held_levels;
  logic [1:0] level [4];
  logic [2:0] pair_first;
  logic [2:0] pair_second;
  logic [2:0] first_energy;
  logic [3:0] energy_in;
  logic [12:0] energy_code;
  logic [1:0] first_index;
  logic [1:0] second_index;
  logic [4:0] term [7];
  logic [5:0] partial [4];

  always_ff @(posedge core_clk) begin
    if (load) begin
      held_levels <= levels;
    end
  end

  for (genvar position = 0; position < 4; position++) begin : g_level
    assign level[position] = held_levels[2*position +: 2];
  end

  // pair energies and exact pair indices
  assign pair_first = 3'(level[0]) + 3'(level[1]);
  assign pair_second = 3'(level[2]) + 3'(level[3]);
  assign energy_in = 4'(pair_first) + 4'(pair_second);

  always_ff @(posedge core_clk) begin
    if (decode) begin
      first_energy <= pair_first;
      energy_code <= 13'(1) << energy_in;
      first_index <= (pair_first <= 3'd3) ? level[0] : 2'd3 - level[1];
      second_index <= (pair_second <= 3'd3) ? level[2] : 2'd3 - level[3];
    end
  end

  // weighted terms: N_2(u) below x, i1 at x
  for (genvar u = 0; u < 7; u++) begin : g_term
    logic [2:0] weight;
    logic [2:0] factor;

    assign weight = (3'(u) < first_energy) ? n2[3*u +: 3] : (3'(u) == first_energy) ? {1'b0, first_index} : 3'd0;

    always_comb begin
      factor = '0;
      for (int position = 0; position < 7; position++) begin
        if (energy_code[position + u]) begin
          factor = factor | n2[3*position +: 3];
        end
      end
    end

    assign term[u] = 5'(weight * factor);
  end

  always_ff @(posedge core_clk) begin
    if (weigh) begin
      partial[0] <= 6'(term[0]) + 6'(term[1]);
      partial[1] <= 6'(term[2]) + 6'(term[3]);
      partial[2] <= 6'(term[4]) + 6'(term[5]);
      partial[3] <= 6'(term[6]) + 6'(second_index);
    end
  end

  assign index = partial[0] + partial[1] + partial[2] + partial[3];

endmodule
