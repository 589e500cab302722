r19: the repair of all modes in one session, on run r17's layout
================================================================

Run r17's ECO stage repaired FULL, then COMPAT, then SHIFT, each in a session of its own, and the
SHIFT repair's hold buffers on the input wr_valid took FULL from -12.6 ps setup (on the repair's
estimates) to -113.8 ps once routed; sign-off read -123.7 ps there (runs/r17-signoff.rst). Commit
96c7f09 (branch eco-all-modes) replaces the SHIFT step by a repair of all three modes in one
session, with a scene for each mode at SS and FF, so that each repair sees what it costs the other
modes.

How it ran, step by step in build/dev19 (not by make):

- Start: run r17's COMPAT repair (build/flow/eco_repair_compat.odb), that is run r17's route stage
  and its FULL and COMPAT repairs with commit 389bc3c's settings (hold margin 5 ps).
- Each mode's constraints written on that database in sessions of their own (the step's first
  version, which loaded the extracted wires before reading the constraints; dbdb6e8 reads them
  first, as the repair steps do).
- The repair of all modes (96c7f09, hold margin 15 ps, setup margin 20 ps, slew margin 5%), six
  threads, 3,141 s, about 13 GB.

The repair's own figures (extracted wires for the nets it left alone, placement estimates for the
others):

.. code-block:: text

   eco: before ALL repair, FULL, SS setup -12.6 ps (3 failing), SS hold 15.3 ps (0 failing), FF setup 186.4 ps (0 failing), FF hold 1.0 ps (0 failing)
   eco: before ALL repair, COMPAT, SS setup 18.5 ps (0 failing), SS hold 15.3 ps (0 failing), FF setup 186.4 ps (0 failing), FF hold 1.0 ps (0 failing)
   eco: before ALL repair, SHIFT, SS setup 276.1 ps (0 failing), SS hold -29.2 ps (457 failing), FF setup 544.2 ps (0 failing), FF hold -5.7 ps (18 failing)
   [INFO RSZ-0046] Found 18773 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2234 hold buffers.
   eco: ALL repair added 17565 cells, removed 0 and changed 0
   eco: after ALL repair, round 1, FULL, SS setup -23.5 ps (4 failing), SS hold 16.3 ps (0 failing), FF setup 169.3 ps (0 failing), FF hold 0.9 ps (0 failing)
   eco: after ALL repair, round 1, SHIFT, SS setup 278.5 ps (0 failing), SS hold 4.9 ps (0 failing), FF setup 545.6 ps (0 failing), FF hold 0.9 ps (0 failing)
   eco: ALL repair added 18677 cells, removed 0 and changed 11
   eco: after ALL repair, round 2, FULL, SS setup -9.2 ps (3 failing), SS hold 16.4 ps (0 failing), FF setup 172.5 ps (0 failing), FF hold 0.8 ps (0 failing)
   eco: after ALL repair, round 2, COMPAT, SS setup -9.2 ps (1 failing), SS hold 16.4 ps (0 failing), FF setup 172.5 ps (0 failing), FF hold 0.8 ps (0 failing)
   eco: after ALL repair, round 2, SHIFT, SS setup 278.5 ps (0 failing), SS hold 11.2 ps (0 failing), FF setup 545.6 ps (0 failing), FF hold 0.8 ps (0 failing)

The figures before the repair equal those of run r17's single-mode sessions (FULL -12.6 ps after
its repair), so the written constraints read as the mode files do. The hold margin of 15 ps counts
18,773 endpoints as short, and the repair added 18,677 cells (RSZ-0032 counts insertion points,
each a chain of buffers); the first round's hold repair counted +3.2% of area. Run r17's SHIFT
repair with 5 ps added 1,110.
FULL's worst path is again rd_ready, at -9.2 ps on the estimates, where run r17 ended at -113.8.

The route step (``ECO_STEP=route``, 14 threads) then routed the 42,714 nets without wires globally
along the kept guides of the others and every net in detail, starting beside the last 15 minutes of
run r17's sign-off run with its out-of-memory score raised: 0 violations after 3,712 s (run r17:
3,284 s). The report steps, each mode in a session of its own on the stage's extraction of the
routed database:

.. code-block:: text

   eco: eco, FULL, SS setup -46.5 ps (76 failing), SS hold 26.0 ps (0 failing), FF setup 158.7 ps (0 failing), FF hold 0.3 ps (0 failing)
   eco:   worst SS setup u_core.u_queue_lists.fetch_slot_q[2]$_DFF_P_/D
   eco: eco, COMPAT, SS setup -36.7 ps (6 failing), SS hold 26.0 ps (0 failing), FF setup 158.7 ps (0 failing), FF hold 0.3 ps (0 failing)
   eco:   worst SS setup rd_ready$_SDFF_PP0_/D
   eco: eco, SHIFT, SS setup 262.4 ps (0 failing), SS hold 26.0 ps (0 failing), FF setup 532.5 ps (0 failing), FF hold -16.1 ps (607 failing)
   eco:   worst FF hold l_cfg[51]$_DFF_P_/D

Against run r17 on the same extraction (FULL -113.8 ps on 36 endpoints, FF hold -9.4 ps on 125;
COMPAT -113.8 ps on 10; SHIFT FF hold -22.6 ps on 866), FULL and COMPAT hold are met, the input
paths into rd_ready (-36.7 ps) and wr_ready (-20.9 ps) miss by far less, and SHIFT misses hold on
607 endpoints by up to 16.1 ps, the worst on the configuration synchronizer's outputs (l_cfg),
where the repair's estimates had read +0.8 ps or better. FULL's worst path is now
first_valid_q to fetch_slot_q in the lclk domain (-46.5 ps; 954 ps of logic), the path that the
tree stage of the branch tree-balance-timing (run r18) gives its early launch; run r17's tree
stage is in this layout. Fill, the final database and the GDS followed by hand (flow/finish.tcl
and the stream script with FLOW_DIR=build/dev19), and then a sign-off run of the slack and
electrical groups alone (``signoff run -D flow=build/dev19 --only slack,electrical``); its result
is at the end of this record. The own checks on the routed database (build/dev19/eco.odb, no fill)
are below.

Own checks on the routed database (make check-clock-tree and check-utilization with
CLOCK_TREE_ODB and UTILIZATION_ODB set to build/dev19/eco.odb, and scripts/check_vt_share.tcl with
VT_ODB): utilization passes (53.93% at the floorplan, 67.10% routed, against 65.01% in run r17),
SLVT 3.0% of 190,476 cells; the clock tree check fails on insertion at SS as in run r17, and lclk
skew at FF comes to 80.0 ps, on the limit:

.. code-block:: text

   Mode    Corner Tree  Clock   Registers   Min_ps   Max_ps  Mean_ps  Skew_ps   Limit_ps Result
   FULL    SS     cclk  cclk         6971    336.1    377.8    354.1     41.7  350 /  80 FAIL
   FULL    SS     lclk  lclk_a      28115    483.6    573.9    528.4     90.3  420 /  80 FAIL
   FULL    FF     cclk  cclk         6971    209.4    259.5    235.5     50.0  350 /  80 PASS
   FULL    FF     lclk  lclk_a      28115    316.9    396.9    351.0     80.0  420 /  80 PASS
   COMPAT  SS     cclk  cclk         6971    336.1    377.8    354.1     41.7  350 /  80 FAIL
   COMPAT  SS     lclk  lclk_b      28115    482.8    573.1    527.7     90.3  420 /  80 FAIL
   COMPAT  FF     cclk  cclk         6971    209.4    259.5    235.5     50.0  350 /  80 PASS
   COMPAT  FF     lclk  lclk_b      28115    316.4    396.4    350.5     80.0  420 /  80 PASS

Sign-off of the slack and electrical groups alone on the filled final database
(``signoff run signoff/caprera_mls.toml -D flow=build/dev19 --only slack,electrical -j 8``, from
the worktree of the branch's last commit, 10:14 to 11:06):

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 2914 s
   fail slew/FULL/SS: 71 pins over; worst active_a$_DFF_PN1_/RESETN 0.666 ns (at most 0.32), u_lclk_mux.u_sync_b.stage[0]$_DFF_PN0_/SETN 0.6005 ns (at most 0.32)
   fail slew/FULL/TT: 3 pins over (the same two first; likewise FF, and COMPAT and SHIFT at each corner)
   OPEN  slack        60 of 63 items passed, 2917 s
   fail setup/FULL/SS: -0.046541 ns (at least 0), u_core.u_release.first_valid_q$_SDFF_PP0_/QN to u_core.u_queue_lists.fetch_slot_q[2]$_DFF_P_/D; 80 of 73938 endpoints miss, by 0.6668 ns in all
   fail setup/COMPAT/SS: -0.043988 ns (at least 0), wr_last to rd_ready$_SDFF_PP0_/D; 10 of 73938 endpoints miss, by 0.1302 ns in all
   fail hold/SHIFT/FF: -0.016074 ns (at least 0), u_config_sync.held[51]$_DFF_P_/QN to l_cfg[51]$_DFF_P_/D; 603 of 73934 endpoints miss, by 3.69 ns in all

Sign-off agrees with the stage's extraction within 8 ps: FULL -46.5 ps setup on 80 endpoints
(run r17: -123.7 on 36), COMPAT -44.0 on 10, hold met in FULL and COMPAT (r17: -9.4 ps on 125),
SHIFT FF hold -16.1 ps on 603 (r17: -22.6 on 791). The slew misses grew from 63 to 71 at SS: this
run's repair of all modes used the slew margin of 5% (6a59a40 raises it to 20% later), and the tie
cells of run r17's placement are still in place.
