r20: repeaters on long tree branches (tree stage only, not kept)
================================================================

A trial in a worktree on the branch tree-balance-timing (6bb89f3 and c229519, with a change that
was not committed), run on run r17's placement in its own build folder, the tree stage alone at
eight threads, stopped after its balance passes. Placement estimates, SS.

The question was where the lclk tree's insertion delay goes. On run r17's tree-stage database
(build/flow/cts.odb, FULL, placement estimates with clock wires at M5's resistance), the latest
register, a write-data flop of reassembly bank 0, is reached through the link clock multiplexer
and the test multiplexer (83 ps), three trunk buffers (145 ps, to 228 ps), the first-level buffer
clktree_lclk_root_1 (131 ps), and three more levels (about 140 ps). The trunk's last buffer drives
seven first-level buffers 48 to 190 um away; routed, that net has 588 um of wire (M2 70 um, M4 84
um, M5 159 um, M6 132 um, M7 130 um; run r17's final database). After balancing, the lclk registers
lie in a bulk at 440 to 500 ps (25,175 of 28,115 between 460 and 480 ps):

.. code-block:: text

   bin 300: 178      bin 440: 1340
   bin 320: 6055     bin 460: 25175
   bin 340: 738      bin 480: 1588
                     bin 500: 4

The change put BUFx16f repeaters on every branch between two tree levels longer than 60 um, spread
evenly along it (38 repeaters). Before balancing, after the first FULL repair:

.. code-block:: text

   r18 (no repeaters):  lclk 407.6 to 503.8 ps (skew 96.2), cclk 263.5 to 347.5 ps
   r20 (repeaters):     lclk 359.4 to 504.3 ps (skew 144.9), cclk 265.4 to 337.8 ps
   r20: 1,141 balance buffers (r18: 940)

The repeaters made the near branches earlier and left the latest register where it was, so the
balance passes had more to lift and the insertion limit of 420 ps came no closer. The change was
not kept. The limit needs the bulk of the tree about 80 ps earlier at the tree stage, and the
routed tree of run r17 read about 70 ps later again than its estimates; fewer levels below the
trunk or a shorter path to the trunk's end are the next things to try. Not run: global routing and
later stages.
