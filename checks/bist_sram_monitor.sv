// Words of one SRAM macro that BIST wrote and read back as all zeros and as all ones
package bist_coverage;
  event report;
  int srams = 0;
  int incomplete = 0;
endpackage

module bist_sram_monitor #(
  parameter int WORDS = 256,
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic                    we_in,
  input logic [ADDRESS_BITS-1:0] addr_in,
  input logic [63:0]             wd_in,
  input logic [63:0]             rd_out
);

  // seen[word]: written 0, written 1, read 0, read 1
  logic [3:0] seen [WORDS];
  logic read_pending = 1'b0;
  logic [ADDRESS_BITS-1:0] read_address;

  initial begin
    for (int word = 0; word < WORDS; word++) seen[word] = 4'b0;
  end

  // Read data is registered, so a read's word is looked at on the macro's next clock edge, before
  // the macro updates it.
  always @(posedge clk) begin
    if (read_pending === 1'b1 && !$isunknown(read_address)) begin
      if (rd_out === 64'h0) seen[read_address][2] = 1'b1;
      if (rd_out === {64{1'b1}}) seen[read_address][3] = 1'b1;
    end
    read_pending = ce_in === 1'b1 && we_in === 1'b0;
    read_address = addr_in;
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      if (wd_in === 64'h0) seen[addr_in][0] = 1'b1;
      if (wd_in === {64{1'b1}}) seen[addr_in][1] = 1'b1;
    end
  end

  always @(bist_coverage::report) begin
    int complete;
    complete = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (seen[word] == 4'b1111) complete++;
    end
    bist_coverage::srams++;
    if (complete != WORDS) begin
      bist_coverage::incomplete++;
      $display("BIST FAIL %m: %0d of %0d words written and read back as zeros and as ones", complete, WORDS);
    end
  end

endmodule
