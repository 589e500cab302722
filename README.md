# Caprera-MLS

Caprera-MLS is the memory-link striper and read reassembler of one slice of a line-card packet
buffer. It takes 64-byte cell writes and read requests from the packet-buffer manager on cclk,
spreads them over eight serial memory links by a seeded hash of the cell address, sends them as
packets with CRC-32, and returns the read data, which comes back out of order, in request order for
each of 32 egress queues. It is one flat block in ASAP7 with eight fakeram7_64x256 SRAMs, timed at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with three clocks behind a glitch-free link-clock
multiplexer and the modes FULL, COMPAT and SHIFT.

![Placed cells and SRAMs of run r34](runs/layout.png)

The picture shows the logic cells (blue) and SRAMs (orange) of run r34's final database
(`make picture PICTURE_ODB=build/flow/final.odb`, fill left out): the write-buffer and reassembly columns face east, the links run along the east
edge, the manager's pins spread along the west edge in bit order, and the hatched corner is the
keep-out for the link PLL pair.

## Targets

Each figure names the run that gave it; runs/runs.rst gives their commits and runs/ a record of
each. No layout has passed sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Write and read cell interval, FULL, random addresses | 2.0 lclk cycles | 2.0010 to 2.0039 over 32 seeds of 100,000 cells (miss) | r25 |
| Egress release | one queue head every two cycles | 2.000 cycles per cell | bench run release |
| Returned token usable | 5 lclk cycles | header 4 cycles after the tail | bench run tokens |
| Rate switch, five each way | no lclk phase under 500 ps, 20 lclk_b cycles | shortest phase 500 ps, slowest switch 5.0 lclk_b cycles on run r34's routed netlist | r34 |
| Control outputs after reset | never unknown | none unknown on the RTL and the synthesized netlist | r17 (make signoff of 4a20ad5) |
| Setup and hold, three modes, SS and FF | met | FULL -6.7 ps setup at SS on 2 endpoints (first_valid_q to fetch_slot_q[2]); COMPAT and SHIFT met; every hold met, +5.8 ps at FF (sign-off, slack) | r34 |
| Slew and capacitance | Liberty limits | met on every pin (sign-off, electrical) | r34 |
| Clock pin slew at TT, port registers near the mean | 60 ps; 50 ps (80 ps lclk_b in COMPAT) | 48.7 ps; within 25.5 ps (sign-off, clocks) | r31 |
| Skew, cclk and lclk | 80 ps | cclk 53.2, lclk 67.1 (routed, extracted, own check) | r34 |
| Insertion delay | cclk 350 ps, lclk 420 ps | cclk 348.7, lclk 438.2 from lclk_a and 439.0 from lclk_b (routed, extracted, own check; lclk misses) | r34 |
| DRC and LVS | clean | no judged marker in the 134 of 667 windows that each run drew (seed 4 on r34, seed 3 on r33, seed 2 on r31, the default on r30); LVS passes (r17) | r34, r33, r31, r30, r17 |
| Static IR drop | 3% per rail | VSS 1.85% (12.9 mV), VDD 1.11% (sign-off, ir) | r33 |
| SRAM power | 3 mW per SRAM | met (sign-off, power; not judged on a later layout) | r17 |
| SLVT share | 28% of cells | 2.8% | r21 |
| Scan chains | 16, none mixing cclk and lclk | 16 chains, 3 cclk of 2,307 to 2,308 flops and 13 lclk of 2,159 to 2,160; shift passes in Icarus with no unknown output on run r34's routed netlist | r34 |
| Die area at RTL freeze | 64,710 um2 | 223.56 x 289.44 um, 64,707 um2 (53.9% utilization outside the keep-out) | r27 floorplan |

## Status

The design is not signed off. The RTL is frozen at commit 10a51c6 (139,936 cells after synthesis).
The figures above come from the runs named, and runs/runs.rst gives each run's commit.

Run r34 (`make gds` of f12299b) is the newest layout: run r31's databases up to the ECO stage,
then the fix stage's two rounds, each a repair of every mode on the whole extraction of the round
before it (useful skew first, then setup, slew and hold repair) and a route of every net. Sign-off
of its slack, electrical and drc groups passed COMPAT and SHIFT, every hold, every slew and
capacitance limit and DRC in the windows it drew (seed 4), and missed FULL setup by 6.7 ps on two
endpoints of the first_valid_q to fetch_slot_q loop (run r33: 33.2 ps in FULL and COMPAT). Its cclk
tree meets 350 ps again (348.7 ps), and its lclk tree misses 420 ps by 18.2 ps
(runs/r34-fix-rounds.rst). A third fix round, run outside make on run r34's fix database with the
tree bounds of commit 56f7e50, met setup and hold in every mode on its own extraction (FULL +4.9
ps), and sign-off's slack group passed every setup and hold item on it (run r35: setup +4.9 ps,
hold +5.1 ps); it is not a make result, and its other groups have not run. Run r34's clocks group and the other groups have not run; run r31's clocks
group, on the same trees before the fix stage, passed, and run r33's ir group passed on the same
grid.

The last whole `make signoff` (run r17, older trees) ended SIGNOFF FAIL.

Open, each in signoff/pending with its figure: FULL setup at the fetch_slot_q loop, the lclk
insertion delay and the steady cell interval; and a whole sign-off run of one layout, whose DRC
must also draw the windows that one run leaves out.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/caprera_mls.toml --only lock,design,bench,coverage,mutants`,
synthesis and the flow through placement, `signoff run --early` on the placed database, the
floorplan check and the SLVT share.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | the twelve testbench runs under Verilator |
| `make workload-seeds` | the workload over 32 seeds of 100,000 cells (outside CI, about 10 minutes) |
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

- The lclk tree reaches 438.2 to 439.0 ps on run r34's layout (436.6 on run r31's) against 420 ps:
  its root must stay beside the link clock pins at the north-east corner, and its farthest
  registers lie about 440 um of wire away (specification, section Clock trees). The cclk tree
  reaches 348.7 ps against 350, with 1.3 ps to spare (350.4 ps on run r33).
- The steady cell interval exceeds 2.0 by 0.05% to 0.2% on every seed (run r25). The cause is the
  shared request pool and the reassembly slots of a backlogged pair of links; a fix is an
  architecture change that has not been made.
- Two mutants survive: the tag table's allocation link bit and the reassembly unit's reset copy,
  which the ports cannot show (specification, section Verification).
- The ECO and fix stages route every net again along the kept guides, and a repair estimates the
  nets that it changes from placement: the register port's read multiplexer, whose changed nets
  route 77 to 84 um on M2, read 131 ps slower routed than estimated on run r33. The fix stage
  therefore runs two rounds, the second on the first one's extraction (run r34: FULL -12.4 ps after
  the first round, -6.7 ps after the second), which costs 7,650 s against run r33's 5,445 s.
  Routing only the changed nets, with every other wire kept, crashed the detailed router (run r33,
  first trial; run r32 on a branch).
- The fix stage's useful skew adds a BUFx2 ahead of a register's clock pin (413 on run r34), each
  bounded by its tree's latest register; on run r34 that bound came from every 64th register
  (lclk 432.2 ps against 438.2 ps for the whole tree), which held fetch_slot_q[2] back by one
  buffer. flow/fix.tcl now reads every register; that change has not been run by make.
- The fix stage repeats the ECO stage's repair bookkeeping (note the cells, legalize the new ones,
  remove the wires of the nets they touch); sharing it changes flow/eco.tcl and would run the
  ECO stage again (about two hours), so it waits for the ECO stage's next change.
- The ECO stage's hold margin (15 ps) against the tree stage's (5 ps) buffered 16,206 endpoints on
  run r30, most of them not failing, and added 17,140 cells; on run r31 it added about 16,000 HB
  cells.
- The V1.S.2 markers of runs r17 and r21 sat where the router's via came within about 21 nm corner
  to corner of an ICGx8DC clock gate's own V1 cut, under a corner rule that the technology abstract
  lacks. The new trees use ICGx5 gates, and the drc groups of runs r30, r31, r33 and r34 found no
  marker, but each drew 134 of the die's 667 windows, each on another layout.
- A whole sign-off run takes about four hours here, and the flow from a clean checkout about five
  more (run r31: placement 16 minutes, tree stage 31, global route 21, detailed route 47, ECO
  stage 119; run r34: fix stage 128), so `make signoff` from a clean checkout does not fit in one
  session.
- A CONTROL write whose access cycle meets the fall of crst_n updates CONTROL.rate (which a cclk
  reset keeps) without reg_ack, and the write is carried out again after the reset if the request
  is held. This was read from the RTL, not simulated, and the interface does not describe it.
- The interface leaves out two ordering cases that were not confirmed from the RTL: whether the
  receiver can drop a response as unmatched when links n and n + 4 answer together, and how many
  commands are taken before wr_ready and rd_ready fall once the request pool runs out.
- The clock tree check measures insertion as the late arrival with the constraints' 5% derate.
- The two Icarus benches (tests/) repeat their clock and register-port code.
