# Caprera-MLS

Caprera-MLS is the memory-link striper and read reassembler of one slice of a line-card packet
buffer. It takes 64-byte cell writes and read requests from the packet-buffer manager on cclk,
spreads them over eight serial memory links by a seeded hash of the cell address, sends them as
packets with CRC-32, and returns the read data, which comes back out of order, in request order for
each of 32 egress queues. It is one flat block in ASAP7 with eight fakeram7_64x256 SRAMs, timed at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with three clocks behind a glitch-free link-clock
multiplexer and the modes FULL, COMPAT and SHIFT.

![Routed layout of run r21](runs/layout.png)

The picture is the routed and filled layout of run r21 (`make picture` on its final database). The write-buffer and reassembly SRAM
columns face east, links run along the east edge, and the hatched corner is the keep-out for the
link PLL pair.

## Targets and results

Figures are from the runs named; runs/runs.rst gives their commits. The RTL of every run from r07
on is that of commit 10a51c6, which is frozen (see below). Run r10 is `make signoff` from a clean
checkout of commit 926f88c; run r12 is the tree stage of commit 9431260 carried to GDS stage by
stage. Run r13 is `make route` and the ECO stage in build/flow with the flow of commit 4f3d18f
(runs/r13-eco-stage.rst says which stage ran under which commit), judged by `signoff run --only`
on every group but the bench, coverage, mutants, sdc, exceptions, constrained and record, and by
the own checks. Run r17 is `make gds` from commit 389bc3c in build/flow (balanced trees, nets
under case analysis repaired, ECO setup margin 20 ps), judged by `make signoff` of commit 4a20ad5,
the first whole sign-off run with --record (runs/signoff.csv, runs/r17-signoff.rst), and by the own
checks. Run r19 is run r17's layout through the repair of all modes in one session (commit
96c7f09), stage by stage in a build folder of its own, judged by the ECO stage's own extraction, the own checks and a
sign-off run of the slack and electrical groups alone. Run r21 is `make gds` of commit 8579b6c in
build/flow, the first layout with the new grid, placement, tree stage and ECO stage, judged by the
ECO stage's own extraction and the clock tree check; no sign-off run has judged it yet. Run r22 is
a set of probes on run r19's databases and trial steps on branch eco-fix
(runs/r22-routed-repair-probes.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Write cell interval, FULL, random addresses | at most 2.0 lclk cycles | 2.000 (seeds 1 to 8); 2.001 to 2.038 on about one seed in six beyond | bench run workload, commit 10a51c6 |
| Read cell interval, FULL, random addresses | at most 2.0 lclk cycles | 2.000 (seeds 1 to 8); same spread as writes | bench run workload, commit 10a51c6 |
| Egress release | one queue head every two cycles | 2.000 cycles per cell | bench run release |
| Returned token usable | within 5 lclk cycles | header 4 cycles after the tail; bench run tokens checks every case | bench run tokens |
| Rate switch, five each way | no lclk phase under 500 ps, each within 20 lclk_b cycles | shortest phase 500 ps, slowest switch 5.0 lclk_b cycles, on the RTL and on the routed netlists of runs r12 and r17 | make rate-switch, make rate-switch-netlist (r17: make signoff of 4a20ad5) |
| Control outputs after reset | never unknown | none unknown, RTL and synthesized netlist (12,163 samples, make signoff of 4a20ad5) | make four-state |
| Setup and hold, FULL, COMPAT, SHIFT, SS and FF | met | r21 (the ECO stage's own extraction, no sign-off run): FULL -108.2 ps setup at SS on 98 endpoints (input rx_data[246] into a link receiver's word register through six hold buffers, whose last two nets were routed 100 and 184.5 um long on BUFx2 drives), -2.1 ps hold at FF on 2; COMPAT -96.8 ps on 20 (wr_data inputs into the ingress beat register); SHIFT -12.5 ps hold at FF on 327 (l_cfg). The repair's own estimates before the route step had read FULL -3.6 ps and every hold at +12.8 ps or better. r17 (sign-off, make signoff of 4a20ad5): FULL -123.7 ps setup at SS on 36 endpoints (input wr_valid into rd_ready, through four hold buffers of the SHIFT repair), -9.4 ps hold at FF on 125; COMPAT -123.7 setup on 10, the same holds; SHIFT -22.6 ps hold at FF on 791; the ECO stage's own extraction had read -113.8, -9.4 and -22.6. r19 (run r17 through the repair of all modes; sign-off of slack and electrical alone): FULL -46.5 ps setup on 80 endpoints (first_valid_q to fetch_slot_q), hold met; COMPAT -44.0 on 10 (wr_last into rd_ready), hold met; SHIFT -16.1 ps hold at FF on 603 (l_cfg); slew 71 pins at SS. r13 (sign-off): FULL -45.4 ps setup on 501 endpoints, -9.0 ps hold at FF on 65; SHIFT hold -13.3 ps at FF on 212 | signoff (r12, r13, r17, r19) |
| Slew and capacitance | Liberty limits | r17: 63 pins over the 320 ps slew limit at SS and 3 at TT and FF; the worst two, the reset pin of the link clock multiplexer's active_a flop (655 ps) and a set pin of its lclk_b synchronizer (547 ps), hang on tie cells that stayed 360 um away (the placement stage takes them along since 9f995d3; run r21 has them, not yet judged); the other 61 by 75 ps (23%) at most, on wires of the ECO stage's route step (slew margin 20% since 6a59a40). Capacitance passes. r13: 276 and 1 | signoff, runs r13 and r17 |
| Skew, cclk and lclk | 80 ps | run r21 (final database, extracted): SS cclk 42.1, lclk 116.8; FF cclk 47.2, lclk 106.9 (its route database before the ECO stage: 42.7, 102.6, 41.6 and 92.9). Run r17 (routed, extracted): SS cclk 39.6, lclk 104.6 (lclk_a and lclk_b); FF cclk 46.4, lclk 89.3 (FULL). r13: SS 92.0 and 121.3, FF 87.2 and 103.6; r12: 124.8, 165.1, 107.6, 136.0 | make check-clock-tree, runs r13, r17 and r21 |
| Insertion delay | cclk 350 ps, lclk 420 ps | run r21 (final database, SS): cclk 383.0, lclk 574.0 (lclk_a) and 573.5 (lclk_b); route database 375.7, 552.8 and 551.8. Run r17 (routed, SS): cclk 373.8, lclk 573.1 (lclk_a) and 572.1 (lclk_b). r13: 371.3, 528.4 and 526.9; r12: 407.1, 563.4, 561.7 | make check-clock-tree, runs r13, r17 and r21 |
| DRC and LVS | clean | r21 (signoff --only drc): two V1.S.2 at (145.43, 11.17) and (165.56, 161.09), again clock-net vias at ICGx8DC CLK pins. r17: DRC fails on two V1 corner-to-corner spacings (V1.S.2) at (153.42, 32.03) and (80.24, 68.21), in the 134 of 667 windows that the command drew, both at an ICGx8DC split gate's CLK pin, about 21 nm corner to corner from the cell's own V1 (run r22); LVS passes (SRAMs as black boxes). r13: one V1.S.2; r12: both pass | signoff, runs r12, r13, r17 and r21 |
| Equivalence, gate-level bench | pass | pass (equiv, rtl, gatesim) | signoff, runs r10, r12, r13 and r17 |
| Static IR drop | 3% per rail, 3 mW per SRAM | r17: fails, 4.45% on VSS (31.1 mV) along the row under reassembly bank 0, whose VSS rail had no via to the straps from x 105 to 148 um: the core grid left out its vias within the SRAM grid's halo (the grid has the halo on the SRAMs' sides only since 6ebfba2; run r21 is the first routed layout with it, and no IR run has judged it yet). r13: 2.94% on VSS at the same place; r10: 0.85% on VDD | signoff (ir), runs r10, r13 and r17 |
| SLVT share | at most 28% of cells | 2.8% of 198,394 cells in the final database of run r21; 3.3% of 172,909 cells in the routed layout of run r17 (r13: 3.3% of 170,978); 3.0% of 190,476 in run r19's routed database | make check-vt-share-final, runs r13, r17 and r21; VT_ODB (r19) |
| Scan chains | 16, none mixing cclk and lclk | 16 chains stitched by location and reordered by clock leaf: 3 cclk chains of 2,307 to 2,308 flops, 13 lclk chains of 2,159 to 2,160 (6.9% apart), on the routed layouts of runs r13 and r17; the shift passes on the routed netlists of runs r13 and r17 in Verilator (74,880 bits), and passed on run r12's in Icarus too, with scan_out never unknown (Icarus not run on r13's or r17's) | make check-scan-chains (r13, r17) and make scan-shift (r13, r17), SCAN_SIMULATOR=icarus (r12) |
| Utilization at the floorplan | 54% less the keep-out | 53.9% (die 223.56 x 289.44 um, 64,707 um2); 68.1% in the final database of run r21 (64.9% before its ECO stage), 65.0% in the routed layout of run r17 (r13: 64.0%), 67.1% in run r19's routed database | make check-utilization, runs r13, r17, r19 and r21 |
| Size | sign-off bar 150,000 logic cells; plan about 50,000 instances | 139,936 cells after synthesis (clock gates on groups of 32 flops or more) | signoff size, run r10 |

## Status

The design is not signed off. The first full pass is complete: scan, clock trees, routing, the
ECO stage, GDS and a whole sign-off run in FULL, COMPAT and SHIFT, with every failure in
signoff/pending; what remains is closing those items. The RTL is frozen at commit 10a51c6, with a die of 223.56 by 289.44 um
(64,707 um2) at 53.9% utilization outside the keep-out; a later RTL change needs a reason from a
report, a review or a failing test. The layout routes with no overflow and no router violations. The
first whole sign-off run with --record (`make signoff` of commit 4a20ad5 on run r17's layout,
runs/r17-signoff.rst, figures in runs/signoff.csv) ended SIGNOFF FAIL: 23 groups pass, among them
clocks, routing, sdc, exceptions, constrained, equivalence, the gate-level bench, LVS, crossings and
power; slack, electrical (slew) and DRC (two via spacings) stay open, and IR drop fails (VSS 4.45%
under an SRAM). The clocks and record rows are out of signoff/pending, since both groups meet every
item. Run r21 (`make gds` of 8579b6c in build/flow) is the first layout with the fixes made for
those findings: the repair of all modes in one ECO session (96c7f09; on run r17's layout, run r19,
sign-off of slack alone: FULL -46.5 ps setup, FULL and COMPAT hold met, SHIFT FF hold -16.1 ps on
603 endpoints, against -113.8 ps, -9.4 ps and -22.6 ps on run r17), the tie cells of the clock
multiplexer taken along in placement (9f995d3), the grid's vias under and over the SRAMs
(6ebfba2) and the tree balance after the first FULL repair. The ECO stage's own extraction of it
reads FULL -108.2 ps setup on 98 endpoints, COMPAT -96.8 ps on 20 and SHIFT FF hold -12.5 ps on
327: the input paths, through the hold buffers of earlier repairs, came out of the route step on
long detours. No sign-off run has judged run r21 yet. Open are setup and
hold, the slew limit, the DRC markers, IR drop, and the clock trees' insertion delay (own check). CI
(`make ci`) passes lock, design, bench (twelve runs), coverage and mutants, and holds the placed
database to the early sign-off checks, the floorplan targets and the SLVT share.

| Work | State |
|---|---|
| Specification, interface, microarchitecture, review table, integration notes | written (doc/) |
| Murphi models of the link protocol and the release pipeline | pass (`make model`, outside CI) |
| RTL, full size, REQ_QUEUE_ENTRIES 5 | frozen at 10a51c6; lint clean |
| Testbench, twelve runs | all pass on seeds 1 to 8; coverage passes; mutants pass (28 of 30 general, 17 of 20 control) |
| Constraints for FULL, COMPAT and SHIFT | written; early sign-off passes |
| Flow: synthesis, floorplan, power grid, scan swap and stitch, placement with setup repair | runs in CI |
| Clock trees, scan reorder by leaf, scan clock balance, repair in FULL, COMPAT and SHIFT | run r17 (389bc3c): ICGx8DC split gates of at most 16 registers and 40 um, each weighing at least one leaf, a buffer on each link clock port's registers, and balance buffers on the early branches (lclk 48.0 ps and cclk 37.2 ps of spread at the tree stage, placement estimates); the stage ended FULL at -46.3 ps on first_valid_q to fetch_slot_q. Sign-off passes the clocks group on its routed layout. Since the merge of tree-balance-timing the stage balances after the first FULL repair, within each branch's launch slack (run r18, tree stage only: -24.5 ps); no routed layout has that yet. Repeaters on long branches (run r20) did not move the latest register and were not kept. Run r21 (8579b6c): the tree stage ended FULL at -24.5 ps after its second repair, and the routed lclk tree (route database, extracted) spreads 102.6 ps at SS, from 450.2 to 552.8 ps |
| Global and detailed routing, fill, GDS | runs r10, r12, r13, r17 and r21: no overflow, 0 router violations (r21: 3,481 s); sign-off's routing group passes on r17 |
| Scan enable tree with a root buffer and trunk | routed in run r13; its pins no longer miss the slew limit |
| ECO stage on the routed database | in make since 8a4b10d (`make eco`, between route and final). It routes all nets again along the kept guides (ebd0cfc; run r13, with a new global route, had lost its repairs). Run r17 (make, setup margin 20 ps) repaired FULL to -12.6 ps setup and +1.0 ps FF hold on its estimates, but SHIFT's hold repair, alone afterwards, put four buffers on the input wr_valid, and sign-off read FULL -123.7 ps. Since 96c7f09 the third step repairs FULL, COMPAT and SHIFT at SS and FF in one session (hold margin 15 ps, slew margin 20% since 6a59a40): on run r17's COMPAT repair it ended FULL at -9.2 ps and every hold at +0.8 ps or better on its estimates, adding 18,677 cells; routed (run r19, own extraction): FULL -46.5 ps setup on 76 endpoints (first_valid_q to fetch_slot_q), COMPAT -36.7 ps (rd_ready), FULL and COMPAT hold met, SHIFT FF hold -16.1 ps on 607 endpoints (l_cfg), 0 router violations after 3,712 s. Run r21 (make gds of 8579b6c): the repair of all modes added 5,159 cells and ended at FULL -3.6 ps and every hold at +12.8 ps or better on its estimates; routed (0 violations after 3,083 s) and extracted, FULL -108.2 ps on 98 endpoints, COMPAT -96.8 ps on 20, SHIFT FF hold -12.5 ps on 327, FULL and COMPAT FF hold -2.1 ps on 2. Branch eco-fix (not merged): the repair steps read the route stage's whole extraction for the nets that keep their wires (run r22: the ECO's own extraction had read the lclk tree up to 32 ps early), and trial steps repair on the whole routed extraction and route only the changed nets |
| `make signoff` from a clean checkout | the first whole run with --record: `make signoff` of 4a20ad5 on run r17's layout (the flow's stamps matched, so only the command and the own checks ran), 3 h 54 min, SIGNOFF FAIL with slack, electrical and DRC open and IR failing (runs/r17-signoff.rst). From a clean checkout the flow takes about 3.6 hours more (run r17's stages), so the whole target does not fit in one session |
| Hand-off views (`make handoff`) | every view written and checked on the routed layout of run r12 |
| Own checks: floorplan, SLVT share, rate switch, four-state reset, clock tree, utilization, scan chains, scan shift | written, each seen to fail on a bad input |

signoff/pending lists every open sign-off item with its reason. The own checks that stand for a
target the signoff command does not measure are listed there too, under keys without a colon.

Known weaknesses, found by runs or by reading and left as they are:
- The workload figures exceed 2.0 (2.001 to 2.038) on about one random seed in six beyond seeds
  1 to 8: a burst of reads to one link empties its eight tokens and the pool fills. Sign-off's
  gate-level runs reseed the bench and can hit this.
- A block reset asserted while lclk_b is selected can give one short lclk phase (65 to 96 ps in 2 of
  8 simulated seeds); both domains are then in reset.
- The clock trees miss insertion and the lclk skew (own check); sign-off's clocks group, which
  judges the port registers' spread and the clock pins' slew, passes on run r17 (run r12 had port
  registers up to 65 ps from their clock's mean arrival against 50 ps). The first level below each
  trunk drives branches at very different distances: in run r12 the wire from the last trunk buffer
  to a far first-level buffer took 53 to 82 ps with a 190 to 270 ps slew at SS, against 13 ps to a
  near one. The split gates of 16 registers and 40 um (a7ad389) made many gates of 1 to 8 registers,
  and the tree builder, which weighed a gate by its registers, hung some 30 of them on one buffer:
  run r16's lclk tree spread 202 ps at the tree stage (placement estimates), and its global-route
  stage read -131.0 ps. Since 389bc3c a gate weighs at least one leaf and balance buffers lift the
  early branches (lclk 48.0 ps, cclk 37.2 ps on estimates, run r17's tree stage), but balanced
  before any repair they cost first_valid_q to fetch_slot_q its early launch (954 ps of logic; r11
  saw the same): the stage ended at -46.3 ps. Balancing after the first FULL repair, within each
  branch's launch slack (branch tree-balance-timing, run r18, tree stage only), ended it at -24.5
  ps; that is merged now, and no routed layout has it. Routed and extracted, run r17's cclk tree
  spreads 39.6 ps at SS (r13: 92.0), but its lclk tree 104.6 ps, from 468.5 to 573.1 ps, against
  455.1 to 503.1 at the tree stage; where the late 70 ps come from was traced only in part (run r22): the star stage below the lclk trunk's end took 136.0 ps at FF on the ECO repair's extraction, 141.0 with the route stage's neighbours and 149.9 once the ECO stage's own cells were routed beside it, on unchanged wires. At the tree stage
  the bulk of the lclk registers lies at 460 to 480 ps, of which the test multiplexer and the trunk
  take 228 ps and the star from the trunk's end to seven first-level buffers, 48 to 190 um away, 131
  ps; repeaters on the long branches (run r20) made the near branches earlier but not the latest
  register. The 420 ps limit wants a tree with fewer levels or a shorter way to the trunk's end.
- Setup at the routed, extracted layout came out about 25 to 50 ps worse than at global routing
  (r10: -61.7 against -15.4 ps; r13: -73.6 against -23.0 ps; r17: -62.6 against -39.0 ps), so the
  global-route repair margin of 5 ps is too small. Each global-route stage's estimate after its
  second route warns of missing routes to pins (EST-0026, 1,000 times and then silenced); how much
  of the gap that explains was not found.
- The ECO stage repaired SHIFT for hold alone after FULL and COMPAT, and in run r17 four of its
  buffers on the input wr_valid made FULL's worst path (sign-off -123.7 ps into rd_ready). Since
  96c7f09 all three modes are repaired in one session (OpenROAD's scenes, one for each mode and
  corner, with each mode's constraints written first in a session of its own). With a hold margin
  of 15 ps it added 18,677 cells on run r17's layout (r19), against 1,110 for SHIFT alone with 5
  ps, and routed utilization rose from 65.0% to 67.1%. Routed again, r19 still misses SHIFT hold at
  FF on 603 endpoints by up to 16.1 ps (sign-off) (the configuration synchronizer's outputs l_cfg), where
  the repair's estimates had read +0.8 ps or better, and the input paths into rd_ready and
  wr_ready still miss setup (-36.7 and -20.9 ps): the worst runs from wr_last through three hold
  buffers (111 ps) on the input. make has not yet built a layout with this stage, and only the slack and electrical groups have judged r19 (runs/r19-eco-all-modes.rst).
- The ECO stage's route step removes every signal wire and routes all nets again, so the wires it
  ends with are not those it repaired on. Keeping every net's guide (run r15) brought the misses
  from 501 setup and 65 hold endpoints (run r13, new global route) to 37 and none, but the worst
  setup path, into rd_ready, still misses by 41.5 ps after the repairs had met it. Routing only
  the changed nets around the kept wires ended in 8.4 million violations and a crash (run r22: 3.4 million at 30% of the first pass, since the router routes every net that has a guide again; with the guides of the kept nets cleared, the pass stood at 0 violations at 20% when the out-of-memory killer ended it beside run r21's ECO stage). Run r15 has
  no sign-off run, and make has not yet built a layout with this route step.
- VSS drop fails in run r17 (4.45%; r13 2.94%) along the row under reassembly bank 0, where the
  rail at the SRAM grid halo's lower edge had no via to the straps for 43 um. The grid now keeps
  the halo on the SRAMs' sides only (6ebfba2): the pdn stage alone then puts that rail's vias every
  5.4 um, and CI's early grid checks pass on it; run r21 is the first routed layout with it and no
  IR run has judged it yet. The via stacks now stand 2.16 um from the SRAMs' upper and lower edges.
- Case analysis keeps test_mode, scan_en and the resets constant in every mode, so no repair saw
  their nets in run r13 (test_mode reached the lclk test multiplexer with a 758 ps slew). Since
  fd5a1ad the global-route stage and each ECO round repair slew and capacitance with the mode's
  case analysis taken back; on run r17 sign-off no longer lists those nets. Its two worst slews
  (655 and 547 ps) hang on tie cells that placement left 360 um from the link clock multiplexer;
  repair leaves tie-cell nets alone, and placement takes those tie cells along since 9f995d3 (run
  r21's placement moved 19 clock root cells beside lclk_a and 2 beside cclk), not yet judged.
- The SHIFT repair that runs after FULL's in the tree stage costs FULL setup (run r14b: to
  -99.1 ps before FULL's second repair), since each of its sessions holds one mode; the ECO stage
  repairs the modes together since 96c7f09, the tree stage not yet.
- The scan shift simulation models the scan and plain flops from their Liberty functions, because
  the kit's flop models update as the edge arrives and lose bits behind clock gates in a zero-delay
  simulation. Verilator is two-state, so only the Icarus run (SCAN_SIMULATOR=icarus, about 12
  minutes) shows that no scan output is unknown; it passed on the routed netlist of run r12.
- The block has 139,936 cells after synthesis, about 2.8 times the planned 50,000 instances.
- Five mutants survive the bench, within the bars: the write data FIFO's free count (bit 1
  inverted only shortens the FIFO from 8 to 6 cells during a stall, which loses nothing), the lclk
  test multiplexer's test_mode (seen only with scan_mode high, which the interface page leaves
  undefined outside SHIFT), a tag-table allocation match that only changes a free slot's unused
  link bit, the second time-out of one ORPHAN slot (108), and the reassembly unit's local reset
  copy.
- The two Icarus benches (tests/) repeat their clock and register-port code.
- This machine's 47 GB hold one sign-off run (about 13 GB and its tools) beside a 30 GB detailed
  route only just: the out-of-memory killer ended run r10's sign-off when run r12's sign-off and
  own checks started beside it, and ended run r13's first ECO route (40 GB) beside a sign-off run.
  Run r19's route started beside the last 15 minutes of run r17's sign-off run, with its
  out-of-memory score raised so that the killer would take it first.
- A whole sign-off run takes about four hours here (run r17: 3 h 54 min): the timing audits
  behind sdc, exceptions and constrained ran 35 to 50 minutes each, one mode after another, and
  the routing group's tiles ran from the start to the end. With the flow rebuilt from the tree
  stage (about three and a half hours to GDS), `make signoff` does not fit in one session; it fits
  when build/flow already holds the layout of the committed flow. build/flow now holds run r21,
  built by the flow of 8579b6c, and no later commit on main changes a stage input, so `make
  signoff` there runs only the command and the own checks.
- The V1 corner-to-corner markers (V1.S.2) of run r17 stand at ICGx8DC CLK pins: those cells join
  each pin's M1 fingers to an M2 strap by V1 cuts of their own, the technology abstract gives V1 a
  spacing of 18 nm, and the sign-off deck's corner rules want 23 to 30 nm, so the router cannot see
  them. Branch eco-fix puts a V1 obstruction grown by 12 nm over each pin cut of the ICG*DC cells
  before detailed routing (21,048 on run r21's global-route database); no route has run with it.
  Run r13's marker was not traced.
- The clock tree check read run r21's route database about 200 ps early at first, since the tree
  stage names clock buffers after their nets and the SPEF reader then misplaced those nets' nodes;
  it renames such nets in its session since 34e8ef0. The figures of runs r13, r17 and r19 came
  from databases that their stages had renamed.
- `make -n signoff` used to run the sign-off command, since make runs every recipe line that names
  $(MAKE) even in a dry run; the own checks are now called as plain make.


## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/caprera_mls.toml --only lock,design,bench,coverage,mutants`,
synthesis and the flow through placement, `signoff run --early` on the placed database, the
floorplan check and the SLVT share.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | the twelve testbench runs under Verilator, outside the sign-off command |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving a database under build/flow and run again only when the content of an input changes |
| `make handoff` | GDS, LEF, netlists, Liberty and SPEF at SS and FF, SDC of each mode, under build/handoff |
| `make signoff` | the flow to GDS, `signoff run` on the whole configuration, then every own check; summary in build/checks/summary.txt |
| `make check-clock-tree`, `make check-utilization`, `make check-scan-chains`, `make scan-shift`, `make check-vt-share` | the own checks (FAULT=1 feeds each a bad input) |
| `make model` | the Murphi models of the link protocol and the release pipeline (outside CI) |
| `make rate-switch`, `make four-state` | the Icarus rate-switch and four-state reset simulations |

`signoff run signoff/caprera_mls.toml -D flow=FOLDER` judges a build of the flow in another
folder, and the own checks take FLOW_DIR, SCAN_ODB and SCAN_NETLIST in the same way. The ECO
stage's steps can be run alone with ECO_STEP=repair, route or report, ECO_MODE and ECO_FROM.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and rumur from Debian for
`make model`. build/ holds every result and is not committed.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and the verification plan
- doc/interface.rst: ports, packets, registers, resets and ordering
- doc/microarchitecture.rst: the units and the signals between them
- doc/integration.rst: integration notes
- doc/design_review.rst: the review table
- runs/: the table of runs and a record of each run that decided something
