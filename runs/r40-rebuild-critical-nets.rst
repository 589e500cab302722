r40: a rebuild from synthesis, resistance-aware global routing and a fix round on the route database
====================================================================================================

The build folder of every earlier run was lost with its machine, so this run rebuilt the design
from synthesis: ``make route`` of b8c0244 (the scan output gate) in an empty build folder, eight
threads for the stages and fourteen for the router. Two changes were then tried on branch
grt-critical (09ece57, not merged), each outside make in a build folder of its own:

- The global-route stage gives the worst 10% of nets by slack resistance-aware layer assignment
  (``global_route -critical_nets_percentage 10 -resistance_aware``) in both of its global routes.
- The fix stage starts from the route database, without the ECO stage, with setup repair ahead of
  useful skew (as in run r38), the nets that it changes estimated on M2 (``set_wire_rc -signal
  -layer M2`` after the platform's values), and its global route of the changed nets timed in FULL
  (the written FULL constraints read and every net estimated from placement first), with the same
  two options.

Stages up to the tree database
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - Synthesis, floorplan, grid
     - about 270
     - 139,936 cells, die 223.56 x 289.44 um, 53.9% utilization outside the keep-out
   * - Placement
     - 954
     - FULL -33.7 ps (TNS -230.8), COMPAT +20.3 ps, as runs r27 and r31; 16 scan output gates
   * - Tree stage
     - 1,739
     - lclk 397.3 to 457.1 ps (skew 59.8), cclk 289.8 to 328.1 ps (skew 38.3); end FULL -53.3 ps
       (TNS -493.2), hold +5.0

The placed database passed ``signoff run --early`` (lock, placement, exceptions, constrained and
sdc), the scan chain check (16 chains, FAULT=1 fails it) and the four-state simulation of its
netlist (12,163 samples, no unknown control output).

Global route, with and without resistance-aware layer assignment
-----------------------------------------------------------------

Both global-route stages ran side by side on the same tree database.

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - b8c0244
     - grt-critical
   * - FULL before repair (ps, TNS)
     - -56.5, -12,514.6
     - -10.7, -147.8
   * - FULL after repair (ps, TNS)
     - -46.6, -378.6
     - -4.3, -34.9
   * - COMPAT after repair (ps)
     - -46.6
     - +8.1
   * - SHIFT hold after repair (ps)
     - -19.4
     - -26.2
   * - Wire length (um), overflow
     - 1,940,586, none
     - 1,935,542, none
   * - M6 and M7 usage
     - 20.2%, 11.9%
     - 23.3%, 15.5%
   * - Time (s)
     - 1,016
     - 1,673 (beside the other)

The route stage of b8c0244 was stopped after a minute, and the grt-critical database was routed in
detail (2,276 s, 0 violations). Its own extraction, read by the fix stage, missed far more than the
estimate had:

.. code-block:: text

   eco: fix before repair, FULL, SS setup -91.2 ps (200 failing), SS hold 17.8 ps (0 failing), FF setup 208.1 ps (0 failing), FF hold -4.7 ps (5 failing)
   eco:   worst SS setup reg_rdata[7]$_DFFE_PP_/D
   eco: fix before repair, COMPAT, SS setup -91.2 ps (11 failing), SS hold 17.8 ps (0 failing), FF setup 216.5 ps (0 failing), FF hold -4.7 ps (5 failing)
   eco: fix before repair, SHIFT, SS setup 266.9 ps (0 failing), SS hold -75.6 ps (102 failing), FF setup 533.9 ps (0 failing), FF hold -37.5 ps (273 failing)

Run r31's route database, from the stage of b8c0244 but for the scan gates, read FULL -72.7 ps on
290 endpoints. The worst path is again the register port's read multiplexer, from
u_regfile.addr_q[0] to reg_rdata[7]. The detailed router followed the guides: each long net of
the path lies on the layers that the global route gave it (the AO21x1 output, _046513_, 85.5 um of
M6 guide and 77.3 um of M6 wire). The multiplexer's weak cells drive those long wires, and their
extracted capacitance is 0.20 to 0.23 fF/um against 0.176 fF/um that the platform's estimate gives
M6:

.. code-block:: text

       1   20.6  320.1  156.7  842.2 ^ _179720_/Y (AO21x1_ASAP7_75t_R)
       1   14.7  237.7  196.7 1055.7 ^ _179727_/Y (AND5x1_ASAP7_75t_R)

The same path on the global routes of grt.odb (``estimate_parasitics -global_routing``, the
written FULL constraints of the fix stage's second round) had 21.6 ps of slack, and its data path
took 912.5 ps from the launching clock pin against 1,019.8 ps on the extraction. The long nets of
the path carry 15% to 35% more wire capacitance extracted than estimated, and the weak cells that
drive them pass it on as slew:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Wire capacitance, global-route estimate (fF)
     - Extracted (fF)
   * - _046513_ (AO21x1)
     - 14.88
     - 20.16
   * - _046294_ (BUFx2)
     - 21.55
     - 26.37
   * - _046117_
     - 19.48
     - 22.43
   * - _046520_ (AND5x1)
     - 11.96
     - 14.19

Over a sample of 1,386 routed nets longer than 10 um, a fit of extracted wire capacitance against
length by layer gave 0.87 (M2) to 1.30 (M7) times the platform's values, and 1.04 times in all, so
the estimate is close on average and low on these nets. Why these nets carry more capacitance
(their neighbours on M6 along the south edge, for example) was not looked into.

Fix stage on the route database
-------------------------------

The stage's loop with FIX_ROUNDS 2, so that a round that misses is followed by another. Round 1:

.. code-block:: text

   [INFO RSZ-0038] Inserted 640 buffers in 359 nets.
   [INFO RSZ-0094] Found 1130 endpoints with setup violations.
   fix: skew: 100 clock buffers ahead of 107 registers that missed the setup margin
   fix: repair added 1315 cells, removed 0 and changed 858
   eco: fix after repair, FULL, SS setup 19.0 ps (0 failing), SS hold 24.2 ps (0 failing), FF setup 211.2 ps (0 failing), FF hold 3.3 ps (0 failing)
   eco: fix after repair, SHIFT, SS setup 281.0 ps (0 failing), SS hold 19.5 ps (0 failing), FF setup 547.6 ps (0 failing), FF hold -0.1 ps (1 failing)
   fix: repaired after 2726 s
   fix: detailed route done after 2666 s, 0 violations
   eco: fix_round1, FULL, SS setup -6.9 ps (3 failing), SS hold 24.5 ps (0 failing), FF setup 196.3 ps (0 failing), FF hold 2.6 ps (0 failing)
   eco:   worst SS setup u_core.desc[256]$_DFF_P_/D
   eco: fix_round1, COMPAT, SS setup 1.3 ps (0 failing), SS hold 24.5 ps (0 failing), FF setup 200.5 ps (0 failing), FF hold 2.6 ps (0 failing)
   eco: fix_round1, SHIFT, SS setup 264.0 ps (0 failing), SS hold 24.5 ps (0 failing), FF setup 533.0 ps (0 failing), FF hold 2.6 ps (0 failing)

The repair and the route ran beside probes of this run, so their times are longer than alone.

.. list-table::
   :header-rows: 1

   * - First fix round on a route database
     - Run r38 (r31's database, estimates on the average layer, no critical nets)
     - Run r40
   * - Own extraction before (FULL setup, ps)
     - -72.7 (290 failing)
     - -91.2 (200 failing)
   * - Repair estimate (FULL setup, ps)
     - +15.4
     - +19.0
   * - Routed (FULL setup, ps)
     - -70.4 (9 failing, read multiplexer)
     - -6.9 (3 failing, u_core.desc[256])
   * - Routed (COMPAT setup, ps)
     - -70.4
     - +1.3
   * - Routed (hold at FF, ps)
     - +2.5
     - +2.6

The read multiplexer met setup after one round for the first time on a route database. The three
FULL misses are descriptor registers of the striper. The stage's second round, on the first
round's database, missed at the read multiplexer again:

.. code-block:: text

   fix: skew: 13 clock buffers ahead of 19 registers that missed the setup margin
   fix: repair added 155 cells, removed 0 and changed 112
   eco: fix after repair, FULL, SS setup 22.3 ps (0 failing), SS hold 24.5 ps (0 failing), FF setup 197.1 ps (0 failing), FF hold 5.1 ps (0 failing)
   fix: repaired after 1607 s
   fix: detailed route done after 2466 s, 0 violations
   eco: fix, FULL, SS setup -7.1 ps (1 failing), SS hold 24.5 ps (0 failing), FF setup 200.5 ps (0 failing), FF hold 3.7 ps (0 failing)
   eco:   worst SS setup reg_rdata[5]$_DFFE_PP_/D
   eco: fix, COMPAT, SS setup -7.1 ps (1 failing), SS hold 24.5 ps (0 failing), FF setup 200.5 ps (0 failing), FF hold 3.7 ps (0 failing)
   eco: fix, SHIFT, SS setup 273.2 ps (0 failing), SS hold 24.5 ps (0 failing), FF setup 540.1 ps (0 failing), FF hold 3.7 ps (0 failing)
   fix: wrote build/flow/fix.odb after 10597 s

The two rounds took 10,597 s beside the probes of this run and a CI run, against 11,701 s for the
ECO stage and one round on run r36, so no time is shown saved, and the flow of main keeps the ECO
stage. Each round's repair still sees the read multiplexer's changed nets faster than they route
(+22.3 ps estimated, -7.1 ps routed in round 2).

What was not done
-----------------

- No finish, GDS, sign-off run or own clock tree check on these databases, since neither round
  met setup.
- The two changes were not tried apart: the fix round's gain cannot be shared out between the
  estimate on M2, the timed global route of the changed nets and the order of the repairs.
- The resistance-aware global route made the route database worse (FULL -91.2 ps against -72.7
  ps on run r31's), so it would not serve the ECO stage of main as it stands; main keeps its flow.
