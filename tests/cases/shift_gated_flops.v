// Three scan chains, one a domain, with the middle flop of the line chain
// behind an ICGx1 clock gate. Instance names follow the block's clock cells,
// so the block's own constraints read on it.
module jabiru_gmp (
  input  wire       lclk_a,
  input  wire       lclk_b,
  input  wire       sclk,
  input  wire       hclk,
  input  wire       tclk,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       lrst_n,
  input  wire       srst_n,
  input  wire       hrst_n,
  input  wire [2:0] scan_in,
  output wire [2:0] scan_out
);
  wire test_mode_n;
  wire rate_b;
  wire sync_clk_a;
  wire sync_clk_b;
  wire \u_line_clock_mux.sync_stage_a[0] ;
  wire \u_line_clock_mux.sync_stage_a[1] ;
  wire \u_line_clock_mux.sync_stage_b[0] ;
  wire \u_line_clock_mux.sync_stage_b[1] ;
  wire enable_a;
  wire enable_b;
  wire line_clock;
  wire client_clock;
  wire ahb_clock;
  wire gated_clock;
  wire line_free_q;
  wire line_gated_q;
  wire line_last_q;

  // Test clock muxes
  INVx1_ASAP7_75t_R \u_test_mode_inv  (.A(test_mode), .Y(test_mode_n));
  AO22x2_ASAP7_75t_R \u_line_clock_mux.u_sync_clk_a.u_clock_ao  (.A1(lclk_a), .A2(test_mode_n), .B1(tclk), .B2(test_mode), .Y(sync_clk_a));
  AO22x2_ASAP7_75t_R \u_line_clock_mux.u_sync_clk_b.u_clock_ao  (.A1(lclk_b), .A2(test_mode_n), .B1(tclk), .B2(test_mode), .Y(sync_clk_b));
  AO22x2_ASAP7_75t_R \u_sclk_mux.u_clock_ao  (.A1(sclk), .A2(test_mode_n), .B1(tclk), .B2(test_mode), .Y(client_clock));
  AO22x2_ASAP7_75t_R \u_hclk_mux.u_clock_ao  (.A1(hclk), .A2(test_mode_n), .B1(tclk), .B2(test_mode), .Y(ahb_clock));

  // Line clock switch with its enable synchronisers
  TIELOx1_ASAP7_75t_R \u_rate_tie  (.L(rate_b));
  DFFLQNx1_ASAP7_75t_R \u_line_clock_mux.sync_stage_a[0]$_DFF_N_  (.CLK(sync_clk_a), .D(rate_b), .QN(\u_line_clock_mux.sync_stage_a[0] ));
  DFFLQNx1_ASAP7_75t_R \u_line_clock_mux.sync_stage_a[1]$_DFF_N_  (.CLK(sync_clk_a), .D(\u_line_clock_mux.sync_stage_a[0] ), .QN(\u_line_clock_mux.sync_stage_a[1] ));
  DFFLQNx1_ASAP7_75t_R \u_line_clock_mux.sync_stage_b[0]$_DFF_N_  (.CLK(sync_clk_b), .D(rate_b), .QN(\u_line_clock_mux.sync_stage_b[0] ));
  DFFLQNx1_ASAP7_75t_R \u_line_clock_mux.sync_stage_b[1]$_DFF_N_  (.CLK(sync_clk_b), .D(\u_line_clock_mux.sync_stage_b[0] ), .QN(\u_line_clock_mux.sync_stage_b[1] ));
  AND2x2_ASAP7_75t_R \u_line_clock_mux.u_enable_a  (.A(\u_line_clock_mux.sync_stage_a[1] ), .B(test_mode_n), .Y(enable_a));
  AND2x2_ASAP7_75t_R \u_line_clock_mux.u_enable_b  (.A(\u_line_clock_mux.sync_stage_b[1] ), .B(test_mode_n), .Y(enable_b));
  AO222x2_ASAP7_75t_SL \u_line_clock_mux.u_line_clock_ao  (.A1(lclk_a), .A2(enable_a), .B1(lclk_b), .B2(enable_b),
    .C1(tclk), .C2(test_mode), .Y(line_clock));

  // Line chain: free flop, gated flop, free flop
  ICGx1_ASAP7_75t_R \u_line_gate.u_icg  (.CLK(line_clock), .ENA(line_free_q), .SE(scan_en), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_R \u_line_free  (.CLK(line_clock), .D(line_last_q), .SE(scan_en), .SI(scan_in[0]), .QN(line_free_q));
  SDFHx1_ASAP7_75t_R \u_line_gated  (.CLK(gated_clock), .D(line_free_q), .SE(scan_en), .SI(line_free_q), .QN(line_gated_q));
  SDFHx1_ASAP7_75t_R \u_line_last  (.CLK(line_clock), .D(line_gated_q), .SE(scan_en), .SI(line_gated_q), .QN(line_last_q));
  BUFx2_ASAP7_75t_R \u_scan_out_0  (.A(line_last_q), .Y(scan_out[0]));

  // Client chain
  wire client_q;
  SDFHx1_ASAP7_75t_R \u_client  (.CLK(client_clock), .D(client_q), .SE(scan_en), .SI(scan_in[1]), .QN(client_q));
  BUFx2_ASAP7_75t_R \u_scan_out_1  (.A(client_q), .Y(scan_out[1]));

  // AHB chain, with a crossing from the client flop into the functional input
  wire ahb_q;
  SDFHx1_ASAP7_75t_R \u_ahb  (.CLK(ahb_clock), .D(client_q), .SE(scan_en), .SI(scan_in[2]), .QN(ahb_q));
  BUFx2_ASAP7_75t_R \u_scan_out_2  (.A(ahb_q), .Y(scan_out[2]));
endmodule
