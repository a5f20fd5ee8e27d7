// Egress FIFO reader on s_clk. We keep a read pointer in words per channel and
// serve the channels that hold a whole word in round-robin order, one word per
// cycle. A word is read from both macro rows at once, each column is taken from
// the row that the row map names, and the result goes out on cl_out through an
// output register and a four-word buffer, which cover the pipeline so that
// cl_out_tready never has to reach the arbiter.
module rx_egress #(
  parameter int CHANNELS = 32
) (
  input  logic                     s_clk,
  input  logic                     s_rst,

  // client copies of the channel settings
  input  logic [CHANNELS-1:0][6:0] cl_base,
  input  logic [CHANNELS-1:0][2:0] cl_size_log2,

  // from rx_extract, line domain
  input  logic                     rx_line_flush,
  input  logic [CHANNELS-1:0][7:0] rx_wp_gray,
  input  logic [CHANNELS-1:0]      rx_held,
  input  logic [CHANNELS-1:0]      rx_final_toggle,
  input  logic [CHANNELS-1:0][7:0] rx_final_word,
  input  logic [CHANNELS-1:0][4:0] rx_final_len,
  input  logic [127:0][3:0]        rx_row_map,

  // to rx_extract
  output logic                     rx_client_flush,
  output logic [CHANNELS-1:0][7:0] rx_rp_gray,

  // egress macro read ports, index 4 x row + column
  output logic [7:0]               eg_ren,
  output logic [7:0][6:0]          eg_raddr,
  input  logic [7:0][63:0]         eg_rdata,

  // client egress stream
  output logic                     cl_out_tvalid,
  input  logic                     cl_out_tready,
  output logic [255:0]             cl_out_tdata,
  output logic [31:0]              cl_out_tkeep,
  output logic [4:0]               cl_out_tdest,
  output logic                     cl_out_tlast,
  output logic [CHANNELS-1:0]      cl_rx_empty
);

  localparam int CREDITS = 5;
  localparam int BUFFER_DEPTH = 4;

  // crossings from the line domain
  logic                     line_flush;
  logic [CHANNELS-1:0][7:0] wp_gray_sync;
  logic [CHANNELS-1:0]      held_sync;
  logic [CHANNELS-1:0]      toggle_sync;

  // The flush flag has one stage less than the pointers, so it is seen no
  // later than the pointer jump of a line reset and masks the fill at once.
  sync_cell #(
    .WIDTH  (1),
    .STAGES (1)
  ) u_line_flush_sync (
    .clk (s_clk),
    .d   (rx_line_flush),
    .q   (line_flush)
  );

  sync_cell #(
    .WIDTH  (CHANNELS * 8),
    .STAGES (2)
  ) u_wp_sync (
    .clk (s_clk),
    .d   (rx_wp_gray),
    .q   (wp_gray_sync)
  );

  sync_cell #(
    .WIDTH  (CHANNELS),
    .STAGES (2)
  ) u_held_sync (
    .clk (s_clk),
    .d   (rx_held),
    .q   (held_sync)
  );

  sync_cell #(
    .WIDTH  (CHANNELS),
    .STAGES (2)
  ) u_toggle_sync (
    .clk (s_clk),
    .d   (rx_final_toggle),
    .q   (toggle_sync)
  );

  // flush flag for the line side
  always_ff @(posedge s_clk) begin
    if (s_rst) begin
      rx_client_flush <= 1'b1;
    end else begin
      rx_client_flush <= 1'b0;
    end
  end

  logic clear;

  assign clear = s_rst | line_flush;

  // write pointers in binary
  logic [CHANNELS-1:0][7:0] wp_word;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 8; i++) begin
        wp_word[c][i] = ^(wp_gray_sync[c] >> i);
      end
    end
  end

  // fill flags
  logic [CHANNELS-1:0][7:0] read_pointer;
  logic [CHANNELS-1:0]      fill_one;
  logic [CHANNELS-1:0]      fill_two;
  logic [CHANNELS-1:0][7:0] fill_words;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      fill_words[c] = wp_word[c] - read_pointer[c];
    end
  end

  // The flags see the read pointer before this cycle's issue. The arbiter
  // makes up for that by asking two words of the channel it served last.
  always_ff @(posedge s_clk) begin
    if (clear) begin
      fill_one <= '0;
      fill_two <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        fill_one[c] <= fill_words[c] != 8'd0;
        fill_two[c] <= fill_words[c] > 8'd1;
      end
    end
  end

  // round-robin arbiter
  logic [2:0]          outstanding;
  logic                credit_free;
  logic [CHANNELS-1:0] b_grant;
  logic [CHANNELS-1:0] eligible;
  logic [CHANNELS-1:0] above_last;
  logic [CHANNELS-1:0] candidates;
  logic [CHANNELS-1:0] grant;
  logic                issue;
  logic [4:0]          grant_chan;
  logic [7:0]          grant_word;
  logic [CHANNELS-1:0] last_grant;

  assign credit_free = outstanding < 3'(CREDITS);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (b_grant[c]) begin
        eligible[c] = fill_two[c];
      end else begin
        eligible[c] = fill_one[c];
      end
    end
    above_last = ~((last_grant << 1) - 1'b1);
    eligible = eligible & {CHANNELS{credit_free & ~line_flush}};
    if ((eligible & above_last) != '0) begin
      candidates = eligible & above_last;
    end else begin
      candidates = eligible;
    end
    grant = candidates & (~candidates + 1'b1);
  end

  assign issue = grant != '0;

  always_comb begin
    grant_chan = '0;
    grant_word = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c]) begin
        grant_chan = grant_chan | 5'(c);
        grant_word = grant_word | read_pointer[c];
      end
    end
  end

  always_ff @(posedge s_clk) begin
    if (clear) begin
      last_grant <= '0;
    end else if (issue) begin
      last_grant <= grant;
    end
  end

  // read pointers
  always_ff @(posedge s_clk) begin
    if (clear) begin
      read_pointer <= '0;
      rx_rp_gray <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (grant[c]) begin
          read_pointer[c] <= read_pointer[c] + 8'd1;
        end
        rx_rp_gray[c] <= read_pointer[c] ^ (read_pointer[c] >> 1);
      end
    end
  end

  // final-word records
  logic [CHANNELS-1:0] toggle_seen;
  logic [CHANNELS-1:0] final_pending;
  logic [CHANNELS-1:0] record_open;
  logic                b_valid;
  logic [4:0]          b_chan;
  logic [7:0]          b_word;
  logic                b_last;

  // A record is dropped when its last word has already been issued, which
  // can only happen to a stream that ended on a word boundary.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      record_open[c] = read_pointer[c] != rx_final_word[c];
      if (grant[c] && read_pointer[c] + 8'd1 == rx_final_word[c]) begin
        record_open[c] = 1'b0;
      end
    end
  end

  // rx_final_word and rx_final_len are stable from a toggle until the next
  // flush of the channel, at least two periods later.
  always_ff @(posedge s_clk) begin
    if (clear) begin
      toggle_seen <= '0;
      final_pending <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (toggle_sync[c] != toggle_seen[c]) begin
          toggle_seen[c] <= toggle_sync[c];
          final_pending[c] <= record_open[c];
        end else if (b_valid && b_last && b_chan == 5'(c)) begin
          final_pending[c] <= 1'b0;
        end
      end
    end
  end

  // stage B: address and final word
  logic [6:0]  b_base;
  logic [2:0]  b_size_log2;
  logic [6:0]  b_mask;
  logic [6:0]  b_addr;
  logic [4:0]  b_len;
  logic [31:0] b_keep;

  always_ff @(posedge s_clk) begin
    if (clear) begin
      b_valid <= 1'b0;
      b_grant <= '0;
      b_chan <= '0;
      b_word <= '0;
    end else begin
      b_valid <= issue;
      b_grant <= grant;
      b_chan <= grant_chan;
      b_word <= grant_word;
    end
  end

  assign b_base = cl_base[b_chan];
  assign b_size_log2 = cl_size_log2[b_chan];
  assign b_mask = 7'((8'd1 << b_size_log2) - 8'd1);
  assign b_addr = b_base + (b_word[6:0] & b_mask);
  assign b_last = final_pending[b_chan] && rx_final_word[b_chan] == b_word + 8'd1;
  assign b_len = rx_final_len[b_chan];

  // a length of 0 stands for a whole word
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      b_keep[i] = !b_last || b_len == 5'd0 || 5'(i) < b_len;
    end
  end

  // stage M: macro read
  logic        m_valid;
  logic [6:0]  m_addr;
  logic [4:0]  m_chan;
  logic        m_last;
  logic [31:0] m_keep;

  always_ff @(posedge s_clk) begin
    if (clear) begin
      m_valid <= 1'b0;
      m_addr <= '0;
      m_chan <= '0;
      m_last <= 1'b0;
      m_keep <= '0;
    end else begin
      m_valid <= b_valid;
      m_addr <= b_addr;
      m_chan <= b_chan;
      m_last <= b_last;
      m_keep <= b_keep;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      eg_ren[i] = m_valid;
      eg_raddr[i] = m_addr;
    end
  end

  // stage R: column select by the row map
  logic         r_valid;
  logic [3:0]   r_rows;
  logic [4:0]   r_chan;
  logic         r_last;
  logic [31:0]  r_keep;
  logic [255:0] r_data;

  // The row map entry of a word is stable while the word is unread, because
  // the line side writes it before the pointer that covers the word.
  always_ff @(posedge s_clk) begin
    if (clear) begin
      r_valid <= 1'b0;
      r_rows <= '0;
      r_chan <= '0;
      r_last <= 1'b0;
      r_keep <= '0;
    end else begin
      r_valid <= m_valid;
      r_rows <= rx_row_map[m_addr];
      r_chan <= m_chan;
      r_last <= m_last;
      r_keep <= m_keep;
    end
  end

  always_comb begin
    for (int col = 0; col < 4; col++) begin
      if (r_rows[col]) begin
        r_data[64*col +: 64] = eg_rdata[4 + col];
      end else begin
        r_data[64*col +: 64] = eg_rdata[col];
      end
    end
  end

  // output buffer
  logic [BUFFER_DEPTH-1:0]         buffer_valid;
  logic [BUFFER_DEPTH-1:0][255:0]  buffer_data;
  logic [BUFFER_DEPTH-1:0][31:0]   buffer_keep;
  logic [BUFFER_DEPTH-1:0][4:0]    buffer_chan;
  logic [BUFFER_DEPTH-1:0]         buffer_last;
  logic [1:0]                      buffer_head;
  logic [1:0]                      buffer_tail;
  logic                            buffer_empty;
  logic                            out_free;
  logic                            out_pop;
  logic                            buffer_pop;
  logic                            buffer_push;

  assign buffer_empty = buffer_valid == '0;
  assign out_free = !cl_out_tvalid || cl_out_tready;
  assign out_pop = cl_out_tvalid && cl_out_tready;
  assign buffer_pop = out_free && !buffer_empty;
  assign buffer_push = r_valid && !(out_free && buffer_empty);

  always_ff @(posedge s_clk) begin
    if (clear) begin
      buffer_valid <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
    end else begin
      if (buffer_pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (buffer_push && buffer_tail == 2'(i)) begin
          buffer_valid[i] <= 1'b1;
        end else if (buffer_pop && buffer_head == 2'(i)) begin
          buffer_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge s_clk) begin
    if (s_rst) begin
      buffer_data <= '0;
      buffer_keep <= '0;
      buffer_chan <= '0;
      buffer_last <= '0;
    end else begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (buffer_push && buffer_tail == 2'(i)) begin
          buffer_data[i] <= r_data;
          buffer_keep[i] <= r_keep;
          buffer_chan[i] <= r_chan;
          buffer_last[i] <= r_last;
        end
      end
    end
  end

  // output register
  always_ff @(posedge s_clk) begin
    if (clear) begin
      cl_out_tvalid <= 1'b0;
    end else if (out_free) begin
      cl_out_tvalid <= !buffer_empty || r_valid;
    end
  end

  always_ff @(posedge s_clk) begin
    if (s_rst) begin
      cl_out_tdata <= '0;
      cl_out_tkeep <= '0;
      cl_out_tdest <= '0;
      cl_out_tlast <= 1'b0;
    end else if (out_free) begin
      if (!buffer_empty) begin
        cl_out_tdata <= buffer_data[buffer_head];
        cl_out_tkeep <= buffer_keep[buffer_head];
        cl_out_tdest <= buffer_chan[buffer_head];
        cl_out_tlast <= buffer_last[buffer_head];
      end else if (r_valid) begin
        cl_out_tdata <= r_data;
        cl_out_tkeep <= r_keep;
        cl_out_tdest <= r_chan;
        cl_out_tlast <= r_last;
      end
    end
  end

  // words issued and not yet taken
  always_ff @(posedge s_clk) begin
    if (clear) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(issue) - 3'(out_pop);
    end
  end

  // empty status
  logic [CHANNELS-1:0] in_flight;
  logic [CHANNELS-1:0] empty_now;
  logic [CHANNELS-1:0] empty_last;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      in_flight[c] = b_grant[c];
      in_flight[c] = in_flight[c] | (m_valid && m_chan == 5'(c));
      in_flight[c] = in_flight[c] | (r_valid && r_chan == 5'(c));
      in_flight[c] = in_flight[c] | (cl_out_tvalid && cl_out_tdest == 5'(c));
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        in_flight[c] = in_flight[c] | (buffer_valid[i] && buffer_chan[i] == 5'(c));
      end
      empty_now[c] = line_flush || (!held_sync[c] && wp_word[c] == read_pointer[c] && !in_flight[c]);
    end
  end

  // The held flag and the pointer cross through separate synchronisers and
  // may land one cycle apart, so empty must be seen in two cycles running.
  always_ff @(posedge s_clk) begin
    if (s_rst) begin
      empty_last <= '1;
      cl_rx_empty <= '1;
    end else begin
      empty_last <= empty_now;
      cl_rx_empty <= empty_now & empty_last;
    end
  end

endmodule
