// Workload stall probe

// tb/run_bench.sh binds this module into the testbench only with BENCH_PROBE=1. It reads the
// striper, the pool, the framers and the tag table by hierarchical name, which the sign-off bench
// may not do, so it stays out of design.json.
module mls_throughput_probe;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINKS = 8;

  logic             clk;
  logic             measuring;
  logic             hashed_valid;
  logic             fire;
  logic             is_read;
  logic [2:0]       link;
  logic [1:0]       bank;
  logic [7:0]       pool_avail;
  logic [3:0]       slot_avail;
  logic [3:0]       tag_avail;
  logic             wd_valid;
  logic             bank_busy;
  logic             push_valid;
  logic [2:0]       push_link;
  logic [7:0]       desc_pop;
  logic [7:0]       tx_ctl;
  logic [5:0]       tokens [LINKS];

  assign clk = caprera_mls_tb.dut.u_core.clk;
  assign measuring = caprera_mls_tb.workload_measuring;
  assign hashed_valid = caprera_mls_tb.dut.u_core.u_striper.hashed_valid;
  assign fire = caprera_mls_tb.dut.u_core.u_striper.fire;
  assign is_read = caprera_mls_tb.dut.u_core.u_striper.hashed_cmd.is_read;
  assign link = caprera_mls_tb.dut.u_core.u_striper.hashed_link;
  assign bank = link[1:0];
  assign pool_avail = caprera_mls_tb.dut.u_core.pool_avail;
  assign slot_avail = caprera_mls_tb.dut.u_core.slot_avail;
  assign tag_avail = caprera_mls_tb.dut.u_core.tag_avail;
  assign wd_valid = caprera_mls_tb.dut.u_core.u_striper.wd_valid;
  assign bank_busy = caprera_mls_tb.dut.u_core.u_striper.beat1_write
                   & |(caprera_mls_tb.dut.u_core.u_striper.beat1_select
                       & caprera_mls_tb.dut.u_core.u_striper.bank_select);
  assign push_valid = caprera_mls_tb.dut.u_core.push_valid;
  assign push_link = caprera_mls_tb.dut.u_core.push_link;
  assign desc_pop = caprera_mls_tb.dut.u_core.desc_pop;
  assign tx_ctl = caprera_mls_tb.dut.tx_ctl;

  logic [LINKS-1:0] held_valid;
  logic [LINKS-1:0] sending;
  logic [LINKS-1:0] starting;
  logic [LINKS-1:0] token_ready;
  logic [LINKS-1:0] held_read;
  logic [LINKS-1:0] fetched_both;
  logic [LINKS-1:0] first_ready;
  logic [LINKS-1:0] wb_req;
  logic [LINKS-1:0] wb_gnt;
  logic [1:0]       fetched [LINKS];
  logic [LINKS-1:0] last_read;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    assign tokens[l] = caprera_mls_tb.dut.u_core.g_link[l].u_link.u_tokens.tokens;
    assign held_valid[l] = caprera_mls_tb.dut.u_core.g_link[l].u_link.u_framer.held_valid;
    assign sending[l] = caprera_mls_tb.dut.u_core.g_link[l].u_link.u_framer.sending;
    assign starting[l] = caprera_mls_tb.dut.u_core.g_link[l].u_link.u_framer.start;
    assign token_ready[l] = caprera_mls_tb.dut.u_core.g_link[l].u_link.u_tokens.token_ready;
    assign held_read[l] = caprera_mls_tb.dut.u_core.g_link[l].u_link.u_framer.held.is_read;
    assign fetched_both[l] = caprera_mls_tb.dut.u_core.g_link[l].u_link.u_framer.fetched[1];
    assign first_ready[l] = caprera_mls_tb.dut.u_core.g_link[l].u_link.u_framer.first_half_ready;
    assign wb_req[l] = caprera_mls_tb.dut.u_core.g_link[l].u_link.u_framer.wb_req;
    assign wb_gnt[l] = caprera_mls_tb.dut.u_core.g_link[l].u_link.u_framer.wb_gnt;
    assign fetched[l] = caprera_mls_tb.dut.u_core.g_link[l].u_link.u_framer.fetched;
  end

  // counts over the measured window
  int cycles = 0;
  int fired = 0;
  int empty = 0;
  int blocked = 0;
  int blocked_pool = 0;
  int blocked_tags = 0;
  int blocked_slots = 0;
  int blocked_data = 0;
  int blocked_bank = 0;
  int pool_no_tokens = 0;
  int pool_sending = 0;
  int queued [LINKS] = '{default: 0};
  int peak_queued = 0;
  int episodes = 0;
  int episode_length = 0;
  int longest_episode = 0;
  int tx_busy [LINKS] = '{default: 0};
  int wait_token [LINKS] = '{default: 0};
  int wait_other [LINKS] = '{default: 0};
  int backlog_cycles [LINKS] = '{default: 0};
  int wait_read = 0;
  int tag_states [8] = '{default: 0};
  int tag_ready_all = 0;
  int wait_fetch = 0;
  int wait_fetch_backlog = 0;
  int fetch_split [2][2][2] = '{default: '{default: '{default: 0}}};
  int wait_token_backlog = 0;
  int wait_fetch_denied = 0;
  int wait_landing = 0;
  bit shown = 0;
  int trace_link = 0;
  int trace_count = 0;

  function automatic string queue_picture();
    string text;
    text = "";
    for (int l = 0; l < LINKS; l++) text = {text, $sformatf(" %0d/%0d", queued[l], tokens[l])};
    return text;
  endfunction

  always @(posedge clk) begin
    // track descriptors held per link, head included
    if (push_valid) queued[push_link]++;
    for (int l = 0; l < LINKS; l++) if (desc_pop[l]) queued[l]--;

    if (measuring) begin
      cycles++;

      // cycle trace of one link while it has a backlog
      if ($value$plusargs("probe_link=%d", trace_link) && trace_count < 400 && queued[trace_link] >= 2) begin
        trace_count++;
        $display("TRACE %0.0f q%0d held %0d%s send %0d start %0d head %0d%s fetched %0d req %0d gnt %0d tok %0d",
                 $realtime, queued[trace_link], held_valid[trace_link], held_read[trace_link] ? "R" : "W",
                 sending[trace_link], starting[trace_link], caprera_mls_tb.dut.u_core.desc_valid[trace_link],
                 caprera_mls_tb.dut.u_core.desc[trace_link].is_read ? "R" : "W", fetched[trace_link],
                 wb_req[trace_link], wb_gnt[trace_link], token_ready[trace_link]);
      end

      // link waits, split by cause
      for (int l = 0; l < LINKS; l++) begin
        if (starting[l]) last_read[l] <= held_read[l];
        if (tx_ctl[l]) tx_busy[l]++;
        if (queued[l] >= 8) backlog_cycles[l]++;
        if (held_valid[l] && !sending[l] && !starting[l]) begin
          if (!token_ready[l]) begin
            wait_token[l]++;
            if (queued[l] >= 2) wait_token_backlog++;
          end else begin
            wait_other[l]++;
            if (held_read[l]) wait_read++;
            else if (!fetched_both[l]) begin
              wait_fetch++;
              if (queued[l] >= 2) begin
                wait_fetch_backlog++;
                fetch_split[fetched[l][0]][wb_req[l] && !wb_gnt[l]][last_read[l]]++;
              end
              if (wb_req[l] && !wb_gnt[l]) wait_fetch_denied++;
            end
            else if (!first_ready[l]) wait_landing++;
          end
        end
      end

      // striper stalls, split by cause
      if (queued[link] > peak_queued) peak_queued = queued[link];
      if (!hashed_valid) begin
        empty++;
      end else if (fire) begin
        fired++;
      end else begin
        blocked++;
        if (!pool_avail[link]) begin
          blocked_pool++;
          if (tokens[link] == 0) pool_no_tokens++;
          if (tx_ctl[link]) pool_sending++;
        end
        if (is_read && !tag_avail[bank]) begin
          blocked_tags++;
          for (int t = 0; t < 128; t++) begin
            if (t % 4 == int'(bank)) tag_states[caprera_mls_tb.dut.u_core.u_tag_table.state_q[t]]++;
            if (caprera_mls_tb.dut.u_core.u_tag_table.state_q[t][2]) tag_ready_all++;
          end
        end
        if (!is_read && !slot_avail[bank]) blocked_slots++;
        if (!is_read && !wd_valid) blocked_data++;
        if (!is_read && bank_busy) blocked_bank++;
      end

      // stall episodes: a command held while the pool is full
      if (hashed_valid && !fire && !pool_avail[link]) begin
        if (episode_length == 0 && $test$plusargs("probe_trace"))
          $display("PROBE %0.1f ns: %s to link %0d waits for the pool, queued/tokens per link:%s",
                   $realtime, is_read ? "read" : "write", link, queue_picture());
        episode_length++;
      end else if (episode_length > 0) begin
        episodes++;
        if (episode_length > longest_episode) longest_episode = episode_length;
        episode_length = 0;
      end

    // report once the window has closed
    end else if (cycles > 0 && !shown) begin
      shown = 1'b1;
      $display("PROBE cycles %0d fired %0d empty %0d blocked %0d", cycles, fired, empty, blocked);
      $display("PROBE blocked_by pool %0d tags %0d slots %0d data %0d bank %0d", blocked_pool, blocked_tags,
               blocked_slots, blocked_data, blocked_bank);
      $display("PROBE pool_blocked_link no_tokens %0d sending %0d", pool_no_tokens, pool_sending);
      $display("PROBE other_waits read %0d fetch %0d (denied %0d, with a backlog %0d) landing %0d; token waits with a backlog %0d",
               wait_read, wait_fetch, wait_fetch_denied, wait_fetch_backlog, wait_landing, wait_token_backlog);
      for (int h = 0; h < 2; h++)
        for (int d = 0; d < 2; d++)
          for (int r = 0; r < 2; r++)
            $display("PROBE fetch wait in backlog: halves granted %0d, denied %0d, after a %s: %0d", h, d,
                     r ? "read" : "write", fetch_split[h][d][r]);
      $display("PROBE tag_blocked bank states: queued %0d sent %0d orphan %0d ready %0d error %0d; ready in all banks %0d",
               tag_states[1], tag_states[2], tag_states[3], tag_states[6], tag_states[7], tag_ready_all);
      $display("PROBE pool_episodes %0d longest %0d peak_queued %0d", episodes, longest_episode, peak_queued);
      for (int l = 0; l < LINKS; l++)
        $display("PROBE link %0d tx_busy %0.3f wait_token %0.3f wait_other %0.3f backlog_8 %0.3f", l,
                 real'(tx_busy[l]) / real'(cycles), real'(wait_token[l]) / real'(cycles),
                 real'(wait_other[l]) / real'(cycles), real'(backlog_cycles[l]) / real'(cycles));
    end
  end

endmodule

bind caprera_mls_tb mls_throughput_probe u_throughput_probe ();
