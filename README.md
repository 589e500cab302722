# Caprera-MLS

Caprera-MLS is the memory-link striper and read reassembler of one slice of a line-card packet
buffer. It takes 64-byte cell writes and read requests from the packet-buffer manager on cclk,
spreads them over eight serial memory links by a seeded hash of the cell address, sends them as
packets with CRC-32, and returns the read data, which comes back out of order, in request order for
each of 32 egress queues. It is one flat block in ASAP7 with eight fakeram7_64x256 SRAMs, timed at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with three clocks behind a glitch-free link-clock
multiplexer and the modes FULL, COMPAT and SHIFT.

LAYOUT_PICTURE

## Targets and results

TARGETS_TABLE

## Status

STATUS_TEXT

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
