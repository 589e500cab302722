// Per-queue read order lists

module mls_queue_lists
  import mls_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // append on tag allocation
  input  logic                           tag_alloc,
  input  logic [1:0]                     tag_alloc_bank,
  input  logic [QUEUE_WIDTH-1:0]         tag_alloc_queue,
  input  logic [NUM_BANKS-1:0][TAG_WIDTH-1:0] tag_next,

  // head lookup
  input  logic [NUM_SLOTS-1:0]           slot_releasable,
  output logic [NUM_QUEUES-1:0]          head_ready,
  output logic [NUM_QUEUES-1:0][1:0]     head_bank,

  // pop of the picked queue
  input  logic [NUM_QUEUES-1:0]          pick,
  input  logic [NUM_QUEUES-1:0]          pick_choice,
  output logic [SLOT_WIDTH-1:0]          pop_slot
);

  logic [NUM_QUEUES-1:0]                 nonempty_q;
  logic [NUM_QUEUES-1:0][SLOT_WIDTH-1:0] head_q;
  logic [NUM_QUEUES-1:0][SLOT_WIDTH-1:0] second_q;
  logic [NUM_QUEUES-1:0][SLOT_WIDTH-1:0] tail_q;
  logic [NUM_SLOTS-1:0][SLOT_WIDTH-1:0]  next_q;

  logic [NUM_QUEUES-1:0]                 nonempty_d;
  logic [NUM_QUEUES-1:0][SLOT_WIDTH-1:0] head_d;
  logic [NUM_QUEUES-1:0][SLOT_WIDTH-1:0] second_d;
  logic [NUM_QUEUES-1:0][SLOT_WIDTH-1:0] tail_d;

  logic                   fetch_valid_q;
  logic [QUEUE_WIDTH-1:0] fetch_queue_q;
  logic [SLOT_WIDTH-1:0]  fetch_slot_q;
  logic [SLOT_WIDTH-1:0]  fetched;

  logic [SLOT_WIDTH-1:0]  append_slot;
  logic [SLOT_WIDTH-1:0]  append_tail;
  logic                   append_link;
  logic [SLOT_WIDTH-1:0]  picked_head;
  logic [SLOT_WIDTH-1:0]  picked_second;
  logic [QUEUE_WIDTH-1:0] picked_queue;

  // append point
  assign append_slot = tag_next[tag_alloc_bank][SLOT_WIDTH-1:0];
  assign append_tail = tail_q[tag_alloc_queue];
  assign append_link = tag_alloc && nonempty_q[tag_alloc_queue];

  // The second entry of a popped queue is fetched one cycle after the pop, in time for the
  // next pop of that queue two cycles after the first.
  assign fetched = next_q[fetch_slot_q];

  // select the picked queue's entries
  // The slots come from the release's choice before its pick gate, which only decides whether
  // they are used: pop_slot is read only in the cycles after a pick, and fetch_slot_q only with
  // fetch_valid_q. This keeps the gate off the block's longest lclk path.
  always_comb begin
    picked_head = '0;
    picked_second = '0;
    picked_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      picked_head = picked_head | (pick_choice[q] ? head_q[q] : '0);
      picked_second = picked_second | (pick_choice[q] ? second_q[q] : '0);
      picked_queue = picked_queue | (pick[q] ? QUEUE_WIDTH'(q) : '0);
    end
  end

  // update each queue
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic append;
      logic single;
      logic drain;

      append = tag_alloc && tag_alloc_queue == QUEUE_WIDTH'(q);
      single = head_q[q] == tail_q[q];
      drain = pick[q] && single;

      nonempty_d[q] = append || (nonempty_q[q] && !drain);
      tail_d[q] = append ? append_slot : tail_q[q];

      if (append && (!nonempty_q[q] || drain)) begin
        head_d[q] = append_slot;
      end else if (pick[q] && !single) begin
        head_d[q] = second_q[q];
      end else begin
        head_d[q] = head_q[q];
      end

      if (append && nonempty_q[q] && single && !pick[q]) begin
        second_d[q] = append_slot;
      end else if (fetch_valid_q && fetch_queue_q == QUEUE_WIDTH'(q)) begin
        second_d[q] = fetched;
      end else begin
        second_d[q] = second_q[q];
      end
    end
  end

  // list registers
  always_ff @(posedge clk) begin
    if (rst) begin
      nonempty_q <= '0;
    end else begin
      nonempty_q <= nonempty_d;
    end
  end

  always_ff @(posedge clk) begin
    head_q <= head_d;
    second_q <= second_d;
    tail_q <= tail_d;
  end

  always_ff @(posedge clk) begin
    if (append_link) begin
      next_q[append_tail] <= append_slot;
    end
  end

  // pop and fetch
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= |pick;
    end
  end

  always_ff @(posedge clk) begin
    fetch_queue_q <= picked_queue;
    fetch_slot_q <= picked_second;
    pop_slot <= picked_head;
  end

  // look up each head
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (rst) begin
        head_ready[q] <= 1'b0;
      end else begin
        head_ready[q] <= nonempty_q[q] && slot_releasable[head_q[q]];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_bank[q] = head_q[q][1:0];
    end
  end

endmodule
