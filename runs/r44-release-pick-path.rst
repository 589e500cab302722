r44: a shorter release pick path, and make gds of it
====================================================

The release's pick is the block's longest lclk path: from a receiver's pending halves, or from
``u_release.first_valid_q``, through the bank check, the round-robin choice over 32 queues and the
second-slot multiplexer to ``u_queue_lists.fetch_slot_q``. Run r42's ECO stage read -44.4 ps on it
routed (estimated +4.9 ps before its route), with about 130 ps of wire buffers on the path. Run r43
placed the RTL of 7e6b726 at -56.7 ps on it (run r42's placement: -0.4 ps), and its tree stage left
-79.7 ps with 590 endpoints failing, so run r43 was stopped at the start of its global route.

What changed (RTL commit 2aa89f7), with the behaviour at the ports unchanged:

- Each receiver keeps a register copy of its write request, ``pending_any_q`` (``|pending_next``,
  kept through synthesis), for the bank check. The flop has no other load, so the placer can put it
  beside the release while the pending halves stay with the receiver.
- The bank check takes the simpler equal form: a bank is busy for the release when both links
  request while the release reads the bank, or both links request at once otherwise.
- The queue lists take the popped slot and the slot to fetch from the release's choice before the
  gate that allows a pick (``pick_choice``); both are read only after a pick.

The CI run of 4e3545e placed the same netlist to the same figures and passed. Its mutant group
left a new survivor, 16: link 1's request copy stuck at 1 in the bank check while the release reads
bank 1, which slows only picks that read the bank of the pick before. The release run now also
measures the rate with every head in one bank, bank by bank (84d3b8f); it passes on 2aa89f7 and
fails with mutant 16 applied by hand (2.870 cycles per cell in bank 1).

Checks on 2aa89f7: the thirteen bench runs pass with seed 1; the four-state and rate-switch
simulations of the RTL pass. The workload's steady rate repeats run r43's figures exactly on seeds 1
to 6 at QUIET_TIME 256, as the change keeps every cycle. Synthesis gives 144,986 cells and
33,422 um2 with the SRAMs, 54.9% of the outline at the floorplan.

Layout
------

``make gds`` of 2aa89f7 in an empty build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Placement
     - 1,074
     - FULL before repair -767.3 ps (run r43: -963.3), after repair +15.1 ps (run r43: -56.7, run
       r42: -0.4); COMPAT +22.7 ps
   * - Tree stage
     - 2,294
     - lclk 391.3 to 459.0 ps (skew 67.7), cclk 288.8 to 323.9 ps (skew 35.1); FULL after repair
       -18.3 ps (TNS -56.4; run r43: -79.7, run r42: -4.7), COMPAT +11.0 ps, SHIFT hold +5.0 ps
   * - Global route
     - 1,881
     - no overflow, 0 antenna violations; FULL before repair -78.3 ps (TNS -5,572.9), after repair
       -32.5 ps (TNS -276.0; run r42: -33.8, TNS -1,296.1), hold -5.4 ps; COMPAT -3.1 ps; SHIFT
       hold -11.7 ps. The worst FULL paths run from link 4's framer (``first_late``) through the
       CRC step to tx_data[312] (-32.5 ps), as in run r42; the release pick path reads -13.2 ps.
   * - Detailed route
     - 2,918
     - 0 routing violations; the antenna report is empty (run r42: 2,516 s)

The ECO stage started on the route database at 05:11 and was running when this record was
written; the session's end cuts it, and ``make gds`` goes on from the route database in the same
build folder.

The build folder was lost with its machine before the ECO stage ended, so this run reached no
later stage. Run r45 runs the same flow of the same RTL again.
