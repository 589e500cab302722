// Link token counter

module mls_token_counter (
  input  logic        clk,
  input  logic        rst,

  // configuration
  input  logic [5:0]  cfg_token_limit,
  input  logic [15:0] cfg_quiet_time,

  // receiver
  input  logic        tail_load,
  input  logic [7:0]  tail_total,
  input  logic        tail_good,
  input  logic        tail_answer,

  // framer
  input  logic        request_waiting,
  input  logic        sync_sent,
  input  logic        token_taken,

  output logic        sync_needed,
  output logic        sync_waiting,
  output logic        accepting,
  output logic        token_ready
);

  typedef enum logic [1:0] {
    QUIET,
    SEND,
    WAIT,
    RUN
  } state_t;

  state_t      state;
  logic [15:0] timer;
  logic        timer_done;
  logic [1:0]  wait_over;
  logic        timer_restart;
  logic        starved;
  logic [7:0]  last_total;
  logic [7:0]  new_total;
  logic [7:0]  difference;
  logic        in_range;
  logic [5:0]  credit;
  logic        fresh;
  logic [6:0]  headroom;
  logic [5:0]  room;
  logic        excess;
  logic [5:0]  limit_taken;
  logic        over_limit;
  logic [5:0]  sum;
  logic [5:0]  sum_taken;
  logic [5:0]  tokens_taken;
  logic [5:0]  tokens_kept;
  logic [5:0]  tokens_spent;
  logic [5:0]  tokens;

  // time the quiet period, the sync answer and a starved link
  assign timer_done = timer == cfg_quiet_time;
  assign starved = (state == RUN) & (tokens == 6'd0) & request_waiting & ~tail_good;
  assign timer_restart = timer_done | tail_answer | (state == SEND) | ((state == RUN) & ~starved);

  // The link leaves reset a cycle after the core reset ends, so the timer starts at one to keep
  // the quiet time counted from the end of the core reset.
  always_ff @(posedge clk) begin
    if (rst) timer <= 16'd1;
    else if (timer_restart) timer <= '0;
    else timer <= timer + 16'd1;
  end

  // Give up on a sync answer two cycles after the quiet time, because the receiver reports a good
  // tail two cycles after it is on rx_data. An answer whose tail comes within QUIET_TIME cycles of
  // the SYNC's header is then taken, and no second SYNC is sent for it.
  always_ff @(posedge clk) begin
    if (rst) wait_over <= '0;
    else wait_over <= {wait_over[0] & (state == WAIT), timer_done & (state == WAIT)};
  end

  // A link that has waited a quiet time for a token with a request queued asks for the total
  // again, because a lost tail or a request that the device dropped never returns its token.
  always_ff @(posedge clk) begin
    if (rst) state <= QUIET;
    else if (tail_answer) state <= RUN;
    else begin
      case (state)
        QUIET: if (timer_done) state <= SEND;
        SEND: if (sync_sent) state <= WAIT;
        WAIT: if (wait_over[1]) state <= SEND;
        RUN: if (starved & timer_done) state <= SEND;
        default: state <= QUIET;
      endcase
    end
  end

  // Responses count from the first answer on, also while a later sync is under way.
  always_ff @(posedge clk) begin
    if (rst) accepting <= 1'b0;
    else if (tail_answer) accepting <= 1'b1;
  end

  assign sync_needed = state == SEND;
  assign sync_waiting = state == WAIT;
  assign token_ready = (state == RUN) & (tokens != 6'd0);

  // take the difference while the tail is checked
  assign difference = tail_total - last_total;

  always_ff @(posedge clk) begin
    if (tail_load) begin
      new_total <= tail_total;
      in_range <= (difference[7:6] == 2'b00) & (difference[5:0] != 6'd0);
      credit <= (accepting & (difference[7:6] == 2'b00)) ? difference[5:0] : 6'd0;
    end
  end

  // track the total, skipping stale ones
  assign fresh = tail_good & in_range;

  always_ff @(posedge clk) begin
    if (rst) last_total <= '0;
    else if (tail_answer | fresh) last_total <= new_total;
  end

  // Register the room below the limit. It lags the count by one cycle, which only hides a
  // token just spent, and no credit can cover a request sent in the cycle before.
  assign headroom = {1'b0, cfg_token_limit} - {1'b0, tokens};

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= '0;
      excess <= 1'b0;
    end
    else begin
      room <= headroom[6] ? 6'd0 : headroom[5:0];
      excess <= headroom[6];
    end
  end

  // Count with and without the credit and the token taken, and pick once both are known. The
  // token taken comes last, from the framer's start decision.
  assign limit_taken = (cfg_token_limit == 6'd0) ? 6'd0 : cfg_token_limit - 6'd1;
  assign over_limit = excess | (credit > room);
  assign sum = tokens + credit;
  assign sum_taken = tokens + credit - 6'd1;
  assign tokens_taken = tokens - 6'd1;

  always_comb begin
    if (tail_answer) begin
      tokens_kept = cfg_token_limit;
      tokens_spent = cfg_token_limit;
    end
    else if (tail_good) begin
      tokens_kept = over_limit ? cfg_token_limit : sum;
      tokens_spent = over_limit ? limit_taken : sum_taken;
    end
    else begin
      tokens_kept = excess ? cfg_token_limit : tokens;
      tokens_spent = excess ? limit_taken : tokens_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) tokens <= '0;
    else tokens <= token_taken ? tokens_spent : tokens_kept;
  end

endmodule
