// Cm and Cn per channel and period, for both directions. On transmit, a scan
// visits one channel a cycle and writes its entries back three cycles later:
// in the round that starts 32 cycles after a period start it sets the next Cm
// from the filtered Cn and the region fill, and in every round it tracks the
// bytes owed by a draining channel, closes its space flag once they are
// covered, announces the rest and then 0. The count pass rides one scan round
// and filters Cn from the TX count table. On receive, Cn follows the received
// Cm and reaches cl_cn_* through the RX Cm/Cn table.
module cm_cn #(
  parameter int CHANNELS = 32
) (
  input  logic                        l_clk,
  input  logic                        l_rst,
  input  logic                        s_clk,
  input  logic                        s_rst,
  input  logic                        s_l_ready,
  input  logic                        test_enable,

  // line copies of the channel settings
  input  logic [CHANNELS-1:0]         tx_en,
  input  logic [CHANNELS-1:0][2:0]    size_log2,
  input  logic [CHANNELS-1:0][25:0]   nominal,
  input  logic [CHANNELS-1:0]         drain,

  // TX schedule
  input  logic                        ln_tx_req,
  input  logic                        ln_tx_pstart,
  input  logic [CHANNELS-1:0][18:0]   tx_chan_p,
  input  logic [CHANNELS-1:0][17:0]   tx_chan_cm,
  input  logic [CHANNELS-1:0][12:0]   tx_chan_offset,
  input  logic [CHANNELS-1:0][12:0]   tx_limit,
  input  logic                        tx_blk_valid,
  input  logic                        tx_blk_pstart,
  input  logic [1:0]                  tx_blk_used,
  input  logic [1:0][4:0]             tx_blk_chan,
  input  logic [1:0][4:0]             tx_blk_count,
  input  logic [CHANNELS-1:0]         underflow_evt,

  output logic [CHANNELS-1:0][17:0]   tx_next_cm,
  output logic [CHANNELS-1:0]         tx_hold,
  output logic [CHANNELS-1:0]         tx_drained,
  output logic                        tx_period_toggle,

  // TX count table read port and the client's sweep flag
  input  logic                        tx_count_sweep,
  output logic                        tx_count_ren,
  output logic [4:0]                  tx_count_raddr,
  input  logic [45:0]                 tx_count_rdata,

  // TX Cm/Cn table write port
  output logic                        tx_cmcn_sweep,
  output logic                        tx_cmcn_wen,
  output logic [4:0]                  tx_cmcn_waddr,
  output logic [45:0]                 tx_cmcn_wdata,

  // RX schedule and status
  input  logic                        ln_rx_valid,
  input  logic                        ln_rx_pstart,
  input  logic [CHANNELS-1:0][17:0]   rx_chan_cm,
  input  logic [CHANNELS-1:0][17:0]   rx_period_bytes,
  input  logic [CHANNELS-1:0][7:0]    rx_jc_error_count,

  // RX count table write port
  output logic                        rx_count_sweep,
  output logic                        rx_count_wen,
  output logic [4:0]                  rx_count_waddr,
  output logic [45:0]                 rx_count_wdata,

  // RX Cm/Cn table, written on the line clock and read on the client clock
  output logic                        rx_cmcn_wen,
  output logic [4:0]                  rx_cmcn_waddr,
  output logic [45:0]                 rx_cmcn_wdata,
  output logic                        rx_cmcn_ren,
  output logic [4:0]                  rx_cmcn_raddr,
  input  logic [45:0]                 rx_cmcn_rdata,

  // Cn to the desynchronizer
  output logic                        cl_cn_valid,
  output logic [4:0]                  cl_cn_chan,
  output logic [17:0]                 cl_cn_cm,
  output logic [25:0]                 cl_cn_value
);

  // TX period start
  logic tx_pstart_q;

  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      tx_pstart_q <= 1'b0;
      tx_period_toggle <= 1'b0;
    end else begin
      tx_pstart_q <= ln_tx_req & ln_tx_pstart;
      if (tx_pstart_q) begin
        tx_period_toggle <= !tx_period_toggle;
      end
    end
  end

  // per-channel TX state
  logic [CHANNELS-1:0][25:0] cn;
  logic [CHANNELS-1:0][7:0]  fraction;
  logic [CHANNELS-1:0]       fraction_zero;
  logic [CHANNELS-1:0]       cm_live;
  logic [CHANNELS-1:0]       chan_cm_zero;
  logic [CHANNELS-1:0][18:0] owed;
  logic [CHANNELS-1:0]       owed_zero;
  logic [CHANNELS-1:0]       restart;
  logic [CHANNELS-1:0][18:0] owed_base;
  logic [CHANNELS-1:0][10:0] sent;
  logic [CHANNELS-1:0]       hold;
  logic [CHANNELS-1:0]       settled;
  logic [CHANNELS-1:0]       drained;
  logic [CHANNELS-1:0]       candidate;
  logic [CHANNELS-1:0]       drain_before;
  logic [CHANNELS-1:0]       underflow_period;
  logic [CHANNELS-1:0]       underflow_last;

  // Both go straight into synchronisers of other domains, so they leave
  // from flops to avoid glitches on the crossing. The space flag also stays
  // closed until the line copy of TX_EN is set and the calendar in force gives
  // the channel a P, because the client copy can come first and a channel
  // without P could never send a word. A draining channel that shows DRAINED
  // keeps it closed too, so a channel started with DRAIN set takes no word.
  // Such a channel shows DRAINED again only after its first visit has found
  // the region empty.
  logic [CHANNELS-1:0] placed;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_placed
    assign placed[c] = tx_en[c] && tx_chan_p[c] != '0;
  end

  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      tx_hold <= '1;
      tx_drained <= '0;
    end else begin
      tx_hold <= ((hold | drained) & drain) | ~placed;
      tx_drained <= drained & (drain | ~tx_en) & ~(tx_en & owed_zero);
    end
  end

  // The table flag rises at the period start and the announce round starts 32
  // cycles later, so each entry is written as its Cm is set.
  logic       announce_wait;
  logic [4:0] announce_count;
  logic       announce_start;
  logic       announce_round;
  logic [4:0] scan_chan;
  logic [4:0] scan_next;
  logic       scan_last;

  logic [CHANNELS-1:0] visit_hot;

  assign scan_last = 32'(scan_chan) == CHANNELS - 1;
  assign scan_next = scan_last ? 5'd0 : scan_chan + 5'd1;

  // The round restarts the scan at channel 0. A visit writes its entries back
  // at the end of its fourth cycle, so the start waits while channels 0 to 2
  // are still in flight, or the new visit would read a stale entry.
  assign announce_start = announce_wait && announce_count == 5'd31 && scan_chan > 5'd2;

  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      announce_wait <= 1'b0;
      announce_count <= '0;
      announce_round <= 1'b0;
      scan_chan <= '0;
      visit_hot <= CHANNELS'(1);
    end else begin
      if (tx_pstart_q) begin
        announce_wait <= 1'b1;
        announce_count <= '0;
      end else if (announce_start) begin
        announce_wait <= 1'b0;
      end else if (announce_wait && announce_count != 5'd31) begin
        announce_count <= announce_count + 5'd1;
      end

      if (announce_start) begin
        announce_round <= 1'b1;
        scan_chan <= '0;
        visit_hot <= CHANNELS'(1);
      end else begin
        if (scan_last) begin
          announce_round <= 1'b0;
          scan_chan <= '0;
          visit_hot <= CHANNELS'(1);
        end else begin
          scan_chan <= scan_chan + 5'd1;
          visit_hot <= visit_hot << 1;
        end
      end
    end
  end

  // The scan reads one entry of every table through one-hot AND-OR selects,
  // and the count pass takes its Cn and CH_NOMINAL from the same read.
  localparam int SCAN_BITS = 145;

  logic [CHANNELS-1:0][SCAN_BITS-1:0] scan_entry;
  logic [SCAN_BITS-1:0]               scan_read;
  logic [SCAN_BITS-1:0]               read_entry;
  logic                               read_valid;
  logic                               read_announce;
  logic [4:0]                         read_chan;
  logic [25:0]                        scan_cn;
  logic [25:0]                        scan_nominal;
  logic [7:0]                         scan_fraction;
  logic                               scan_fraction_zero;
  logic                               scan_cm_live;
  logic                               scan_chan_cm_zero;
  logic [2:0]                         scan_size_log2;
  logic [12:0]                        scan_limit;
  logic [12:0]                        scan_offset;
  logic [18:0]                        scan_owed;
  logic [10:0]                        scan_sent;
  logic [18:0]                        scan_p;
  logic                               scan_enabled;
  logic                               scan_drain;
  logic                               scan_underflow;
  logic                               scan_settled;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_scan_entry
    assign scan_entry[c] = {cn[c], nominal[c], fraction[c], fraction_zero[c], cm_live[c], chan_cm_zero[c],
                            size_log2[c], tx_limit[c], tx_chan_offset[c], owed_base[c], sent[c],
                            tx_chan_p[c], tx_en[c], drain[c], underflow_last[c], settled[c] | drained[c]};
  end

  always_comb begin
    scan_read = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      scan_read = scan_read | (scan_entry[c] & {SCAN_BITS{visit_hot[c]}});
    end
  end

  // The offset table already holds the end of the block that gmp_sched
  // registers with it, while that block's count reaches sent one edge later.
  // The visit therefore takes the count of the visited channel's blocks in
  // this cycle, and after a period start only those, so that the region fill
  // and the bytes owed describe the same instant.
  logic [1:0] visit_block;
  logic [5:0] visit_now;
  logic [5:0] read_now;
  logic       read_restart;

  assign visit_block[0] = tx_blk_valid && tx_blk_used[0] && tx_blk_chan[0] == scan_chan;
  assign visit_block[1] = tx_blk_valid && tx_blk_used[1] && tx_blk_chan[1] == scan_chan;
  assign visit_now = (visit_block[0] ? {1'b0, tx_blk_count[0]} : 6'd0)
                     + (visit_block[1] ? {1'b0, tx_blk_count[1]} : 6'd0);

  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      read_entry <= '0;
      read_valid <= 1'b0;
      read_announce <= 1'b0;
      read_chan <= '0;
      read_now <= '0;
      read_restart <= 1'b0;
    end else begin
      read_entry <= scan_read;
      read_valid <= 1'b1;
      read_announce <= announce_round;
      read_chan <= scan_chan;
      read_now <= visit_now;
      read_restart <= tx_blk_pstart;
    end
  end

  assign {scan_cn, scan_nominal, scan_fraction, scan_fraction_zero, scan_cm_live, scan_chan_cm_zero,
          scan_size_log2, scan_limit, scan_offset, scan_owed, scan_sent,
          scan_p, scan_enabled, scan_drain, scan_underflow, scan_settled} = read_entry;

  // scan visit, first sum
  logic [8:0]  fraction_sum;
  logic [18:0] whole;
  logic [12:0] region_bytes;
  logic [12:0] visit_fill;
  logic [19:0] visit_owed;
  logic [12:0] half_region;

  assign fraction_sum = {1'b0, scan_cn[7:0]} + {1'b0, scan_fraction_zero ? 8'd0 : scan_fraction};
  assign whole = {1'b0, scan_cn[25:8]} + {18'b0, fraction_sum[8]};
  assign region_bytes = 13'(13'd32 << scan_size_log2);
  assign half_region = {1'b0, region_bytes[12:1]};
  assign visit_fill = scan_limit - scan_offset;
  assign visit_owed = {1'b0, scan_owed} - {9'b0, read_restart ? 11'd0 : scan_sent} - {14'b0, read_now};

  logic        v2_valid;
  logic        v2_announce;
  logic [4:0]  v2_chan;
  logic [18:0] v2_whole;
  logic [7:0]  v2_fraction;
  logic        v2_plus;
  logic        v2_minus;
  logic [12:0] v2_fill;
  logic [18:0] v2_owed;
  logic [17:0] v2_ceiling;
  logic        v2_enabled;
  logic        v2_drain;
  logic        v2_idle;
  logic        v2_underflow;
  logic [25:0] v2_cn;
  logic        v2_settled;
  logic [12:0] v2_half;
  logic        v2_no_period;

  // Region fill above three quarters adds a byte, below one quarter takes one.
  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      v2_valid <= 1'b0;
      v2_announce <= 1'b0;
      v2_chan <= '0;
      v2_whole <= '0;
      v2_fraction <= '0;
      v2_plus <= 1'b0;
      v2_minus <= 1'b0;
      v2_fill <= '0;
      v2_owed <= '0;
      v2_ceiling <= '0;
      v2_enabled <= 1'b0;
      v2_drain <= 1'b0;
      v2_idle <= 1'b0;
      v2_underflow <= 1'b0;
      v2_cn <= '0;
      v2_settled <= 1'b0;
      v2_half <= '0;
      v2_no_period <= 1'b0;
    end else begin
      v2_valid <= read_valid;
      v2_announce <= read_announce;
      v2_chan <= read_chan;
      v2_whole <= whole;
      v2_fraction <= fraction_sum[7:0];
      v2_plus <= visit_fill > region_bytes - {2'b0, region_bytes[12:2]};
      v2_minus <= visit_fill < {2'b0, region_bytes[12:2]};
      v2_fill <= visit_fill;
      v2_owed <= visit_owed[19] ? 19'd0 : visit_owed[18:0];
      v2_ceiling <= (scan_p > 19'h3FFFF) ? 18'h3FFFF : scan_p[17:0];
      v2_enabled <= scan_enabled;
      v2_drain <= scan_drain;
      v2_idle <= !scan_cm_live && scan_chan_cm_zero;
      v2_underflow <= scan_underflow;
      v2_cn <= scan_cn;
      v2_settled <= scan_settled;
      v2_half <= (scan_p < {6'b0, half_region}) ? scan_p[12:0] : half_region;
      v2_no_period <= scan_p == '0;
    end
  end

  // scan visit, announced Cm
  logic [18:0] cm_ceiling;
  logic [19:0] adjusted;
  logic [18:0] regular_cm;
  logic [19:0] leftover;
  logic [18:0] drain_cm;
  logic [17:0] announce_cm;
  logic        covered;
  logic        empty;

  assign cm_ceiling = {1'b0, v2_ceiling};
  assign adjusted = {1'b0, v2_whole} + {19'b0, v2_plus} - {19'b0, v2_minus};

  always_comb begin
    if (adjusted[19]) begin
      regular_cm = '0;
    end else if (adjusted[18:0] > cm_ceiling) begin
      regular_cm = cm_ceiling;
    end else begin
      regular_cm = adjusted[18:0];
    end
  end

  // A draining channel announces what its region holds beyond the bytes owed,
  // at most P a period, once the region covers them. That leftover may be 0
  // only when the space flag was already closed at the visit before, so that
  // no word can still land. Otherwise the channel announces part of its
  // regular Cm, at least 1 and at most half the region so that the region can
  // cover it, and its space flag opens again for those bytes.
  logic        drain_leftover;
  logic        reopen;
  logic        above_half;
  logic        regular_zero;
  logic [17:0] step_cm;

  assign leftover = {7'b0, v2_fill} - {1'b0, v2_owed};
  assign covered = !leftover[19];
  assign drain_leftover = covered && (v2_settled || leftover[18:0] != '0);
  assign reopen = v2_announce && v2_enabled && v2_drain && !drain_leftover && !v2_no_period;

  always_comb begin
    if (leftover[19]) begin
      drain_cm = '0;
    end else if (leftover[18:0] > cm_ceiling) begin
      drain_cm = cm_ceiling;
    end else begin
      drain_cm = leftover[18:0];
    end
  end

  // Half the region is already limited to P, so a regular Cm at or below it
  // needs no clamp.
  assign above_half = !adjusted[19] && adjusted[18:0] > {6'b0, v2_half};
  assign regular_zero = adjusted[19] || adjusted[18:0] == '0;

  always_comb begin
    if (above_half) begin
      step_cm = {5'b0, v2_half};
    end else if (regular_zero) begin
      step_cm = {17'b0, !v2_no_period};
    end else begin
      step_cm = adjusted[17:0];
    end
  end

  always_comb begin
    if (!v2_enabled) begin
      announce_cm = '0;
    end else if (v2_drain && drain_leftover) begin
      announce_cm = drain_cm[17:0];
    end else if (v2_drain) begin
      announce_cm = step_cm;
    end else begin
      announce_cm = regular_cm[17:0];
    end
  end

  // The bytes owed after this visit are selected alongside the Cm, from sums
  // that do not wait for the clamps. Within the limits the drain Cm plus the
  // bytes owed is just the fill.
  logic [18:0] owed_ceiling;
  logic [18:0] owed_adjusted;
  logic [18:0] owed_half;
  logic [18:0] owed_least;
  logic [18:0] regular_owed;
  logic [18:0] drain_owed;
  logic [18:0] step_owed;
  logic [18:0] next_owed;

  assign owed_ceiling = v2_owed + cm_ceiling;
  assign owed_adjusted = v2_owed + v2_whole + {18'b0, v2_plus} - {18'b0, v2_minus};
  assign owed_half = v2_owed + {6'b0, v2_half};
  assign owed_least = v2_owed + {18'b0, !v2_no_period};

  always_comb begin
    if (adjusted[19]) begin
      regular_owed = v2_owed;
    end else if (adjusted[18:0] > cm_ceiling) begin
      regular_owed = owed_ceiling;
    end else begin
      regular_owed = owed_adjusted;
    end
  end

  always_comb begin
    if (leftover[19]) begin
      drain_owed = v2_owed;
    end else if (leftover[18:0] > cm_ceiling) begin
      drain_owed = owed_ceiling;
    end else begin
      drain_owed = {6'b0, v2_fill};
    end
  end

  always_comb begin
    if (above_half) begin
      step_owed = owed_half;
    end else if (regular_zero) begin
      step_owed = owed_least;
    end else begin
      step_owed = owed_adjusted;
    end
  end

  always_comb begin
    if (!v2_announce || !v2_enabled) begin
      next_owed = v2_owed;
    end else if (v2_drain && drain_leftover) begin
      next_owed = drain_owed;
    end else if (v2_drain) begin
      next_owed = step_owed;
    end else begin
      next_owed = regular_owed;
    end
  end

  assign empty = v2_owed == '0 && v2_fill == '0 && v2_idle;

  // TX Cm/Cn table, written in the announce round
  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      tx_cmcn_sweep <= 1'b0;
    end else if (tx_pstart_q) begin
      tx_cmcn_sweep <= 1'b1;
    end else if (tx_cmcn_wen && 32'(tx_cmcn_waddr) == CHANNELS - 1) begin
      tx_cmcn_sweep <= 1'b0;
    end
  end

  logic        v3_valid;
  logic        v3_announce;
  logic [4:0]  v3_chan;
  logic [18:0] v3_owed;
  logic [7:0]  v3_fraction;
  logic        v3_close;
  logic        v3_reopen;
  logic        v3_empty;
  logic [17:0] v3_cm;

  (* keep *)
  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      tx_cmcn_wen <= 1'b0;
      tx_cmcn_waddr <= '0;
      tx_cmcn_wdata <= '0;
      v3_valid <= 1'b0;
      v3_owed <= '0;
      v3_fraction <= '0;
      v3_close <= 1'b0;
      v3_reopen <= 1'b0;
      v3_empty <= 1'b0;
    end else begin
      tx_cmcn_wen <= v2_announce;
      tx_cmcn_waddr <= v2_chan;
      tx_cmcn_wdata <= {drained[v2_chan] && (v2_drain || !v2_enabled), v2_underflow, v2_cn, announce_cm};
      v3_valid <= v2_valid;
      v3_owed <= next_owed;
      v3_fraction <= v2_drain ? 8'd0 : v2_fraction;
      v3_close <= v2_drain && covered && !reopen;
      v3_reopen <= reopen;
      v3_empty <= empty;
    end
  end

  // The entries take their own copy of the announced Cm and channel, so that
  // the table write registers can sit at the macro. The keep attribute stops
  // synthesis from merging the copies again.
  (* keep *)
  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      v3_announce <= 1'b0;
      v3_chan <= '0;
      v3_cm <= '0;
    end else begin
      v3_announce <= v2_announce;
      v3_chan <= v2_chan;
      v3_cm <= announce_cm;
    end
  end

  // count pass: after the client's sweep and our own table sweep
  // The pass issues each count read one cycle ahead of the scan visit of that
  // channel, so the count arrives with the channel's Cn in the read stage. It
  // starts only when the scan is about to wrap, and never in the announce
  // wait, because the round restart would break that order.
  logic       count_flag;
  logic       count_flag_before;
  logic       count_armed;
  logic       count_seen;
  logic       count_active;
  logic       count_begin;

  sync_cell #(.WIDTH(1), .STAGES(2)) u_count_flag_sync (
    .clk (l_clk),
    .d   (tx_count_sweep),
    .q   (count_flag)
  );

  assign count_begin = count_armed && count_seen && !count_flag && !count_flag_before
                       && !tx_cmcn_sweep && !announce_wait && scan_last;

  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      count_flag_before <= 1'b0;
      count_armed <= 1'b0;
      count_seen <= 1'b0;
      count_active <= 1'b0;
    end else begin
      count_flag_before <= count_flag;
      if (tx_pstart_q) begin
        count_armed <= 1'b1;
        count_seen <= 1'b0;
        count_active <= 1'b0;
      end else if (count_active) begin
        if (count_flag || 32'(scan_next) == CHANNELS - 1) begin
          count_active <= 1'b0;
        end
      end else if (count_armed) begin
        if (count_flag) begin
          count_seen <= 1'b1;
        end else if (count_begin) begin
          count_armed <= 1'b0;
          count_active <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      tx_count_ren <= 1'b0;
      tx_count_raddr <= '0;
    end else begin
      tx_count_ren <= (count_active && !count_flag) || count_begin;
      tx_count_raddr <= scan_next;
    end
  end

  // Cn filter
  // The arithmetic shift of (count x 256 - Cn) by 4 equals count x 16 minus
  // Cn / 16 rounded up, so we add three terms in one carry chain.
  logic        b1_valid;
  logic [26:0] count_filtered;
  logic        b2_valid;
  logic        b2_drain;
  logic [4:0]  b2_chan;
  logic [26:0] b2_filtered;
  logic [25:0] b2_low;
  logic [25:0] b2_high;
  logic [25:0] cn_update;
  logic        b3_valid;
  logic        b3_drain;
  logic [4:0]  b3_chan;
  logic [25:0] b3_cn;

  assign count_filtered = {5'b0, tx_count_rdata[17:0], 4'b0} + {1'b0, scan_cn}
                          - {5'b0, scan_cn[25:4]} - {26'b0, scan_cn[3:0] != '0};

  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b2_drain <= 1'b0;
      b2_chan <= '0;
      b2_filtered <= '0;
      b2_low <= '0;
      b2_high <= '0;
    end else begin
      b1_valid <= tx_count_ren;
      b2_valid <= b1_valid && scan_enabled;
      b2_drain <= scan_drain;
      b2_chan <= read_chan;
      b2_filtered <= count_filtered;
      b2_low <= scan_nominal - {10'b0, scan_nominal[25:10]};
      b2_high <= scan_nominal + {10'b0, scan_nominal[25:10]};
    end
  end

  always_comb begin
    if (b2_filtered[26] || b2_filtered[25:0] < b2_low) begin
      cn_update = b2_low;
    end else if (b2_filtered[25:0] > b2_high) begin
      cn_update = b2_high;
    end else begin
      cn_update = b2_filtered[25:0];
    end
  end

  // The new Cn is registered once before it fans out to every entry.
  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      b3_valid <= 1'b0;
      b3_drain <= 1'b0;
      b3_chan <= '0;
      b3_cn <= '0;
    end else begin
      b3_valid <= b2_valid;
      b3_drain <= b2_drain;
      b3_chan <= b2_chan;
      b3_cn <= cn_update;
    end
  end

  // shared write data of the per-channel tables
  logic [26:0] cm_write;
  logic [18:0] owed_write;
  logic [25:0] cn_write;
  logic [1:0]  block_on;
  logic [5:0]  block_both;

  assign cm_write = l_rst ? 27'd0 : {v3_cm, v3_fraction, v3_cm != '0};
  assign owed_write = l_rst ? 19'd0 : v3_owed;
  assign cn_write = l_rst ? 26'd0 : b3_cn;
  assign block_on = {2{tx_blk_valid}} & tx_blk_used;
  assign block_both = {1'b0, tx_blk_count[0]} + {1'b0, tx_blk_count[1]};

  // Each table entry has its own clock gate, and its D input is the shared
  // write data with the clears of that channel folded in.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    logic       visit;
    logic       finish;
    logic       resume;
    logic       clear;
    logic       load_nominal;
    logic       cm_enable;
    logic       owed_enable;
    logic       cn_enable;
    logic       count_write;
    logic       cm_clk;
    logic       owed_clk;
    logic       cn_clk;
    logic [1:0] block_hit;
    logic [5:0] sent_now;

    assign visit = visit_hot[c];
    assign finish = v3_valid && v3_chan == 5'(c);
    assign resume = drain_before[c] && !drain[c];
    assign clear = l_rst || !tx_en[c];
    assign load_nominal = !tx_en[c] || resume;
    assign chan_cm_zero[c] = tx_chan_cm[c] == '0;

    // data positions sent between visits
    assign block_hit[0] = block_on[0] && tx_blk_chan[0] == 5'(c);
    assign block_hit[1] = block_on[1] && tx_blk_chan[1] == 5'(c);

    always_comb begin
      case (block_hit)
        2'b01:   sent_now = {1'b0, tx_blk_count[0]};
        2'b10:   sent_now = {1'b0, tx_blk_count[1]};
        2'b11:   sent_now = block_both;
        default: sent_now = '0;
      endcase
    end

    // The first block of every period restarts the count, and the next visit
    // takes the Cm in force as the bytes owed. After an early or late period
    // start the stored bytes owed are off by the positions cut off or added.
    // A visit counts the blocks of its own cycle itself.
    always_ff @(posedge l_clk) begin
      if (clear || visit) begin
        sent[c] <= '0;
      end else if (tx_blk_pstart) begin
        sent[c] <= {5'b0, sent_now};
      end else begin
        sent[c] <= sent[c] + {5'b0, sent_now};
      end
    end

    always_ff @(posedge l_clk) begin
      if (clear || visit) begin
        restart[c] <= 1'b0;
      end else if (tx_blk_pstart) begin
        restart[c] <= 1'b1;
      end
    end

    // next Cm, carried fraction and a nonzero flag
    assign cm_enable = clear || (finish && v3_announce && !resume);

    clock_gate u_cm_gate (
      .clk         (l_clk),
      .enable      (cm_enable),
      .test_enable (test_enable),
      .gclk        (cm_clk)
    );

    always_ff @(posedge cm_clk) begin
      {tx_next_cm[c], fraction[c], cm_live[c]} <= tx_en[c] ? cm_write : 27'd0;
    end

    // A resume zeroes the fraction through this flag until the next write.
    always_ff @(posedge l_clk) begin
      if (clear || cm_enable) begin
        fraction_zero[c] <= 1'b0;
      end else if (resume) begin
        fraction_zero[c] <= 1'b1;
      end
    end

    // bytes owed, read as 0 while the flag is set
    assign owed_enable = l_rst || (finish && tx_en[c]);

    always_ff @(posedge l_clk) begin
      if (clear) begin
        owed_zero[c] <= 1'b1;
      end else if (finish) begin
        owed_zero[c] <= 1'b0;
      end
    end

    clock_gate u_owed_gate (
      .clk         (l_clk),
      .enable      (owed_enable),
      .test_enable (test_enable),
      .gclk        (owed_clk)
    );

    always_ff @(posedge owed_clk) begin
      owed[c] <= owed_write;
    end

    // bytes owed as the scan reads them
    always_comb begin
      if (restart[c] || tx_blk_pstart) begin
        owed_base[c] = {1'b0, tx_chan_cm[c]};
      end else if (owed_zero[c]) begin
        owed_base[c] = '0;
      end else begin
        owed_base[c] = owed[c];
      end
    end

    // filtered Cn
    // The filter result is three cycles old when it is written. We drop it
    // for a channel that was disabled at the read, whose CH_NOMINAL may not
    // have been loaded yet, and for one that has resumed since, which must
    // keep the CH_NOMINAL that the resume loaded.
    assign count_write = b3_valid && b3_chan == 5'(c) && (drain[c] || !b3_drain);
    assign cn_enable = l_rst || load_nominal || count_write;

    clock_gate u_cn_gate (
      .clk         (l_clk),
      .enable      (cn_enable),
      .test_enable (test_enable),
      .gclk        (cn_clk)
    );

    always_ff @(posedge cn_clk) begin
      cn[c] <= (load_nominal && !l_rst) ? nominal[c] : cn_write;
    end

    always_ff @(posedge l_clk) begin
      if (l_rst) begin
        drain_before[c] <= 1'b0;
        hold[c] <= 1'b0;
        settled[c] <= 1'b0;
        candidate[c] <= 1'b0;
        drained[c] <= 1'b0;
      end else begin
        drain_before[c] <= drain[c];

        // Only a visit that read the drain bit may close the space flag. One
        // that saw it later has announced a regular Cm that its covered
        // compare leaves out.
        if (!drain[c]) begin
          hold[c] <= 1'b0;
        end else if (finish && v3_reopen) begin
          hold[c] <= 1'b0;
        end else if (finish && v3_close) begin
          hold[c] <= 1'b1;
        end

        // A flag that was already closed at the previous visit has been closed
        // for at least a scan round at the next one. That is longer than a
        // word takes from acceptance to the pointer crossing, so no word can
        // still land. The scan also counts a drained channel as settled,
        // since its flag stays closed.
        if (!drain[c]) begin
          settled[c] <= 1'b0;
        end else if (finish) begin
          settled[c] <= hold[c] && !v3_reopen;
        end

        // A channel started with DRAIN set keeps DRAINED only while its
        // region is empty.
        if (!tx_en[c]) begin
          candidate[c] <= 1'b1;
          drained[c] <= 1'b1;
        end else if (!drain[c]) begin
          candidate[c] <= 1'b0;
          drained[c] <= 1'b0;
        end else if (finish) begin
          candidate[c] <= hold[c] && v3_empty;
          drained[c] <= v3_empty && (drained[c] || (candidate[c] && hold[c]));
        end
      end
    end

    always_ff @(posedge l_clk) begin
      if (l_rst) begin
        underflow_period[c] <= 1'b0;
        underflow_last[c] <= 1'b0;
      end else if (tx_pstart_q) begin
        underflow_period[c] <= underflow_evt[c];
        underflow_last[c] <= underflow_period[c] || underflow_evt[c];
      end else if (underflow_evt[c]) begin
        underflow_period[c] <= 1'b1;
      end
    end
  end

  // RX pass: the flag rises at the period start, and 32 cycles later one
  // channel a cycle has its Cn filtered and both table entries written.
  logic       rx_pstart_q;
  logic       rx_wait;
  logic [4:0] rx_wait_count;
  logic       rx_active;
  logic [4:0] rx_chan;

  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      rx_pstart_q <= 1'b0;
      rx_wait <= 1'b0;
      rx_wait_count <= '0;
      rx_active <= 1'b0;
      rx_chan <= '0;
      rx_count_sweep <= 1'b0;
    end else begin
      rx_pstart_q <= ln_rx_valid & ln_rx_pstart;
      if (rx_pstart_q) begin
        rx_wait <= 1'b1;
        rx_wait_count <= '0;
        rx_active <= 1'b0;
        rx_count_sweep <= 1'b1;
      end else if (rx_wait) begin
        rx_wait_count <= rx_wait_count + 5'd1;
        if (rx_wait_count == 5'd31) begin
          rx_wait <= 1'b0;
          rx_active <= 1'b1;
          rx_chan <= '0;
        end
      end else if (rx_active) begin
        rx_active <= (32'(rx_chan) != CHANNELS - 1);
        rx_chan <= rx_chan + 5'd1;
      end else if (rx_cmcn_wen && !rx_count_wen) begin
        rx_count_sweep <= 1'b0;
      end
    end
  end

  // RX Cn filter, in two cycles. The count table entry is written in the
  // first and the Cm/Cn entry in the second, which also reads its Cm back
  // from the count table's write data. The channel's own Cn entry follows
  // one cycle later from the Cm/Cn write data.
  logic [CHANNELS-1:0][25:0] rx_cn;
  logic [CHANNELS-1:0]       rx_live;
  logic [17:0]               rx_cm_now;
  logic [25:0]               rx_cn_now;
  logic                      rx_live_now;
  logic [7:0]                rx_errors_now;
  logic [17:0]               rx_bytes_now;

  always_comb begin
    rx_cm_now = '0;
    rx_cn_now = '0;
    rx_live_now = 1'b0;
    rx_errors_now = '0;
    rx_bytes_now = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (rx_chan == 5'(c)) begin
        rx_cm_now = rx_cm_now | rx_chan_cm[c];
        rx_cn_now = rx_cn_now | rx_cn[c];
        rx_live_now = rx_live_now | rx_live[c];
        rx_errors_now = rx_errors_now | rx_jc_error_count[c];
        rx_bytes_now = rx_bytes_now | rx_period_bytes[c];
      end
    end
  end

  logic [25:0] rx_cn_read;
  logic        rx_live_read;

  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      rx_count_wen <= 1'b0;
      rx_count_waddr <= '0;
      rx_count_wdata <= '0;
      rx_cn_read <= '0;
      rx_live_read <= 1'b0;
    end else begin
      rx_count_wen <= rx_active;
      rx_count_waddr <= rx_chan;
      rx_count_wdata <= {2'b0, rx_cm_now, rx_errors_now, rx_bytes_now};
      rx_cn_read <= rx_cn_now;
      rx_live_read <= rx_live_now;
    end
  end

  logic [17:0] rx_cm_read;
  logic [26:0] rx_filtered;
  logic [25:0] rx_cn_new;

  // As on transmit, the shift of (Cm x 256 - Cn) by 3 is Cm x 32 minus Cn / 8
  // rounded up, which takes one carry chain.
  assign rx_cm_read = rx_count_wdata[43:26];
  assign rx_filtered = {4'b0, rx_cm_read, 5'b0} + {1'b0, rx_cn_read}
                       - {4'b0, rx_cn_read[25:3]} - {26'b0, rx_cn_read[2:0] != '0};

  // The filter also runs on a Cm of 0 and while RX_EN is low, so Cn decays
  // towards 0 and restarts from Cm x 256 only when Cm leaves 0.
  always_comb begin
    if (!rx_live_read && rx_cm_read != '0) begin
      rx_cn_new = {rx_cm_read, 8'b0};
    end else begin
      rx_cn_new = rx_filtered[25:0];
    end
  end

  always_ff @(posedge l_clk) begin
    if (l_rst) begin
      rx_cmcn_wen <= 1'b0;
      rx_cmcn_waddr <= '0;
      rx_cmcn_wdata <= '0;
    end else begin
      rx_cmcn_wen <= rx_count_wen;
      rx_cmcn_waddr <= rx_count_waddr;
      rx_cmcn_wdata <= {2'b0, rx_cn_new, rx_cm_read};
    end
  end

  logic [26:0] rx_write;

  assign rx_write = l_rst ? 27'd0 : {rx_cmcn_wdata[43:18], rx_cmcn_wdata[17:0] != '0};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_rx_chan
    logic rx_clk;

    clock_gate u_rx_gate (
      .clk         (l_clk),
      .enable      (l_rst || (rx_cmcn_wen && rx_cmcn_waddr == 5'(c))),
      .test_enable (test_enable),
      .gclk        (rx_clk)
    );

    always_ff @(posedge rx_clk) begin
      {rx_cn[c], rx_live[c]} <= rx_write;
    end
  end

  // client side: read the RX Cm/Cn table once its sweep is over
  logic rx_flag_sync;
  logic rx_flag_before;
  logic cn_active;
  logic [4:0] cn_chan;
  logic cn_read;
  logic [4:0] cn_read_chan;

  sync_cell #(.WIDTH(1), .STAGES(2)) u_rx_flag_sync (
    .clk (s_clk),
    .d   (rx_count_sweep),
    .q   (rx_flag_sync)
  );

  always_ff @(posedge s_clk) begin
    if (s_rst || !s_l_ready) begin
      rx_flag_before <= 1'b0;
      cn_active <= 1'b0;
      cn_chan <= '0;
    end else begin
      rx_flag_before <= rx_flag_sync;
      if (rx_flag_before && !rx_flag_sync) begin
        cn_active <= 1'b1;
        cn_chan <= '0;
      end else if (cn_active) begin
        cn_active <= (32'(cn_chan) != CHANNELS - 1);
        cn_chan <= cn_chan + 5'd1;
      end
    end
  end

  assign rx_cmcn_ren = cn_active;
  assign rx_cmcn_raddr = cn_chan;

  always_ff @(posedge s_clk) begin
    if (s_rst || !s_l_ready) begin
      cn_read <= 1'b0;
      cn_read_chan <= '0;
      cl_cn_valid <= 1'b0;
      cl_cn_chan <= '0;
      cl_cn_cm <= '0;
      cl_cn_value <= '0;
    end else begin
      cn_read <= cn_active;
      cn_read_chan <= cn_chan;
      cl_cn_valid <= cn_read;
      cl_cn_chan <= cn_read ? cn_read_chan : 5'd0;
      cl_cn_cm <= cn_read ? rx_cmcn_rdata[17:0] : 18'd0;
      cl_cn_value <= cn_read ? rx_cmcn_rdata[43:18] : 26'd0;
    end
  end

endmodule
