// Link framer

module mls_framer (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 tx_rst,
  input  logic                 link_enable,

  // token counter
  input  logic                 sync_needed,
  input  logic                 token_ready,
  output logic                 sync_sent,
  output logic                 token_taken,
  output logic                 request_waiting,

  // request pool
  input  logic                 desc_valid,
  input  mls_pkg::descriptor_t desc,
  output logic                 desc_pop,

  // write buffer
  output logic                 wb_req,
  output logic [5:0]           wb_row,
  input  logic                 wb_gnt,
  input  logic                 wb_rvalid,
  input  logic [255:0]         wb_rdata,

  // tag table
  output logic                 send_req,
  output logic [mls_pkg::TAG_WIDTH-1:0]           send_tag,
  input  logic                 send_ok,
  input  logic                 send_wait,
  input  logic                 desc_ok,
  input  logic                 desc_wait,

  // link words
  output logic [63:0]          tx_data,
  output logic                 tx_ctl,

  output logic                 evt_tx_packet,
  output logic                 idle
);

  import mls_pkg::descriptor_t;
  import mls_pkg::PKT_WRITE;
  import mls_pkg::PKT_READ;
  import mls_pkg::PKT_SYNC;

  logic              held_valid;
  descriptor_t       held;
  logic [511:0]      stage;
  logic              staged;
  logic [1:0]        first_due;
  logic              first_late;
  logic [1:0]        fetched;
  logic              land_half;
  logic              sending;
  logic              sending_write;
  logic [3:0]        count;
  logic [31:0]       crc;
  logic              held_ok;
  logic              held_wait;
  logic [63:0]       word_q;

  logic              held_write;
  logic              next_write;
  logic              fetch_valid;
  logic [4:0]        fetch_index;
  logic              stage_one_free;
  logic              first_half_ready;
  logic              first_landing;
  logic              at_tail;
  logic              may_start;
  logic              sync_start;
  logic              request_ready;
  logic              write_start;
  logic              read_try;
  logic              read_start;
  logic              start;
  logic              held_leave;
  logic [63:0]       header;
  logic [2:0]        next_index;
  logic [63:0]       next_word;
  logic [63:0]       data_word;
  logic [63:0]       crc_word;
  logic [31:0]       crc_step;

  // fetch for the oldest write not yet sent, in the held register or at the pool head
  assign held_write = held_valid & ~held.is_read;
  assign next_write = desc_valid & ~desc.is_read & ~held_write;
  assign fetch_valid = held_write | next_write;
  assign fetch_index = held_write ? held.slot[6:2] : desc.slot[6:2];

  // A half lands three cycles after its grant. Stage 0 is always read out by then once a
  // header has gone, and stage 1 once data word 4 is leaving.
  assign stage_one_free = ~(sending & sending_write) | count[3] | count[2];
  assign wb_req = fetch_valid & ((fetched == 2'd0) | ((fetched == 2'd1) & stage_one_free));
  assign wb_row = {fetch_index, fetched[0]};

  always_ff @(posedge clk) begin
    if (rst) fetched <= '0;
    else if (write_start) fetched <= '0;
    else if (wb_req & wb_gnt) fetched <= fetched + 2'd1;
  end

  // capture the halves, which return in request order
  assign first_landing = wb_rvalid & ~land_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
      land_half <= 1'b0;
    end
    else begin
      if (write_start) staged <= 1'b0;
      else if (first_landing & ~first_late) staged <= 1'b1;
      if (wb_rvalid) land_half <= ~land_half;
    end
  end

  // track half 0 from its grant, so that a write can start a cycle before it lands
  always_ff @(posedge clk) begin
    if (rst) begin
      first_due <= '0;
      first_late <= 1'b0;
    end
    else begin
      first_due <= {first_due[0], wb_req & wb_gnt & (fetched == 2'd0)};
      first_late <= write_start & ~staged & ~first_landing;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_rvalid & ~land_half) stage[255:0] <= wb_rdata;
    if (wb_rvalid & land_half) stage[511:256] <= wb_rdata;
  end

  // pick the next packet
  assign at_tail = ~sending_write | count[3];
  assign may_start = ~sending & link_enable;
  assign sync_start = may_start & sync_needed;
  assign request_ready = may_start & token_ready & held_valid;
  // A write starts once half 1 is granted and half 0 lands by the cycle after the header.
  // Word 0 then bypasses stage 0, and half 1 lands by the second data word, ahead of word 4.
  assign first_half_ready = staged | first_landing | first_due[1];
  assign write_start = request_ready & ~held.is_read & first_half_ready & fetched[1];
  assign read_try = request_ready & held.is_read & ~held_wait;
  assign read_start = read_try & held_ok;
  assign start = sync_start | write_start | read_start;

  assign send_req = read_try;
  assign send_tag = {held.gen, held.slot};
  assign sync_sent = sync_start;
  assign token_taken = write_start | read_start;

  // A read refused by the tag table has timed out and leaves without a packet.
  assign held_leave = write_start | read_try;
  assign desc_pop = desc_valid & (~held_valid | held_leave);

  always_ff @(posedge clk) begin
    if (rst) held_valid <= 1'b0;
    else if (desc_pop) held_valid <= 1'b1;
    else if (held_leave) held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (desc_pop) held <= desc;
  end

  // Register the tag table's answer for the read that is held next cycle. A send in the cycle
  // of its time-out still goes out, and the tag table times it out as a sent read.
  always_ff @(posedge clk) begin
    if (rst) held_ok <= 1'b0;
    else held_ok <= desc_pop ? desc_ok : send_ok;
  end

  // hold a read whose tag was sent too recently
  always_ff @(posedge clk) begin
    if (rst) held_wait <= 1'b0;
    else held_wait <= desc_pop ? desc_wait : send_wait;
  end

  assign request_waiting = held_valid;

  // form the header and the data words
  always_comb begin
    header = '0;
    if (sync_needed) header[63:60] = PKT_SYNC;
    else if (held.is_read) begin
      header[63:60] = PKT_READ;
      header[56:48] = {held.gen, held.slot};
      header[29:0] = held.addr;
    end
    else begin
      header[63:60] = PKT_WRITE;
      header[29:0] = held.addr;
    end
  end

  // Select each data word a cycle ahead, from the half landing now or from the stage. Only
  // word 0 of a write whose half 0 lands in the cycle after the header bypasses the register.
  assign next_index = sending ? count[2:0] + 3'd1 : 3'd0;

  always_comb begin
    case (next_index)
      3'd0: next_word = first_landing ? wb_rdata[63:0] : stage[63:0];
      3'd1: next_word = first_late ? wb_rdata[127:64] : stage[127:64];
      3'd2: next_word = stage[191:128];
      3'd3: next_word = stage[255:192];
      3'd4: next_word = stage[319:256];
      3'd5: next_word = stage[383:320];
      3'd6: next_word = stage[447:384];
      default: next_word = stage[511:448];
    endcase
  end

  always_ff @(posedge clk) begin
    word_q <= next_word;
  end

  assign data_word = first_late ? wb_rdata[63:0] : word_q;

  // The tail enters the CRC as zero, so the step on the tail cycle yields the packet CRC.
  assign crc_word = sending ? (at_tail ? 64'd0 : data_word) : header;

  mls_crc32 u_crc (
    .crc_in  (crc),
    .word    (crc_word),
    .crc_out (crc_step)
  );

  always_ff @(posedge clk) begin
    if (rst) crc <= '1;
    else if (sending ? ~at_tail : start) crc <= crc_step;
    else crc <= '1;
  end

  // send the words
  // The word registers take the core reset itself, so that tx_ctl is low from its first edge.
  always_ff @(posedge clk) begin
    if (tx_rst) begin
      tx_ctl <= 1'b0;
      tx_data <= '0;
    end
    else if (sending) begin
      tx_ctl <= 1'b1;
      tx_data <= at_tail ? {~crc_step, 32'd0} : data_word;
    end
    else if (start) begin
      tx_ctl <= 1'b1;
      tx_data <= header;
    end
    else begin
      tx_ctl <= 1'b0;
      tx_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) sending <= 1'b0;
    else if (sending) sending <= ~at_tail;
    else sending <= start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending_write <= 1'b0;
      count <= '0;
    end
    else if (sending) count <= count + 4'd1;
    else begin
      sending_write <= ~sync_needed & ~held.is_read;
      count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) evt_tx_packet <= 1'b0;
    else evt_tx_packet <= start;
  end

  assign idle = ~held_valid & (fetched == 2'd0) & ~sending & ~tx_ctl;

endmodule
