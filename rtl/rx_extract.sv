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

  // line copies of the channel settings
  input  logic [CHANNELS-1:0][6:0]  ln_base,
  input  logic [CHANNELS-1:0][2:0]  ln_size_log2,

  // received word, straight from the port
  input  logic [255:0]              ln_rx_data,

  // RX schedule, four cycles after the word
  input  logic                      blk_pstart,
  input  logic [1:0]                blk_used,
  input  logic [1:0][4:0]           blk_chan,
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
  } slot_t;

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

  // stage S: region limits
  logic [CHANNELS-1:0][7:0] rp_word;
  logic [1:0][7:0]          limit_word;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 8; i++) begin
        rp_word[c][i] = ^(rp_gray_sync[c] >> i);
      end
    end
    for (int k = 0; k < 2; k++) begin
      limit_word[k] = rp_word[blk_chan[k]] + (8'd1 << ln_size_log2[blk_chan[k]]);
    end
  end

  logic                p_pstart;
  logic [1:0]          p_used;
  logic [1:0][4:0]     p_chan;
  logic [1:0][4:0]     p_count;
  logic                p_same;
  logic [1:0][7:0]     p_limit;
  logic [CHANNELS-1:0] p_flush;

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      p_pstart <= 1'b0;
      p_used <= '0;
      p_chan <= '0;
      p_count <= '0;
      p_same <= 1'b0;
      p_limit <= '0;
      p_flush <= '0;
    end else begin
      p_pstart <= blk_pstart;
      p_used <= blk_used;
      p_chan <= blk_chan;
      p_count <= blk_count;
      p_same <= blk_used[0] && blk_used[1] && blk_chan[0] == blk_chan[1];
      p_limit <= limit_word;
      p_flush <= rx_flush;
    end
  end

  // stage P: tail length and chunk pointer
  logic [CHANNELS-1:0][2:0] tail_len;
  logic [CHANNELS-1:0][9:0] write_pointer;
  logic [CHANNELS-1:0]      stream_open;
  logic [CHANNELS-1:0]      flush_pending;
  logic [CHANNELS-1:0][7:0] published_word;

  logic [1:0]      slot_counted;
  logic [1:0]      slot_active;
  logic [1:0][5:0] slot_bytes;
  logic [1:0][2:0] slot_start;
  logic [1:0][5:0] slot_stop;
  logic [1:0][9:0] slot_pointer;
  logic [1:0]      slot_open;
  logic [1:0]      slot_flush;
  logic [1:0][2:0] slot_need;
  logic [1:0][9:0] slot_free;
  logic [1:0]      slot_fits;
  logic [1:0][2:0] slot_chunks;
  logic [1:0][4:0] slot_last_bytes;
  logic [1:0][9:0] slot_rounded;
  logic [1:0][9:0] slot_pointer_next;
  logic [1:0][2:0] slot_tail_next;
  logic [1:0]      slot_record;
  logic [4:0]      join_offset;

  // A channel that owns both blocks is carried by slot 0 alone.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_counted[k] = p_used[k] && !(k == 1 && p_same);
      slot_active[k] = slot_counted[k] && !client_flush;
      if (k == 0 && p_same) begin
        slot_bytes[k] = {1'b0, p_count[0]} + {1'b0, p_count[1]};
      end else begin
        slot_bytes[k] = {1'b0, p_count[k]};
      end
      slot_start[k] = tail_len[p_chan[k]];
      slot_pointer[k] = write_pointer[p_chan[k]];
      slot_open[k] = stream_open[p_chan[k]];
      slot_stop[k] = {3'b0, slot_start[k]} + slot_bytes[k];
      slot_flush[k] = slot_active[k] && (flush_pending[p_chan[k]] || p_flush[p_chan[k]]) && slot_bytes[k] == 6'd0;
      if (slot_flush[k]) begin
        slot_need[k] = {2'b0, slot_start[k] != 3'd0};
      end else begin
        slot_need[k] = slot_stop[k][5:3];
      end
      slot_free[k] = {p_limit[k], 2'b00} - slot_pointer[k];
      slot_fits[k] = {7'b0, slot_need[k]} <= slot_free[k];
      if (slot_fits[k]) begin
        slot_chunks[k] = slot_need[k];
      end else begin
        slot_chunks[k] = slot_free[k][2:0];
      end
      if (slot_fits[k]) begin
        slot_last_bytes[k] = {slot_pointer[k][1:0], 3'b000} + {2'b0, slot_start[k]};
      end else begin
        slot_last_bytes[k] = {slot_pointer[k][1:0], 3'b000};
      end
      if (slot_last_bytes[k] != 5'd0) begin
        slot_rounded[k] = {slot_pointer[k][9:2] + 8'd1, 2'b00};
      end else begin
        slot_rounded[k] = slot_pointer[k];
      end
      if (slot_flush[k]) begin
        slot_pointer_next[k] = slot_rounded[k];
        slot_tail_next[k] = 3'd0;
      end else if (slot_fits[k]) begin
        slot_pointer_next[k] = slot_pointer[k] + {7'b0, slot_need[k]};
        slot_tail_next[k] = slot_stop[k][2:0];
      end else begin
        slot_pointer_next[k] = {p_limit[k], 2'b00};
        slot_tail_next[k] = slot_stop[k][2:0];
      end
      slot_record[k] = slot_flush[k] && slot_open[k];
    end
    join_offset = {2'b0, slot_start[0]} + p_count[0];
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

  // channel state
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
          if (slot_hit[k][c]) begin
            tail_len[c] <= slot_tail_next[k];
            write_pointer[c] <= slot_pointer_next[k];
            stream_open[c] <= !slot_flush[k] && (slot_open[k] || slot_bytes[k] != 6'd0);
          end
        end
      end
    end
  end

  // Final-word records. rx_egress takes word and length once it sees the
  // toggle, and the rounded pointer crosses five cycles later, so the record
  // always arrives first. A length of 0 marks a stream that ended on a word
  // boundary, whose last word may already have left.
  always_ff @(posedge lclk) begin
    if (clear) begin
      rx_final_toggle <= '0;
      rx_final_word <= '0;
      rx_final_len <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 2; k++) begin
          if (slot_hit[k][c] && slot_record[k]) begin
            rx_final_toggle[c] <= !rx_final_toggle[c];
            rx_final_word[c] <= slot_rounded[k][9:2];
            rx_final_len[c] <= slot_last_bytes[k];
          end
        end
      end
    end
  end

  // overflow and bytes per period
  logic [CHANNELS-1:0][17:0] period_count;
  logic [CHANNELS-1:0][5:0]  word_bytes;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      word_bytes[c] = '0;
      for (int k = 0; k < 2; k++) begin
        if (count_hit[k][c]) begin
          word_bytes[c] = slot_bytes[k];
        end
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      rx_overflow_evt <= '0;
      period_count <= '0;
      rx_period_bytes <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        rx_overflow_evt[c] <= (slot_hit[0][c] && !slot_fits[0]) || (slot_hit[1][c] && !slot_fits[1]);
        if (p_pstart) begin
          rx_period_bytes[c] <= period_count[c];
          period_count[c] <= {12'b0, word_bytes[c]};
        end else begin
          period_count[c] <= period_count[c] + {12'b0, word_bytes[c]};
        end
      end
    end
  end

  // bytes that the client cannot see yet
  always_ff @(posedge lclk) begin
    if (clear) begin
      rx_held <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        rx_held[c] <= tail_len[c] != 3'd0 || write_pointer[c][1:0] != 2'd0 || write_pointer[c][9:2] != published_word[c];
      end
    end
  end

  // stage C: compaction
  slot_t [1:0] c_slot;
  logic        c_same;
  logic [4:0]  c_join;

  always_ff @(posedge lclk) begin
    if (clear) begin
      c_slot <= '0;
      c_same <= 1'b0;
      c_join <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        c_slot[k].active <= slot_active[k];
        c_slot[k].chan <= p_chan[k];
        c_slot[k].start <= slot_start[k];
        c_slot[k].stop <= slot_stop[k];
        c_slot[k].chunks <= slot_chunks[k];
        c_slot[k].pointer <= slot_pointer[k];
        c_slot[k].word_next <= slot_pointer_next[k][9:2];
      end
      c_same <= p_same;
      c_join <= join_offset;
    end
  end

  // Each marked lane moves down by the number of unmarked lanes below it,
  // one bit of that count per level, low bit first, which never collides.
  // Levels 0 and 1 run here and levels 2 and 3 in stage C2.
  logic [1:0][4:0][15:0][4:0] level_count;
  logic [1:0][2:0][15:0][7:0] lane_data;
  logic [1:0][2:0][15:0][3:0] lane_zeros;
  logic [1:0][2:0][15:0]      lane_valid;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      // unmarked lanes below each lane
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
      for (int i = 0; i < 16; i++) begin
        lane_data[k][0][i] = data_pipe[DATA_DELAY-1][128*k + 8*i +: 8];
        lane_valid[k][0][i] = blk_marks[k][i];
        if (i == 0) begin
          lane_zeros[k][0][i] = 4'd0;
        end else begin
          lane_zeros[k][0][i] = level_count[k][4][i-1][3:0];
        end
      end

      // shift levels 0 and 1
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 16; i++) begin
          lane_data[k][s+1][i] = lane_data[k][s][i];
          lane_zeros[k][s+1][i] = lane_zeros[k][s][i];
          lane_valid[k][s+1][i] = lane_valid[k][s][i] && !lane_zeros[k][s][i][s];
          if (i + (1 << s) < 16) begin
            if (lane_valid[k][s][i + (1 << s)] && lane_zeros[k][s][i + (1 << s)][s]) begin
              lane_data[k][s+1][i] = lane_data[k][s][i + (1 << s)];
              lane_zeros[k][s+1][i] = lane_zeros[k][s][i + (1 << s)];
              lane_valid[k][s+1][i] = 1'b1;
            end
          end
        end
      end
    end
  end

  // stage C2: rest of the compaction, placement behind the tail
  slot_t [1:0]            c2_slot;
  logic                   c2_same;
  logic [4:0]             c2_join;
  logic [1:0][15:0][7:0]  c2_lane_data;
  logic [1:0][15:0][1:0]  c2_lane_zeros;
  logic [1:0][15:0]       c2_lane_valid;

  always_ff @(posedge lclk) begin
    if (clear) begin
      c2_slot <= '0;
      c2_same <= 1'b0;
      c2_join <= '0;
      c2_lane_data <= '0;
      c2_lane_zeros <= '0;
      c2_lane_valid <= '0;
    end else begin
      c2_slot <= c_slot;
      c2_same <= c_same;
      c2_join <= c_join;
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < 16; i++) begin
          c2_lane_data[k][i] <= lane_data[k][2][i];
          c2_lane_zeros[k][i] <= lane_zeros[k][2][i][3:2];
          c2_lane_valid[k][i] <= lane_valid[k][2][i];
        end
      end
    end
  end

  logic [1:0][2:0][15:0][7:0] late_data;
  logic [1:0][2:0][15:0][1:0] late_zeros;
  logic [1:0][2:0][15:0]      late_valid;
  logic [1:0][127:0]          compact;

  // shift levels 2 and 3
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      late_data[k][0] = c2_lane_data[k];
      late_zeros[k][0] = c2_lane_zeros[k];
      late_valid[k][0] = c2_lane_valid[k];
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 16; i++) begin
          late_data[k][s+1][i] = late_data[k][s][i];
          late_zeros[k][s+1][i] = late_zeros[k][s][i];
          late_valid[k][s+1][i] = late_valid[k][s][i] && !late_zeros[k][s][i][s];
          if (i + (4 << s) < 16) begin
            if (late_valid[k][s][i + (4 << s)] && late_zeros[k][s][i + (4 << s)][s]) begin
              late_data[k][s+1][i] = late_data[k][s][i + (4 << s)];
              late_zeros[k][s+1][i] = late_zeros[k][s][i + (4 << s)];
              late_valid[k][s+1][i] = 1'b1;
            end
          end
        end
      end
      for (int i = 0; i < 16; i++) begin
        compact[k][8*i +: 8] = late_data[k][2][i];
      end
    end
  end

  logic [319:0] place_first;
  logic [319:0] place_second;
  logic [319:0] second_mask;
  logic [319:0] window_row0;
  logic [191:0] window_row1;

  // Row 0 takes block 0 behind the tail, and for a channel that owns both
  // blocks also block 1 behind block 0. Row 1 takes block 1 behind its tail.
  always_comb begin
    place_first = 320'(compact[0]) << {c2_slot[0].start, 3'b000};
    place_second = 320'(compact[1]) << {c2_join, 3'b000};
    second_mask = {320{1'b1}} << {c2_join, 3'b000};
    if (c2_same) begin
      window_row0 = (place_first & ~second_mask) | (place_second & second_mask);
    end else begin
      window_row0 = place_first;
    end
    window_row1 = 192'(compact[1]) << {c2_slot[1].start, 3'b000};
  end

  // stage D: tail merge
  slot_t [1:0]  d_slot;
  logic [319:0] d_window_row0;
  logic [191:0] d_window_row1;

  always_ff @(posedge lclk) begin
    if (clear) begin
      d_slot <= '0;
      d_window_row0 <= '0;
      d_window_row1 <= '0;
    end else begin
      d_slot <= c2_slot;
      d_window_row0 <= window_row0;
      d_window_row1 <= window_row1;
    end
  end

  logic [CHANNELS-1:0][55:0] tail_bytes;
  logic [1:0][63:0]          tail_read;
  logic [1:0][63:0]          tail_mask;
  logic [4:0][63:0]          chunk_row0;
  logic [2:0][63:0]          chunk_row1;
  logic [1:0][55:0]          tail_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      tail_read[k] = {8'h00, tail_bytes[d_slot[k].chan]};
      tail_mask[k] = ~({64{1'b1}} << {d_slot[k].start, 3'b000});
    end
    for (int j = 0; j < 5; j++) begin
      chunk_row0[j] = d_window_row0[64*j +: 64];
    end
    for (int j = 0; j < 3; j++) begin
      chunk_row1[j] = d_window_row1[64*j +: 64];
    end
    chunk_row0[0] = (chunk_row0[0] & ~tail_mask[0]) | (tail_read[0] & tail_mask[0]);
    chunk_row1[0] = (chunk_row1[0] & ~tail_mask[1]) | (tail_read[1] & tail_mask[1]);
    tail_next[0] = chunk_row0[d_slot[0].stop[5:3]][55:0];
    tail_next[1] = chunk_row1[d_slot[1].stop[4:3]][55:0];
  end

  always_ff @(posedge lclk) begin
    if (l_rst) begin
      tail_bytes <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 2; k++) begin
          if (d_slot[k].active && d_slot[k].chan == 5'(c)) begin
            tail_bytes[c] <= tail_next[k];
          end
        end
      end
    end
  end

  // stage W: columns and addresses
  slot_t [1:0]      w_slot;
  logic [3:0][63:0] w_chunk_row0;
  logic [1:0][63:0] w_chunk_row1;

  always_ff @(posedge lclk) begin
    if (clear) begin
      w_slot <= '0;
      w_chunk_row0 <= '0;
      w_chunk_row1 <= '0;
    end else begin
      w_slot <= d_slot;
      w_chunk_row0 <= chunk_row0[3:0];
      w_chunk_row1 <= chunk_row1[1:0];
    end
  end

  logic [1:0][6:0]       w_base;
  logic [1:0][6:0]       w_mask;
  logic [1:0][3:0]       write_on;
  logic [1:0][3:0][6:0]  write_addr;
  logic [1:0][3:0][63:0] write_data;

  // Chunk j of a slot goes to column (pointer + j) mod 4, and the columns
  // below the pointer's own column already belong to the next word.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      w_base[k] = ln_base[w_slot[k].chan];
      w_mask[k] = 7'((8'd1 << ln_size_log2[w_slot[k].chan]) - 8'd1);
      for (int col = 0; col < 4; col++) begin
        logic [1:0] j;
        logic [7:0] word;

        j = 2'(col) - w_slot[k].pointer[1:0];
        word = w_slot[k].pointer[9:2];
        if (2'(col) < w_slot[k].pointer[1:0]) begin
          word = word + 8'd1;
        end
        write_on[k][col] = w_slot[k].active && {1'b0, j} < w_slot[k].chunks;
        write_addr[k][col] = w_base[k] + (word[6:0] & w_mask[k]);
        if (k == 0) begin
          write_data[k][col] = w_chunk_row0[j];
        end else begin
          write_data[k][col] = w_chunk_row1[j[0]];
        end
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (clear) begin
      eg_wen <= '0;
      eg_waddr <= '0;
      eg_wdata <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int col = 0; col < 4; col++) begin
          eg_wen[4*r + col] <= write_on[r][col];
          eg_waddr[4*r + col] <= write_addr[r][col];
          eg_wdata[4*r + col] <= write_data[r][col];
        end
      end
    end
  end

  // Row map, written with the macro write registers, a cycle before the
  // pointer that covers the chunk is published. The two rows never write
  // one word, because regions do not overlap.
  logic [1:0][3:0][15:0]  addr_low;
  logic [1:0][3:0][7:0]   addr_high;
  logic [1:0][3:0][127:0] addr_hit;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int col = 0; col < 4; col++) begin
        addr_low[r][col] = 16'd1 << write_addr[r][col][3:0];
        addr_high[r][col] = 8'd0;
        if (write_on[r][col]) begin
          addr_high[r][col] = 8'd1 << write_addr[r][col][6:4];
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
  slot_t [1:0] pub_slot;

  always_ff @(posedge lclk) begin
    if (clear) begin
      pub_slot <= '0;
    end else begin
      pub_slot <= w_slot;
    end
  end

  always_ff @(posedge lclk) begin
    if (clear) begin
      published_word <= '0;
      rx_wp_gray <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 2; k++) begin
          if (pub_slot[k].active && pub_slot[k].chan == 5'(c)) begin
            published_word[c] <= pub_slot[k].word_next;
            rx_wp_gray[c] <= pub_slot[k].word_next ^ (pub_slot[k].word_next >> 1);
          end
        end
      end
    end
  end

endmodule
