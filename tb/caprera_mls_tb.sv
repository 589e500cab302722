// Caprera-MLS top-level testbench

module caprera_mls_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mls_tb_pkg::*;

  // clocks
  real          lclk_a_period;
  logic         cclk;
  logic         lclk_a;
  logic         lclk_b;
  logic         scan_clk;
  logic         link_clk;

  // ports
  logic         crst_n;
  logic         lrst_n;
  logic         wr_valid;
  logic         wr_ready;
  logic [255:0] wr_data;
  logic [29:0]  wr_addr;
  logic         wr_last;
  logic         rd_valid;
  logic         rd_ready;
  logic [29:0]  rd_addr;
  logic [4:0]   rd_queue;
  logic         eg_valid;
  logic         eg_ready;
  logic [255:0] eg_data;
  logic [4:0]   eg_queue;
  logic         eg_last;
  logic         eg_error;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [511:0] tx_data;
  logic [7:0]   tx_ctl;
  logic [511:0] rx_data;
  logic [7:0]   rx_ctl;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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

  // device models follow the link clock that the rate selects
  assign link_clk = rate ? lclk_b : lclk_a;

  for (genvar n = 0; n < 8; n++) begin : g_device
    mls_device u_device (
      .clk     (link_clk),
      .link    (3'(n)),
      .crst_n  (crst_n),
      .lrst_n  (lrst_n),
      .tx_data (tx_data[64*n +: 64]),
      .tx_ctl  (tx_ctl[n]),
      .rx_data (rx_data[64*n +: 64]),
      .rx_ctl  (rx_ctl[n])
    );
  end

  // generate clocks
  initial begin
    cclk = 1'b0;
    #0.3;
    forever begin
      cclk = 1'b1;
      #0.5;
      cclk = 1'b0;
      #0.5;
    end
  end

  initial begin
    lclk_a = 1'b0;
    if (!$value$plusargs("period_ns=%f", lclk_a_period)) lclk_a_period = 1.0;
    #0.01;
    forever begin
      lclk_a = 1'b1;
      /* verilator lint_off ZERODLY */
      #(lclk_a_period / 2.0);
      lclk_a = 1'b0;
      #(lclk_a_period / 2.0);
      /* verilator lint_on ZERODLY */
    end
  end

  initial begin
    lclk_b = 1'b0;
    #0.13;
    forever begin
      lclk_b = 1'b1;
      #0.8;
      lclk_b = 1'b0;
      #0.8;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // Manager model

  localparam int W_IDLE   = 0;
  localparam int W_FIRST  = 1;
  localparam int W_SECOND = 2;
  localparam int W_HELD   = 3;
  localparam int W_LONE   = 4;

  localparam int EG_ALWAYS  = 0;
  localparam int EG_RANDOM  = 1;
  localparam int EG_HOLD    = 2;
  localparam int EG_STRETCH = 3;

  typedef struct packed {
    logic [511:0] data;
    logic [29:0]  addr;
    logic         abandon;
    logic         lone;
  } write_item_t;

  typedef struct packed {
    logic [29:0] addr;
    logic [4:0]  queue;
  } read_item_t;

  // traffic knobs
  bit          traffic_on;
  int          write_pct;
  int          read_pct;
  int          read_gap_min;
  int          read_gap_max;
  int          beat_gap_max;
  bit          use_pool;
  bit          use_recent;
  logic [29:0] recent_writes [$];
  logic [7:0]  link_mask;
  logic [31:0] queue_mask;
  int          max_reads_open;
  int          max_backlog;
  int          eg_mode;
  logic [29:0] address_pool [$];

  // directed items
  write_item_t write_directed [$];
  read_item_t  read_directed [$];

  // write side state
  int          write_state;
  write_item_t write_item;
  int          write_epoch;
  int          beat_gap;
  bit          hold_next_second;
  bit          second_held;
  bit          release_second;
  logic [29:0] cut_address;

  // read side state
  bit          read_have;
  read_item_t  read_item;
  int          read_gap;

  // egress state
  bit          cell_open;
  expect_t     open_entry;
  logic [4:0]  open_queue;
  logic        open_error;
  realtime     open_time;
  bit          eg_stalled;
  logic [262:0] eg_stalled_beat;
  int          eg_stretch;
  bit          cut_request;
  bit          cut_holding;

  // reset state
  int          epoch;
  realtime     reset_fall_time;
  realtime     last_link_reset_fall;
  bit          reset_cclk_kind;
  bit          restart_cycle;
  int          restarts;
  int          first_cycle_accesses;
  int          reset_scan_cycles = 0;

  // counts
  int          cells_written;
  int          write_stalls;
  int          read_stalls;
  int          reads_accepted;
  int          cells_out;
  int          error_cells;
  int          terminations;
  int          ingress_errors_expected;
  int          ingress_errors_slack;
  realtime     write_times [$];
  realtime     read_times [$];
  realtime     cell_times [$];
  event        write_beat_event;
  event        lone_beat_event;

  // workload window, in cells
  int          workload_warm;
  int          workload_cells;
  bit          workload_measuring;

  function automatic int draw(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic logic [511:0] random_cell();
    logic [511:0] contents;
    for (int k = 0; k < 16; k++) contents[32*k +: 32] = $urandom;
    return contents;
  endfunction

  function automatic logic [29:0] address_on_link(int link);
    logic [29:0] addr;
    addr = 30'($urandom);
    while (int'(link_of(addr)) != link) addr = 30'($urandom);
    return addr;
  endfunction

  function automatic logic [29:0] pick_address();
    logic [29:0] addr;
    addr = 30'($urandom);
    for (int tries = 0; tries < 400; tries++) begin
      if (use_pool && address_pool.size() > 0) addr = address_pool[$urandom_range(address_pool.size() - 1)];
      else addr = 30'($urandom);
      if (link_mask[link_of(addr)]) return addr;
    end
    return addr;
  endfunction

  function automatic logic [4:0] pick_queue();
    logic [4:0] queue;
    queue = 5'($urandom);
    while (!queue_mask[queue]) queue = 5'($urandom);
    return queue;
  endfunction

  function automatic int backlog();
    int total;
    total = 0;
    for (int n = 0; n < 8; n++) total += accepted_count[n] - received_since_restart[n];
    return total;
  endfunction

  function automatic bit may_start(int percent);
    if (max_backlog > 0 && backlog() >= max_backlog) return 1'b0;
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic write_item_t random_write();
    write_item_t item;
    item.data = random_cell();
    item.addr = pick_address();
    item.abandon = 1'b0;
    item.lone = 1'b0;
    return item;
  endfunction

  function automatic void account_link(logic [29:0] addr);
    int link;
    link = int'(link_of(addr));
    accepted_count[link]++;
    accept_time[link].push_back($realtime);
  endfunction

  // write beats
  function automatic void present_second();
    wr_valid = 1'b1;
    wr_data = write_item.data[511:256];
    wr_addr = 30'($urandom);
    wr_last = 1'b1;
  endfunction

  function automatic void drive_writes();
    if (write_state == W_IDLE) begin
      if (write_directed.size() > 0) begin
        write_item = write_directed.pop_front();
        write_state = write_item.lone ? W_LONE : W_FIRST;
      end else if (traffic_on && may_start(write_pct)) begin
        write_item = random_write();
        write_state = W_FIRST;
      end
    end
    wr_valid = 1'b0;
    case (write_state)
      W_FIRST: begin
        wr_valid = 1'b1;
        wr_data = write_item.data[255:0];
        wr_addr = write_item.addr;
        wr_last = 1'b0;
      end
      W_SECOND: begin
        if (beat_gap > 0) beat_gap--;
        else present_second();
      end
      W_HELD: begin
        if (release_second) begin
          release_second = 1'b0;
          write_state = W_SECOND;
          present_second();
        end
      end
      W_LONE: begin
        wr_valid = 1'b1;
        wr_data = {8{$urandom}};
        wr_addr = 30'($urandom);
        wr_last = 1'b1;
      end
      default: ;
    endcase
    if (wr_valid && !wr_ready && !resetting) write_stalls++;
    if (!(wr_valid && wr_ready)) return;

    // the beat is transferred at the coming edge
    if (restart_cycle) first_cycle_accesses++;
    case (write_state)
      W_FIRST: begin
        if (write_item.abandon) begin
          ingress_errors_expected++;
          write_state = W_IDLE;
          if (write_directed.size() == 0 || write_directed[0].lone) write_directed.push_front(random_write());
        end else begin
          write_epoch = resetting ? -1 : epoch;
          if (!resetting) sb_write_first(write_item.addr, write_item.data);
          recent_writes.push_back(write_item.addr);
          if (recent_writes.size() > 256) void'(recent_writes.pop_front());
          beat_gap = draw(0, beat_gap_max);
          write_state = W_SECOND;
          if (hold_next_second) begin
            hold_next_second = 1'b0;
            second_held = 1'b1;
            cut_address = write_item.addr;
            write_state = W_HELD;
          end
        end
      end
      W_SECOND: begin
        if (resetting) begin
          sb_write_complete(write_item.addr, write_item.data);
          ingress_errors_slack++;
        end else if (write_epoch == epoch) begin
          sb_write_complete(write_item.addr, write_item.data);
          account_link(write_item.addr);
          cells_written++;
          write_times.push_back($realtime);
          -> write_beat_event;
        end else begin
          ingress_errors_expected++;
        end
        write_state = W_IDLE;
      end
      W_LONE: begin
        ingress_errors_expected++;
        write_state = W_IDLE;
        -> lone_beat_event;
      end
      default: ;
    endcase
  endfunction

  // read requests
  function automatic void drive_reads();
    if (!read_have) begin
      if (read_gap > 0) begin
        read_gap--;
      end else if (read_directed.size() > 0) begin
        read_item = read_directed.pop_front();
        read_have = 1'b1;
      end else if (traffic_on && (max_reads_open == 0 || sb_pending() < max_reads_open) && may_start(read_pct)) begin
        read_item.addr = (use_recent && recent_writes.size() > 0 && $urandom_range(1) != 0)
                         ? recent_writes[$urandom_range(recent_writes.size() - 1)] : pick_address();
        read_item.queue = pick_queue();
        read_have = 1'b1;
      end
    end
    rd_valid = read_have;
    rd_addr = read_item.addr;
    rd_queue = read_item.queue;
    if (rd_valid && !rd_ready && !resetting) read_stalls++;
    if (!(rd_valid && rd_ready)) return;
    if (restart_cycle) first_cycle_accesses++;
    if (!resetting) begin
      sb_read(read_item.addr, read_item.queue);
      account_link(read_item.addr);
      reads_accepted++;
      read_times.push_back($realtime);
    end
    read_have = 1'b0;
    read_gap = draw(read_gap_min, read_gap_max);
  endfunction

  // egress beats
  function automatic void egress_beat();
    if (!cell_open) begin
      if (eg_last) begin
        fail($sformatf("egress: eg_last on the first beat of a cell, queue %0d", eg_queue));
        return;
      end
      if (resetting && $realtime > reset_fall_time + 4.5)
        fail($sformatf("egress: new cell on queue %0d after a reset", eg_queue));
      if (expected[eg_queue].size() == 0) begin
        fail($sformatf("egress: cell on queue %0d with no read waiting", eg_queue));
        return;
      end
      open_entry = expected[eg_queue].pop_front();
      cell_open = 1'b1;
      open_queue = eg_queue;
      open_error = eg_error;
      open_time = $realtime;
      if (eg_error) begin
        error_cells++;
        if (eg_data != '0) fail($sformatf("egress: error cell with data, queue %0d", eg_queue));
        if (!fault_take(key_of(open_entry.link, open_entry.addr)))
          fail($sformatf("egress: error cell for the read of cell 0x%08x (link %0d, queue %0d), which had no fault",
                         open_entry.addr, open_entry.link, eg_queue));
      end else if (eg_data != open_entry.data[255:0]) begin
        fail($sformatf("egress: first beat of cell 0x%08x (link %0d, queue %0d) is 0x%064x, expected 0x%064x",
                       open_entry.addr, open_entry.link, eg_queue, eg_data, open_entry.data[255:0]));
      end
      return;
    end

    // a cell cut by lrst_n ends with a termination beat
    if (last_link_reset_fall > open_time || (resetting && !reset_cclk_kind)) begin
      if (eg_last && eg_error && eg_data == '0 && eg_queue == open_queue) begin
        terminations++;
        cell_open = 1'b0;
        return;
      end
      if ($realtime > last_link_reset_fall + 4.5) begin
        fail($sformatf("egress: beat after lrst_n on queue %0d is not the termination beat", eg_queue));
        cell_open = 1'b0;
        return;
      end
    end
    if (!eg_last) fail($sformatf("egress: second beat of a cell on queue %0d without eg_last", open_queue));
    if (eg_queue != open_queue) fail($sformatf("egress: cell started on queue %0d continues on queue %0d", open_queue, eg_queue));
    if (eg_error != open_error) fail($sformatf("egress: eg_error differs between the beats of a cell on queue %0d", open_queue));
    if (open_error) begin
      if (eg_data != '0) fail($sformatf("egress: error cell with data, queue %0d", open_queue));
    end else if (eg_data != open_entry.data[511:256]) begin
      fail($sformatf("egress: second beat of cell 0x%08x (link %0d, queue %0d) is 0x%064x, expected 0x%064x",
                     open_entry.addr, open_entry.link, open_queue, eg_data, open_entry.data[511:256]));
    end
    cell_open = 1'b0;
    cells_out++;
    cell_times.push_back($realtime);
  endfunction

  function automatic void drive_egress();
    case (eg_mode)
      EG_ALWAYS: eg_ready = 1'b1;
      EG_RANDOM: eg_ready = 1'($urandom_range(1));
      EG_HOLD:   eg_ready = 1'b0;
      default: begin
        // long random stretches low, shorter ones high
        if (eg_stretch > 0) begin
          eg_stretch--;
        end else begin
          eg_ready = ~eg_ready;
          eg_stretch = eg_ready ? draw(2, 60) : draw(10, 300);
        end
      end
    endcase
    if (cut_holding) eg_ready = 1'b0;

    // stable beat under backpressure
    if (eg_stalled && !resetting) begin
      if (!eg_valid) fail("egress: eg_valid fell while eg_ready was low");
      else if ({eg_data, eg_queue, eg_last, eg_error} != eg_stalled_beat)
        fail($sformatf("egress: beat on queue %0d changed while eg_ready was low", eg_queue));
    end
    eg_stalled = eg_valid && !eg_ready;
    eg_stalled_beat = {eg_data, eg_queue, eg_last, eg_error};

    // a beat taken at the first edge after crst_n falls goes with the manager's reset
    if (eg_valid && eg_ready && !(resetting && reset_cclk_kind)) begin
      egress_beat();
      if (cut_request && cell_open) begin
        cut_request = 1'b0;
        cut_holding = 1'b1;
      end
    end
  endfunction

  // Rules that hold while a reset is in effect, from the fall itself. A port open during a reset is
  // reported once a run, so that the run goes on to its own checks.
  bit reset_rule_failed = 1'b0;

  function automatic void reset_rule(input bit broken, input string message);
    if (!broken || reset_rule_failed) return;
    reset_rule_failed = 1'b1;
    fail($sformatf("%s, %0.2f ns after the fall (reported once a run)", message, $realtime - reset_fall_time));
  endfunction

  function automatic void check_reset_rules();
    if (!resetting) return;
    if (!crst_n || !lrst_n) begin
      reset_rule(wr_ready, "wr_ready high during a reset");
      reset_rule(rd_ready, "rd_ready high during a reset");
    end
    if (reset_cclk_kind) begin
      reset_rule(eg_valid, "eg_valid high after a cclk reset");
    end else if (eg_valid && !cell_open && $realtime > reset_fall_time + 4.5) begin
      fail("eg_valid high after lrst_n with no cell to terminate");
    end
  endfunction

  // traffic restarts when the block opens ingress again
  function automatic void check_restart();
    restart_cycle = 1'b0;
    if (!resetting || !crst_n || !lrst_n || !(wr_ready || rd_ready)) return;
    sb_resync();
    sb_flush();
    link_accounts_clear();
    resetting = 1'b0;
    restarts++;
    restart_cycle = 1'b1;
  endfunction

  always @(negedge cclk) begin
    if (bench_live) begin
      if (reg_ack && !reg_req) fail("reg_ack with no request");
      check_reset_rules();
      check_restart();
      drive_writes();
      drive_reads();
      drive_egress();
    end
  end

  // Register port

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge cclk);
    if (reg_ack && crst_n) fail("reg_ack before the request");
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    forever begin
      @(negedge cclk);
      if (reg_ack) begin
        if (!crst_n) fail("reg_ack during the cclk reset");
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register 0x%03x: no reg_ack", addr));
        break;
      end
    end
    rdata = reg_rdata;
    @(negedge cclk);
    if (reg_ack) fail($sformatf("register 0x%03x: reg_ack longer than one cycle", addr));
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'h0, value);
  endtask

  task automatic reg_write_value(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                                 input string name);
    logic [31:0] got;
    reg_read(addr, got);
    if ((got & mask) != (value & mask))
      fail($sformatf("register %s (0x%03x) reads 0x%08x, expected 0x%08x", name, addr, got, value & mask));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit, input string what);
    logic [31:0] status;
    for (int tries = 0; tries < limit; tries++) begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] == value) return;
    end
    fail($sformatf("STATUS: %s never seen", what));
  endtask

  function automatic logic [31:0] control_value();
    return {15'h0, rate, link_enable, 7'h0, control_enable};
  endfunction

  // configuration writes keep the bench's copy and wait until the link domain has them
  task automatic set_config(input logic [11:0] addr, input logic [31:0] value);
    reg_write_value(addr, value);
    if (addr == REG_CONTROL) begin
      control_enable = value[0];
      link_enable = value[15:8];
    end else if (addr >= REG_SEED0 && addr <= REG_SEED0 + 2) begin
      seed[2'(addr - REG_SEED0)] = value[29:0];
    end else if (addr == REG_TIMEOUT) begin
      timeout_interval = int'(value[15:0]);
    end else if (addr == REG_QUIET_TIME) begin
      quiet_time = int'(value[15:0]);
    end else if (addr >= REG_TOKEN_LIMIT0 && addr < REG_TOKEN_LIMIT0 + 8) begin
      token_limit[3'(addr - REG_TOKEN_LIMIT0)] = int'(value[5:0]);
    end
    wait_status(STATUS_CONFIG_PENDING, 1'b0, 50, "config_pending low");
  endtask

  // Sequencing helpers

  realtime watchdog_limit = 200000.0;
  bit      trace = $test$plusargs("trace");
  int      sync_mark [8] = '{default: 0};

  task automatic cycles(input int count);
    repeat (count) @(negedge cclk);
  endtask

  task automatic wait_restart(input string what);
    int waited;
    waited = 0;
    while (resetting) begin
      @(negedge cclk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: wr_ready and rd_ready never rose after the reset", what));
        return;
      end
    end
  endtask

  function automatic bit manager_idle();
    return write_state == W_IDLE && !read_have && write_directed.size() == 0 && read_directed.size() == 0;
  endfunction

  // let every read leave and the devices settle
  task automatic drain(input string what);
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while (!(manager_idle() && sb_pending() == 0 && !cell_open && devices_idle())) begin
      @(negedge cclk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: traffic did not drain, %0d reads waiting", what, sb_pending()));
        return;
      end
    end
    cycles(20);
    wait_status(STATUS_IDLE, 1'b1, 100, "idle after draining");
  endtask

  // wait until every link has finished its SYNC
  task automatic wait_links_up(input string what);
    int waited;
    waited = 0;
    for (int n = 0; n < 8; n++) begin
      while (syncs_received[n] <= sync_mark[n] || !device_idle[n]) begin
        @(negedge cclk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("%s: link %0d never synchronized", what, n));
          return;
        end
      end
    end
  endtask

  // reset at the minimum length, falling fall_delay after a cclk edge
  task automatic pulse_reset(input bit cclk_side, input bit link_side, input realtime fall_delay = 0.05);
    bit moved;
    @(posedge cclk);
    moved = cclk_side && link_side && rate;
    #fall_delay;
    reset_fall_time = $realtime;
    reset_cclk_kind = cclk_side;
    resetting = 1'b1;
    epoch++;
    eg_stalled = 1'b0;
    if (cclk_side) begin
      for (int j = 0; j < 3; j++) seed_before[j] = seed[j];
      sb_flush();
      cell_open = 1'b0;
      ingress_errors_expected = 0;
      ingress_errors_slack = 0;
      config_reset(link_side);
    end else begin
      last_link_reset_fall = $realtime;
    end
    if (link_side) begin
      // A block reset in COMPAT hands lclk back to lclk_a, and the first lclk edge can merge with the last lclk_b phase.
      lrst_grace = moved ? 1.6 : 0.0;
      lrst_fall_time = $realtime;
      for (int n = 0; n < 8; n++) sync_mark[n] = syncs_received[n];
    end
    crst_n = !cclk_side;
    lrst_n = !link_side;
    if (trace) note($sformatf("reset: crst_n %0d lrst_n %0d", crst_n, lrst_n));
    if (cclk_side && link_side) begin
      @(posedge lclk_a);
      fork
        repeat (3) @(posedge lclk_a);
        repeat (3) @(posedge cclk);
      join
    end else if (cclk_side) begin
      // keep 3 cclk cycles also when the fall is late in its cycle
      repeat (3) @(posedge cclk);
      while ($realtime + 0.05 - reset_fall_time < 2.999) @(posedge cclk);
    end else begin
      repeat (4) @(posedge link_clk);
    end
    repeat (reset_scan_cycles) @(posedge scan_clk);
    #0.05;
    crst_n = 1'b1;
    lrst_n = 1'b1;
  endtask

  // rate switch by the documented procedure
  task automatic switch_rate(input bit target);
    logic [31:0] status;
    realtime acknowledged;
    realtime finished;
    drain($sformatf("rate switch to %0d", target));
    reg_write_value(REG_CONTROL, {15'h0, target, link_enable, 7'h0, control_enable});
    acknowledged = $realtime;
    for (int tries = 0; tries < 200; tries++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_RATE_ACTIVE] == target && !status[STATUS_SWITCHING]) break;
    end
    finished = $realtime;
    if (status[STATUS_RATE_ACTIVE] != target || status[STATUS_SWITCHING])
      fail($sformatf("rate switch to %s never completed", target ? "COMPAT" : "FULL"));
    rate = target;
    note($sformatf("rate switch to %s seen complete %0.1f ns after the acknowledge",
                   target ? "COMPAT" : "FULL", finished - acknowledged));
    // 20 lclk_b cycles, plus the STATUS synchronizer and one register read
    if (finished - acknowledged > 20 * 1.6 + 12.0)
      fail($sformatf("rate switch took %0.1f ns", finished - acknowledged));
    expect_register(REG_CONTROL, {15'h0, target, 16'h0}, 32'h0001_0000, "CONTROL.rate");
  endtask

  task automatic traffic_for(input int count);
    int start;
    start = cells_written + reads_accepted;
    traffic_on = 1'b1;
    while (cells_written + reads_accepted < start + count) @(negedge cclk);
    traffic_on = 1'b0;
  endtask

  task automatic default_traffic();
    traffic_on = 1'b0;
    write_pct = 30;
    read_pct = 40;
    read_gap_min = 0;
    read_gap_max = 3;
    beat_gap_max = 1;
    use_pool = 1'b1;
    use_recent = 1'b0;
    link_mask = 8'hFF;
    queue_mask = 32'hFFFF_FFFF;
    max_reads_open = 0;
    max_backlog = 0;
    eg_mode = EG_ALWAYS;
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    cycles(200);
    for (int n = 0; n < 8; n++) begin
      expect_register(REG_TX_PACKETS0 + 12'(4 * n), 32'(packets_received[n]), 32'hFFFF, $sformatf("TX_PACKETS %0d", n));
      expect_register(REG_TX_PACKETS0 + 12'(4 * n + 1), 32'(good_sent[n]), 32'hFFFF, $sformatf("RX_PACKETS %0d", n));
      expect_register(REG_TX_PACKETS0 + 12'(4 * n + 2), 32'(bad_sent[n]), 32'hFFFF, $sformatf("RX_ERRORS %0d", n));
      expect_register(REG_TX_PACKETS0 + 12'(4 * n + 3), 32'(unmatched_sent[n]), 32'hFFFF, $sformatf("RX_UNMATCHED %0d", n));
    end
    expect_register(REG_TIMEOUTS, 32'(error_cells), 32'hFFFF, "TIMEOUTS");
    reg_read(REG_INGRESS_ERRORS, value);
    if (int'(value[15:0]) < ingress_errors_expected || int'(value[15:0]) > ingress_errors_expected + ingress_errors_slack)
      fail($sformatf("INGRESS_ERRORS reads %0d, expected %0d", value[15:0], ingress_errors_expected));
    note($sformatf("%s: counters match the devices", what));
  endtask

  // Runs

  task automatic test_workload();
    int warm;
    int window;
    int base_write;
    int base_read;
    real write_interval;
    real read_interval;
    real write_worst;
    real read_worst;
    int lost;
    int limit;
    int response_max;
    int quiet_times [$];
    int quiet;
    if (!$value$plusargs("workload_response_max=%d", response_max)) response_max = 24;
    for (int n = 0; n < 8; n++) begin
      resp_delay_min[n] = 4;
      resp_delay_max[n] = response_max;
      write_delay_min[n] = 2;
      write_delay_max[n] = 10;
      token_wait_max[n] = 4;
    end
    wait_links_up("workload");

    // another token limit takes effect at the SYNC after a link reset
    if ($value$plusargs("workload_token_limit=%d", limit)) begin
      for (int n = 0; n < 8; n++) set_config(REG_TOKEN_LIMIT0 + 12'(n), 32'(limit));
      pulse_reset(1'b0, 1'b1);
      wait_restart("workload");
      wait_links_up("workload");
    end

    // The rate must hold at the reset QUIET_TIME and at larger ones that the devices allow, as the
    // read slots' reuse time grows with QUIET_TIME up to the protocol's response bound.
    if ($value$plusargs("workload_quiet_time=%d", quiet)) quiet_times.push_back(quiet);
    else quiet_times = '{QUIET_TIME_RESET, 384, 1024};
    write_worst = 0.0;
    read_worst = 0.0;
    foreach (quiet_times[q]) begin
      if (quiet_times[q] != quiet_time) set_config(REG_QUIET_TIME, 32'(quiet_times[q]));
      write_pct = 100;
      read_pct = 100;
      read_gap_min = 1;
      read_gap_max = 1;
      beat_gap_max = 0;
      use_pool = 1'b0;
      use_recent = 1'b1;
      warm = workload_warm;
      window = workload_cells;
      base_write = cells_written;
      base_read = reads_accepted;
      note($sformatf("workload: QUIET_TIME %0d, a write cell every cycle pair, a read every other cycle", quiet_time));
      traffic_on = 1'b1;
      while (cells_written < base_write + warm || reads_accepted < base_read + warm) @(negedge cclk);
      write_stalls = 0;
      read_stalls = 0;
      workload_measuring = 1'b1;
      while (cells_written < base_write + warm + window + 1 || reads_accepted < base_read + warm + window + 1)
        @(negedge cclk);
      workload_measuring = 1'b0;
      traffic_on = 1'b0;
      note($sformatf("workload: %0d cycles with a write beat waiting, %0d with a read waiting", write_stalls, read_stalls));
      write_interval = (write_times[base_write + warm + window] - write_times[base_write + warm]) / lclk_a_period
                       / real'(window);
      read_interval = (read_times[base_read + warm + window] - read_times[base_read + warm]) / lclk_a_period
                      / real'(window);
      lost = int'((write_interval > read_interval ? write_interval : read_interval) * window) - 2 * window;
      note($sformatf("workload: write interval %0.5f, read interval %0.5f over %0d cells after %0d at QUIET_TIME %0d",
                     write_interval, read_interval, window, warm, quiet_time));
      note($sformatf("workload: %0d of %0d lclk cycles lost to stalls", lost, 2 * window + lost));
      drain("workload");
      if (write_interval > write_worst) write_worst = write_interval;
      if (read_interval > read_worst) read_worst = read_interval;
      if (write_interval > 2.0 + 1.0e-6)
        fail($sformatf("write cell interval %0.3f lclk cycles at QUIET_TIME %0d", write_interval, quiet_time));
      if (read_interval > 2.0 + 1.0e-6)
        fail($sformatf("read cell interval %0.3f lclk cycles at QUIET_TIME %0d", read_interval, quiet_time));
    end
    $display("FIGURE write_cell_interval %0.3f", write_worst);
    $display("FIGURE read_cell_interval %0.3f", read_worst);
    note($sformatf("workload: %0d cells written, %0d read, %0d left egress", cells_written, reads_accepted, cells_out));
  endtask

  task automatic test_compat();
    wait_links_up("compat");
    write_pct = 60;
    read_pct = 60;
    for (int round = 0; round < 5; round++) begin
      switch_rate(1'b1);
      traffic_for(400);
      switch_rate(1'b0);
      traffic_for(200);
    end
    drain("compat");
    note($sformatf("compat: %0d cells written, %0d read over ten switches", cells_written, reads_accepted));
  endtask

  // lrst_n alone, in the middle of traffic
  task automatic link_reset_case(input bit cut_write, input bit cut_egress, input string what);
    logic [31:0] value;
    int errors_before;
    traffic_on = 1'b1;
    cycles(draw(60, 200));
    if (cut_write) begin
      hold_next_second = 1'b1;
      while (!second_held) @(negedge cclk);
    end
    if (cut_egress) begin
      cut_request = 1'b1;
      while (!cut_holding) @(negedge cclk);
    end
    errors_before = terminations;
    fork
      pulse_reset(1'b0, 1'b1);
      begin
        // offer the held second beat and read a register during the reset
        while (lrst_n) @(negedge cclk);
        if (second_held) begin
          second_held = 1'b0;
          release_second = 1'b1;
        end
        reg_read(REG_SEED0 + 1, value);
        if (value[29:0] != seed[1]) fail($sformatf("%s: SEED1 reads 0x%08x during lrst_n", what, value));
      end
    join
    if (cut_egress) begin
      cycles(10);
      cut_holding = 1'b0;
    end
    wait_restart(what);
    if (cut_egress) begin
      cycles(10);
      if (terminations != errors_before + 1) fail($sformatf("%s: no termination beat for the cut cell", what));
    end
    if (cut_write) begin
      read_item_t item;
      item.addr = cut_address;
      item.queue = 5'd7;
      read_directed.push_back(item);
    end
    cycles(draw(100, 300));
    reg_read(REG_STATUS, value);
    if (value[STATUS_RATE_ACTIVE] != rate) fail($sformatf("%s: the rate changed", what));
    expect_register(REG_CONTROL, control_value(), 32'h0001_FF01, "CONTROL");
    note($sformatf("%s: traffic resumed", what));
  endtask

  // lrst_n right after a READ, whose device then sends a TOKEN packet for an earlier write and the
  // response late in the quiet time
  task automatic link_reset_after_read(input int link, input string what);
    write_item_t write;
    read_item_t item;
    int requests_before;
    drain(what);
    resp_delay_min[link] = quiet_time - 20;
    resp_delay_max[link] = quiet_time - 20;
    write_delay_min[link] = quiet_time - 30;
    write_delay_max[link] = quiet_time - 30;
    token_wait_max[link] = 4 * quiet_time;
    token_first[link] = 1'b1;
    requests_before = requests_received[link];
    write = random_write();
    write.addr = address_on_link(link);
    write_directed.push_back(write);
    item.addr = address_on_link(link);
    item.queue = 5'd9;
    read_directed.push_back(item);
    while (requests_received[link] < requests_before + 2) @(negedge cclk);
    pulse_reset(1'b0, 1'b1);
    wait_restart(what);

    // new reads on the link can take the tag of the stale one
    for (int i = 0; i < 4; i++) begin
      item.addr = address_on_link(link);
      item.queue = 5'(10 + i);
      read_directed.push_back(item);
    end
    drain(what);
    resp_delay_min[link] = 4;
    resp_delay_max[link] = 60;
    write_delay_min[link] = 2;
    write_delay_max[link] = 20;
    token_wait_max[link] = 8;
    token_first[link] = 1'b0;
    note($sformatf("%s: stale response dropped, new reads served", what));
  endtask

  // A second lrst_n pulse at the minimum length, swept one cclk cycle at a time over the restart
  // that follows a first one. Traffic must open again after every pair.
  task automatic link_reset_sweep(input int span, input string what);
    drain(what);
    for (int offset = 0; offset < span; offset++) begin
      pulse_reset(1'b0, 1'b1);
      cycles(offset);
      pulse_reset(1'b0, 1'b1);
      wait_restart($sformatf("%s, second pulse %0d cycles after the first", what, offset));
      if (resetting) break;
    end
    wait_links_up(what);
    traffic_for(100);
    drain(what);
    note($sformatf("%s: traffic resumed after a second pulse at each of %0d offsets", what, span));
  endtask

  // A lone beat with wr_last high is transferred where a first beat is expected, and lrst_n falls
  // a fraction of a cclk cycle later. INGRESS_ERRORS must still count the beat.
  task automatic lone_beat_at_link_reset(input string what);
    realtime     delays [3] = '{0.05, 0.35, 0.7};
    logic [31:0] count_before;
    logic [31:0] count_after;
    write_item_t item;
    string       missed;
    missed = "";
    drain(what);
    foreach (delays[i]) begin
      reg_read(REG_INGRESS_ERRORS, count_before);
      item = random_write();
      item.lone = 1'b1;
      write_directed.push_back(item);
      @(lone_beat_event);
      pulse_reset(1'b0, 1'b1, delays[i]);
      wait_restart(what);
      reg_read(REG_INGRESS_ERRORS, count_after);
      note($sformatf("%s: lrst_n %0.2f ns after the beat, INGRESS_ERRORS %0d before and %0d after", what, delays[i],
                     count_before[15:0], count_after[15:0]));
      if (count_after[15:0] != count_before[15:0] + 16'd1) missed = {missed, $sformatf(" %0.2f", delays[i])};
    end
    if (missed != "")
      fail($sformatf("%s: INGRESS_ERRORS missed the beat with lrst_n falling%s ns after it, expected one more each time",
                     what, missed));
    wait_links_up(what);
  endtask

  // Offer writes in every cycle, or reads in every cycle, and let a reset fall 0.3 or 0.6 ns after a
  // cclk edge. No beat or read may be transferred at the next edge, nor after crst_n an egress beat.
  // Writes and reads take turns, because a write in progress lets only one read through.
  task automatic ports_at_reset_fall(input bit cclk_side, input string what);
    realtime    delays [2] = '{0.3, 0.6};
    logic [5:0] ports_before;
    logic [5:0] ports_at_edge;
    bit         tested_write;
    bit         tested_read;
    bit         tested_egress;
    string      reset_name;
    string      offered;
    string      found;
    int         saved [5];
    int         rounds;
    int         waited;
    reset_name = cclk_side ? "crst_n" : "lrst_n";
    offered = cclk_side ? "a write, a read and an egress beat" : "a write and a read";
    saved = '{write_pct, read_pct, beat_gap_max, read_gap_min, read_gap_max};
    beat_gap_max = 0;
    read_gap_min = 0;
    read_gap_max = 0;
    found = "";
    foreach (delays[d]) begin
      tested_write = 1'b0;
      tested_read = 1'b0;
      tested_egress = !cclk_side;
      rounds = 0;
      while (rounds < 8 && !(tested_write && tested_read && tested_egress)) begin
        // wait for traffic on the ports
        write_pct = rounds % 2 == 0 ? 100 : 0;
        read_pct = rounds % 2 == 0 ? 0 : 100;
        traffic_on = 1'b1;
        cycles(draw(20, 60));
        waited = 0;
        while (!(rounds % 2 == 0 ? wr_ready : (rd_ready && (eg_valid || !cclk_side))) && waited < 3000) begin
          @(negedge cclk);
          waited++;
        end

        // sample the ports just before the fall and just before the next cclk edge
        fork
          pulse_reset(cclk_side, !cclk_side, delays[d]);
          begin
            @(posedge cclk);
            #(delays[d] - 0.01);
            ports_before = {wr_valid, wr_ready, rd_valid, rd_ready, eg_valid, eg_ready};
            #(0.96 - delays[d]);
            ports_at_edge = {wr_valid, wr_ready, rd_valid, rd_ready, eg_valid, eg_ready};
          end
        join
        rounds++;
        if (ports_before[4] && ports_at_edge[5]) tested_write = 1'b1;
        if (ports_before[2] && ports_at_edge[3]) tested_read = 1'b1;
        if (ports_before[1]) tested_egress = 1'b1;
        if (found == "") begin
          if (ports_at_edge[5] && ports_at_edge[4]) found = "wr_ready";
          else if (ports_at_edge[3] && ports_at_edge[2]) found = "rd_ready";
          else if (cclk_side && ports_at_edge[1]) found = "eg_valid";
          if (found != "")
            fail($sformatf("%s: %s still high at the first cclk edge after %s fell, %0.2f ns later, expected low from the fall",
                           what, found, reset_name, 1.0 - delays[d]));
        end
        wait_restart(what);
      end
      if (!(tested_write && tested_read && tested_egress))
        fail($sformatf("%s: in %0d resets no fall met %s offered", what, rounds, offered));
      if (found == "") note($sformatf("%s: %s %0.2f ns after a cclk edge in %0d resets, no transfer at the next edge", what,
                                      reset_name, delays[d], rounds));
    end
    write_pct = saved[0];
    read_pct = saved[1];
    beat_gap_max = saved[2];
    read_gap_min = saved[3];
    read_gap_max = saved[4];
    drain(what);
  endtask

  // Read a link counter in mid-traffic, raised just after a reset falls and held until reg_ack, or
  // raised in the first cycle after the reset ends. The counters clear on either reset and count
  // again only once traffic restarts, so the read must return 0.
  task automatic counter_read_at_reset(input bit cclk_side, input bit link_side, input bit during, input string what);
    logic [31:0] value_before;
    logic [31:0] value;
    logic [11:0] addr;
    string       when;
    int          link;
    link = draw(0, 7);
    addr = REG_TX_PACKETS0 + 12'(4 * link);
    when = during ? "raised during the reset" : "raised in the first cycle after the reset";
    traffic_on = 1'b1;
    cycles(draw(80, 200));
    for (int tries = 0; tries < 40; tries++) begin
      reg_read(addr, value_before);
      if (value_before != 32'h0) break;
      cycles(50);
    end
    if (value_before == 32'h0) fail($sformatf("%s: TX_PACKETS %0d stayed 0 in traffic", what, link));
    fork
      pulse_reset(cclk_side, link_side);
      begin
        wait (!crst_n || !lrst_n);
        if (!during) wait (crst_n && lrst_n);
        reg_read(addr, value);
      end
    join
    note($sformatf("%s: TX_PACKETS %0d read 0x%08x %s, 0x%08x before it", what, link, value, when, value_before));
    if (value != 32'h0)
      fail($sformatf("%s: TX_PACKETS %0d reads 0x%08x %s, expected 0 (0x%08x before the reset)", what, link, value, when,
                     value_before));
    wait_restart(what);
    drain(what);
  endtask

  task automatic test_reset_link();
    for (int n = 0; n < 8; n++) resp_delay_max[n] = 60;
    set_config(REG_QUIET_TIME, 32'd96);
    for (int j = 0; j < 3; j++) set_config(REG_SEED0 + 12'(j), {2'b00, 30'($urandom) | 30'h1});
    wait_links_up("reset_link");
    write_pct = 50;
    read_pct = 60;
    beat_gap_max = 2;
    lone_beat_at_link_reset("FULL, lone beat before lrst_n");
    ports_at_reset_fall(1'b0, "FULL, ports at the fall of lrst_n");
    counter_read_at_reset(1'b0, 1'b1, 1'b1, "FULL, counter read during lrst_n");
    counter_read_at_reset(1'b0, 1'b1, 1'b0, "FULL, counter read after lrst_n");
    link_reset_case(1'b1, 1'b0, "FULL, write cut");
    link_reset_case(1'b0, 1'b1, "FULL, cell cut");
    link_reset_case(1'b0, 1'b0, "FULL");
    link_reset_after_read(draw(0, 7), "FULL, reset after a READ");
    link_reset_sweep(64, "FULL, reset during the restart");
    switch_rate(1'b1);
    link_reset_case(1'b1, 1'b1, "COMPAT, write and cell cut");
    link_reset_case(1'b0, 1'b0, "COMPAT");
    drain("reset_link");
    if (first_cycle_accesses == 0) fail("no access was taken in the first cycle after a reset");
    check_ingress_errors("reset_link");
  endtask

  task automatic check_ingress_errors(input string what);
    logic [31:0] value;
    reg_read(REG_INGRESS_ERRORS, value);
    if (int'(value[15:0]) < ingress_errors_expected || int'(value[15:0]) > ingress_errors_expected + ingress_errors_slack)
      fail($sformatf("%s: INGRESS_ERRORS reads %0d, expected %0d", what, value[15:0], ingress_errors_expected));
  endtask

  // registers back to reset values, except the rate
  task automatic expect_reset_registers(input string what);
    expect_register(REG_CONTROL, {15'h0, rate, 16'hFF01}, 32'hFFFF_FFFF, {what, " CONTROL"});
    for (int j = 0; j < 3; j++) expect_register(REG_SEED0 + 12'(j), 32'(SEED_RESET[j]), 32'hFFFF_FFFF, {what, " SEED"});
    expect_register(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF, {what, " TIMEOUT"});
    expect_register(REG_QUIET_TIME, QUIET_TIME_RESET, 32'hFFFF_FFFF, {what, " QUIET_TIME"});
    for (int n = 0; n < 8; n++)
      expect_register(REG_TOKEN_LIMIT0 + 12'(n), TOKEN_LIMIT_RESET, 32'hFFFF_FFFF, {what, " TOKEN_LIMIT"});
  endtask

  task automatic cclk_reset_case(input string what);
    logic [31:0] value;
    set_config(REG_TIMEOUT, 32'h300);
    set_config(REG_QUIET_TIME, 32'h90);
    for (int j = 0; j < 3; j++) set_config(REG_SEED0 + 12'(j), {2'b00, 30'($urandom) | 30'h1});
    for (int n = 0; n < 8; n++) set_config(REG_TOKEN_LIMIT0 + 12'(n), 32'(draw(6, 12)));
    traffic_on = 1'b1;
    cycles(draw(80, 250));
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        // a register read held from within the reset
        while (crst_n) @(negedge cclk);
        reg_read(REG_SEED0 + 1, value);
        if (value != 32'(SEED_RESET[1])) fail($sformatf("%s: SEED1 reads 0x%08x after crst_n", what, value));
      end
    join
    wait_restart(what);
    cycles(draw(100, 200));
    expect_reset_registers(what);
    reg_read(REG_STATUS, value);
    if (value[STATUS_RATE_ACTIVE] != rate) fail($sformatf("%s: the rate changed", what));
    note($sformatf("%s: registers reset, traffic resumed", what));
  endtask

  task automatic test_reset_cclk();
    for (int n = 0; n < 8; n++) resp_delay_max[n] = 60;
    wait_links_up("reset_cclk");
    write_pct = 50;
    read_pct = 60;
    ports_at_reset_fall(1'b1, "FULL, ports at the fall of crst_n");
    counter_read_at_reset(1'b1, 1'b0, 1'b1, "FULL, counter read held through crst_n");
    counter_read_at_reset(1'b1, 1'b0, 1'b0, "FULL, counter read after crst_n");
    cclk_reset_case("FULL");
    drain("reset_cclk");
    switch_rate(1'b1);
    cclk_reset_case("COMPAT");
    traffic_for(300);
    drain("reset_cclk");
    if (first_cycle_accesses == 0) fail("no access was taken in the first cycle after a reset");
    check_ingress_errors("reset_cclk");
  endtask

  task automatic block_reset_case(input int offset, input string what);
    logic [31:0] value;
    traffic_on = 1'b1;
    cycles(draw(20, 120));
    if (offset >= 0) begin
      @(write_beat_event);
      repeat (offset) @(posedge cclk);
    end
    pulse_reset(1'b1, 1'b1);
    wait_restart(what);
    reg_read(REG_STATUS, value);
    if (value[STATUS_RATE_ACTIVE]) fail($sformatf("%s: the rate is not FULL after the block reset", what));
    expect_register(REG_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, {what, " CONTROL"});
    cycles(draw(50, 150));
  endtask

  // With scan_mode high, scan_clk is the link clock too. A block reset then ends in a SYNC on every
  // link, whose words move tx_ctl only at rising edges of scan_clk.
  realtime    scan_rise_time = 0.0;
  bit         scan_watch = 1'b0;
  logic [7:0] scan_links;
  int         scan_off_edge;

  always @(posedge scan_clk) scan_rise_time = $realtime;

  always @(tx_ctl) begin
    if (scan_watch) begin
      if ($realtime - scan_rise_time > 0.001) scan_off_edge++;
      scan_links |= tx_ctl;
    end
  end

  // Enter and leave scan mode within block resets, and let the devices ignore the block meanwhile.
  // Enter once ingress has closed on cclk, and leave at once, so that cclk closes it again.
  task automatic scan_mode_reset(input bit mode);
    reset_scan_cycles = 4;
    fork
      pulse_reset(1'b1, 1'b1);
      begin
        wait (!crst_n && !lrst_n);
        if (mode) repeat (2) @(posedge cclk);
        scan_mode = mode;
        devices_paused = mode;
        lrst_grace = 2.0;
      end
    join
    reset_scan_cycles = 0;
  endtask

  task automatic scan_clock_case();
    drain("scan clock");
    devices_paused = 1'b1;
    scan_mode_reset(1'b1);
    scan_links = '0;
    scan_off_edge = 0;
    scan_watch = 1'b1;

    // the links leave the reset and send their SYNC after QUIET_TIME cycles of scan_clk
    for (int waited = 0; waited < 2 * QUIET_TIME_RESET + 100 && scan_links != 8'hFF; waited++) @(posedge scan_clk);
    repeat (4) @(posedge scan_clk);
    scan_watch = 1'b0;
    if (scan_off_edge != 0)
      fail($sformatf("scan clock: tx_ctl changed %0d times between rising edges of scan_clk", scan_off_edge));
    if (scan_links != 8'hFF) fail($sformatf("scan clock: only links 0b%08b sent a SYNC after the block reset", scan_links));
    note($sformatf("scan clock: links 0b%08b sent a SYNC, %0d tx_ctl edges away from scan_clk edges", scan_links,
                   scan_off_edge));

    scan_mode_reset(1'b0);
    wait_restart("scan clock");
    wait_links_up("scan clock");
  endtask

  task automatic test_reset_both();
    for (int n = 0; n < 8; n++) resp_delay_max[n] = 60;
    wait_links_up("reset_both");
    write_pct = 60;
    read_pct = 60;
    counter_read_at_reset(1'b1, 1'b1, 1'b1, "block reset, counter read held through it");
    counter_read_at_reset(1'b1, 1'b1, 1'b0, "block reset, counter read after it");
    for (int offset = 0; offset <= 16; offset++) block_reset_case(offset, $sformatf("offset %0d", offset));
    for (int round = 0; round < 2; round++) block_reset_case(-1, "random point");
    for (int round = 0; round < 3; round++) begin
      switch_rate(1'b1);
      traffic_on = 1'b1;
      block_reset_case(round == 0 ? -1 : draw(0, 16), "COMPAT");
    end
    scan_clock_case();
    traffic_for(300);
    drain("reset_both");
    note($sformatf("reset_both: %0d resets, traffic clean after each", restarts - 1));
  endtask

  int g_stride [2] = '{7, 9};

  // imbalance of a stride under the seeds, in percent of the share
  function automatic int stride_spread(int stride, logic [29:0] base, int count);
    int per_link [8];
    int worst;
    int share;
    for (int n = 0; n < 8; n++) per_link[n] = 0;
    for (int i = 0; i < count; i++) per_link[link_of(base + 30'(stride * i))]++;
    share = count / 8;
    worst = 0;
    for (int n = 0; n < 8; n++) begin
      if (per_link[n] - share > worst) worst = per_link[n] - share;
      if (share - per_link[n] > worst) worst = share - per_link[n];
    end
    return worst * 100 / share;
  endfunction

  task automatic test_stride();
    logic [29:0] base;
    logic [29:0] chosen [3];
    int draws;
    int count;
    int sent_at_start [8];
    int share;
    write_item_t item;
    read_item_t request;
    count = 512;
    base = 30'($urandom);
    draws = 0;
    do begin
      for (int j = 0; j < 3; j++) seed[j] = 30'($urandom) | 30'h1;
      draws++;
    end while ((stride_spread(7, base, count) > 20 || stride_spread(9, base, count) > 20) && draws < 50);
    for (int j = 0; j < 3; j++) chosen[j] = seed[j];
    for (int j = 0; j < 3; j++) set_config(REG_SEED0 + 12'(j), {2'b00, chosen[j]});
    note($sformatf("stride: seeds 0x%08x 0x%08x 0x%08x (draw %0d), spread %0d%% and %0d%% in the model",
                   chosen[0], chosen[1], chosen[2], draws, stride_spread(7, base, count), stride_spread(9, base, count)));
    wait_links_up("stride");
    foreach (g_stride[s]) begin
      for (int n = 0; n < 8; n++) sent_at_start[n] = requests_received[n];
      for (int i = 0; i < count / 2; i++) begin
        item.data = random_cell();
        item.addr = base + 30'(g_stride[s] * 2 * i);
        item.abandon = 1'b0;
        item.lone = 1'b0;
        write_directed.push_back(item);
        request.addr = base + 30'(g_stride[s] * (2 * i + 1));
        request.queue = 5'(i);
        read_directed.push_back(request);
      end
      drain("stride");
      share = count / 8;
      for (int n = 0; n < 8; n++) begin
        int carried;
        carried = requests_received[n] - sent_at_start[n];
        note($sformatf("stride %0d: link %0d carried %0d request packets, share %0d", g_stride[s], n, carried, share));
        if (carried * 4 < share * 3 || carried * 4 > share * 5)
          fail($sformatf("stride %0d: link %0d carried %0d request packets, share %0d", g_stride[s], n, carried, share));
      end
    end
  endtask

  // Reads held at the other link of the pair take 31 of its 32 slots. Read A takes the last one, and
  // its response has a copy within the protocol's response bound. The slot then serves reads B, C
  // and D, and read E takes it again, so E carries A's tag unless the block holds the slot back. E is
  // answered after the copy arrives. The copy must be dropped and E completed by its own response.
  // QUIET_TIME is far above the bound, which alone then sets the slot's reuse time.
  task automatic copy_after_four_reuses();
    read_item_t  item;
    string       what;
    int          copy_link;
    int          held_link;
    int          sent_before;
    int          waited;
    int          errors_before;
    bit          own_data;
    logic [8:0]  tag_d;
    realtime     first_read_time;
    what = "errors, copy after four reuses";
    copy_link = 6;
    held_link = 2;
    drain(what);
    set_config(REG_TIMEOUT, 32'h1000);
    set_config(REG_QUIET_TIME, 32'd2000);
    set_config(REG_TOKEN_LIMIT0 + 12'(held_link), 32'd32);
    pulse_reset(1'b0, 1'b1);
    wait_restart(what);
    device_counts_clear();
    wait_links_up(what);

    // reads held at the other link take 31 slots
    hold[held_link] = 1'b1;
    sent_before = requests_received[held_link];
    for (int i = 0; i < 31; i++) begin
      item.addr = address_on_link(held_link);
      item.queue = 5'(i);
      read_directed.push_back(item);
    end
    waited = 0;
    while (requests_received[held_link] < sent_before + 31 && waited < 2000) begin
      @(negedge cclk);
      waited++;
    end
    if (requests_received[held_link] < sent_before + 31)
      fail($sformatf("%s: link %0d sent %0d of 31 reads", what, held_link, requests_received[held_link] - sent_before));

    // read A takes the last slot and is answered at once, with a copy 230 cycles later; reads B, C
    // and D take it in turn and are answered at once; read E takes it again and is answered after
    // the copy
    sent_before = requests_received[copy_link];
    for (int reuse = 0; reuse <= 4; reuse++) begin
      resp_delay_min[copy_link] = reuse == 4 ? 200 : 2;
      resp_delay_max[copy_link] = reuse == 4 ? 200 : 2;
      copy_delay[copy_link] = reuse == 0 ? 230 : 0;
      item.addr = address_on_link(copy_link);
      item.queue = 5'd31;
      read_directed.push_back(item);
      waited = 0;
      while (requests_received[copy_link] < sent_before + reuse + 1 && waited < 6000) begin
        @(negedge cclk);
        waited++;
      end
      if (reuse == 0) first_read_time = $realtime;
      if (reuse == 3) tag_d = last_read_tag[copy_link];
      while (reuse < 4 && (expected[31].size() != 0 || cell_open) && waited < 6000) begin
        @(negedge cclk);
        waited++;
      end
    end
    note($sformatf("%s: read D sent with tag 0x%03x, read E with tag 0x%03x %0.0f ns after read A",
                   what, tag_d, last_read_tag[copy_link], $realtime - first_read_time));
    errors_before = error_count;
    waited = 0;
    while ((expected[31].size() != 0 || cell_open) && waited < 4000) begin
      @(negedge cclk);
      waited++;
    end
    own_data = error_count == errors_before;
    if (expected[31].size() != 0) fail($sformatf("%s: read E never left", what));
    else if (!own_data)
      fail($sformatf("%s: read E (tag 0x%03x) left with data not its own, expected the copy of a read A's response dropped and E completed by its own response",
                     what, last_read_tag[copy_link]));

    // let the held reads go and count the copies
    hold[held_link] = 1'b0;
    drain(what);
    copy_delay[copy_link] = 0;
    resp_delay_min[copy_link] = 4;
    resp_delay_max[copy_link] = 50;
    for (int i = 0; i < 2; i++) begin
      int n;
      n = i == 0 ? copy_link : held_link;
      expect_register(REG_TX_PACKETS0 + 12'(4 * n), 32'(packets_received[n]), 32'hFFFF, $sformatf("TX_PACKETS %0d", n));
      expect_register(REG_TX_PACKETS0 + 12'(4 * n + 1), 32'(good_sent[n]), 32'hFFFF, $sformatf("RX_PACKETS %0d", n));
      expect_register(REG_TX_PACKETS0 + 12'(4 * n + 3), 32'(unmatched_sent[n]), 32'hFFFF, $sformatf("RX_UNMATCHED %0d", n));
    end
    expect_register(REG_TIMEOUTS, 32'h0, 32'hFFFF, "TIMEOUTS");
    if (own_data)
      note($sformatf("%s: %0d copies counted in RX_UNMATCHED %0d, read E left with its own data", what,
                     copies_sent[copy_link], copy_link));
  endtask

  task automatic test_errors();
    logic [7:0] disabled;
    read_item_t item;
    int disabled_link;
    int sent_before;
    int repeats;
    // a short time-out, and late responses between the time-out and the release of the slot
    set_config(REG_TIMEOUT, 32'd128);
    for (int n = 0; n < 8; n++) begin
      resp_delay_min[n] = 4;
      resp_delay_max[n] = 50;
      pct_lost[n] = 3;
      pct_corrupt[n] = 3;
      pct_late[n] = 3;
      pct_dup[n] = 5;
      pct_junk[n] = 6;
      late_delay_min[n] = 3 * timeout_interval + 20;
      late_delay_max[n] = 3 * timeout_interval + 50;
    end
    wait_links_up("errors");
    write_pct = 20;
    read_pct = 25;
    traffic_for(1600);
    drain("errors");
    note($sformatf("errors: %0d error cells, %0d cells", error_cells, cells_out));

    // reads on a disabled link time out and are never sent
    disabled_link = draw(0, 7);
    disabled = 8'hFF;
    disabled[disabled_link] = 1'b0;
    set_config(REG_CONTROL, {15'h0, rate, disabled, 7'h0, 1'b1});
    sent_before = requests_received[disabled_link];
    for (int i = 0; i < 4; i++) begin
      item.addr = address_on_link(disabled_link);
      item.queue = 5'(i);
      fault_add(key_of(3'(disabled_link), item.addr));
      read_directed.push_back(item);
    end
    cycles(4 * 128 + 100);
    set_config(REG_CONTROL, {15'h0, rate, 8'hFF, 7'h0, 1'b1});
    drain("errors, disabled link");
    if (requests_received[disabled_link] != sent_before)
      fail("errors: a read that timed out before it was sent reached the device");
    if (fault_total != 0) begin
      faults_show();
      fail($sformatf("errors: %0d injected faults produced no error cell", fault_total));
    end
    repeats_after_reuse(disabled_link % 4);
    repeats = 0;
    for (int n = 0; n < 8; n++) repeats += repeats_on_reuse[n];
    note($sformatf("errors: %0d responses repeated after their slot was reused", repeats));
    if (repeats == 0) fail("errors: no slot was reused within the device's response time");
    check_counters("errors");
    copy_after_four_reuses();
  endtask

  // A link whose device keeps its write tokens, or whose last tails are lost, and then stays silent,
  // must send a SYNC after QUIET_TIME and resume with the answer.
  task automatic starve_link(input int link, input bit lose_tails);
    read_item_t item;
    write_item_t write;
    int syncs_before;
    int sent_before;
    int waited;
    syncs_before = starved_syncs[link];
    sent_before = requests_received[link];
    if (lose_tails) set_config(REG_TIMEOUT, 32'd256);
    keep_tokens[link] = 1'b1;
    for (int i = 0; i < token_limit[link] + 2; i++) begin
      if (lose_tails) begin
        item.addr = address_on_link(link);
        item.queue = 5'(i);
        read_directed.push_back(item);
      end else begin
        write = random_write();
        write.addr = address_on_link(link);
        write_directed.push_back(write);
      end
    end
    if (lose_tails) pct_corrupt[link] = 100;
    waited = 0;
    while (starved_syncs[link] == syncs_before && waited < 4 * quiet_time + 1000) begin
      @(negedge cclk);
      waited++;
      // only the reads that use up the tokens lose their tails
      if (requests_received[link] >= sent_before + token_limit[link]) pct_corrupt[link] = 0;
    end
    pct_corrupt[link] = 0;
    keep_tokens[link] = 1'b0;
    if (starved_syncs[link] == syncs_before)
      fail($sformatf("tokens: link %0d ran out of tokens and sent no SYNC", link));

    // a lost tail leaves its slot held for up to 3I after the error cell
    if (lose_tails) begin
      while (sb_pending() != 0 || cell_open) @(negedge cclk);
      cycles(3 * timeout_interval + 50);
    end
    drain("tokens, starved link");
    if (lose_tails) note($sformatf("tokens: link %0d starved with its tails lost, sent a SYNC and resumed", link));
    else note($sformatf("tokens: link %0d starved with its write tokens kept, sent a SYNC and resumed", link));
  endtask

  // The devices of one bank repeat a response when its slot comes back with a new generation, within
  // a response time just under QUIET_TIME and 2I. Heavy reads on the bank turn its slots over quickly.
  task automatic repeats_after_reuse(input int bank);
    set_config(REG_TIMEOUT, 32'd1024);
    set_config(REG_QUIET_TIME, 32'd1000);
    for (int n = 0; n < 8; n++) begin
      pct_lost[n] = 0;
      pct_corrupt[n] = 0;
      pct_late[n] = 0;
      pct_dup[n] = 0;
      pct_junk[n] = 0;
      repeat_window[n] = quiet_time - 50;
    end
    link_mask = (8'h1 << bank) | (8'h1 << (bank + 4));
    write_pct = 10;
    read_pct = 90;
    read_gap_max = 1;
    traffic_for(300);
    link_mask = 8'hFF;
    drain("errors, repeats after reuse");
    for (int n = 0; n < 8; n++) repeat_window[n] = 0;
  endtask

  // Each device answers the SYNC after a link reset with the tail of its TOKEN packet on rx_data
  // QUIET_TIME - 1 cycles after the SYNC's header, or with spread, one cycle earlier for each link
  // number. Each answer is inside the quiet time, so every link must send one SYNC and then its
  // requests.
  task automatic late_sync_answer_at_reset(input bit spread);
    write_item_t write;
    read_item_t  item;
    string       what;
    int          syncs_before [8];
    int          sent_before [8];
    int          found;
    int          failed;
    int          waited;
    bit          done;
    what = spread ? $sformatf("tokens, SYNC answers %0d to %0d cycles after the header", quiet_time - 8, quiet_time - 1)
                  : $sformatf("tokens, SYNC answers %0d cycles after the header", quiet_time - 1);
    for (int n = 0; n < 8; n++) begin
      sync_answer_delay[n] = spread ? quiet_time - 1 - n : quiet_time - 1;
      syncs_before[n] = syncs_received[n];
      sent_before[n] = requests_received[n];
    end
    pulse_reset(1'b0, 1'b1);
    wait_restart(what);

    // a write and a read for every link
    for (int n = 0; n < 8; n++) begin
      write = random_write();
      write.addr = address_on_link(n);
      write_directed.push_back(write);
      item.addr = address_on_link(n);
      item.queue = 5'(n);
      read_directed.push_back(item);
    end
    waited = 0;
    do begin
      @(negedge cclk);
      waited++;
      done = 1'b1;
      for (int n = 0; n < 8; n++) if (requests_received[n] < sent_before[n] + 2) done = 1'b0;
    end while (!done && waited < 3000);

    // leave room for a SYNC that should not come
    cycles(2 * quiet_time + 20);
    found = -1;
    failed = 0;
    for (int n = 0; n < 8; n++) begin
      if (syncs_received[n] != syncs_before[n] + 1 || requests_received[n] < sent_before[n] + 2) begin
        if (found < 0) found = n;
        failed++;
      end
    end
    if (found >= 0)
      fail($sformatf("%s: %0d links failed, link %0d sent %0d SYNCs and %0d of its 2 requests with the answer %0d cycles after the header, expected one SYNC and both requests (QUIET_TIME %0d)",
                     what, failed, found, syncs_received[found] - syncs_before[found],
                     requests_received[found] - sent_before[found], sync_answer_delay[found], quiet_time));
    else note($sformatf("%s: one SYNC on every link, requests sent after %0d cycles", what, waited));
    for (int n = 0; n < 8; n++) sync_answer_delay[n] = 0;
    drain(what);
  endtask

  // A starved link's SYNC is answered QUIET_TIME - 1 cycles after its header. The answer must
  // restore the tokens with no second SYNC.
  task automatic late_sync_answer_starved(input int link);
    write_item_t write;
    string       what;
    int          syncs_before;
    int          sent_before;
    int          count;
    int          waited;
    what = $sformatf("tokens, starved link %0d, SYNC answer %0d cycles after the header", link, quiet_time - 1);
    syncs_before = syncs_received[link];
    sent_before = requests_received[link];
    sync_answer_delay[link] = quiet_time - 1;
    keep_tokens[link] = 1'b1;
    count = token_limit[link] + 2;
    for (int i = 0; i < count; i++) begin
      write = random_write();
      write.addr = address_on_link(link);
      write_directed.push_back(write);
    end
    waited = 0;
    while (syncs_received[link] == syncs_before && waited < 4 * quiet_time + 1000) begin
      @(negedge cclk);
      waited++;
    end
    keep_tokens[link] = 1'b0;
    waited = 0;
    while (requests_received[link] < sent_before + count && waited < 4 * quiet_time) begin
      @(negedge cclk);
      waited++;
    end

    // leave room for a SYNC that should not come
    cycles(2 * quiet_time + 20);
    if (syncs_received[link] != syncs_before + 1 || requests_received[link] < sent_before + count)
      fail($sformatf("%s: %0d SYNCs and %0d of %0d writes sent, expected one SYNC and every write (QUIET_TIME %0d)", what,
                     syncs_received[link] - syncs_before, requests_received[link] - sent_before, count, quiet_time));
    else note($sformatf("%s: one SYNC, the answer restored the tokens", what));
    sync_answer_delay[link] = 0;
    drain(what);
  endtask

  task automatic test_tokens();
    int starved_link;

    // SYNC answers late in the quiet time
    set_config(REG_QUIET_TIME, 32'd40);
    set_config(REG_TIMEOUT, 32'd0);
    wait_links_up("tokens");
    late_sync_answer_at_reset(1'b0);
    late_sync_answer_at_reset(1'b1);
    set_config(REG_QUIET_TIME, QUIET_TIME_RESET);

    set_config(REG_TIMEOUT, 32'h1000);
    starved_link = draw(0, 7);
    for (int n = 0; n < 8; n++)
      set_config(REG_TOKEN_LIMIT0 + 12'(n), 32'((n % 4 == starved_link % 4) ? 2 : draw(1, 3)));
    for (int n = 0; n < 8; n++) begin
      resp_delay_min[n] = 30;
      resp_delay_max[n] = 120;
      write_delay_min[n] = 30;
      write_delay_max[n] = 120;
      token_wait_max[n] = 30;
    end
    wait_links_up("tokens");
    // new limits take effect at the SYNC after a link reset
    pulse_reset(1'b0, 1'b1);
    wait_restart("tokens");
    device_counts_clear();
    wait_links_up("tokens");
    for (int n = 0; n < 8; n++) check_latency[n] = 1'b1;
    write_pct = 20;
    read_pct = 20;
    max_backlog = 12;
    traffic_on = 1'b1;
    for (int round = 0; round < 12; round++) begin
      // a run of token packets with a bad CRC
      corrupt_token_run[draw(0, 7)] = draw(4, 8);
      link_mask = 8'h1 << draw(0, 7);
      cycles(draw(150, 350));
      link_mask = 8'hFF;
      cycles(draw(50, 150));
    end
    drain("tokens");
    for (int n = 0; n < 8; n++) begin
      note($sformatf("tokens: link %0d limit %0d, %0d token returns met a waiting request", n, token_limit[n], latency_checks[n]));
      check_latency[n] = 1'b0;
    end
    starve_link(starved_link, 1'b0);
    starve_link(starved_link ^ 4, 1'b1);
    late_sync_answer_starved(starved_link);
    check_counters("tokens");
  endtask

  // Load the queues while egress is held, then release them and measure the rate after the first
  // eight cells, which the egress FIFO holds. With bank -1 the reads go to every link, 64 over the
  // 32 queues; otherwise 32 go to the two links of that bank, one a queue, so that every pick reads
  // the bank that the previous pick is still reading.
  task automatic release_rate(input int bank);
    read_item_t item;
    realtime first;
    real interval;
    int start;
    int total;
    int count;
    string what;
    total = bank < 0 ? 64 : 32;
    what = bank < 0 ? "release" : $sformatf("release, bank %0d alone", bank);
    eg_mode = EG_HOLD;
    for (int i = 0; i < total; i++) begin
      item.addr = address_on_link(bank < 0 ? i % 8 : bank + 4 * (i % 2));
      item.queue = 5'(i % 32);
      read_directed.push_back(item);
    end
    while (read_directed.size() > 0 || read_have) @(negedge cclk);
    while (!devices_idle()) @(negedge cclk);
    cycles(100);
    start = cells_out;
    eg_mode = EG_ALWAYS;
    while (cells_out < start + total) @(negedge cclk);
    count = total - 8;
    first = cell_times[start + 8];
    interval = (cell_times[start + total - 1] - first) / real'(count - 1);
    note($sformatf("%s: %0.3f cclk cycles per cell over %0d cells", what, interval, count));
    if (interval > 2.0 + 1.0e-6) fail($sformatf("%s: %0.3f cycles per cell", what, interval));
  endtask

  task automatic test_release();
    read_item_t item;
    wait_links_up("release");

    // all 32 queues loaded, then each bank alone
    release_rate(-1);
    for (int bank = 0; bank < 4; bank++) release_rate(bank);

    // A read joins a queue around the cycle in which the queue's only head is picked. Sweep the
    // request over the response tail, since the pick cycle cannot be seen at the ports.
    for (int offset = 0; offset < 24; offset++) begin
      int link;
      link = offset % 8;
      hold[link] = 1'b1;
      item.addr = address_on_link(link);
      item.queue = 5'(offset);
      read_directed.push_back(item);
      while (held_ready[link] < 1) @(negedge cclk);
      hold[link] = 1'b0;
      cycles(offset);
      item.addr = address_on_link((link + 1) % 8);
      read_directed.push_back(item);
      drain("release, pick and append");
    end

    // eight responses in one bank, answered together
    for (int round = 0; round < 8; round++) begin
      int bank;
      bank = round % 4;
      hold[bank] = 1'b1;
      hold[bank + 4] = 1'b1;
      for (int i = 0; i < 8; i++) begin
        item.addr = address_on_link(i < 4 ? bank : bank + 4);
        item.queue = 5'(round < 4 ? 3 : draw(0, 3));
        read_directed.push_back(item);
      end
      while (held_ready[bank] < 4 || held_ready[bank + 4] < 4) @(negedge cclk);
      eg_mode = round < 4 ? EG_ALWAYS : EG_RANDOM;
      hold[bank] = 1'b0;
      hold[bank + 4] = 1'b0;
      drain("release, one bank");
    end
    eg_mode = EG_ALWAYS;
  endtask

  task automatic test_backpressure();
    wait_links_up("backpressure");
    eg_mode = EG_STRETCH;
    write_pct = 40;
    read_pct = 70;
    traffic_for(4000);
    eg_mode = EG_ALWAYS;
    drain("backpressure");
    note($sformatf("backpressure: %0d cells left egress", cells_out));
  endtask

  // Hold both links of one bank through CONTROL.link_enable while writes to them take every write
  // slot of the bank and then fill the write data FIFO. Enable the bank again and read every cell.
  task automatic bank_fill(input int bank, input int count);
    write_item_t item;
    read_item_t request;
    logic [29:0] written [$];
    int stalled;
    int waited;
    int written_before;
    written_before = cells_written;
    set_config(REG_CONTROL, CONTROL_RESET & ~(32'h100 << bank) & ~(32'h100 << (bank + 4)));
    for (int i = 0; i < count; i++) begin
      item = random_write();
      item.addr = address_on_link(i % 2 == 0 ? bank : bank + 4);
      write_directed.push_back(item);
      written.push_back(item.addr);
    end

    // wait until wr_ready has stayed low for a while
    stalled = 0;
    waited = 0;
    while (stalled < 200 && waited < 4000) begin
      @(negedge cclk);
      waited++;
      if (write_state != W_IDLE && !wr_ready) stalled++;
      else stalled = 0;
    end
    if (stalled < 200) fail($sformatf("bank %0d held: wr_ready never stayed low, %0d writes left", bank, write_directed.size()));
    note($sformatf("bank %0d held: %0d cells accepted, %0d waiting", bank, cells_written - written_before,
                   count - (cells_written - written_before)));
    if (cells_written - written_before != WRITES_HELD)
      fail($sformatf("bank %0d held: %0d cells accepted, expected %0d", bank, cells_written - written_before, WRITES_HELD));
    set_config(REG_CONTROL, CONTROL_RESET);
    while (!manager_idle()) @(negedge cclk);
    foreach (written[i]) begin
      request.addr = written[i];
      request.queue = 5'(i);
      read_directed.push_back(request);
    end
    drain($sformatf("bank %0d held", bank));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [8] = '{12'h007, 12'h013, 12'h014, 12'h01F, 12'h040, 12'h100, 12'h800, 12'hFFF};
    logic [11:0] read_only [5] = '{REG_ID, REG_STATUS, REG_INGRESS_ERRORS, REG_TIMEOUTS, REG_TX_PACKETS0 + 12'd5};
    int disabled_link;
    int sent_before;
    int reads_before;
    write_item_t item;

    // reset values
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reset_registers("reset");
    expect_register(REG_INGRESS_ERRORS, 32'h0, 32'hFFFF_FFFF, "INGRESS_ERRORS");
    expect_register(REG_TIMEOUTS, 32'h0, 32'hFFFF_FFFF, "TIMEOUTS");
    wait_links_up("registers");
    wait_status(STATUS_IDLE, 1'b1, 100, "idle after start");
    reg_read(REG_STATUS, value);
    if (!value[STATUS_RUNNING] || value[STATUS_RATE_ACTIVE] || value[STATUS_SWITCHING] || value[STATUS_CONFIG_PENDING])
      fail($sformatf("STATUS reads 0x%08x when idle in FULL", value));

    // read and write
    for (int j = 0; j < 3; j++) begin
      set_config(REG_SEED0 + 12'(j), 32'hFFFF_FFFF);
      expect_register(REG_SEED0 + 12'(j), 32'h3FFF_FFFF, 32'hFFFF_FFFF, "SEED all ones");
      value = $urandom;
      set_config(REG_SEED0 + 12'(j), value);
      expect_register(REG_SEED0 + 12'(j), value & 32'h3FFF_FFFF, 32'hFFFF_FFFF, "SEED");
    end
    set_config(REG_TIMEOUT, 32'hFFFF_0123);
    expect_register(REG_TIMEOUT, 32'h0000_0123, 32'hFFFF_FFFF, "TIMEOUT");
    set_config(REG_TIMEOUT, 32'h0000_0800);
    set_config(REG_QUIET_TIME, 32'hABCD_0077);
    expect_register(REG_QUIET_TIME, 32'h0000_0077, 32'hFFFF_FFFF, "QUIET_TIME");
    for (int n = 0; n < 8; n++) begin
      set_config(REG_TOKEN_LIMIT0 + 12'(n), 32'hFFFF_FFC0 | 32'(n + 5));
      expect_register(REG_TOKEN_LIMIT0 + 12'(n), 32'(n + 5), 32'hFFFF_FFFF, "TOKEN_LIMIT");
    end
    set_config(REG_CONTROL, 32'hFFFE_5A01);
    expect_register(REG_CONTROL, 32'h0000_5A01, 32'hFFFF_FFFF, "CONTROL");
    set_config(REG_CONTROL, CONTROL_RESET);

    // read-only and unmapped registers
    foreach (read_only[i]) begin
      logic [31:0] original;
      reg_read(read_only[i], original);
      reg_write_value(read_only[i], ~original);
      expect_register(read_only[i], original, read_only[i] == REG_STATUS ? 32'h0000_0007 : 32'hFFFF_FFFF, "read-only");
    end
    foreach (unmapped[i]) begin
      reg_write_value(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped");
    end

    // traffic with wr_last errors
    write_pct = 40;
    read_pct = 50;
    for (int i = 0; i < 6; i++) begin
      item = random_write();
      item.lone = (i % 2 == 0);
      item.abandon = (i % 2 == 1);
      write_directed.push_back(item);
      write_directed.push_back(random_write());
    end
    traffic_for(600);
    drain("registers");

    // a disabled link sends nothing and its requests wait
    disabled_link = draw(0, 7);
    set_config(REG_CONTROL, CONTROL_RESET & ~(32'h100 << disabled_link));
    sent_before = requests_received[disabled_link];
    link_mask = 8'h1 << disabled_link;
    traffic_for(12);
    link_mask = 8'hFF;
    traffic_for(60);
    cycles(400);
    if (requests_received[disabled_link] != sent_before) fail("a disabled link sent a request");
    reg_read(REG_STATUS, value);
    if (value[STATUS_IDLE]) fail("STATUS.idle high with requests waiting on a disabled link");
    set_config(REG_CONTROL, CONTROL_RESET);
    drain("registers, link enable");
    if (requests_received[disabled_link] == sent_before) fail("requests for a disabled link never left after it was enabled");

    // every write slot of a bank in use
    for (int bank = 0; bank < 4; bank++) bank_fill(bank, 48);

    // CONTROL.enable low closes ingress
    set_config(REG_CONTROL, CONTROL_RESET & ~32'h1);
    cycles(4);
    reads_before = cells_written + reads_accepted;
    traffic_on = 1'b1;
    for (int i = 0; i < 200; i++) begin
      @(negedge cclk);
      if (wr_ready || rd_ready) begin
        fail("wr_ready or rd_ready high with CONTROL.enable low");
        break;
      end
    end
    traffic_on = 1'b0;
    if (cells_written + reads_accepted != reads_before) fail("a command was accepted with CONTROL.enable low");
    set_config(REG_CONTROL, CONTROL_RESET);
    drain("registers, enable");

    // counters against the devices
    check_counters("registers");
  endtask

  task automatic test_stale();
    int answers [8];
    read_item_t item;
    // Give the upper link of each bank a limit of 16 or more, so that bit 4 of the limit is used.
    // The two links of a bank then still fit their reads in its 32 tags.
    for (int n = 0; n < 8; n++) begin
      resp_delay_min[n] = 100;
      resp_delay_max[n] = 200;
      set_config(REG_TOKEN_LIMIT0 + 12'(n), 32'(n < 4 ? draw(2, 6) : draw(16, 20)));
    end
    wait_links_up("stale");
    read_pct = 80;
    write_pct = 30;
    for (int round = 0; round < 3; round++) begin
      // requests in flight at the device when lrst_n falls
      traffic_on = 1'b1;
      cycles(draw(150, 300));
      for (int n = 0; n < 8; n++) answers[n] = answers_sent[n];
      fork
        pulse_reset(1'b0, 1'b1);
        begin
          // the devices answer the stale requests, then hold everything after the SYNC answer
          while (lrst_n) @(negedge cclk);
          traffic_on = 1'b0;
          for (int n = 0; n < 8; n++) hold[n] = 1'b1;
          // reads accepted during the quiet time take the tags of the stale ones
          for (int i = 0; i <= 20; i++) begin
            for (int n = 0; n < 8; n++) begin
              if (i <= token_limit[n]) begin
                item.addr = address_on_link(n);
                item.queue = 5'(draw(0, 31));
                read_directed.push_back(item);
              end
            end
          end
        end
      join
      for (int n = 0; n < 8; n++) begin
        while (answers_sent[n] == answers[n]) @(negedge cclk);
      end

      // with nothing returned, each link sends exactly TOKEN_LIMIT requests
      // Slots of the stale reads come back as their answers arrive, so wait for the limits first.
      for (int n = 0; n < 8; n++) begin
        for (int waited = 0; waited < 2000 && requests_since_answer[n] < token_limit[n]; waited++) @(negedge cclk);
      end
      cycles(100);
      for (int n = 0; n < 8; n++) begin
        if (requests_since_answer[n] != token_limit[n])
          fail($sformatf("stale: link %0d sent %0d requests after the SYNC answer, TOKEN_LIMIT %0d", n,
                         requests_since_answer[n], token_limit[n]));
        hold[n] = 1'b0;
      end
      drain("stale");
      note($sformatf("stale: round %0d clean", round));
    end
    disabled_link_reads();
    orphan_slots();
  endtask

  // Every read of one round loses its response, so each slot times out after its READ was sent and
  // stays held until its second time-out. After that every slot must take a read again: with the
  // devices holding their answers, each bank must send 32 READs at once.
  task automatic orphan_slots();
    read_item_t item;
    int sent_before;
    int sent;
    for (int n = 0; n < 8; n++) set_config(REG_TOKEN_LIMIT0 + 12'(n), 32'd16);
    set_config(REG_TIMEOUT, 32'd128);
    pulse_reset(1'b0, 1'b1);
    wait_restart("stale, orphan slots");
    wait_links_up("stale, orphan slots");

    // lose one answer for every slot
    for (int n = 0; n < 8; n++) pct_lost[n] = 100;
    for (int i = 0; i < 128; i++) begin
      item.addr = address_on_link(i % 8);
      item.queue = 5'(i);
      read_directed.push_back(item);
    end
    while (!manager_idle() || sb_pending() != 0 || cell_open) @(negedge cclk);
    for (int n = 0; n < 8; n++) pct_lost[n] = 0;
    if (fault_total != 0) fail($sformatf("stale, orphan slots: %0d lost responses left no error cell", fault_total));
    cycles(3 * timeout_interval + 60);

    // all 128 slots in use at once
    set_config(REG_TIMEOUT, 32'd4096);
    sent_before = 0;
    for (int n = 0; n < 8; n++) begin
      hold[n] = 1'b1;
      sent_before += requests_received[n];
    end
    for (int i = 0; i < 136; i++) begin
      item.addr = address_on_link(i % 8);
      item.queue = 5'(i);
      read_directed.push_back(item);
    end
    sent = 0;
    for (int waited = 0; waited < 3000 && sent < 128; waited++) begin
      @(negedge cclk);
      sent = -sent_before;
      for (int n = 0; n < 8; n++) sent += requests_received[n];
    end
    cycles(100);
    sent = -sent_before;
    for (int n = 0; n < 8; n++) sent += requests_received[n];
    if (sent != 128) fail($sformatf("stale, orphan slots: %0d READs outstanding at once after the time-outs, expected 128", sent));
    for (int n = 0; n < 8; n++) hold[n] = 1'b0;
    drain("stale, orphan slots");
    note($sformatf("stale: all 128 slots free again after their second time-out, %0d READs held at once", sent));
  endtask

  // Reads wait on a disabled link past their time-out and a second one, while the other link of
  // the bank keeps taking slots. None of them may be sent once the link is enabled again.
  task automatic disabled_link_reads();
    read_item_t item;
    logic [7:0] enabled;
    int link;
    int partner;
    int sent_before;
    set_config(REG_TIMEOUT, 32'd256);
    for (int n = 0; n < 8; n++) begin
      resp_delay_min[n] = 4;
      resp_delay_max[n] = 60;
    end
    link = draw(0, 7);
    partner = link ^ 4;
    enabled = 8'hFF;
    enabled[link] = 1'b0;
    set_config(REG_CONTROL, {15'h0, rate, enabled, 7'h0, 1'b1});
    sent_before = requests_received[link];
    for (int i = 0; i < 6; i++) begin
      item.addr = address_on_link(link);
      item.queue = 5'(20 + i);
      fault_add(key_of(3'(link), item.addr));
      read_directed.push_back(item);
    end
    write_pct = 20;
    read_pct = 60;
    // Keep the partner's queue short, so that none of its reads times out. The six reads on the
    // disabled link count in the backlog and are never sent.
    link_mask = 8'h1 << partner;
    max_backlog = 9;
    traffic_on = 1'b1;
    cycles(8 * timeout_interval);
    traffic_on = 1'b0;
    link_mask = 8'hFF;
    while (!manager_idle() || sb_pending() != 0) @(negedge cclk);
    set_config(REG_CONTROL, {15'h0, rate, 8'hFF, 7'h0, 1'b1});
    cycles(200);
    if (requests_received[link] != sent_before)
      fail($sformatf("stale: link %0d sent a READ for a read that timed out while it was disabled", link));

    // later reads on the bank take the freed slots
    write_pct = 30;
    read_pct = 80;
    link_mask = (8'h1 << link) | (8'h1 << partner);
    traffic_for(300);
    link_mask = 8'hFF;
    max_backlog = 0;
    drain("stale, disabled link");
    if (fault_total != 0) begin
      faults_show();
      fail($sformatf("stale: %0d timed-out reads left no error cell", fault_total));
    end
    note($sformatf("stale: link %0d dropped its timed-out reads, link %0d reused the bank", link, partner));
  endtask

  // A CONTROL write meets the fall of crst_n. The request rises at a falling cclk edge, so its
  // access edge is the second rising edge after it. crst_n falls just after a rising edge, so the
  // access edge comes one cycle after the reset edge (offset 1), at it (0) or one cycle before it
  // (-1). A dropped request is lowered at the first falling edge of the reset.
  task automatic control_write_case(input int offset, input bit keep_request, input int early_expected,
                                    input int late_expected, input bit rate_written, input bit fields_written);
    logic [31:0] written;
    logic [31:0] expected;
    logic [31:0] value;
    string       what;
    int          early_acks;
    int          late_acks;
    int          quiet;
    bit          lower_next;
    what = $sformatf("CONTROL write %0s the reset edge, request %0s",
                     offset > 0 ? "one cycle after" : offset == 0 ? "at" : "one cycle before",
                     keep_request ? "held" : "dropped");
    drain(what);
    written = {15'h0, !rate, 8'hA5, 7'h0, 1'b1};
    expected = {15'h0, rate_written ? !rate : rate, fields_written ? 16'hA501 : 16'hFF01};

    // raise the request and let crst_n fall
    @(negedge cclk);
    if (offset > 0) begin
      fork
        pulse_reset(1'b1, 1'b0);
      join_none
      @(negedge cclk);
    end
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_CONTROL;
    reg_wdata = written;
    if (offset == 0) begin
      fork
        pulse_reset(1'b1, 1'b0);
      join_none
    end else if (offset < 0) begin
      @(posedge cclk);
      fork
        pulse_reset(1'b1, 1'b0);
      join_none
    end

    // count acknowledges until the block runs again
    early_acks = 0;
    late_acks = 0;
    lower_next = 1'b0;
    quiet = 0;
    for (int cycle = 0; cycle < 600 && quiet < 20; cycle++) begin
      @(negedge cclk);
      if (!resetting && !reg_req) quiet++;
      if (lower_next || (!keep_request && !crst_n)) begin
        reg_req = 1'b0;
        reg_write = 1'b0;
        lower_next = 1'b0;
      end
      if (reg_ack) begin
        if (!crst_n && $realtime < reset_fall_time + 1.0) early_acks++;
        else if (!crst_n) fail($sformatf("%s: reg_ack during the cclk reset", what));
        else late_acks++;
        lower_next = 1'b1;
      end
    end
    if (reg_req) fail($sformatf("%s: the request was never acknowledged", what));
    reg_req = 1'b0;
    reg_write = 1'b0;
    note($sformatf("%s: %0d reg_ack in the cycle of the fall, %0d after the reset", what, early_acks, late_acks));
    if (early_acks != early_expected || late_acks != late_expected)
      fail($sformatf("%s: %0d reg_ack in the cycle of the fall and %0d after the reset, expected %0d and %0d", what,
                     early_acks, late_acks, early_expected, late_expected));

    // the devices follow the rate that the block should now use
    rate = expected[16];
    reg_read(REG_CONTROL, value);
    note($sformatf("%s: CONTROL reads 0x%08x", what, value));
    if (value != expected) fail($sformatf("%s: CONTROL reads 0x%08x, expected 0x%08x", what, value, expected));
    wait_status(STATUS_SWITCHING, 1'b0, 50, "rate switch done");
    reg_read(REG_STATUS, value);
    if (value[STATUS_RATE_ACTIVE] != rate) fail($sformatf("%s: STATUS.rate_active is %0d", what, value[STATUS_RATE_ACTIVE]));

    // restore the configuration and the rate
    for (int n = 0; n < 8; n++) sync_mark[n] = syncs_received[n];
    set_config(REG_CONTROL, {15'h0, rate, 8'hFF, 7'h0, 1'b1});
    wait_links_up(what);
    if (rate) switch_rate(1'b0);
  endtask

  // Links n and n + 4 return every one of the pair's 32 reads, the second link starting offset
  // link clock cycles after the first (before it if negative).
  task automatic pair_case(input int bank, input int offset);
    read_item_t item;
    string      what;
    int         first;
    int         second;
    int         first_start;
    int         second_start;
    int         waited;
    what = $sformatf("pair %0d and %0d, offset %0d", bank, bank + 4, offset);
    first = offset < 0 ? bank + 4 : bank;
    second = offset < 0 ? bank : bank + 4;
    hold[bank] = 1'b1;
    hold[bank + 4] = 1'b1;
    for (int i = 0; i < 32; i++) begin
      item.addr = address_on_link(i % 2 == 0 ? bank : bank + 4);
      item.queue = 5'(4 * bank + i % 3);
      read_directed.push_back(item);
    end
    waited = 0;
    while ((held_ready[bank] < 16 || held_ready[bank + 4] < 16) && waited < 2000) begin
      @(negedge cclk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("%s: the devices hold %0d and %0d answers, expected 16 each", what, held_ready[bank],
                     held_ready[bank + 4]));

    // release both devices, one after the other, and see their first words arrive
    first_start = -1;
    second_start = -1;
    fork
      begin
        @(posedge link_clk);
        hold[first] = 1'b0;
        repeat (offset < 0 ? -offset : offset) @(posedge link_clk);
        hold[second] = 1'b0;
      end
      for (int cycle = 0; cycle < 40 && (first_start < 0 || second_start < 0); cycle++) begin
        @(posedge link_clk);
        if (first_start < 0 && rx_ctl[first]) first_start = cycle;
        if (second_start < 0 && rx_ctl[second]) second_start = cycle;
      end
    join
    if (first_start < 0 || second_start - first_start != (offset < 0 ? -offset : offset))
      fail($sformatf("%s: responses started in cycles %0d and %0d", what, first_start, second_start));
    drain(what);
    note($sformatf("%s: 32 cells delivered, %0d error cells so far", what, error_cells));
  endtask

  // Count the commands taken while no link sends. The manager offers the writes, then the reads,
  // and each kind until its ready has stayed low for 200 cycles.
  task automatic pool_case(input int writes, input int reads, input logic [7:0] links, input int writes_expected,
                           input int expected, input string what);
    write_item_t item;
    read_item_t  request;
    int          link_list [$];
    int          taken_before;
    int          writes_before;
    int          reads_before;
    int          stalled;
    int          waited;
    int          taken;
    for (int n = 0; n < 8; n++) if (links[n]) link_list.push_back(n);
    taken_before = cells_written + reads_accepted;
    writes_before = cells_written;
    reads_before = reads_accepted;
    set_config(REG_CONTROL, {15'h0, rate, 8'h00, 7'h0, 1'b1});

    // writes first
    for (int i = 0; i < writes; i++) begin
      item = random_write();
      item.addr = address_on_link(link_list[i % link_list.size()]);
      write_directed.push_back(item);
    end
    stalled = 0;
    waited = 0;
    while (writes > 0 && stalled < 200 && waited < 4000) begin
      @(negedge cclk);
      waited++;
      if (write_state != W_IDLE && !wr_ready) stalled++;
      else stalled = 0;
    end
    if (writes > 0 && stalled < 200) fail($sformatf("%s: wr_ready never stayed low", what));

    // then reads
    for (int i = 0; i < reads; i++) begin
      request.addr = address_on_link(link_list[i % link_list.size()]);
      request.queue = 5'(i);
      read_directed.push_back(request);
    end
    stalled = 0;
    waited = 0;
    while (reads > 0 && stalled < 200 && waited < 4000) begin
      @(negedge cclk);
      waited++;
      if (read_have && !rd_ready) stalled++;
      else stalled = 0;
    end
    if (reads > 0 && stalled < 200) fail($sformatf("%s: rd_ready never stayed low", what));
    taken = cells_written + reads_accepted - taken_before;
    note($sformatf("%s: %0d writes and %0d reads taken, wr_ready %0d, rd_ready %0d", what,
                   cells_written - writes_before, reads_accepted - reads_before, wr_ready, rd_ready));
    if (cells_written - writes_before != writes_expected)
      fail($sformatf("%s: %0d writes taken, expected %0d", what, cells_written - writes_before, writes_expected));
    if (taken != expected) fail($sformatf("%s: %0d commands taken, expected %0d", what, taken, expected));
    if (wr_ready || rd_ready) fail($sformatf("%s: wr_ready %0d and rd_ready %0d at the end", what, wr_ready, rd_ready));

    // let every request leave
    set_config(REG_CONTROL, {15'h0, rate, 8'hFF, 7'h0, 1'b1});
    drain(what);
  endtask

  task automatic test_interface();
    wait_links_up("interface");

    // CONTROL write at a cclk reset
    control_write_case(1, 1'b0, 0, 0, 1'b0, 1'b0);
    control_write_case(1, 1'b1, 0, 1, 1'b1, 1'b1);
    control_write_case(0, 1'b0, 0, 0, 1'b0, 1'b0);
    control_write_case(0, 1'b1, 0, 1, 1'b1, 1'b1);
    control_write_case(-1, 1'b1, 1, 0, 1'b1, 1'b0);

    // responses of both links of a pair together
    for (int n = 0; n < 8; n++) begin
      resp_delay_min[n] = 4;
      resp_delay_max[n] = 30;
      set_config(REG_TOKEN_LIMIT0 + 12'(n), 32'd16);
    end
    pulse_reset(1'b0, 1'b1);
    wait_restart("interface, pairs");
    device_counts_clear();
    wait_links_up("interface, pairs");
    for (int offset = -5; offset <= 5; offset++) pair_case((offset + 5) % 4, offset);
    check_counters("interface, pairs");
    if (error_cells != 0) fail($sformatf("interface, pairs: %0d error cells", error_cells));

    // request pool used up
    set_config(REG_TIMEOUT, 32'd0);
    pool_case(0, 80, 8'hFF, 0, COMMANDS_HELD, "reads on every link");
    pool_case(0, 80, 8'h03, 0, COMMANDS_HELD_TWO_LINKS, "reads on links 0 and 1");
    pool_case(70, 40, 8'hFF, WRITES_HELD_POOL, COMMANDS_HELD, "writes then reads on every link");
    set_config(REG_TIMEOUT, TIMEOUT_RESET);
  endtask

  // Power up into a block reset at the minimum length, with a read of TX_PACKETS 1 raised during
  // it and held. The counters clear on the reset, so the read must return 0 from any start state.
  task automatic power_up_reset();
    logic [31:0] value;
    fork
      begin
        @(posedge lclk_a);
        fork
          repeat (3) @(posedge lclk_a);
          repeat (3) @(posedge cclk);
        join
        bench_live = 1'b1;
        #0.05;
        crst_n = 1'b1;
        lrst_n = 1'b1;
      end
      reg_read(REG_TX_PACKETS0 + 12'd4, value);
    join
    note($sformatf("power-up: TX_PACKETS 1 read 0x%08x, raised during a minimum-length block reset", value));
    if (value != 32'h0)
      fail($sformatf("power-up: TX_PACKETS 1 reads 0x%08x after a minimum-length block reset, expected 0", value));
  endtask

  // Main sequence

  task automatic finish_run();
    if (error_count == 0 && (sb_pending() != 0 || cell_open)) fail("reads still waiting at the end");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failures", error_count);
    end
    $finish;
  endtask

  initial begin
    while ($realtime < watchdog_limit || watchdog_limit == 0.0) #1000.0;
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_limit));
    finish_run();
  end

  initial begin : main
    string test;
    model_init();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("workload_warm=%d", workload_warm)) workload_warm = 300;
    if (!$value$plusargs("workload_cells=%d", workload_cells)) workload_cells = 2000;
    watchdog_limit += 4.0 * real'(workload_warm + workload_cells);
    workload_measuring = 1'b0;
    crst_n = 1'b0;
    lrst_n = 1'b0;
    wr_valid = 1'b0;
    wr_data = '0;
    wr_addr = '0;
    wr_last = 1'b0;
    rd_valid = 1'b0;
    rd_addr = '0;
    rd_queue = '0;
    eg_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    default_traffic();
    write_state = W_IDLE;
    write_epoch = 0;
    beat_gap = 0;
    hold_next_second = 1'b0;
    second_held = 1'b0;
    release_second = 1'b0;
    cut_address = '0;
    read_have = 1'b0;
    read_item = '0;
    read_gap = 0;
    cell_open = 1'b0;
    eg_stalled = 1'b0;
    eg_stretch = 0;
    cut_request = 1'b0;
    cut_holding = 1'b0;
    epoch = 0;
    reset_fall_time = 0.0;
    last_link_reset_fall = -1.0;
    reset_cclk_kind = 1'b1;
    restart_cycle = 1'b0;
    restarts = 0;
    first_cycle_accesses = 0;
    cells_written = 0;
    write_stalls = 0;
    read_stalls = 0;
    reads_accepted = 0;
    cells_out = 0;
    error_cells = 0;
    terminations = 0;
    ingress_errors_expected = 0;
    ingress_errors_slack = 0;
    for (int i = 0; i < 1024; i++) address_pool.push_back(30'($urandom));

    // block reset, at the minimum length in the run reset_both
    if (test == "reset_both") begin
      power_up_reset();
    end else begin
      repeat (8) @(posedge cclk);
      bench_live = 1'b1;
      #0.05;
      crst_n = 1'b1;
      lrst_n = 1'b1;
    end
    note($sformatf("run %s, lclk_a period %0.3f ns", test, lclk_a_period));
    wait_restart("start");
    first_cycle_accesses = 0;

    case (test)
      "workload":     test_workload();
      "compat":       test_compat();
      "reset_link":   test_reset_link();
      "reset_cclk":   test_reset_cclk();
      "reset_both":   test_reset_both();
      "stride":       test_stride();
      "errors":       test_errors();
      "tokens":       test_tokens();
      "release":      test_release();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "stale":        test_stale();
      "interface":    test_interface();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    drain("end of run");
    note($sformatf("%0d cells written, %0d reads, %0d cells out, %0d error cells", cells_written, reads_accepted,
                   cells_out, error_cells));
    finish_run();
  end

endmodule
