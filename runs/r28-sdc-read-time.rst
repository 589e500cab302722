r28: where the sign-off timing audits spend their time
======================================================

Run r28 times the sign-off command's timing audit and the reading of each mode's constraints on
the final database of run r21 (build/flow of the main checkout, ``make gds`` of 8579b6c), which
was only read. The command ran twice, each time into a folder of its own and with nothing else of
this run beside it:

.. code-block:: text

   signoff run signoff/caprera_mls.toml -D flow=FOLDER --only sdc --out build/signoff/sdc_before -j 4
   signoff run signoff/caprera_mls.toml -D flow=FOLDER --only sdc --out build/signoff/sdc_after -j 4

The first used the constraints of 611dc5f and the second those of 631308e. Between them,
``scripts/time_sdc.tcl`` read each mode's constraints in an OpenROAD session of its own on one
thread, as sign-off does, with the SS libraries and sign-off's own SS extraction of the database
(the first run's parasitics/SS.spef), and timed every constraint command.

Where the command spends its time
---------------------------------

The first run took 3 h 13 min, and the sdc group passed (32 of 32 items). It read the layout
and extracted it in 2 min, then ran nine timing sessions, one for each mode and corner, one after
another (4.1 to 6.0 min each, 43.5 min in all). The rest, 148 min, went to three audit sessions, one
for each mode at SS, again one after another: FULL 49.9 min, COMPAT 45.9 min and SHIFT 52.1 min.
These audits serve the sdc, exceptions and constrained groups together, which is why the three
groups ended within seconds of each other in run r17.

The audit writes its findings to a file as it goes (audit.tsv), and the growth of that file,
sampled every 15 s, shows its phases. Most of the time goes into a path search from every input
port and to every output port (905 inputs and 834 outputs), once before the exceptions are applied
and once after:

.. list-table::
   :header-rows: 1

   * - Audit phase, run r28 (first run)
     - FULL (min)
     - COMPAT (min)
     - SHIFT (min)
   * - Database, parasitics and constraints read, checks ahead of the ports
     - 7.5
     - 6.7
     - 5.8
   * - Path searches at every port, before the exceptions
     - 17.5
     - 16.0
     - 23.1
   * - Exceptions and clock pairs
     - 3.0
     - 2.6
     - 1.1
   * - Path searches at every port, after the exceptions
     - 21.7
     - 20.6
     - 22.2
   * - Whole audit
     - 49.9
     - 45.9
     - 52.1

The searches from the inputs are the slow ones. In the fact file the 512 rx_data inputs take 9 to
10 minutes of each pass, and all 512 tx_data outputs pass in under one. Timed alone with
``SDC_PROBE_PORTS=20`` (``find_timing_paths -path_delay min_max`` from each of 20 rx_data inputs,
then to each of 20 tx_data outputs), one search from an input took 1.00 s in FULL, 1.08 s in
COMPAT and 0.97 s in SHIFT, and one search to an output under 5 ms. The search from a port visits
far more than the port's own fan-out (rx_data[5] reaches a single register through ten buffers in
the final netlist). A copy of
the constraints whose budgets named the clock alone, without the reference pin at the mean
arrival, gave 1.07 s a search in FULL, so the reference pins are not the cause. About 1 s for each
of 905 inputs, twice in each mode, is 30 minutes a mode, and no form of the constraints that
constrains the same ports alike changes the number of ports or the cost of one search.

Reading the constraints
-----------------------

Each mode's read, timed by command (``scripts/time_sdc.tcl``, SS, one thread):

.. code-block:: text

   sdc_time:             worst_slack_cmd 55.1 s
   sdc_time:           latencies 59.6 s
   sdc_time:         measure 59.7 s
   sdc_time:       at_mean_arrival lclk_a 61.6 s
   sdc_time:       at_mean_arrival cclk 4.3 s
   sdc_time:       at_mean_arrival cclk 4.2 s
   sdc_time:       at_mean_arrival cclk 4.1 s
   sdc_time:       at_mean_arrival cclk 4.2 s
   sdc_time:       at_mean_arrival cclk 4.4 s
   sdc_time:       at_mean_arrival lclk_a 5.7 s
   sdc_time: constraints/full.sdc read in 89.1 s

Only the first measurement of a session times the whole design (worst_slack_cmd, 37 to 55 s),
and any session pays for that first update anyway. Every later measurement skips it and walks
the clock pins of all 35,000 registers again, which takes about 4 s. The seven port groups of FULL
and COMPAT each measured their clock afresh, although no budget moves a register's clock, so five of
the seven measurements repeated one already made.

Since 631308e the port budget measures each clock once per reading of the ports file and shares
the result among that clock's groups. The table is emptied at every reading, so a session that
reads another mode, or the same mode after a repair, measures again.

.. list-table::
   :header-rows: 1

   * - Mode, run r28
     - Measurements, 611dc5f
     - Read (s), 611dc5f
     - Measurements, 631308e
     - Read (s), 631308e
   * - FULL
     - 7
     - 89.1
     - 2
     - 72.7
   * - COMPAT
     - 7
     - 71.7
     - 2
     - 48.7
   * - SHIFT
     - 1
     - 48.1
     - 1
     - 41.6

The COMPAT figures are the cleanest: the first measurement took 43.4 s in both sessions, and the
six later ones 27.7 s before against 4.5 s for the one left. The FULL session of 631308e ran while
the machine was busier (its slack update after the read took 23.8 s against 13.3 s), and SHIFT,
which measures once either way, shows the spread between two sessions (48.1 against 41.6 s).

Same constraints
----------------

``scripts/compare_sdc.sh 611dc5f`` takes that revision's constraints by ``git archive``, writes
each mode's constraints as the timer holds them (``write_sdc``) in a session per revision on the
same database and parasitics, joins continued lines and compares the sorted commands. The written
files hold every port's delays with their clock, value and reference pin, the exceptions, the case
analysis, derates, drivers and loads.

.. code-block:: text

   compare_sdc: FULL PASS, 5287 lines alike
   compare_sdc: COMPAT PASS, 5287 lines alike
   compare_sdc: SHIFT PASS, 5285 lines alike

With ``FAULT=1`` the script narrows the link PHY budget of its copy of the new constraints from 40%
to 39% of the period, and the comparison fails as it should:

.. code-block:: text

   compare_sdc: FAULT=1, the link PHY budget narrowed from 40% to 39% in the new constraints
   compare_sdc: FULL FAIL, 2080 lines differ (first below, all in build/fault/sdc_compare/full.diff)

Sign-off before and after
-------------------------

Both runs passed the sdc group (32 of 32 items). The constraints that sign-off itself wrote
(effective.sdc of the nine timing sessions at SS, TT and FF, and audit.sdc of the three audits) are
byte for byte the same in the two runs, all 12 files.

.. list-table::
   :header-rows: 1

   * - Part of the run, run r28
     - 611dc5f (min)
     - 631308e (min)
   * - Layout export and extraction
     - 1.9
     - 2.1
   * - Six timing sessions, FULL and COMPAT
     - 30.5
     - 35.7
   * - Three timing sessions, SHIFT
     - 12.8
     - 19.4
   * - Audit, FULL
     - 49.9
     - 48.5
   * - Audit, COMPAT
     - 45.9
     - 44.2
   * - Audit, SHIFT
     - 52.1
     - 47.4
   * - Whole run
     - 193.4
     - 197.6

The second run took 4 minutes longer, and the change cannot be seen in it. Its SHIFT sessions,
whose constraints measure once in both revisions, took 19.4 min against 12.8 min, because other
flow stages loaded the machine (load average 4.2 from 22:26, 11.4 from 23:00 with peaks of 19.7, on
15 cores). The SHIFT audit, unchanged too, moved by 4.7 min. The change saves about 20 s in each of
the eight FULL and COMPAT reads of a run, under 3 minutes in all, which is less than the spread of
one session to the next here. Nothing in the constraints shortens the audits.

Flow time of run r21
--------------------

Run r21 (``make gds`` of 8579b6c, from the power grid on, eight threads for the stages and fourteen
for the router) took 4 h 58 min. The figures are the stages' own lines in build/flow/logs and the
databases' file times.

.. list-table::
   :header-rows: 1

   * - Stage, run r21
     - Step
     - Time (s)
   * - Power grid
     - whole stage
     - 92
   * - Placement (1,317 s)
     - global placement
     - 198
   * -
     - slew and capacitance repair
     - 126
   * -
     - setup repair (WNS -867.5 to -44.0 ps)
     - 440
   * -
     - second setup repair (to -24.5 ps)
     - 439
   * -
     - detailed placement, FULL and COMPAT reports
     - 114
   * - Clock trees (2,802 s)
     - trees and chain reorder
     - 173
   * -
     - FULL repair (WNS -478.9 to -55.9 ps)
     - 1,157
   * -
     - leaf balance (940 buffers)
     - 485
   * -
     - scan clock balance
     - 251
   * -
     - COMPAT and SHIFT repairs
     - 327
   * -
     - FULL repair again
     - 405
   * - Global route (1,391 s)
     - global route
     - 245
   * -
     - repair with a second global route
     - 871
   * -
     - COMPAT and SHIFT reports
     - 275
   * - Detailed route (3,481 s)
     - pin access
     - 630
   * -
     - detailed route, every iteration (0 to 3: 19.2, 13.2, 9.2 and 3.2 min)
     - 2,782
   * -
     - reading, checks and writing
     - 69
   * - ECO (8,743 s)
     - FULL repair, two rounds (20,461 cells)
     - 2,119
   * -
     - COMPAT repair (42 cells)
     - 739
   * -
     - each mode's constraints written, side by side
     - 444
   * -
     - repair of all modes (5,159 cells)
     - 2,040
   * -
     - global route of the changed nets
     - 326
   * -
     - pin access and detailed route of every net (7.3 and 37.8 min), writing
     - 2,787
   * -
     - three mode reports, side by side
     - 283
   * - Finish and GDS
     - fill, final views, stream out
     - 57

These steps could be cut, largest first:

- The ECO stage's route step (3,113 s) removes the wires of all 151,550 nets and routes them again
  along the kept guides, pin access included, where the repairs had taken the wires off 24,133
  nets (49,796 nets had none when it started). Routing only the changed nets would remove most of
  its 45 minutes of pin access and detailed routing (branch eco-fix has the step, and no route has
  finished with it yet).
- The ECO stage's separate FULL and COMPAT repairs (2,858 s) come before the repair of all modes.
  On run r21 the FULL repair added 20,461 cells on the routed database for 1,450 FF hold endpoints
  (-42.6 ps) and 81 SS setup endpoints (-49.5 ps). Repairing before detailed routing, with a margin
  taken from the measured gap to sign-off, would leave the routed stage a residue for the repair of
  all modes alone.
- The tree stage's first FULL repair (1,157 s) starts from -478.9 ps and a TNS of -133,717 ps
  right after the trees are built, and a second FULL repair (405 s) follows the leaf balance (485
  s). A tree that meets its insertion budget would shorten both repairs and the balance.
- The placement stage's second setup repair (439 s) took WNS from -44.0 to -24.5 ps, which the tree
  stage's repairs then work over again. Leaving it out saves 7 minutes at the cost of a worse start
  for the tree stage. It was not tried.
- Each session that reads a mode on built trees measured mean arrivals seven times in FULL and
  COMPAT. Run r21 read FULL or COMPAT 13 times on built trees (five in the tree stage, two in global
  routing, six in the ECO stage). At about 20 s a read at one corner, that is 4 to 5 minutes,
  and more in the flow's sessions, which hold both corners. 631308e removes it. The flow's reads
  were not timed.

What was not run or checked
---------------------------

- Only the sdc group ran. The exceptions and constrained groups use the same audit sessions and
  were not run.
- Both sign-off runs shared the machine with other flow stages and sign-off runs, so a difference
  of a few minutes between them is within the spread of one session to the next.
- The audit's phase times come from the file's growth in 4 KB steps, sampled every 15 s, so each is
  good to about half a minute. The cost of one search was probed on 20 inputs and 20 outputs.
- The copy of the constraints without reference pins was a probe in the build folder and is not
  committed.
- ``scripts/compare_sdc.sh`` ran on the worktree before 631308e, whose ports file differs from the
  one compared only in the comment above the port budget. The second sign-off run read 631308e
  itself, and its written constraints match the first run's, at SS only for the comparison script
  but at every corner for sign-off's own files.
- ``read_sdc`` evaluates the file at global level in OpenROAD (a short session on the floorplan
  database reset a stale table and defined the procedure in the global namespace), so the flow's
  sessions that read several modes one after another measure again for each.
- The flow's own reads of the constraints (two corners, eight threads) were not timed, and no stage
  of the flow ran again with 631308e.
