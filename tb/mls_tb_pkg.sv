// Caprera-MLS testbench reference model

package mls_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // packet types
  localparam logic [3:0] TYPE_WRITE    = 4'h1;
  localparam logic [3:0] TYPE_READ     = 4'h2;
  localparam logic [3:0] TYPE_SYNC     = 4'h3;
  localparam logic [3:0] TYPE_RESPONSE = 4'h8;
  localparam logic [3:0] TYPE_TOKEN    = 4'h9;

  // register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONTROL        = 12'h001;
  localparam logic [11:0] REG_SEED0          = 12'h002;
  localparam logic [11:0] REG_TIMEOUT        = 12'h005;
  localparam logic [11:0] REG_QUIET_TIME     = 12'h006;
  localparam logic [11:0] REG_TOKEN_LIMIT0   = 12'h008;
  localparam logic [11:0] REG_STATUS         = 12'h010;
  localparam logic [11:0] REG_INGRESS_ERRORS = 12'h011;
  localparam logic [11:0] REG_TIMEOUTS       = 12'h012;
  localparam logic [11:0] REG_TX_PACKETS0    = 12'h020;

  // reset values
  localparam logic [31:0] ID_VALUE            = 32'h4D4C_5301;
  localparam logic [31:0] CONTROL_RESET       = 32'h0000_FF01;
  localparam logic [29:0] SEED_RESET [3]      = '{30'h0924_9249, 30'h1249_2492, 30'h2492_4924};
  localparam int          TIMEOUT_RESET       = 'h400;
  localparam int          QUIET_TIME_RESET    = 'h100;
  localparam int          TOKEN_LIMIT_RESET   = 8;

  // writes that a pair of links takes while neither sends
  localparam int WRITES_HELD = 43;

  // commands taken while no link sends: 32 shared pool entries, the head register and framer of
  // each link reached, one command in the striper and 17 in the command FIFO
  localparam int COMMANDS_HELD = 66;
  localparam int COMMANDS_HELD_TWO_LINKS = 54;

  // writes among them, limited by the cells that the write data FIFO holds behind the striper
  localparam int WRITES_HELD_POOL = 57;

  // STATUS fields
  localparam int STATUS_RUNNING        = 0;
  localparam int STATUS_IDLE           = 1;
  localparam int STATUS_RATE_ACTIVE    = 2;
  localparam int STATUS_SWITCHING      = 3;
  localparam int STATUS_CONFIG_PENDING = 4;

  // device fault kinds
  localparam int FAULT_NONE    = 0;
  localparam int FAULT_LOST    = 1;
  localparam int FAULT_CORRUPT = 2;
  localparam int FAULT_DUP     = 3;
  localparam int FAULT_LATE    = 4;
  localparam int FAULT_SHORT   = 5;
  localparam int FAULT_UNKNOWN = 6;

  typedef logic [32:0] key_t;

  typedef struct packed {
    logic [511:0] data;
    logic [29:0]  addr;
    logic [2:0]   link;
  } expect_t;

  typedef struct packed {
    key_t         key;
    logic [511:0] data;
  } candidate_t;

  // failure reporting
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 5) begin
      $error("stopping after %0d failures", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // CRC-32, polynomial 0x04C11DB7, bit 63 first, no reflection
  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [63:0] word);
    for (int i = 63; i >= 0; i--) begin
      if (crc[31] ^ word[i]) crc = {crc[30:0], 1'b0} ^ 32'h04C1_1DB7;
      else crc = {crc[30:0], 1'b0};
    end
    return crc;
  endfunction

  // CRC of a packet, taking the tail's CRC field as zero
  function automatic logic [31:0] packet_crc(input logic [63:0] words[$]);
    logic [31:0] crc;
    logic [63:0] word;
    crc = 32'hFFFF_FFFF;
    foreach (words[i]) begin
      word = words[i];
      if (i == words.size() - 1) word[63:32] = '0;
      crc = crc_update(crc, word);
    end
    return ~crc;
  endfunction

  // configuration as the bench has written it
  logic [29:0] seed [3];
  logic [7:0]  link_enable;
  logic        control_enable;
  logic        rate;
  int          token_limit [8];
  int          quiet_time;
  int          timeout_interval;

  function automatic void config_reset(bit block);
    for (int j = 0; j < 3; j++) seed[j] = SEED_RESET[j];
    link_enable = 8'hFF;
    control_enable = 1'b1;
    if (block) rate = 1'b0;
    for (int n = 0; n < 8; n++) token_limit[n] = TOKEN_LIMIT_RESET;
    quiet_time = QUIET_TIME_RESET;
    timeout_interval = TIMEOUT_RESET;
  endfunction

  // link of a cell address
  function automatic logic [2:0] link_of(logic [29:0] addr);
    return {^(addr & seed[2]), ^(addr & seed[1]), ^(addr & seed[0])};
  endfunction

  // link under the seeds in use before the last cclk reset
  function automatic logic [2:0] link_before(logic [29:0] addr);
    return {^(addr & seed_before[2]), ^(addr & seed_before[1]), ^(addr & seed_before[0])};
  endfunction

  function automatic key_t key_of(logic [2:0] link, logic [29:0] addr);
    return {link, addr};
  endfunction

  // contents of a cell that was never written
  function automatic logic [511:0] blank_cell(key_t key);
    logic [511:0] contents;
    for (int k = 0; k < 8; k++) begin
      contents[64*k +: 64] = {4'hB, 1'b0, key[32:30], key[29:0], 8'(k), 18'h2A5A5} ^ {key[29:0], 34'h0};
    end
    return contents;
  endfunction

  // device memory, written by the device models
  logic [511:0] device_mem [key_t];

  function automatic logic [511:0] device_value(key_t key);
    if (device_mem.exists(key)) return device_mem[key];
    return blank_cell(key);
  endfunction

  // device knobs, per link
  int resp_delay_min [8];
  int resp_delay_max [8];
  int write_delay_min [8];
  int write_delay_max [8];
  int token_wait_max [8];
  int pct_lost [8];
  int pct_corrupt [8];
  int pct_dup [8];
  int pct_late [8];
  int pct_junk [8];
  int late_delay_min [8];
  int late_delay_max [8];
  bit hold [8];
  int corrupt_token_run [8];
  bit check_latency [8];
  bit keep_tokens [8];
  bit token_first [8];
  int repeat_window [8];
  int copy_delay [8];
  int sync_answer_delay [8];

  // device counts, per link
  int packets_received [8];
  int requests_received [8];
  int syncs_received [8];
  int good_sent [8];
  int bad_sent [8];
  int unmatched_sent [8];
  int held_ready [8];
  int outstanding [8];
  bit device_idle [8];
  int latency_checks [8];
  int answers_sent [8];
  int requests_since_answer [8];
  int starved_syncs [8];
  int repeats_on_reuse [8];
  int copies_sent [8];
  logic [8:0] last_read_tag [8];

  // commands accepted for each link since traffic last restarted
  int      accepted_count [8];
  realtime accept_time [8][$];
  int      received_since_restart [8];

  // bench state seen by the devices
  bit          bench_live;
  bit          devices_paused;
  bit          resetting;
  realtime     lrst_fall_time;
  realtime     lrst_grace;
  logic [29:0] seed_before [3];

  function automatic void devices_default();
    for (int n = 0; n < 8; n++) begin
      resp_delay_min[n] = 4;
      resp_delay_max[n] = 40;
      write_delay_min[n] = 2;
      write_delay_max[n] = 20;
      token_wait_max[n] = 8;
      pct_lost[n] = 0;
      pct_corrupt[n] = 0;
      pct_dup[n] = 0;
      pct_late[n] = 0;
      pct_junk[n] = 0;
      late_delay_min[n] = 0;
      late_delay_max[n] = 0;
      hold[n] = 1'b0;
      corrupt_token_run[n] = 0;
      check_latency[n] = 1'b0;
      keep_tokens[n] = 1'b0;
      token_first[n] = 1'b0;
      repeat_window[n] = 0;
      copy_delay[n] = 0;
      sync_answer_delay[n] = 0;
    end
  endfunction

  function automatic void device_counts_clear();
    for (int n = 0; n < 8; n++) begin
      packets_received[n] = 0;
      requests_received[n] = 0;
      good_sent[n] = 0;
      bad_sent[n] = 0;
      unmatched_sent[n] = 0;
    end
  endfunction

  function automatic bit devices_idle();
    for (int n = 0; n < 8; n++) if (!device_idle[n]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void link_accounts_clear();
    for (int n = 0; n < 8; n++) begin
      accepted_count[n] = 0;
      accept_time[n].delete();
      received_since_restart[n] = 0;
    end
  endfunction

  // scoreboard: memory as the order of accepted commands defines it
  logic [511:0] ref_mem [key_t];
  logic [511:0] base_mem [key_t];
  candidate_t   candidates [$];
  expect_t      expected [32][$];
  int           faults [key_t];
  int           fault_total;

  function automatic logic [511:0] ref_value(key_t key);
    if (ref_mem.exists(key)) return ref_mem[key];
    return blank_cell(key);
  endfunction

  // a write takes its place at its first beat
  function automatic void sb_write_first(logic [29:0] addr, logic [511:0] data);
    key_t key;
    key = key_of(link_of(addr), addr);
    if (!base_mem.exists(key)) base_mem[key] = ref_value(key);
    ref_mem[key] = data;
  endfunction

  // a write whose second beat was accepted may reach the memory
  function automatic void sb_write_complete(logic [29:0] addr, logic [511:0] data);
    candidate_t candidate;
    candidate.key = key_of(link_of(addr), addr);
    candidate.data = data;
    candidates.push_back(candidate);
  endfunction

  function automatic void sb_read(logic [29:0] addr, logic [4:0] queue);
    expect_t entry;
    entry.link = link_of(addr);
    entry.addr = addr;
    entry.data = ref_value(key_of(entry.link, addr));
    expected[queue].push_back(entry);
  endfunction

  function automatic int sb_pending();
    int total;
    total = 0;
    for (int q = 0; q < 32; q++) total += expected[q].size();
    return total;
  endfunction

  function automatic void sb_flush();
    for (int q = 0; q < 32; q++) expected[q].delete();
  endfunction

  // After a reset the memory holds, for each cell written since the last resynchronization,
  // its earlier value or one of the writes accepted whole. Take what the device holds.
  function automatic void sb_resync();
    bit found;
    logic [511:0] held;
    foreach (base_mem[key]) begin
      held = device_value(key);
      found = (held == base_mem[key]);
      foreach (candidates[i]) if (candidates[i].key == key && candidates[i].data == held) found = 1'b1;
      if (!found) fail($sformatf("after reset, link %0d cell 0x%08x holds data of no accepted write", key[32:30], key[29:0]));
      ref_mem[key] = held;
    end
    base_mem.delete();
    candidates.delete();
  endfunction

  // error cells the injected faults allow
  function automatic void fault_add(key_t key);
    if (faults.exists(key)) faults[key]++;
    else faults[key] = 1;
    fault_total++;
  endfunction

  function automatic void faults_show();
    foreach (faults[key]) note($sformatf("fault left: link %0d cell 0x%08x, %0d", key[32:30], key[29:0], faults[key]));
  endfunction

  function automatic bit fault_take(key_t key);
    if (!faults.exists(key)) return 1'b0;
    faults[key]--;
    if (faults[key] == 0) faults.delete(key);
    fault_total--;
    return 1'b1;
  endfunction

  function automatic void model_init();
    config_reset(1'b1);
    devices_default();
    device_counts_clear();
    link_accounts_clear();
    for (int n = 0; n < 8; n++) begin
      syncs_received[n] = 0;
      answers_sent[n] = 0;
      requests_since_answer[n] = 0;
      starved_syncs[n] = 0;
      repeats_on_reuse[n] = 0;
      copies_sent[n] = 0;
      last_read_tag[n] = 9'h000;
      held_ready[n] = 0;
      outstanding[n] = 0;
      device_idle[n] = 1'b1;
      latency_checks[n] = 0;
    end
    bench_live = 1'b0;
    devices_paused = 1'b0;
    resetting = 1'b1;
    lrst_fall_time = 0.0;
    lrst_grace = 0.0;
    for (int j = 0; j < 3; j++) seed_before[j] = SEED_RESET[j];
    fault_total = 0;
    error_count = 0;
  endfunction

endpackage
