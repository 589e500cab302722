Caprera-MLS design review
=========================

The plan was worked through case by case for area, pin counts, timing budgets across boundaries
and corners, the clock and power plans and the design's own hazards. Every fault below was shown
with a failing case and led to the change in the fix column. No requirement was eased. The last
column names what covers each finding: a testbench run (``make bench``) by its name, a make target
of the project's own checks or protocol models, or a numbered run from the table in *Runs*. Where a
run shows that a finding's target is still missed, the column gives the figure, and where nothing
covers a finding, it says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Private request queues of 4 per link stalled the in-order striper whenever one link got a
       burst, since a write holds its link for 10 words and random addresses often give a link three
       writes in 16 cycles. The cell interval stayed above 2.0 cycles even at 8 entries.
     - Serious
     - The eight link lists share one pool of 8 x REQ_QUEUE_ENTRIES descriptors. The striper waits
       only when the pool or a free list is empty.
     - Bench run workload, which fails above 2.0 cycles a cell over a window of 2,000 cells. Run r25
       measures the steady rate over 100,000 cells at 2.0010 to 2.0039 on 32 seeds, so the target
       is not met.
   * - R2
     - Folding the address XOR the seed only renumbers the links, so a stride of 7 or 9 cells put
       about a third of the cells on one link for every seed.
     - Serious
     - Link bit j is the parity of the address ANDed with seed register j, reset to the plain fold
       masks.
     - Bench run stride: strides of 7 and 9 cells, with a seed drawn until the bench's own hash
       spreads both within 20%, and every link within 25% of its share. In every bench run the
       device models check each request's link against the hash.
   * - R3
     - lrst_n cleared the clock multiplexer, so lclk stopped, no synchronous reset acted, tx_ctl
       held a word of a packet, and the lclk reset could not be released.
     - Serious
     - Only the block reset clears the multiplexer synchronizers and the rate select. A link reset
       alone keeps lclk running, and tx_ctl is idle from the first lclk edge.
     - Bench runs reset_link (the device models fail on tx_ctl high after the first lclk edge of
       lrst_n) and reset_both. make four-state, with a link reset and a cclk reset in mid-traffic
       (passed in run r17).
   * - R4
     - crst_n alone reset the rate select, so the clock switched during traffic, receive words were
       lost, slots never completed and tokens fell short.
     - Serious
     - As R3. A cclk reset alone keeps the rate.
     - Bench run reset_cclk: crst_n alone in mid-traffic in FULL and in COMPAT, with
       STATUS.rate_active and CONTROL.rate checked afterwards.
   * - R5
     - After a link reset alone the link-side configuration went back to its defaults with nothing
       to resend it. With a non-zero seed, reads went to the wrong link and returned other cells'
       data without an error.
     - Serious
     - The cclk side sends the whole configuration when the link domain leaves reset, and wr_ready
       and rd_ready stay low until it is acknowledged.
     - Bench run reset_link: seeds other than the reset values are written first, and after each
       lrst_n the device models check that every request's cell hashes to its link.
   * - R6
     - A response with a bad CRC was still trusted for its tag, so a flipped tag bit completed the
       wrong slot with eg_error low, and a lost response stalled its queue until every tag was held.
     - Serious
     - A response that fails its CRC is dropped whole. Tags carry a 2-bit generation, the tag table
       records the link, and a read past its time-out completes as an error cell.
     - Bench run errors: bad CRCs with a flipped tag bit, lost, duplicated, late and malformed
       responses, and error cells only for injected faults. make model (link_protocol).
   * - R7
     - Only pointers had a max-delay bound. In COMPAT, FIFO words, held registers and the rate select
       were timed against the 200 ps between the nearest cclk and lclk_b edges.
     - Serious
     - Every path between cclk and a link clock has a 1.0 ns max delay ignoring clock latency and a
       hold false path. Each word is written a source cycle before its pointer moves.
     - The bounds stand in the clock constraints shared by every mode. Run r17's sign-off passed its
       crossings, exceptions and sdc groups, and run r36's whole sign-off run passed its crossings
       group. The slack groups of runs r34 and r36 time these paths in every mode, and run r34's
       worst path (first_valid_q to fetch_slot_q[2], inside lclk) is not a crossing.
   * - R8
     - With RVT clock cells the lclk insertion to the west-strip FIFO ends, about 330 um from the
       root, came to about 445 ps against 420 ps, and the tree did not reach the west strip.
     - Serious
     - LVT root chain and tree buffers, the tree covers the west strip, 350 ps budget.
     - make check-clock-tree on run r36: lclk 437.9 ps from lclk_a and 438.7 ps from lclk_b, over
       the 420 ps limit. The tree is now the H-tree of T2.
   * - R9
     - A 175 x 228 um die left less room for cells than the flops and CRC units alone need, and the
       link strip came out near 73% before repair.
     - Serious
     - The die is about 186 x 242 um for about 11,000 um2 of cells, re-derived from the first
       synthesis, with region widths from unit areas.
     - make check-utilization (run r17: 53.93% at the floorplan, die 223.56 x 289.44 um). Nothing
       measures the link strip's own density.
   * - R10
     - Only M6 crosses an SRAM column, and eight 256-bit receive halves plus the other buses needed
       more wires over the reassembly column than it has free tracks.
     - Serious
     - Both columns face east, so the receivers write the reassembly buffer without crossing it.
       Every crossing stays under a third of the free M6 tracks.
     - make check-floorplan checks that every SRAM faces east. Nothing measures M6 use over each
       column. Run r08's global route used 21.9% of M6 over the whole die, and runs r08 and r31
       routed without overflow.
   * - R11
     - Crossing FIFOs of 8 entries are shorter than their pointer round trip of 9 to 10 cycles, so
       write and egress rates fell to 2.25 to 2.5 cycles a cell.
     - Serious
     - Each crossing FIFO has 16 entries.
     - Bench runs workload (write and read intervals) and release (64 cells leave through the egress
       FIFO at 2.0 cclk cycles a cell).
   * - R12
     - A slot was marked ready at its tail check while its second half still waited for the bank, so
       the release read the previous cell's data with eg_error low.
     - Serious
     - A slot is ready only with its tail checked and both halves written, and receivers hold the
       halves until the bank takes them.
     - Bench runs release (eight responses in one bank answered together) and errors (cut-short
       copies ahead of good ones). The bench checks the data of every cell. make model
       (release_pipeline).
   * - R13
     - Eight responses to tags in one bank needed 16 writes in that bank at once, and the receivers
       have no backpressure.
     - Moderate
     - Slots come from bank link % 4, so a bank serves two links. The release has priority over
       receiver writes, and a framer starts a WRITE only when the rest of the cell will be in time.
     - Bench run release: eight responses in one bank answered together, in eight rounds. In every
       bench run the device models fail on a request packet that ends early or has a wrong CRC, and
       bench run workload sends writes at the full rate.
   * - R14
     - A fixed split of 4 cclk and 12 lclk chains gave lengths 38% apart.
     - Minor
     - The split follows the synthesized flop counts (about 3 and 13).
     - make check-scan-chains (runs r09, r12, r13 and r17: 16 chains of 2,159 to 2,308 flops, each
       on one clock). make scan-shift on run r21's routed netlist (run r26).
   * - R15
     - The SRAM columns were drawn 33 um wide for a 33.25 um macro.
     - Minor
     - Columns are 33.25 um wide.
     - Nothing tests it. The floorplan stage sizes each column from the SRAM's own width, and make
       check-floorplan checks only the SRAMs' orientation.
   * - C1
     - Receiver writes won every bank conflict against the release, which then reached only 80% of
       the read rate.
     - Serious
     - The release has priority in the reassembly bank, and it skips a head whose bank has a
       receiver half waiting, so a receiver is never held long enough to lose a half.
     - Bench runs release (64 ready heads leave at 2.0 cclk cycles a cell, and eight responses in
       one bank) and workload. make model (release_pipeline).
   * - C2
     - Tokens returned in a response that failed its CRC were lost for good, and the link finally
       hung with no token.
     - Serious
     - Tails carry the device's running total, and the link adds the difference to the last good
       total. A starved link with nothing received for QUIET_TIME cycles sends a SYNC, whose answer
       restores its tokens.
     - Bench run tokens: runs of TOKEN packets with a bad CRC, token limits of 1 to 3, a device that
       keeps its write tokens and a link whose tails are lost. make model (link_protocol).
   * - C3
     - With one generation bit, a slot that served two reads within the device's response time gave
       a copy of the first response the tag of the newer read, which it completed with the wrong
       data. Two time-outs of one slot, or two reads that completed quickly while the other slots of
       the pair were held, both lead there.
     - Serious
     - A released read whose request or response is still outstanding leaves its slot ORPHAN until
       the framer drops the request, the response arrives, or a second time-out passes after the
       READ was sent. The framer drops a timed-out request without sending it. Against the second
       case, the generation has two bits and a slot sends a READ only after its reuse time, three
       ticks of floor(3 x (B + 32) / 32) + 1 cycles after its previous READ, where B is the smaller of
       QUIET_TIME and 256. A tag is sent again only more than B + 32 cycles after its last READ,
       longer than the device's longest response time, which the protocol keeps below both.
     - Bench runs errors (reads timed out on a disabled link are never sent, responses are repeated
       after their slot is reused, and a copy of a response arrives after its slot has served four
       more reads while the other slots of the pair are held) and stale (ORPHAN slots behind a
       disabled link, and a second time-out of every slot). make model (link_protocol).
   * - C4
     - After a link reset alone, old responses matched new reads and the token counter overstated
       the device's free space.
     - Serious
     - After a link reset each link is silent for QUIET_TIME cycles, then exchanges a SYNC. Packets
       before the answer are dropped, and the answer sets the tokens.
     - Bench runs reset_link (lrst_n right after a READ, with a TOKEN packet and the old response
       late in the quiet time) and stale (lrst_n with requests at the devices, then exactly
       TOKEN_LIMIT requests after the SYNC answer). make model (link_protocol).
   * - C5
     - A reset of one domain let the other domain see the pointer cleared before its own reset
       state and take a command that was never sent.
     - Serious
     - The traffic control sequence stops both sides, clears the cclk side first and the link side
       second, and reopens only when both are cleared and out of reset.
     - Bench runs reset_cclk, reset_link (a second lrst_n at each of 64 cycle offsets after the
       first) and reset_both (block resets at 17 offsets after a write beat and at random points).
   * - C6
     - A link reset between the two beats of a write shifted every later cell by one beat, and an
       egress cell cut by a reset did the same on eg_*.
     - Serious
     - Ingress checks wr_last and discards a second beat whose first was dropped. After a link reset
       egress ends a cell already started with one beat that has eg_last and eg_error high.
     - Bench runs reset_link (a write cut between its beats and an egress cell cut, checked for the
       INGRESS_ERRORS count and the termination beat) and registers (lone and abandoned beats
       counted in INGRESS_ERRORS).

Clock tree plan
---------------

The H-tree plan of the clock trees (specification, section Clock trees) was reviewed the same way
before its first full run, with the requirements, the plan, the tree stage's scripts and the stage
delays of its first trial.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The cclk tree reached 337.6 ps at the tree stage. With 13 ps more on extracted wires it misses
       350 ps before any repair, and run r21 grew by another 38 ps after the tree stage. About 650
       cclk registers of the configuration and counter transfers had been placed up to 140 um east,
       which stretched the cclk tree over 156 um of width.
     - Serious
     - Pulling the cclk registers into the west strip brought the tree stage to 303 ps, but congested
       the channel south of the SRAM columns (17,782 overflowing edges against 17, run r24), so the
       registers stay east. Routed and extracted, the tree reached 342.0 ps (run r30) and 348.1 ps
       (run r31), inside the limit, 350.4 ps once the fix stage had routed it again (run r33), 0.4
       ps over, 348.7 ps after two fix rounds (run r34) and 348.9 ps after one (run r36).
     - make check-clock-tree on runs r30 (342.0 ps), r31 (348.1 ps), r33 (350.4 ps, 0.4 ps over
       the limit), r34 (348.7 ps) and r36 (348.9 ps).
   * - T2
     - The claim that the lclk limit cannot be met did not add up: the first level ran at 0.74 ps per
       um with 124 ps slews at its buffers, and one second-level buffer drove 18 local buffers in 60
       ps against 39 ps for one with 4.
     - Moderate
     - Each last-level part repeats its buffer side by side for every 10 local buffers. Splitting the
       first level into two binary levels was tried and was 3 ps slower (run r23). The lclk tree
       reaches about 460 ps at the tree stage and 451.4 ps routed and extracted (run r30), 436.6 ps
       with the split rule and the SRAMs a leaf stage early (run r31), 438.7 ps once the fix stage
       had routed it again (run r33), 438.2 ps after two fix rounds (run r34) and 437.9 ps after
       one (run r36), and the miss stays listed with its cause.
     - make check-clock-tree on runs r30, r31, r33, r34 and r36 (451.4, 436.6, 438.7, 438.2 and
       437.9 ps, each over 420 ps), and the tree stage trials of run r23.
   * - T3
     - Skew from unequal loads: split gates left with one register arrived 19 ps before gates with
       twelve, and an SRAM clock pin (25 fF) on a register leaf buffer added about 10 ps and a 53 ps
       slew.
     - Moderate
     - A split gate keeps at least 4 registers, and each SRAM clock pin gets a leaf buffer of its
       own that counts in its local group's load.
     - make check-clock-tree on run r36: skew 53.5 ps for cclk and 65.7 ps for lclk, within 80 ps.
   * - T4
     - In SHIFT every crossing between cclk and lclk registers becomes a scan_clk path whose hold on
       the functional input was checked, since the scan flop's hold arc on D does not depend on SE.
       The delay chain that balanced the two trees for it held at one corner only: about 46 to 90 ps
       early at FF.
     - Serious
     - SHIFT checks hold only on the scan inputs and ports, with a written reason, and the scan
       chain check proves that every scan flop's enable comes from scan_en. The delay chain stays
       for the port registers, which must shift near one mean edge, and is built of SLVT buffers
       like the trees; the tree stage prints its balance at FF as well as at SS.
     - The sign-off slack groups of runs r33, r34 and r36 meet every SHIFT hold. make
       check-scan-chains checks that every scan enable comes from scan_en, and passed on run r36's
       final database (16 chains, 34,991 scan flops).
   * - T5
     - At FF a chain that steps from an early leaf to a late one tolerates only about 8 ps of skew on
       its scan input, against about 30 ps between leaves.
     - Minor
     - The tree stage orders each chain from its latest leaf to its earliest in bands of 10 ps (run
       r29: the largest step to a later flop 10.1 ps, against up to 29.6 ps). The first FULL repair
       still added 9,136 hold buffers, against 9,138: 350 of their sinks were scan inputs, and most of
       the rest SRAM inputs and port inputs. The SRAMs now hang on local buffers, a leaf stage early,
       and the repair added 5,998.
     - Run r29 (largest step to a later flop 10.1 ps, 5,998 hold buffers). The sign-off slack groups
       of runs r31, r33, r34 and r36 meet SHIFT hold at FF.
   * - T6
     - The plan's part sizes, extraction figures, scan chain counts and the SHIFT column of the port
       table were wrong.
     - Minor
     - Corrected in the specification.
     - Nothing covers it. It is a correction of the specification's text.

