// A few iterative dividers taking loads in turn, for divisions that last longer than the slot.
// The outputs follow the unit that is in its last step, and then stay on it until the next unit
// finishes, so a result is readable from the cycle after `last` until the next `last`.
module shaping_divider_pool #(
  parameter int UNITS = 3,
  parameter int DIVISOR_WIDTH = 31,
  parameter int QUOTIENT_WIDTH = 25,
  parameter int TAG_WIDTH = 4
) (
  input  logic                                    core_clk,
  input  logic                                    core_rst_n,
  input  logic                                    load,
  input  logic [DIVISOR_WIDTH+QUOTIENT_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]                divisor,
  input  logic [TAG_WIDTH-1:0]                    tag_in,
  output logic                                    last,
  output logic [QUOTIENT_WIDTH-1:0]               quotient,
  output logic [DIVISOR_WIDTH-1:0]                remainder,
  output logic [TAG_WIDTH-1:0]                    tag
);

  logic [UNITS-1:0]          next_unit;
  logic [UNITS-1:0]          finished_unit;
  logic [UNITS-1:0]          unit_last;
  logic [UNITS-1:0]          selected;
  logic [QUOTIENT_WIDTH-1:0] unit_quotient [UNITS];
  logic [DIVISOR_WIDTH-1:0]  unit_remainder [UNITS];
  logic [TAG_WIDTH-1:0]      unit_tag [UNITS];

  // round-robin load pointer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_unit <= UNITS'(1);
    end else if (load) begin
      next_unit <= {next_unit[UNITS-2:0], next_unit[UNITS-1]};
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    shaping_divider #(
      .DIVISOR_WIDTH (DIVISOR_WIDTH),
      .QUOTIENT_WIDTH(QUOTIENT_WIDTH),
      .TAG_WIDTH     (TAG_WIDTH)
    ) u_divider (
      .core_clk  (core_clk),
      .core_rst_n(core_rst_n),
      .load      (load & next_unit[unit]),
      .dividend  (dividend),
      .divisor   (divisor),
      .tag_in    (tag_in),
      .last      (unit_last[unit]),
      .quotient  (unit_quotient[unit]),
      .remainder (unit_remainder[unit]),
      .tag       (unit_tag[unit])
    );
  end

  // result select
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      finished_unit <= UNITS'(1);
    end else if (last) begin
      finished_unit <= unit_last;
    end
  end

  assign last = |unit_last;
  assign selected = last ? unit_last : finished_unit;

  always_comb begin
    quotient = '0;
    remainder = '0;
    tag = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (selected[unit]) begin
        quotient = quotient | unit_quotient[unit];
        remainder = remainder | unit_remainder[unit];
        tag = tag | unit_tag[unit];
      end
    end
  end

endmodule
