// Link receiver

module mls_receiver (
  input  logic         clk,
  input  logic         rst,

  // link words
  input  logic [63:0]  rx_data,
  input  logic         rx_ctl,

  // token counter
  input  logic         accepting,
  input  logic         sync_waiting,
  output logic         tail_load,
  output logic [7:0]   tail_total,
  output logic         tail_good,
  output logic         tail_answer,

  // tag table
  output logic [mls_pkg::TAG_WIDTH-1:0]   rx_tag,
  input  logic         rx_match,
  output logic         rx_done,
  output logic [mls_pkg::TAG_WIDTH-1:0]   rx_done_tag,
  output logic         rx_done_match,

  // reassembly buffer
  output logic         ra_wr_req,
  output logic         ra_wr_req_copy,
  output logic [6:0]   ra_wr_slot,
  output logic         ra_wr_half,
  output logic [255:0] ra_wr_data,
  input  logic         ra_wr_gnt,

  // events
  output logic         evt_rx_packet,
  output logic         evt_rx_error,
  output logic         evt_rx_unmatched
);

  import mls_pkg::PKT_RESPONSE;
  import mls_pkg::PKT_TOKEN;

  typedef enum logic [1:0] {
    IDLE,
    BODY,
    GAP,
    DROP
  } state_t;

  logic [63:0]       word;
  logic              word_valid;
  state_t            state;
  logic              response;
  logic [3:0]        count;
  logic              tail_due;
  logic [31:0]       crc;
  logic [mls_pkg::TAG_WIDTH-1:0]        tag;
  logic              match;
  logic [511:0]      half_data;
  logic [1:0]        pending;
  logic [1:0]        pending_next;
  logic [6:0]        low_slot;
  logic [6:0]        high_slot;
  logic              older_half;
  logic              write_half;

  logic [3:0]        header_type;
  logic              known_type;
  logic              in_body;
  logic              header_seen;
  logic              data_seen;
  logic              tail_seen;
  logic [63:0]       crc_word;
  logic [31:0]       crc_step;
  logic [31:0]       check;
  logic              checking;
  logic              crc_good;
  logic              good_tail;
  logic              packet_error;
  logic              answer;
  logic              unmatched;
  logic [1:0]        half_set;
  logic              clash;
  logic              dropped;
  logic [1:0]        withdraw;

  // register the link word
  always_ff @(posedge clk) begin
    if (rst) word_valid <= 1'b0;
    else word_valid <= rx_ctl;
  end

  always_ff @(posedge clk) begin
    word <= rx_data;
  end

  // classify the word
  assign header_type = word[63:60];
  assign known_type = (header_type == PKT_RESPONSE) | (header_type == PKT_TOKEN);
  assign in_body = state == BODY;
  assign header_seen = (state == IDLE) & word_valid;
  assign data_seen = in_body & word_valid & ~tail_due;
  assign tail_seen = word_valid & tail_due;

  // check the CRC, with the tail's upper half taken as zero
  assign crc_word = {tail_due ? 32'd0 : word[63:32], word[31:0]};

  mls_crc32 u_crc (
    .crc_in  (crc),
    .word    (crc_word),
    .crc_out (crc_step)
  );

  // Register the syndrome and reduce it in the next cycle, the one after the tail. That cycle
  // is spent in GAP, and the token counter uses the result only as its last select.
  always_ff @(posedge clk) begin
    if (rst) checking <= 1'b0;
    else checking <= tail_seen;
  end

  always_ff @(posedge clk) begin
    if (tail_seen) check <= crc_step ^ word[63:32];
  end

  assign crc_good = &check;
  assign good_tail = checking & crc_good;

  // collect the drop reasons
  assign packet_error = (header_seen & ~known_type)
                      | (in_body & ~word_valid)
                      | (checking & ~crc_good)
                      | (checking & crc_good & word_valid);

  // frame the packet
  always_ff @(posedge clk) begin
    if (rst) state <= IDLE;
    else begin
      case (state)
        IDLE: begin
          if (word_valid & known_type) state <= BODY;
          else if (word_valid) state <= DROP;
        end
        BODY: begin
          if (~word_valid) state <= IDLE;
          else if (tail_due) state <= GAP;
        end
        GAP: begin
          if (word_valid) state <= DROP;
          else state <= IDLE;
        end
        DROP: if (~word_valid) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response <= 1'b0;
      count <= '0;
    end
    else if (header_seen) begin
      response <= header_type == PKT_RESPONSE;
      count <= '0;
    end
    else if (data_seen) count <= count + 4'd1;
  end

  // flag the tail a cycle ahead, so that the CRC mask comes straight from a flop
  always_ff @(posedge clk) begin
    if (rst) tail_due <= 1'b0;
    else if (header_seen) tail_due <= header_type == PKT_TOKEN;
    else if (data_seen) tail_due <= count == 4'd7;
    else tail_due <= 1'b0;
  end

  // The running CRC rests at all ones between packets, so a header needs no start value.
  always_ff @(posedge clk) begin
    if (rst) crc <= '1;
    else if ((header_seen & known_type) | data_seen) crc <= crc_step;
    else crc <= '1;
  end

  // hold the header and look up its tag
  always_ff @(posedge clk) begin
    if (header_seen) tag <= word[56:48];
  end

  assign rx_tag = tag;

  // A half still waiting for the reassembly buffer is never overwritten. The response that
  // needs its register is dropped as unmatched instead, and its read times out.
  assign clash = data_seen & pending[count[2]];

  always_ff @(posedge clk) begin
    if (rst) match <= 1'b0;
    else if (in_body & (count == 4'd0)) match <= rx_match & accepting & response & ~clash;
    else if (clash) match <= 1'b0;
  end

  // assemble the halves
  always_ff @(posedge clk) begin
    if (data_seen & ~clash) begin
      case (count[2:0])
        3'd0: half_data[63:0] <= word;
        3'd1: half_data[127:64] <= word;
        3'd2: half_data[191:128] <= word;
        3'd3: half_data[255:192] <= word;
        3'd4: half_data[319:256] <= word;
        3'd5: half_data[383:320] <= word;
        3'd6: half_data[447:384] <= word;
        default: half_data[511:448] <= word;
      endcase
    end
  end

  // queue a half for the reassembly buffer when the header matched
  assign half_set[0] = data_seen & match & ~clash & (count == 4'd3);
  assign half_set[1] = data_seen & match & ~clash & (count == 4'd7);
  assign write_half = pending[1] & (~pending[0] | older_half);

  // Withdraw the waiting halves of a matched response that is cut short or fails its CRC.
  // Written late, they would hold the half registers and refuse the next copy of the response.
  // A match guarantees that every waiting half from count 4 on is this packet's own.
  assign dropped = match & ((in_body & ~word_valid) | (checking & ~crc_good));
  assign withdraw[0] = dropped & (count[3] | count[2]);
  assign withdraw[1] = dropped & count[3];

  always_comb begin
    pending_next = (pending | half_set) & ~withdraw;
    if (ra_wr_gnt) pending_next[write_half] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) pending <= '0;
    else pending <= pending_next;
  end

  // A register copy of ra_wr_req for the release's bank check, equal to it in every cycle. The
  // release's pick is the block's longest lclk path, and this flop can sit beside it while the
  // pending halves stay with the receiver.
  (* keep *)
  logic pending_any_q;

  always_ff @(posedge clk) begin
    if (rst) pending_any_q <= 1'b0;
    else pending_any_q <= |pending_next;
  end

  assign ra_wr_req_copy = pending_any_q;

  // Two halves of different responses can wait together. Write the older one first, since
  // the next response needs its register sooner.
  always_ff @(posedge clk) begin
    if (rst) older_half <= 1'b0;
    else if (pending_next == 2'b01) older_half <= 1'b0;
    else if (pending_next == 2'b10) older_half <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (half_set[0]) low_slot <= tag[6:0];
    if (half_set[1]) high_slot <= tag[6:0];
  end

  assign ra_wr_req = |pending;
  assign ra_wr_half = write_half;
  assign ra_wr_slot = write_half ? high_slot : low_slot;
  assign ra_wr_data = write_half ? half_data[511:256] : half_data[255:0];

  // pass the tail total on
  assign tail_load = tail_due;
  assign tail_total = word[7:0];

  // Until the sync answer every good packet is dropped as unmatched, except the answer.
  assign answer = ~response & sync_waiting;
  assign unmatched = accepting ? (response & ~match) : ~answer;

  assign tail_good = good_tail;
  assign tail_answer = good_tail & answer;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_done <= 1'b0;
      evt_rx_packet <= 1'b0;
      evt_rx_error <= 1'b0;
      evt_rx_unmatched <= 1'b0;
    end
    else begin
      rx_done <= good_tail & response & accepting;
      evt_rx_packet <= good_tail;
      evt_rx_error <= packet_error;
      evt_rx_unmatched <= good_tail & unmatched;
    end
  end

  assign rx_done_tag = tag;
  assign rx_done_match = match;

endmodule
