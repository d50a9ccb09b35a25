// The counter of counter.sv with one fault: it steps by three, so its netlist differs from that RTL.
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
      count <= count + 8'd3;
    end
  end

endmodule
