# Caprera-MLS clocks

# Source clocks, named after their ports
create_clock -name cclk -period 1000 [get_ports cclk]
create_clock -name lclk_a -period 1000 [get_ports lclk_a]
create_clock -name lclk_b -period 1600 [get_ports lclk_b]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks cclk]
set_clock_uncertainty -setup 30 [get_clocks lclk_a]
set_clock_uncertainty -setup 48 [get_clocks lclk_b]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty view is typical only, so its instances take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# cclk and lclk crossings
#
# cclk is asynchronous to both link clocks. Every path between them passes a Gray pointer, a toggle
# handshake or a two-flop synchronizer, and the FIFO words and held registers beside them are written
# a source cycle before their pointer or toggle moves. Clock groups would leave these paths unbounded,
# and in COMPAT the nearest cclk and lclk_b edges are only 200 ps apart, so each direction is bounded
# to one 1.0 GHz period from launch to capture without tree latency instead.

# Bound cclk to link clock paths to one period, because the data must settle before its qualifier is seen
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks {lclk_a lclk_b}]

# Drop hold from cclk to the link clocks, because the receiving synchronizer or qualifier tolerates any phase
set_false_path -hold -from [get_clocks cclk] -to [get_clocks {lclk_a lclk_b}]

# Bound link clock to cclk paths to one period, because the data must settle before its qualifier is seen
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {lclk_a lclk_b}] -to [get_clocks cclk]

# Drop hold from the link clocks to cclk, because the receiving synchronizer or qualifier tolerates any phase
set_false_path -hold -from [get_clocks {lclk_a lclk_b}] -to [get_clocks cclk]

# Link clock mux synchronizers
#
# Each source clocks its own enable synchronizer, which samples the other source's enable. The two
# sources are asynchronous and both run in every mode.

# Bound lclk_a to lclk_b paths to one period, so that the other enable synchronizer sees a settled level
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lclk_a] -to [get_clocks lclk_b]

# Drop hold from lclk_a to lclk_b, because only a two-flop synchronizer receives these paths
set_false_path -hold -from [get_clocks lclk_a] -to [get_clocks lclk_b]

# Bound lclk_b to lclk_a paths to one period, so that the other enable synchronizer sees a settled level
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lclk_b] -to [get_clocks lclk_a]

# Drop hold from lclk_b to lclk_a, because only a two-flop synchronizer receives these paths
set_false_path -hold -from [get_clocks lclk_b] -to [get_clocks lclk_a]

# Tester clock and link clocks
#
# In SHIFT the enable synchronizers still run on lclk_a and lclk_b while scan_clk clocks the rate
# select and the status registers around them, and the tester clock is asynchronous to both.

# Bound scan_clk to link clock paths to one link period, so that the enable synchronizers see a settled level
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {lclk_a lclk_b}]

# Drop hold from scan_clk to the link clocks, because only the enable synchronizers receive these paths
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {lclk_a lclk_b}]

# Bound link clock to scan_clk paths to one link period, so that the status synchronizers see a settled level
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {lclk_a lclk_b}] -to [get_clocks scan_clk]

# Drop hold from the link clocks to scan_clk, because only synchronizers receive these paths
set_false_path -hold -from [get_clocks {lclk_a lclk_b}] -to [get_clocks scan_clk]
