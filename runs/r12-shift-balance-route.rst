r12: balanced scan clock, routed
================================

The tree stage of commit 9431260 (first trunk buffer beside each test mux, trunk step 90 um,
scan clock balance, SHIFT repair) ran on the placed database of runs r11, then global and detailed
routing, fill and streaming. The stages were run one by one with FLOW_DIR pointing at a folder of
their own, not through make, and the ECO stage was not run. The layout was then judged with
`signoff run signoff/caprera_mls.toml -D flow=FOLDER --record` and the own checks.

.. code-block:: text

   clock tree: scan_clk reaches 28115 of 28115 registers below u_lclk_test_mux.u_ao at 629.6 ps on average
   clock tree: scan_clk reaches 6971 of 6971 registers below u_cclk_test_mux.u_ao at 348.3 ps on average
   clock tree: pass 1, u_cclk_test_mux.u_ao now -65.0 ps early, 24.7 ps a buffer
   clock tree: pass 2, u_cclk_test_mux.u_ao is 281.3 ps early, chain of 11 buffers
   clock tree: scan_clk reaches 6971 of 6971 registers below u_cclk_test_mux.u_ao at 622.2 ps on average
   cts: after SHIFT repair: SHIFT, worst slack max 238.8 worst slack min 4.8 tns max 0.0
   cts: after FULL repair: FULL, worst slack max 3.3 worst slack min 5.0 tns max 0.0
   grt: after repair: FULL, worst slack max -29.8 worst slack min -40.9 tns max -188.0
   grt: COMPAT: COMPAT, worst slack max 5.5 worst slack min -41.4 tns max 0.0
   grt: SHIFT: SHIFT, worst slack max 333.6 worst slack min -33.8 tns max 0.0
   route: detailed route done after 2629 s, 0 violations

Global routing used 36.8% of the resources with no overflow. With the two trees balanced, SHIFT
hold at global routing is -33.8 ps, against -200.8 ps in run r10. FULL is worse than in r10 at
global routing (-29.8 ps setup and -40.9 ps hold, against -15.4 and -21.0). The worst hold paths
are rx_data inputs into link 3's receiver, whose branch of the lclk tree (clktree_lclk_root_5)
arrives about 100 ps after the mean that the port budget counts from.

Sign-off
--------

The sign-off run had passed lock, size, structure, design, bench, coverage, equiv, placement, lvs,
crossings, grid, gatesim, macros, mutants, rtl, drc, parasitics and corners, and failed slack and
electrical, when this record was written; power, IR drop, routing, clocks, sdc, exceptions,
constrained and record were still running.

The timing reports of the sign-off run (extracted, 5% derates) give:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - FULL
     - -48.7
     - -5.1
     - -33.2
   * - COMPAT
     - -23.0
     - -5.8
     - -33.2
   * - SHIFT
     - +315.9
     - -103.8
     - -123.7

Against run r10, SHIFT hold improved from -388 to -103.8 ps at SS. What is left are the pointer
synchronizers' first stages, whose inputs come from the other tree: the flow of this run still
left functional inputs out of its SHIFT repair (changed in 4613c03). The FF hold misses are SRAM
write-data inputs of the reassembly buffer, and the worst setup path runs from link 2's framer to
tx_data. The slew limit is missed on 1,260 pins at SS, again led by the scan enable tree's first
level (1.66 ns), and 2 output pins exceed the capacitance limit.

.. code-block:: text

   fail setup/FULL/SS: -0.048705 ns (at least 0), u_core.g_link[2].u_link.u_framer.sending_write$_SDFFE_PP0N_/QN to tx_data[171]$_SDFF_PP0_/D; 283 of 73226 endpoints miss, by 2.085 ns in all
   fail hold/FULL/FF: -0.033194 ns (at least 0), u_core.u_reassembly_buffer.g_bank[2].u_sram.wdata_q[147]$_DFF_P_/QN to u_core.u_reassembly_buffer.g_bank[2].u_sram.u_macro/wd_in[147]; 794 of 73006 endpoints miss, by 6.45 ns in all
   fail setup/COMPAT/SS: -0.023036 ns (at least 0), wr_valid to rd_ready$_SDFF_PP0_/D; 12 of 73226 endpoints miss, by 0.1815 ns in all
   fail hold/SHIFT/SS: -0.10383 ns (at least 0), u_wd_fifo.u_sync_wr_pointer.d[2]$_SDFF_PP0_/QN to u_wd_fifo.u_sync_wr_pointer.meta[2]$_DFF_P_/D; 322 of 73222 endpoints miss, by 13.18 ns in all
   fail slew/FULL/SS: 1259 pins over; worst tree_scan_en_10/A 1.656 ns (at most 0.32), tree_scan_en_9/A 1.606 ns (at most 0.32)

Own checks
----------

.. code-block:: text

   Mode    Corner Tree  Clock   Registers   Min_ps   Max_ps  Mean_ps  Skew_ps   Limit_ps Result
   FULL    SS     cclk  cclk         6971    282.4    407.1    354.4    124.8  350 /  80 FAIL
   FULL    SS     lclk  lclk_a      28115    398.3    563.4    467.9    165.1  420 /  80 FAIL
   FULL    FF     cclk  cclk         6971    177.6    285.2    239.8    107.6  350 /  80 FAIL
   FULL    FF     lclk  lclk_a      28115    244.0    380.0    303.8    136.0  420 /  80 FAIL
   COMPAT  SS     lclk  lclk_b      28115    396.6    561.7    466.2    165.1  420 /  80 FAIL

.. code-block:: text

   check-scan-chains: PASS 16 chains, 34991 scan flops, lengths 2159 to 2308 (6.9% apart), each chain on one clock
   utilization: PASS starting 53.93% against 54%, layout 62.06%, die 223.560 x 289.440 um
   vt_share: PASS, SLVT share 3.4% (limit 28%)
   scan-shift: PASS 16 chains, 34991 flops, lengths up to 2308, 74880 bits checked, unknown values not modelled by this simulator
   scan-shift: PASS 16 chains, 34991 flops, lengths up to 2308, 74880 bits checked, scan_out never unknown (Icarus)
   rate-switch PASS: 10 switches, worst phase 500 ps, slowest switch 5.0 lclk_b cycles
   four-state PASS: no unknown control output after reset (RTL)

The own checks ran through make with FLOW_DIR and the check variables pointing at this layout; the
utilization check took its starting netlist from the floorplan of build/flow, from which this
layout's placement came.

Against run r09, lclk insertion fell by 17 ps and its mean by 15 ps, but cclk insertion rose from
383.5 to 407.1 ps and both skews grew. The cause of the cclk rise was not traced.

Second sign-off run: routing, clocks, sdc, exceptions and constrained
---------------------------------------------------------------------

The first sign-off run of this layout was ended by the stop before it reached five groups. They
were run again on the same layout, alone, with
``signoff run signoff/caprera_mls.toml -D flow=FOLDER --only routing,clocks,sdc,exceptions,constrained``
(the session of 2026-12-25 evening; 2 h 25 min, most of it the three timing audits, about 35 minutes
each, and the routing strips). Routing, sdc, exceptions and constrained pass; their only failed
item is that a pending row stood for them. Clocks fails on three kinds of item:

.. code-block:: text

   FAIL  constrained  26 of 27 items passed, 8176 s
           fail pending/*: nothing fails under the pending row caprera_mls:constrained: remove the row
           note: timed by set_max_delay alone, with no port budget: crst_n, lrst_n
   FAIL  exceptions   3 of 4 items passed, 8176 s
   FAIL  sdc          32 of 33 items passed, 8177 s
   FAIL  routing      5 of 6 items passed, 8718 s
   OPEN  clocks       6 of 21 items passed, 8176 s
           fail tree/FULL: lclk_a, lclk_b: drives 2 registers with no tree between
           fail port_skew/FULL/SS/lclk_a: 0.063359 ns (at most 0.05), u_core.g_link[3].u_link.tail_total[6]$_DFF_P_/CLK at 0.3692, mean 0.4325; 271 of 1065 port registers over
           fail port_skew/FULL/SS/cclk: 0.064794 ns (at most 0.05), u_egress.data_q[258]$_SDFFE_PP0P_/CLK at 0.2617, mean 0.3265; 315 of 945 port registers over
           fail slew/FULL/TT: 177.55 ps (at most 60), u_eg_fifo.storage[9][203]$_DFF_P_/CLK; 3556 of 35082 pins over
           fail port_skew/FULL/FF/lclk_a: 0.054418 ns (at most 0.05), tx_data[252]$_SDFF_PP0_/CLK at 0.2275, mean 0.2819; 144 of 1065 port registers over
   figures: wire_length_um=1.6845e+06 timed_endpoints=2.2221e+05 exceptions=22 excepted_endpoints=6322 max_delays_ns=1

The tree and slew items fail in COMPAT and SHIFT too, and COMPAT's cclk port skew; lclk_b's port
skew in COMPAT and scan_clk's in SHIFT pass. The two registers that each link clock
port drives without a buffer are the synchronizers of the glitch-free multiplexer, which sit ahead
of the trees. The slow clock-pin slews are behind the split clock gates (ICGx4 in this run; 2,300
of the 3,556 pins are egress FIFO entries). Port registers lie up to 65 ps from their clock's mean
arrival, against 50 ps: the early ones are the egress data registers on cclk and link 3's token
count on lclk.
