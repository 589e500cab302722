r43: the protocol's response bound and a finer slot reuse tick
===============================================================

Run r42's RTL (ad5cde7) held every READ of a slot until three ticks of ceil(QUIET_TIME / 8) + 4
cycles after the slot's previous READ. The reuse time grew with QUIET_TIME, the only bound on the
device's response time that the block knew: the steady cell interval at QUIET_TIME 384 lost 0.204%
of cycles against 0.110% before the reuse time, and the bench's 2,000-cell window read 3.546 lclk
cycles a cell at QUIET_TIME 1024 on seed 1.

What changed (RTL commit 7e6b726):

- The link protocol bounds the device's longest response time, copies included, by 256 lclk cycles
  as well as by QUIET_TIME and 2I (interface page, Tokens). ``mls_pkg::RESPONSE_LIMIT`` holds the
  bound.
- The reuse tick comes every floor(3 x (B + 32) / 32) + 1 cycles, where B is the smaller of
  QUIET_TIME and 256: 28 cycles from QUIET_TIME 256 up, against 36 at 256 and 52 at 384 before.
  Twelve ticks lie between two READs with the same tag, at least eleven periods apart: more than
  33/32 of B + 32 cycles, where ad5cde7's eleven periods came to 11/8 of QUIET_TIME + 32. The period register and its counter shrink
  from 16 to 5 bits.
- The bench's workload run measures a third window at QUIET_TIME 1024. The copy test now sends the
  copy of read A's response 230 cycles after it, within the new bound, with the 31 other slots of
  the pair held from the start, and sets QUIET_TIME 2000, so that the bound alone sets the reuse
  time.

Trials
------

Each trial built the bench on a copy of the RTL and ran the workload's steady measurement (100,000
cells after 300, ``+workload_quiet_time``) with the bench binary that ``tb/run_workload_seeds.sh``
builds, four or three seeds at a time, through a scratch loop with the script's plusargs.

.. list-table::
   :header-rows: 1

   * - RTL
     - QUIET_TIME 384, seeds 1 to 32
   * - ad5cde7 (run r42)
     - mean 2.00408, 2.00182 to 2.00606
   * - ad5cde7 with ticks of floor(3 x (QUIET_TIME + 32) / 32) + 1, no bound
     - mean 2.00235, 2.00103 to 2.00461
   * - the same, and the offer replaced whenever it is cooling and a rested slot is free
     - mean 2.00240, 2.00081 to 2.00469
   * - 154fa79, no reuse time (run r42)
     - mean 2.00220, 2.00074 to 2.00402

Replacing a cooling offer gained nothing measurable and was left out. A scratch count in the tag
table of ad5cde7 (seed 31 at QUIET_TIME 384) found 1.9% of allocations taking a cooling slot, about
one in six of them while a rested slot was free.

Results
-------

On 7e6b726: the thirteen bench runs pass with seed 1; the four-state and rate-switch simulations
of the RTL pass (``make four-state``, ``make rate-switch``). The workload run fails on ad5cde7 at
QUIET_TIME 1024 (3.546) and passes on 7e6b726 (2.000). The copy test fails on 154fa79 (read E
sent 160 ns after read A and completed by A's copy) and passes on 7e6b726 (read E sent 325 ns after
read A).

``make model`` installed rumur 2025.02.02 from Debian and passed both Murphi models (link_protocol:
8,321,750 states in 212 s; release_pipeline: 1,292,898 states in 85 s; no error). The link model
keeps one generation bit and no time, so it does not check the reuse time.

Steady cell interval (lost cycles are the mean's share over 2.0):

.. list-table::
   :header-rows: 1

   * - RTL
     - QUIET_TIME 256
     - QUIET_TIME 384
     - QUIET_TIME 1024
   * - 7e6b726, seeds 1 to 64 (1024: 1 to 32)
     - 2.00096 to 2.00590, mean 2.00245 (0.123%)
     - 2.00040 to 2.00400, mean 2.00235 (0.118%)
     - 2.00074 to 2.00365, mean 2.00218 (0.109%)
   * - 154fa79, seeds 1 to 64, same bench
     - 2.00074 to 2.00481, mean 2.00239 (0.120%)
     - 2.00040 to 2.00551, mean 2.00227 (0.114%)
     - not run

The seeds spread by about 0.001 a seed (standard deviation), about 0.00012 on a mean of 64, so the
two RTLs do not differ measurably at 256 or 384. From QUIET_TIME 256 up, 7e6b726's reuse time is
the same, and its three columns differ only by each run's course.

The 2,000-cell window of the bench's workload run on 7e6b726: 2.000 on seeds 1 to 8 at 256 and 384,
and on seeds 1 to 8 at 1024 except seed 4 (2.002); above 2.0 on 6 (256), 5 (384) and 4 (1024) of
seeds 9 to 40.

Synthesis gives 144,652 cells and 33,402 um2 with the SRAMs (ad5cde7: 145,033 and 33,415), 54.9%
of the outline at the floorplan.

Layout
------

``make gds`` of 7e6b726 in an empty build folder: placement left FULL at -56.7 ps (TNS -820.0),
COMPAT +12.7 ps, on the release pick's path from a receiver's pending flag to
``u_queue_lists.fetch_slot_q``, where run r42's placement had left -0.4 ps on the same path. The CI
run of c353cb0 placed the same netlist to the same figures. The tree stage (2,879 s, under the load
of other runs) built the trees with lclk 396.9 to 459.7 ps and cclk 288.1 to 331.2 ps and left FULL
at -79.7 ps after repair (TNS -4,871.8, 590 endpoints), COMPAT +0.7 ps and SHIFT hold +4.8 ps after
their repairs. The run was stopped at the start of its global route, and run r44 shortened the path.
