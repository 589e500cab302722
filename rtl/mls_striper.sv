// Command striper

module mls_striper (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic [2:0][mls_pkg::ADDR_WIDTH-1:0]         seed,

  // command FIFO
  input  logic                                        cmd_valid,
  input  mls_pkg::command_t                           cmd,
  output logic                                        cmd_pop,

  // write data FIFO
  input  logic                                        wd_valid,
  input  logic [2*mls_pkg::BEAT_WIDTH-1:0]            wd_cell,
  output logic                                        wd_pop,

  // write slots
  input  logic [mls_pkg::NUM_BANKS-1:0]               slot_avail,
  input  logic [mls_pkg::NUM_BANKS-1:0][4:0]          slot_next,
  output logic [mls_pkg::NUM_BANKS-1:0]               slot_alloc,

  // write-buffer writes
  output logic                                        beat0_write,
  output logic [1:0]                                  beat0_bank,
  output logic [5:0]                                  beat0_row,
  output logic [mls_pkg::BEAT_WIDTH-1:0]              beat0_data,
  output logic                                        beat1_write,
  output logic [1:0]                                  beat1_bank,
  output logic [5:0]                                  beat1_row,
  output logic [mls_pkg::BEAT_WIDTH-1:0]              beat1_data,

  // read tags
  input  logic [mls_pkg::NUM_BANKS-1:0]               tag_avail,
  input  logic [mls_pkg::NUM_BANKS-1:0][mls_pkg::TAG_WIDTH-1:0]          tag_next,
  output logic                                        tag_alloc,
  output logic [1:0]                                  tag_alloc_bank,
  output logic                                        tag_alloc_link_hi,
  output logic [mls_pkg::QUEUE_WIDTH-1:0]             tag_alloc_queue,

  // request pool
  input  logic [mls_pkg::NUM_LINKS-1:0]               pool_avail,
  output logic                                        push_valid,
  output logic [2:0]                                  push_link,
  output mls_pkg::descriptor_t                        push_desc,

  output logic                                        idle
);

  import mls_pkg::*;

  logic              hashed_valid;
  command_t          hashed_cmd;
  logic [2:0]        hashed_link;
  logic [NUM_BANKS-1:0] bank_select;
  logic [NUM_LINKS-1:0] link_select;
  logic [2:0]        link;
  logic [1:0]        bank;
  logic              write_ok;
  logic              read_ok;
  logic              fire;
  logic              fire_write;
  logic              fire_read;
  logic [4:0]        write_index;
  logic [BEAT_WIDTH-1:0] beat1_hold;
  logic [NUM_BANKS-1:0] beat1_select;

  // stage one: hash
  mls_hash u_hash (
    .addr (cmd.addr),
    .seed (seed),
    .link (link)
  );

  assign cmd_pop = cmd_valid & (~hashed_valid | fire);

  always_ff @(posedge clk) begin
    if (rst) hashed_valid <= 1'b0;
    else if (cmd_pop) hashed_valid <= 1'b1;
    else if (fire) hashed_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      hashed_cmd <= cmd;
      hashed_link <= link;
    end
  end

  // Decode the bank and link into registers of their own, which feed only the allocation check.
  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      bank_select <= NUM_BANKS'(1) << link[1:0];
      link_select <= NUM_LINKS'(1) << link;
    end
  end

  // stage two: allocate and queue
  assign bank = hashed_link[1:0];
  assign write_index = slot_next[bank];

  // A write waits one cycle when its bank is still taking the second beat of the previous cell.
  assign write_ok = |(slot_avail & bank_select) & |(pool_avail & link_select) & wd_valid
                  & ~(beat1_write & |(beat1_select & bank_select));
  assign read_ok = |(tag_avail & bank_select) & |(pool_avail & link_select);

  assign fire = hashed_valid & (hashed_cmd.is_read ? read_ok : write_ok);
  assign fire_write = fire & ~hashed_cmd.is_read;
  assign fire_read = fire & hashed_cmd.is_read;

  // take the cell and its write slot
  assign wd_pop = fire_write;

  always_comb begin
    slot_alloc = '0;
    slot_alloc[bank] = fire_write;
  end

  // write the first beat now and the second next cycle
  assign beat0_write = fire_write;
  assign beat0_bank = bank;
  assign beat0_row = {write_index, 1'b0};
  assign beat0_data = wd_cell[BEAT_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (rst) beat1_write <= 1'b0;
    else beat1_write <= fire_write;
  end

  always_ff @(posedge clk) begin
    if (fire_write) begin
      beat1_select <= bank_select;
      beat1_bank <= bank;
      beat1_row <= {write_index, 1'b1};
      beat1_hold <= wd_cell[2*BEAT_WIDTH-1:BEAT_WIDTH];
    end
  end

  assign beat1_data = beat1_hold;

  // take a read tag
  assign tag_alloc = fire_read;
  assign tag_alloc_bank = bank;
  assign tag_alloc_link_hi = hashed_link[2];
  assign tag_alloc_queue = hashed_cmd.queue;

  // queue the descriptor
  assign push_valid = fire;
  assign push_link = hashed_link;

  always_comb begin
    push_desc.is_read = hashed_cmd.is_read;
    push_desc.addr = hashed_cmd.addr;
    if (hashed_cmd.is_read) begin
      push_desc.gen = tag_next[bank][mls_pkg::TAG_WIDTH-1:mls_pkg::SLOT_WIDTH];
      push_desc.slot = tag_next[bank][6:0];
    end
    else begin
      push_desc.gen = '0;
      push_desc.slot = {write_index, bank};
    end
  end

  assign idle = ~hashed_valid & ~beat1_write;

endmodule
