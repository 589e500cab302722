# Caprera-MLS

Caprera-MLS is the memory-link striper and read reassembler of one slice of a line-card packet
buffer. It takes 64-byte cell writes and read requests from the packet-buffer manager on cclk,
spreads them over eight serial memory links by a seeded hash of the cell address, sends them as
packets with CRC-32, and returns the read data, which comes back out of order, in request order for
each of 32 egress queues. It is one flat block in ASAP7 with eight fakeram7_64x256 SRAMs, timed at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with three clocks behind a glitch-free link-clock
multiplexer and the modes FULL, COMPAT and SHIFT.

![Placed cells and SRAMs of run r27](runs/layout.png)

The picture shows the logic cells (blue) and SRAMs (orange) of run r27's tree-stage database
(`make picture`): the write-buffer and reassembly columns face east, the links run along the east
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
| Setup and hold, three modes, SS and FF | met | FULL -108.2 ps setup at SS, SHIFT -12.5 ps hold at FF (ECO stage's own extraction) | r21 |
| Slew and capacitance | Liberty limits | 61 pins over the slew limit at SS, one output 0.5 fF over its capacitance limit | r21 (signoff, electrical) |
| Skew, cclk and lclk | 80 ps | cclk 36.9, lclk 60.2 (tree stage, placement estimates); routed: cclk 42.1, lclk 116.8 (r21) | r27 |
| Insertion delay | cclk 350 ps, lclk 420 ps | cclk 327.8, lclk 469.7 (tree stage, placement estimates); routed: 383.0 and 574.0 (r21) | r27 |
| DRC and LVS | clean | two V1.S.2 markers at clock gate pins (r21); LVS passes (r17) | r21, r17 |
| Static IR drop | 3% per rail, 3 mW per SRAM | 0.95% (6.6 mV) | r21 (signoff, ir) |
| SLVT share | 28% of cells | 2.8% | r21 |
| Scan chains | 16, none mixing cclk and lclk | 16 chains, 3 cclk of 2,307 to 2,308 flops and 13 lclk of 2,159 to 2,160; shift passes in Icarus with no unknown output | r26 |
| Die area at RTL freeze | 64,710 um2 | 223.56 x 289.44 um, 64,707 um2 (53.9% utilization outside the keep-out) | r27 floorplan |

## Status

The design is not signed off. The RTL is frozen at commit 10a51c6 (139,936 cells after synthesis).
The figures above come from the runs named, and the table of runs gives each run's commit. Run r24
(placement and tree stage of commit 123d303) was the first layout with the H-tree clock trees, the
pins spread in bit order and SHIFT timed on its shift paths alone; it was stopped in global
routing, where the cclk registers that it pulled into the west strip congested the channel south
of the SRAM columns (runs/r24-htree-route.rst). Run r27 (`make grt` of commit 4a84650 in
build/flow) places again without that pull and with the scan clock balance back, and reached
global routing with no overflow and FULL at -28.3 ps, COMPAT at +9.1 ps and every hold at -6.6 ps
or better on its estimates (runs/r27-htree-grt.rst). No layout with the new trees has been routed
in detail. The last whole `make signoff` (run r17) ended
SIGNOFF FAIL.

Closed since run r17: the IR drop (run r21), the throughput measurement (the specification now
defines its window), three of the five surviving mutants, and the hand-off views with their own
checks. Open, each in signoff/pending with its figure: setup, hold and slew after the ECO stage,
the two V1.S.2 markers, the clock trees' insertion delay (the lclk tree misses 420 ps by about 40
ps at the tree stage), the steady cell interval, and a whole sign-off run of the new layout.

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
| `make synth` ... `make gds` | the flow stages (synth, floorplan, pdn, place, cts, grt, route, eco, final, gds), each saving a database under build/flow and run again only when the content of an input changes |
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

- The lclk tree reaches about 460 to 470 ps at the tree stage against 420 ps: its root must stay beside
  the link clock pins at the north-east corner, and its farthest registers lie about 440 um of
  wire away (specification, section Clock trees). Two first-level buffers are legalized 18 um off
  their part centres beside the write-buffer column.
- The steady cell interval exceeds 2.0 by 0.05% to 0.2% on every seed (run r25). The cause is the
  shared request pool and the reassembly slots of a backlogged pair of links; a fix is an
  architecture change that has not been made.
- Two mutants survive: the tag table's allocation link bit and the reassembly unit's reset copy,
  which the ports cannot show (specification, section Verification).
- The ECO stage's route step routes every net again, so the routed wires are not those it repaired
  on (run r21: FULL -108.2 ps after an estimate of -3.6 ps). A repair of all modes at global
  routing and an ECO route of the changed nets alone are being written and are not in make.
- Setup on the routed extraction came out 21 to 51 ps worse than at global routing in runs r10,
  r13, r17 and r21.
- The V1.S.2 markers sit where the router's via comes within about 21 nm corner to corner of a
  clock gate's own V1 cut, under a corner rule that the technology abstract lacks. Runs r24 and r27
  use ICGx5 gates in place of ICGx8DC, which have a V1 cut of their own as well; no DRC run has
  judged them.
- The tree stage's FULL repair adds about 9,000 hold buffers, most on scan inputs where a chain
  steps from an early clock leaf to a late one (run r27); ordering the leaves by falling arrival
  is not done yet.
- A whole sign-off run takes about four hours here, and the flow from a clean checkout about three
  and a half more, so `make signoff` from a clean checkout does not fit in one session.
- The clock tree check measures insertion as the late arrival with the constraints' 5% derate.
- The two Icarus benches (tests/) repeat their clock and register-port code.
