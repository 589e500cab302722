// SRAM wrapper, 64 x 256

module mls_sram_64x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         req,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic         rvalid,
  output logic [255:0] rdata
);

  logic         req_q;
  logic         we_q;
  logic [5:0]   addr_q;
  logic [255:0] wdata_q;
  logic         read_q;
  logic [255:0] rd_out;

  // register inputs beside the pin edge
  always_ff @(posedge clk) begin
    if (rst) req_q <= 1'b0;
    else req_q <= req;
  end

  always_ff @(posedge clk) begin
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  fakeram7_64x256 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (req_q)
  );

  // capture read data
  always_ff @(posedge clk) begin
    if (rst) read_q <= 1'b0;
    else read_q <= req_q & ~we_q;
  end

  always_ff @(posedge clk) begin
    if (rst) rvalid <= 1'b0;
    else rvalid <= read_q;
  end

  always_ff @(posedge clk) begin
    if (read_q) rdata <= rd_out;
  end

endmodule
