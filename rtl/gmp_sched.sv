// GMP schedule for one direction: calendar walk, per-channel accumulators and
// stream offsets, and the 16 lane marks of each block. A word strobe enters an
// input register, the word's two calendar entries (looked up ahead of the
// strobe) select the channel state, and the one-cycle accumulator loop gives the
// data count of each block. Block outputs appear 4 cycles after the strobe and
// the lane marks 2 cycles after that. Cm, step and base for the next period are
// precomputed per channel in the background and swapped in at the period start.
module gmp_sched #(
  parameter int CHANNELS = 32,
  parameter bit LIMITED = 1'b1,
  parameter bit OWN_PERIOD = 1'b1
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_enable,

  // line copies of the settings
  input  logic                            rate_b,
  input  logic [7:0]                      slot_blocks,
  input  logic [79:0]                     cal_used,
  input  logic [79:0][4:0]                cal_chan,
  input  logic [CHANNELS-1:0]             chan_en,

  // Cm of the next period, held from before until after the next period start
  input  logic [CHANNELS-1:0][17:0]       cm_next,

  // end of the written stream in bytes, used only when LIMITED
  input  logic [CHANNELS-1:0][12:0]       limit,
  input  logic                            flush,

  // P of every channel and the engine's P / 16, taken from the other copy
  // when not OWN_PERIOD
  input  logic [CHANNELS-1:0][18:0]       period_in,
  input  logic [13:0]                     engine_q_in,
  output logic [13:0]                     engine_q,

  // word strobe, straight from the port
  input  logic                            word_req,
  input  logic                            word_pstart,

  // per-channel state
  output logic [CHANNELS-1:0][18:0]       chan_p,
  output logic [CHANNELS-1:0][17:0]       chan_cm,
  output logic [CHANNELS-1:0][12:0]       chan_offset,

  // block channels a cycle ahead, in cycle n + 3
  output logic [1:0][4:0]                 blk_chan_ahead,

  // per word, in cycle n + 4 for a strobe in cycle n
  output logic                            blk_valid,
  output logic                            blk_pstart,
  output logic [1:0]                      blk_used,
  output logic [1:0][4:0]                 blk_chan,
  output logic [1:0][4:0]                 blk_count,
  output logic [1:0][4:0]                 blk_bytes,
  output logic [1:0][12:0]                blk_offset,
  output logic [CHANNELS-1:0]             chan_stop,

  // per word, in cycle n + 6
  output logic [1:0][15:0]                blk_marks,

  output logic                            period_error_evt
);

  // Accumulators, steps and the period P are kept divided by 16. A block moves a
  // channel by 16 positions, so a = (16i x Cm) mod P is always a multiple of 16.
  // P / 16 = n x SLOT_BLOCKS is at most 80 x 204 = 16,320, so 14 bits hold it.
  localparam int QW = 14;

  // per-channel tables
  logic [CHANNELS-1:0][QW-1:0] q_table;
  logic [CHANNELS-1:0][17:0]   cm_table;
  logic [CHANNELS-1:0][QW-1:0] rem_table;
  logic [CHANNELS-1:0][4:0]    base_table;
  logic [CHANNELS-1:0][QW-1:0] rem_next_table;
  logic [CHANNELS-1:0][4:0]    base_next_table;
  logic [CHANNELS-1:0][QW-1:0] accum_table;
  logic [CHANNELS-1:0][12:0]   offset_table;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan_out
    assign chan_p[c] = {1'b0, q_table[c], 4'b0};
    assign chan_cm[c] = cm_table[c];
    assign chan_offset[c] = offset_table[c];
  end

  // input register
  logic in_req;
  logic in_pstart;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      in_req <= 1'b0;
      in_pstart <= 1'b0;
    end else begin
      in_req <= word_req;
      in_pstart <= word_req & word_pstart;
    end
  end

  // Copies of the input register for the lookahead and for the stage 2
  // selects of each block, which would otherwise put about 250 loads on
  // in_pstart. They are kept as separate one-bit flops, because synthesis
  // trims repeated bits of a vector and merges equal flops without keep.
  logic            look_req;
  logic            look_pstart;
  logic            pstart_read0;
  logic            pstart_read1;
  logic            pstart_rest0;
  logic            pstart_rest1;
  logic            pstart_sel0;
  logic            pstart_sel1;
  logic [1:0][1:0] read_pstart;
  logic [1:0]      sel_pstart;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      look_req <= 1'b0;
      look_pstart <= 1'b0;
      pstart_read0 <= 1'b0;
      pstart_read1 <= 1'b0;
      pstart_rest0 <= 1'b0;
      pstart_rest1 <= 1'b0;
      pstart_sel0 <= 1'b0;
      pstart_sel1 <= 1'b0;
    end else begin
      look_req <= word_req;
      look_pstart <= word_req & word_pstart;
      pstart_read0 <= word_req & word_pstart;
      pstart_read1 <= word_req & word_pstart;
      pstart_rest0 <= word_req & word_pstart;
      pstart_rest1 <= word_req & word_pstart;
      pstart_sel0 <= word_req & word_pstart;
      pstart_sel1 <= word_req & word_pstart;
    end
  end

  assign read_pstart[0] = {pstart_rest0, pstart_read0};
  assign read_pstart[1] = {pstart_rest1, pstart_read1};
  assign sel_pstart = {pstart_sel1, pstart_sel0};

  // Calendar lookahead. A word always starts on an even entry, so we count in
  // words and read entry 2w for block 0 and entry 2w + 1 for block 1. The word
  // in look_* is the one that the next strobe takes unless it starts a period,
  // and it is stepped from the input register, so the port strobe only reaches
  // flops. At rate A every word from 19 on steps to word 0.
  logic [39:0] pair_fetch;
  logic [39:0] pair_step;
  logic [39:0] pair_next;

  always_comb begin
    pair_step = '0;
    if (rate_b) begin
      pair_step[0] = pair_fetch[39];
      pair_step[39:1] = pair_fetch[38:0];
    end else begin
      pair_step[0] = |pair_fetch[39:19];
      pair_step[19:1] = pair_fetch[18:0];
    end
  end

  always_comb begin
    if (look_req && look_pstart) begin
      pair_next = 40'd2;
    end else if (look_req) begin
      pair_next = pair_step;
    end else begin
      pair_next = pair_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_fetch <= 40'd1;
    end else begin
      pair_fetch <= pair_next;
    end
  end

  logic [39:0]      even_used;
  logic [39:0]      odd_used;
  logic [39:0][4:0] even_chan;
  logic [39:0][4:0] odd_chan;
  logic [1:0]       fetch_used;
  logic [1:0][4:0]  fetch_chan;

  for (genvar w = 0; w < 40; w++) begin : g_pair
    assign even_used[w] = cal_used[2 * w];
    assign odd_used[w] = cal_used[2 * w + 1];
    assign even_chan[w] = cal_chan[2 * w];
    assign odd_chan[w] = cal_chan[2 * w + 1];
  end

  always_comb begin
    fetch_used = '0;
    fetch_chan = '0;
    for (int w = 0; w < 40; w++) begin
      fetch_used[0] |= even_used[w] & pair_next[w];
      fetch_used[1] |= odd_used[w] & pair_next[w];
      fetch_chan[0] |= even_chan[w] & {5{pair_next[w]}};
      fetch_chan[1] |= odd_chan[w] & {5{pair_next[w]}};
    end
  end

  // The channel is also kept one-hot for the table reads of stage 2, in two
  // copies to share the fanout: look_sel for q, a, the enables and the stage 3
  // selects, and look_live for the Cm, rem and base in force. A word that
  // starts a period takes entries 0 and 1 instead, with P, Cm, rem and base
  // from the first_* registers, and the registered strobe makes that choice
  // in stage 2 rather than the port.
  logic [1:0]                look_used;
  logic [1:0][4:0]           look_chan;
  logic [1:0][CHANNELS-1:0]  look_sel;
  logic [1:0][CHANNELS-1:0]  look_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      look_used <= '0;
      look_chan <= '0;
    end else begin
      look_used <= fetch_used;
      look_chan <= fetch_chan;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      look_sel <= '0;
      look_live <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          look_sel[k][c] <= fetch_chan[k] == 5'(c);
          look_live[k][c] <= fetch_chan[k] == 5'(c);
        end
      end
    end
  end

  // one-hot channels of entries 0 and 1
  logic [1:0][CHANNELS-1:0] first_sel;

  for (genvar k = 0; k < 2; k++) begin : g_first_sel
    for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
      assign first_sel[k][c] = cal_chan[k] == 5'(c);
    end
  end

  // period length check
  logic [13:0] word_count;
  logic [13:0] period_words;
  logic [13:0] period_words_new;
  logic        period_seen;
  logic        rate_b_last;
  logic [7:0]  slot_blocks_last;

  assign period_words_new = (rate_b ? 14'd40 : 14'd20) * {6'b0, slot_blocks};

  always_ff @(posedge clk) begin
    if (rst) begin
      period_words <= '0;
      rate_b_last <= 1'b0;
      slot_blocks_last <= '0;
    end else begin
      period_words <= period_words_new;
      rate_b_last <= rate_b;
      slot_blocks_last <= slot_blocks;
    end
  end

  // A new rate or SLOT_BLOCKS starts the check afresh, so the first period
  // start under the new calendar is not measured against the old one, also
  // when the new period has the same length in words.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
      period_seen <= 1'b0;
      period_error_evt <= 1'b0;
    end else begin
      period_error_evt <= in_pstart && period_seen && (word_count != period_words);
      if (in_pstart) begin
        word_count <= 14'd1;
        period_seen <= 1'b1;
      end else begin
        if (in_req && word_count != '1) begin
          word_count <= word_count + 14'd1;
        end
        if (rate_b != rate_b_last || slot_blocks != slot_blocks_last) begin
          period_seen <= 1'b0;
        end
      end
    end
  end

  // Next-period values and P of the channels in entries 0 and 1, taken from
  // the background engine as it writes them. The first word of a period reads
  // these instead of the tables, which saves two read ports.
  logic [1:0][QW-1:0] first_q;
  logic [1:0][17:0]   first_cm;
  logic [1:0][QW-1:0] first_rem;
  logic [1:0][4:0]    first_base;

  // stage 2: word entries and state read
  logic [1:0]         word_on;
  logic [1:0][4:0]    word_chan;
  logic               word_double;
  logic [1:0][QW-1:0] q_read;
  logic [1:0][17:0]   cm_read;
  logic [1:0][QW-1:0] rem_read;
  logic [1:0][4:0]    base_read;
  logic [1:0][QW-1:0] accum_read;

  for (genvar k = 0; k < 2; k++) begin : g_read
    logic [QW-1:0] q_live;
    logic [17:0]   cm_live;
    logic [QW-1:0] rem_live;
    logic [4:0]    base_live;
    logic          first_on;
    logic          look_on;

    always_comb begin
      q_live = '0;
      cm_live = '0;
      rem_live = '0;
      base_live = '0;
      accum_read[k] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        q_live |= q_table[c] & {QW{look_sel[k][c]}};
        cm_live |= cm_table[c] & {18{look_live[k][c]}};
        rem_live |= rem_table[c] & {QW{look_live[k][c]}};
        base_live |= base_table[c] & {5{look_live[k][c]}};
        accum_read[k] |= accum_table[c] & {QW{look_sel[k][c]}};
      end
    end

    assign first_on = cal_used[k] && |(first_sel[k] & chan_en);
    assign look_on = look_used[k] && |(look_sel[k] & chan_en);

    assign q_read[k] = read_pstart[k][0] ? first_q[k] : q_live;
    assign cm_read[k] = read_pstart[k][0] ? first_cm[k] : cm_live;
    assign rem_read[k] = read_pstart[k][1] ? first_rem[k] : rem_live;
    assign base_read[k] = read_pstart[k][1] ? first_base[k] : base_live;
    assign word_chan[k] = read_pstart[k][1] ? cal_chan[k] : look_chan[k];
    assign word_on[k] = in_req && (read_pstart[k][1] ? first_on : look_on);
  end

  assign word_double = word_on[0] && word_on[1] && (word_chan[0] == word_chan[1]);

  // Until the background engine has reached a channel after a calendar copy
  // or a line reset, its P reads 0. The accumulator must then never wrap,
  // because every wrap moves the stream offset by a byte that is not sent.
  logic [1:0] no_period;

  assign no_period[0] = q_read[0] == '0;
  assign no_period[1] = q_read[1] == '0;

  logic [1:0][QW+1:0] rem_less_q;

  assign rem_less_q[0] = {2'b0, rem_read[0]} - {2'b0, q_read[0]};
  assign rem_less_q[1] = {2'b0, rem_read[1]} - {2'b0, q_read[1]};

  // A channel that owns both blocks steps by 32 x Cm mod P in block 1.
  logic [QW:0]   rem_twice;
  logic [QW+1:0] twice_less_q;
  logic [QW+1:0] twice_less_2q;
  logic          twice_wraps;
  logic [QW-1:0] rem_double;
  logic [QW+1:0] rem_double_less_q;
  logic [5:0]    base_double;

  assign rem_twice = {rem_read[0], 1'b0};
  assign twice_less_q = {1'b0, rem_twice} - {2'b0, q_read[0]};
  assign twice_less_2q = {rem_less_q[0][QW:0], 1'b0};
  assign twice_wraps = !twice_less_q[QW+1] && !no_period[0];
  assign rem_double = twice_wraps ? twice_less_q[QW-1:0] : rem_twice[QW-1:0];
  assign rem_double_less_q = twice_wraps ? twice_less_2q : twice_less_q;
  assign base_double = {base_read[0], twice_wraps};

  // stage 2 and 3 registers
  logic                 s2_valid;
  logic                 s2_pstart;
  logic [1:0]           s2_on;
  logic [1:0][4:0]      s2_chan;
  logic [1:0][CHANNELS-1:0] s2_sel;
  logic                 s2_double;
  logic [1:0]           s2_write;
  logic [1:0][QW-1:0]   s2_step;
  logic [1:0][QW+1:0]   s2_step_less_q;
  logic [1:0][5:0]      s2_base;
  logic [1:0][QW-1:0]   s2_accum;
  logic [1:0][1:0]      s2_hit;
  logic [1:0]           s2_clear;
  logic [1:0][17:0]     s2_cm;
  logic [1:0][19:0]     s2_cm_thrice;
  logic [1:0][18:0]     s2_p;
  logic [1:0][20:0]     s2_p_thrice;
  logic [CHANNELS-1:0]  s2_stop;

  logic                 s3_pstart;
  logic [1:0][4:0]      s3_chan;
  logic [1:0]           s3_write;
  logic [1:0][QW-1:0]   s3_accum_next;

  assign blk_chan_ahead = s3_chan;

  // Bypass of the accumulators that the words in stages 3 and 4 write. The
  // table takes a new value from the stage 4 registers, one cycle after the
  // loop, so the loop output drives no table entry. Every accumulator clears
  // at a period start, except those that words of the new period wrote.
  logic [1:0][1:0]    hit;
  logic [1:0][1:0]    hit_late;
  logic [1:0]         clear;
  logic [1:0][QW-1:0] accum_word;

  for (genvar k = 0; k < 2; k++) begin : g_hit
    logic hit_any;
    logic hit_late_any;

    assign hit[k][0] = s2_write[0] && (s2_chan[0] == word_chan[k]);
    assign hit[k][1] = s2_write[1] && (s2_chan[1] == word_chan[k]);
    assign hit_late[k][0] = s3_write[0] && (s3_chan[0] == word_chan[k]);
    assign hit_late[k][1] = s3_write[1] && (s3_chan[1] == word_chan[k]);
    assign hit_any = hit[k][0] || hit[k][1];
    assign hit_late_any = hit_late[k][0] || hit_late[k][1];
    assign clear[k] = in_pstart || (s2_pstart && !hit_any) || (s3_pstart && !hit_any && !hit_late_any);

    always_comb begin
      if (hit_late[k][0]) begin
        accum_word[k] = s3_accum_next[0];
      end else if (hit_late[k][1]) begin
        accum_word[k] = s3_accum_next[1];
      end else begin
        accum_word[k] = accum_read[k];
      end
    end
  end

  // A channel stops when its Cm drops to 0 at a period start.
  logic [CHANNELS-1:0] next_on;
  logic [CHANNELS-1:0] live_on;
  logic [CHANNELS-1:0] stop_now;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_stop
    assign next_on[c] = cm_next[c] != 18'd0;
    assign stop_now[c] = in_pstart && live_on[c] && !next_on[c];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_pstart <= 1'b0;
      s2_on <= '0;
      s2_chan <= '0;
      s2_sel <= '0;
      s2_double <= 1'b0;
      s2_write <= '0;
      s2_step <= '0;
      s2_step_less_q <= '0;
      s2_base <= '0;
      s2_accum <= '0;
      s2_hit <= '0;
      s2_clear <= '0;
      s2_cm <= '0;
      s2_cm_thrice <= '0;
      s2_p <= '0;
      s2_p_thrice <= '0;
      s2_stop <= '0;
    end else begin
      s2_valid <= in_req;
      s2_pstart <= in_pstart;
      s2_on <= word_on;
      s2_chan <= word_chan;
      for (int k = 0; k < 2; k++) begin
        s2_sel[k] <= sel_pstart[k] ? first_sel[k] : look_sel[k];
      end
      s2_double <= word_double;
      s2_write[0] <= word_on[0] && !word_double;
      s2_write[1] <= word_on[1];
      s2_step[0] <= rem_read[0];
      s2_step_less_q[0] <= no_period[0] ? '1 : rem_less_q[0];
      s2_base[0] <= {1'b0, base_read[0]};
      if (word_double) begin
        s2_step[1] <= rem_double;
        s2_step_less_q[1] <= no_period[1] ? '1 : rem_double_less_q;
        s2_base[1] <= base_double;
      end else begin
        s2_step[1] <= rem_read[1];
        s2_step_less_q[1] <= no_period[1] ? '1 : rem_less_q[1];
        s2_base[1] <= {1'b0, base_read[1]};
      end
      s2_accum <= accum_word;
      s2_hit <= hit;
      s2_clear <= clear;
      for (int k = 0; k < 2; k++) begin
        s2_cm[k] <= word_on[k] ? cm_read[k] : 18'd0;
        s2_cm_thrice[k] <= word_on[k] ? {1'b0, cm_read[k], 1'b0} + {2'b0, cm_read[k]} : 20'd0;
        s2_p[k] <= {1'b0, q_read[k], 4'b0};
        s2_p_thrice[k] <= {1'b0, q_read[k], 5'b0} + {2'b0, q_read[k], 4'b0};
      end
      s2_stop <= stop_now;
    end
  end

  // stage 3: accumulator loop
  logic [1:0][QW-1:0] accum_in;
  logic [1:0][QW-1:0] accum_next;
  logic [1:0]         wrap;

  for (genvar k = 0; k < 2; k++) begin : g_loop
    logic [QW:0]   sum;
    logic [QW+1:0] diff;

    always_comb begin
      if (s2_clear[k]) begin
        accum_in[k] = '0;
      end else if (s2_hit[k][0]) begin
        accum_in[k] = s3_accum_next[0];
      end else if (s2_hit[k][1]) begin
        accum_in[k] = s3_accum_next[1];
      end else begin
        accum_in[k] = s2_accum[k];
      end
    end

    assign sum = {1'b0, accum_in[k]} + {1'b0, s2_step[k]};
    assign diff = {2'b0, accum_in[k]} + s2_step_less_q[k];
    assign wrap[k] = !diff[QW+1];
    assign accum_next[k] = wrap[k] ? diff[QW-1:0] : sum[QW-1:0];
  end

  logic                 s3_valid;
  logic [1:0]           s3_on;
  logic [1:0][CHANNELS-1:0] s3_sel;
  logic                 s3_double;
  logic [1:0]           s3_wrap;
  logic [1:0][5:0]      s3_base;
  logic [1:0][5:0]      s3_base_plus;
  logic [1:0][12:0]     s3_offset;
  logic [1:0][12:0]     s3_limit;
  logic [1:0][1:0]      s3_hit;
  logic [1:0][18:0]     mark_a;
  logic [CHANNELS-1:0]  s3_stop;

  logic [1:0][12:0]     s4_end;

  logic [1:0][12:0] offset_read;
  logic [1:0][12:0] limit_read;

  always_comb begin
    offset_read = '0;
    limit_read = '0;
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        offset_read[k] |= offset_table[c] & {13{s2_sel[k][c]}};
        limit_read[k] |= limit[c] & {13{s2_sel[k][c]}};
      end
    end
  end

  // bypass of the offset that the word in stage 4 writes this cycle
  logic [1:0][1:0] offset_hit;

  for (genvar k = 0; k < 2; k++) begin : g_offset_hit
    assign offset_hit[k][0] = s3_write[0] && (s3_chan[0] == s2_chan[k]);
    assign offset_hit[k][1] = s3_write[1] && (s3_chan[1] == s2_chan[k]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_pstart <= 1'b0;
      s3_on <= '0;
      s3_chan <= '0;
      s3_sel <= '0;
      s3_double <= 1'b0;
      s3_write <= '0;
      s3_wrap <= '0;
      s3_base <= '0;
      s3_base_plus <= '0;
      s3_offset <= '0;
      s3_limit <= '0;
      s3_hit <= '0;
      s3_accum_next <= '0;
      mark_a <= '0;
      s3_stop <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_pstart <= s2_pstart;
      s3_on <= s2_on;
      s3_chan <= s2_chan;
      s3_sel <= s2_sel;
      s3_double <= s2_double;
      s3_write <= s2_write;
      s3_wrap <= wrap;
      s3_base <= s2_base;
      s3_base_plus[0] <= s2_base[0] + 6'd1;
      s3_base_plus[1] <= s2_base[1] + 6'd1;
      s3_offset <= offset_read;
      s3_limit <= limit_read;
      s3_hit <= offset_hit;
      s3_accum_next <= accum_next;
      mark_a[0] <= {1'b0, accum_in[0], 4'b0};
      mark_a[1] <= s2_double ? {1'b0, accum_next[0], 4'b0} : {1'b0, accum_in[1], 4'b0};
      s3_stop <= s2_stop;
    end
  end

  // Accumulator table, written from stage 4. Every entry has its own clock
  // gate, so a flop needs no hold path. The two write ports never name the
  // same channel.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_accum
    logic          write_first;
    logic          write_second;
    logic          load;
    logic          accum_clk;
    logic [QW-1:0] accum_entry;

    assign write_first = s3_write[0] && s3_sel[0][c];
    assign write_second = s3_write[1] && s3_sel[1][c];
    assign load = rst || !chan_en[c] || write_first || write_second || s3_pstart;

    clock_gate u_accum_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gclk        (accum_clk)
    );

    always_ff @(posedge accum_clk) begin
      if (rst || !chan_en[c]) begin
        accum_entry <= '0;
      end else if (write_first) begin
        accum_entry <= s3_accum_next[0];
      end else if (write_second) begin
        accum_entry <= s3_accum_next[1];
      end else begin
        accum_entry <= '0;
      end
    end

    assign accum_table[c] = accum_entry;
  end

  // Stage 4: block counts and stream offsets. Stage 3 keeps the wraps and both
  // candidate bases, so in the loop stage the wraps steer only the accumulator
  // multiplexers.
  logic [4:0]      count_first;
  logic [5:0]      count_second;
  logic [1:0][4:0] count;
  logic [5:0]      span_second;

  assign count_first = s3_wrap[0] ? s3_base_plus[0][4:0] : s3_base[0][4:0];
  assign count_second = s3_wrap[1] ? s3_base_plus[1] : s3_base[1];
  assign count[0] = s3_on[0] ? count_first : 5'd0;

  always_comb begin
    if (!s3_on[1]) begin
      count[1] = 5'd0;
    end else if (s3_double) begin
      count[1] = count_second[4:0] - count_first;
    end else begin
      count[1] = count_second[4:0];
    end
  end

  assign span_second = s3_double ? count_second : {1'b0, count_second[4:0]};

  logic [1:0][12:0] offset_in;
  logic [1:0][12:0] block_start;
  logic [1:0][12:0] block_end;
  logic [1:0][12:0] table_end;
  logic [1:0][5:0]  span;
  logic [1:0][12:0] room;
  logic [1:0]       short;

  // A double word clamps block 1 over the span of both blocks.
  assign span[0] = {1'b0, count[0]};
  assign span[1] = span_second;

  // A short block ends at the limit, or at 0 in a flush. The flush is applied
  // after the sums rather than to their operands, and the offset table takes
  // its ends before the flush, since a flush clears every entry anyway.
  //
  // The room and the end are formed for each of the three offsets that the
  // word can see (either end that stage 4 wrote last cycle, or the table's
  // value), all from flops, and the bypass then picks one. Selecting the
  // offset ahead of the sums put the bypass select into the one-cycle loop.
  for (genvar k = 0; k < 2; k++) begin : g_offset
    logic [2:0][12:0] offset_choice;
    logic [2:0][12:0] room_choice;
    logic [2:0][12:0] end_choice;
    logic [2:0]       short_choice;
    logic [12:0]      offset_live;
    logic [12:0]      full_end;

    assign offset_choice[0] = s4_end[0];
    assign offset_choice[1] = s4_end[1];
    assign offset_choice[2] = s3_offset[k];

    for (genvar j = 0; j < 3; j++) begin : g_choice
      assign room_choice[j] = s3_limit[k] - offset_choice[j];
      assign end_choice[j] = offset_choice[j] + {7'b0, span[k]};
      assign short_choice[j] = LIMITED && (room_choice[j] < {7'b0, span[k]});
    end

    always_comb begin
      if (s3_hit[k][0]) begin
        offset_live = offset_choice[0];
        room[k] = room_choice[0];
        full_end = end_choice[0];
        short[k] = short_choice[0];
      end else if (s3_hit[k][1]) begin
        offset_live = offset_choice[1];
        room[k] = room_choice[1];
        full_end = end_choice[1];
        short[k] = short_choice[1];
      end else begin
        offset_live = offset_choice[2];
        room[k] = room_choice[2];
        full_end = end_choice[2];
        short[k] = short_choice[2];
      end
    end

    assign offset_in[k] = flush ? 13'd0 : offset_live;
    assign table_end[k] = short[k] ? s3_limit[k] : full_end;

    always_comb begin
      if (flush) begin
        block_end[k] = LIMITED ? 13'd0 : {7'b0, span[k]};
      end else begin
        block_end[k] = table_end[k];
      end
    end
  end

  assign block_start[0] = offset_in[0];
  assign block_start[1] = s3_double ? block_end[0] : offset_in[1];

  // Block bytes, taken from the room and the spans rather than from the block
  // ends. Both blocks of a double word see the same offset and limit, and a
  // short block 0 makes block 1 short too.
  logic [1:0][4:0] bytes;
  logic [4:0]      span_gap;

  assign span_gap = 5'(span[1] - span[0]);

  for (genvar k = 0; k < 2; k++) begin : g_bytes
    always_comb begin
      if (flush && LIMITED) begin
        bytes[k] = 5'd0;
      end else if (k == 1 && s3_double) begin
        if (!short[1]) begin
          bytes[k] = span_gap;
        end else if (!short[0]) begin
          bytes[k] = 5'(room[1] - {7'b0, span[0]});
        end else begin
          bytes[k] = 5'd0;
        end
      end else if (short[k]) begin
        bytes[k] = room[k][4:0];
      end else begin
        bytes[k] = span[k][4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
      blk_pstart <= 1'b0;
      blk_used <= '0;
      blk_chan <= '0;
      blk_count <= '0;
      blk_bytes <= '0;
      blk_offset <= '0;
      chan_stop <= '0;
      s4_end <= '0;
    end else begin
      blk_valid <= s3_valid;
      blk_pstart <= s3_pstart;
      blk_used <= s3_on;
      blk_chan <= s3_chan;
      blk_count <= count;
      blk_bytes[0] <= s3_on[0] ? bytes[0] : 5'd0;
      blk_bytes[1] <= s3_on[1] ? bytes[1] : 5'd0;
      blk_offset <= block_start;
      chan_stop <= s3_stop;
      s4_end <= block_end;
    end
  end

  // offset table, one clock gate per entry
  for (genvar c = 0; c < CHANNELS; c++) begin : g_offset_table
    logic        write_first;
    logic        write_second;
    logic        load;
    logic        offset_clk;
    logic [12:0] offset_entry;

    assign write_first = s3_write[0] && s3_sel[0][c];
    assign write_second = s3_write[1] && s3_sel[1][c];
    assign load = rst || flush || write_first || write_second;

    clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gclk        (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      if (rst || flush) begin
        offset_entry <= '0;
      end else if (write_first) begin
        offset_entry <= table_end[0];
      end else begin
        offset_entry <= table_end[1];
      end
    end

    assign offset_table[c] = offset_entry;
  end

  // lane marks
  for (genvar k = 0; k < 2; k++) begin : g_marks
    lane_marks u_lane_marks (
      .clk   (clk),
      .rst   (rst),
      .cm        (s2_cm[k]),
      .cm_thrice (s2_cm_thrice[k]),
      .p         (s2_p[k]),
      .p_thrice  (s2_p_thrice[k]),
      .a     (mark_a[k]),
      .marks (blk_marks[k])
    );
  end

  // period swap, one clock gate per entry
  for (genvar c = 0; c < CHANNELS; c++) begin : g_swap
    logic          swap_clk;
    logic [17:0]   cm_entry;
    logic          on_entry;
    logic [QW-1:0] rem_entry;
    logic [4:0]    base_entry;

    clock_gate u_swap_gate (
      .clk         (clk),
      .enable      (rst || in_pstart),
      .test_enable (test_enable),
      .gclk        (swap_clk)
    );

    always_ff @(posedge swap_clk) begin
      if (rst) begin
        cm_entry <= '0;
        on_entry <= 1'b0;
        rem_entry <= '0;
        base_entry <= '0;
      end else begin
        cm_entry <= cm_next[c];
        on_entry <= next_on[c];
        rem_entry <= rem_next_table[c];
        base_entry <= base_next_table[c];
      end
    end

    assign cm_table[c] = cm_entry;
    assign live_on[c] = on_entry;
    assign rem_table[c] = rem_entry;
    assign base_table[c] = base_entry;
  end

  // Background engine: one channel a cycle, P from the calendar, then
  // rem = Cm mod (P / 16) and base = Cm div (P / 16) for the next period.
  logic [4:0] engine_chan;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_chan <= '0;
    end else if (32'(engine_chan) == CHANNELS - 1) begin
      engine_chan <= '0;
    end else begin
      engine_chan <= engine_chan + 5'd1;
    end
  end

  // The Cm read of stage e3 uses a one-hot copy of the channel, so no select
  // bit drives all of the 24-way multiplexer.
  logic [4:0]          e1_chan;
  logic [4:0]          e2_chan;
  logic [CHANNELS-1:0] e2_hot;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_chan <= '0;
      e2_chan <= '0;
      e2_hot <= CHANNELS'(1);
    end else begin
      e1_chan <= engine_chan;
      e2_chan <= e1_chan;
      for (int c = 0; c < CHANNELS; c++) begin
        e2_hot[c] <= e1_chan == 5'(c);
      end
    end
  end

  // P / 16 of the channel. Both copies run the engine in step from the same
  // reset, so a copy without OWN_PERIOD takes the other copy's value in the
  // same cycle.
  logic [QW-1:0] e3_q;

  if (OWN_PERIOD) begin : g_period
    logic [9:0][3:0] group_count;
    logic [9:0][3:0] e1_group;
    logic [6:0]      entry_count;
    logic [6:0]      e2_entries;

    // entries of the channel, counted in groups of eight
    for (genvar g = 0; g < 10; g++) begin : g_group
      always_comb begin
        group_count[g] = '0;
        for (int e = 8 * g; e < 8 * g + 8; e++) begin
          if (cal_used[e] && cal_chan[e] == engine_chan && (e < 40 || rate_b)) begin
            group_count[g] = group_count[g] + 4'd1;
          end
        end
      end
    end

    always_comb begin
      entry_count = '0;
      for (int g = 0; g < 10; g++) begin
        entry_count = entry_count + {3'b0, e1_group[g]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        e1_group <= '0;
        e2_entries <= '0;
        e3_q <= '0;
      end else begin
        e1_group <= group_count;
        e2_entries <= entry_count;
        e3_q <= QW'({7'b0, e2_entries} * {6'b0, slot_blocks});
      end
    end
  end else begin : g_shared_period
    assign e3_q = engine_q_in;
  end

  assign engine_q = e3_q;

  logic [17:0] e3_cm;
  logic [17:0] e2_cm;
  logic [4:0]  e3_chan;

  always_comb begin
    e2_cm = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      e2_cm |= cm_next[c] & {18{e2_hot[c]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_cm <= '0;
      e3_chan <= '0;
    end else begin
      e3_cm <= e2_cm;
      e3_chan <= e2_chan;
    end
  end

  // Division, two quotient bits a cycle. A Cm of P or more counts as P.
  logic [18:0] e3_sixteen;
  logic [18:0] e3_eight;
  logic [18:0] e3_four;
  logic        e3_clamp;
  logic [18:0] e3_rest_a;
  logic        e3_bit3;
  logic [18:0] e3_rest_b;
  logic        e3_bit2;

  assign e3_sixteen = {1'b0, e3_q, 4'b0};
  assign e3_eight = {2'b0, e3_q, 3'b0};
  assign e3_four = {3'b0, e3_q, 2'b0};
  assign e3_clamp = {1'b0, e3_cm} >= e3_sixteen;
  assign e3_bit3 = {1'b0, e3_cm} >= e3_eight;
  assign e3_rest_a = e3_bit3 ? {1'b0, e3_cm} - e3_eight : {1'b0, e3_cm};
  assign e3_bit2 = e3_rest_a >= e3_four;
  assign e3_rest_b = e3_bit2 ? e3_rest_a - e3_four : e3_rest_a;

  logic [QW-1:0] e4_q;
  logic [15:0]   e4_q_thrice;
  logic [17:0]   e4_cm;
  logic [15:0]   e4_rest;
  logic [1:0]    e4_high;
  logic          e4_clamp;
  logic [4:0]    e4_chan;

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_q <= '0;
      e4_q_thrice <= '0;
      e4_cm <= '0;
      e4_rest <= '0;
      e4_high <= '0;
      e4_clamp <= 1'b0;
      e4_chan <= '0;
    end else begin
      e4_q <= e3_q;
      e4_q_thrice <= {1'b0, e3_q, 1'b0} + {2'b0, e3_q};
      e4_cm <= e3_cm;
      e4_rest <= e3_rest_b[15:0];
      e4_high <= {e3_bit3, e3_bit2};
      e4_clamp <= e3_clamp;
      e4_chan <= e3_chan;
    end
  end

  // The last two quotient bits are found together, from the rest less q, 2q
  // and 3q side by side, so only one subtraction lies before the result.
  logic [16:0]   e4_less_one;
  logic [16:0]   e4_less_two;
  logic [16:0]   e4_less_three;
  logic          e4_bit1;
  logic          e4_bit0;
  logic [15:0]   e4_rest_b;
  logic [4:0]    e4_base;
  logic [QW-1:0] e4_rem;

  assign e4_less_one = {1'b0, e4_rest} - {3'b0, e4_q};
  assign e4_less_two = {1'b0, e4_rest} - {2'b0, e4_q, 1'b0};
  assign e4_less_three = {1'b0, e4_rest} - {1'b0, e4_q_thrice};
  assign e4_bit1 = !e4_less_two[16];
  assign e4_bit0 = !e4_less_three[16] || (!e4_less_one[16] && e4_less_two[16]);

  always_comb begin
    if (!e4_less_three[16]) begin
      e4_rest_b = e4_less_three[15:0];
    end else if (!e4_less_two[16]) begin
      e4_rest_b = e4_less_two[15:0];
    end else if (!e4_less_one[16]) begin
      e4_rest_b = e4_less_one[15:0];
    end else begin
      e4_rest_b = e4_rest;
    end
  end

  // A channel with no calendar entry (q = 0) gets base 0. The first period
  // start can come before this engine has reached a newly placed channel,
  // and a base of 16 there would move its stream offset with Cm = 0.
  assign e4_base = (e4_q == '0) ? 5'd0 : e4_clamp ? 5'd16 : {1'b0, e4_high, e4_bit1, e4_bit0};
  assign e4_rem = e4_clamp ? '0 : e4_rest_b[QW-1:0];

  // The result is registered once more before it fans out to every entry.
  logic [QW-1:0] e5_q;
  logic [17:0]   e5_cm;
  logic [QW-1:0] e5_rem;
  logic [4:0]    e5_base;
  logic [4:0]    e5_chan;

  always_ff @(posedge clk) begin
    if (rst) begin
      e5_q <= '0;
      e5_cm <= '0;
      e5_rem <= '0;
      e5_base <= '0;
      e5_chan <= '0;
    end else begin
      e5_q <= e4_q;
      e5_cm <= e4_cm;
      e5_rem <= e4_rem;
      e5_base <= e4_base;
      e5_chan <= e4_chan;
    end
  end

  // next-period tables, one clock gate per entry
  for (genvar c = 0; c < CHANNELS; c++) begin : g_next
    logic          next_clk;
    logic [QW-1:0] rem_entry;
    logic [4:0]    base_entry;

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (rst || e5_chan == 5'(c)),
      .test_enable (test_enable),
      .gclk        (next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (rst) begin
        rem_entry <= '0;
        base_entry <= '0;
      end else begin
        rem_entry <= e5_rem;
        base_entry <= e5_base;
      end
    end

    assign rem_next_table[c] = rem_entry;
    assign base_next_table[c] = base_entry;

    if (OWN_PERIOD) begin : g_own
      logic [QW-1:0] q_entry;

      always_ff @(posedge next_clk) begin
        if (rst) begin
          q_entry <= '0;
        end else begin
          q_entry <= e5_q;
        end
      end

      assign q_table[c] = q_entry;
    end else begin : g_shared
      assign q_table[c] = period_in[c][QW+3:4];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_first
    logic          first_clk;
    logic [QW-1:0] q_entry;
    logic [17:0]   cm_entry;
    logic [QW-1:0] rem_entry;
    logic [4:0]    base_entry;

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (rst || e5_chan == cal_chan[k]),
      .test_enable (test_enable),
      .gclk        (first_clk)
    );

    always_ff @(posedge first_clk) begin
      if (rst) begin
        q_entry <= '0;
        cm_entry <= '0;
        rem_entry <= '0;
        base_entry <= '0;
      end else begin
        q_entry <= e5_q;
        cm_entry <= e5_cm;
        rem_entry <= e5_rem;
        base_entry <= e5_base;
      end
    end

    assign first_q[k] = q_entry;
    assign first_cm[k] = cm_entry;
    assign first_rem[k] = rem_entry;
    assign first_base[k] = base_entry;
  end

endmodule
