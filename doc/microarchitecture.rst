Caprera-MLS microarchitecture
=============================

This page divides the block into units and fixes the signals between them. The ports, packet
formats and registers are in the interface page. Sizes are in the package mls_pkg.

Every link-side unit runs on lclk and takes ``rst``, an active-high synchronous reset that the
traffic control raises for a reset of either domain (see `Traffic control`_). Every cclk unit takes
the cclk equivalent. Inside the core, each unit takes its own registered copy of ``rst`` and so
enters and leaves reset one cycle later, which no command can notice because ingress opens only
after the configuration transfer. The framers' tx_data and tx_ctl registers take ``rst`` itself, so
tx_ctl falls at the first edge, and each link's quiet-time counter starts at one, so the quiet time
still counts from the end of ``rst``. Only the reset synchronizers, the clock multiplexer's
synchronizers and the CONTROL.rate flop have asynchronous resets, because no ASAP7 scan flop has
one.

A *cycle c request* is combinational in cycle c and takes effect at the edge that ends cycle c.
A *same-cycle grant* answers it combinationally in that cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Files
   * - Top, clocks, resets, traffic control
     - both
     - caprera_mls, mls_clock_mux, mls_clock_gate, mls_sync, mls_reset_sync, mls_traffic_cclk,
       mls_traffic_lclk
   * - Crossing FIFOs and handshakes
     - both
     - mls_async_fifo, mls_config_sync, mls_counter_sync
   * - Ingress, egress, register file
     - cclk
     - mls_ingress, mls_egress, mls_regfile
   * - Link-side core
     - lclk
     - mls_core
   * - Write side
     - lclk
     - mls_striper, mls_hash, mls_req_pool, mls_write_buffer
   * - Links
     - lclk
     - mls_link, mls_framer, mls_receiver, mls_crc32
   * - Read side
     - lclk
     - mls_tag_table, mls_queue_lists, mls_release, mls_reassembly_buffer
   * - SRAM wrapper
     - lclk
     - mls_sram_64x256 around fakeram7_64x256

SRAM wrapper
------------

mls_sram_64x256 registers ``req``, ``we``, ``addr`` and ``wdata`` at its inputs, drives the macro from
those registers, and captures ``rd_out`` in an output register. A read requested in cycle c has its
data on ``rdata`` in cycle c+3 (``SRAM_READ_LATENCY``), with ``rvalid`` high in that cycle only. A write
requested in cycle c is visible to a read requested in cycle c+1 or later.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Entries
     - Pointer counts
     - Read side seen by the core
   * - Command FIFO, cclk to lclk
     - 16 commands
     - commands
     - ``cmd_valid``, ``cmd`` (command_t), ``cmd_pop``
   * - Write data FIFO, cclk to lclk
     - 16 beats, 8 cells
     - cells
     - ``wd_valid``, ``wd_cell[511:0]`` (second beat in the upper half), ``wd_pop``
   * - Egress FIFO, lclk to cclk
     - 16 beats
     - beats
     - write side: ``eg_push``, ``eg_push_beat`` ({error, last, queue, data}), ``eg_free[4:0]``

``eg_free`` is the number of free entries as the link side sees it, registered. It can be low by the
synchronizer delay, never high. The write data FIFO counts cells, so its Gray pointer moves by one
step when a second beat is accepted. Ingress writes the first beat into the entry and publishes it
with the second, and it pushes the command in the same cycle. A read request accepted in the cycle of
a first beat, or while a second beat is awaited, waits in a one-entry register and is pushed in
the cycle after the write's command.

Ingress and egress each hold a reset synchronizer of their own beside the ports. Its asynchronous
set gates wr_ready and rd_ready low from the fall of crst_n or lrst_n (ingress) and eg_valid low
from the fall of crst_n (egress), because the registered flags would still allow a transfer at the
first edge of the reset.

Traffic control
---------------

The traffic control in each domain clears the FIFOs and the handshakes without either side seeing a
half-cleared pointer. The cclk side leads.

#. A reset of either domain puts the cclk side in STOP (its own reset, or the link domain's reset
   seen through a synchronizer). In STOP the cclk side stops pushing and popping and raises ``stop``.
#. The link side, on its own reset or on ``stop``, holds its core in ``rst``, stops pushing and
   popping and raises ``stopped``.
#. The cclk side, on ``stopped``, clears its FIFO pointers and handshake state and raises ``clear``.
#. The link side, on ``clear``, clears its pointers and handshake state and raises ``cleared``.
#. The cclk side, on ``cleared`` with neither reset active, lowers ``stop`` and ``clear``.
#. The link side, on ``stop`` low and its own reset inactive, leaves ``rst`` and lowers ``stopped``
   and ``cleared``. The cclk side, on ``stopped`` low, sends the whole configuration and opens
   ingress once the configuration handshake is acknowledged.

Each side ignores the other's pointers while stopped and waits two cycles after clearing before it
uses them. The counter and configuration handshakes are cleared with the pointers.

Write side
----------

The striper pops one command per cycle. Stage one hashes the address into a link. Stage two
allocates and queues.

* A write needs a free write slot in bank ``link % 4``, a free pool entry, a whole cell in the write
  data FIFO and the bank's write port. It writes the first beat to row {slot[6:2], 0} in that cycle
  and the second beat to row {slot[6:2], 1} in the next, and pushes the descriptor in the first cycle.
* A read needs a free tag in bank ``link % 4`` (``tag_avail``) and a free pool entry. It raises
  ``tag_alloc`` and pushes the descriptor {gen, slot} taken from ``tag_next``.

Striper writes have priority over framer reads in a write-buffer bank. A second write to the bank
whose second beat is pending waits one cycle.

The request pool holds ``8 * REQ_QUEUE_ENTRIES`` descriptors in one free list and eight per-link
lists. Each link sees a registered head descriptor.

.. list-table::
   :header-rows: 1

   * - Signal, per link l
     - Direction
     - Meaning
   * - ``desc_valid[l]``, ``desc[l]``
     - pool to link
     - Head descriptor of link l
   * - ``desc_pop[l]``
     - link to pool
     - The link has taken the head; the next one appears no earlier than the next cycle
   * - ``wb_req[l]``, ``wb_row[l]``
     - link to write buffer
     - Read row ``wb_row`` ({slot[6:2], half}) of bank l % 4
   * - ``wb_gnt[l]``
     - write buffer to link
     - Same-cycle grant. The write slot is freed when the read of half 1 is granted
   * - ``wb_rvalid[l]``, ``wb_rdata[l]``
     - write buffer to link
     - Read data, three cycles after the grant

A link reads half 0 and then half 1 of each write slot, once each.

Links
-----

Each link holds one head descriptor, a token counter, a framer and a receiver.

* The framer starts a WRITE once the read of half 1 is granted and half 0 lands by the cycle after
  the header, so a bank conflict delays a packet and never a word inside it. It sends a READ only
  when the registered answer of the tag table for the held read is 1, and prefetches the halves of
  the next write as staging registers free up.
* A request needs a token, ``link_enable[l]`` and the end of the quiet time and sync.
* The receiver registers each rx word, checks the CRC word by word, assembles 256-bit halves
  into two half registers and writes them through ``ra_wr_*`` when the header matched.
* The token counter adds the credit of each good tail two cycles after it arrives, so the header of
  a waiting packet leaves within five cycles. In WAIT it gives up on the SYNC answer two cycles
  after its timer reaches the quiet time, because the receiver reports a good tail two cycles after
  it is on rx_data. An answer whose tail arrives within QUIET_TIME cycles of the SYNC's header is
  then taken, and no second SYNC is sent for it.

.. list-table::
   :header-rows: 1

   * - Signal, per link l
     - Direction
     - Meaning
   * - ``send_req[l]``, ``send_tag[l]``
     - link to tag table
     - The framer takes the READ for tag {gen, slot} in this cycle, sending it or dropping it
   * - ``send_wait[l]``, ``desc_wait[l]``
     - tag table to link
     - Same cycle: the slot of ``send_tag`` or of ``desc_tag`` is cooling. The link registers the
       answer for its held read and sends no READ while it is 1
   * - ``send_ok[l]``
     - tag table to link
     - Same cycle: the slot of ``send_tag`` is QUEUED with the same low generation bit and does not
       time out in this cycle. The link registers it for its held read
   * - ``desc_tag[l]``, ``desc_ok[l]``
     - pool to tag table, tag table to link
     - Tag {gen, slot} of the pool head, and the same answer for it, registered by the link when
       it takes the head. A READ goes out only in a cycle after a registered answer of 1. Else the
       read has timed out and the descriptor is dropped without a packet
   * - ``rx_tag[l]``
     - link to tag table
     - Tag of the response header in the receiver's header register
   * - ``rx_match[l]``
     - tag table to link
     - Same cycle: slot in bank l % 4, sent on link l, still waiting, same generation
   * - ``ra_wr_req[l]``, ``ra_wr_slot[l]``, ``ra_wr_half[l]``, ``ra_wr_data[l]``
     - link to reassembly buffer
     - Write a half of a matching response
   * - ``ra_wr_gnt[l]``
     - reassembly buffer to link
     - Same-cycle grant
   * - ``rx_done[l]``, ``rx_done_tag[l]``, ``rx_done_match[l]``
     - link to tag table
     - One cycle: a RESPONSE passed its CRC; ``rx_done_match`` is the header's ``rx_match``
   * - ``evt_*[l]``
     - link to counters
     - One-cycle events: tx_packet, rx_packet, rx_error, rx_unmatched

Read side
---------

The tag table holds, for each of the 128 slots, its state, a two-bit generation, link bit 2, two
half-written bits, a two-bit age and a two-bit rest count. A slot of bank b is used only by links b and b + 4.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
   * - FREE
     - On the bank's free list
     - ``tag_alloc``: QUEUED, generation advanced by one, age 0
   * - QUEUED
     - Request waiting in a link list
     - ``send_req``: SENT. Time-out: ERROR, and a READ sent in that cycle counts as sent
   * - SENT
     - Request with the device
     - ``rx_done`` with match, both halves written: READY. Time-out: ERROR
   * - READY
     - Data stored
     - Release: FREE
   * - ERROR
     - Timed out, waiting for release
     - Release: FREE if nothing is outstanding, else ORPHAN
   * - ORPHAN
     - Released, request or response outstanding
     - Request dropped by the framer, its response, or another time-out: FREE

A tick every ``timeout_interval`` cycles ages every QUEUED, SENT and ORPHAN slot. At age 3 a slot times
out, so the time-out falls between two and three intervals.

Each slot also keeps a two-bit rest count. The framer taking a READ for the slot, sent or dropped,
clears it, and a reuse tick advances it up to 3. The tick comes every floor(3 x (B + 32) / 32) + 1
cycles, where B is ``quiet_time`` capped at ``RESPONSE_LIMIT`` (256), the protocol's bound on the
device's response time; the period register is five bits wide. Below 3 the slot is cooling, and the
framer holds a READ for it (``send_wait``, ``desc_wait``). Every allocation ends in one such framer
event before the slot is free again, so two READs with the same tag, four allocations apart, lie
twelve ticks apart, more than B + 32 cycles. Requests (``send_tag``, ``desc_tag``) compare only the
low generation bit, since a descriptor never outlives the next allocation of its slot (an ORPHAN
waits for the framer to drop it). Responses compare the whole generation. The offer on ``tag_next``
prefers a FREE slot that is not cooling.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``tag_avail[b]``, ``tag_next[b]``
     - tag table to striper
     - A free tag {gen, slot} of bank b, valid every cycle
   * - ``tag_alloc``, ``tag_alloc_bank``, ``tag_alloc_link_hi``, ``tag_alloc_queue``
     - striper to tag table
     - Allocate ``tag_next[tag_alloc_bank]`` for a read of the link {link_hi, bank}; append it to the queue
   * - ``eg_push``, ``eg_push_beat``, ``eg_free``
     - release to egress FIFO
     - See `Crossings`_

The queue lists keep a head, a tail and a non-empty bit per queue and a next pointer per slot, all in
flops. The release picks one queue whose head is READY or ERROR every two cycles, round robin,
skipping a head whose bank has a receiver half waiting and not granted in that cycle, and only when the egress FIFO has room for
its two beats and those already in flight. It reads the two halves in the next two cycles, with
priority over receiver writes, and pushes them three cycles later. An ERROR cell pushes zero data.
Two measures keep this pick, the block's longest lclk path, short without changing what it does:
each receiver keeps a register copy of its write request (``ra_wr_req_copy``) for the bank check,
which the placer can put beside the release, and the queue lists take the popped slot and the slot
to fetch from the round-robin choice (``pick_choice``) before the gate that allows a pick, since
both are used only after a pick.

Configuration and counters
--------------------------

The link side sees the configuration as ``cfg`` (config_t), registered. The events ``evt_tx_packet``,
``evt_rx_packet``, ``evt_rx_error``, ``evt_rx_unmatched`` (eight bits each) and ``evt_timeout`` feed the
link-side counters, which the counter handshake copies to the cclk side. The cclk copy is cleared at
either reset and takes no snapshot until the cclk traffic control is back in RUN, because until then
the link side's handshake can still carry a snapshot from before the reset or from power-up.
``core_idle`` is high when no slot, pool entry or write slot is in use and no framer is sending.

CONTROL.rate sits in the register file on a flop that only the block reset clears. A write to it at
the cclk reset edge is dropped like the write of every other register.
