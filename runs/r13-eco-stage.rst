r13: ECO stage in make, ICGx8DC clock gates
===========================================

Built in build/flow by ``make route`` (started at commit 9cb3c1e; the tree stage read the
settings of 8a4b10d, whose flow files up to routing equal those of 4f3d18f), then the ECO stage:
its repair sessions under 35e04ef through make, and its route step under 4f3d18f by hand, after
make's own route step had been ended by the out-of-memory killer (below). The ECO stamp was then
brought up to date with ``make build/flow/eco.stamp`` and the database touched, so that make took
the hand-run step as its own, and ``make gds`` filled and streamed. The repair code of 35e04ef and 4f3d18f is the same. The
tree stage uses ICGx8DC for the split clock gates (ICGx4 in run r12), and the global-route stage
builds the scan enable tree from a BUFx16f beside the port and a trunk.

Stages
------

.. code-block:: text

   cts: scan clock balanced to 8.3 ps between the trees after 142 s
   cts: after FULL repair: FULL, worst slack max -0.9 worst slack min 1.9 tns max -2.4
   cts: after SHIFT repair: SHIFT, worst slack max 238.8 worst slack min 4.7 tns max 0.0
   grt: after repair: FULL, worst slack max -23.0 worst slack min -28.3 tns max -957.9
   grt: COMPAT: COMPAT, worst slack max 2.7 worst slack min -28.3 tns max 0.0
   grt: SHIFT: SHIFT, worst slack max 310.6 worst slack min -28.3 tns max 0.0
   route: detailed route done after 2278 s, 0 violations

Global routing used 37.3% of the resources with no overflow.

ECO stage
---------

Each mode is repaired in a session of its own on the extracted routed wires (estimates for the nets
that an earlier repair left unrouted), in up to two rounds:

.. code-block:: text

   eco: before FULL repair, FULL, SS setup -73.6 ps (473 failing), SS hold 7.1 ps (0 failing), FF setup 176.4 ps (0 failing), FF hold -16.1 ps (128 failing)
   eco: after FULL repair, round 1, FULL, SS setup 1.2 ps (0 failing), SS hold 19.3 ps (0 failing), FF setup 176.6 ps (0 failing), FF hold -1.6 ps (2 failing)
   eco: after FULL repair, round 2, FULL, SS setup 4.9 ps (0 failing), SS hold 19.3 ps (0 failing), FF setup 176.6 ps (0 failing), FF hold 5.0 ps (0 failing)
   eco: after COMPAT repair, round 1, COMPAT, SS setup 8.1 ps (0 failing), SS hold 19.3 ps (0 failing), FF setup 176.6 ps (0 failing), FF hold 5.0 ps (0 failing)
   eco: before SHIFT repair, SHIFT, SS setup 309.0 ps (0 failing), SS hold -17.0 ps (213 failing), FF setup 562.1 ps (0 failing), FF hold -6.1 ps (4 failing)
   eco: after SHIFT repair, round 1, SHIFT, SS setup 309.0 ps (0 failing), SS hold 4.2 ps (0 failing), FF setup 562.1 ps (0 failing), FF hold 5.0 ps (0 failing)

The FULL session added 1,333 cells (repair_design, setup and hold), COMPAT 1 and SHIFT 366. Setup
on the routed wires came out 50 ps worse than at global routing (-73.6 against -23.0 ps).

Routing the repairs
-------------------

The first route step kept the wires of the nets that no repair touched: a global route of the
routed database gave the 3,520 changed nets guides in 26 s. The detailed router, beside the
sign-off run of r12's five groups, was ended by the kernel's out-of-memory killer at 39 GB during
its first pass. Run again alone from the repaired database, it ended that pass with 8,392,381
violations, reported broken connectivity (``checkConnectivity break, net rd_addr[6]``) and crashed
(signal 11, 40 GB, after 15 minutes). The route step was then changed to remove every signal wire and route the whole
design as the global-route and route stages do: 170,410 wires removed, global route in 120 s,
detailed route done after 2,541 s with 0 violations.

The closing reports of the stage, which ran side by side, shared one SPEF file; the SHIFT report
read it half written (STA-1670), and each mode now has its own file (5acea50). The FULL report
read -45.4 ps setup on 501 endpoints and -9.0 ps FF hold on 66, close to sign-off's figures below:
the new wires undid the repairs made on the old ones.

Sign-off
--------

``signoff run signoff/caprera_mls.toml --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,gatesim --out build/signoff/r13``
ran alone after the layout was written. Bench, coverage and mutants (RTL unchanged, run by CI)
and sdc, exceptions and constrained (constraints unchanged, passed on run r12's layout) were left
out. Clocks and routing did not finish: clocks waits on the three timing audits, about 35 minutes
each, and the run was ended after 57 minutes to free the memory for run r15's route step.

.. code-block:: text

   PASS  lock, size, structure, equiv, gatesim, rtl, power, grid, ir, placement, macros, crossings, lvs, parasitics, corners
   ir logs: VDD worst-case drop 5.74e-03 V (0.82 %), VSS 2.06e-02 V (2.94 %)
   FAIL  drc          3 of 4 items passed, 730 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (61.56, 13.67) in caprera_mls; stock blocks have none
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
   OPEN  electrical   3 of 19 items passed, 3204 s
           fail slew/FULL/SS: 276 pins over; worst u_lclk_test_mux.u_ao/B2 0.7582 ns (at most 0.32), u_lclk_test_mux.u_inv/A 0.7581 ns (at most 0.32)
           fail capacitance/FULL/TT: 1 pins over; worst _212116_/Y 23.31 fF (at most 23.04)
   OPEN  slack        54 of 63 items passed, 3209 s
           fail setup/FULL/SS: -0.045369 ns (at least 0), u_eg_fifo.rd_pointer[1]$_SDFFE_PP0P_/QN to eg_fifo_beat[41]$_DFF_P_/D; 501 of 73226 endpoints miss, by 5.308 ns in all
           fail output_setup/FULL/SS: -0.000508 ns (at least 0), u_egress.read_q$_SDFF_PP0_/QN to eg_data[21]; 1 of 834 endpoints miss
           fail hold/FULL/FF: -0.008984 ns (at least 0), u_eg_fifo.storage[5][99]$_DFF_P_/QN to u_eg_fifo.storage[14][164]$_DFF_P_/SI; 65 of 73006 endpoints miss, by 0.1503 ns in all
           fail setup/COMPAT/SS: -0.045369 ns (at least 0), u_eg_fifo.rd_pointer[1]$_SDFFE_PP0P_/QN to eg_fifo_beat[41]$_DFF_P_/D; 6 of 73226 endpoints miss, by 0.09997 ns in all
           fail hold/SHIFT/TT: -0.001196 ns (at least 0), rx_data[238] to u_core.g_link[3].u_link.u_receiver.word[46]$_DFF_P_/D; 2 of 73222 endpoints miss
           fail hold/SHIFT/FF: -0.013317 ns (at least 0), u_wd_fifo.first_beat[4][172]$_DFF_P_/QN to core_wd_cell[172]$_DFF_P_/D; 212 of 73222 endpoints miss, by 0.7242 ns in all
           fail output_hold/SHIFT/FF: -0.000819 ns (at least 0), u_egress.data_q[38]$_SDFFE_PP0P_/QN to eg_data[38]; 1 of 834 endpoints miss

Against run r12, SHIFT hold at SS now passes (-103.8 ps in r12): the tree stage repairs SHIFT on
the functional inputs too. FF hold fell from 794 failing endpoints to 65, and the slew misses from
1,259 pins to 276; the scan enable tree's pins are no longer among them. What leads the slew list
are nets held constant by case analysis in every mode, test_mode above all.

Own checks
----------

.. code-block:: text

   vt_share: PASS, SLVT share 3.3% (limit 28%)
   utilization: PASS starting 53.93% against 54%, layout 63.98%, die 223.560 x 289.440 um
   check-scan-chains: PASS 16 chains, 34991 scan flops, lengths 2159 to 2308 (6.9% apart), each chain on one clock
   clock_tree: cclk cclk: 6971 registers (6971 flops, 0 SRAMs, 5148 behind clock gates), insertion 279.4 to 371.3 ps, mean 333.3, skew 92.0 ps, FAIL
   clock_tree: lclk lclk_a: 28115 registers (28107 flops, 8 SRAMs, 18148 behind clock gates), insertion 407.1 to 528.4 ps, mean 462.4, skew 121.3 ps, FAIL

The scan shift on r13's routed netlist (Verilator, make scan-shift) passes:

.. code-block:: text

   scan-shift: PASS 16 chains, 34991 flops, lengths up to 2308, 74880 bits checked, unknown values not modelled by this simulator

The clock tree lines are FULL at SS; at FF cclk skew is 87.2 ps and lclk 103.6 ps, and lclk_b at
SS reaches 526.9 ps. Against run r12, the ICGx8DC gates took 36 ps off cclk insertion and 35 ps off
lclk's, and 33 and 44 ps off the skews.
