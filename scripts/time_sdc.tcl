# Constraint read time

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/platform.tcl

set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "FULL"}]
set odb_file [expr {[info exists ::env(SDC_ODB)] ? $::env(SDC_ODB) : "$flow_dir/final.odb"}]
set spef_file [expr {[info exists ::env(SDC_SPEF)] ? $::env(SDC_SPEF) : "build/sdc_time/final_ss.spef"}]
set sdc_file constraints/[string tolower $mode].sdc
foreach file [list $odb_file $sdc_file] {
  if {![file exists $file]} {
    puts "sdc_time: FAIL, $file does not exist"
    exit 1
  }
}
set start [clock milliseconds]
proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# Read the cells at SS and the database
read_platform SS
read_db $odb_file
puts "sdc_time: $odb_file read after [elapsed] s"

# Extract the wires once, then read them before the constraints, as sign-off does
if {![file exists $spef_file]} {
  file mkdir [file dirname $spef_file]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  puts "sdc_time: wires extracted to $spef_file after [elapsed] s"
}
read_spef $spef_file
puts "sdc_time: $spef_file read after [elapsed] s"

# Time each call of a constraint command, of the port budget and of sign-off's arrival procedures
#
# Execution traces only observe the calls. The arrival procedures are traced as they are defined,
# since the constraints source their file themselves.
set timed_commands {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_max_delay
  set_false_path set_case_analysis set_driving_cell set_load set_input_delay set_output_delay sta::worst_slack_cmd}
set timed_procs {::set_port_budget ::at_mean_arrival ::clock_arrival::measure ::clock_arrival::latencies}
set call_starts {}
set totals {}

proc call_key {command} {
  set name [namespace tail [lindex $command 0]]
  switch -- $name {
    set_port_budget -
    at_mean_arrival {
      return "$name [lindex $command 1]"
    }
    measure -
    latencies -
    worst_slack_cmd {
      return $name
    }
    source {
      return "source [file tail [lindex $command end]]"
    }
  }
  return $name
}

proc call_entered {command op} {
  lappend ::call_starts [clock microseconds]
}

proc call_left {command code result op} {
  set seconds [expr {([clock microseconds] - [lindex $::call_starts end]) / 1e6}]
  set ::call_starts [lrange $::call_starts 0 end-1]
  set key [call_key $command]
  dict update ::totals $key entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] calls sum
    set entry [list [incr calls] [expr {$sum + $seconds}]]
  }
  if {$seconds >= 1.0} {
    puts [format "sdc_time: %s%s %.1f s" [string repeat "  " [llength $::call_starts]] $key $seconds]
  }
}

proc trace_call {command} {
  trace add execution $command enter call_entered
  trace add execution $command leave call_left
}

proc proc_defined {command code result op} {
  set name [uplevel 1 [list namespace which -command [lindex $command 1]]]
  if {$name in $::timed_procs} {
    trace_call $name
  }
}

foreach command $timed_commands {
  trace_call $command
}
trace_call source
trace add execution proc leave proc_defined

# Read the mode's constraints as sign-off reads them, on the built clock trees
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) SS
set read_start [clock milliseconds]
source $sdc_file
set read_seconds [expr {([clock milliseconds] - $read_start) / 1000.0}]
trace remove execution proc leave proc_defined
puts [format "sdc_time: %s read in %.1f s" $sdc_file $read_seconds]

# List the time by command, longest first
puts [format "%-28s %6s %9s" Command Calls Seconds]
foreach {key entry} [lsort -stride 2 -index {1 1} -real -decreasing $totals] {
  puts [format "%-28s %6d %9.1f" $key {*}$entry]
}

# Time the slack update that follows the read, and one more arrival measurement on valid timing
puts [format "sdc_time: worst slack after the read %.1f s" [expr {[lindex [time {sta::worst_slack_cmd max}] 0] / 1e6}]]
set link_clock [expr {$mode eq "COMPAT" ? "lclk_b" : ($mode eq "SHIFT" ? "scan_clk" : "lclk_a")}]
puts [format "sdc_time: at_mean_arrival %s again %.1f s" $link_clock [expr {[lindex [time {at_mean_arrival $link_clock}] 0] / 1e6}]]

# Time a path search from each of a few inputs and to each of a few outputs, when asked
if {[info exists ::env(SDC_PROBE_PORTS)]} {
  set count $::env(SDC_PROBE_PORTS)
  set inputs [lrange [get_ports {rx_data* wr_data*}] 0 [expr {$count - 1}]]
  set outputs [lrange [get_ports {tx_data* eg_data*}] 0 [expr {$count - 1}]]
  foreach {option ports} [list -from $inputs -to $outputs] {
    set seconds [lindex [time {
      foreach port $ports {
        find_timing_paths -path_delay min_max $option $port
      }
    }] 0]
    puts [format "sdc_time: path search %s one port %.2f s on average over %d ports" $option \
      [expr {$seconds / 1e6 / [llength $ports]}] [llength $ports]]
  }
}

# Write the constraints as the timer holds them
if {[info exists ::env(SDC_WRITE)]} {
  write_sdc -no_timestamp -digits 6 $::env(SDC_WRITE)
  puts "sdc_time: wrote $::env(SDC_WRITE)"
}
puts "sdc_time: done after [elapsed] s"
