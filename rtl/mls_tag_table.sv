// Read tag table

module mls_tag_table
  import mls_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic [15:0]                    cfg_timeout_interval,
  input  logic [15:0]                    cfg_quiet_time,

  // tag allocation
  output logic [NUM_BANKS-1:0]           tag_avail,
  output logic [NUM_BANKS-1:0][TAG_WIDTH-1:0]      tag_next,
  input  logic                           tag_alloc,
  input  logic [1:0]                     tag_alloc_bank,
  input  logic                           tag_alloc_link_hi,

  // link requests and responses
  input  logic [NUM_LINKS-1:0]           send_req,
  input  logic [NUM_LINKS-1:0][TAG_WIDTH-1:0]      send_tag,
  output logic [NUM_LINKS-1:0]           send_ok,
  output logic [NUM_LINKS-1:0]           send_wait,
  input  logic [NUM_LINKS-1:0][TAG_WIDTH-1:0]      desc_tag,
  output logic [NUM_LINKS-1:0]           desc_ok,
  output logic [NUM_LINKS-1:0]           desc_wait,
  input  logic [NUM_LINKS-1:0][TAG_WIDTH-1:0]      rx_tag,
  output logic [NUM_LINKS-1:0]           rx_match,
  input  logic [NUM_LINKS-1:0]           rx_done,
  input  logic [NUM_LINKS-1:0][TAG_WIDTH-1:0]      rx_done_tag,
  input  logic [NUM_LINKS-1:0]           rx_done_match,

  // granted reassembly writes
  input  logic [NUM_BANKS-1:0]           write_done,
  input  logic [NUM_BANKS-1:0][4:0]      write_row,
  input  logic [NUM_BANKS-1:0]           write_half,

  // release
  output logic [NUM_SLOTS-1:0]           slot_releasable,
  input  logic [SLOT_WIDTH-1:0]          lookup_slot,
  output logic                           lookup_error,
  input  logic                           release_free,
  input  logic [SLOT_WIDTH-1:0]          release_slot,

  // status
  output logic                           evt_timeout,
  output logic                           read_idle
);

  localparam int ROW_WIDTH = SLOT_WIDTH - 2;
  localparam int SPAN_WIDTH = $clog2(RESPONSE_LIMIT + 33);
  localparam int REUSE_WIDTH = $clog2((3 * (RESPONSE_LIMIT + 32) >> 5) + 2);

  // Bit 2 marks READY and ERROR, so the release lookup muxes a single bit.
  typedef enum logic [2:0] {
    FREE   = 3'b000,
    QUEUED = 3'b001,
    SENT   = 3'b010,
    ORPHAN = 3'b011,
    READY  = 3'b110,
    ERROR  = 3'b111
  } slot_state_t;

  slot_state_t [NUM_SLOTS-1:0] state_q;
  logic [NUM_SLOTS-1:0][GEN_WIDTH-1:0] gen_q;
  logic [NUM_SLOTS-1:0]        link_hi_q;
  logic [NUM_SLOTS-1:0][1:0]   written_q;
  logic [NUM_SLOTS-1:0]        settled_q;
  logic [NUM_SLOTS-1:0]        sent_q;
  logic [NUM_SLOTS-1:0][1:0]   age_q;
  logic [NUM_SLOTS-1:0][1:0]   rest_q;

  slot_state_t [NUM_SLOTS-1:0] state_d;
  logic [NUM_SLOTS-1:0][GEN_WIDTH-1:0] gen_d;
  logic [NUM_SLOTS-1:0]        link_hi_d;
  logic [NUM_SLOTS-1:0][1:0]   written_d;
  logic [NUM_SLOTS-1:0]        settled_d;
  logic [NUM_SLOTS-1:0]        sent_d;
  logic [NUM_SLOTS-1:0][1:0]   age_d;
  logic [NUM_SLOTS-1:0][1:0]   rest_d;

  logic [15:0]          tick_count_q;
  logic                 tick_due;
  logic [NUM_BANKS-1:0] tick_q;
  logic [SPAN_WIDTH-1:0]  reuse_span;
  logic [REUSE_WIDTH-1:0] reuse_period_q;
  logic [REUSE_WIDTH-1:0] reuse_count_q;
  logic                 reuse_due;
  logic [NUM_BANKS-1:0] reuse_tick_q;

  logic [NUM_BANKS-1:0]                 write_done_q;
  logic [NUM_BANKS-1:0][ROW_WIDTH-1:0]  write_row_q;
  logic [NUM_BANKS-1:0]                 write_half_q;

  logic [NUM_BANKS-1:0]                     offer_valid_q;
  logic [NUM_BANKS-1:0][SLOTS_PER_BANK-1:0] offer_onehot_q;
  logic [NUM_BANKS-1:0][SLOTS_PER_BANK-1:0] offer_above_q;
  logic [NUM_BANKS-1:0][ROW_WIDTH-1:0]      offer_row_q;
  logic [NUM_BANKS-1:0][GEN_WIDTH-1:0]      offer_gen_q;

  logic [NUM_SLOTS-1:0] free_slots;
  logic [NUM_SLOTS-1:0] cooling;
  logic [NUM_SLOTS-1:0] expiring;
  logic [NUM_SLOTS-1:0] sendable;
  logic [NUM_SLOTS-1:0] receivable;

  logic [NUM_LINKS-1:0][SLOTS_PER_BANK-1:0] send_rows;
  logic [NUM_LINKS-1:0][SLOTS_PER_BANK-1:0] done_rows;
  logic [NUM_BANKS-1:0][SLOTS_PER_BANK-1:0] write_rows;

  // OR of v at and below each position
  function automatic logic [SLOTS_PER_BANK-2:0] prefix_or(input logic [SLOTS_PER_BANK-2:0] v);
    logic [SLOTS_PER_BANK-2:0] p;
    p = v;
    for (int d = 1; d < SLOTS_PER_BANK - 1; d = d * 2) begin
      p = p | (p << d);
    end
    return p;
  endfunction

  function automatic logic [ROW_WIDTH-1:0] encode_row(input logic [SLOTS_PER_BANK-1:0] onehot);
    logic [ROW_WIDTH-1:0] index;
    index = '0;
    for (int i = 0; i < SLOTS_PER_BANK; i++) begin
      index = index | (onehot[i] ? ROW_WIDTH'(i) : '0);
    end
    return index;
  endfunction

  // time-out tick every cfg_timeout_interval cycles
  // Count up and compare with the live interval, so that a new TIMEOUT value takes effect at
  // once and the first tick after the change is never late.
  always_ff @(posedge clk) begin
    if (rst) tick_count_q <= '0;
    else if (tick_count_q >= cfg_timeout_interval) tick_count_q <= 16'd1;
    else tick_count_q <= tick_count_q + 16'd1;
  end

  assign tick_due = (tick_count_q >= cfg_timeout_interval) && (cfg_timeout_interval != 16'd0);

  // Register the tick once for each bank, since it reaches every slot of the bank and the
  // bank's two framers. Synthesis must keep the copies apart.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_tick
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) tick_q[b] <= 1'b0;
      else tick_q[b] <= tick_due;
    end
  end

  // time slot reuse in ticks of 3/32 of the response bound and 32 cycles
  // A device sends every copy of a response within its longest response time, which is shorter
  // than QUIET_TIME and than RESPONSE_LIMIT. The framer holds a READ, or the drop of a stale
  // descriptor, until three reuse ticks have passed since its slot's last one. Every allocation of
  // a slot ends in one such event before the slot is free again, and the generation counts through
  // four values, so twelve ticks pass between two READs with the same tag: more than
  // 11 x (3 x (min(QUIET_TIME, RESPONSE_LIMIT) + 32) / 32) cycles, more than the bound and 32 cycles.
  // No copy of the old response can then complete the new read.
  assign reuse_span = (cfg_quiet_time > 16'(RESPONSE_LIMIT)) ? SPAN_WIDTH'(RESPONSE_LIMIT + 32)
                                                               : SPAN_WIDTH'(cfg_quiet_time) + SPAN_WIDTH'(32);

  always_ff @(posedge clk) begin
    reuse_period_q <= REUSE_WIDTH'(((SPAN_WIDTH + 1)'(reuse_span) + {reuse_span, 1'b0}) >> 5) + REUSE_WIDTH'(1);
  end

  always_ff @(posedge clk) begin
    if (rst) reuse_count_q <= '0;
    else if (reuse_due) reuse_count_q <= REUSE_WIDTH'(1);
    else reuse_count_q <= reuse_count_q + REUSE_WIDTH'(1);
  end

  assign reuse_due = reuse_count_q >= reuse_period_q;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_reuse_tick
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) reuse_tick_q[b] <= 1'b0;
      else reuse_tick_q[b] <= reuse_due;
    end
  end

  // Register the granted reassembly writes before they update the half bits, because the
  // grant comes late from the receivers and the release. A write to a slot allocated in its
  // grant cycle is dropped, as the allocation clears the half bits.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) write_done_q[b] <= 1'b0;
      else write_done_q[b] <= write_done[b]
                              && !(tag_alloc && tag_alloc_bank == 2'(b) && offer_row_q[b] == write_row[b]);
      write_row_q[b] <= write_row[b];
      write_half_q[b] <= write_half[b];
    end
  end

  // decode per-slot conditions
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      free_slots[s] = state_q[s] == FREE;
      cooling[s] = rest_q[s] != 2'd3;
      expiring[s] = tick_q[s % NUM_BANKS] && age_q[s] == 2'd2;
      sendable[s] = state_q[s] == QUEUED && !expiring[s];
      receivable[s] = state_q[s] == SENT && !settled_q[s];
      slot_releasable[s] = state_q[s][2];
    end
  end

  // decode link and buffer events by row
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int r = 0; r < SLOTS_PER_BANK; r++) begin
        send_rows[l][r] = send_req[l] && send_tag[l][6:2] == ROW_WIDTH'(r);
        done_rows[l][r] = rx_done[l] && rx_done_tag[l][6:2] == ROW_WIDTH'(r)
                          && rx_done_tag[l][1:0] == 2'(l % NUM_BANKS);
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int r = 0; r < SLOTS_PER_BANK; r++) begin
        write_rows[b][r] = write_done_q[b] && write_row_q[b] == ROW_WIDTH'(r);
      end
    end
  end

  // answer the framers and receivers
  // The framer registers send_ok for its held read and desc_ok for the read at its pool head,
  // and sends in the next cycle only if the answer was 1. A descriptor never outlives the next
  // allocation of its slot, because an ORPHAN waits for the framer to drop it, so requests compare
  // only the low generation bit. Responses compare the whole generation.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic [SLOT_WIDTH-1:0] send_slot;
      logic [SLOT_WIDTH-1:0] desc_slot;
      logic [SLOT_WIDTH-1:0] rx_slot;
      send_slot = {send_tag[l][6:2], 2'(l % NUM_BANKS)};
      desc_slot = {desc_tag[l][6:2], 2'(l % NUM_BANKS)};
      rx_slot = {rx_tag[l][6:2], 2'(l % NUM_BANKS)};
      send_ok[l] = sendable[send_slot] && gen_q[send_slot][0] == send_tag[l][SLOT_WIDTH];
      desc_ok[l] = sendable[desc_slot] && gen_q[desc_slot][0] == desc_tag[l][SLOT_WIDTH];
      send_wait[l] = cooling[send_slot];
      desc_wait[l] = cooling[desc_slot];
      rx_match[l] = rx_tag[l][1:0] == 2'(l % NUM_BANKS) && receivable[rx_slot]
                    && gen_q[rx_slot] == rx_tag[l][TAG_WIDTH-1:SLOT_WIDTH] && link_hi_q[rx_slot] == (l >= NUM_BANKS);
    end
  end

  // next state of every slot
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      int unsigned bank;
      logic [ROW_WIDTH-1:0] row;
      logic alloc;
      logic send_hit;
      logic done_low;
      logic done_high;
      logic rx_hit;
      logic rx_checked;
      logic answered;
      logic freed;
      logic [1:0] aged;

      bank = s % NUM_BANKS;
      row = ROW_WIDTH'(s / NUM_BANKS);
      alloc = tag_alloc && tag_alloc_bank == 2'(bank) && offer_onehot_q[bank][row];
      send_hit = (send_rows[bank][row] && send_tag[bank][SLOT_WIDTH] == gen_q[s][0])
                 || (send_rows[bank + NUM_BANKS][row] && send_tag[bank + NUM_BANKS][SLOT_WIDTH] == gen_q[s][0]);
      done_low = done_rows[bank][row] && rx_done_tag[bank][TAG_WIDTH-1:SLOT_WIDTH] == gen_q[s] && !link_hi_q[s];
      done_high = done_rows[bank + NUM_BANKS][row] && rx_done_tag[bank + NUM_BANKS][TAG_WIDTH-1:SLOT_WIDTH] == gen_q[s]
                  && link_hi_q[s];
      rx_hit = done_low || done_high;
      rx_checked = (done_low && rx_done_match[bank]) || (done_high && rx_done_match[bank + NUM_BANKS]);
      freed = release_free && release_slot == SLOT_WIDTH'(s);
      aged = age_q[s] + 2'(tick_q[bank]);
      answered = settled_q[s] || rx_checked;

      state_d[s] = state_q[s];
      gen_d[s] = gen_q[s];
      link_hi_d[s] = link_hi_q[s];
      settled_d[s] = settled_q[s];
      age_d[s] = age_q[s];
      sent_d[s] = sent_q[s];

      // count the reuse ticks since the slot's last READ
      rest_d[s] = send_hit ? 2'd0 : rest_q[s] + 2'(reuse_tick_q[bank] && cooling[s]);

      // A half-0 write starts a new copy of the response, so it clears the half-1 bit left by
      // an earlier copy that failed its CRC.
      written_d[s][0] = written_q[s][0] || (write_rows[bank][row] && !write_half_q[bank]);
      written_d[s][1] = (written_q[s][1] && !(write_rows[bank][row] && !write_half_q[bank]))
                        || (write_rows[bank][row] && write_half_q[bank]);

      case (state_q[s])
        FREE: begin
          if (alloc) begin
            state_d[s] = QUEUED;
            gen_d[s] = gen_q[s] + GEN_WIDTH'(1);
            link_hi_d[s] = tag_alloc_link_hi;
            written_d[s] = 2'b00;
            settled_d[s] = 1'b0;
            sent_d[s] = 1'b0;
            age_d[s] = 2'd0;
          end
        end

        // A send in the cycle of the time-out was allowed a cycle earlier, so the read is out
        // and times out as a sent one.
        QUEUED: begin
          if (expiring[s]) begin
            state_d[s] = ERROR;
            settled_d[s] = 1'b0;
            sent_d[s] = send_hit;
          end else begin
            age_d[s] = aged;
            if (send_hit) begin
              state_d[s] = SENT;
              sent_d[s] = 1'b1;
            end
          end
        end

        // stored data wins over a time-out in the same cycle
        SENT: begin
          if (answered && written_d[s][0] && written_d[s][1]) begin
            state_d[s] = READY;
          end else if (expiring[s]) begin
            state_d[s] = ERROR;
            settled_d[s] = answered || rx_hit;
          end else begin
            settled_d[s] = answered;
            age_d[s] = aged;
          end
        end

        READY: begin
          if (freed) begin
            state_d[s] = FREE;
          end
        end

        ERROR: begin
          settled_d[s] = settled_q[s] || send_hit || rx_hit;
          if (freed) begin
            state_d[s] = settled_d[s] ? FREE : ORPHAN;
            age_d[s] = 2'd0;
          end
        end

        // An ORPHAN whose READ was never sent waits for the framer to drop it, because a
        // later allocation of the slot could otherwise be sent under the old descriptor.
        ORPHAN: begin
          if (send_hit || rx_hit || (expiring[s] && sent_q[s])) begin
            state_d[s] = FREE;
          end else begin
            age_d[s] = aged;
          end
        end

        default: begin
          state_d[s] = FREE;
        end
      endcase
    end
  end

  // slot table
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= {NUM_SLOTS{FREE}};
      gen_q <= '0;
      rest_q <= {NUM_SLOTS{2'd3}};
    end else begin
      state_q <= state_d;
      gen_q <= gen_d;
      rest_q <= rest_d;
    end
  end

  always_ff @(posedge clk) begin
    link_hi_q <= link_hi_d;
    written_q <= written_d;
    settled_q <= settled_d;
    sent_q <= sent_d;
    age_q <= age_d;
  end

  // offer the next free tag of each bank, searching onwards from the last offer
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_offer
    logic [SLOTS_PER_BANK-1:0] free_rows;
    logic [GEN_WIDTH-1:0]      chosen_gen;
    logic [SLOTS_PER_BANK-1:0] rested_rows;
    logic [SLOTS_PER_BANK-1:0] candidates;
    logic [SLOTS_PER_BANK-1:0] preferred;
    logic [SLOTS_PER_BANK-1:0] searched;
    logic [SLOTS_PER_BANK-1:0] later;
    logic [SLOTS_PER_BANK-1:0] below_later;
    logic [SLOTS_PER_BANK-1:0] below_all;
    logic [SLOTS_PER_BANK-1:0] choice;
    logic [SLOTS_PER_BANK-1:0] choice_below;
    logic                      any_later;
    logic                      update;

    always_comb begin
      for (int r = 0; r < SLOTS_PER_BANK; r++) begin
        free_rows[r] = free_slots[r * NUM_BANKS + b];
        rested_rows[r] = !cooling[r * NUM_BANKS + b];
      end
    end

    // The current offer stays free until it is taken, so it is left out of the search.
    // Prefer a slot that has rested, so that its READ need not wait at the framer.
    assign candidates = free_rows & ~offer_onehot_q[b];
    assign preferred = candidates & rested_rows;
    assign searched = (|preferred) ? preferred : candidates;
    assign later = searched & offer_above_q[b];
    assign below_later = {prefix_or(later[SLOTS_PER_BANK-2:0]), 1'b0};
    assign below_all = {prefix_or(searched[SLOTS_PER_BANK-2:0]), 1'b0};
    assign any_later = |later;
    assign choice = any_later ? (later & ~below_later) : (searched & ~below_all);
    assign choice_below = any_later ? below_later : below_all;
    assign update = !offer_valid_q[b] || (tag_alloc && tag_alloc_bank == 2'(b));

    always_comb begin
      chosen_gen = '0;
      for (int r = 0; r < SLOTS_PER_BANK; r++) begin
        chosen_gen = chosen_gen | (choice[r] ? gen_q[r * NUM_BANKS + b] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        offer_valid_q[b] <= 1'b0;
        offer_onehot_q[b] <= '0;
        offer_above_q[b] <= '0;
        offer_row_q[b] <= '0;
        offer_gen_q[b] <= '0;
      end else if (update) begin
        offer_valid_q[b] <= |candidates;
        offer_onehot_q[b] <= choice;
        offer_above_q[b] <= choice_below;
        offer_row_q[b] <= encode_row(choice);
        offer_gen_q[b] <= chosen_gen + GEN_WIDTH'(1);
      end
    end

    assign tag_avail[b] = offer_valid_q[b];
    assign tag_next[b] = {offer_gen_q[b], offer_row_q[b], 2'(b)};
  end

  // release lookup
  assign lookup_error = state_q[lookup_slot] == ERROR;

  // count a time-out when its error cell is released
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_timeout <= 1'b0;
      read_idle <= 1'b1;
    end else begin
      evt_timeout <= release_free && state_q[release_slot] == ERROR;
      read_idle <= &free_slots;
    end
  end

endmodule
