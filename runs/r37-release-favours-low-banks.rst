r37: the steady cell interval with a release that favours banks short of slots
==============================================================================

The RTL of this run is on branch f9-throughput and is not merged: main keeps the frozen RTL of
10a51c6, and its layouts and sign-off runs use it.

Run r25 found the steady write and read cell interval above 2.0 on all 32 seeds (2.0010 to 2.0039
at REQ_QUEUE_ENTRIES 5). This run looked for the cause with a wider stall probe and tried fixes at
it. Every trial ran the workload over seeds 1 to 32 with ``+workload_cells=100000`` through
``tb/run_workload_seeds.sh``, four at a time, with ``BENCH_PROBE=1`` and the pool size set in a
bench copy of mls_pkg where the table says so. Shorter trials took seeds 1 to 8 at 20,000 cells.
The probe only reads the design, and ``make workload-seeds`` on the final commit gave the same
figures as its probe build.

Cause
-----

At setting 5 the pool fills while a link has a backlog, as run r25 found. In a backlog of four or
more requests a link sends in 92.0% of its cycles, waits for a token in 4.9%, for a write-buffer
bank held by the striper in 1.1% and by the partner link in 0.6%, and for the rest of a fetch in
1.4% (seed 7, 20,000 cells):

.. code-block:: text

   PROBE cycles 40182 fired 39998 empty 0 blocked 184
   PROBE blocked_by pool 178 tags 6 slots 0 data 0 bank 0
   PROBE backlog_cycles busy 64278 no_desc 17 token 3431 read 0 bank_striper 761 bank_partner 390 fetch_other 995

From setting 7 on the striper stops almost only on slots. At a slot stall the backlogged pair's
bank still held ready queue heads that the round-robin release had not reached, 9 a stall on seed 5
at setting 8 (20,000 cells):

.. code-block:: text

   PROBE tag_blocked ready heads in the bank 183, elsewhere 160
   PROBE blocked_by pool 0 tags 20 slots 0 data 0 bank 0

The release can pick at most one cell every two cycles, which is the rate at which the workload
offers reads. A cycle in which no queue head is eligible is therefore lost for good, and it leaves
half a read more outstanding until a striper stall takes it back. The probe counts these missed
cycles. At them, the oldest read of nearly every waiting queue was still in a link list (45%) or
with its device (52%). Over 100,000 cells, with every pick favoured as below at setting 8, the
release missed 34 to 194 cycles a seed, and the striper lost about the missed cycles less 60. Seed
16, with 126 cycles lost:

.. code-block:: text

   PROBE slots at start: queued 8 sent 18 ready 13; at end: queued 9 sent 19 ready 43; release idle 194 (56 with heads skipped)
   PROBE release idle: no credit 0; queues waiting 4610, heads queued 2071 sent 2391 ready 148
   PROBE tag_blocked ready heads in the bank 71, elsewhere 540
   PROBE blocked_by pool 0 tags 130 slots 0 data 0 bank 0

Fix
---

The tag table flags each bank whose free slots have fallen below BANK_LOW_SLOTS (8), registered,
and every other release pick starts at the next ready head in such a bank. The picks between keep
the round robin on a pointer of their own, so that a head that stays eligible leaves within 64
picks. A first version that favoured the low banks on every pick gave figures within the spread
between seeds, but it could hold a head of another bank back for as long as the low bank had ready
heads. Only
registered signals choose the favoured head, so the pick path to ``fetch_slot_q``, which misses
setup in run r34, is unchanged. With this release the pool limits again below setting 7, so
REQ_QUEUE_ENTRIES is raised from 5 to 7.

.. list-table::
   :header-rows: 1

   * - Trial
     - REQ_QUEUE_ENTRIES
     - Mean interval
     - Range
     - Cycles lost
     - Seeds at 2.0
   * - Frozen RTL (run r25)
     - 5
     - 2.00238
     - 2.00103 to 2.00392
     - 0.119%
     - 0
   * - Frozen RTL (run r25)
     - 8
     - 2.00121
     - 2.00046 to 2.00337
     - 0.061%
     - 0
   * - Every pick favoured, mask on the eligible heads
     - 8
     - 2.00047
     - 2.00000 to 2.00149
     - 0.023%
     - 3
   * - Every pick favoured, by the pointer (commit 5483ef7)
     - 6
     - 2.00067
     - 2.00000 to 2.00196
     - 0.034%
     - 1
   * - Every pick favoured, by the pointer
     - 7
     - 2.00042
     - 2.00000 to 2.00106
     - 0.021%
     - 5
   * - Every pick favoured, by the pointer
     - 8
     - 2.00047
     - 2.00000 to 2.00132
     - 0.024%
     - 4
   * - Every other pick favoured (commit a838208)
     - 7
     - 2.00053
     - 2.00000 to 2.00175
     - 0.026%
     - 3
   * - Mask release, write buffer that never makes a link wait (model only)
     - 8
     - 2.00018
     - 2.00000 to 2.00102
     - 0.009%
     - 11

The read interval equals the write interval on every seed. The final commit gives 2.000 at three
decimals on 18 seeds, and its 2,000-cell window (the bench run's length) reads 2.0 on every one of
seeds 1 to 32. At setting 6 the pool caused 995 of the 2,271 stall cycles, at 7 only 57 of 1,472.
The mask trial applied the favouring to the eligible heads in the pick cycle, which would lengthen
the pick path, and gave the same figures as the pointer. ``make synth`` on the final commit gives:

.. code-block:: text

   synth: 145139 cells, 33488.840320 um2 with the SRAMs

against 139,936 cells and 32,832 um2 for the frozen RTL at 5, and 142,251 cells at 6 (run r25).

Fetching write data earlier was judged by its bound. A model of the write buffer in which the
striper never holds a link's read and each link has a read port of its own (simulation only) cut the
loss at setting 8 from 0.023% to 0.009%, and took the link's busy share in a backlog from 92% to
about 95%. Token waits, set by the device's token pool and response time, stay at about 5%. The
20,000-cell trials on seeds 1 to 8 pointed the same way, with a wide spread between them:

.. list-table::
   :header-rows: 1

   * - Trial, 20,000 cells, seeds 1 to 8
     - REQ_QUEUE_ENTRIES
     - Cycles lost
   * - Frozen RTL
     - 5
     - 0.131%
   * - Frozen RTL
     - 8
     - 0.014%
   * - Write buffer without striper priority (model only)
     - 5
     - 0.007%
   * - Write buffer without striper priority (model only)
     - 8
     - 0.005%
   * - Write buffer that never makes a link wait (model only)
     - 8
     - 0.022%
   * - Every pick favoured, mask on the eligible heads
     - 8
     - 0

Open
----

The target is still missed. What remains is the release's missed cycles. A backlogged link holds
the oldest reads of many queues, and the per-queue order then leaves the release with no ready
head. Neither the slot allocation nor the fetch rule removes these cycles. The slots only set how
many of the resulting extra outstanding reads fit before the striper stops, about 30 in one pair
of links. Lending slots of other banks to a backlogged pair would raise that towards the whole
buffer, but it puts four receivers on a bank, against the plan's rule of two links per bank, and
needs the review and the release model again. Not run: COMPAT mode, the gate-level netlist, timing
of the synthesized netlist, and the release model with the favoured pick.
