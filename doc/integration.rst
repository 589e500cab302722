Caprera-MLS integration notes
=============================

Caprera-MLS is hardened as one flat block, ``caprera_mls``, and placed four times in the chip, once
per buffer slice. Its west edge faces the packet-buffer manager, its east edge abuts the eight link
PHYs, and the link PLL pair sits in the block's north-east keep-out. Ports, packets and registers
are specified in the page *Caprera-MLS interface*, and the floorplan and clocking in the page
*Caprera-MLS specification*.

Hand-off views
--------------

You receive the views at slice floorplan freeze. ``make handoff`` writes them into
``build/handoff/`` from the routed and filled database (``build/flow/final.odb``) and its stream
(``build/flow/final.gds``), and runs the flow first where those are out of date. Each view is
written in an OpenROAD session of its own and checked against the block, and the target stops if a
view is missing, empty or does not match the block's ports. It ends with one line for each file,
giving its size and main counts. The logs are kept in ``build/handoff/logs/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - caprera_mls.gds
     - Copy of the final GDS, top cell caprera_mls
   * - Abstract
     - caprera_mls.lef
     - Every port, VDD and VSS on the M7 straps, and the obstructions of the layout
   * - Timing
     - caprera_mls_full_ss.lib, caprera_mls_full_ff.lib
     - FULL mode at the slow and the fast corner
   * - Netlist
     - caprera_mls.v
     - Final netlist with scan, without supply pins, tap cells or fillers
   * - Netlist with supplies
     - caprera_mls_pg.v
     - The same with VDD and VSS on every cell, taps and fillers included, for LVS
   * - Parasitics
     - caprera_mls_ss.spef, caprera_mls_ff.spef
     - Extracted from the routed layout
   * - Constraints
     - caprera_mls_full.sdc, caprera_mls_compat.sdc, caprera_mls_shift.sdc
     - One self-contained file per mode

``HANDOFF_ODB`` and ``HANDOFF_GDS`` take the views from another database, for example
``build/flow/cts.odb`` for an early look. On a database without wires the parasitics are the
placement estimate, and the log says so.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Timing model
     - Parasitics
   * - SS
     - 0.63 V, 100 C
     - caprera_mls_full_ss.lib
     - caprera_mls_ss.spef
   * - FF
     - 0.77 V, 0 C
     - caprera_mls_full_ff.lib
     - caprera_mls_ff.spef

ASAP7 has one set of extraction rules (``rcx_patterns.rules``), so both SPEF files hold the same
extraction. Both are delivered so that a flow that reads one file per corner finds them.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written by ``write_timing_model`` from the FULL constraints, with the clock
trees propagated and the extracted parasitics annotated. Each corner is written in a session that
holds that corner alone, because with several corners loaded the fast view takes the slow
clock-to-output delays. The target checks that the slowest output of the FF model is faster than
that of the SS model. The inputs have no driving cell while a model is written, since
``write_timing_model`` would add that cell's delay (about 25 ps) to every arc. Your own drivers at
the chip level therefore count once. Each model also gives the clock insertion delay of cclk,
lclk_a and lclk_b as clock tree path arcs.

Constraint files
~~~~~~~~~~~~~~~~

Each SDC view is written by ``write_sdc`` after the committed constraints of its mode are read on
the final layout, with propagated clocks and both corners loaded. Use these files and not the ones
under ``constraints/``. The committed files place each port budget at the register nearest the mean
clock arrival, which they find on the layout with the sign-off helper, and they source each other
from the repository's root, so they cannot be read outside it. The written files hold the result as
plain SDC: clocks, case analysis, exceptions, drivers, loads, and every input and output delay
against the clock pin of the register that was chosen (``-reference_pin``). That register is
chosen with both corners loaded, so it can differ from the one that a session of one corner picks,
by a register whose clock arrives within a few picoseconds of it. You need caprera_mls.v, or a chip
netlist that contains it, to read the files. Times are in ps and capacitances
in fF. The written files carry no comments, and the reason for each exception stands in the
committed constraints and in `Constraints`_ below.

Limits
~~~~~~

* The timing models cover FULL mode only. COMPAT (lclk_b at 1.6 ns) and SHIFT have no model, so
  time them with the netlist, the SPEF and their SDC.
* The models hold NLDM tables only, with no CCS, noise or power data. VDD and VSS appear as plain
  input pins without arcs, not as supply pins.
* An input held by case analysis in FULL (scan_mode, scan_en) and an output that the layout ties to
  a constant (reg_rdata[31], which every register reads as 0) have no arc.
* The SRAMs have a typical-only timing model, which both corners use with a 10% derate.
* There is one RC corner, as above.
* The GDS has no SRAM layout. The eight SRAMs are empty cells named fakeram7_64x256, because the kit
  ships none, and you must merge their layout or treat them as black boxes.
* The abstract's obstructions follow the block's own shapes on M1 to M7 and on the threshold
  implant layers, which make up most of its size. The north-east keep-out is
  obstructed on every layer from M1 to M9 and on Pad, because the block's routing blockages there
  are written into the abstract. Elsewhere M8 and M9 are free, so the chip's grid and routes can
  cross the block. When you place the PLL pair in the keep-out, your flow must accept its overlap
  with the block's outline and obstructions there.

Constraints
-----------

Each mode has its own SDC, built from the common clock and port files. Clock names are the source
port names.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks timed
     - Case analysis
     - Ports
   * - FULL
     - cclk, lclk_a
     - lclk_b branch held at the multiplexer's OR input, scan_mode and scan_en at 0
     - tx_*, rx_* at 40% of 1.0 ns, wr_*, rd_*, eg_* and register port at 50% of 1.0 ns
   * - COMPAT
     - cclk, lclk_b
     - lclk_a branch held, scan_mode and scan_en at 0
     - tx_*, rx_* at 40% of 1.6 ns, the rest as FULL
   * - SHIFT
     - scan_clk
     - scan_mode and scan_en at 1
     - Every port at 25% of 10 ns

Every mode bounds the paths between cclk and the link clocks with a 1.0 ns max delay that ignores
clock latency, with a hold false path, and the reset inputs likewise. These are the only
exceptions on crossings, and each has its reason written beside it in the SDC.

Clocks and PHY budget
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Period
     - Edge
   * - cclk
     - Packet-buffer PLL
     - 1.0 ns
     - South
   * - lclk_a
     - Link PLL
     - 1.0 ns (four 16 Gb/s lanes a word)
     - North, west of the keep-out
   * - lclk_b
     - Link PLL
     - 1.6 ns (four 10 Gb/s lanes a word)
     - North, west of the keep-out
   * - scan_clk
     - Tester
     - 10 ns
     - South

cclk is asynchronous to both link clocks, and the block selects between lclk_a and lclk_b
inside. Drive both link clocks whenever the block is out of block reset. The PHYs abut the east
edge with no routing between, so each side owns 40% of the lclk period for its input or output
delay, 400 ps in FULL and 640 ps in COMPAT, counted from the mean clock arrival at the block's
port registers. The PHY must be timed against the same lclk source that the block selects.
Across the slice the manager gets 50% of cclk on each side of wr_*, rd_* and eg_*.

Resets
------

crst_n and lrst_n are active low and may be asserted asynchronously. Hold each for at least its
minimum length from the interface page: 3 cclk cycles, 3 cycles of the selected link clock, and
for the block reset both low for 3 cclk and 3 lclk_a cycles. At power-up, assert both together
with every clock running, which selects lclk_a. Either may later be pulsed alone. A link reset alone
keeps lclk running, and the block stops and restarts traffic in both domains by itself. Ingress
opens about 30 cycles after the later reset ends.

Rate switch
-----------

The rate is changed by software through CONTROL.rate with the block idle (STATUS.idle high). Keep
both link PLL outputs running through the switch. lclk pauses for a few cycles and the switch ends
within 20 lclk_b cycles, shown by STATUS.rate_active and STATUS.switching.

Keep-out
--------

The 30 um wide, 40 um tall corner at the north-east of the block is empty on every layer, with no
cells, routing or supply straps. It is reserved for the link PLL pair. lclk_a and lclk_b enter on
the north edge just west of it.

Power
-----

The block's supply pins are its M7 straps. Static drop inside the block is held to 3% per rail,
which the chip's share of the drop budget must allow for, since the drops add. The eight SRAMs are
counted at 3 mW each, an assumption because the kit gives no SRAM power view.

Scan
----

scan_in[15:0] and scan_out[15:0] are on the south edge. Chain i runs from scan_in[i] to
scan_out[i], shifts on scan_clk with scan_mode and scan_en high, and inverts, since the scan flops
have only an inverting output. No chain mixes cclk and lclk flops. Connect the chains to the chip's
compressor or tester channels as they stand. Outside SHIFT mode keep scan_mode and scan_en low.
