// Dual-clock FIFO with Gray pointers

module mls_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  // write side
  input  logic                   wr_clk,
  input  logic                   wr_clear,
  input  logic                   wr_push,
  input  logic [WIDTH-1:0]       wr_data,
  output logic [$clog2(DEPTH):0] wr_free,
  output logic                   wr_empty,

  // read side
  input  logic                   rd_clk,
  input  logic                   rd_clear,
  input  logic                   rd_pop,
  output logic                   rd_valid,
  output logic [WIDTH-1:0]       rd_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  localparam pointer_t CAPACITY = pointer_t'(DEPTH);

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  pointer_t wr_pointer;
  pointer_t wr_pointer_next;
  pointer_t wr_used_next;
  pointer_t wr_gray;
  pointer_t rd_gray_sync;
  pointer_t rd_pointer_seen;

  pointer_t rd_pointer;
  pointer_t rd_pointer_next;
  pointer_t rd_gray;
  pointer_t wr_gray_sync;
  pointer_t wr_pointer_seen;
  logic     rd_load;

  // store the word in its push cycle
  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_pointer[INDEX_WIDTH-1:0]] <= wr_data;
    end
  end

  // count free entries as the write side sees them
  assign wr_pointer_next = wr_pointer + pointer_t'(wr_push);
  assign wr_used_next = wr_pointer_next - rd_pointer_seen;

  // Publish the Gray pointer one cycle after the word is stored, so the word has settled
  // before the read side can see the pointer move.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_pointer <= '0;
      wr_gray <= '0;
      rd_pointer_seen <= '0;
      wr_free <= CAPACITY;
      wr_empty <= 1'b1;
    end else begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= to_gray(wr_pointer);
      rd_pointer_seen <= from_gray(rd_gray_sync);
      wr_free <= CAPACITY - wr_used_next;
      wr_empty <= wr_used_next == '0;
    end
  end

  mls_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_rd_pointer (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // move the head word into the output register
  assign rd_load = (rd_pointer != wr_pointer_seen) && (!rd_valid || rd_pop);
  assign rd_pointer_next = rd_pointer + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      wr_pointer_seen <= '0;
      rd_valid <= 1'b0;
    end else begin
      wr_pointer_seen <= from_gray(wr_gray_sync);
      rd_valid <= rd_load || (rd_valid && !rd_pop);
      if (rd_load) begin
        rd_pointer <= rd_pointer_next;
        rd_gray <= to_gray(rd_pointer_next);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= storage[rd_pointer[INDEX_WIDTH-1:0]];
    end
  end

  mls_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_wr_pointer (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

endmodule
