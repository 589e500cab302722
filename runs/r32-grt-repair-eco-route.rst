r32: every mode repaired at global routing, and an ECO that routes only what it touched
=======================================================================================

This work stands on branch ecoflow (commits 3a662e3 to c3802be), which is not merged: its
global-route repair took 6,377 s and its ECO route of the touched nets had not passed detailed
routing when work on it stopped. It was numbered r23 on the branch and is renumbered here. The
ECO stage of main still routes every net again along the kept guides.

Run r21's ECO stage repaired FULL to -3.6 ps setup and every hold to +12.8 ps or better on its
own estimates, and its routed extraction then read FULL -108.2 ps, COMPAT -96.8 ps and SHIFT FF
hold -12.5 ps on 327 endpoints. Two causes were known. The repair extracted a database from which
the wires of every touched net had been removed, so the lclk tree lost coupling and read up to 32
ps early at FF (run r22). The route step then routed every net again along the kept guides, and
the input paths through hold buffers came out on 100 and 184.5 um detours.

The flow now does the bulk of the repair at global routing. The global-route stage routes the
tree database, repairs the nets that case analysis holds in FULL alone, writes each mode's
constraints on the global routes, and repairs slew, setup and hold in one session with a scene for
each of FULL, COMPAT and SHIFT at SS and FF. The ECO stage repairs what is left on the whole routed
extraction, estimates from placement only the nets that it touches, and routes only those,
keeping every other wire. Detailed routing puts a V1 obstruction grown by 12 nm over every pin cut
of the ICG*DC cells, removed again before the database is written.

Margins
-------

Setup on the routed extraction came out worse than the global-route estimate by the gaps below,
and the global-route setup margin is their mean, 35 ps. Hold at the worst endpoint came out
better in every run, so the hold margin stays at 5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route, after repair (setup, hold)
     - Routed extraction, before any ECO repair (setup, hold)
     - Setup gap (ps)
     - Hold gap (ps)
   * - r10
     - -15.4, -21.0
     - -61.7, -19.1 (sign-off)
     - 46.3
     - +1.9
   * - r13
     - -23.0, -28.3
     - -73.6, -16.1
     - 50.6
     - +12.2
   * - r17
     - -39.0, -45.5
     - -62.6, -43.4
     - 23.6
     - +2.1
   * - r21
     - -28.5, -46.4
     - -49.5, -42.6
     - 21.0
     - +3.8

The figures are FULL, the worst of SS and FF. The routed figures of r13, r17 and r21 are the ECO
stage's extraction of the route database before its first repair.

Global-route stage on run r21's tree database
---------------------------------------------

``grt.tcl`` of this branch on a copy of run r21's ``cts.odb`` in the branch's own build folder,
four threads (``GRT_THREADS=4``), not by make. The route step is that of run r21 up to the global
route (2,037,828 um, no overflow, FULL -48.2 ps as in r21); the repair of the held nets, with the
slew margin of 20%, then inserted 1,790 buffers in 788 nets (r21: 517 in 213, default margin).

.. code-block:: text

   grt: before repair, FULL, SS setup -54.3 ps (138 failing), SS hold -1.9 ps (5 failing), FF setup 180.5 ps (0 failing), FF hold -36.4 ps (1236 failing)
   grt: before repair, COMPAT, SS setup 6.8 ps (0 failing), SS hold -1.9 ps (5 failing), FF setup 185.5 ps (0 failing), FF hold -36.4 ps (1237 failing)
   grt: before repair, SHIFT, SS setup 305.0 ps (0 failing), SS hold -17.7 ps (24 failing), FF setup 571.7 ps (0 failing), FF hold -74.4 ps (2373 failing)
   [INFO RSZ-0094] Found 723 endpoints with setup violations.
   [INFO RSZ-0046] Found 2848 endpoints with hold violations.
   grt: after repair, round 1, FULL, SS setup -28.6 ps (12 failing), SS hold 12.3 ps (0 failing), FF setup 180.5 ps (0 failing), FF hold 2.5 ps (0 failing)
   grt: after repair, round 1, SHIFT, SS setup 305.0 ps (0 failing), SS hold 5.2 ps (0 failing), FF setup 571.7 ps (0 failing), FF hold -50.2 ps (173 failing)
   [INFO RSZ-0046] Found 336 endpoints with hold violations.
   grt: after repair, round 2, FULL, SS setup -11.0 ps (4 failing), SS hold 12.3 ps (0 failing), FF setup 180.5 ps (0 failing), FF hold 5.0 ps (0 failing)
   grt:   worst SS setup u_core.u_queue_lists.fetch_slot_q[2]$_DFF_P_/D
   grt: after repair, round 2, COMPAT, SS setup 17.4 ps (0 failing), SS hold 12.3 ps (0 failing), FF setup 188.4 ps (0 failing), FF hold 5.0 ps (0 failing)
   grt: after repair, round 2, SHIFT, SS setup 305.0 ps (0 failing), SS hold 5.2 ps (0 failing), FF setup 571.7 ps (0 failing), FF hold -0.5 ps (1 failing)
   grt: wrote build/flow/grt.odb after 6377 s

The first trial ran one round, with the hold repair given no setup margin. Its hold buffers met
every hold but SHIFT's at FF, and FULL setup fell to -56.9 ps on 202 endpoints. On the worst path,
u_wd_fifo.rd_pointer[0] into core_wd_cell[350], five new BUFx2 (hold32832 to hold32836) stand
after the write data FIFO's read multiplexer, put in for SHIFT hold at FF from the cclk-side
storage flops (-74.4 ps). They cost 170 ps at SS on a FULL path that had had about 113 ps. The hold
repair now keeps the setup margin, and the setup repair of the second round removes no buffer.

Estimates after the repair, against run r21's global-route stage (r21's figures are the worst
paths of its reports, whose constraints were read before the parasitics were estimated; the
failing counts of r21 were not reported):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - r21 setup / hold (ps)
     - r32 first trial setup / hold (ps)
     - r32 setup / hold (ps)
   * - FULL SS
     - -28.5 / -46.1
     - -56.9 (202) / +12.3
     - -11.0 (4) / +12.3
   * - FULL FF
     - +166.1 / -46.4
     - +180.5 / +2.5
     - +180.5 / +5.0
   * - COMPAT SS
     - -3.3 / -46.8
     - -17.6 (38) / +12.3
     - +17.4 / +12.3
   * - COMPAT FF
     - +182.3 / -46.9
     - +187.3 / +2.5
     - +188.4 / +5.0
   * - SHIFT SS
     - +293.0 / -45.2
     - +305.0 / +5.2
     - +305.0 / +5.2
   * - SHIFT FF
     - +560.9 / -61.8
     - +571.7 / -27.6 (24)
     - +571.7 / -0.5 (1)

The stage added 10,225 cells more than r21's (182,974 against 172,749 after its repair), most of
them hold buffers that r21's ECO stage had added later. FULL's four misses are first_valid_q to
fetch_slot_q (954 ps of logic), as in every run since r17. The stage took 6,377 s for the repair
session on four threads, 1,461 s for the route step and about 350 s for the three constraint
sessions. The incremental global routes after each legalization print no congestion report, so
the overflow after the repair was not measured.

Logs: build/flow/logs/grt_first.log (first trial, whole stage) and grt_repair.log (the repair
step again on the first trial's global routes and constraints) in the branch's build folder.

ECO stage on run r21's route database
-------------------------------------

The ECO steps of this branch, one session at a time, on a copy of run r21's ``route.odb`` (routed
from run r21's own global-route stage, so its hold was never repaired before detailed routing):
each mode's constraints written on the whole extraction (the extraction took 102 s), then the
repair of all modes on four threads, then the route of the touched nets on eight threads.

Since the constraints are now read after the extraction, as the sign-off command reads them, each
port budget counts from the register at the mean of the extracted arrivals. Run r21's ECO stage
read its constraints first, and its worst FULL hold at SS was an rx input into a link receiver
(-40.6 ps on 30 endpoints); on the same wires it now reads -2.4 ps on 7.

.. code-block:: text

   eco: before repair, FULL, SS setup -49.5 ps (79 failing), SS hold -2.4 ps (7 failing), FF setup 182.2 ps (0 failing), FF hold -32.8 ps (1088 failing)
   eco: before repair, COMPAT, SS setup 0.7 ps (0 failing), SS hold -2.4 ps (7 failing), FF setup 182.2 ps (0 failing), FF hold -32.8 ps (1088 failing)
   eco: before repair, SHIFT, SS setup 287.6 ps (0 failing), SS hold -19.8 ps (413 failing), FF setup 554.1 ps (0 failing), FF hold -40.0 ps (1853 failing)
   [INFO RSZ-0038] Inserted 1763 buffers in 1017 nets.
   [INFO RSZ-0046] Found 4116 endpoints with hold violations.
   eco: wires of 8865 nets removed
   eco: after repair, round 2, FULL, SS setup -11.5 ps (2 failing), SS hold 20.0 ps (0 failing), FF setup 182.4 ps (0 failing), FF hold 10.0 ps (0 failing)
   eco:   worst SS setup u_core.u_queue_lists.fetch_slot_q[2]$_DFF_P_/D
   eco: after repair, round 2, COMPAT, SS setup 14.7 ps (0 failing), SS hold 20.0 ps (0 failing), FF setup 182.4 ps (0 failing), FF hold 10.0 ps (0 failing)
   eco: after repair, round 2, SHIFT, SS setup 287.6 ps (0 failing), SS hold 10.1 ps (0 failing), FF setup 554.1 ps (0 failing), FF hold 10.0 ps (0 failing)
   eco: repaired after 1684 s

The repair added 9,089 cells, since this database carries none of the new global-route stage's
hold repair; on a layout of this branch's flow the ECO starts from the residue above. The nets
that keep their wires keep the values of the one extraction throughout, and the 8,911 nets that
the two rounds touched are estimated from placement.

The first repair trial took the held nets' case analysis of FULL back and gave it again inside the
session of all modes, as the single-mode sessions had done. The case analysis given again reached
SHIFT's scan enables as well (``STA-1521 propagated logic value 0 differs from constraint value of
1 on pin u_cmd_fifo.storage[0][18]$_DFF_P_/SE``), and from then on SHIFT read exactly as FULL
(SS setup -17.2 ps at fetch_slot_q), so its hold was not repaired. That trial was stopped. The
ECO now repairs slew with each mode's case analysis kept, the held nets are repaired at global
routing, and ``repair_design_unheld`` refuses a session of several modes. A second start was
ended by the kernel's out-of-memory killer (its score raised) while another session's detailed
route held 29 GB.

Routing the touched nets
------------------------

The route step on the repaired database (``route.tcl`` with ``ROUTE_FROM`` and ``ROUTE_TO``,
eight threads, 42 GB free at its start) gave the 18,001 nets without wires guides in 105 s,
cleared the guides of the 166,772 nets that keep their wires, and put 21,048 V1 obstructions around
the pin cuts of the 1,754 ICG*DC cells. Pin access took 16 min 36 s and found an access point for
every standard-cell pin. The first pass then stopped:

.. code-block:: text

   route: 18001 nets routed globally, guides of 166772 routed nets cleared, after 105 s
   route: 21048 V1 obstructions around clock gate pin cuts
   #stdCellPinNoAp        = 0
       Completing 20% with 0 violations.
       elapsed time = 00:02:14, memory = 22440.75 (MB).
   [ERROR DRT-1231] Pin u_wd_fifo.first_beat\[7\]\[189\]$_DFF_P_/SE does not have access point
       Completing 30% with 16180 violations.
   Error: route.tcl, 99 DRT-1231

The pin is a scan enable of a write data FIFO flop in the west strip, on
tree_scan_en_3_5_4_0_net, a net that keeps its wire and has no guide. The router asked for its
access point only after the violations appeared, which suggests that it tried to route a kept net
again. Run r21's route database was routed without the obstructions, so its kept clock-net vias at
the ICG*DC pins stand inside them, the very vias of the V1.S.2 markers. A layout routed by this
branch's route stage would carry no such vias. A second route without the obstructions was run to
tell the two apart (below).

The route without the obstructions (a copy of ``route.tcl`` without that step, not committed)
stopped in the same place, so the obstructions are not the cause:

.. code-block:: text

       Completing 20% with 0 violations.
   [ERROR DRT-1231] Pin u_wd_fifo.first_beat\[7\]\[189\]$_DFF_P_/SE does not have access point
       Completing 30% with 16174 violations.
   Error: route_noobs.tcl, 59 DRT-1231

The flop stands in the west strip among the ECO's new hold buffers (hold36571 two cells to its
right, hold37314 two to its left), where the repair placed most of the 9,089 cells for SHIFT's
cross-tree hold. New cells placed by legalization between locked cells must reach M2 under the
kept wires of their neighbours, and the router cannot route a kept net again without its guide.

The route step now also routes again the nets of every cell within 1 um of a cell on a net to
route, clock nets aside (the 3,842 nets typed CLOCK keep their wires). On this database, where the
repair had put 9,089 cells all over the die, that freed 141,392 nets beside 31,072 cells, so only
25,380 nets kept their wires, the trees among them:

.. code-block:: text

   route: wires of 141392 nets beside 31072 cells to route removed
   route: 159393 nets routed globally, guides of 25380 routed nets cleared, after 149 s
   route: 21048 V1 obstructions around clock gate pin cuts
   [INFO DRT-0199]   Number of violations = 92830.

The first pass passed the place of DRT-1231 and ended with 92,830 violations (run r21's route
stage: 73,615 after its first pass).

Work on the branch stopped there, with the route still in its passes; no routed result came of it.
Main's ECO stage keeps its method (every wire removed, every guide kept, all nets routed again).
