// Glitch-free switch between the two line clocks, with tclk for scan.
// Each source has its own enable, synchronised on that source's falling edge
// and set only once the other enable has dropped, so the output changes only
// while both line clocks are low. test_mode clears both line enables after the
// synchronisers and enables tclk, so no scanned flop can hold the clock off.
module line_clock_mux (
  input  logic lclk_a,
  input  logic lclk_b,
  input  logic tclk,
  input  logic test_mode,
  input  logic sel_b,
  input  logic lrst_n,
  input  logic hrst_n,
  output logic lclk,
  output logic active_b
);

  logic sync_clk_a;
  logic sync_clk_b;
  logic enable_a;
  logic enable_b;

  (* keep *) logic [1:0] sync_stage_a;
  (* keep *) logic [1:0] sync_stage_b;

  // The enables come up on lclk_a while both resets are low, the state in
  // which the applied rate also clears. Without it the line clock, and the rate
  // register that it clocks, would never leave X in a four-state simulation.
  logic power_on_n;

  assign power_on_n = lrst_n | hrst_n;

  // Synchroniser clocks, tclk in scan
  test_clock_mux u_sync_clk_a (
    .clk       (lclk_a),
    .tclk      (tclk),
    .test_mode (test_mode),
    .clk_out   (sync_clk_a)
  );

  test_clock_mux u_sync_clk_b (
    .clk       (lclk_b),
    .tclk      (tclk),
    .test_mode (test_mode),
    .clk_out   (sync_clk_b)
  );

  // Enable of lclk_a
  always_ff @(negedge sync_clk_a or negedge power_on_n) begin
    if (!power_on_n) begin
      sync_stage_a <= 2'b11;
    end else begin
      sync_stage_a[0] <= ~sel_b & ~sync_stage_b[1];
      sync_stage_a[1] <= sync_stage_a[0];
    end
  end

  // Enable of lclk_b
  always_ff @(negedge sync_clk_b or negedge power_on_n) begin
    if (!power_on_n) begin
      sync_stage_b <= 2'b00;
    end else begin
      sync_stage_b[0] <= sel_b & ~sync_stage_a[1];
      sync_stage_b[1] <= sync_stage_b[0];
    end
  end

  assign enable_a = sync_stage_a[1] & ~test_mode;
  assign enable_b = sync_stage_b[1] & ~test_mode;

  // Rate that the output runs, for STATUS
  assign active_b = sync_stage_b[1];

  // Output stage
  AO222x2_ASAP7_75t_SL u_line_clock_ao (
    .A1 (lclk_a),
    .A2 (enable_a),
    .B1 (lclk_b),
    .B2 (enable_b),
    .C1 (tclk),
    .C2 (test_mode),
    .Y  (lclk)
  );

endmodule
