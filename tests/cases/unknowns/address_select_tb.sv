`timescale 1ns/1ps
// Runs the RTL and gate forms of the root search's address select side by side from unknown
// flops. Both candidates are 1, as between blocks, so the RTL's address is known while the word
// register has never been written, and the gates' is not. It passes when exactly that is seen.
module address_select_tb;

  logic rtl_address;
  logic gate_address;
  int faults = 0;

  // word load and matcher cycle
  logic clk = 1'b0;
  logic load = 1'b0;
  logic data = 1'b0;
  logic even = 1'b0;

  // both candidates at 1, as between blocks
  address_select u_rtl (.clk, .load, .data, .even, .candidate_passed(1'b1), .candidate_failed(1'b1),
    .other(1'b0), .address(rtl_address));

  address_select_gates u_gates (.clk, .load, .data, .even, .candidate_passed(1'b1), .candidate_failed(1'b1),
    .other(1'b0), .address(gate_address));

  always #0.5 clk = !clk;

  task automatic observe(input string step, input logic rtl, input logic gates);
    $display("%s: even %b, RTL address %b, gate address %b", step, even, rtl_address, gate_address);
    if (rtl_address !== rtl || gate_address !== gates) begin
      $error("%s: expected RTL %b and gates %b", step, rtl, gates);
      faults++;
    end
  endtask

  initial begin
    // word never written: the select is unknown in both forms
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge clk);
      even = !even;
      #0.1;
      if (even) begin
        observe("word unknown, equal candidates", 1'b1, 1'bx);
      end else begin
        observe("word unknown, odd cycle", 1'b0, 1'b0);
      end
    end

    // one write of the word makes both known
    @(negedge clk);
    load = 1'b1;
    data = 1'b1;
    @(negedge clk);
    load = 1'b0;
    even = 1'b1;
    #0.1;
    observe("word written", 1'b1, 1'b1);

    if (faults == 0) begin
      $display("UNKNOWN SELECT SHOWN: the gates lose an address that the RTL keeps");
    end
    $finish;
  end

endmodule
