// Reassembly buffer

module mls_reassembly_buffer
  import mls_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // receiver writes
  input  logic [NUM_LINKS-1:0]                  ra_wr_req,
  input  logic [NUM_LINKS-1:0]                  ra_wr_req_copy,
  input  logic [NUM_LINKS-1:0][SLOT_WIDTH-1:0]  ra_wr_slot,
  input  logic [NUM_LINKS-1:0]                  ra_wr_half,
  input  logic [NUM_LINKS-1:0][BEAT_WIDTH-1:0]  ra_wr_data,
  output logic [NUM_LINKS-1:0]                  ra_wr_gnt,

  // release reads
  input  logic                                  read_req,
  input  logic [SLOT_WIDTH-1:0]                 read_slot,
  input  logic                                  read_half,
  output logic [BEAT_WIDTH-1:0]                 read_data,

  // granted writes and receiver requests, by bank
  output logic [NUM_BANKS-1:0]                  write_done,
  output logic [NUM_BANKS-1:0][4:0]             write_row,
  output logic [NUM_BANKS-1:0]                  write_half,
  output logic [NUM_BANKS-1:0]                  bank_writing
);

  logic [NUM_BANKS-1:0]                 rvalid;
  logic [NUM_BANKS-1:0][BEAT_WIDTH-1:0] rdata;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    localparam int LOW = b;
    localparam int HIGH = b + NUM_BANKS;

    logic                  reading;
    logic                  high_wins;
    logic                  low_gnt;
    logic                  high_gnt;
    logic                  high_last_q;
    logic [5:0]            write_addr;
    logic [5:0]            addr;

    // release read first, then alternate links b and b + 4
    assign reading = read_req && read_slot[1:0] == 2'(b);
    assign high_wins = ra_wr_req[HIGH] && (!ra_wr_req[LOW] || !high_last_q);
    assign low_gnt = !reading && ra_wr_req[LOW] && !high_wins;
    assign high_gnt = !reading && high_wins;

    assign ra_wr_gnt[LOW] = low_gnt;
    assign ra_wr_gnt[HIGH] = high_gnt;

    always_ff @(posedge clk) begin
      if (rst) begin
        high_last_q <= 1'b0;
      end else if (low_gnt || high_gnt) begin
        high_last_q <= high_gnt;
      end
    end

    // rows {slot[6:2], half} of bank slot[1:0]
    assign write_addr = high_wins ? {ra_wr_slot[HIGH][6:2], ra_wr_half[HIGH]}
                                  : {ra_wr_slot[LOW][6:2], ra_wr_half[LOW]};
    assign addr = reading ? {read_slot[6:2], read_half} : write_addr;

    mls_sram_64x256 u_sram (
      .clk    (clk),
      .rst    (rst),
      .req    (reading || low_gnt || high_gnt),
      .we     (!reading),
      .addr   (addr),
      .wdata  (high_wins ? ra_wr_data[HIGH] : ra_wr_data[LOW]),
      .rvalid (rvalid[b]),
      .rdata  (rdata[b])
    );

    assign write_done[b] = low_gnt || high_gnt;
    assign write_row[b] = write_addr[5:1];
    assign write_half[b] = write_addr[0];

    // A write granted in the pick cycle lands before the release reads, so only a write that
    // waits keeps the release off this bank: both requests while the release reads the bank,
    // else both links at once, as one of them is granted. The receivers' register copies of
    // their requests feed it, which shortens the release's pick path.
    assign bank_writing[b] = reading ? (ra_wr_req_copy[LOW] || ra_wr_req_copy[HIGH])
                                     : (ra_wr_req_copy[LOW] && ra_wr_req_copy[HIGH]);
  end

  // select the bank that returned data
  always_comb begin
    read_data = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_data = read_data | (rvalid[b] ? rdata[b] : '0);
    end
  end

endmodule
