// Multiply-accumulate for the level-2 and root indices, 25 x 8 bits a cycle in two stages. The
// first reduces the eight partial products of multiplicand and multiplier to two registered rows;
// the second adds them and an addend row to a carry-save running sum of 49 bits, which is loaded
// from two rows, kept, or shifted down a byte. Shifting drops the low byte after resolving its
// carry, so a product can be built least significant byte first; resolved holds the low 25 bits
// of the running sum.
module dematcher_mac (
  input  logic        core_clk,
  input  logic        multiply,
  input  logic        accumulate,
  input  logic        load,
  input  logic        shift,
  input  logic [48:0] load_sum,
  input  logic [48:0] load_carry,
  input  logic [24:0] multiplicand,
  input  logic [7:0]  multiplier,
  input  logic [30:0] addend,
  output logic [24:0] resolved
);

  localparam int WIDTH = 49;
  localparam int PRODUCT_WIDTH = 33;

  logic [PRODUCT_WIDTH-1:0] product_row [8];
  logic [PRODUCT_WIDTH-1:0] product_level_sum [6];
  logic [PRODUCT_WIDTH-1:0] product_level_carry [6];
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;
  logic [WIDTH-1:0]         running_sum;
  logic [WIDTH-1:0]         running_carry;
  logic [WIDTH-1:0]         row [5];
  logic [WIDTH-1:0]         level_sum [3];
  logic [WIDTH-1:0]         level_carry [3];
  logic                     low_carry;

  // partial products, eight rows to two
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_product
    assign product_row[bit_index] = multiplier[bit_index] ? (PRODUCT_WIDTH'(multiplicand) << bit_index) : '0;
  end

  dematcher_carry_save #(.WIDTH(PRODUCT_WIDTH)) u_add0 (
    .first   (product_row[0]),
    .second  (product_row[1]),
    .third   (product_row[2]),
    .carry_in(1'b0),
    .sum     (product_level_sum[0]),
    .carry   (product_level_carry[0])
  );

  dematcher_carry_save #(.WIDTH(PRODUCT_WIDTH)) u_add1 (
    .first   (product_row[3]),
    .second  (product_row[4]),
    .third   (product_row[5]),
    .carry_in(1'b0),
    .sum     (product_level_sum[1]),
    .carry   (product_level_carry[1])
  );

  dematcher_carry_save #(.WIDTH(PRODUCT_WIDTH)) u_add2 (
    .first   (product_row[6]),
    .second  (product_row[7]),
    .third   (product_level_sum[0]),
    .carry_in(1'b0),
    .sum     (product_level_sum[2]),
    .carry   (product_level_carry[2])
  );

  dematcher_carry_save #(.WIDTH(PRODUCT_WIDTH)) u_add3 (
    .first   (product_level_carry[0]),
    .second  (product_level_sum[1]),
    .third   (product_level_carry[1]),
    .carry_in(1'b0),
    .sum     (product_level_sum[3]),
    .carry   (product_level_carry[3])
  );

  dematcher_carry_save #(.WIDTH(PRODUCT_WIDTH)) u_add4 (
    .first   (product_level_sum[2]),
    .second  (product_level_carry[2]),
    .third   (product_level_sum[3]),
    .carry_in(1'b0),
    .sum     (product_level_sum[4]),
    .carry   (product_level_carry[4])
  );

  dematcher_carry_save #(.WIDTH(PRODUCT_WIDTH)) u_add5 (
    .first   (product_level_sum[4]),
    .second  (product_level_carry[4]),
    .third   (product_level_carry[3]),
    .carry_in(1'b0),
    .sum     (product_level_sum[5]),
    .carry   (product_level_carry[5])
  );

  always_ff @(posedge core_clk) begin
    if (multiply) begin
      product_sum <= product_level_sum[5];
      product_carry <= product_level_carry[5];
    end
  end

  // running sum rows; the carry out of a dropped byte enters at bit 0
  always_comb begin
    row[0] = running_sum;
    row[1] = running_carry;
    if (load) begin
      row[0] = load_sum;
      row[1] = load_carry;
    end else if (shift) begin
      row[0] = running_sum >> 8;
      row[1] = running_carry >> 8;
    end
  end

  assign row[2] = WIDTH'(product_sum);
  assign row[3] = WIDTH'(product_carry);
  assign row[4] = WIDTH'(addend);

  assign resolved = running_sum[24:0] + running_carry[24:0];
  assign low_carry = resolved[8] ^ running_sum[8] ^ running_carry[8];

  // five rows to two
  dematcher_carry_save #(.WIDTH(WIDTH)) u_add6 (
    .first   (row[0]),
    .second  (row[1]),
    .third   (row[2]),
    .carry_in(shift && low_carry),
    .sum     (level_sum[0]),
    .carry   (level_carry[0])
  );

  dematcher_carry_save #(.WIDTH(WIDTH)) u_add7 (
    .first   (row[3]),
    .second  (row[4]),
    .third   (level_sum[0]),
    .carry_in(1'b0),
    .sum     (level_sum[1]),
    .carry   (level_carry[1])
  );

  dematcher_carry_save #(.WIDTH(WIDTH)) u_add8 (
    .first   (level_carry[0]),
    .second  (level_sum[1]),
    .third   (level_carry[1]),
    .carry_in(1'b0),
    .sum     (level_sum[2]),
    .carry   (level_carry[2])
  );

  always_ff @(posedge core_clk) begin
    if (accumulate) begin
      running_sum <= level_sum[2];
      running_carry <= level_carry[2];
    end
  end

endmodule
