# Caprera-MLS

Caprera-MLS is the memory-link striper and read reassembler of one slice of a line-card packet
buffer. It takes 64-byte cell writes and read requests from the packet-buffer manager on cclk,
spreads them over eight serial memory links by a seeded hash of the cell address, sends them as
packets with CRC-32, and returns the read data, which comes back out of order, in request order for
each of 32 egress queues. It is one flat block in ASAP7 with eight fakeram7_64x256 SRAMs, timed at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with three clocks behind a glitch-free link-clock
multiplexer and the modes FULL, COMPAT and SHIFT.

![Placed layout of run r06: two SRAM columns, the keep-out at the north-east corner](runs/layout.png)

The picture is the placed database of run r06 (runs/r06-rtl-timing-fixes.rst): the write-buffer
and reassembly SRAM columns face east, links run along the east edge, and the hatched corner is the
keep-out for the link PLL pair.

## Targets and results

Figures are from the runs named, on the commits that runs/runs.rst gives. The layout has been taken
through placement only, so every layout target that needs a clock tree or routing is still open.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Write cell interval, FULL, random addresses | at most 2.0 lclk cycles | 2.000 (seeds 1 to 8); 2.001 to 2.038 on about one seed in six beyond | bench run workload, commit 10a51c6 |
| Read cell interval, FULL, random addresses | at most 2.0 lclk cycles | 2.000 (seeds 1 to 8); same spread as writes | bench run workload, commit 10a51c6 |
| Egress release | one queue head every two cycles | 2.000 cycles per cell | bench run release |
| Returned token usable | within 5 lclk cycles | header 4 cycles after the tail; bench run tokens checks every case | bench run tokens |
| Rate switch, five each way | no lclk phase under 500 ps, each within 20 lclk_b cycles | shortest phase 500 ps, slowest switch 5.0 lclk_b cycles, on the RTL and on the synthesized netlist | make rate-switch |
| Control outputs after reset | never unknown | none unknown, RTL and synthesized netlist | make four-state |
| Setup, FULL, SS | met | +19.7 ps after placement, ideal clocks | run r06 |
| Setup, COMPAT, SS | met | +26.5 ps after placement, ideal clocks | run r06 |
| Setup, SHIFT; hold in every mode | met | not measured: no clock tree yet | |
| Skew, cclk and lclk | 80 ps | not measured: no clock tree yet | |
| Insertion delay | cclk 350 ps, lclk 420 ps | not measured: no clock tree yet | |
| SLVT share | at most 28% of cells | 2.7% after placement | make check-vt-share, run r06 |
| Static IR drop | 3% per rail | not measured: no final database | |
| Scan chains | 16, none mixing cclk and lclk | 16 stitched by location: 3 cclk chains of about 2,300 flops, 13 lclk chains of about 2,160 (lengths differ by 6.4%) | run r06 |
| Utilization at the floorplan | 54% less the keep-out | 53.7%, die 222.7 x 289.4 um | run r06 |
| Size | sign-off bar 150,000 logic cells; plan about 50,000 instances | 136,327 cells (131,769 in r04 passed `signoff run --only size`) | run r06 |


## Status

The design is not signed off. CI (`make ci`) passes lock, design, bench (twelve runs) and mutants,
and holds the placed database to the early sign-off checks, the floorplan targets and the SLVT
share. The whole `make signoff` does not exist yet, because the flow ends at placement.

| Work | State |
|---|---|
| Specification, interface, microarchitecture, review table, integration notes | written (doc/) |
| Murphi models of the link protocol and the release pipeline | pass (`make model`, outside CI) |
| RTL, full size, REQ_QUEUE_ENTRIES 5 | complete; lint clean |
| Testbench, twelve runs | all pass on seeds 1 to 8; coverage passes; mutants pass (28 of 30 general, 17 of 20 control) |
| Constraints for FULL, COMPAT and SHIFT | written; early sign-off passes |
| Flow: synthesis, floorplan, power grid, scan swap and stitch, placement with setup repair | runs in CI |
| Clock trees, routing, ECO, GDS, hand-off views, full sign-off | open |
| Own checks: floorplan, SLVT share, rate switch, four-state reset | written, each seen to fail on a bad input |
| Own checks: skew and insertion, scan shift simulation | open |

signoff/pending lists every open sign-off item with its reason.

Known weaknesses, found by runs or by reading and left as they are:
- The workload figures exceed 2.0 (2.001 to 2.038) on about one random seed in six beyond seeds
  1 to 8: a burst of reads to one link empties its eight tokens and the pool fills. Sign-off's
  gate-level runs reseed the bench and can hit this.
- A block reset asserted while lclk_b is selected can give one short lclk phase (65 to 96 ps in 2 of
  8 simulated seeds); both domains are then in reset.
- SHIFT timing and every hold check wait for the clock tree.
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

It runs `signoff run signoff/caprera_mls.toml --only lock,design,bench,mutants`, synthesis and the
flow through placement, `signoff run --early` on the placed database, and the floorplan check.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | the twelve testbench runs under Verilator, outside the sign-off command |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under build/flow |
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
