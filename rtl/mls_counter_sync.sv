// Counter snapshot handshake, lclk to cclk

module mls_counter_sync #(
  parameter int WIDTH = 528
) (
  // lclk side
  input  logic             l_clk,
  input  logic             l_clear,
  input  logic [WIDTH-1:0] l_data,

  // cclk side
  input  logic             c_clk,
  input  logic             c_rst,
  input  logic             c_clear,
  input  logic             c_run,
  output logic [WIDTH-1:0] c_data
);

  logic [WIDTH-1:0] snapshot;
  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             armed;
  logic             capture;
  logic             take;

  // Take a snapshot once the last one is acknowledged, and toggle the request one cycle later
  // so the snapshot has settled when the cclk side sees the toggle.
  assign capture = !armed && acknowledge_seen == request;

  always_ff @(posedge l_clk) begin
    if (!l_clear && capture) begin
      snapshot <= l_data;
    end
  end

  always_ff @(posedge l_clk) begin
    if (l_clear) begin
      request <= 1'b0;
      armed <= 1'b0;
    end else if (armed) begin
      request <= !request;
      armed <= 1'b0;
    end else if (capture) begin
      armed <= 1'b1;
    end
  end

  mls_sync u_sync_acknowledge (
    .clk (l_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // copy the snapshot on every request toggle
  // Clear the copy at either reset and take nothing until traffic runs again. The link side's
  // handshake and counters are cleared only by the traffic control, so until then a toggle can
  // carry a snapshot from before the reset or from power-up.
  assign take = c_run && request_seen != acknowledge;

  always_ff @(posedge c_clk) begin
    if (c_rst || c_clear) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge c_clk) begin
    if (c_rst || c_clear) begin
      c_data <= '0;
    end else if (take) begin
      c_data <= snapshot;
    end
  end

  mls_sync u_sync_request (
    .clk (c_clk),
    .d   (request),
    .q   (request_seen)
  );

endmodule
