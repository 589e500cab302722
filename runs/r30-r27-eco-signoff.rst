r30: run r27's layout routed, through the ECO stage, and judged by sign-off
==========================================================================

Run r27's global-route database (``make grt`` of commit 4a84650: the H-tree clock trees, the pins
in bit order) was routed in detail by the route stage's script outside make, in a folder of its
own (3,006 s, 0 violations). The ECO stage of commit b3959c5 (``flow/eco.tcl``, ``FLOW_DIR`` set to
that folder), the finish stage and the GDS stream then ran on it, not by make, side by side with
other runs. This is the first layout with the new trees routed in detail.

ECO stage (6,545 s)
-------------------

.. code-block:: text

   eco: before FULL repair, FULL, SS setup -78.3 ps (137 failing), SS hold 7.6 ps (0 failing), FF setup 199.6 ps (0 failing), FF hold -11.8 ps (53 failing)
   [INFO RSZ-0046] Found 16206 endpoints with hold violations.
   eco: FULL repair added 17140 cells, removed 0 and changed 497
   eco: after FULL repair, round 2, FULL, SS setup 5.1 ps (0 failing), SS hold 35.0 ps (0 failing), FF setup 202.4 ps (0 failing), FF hold 10.6 ps (0 failing)
   eco: before ALL repair, SHIFT, SS setup 291.2 ps (0 failing), SS hold -30.8 ps (29 failing), FF setup 545.4 ps (0 failing), FF hold -12.2 ps (220 failing)
   eco: after ALL repair, round 1, FULL, SS setup 0.4 ps (0 failing), SS hold 35.5 ps (0 failing), FF setup 207.8 ps (0 failing), FF hold 14.7 ps (0 failing)
   eco: wires of 143077 nets removed, guides kept
   eco: detailed route done after 3224 s, 0 violations
   eco: eco, FULL, SS setup -31.0 ps (55 failing), SS hold 34.6 ps (0 failing), FF setup 196.9 ps (0 failing), FF hold 7.4 ps (0 failing)
   eco: eco, COMPAT, SS setup -29.0 ps (13 failing), SS hold 34.6 ps (0 failing), FF setup 199.7 ps (0 failing), FF hold 7.4 ps (0 failing)
   eco: eco, SHIFT, SS setup 285.2 ps (0 failing), SS hold 25.7 ps (0 failing), FF setup 542.5 ps (0 failing), FF hold 7.4 ps (0 failing)

The hold margin of the ECO stage (15 ps) against the tree stage's (5 ps) made the FULL repair
buffer 16,206 endpoints, most of them not failing: hold buffers rose from 9,246 to 26,643 and the
cells but fill from 167,269 to 186,288. Once routed again, hold at FF came out 7.3 ps below the
repair's estimate (14.7 to 7.4 ps) and FULL setup 31.4 ps below it (0.4 to -31.0 ps). The worst
FULL path runs from link 6's link_enable register through 13 cells, two of them BUFx2 taking 92
and 83 ps, to the register of tx_data[409]; COMPAT's worst ends at reg_rdata[2].

Own clock tree check on the final database (extracted)
------------------------------------------------------

``make check-clock-tree`` with ``CLOCK_TREE_ODB`` and ``CHECKS_DIR`` set to this run's folder:

.. code-block:: text

   clock_tree: cclk cclk: 6971 registers (6971 flops, 0 SRAMs, 5148 behind clock gates), insertion 303.9 to 342.0 ps, mean 323.0, skew 38.2 ps, PASS
   clock_tree: lclk lclk_a: 28115 registers (28107 flops, 8 SRAMs, 18148 behind clock gates), insertion 383.5 to 451.4 ps, mean 408.2, skew 67.9 ps, FAIL
   clock_tree:   insertion 451.4 ps over 420 ps
   clock_tree: lclk lclk_b: 28115 registers (28107 flops, 8 SRAMs, 18148 behind clock gates), insertion 384.3 to 452.2 ps, mean 409.0, skew 67.9 ps, FAIL
   clock_tree: FAIL FULL SS lclk, COMPAT SS lclk

At FF both trees pass (lclk 272.1 to 326.5 ps, skew 54.4; cclk 219.6 to 252.4 ps). Against run
r21's final database (cclk 383.0 ps, lclk 574.0 ps and 116.8 ps of skew), cclk now meets its 350 ps
and lclk misses 420 ps by 31.4 ps, with its skew inside 80 ps. The routed lclk tree came out 18 ps
earlier at its latest register than run r27's tree stage had estimated (469.6 ps).

Sign-off
--------

``signoff run signoff/caprera_mls.toml -D flow=FOLDER --only slack,clocks,electrical,drc -j 2
--out FOLDER`` on the final database and GDS, beside the make run r31:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 3139 s
           fail pending/*: nothing fails under the pending row caprera_mls:electrical: remove the row
   OPEN  slack        61 of 63 items passed, 3143 s
           fail setup/FULL/SS: -0.03099 ns (at least 0), u_core.g_link[6].u_link.link_enable$_DFF_P_/QN to tx_data[409]$_SDFF_PP0_/D; 55 of 73770 endpoints miss, by 0.6453 ns in all
           fail setup/COMPAT/SS: -0.029238 ns (at least 0), eg_ready to u_egress.queue_q[7]$_SDFFE_PP0P_/D; 13 of 73770 endpoints miss, by 0.2568 ns in all

Every slew, capacitance and hold check passes, in every mode at every corner: the pending row for
electrical is removed. Sign-off's FULL setup equals the ECO stage's own extraction (-31.0 ps), and
its worst FULL hold at FF is +7.4 ps. SHIFT passes setup and hold.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5387 s
           fail pending/*: nothing fails under the pending row caprera_mls:drc: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
           note: 80220 markers lie in 17 rules that stock blocks break too, and are not judged

No judged marker in the windows drawn, where runs r17 and r21 each had two V1.S.2 at ICGx8DC
clock gates; this layout's gates are ICGx5. The pending row for drc is removed. The other 533
windows were not drawn on this layout. The drc group took 5,387 s beside the timing sessions (run
r21's alone: 1,614 s).

.. code-block:: text

   FAIL  clocks       18 of 21 items passed, 9991 s
           fail slew/FULL/TT: 82.729 ps (at most 60), u_core.g_link[7].u_link.cfg_link_enable$_DFF_P_/CLK; 5 of 35082 pins over
           fail slew/COMPAT/TT: 82.729 ps (at most 60), u_core.g_link[7].u_link.cfg_link_enable$_DFF_P_/CLK; 5 of 35082 pins over
           fail slew/SHIFT/TT: 82.729 ps (at most 60), u_core.g_link[7].u_link.cfg_link_enable$_DFF_P_/CLK; 5 of 35082 pins over
   SIGNOFF FAIL caprera_mls (not signed off): 0 passed; failed: drc, clocks, electrical; open: slack

The clock pin slew fails at TT on 5 pins, the worst at link 7's cfg_link_enable register, which run
r27's tree stage had hung on a split clock gate 87 um away (the cluster that the split rule of
commit c912ae8 was made for). The tree, port skew and the other clock items pass. The clocks group
took 9,991 s, most of it in the audit sessions of each mode. drc and electrical fail only on their
pending rows, which are removed.
