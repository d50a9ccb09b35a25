// The same select in the kit's cells, as synthesis maps the root search's address bits in the
// partition: the word register behind a clock gate and without reset, and the two candidates
// selected by an AND and a NOR of the compare result, merged in an AO221.
module address_select_gates (clk, load, data, even, candidate_passed, candidate_failed, other, address);
  input clk;
  input load;
  input data;
  input even;
  input candidate_passed;
  input candidate_failed;
  input other;
  output address;
  wire gated_clk;
  wire word_n;
  wire passed;
  wire odd;
  wire select_passed;
  wire select_failed;
  wire zero;

  TIELOx1_ASAP7_75t_R u_tie (.L(zero));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(load), .SE(zero), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R \word$_DFFE_PP_ (.CLK(gated_clk), .D(data), .SE(zero), .SI(zero), .QN(word_n));
  INVx1_ASAP7_75t_R u_passed (.A(word_n), .Y(passed));
  INVx1_ASAP7_75t_R u_odd (.A(even), .Y(odd));
  AND2x2_ASAP7_75t_R u_select_passed (.A(even), .B(passed), .Y(select_passed));
  NOR2x1_ASAP7_75t_R u_select_failed (.A(passed), .B(odd), .Y(select_failed));
  AO221x1_ASAP7_75t_R u_address (.A1(candidate_passed), .A2(select_passed), .B1(candidate_failed), .B2(select_failed),
    .C(other), .Y(address));
endmodule
