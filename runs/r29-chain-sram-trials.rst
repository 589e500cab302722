r29: scan chains ordered by clock arrival, and SRAMs a leaf stage early
=======================================================================

Two trials of the tree stage (``flow/cts.tcl`` of branch chain, ``FLOW_DIR`` set to a folder of
their own, not by make) on a copy of run r27's ``place.odb``, side by side with other runs. The
tree stage's other settings are those of main at b3959c5, whose split rule for far small gate
clusters (commit c912ae8) was not yet in run r27.

Trial 1 orders each scan chain by clock leaf from the latest to the earliest, in bands of 10 ps of
mean leaf arrival, along its strip within each band. Trial 2 adds the SRAM clock pins hung on local
buffers in place of leaf buffers of their own.

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement estimates)
     - Run r27
     - Trial 1
     - Trial 2
   * - lclk registers, trees built
     - 409.4 to 469.6 ps
     - 409.0 to 457.1 ps, skew 48.0
     - 397.3 to 457.1 ps, skew 59.8 (the SRAMs earliest)
   * - cclk registers, trees built
     - 290.9 to 327.8 ps
     - 289.5 to 327.8 ps
     - 289.5 to 327.8 ps
   * - SRAM clock pins
     - not printed
     - 425.1 to 440.9 ps
     - 397.4 to 411.4 ps
   * - First FULL repair: hold endpoints, hold buffers
     - 3,204, 9,138
     - 3,143, 9,136
     - 2,640, 5,998
   * - End of the tree stage, FULL setup (TNS)
     - -54.5 ps (-547.5)
     - -53.7 ps (-999.4)
     - -49.5 ps (-360.2)
   * - Hold buffers, cells but fill, end of the tree stage
     - 9,246, 165,279
     - 9,241, 165,314
     - 6,598, 162,625
   * - Stage time (four threads requested, the stage's own count of 8 set)
     - 2,301 s
     - 1,558 s
     - 1,398 s

Trial 1's chains: the largest step from a flop to a later-clocked one fell from 8.4 to 29.6 ps a
chain (as stitched at placement) to 6.6 to 10.1 ps, with three or four bands a chain, and the sum of
the distances between neighbours from 194 mm to 143 mm. The hold buffers did not fall: in trial
1's database after the first FULL repair, 350 of the buffers' sinks were scan inputs, 851 register
D pins, 1,565 SRAM write data pins and most of the rest inverters and buffers on the way to them.

With the hold buffers of trial 1 taken out again (``remove_buffers``) the SRAM input pins read a
hold slack of -36.5 ps at worst and -12.5 ps at the median over 2,112 pins, against a setup slack
of 556 ps or more, and the read data a setup slack of 660 ps or more. The same reading on trial 2
gave -19.4 ps at worst and +0.5 ps at the median, with setup slack 440.7 ps or more. Grouped by the
first cell ahead of each chain of hold buffers, trial 2's 5,998 buffers stand behind the ports
rx_data (1,222), wr_data (767), wr_addr and rd_addr (180) and the register port (about 110), and
behind registers of the write buffer (771) and the reassembly buffer (696), which feed the SRAMs;
1,905 of them end at SRAM write data pins.

A third probe repaired hold again on trial 2's database after the first FULL repair, its hold
buffers removed, in FULL at both corners with the tree stage's margin of 5 ps, once with the flow's
cells and once with the HB delay cells, which the platform's dont-use pattern for *xp* cells bars,
freed for the hold repair alone (two threads each, side by side):

.. code-block:: text

   probe: before: FULL, worst slack max -53.7 worst slack min -63.7 tns max -441.6
   probe: after: FULL, worst slack max -53.7 worst slack min 5.0 tns max -441.6
   probe: hold cells 5941, area 433.1 um2: BUFx2_ASAP7_75t_R 5941
   probe: after: FULL, worst slack max -53.7 worst slack min 5.0 tns max -494.9
   probe: hold cells 3083, area 314.7 um2: HB4xp67_ASAP7_75t_R 3083

The flow's hold repairs (tree stage and ECO stage) now free the HB cells around each hold repair
and bar them again after it. No layout with HB cells has been routed yet.

Not done: global routing of either trial, and the port input hold that now takes the most buffers
(issue 14, F2).

Probes (not committed): hold_sinks.tcl and hold_roots.tcl count the hold buffers by sink pin and
by first driver, sram_slack.tcl reads the SRAM pins' slack with the hold buffers removed, and
hb_trial.tcl repairs hold with and without the HB cells.
