r07: clock trees
================

The first clock trees were built on the placed database of 10a51c6 with the stock tree builder,
then with the project's own builder (flow/clock_tree.tcl), each judged before timing repair with
placement parasitics, clock wires estimated on M5, at SS. Latencies are from report_clock_latency,
which counts from the clock port.

Stock builder
-------------

With clock gates on every enable group of four or more flops (512 gates), the builder made binary
trees of up to nine levels and balanced the gated groups against the free registers coarsely. The
test muxes had been placed by the scan_clk pin on the south edge, so the lclk root chain took 205 ps
before the first tree buffer. Gates were then limited to groups of 32 or more flops (201 gates,
3,600 more cells), and the mux, its synchronizers and the test muxes were placed by their pins. The
builder still moves a root driver to the middle of its sinks, which took the lclk test mux to the
centre of the die with 76 ps of wire buffers ahead of it, until the roots were held in place.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gates
     - cclk (ps)
     - lclk_a (ps)
     - FULL WNS / hold WNS (ps)
   * - stock, gates on 4 bits
     - 512
     - up to 434
     - 557 to 750 (one pair)
     - -152.0 / -105.7
   * - stock, gates on 32 bits
     - 201
     - 354 to 470
     - 485 to 747
     - -406.3 / -160.6
   * - stock, roots held in place
     - 201
     - 341 to 459
     - 467 to 708
     - -374.2 / -136.6
   * - stock, clusters of 30 in two levels
     - 201
     - 353 to 449
     - 491 to 682
     - -350.8 / -111.2

Own builder
-----------

The builder runs a trunk of BUFx16f from each test mux to the centroid of its registers and then
three (cclk) or four (lclk) levels of equal-weight fanout, splitting the group of sinks across the
longer side of its box each time. The placer spreads a FIFO entry of 263 bits over 80 x 110 um, so a
clock gate with a subtree of its own arrived up to 240 ps from its neighbours. Each gate is
therefore split into one ICGx4 for every 24 of its registers, placed at their centroid and hung one
level above the leaves, and the split counts each gate by the registers it drives.

.. list-table::
   :header-rows: 1

   * - Variant
     - cclk (ps)
     - lclk_a, latest (ps)
     - FULL WNS / hold WNS (ps)
   * - gates with their own subtree
     - 254 to 493
     - 790
     - -152.3 / -268.4
   * - gates split, split by count
     - 252 to 461
     - 738 (87 gates on one level-3 net)
     - -309.8 / -228.5
   * - gates split, split by weight (used)
     - 267 to 403
     - 576
     - -284.7 / -90.9
   * - as above, four top branches, 12 registers a gate
     - 281 to 383
     - 570
     - -392.0 / -61.2

The variant used gives 932 buffers and 1,042 gates. Its remaining spread comes from the first level:
the trunk end drives five to seven buffers at the centroids of their groups, and the farthest took
133 ps where the nearest took 57. The lclk trunk alone is 169 to 179 um long (three BUFx16f, about
135 ps).

Scan order
----------

Chains were stitched by location before the tree. With the tree built, neighbours on different
leaves saw the skew between those leaves as hold misses on the scan input: 21,695 hold-violating
endpoints after the stock tree, mostly scan inputs. Reordering each chain by clock leaf, with the
same flops and the same direction along its strip, left 5,734 hold-violating endpoints, of which
1,633 are scan inputs.

Repair
------

.. code-block:: text

   cts: before FULL repair: FULL, worst slack max -291.8 worst slack min -90.9 tns max -56673.0
   cts: after FULL repair: FULL, worst slack max -3.3 worst slack min -21.9 tns max -6.1
   cts: before COMPAT repair: COMPAT, worst slack max 6.7 worst slack min -21.9 tns max 0.0
   cts: after COMPAT repair: COMPAT, worst slack max 10.4 worst slack min 4.8 tns max 0.0
   cts: after FULL repair: FULL, worst slack max 1.4 worst slack min 5.0 tns max 0.0

SHIFT repair was tried twice and left out. The flow's own timer passes no clock through a clock
gate whose test enable is held at 1, so the flow's SHIFT session holds scan_en at the scan flops
only. Repairing every hold miss then put 25,441 hold buffers on the crossings between the two trees,
which the scan clock reaches about 380 ps apart. Repairing the scan inputs alone still put 4,623
buffers on cclk port paths, which miss hold against the mean scan clock arrival of both trees, and
FULL setup fell to -655.5 ps both times. The scan clock branches must be balanced before SHIFT can be
repaired.

Own check
---------

make check-clock-tree on this database (placement estimate, 5% late derate, from the clock port):

.. code-block:: text

   Mode    Corner Tree  Clock   Registers   Min_ps   Max_ps  Mean_ps  Skew_ps   Limit_ps Result
   FULL    SS     cclk  cclk         6971    308.4    403.1    365.3     94.7  350 /  80 FAIL
   FULL    SS     lclk  lclk_a      28115    433.6    576.0    492.4    142.4  420 /  80 FAIL
   FULL    FF     cclk  cclk         6971    188.8    267.8    236.7     79.0  350 /  80 PASS
   FULL    FF     lclk  lclk_a      28115    260.1    371.6    308.3    111.5  420 /  80 FAIL
   COMPAT  SS     lclk  lclk_b      28115    433.8    576.2    492.7    142.4  420 /  80 FAIL

Insertion and skew miss at SS on both trees. Left open: balancing the first level (an H-shaped top
with equal branch lengths), a shorter lclk trunk (the test mux is 170 um from the centroid of its
registers), and balancing the scan clock branches for SHIFT. The two mux synchronizer flops were
moved beside the lclk pins after global placement, but the inverter between them was not, so the
path between the two stages runs through ten wire buffers (350 ps).
