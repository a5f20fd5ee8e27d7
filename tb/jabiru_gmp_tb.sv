// Top-level testbench of jabiru_gmp
module jabiru_gmp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gmp_model_pkg::*;

  localparam int LATENCY = 8;
  localparam int JC_OFFSET = 64;
  localparam int JC_GAP = 64;
  localparam int TABLE_WAIT_MAX = 96;
  localparam int LOOP_DELAY = 2;
  localparam real RESET_MIN_NS = 100.0;

  // A port whose logic sits behind another domain's reset learns of that
  // reset through the domain's synchroniser, so we allow this many cycles
  // of the port's own clock before we expect it idle, and again after the
  // release before we expect it ready.
  localparam int SYNC_GRACE = 4;
  localparam int RELEASE_GRACE = 12;

  // AHB register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_APPLY = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_DRAIN = 12'h018;
  localparam logic [11:0] ADDR_DRAINED = 12'h01C;
  localparam logic [11:0] ADDR_RX_EMPTY = 12'h020;
  localparam logic [11:0] ADDR_UNDERFLOW = 12'h024;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h028;
  localparam logic [11:0] ADDR_JC_ERROR = 12'h02C;
  localparam logic [11:0] ADDR_RX_OVERFLOW = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4A470001;

  localparam int IRQ_APPLY_DONE = 0;
  localparam int IRQ_UNDERFLOW = 1;
  localparam int IRQ_OVERFLOW = 2;
  localparam int IRQ_JC_ERROR = 3;
  localparam int IRQ_PERIOD_ERROR = 4;

  function automatic logic [11:0] addr_cal(int i);
    return 12'(12'h100 + 4 * i);
  endfunction

  function automatic logic [11:0] addr_ch_cfg(int c);
    return 12'(12'h200 + 16 * c);
  endfunction

  function automatic logic [11:0] addr_ch_nominal(int c);
    return 12'(12'h204 + 16 * c);
  endfunction

  function automatic logic [11:0] addr_tx_table_lo(int c);
    return 12'(12'h208 + 16 * c);
  endfunction

  function automatic logic [11:0] addr_tx_table_hi(int c);
    return 12'(12'h20C + 16 * c);
  endfunction

  function automatic logic [11:0] addr_rx_table_lo(int c);
    return 12'(12'h600 + 8 * c);
  endfunction

  function automatic logic [11:0] addr_rx_table_hi(int c);
    return 12'(12'h604 + 8 * c);
  endfunction

  // Clocks and resets

  real  lclk_a_period = 0.941;
  real  lclk_b_period = 1.6;
  real  sclk_period = 1.111;
  real  hclk_period = 4.0;
  real  tclk_period = 10.0;
  logic lclk_a = 1'b0;
  logic lclk_b = 1'b0;
  logic sclk = 1'b0;
  logic hclk = 1'b0;
  logic tclk = 1'b0;
  logic lrst_n = 1'b0;
  logic srst_n = 1'b0;
  logic hrst_n = 1'b0;
  bit   clocks_ready = 1'b0;
  real  phase_a;
  real  phase_b;
  real  phase_s;
  real  phase_h;

  // The clocks stop while clocks_ready is low, each after a low phase, and
  // start again with their phases, as at time zero
  initial begin
    int period_ps;
    int high_ps;
    forever begin
      wait (clocks_ready);
      period_ps = int'(lclk_a_period * 1000.0 + 0.5);
      high_ps = period_ps / 2;
      #(phase_a);
      while (clocks_ready) begin
        lclk_a = 1'b1;
        #(high_ps / 1000.0);
        lclk_a = 1'b0;
        #((period_ps - high_ps) / 1000.0);
      end
    end
  end

  initial begin
    forever begin
      wait (clocks_ready);
      #(phase_b);
      while (clocks_ready) begin
        lclk_b = 1'b1;
        #(lclk_b_period / 2.0);
        lclk_b = 1'b0;
        #(lclk_b_period / 2.0);
      end
    end
  end

  initial begin
    int period_ps;
    int high_ps;
    forever begin
      wait (clocks_ready);
      period_ps = int'(sclk_period * 1000.0 + 0.5);
      high_ps = period_ps / 2;
      #(phase_s);
      while (clocks_ready) begin
        sclk = 1'b1;
        #(high_ps / 1000.0);
        sclk = 1'b0;
        #((period_ps - high_ps) / 1000.0);
      end
    end
  end

  initial begin
    forever begin
      wait (clocks_ready);
      #(phase_h);
      while (clocks_ready) begin
        hclk = 1'b1;
        #(hclk_period / 2.0);
        hclk = 1'b0;
        #(hclk_period / 2.0);
      end
    end
  end

  initial begin
    forever begin
      wait (clocks_ready);
      while (clocks_ready) begin
        tclk = 1'b1;
        #(tclk_period / 2.0);
        tclk = 1'b0;
        #(tclk_period / 2.0);
      end
    end
  end

  realtime posedge_a_time = -1.0;
  realtime posedge_b_time = -1.0;

  always @(posedge lclk_a) posedge_a_time = $realtime;
  always @(posedge lclk_b) posedge_b_time = $realtime;

  // Line edges that take a period start on each side
  realtime tx_start_edge = -100.0;
  realtime rx_start_edge = -100.0;

  function automatic void note_period_starts();
    if (ln_tx_req && ln_tx_pstart)
      tx_start_edge = $realtime;
    if (ln_rx_valid && ln_rx_pstart)
      rx_start_edge = $realtime;
  endfunction

  always @(posedge lclk_a) if (!framer_rate_b) note_period_starts();
  always @(posedge lclk_b) if (framer_rate_b) note_period_starts();

  // Device under test

  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;
  logic                ln_tx_req = 1'b0;
  logic                ln_tx_pstart = 1'b0;
  logic                ln_tx_valid;
  logic [255:0]        ln_tx_data;
  logic                ln_tx_jc_valid;
  logic [4:0]          ln_tx_jc_chan;
  logic [17:0]         ln_tx_jc_cm;
  logic [7:0]          ln_tx_jc_crc;
  logic                ln_rx_valid = 1'b0;
  logic                ln_rx_pstart = 1'b0;
  logic [255:0]        ln_rx_data = '0;
  logic                ln_rx_jc_valid = 1'b0;
  logic [4:0]          ln_rx_jc_chan = '0;
  logic [17:0]         ln_rx_jc_cm = '0;
  logic [7:0]          ln_rx_jc_crc = '0;
  logic                cl_in_tvalid = 1'b0;
  logic                cl_in_tready;
  logic [255:0]        cl_in_tdata = '0;
  logic [4:0]          cl_in_tdest = '0;
  logic [CHANNELS-1:0] cl_in_space;
  logic                cl_out_tvalid;
  logic                cl_out_tready = 1'b0;
  logic [255:0]        cl_out_tdata;
  logic [31:0]         cl_out_tkeep;
  logic [4:0]          cl_out_tdest;
  logic                cl_out_tlast;
  logic                cl_cn_valid;
  logic [4:0]          cl_cn_chan;
  logic [17:0]         cl_cn_cm;
  logic [25:0]         cl_cn_value;
  logic                ahb_hsel = 1'b0;
  logic [11:0]         ahb_haddr = '0;
  logic [1:0]          ahb_htrans = 2'b00;
  logic                ahb_hwrite = 1'b0;
  logic [2:0]          ahb_hsize = 3'd2;
  logic [31:0]         ahb_hwdata = '0;
  logic                ahb_hready;
  logic [31:0]         ahb_hrdata;
  logic                ahb_hreadyout;
  logic                ahb_hresp;
  logic                ahb_irq;

  // A second slave on the bus can hold hready low in its own data phase
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  jabiru_gmp dut (
    .lclk_a         (lclk_a),
    .lclk_b         (lclk_b),
    .sclk           (sclk),
    .hclk           (hclk),
    .tclk           (tclk),
    .lrst_n         (lrst_n),
    .srst_n         (srst_n),
    .hrst_n         (hrst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ln_tx_req      (ln_tx_req),
    .ln_tx_pstart   (ln_tx_pstart),
    .ln_tx_valid    (ln_tx_valid),
    .ln_tx_data     (ln_tx_data),
    .ln_tx_jc_valid (ln_tx_jc_valid),
    .ln_tx_jc_chan  (ln_tx_jc_chan),
    .ln_tx_jc_cm    (ln_tx_jc_cm),
    .ln_tx_jc_crc   (ln_tx_jc_crc),
    .ln_rx_valid    (ln_rx_valid),
    .ln_rx_pstart   (ln_rx_pstart),
    .ln_rx_data     (ln_rx_data),
    .ln_rx_jc_valid (ln_rx_jc_valid),
    .ln_rx_jc_chan  (ln_rx_jc_chan),
    .ln_rx_jc_cm    (ln_rx_jc_cm),
    .ln_rx_jc_crc   (ln_rx_jc_crc),
    .cl_in_tvalid   (cl_in_tvalid),
    .cl_in_tready   (cl_in_tready),
    .cl_in_tdata    (cl_in_tdata),
    .cl_in_tdest    (cl_in_tdest),
    .cl_in_space    (cl_in_space),
    .cl_out_tvalid  (cl_out_tvalid),
    .cl_out_tready  (cl_out_tready),
    .cl_out_tdata   (cl_out_tdata),
    .cl_out_tkeep   (cl_out_tkeep),
    .cl_out_tdest   (cl_out_tdest),
    .cl_out_tlast   (cl_out_tlast),
    .cl_cn_valid    (cl_cn_valid),
    .cl_cn_chan     (cl_cn_chan),
    .cl_cn_cm       (cl_cn_cm),
    .cl_cn_value    (cl_cn_value),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq)
  );

  // JC fields are 18 bits wide, wider than a G.709 JC field
  initial begin
    assert ($bits(ln_tx_jc_cm) == 18 && $bits(ln_rx_jc_cm) == 18 && $bits(cl_cn_cm) == 18)
      else $error("JC Cm field is not 18 bits wide");
  end

  // Errors and the verdict

  int    errors = 0;
  int    errors_before_part = 0;
  int    error_limit = 40;
  string test_name = "workload";
  int    seed = 1;

  // A run of several tests prints up to error_limit errors of each
  function automatic void fail(string message);
    errors++;
    if (errors - errors_before_part <= error_limit)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (errors - errors_before_part == error_limit)
      $display("ERROR further errors are counted only");
  endfunction

  task automatic finish_run();
    if (!line_reset_seen || !client_reset_seen || !ahb_reset_seen)
      fail("bench: a domain never saw its reset, and its outputs went unchecked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // xorshift generator, so that a seed gives the same run on every simulator
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // The seed sets the generator and then the clock phases
  function automatic void random_start();
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    void'(random_word());
    phase_a = random_range(0, 940) / 1000.0;
    phase_b = random_range(0, 1599) / 1000.0;
    phase_s = random_range(0, 1110) / 1000.0;
    phase_h = random_range(0, 3999) / 1000.0;
  endfunction

  // Settings that software writes, and the copies that the block applies

  bit cfg_rate_b;
  int cfg_slot_blocks;
  bit cfg_cal_used[MAX_ENTRIES];
  int cfg_cal_chan[MAX_ENTRIES];
  bit cfg_tx_en[CHANNELS];
  bit cfg_rx_en[CHANNELS];
  int cfg_base[CHANNELS];
  int cfg_size_log2[CHANNELS];
  int cfg_nominal[CHANNELS];

  bit written_rate_b;
  int written_slot_blocks = 238;
  bit written_cal_used[MAX_ENTRIES];
  int written_cal_chan[MAX_ENTRIES];
  bit written_tx_en[CHANNELS];
  bit written_rx_en[CHANNELS];
  int written_base[CHANNELS];
  int written_size_log2[CHANNELS];
  int written_nominal[CHANNELS];

  bit app_rate_b;
  int app_entries = 40;
  int app_slot_blocks = 8;
  bit app_cal_used[MAX_ENTRIES];
  int app_cal_chan[MAX_ENTRIES];
  bit app_tx_en[CHANNELS];
  bit app_rx_en[CHANNELS];
  int app_size_log2[CHANNELS];
  int app_nominal[CHANNELS];
  longint app_positions[CHANNELS];

  gmp_schedule tx_schedule;
  gmp_schedule rx_schedule;
  gmp_schedule generator_schedule;

  // Client ingress model

  typedef enum int {STREAM_CHECKED, STREAM_RELOCK, STREAM_UNCHECKED, STREAM_GAPS} stream_state_t;

  bit     client_on[CHANNELS];
  longint accepted_words[CHANNELS];
  longint client_stop_index[CHANNELS];
  int     client_idle_percent = 0;
  int     client_next = 0;
  bit     client_valid = 1'b0;
  int     client_chan = 0;
  bit     client_tready_sampled = 1'b0;
  bit     client_force_pending = 1'b0;
  int     client_force_chan = 0;
  bit     client_force_active = 1'b0;
  bit     client_force_accepted = 1'b0;
  bit     client_after_srst = 1'b0;
  bit     client_full_pending = 1'b0;
  int     client_full_chan = 0;

  function automatic longint accepted_bytes(int c);
    return accepted_words[c] * WORD_BYTES;
  endfunction

  function automatic logic [255:0] client_word(int c, longint word_index);
    logic [255:0] data;
    for (int i = 0; i < WORD_BYTES; i++)
      data[8 * i +: 8] = client_byte(c, word_index * WORD_BYTES + i);
    return data;
  endfunction

  function automatic void client_step();
    int pick;

    // transfer at the last rising edge
    if (cl_in_tvalid && client_tready_sampled) begin
      if (client_force_active) begin
        client_force_active = 1'b0;
        client_force_accepted = 1'b1;
      end else begin
        accepted_words[client_chan]++;
      end
      client_valid = 1'b0;
    end

    // the client's own logic shares the client reset
    if (!srst_n) begin
      client_valid = 1'b0;
      client_force_active = 1'b0;
      cl_in_tvalid = 1'b0;
      client_tready_sampled = 1'b0;
      client_after_srst = 1'b1;
      return;
    end

    if (client_after_srst) begin
      client_after_srst = 1'b0;
      if (client_force_pending) begin
        client_force_pending = 1'b0;
        client_force_active = 1'b1;
        client_valid = 1'b1;
        client_chan = client_force_chan;
      end
    end

    // a word sent against a low space flag, which the block must drop
    if (!client_valid && client_full_pending && !cl_in_space[client_full_chan]) begin
      client_full_pending = 1'b0;
      client_force_active = 1'b1;
      client_force_accepted = 1'b0;
      client_valid = 1'b1;
      client_chan = client_full_chan;
    end

    if (!client_valid && !random_percent(client_idle_percent)) begin
      pick = -1;
      for (int k = 0; k < CHANNELS; k++) begin
        int c;
        c = (client_next + k) % CHANNELS;
        if (pick < 0 && client_on[c] && cl_in_space[c])
          pick = c;
      end
      if (pick >= 0) begin
        client_valid = 1'b1;
        client_chan = pick;
        client_next = (pick + 1) % CHANNELS;
      end
    end

    cl_in_tvalid = client_valid;
    cl_in_tdest = 5'(client_chan);
    cl_in_tdata = client_valid ? client_word(client_chan, accepted_words[client_chan]) : '0;
    client_tready_sampled = cl_in_tready;
  endfunction

  always @(negedge sclk) client_step();

  // Reset levels as the client and AHB ports see them, counted in falling
  // edges of their clocks, so that a count of 2 means a rising edge passed
  int sclk_srst_low = 0;
  int sclk_lrst_low = 0;
  int sclk_released = 0;
  int hclk_hrst_low = 0;

  always @(negedge sclk) begin
    sclk_srst_low = srst_n ? 0 : sclk_srst_low + 1;
    sclk_lrst_low = lrst_n ? 0 : sclk_lrst_low + 1;
    sclk_released = (srst_n && lrst_n) ? sclk_released + 1 : 0;
  end

  always @(negedge hclk)
    hclk_hrst_low = hrst_n ? 0 : hclk_hrst_low + 1;

  // Power-up reset. The resets are low from time zero, so no falling edge
  // asserts them asynchronously and the outputs keep their random start
  // values until a synchroniser has taken the reset at one rising edge and
  // the registers behind it at the next. The line clock switch first needs a
  // falling edge of lclk_a. No output of a domain is judged before then.
  int line_reset_edges = 0;
  int client_reset_edges = 0;
  int ahb_reset_edges = 0;
  bit line_reset_seen = 1'b0;
  bit client_reset_seen = 1'b0;
  bit ahb_reset_seen = 1'b0;

  always @(posedge lclk_a) begin
    if (!lrst_n)
      line_reset_edges++;
    if (line_reset_edges >= 3)
      line_reset_seen = 1'b1;
  end

  always @(posedge sclk) begin
    if (!srst_n)
      client_reset_edges++;
    if (client_reset_edges >= 2)
      client_reset_seen = 1'b1;
  end

  always @(posedge hclk) begin
    if (!hrst_n)
      ahb_reset_edges++;
    if (ahb_reset_edges >= 2)
      ahb_reset_seen = 1'b1;
  end

  // cl_in_tready follows both resets
  always @(negedge sclk) if (client_reset_seen) begin
    if (sclk_srst_low >= 2 && cl_in_tready)
      fail("cl_in_tready high while srst_n is low");
    if (sclk_lrst_low > SYNC_GRACE && cl_in_tready)
      fail("cl_in_tready high while lrst_n is low");
    if (sclk_released > RELEASE_GRACE && !cl_in_tready)
      fail("cl_in_tready low with both domains out of reset");
  end

  // Cn output, one burst per receive period

  typedef struct packed {
    logic [CHANNELS-1:0][17:0] cm;
    logic [CHANNELS-1:0][25:0] cn;
  } cn_expect_t;

  bit         cn_check_on = 1'b1;
  cn_expect_t cn_expect[$];
  cn_expect_t cn_current;
  int         cn_position = 0;
  int         cn_bursts = 0;

  // Framer model. It runs from lclk_a or lclk_b directly, drives at the
  // falling edge and samples what the rising edge before it launched.

  typedef struct packed {
    logic [63:0] cycle;
    logic [15:0] block;
    logic        pstart;
    logic        zero;
    logic        used0;
    logic [4:0]  chan0;
    logic [15:0] mask0;
    logic        used1;
    logic [4:0]  chan1;
    logic [15:0] mask1;
  } tx_expect_t;

  typedef struct packed {
    logic [4:0]  chan;
    logic [17:0] cm;
    logic [7:0]  crc;
  } jc_entry_t;

  bit         framer_rate_b = 1'b0;
  bit         framer_on = 1'b0;
  bit         framer_stop_at_end = 1'b0;
  bit         framer_generate = 1'b0;
  int         framer_density = 75;
  longint     framer_cycle = 0;
  longint     framer_word = 0;
  longint     framer_period_words = 160;
  longint     framer_cut_words = 0;
  longint     framer_extra_words = 0;
  bit         late_period_ok = 1'b0;
  bit         framer_in_reset = 1'b0;
  int         framer_reset_cycles = 0;
  tx_expect_t tx_expect[$];
  int         tx_periods = 0;
  int         rx_periods = 0;

  // transmit checker state
  stream_state_t tx_state[CHANNELS];
  longint     tx_next_index[CHANNELS];
  longint     relock_low[CHANNELS];
  longint     relock_high[CHANNELS];
  longint     relock_seen[CHANNELS];
  longint     relock_alive[CHANNELS];
  bit         underflow_ok[CHANNELS];
  longint     underflow_bytes[CHANNELS];
  int         latency_max = 0;
  int         latency_min = 1000;
  longint     tx_words = 0;
  longint     tx_data_bytes = 0;
  int         flip_byte = -1;
  longint     checked_bytes = 0;
  longint     tx_checked[CHANNELS];
  longint     rx_checked[CHANNELS];
  longint     e2e_checked[CHANNELS];
  longint     tx_at_resume[CHANNELS];
  longint     e2e_at_resume[CHANNELS];
  int         drains_done[CHANNELS];
  int         resumes_done[CHANNELS];
  bit         region_cover[8][32];
  bit         srst_zero_window = 1'b0;

  // transmit JC state
  int         announced[CHANNELS];
  bit         jc_window = 1'b0;
  longint     jc_pstart_cycle = 0;
  int         jc_count = 0;
  int         jc_bursts = 0;
  bit         tx_bound_on[CHANNELS];
  bit         tx_start_pending[CHANNELS];
  int         tx_zero_announcements[CHANNELS];
  bit         tx_expect_zero[CHANNELS];
  int         tx_history[CHANNELS][4];
  int         tx_history_count[CHANNELS];

  // One JC burst taken aside for a directed check, without the start and
  // rate checks
  bit         jc_capture_armed = 1'b0;
  bit         jc_capturing = 1'b0;
  int         jc_captured[CHANNELS];

  // Margins of one watched channel: client bytes accepted ahead of the line
  // read, and demapped bytes waiting for the client
  int         watch_chan = -1;
  longint     watch_lead_min = 0;
  int         watch_wait_max = 0;

  // JC changes that a test asks the loopback to make
  int         tamper_crc_chan = -1;
  int         tamper_extra_chan = -1;
  int         tamper_drop_chan = -1;
  int         tamper_done = 0;

  // loopback and receive model
  logic       loop_valid[LOOP_DELAY];
  logic       loop_pstart[LOOP_DELAY];
  logic [255:0] loop_data[LOOP_DELAY];
  jc_entry_t  rx_jc_queue[$];
  longint     rx_jc_last_cycle = -1000;
  bit         rx_jc_in_period = 1'b0;
  int         rx_cm[CHANNELS];
  int         rx_latest[CHANNELS];
  bit         rx_latest_valid[CHANNELS];
  int         rx_cn[CHANNELS];
  bit         rx_in_period = 1'b0;
  longint     rx_pstart_cycle = 0;
  // Arrays of queues misbehave in the simulator, so demapped bytes wait in a
  // ring per channel
  localparam int RX_RING = 8192;
  logic [7:0] rx_ring[CHANNELS][RX_RING];
  int         rx_head[CHANNELS];
  int         rx_count[CHANNELS];
  stream_state_t rx_state[CHANNELS];
  bit         rx_final_ok[CHANNELS];
  int         rx_history_last[CHANNELS][3];
  int         rx_history_now[CHANNELS][3];
  int         rx_history_count[CHANNELS];
  longint     rx_words = 0;

  // receive generator
  int         generator_cm[$];
  int         generator_chan = 0;
  int         generator_period = 0;
  int         generator_pattern = 0;
  bit         generator_bad_burst = 1'b0;
  longint     generator_word = 0;
  longint     generator_index = 0;

  // end-to-end byte scoreboard
  bit         e2e_on[CHANNELS];
  longint     e2e_index[CHANNELS];
  longint     egress_bytes[CHANNELS];
  bit         cn_moved[CHANNELS];
  bit         cn_raised[CHANNELS];
  int         partial_words = 0;
  int         last_words = 0;

  // throughput windows
  bit         window_on = 1'b0;
  longint     window_cycles = 0;
  longint     window_tx_words = 0;
  longint     window_rx_words = 0;
  longint     window_need[CHANNELS];

  function automatic void rx_push(int c, logic [7:0] value);
    if (rx_count[c] == RX_RING) begin
      fail($sformatf("bench: more than %0d demapped bytes wait on channel %0d", RX_RING, c));
      return;
    end
    rx_ring[c][(rx_head[c] + rx_count[c]) % RX_RING] = value;
    rx_count[c]++;
    if (c == watch_chan && rx_count[c] > watch_wait_max)
      watch_wait_max = rx_count[c];
  endfunction

  function automatic logic [7:0] rx_pop(int c);
    logic [7:0] value;
    value = rx_ring[c][rx_head[c]];
    rx_head[c] = (rx_head[c] + 1) % RX_RING;
    rx_count[c]--;
    return value;
  endfunction

  function automatic void rx_clear(int c);
    rx_head[c] = 0;
    rx_count[c] = 0;
  endfunction

  function automatic void channel_started(int c);
    tx_start_pending[c] = 1'b1;
    tx_zero_announcements[c] = 0;
    tx_bound_on[c] = 1'b0;
    tx_expect_zero[c] = 1'b0;
  endfunction

  function automatic void model_line_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      announced[c] = 0;
      rx_cm[c] = 0;
      rx_latest_valid[c] = 1'b0;
      rx_cn[c] = 0;
      tx_bound_on[c] = 1'b0;
      tx_start_pending[c] = 1'b0;
      tx_expect_zero[c] = 1'b0;
      tx_history_count[c] = 0;
      rx_history_count[c] = 0;
      rx_final_ok[c] = 1'b0;
    end
    tx_expect.delete();
    rx_jc_queue.delete();
    for (int i = 0; i < LOOP_DELAY; i++)
      loop_valid[i] = 1'b0;
    tx_schedule.start_period(announced);
    rx_schedule.start_period(rx_cm);
    jc_window = 1'b0;
    rx_in_period = 1'b0;
    rx_jc_in_period = 1'b0;
    framer_word = 0;
    cn_expect.delete();
    cn_position = 0;
  endfunction

  // One data byte of channel c on transmit
  function automatic void tx_data_byte(int c, logic [7:0] value, longint cycle);
    longint index;
    logic [7:0] expected;

    tx_data_bytes++;
    if (tx_state[c] == STREAM_UNCHECKED) begin
      tx_next_index[c]++;
      return;
    end

    if (tx_state[c] == STREAM_RELOCK) begin
      for (int k = 0; k < 64; k++)
        if (relock_alive[c][k] &&
            client_byte(c, (relock_low[c] + k) * WORD_BYTES + relock_seen[c]) != value)
          relock_alive[c][k] = 1'b0;
      relock_seen[c]++;
      if (relock_alive[c] == 0) begin
        fail($sformatf("channel %0d restarts after the line reset with byte %02x (%0d in), not at words %0d to %0d",
                       c, value, relock_seen[c] - 1, relock_low[c], relock_high[c] + 1));
        tx_state[c] = STREAM_UNCHECKED;
      end else if ($countones(relock_alive[c]) == 1 || relock_seen[c] >= WORD_BYTES) begin
        longint start;
        start = 0;
        for (int k = 63; k >= 0; k--)
          if (relock_alive[c][k])
            start = (relock_low[c] + k) * WORD_BYTES;
        tx_state[c] = STREAM_CHECKED;
        tx_next_index[c] = start + relock_seen[c];
        e2e_index[c] = start;
        e2e_on[c] = 1'b1;
      end
      return;
    end

    index = tx_next_index[c];
    tx_next_index[c]++;
    if (index >= accepted_bytes(c) || index >= client_stop_index[c]) begin
      if (!underflow_ok[c])
        fail($sformatf("channel %0d: data position for byte %0d before the client sent it (cycle %0d)",
                       c, index, cycle));
      else if (value != 8'h00)
        fail($sformatf("channel %0d: underflow byte %0d is %02x, not 00", c, index, value));
      underflow_bytes[c]++;
      return;
    end

    expected = client_byte(c, index);
    checked_bytes++;
    tx_checked[c]++;
    if (c == watch_chan && accepted_bytes(c) - index < watch_lead_min)
      watch_lead_min = accepted_bytes(c) - index;
    if (checked_bytes == flip_byte)
      expected = expected ^ 8'h01;
    if (value != expected)
      fail($sformatf("channel %0d: transmit byte %0d is %02x, expected %02x (request cycle %0d, block %0d)",
                     c, index, value, expected, cycle, tx_word_block));
  endfunction

  longint tx_word_block = 0;

  function automatic void tx_check_word(tx_expect_t e, logic [255:0] data);
    logic        used;
    logic [4:0]  chan;
    logic [15:0] mask;
    int          stuff_errors;

    stuff_errors = 0;
    tx_words++;
    tx_word_block = e.block;
    for (int half = 0; half < 2; half++) begin
      used = half ? e.used1 : e.used0;
      chan = half ? e.chan1 : e.chan0;
      mask = half ? e.mask1 : e.mask0;
      if (used && !e.zero && tx_state[chan] == STREAM_CHECKED && mask != 0)
        region_cover[app_size_log2[chan]][tx_next_index[chan] % WORD_BYTES] = 1'b1;
      for (int lane = 0; lane < BLOCK_BYTES; lane++) begin
        logic [7:0] value;
        value = data[8 * (16 * half + lane) +: 8];
        if (!used || !mask[lane] || e.zero) begin
          if (value != 8'h00)
            stuff_errors++;
        end else begin
          tx_data_byte(chan, value, longint'(e.cycle));
        end
      end
    end
    if (stuff_errors != 0)
      fail($sformatf("word for request cycle %0d has %0d non-zero stuff bytes%s", e.cycle,
                     stuff_errors, e.zero ? " while the client domain is in reset" : ""));
  endfunction

  function automatic void tx_output_step(bit was_in_reset);
    int latency;
    tx_expect_t e;

    if (framer_in_reset) begin
      if (ln_tx_valid && was_in_reset && line_reset_seen)
        fail("ln_tx_valid high while lrst_n is low");
      return;
    end

    if (ln_tx_valid) begin
      if (tx_expect.size() == 0) begin
        fail("ln_tx_valid without a request");
        return;
      end
      e = tx_expect.pop_front();
      latency = int'(framer_cycle - longint'(e.cycle));
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (latency != LATENCY)
        fail($sformatf("word for request cycle %0d came after %0d cycles", e.cycle, latency));
      tx_check_word(e, ln_tx_data);
      if (window_on)
        window_tx_words++;
      loop_valid[0] = 1'b1;
      loop_pstart[0] = e.pstart;
      loop_data[0] = ln_tx_data;
    end else begin
      if (ln_tx_data != '0)
        fail("ln_tx_data not zero while ln_tx_valid is low");
      while (tx_expect.size() != 0 && longint'(tx_expect[0].cycle) + LATENCY < framer_cycle) begin
        fail($sformatf("no word for the request of cycle %0d", tx_expect[0].cycle));
        void'(tx_expect.pop_front());
      end
    end
  endfunction

  // Long loopback, for a receive side that runs periods behind the transmit
  // side. Words and JC entries wait in a ring indexed by the framer cycle.
  localparam int FAR_RING = 1024;
  int           far_cycles = 0;
  logic         far_valid[FAR_RING];
  logic         far_pstart[FAR_RING];
  logic [255:0] far_data[FAR_RING];
  bit           far_jc_valid[FAR_RING];
  jc_entry_t    far_jc[FAR_RING];
  bit           far_jc_new = 1'b0;
  jc_entry_t    far_jc_entry;

  function automatic void far_loop_step();
    int slot_in;
    int slot_out;
    slot_in = int'(framer_cycle % FAR_RING);
    slot_out = int'((framer_cycle + FAR_RING - far_cycles) % FAR_RING);
    far_valid[slot_in] = loop_valid[LOOP_DELAY - 1];
    far_pstart[slot_in] = loop_pstart[LOOP_DELAY - 1];
    far_data[slot_in] = loop_data[LOOP_DELAY - 1];
    far_jc_valid[slot_in] = far_jc_new;
    far_jc[slot_in] = far_jc_entry;
    far_jc_new = 1'b0;
    loop_valid[LOOP_DELAY - 1] = far_valid[slot_out];
    loop_pstart[LOOP_DELAY - 1] = far_pstart[slot_out];
    loop_data[LOOP_DELAY - 1] = far_data[slot_out];
    if (far_jc_valid[slot_out])
      rx_jc_queue.push_back(far_jc[slot_out]);
    far_valid[slot_out] = 1'b0;
    far_jc_valid[slot_out] = 1'b0;
  endfunction

  function automatic void loop_jc(jc_entry_t entry);
    jc_entry_t extra;
    if (framer_generate)
      return;
    if (far_cycles != 0) begin
      far_jc_new = 1'b1;
      far_jc_entry = entry;
      return;
    end
    if (tamper_drop_chan == entry.chan && announced[entry.chan] == entry.cm &&
        tx_schedule.cm[entry.chan] == entry.cm) begin
      tamper_drop_chan = -1;
      tamper_done++;
      return;
    end
    if (tamper_crc_chan == entry.chan && tx_schedule.cm[entry.chan] == entry.cm) begin
      entry.crc = entry.crc ^ 8'h5A;
      tamper_crc_chan = -1;
      tamper_done++;
    end
    rx_jc_queue.push_back(entry);
    if (tamper_extra_chan == entry.chan) begin
      extra.chan = entry.chan;
      extra.cm = entry.cm + 7;
      extra.crc = jc_crc(extra.chan, extra.cm) ^ 8'h01;
      rx_jc_queue.push_back(extra);
      tamper_extra_chan = -1;
      tamper_done++;
    end
  endfunction

  function automatic void tx_jc_step();
    int c;
    int cm;
    jc_entry_t entry;

    // Idle JC outputs are zero, in reset too. At power-up the line clock
    // itself needs a few edges before the reset reaches the outputs.
    if (lrst_n || framer_reset_cycles > 3) begin
      if (!lrst_n && ln_tx_jc_valid)
        fail("ln_tx_jc_valid high while lrst_n is low");
      if (!ln_tx_jc_valid && (ln_tx_jc_chan != '0 || ln_tx_jc_cm != '0 || ln_tx_jc_crc != '0))
        fail($sformatf("idle JC outputs not zero: channel %0d, Cm %0d, CRC %02x", ln_tx_jc_chan,
                       ln_tx_jc_cm, ln_tx_jc_crc));
    end

    if (framer_in_reset || !ln_tx_jc_valid)
      return;
    c = ln_tx_jc_chan;
    cm = ln_tx_jc_cm;
    if (!jc_window) begin
      fail($sformatf("JC entry for channel %0d outside its window", c));
      return;
    end
    if (jc_count == 0) begin
      jc_bursts++;
      jc_capturing = jc_capture_armed;
      jc_capture_armed = 1'b0;
    end
    if (framer_cycle != jc_pstart_cycle + JC_OFFSET + jc_count || c != jc_count)
      fail($sformatf("JC entry for channel %0d at cycle %0d after the period start, expected channel %0d at %0d",
                     c, framer_cycle - jc_pstart_cycle, jc_count, JC_OFFSET + jc_count));
    if (ln_tx_jc_crc != jc_crc(ln_tx_jc_chan, ln_tx_jc_cm))
      fail($sformatf("JC CRC of channel %0d is %02x, expected %02x", c, ln_tx_jc_crc,
                     jc_crc(ln_tx_jc_chan, ln_tx_jc_cm)));
    if (c < CHANNELS) begin
      if (longint'(cm) > app_positions[c])
        fail($sformatf("JC Cm %0d of channel %0d is above P = %0d", cm, c, app_positions[c]));
      if (jc_capturing) begin
        jc_captured[c] = cm;
      end else begin
        if (tx_expect_zero[c] && cm != 0)
          fail($sformatf("drained channel %0d announces Cm %0d", c, cm));
        if (tx_start_pending[c] && app_positions[c] != 0) begin
          if (cm == 0) begin
            tx_zero_announcements[c]++;
            if (tx_zero_announcements[c] > 2)
              fail($sformatf("channel %0d still announces Cm 0 in its third period after the start", c));
          end else begin
            tx_start_pending[c] = 1'b0;
            tx_bound_on[c] = 1'b1;
          end
        end
        if (tx_bound_on[c] && (cm < tx_cm_low(app_nominal[c]) ||
                               cm > tx_cm_high(app_nominal[c], app_positions[c])))
          fail($sformatf("channel %0d announces Cm %0d outside %0d to %0d from its nominal Cn",
                         c, cm, tx_cm_low(app_nominal[c]), tx_cm_high(app_nominal[c], app_positions[c])));
      end
      announced[c] = cm;
      tx_history[c][tx_history_count[c] % 4] = cm;
      tx_history_count[c]++;
    end
    jc_count++;
    if (jc_count >= CHANNELS) begin
      jc_window = 1'b0;
      jc_capturing = 1'b0;
    end
    entry.chan = ln_tx_jc_chan;
    entry.cm = ln_tx_jc_cm;
    entry.crc = ln_tx_jc_crc;
    loop_jc(entry);
  endfunction

  function automatic void rx_period_start();
    int previous;
    if (rx_jc_in_period && framer_cycle - rx_jc_last_cycle < JC_GAP)
      fail("bench: receive JC entry too close to the period start");
    rx_jc_in_period = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      previous = rx_cm[c];
      if (rx_latest_valid[c])
        rx_cm[c] = rx_latest[c];
      rx_latest_valid[c] = 1'b0;
      rx_cn[c] = rx_cn_next(rx_cn[c], previous, rx_cm[c]);
      rx_history_last[c][rx_history_count[c] % 3] = previous;
      rx_history_now[c][rx_history_count[c] % 3] = rx_cm[c];
      rx_history_count[c]++;
      if (rx_cm[c] == 0)
        rx_final_ok[c] = 1'b1;
      else if (previous == 0)
        rx_final_ok[c] = 1'b0;
    end
    cn_period_expect();
    rx_schedule.start_period(rx_cm);
    rx_pstart_cycle = framer_cycle;
    rx_in_period = 1'b1;
    rx_periods++;
  endfunction

  function automatic void rx_model_word(logic pstart, logic [255:0] data);
    bit          used;
    int          chan;
    logic [15:0] mask;

    rx_words++;
    if (window_on)
      window_rx_words++;
    if (pstart)
      rx_period_start();
    if (!rx_in_period)
      return;
    for (int half = 0; half < 2; half++) begin
      rx_schedule.next_block(used, chan, mask);
      if (used && app_rx_en[chan] && rx_state[chan] != STREAM_UNCHECKED)
        for (int lane = 0; lane < BLOCK_BYTES; lane++)
          if (mask[lane])
            rx_push(chan, data[8 * (16 * half + lane) +: 8]);
    end
    if (rx_schedule.period_overrun() && !late_period_ok)
      fail("bench: receive period longer than N x S blocks");
  endfunction

  function automatic void rx_jc_drive();
    jc_entry_t entry;
    if (rx_jc_queue.size() == 0) begin
      ln_rx_jc_valid = 1'b0;
      return;
    end
    entry = rx_jc_queue.pop_front();
    ln_rx_jc_valid = 1'b1;
    ln_rx_jc_chan = entry.chan;
    ln_rx_jc_cm = entry.cm;
    ln_rx_jc_crc = entry.crc;
    rx_jc_last_cycle = framer_cycle;
    rx_jc_in_period = 1'b1;
    if (entry.crc == jc_crc(entry.chan, entry.cm)) begin
      rx_latest[entry.chan] = entry.cm;
      rx_latest_valid[entry.chan] = 1'b1;
    end
  endfunction

  // Bad JC entries of channels outside the calendar: a long run that
  // saturates a count, and short runs with the same channel back to back or
  // one entry apart
  function automatic void push_bad_entry(int c);
    jc_entry_t entry;
    entry.chan = 5'(c);
    entry.cm = 18'(1000 + c);
    entry.crc = jc_crc(entry.chan, entry.cm) ^ 8'h80;
    rx_jc_queue.push_back(entry);
  endfunction

  function automatic void push_bad_burst();
    int order[9];
    generator_bad_burst = 1'b0;
    repeat (300)
      push_bad_entry(11);
    order = '{13, 13, 13, 14, 15, 14, 16, 17, 16};
    foreach (order[i])
      push_bad_entry(order[i]);
  endfunction

  // Receive words made by the bench alone, for one channel
  function automatic void generator_step();
    bit          used;
    int          chan;
    logic [15:0] mask;
    logic [255:0] data;
    bit          pstart;
    jc_entry_t   entry;

    if (!random_percent(framer_density)) begin
      ln_rx_valid = 1'b0;
      ln_rx_pstart = 1'b0;
      ln_rx_data = '0;
      return;
    end
    pstart = (generator_word == 0);
    if (pstart) begin
      for (int c = 0; c < CHANNELS; c++)
        generator_schedule.cm[c] = 0;
      generator_schedule.cm[generator_chan] =
        (generator_period < generator_cm.size()) ? generator_cm[generator_period] : 0;
      for (int c = 0; c < CHANNELS; c++)
        generator_schedule.done[c] = 0;
      generator_schedule.block = 0;
    end
    data = '0;
    for (int half = 0; half < 2; half++) begin
      generator_schedule.next_block(used, chan, mask);
      for (int lane = 0; lane < BLOCK_BYTES; lane++)
        if (used && mask[lane]) begin
          data[8 * (16 * half + lane) +: 8] = client_byte(chan + generator_pattern, generator_index);
          generator_index++;
        end
    end
    ln_rx_valid = 1'b1;
    ln_rx_pstart = pstart;
    ln_rx_data = data;
    rx_model_word(pstart, data);

    // announce the next period's Cm early in this one
    if (generator_word == 16) begin
      entry.chan = 5'(generator_chan);
      entry.cm = 18'((generator_period + 1 < generator_cm.size()) ? generator_cm[generator_period + 1] : 0);
      entry.crc = jc_crc(entry.chan, entry.cm);
      rx_jc_queue.push_back(entry);
      if (generator_bad_burst)
        push_bad_burst();
    end
    generator_word++;
    if (generator_word == framer_period_words) begin
      generator_word = 0;
      generator_period++;
    end
  endfunction

  function automatic void request_step();
    tx_expect_t  e;
    bit          used;
    int          chan;
    logic [15:0] mask;

    ln_tx_req = 1'b0;
    ln_tx_pstart = 1'b0;
    if (!framer_on || framer_generate || !random_percent(framer_density))
      return;

    e = '0;
    e.cycle = 64'(framer_cycle);
    e.pstart = (framer_word == 0);
    if (e.pstart) begin
      if (jc_window)
        fail($sformatf("only %0d JC entries in the period before cycle %0d", jc_count, framer_cycle));
      tx_schedule.start_period(announced);
      jc_window = 1'b1;
      jc_pstart_cycle = framer_cycle;
      jc_count = 0;
      tx_periods++;
    end
    e.zero = srst_zero_window;
    e.block = 16'(tx_schedule.block);
    tx_schedule.next_block(used, chan, mask);
    e.used0 = used;
    e.chan0 = 5'(chan);
    e.mask0 = mask;
    tx_schedule.next_block(used, chan, mask);
    e.used1 = used;
    e.chan1 = 5'(chan);
    e.mask1 = mask;
    tx_expect.push_back(e);
    ln_tx_req = 1'b1;
    ln_tx_pstart = e.pstart;

    framer_word++;

    // a test may end one period early or late
    if (framer_word == framer_cut_words) begin
      framer_cut_words = 0;
      framer_word = 0;
    end else if (framer_word == framer_period_words + framer_extra_words) begin
      framer_extra_words = 0;
      framer_word = 0;
      if (framer_stop_at_end) begin
        framer_on = 1'b0;
        framer_stop_at_end = 1'b0;
      end
    end
  endfunction

  // The framer port is live from the fourth line clock edge after lrst_n rises
  int line_release_edges = 0;

  function automatic void framer_step();
    bit was_in_reset;

    framer_cycle++;
    framer_reset_cycles = lrst_n ? 0 : framer_reset_cycles + 1;
    was_in_reset = framer_in_reset;
    if (!lrst_n)
      line_release_edges = 4;
    else if (line_release_edges != 0)
      line_release_edges--;
    framer_in_reset = !lrst_n || line_release_edges != 0;
    if (framer_in_reset && !was_in_reset)
      model_line_reset();
    if (window_on)
      window_cycles++;

    // shift the loopback; stage 0 is loaded by the transmit check
    for (int i = LOOP_DELAY - 1; i > 0; i--) begin
      loop_valid[i] = loop_valid[i - 1];
      loop_pstart[i] = loop_pstart[i - 1];
      loop_data[i] = loop_data[i - 1];
    end
    loop_valid[0] = 1'b0;

    tx_output_step(was_in_reset);
    tx_jc_step();

    if (framer_in_reset) begin
      ln_tx_req = 1'b0;
      ln_tx_pstart = 1'b0;
      ln_rx_valid = 1'b0;
      ln_rx_pstart = 1'b0;
      ln_rx_data = '0;
      ln_rx_jc_valid = 1'b0;
      return;
    end

    if (framer_generate) begin
      generator_step();
    end else begin
      if (far_cycles != 0)
        far_loop_step();
      ln_rx_valid = loop_valid[LOOP_DELAY - 1];
      ln_rx_pstart = loop_valid[LOOP_DELAY - 1] && loop_pstart[LOOP_DELAY - 1];
      ln_rx_data = loop_valid[LOOP_DELAY - 1] ? loop_data[LOOP_DELAY - 1] : '0;
      if (loop_valid[LOOP_DELAY - 1])
        rx_model_word(loop_pstart[LOOP_DELAY - 1], loop_data[LOOP_DELAY - 1]);
    end
    rx_jc_drive();
    request_step();
  endfunction

  always @(negedge lclk_a) if (!framer_rate_b) framer_step();
  always @(negedge lclk_b) if (framer_rate_b) framer_step();

  // The block must launch ln_tx_valid on the framer's own clock
  always @(ln_tx_valid) begin
    realtime edge_time;
    edge_time = framer_rate_b ? posedge_b_time : posedge_a_time;
    if (lrst_n && framer_on && $realtime - edge_time > 0.002)
      fail($sformatf("ln_tx_valid changed %0.3f ns after the %s rising edge", $realtime - edge_time,
                     framer_rate_b ? "lclk_b" : "lclk_a"));
  end

  // Egress sink and the end-to-end scoreboard

  int   sink_ready_percent = 100;
  int   sink_stall = 0;
  bit   sink_ready = 1'b0;
  bit   sink_held = 1'b0;
  logic [255:0] sink_data_held;
  logic [31:0]  sink_keep_held;
  logic [4:0]   sink_dest_held;
  logic         sink_last_held;

  function automatic bit keep_contiguous(logic [31:0] keep);
    return keep != 0 && ((keep + 32'd1) & keep) == 0;
  endfunction

  // A full egress region drops whole 8-byte chunks, so each chunk that does
  // come out must be the next one of the demapped stream or a later one.
  function automatic void egress_chunks(logic [255:0] data, logic [31:0] keep, int c);
    for (int k = 0; k < 4 && keep[8 * k]; k++) begin
      bit found;
      found = 1'b0;
      while (!found && rx_count[c] != 0) begin
        logic [7:0] chunk[8];
        int length;
        length = (rx_count[c] < 8) ? rx_count[c] : 8;
        found = 1'b1;
        for (int i = 0; i < length; i++) begin
          chunk[i] = rx_pop(c);
          if (keep[8 * k + i] && chunk[i] != data[64 * k + 8 * i +: 8])
            found = 1'b0;
        end
        for (int i = length; i < 8; i++)
          if (keep[8 * k + i])
            found = 1'b0;
      end
      if (!found) begin
        fail($sformatf("channel %0d: egress chunk %016x is not a later chunk of the demapped stream", c,
                       data[64 * k +: 64]));
        rx_state[c] = STREAM_UNCHECKED;
        return;
      end
    end
  endfunction

  function automatic void egress_word(logic [255:0] data, logic [31:0] keep, int c, logic last);
    logic [7:0] value;
    logic [7:0] expected;

    if (keep != 32'hFFFF_FFFF) begin
      partial_words++;
      if (!keep_contiguous(keep))
        fail($sformatf("cl_out_tkeep %08x is not contiguous from byte 0", keep));
      if (!last)
        fail($sformatf("partial word of channel %0d without cl_out_tlast", c));
    end
    if (last)
      last_words++;
    if (rx_state[c] == STREAM_UNCHECKED || rx_state[c] == STREAM_RELOCK)
      return;
    if (rx_state[c] == STREAM_GAPS) begin
      egress_chunks(data, keep, c);
      return;
    end
    for (int i = 0; i < WORD_BYTES; i++) begin
      if (!keep[i])
        continue;
      value = data[8 * i +: 8];
      egress_bytes[c]++;
      if (rx_count[c] == 0) begin
        fail($sformatf("channel %0d: egress byte %0d was never demapped", c, egress_bytes[c]));
        return;
      end
      expected = rx_pop(c);
      rx_checked[c]++;
      if (value != expected)
        fail($sformatf("channel %0d: egress byte %0d is %02x, demapped %02x", c, egress_bytes[c],
                       value, expected));
      if (e2e_on[c]) begin
        e2e_checked[c]++;
        expected = (e2e_index[c] >= client_stop_index[c]) ? 8'h00 : client_byte(c, e2e_index[c]);
        if (value != expected)
          fail($sformatf("channel %0d: client byte %0d arrives as %02x, sent %02x", c, e2e_index[c],
                         value, expected));
        e2e_index[c]++;
      end
    end
    if (last) begin
      if (!rx_final_ok[c])
        fail($sformatf("cl_out_tlast on channel %0d while its received Cm is not 0", c));
      if (rx_count[c] != 0)
        fail($sformatf("cl_out_tlast on channel %0d with %0d demapped bytes still to come", c,
                       rx_count[c]));
    end
  endfunction

  function automatic void sink_step();
    if (sink_held) begin
      if (!cl_out_tvalid || cl_out_tdata != sink_data_held || cl_out_tkeep != sink_keep_held ||
          cl_out_tdest != sink_dest_held || cl_out_tlast != sink_last_held)
        fail("egress word changed before cl_out_tready");
    end
    if (client_reset_seen && cl_out_tvalid) begin
      if (sclk_srst_low >= 2)
        fail("cl_out_tvalid high while srst_n is low");
      if (sclk_lrst_low > SYNC_GRACE)
        fail("cl_out_tvalid high while lrst_n is low");
    end

    // Ready is drawn at every edge, in reset too. The draws share one
    // generator with the rest of the bench, and skipping one would shift the
    // traffic of every seed.
    if (sink_stall > 0) begin
      sink_stall--;
      sink_ready = 1'b0;
    end else begin
      sink_ready = random_percent(sink_ready_percent);
      if (sink_ready_percent < 100 && random_percent(1))
        sink_stall = random_range(4, 24);
    end
    cl_out_tready = sink_ready;

    sink_held = client_reset_seen && cl_out_tvalid && !sink_ready;
    sink_data_held = cl_out_tdata;
    sink_keep_held = cl_out_tkeep;
    sink_dest_held = cl_out_tdest;
    sink_last_held = cl_out_tlast;
    if (client_reset_seen && cl_out_tvalid && sink_ready) begin
      if (int'(cl_out_tdest) >= CHANNELS)
        fail($sformatf("cl_out_tdest %0d out of range", cl_out_tdest));
      else
        egress_word(cl_out_tdata, cl_out_tkeep, int'(cl_out_tdest), cl_out_tlast);
    end
  endfunction

  always @(negedge sclk) sink_step();

  function automatic void cn_period_expect();
    cn_expect_t e;
    if (!cn_check_on)
      return;
    for (int c = 0; c < CHANNELS; c++) begin
      e.cm[c] = 18'(rx_cm[c]);
      e.cn[c] = 26'(rx_cn[c]);
    end
    cn_expect.push_back(e);
  endfunction

  always @(negedge sclk) if (client_reset_seen) begin
    if (!cl_cn_valid) begin
      if (cn_position != 0 && cn_check_on)
        fail($sformatf("Cn burst stops after %0d channels", cn_position));
      cn_position = 0;
    end else if (cn_check_on) begin
      if (cn_position == 0) begin
        if (cn_expect.size() == 0) begin
          fail("Cn burst with no receive period to report");
          cn_check_on = 1'b0;
        end else begin
          cn_current = cn_expect.pop_front();
          cn_bursts++;
        end
      end
      if (cn_check_on) begin
        if (int'(cl_cn_chan) != cn_position)
          fail($sformatf("Cn entry for channel %0d where channel %0d was due", cl_cn_chan, cn_position));
        else if (cl_cn_cm != cn_current.cm[cn_position] || cl_cn_value != cn_current.cn[cn_position])
          fail($sformatf("Cn entry of channel %0d: Cm %0d Cn %0d, expected Cm %0d Cn %0d", cn_position,
                         cl_cn_cm, cl_cn_value, cn_current.cm[cn_position], cn_current.cn[cn_position]));
        cn_position++;
        if (cn_position == CHANNELS)
          cn_position = 0;
      end
    end
  end

  // AHB-Lite master, single transfers, driven at the falling edge of hclk

  realtime ahb_ready_time = -1.0;
  int      sweep_start_reads = 0;

  // The sweep flag rises no earlier than the line edge that takes the period
  // start, and it reaches the AHB side through a two-stage synchroniser. A
  // table read taken at the first hclk edge after that line edge therefore
  // cannot see it, and must not wait for the sweep.
  function automatic void check_sweep_start(logic [11:0] address, realtime accept_time, int waits);
    bit      tx_low;
    bit      rx_low;
    realtime start_edge;
    tx_low = address >= 12'h208 && address < 12'h200 + 16 * CHANNELS && address[3:0] == 4'h8;
    rx_low = address >= 12'h600 && address < 12'h600 + 8 * CHANNELS && address[2:0] == 3'h0;
    if (!tx_low && !rx_low)
      return;
    start_edge = tx_low ? tx_start_edge : rx_start_edge;
    if (accept_time <= start_edge || accept_time > start_edge + hclk_period)
      return;
    sweep_start_reads++;
    if (waits > 3)
      fail($sformatf("%s_TABLE_LO read taken %0.3f ns after the period start waited %0d cycles",
                     tx_low ? "TX" : "RX", accept_time - start_edge, waits));
  endfunction
  int      ahb_last_waits = 0;
  int      ahb_wait_max = 0;
  int      ahb_wait_limit = TABLE_WAIT_MAX;

  always @(negedge hclk) if (ahb_reset_seen) begin
    if (ahb_hresp !== 1'b0)
      fail("ahb_hresp is not OKAY");
    if (hclk_hrst_low >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hrdata !== '0))
      fail("AHB slave not idle while hrst_n is low");
  end

  // The simulator does not follow writes made inside a class into the
  // continuous logic that reads them, so the software class drives the
  // block's reset and AHB inputs through these copies and an event.
  logic       drive_lrst_n = 1'b0;
  logic       drive_srst_n = 1'b0;
  logic       drive_hrst_n = 1'b0;
  logic       drive_hsel = 1'b0;
  logic [11:0] drive_haddr = '0;
  logic [1:0] drive_htrans = 2'b00;
  logic       drive_hwrite = 1'b0;
  logic [2:0] drive_hsize = 3'd2;
  logic [31:0] drive_hwdata = '0;
  logic       drive_other_phase = 1'b0;
  logic       drive_other_ready = 1'b1;
  event       drive_inputs;

  always @(drive_inputs) begin
    lrst_n = drive_lrst_n;
    srst_n = drive_srst_n;
    hrst_n = drive_hrst_n;
    ahb_hsel = drive_hsel;
    ahb_haddr = drive_haddr;
    ahb_htrans = drive_htrans;
    ahb_hwrite = drive_hwrite;
    ahb_hsize = drive_hsize;
    ahb_hwdata = drive_hwdata;
    other_phase = drive_other_phase;
    other_ready = drive_other_ready;
  end

  // Bench state of a fresh run. A run of several tests sets it again
  // between them, while every reset is asserted and the clocks are stopped.
  function automatic void bench_state_start();
    tx_schedule = new();
    rx_schedule = new();
    generator_schedule = new();

    // client and scoreboards
    for (int c = 0; c < CHANNELS; c++) begin
      client_on[c] = 1'b0;
      accepted_words[c] = 0;
      client_stop_index[c] = 64'h7FFF_FFFF_FFFF_FFFF;
      tx_state[c] = STREAM_CHECKED;
      rx_state[c] = STREAM_CHECKED;
      tx_next_index[c] = 0;
      underflow_ok[c] = 1'b0;
      underflow_bytes[c] = 0;
      e2e_on[c] = 1'b0;
      e2e_index[c] = 0;
      egress_bytes[c] = 0;
      tx_checked[c] = 0;
      rx_checked[c] = 0;
      e2e_checked[c] = 0;
      tx_at_resume[c] = 0;
      e2e_at_resume[c] = 0;
      drains_done[c] = 0;
      resumes_done[c] = 0;
      tx_zero_announcements[c] = 0;
      jc_captured[c] = 0;
      cn_moved[c] = 1'b0;
      cn_raised[c] = 1'b0;
      rx_clear(c);
      window_need[c] = 0;
    end
    client_idle_percent = 0;
    client_next = 0;
    client_valid = 1'b0;
    client_chan = 0;
    client_tready_sampled = 1'b0;
    client_force_pending = 1'b0;
    client_force_chan = 0;
    client_force_active = 1'b0;
    client_force_accepted = 1'b0;
    client_after_srst = 1'b0;
    client_full_pending = 1'b0;
    client_full_chan = 0;
    for (int s = 0; s < 8; s++)
      for (int o = 0; o < 32; o++)
        region_cover[s][o] = 1'b0;

    // settings as written and as applied
    for (int c = 0; c < CHANNELS; c++) begin
      app_tx_en[c] = 1'b0;
      app_rx_en[c] = 1'b0;
      app_positions[c] = 0;
      app_size_log2[c] = 2;
      app_nominal[c] = 0;
      written_tx_en[c] = 1'b0;
      written_rx_en[c] = 1'b0;
      written_base[c] = 0;
      written_size_log2[c] = 2;
      written_nominal[c] = 0;
    end
    app_rate_b = 1'b0;
    app_entries = 40;
    app_slot_blocks = 8;
    written_rate_b = 1'b0;
    written_slot_blocks = 238;
    for (int e = 0; e < MAX_ENTRIES; e++) begin
      app_cal_used[e] = 1'b0;
      app_cal_chan[e] = 0;
      written_cal_used[e] = 1'b0;
      written_cal_chan[e] = 0;
    end

    // framer, loopback and receive generator
    framer_cycle = 0;
    framer_reset_cycles = 0;
    framer_in_reset = 1'b0;
    line_release_edges = 0;
    tx_start_edge = -100.0;
    rx_start_edge = -100.0;
    framer_rate_b = 1'b0;
    framer_on = 1'b0;
    framer_stop_at_end = 1'b0;
    framer_generate = 1'b0;
    framer_density = 75;
    framer_period_words = 160;
    framer_cut_words = 0;
    framer_extra_words = 0;
    late_period_ok = 1'b0;
    tx_periods = 0;
    rx_periods = 0;
    srst_zero_window = 1'b0;
    far_cycles = 0;
    for (int i = 0; i < FAR_RING; i++) begin
      far_valid[i] = 1'b0;
      far_jc_valid[i] = 1'b0;
    end
    far_jc_new = 1'b0;
    tamper_crc_chan = -1;
    tamper_extra_chan = -1;
    tamper_drop_chan = -1;
    tamper_done = 0;
    rx_jc_last_cycle = -1000;
    generator_cm.delete();
    generator_chan = 0;
    generator_period = 0;
    generator_pattern = 0;
    generator_bad_burst = 1'b0;
    generator_word = 0;
    generator_index = 0;

    // checks and figures
    jc_count = 0;
    jc_bursts = 0;
    jc_capture_armed = 1'b0;
    jc_capturing = 1'b0;
    watch_chan = -1;
    watch_lead_min = 0;
    watch_wait_max = 0;
    latency_max = 0;
    latency_min = 1000;
    tx_words = 0;
    tx_data_bytes = 0;
    checked_bytes = 0;
    rx_words = 0;
    partial_words = 0;
    last_words = 0;
    window_on = 1'b0;
    window_cycles = 0;
    window_tx_words = 0;
    window_rx_words = 0;
    cn_check_on = 1'b1;
    cn_bursts = 0;
    sink_ready_percent = 100;
    sink_stall = 0;
    ahb_ready_time = -1.0;
    sweep_start_reads = 0;
    ahb_wait_max = 0;
    ahb_wait_limit = TABLE_WAIT_MAX;
    model_line_reset();
  endfunction

  // Software and the test sequences. A class keeps them out of line, so
  // the simulator compiles each sequence once.

  class software;

    task automatic set_resets(logic line, logic client, logic ahb);
      drive_lrst_n = line;
      drive_srst_n = client;
      drive_hrst_n = ahb;
      -> drive_inputs;
      #0;
    endtask

    function automatic void plan_clear(bit rate_b, int slot_blocks);
      cfg_rate_b = rate_b;
      cfg_slot_blocks = slot_blocks;
      for (int e = 0; e < MAX_ENTRIES; e++) begin
        cfg_cal_used[e] = 1'b0;
        cfg_cal_chan[e] = 0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_tx_en[c] = 1'b0;
        cfg_rx_en[c] = 1'b0;
        cfg_base[c] = 0;
        cfg_size_log2[c] = 2;
        cfg_nominal[c] = 0;
      end
    endfunction

    function automatic void plan_entry(int e, int c);
      cfg_cal_used[e] = 1'b1;
      cfg_cal_chan[e] = c;
    endfunction

    function automatic void plan_channel(int c, int base, int size_log2);
      cfg_tx_en[c] = 1'b1;
      cfg_rx_en[c] = 1'b1;
      cfg_base[c] = base;
      cfg_size_log2[c] = size_log2;
    endfunction

    function automatic longint plan_positions(int c);
      int slots;
      int entries;
      slots = 0;
      entries = cfg_rate_b ? 80 : 40;
      for (int e = 0; e < entries; e++)
        if (cfg_cal_used[e] && cfg_cal_chan[e] == c)
          slots++;
      return longint'(BLOCK_BYTES) * slots * cfg_slot_blocks;
    endfunction

    // Nominal Cn at a share of P, in thousandths, plus a fraction so that the
    // carried fraction moves Cm
    function automatic void plan_nominal(int c, int permille, int fraction);
      cfg_nominal[c] = int'(plan_positions(c) * permille * 256 / 1000) + fraction;
    endfunction

    // Every channel on the whole calendar, equal regions
    function automatic void plan_uniform(bit rate_b, int slot_blocks, int channels,
                                         int size_log2, int permille);
      int entries;
      plan_clear(rate_b, slot_blocks);
      entries = rate_b ? 80 : 40;
      for (int e = 0; e < entries; e++)
        plan_entry(e, e % channels);
      for (int c = 0; c < channels; c++) begin
        plan_channel(c, c << size_log2, size_log2);
        plan_nominal(c, permille, 77 + 5 * c);
      end
    endfunction

    // Every channel on the calendar with regions sized by the specification's
    // table: at rate A 16 one-slot channels in 4 words and 8 three-slot
    // channels in 8 words (128 words), at rate B 8 four-slot and 16
    // three-slot channels in 4 words
    function automatic void plan_spread(bit rate_b, int slot_blocks, int permille);
      int base;
      plan_clear(rate_b, slot_blocks);
      if (rate_b) begin
        for (int e = 0; e < 80; e++)
          plan_entry(e, e % CHANNELS);
      end else begin
        for (int e = 0; e < 40; e++)
          plan_entry(e, (e < CHANNELS) ? e : CHANNELS - 8 + (e - CHANNELS) % 8);
      end
      base = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        int size_log2;
        size_log2 = (!rate_b && c >= CHANNELS - 8) ? 3 : 2;
        plan_channel(c, base, size_log2);
        plan_nominal(c, permille, 77 + 5 * c);
        base += 1 << size_log2;
      end
    endfunction

    // Copies the block takes on APPLY: the rate and calendar only with every
    // channel stopped, the enables of every channel, a channel's region and
    // nominal Cn only while it is stopped
    function automatic void mirror_apply();
      bit all_stopped;
      all_stopped = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (app_tx_en[c] || app_rx_en[c])
          all_stopped = 1'b0;
      if (all_stopped) begin
        app_rate_b = written_rate_b;
        app_entries = written_rate_b ? 80 : 40;
        app_slot_blocks = written_slot_blocks;
        for (int e = 0; e < MAX_ENTRIES; e++) begin
          app_cal_used[e] = written_cal_used[e];
          app_cal_chan[e] = written_cal_chan[e];
        end
        tx_schedule.set_calendar(app_entries, app_slot_blocks, app_cal_used, app_cal_chan);
        rx_schedule.set_calendar(app_entries, app_slot_blocks, app_cal_used, app_cal_chan);
        for (int c = 0; c < CHANNELS; c++)
          app_positions[c] = tx_schedule.positions[c];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (!app_tx_en[c] && !app_rx_en[c]) begin
          app_size_log2[c] = written_size_log2[c];
          app_nominal[c] = written_nominal[c];
        end
        if (!app_tx_en[c] && written_tx_en[c])
          channel_started(c);
        app_tx_en[c] = written_tx_en[c];
        app_rx_en[c] = written_rx_en[c];
      end
    endfunction

    function automatic void mirror_line_reset();
      for (int e = 0; e < MAX_ENTRIES; e++)
        app_cal_used[e] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        app_tx_en[c] = 1'b0;
        app_rx_en[c] = 1'b0;
      end
      tx_schedule.set_calendar(app_entries, app_slot_blocks, app_cal_used, app_cal_chan);
      rx_schedule.set_calendar(app_entries, app_slot_blocks, app_cal_used, app_cal_chan);
      for (int c = 0; c < CHANNELS; c++)
        app_positions[c] = 0;
    endfunction

    // AHB-Lite master tasks

    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, input logic [2:0] size = 3'd2);
      int waits;
      realtime accept_time;
      if ($realtime != ahb_ready_time)
        @(negedge hclk);
      drive_hsel = 1'b1;
      drive_haddr = address;
      drive_htrans = 2'b10;
      drive_hwrite = write;
      drive_hsize = size;
      -> drive_inputs;
      accept_time = $realtime + hclk_period / 2.0;
      @(negedge hclk);
      drive_htrans = 2'b00;
      drive_hwdata = wdata;
      -> drive_inputs;
      waits = 0;
      while (ahb_hreadyout !== 1'b1) begin
        waits++;
        if (waits > 4 * TABLE_WAIT_MAX) begin
          fail($sformatf("AHB transfer to %03x waits for ever", address));
          break;
        end
        @(negedge hclk);
      end
      ahb_last_waits = waits;
      if (waits > ahb_wait_max)
        ahb_wait_max = waits;
      if (!write)
        check_sweep_start(address, accept_time, waits);
      if (waits > ahb_wait_limit)
        fail($sformatf("AHB transfer to %03x waited %0d cycles", address, waits));
      rdata = ahb_hrdata;
      if (!write && $isunknown(rdata))
        fail($sformatf("AHB read of %03x returns unknown bits", address));
      ahb_ready_time = $realtime;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      ahb_transfer(1'b1, address, data, unused);
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
      ahb_transfer(1'b0, address, '0, data);
    endtask

    task automatic ahb_expect(input logic [11:0] address, input logic [31:0] mask,
                              input logic [31:0] expected, input string what);
      logic [31:0] data;
      ahb_read(address, data);
      if ((data & mask) != expected)
        fail($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", what, address,
                       data, expected, mask));
    endtask

    // Transfers that are not ours. The address phase to another slave comes
    // first, and ours waits behind that slave's data phase with hready low,
    // while the other slave's write data would start an apply.
    task automatic bus_foreign_checks();
      logic [31:0] enable_value;
      ahb_read(ADDR_IRQ_ENABLE, enable_value);

      @(negedge hclk);
      drive_hsel = 1'b0;
      drive_haddr = ADDR_IRQ_ENABLE;
      drive_htrans = 2'b10;
      drive_hwrite = 1'b1;
      drive_hsize = 3'd2;
      -> drive_inputs;

      @(negedge hclk);
      drive_other_phase = 1'b1;
      drive_other_ready = 1'b0;
      drive_hwdata = 32'hFFFF_FFFF;
      drive_hsel = 1'b1;
      drive_haddr = ADDR_APPLY;
      drive_htrans = 2'b10;
      -> drive_inputs;
      repeat (3) @(negedge hclk);
      drive_other_ready = 1'b1;
      -> drive_inputs;

      @(negedge hclk);
      drive_other_phase = 1'b0;
      drive_hsel = 1'b0;
      drive_htrans = 2'b00;
      drive_hwdata = 32'h0;
      -> drive_inputs;
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1)
        fail("APPLY write behind a stalled slave waits");

      // an IDLE transfer with hsel high
      drive_hsel = 1'b1;
      drive_haddr = ADDR_IRQ_ENABLE;
      drive_htrans = 2'b00;
      drive_hwrite = 1'b1;
      -> drive_inputs;
      @(negedge hclk);
      drive_hsel = 1'b0;
      drive_hwdata = 32'h1F;
      -> drive_inputs;
      @(negedge hclk);
      drive_hwdata = 32'h0;
      -> drive_inputs;
      ahb_ready_time = -1.0;

      ahb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, enable_value, "IRQ_ENABLE after transfers to another slave");
      ahb_expect(ADDR_STATUS, 32'h1, 32'h0, "APPLY_BUSY after an APPLY write of 0");
      ahb_expect(ADDR_IRQ_STATUS, 32'h1, 32'h0, "APPLY_DONE after an APPLY write of 0");
      begin
        logic [31:0] unused;
        ahb_transfer(1'b0, ADDR_ID, '0, unused, 3'd1);
        if (unused != 0)
          fail($sformatf("halfword read of ID returns %08x", unused));
      end
    endtask

    // Every settings register reads back what software wrote
    task automatic registers_read_back();
      logic [31:0] value;
      value = '0;
      value[0] = written_rate_b;
      value[15:8] = 8'(written_slot_blocks);
      ahb_expect(ADDR_CTRL, 32'hFFFF_FFFF, value, "CTRL read back");
      for (int i = 0; i < 20; i++) begin
        value = '0;
        for (int k = 0; k < 4; k++) begin
          value[8 * k + 7] = written_cal_used[4 * i + k];
          value[8 * k +: 5] = 5'(written_cal_chan[4 * i + k]);
        end
        ahb_expect(addr_cal(i), 32'hFFFF_FFFF, value, $sformatf("CAL[%0d] read back", i));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        value = '0;
        value[6:0] = 7'(written_base[c]);
        value[10:8] = 3'(written_size_log2[c]);
        value[16] = written_tx_en[c];
        value[17] = written_rx_en[c];
        ahb_expect(addr_ch_cfg(c), 32'hFFFF_FFFF, value, $sformatf("CH_CFG[%0d] read back", c));
        ahb_expect(addr_ch_nominal(c), 32'hFFFF_FFFF, 32'(written_nominal[c]),
                   $sformatf("CH_NOMINAL[%0d] read back", c));
      end
    endtask

    // Settings written while APPLY_BUSY is high are ignored
    task automatic busy_writes_ignored();
      logic [31:0] value;
      int polls;
      ahb_write(ADDR_APPLY, 32'h1);
      ahb_write(ADDR_CTRL, {16'd0, 8'(written_slot_blocks + 1), 7'd0, !written_rate_b});
      ahb_write(addr_cal(0), ~32'h0);
      ahb_write(addr_ch_cfg(0), 32'h0000_0733);
      ahb_write(addr_ch_nominal(0), 32'h0123_4567);
      ahb_write(ADDR_DRAIN, 32'h1);
      ahb_read(ADDR_APPLY, value);
      if (!value[0])
        fail("APPLY reads idle right after the apply, so the busy writes were not checked");
      polls = 0;
      do begin
        ahb_read(ADDR_STATUS, value);
        polls++;
      end while (value[0] && polls < 200);
      ahb_write(ADDR_IRQ_STATUS, 32'h1);
      mirror_apply();
      ahb_expect(ADDR_DRAIN, 32'hFFFF_FFFF, 32'h0, "DRAIN written while APPLY_BUSY");
      registers_read_back();
    endtask

    // Software sequences

    task automatic wait_line_cycles(int cycles);
      repeat (cycles) begin
        if (framer_rate_b)
          @(negedge lclk_b);
        else
          @(negedge lclk_a);
      end
    endtask

    task automatic wait_tx_periods(int count);
      int target;
      realtime limit;
      target = tx_periods + count;
      limit = $realtime + (count + 2) * framer_period_words * 2.0 * lclk_b_period + 2000.0;
      while (tx_periods < target && $realtime < limit)
        wait_line_cycles(16);
      if (tx_periods < target)
        fail("transmit periods stopped");
    endtask

    task automatic wait_rx_periods(int count);
      int target;
      realtime limit;
      target = rx_periods + count;
      limit = $realtime + (count + 2) * framer_period_words * 2.0 * lclk_b_period + 2000.0;
      while (rx_periods < target && $realtime < limit)
        wait_line_cycles(16);
      if (rx_periods < target)
        fail("receive periods stopped");
    endtask

    task automatic write_channel(int c);
      logic [31:0] value;
      value = '0;
      value[6:0] = 7'(cfg_base[c]);
      value[10:8] = 3'(cfg_size_log2[c]);
      value[16] = cfg_tx_en[c];
      value[17] = cfg_rx_en[c];
      ahb_write(addr_ch_cfg(c), value);
      written_tx_en[c] = cfg_tx_en[c];
      written_rx_en[c] = cfg_rx_en[c];
      written_base[c] = cfg_base[c];
      written_size_log2[c] = cfg_size_log2[c];
    endtask

    task automatic write_settings();
      logic [31:0] value;
      value = '0;
      value[0] = cfg_rate_b;
      value[15:8] = 8'(cfg_slot_blocks);
      ahb_write(ADDR_CTRL, value);
      written_rate_b = cfg_rate_b;
      written_slot_blocks = cfg_slot_blocks;
      for (int i = 0; i < 20; i++) begin
        value = '0;
        for (int k = 0; k < 4; k++) begin
          value[8 * k + 7] = cfg_cal_used[4 * i + k];
          value[8 * k +: 5] = 5'(cfg_cal_chan[4 * i + k]);
        end
        ahb_write(addr_cal(i), value);
      end
      for (int e = 0; e < MAX_ENTRIES; e++) begin
        written_cal_used[e] = cfg_cal_used[e];
        written_cal_chan[e] = cfg_cal_chan[e];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        write_channel(c);
        ahb_write(addr_ch_nominal(c), 32'(cfg_nominal[c]));
        written_nominal[c] = cfg_nominal[c];
      end
    endtask

    task automatic apply();
      logic [31:0] status;
      int polls;
      ahb_write(ADDR_APPLY, 32'h1);
      polls = 0;
      do begin
        ahb_read(ADDR_STATUS, status);
        polls++;
      end while (status[0] && polls < 200);
      if (status[0])
        fail("APPLY_BUSY stays high");
      ahb_expect(ADDR_IRQ_STATUS, 32'h1, 32'h1, "APPLY_DONE after the apply");
      ahb_write(ADDR_IRQ_STATUS, 32'h1);
      mirror_apply();
    endtask

    task automatic start_framer(bit rate_b);
      framer_rate_b = rate_b;
      framer_period_words = longint'(app_entries) * app_slot_blocks / 2;
      framer_word = 0;
      framer_stop_at_end = 1'b0;
      framer_on = 1'b1;
    endtask

    task automatic stop_framer();
      realtime limit;
      framer_stop_at_end = 1'b1;
      limit = $realtime + 4.0 * framer_period_words * lclk_b_period + 100.0;
      while (framer_on && $realtime < limit)
        wait_line_cycles(4);
      if (framer_on)
        fail("bench: framer does not stop");
      wait_line_cycles(LATENCY + LOOP_DELAY + 8);
    endtask

    task automatic clients_on(bit [CHANNELS-1:0] channels);
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c]) begin
          client_on[c] = 1'b1;
          e2e_on[c] = 1'b1;
        end
    endtask

    // Drain the given channels: DRAIN bits are applied at random points after
    // a transmit JC burst, then we wait for DRAINED, for a received Cm of 0
    // and for RX_EMPTY, and every accepted byte must have come out
    task automatic drain(bit [CHANNELS-1:0] channels, bit random_points);
      logic [31:0] value;
      logic [31:0] drain_bits;
      bit [CHANNELS-1:0] done;
      realtime limit;
      int bursts;

      for (int c = 0; c < CHANNELS; c++)
        if (channels[c])
          tx_bound_on[c] = 1'b0;
      drain_bits = '0;
      if (random_points) begin
        for (int group = 0; group < 4; group++) begin
          bursts = jc_bursts;
          while (jc_bursts == bursts && framer_on)
            wait_line_cycles(8);
          wait_line_cycles(random_range(0, int'(framer_period_words)));
          for (int c = group; c < CHANNELS; c += 4)
            if (channels[c])
              drain_bits[c] = 1'b1;
          ahb_write(ADDR_DRAIN, drain_bits);
          apply();
        end
      end else begin
        drain_bits = channels;
        ahb_write(ADDR_DRAIN, drain_bits);
        apply();
      end

      limit = $realtime + 30.0 * framer_period_words * lclk_b_period + 4000.0;
      do begin
        ahb_read(ADDR_DRAINED, value);
      end while ((value & channels) != channels && $realtime < limit);
      if ((value & channels) != channels) begin
        fail($sformatf("DRAINED reads %08x waiting for %08x", value, channels));
        for (int c = 0; c < CHANNELS; c++)
          if (channels[c] && !value[c] && tx_state[c] == STREAM_CHECKED)
            $display("channel %0d: %0d of %0d client bytes on the line, last Cm %0d", c,
                     tx_next_index[c], accepted_bytes(c), announced[c]);
        return;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (!channels[c])
          continue;
        tx_expect_zero[c] = 1'b1;
        if (cl_in_space[c])
          fail($sformatf("cl_in_space of drained channel %0d is high", c));
        if (tx_state[c] == STREAM_CHECKED && tx_next_index[c] != accepted_bytes(c))
          fail($sformatf("channel %0d drained after %0d bytes on the line, the client gave %0d", c,
                         tx_next_index[c], accepted_bytes(c)));
      end

      done = '0;
      do begin
        for (int c = 0; c < CHANNELS; c++)
          if (channels[c] && !done[c]) begin
            ahb_read(addr_rx_table_lo(c), value);
            ahb_read(addr_rx_table_hi(c), value);
            if (value[17:0] == 0)
              done[c] = 1'b1;
          end
        ahb_read(ADDR_RX_EMPTY, value);
      end while ((done != channels || (value & channels) != channels) && $realtime < limit);
      if (done != channels || (value & channels) != channels) begin
        fail($sformatf("receive side does not empty: RX_EMPTY %08x, Cm 0 on %08x", value, done));
        return;
      end
      wait_line_cycles(40);

      // the TX table of a drained channel shows Cm 0 and its drained bit
      if (framer_on && channels != 0) begin
        int c;
        c = 0;
        while (c < CHANNELS - 1 && !(channels[c] && app_tx_en[c]))
          c++;
        wait_tx_periods(1);
        wait_line_cycles(120);
        ahb_expect(addr_tx_table_lo(c), 32'h3FFFF, 32'h0, $sformatf("TX_TABLE Cm of drained channel %0d", c));
        ahb_expect(addr_tx_table_hi(c), 32'h3000, 32'h2000, $sformatf("TX_TABLE flags of drained channel %0d", c));
      end

      for (int c = 0; c < CHANNELS; c++) begin
        if (!channels[c] || rx_state[c] != STREAM_CHECKED)
          continue;
        if (rx_count[c] != 0)
          fail($sformatf("channel %0d empty with %0d demapped bytes not delivered", c, rx_count[c]));
        if (e2e_on[c] && tx_state[c] == STREAM_CHECKED && e2e_index[c] != accepted_bytes(c))
          fail($sformatf("channel %0d delivered %0d client bytes of %0d", c, e2e_index[c], accepted_bytes(c)));
        if (window_need[c] > egress_bytes[c] && window_need[c] != 0)
          fail($sformatf("channel %0d: bytes of the throughput window are missing", c));
      end
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c])
          drains_done[c]++;
    endtask

    // After a drain: every stream restarts checked at the client's next byte
    task automatic restart_scoreboard(bit [CHANNELS-1:0] channels);
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c]) begin
          tx_state[c] = STREAM_CHECKED;
          tx_next_index[c] = accepted_bytes(c);
          rx_state[c] = STREAM_CHECKED;
          rx_clear(c);
          e2e_index[c] = accepted_bytes(c);
          e2e_on[c] = client_on[c];
        end
    endtask

    task automatic resume(bit [CHANNELS-1:0] channels);
      longint words_before[CHANNELS];
      for (int c = 0; c < CHANNELS; c++)
        words_before[c] = accepted_words[c];
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c]) begin
          channel_started(c);
          resumes_done[c]++;
          tx_at_resume[c] = tx_checked[c];
          e2e_at_resume[c] = e2e_checked[c];
        end
      ahb_write(ADDR_DRAIN, 32'h0);
      apply();
      repeat (RELEASE_GRACE) @(negedge sclk);
      // a client that is already on may have filled the drained region
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && app_tx_en[c] && !cl_in_space[c] && client_on[c] &&
            accepted_words[c] - words_before[c] < (1 << app_size_log2[c]))
          fail($sformatf("cl_in_space of channel %0d closed after the resume", c));
    endtask

    task automatic stop_channels();
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_tx_en[c] = 1'b0;
        cfg_rx_en[c] = 1'b0;
        write_channel(c);
      end
      apply();
    endtask

    // Rate switch or calendar change as the specification orders it: drain,
    // stop, apply the new settings with the line quiet, start, resume
    task automatic reconfigure(bit rate_b, bit [CHANNELS-1:0] next_channels, bit random_points);
      bit [CHANNELS-1:0] running;
      logic [31:0] status;
      int polls;
      bit rate_change;

      running = '0;
      for (int c = 0; c < CHANNELS; c++)
        running[c] = app_tx_en[c];
      drain(running, random_points);
      restart_scoreboard(running);

      // the new plan is already in cfg; keep it aside while we stop
      begin
        bit keep_tx[CHANNELS];
        bit keep_rx[CHANNELS];
        for (int c = 0; c < CHANNELS; c++) begin
          keep_tx[c] = cfg_tx_en[c];
          keep_rx[c] = cfg_rx_en[c];
        end
        stop_channels();
        rate_change = (rate_b != app_rate_b) ||
                      (longint'(rate_b ? 80 : 40) * cfg_slot_blocks != longint'(app_entries) * app_slot_blocks);
        if (rate_change)
          stop_framer();
        write_settings();
        apply();
        if (rate_change) begin
          polls = 0;
          do begin
            ahb_read(ADDR_STATUS, status);
            polls++;
          end while (status[1] != rate_b && polls < 100);
          if (status[1] != rate_b)
            fail("STATUS.RATE_ACTIVE does not follow the new rate");
          start_framer(rate_b);
          wait_line_cycles(64);
        end
        for (int c = 0; c < CHANNELS; c++) begin
          cfg_tx_en[c] = keep_tx[c];
          cfg_rx_en[c] = keep_rx[c];
          if (cfg_tx_en[c] || cfg_rx_en[c])
            write_channel(c);
        end
      end
      ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR, 32'h0, "PERIOD_ERROR once the new calendar runs");
      ahb_write(ADDR_IRQ_STATUS, 32'h1F);
      resume(next_channels);
      clients_on(next_channels);
    endtask

    task automatic power_up(real length);
      set_resets(1'b0, 1'b0, 1'b0);
      #(length);
      set_resets(1'b1, 1'b1, 1'b1);
      repeat (8) @(negedge hclk);
      ahb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
      ahb_expect(ADDR_CTRL, 32'hFFFF, 32'd238 << 8, "CTRL reset value");
    endtask

    // Bring up a plan from reset: settings, apply, framer, clients
    task automatic bring_up(bit [CHANNELS-1:0] channels);
      write_settings();
      ahb_write(ADDR_IRQ_ENABLE, 32'h1E);
      apply();
      begin
        logic [31:0] status;
        ahb_read(ADDR_STATUS, status);
        if (status[1] != cfg_rate_b)
          fail("STATUS.RATE_ACTIVE differs from the applied rate");
      end
      start_framer(cfg_rate_b);
      clients_on(channels);
    endtask

    task automatic final_checks(logic [31:0] allowed_irq);
      logic [31:0] value;
      ahb_read(ADDR_IRQ_STATUS, value);
      if ((value & ~allowed_irq & 32'h1E) != 0)
        fail($sformatf("IRQ_STATUS reads %08x at the end", value));
      if (!allowed_irq[IRQ_OVERFLOW])
        ahb_expect(ADDR_OVERFLOW, 32'hFFFF_FFFF, 32'h0, "OVERFLOW at the end");
      if (!allowed_irq[IRQ_UNDERFLOW])
        ahb_expect(ADDR_UNDERFLOW, 32'hFFFF_FFFF, 32'h0, "UNDERFLOW at the end");
      if (!allowed_irq[IRQ_JC_ERROR])
        ahb_expect(ADDR_JC_ERROR, 32'hFFFF_FFFF, 32'h0, "JC_ERROR at the end");
      ahb_expect(ADDR_RX_OVERFLOW, 32'hFFFF_FFFF, 32'h0, "RX_OVERFLOW at the end");
      if (cn_check_on && cn_expect.size() > 2)
        fail($sformatf("%0d receive periods have no Cn burst", cn_expect.size()));
      if (tx_words == 0)
        fail("no transmit word was checked");
      $display("tx words %0d, rx words %0d, data bytes %0d, Cn bursts %0d, longest AHB wait %0d",
               tx_words, rx_words, tx_data_bytes, cn_bursts, ahb_wait_max);
    endtask

    // Throughput window: the framer requests in every cycle
    task automatic throughput_window(int cycles, output real tx_ratio, output real rx_ratio);
      framer_density = 100;
      wait_line_cycles(LATENCY + LOOP_DELAY + 4);
      window_cycles = 0;
      window_tx_words = 0;
      window_rx_words = 0;
      window_on = 1'b1;
      wait_line_cycles(cycles);
      window_on = 1'b0;
      framer_density = 75;
      tx_ratio = real'(window_tx_words) / real'(window_cycles);
      rx_ratio = real'(window_rx_words) / real'(window_cycles);
      for (int c = 0; c < CHANNELS; c++)
        window_need[c] = egress_bytes[c] + rx_count[c];
    endtask

    // Tests

    task automatic test_workload();
      real tx_a;
      real rx_a;
      real tx_b;
      real rx_b;
      bit [CHANNELS-1:0] all;

      all = '1;
      power_up(150.0);
      plan_uniform(1'b0, 8, CHANNELS, 2, 680);
      bring_up(all);
      wait_tx_periods(4);
      throughput_window(1200, tx_a, rx_a);
      wait_tx_periods(1);

      plan_uniform(1'b1, 8, CHANNELS, 2, 900);
      reconfigure(1'b1, all, 1'b1);
      wait_tx_periods(4);
      throughput_window(1000, tx_b, rx_b);
      wait_tx_periods(1);
      drain(all, 1'b0);
      final_checks(32'h0);

      // every byte of the windows came out checked, or the drain said otherwise
      $display("FIGURE tx_gbps_rate_a %0.1f", 256.0 * tx_a * 1.0625);
      $display("FIGURE rx_gbps_rate_a %0.1f", 256.0 * rx_a * 1.0625);
      $display("FIGURE tx_gbps_rate_b %0.1f", 256.0 * tx_b * 0.625);
      $display("FIGURE rx_gbps_rate_b %0.1f", 256.0 * rx_b * 0.625);
      $display("FIGURE mapper_latency_cycles %0d", latency_max);
      if (latency_min != LATENCY)
        fail($sformatf("shortest mapper latency %0d cycles", latency_min));
    endtask

    // What a run checked on each channel and direction
    task automatic traffic_summary(bit [CHANNELS-1:0] channels, int drains, int resumes);
      longint tx_total;
      longint rx_total;
      longint e2e_total;
      longint tx_after;
      longint e2e_after;
      longint tx_fewest;
      longint e2e_fewest;
      int     count;

      tx_total = 0;
      rx_total = 0;
      e2e_total = 0;
      tx_after = 0;
      e2e_after = 0;
      tx_fewest = -1;
      e2e_fewest = -1;
      count = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (!channels[c])
          continue;
        count++;
        tx_total += tx_checked[c];
        rx_total += rx_checked[c];
        e2e_total += e2e_checked[c];
        tx_after += tx_checked[c] - tx_at_resume[c];
        e2e_after += e2e_checked[c] - e2e_at_resume[c];
        if (tx_fewest < 0 || tx_checked[c] < tx_fewest)
          tx_fewest = tx_checked[c];
        if (e2e_fewest < 0 || e2e_checked[c] < e2e_fewest)
          e2e_fewest = e2e_checked[c];
        if (drains_done[c] < drains || resumes_done[c] < resumes)
          fail($sformatf("channel %0d was drained %0d and resumed %0d times, expected %0d and %0d", c,
                         drains_done[c], resumes_done[c], drains, resumes));
        if (tx_checked[c] == tx_at_resume[c])
          fail($sformatf("channel %0d: no transmit byte checked after its last resume", c));
        if (e2e_checked[c] == e2e_at_resume[c])
          fail($sformatf("channel %0d: no received byte checked after its last resume", c));
        $display("channel %0d: transmit %0d bytes, receive %0d bytes (%0d after the last resume)", c,
                 tx_checked[c], e2e_checked[c], e2e_checked[c] - e2e_at_resume[c]);
      end
      $display("%0d channels, each drained %0d times and resumed %0d times", count, drains, resumes);
      $display("transmit: %0d bytes checked against the client sequence, %0d after the last resume, at least %0d a channel",
               tx_total, tx_after, tx_fewest);
      $display("receive: %0d bytes checked against the demapped stream, %0d against the client sequence, %0d after the last resume, at least %0d a channel",
               rx_total, e2e_total, e2e_after, e2e_fewest);
    endtask

    task automatic test_switch(bit from_b);
      bit [CHANNELS-1:0] all;
      all = '1;
      power_up(150.0);
      plan_spread(from_b, 9, from_b ? 880 : 650);
      bring_up(all);
      wait_tx_periods(4);

      plan_spread(!from_b, 8, from_b ? 650 : 880);
      reconfigure(!from_b, all, 1'b1);
      wait_tx_periods(4);

      // and back, so that each run crosses the mux both ways
      plan_spread(from_b, 8, from_b ? 880 : 650);
      reconfigure(from_b, all, 1'b1);
      wait_tx_periods(3);
      drain(all, 1'b1);
      traffic_summary(all, 3, 2);
      final_checks(32'h0);
    endtask

    // Reset of one domain alone, at a given time in traffic

    task automatic reapply_after_reset();
      write_settings();
      apply();
      ahb_expect(ADDR_STATUS, 32'hC, 32'h0, "STATUS in-reset bits after the reset");
    endtask

    task automatic hclk_reset(real length);
      logic [31:0] value;
      @(negedge hclk);
      set_resets(lrst_n, srst_n, 1'b0);
      #(length);
      @(negedge hclk);
      set_resets(lrst_n, srst_n, 1'b1);

      // read in the first cycle that the slave is live
      repeat (4) @(negedge hclk);
      ahb_ready_time = $realtime;
      ahb_read(ADDR_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID reads %08x in the first cycle after hrst_n", value));
      ahb_expect(ADDR_IRQ_STATUS, 32'h1F, 32'h0, "IRQ_STATUS after hrst_n");
      ahb_expect(ADDR_CTRL, 32'hFFFF, 32'd238 << 8, "CTRL after hrst_n");
      ahb_expect(ADDR_STATUS, 32'h2, {30'd0, app_rate_b, 1'b0}, "RATE_ACTIVE kept across hrst_n");

      // software restores its registers; nothing is applied
      written_rate_b = 1'b0;
      written_slot_blocks = 238;
      for (int e = 0; e < MAX_ENTRIES; e++)
        written_cal_used[e] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        written_tx_en[c] = 1'b0;
        written_rx_en[c] = 1'b0;
      end
      write_settings();
      ahb_write(ADDR_IRQ_ENABLE, 32'h1E);
    endtask

    task automatic line_reset(real length);
      realtime release_time;
      for (int c = 0; c < CHANNELS; c++) begin
        relock_low[c] = accepted_words[c];
        rx_state[c] = STREAM_CHECKED;
      end
      set_resets(1'b0, srst_n, hrst_n);
      release_time = $realtime + length;
      #(length / 2.0);
      if (hrst_n)
        ahb_expect(ADDR_STATUS, 32'hC, 32'h4, "LINE_IN_RESET while lrst_n is low");
      #(release_time - $realtime);
      if (framer_rate_b)
        @(posedge lclk_b);
      else
        @(posedge lclk_a);
      #(0.05);
      set_resets(1'b1, srst_n, hrst_n);
      mirror_line_reset();
      for (int c = 0; c < CHANNELS; c++) begin
        relock_high[c] = accepted_words[c];
        relock_alive[c] = '0;
        for (longint w = relock_low[c]; w <= relock_high[c] + 1 && w < relock_low[c] + 64; w++)
          relock_alive[c][w - relock_low[c]] = 1'b1;
        relock_seen[c] = 0;
        tx_state[c] = STREAM_RELOCK;
        rx_clear(c);
        e2e_on[c] = 1'b0;
      end
      cn_check_on = 1'b0;
      reapply_after_reset();
    endtask

    task automatic client_reset(real length, int force_chan);
      logic [31:0] value;
      realtime release_time;
      bit [CHANNELS-1:0] all;

      srst_zero_window = 1'b0;
      fork
        begin
          wait_line_cycles(SYNC_GRACE);
          if (!srst_n)
            srst_zero_window = 1'b1;
        end
      join_none
      for (int c = 0; c < CHANNELS; c++) begin
        tx_state[c] = STREAM_UNCHECKED;
        rx_state[c] = STREAM_UNCHECKED;
        e2e_on[c] = 1'b0;
        underflow_ok[c] = 1'b1;
      end
      client_force_pending = 1'b1;
      client_force_chan = force_chan;
      client_force_accepted = 1'b0;
      @(negedge sclk);
      set_resets(lrst_n, 1'b0, hrst_n);
      release_time = $realtime + length;
      #(length / 2.0);
      if (hrst_n)
        ahb_expect(ADDR_STATUS, 32'hC, 32'h8, "CLIENT_IN_RESET while srst_n is low");
      #(release_time - $realtime);
      @(posedge sclk);
      #(0.05);
      set_resets(lrst_n, 1'b1, hrst_n);
      wait_line_cycles(1);
      srst_zero_window = 1'b0;

      // the word offered in the first cycle lands on a channel that the reset
      // stopped, so it must be dropped and counted
      repeat (RELEASE_GRACE * 2) @(negedge sclk);
      if (!client_force_accepted)
        fail("word offered in the first cycle after srst_n was never taken");
      ahb_read(ADDR_OVERFLOW, value);
      if (!value[force_chan])
        fail($sformatf("word for channel %0d taken after srst_n before any apply did not set OVERFLOW", force_chan));
      ahb_write(ADDR_OVERFLOW, 32'hFFFF_FFFF);

      reapply_after_reset();
      all = '0;
      for (int c = 0; c < CHANNELS; c++)
        all[c] = app_tx_en[c];
      drain(all, 1'b0);
      restart_scoreboard(all);
      for (int c = 0; c < CHANNELS; c++)
        underflow_ok[c] = 1'b0;
      resume(all);
      ahb_write(ADDR_UNDERFLOW, 32'hFFFF_FFFF);
      ahb_write(ADDR_OVERFLOW, 32'hFFFF_FFFF);
      ahb_write(ADDR_IRQ_STATUS, 32'h1F);
    endtask

    task automatic test_resets();
      bit [CHANNELS-1:0] all;
      all = '1;
      cn_check_on = 1'b0;
      power_up(150.0);
      plan_uniform(1'b1, 8, CHANNELS, 2, 850);
      bring_up(all);
      wait_tx_periods(3);

      wait_line_cycles(random_range(0, 300));
      hclk_reset(150.0 + random_range(0, 40));
      wait_tx_periods(2);

      wait_line_cycles(random_range(0, 300));
      line_reset(150.0 + random_range(0, 40));
      ahb_expect(ADDR_STATUS, 32'h2, 32'h2, "RATE_ACTIVE kept across lrst_n");
      wait_tx_periods(4);

      wait_line_cycles(random_range(0, 300));
      client_reset(150.0 + random_range(0, 40), 3);
      wait_tx_periods(4);
      drain(all, 1'b0);
      final_checks(32'h0);
    endtask

    // Reset at the minimum length, its assertion swept across a client word
    // on its way to the line
    task automatic wait_client_accept();
      do
        @(posedge sclk);
      while (!(cl_in_tvalid && cl_in_tready));
    endtask

    task automatic test_reset_min();
      bit [CHANNELS-1:0] all;
      all = '1;
      cn_check_on = 1'b0;
      power_up(RESET_MIN_NS);
      plan_uniform(1'b0, 8, CHANNELS, 2, 700);
      bring_up(all);
      wait_tx_periods(3);

      for (int offset = 0; offset < 6; offset++) begin
        wait_client_accept();
        #(offset * lclk_a_period);
        line_reset(RESET_MIN_NS);
        wait_tx_periods(3);
      end

      for (int offset = 0; offset < 4; offset++) begin
        wait_client_accept();
        #(offset * lclk_a_period);
        client_reset(RESET_MIN_NS, offset * 5);
        wait_tx_periods(2);
      end

      wait_line_cycles(random_range(0, 200));
      hclk_reset(RESET_MIN_NS);
      wait_tx_periods(2);

      // all three together clear the applied rate back to rate A
      plan_uniform(1'b1, 8, CHANNELS, 2, 850);
      reconfigure(1'b1, all, 1'b0);
      wait_tx_periods(2);
      wait_line_cycles(random_range(0, 300));
      set_resets(1'b0, 1'b0, 1'b0);
      #(RESET_MIN_NS);
      set_resets(1'b1, 1'b1, 1'b1);
      framer_on = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        client_on[c] = 1'b0;
        app_tx_en[c] = 1'b0;
        app_rx_en[c] = 1'b0;
      end
      app_rate_b = 1'b0;
      repeat (RELEASE_GRACE) @(negedge hclk);
      ahb_expect(ADDR_STATUS, 32'h2, 32'h0, "RATE_ACTIVE after all three resets");
      ahb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after all three resets");
      framer_rate_b = 1'b0;
      model_line_reset();
      for (int c = 0; c < CHANNELS; c++) begin
        tx_state[c] = STREAM_CHECKED;
        tx_next_index[c] = accepted_bytes(c);
        rx_state[c] = STREAM_CHECKED;
        rx_clear(c);
        e2e_index[c] = accepted_bytes(c);
      end
      plan_uniform(1'b0, 8, CHANNELS, 2, 700);
      bring_up(all);
      wait_tx_periods(4);
      drain(all, 1'b0);
      final_checks(32'h0);
    endtask

    task automatic test_jc();
      bit [CHANNELS-1:0] all;
      bit [CHANNELS-1:0] none;
      logic [31:0] value;

      all = '1;
      none = '0;
      power_up(150.0);
      plan_uniform(1'b0, 8, CHANNELS, 2, 600);
      bring_up(all);
      wait_tx_periods(4);

      // a bad CRC on an unchanged Cm, a bad extra entry, a missing entry
      tamper_crc_chan = 3;
      tamper_extra_chan = 9;
      tamper_drop_chan = 12;
      wait_tx_periods(6);
      if (tamper_done != 3)
        fail($sformatf("only %0d of 3 JC faults could be placed", tamper_done));
      wait_rx_periods(2);
      ahb_read(ADDR_JC_ERROR, value);
      if (value != ((32'h1 << 3) | (32'h1 << 9)))
        fail($sformatf("JC_ERROR reads %08x, expected channels 3 and 9", value));
      ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_JC_ERROR, 32'h1 << IRQ_JC_ERROR, "IRQ_STATUS.JC_ERROR");
      if (!ahb_irq)
        fail("ahb_irq low with JC_ERROR pending and enabled");
      ahb_expect(addr_rx_table_lo(3), 32'h3FC_0000, 32'h1 << 18, "RX JC error count of channel 3");
      ahb_expect(addr_rx_table_lo(9), 32'h3FC_0000, 32'h1 << 18, "RX JC error count of channel 9");
      ahb_expect(addr_rx_table_lo(12), 32'h3FC_0000, 32'h0, "RX JC error count of channel 12");
      ahb_write(ADDR_JC_ERROR, 32'hFFFF_FFFF);
      ahb_write(ADDR_IRQ_STATUS, 32'h1F);
      ahb_expect(ADDR_JC_ERROR, 32'hFFFF_FFFF, 32'h0, "JC_ERROR after the clear");
      repeat (2) @(negedge hclk);
      if (ahb_irq)
        fail("ahb_irq stays high after IRQ_STATUS is cleared");
      wait_tx_periods(2);
      drain(all, 1'b0);

      // receive only: channel 5 on every entry with a Cm that needs bit 17,
      // then 0, which must push out a partial final word
      restart_scoreboard(all);
      plan_clear(1'b0, 205);
      for (int e = 0; e < 40; e++)
        plan_entry(e, 5);
      plan_channel(5, 0, 7);
      cfg_tx_en[5] = 1'b0;
      cfg_nominal[5] = 100 * 256;
      reconfigure(1'b0, none, 1'b0);
      stop_framer();
      e2e_on[5] = 1'b0;
      generator_cm = '{0, 131090, 0, 1000, 0};
      generator_chan = 5;
      generator_pattern = 7;
      generator_period = 0;
      generator_word = 0;
      generator_schedule.set_calendar(app_entries, app_slot_blocks, app_cal_used, app_cal_chan);
      framer_period_words = longint'(app_entries) * app_slot_blocks / 2;
      framer_density = 66;
      partial_words = 0;
      last_words = 0;
      generator_bad_burst = 1'b1;
      framer_generate = 1'b1;
      framer_on = 1'b1;
      wait_rx_periods(2);

      // the table holds the new period once its sweep has written it
      wait_line_cycles(120);
      ahb_read(addr_rx_table_lo(5), value);
      ahb_expect(addr_rx_table_hi(5), 32'h3FFFF, 32'd131090, "received Cm in force with bit 17 set");
      wait_rx_periods(1);
      wait_line_cycles(3000);
      if (rx_count[5] != 0)
        fail($sformatf("channel 5 keeps %0d bytes after a received Cm of 0", rx_count[5]));
      if (partial_words != 1 || last_words != 1)
        fail($sformatf("%0d partial and %0d last words after a Cm of 0, expected one of each",
                       partial_words, last_words));
      ahb_expect(ADDR_RX_EMPTY, 32'h1 << 5, 32'h1 << 5, "RX_EMPTY of channel 5");

      // a second stop whose final word is one whole chunk
      wait_rx_periods(2);
      wait_line_cycles(3000);
      framer_on = 1'b0;
      framer_generate = 1'b0;
      if (rx_count[5] != 0)
        fail($sformatf("channel 5 keeps %0d bytes after its second Cm of 0", rx_count[5]));
      if (partial_words != 2 || last_words != 2)
        fail($sformatf("%0d partial and %0d last words after two stops, expected two of each",
                       partial_words, last_words));

      // error counts of the bad burst, the first one saturated
      begin
        int counts[7][2];
        counts = '{'{11, 255}, '{13, 3}, '{14, 2}, '{15, 1}, '{16, 2}, '{17, 1}, '{12, 0}};
        foreach (counts[i])
          ahb_expect(addr_rx_table_lo(counts[i][0]), 32'h3FC_0000, 32'(counts[i][1]) << 18,
                     $sformatf("RX JC error count of channel %0d after the bad burst", counts[i][0]));
      end
      ahb_expect(ADDR_JC_ERROR, 32'hFFFF_FFFF, 32'h3E800, "JC_ERROR after the bad burst");
      ahb_write(ADDR_JC_ERROR, 32'hFFFF_FFFF);
      ahb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_JC_ERROR);

      // Channel 3 on the even entries alone, so its stream ends in block 0 of
      // a word whose block 1 is unused. The short period keeps this cheap.
      plan_clear(1'b0, 8);
      for (int e = 0; e < 40; e += 2)
        plan_entry(e, 3);
      plan_channel(3, 0, 5);
      cfg_tx_en[3] = 1'b0;
      reconfigure(1'b0, none, 1'b0);
      stop_framer();
      e2e_on[3] = 1'b0;
      generator_cm = '{0, 1001, 0};
      generator_chan = 3;
      generator_pattern = 11;
      generator_period = 0;
      generator_word = 0;
      generator_schedule.set_calendar(app_entries, app_slot_blocks, app_cal_used, app_cal_chan);
      framer_period_words = longint'(app_entries) * app_slot_blocks / 2;
      partial_words = 0;
      last_words = 0;
      framer_generate = 1'b1;
      framer_on = 1'b1;
      wait_rx_periods(3);
      wait_line_cycles(300);
      framer_on = 1'b0;
      framer_generate = 1'b0;

      // 1001 bytes end with 9 in the final word
      if (rx_count[3] != 0)
        fail($sformatf("channel 3 keeps %0d bytes after a received Cm of 0", rx_count[3]));
      if (partial_words != 1 || last_words != 1)
        fail($sformatf("channel 3: %0d partial and %0d last words after a Cm of 0, expected one of each",
                       partial_words, last_words));
      ahb_expect(ADDR_RX_EMPTY, 32'h1 << 3, 32'h1 << 3, "RX_EMPTY of channel 3");
      final_checks(32'h0);
    endtask

    task automatic test_regions();
      bit [CHANNELS-1:0] phase_channels;
      int slots[5];
      int chans[5];
      int entry;
      int uncovered;

      power_up(150.0);

      // We put the 25-slot channel on 19, so that a channel high in the
      // one-hot selects runs both ways with a P / 16 of 225 (bit 7 set).
      slots = '{1, 2, 4, 8, 25};
      chans = '{0, 1, 2, 3, 19};
      plan_clear(1'b0, 9);
      entry = 0;
      for (int k = 0; k < 5; k++)
        for (int s = 0; s < slots[k]; s++) begin
          plan_entry((entry * 13) % 40, chans[k]);
          entry++;
        end
      plan_channel(0, 0, 2);
      plan_channel(1, 4, 3);
      plan_channel(2, 12, 4);
      plan_channel(3, 28, 5);
      plan_channel(19, 60, 6);
      phase_channels = '0;
      foreach (chans[k]) begin
        plan_nominal(chans[k], 830 + 13 * k, 101);
        phase_channels[chans[k]] = 1'b1;
      end
      bring_up(phase_channels);
      for (int period = 0; period < 60; period++) begin
        wait_tx_periods(1);
        uncovered = 0;
        for (int size = 2; size <= 6; size++)
          for (int offset = 17; offset < 32; offset++)
            uncovered += !region_cover[size][offset];
        if (uncovered == 0)
          break;
      end

      plan_clear(1'b0, 9);
      for (int e = 0; e < 40; e++)
        plan_entry(e, 7);
      plan_channel(7, 0, 7);
      plan_nominal(7, 930, 59);
      reconfigure(1'b0, 32'h80, 1'b1);
      for (int period = 0; period < 20; period++) begin
        wait_tx_periods(1);
        uncovered = 0;
        for (int offset = 17; offset < 32; offset++)
          uncovered += !region_cover[7][offset];
        if (uncovered == 0 && period > 4)
          break;
      end

      // the full-rate channel overruns its egress region
      rx_state[7] = STREAM_GAPS;
      e2e_on[7] = 1'b0;
      sink_ready_percent = 0;
      wait_line_cycles(300);
      sink_ready_percent = 100;
      wait_line_cycles(400);
      ahb_expect(ADDR_RX_OVERFLOW, 32'hFFFF_FFFF, 32'h80, "RX_OVERFLOW after a stall of the full-rate channel");
      ahb_write(ADDR_RX_OVERFLOW, 32'h80);
      drain(32'h80, 1'b0);

      for (int size = 2; size <= 7; size++)
        for (int offset = 17; offset < 32; offset++)
          if (!region_cover[size][offset])
            fail($sformatf("no block starts at byte %0d of a word in a %0d-word region", offset,
                           1 << size));

      // One wide channel among one-slot channels on every entry, the shape
      // that does not fit the FIFOs at 32 channels. At 24 channels the
      // widest such channel has 17 slots and a 32-word region (124 words in
      // all). The second calendar puts an 11-slot channel in 16 words and
      // two 4-slot channels in 8 words, the top of their rows in the region
      // table (116 words). Each runs inside the client bus rate.
      wide_calendar('{17, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1}, 990, 710);
      wide_calendar('{11, 4, 4, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1}, 990, 650);
      final_checks(32'h0);
    endtask

    // Rate A calendar from slot counts per channel, with the entries of each
    // channel spread over the calendar. Channels of more than one slot run at
    // wide_permille of P, the others at narrow_permille. Channel 0 is the
    // widest and is watched.
    task automatic wide_calendar(int slots[CHANNELS], int wide_permille, int narrow_permille);
      bit [CHANNELS-1:0] channels;
      int remaining[CHANNELS];
      int entry;
      int base;
      int size_log2;
      longint checked_before;
      realtime start_time;
      logic [31:0] underflow;
      logic [31:0] rx_overflow;

      plan_clear(1'b0, 9);
      entry = 0;
      foreach (slots[c])
        remaining[c] = slots[c];
      while (entry < 40) begin
        for (int c = 0; c < CHANNELS && entry < 40; c++)
          if (remaining[c] > 0) begin
            plan_entry(entry, c);
            remaining[c]--;
            entry++;
          end
      end

      // regions from the specification's table, widest first so that every
      // base is aligned
      base = 0;
      channels = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (slots[c] == 0)
          continue;
        size_log2 = (slots[c] == 1) ? 2 : (slots[c] <= 4) ? 3 : (slots[c] <= 11) ? 4 : (slots[c] <= 23) ? 5 : 6;
        plan_channel(c, base, size_log2);
        plan_nominal(c, (slots[c] > 1) ? wide_permille : narrow_permille, 40 + 3 * c);
        base += 1 << size_log2;
        channels[c] = 1'b1;
      end
      if (base > 128)
        fail($sformatf("bench: calendar needs %0d words of regions", base));

      reconfigure(1'b0, channels, 1'b0);
      framer_density = 100;
      wait_tx_periods(3);
      watch_chan = 0;
      watch_lead_min = 1 << 30;
      watch_wait_max = 0;
      checked_before = tx_checked[0];
      start_time = $realtime;
      wait_tx_periods(10);
      watch_chan = -1;
      framer_density = 75;
      ahb_read(ADDR_UNDERFLOW, underflow);
      ahb_read(ADDR_RX_OVERFLOW, rx_overflow);
      $display("calendar with %0d slots on channel 0 and %0d words of regions: %0.1f Gb/s on channel 0, at least %0d client bytes ahead of its line read, at most %0d demapped bytes waiting in its %0d-byte egress region, UNDERFLOW %08x, RX_OVERFLOW %08x",
               slots[0], base, 8.0 * (tx_checked[0] - checked_before) / ($realtime - start_time),
               watch_lead_min, watch_wait_max, 32 << app_size_log2[0], underflow, rx_overflow);
      drain(channels, 1'b0);
    endtask

    // One pass over every table entry, each HI read right behind its LO read
    task automatic table_pass();
      logic [31:0] low;
      logic [31:0] high;
      int cm;
      int cn;
      bit found;
      for (int c = 0; c < CHANNELS; c++) begin
        ahb_read(addr_tx_table_lo(c), low);
        ahb_read(addr_tx_table_hi(c), high);
        cm = low[17:0];
        cn = {high[11:0], low[31:18]};
        if (!tx_announced_lately(c, cm)) begin
          wait_jc_burst();
          if (!tx_announced_lately(c, cm))
            fail($sformatf("TX_TABLE Cm %0d of channel %0d was never announced", cm, c));
        end
        if (cm != 0 && (cm - cn / 256 < -1 || cm - cn / 256 > 2))
          fail($sformatf("TX_TABLE of channel %0d: Cm %0d does not belong with Cn %0d", c, cm, cn));
        if (app_tx_en[c]) begin
          if (cn < app_nominal[c] - app_nominal[c] / 1024 || cn > app_nominal[c] + app_nominal[c] / 1024)
            fail($sformatf("TX_TABLE of channel %0d: Cn %0d outside the clamp around the nominal %0d", c,
                           cn, app_nominal[c]));
          if (cn != app_nominal[c])
            cn_moved[c] = 1'b1;
          if (cn > app_nominal[c])
            cn_raised[c] = 1'b1;
        end
        if (high[13:12] != 2'b00)
          fail($sformatf("TX_TABLE of channel %0d shows underflow or drained", c));

        ahb_read(addr_rx_table_lo(c), low);
        ahb_read(addr_rx_table_hi(c), high);
        found = 1'b0;
        for (int k = 0; k < 3 && k < rx_history_count[c]; k++)
          if (rx_history_last[c][k] == int'(low[17:0]) && rx_history_now[c][k] == int'(high[17:0]))
            found = 1'b1;
        if (!found && rx_history_count[c] >= 2)
          fail($sformatf("RX_TABLE of channel %0d: %0d bytes with Cm %0d in force belong to no period",
                         c, low[17:0], high[17:0]));
        if (low[25:18] != 0)
          fail($sformatf("RX_TABLE of channel %0d counts JC errors", c));
      end
    endtask

    // A LO read that starts inside a sweep ends after the sweep's last entry,
    // and one that starts well clear of it does not wait for it
    task automatic table_read_timing(bit rx);
      int periods;
      longint start;
      logic [31:0] value;
      string name;
      name = rx ? "RX_TABLE_LO" : "TX_TABLE_LO";
      periods = rx ? rx_periods : tx_periods;
      while ((rx ? rx_periods : tx_periods) == periods)
        wait_line_cycles(1);
      start = rx ? rx_pstart_cycle : jc_pstart_cycle;
      while (framer_cycle < start + 24)
        wait_line_cycles(1);
      ahb_read(rx ? addr_rx_table_lo(CHANNELS - 1) : addr_tx_table_lo(CHANNELS - 1), value);
      if (framer_cycle < start + 32 + CHANNELS)
        fail($sformatf("%s read during the sweep ended %0d line cycles after the period start", name,
                       framer_cycle - start));
      while (framer_cycle < start + 110)
        wait_line_cycles(1);
      ahb_read(rx ? addr_rx_table_lo(0) : addr_tx_table_lo(0), value);
      if (ahb_last_waits > 3)
        fail($sformatf("%s read between sweeps waited %0d cycles", name, ahb_last_waits));
    endtask

    function automatic bit tx_announced_lately(int c, int cm);
      for (int k = 0; k < 4 && k < tx_history_count[c]; k++)
        if (tx_history[c][k] == cm)
          return 1'b1;
      return tx_history_count[c] == 0;
    endfunction

    // The table takes Cm of the next period before the JC announces it, so a
    // value not yet announced is checked again after the next JC burst
    task automatic wait_jc_burst();
      int bursts;
      bursts = jc_bursts;
      while ((jc_bursts == bursts || jc_window) && framer_on)
        wait_line_cycles(8);
    endtask

    task automatic test_tables();
      bit [CHANNELS-1:0] all;
      int target;
      all = '1;
      power_up(150.0);

      // unmapped addresses and other sizes read 0 and ignore writes
      ahb_write(12'h040, 32'hFFFF_FFFF);
      ahb_expect(12'h040, 32'hFFFF_FFFF, 32'h0, "unmapped address");
      begin
        logic [31:0] unused;
        ahb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h1F, unused, 3'd0);
      end
      ahb_expect(ADDR_IRQ_ENABLE, 32'h1F, 32'h0, "byte write ignored");
      ahb_write(ADDR_IRQ_ENABLE, 32'h0000_0015);
      bus_foreign_checks();

      // no period has started, so no sweep holds a table read
      begin
        logic [31:0] unused;
        ahb_read(addr_tx_table_lo(0), unused);
        if (ahb_last_waits > 3)
          fail($sformatf("TX_TABLE_LO read with the line idle waited %0d cycles", ahb_last_waits));
        ahb_read(addr_rx_table_lo(0), unused);
        if (ahb_last_waits > 3)
          fail($sformatf("RX_TABLE_LO read with the line idle waited %0d cycles", ahb_last_waits));
      end

      // Cm fractions of one half, so Cm alternates and a torn entry shows
      plan_uniform(1'b0, 8, CHANNELS, 2, 600);
      for (int c = 0; c < CHANNELS; c++)
        cfg_nominal[c] = int'(plan_positions(c) * 600 * 256 / 1000) / 256 * 256 + 128;
      bring_up(all);
      ahb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1E, "IRQ_ENABLE read back");
      registers_read_back();
      busy_writes_ignored();
      wait_tx_periods(3);
      table_read_timing(1'b0);
      table_read_timing(1'b1);
      framer_density = 100;
      target = rx_periods + 200;
      while (rx_periods < target) begin
        table_pass();
      end
      framer_density = 75;

      plan_uniform(1'b1, 8, CHANNELS, 2, 850);
      for (int c = 0; c < CHANNELS; c++)
        cfg_nominal[c] = int'(plan_positions(c) * 850 * 256 / 1000) / 256 * 256 + 128;
      reconfigure(1'b1, all, 1'b0);
      wait_tx_periods(3);
      framer_density = 100;
      target = rx_periods + 200;
      while (rx_periods < target) begin
        table_pass();
      end
      framer_density = 75;
      for (int c = 0; c < CHANNELS; c++)
        if (!cn_moved[c])
          fail($sformatf("TX Cn of channel %0d never left its nominal value", c));

      // Counts come in whole words, so a channel that carries its nominal Cn
      // on average also has periods that count a word above Cn / 256, and
      // each of those lifts Cn above the nominal.
      for (int c = 0; c < CHANNELS; c++)
        if (!cn_raised[c])
          fail($sformatf("TX Cn of channel %0d never rose above its nominal value", c));
      drain(all, 1'b0);
      final_checks(32'h0);
      $display("longest table read wait %0d hclk cycles, %0d table reads taken at the first hclk edge after a period start",
               ahb_wait_max, sweep_start_reads);
      if (sweep_start_reads < 10)
        fail($sformatf("only %0d table reads were taken at the first hclk edge after a period start", sweep_start_reads));
    endtask

    // An APPLY that changes nothing, cut short by hrst_n at offsets swept
    // across its handshakes with the line and client domains
    task automatic ahb_reset_in_apply();
      localparam int STEPS = 17;
      logic [31:0] value;
      int errors_at[STEPS + 1];
      string broken;

      // Counts go into arrays, because Verilator 5.046 drops a scalar store
      // made in a loop body that also calls a task.
      for (int step = 0; step < STEPS; step++) begin
        errors_at[step] = errors;
        ahb_write(ADDR_APPLY, 32'h1);
        #(step * 80.0 / (STEPS - 1));
        set_resets(lrst_n, srst_n, 1'b0);
        #(RESET_MIN_NS);
        set_resets(lrst_n, srst_n, 1'b1);

        // address phase at the fourth rising edge after the release
        repeat (3) @(posedge hclk);
        @(negedge hclk);
        ahb_ready_time = $realtime;
        ahb_read(ADDR_ID, value);
        if (value != ID_VALUE)
          fail($sformatf("ID reads %08x in the first cycle after hrst_n", value));
        ahb_expect(ADDR_STATUS, 32'h3, {30'd0, app_rate_b, 1'b0}, "STATUS after hrst_n in an apply");

        // Software restores CH_CFG only. The other registers keep their
        // reset values, which an apply with every channel running never takes.
        written_rate_b = 1'b0;
        written_slot_blocks = 238;
        for (int e = 0; e < MAX_ENTRIES; e++)
          written_cal_used[e] = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
          written_nominal[c] = 0;
          write_channel(c);
        end
        ahb_write(ADDR_IRQ_ENABLE, 32'h1E);

        wait_tx_periods(1);
        ahb_expect(ADDR_UNDERFLOW, 32'hFFFF_FFFF, 32'h0, "UNDERFLOW after hrst_n in an apply");
        ahb_expect(ADDR_OVERFLOW, 32'hFFFF_FFFF, 32'h0, "OVERFLOW after hrst_n in an apply");
      end
      errors_at[STEPS] = errors;

      broken = "";
      for (int step = 0; step < STEPS; step++)
        if (errors_at[step + 1] != errors_at[step])
          broken = {broken, $sformatf(" %0.0f", step * 80.0 / (STEPS - 1))};
      if (broken == "")
        $display("hrst_n at %0d offsets from 0 to 80 ns after an APPLY write: traffic unchanged", STEPS);
      else
        $display("hrst_n after an APPLY write: errors in the steps at offsets (ns)%s", broken);
    endtask

    // Every entry of the four tables reads 0 until the first sweep after a reset
    task automatic tables_read_zero(string when);
      logic [31:0] tx_low[CHANNELS];
      logic [31:0] tx_high[CHANNELS];
      logic [31:0] rx_low[CHANNELS];
      logic [31:0] rx_high[CHANNELS];
      int periods;
      int tx_dirty;
      int rx_dirty;
      int tx_first;
      int rx_first;

      periods = tx_periods + rx_periods;
      for (int c = 0; c < CHANNELS; c++) begin
        ahb_read(addr_tx_table_lo(c), tx_low[c]);
        ahb_read(addr_tx_table_hi(c), tx_high[c]);
        ahb_read(addr_rx_table_lo(c), rx_low[c]);
        ahb_read(addr_rx_table_hi(c), rx_high[c]);
      end
      if (framer_on || tx_periods + rx_periods != periods)
        fail($sformatf("bench: a period started during the table reads %s", when));

      tx_dirty = 0;
      rx_dirty = 0;
      tx_first = -1;
      rx_first = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (tx_low[c] !== 32'h0 || tx_high[c] !== 32'h0) begin
          tx_dirty++;
          if (tx_first < 0)
            tx_first = c;
        end
        if (rx_low[c] !== 32'h0 || rx_high[c] !== 32'h0) begin
          rx_dirty++;
          if (rx_first < 0)
            rx_first = c;
        end
      end
      if (tx_dirty != 0)
        fail($sformatf("%s: %0d of %0d TX_TABLE entries are not 0, channel %0d reads LO %08x HI %08x", when,
                       tx_dirty, CHANNELS, tx_first, tx_low[tx_first], tx_high[tx_first]));
      if (rx_dirty != 0)
        fail($sformatf("%s: %0d of %0d RX_TABLE entries are not 0, channel %0d reads LO %08x HI %08x", when,
                       rx_dirty, CHANNELS, rx_first, rx_low[rx_first], rx_high[rx_first]));
      if (tx_dirty == 0 && rx_dirty == 0)
        $display("%s: every TX_TABLE and RX_TABLE entry reads 0", when);
    endtask

    // Egress watch across srst_n
    localparam int TAIL_BYTES = 7;

    bit      egress_watch = 1'b0;
    realtime client_release_time;
    realtime client_apply_time;
    realtime egress_resume_time[CHANNELS];
    int      egress_skipped[CHANNELS];
    int      egress_seen[CHANNELS];
    bit      egress_alive[CHANNELS][RX_RING];

    function automatic string byte_list(logic [255:0] data, int count);
      string text;
      text = "";
      for (int i = 0; i < count; i++)
        text = {text, $sformatf("%02x ", data[8 * i +: 8])};
      return text;
    endfunction

    // Egress words of a channel in relock narrow down where its stream
    // resumed in the bytes demapped since the flush (a line-side tail of at
    // most 7 bytes may come from before it). A word in which no start is left
    // was never demapped in that order. Once one start is left, the in-order
    // check takes the channel back. A run of stuffed zeros can leave several
    // starts for a while, so no start is chosen before then.
    function automatic void egress_follow(logic [255:0] data, logic [31:0] keep, int c);
      int length;
      int alive;
      int first;

      length = 0;
      while (length < WORD_BYTES && keep[length])
        length++;
      if (egress_seen[c] == 0) begin
        egress_resume_time[c] = $realtime;
        for (int start = 0; start < RX_RING; start++)
          egress_alive[c][start] = start < rx_count[c];
      end

      alive = 0;
      first = -1;
      for (int start = 0; start < RX_RING; start++) begin
        int offset;
        offset = start + egress_seen[c];
        if (egress_alive[c][start] && offset + length > rx_count[c])
          egress_alive[c][start] = 1'b0;
        for (int i = 0; i < length && egress_alive[c][start]; i++)
          if (rx_ring[c][(rx_head[c] + offset + i) % RX_RING] != data[8 * i +: 8])
            egress_alive[c][start] = 1'b0;
        if (egress_alive[c][start]) begin
          alive++;
          if (first < 0)
            first = start;
        end
      end
      egress_seen[c] += length;

      if (alive == 0) begin
        fail($sformatf("channel %0d: egress word %s... %0.1f ns after srst_n rose (%s the apply) holds bytes never demapped in that order since the flush",
                       c, byte_list(data, 8), $realtime - client_release_time,
                       client_apply_time > client_release_time ? "after" : "before"));
        rx_state[c] = STREAM_UNCHECKED;
      end else if (alive == 1) begin
        repeat (first + egress_seen[c])
          void'(rx_pop(c));
        rx_state[c] = STREAM_CHECKED;
        egress_skipped[c] = first;
      end
    endfunction

    task automatic client_reset_egress(bit [CHANNELS-1:0] channels);
      int count_at_fall[CHANNELS];
      longint checked_at_fall[CHANNELS];
      logic [31:0] value;
      realtime fall_time;
      int skipped_most;
      realtime resume_last;

      for (int c = 0; c < CHANNELS; c++) begin
        tx_state[c] = STREAM_UNCHECKED;
        e2e_on[c] = 1'b0;
        underflow_ok[c] = 1'b1;
      end
      client_apply_time = 0.0;
      client_release_time = 1.0e9;
      egress_watch = 1'b1;
      // the sink has drawn its ready by then, so this is the next transfer
      fork
        while (egress_watch) begin
          @(negedge sclk);
          #(0.1);
          if (cl_out_tvalid && cl_out_tready && int'(cl_out_tdest) < CHANNELS &&
              rx_state[cl_out_tdest] == STREAM_RELOCK)
            egress_follow(cl_out_tdata, cl_out_tkeep, int'(cl_out_tdest));
        end
      join_none

      // Bytes still waiting at the reset are flushed. A word that the sink
      // takes at the edge that sees the reset still counts in order.
      @(negedge sclk);
      for (int c = 0; c < CHANNELS; c++) begin
        count_at_fall[c] = rx_count[c];
        checked_at_fall[c] = rx_checked[c];
      end
      set_resets(lrst_n, 1'b0, hrst_n);
      fall_time = $realtime;
      @(posedge sclk);
      #(0.1);
      for (int c = 0; c < CHANNELS; c++) begin
        if (!channels[c])
          continue;
        repeat (count_at_fall[c] - TAIL_BYTES - int'(rx_checked[c] - checked_at_fall[c]))
          void'(rx_pop(c));
        rx_state[c] = STREAM_RELOCK;
        egress_seen[c] = 0;
      end
      #(fall_time + RESET_MIN_NS - $realtime);
      @(posedge sclk);
      #(0.05);
      set_resets(lrst_n, 1'b1, hrst_n);
      client_release_time = $realtime;

      // The AHB registers still hold the settings, so one APPLY restores the
      // client copies. We leave a period first, in which the egress may only
      // send bytes demapped since the flush.
      wait_line_cycles(200);
      apply();
      client_apply_time = $realtime;
      ahb_expect(ADDR_STATUS, 32'hC, 32'h0, "STATUS in-reset bits after srst_n");
      wait_rx_periods(3);
      egress_watch = 1'b0;

      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && rx_state[c] == STREAM_RELOCK) begin
          fail($sformatf("channel %0d: %0d egress bytes in three periods after srst_n and the apply, and no single start in the demapped stream",
                         c, egress_seen[c]));
          rx_state[c] = STREAM_UNCHECKED;
        end
      skipped_most = 0;
      resume_last = 0.0;
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && rx_state[c] == STREAM_CHECKED) begin
          if (egress_skipped[c] > skipped_most)
            skipped_most = egress_skipped[c];
          if (egress_resume_time[c] > resume_last)
            resume_last = egress_resume_time[c];
        end
      ahb_read(ADDR_RX_OVERFLOW, value);
      $display("egress after srst_n: last channel resumed %0.1f ns after the release (apply done at %0.1f ns), at most %0d demapped bytes skipped, RX_OVERFLOW %08x",
               resume_last - client_release_time, client_apply_time - client_release_time, skipped_most, value);
      ahb_write(ADDR_RX_OVERFLOW, 32'hFFFF_FFFF);
    endtask

    // Tables cleared by power-up, hrst_n in an apply, lrst_n alone with the
    // tables read before the next sweep, and srst_n alone with every egress
    // word checked, all in loopback traffic
    task automatic test_resets_alone();
      bit [CHANNELS-1:0] all;
      logic [31:0] value;

      all = '1;
      power_up(RESET_MIN_NS);
      tables_read_zero("after power-up");

      plan_uniform(1'b0, 8, CHANNELS, 2, 750);
      bring_up(all);
      wait_tx_periods(3);
      ahb_reset_in_apply();

      // a JC error count and regular entries for the line reset to clear
      tamper_crc_chan = 3;
      repeat (8)
        if (tamper_done == 0)
          wait_tx_periods(1);
      if (tamper_done != 1)
        fail("bench: the JC error for channel 3 could not be placed");
      wait_rx_periods(2);
      ahb_expect(addr_rx_table_lo(3), 32'h3FC_0000, 32'h1 << 18, "RX JC error count of channel 3 before lrst_n");
      ahb_read(addr_tx_table_lo(0), value);
      if (value[17:0] == 0)
        fail("bench: TX_TABLE of channel 0 holds Cm 0 before lrst_n, so its clear goes unchecked");
      ahb_write(ADDR_JC_ERROR, 32'hFFFF_FFFF);
      ahb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_JC_ERROR);

      // The framer stops with the reset and starts again only after the
      // reads, so that no sweep comes between.
      wait_line_cycles(random_range(0, 300));
      framer_on = 1'b0;
      line_reset(RESET_MIN_NS);
      tables_read_zero("after lrst_n");
      start_framer(app_rate_b);
      wait_tx_periods(4);

      wait_line_cycles(random_range(0, 300));
      client_reset_egress(all);
      drain(all, 1'b0);
      restart_scoreboard(all);
      for (int c = 0; c < CHANNELS; c++)
        underflow_ok[c] = 1'b0;
      resume(all);
      ahb_write(ADDR_UNDERFLOW, 32'hFFFF_FFFF);
      ahb_write(ADDR_OVERFLOW, 32'hFFFF_FFFF);
      ahb_write(ADDR_IRQ_STATUS, 32'h1F);
      wait_tx_periods(3);
      drain(all, 1'b0);
      final_checks(32'h0);
    endtask

    task automatic test_backpressure();
      bit [CHANNELS-1:0] all;
      all = '1;
      power_up(150.0);
      plan_uniform(1'b0, 8, CHANNELS, 2, 400);
      bring_up(all);
      sink_ready_percent = 60;
      client_idle_percent = 10;
      wait_tx_periods(7);

      // words into full regions are dropped, counted, and leave no trace
      for (int k = 0; k < 3; k++) begin
        client_full_chan = 5 + 7 * k;
        client_full_pending = 1'b1;
        wait_tx_periods(1);
        if (client_full_pending || !client_force_accepted)
          fail($sformatf("no word for a full region of channel %0d was sent", client_full_chan));
        repeat (RELEASE_GRACE) @(negedge hclk);
        ahb_expect(ADDR_OVERFLOW, 32'hFFFF_FFFF, 32'h1 << client_full_chan,
                   "OVERFLOW after a word into a full region");
        ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW, 32'h1 << IRQ_OVERFLOW, "IRQ_STATUS.OVERFLOW");
        if (!ahb_irq)
          fail("ahb_irq low with OVERFLOW pending and enabled");
        ahb_write(ADDR_OVERFLOW, 32'h1 << client_full_chan);
        ahb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW);
        ahb_expect(ADDR_OVERFLOW, 32'hFFFF_FFFF, 32'h0, "OVERFLOW after its clear");
      end
      wait_tx_periods(5);
      drain(all, 1'b0);
      sink_ready_percent = 100;
      ahb_expect(ADDR_RX_OVERFLOW, 32'hFFFF_FFFF, 32'h0, "RX_OVERFLOW with short stalls");
      restart_scoreboard(all);
      resume(all);
      wait_tx_periods(2);

      // A stall far past the egress regions drops chunks, and what comes out
      // is checked chunk by chunk until the next drain and resume.
      for (int c = 0; c < CHANNELS; c++) begin
        rx_state[c] = STREAM_GAPS;
        e2e_on[c] = 1'b0;
      end
      sink_ready_percent = 0;
      wait_rx_periods(3);
      sink_ready_percent = 100;
      wait_line_cycles(400);
      begin
        logic [31:0] value;
        ahb_read(ADDR_RX_OVERFLOW, value);
        if (value == 0 || (value & ~all) != 0)
          fail($sformatf("RX_OVERFLOW reads %08x after a long egress stall", value));
        ahb_write(ADDR_RX_OVERFLOW, value & 32'h00FF_00FF);
        ahb_expect(ADDR_RX_OVERFLOW, 32'hFFFF_FFFF, value & 32'hFF00_FF00, "RX_OVERFLOW after a partial clear");
        ahb_write(ADDR_RX_OVERFLOW, 32'hFFFF_FFFF);
      end
      ahb_expect(ADDR_IRQ_STATUS, 32'h1E, 32'h0, "IRQ_STATUS after egress overflow");
      drain(all, 1'b0);
      restart_scoreboard(all);
      resume(all);
      wait_tx_periods(3);
      drain(all, 1'b0);
      final_checks(32'h0);
    endtask

    // Model cross-check against the values generated by model/gmp_model.py
    task automatic check_generated_cases();
      logic [31:0] crc_cases[10];
      logic [31:0] cn_cases[18];
      string names[6];
      logic [31:0] positions[700];
      gmp_schedule schedule;
      bit used;
      int chan;
      logic [15:0] mask;
      int cm_model[CHANNELS];
      bit cal_used[MAX_ENTRIES];
      int cal_chan[MAX_ENTRIES];
      int cn;
      int cm_previous;

      $readmemh("tests/cases/jc_crc.hex", crc_cases);
      foreach (crc_cases[i])
        if (jc_crc(crc_cases[i][30:26], crc_cases[i][25:8]) != crc_cases[i][7:0])
          fail($sformatf("model CRC differs from the generated case %0d", i));

      $readmemh("tests/cases/rx_cn.hex", cn_cases);
      cn = 0;
      cm_previous = 0;
      for (int i = 0; i < 9; i++) begin
        cn = rx_cn_next(cn, cm_previous, int'(cn_cases[2 * i]));
        cm_previous = int'(cn_cases[2 * i]);
        if (cn != int'(cn_cases[2 * i + 1]))
          fail($sformatf("model Cn differs from the generated case %0d", i));
      end

      names = '{"a01", "a02", "a40", "b01", "b08", "b80"};
      foreach (names[n]) begin
        int slots;
        for (int i = 0; i < 700; i++)
          positions[i] = 'x;
        $readmemh($sformatf("tests/cases/positions_%s.hex", names[n]), positions);
        slots = int'(positions[0]);
        schedule = new();
        for (int e = 0; e < MAX_ENTRIES; e++) begin
          cal_used[e] = (e < slots);
          cal_chan[e] = 0;
        end
        schedule.set_calendar(slots, int'(positions[1]), cal_used, cal_chan);
        if (schedule.positions[0] != positions[3])
          fail($sformatf("model P differs in case %s", names[n]));
        for (int c = 0; c < CHANNELS; c++)
          cm_model[c] = 0;
        cm_model[0] = int'(positions[2]);
        schedule.start_period(cm_model);
        for (int b = 0; b < slots * int'(positions[1]) && b < 640; b++) begin
          schedule.next_block(used, chan, mask);
          if (mask != positions[4 + b][15:0])
            fail($sformatf("model marks differ in case %s block %0d", names[n], b));
        end
      end
    endtask

    // One period 20 words long and one 24 words short. Past N x S blocks the
    // calendar and the positions run on, and the next start restarts both.
    task automatic period_length_errors();
      ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR, 32'h0, "PERIOD_ERROR with whole periods");
      late_period_ok = 1'b1;
      framer_extra_words = 20;
      wait_tx_periods(3);
      late_period_ok = 1'b0;
      ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR, 32'h1 << IRQ_PERIOD_ERROR,
                 "PERIOD_ERROR after a late period start");
      ahb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR);
      wait_tx_periods(1);
      ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR, 32'h0, "PERIOD_ERROR once whole periods return");

      framer_cut_words = framer_period_words - 24;
      wait_tx_periods(3);
      ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR, 32'h1 << IRQ_PERIOD_ERROR,
                 "PERIOD_ERROR after an early period start");
      ahb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR);
      wait_tx_periods(2);
      ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR, 32'h0, "PERIOD_ERROR once whole periods return");
    endtask

    task automatic test_calendar();
      bit [CHANNELS-1:0] phase_channels;
      check_generated_cases();
      power_up(150.0);

      // rate A: 1 slot, 2 slots across the calendar wrap, 2 slots in one
      // word, and 3 slots in block 0 of a word and in the next two words
      plan_clear(1'b0, 8);
      plan_entry(7, 0);
      plan_entry(39, 1);
      plan_entry(0, 1);
      plan_entry(12, 2);
      plan_entry(13, 2);
      plan_entry(20, 3);
      plan_entry(22, 3);
      plan_entry(25, 3);
      plan_channel(0, 0, 3);
      plan_channel(1, 8, 3);
      plan_channel(2, 16, 3);
      plan_channel(3, 24, 3);
      plan_nominal(0, 900, 131);
      plan_nominal(1, 910, 17);
      plan_nominal(2, 870, 200);
      plan_nominal(3, 890, 66);
      phase_channels = 32'hF;
      bring_up(phase_channels);
      wait_tx_periods(5);

      // rate A: one channel on all 40 slots
      plan_clear(1'b0, 8);
      for (int e = 0; e < 40; e++)
        plan_entry(e, 4);
      plan_channel(4, 0, 7);
      plan_nominal(4, 880, 33);
      reconfigure(1'b0, 32'h10, 1'b0);
      wait_tx_periods(5);

      // rate B: 1 slot at the end of the calendar and 8 consecutive slots,
      // and channel 15 enabled on transmit with no slot and no client
      plan_clear(1'b1, 8);
      plan_entry(79, 6);
      for (int e = 10; e < 18; e++)
        plan_entry(e, CHANNELS - 1);
      plan_channel(6, 0, 3);
      plan_channel(CHANNELS - 1, 8, 5);
      plan_channel(15, 40, 2);
      cfg_rx_en[15] = 1'b0;
      plan_nominal(6, 920, 90);
      plan_nominal(CHANNELS - 1, 905, 3);
      cfg_nominal[15] = 300 * 256 + 45;
      reconfigure(1'b1, (1 << 6) | (1 << (CHANNELS - 1)), 1'b0);
      wait_tx_periods(5);

      // Channel 15 counts 0 bytes a period while the others count hundreds,
      // so its Cn sits exactly on the lower clamp.
      begin
        logic [31:0] low;
        logic [31:0] high;
        int cn;
        int expected;
        ahb_read(addr_tx_table_lo(15), low);
        ahb_read(addr_tx_table_hi(15), high);
        cn = {high[11:0], low[31:18]};
        expected = app_nominal[15] - app_nominal[15] / 1024;
        if (low[17:0] != 0 || cn != expected)
          fail($sformatf("TX_TABLE of idle channel 15: Cm %0d Cn %0d, expected Cm 0 Cn %0d", low[17:0], cn,
                         expected));
      end

      // rate B: one channel on all 80 slots
      plan_clear(1'b1, 8);
      for (int e = 0; e < 80; e++)
        plan_entry(e, CHANNELS - 1);
      plan_channel(CHANNELS - 1, 0, 7);
      plan_nominal(CHANNELS - 1, 900, 201);
      reconfigure(1'b1, 1 << (CHANNELS - 1), 1'b0);
      wait_tx_periods(5);

      // a drain after wrong period lengths must still cover every byte
      period_length_errors();
      drain(1 << (CHANNELS - 1), 1'b0);
      final_checks(32'h0);
    endtask

    task automatic test_startup();
      logic [31:0] value;
      power_up(150.0);
      plan_clear(1'b0, 8);
      for (int e = 0; e < 40; e++)
        plan_entry(e, e % 8);
      for (int c = 0; c < 8; c++) begin
        plan_channel(c, 16 * c, 4);
        plan_nominal(c, 800, 50 + c);
      end
      cfg_tx_en[6] = 1'b0;
      cfg_rx_en[6] = 1'b0;
      cfg_tx_en[7] = 1'b0;
      cfg_rx_en[7] = 1'b0;
      bring_up(32'h3F);
      wait_tx_periods(3);

      // start channels 6 and 7 while the others run, at random points
      wait_line_cycles(random_range(0, int'(framer_period_words)));
      cfg_tx_en[6] = 1'b1;
      cfg_rx_en[6] = 1'b1;
      write_channel(6);
      apply();
      clients_on(32'h40);
      wait_line_cycles(random_range(0, int'(framer_period_words)));
      cfg_tx_en[7] = 1'b1;
      cfg_rx_en[7] = 1'b1;
      write_channel(7);
      apply();
      clients_on(32'h80);
      wait_tx_periods(4);
      for (int c = 6; c < 8; c++)
        if (tx_start_pending[c] || !tx_bound_on[c])
          fail($sformatf("channel %0d did not reach its rate within two periods", c));

      // client 2 stops without a drain
      client_on[2] = 1'b0;
      underflow_ok[2] = 1'b1;
      wait_line_cycles(4);
      client_stop_index[2] = accepted_bytes(2);
      wait_tx_periods(4);
      ahb_read(ADDR_UNDERFLOW, value);
      if (value != 32'h4)
        fail($sformatf("UNDERFLOW reads %08x, expected channel 2", value));
      ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW, 32'h1 << IRQ_UNDERFLOW, "IRQ_STATUS.UNDERFLOW");
      ahb_read(addr_tx_table_lo(2), value);
      ahb_expect(addr_tx_table_hi(2), 32'h1000, 32'h1000, "TX_TABLE underflow bit of channel 2");
      ahb_read(addr_tx_table_lo(1), value);
      ahb_expect(addr_tx_table_hi(1), 32'h1000, 32'h0, "TX_TABLE underflow bit of channel 1");
      if (underflow_bytes[2] == 0)
        fail("no underflow position was seen on channel 2");
      wait_rx_periods(2);
      final_checks(32'h1 << IRQ_UNDERFLOW);

      // every channel, for the resume that meets an announce visit
      tx_state[2] = STREAM_UNCHECKED;
      rx_state[2] = STREAM_UNCHECKED;
      e2e_on[2] = 1'b0;
      client_on[2] = 1'b1;
      plan_spread(1'b0, 24, 650);
      reconfigure(1'b0, {CHANNELS{1'b1}}, 1'b0);
      underflow_ok[2] = 1'b0;
      client_stop_index[2] = 64'h7FFF_FFFF_FFFF_FFFF;
      ahb_write(ADDR_UNDERFLOW, 32'hFFFF_FFFF);
      ahb_write(ADDR_IRQ_STATUS, 32'h1F);
      wait_tx_periods(2);
      resume_race();
      wait_tx_periods(3);
      drain({CHANNELS{1'b1}}, 1'b0);
      final_checks(32'h0);
    endtask

    // Long loopback on, with the ring empty, so only while the framer is idle
    task automatic far_loopback(int cycles);
      for (int i = 0; i < FAR_RING; i++) begin
        far_valid[i] = 1'b0;
        far_jc_valid[i] = 1'b0;
      end
      far_jc_new = 1'b0;
      far_cycles = cycles;
    endtask

    // Once a draining channel has announced Cm 0, it announces nothing else
    // and takes no further client word until it is resumed
    bit     drain_watch[CHANNELS];
    bit     drain_zero[CHANNELS];
    bit     drain_word_reported[CHANNELS];
    longint drain_zero_words[CHANNELS];
    longint drain_zero_line[CHANNELS];
    int     drain_zero_count = 0;

    task automatic drain_jc_monitor();
      int c;
      int cm;
      forever begin
        wait_line_cycles(1);
        if (lrst_n && ln_tx_jc_valid && int'(ln_tx_jc_chan) < CHANNELS) begin
          c = ln_tx_jc_chan;
          cm = ln_tx_jc_cm;
          if (drain_watch[c] && cm == 0 && !drain_zero[c]) begin
            drain_zero[c] = 1'b1;
            drain_zero_words[c] = accepted_words[c];
            drain_zero_line[c] = tx_next_index[c];
            drain_zero_count++;
          end else if (drain_watch[c] && cm != 0 && drain_zero[c]) begin
            fail($sformatf("draining channel %0d announces Cm %0d after its Cm 0, which came with %0d of %0d client bytes on the line",
                           c, cm, drain_zero_line[c], drain_zero_words[c] * WORD_BYTES));
            drain_zero[c] = 1'b0;
          end
        end
        for (int k = 0; k < CHANNELS; k++)
          if (drain_watch[k] && drain_zero[k] && !drain_word_reported[k] &&
              accepted_words[k] != drain_zero_words[k]) begin
            fail($sformatf("draining channel %0d takes a client word after it announced Cm 0", k));
            drain_word_reported[k] = 1'b1;
          end
      end
    endtask

    function automatic void watch_drains(bit [CHANNELS-1:0] channels, bit on);
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c]) begin
          drain_watch[c] = on;
          drain_zero[c] = 1'b0;
          drain_word_reported[c] = 1'b0;
        end
    endfunction

    // Step 1 of a rate switch as software runs it: DRAIN on every channel at
    // a random point after a JC burst, then poll until one pass of reads
    // finds every channel drained, its received Cm in force 0 and its egress
    // empty. Step 2 follows at once, so every client byte must be out by then.
    task automatic switch_drain(bit [CHANNELS-1:0] channels);
      logic [31:0] drained;
      logic [31:0] empty;
      logic [31:0] value;
      bit all_zero;
      int bursts;
      realtime limit;

      watch_drains(channels, 1'b1);
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c])
          tx_bound_on[c] = 1'b0;
      bursts = jc_bursts;
      while (jc_bursts == bursts && framer_on)
        wait_line_cycles(8);
      wait_line_cycles(random_range(0, int'(framer_period_words)));
      ahb_write(ADDR_DRAIN, 32'(channels));
      apply();

      limit = $realtime + 30.0 * framer_period_words * lclk_b_period + 4000.0;
      do begin
        ahb_read(ADDR_DRAINED, drained);
        all_zero = 1'b1;
        for (int c = 0; c < CHANNELS; c++)
          if (channels[c]) begin
            ahb_read(addr_rx_table_lo(c), value);
            ahb_read(addr_rx_table_hi(c), value);
            if (value[17:0] != 0)
              all_zero = 1'b0;
          end
        ahb_read(ADDR_RX_EMPTY, empty);
      end while (((drained & channels) != channels || !all_zero || (empty & channels) != channels) &&
                 $realtime < limit);
      if ((drained & channels) != channels || !all_zero || (empty & channels) != channels) begin
        fail($sformatf("step 1 of the switch never passes: DRAINED %08x, RX_EMPTY %08x", drained, empty));
        return;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (!channels[c])
          continue;
        tx_expect_zero[c] = 1'b1;
        if (tx_next_index[c] != accepted_bytes(c))
          fail($sformatf("step 1 of the switch passes with %0d of %0d client bytes of channel %0d on the line",
                         tx_next_index[c], accepted_bytes(c), c));
        if (e2e_index[c] != accepted_bytes(c))
          fail($sformatf("step 1 of the switch passes with %0d of %0d client bytes of channel %0d delivered",
                         e2e_index[c], accepted_bytes(c), c));
        drains_done[c]++;
      end
      watch_drains(channels, 1'b0);
    endtask

    // Rate switch with the receive side running far_cycles behind. The ring
    // must be empty before the rate changes.
    task automatic far_switch(bit rate_b, int far_tenths, bit [CHANNELS-1:0] channels);
      bit keep_tx[CHANNELS];
      bit keep_rx[CHANNELS];
      logic [31:0] status;
      int polls;

      switch_drain(channels);
      for (int c = 0; c < CHANNELS; c++) begin
        keep_tx[c] = cfg_tx_en[c];
        keep_rx[c] = cfg_rx_en[c];
      end
      stop_channels();
      restart_scoreboard(channels);
      stop_framer();
      wait_line_cycles(far_cycles + 16);

      write_settings();
      apply();
      polls = 0;
      do begin
        ahb_read(ADDR_STATUS, status);
        polls++;
      end while (status[1] != rate_b && polls < 100);
      if (status[1] != rate_b)
        fail("STATUS.RATE_ACTIVE does not follow the new rate");
      far_loopback(int'(longint'(app_entries) * app_slot_blocks / 2 * far_tenths * 10 / framer_density));
      start_framer(rate_b);
      wait_line_cycles(64);
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_tx_en[c] = keep_tx[c];
        cfg_rx_en[c] = keep_rx[c];
        if (cfg_tx_en[c] || cfg_rx_en[c])
          write_channel(c);
      end
      ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR, 32'h0, "PERIOD_ERROR once the new calendar runs");
      ahb_write(ADDR_IRQ_STATUS, 32'h1F);
      resume(channels);
      clients_on(channels);
    endtask

    // Two channels on alternate blocks, so that each has a block in every word
    // and every visit meets one, in regions far smaller than a period's
    // bytes, so that the first announce visit of every drain finds the
    // region short of the bytes still owed. The receive side runs 1.5 periods
    // behind, so step 1 of the switch can pass on an early Cm 0.
    task automatic test_drain_cover();
      bit [CHANNELS-1:0] wide;
      wide = 'h3;
      power_up(150.0);
      framer_density = 100;
      plan_clear(1'b0, 24);
      for (int e = 0; e < 40; e++)
        plan_entry(e, e % 2);
      for (int c = 0; c < 2; c++) begin
        plan_channel(c, 32 * c, 5);
        plan_nominal(c, 700, 61 + 9 * c);
      end
      far_loopback(480 * 15 * 10 / framer_density);
      bring_up(wide);
      fork
        drain_jc_monitor();
      join_none
      wait_tx_periods(3);

      plan_clear(1'b1, 8);
      for (int e = 0; e < 80; e++)
        plan_entry(e, e % 2);
      for (int c = 0; c < 2; c++) begin
        plan_channel(c, 32 * c, 5);
        plan_nominal(c, 700, 17 + 5 * c);
      end
      far_switch(1'b1, 15, wide);
      wait_tx_periods(3);

      switch_drain(wide);
      traffic_summary(wide, 2, 1);
      $display("receive side %0d line cycles behind, %0d drains announced Cm 0", far_cycles, drain_zero_count);
      if (drain_zero_count < 4)
        fail($sformatf("only %0d of 4 drains announced Cm 0", drain_zero_count));
      final_checks(32'h0);
    endtask

    // The start tests run from an idle block: framer off and every channel
    // stopped. Each leaves it so.
    task automatic idle_again(bit [CHANNELS-1:0] channels);
      drain(channels, 1'b0);
      restart_scoreboard(channels);
      ahb_write(ADDR_DRAIN, 32'h0);
      stop_channels();
      stop_framer();
    endtask

    // Ten channels, each owning both blocks of two words of the calendar,
    // on odd or on even channel numbers, so that a new calendar places
    // channels that had no entry before
    function automatic bit [CHANNELS-1:0] first_period_plan(bit odd);
      bit [CHANNELS-1:0] channels;
      int c;
      plan_clear(1'b0, 8);
      channels = '0;
      for (int w = 0; w < 20; w++) begin
        c = 23 - 2 * (w % 10) - (odd ? 0 : 1);
        plan_entry(2 * w, c);
        plan_entry(2 * w + 1, c);
      end
      for (int k = 0; k < 10; k++) begin
        c = 23 - 2 * k - (odd ? 0 : 1);
        plan_channel(c, 8 * k, 3);
        plan_nominal(c, 800, 30 + c);
        channels[c] = 1'b1;
      end
      return channels;
    endfunction

    function automatic bit rx_cm_zero(bit [CHANNELS-1:0] channels);
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && rx_cm[c] != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // One APPLY places the channels and starts them, and the framer starts a
    // few line cycles after the APPLY write, so the first words of the period
    // come before the block has worked out every channel's P. Every other
    // trial follows lrst_n.
    task automatic first_period_trials(int trials);
      bit [CHANNELS-1:0] placed;
      logic [31:0] value;
      int polls;
      int delays[4];
      int empty_reads;
      int errors_before;
      bit reset;
      string cause;

      delays = '{4, 16, 10, 0};
      framer_density = 100;
      for (int trial = 0; trial < trials; trial++) begin
        errors_before = errors;
        reset = trial % 2 == 1;
        cause = reset ? "lrst_n" : "a calendar APPLY";
        if (reset) begin
          set_resets(1'b0, srst_n, hrst_n);
          #(RESET_MIN_NS);
          @(posedge lclk_a);
          #(0.05);
          set_resets(1'b1, srst_n, hrst_n);
          mirror_line_reset();
          wait_line_cycles(8);
        end

        placed = first_period_plan(trial % 2 == 0);
        write_settings();
        ahb_write(ADDR_APPLY, 32'h1);
        mirror_apply();
        wait_line_cycles(delays[trial % 4]);
        start_framer(1'b0);
        clients_on(placed);
        polls = 0;
        do begin
          ahb_read(ADDR_STATUS, value);
          polls++;
        end while (value[0] && polls < 200);
        ahb_expect(ADDR_IRQ_STATUS, 32'h1, 32'h1, "APPLY_DONE after the apply");
        ahb_write(ADDR_IRQ_STATUS, 32'h1);

        // Every Cm in force is 0 until the first JC burst takes effect, so
        // nothing may be demapped.
        empty_reads = 0;
        while (rx_cm_zero(placed)) begin
          ahb_read(ADDR_RX_EMPTY, value);
          if (!rx_cm_zero(placed))
            break;
          if ((value & placed) != placed && errors == errors_before)
            fail($sformatf("RX_EMPTY reads %08x, channels %08x, at Cm 0 in the first period after %s", value,
                           placed, cause));
          empty_reads++;
        end

        wait_tx_periods(2);
        ahb_read(ADDR_UNDERFLOW, value);
        if (value != 0)
          fail($sformatf("UNDERFLOW reads %08x after a first period at Cm 0 after %s", value, cause));
        ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW, 32'h0, "IRQ_STATUS.UNDERFLOW after a first period");
        ahb_write(ADDR_UNDERFLOW, 32'hFFFF_FFFF);
        ahb_write(ADDR_IRQ_STATUS, 32'h1F);
        idle_again(placed);
        $display("first period after %s, framer %0d line cycles after the APPLY write: %0d RX_EMPTY reads at Cm 0, %0d errors",
                 cause, delays[trial % 4], empty_reads, errors - errors_before);
      end
      framer_density = 75;
    endtask

    // Channels 5 and 20 run with TX_EN and RX_EN but no calendar entry, next
    // to four ten-slot channels, and their clients send whenever the space
    // flags allow. Channel 5 had ten slots in the calendar before, so its old
    // P is still around when the new calendar is applied.
    task automatic no_calendar_drain();
      bit [CHANNELS-1:0] running;
      bit [CHANNELS-1:0] unplaced;
      logic [31:0] value;
      int space_cycles[2];
      longint words_before[2];
      int chans[2];
      bit watching;
      int start_periods;
      realtime start_time;

      plan_clear(1'b0, 8);
      for (int e = 0; e < 40; e++)
        plan_entry(e, 4 + e % 4);
      for (int c = 4; c < 8; c++) begin
        plan_channel(c, 16 * (c - 4), 4);
        plan_nominal(c, 850, 40 + c);
      end
      bring_up('hF0);
      wait_tx_periods(2);
      idle_again('hF0);

      plan_clear(1'b0, 8);
      for (int e = 0; e < 40; e++)
        plan_entry(e, e % 4);
      for (int c = 0; c < 4; c++) begin
        plan_channel(c, 16 * c, 4);
        plan_nominal(c, 850, 40 + c);
      end
      chans = '{5, 20};
      unplaced = '0;
      foreach (chans[k]) begin
        plan_channel(chans[k], 64 + 4 * k, 2);
        cfg_nominal[chans[k]] = 200 * 256;
        unplaced[chans[k]] = 1'b1;
        words_before[k] = accepted_words[chans[k]];
        space_cycles[k] = 0;
      end
      running = unplaced | 'hF;

      watching = 1'b1;
      fork
        while (watching) begin
          @(negedge sclk);
          foreach (chans[k])
            if (cl_in_space[chans[k]])
              space_cycles[k]++;
        end
      join_none
      bring_up(running);
      wait_tx_periods(3);
      watching = 1'b0;
      foreach (chans[k])
        if (space_cycles[k] != 0 || accepted_words[chans[k]] != words_before[k])
          fail($sformatf("channel %0d has no calendar entry, yet its space flag was high for %0d sclk cycles and %0d client words were taken",
                         chans[k], space_cycles[k], accepted_words[chans[k]] - words_before[k]));

      // DRAIN on every running channel; the unplaced ones have nothing to send
      for (int c = 0; c < CHANNELS; c++)
        if (running[c])
          tx_bound_on[c] = 1'b0;
      ahb_write(ADDR_DRAIN, 32'(running));
      apply();
      start_periods = tx_periods;
      start_time = $realtime;
      do
        ahb_read(ADDR_DRAINED, value);
      while ((value & unplaced) != unplaced && tx_periods < start_periods + 2);
      if ((value & unplaced) != unplaced) begin
        fail($sformatf("DRAINED reads %08x %0.0f ns after the drain was applied, channels %08x have no calendar entry",
                       value, $realtime - start_time, unplaced));
        running = running & ~unplaced;
      end else begin
        $display("channels %08x with no calendar entry drained %0.0f ns after the drain was applied", unplaced,
                 $realtime - start_time);
      end
      idle_again(running);
    endtask

    // Stopped channels get TX_EN, RX_EN and DRAIN in one APPLY, with their
    // clients ready. DRAINED may show a channel only once every client byte
    // it took has left on the line.
    task automatic drain_at_start();
      bit [CHANNELS-1:0] channels;
      bit [CHANNELS-1:0] seen;
      bit [CHANNELS-1:0] reported;
      logic [31:0] value;
      realtime limit;
      int after_periods;
      longint words_before[CHANNELS];
      int taken;

      plan_clear(1'b0, 8);
      for (int e = 0; e < 40; e++)
        plan_entry(e, e % 10);
      channels = '0;
      for (int c = 0; c < 10; c++) begin
        plan_channel(c, 8 * c, 3);
        plan_nominal(c, 800, 20 + c);
        cfg_tx_en[c] = 1'b0;
        cfg_rx_en[c] = 1'b0;
        channels[c] = 1'b1;
        words_before[c] = accepted_words[c];
      end
      bring_up(channels);
      wait_tx_periods(2);

      ahb_write(ADDR_DRAIN, 32'(channels));
      for (int c = 0; c < 10; c++) begin
        cfg_tx_en[c] = 1'b1;
        cfg_rx_en[c] = 1'b1;
        write_channel(c);
      end
      apply();

      // a channel started in its drain never announces a regular Cm
      for (int c = 0; c < CHANNELS; c++)
        tx_start_pending[c] = 1'b0;

      // poll DRAINED until two periods after every channel shows
      seen = '0;
      reported = '0;
      after_periods = -1;
      limit = $realtime + 20.0 * framer_period_words * lclk_a_period + 2000.0;
      while ($realtime < limit && (after_periods < 0 || tx_periods < after_periods + 2)) begin
        ahb_read(ADDR_DRAINED, value);
        for (int c = 0; c < CHANNELS; c++) begin
          if (!channels[c] || !value[c])
            continue;
          seen[c] = 1'b1;
          if (!reported[c] && (accepted_bytes(c) != tx_next_index[c] || cl_in_space[c])) begin
            fail($sformatf("DRAINED shows channel %0d while %0d of its %0d client bytes are not on the line (cl_in_space %0d)",
                           c, accepted_bytes(c) - tx_next_index[c], accepted_bytes(c), cl_in_space[c]));
            reported[c] = 1'b1;
          end
        end
        if (after_periods < 0 && seen == channels)
          after_periods = tx_periods;
      end
      if (seen != channels)
        fail($sformatf("DRAINED showed only %08x of %08x after a start with DRAIN set", seen, channels));
      taken = 0;
      for (int c = 0; c < 10; c++)
        if (accepted_words[c] != words_before[c])
          taken++;
      $display("start with DRAIN set: %0d of 10 channels took client words, %0d showed DRAINED too early",
               taken, $countones(reported));
      idle_again(channels);
    endtask

    task automatic test_first_period();
      power_up(150.0);
      ahb_write(ADDR_IRQ_ENABLE, 32'h1E);
      first_period_trials(4);
      final_checks(32'h0);
    endtask

    task automatic test_no_calendar();
      power_up(150.0);
      no_calendar_drain();
      final_checks(32'h0);
    endtask

    task automatic test_drain_start();
      power_up(150.0);
      drain_at_start();
      final_checks(32'h0);
    endtask

    // The three start cases in one run. A channel without a calendar entry
    // that takes words keeps them in its region after the stop, so that case
    // goes last.
    task automatic test_tx_start();
      power_up(150.0);
      ahb_write(ADDR_IRQ_ENABLE, 32'h1E);
      drain_at_start();
      first_period_trials(4);
      no_calendar_drain();
      final_checks(32'h0);
    endtask

    // Resume in the cycle in which an announce visit writes a channel's next
    // Cm. Every channel is drained right after a JC burst and resumed in the
    // next announce round, so a resume that lands inside the round meets
    // exactly one channel's visit. That channel's JC entry and TX table entry
    // then differ. We move the APPLY write until it happens.
    task automatic resume_race();
      bit [CHANNELS-1:0] all;
      int lead;
      int race_chan;
      int in_force[CHANNELS];
      int table_cm[CHANNELS];
      logic [31:0] value;

      all = '1;
      lead = 28;
      race_chan = -1;
      for (int attempt = 0; attempt < 6 && race_chan < 0; attempt++) begin
        int periods;
        int draining;
        int mismatches;

        // drain every channel ahead of the next announce round
        wait_jc_burst();
        for (int c = 0; c < CHANNELS; c++)
          tx_bound_on[c] = 1'b0;
        ahb_write(ADDR_DRAIN, 32'(all));
        apply();
        ahb_write(ADDR_DRAIN, 32'h0);

        // resume lead cycles after the period start
        periods = tx_periods;
        while (tx_periods == periods)
          wait_line_cycles(1);
        for (int c = 0; c < CHANNELS; c++)
          in_force[c] = announced[c];
        jc_capture_armed = 1'b1;
        wait_line_cycles(lead);
        apply();
        while (jc_capture_armed || jc_capturing)
          wait_line_cycles(4);
        for (int c = 0; c < CHANNELS; c++)
          channel_started(c);

        draining = 0;
        mismatches = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          ahb_read(addr_tx_table_lo(c), value);
          table_cm[c] = value[17:0];
          if (jc_captured[c] < tx_cm_low(app_nominal[c]) ||
              jc_captured[c] > tx_cm_high(app_nominal[c], app_positions[c]))
            draining++;
          if (table_cm[c] != jc_captured[c]) begin
            mismatches++;
            race_chan = c;
          end
        end
        $display("resume %0d line cycles after the period start: %0d of %0d channels announce a drain's Cm, %0d differ from the TX table",
                 lead, draining, CHANNELS, mismatches);
        if (mismatches > 1) begin
          fail($sformatf("%0d channels announce a Cm that their TX table entry does not hold", mismatches));
          return;
        end
        if (mismatches == 0) begin
          if (draining == CHANNELS)
            lead -= 12;
          else if (draining == 0)
            lead += 12;
          else
            lead += 2;
        end
        wait_tx_periods(2);
      end
      if (race_chan < 0) begin
        fail("no resume met an announce visit in six attempts");
        return;
      end

      // Channels visited before the resume, and the two read before it,
      // announce the drain's Cm, which is not 0 because their regions cannot
      // cover the period's bytes. The channel whose visit wrote in the resume
      // cycle announces its Cm in force again while its table entry holds
      // the drain's Cm. Later channels announce a regular Cm.
      for (int c = 0; c < CHANNELS; c++) begin
        if (c == race_chan) begin
          if (jc_captured[c] != in_force[c] || in_force[c] == 0)
            fail($sformatf("channel %0d met the resume and announces %0d, expected its Cm in force %0d", c,
                           jc_captured[c], in_force[c]));
          if (table_cm[c] == 0)
            fail($sformatf("TX_TABLE of channel %0d holds Cm 0 after the resume met its visit, while bytes are owed", c));
        end else if (c < race_chan + 3) begin
          if (jc_captured[c] == 0)
            fail($sformatf("channel %0d read DRAIN before the resume and announces 0 while bytes are owed", c));
        end else if (jc_captured[c] < tx_cm_low(app_nominal[c]) ||
                     jc_captured[c] > tx_cm_high(app_nominal[c], app_positions[c])) begin
          fail($sformatf("channel %0d read DRAIN after the resume and announces %0d, outside %0d to %0d", c,
                         jc_captured[c], tx_cm_low(app_nominal[c]), tx_cm_high(app_nominal[c], app_positions[c])));
        end
      end
      $display("resume met the announce visit of channel %0d: its JC entry repeats the Cm in force (%0d), its TX table entry holds %0d",
               race_chan, jc_captured[race_chan], table_cm[race_chan]);
    endtask

    // Between the tests of one run the framer stops, every reset is
    // asserted and the clocks stop. The bench state, the generator and the
    // clock phases then start as at time zero, and the clocks start again on
    // a whole microsecond, so that the next test meets what it meets in a run
    // of its own with the same seed.
    task automatic next_test(string name);
      if (framer_on)
        stop_framer();
      for (int c = 0; c < CHANNELS; c++)
        client_on[c] = 1'b0;
      cn_check_on = 1'b0;
      set_resets(1'b0, 1'b0, 1'b0);
      repeat (4) @(negedge hclk);
      clocks_ready = 1'b0;
      #(2.0 * tclk_period);

      random_start();
      bench_state_start();
      for (int c = 0; c < CHANNELS; c++) begin
        drain_watch[c] = 1'b0;
        drain_zero[c] = 1'b0;
        drain_word_reported[c] = 1'b0;
      end
      drain_zero_count = 0;
      egress_watch = 1'b0;
      errors_before_part = errors;
      test_name = name;
      #(1000.0 * $ceil($realtime / 1000.0) - $realtime);
      clocks_ready = 1'b1;
    endtask

    // Stream end against the APPLY after srst_n

    localparam int RACE_CHAN = 13;
    localparam int RACE_CM = 103;
    localparam int RACE_PATTERN = 5;
    localparam int RACE_WORDS = 8;
    localparam int RACE_TRIALS = 24;

    bit           race_watch = 1'b0;
    int           race_count = 0;
    logic [255:0] race_data[RACE_WORDS];
    logic [31:0]  race_keep[RACE_WORDS];
    logic         race_last[RACE_WORDS];

    // Hold the receive generator before its next period start
    task automatic hold_generator();
      while (generator_word == 0)
        wait_line_cycles(1);
      while (generator_word != 0)
        wait_line_cycles(1);
      framer_density = 0;
    endtask

    function automatic int race_match(int w, longint start, longint first, longint count, int length);
      int i;
      for (i = 0; i < length && start + i < count; i++)
        if (race_data[w][8 * i +: 8] != client_byte(RACE_CHAN + RACE_PATTERN, first + start + i))
          break;
      return i;
    endfunction

    // The words of one trial must be bytes of the stream in order, from any
    // byte on, and the word with the last byte must carry cl_out_tlast.
    // Returns 1 when the final word came out, 0 when nothing did.
    function automatic int race_check(int trial, longint first, longint count, real lead);
      longint position;
      string  where;

      where = $sformatf("trial %0d, period start of Cm 0 %0.1f ns before the APPLY write", trial, lead);
      if (race_count == 0)
        return 0;
      if (race_count > RACE_WORDS) begin
        fail($sformatf("%s: %0d egress words of channel %0d from a stream of %0d bytes", where, race_count,
                       RACE_CHAN, count));
        return 1;
      end

      position = -1;
      for (int w = 0; w < race_count; w++) begin
        int length;
        int matched;
        longint start;

        length = 0;
        while (length < WORD_BYTES && race_keep[w][length])
          length++;
        start = position;
        if (w == 0) begin
          for (longint j = 0; j < count && start < 0; j++)
            if (race_match(w, j, first, count, length) == length)
              start = j;
          for (longint j = 0; j < count && start < 0; j++)
            if (j + race_match(w, j, first, count, length) == count)
              start = j;
          if (start < 0)
            start = 0;
        end
        matched = race_match(w, start, first, count, length);
        if (matched != length) begin
          if (start + matched == count)
            fail($sformatf("%s: channel %0d sends the last %0d bytes of its stream followed by %0d bytes that were never demapped (tkeep %08x, tlast %0d, %s...)",
                           where, RACE_CHAN, matched, length - matched, race_keep[w], race_last[w],
                           byte_list(race_data[w], 8)));
          else
            fail($sformatf("%s: egress word %s... (tkeep %08x, tlast %0d) of channel %0d is not the next part of its stream",
                           where, byte_list(race_data[w], 8), race_keep[w], race_last[w], RACE_CHAN));
          return 1;
        end
        position = start + length;
        if (position == count && !race_last[w])
          fail($sformatf("%s: the word with the last byte of the stream has no cl_out_tlast (tkeep %08x)", where,
                         race_keep[w]));
        if (position != count && race_last[w])
          fail($sformatf("%s: cl_out_tlast %0d bytes before the end of the stream", where, count - position));
      end
      if (position != count)
        fail($sformatf("%s: the last %0d bytes of the stream never leave", where, count - position));
      return 1;
    endfunction

    // Channel 13 alone receives from the generator, one period at Cm 103 and
    // then Cm 0. Before every stream srst_n clears the client copy of RX_EN,
    // and the APPLY that sets it again is written around the stream end. We
    // hold the period start of Cm 0 and let it go a little earlier against
    // the APPLY write in each trial, until the stream no longer comes out.
    // The step is shorter than the few sclk cycles between the final-word
    // record and the pointer of that word, so one trial raises RX_EN between
    // them whatever the clock phases.
    task automatic test_egress_final_race();
      real    target;
      real    lead;
      real    step;
      int     sent;
      int     silent;
      int     silent_run;
      int     trials;
      longint first;
      longint count;
      logic [31:0] value;

      power_up(RESET_MIN_NS);
      cn_check_on = 1'b0;
      plan_clear(1'b0, 8);
      plan_entry(2 * RACE_CHAN + 1, RACE_CHAN);
      plan_channel(RACE_CHAN, 0, 2);
      cfg_tx_en[RACE_CHAN] = 1'b0;
      write_settings();
      ahb_write(ADDR_IRQ_ENABLE, 32'h1E);
      apply();

      // receive generator, Cm 0 and the stream period in turn
      rx_state[RACE_CHAN] = STREAM_UNCHECKED;
      generator_cm.delete();
      for (int t = 0; t <= RACE_TRIALS; t++) begin
        generator_cm.push_back(0);
        generator_cm.push_back(RACE_CM);
      end
      generator_chan = RACE_CHAN;
      generator_pattern = RACE_PATTERN;
      generator_schedule.set_calendar(app_entries, app_slot_blocks, app_cal_used, app_cal_chan);
      framer_period_words = longint'(app_entries) * app_slot_blocks / 2;
      framer_density = 100;
      framer_generate = 1'b1;
      framer_on = 1'b1;
      hold_generator();

      race_watch = 1'b1;
      fork
        while (race_watch) begin
          @(negedge sclk);
          #(0.1);
          if (cl_out_tvalid && cl_out_tready && int'(cl_out_tdest) == RACE_CHAN) begin
            if (race_count < RACE_WORDS) begin
              race_data[race_count] = cl_out_tdata;
              race_keep[race_count] = cl_out_tkeep;
              race_last[race_count] = cl_out_tlast;
            end
            race_count++;
          end
        end
      join_none

      target = 8.0;
      step = 0.8;
      sent = 0;
      silent = 0;
      silent_run = 0;
      trials = 0;
      while (trials < RACE_TRIALS && silent_run < 2) begin
        realtime anchor;
        realtime write_edge;
        realtime release_time;
        int      hclk_waits;

        // srst_n, then the stream with RX_EN low in the client copy
        @(negedge sclk);
        set_resets(lrst_n, 1'b0, hrst_n);
        #(RESET_MIN_NS);
        @(posedge sclk);
        #(0.05);
        set_resets(lrst_n, 1'b1, hrst_n);
        repeat (RELEASE_GRACE) @(negedge sclk);
        first = generator_index;
        framer_density = 100;
        hold_generator();
        count = generator_index - first;
        if (count != RACE_CM)
          fail($sformatf("bench: stream of %0d bytes, expected %0d", count, RACE_CM));

        // period start of Cm 0 placed against the APPLY write
        race_count = 0;
        @(negedge hclk);
        anchor = $realtime;
        hclk_waits = 0;
        while ((hclk_waits + 2.5) * hclk_period - target - lclk_a_period < 0.2)
          hclk_waits++;
        write_edge = anchor + (hclk_waits + 2.5) * hclk_period;
        release_time = write_edge - target - lclk_a_period;
        fork
          begin
            realtime wake;
            wake = release_time;
            #(wake - $realtime);
            framer_density = 100;
          end
        join_none
        repeat (hclk_waits) @(negedge hclk);
        apply();
        hold_generator();
        lead = write_edge - rx_start_edge;

        if (race_check(trials, first, count, lead) != 0) begin
          sent++;
          silent_run = 0;
        end else begin
          silent++;
          silent_run++;
        end
        ahb_read(ADDR_RX_EMPTY, value);
        if (!value[RACE_CHAN])
          fail($sformatf("trial %0d: RX_EMPTY of channel %0d low after its stream ended", trials, RACE_CHAN));
        if (race_count == 0)
          $display("trial %0d: period start of Cm 0 %0.1f ns before the APPLY write, no egress word", trials, lead);
        else
          $display("trial %0d: period start of Cm 0 %0.1f ns before the APPLY write, %0d egress words, the last with tkeep %08x and tlast %0d",
                   trials, lead, race_count, race_keep[(race_count - 1) % RACE_WORDS],
                   race_last[(race_count - 1) % RACE_WORDS]);
        target = target + step;
        trials++;
      end
      race_watch = 1'b0;

      if (sent == 0 || silent_run == 0)
        fail($sformatf("the trials never crossed the stream end: %0d with egress words, %0d without", sent,
                       silent));
      ahb_expect(ADDR_IRQ_STATUS, 32'h1E, 32'h0, "IRQ_STATUS after the trials");
      ahb_expect(ADDR_RX_OVERFLOW, 32'hFFFF_FFFF, 32'h0, "RX_OVERFLOW after the trials");
      $display("egress_final_race: %0d trials, %0d with egress words, %0d without any word",
               trials, sent, silent);

      // The generator holds the framer between trials, so both stop here.
      framer_on = 1'b0;
      framer_generate = 1'b0;
    endtask

    // Rate switch by the register sequence, with the framer stopped
    // stop_words into a period before the new settings are applied. Running
    // channels are drained first, and the given channels resume afterwards.
    task automatic switch_mid_period(bit rate_b, int stop_words, bit [CHANNELS-1:0] channels);
      bit [CHANNELS-1:0] running;
      bit keep_tx[CHANNELS];
      bit keep_rx[CHANNELS];
      logic [31:0] status;
      int polls;

      running = '0;
      for (int c = 0; c < CHANNELS; c++)
        running[c] = app_tx_en[c];
      if (running != 0)
        switch_drain(running);
      for (int c = 0; c < CHANNELS; c++) begin
        keep_tx[c] = cfg_tx_en[c];
        keep_rx[c] = cfg_rx_en[c];
      end
      stop_channels();
      restart_scoreboard(running);

      // framer stops part-way through a period
      while (framer_on && framer_word != stop_words)
        wait_line_cycles(1);
      framer_on = 1'b0;
      wait_line_cycles(LATENCY + LOOP_DELAY + 8);

      write_settings();
      apply();
      polls = 0;
      do begin
        ahb_read(ADDR_STATUS, status);
        polls++;
      end while (status[1] != rate_b && polls < 100);
      if (status[1] != rate_b)
        fail("STATUS.RATE_ACTIVE does not follow the new rate");
      start_framer(rate_b);

      // the first period start on each side is not checked
      wait_line_cycles(64);
      ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR, 32'h0,
                 $sformatf("PERIOD_ERROR at the first period start after a stop %0d words into a period", stop_words));
      if (ahb_irq)
        fail("ahb_irq high after the first period start at the new rate");
      ahb_write(ADDR_IRQ_STATUS, 32'h1F);

      for (int c = 0; c < CHANNELS; c++) begin
        cfg_tx_en[c] = keep_tx[c];
        cfg_rx_en[c] = keep_rx[c];
        if (cfg_tx_en[c] || cfg_rx_en[c])
          write_channel(c);
      end
      resume(channels);
      clients_on(channels);
    endtask

    // A period start 24 words early still sets PERIOD_ERROR
    task automatic early_start_error(string when);
      wait_line_cycles(64);
      ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR, 32'h0,
                 $sformatf("PERIOD_ERROR with whole periods %s", when));
      framer_cut_words = framer_period_words - 24;
      wait_tx_periods(2);
      wait_line_cycles(64);
      ahb_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR, 32'h1 << IRQ_PERIOD_ERROR,
                 $sformatf("PERIOD_ERROR after an early period start %s", when));
      if (!ahb_irq)
        fail($sformatf("ahb_irq low with PERIOD_ERROR pending and enabled %s", when));
      ahb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_PERIOD_ERROR);
    endtask

    // Rate A with SLOT_BLOCKS 34 to rate B with 17 and rate B with 11 to
    // rate A with 22. Both pairs give the same period length in words (680
    // and 440), so only the rate and SLOT_BLOCKS tell the period check to
    // start afresh.
    task automatic test_switch_same_length();
      bit [CHANNELS-1:0] all;

      all = '1;
      power_up(150.0);
      framer_density = 100;
      plan_spread(1'b0, 34, 650);
      bring_up(all);
      wait_tx_periods(2);

      plan_spread(1'b1, 17, 880);
      switch_mid_period(1'b1, 513, all);
      wait_tx_periods(1);
      early_start_error("at rate B with SLOT_BLOCKS 17");

      // rate B with 11, applied with every channel stopped
      drain(all, 1'b0);
      restart_scoreboard(all);
      stop_channels();
      stop_framer();
      plan_spread(1'b1, 11, 880);
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_tx_en[c] = 1'b0;
        cfg_rx_en[c] = 1'b0;
      end
      write_settings();
      apply();
      start_framer(1'b1);
      wait_tx_periods(1);

      plan_spread(1'b0, 22, 650);
      switch_mid_period(1'b0, 317, all);
      wait_tx_periods(1);
      early_start_error("at rate A with SLOT_BLOCKS 22");
      drain(all, 1'b0);
      final_checks(32'h0);
    endtask

    // Resets alone, the start cases, the egress race, the same-length
    // switches and the drain cover in one run. The drain cover leaves its JC
    // monitor running, so it goes last.
    task automatic test_port_faults();
      int part_errors[5];

      test_name = "resets_alone";
      test_resets_alone();
      part_errors[0] = errors - errors_before_part;

      next_test("tx_start");
      test_tx_start();
      part_errors[1] = errors - errors_before_part;

      next_test("egress_final_race");
      test_egress_final_race();
      part_errors[2] = errors - errors_before_part;

      next_test("switch_same_length");
      test_switch_same_length();
      part_errors[3] = errors - errors_before_part;

      next_test("drain_cover");
      test_drain_cover();
      part_errors[4] = errors - errors_before_part;

      test_name = "port_faults";
      $display("port_faults: %0d errors in resets_alone, %0d in tx_start, %0d in egress_final_race, %0d in switch_same_length, %0d in drain_cover",
               part_errors[0], part_errors[1], part_errors[2], part_errors[3], part_errors[4]);
    endtask

  endclass

  // Main

  software bench;

  initial begin
    int watchdog_us;
    real period;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flip_byte=%d", flip_byte));
    void'($value$plusargs("error_limit=%d", error_limit));
    if ($value$plusargs("period_ns=%f", period))
      lclk_a_period = period;
    random_start();
    bench_state_start();
    clocks_ready = 1'b1;

    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %0s still running after %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    bench = new();
    case (test_name)
      "workload": bench.test_workload();
      "switch_ab": bench.test_switch(1'b0);
      "switch_ba": bench.test_switch(1'b1);
      "resets": bench.test_resets();
      "reset_min": bench.test_reset_min();
      "jc": bench.test_jc();
      "regions": bench.test_regions();
      "tables": bench.test_tables();
      "resets_alone": bench.test_resets_alone();
      "backpressure": bench.test_backpressure();
      "calendar": bench.test_calendar();
      "startup": bench.test_startup();
      "drain_cover": bench.test_drain_cover();
      "first_period": bench.test_first_period();
      "no_calendar": bench.test_no_calendar();
      "drain_start": bench.test_drain_start();
      "tx_start": bench.test_tx_start();
      "port_faults": bench.test_port_faults();
      "egress_final_race": bench.test_egress_final_race();
      "switch_same_length": bench.test_switch_same_length();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
