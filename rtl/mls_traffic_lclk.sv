// Traffic control, lclk side

module mls_traffic_lclk (
  input  logic clk,
  input  logic rst,
  input  logic stop_in,
  input  logic clear_in,
  output logic stopped,
  output logic cleared,
  output logic core_rst,
  output logic clear_pulse
);

  typedef enum logic [1:0] {
    RUN     = 2'd0,
    STOPPED = 2'd1,
    CLEARED = 2'd2
  } state_t;

  state_t state;
  state_t state_next;
  logic   stop_seen;
  logic   clear_seen;
  logic   running;

  mls_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({stop_in, clear_in}),
    .q   ({stop_seen, clear_seen})
  );

  // choose the next state
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (stop_seen) begin
          state_next = STOPPED;
        end
      end
      STOPPED: begin
        if (clear_seen) begin
          state_next = CLEARED;
        end
      end
      CLEARED: begin
        if (!stop_seen && !clear_seen) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = STOPPED;
      end
    endcase
    // Leave CLEARED on a reset as well, because a CLEARED state taken at power-up has cleared nothing.
    if (rst) begin
      state_next = STOPPED;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // Raise cleared one cycle after entering CLEARED, together with the pointer clear itself.
  always_ff @(posedge clk) begin
    stopped <= state_next != RUN;
    cleared <= state == CLEARED && state_next == CLEARED;
    clear_pulse <= state == STOPPED && state_next == CLEARED;
    running <= state_next == RUN;
  end

  assign core_rst = rst || !running;

endmodule
