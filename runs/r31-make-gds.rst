r31: make gds with the chain order, early SRAM clocks and HB hold cells
======================================================================

``make gds`` in build/flow of commit 99fdc9f, eight threads for the stages and fourteen for the
router, beside run r30's sign-off and other probes. Placement ran again since the port budget file
had changed (the same written constraints), and every later stage since their scripts had.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - Placement
     - 952
     - FULL -33.7 ps (TNS -230.8), COMPAT +20.3 ps, as run r27
   * - Tree stage
     - 1,875
     - trees built: lclk 397.3 to 457.1 ps (skew 59.8, the SRAMs earliest), cclk 289.5 to 327.8 ps;
       first FULL repair 546 hold insertions at 2,640 endpoints (area +0.8%); end FULL -49.5 ps
       (TNS -360.2), hold +5.0; 3,278 HB4xp67 hold cells, 159,305 cells but fill (run r27: 9,246
       and 165,279)
   * - Global route
     - 1,284
     - no overflow, 35.67% usage, 1,939,333 um; after repair FULL -38.7 ps (TNS -324.8), COMPAT
       -1.0 ps, hold -7.7 ps, SHIFT hold -26.3 ps
   * - Detailed route
     - 2,835
     - 0 violations, 161,314 cells but fill
   * - ECO stage
     - 7,140
     - before repair FULL -72.7 ps (290 failing), FF hold -9.4 ps; repair estimates FULL -4.6 ps,
       FF hold +9.7 ps (SHIFT +1.1); routed again: see below; 178,819 cells but fill, 19,177 hold
       cells
   * - Finish and GDS
     - about 600
     - final.odb, final.gds

The ECO stage's own extraction of the routed database:

.. code-block:: text

   eco: eco, FULL, SS setup -59.6 ps (27 failing), SS hold 35.5 ps (0 failing), FF setup 214.8 ps (0 failing), FF hold 9.3 ps (0 failing)
   eco:   worst SS setup reg_rdata[2]$_DFFE_PP_/D
   eco: eco, COMPAT, SS setup -59.6 ps (6 failing), SS hold 35.5 ps (0 failing), FF setup 215.1 ps (0 failing), FF hold 9.3 ps (0 failing)
   eco: eco, SHIFT, SS setup 256.7 ps (0 failing), SS hold 17.5 ps (0 failing), FF setup 525.9 ps (0 failing), FF hold 2.7 ps (0 failing)

Routing every net again along the kept guides lost 55 ps of FULL setup against the repair's
estimate, more than run r30's 31.4 ps. The worst path is the register port's read multiplexer,
from u_regfile.addr_q[0] through 10 cells to the reg_rdata[2] register, where a BUFx2 takes 115
ps, an OA22x2 144 ps, an AO21x1 149 ps and an AND5x1 135 ps on the routed wires. Every hold passed
on the extraction. The ECO stage's FULL repair again added about 16,000 hold cells for its 15 ps
margin (HB4xp67 this time, 19,177 hold cells in all against run r30's 26,643 BUFx2).

Own clock tree check on the final database (extracted)
------------------------------------------------------

.. code-block:: text

   clock_tree: cclk cclk: 6971 registers (6971 flops, 0 SRAMs, 5148 behind clock gates), insertion 295.1 to 348.1 ps, mean 325.4, skew 53.0 ps, PASS
   clock_tree: lclk lclk_a: 28115 registers (28107 flops, 8 SRAMs, 18148 behind clock gates), insertion 370.4 to 436.6 ps, mean 410.8, skew 66.2 ps, FAIL
   clock_tree:   insertion 436.6 ps over 420 ps

In COMPAT at SS lclk_b reads 371.2 to 437.4 ps (skew 66.2 ps) and fails alike; at FF both trees
pass (lclk 266.1 to 319.1 ps, skew 53.0; cclk 209.7 to 257.8 ps, skew 48.1).

The latest lclk register came 14.8 ps earlier than on run r30's layout (451.4 ps), since the split
rule of commit c912ae8 no longer hangs link 7's cfg_link_enable on a gate 87 um away; the SRAMs,
now a leaf stage early, are the earliest sinks (370.4 ps). The cclk tree passes with 1.9 ps to
spare.

Sign-off
--------

``signoff run signoff/caprera_mls.toml --only slack,electrical,drc --seed 2 -j 4 --out FOLDER`` on
the final database and GDS, beside the own clock tree check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1866 s
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
           note: 78263 markers lie in 15 rules that stock blocks break too, and are not judged
   FAIL  electrical   16 of 19 items passed, 2510 s
           fail slew/FULL/SS: 1 pins over; worst _167122_/B1 0.3249 ns (at most 0.32)
           fail slew/COMPAT/SS: 1 pins over; worst _167122_/B1 0.3249 ns (at most 0.32)
           fail slew/SHIFT/SS: 1 pins over; worst _167122_/B1 0.3249 ns (at most 0.32)
   OPEN  slack        61 of 63 items passed, 2513 s
           fail setup/FULL/SS: -0.059584 ns (at least 0), u_regfile.addr_q[0]$_DFF_P_/QN to reg_rdata[2]$_DFFE_PP_/D; 27 of 73781 endpoints miss, by 0.3085 ns in all
           fail setup/COMPAT/SS: -0.059584 ns (at least 0), u_regfile.addr_q[0]$_DFF_P_/QN to reg_rdata[2]$_DFFE_PP_/D; 6 of 73781 endpoints miss, by 0.1176 ns in all
   figures: period_ns=1 setup_slack_ns=-0.059584 hold_slack_ns=0.009319

Sign-off's setup equals the ECO stage's extraction. Every hold passes, the worst +9.3 ps at FF.
DRC drew another 134 windows than run r30's (seed 2) and found no judged marker. One pin misses the
slew limit by 4.9 ps at SS; it is listed in signoff/pending. The clocks, sdc, exceptions and other
groups were not run on this layout.

Clocks group
------------

``signoff run signoff/caprera_mls.toml -D flow=FOLDER --only clocks -j 4 --out FOLDER`` on a copy of
this run's final database, made in the next session beside the fix stage's trials (run r33), took
9,801 s and passed all 21 of its checks; only its pending item failed, since the pending row for
the clock pin slew (seen on run r30) had nothing left to cover, and the row was removed:

.. code-block:: text

   FAIL  clocks       21 of 22 items passed, 9801 s
           fail pending/*: nothing fails under the pending row caprera_mls:clocks: remove the row

The clock pin slew at TT reads 48.7 ps at worst (at most 60, u_wd_fifo.second_beat[4][246]), 0 of
35,082 pins over, in every mode. The port registers lie within 21.3 to 25.5 ps of their tree's mean
arrival in FULL and COMPAT at every corner (at most 50 ps, 80 ps for lclk_b in COMPAT), and within
53.5 ps in SHIFT (at most 500 ps).
