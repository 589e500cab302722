r09: detailed routing and the first sign-off run
================================================

The global-route database of r08 (flow of commit 01fbc62) was routed in detail on 14 threads, then
filled, written and streamed by hand with flow/finish.tcl and flow/stream_gds.py, because placement
had changed since (commit 616db78) and make would have rebuilt the whole flow.

.. code-block:: text

   route: detailed route done after 2389 s, 0 violations
   finish: 3115 nets renamed apart from their instances
   stream: 192 cells, 1 black-box macros

The router started at 70,983 violations and reached none after about 20 iterations in 40 minutes.
The first fill attempt stopped with DPL-0050, since each row takes fillers of its own threshold
flavour; the stage now names all three.

Sign-off
--------

`signoff run signoff/caprera_mls.toml -j 12` was started on this layout and stopped after 46
minutes, with 19 groups finished and the timing, routing and electrical groups still running. The
finished groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, design, bench, coverage, mutants
     - pass
   * - placement, macros, grid, antenna, drc, lvs, crossings
     - pass (each failed only because its pending row was still listed)
   * - power, ir
     - not measured: the workload run fails on the layout netlist
   * - equiv
     - 26 of 35,084 registers differ from the synthesized netlist, all in link 3's receiver
   * - rtl
     - 46 of 35,050 registers differ from the RTL, the same registers
   * - gatesim
     - every run fails on the layout netlist: link 3 sends SYNC with tokens left
   * - structure
     - reg_rdata[31] constant, reg_wdata[30] and reg_wdata[31] unread, not listed under [[allow]]

DRC ran on 134 of the die's 667 windows (the command's sample) and LVS traced the metal to every
cell pin with the SRAMs as black boxes. Both are clean.

The equivalence and gate-level failures come from the scan reorder of the tree stage. To move a
chain's scan output to its new last flop, it moved the input of the first buffer between the old
last flop and the port, and on at least one chain that buffer was a wire buffer that also drove the
old last flop's functional loads, in link 3's receiver. The tree stage now moves only the port's
own output buffer. The layout has not been rebuilt with the fix.

Own checks on this layout
-------------------------

.. code-block:: text

   check-scan-chains: PASS 16 chains, 34991 scan flops, lengths 2159 to 2308 (6.9% apart), each chain on one clock
   utilization: PASS starting 53.93% against 54%, layout 61.60%, die 223.560 x 289.440 um
   vt_share: PASS, SLVT share 3.2% (limit 28%)
   scan-shift: PASS 16 chains, 34991 flops, lengths up to 2308, 74880 bits checked (Verilator)

make check-clock-tree, extracted with the platform's RC rules:

.. code-block:: text

   Mode    Corner Tree  Clock   Registers   Min_ps   Max_ps  Mean_ps  Skew_ps   Limit_ps Result
   FULL    SS     cclk  cclk         6971    293.1    383.5    344.7     90.4  350 /  80 FAIL
   FULL    SS     lclk  lclk_a      28115    423.7    580.9    482.8    157.2  420 /  80 FAIL
   FULL    FF     cclk  cclk         6971    179.3    257.8    223.5     78.5  350 /  80 PASS
   FULL    FF     lclk  lclk_a      28115    254.3    386.6    304.9    132.4  420 /  80 FAIL
   COMPAT  SS     lclk  lclk_b      28115    424.3    581.5    483.4    157.2  420 /  80 FAIL

Not run on this layout: the Icarus X check of the scan shift, the rate-switch and four-state
simulations on the final netlist, make handoff, and the ECO stage, which is not written. make
signoff as a whole has not run. No layout picture was made: make picture named its database as a
prerequisite and rebuilt placement and the trees with the newer flow instead, so it was stopped,
and runs/layout.png still shows the placed database of r06.
