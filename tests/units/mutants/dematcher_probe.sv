// The last oct's bound against a copy loaded in every cycle, once a block is past step 2
module dematcher_probe (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic [22:0] step,
  input logic [4:0]  oct_bound_in,
  input logic [4:0]  oct_bound
);

  logic       started = 1'b0;
  logic [4:0] free_bound;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    free_bound <= oct_bound_in;
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
    if (started && step[22:3] != '0) begin
      assert (oct_bound == free_bound);
    end
  end

endmodule

bind shaping_dematcher dematcher_probe u_probe (
  .core_clk    (core_clk),
  .core_rst_n  (core_rst_n),
  .step        (step),
  .oct_bound_in(oct_bound_in),
  .oct_bound   (oct_bound)
);
