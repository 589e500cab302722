r22: why run r19's SHIFT hold moved once routed, a repair on the whole routed extraction, and the via markers
==============================================================================================================

Probes on run r19's databases (build/dev19) and run r17's (build/flow before run r21 replaced it),
with OpenSTA and OpenRCX sessions written for the purpose (not committed), and one trial step of
the ECO stage on branch eco-fix (commit e870d66, not in make). Nothing here is in a layout that
sign-off judged.

Why SHIFT hold got worse after the ECO stage's route step
----------------------------------------------------------

Run r19's repair of all modes ended with every hold at +0.8 ps or better on its own figures, and the
routed, extracted database missed SHIFT hold at FF by -16.1 ps on 607 endpoints (sign-off: 603).
The worst path, u_config_sync.held[51] to l_cfg[51] in SHIFT at FF, read three ways:

.. list-table::
   :header-rows: 1

   * - Parasitics on the repaired database (eco_repair_all.odb)
     - Data arrival (ps)
     - Capture clock at l_cfg[51] (ps)
     - Star stage clktree_lclk_root_1 (ps)
     - Slack (ps)
     - SHIFT FF hold failing
   * - the repair's own: its extraction, new nets estimated
     - 508.5
     - 478.0
     - 136.0
     - +15.8
     - (none at the repair)
   * - run r17's route-stage extraction, new nets estimated
     - 510.2
     - 495.6
     - 141.0
     - -0.2
     - 11
   * - the routed ECO database's extraction (eco_shift.spef of eco.odb)
     - 509.0
     - 510.3
     - 149.9
     - -16.1
     - 603

The data path is the same in all three. The clock nets were not routed again: the lclk trunk's last
net, the star from it and the cclk trunk have the same wire on each layer before and after the
route step (clktree_lclk_root_trunk2: 588.3 and 588.5 um, 68 um of it on M2), yet the trunk net's
load rose from 107.6 to 122.3 fF. The repair extracts a database on which the wires of every net
it touched are removed (16,715 nets in the first round of run r19, 517 in the second), so the
clock nets lose the coupling to those neighbours and the lclk tree reads up to 32 ps early at FF;
the hold repair then stops short. About half of the shift comes back with the neighbours of run
r17's route stage, the rest with the wires of the cells that the ECO stage itself added. The cclk
side of the path moved by 1 ps.

Repair on the whole routed extraction (trial step fix)
------------------------------------------------------

Step ``ECO_STEP=fix`` (branch eco-fix) reads run r19's routed database with every mode at SS and FF,
extracts every net with all its neighbours, repairs slew (margin 5%), setup (10 ps) and hold (5 ps),
legalizes only the new and resized cells, and removes only the touched nets' wires. Four threads:

.. code-block:: text

   eco: before fix, FULL, SS setup -46.5 ps (72 failing), SS hold 26.0 ps (0 failing), FF setup 155.6 ps (0 failing), FF hold 0.3 ps (0 failing)
   eco: before fix, COMPAT, SS setup -43.3 ps (2 failing), ...
   eco: before fix, SHIFT, SS setup 262.4 ps (0 failing), SS hold 26.0 ps (0 failing), FF setup 532.5 ps (0 failing), FF hold -16.1 ps (712 failing)
   [INFO RSZ-0034] Found 92 slew violations.
   [INFO RSZ-0038] Inserted 153 buffers in 92 nets.
   [INFO RSZ-0094] Found 250 endpoints with setup violations.
   [INFO RSZ-0046] Found 907 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 250 hold buffers.
   eco: fix added 2238 cells and changed 62
   eco: wires of 2444 nets removed
   eco: after fix, estimated, FULL, SS setup -28.8 ps (6 failing), SS hold 26.1 ps (0 failing), FF setup 182.2 ps (0 failing), FF hold 0.4 ps (0 failing)
   eco: after fix, estimated, COMPAT, SS setup 9.8 ps (0 failing), ...
   eco: after fix, estimated, SHIFT, SS setup 262.7 ps (0 failing), SS hold 26.1 ps (0 failing), FF setup 532.7 ps (0 failing), FF hold 0.4 ps (0 failing)

The setup repair left first_valid_q to fetch_slot_q at -28.8 ps (954 ps of logic; the tree stage's
balance after the first repair, merged since, is meant for it). With 2,444 of 195,687 nets
unrouted, the clock nets keep nearly all their neighbours on these figures. The first version
wrapped the repair in ``global_route -start_incremental`` and stopped in the setup repair with
GRT-0703 (no segment connects to the pin position); the step now leaves the global router out of
the repair. The 92 slew misses are counted at 5% below the limit; the first version's 20% found
707 and inserted 1,074 buffers.

The route of the changed nets (step ``ECO_STEP=fixroute`` on the database written after the
legalization: a global route of the nets without wires, then the detailed router with every other
wire kept) was tried three times, each beside a stage of run r21 and with its out-of-memory score
raised so that the kernel would end it first:

- Four threads, in the fix step's own session: ended by the kernel at the start of the first pass
  (21 GB) beside run r21's route stage, after 25 minutes of pin access.
- Six threads, alone in its session: the global route took 55 s for the nets without wires; the
  first pass of the detailed router then counted 3,436,320 violations at 30% (markers between
  pairs of nets, such as _012174_ and wr_data[187] on M3; the failure of run r13's first ECO
  route). Stopped by hand with the machine's memory at 40 GB.
- Six threads, with the guides of the 190,975 nets that keep their wires cleared after the global
  route, so that only the 4,684 nets without wires have guides: the first pass stood at 0
  violations at 20% (3 min 12 s, 28 GB) when the kernel ended it at 36 GB, beside run r21's repair of
  all modes.

So the router leaves a net alone when it has a wire and no guide, as far as the first fifth of a
pass shows; whether the pass ends clean, and how long the whole route takes, is open. Pin access
over the whole design took about 25 minutes on six threads before any routing.

The two via spacing markers of run r17
--------------------------------------

Both V1.S.2 markers (corner-to-corner spacing of V1, 23 nm with M2 end-caps) stand at the CLK pin
of an ICGx8DC split clock gate: _234544__split2 at (153.42, 32.03) on clktree_lclk_root_2_0_3_net and
_234460__split9 at (80.24, 68.21) on clktree_balance291_net. The cell's own layout has a V1 on the
CLK pin's M1 (at 2.332 to 2.350, 0.144 to 0.162 um in the cell), which its abstract gives as an
obstruction, and the router dropped its access via 10 nm across and 18 nm up from it, about 21 nm
corner to corner. The technology abstract gives V1 one spacing of 18 nm in every direction, and the
corner rules of 23 to 30 nm are only in the sign-off deck, so the router cannot see them. Not
repaired; an obstruction on V1 around that via of each ICGx8DC, before detailed routing, is the
fix to try.
