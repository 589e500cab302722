// Four-state reset simulation

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam string BENCH_NAME = "four-state";
  localparam realtime SAMPLE_STEP = 0.05;
  localparam realtime SAMPLE_OFFSET = 0.037;
  localparam int RESTART_LIMIT = 200;

  localparam logic [11:0] TIMEOUT = 12'h005;

`include "mls_bench_ports.svh"
`include "mls_bench_common.svh"

  // Drive every control input from time zero and leave each data input unknown
  // while its valid is low.
  initial begin
    crst_n = 1'b0;
    lrst_n = 1'b0;
    hold_inputs(1'bx, 1'b1);
    scan_mode = 1'b0;
    scan_en = 1'b0;
  end

  // check the control outputs between clock edges
  bit    checking;
  int    unknown_samples;
  int    samples;
  string first_unknown;
  string last_unknown;

  initial begin
    checking = 1'b0;
    unknown_samples = 0;
    samples = 0;
    first_unknown = "";
    #(SAMPLE_OFFSET);
    forever begin
      #(SAMPLE_STEP);
      if (checking) begin
        string bad;
        bad = "";
        samples++;
        if ($isunknown(wr_ready)) bad = {bad, " wr_ready"};
        if ($isunknown(rd_ready)) bad = {bad, " rd_ready"};
        if ($isunknown(eg_valid)) bad = {bad, " eg_valid"};
        if ($isunknown(eg_last)) bad = {bad, " eg_last"};
        if ($isunknown(eg_error)) bad = {bad, " eg_error"};
        if ($isunknown(reg_ack)) bad = {bad, " reg_ack"};
        if ($isunknown(tx_ctl)) bad = {bad, " tx_ctl"};
        if ($isunknown(scan_out)) bad = {bad, " scan_out"};
        for (int link = 0; link < 8; link++) begin
          if (tx_ctl[link] === 1'b0 && $isunknown(tx_data[64 * link +: 64])) begin
            bad = {bad, $sformatf(" tx_data[%0d:%0d]", 64 * link + 63, 64 * link)};
          end
        end
        if (bad != "") begin
          unknown_samples++;
          if (unknown_samples <= 10) $display("four-state: unknown at %0.3f ns:%s", $realtime, bad);
          if (first_unknown == "") first_unknown = $sformatf("%s at %0.3f ns", bad, $realtime);
          last_unknown = $sformatf("%s at %0.3f ns", bad, $realtime);
        end
      end
    end
  end

  // count egress beats and transmit words
  int egress_beats;
  int egress_errors;
  int transmit_words;

  initial begin
    egress_beats = 0;
    egress_errors = 0;
    transmit_words = 0;
  end

  // lclk is lclk_a throughout
  always @(posedge lclk_a) begin
    if (checking && !$isunknown(tx_ctl)) transmit_words += $countones(tx_ctl);
  end

  // sink egress beats with some backpressure
  always @(posedge cclk) begin
    if (eg_valid === 1'b1 && eg_ready === 1'b1) begin
      egress_beats++;
      if (eg_error === 1'b1) egress_errors++;
    end
    #(INPUT_DELAY);
    eg_ready = ($urandom % 4) != 0;
  end

  // write a register and leave the request fields unknown
  task automatic register_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    realtime ack_time;
    register_access(1'b1, address, wdata, rdata, ack_time);
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  // write cells and read requests
  task automatic send_writes(input int cells);
    for (int index = 0; index < cells; index++) begin
      @(posedge cclk);
      #(INPUT_DELAY);
      wr_valid = 1'b1;
      wr_data = {8{$urandom}};
      wr_addr = 30'($urandom);
      wr_last = 1'b0;
      do @(posedge cclk); while (wr_ready !== 1'b1);
      #(INPUT_DELAY);
      wr_data = {8{$urandom}};
      wr_addr = 'x;
      wr_last = 1'b1;
      do @(posedge cclk); while (wr_ready !== 1'b1);
      #(INPUT_DELAY);
      wr_valid = 1'b0;
      wr_data = 'x;
      wr_last = 1'bx;
    end
  endtask

  task automatic send_reads(input int requests);
    for (int index = 0; index < requests; index++) begin
      @(posedge cclk);
      #(INPUT_DELAY);
      rd_valid = 1'b1;
      rd_addr = 30'($urandom);
      rd_queue = 5'($urandom);
      do @(posedge cclk); while (rd_ready !== 1'b1);
      #(INPUT_DELAY);
      rd_valid = 1'b0;
      rd_addr = 'x;
      rd_queue = 'x;
    end
  endtask

  // wait for ingress to open
  task automatic wait_restart(input string what);
    int cycles;
    cycles = 0;
    while (wr_ready !== 1'b1 || rd_ready !== 1'b1) begin
      @(posedge cclk);
      cycles++;
      if (cycles > RESTART_LIMIT) $fatal(1, "four-state FAIL: no restart within %0d cclk cycles of the %s", RESTART_LIMIT, what);
    end
    $display("four-state: traffic open %0d cclk cycles after the %s", cycles, what);
  endtask

  // resets at their minimum lengths
  task automatic link_reset();
    #0.37;
    lrst_n = 1'b0;
    repeat (4) @(posedge lclk_a);
    #0.05;
    lrst_n = 1'b1;
  endtask

  task automatic cclk_reset();
    #0.29;
    crst_n = 1'b0;
    repeat (4) @(posedge cclk);
    #0.05;
    crst_n = 1'b1;
  endtask

  // run the resets and traffic
  initial begin
    $display("four-state: block reset from an unknown state");
    block_reset();
    checking = 1'b1;
    $display("four-state: checking control outputs from %0.3f ns", $realtime);
    wait_restart("block reset");

    // send traffic that completes by time-out
    register_write(TIMEOUT, 32'd5);
    fork
      send_writes(2);
      send_reads(4);
    join
    for (int cycle = 0; cycle < 1500 && egress_beats < 8; cycle++) @(posedge cclk);
    $display("four-state: %0d egress beats by %0.3f ns, %0d with eg_error", egress_beats, $realtime, egress_errors);

    // link reset in mid-traffic
    fork
      send_writes(2);
      send_reads(4);
      begin
        repeat (12) @(posedge cclk);
        $display("four-state: link reset at %0.3f ns", $realtime);
        link_reset();
      end
    join
    wait_restart("link reset");
    repeat (100) @(posedge cclk);

    // cclk reset in mid-traffic
    fork
      send_writes(2);
      send_reads(4);
      begin
        repeat (12) @(posedge cclk);
        $display("four-state: cclk reset at %0.3f ns", $realtime);
        cclk_reset();
      end
    join
    wait_restart("cclk reset");
    repeat (300) @(posedge cclk);

    checking = 1'b0;
    $display("four-state: %0d samples up to %0.3f ns, %0d with an unknown control output", samples, $realtime,
             unknown_samples);
    $display("four-state: %0d egress beats, %0d transmit words", egress_beats, transmit_words);
    if (unknown_samples == 0 && samples > 0) begin
      $display("four-state PASS: no unknown control output after reset");
      $finish;
    end
    $fatal(1, "four-state FAIL: first unknown%s, last%s", first_unknown, last_unknown);
  end

  // force an unknown onto one output to show that the check fails
  initial begin
    if ($test$plusargs("fault")) begin
      wait (checking);
      repeat (150) @(posedge cclk);
      $display("four-state: forcing eg_last to x at %0.3f ns", $realtime);
      force eg_last = 1'bx;
      #3;
      release eg_last;
    end
  end

  // stop a hung run
  initial begin
    #100000;
    $fatal(1, "four-state FAIL: timeout at %0.3f ns", $realtime);
  end

endmodule
