// Register file

module mls_regfile
  import mls_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         block_rst_n,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // configuration
  output config_t      cfg,
  output logic         enable,
  output logic         rate,
  output logic         cfg_write,

  // status and counters
  input  logic         status_running,
  input  logic         status_idle,
  input  logic         status_rate_active,
  input  logic         status_switching,
  input  logic         status_config_pending,
  input  logic         ingress_error,
  input  logic [527:0] counters
);

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONTROL        = 12'h001;
  localparam logic [11:0] ADDR_SEED0          = 12'h002;
  localparam logic [11:0] ADDR_SEED1          = 12'h003;
  localparam logic [11:0] ADDR_SEED2          = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT        = 12'h005;
  localparam logic [11:0] ADDR_QUIET_TIME     = 12'h006;
  localparam logic [11:0] ADDR_TOKEN_LIMIT    = 12'h008;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;
  localparam logic [11:0] ADDR_INGRESS_ERRORS = 12'h011;
  localparam logic [11:0] ADDR_TIMEOUTS       = 12'h012;
  localparam logic [11:0] ADDR_LINK_COUNTERS  = 12'h020;

  localparam logic [31:0] BLOCK_ID = 32'h4D4C_5301;

  logic        req_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [29:0] wdata_q;
  logic        ack_d;
  logic        access;
  logic        write_access;

  config_t     cfg_q;
  logic        enable_q;
  logic        rate_q;
  logic [15:0] ingress_errors_q;
  logic [31:0] read_value;
  logic        unused_wdata;

  // register the port
  always_ff @(posedge clk) begin
    if (rst) req_q <= 1'b0;
    else req_q <= reg_req;
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata[29:0];
  end

  assign unused_wdata = ^reg_wdata[31:30];

  // start one access per request
  // The request stays high through the acknowledge cycle, and the port registers show it one
  // cycle later still, so the two cycles after an access are skipped.
  assign access = req_q & ~reg_ack & ~ack_d;
  assign write_access = access & write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      ack_d <= 1'b0;
    end else begin
      reg_ack <= access;
      ack_d <= reg_ack;
    end
  end

  // write configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
      cfg_q.link_enable <= 8'hFF;
      cfg_q.seed[0] <= 30'h0924_9249;
      cfg_q.seed[1] <= 30'h1249_2492;
      cfg_q.seed[2] <= 30'h2492_4924;
      cfg_q.timeout_interval <= 16'h0400;
      cfg_q.quiet_time <= 16'h0100;
      for (int n = 0; n < NUM_LINKS; n++) cfg_q.token_limit[n] <= 6'd8;
    end else if (write_access) begin
      if (addr_q == ADDR_CONTROL) begin
        enable_q <= wdata_q[0];
        cfg_q.link_enable <= wdata_q[15:8];
      end
      for (int j = 0; j < 3; j++) begin
        if (addr_q == ADDR_SEED0 + 12'(j)) cfg_q.seed[j] <= wdata_q[29:0];
      end
      if (addr_q == ADDR_TIMEOUT) cfg_q.timeout_interval <= wdata_q[15:0];
      if (addr_q == ADDR_QUIET_TIME) cfg_q.quiet_time <= wdata_q[15:0];
      for (int n = 0; n < NUM_LINKS; n++) begin
        if (addr_q == ADDR_TOKEN_LIMIT + 12'(n)) cfg_q.token_limit[n] <= wdata_q[5:0];
      end
    end
  end

  // keep the rate through a cclk reset
  // Only the block reset clears this flop, so it has an asynchronous reset and stays out of
  // the scan chains. A write at a cclk reset edge is dropped like every other register's, and
  // the flop cannot be written while block_rst_n is released, because the cclk reset is still
  // asserted then.
  always_ff @(posedge clk or negedge block_rst_n) begin
    if (!block_rst_n) rate_q <= 1'b0;
    else if (!rst && write_access && addr_q == ADDR_CONTROL) rate_q <= wdata_q[16];
  end

  // flag configuration writes
  always_ff @(posedge clk) begin
    if (rst) cfg_write <= 1'b0;
    else cfg_write <= write_access &&
                      addr_q >= ADDR_CONTROL &&
                      addr_q <= ADDR_TOKEN_LIMIT + 12'(NUM_LINKS - 1) &&
                      addr_q != 12'h007;
  end

  // count ingress errors
  always_ff @(posedge clk) begin
    if (rst) ingress_errors_q <= '0;
    else if (ingress_error) ingress_errors_q <= ingress_errors_q + 16'd1;
  end

  // select read data
  always_comb begin
    read_value = '0;
    if (addr_q[11:5] == ADDR_LINK_COUNTERS[11:5]) begin
      read_value[15:0] = counters[16 + 16*addr_q[4:0] +: 16];
    end else if (addr_q[11:5] == 7'd0) begin
      case (addr_q[4:0])
        ADDR_ID[4:0]:             read_value = BLOCK_ID;
        ADDR_CONTROL[4:0]:        read_value = {15'd0, rate_q, cfg_q.link_enable, 7'd0, enable_q};
        ADDR_SEED0[4:0]:          read_value[29:0] = cfg_q.seed[0];
        ADDR_SEED1[4:0]:          read_value[29:0] = cfg_q.seed[1];
        ADDR_SEED2[4:0]:          read_value[29:0] = cfg_q.seed[2];
        ADDR_TIMEOUT[4:0]:        read_value[15:0] = cfg_q.timeout_interval;
        ADDR_QUIET_TIME[4:0]:     read_value[15:0] = cfg_q.quiet_time;
        5'h08, 5'h09, 5'h0A, 5'h0B,
        5'h0C, 5'h0D, 5'h0E, 5'h0F: read_value[5:0] = cfg_q.token_limit[addr_q[2:0]];
        ADDR_STATUS[4:0]:         read_value[4:0] = {status_config_pending, status_switching,
                                                     status_rate_active, status_idle,
                                                     status_running};
        ADDR_INGRESS_ERRORS[4:0]: read_value[15:0] = ingress_errors_q;
        ADDR_TIMEOUTS[4:0]:       read_value[15:0] = counters[15:0];
        default:                  read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access) reg_rdata <= read_value;
  end

  assign cfg = cfg_q;
  assign enable = enable_q;
  assign rate = rate_q;

endmodule
