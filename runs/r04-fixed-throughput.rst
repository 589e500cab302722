r04: throughput fixes and repair in the flow
============================================

Commit e8c3d04 (the framer's write start rule, per-link pool availability, the release skip only
for waiting writes, REQ_QUEUE_ENTRIES 5) with the flow of fbb5299: clock gating, setup repair at
placement with SS and FF loaded.

.. code-block:: text

   synth: 131769 cells, 31968.204640 um2 with the SRAMs
   floorplan: die 220.752 x 287.280 um, utilization 53.6% outside the keep-out
   place: 34163 flops swapped to scan flops, 91 synchronizer flops kept
   place: 513 clock gates joined to scan_en
   place: setup repaired after 933 s
   place: FULL, worst slack max -83.8 tns max -88187.6
   place: COMPAT, worst slack max -155.9 tns max -6341.3

The COMPAT miss was a constraint fault: every scan_out was timed against both cclk and the link
clock, so a cclk chain's last flop had 200 ps to reach scan_out against lclk_b. Each chain end is
now timed against its own chain's clock, and COMPAT read -43.9 ps on the same database
(eg_ready into the egress output register). FULL is short on many groups between -60 and
-84 ps: receiver halves into the tag table, the framer's word select into tx_data, the
configuration into the token timers, the striper into the pool, the time-out tick into the
framers, and the core reset's fanout. These go back to the RTL.

Not run: clock tree, routing, hold repair.
