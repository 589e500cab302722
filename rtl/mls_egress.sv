// Egress stream

module mls_egress (
  input  logic           clk,
  input  logic           rst,
  input  logic           hold,
  input  logic           port_rst_n,

  // egress FIFO, read side
  input  logic           fifo_valid,
  input  logic [262:0]   fifo_beat,
  output logic           fifo_pop,

  // egress port
  output logic           eg_valid,
  input  logic           eg_ready,
  output logic [255:0]   eg_data,
  output logic [4:0]     eg_queue,
  output logic           eg_last,
  output logic           eg_error,

  output logic           idle
);

  typedef enum logic [1:0] {
    MODE_RUN    = 2'd0,
    MODE_CUT    = 2'd1,
    MODE_SILENT = 2'd2
  } mode_t;

  logic              port_rst;
  mode_t             mode_q;
  logic              mid_cell_q;
  logic [4:0]        cell_queue_q;
  logic [1:0]        valid_q;
  logic [1:0]        error_q;
  logic [1:0]        last_q;
  logic [1:0][4:0]   queue_q;
  logic [1:0][255:0] data_q;
  logic              read_q;
  logic              write_q;

  logic              take;
  logic              mid_cell_next;
  logic              cut;
  logic              cut_queue;
  logic [4:0]        cut_cell_queue;
  logic              read_next;

  // Close the port as soon as crst_n falls, since the registered valid bits would still offer a
  // beat at the first edge of the reset.
  mls_reset_sync u_port_rst_sync (
    .clk      (clk),
    .rst_n_in (port_rst_n),
    .rst      (port_rst)
  );

  // Offer the beats from a two-entry buffer. eg_ready then moves only the read pointer and the
  // valid bits, and the 256-bit registers load from the FIFO whatever the manager does.
  assign eg_valid = valid_q[read_q] & ~port_rst;
  assign eg_data = data_q[read_q];
  assign eg_queue = queue_q[read_q];
  assign eg_last = last_q[read_q];
  assign eg_error = error_q[read_q];

  assign take = eg_valid & eg_ready;
  assign mid_cell_next = take ? ~eg_last : mid_cell_q;
  assign read_next = read_q ^ take;

  // pop into the free entry, never depending on eg_ready
  assign fifo_pop = (mode_q == MODE_RUN) & ~hold & fifo_valid & ~valid_q[write_q];

  // cut a cell that the manager has started when traffic stops
  assign cut = (mode_q == MODE_RUN) & hold;
  assign cut_queue = take & ~eg_last;
  assign cut_cell_queue = cut_queue ? eg_queue : cell_queue_q;

  // track the mode
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= MODE_SILENT;
    end else begin
      case (mode_q)
        MODE_RUN: begin
          if (hold) mode_q <= mid_cell_next ? MODE_CUT : MODE_SILENT;
        end
        MODE_CUT: begin
          if (take) mode_q <= MODE_SILENT;
        end
        default: begin
          if (!hold) mode_q <= MODE_RUN;
        end
      endcase
    end
  end

  // track a cell whose first beat was taken, and its queue
  always_ff @(posedge clk) begin
    if (rst) mid_cell_q <= 1'b0;
    else mid_cell_q <= mid_cell_next;
  end

  always_ff @(posedge clk) begin
    if (rst) cell_queue_q <= '0;
    else if (cut_queue) cell_queue_q <= eg_queue;
  end

  // move the pointers
  // A cut leaves the error beat in entry 0 and nothing in entry 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else if (cut) begin
      read_q <= 1'b0;
      write_q <= mid_cell_next;
    end else begin
      read_q <= read_next;
      if (fifo_pop) write_q <= ~write_q;
    end
  end

  // fill and empty the two entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic fill;
    logic drain;

    assign fill = fifo_pop & (write_q == 1'(e));
    assign drain = take & (read_q == 1'(e));

    always_ff @(posedge clk) begin
      if (rst || (mode_q != MODE_RUN && mode_q != MODE_CUT)) begin
        valid_q[e] <= 1'b0;
      end else if (cut) begin
        valid_q[e] <= (e == 0) & mid_cell_next;
      end else if (fill) begin
        valid_q[e] <= 1'b1;
      end else if (drain) begin
        valid_q[e] <= 1'b0;
      end
    end

    // Replace both entries with the error beat on a cut, because after a link reset the
    // second beat must be the error beat even when the real one was already offered.
    always_ff @(posedge clk) begin
      if (rst) begin
        queue_q[e] <= '0;
        last_q[e] <= 1'b0;
        error_q[e] <= 1'b0;
      end else if (cut) begin
        queue_q[e] <= cut_cell_queue;
        last_q[e] <= 1'b1;
        error_q[e] <= 1'b1;
      end else if (fill) begin
        queue_q[e] <= fifo_beat[260:256];
        last_q[e] <= fifo_beat[261];
        error_q[e] <= fifo_beat[262];
      end
    end

    always_ff @(posedge clk) begin
      if (cut) data_q[e] <= '0;
      else if (fill) data_q[e] <= fifo_beat[255:0];
    end
  end

  assign idle = ~|valid_q & ~fifo_valid;

endmodule
