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
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lef_file $out_dir/$block_name.lef
    file delete $lef_file

    # Lift the keep-out blockages in this session
    #
    # They occupy every layer up to Pad, and the bloat below would then obstruct M8 and M9 over the
    # whole block, which the chip must be able to cross. They are written back as plain rectangles.
    set keepout_text ""
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $dbu}]
      }]
      append keepout_text "    LAYER [[$box getTechLayer] getName] ;\n     RECT  [join $corners { }] ;\n"
      odb::dbObstruction_destroy $obstruction
    }

    # Obstruct every layer that the block occupies over its whole outline
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Obstruct the keep-out on every layer of its blockage
    set text [read_text $lef_file]
    if {[regsub "\n  END\nEND $block_name\n" $text "\n$keepout_text  END\nEND $block_name\n" text] != 1} {
      puts "handoff: FAIL lef, $lef_file has no single end of its OBS section"
      exit 1
    }
    write_text $lef_file $text
    check_written $lef_file
    puts "handoff: wrote $lef_file, [regexp -all {LAYER} $keepout_text] keep-out rectangles"
  }

  netlist {
    read_db $odb_file
    set block [ord::get_db_block]
    set netlist $out_dir/$block_name.v
    set sim_netlist $out_dir/${block_name}_sim.v
    file delete $netlist $sim_netlist

    # Count the fill, decap and tap cells, which the netlist for simulation leaves out
    set physical_masters [dict create]
    set kinds [dict create fill 0 decap 0 tap 0]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set kind [physical_kind $master]
      if {$kind ne ""} {
        dict set physical_masters [$master getName] 1
        dict incr kinds $kind
      }
    }
    set physical_count [tcl::mathop::+ {*}[dict values $kinds]]
    puts "handoff: $physical_count physical cells ([join [lmap {kind count} $kinds {list $count $kind}] {, }])"

    # Write the routed netlist with supplies, and the one for simulation
    write_verilog -include_pwr_gnd $netlist
    write_verilog -remove_cells [dict keys $physical_masters] $sim_netlist

    # Check ports and instance counts against the block
    set instances [llength [$block getInsts]]
    if {[check_written $netlist]} {
      view_summary $netlist [check_netlist $netlist [block_ports all] $instances {}]
    }
    if {[check_written $sim_netlist]} {
      set checked [checked_file $sim_netlist {
        regsub -line {^ input (\S+);} [regsub -line {^ ([A-Za-z_]\S* +\S+ *\()} $text {//\1}] { input \1_fault;}
      }]
      view_summary $checked [check_netlist $checked [block_ports signal] [expr {$instances - $physical_count}] \
        [dict keys $physical_masters]]
    }
  }

  liberty {
    set corner [string toupper $::env(HANDOFF_CORNER)]
    set mode [string toupper $::env(HANDOFF_MODE)]
    set corner_name [string tolower $corner]
    set mode_name [string tolower $mode]
    set label "liberty $mode_name $corner_name"
    read_platform [list $corner]
    read_db $odb_file
    set spef_file $out_dir/${block_name}_$corner_name.spef
    set library ${block_name}_${mode_name}_$corner_name
    set lib_file $out_dir/$library.lib
    file delete $lib_file

    # Extract in the FULL session of each corner; COMPAT reads that extraction
    if {$mode eq "FULL"} {
      file delete $spef_file
      set nets [extract_routed $spef_file]
    } elseif {![file exists $spef_file]} {
      puts "handoff: FAIL $label, $spef_file is missing, so the FULL session of this corner must run first"
      exit 1
    } else {
      read_spef $spef_file
    }

    # Read the mode with propagated clocks and without input drivers
    set ::clock_tree_built 1
    set ::timing_model_session 1
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_mode_sdc constraints/$mode_name.sdc

    # Read the parasitics again, since the port loads of the SDC do not reach nets that the timer has already reduced
    read_spef $spef_file

    # Write the timing model of this mode and corner alone
    write_timing_model -library_name $library -cell_name $block_name $lib_file

    # Check the parasitics
    if {$mode eq "FULL" && [check_written $spef_file]} {
      set checked [checked_file $spef_file {string range $text 0 2047}]
      view_summary $checked "[check_spef $checked $block_name $nets] nets"
    }

    # Check the model's pins, then a few of its arcs against the block's own timing
    if {[check_written $lib_file]} {
      set checked [checked_file $lib_file {damage_liberty $text}]
      set parsed [check_liberty $checked $library $block_name]
      if {$parsed ne ""} {
        set counts [dict get $parsed counts]
        set arcs [compare_arcs $parsed]
        view_summary $checked [format "%d pins (%d constant), %d setup, %d hold, %d clock-to-output arcs, %d compared" \
          [dict size [dict get $parsed pins]] [dict get $counts constant] [dict get $counts setup] \
          [dict get $counts hold] [dict get $counts clock_to_output] $arcs]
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
