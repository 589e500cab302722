# Caprera-MLS global routing

source flow/platform.tcl
source flow/settings.tcl
source flow/settings_layout.tcl
source flow/modes.tcl
source flow/repair.tcl
set_thread_count $thread_count
set start [clock seconds]

read_platform {SS FF}

# Report another mode on the routed guides, when called for that alone
if {[info exists ::env(GRT_REPORT_MODE)]} {
  set mode $::env(GRT_REPORT_MODE)
  read_db $flow_dir/grt.odb
  source $platform_dir/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  read_built_mode $mode
  estimate_parasitics -global_routing
  report_slack_summary "grt: $mode" $mode
  write_mode_report $flow_dir/grt_timing_[string tolower $mode].txt
  exit
}

read_db $flow_dir/cts.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_built_mode FULL

# Buffer the scan enable
#
# Case analysis holds scan_en in every mode, so repair never sees its 42 pF of scan and clock gate
# test pins, and the port would drive them all.
source flow/clock_tree.tcl
lassign [list 0 SIGNAL] ::clock_tree_buffers ::tree_signal_type
set trunk_step [expr {round($clock_trunk_step * [[ord::get_db_block] getDbUnitsPerMicron])}]
build_fanout_tree scan_en $scan_enable_depth $scan_enable_leaf_size $scan_enable_buffer $scan_enable_upper_buffer $trunk_step
detailed_placement
global_connect

# Reserve part of each layer for the detailed router
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and stop on overflow
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/grt_congestion.rpt -verbose
puts "grt: global route done after [expr {[clock seconds] - $start}] s"

# Check antennas on the guides
#
# The ASAP7 technology LEF carries no antenna rules, so this finds nothing to repair unless the
# rules change; a violation stops the stage rather than go unrepaired.
set antenna_violations [check_antennas -report_file $flow_dir/grt_antennas.rpt]
puts "grt: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "grt: $antenna_violations antenna violations on the guides"
}

# Repair setup on the routed parasitics
#
# Hold is left to the routed database. Hold repair through incremental routing had not finished
# 2,413 endpoints after 27 minutes in run r08. The repair estimates the nets that it changes from
# their placement.
estimate_parasitics -global_routing
report_slack_summary "grt: before repair" FULL
repair_design_unheld FULL
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
detailed_placement
global_connect

# Route again over the repaired cells
#
# The incremental router stopped with GRT-0228 (an edge usage of 65534) when it closed the repair
# in run r08, so the whole design is routed again instead.
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/grt_congestion_repaired.rpt -verbose
check_placement -verbose
estimate_parasitics -global_routing
report_slack_summary "grt: after repair" FULL
write_mode_report $flow_dir/grt_timing_full.txt

write_db $flow_dir/grt.odb
puts "grt: wrote $flow_dir/grt.odb after [expr {[clock seconds] - $start}] s"

# Report COMPAT and SHIFT in sessions of their own
foreach mode {COMPAT SHIFT} {
  puts [exec env GRT_REPORT_MODE=$mode openroad -no_init -exit -threads $thread_count flow/grt.tcl 2>@1]
}
puts "grt: done in [expr {[clock seconds] - $start}] s"
