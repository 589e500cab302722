r10: make signoff from a clean checkout
======================================

`make signoff JOBS=10` ran on a clean checkout of commit 926f88c with an empty build folder: the
whole flow from synthesis to GDS, then `signoff run` on every group, then the own checks. The flow
is that of r09 with the scan reorder fix of 98f9bca, so the netlist no longer differs in link 3's
receiver.

.. code-block:: text

   synth: 139936 cells, 32832.375820 um2 with the SRAMs
   floorplan: die 223.560 x 289.440 um, utilization 53.9% outside the keep-out
   place: FULL, worst slack max -25.4 tns max -76.7
   cts: after FULL repair: FULL, worst slack max 1.0 worst slack min 5.0 tns max 0.0
   cts: after COMPAT repair: COMPAT, worst slack max 10.4 worst slack min 4.8 tns max 0.0
   grt: after repair: FULL, worst slack max -15.4 worst slack min -21.0 tns max -239.0
   grt: SHIFT: SHIFT, worst slack max 308.4 worst slack min -200.8 tns max 0.0
   route: detailed route done after 2958 s, 0 violations

Global routing used 36.7% of the resources with no overflow (M3 54.7%, the most). Synthesis to
the end of detailed routing took about 1 hour 50 minutes.

Sign-off
--------

The sign-off command ran for 1 hour 52 minutes and was then ended by the kernel's out-of-memory
killer, when the sign-off run of r12 and its own checks started beside it. It had finished 22
groups. The routing, clocks, sdc, exceptions and constrained groups and the record were not
reached, and no report.json was written, so the figures below come from its printed lines and
reports.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, structure, design, bench, coverage, mutants, lvs, grid, drc, macros, crossings,
       placement
     - pass
   * - equiv, gatesim, rtl, power, parasitics, corners, ir
     - pass (each failed only because its pending row was still listed)
   * - slack
     - fail: 49 of 63 items pass
   * - electrical
     - fail: 0 of 19 items pass
   * - routing, clocks, sdc, exceptions, constrained, record
     - not finished

The equivalence, gate-level and RTL groups pass now that the scan reorder no longer moves a wire
buffer. Static IR drop is 0.85% on VDD with the supplies fed over their 21 pin shapes on M7.

The slack group fails in three ways. FULL setup is -61.7 ps at SS on 295 endpoints (lookup_slot
into the release unit), against -15.4 ps at global routing, so the extracted wires are slower than
the global-route estimate and the repair there had too little margin. COMPAT setup misses by 6.0
ps on 3 endpoints. Hold misses by 19.1 ps at FF in FULL and COMPAT on 100 scan inputs, and by 12.2
ps at SS on one scan port input, since no hold repair ran after the tree stage. SHIFT misses hold by up
to 388 ps on 858 endpoints, mostly functional inputs between the two trees (u_cmd_fifo's pointer
synchronizer, for one), and output hold by up to 166 ps on 299 outputs, because the scan clock
reached the lclk tree about 310 ps after the cclk tree and the flow did not time functional inputs
in SHIFT at all.

.. code-block:: text

   fail setup/FULL/SS: -0.061747 ns (at least 0), u_core.lookup_slot[0]$_DFF_P_/QN to u_core.u_release.beat_error_q[0]$_DFF_P_/D; 295 of 73226 endpoints miss, by 2.553 ns in all
   fail hold/FULL/FF: -0.0191 ns (at least 0), u_eg_fifo.storage[1][248]$_DFF_P_/QN to u_eg_fifo.storage[9][203]$_DFF_P_/SI; 100 of 73006 endpoints miss, by 0.3804 ns in all
   fail setup/COMPAT/SS: -0.005953 ns (at least 0), u_eg_fifo.rd_pointer[1]$_SDFFE_PP0P_/QN to eg_fifo_beat[41]$_DFF_P_/D; 3 of 73226 endpoints miss, by 0.01105 ns in all
   fail hold/SHIFT/SS: -0.38798 ns (at least 0), u_cmd_fifo.u_sync_wr_pointer.d[0]$_SDFF_PP0_/QN to u_cmd_fifo.u_sync_wr_pointer.meta[0]$_DFF_P_/D; 858 of 73222 endpoints miss, by 214.2 ns in all
   fail output_hold/SHIFT/SS: -0.16618 ns (at least 0), reg_rdata[13]$_DFFE_PP_/QN to reg_rdata[13]; 299 of 834 endpoints miss, by 42.16 ns in all

The electrical group fails on 1,234 pins over the 320 ps slew limit at SS. The worst are the first
level of the scan enable tree (1.63 ns), which the scan_en port drove directly across the die,
since the placement stage buffers no input under case analysis. Most of the others are links
between scan flops that the reorder put far apart, and flop inputs next to the SRAMs; 3 to 7
output pins exceed the capacitance limit.

Own checks
----------

Of the own checks that make signoff runs after the command, only check-vt-share-final finished
(PASS) before make was stopped, to leave the memory to run r12. The others ran on r12 instead.
Not run on this layout: the ECO stage, which was not part of the flow yet, and make handoff.
