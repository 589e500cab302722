Caprera-MLS specification
=========================

Caprera-MLS sits between the packet-buffer manager and eight serial memory links in one buffer
slice. It accepts 64-byte cell writes and cell read requests on cclk, sends each to one of eight
links chosen by a seeded hash of the cell address, and returns the read data in request order for
each of 32 queues. The chip carries four copies, one per slice. You harden it as one flat block
named ``caprera_mls`` in ASAP7, about 50,000 instances and eight SRAMs, at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C).

Ports, packet formats, registers, the reset behaviour seen at the ports and the ordering rules are
in the page *Caprera-MLS interface*. The units and the signals between them are in the page
*Caprera-MLS microarchitecture*. This page gives the plan behind them: data flow, clocks,
memories, floorplan, clock trees, scan, sizing and verification. Figures marked *plan* are
estimates that the first synthesis and the first placed run replace.

Data flow
---------

A write enters as two 256-bit beats, a read as one request with a 5-bit queue. Ingress pushes both
kinds into one command FIFO in acceptance order, and the write data into a cell FIFO, so a read
accepted after a write stays behind it all the way to the link. On the lclk side the striper takes
one command a cycle, hashes the address into a link, allocates a write-buffer slot or a
reassembly slot (the slot number is the tag) and appends the request to its link's list in the
request pool that all links draw from. A read is also appended to the list of its queue.

Each link sends a WRITE as a header, eight data words and a tail, and a READ as a header and a
tail, when it holds a token. The receiver checks the CRC of each response, writes the two halves
into the reassembly buffer and returns the device's token total to the token counter. The release
picks one queue head whose cell is stored (or has timed out) every two lclk cycles, reads its two
halves and pushes two beats into the egress FIFO, which egress drains onto ``eg_*``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Storage
   * - Ingress, egress, register file
     - cclk
     - Flops
   * - Command, write data and egress FIFOs
     - both
     - 16 entries each, Gray pointers
   * - Striper and request pool
     - lclk
     - 8 x REQ_QUEUE_ENTRIES descriptors in flops
   * - Write buffer
     - lclk
     - 4 x fakeram7_64x256, 128 cells
   * - Links 0 to 7
     - lclk
     - Head descriptor, staging halves, token counter, CRC
   * - Tag table, queue lists, release
     - lclk
     - 128 slots, next pointers and states in flops
   * - Reassembly buffer
     - lclk
     - 4 x fakeram7_64x256, 128 cells

Both buffers place a cell of link l in bank l % 4, so a bank serves two links. At the target of
one cell written and one read every two lclk cycles, a link carries on average 12 transmit and 10
receive words in 16 cycles (75% and 63% of its capacity). The eight lists share one pool because
random addresses often give one link three writes in 16 cycles.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Clocks
   * - cclk
     - 1.0 ns
     - 30 ps
     - Manager interfaces, register file, cclk side of the crossings
   * - lclk_a
     - 1.0 ns
     - 30 ps
     - lclk in FULL mode
   * - lclk_b
     - 1.6 ns
     - 48 ps
     - lclk in COMPAT mode
   * - scan_clk
     - 10 ns
     - 300 ps
     - Every scan flop in SHIFT mode

Setup uncertainty is 3% of each period, hold uncertainty is 10 ps for every clock. lclk is the
output of the glitch-free multiplexer (two clock gates, each enabled from a two-flop synchronizer
in its own source domain, and an OR gate), followed by a test multiplexer that selects scan_clk
when scan_mode is high. A second test multiplexer does the same at the cclk root.

There are three modes, each with its own SDC built on common clock and port files. FULL holds the gated
lclk_b branch at 0 at the OR input, so the lclk tree is timed as lclk_a. COMPAT holds the lclk_a
branch. SHIFT sets scan_mode and scan_en to 1 and times only shift paths. SDC clock names are the
source port names and no generated clock is needed.

Port budgets are taken from the clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input and output delay
     - Value
   * - tx_*, rx_* (east, PHYs abut)
     - FULL, COMPAT
     - 40% of the lclk period
     - 400 ps in FULL, 640 ps in COMPAT
   * - wr_*, rd_*, eg_* (west, manager across the slice)
     - FULL, COMPAT
     - 50% of the cclk period
     - 500 ps
   * - Register port and the other ports
     - FULL, COMPAT
     - 50% of their clock
     - 500 ps
   * - Every port
     - SHIFT
     - 25% of scan_clk
     - 2.5 ns

In SHIFT hold is checked only on the scan inputs of the flops and on the ports. With scan_en at 1
every scan flop samples its scan input, so a functional input cannot change what the chains shift,
and the flops outside the chains hold no chain bit. The scan chain check shows that every scan
flop's enable comes from scan_en through buffers alone.

Every path between cclk and either link clock, and between the two link clocks, has
``set_max_delay 1.0 ns -ignore_clock_latency`` and a hold false path. This covers FIFO words and
held registers as well as pointers and toggles, because in COMPAT the nearest cclk and lclk_b edges
are only 200 ps apart (the periods 1.0 and 1.6 ns share edges every 8 ns and come within 0.2 ns in
between), and no layout meets a single-cycle check against 200 ps less the tree latencies. The
bound of 1.0 ns is one cycle of the faster source. Every FIFO word and held register is written at
least one source cycle before its pointer or toggle moves, and the pointer then passes two
synchronizer flops, so the word has settled before the destination can use it.

Resets
------

crst_n resets the cclk domain and lrst_n the link domain. Each is asserted asynchronously and
released through a reset synchronizer on its own clock. Only the reset synchronizers, the
multiplexer synchronizers and CONTROL.rate use asynchronous reset, because ASAP7 has no scan flop
with one. Every other flop has a synchronous reset from its domain.

The multiplexer synchronizers and CONTROL.rate are reset only by the block reset (both inputs
low). A link reset alone therefore leaves the selected link clock running, so the synchronous
resets act during it and tx_ctl is idle from the first lclk edge after lrst_n falls. A cclk reset
alone keeps the rate. The minimum lengths are those of the interface page, section Clocks, resets
and rate: 3 cclk cycles, 3 cycles of the selected link clock from its first edge after the fall,
and for the block reset 3 cclk cycles and 3 lclk_a cycles from the first lclk_a edge with both low.

A reset of either domain runs the traffic control sequence in both domains, with the cclk side
leading (the page *Caprera-MLS microarchitecture*, section Traffic control, gives the handshakes).

#. The cclk side stops pushing and popping and raises ``stop``.
#. The link side holds its core in reset and raises ``stopped``.
#. The cclk side clears its pointers and handshakes and raises ``clear``.
#. The link side clears its own and raises ``cleared``.
#. With neither reset active, the cclk side lowers ``stop`` and ``clear``.
#. The link side leaves reset and lowers ``stopped`` and ``cleared``. The cclk side then sends the
   whole configuration and opens ingress once the transfer is acknowledged.

No side reads the other's pointers while stopped, and each waits two cycles after clearing before
it uses them, so neither takes a command or a cell from a pointer seen cleared before its own
reset state. Ingress opens within the time that the interface page gives (section Clocks, resets
and rate). After a link reset each link waits QUIET_TIME cycles, then exchanges a SYNC with its
device before it sends any request.

Rate switch
-----------

Software changes CONTROL.rate only with STATUS.idle high, and then waits for STATUS.rate_active to
follow and STATUS.switching to fall. The select reaches the synchronizers of both sources. The
running source's gate closes first, and the other opens only after it has seen that gate closed in
its own domain, so the two gates are never open together. lclk stops for a few cycles, has no phase
under 500 ps, and the switch ends within 20 lclk_b cycles of the register write's acknowledge.

Memories
--------

All eight SRAMs are fakeram7_64x256 (64 words of 256 bits, single port, 33.25 x 46.8 um, every
signal pin on one edge on M4, M1 to M4 blocked). The kit ships only an empty model, so the project
keeps its own behavioural model. The Liberty view is typical only, so every instance carries a 10%
derate and the timing figures that rest on it are estimates. The wrapper mls_sram_64x256 registers
the inputs beside the pin edge and captures the read data, which gives a read latency of 3 cycles.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Banks
     - Row of half h of slot s
     - Writers
     - Readers
   * - Write buffer
     - 4
     - {s[6:2], h} in bank s[1:0]
     - Striper (priority)
     - Framers
   * - Reassembly buffer
     - 4
     - {s[6:2], h} in bank s[1:0]
     - Receivers
     - Release (priority)

Power analysis assumes 3 mW for each SRAM (plan value, no power view exists).

Floorplan
---------

The block is a rectangle 223.56 um wide and 289.44 um tall, with a core 2.16 um inside the die
edge (run r33's DEF). The outline was sized at RTL freeze, from the netlist of commit 10a51c6
(139,936 cells, 20,693 um2 of standard cells), so that cells and SRAMs fill 54% of the core
outside the keep-out at a height 1.3 times the width. That gave 64,707 um2 at 53.9% (run r10, and
the floorplan of run r33). Core heights are multiples of 2.16 um, which keeps the SRAM pins on M4
tracks and the SRAM edges on row boundaries. The plan estimated a core of 186 by 242 um.

The floorplan stage keeps that outline for every later netlist. A later RTL change needs a reason
from a report, a review or a failing test. The RTL of run r41 (144,492 cells, 21,222 um2 of
standard cells) fills 54.8% of the same core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2, plan)
     - Area (um2, run r33)
   * - Core
     - 45,012 (186 x 242)
     - 62,510 (219.24 x 285.12)
   * - Keep-out, 30 x 40
     - 1,200
     - 1,200 on the die, 1,053 of it inside the core
   * - Eight SRAMs, 8 x 33.25 x 46.8
     - 12,449
     - 12,449
   * - Standard cells
     - about 11,200 (54% of 43,812)
     - 20,693 after synthesis (53.9% with the SRAMs)

The core is divided into five strips from west to east. Their widths follow the synthesized area
of their units at equal density (west 4,549 um2, spine 7,533 um2 and link strip 8,610 um2 in run
r33's floorplan), and they set the x positions of the two SRAM columns. The strips are not fenced,
so placement puts each cell where its connections pull it. The x ranges below are in die
coordinates.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um, plan)
     - x (um, run r33)
     - Content
   * - West strip
     - 0 to 30
     - 2.16 to 39.96
     - cclk logic, the cclk ends of the three FIFOs, ingress and egress registers, register file at
       the south end
   * - Write-buffer column
     - 30 to 63.25
     - 39.96 to 77.54
     - Four SRAMs stacked, pins facing east
   * - Spine
     - 63.25 to 97
     - 77.54 to 108.43
     - Write-buffer access, striper, request pool, tag table, queue lists and release
   * - Reassembly column
     - 97 to 130.25
     - 108.43 to 146.02
     - Four SRAMs stacked, pins facing east
   * - Link strip
     - 130.25 to 186
     - 146.02 to 221.40
     - Reassembly access on its west side, links 0 to 7 from south to north

The keep-out is the 30 um wide, 40 um tall corner at the north-east (x 193.56 to 223.56 um and
y 249.44 to 289.44 um in run r33's DEF). It holds the link PLL pair. It carries a hard placement
blockage and a routing blockage on every routing layer, the rows beside it stop 2.18 um short of
it, and no supply strap enters it. Link 7 sits just below it.

Each column holds four SRAMs with bank 0 to the south. Every SRAM is mirrored about its vertical
axis (MY, written FN in the DEF) so that its pin edge faces east, and it is fixed in place. The
stacks are centred on the core height at a pitch of 51.84 um, which leaves 5.04 um between SRAMs,
and span y 43.20 to 245.52 um. The table gives the lower-left corners in run r33's DEF.

.. list-table::
   :header-rows: 1

   * - Bank
     - Write buffer (x, y in um)
     - Reassembly buffer (x, y in um)
   * - 0
     - 42.120, 43.200
     - 110.592, 43.200
   * - 1
     - 42.120, 95.040
     - 110.592, 95.040
   * - 2
     - 42.120, 146.880
     - 110.592, 146.880
   * - 3
     - 42.120, 198.720
     - 110.592, 198.720

The pins are placed by interface. Each data pin gets a window of its own in bit order along its
band, so that its port register sits beside it. The positions and layer counts below are those of
run r33's DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position
     - Layers
   * - East
     - tx_* and rx_* of links 0 to 7, 130 pins a link (tx_ctl, tx_data, rx_ctl, rx_data)
     - Eight bands of 30.58 um from y 2.66 to 247.28 um, link 0 at the south (its pins at y 2.83
       to 32.65 um) and link 7 below the keep-out (216.72 to 246.64 um)
     - M4 and M6 (546 and 494 pins)
   * - West
     - eg_*, rd_*, wr_* (591 pins)
     - eg_* at y 3.09 to 129.94 um, rd_* at 130.45 to 147.37 um, wr_* at 147.85 to 286.38 um
     - M4 and M6 (288 and 303 pins)
   * - North
     - lclk_a, lclk_b, next to the clock multiplexer
     - x 181.64 and 181.74 um, 11.8 um west of the keep-out
     - M5 and M7 allowed, both on M5
   * - South
     - cclk, scan_clk, crst_n, lrst_n, scan ports, register port (117 pins)
     - x 2.22 to 77.48 um, under the west strip and the write-buffer column
     - M5 and M7 allowed, all on M5
   * - Supplies
     - VDD, VSS
     - 21 pin shapes each on the M7 straps, stopping south of the keep-out where they pass under it
     - M7

Signals route on M1 to M7. The router is given M2 to M7 for signal nets and M4 to M7 for clock
nets, and M1 holds the cell pins and rails. Run r33's DEF has no wire above M7.

Because M5 and M7 run north to south and the SRAMs block M1 to M4, M6 is the only layer that
crosses a column over its SRAMs. Keep every crossing under a third of the free tracks. The plan
estimated the crossings from the buses. On run r33's DEF the built figures count the M6 wires that
cross each column's centre line between y 43.20 and 245.52 um. That height holds 3,162 M6 tracks
(64 nm pitch), and 2,830 of them lie under no strap.

.. list-table::
   :header-rows: 1

   * - Column
     - M6 tracks after straps (plan)
     - Crossing wires (plan)
     - Share (plan)
     - M6 wires over the SRAMs (run r33)
     - Share of 2,830 (run r33)
   * - Write buffer
     - about 2,400
     - about 560 (ingress and egress data)
     - 23%
     - 438
     - 15%
   * - Reassembly
     - about 2,400
     - about 700 (write data to the links, release data, descriptors, tags, tokens)
     - 29%
     - 682
     - 24%

In all, 1,311 nets cross the write-buffer column's centre line and 2,164 cross the reassembly
column's (run r33). The others use M2, M4 and M6 in the gaps between the SRAMs and in the channels
north and south of the stacks.

The power grid has rails on M1 and M2 along every row, straps on M5 and M6, and M7 straps that
carry the block's supply pins. The M5 straps cross the SRAMs and connect to their supply pins on
M4. The SRAMs' own grid keeps a halo on their east and west sides only, because with a halo above
and below, the rail under reassembly bank 0 had no via to the straps for 43 um and sign-off read a
4.45% VSS drop there (run r17). Static drop is held to 3% per rail. On run r33's layout the
sign-off command's ir group read 1.85% (12.9 mV) on VSS and 1.11% on VDD.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Shapes in run r33
   * - M1, M2
     - east to west, on the rows
     - 0.018
     - 0.54
     - a rail on every row boundary
   * - M5
     - north to south
     - 0.12
     - 5.4
     - 41 VDD and 41 VSS straps
   * - M6
     - east to west
     - 0.288
     - 5.4
     - 53 VDD and 53 VSS straps
   * - M7
     - north to south
     - 0.544
     - 10.8
     - 21 VDD and 21 VSS straps, which are the supply pins

Clock trees
-----------

Both trees are built by the flow's own tree stage, in the same way. Every register hangs on a leaf
driver. A leaf driver is a split clock gate (ICGx5, at most 16 registers within a 40 um span, and
at least 4 after a span split unless they still spread over 80 um) or a leaf buffer (BUFx12, at
most 16 plain registers under the same span rule). Each SRAM clock pin (25 fF) hangs on a local
buffer in the place of a leaf driver, so the SRAMs are clocked one leaf stage ahead of the
registers. This keeps their write data, address and enables out of hold repair. On leaf buffers of
their own the SRAMs were clocked with the registers (425 to 441 ps at the tree stage of run r29),
and the first FULL repair put most of its 9,136 hold buffers on those inputs, whose setup slack was
556 ps or more. One stage earlier (397 to 411 ps) the repair added 5,998 (run r29).

A trunk of buffers (BUFx16f, at most 90 um apart, the first beside the root and the last an H-tree
buffer) runs in a straight line from the root's test multiplexer to the centre of the box of the
tree's leaf drivers. The box leaves out the outermost 0.5% of the leaf drivers on each side, and
those join the parts at its edges. An H-tree spreads from the centre. Each level cuts every part of
the box across its longer side into halves of equal size, as often as the tree's setting asks, and
puts a buffer (BUFx24) at the centre of each part that holds leaf drivers, so all branches of a
level run the same length of wire. In each part of the last level, local buffers (BUFx24) drive the
leaf drivers in compact groups of at most 60 fF, counting 2.5 fF of wire for each leaf driver, and
the part's buffer is repeated side by side so that each copy drives at most 10 local buffers. Every
register is therefore the same number of cells from its root. The tree stage's balance step is set
to no passes, so no buffer is added to balance a branch.

The tree cells are SLVT. Before the trees are built, the root chain's cells (the multiplexer's
ICGx2 clock gates and OR2x4 gate, and the AO22x2 of both test multiplexers) are swapped for SLVT
cells of the same function. lclk_a and lclk_b each clock the two stages of their own multiplexer
synchronizer through one BUFx4 (LVT), so that no register hangs directly on a clock port. The tree
stage estimates clock wires on M5.

The table gives the trees of run r33, which are run r31's (tree stage log of run r31, cell
positions and counts from run r33's DEF).

.. list-table::
   :header-rows: 1

   * - Item
     - lclk
     - cclk
   * - Root
     - lclk test multiplexer at x 181.2, y 285.4 um, beside lclk_a and lclk_b, west of the keep-out
     - cclk test multiplexer at x 68.4, y 3.5 um, beside cclk at the south edge
   * - Trunk
     - 4 buffers over 206 um
     - 3 buffers over 144 um
   * - Box of the leaf drivers
     - 207.0 x 278.4 um
     - 155.8 x 263.5 um
   * - H-tree levels
     - two, each cutting in four (16 parts of about 52 x 70 um, all with leaf drivers)
     - two, cutting in two and then in four (8 parts of about 78 x 66 um, 5 with leaf drivers)
   * - H-tree buffers
     - 4 at the first level, 16 at the second with 6 copies
     - 2 at the first level, 5 at the second with 2 copies
   * - Local buffers
     - 146
     - 37
   * - Leaf drivers
     - 1,907 (1,250 gates, 649 leaf buffers over 9,959 registers, and the 8 SRAMs)
     - 472 (347 gates, 125 leaf buffers over 1,823 registers)
   * - Registers
     - 28,115 (28,107 flops and 8 SRAMs)
     - 6,971

About 1,300 cclk registers of the configuration and counter transfers are placed east of the west
strip, beside the link logic across their crossings, so the cclk tree spans 155.8 um of width
instead of the strip's 37.8 um. Pulling them into the strip (run r24) stacked 1,332 registers along
the write-buffer column's edge, and the global router then found 17,782 overflowing edges on the
channel south of the SRAM columns after two passes, against 17 without the pull, so they stay where
placement puts them.

The stage delays below come from a trial of this tree structure on an earlier placement, before the
SRAMs moved a leaf stage early (run r23, tree stage only: lclk from trial D, cclk from trial 9, the
last trial without the cclk registers pulled west). They are the delays to the latest register of
each tree at the slow corner with the constraints' 5% late derate, on placement estimates with clock
wires on M5, as the tree stage reports them.

.. list-table::
   :header-rows: 1

   * - Stage
     - lclk (ps)
     - cclk (ps)
   * - Root chain: clock gate, OR gate, test multiplexer
     - 71
     - 28
   * - Trunk to the centre of the leaf drivers
     - 141
     - 100
   * - First H-tree level, wire and buffer
     - 79
     - 46
   * - Second H-tree level, wire and buffer
     - 69
     - 57
   * - Local buffer, wire and buffer
     - 56
     - 60
   * - Leaf driver (clock gate) and its wire to the register
     - 46
     - 47
   * - Latest register
     - 461
     - 338
   * - Earliest register
     - 411
     - 287

A buffered clock wire on these estimates costs about 0.53 ps per um on the trunk and up to 0.74 ps
per um on the first H-tree level, whose arms of about 110 um are slowed by their own wire (118 ps
slew at the next buffer). The farthest part of the lclk tree lies about 440 um of wire from the
root, because the root must stay beside the link clock pins at the north-east corner while the
registers cover the whole die. The lclk tree therefore reaches about 460 ps at its latest register
at the tree stage (457.1 ps in run r31), against the limit of 420 ps. The first-level buffers of
the two western quadrants would stand on the write-buffer column, and legalization moves them to
its east edge (x 77.65 um in run r33's DEF), which lengthens the arms to their western parts.

The insertion delays of the built trees are given below at SS, as late arrivals with the
constraints' 5% derate. The routed figures are those of the project's own clock tree check on the
extracted final database.

.. list-table::
   :header-rows: 1

   * - Run and database
     - cclk (ps)
     - lclk from lclk_a (ps)
     - lclk from lclk_b (ps)
   * - r31, tree stage, placement estimates
     - 289.5 to 327.8, skew 38.3
     - 397.3 to 457.1, skew 59.8
     - not reported
   * - r31, final database
     - 295.1 to 348.1, skew 53.0
     - 370.4 to 436.6, skew 66.2
     - 371.2 to 437.4, skew 66.2
   * - r33, final database
     - 294.6 to 350.4, skew 55.8
     - 371.0 to 438.7, skew 67.7
     - 371.8 to 439.5
   * - r34, final database
     - 295.6 to 348.7, skew 53.2
     - 371.1 to 438.2, skew 67.1
     - 371.9 to 439.0, skew 67.1
   * - r36, final database
     - 295.4 to 348.9, skew 53.5
     - 372.2 to 437.9, skew 65.7
     - 373.0 to 438.7, skew 65.7

On run r36's final database the cclk tree meets its limit with 1.1 ps to spare and the lclk tree
misses 420 ps by 17.9 ps from lclk_a and 18.7 ps from lclk_b. Both skews are within 80 ps, and at FF
both trees pass (cclk 209.7 to 258.8 ps, lclk 267.4 to 319.9 ps). Routed and extracted, the latest
lclk register of run r31 came 20.5 ps earlier than its tree stage had estimated, and the SRAMs, a
leaf stage early, were its earliest lclk sinks. The fix stage routes the clock nets again with
every other net (run r33: 2.3 ps later for cclk and 2.1 ps for lclk than run r31), and its useful
skew delays single registers no later than their tree's latest register, so the 413 skew buffers
of run r34 and of run r36 left both trees' latest registers in place.

In SHIFT the scan clock reaches the cclk tree at the south edge, and the lclk tree through a branch
of five BUFx16f buffers over about 400 um, from the scan_clk pin (x 69.9 um on the south edge) to
the lclk test multiplexer. A chain of SLVT buffers (BUFx4) on the cclk test multiplexer's scan
clock input delays the cclk tree until both trees shift on the same mean edge at the slow corner,
because the port budgets of SHIFT count from one mean arrival over both trees and sign-off holds
every port register near its clock's mean. The tree stage sizes the chain from the gap that it
measures. In run r31 the cclk tree shifted 254.2 ps early, and 12 buffers of 21.2 ps brought the
two means within 0.6 ps at SS, with cclk 34.0 ps early at FF. Without the chain the cclk port
registers shifted about 220 ps before the mean, and the repair of SHIFT's port holds put 5,273
buffers on the egress and SRAM data paths, which left FULL at -388 ps before its last repair (run
r24). Every chain stays inside one tree, and SHIFT checks hold only on the scan inputs and the
ports.

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew limit
     - Insertion limit
   * - cclk
     - 80 ps
     - 350 ps
   * - lclk, from lclk_a and from lclk_b
     - 80 ps
     - 420 ps

One lclk tree behind the multiplexer must meet both limits in FULL and in COMPAT.

Scan
----

There are 16 chains. None mixes cclk and lclk flops. The synchronizers of every crossing (FIFO
pointers, configuration and counter handshakes, status and traffic control), the reset and
multiplexer synchronizers and CONTROL.rate stay out of them. The split is set from the synthesized
flop counts so that chain lengths agree within 10%. The synthesized netlist has 6,922 cclk and 28,069 lclk scan flops, so 3 cclk and 13
lclk chains hold 2,307 and 2,159 flops a chain, 6.4% apart. The scan flops are SDFH cells, which have only an
inverting output, so every chain inverts. SHIFT runs at 10 ns. Each chain's last flop drives its
scan_out through an AND gate with scan_mode, placed beside the pin, so that scan_out stays low in
operation as in the RTL. The last flop of a chain may have no reset, and without the gate the
four-state simulation of run r36's routed netlist found scan_out unknown after reset.

Placement stitches each chain along its strip. Once the trees are built, the tree stage orders each
chain's flops again by clock leaf: from the latest leaf to the earliest, in bands of 10 ps of mean
leaf arrival (SS, placement estimates), and within a band along the strip, upward and downward in
turn. A step from one flop to a later-clocked one is then under the band, which the scan flop's
clock-to-output covers at FF, since the scan input's hold does not depend on SE. At run r31's tree
stage, whose chains run r33 keeps, the largest such step fell from 8.4 to 29.8 ps a chain to 6.6
to 10.1 ps, with three or four bands a chain, and the chains' wire between neighbours from 194 to
143 mm.

Cells and sizing
----------------

Synthesis uses RVT and LVT cells. SLVT is kept for timing repair and stays at or under 28% of cells.
REQ_QUEUE_ENTRIES (in mls_pkg) sizes the request pool. It was planned at 4 and is accepted from 2
to 8. The table gives each setting's synthesized size and the workload's cell intervals, worst of
seeds 1 to 8, on the RTL of commit e8c3d04 with the synthesis script of commit fbb5299. Cell area
excludes the SRAMs.

.. list-table::
   :header-rows: 1

   * - REQ_QUEUE_ENTRIES
     - Pool entries
     - Cells
     - Cell area (um2)
     - Write interval (lclk cycles)
     - Read interval (lclk cycles)
   * - 2
     - 16
     - 126,478
     - 18,807
     - 2.234
     - 2.232
   * - 4 (planned)
     - 32
     - 129,882
     - 19,310
     - 2.015
     - 2.015
   * - 5 (chosen)
     - 40
     - 131,769
     - 19,519
     - 2.000
     - 2.000
   * - 8
     - 64
     - 137,965
     - 20,291
     - 2.000
     - 2.000

The block is set at 5, the smallest setting that held the rate on seeds 1 to 8 over the 2,000-cell
window of the testbench's workload run. Over 100,000 cells no setting holds it on any seed (run
r25, frozen RTL of commit 10a51c6). Random addresses now and then give one or two links a backlog of
15 to 46 requests. Below 6 the pool then fills and the striper stops. From 6 on the pool is large
enough, and the 32 reassembly slots of the backlogged pair of links run out instead, since its
queued reads hold their slots. The 128 slots are fixed, so settings above 6 gain nothing.

.. list-table::
   :header-rows: 1

   * - REQ_QUEUE_ENTRIES
     - Write interval, mean of seeds 1 to 32
     - Range over the seeds
     - Cycles lost
     - Stalls on the pool
     - Stalls on slots
   * - 2
     - 2.190
     - 2.181 to 2.200
     - 8.69%
     - 100%
     - 0%
   * - 3
     - 2.047
     - 2.039 to 2.053
     - 2.31%
     - 100%
     - 0%
   * - 4
     - 2.011
     - 2.008 to 2.015
     - 0.54%
     - 99.9%
     - 0.1%
   * - 5
     - 2.0024
     - 2.0010 to 2.0039
     - 0.119%
     - 86%
     - 14%
   * - 6
     - 2.0012
     - 2.0004 to 2.0026
     - 0.059%
     - 18%
     - 82%
   * - 7
     - 2.0012
     - 2.0005 to 2.0027
     - 0.059%
     - 2%
     - 98%
   * - 8
     - 2.0012
     - 2.0005 to 2.0034
     - 0.061%
     - 0.1%
     - 99.9%

The read interval equals the write interval on every seed, because one command FIFO carries both.
``make synth`` on the frozen RTL gives 142,251 cells and 33,136 um2 with the SRAMs at setting 6,
against 139,936 cells and 32,832 um2 at 5 (run r25). Setting 6 would halve the lost cycles but not
meet the target, so the RTL stays at 5.

The slot reuse time (see the interface page, section Read requests) holds a READ at its link until
three reuse ticks after its slot's previous READ, 59 to 86 cycles at QUIET_TIME 256 and above. Its
cost in cell interval is given in `Throughput figure`_.

The cell count is
about 2.6 times the planned 50,000 instances, and the request pool is not the cause. Of the 34,000
flops, the three crossing FIFOs hold about 8,900, the eight SRAM wrappers 4,200 and the eight links
11,200. The sixteen 64-bit CRC steps, the tag table and the 32 queue lists make up most of the
logic. The plan's estimate did not count these registers.
Synthesis gates the clock of every group of four or more flops that share an enable (about 500
ICG cells), which removed about 57,000 enable multiplexers. The sign-off size bar of 150,000
logic cells holds.

Protocol models
---------------

The tag, token and ordering rules are checked in two Murphi models under ``model/murphi``. Run
``make model``. It compiles each model with rumur and runs it with four threads, and fails on any
error or on a run over five minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes
     - Checks
     - Result
   * - link_protocol
     - One link and its device, 2 slots, token limit 2, 2-bit totals, 1 generation bit, wires of
       3 packets, 2 link resets
     - Device never over-filled, a response completes only its own read, no current response
       dropped, at most one cell per read, tokens and slots always recoverable
     - No error, 8.3 million states, about 100 s
   * - release_pipeline
     - 2 slots in one bank, 2 queues, 2 receivers, 4-beat egress FIFO, cycle by cycle
     - One list entry per waiting slot, request order per queue, no cell released without its own
       data, no row overwritten before its release read, no receiver half overrun, no egress
       overflow, every read leaves
     - No error, 1.3 million states, about 50 s

Each finding below became a rule of the design or an assumption on the device, and a testbench
case (see `Verification`_).

.. list-table::
   :header-rows: 1

   * - Finding
     - Decision
   * - A TOKEN packet sent before a link reset (a write's token return or the answer to an earlier
       SYNC) is taken as the answer to the new SYNC while the device still holds a READ, and the
       link then over-fills the device.
     - Nothing in a TOKEN packet marks it as the answer, so the quiet time must cover the device's
       longest response time. The model assumes this. The device must send every packet that
       answers a request within that time.
   * - A link whose last tails are lost, or whose requests the device drops for their CRC, or whose
       device keeps write tokens for a later packet, reaches zero tokens with nothing in flight and
       never sends again. Every later read on it times out.
     - A link with no token, a request waiting and nothing received for QUIET_TIME cycles sends a
       SYNC. The answer sets its tokens to TOKEN_LIMIT. Unlike the SYNC after a reset, responses
       received before the answer are used as usual.
   * - A copy of a response that arrives after the slot was allocated twice matches the newer read,
       because a read that times out before its READ is sent toggles the generation with no packet.
     - A slot sends a READ only after its reuse time, three ticks after its previous READ, and its
       2-bit generation counts through four values, so a tag is sent again only more than B + 32
       cycles after its last READ, where B is the smaller of QUIET_TIME and 256. A device sends every
       copy within its longest response time, which is shorter than both. A copy therefore finds its
       slot free or holding another generation, whether the slot came back through time-outs or
       through reads that completed quickly, and is dropped as unmatched.
   * - An ORPHAN slot that times out while its descriptor still waits in the link list is freed and
       reused, and the old descriptor then names the newer read.
     - The second time-out frees an ORPHAN slot only when its READ was sent. A slot whose descriptor
       is still queued stays ORPHAN until the framer drops it.
   * - A response that arrives while its slot is ERROR has to be told apart from a copy.
     - The tag table keeps, for each slot, whether a descriptor is queued or a response is
       outstanding. A late response in ERROR clears it and is counted as unmatched, and the cell
       still leaves as an error cell.
   * - A release pick that empties a queue in the cycle in which a read is appended to that queue
       loses the new read (found in two cycles).
     - The list update takes this case as a bypass: the appended slot becomes head and tail, and
       the queue stays non-empty.
   * - Without counting the beats in flight, the egress FIFO overflows.
     - The pick needs room for two beats plus every beat read and not yet pushed.
   * - Marking READY at the tail check without both halves written releases the previous data when
       the skip rule is also removed.
     - Both are kept. READY needs the tail and both halves, and the pick skips a head whose bank
       has a receiver half waiting.

The models leave out the following, which the testbench covers.

* Data words, addresses and the order of a write and a read of one cell. The link model carries
  no data, and its writes only take tokens.
* More than one link per bank, so a response on the wrong link. The tag table records the link.
* The CRC itself. A corrupted packet is dropped whole.
* Time. The device's response time and the time-out settings appear only as guards on the rules
  that depend on them, and any waiting read may time out in any cycle.
* The slot reuse time and the second generation bit. The model has one generation bit, which is
  the RTL's low bit. Its device repeats only the response that it sent last, and only before it
  sends another, so in the model only a time-out can bring a slot back to its old tag while a copy
  is on its way.
* The stale-total rule is never exercised, because the link keeps packet order and every tail
  carries the device's current total.
* The skip rule is not needed for receiver overrun with two slots. With 32 slots in a bank the
  release could otherwise hold a bank long enough for a half register to overrun.
* The cclk side, the traffic control, link_enable and changes of the configuration.

Verification
------------

The self-checking testbench is written from the interface page. It has a device model on each
link that stores writes, returns read responses in random order after a delay and returns tokens
in tails and TOKEN packets. Each of its thirteen runs ends with BENCH PASS or BENCH FAIL. The
sign-off command's bench group runs the twelve that design.json lists, which is its limit for one
bench. The run interface is an extra bench in signoff/caprera_mls.toml, so the coverage and mutant
groups run it, while the bench group and a release leave it out. ``make bench`` runs all thirteen.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Checks
   * - workload
     - FULL mode, random addresses, sustained writes and reads, at the reset QUIET_TIME and then at
       QUIET_TIME 384
     - Prints FIGURE write_cell_interval and FIGURE read_cell_interval, the worse of the two
       windows (see `Throughput figure`_), each at most 2.0 lclk cycles a cell, and gives the
       activity for power
   * - compat
     - COMPAT mode, random traffic, then a rate switch each way with the block idle
     - Data, order, STATUS.rate_active, no lost cell
   * - reset_link
     - lrst_n alone at the minimum length in mid-traffic, in both rates, and during the SYNC
       exchange with the device at its longest response time
     - tx_ctl idle during the reset, lclk running, rate kept, old responses dropped, no request to
       a full device, access in the first cycle after the reset
   * - reset_cclk
     - crst_n alone at the minimum length in mid-traffic
     - Rate kept, configuration sent again, egress behaviour of the interface page
   * - reset_both
     - Both resets together at the minimum length, from a random start state and in each cycle of
       a crossing transfer, then a spell in scan mode with scan_en low
     - No port accepts a transfer during reset, rate back to FULL, no command taken that was not
       sent, tx_ctl only at scan_clk edges in scan mode
   * - stride
     - Strides of 7 and 9 cells with a random seed
     - Every link within 25% of its share
   * - errors
     - CRC errors, a flipped tag bit under a bad CRC, lost and duplicated responses, a copy after
       the slot is reused, and a copy that arrives after its slot has served four more reads
     - Each cell in request order with its own data, error cells where specified, counters
   * - tokens
     - Token limit 2, tails lost, requests dropped by the device, device keeping write tokens
     - No request beyond the limit, starved link sends a SYNC and recovers, token to header
       within 5 lclk cycles
   * - release
     - Queues loaded while egress is held, over every link and then in each bank alone; eight
       responses in one bank at once, a read appended to a queue in the cycle its last head is
       picked
     - Release rate (one head every two cycles, also when every pick reads the bank of the one
       before), no lost read, data and order
   * - backpressure
     - eg_ready held low and toggled with many ready heads
     - No beat lost or repeated, beats held while eg_valid is high
   * - registers
     - Every register, unmapped addresses, writes during a link reset, each write-buffer bank held
     - Reset values, access rules, STATUS, counters, exactly 43 writes taken by a held pair
   * - stale
     - link_enable cleared with reads queued, time-outs, ORPHAN time-outs, re-enable, a response
       lost for every slot
     - Timed-out reads never sent, no slot reused while its descriptor waits, later reads correct,
       all 128 slots usable again after their second time-out
   * - interface
     - A CONTROL write whose access edge is one cycle before, at or one cycle after the reset edge
       of a crst_n pulse, with the request held or dropped; all 32 reads of each pair answered
       back to back on both links at offsets of -5 to 5 cycles, which covers every phase of the
       11-cycle response period; commands offered with every link disabled
     - reg_ack, CONTROL and STATUS.rate_active as the interface page gives them; every cell in
       request order, no error cell and no counter beyond the devices' own; exactly 66, 54 and 66
       commands taken, 57 of them writes in the last case

Throughput figure
~~~~~~~~~~~~~~~~~

The workload run offers a write cell on every other cycle pair and a read on every other cycle,
with random addresses, the reset configuration and devices that answer reads after 4 to 24 cycles.
It takes the time of each write and read at its acceptance on the ingress ports. After 300 cells of
each kind it measures the time that the next N cells take, divided by N and by the lclk_a period,
so each figure is the mean number of lclk cycles per cell over that window. Ingress takes at most
one write cell every two cycles, so a figure is 2.0 only when no cycle of the window is lost, and a
lost cycle is never made up. The run fails above 2.0 (to within 1e-6). It prints the FIGURE lines
to three decimals, and its log gives both intervals to five decimals and the cycles lost.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Window
     - Seeds
   * - Bench run workload (``make bench``, CI, sign-off)
     - 2,000 cells after 300
     - 1 (``+verilator+seed+1``, as the sign-off command runs it)
   * - Steady rate (``make workload-seeds``, outside CI)
     - 100,000 cells after 300 (``+workload_cells=100000``), at the QUIET_TIME that
       ``WORKLOAD_QUIET_TIME`` gives (``+workload_quiet_time``, 256 by default)
     - 1 to 32, six at a time

The steady measurement takes about 15 s a seed. At that length the seeds agree within 0.15% at
setting 5 (within 0.4% at every setting from 4 to 8).
``tb/run_workload_seeds.sh`` writes the per-seed table to ``workload_seeds.txt`` in its build
folder. With ``REQ_QUEUE_ENTRIES=N`` it builds the bench on a copy of mls_pkg with another pool
size, and with ``BENCH_PROBE=1`` it binds ``tb/mls_throughput_probe.sv``, which counts the
striper's stalls by cause and the links' waits. The probe reads inside the design, so it is never
part of the sign-off bench.

The workload run measures a window at the reset QUIET_TIME of 256 and then at QUIET_TIME 384 and
1024, which the devices' response time of at most 24 cycles allows, and prints the worst of the
three. The table gives the current RTL's figures (run r43), with those of the RTL of 154fa79,
before the slot reuse time, on the same bench.

.. list-table::
   :header-rows: 1

   * - Measurement
     - QUIET_TIME 256
     - QUIET_TIME 384
     - QUIET_TIME 1024
   * - 2,000-cell window, seeds 1 to 8
     - 2.000 on every seed
     - 2.000 on every seed
     - 2.000 on seven seeds, 2.002 (seed 4)
   * - 2,000-cell window, seeds 9 to 40
     - above 2.0 on 6 seeds
     - above 2.0 on 5 seeds
     - above 2.0 on 4 seeds
   * - Steady rate
     - 2.00096 to 2.00590, mean 2.00245 (0.123% of cycles lost), seeds 1 to 64
     - 2.00040 to 2.00400, mean 2.00235 (0.118%), seeds 1 to 64
     - 2.00074 to 2.00365, mean 2.00218 (0.109%), seeds 1 to 32
   * - Steady rate of 154fa79
     - 2.00074 to 2.00481, mean 2.00239 (0.120%), seeds 1 to 64
     - 2.00040 to 2.00551, mean 2.00227 (0.114%), seeds 1 to 64
     - not run

The steady rate exceeds 2.0 on every seed, so the throughput target is not met (see `Cells and
sizing`_). Since the protocol bounds the device's response time by 256 cycles, the slot reuse time
is the same at every QUIET_TIME from 256 up, and the columns differ only by the course that each run
takes: a different slot choice changes the devices' random answer times from there on. The seeds
spread by about 0.001 a seed, about 0.00012 on the mean of 64. At QUIET_TIME 256 the stall probe
(``BENCH_PROBE=1``) counts 125 and 165 cycles of link wait behind a READ in its slot's reuse time on
seeds 3 and 41 of ad5cde7 (run r43), whose reuse time there was longer than the current one, against
about 100,000 cycles of wait for write data, so the loss is that of the request pool, as before the
reuse time.

The model findings and the surviving mutants map onto these runs as follows.

#. reset_link: lrst_n at the minimum length right after a READ's header; the device sends a TOKEN
   packet for an earlier write late in the quiet time, just before the READ's response. The old
   response is dropped, no request reaches a full device, and new reads on the link complete after
   the new SYNC. A second lrst_n pulse is swept over the 64 cclk cycles after the first, and traffic
   must restart after each pair.
#. tokens: TOKEN_LIMIT 2; one link's device keeps its write tokens and another loses the tails of
   its first two reads, then both stay silent. Each link must send a SYNC, take the answer and send
   its waiting requests.
#. errors: a device repeats a response once the slot of its read has come back with a new
   generation, within the device's response time. The copy is counted in RX_UNMATCHED and the newer
   read gets its own data. The model's case, a read that times out before its READ is sent and whose
   slot is then reused, cannot be set up from the ports, because such a read's tag never appears
   on tx_data and slot allocation is not visible.
#. stale: one link disabled with six reads queued, eight intervals of traffic on the other link of
   its bank, then re-enabled. No READ of a timed-out read is sent. Links 4 to 7 then run with token
   limits of 16 to 20 and must send exactly their limit after the SYNC answer.
#. release: a read appended to a queue whose only head is just becoming ready, swept over 24
   offsets of the response tail. The device controls the tail, while the phase of the time-out tick
   is not visible at the ports, so the sweep uses a ready head instead of a timed-out one.
#. backpressure: eg_ready held low with many heads ready; no beat is pushed into a full FIFO.
#. registers: each write-buffer bank filled with 48 writes while its two links are disabled, then
   released and every cell read back. Exactly 43 must be accepted before wr_ready stays low, which
   catches a write data FIFO that reports its free cells wrong and so holds fewer than 8 cells.
#. stale: every one of the 128 slots loses the response of a sent READ, times out, leaves an error
   cell and must be free again after its second time-out. With the devices then holding their
   answers and TOKEN_LIMIT 16, 128 READs must be outstanding at once.
#. reset_both: a block reset enters scan mode with scan_en low and another leaves it. Every link
   must send its SYNC, and tx_ctl must change only at rising edges of scan_clk, which catches a
   test multiplexer that lets the link clock through while scan_mode is high.

Mutants
~~~~~~~

The sign-off command's mutant group draws 30 mutants over all modules and 20 more in control logic
from the RTL text, so the draw follows the RTL's lines. On the RTL of commit 2aa89f7 this bench
catches 30 of the 30 and 19 of the 20 (the CI run of commit 84d3b8f, ``signoff run
signoff/caprera_mls.toml --only lock,design,bench,coverage,mutants``). Of the 20, the command proved
mutant 93 equivalent; in the CI run of c353cb0, on a machine loaded by two layout runs, its proof
stayed undecided and it counted as a survivor. The survivor, mutant 106, changes nothing that the
ports can show, and the command reports no equivalence proof for it. Mutant 16 of the CI run of
4e3545e, a bank check that treats bank 1 as busy whenever the release reads it, survived the bench
of that commit and is caught by the release run's one-bank rate since 84d3b8f.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 93, mls_tag_table.sv, the FREE state's allocation
     - The slot's link bit takes ``tag_alloc_link_hi`` in every cycle of state FREE
     - The bit is read only for a slot in SENT, ERROR or ORPHAN, which an allocation leads to, and
       the allocation's cycle writes the same value in both designs
   * - 106, mls_core.sv line 139
     - The reassembly buffer's own reset copy (reassembly_rst) stays low
     - This reset clears the arbitration bit between links n and n + 4 of each bank and the valid
       bits of the four SRAM wrappers' pipelines. The core stays in reset for the whole traffic
       control sequence, several synchronizer round trips, and neither the receivers nor the
       release use the banks meanwhile, so the pipelines are empty when it ends in both designs.
       The arbitration bit keeps its value from before the reset. It only decides which of two
       receiver halves that arrive in the same cycle is written first, so it can shift the cycle
       in which a cell becomes ready. Data, per-queue order and counters are the same, and the
       interface page leaves the order between queues and the exact egress timing free.

The project's own scripts measure what the sign-off command does not.

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Limit
   * - Floorplan check (CI)
     - Utilization, keep-out, pin sides and layers, macro orientation, chains, routing layers
     - As in `Floorplan`_ and `Scan`_
   * - Rate-switch simulation (Icarus)
     - Five switches each way
     - No lclk phase under 500 ps, each switch within 20 lclk_b cycles
   * - Four-state reset simulation (Icarus)
     - Each reset from an unknown start
     - No control output unknown after reset
   * - Scan shift simulation
     - A pattern through every chain in SHIFT mode
     - Every chain shifts, inverted
   * - Skew and insertion
     - Routed clock trees at the slow corner, both functional modes
     - 80 ps skew, 350 ps cclk and 420 ps lclk insertion
   * - SLVT share
     - Final netlist
     - At most 28% of cells
