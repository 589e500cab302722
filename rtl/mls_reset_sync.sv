// Reset synchronizer

module mls_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic meta;

  // assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b1;
      rst <= 1'b1;
    end else begin
      meta <= 1'b0;
      rst <= meta;
    end
  end

endmodule
