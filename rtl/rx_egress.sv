// Egress FIFO reader on s_clk. We keep a read pointer in words per channel and
// serve the channels that hold a whole word in round-robin order, one word per
// cycle. A word is read from both macro rows at once, each column is taken from
// the row that the row map names, and the result goes out on cl_out through an
// output register and a four-word buffer, which cover the pipeline so that
// cl_out_tready never has to reach the arbiter. The buffer words and the
// output register load through clock gates.
module rx_egress #(
  parameter int CHANNELS = 32
) (
  input  logic                     s_clk,
  input  logic                     s_rst,
  input  logic                     test_enable,

  // client copies of the channel settings
  input  logic [CHANNELS-1:0]      cl_rx_en,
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

  // Fill flags, compared as Gray codes. The codes of rp and rp + 1 differ
  // only in the bit of the lowest zero of rp (bit 7 for 127 and 255), so one
  // word in the region leaves exactly that bit set in wp ^ rp.
  logic [CHANNELS-1:0][7:0] read_pointer;
  logic [CHANNELS-1:0][7:0] read_next;
  logic [CHANNELS-1:0][7:0] read_gray;
  logic [CHANNELS-1:0][7:0] write_binary;
  logic [CHANNELS-1:0][7:0] pointer_difference;
  logic [CHANNELS-1:0][7:0] next_step;
  logic                     trailing_ones;
  logic [CHANNELS-1:0]      caught_up;
  logic [CHANNELS-1:0]      one_behind;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      read_next[c] = read_pointer[c] + 8'd1;
      read_gray[c] = read_pointer[c] ^ (read_pointer[c] >> 1);
      pointer_difference[c] = wp_gray_sync[c] ^ read_gray[c];
      trailing_ones = 1'b1;
      for (int i = 0; i < 7; i++) begin
        next_step[c][i] = trailing_ones & ~read_pointer[c][i];
        trailing_ones = trailing_ones & read_pointer[c][i];
      end
      next_step[c][7] = trailing_ones;
      caught_up[c] = pointer_difference[c] == 8'd0;
      one_behind[c] = pointer_difference[c] == next_step[c];
      for (int i = 0; i < 8; i++) begin
        write_binary[c][i] = ^(wp_gray_sync[c] >> i);
      end
    end
  end

  // round-robin arbiter
  logic [2:0]          outstanding;
  logic                credit_free;
  logic [CHANNELS-1:0] eligible;
  logic [CHANNELS-1:0] eligible_next;
  logic [CHANNELS-1:0] above_last;
  logic [CHANNELS-1:0] above_next;
  logic [CHANNELS-1:0] masked;
  logic [CHANNELS-1:0] masked_below;
  logic [CHANNELS-1:0] eligible_below;
  logic [CHANNELS-1:0] first_masked;
  logic [CHANNELS-1:0] first_eligible;
  logic                any_masked;
  logic [CHANNELS-1:0] winner;
  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] grant_above;
  logic                issue;
  logic [4:0]          grant_chan;
  logic [7:0]          grant_word;
  logic                grant_final;
  logic [CHANNELS-1:0] at_final;

  assign credit_free = outstanding < 3'(CREDITS);

  // A grant during a line flush is harmless, because clear holds every
  // register that it would load, so line_flush stays out of this path. Both
  // priority searches run side by side. The credit check only gates the
  // grant, because the word, channel and final flag of stage B are unused
  // without b_valid.
  always_comb begin
    masked_below[0] = 1'b0;
    eligible_below[0] = 1'b0;
    for (int c = 1; c < CHANNELS; c++) begin
      masked_below[c] = masked_below[c - 1] | masked[c - 1];
      eligible_below[c] = eligible_below[c - 1] | eligible[c - 1];
    end
    first_masked = masked & ~masked_below;
    first_eligible = eligible & ~eligible_below;
    any_masked = masked != '0;
    if (any_masked) begin
      winner = first_masked;
      grant_above = masked_below;
    end else begin
      winner = first_eligible;
      grant_above = eligible_below;
    end
    grant = winner & {CHANNELS{credit_free}};
  end

  assign issue = credit_free && eligible != '0;

  always_comb begin
    grant_chan = '0;
    grant_word = '0;
    grant_final = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      at_final[c] = read_next[c] == rx_final_word[c];
      if (winner[c]) begin
        grant_chan = grant_chan | 5'(c);
        grant_word = grant_word | read_pointer[c];
        grant_final = grant_final | at_final[c];
      end
    end
  end

  // The fill flags see the read pointer before this cycle's issue, so the
  // channel granted now must hold two words to stay eligible. We register
  // the eligible and masked sets themselves, which keeps the wide grant
  // register out of the arbiter.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      eligible_next[c] = cl_rx_en[c] && !caught_up[c] && !(grant[c] && one_behind[c]);
    end
    if (issue) begin
      above_next = grant_above;
    end else begin
      above_next = above_last;
    end
  end

  always_ff @(posedge s_clk) begin
    if (clear) begin
      eligible <= '0;
      above_last <= '0;
      masked <= '0;
    end else begin
      eligible <= eligible_next;
      above_last <= above_next;
      masked <= eligible_next & above_next;
    end
  end

  // Read pointers. A channel whose client copy has RX_EN low is never
  // served, and its pointer follows the write pointer, so what the line side
  // demaps for it is dropped instead of filling the region. Its stream
  // resumes with the word that is being filled when RX_EN is applied.
  always_ff @(posedge s_clk) begin
    if (clear) begin
      read_pointer <= '0;
      rx_rp_gray <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (grant[c]) begin
          read_pointer[c] <= read_next[c];
        end else if (!cl_rx_en[c]) begin
          read_pointer[c] <= write_binary[c];
        end
        rx_rp_gray[c] <= read_gray[c];
      end
    end
  end

  // final-word records
  logic [CHANNELS-1:0] toggle_seen;
  logic [CHANNELS-1:0] final_pending;
  logic [CHANNELS-1:0] record_open;
  logic                b_valid;
  logic [CHANNELS-1:0] b_grant;
  logic [CHANNELS-1:0] b_select;
  logic [4:0]          b_chan;
  logic [7:0]          b_word;
  logic                b_final;
  logic                b_last;

  // A record is dropped when its last word has already been issued, which
  // can only happen to a stream that ended on a word boundary.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      record_open[c] = read_pointer[c] != rx_final_word[c] && !(grant[c] && at_final[c]);
    end
  end

  // rx_final_word and rx_final_len are stable from a toggle until the next
  // flush of the channel, at least two periods later. The record is taken
  // whatever the client copy of RX_EN is, because it arrives before the
  // pointer of the final word and RX_EN may rise in between. With RX_EN low
  // it is dropped only once the read pointer, which then follows the write
  // pointer, has passed the final word.
  always_ff @(posedge s_clk) begin
    if (clear) begin
      toggle_seen <= '0;
      final_pending <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (toggle_sync[c] != toggle_seen[c]) begin
          toggle_seen[c] <= toggle_sync[c];
          final_pending[c] <= record_open[c];
        end else if ((b_grant[c] && b_last) || (!cl_rx_en[c] && !record_open[c])) begin
          final_pending[c] <= 1'b0;
        end
      end
    end
  end

  // Stage B: address and final word. Whether the granted word is the last
  // of a record was found at the grant, from the same compare as above.
  always_ff @(posedge s_clk) begin
    if (clear) begin
      b_valid <= 1'b0;
      b_chan <= '0;
      b_word <= '0;
      b_final <= 1'b0;
    end else begin
      b_valid <= issue;
      b_chan <= grant_chan;
      b_word <= grant_word;
      b_final <= grant_final;
    end
  end

  // The grant is held twice. b_select drives only the base and size selects
  // of the address, so the adder does not wait on the loaded b_grant. The
  // keep attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge s_clk) begin
    if (clear) begin
      b_grant <= '0;
      b_select <= '0;
    end else begin
      b_grant <= grant;
      b_select <= grant;
    end
  end

  // The one-hot grant selects the channel's settings, because a 24-way mux
  // on b_chan fans out too far for one cycle.
  logic [6:0] b_base;
  logic [2:0] b_size_log2;
  logic       b_pending;
  logic [4:0] b_len;
  logic [6:0] b_mask;
  logic [6:0] b_addr;

  always_comb begin
    b_base = '0;
    b_size_log2 = '0;
    b_pending = 1'b0;
    b_len = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      b_base = b_base | (cl_base[c] & {7{b_select[c]}});
      b_size_log2 = b_size_log2 | (cl_size_log2[c] & {3{b_select[c]}});
      b_pending = b_pending | (final_pending[c] & b_grant[c]);
      b_len = b_len | (rx_final_len[c] & {5{b_grant[c]}});
    end
  end

  assign b_mask = 7'((8'd1 << b_size_log2) - 8'd1);
  assign b_addr = b_base + (b_word[6:0] & b_mask);
  assign b_last = b_pending && b_final;

  // stage M: macro read
  logic        m_valid;
  logic [6:0]  m_addr;
  logic [7:0]  m_addr_low;
  logic [15:0] m_addr_high;
  logic [4:0]  m_chan;
  logic        m_last;
  logic [4:0]  m_len;

  // The address is also held as two one-hot parts, which select the row
  // map entry with a fanout of at most 16 each.
  always_ff @(posedge s_clk) begin
    if (clear) begin
      m_valid <= 1'b0;
      m_addr <= '0;
      m_addr_low <= 8'd1;
      m_addr_high <= 16'd1;
      m_chan <= '0;
      m_last <= 1'b0;
      m_len <= '0;
    end else begin
      m_valid <= b_valid;
      m_addr <= b_addr;
      m_addr_low <= 8'd1 << b_addr[2:0];
      m_addr_high <= 16'd1 << b_addr[6:3];
      m_chan <= b_chan;
      m_last <= b_last;
      m_len <= b_len;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      eg_ren[i] = m_valid;
      eg_raddr[i] = m_addr;
    end
  end

  // stage R: column select by the row map
  typedef struct packed {
    logic [255:0] data;
    logic [4:0]   chan;
    logic         last;
    logic [4:0]   len;
  } word_t;

  logic       r_valid;
  logic [3:0] map_rows;
  logic [3:0] r_rows;
  word_t      r_word;

  always_comb begin
    map_rows = '0;
    for (int a = 0; a < 128; a++) begin
      if (m_addr_high[a / 8] && m_addr_low[a % 8]) begin
        map_rows = map_rows | rx_row_map[a];
      end
    end
  end

  // The row map entry of a word is stable while the word is unread, because
  // the line side writes it no later than the pointer that covers the word.
  always_ff @(posedge s_clk) begin
    if (clear) begin
      r_valid <= 1'b0;
      r_rows <= '0;
      r_word.chan <= '0;
      r_word.last <= 1'b0;
      r_word.len <= '0;
    end else begin
      r_valid <= m_valid;
      r_rows <= map_rows;
      r_word.chan <= m_chan;
      r_word.last <= m_last;
      r_word.len <= m_len;
    end
  end

  always_comb begin
    for (int col = 0; col < 4; col++) begin
      if (r_rows[col]) begin
        r_word.data[64*col +: 64] = eg_rdata[4 + col];
      end else begin
        r_word.data[64*col +: 64] = eg_rdata[col];
      end
    end
  end

  // output buffer
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [1:0]              buffer_head;
  logic [1:0]              buffer_tail;
  logic                    buffer_empty;
  logic                    out_free;
  logic                    out_pop;
  logic                    buffer_pop;
  logic                    buffer_push;

  assign buffer_empty = buffer_valid == '0;
  assign out_free = !cl_out_tvalid || cl_out_tready;
  assign out_pop = cl_out_tvalid && cl_out_tready;
  assign buffer_pop = out_free && !buffer_empty;
  assign buffer_push = r_valid && !(out_free && buffer_empty);

  logic [BUFFER_DEPTH-1:0] valid_next;
  logic [1:0]              head_next;

  always_comb begin
    head_next = buffer_head + 2'(buffer_pop);
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      valid_next[i] = buffer_valid[i];
      if (buffer_push && buffer_tail == 2'(i)) begin
        valid_next[i] = 1'b1;
      end else if (buffer_pop && buffer_head == 2'(i)) begin
        valid_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge s_clk) begin
    if (clear) begin
      buffer_valid <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
    end else begin
      buffer_valid <= valid_next;
      buffer_head <= head_next;
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
    end
  end

  // The output register takes the buffer head, or stage R while the buffer
  // is empty. That choice is made a cycle early from the next buffer state
  // and held one-hot in a copy for each 32 bits of the word, with bit 4 for
  // stage R, so that no select drives more than about 40 muxes. The keep
  // attribute stops synthesis from merging the copies again.
  localparam int PICK_COPIES = 9;

  logic [BUFFER_DEPTH:0]                  pick_next;
  logic [PICK_COPIES-1:0][BUFFER_DEPTH:0] pick;

  always_comb begin
    pick_next = '0;
    if (clear || valid_next == '0) begin
      pick_next[BUFFER_DEPTH] = 1'b1;
    end else begin
      pick_next[head_next] = 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge s_clk) begin
    if (s_rst) begin
      for (int copy = 0; copy < PICK_COPIES; copy++) begin
        pick[copy] <= (BUFFER_DEPTH + 1)'(1) << BUFFER_DEPTH;
      end
    end else begin
      for (int copy = 0; copy < PICK_COPIES; copy++) begin
        pick[copy] <= pick_next;
      end
    end
  end

  // Every buffer word has its own clock gate, opened for its push and for
  // reset. The reset is applied once, to the shared input word.
  word_t                           buffer_input;
  word_t [BUFFER_DEPTH-1:0]        buffer_word;
  logic  [BUFFER_DEPTH-1:0]        buffer_load;
  logic  [BUFFER_DEPTH-1:0]        buffer_clock;

  assign buffer_input = s_rst ? '0 : r_word;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    assign buffer_load[i] = s_rst || (buffer_push && buffer_tail == 2'(i));

    clock_gate u_gate (
      .clk         (s_clk),
      .enable      (buffer_load[i]),
      .test_enable (test_enable),
      .gclk        (buffer_clock[i])
    );

    always_ff @(posedge buffer_clock[i]) begin
      buffer_word[i] <= buffer_input;
    end
  end

  // output register
  word_t       out_word;
  logic [31:0] out_keep;
  logic        out_load;
  logic        out_clock;

  always_ff @(posedge s_clk) begin
    if (clear) begin
      cl_out_tvalid <= 1'b0;
    end else if (out_free) begin
      cl_out_tvalid <= !buffer_empty || r_valid;
    end
  end

  logic [PICK_COPIES*32-1:0] out_flat;

  always_comb begin
    for (int copy = 0; copy < PICK_COPIES; copy++) begin
      out_flat[32*copy +: 32] = '0;
      if (!s_rst) begin
        for (int i = 0; i < BUFFER_DEPTH; i++) begin
          if (pick[copy][i]) begin
            out_flat[32*copy +: 32] = out_flat[32*copy +: 32] | 32'(buffer_word[i] >> (32*copy));
          end
        end
        if (pick[copy][BUFFER_DEPTH]) begin
          out_flat[32*copy +: 32] = out_flat[32*copy +: 32] | 32'(r_word >> (32*copy));
        end
      end
    end
  end

  assign out_word = out_flat[$bits(word_t)-1:0];

  // a length of 0 stands for a whole word
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      out_keep[i] = !out_word.last || out_word.len == 5'd0 || 5'(i) < out_word.len;
    end
    if (s_rst) begin
      out_keep = '0;
    end
  end

  assign out_load = s_rst || (out_free && (!buffer_empty || r_valid));

  clock_gate u_out_gate (
    .clk         (s_clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock) begin
    cl_out_tdata <= out_word.data;
    cl_out_tkeep <= out_keep;
    cl_out_tdest <= out_word.chan;
    cl_out_tlast <= out_word.last;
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
      in_flight[c] = in_flight[c] | (r_valid && r_word.chan == 5'(c));
      in_flight[c] = in_flight[c] | (cl_out_tvalid && cl_out_tdest == 5'(c));
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        in_flight[c] = in_flight[c] | (buffer_valid[i] && buffer_word[i].chan == 5'(c));
      end
      empty_now[c] = line_flush || (!held_sync[c] && caught_up[c] && !in_flight[c]);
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
