// Caprera-MLS bench clocks and register port

  localparam realtime CCLK_PERIOD = 1.0;
  localparam realtime LCLK_A_PERIOD = 1.0;
  localparam realtime LCLK_B_PERIOD = 1.6;
  localparam realtime CCLK_OFFSET = 0.211;
  localparam realtime LCLK_B_OFFSET = 0.373;
  localparam realtime INPUT_DELAY = 0.1;

  // generate the clocks
  initial begin
    lclk_a = 1'b0;
    forever #(LCLK_A_PERIOD / 2) lclk_a = ~lclk_a;
  end

  initial begin
    cclk = 1'b0;
    #(CCLK_OFFSET);
    forever #(CCLK_PERIOD / 2) cclk = ~cclk;
  end

  initial begin
    lclk_b = 1'b0;
    #(LCLK_B_OFFSET);
    forever #(LCLK_B_PERIOD / 2) lclk_b = ~lclk_b;
  end

  initial scan_clk = 1'b0;

  // apply the block reset at its minimum length
  task automatic block_reset();
    crst_n = 1'b0;
    lrst_n = 1'b0;
    @(posedge lclk_a);
    fork
      repeat (3) @(posedge lclk_a);
      repeat (3) @(posedge cclk);
    join
    #0.05;
    crst_n = 1'b1;
    lrst_n = 1'b1;
  endtask

  // Access a register
  //
  // A missing reg_ack stops the run with the including bench's BENCH_NAME as the message prefix.
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output realtime ack_time);
    int cycles;
    @(posedge cclk);
    #(INPUT_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      @(posedge cclk);
      cycles++;
      if (cycles > 64) $fatal(1, "%s FAIL: no reg_ack for address 0x%03h", BENCH_NAME, address);
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    ack_time = $realtime;
    #(INPUT_DELAY);
    reg_req = 1'b0;
  endtask
