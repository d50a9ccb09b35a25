// RTL form of the root search's address select between blocks
module address_select (
  input  logic clk,
  input  logic load,
  input  logic data,
  input  logic even,
  input  logic candidate_passed,
  input  logic candidate_failed,
  input  logic other,
  output logic address
);

  logic word;

  always_ff @(posedge clk) begin
    if (load) begin
      word <= data;
    end
  end

  assign address = (even & (word ? candidate_passed : candidate_failed)) | other;

endmodule
