// Iterative restoring divider, one quotient bit a cycle. The dividend must be below
// divisor * 2^QUOTIENT_WIDTH, which the shaping tables guarantee for every legal index, so the
// partial remainder starts as the dividend's upper DIVISOR_WIDTH bits and never needs more. The
// tag rides along with the operands so that a pool of these units can return it with the result.
module shaping_divider #(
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

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [COUNT_WIDTH-1:0]    steps_left;
  logic [DIVISOR_WIDTH-1:0]  partial;
  logic [QUOTIENT_WIDTH-1:0] shifter;
  logic [DIVISOR_WIDTH-1:0]  divisor_held;
  logic [DIVISOR_WIDTH:0]    window;
  logic [DIVISOR_WIDTH+1:0]  difference;
  logic                      fits;
  logic                      running;

  assign running = steps_left != '0;
  assign last = steps_left == COUNT_WIDTH'(1);

  // one restoring step
  assign window = {partial, shifter[QUOTIENT_WIDTH-1]};
  assign difference = {1'b0, window} - {2'b0, divisor_held};
  assign fits = !difference[DIVISOR_WIDTH+1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      steps_left <= '0;
    end else if (load) begin
      steps_left <= COUNT_WIDTH'(QUOTIENT_WIDTH);
    end else if (running) begin
      steps_left <= steps_left - COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      partial <= dividend[DIVISOR_WIDTH+QUOTIENT_WIDTH-1:QUOTIENT_WIDTH];
      shifter <= dividend[QUOTIENT_WIDTH-1:0];
      divisor_held <= divisor;
      tag <= tag_in;
    end else if (running) begin
      partial <= fits ? difference[DIVISOR_WIDTH-1:0] : window[DIVISOR_WIDTH-1:0];
      shifter <= {shifter[QUOTIENT_WIDTH-2:0], fits};
    end
  end

  assign quotient = shifter;
  assign remainder = partial;

endmodule
