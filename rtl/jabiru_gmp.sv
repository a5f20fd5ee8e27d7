// Jabiru-GMP top level
module jabiru_gmp #(
  parameter int CHANNELS = 32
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

endmodule
