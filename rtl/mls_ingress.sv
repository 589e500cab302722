// Write and read ingress

module mls_ingress
  import mls_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           open,
  input  logic           hold,
  input  logic           port_rst_n,

  // write cells
  input  logic           wr_valid,
  output logic           wr_ready,
  input  logic [255:0]   wr_data,
  input  logic [29:0]    wr_addr,
  input  logic           wr_last,

  // read requests
  input  logic           rd_valid,
  output logic           rd_ready,
  input  logic [29:0]    rd_addr,
  input  logic [4:0]     rd_queue,

  // command FIFO
  output logic           cmd_push,
  output command_t       cmd_data,
  input  logic [4:0]     cmd_free,

  // write data FIFO
  output logic           wd_first,
  output logic           wd_second,
  output logic [255:0]   wd_data,
  input  logic [3:0]     wd_free,

  output logic           error,
  output logic           idle
);

  logic                  port_rst;
  logic                  wr_ready_q;
  logic                  rd_ready_q;
  logic                  beat_valid_q;
  logic                  beat_last_q;
  logic [255:0]          beat_data_q;
  logic [ADDR_WIDTH-1:0] beat_addr_q;
  logic                  read_valid_q;
  command_t              read_cmd_q;

  logic                  pend_q;
  logic [ADDR_WIDTH-1:0] pend_addr_q;
  logic                  wait_valid_q;
  command_t              wait_cmd_q;

  logic                  beat_first;
  logic                  beat_second;
  logic                  beat_stray;
  logic                  beat_replace;
  logic                  push_wait;
  logic                  push_read;
  logic                  pend_next;
  logic                  wait_next;

  logic                  take_read;
  logic                  take_first;
  logic                  take_second;
  logic                  take_new_write;
  logic                  pend_after;
  logic                  wait_after;
  logic                  read_blocked;
  logic                  read_open;
  logic signed [6:0]     cmd_headroom;
  logic [1:0]            cmd_need;
  logic                  cmd_room;
  logic signed [5:0]     cell_headroom;
  logic                  cell_room;

  // register accepted beats and reads
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= wr_valid & wr_ready & ~hold;
      read_valid_q <= rd_valid & rd_ready & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    beat_last_q <= wr_last;
    beat_data_q <= wr_data;
    beat_addr_q <= wr_addr;
    read_cmd_q.is_read <= 1'b1;
    read_cmd_q.queue <= rd_queue;
    read_cmd_q.addr <= rd_addr;
  end

  // classify the beat against the expected order
  assign beat_first = beat_valid_q & ~beat_last_q;
  assign beat_second = beat_valid_q & beat_last_q & pend_q;
  assign beat_stray = beat_valid_q & beat_last_q & ~pend_q;
  assign beat_replace = beat_first & pend_q;

  // order commands
  // A read goes straight to the FIFO unless a first beat is pending, arrives with it, or another
  // read waits. A waiting read leaves in the cycle after the write's command, so two pushes
  // never fall in one cycle.
  assign push_wait = wait_valid_q & (~pend_q | beat_replace);
  assign push_read = read_valid_q & ~pend_q & ~beat_first & ~wait_valid_q;
  assign pend_next = beat_first | (pend_q & ~beat_second);
  assign wait_next = (read_valid_q & ~push_read) | (wait_valid_q & ~push_wait);

  assign cmd_push = ~hold & (beat_second | push_wait | push_read);
  assign wd_first = ~hold & beat_first;
  assign wd_second = ~hold & beat_second;
  assign wd_data = beat_data_q;

  always_comb begin
    if (beat_second) begin
      cmd_data.is_read = 1'b0;
      cmd_data.queue = '0;
      cmd_data.addr = pend_addr_q;
    end else if (wait_valid_q) begin
      cmd_data = wait_cmd_q;
    end else begin
      cmd_data = read_cmd_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      pend_q <= 1'b0;
      wait_valid_q <= 1'b0;
    end else begin
      pend_q <= pend_next;
      wait_valid_q <= wait_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_first) pend_addr_q <= beat_addr_q;
    if (read_valid_q) wait_cmd_q <= read_cmd_q;
  end

  // Flag wr_last errors of every transferred beat, also when a link reset falls behind it and
  // holds the ingress before the beat is classified.
  always_ff @(posedge clk) begin
    if (rst) error <= 1'b0;
    else error <= beat_stray | beat_replace;
  end

  // look two cycles ahead for the wait register
  // A read taken in the next cycle is ordered one cycle later. It must not find the wait
  // register holding a read that is still behind a pending first beat.
  assign take_read = rd_valid & rd_ready;
  assign take_first = wr_valid & wr_ready & ~wr_last;
  assign take_second = wr_valid & wr_ready & wr_last & pend_next;
  assign take_new_write = take_first & ~pend_next;
  assign pend_after = take_first | (pend_next & ~take_second);
  assign wait_after = (take_read & (pend_next | take_first | wait_next)) |
                      (wait_next & pend_next & ~take_first);
  assign read_blocked = wait_after & pend_after;
  assign read_open = ~read_blocked;

  // keep command FIFO room for every command owed
  // A write owes its command from its second beat. The commands owed are the waiting read and
  // what is taken in this cycle. Room is kept for a second beat in the next cycle if one is
  // expected, and for a read if one can be taken.
  assign cmd_headroom = 7'(cmd_free) - 7'(cmd_push) - 7'(wait_next);
  assign cmd_need = 2'(take_read) + 2'(take_second) + 2'(pend_after) + 2'(read_open);

  // A blocked read implies an expected second beat, so at least one entry is always needed.
  always_comb begin
    case (cmd_need)
      2'd1:    cmd_room = cmd_headroom >= 7'sd1;
      2'd2:    cmd_room = cmd_headroom >= 7'sd2;
      default: cmd_room = cmd_headroom >= 7'sd3;
    endcase
  end

  // keep a free cell for a new first beat in the next cycle
  assign cell_headroom = 6'(wd_free) - 6'(wd_second) - 6'(pend_next) - 6'(take_new_write);
  assign cell_room = pend_after ? cell_headroom >= 6'sd0 : cell_headroom >= 6'sd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ready_q <= 1'b0;
      rd_ready_q <= 1'b0;
    end else begin
      wr_ready_q <= open & ~hold & cmd_room & cell_room;
      rd_ready_q <= open & ~hold & cmd_room & read_open;
    end
  end

  // Close both ports as soon as either reset falls, since the registered flags would still allow
  // a transfer at the first edge of the reset.
  mls_reset_sync u_port_rst_sync (
    .clk      (clk),
    .rst_n_in (port_rst_n),
    .rst      (port_rst)
  );

  assign wr_ready = wr_ready_q & ~port_rst;
  assign rd_ready = rd_ready_q & ~port_rst;

  assign idle = ~beat_valid_q & ~read_valid_q & ~pend_q & ~wait_valid_q;

endmodule
