// An eight-bit counter with an enable, the reference of the equivalence check's bad case.
module counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  output logic [7:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (enable) begin
      count <= count + 8'd1;
    end
  end

endmodule
