# Caprera-MLS

Caprera-MLS is the memory-link striper and read reassembler of one slice of a line-card packet
buffer. It takes 64-byte cell writes and read requests from the packet-buffer manager on cclk,
spreads them over eight serial memory links by a seeded hash of the cell address, sends them as
packets with CRC-32, and returns the read data, which comes back out of order, in request order for
each of 32 egress queues. It is one flat block in ASAP7 with eight fakeram7_64x256 SRAMs, timed at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with three clocks behind a glitch-free link-clock
multiplexer and the modes FULL, COMPAT and SHIFT.

![Placed cells and SRAMs of run r36](runs/layout.png)

The picture shows the logic cells (blue) and SRAMs (orange) of run r36's final database
(`make picture PICTURE_ODB=build/flow/final.odb`, fill left out): the write-buffer and reassembly columns face east, the links run along the east
edge, the manager's pins spread along the west edge in bit order, and the hatched corner is the
keep-out for the link PLL pair.

## Targets

Each figure names the run that gave it; runs/runs.rst gives their commits and runs/ a record of
each. No layout has passed the project's sign-off, `make signoff` from a clean checkout. The
layout figures (runs r17, r36 and r40) are of the RTL of 10a51c6 or earlier, from before the port
mends; no layout of the current RTL (2aa89f7) has been finished (see Status).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Write and read cell interval, FULL, random addresses | 2.0 lclk cycles | miss: above 2.0 on every seed of 100,000 cells (specification, section Throughput figure) | r43 |
| Egress release | one queue head every two cycles | 2.000 cycles per cell | bench run release |
| Returned token usable | 5 lclk cycles | header 4 cycles after the tail | bench run tokens |
| Rate switch, five each way | no lclk phase under 500 ps, 20 lclk_b cycles | shortest phase 500 ps, slowest switch 5.0 lclk_b cycles on run r36's routed netlist | r36 |
| Control outputs after reset | never unknown | none unknown on the RTL, the synthesized netlist (r17, make signoff of 4a20ad5) and run r40's placed netlist with the scan output gates | r17, r40 |
| Setup and hold, three modes, SS and FF | met | met in every mode at SS, TT and FF: setup at SS FULL +3.7 ps, COMPAT +11.3 ps, SHIFT +251.3 ps; hold +4.2 ps at FF (sign-off, slack) | r36 |
| Slew and capacitance | Liberty limits | met on every pin (sign-off, electrical) | r36 |
| Clock pin slew at TT, port registers near the mean | 60 ps; 50 ps (80 ps lclk_b in COMPAT) | every item met (sign-off, clocks): 50.05 ps at TT; port registers within 25.1 ps (cclk) and 24.6 ps (lclk) of the mean | r36 |
| Skew, cclk and lclk | 80 ps | cclk 53.5, lclk 65.7 (routed, extracted, own check) | r36 |
| Insertion delay | cclk 350 ps, lclk 420 ps | cclk 348.9, lclk 437.9 from lclk_a and 438.7 from lclk_b (routed, extracted, own check; lclk misses) | r36 |
| DRC and LVS | clean | no judged marker in the 502 of 667 windows that 21 draws reached (default and seeds 5 to 24); LVS passes (sign-off, lvs) | r36 |
| Static IR drop | 3% per rail | VSS 1.84% (12.9 mV), VDD 1.10% (sign-off, ir) | r36 |
| SRAM power | 3 mW per SRAM | met (sign-off, power) | r36 |
| SLVT share | 28% of cells | 4.8% | r36 |
| Scan chains | 16, none mixing cclk and lclk | 16 chains, 3 cclk of 2,307 to 2,308 flops and 13 lclk of 2,159 to 2,160; shift passes in Icarus with no unknown output on run r36's routed netlist | r36 |
| Die area at RTL freeze | 64,710 um2 | 223.56 x 289.44 um, 64,707 um2 (53.9% utilization outside the keep-out at RTL freeze, 54.9% with the current RTL) | r27, r43 floorplan |

## Status

The design is not signed off, and no layout of the current RTL has been finished.

- RTL: the last change is 2aa89f7 (144,986 cells after synthesis, 54.9% of the outline at the
  floorplan). Since the layout of record it mends the faults found at the ports: a copy of a
  response could complete a later read that had reused its slot (read tags now carry a 2-bit
  generation, and a slot's reuse time follows the protocol's 256-cycle response bound); a SYNC
  answer late in its window was dropped; an ingress error beat just before a link reset went
  uncounted; the ready outputs and CONTROL.rate acted at an edge where a reset was already asserted;
  and a counter read held through a minimum block reset could return a stale value. It also shortens
  the release pick path without changing behaviour. The interface page gives the behaviour at the
  ports, and the testbench has a test of each fault.
- Layout of record: run r36 (`make gds` of 606a994), a layout of the RTL of 10a51c6, from before
  those mends. Every layout figure in the targets table is of that RTL or an earlier one. The whole
  `signoff run signoff/caprera_mls.toml --record` on it ended **SIGNOFF PASS** (28 groups, 2 h 27
  min; runs/signoff.csv holds its figures). That run was made in the checkout that built the
  layout, so it is the command's verdict on that layout and not the project's sign-off, which is
  `make signoff` from a clean checkout. Of the own checks on it, only the clock tree check fails
  (lclk insertion 437.9 ps against 420).
- Layout of the current RTL: run r45 (`make gds` of 209e1e1, the RTL of 2aa89f7, in an empty build
  folder) reached the ECO stage (runs/r45-make-gds-again.rst). Placement left FULL at +15.1 ps, the
  tree stage at -18.3 ps, and global routing at -32.5 ps after repair with no overflow; detailed
  routing ended with 0 violations. The ECO stage's extraction of the route database read FULL
  -88.3 ps (367 failing endpoints, the worst at the register port's read multiplexer), and its
  repairs reached FULL +8.3 ps, COMPAT +25.0 ps and SHIFT hold +15.7 ps on their estimates; its
  route of every net was running at this landing, so no routed figure of them exists. The fix
  stage, finish, GDS and sign-off have not run on the current RTL. Run r44 was the same flow, and
  its build folder was lost with its machine during its ECO stage.

Open, each in signoff/pending with its figure: the lclk insertion delay and the steady cell
interval. Also open: a finished layout of the current RTL and its sign-off in FULL, COMPAT and
SHIFT; `make signoff` from a clean checkout, which does not fit in one session; and DRC on every
window of one layout (502 of 667 drawn on run r36's).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/caprera_mls.toml --only lock,design,bench,coverage,mutants`,
synthesis and the flow through placement, `signoff run --early` on the placed database, the
floorplan check and the SLVT share.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | the thirteen testbench runs under Verilator |
| `make workload-seeds` | the workload over 32 seeds of 100,000 cells at one QUIET_TIME (`WORKLOAD_QUIET_TIME`, 256 by default; outside CI, about 10 minutes) |
| `make synth` ... `make gds` | the flow stages (synth, floorplan, pdn, place, cts, grt, route, eco, fix, final, gds), each saving a database under build/flow and run again only when the content of an input changes |
| `make signoff` | the flow to GDS, `signoff run` on the whole configuration, then every own check |
| `make handoff` | GDS, LEF, netlists, Liberty and SPEF at SS and FF, SDC of each mode, each checked against its database |
| `make check-clock-tree`, `check-utilization`, `check-scan-chains`, `scan-shift`, `check-vt-share`, `rate-switch`, `four-state` | the own checks (FAULT=1 feeds each a bad input) |
| `make count-cells` | cells by kind in each stage's database |
| `make model` | the Murphi models of the link protocol and the release pipeline (outside CI) |
| `make picture` | the layout picture above |

`signoff run signoff/caprera_mls.toml -D flow=FOLDER` judges a build of the flow in another
folder, and the own checks take FLOW_DIR in the same way.

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed off.
The flow uses Yosys with read_slang, OpenROAD and KLayout; the benches use Verilator and Icarus
Verilog; `make model` uses rumur from Debian. build/ holds every result and is not committed.

## Documents

- doc/spec.rst: the specification, with floorplan, clock trees and the verification plan
- doc/interface.rst: ports, packets, registers, resets and ordering
- doc/microarchitecture.rst: the units and the signals between them
- doc/integration.rst: integration notes for the chip
- doc/design_review.rst: the review tables of the plan and of the clock tree plan
- runs/: the table of runs and a record of each run that decided something
- signoff/pending: every open sign-off item with its figure

## Known weaknesses

- The lclk tree reaches 437.9 to 438.7 ps on run r36's layout (436.6 on run r31's) against 420 ps:
  its root must stay beside the link clock pins at the north-east corner, and its farthest
  registers lie about 440 um of wire away (specification, section Clock trees). The cclk tree
  reaches 348.9 ps against 350, with 1.1 ps to spare (350.4 ps on run r33).
- The steady cell interval exceeds 2.0 on every seed (specification, section Throughput figure).
  The cause is the shared request pool and the reassembly slots of a backlogged pair of links, as
  before the slot reuse time: over seeds 1 to 64 the mean lies within 0.0001 cycles of the RTL
  before the reuse time at QUIET_TIME 256 and 384 (run r43), well inside the seeds' spread, and the
  reuse time stays as at 256 for any larger QUIET_TIME, since the protocol bounds the device's
  response time by 256 cycles. Branch f9-throughput (run r37, not merged)
  lets the release favour banks short of slots and sets REQ_QUEUE_ENTRIES to 7, which cuts the loss
  to 0.026% (3 of 32 seeds at 2.0) for 5,203 more cells; the rest needs slots lent between banks,
  which the plan's review has not seen.
- The slot reuse time holds every READ of a slot 59 to 86 cycles after the slot's previous READ,
  where the copy rule needs only the READ four back with the same tag to be older than the device's
  response time. A pair that reuses one slot faster therefore waits at its link although no copy
  could meet the new read. Tracking the four READs takes more state per slot, and run r42's trials
  of one more bit per slot already filled more of the outline than the floorplan check allows.
- The workload run's 2,000-cell window reads 2.000 on seed 1, which the bench and sign-off use, at
  all three QUIET_TIME values, but 2.002 on seed 4 at QUIET_TIME 1024 and above 2.0 on 4 to 6 of
  seeds 9 to 40 at each (specification, section Throughput figure).
- The Murphi model of the link protocol has one generation bit, the RTL's low bit, and no time, so
  it checks neither the slot reuse time nor the response bound; only the bench's copy test
  exercises them, in one case. `make model` (rumur 2025.02.02 from Debian, installed by the target) passed both models in
  run r43: link_protocol 8.3 million states, release_pipeline 1.3 million, no error.
- One mutant survives: the reassembly unit's reset copy (106), which the ports cannot show
  (specification, section Verification). The CI run of 84d3b8f caught 30 of 30 mutants over all
  modules and 19 of 20 in control logic, with mutant 93 proved equivalent; in the CI run of
  c353cb0, on a machine loaded by two layout runs, that proof stayed undecided and 93 counted as a
  survivor.
- The ECO and fix stages route every net again along the kept guides, and a repair estimates the
  nets that it changes from placement: the register port's read multiplexer, whose changed nets
  route 77 to 84 um on M2, read 131 ps slower routed than estimated on run r33. The fix stage
  therefore runs up to three rounds, each on the extraction of the one before it, and ends after
  the first round that meets every mode (run r34: two rounds, FULL -6.7 ps; run r36: one round,
  FULL +3.7 ps from +8.5 ps estimated, 4,561 s). A round's routed result is known only after its
  34-minute route. Routing only the changed nets, with every other wire kept, crashed the detailed
  router (run r33, first trial; run r32 on a branch).
- The fix stage's useful skew adds a BUFx2 ahead of a register's clock pin (413 on run r36), each
  bounded by its tree's latest register, so the margins that it leaves are small: run r36 meets
  FULL setup by 3.7 ps and FF hold by 4.2 ps on the fix stage's extraction.
- The fix stage repeats the ECO stage's repair bookkeeping (note the cells, legalize the new ones,
  remove the wires of the nets they touch); sharing it changes flow/eco.tcl and would run the
  ECO stage again (about two hours), so it waits for the ECO stage's next change.
- The ECO stage's hold margin (15 ps) against the tree stage's (5 ps) buffered 16,206 endpoints on
  run r30, most of them not failing, and added 17,140 cells; on run r31 it added about 16,000 HB
  cells.
- The V1.S.2 markers of runs r17 and r21 sat where the router's via came within about 21 nm corner
  to corner of an ICGx8DC clock gate's own V1 cut, under a corner rule that the technology abstract
  lacks. The new trees use ICGx5 gates, and the drc groups of runs r30, r31, r33, r34 and r36
  found no marker. Each run draws 134 of the die's 667 windows; 21 draws on run r36's layout
  reached 502 windows, adding 2 to 5 a run at the end, and none lay wholly under an SRAM or the
  keep-out. The rest of the die has not been checked.
- A whole sign-off run takes about two and a half hours here (run r36), and the flow from a clean
  checkout about five more (run r31: placement 16 minutes, tree stage 31, global route 21,
  detailed route 47, ECO stage 119; run r36: fix stage 76), so `make signoff` from a clean
  checkout does not fit in one session. On the machine of run r45 the stages took longer
  (placement 25 minutes, tree stage 41, global route 43, detailed route 97), so that run reached
  only the ECO stage in a session. The fix stage alone on the route database, with setup
  repair ahead of useful skew, took about an hour less and 16,500 fewer cells over two rounds,
  but missed FULL setup at the register port's read multiplexer by 17.0 ps after two rounds and
  9.6 ps after three, which take as long as the ECO stage and one round (run r38, branch
  fix-from-route, not merged). Run r40 (branch grt-critical, not merged) added resistance-aware
  global routing of the worst nets and estimates of changed nets on M2: one round then left FULL
  at -6.9 ps and two at -7.1 ps (reg_rdata[5]), but its route database read FULL -91.2 ps against +21.6 ps estimated at the read
  multiplexer, whose long nets extracted 15% to 35% more wire capacitance than estimated. A branch is not kept from one
  session to the next, so that flow lives only in its record.
- On run r36's routed netlist the four-state simulation finds scan_out unknown after reset in
  FULL mode: each chain ends on a flop without reset, whose value scan_out showed outside scan
  mode (`make four-state NETLIST=` run r36's final.v). Since b8c0244 placement gates each scan_out
  with scan_mode, and the simulation of run r40's placed netlist passes; no routed netlist with the
  gates has been simulated yet, and `make signoff` runs the check on the RTL.
- wr_ready, rd_ready and eg_valid fall with a reset through a reset synchronizer's asynchronous
  set and an AND gate. The flow's timing does not trace that path. A probe outside the repository
  with OpenSTA's `sta_preset_clear_arcs_enabled` on run r41's placed database (SS, FULL,
  placement estimates) read 432 to 504 ps from the fall of crst_n or lrst_n to the ports, so a fall
  less than about half a cclk cycle before an edge can still see a transfer at that edge.
- The bench starts every flop at zero: Verilator's `--x-initial unique` randomizes the power-up
  state only with `+verilator+rand+reset+2`, which neither tb/run_bench.sh nor the sign-off
  configuration passes. The reset runs therefore start from zeros, not from a random state. With
  that option the counter read through the power-up reset returned a stale value on 10 of seeds 1
  to 60 before its mend and 0 on all 60 after it.
- The clock tree check measures insertion as the late arrival with the constraints' 5% derate.
- The testbench (tb/) repeats the port list and the block's instance that the Icarus benches
  share in tests/mls_bench_ports.svh. Including that file there would add an include folder to the
  bench's file lists in design.json and the sign-off configuration. The testbench's clocks, resets
  and register task differ from those in tests/mls_bench_common.svh (other clock phases, reg_ack
  checked on the falling cclk edge), so sharing them would change what one of the benches checks.
