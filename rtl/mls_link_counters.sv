// Link-side event counters

module mls_link_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   evt_tx_packet,
  input  logic [7:0]   evt_rx_packet,
  input  logic [7:0]   evt_rx_error,
  input  logic [7:0]   evt_rx_unmatched,
  input  logic         evt_timeout,
  output logic [527:0] counters
);

  localparam int NUM_COUNTERS = 33;

  logic [NUM_COUNTERS-1:0]       event_q;
  logic [NUM_COUNTERS-1:0][15:0] count_q;

  // register events in counter order
  // Word 0 is TIMEOUTS and word 1 + 4n + t is the register at 0x020 + 4n + t
  // (t: 0 TX_PACKETS, 1 RX_PACKETS, 2 RX_ERRORS, 3 RX_UNMATCHED).
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q[0] <= evt_timeout;
      for (int n = 0; n < 8; n++) begin
        event_q[1 + 4*n] <= evt_tx_packet[n];
        event_q[2 + 4*n] <= evt_rx_packet[n];
        event_q[3 + 4*n] <= evt_rx_error[n];
        event_q[4 + 4*n] <= evt_rx_unmatched[n];
      end
    end
  end

  // count with wrap
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      if (rst) count_q[k] <= '0;
      else if (event_q[k]) count_q[k] <= count_q[k] + 16'd1;
    end
  end

  assign counters = count_q;

endmodule
