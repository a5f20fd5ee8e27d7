// Receive schedule: an unused block always has a count of 0
module unused_block_check (
  input  logic                  step,
  input  logic                  rst,
  input  logic                  rate_b,
  input  logic [7:0]            slot_blocks,
  input  logic [79:0]           cal_used,
  input  logic [79:0][4:0]      cal_chan,
  input  logic [23:0]           chan_en,
  input  logic [23:0][17:0]     cm_next,
  input  logic [23:0][18:0]     period_in,
  input  logic [13:0]           engine_q_in,
  input  logic                  word_req,
  input  logic                  word_pstart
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

  // same reset as the extraction proof, every other input free
  logic rst_past = 1'b1;
  logic rst_at_rise = 1'b1;

  always_ff @(posedge step) begin
    rst_past <= rst;
    if (rising) begin
      rst_at_rise <= rst_past;
    end
  end

  always_comb begin
    if (!settled) begin
      assume (rst);
    end else if (!rst && rst_past) begin
      assume (rising && rst_at_rise);
    end
  end

  logic [1:0]      blk_used;
  logic [1:0][4:0] blk_count;

  gmp_sched #(.CHANNELS(24), .LIMITED(1'b0), .OWN_PERIOD(1'b0)) dut (
    .clk (clk), .rst (rst), .test_enable (1'b0),
    .rate_b, .slot_blocks, .cal_used, .cal_chan, .chan_en, .cm_next,
    .limit ('0), .flush (1'b0), .period_in, .engine_q_in, .engine_q (),
    .word_req, .word_pstart,
    .chan_p (), .chan_cm (), .chan_offset (), .blk_chan_ahead (),
    .blk_valid (), .blk_pstart (), .blk_used (blk_used), .blk_chan (),
    .blk_count (blk_count), .blk_bytes (), .blk_offset (), .chan_stop (),
    .blk_marks (), .period_error_evt ()
  );

  always_comb if (settled) begin
    assert (blk_used[0] || blk_count[0] == 5'd0);
    assert (blk_used[1] || blk_count[1] == 5'd0);
  end

endmodule
