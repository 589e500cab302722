// Link-side core

module mls_core (
  input  logic               clk,
  input  logic               rst,
  input  mls_pkg::config_t   cfg,
  input  logic               cmd_valid,
  input  mls_pkg::command_t  cmd,
  output logic               cmd_pop,
  input  logic               wd_valid,
  input  logic [511:0]       wd_cell,
  output logic               wd_pop,
  output logic               eg_push,
  output logic [262:0]       eg_push_beat,
  input  logic [4:0]         eg_free,
  output logic [511:0]       tx_data,
  output logic [7:0]         tx_ctl,
  input  logic [511:0]       rx_data,
  input  logic [7:0]         rx_ctl,
  output logic [7:0]         evt_tx_packet,
  output logic [7:0]         evt_rx_packet,
  output logic [7:0]         evt_rx_error,
  output logic [7:0]         evt_rx_unmatched,
  output logic               evt_timeout,
  output logic               core_idle
);

  import mls_pkg::*;

  // unit resets
  logic                          striper_rst;
  logic                          pool_rst;
  logic                          write_rst;
  logic                          tag_rst;
  logic                          list_rst;
  logic                          release_rst;
  logic                          reassembly_rst;
  logic [NUM_LINKS-1:0]          link_rst;

  // striper to write buffer, tag table and pool
  logic [NUM_BANKS-1:0]          slot_avail;
  logic [NUM_BANKS-1:0][4:0]     slot_next;
  logic [NUM_BANKS-1:0]          slot_alloc;
  logic                          beat0_write;
  logic [1:0]                    beat0_bank;
  logic [5:0]                    beat0_row;
  logic [BEAT_WIDTH-1:0]         beat0_data;
  logic                          beat1_write;
  logic [1:0]                    beat1_bank;
  logic [5:0]                    beat1_row;
  logic [BEAT_WIDTH-1:0]         beat1_data;
  logic [NUM_BANKS-1:0]          tag_avail;
  logic [NUM_BANKS-1:0][mls_pkg::TAG_WIDTH-1:0]     tag_next;
  logic                          tag_alloc;
  logic [1:0]                    tag_alloc_bank;
  logic                          tag_alloc_link_hi;
  logic [QUEUE_WIDTH-1:0]        tag_alloc_queue;
  logic [NUM_LINKS-1:0]          pool_avail;
  logic                          push_valid;
  logic [2:0]                    push_link;
  descriptor_t                   push_desc;

  // links
  logic [NUM_LINKS-1:0]                  desc_valid;
  descriptor_t [NUM_LINKS-1:0]           desc;
  logic [NUM_LINKS-1:0]                  desc_pop;
  logic [NUM_LINKS-1:0]                  wb_req;
  logic [NUM_LINKS-1:0][5:0]             wb_row;
  logic [NUM_LINKS-1:0]                  wb_gnt;
  logic [NUM_LINKS-1:0]                  wb_rvalid;
  logic [NUM_LINKS-1:0][BEAT_WIDTH-1:0]  wb_rdata;
  logic [NUM_LINKS-1:0]                  send_req;
  logic [NUM_LINKS-1:0][mls_pkg::TAG_WIDTH-1:0]             send_tag;
  logic [NUM_LINKS-1:0]                  send_ok;
  logic [NUM_LINKS-1:0]                  send_wait;
  logic [NUM_LINKS-1:0][mls_pkg::TAG_WIDTH-1:0]             desc_tag;
  logic [NUM_LINKS-1:0]                  desc_ok;
  logic [NUM_LINKS-1:0]                  desc_wait;
  logic [NUM_LINKS-1:0][mls_pkg::TAG_WIDTH-1:0]             rx_tag;
  logic [NUM_LINKS-1:0]                  rx_match;
  logic [NUM_LINKS-1:0]                  rx_done;
  logic [NUM_LINKS-1:0][mls_pkg::TAG_WIDTH-1:0]             rx_done_tag;
  logic [NUM_LINKS-1:0]                  rx_done_match;
  logic [NUM_LINKS-1:0]                  ra_wr_req;
  logic [NUM_LINKS-1:0]                  ra_wr_req_copy;
  logic [NUM_LINKS-1:0][SLOT_WIDTH-1:0]  ra_wr_slot;
  logic [NUM_LINKS-1:0]                  ra_wr_half;
  logic [NUM_LINKS-1:0][BEAT_WIDTH-1:0]  ra_wr_data;
  logic [NUM_LINKS-1:0]                  ra_wr_gnt;
  logic [NUM_LINKS-1:0]                  link_idle;

  // read side
  logic [NUM_BANKS-1:0]          write_done;
  logic [NUM_BANKS-1:0][4:0]     write_row;
  logic [NUM_BANKS-1:0]          write_half;
  logic [NUM_BANKS-1:0]          bank_writing;
  logic [NUM_SLOTS-1:0]          slot_releasable;
  logic [NUM_QUEUES-1:0]         head_ready;
  logic [NUM_QUEUES-1:0][1:0]    head_bank;
  logic [NUM_QUEUES-1:0]         pick;
  logic [NUM_QUEUES-1:0]         pick_choice;
  logic [SLOT_WIDTH-1:0]         pop_slot;
  logic [SLOT_WIDTH-1:0]         lookup_slot;
  logic                          lookup_error;
  logic                          release_free;
  logic [SLOT_WIDTH-1:0]         release_slot;
  logic                          read_req;
  logic [SLOT_WIDTH-1:0]         read_slot;
  logic                          read_half;
  logic [BEAT_WIDTH-1:0]         read_data;
  logic                          read_idle;

  logic                          striper_idle;
  logic                          pool_idle;
  logic                          write_idle;

  // Register the core reset once for each unit, so that no single net reaches every flop. The
  // copies must stay apart through synthesis. The units enter and leave reset one cycle after
  // rst, which no command can notice because ingress opens many cycles after a reset ends. The
  // link word registers take rst itself, so that tx_ctl falls at the first edge, and each link
  // starts its quiet time one cycle in.
  (* keep *)
  always_ff @(posedge clk) striper_rst <= rst;

  (* keep *)
  always_ff @(posedge clk) pool_rst <= rst;

  (* keep *)
  always_ff @(posedge clk) write_rst <= rst;

  (* keep *)
  always_ff @(posedge clk) tag_rst <= rst;

  (* keep *)
  always_ff @(posedge clk) list_rst <= rst;

  (* keep *)
  always_ff @(posedge clk) release_rst <= rst;

  (* keep *)
  always_ff @(posedge clk) reassembly_rst <= rst;

  // write side
  mls_striper u_striper (
    .clk               (clk),
    .rst               (striper_rst),
    .seed              (cfg.seed),
    .cmd_valid         (cmd_valid),
    .cmd               (cmd),
    .cmd_pop           (cmd_pop),
    .wd_valid          (wd_valid),
    .wd_cell           (wd_cell),
    .wd_pop            (wd_pop),
    .slot_avail        (slot_avail),
    .slot_next         (slot_next),
    .slot_alloc        (slot_alloc),
    .beat0_write       (beat0_write),
    .beat0_bank        (beat0_bank),
    .beat0_row         (beat0_row),
    .beat0_data        (beat0_data),
    .beat1_write       (beat1_write),
    .beat1_bank        (beat1_bank),
    .beat1_row         (beat1_row),
    .beat1_data        (beat1_data),
    .tag_avail         (tag_avail),
    .tag_next          (tag_next),
    .tag_alloc         (tag_alloc),
    .tag_alloc_bank    (tag_alloc_bank),
    .tag_alloc_link_hi (tag_alloc_link_hi),
    .tag_alloc_queue   (tag_alloc_queue),
    .pool_avail        (pool_avail),
    .push_valid        (push_valid),
    .push_link         (push_link),
    .push_desc         (push_desc),
    .idle              (striper_idle)
  );

  mls_req_pool u_req_pool (
    .clk        (clk),
    .rst        (pool_rst),
    .push_valid (push_valid),
    .push_link  (push_link),
    .push_desc  (push_desc),
    .pool_avail (pool_avail),
    .desc_valid (desc_valid),
    .desc       (desc),
    .desc_pop   (desc_pop),
    .idle       (pool_idle)
  );

  mls_write_buffer u_write_buffer (
    .clk         (clk),
    .rst         (write_rst),
    .beat0_write (beat0_write),
    .beat0_bank  (beat0_bank),
    .beat0_row   (beat0_row),
    .beat0_data  (beat0_data),
    .beat1_write (beat1_write),
    .beat1_bank  (beat1_bank),
    .beat1_row   (beat1_row),
    .beat1_data  (beat1_data),
    .slot_avail  (slot_avail),
    .slot_next   (slot_next),
    .slot_alloc  (slot_alloc),
    .wb_req      (wb_req),
    .wb_row      (wb_row),
    .wb_gnt      (wb_gnt),
    .wb_rvalid   (wb_rvalid),
    .wb_rdata    (wb_rdata),
    .idle        (write_idle)
  );

  // links
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
    (* keep *)
    always_ff @(posedge clk) link_rst[l] <= rst;

    assign desc_tag[l] = {desc[l].gen, desc[l].slot};

    mls_link #(
      .LINK (l)
    ) u_link (
      .clk              (clk),
      .rst              (link_rst[l]),
      .tx_rst           (rst),
      .cfg_link_enable  (cfg.link_enable[l]),
      .cfg_token_limit  (cfg.token_limit[l]),
      .cfg_quiet_time   (cfg.quiet_time),
      .desc_valid       (desc_valid[l]),
      .desc             (desc[l]),
      .desc_pop         (desc_pop[l]),
      .wb_req           (wb_req[l]),
      .wb_row           (wb_row[l]),
      .wb_gnt           (wb_gnt[l]),
      .wb_rvalid        (wb_rvalid[l]),
      .wb_rdata         (wb_rdata[l]),
      .send_req         (send_req[l]),
      .send_tag         (send_tag[l]),
      .send_ok          (send_ok[l]),
      .send_wait        (send_wait[l]),
      .desc_ok          (desc_ok[l]),
      .desc_wait        (desc_wait[l]),
      .rx_tag           (rx_tag[l]),
      .rx_match         (rx_match[l]),
      .rx_done          (rx_done[l]),
      .rx_done_tag      (rx_done_tag[l]),
      .rx_done_match    (rx_done_match[l]),
      .ra_wr_req        (ra_wr_req[l]),
      .ra_wr_req_copy   (ra_wr_req_copy[l]),
      .ra_wr_slot       (ra_wr_slot[l]),
      .ra_wr_half       (ra_wr_half[l]),
      .ra_wr_data       (ra_wr_data[l]),
      .ra_wr_gnt        (ra_wr_gnt[l]),
      .evt_tx_packet    (evt_tx_packet[l]),
      .evt_rx_packet    (evt_rx_packet[l]),
      .evt_rx_error     (evt_rx_error[l]),
      .evt_rx_unmatched (evt_rx_unmatched[l]),
      .tx_data          (tx_data[WORD_WIDTH*l +: WORD_WIDTH]),
      .tx_ctl           (tx_ctl[l]),
      .rx_data          (rx_data[WORD_WIDTH*l +: WORD_WIDTH]),
      .rx_ctl           (rx_ctl[l]),
      .link_idle        (link_idle[l])
    );
  end

  // read side
  mls_tag_table u_tag_table (
    .clk                  (clk),
    .rst                  (tag_rst),
    .cfg_timeout_interval (cfg.timeout_interval),
    .cfg_quiet_time       (cfg.quiet_time),
    .tag_avail            (tag_avail),
    .tag_next             (tag_next),
    .tag_alloc            (tag_alloc),
    .tag_alloc_bank       (tag_alloc_bank),
    .tag_alloc_link_hi    (tag_alloc_link_hi),
    .send_req             (send_req),
    .send_tag             (send_tag),
    .send_ok              (send_ok),
    .send_wait            (send_wait),
    .desc_tag             (desc_tag),
    .desc_ok              (desc_ok),
    .desc_wait            (desc_wait),
    .rx_tag               (rx_tag),
    .rx_match             (rx_match),
    .rx_done              (rx_done),
    .rx_done_tag          (rx_done_tag),
    .rx_done_match        (rx_done_match),
    .write_done           (write_done),
    .write_row            (write_row),
    .write_half           (write_half),
    .slot_releasable      (slot_releasable),
    .lookup_slot          (lookup_slot),
    .lookup_error         (lookup_error),
    .release_free         (release_free),
    .release_slot         (release_slot),
    .evt_timeout          (evt_timeout),
    .read_idle            (read_idle)
  );

  mls_queue_lists u_queue_lists (
    .clk             (clk),
    .rst             (list_rst),
    .tag_alloc       (tag_alloc),
    .tag_alloc_bank  (tag_alloc_bank),
    .tag_alloc_queue (tag_alloc_queue),
    .tag_next        (tag_next),
    .slot_releasable (slot_releasable),
    .head_ready      (head_ready),
    .head_bank       (head_bank),
    .pick            (pick),
    .pick_choice     (pick_choice),
    .pop_slot        (pop_slot)
  );

  mls_release u_release (
    .clk          (clk),
    .rst          (release_rst),
    .head_ready   (head_ready),
    .head_bank    (head_bank),
    .pick         (pick),
    .pick_choice  (pick_choice),
    .pop_slot     (pop_slot),
    .lookup_slot  (lookup_slot),
    .lookup_error (lookup_error),
    .release_free (release_free),
    .release_slot (release_slot),
    .bank_writing (bank_writing),
    .read_req     (read_req),
    .read_slot    (read_slot),
    .read_half    (read_half),
    .read_data    (read_data),
    .eg_push      (eg_push),
    .eg_push_beat (eg_push_beat),
    .eg_free      (eg_free)
  );

  mls_reassembly_buffer u_reassembly_buffer (
    .clk          (clk),
    .rst          (reassembly_rst),
    .ra_wr_req    (ra_wr_req),
    .ra_wr_req_copy (ra_wr_req_copy),
    .ra_wr_slot   (ra_wr_slot),
    .ra_wr_half   (ra_wr_half),
    .ra_wr_data   (ra_wr_data),
    .ra_wr_gnt    (ra_wr_gnt),
    .read_req     (read_req),
    .read_slot    (read_slot),
    .read_half    (read_half),
    .read_data    (read_data),
    .write_done   (write_done),
    .write_row    (write_row),
    .write_half   (write_half),
    .bank_writing (bank_writing)
  );

  // combine the unit idles
  always_ff @(posedge clk) begin
    if (rst) core_idle <= 1'b1;
    else core_idle <= striper_idle & pool_idle & write_idle & read_idle & (&link_idle);
  end

endmodule
