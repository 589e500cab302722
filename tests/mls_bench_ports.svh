// Caprera-MLS bench ports

  // ports
  logic         cclk;
  logic         lclk_a;
  logic         lclk_b;
  logic         scan_clk;
  logic         crst_n;
  logic         lrst_n;
  logic         wr_valid;
  wire          wr_ready;
  logic [255:0] wr_data;
  logic [29:0]  wr_addr;
  logic         wr_last;
  logic         rd_valid;
  wire          rd_ready;
  logic [29:0]  rd_addr;
  logic [4:0]   rd_queue;
  wire          eg_valid;
  logic         eg_ready;
  wire  [255:0] eg_data;
  wire  [4:0]   eg_queue;
  wire          eg_last;
  wire          eg_error;
  logic         reg_req;
  wire          reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire  [31:0]  reg_rdata;
  wire  [511:0] tx_data;
  wire  [7:0]   tx_ctl;
  logic [511:0] rx_data;
  logic [7:0]   rx_ctl;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  caprera_mls dut (
    .cclk      (cclk),
    .lclk_a    (lclk_a),
    .lclk_b    (lclk_b),
    .scan_clk  (scan_clk),
    .crst_n    (crst_n),
    .lrst_n    (lrst_n),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_data   (wr_data),
    .wr_addr   (wr_addr),
    .wr_last   (wr_last),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_addr   (rd_addr),
    .rd_queue  (rd_queue),
    .eg_valid  (eg_valid),
    .eg_ready  (eg_ready),
    .eg_data   (eg_data),
    .eg_queue  (eg_queue),
    .eg_last   (eg_last),
    .eg_error  (eg_error),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .tx_data   (tx_data),
    .tx_ctl    (tx_ctl),
    .rx_data   (rx_data),
    .rx_ctl    (rx_ctl),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Hold every valid and request low and drive the data inputs to one value
  function automatic void hold_inputs(input logic data, input logic egress_ready);
    wr_valid = 1'b0;
    wr_data = {256{data}};
    wr_addr = {30{data}};
    wr_last = data;
    rd_valid = 1'b0;
    rd_addr = {30{data}};
    rd_queue = {5{data}};
    eg_ready = egress_ready;
    reg_req = 1'b0;
    reg_write = data;
    reg_addr = {12{data}};
    reg_wdata = {32{data}};
    rx_data = {512{data}};
    rx_ctl = '0;
    scan_in = {16{data}};
  endfunction
