// CRC-32 word step

module mls_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] word,
  output logic [31:0] crc_out
);

  // The step is linear in the CRC and the word, so each output bit is the parity of a fixed
  // set of input bits. Build that set from the package function, one input bit at a time.
  function automatic logic [32*96-1:0] step_matrix();
    logic [32*96-1:0] matrix;
    logic [95:0]      unit;
    logic [31:0]      column;
    matrix = '0;
    for (int i = 0; i < 96; i++) begin
      unit = 96'd1 << i;
      column = mls_pkg::crc32_word(unit[95:64], unit[63:0]);
      for (int j = 0; j < 32; j++) begin
        matrix[96*j + i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [32*96-1:0] STEP = step_matrix();

  // fold each output bit as one parity tree
  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc_out[j] = ^(STEP[96*j +: 96] & {crc_in, word});
  end

endmodule
