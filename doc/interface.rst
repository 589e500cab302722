Caprera-MLS interface
=====================

Caprera-MLS takes 64-byte cell writes and cell read requests from the packet-buffer manager on
cclk, spreads them over eight serial memory links by a seeded hash of the cell address, and returns
the read data to the manager in request order for each of 32 queues. This page gives everything
that can be seen at the ports and through the register port. You can write a testbench or a device
model from it alone.

All times are in cycles of the clock that the interface belongs to. A transfer on a valid/ready
interface happens at a rising edge where both valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - cclk
     - in
     - 1
     -
     - Manager clock, 1.0 GHz
   * - lclk_a
     - in
     - 1
     -
     - Link clock for FULL mode, 1.0 GHz
   * - lclk_b
     - in
     - 1
     -
     - Link clock for COMPAT mode, 625 MHz
   * - scan_clk
     - in
     - 1
     -
     - Tester clock, 100 MHz, SHIFT mode only
   * - crst_n
     - in
     - 1
     - async
     - cclk domain reset, active low
   * - lrst_n
     - in
     - 1
     - async
     - Link domain reset, active low
   * - wr_valid, wr_ready
     - in, out
     - 1, 1
     - cclk
     - Write beat handshake
   * - wr_data
     - in
     - 256
     - cclk
     - Write beat
   * - wr_addr
     - in
     - 30
     - cclk
     - Cell address, sampled with the first beat of a cell
   * - wr_last
     - in
     - 1
     - cclk
     - High on the second beat of a cell
   * - rd_valid, rd_ready
     - in, out
     - 1, 1
     - cclk
     - Read request handshake
   * - rd_addr
     - in
     - 30
     - cclk
     - Cell address
   * - rd_queue
     - in
     - 5
     - cclk
     - Egress queue of the read
   * - eg_valid, eg_ready
     - out, in
     - 1, 1
     - cclk
     - Egress beat handshake
   * - eg_data
     - out
     - 256
     - cclk
     - Egress beat
   * - eg_queue
     - out
     - 5
     - cclk
     - Queue of the cell
   * - eg_last
     - out
     - 1
     - cclk
     - High on the second beat of a cell
   * - eg_error
     - out
     - 1
     - cclk
     - The cell carries no data (see `Read timeout`_)
   * - reg_req, reg_ack
     - in, out
     - 1, 1
     - cclk
     - Register access request and one-cycle acknowledge
   * - reg_write
     - in
     - 1
     - cclk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 12
     - cclk
     - Register number
   * - reg_wdata, reg_rdata
     - in, out
     - 32, 32
     - cclk
     - Write data, read data
   * - tx_data, tx_ctl
     - out
     - 512, 8
     - lclk
     - Transmit words of links 0 to 7
   * - rx_data, rx_ctl
     - in
     - 512, 8
     - lclk
     - Receive words of links 0 to 7
   * - scan_mode, scan_en
     - in
     - 1, 1
     - scan_clk
     - Test mode and shift enable, 0 in operation
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - scan_clk
     - Scan chain ends

Link n uses tx_data[64n+63:64n], tx_ctl[n], rx_data[64n+63:64n] and rx_ctl[n]. lclk is the link
clock chosen by CONTROL.rate, lclk_a after a block reset. The tx and rx ports are timed against it.

Clocks, resets and rate
-----------------------

cclk is asynchronous to both link clocks. The block selects the link clock with a glitch-free
multiplexer, so lclk never has a high or low phase shorter than the shorter phase of the two
sources (500 ps).

There are three resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Condition
     - Minimum length
     - Effect
   * - cclk reset
     - crst_n low
     - 3 cclk cycles
     - Register file to its reset values, except CONTROL.rate; ingress and egress cleared
   * - Link reset
     - lrst_n low
     - 3 cycles of the selected link clock, from its first edge after the fall
     - All link-side state cleared; the link clock keeps running
   * - Block reset
     - crst_n and lrst_n low together
     - 3 cclk cycles and 3 lclk_a cycles, counted from the first lclk_a edge while both are low
     - Both of the above, and CONTROL.rate returns to FULL

Each reset is asserted asynchronously and released synchronously inside the block. A reset of either
domain alone stops all traffic in both domains.

* Every command, write beat, read and response in flight inside the block is discarded. A write
  whose two beats were accepted before the reset may or may not reach the memory. A read accepted
  before the reset whose first beat has not appeared on eg_data produces no cell.
* wr_ready and rd_ready are low from the fall of crst_n or lrst_n itself. Each falls through the
  asynchronous set of a reset synchronizer next to the ports, so no transfer happens at the first
  cclk edge after the fall, unless the fall comes within that short path delay of the edge. They
  stay low until both domains are out of reset and the link domain has taken the whole configuration
  again, which is within 60 cclk cycles after the later reset ends.
* eg_valid is likewise low from the fall of crst_n. After lrst_n alone, a new cell can
  still start within 4 cclk cycles of the fall, while the reset crosses into cclk. If the manager has
  taken the first beat of a cell, the block then offers one more beat for that cell, with eg_last and
  eg_error high, eg_data zero and the same eg_queue, and keeps eg_valid low until traffic restarts.
* tx_ctl is low from the first lclk edge after either reset takes effect in the link domain (for
  lrst_n, the first lclk edge after it falls).
* A write whose first beat was accepted before the reset is dropped. If the manager still holds its
  second beat (wr_last high), that beat is accepted and discarded once wr_ready rises (see
  `Write cells`_).
* reg_ack is low from the first cclk edge after crst_n falls (see `Register access at a cclk
  reset`_). During a link reset alone the register port works.

The link domain leaves reset about 40 lclk cycles after the later reset ends in FULL mode, and about
30 in COMPAT. Each link then waits QUIET_TIME cycles, counted with the value that QUIET_TIME holds
(its reset value after a cclk reset). During this quiet time it sends nothing, and it drops every
received packet and counts it as usual. It then exchanges a sync packet with its device (see
`Tokens`_). Commands accepted in the meantime wait in the block.

Rate switch
~~~~~~~~~~~

Change the rate only with the block idle.

#. Stop issuing writes and reads and wait for STATUS.idle.
#. Write CONTROL with the new rate bit.
#. Wait until STATUS.rate_active equals the new rate and STATUS.switching is 0.

The switch is complete within 20 lclk_b cycles of the register write's acknowledge, and
STATUS.rate_active and STATUS.switching show it by then. During it lclk
stops for a few cycles and has no phase under 500 ps. A crst_n alone keeps the rate.

Write cells
-----------

A cell is two 256-bit beats. The first beat carries bytes 0 to 31 of the cell on wr_data, the cell
address on wr_addr and wr_last low. The second beat carries bytes 32 to 63 with wr_last high, and its
wr_addr is ignored. Beats of one cell may be separated by idle cycles. wr_ready does not depend on
wr_valid in the same cycle.

The block checks wr_last against the beat order.

* A beat with wr_last high where a first beat is expected is discarded, and INGRESS_ERRORS counts it.
* A beat with wr_last low where a second beat is expected replaces the pending first beat, which is
  discarded and counted.

INGRESS_ERRORS counts every such beat that was transferred, also when lrst_n falls right after it.

A write is accepted when its second beat is transferred. Its place in the order of commands is the
cycle of its first beat. If CONTROL.enable is cleared between the two beats, the first beat is kept
and the second waits until enable is set again.

The write buffer keeps 32 cells for each pair of links n and n + 4 (n from 0 to 3). When neither
link of a pair sends, for example with both cleared in CONTROL.link_enable, and only writes to that
pair arrive, the block accepts exactly 43 of them at REQ_QUEUE_ENTRIES 5 and above: 32 in the write
buffer and 11 on their way to it. Below 5 the request pool fills first, and the block accepts
8 x (REQ_QUEUE_ENTRIES - 1) + 13 (21 at 2). wr_ready then stays low until a write of the pair has
been sent.

Read requests
-------------

A read request is one transfer of rd_addr and rd_queue. It produces exactly one cell on the egress
stream with eg_queue equal to rd_queue, unless a reset discards it. rd_ready does not depend on
rd_valid in the same cycle.

From the cycle of a write's first beat until its second beat, the block takes at most one read,
which is ordered after the write. rd_ready then stays low until the second beat has been
transferred. A first beat that replaces another (see `Write cells`_) starts a write of its own, and
a read taken before it is ordered before it.

Each read holds one of the 32 slots of its pair of links (n and n + 4) until its cell has left, or
longer after a time-out (see `Read timeout`_). The slot number is part of the tag of its READ. A
read for a pair with no free slot waits in the block and holds up the commands behind it. A pair
therefore has at most 32 reads at its devices, and it reaches 32 when its devices hold their
answers and have tokens for them.

A slot's READs are spaced by its reuse time. Let B be the smaller of QUIET_TIME and 256, the bounds
on the device's longest response time (see `Tokens`_). A reuse tick comes every P = floor(3 x (B +
32) / 32) + 1 lclk cycles, and no READ for a slot is sent until three ticks have passed since its
previous READ. The reuse time therefore ends 2P + 3 to 3P + 2 cycles after that READ (59 to 86
cycles at QUIET_TIME 256 and above). The generation counts through four values from one read of a
slot to the next, so a tag (slot number and generation) is sent again only after twelve ticks, more
than B + 32 cycles after its last READ. The block prefers free slots that have passed their reuse
time. A read that takes a slot still in its reuse time holds it, and its READ waits at its link,
which sends none of its later requests meanwhile. A pair of links can therefore send at most 32
READs in any 2P + 3 cycles. A QUIET_TIME above 256 leaves the reuse time as it is at 256. The
specification's Throughput figure gives the cell interval at QUIET_TIME 256, 384 and 1024.

Egress
------

Each cell leaves as two consecutive beats of the same eg_queue, bytes 0 to 31 first, with eg_last high
on the second. eg_error is equal on both beats. eg_valid stays high until the transfer, and eg_data,
eg_queue, eg_last and eg_error hold while eg_valid is high and eg_ready low, except at a reset (see
`Clocks, resets and rate`_). Cells of one queue leave in the order in which their read requests
were accepted. The order between queues is free.

Read timeout
~~~~~~~~~~~~

A read whose response has not been stored within its time-out is completed with an error cell:
eg_error high on both beats and eg_data zero. With TIMEOUT set to I (not zero), the time-out falls
between 2I and 3I lclk cycles after the read took its slot, which is within a few cycles of its
acceptance when the block is not backed up. TIMEOUT zero disables it. A response
that arrives after the time-out is dropped and counted as unmatched. A response that was matched to
its read before the time-out, but not yet both checked and stored, is dropped without being
counted. A read that times out before its request packet was sent is never sent, but a READ that
starts in the cycle of its time-out is still sent, and its cell is an error cell.

Set TIMEOUT so that 2I exceeds the longest time that a read can wait in the block's queues plus the
device's response time. The reset value gives 2048 cycles.

A timed-out read that was sent keeps its slot until its response arrives or, while TIMEOUT is not
zero, until 2I to 3I cycles after its error cell left. One that was never sent keeps its slot until
its link reaches the request and drops it, so a link that stays disabled holds such slots.

Register port
-------------

The manager raises reg_req with reg_write, reg_addr and reg_wdata, holds them until reg_ack, and may
lower reg_req or present the next request in the cycle after reg_ack. reg_ack is high for one cycle,
at least one cycle after reg_req rises, and reg_rdata is valid in that cycle. A write is
acknowledged once it is stored in the cclk domain. The link domain takes configuration changes
within 16 cclk cycles of the acknowledge, and STATUS.config_pending is high until it has. Reads of
unmapped registers return zero. Writes to read-only or unmapped registers are acknowledged and
ignored.

The port carries out one access at a time in request order, so a read that follows a write of the
same register returns the written value, with the bits outside the register's fields read as zero.
A request that is raised or held during a cclk reset is acknowledged only after the reset ends, and
it then acts on the reset values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D4C5301
     - Block identifier
   * - 0x001
     - CONTROL
     - RW
     - 0x0000FF01
     - [0] enable: when 0, wr_ready and rd_ready stay low. A transfer can still happen at the first
       cclk edge after the access edge of the write that clears it. [15:8] link_enable: a link whose
       bit is 0 sends nothing and its requests wait. [16] rate: 0 FULL (lclk_a), 1 COMPAT (lclk_b);
       reset only by the block reset
   * - 0x002
     - SEED0
     - RW
     - 0x09249249
     - [29:0] hash seed for link bit 0
   * - 0x003
     - SEED1
     - RW
     - 0x12492492
     - [29:0] hash seed for link bit 1
   * - 0x004
     - SEED2
     - RW
     - 0x24924924
     - [29:0] hash seed for link bit 2
   * - 0x005
     - TIMEOUT
     - RW
     - 0x00000400
     - [15:0] read time-out interval I, in lclk cycles; 0 disables
   * - 0x006
     - QUIET_TIME
     - RW
     - 0x00000100
     - [15:0] lclk cycles that a link stays silent after the link domain leaves reset
   * - 0x008 + n
     - TOKEN_LIMIT n
     - RW
     - 0x00000008
     - [5:0] tokens of link n's device, 0 to 63
   * - 0x010
     - STATUS
     - RO
     -
     - [0] running: the block has restarted after the last reset and CONTROL.enable is 1. [1] idle:
       no command, write, read, held read slot or cell is in the block, and no link is sending a
       packet, a SYNC included. It rises about 20 cclk cycles after the last of these ends.
       [2] rate_active: link clock in use, 0 lclk_a, 1 lclk_b. [3] switching: a rate switch is
       under way. [4] config_pending: the link domain has not yet taken the latest configuration
   * - 0x011
     - INGRESS_ERRORS
     - RO
     - 0
     - [15:0] write beats discarded for their wr_last, wrapping
   * - 0x012
     - TIMEOUTS
     - RO
     - 0
     - [15:0] reads completed by time-out, wrapping
   * - 0x020 + 4n
     - TX_PACKETS n
     - RO
     - 0
     - [15:0] request packets sent on link n, sync packets included, wrapping
   * - 0x021 + 4n
     - RX_PACKETS n
     - RO
     - 0
     - [15:0] packets received on link n with a good CRC, wrapping
   * - 0x022 + 4n
     - RX_ERRORS n
     - RO
     - 0
     - [15:0] packets dropped on link n for their CRC, length or type, wrapping
   * - 0x023 + 4n
     - RX_UNMATCHED n
     - RO
     - 0
     - [15:0] good responses on link n that completed no read, and every good packet but the
       answer received between a link reset and its SYNC answer, wrapping

The counters from TIMEOUTS on are kept in the link domain and copied to the cclk domain
continuously. A read returns a value that is at most 64 lclk cycles old. They read 0 from the
second cclk edge after either reset falls until traffic runs again (STATUS.running, with
CONTROL.enable at 1), because the copy in the cclk domain is cleared at either reset and takes no
snapshot until then. A read whose access edge is the first cclk edge after lrst_n falls returns the
value from before the reset, since the read data is registered at the edge that clears the copy.
After a crst_n fall the read at that edge is not acknowledged. A read held through a minimum-length
reset, or raised in the first cycle after a reset, returns 0.
INGRESS_ERRORS is kept in the cclk domain and clears only on a cclk reset.

Configuration registers (CONTROL.link_enable, the seeds, TIMEOUT, QUIET_TIME and the token limits)
should be changed only while STATUS.idle is high. A change has these effects.

* Each command takes its link from the seeds that the link domain holds when the command leaves the
  command FIFO, so a command accepted shortly before a seed write can already use the new seeds.
  Later requests to a cell can then go to another link than earlier ones, and their order is free.
* A link whose link_enable bit is cleared finishes the packet that it is sending and then sends
  nothing, a SYNC included. Its receiver keeps taking packets.
* A lower TOKEN_LIMIT caps the link's tokens at once. A higher one adds no token until the link's
  next SYNC answer, which sets its tokens to the new limit (after a link reset, or when the link
  starves).
* A new TIMEOUT applies from the next tick, and a waiting read keeps the ticks that it has already
  counted. While TIMEOUT is zero no read ages.
* If QUIET_TIME is written below the count that a link has reached in its quiet time, while it
  waits for a SYNC answer or while it starves, that link's next SYNC is delayed by up to 65,536
  cycles, until its 16-bit counter wraps.

Register access at a cclk reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access is carried out at its access edge, the rising cclk edge at which reg_ack rises. On an idle
port this is the second rising edge at which reg_req is high. The cclk reset acts at the reset
edge, the first rising cclk edge after crst_n falls, where every register but CONTROL.rate returns
to its reset value. The outcome of an access depends on where its access edge falls.

.. list-table::
   :header-rows: 1

   * - Access edge
     - reg_ack
     - Registers after the reset, request dropped at the reset
     - Request held until reg_ack
   * - Before the reset edge
     - As usual, so it can be high in the cycle in which crst_n falls
     - Reset values, with CONTROL.rate as written
     - Acknowledged before the reset
   * - At the reset edge
     - None
     - Reset values, with CONTROL.rate unchanged
     - Carried out again after the reset and acknowledged then, so every field is as written
   * - After the reset edge
     - None during the reset
     - Reset values
     - Carried out after the reset and acknowledged then

Hash
----

Bit j of the link number of a request (j = 0, 1, 2) is the parity of the cell address ANDed with
SEEDj. The reset values give every link bit every third address bit.

Link words
----------

Each link carries one 64-bit word per lclk cycle in each direction, with tx_ctl[n] or rx_ctl[n]
high on every word of a packet. While tx_ctl[n] is low, tx_data of that link is zero. Transmit
packets may follow each other with no idle word. Receive packets must be separated by at least
one idle word, so that the receiver can find the next header after an error.

A packet is a header, data words for a write or a response, and a tail.

.. list-table::
   :header-rows: 1

   * - Type (header [63:60])
     - Direction
     - Name
     - Words
     - Header fields
   * - 0x1
     - transmit
     - WRITE
     - 10
     - [29:0] cell address
   * - 0x2
     - transmit
     - READ
     - 2
     - [56:48] tag, [29:0] cell address
   * - 0x3
     - transmit
     - SYNC
     - 2
     - none
   * - 0x8
     - receive
     - RESPONSE
     - 10
     - [56:48] tag of the read
   * - 0x9
     - receive
     - TOKEN
     - 2
     - none

Header bits not listed are zero on transmit and ignored on receive. The eight data words of a
WRITE or RESPONSE carry the cell, word k holding cell bits [64k+63:64k], where bits [255:0] are the
first beat. The tail carries the CRC in bits [63:32]. A transmit tail has zero in bits [31:0]. A
receive tail carries the device's token total in bits [7:0], and bits [31:8] are ignored.

The CRC is CRC-32 with polynomial 0x04C11DB7 over every word of the packet in order, the tail with
bits [63:32] taken as zero. Each word is shifted in from bit 63 down to bit 0, with no reflection,
from an initial value of 0xFFFFFFFF, and the result is inverted.

The tag of a READ is a 2-bit generation in [56:55] and a slot number in [54:48]. Bits [49:48] of
the slot equal bits [1:0] of the link number. A device returns the tag unchanged in the RESPONSE.

Receiving
~~~~~~~~~

The receiver takes the length of a packet from its header type. It drops a packet, counts it in
RX_ERRORS and uses none of its fields if the type is not RESPONSE or TOKEN, if rx_ctl falls before the
tail, or if the CRC is wrong. After a drop it ignores words until rx_ctl is low. Words that continue
a run past the tail of a good packet are dropped and counted the same way.

A good RESPONSE completes the read whose tag it carries if that read was sent on this link, is still
waiting and has the same generation. Otherwise the response is dropped and counted in RX_UNMATCHED.
A second copy of a response is therefore dropped. A copy that the device sends within its longest
response time, which is shorter than QUIET_TIME and than 256 cycles (see `Tokens`_), finds the
slot free or holding a
read of another generation (see `Read requests`_), so it is dropped and counted in RX_UNMATCHED.

Links n and n + 4 share the 32 read slots of their pair. A good RESPONSE of a waiting read completes
it whether or not the other link of the pair receives a response in the same cycle or in the cycles
around it, back to back on both links included. No response is dropped or counted in RX_UNMATCHED
or RX_ERRORS because of the other link's traffic, and the cells of one queue still leave in request
order.

Tokens
~~~~~~

The device of each link holds TOKEN_LIMIT requests. Every WRITE and READ takes a token; SYNC takes
none. The device keeps a token total, an 8-bit count of the WRITE and READ packets that it has
finished, and puts it in the tail of every packet that it sends. It returns a READ's token in the
tail of that read's RESPONSE, and a WRITE's in a TOKEN packet or in the tail of a later packet.

The block keeps for each link the last good total it received. On each good packet it adds the
difference between the new total and the last, modulo 256, to the link's tokens, up to TOKEN_LIMIT.
The difference is added two lclk cycles after the tail is on rx_data, so a request that starts
before then takes its token from the count without it, and the cap applies when the difference is
added. A difference over 63 is taken as a stale total and ignored. A packet lost or dropped for its
CRC therefore loses no token, since the next good packet carries a newer total.

After the quiet time that follows a link reset, the link sends a SYNC. The device must answer it,
after finishing every request that it received before it, with a TOKEN packet. The total in that
packet becomes the link's last total, and the link's tokens are set to TOKEN_LIMIT. Every other
good packet received between the link reset and that answer is dropped and counted in
RX_UNMATCHED.

A link that has had no token, a request waiting and no good packet for QUIET_TIME cycles also sends
a SYNC. It keeps using the packets that arrive meanwhile, and the answer sets its tokens to
TOKEN_LIMIT. This recovers tokens whose last carrier was lost.

For either SYNC, the answer is the first good TOKEN packet whose tail is on rx_data between two
cycles before the SYNC's header and QUIET_TIME cycles after it. Without an answer, the link sends the
SYNC again QUIET_TIME + 4 cycles after the previous SYNC's header.

The device must send every packet that answers a request, and any repeated copy of a packet, within
its longest response time, which must be shorter than QUIET_TIME, than 2I and than 256 lclk cycles.
The last bound keeps the read slots' reuse time (see `Read requests`_), and with it the read rate,
independent of QUIET_TIME.

A returned token is usable within 5 lclk cycles. If a link has no token and a request waiting, and
the tail of a good packet that returns a token is on rx_data in cycle t, the header of the waiting
request is on tx_data no later than cycle t+5, or in the cycle after the link's current packet ends
if that is later. A request counts as waiting once 8 lclk cycles have passed since its acceptance
(for a write, the transfer of its second beat), every older request for its link has been sent, and
no command waits in the striper (see `Full queues`_). A READ counts only once its slot has also
passed its reuse time (see `Read requests`_).

Ordering
--------

Commands keep the order in which they were accepted until they reach their link. A device must
handle the requests of one link in the order it receives them, and may return responses in any
order.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A write, then a read of the same cell, accepted later or in the cycle of the write's first beat
     - The read returns that write's data, or a later write's if that write's first beat came
       before the read
   * - A read, then a write of the same cell whose first beat is accepted later
     - The read returns the data from before the write
   * - Two writes of the same cell
     - The memory keeps the later one
   * - Two reads of the same cell
     - Each produces a cell of its own, with the data that the order of commands gives. Reads are
       never merged
   * - Requests of any kind for one link
     - Sent on the link in the order of commands
   * - Requests for different links
     - Free
   * - Two reads in one queue
     - Their cells leave in request order
   * - Two reads in different queues
     - Free
   * - A response and the time-out of the same read
     - Exactly one cell. It carries the data if the response was checked and stored first, else it
       is an error cell. Within a few cycles of the time-out either can happen
   * - A response and a release on one slot
     - A cell leaves only after its whole response has been checked and stored
   * - A register write and a read of the same register
     - Carried out in request order (see `Register port`_)
   * - A register access and the fall of crst_n
     - See `Register access at a cclk reset`_
   * - Responses on links n and n + 4 in the same cycle
     - Both complete their reads (see `Receiving`_)
   * - A configuration write and traffic
     - See `Register port`_
   * - A rate switch and traffic
     - Not allowed, because cells in flight can be lost

Full queues
~~~~~~~~~~~

No queue in the block drops a request when it is full. A command that the striper cannot place
waits there, and the commands behind it wait too, whatever their link. wr_ready and rd_ready fall
once the command FIFO or the write data FIFO has no room.

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - When it is used up
   * - Command FIFO
     - 16 commands, and one in its output register
     - wr_ready and rd_ready fall
   * - Write data FIFO
     - 8 cells, and one in its output register
     - wr_ready falls
   * - Request pool
     - 8 x (REQ_QUEUE_ENTRIES - 1) shared entries (32 at 5), and for each link one head register and
       the request in its framer
     - The command that needs an entry waits in the striper
   * - Write slots of links n and n + 4
     - 32
     - The write waits in the striper (see `Write cells`_)
   * - Read slots of links n and n + 4
     - 32
     - The read waits in the striper (see `Read requests`_)
   * - Tokens of a link
     - TOKEN_LIMIT
     - The link's requests wait in its list, and the other links go on sending
   * - Egress FIFO
     - 16 beats
     - The release picks no cell until there is room. Responses are still checked and stored, and
       their slots stay held until their cells leave

While no request can leave, for example with every bit of CONTROL.link_enable cleared, the block
takes a fixed number of commands before wr_ready and rd_ready stay low. Each link first holds up to
two requests of its own, one in its framer and one in its head register, and then takes shared pool
entries. Once the E = 8 x (REQ_QUEUE_ENTRIES - 1) shared entries are in use, the first command for a
link that already holds two waits in the striper, and the 17 places of the command FIFO fill behind
it. The block therefore takes E + h + 18 commands: h (at most 16) in framers and head registers,
one in the striper and 17 in the command FIFO. The table gives the counts at REQ_QUEUE_ENTRIES 5
(E = 32), and in terms of E.

.. list-table::
   :header-rows: 1

   * - Commands offered, no request leaving
     - Taken before wr_ready and rd_ready stay low
   * - Every link has two before the shared entries are used up
     - 66 (E + 34)
   * - Commands for two links only
     - 54 (E + 22)
   * - Writes for every link, then reads
     - 66 (E + 34), of which 57 (E + 25) are writes

At most E + 25 of the commands can be writes, because the write data FIFO holds the cells of only
nine writes beyond those placed in the pool, the one waiting in the striper included. When only
writes for every link are offered, wr_ready stays low after the last of them, and rd_ready stays
high until nine reads more have filled the command FIFO. At REQ_QUEUE_ENTRIES 2 (E = 8) the counts
are 42, 30 and 42, of which 33 are writes. The counts hold only while slots are free, since a pair
of links places at most 32 reads (see `Read requests`_) and takes at most the writes given in `Write
cells`_. Each request that a link sends makes room for one more command. wr_ready and rd_ready can
fall and rise again a few times before they stay low, while the last commands cross into the link
domain.

Throughput and latency
----------------------

With random addresses and the reset configuration, in FULL mode, the block takes a write on every
other cycle pair of wr_* and a read request every other cycle almost without wait. Random addresses
now and then give one or two links a long backlog. The striper then waits for the request pool or
for a free slot of that pair of links, and wr_ready and rd_ready fall for a few cycles. Ingress takes
at most one write cell every two cycles, so a manager that offers exactly that rate never makes up
those cycles. The specification (section Verification, Throughput figure) gives how the rate is
measured and what it is. The egress release picks one queue head every two lclk cycles. Each link then carries about one request every eight cycles, so a device holds on
average one token for every eight cycles of its response time. With the reset token limit of 8,
a device that answers within about 24 cycles of a request keeps the rate on most random traffic.
A burst of reads to one link can still empty that link's tokens and hold the striper for some tens
of cycles, so a slower device needs a larger TOKEN_LIMIT.

Scan
----

scan_mode and scan_en are 0 in operation. In SHIFT mode both are 1, scan_clk clocks every flop but
the clock-multiplexer synchronizers, and chain i shifts from scan_in[i] to scan_out[i]. The chains
hold every flop except the synchronizers of every crossing (FIFO pointers, configuration and
counter handshakes, status and traffic control), the reset and multiplexer synchronizers, and
CONTROL.rate.
The chains invert, since the scan flops have only an inverting output. scan_out is zero while
scan_mode is low, since each chain's last flop reaches its scan_out through an AND gate with
scan_mode.

While scan_mode is high, scan_clk takes the place of cclk and of the link clock, for the reset
synchronizers as well. With scan_en low the block then works as in operation at the rate of
scan_clk. After a block reset, for example, each link sends its SYNC QUIET_TIME cycles of scan_clk
after the reset ends, and tx_data and tx_ctl change only at rising edges of scan_clk. Change
scan_mode only while crst_n and lrst_n are both low, and count the minimum reset length in the
clocks that hold after the change.
