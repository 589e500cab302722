# Caprera-MLS detailed routing

source flow/platform.tcl
source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count $route_threads
set start [clock seconds]

read_platform {SS}
read_db $flow_dir/grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {![grt::have_routes]} {
  error "route: $flow_dir/grt.odb holds no global routes"
}

# Route in detail
detailed_route -output_drc $flow_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "route: detailed route done after [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"

# Stop on antenna violations or unrouted nets
set antenna_violations [check_antennas -report_file $flow_dir/route_antennas.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations"
}
if {![design_is_routed]} {
  error "route: unrouted nets remain"
}

write_db $flow_dir/route.odb
puts "route: wrote $flow_dir/route.odb after [expr {[clock seconds] - $start}] s"
