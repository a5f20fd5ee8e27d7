// Transmit schedule against its copy with the channel 4 accumulator gate on the inverted clock
module accum_gate_equiv #(
  parameter int CHANNELS = 24
) (
  input  logic                      step,
  input  logic                      rst,
  input  logic                      rate_b,
  input  logic [7:0]                slot_blocks,
  input  logic [79:0]               cal_used,
  input  logic [79:0][4:0]          cal_chan,
  input  logic [CHANNELS-1:0]       chan_en,
  input  logic [CHANNELS-1:0][17:0] cm_next,
  input  logic [CHANNELS-1:0][12:0] limit,
  input  logic                      flush,
  input  logic                      word_req,
  input  logic                      word_pstart
);

  localparam int MUTATED = 4;

  // line clock, one edge per step
  logic       clk = 1'b0;
  logic       clk_past = 1'b0;
  logic [2:0] age = '0;
  logic       settled;
  logic       rising;
  logic       falling;

  always_ff @(posedge step) begin
    clk <= !clk;
    clk_past <= clk;
    if (!settled) begin
      age <= age + 3'd1;
    end
  end

  // Both copies start from any state and agree once two reset edges of each
  // kind have passed.
  assign settled = age == 3'd4;

  assign rising = clk && !clk_past;
  assign falling = !clk && clk_past;

  // Settings and strobes come from line flops and ports sampled on the rising
  // edge, so they move only with it. The line reset is asserted
  // asynchronously and released on a rising edge after a whole cycle.
  logic                      rst_past = 1'b1;
  logic                      rst_at_rise = 1'b1;
  logic                      rst_at_fall = 1'b1;
  logic [2:0]                control_past;
  logic [7:0]                slot_blocks_past;
  logic [79:0]               cal_used_past;
  logic [79:0][4:0]          cal_chan_past;
  logic [CHANNELS-1:0]       chan_en_past;
  logic [CHANNELS-1:0][17:0] cm_next_past;
  logic [CHANNELS-1:0][12:0] limit_past;

  always_ff @(posedge step) begin
    rst_past <= rst;
    if (rising) begin
      rst_at_rise <= rst_past;
    end
    if (falling) begin
      rst_at_fall <= rst_past;
    end
    control_past <= {rate_b, flush, word_req};
    slot_blocks_past <= slot_blocks;
    cal_used_past <= cal_used;
    cal_chan_past <= cal_chan;
    chan_en_past <= chan_en;
    cm_next_past <= cm_next;
    limit_past <= limit;
  end

  logic word_pstart_past;

  always_ff @(posedge step) begin
    word_pstart_past <= word_pstart;
  end

  always_comb begin
    if (!settled) begin
      assume (rst);
    end else begin
      if (!rst && rst_past) begin
        assume (rising && rst_at_rise);
      end
      if (!rising) begin
        assume ({rate_b, flush, word_req} == control_past);
        assume (word_pstart == word_pstart_past);
        assume (slot_blocks == slot_blocks_past);
        assume (cal_used == cal_used_past);
        assume (cal_chan == cal_chan_past);
        assume (chan_en == chan_en_past);
        assume (cm_next == cm_next_past);
        assume (limit == limit_past);
      end
    end
  end

  // design and mutant
  logic [CHANNELS-1:0][18:0] gold_chan_p;
  logic [CHANNELS-1:0][17:0] gold_chan_cm;
  logic [CHANNELS-1:0][12:0] gold_chan_offset;
  logic [1:0][4:0]           gold_blk_chan_ahead;
  logic                      gold_blk_valid;
  logic                      gold_blk_pstart;
  logic [1:0]                gold_blk_used;
  logic [1:0][4:0]           gold_blk_chan;
  logic [1:0][4:0]           gold_blk_count;
  logic [1:0][4:0]           gold_blk_bytes;
  logic [1:0][12:0]          gold_blk_offset;
  logic [CHANNELS-1:0]       gold_chan_stop;
  logic [1:0][15:0]          gold_blk_marks;
  logic                      gold_period_error_evt;
  logic [13:0]               gold_engine_q;

  logic [CHANNELS-1:0][18:0] mutant_chan_p;
  logic [CHANNELS-1:0][17:0] mutant_chan_cm;
  logic [CHANNELS-1:0][12:0] mutant_chan_offset;
  logic [1:0][4:0]           mutant_blk_chan_ahead;
  logic                      mutant_blk_valid;
  logic                      mutant_blk_pstart;
  logic [1:0]                mutant_blk_used;
  logic [1:0][4:0]           mutant_blk_chan;
  logic [1:0][4:0]           mutant_blk_count;
  logic [1:0][4:0]           mutant_blk_bytes;
  logic [1:0][12:0]          mutant_blk_offset;
  logic [CHANNELS-1:0]       mutant_chan_stop;
  logic [1:0][15:0]          mutant_blk_marks;
  logic                      mutant_period_error_evt;
  logic [13:0]               mutant_engine_q;

  gmp_sched #(.CHANNELS(CHANNELS), .LIMITED(1'b1)) gold (
    .clk (clk), .rst (rst), .test_enable (1'b0),
    .rate_b, .slot_blocks, .cal_used, .cal_chan, .chan_en, .cm_next, .limit, .flush,
    .period_in ('0), .engine_q_in ('0), .engine_q (gold_engine_q),
    .word_req, .word_pstart,
    .chan_p (gold_chan_p), .chan_cm (gold_chan_cm), .chan_offset (gold_chan_offset),
    .blk_chan_ahead (gold_blk_chan_ahead), .blk_valid (gold_blk_valid),
    .blk_pstart (gold_blk_pstart), .blk_used (gold_blk_used), .blk_chan (gold_blk_chan),
    .blk_count (gold_blk_count), .blk_bytes (gold_blk_bytes), .blk_offset (gold_blk_offset),
    .chan_stop (gold_chan_stop), .blk_marks (gold_blk_marks),
    .period_error_evt (gold_period_error_evt)
  );

  gmp_sched #(.CHANNELS(CHANNELS), .LIMITED(1'b1)) mutant (
    .clk (clk), .rst (rst), .test_enable (1'b0),
    .rate_b, .slot_blocks, .cal_used, .cal_chan, .chan_en, .cm_next, .limit, .flush,
    .period_in ('0), .engine_q_in ('0), .engine_q (mutant_engine_q),
    .word_req, .word_pstart,
    .chan_p (mutant_chan_p), .chan_cm (mutant_chan_cm), .chan_offset (mutant_chan_offset),
    .blk_chan_ahead (mutant_blk_chan_ahead), .blk_valid (mutant_blk_valid),
    .blk_pstart (mutant_blk_pstart), .blk_used (mutant_blk_used), .blk_chan (mutant_blk_chan),
    .blk_count (mutant_blk_count), .blk_bytes (mutant_blk_bytes), .blk_offset (mutant_blk_offset),
    .chan_stop (mutant_chan_stop), .blk_marks (mutant_blk_marks),
    .period_error_evt (mutant_period_error_evt)
  );

  // outputs
  always_comb if (settled) begin
    assert (mutant_engine_q == gold_engine_q);
    assert (mutant_chan_p == gold_chan_p);
    assert (mutant_chan_cm == gold_chan_cm);
    assert (mutant_chan_offset == gold_chan_offset);
    assert (mutant_blk_chan_ahead == gold_blk_chan_ahead);
    assert (mutant_blk_valid == gold_blk_valid);
    assert (mutant_blk_pstart == gold_blk_pstart);
    assert (mutant_blk_used == gold_blk_used);
    assert (mutant_blk_chan == gold_blk_chan);
    assert (mutant_blk_count == gold_blk_count);
    assert (mutant_blk_bytes == gold_blk_bytes);
    assert (mutant_blk_offset == gold_blk_offset);
    assert (mutant_chan_stop == gold_chan_stop);
    assert (mutant_blk_marks == gold_blk_marks);
    assert (mutant_period_error_evt == gold_period_error_evt);
  end

`ifndef OUTPUTS_ONLY

  // state shared by both copies
  always_comb if (settled) begin
    assert (mutant.in_req == gold.in_req);
    assert (mutant.in_pstart == gold.in_pstart);
    assert (mutant.look_req == gold.look_req);
    assert (mutant.look_pstart == gold.look_pstart);
    assert (mutant.pstart_read0 == gold.pstart_read0);
    assert (mutant.pstart_read1 == gold.pstart_read1);
    assert (mutant.pstart_rest0 == gold.pstart_rest0);
    assert (mutant.pstart_rest1 == gold.pstart_rest1);
    assert (mutant.pstart_sel0 == gold.pstart_sel0);
    assert (mutant.pstart_sel1 == gold.pstart_sel1);
    assert (mutant.pair_fetch == gold.pair_fetch);
    assert (mutant.look_used == gold.look_used);
    assert (mutant.look_chan == gold.look_chan);
    assert (mutant.look_sel == gold.look_sel);
    assert (mutant.look_live == gold.look_live);
    assert (mutant.period_words == gold.period_words);
    assert (mutant.word_count == gold.word_count);
    assert (mutant.period_seen == gold.period_seen);

    assert (mutant.s2_valid == gold.s2_valid);
    assert (mutant.s2_pstart == gold.s2_pstart);
    assert (mutant.s2_on == gold.s2_on);
    assert (mutant.s2_chan == gold.s2_chan);
    assert (mutant.s2_sel == gold.s2_sel);
    assert (mutant.s2_double == gold.s2_double);
    assert (mutant.s2_write == gold.s2_write);
    assert (mutant.s2_step == gold.s2_step);
    assert (mutant.s2_step_less_q == gold.s2_step_less_q);
    assert (mutant.s2_base == gold.s2_base);
    assert (mutant.s2_hit == gold.s2_hit);
    assert (mutant.s2_clear == gold.s2_clear);
    assert (mutant.s2_cm == gold.s2_cm);
    assert (mutant.s2_cm_thrice == gold.s2_cm_thrice);
    assert (mutant.s2_p == gold.s2_p);
    assert (mutant.s2_p_thrice == gold.s2_p_thrice);
    assert (mutant.s2_stop == gold.s2_stop);

    assert (mutant.s3_valid == gold.s3_valid);
    assert (mutant.s3_pstart == gold.s3_pstart);
    assert (mutant.s3_on == gold.s3_on);
    assert (mutant.s3_chan == gold.s3_chan);
    assert (mutant.s3_sel == gold.s3_sel);
    assert (mutant.s3_double == gold.s3_double);
    assert (mutant.s3_write == gold.s3_write);
    assert (mutant.s3_base == gold.s3_base);
    assert (mutant.s3_base_plus == gold.s3_base_plus);
    assert (mutant.s3_offset == gold.s3_offset);
    assert (mutant.s3_limit == gold.s3_limit);
    assert (mutant.s3_hit == gold.s3_hit);
    assert (mutant.s3_stop == gold.s3_stop);

    assert (mutant.offset_table == gold.offset_table);
    assert (mutant.cm_table == gold.cm_table);
    assert (mutant.live_on == gold.live_on);
    assert (mutant.rem_table == gold.rem_table);
    assert (mutant.base_table == gold.base_table);
    assert (mutant.rem_next_table == gold.rem_next_table);
    assert (mutant.base_next_table == gold.base_next_table);
    assert (mutant.q_table == gold.q_table);
    assert (mutant.first_q == gold.first_q);
    assert (mutant.first_cm == gold.first_cm);
    assert (mutant.first_rem == gold.first_rem);
    assert (mutant.first_base == gold.first_base);

    assert (mutant.engine_chan == gold.engine_chan);
    assert (mutant.e1_chan == gold.e1_chan);
    assert (mutant.e2_chan == gold.e2_chan);
    assert (mutant.e2_hot == gold.e2_hot);
    assert (mutant.g_period.e1_group == gold.g_period.e1_group);
    assert (mutant.g_period.e2_entries == gold.g_period.e2_entries);
    assert (mutant.e3_cm == gold.e3_cm);
    assert (mutant.e3_chan == gold.e3_chan);
    assert (mutant.e4_q == gold.e4_q);
    assert (mutant.e4_q_thrice == gold.e4_q_thrice);
    assert (mutant.e4_cm == gold.e4_cm);
    assert (mutant.e4_rest == gold.e4_rest);
    assert (mutant.e4_high == gold.e4_high);
    assert (mutant.e4_clamp == gold.e4_clamp);
    assert (mutant.e4_chan == gold.e4_chan);
    assert (mutant.e5_q == gold.e5_q);
    assert (mutant.e5_cm == gold.e5_cm);
    assert (mutant.e5_rem == gold.e5_rem);
    assert (mutant.e5_base == gold.e5_base);
    assert (mutant.e5_chan == gold.e5_chan);
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_accum_equal
    if (c != MUTATED) begin : g_same
      always_comb if (settled) begin
        assert (mutant.accum_table[c] == gold.accum_table[c]);
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_marks_equal
    always_comb if (settled) begin
      assert (mutant.g_marks[k].u_lane_marks.mult_a == gold.g_marks[k].u_lane_marks.mult_a);
      assert (mutant.g_marks[k].u_lane_marks.gap_a == gold.g_marks[k].u_lane_marks.gap_a);
      assert (mutant.g_marks[k].u_lane_marks.p_a == gold.g_marks[k].u_lane_marks.p_a);
      assert (mutant.g_marks[k].u_lane_marks.all_data_a == gold.g_marks[k].u_lane_marks.all_data_a);
      assert (mutant.g_marks[k].u_lane_marks.mult8_b == gold.g_marks[k].u_lane_marks.mult8_b);
      assert (mutant.g_marks[k].u_lane_marks.gap8_b == gold.g_marks[k].u_lane_marks.gap8_b);
      assert (mutant.g_marks[k].u_lane_marks.start_r == gold.g_marks[k].u_lane_marks.start_r);
      assert (mutant.g_marks[k].u_lane_marks.wraps_r == gold.g_marks[k].u_lane_marks.wraps_r);
      assert (mutant.g_marks[k].u_lane_marks.all_data_b == gold.g_marks[k].u_lane_marks.all_data_b);
      assert (mutant.g_marks[k].u_lane_marks.above_c == gold.g_marks[k].u_lane_marks.above_c);
      assert (mutant.g_marks[k].u_lane_marks.start_c == gold.g_marks[k].u_lane_marks.start_c);
      assert (mutant.g_marks[k].u_lane_marks.wraps_c == gold.g_marks[k].u_lane_marks.wraps_c);
      assert (mutant.g_marks[k].u_lane_marks.all_data_c == gold.g_marks[k].u_lane_marks.all_data_c);
    end
  end

  // Channel 4 accumulator. The mutant entry loads on the falling edge what the
  // design loads on the next rising edge, so the two agree while the clock is
  // high and differ by the pending load while it is low.
  logic [13:0] gold_entry;
  logic [13:0] mutant_entry;
  logic        gold_load;
  logic [13:0] gold_entry_next;

  assign gold_entry = gold.accum_table[MUTATED];
  assign mutant_entry = mutant.accum_table[MUTATED];
  assign gold_load = gold.g_accum[MUTATED].load;

  always_comb begin
    if (rst || !chan_en[MUTATED]) begin
      gold_entry_next = '0;
    end else if (gold.g_accum[MUTATED].write_first) begin
      gold_entry_next = gold.s3_accum_next[0];
    end else if (gold.g_accum[MUTATED].write_second) begin
      gold_entry_next = gold.s3_accum_next[1];
    end else begin
      gold_entry_next = '0;
    end
  end

  always_comb begin
    if (settled && !rst) begin
      if (clk) begin
        assert (mutant_entry == gold_entry);
      end else begin
        assert (mutant_entry == (gold_load ? gold_entry_next : gold_entry));
      end
    end
    if (settled && rst && rst_at_rise) begin
      assert (gold_entry == '0);
    end
    if (settled && rst && rst_at_fall) begin
      assert (mutant_entry == '0);
    end
  end

  // Where the copies may differ. A stale accumulator only reaches a block
  // that is off, clears, or takes the bypass, and an off block has Cm 0, so
  // its lane marks are all stuff whatever its accumulator.
  for (genvar k = 0; k < 2; k++) begin : g_differ
    always_comb if (settled) begin
      if (mutant.s2_accum[k] != gold.s2_accum[k]) begin
        assert (gold.s2_clear[k] || gold.s2_hit[k] != 2'b00 || !gold.s2_on[k]);
      end
      if (gold.s3_write[k]) begin
        assert (mutant.s3_accum_next[k] == gold.s3_accum_next[k]);
      end
      if (gold.s3_on[k]) begin
        assert (mutant.s3_wrap[k] == gold.s3_wrap[k]);
      end
      if (gold_blk_used[k]) begin
        assert (mutant.s4_end[k] == gold.s4_end[k]);
      end
      if (mutant.mark_a[k] != gold.mark_a[k]) begin
        assert (gold.g_marks[k].u_lane_marks.mult_a == '0);
        assert (!gold.g_marks[k].u_lane_marks.all_data_a);
      end
      if (mutant.g_marks[k].u_lane_marks.x0_b != gold.g_marks[k].u_lane_marks.x0_b
          || mutant.g_marks[k].u_lane_marks.x1_b != gold.g_marks[k].u_lane_marks.x1_b) begin
        assert (gold.g_marks[k].u_lane_marks.start_r == '0);
        assert (gold.g_marks[k].u_lane_marks.wraps_r == '0);
        assert (!gold.g_marks[k].u_lane_marks.all_data_b);
      end
      if (mutant.g_marks[k].u_lane_marks.x_c != gold.g_marks[k].u_lane_marks.x_c) begin
        assert (gold.g_marks[k].u_lane_marks.start_c == '0);
        assert (gold.g_marks[k].u_lane_marks.wraps_c == '0);
        assert (!gold.g_marks[k].u_lane_marks.all_data_c);
      end

      // schedule bookkeeping that the above relies on
      if (!gold.s2_on[k]) begin
        assert (gold.s2_cm[k] == '0);
      end
      if (gold.s2_write[k]) begin
        assert (gold.s2_on[k]);
        assert (gold.s2_chan[k] < 5'(CHANNELS));
      end
      if (gold.s3_write[k]) begin
        assert (gold.s3_on[k]);
        assert (gold.s3_chan[k] < 5'(CHANNELS));
      end
      for (int j = 0; j < 2; j++) begin
        if (gold.s2_hit[k][j]) begin
          assert (gold.s3_write[j]);
        end
        if (gold.s3_hit[k][j]) begin
          assert (gold_blk_used[j]);
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (gold.look_sel[k][c]) begin
          assert (gold.look_chan[k] == 5'(c));
        end
        if (gold.s2_sel[k][c]) begin
          assert (gold.s2_chan[k] == 5'(c));
        end
        if (gold.s3_sel[k][c]) begin
          assert (gold.s3_chan[k] == 5'(c));
        end
        if (gold.s3_write[k] && gold.s3_chan[k] == 5'(c)) begin
          assert (gold.s3_sel[k][c]);
        end
      end
    end
  end

  always_comb if (settled) begin
    if (gold.s2_double) begin
      assert (gold.s2_on == 2'b11);
    end
    if (gold.s3_double) begin
      assert (gold.s3_on == 2'b11);
    end
    assert (gold.look_pstart == gold.in_pstart);
    assert (gold.pstart_read0 == gold.in_pstart);
    assert (gold.pstart_read1 == gold.in_pstart);
    assert (gold.pstart_rest0 == gold.in_pstart);
    assert (gold.pstart_rest1 == gold.in_pstart);
    assert (gold.pstart_sel0 == gold.in_pstart);
    assert (gold.pstart_sel1 == gold.in_pstart);
    assert (gold.look_req == gold.in_req);
  end

`endif

endmodule
