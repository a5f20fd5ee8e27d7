// Testbench of line_clock_mux alone: phases of the switched line clock
module line_clock_mux_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int SWITCHES_EACH_WAY = 400;
  localparam int OFFSET_PPM = 300;

  real  lclk_a_nominal = 0.941;
  real  lclk_b_nominal = 1.6;
  real  lclk_a_period = 0.941;
  real  lclk_b_period = 1.6;
  real  tclk_period = 10.0;
  real  min_phase;
  logic lclk_a = 1'b0;
  logic lclk_b = 1'b0;
  logic tclk = 1'b0;
  logic test_mode = 1'b0;
  logic sel_b = 1'b0;
  logic resets_n = 1'b0;
  logic lclk;
  logic active_b;
  bit   started = 1'b0;
  real  stretch_a = 0.0;
  real  stretch_b = 0.0;

  line_clock_mux dut (
    .lclk_a    (lclk_a),
    .lclk_b    (lclk_b),
    .tclk      (tclk),
    .test_mode (test_mode),
    .sel_b     (sel_b),
    .lrst_n    (resets_n),
    .hrst_n    (resets_n),
    .lclk      (lclk),
    .active_b  (active_b)
  );

  // Power-on reset of both domains
  initial
    #20 resets_n = 1'b1;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns %s", $realtime, message);
  endfunction

  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return low + int'(random_state[47:16] % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return random_range(0, 999999) / 1.0e6;
  endfunction

  function automatic real offset_period(real nominal);
    return nominal * (1.0 + random_range(-OFFSET_PPM, OFFSET_PPM) * 1.0e-6);
  endfunction

  // Sources
  // A stretch lengthens the next low phase of a source and so draws a new
  // phase against the other source. Each source takes its stretch when the
  // low phase starts, so one set at any time is never lost.
  initial begin
    real low_phase;
    wait (started);
    #(random_fraction() * lclk_a_period);
    forever begin
      lclk_a = 1'b1;
      #(lclk_a_period / 2.0);
      lclk_a = 1'b0;
      low_phase = lclk_a_period / 2.0 + stretch_a;
      stretch_a = 0.0;
      #(low_phase);
    end
  end

  initial begin
    real low_phase;
    wait (started);
    #(random_fraction() * lclk_b_period);
    forever begin
      lclk_b = 1'b1;
      #(lclk_b_period / 2.0);
      lclk_b = 1'b0;
      low_phase = lclk_b_period / 2.0 + stretch_b;
      stretch_b = 0.0;
      #(low_phase);
    end
  end

  initial begin
    wait (started);
    forever begin
      tclk = 1'b1;
      #(tclk_period / 2.0);
      tclk = 1'b0;
      #(tclk_period / 2.0);
    end
  end

  // Every high and low phase of the output
  realtime last_edge = 0.0;
  realtime last_rise = 0.0;
  realtime rise_period = 0.0;
  bit      measuring = 1'b0;
  real     shortest_high = 100.0;
  real     shortest_low = 100.0;
  longint  phases = 0;

  always @(lclk) begin
    realtime now;
    now = $realtime;
    if (measuring) begin
      phases++;
      if (lclk && now - last_edge < shortest_low)
        shortest_low = now - last_edge;
      if (!lclk && now - last_edge < shortest_high)
        shortest_high = now - last_edge;
      if (now - last_edge < min_phase && lclk)
        fail($sformatf("low phase of %0.4f ns", now - last_edge));
      if (now - last_edge < min_phase && !lclk)
        fail($sformatf("high phase of %0.4f ns", now - last_edge));
    end
    if (lclk) begin
      rise_period = now - last_rise;
      last_rise = now;
    end
    last_edge = now;
  end

  task automatic expect_period(real period, string source);
    repeat (3) @(posedge lclk);
    if (rise_period < period - 0.001 || rise_period > period + 0.001)
      fail($sformatf("output period %0.4f ns, expected %s at %0.4f ns", rise_period, source, period));
  endtask

  initial begin
    int  seed;
    int  switches_a_to_b;
    int  switches_b_to_a;
    real period;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) begin
      lclk_a_nominal = period;
      lclk_a_period = period;
    end
    min_phase = 0.45 * lclk_a_nominal;
    random_state ^= 64'(seed) * 64'h9E3779B97F4A7C15;
    started = 1'b1;

    fork
      begin
        #60000.0;
        fail("watchdog");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // Settle on lclk_a
    #20.0;
    measuring = 1'b1;
    expect_period(lclk_a_period, "lclk_a");

    // Switch both ways
    switches_a_to_b = 0;
    switches_b_to_a = 0;
    for (int i = 0; i < 2 * SWITCHES_EACH_WAY; i++) begin
      lclk_a_period = offset_period(lclk_a_nominal);
      lclk_b_period = offset_period(lclk_b_nominal);
      if (sel_b)
        stretch_a = random_fraction() * lclk_a_period;
      else
        stretch_b = random_fraction() * lclk_b_period;
      #(2.0 + random_fraction() * 3.0);

      // The rate register that drives sel_b in the block is clocked by the
      // switched clock, so half of the selects follow an output rising edge.
      if (random_range(0, 1) == 1) begin
        @(posedge lclk);
        #(random_range(15, 80) / 1000.0);
      end
      sel_b = !sel_b;
      if (sel_b)
        switches_a_to_b++;
      else
        switches_b_to_a++;

      #(8.0 + random_fraction() * 8.0);
      expect_period(sel_b ? lclk_b_period : lclk_a_period, sel_b ? "lclk_b" : "lclk_a");
      if (active_b !== sel_b)
        fail($sformatf("active_b %b after switching to %s", active_b, sel_b ? "lclk_b" : "lclk_a"));
    end

    // Scan: the output follows tclk
    measuring = 1'b0;
    test_mode = 1'b1;
    #40.0;
    expect_period(tclk_period, "tclk");

    $display("%0d switches from lclk_a to lclk_b and %0d back, %0d phases measured",
             switches_a_to_b, switches_b_to_a, phases);
    $display("FIGURE shortest_high_ps %0.1f", shortest_high * 1000.0);
    $display("FIGURE shortest_low_ps %0.1f", shortest_low * 1000.0);
    $display("FIGURE limit_ps %0.1f", min_phase * 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
