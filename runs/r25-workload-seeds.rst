r25: the workload's steady cell interval over 32 seeds
=======================================================

The workload run of the testbench exceeded 2.0 lclk cycles per cell on about one seed in six beyond
seeds 1 to 8 (2.001 to 2.038 on its 2,000-cell window). This run asks whether the steady rate
exceeds 2.0 and why. It used the frozen RTL of commit 10a51c6 and the bench of branch verif. The
workload took ``+workload_cells=100000`` on seeds 1 to 32, six at a time, through
``tb/run_workload_seeds.sh`` with ``BENCH_PROBE=1`` and ``REQ_QUEUE_ENTRIES`` from 2 to 8, each
setting in its own bench build. The probe only reads the design, so the figures are those of the
plain bench. A seed takes about 15 s.

Cause
-----

The stalls are spread over the whole run, so they do not come from fill and drain. With random
addresses one or two links now and then collect a backlog of 15 to 46 requests. Each link carries
75% of its transmit words on average, and on top of that a held write waits for its write-buffer
halves in about 6% of the link's cycles (45% of those fetches lose the bank to a striper write or
the partner link) and for a token in about 2%. A backlog therefore drains slowly. At setting 5 the
pool fills first, and the striper stops. From 6 on the 32 reassembly slots of the backlogged pair of
links run out instead, because its queued reads hold their slots. At a slot stall the bank held on
average 18 queued reads, 7 sent and 6.5 ready. Probe lines of seed 7 at setting 5 and of seed 2 at
setting 8:

.. code-block:: text

   PROBE cycles 200394 fired 199998 empty 0 blocked 396
   PROBE blocked_by pool 359 tags 37 slots 0 data 0 bank 0
   PROBE other_waits read 0 fetch 98671 (denied 44219, with a backlog 27958) landing 0; token waits with a backlog 23297

   PROBE blocked_by pool 3 tags 338 slots 0 data 0 bank 0
   PROBE tag_blocked bank states: queued 6124 sent 2430 orphan 0 ready 2191 error 0; ready in all banks 9253
   PROBE pool_episodes 1 longest 3 peak_queued 46

Three trials on seeds 1 to 12 checked the other suspects, at settings 5 and 8. TOKEN_LIMIT 16 or 32
(``+workload_token_limit``) cut the loss by about half, and 3 of the 12 seeds then read 2.000.
Devices that answer within 4 to 12 cycles (``+workload_response_max=12``) changed little.
The plain bench gives the same figures as the probe's build (seed 7 at setting 5: 2.00392 in both).

Result
------

.. list-table::
   :header-rows: 1

   * - REQ_QUEUE_ENTRIES
     - Mean write interval
     - Range
     - Cycles lost
     - Seeds at 2.000 (three decimals)
   * - 2
     - 2.19026
     - 2.18090 to 2.20014
     - 8.69%
     - 0
   * - 3
     - 2.04720
     - 2.03907 to 2.05272
     - 2.31%
     - 0
   * - 4
     - 2.01081
     - 2.00783 to 2.01518
     - 0.54%
     - 0
   * - 5 (the RTL)
     - 2.00238
     - 2.00103 to 2.00392
     - 0.119%
     - 0
   * - 6
     - 2.00119
     - 2.00040 to 2.00261
     - 0.059%
     - 2
   * - 7
     - 2.00117
     - 2.00046 to 2.00271
     - 0.059%
     - 2
   * - 8
     - 2.00121
     - 2.00046 to 2.00337
     - 0.061%
     - 2

The seeds agree within 0.15% at settings 5 to 8, within 0.37% at 4, and within 0.67% and 0.88% at
3 and 2. The read interval equals the write interval on every seed. No setting reaches 2.0, so
REQ_QUEUE_ENTRIES is not a fix, and the RTL was left at 5. Setting 6 halves the loss for 2,315 more
cells; ``make synth`` on copies of the checkout gave:

.. code-block:: text

   REQ_QUEUE_ENTRIES 5: synth: 139936 cells, 32832.375820 um2 with the SRAMs
   REQ_QUEUE_ENTRIES 6: synth: 142251 cells, 33135.552340 um2 with the SRAMs

Per seed at settings 5 and 6 (stalls counted by the probe, on the pool and on slots):

.. list-table::
   :header-rows: 1

   * - Seed
     - Interval, 5
     - Lost, 5
     - Pool / slots, 5
     - Interval, 6
     - Lost, 6
     - Pool / slots, 6
   * - 1
     - 2.00153
     - 153
     - 146 / 11
     - 2.00079
     - 79
     - 0 / 83
   * - 2
     - 2.00204
     - 204
     - 167 / 41
     - 2.00177
     - 177
     - 62 / 119
   * - 3
     - 2.00244
     - 244
     - 243 / 5
     - 2.00126
     - 126
     - 22 / 108
   * - 4
     - 2.00135
     - 135
     - 127 / 12
     - 2.00057
     - 57
     - 3 / 58
   * - 5
     - 2.00365
     - 365
     - 304 / 65
     - 2.00104
     - 104
     - 26 / 82
   * - 6
     - 2.00115
     - 115
     - 80 / 39
     - 2.00182
     - 182
     - 45 / 141
   * - 7
     - 2.00392
     - 392
     - 359 / 37
     - 2.00069
     - 69
     - 2 / 71
   * - 8
     - 2.00347
     - 347
     - 232 / 121
     - 2.00186
     - 186
     - 38 / 152
   * - 9
     - 2.00177
     - 177
     - 126 / 55
     - 2.00237
     - 237
     - 16 / 225
   * - 10
     - 2.00158
     - 158
     - 160 / 2
     - 2.00143
     - 143
     - 48 / 99
   * - 11
     - 2.00248
     - 248
     - 239 / 13
     - 2.00142
     - 142
     - 20 / 126
   * - 12
     - 2.00200
     - 200
     - 174 / 30
     - 2.00069
     - 69
     - 2 / 71
   * - 13
     - 2.00244
     - 244
     - 226 / 22
     - 2.00043
     - 43
     - 2 / 45
   * - 14
     - 2.00335
     - 335
     - 310 / 29
     - 2.00240
     - 240
     - 14 / 230
   * - 15
     - 2.00174
     - 174
     - 169 / 9
     - 2.00107
     - 107
     - 5 / 106
   * - 16
     - 2.00103
     - 103
     - 99 / 8
     - 2.00061
     - 61
     - 7 / 58
   * - 17
     - 2.00380
     - 380
     - 346 / 38
     - 2.00097
     - 97
     - 10 / 91
   * - 18
     - 2.00240
     - 240
     - 244 / 0
     - 2.00082
     - 82
     - 19 / 67
   * - 19
     - 2.00214
     - 214
     - 213 / 5
     - 2.00040
     - 40
     - 16 / 28
   * - 20
     - 2.00108
     - 108
     - 103 / 9
     - 2.00148
     - 148
     - 65 / 87
   * - 21
     - 2.00199
     - 199
     - 186 / 17
     - 2.00061
     - 61
     - 7 / 58
   * - 22
     - 2.00229
     - 229
     - 203 / 30
     - 2.00086
     - 86
     - 14 / 76
   * - 23
     - 2.00311
     - 311
     - 251 / 66
     - 2.00157
     - 157
     - 57 / 104
   * - 24
     - 2.00290
     - 290
     - 192 / 102
     - 2.00066
     - 66
     - 6 / 64
   * - 25
     - 2.00337
     - 337
     - 292 / 49
     - 2.00143
     - 143
     - 7 / 140
   * - 26
     - 2.00351
     - 351
     - 288 / 67
     - 2.00123
     - 123
     - 39 / 88
   * - 27
     - 2.00323
     - 323
     - 292 / 35
     - 2.00102
     - 102
     - 6 / 100
   * - 28
     - 2.00193
     - 193
     - 197 / 0
     - 2.00057
     - 57
     - 11 / 50
   * - 29
     - 2.00328
     - 328
     - 269 / 63
     - 2.00083
     - 83
     - 22 / 65
   * - 30
     - 2.00141
     - 141
     - 119 / 26
     - 2.00261
     - 261
     - 51 / 214
   * - 31
     - 2.00226
     - 226
     - 172 / 61
     - 2.00110
     - 110
     - 31 / 83
   * - 32
     - 2.00156
     - 156
     - 149 / 11
     - 2.00155
     - 155
     - 18 / 143

Open
----

The throughput target is not met in the steady state. A fix needs more reassembly slots for each
pair of links or a framer that fetches the next write's halves earlier, and either changes the
plan. Not run: COMPAT mode, and the gate-level netlist.
