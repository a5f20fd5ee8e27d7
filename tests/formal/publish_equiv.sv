// Receive extraction against its copy with slot 0 of the pointer publish stage always active
module publish_equiv #(
  parameter int CHANNELS = 24
) (
  input  logic                     step,
  input  logic                     l_rst,
  input  logic [CHANNELS-1:0][6:0] ln_base,
  input  logic [CHANNELS-1:0][2:0] ln_size_log2,
  input  logic [255:0]             ln_rx_data,
  input  logic                     blk_pstart,
  input  logic [1:0]               blk_used,
  input  logic [1:0][4:0]          blk_chan,
  input  logic [1:0][4:0]          blk_chan_ahead,
  input  logic [1:0][4:0]          blk_count,
  input  logic [CHANNELS-1:0]      rx_flush,
  input  logic [1:0][15:0]         blk_marks,
  input  logic                     rx_client_flush,
  input  logic [CHANNELS-1:0][7:0] rx_rp_gray
);


  // line clock, one edge per step
  logic       clk = 1'b0;
  logic       clk_past = 1'b0;
  logic [2:0] age = '0;
  logic       settled;
  logic       rising;

  always_ff @(posedge step) begin
    clk <= !clk;
    clk_past <= clk;
    if (!settled) begin
      age <= age + 3'd1;
    end
  end

  assign settled = age == 3'd4;
  assign rising = clk && !clk_past;

  // The line reset is asserted asynchronously and released on a rising edge
  // after a whole cycle. An unused block has a count of 0, which the schedule
  // guarantees (unused_block_check).
  logic rst_past = 1'b1;
  logic rst_at_rise = 1'b1;

  always_ff @(posedge step) begin
    rst_past <= l_rst;
    if (rising) begin
      rst_at_rise <= rst_past;
    end
  end

  always_comb begin
    if (!settled) begin
      assume (l_rst);
    end else begin
      if (!l_rst && rst_past) begin
        assume (rising && rst_at_rise);
      end
      assume (blk_used[0] || blk_count[0] == 5'd0);
      assume (blk_used[1] || blk_count[1] == 5'd0);
    end
  end

  // design and mutant
  logic [7:0]                gold_eg_wen;
  logic [7:0][6:0]           gold_eg_waddr;
  logic [7:0][63:0]          gold_eg_wdata;
  logic                      gold_rx_line_flush;
  logic [CHANNELS-1:0][7:0]  gold_rx_wp_gray;
  logic [CHANNELS-1:0]       gold_rx_held;
  logic [CHANNELS-1:0]       gold_rx_final_toggle;
  logic [CHANNELS-1:0][7:0]  gold_rx_final_word;
  logic [CHANNELS-1:0][4:0]  gold_rx_final_len;
  logic [127:0][3:0]         gold_rx_row_map;
  logic [CHANNELS-1:0]       gold_rx_overflow_evt;
  logic [CHANNELS-1:0][17:0] gold_rx_period_bytes;

  logic [7:0]                mutant_eg_wen;
  logic [7:0][6:0]           mutant_eg_waddr;
  logic [7:0][63:0]          mutant_eg_wdata;
  logic                      mutant_rx_line_flush;
  logic [CHANNELS-1:0][7:0]  mutant_rx_wp_gray;
  logic [CHANNELS-1:0]       mutant_rx_held;
  logic [CHANNELS-1:0]       mutant_rx_final_toggle;
  logic [CHANNELS-1:0][7:0]  mutant_rx_final_word;
  logic [CHANNELS-1:0][4:0]  mutant_rx_final_len;
  logic [127:0][3:0]         mutant_rx_row_map;
  logic [CHANNELS-1:0]       mutant_rx_overflow_evt;
  logic [CHANNELS-1:0][17:0] mutant_rx_period_bytes;

  rx_extract #(.CHANNELS(CHANNELS)) gold (
    .lclk (clk), .l_rst, .test_enable (1'b0),
    .ln_base, .ln_size_log2, .ln_rx_data,
    .blk_pstart, .blk_used, .blk_chan, .blk_chan_ahead, .blk_count, .rx_flush, .blk_marks,
    .eg_wen (gold_eg_wen), .eg_waddr (gold_eg_waddr), .eg_wdata (gold_eg_wdata),
    .rx_line_flush (gold_rx_line_flush), .rx_wp_gray (gold_rx_wp_gray), .rx_held (gold_rx_held),
    .rx_final_toggle (gold_rx_final_toggle), .rx_final_word (gold_rx_final_word),
    .rx_final_len (gold_rx_final_len), .rx_row_map (gold_rx_row_map),
    .rx_client_flush, .rx_rp_gray,
    .rx_overflow_evt (gold_rx_overflow_evt), .rx_period_bytes (gold_rx_period_bytes)
  );

  rx_extract #(.CHANNELS(CHANNELS)) mutant (
    .lclk (clk), .l_rst, .test_enable (1'b0),
    .ln_base, .ln_size_log2, .ln_rx_data,
    .blk_pstart, .blk_used, .blk_chan, .blk_chan_ahead, .blk_count, .rx_flush, .blk_marks,
    .eg_wen (mutant_eg_wen), .eg_waddr (mutant_eg_waddr), .eg_wdata (mutant_eg_wdata),
    .rx_line_flush (mutant_rx_line_flush), .rx_wp_gray (mutant_rx_wp_gray), .rx_held (mutant_rx_held),
    .rx_final_toggle (mutant_rx_final_toggle), .rx_final_word (mutant_rx_final_word),
    .rx_final_len (mutant_rx_final_len), .rx_row_map (mutant_rx_row_map),
    .rx_client_flush, .rx_rp_gray,
    .rx_overflow_evt (mutant_rx_overflow_evt), .rx_period_bytes (mutant_rx_period_bytes)
  );

  // Outputs. The mutated bit reaches only rx_wp_gray and rx_held, which the
  // script checks on the netlist before the proof, so the other outputs are
  // left out and the copy keeps only those two registers.
  always_comb if (settled) begin
    assert (mutant_rx_wp_gray == gold_rx_wp_gray);
    assert (mutant_rx_held == gold_rx_held);
  end

`ifndef OUTPUTS_ONLY

  // Pointer bookkeeping of the design. expect_* gives the Gray pointer that
  // each channel will hold once every slot ahead of a stage has published, so
  // an idle slot 0 in that stage must carry exactly that pointer.
  typedef struct packed {
    logic       active;
    logic [4:0] chan;
    logic [7:0] word_next;
  } publish_t;

  function automatic logic [7:0] gray(input logic [7:0] word);
    return word ^ (word >> 1);
  endfunction

  function automatic logic [CHANNELS-1:0][7:0] published(input logic [CHANNELS-1:0][7:0] held, input publish_t [1:0] slot);
    logic [CHANNELS-1:0][7:0] result;

    result = held;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 2; k++) begin
        if (slot[k].active && slot[k].chan == 5'(c)) begin
          result[c] = gray(slot[k].word_next);
        end
      end
    end
    return result;
  endfunction

  publish_t [1:0]   c_publish;
  publish_t [1:0]   m_publish;
  logic [CHANNELS-1:0][7:0] expect_x;
  logic [CHANNELS-1:0][7:0] expect_w;
  logic [CHANNELS-1:0][7:0] expect_m;
  logic [CHANNELS-1:0][7:0] expect_c;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    assign c_publish[k] = {gold.c_slot[k].active, gold.c_slot[k].chan, gold.c_slot[k].word_next};
    assign m_publish[k] = {gold.m_slot[k].active, gold.m_slot[k].chan, gold.m_slot[k].word_next};
  end

  assign expect_x = published(gold_rx_wp_gray, gold.pub_slot);
  assign expect_w = published(expect_x, gold.x_publish);
  assign expect_m = published(expect_w, gold.w_publish);
  assign expect_c = published(expect_m, m_publish);

  function automatic logic idle_slot_ok(input publish_t slot, input logic [CHANNELS-1:0][7:0] expected);
    return slot.active || slot.chan >= 5'(CHANNELS) || gray(slot.word_next) == expected[slot.chan];
  endfunction

  always_comb if (settled) begin
    assert (idle_slot_ok(gold.pub_slot[0], gold_rx_wp_gray));
    assert (idle_slot_ok(gold.x_publish[0], expect_x));
    assert (idle_slot_ok(gold.w_publish[0], expect_w));
    assert (idle_slot_ok(m_publish[0], expect_m));
    assert (idle_slot_ok(c_publish[0], expect_c));

    for (int c = 0; c < CHANNELS; c++) begin
      assert (gray(gold.write_pointer[c][9:2]) == expect_c[c]);
    end

    for (int k = 0; k < 2; k++) begin
      assert (gold.c_slot[k].word_next == gold.forward_pointer[k][9:2]);
      if (gold.p_chan[k] < 5'(CHANNELS)) begin
        assert (gray(gold.p_pointer[k][9:2]) == expect_c[gold.p_chan[k]]);
      end
      for (int j = 0; j < 2; j++) begin
        assert (gold.p_forward[k][j] == (gold.c_slot[j].active && gold.c_slot[j].chan == gold.p_chan[k]));
      end
    end

    if (!gold.p_used[0]) begin
      assert (gold.p_bytes[0] == '0);
    end
  end

`endif

endmodule
