// Glitch-free link clock multiplexer

module mls_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel,
  input  logic block_rst_n,
  output logic clk_out,
  output logic active_a,
  output logic active_b
);

  logic request_a;
  logic request_b;
  logic gclk_a;
  logic gclk_b;

  // open a source only after the other one is seen closed
  assign request_a = ~sel & ~active_b;
  assign request_b = sel & ~active_a;

  // synchronize into clk_a, open after a block reset
  if (1) begin : u_sync_a
    logic [1:0] stage;

    always_ff @(posedge clk_a or negedge block_rst_n) begin
      if (!block_rst_n) begin
        stage <= 2'b11;
      end else begin
        stage <= {stage[0], request_a};
      end
    end

    assign active_a = stage[1];
  end

  // synchronize into clk_b, closed after a block reset
  if (1) begin : u_sync_b
    logic [1:0] stage;

    always_ff @(posedge clk_b or negedge block_rst_n) begin
      if (!block_rst_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], request_b};
      end
    end

    assign active_b = stage[1];
  end

  // gate each source
  mls_clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (active_a),
    .test_enable (1'b0),
    .gclk        (gclk_a)
  );

  mls_clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (active_b),
    .test_enable (1'b0),
    .gclk        (gclk_b)
  );

  // combine the gated clocks
  OR2x2_ASAP7_75t_L u_or (
    .A (gclk_a),
    .B (gclk_b),
    .Y (clk_out)
  );

endmodule
