// Jabiru-GMP top level
module jabiru_gmp #(
  parameter int CHANNELS = 24
) (
  // clocks and resets
  input  logic                 lclk_a,
  input  logic                 lclk_b,
  input  logic                 sclk,
  input  logic                 hclk,
  input  logic                 tclk,
  input  logic                 lrst_n,
  input  logic                 srst_n,
  input  logic                 hrst_n,

  // test
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,

  // framer transmit
  input  logic                 ln_tx_req,
  input  logic                 ln_tx_pstart,
  output logic                 ln_tx_valid,
  output logic [255:0]         ln_tx_data,
  output logic                 ln_tx_jc_valid,
  output logic [4:0]           ln_tx_jc_chan,
  output logic [17:0]          ln_tx_jc_cm,
  output logic [7:0]           ln_tx_jc_crc,

  // framer receive
  input  logic                 ln_rx_valid,
  input  logic                 ln_rx_pstart,
  input  logic [255:0]         ln_rx_data,
  input  logic                 ln_rx_jc_valid,
  input  logic [4:0]           ln_rx_jc_chan,
  input  logic [17:0]          ln_rx_jc_cm,
  input  logic [7:0]           ln_rx_jc_crc,

  // client ingress
  input  logic                 cl_in_tvalid,
  output logic                 cl_in_tready,
  input  logic [255:0]         cl_in_tdata,
  input  logic [4:0]           cl_in_tdest,
  output logic [CHANNELS-1:0]  cl_in_space,

  // client egress
  output logic                 cl_out_tvalid,
  input  logic                 cl_out_tready,
  output logic [255:0]         cl_out_tdata,
  output logic [31:0]          cl_out_tkeep,
  output logic [4:0]           cl_out_tdest,
  output logic                 cl_out_tlast,

  // Cn to the desynchronizer
  output logic                 cl_cn_valid,
  output logic [4:0]           cl_cn_chan,
  output logic [17:0]          cl_cn_cm,
  output logic [25:0]          cl_cn_value,

  // AHB-Lite slave
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic                 ahb_irq
);


  localparam int C = CHANNELS;

  // clocks
  logic lclk;
  logic s_clk;
  logic h_clk;
  logic ln_rate_b;
  logic ln_rate_active;

  line_clock_mux u_line_clock_mux (
    .lclk_a    (lclk_a),
    .lclk_b    (lclk_b),
    .tclk      (tclk),
    .test_mode (test_mode),
    .sel_b     (ln_rate_b),
    .lrst_n    (lrst_n),
    .hrst_n    (hrst_n),
    .lclk      (lclk),
    .active_b  (ln_rate_active)
  );

  test_clock_mux u_sclk_mux (
    .clk       (sclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .clk_out   (s_clk)
  );

  test_clock_mux u_hclk_mux (
    .clk       (hclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .clk_out   (h_clk)
  );

  // resets
  logic l_rst;
  logic s_rst;
  logic h_rst;

  reset_sync u_line_reset (
    .clk         (lclk),
    .rst_n_async (lrst_n),
    .test_mode   (test_mode),
    .rst         (l_rst)
  );

  reset_sync u_client_reset (
    .clk         (s_clk),
    .rst_n_async (srst_n),
    .test_mode   (test_mode),
    .rst         (s_rst)
  );

  reset_sync u_ahb_reset (
    .clk         (h_clk),
    .rst_n_async (hrst_n),
    .test_mode   (test_mode),
    .rst         (h_rst)
  );

  // The flush flags take one stage, one less than the pointers, so a pointer
  // that jumps in a reset is never seen before the flush.
  logic l_s_ready;
  logic s_l_ready;

  sync_cell #(.WIDTH(1), .STAGES(1)) u_client_ready_sync (
    .clk (lclk),
    .d   (!s_rst),
    .q   (l_s_ready)
  );

  sync_cell #(.WIDTH(1), .STAGES(1)) u_line_ready_sync (
    .clk (s_clk),
    .d   (!l_rst),
    .q   (s_l_ready)
  );

  // settings and status
  logic [7:0]             ln_slot_blocks;
  logic [79:0]            ln_cal_used;
  logic [79:0][4:0]       ln_cal_chan;
  logic [C-1:0]           ln_tx_en;
  logic [C-1:0]           ln_rx_en;
  logic [C-1:0][6:0]      ln_base;
  logic [C-1:0][2:0]      ln_size_log2;
  logic [C-1:0][25:0]     ln_nominal;
  logic [C-1:0]           ln_drain;
  logic [C-1:0]           cl_tx_en;
  logic [C-1:0]           cl_rx_en;
  logic [C-1:0][6:0]      cl_base;
  logic [C-1:0][2:0]      cl_size_log2;
  logic [C-1:0]           tx_drained;
  logic [C-1:0]           underflow_evt;
  logic [C-1:0]           rx_jc_error_evt;
  logic                   tx_period_error_evt;
  logic                   rx_period_error_evt;
  logic [C-1:0]           cl_rx_empty;
  logic [C-1:0]           overflow_evt;
  logic [C-1:0]           rx_overflow_evt;
  logic                   tx_cmcn_sweep;
  logic                   tx_cmcn_ren;
  logic [4:0]             tx_cmcn_raddr;
  logic [45:0]            tx_cmcn_rdata;
  logic                   rx_count_sweep;
  logic                   rx_count_ren;
  logic [4:0]             rx_count_raddr;
  logic [45:0]            rx_count_rdata;

  ahb_regs #(.CHANNELS(C)) u_ahb_regs (
    .h_clk               (h_clk),
    .h_rst               (h_rst),
    .l_clk               (lclk),
    .l_rst               (l_rst),
    .s_clk               (s_clk),
    .s_rst               (s_rst),
    .test_enable         (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_irq             (ahb_irq),
    .ln_rate_b           (ln_rate_b),
    .ln_slot_blocks      (ln_slot_blocks),
    .ln_cal_used         (ln_cal_used),
    .ln_cal_chan         (ln_cal_chan),
    .ln_tx_en            (ln_tx_en),
    .ln_rx_en            (ln_rx_en),
    .ln_base             (ln_base),
    .ln_size_log2        (ln_size_log2),
    .ln_nominal          (ln_nominal),
    .ln_drain            (ln_drain),
    .cl_tx_en            (cl_tx_en),
    .cl_rx_en            (cl_rx_en),
    .cl_base             (cl_base),
    .cl_size_log2        (cl_size_log2),
    .ln_drained          (tx_drained),
    .ln_underflow_evt    (underflow_evt),
    .ln_jc_error_evt     (rx_jc_error_evt),
    .ln_rx_overflow_evt  (rx_overflow_evt),
    .ln_period_error_evt (tx_period_error_evt || rx_period_error_evt),
    .ln_rate_active      (ln_rate_active),
    .cl_rx_empty         (cl_rx_empty),
    .cl_overflow_evt     (overflow_evt),
    .tx_cmcn_sweep       (tx_cmcn_sweep),
    .tx_cmcn_ren         (tx_cmcn_ren),
    .tx_cmcn_raddr       (tx_cmcn_raddr),
    .tx_cmcn_rdata       (tx_cmcn_rdata),
    .rx_count_sweep      (rx_count_sweep),
    .rx_count_ren        (rx_count_ren),
    .rx_count_raddr      (rx_count_raddr),
    .rx_count_rdata      (rx_count_rdata)
  );

  // transmit schedule
  logic [C-1:0][17:0]     tx_next_cm;
  logic [C-1:0][12:0]     tx_limit;
  logic [C-1:0][18:0]     tx_chan_p;
  logic [C-1:0][17:0]     tx_chan_cm;
  logic [C-1:0][12:0]     tx_chan_offset;
  logic                   tx_blk_valid;
  logic                   tx_blk_pstart;
  logic [1:0]             tx_blk_used;
  logic [1:0][4:0]        tx_blk_chan_ahead;
  logic [1:0][4:0]        tx_blk_chan;
  logic [1:0][4:0]        tx_blk_count;
  logic [1:0][4:0]        tx_blk_bytes;
  logic [1:0][12:0]       tx_blk_offset;
  logic [C-1:0]           tx_chan_stop;
  logic [1:0][15:0]       tx_blk_marks;
  logic [13:0]            tx_engine_q;

  gmp_sched #(.CHANNELS(C), .LIMITED(1'b1)) u_tx_sched (
    .clk              (lclk),
    .rst              (l_rst),
    .test_enable      (scan_en),
    .rate_b           (ln_rate_b),
    .slot_blocks      (ln_slot_blocks),
    .cal_used         (ln_cal_used),
    .cal_chan         (ln_cal_chan),
    .chan_en          (ln_tx_en),
    .cm_next          (tx_next_cm),
    .limit            (tx_limit),
    .flush            (!l_s_ready),
    .period_in        ('0),
    .engine_q_in      ('0),
    .engine_q         (tx_engine_q),
    .word_req         (ln_tx_req),
    .word_pstart      (ln_tx_pstart),
    .chan_p           (tx_chan_p),
    .chan_cm          (tx_chan_cm),
    .chan_offset      (tx_chan_offset),
    .blk_chan_ahead   (tx_blk_chan_ahead),
    .blk_valid        (tx_blk_valid),
    .blk_pstart       (tx_blk_pstart),
    .blk_used         (tx_blk_used),
    .blk_chan         (tx_blk_chan),
    .blk_count        (tx_blk_count),
    .blk_bytes        (tx_blk_bytes),
    .blk_offset       (tx_blk_offset),
    .chan_stop        (tx_chan_stop),
    .blk_marks        (tx_blk_marks),
    .period_error_evt (tx_period_error_evt)
  );

  // transmit datapath
  logic [C-1:0][7:0]      tx_wp_gray;
  logic [C-1:0][7:0]      tx_rp_gray;
  logic [1:0][3:0]        ingress_ren;
  logic [1:0][3:0][6:0]   ingress_raddr;
  logic [1:0][3:0][63:0]  ingress_rdata;
  logic                   ingress_wen;
  logic [6:0]             ingress_waddr;
  logic [255:0]           ingress_wdata;

  tx_pack #(.CHANNELS(C)) u_tx_pack (
    .clk           (lclk),
    .rst           (l_rst),
    .l_s_ready     (l_s_ready),
    .base          (ln_base),
    .size_log2     (ln_size_log2),
    .blk_chan_ahead (tx_blk_chan_ahead),
    .blk_valid     (tx_blk_valid),
    .blk_used      (tx_blk_used),
    .blk_chan      (tx_blk_chan),
    .blk_count     (tx_blk_count),
    .blk_bytes     (tx_blk_bytes),
    .blk_offset    (tx_blk_offset),
    .blk_marks     (tx_blk_marks),
    .wp_gray       (tx_wp_gray),
    .chan_offset   (tx_chan_offset),
    .limit         (tx_limit),
    .rp_gray       (tx_rp_gray),
    .fifo_ren      (ingress_ren),
    .fifo_raddr    (ingress_raddr),
    .fifo_rdata    (ingress_rdata),
    .ln_tx_valid   (ln_tx_valid),
    .ln_tx_data    (ln_tx_data),
    .underflow_evt (underflow_evt)
  );

  logic [C-1:0]           tx_hold;
  logic                   tx_period_toggle;
  logic                   tx_count_sweep;
  logic                   tx_count_wen;
  logic [4:0]             tx_count_waddr;
  logic [45:0]            tx_count_wdata;
  logic                   tx_count_ren;
  logic [4:0]             tx_count_raddr;
  logic [45:0]            tx_count_rdata;

  tx_ingress #(.CHANNELS(C)) u_tx_ingress (
    .clk             (s_clk),
    .rst             (s_rst),
    .s_l_ready       (s_l_ready),
    .test_enable     (scan_en),
    .cl_in_tvalid    (cl_in_tvalid),
    .cl_in_tready    (cl_in_tready),
    .cl_in_tdata     (cl_in_tdata),
    .cl_in_tdest     (cl_in_tdest),
    .cl_in_space     (cl_in_space),
    .tx_en           (cl_tx_en),
    .base            (cl_base),
    .size_log2       (cl_size_log2),
    .l_hold          (tx_hold),
    .rp_gray         (tx_rp_gray),
    .l_period_toggle (tx_period_toggle),
    .fifo_wen        (ingress_wen),
    .fifo_waddr      (ingress_waddr),
    .fifo_wdata      (ingress_wdata),
    .wp_gray         (tx_wp_gray),
    .count_sweep     (tx_count_sweep),
    .count_wen       (tx_count_wen),
    .count_waddr     (tx_count_waddr),
    .count_wdata     (tx_count_wdata),
    .overflow_evt    (overflow_evt)
  );

  // JC sideband
  logic [C-1:0][17:0]     rx_cm_next;
  logic [C-1:0][7:0]      rx_jc_error_count;

  jc_io #(.CHANNELS(C)) u_jc_io (
    .lclk              (lclk),
    .l_rst             (l_rst),
    .test_enable       (scan_en),
    .ln_tx_req         (ln_tx_req),
    .ln_tx_pstart      (ln_tx_pstart),
    .tx_next_cm        (tx_next_cm),
    .ln_tx_jc_valid    (ln_tx_jc_valid),
    .ln_tx_jc_chan     (ln_tx_jc_chan),
    .ln_tx_jc_cm       (ln_tx_jc_cm),
    .ln_tx_jc_crc      (ln_tx_jc_crc),
    .ln_rx_jc_valid    (ln_rx_jc_valid),
    .ln_rx_jc_chan     (ln_rx_jc_chan),
    .ln_rx_jc_cm       (ln_rx_jc_cm),
    .ln_rx_jc_crc      (ln_rx_jc_crc),
    .rx_cm_next        (rx_cm_next),
    .rx_jc_error_evt   (rx_jc_error_evt),
    .rx_jc_error_count (rx_jc_error_count)
  );

  // Receive schedule. It takes P from the transmit copy, which walks the same
  // calendar.
  logic [C-1:0][18:0]     rx_chan_p;
  logic [C-1:0][17:0]     rx_chan_cm;
  logic [C-1:0][12:0]     rx_chan_offset;
  logic                   rx_blk_valid;
  logic                   rx_blk_pstart;
  logic [1:0]             rx_blk_used;
  logic [1:0][4:0]        rx_blk_chan;
  logic [1:0][4:0]        rx_blk_chan_ahead;
  logic [1:0][4:0]        rx_blk_count;
  logic [1:0][4:0]        rx_blk_bytes;
  logic [1:0][12:0]       rx_blk_offset;
  logic [C-1:0]           rx_chan_stop;
  logic [1:0][15:0]       rx_blk_marks;

  gmp_sched #(.CHANNELS(C), .LIMITED(1'b0), .OWN_PERIOD(1'b0)) u_rx_sched (
    .clk              (lclk),
    .rst              (l_rst),
    .test_enable      (scan_en),
    .rate_b           (ln_rate_b),
    .slot_blocks      (ln_slot_blocks),
    .cal_used         (ln_cal_used),
    .cal_chan         (ln_cal_chan),
    .chan_en          (ln_rx_en),
    .cm_next          (rx_cm_next),
    .limit            ('0),
    .flush            (1'b0),
    .period_in        (tx_chan_p),
    .engine_q_in      (tx_engine_q),
    .engine_q         (),
    .word_req         (ln_rx_valid),
    .word_pstart      (ln_rx_pstart),
    .chan_p           (rx_chan_p),
    .chan_cm          (rx_chan_cm),
    .chan_offset      (rx_chan_offset),
    .blk_chan_ahead   (rx_blk_chan_ahead),
    .blk_valid        (rx_blk_valid),
    .blk_pstart       (rx_blk_pstart),
    .blk_used         (rx_blk_used),
    .blk_chan         (rx_blk_chan),
    .blk_count        (rx_blk_count),
    .blk_bytes        (rx_blk_bytes),
    .blk_offset       (rx_blk_offset),
    .chan_stop        (rx_chan_stop),
    .blk_marks        (rx_blk_marks),
    .period_error_evt (rx_period_error_evt)
  );

  // receive datapath
  logic [7:0]             egress_wen;
  logic [7:0][6:0]        egress_waddr;
  logic [7:0][63:0]       egress_wdata;
  logic [7:0]             egress_ren;
  logic [7:0][6:0]        egress_raddr;
  logic [7:0][63:0]       egress_rdata;
  logic                   rx_line_flush;
  logic [C-1:0][7:0]      rx_wp_gray;
  logic [C-1:0]           rx_held;
  logic [C-1:0]           rx_final_toggle;
  logic [C-1:0][7:0]      rx_final_word;
  logic [C-1:0][4:0]      rx_final_len;
  logic [127:0][3:0]      rx_row_map;
  logic                   rx_client_flush;
  logic [C-1:0][7:0]      rx_rp_gray;
  logic [C-1:0][17:0]     rx_period_bytes;

  rx_extract #(.CHANNELS(C)) u_rx_extract (
    .lclk            (lclk),
    .l_rst           (l_rst),
    .test_enable     (scan_en),
    .ln_base         (ln_base),
    .ln_size_log2    (ln_size_log2),
    .ln_rx_data      (ln_rx_data),
    .blk_pstart      (rx_blk_pstart),
    .blk_used        (rx_blk_used),
    .blk_chan        (rx_blk_chan),
    .blk_chan_ahead  (rx_blk_chan_ahead),
    .blk_count       (rx_blk_count),
    .rx_flush        (rx_chan_stop),
    .blk_marks       (rx_blk_marks),
    .eg_wen          (egress_wen),
    .eg_waddr        (egress_waddr),
    .eg_wdata        (egress_wdata),
    .rx_line_flush   (rx_line_flush),
    .rx_wp_gray      (rx_wp_gray),
    .rx_held         (rx_held),
    .rx_final_toggle (rx_final_toggle),
    .rx_final_word   (rx_final_word),
    .rx_final_len    (rx_final_len),
    .rx_row_map      (rx_row_map),
    .rx_client_flush (rx_client_flush),
    .rx_rp_gray      (rx_rp_gray),
    .rx_overflow_evt (rx_overflow_evt),
    .rx_period_bytes (rx_period_bytes)
  );

  rx_egress #(.CHANNELS(C)) u_rx_egress (
    .s_clk           (s_clk),
    .s_rst           (s_rst),
    .test_enable     (scan_en),
    .cl_rx_en        (cl_rx_en),
    .cl_base         (cl_base),
    .cl_size_log2    (cl_size_log2),
    .rx_line_flush   (rx_line_flush),
    .rx_wp_gray      (rx_wp_gray),
    .rx_held         (rx_held),
    .rx_final_toggle (rx_final_toggle),
    .rx_final_word   (rx_final_word),
    .rx_final_len    (rx_final_len),
    .rx_row_map      (rx_row_map),
    .rx_client_flush (rx_client_flush),
    .rx_rp_gray      (rx_rp_gray),
    .eg_ren          (egress_ren),
    .eg_raddr        (egress_raddr),
    .eg_rdata        (egress_rdata),
    .cl_out_tvalid   (cl_out_tvalid),
    .cl_out_tready   (cl_out_tready),
    .cl_out_tdata    (cl_out_tdata),
    .cl_out_tkeep    (cl_out_tkeep),
    .cl_out_tdest    (cl_out_tdest),
    .cl_out_tlast    (cl_out_tlast),
    .cl_rx_empty     (cl_rx_empty)
  );

  // Cm and Cn
  logic                   rx_count_wen;
  logic [4:0]             rx_count_waddr;
  logic [45:0]            rx_count_wdata;
  logic                   tx_cmcn_wen;
  logic [4:0]             tx_cmcn_waddr;
  logic [45:0]            tx_cmcn_wdata;
  logic                   rx_cmcn_wen;
  logic [4:0]             rx_cmcn_waddr;
  logic [45:0]            rx_cmcn_wdata;
  logic                   rx_cmcn_ren;
  logic [4:0]             rx_cmcn_raddr;
  logic [45:0]            rx_cmcn_rdata;

  cm_cn #(.CHANNELS(C)) u_cm_cn (
    .l_clk             (lclk),
    .l_rst             (l_rst),
    .s_clk             (s_clk),
    .s_rst             (s_rst),
    .s_l_ready         (s_l_ready),
    .test_enable       (scan_en),
    .tx_en             (ln_tx_en),
    .size_log2         (ln_size_log2),
    .nominal           (ln_nominal),
    .drain             (ln_drain),
    .ln_tx_req         (ln_tx_req),
    .ln_tx_pstart      (ln_tx_pstart),
    .tx_chan_p         (tx_chan_p),
    .tx_chan_cm        (tx_chan_cm),
    .tx_chan_offset    (tx_chan_offset),
    .tx_limit          (tx_limit),
    .tx_blk_valid      (tx_blk_valid),
    .tx_blk_pstart     (tx_blk_pstart),
    .tx_blk_used       (tx_blk_used),
    .tx_blk_chan       (tx_blk_chan),
    .tx_blk_count      (tx_blk_count),
    .underflow_evt     (underflow_evt),
    .tx_next_cm        (tx_next_cm),
    .tx_hold           (tx_hold),
    .tx_drained        (tx_drained),
    .tx_period_toggle  (tx_period_toggle),
    .tx_count_sweep    (tx_count_sweep),
    .tx_count_ren      (tx_count_ren),
    .tx_count_raddr    (tx_count_raddr),
    .tx_count_rdata    (tx_count_rdata),
    .tx_cmcn_sweep     (tx_cmcn_sweep),
    .tx_cmcn_wen       (tx_cmcn_wen),
    .tx_cmcn_waddr     (tx_cmcn_waddr),
    .tx_cmcn_wdata     (tx_cmcn_wdata),
    .ln_rx_valid       (ln_rx_valid),
    .ln_rx_pstart      (ln_rx_pstart),
    .rx_chan_cm        (rx_chan_cm),
    .rx_period_bytes   (rx_period_bytes),
    .rx_jc_error_count (rx_jc_error_count),
    .rx_count_sweep    (rx_count_sweep),
    .rx_count_wen      (rx_count_wen),
    .rx_count_waddr    (rx_count_waddr),
    .rx_count_wdata    (rx_count_wdata),
    .rx_cmcn_wen       (rx_cmcn_wen),
    .rx_cmcn_waddr     (rx_cmcn_waddr),
    .rx_cmcn_wdata     (rx_cmcn_wdata),
    .rx_cmcn_ren       (rx_cmcn_ren),
    .rx_cmcn_raddr     (rx_cmcn_raddr),
    .rx_cmcn_rdata     (rx_cmcn_rdata),
    .cl_cn_valid       (cl_cn_valid),
    .cl_cn_chan        (cl_cn_chan),
    .cl_cn_cm          (cl_cn_cm),
    .cl_cn_value       (cl_cn_value)
  );

  // ingress FIFO: every client word goes to both rows at one address

  sram_128x64 u_ingress_r0_c0 (
    .wclk  (s_clk),
    .wen   (ingress_wen),
    .waddr (ingress_waddr),
    .wdata (ingress_wdata[63:0]),
    .rclk  (lclk),
    .ren   (ingress_ren[0][0]),
    .raddr (ingress_raddr[0][0]),
    .rdata (ingress_rdata[0][0])
  );

  sram_128x64 u_ingress_r0_c1 (
    .wclk  (s_clk),
    .wen   (ingress_wen),
    .waddr (ingress_waddr),
    .wdata (ingress_wdata[127:64]),
    .rclk  (lclk),
    .ren   (ingress_ren[0][1]),
    .raddr (ingress_raddr[0][1]),
    .rdata (ingress_rdata[0][1])
  );

  sram_128x64 u_ingress_r0_c2 (
    .wclk  (s_clk),
    .wen   (ingress_wen),
    .waddr (ingress_waddr),
    .wdata (ingress_wdata[191:128]),
    .rclk  (lclk),
    .ren   (ingress_ren[0][2]),
    .raddr (ingress_raddr[0][2]),
    .rdata (ingress_rdata[0][2])
  );

  sram_128x64 u_ingress_r0_c3 (
    .wclk  (s_clk),
    .wen   (ingress_wen),
    .waddr (ingress_waddr),
    .wdata (ingress_wdata[255:192]),
    .rclk  (lclk),
    .ren   (ingress_ren[0][3]),
    .raddr (ingress_raddr[0][3]),
    .rdata (ingress_rdata[0][3])
  );

  sram_128x64 u_ingress_r1_c0 (
    .wclk  (s_clk),
    .wen   (ingress_wen),
    .waddr (ingress_waddr),
    .wdata (ingress_wdata[63:0]),
    .rclk  (lclk),
    .ren   (ingress_ren[1][0]),
    .raddr (ingress_raddr[1][0]),
    .rdata (ingress_rdata[1][0])
  );

  sram_128x64 u_ingress_r1_c1 (
    .wclk  (s_clk),
    .wen   (ingress_wen),
    .waddr (ingress_waddr),
    .wdata (ingress_wdata[127:64]),
    .rclk  (lclk),
    .ren   (ingress_ren[1][1]),
    .raddr (ingress_raddr[1][1]),
    .rdata (ingress_rdata[1][1])
  );

  sram_128x64 u_ingress_r1_c2 (
    .wclk  (s_clk),
    .wen   (ingress_wen),
    .waddr (ingress_waddr),
    .wdata (ingress_wdata[191:128]),
    .rclk  (lclk),
    .ren   (ingress_ren[1][2]),
    .raddr (ingress_raddr[1][2]),
    .rdata (ingress_rdata[1][2])
  );

  sram_128x64 u_ingress_r1_c3 (
    .wclk  (s_clk),
    .wen   (ingress_wen),
    .waddr (ingress_waddr),
    .wdata (ingress_wdata[255:192]),
    .rclk  (lclk),
    .ren   (ingress_ren[1][3]),
    .raddr (ingress_raddr[1][3]),
    .rdata (ingress_rdata[1][3])
  );

  // egress FIFO

  sram_128x64 u_egress_r0_c0 (
    .wclk  (lclk),
    .wen   (egress_wen[0]),
    .waddr (egress_waddr[0]),
    .wdata (egress_wdata[0]),
    .rclk  (s_clk),
    .ren   (egress_ren[0]),
    .raddr (egress_raddr[0]),
    .rdata (egress_rdata[0])
  );

  sram_128x64 u_egress_r0_c1 (
    .wclk  (lclk),
    .wen   (egress_wen[1]),
    .waddr (egress_waddr[1]),
    .wdata (egress_wdata[1]),
    .rclk  (s_clk),
    .ren   (egress_ren[1]),
    .raddr (egress_raddr[1]),
    .rdata (egress_rdata[1])
  );

  sram_128x64 u_egress_r0_c2 (
    .wclk  (lclk),
    .wen   (egress_wen[2]),
    .waddr (egress_waddr[2]),
    .wdata (egress_wdata[2]),
    .rclk  (s_clk),
    .ren   (egress_ren[2]),
    .raddr (egress_raddr[2]),
    .rdata (egress_rdata[2])
  );

  sram_128x64 u_egress_r0_c3 (
    .wclk  (lclk),
    .wen   (egress_wen[3]),
    .waddr (egress_waddr[3]),
    .wdata (egress_wdata[3]),
    .rclk  (s_clk),
    .ren   (egress_ren[3]),
    .raddr (egress_raddr[3]),
    .rdata (egress_rdata[3])
  );

  sram_128x64 u_egress_r1_c0 (
    .wclk  (lclk),
    .wen   (egress_wen[4]),
    .waddr (egress_waddr[4]),
    .wdata (egress_wdata[4]),
    .rclk  (s_clk),
    .ren   (egress_ren[4]),
    .raddr (egress_raddr[4]),
    .rdata (egress_rdata[4])
  );

  sram_128x64 u_egress_r1_c1 (
    .wclk  (lclk),
    .wen   (egress_wen[5]),
    .waddr (egress_waddr[5]),
    .wdata (egress_wdata[5]),
    .rclk  (s_clk),
    .ren   (egress_ren[5]),
    .raddr (egress_raddr[5]),
    .rdata (egress_rdata[5])
  );

  sram_128x64 u_egress_r1_c2 (
    .wclk  (lclk),
    .wen   (egress_wen[6]),
    .waddr (egress_waddr[6]),
    .wdata (egress_wdata[6]),
    .rclk  (s_clk),
    .ren   (egress_ren[6]),
    .raddr (egress_raddr[6]),
    .rdata (egress_rdata[6])
  );

  sram_128x64 u_egress_r1_c3 (
    .wclk  (lclk),
    .wen   (egress_wen[7]),
    .waddr (egress_waddr[7]),
    .wdata (egress_wdata[7]),
    .rclk  (s_clk),
    .ren   (egress_ren[7]),
    .raddr (egress_raddr[7]),
    .rdata (egress_rdata[7])
  );

  // Per-channel tables
  // The macros are not cleared by a reset, so every entry has a flag, kept by
  // its writer and cleared with the writer's side of the table, and a read
  // of an entry that no sweep has written since returns 0. The flags change
  // only in a reset or in a sweep, when the reader holds off as it does for
  // the macro itself.
  logic [45:0]  tx_count_macro_rdata;
  logic [45:0]  tx_cmcn_macro_rdata;
  logic [45:0]  rx_cmcn_macro_rdata;
  logic [45:0]  rx_count_macro_rdata;
  logic [C-1:0] tx_count_written;
  logic [C-1:0] tx_cmcn_written;
  logic [C-1:0] rx_cmcn_written;
  logic [C-1:0] rx_count_written;
  logic         tx_count_read_written;
  logic         tx_cmcn_read_written;
  logic         rx_cmcn_read_written;
  logic         rx_count_read_written;

  // written flags, transmit count on the client side
  always_ff @(posedge s_clk) begin
    if (s_rst || !s_l_ready) begin
      tx_count_written <= '0;
    end else begin
      for (int c = 0; c < C; c++) begin
        if (tx_count_wen && tx_count_waddr == 5'(c)) begin
          tx_count_written[c] <= 1'b1;
        end
      end
    end
  end

  // written flags, line side
  always_ff @(posedge lclk) begin
    if (l_rst) begin
      tx_cmcn_written <= '0;
      rx_cmcn_written <= '0;
      rx_count_written <= '0;
    end else begin
      for (int c = 0; c < C; c++) begin
        if (tx_cmcn_wen && tx_cmcn_waddr == 5'(c)) begin
          tx_cmcn_written[c] <= 1'b1;
        end
        if (rx_cmcn_wen && rx_cmcn_waddr == 5'(c)) begin
          rx_cmcn_written[c] <= 1'b1;
        end
        if (rx_count_wen && rx_count_waddr == 5'(c)) begin
          rx_count_written[c] <= 1'b1;
        end
      end
    end
  end

  // flags taken with each read
  always_ff @(posedge lclk) begin
    if (tx_count_ren) begin
      tx_count_read_written <= 32'(tx_count_raddr) < C && tx_count_written[tx_count_raddr];
    end
  end

  always_ff @(posedge h_clk) begin
    if (tx_cmcn_ren) begin
      tx_cmcn_read_written <= 32'(tx_cmcn_raddr) < C && tx_cmcn_written[tx_cmcn_raddr];
    end
  end

  always_ff @(posedge s_clk) begin
    if (rx_cmcn_ren) begin
      rx_cmcn_read_written <= 32'(rx_cmcn_raddr) < C && rx_cmcn_written[rx_cmcn_raddr];
    end
  end

  always_ff @(posedge h_clk) begin
    if (rx_count_ren) begin
      rx_count_read_written <= 32'(rx_count_raddr) < C && rx_count_written[rx_count_raddr];
    end
  end

  assign tx_count_rdata = tx_count_macro_rdata & {46{tx_count_read_written}};
  assign tx_cmcn_rdata = tx_cmcn_macro_rdata & {46{tx_cmcn_read_written}};
  assign rx_cmcn_rdata = rx_cmcn_macro_rdata & {46{rx_cmcn_read_written}};
  assign rx_count_rdata = rx_count_macro_rdata & {46{rx_count_read_written}};

  sram_32x46 u_tx_count (
    .wclk  (s_clk),
    .wen   (tx_count_wen),
    .waddr (tx_count_waddr),
    .wdata (tx_count_wdata),
    .rclk  (lclk),
    .ren   (tx_count_ren),
    .raddr (tx_count_raddr),
    .rdata (tx_count_macro_rdata)
  );

  sram_32x46 u_tx_cmcn (
    .wclk  (lclk),
    .wen   (tx_cmcn_wen),
    .waddr (tx_cmcn_waddr),
    .wdata (tx_cmcn_wdata),
    .rclk  (h_clk),
    .ren   (tx_cmcn_ren),
    .raddr (tx_cmcn_raddr),
    .rdata (tx_cmcn_macro_rdata)
  );

  sram_32x46 u_rx_cmcn (
    .wclk  (lclk),
    .wen   (rx_cmcn_wen),
    .waddr (rx_cmcn_waddr),
    .wdata (rx_cmcn_wdata),
    .rclk  (s_clk),
    .ren   (rx_cmcn_ren),
    .raddr (rx_cmcn_raddr),
    .rdata (rx_cmcn_macro_rdata)
  );

  sram_32x46 u_rx_count (
    .wclk  (lclk),
    .wen   (rx_count_wen),
    .waddr (rx_count_waddr),
    .wdata (rx_count_wdata),
    .rclk  (h_clk),
    .ren   (rx_count_ren),
    .raddr (rx_count_raddr),
    .rdata (rx_count_macro_rdata)
  );

  // Scan chains are stitched in synthesis, so the RTL holds the outputs low.
  assign scan_out = '0;

endmodule
