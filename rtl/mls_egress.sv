// Egress stream

module mls_egress (
  input  logic           clk,
  input  logic           rst,
  input  logic           hold,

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

  mode_t        mode_q;
  logic         mid_cell_q;
  logic         skid_valid_q;
  logic [262:0] skid_beat_q;
  logic         take;
  logic         mid_cell_next;
  logic         load;
  logic         load_skid;
  logic         load_cut;
  logic [262:0] load_beat;
  logic         load_beat_valid;

  assign take = eg_valid & eg_ready;
  assign mid_cell_next = take ? ~eg_last : mid_cell_q;

  // pop only into an empty skid register
  // The pop then never depends on eg_ready, which arrives late from the manager.
  assign fifo_pop = (mode_q == MODE_RUN) & ~hold & fifo_valid & ~skid_valid_q;

  // choose what the output registers load
  assign load = (mode_q == MODE_RUN) & ~hold & (take | ~eg_valid);
  assign load_skid = (mode_q == MODE_RUN) & ~hold & eg_valid & ~eg_ready & fifo_pop;
  assign load_cut = (mode_q == MODE_RUN) & hold & mid_cell_next;
  assign load_beat = skid_valid_q ? skid_beat_q : fifo_beat;
  assign load_beat_valid = load & (skid_valid_q | fifo_pop);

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

  // track a cell whose first beat was taken
  always_ff @(posedge clk) begin
    if (rst) mid_cell_q <= 1'b0;
    else mid_cell_q <= mid_cell_next;
  end

  // drive the port
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid <= 1'b0;
    end else if (load_cut) begin
      eg_valid <= 1'b1;
    end else if (load) begin
      eg_valid <= load_beat_valid;
    end else if (mode_q != MODE_RUN || hold) begin
      eg_valid <= eg_valid & ~take & (mode_q == MODE_CUT);
    end
  end

  // Replace the beat on offer with the cut-cell beat, because after a link reset the second
  // beat must be the error beat even when the real one was already offered.
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_queue <= '0;
      eg_last <= 1'b0;
      eg_error <= 1'b0;
    end else if (load_cut) begin
      eg_last <= 1'b1;
      eg_error <= 1'b1;
    end else if (load_beat_valid) begin
      eg_queue <= load_beat[260:256];
      eg_last <= load_beat[261];
      eg_error <= load_beat[262];
    end
  end

  always_ff @(posedge clk) begin
    if (load_cut) eg_data <= '0;
    else if (load_beat_valid) eg_data <= load_beat[255:0];
  end

  // hold a popped beat under backpressure
  always_ff @(posedge clk) begin
    if (rst || hold || mode_q != MODE_RUN) skid_valid_q <= 1'b0;
    else if (load) skid_valid_q <= 1'b0;
    else if (load_skid) skid_valid_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (load_skid) skid_beat_q <= fifo_beat;
  end

  assign idle = ~eg_valid & ~skid_valid_q & ~fifo_valid;

endmodule
