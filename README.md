# Caprera-MLS

Caprera-MLS is the memory-link striper and read reassembler of one slice of a line-card packet
buffer. It takes 64-byte cell writes and read requests from the packet-buffer manager on cclk,
spreads them over eight serial memory links by a seeded hash of the cell address, sends them as
packets with CRC-32, and returns the read data, which comes back out of order, in request order for
each of 32 egress queues. It is one flat block in ASAP7 with eight fakeram7_64x256 SRAMs, timed at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with three clocks behind a glitch-free link-clock
multiplexer and the modes FULL, COMPAT and SHIFT.

![Placed layout of run r06](runs/layout.png)

The picture is the placed database of run r06; no picture of the routed layout has been drawn yet.
The write-buffer and reassembly SRAM columns face east, links run along the east edge, and the
hatched corner is the keep-out for the link PLL pair.

## Targets and results

Figures are from the runs named, on the commits that runs/runs.rst gives. Runs r07 to r09 (clock
trees, global and detailed routing) ran on the RTL of 10a51c6 with the flow of commits 073ba61 to
01fbc62.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Write cell interval, FULL, random addresses | at most 2.0 lclk cycles | 2.000 (seeds 1 to 8); 2.001 to 2.038 on about one seed in six beyond | bench run workload, commit 10a51c6 |
| Read cell interval, FULL, random addresses | at most 2.0 lclk cycles | 2.000 (seeds 1 to 8); same spread as writes | bench run workload, commit 10a51c6 |
| Egress release | one queue head every two cycles | 2.000 cycles per cell | bench run release |
| Returned token usable | within 5 lclk cycles | header 4 cycles after the tail; bench run tokens checks every case | bench run tokens |
| Rate switch, five each way | no lclk phase under 500 ps, each within 20 lclk_b cycles | shortest phase 500 ps, slowest switch 5.0 lclk_b cycles, on the RTL and on the synthesized netlist | make rate-switch |
| Control outputs after reset | never unknown | none unknown, RTL and synthesized netlist | make four-state |
| Setup and hold, FULL, SS and FF | met | +1.4 ps setup, +5.0 ps hold after the tree (placement parasitics) | run r07 |
| Setup and hold, COMPAT, SS and FF | met | +10.4 ps setup, +4.8 ps hold after the tree | run r07 |
| Setup and hold, SHIFT | met | not repaired: the scan clock reaches the two trees about 380 ps apart | run r07 |
| Skew, cclk and lclk | 80 ps | routed, extracted, SS: cclk 90.4, lclk 157.2; FF: cclk 78.5, lclk 132.4 | make check-clock-tree, run r09 |
| Insertion delay | cclk 350 ps, lclk 420 ps | routed, SS: cclk 383.5, lclk 580.9 (lclk_a) and 581.5 (lclk_b) | make check-clock-tree, run r09 |
| DRC and LVS | clean | clean (DRC on the command's 134 of 667 windows; SRAMs as black boxes) | signoff, run r09 |
| Equivalence, gate-level bench | pass | fail: 26 registers of link 3's receiver differ (scan reorder fault, fixed in 98f9bca and not rebuilt) | signoff, run r09 |
| SLVT share | at most 28% of cells | 3.2% of 160,922 cells, routed | make check-vt-share, run r09 |
| Static IR drop | 3% per rail | not measured: the workload fails on the r09 netlist, so there is no activity | signoff, run r09 |
| Scan chains | 16, none mixing cclk and lclk | 16 stitched by location and reordered by clock leaf: 3 cclk chains of 2,307 to 2,308 flops, 13 lclk chains of 2,159 to 2,160 (6.9% of the shortest); shift simulation passes on the tree netlist | make check-scan-chains, make scan-shift, run r07 |
| Utilization at the floorplan | 54% less the keep-out | 53.9%, die 223.56 x 289.44 um (64,707 um2); 61.6% after the tree | make check-utilization, run r07 |
| Size | sign-off bar 150,000 logic cells; plan about 50,000 instances | 139,936 cells after synthesis (clock gates on groups of 32 flops or more) | run r07 |


## Status

The design is not signed off. The first layout is routed with no router violations and streamed
(run r09), and the sign-off groups that finished on it pass placement, macros, grid, antenna, DRC,
LVS and crossings, but its netlist differs from the synthesized one in link 3's receiver because of a fault in
the scan reorder, which is fixed in the flow but not yet rebuilt. CI (`make ci`) passes lock,
design, bench (twelve runs), coverage and mutants, and holds the placed database to the early
sign-off checks, the floorplan targets and the SLVT share. `make signoff` is written (flow to GDS,
the signoff command, and every own check) but has not run as a whole.

| Work | State |
|---|---|
| Specification, interface, microarchitecture, review table, integration notes | written (doc/) |
| Murphi models of the link protocol and the release pipeline | pass (`make model`, outside CI) |
| RTL, full size, REQ_QUEUE_ENTRIES 5 | complete; lint clean; not frozen |
| Testbench, twelve runs | all pass on seeds 1 to 8; coverage passes; mutants pass (28 of 30 general, 17 of 20 control) |
| Constraints for FULL, COMPAT and SHIFT | written; early sign-off passes |
| Flow: synthesis, floorplan, power grid, scan swap and stitch, placement with setup repair | runs in CI |
| Clock trees with the own builder, scan reorder by leaf, repair in FULL and COMPAT | run r07; skew and insertion unmet; SHIFT not repaired |
| Global routing with setup repair | run r08: no overflow, FULL -38.3 ps setup, -26.1 ps hold |
| Detailed routing, fill, GDS | run r09: 0 router violations; DRC and LVS clean; equivalence and gate-level runs fail (scan reorder fault, fixed, not rebuilt) |
| ECO stage on the routed database | open |
| Hand-off views (`make handoff`) | written and checked on placed and tree databases, not on a routed one |
| Own checks: floorplan, SLVT share, rate switch, four-state reset, clock tree, utilization, scan chains, scan shift | written, each seen to fail on a bad input |
| Full sign-off on a routed layout, RTL freeze | open |

signoff/pending lists every open sign-off item with its reason. The own checks that stand for a
target the signoff command does not measure are listed there too, under keys without a colon.

Known weaknesses, found by runs or by reading and left as they are:
- The workload figures exceed 2.0 (2.001 to 2.038) on about one random seed in six beyond seeds
  1 to 8: a burst of reads to one link empties its eight tokens and the pool fills. Sign-off's
  gate-level runs reseed the bench and can hit this.
- A block reset asserted while lclk_b is selected can give one short lclk phase (65 to 96 ps in 2 of
  8 simulated seeds); both domains are then in reset.
- The clock trees miss skew and insertion at SS (run r07): the first level below each trunk drives
  buffers at very different distances, and the lclk trunk is 170 um long.
- SHIFT is not repaired: the scan clock reaches the lclk tree about 380 ps after the cclk tree, so
  every cclk port path misses hold against the mean arrival. The scan clock branches must be
  balanced, and hold between the two trees in SHIFT needs either repair or a proven exception.
- Hold is repaired after the tree on placement parasitics only; global routing shows -61 ps on
  2,413 endpoints, which are left to the routed database (run r08).
- In the databases of r07 and r08 the two mux synchronizer stages are joined by an inverter that
  placement left at its old place, so the path between them runs through ten wire buffers (350
  ps), which shortens their settling time. Placement now moves that gate with the flops (commit
  616db78); no layout after that commit has been built past placement yet.
- The scan shift simulation models the scan and plain flops from their Liberty functions, because
  the kit's flop models update as the edge arrives and lose bits behind clock gates in a zero-delay
  simulation. Verilator is two-state, so only the Icarus run (SCAN_SIMULATOR=icarus, about 12
  minutes) shows that no scan output is unknown.
- The block has 139,936 cells after synthesis, about 2.8 times the planned 50,000 instances.
- Five mutants survive the bench, within the bars: the write data FIFO's free count (bit 1
  inverted only shortens the FIFO from 8 to 6 cells during a stall, which loses nothing), the lclk
  test multiplexer's test_mode (seen only with scan_mode high, which the interface page leaves
  undefined outside SHIFT), a tag-table allocation match that only changes a free slot's unused
  link bit, the second time-out of one ORPHAN slot (108), and the reassembly unit's local reset
  copy.
- The two Icarus benches (tests/) repeat their clock and register-port code.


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
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stages, each saving a database under build/flow and run again only when the content of an input changes |
| `make handoff` | GDS, LEF, netlists, Liberty and SPEF at SS and FF, SDC of each mode, under build/handoff |
| `make signoff` | the flow to GDS, `signoff run` on the whole configuration, then every own check; summary in build/checks/summary.txt |
| `make check-clock-tree`, `make check-utilization`, `make check-scan-chains`, `make scan-shift`, `make check-vt-share` | the own checks (FAULT=1 feeds each a bad input) |
| `make model` | the Murphi models of the link protocol and the release pipeline (outside CI) |
| `make rate-switch`, `make four-state` | the Icarus rate-switch and four-state reset simulations |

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
