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
  input  logic                       test_enable,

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
  logic [CHANNELS-1:0] tag;
  logic [CHANNELS-1:0] accept;
  logic [CHANNELS-1:0] drop;
  logic                transfer;
  logic                tag_space;

  assign transfer = cl_in_tvalid && cl_in_tready;
  assign tag_space = |(tag & cl_in_space);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_accept
    assign tag[c] = cl_in_tdest == 5'(c);
    assign accept[c] = transfer && tag[c] && cl_in_space[c];
    assign drop[c] = transfer && tag[c] && !cl_in_space[c];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      overflow_evt <= '0;
    end else begin
      overflow_evt <= drop;
    end
  end

  // Each channel keeps its word pointers and its word count for the period
  // in one clock-gated entry, which an accepted word reaches two cycles
  // later. The space flag counts the words on their way, so it still falls in
  // the cycle after the word that fills the region.
  logic [CHANNELS-1:0][7:0]  wp;
  logic [CHANNELS-1:0][12:0] word_count;
  logic [CHANNELS-1:0]       count_restart;
  logic [CHANNELS-1:0]       accept_q;
  logic [CHANNELS-1:0]       entry_hot;

  // The channel tag is also kept without the acceptance terms, so the loads
  // of the read selects spread over three registers. The copies differ only
  // for a word that is not accepted, whose slot is never written.
  logic [CHANNELS-1:0]       tag_q;
  logic [CHANNELS-1:0]       transfer_tag_q;
  logic [CHANNELS-1:0]       sweep_hot;
  logic                      sweep_write;
  logic [4:0]                sweep_chan;
  logic                      sweep_pending;

  // The client port arrives half a cycle late, so the room test is finished
  // from registers alone and the port only masks it in the last gates. A
  // channel with one word of room closes when that word is accepted.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_space
    logic [7:0] rp_binary;
    logic [8:0] region_words;
    logic [7:0] fill;
    logic       room_now;
    logic       room_last;

    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign rp_binary[i] = ^rp_sync[c][7:i];
    end

    assign region_words = 9'd1 << size_log2[c];
    assign fill = wp[c] - rp_binary + {7'b0, accept_q[c]} + {7'b0, entry_hot[c]};
    assign room_now = tx_en[c] && !hold_sync[c] && {1'b0, fill} < region_words;
    assign room_last = cl_in_tready && cl_in_space[c] && {1'b0, fill} + 9'd1 == region_words;

    always_ff @(posedge clk) begin
      if (clear) begin
        cl_in_space[c] <= 1'b0;
      end else begin
        cl_in_space[c] <= room_now && !(cl_in_tvalid && tag[c] && room_last);
      end
    end
  end

  // write slot, one cycle after acceptance
  logic         in_valid;
  logic [255:0] in_data;
  logic [4:0]   in_chan;

  always_ff @(posedge clk) begin
    if (clear) begin
      in_valid <= 1'b0;
      accept_q <= '0;
      tag_q <= '0;
      transfer_tag_q <= '0;
      in_chan <= '0;
      in_data <= '0;
    end else begin
      in_valid <= cl_in_tvalid && cl_in_tready && tag_space;
      accept_q <= accept;
      tag_q <= tag;
      transfer_tag_q <= tag & {CHANNELS{transfer}};
      in_chan <= cl_in_tdest;
      in_data <= cl_in_tdata;
    end
  end

  // entry of the slot, or the write still on its way to it
  logic [7:0]  entry_pointer;
  logic [12:0] entry_count;
  logic [7:0]  read_pointer;
  logic [12:0] read_count;
  logic        read_restart;
  logic [6:0]  slot_base;
  logic [2:0]  slot_size_log2;
  logic        slot_bypass;
  logic [4:0]  write_chan;
  logic [7:0]  slot_pointer;
  logic [12:0] slot_count;

  always_comb begin
    read_pointer = '0;
    read_count = '0;
    read_restart = 1'b0;
    slot_base = '0;
    slot_size_log2 = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (tag_q[c]) begin
        read_pointer = read_pointer | wp[c];
        slot_base = slot_base | base[c];
        slot_size_log2 = slot_size_log2 | size_log2[c];
      end
      if (transfer_tag_q[c]) begin
        read_count = read_count | word_count[c];
        read_restart = read_restart | count_restart[c];
      end
    end
  end

  assign slot_bypass = in_valid && fifo_wen && in_chan == write_chan;
  assign sweep_pending = sweep_write && in_valid && sweep_chan == in_chan;
  assign slot_pointer = slot_bypass ? entry_pointer : read_pointer;
  assign slot_count = slot_bypass ? entry_count : (read_restart ? 13'd0 : read_count);

  // The count steps in the second cycle, out of the read path. A word swept
  // in the same cycle belongs to the period that ends, so the channel starts
  // the new one from 0.
  logic [12:0] entry_base;
  logic        entry_zero;

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_hot <= '0;
      entry_pointer <= '0;
      entry_base <= '0;
      entry_zero <= 1'b0;
    end else begin
      entry_hot <= accept_q;
      entry_pointer <= slot_pointer + 8'd1;
      entry_base <= slot_count;
      entry_zero <= sweep_pending;
    end
  end

  always_comb begin
    if (entry_zero) begin
      entry_count = '0;
    end else if (entry_base == '1) begin
      entry_count = entry_base;
    end else begin
      entry_count = entry_base + 13'd1;
    end
  end

  // The published Gray pointer rides in the same entry. It steps with the
  // macro write, never at acceptance, so the line cannot read a word before
  // it is in the macro.
  logic        entry_swept;
  logic [28:0] entry_write;

  assign entry_swept = sweep_write && fifo_wen && sweep_chan == write_chan;
  assign entry_write = clear ? 29'd0 : {entry_pointer ^ {1'b0, entry_pointer[7:1]}, entry_pointer,
                                        entry_swept ? 13'd0 : entry_count};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (clear || entry_hot[c]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      {wp_gray[c], wp[c], word_count[c]} <= entry_write;
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        count_restart[c] <= 1'b0;
      end else if (sweep_hot[c]) begin
        count_restart[c] <= 1'b1;
      end else if (entry_hot[c]) begin
        count_restart[c] <= 1'b0;
      end
    end
  end

  logic [6:0] slot_mask;

  assign slot_mask = 7'((8'd1 << slot_size_log2) - 8'd1);

  always_ff @(posedge clk) begin
    if (clear) begin
      fifo_wen <= 1'b0;
      fifo_waddr <= '0;
      fifo_wdata <= '0;
      write_chan <= '0;
    end else begin
      fifo_wen <= in_valid;
      fifo_waddr <= slot_base + (slot_pointer[6:0] & slot_mask);
      fifo_wdata <= in_data;
      write_chan <= in_chan;
    end
  end

  // words per channel and period
  logic       toggle_seen;
  logic       sweep_waiting;
  logic [4:0] sweep_wait;

  always_ff @(posedge clk) begin
    if (clear) begin
      toggle_seen <= 1'b0;
      count_sweep <= 1'b0;
      sweep_waiting <= 1'b0;
      sweep_wait <= '0;
      sweep_write <= 1'b0;
      sweep_chan <= '0;
      sweep_hot <= '0;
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
          sweep_hot <= CHANNELS'(1);
        end
      end else if (sweep_write) begin
        if (32'(sweep_chan) == CHANNELS - 1) begin
          sweep_write <= 1'b0;
          sweep_hot <= '0;
        end else begin
          sweep_chan <= sweep_chan + 5'd1;
          sweep_hot <= sweep_hot << 1;
        end
      end else if (count_sweep && !count_wen) begin
        count_sweep <= 1'b0;
      end
    end
  end

  // The swept count also takes the two words that have not reached their
  // entry yet.
  logic [12:0] sweep_entry;
  logic [12:0] sweep_count;

  always_comb begin
    sweep_entry = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (sweep_hot[c] && !count_restart[c]) begin
        sweep_entry = sweep_entry | word_count[c];
      end
    end
  end

  assign sweep_count = entry_swept ? entry_count : sweep_entry;

  always_ff @(posedge clk) begin
    if (clear) begin
      count_wen <= 1'b0;
      count_waddr <= '0;
      count_wdata <= '0;
    end else begin
      count_wen <= sweep_write;
      count_waddr <= sweep_chan;
      count_wdata <= {28'b0, (sweep_pending && sweep_count != '1) ? sweep_count + 13'd1 : sweep_count, 5'b0};
    end
  end

endmodule
