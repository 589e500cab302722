r36: one fix round with every register's clock, and a whole sign-off run
========================================================================

Run r34's two fix rounds left FULL at -6.7 ps on fetch_slot_q[2], whose useful skew had stopped at a
tree bound taken from every 64th lclk register. Commit 56f7e50 reads every register for the bounds
(17 s a tree), and a third round with it, outside make, met every mode (run r35). Commit 606a994
lets the fix stage run up to three rounds and end after the first round whose routed database has
no failing setup or hold endpoint in any mode at SS or FF on its own extraction. Its report lines
are parsed, and a missing line or figure stops the stage, which was seen on run r34's log with one
line and one figure removed.

The run is ``make gds`` of 606a994 in the second checkout, whose build folder held run r31's
databases up to the ECO stage (the inputs of runs r33 and r34), fourteen threads for the router.
Only the fix, finish and GDS stages ran, in 77 minutes.

The fix stage
-------------

.. code-block:: text

   eco: fix before repair, FULL, SS setup -59.6 ps (27 failing), SS hold 35.5 ps (0 failing), FF setup 214.8 ps (0 failing), FF hold 9.3 ps (0 failing)
   eco: fix before repair, COMPAT, SS setup -59.6 ps (6 failing), SS hold 35.5 ps (0 failing), FF setup 225.4 ps (0 failing), FF hold 9.3 ps (0 failing)
   fix: skew: tree u_cclk_test_mux.u_ao arrival in FULL at SS over 6947 registers: mean 325.5 ps, latest 348.1 ps (17 s)
   fix: skew: tree u_lclk_test_mux.u_ao arrival in FULL at SS over 27918 registers: mean 410.8 ps, latest 435.6 ps (17 s)
   fix: skew: 413 clock buffers ahead of 438 registers that missed the setup margin
   fix: repair added 463 cells, removed 18 and changed 82
   eco: fix after repair, FULL, SS setup 8.5 ps (0 failing), SS hold 27.8 ps (0 failing), FF setup 214.8 ps (0 failing), FF hold 5.6 ps (0 failing)
   fix: detailed route done after 2052 s, 0 violations
   eco: fix_round1, FULL, SS setup 3.7 ps (0 failing), SS hold 26.7 ps (0 failing), FF setup 211.3 ps (0 failing), FF hold 4.2 ps (0 failing)
   eco: fix_round1, COMPAT, SS setup 8.2 ps (0 failing), SS hold 26.7 ps (0 failing), FF setup 211.3 ps (0 failing), FF hold 4.2 ps (0 failing)
   eco: fix_round1, SHIFT, SS setup 251.3 ps (0 failing), SS hold 26.7 ps (0 failing), FF setup 522.7 ps (0 failing), FF hold 4.2 ps (0 failing)
   fix: round 1 meets every mode; no further round
   fix: wrote build/flow/fix.odb after 4561 s

With the bound from every register (the latest lclk register less the margin and one step, 414.6
ps, against 411.2 ps from the sample in run r34), fetch_slot_q[2] took a second skew buffer at an
arrival of 410.9 ps, and eight reg_rdata registers of the register port's read multiplexer took one
buffer each. The route moved FULL from +8.5 ps on the estimates to
+3.7 ps, and FF hold from +5.6 to +4.2 ps. The stage took 4,561 s, against run r34's 7,650 s for two
rounds.

.. list-table::
   :header-rows: 1

   * - Figure (own extraction of the fix database)
     - Run r34, two rounds
     - Run r36, one round
   * - FULL setup at SS
     - -6.7 ps (2 failing)
     - +3.7 ps
   * - COMPAT setup at SS
     - +4.8 ps
     - +8.2 ps
   * - Hold at FF
     - +5.8 ps
     - +4.2 ps
   * - Skew buffers
     - 413 (297 and 116)
     - 413
   * - Cells but fill, decap and tap (utilization check)
     - 171,047
     - 171,056
   * - Fix stage
     - 7,650 s
     - 4,561 s

Own checks on the final database
--------------------------------

``make signoff`` ran in the same checkout. Its flow stages were up to date, so it started the
sign-off command on the whole configuration (eight jobs) and the own checks beside it.

.. code-block:: text

   Mode    Corner Tree  Clock   Registers   Min_ps   Max_ps  Mean_ps  Skew_ps   Limit_ps Result
   FULL    SS     cclk  cclk         6971    295.4    348.9    325.3     53.5  350 /  80 PASS
   FULL    SS     lclk  lclk_a      28115    372.2    437.9    411.5     65.7  420 /  80 FAIL
   FULL    FF     cclk  cclk         6971    209.7    258.8    237.5     49.1  350 /  80 PASS
   FULL    FF     lclk  lclk_a      28115    267.4    319.9    296.6     52.6  420 /  80 PASS
   COMPAT  SS     cclk  cclk         6971    295.4    348.9    325.3     53.5  350 /  80 PASS
   COMPAT  SS     lclk  lclk_b      28115    373.0    438.7    412.3     65.7  420 /  80 FAIL
   COMPAT  FF     cclk  cclk         6971    209.7    258.8    237.5     49.1  350 /  80 PASS
   COMPAT  FF     lclk  lclk_b      28115    267.6    320.2    296.9     52.6  420 /  80 PASS

   check-vt-share-final: PASS     vt_share: PASS, SLVT share 4.8% (limit 28%)
   check-clock-tree: FAIL
   check-utilization: PASS        starting 53.93% against 54%, layout 64.63%
   check-scan-chains: PASS        16 chains, 34991 scan flops, lengths 2159 to 2308, each chain on one clock
   scan-shift: PASS               (Verilator)
   four-state: PASS
   rate-switch: PASS
   rate-switch-netlist: PASS      10 switches, worst phase 500 ps, slowest switch 5.0 lclk_b cycles

``make scan-shift SCAN_SIMULATOR=icarus`` on the routed netlist passed as well (16 chains, 34,991
flops, 74,880 bits checked, scan_out never unknown, 653 s). The lclk tree misses 420 ps by 17.9 ps
(run r34: 18.2 ps), and the cclk tree meets 350 ps with 1.1 ps to spare.

Hand-off views
--------------

``make handoff FLOW_DIR=FOLDER -j 2`` in the main checkout wrote and checked every view from this
run's final database:

.. code-block:: text

   handoff: view caprera_mls.gds              294634804 bytes  caprera_mls 223.560 x 289.440 um, 835491 instances as in the DEF (656227 fill, 8200 tap), empty cells: fakeram7_64x256
   handoff: view caprera_mls.lef                 271993 bytes  1752 pins, caprera_mls 223.560 x 289.440 um, whole block obstructed on M1 to M7, keep-out on 10 layers, other obstructed layers: LVTN LVTP RVTN RVTP SLVTN SLVTP
   handoff: view caprera_mls.v                 70564039 bytes  1752 ports, 835491 instances
   handoff: view caprera_mls_sim.v             22869738 bytes  1750 ports, 171064 instances
   handoff: view caprera_mls_ss.spef          368674593 bytes  173978 nets
   handoff: view caprera_mls_ff.spef          368674593 bytes  173978 nets
   handoff: view caprera_mls_full_ss.lib        1429124 bytes  1752 pins (3 constant), 911 setup, 905 hold, 834 clock-to-output arcs, 38 compared
   handoff: view caprera_mls_full_ff.lib        1427245 bytes  1752 pins (3 constant), 911 setup, 905 hold, 834 clock-to-output arcs, 38 compared
   handoff: view caprera_mls_compat_ss.lib      1429120 bytes  1752 pins (3 constant), 911 setup, 905 hold, 834 clock-to-output arcs, 38 compared
   handoff: view caprera_mls_compat_ff.lib      1427246 bytes  1752 pins (3 constant), 911 setup, 905 hold, 834 clock-to-output arcs, 38 compared
   handoff: view caprera_mls_full.sdc            791855 bytes  4 clocks, 909 input and 835 output ports delayed, 3 case analyses, 12 exceptions
   handoff: view caprera_mls_compat.sdc          791855 bytes  4 clocks, 909 input and 835 output ports delayed, 3 case analyses, 12 exceptions
   handoff: view caprera_mls_shift.sdc          5790491 bytes  4 clocks, 909 input and 835 output ports delayed, 2 case analyses, 13 exceptions
   handoff: PASS, every view written and checked from /work/wt_run/build/flow/final.odb

The largest difference between a model's arcs and the block's own timing was 0.13 ps
(scan_out[15] at FF). The view checks were not run on damaged copies again: their code has not
changed since run r26, where each one failed on its damaged view.

Sign-off
--------

``make signoff`` started ``signoff run signoff/caprera_mls.toml -j 8 --record`` on the final
database and GDS. Its groups up to the slack group ended as follows:

.. code-block:: text

   PASS lock; N/A frozen; N/A rebuilt; PASS size; N/A antenna; PASS structure; PASS bench; PASS design;
   PASS coverage; PASS equiv; PASS gatesim; PASS rtl; PASS mutants; PASS grid; PASS macros; PASS lvs;
   PASS drc; PASS crossings; PASS power; PASS parasitics; PASS electrical; PASS placement;
   FAIL slack; PASS corners
   FAIL  slack        63 of 64 items passed, 2888 s
           fail pending/*: nothing fails under the pending row caprera_mls:slack: remove the row

The worst slacks of the slack group's timing runs (sta.tsv of each mode and corner), in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - FULL
     - +3.7
     - +144.9
     - +208.1
     - +26.7
     - +11.4
     - +4.2
   * - COMPAT
     - +11.3
     - +144.9
     - +208.1
     - +26.7
     - +11.4
     - +4.2
   * - SHIFT
     - +251.3
     - +421.1
     - +522.7
     - +26.7
     - +11.4
     - +4.2

Sign-off's FULL setup and FF hold equal the fix stage's own extraction (+3.7 and +4.2 ps), and
COMPAT reads 3.1 ps better than it (+11.3 against +8.2 ps).

Every setup and hold item of the slack group passed in FULL, COMPAT and SHIFT at SS, TT and FF; its
one failure is the pending row of run r34, which this run's checkout still held and which is now
removed. Electrical passed all 19 items, LVS all 7, and DRC found no judged marker in the 134
windows of the default draw.

About two hours into the command the disk filled up, because the DRC runs of other seeds beside it
(below) kept their window clips. The constraint audit of SHIFT at SS then stopped without output,
so the sdc, exceptions, clocks and constrained groups ended in ERROR, and the log and report of the
command were cut off there. The verdict of this command was therefore never written, and the
routing, ir, levels, goals, faults and record groups have no result from it. They ran again with
``--only`` in a folder of their own once space had been freed (next section).

The remaining groups
--------------------

``signoff run signoff/caprera_mls.toml -j 8 --only routing,ir,clocks,sdc,constrained,exceptions,levels,goals,faults,record``
ran in the same checkout with an output folder of its own, starting at 00:39.

The constraint audits ran one mode at a time (SHIFT, COMPAT and FULL at SS, about 28 minutes
each) after the nine timing runs, and the four groups that the full disk had stopped then passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 7346 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:24
   PASS  constrained  26 of 26 items passed, 7346 s
           note: timed by set_max_delay alone, with no port budget: crst_n, lrst_n
   PASS  clocks       21 of 21 items passed, 7346 s
   PASS  sdc          32 of 32 items passed, 7347 s

.. code-block:: text

   PASS  ir           2 of 2 items passed, 7855 s
           note: static, with ideal supplies: VDD over its 21 pin shapes on M7; VSS over its 21 pin shapes on M7

The ir group's logs give VSS 1.84% (12.9 mV) and VDD 1.10% (7.7 mV) against 3% (run r33: 1.85% and
1.11%). The routing, levels, goals, faults and record groups were still running at the end of that
session, so the command was stopped with them and wrote no verdict either. In the next session,
``--only routing,levels,goals,faults,record`` passed the routing group (5 of 5 items, 815 s, no
marker once the tile edges were left out). With ``--only``, the goals group had no bench or design
figures to judge (ERROR), and the record group failed on the wire length against run r17's
runs/signoff.csv (1.649 million um against 1.689 million, 2.4%). Run with the design, bench, size
and placement groups, the goals group passed its three items.

The whole command
-----------------

``signoff run signoff/caprera_mls.toml -j 8 --record`` then ran once more, whole, on the same
databases, in the same checkout at d93bbd3 (the same configuration, constraints and flow as
606a994, with the slack pending row removed), with an output folder of its own and with the disk
watched. It took 2 h 27 min beside a detailed route of run r38:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2662 s
   PASS  constrained  26 of 26 items passed, 8107 s
   PASS  exceptions   3 of 3 items passed, 8107 s
   PASS  clocks       21 of 21 items passed, 8107 s
   PASS  sdc          32 of 32 items passed, 8108 s
   PASS  ir           2 of 2 items passed, 8210 s
   PASS  routing      5 of 5 items passed, 8837 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS caprera_mls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed as in the runs above. The clocks group read 50.05 ps of clock pin slew at
TT (60 ps allowed) and put every port register within 25.1 ps (cclk) and 24.6 ps (lclk_a, FULL at
SS) of its tree's mean. The figures that --record wrote are committed as runs/signoff.csv, as the
command wrote them: setup slack +3.7 ps, hold slack +4.2 ps, 127.7 mW, 1.649 million um of wire.

This is the sign-off command's verdict on run r36's layout. It is not the project's sign-off: the
layout was built in a checkout whose build folder held run r31's databases, not from a clean
checkout, and of the own checks the clock tree check fails (lclk insertion, above).

DRC windows
-----------

Beside the command, the drc group ran again with other seeds on the same GDS, each with an output
folder of its own (``signoff run signoff/caprera_mls.toml --only drc --seed N -j 3 --out FOLDER -D
flow=FOLDER``). Every run passed with no judged marker. Each run draws 134 of the die's 667
windows. The windows that each run drew were read from the centre of its window clips' V1 shapes,
which counts 132 to 134 windows a run, so the counts below are close but not exact. The draws
overlap more than independent uniform draws would (about 40 to 49 windows between two runs,
against 27).

The windows that each run added, in the order of the runs:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Drawn so far
   * - default (in ``make signoff``)
     - 134
     - 134
     - 134
   * - seeds 5 to 8
     - 132 to 134 each
     - 94, 58, 46, 44
     - 376
   * - seeds 9 to 16
     - 132 to 134 each
     - 25, 20, 13, 14, 14, 6, 6, 3
     - 477
   * - seeds 17 to 24
     - 132 to 134 each
     - 5, 4, 3, 3, 2, 2, 2, 4
     - 502

After 21 runs, 502 of the 667 windows had been drawn, and each new run added only 2 to 5. None of
the 76 windows that lie wholly under an SRAM or the keep-out was drawn (the SRAMs are black boxes,
taken as their LEF pins), 61 of the 112 windows that they partly cover were not drawn, and 28 of
the other 479 were not drawn, all on the die's outer rows and columns. How the command draws its
windows was not read, so whether the rest can be drawn at all is not known.

The window clips of seeds 17 and later were removed as each run ended, after their windows had been
read. The clips of the first seeds filled the disk (above); seeds 17 to 60 of that first attempt
failed or were stopped for want of space, and their results are not counted.

What was not done
-----------------

- DRC has not drawn every window of this layout (502 of 667 after 21 draws).
- ``make signoff`` ran in the checkout that built the layout, not from a clean checkout, and its
  command's verdict was lost to the full disk. The command's whole run afterwards passed (above),
  and the own checks were not run again with it.
- The lclk tree misses its insertion limit (437.9 ps against 420), as on runs r31, r33 and r34,
  which share its trees.
