r42: two generation bits in the read tag, and the rebuild that follows
======================================================================

Run r41's slot reuse time held every READ of a slot until more than QUIET_TIME / 2 + 8 cycles after
the slot's previous READ. With one generation bit, two such waits lay between two READs with the
same tag. It kept a copy of a response from completing a later read, but it slowed the steady cell
interval at the reset QUIET_TIME of 256 (2.00286 to 2.00866 over seeds 1 to 32) and far more at
QUIET_TIME 384, where the bench's 2,000-cell window read 2.187 lclk cycles a cell on seed 1.

The tag now carries a 2-bit generation (header bits [56:55]) that counts through four values from
one read of a slot to the next, so four waits lie between two READs with the same tag and each
wait needs only more than QUIET_TIME / 4 + 8 cycles. A two-bit rest count per slot, in ticks of
ceil(QUIET_TIME / 8) + 4 cycles, times it, where run r41 used a four-bit count. Requests compare
only the generation's low bit, as before, because a descriptor never outlives the next allocation
of its slot. Responses compare the whole generation.

Trials
------

Each trial ran ``tb/run_workload_seeds.sh`` with ``WORKLOAD_QUIET_TIME`` at 256 or 384 on a copy
of the RTL, and ``make synth`` in a folder of its own. The bench is that of ad5cde7 (9-bit tags in
the device model; the third-bit trials used a 10-bit copy). Lost cycles are the share over all
seeds. The floorplan check holds utilization within one point of 54%, which is 33,434 um2 with the
SRAMs in the outline of RTL freeze (about 387 um2 a point); only the chosen netlist went through
the floorplan stage.

.. list-table::
   :header-rows: 1

   * - RTL
     - QUIET_TIME 256, lost (seeds)
     - QUIET_TIME 384, lost (seeds)
     - Area with the SRAMs (um2)
   * - 154fa79, no reuse time
     - 0.119% (1 to 32)
     - 0.110% (1 to 32)
     - 32,832 (run r25)
   * - dd31e7a, run r41: one generation bit, QUIET_TIME / 2 + 8
     - 0.253% (1 to 32, run r41)
     - 2.187 on seed 1's 2,000-cell window
     - 33,361
   * - Two generation bits, four-bit count of ticks of ceil(QUIET_TIME / 32) + 1 to 9
     - 0.118% (1 to 32)
     - 0.137% (1 to 32)
     - 33,676
   * - Two generation bits, two-bit count, whole generation compared everywhere
     - 0.106% (1 to 32)
     - 0.204% (1 to 32)
     - 33,541
   * - The same, requests comparing the low bit (ad5cde7)
     - 0.106% (1 to 32)
     - 0.204% (1 to 32)
     - 33,415 (145,033 cells, 54.9% at the floorplan)
   * - As ad5cde7 with a three-bit count to 5 of ticks of ceil(QUIET_TIME / 16) + 2
     - not run
     - 0.144% (1 to 12)
     - 33,492
   * - Three generation bits, two-bit count of ticks of ceil(QUIET_TIME / 16) + 2
     - not run
     - 0.121% (1 to 12)
     - 33,607 (33,570 without the offer's preference for rested slots)
   * - Three generation bits holding the number of the reuse period of the READ, a slot held
       only within its last READ's period
     - 2.480 to 2.573 on seeds 1 to 20
     - 2.007 to 2.039 on seeds 1 to 20
     - 33,527

The period-number trial lost about a fifth of its cycles, and its bench failed the workload and
tokens runs, because a slot whose last READ fell eight periods back looks as if it had sent in the
current period and is held; telling the two apart needs another flop per slot. Both runs of the
chosen RTL are exact repeats of the trial that compared the whole generation, as the low-bit
comparison changes nothing while a descriptor lives no longer than its allocation.

At QUIET_TIME 256 the chosen RTL loses fewer cycles than 154fa79 (0.106% against 0.119%, mean
2.00213 against 2.00238). At QUIET_TIME 384 it loses 0.204% against 0.110%: its wait ends up to
one tick late, between QUIET_TIME / 4 + 8 and about 0.38 x QUIET_TIME + 15 cycles after the last
READ, and a backlogged pair reuses slots sooner than that. The finer counts and the third bit keep
0.121% to 0.144%, but their netlists lie 77 to 261 um2 above the chosen one, which leaves 19 um2
below the floorplan check's bound. The throughput target stays a listed miss, and the cost at
QUIET_TIME 384 is not settled.

Bench
-----

The workload run measures a second 2,000-cell window at QUIET_TIME 384. On seed 1 it reads 2.187
on dd31e7a and 2.000 on ad5cde7. All thirteen runs pass on ad5cde7. The copy test of the errors
run now takes the slot through four reuses: on 154fa79 read E leaves with the data of read A's
copy, on ad5cde7 with its own.

.. code-block:: text

   errors, copy after four reuses: read D sent with tag 0x07e, read E with tag 0x0fe 2512 ns after the reads A were answered
   errors, copy after four reuses: 36 copies counted in RX_UNMATCHED 6, read E left with its own data

Layout
------

``make gds`` of ad5cde7 started in the build folder of run r41, whose stages all ran again since
the netlist changed:

.. code-block:: text

   synth: 145033 cells, 33415.430020 um2 with the SRAMs
   floorplan: 8 SRAMs, 21276 um2 of standard cells, 12449 um2 of SRAM
   floorplan: die 223.560 x 289.440 um, utilization 54.9% outside the keep-out

Eight threads, beside the CI-equivalent run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - Placement
     - 1,139
     - FULL -0.4 ps (TNS -0.4), COMPAT +20.3 ps; 16 chains of 2,197 to 2,308 flops; 60.5%
       utilization after placement (run r41: FULL +17.3 ps, 60.4%)
   * - Tree stage
     - 1,555
     - cclk 248.5 to 331.7 ps (skew 83.2), lclk latest 461.3 ps; after repair FULL -4.7 ps
       (TNS -4.7), COMPAT +11.9 ps, SHIFT hold +5.0 ps (run r41: FULL -6.6 ps)
   * - Global route
     - 1,360
     - no overflow, 0 antenna violations; FULL before repair -55.7 ps (TNS -2,730.4), after repair
       -33.8 ps (TNS -1,296.1), hold -14.8 ps; COMPAT +16.1 ps, hold -14.8 ps; SHIFT hold -13.8 ps
       (run r41: FULL -9.4 ps, hold -4.3 ps)
   * - Detailed route
     - 2,516
     - 0 violations, 0 antenna violations (run r41: 2,184 s)

The ECO stage started on the route database at 21:51 and was cut by that session's end. The next
session ran it again from the route database (9,158 s under the load of other runs): the FULL
repair took the estimate from -58.5 ps (274 failing) to -11.0 ps in two rounds, COMPAT met at
+30.3 ps, and the repair of all modes left +4.9 ps estimated. Routed and extracted, FULL read
-44.4 ps (47 failing), all on the release pick's path from ``u_release.first_valid_q`` to
``u_queue_lists.fetch_slot_q``; COMPAT +16.5 ps, SHIFT +312.3 ps, hold at FF +8.2 ps, 0 routing
violations. That path carries about 130 ps of wire buffers, 52 ps after the credit gate and 79 ps
ahead of ``fetch_slot_q``, whose flops sit toward the 128-entry next-slot array that they address.
The fix stage was stopped at its start, as run r43 replaced the RTL.

The worst FULL path at global route runs from link 1's framer (first_late) through a write word's
CRC step to tx_data[105] (bit 41 of link 1's word), 1,406.8 ps from the lclk edge with the launch clock at 458.4 ps; the tag
table is not on it. It was not traced further, and detailed routing started on it as the flow
does.

The floorplan check passed on the placed database (54.9% at the floorplan).

On the RTL, the four-state simulation (no unknown control output after reset) and the rate-switch
simulation (10 switches, shortest phase 500 ps, slowest switch 5.0 lclk_b cycles) passed. The CI
run of dfd0f41 caught 30 of 30 mutants and 19 of 20 in control logic, proved one equivalent (93,
the allocation's link bit in state FREE) and left mutant 106 (the reassembly buffer's reset copy)
as before.

Not run: the Murphi model of the link protocol (one generation bit; rumur is not installed) and
sign-off.
