// Client side of the ingress FIFO. Each accepted word is written into both rows
// at its channel's next region slot, and a per-channel word pointer goes to the
// line as a Gray code once the macro write is done. The space flags come from the
// same pointers and the line's read pointers, and the words accepted in each
// period are counted and swept into the TX count table after every period start.
module tx_ingress #(
  parameter int CHANNELS = 32
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       s_l_ready,

  // client port
  input  logic                       cl_in_tvalid,
  output logic                       cl_in_tready,
  input  logic [255:0]               cl_in_tdata,
  input  logic [4:0]                 cl_in_tdest,
  output logic [CHANNELS-1:0]        cl_in_space,

  // client copies of the channel settings
  input  logic [CHANNELS-1:0]        tx_en,
  input  logic [CHANNELS-1:0][6:0]   base,
  input  logic [CHANNELS-1:0][2:0]   size_log2,

  // from the line domain
  input  logic [CHANNELS-1:0]        l_hold,
  input  logic [CHANNELS-1:0][7:0]   rp_gray,
  input  logic                       l_period_toggle,

  // ingress FIFO write port, the same for all eight macros
  output logic                       fifo_wen,
  output logic [6:0]                 fifo_waddr,
  output logic [255:0]               fifo_wdata,
  output logic [CHANNELS-1:0][7:0]   wp_gray,

  // TX count table write port
  output logic                       count_sweep,
  output logic                       count_wen,
  output logic [4:0]                 count_waddr,
  output logic [45:0]                count_wdata,

  output logic [CHANNELS-1:0]        overflow_evt
);

  // crossings from the line
  logic [CHANNELS-1:0][7:0] rp_sync;
  logic [CHANNELS-1:0]      hold_sync;
  logic                     toggle_sync;

  sync_cell #(.WIDTH(CHANNELS * 8), .STAGES(2)) u_rp_sync (
    .clk (clk),
    .d   (rp_gray),
    .q   (rp_sync)
  );

  sync_cell #(.WIDTH(CHANNELS), .STAGES(2)) u_hold_sync (
    .clk (clk),
    .d   (l_hold),
    .q   (hold_sync)
  );

  sync_cell #(.WIDTH(1), .STAGES(2)) u_toggle_sync (
    .clk (clk),
    .d   (l_period_toggle),
    .q   (toggle_sync)
  );

  // A line reset flushes the FIFO, so the pointers restart with it.
  logic clear;

  assign clear = rst || !s_l_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cl_in_tready <= 1'b0;
    end else begin
      cl_in_tready <= s_l_ready;
    end
  end

  // acceptance against the flags the client saw
  logic [CHANNELS-1:0] accept;
  logic [CHANNELS-1:0] drop;
  logic                transfer;

  assign transfer = cl_in_tvalid && cl_in_tready;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_accept
    assign accept[c] = transfer && cl_in_tdest == 5'(c) && cl_in_space[c];
    assign drop[c] = transfer && cl_in_tdest == 5'(c) && !cl_in_space[c];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      overflow_evt <= '0;
    end else begin
      overflow_evt <= drop;
    end
  end

  // accept pointers and space flags
  logic [CHANNELS-1:0][7:0] wp;
  logic [CHANNELS-1:0]      room_now;
  logic [CHANNELS-1:0]      room_after;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_space
    logic [7:0] rp_binary;
    logic [8:0] region_words;
    logic [7:0] fill;

    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign rp_binary[i] = ^rp_sync[c][7:i];
    end

    assign region_words = 9'd1 << size_log2[c];
    assign fill = wp[c] - rp_binary;
    assign room_now[c] = {1'b0, fill} < region_words;
    assign room_after[c] = {1'b0, fill} + 9'd1 < region_words;

    always_ff @(posedge clk) begin
      if (clear) begin
        wp[c] <= '0;
        cl_in_space[c] <= 1'b0;
      end else begin
        if (accept[c]) begin
          wp[c] <= wp[c] + 8'd1;
        end
        cl_in_space[c] <= tx_en[c] && !hold_sync[c] && (accept[c] ? room_after[c] : room_now[c]);
      end
    end
  end

  // write slot, one cycle after acceptance
  logic         in_valid;
  logic [4:0]   in_chan;
  logic [255:0] in_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      in_valid <= 1'b0;
      in_chan <= '0;
      in_data <= '0;
    end else begin
      in_valid <= |accept;
      in_chan <= cl_in_tdest;
      in_data <= cl_in_tdata;
    end
  end

  logic [7:0] slot_pointer;
  logic [6:0] slot_mask;

  assign slot_pointer = wp[in_chan] - 8'd1;
  assign slot_mask = 7'((8'd1 << size_log2[in_chan]) - 8'd1);

  logic [4:0] write_chan;

  always_ff @(posedge clk) begin
    if (clear) begin
      fifo_wen <= 1'b0;
      fifo_waddr <= '0;
      fifo_wdata <= '0;
      write_chan <= '0;
    end else begin
      fifo_wen <= in_valid;
      fifo_waddr <= base[in_chan] + (slot_pointer[6:0] & slot_mask);
      fifo_wdata <= in_data;
      write_chan <= in_chan;
    end
  end

  // Published pointers step at the macro write, never at acceptance, so the line
  // cannot read a word before it is in the macro.
  logic [7:0] published;
  logic [7:0] published_next;

  for (genvar i = 0; i < 8; i++) begin : g_published
    assign published[i] = ^wp_gray[write_chan][7:i];
  end

  assign published_next = published + 8'd1;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_wp_gray
    always_ff @(posedge clk) begin
      if (clear) begin
        wp_gray[c] <= '0;
      end else if (fifo_wen && write_chan == 5'(c)) begin
        wp_gray[c] <= published_next ^ {1'b0, published_next[7:1]};
      end
    end
  end

  // words per channel and period
  logic [CHANNELS-1:0][12:0] word_count;
  logic                      toggle_seen;
  logic                      sweep_waiting;
  logic [4:0]                sweep_wait;
  logic                      sweep_write;
  logic [4:0]                sweep_chan;

  always_ff @(posedge clk) begin
    if (clear) begin
      toggle_seen <= 1'b0;
      count_sweep <= 1'b0;
      sweep_waiting <= 1'b0;
      sweep_wait <= '0;
      sweep_write <= 1'b0;
      sweep_chan <= '0;
    end else begin
      toggle_seen <= toggle_sync;
      if (toggle_sync != toggle_seen && !count_sweep) begin
        count_sweep <= 1'b1;
        sweep_waiting <= 1'b1;
        sweep_wait <= '0;
      end else if (sweep_waiting) begin
        sweep_wait <= sweep_wait + 5'd1;
        if (sweep_wait == 5'd31) begin
          sweep_waiting <= 1'b0;
          sweep_write <= 1'b1;
          sweep_chan <= '0;
        end
      end else if (sweep_write) begin
        if (32'(sweep_chan) == CHANNELS - 1) begin
          sweep_write <= 1'b0;
        end else begin
          sweep_chan <= sweep_chan + 5'd1;
        end
      end else if (count_sweep && !count_wen) begin
        count_sweep <= 1'b0;
      end
    end
  end

  // A channel's count restarts when its entry is written, so no word is lost
  // between periods.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_count
    always_ff @(posedge clk) begin
      if (clear) begin
        word_count[c] <= '0;
      end else if (sweep_write && sweep_chan == 5'(c)) begin
        word_count[c] <= {12'b0, accept[c]};
      end else if (accept[c] && word_count[c] != '1) begin
        word_count[c] <= word_count[c] + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count_wen <= 1'b0;
      count_waddr <= '0;
      count_wdata <= '0;
    end else begin
      count_wen <= sweep_write;
      count_waddr <= sweep_chan;
      count_wdata <= {28'b0, word_count[sweep_chan], 5'b0};
    end
  end

endmodule
