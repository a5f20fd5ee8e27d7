// AHB-Lite register slave on h_clk, and the line and client copies of its
// settings. APPLY runs a four-phase handshake into each domain, and the domain
// copies the AHB registers in the cycle that its synchronised request rises.
// Settings writes are ignored while the handshake runs, so the copied registers
// hold still. Status levels come back through synchronisers, events in
// batches behind a toggle handshake, and a table LO read waits while the
// writer's sweep flag is seen.
module ahb_regs #(
  parameter int CHANNELS = 32
) (
  input  logic                      h_clk,
  input  logic                      h_rst,
  input  logic                      l_clk,
  input  logic                      l_rst,
  input  logic                      s_clk,
  input  logic                      s_rst,
  input  logic                      test_enable,

  // AHB-Lite slave
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic                      ahb_irq,

  // line copies
  output logic                      ln_rate_b,
  output logic [7:0]                ln_slot_blocks,
  output logic [79:0]               ln_cal_used,
  output logic [79:0][4:0]          ln_cal_chan,
  output logic [CHANNELS-1:0]       ln_tx_en,
  output logic [CHANNELS-1:0]       ln_rx_en,
  output logic [CHANNELS-1:0][6:0]  ln_base,
  output logic [CHANNELS-1:0][2:0]  ln_size_log2,
  output logic [CHANNELS-1:0][25:0] ln_nominal,
  output logic [CHANNELS-1:0]       ln_drain,

  // line status
  input  logic [CHANNELS-1:0]       ln_drained,
  input  logic [CHANNELS-1:0]       ln_underflow_evt,
  input  logic [CHANNELS-1:0]       ln_jc_error_evt,
  input  logic [CHANNELS-1:0]       ln_rx_overflow_evt,
  input  logic                      ln_period_error_evt,
  input  logic                      ln_rate_active,

  // client copies
  output logic [CHANNELS-1:0]       cl_tx_en,
  output logic [CHANNELS-1:0]       cl_rx_en,
  output logic [CHANNELS-1:0][6:0]  cl_base,
  output logic [CHANNELS-1:0][2:0]  cl_size_log2,

  // client status
  input  logic [CHANNELS-1:0]       cl_rx_empty,
  input  logic [CHANNELS-1:0]       cl_overflow_evt,

  // TX Cm/Cn table, h_clk read port
  output logic                      tx_cmcn_ren,
  output logic [4:0]                tx_cmcn_raddr,
  input  logic [45:0]               tx_cmcn_rdata,
  input  logic                      tx_cmcn_sweep,

  // RX count table, h_clk read port
  output logic                      rx_count_ren,
  output logic [4:0]                rx_count_raddr,
  input  logic [45:0]               rx_count_rdata,
  input  logic                      rx_count_sweep
);

  localparam logic [31:0] ID_VALUE = 32'h4A47_0001;
  localparam logic [7:0] SLOT_BLOCKS_RESET = 8'd238;

  // A sweep that is still seen after this many cycles is read through, so
  // that the bus wait stays bounded even if a writer hangs.
  localparam int WAIT_LIMIT = 96;

  // word offsets of the fixed registers
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CTRL = 4'h1;
  localparam logic [3:0] REG_APPLY = 4'h2;
  localparam logic [3:0] REG_STATUS = 4'h3;
  localparam logic [3:0] REG_IRQ_STATUS = 4'h4;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'h5;
  localparam logic [3:0] REG_DRAIN = 4'h6;
  localparam logic [3:0] REG_DRAINED = 4'h7;
  localparam logic [3:0] REG_RX_EMPTY = 4'h8;
  localparam logic [3:0] REG_UNDERFLOW = 4'h9;
  localparam logic [3:0] REG_OVERFLOW = 4'hA;
  localparam logic [3:0] REG_JC_ERROR = 4'hB;
  localparam logic [3:0] REG_RX_OVERFLOW = 4'hC;

  // word offsets inside a channel block
  localparam logic [1:0] CHAN_CFG = 2'd0;
  localparam logic [1:0] CHAN_NOMINAL = 2'd1;
  localparam logic [1:0] CHAN_TX_LO = 2'd2;
  localparam logic [1:0] CHAN_TX_HI = 2'd3;

  // handshake phases, per domain
  localparam logic [1:0] APPLY_IDLE = 2'd0;
  localparam logic [1:0] APPLY_START = 2'd1;
  localparam logic [1:0] APPLY_REQUEST = 2'd2;
  localparam logic [1:0] APPLY_RELEASE = 2'd3;

  // table read phases
  localparam logic [1:0] TABLE_IDLE = 2'd0;
  localparam logic [1:0] TABLE_WAIT = 2'd1;
  localparam logic [1:0] TABLE_READ = 2'd2;

  // AHB registers
  logic                      ctrl_rate_sel;
  logic [7:0]                ctrl_slot_blocks;
  logic [4:0]                irq_status;
  logic [4:0]                irq_enable;
  logic [CHANNELS-1:0]       drain;
  logic [CHANNELS-1:0]       underflow;
  logic [CHANNELS-1:0]       overflow;
  logic [CHANNELS-1:0]       jc_error;
  logic [CHANNELS-1:0]       rx_overflow;
  logic [79:0]               cal_used;
  logic [79:0][4:0]          cal_chan;
  logic [CHANNELS-1:0][6:0]  ch_base;
  logic [CHANNELS-1:0][2:0]  ch_size_log2;
  logic [CHANNELS-1:0]       ch_tx_en;
  logic [CHANNELS-1:0]       ch_rx_en;
  logic [CHANNELS-1:0][25:0] ch_nominal;
  logic [13:0]               tx_capture;
  logic [17:0]               rx_capture;

  // Address phase
  logic       transfer;
  logic       word_access;
  logic       accept;
  logic       bus_read;
  logic       bus_write;
  logic [9:0] bus_word;
  logic [1:0] table_state;

  assign transfer = ahb_hsel & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign accept = ahb_hready & ahb_hreadyout;

  always_ff @(posedge h_clk) begin
    if (h_rst) begin
      bus_read <= 1'b0;
      bus_write <= 1'b0;
      bus_word <= '0;
    end else if (accept) begin
      bus_read <= transfer & word_access & ~ahb_hwrite;
      bus_write <= transfer & word_access & ahb_hwrite;
      bus_word <= ahb_haddr[11:2];
    end
  end

  // Table LO reads seen in the address phase
  logic [4:0] next_tx_chan;
  logic [4:0] next_rx_chan;
  logic       next_tx_lo;
  logic       next_rx_lo;

  assign next_tx_chan = ahb_haddr[8:4];
  assign next_rx_chan = ahb_haddr[7:3];
  assign next_tx_lo = (ahb_haddr[11:9] == 3'b001) && (ahb_haddr[3:2] == CHAN_TX_LO) && (32'(next_tx_chan) < CHANNELS);
  assign next_rx_lo = (ahb_haddr[11:8] == 4'h6) && !ahb_haddr[2] && (32'(next_rx_chan) < CHANNELS);

  // Data phase decode
  logic [3:0] fixed_index;
  logic       fixed_region;
  logic [5:0] cal_index;
  logic       cal_region;
  logic [4:0] chan_index;
  logic [1:0] chan_register;
  logic       chan_region;
  logic [4:0] rx_index;
  logic       rx_hi;
  logic       rx_region;

  assign fixed_index = bus_word[3:0];
  assign fixed_region = (bus_word[9:4] == 6'd0);
  assign cal_index = bus_word[5:0];
  assign cal_region = (bus_word[9:6] == 4'b0001) && (cal_index < 6'd20);
  assign chan_index = bus_word[6:2];
  assign chan_register = bus_word[1:0];
  assign chan_region = (bus_word[9:7] == 3'b001) && (32'(chan_index) < CHANNELS);
  assign rx_index = bus_word[5:1];
  assign rx_hi = bus_word[0];
  assign rx_region = (bus_word[9:6] == 4'b0110) && (32'(rx_index) < CHANNELS);

  // Settings clear
  // The registers that the line and client domains copy are cleared 16 ns
  // after the AHB reset has dropped the apply requests, not with them. That is
  // longer than either request synchroniser takes to show the fall, even at
  // rate B and across a line clock switch, so no copy can take a cleared value.
  logic [3:0] reset_age;
  logic       settings_clear;

  always_ff @(posedge h_clk) begin
    reset_age <= {reset_age[2:0], h_rst};
  end

  assign settings_clear = h_rst & reset_age[3];

  // Register writes
  logic apply_busy;
  logic write_fixed;
  logic write_settings;
  logic apply_start;

  assign write_fixed = bus_write && fixed_region;
  assign write_settings = bus_write && !apply_busy && !h_rst;
  assign apply_start = write_fixed && (fixed_index == REG_APPLY) && ahb_hwdata[0] && !apply_busy;

  always_ff @(posedge h_clk) begin
    if (settings_clear) begin
      ctrl_rate_sel <= 1'b0;
      ctrl_slot_blocks <= SLOT_BLOCKS_RESET;
    end else if (write_settings && fixed_region && fixed_index == REG_CTRL) begin
      ctrl_rate_sel <= ahb_hwdata[0];
      ctrl_slot_blocks <= ahb_hwdata[15:8];
    end
  end

  always_ff @(posedge h_clk) begin
    if (h_rst) begin
      irq_enable <= '0;
    end else if (write_fixed && fixed_index == REG_IRQ_ENABLE) begin
      irq_enable <= ahb_hwdata[4:0];
    end
  end

  always_ff @(posedge h_clk) begin
    if (settings_clear) begin
      drain <= '0;
    end else if (write_settings && fixed_region && fixed_index == REG_DRAIN) begin
      drain <= ahb_hwdata[CHANNELS-1:0];
    end
  end

  // Gated registers load the write data, forced to 0 in reset
  logic [31:0] write_data;

  assign write_data = ahb_hwdata & {32{~h_rst}};

  for (genvar i = 0; i < 20; i++) begin : g_cal
    logic cal_clk;

    clock_gate u_cal_gate (
      .clk         (h_clk),
      .enable      ((write_settings && cal_region && cal_index == 6'(i)) || settings_clear),
      .test_enable (test_enable),
      .gclk        (cal_clk)
    );

    for (genvar k = 0; k < 4; k++) begin : g_byte
      always_ff @(posedge cal_clk) begin
        cal_used[4*i+k] <= write_data[8*k+7];
        cal_chan[4*i+k] <= write_data[8*k+4:8*k];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_settings
    always_ff @(posedge h_clk) begin
      if (settings_clear) begin
        ch_base[c] <= '0;
        ch_size_log2[c] <= '0;
        ch_tx_en[c] <= 1'b0;
        ch_rx_en[c] <= 1'b0;
      end else if (write_settings && chan_region && chan_index == 5'(c) && chan_register == CHAN_CFG) begin
        ch_base[c] <= ahb_hwdata[6:0];
        ch_size_log2[c] <= ahb_hwdata[10:8];
        ch_tx_en[c] <= ahb_hwdata[16];
        ch_rx_en[c] <= ahb_hwdata[17];
      end
    end

    logic nominal_clk;

    clock_gate u_nominal_gate (
      .clk         (h_clk),
      .enable      ((write_settings && chan_region && chan_index == 5'(c) && chan_register == CHAN_NOMINAL) || settings_clear),
      .test_enable (test_enable),
      .gclk        (nominal_clk)
    );

    always_ff @(posedge nominal_clk) begin
      ch_nominal[c] <= write_data[25:0];
    end
  end

  // Apply handshake, AHB side
  logic [1:0] line_state;
  logic [1:0] client_state;
  logic       line_request;
  logic       client_request;
  logic       line_ack_sync;
  logic       client_ack_sync;
  logic       apply_busy_q;
  logic       apply_done_event;

  always_ff @(posedge h_clk) begin
    if (h_rst) begin
      line_state <= APPLY_IDLE;
      line_request <= 1'b0;
    end else begin
      case (line_state)
        APPLY_IDLE: begin
          if (apply_start) begin
            line_state <= APPLY_START;
          end
        end
        APPLY_START: begin
          if (!line_ack_sync) begin
            line_state <= APPLY_REQUEST;
            line_request <= 1'b1;
          end
        end
        APPLY_REQUEST: begin
          if (line_ack_sync) begin
            line_state <= APPLY_RELEASE;
            line_request <= 1'b0;
          end
        end
        default: begin
          if (!line_ack_sync) begin
            line_state <= APPLY_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge h_clk) begin
    if (h_rst) begin
      client_state <= APPLY_IDLE;
      client_request <= 1'b0;
    end else begin
      case (client_state)
        APPLY_IDLE: begin
          if (apply_start) begin
            client_state <= APPLY_START;
          end
        end
        APPLY_START: begin
          if (!client_ack_sync) begin
            client_state <= APPLY_REQUEST;
            client_request <= 1'b1;
          end
        end
        APPLY_REQUEST: begin
          if (client_ack_sync) begin
            client_state <= APPLY_RELEASE;
            client_request <= 1'b0;
          end
        end
        default: begin
          if (!client_ack_sync) begin
            client_state <= APPLY_IDLE;
          end
        end
      endcase
    end
  end

  assign apply_busy = (line_state != APPLY_IDLE) || (client_state != APPLY_IDLE);

  always_ff @(posedge h_clk) begin
    if (h_rst) begin
      apply_busy_q <= 1'b0;
    end else begin
      apply_busy_q <= apply_busy;
    end
  end

  assign apply_done_event = apply_busy_q & ~apply_busy;

  // Apply handshake, line side
  logic                line_request_sync;
  logic                line_ack;
  logic                line_copy;
  logic                line_enable_copy;
  logic [CHANNELS-1:0] line_stopped;
  logic                line_all_stopped;
  logic                h_rst_line;

  sync_cell #(
    .WIDTH (1)
  ) u_line_request_sync (
    .clk (l_clk),
    .d   (line_request),
    .q   (line_request_sync)
  );

  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      line_ack <= 1'b0;
    end else begin
      line_ack <= line_request_sync;
    end
  end

  sync_cell #(
    .WIDTH (1)
  ) u_line_ack_sync (
    .clk (h_clk),
    .d   (line_ack),
    .q   (line_ack_sync)
  );

  assign line_copy = line_request_sync & ~line_ack;
  assign line_stopped = ~(ln_tx_en | ln_rx_en);
  assign line_all_stopped = &line_stopped;

  // Line calendar copy
  logic line_calendar_clk;

  clock_gate u_line_calendar_gate (
    .clk         (l_clk),
    .enable      ((line_copy && line_all_stopped) || l_rst),
    .test_enable (test_enable),
    .gclk        (line_calendar_clk)
  );

  always_ff @(posedge line_calendar_clk) begin
    ln_slot_blocks <= l_rst ? SLOT_BLOCKS_RESET : ctrl_slot_blocks;
    ln_cal_used <= cal_used & {80{~l_rst}};
    ln_cal_chan <= cal_chan & {400{~l_rst}};
  end

  // The rate survives a line reset alone, so that the line clock does not
  // move under the framer. It clears only when the AHB reset is also seen.
  sync_cell #(
    .WIDTH (1)
  ) u_h_rst_line_sync (
    .clk (l_clk),
    .d   (h_rst),
    .q   (h_rst_line)
  );

  always_ff @(posedge l_clk) begin
    if (l_rst && h_rst_line) begin
      ln_rate_b <= 1'b0;
    end else if (!l_rst && line_copy && line_all_stopped) begin
      ln_rate_b <= ctrl_rate_sel;
    end
  end

  // Enables and drain are always taken, so that APPLY can stop a running
  // channel, and an AHB reset alone leaves a drain in progress alone. We take
  // them a cycle after the region and nominal, so that a channel starting
  // here loads its Cn from the new CH_NOMINAL.
  assign line_enable_copy = line_request_sync & line_ack;

  logic line_enable_clk;

  clock_gate u_line_enable_gate (
    .clk         (l_clk),
    .enable      (line_enable_copy || l_rst),
    .test_enable (test_enable),
    .gclk        (line_enable_clk)
  );

  always_ff @(posedge line_enable_clk) begin
    ln_tx_en <= ch_tx_en & {CHANNELS{~l_rst}};
    ln_rx_en <= ch_rx_en & {CHANNELS{~l_rst}};
    ln_drain <= drain & {CHANNELS{~l_rst}};
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_line_copy
    logic line_channel_clk;

    clock_gate u_line_channel_gate (
      .clk         (l_clk),
      .enable      ((line_copy && line_stopped[c]) || l_rst),
      .test_enable (test_enable),
      .gclk        (line_channel_clk)
    );

    always_ff @(posedge line_channel_clk) begin
      ln_base[c] <= ch_base[c] & {7{~l_rst}};
      ln_size_log2[c] <= ch_size_log2[c] & {3{~l_rst}};
      ln_nominal[c] <= ch_nominal[c] & {26{~l_rst}};
    end
  end


  // Apply handshake, client side
  logic                client_request_sync;
  logic                client_ack;
  logic                client_copy;
  logic [CHANNELS-1:0] client_stopped;

  sync_cell #(
    .WIDTH (1)
  ) u_client_request_sync (
    .clk (s_clk),
    .d   (client_request),
    .q   (client_request_sync)
  );

  always_ff @(posedge s_clk) begin
    if (s_rst) begin
      client_ack <= 1'b0;
    end else begin
      client_ack <= client_request_sync;
    end
  end

  sync_cell #(
    .WIDTH (1)
  ) u_client_ack_sync (
    .clk (h_clk),
    .d   (client_ack),
    .q   (client_ack_sync)
  );

  assign client_copy = client_request_sync & ~client_ack;
  assign client_stopped = ~(cl_tx_en | cl_rx_en);

  // Client copies
  logic client_enable_clk;

  clock_gate u_client_enable_gate (
    .clk         (s_clk),
    .enable      (client_copy || s_rst),
    .test_enable (test_enable),
    .gclk        (client_enable_clk)
  );

  always_ff @(posedge client_enable_clk) begin
    cl_tx_en <= ch_tx_en & {CHANNELS{~s_rst}};
    cl_rx_en <= ch_rx_en & {CHANNELS{~s_rst}};
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_client_copy
    always_ff @(posedge s_clk) begin
      if (s_rst) begin
        cl_base[c] <= '0;
        cl_size_log2[c] <= '0;
      end else if (client_copy && client_stopped[c]) begin
        cl_base[c] <= ch_base[c];
        cl_size_log2[c] <= ch_size_log2[c];
      end
    end
  end

  // Status levels
  logic [CHANNELS-1:0] drained_sync;
  logic [CHANNELS-1:0] rx_empty_sync;
  logic                rate_active_sync;
  logic                line_in_reset;
  logic                client_in_reset;

  sync_cell #(
    .WIDTH (CHANNELS + 2)
  ) u_line_status_sync (
    .clk (h_clk),
    .d   ({ln_drained, ln_rate_active, l_rst}),
    .q   ({drained_sync, rate_active_sync, line_in_reset})
  );

  sync_cell #(
    .WIDTH (CHANNELS + 1)
  ) u_client_status_sync (
    .clk (h_clk),
    .d   ({cl_rx_empty, s_rst}),
    .q   ({rx_empty_sync, client_in_reset})
  );

  // Line events, sent to h_clk in batches
  // Events pile up in pending while a batch is out, and the batch register
  // holds still until h_clk has taken it, so no event is lost and no batch
  // bit is sampled while it moves.
  localparam int LINE_EVENTS = 3 * CHANNELS + 1;

  logic [LINE_EVENTS-1:0] line_event;
  logic [LINE_EVENTS-1:0] line_pending;
  logic [LINE_EVENTS-1:0] line_batch;
  logic                   line_batch_toggle;
  logic                   line_batch_taken;
  logic                   line_batch_taken_sync;
  logic                   line_batch_send;
  logic                   line_batch_clk;

  assign line_event = {ln_period_error_evt, ln_rx_overflow_evt, ln_jc_error_evt, ln_underflow_evt};
  assign line_batch_send = (line_batch_toggle == line_batch_taken_sync) && (line_pending != '0);

  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      line_pending <= '0;
      line_batch_toggle <= 1'b0;
    end else begin
      line_pending <= (line_batch_send ? '0 : line_pending) | line_event;
      line_batch_toggle <= line_batch_toggle ^ line_batch_send;
    end
  end

  clock_gate u_line_batch_gate (
    .clk         (l_clk),
    .enable      (line_batch_send || l_rst),
    .test_enable (test_enable),
    .gclk        (line_batch_clk)
  );

  always_ff @(posedge line_batch_clk) begin
    line_batch <= line_pending & {LINE_EVENTS{~l_rst}};
  end

  sync_cell #(
    .WIDTH (1)
  ) u_line_taken_sync (
    .clk (l_clk),
    .d   (line_batch_taken),
    .q   (line_batch_taken_sync)
  );

  // Client events, the same way
  logic [CHANNELS-1:0] client_pending;
  logic [CHANNELS-1:0] client_batch;
  logic                client_batch_toggle;
  logic                client_batch_taken;
  logic                client_batch_taken_sync;
  logic                client_batch_send;
  logic                client_batch_clk;

  assign client_batch_send = (client_batch_toggle == client_batch_taken_sync) && (client_pending != '0);

  always_ff @(posedge s_clk) begin
    if (s_rst) begin
      client_pending <= '0;
      client_batch_toggle <= 1'b0;
    end else begin
      client_pending <= (client_batch_send ? '0 : client_pending) | cl_overflow_evt;
      client_batch_toggle <= client_batch_toggle ^ client_batch_send;
    end
  end

  clock_gate u_client_batch_gate (
    .clk         (s_clk),
    .enable      (client_batch_send || s_rst),
    .test_enable (test_enable),
    .gclk        (client_batch_clk)
  );

  always_ff @(posedge client_batch_clk) begin
    client_batch <= client_pending & {CHANNELS{~s_rst}};
  end

  sync_cell #(
    .WIDTH (1)
  ) u_client_taken_sync (
    .clk (s_clk),
    .d   (client_batch_taken),
    .q   (client_batch_taken_sync)
  );

  // Batch take on h_clk
  // A source reset clears its toggle, which would look like a new batch. The
  // toggles take one stage more than the reset level, so the reset is always
  // seen first and masks the take.
  logic line_batch_toggle_sync;
  logic client_batch_toggle_sync;
  logic event_armed;
  logic line_take;
  logic client_take;

  sync_cell #(
    .WIDTH  (2),
    .STAGES (3)
  ) u_batch_sync (
    .clk (h_clk),
    .d   ({client_batch_toggle, line_batch_toggle}),
    .q   ({client_batch_toggle_sync, line_batch_toggle_sync})
  );

  always_ff @(posedge h_clk) begin
    if (h_rst) begin
      line_batch_taken <= 1'b0;
      client_batch_taken <= 1'b0;
      event_armed <= 1'b0;
    end else begin
      line_batch_taken <= line_batch_toggle_sync;
      client_batch_taken <= client_batch_toggle_sync;
      event_armed <= 1'b1;
    end
  end

  assign line_take = (line_batch_toggle_sync != line_batch_taken) && event_armed && !line_in_reset;
  assign client_take = (client_batch_toggle_sync != client_batch_taken) && event_armed && !client_in_reset;

  logic [CHANNELS-1:0]    underflow_event;
  logic [CHANNELS-1:0]    jc_error_event;
  logic [CHANNELS-1:0]    rx_overflow_event;
  logic                   period_error_event;
  logic [CHANNELS-1:0]    overflow_event;
  logic [LINE_EVENTS-1:0] line_change;

  assign line_change = line_batch & {LINE_EVENTS{line_take}};
  assign underflow_event = line_change[CHANNELS-1:0];
  assign jc_error_event = line_change[2*CHANNELS-1:CHANNELS];
  assign rx_overflow_event = line_change[3*CHANNELS-1:2*CHANNELS];
  assign period_error_event = line_change[3*CHANNELS];
  assign overflow_event = client_batch & {CHANNELS{client_take}};

  // Sticky status, write one to clear
  logic [CHANNELS-1:0] underflow_clear;
  logic [CHANNELS-1:0] overflow_clear;
  logic [CHANNELS-1:0] jc_error_clear;
  logic [CHANNELS-1:0] rx_overflow_clear;
  logic [4:0]          irq_clear;
  logic [4:0]          irq_set;

  assign underflow_clear = (write_fixed && fixed_index == REG_UNDERFLOW) ? ahb_hwdata[CHANNELS-1:0] : '0;
  assign overflow_clear = (write_fixed && fixed_index == REG_OVERFLOW) ? ahb_hwdata[CHANNELS-1:0] : '0;
  assign jc_error_clear = (write_fixed && fixed_index == REG_JC_ERROR) ? ahb_hwdata[CHANNELS-1:0] : '0;
  assign rx_overflow_clear = (write_fixed && fixed_index == REG_RX_OVERFLOW) ? ahb_hwdata[CHANNELS-1:0] : '0;
  assign irq_clear = (write_fixed && fixed_index == REG_IRQ_STATUS) ? ahb_hwdata[4:0] : '0;
  assign irq_set = {period_error_event, |jc_error_event, |overflow_event, |underflow_event, apply_done_event};

  // A bit that is set and cleared in the same cycle stays set.
  always_ff @(posedge h_clk) begin
    if (h_rst) begin
      underflow <= '0;
      overflow <= '0;
      jc_error <= '0;
      rx_overflow <= '0;
      irq_status <= '0;
    end else begin
      underflow <= (underflow & ~underflow_clear) | underflow_event;
      overflow <= (overflow & ~overflow_clear) | overflow_event;
      jc_error <= (jc_error & ~jc_error_clear) | jc_error_event;
      rx_overflow <= (rx_overflow & ~rx_overflow_clear) | rx_overflow_event;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // Table reads
  logic       tx_sweep_seen;
  logic       rx_sweep_seen;
  logic       table_rx;
  logic [4:0] table_chan;
  logic [6:0] wait_count;
  logic       sweep_seen;
  logic       table_go;

  sync_cell #(
    .WIDTH (2)
  ) u_sweep_sync (
    .clk (h_clk),
    .d   ({rx_count_sweep, tx_cmcn_sweep}),
    .q   ({rx_sweep_seen, tx_sweep_seen})
  );

  assign sweep_seen = table_rx ? rx_sweep_seen : tx_sweep_seen;
  assign table_go = (table_state == TABLE_WAIT) && (!sweep_seen || wait_count == 7'(WAIT_LIMIT - 1));

  always_ff @(posedge h_clk) begin
    if (h_rst) begin
      table_state <= TABLE_IDLE;
      table_rx <= 1'b0;
      table_chan <= '0;
      wait_count <= '0;
    end else if (accept) begin
      wait_count <= '0;
      if (transfer && word_access && !ahb_hwrite && (next_tx_lo || next_rx_lo)) begin
        table_state <= TABLE_WAIT;
        table_rx <= next_rx_lo;
        table_chan <= next_rx_lo ? next_rx_chan : next_tx_chan;
      end else begin
        table_state <= TABLE_IDLE;
      end
    end else if (table_go) begin
      table_state <= TABLE_READ;
    end else if (table_state == TABLE_WAIT) begin
      wait_count <= wait_count + 7'd1;
    end
  end

  assign tx_cmcn_ren = table_go & ~table_rx;
  assign tx_cmcn_raddr = table_chan;
  assign rx_count_ren = table_go & table_rx;
  assign rx_count_raddr = table_chan;

  always_ff @(posedge h_clk) begin
    if (h_rst) begin
      tx_capture <= '0;
      rx_capture <= '0;
    end else if (table_state == TABLE_READ && !table_rx) begin
      tx_capture <= tx_cmcn_rdata[45:32];
    end else if (table_state == TABLE_READ && table_rx) begin
      rx_capture <= rx_count_rdata[43:26];
    end
  end

  // Read data
  logic [31:0] fixed_data;
  logic [31:0] cal_data;
  logic [31:0] chan_data;
  logic [31:0] rx_data;
  logic [31:0] tx_lo_data;
  logic [31:0] rx_lo_data;
  logic [31:0] read_data;

  always_comb begin
    fixed_data = '0;
    case (fixed_index)
      REG_ID: fixed_data = ID_VALUE;
      REG_CTRL: fixed_data = {16'd0, ctrl_slot_blocks, 7'd0, ctrl_rate_sel};
      REG_APPLY: fixed_data = {31'd0, apply_busy};
      REG_STATUS: fixed_data = {28'd0, client_in_reset, line_in_reset, rate_active_sync, apply_busy};
      REG_IRQ_STATUS: fixed_data = {27'd0, irq_status};
      REG_IRQ_ENABLE: fixed_data = {27'd0, irq_enable};
      REG_DRAIN: fixed_data[CHANNELS-1:0] = drain;
      REG_DRAINED: fixed_data[CHANNELS-1:0] = drained_sync;
      REG_RX_EMPTY: fixed_data[CHANNELS-1:0] = rx_empty_sync;
      REG_UNDERFLOW: fixed_data[CHANNELS-1:0] = underflow;
      REG_OVERFLOW: fixed_data[CHANNELS-1:0] = overflow;
      REG_JC_ERROR: fixed_data[CHANNELS-1:0] = jc_error;
      REG_RX_OVERFLOW: fixed_data[CHANNELS-1:0] = rx_overflow;
      default: fixed_data = '0;
    endcase
  end

  always_comb begin
    cal_data = '0;
    for (int i = 0; i < 20; i++) begin
      if (cal_index == 6'(i)) begin
        for (int k = 0; k < 4; k++) begin
          cal_data[8*k+7] = cal_used[4*i+k];
          cal_data[8*k+:5] = cal_chan[4*i+k];
        end
      end
    end
  end

  always_comb begin
    chan_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan_index == 5'(c)) begin
        case (chan_register)
          CHAN_CFG: chan_data = {14'd0, ch_rx_en[c], ch_tx_en[c], 5'd0, ch_size_log2[c], 1'b0, ch_base[c]};
          CHAN_NOMINAL: chan_data = {6'd0, ch_nominal[c]};
          CHAN_TX_HI: chan_data = {18'd0, tx_capture};
          default: chan_data = '0;
        endcase
      end
    end
  end

  assign rx_data = {14'd0, rx_capture};
  assign tx_lo_data = tx_cmcn_rdata[31:0];
  assign rx_lo_data = {6'd0, rx_count_rdata[25:0]};

  always_comb begin
    read_data = '0;
    if (table_state == TABLE_READ && !table_rx) begin
      read_data = tx_lo_data;
    end else if (table_state == TABLE_READ) begin
      read_data = rx_lo_data;
    end else if (bus_read && fixed_region) begin
      read_data = fixed_data;
    end else if (bus_read && cal_region) begin
      read_data = cal_data;
    end else if (bus_read && chan_region) begin
      read_data = chan_data;
    end else if (bus_read && rx_region && rx_hi) begin
      read_data = rx_data;
    end
  end

  // Outputs, idle while the AHB reset is applied
  assign ahb_hrdata = h_rst ? 32'd0 : read_data;
  assign ahb_hreadyout = h_rst || (table_state != TABLE_WAIT);
  assign ahb_hresp = 1'b0;
  assign ahb_irq = !h_rst && ((irq_status & irq_enable) != 5'd0);

endmodule
