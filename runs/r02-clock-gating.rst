r02: clock gating in synthesis
==============================

Yosys's clockgate pass puts every group of four or more flops with a common enable behind an
ICGx1 cell, before the flops are mapped. The scan flow joins each gate's test enable to scan_en.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Cells after synthesis
     - 184,548
     - 127,946
   * - Clock gates
     - 0
     - 499
   * - Area with SRAMs (um2)
     - 36,773
     - 31,659
   * - Die (um)
     - 236.1 x 306.7
     - 219.7 x 285.1
   * - Synthesis time
     - 21 min 42 s
     - about 2 min

Placed slack did not improve (FULL -737.7 ps), because placement still ran without timing repair.
The worst paths were the striper's write-buffer arbitration into the pool and framer, the tick into
the framers, and the receivers' pending halves through the release's bank skip into the queue
lists. Every stage on them was an x1 or x2 cell at 70 to 140 ps, so sizing was the first thing to
try. Next: setup repair at placement (r03).
