// GMP schedule for one direction: calendar walk, per-channel accumulators and
// stream offsets, and the 16 lane marks of each block. A word strobe enters an
// input register, the word's two calendar entries (looked up ahead of the
// strobe) select the channel state, and the one-cycle accumulator loop gives the
// data count of each block. Block outputs appear 4 cycles after the strobe and
// the lane marks 2 cycles after that. Cm, step and base for the next period are
// precomputed per channel in the background and swapped in at the period start.
module gmp_sched #(
  parameter int CHANNELS = 32,
  parameter bit LIMITED = 1'b1
) (
  input  logic                            clk,
  input  logic                            rst,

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

  // word strobe, straight from the port
  input  logic                            word_req,
  input  logic                            word_pstart,

  // per-channel state
  output logic [CHANNELS-1:0][18:0]       chan_p,
  output logic [CHANNELS-1:0][17:0]       chan_cm,
  output logic [CHANNELS-1:0][12:0]       chan_offset,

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
  localparam int QW = 15;

  // per-channel tables
  logic [QW-1:0] q_table [CHANNELS];
  logic [17:0]   cm_table [CHANNELS];
  logic [QW-1:0] rem_table [CHANNELS];
  logic [4:0]    base_table [CHANNELS];
  logic [QW-1:0] rem_next_table [CHANNELS];
  logic [4:0]    base_next_table [CHANNELS];
  logic [QW-1:0] accum_table [CHANNELS];
  logic [12:0]   offset_table [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan_out
    assign chan_p[c] = {q_table[c], 4'b0};
    assign chan_cm[c] = cm_table[c];
    assign chan_offset[c] = offset_table[c];
  end

  // input register
  logic in_req;
  logic in_pstart;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_req <= 1'b0;
      in_pstart <= 1'b0;
    end else begin
      in_req <= word_req;
      in_pstart <= word_req & word_pstart;
    end
  end

  // calendar lookahead
  logic [6:0]      entry_next;
  logic [1:0]      look_used;
  logic [1:0][4:0] look_chan;
  logic [6:0]      entry_last;
  logic [6:0]      entry_word;
  logic [6:0]      entry_after;
  logic [6:0]      entry_fetch;

  assign entry_last = rate_b ? 7'd78 : 7'd38;
  assign entry_word = in_pstart ? 7'd0 : entry_next;
  assign entry_after = (entry_word >= entry_last) ? 7'd0 : entry_word + 7'd2;
  assign entry_fetch = in_req ? entry_after : entry_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_next <= '0;
      look_used <= '0;
      look_chan <= '0;
    end else begin
      entry_next <= entry_fetch;
      look_used[0] <= cal_used[entry_fetch];
      look_used[1] <= cal_used[entry_fetch + 7'd1];
      look_chan[0] <= cal_chan[entry_fetch];
      look_chan[1] <= cal_chan[entry_fetch + 7'd1];
    end
  end

  // period length check
  logic [13:0] word_count;
  logic [13:0] period_words;
  logic [13:0] period_words_new;
  logic        period_seen;

  assign period_words_new = (rate_b ? 14'd40 : 14'd20) * {6'b0, slot_blocks};

  always_ff @(posedge clk) begin
    if (rst) begin
      period_words <= '0;
    end else begin
      period_words <= period_words_new;
    end
  end

  // A new rate or SLOT_BLOCKS starts the check afresh, so the first period
  // start under the new calendar is not measured against the old one.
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
        if (period_words_new != period_words) begin
          period_seen <= 1'b0;
        end
      end
    end
  end

  // stage 2: word entries and state read
  logic [1:0]        word_on;
  logic [1:0][4:0]   word_chan;
  logic              word_double;
  logic [1:0][QW-1:0] q_read;
  logic [1:0][17:0]  cm_read;
  logic [1:0][QW-1:0] rem_read;
  logic [1:0][4:0]   base_read;
  logic [1:0][QW-1:0] accum_read;

  for (genvar k = 0; k < 2; k++) begin : g_read
    logic used;

    assign used = in_pstart ? cal_used[k] : look_used[k];
    assign word_chan[k] = in_pstart ? cal_chan[k] : look_chan[k];
    assign word_on[k] = in_req && used && (32'(word_chan[k]) < CHANNELS) && chan_en[word_chan[k]];
    assign q_read[k] = q_table[word_chan[k]];
    assign cm_read[k] = in_pstart ? cm_next[word_chan[k]] : cm_table[word_chan[k]];
    assign rem_read[k] = in_pstart ? rem_next_table[word_chan[k]] : rem_table[word_chan[k]];
    assign base_read[k] = in_pstart ? base_next_table[word_chan[k]] : base_table[word_chan[k]];
    assign accum_read[k] = accum_table[word_chan[k]];
  end

  assign word_double = word_on[0] && word_on[1] && (word_chan[0] == word_chan[1]);

  // Until the background engine has reached a channel after a calendar copy
  // or a line reset, its P reads 0. The accumulator must then never wrap,
  // because every wrap moves the stream offset by a byte that is not sent.
  logic [1:0] no_period;

  assign no_period[0] = q_read[0] == '0;
  assign no_period[1] = q_read[1] == '0;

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
  assign twice_less_2q = {1'b0, rem_twice} - {1'b0, q_read[0], 1'b0};
  assign twice_wraps = !twice_less_q[QW+1];
  assign rem_double = twice_wraps ? twice_less_q[QW-1:0] : rem_twice[QW-1:0];
  assign rem_double_less_q = twice_wraps ? twice_less_2q : twice_less_q;
  assign base_double = {base_read[0], 1'b0} + {5'b0, twice_wraps};

  // stage 2 and 3 registers
  logic                 s2_valid;
  logic                 s2_pstart;
  logic [1:0]           s2_on;
  logic [1:0][4:0]      s2_chan;
  logic                 s2_double;
  logic [1:0]           s2_write;
  logic [1:0][QW-1:0]   s2_step;
  logic [1:0][QW+1:0]   s2_step_less_q;
  logic [1:0][5:0]      s2_base;
  logic [1:0][QW-1:0]   s2_accum;
  logic [1:0][1:0]      s2_hit;
  logic [1:0]           s2_clear;
  logic [1:0][17:0]     s2_cm;
  logic [1:0][18:0]     s2_p;
  logic [CHANNELS-1:0]  s2_stop;

  logic [1:0][QW-1:0]   s3_accum_next;

  // bypass of the accumulator that the word in stage 3 writes this cycle
  logic [1:0][1:0] hit;
  logic [1:0]      clear;

  for (genvar k = 0; k < 2; k++) begin : g_hit
    assign hit[k][0] = s2_write[0] && (s2_chan[0] == word_chan[k]);
    assign hit[k][1] = s2_write[1] && (s2_chan[1] == word_chan[k]);
    assign clear[k] = in_pstart || (s2_pstart && !hit[k][0] && !hit[k][1]);
  end

  logic [CHANNELS-1:0] stop_now;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_stop
    assign stop_now[c] = in_pstart && (cm_table[c] != 18'd0) && (cm_next[c] == 18'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_pstart <= 1'b0;
      s2_on <= '0;
      s2_chan <= '0;
      s2_double <= 1'b0;
      s2_write <= '0;
      s2_step <= '0;
      s2_step_less_q <= '0;
      s2_base <= '0;
      s2_accum <= '0;
      s2_hit <= '0;
      s2_clear <= '0;
      s2_cm <= '0;
      s2_p <= '0;
      s2_stop <= '0;
    end else begin
      s2_valid <= in_req;
      s2_pstart <= in_pstart;
      s2_on <= word_on;
      s2_chan <= word_chan;
      s2_double <= word_double;
      s2_write[0] <= word_on[0] && !word_double;
      s2_write[1] <= word_on[1];
      s2_step[0] <= rem_read[0];
      s2_step_less_q[0] <= no_period[0] ? '1 : {2'b0, rem_read[0]} - {2'b0, q_read[0]};
      s2_base[0] <= {1'b0, base_read[0]};
      if (word_double) begin
        s2_step[1] <= rem_double;
        s2_step_less_q[1] <= no_period[1] ? '1 : rem_double_less_q;
        s2_base[1] <= base_double;
      end else begin
        s2_step[1] <= rem_read[1];
        s2_step_less_q[1] <= no_period[1] ? '1 : {2'b0, rem_read[1]} - {2'b0, q_read[1]};
        s2_base[1] <= {1'b0, base_read[1]};
      end
      s2_accum <= accum_read;
      s2_hit <= hit;
      s2_clear <= clear;
      s2_cm[0] <= word_on[0] ? cm_read[0] : 18'd0;
      s2_cm[1] <= word_on[1] ? cm_read[1] : 18'd0;
      s2_p[0] <= {q_read[0], 4'b0};
      s2_p[1] <= {q_read[1], 4'b0};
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

  logic [4:0] count_first;
  logic [5:0] count_second;

  assign count_first = s2_base[0][4:0] + {4'b0, wrap[0]};
  assign count_second = s2_base[1] + {5'b0, wrap[1]};

  logic                 s3_valid;
  logic                 s3_pstart;
  logic [1:0]           s3_on;
  logic [1:0][4:0]      s3_chan;
  logic                 s3_double;
  logic [1:0]           s3_write;
  logic [1:0][4:0]      s3_count;
  logic [5:0]           s3_span;
  logic [1:0][12:0]     s3_offset;
  logic [1:0][12:0]     s3_limit;
  logic [1:0][1:0]      s3_hit;
  logic [1:0][18:0]     mark_a;
  logic [CHANNELS-1:0]  s3_stop;

  logic [1:0][12:0]     s4_end;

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
      s3_double <= 1'b0;
      s3_write <= '0;
      s3_count <= '0;
      s3_span <= '0;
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
      s3_double <= s2_double;
      s3_write <= s2_write;
      s3_count[0] <= s2_on[0] ? count_first : 5'd0;
      if (!s2_on[1]) begin
        s3_count[1] <= 5'd0;
      end else if (s2_double) begin
        s3_count[1] <= count_second[4:0] - count_first;
      end else begin
        s3_count[1] <= count_second[4:0];
      end
      s3_span <= s2_double ? count_second : {1'b0, count_second[4:0]};
      s3_offset[0] <= offset_table[s2_chan[0]];
      s3_offset[1] <= offset_table[s2_chan[1]];
      s3_limit[0] <= limit[s2_chan[0]];
      s3_limit[1] <= limit[s2_chan[1]];
      s3_hit <= offset_hit;
      s3_accum_next <= accum_next;
      mark_a[0] <= {accum_in[0], 4'b0};
      mark_a[1] <= s2_double ? {accum_next[0], 4'b0} : {accum_in[1], 4'b0};
      s3_stop <= s2_stop;
    end
  end

  // accumulator table
  for (genvar c = 0; c < CHANNELS; c++) begin : g_accum
    always_ff @(posedge clk) begin
      if (rst || !chan_en[c]) begin
        accum_table[c] <= '0;
      end else if (s2_write[0] && s2_chan[0] == 5'(c)) begin
        accum_table[c] <= accum_next[0];
      end else if (s2_write[1] && s2_chan[1] == 5'(c)) begin
        accum_table[c] <= accum_next[1];
      end else if (s2_pstart) begin
        accum_table[c] <= '0;
      end
    end
  end

  // stage 4: stream offsets
  logic [1:0][12:0] offset_in;
  logic [1:0][12:0] block_start;
  logic [1:0][12:0] block_end;

  for (genvar k = 0; k < 2; k++) begin : g_offset
    logic [5:0]  span;
    logic [12:0] room;
    logic [12:0] full_end;
    logic        short;

    always_comb begin
      if (flush) begin
        offset_in[k] = '0;
      end else if (s3_hit[k][0]) begin
        offset_in[k] = s4_end[0];
      end else if (s3_hit[k][1]) begin
        offset_in[k] = s4_end[1];
      end else begin
        offset_in[k] = s3_offset[k];
      end
    end

    // A double word clamps block 1 over the span of both blocks.
    if (k == 0) begin : g_span_first
      assign span = {1'b0, s3_count[0]};
    end else begin : g_span_second
      assign span = s3_span;
    end

    assign room = s3_limit[k] - offset_in[k];
    assign full_end = offset_in[k] + {7'b0, span};
    assign short = LIMITED && (flush || (room < {7'b0, span}));
    assign block_end[k] = short ? offset_in[k] + (flush ? 13'd0 : room) : full_end;
  end

  assign block_start[0] = offset_in[0];
  assign block_start[1] = s3_double ? block_end[0] : offset_in[1];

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
      blk_count <= s3_count;
      blk_bytes[0] <= s3_on[0] ? 5'(block_end[0] - block_start[0]) : 5'd0;
      blk_bytes[1] <= s3_on[1] ? 5'(block_end[1] - block_start[1]) : 5'd0;
      blk_offset <= block_start;
      chan_stop <= s3_stop;
      s4_end <= block_end;
    end
  end

  // offset table
  for (genvar c = 0; c < CHANNELS; c++) begin : g_offset_table
    always_ff @(posedge clk) begin
      if (rst || flush) begin
        offset_table[c] <= '0;
      end else if (s3_write[0] && s3_chan[0] == 5'(c)) begin
        offset_table[c] <= block_end[0];
      end else if (s3_write[1] && s3_chan[1] == 5'(c)) begin
        offset_table[c] <= block_end[1];
      end
    end
  end

  // lane marks
  for (genvar k = 0; k < 2; k++) begin : g_marks
    lane_marks u_lane_marks (
      .clk   (clk),
      .rst   (rst),
      .cm    (s2_cm[k]),
      .p     (s2_p[k]),
      .a     (mark_a[k]),
      .marks (blk_marks[k])
    );
  end

  // period swap
  for (genvar c = 0; c < CHANNELS; c++) begin : g_swap
    always_ff @(posedge clk) begin
      if (rst) begin
        cm_table[c] <= '0;
        rem_table[c] <= '0;
        base_table[c] <= '0;
      end else if (in_pstart) begin
        cm_table[c] <= cm_next[c];
        rem_table[c] <= rem_next_table[c];
        base_table[c] <= base_next_table[c];
      end
    end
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

  // entries of the channel, counted in groups of eight
  logic [9:0][3:0] group_count;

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

  logic [9:0][3:0] e1_group;
  logic [17:0]     e1_cm;
  logic [4:0]      e1_chan;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_group <= '0;
      e1_cm <= '0;
      e1_chan <= '0;
    end else begin
      e1_group <= group_count;
      e1_cm <= cm_next[engine_chan];
      e1_chan <= engine_chan;
    end
  end

  logic [6:0] entry_count;

  always_comb begin
    entry_count = '0;
    for (int g = 0; g < 10; g++) begin
      entry_count = entry_count + {3'b0, e1_group[g]};
    end
  end

  logic [6:0]  e2_entries;
  logic [17:0] e2_cm;
  logic [4:0]  e2_chan;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_entries <= '0;
      e2_cm <= '0;
      e2_chan <= '0;
    end else begin
      e2_entries <= entry_count;
      e2_cm <= e1_cm;
      e2_chan <= e1_chan;
    end
  end

  logic [QW-1:0] e3_q;
  logic [17:0]   e3_cm;
  logic [4:0]    e3_chan;

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_q <= '0;
      e3_cm <= '0;
      e3_chan <= '0;
    end else begin
      e3_q <= QW'({8'b0, e2_entries} * {7'b0, slot_blocks});
      e3_cm <= e2_cm;
      e3_chan <= e2_chan;
    end
  end

  // Division, two quotient bits a cycle. A Cm of P or more counts as P.
  logic [19:0] e3_sixteen;
  logic [19:0] e3_eight;
  logic [19:0] e3_four;
  logic        e3_clamp;
  logic [19:0] e3_rest_a;
  logic        e3_bit3;
  logic [19:0] e3_rest_b;
  logic        e3_bit2;

  assign e3_sixteen = {1'b0, e3_q, 4'b0};
  assign e3_eight = {2'b0, e3_q, 3'b0};
  assign e3_four = {3'b0, e3_q, 2'b0};
  assign e3_clamp = {2'b0, e3_cm} >= e3_sixteen;
  assign e3_bit3 = {2'b0, e3_cm} >= e3_eight;
  assign e3_rest_a = e3_bit3 ? {2'b0, e3_cm} - e3_eight : {2'b0, e3_cm};
  assign e3_bit2 = e3_rest_a >= e3_four;
  assign e3_rest_b = e3_bit2 ? e3_rest_a - e3_four : e3_rest_a;

  logic [QW-1:0] e4_q;
  logic [16:0]   e4_rest;
  logic [1:0]    e4_high;
  logic          e4_clamp;
  logic [4:0]    e4_chan;

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_q <= '0;
      e4_rest <= '0;
      e4_high <= '0;
      e4_clamp <= 1'b0;
      e4_chan <= '0;
    end else begin
      e4_q <= e3_q;
      e4_rest <= e3_rest_b[16:0];
      e4_high <= {e3_bit3, e3_bit2};
      e4_clamp <= e3_clamp;
      e4_chan <= e3_chan;
    end
  end

  logic [16:0] e4_two;
  logic        e4_bit1;
  logic [16:0] e4_rest_a;
  logic        e4_bit0;
  logic [16:0] e4_rest_b;
  logic [4:0]  e4_base;
  logic [QW-1:0] e4_rem;

  assign e4_two = {1'b0, e4_q, 1'b0};
  assign e4_bit1 = e4_rest >= e4_two;
  assign e4_rest_a = e4_bit1 ? e4_rest - e4_two : e4_rest;
  assign e4_bit0 = e4_rest_a >= {2'b0, e4_q};
  assign e4_rest_b = e4_bit0 ? e4_rest_a - {2'b0, e4_q} : e4_rest_a;
  // A channel with no calendar entry (q = 0) gets base 0. The first period
  // start can come before this engine has reached a newly placed channel,
  // and a base of 16 there would move its stream offset with Cm = 0.
  assign e4_base = (e4_q == '0) ? 5'd0 : e4_clamp ? 5'd16 : {1'b0, e4_high, e4_bit1, e4_bit0};
  assign e4_rem = e4_clamp ? '0 : e4_rest_b[QW-1:0];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_next
    always_ff @(posedge clk) begin
      if (rst) begin
        q_table[c] <= '0;
        rem_next_table[c] <= '0;
        base_next_table[c] <= '0;
      end else if (e4_chan == 5'(c)) begin
        q_table[c] <= e4_q;
        rem_next_table[c] <= e4_rem;
        base_next_table[c] <= e4_base;
      end
    end
  end

endmodule
