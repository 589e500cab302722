// Memory link

module mls_link #(
  // verilator lint_off UNUSEDPARAM
  parameter int LINK = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 tx_rst,

  // configuration
  input  logic                 cfg_link_enable,
  input  logic [5:0]           cfg_token_limit,
  input  logic [15:0]          cfg_quiet_time,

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
  output logic [mls_pkg::TAG_WIDTH-1:0]           rx_tag,
  input  logic                 rx_match,
  output logic                 rx_done,
  output logic [mls_pkg::TAG_WIDTH-1:0]           rx_done_tag,
  output logic                 rx_done_match,

  // reassembly buffer
  output logic                 ra_wr_req,
  output logic                 ra_wr_req_copy,
  output logic [6:0]           ra_wr_slot,
  output logic                 ra_wr_half,
  output logic [255:0]         ra_wr_data,
  input  logic                 ra_wr_gnt,

  // events
  output logic                 evt_tx_packet,
  output logic                 evt_rx_packet,
  output logic                 evt_rx_error,
  output logic                 evt_rx_unmatched,

  // link words
  output logic [63:0]          tx_data,
  output logic                 tx_ctl,
  input  logic [63:0]          rx_data,
  input  logic                 rx_ctl,

  output logic                 link_idle
);

  logic        link_enable;
  logic [5:0]  token_limit;
  logic [15:0] quiet_time;

  logic        sync_needed;
  logic        sync_waiting;
  logic        accepting;
  logic        token_ready;
  logic        sync_sent;
  logic        token_taken;
  logic        request_waiting;
  logic        tail_load;
  logic [7:0]  tail_total;
  logic        tail_good;
  logic        tail_answer;

  // Copy the configuration next to the link, one copy per link, because the lclk copy sits with
  // the crossing at the far side of the die. It changes only while the block is idle.
  (* keep *)
  always_ff @(posedge clk) begin
    link_enable <= cfg_link_enable;
    token_limit <= cfg_token_limit;
    quiet_time <= cfg_quiet_time;
  end

  mls_token_counter u_tokens (
    .clk             (clk),
    .rst             (rst),
    .cfg_token_limit (token_limit),
    .cfg_quiet_time  (quiet_time),
    .tail_load       (tail_load),
    .tail_total      (tail_total),
    .tail_good       (tail_good),
    .tail_answer     (tail_answer),
    .request_waiting (request_waiting),
    .sync_sent       (sync_sent),
    .token_taken     (token_taken),
    .sync_needed     (sync_needed),
    .sync_waiting    (sync_waiting),
    .accepting       (accepting),
    .token_ready     (token_ready)
  );

  mls_framer u_framer (
    .clk             (clk),
    .rst             (rst),
    .tx_rst          (tx_rst),
    .link_enable     (link_enable),
    .sync_needed     (sync_needed),
    .token_ready     (token_ready),
    .sync_sent       (sync_sent),
    .token_taken     (token_taken),
    .request_waiting (request_waiting),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .desc_pop        (desc_pop),
    .wb_req          (wb_req),
    .wb_row          (wb_row),
    .wb_gnt          (wb_gnt),
    .wb_rvalid       (wb_rvalid),
    .wb_rdata        (wb_rdata),
    .send_req        (send_req),
    .send_tag        (send_tag),
    .send_ok         (send_ok),
    .send_wait       (send_wait),
    .desc_ok         (desc_ok),
    .desc_wait       (desc_wait),
    .tx_data         (tx_data),
    .tx_ctl          (tx_ctl),
    .evt_tx_packet   (evt_tx_packet),
    .idle            (link_idle)
  );

  mls_receiver u_receiver (
    .clk              (clk),
    .rst              (rst),
    .rx_data          (rx_data),
    .rx_ctl           (rx_ctl),
    .accepting        (accepting),
    .sync_waiting     (sync_waiting),
    .tail_load        (tail_load),
    .tail_total       (tail_total),
    .tail_good        (tail_good),
    .tail_answer      (tail_answer),
    .rx_tag           (rx_tag),
    .rx_match         (rx_match),
    .rx_done          (rx_done),
    .rx_done_tag      (rx_done_tag),
    .rx_done_match    (rx_done_match),
    .ra_wr_req        (ra_wr_req),
    .ra_wr_req_copy   (ra_wr_req_copy),
    .ra_wr_slot       (ra_wr_slot),
    .ra_wr_half       (ra_wr_half),
    .ra_wr_data       (ra_wr_data),
    .ra_wr_gnt        (ra_wr_gnt),
    .evt_rx_packet    (evt_rx_packet),
    .evt_rx_error     (evt_rx_error),
    .evt_rx_unmatched (evt_rx_unmatched)
  );

endmodule
