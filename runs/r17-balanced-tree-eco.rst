r17: balanced trees to GDS through the ECO stage
================================================

``make gds`` from commit 389bc3c in build/flow, from the tree stage on (placement of run r13,
unchanged): a split gate weighs at least one leaf, balance buffers lift each tree's early branches
before any repair, the global-route stage and each ECO round repair slew and capacitance with the
mode's case analysis taken back, and the ECO stage repairs setup with a margin of 20 ps. The
figures are the stages' own reports; no sign-off run judged this layout in this session.

Tree stage (placement estimates):

.. code-block:: text

   cts: 1127 clock buffers after 13 s
   clock tree: pass 7, u_lclk_test_mux.u_ao: 28107 registers, 455.1 to 503.1 ps (skew 48.0), target 481.9 ps
   clock tree: pass 7, u_cclk_test_mux.u_ao: 6971 registers, 317.4 to 354.6 ps (skew 37.2), target 342.8 ps
   cts: 873 balance buffers after 399 s
   cts: after FULL repair: FULL, worst slack max -52.1 worst slack min 4.1 tns max -603.7
   cts: after COMPAT repair: COMPAT, worst slack max 10.0 worst slack min 4.8 tns max 0.0
   cts: after SHIFT repair: SHIFT, worst slack max 211.6 worst slack min 1.3 tns max 0.0
   cts: after FULL repair: FULL, worst slack max -46.3 worst slack min 5.0 tns max -255.8

FULL's misses are first_valid_q to fetch_slot_q, whose 954 ps of logic met timing in earlier runs
only with an early launch branch; run r18 moves the balance after the first repair.

Global-route stage (global-route estimates):

.. code-block:: text

   grt: before repair: FULL, worst slack max -68.0 worst slack min -27.3 tns max -3763.4
   [INFO RSZ-0038] Inserted 461 buffers in 189 nets.
   grt: after repair: FULL, worst slack max -39.0 worst slack min -45.5 tns max -497.0
   grt: COMPAT: COMPAT, worst slack max 4.8 worst slack min -45.5 tns max 0.0

Run r16, the same stages with the tree of a7ad389, read -131.0 ps after the repair. Detailed routing
ended with 0 violations after 2,880 s.

ECO stage (the stage's extraction; repairs judged on extracted wires and placement estimates of the
nets they changed):

.. code-block:: text

   eco: before FULL repair, FULL, SS setup -62.6 ps (631 failing), SS hold -23.1 ps (107 failing), FF setup 182.3 ps (0 failing), FF hold -43.4 ps (1203 failing)
   eco: after FULL repair, round 2, FULL, SS setup -12.6 ps (3 failing), SS hold 15.4 ps (0 failing), FF setup 189.6 ps (0 failing), FF hold 1.0 ps (0 failing)
   eco: before SHIFT repair, SHIFT, SS setup 276.1 ps (0 failing), SS hold -29.2 ps (516 failing), FF setup 544.2 ps (0 failing), FF hold -6.5 ps (119 failing)
   eco: after SHIFT repair, round 1, SHIFT, SS setup 276.1 ps (0 failing), SS hold 3.8 ps (0 failing), FF setup 544.2 ps (0 failing), FF hold 1.0 ps (0 failing)

The FULL repair added 2,642 cells and changed 729; the three left at -12.6 ps are fetch_slot_q
again. SHIFT added 1,110 hold buffers (run r13: 366); why so many more was not traced.

The route step routed the 8,976 changed nets globally along the kept guides of the others and then
every net in detail (0 violations after 3,284 s, about 30 GB). The closing reports, on the stage's
own extraction of the routed result:

.. code-block:: text

   eco: eco, FULL, SS setup -113.8 ps (36 failing), SS hold 15.3 ps (0 failing), FF setup 124.9 ps (0 failing), FF hold -9.4 ps (125 failing)
   eco:   worst SS setup rd_ready$_SDFF_PP0_/D
   eco:   worst FF hold u_core.push_desc[1]$_DFF_P_/D
   eco: eco, COMPAT, SS setup -113.8 ps (10 failing), SS hold 15.3 ps (0 failing), FF setup 124.9 ps (0 failing), FF hold -9.4 ps (125 failing)
   eco: eco, SHIFT, SS setup 268.2 ps (0 failing), SS hold 15.3 ps (0 failing), FF setup 538.9 ps (0 failing), FF hold -22.6 ps (866 failing)

The worst FULL path (eco_timing_full.txt) runs from the input wr_valid, 500 ps after cclk's mean
arrival at 343.7 ps, into rd_ready, clocked at 292.0 ps, through four hold buffers (hold27469,
hold27470, hold27471, hold27472; 140 ps in all) that the SHIFT repair added last: their numbers lie
in the range of its 1,110 cells. SHIFT repairs hold alone, after FULL, so it cannot see what its
buffers cost FULL. SHIFT's own hold then fails on 866 endpoints at FF on the routed wires, against
+1.0 ps on the repair's estimates. The stage's SS setup of -12.6 ps after the FULL repair thus
ended at -113.8 ps.

Fill, GDS and the final database followed (make gds ended at 04:29). The own checks on this final
database are in runs/r17-own-checks.txt.
