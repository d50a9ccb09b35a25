// Index of one oct (eight levels in halves of four) as T(x) + i1 * c + i2. T(x) is summed one term
// N_4(y) * F(E - y) a cycle, forward over y = 0..x-1 when x <= 6, or backward over y = 12..x as the
// node's total less those terms; either way at most six terms, each fetched, multiplied and added in
// successive cycles. A backward sum also takes minus the total and is negated in the turn, which
// adds i1 * F(E - x) and i2; next_index is the sum being written.
module dematcher_lane #(
  parameter int WIDTH = 13,
  parameter int COUNT_WIDTH = 6,
  parameter int SECOND_WIDTH = 6,
  parameter bit BOUNDED = 1'b0
) (
  input  logic                      core_clk,
  input  logic                      start,
  input  logic                      fetch_term,
  input  logic                      fetch_turn,
  input  logic                      multiply,
  input  logic                      first_sum,
  input  logic                      sum_term,
  input  logic                      total_sum,
  input  logic                      turn_sum,
  input  logic [4:0]                energy,
  input  logic [3:0]                first_energy,
  input  logic [5:0]                head_count,
  input  logic [5:0]                tail_count,
  input  logic [5:0]                first_index,
  input  logic [SECOND_WIDTH-1:0]   second_index,
  input  logic [WIDTH-1:0]          total,
  input  logic [13*COUNT_WIDTH-1:0] counts,
  output logic [WIDTH-1:0]          index,
  output logic [WIDTH-1:0]          next_index
);

  logic                   backward;
  logic                   backward_now;
  logic [2:0]             remaining;
  logic [2:0]             remaining_now;
  logic [5:0]             distance;
  logic [5:0]             distance_now;
  logic                   term_active;
  logic [COUNT_WIDTH-1:0] factor_now;
  logic [COUNT_WIDTH-1:0] factor;
  logic [5:0]             multiplier;
  logic [WIDTH-1:0]       product;
  logic [WIDTH-1:0]       running;
  logic [WIDTH-1:0]       base;
  logic [WIDTH-1:0]       extra;
  logic                   carry_in;

  // direction, term count and distance E - y, from the parameters in the first cycle
  always_comb begin
    backward_now = backward;
    remaining_now = remaining;
    distance_now = distance;
    if (start) begin
      backward_now = first_energy >= 4'd7;
      remaining_now = backward_now ? 3'(4'd13 - first_energy) : 3'(first_energy);
      distance_now = backward_now ? 6'(energy) - 6'd12 : 6'(energy);
    end
  end

  assign term_active = fetch_term && (remaining_now != 3'd0);

  always_ff @(posedge core_clk) begin
    if (fetch_term) begin
      backward <= backward_now;
      remaining <= remaining_now - 3'(term_active);
      if (backward_now) begin
        distance <= distance_now + 6'(remaining_now > 3'd1);
      end else begin
        distance <= distance_now - 6'(term_active);
      end
    end
  end

  // fetch
  dematcher_table_read #(
    .ENTRIES(13),
    .WIDTH(COUNT_WIDTH),
    .POSITION_BITS(6)
  ) u_factor (
    .entries (counts),
    .position(distance_now),
    .saturate(BOUNDED),
    .value   (factor_now)
  );

  always_ff @(posedge core_clk) begin
    if (fetch_term || fetch_turn) begin
      factor <= factor_now;
      multiplier <= '0;
      if (fetch_turn) begin
        multiplier <= first_index;
      end else if (term_active) begin
        multiplier <= backward_now ? tail_count : head_count;
      end
    end
  end

  // multiply
  always_ff @(posedge core_clk) begin
    if (multiply) begin
      product <= WIDTH'(multiplier * factor);
    end
  end

  // add
  always_comb begin
    base = running;
    extra = '0;
    carry_in = 1'b0;
    if (first_sum) begin
      base = '0;
    end else if (turn_sum && backward) begin
      base = ~running;
      carry_in = 1'b1;
    end
    if (total_sum && backward) begin
      extra = ~total;
      carry_in = 1'b1;
    end else if (turn_sum) begin
      extra = WIDTH'(second_index);
    end
  end

  assign next_index = base + product + extra + WIDTH'(carry_in);

  always_ff @(posedge core_clk) begin
    if (sum_term || turn_sum) begin
      running <= next_index;
    end
  end

  assign index = running;

endmodule
