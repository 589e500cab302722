# Caprera-MLS mode constraints

# Read one mode's constraints, and stop on any name that matches nothing
proc read_mode_sdc {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set log_text [sta::redirect_string_end]
  puts -nonewline $log_text
  if {$failed} {
    error "$file: $message"
  }
  stop_on_messages $log_text {{not found} {STA-[0-9]+.*no (pins|ports|cells|nets|clocks) match}} $file
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constrained {what} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log_text [sta::redirect_string_end]
  puts -nonewline $log_text
  stop_on_messages $log_text {{^Warning: }} $what
}

# Read a mode's constraints on a database whose clock trees are built
#
# In SHIFT the flow holds the scan enable at the scan flops alone. OpenSTA passes no rising edge
# through a clock gate whose test enable is held at 1, which would leave every gated register
# untimed and its shift paths unrepaired. The gates' test enables are then left out of timing, as
# the scan enable holds them in the mode's own constraints. Hold in SHIFT is timed on the scan
# inputs and from the ports alone, since the mode's constraints drop hold from every register to
# every functional D pin.
proc read_built_mode {mode} {
  set ::clock_tree_built 1
  read_mode_sdc constraints/[string tolower $mode].sdc
  if {$mode eq "SHIFT"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
    set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
  }
  check_constrained $mode
}

# Print the worst setup and hold slack and the setup TNS over both corners
proc report_slack_summary {stage mode} {
  sta::redirect_string_begin
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  set summary [string map {\n " "} [string trim [sta::redirect_string_end]]]
  puts "$stage: $mode, $summary"
}

# Write the worst paths of each corner to a report
proc write_mode_report {file} {
  set out [open $file w]
  close $out
  foreach corner {SS FF} {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format full_clock_expanded >> $file
    }
  }
}
