r41: mends of six faults at the ports, and the rebuild that follows
===================================================================

Six faults were found by driving the ports against the interface page: a copy of a response could
complete a later read that reused its slot twice, a SYNC answer late in its window was dropped and
the SYNC repeated for good, a wr_last error beat just before lrst_n fell went uncounted, wr_ready,
rd_ready and eg_valid still allowed a transfer at the first cclk edge of a reset, a CONTROL write
at the cclk reset edge set CONTROL.rate, and a counter read held through a minimum-length reset
could return a value from power-up. A flow comment also misstated hold in SHIFT. Each mend has a
bench test that fails on the RTL of 154fa79 and passes on the mended RTL (the commit that carries
them lists the tests). This record covers the choice among the slot reuse mends, which the
workload decided, and the layout run of the mended RTL.

Slot reuse
----------

A tag is one generation bit and the slot number, so a slot that serves two reads while a copy of
the first response can still arrive gives the copy the tag of the newer read. The device sends
every copy within its longest response time, which is shorter than QUIET_TIME, and no tighter bound
is known to the block. Every mend therefore keeps a tag out of use for more than QUIET_TIME after
its last READ, and costs read rate where a pair of links turns its 32 slots over quickly. The
workload's devices answer within 24 cycles, but QUIET_TIME is at its reset value of 256.

Each trial ran ``tb/run_workload_seeds.sh`` (32 seeds of 100,000 cells, six at a time) on a copy of
the RTL, and ``make synth`` in a folder of its own. The bench of the copies held the new tests in
progress; the workload run itself did not change. Ticks are of the period given, counted from
reset, so a hold ends up to one period later than its bound.

.. list-table::
   :header-rows: 1

   * - RTL
     - Write interval, mean
     - Range over the seeds
     - Cycles lost
     - Area with the SRAMs (um2)
   * - 154fa79 (run r25's figures, RTL of 10a51c6)
     - 2.00238
     - 2.00103 to 2.00392
     - 0.119%
     - 32,832
   * - Other five mends alone
     - not run
     -
     -
     - 32,853
   * - Slot offered only once its next tag has rested, two 3-bit counters a slot, ticks of QUIET_TIME / 4 + 2
     - not summarized
     - 2.00451 to 2.01148
     -
     - not synthesized
   * - The same with 4-bit counters, ticks of QUIET_TIME / 8 + 1
     - 2.00418
     - 2.00174 to 2.00636
     - 0.209%
     - not synthesized
   * - READ held at the framer, two 3-bit counters a slot
     - 2.00488
     - 2.00206 to 2.00992
     - 0.244%
     - 33,750 (without the next two rows' additions)
   * - READ held at the framer, two 4-bit counters a slot
     - 2.00358
     - 2.00182 to 2.00590
     - 0.179%
     - not synthesized
   * - As above, held only on the link of the tag's last READ
     - 2.00288
     - 2.00074 to 2.00461
     - 0.144%
     - 33,987
   * - As above, and the offer prefers rested slots
     - 2.00257
     - 2.00056 to 2.00454
     - 0.128%
     - 34,009 (149,577 cells)
   * - The same with 3-bit counters
     - 2.00281
     - 2.00115 to 2.00417
     - 0.140%
     - 33,773
   * - One counter a slot timing one generation, the other's start deferred
     - 2.38358
     - 2.36515 to 2.39887
     - 16.1%
     - 33,636
   * - One 4-bit counter a slot, each READ of a slot more than QUIET_TIME / 2 + 8 after the last,
       offer prefers rested slots (the RTL)
     - 2.00506
     - 2.00286 to 2.00866
     - 0.253%
     - 33,361 (144,492 cells)

The deferred-start variant lost 16% of its cycles, which points at a fault in that trial's RTL; it
was not traced. With the outline of RTL freeze kept, the two-counter mend with the link and the
preference fills 55.8% of the core outside the keep-out (floorplan stage on its netlist), where the
floorplan check holds 54% within one point; the chosen mend fills 54.8%. The chosen mend loses
0.253% of the cycles against 0.119% before, so the steady cell interval is slower than before, and
the two-counter mend that would keep it within 0.01% does not fit the outline. The ``make
workload-seeds`` run on the committed RTL repeats the last row exactly.

Layout
------

The floorplan stage now keeps the outline of RTL freeze (223.56 x 289.44 um) instead of sizing the
core from the netlist, since the locked die area is that outline. ``make gds`` of the mended RTL
started in the build folder of run r40, whose synthesis and later stages all ran again because
their inputs changed:

.. code-block:: text

   synth: 144492 cells, 33360.944560 um2 with the SRAMs
   floorplan: 8 SRAMs, 21222 um2 of standard cells, 12449 um2 of SRAM
   floorplan: die 223.560 x 289.440 um, utilization 54.8% outside the keep-out

Eight threads, beside the workload seeds and the CI-equivalent run of 62e2aee:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - Placement
     - 1,129
     - FULL +17.3 ps, COMPAT +21.2 ps (run r40 on the RTL of 10a51c6: FULL -33.7 ps); 16 chains of
       2,203 to 2,308 flops; 60.4% utilization after placement
   * - Tree stage
     - 1,578
     - trees built: lclk 390.6 to 464.7 ps (skew 74.1), cclk 285.8 to 328.2 ps (skew 42.4); after
       repair FULL -6.6 ps (TNS -6.6), COMPAT +5.1 ps, SHIFT hold +5.0 ps (run r40: FULL -53.3 ps)
   * - Global route
     - 1,284
     - FULL before repair -69.6 ps (TNS -3,722.0), after repair -9.4 ps (TNS -64.4), hold -4.3 ps;
       COMPAT -3.4 ps; SHIFT hold -7.2 ps; no overflow, 2,012,974 um of wire (run r40 on main's
       flow: FULL -46.6 ps after repair)
   * - Detailed route
     - 2,184
     - 0 violations, 0 antenna violations; extracted FULL -67.6 ps (217 endpoints), FF hold -7.9 ps
       (26)
   * - ECO stage
     - 5,558
     - after repair of FULL, COMPAT and all modes and a new route: FULL -27.1 ps (18 endpoints,
       u_egress.valid_q[0]), COMPAT -27.1 ps (3), SHIFT +261.6 ps, hold met at SS and FF
   * - Fix stage, round 1
     - 3,078 to the repair, then cut
     - before repair FULL -21.0 ps (17), COMPAT -15.9 ps (2); after repair, estimated: FULL
       +13.2 ps, COMPAT +32.9 ps, SHIFT +263.4 ps, hold +5.2 ps at FF (455 cells added). The
       session ended 13 minutes into the round's detailed route.

The run took the stages above in one session and ended with it in the fix stage's first detailed
route, so it has no final database. The RTL that it built was changed again before its layout was
finished (run r42), so it is not taken further.

The floorplan check passed on the placed database (54.8% at the floorplan, 60.4% placed, every
other item as before). The CI-equivalent run (``.ci/run`` with an empty HOME in a clean clone of
62e2aee) passed in 33 minutes: bench, coverage and mutants (30 of 30 caught, control 18 of 20 with
the two survivors that the README lists), ``signoff run --early`` on its placed database, the
floorplan check and the SLVT share (3.5%).

On the RTL, the four-state simulation (12,163 samples, no unknown control output) and the
rate-switch simulation (10 switches, shortest phase 500 ps, slowest switch 5.0 lclk_b cycles)
passed. A probe outside the repository read the placed database in FULL with placement estimates
and OpenSTA's ``sta_preset_clear_arcs_enabled``, which traces the reset synchronizers' set-to-output
arcs that the flow leaves untimed:

.. code-block:: text

   crst_n -> wr_ready 440.2 ps   lrst_n -> wr_ready 486.6 ps
   crst_n -> rd_ready 457.4 ps   lrst_n -> rd_ready 503.9 ps
   crst_n -> eg_valid 432.4 ps

The lrst_n path runs through the input buffer, the AND of the two resets (145.9 ps) and the
synchronizer's set (143.2 ps), so a reset that falls less than about 0.5 ns before a cclk edge can
still see a transfer at that edge.

