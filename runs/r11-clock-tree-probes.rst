r11: clock tree probes
======================

The trees of run r07 missed skew and insertion at SS. These probes built the trees without repair
on a placed database of the flow of commit 926f88c (a build of its own, not the one of run r10),
and read the latency of every register at SS with placement parasitics. The figures are midway between the early and the late
latency, so they sit about 5% under the late arrivals that make check-clock-tree reads.

The worst lclk path of the old tree showed where the time goes:

.. code-block:: text

     12.4  106.8   53.4  107.4 ^ u_lclk_test_mux.u_ao/Y (AO22x2_ASAP7_75t_L)
               113.1   14.3  121.6 ^ clktree_lclk_root_trunk1/A (BUFx16f_ASAP7_75t_L)
     6  100.2   89.9   43.4  250.5 ^ clktree_lclk_root_trunk3/Y (BUFx16f_ASAP7_75t_L)
               219.6   64.0 1278.7 ^ clktree_lclk_root_0/A (BUFx16f_ASAP7_75t_L)

The test mux's AO22 drove the first 60 um of trunk with a 107 ps slew, and the trunk's last buffer
drives six branches at very different distances (wire delay 20 to 64 ps).

.. list-table::
   :header-rows: 1

   * - Probe
     - lclk p5 / mean / p95 / max (ps)
     - cclk min / mean / p95 / max (ps)
     - Buffers
   * - tree of r07 (trunk step 60 um)
     - 413.6 / 460.5 / 508.8 / 535.1
     - 287.0 / 338.1 / 366.4 / 373.1
     - 932
   * - first trunk buffer beside the test mux, trunk step 90 um
     - 389.4 / 436.2 / 484.4 / 510.7
     - 266.7 / 317.8 / 346.0 / 352.8
     - 930
   * - the same, one level fewer in each tree
     - 423.2 / 460.4 / 498.1 / 512.6
     - 291.9 / 372.2 / 410.4 / 414.0
     - 709
   * - the same as the second, leaves and gates of 16 registers
     - 400.6 / 469.2 / 552.6 / 581.2
     - 273.0 / 315.9 / 343.5 / 348.5
     - 1,310
   * - the same as the second, BUFx24 in the trunk and upper levels
     - 404.2 / 453.3 / 502.7 / 529.4
     - 279.4 / 334.3 / 364.4 / 371.1
     - 930
   * - the second, with each leaf padded towards the latest less 30 ps
     - 470.3 / 481.1 / 492.7 / 510.7
     - 304.8 / 331.1 / 346.0 / 352.8
     - 930 + 2,904 pad buffers
   * - the second, with each branch two cells above the registers padded towards the latest less 25 ps
     - 463.4 / 479.8 / 501.2 / 527.5
     - 283.6 / 326.7 / 346.0 / 352.8
     - 930 + 421 pad buffers

The first trunk buffer now stands beside the test mux and the trunk steps 90 um, which took 24 ps
off lclk and 20 ps off cclk everywhere. Fewer levels, smaller leaves and larger buffers were all
slower.

Padding was carried to the tree stage with repair. With padded leaves FULL ended at -57.0 ps setup
after repair, and with padded branches at -59.1 ps (TNS -993), against +3.3 ps for the unpadded
tree with the same trunk (run r12). The worst path in both runs is the same:

.. code-block:: text

   Startpoint: u_core.u_release.first_valid_q$_SDFF_PP0_
   Endpoint: u_core.u_queue_lists.fetch_slot_q[2]$_DFF_P_
     481.58 ^ clktree_lclk_root_4_5_2/Y (after 4 pad buffers)
     1404.44 ^ clktree_lclk_root_5_1_4/Y (after 2 pad buffers)
     -59.13   slack (VIOLATED)

Its 950 ps of logic met timing only because its launch branch arrived early. The chains also
lengthen the paths below the common point, and the 5% derates on them cost neighbouring registers
on different chains up to 30 ps. Padding was therefore taken out again, and skew stays open. A
tree that meets both skew and this path needs the path shortened or the branches of the release
unit and the queue lists joined lower in the tree; neither was tried.

The scan clock balance of the tree stage was run in the same sessions. The lclk tree's registers
saw scan_clk 313 to 316 ps after the cclk tree's; 13 BUFx4 buffers (24.7 ps each) ahead of the
cclk test mux brought the two means within 9 ps.
