r38: the fix stage on the route stage's database, without the ECO stage
========================================================================

The ECO stage and the fix stage both repair every mode on the routed extraction and then route
every net again. On runs r31 and r36 they took 7,140 s and 4,561 s after the route stage, and the
ECO stage's hold margin of 15 ps added about 16,000 hold cells that the fix stage then carried.
This run asks whether the fix stage alone, started on the route stage's database, closes the
design in less time.

Every step ran outside make in a checkout of its own, on a copy of run r31's route database (the
input of run r36's ECO stage), with fourteen threads as the fix stage uses, beside the whole
sign-off run of run r36. The fix stage's script is that of 606a994, first as it is and then with
the setup repair moved ahead of useful skew (branch fix-from-route, not merged, which also takes
the ECO stage out of make). Each round's
steps were started by hand in the order that the stage runs them.

The route database
------------------

.. code-block:: text

   eco: fix before repair, FULL, SS setup -72.7 ps (290 failing), SS hold 3.0 ps (0 failing), FF setup 217.4 ps (0 failing), FF hold -9.4 ps (17 failing)
   eco: fix before repair, COMPAT, SS setup -72.7 ps (12 failing), SS hold 2.6 ps (0 failing), FF setup 227.3 ps (0 failing), FF hold -9.4 ps (17 failing)
   eco: fix before repair, SHIFT, SS setup 240.8 ps (0 failing), SS hold -65.4 ps (101 failing), FF setup 514.5 ps (0 failing), FF hold -40.5 ps (255 failing)

1,107 endpoints missed the setup margin of 25 ps, against 27 failing endpoints on the ECO
database that run r36's fix stage started from.

First trial: useful skew first
------------------------------

The stage as it is runs useful skew right after the slew repair. Its skew step times one register
at a time (about 2.7 s each here). After 45 minutes it had visited 1,008 registers of its first
pass and put 1,057 clock buffers ahead of 923 of them, against 413 buffers in all three passes of
run r36. The trial was stopped there, an hour into its repair session.

Second trial: setup repair first
--------------------------------

The setup repair then runs ahead of the skew step, which takes only what the repair leaves.
Round 1 on the route database:

.. code-block:: text

   [INFO RSZ-0038] Inserted 623 buffers in 390 nets.
   [INFO RSZ-0094] Found 1107 endpoints with setup violations.
   fix: skew: 71 clock buffers ahead of 65 registers that missed the setup margin
   [INFO RSZ-0046] Found 493 endpoints with hold violations.
   fix: repair added 1271 cells, removed 0 and changed 388
   eco: fix after repair, FULL, SS setup 15.4 ps (0 failing), SS hold 24.5 ps (0 failing), FF setup 220.0 ps (0 failing), FF hold 3.0 ps (0 failing)
   eco: fix after repair, SHIFT, SS setup 252.2 ps (0 failing), SS hold 9.0 ps (0 failing), FF setup 525.5 ps (0 failing), FF hold 1.0 ps (0 failing)
   fix: repaired after 1387 s
   fix: wrote build/flow/fix_round1.odb after 2014 s
   eco: fix_round1, FULL, SS setup -70.4 ps (9 failing), SS hold 24.7 ps (0 failing), FF setup 193.4 ps (0 failing), FF hold 2.5 ps (0 failing)
   eco: fix_round1, COMPAT, SS setup -70.4 ps (5 failing), SS hold 24.7 ps (0 failing), FF setup 215.0 ps (0 failing), FF hold 2.5 ps (0 failing)

Every routed miss is the register port's read multiplexer. On the worst path, from
u_regfile.addr_q[0] to reg_rdata[1], a BUFx2 takes 107.5 ps, an OA22x2 127.2 ps, an AO21x1
141.9 ps and an AND5x1 155.9 ps on their routed wires, where the repair had estimated the changed
nets from placement. Round 2 then repaired on those wires:

.. code-block:: text

   fix: skew: 8 clock buffers ahead of 16 registers that missed the setup margin
   fix: repair added 149 cells, removed 4 and changed 111
   eco: fix after repair, FULL, SS setup 6.0 ps (0 failing), SS hold 24.7 ps (0 failing), FF setup 193.6 ps (0 failing), FF hold 4.7 ps (0 failing)
   fix: repaired after 1098 s
   fix: detailed route done after 2029 s, 0 violations
   eco: fix_round2, FULL, SS setup -17.0 ps (3 failing), SS hold 24.1 ps (0 failing), FF setup 194.3 ps (0 failing), FF hold 4.1 ps (0 failing)
   eco: fix_round2, COMPAT, SS setup -17.0 ps (3 failing), SS hold 24.1 ps (0 failing), FF setup 215.6 ps (0 failing), FF hold 4.1 ps (0 failing)
   eco: fix_round2, SHIFT, SS setup 242.1 ps (0 failing), SS hold 18.0 ps (0 failing), FF setup 515.3 ps (0 failing), FF hold 4.1 ps (0 failing)

The three misses are again the read multiplexer (reg_rdata[9] the worst). The first start of round
2's route was ended by the kernel for want of memory when sign-off's routing tiles started beside
it, and the route was started again once they had ended. Round 3, run by the stage's own loop
(FIX_ROUNDS 1 from round 2's database), came closer but still missed:

.. code-block:: text

   eco: fix after repair, FULL, SS setup 8.5 ps (0 failing), SS hold 24.9 ps (0 failing), FF setup 194.4 ps (0 failing), FF hold 4.8 ps (0 failing)
   fix: repaired after 1048 s
   fix: detailed route done after 2001 s, 0 violations
   eco: fix_round3, FULL, SS setup -9.6 ps (1 failing), SS hold 24.9 ps (0 failing), FF setup 193.5 ps (0 failing), FF hold 3.0 ps (0 failing)
   eco: fix_round3, COMPAT, SS setup -9.6 ps (1 failing), SS hold 24.9 ps (0 failing), FF setup 214.0 ps (0 failing), FF hold 3.0 ps (0 failing)
   eco: fix_round3, SHIFT, SS setup 249.8 ps (0 failing), SS hold 17.2 ps (0 failing), FF setup 521.1 ps (0 failing), FF hold 3.0 ps (0 failing)
   fix: wrote build/flow/fix_round3.odb after 3432 s

The one miss is reg_rdata[5], on the read multiplexer again.

.. list-table::
   :header-rows: 1

   * - After the route stage
     - Run r36 (ECO stage, one fix round)
     - Run r38, two fix rounds
     - Run r38, three fix rounds
   * - Time (s)
     - 11,701
     - 6,528 for two repairs and two routes (about 7,700 with the stage's constraint writing and
       reports)
     - about 11,100
   * - Cells but fill
     - 179,264
     - 162,730
     - 162,781
   * - Hold buffers
     - 19,182
     - 3,825
     - 3,843
   * - FULL setup at SS, own extraction (ps)
     - +3.7
     - -17.0
     - -9.6
   * - Hold at FF, own extraction (ps)
     - +4.2
     - +4.1
     - +3.0

Two rounds save about an hour and 16,500 cells against the ECO stage and one fix round, three
rounds save no time, and no round meets FULL and COMPAT setup, so the flow keeps the ECO
stage. Each round moves the read multiplexer's nets, and their routed wires came out 86 ps (round
1), 23 ps (round 2) and 18 ps (round 3) slower than the repair's estimates from placement, so a
round's result is known only after its route.

What was not done
-----------------

- No finish, GDS or sign-off run on these databases, since no round met setup.
- The estimate of changed nets on a more resistive layer, and a layer range or priority for the
  read multiplexer's nets, were not tried.
