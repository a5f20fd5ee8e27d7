// JC sideband of the line port. On transmit we walk the channels once per
// period, starting 64 cycles after the period-start request, and send each
// channel's next Cm with its CRC. On receive we check the CRC of every entry,
// keep the latest good Cm of each channel as pending, and move pending into
// rx_cm at the period start. A bad entry is dropped and counted against the
// channel that it names.
module jc_io #(
  parameter int CHANNELS = 32
) (
  input  logic                     lclk,
  input  logic                     l_rst,

  // transmit
  input  logic                     ln_tx_req,
  input  logic                     ln_tx_pstart,
  input  logic [CHANNELS-1:0][17:0] tx_next_cm,
  output logic                     ln_tx_jc_valid,
  output logic [4:0]               ln_tx_jc_chan,
  output logic [17:0]              ln_tx_jc_cm,
  output logic [7:0]               ln_tx_jc_crc,

  // receive
  input  logic                     ln_rx_valid,
  input  logic                     ln_rx_pstart,
  input  logic                     ln_rx_jc_valid,
  input  logic [4:0]               ln_rx_jc_chan,
  input  logic [17:0]              ln_rx_jc_cm,
  input  logic [7:0]               ln_rx_jc_crc,
  output logic [CHANNELS-1:0][17:0] rx_cm,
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
  logic        select_valid;
  logic [4:0]  select_chan;
  logic [17:0] select_cm;
  logic [4:0]  select_index;

  assign select_index = 5'(tx_position - 7'(FIRST_SELECT));

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      select_valid <= 1'b0;
      select_chan <= '0;
      select_cm <= '0;
    end else if (tx_active && tx_position >= 7'(FIRST_SELECT)) begin
      select_valid <= 1'b1;
      select_chan <= select_index;
      select_cm <= tx_next_cm[select_index];
    end else begin
      select_valid <= 1'b0;
      select_chan <= '0;
      select_cm <= '0;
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
  logic        rx_pstart_q;
  logic        rx_entry_valid;
  logic [4:0]  rx_entry_chan;
  logic [17:0] rx_entry_cm;
  logic [7:0]  rx_entry_crc;

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      rx_pstart_q <= 1'b0;
      rx_entry_valid <= 1'b0;
      rx_entry_chan <= '0;
      rx_entry_cm <= '0;
      rx_entry_crc <= '0;
    end else begin
      rx_pstart_q <= ln_rx_valid & ln_rx_pstart;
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

  // Per-channel pending and applied Cm
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic hit;

    assign hit = (check_chan == 5'(c));

    always_ff @(posedge lclk) begin
      if (l_rst) begin
        rx_cm_next[c] <= '0;
      end else if (check_good && hit) begin
        rx_cm_next[c] <= check_cm;
      end
    end

    always_ff @(posedge lclk) begin
      if (l_rst) begin
        rx_cm[c] <= '0;
      end else if (rx_pstart_q) begin
        rx_cm[c] <= rx_cm_next[c];
      end
    end

    always_ff @(posedge lclk) begin
      if (l_rst) begin
        rx_jc_error_evt[c] <= 1'b0;
      end else begin
        rx_jc_error_evt[c] <= check_bad && hit;
      end
    end

    always_ff @(posedge lclk) begin
      if (l_rst) begin
        rx_jc_error_count[c] <= '0;
      end else if (check_bad && hit && rx_jc_error_count[c] != 8'hFF) begin
        rx_jc_error_count[c] <= rx_jc_error_count[c] + 8'd1;
      end
    end
  end

endmodule
