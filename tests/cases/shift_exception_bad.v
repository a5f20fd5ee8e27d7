// A chain link from a line-domain flop into a client-domain flop, which the
// scan shift domain check must reject
module shift_exception_bad (
  input  wire tclk,
  input  wire d,
  input  wire se,
  input  wire si,
  output wire q
);
  wire line_q;
  wire line_clk;
  wire client_clk;
  BUFx2_ASAP7_75t_R u_line_clock_ao (.A(tclk), .Y(line_clk));
  BUFx2_ASAP7_75t_R u_client_clock_ao (.A(tclk), .Y(client_clk));
  SDFHx1_ASAP7_75t_R u_line (.CLK(line_clk), .D(d), .SE(se), .SI(si), .QN(line_q));
  SDFHx1_ASAP7_75t_R u_client (.CLK(client_clk), .D(d), .SE(se), .SI(line_q), .QN(q));
endmodule
