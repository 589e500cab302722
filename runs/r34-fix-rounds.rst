r34: two fix rounds with useful skew on the extraction
======================================================

Run r33's fix stage repaired run r31's ECO database on its whole extraction and routed it again,
and sign-off then read FULL and COMPAT -33.2 ps at the register port's read multiplexer, which the
repair had estimated at +23.5 ps. Two causes were found on run r33's databases.

- The repair changes some of the multiplexer's nets, and each changed net is estimated from
  placement until it is routed again. Routed, the changed nets of the reg_rdata[5] path ran 139
  and 159 um for 96 and 110 um of bounding box, 77 to 84 um of it on M2, and the path read 131 ps
  slower than on placement estimates of the same database. Over the 7,572 worst FULL endpoints the
  estimate was within a few picoseconds of the extraction on average (mean -2.3 ps, tenth
  percentile -24 ps), so the error belongs to this multiplexer's crowded M2 and M3 routes, not to
  the platform's wire values (scaling them by 1.3 made the average path 60 ps too slow).
- The useful skew read every register's arrival over all scenes, where SHIFT's scan clock is
  latest, and so put in no buffer.

The fix stage of f12299b therefore runs two rounds, each a repair on the whole extraction of the
round before it and a route of every net. The useful skew comes first in each repair, while every
net still has its extracted wire. It reads a register's arrival in FULL at SS from its worst hold
path's capture clock, delays a register while the paths it launches stay better than its data input
by one buffer's step, keeps a delayed register inside its tree's limit or, where the tree already
misses it, inside the tree's latest register (sampled from every 64th register in this run), and
keeps a register at a port no later than its tree's mean, since the port budgets count from the
mean. A query from each register (find_timing_paths -from its clock pin) searched the whole design
again for every call and did not end in 20 minutes, so the arrival comes from a query to its data
input.

The run is ``make gds`` of f12299b in a second checkout whose build folder held run r31's databases
up to the ECO stage (run r33's inputs), fourteen threads for the router.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Before the repair (extracted; FULL, COMPAT SS setup; FF hold)
     - Repair
     - After the repair (estimates)
     - Time (repair, route)
   * - 1
     - -59.6 (27 failing), -59.6 (6); +9.3
     - 297 skew buffers ahead of 372 registers (reg_rdata[2] from -59.6 to -48.0 ps with one),
       then setup repair (17 buffers, 86 cells resized), hold repair; 331 cells added, 18 removed,
       84 changed; wires of 453 nets removed
     - -2.4 (2), +1.9; +5.9
     - 1,839 s, 2,046 s
   * - 2
     - -12.4 (3) at fetch_slot_q[2], +1.4; +5.7
     - 116 skew buffers ahead of 185 registers, setup and hold repair; 124 cells added, 1 removed,
       28 changed; wires of 197 nets removed
     - -20.0 (2), +25.1; +5.7
     - 1,235 s, 2,014 s

The stage took 7,650 s (run r33: 5,445 s). Its own extraction of the final database:

.. code-block:: text

   eco: fix, FULL, SS setup -6.7 ps (2 failing), SS hold 27.9 ps (0 failing), FF setup 212.5 ps (0 failing), FF hold 5.8 ps (0 failing)
   eco:   worst SS setup u_core.u_queue_lists.fetch_slot_q[2]$_DFF_P_/D
   eco: fix, COMPAT, SS setup 4.8 ps (0 failing), SS hold 27.9 ps (0 failing), FF setup 213.0 ps (0 failing), FF hold 5.8 ps (0 failing)
   eco: fix, SHIFT, SS setup 249.4 ps (0 failing), SS hold 27.9 ps (0 failing), FF setup 521.3 ps (0 failing), FF hold 5.8 ps (0 failing)

The register port's read multiplexer no longer misses. FULL misses by 6.7 ps at fetch_slot_q[2],
the loop from first_valid_q of about 870 ps of SLVT logic, where the register's clock stood at
412.1 ps against a bound of 411.2 ps (the sampled latest lclk register, 432.2 ps, less the margin
and one step), so no further buffer went in. Round 2's repair estimated -20.0 ps there, after its
new cells had been legalized and their nets estimated, and the route gave -6.7 ps.

Sign-off
--------

``signoff run signoff/caprera_mls.toml --only slack,electrical,drc --seed 4 -j 4 -D flow=FOLDER`` on
the final database and GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1440 s
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
           note: 74706 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  electrical   19 of 19 items passed, 1930 s
   OPEN  slack        62 of 63 items passed, 1933 s
           fail setup/FULL/SS: -0.00669 ns (at least 0), u_core.u_release.first_valid_q$_SDFF_PP0_/QN to u_core.u_queue_lists.fetch_slot_q[2]$_DFF_P_/D; 2 of 73781 endpoints miss, by 0.00762 ns in all
   figures: period_ns=1 setup_slack_ns=-0.00669 hold_slack_ns=0.005788

Sign-off's setup equals the stage's own extraction again (-6.7 ps). COMPAT and SHIFT meet setup, and
every hold is met in every mode (worst +5.8 ps at FF, run r33: +9.3 ps, since the skew buffers take
hold from the paths into the registers that they delay). DRC drew a fourth set of 134 windows (seed
4) and found no judged marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r33
     - Run r34
   * - FULL setup at SS (sign-off)
     - -33.2 ps, 13 endpoints, TNS -142.9 ps
     - -6.7 ps, 2 endpoints, TNS -7.6 ps
   * - COMPAT setup at SS (sign-off)
     - -33.2 ps, 4 endpoints
     - met (+4.8 ps on the stage's extraction)
   * - Hold at FF (sign-off)
     - +9.3 ps
     - +5.8 ps
   * - cclk and lclk insertion at SS (own check)
     - 350.4 and 438.7 ps
     - 348.7 and 438.2 ps
   * - Cells but fill, decap and tap (utilization check)
     - not counted
     - 171,047 (64.63% of the core outside the keep-out)
   * - Fix stage
     - 5,445 s
     - 7,650 s

Own checks on the final database
--------------------------------

.. code-block:: text

   Mode    Corner Tree  Clock   Registers   Min_ps   Max_ps  Mean_ps  Skew_ps   Limit_ps Result
   FULL    SS     cclk  cclk         6971    295.6    348.7    325.7     53.2  350 /  80 PASS
   FULL    SS     lclk  lclk_a      28115    371.1    438.2    411.5     67.1  420 /  80 FAIL
   FULL    FF     cclk  cclk         6971    209.9    258.7    238.0     48.8  350 /  80 PASS
   FULL    FF     lclk  lclk_a      28115    266.1    320.4    296.6     54.3  420 /  80 PASS
   COMPAT  SS     cclk  cclk         6971    295.6    348.7    325.7     53.2  350 /  80 PASS
   COMPAT  SS     lclk  lclk_b      28115    371.9    439.0    412.3     67.1  420 /  80 FAIL
   COMPAT  FF     cclk  cclk         6971    209.9    258.7    238.0     48.8  350 /  80 PASS
   COMPAT  FF     lclk  lclk_b      28115    266.4    320.7    296.9     54.3  420 /  80 PASS

The 413 skew buffers left both trees' latest registers where they were: cclk reads 348.7 ps (run
r33: 350.4, run r31: 348.1) and passes again, and lclk 438.2 ps from lclk_a (run r33: 438.7).

``make rate-switch-netlist`` on the final netlist passed (10 switches, shortest lclk phase 500 ps,
slowest switch 5.0 lclk_b cycles, 15 s). ``make scan-shift`` in Icarus on the
same netlist passed (16 chains, 34,991 flops, no unknown scan output, 532 s), and ``make
check-utilization`` read 64.63% of the core outside the keep-out for the layout (53.93% for the
synthesized netlist).

What was not done
-----------------

- The clocks, power, ir and the other sign-off groups did not run on this layout (run r33's ir
  group passed on the same grid). DRC has drawn four sets of 134 windows on four layouts (runs r30,
  r31, r33, r34); no layout has had all 667.
- The hand-off views were not written from this database.
- The tree bound of this run came from a sample of every 64th register; see the third round
  below.

A third round outside make
--------------------------

flow/fix.tcl of the next commit reads every register for the tree bounds (16 s for 34,865
registers) instead of every 64th. With it, one more round ran on this run's final fix database
(``FIX_FROM=build/flow/fix.odb FIX_TO=build/flow/fix_round3.odb FIX_ROUNDS=1 openroad -no_init
-exit flow/fix.tcl`` in the second checkout, outside make, beside this run's sign-off):

.. code-block:: text

   fix: skew: tree u_cclk_test_mux.u_ao arrival in FULL at SS over 6947 registers: mean 325.7 ps, latest 348.7 ps (16 s)
   fix: skew: tree u_lclk_test_mux.u_ao arrival in FULL at SS over 27918 registers: mean 411.5 ps, latest 437.4 ps (16 s)
   fix: skew: 81 clock buffers ahead of 104 registers that missed the setup margin
   fix: repair added 97 cells, removed 0 and changed 29
   eco: fix after repair, FULL, SS setup 3.5 ps (0 failing), SS hold 27.9 ps (0 failing), FF setup 212.5 ps (0 failing), FF hold 5.8 ps (0 failing)
   eco: fix_round3, FULL, SS setup 4.9 ps (0 failing), SS hold 27.2 ps (0 failing), FF setup 211.0 ps (0 failing), FF hold 5.1 ps (0 failing)
   eco: fix_round3, COMPAT, SS setup 10.6 ps (0 failing), SS hold 27.2 ps (0 failing), FF setup 213.4 ps (0 failing), FF hold 5.1 ps (0 failing)
   eco: fix_round3, SHIFT, SS setup 253.3 ps (0 failing), SS hold 27.2 ps (0 failing), FF setup 524.1 ps (0 failing), FF hold 5.1 ps (0 failing)

On its own extraction every mode meets setup and hold at SS and FF (FULL +4.9 ps at fetch_slot_q[2],
FF hold +5.1 ps). The round took 3,708 s. Its database is not a make result: make with the next
commit's fix.tcl runs the tree bounds from every register in both rounds, which this database's
first two rounds did not. It is run r35 in the runs table.

Its finish stage (flow/finish.tcl) and GDS ran by hand in a folder of their own, and sign-off's
slack group judged it (``signoff run signoff/caprera_mls.toml --only slack -j 4 -D flow=FOLDER``):

.. code-block:: text

   FAIL  slack        63 of 64 items passed, 1864 s
           fail pending/*: nothing fails under the pending row caprera_mls:slack: remove the row
   figures: period_ns=1 setup_slack_ns=0.00494 hold_slack_ns=0.005094

Every setup and hold item passed in every mode at every corner (setup +4.9 ps, hold +5.1 ps). The
one failure is the pending row itself, which stays because it describes run r34, the make layout.
The electrical, drc, clocks and other groups did not run on this database.
