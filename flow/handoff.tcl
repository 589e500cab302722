# Caprera-MLS hand-off views

source flow/platform.tcl
source flow/settings.tcl
source flow/modes.tcl
source flow/handoff_lib.tcl
set start [clock seconds]

set view $::env(HANDOFF_VIEW)
set odb_file $::env(HANDOFF_ODB)
set out_dir $::env(HANDOFF_DIR)
set fault [expr {[info exists ::env(FAULT)] && $::env(FAULT) eq "1"}]
set block_name caprera_mls
set label $view
if {![file exists $odb_file]} {
  puts "handoff: FAIL $view, $odb_file does not exist"
  exit 1
}
puts "handoff: $view from $odb_file"

# Silence the kit's warnings about timing groups on output pins
suppress_message STA 1212

switch $view {
  lef {
    read_db $odb_file
    set lef_file $out_dir/$block_name.lef
    file delete $lef_file

    # Write the abstract
    #
    # The stock obstructions are kept: -bloat_occupied_layers would obstruct M8, M9 and Pad over the
    # whole block, because the keep-out blockage occupies them, and the chip could not cross the block
    # above M7.
    write_abstract_lef $lef_file

    # Obstruct the block's own blockages
    #
    # On a routed database the abstract obstructs each shape on its own, and the keep-out, which
    # holds no shape, was left open on M2 to M7.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage_text ""
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
      append blockage_text "    LAYER [[$box getTechLayer] getName] ;\n     RECT  [join $corners { }] ;\n"
    }
    set in [open $lef_file]
    set text [read $in]
    close $in
    if {[regsub {\n  OBS\n} $text "\n  OBS\n$blockage_text" text] != 1} {
      puts "handoff: FAIL lef, $lef_file has no single OBS section"
      exit 1
    }
    set out [open $lef_file w]
    puts -nonewline $out $text
    close $out

    # Check pins, supplies and obstructions against the block
    set top_level [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        lappend layers [$layer getName]
      }
    }
    if {[check_written $lef_file]} {
      set checked [checked_file $lef_file {
        regsub {PIN \S+\n} [regsub {(OBS.*LAYER M9) ;} $text {\1_fault ;}] "PIN u_fault/A\n"
      }]
      view_summary $checked [check_lef $checked $layers]
    }
  }

  netlist {
    read_db $odb_file
    set block [ord::get_db_block]
    set netlist $out_dir/$block_name.v
    set power_netlist $out_dir/${block_name}_pg.v
    file delete $netlist $power_netlist

    # Find the cells without a signal pin (taps, fill), which the netlist without supplies leaves out
    set physical_only [dict create]
    set physical_count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
      }]
      if {![llength $signals]} {
        dict set physical_only [$master getName] 1
        incr physical_count
      }
    }
    puts "handoff: $physical_count cells without a signal pin, of [join [dict keys $physical_only] {, }]"

    # Write the netlist without supplies, and the one with them
    write_verilog -remove_cells [dict keys $physical_only] $netlist
    write_verilog -include_pwr_gnd $power_netlist

    # Check ports and instance counts
    set instances [llength [$block getInsts]]
    if {[check_written $netlist]} {
      set checked [checked_file $netlist {
        regsub -line {^ input (\S+);} [regsub -line {^ ([A-Za-z_]\S* +\S+ *\()} $text {//\1}] { input \1_fault;}
      }]
      view_summary $checked [check_netlist $checked [block_ports signal] [expr {$instances - $physical_count}]]
    }
    if {[check_written $power_netlist]} {
      view_summary $power_netlist [check_netlist $power_netlist [block_ports all] $instances]
    }
  }

  liberty {
    set corner [string toupper $::env(HANDOFF_CORNER)]
    set corner_name [string tolower $corner]
    set label "liberty $corner_name"
    read_platform [list $corner]
    read_db $odb_file
    set spef_file $out_dir/${block_name}_$corner_name.spef
    set library ${block_name}_full_$corner_name
    set lib_file $out_dir/$library.lib
    file delete $spef_file $lib_file

    # Annotate the parasitics and write them out
    set nets [load_parasitics $spef_file]

    # Read FULL with propagated clocks and without input drivers
    set ::clock_tree_built 1
    set ::timing_model_session 1
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_mode_sdc constraints/full.sdc

    # Read the parasitics again, since the port loads of the SDC do not reach nets that the timer has already reduced
    read_spef $spef_file

    # Write the timing model of this corner alone
    write_timing_model -library_name $library -cell_name $block_name $lib_file

    # Check the parasitics and the model
    if {[check_written $spef_file]} {
      set checked [checked_file $spef_file {string range $text 0 2047}]
      view_summary $checked "[check_spef $checked $block_name $nets] nets"
    }
    if {[check_written $lib_file]} {
      set checked [checked_file $lib_file {regsub {pin\("([^"]+)"\)} $text {pin("\1_fault")}}]
      set parsed [check_liberty $checked $library $block_name]
      if {$parsed ne ""} {
        set counts [dict get $parsed counts]
        set slowest [slowest_output $parsed]
        set text [format "%d cell, %d pins (%d constant), %d setup, %d hold, %d clock-to-output arcs" \
          [llength [dict get $parsed cells]] [dict size [dict get $parsed pins]] [dict get $counts constant] \
          [dict get $counts setup] [dict get $counts hold] [dict get $counts clock_to_output]]
        view_summary $checked [format "%s, slowest output %.1f ps" $text $slowest]

        # Check that the fast model is faster than the slow one, which a session of two corners would spoil
        if {$corner eq "FF"} {
          set slow_file [expr {$fault ? $checked : "$out_dir/${block_name}_full_ss.lib"}]
          if {![file exists $slow_file]} {
            view_problem "$slow_file is missing, so the corners cannot be compared"
          } else {
            set slow [slowest_output [parse_liberty $slow_file]]
            puts [format "handoff: slowest clock to output %.1f ps at FF, %.1f ps at SS" $slowest $slow]
            if {$slow eq "" || $slowest eq "" || $slowest >= $slow} {
              view_problem "the FF model is not faster than the SS model ($slowest against $slow ps)"
            }
          }
        }
      }
    }
  }

  sdc {
    set mode [string toupper $::env(HANDOFF_MODE)]
    set mode_name [string tolower $mode]
    set label "sdc $mode_name"
    read_platform {SS FF}
    read_db $odb_file
    set sdc_file $out_dir/${block_name}_$mode_name.sdc
    file delete $sdc_file

    # Annotate both corners, so that each port budget counts from the mean register at both
    foreach corner {SS FF} {
      set spef_file $out_dir/${block_name}_[string tolower $corner].spef
      if {![file exists $spef_file]} {
        puts "handoff: FAIL $label, $spef_file is missing"
        exit 1
      }
      read_spef -corner $corner $spef_file
    }

    # Read the mode on the built trees and write it out resolved
    set ::clock_tree_built 1
    read_mode_sdc constraints/$mode_name.sdc
    write_sdc -no_timestamp $sdc_file

    # Check clocks and port delays
    set exempt {crst_n lrst_n}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend exempt [get_full_name $source]
      }
    }
    if {[check_written $sdc_file]} {
      set checked [checked_file $sdc_file {
        regexp {set_output_delay [^\n]*\[get_ports \{([^\}]+)\}\]\n} $text -> dropped
        join [lmap line [split $text \n] {
          if {[string match "set_output_delay *" $line] && [string first "\{$dropped\}\]" $line] >= 0} continue
          set line
        }] \n
      }]
      view_summary $checked [check_sdc $checked [all_clocks] $exempt]
    }
  }

  default {
    puts "handoff: FAIL, unknown view '$view'"
    exit 1
  }
}

finish_session $label $start
