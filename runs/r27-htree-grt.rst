r27: the H-tree layout through global routing
=============================================

``make grt`` in build/flow of commit 4a84650: the pins spread in bit order, the cclk registers
where the placer puts them, the H-tree clock trees of run r23 with the review's fixes, the SLVT
scan clock balance, and SHIFT checking hold on the scan inputs and ports alone. The global-route
stage is run r21's. The run stopped at the global-route database; nothing was routed in detail or
judged by sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Run r21
     - Run r27
   * - Placement, FULL setup at SS (estimates)
     - -25.4 ps
     - -33.7 ps (COMPAT +20.3)
   * - Trees built, lclk insertion (SS, late)
     - to 546.1 ps
     - 409.4 to 469.6 ps, skew 60.2
   * - Trees built, cclk insertion
     - to 380.1 ps
     - 290.9 to 327.8 ps, skew 36.9
   * - First FULL repair
     - -478.9 to -55.9 ps
     - -551.9 to -54.9 ps, 9,138 hold buffers at 3,204 endpoints
   * - Scan clock balance
     - 2.7 ps at SS
     - -1.5 ps at SS, cclk 33.3 ps early at FF
   * - SHIFT hold before its repair
     - -103.5 ps
     - +1.3 ps (95 hold buffers)
   * - End of the tree stage, FULL setup
     - -24.5 ps
     - -54.5 ps (TNS -547.5), hold +5.0
   * - Tree stage's time
     - 2,802 s
     - 2,301 s
   * - Global route, overflow and usage
     - 0, 37.5%
     - 0, 36.1% (6 extra passes)
   * - After the global-route repair, FULL setup and hold
     - -28.5 ps
     - -28.3 ps (TNS -243.0), hold -6.6 ps
   * - COMPAT setup, SHIFT hold at global routing
     - -3.3 ps, -61.8 ps
     - +9.1 ps, -6.6 ps
   * - Hold buffers, all cells but fill (global-route database)
     - 21,961, 180,957
     - 9,246, 167,269

The trees did not move during the repairs: at the end of the tree stage lclk read 409.5 to 469.7
ps and cclk 290.9 to 327.8 ps. The latest lclk register (link 7's cfg_link_enable, placed in the
spine) hung on a split clock gate 87 um away, which reached it with a 99 ps slew, since the rule
that keeps split gates at four registers or more had stopped that small cluster from being split
again; commit c912ae8 splits such clusters when they span more than twice the 40 um span. The lclk
tree's 97th percentile is 452.8 ps.

The first FULL repair added 9,138 hold buffers, the worst on scan inputs (u_eg_fifo.storage[1][67]
SI, -64.0 ps): the scan flop's hold arc on SI does not depend on SE, and each chain steps from one
clock leaf to the next about 200 to 300 times, by the review's estimate early leaf into late leaf
about half of those times.
The same buffers serve SHIFT, whose own repair then needed 95. Ordering each chain's leaves by
falling clock arrival, which the tree plan's review proposed (doc/design_review.rst, T5), would
remove most of them; it is not done yet.

The tree stage's log was overwritten when a make call started the stage again after commit c912ae8
changed its script (stopped within seconds, the database untouched); the figures above were read
from it before. A detailed route of the global-route database was started outside make, in a
folder of its own, late in the session.

Not run: detailed routing in make, extraction, the clock tree check on routed wires, and every sign-off
group. The ECO stage, the V1 obstructions and the repair of all modes at global routing are on a
branch that is not in make.
