// Scan shift bench for the scan-inserted netlist of jabiru_gmp
`timescale 1ns / 100fs

module scan_shift_tb;

  // SHIFT_CYCLES and LINE_CLOCK_PIN, written for each netlist by scripts/scan_shift_sim.sh
  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int MARK_AT = 64;
  localparam logic [31:0] MARK = 32'hE2C4_9B17;
  localparam int WINDOW_FIRST = MARK_AT - 16;
  localparam int WINDOW_LAST = MARK_AT + 48;

  logic         lclk_a = 1'b0;
  logic         lclk_b = 1'b0;
  logic         sclk = 1'b0;
  logic         hclk = 1'b0;
  logic         tclk = 1'b0;
  logic         lrst_n = 1'b1;
  logic         srst_n = 1'b1;
  logic         hrst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         ln_tx_req = 1'b0;
  logic         ln_tx_pstart = 1'b0;
  wire          ln_tx_valid;
  wire  [255:0] ln_tx_data;
  wire          ln_tx_jc_valid;
  wire  [4:0]   ln_tx_jc_chan;
  wire  [17:0]  ln_tx_jc_cm;
  wire  [7:0]   ln_tx_jc_crc;
  logic         ln_rx_valid = 1'b0;
  logic         ln_rx_pstart = 1'b0;
  logic [255:0] ln_rx_data = '0;
  logic         ln_rx_jc_valid = 1'b0;
  logic [4:0]   ln_rx_jc_chan = '0;
  logic [17:0]  ln_rx_jc_cm = '0;
  logic [7:0]   ln_rx_jc_crc = '0;
  logic         cl_in_tvalid = 1'b0;
  wire          cl_in_tready;
  logic [255:0] cl_in_tdata = '0;
  logic [4:0]   cl_in_tdest = '0;
  wire  [31:0]  cl_in_space;
  wire          cl_out_tvalid;
  logic         cl_out_tready = 1'b1;
  wire  [255:0] cl_out_tdata;
  wire  [31:0]  cl_out_tkeep;
  wire  [4:0]   cl_out_tdest;
  wire          cl_out_tlast;
  wire          cl_cn_valid;
  wire  [4:0]   cl_cn_chan;
  wire  [17:0]  cl_cn_cm;
  wire  [25:0]  cl_cn_value;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          ahb_irq;

  jabiru_gmp dut (.*);

  // The functional clocks keep running, so any path past the test clock muxes shows up as lost or extra edges.
  always #0.4705 lclk_a = ~lclk_a;
  always #0.8 lclk_b = ~lclk_b;
  always #0.5555 sclk = ~sclk;
  always #2.0 hclk = ~hclk;

  // Shift pattern: 0101 with one 32-bit marker
  function automatic logic pattern(input int cycle);
    if (cycle >= MARK_AT && cycle < MARK_AT + 32) begin
      return MARK[cycle - MARK_AT];
    end
    return cycle[0];
  endfunction

  // Line clock edges at one line-domain flop
  int line_edges = 0;
  int tclk_edges = 0;

  always @(posedge `LINE_CLOCK_PIN) begin
    line_edges = line_edges + 1;
  end

  logic [CHAINS-1:0] captured [SHIFT_CYCLES];

  initial begin
    #20.0;
    line_edges = 0;

    // Shift, with scan_in set and scan_out read while tclk is low
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = {CHAINS{pattern(cycle)}};
      #5.0 tclk = 1'b1;
      tclk_edges = tclk_edges + 1;
      #5.0 tclk = 1'b0;
      captured[cycle] = scan_out;
    end

    // After posedge p, scan_out holds scan_in of posedge p - length + 1, inverted once per stage.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      logic inverted;
      found = 0;
      inverted = 1'b0;
      for (int length = 1; length <= SHIFT_CYCLES - WINDOW_LAST + 1 && found == 0; length++) begin
        logic straight;
        logic flipped;
        straight = 1'b1;
        flipped = 1'b1;
        for (int cycle = WINDOW_FIRST; cycle < WINDOW_LAST; cycle++) begin
          if (captured[cycle + length - 1][chain] !== pattern(cycle)) begin
            straight = 1'b0;
          end
          if (captured[cycle + length - 1][chain] !== ~pattern(cycle)) begin
            flipped = 1'b0;
          end
        end
        if (straight || flipped) begin
          found = length;
          inverted = flipped;
        end
      end
      $display("CHAIN %0d length %0d inverted %0d", chain, found, inverted);
    end

    $display("LINE_CLOCK edges %0d tclk %0d", line_edges, tclk_edges);
    $finish;
  end

endmodule
