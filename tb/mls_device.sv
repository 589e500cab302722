// Memory device model of one link

module mls_device (
  input  logic        clk,
  input  logic [2:0]  link,
  input  logic        crst_n,
  input  logic        lrst_n,
  input  logic [63:0] tx_data,
  input  logic        tx_ctl,
  output logic [63:0] rx_data,
  output logic        rx_ctl
);

  timeunit 1ns;
  timeprecision 1ps;

  import mls_tb_pkg::*;

  typedef struct packed {
    logic [511:0] data;
    logic [29:0]  addr;
    logic [8:0]   tag;
    logic [3:0]   fault;
    logic [31:0]  ready;
    logic [31:0]  received;
  } response_t;

  // one word to the block, with what its tail returns
  typedef struct packed {
    logic        ctl;
    logic [63:0] word;
    logic        credit;
    logic        answer;
    logic [7:0]  total;
  } out_word_t;

  bit          live;
  bit          seen_rate;
  bit          early;
  int          trace_link;
  int          cycle;
  realtime     last_rise;

  // request being received
  logic [63:0] request [$];
  int          request_length;
  int          request_start;
  bit          skipping;
  int          tx_busy_until;

  // reset tracking
  bit          in_reset;
  realtime     reset_fell;
  int          reset_seen;
  int          released_cycle;
  bit          expect_sync;
  bit          sync_optional;

  // device state
  int          limit_in_use;
  logic [7:0]  total;
  logic [7:0]  total_intact;
  int          token_due;
  int          write_done [$];
  response_t   responses [$];
  int          sync_pending;
  int          sync_start [$];
  response_t   copies [$];
  out_word_t   out_words [$];

  // the block's tokens as the rules give them
  bit          mirror_valid;
  int          mirror_tokens;
  logic [7:0]  mirror_last;
  int          latency_deadline;
  int          last_good;
  int          last_answer;

  // last response sent for each slot, for repeats after the slot is reused
  response_t   answered [128];
  bit          answered_valid [128];

  function automatic int draw(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic string who();
    return $sformatf("link %0d", link);
  endfunction

  always @(posedge clk) last_rise = $realtime;

  always @(negedge crst_n or negedge lrst_n) reset_fell = $realtime;

  initial begin
    live = 1'b0;
    seen_rate = 1'b0;
    if (!$value$plusargs("trace_link=%d", trace_link)) trace_link = -1;
    cycle = 0;
    last_rise = 0.0;
    request_length = 0;
    request_start = 0;
    skipping = 1'b0;
    tx_busy_until = -1;
    in_reset = 1'b0;
    reset_fell = 0.0;
    reset_seen = -100;
    released_cycle = -1;
    expect_sync = 1'b1;
    sync_optional = 1'b0;
    limit_in_use = TOKEN_LIMIT_RESET;
    total = 8'd0;
    total_intact = 8'd0;
    token_due = -1;
    sync_pending = 0;
    mirror_valid = 1'b0;
    mirror_tokens = 0;
    mirror_last = 8'd0;
    latency_deadline = -1;
    last_good = 0;
    last_answer = -100;
    for (int i = 0; i < 128; i++) answered_valid[i] = 1'b0;
    rx_ctl = 1'b0;
    rx_data = '0;
  end

  // track resets of the block
  function automatic void watch_resets();
    if (!lrst_n || !crst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_seen = cycle;
      end
      if (!lrst_n) begin
        expect_sync = 1'b1;
        sync_optional = 1'b0;
        if (last_rise > lrst_fall_time + lrst_grace && tx_ctl)
          fail($sformatf("%s: tx_ctl high after the first lclk edge of lrst_n", who()));
      end else if (!expect_sync) begin
        expect_sync = 1'b1;
        sync_optional = 1'b1;
      end
      mirror_valid = 1'b0;
      latency_deadline = -1;
      released_cycle = -1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      released_cycle = cycle;
    end
  endfunction

  // the word on tx_data was launched before the reset fell
  function automatic bit launched_before_reset();
    return (!lrst_n || !crst_n) && !in_reset && last_rise < reset_fell;
  endfunction

  function automatic bit cut_allowed();
    return resetting || !lrst_n || !crst_n;
  endfunction

  function automatic int packet_length(logic [3:0] kind);
    case (kind)
      TYPE_WRITE: return 10;
      TYPE_READ:  return 2;
      TYPE_SYNC:  return 2;
      default:    return 0;
    endcase
  endfunction

  // check that a request was sent with a token
  function automatic void request_header();
    if (!link_enable[link]) fail($sformatf("%s: request sent while the link is disabled", who()));
    latency_deadline = -1;
    received_since_restart[link]++;
    if (mirror_valid) begin
      mirror_tokens--;
      if (mirror_tokens < 0) fail($sformatf("%s: request sent without a token (cycle %0d, limit %0d)", who(), cycle, token_limit[link]));
    end
  endfunction

  // one word from the block
  function automatic void receive();
    logic [63:0] word;
    int length;
    word = tx_data;
    if (!tx_ctl) begin
      if (word != '0) fail($sformatf("%s: tx_data 0x%016x while tx_ctl is low", who(), word));
      if (request.size() != 0 && !cut_allowed())
        fail($sformatf("%s: request packet ends after %0d words", who(), request.size()));
      request.delete();
      skipping = 1'b0;
    end else if (skipping) begin
      request.delete();
    end else begin
      if (request.size() == 0) begin
        length = packet_length(word[63:60]);
        if (length == 0) begin
          fail($sformatf("%s: unknown request type 0x%0x", who(), word[63:60]));
          skipping = 1'b1;
        end else begin
          request_length = length;
          request_start = cycle;
          tx_busy_until = cycle + length - 1;
          if (word[63:60] != TYPE_SYNC) request_header();
        end
      end
      if (!skipping) begin
        request.push_back(word);
        if (request.size() == request_length) begin
          handle_request();
          request.delete();
        end
      end
    end
    if (latency_deadline >= 0 && cycle >= latency_deadline) begin
      fail($sformatf("%s: no request header within 5 cycles of a returned token", who()));
      latency_deadline = -1;
    end
  endfunction

  function automatic int check_limit();
    int limit;
    limit = limit_in_use > token_limit[link] ? limit_in_use : token_limit[link];
    return limit;
  endfunction

  // A SYNC outside the reset sequence needs a starved link. A tail less than six cycles before the
  // SYNC tail may not have reached the link yet, so it is not held against the SYNC.
  function automatic void starved_sync();
    starved_syncs[link]++;
    if (cycle - last_good <= 6) return;
    if (mirror_tokens > 0)
      fail($sformatf("%s: SYNC with %0d tokens left", who(), mirror_tokens));
    if (cycle - last_good < quiet_time)
      fail($sformatf("%s: SYNC %0d cycles after a good packet, QUIET_TIME is %0d", who(), cycle - last_good, quiet_time));
  endfunction

  // one whole request packet
  function automatic void handle_request();
    logic [63:0] header;
    logic [63:0] tail;
    logic [3:0]  kind;
    logic [29:0] addr;
    logic [511:0] data;
    response_t   response;
    bit          before_reset;
    int          fault;
    header = request[0];
    tail = request[request.size() - 1];
    kind = header[63:60];
    if (trace_link == int'(link))
      note($sformatf("link %0d cycle %0d: request type %0x header 0x%016x, outstanding %0d, tokens %0d",
                     link, cycle, kind, header, outstanding[link], mirror_tokens));
    packets_received[link]++;
    if (tail[63:32] != packet_crc(request))
      fail($sformatf("%s: request CRC 0x%08x, expected 0x%08x", who(), tail[63:32], packet_crc(request)));
    if (tail[31:0] != '0) fail($sformatf("%s: request tail bits [31:0] not zero", who()));
    before_reset = (request_start <= reset_seen + 1) && (cycle - reset_seen < 12);

    // order against the link reset
    if (kind == TYPE_SYNC) begin
      if (header[59:0] != '0) fail($sformatf("%s: SYNC header bits not zero", who()));
      syncs_received[link]++;
      if (!in_reset && !expect_sync && sync_pending == 0 && mirror_valid && cycle - last_answer > 12) starved_sync();
      if (in_reset) fail($sformatf("%s: SYNC during reset", who()));
      else if (expect_sync && !sync_optional && released_cycle >= 0 && cycle - released_cycle < quiet_time)
        fail($sformatf("%s: SYNC %0d cycles after reset, QUIET_TIME is %0d", who(), cycle - released_cycle, quiet_time));
      expect_sync = 1'b0;
      sync_pending++;
      sync_start.push_back(request_start);
      return;
    end
    if (expect_sync && !before_reset) begin
      if (sync_optional) expect_sync = 1'b0;
      else fail($sformatf("%s: request before SYNC after a link reset", who()));
    end

    // request fields
    addr = header[29:0];
    if (link_of(addr) != link && !(resetting && link_before(addr) == link))
      fail($sformatf("%s: cell 0x%08x belongs to link %0d", who(), addr, link_of(addr)));
    outstanding[link]++;
    requests_received[link]++;
    requests_since_answer[link]++;
    if (outstanding[link] > check_limit())
      fail($sformatf("%s: %0d requests outstanding, TOKEN_LIMIT %0d", who(), outstanding[link], check_limit()));
    if (kind == TYPE_WRITE) begin
      if (header[59:30] != '0) fail($sformatf("%s: WRITE header bits [59:30] not zero", who()));
      for (int k = 0; k < 8; k++) data[64*k +: 64] = request[k + 1];
      device_mem[key_of(link, addr)] = data;
      write_done.push_back(cycle + draw(write_delay_min[link], write_delay_max[link]));
    end else begin
      if (header[59:57] != '0 || header[47:30] != '0) fail($sformatf("%s: READ header reserved bits not zero", who()));
      if (header[49:48] != link[1:0]) fail($sformatf("%s: READ tag 0x%03x on the wrong link", who(), header[56:48]));
      response.data = device_value(key_of(link, addr));
      response.addr = addr;
      response.tag = header[56:48];
      response.received = 32'(cycle);
      last_read_tag[link] = header[56:48];
      repeat_on_reuse(header[56:48]);
      fault = FAULT_NONE;
      if (int'($urandom_range(99)) < pct_lost[link]) fault = FAULT_LOST;
      else if (int'($urandom_range(99)) < pct_corrupt[link]) fault = FAULT_CORRUPT;
      else if (int'($urandom_range(99)) < pct_late[link]) fault = FAULT_LATE;
      else if (int'($urandom_range(99)) < pct_dup[link]) fault = FAULT_DUP;
      else if (int'($urandom_range(99)) < pct_junk[link]) fault = ($urandom_range(1) != 0) ? FAULT_SHORT : FAULT_UNKNOWN;
      response.fault = 4'(fault);
      if (fault == FAULT_LATE) response.ready = 32'(cycle + draw(late_delay_min[link], late_delay_max[link]));
      else response.ready = 32'(cycle + draw(resp_delay_min[link], resp_delay_max[link]));
      if (fault == FAULT_LOST || fault == FAULT_CORRUPT || fault == FAULT_LATE) fault_add(key_of(link, addr));
      if (fault != FAULT_NONE && trace_link == int'(link))
        note($sformatf("link %0d cycle %0d: fault %0d on the read of 0x%08x, tag 0x%03x, ready at %0d", link, cycle, fault,
                       addr, response.tag, response.ready));
      responses.push_back(response);
    end
  endfunction

  // Send again the response that last used this slot, once the slot carries a new generation.
  // The copy stays within the response time, so it must be counted as unmatched.
  function automatic void repeat_on_reuse(logic [8:0] tag);
    response_t previous;
    logic [63:0] words [$];
    if (repeat_window[link] == 0 || !answered_valid[tag[6:0]]) return;
    previous = answered[tag[6:0]];
    answered_valid[tag[6:0]] = 1'b0;
    if (previous.tag == tag || cycle - int'(previous.received) > repeat_window[link]) return;
    words.push_back({TYPE_RESPONSE, 3'h0, previous.tag, 48'h0});
    for (int k = 0; k < 8; k++) words.push_back(previous.data[64*k +: 64]);
    words.push_back(64'h0);
    push_packet(words, 1'b1, 1'b1, 1'b0, 8'h00);
    push_word(1'b0, 64'h0);
    unmatched_sent[link]++;
    repeats_on_reuse[link]++;
  endfunction

  // writes that finish return their token later
  function automatic void finish_writes();
    for (int i = write_done.size() - 1; i >= 0; i--) begin
      if (write_done[i] <= cycle) begin
        write_done.delete(i);
        total++;
        outstanding[link]--;
        if (token_due < 0) token_due = cycle + draw(0, token_wait_max[link]);
      end
    end
  endfunction

  function automatic void push_word(logic ctl, logic [63:0] word);
    out_word_t entry;
    entry.ctl = ctl;
    entry.word = word;
    entry.credit = 1'b0;
    entry.answer = 1'b0;
    entry.total = 8'd0;
    out_words.push_back(entry);
  endfunction

  // queue a packet, sealing its tail with the CRC and the total
  function automatic void push_packet(input logic [63:0] words[$], bit crc_good, bit usable, bit answer,
                                      logic [7:0] flip);
    out_word_t entry;
    logic [31:0] crc;
    int last;
    last = words.size() - 1;
    words[last] = {32'h0, 24'($urandom), total};
    crc = packet_crc(words);
    words[last][63:32] = crc;
    if (flip != 8'h00) words[0][55:48] = words[0][55:48] ^ flip;
    else if (!crc_good) words[last][63:32] = crc ^ (32'h1 << $urandom_range(31));
    foreach (words[i]) begin
      entry.ctl = 1'b1;
      entry.word = words[i];
      entry.credit = crc_good && usable && (i == last);
      entry.answer = answer;
      entry.total = total;
      out_words.push_back(entry);
    end
    if (crc_good && usable) begin
      good_sent[link]++;
      total_intact = total;
    end else begin
      bad_sent[link]++;
    end
  endfunction

  function automatic void push_token(bit answer);
    logic [63:0] words [$];
    bit intact;
    int extra;
    words.push_back({TYPE_TOKEN, 28'($urandom), 32'($urandom)});
    words.push_back(64'h0);
    intact = 1'b1;
    if (!answer && corrupt_token_run[link] > 0) begin
      corrupt_token_run[link]--;
      intact = 1'b0;
    end
    push_packet(words, intact, 1'b1, answer, 8'h00);
    if (intact && !answer && pct_junk[link] > 0 && int'($urandom_range(99)) < pct_junk[link]) begin
      // words that run on past a good tail
      extra = 1 + int'($urandom_range(2));
      for (int k = 0; k < extra; k++) push_word(1'b1, {$urandom, $urandom});
      bad_sent[link]++;
    end
    push_word(1'b0, 64'h0);
  endfunction

  function automatic void push_response(response_t response);
    logic [63:0] words [$];
    logic [63:0] junk [$];
    int fault;
    int length;
    fault = int'(response.fault);
    if (fault != FAULT_NONE && trace_link == int'(link))
      note($sformatf("link %0d cycle %0d: response with fault %0d, tag 0x%03x", link, cycle, fault, response.tag));
    words.push_back({TYPE_RESPONSE, 3'($urandom), response.tag, 16'($urandom), 32'($urandom)});
    for (int k = 0; k < 8; k++) words.push_back(response.data[64*k +: 64]);
    words.push_back(64'h0);
    total++;
    outstanding[link]--;
    case (fault)
      FAULT_LOST: begin
        if (token_due < 0) token_due = cycle + draw(0, token_wait_max[link]);
        return;
      end
      FAULT_CORRUPT: begin
        push_packet(words, 1'b0, 1'b1, 1'b0, 8'h1 << $urandom_range(7));
        push_word(1'b0, 64'h0);
        if (token_due < 0) token_due = cycle + draw(0, token_wait_max[link]);
        return;
      end
      FAULT_SHORT: begin
        length = 2 + int'($urandom_range(6));
        for (int k = 0; k < length; k++) push_word(1'b1, words[k]);
        push_word(1'b0, 64'h0);
        bad_sent[link]++;
      end
      FAULT_UNKNOWN: begin
        junk.push_back({4'h5 + 4'($urandom_range(2)), 3'h0, response.tag, 48'h0});
        length = int'($urandom_range(8));
        for (int k = 0; k < length; k++) junk.push_back({$urandom, $urandom});
        junk.push_back(64'h0);
        push_packet(junk, 1'b1, 1'b0, 1'b0, 8'h00);
        push_word(1'b0, 64'h0);
      end
      default: ;
    endcase
    push_packet(words, 1'b1, 1'b1, 1'b0, 8'h00);
    push_word(1'b0, 64'h0);
    answered[response.tag[6:0]] = response;
    answered_valid[response.tag[6:0]] = 1'b1;
    if (fault == FAULT_DUP) begin
      push_packet(words, 1'b1, 1'b1, 1'b0, 8'h00);
      push_word(1'b0, 64'h0);
      unmatched_sent[link]++;
    end
    if (fault == FAULT_LATE) unmatched_sent[link]++;

    // schedule a copy within the response time
    if (copy_delay[link] > 0) begin
      response.ready = 32'(cycle + copy_delay[link]);
      copies.push_back(response);
    end
  endfunction

  // A copy finishes no request, so it leaves the total as it is. The block must count it as
  // unmatched.
  function automatic void push_copy(response_t response);
    logic [63:0] words [$];
    words.push_back({TYPE_RESPONSE, 3'($urandom), response.tag, 16'($urandom), 32'($urandom)});
    for (int k = 0; k < 8; k++) words.push_back(response.data[64*k +: 64]);
    words.push_back(64'h0);
    if (trace_link == int'(link))
      note($sformatf("link %0d cycle %0d: copy of the response with tag 0x%03x", link, cycle, response.tag));
    push_packet(words, 1'b1, 1'b1, 1'b0, 8'h00);
    push_word(1'b0, 64'h0);
    unmatched_sent[link]++;
    copies_sent[link]++;
  endfunction

  // pick the next packet to the block
  function automatic void choose_packet();
    int pick;
    pick = -1;
    foreach (responses[i]) begin
      if (int'(responses[i].ready) <= cycle && (pick < 0 || responses[i].ready < responses[pick].ready)) pick = i;
    end

    // a SYNC is answered once every earlier request has finished
    if (sync_pending > 0) begin
      if (outstanding[link] == 0 && write_done.size() == 0 && responses.size() == 0) begin
        // hold the answer until its tail falls sync_answer_delay cycles after the SYNC header
        if (sync_answer_delay[link] > 0 && cycle < sync_start[0] + sync_answer_delay[link] - 1) return;
        sync_pending--;
        void'(sync_start.pop_front());
        limit_in_use = token_limit[link];
        answers_sent[link]++;
        requests_since_answer[link] = 0;
        push_token(1'b1);
      end else if (pick >= 0) begin
        push_response(responses[pick]);
        responses.delete(pick);
      end
      return;
    end
    if (hold[link]) return;

    // a copy that is due goes first
    if (copies.size() > 0 && int'(copies[0].ready) <= cycle) begin
      push_copy(copies.pop_front());
      return;
    end

    // a TOKEN packet for finished writes just ahead of a response
    if (token_first[link] && pick >= 0 && total != total_intact) begin
      push_token(1'b0);
      token_due = -1;
      return;
    end
    if (pick >= 0) begin
      push_response(responses[pick]);
      responses.delete(pick);
      if (total == total_intact) token_due = -1;
      return;
    end
    if (!keep_tokens[link] && total != total_intact && token_due >= 0 && cycle >= token_due) begin
      push_token(1'b0);
      token_due = (total != total_intact) ? cycle + 2 : -1;
    end
  endfunction

  // are requests for this link waiting in the block
  function automatic bit request_waiting();
    int index;
    index = received_since_restart[link];
    if (accepted_count[link] <= index) return 1'b0;
    return accept_time[link][index] <= $realtime - 80.0;
  endfunction

  // one word to the block
  function automatic void transmit();
    out_word_t entry;
    int difference;
    bit empty;
    if (out_words.size() == 0) choose_packet();
    if (out_words.size() == 0) begin
      rx_ctl = 1'b0;
      rx_data = {$urandom, $urandom};
      return;
    end
    entry = out_words.pop_front();
    rx_ctl = entry.ctl;
    rx_data = entry.word;
    if (trace_link == int'(link) && entry.credit)
      note($sformatf("link %0d cycle %0d: tail total %0d answer %0d, tokens %0d last %0d", link, cycle, entry.total,
                     entry.answer, mirror_tokens, mirror_last));
    if (!entry.credit) return;
    last_good = cycle;
    if (entry.answer) begin
      last_answer = cycle;
      mirror_valid = 1'b1;
      mirror_tokens = token_limit[link];
      mirror_last = entry.total;
      return;
    end
    if (!mirror_valid) return;
    difference = int'(8'(entry.total - mirror_last));
    if (difference == 0 || difference > 63) return;
    empty = (mirror_tokens == 0);
    mirror_tokens += difference;
    if (mirror_tokens > token_limit[link]) mirror_tokens = token_limit[link];
    mirror_last = entry.total;
    if (check_latency[link] && empty && request_waiting()) begin
      latency_deadline = (tx_busy_until > cycle ? tx_busy_until : cycle) + 5;
      latency_checks[link]++;
    end
  endfunction

  function automatic void publish();
    held_ready[link] = 0;
    foreach (responses[i]) if (int'(responses[i].ready) <= cycle) held_ready[link]++;
    device_idle[link] = outstanding[link] == 0 && out_words.size() == 0 && responses.size() == 0
                        && copies.size() == 0 && write_done.size() == 0 && sync_pending == 0
                        && total == total_intact;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (!live) begin
      live = bench_live;
      rx_ctl = 1'b0;
      rx_data = '0;
    end else if (devices_paused) begin
      // Ignore the block while scan_clk clocks it, since its words then last several cycles here.
      rx_ctl = 1'b0;
      rx_data = '0;
      request.delete();
      skipping = 1'b0;
    end else begin
      // Take in a word that left the block at the lclk edge before a reset fell ahead of the reset,
      // since tx_ctl may still be high at that edge.
      early = rate == seen_rate && launched_before_reset();
      if (early) receive();
      watch_resets();

      // a block reset in COMPAT moves this model to lclk_a while the block may still send on lclk_b
      if (rate != seen_rate) begin
        seen_rate = rate;
        request.delete();
        skipping = tx_ctl;
      end
      if (!early) receive();
      finish_writes();
      transmit();
      publish();
    end
  end

endmodule
