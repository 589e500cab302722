// Traffic control, cclk side

module mls_traffic_cclk (
  input  logic clk,
  input  logic rst,
  input  logic stopped_in,
  input  logic cleared_in,
  input  logic cfg_done,
  output logic stop,
  output logic clear,
  output logic hold,
  output logic clear_pulse,
  output logic cfg_send,
  output logic running
);

  typedef enum logic [2:0] {
    RUN     = 3'd0,
    STOP    = 3'd1,
    CLEAR   = 3'd2,
    CONFIG  = 3'd3,
    RELEASE = 3'd4
  } state_t;

  localparam logic [3:0] STOP_DWELL = 4'd15;

  state_t     state;
  state_t     state_next;
  logic       stopped_seen;
  logic       cleared_seen;
  logic [3:0] settle;
  logic       repeat_clear;
  logic       clearing;
  logic       clearing_next;

  mls_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({stopped_in, cleared_in}),
    .q   ({stopped_seen, cleared_seen})
  );

  // choose the next state
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (stopped_seen) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (stopped_seen && settle == STOP_DWELL) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (cleared_seen && settle == 4'd2) begin
          state_next = CONFIG;
        end
      end
      CONFIG: begin
        if (cfg_done) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!stopped_seen) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = STOP;
      end
    endcase
    if (rst) begin
      state_next = STOP;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // Trust stopped only after it has been seen for STOP_DWELL cycles in a row. After a reset in
  // RELEASE the link side can still act on the old stop low and run briefly, and that run is
  // over and visible here within about 13 ns (lclk_b), so no clear can meet a running link side.
  // In CLEAR wait two cycles after cleared is seen, because the copies of the link side pointers
  // sit one register behind their synchronizers.
  always_ff @(posedge clk) begin
    if (rst || state_next != state) begin
      settle <= 4'd0;
    end else if ((state == STOP && !stopped_seen) || (state == CLEAR && !cleared_seen)) begin
      settle <= 4'd0;
    end else if (settle != 4'd15) begin
      settle <= settle + 4'd1;
    end
  end

  // drive the levels and pulses
  assign repeat_clear = state == CLEAR && state_next == CLEAR && cleared_seen && settle == 4'd1;
  assign clearing = state == CLEAR || state == CONFIG;
  assign clearing_next = state_next == CLEAR || state_next == CONFIG;

  // Raise clear one cycle after entering CLEAR, together with the pointer clear itself. Pulse the
  // clear once more when the link side is seen cleared, because the egress read side was cleared
  // while its write pointer was still old and may have loaded a stale word since.
  always_ff @(posedge clk) begin
    stop <= state_next == STOP || clearing_next;
    clear <= clearing && clearing_next;
    clear_pulse <= (state == STOP && state_next == CLEAR) || repeat_clear;
    cfg_send <= state == CLEAR && state_next == CONFIG;
    running <= state_next == RUN;
  end

  assign hold = rst || !running;

endmodule
