// Level 3's product 2 stays even under the specification's tables
module level3_probe (
  input logic            core_clk,
  input logic            core_rst_n,
  input logic [13*6-1:0] n4,
  input logic [13*9-1:0] m4,
  input logic            products_valid,
  input logic [14:0]     third_product
);

  `include "spec_tables.svh"

  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (n4 == SPEC_N4);
    assume (m4 == SPEC_M4);
    if (!started) begin
      assume (!core_rst_n);
    end
    if (started && products_valid) begin
      assert (!third_product[0]);
    end
  end

endmodule

bind shaping_level3 level3_probe u_probe (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .n4            (n4),
  .m4            (m4),
  .products_valid(products_valid),
  .third_product (products[2])
);
