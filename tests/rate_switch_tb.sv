// Rate-switch simulation

`ifndef LCLK_ROOT
`define LCLK_ROOT dut.lclk_root
`endif

module rate_switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam string BENCH_NAME = "rate-switch";
  localparam realtime MIN_PHASE = 0.5;
  localparam real MAX_SWITCH_CYCLES = 20.0;
  localparam int SWITCHES_EACH_WAY = 5;

  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [31:0] CONTROL_FULL = 32'h0000_FF01;
  localparam logic [31:0] CONTROL_COMPAT = 32'h0001_FF01;

`include "mls_bench_ports.svh"
`include "mls_bench_common.svh"

  // hold the data inputs idle
  initial begin
    hold_inputs(1'b0, 1'b1);
    scan_mode = 1'b0;
    scan_en = 1'b0;
  end

  // measure every lclk phase
  bit      measuring;
  bit      edge_seen;
  realtime last_edge;
  realtime worst_phase;
  realtime worst_phase_time;
  realtime longest_phase;
  int      phase_count;
  int      short_phases;
  int      unknown_events;
  int      failures;
  real     slowest_switch;
  string   slowest_name;

  initial begin
    measuring = 1'b0;
    edge_seen = 1'b0;
    worst_phase = 1.0e9;
    worst_phase_time = 0.0;
    longest_phase = 0.0;
    phase_count = 0;
    short_phases = 0;
    unknown_events = 0;
  end

  always @(`LCLK_ROOT) begin
    if (measuring) begin
      if (`LCLK_ROOT !== 1'b0 && `LCLK_ROOT !== 1'b1) begin
        unknown_events++;
        if (unknown_events <= 5) $display("rate-switch: lclk root is %b at %0.3f ns", `LCLK_ROOT, $realtime);
      end else begin
        if (edge_seen) begin
          realtime phase;
          phase = $realtime - last_edge;
          phase_count++;
          if (phase > longest_phase) longest_phase = phase;
          if (phase < worst_phase) begin
            worst_phase = phase;
            worst_phase_time = $realtime;
          end
          if (phase < MIN_PHASE - 0.0005) begin
            short_phases++;
            if (short_phases <= 5) begin
              string level;
              level = `LCLK_ROOT ? "low" : "high";
              $display("rate-switch: %s phase of %0.0f ps ends at %0.3f ns", level, phase * 1000.0, $realtime);
            end
          end
        end
        edge_seen = 1'b1;
        last_edge = $realtime;
      end
    end
  end

  task automatic read_status(output logic [31:0] status, output realtime ack_time);
    register_access(1'b0, STATUS, 32'h0, status, ack_time);
    if ($isunknown(status[3:2])) $fatal(1, "rate-switch FAIL: STATUS reads %b", status[3:0]);
  endtask

  // wait for the idle and running bits
  task automatic wait_idle();
    logic [31:0] status;
    realtime ack_time;
    int polls;
    polls = 0;
    do begin
      read_status(status, ack_time);
      polls++;
      if (polls > 400) $fatal(1, "rate-switch FAIL: block not idle, STATUS 0x%08h", status);
    end while (status[1:0] !== 2'b11);
  endtask

  // count lclk root edges over a window and check the period
  task automatic check_period(input logic rate);
    realtime first_edge;
    realtime expected;
    int periods;
    expected = rate ? LCLK_B_PERIOD : LCLK_A_PERIOD;
    periods = 8;
    @(posedge `LCLK_ROOT);
    first_edge = $realtime;
    repeat (periods) @(posedge `LCLK_ROOT);
    if (($realtime - first_edge) / periods < expected - 0.001 || ($realtime - first_edge) / periods > expected + 0.001) begin
      $display("rate-switch: lclk period %0.3f ns after the switch, expected %0.3f ns",
               ($realtime - first_edge) / periods, expected);
      failures++;
    end
  endtask

  // switch the rate by the interface procedure
  task automatic switch_rate(input logic rate, input int index);
    logic [31:0] status;
    logic [31:0] unused;
    realtime write_ack;
    realtime done_time;
    real cycles;
    int polls;
    string name;
    name = $sformatf("%s %0d", rate ? "FULL to COMPAT" : "COMPAT to FULL", index);

    wait_idle();
    register_access(1'b1, CONTROL, rate ? CONTROL_COMPAT : CONTROL_FULL, unused, write_ack);

    polls = 0;
    do begin
      read_status(status, done_time);
      polls++;
      if (polls > 100) begin
        $display("rate-switch: %s never completed, STATUS 0x%08h", name, status);
        failures++;
        return;
      end
    end while (status[2] !== rate || status[3] !== 1'b0);

    cycles = (done_time - write_ack) / LCLK_B_PERIOD;
    $display("rate-switch: %s done in %0.1f lclk_b cycles (%0.1f ns, %0d STATUS reads)", name, cycles,
             done_time - write_ack, polls);
    if (cycles > slowest_switch) begin
      slowest_switch = cycles;
      slowest_name = name;
    end
    if (cycles > MAX_SWITCH_CYCLES) begin
      $display("rate-switch: %s took more than %0.0f lclk_b cycles", name, MAX_SWITCH_CYCLES);
      failures++;
    end
    check_period(rate);
  endtask

  // run the switches
  initial begin
    failures = 0;
    slowest_switch = 0.0;
    slowest_name = "none";

    $display("rate-switch: block reset");
    block_reset();
    measuring = 1'b1;
    $display("rate-switch: reset released at %0.3f ns, measuring lclk phases", $realtime);

    for (int index = 1; index <= SWITCHES_EACH_WAY; index++) begin
      // vary the phase of the write against both link clocks
      repeat (3 + 7 * index) @(posedge cclk);
      switch_rate(1'b1, index);
      repeat (5 + 3 * index) @(posedge cclk);
      switch_rate(1'b0, index);
    end

    // run on for a while in FULL
    repeat (50) @(posedge cclk);
    measuring = 1'b0;

    $display("rate-switch: %0d lclk phases, shortest %0.0f ps at %0.3f ns, longest %0.0f ps",
             phase_count, worst_phase * 1000.0, worst_phase_time, longest_phase * 1000.0);
    $display("rate-switch: slowest switch %0.1f lclk_b cycles (%s)", slowest_switch, slowest_name);
    if (short_phases != 0) $display("rate-switch: %0d phases under %0.0f ps", short_phases, MIN_PHASE * 1000.0);
    if (unknown_events != 0) $display("rate-switch: %0d unknown values on the lclk root", unknown_events);
    failures += short_phases + unknown_events;
    if (phase_count == 0) failures++;

    if (failures == 0) begin
      $display("rate-switch PASS: %0d switches, worst phase %0.0f ps, slowest switch %0.1f lclk_b cycles",
               2 * SWITCHES_EACH_WAY, worst_phase * 1000.0, slowest_switch);
      $finish;
    end
    $fatal(1, "rate-switch FAIL: %0d failures, worst phase %0.0f ps, slowest switch %0.1f lclk_b cycles",
           failures, worst_phase * 1000.0, slowest_switch);
  end

  // stop a hung run
  initial begin
    #200000;
    $fatal(1, "rate-switch FAIL: timeout at %0.3f ns", $realtime);
  end

endmodule
