r14: tree-stage trials for clock-pin slew and the link clock ports
==================================================================

Two runs of the tree stage alone (flow/cts.tcl, 8 threads), each in a folder of its own and from a
git worktree with the change applied, on the placed database of run r13. Their clock-pin slews
were read at TT with placement estimates (clock wires on M5), by a probe script outside the
repository; run r12's extracted slews came out over 60 ps on 3,556 pins where the same probe read
1,796 on its tree-stage database, so these figures are optimistic.

Both trials buffer the two synchronizer registers that each link clock port drives, which
sign-off's clocks group counted as a clock without a tree in run r12.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Split clock gates
     - Clock pins over 60 ps at TT (estimate)
     - Worst (ps)
     - FULL setup / hold at the end of the stage (ps)
   * - r13 (ICGx8DC, 24 registers)
     - 813 on lclk, 229 on cclk
     - 354
     - 100.5
     - -0.9 / +1.9
   * - r14a (16 registers)
     - 1,173 on lclk, 336 on cclk
     - 63
     - 130.8
     - +0.2 / +5.0
   * - r14b (16 registers, clusters wider than 40 um halved)
     - 1,417 on lclk, 337 on cclk
     - 0
     - 48.6
     - -32.2 / +5.0 (TNS -45.9)

In r14a the 63 pins sat on 14 gates whose clusters spread over a FIFO's rows; halving those
clusters removed them. r14b's tree stage ended 32 ps short of setup in FULL: the SHIFT repair
that runs before the last FULL repair took FULL to -99.1 ps, and that repair left -32.2 ps on a few
endpoints (TNS -45.9 ps). The r14b settings are committed; no routed layout has them yet.

.. code-block:: text

   cts: lclk_a drives its 2 registers through a buffer
   cts: lclk_b drives its 2 registers through a buffer
   cts: after FULL repair: FULL, worst slack max -9.4 worst slack min 3.9 tns max -31.1
   cts: after COMPAT repair: COMPAT, worst slack max -7.8 worst slack min 5.0 tns max -7.8
   cts: before SHIFT repair: SHIFT, worst slack max 211.7 worst slack min -110.7 tns max 0.0
   cts: after SHIFT repair: SHIFT, worst slack max 211.7 worst slack min 0.7 tns max 0.0
   cts: before FULL repair: FULL, worst slack max -99.1 worst slack min 4.8 tns max -350.6
   cts: after FULL repair: FULL, worst slack max -32.2 worst slack min 5.0 tns max -45.9
   clkslew: 0 clock pins over 60 ps, worst 48.564854 at u_core.u_write_buffer.g_bank[0].u_sram.wdata_q[156]$_DFF_P_/CLK
