r23: H-tree clock trees, spread pins and the cclk registers in the west strip (tree stage only)
=============================================================================================

Trials of the tree stage alone (``CTS_TREES_ONLY=1``, which stops after the trees are built and
before any repair) on three placements: run r21's own (commit 8579b6c), the placement with the
pins spread in bit order, and the placement that also pulls the cclk registers into the west strip
and puts cclk under the middle of the strip (both from commit 6444c74's floorplan and placement, in
a build folder of their own). The figures are the late arrival at the registers below each tree's
root at the slow corner with the constraints' 5% derate, on placement estimates with clock wires on
M5: the arrival that the clock tree check reads. Stage delays came from an OpenSTA session that
walks the clock path of the latest, median and earliest register (not committed).

Why run r21's trees were late
-----------------------------

Run r21's latest lclk register (545 ps at the end of its tree stage, 553 ps routed and extracted)
sat behind three faults of the old tree. The trunk's last buffer drove the seven first-level
branches as one star net over the whole die (95 ps of wire and a 291 ps slew at the next buffer).
The first level's buffers were placed at the centroids of weight-balanced groups, 13 to 125 um from
the trunk, so their branches differed by tens of picoseconds, and 940 balance buffers (BUFx4, 37 ps
each) then lifted the early branches towards the 97th percentile. The latest register had two of
them on its path.

The 70 ps between the tree stage's log (503.8 ps after its first FULL repair) and run r21's final
database (574.0 ps) split into the balance step's own measure, which takes the midpoint of early and
late arrival (about 25 ps below the late arrival), the mode repairs after the balance (17 ps),
extraction on the route database (8 ps) and the ECO stage (21 ps). The placement estimate of the
routed database read 539.4 ps where its extraction read 552.8 ps.

The trials
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Change
     - lclk (ps)
     - cclk (ps)
   * - r21
     - r21
     - run r21's tree stage at its end (balance and repairs done)
     - to 545.2
     - to 384.7
   * - 1
     - r21
     - trunk to the centre of the leaf drivers, H-tree of two levels cutting in four, local
       buffers for 10 leaf drivers, SLVT tree and root chain, ICGx8DC gates
     - to 457.4
     - 296.9 to 333.4
   * - 2
     - r21
     - BUFx24 trunk at 110 um steps, local buffers by 30 fF of pin load
     - to 481.3
     - 315.4 to 354.6
   * - 3
     - r21
     - three levels, ICGx5 gates, leaf buffers of 16, BUFx16f trunk at 90 um, BUFx24 levels
     - to 471.4
     - 311.4 to 340.7
   * - 4
     - r21
     - six binary levels
     - to 504.3
     - 335.4 to 360.3
   * - 5
     - r21
     - two levels, BUFx24 local buffers of 60 fF
     - 418.9 to 465.4
     - 306.7 to 333.5
   * - 6
     - r21
     - two buffers side by side at each four-way node
     - 413.7 to 461.0
     - 303.3 to 333.1
   * - 7
     - r21
     - 2.5 fF of wire counted for each leaf driver in the local groups
     - to 454.8
     - 291.4 to 323.8
   * - 8
     - pins spread
     - trial 7
     - to 450.3
     - 283.5 to 349.2
   * - 9
     - pins spread
     - box of the leaf drivers without the outer 0.5%
     - 401.5 to 448.6
     - 286.9 to 337.6
   * - A
     - cclk pulled west
     - review fixes: no side-by-side buffers on the upper levels, the last level's buffer repeated
       for every 6 local buffers, split gates of at least 4 registers, a leaf buffer for each SRAM
     - 411.3 to 463.1
     - 267.7 to 300.8
   * - B
     - cclk pulled west
     - A with the first level split into two binary levels
     - 415.5 to 466.2
     - 290.2 to 316.9
   * - C
     - cclk pulled west
     - A with 20 local buffers for each repeated buffer
     - 411.1 to 463.3
     - 267.7 to 303.1
   * - D
     - cclk pulled west
     - A with 10 local buffers for each repeated buffer (kept)
     - 411.1 to 461.1
     - 267.7 to 303.1

Trial D's latest lclk register (u_eg_fifo.storage[15][60], 461.1 ps) is reached through the root
chain (71 ps), the trunk (141 ps, four buffers over 207 um), the first level (79 ps, 118 ps slew at
its buffer), the second level (69 ps), a local buffer (56 ps) and its clock gate (46 ps). Buffers
cost about 0.53 ps per um along the trunk, and the farthest part lies about 440 um of wire from
the root beside the link clock pins. The first-level buffer of the south-western quadrant would
stand on the write-buffer column and was legalized 18 um east, which lengthens its western arms.
The skew is 49.9 ps for lclk and 35.3 ps for cclk, with no balance buffer.

Placement
---------

Spreading the pins in bit order brought the data input ports closer to the registers behind them:
the median distance from a wr_data, wr_addr, rd_addr or rx_data pin to the first register it
reaches fell from 18.5 um (run r21) to 6.3 um, and wr_data ports more than 40 um from their
register from 58 to 1. About 185 rx_data ports still reach their first register more than 40 um
away. Run r21's placement had left about 650 cclk registers of the configuration and counter
transfers up to 140 um east of the west strip, which spread the cclk tree's box to 156 um; the
placement stage now pulls 1,332 cclk registers back into the strip, and the cclk box is 36 um wide.

What was not run
----------------

None of these trees was repaired, routed or extracted here. The clock pin slew limit at TT, the FF
corner and SHIFT were not measured. The placement reports of the last placement were lost when a
later make call started the stage again in the same folder; run r24 repeats that placement in
make.
