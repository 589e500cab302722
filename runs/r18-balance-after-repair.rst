r18: balance buffers after the first FULL repair, within the launch slack (tree stage only)
===========================================================================================

Commit 6bb89f3 on the branch tree-balance-timing (not on main), run in a worktree on run r17's
placement with its own build folder, the tree stage alone at two threads. Placement estimates.

Run r17 balanced the leaves right after the trees were built, before any repair, and its tree stage
ended FULL at -46.3 ps (TNS -256 ps), all on first_valid_q to fetch_slot_q: 954 ps of logic that
meets timing only with its capture clock later than its launch clock. Here the tree stage repairs
FULL first, then balances, and lifts no branch further than the worst setup slack of the paths that
its registers launch, less 20 ps; the scan clock balance and the repairs of COMPAT, SHIFT and FULL
follow.

.. code-block:: text

   cts: after FULL repair: FULL, worst slack max -55.9 worst slack min 4.0 tns max -1519.5
   clock tree: pass 1, u_lclk_test_mux.u_ao: 28107 registers, 407.6 to 503.8 ps (skew 96.2), target 479.7 ps
   clock tree: pass 1, u_cclk_test_mux.u_ao: 6971 registers, 263.5 to 347.5 ps (skew 84.0), target 344.3 ps
   clock tree: pass 6, u_lclk_test_mux.u_ao: 28107 registers, 449.0 to 503.1 ps (skew 54.1), target 481.9 ps
   clock tree: pass 6, u_cclk_test_mux.u_ao: 6971 registers, 317.4 to 354.6 ps (skew 37.2), target 342.5 ps
   cts: 940 balance buffers after 611 s
   cts: after COMPAT repair: COMPAT, worst slack max -9.2 worst slack min 3.3 tns max -9.2
   cts: after SHIFT repair: SHIFT, worst slack max 211.6 worst slack min 1.3 tns max 0.0
   cts: after FULL repair: FULL, worst slack max -24.5 worst slack min 5.0 tns max -75.1

Even unbalanced, the tree with the gate weight of 389bc3c left first_valid_q to fetch_slot_q at
-55.9 ps after the first repair: that path launched at 490 ps and was captured at 405 ps (SS,
with 51.6 ps of reconvergence credit). The stage ends at -24.5 ps on the same path, against -46.3
in run r17 and -32.2 in run r16 (the tree of a7ad389). The skew figures are from the balance passes,
before the later repairs, and no routed layout has this tree stage yet.
