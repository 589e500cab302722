// Write buffer

module mls_write_buffer (
  input  logic                                                clk,
  input  logic                                                rst,

  // striper writes
  input  logic                                                beat0_write,
  input  logic [1:0]                                          beat0_bank,
  input  logic [5:0]                                          beat0_row,
  input  logic [mls_pkg::BEAT_WIDTH-1:0]                      beat0_data,
  input  logic                                                beat1_write,
  input  logic [1:0]                                          beat1_bank,
  input  logic [5:0]                                          beat1_row,
  input  logic [mls_pkg::BEAT_WIDTH-1:0]                      beat1_data,

  // write slots
  output logic [mls_pkg::NUM_BANKS-1:0]                       slot_avail,
  output logic [mls_pkg::NUM_BANKS-1:0][4:0]                  slot_next,
  input  logic [mls_pkg::NUM_BANKS-1:0]                       slot_alloc,

  // link reads
  input  logic [mls_pkg::NUM_LINKS-1:0]                       wb_req,
  input  logic [mls_pkg::NUM_LINKS-1:0][5:0]                  wb_row,
  output logic [mls_pkg::NUM_LINKS-1:0]                       wb_gnt,
  output logic [mls_pkg::NUM_LINKS-1:0]                       wb_rvalid,
  output logic [mls_pkg::NUM_LINKS-1:0][mls_pkg::BEAT_WIDTH-1:0] wb_rdata,

  output logic                                                idle
);

  import mls_pkg::*;

  logic [NUM_BANKS-1:0] bank_idle;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    localparam int LO = b;
    localparam int HI = b + NUM_BANKS;

    logic                  hit0;
    logic                  hit1;
    logic                  striper_write;
    logic                  pick_hi;
    logic                  gnt_lo;
    logic                  gnt_hi;
    logic                  prefer_hi;
    logic [5:0]            link_row;
    logic                  sram_req;
    logic [5:0]            sram_row;
    logic [BEAT_WIDTH-1:0] sram_wdata;
    logic                  sram_rvalid;
    logic [BEAT_WIDTH-1:0] sram_rdata;
    logic [2:0]            owner_hi;
    logic                  freed_valid;
    logic [4:0]            freed_index;
    logic [SLOTS_PER_BANK-1:0] free_mask;
    logic [SLOTS_PER_BANK-1:0] free_next;
    logic [SLOTS_PER_BANK-1:0] held_mask;
    logic [SLOTS_PER_BANK-1:0] lowest;
    logic [SLOTS_PER_BANK-1:0] below;
    logic [4:0]            candidate;
    logic                  take;
    logic                  avail;
    logic [4:0]            next_index;

    // striper writes always win the port
    assign hit0 = beat0_write & (beat0_bank == 2'(b));
    assign hit1 = beat1_write & (beat1_bank == 2'(b));
    assign striper_write = hit0 | hit1;

    // alternate the two links of the bank
    assign pick_hi = wb_req[HI] & (~wb_req[LO] | prefer_hi);
    assign gnt_lo = ~striper_write & wb_req[LO] & ~pick_hi;
    assign gnt_hi = ~striper_write & pick_hi;
    assign wb_gnt[LO] = gnt_lo;
    assign wb_gnt[HI] = gnt_hi;

    always_ff @(posedge clk) begin
      if (rst) prefer_hi <= 1'b0;
      else if (gnt_lo) prefer_hi <= 1'b1;
      else if (gnt_hi) prefer_hi <= 1'b0;
    end

    // drive the bank
    assign link_row = pick_hi ? wb_row[HI] : wb_row[LO];
    assign sram_req = striper_write | gnt_lo | gnt_hi;

    always_comb begin
      if (hit1) sram_row = beat1_row;
      else if (hit0) sram_row = beat0_row;
      else sram_row = link_row;
    end

    assign sram_wdata = hit1 ? beat1_data : beat0_data;

    mls_sram_64x256 u_sram (
      .clk    (clk),
      .rst    (rst),
      .req    (sram_req),
      .we     (striper_write),
      .addr   (sram_row),
      .wdata  (sram_wdata),
      .rvalid (sram_rvalid),
      .rdata  (sram_rdata)
    );

    // steer read data to the granted link
    always_ff @(posedge clk) begin
      if (rst) owner_hi <= '0;
      else owner_hi <= {owner_hi[1:0], gnt_hi};
    end

    assign wb_rvalid[LO] = sram_rvalid & ~owner_hi[2];
    assign wb_rvalid[HI] = sram_rvalid & owner_hi[2];
    assign wb_rdata[LO] = sram_rdata;
    assign wb_rdata[HI] = sram_rdata;

    // free a slot when its second half is granted
    always_ff @(posedge clk) begin
      if (rst) freed_valid <= 1'b0;
      else freed_valid <= (gnt_lo | gnt_hi) & link_row[0];
    end

    always_ff @(posedge clk) begin
      freed_index <= link_row[5:1];
    end

    // pick the lowest free slot as the next one to hand out
    always_comb begin
      for (int i = 0; i < SLOTS_PER_BANK; i++) begin
        below = (SLOTS_PER_BANK'(1) << i) - 1'b1;
        lowest[i] = free_mask[i] & ~|(free_mask & below);
      end
      candidate = '0;
      for (int i = 0; i < SLOTS_PER_BANK; i++) begin
        if (lowest[i]) candidate = candidate | 5'(i);
      end
    end

    assign take = slot_alloc[b] | ~avail;

    always_comb begin
      free_next = free_mask;
      if (freed_valid) free_next[freed_index] = 1'b1;
      if (take) free_next = free_next & ~lowest;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        free_mask <= '1;
        avail <= 1'b0;
      end
      else begin
        free_mask <= free_next;
        if (take) avail <= |free_mask;
      end
    end

    always_ff @(posedge clk) begin
      if (take) next_index <= candidate;
    end

    assign slot_avail[b] = avail;
    assign slot_next[b] = next_index;

    // report the bank empty when every slot is free or offered
    always_comb begin
      held_mask = free_mask;
      if (avail) held_mask[next_index] = 1'b1;
    end

    assign bank_idle[b] = (&held_mask) & ~freed_valid;
  end

  assign idle = &bank_idle;

endmodule
