r33: the fix stage, a repair of the ECO stage's residue on its whole extraction
==============================================================================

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
