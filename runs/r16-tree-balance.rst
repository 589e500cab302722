r16: the tree of run r14 to global routing, and balance buffers at the tree stage
================================================================================

``make signoff`` from commit fd5a1ad in build/flow, rebuilt from the tree stage: the split clock
gates of at most 16 registers and 40 um (a7ad389, run r14), the buffer on each link clock port's
registers, and from fd5a1ad the repair of nets that case analysis holds (repair_design with the
mode's case analysis taken back) and an ECO setup margin of 20 ps. It was ended during detailed
routing, after the global-route stage had shown the tree's skew, and the tree stage was changed
(389bc3c) and run again as run r17.

Tree and global-route stages (the stages' own reports, placement estimates for the tree stage):

.. code-block:: text

   cts: after FULL repair: FULL, worst slack max -9.4 worst slack min 3.9 tns max -31.1
   cts: before SHIFT repair: SHIFT, worst slack max 211.7 worst slack min -110.7 tns max 0.0
   cts: after FULL repair: FULL, worst slack max -32.2 worst slack min 5.0 tns max -45.9
   grt: before repair: FULL, worst slack max -94.5 worst slack min -61.6 tns max -8104.1
   [INFO RSZ-0038] Inserted 625 buffers in 256 nets.
   final |      13 |     384 |      130 |      0 |   106 |    +0.0% |   -8.981 |    -3500.3 |      -17.0 |      2 | rd_ready$_SDFF_PP0_/D
   grt: after repair: FULL, worst slack max -131.0 worst slack min -44.7 tns max -1547.3

The repair reached -9.0 ps on its estimates, and the global route of the repaired design read
-131.0 ps (run r13: -23.0). The worst paths read (grt_timing_full.txt and a report on the stage's
database with placement estimates): egress FIFO read pointer to eg_fifo_beat through BUFx2 fanout
buffers of 117 to 226 ps; a write-buffer owner register launched at 734 ps of clock latency into a
descriptor register captured at 398 ps; framer registers launched at 533 ps into tx_data captured
at 393 ps. The estimator warned of missing routes to pins (EST-0026, 1,000 times, then silenced) on
the second global route, as it did in an earlier global-route stage (dev13, which read -29.8 ps), so
part of the figure may come from the estimate.

The tree itself was read on the same placement in a worktree (its tree stage run alone, then a
session that writes each register's SS arrival and its branch), with placement estimates, before
any repair:

.. code-block:: text

   lclk tree: 28,107 registers, 382.9 to 585.2 ps (202.2 ps of skew)
   cclk tree:  6,971 registers, 274.2 to 348.4 ps (74.2 ps)

The late tail of the lclk tree (about 100 registers at 560 to 585 ps) hung on one third-level
buffer, clktree_lclk_root_0_5_3, which drove some 30 split gates of 1 to 8 registers: the tree
builder weighed a gate by its register count, so a buffer could take dozens of small gates, each a
pin and a branch of wire. Gates of 16 registers and 40 um (run r14) made such gates common.

Commit 389bc3c changes the tree stage in two ways, tried on the same placement (placement
estimates, SS, before repair):

- A split gate weighs at least one leaf (24 registers) when the tree builder groups its sinks:
  lclk 407.6 to 503.8 ps (96.2 ps), cclk 263.5 to 347.5 ps (84.0 ps).
- Balance buffers (BUFx4) on the input of every node of a tree whose latest register lies before
  the tree's 97th percentile of arrivals, as many as fit, from the top down so that an early
  branch shares one chain, in six passes that each measure afresh: 873 buffers; lclk 455.1 to
  503.1 ps (48.0 ps), cclk 317.4 to 354.6 ps (37.2 ps). A buffer took 22 to 30 ps.

With three passes and the old gate weight, the balance buffers had brought lclk only to 144.2 ps
(1,544 buffers), against the late tail that they cannot move.

Not run on r16: detailed routing, the ECO stage, sign-off and the own checks.
