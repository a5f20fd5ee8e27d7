// Receive extraction on the line clock. The data lanes of each block are
// compacted into stream order, appended to the channel's tail, and every
// completed 8-byte chunk is written to the egress FIFO: row 0 for block 0 and
// for a channel that owns both blocks of the word, row 1 otherwise. Tail length
// and chunk pointer move in one cycle as soon as the schedule gives the block
// counts, and the bytes follow once the lane marks arrive two cycles later.
module rx_extract #(
  parameter int CHANNELS = 32
) (
  input  logic                      lclk,
  input  logic                      l_rst,
  input  logic                      test_enable,

  // line copies of the channel settings
  input  logic [CHANNELS-1:0][6:0]  ln_base,
  input  logic [CHANNELS-1:0][2:0]  ln_size_log2,

  // received word, straight from the port
  input  logic [255:0]              ln_rx_data,

  // RX schedule, four cycles after the word
  input  logic                      blk_pstart,
  input  logic [1:0]                blk_used,
  input  logic [1:0][4:0]           blk_chan,
  input  logic [1:0][4:0]           blk_chan_ahead,
  input  logic [1:0][4:0]           blk_count,
  input  logic [CHANNELS-1:0]       rx_flush,

  // RX schedule, six cycles after the word
  input  logic [1:0][15:0]          blk_marks,

  // egress macro write ports, index 4 x row + column
  output logic [7:0]                eg_wen,
  output logic [7:0][6:0]           eg_waddr,
  output logic [7:0][63:0]          eg_wdata,

  // to rx_egress
  output logic                      rx_line_flush,
  output logic [CHANNELS-1:0][7:0]  rx_wp_gray,
  output logic [CHANNELS-1:0]       rx_held,
  output logic [CHANNELS-1:0]       rx_final_toggle,
  output logic [CHANNELS-1:0][7:0]  rx_final_word,
  output logic [CHANNELS-1:0][4:0]  rx_final_len,
  output logic [127:0][3:0]         rx_row_map,

  // from rx_egress
  input  logic                      rx_client_flush,
  input  logic [CHANNELS-1:0][7:0]  rx_rp_gray,

  // status
  output logic [CHANNELS-1:0]       rx_overflow_evt,
  output logic [CHANNELS-1:0][17:0] rx_period_bytes
);

  localparam int DATA_DELAY = 6;

  typedef struct packed {
    logic       active;
    logic [4:0] chan;
    logic [2:0] start;
    logic [5:0] stop;
    logic [2:0] chunks;
    logic [9:0] pointer;
    logic [7:0] word_next;
    logic [6:0] base;
    logic [2:0] size;
  } slot_t;

  typedef struct packed {
    logic       active;
    logic [4:0] chan;
    logic [7:0] word_next;
  } publish_t;

  // crossings from the client domain
  logic                     client_flush;
  logic [CHANNELS-1:0][7:0] rp_gray_sync;

  // The flush flag has one stage less than the read pointers, so a client
  // reset is seen no later than its pointer jump.
  sync_cell #(
    .WIDTH  (1),
    .STAGES (1)
  ) u_client_flush_sync (
    .clk (lclk),
    .d   (rx_client_flush),
    .q   (client_flush)
  );

  sync_cell #(
    .WIDTH  (CHANNELS * 8),
    .STAGES (2)
  ) u_rp_sync (
    .clk (lclk),
    .d   (rx_rp_gray),
    .q   (rp_gray_sync)
  );

  // flush flag for the client side
  always_ff @(posedge lclk) begin
    if (l_rst) begin
      rx_line_flush <= 1'b1;
    end else begin
      rx_line_flush <= 1'b0;
    end
  end

  logic clear;

  assign clear = l_rst | client_flush;

  // received words wait for their lane marks
  logic [DATA_DELAY-1:0][255:0] data_pipe;

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      data_pipe <= '0;
    end else begin
      data_pipe[0] <= ln_rx_data;
      for (int i = 1; i < DATA_DELAY; i++) begin
        data_pipe[i] <= data_pipe[i-1];
      end
    end
  end

  // channel state
  logic [CHANNELS-1:0][2:0] tail_len;
  logic [CHANNELS-1:0][9:0] write_pointer;
  logic [CHANNELS-1:0]      stream_open;
  logic [CHANNELS-1:0]      flush_pending;
  logic [CHANNELS-1:0]      p_flush;

  // stage P results, also written to the channel state a cycle later
  slot_t [1:0]     c_slot;
  logic [1:0][2:0] forward_tail_len;
  logic [1:0][9:0] forward_pointer;
  logic [1:0]      forward_open;

  // stage S: region limits and channel state read
  // The read pointer and region size of each block's channel are selected a
  // cycle ahead from the schedule's next block channels, so only the add is
  // left in this stage. The pointer is then one line cycle older, which only
  // makes the region look fuller for that cycle.
  logic [CHANNELS-1:0][7:0] rp_binary;
  logic [1:0][7:0] rp_ahead;
  logic [1:0][2:0] size_ahead;
  logic [1:0][7:0] rp_word;
  logic [1:0][2:0] size_word;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 8; i++) begin
        rp_binary[c][i] = ^(rp_gray_sync[c] >> i);
      end
    end
    for (int k = 0; k < 2; k++) begin
      rp_ahead[k] = '0;
      size_ahead[k] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (blk_chan_ahead[k] == 5'(c)) begin
          rp_ahead[k] = rp_ahead[k] | rp_binary[c];
          size_ahead[k] = size_ahead[k] | ln_size_log2[c];
        end
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      rp_word <= '0;
      size_word <= '0;
    end else begin
      rp_word <= rp_ahead;
      size_word <= size_ahead;
    end
  end

  logic [1:0][2:0] size_read;
  logic [1:0][6:0] base_read;
  logic [1:0][7:0] limit_word;
  logic [1:0][2:0] tail_len_read;
  logic [1:0][9:0] pointer_read;
  logic [1:0]      open_read;
  logic [1:0]      pending_read;
  logic [1:0]      flush_read;
  logic            blk_same;

  assign blk_same = blk_used[0] && blk_used[1] && blk_chan[0] == blk_chan[1];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      size_read[k] = '0;
      base_read[k] = '0;
      tail_len_read[k] = '0;
      pointer_read[k] = '0;
      open_read[k] = 1'b0;
      pending_read[k] = 1'b0;
      flush_read[k] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (blk_chan[k] == 5'(c)) begin
          size_read[k] = size_read[k] | ln_size_log2[c];
          base_read[k] = base_read[k] | ln_base[c];
          tail_len_read[k] = tail_len_read[k] | tail_len[c];
          pointer_read[k] = pointer_read[k] | write_pointer[c];
          open_read[k] = open_read[k] | stream_open[c];
          pending_read[k] = pending_read[k] | flush_pending[c] | p_flush[c];
          flush_read[k] = flush_read[k] | rx_flush[c];
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (c_slot[j].active && c_slot[j].chan == blk_chan[k]) begin
          tail_len_read[k] = forward_tail_len[j];
          pointer_read[k] = forward_pointer[j];
          open_read[k] = forward_open[j];
        end
      end
      limit_word[k] = rp_word[k] + (8'd1 << size_word[k]);
    end
  end

  logic                p_pstart;
  logic [1:0]          p_used;
  logic [1:0][4:0]     p_chan;
  logic [1:0][5:0]     p_bytes;
  logic                p_same;
  logic [1:0][7:0]     p_limit;
  logic [1:0][6:0]     p_base;
  logic [1:0][2:0]     p_size;
  logic [1:0]          p_flush_read;

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      p_pstart <= 1'b0;
      p_used <= '0;
      p_chan <= '0;
      p_bytes <= '0;
      p_same <= 1'b0;
      p_limit <= '0;
      p_base <= '0;
      p_size <= '0;
      p_flush <= '0;
      p_flush_read <= '0;
    end else begin
      p_pstart <= blk_pstart;
      p_used <= blk_used;
      p_chan <= blk_chan;
      if (blk_same) begin
        p_bytes[0] <= {1'b0, blk_count[0]} + {1'b0, blk_count[1]};
      end else begin
        p_bytes[0] <= {1'b0, blk_count[0]};
      end
      p_bytes[1] <= {1'b0, blk_count[1]};
      p_same <= blk_same;
      p_limit <= limit_word;
      p_base <= base_read;
      p_size <= size_read;
      p_flush <= rx_flush;
      p_flush_read <= flush_read;
    end
  end

  // stage P: tail length and chunk pointer
  logic [1:0]      slot_counted;
  logic [1:0]      slot_active;
  logic [1:0][5:0] slot_bytes;
  logic [1:0][2:0] slot_start;
  logic [1:0][5:0] slot_stop;
  logic [1:0][9:0] slot_pointer;
  logic [1:0][7:0] slot_word_up;
  logic [1:0][2:0] slot_low;
  logic [1:0][9:0] slot_advanced;
  logic [1:0]      slot_open;
  logic [1:0]      slot_pending;
  logic [1:0]      slot_flush;
  logic [1:0][2:0] slot_need;
  logic [1:0]      slot_limit_here;
  logic [1:0]      slot_limit_next;
  logic [1:0]      slot_fits;
  logic [1:0][2:0] slot_chunks;
  logic [1:0][4:0] slot_last_bytes;
  logic [1:0][9:0] slot_rounded;
  logic [1:0][9:0] slot_pointer_next;
  logic [1:0][2:0] slot_tail_next;
  logic [1:0]      slot_open_next;
  logic [1:0]      slot_record;

  // The state was read a cycle early. When the word ahead wrote the same
  // channel, its new values are taken from the forward registers instead.
  logic [1:0][1:0] p_forward;
  logic [1:0][2:0] p_tail_len;
  logic [1:0][9:0] p_pointer;
  logic [1:0]      p_open;
  logic [1:0]      p_pending;
  logic [1:0]      forward_flush;
  logic [1:0][1:0] blk_forward;

  // A channel that owns both blocks is carried by slot 0 alone.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_counted[k] = p_used[k] && !(k == 1 && p_same);
      slot_active[k] = slot_counted[k] && !client_flush;
      slot_bytes[k] = p_bytes[k];

      // The next word is worked out for the read and both forward pointers
      // before the select, to keep the increment off the loop.
      slot_start[k] = p_tail_len[k];
      slot_pointer[k] = p_pointer[k];
      slot_word_up[k] = p_pointer[k][9:2] + 8'd1;
      slot_open[k] = p_open[k];
      slot_pending[k] = p_pending[k];
      for (int j = 0; j < 2; j++) begin
        if (p_forward[k][j]) begin
          slot_start[k] = forward_tail_len[j];
          slot_pointer[k] = forward_pointer[j];
          slot_word_up[k] = forward_pointer[j][9:2] + 8'd1;
          slot_open[k] = forward_open[j];
          slot_pending[k] = p_pending[k] && !forward_flush[j];
        end
      end
      slot_stop[k] = {3'b0, slot_start[k]} + slot_bytes[k];
      slot_flush[k] = slot_active[k] && (slot_pending[k] || p_flush_read[k]) && slot_bytes[k] == 6'd0;
      if (slot_flush[k]) begin
        slot_need[k] = {2'b0, slot_start[k] != 3'd0};
      end else begin
        slot_need[k] = slot_stop[k][5:3];
      end
      slot_low[k] = {1'b0, slot_pointer[k][1:0]} + slot_need[k];

      // The pointer never passes the limit word, so the chunks fit unless they
      // reach a limit that is at most one word ahead. Two equality tests take
      // the place of a subtraction on the loop.
      slot_limit_here[k] = p_limit[k] == slot_pointer[k][9:2];
      slot_limit_next[k] = p_limit[k] == slot_word_up[k];
      if (slot_low[k] > 3'd4) begin
        slot_fits[k] = !slot_limit_here[k] && !slot_limit_next[k];
      end else if (slot_low[k] != 3'd0) begin
        slot_fits[k] = !slot_limit_here[k];
      end else begin
        slot_fits[k] = 1'b1;
      end
      if (slot_fits[k]) begin
        slot_chunks[k] = slot_need[k];
      end else if (slot_limit_here[k]) begin
        slot_chunks[k] = 3'd0;
      end else begin
        slot_chunks[k] = 3'd4 - {1'b0, slot_pointer[k][1:0]};
      end
      if (slot_fits[k]) begin
        slot_last_bytes[k] = {slot_pointer[k][1:0], 3'b000} + {2'b0, slot_start[k]};
      end else begin
        slot_last_bytes[k] = {slot_pointer[k][1:0], 3'b000};
      end
      if (slot_last_bytes[k] != 5'd0) begin
        slot_rounded[k] = {slot_word_up[k], 2'b00};
      end else begin
        slot_rounded[k] = slot_pointer[k];
      end
      if (slot_low[k][2]) begin
        slot_advanced[k] = {slot_word_up[k], slot_low[k][1:0]};
      end else begin
        slot_advanced[k] = {slot_pointer[k][9:2], slot_low[k][1:0]};
      end
      if (slot_flush[k]) begin
        slot_pointer_next[k] = slot_rounded[k];
        slot_tail_next[k] = 3'd0;
      end else if (slot_fits[k]) begin
        slot_pointer_next[k] = slot_advanced[k];
        slot_tail_next[k] = slot_stop[k][2:0];
      end else begin
        slot_pointer_next[k] = {p_limit[k], 2'b00};
        slot_tail_next[k] = slot_stop[k][2:0];
      end
      slot_open_next[k] = !slot_flush[k] && (slot_open[k] || slot_bytes[k] != 6'd0);
      slot_record[k] = slot_flush[k] && slot_open[k];
    end
  end

  // next word against the slots written this cycle
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 2; j++) begin
        blk_forward[k][j] = slot_active[j] && blk_chan[k] == p_chan[j];
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (clear) begin
      p_forward <= '0;
      p_tail_len <= '0;
      p_pointer <= '0;
      p_open <= '0;
      p_pending <= '0;
      forward_tail_len <= '0;
      forward_pointer <= '0;
      forward_open <= '0;
      forward_flush <= '0;
    end else begin
      p_forward <= blk_forward;
      p_tail_len <= tail_len_read;
      p_pointer <= pointer_read;
      p_open <= open_read;
      p_pending <= pending_read;
      forward_tail_len <= slot_tail_next;
      forward_pointer <= slot_pointer_next;
      forward_open <= slot_open_next;
      forward_flush <= slot_flush;
    end
  end

  logic [1:0][CHANNELS-1:0] slot_hit;
  logic [1:0][CHANNELS-1:0] count_hit;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        slot_hit[k][c] = slot_active[k] && p_chan[k] == 5'(c);
        count_hit[k][c] = slot_counted[k] && p_chan[k] == 5'(c);
      end
    end
  end

  // Channel state update, a cycle after stage P from the forward registers,
  // so that the table write stays out of the stage P loop. Stage S takes the
  // forward registers for a channel whose write is still pending.
  always_ff @(posedge lclk) begin
    if (clear) begin
      tail_len <= '0;
      write_pointer <= '0;
      stream_open <= '0;
      flush_pending <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        flush_pending[c] <= (flush_pending[c] || p_flush[c]) && !(slot_hit[0][c] && slot_flush[0]) && !(slot_hit[1][c] && slot_flush[1]);
        for (int k = 0; k < 2; k++) begin
          if (c_slot[k].active && c_slot[k].chan == 5'(c)) begin
            tail_len[c] <= forward_tail_len[k];
            write_pointer[c] <= forward_pointer[k];
            stream_open[c] <= forward_open[k];
          end
        end
      end
    end
  end

  // Final-word records, written with the channel state a cycle after stage
  // P. rx_egress takes word and length once it sees the toggle, and the
  // rounded pointer crosses four cycles later, so the record always arrives
  // first. A length of 0 marks a stream that ended on a word boundary, whose
  // last word may already have left. The record's word is the rounded
  // pointer, which stage C already holds.
  logic [1:0]      c_record;
  logic [1:0][4:0] c_final_len;

  always_ff @(posedge lclk) begin
    if (clear) begin
      c_record <= '0;
      c_final_len <= '0;
    end else begin
      c_record <= slot_record;
      c_final_len <= slot_last_bytes;
    end
  end

  always_ff @(posedge lclk) begin
    if (clear) begin
      rx_final_toggle <= '0;
      rx_final_word <= '0;
      rx_final_len <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 2; k++) begin
          if (c_slot[k].active && c_slot[k].chan == 5'(c) && c_record[k]) begin
            rx_final_toggle[c] <= !rx_final_toggle[c];
            rx_final_word[c] <= c_slot[k].word_next;
            rx_final_len[c] <= c_final_len[k];
          end
        end
      end
    end
  end

  // Overflow is kept per slot in stage C and only then decoded to the
  // channels, to keep the stage P loop off the wide fanout.
  logic [1:0] c_overflow;

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      c_overflow <= '0;
      rx_overflow_evt <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        c_overflow[k] <= slot_active[k] && !slot_fits[k];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        rx_overflow_evt[c] <= (c_overflow[0] && c_slot[0].chan == 5'(c)) || (c_overflow[1] && c_slot[1].chan == 5'(c));
      end
    end
  end

  // Bytes per period, counted a cycle after stage P. The counter is read in
  // stage P, and when the word ahead counts for the same channel its new sum
  // is taken instead. A period start in the word ahead clears every counter,
  // so the read value is dropped then.
  logic [CHANNELS-1:0][17:0] period_count;
  logic [1:0][17:0]          count_early;
  logic [1:0][1:0]           count_forward;
  logic [1:0][17:0]          count_sum;
  logic                      n_pstart;
  logic [1:0][CHANNELS-1:0]  n_hit;
  logic [1:0]                n_counted;
  logic [1:0][4:0]           n_chan;
  logic [1:0][5:0]           n_bytes;
  logic [1:0][17:0]          n_count;
  logic [1:0][1:0]           n_forward;
  logic [1:0][17:0]          n_sum;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      count_early[k] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (count_hit[k][c]) begin
          count_early[k] = count_early[k] | period_count[c];
        end
      end
      for (int j = 0; j < 2; j++) begin
        count_forward[k][j] = slot_counted[k] && n_counted[j] && p_chan[k] == n_chan[j];
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      n_pstart <= 1'b0;
      n_hit <= '0;
      n_counted <= '0;
      n_chan <= '0;
      n_bytes <= '0;
      n_count <= '0;
      n_forward <= '0;
      n_sum <= '0;
    end else begin
      n_pstart <= p_pstart;
      n_hit <= count_hit;
      n_counted <= slot_counted;
      n_chan <= p_chan;
      n_bytes <= slot_bytes;
      if (n_pstart) begin
        n_count <= '0;
      end else begin
        n_count <= count_early;
      end
      n_forward <= count_forward;
      n_sum <= count_sum;
    end
  end

  logic [1:0][17:0]          count_read;
  logic [1:0][6:0]           count_low;
  logic [1:0][11:0]          count_high;
  logic [CHANNELS-1:0][17:0] count_write;
  logic [CHANNELS-1:0]       count_load;
  logic [CHANNELS-1:0][17:0] period_write;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      count_read[k] = n_count[k];
      for (int j = 0; j < 2; j++) begin
        if (n_forward[k][j]) begin
          count_read[k] = n_sum[j];
        end
      end

      // carry select on the upper 12 bits, to keep the add short
      count_low[k] = {1'b0, count_read[k][5:0]} + {1'b0, n_bytes[k]};
      if (count_low[k][6]) begin
        count_high[k] = count_read[k][17:6] + 12'd1;
      end else begin
        count_high[k] = count_read[k][17:6];
      end
      if (l_rst) begin
        count_sum[k] = '0;
      end else if (n_pstart) begin
        count_sum[k] = 18'(n_bytes[k]);
      end else begin
        count_sum[k] = {count_high[k], count_low[k][5:0]};
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      count_load[c] = n_hit[0][c] || n_hit[1][c] || n_pstart || l_rst;
      count_write[c] = '0;
      for (int k = 0; k < 2; k++) begin
        if (n_hit[k][c]) begin
          count_write[c] = count_write[c] | count_sum[k];
        end
      end
      if (l_rst) begin
        period_write[c] = '0;
      end else begin
        period_write[c] = period_count[c];
      end
    end
  end

  // A counter loads on its own gated clock when a block counts for it, at a
  // period start (to 0 or the first block) and in reset.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_count
    logic        count_clock;
    logic [17:0] count;

    clock_gate u_count_gate (
      .clk         (lclk),
      .enable      (count_load[c]),
      .test_enable (test_enable),
      .gclk        (count_clock)
    );

    always_ff @(posedge count_clock) begin
      count <= count_write[c];
    end

    assign period_count[c] = count;
  end

  logic period_clock;

  clock_gate u_period_gate (
    .clk         (lclk),
    .enable      (n_pstart | l_rst),
    .test_enable (test_enable),
    .gclk        (period_clock)
  );

  always_ff @(posedge period_clock) begin
    rx_period_bytes <= period_write;
  end

  // bytes that the client cannot see yet
  always_ff @(posedge lclk) begin
    if (clear) begin
      rx_held <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        rx_held[c] <= tail_len[c] != 3'd0 || write_pointer[c][1:0] != 2'd0 || (write_pointer[c][9:2] ^ (write_pointer[c][9:2] >> 1)) != rx_wp_gray[c];
      end
    end
  end

  // stage C: compaction
  logic        c_same;

  always_ff @(posedge lclk) begin
    if (clear) begin
      c_slot <= '0;
      c_same <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        c_slot[k].active <= slot_active[k];
        c_slot[k].chan <= p_chan[k];
        c_slot[k].start <= slot_start[k];
        c_slot[k].stop <= slot_stop[k];
        c_slot[k].chunks <= slot_chunks[k];
        c_slot[k].pointer <= slot_pointer[k];
        c_slot[k].word_next <= slot_pointer_next[k][9:2];
        c_slot[k].base <= p_base[k];
        c_slot[k].size <= p_size[k];
      end
      c_same <= p_same;
    end
  end

  // Each marked lane moves down by the number of unmarked lanes below it,
  // one bit of that count per level, low bit first, which never collides.
  // When one channel owns both blocks, block 1 also counts the unmarked lanes
  // of block 0, so that its bytes follow those of block 0.
  logic [1:0][4:0][15:0][4:0] level_count;
  logic [4:0]                 block_gap;
  logic [31:0][5:0][7:0]      lane_data;
  logic [31:0][5:0][4:0]      lane_zeros;
  logic [31:0][5:0]           lane_valid;
  logic [31:0][7:0]           compact;
  logic [31:16]               compact_move;

  always_comb begin
    // unmarked lanes up to each lane
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 16; i++) begin
        level_count[k][0][i] = {4'b0, !blk_marks[k][i]};
      end
      for (int d = 0; d < 4; d++) begin
        for (int i = 0; i < 16; i++) begin
          if (i >= (1 << d)) begin
            level_count[k][d+1][i] = level_count[k][d][i] + level_count[k][d][i - (1 << d)];
          end else begin
            level_count[k][d+1][i] = level_count[k][d][i];
          end
        end
      end
    end
    if (c_same) begin
      block_gap = level_count[0][4][15];
    end else begin
      block_gap = '0;
    end
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 16; i++) begin
        lane_data[16*k + i][0] = data_pipe[DATA_DELAY-1][128*k + 8*i +: 8];
        lane_valid[16*k + i][0] = blk_marks[k][i];
        if (k == 0 && i == 0) begin
          lane_zeros[i][0] = '0;
        end else if (k == 0) begin
          lane_zeros[i][0] = level_count[0][4][i-1];
        end else if (i == 0) begin
          lane_zeros[16 + i][0] = block_gap;
        end else begin
          lane_zeros[16 + i][0] = level_count[1][4][i-1] + block_gap;
        end
      end
    end

    // shift levels, the last one in stage M
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 32; i++) begin
        lane_data[i][s+1] = lane_data[i][s];
        lane_zeros[i][s+1] = lane_zeros[i][s];
        lane_valid[i][s+1] = lane_valid[i][s] && !lane_zeros[i][s][s];
        if (i + (1 << s) < 32) begin
          if (lane_valid[i + (1 << s)][s] && lane_zeros[i + (1 << s)][s][s]) begin
            lane_data[i][s+1] = lane_data[i + (1 << s)][s];
            lane_zeros[i][s+1] = lane_zeros[i + (1 << s)][s];
            lane_valid[i][s+1] = 1'b1;
          end
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      compact[i] = lane_data[i][4];
    end
    for (int i = 16; i < 32; i++) begin
      compact_move[i] = lane_valid[i][4] && lane_zeros[i][4][4];
    end
  end

  // stage M: placement behind the tail, tail merge, columns
  // The compaction's 16-lane move is done here, which leaves stage C with the
  // lane counts and four shift levels.
  slot_t [1:0]      m_slot;
  logic [31:0][7:0] m_lanes;
  logic [31:16]     m_move;
  logic [255:0]     m_compact;

  always_ff @(posedge lclk) begin
    if (clear) begin
      m_slot <= '0;
      m_lanes <= '0;
      m_move <= '0;
    end else begin
      m_slot <= c_slot;
      m_lanes <= compact;
      m_move <= compact_move;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (m_move[i + 16]) begin
        m_compact[8*i +: 8] = m_lanes[i + 16];
      end else begin
        m_compact[8*i +: 8] = m_lanes[i];
      end
    end
    for (int i = 16; i < 32; i++) begin
      m_compact[8*i +: 8] = m_lanes[i];
    end
  end

  // The tails are read a cycle early, in stage C. When the word ahead in
  // stage M writes the same channel, its new tail is taken instead.
  logic [CHANNELS-1:0][55:0] tail_bytes;
  logic [1:0][55:0]          tail_early;
  logic [1:0][1:0]           tail_forward;
  logic [1:0][55:0]          tail_next;
  logic [1:0][55:0]          m_tail;
  logic [1:0][1:0]           m_tail_forward;
  logic [1:0][55:0]          m_tail_last;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      tail_early[k] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (c_slot[k].chan == 5'(c)) begin
          tail_early[k] = tail_early[k] | tail_bytes[c];
        end
      end
      for (int j = 0; j < 2; j++) begin
        tail_forward[k][j] = m_slot[j].active && c_slot[k].chan == m_slot[j].chan;
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      m_tail <= '0;
      m_tail_forward <= '0;
      m_tail_last <= '0;
    end else begin
      m_tail <= tail_early;
      m_tail_forward <= tail_forward;
      m_tail_last <= tail_next;
    end
  end

  // Row 0 takes the compacted word behind the tail, and row 1 its upper
  // half. Bytes above a slot's stop are never written.
  logic [319:0] window_row0;
  logic [191:0] window_row1;

  assign window_row0 = 320'(m_compact) << {m_slot[0].start, 3'b000};
  assign window_row1 = 192'(m_compact[255:128]) << {m_slot[1].start, 3'b000};

  logic [1:0][CHANNELS-1:0]  tail_hit;
  logic [1:0][55:0]          tail_read;
  logic [1:0][63:0]          tail_mask;
  logic [4:0][63:0]          chunk_row0;
  logic [2:0][63:0]          chunk_row1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        tail_hit[k][c] = m_slot[k].active && m_slot[k].chan == 5'(c);
      end
      tail_read[k] = m_tail[k];
      for (int j = 0; j < 2; j++) begin
        if (m_tail_forward[k][j]) begin
          tail_read[k] = m_tail_last[j];
        end
      end
      tail_mask[k] = ~({64{1'b1}} << {m_slot[k].start, 3'b000});
    end
    for (int j = 0; j < 5; j++) begin
      chunk_row0[j] = window_row0[64*j +: 64];
    end
    for (int j = 0; j < 3; j++) begin
      chunk_row1[j] = window_row1[64*j +: 64];
    end
    chunk_row0[0] = (chunk_row0[0] & ~tail_mask[0]) | ({8'h00, tail_read[0]} & tail_mask[0]);
    chunk_row1[0] = (chunk_row1[0] & ~tail_mask[1]) | ({8'h00, tail_read[1]} & tail_mask[1]);
    tail_next[0] = chunk_row0[m_slot[0].stop[5:3]][55:0];
    tail_next[1] = chunk_row1[m_slot[1].stop[4:3]][55:0];
  end

  // tails, one gated register per channel
  logic [1:0][55:0]          tail_shared;
  logic [CHANNELS-1:0][55:0] tail_write;
  logic [CHANNELS-1:0]       tail_load;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (l_rst) begin
        tail_shared[k] = '0;
      end else begin
        tail_shared[k] = tail_next[k];
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      tail_load[c] = tail_hit[0][c] || tail_hit[1][c] || l_rst;
      if (tail_hit[1][c]) begin
        tail_write[c] = tail_shared[1];
      end else begin
        tail_write[c] = tail_shared[0];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_tail
    logic        tail_clock;
    logic [55:0] tail;

    clock_gate u_tail_gate (
      .clk         (lclk),
      .enable      (tail_load[c]),
      .test_enable (test_enable),
      .gclk        (tail_clock)
    );

    always_ff @(posedge tail_clock) begin
      tail <= tail_write[c];
    end

    assign tail_bytes[c] = tail;
  end

  logic [1:0][6:0]       write_base;
  logic [1:0][6:0]       write_mask;
  logic [1:0][1:0][6:0]  word_addr;
  logic [1:0][3:0]       write_on;
  logic [1:0][3:0][6:0]  write_addr;
  logic [3:0][63:0]      write_data_row0;
  logic [1:0][63:0]      write_data_row1;

  // Chunk j of a slot goes to column (pointer + j) mod 4, and the columns
  // below the pointer's own column already belong to the next word.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [7:0] word;

      write_base[k] = m_slot[k].base;
      write_mask[k] = 7'((8'd1 << m_slot[k].size) - 8'd1);
      word = m_slot[k].pointer[9:2];
      word_addr[k][0] = write_base[k] + (word[6:0] & write_mask[k]);
      word_addr[k][1] = write_base[k] + ((word[6:0] + 7'd1) & write_mask[k]);
      for (int col = 0; col < 4; col++) begin
        logic [1:0] j;

        j = 2'(col) - m_slot[k].pointer[1:0];
        write_on[k][col] = m_slot[k].active && {1'b0, j} < m_slot[k].chunks;
        if (2'(col) < m_slot[k].pointer[1:0]) begin
          write_addr[k][col] = word_addr[k][1];
        end else begin
          write_addr[k][col] = word_addr[k][0];
        end
      end
    end
    for (int col = 0; col < 4; col++) begin
      write_data_row0[col] = chunk_row0[2'(col) - m_slot[0].pointer[1:0]];
    end
    // row 1 writes at most two chunks, so its even and odd columns share data
    if (m_slot[1].pointer[0]) begin
      write_data_row1[0] = chunk_row1[1];
      write_data_row1[1] = chunk_row1[0];
    end else begin
      write_data_row1[0] = chunk_row1[0];
      write_data_row1[1] = chunk_row1[1];
    end
  end

  // stage W: macro write registers
  logic [3:0][63:0] eg_wdata_row0;
  logic [1:0][63:0] eg_wdata_row1;

  always_ff @(posedge lclk) begin
    if (clear) begin
      eg_wen <= '0;
      eg_waddr <= '0;
      eg_wdata_row0 <= '0;
      eg_wdata_row1 <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int col = 0; col < 4; col++) begin
          eg_wen[4*r + col] <= write_on[r][col];
          eg_waddr[4*r + col] <= write_addr[r][col];
        end
      end
      eg_wdata_row0 <= write_data_row0;
      eg_wdata_row1 <= write_data_row1;
    end
  end

  assign eg_wdata = {eg_wdata_row1, eg_wdata_row1, eg_wdata_row0};

  // Row map, written from the macro write registers, with the macro write
  // and two cycles before the pointer that covers the chunk is published.
  // The two rows never write one word, because regions do not overlap.
  logic [1:0][3:0][15:0]  addr_low;
  logic [1:0][3:0][7:0]   addr_high;
  logic [1:0][3:0][127:0] addr_hit;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int col = 0; col < 4; col++) begin
        addr_low[r][col] = 16'd1 << eg_waddr[4*r + col][3:0];
        addr_high[r][col] = 8'd0;
        if (eg_wen[4*r + col]) begin
          addr_high[r][col] = 8'd1 << eg_waddr[4*r + col][6:4];
        end
        for (int a = 0; a < 128; a++) begin
          addr_hit[r][col][a] = addr_high[r][col][a / 16] && addr_low[r][col][a % 16];
        end
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      rx_row_map <= '0;
    end else begin
      for (int a = 0; a < 128; a++) begin
        for (int col = 0; col < 4; col++) begin
          if (addr_hit[0][col][a]) begin
            rx_row_map[a][col] <= 1'b0;
          end else if (addr_hit[1][col][a]) begin
            rx_row_map[a][col] <= 1'b1;
          end
        end
      end
    end
  end

  // publish the word pointers once the macros hold the chunks
  publish_t [1:0] w_publish;
  publish_t [1:0] x_publish;
  publish_t [1:0] pub_slot;

  always_ff @(posedge lclk) begin
    if (clear) begin
      w_publish <= '0;
      x_publish <= '0;
      pub_slot <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        w_publish[k].active <= m_slot[k].active;
        w_publish[k].chan <= m_slot[k].chan;
        w_publish[k].word_next <= m_slot[k].word_next;
      end
      x_publish <= w_publish;
      pub_slot <= x_publish;
    end
  end

  always_ff @(posedge lclk) begin
    if (clear) begin
      rx_wp_gray <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 2; k++) begin
          if (pub_slot[k].active && pub_slot[k].chan == 5'(c)) begin
            rx_wp_gray[c] <= pub_slot[k].word_next ^ (pub_slot[k].word_next >> 1);
          end
        end
      end
    end
  end

endmodule
