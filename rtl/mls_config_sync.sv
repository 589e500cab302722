// Configuration handshake, cclk to lclk

module mls_config_sync (
  // cclk side
  input  logic             c_clk,
  input  logic             c_clear,
  input  logic             c_send,
  input  mls_pkg::config_t c_cfg,
  output logic             c_busy,
  output logic             c_done,

  // lclk side
  input  logic             l_clk,
  input  logic             l_clear,
  output mls_pkg::config_t l_cfg
);

  mls_pkg::config_t held;
  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             load;
  logic             pending;
  logic             owner;
  logic             idle;
  logic             start;

  // start a transfer only when the last one is acknowledged
  assign idle = request == acknowledge_seen && !load;
  assign start = (c_send || pending) && idle;
  assign c_busy = !idle || pending;

  always_ff @(posedge c_clk) begin
    if (start && !c_clear) begin
      held <= c_cfg;
    end
  end

  // Toggle the request one cycle after held is written, so held has settled when the lclk side
  // sees the toggle. A send that arrives while busy waits in pending and takes c_cfg as it is then.
  always_ff @(posedge c_clk) begin
    if (c_clear) begin
      request <= 1'b0;
      load <= 1'b0;
      pending <= 1'b0;
      owner <= 1'b0;
      c_done <= 1'b0;
    end else begin
      c_done <= owner && idle && !c_send && !pending;
      if (load) begin
        request <= !request;
        load <= 1'b0;
        owner <= 1'b1;
        pending <= pending || c_send;
      end else if (start) begin
        load <= 1'b1;
        pending <= 1'b0;
      end else begin
        pending <= pending || c_send;
        if (owner && idle) begin
          owner <= 1'b0;
        end
      end
    end
  end

  mls_sync u_sync_acknowledge (
    .clk (c_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // take held on every request toggle
  always_ff @(posedge l_clk) begin
    if (l_clear) begin
      acknowledge <= 1'b0;
    end else if (request_seen != acknowledge) begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge l_clk) begin
    if (!l_clear && request_seen != acknowledge) begin
      l_cfg <= held;
    end
  end

  mls_sync u_sync_request (
    .clk (l_clk),
    .d   (request),
    .q   (request_seen)
  );

endmodule
