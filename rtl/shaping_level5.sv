// Level-5 split of one pair of levels, from the fixed single-level counts N_1 and M_1. The
// first level is the pair's split x. The second is E - x for an exact pair, and the residual
// index for a bounded one, which is always below M_1(B - x) for a legal index.
module shaping_level5 (
  input  logic       bounded,
  input  logic [4:0] energy,
  input  logic [4:0] index,
  output logic [1:0] first_level,
  output logic [1:0] second_level
);

  logic [2:0] term [3];
  logic [3:0] prefix [3];
  logic [1:0] split;
  logic [3:0] reached;
  logic [4:0] residual;
  logic [4:0] remaining;

  // terms N_1(y) * X_1(E - y) for y = 0 to 2
  always_comb begin
    for (int y = 0; y < 3; y++) begin
      remaining = energy - 5'(y);
      if (energy < 5'(y)) begin
        term[y] = '0;
      end else if (bounded) begin
        term[y] = remaining > 5'd3 ? 3'd4 : 3'(remaining) + 3'd1;
      end else begin
        term[y] = remaining > 5'd3 ? 3'd0 : 3'd1;
      end
    end
  end

  always_comb begin
    prefix[0] = {1'b0, term[0]};
    prefix[1] = prefix[0] + {1'b0, term[1]};
    prefix[2] = prefix[1] + {1'b0, term[2]};
    split = '0;
    reached = '0;
    for (int y = 0; y < 3; y++) begin
      if ({1'b0, prefix[y]} <= index) begin
        split = 2'(y + 1);
        reached = prefix[y];
      end
    end
  end

  assign residual = index - {1'b0, reached};
  assign first_level = split;
  assign second_level = bounded ? residual[1:0] : 2'(energy - {3'd0, split});

endmodule
