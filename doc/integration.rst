Caprera-MLS integration notes
=============================

Caprera-MLS is hardened as one flat block, ``caprera_mls``, 223.56 um wide and 289.44 um tall,
and the chip carries four copies of it, one in each buffer slice. Its west edge faces the
packet-buffer manager, its east edge abuts the eight link PHYs of its slice, and the link PLL pair
of the slice sits in the block's north-east keep-out. Ports, packets and registers are specified
in the page *Caprera-MLS interface*, and the floorplan and clocking in the page *Caprera-MLS
specification*.

The block is not signed off. Every layout figure on this
page names the run that made it. The newest layout is run r36 (``make gds`` of commit 606a994 on
run r31's databases up to the ECO stage), and the views below were written from its final
database. The fix stage of run r36 ran one round, after which its own extraction met setup and
hold in every mode at SS and FF (FULL setup +3.7 ps and COMPAT +8.2 ps at SS, hold +4.2 ps at FF).
Its cclk tree meets the 350 ps insertion limit (348.9 ps at SS), and its lclk tree misses the 420
ps limit at SS with 437.9 ps from lclk_a and 438.7 ps from lclk_b. Without fill, decap and tap
cells, its 171,056 cells and eight SRAMs cover 64.63% of the core outside the keep-out.

The whole sign-off command judged run r36's layout in the checkout that built it and passed it
(SIGNOFF PASS, 28 groups). Every setup and hold check passed in FULL, COMPAT and SHIFT at SS, TT
and FF (setup at SS +3.7 ps in FULL and +11.3 ps in COMPAT, hold +4.2 ps at FF), and so did slew
and capacitance, LVS, DRC on the windows that it drew, static IR drop (VSS 1.84%, VDD 1.10%),
power, crossings and the constraint audits. That layout was not built from a clean checkout, and
its lclk tree misses the insertion limit, so this is not the project's sign-off.

Where run r36 gives no figure, the older run that made one is named.

Hand-off views
--------------

You receive the views at slice floorplan freeze. ``make handoff`` writes them into
``build/handoff/`` from the final database of a flow build (``final.odb``, ``final.def`` and
``final.gds`` in ``build/flow/``). ``FLOW_DIR=FOLDER`` takes them from another build, and the target
never starts the flow, so run ``make gds`` first. Each view is written in an OpenROAD session of
its own (4 threads) and checked against the database that made it. The target stops at the first
view that fails, and ends with one line for each file. The logs are in ``build/handoff/logs/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Check
   * - Layout
     - caprera_mls.gds
     - The final stream with its fill and tap cells, top cell caprera_mls
     - Same bytes as the stream that sign-off reads, outline and the count of every cell as in the DEF
   * - Abstract
     - caprera_mls.lef
     - Size, every pin with its layer, M1 to M7 obstructed over the whole block, the keep-out
       obstructed on M1 to M9 and Pad
     - Pins, layers, sides and shapes, size, obstructions and keep-out against the DEF
   * - Netlist
     - caprera_mls.v
     - The routed netlist, every cell with VDD and VSS
     - Ports and instance count against the database
   * - Netlist for simulation
     - caprera_mls_sim.v
     - The same without fill, decap and tap cells and without supplies
     - Ports and instance count against the database, no physical cell left
   * - Timing models
     - caprera_mls_full_ss.lib, caprera_mls_full_ff.lib, caprera_mls_compat_ss.lib,
       caprera_mls_compat_ff.lib
     - FULL and COMPAT, each at one corner
     - Pins against the ports, and 38 arcs of 13 ports compared with the block's own timing
       within 2 ps
   * - Parasitics
     - caprera_mls_ss.spef, caprera_mls_ff.spef
     - Extracted from the routed layout
     - Header and net count against the database
   * - Constraints
     - caprera_mls_full.sdc, caprera_mls_compat.sdc, caprera_mls_shift.sdc
     - One resolved file for each mode
     - Clock count, and a delay on every port that needs one

Run r36's views were written by ``make handoff`` with FLOW_DIR naming run r36's build folder, and
each check printed these figures (logs ``gds_check.log``, ``lef_check.log``, ``netlist.log``,
``liberty_*.log`` and ``sdc_*.log``).

.. list-table::
   :header-rows: 1

   * - View
     - Run r36
     - Check
   * - caprera_mls.gds
     - 294,634,804 bytes, 835,491 instances (656,227 fill and 8,200 tap cells)
     - Passed, every cell count as in the DEF
   * - caprera_mls.lef
     - 271,993 bytes, 1,752 pins, M1 to M7 obstructed over the whole block, keep-out on 10 layers
     - Written in 15 s, passed against the DEF
   * - caprera_mls.v
     - 1,752 ports, 835,491 instances
     - Passed in 12 s
   * - caprera_mls_sim.v
     - 1,750 ports, 171,064 instances (664,427 fill and tap cells left out, no decap cells)
     - Passed
   * - caprera_mls_ss.spef, caprera_mls_ff.spef
     - 173,978 nets each, extracted from the routed layout
     - Passed, in the FULL session of each corner
   * - caprera_mls_full_ss.lib
     - 1,752 pins (3 constant), 911 setup, 905 hold and 834 clock-to-output arcs
     - Passed in 214 s, 38 arcs compared, largest difference 0.06 ps (tx_ctl[5] fall at 4 fF)
   * - caprera_mls_full_ff.lib
     - 1,752 pins (3 constant), 911 setup, 905 hold and 834 clock-to-output arcs
     - Passed in 217 s, 38 arcs compared, largest difference 0.13 ps (scan_out[15] fall at 10 fF)
   * - caprera_mls_compat_ss.lib
     - 1,752 pins (3 constant), 911 setup, 905 hold and 834 clock-to-output arcs
     - Passed in 158 s, 38 arcs compared, largest difference 0.06 ps (tx_ctl[5] fall at 4 fF)
   * - caprera_mls_compat_ff.lib
     - 1,752 pins (3 constant), 911 setup, 905 hold and 834 clock-to-output arcs
     - Passed in 156 s, 38 arcs compared, largest difference 0.13 ps (scan_out[15] rise at 10 fF)
   * - caprera_mls_full.sdc
     - 4 clocks, 909 input and 835 output ports delayed, 3 case analyses, 12 exceptions
     - Passed in 132 s
   * - caprera_mls_compat.sdc
     - 4 clocks, 909 input and 835 output ports delayed, 3 case analyses, 12 exceptions
     - Passed in 135 s
   * - caprera_mls_shift.sdc
     - 4 clocks, 909 input and 835 output ports delayed, 2 case analyses, 13 exceptions
     - Passed in 118 s

``make handoff FAULT=1 -k`` gives each check a damaged copy of its view (a pin moved to the other
edge and the keep-out left open on Pad, one fill cell removed, one instance and one port renamed,
a table 5 ps late, a truncated SPEF, an output delay dropped), and every check must then fail. Run
it after a clean run, because the COMPAT and SDC sessions then read the parasitics of that run.

Each timing model is written by ``write_timing_model`` in a session that holds one corner and one
mode, with the clock trees propagated, the extracted parasitics annotated and the inputs without a
driving cell, since the tool would add that cell's delay to every arc. The model leaves out the
5% derate and the clock uncertainty of the constraints, so you add your own. An output's table
gives the port's arrival at the load of the constraints (4 fF on tx_*, 10 fF elsewhere) and follows
the output driver's own table at other loads, without the block's wire to the pin.

Each SDC view is written by ``write_sdc`` after the committed constraints of its mode are read on
the final layout with both corners annotated. Use these files and not the ones under
``constraints/``, which find their reference registers on the layout and source each other from the
repository's root. The written files give every port delay against the clock pin of the block
register whose arrival lies nearest the mean of its clock (``-reference_pin``), so you need
caprera_mls.v, or a chip netlist that contains it, to read them. Times are in ps and capacitances
in fF.

Placing the four copies
-----------------------

The four copies are identical and use the same views. Place each one with its east edge against the
PHYs of its slice and its west edge toward the manager. The views were written and checked in
orientation N only, and the abstract declares no SYMMETRY. A copy mirrored about the horizontal axis
would keep its east and west edges and put the keep-out and the link clock pins at the south-east,
but no mirrored copy has been timed or checked.

Each copy has its own clock and reset ports, its own register port and its own 16 scan chains, so
the chip has 64 chains from these blocks. The ID register reads 0x4D4C5301 in every copy, so
software tells the copies apart by the manager's register address, not by the block.

Keep-out
--------

The keep-out is the corner from x 193.56 to 223.56 um and y 249.44 to 289.44 um (30 by 40 um). The
block has no cells, wires or supply straps there, and its DEF blocks placement and every layer
from M1 to Pad. The abstract obstructs it on all those layers, while M8 and M9 stay open over the
rest of the block for your grid and routes.

Only the link PLL pair of the slice may sit in the keep-out. Your flow must allow the PLL macros
to overlap the block's outline and obstructions there. Their connections must leave over the
north or east edge of the corner, which lie on the block's outline, because no layer may be
routed across the block into it. lclk_a and lclk_b enter the block on the north edge 11.8 um west
of the keep-out, so the PLL outputs reach them along the outside of that edge.

Pin map
-------

Every signal pin on M4 and M5 is a rectangle 24 nm wide that reaches 84 nm into the block from its
edge, and every pin on M6 is 32 nm wide and reaches 69 nm, as run r36's final DEF gives them. The
table follows the lines that the abstract's check printed in ``make handoff`` on run r36's final
database.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports, along the edge
   * - East
     - M4 and M6
     - 546 on M4, 494 on M6
     - tx_data, tx_ctl, rx_data and rx_ctl of links 0 to 7, from south to north, each link in its own
       band between y 2.8 and 246.6 um
   * - West
     - M4 and M6
     - 288 on M4, 303 on M6
     - eg_* from y 3.1 to 129.9 um, rd_* from 130.4 to 147.4 um, wr_* from 147.9 to 286.4 um, each
       bus in bit order from south to north
   * - North
     - M5
     - 2
     - lclk_b at x 181.644 um and lclk_a at x 181.740 um
   * - South
     - M5
     - 117
     - scan_en and scan_in from x 2.4 to 3.9 um, cclk at x 68.172 um, then scan_out, scan_mode,
       scan_clk, reg_write, reg_req, reg_rdata, reg_addr, reg_ack, lrst_n and crst_n up to x 77.5
       um, with reg_wdata spread from x 2.2 to 72.9 um
   * - Inside
     - M7
     - VDD, VSS
     - 21 straps each, 0.544 um wide at a 10.8 um pitch, running north to south from y 2.15 um
       to 287.29 um (249.37 um under the keep-out)

Each link's 130 pins (tx_data, rx_data, tx_ctl and rx_ctl of that link) lie in a band of about 30
um on the east edge, as run r36's final DEF places them. The band of link 7 ends 2.8 um below the
keep-out.

.. list-table::
   :header-rows: 1

   * - Link
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - y (um)
     - 2.8 to 32.7
     - 33.4 to 63.3
     - 64.0 to 93.8
     - 94.6 to 124.4
     - 125.2 to 154.9
     - 155.6 to 185.5
     - 186.1 to 216.0
     - 216.7 to 246.6

The specification allows M7 for the north and south pins too, and the layout uses M5 alone there.
Connect your grid to the M7 straps from M8.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Period
     - Modes
   * - cclk
     - Packet-buffer PLL
     - 1.0 ns
     - FULL, COMPAT
   * - lclk_a
     - Link PLL
     - 1.0 ns (four 16 Gb/s lanes a word)
     - FULL
   * - lclk_b
     - Link PLL
     - 1.6 ns (four 10 Gb/s lanes a word)
     - COMPAT
   * - scan_clk
     - Tester
     - 10 ns
     - SHIFT

cclk is asynchronous to both link clocks, and the block selects between lclk_a and lclk_b inside.
Drive both link clocks whenever the block is out of block reset. The PHYs must be timed against the
link clock that the block has selected.

The table gives the insertion delay and skew from each clock port to the block's registers, SRAM
clock pins included, as the clock tree check (``make check-clock-tree``) measured them on run r36's
final database (extracted, late rising arrival with the 5% derate). To balance the top to the
block, aim the PHY and manager clocks at the mean.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Registers
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
     - Skew SS / FF (ps)
   * - FULL
     - cclk
     - 6,971
     - 295.4 / 325.3 / 348.9
     - 209.7 / 237.5 / 258.8
     - 53.5 / 49.1
   * - FULL
     - lclk_a
     - 28,115
     - 372.2 / 411.5 / 437.9
     - 267.4 / 296.6 / 319.9
     - 65.7 / 52.6
   * - COMPAT
     - cclk
     - 6,971
     - 295.4 / 325.3 / 348.9
     - 209.7 / 237.5 / 258.8
     - 53.5 / 49.1
   * - COMPAT
     - lclk_b
     - 28,115
     - 373.0 / 412.3 / 438.7
     - 267.6 / 296.9 / 320.2
     - 65.7 / 52.6

On run r36 the cclk tree meets the specification's 350 ps insertion limit and both trees meet its
80 ps skew limit in each mode. The lclk tree misses the 420 ps insertion limit at SS by 17.9 ps
from lclk_a and 18.7 ps from lclk_b, and a later layout may change these figures. The timing models
carry a minimum and maximum clock tree path for each clock, without the derate (run r36 at SS in
FULL, rising edge: cclk 265.6 and 328.0 ps, lclk_a 406.9 ps at most). Two lclk_a and two lclk_b
flops, the link clock multiplexer's own synchronizers, sit ahead of the multiplexer. The minimum
path of lclk_a and lclk_b (about 22 ps at SS) is theirs, and so is the whole path of the clock that
the mode does not select.

Port budgets and loads
----------------------

The block was timed with these external delays and loads. Each budget counts from the clock
arrival at the block register nearest the mean of its clock, so your side of each budget starts
from that arrival too.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input and output delay (max, min)
     - Output load
   * - rx_data, rx_ctl, tx_data, tx_ctl
     - FULL, COMPAT
     - selected link clock
     - 40% of its period (400 ps in FULL, 640 ps in COMPAT), 0
     - 4 fF on tx_*
   * - wr_*, rd_*, eg_*
     - FULL, COMPAT
     - cclk
     - 500 ps, 0
     - 10 fF
   * - reg_*
     - FULL, COMPAT
     - cclk
     - 500 ps, 0
     - 10 fF
   * - scan_in and scan_out of chains 0 to 2, scan_mode, scan_en
     - FULL, COMPAT
     - cclk
     - 500 ps, 0
     - 10 fF
   * - scan_in and scan_out of chains 3 to 15
     - FULL, COMPAT
     - selected link clock
     - 50% of its period, 0
     - 10 fF
   * - every port
     - SHIFT
     - scan_clk
     - 2.5 ns, 0
     - 10 fF
   * - crst_n, lrst_n
     - all
     -
     - 1.0 ns from the port to every reset synchronizer, no hold
     -

Every input, clocks included, was driven by a BUFx4_ASAP7_75t_R cell in the block's own timing. The
timing models leave that driver out, so your own drivers count once.

The PHYs abut the east edge with no routing between, so each side owns 40% of the lclk period.
Across the slice the manager gets 50% of cclk on each side of wr_*, rd_* and eg_*. Every path
between cclk and either link clock, and every path from a reset input, is bounded by a 1.0 ns max
delay that ignores clock latency, with a hold false path. These are the only exceptions on
crossings. In SHIFT, hold is also left unchecked between registers at the flops' functional data
inputs, because scan_en selects the scan input there, while paths from the ports keep their hold
checks. Each exception has its reason written in the committed constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks timed
     - Case analysis
   * - FULL
     - cclk, lclk_a
     - lclk_b branch held at the multiplexer's OR input, scan_mode and scan_en at 0
   * - COMPAT
     - cclk, lclk_b
     - lclk_a branch held, scan_mode and scan_en at 0
   * - SHIFT
     - scan_clk
     - scan_mode and scan_en at 1

Resets
------

crst_n and lrst_n are active low and may be asserted asynchronously. Each is released inside the
block through a synchronizer on its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Condition
     - Minimum length
   * - Block reset
     - crst_n and lrst_n low together
     - 3 cclk cycles and 3 lclk_a cycles, counted from the first lclk_a edge while both are low
   * - cclk reset
     - crst_n low
     - 3 cclk cycles
   * - Link reset
     - lrst_n low
     - 3 cycles of the selected link clock, from its first edge after the fall

At power-up, start cclk, lclk_a and lclk_b, then assert both resets together. The block reset
selects lclk_a. Release the two in either order. Later, either reset may be pulsed alone: a link
reset keeps lclk running and the rate selected, and a cclk reset keeps the rate. The block stops
and restarts traffic in both domains by itself. wr_ready and rd_ready stay low until both domains
are out of reset and the configuration has been sent again, which the interface page gives as
about 50 cclk cycles after the later reset ends.

Note that a block reset asserted while lclk_b is selected can give one short lclk phase (65 to 96
ps in 2 of 8 simulated seeds). Both domains are then in reset. A switch to FULL before the block
reset leaves the multiplexer nothing to change, but that order has not been simulated.

Rate switch
-----------

The rate is changed by register writes with the block idle, and both link PLL outputs must keep
running through the switch.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Register
     - Condition or value
   * - 1
     - Stop issuing writes and reads, then read until the condition holds
     - STATUS (0x010)
     - idle (bit 1) is 1
   * - 2
     - Write
     - CONTROL (0x001)
     - rate (bit 16) 1 for COMPAT or 0 for FULL, the other fields unchanged (0x0001FF01 or
       0x0000FF01 after reset)
   * - 3
     - Read until the condition holds
     - STATUS (0x010)
     - rate_active (bit 2) equals the new rate and switching (bit 3) is 0

The switch must end within 20 lclk_b cycles of the write's acknowledge, with no lclk phase under
500 ps. The rate-switch simulation on run r36's routed netlist (``make rate-switch-netlist``,
Icarus, four-state, zero delay, five switches each way) took 5.0 lclk_b cycles for every switch,
and the shortest of its 901 lclk phases was 500 ps.

Power and IR drop
-----------------

The block's supplies are VDD and VSS on its M7 straps. The whole sign-off run on run r36's layout
put the block at 127.7 mW on the sustained workload (the bench's workload run, FULL at 1.0 GHz,
random addresses), with its final netlist and parasitics (run r17: 132.2 mW). This is an
estimate, since it counts each of the eight SRAMs at an assumed 3 mW (24 mW in all) because the
kit gives no SRAM power view. The four copies therefore draw about 511 mW together.

The specification limits the static drop to 3% on each rail, and the drops of the block and of
the chip grid add, so the chip's share is what the block leaves. On run r36 (sign-off's ir
group on its final database, the grid that runs r30 to r36 share) the worst rail dropped 1.84%
(12.9 mV on VSS), 61% of the limit, which leaves the chip grid 1.16%. VDD dropped 1.10%. Run r33
gave 1.85% and 1.11% on the same grid. On run r17, before
the grid's vias beside the SRAMs were added, VSS had dropped 4.45% under reassembly bank 0.

Scan
----

scan_in[15:0] and scan_out[15:0] are on the south edge. Chain i runs from scan_in[i] to scan_out[i]
and shifts on scan_clk with scan_mode and scan_en high. Chains 0 to 2 hold cclk flops (2,307 or
2,308 each) and chains 3 to 15 link clock flops (2,159 or 2,160 each), 34,991 flops in all, as the
scan chain check (``make check-scan-chains``) found them on run r36's final database. The scan
shift simulation of run r36's routed netlist in Icarus passed every chain, with 74,880 bits checked
and no unknown value on scan_out. Every chain inverts, since the scan flops have only an inverting
output. Outside SHIFT keep scan_mode and scan_en low.

What the views leave out
------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Left out
   * - GDS
     - The SRAM layout. The eight fakeram7_64x256 cells are empty because the kit ships none, so
       you must merge their layout or treat them as black boxes. There is no metal fill, only fill
       and tap cells.
   * - LEF
     - Any opening in M1 to M7 over the block. Antenna data and SYMMETRY.
   * - Netlists
     - The SRAM model. You need the project's behavioural model (``model/fakeram7_64x256.sv``) to
       simulate.
   * - Timing models
     - SHIFT mode, which you time from the netlist, the SPEF and its SDC. Derates and uncertainty.
       The block's own wire on each output at loads other than that of the constraints. CCS, noise
       and power data (VDD and VSS appear as plain pins without arcs). Arcs on inputs held by case
       analysis (scan_mode and scan_en) and on reg_rdata[31], which every register reads as 0.
   * - SPEF
     - A second RC corner. ASAP7 has one set of extraction rules (``rcx_patterns.rules``), so both
       files hold the same extraction, and coupling below 0.1 fF is grounded.
   * - SDC
     - Comments. The reasons for the exceptions stand in the committed constraints.

Every figure that rests on the SRAM model is an estimate. The kit gives the SRAM a typical-only
timing view, which both corners use with a 10% derate in the block's own timing, and no power
view. The compared arcs of the timing models agree with the block's timing only once the 5% derate
is removed, and whether the models keep the SRAMs' 10% derate was not checked, since no compared
arc passes through an SRAM. The SRAM clock pins are among the registers of the insertion table,
and the power figure counts the SRAMs at their assumed 3 mW.
