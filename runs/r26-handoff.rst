r26: hand-off views and the job's own simulations on run r21's final database
==============================================================================

``make handoff`` of commit 56485f9, with FLOW_DIR naming run r21's build folder, wrote and checked
every hand-off view from run r21's final database (``make gds`` of commit 8579b6c), which is not
signed off. The database was only read, and every output went into this run's own build folder. Each
OpenROAD session ran alone with 4 threads. Then ``make rate-switch-netlist`` and ``make scan-shift
SCAN_SIMULATOR=icarus`` ran on run r21's routed netlist (``final.v``).

Views
-----

The earlier hand-off wrote an abstract that obstructed each shape of the layout on its own (228,821
rectangles on 16 layers, 9.8 MB) and left the keep-out open on M2 to M7, and its Liberty check
counted arcs without reading a value. The last such views on this machine had been written from a
placement database (their logs name place_0510.odb and the placement estimate of parasitics), and
their clock-to-output arcs read 19 to 30 ns, which that check passed. The abstract now obstructs M1
to M7 over the whole outline and the keep-out on every layer of its blockage, the GDS and LEF are
checked against the final DEF, and each timing model is compared with the block's own timing in the
session that wrote it.

.. code-block:: text

   handoff: view caprera_mls.gds   321629998 bytes  caprera_mls 223.560 x 289.440 um, 788833 instances as in the DEF (582214 fill, 8200 tap), empty cells: fakeram7_64x256
   handoff: view caprera_mls.lef      272545 bytes  1752 pins, caprera_mls 223.560 x 289.440 um, whole block obstructed on M1 to M7, keep-out on 10 layers, other obstructed layers: LVTN LVTP RVTN RVTP SLVTN SLVTP
   handoff: view caprera_mls.v      68796976 bytes  1752 ports, 788833 instances
   handoff: view caprera_mls_sim.v  25016497 bytes  1750 ports, 198419 instances
   handoff: view caprera_mls_ss.spef  418719814 bytes  201346 nets
   handoff: 38 arcs compared with the block's own timing, largest difference 0.57 ps (tx_ctl[7] rise at 4.00 fF)
   handoff: view caprera_mls_full_ss.lib  1430815 bytes  1752 pins (3 constant), 911 setup, 905 hold, 834 clock-to-output arcs, 38 compared
   handoff: 38 arcs compared with the block's own timing, largest difference 0.56 ps (tx_ctl[7] rise at 4.00 fF)
   handoff: view caprera_mls_full_ff.lib  1428220 bytes  1752 pins (3 constant), 911 setup, 905 hold, 834 clock-to-output arcs, 38 compared
   handoff: view caprera_mls_full.sdc  790311 bytes  4 clocks, 909 input and 835 output ports delayed, 3 case analyses, 12 exceptions
   handoff: view caprera_mls_shift.sdc  810478 bytes  4 clocks, 909 input and 835 output ports delayed, 2 case analyses, 12 exceptions
   handoff: PASS, every view written and checked from /work/main/build/flow/final.odb

The COMPAT models gave the same counts and differences (0.57 ps at SS, 0.56 ps at FF). The sessions
took 14 s (netlists), 15 s (abstract), 245 to 463 s (timing models, 463 s for the FF extraction
beside a sign-off run) and 187 to 270 s (constraints).

Finding the comparison took four trial sessions. ``write_timing_model`` leaves out the constraints'
5% derate and the clock uncertainty. With the derate in place the setup and hold values missed the
timer's by about 35 ps beyond the uncertainty, and without either they agreed to 0.001 ps
(rx_data[0] setup rise -160.915 ps in the model, the period less the setup slack with a zero input
delay -160.914 ps). An output table holds the port's arrival at the load of the constraints and
moves from there with the output driver's own table, without the port's wire. For eg_data[0], whose
port net carries 10.3 fF of wire, the table falls by 23.2 ps from 10 fF to 1.44 fF, as its output
buffer would with no wire behind it. The check therefore reads each output table at the constraints'
load (4 fF on tx_*, 10 fF elsewhere), and the integration notes say that the tables move without the
wire at other loads.

The abstract's pins, by edge, layer and use (``lef_check.log``):

.. code-block:: text

   handoff: pins E       M4     SIGNAL    892
   handoff: pins E       M6     SIGNAL    148
   handoff: pins N       M5     SIGNAL      2
   handoff: pins S       M5     SIGNAL    117
   handoff: pins W       M4     SIGNAL    407
   handoff: pins W       M6     SIGNAL    184
   handoff: pins inside  M7     GROUND      1
   handoff: pins inside  M7     POWER       1

.. list-table::
   :header-rows: 1

   * - View
     - Before (the earlier hand-off)
     - r26
   * - Abstract obstructions
     - Each shape, 228,821 rectangles on 16 layers, keep-out open on M2 to M7
     - M1 to M7 whole, keep-out on M1 to Pad, 272,545 bytes
   * - Abstract check
     - Pins and directions against the database's ports
     - Pins, layers, sides and shapes, size, obstructions and keep-out against the DEF
   * - Timing models
     - FULL at SS and FF
     - FULL and COMPAT at SS and FF, one session each
   * - Arcs compared with the block's timing
     - none
     - 38 in each model, largest difference 0.57 ps
   * - Netlists
     - Without taps and fill, and one with supplies
     - Routed with supplies (788,833 instances), and one without fill, decap and tap cells
       (198,419)
   * - Layout check
     - Reads, one top cell
     - Same bytes as the stream that sign-off reads, outline and every cell count as in the DEF

Each check was then run on a damaged copy of its view (``FAULT=1``) and failed:

.. code-block:: text

   handoff: problem: 1 pin(s) differ from the DEF in layer, side or shape: eg_data[0] (M4 E against M4 W)
   handoff: problem: the keep-out (193560,249440;223560,289440) is not obstructed on Pad
   handoff: FAIL lef, 2 problem(s): 1 pin(s) differ from the DEF in layer, side or shape: eg_data[0] (M4 E against M4 W)
   handoff: problem: build/handoff/caprera_mls_sim.v.fault holds 198418 instances, the block 198419
   handoff: FAIL netlist, 3 problem(s) after 13 s: build/handoff/caprera_mls_sim.v.fault port list lacks 1 port(s): cclk
   handoff: FAIL gds, 1 problem(s): 1 cell(s) placed a different number of times than in the DEF: FILLER_ASAP7_75t_R 296409 against 296410
   handoff: problem: build/handoff/caprera_mls_ss.spef.fault holds 0 nets, the block 201346
   handoff: problem: build/handoff/caprera_mls_full_ss.lib.fault lacks 1 port(s): cclk
   handoff: problem: eg_data[0] rise at 10.00 fF: model 707.4 ps, block 702.4 ps
   handoff: FAIL liberty full ss, 4 problem(s) after 440 s: build/handoff/caprera_mls_ss.spef.fault holds 0 nets, the block 201346
   handoff: problem: eg_data[0] rise at 10.00 fF: model 415.0 ps, block 409.9 ps
   handoff: FAIL liberty compat ff, 3 problem(s) after 272 s: build/handoff/caprera_mls_compat_ff.lib.fault lacks 1 port(s): cclk
   handoff: FAIL sdc shift, 1 problem(s) after 182 s: build/handoff/caprera_mls_shift.sdc.fault gives 1 port(s) no delay: {eg_data[0]}

The other two models and the FF parasitics failed in the same way, and so did the FULL and COMPAT
constraints.

Simulations on the routed netlist
---------------------------------

.. code-block:: text

   rate-switch: FULL to COMPAT 1 done in 5.0 lclk_b cycles (8.0 ns, 2 STATUS reads)
   rate-switch: 901 lclk phases, shortest 500 ps at 4.500 ns, longest 3973 ps
   rate-switch PASS: 10 switches, worst phase 500 ps, slowest switch 5.0 lclk_b cycles
   scan-shift: 34991 scan flops, chains of up to 2733 flops accepted
   scan-shift: chain  0 length 2307, output 1 after the zeros
   scan-shift: chain 15 length 2160, output 0 after the zeros
   scan-shift PASS: 16 chains, 34991 flops, lengths up to 2308, 74880 bits checked, scan_out never unknown

The rate switch took 29 s and the scan shift 917 s in Icarus. Both are four-state and zero-delay: no
SDF was annotated, so they show the netlist's function, not its timing.

Clock insertion for the integration notes
-----------------------------------------

``make check-clock-tree`` on run r21's final database gave the insertion delays at both corners in
both modes for the integration notes. The run records before this one give COMPAT at FF nowhere. The
check fails, as it did on run r21:

.. code-block:: text

   Mode    Corner Tree  Clock   Registers   Min_ps   Max_ps  Mean_ps  Skew_ps   Limit_ps Result
   FULL    SS     cclk  cclk         6971    340.9    383.0    358.8     42.1  350 /  80 FAIL
   FULL    SS     lclk  lclk_a      28115    457.1    574.0    528.3    116.8  420 /  80 FAIL
   FULL    FF     cclk  cclk         6971    210.5    257.7    238.5     47.2  350 /  80 PASS
   FULL    FF     lclk  lclk_a      28115    294.5    401.5    352.2    106.9  420 /  80 FAIL
   COMPAT  SS     cclk  cclk         6971    340.9    383.0    358.8     42.1  350 /  80 FAIL
   COMPAT  SS     lclk  lclk_b      28115    456.7    573.5    527.9    116.8  420 /  80 FAIL
   COMPAT  FF     cclk  cclk         6971    210.5    257.7    238.5     47.2  350 /  80 PASS
   COMPAT  FF     lclk  lclk_b      28115    294.2    401.1    351.9    106.9  420 /  80 FAIL

Not run or not checked
----------------------

- No sign-off run recorded here has judged run r21's timing, slew or IR drop. The views carry a
  layout that misses setup and hold on the ECO stage's own extraction, two DRC markers and the
  clock tree targets.
- The abstract was not read by a router, and no chip-level flow placed the block or the PLL pair
  in its keep-out.
- The timing models were not read by a second timer, and the SRAMs' 10% derate inside them was not
  checked. Each output table was compared at the constraints' load alone, because a load set after
  the parasitics are read did not always reach the port's net in the trial sessions (eg_data[0]
  read 703.8 ps at both 0 and 1.44 fF). The tables' other entries were not compared.
- The GDS was not run through DRC or LVS again. It is byte for byte the stream that run r21's DRC
  run read.
