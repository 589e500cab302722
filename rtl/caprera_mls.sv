// Caprera-MLS top level

module caprera_mls (
  // clocks and resets
  input  logic         cclk,
  input  logic         lclk_a,
  input  logic         lclk_b,
  input  logic         scan_clk,
  input  logic         crst_n,
  input  logic         lrst_n,

  // write cells
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [255:0] wr_data,
  input  logic [29:0]  wr_addr,
  input  logic         wr_last,

  // read requests
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [29:0]  rd_addr,
  input  logic [4:0]   rd_queue,

  // egress
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic [4:0]   eg_queue,
  output logic         eg_last,
  output logic         eg_error,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // link words
  output logic [511:0] tx_data,
  output logic [7:0]   tx_ctl,
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_ctl,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import mls_pkg::*;

  // clocks and resets
  logic          cclk_root;
  logic          lclk_selected;
  logic          lclk_root;
  logic          block_rst_n;
  logic          active_a;
  logic          active_b;
  logic          c_rst;
  logic          l_rst;
  logic          c_link_rst;
  logic          ingress_rst_n;

  // traffic control
  logic          c_stop;
  logic          c_clear;
  logic          c_hold;
  logic          c_clear_pulse;
  logic          c_restart_send;
  logic          c_running;
  logic          l_stopped;
  logic          l_cleared;
  logic          core_rst;
  logic          l_clear_pulse;
  logic          c_halt;

  // configuration
  config_t       c_cfg;
  config_t       l_cfg;
  logic          enable;
  logic          rate;
  logic          cfg_write;
  logic          cfg_send;
  logic          c_traffic_rst;
  logic          cfg_busy;
  logic          cfg_done;
  logic          restart_sent_q;
  logic          traffic_open;

  // command FIFO
  logic          cmd_push;
  command_t      cmd_data;
  logic [4:0]    cmd_free;
  logic          cmd_empty;
  logic          core_cmd_valid;
  command_t      core_cmd;
  logic          core_cmd_pop;

  // write data FIFO
  logic          wd_first;
  logic          wd_second;
  logic [255:0]  wd_data;
  logic [3:0]    wd_free;
  logic          wd_empty;
  logic          core_wd_valid;
  logic [511:0]  core_wd_cell;
  logic          core_wd_pop;

  // egress FIFO
  logic          eg_push;
  logic [262:0]  eg_push_beat;
  logic [4:0]    eg_free;
  logic          eg_fifo_empty;
  logic          eg_fifo_valid;
  logic [262:0]  eg_fifo_beat;
  logic          eg_fifo_pop;

  // counters and status
  logic [7:0]    evt_tx_packet;
  logic [7:0]    evt_rx_packet;
  logic [7:0]    evt_rx_error;
  logic [7:0]    evt_rx_unmatched;
  logic          evt_timeout;
  logic [527:0]  link_counters;
  logic [527:0]  counter_snapshot;
  logic          core_idle;
  logic          core_idle_c;
  logic          eg_fifo_empty_c;
  logic          active_a_c;
  logic          active_b_c;
  logic          ingress_idle;
  logic          ingress_error;
  logic          egress_idle;
  logic          idle_now;
  logic [3:0]    idle_count_q;
  logic          status_idle;
  logic          status_switching;
  logic          status_config_pending;
  logic          unused_scan;

  // select the cclk root
  mls_test_clock_mux u_cclk_test_mux (
    .func_clk  (cclk),
    .test_clk  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (cclk_root)
  );

  // select the link clock
  assign block_rst_n = crst_n | lrst_n;

  mls_clock_mux u_lclk_mux (
    .clk_a       (lclk_a),
    .clk_b       (lclk_b),
    .sel         (rate),
    .block_rst_n (block_rst_n),
    .clk_out     (lclk_selected),
    .active_a    (active_a),
    .active_b    (active_b)
  );

  mls_test_clock_mux u_lclk_test_mux (
    .func_clk  (lclk_selected),
    .test_clk  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (lclk_root)
  );

  // synchronize the resets
  mls_reset_sync u_crst_sync (
    .clk      (cclk_root),
    .rst_n_in (crst_n),
    .rst      (c_rst)
  );

  mls_reset_sync u_lrst_sync (
    .clk      (lclk_root),
    .rst_n_in (lrst_n),
    .rst      (l_rst)
  );

  // Close ingress and egress at the first cclk edge after lrst_n falls. The traffic control
  // learns of the link reset only through its handshake, several cycles later.
  mls_reset_sync u_lrst_cclk_sync (
    .clk      (cclk_root),
    .rst_n_in (lrst_n),
    .rst      (c_link_rst)
  );

  // control traffic in each domain
  // A link reset also restarts the cclk side at once, so that a link reset during RELEASE
  // cannot leave the two sides waiting for each other.
  assign c_traffic_rst = c_rst | c_link_rst;

  mls_traffic_cclk u_traffic_cclk (
    .clk         (cclk_root),
    .rst         (c_traffic_rst),
    .stopped_in  (l_stopped),
    .cleared_in  (l_cleared),
    .cfg_done    (cfg_done),
    .stop        (c_stop),
    .clear       (c_clear),
    .hold        (c_hold),
    .clear_pulse (c_clear_pulse),
    .cfg_send    (c_restart_send),
    .running     (c_running)
  );

  mls_traffic_lclk u_traffic_lclk (
    .clk         (lclk_root),
    .rst         (l_rst),
    .stop_in     (c_stop),
    .clear_in    (c_clear),
    .stopped     (l_stopped),
    .cleared     (l_cleared),
    .core_rst    (core_rst),
    .clear_pulse (l_clear_pulse)
  );

  assign c_halt = c_hold | c_link_rst;

  // send the configuration
  // The traffic control sends it on every restart and enters RUN only once it is acknowledged.
  // A write after the restart transfer is sent again, and the handshake queues a send that
  // arrives while a transfer is in flight. Writes before it are covered by the restart transfer.
  always_ff @(posedge cclk_root) begin
    if (c_rst || c_clear_pulse) restart_sent_q <= 1'b0;
    else if (c_restart_send) restart_sent_q <= 1'b1;
  end

  assign cfg_send = c_restart_send | (cfg_write & restart_sent_q);
  assign traffic_open = c_running & enable;
  assign status_config_pending = cfg_busy | ~c_running;

  mls_config_sync u_config_sync (
    .c_clk   (cclk_root),
    .c_clear (c_clear_pulse),
    .c_send  (cfg_send),
    .c_cfg   (c_cfg),
    .c_busy  (cfg_busy),
    .c_done  (cfg_done),
    .l_clk   (lclk_root),
    .l_clear (l_clear_pulse),
    .l_cfg   (l_cfg)
  );

  // cross the commands, cells and egress beats
  mls_async_fifo #(
    .WIDTH (36),
    .DEPTH (FIFO_ENTRIES)
  ) u_cmd_fifo (
    .wr_clk   (cclk_root),
    .wr_clear (c_clear_pulse),
    .wr_push  (cmd_push),
    .wr_data  (cmd_data),
    .wr_free  (cmd_free),
    .wr_empty (cmd_empty),
    .rd_clk   (lclk_root),
    .rd_clear (l_clear_pulse),
    .rd_pop   (core_cmd_pop),
    .rd_valid (core_cmd_valid),
    .rd_data  (core_cmd)
  );

  mls_cell_fifo u_wd_fifo (
    .wr_clk    (cclk_root),
    .wr_clear  (c_clear_pulse),
    .wr_first  (wd_first),
    .wr_second (wd_second),
    .wr_data   (wd_data),
    .wr_free   (wd_free),
    .wr_empty  (wd_empty),
    .rd_clk    (lclk_root),
    .rd_clear  (l_clear_pulse),
    .rd_pop    (core_wd_pop),
    .rd_valid  (core_wd_valid),
    .rd_cell   (core_wd_cell)
  );

  mls_async_fifo #(
    .WIDTH (263),
    .DEPTH (FIFO_ENTRIES)
  ) u_eg_fifo (
    .wr_clk   (lclk_root),
    .wr_clear (l_clear_pulse),
    .wr_push  (eg_push),
    .wr_data  (eg_push_beat),
    .wr_free  (eg_free),
    .wr_empty (eg_fifo_empty),
    .rd_clk   (cclk_root),
    .rd_clear (c_clear_pulse),
    .rd_pop   (eg_fifo_pop),
    .rd_valid (eg_fifo_valid),
    .rd_data  (eg_fifo_beat)
  );

  // copy the link counters to cclk
  mls_counter_sync #(
    .WIDTH (528)
  ) u_counter_sync (
    .l_clk   (lclk_root),
    .l_clear (l_clear_pulse),
    .l_data  (link_counters),
    .c_clk   (cclk_root),
    .c_rst   (c_traffic_rst),
    .c_clear (c_clear_pulse),
    .c_run   (c_running),
    .c_data  (counter_snapshot)
  );

  // cclk units
  assign ingress_rst_n = crst_n & lrst_n;

  mls_ingress u_ingress (
    .clk        (cclk_root),
    .rst        (c_rst),
    .open       (traffic_open),
    .hold       (c_halt),
    .port_rst_n (ingress_rst_n),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_data    (wr_data),
    .wr_addr    (wr_addr),
    .wr_last    (wr_last),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_addr    (rd_addr),
    .rd_queue   (rd_queue),
    .cmd_push   (cmd_push),
    .cmd_data   (cmd_data),
    .cmd_free   (cmd_free),
    .wd_first   (wd_first),
    .wd_second  (wd_second),
    .wd_data    (wd_data),
    .wd_free    (wd_free),
    .error      (ingress_error),
    .idle       (ingress_idle)
  );

  mls_egress u_egress (
    .clk        (cclk_root),
    .rst        (c_rst),
    .hold       (c_halt),
    .port_rst_n (crst_n),
    .fifo_valid (eg_fifo_valid),
    .fifo_beat  (eg_fifo_beat),
    .fifo_pop   (eg_fifo_pop),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_queue   (eg_queue),
    .eg_last    (eg_last),
    .eg_error   (eg_error),
    .idle       (egress_idle)
  );

  // bring link-side state into cclk
  mls_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk (cclk_root),
    .d   ({eg_fifo_empty, core_idle, active_b, active_a}),
    .q   ({eg_fifo_empty_c, core_idle_c, active_b_c, active_a_c})
  );

  // report idle after fifteen quiet cycles
  // The FIFO flags and core_idle reach cclk with different delays, so a command can be seen in
  // neither for a few cycles while it passes from the command FIFO into the core.
  assign idle_now = ingress_idle & cmd_empty & wd_empty & egress_idle & core_idle_c & eg_fifo_empty_c;

  always_ff @(posedge cclk_root) begin
    if (c_rst || c_hold || !idle_now) idle_count_q <= '0;
    else if (idle_count_q != 4'd15) idle_count_q <= idle_count_q + 4'd1;
  end

  assign status_idle = idle_count_q == 4'd15;

  // A switch is under way until exactly the selected source is active.
  assign status_switching = (active_a_c == active_b_c) | (active_b_c != rate);

  mls_regfile u_regfile (
    .clk                   (cclk_root),
    .rst                   (c_rst),
    .block_rst_n           (block_rst_n),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .cfg                   (c_cfg),
    .enable                (enable),
    .rate                  (rate),
    .cfg_write             (cfg_write),
    .status_running        (traffic_open),
    .status_idle           (status_idle),
    .status_rate_active    (active_b_c),
    .status_switching      (status_switching),
    .status_config_pending (status_config_pending),
    .ingress_error         (ingress_error),
    .counters              (counter_snapshot)
  );

  // link-side units
  mls_link_counters u_counters (
    .clk              (lclk_root),
    .rst              (core_rst),
    .evt_tx_packet    (evt_tx_packet),
    .evt_rx_packet    (evt_rx_packet),
    .evt_rx_error     (evt_rx_error),
    .evt_rx_unmatched (evt_rx_unmatched),
    .evt_timeout      (evt_timeout),
    .counters         (link_counters)
  );

  mls_core u_core (
    .clk              (lclk_root),
    .rst              (core_rst),
    .cfg              (l_cfg),
    .cmd_valid        (core_cmd_valid),
    .cmd              (core_cmd),
    .cmd_pop          (core_cmd_pop),
    .wd_valid         (core_wd_valid),
    .wd_cell          (core_wd_cell),
    .wd_pop           (core_wd_pop),
    .eg_push          (eg_push),
    .eg_push_beat     (eg_push_beat),
    .eg_free          (eg_free),
    .tx_data          (tx_data),
    .tx_ctl           (tx_ctl),
    .rx_data          (rx_data),
    .rx_ctl           (rx_ctl),
    .evt_tx_packet    (evt_tx_packet),
    .evt_rx_packet    (evt_rx_packet),
    .evt_rx_error     (evt_rx_error),
    .evt_rx_unmatched (evt_rx_unmatched),
    .evt_timeout      (evt_timeout),
    .core_idle        (core_idle)
  );

  // tie scan until insertion
  assign scan_out = '0;
  assign unused_scan = scan_en ^ (^scan_in);

endmodule
