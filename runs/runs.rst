Runs
====

One row for each run that decided something. Slack is at the SS corner with placement parasitics,
ideal clocks up to r06 and built trees from r07 (where hold is given too, over SS and FF). Run r08
is judged at global routing, and r09 gives the detailed router's violation count. Runs r10 and r12
give the sign-off command's slack on the routed, extracted layout, and r11 the tree stage.
Run r13 gives sign-off's slack after the ECO stage, r14 the tree stage, and r15 the ECO stage's own
extraction. Run r16 gives the global-route stage's slack (it was ended in detailed routing), r17
the sign-off command's slack (make signoff of 4a20ad5, the first whole run with --record), r18 and
r20 the tree stage, and r19 sign-off's slack from a run of the slack and electrical groups alone.
Run r21 gives the ECO stage's own extraction of its routed database, and r22 the estimates of a
trial repair on run r19's routed database. Run r23 gives the tree stage's clock arrivals alone,
before any repair, in place of slack, and r24 the tree stage's figures. Run r27 gives the global-route stage's estimates. Run r25 is a testbench run (the workload over 32 seeds) with
synthesis trials, so its row gives the cell counts and no timing. Run r26 writes the hand-off views
from run r21's final database and times nothing new. Run r28 times the sign-off command's sdc
group and the constraints' reading on run r21's final database, and judges no slack. Run r29
gives the tree stage's estimates of two trials on run r27's placement. Run r30 gives sign-off's slack on run r27's layout after routing and the ECO stage, and r31
sign-off's slack on the final database of a make run. Run r32, on a branch that
is not merged, gives the global-route repair's estimates of every mode on run r21's tree database.
Run r33 gives sign-off's slack on the final database of the new fix stage, run by make on run r31's
ECO database. Run r34 gives sign-off's slack on the final database of the fix stage's two rounds, run
by make on the same ECO database. Run r35 gives sign-off's slack on a third fix round run outside make on run r34's
database. Run r36 gives sign-off's slack on the final database of the fix stage that ends after the
first round meeting every mode, run by make on the same ECO database. Run r37 is a testbench run
like r25, on RTL of branch f9-throughput (not merged) that changes the release and the pool size,
with one synthesis of that RTL. Run r38 gives the fix stage's own extraction of its third round,
run outside make on run r31's route database without the ECO stage. Run r40 gives the fix
stage's own extraction of its second round, on a route database rebuilt from synthesis with the
global route of branch grt-critical (not merged), and that branch's global-route estimates.
Run r41 is a testbench run like r25 on the RTL that mends six faults at the ports, with synthesis
trials of its slot reuse time, and then the flow of that RTL from synthesis to the fix stage's first
round, which the session's end cut. Run r42 is a testbench run like r25 at QUIET_TIME 256 and
384 on the RTL whose read tags carry two generation bits, with synthesis trials of its reuse count,
and then the flow of that RTL from synthesis; its row gives the stage that the flow had reached
when the row was written. Run r43 is a testbench run like r25 at QUIET_TIME 256, 384 and 1024 on the
RTL whose reuse time stops at the protocol's 256-cycle response bound, and then the flow of that RTL
from synthesis in an empty build folder; its row gives the stage reached. Run r44 is the flow of
the RTL with a shorter release pick path, from synthesis in an empty build folder; its row gives the
stage reached when it was written, since its build folder was lost with its machine in the ECO
stage. Run r45 is the same flow of the same RTL again in an empty build folder on a new machine; its
row gives the ECO stage's figures on the routed extraction and the stage reached when it was
written.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells after synthesis
     - FULL WNS (ps)
     - FULL TNS (ps)
     - COMPAT WNS (ps)
     - Die (um)
     - Overflow
     - DRC
   * - r01
     - b7eb726 (RTL of 91d06c3 to f46b657)
     - detailed placement
     - 184,548
     - -709.7
     - -1,468,124
     - -346.3
     - 236.1 x 306.7
     -
     -
   * - r02
     - f46b657 with clock gating in synthesis
     - detailed placement
     - 127,946
     - -737.7
     - -1,495,751
     - -223.3
     - 219.7 x 285.1
     -
     -
   * - r03
     - r02 with setup repair at placement
     - detailed placement
     - 127,946
     - -38.0
     - -7,406
     - not run
     - 219.7 x 285.1
     -
     -
   * - r04
     - e8c3d04 with the flow of fbb5299
     - detailed placement
     - 131,769
     - -83.8
     - -88,188
     - -43.9 (-155.9 before the scan port fix)
     - 220.8 x 287.3
     -
     -
   * - r05
     - dc4bf38
     - detailed placement
     - 131,769
     - -83.1 (-35.7 after a second repair round)
     - -79,055 (-7,756)
     - -43.9
     - 220.8 x 287.3
     -
     -
   * - r06
     - 10a51c6 with the flow of ab25f5f
     - detailed placement
     - 136,327
     - +19.7
     - 0
     - +26.5
     - 222.7 x 289.4
     -
     -
   * - r07
     - 073ba61 (RTL of 10a51c6)
     - clock trees, repair in FULL and COMPAT
     - 139,936
     - +1.4 (hold +5.0)
     - 0
     - +10.4 (hold +4.8)
     - 223.6 x 289.4
     -
     -
   * - r08
     - r07 with the global route stage of this commit
     - global routing, setup repair
     - 139,936
     - -38.3 (hold -26.1)
     - -5,814
     - +9.0 (hold -26.1)
     - 223.6 x 289.4
     - 0
     -
   * - r09
     - r08 routed in detail (flow of 01fbc62)
     - detailed routing, fill, GDS, partial sign-off
     - 139,936
     - not reported
     - not reported
     - not reported
     - 223.6 x 289.4
     - 0
     - 0 (router); kit deck clean on 134 windows
   * - r10
     - 926f88c, make signoff from a clean checkout
     - GDS; sign-off ended after 22 groups
     - 139,936
     - -61.7 (hold -19.1 at FF)
     - -2,553
     - -6.0 (hold -19.1 at FF)
     - 223.6 x 289.4
     - 0
     - 0 (router); kit deck clean on the command's windows
   * - r11
     - 926f88c and padding probes
     - clock trees with repair
     - 139,936
     - -59.1 with padded branches, -57.0 with padded leaves
     - -993 (branches)
     - not reported
     - 223.6 x 289.4
     -
     -
   * - r12
     - 9431260, stage by stage
     - GDS, sign-off
     - 139,936
     - -48.7 (hold -33.2 at FF)
     - -2,085
     - -23.0 (hold -33.2 at FF)
     - 223.6 x 289.4
     - 0
     - 0 (router); kit deck clean on the command's windows
   * - r13
     - 4f3d18f (ECO stage), make
     - GDS after the ECO stage; sign-off without the audits
     - 139,936
     - -45.4 (hold -9.0 at FF)
     - -5,308
     - -45.4 (hold -9.0 at FF)
     - 223.6 x 289.4
     - 0
     - 0 (router); one V1.S.2 marker on the command's windows
   * - r14
     - a7ad389 (trials in a worktree)
     - clock trees with repair
     - 139,936
     - +0.2 (16-register gates), -32.2 (and 40 um span)
     - 0, -46
     - +6.4, -7.8
     - 223.6 x 289.4
     -
     -
   * - r15
     - ebd0cfc (ECO route step on r13's repairs)
     - routed after the ECO stage; no sign-off run
     - 139,936
     - -41.5 (hold +1.5 at FF)
     - not reported
     - -41.5 (hold +1.5 at FF)
     - 223.6 x 289.4
     -
     - 0 (router)
   * - r16
     - fd5a1ad, make signoff (ended in detailed routing)
     - global routing
     - 139,936
     - -131.0 (hold -44.7, both corners)
     - -1,547
     - -131.0
     - 223.6 x 289.4
     - 0
     -
   * - r17
     - 389bc3c, make gds; make signoff of 4a20ad5
     - GDS after the ECO stage; whole sign-off run and own checks
     - 139,936
     - -123.7 (hold -9.4 at FF; ECO stage's own extraction -113.8)
     - -661.3
     - -123.7 (hold -9.4 at FF)
     - 223.6 x 289.4
     - 0
     - 2 (V1.S.2, 134 windows)
   * - r18
     - 6bb89f3 (branch tree-balance-timing, worktree)
     - clock trees with repair
     - 139,936
     - -24.5
     - -75
     - -9.2
     - 223.6 x 289.4
     -
     -
   * - r19
     - 96c7f09 (branch eco-all-modes), stage by stage on run r17's COMPAT repair
     - GDS after the ECO stage; sign-off of slack and electrical, own checks
     - 139,936
     - -46.5 (hold met; SHIFT FF hold -16.1; sign-off of slack alone)
     - -666.8
     - -44.0 (hold met)
     - 223.6 x 289.4
     - 0
     - 0 (router)
   * - r20
     - tree-balance-timing with repeaters (not committed), worktree
     - clock trees, balance passes (stopped)
     - 139,936
     - -41.2 (after the first FULL repair)
     -
     -
     - 223.6 x 289.4
     -
     -
   * - r21
     - 8579b6c (make gds in build/flow, from the power grid)
     - GDS; the ECO stage's own extraction, clock tree check on the route database
     - 139,936
     - -108.2 (FF hold -2.1; SHIFT FF hold -12.5; the ECO stage's own extraction)
     -
     - -96.8
     - 223.6 x 289.4
     - 0
     - 0 (router)
   * - r22
     - e870d66 to 28b5465 (branch eco-fix), on run r19's routed database
     - trial repair on the whole routed extraction (estimates); its route was ended
     - 139,936
     - -28.8 (estimated; SHIFT FF hold +0.4)
     -
     - 9.8 (estimated)
     - 223.6 x 289.4
     -
     -
   * - r23
     - 6444c74 (trials on branch tree)
     - tree stage, trees built, no repair
     - 139,936
     - lclk 411.1 to 461.1 ps, cclk 267.7 to 303.1 ps (insertion, SS)
     -
     -
     - 223.6 x 289.4
     -
     -
   * - r24
     - 123d303 (placement and tree stage)
     - global route, stopped on overflow (17,782 edges after two passes)
     - 139,936
     - -58.4 (tree stage's end, estimates)
     - -4,307
     - 11.5 (tree stage)
     - 223.6 x 289.4
     - 17,782
     -
   * - r25
     - 10a51c6 RTL, bench of 0edac54; REQ_QUEUE_ENTRIES 2 to 8 in bench copies
     - workload over 32 seeds of 100,000 cells; synthesis at 5 and 6
     - 139,936 (5), 142,251 (6)
     -
     -
     -
     -
     -
     -
   * - r26
     - 56485f9 (hand-off) on run r21's final database
     - hand-off views, rate switch and scan shift on the routed netlist
     - 139,936
     - as r21 (not timed again)
     -
     - as r21
     - 223.6 x 289.4
     -
     -
   * - r27
     - 4a84650
     - global route and its repair
     - 139,936
     - -28.3 (global-route estimates; hold -6.6)
     - -243.0
     - 9.1
     - 223.6 x 289.4
     - 0
     -
   * - r28
     - 631308e (constraints), on run r21's final database
     - sign-off sdc group before and after the constraint change (3 h 13 min and 3 h 18 min), constraint read times
     - 139,936
     - not judged
     -
     - not judged
     - 223.6 x 289.4
     -
     -
   * - r29
     - branch chain (chain order, SRAMs on local buffers), on run r27's placement
     - tree stage, two trials
     - 139,936
     - -49.5 (tree stage; hold +5.0)
     - -360.2
     - 18.7
     - 223.6 x 289.4
     -
     -
   * - r31
     - 99fdc9f
     - make gds (final database and GDS); sign-off slack, electrical and drc groups
     - 139,936
     - -59.6 (sign-off; hold met in every mode, FULL FF +9.3)
     - -308.5
     - -59.6
     - 223.6 x 289.4
     - 0
     - 0 in 134 of 667 windows (sign-off, seed 2)
   * - r32
     - 3a662e3 to c3802be (branch ecoflow, not merged), on run r21's databases
     - global routing with the repair of every mode (estimates); ECO repair on run r21's route database; its route of the touched nets stopped (DRT-1231), then was left in its passes
     - 139,936
     - -11.0 (estimated; hold +5.0 at FF; SHIFT FF hold -0.5)
     - not reported
     - +17.4 (estimated)
     - 223.6 x 289.4
     - 0 before the repair, not measured after
     -
   * - r30
     - b3959c5 (ECO stage) on run r27's layout (4a84650), routed outside make
     - ECO stage, final database and GDS; sign-off slack, electrical, clocks and drc groups
     - 139,936
     - -31.0 (sign-off; hold met in every mode, FULL FF +7.4)
     - -645.3
     - -29.2
     - 223.6 x 289.4
     - 0
     - 0 in 134 of 667 windows (sign-off)
   * - r33
     - ab2db66 (fix stage) on run r31's databases up to the ECO stage
     - fix stage (three trials, the third by make), final database and GDS; sign-off slack, electrical and drc groups
     - 139,936
     - -33.2 (sign-off; hold met in every mode, FULL FF +9.3)
     - -142.9
     - -33.2
     - 223.6 x 289.4
     - 0 at run r31's global route; the fix stage's global route of its 635 changed nets printed none
     - 0 in 134 of 667 windows (sign-off, seed 3)
   * - r34
     - f12299b (fix stage, two rounds) on run r31's databases up to the ECO stage
     - fix stage (two rounds, by make), final database and GDS; sign-off slack, electrical and drc groups
     - 139,936
     - -6.7 (sign-off; COMPAT and SHIFT met; hold met in every mode, FF +5.8)
     - -7.6
     - +4.8 (the stage's extraction)
     - 223.6 x 289.4
     - 0 at run r31's global route; the fix stage's global routes of 785 and 322 nets printed none
     - 0 in 134 of 667 windows (sign-off, seed 4)
   * - r35
     - 56f7e50's fix.tcl, one round outside make on run r34's fix database
     - third fix round, finish and GDS by hand; sign-off slack group
     - 139,936
     - +4.9 (sign-off; every mode and corner met, hold +5.1)
     - 0
     - +10.6 (the stage's extraction)
     - 223.6 x 289.4
     - not reported (global route of the changed nets printed none)
     - not run
   * - r36
     - 606a994 (fix stage, up to three rounds) on run r31's databases up to the ECO stage
     - fix stage (one round, by make), final database and GDS; make signoff in that checkout (its
       sign-off command cut off by a full disk after the slack group), the remaining groups again,
       hand-off views, DRC of further seeds; a whole sign-off command in the next session (SIGNOFF
       PASS, 28 groups, --record)
     - 139,936
     - +3.7 (sign-off; every mode and corner met, hold FF +4.2)
     - 0
     - +11.3 (sign-off)
     - 223.6 x 289.4
     - 0 at run r31's global route; the fix stage's global route of 936 nets printed none
     - 0 in 502 of 667 windows (sign-off, default draw and seeds 5 to 24)
   * - r37
     - a838208 RTL on branch f9-throughput, not merged (release favours banks short of slots,
       REQ_QUEUE_ENTRIES 7); trials in bench copies
     - workload over 32 seeds of 100,000 cells; synthesis
     - 145,139
     -
     -
     -
     -
     -
     -
   * - r38
     - 606a994 fix stage, then with setup repair ahead of useful skew (branch fix-from-route, not
       merged), on run r31's route database
     - fix stage without the ECO stage, three rounds (the first trial stopped in its skew step)
     - 139,936
     - -9.6 (fix stage's own extraction, round 3; hold FF +3.0)
     -
     - -9.6 (own extraction)
     - 223.6 x 289.4
     -
     -
   * - r40
     - b8c0244 to the tree stage (make route in an empty build folder), then branch grt-critical
       (09ece57, not merged): resistance-aware global route, fix stage on the route database
     - fix stage, two rounds (global route after repair: FULL -4.3, TNS -34.9)
     - 139,936
     - -7.1 (fix stage's own extraction, round 2; round 1 -6.9; route database -91.2; hold FF +3.7)
     -
     - -7.1 (own extraction; round 1 +1.3)
     - 223.6 x 289.4
     - 0 at global route
     - 0 routing violations
   * - r41
     - RTL after 154fa79 that mends six faults at the ports (see its record); make gds in the
       build folder of run r40
     - fix stage, round 1 cut in its detailed route at the session's end (ECO stage: FULL -27.1,
       estimated after the fix repair +13.2)
     - 144,492
     - -27.1 (ECO stage, extracted; global route after repair -9.4, tree stage -6.6, placement
       +17.3)
     - -64.4 (global route)
     - -27.1 (ECO stage)
     - 223.6 x 289.4
     - 0 at global route
     - 0 routing violations (route and ECO stages)
   * - r42
     - ad5cde7; make gds in the build folder of run r41
     - ECO stage; the fix stage stopped at its start
     - 145,033
     - -44.4 (ECO stage, extracted; estimated +4.9; global route after repair -33.8, tree stage
       -4.7, placement -0.4)
     - -1,296.1 (global route)
     - +16.5 (ECO stage)
     - 223.6 x 289.4
     - 0 at global route
     - 0 routing violations (route and ECO stages)
   * - r43
     - 7e6b726; make gds in an empty build folder
     - tree stage; stopped at the start of global route
     - 144,652
     - -79.7 (tree stage after repair; placement -56.7)
     - -4,871.8 (tree stage)
     - +0.7 (tree stage, after its COMPAT repair)
     - 223.6 x 289.4
     -
     -
   * - r44
     - 2aa89f7; make gds in an empty build folder
     - ECO stage started; its build folder was lost with its machine
     - 144,986
     - -32.5 (global route after repair; tree stage -18.3, placement +15.1)
     - -276.0 (global route)
     - -3.1 (global route)
     - 223.6 x 289.4
     - 0 at global route
     - 0 routing violations
   * - r45
     - 209e1e1 (RTL of 2aa89f7); make gds in an empty build folder, run r44 again
     - ECO stage (every mode repaired on estimates, its route under way when the row was written)
     - 144,986
     - -88.3 (the ECO stage's extraction of the route database; +8.3 on the repairs' estimates;
       global route -32.5 after repair, as run r44)
     - -276.0 (global route)
     - -3.1 (global route)
     - 223.6 x 289.4
     - 0 at global route
     - 0 routing violations
