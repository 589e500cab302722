Caprera-MLS integration notes
=============================

Caprera-MLS is hardened as one flat block, ``caprera_mls``, and placed four times in the chip, once
per buffer slice. Its west edge faces the packet-buffer manager, its east edge abuts the eight link
PHYs, and the link PLL pair sits in the block's north-east keep-out. Ports, packets and registers
are specified in the page *Caprera-MLS interface*, and the floorplan and clocking in the page
*Caprera-MLS specification*.

Hand-off views
--------------

You receive the views at slice floorplan freeze. ``make handoff`` builds them from a clean checkout
and collects them in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - Layout
     - caprera_mls.gds
     - Includes the SRAM abstracts as placed
   * - Abstract
     - caprera_mls.lef
     - Pins, obstructions, keep-out left open for the PLL pair
   * - Timing
     - caprera_mls_{mode}_{corner}.lib
     - One view per mode and corner, each written in its own session, from an SDC without a
       driving cell on the clock ports
   * - Netlist
     - caprera_mls.v
     - Final routed netlist with scan
   * - Parasitics
     - caprera_mls_{corner}.spef
     - Slow, typical and fast extraction
   * - Constraints
     - caprera_mls_full.sdc, caprera_mls_compat.sdc, caprera_mls_shift.sdc
     - One file per mode, each self-contained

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
