// Egress release

module mls_release
  import mls_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // queue lists
  input  logic [NUM_QUEUES-1:0]                 head_ready,
  input  logic [NUM_QUEUES-1:0][1:0]            head_bank,
  output logic [NUM_QUEUES-1:0]                 pick,
  output logic [NUM_QUEUES-1:0]                 pick_choice,
  input  logic [SLOT_WIDTH-1:0]                 pop_slot,

  // tag table
  output logic [SLOT_WIDTH-1:0]                 lookup_slot,
  input  logic                                  lookup_error,
  output logic                                  release_free,
  output logic [SLOT_WIDTH-1:0]                 release_slot,

  // reassembly buffer
  input  logic [NUM_BANKS-1:0]                  bank_writing,
  output logic                                  read_req,
  output logic [SLOT_WIDTH-1:0]                 read_slot,
  output logic                                  read_half,
  input  logic [BEAT_WIDTH-1:0]                 read_data,

  // egress FIFO
  output logic                                  eg_push,
  output logic [BEAT_WIDTH+QUEUE_WIDTH+1:0]     eg_push_beat,
  input  logic [4:0]                            eg_free
);

  logic [NUM_QUEUES-1:0]  above_q;
  logic [4:0]             inflight_q;

  logic                   first_valid_q;
  logic [QUEUE_WIDTH-1:0] first_queue_q;
  logic                   second_valid_q;
  logic [QUEUE_WIDTH-1:0] second_queue_q;
  logic [SLOT_WIDTH-1:0]  second_slot_q;
  logic                   second_error_q;

  // beats from the read request to the cycle of their data
  logic [2:0]                        beat_valid_q;
  logic [2:0]                        beat_last_q;
  logic [2:0]                        beat_error_q;
  logic [2:0][QUEUE_WIDTH-1:0]       beat_queue_q;
  logic [2:0][SLOT_WIDTH-1:0]        beat_slot_q;

  logic [NUM_QUEUES-1:0]  eligible;
  logic [NUM_QUEUES-1:0]  later;
  logic [NUM_QUEUES-1:0]  below_later;
  logic [NUM_QUEUES-1:0]  below_all;
  logic                   any_later;
  logic [NUM_QUEUES-1:0]  choice;
  logic [QUEUE_WIDTH-1:0] choice_queue;
  logic                   credit;
  logic                   allowed;
  logic                   picked;

  // OR of v at and below each position
  function automatic logic [NUM_QUEUES-2:0] prefix_or(input logic [NUM_QUEUES-2:0] v);
    logic [NUM_QUEUES-2:0] p;
    p = v;
    for (int d = 1; d < NUM_QUEUES - 1; d = d * 2) begin
      p = p | (p << d);
    end
    return p;
  endfunction

  // A head whose bank has a receiver write pending is skipped, because a bad-CRC copy of its
  // response can have set the half bits before the good halves are stored.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      eligible[q] = head_ready[q] && !bank_writing[head_bank[q]];
    end
  end

  // round-robin choice among eligible heads
  assign later = eligible & above_q;
  assign below_later = {prefix_or(later[NUM_QUEUES-2:0]), 1'b0};
  assign below_all = {prefix_or(eligible[NUM_QUEUES-2:0]), 1'b0};
  assign any_later = |later;
  assign choice = any_later ? (later & ~below_later) : (eligible & ~below_all);

  always_comb begin
    choice_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      choice_queue = choice_queue | (choice[q] ? QUEUE_WIDTH'(q) : '0);
    end
  end

  // Pick at most every other cycle, and only with room for this cell and those in flight.
  assign credit = eg_free >= inflight_q + 5'd2;
  assign allowed = !first_valid_q && credit;
  assign picked = allowed && |eligible;
  assign pick = allowed ? choice : '0;
  assign pick_choice = choice;

  always_ff @(posedge clk) begin
    if (rst) begin
      above_q <= '0;
    end else if (picked) begin
      above_q <= any_later ? below_later : below_all;
    end
  end

  // count beats picked and not yet pushed
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_q <= '0;
    end else begin
      inflight_q <= inflight_q + (picked ? 5'd2 : 5'd0) - 5'(beat_valid_q[2]);
    end
  end

  // read half 0 in the cycle after the pick and half 1 in the next
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      first_valid_q <= picked;
      second_valid_q <= first_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    first_queue_q <= choice_queue;
    second_queue_q <= first_queue_q;
    second_slot_q <= pop_slot;
    second_error_q <= lookup_error;
  end

  assign lookup_slot = pop_slot;
  assign read_req = first_valid_q || second_valid_q;
  assign read_slot = first_valid_q ? pop_slot : second_slot_q;
  assign read_half = !first_valid_q;

  // follow each beat to its data
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= '0;
    end else begin
      beat_valid_q <= {beat_valid_q[1:0], read_req};
    end
  end

  always_ff @(posedge clk) begin
    beat_last_q <= {beat_last_q[1:0], read_half};
    beat_error_q <= {beat_error_q[1:0], first_valid_q ? lookup_error : second_error_q};
    beat_queue_q <= {beat_queue_q[1:0], first_valid_q ? first_queue_q : second_queue_q};
    beat_slot_q <= {beat_slot_q[1:0], read_slot};
  end

  // push, with zero data for an error cell
  assign eg_push = beat_valid_q[2];
  assign eg_push_beat = {beat_error_q[2], beat_last_q[2], beat_queue_q[2],
                         beat_error_q[2] ? {BEAT_WIDTH{1'b0}} : read_data};

  // free the slot with its last beat
  assign release_free = beat_valid_q[2] && beat_last_q[2];
  assign release_slot = beat_slot_q[2];

endmodule
