# Caprera-MLS repair of nets that case analysis holds

# Repair slew, capacitance and fanout with no case analysis
#
# Nets that a mode holds constant get no repair under that mode's case analysis, and every mode
# holds scan_mode: in run r13 the net from that port to the lclk test multiplexer's select reached
# 758 ps at SS against the 320 ps limit, and the link clock multiplexer's resets and the clock-gate
# test enables also missed it. The set_case_analysis commands of the mode's constraints are taken
# back for the repair and given again after it; in SHIFT the flow holds the scan flops' enables in
# place of scan_en (read_built_mode), and those are taken back and given again as well.
proc repair_design_unheld {mode args} {
  set held {}
  set file [open constraints/[string tolower $mode].sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_case_analysis\s+\S+\s+(.+)$} $line -> objects]} {
      lappend held $line $objects
    }
  }
  close $file
  if {[llength $held] == 0} {
    error "repair_design_unheld: the constraints of $mode hold nothing by case analysis"
  }
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  if {$mode eq "SHIFT"} {
    unset_case_analysis $scan_enables
  }
  foreach {line objects} $held {
    if {$mode ne "SHIFT" || ![string match {*scan_en\]*} $objects]} {
      uplevel #0 [list eval unset_case_analysis $objects]
    }
  }
  repair_design {*}$args
  foreach {line objects} $held {
    uplevel #0 $line
  }
  if {$mode eq "SHIFT"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
  }
}
