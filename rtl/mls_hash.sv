// Link hash

module mls_hash (
  input  logic [mls_pkg::ADDR_WIDTH-1:0]      addr,
  input  logic [2:0][mls_pkg::ADDR_WIDTH-1:0] seed,
  output logic [2:0]                          link
);

  // fold the masked address into each link bit
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      link[j] = ^(addr & seed[j]);
    end
  end

endmodule
