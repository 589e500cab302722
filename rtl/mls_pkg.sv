// Caprera-MLS shared definitions

package mls_pkg;

  // sizes
  localparam int NUM_LINKS         = 8;
  localparam int NUM_BANKS         = 4;
  localparam int NUM_QUEUES        = 32;
  localparam int NUM_SLOTS         = 128;
  localparam int SLOTS_PER_BANK    = NUM_SLOTS / NUM_BANKS;
  localparam int REQ_QUEUE_ENTRIES = 5;
  localparam int POOL_ENTRIES      = NUM_LINKS * REQ_QUEUE_ENTRIES;
  localparam int FIFO_ENTRIES      = 16;

  localparam int ADDR_WIDTH  = 30;
  localparam int QUEUE_WIDTH = 5;
  localparam int SLOT_WIDTH  = 7;
  localparam int GEN_WIDTH   = 2;
  localparam int TAG_WIDTH   = GEN_WIDTH + SLOT_WIDTH;
  localparam int BEAT_WIDTH  = 256;
  localparam int WORD_WIDTH  = 64;

  // The link protocol bounds a device's longest response time, copies included, below this many
  // lclk cycles as well as below QUIET_TIME and twice the time-out interval.
  localparam int RESPONSE_LIMIT = 256;

  // SRAM wrapper read latency: request cycle to data cycle
  localparam int SRAM_READ_LATENCY = 3;

  // packet types, header bits [63:60]
  localparam logic [3:0] PKT_WRITE      = 4'h1;
  localparam logic [3:0] PKT_READ       = 4'h2;
  localparam logic [3:0] PKT_SYNC       = 4'h3;
  localparam logic [3:0] PKT_RESPONSE   = 4'h8;
  localparam logic [3:0] PKT_TOKEN      = 4'h9;

  // request descriptor, as queued for a link
  typedef struct packed {
    logic                  is_read;
    logic [GEN_WIDTH-1:0]  gen;
    logic [SLOT_WIDTH-1:0] slot;
    logic [ADDR_WIDTH-1:0] addr;
  } descriptor_t;

  // command, as carried by the command FIFO
  typedef struct packed {
    logic                   is_read;
    logic [QUEUE_WIDTH-1:0] queue;
    logic [ADDR_WIDTH-1:0]  addr;
  } command_t;

  // configuration, as held in the lclk domain
  typedef struct packed {
    logic [NUM_LINKS-1:0]      link_enable;
    logic [2:0][ADDR_WIDTH-1:0] seed;
    logic [NUM_LINKS-1:0][5:0] token_limit;
    logic [15:0]               timeout_interval;
    logic [15:0]               quiet_time;
  } config_t;

  // CRC-32, polynomial 0x04C11DB7, bit 63 of the word first, no reflection
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 63; i >= 0; i--) begin
      if (c[31] ^ word[i]) c = {c[30:0], 1'b0} ^ 32'h04C1_1DB7;
      else                 c = {c[30:0], 1'b0};
    end
    return c;
  endfunction

endpackage
