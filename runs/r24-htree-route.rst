r24: the H-tree layout through the tree stage, stopped in global routing
=======================================================================

``make route`` in build/flow with the placement and tree stage of commit 123d303: the pins spread
in bit order, 1,332 cclk registers pulled into the west strip with cclk under its middle, the
H-tree clock trees of run r23's trial D, SHIFT checking hold on the scan inputs and ports alone, and
no scan clock balance. The global-route and route scripts were those of run r21. The run was
stopped in global routing, and nothing of it was routed or judged by sign-off.

Placement and tree stage
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Run r21
     - Run r24
   * - Placement, FULL setup (SS)
     - -25.4 ps
     - -26.7 ps (COMPAT +20.1)
   * - Trees built, lclk insertion (SS, late, estimates)
     - 546.1 ps
     - 411.1 to 461.1 ps, skew 49.9
   * - Trees built, cclk insertion
     - 380.1 ps
     - 267.7 to 303.1 ps, skew 35.3
   * - First FULL repair
     - -478.9 to -55.9 ps
     - -660.2 to -38.2 ps, 8,053 hold buffers at 3,028 endpoints
   * - Balance buffers
     - 940
     - 0 (the balance step only measured)
   * - SHIFT repair, hold at FF
     - -103.5 ps before
     - -164.0 ps before (eg_data[244]), +4.1 after, 5,273 hold buffers at 797 endpoints
   * - Last FULL repair
     - to -24.5 ps
     - -388.2 ps (TNS -82,850) before, -58.4 ps (TNS -4,307) after
   * - Hold buffers in the tree stage's database
     - 21,961
     - 12,354
   * - Cells but fill
     - 178,805
     - 168,906

The SHIFT repair undid FULL. Without the scan clock balance, scan_clk reached the cclk tree's
registers 273 ps before the lclk tree's at SS (311.3 against 584.5 ps on trial D's trees), about
220 ps before the mean arrival from which SHIFT's port budgets count. Output holds on the egress
ports, which cclk registers launch, failed by up to 164 ps, and their hold buffers then sat on the
FULL paths to the same ports. The balance came back in commit 6cdb59f with SLVT buffers: a chain
of 13 balances trial D's trees to 4.7 ps at SS and leaves the cclk tree 37.8 ps early at FF.

Global routing
--------------

The global router ran 25 extra passes against overflow, at one to two minutes each, where run r21
had needed five; it was stopped. A global route of two passes on the same tree-stage database
(``-allow_congestion``, a session written for the purpose and not committed) showed where:

.. list-table::
   :header-rows: 1

   * - Database
     - M2
     - M4
     - M6
     - All layers
   * - Run r24's tree stage (cclk registers pulled west)
     - 8,157
     - 4,894
     - 4,657
     - 17,782
   * - Run r23's trial 9 (spread pins, no pull)
     - 5
     - 4
     - 8
     - 17

The overflowing edges lay south of y = 80 um, at x 20 to 60 um and 100 to 120 um, on the channel
below the SRAM columns, and most of them carried nets of the pulled registers (c_cfg, l_cfg and
the counter transfer). Stacked along the write-buffer column's edge, 1,332 registers sent their
buses east through that channel. Commit 4a84650 takes the pull out, and run r27 places again
without it.

Bookkeeping
-----------

Commit 123d303 changed the SHIFT constraints after the placement and while the tree stage ran,
before its SHIFT session started. The placement does not read them, so the two stages' input
stamps were rewritten by hand to the new content instead of running both again. A make call then
restarted the tree stage for a few seconds, which overwrote its log; the tree stage's figures above
were read from that log before it was lost.

Not run
-------

Detailed routing, extraction, the clock tree check on routed wires and every sign-off group.
