// Caprera-MLS top level

module caprera_mls (
  // clocks and resets
  input  logic         cclk,
  input  logic         lclk_a,
  input  logic         lclk_b,
  input  logic         scan_clk,
  input  logic         crst_n,
  input  logic         lrst_n,

  // write cells
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [255:0] wr_data,
  input  logic [29:0]  wr_addr,
  input  logic         wr_last,

  // read requests
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [29:0]  rd_addr,
  input  logic [4:0]   rd_queue,

  // egress
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic [4:0]   eg_queue,
  output logic         eg_last,
  output logic         eg_error,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // link words
  output logic [511:0] tx_data,
  output logic [7:0]   tx_ctl,
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_ctl,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // body: clocks, resets, crossings, cclk units and the link-side core

endmodule
