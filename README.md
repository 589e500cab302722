# Caprera-MLS

Caprera-MLS is the memory-link striper and read reassembler of one slice of a line-card packet
buffer. It takes 64-byte cell writes and read requests from the packet-buffer manager on cclk,
spreads them over eight serial memory links by a seeded hash of the cell address, sends them as
packets with CRC-32, and returns the read data, which comes back out of order, in request order for
each of 32 egress queues. It is one flat block in ASAP7 with eight fakeram7_64x256 SRAMs, timed at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with three clocks behind a glitch-free link-clock
multiplexer and the modes FULL, COMPAT and SHIFT.

![Placed cells and SRAMs of run r33](runs/layout.png)

The picture shows the logic cells (blue) and SRAMs (orange) of run r33's final database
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
| Rate switch, five each way | no lclk phase under 500 ps, 20 lclk_b cycles | shortest phase 500 ps, slowest switch 5.0 lclk_b cycles on run r21's routed netlist | r26 |
| Control outputs after reset | never unknown | none unknown on the RTL and the synthesized netlist | r17 (make signoff of 4a20ad5) |
| Setup and hold, three modes, SS and FF | met | FULL and COMPAT -33.2 ps setup at SS on 13 and 4 endpoints (register port read multiplexer); every hold met (sign-off, slack) | r33 |
| Slew and capacitance | Liberty limits | met on every pin (sign-off, electrical) | r33 |
| Clock pin slew at TT, port registers near the mean | 60 ps; 50 ps (80 ps lclk_b in COMPAT) | 48.7 ps; within 25.5 ps (sign-off, clocks) | r31 |
| Skew, cclk and lclk | 80 ps | cclk 55.8, lclk 67.7 (routed, extracted, own check) | r33 |
| Insertion delay | cclk 350 ps, lclk 420 ps | cclk 350.4, lclk 438.7 from lclk_a and 439.5 from lclk_b (routed, extracted, own check; both miss) | r33 |
| DRC and LVS | clean | no judged marker in the 134 of 667 windows that each run drew (seed 3 on r33, seed 2 on r31, the default on r30); LVS passes (r17) | r33, r31, r30, r17 |
| Static IR drop | 3% per rail | VSS 1.85% (12.9 mV), VDD 1.11% (sign-off, ir) | r33 |
| SRAM power | 3 mW per SRAM | met (sign-off, power; not judged on a later layout) | r17 |
| SLVT share | 28% of cells | 2.8% | r21 |
| Scan chains | 16, none mixing cclk and lclk | 16 chains, 3 cclk of 2,307 to 2,308 flops and 13 lclk of 2,159 to 2,160; shift passes in Icarus with no unknown output | r26 |
| Die area at RTL freeze | 64,710 um2 | 223.56 x 289.44 um, 64,707 um2 (53.9% utilization outside the keep-out) | r27 floorplan |

## Status

The design is not signed off. The RTL is frozen at commit 10a51c6 (139,936 cells after synthesis).
The figures above come from the runs named, and runs/runs.rst gives each run's commit.

Run r33 (`make gds` of ab2db66 in build/flow) is the newest layout: run r31's databases up to the
ECO stage, then the new fix stage, which repairs every mode on the ECO database's whole extraction
and routes every net again along its guide. Sign-off of its slack, electrical and drc groups passed
every hold, every slew and capacitance limit and DRC in the windows it drew (seed 3), and missed
setup by 33.2 ps in FULL and COMPAT at the register port's read multiplexer (run r31: 59.6 ps).
Routed again, its cclk tree misses 350 ps by 0.4 ps and its lclk tree 420 ps by 18.7 ps
(runs/r33-fix-stage.rst). Its clocks group and other groups have not run; run r31's clocks group,
on the same trees before the fix stage's route, passed.

The last whole `make signoff` (run r17, older trees) ended SIGNOFF FAIL.

Open, each in signoff/pending with its figure: setup at the register port's read multiplexer and
the fetch_slot_q loop, the insertion delay of both trees and the steady cell interval; and a
whole sign-off run of one layout, whose DRC must also draw the windows that one run leaves out.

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

- The lclk tree reaches 438.7 to 439.5 ps on run r33's layout (436.6 on run r31's) against 420 ps:
  its root must stay beside the link clock pins at the north-east corner, and its farthest
  registers lie about 440 um of wire away (specification, section Clock trees). The cclk tree
  reaches 350.4 ps against 350 once the fix stage has routed it again (348.1 ps before).
- The steady cell interval exceeds 2.0 by 0.05% to 0.2% on every seed (run r25). The cause is the
  shared request pool and the reassembly slots of a backlogged pair of links; a fix is an
  architecture change that has not been made.
- Two mutants survive: the tag table's allocation link bit and the reassembly unit's reset copy,
  which the ports cannot show (specification, section Verification).
- The ECO and fix stages route every net again along the kept guides, so the routed wires are not
  those they repaired on: run r30 lost 31.4 ps of setup and 7.3 ps of hold against the ECO repair's
  estimates, run r31 55 ps of setup, and the fix stage of run r33 up to 30 ps at the register port's
  read multiplexer, although it repairs on the whole extraction. Routing only the changed nets,
  with every other wire kept, crashed the detailed router (run r33, first trial; run r32 on a
  branch).
- The fix stage's useful skew put in no buffer on run r33: it reads each register's arrival over
  every scene, where SHIFT's scan clock arrives later than the insertion limit allows.
- The fix stage repeats the ECO stage's repair bookkeeping (note the cells, legalize the new ones,
  remove the wires of the nets they touch); sharing it changes flow/eco.tcl and would run the
  ECO stage again (about two hours), so it waits for the ECO stage's next change.
- The ECO stage's hold margin (15 ps) against the tree stage's (5 ps) buffered 16,206 endpoints on
  run r30, most of them not failing, and added 17,140 cells; on run r31 it added about 16,000 HB
  cells.
- The V1.S.2 markers of runs r17 and r21 sat where the router's via came within about 21 nm corner
  to corner of an ICGx8DC clock gate's own V1 cut, under a corner rule that the technology abstract
  lacks. The new trees use ICGx5 gates, and the drc groups of runs r30, r31 and r33 found no
  marker, but each drew 134 of the die's 667 windows, each on another layout.
- A whole sign-off run takes about four hours here, and the flow from a clean checkout about five
  more (run r31: placement 16 minutes, tree stage 31, global route 21, detailed route 47, ECO
  stage 119; run r33: fix stage 91), so `make signoff` from a clean checkout does not fit in one
  session.
- The clock tree check measures insertion as the late arrival with the constraints' 5% derate.
- The two Icarus benches (tests/) repeat their clock and register-port code.
