r45: make gds of 2aa89f7 again, after run r44's build folder was lost
=====================================================================

Run r44's build folder, with its route database and the ECO stage that had started on it, was lost
with its machine. This run is ``make gds`` of main at 209e1e1 (RTL of 2aa89f7, the same flow
scripts and constraints as run r44) in an empty build folder on a new machine, eight threads for
the stages and fourteen for the router and the ECO stage. Its stages repeat run r44's figures
exactly up to the detailed route, as the flow is deterministic at fixed thread counts; they took
longer on this machine (Intel Xeon at 2.00 GHz, 15 cores).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - Synthesis
     - 182
     - 144,986 cells, 33,421.8 um2 with the SRAMs (as run r44)
   * - Floorplan and power grid
     - 180
     - 54.9% utilization outside the keep-out
   * - Placement
     - 1,513 (run r44: 1,074)
     - FULL before repair -767.3 ps, after repair +15.1 ps; COMPAT +22.7 ps (as run r44)
   * - Tree stage
     - 2,485 (run r44: 2,294)
     - lclk 391.3 to 459.0 ps (skew 67.7, 28,606 registers), cclk 288.8 to 323.9 ps (skew 35.1,
       6,973 registers); FULL after repair -18.3 ps (TNS -56.4), SHIFT hold +5.0 ps (as run r44)
   * - Global route
     - 2,565 (run r44: 1,881)
     - no overflow (37.5% usage, 2,030,399 um), 0 antenna violations; FULL before repair -78.3 ps
       (TNS -5,572.9), after repair -32.5 ps (TNS -276.0), hold -5.4 ps; COMPAT -3.1 ps; SHIFT
       hold -11.7 ps (as run r44)
   * - Detailed route
     - 5,811 (run r44: 2,918)
     - 0 routing violations, antenna report empty, 1,714,799 um of wire; pin access 12 min 49 s,
       routing 1 h 21 min
   * - ECO stage
     - started 19:05; see below
     - the FULL repair ended after 2,876 s, the COMPAT repair 1,090 s later and the repair of
       every mode together 2,440 s after that (about 21:03); the stage's route of every net was
       running at the landing

The ECO stage
-------------

The stage extracts the route database and repairs FULL, then COMPAT, then every mode together, on
the extracted wires, estimating the nets that it changes from placement; it then removes every
wire and routes all nets again along the kept guides.

.. code-block:: text

   eco: before FULL repair, FULL, SS setup -88.3 ps (367 failing), SS hold 11.9 ps (0 failing), FF setup 214.1 ps (0 failing), FF hold -11.4 ps (78 failing)
   eco:   worst SS setup reg_rdata[9]$_DFFE_PP_/D
   eco:   worst FF hold u_core.g_link[2].u_link.u_framer.word_q[17]$_DFF_P_/D
   eco: FULL repair added 16767 cells, removed 1 and changed 1032
   eco: after FULL repair, round 1, FULL, SS setup -2.6 ps (2 failing), SS hold 38.4 ps (0 failing), FF setup 217.2 ps (0 failing), FF hold 8.8 ps (0 failing)
   eco:   worst SS setup u_core.u_queue_lists.fetch_slot_q[5]$_DFF_P_/D
   eco: FULL repair added 17562 cells, removed 1 and changed 1034
   eco: after FULL repair, round 2, FULL, SS setup 5.6 ps (0 failing), SS hold 39.6 ps (0 failing), FF setup 217.2 ps (0 failing), FF hold 14.2 ps (0 failing)
   eco: FULL repaired after 2876 s
   eco: before COMPAT repair, COMPAT, SS setup 25.0 ps (0 failing), SS hold 39.6 ps (0 failing), FF setup 228.2 ps (0 failing), FF hold 14.2 ps (0 failing)
   eco: COMPAT repair added 42 cells, removed 0 and changed 0
   eco: after COMPAT repair, round 1, COMPAT, SS setup 25.0 ps (0 failing), SS hold 39.5 ps (0 failing), FF setup 228.2 ps (0 failing), FF hold 14.9 ps (0 failing)
   eco: COMPAT repaired after 1090 s
   eco: before ALL repair, SHIFT, SS setup 298.1 ps (0 failing), SS hold -2.6 ps (16 failing), FF setup 554.9 ps (0 failing), FF hold 7.6 ps (0 failing)
   eco:   worst SS hold u_ingress.beat_addr_q[9]$_DFF_P_/D
   eco: ALL repair added 86 cells, removed 0 and changed 6
   eco: after ALL repair, round 1, FULL, SS setup 8.3 ps (0 failing), SS hold 39.5 ps (0 failing), FF setup 217.2 ps (0 failing), FF hold 15.0 ps (0 failing)
   eco: after ALL repair, round 1, COMPAT, SS setup 25.0 ps (0 failing), SS hold 39.5 ps (0 failing), FF setup 237.3 ps (0 failing), FF hold 15.0 ps (0 failing)
   eco: after ALL repair, round 1, SHIFT, SS setup 298.1 ps (0 failing), SS hold 15.7 ps (0 failing), FF setup 554.9 ps (0 failing), FF hold 15.0 ps (0 failing)
   eco: ALL repaired after 2440 s

The routed extraction misses FULL setup by 88.3 ps, against -32.5 ps on the global route's
estimates, and the worst path is again the register port's read multiplexer (reg_rdata[9]), as on
runs r31, r38 and r40. The repair's figures are estimates on the nets that it changed; they are
judged only after the stage's route and the fix stage, as on run r42, whose ECO stage read -44.4 ps
routed after +4.9 ps estimated.

The session's landing came while the ECO stage was running; the fix stage, finish, GDS and
sign-off were not run on this layout. ``make gds`` goes on from the route database if the build
folder survives, since every stage is stamped by the content of its inputs.
