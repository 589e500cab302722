// Request pool

module mls_req_pool #(
  parameter int ENTRIES_PER_LINK = mls_pkg::REQ_QUEUE_ENTRIES
) (
  input  logic                                           clk,
  input  logic                                           rst,

  // push from the striper
  input  logic                                           push_valid,
  input  logic [2:0]                                     push_link,
  input  mls_pkg::descriptor_t                           push_desc,
  output logic [mls_pkg::NUM_LINKS-1:0]                  pool_avail,

  // head of each link
  output logic [mls_pkg::NUM_LINKS-1:0]                  desc_valid,
  output mls_pkg::descriptor_t [mls_pkg::NUM_LINKS-1:0]  desc,
  input  logic [mls_pkg::NUM_LINKS-1:0]                  desc_pop,

  output logic                                           idle
);

  import mls_pkg::*;

  // Each link's head register holds one of its descriptors, so the shared
  // entries are the total less one per link.
  localparam int ENTRIES = NUM_LINKS * (ENTRIES_PER_LINK - 1);
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int GROUPS = 2;
  localparam int GROUP_LINKS = NUM_LINKS / GROUPS;

  typedef logic [INDEX_WIDTH-1:0] index_t;

  descriptor_t [ENTRIES-1:0]   entry_desc;
  index_t [ENTRIES-1:0]        entry_next;
  logic [ENTRIES-1:0]          free_mask;
  logic [ENTRIES-1:0]          free_next;
  logic [ENTRIES-1:0]          lowest;
  logic [ENTRIES-1:0]          below;
  logic [ENTRIES-1:0]          released;
  index_t                      candidate;
  index_t                      alloc_index;
  logic                        alloc_avail;
  logic                        take;
  logic                        store_valid;
  index_t                      store_index;
  descriptor_t                 store_desc;

  logic [NUM_LINKS-1:0]        head_valid;
  descriptor_t [NUM_LINKS-1:0] head_desc;
  logic [NUM_LINKS-1:0]        list_valid;
  index_t [NUM_LINKS-1:0]      list_head;
  index_t [NUM_LINKS-1:0]      list_tail;
  logic [NUM_LINKS-1:0]        push_hit;
  logic [NUM_LINKS-1:0]        bypass;
  logic [NUM_LINKS-1:0]        last;
  logic [NUM_LINKS-1:0]        refill;
  descriptor_t [NUM_LINKS-1:0] refill_desc;
  index_t [NUM_LINKS-1:0]      refill_next;

  // route each push
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      push_hit[l] = push_valid & (push_link == 3'(l));
      last[l] = list_head[l] == list_tail[l];

      // An empty list whose head is free or leaving takes the push straight into the head.
      bypass[l] = push_hit[l] & ~list_valid[l] & (~head_valid[l] | desc_pop[l]);
    end
  end

  assign take = (push_valid & ~|bypass) | ~alloc_avail;

  // write every push into the offered entry, used or not
  // A push taken while no entry is offered goes to an empty head, and the stale offer may
  // then point at an entry in use.
  // Store the descriptor a cycle after the push, because the push comes late from the striper.
  // An entry is read two cycles after its push at the earliest, once its list has been granted.
  always_ff @(posedge clk) begin
    if (rst) store_valid <= 1'b0;
    else store_valid <= push_valid & alloc_avail;
  end

  always_ff @(posedge clk) begin
    store_index <= alloc_index;
    store_desc <= push_desc;
  end

  always_ff @(posedge clk) begin
    if (store_valid) entry_desc[store_index] <= store_desc;
  end

  always_ff @(posedge clk) begin
    if (push_valid & list_valid[push_link]) entry_next[list_tail[push_link]] <= alloc_index;
  end

  // refill heads, one link per group and cycle
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_LINKS-1:0]         want;
    logic [GROUP_LINKS-1:0]         grant;
    logic [GROUP_LINKS-1:0]         grant_q;
    logic [$clog2(GROUP_LINKS)-1:0] priority_q;
    logic [$clog2(GROUP_LINKS)-1:0] winner;
    logic [$clog2(GROUP_LINKS)-1:0] position;
    logic                           found;
    index_t                         grant_index;
    index_t                         read_index;
    descriptor_t                    read_desc;
    index_t                         read_next;

    // Arbitrate one cycle ahead, so the entry read starts from a register. A link that
    // has a list and is not refilled now keeps its list, and its head stays empty unless
    // it is refilled, so the grant still holds in the next cycle.
    always_comb begin
      for (int k = 0; k < GROUP_LINKS; k++) begin
        want[k] = list_valid[g * GROUP_LINKS + k] & ~grant_q[k]
                & (~head_valid[g * GROUP_LINKS + k] | desc_pop[g * GROUP_LINKS + k]);
      end

      grant = '0;
      winner = '0;
      found = 1'b0;
      for (int k = 0; k < GROUP_LINKS; k++) begin
        position = priority_q + k[$clog2(GROUP_LINKS)-1:0];
        if (!found && want[position]) begin
          grant[position] = 1'b1;
          winner = position;
          found = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        grant_q <= '0;
        priority_q <= '0;
      end
      else begin
        grant_q <= grant;
        if (found) priority_q <= winner + 1'b1;
      end
    end

    // Read the winner's first entry. Its list head holds until the refill, so the index is
    // registered with the grant.
    always_comb begin
      grant_index = '0;
      for (int k = 0; k < GROUP_LINKS; k++) begin
        if (grant[k]) grant_index = grant_index | list_head[g * GROUP_LINKS + k];
      end
    end

    always_ff @(posedge clk) begin
      read_index <= grant_index;
    end

    assign read_desc = entry_desc[read_index];
    assign read_next = entry_next[read_index];

    for (genvar k = 0; k < GROUP_LINKS; k++) begin : g_member
      assign refill[g * GROUP_LINKS + k] = grant_q[k];
      assign refill_desc[g * GROUP_LINKS + k] = read_desc;
      assign refill_next[g * GROUP_LINKS + k] = read_next;
    end
  end

  // update each link
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
    always_ff @(posedge clk) begin
      if (rst) head_valid[l] <= 1'b0;
      else if (bypass[l] | refill[l]) head_valid[l] <= 1'b1;
      else if (desc_pop[l]) head_valid[l] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (bypass[l]) head_desc[l] <= push_desc;
      else if (refill[l]) head_desc[l] <= refill_desc[l];
    end

    // A list that loses its only entry while taking a push restarts at the new entry.
    always_ff @(posedge clk) begin
      if (rst) list_valid[l] <= 1'b0;
      else if (push_hit[l] & ~bypass[l]) list_valid[l] <= 1'b1;
      else if (refill[l] & last[l]) list_valid[l] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (push_hit[l] & ~bypass[l] & (~list_valid[l] | (refill[l] & last[l]))) list_head[l] <= alloc_index;
      else if (refill[l]) list_head[l] <= refill_next[l];
    end

    always_ff @(posedge clk) begin
      if (push_hit[l] & ~bypass[l]) list_tail[l] <= alloc_index;
    end
  end

  assign desc_valid = head_valid;
  assign desc = head_desc;

  // return refilled entries to the free list
  always_comb begin
    released = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (refill[l]) released[list_head[l]] = 1'b1;
    end
  end

  // offer the lowest free entry for the next push
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      below = (ENTRIES'(1) << i) - 1'b1;
      lowest[i] = free_mask[i] & ~|(free_mask & below);
    end
    candidate = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (lowest[i]) candidate = candidate | index_t'(i);
    end
  end

  always_comb begin
    free_next = free_mask | released;
    if (take) free_next = free_next & ~lowest;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_mask <= '1;
      alloc_avail <= 1'b0;
    end
    else begin
      free_mask <= free_next;
      if (take) alloc_avail <= |free_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (take) alloc_index <= candidate;
  end

  // A link with an empty head and list takes a push straight into its head, so it does not
  // wait for a shared entry.
  assign pool_avail = {NUM_LINKS{alloc_avail}} | (~head_valid & ~list_valid);
  assign idle = ~|head_valid & ~|list_valid;

endmodule
