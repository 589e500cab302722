r06: RTL fixes of the placed paths
==================================

Commit 10a51c6 moved the worst groups of r05 in the RTL: the reassembly write events into the tag
table are registered, send_ok no longer depends on the time-out tick, the framer selects its next
word a cycle ahead, each link keeps its own configuration copy, the core reset is copied per unit,
the pool writes a descriptor a cycle after its push, and egress has a two-entry output buffer so
that eg_ready loads only a few flops. The flow is that of ab25f5f (two setup repair rounds).

.. code-block:: text

   synth: 136327 cells, 32540.557120 um2 with the SRAMs
   floorplan: die 222.696 x 289.440 um, utilization 53.7% outside the keep-out
   place: 34991 flops swapped to scan flops, 91 synchronizer flops kept
   place: scan chain lengths differ by 6.4%
   place: setup repaired after 447 s
   place: setup repaired again after 515 s
   place: FULL, worst slack max 19.7 tns max 0.0
   place: COMPAT, worst slack max 26.5 tns max 0.0
   place: done in 645 s

Setup is met at SS after placement in FULL and COMPAT, with ideal clocks, scan flops, clock gates,
5% OCV derates and the uncertainty of each clock. The repair was also quicker than in r05 (515 s
against 933 s), because fewer paths were short. SLVT is 2.7% of the cells.

Not run: SHIFT timing, hold, the clock tree, routing. The 4,600 added cells (136,327 against
131,769) are the framers' word registers, the egress buffer and the kept copies of resets, ticks
and configuration.
