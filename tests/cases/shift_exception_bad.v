// A plain flop that feeds a chain's scan input, which the shift hold
// exception check must reject
module shift_exception_bad (
  input  wire clk,
  input  wire d,
  input  wire se,
  output wire q
);
  wire plain_q;
  DFFHQNx1_ASAP7_75t_R u_plain (.CLK(clk), .D(d), .QN(plain_q));
  SDFHx1_ASAP7_75t_R u_chain (.CLK(clk), .D(d), .SE(se), .SI(plain_q), .QN(q));
endmodule
