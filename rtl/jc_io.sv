// JC sideband of the line port. On transmit we walk the channels once per
// period, starting 64 cycles after the period-start request, and send each
// channel's next Cm with its CRC. On receive we check the CRC of every entry,
// keep the latest good Cm of each channel as pending for the RX scheduler,
// which takes it at the period start. A bad entry is dropped and counted
// against the channel that it names.
module jc_io #(
  parameter int CHANNELS = 32
) (
  input  logic                     lclk,
  input  logic                     l_rst,
  input  logic                     test_enable,

  // transmit
  input  logic                     ln_tx_req,
  input  logic                     ln_tx_pstart,
  input  logic [CHANNELS-1:0][17:0] tx_next_cm,
  output logic                     ln_tx_jc_valid,
  output logic [4:0]               ln_tx_jc_chan,
  output logic [17:0]              ln_tx_jc_cm,
  output logic [7:0]               ln_tx_jc_crc,

  // receive
  input  logic                     ln_rx_jc_valid,
  input  logic [4:0]               ln_rx_jc_chan,
  input  logic [17:0]              ln_rx_jc_cm,
  input  logic [7:0]               ln_rx_jc_crc,
  output logic [CHANNELS-1:0][17:0] rx_cm_next,
  output logic [CHANNELS-1:0]      rx_jc_error_evt,
  output logic [CHANNELS-1:0][7:0] rx_jc_error_count
);

  // Entry k is selected in request cycle 62 + k and leaves one cycle later
  // from the output register, so channel 0 is on the port in cycle 64.
  localparam int FIRST_SELECT = 62;
  localparam int LAST_SELECT = FIRST_SELECT + CHANNELS - 1;

  // TX period start
  logic       tx_pstart_q;
  logic       tx_active;
  logic [6:0] tx_position;

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      tx_pstart_q <= 1'b0;
    end else begin
      tx_pstart_q <= ln_tx_req & ln_tx_pstart;
    end
  end

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      tx_active <= 1'b0;
      tx_position <= '0;
    end else if (tx_pstart_q) begin
      tx_active <= 1'b1;
      tx_position <= 7'd2;
    end else if (tx_active) begin
      tx_active <= (tx_position != 7'(LAST_SELECT));
      tx_position <= tx_position + 7'd1;
    end
  end

  // TX entry select
  // A token walks the channels, so that no wide index fans out to the Cm mux.
  logic [CHANNELS-1:0] select_token;
  logic                select_valid;
  logic [4:0]          select_chan;
  logic [17:0]         select_cm;
  logic [17:0]         token_cm;

  always_ff @(posedge lclk) begin
    if (l_rst || tx_pstart_q) begin
      select_token <= '0;
    end else begin
      select_token <= {select_token[CHANNELS-2:0], tx_active && tx_position == 7'(FIRST_SELECT - 1)};
    end
  end

  always_comb begin
    token_cm = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      token_cm = token_cm | (tx_next_cm[c] & {18{select_token[c]}});
    end
  end

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      select_valid <= 1'b0;
      select_chan <= '0;
      select_cm <= '0;
    end else begin
      select_valid <= |select_token;
      select_chan <= (|select_token) ? 5'(tx_position - 7'(FIRST_SELECT)) : 5'd0;
      select_cm <= token_cm;
    end
  end

  // TX CRC and output register
  logic [7:0] select_crc;

  jc_crc8 u_tx_crc (
    .chan (select_chan),
    .cm   (select_cm),
    .crc  (select_crc)
  );

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      ln_tx_jc_valid <= 1'b0;
      ln_tx_jc_chan <= '0;
      ln_tx_jc_cm <= '0;
      ln_tx_jc_crc <= '0;
    end else begin
      ln_tx_jc_valid <= select_valid;
      ln_tx_jc_chan <= select_chan;
      ln_tx_jc_cm <= select_cm;
      ln_tx_jc_crc <= select_valid ? select_crc : 8'h00;
    end
  end

  // RX input register
  logic        rx_entry_valid;
  logic [4:0]  rx_entry_chan;
  logic [17:0] rx_entry_cm;
  logic [7:0]  rx_entry_crc;

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      rx_entry_valid <= 1'b0;
      rx_entry_chan <= '0;
      rx_entry_cm <= '0;
      rx_entry_crc <= '0;
    end else begin
      rx_entry_valid <= ln_rx_jc_valid;
      rx_entry_chan <= ln_rx_jc_chan;
      rx_entry_cm <= ln_rx_jc_cm;
      rx_entry_crc <= ln_rx_jc_crc;
    end
  end

  // RX CRC check
  logic [7:0]  rx_expected_crc;
  logic        check_good;
  logic        check_bad;
  logic [4:0]  check_chan;
  logic [17:0] check_cm;

  jc_crc8 u_rx_crc (
    .chan (rx_entry_chan),
    .cm   (rx_entry_cm),
    .crc  (rx_expected_crc)
  );

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      check_good <= 1'b0;
      check_bad <= 1'b0;
      check_chan <= '0;
      check_cm <= '0;
    end else begin
      check_good <= rx_entry_valid && rx_expected_crc == rx_entry_crc;
      check_bad <= rx_entry_valid && rx_expected_crc != rx_entry_crc;
      check_chan <= rx_entry_chan;
      check_cm <= rx_entry_cm;
    end
  end

  // Error event, decoded per channel
  logic       error_valid;
  logic [4:0] error_chan;

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      error_valid <= 1'b0;
      error_chan <= '0;
    end else begin
      error_valid <= check_bad;
      error_chan <= check_chan;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_error_event
    assign rx_jc_error_evt[c] = error_valid && (error_chan == 5'(c));
  end

  // Error count, read one cycle early
  // A bad entry right behind a bad entry of the same channel takes the count
  // that is being written, not the stale table value.
  logic [7:0] entry_count;
  logic [7:0] check_count;
  logic [7:0] count_next;

  always_comb begin
    entry_count = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      entry_count = entry_count | (rx_jc_error_count[c] & {8{rx_entry_chan == 5'(c)}});
    end
  end

  assign count_next = (check_count == 8'hFF) ? check_count : check_count + 8'd1;

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      check_count <= '0;
    end else if (check_bad && check_chan == rx_entry_chan) begin
      check_count <= count_next;
    end else begin
      check_count <= entry_count;
    end
  end

  // Pending Cm, one gated entry per channel
  logic [17:0] pending_data;

  assign pending_data = check_cm & {18{~l_rst}};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic hit;
    logic pending_clk;

    assign hit = (check_chan == 5'(c));

    clock_gate u_pending_gate (
      .clk         (lclk),
      .enable      ((check_good && hit) || l_rst),
      .test_enable (test_enable),
      .gclk        (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      rx_cm_next[c] <= pending_data;
    end

    always_ff @(posedge lclk) begin
      if (l_rst) begin
        rx_jc_error_count[c] <= '0;
      end else if (check_bad && hit) begin
        rx_jc_error_count[c] <= count_next;
      end
    end
  end

endmodule
