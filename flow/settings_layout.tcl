# Caprera-MLS clock tree, routing and fill settings

# Clock trees
#
# Each root is the test mux that starts a tree. Its trunk runs to the centre of the tree's leaf
# drivers, and each H-tree level below it cuts every part of the box in two as often as listed.
# The tree cells are SLVT: the LVT trees of run r21 reached 574 ps of lclk insertion against 420.
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_local_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_htree_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
set clock_tree_levels {u_lclk_test_mux.u_ao {2 2} u_cclk_test_mux.u_ao {1 2}}
# Load that one local buffer drives, in fF: each leaf driver's clock pin and a share of wire
set clock_local_load 60
set clock_sink_wire_load 2.5
# Local buffers for each driver of the last H-tree level
set clock_local_fanout 10
# The split clock gates stand in for leaf buffers. In run r12 an ICGx4 with 23 registers (39 fF)
# took 52 ps and left a 134 ps slew, 173 ps at the far register, where a BUFx12 leaf took 30 ps
# with a 21 ps slew (extracted, SS); the ICGx8DC has the same function at about twice the drive.
set clock_gate_cell ICGx5_ASAP7_75t_SL
# A split gate takes at most 16 registers, and a cluster is halved until its bounding box spans at
# most 40 um across and up together. With 24 registers, ICGx8DC gates left 354 clock pins over the
# sign-off limit of 60 ps at TT on placement estimates (run r13's tree stage), with 16 they left
# 63, and with the span as well none, the worst at 48.6 ps (run r14). Run r12's extracted slews came
# out over the limit on twice as many pins as its estimates.
set clock_gate_cluster 16
set clock_gate_span 40
set clock_min_cluster 4
set clock_leaf_size 16

# Cells of the clock roots, swapped for faster ones of the same function
set clock_root_cells {
  u_lclk_mux.u_gate_a.u_icg ICGx2_ASAP7_75t_SL
  u_lclk_mux.u_gate_b.u_icg ICGx2_ASAP7_75t_SL
  u_lclk_mux.u_or OR2x4_ASAP7_75t_SL
  u_lclk_test_mux.u_ao AO22x2_ASAP7_75t_SL
  u_cclk_test_mux.u_ao AO22x2_ASAP7_75t_SL
}

# Drives the link clock ports' own synchronizer registers
set clock_port_register_buffer BUFx4_ASAP7_75t_L

# The first trunk buffer stands beside the test mux, whose AO22 drove the first 60 um of trunk
# with a 107 ps slew in run r07.
set clock_trunk_at_root 1
set clock_trunk_step 90

# Balance buffers lift each tree's early branches towards the quantile of its register arrivals
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_delay 25
set clock_balance_quantile 0.97
set clock_balance_passes 0
# After the first FULL repair, a branch is lifted no further than the setup slack of the paths that
# its registers launch, less this margin in ps
set clock_balance_launch_margin 20

# The scan clock into the earlier tree gets a chain of buffers of the trees' own threshold, so
# that the balance holds at FF as well as at SS
set scan_delay_buffer BUFx4_ASAP7_75t_SL
set scan_delay_guess 21
# Band of mean leaf arrival, in ps at SS, within which a scan chain runs along its strip (cts.tcl,
# chain_order): a step to a later leaf stays under it, about half of it at FF, where the scan flop's
# clock-to-QN covers it
set scan_order_band 10
# Delay cells that hold repair may use. The platform's dont-use list bars every *xp* cell, the HB
# delay cells with them. On the tree database of run r29's second trial, hold repair of FULL with
# BUFx2 alone put 5,941 buffers (433 um2); with these freed it put 3,083 HB4xp67 (315 um2) and left
# the same worst hold slack (run r29).
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set cts_setup_margin 10
set cts_hold_margin 5

# Scan enable tree
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_upper_buffer BUFx16f_ASAP7_75t_R
set scan_enable_depth 4
set scan_enable_leaf_size 32

# Global and detailed routing
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set grt_setup_margin 5

# The detailed router repeats exactly only at one thread count
set route_threads 14

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
