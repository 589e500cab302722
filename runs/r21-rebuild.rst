r21: the flow of 8579b6c rebuilt from the power grid
=====================================================

``make gds`` of commit 8579b6c in build/flow, started at the beginning of a session: synthesis and
the floorplan were those of run r17 (their inputs' content unchanged), and every stage from the
power grid on ran again with the changes made for run r17's sign-off findings: the SRAM grid's
halo on the SRAMs' sides only (6ebfba2), the link clock multiplexer's tie cells taken along in
placement (9f995d3), the tree balance after the first FULL repair (bd854bb), and the ECO stage's
repair of all modes in one session with a hold margin of 15 ps and a slew margin of 20% (96c7f09,
6a59a40). Eight threads for the stages, fourteen for the router, as make pins them.

Stages
------

.. code-block:: text

   place: 19 clock root cells moved beside lclk_a
   place: 2 clock root cells moved beside cclk
   place: FULL, worst slack max -25.4 tns max -76.7
   place: done in 1317 s
   clock tree: pass 1, u_lclk_test_mux.u_ao: 28107 registers, 407.6 to 503.8 ps (skew 96.2), target 479.7 ps
   cts: 940 balance buffers after 485 s
   cts: scan clock balanced to 2.7 ps between the trees after 251 s
   cts: after SHIFT repair: SHIFT, worst slack max 211.6 worst slack min 1.3 tns max 0.0
   cts: after FULL repair: FULL, worst slack max -24.5 worst slack min 5.0 tns max -75.1
   cts: done in 2802 s
   grt: after repair: FULL, worst slack max -28.5 worst slack min -46.4 tns max -138.9
   grt: COMPAT: COMPAT, worst slack max -3.3 worst slack min -46.9 tns max -7.4
   grt: SHIFT: SHIFT, worst slack max 293.0 worst slack min -61.8 tns max 0.0
   grt: done in 1391 s
   route: detailed route done after 3466 s, 0 violations

The global route had no overflow (M2 47%, M3 55%, M4 38% of their resources; 2,043,459 um). The
tree stage ended as run r18's did (-24.5 ps), against run r17's -46.3 ps.

Own checks on the route database (before the ECO stage), extracted (excerpt; COMPAT reads as FULL):

.. code-block:: text

   Mode    Corner Tree  Clock   Registers   Min_ps   Max_ps  Mean_ps  Skew_ps   Limit_ps Result
   FULL    SS     cclk  cclk         6971    333.0    375.7    350.5     42.7  350 /  80 FAIL
   FULL    SS     lclk  lclk_a      28115    450.2    552.8    511.9    102.6  420 /  80 FAIL
   FULL    FF     cclk  cclk         6971    208.5    250.0    232.3     41.6  350 /  80 PASS
   FULL    FF     lclk  lclk_a      28115    287.0    379.9    339.0     92.9  420 /  80 FAIL
   COMPAT  SS     lclk  lclk_b      28115    449.2    551.8    510.9    102.6  420 /  80 FAIL
   utilization: PASS starting 53.93% against 54%, layout 64.91%, die 223.560 x 289.440 um
   vt_share: PASS, SLVT share 3.0% (limit 28%), of 172,732 cells

The clock tree check first read this database about 200 ps early (lclk 254.6 to 336.4 ps at SS):
the route database's clock nets still carry their buffers' names, and the SPEF reader took their
nodes for instance pins. The check renames such nets in its session since 34e8ef0; the figures
above are from that version.

ECO stage
---------

The repairs' own figures (extracted wires for the nets left alone, estimates for the others):

.. code-block:: text

   eco: before ALL repair, FULL, SS setup -6.5 ps (1 failing), SS hold 20.7 ps (0 failing), FF setup 173.3 ps (0 failing), FF hold 14.6 ps (0 failing)
   eco: before ALL repair, SHIFT, SS setup 300.8 ps (0 failing), SS hold -44.5 ps (715 failing), FF setup 563.0 ps (0 failing), FF hold -32.0 ps (487 failing)
   eco: ALL repair added 5159 cells, removed 0 and changed 3
   eco: after ALL repair, round 2, FULL, SS setup -3.6 ps (1 failing), SS hold 20.5 ps (0 failing), FF setup 176.5 ps (0 failing), FF hold 12.8 ps (0 failing)
   eco: after ALL repair, round 2, COMPAT, SS setup 10.0 ps (0 failing), SS hold 19.8 ps (0 failing), FF setup 176.5 ps (0 failing), FF hold 12.8 ps (0 failing)
   eco: after ALL repair, round 2, SHIFT, SS setup 301.2 ps (0 failing), SS hold 15.0 ps (0 failing), FF setup 563.2 ps (0 failing), FF hold 12.8 ps (0 failing)

The repair of all modes added 5,159 cells here, against 18,677 on run r17's layout (run r19).

The route step routed the 49,796 nets without wires globally (326 s) and every net in detail
along the kept guides: 0 violations after 3,083 s. The report steps, each mode in a session of its
own on the stage's extraction of the routed database:

.. code-block:: text

   eco: eco, FULL, SS setup -108.2 ps (98 failing), SS hold 15.3 ps (0 failing), FF setup 130.9 ps (0 failing), FF hold -2.1 ps (2 failing)
   eco:   worst SS setup u_core.g_link[3].u_link.u_receiver.word[54]$_DFF_P_/D
   eco:   worst FF hold u_core.push_desc[38]$_DFF_P_/D
   eco: eco, COMPAT, SS setup -96.8 ps (20 failing), SS hold 14.5 ps (0 failing), FF setup 130.9 ps (0 failing), FF hold -2.1 ps (2 failing)
   eco:   worst SS setup u_ingress.beat_data_q[241]$_DFF_P_/D
   eco: eco, SHIFT, SS setup 280.7 ps (0 failing), SS hold 14.7 ps (0 failing), FF setup 548.4 ps (0 failing), FF hold -12.5 ps (327 failing)
   eco:   worst FF hold l_cfg[74]$_DFF_P_/D
   eco: wrote build/flow/eco.odb after 8743 s

Worst FULL path (eco_timing_full.txt), read:

.. code-block:: text

   400.00  869.97 ^ input external delay
     7.02  877.00 ^ rx_data[246] (in)
    48.86  925.86 ^ hold30161/Y (BUFx2_ASAP7_75t_R)
    64.08  989.94 ^ hold22826/Y (BUFx2_ASAP7_75t_R)
    57.67 1047.61 ^ hold30162/Y (BUFx2_ASAP7_75t_R)
    57.39 1105.00 ^ hold18028/Y (BUFx2_ASAP7_75t_R)
    65.50 1170.50 ^ hold30163/Y (BUFx2_ASAP7_75t_R)
    74.72 1245.22 ^ input254/Y (BUFx2_ASAP7_75t_L)
   172.59 1417.81 ^ hold30164/Y (BUFx2_ASAP7_75t_R)
    82.23 1500.04 ^ u_core.g_link[3].u_link.u_receiver.word[54]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           -108.18   slack (VIOLATED)

The input buffer and five hold buffers stand together at x 215 to 221 um, y 115 to 119 um, by
the port on the east edge; the last hold buffer stands at (220.3, 181.4) um, and its input and
output nets were routed 100.3 and 184.5 um long, each on a BUFx2. The hold buffers on the inputs
come from the tree stage's and the ECO stage's hold repairs (SHIFT and FULL), and the repair of all
modes had estimated FULL at -3.6 ps with them. The other failing paths that the report lists are
of the same kind (rx_data and wr_data inputs, wr_addr); COMPAT's worst is wr_data into the ingress
beat register. Where the long routes came from (the east edge's link strip, or the placement of
the last hold buffer) was not traced.

The clock tree check on the final database (extracted):

.. code-block:: text

   Mode    Corner Tree  Clock   Registers   Min_ps   Max_ps  Mean_ps  Skew_ps   Limit_ps Result
   FULL    SS     cclk  cclk         6971    340.9    383.0    358.8     42.1  350 /  80 FAIL
   FULL    SS     lclk  lclk_a      28115    457.1    574.0    528.3    116.8  420 /  80 FAIL
   FULL    FF     cclk  cclk         6971    210.5    257.7    238.5     47.2  350 /  80 PASS
   FULL    FF     lclk  lclk_a      28115    294.5    401.5    352.2    106.9  420 /  80 FAIL
   COMPAT  SS     lclk  lclk_b      28115    456.7    573.5    527.9    116.8  420 /  80 FAIL

The lclk tree's latest register moved from 552.8 to 574.0 ps at SS between the route database and
the final one, on the same clock wires, as run r22 found for run r19.

SHIFT's FF hold misses fell from run r19's 607 endpoints (-16.1 ps) to 327 (-12.5 ps), with a
quarter of the cells added. No sign-off run has judged this layout; the final database and GDS
follow from make.

Sign-off of DRC alone on the final GDS (``signoff run --only drc --out build/signoff/r21_drc``,
1,614 s):

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1614 s
           fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (145.43, 11.17) in caprera_mls, (165.56, 161.09) in caprera_mls
           note: the deck ran on 134 of the die's 667 windows; --seed draws others

Both markers stand by a clock net's V1 (clktree_lclk_root_1_2_1_net at the CLK pin of ICGx8DC
_234529_, and clktree_balance664_net), as run r22 found on run r17. A run of the electrical group
alone was started beside it and had not ended when the session's results were committed.
