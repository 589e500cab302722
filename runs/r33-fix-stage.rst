r33: the fix stage, a repair of the ECO stage's residue on its whole extraction
===============================================================================

Run r31's ECO stage repaired every mode on estimates and then routed every net again along the kept
guides; its routed extraction read FULL and COMPAT -59.6 ps at the register port's read
multiplexer, against -4.6 ps on the repair's estimates. The new fix stage (``flow/fix.tcl``,
between the ECO stage and the finish stage) repairs the ECO stage's routed database on its whole
extraction, in one session of FULL, COMPAT and SHIFT at SS and FF, so that only the few nets that
it changes are estimated, and then routes the design again. All trials below started from run
r31's ECO database (``eco.odb`` of 99fdc9f's flow, the same in every trial); the first three ran by
``make gds`` in build/flow, the fourth by ``make gds`` in a second checkout whose build folder
held run r31's databases up to the ECO stage.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Route
     - Estimates after the repair (FULL, COMPAT; SS setup)
     - Routed extraction (FULL, COMPAT; SS setup; FF hold)
   * - 1
     - setup margin 10 ps, hold 5 ps, slew 5%: 8 slew buffers, 65 setup endpoints (29 cells
       resized), 1 hold buffer; 14 cells added, 3 removed, 28 changed; wires of 151 nets removed
     - the 166 nets without wires and the 15,390 nets of the cells within 1 um of their 580 cells
       routed again, the other 157,988 nets keeping their wires with their guides cleared: the
       detailed router's first pass ended with 6,862,323 violations, broke the connectivity of
       kept nets and crashed (signal 11, 38 GB)
     - -21.8 (7), -4.4 (1)
     - none
   * - 2
     - as trial 1, then useful skew (a BUFx2 ahead of the clock pin of each register still
       missing setup, where the paths that it launches had the setup margin and 25 ps more, and
       its hold the hold margin and 25 ps more), then a second setup repair: 5 skew buffers at
       fetch_slot_q[3] to [6]
     - every wire removed, every net routed again along its guide (the changed nets along new
       ones), 0 violations in 3,002 s
     - -16.5 (4), -4.4 (1)
     - -20.7 (6) at fetch_slot_q[2], -19.5 (2) at reg_rdata[5]; +9.1
   * - 3
     - setup margin 25 ps: 358 setup endpoints, 34 buffers inserted, 18 removed, 158 cells resized
       (108 to another threshold flavour); hold cells on paths under the margin made smaller
       where hold keeps twice its margin (none could be); useful skew where each buffer costs at
       most 16 ps (none went in, see below); 52 cells added, 18 removed, 149 changed
     - as trial 2, 0 violations in 3,334 s
     - -16.1 (6), -2.8 (1) at rd_ready
     - -33.2 (13), -33.2 (4), both at reg_rdata[5]; +9.3
   * - 4
     - trial 3 with each tree found from its root cell and hold cells trimmed to the hold margin
       itself; stopped in its repair, since it repeated trial 3's changes exactly
     - none
     - same as trial 3
     - none

The useful skew of trial 3 compared each register's clock arrival with its tree's insertion
limit, and found no clock with a limit behind any register: the session holds the modes' clocks
by mode, and a pin's clocks were read in SHIFT, the mode read last. Trial 4 found each tree from
its root cell instead, and then read each register's arrival at 551 to 565 ps, over every scene of
the session: SHIFT's scan clock reaches the lclk tree later than lclk itself, so every register
stood over the lclk limit less the margin and the step, and none was delayed. The arrival must be
read in FULL at SS for the limit to mean what the specification means; that is not done.

Trial 2's skew buffers took 13.1 to 15.0 ps from the paths that each delayed register launches and
7.7 to 9.4 ps from its hold, and gave its data input 10.3 to 13.6 ps. The registers left failing
were fetch_slot_q[1] and [2], whose own launched paths had 32.8 and 18.7 ps: first_valid_q to
fetch_slot_q and back is a loop of about 870 ps of SLVT logic, captured up to 55 ps earlier than
launched.

Routing every net again along the kept guides moved the register port's read multiplexer by 15 ps
and more in trial 2 (COMPAT's worst from -4.4 ps at rd_ready on the estimates to -19.5 ps at
reg_rdata[5] routed) and by over 30 ps in trial 3 (from -2.8 ps at rd_ready to -33.2 ps at
reg_rdata[5]), although trial 3's repair aimed at a margin of 25 ps: the wires of nets that the
repair did not change come out of a new detailed route different enough to undo it. On trial
2's routed database, addr_q[0] fans out through BUFx2, OR2x2, BUFx3 and OA22x2 cells that each take
89 to 127 ps on long wires. FF hold moved by 0.2 ps in trial 2 and not at all in trial 3. The fix
stage took 5,445 s in trial 3 (constraints 6 minutes, repair 1,616 s, route 3,354 s, reports 7
minutes).

The COMPAT miss at rd_ready runs from the wr_valid input through two HB4xp67 hold cells of 109 and
111 ps at SS, which the ECO stage put in for port input hold. Neither could be made smaller with
hold kept at 10 ps.

Trial 3 through make, and its sign-off
--------------------------------------

Trial 3 is ``make gds`` of ab2db66 in build/flow: the stages up to the ECO stage were run r31's
(their inputs unchanged), and the fix, finish and GDS stages ran. Its own extraction:

.. code-block:: text

   eco: fix, FULL, SS setup -33.2 ps (13 failing), SS hold 35.5 ps (0 failing), FF setup 213.0 ps (0 failing), FF hold 9.3 ps (0 failing)
   eco:   worst SS setup reg_rdata[5]$_DFFE_PP_/D
   eco: fix, COMPAT, SS setup -33.2 ps (4 failing), SS hold 35.5 ps (0 failing), FF setup 213.0 ps (0 failing), FF hold 9.3 ps (0 failing)
   eco:   worst SS setup reg_rdata[5]$_DFFE_PP_/D
   eco: fix, SHIFT, SS setup 253.7 ps (0 failing), SS hold 19.0 ps (0 failing), FF setup 524.4 ps (0 failing), FF hold 7.5 ps (0 failing)

``signoff run signoff/caprera_mls.toml --only slack,electrical,drc --seed 3 -j 4 --out FOLDER`` on its
final database and GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1829 s
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
           note: 76130 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  electrical   19 of 19 items passed, 2508 s
   OPEN  slack        61 of 63 items passed, 2512 s
           fail setup/FULL/SS: -0.033163 ns (at least 0), u_regfile.addr_q[0]$_DFF_P_/QN to reg_rdata[5]$_DFFE_PP_/D; 13 of 73781 endpoints miss, by 0.1429 ns in all
           fail setup/COMPAT/SS: -0.033163 ns (at least 0), u_regfile.addr_q[0]$_DFF_P_/QN to reg_rdata[5]$_DFFE_PP_/D; 4 of 73781 endpoints miss, by 0.08123 ns in all
   figures: period_ns=1 setup_slack_ns=-0.033163 hold_slack_ns=0.009286

Sign-off's setup equals the stage's own extraction again. The slew limit now holds on every pin
(run r31: one pin 4.9 ps over), so the electrical pending row is removed. DRC drew a third set of
134 windows (seed 3) on this layout and found no judged marker; the ir group ran later (below), and
the clocks group and the other groups were not run on it.

The own clock tree check on the final database (``make check-clock-tree``, extracted):

.. code-block:: text

   clock_tree: cclk cclk: 6971 registers (6971 flops, 0 SRAMs, 5148 behind clock gates), insertion 294.6 to 350.4 ps, mean 326.2, skew 55.8 ps, FAIL
   clock_tree:   insertion 350.4 ps over 350 ps
   clock_tree: lclk lclk_a: 28115 registers (28107 flops, 8 SRAMs, 18148 behind clock gates), insertion 371.0 to 438.7 ps, mean 411.3, skew 67.7 ps, FAIL
   clock_tree:   insertion 438.7 ps over 420 ps

In COMPAT at SS lclk_b reads 371.8 to 439.5 ps; at FF both trees pass (cclk 209.7 to 260.7 ps,
lclk 266.2 to 320.5 ps). The fix stage routes the clock nets again with every other net, and the
latest registers came 2.3 ps (cclk) and 2.1 ps (lclk) later than on run r31's final database, so
the cclk tree now misses its limit by 0.4 ps.

Static IR drop
--------------

The ir group ran on run r33's final database in a session of its own (``signoff run
signoff/caprera_mls.toml --only ir -j 2``, 880 s), on the power grid that runs r30 to r33 share:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 880 s
           note: static, with ideal supplies: VDD over its 21 pin shapes on M7; VSS over its 21 pin shapes on M7
   drop/VDD: 1.1073 % (at most 3), 7.75 mV at clktree_lclk_root_0_2 (39.042, 109.35)
   drop/VSS: 1.8479 % (at most 3), 12.9 mV at clktree_cclk_root_1_1_p1 (39.042, 234.36)

Run r17's VSS drop of 4.45% under reassembly bank 0, with the older grid, is gone. The supplies are
the block's own M7 pin shapes, as sign-off's configuration gives them.

What was not done
-----------------

- The useful skew did not act in trial 3 (see above); a branch (fixskew) holds trial 4's code.
  Reading each register's arrival in FULL at SS, and weighing the data input against the paths
  that the register launches rather than holding those to the setup margin, are not written.
- The route of the changed nets alone failed in trial 1; keeping only the clock nets' wires was not
  tried.
- Trial 2's layout, the best of the three on its own extraction, was not taken through the finish
  stage or sign-off, since the committed stage is trial 3's.
