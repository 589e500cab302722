# Caprera-MLS

Caprera-MLS is the memory-link striper and read reassembler of one slice of a line-card packet
buffer. It takes 64-byte cell writes and read requests from the packet-buffer manager on cclk,
spreads them over eight serial memory links by a seeded hash of the cell address, sends them as
packets with CRC-32, and returns the read data, which comes back out of order, in request order for
each of 32 egress queues. It is one flat block in ASAP7 with eight fakeram7_64x256 SRAMs, timed at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with three clocks behind a glitch-free link-clock
multiplexer and the modes FULL, COMPAT and SHIFT.

![Routed layout of run r17](runs/layout.png)

The picture is the routed and filled layout of run r17. The write-buffer and reassembly SRAM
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
under case analysis repaired, ECO setup margin 20 ps), judged by the ECO stage's own extraction
and the own checks; no sign-off run has judged it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Write cell interval, FULL, random addresses | at most 2.0 lclk cycles | 2.000 (seeds 1 to 8); 2.001 to 2.038 on about one seed in six beyond | bench run workload, commit 10a51c6 |
| Read cell interval, FULL, random addresses | at most 2.0 lclk cycles | 2.000 (seeds 1 to 8); same spread as writes | bench run workload, commit 10a51c6 |
| Egress release | one queue head every two cycles | 2.000 cycles per cell | bench run release |
| Returned token usable | within 5 lclk cycles | header 4 cycles after the tail; bench run tokens checks every case | bench run tokens |
| Rate switch, five each way | no lclk phase under 500 ps, each within 20 lclk_b cycles | shortest phase 500 ps, slowest switch 5.0 lclk_b cycles, on the RTL and on the routed netlist of run r12 | make rate-switch, make rate-switch-netlist |
| Control outputs after reset | never unknown | none unknown, RTL and synthesized netlist | make four-state |
| Setup and hold, FULL, COMPAT, SHIFT, SS and FF | met | r17 (the ECO stage's own extraction, no sign-off run): FULL -113.8 ps setup at SS on 36 endpoints (input wr_valid into rd_ready through four hold buffers of the SHIFT repair), -9.4 ps hold at FF on 125; COMPAT -113.8 setup on 10; SHIFT -22.6 ps hold at FF on 866. r13 (extracted, after the ECO stage): FULL -45.4 ps setup at SS on 501 endpoints (TNS -5.31 ns; egress FIFO read pointer to eg_fifo_beat), -9.0 ps hold at FF on 65 (egress FIFO scan links), -0.5 ps output setup on 1; COMPAT -45.4 setup on 6, the same holds; SHIFT hold -13.3 ps at FF on 212, -1.2 at TT on 2, met at SS. r12: FULL -48.7 / -33.2, SHIFT hold -103.8 at SS | signoff (r12, r13), ECO stage (r17) |
| Slew and capacitance | Liberty limits | r13: 276 pins over the 320 ps slew limit at SS, worst the lclk test multiplexer's select from test_mode (758 ps), then the link clock multiplexer's resets and clock-gate test enables, whose nets case analysis keeps from repair; most others within 60 ps of the limit; 1 pin over the capacitance limit at TT and FF (23.3 fF against 23.04). r12: 1,259 and 2 | signoff, runs r12 and r13 |
| Skew, cclk and lclk | 80 ps | run r17 (routed, extracted): SS cclk 39.6, lclk 104.6 (lclk_a and lclk_b); FF cclk 46.4, lclk 89.3 (FULL). r13: SS 92.0 and 121.3, FF 87.2 and 103.6; r12: 124.8, 165.1, 107.6, 136.0 | make check-clock-tree, runs r13 and r17 |
| Insertion delay | cclk 350 ps, lclk 420 ps | run r17 (routed, SS): cclk 373.8, lclk 573.1 (lclk_a) and 572.1 (lclk_b). r13: 371.3, 528.4 and 526.9; r12: 407.1, 563.4, 561.7 | make check-clock-tree, runs r13 and r17 |
| DRC and LVS | clean | r13: DRC fails on one V1 corner-to-corner spacing (V1.S.2) at (61.56, 13.67), in the 134 of 667 windows that the command drew; LVS passes (SRAMs as black boxes). r12: both pass | signoff, runs r12 and r13 |
| Equivalence, gate-level bench | pass | pass (equiv, rtl, gatesim) | signoff, runs r10, r12 and r13 |
| Static IR drop | 3% per rail, 3 mW per SRAM | r13: passes, 0.82% on VDD and 2.94% on VSS (20.6 mV, at a first-level lclk buffer near (125, 41) um); r10: 0.85% on VDD | signoff (ir logs), runs r10 and r13 |
| SLVT share | at most 28% of cells | 3.3% of 172,909 cells in the routed layout of run r17 (r13: 3.3% of 170,978) | make check-vt-share-final, runs r13 and r17 |
| Scan chains | 16, none mixing cclk and lclk | 16 chains stitched by location and reordered by clock leaf: 3 cclk chains of 2,307 to 2,308 flops, 13 lclk chains of 2,159 to 2,160 (6.9% apart), on the routed layouts of runs r13 and r17; the shift passes on the routed netlist of run r13 in Verilator, and passed on run r12's in Icarus too, with scan_out never unknown (Icarus not run on r13's) | make check-scan-chains (r13, r17) and make scan-shift (r13), SCAN_SIMULATOR=icarus (r12) |
| Utilization at the floorplan | 54% less the keep-out | 53.9% (die 223.56 x 289.44 um, 64,707 um2); 65.0% in the routed layout of run r17 (r13: 64.0%) | make check-utilization, runs r13 and r17 |
| Size | sign-off bar 150,000 logic cells; plan about 50,000 instances | 139,936 cells after synthesis (clock gates on groups of 32 flops or more) | signoff size, run r10 |

## Status

The design is not signed off. The RTL is frozen at commit 10a51c6, with a die of 223.56 by
289.44 um (64,707 um2) at 53.9% utilization outside the keep-out; a later RTL change needs a reason
from a report, a review or a failing test. The layout routes with no overflow and no router
violations. On run r13's layout, equivalence, the gate-level bench, LVS, crossings, power, IR drop,
parasitics, corners, grid, placement and macros pass; slack, electrical and DRC (one via spacing)
fail. On run r12's layout, a sign-off run of routing, clocks, sdc, exceptions and constrained alone
passed the four and failed clocks. Run r17 (balanced trees, `make gds` of commit 389bc3c) is the
layout in build/flow; no sign-off run has judged it, and the ECO stage's own extraction reads FULL
-113.8 ps setup and SHIFT -22.6 ps FF hold on it. Open are setup and hold in every mode, the slew
limit on nets that case analysis held from repair (repaired since fd5a1ad, not yet judged), the
clock trees' skew, insertion and port-register spread, the DRC marker, and a whole sign-off run
with --record. CI (`make ci`) passes lock, design, bench (twelve runs), coverage and mutants, and
holds the placed database to the early sign-off checks, the floorplan targets and the SLVT share.

| Work | State |
|---|---|
| Specification, interface, microarchitecture, review table, integration notes | written (doc/) |
| Murphi models of the link protocol and the release pipeline | pass (`make model`, outside CI) |
| RTL, full size, REQ_QUEUE_ENTRIES 5 | frozen at 10a51c6; lint clean |
| Testbench, twelve runs | all pass on seeds 1 to 8; coverage passes; mutants pass (28 of 30 general, 17 of 20 control) |
| Constraints for FULL, COMPAT and SHIFT | written; early sign-off passes |
| Flow: synthesis, floorplan, power grid, scan swap and stitch, placement with setup repair | runs in CI |
| Clock trees, scan reorder by leaf, scan clock balance, repair in FULL, COMPAT and SHIFT | run r17 (389bc3c): ICGx8DC split gates of at most 16 registers and 40 um, each weighing at least one leaf, a buffer on each link clock port's registers, and balance buffers on the early branches (lclk 48.0 ps and cclk 37.2 ps of spread at the tree stage, placement estimates); the stage ended FULL at -46.3 ps on first_valid_q to fetch_slot_q. Balancing after the first FULL repair within each branch's launch slack (branch tree-balance-timing, run r18, tree stage only) ended it at -24.5 ps |
| Global and detailed routing, fill, GDS | runs r10, r12 and r13: no overflow, 0 router violations |
| Scan enable tree with a root buffer and trunk | routed in run r13; its pins no longer miss the slew limit |
| ECO stage on the routed database | in make since 8a4b10d (`make eco`, between route and final). On run r13 it took FULL from -73.6 to +4.9 ps setup and FF hold from -16.1 to +5.0 ps on the extracted wires, but its route step then made a new global route of the whole design, and sign-off read -45.4 ps setup on 501 endpoints and -9.0 ps hold on 65. Its route step now keeps every net's guide and routes all nets again along them (ebd0cfc): on the same repaired database (run r15, the stage's own extraction, no sign-off run) FULL setup fails on 37 endpoints (worst -41.5 ps, into rd_ready), hold is met in FULL and COMPAT, and SHIFT misses FF hold on 1 endpoint. Run r17 (make, margin 20 ps): FULL repaired from -62.6 to -12.6 ps setup and from -43.4 to +1.0 ps FF hold on its estimates, but after its route step -113.8 ps (the SHIFT repair's hold buffers on the input wr_valid) and SHIFT -22.6 ps FF hold on 866 endpoints |
| `make signoff` from a clean checkout | run r10; the sign-off command was ended by the out-of-memory killer after 22 groups. No whole sign-off run has finished; every group but record has finished in one run or another (r10, r12, r13, CI). Since fd5a1ad the target passes --record and runs the own checks beside the command; run r16 (make signoff) was ended in detailed routing to change the tree stage |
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
- The clock trees miss skew and insertion, and port registers lie up to 65 ps from their clock's
  mean arrival against sign-off's 50 ps (run r12). The first level below each trunk drives
  branches at very different distances: in run r12 the wire from the last trunk buffer to a far
  first-level buffer took 53 to 82 ps with a 190 to 270 ps slew at SS, against 13 ps to a near
  one. The split gates of 16 registers and 40 um (a7ad389) made many gates of 1 to 8 registers,
  and the tree builder, which weighed a gate by its registers, hung some 30 of them on one buffer:
  run r16's lclk tree spread 202 ps at the tree stage (placement estimates), and its global-route
  stage read -131.0 ps. Since 389bc3c a gate weighs at least one leaf and balance buffers lift the
  early branches (lclk 48.0 ps, cclk 37.2 ps on estimates, run r17's tree stage), but balanced
  before any repair they cost first_valid_q to fetch_slot_q its early launch (954 ps of logic;
  r11 saw the same): the stage ended at -46.3 ps. Balancing after the first FULL repair, within
  each branch's launch slack (branch tree-balance-timing, run r18, tree stage only), ended it at
  -24.5 ps; that is not on main, and no routed layout has it. Routed and extracted, run r17's
  cclk tree spreads 39.6 ps at SS (r13: 92.0), but its lclk tree 104.6 ps, from 468.5 to 573.1
  ps, against 455.1 to 503.1 at the tree stage; where the late 70 ps come from was not traced.
- Setup at the routed, extracted layout came out about 25 to 50 ps worse than at global routing
  (r10: -61.7 against -15.4 ps; r13: -73.6 against -23.0 ps; r17: -62.6 against -39.0 ps), so the
  global-route repair margin of 5 ps is too small. Each global-route stage's estimate after its
  second route warns of missing routes to pins (EST-0026, 1,000 times and then silenced); how much
  of the gap that explains was not found.
- The ECO stage repairs SHIFT for hold after FULL and COMPAT, and its buffers can cost FULL setup:
  in run r17 four of them on the input wr_valid made FULL's worst path (-113.8 ps into rd_ready),
  and SHIFT's own hold, met on the repair's estimates, failed on 866 endpoints at FF once routed.
  A FULL setup round after SHIFT, as the tree stage has, is not yet in the ECO stage.
- The ECO stage's route step removes every signal wire and routes all nets again, so the wires it
  ends with are not those it repaired on. Keeping every net's guide (run r15) brought the misses
  from 501 setup and 65 hold endpoints (run r13, new global route) to 37 and none, but the worst
  setup path, into rd_ready, still misses by 41.5 ps after the repairs had met it. Routing only
  the changed nets around the kept wires ended in 8.4 million violations and a crash. Run r15 has
  no sign-off run, and make has not yet built a layout with this route step.
- VSS drop in run r13 is 2.94%, within 0.06 points of the 3% limit, in a patch of about 120
  nodes around (100, 53) um whose worst is beside the first-level lclk buffer clktree_lclk_root_1;
  VDD's worst is 0.82%. The cause, a weak VSS path there or the clock buffers' current, was not
  traced.
- Case analysis keeps test_mode, scan_en and the resets constant in every mode, so no repair saw
  their nets: test_mode reached the lclk test multiplexer with a 758 ps slew in run r13, and the
  link clock multiplexer's resets and clock-gate test enables exceeded the limit too. Since
  fd5a1ad the global-route stage and each ECO round repair slew and capacitance with the mode's
  case analysis taken back (on r13's global-route database the scan_mode net then gets a buffer,
  and the case analysis is back afterwards); no sign-off run has judged a layout built with it.
- The SHIFT repair that runs after FULL's in the tree stage costs FULL setup (run r14b: to
  -99.1 ps before FULL's second repair), since OpenROAD repairs one mode at a time.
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
- A whole sign-off run takes about three and a half hours here: the timing audits behind sdc,
  exceptions and constrained ran about 35 minutes each, one mode after another, and run r12's run
  of five groups alone took 2 h 25 min. With the flow rebuilt from the tree stage (about three
  hours to GDS), `make signoff` does not fit in one session; it fits when build/flow already holds
  the layout of the committed flow, as it does after run r17.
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
