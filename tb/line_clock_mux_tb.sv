// Testbench of line_clock_mux alone: phases of the switched line clock
module line_clock_mux_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SWITCHES = 240;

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

  // Sources. A stretch lengthens one low phase of a source, which moves its
  // phase against the other; it is only applied to the source not selected.
  initial begin
    int period_ps;
    int high_ps;
    wait (started);
    period_ps = int'(lclk_a_period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #(random_range(0, 940) / 1000.0);
    forever begin
      lclk_a = 1'b1;
      #(high_ps / 1000.0);
      lclk_a = 1'b0;
      #((period_ps - high_ps) / 1000.0 + stretch_a);
      stretch_a = 0.0;
    end
  end

  initial begin
    wait (started);
    #(random_range(0, 1599) / 1000.0);
    forever begin
      lclk_b = 1'b1;
      #(lclk_b_period / 2.0);
      lclk_b = 1'b0;
      #(lclk_b_period / 2.0 + stretch_b);
      stretch_b = 0.0;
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
  real     shortest = 100.0;
  longint  phases = 0;

  always @(lclk) begin
    realtime now;
    now = $realtime;
    if (measuring) begin
      phases++;
      if (now - last_edge < shortest)
        shortest = now - last_edge;
      if (now - last_edge < min_phase && lclk)
        fail($sformatf("low phase of %0.3f ns", now - last_edge));
      if (now - last_edge < min_phase && !lclk)
        fail($sformatf("high phase of %0.3f ns", now - last_edge));
    end
    if (lclk) begin
      rise_period = now - last_rise;
      last_rise = now;
    end
    last_edge = now;
  end

  task automatic expect_period(real period, string source);
    repeat (3) @(posedge lclk);
    if (rise_period < period - 0.002 || rise_period > period + 0.002)
      fail($sformatf("output period %0.3f ns, expected %s at %0.3f ns", rise_period, source, period));
  endtask

  initial begin
    int  seed;
    real period;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      lclk_a_period = period;
    min_phase = 0.45 * lclk_a_period;
    random_state ^= 64'(seed) * 64'h9E3779B97F4A7C15;
    started = 1'b1;

    fork
      begin
        #20000.0;
        fail("watchdog");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // settle on lclk_a, then switch both ways at random times
    #20.0;
    measuring = 1'b1;
    expect_period(lclk_a_period, "lclk_a");
    for (int i = 0; i < SWITCHES; i++) begin
      #(random_range(0, 3000) / 1000.0);
      sel_b = !sel_b;
      #(random_range(12000, 30000) / 1000.0);
      expect_period(sel_b ? lclk_b_period : lclk_a_period, sel_b ? "lclk_b" : "lclk_a");
      if (sel_b)
        stretch_a = random_range(1, 940) / 1000.0;
      else
        stretch_b = random_range(1, 1599) / 1000.0;
    end

    // scan: the output follows tclk
    test_mode = 1'b1;
    measuring = 1'b0;
    #40.0;
    expect_period(tclk_period, "tclk");

    $display("%0d phases measured, shortest %0.3f ns against %0.3f ns", phases, shortest, min_phase);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
