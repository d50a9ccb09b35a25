// First candidate engine at or after the start engine, in round-robin order.
module engine_pick (
  input  logic [4:0] start,
  input  logic [4:0] candidates,
  output logic [4:0] pick
);

  logic       seen_start;
  logic       taken;
  logic [4:0] upper;
  logic [4:0] chosen;

  // candidates from the start up
  always_comb begin
    seen_start = 1'b0;
    for (int e = 0; e < 5; e++) begin
      seen_start = seen_start | start[e];
      upper[e] = candidates[e] & seen_start;
    end
  end

  // else wrap around to engine 0
  assign chosen = (|upper) ? upper : candidates;

  // lowest one
  always_comb begin
    taken = 1'b0;
    for (int e = 0; e < 5; e++) begin
      pick[e] = chosen[e] & !taken;
      taken = taken | chosen[e];
    end
  end

endmodule
