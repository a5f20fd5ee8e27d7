// Four-state reset bench for the jabiru_gmp netlist
`timescale 1ns / 100fs

module xprop_tb;

  localparam realtime RESET_LENGTH = 100.0;
  localparam realtime WATCH = 2000.0;

  logic         lclk_a = 1'b0;
  logic         lclk_b = 1'b0;
  logic         sclk = 1'b0;
  logic         hclk = 1'b0;
  logic         tclk = 1'b0;
  logic         lrst_n = 1'b0;
  logic         srst_n = 1'b0;
  logic         hrst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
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

  always #0.4705 lclk_a = ~lclk_a;
  always #0.8 lclk_b = ~lclk_b;
  always #0.5555 sclk = ~sclk;
  always #2.0 hclk = ~hclk;
  always #5.0 tclk = ~tclk;

  // Control outputs: every output but the data buses and scan_out
  localparam int OUTPUTS = 12;

  function automatic string output_name(input int index);
    case (index)
      0:  return "ln_tx_valid";
      1:  return "ln_tx_jc_valid";
      2:  return "cl_in_tready";
      3:  return "cl_in_space";
      4:  return "cl_out_tvalid";
      5:  return "cl_out_tkeep";
      6:  return "cl_out_tdest";
      7:  return "cl_out_tlast";
      8:  return "cl_cn_valid";
      9:  return "ahb_hreadyout";
      10: return "ahb_hresp";
      default: return "ahb_irq";
    endcase
  endfunction

  function automatic logic [31:0] output_value(input int index);
    case (index)
      0:  return 32'(ln_tx_valid);
      1:  return 32'(ln_tx_jc_valid);
      2:  return 32'(cl_in_tready);
      3:  return cl_in_space;
      4:  return 32'(cl_out_tvalid);
      5:  return cl_out_tkeep;
      6:  return 32'(cl_out_tdest);
      7:  return 32'(cl_out_tlast);
      8:  return 32'(cl_cn_valid);
      9:  return 32'(ahb_hreadyout);
      10: return 32'(ahb_hresp);
      default: return 32'(ahb_irq);
    endcase
  endfunction

  realtime first_unknown [OUTPUTS];
  logic [31:0] unknown_value [OUTPUTS];

  initial begin
    realtime release_time;

    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1.0;
    end

    // All three resets together, for the minimum length
    #RESET_LENGTH;
    lrst_n = 1'b1;
    srst_n = 1'b1;
    hrst_n = 1'b1;
    release_time = $realtime;

    // Sample every 0.25 ns
    #0.0137;
    while ($realtime < release_time + WATCH) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (first_unknown[index] < 0.0 && $isunknown(output_value(index))) begin
          first_unknown[index] = $realtime;
          unknown_value[index] = output_value(index);
        end
      end
      #0.25;
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_unknown[index] < 0.0) begin
        $display("PASS %s %0h", output_name(index), output_value(index));
      end else begin
        $display("FAIL %s %0h X or Z %.2f ns after the resets were released", output_name(index),
                 unknown_value[index], first_unknown[index] - release_time);
      end
    end
    $finish;
  end

endmodule
