// Level 4's product 0 stays below 64 under the specification's tables
module level4_probe (
  input logic           core_clk,
  input logic           core_rst_n,
  input logic [7*3-1:0] n2,
  input logic [7*5-1:0] m2,
  input logic           products_valid,
  input logic [7:0]     first_product
);

  `include "spec_tables.svh"

  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (n2 == SPEC_N2);
    assume (m2 == SPEC_M2);
    if (!started) begin
      assume (!core_rst_n);
    end
    if (started && products_valid) begin
      assert (!first_product[6]);
    end
  end

endmodule

bind shaping_level4 level4_probe u_probe (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .n2            (n2),
  .m2            (m2),
  .products_valid(products_valid),
  .first_product (products[0])
);
