# Caprera-MLS timing ECO

source flow/platform.tcl
source flow/settings.tcl
source flow/settings_layout.tcl
source flow/modes.tcl
source flow/repair.tcl

# Read the technology, the cells and the SRAM with Liberty at every named corner, for scenes of
# several modes (define_mode_scenes)
#
# One session then holds each mode at each corner, so that a repair in one mode sees what it costs
# the others. The corners are defined by the scenes, after the database and the constraints.
proc read_platform_scenes {corners} {
  global tech_lef cell_lefs sram_lef sram_lib
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      foreach lib [cell_libs $vt $corner] {
        read_liberty $lib
      }
    }
  }
  read_liberty $sram_lib
}

# Define a scene named MODE_CORNER for each mode read by read_sdc -mode and each corner
proc define_mode_scenes {modes corners} {
  global sram_lib
  set scenes {}
  foreach corner $corners {
    set libs {}
    foreach vt {LVT RVT SLVT} {
      lappend libs {*}[cell_libs $vt $corner]
    }
    lappend libs $sram_lib
    foreach mode $modes {
      define_scene ${mode}_$corner -mode $mode -liberty $libs
      lappend scenes ${mode}_$corner
    }
  }
  return $scenes
}

# Read the written constraints of each mode into one session, then its scenes
proc read_written_modes {modes corners files} {
  set ::clock_tree_built 1
  foreach mode $modes file $files {
    sta::redirect_string_begin
    set failed [catch {read_sdc -mode $mode $file} message]
    set log_text [sta::redirect_string_end]
    puts -nonewline $log_text
    if {$failed} {
      error "$file: $message"
    }
    stop_on_messages $log_text {{not found} {STA-[0-9]+.*no (pins|ports|cells|nets|clocks) match}} $file
  }
  set scenes [define_mode_scenes $modes $corners]
  foreach mode $modes {
    set_mode $mode
    check_constrained $mode
  }
  return $scenes
}

set eco_threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : $route_threads}]
set_thread_count $eco_threads
set start [clock seconds]

# One SPEF file for each mode, since the closing reports run side by side
set eco_spef $flow_dir/eco_[string tolower [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne "" ? $::env(ECO_MODE) : "route"}]].spef
# The repair estimates the nets that it changes from placement. Routed along the kept guides, run
# r15's repairs lost up to 46 ps on 37 endpoints (FULL, SS) against the +4.9 ps that the repair had
# reached with a margin of 5 ps.
set eco_setup_margin 20
#
# Routed again, run r17's repairs lost up to 24 ps of hold at FF (SHIFT, 866 endpoints, from +1.0
# ps on the repair's estimates; FULL -9.4 ps on 125) with a margin of 5 ps.
set eco_hold_margin 15
# A margin in percent of the slew limit. Sign-off of run r17 read 62 pins over the 320 ps limit at
# SS, all but the two of the clock multiplexer's tie cells by up to 75 ps (23%), with 5%.
set eco_slew_margin 20
set shift_limit 2000
set eco_rounds 2

# Extract the routed nets and estimate the unrouted ones
#
# The clock tree names each buffer after its output net, and the SPEF reader takes the nodes of such
# a net for pins of the instance, which left 3,115 nets partly unannotated. Those nets are renamed
# first, as the fill stage would. The extraction rules hold one corner, which SS and FF share.
# read_spef drops every estimate, so the nets that an earlier repair left unrouted are estimated one
# by one after it. That needs one estimate of the whole design first, without which the estimator
# crashed. The extracted values are dropped from the database once written, so that no database
# written here carries them.
proc load_parasitics {} {
  global platform_dir eco_spef
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    estimate_parasitics -placement
  }
  if {![info exists ::extraction_corner]} {
    set ::extraction_corner X
    define_process_corner -ext_model_index 0 $::extraction_corner
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_spef
  foreach net [$block getNets] {
    $net destroyParasitics
  }
  foreach scene $::spef_scenes {
    read_spef -corner $scene $eco_spef
  }
  est::set_parasitics_src placement
  foreach name $unrouted {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  puts "eco: $renamed nets renamed apart from their instances, [llength $unrouted] unrouted nets estimated"
}

# The scenes that the extracted wires are read into: the corners, or each mode at each corner
set spef_scenes {SS FF}

# Print the worst slack and the failing endpoints of each check at each corner
#
# In a session of several modes the scenes are named MODE_CORNER, and prefix is MODE_.
proc report_corner_slack {stage mode {prefix ""}} {
  set figures {}
  set endpoints {}
  set total 0
  foreach corner {SS FF} {
    foreach {delay check} {max setup min hold} {
      set worst ""
      foreach path_end [find_timing_paths -path_delay $delay -scenes $prefix$corner -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_pin [get_full_name [get_property $path_end endpoint]]
        }
      }
      if {$worst ne "" && $worst < 0} {
        lappend endpoints "$corner $check $worst_pin"
      }
      set failing [llength [find_timing_paths -path_delay $delay -scenes $prefix$corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
      lappend figures [format "%s %s %s ps (%d failing)" $corner $check [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $failing]
      incr total $failing
    }
  }
  puts "eco: $stage, $mode, [join $figures {, }]"
  foreach endpoint $endpoints {
    puts "eco:   worst $endpoint"
  }
  return $total
}

# Print each repaired mode's figures, and return the failing endpoints of them all
proc report_modes_slack {stage} {
  global mode modes
  set total 0
  foreach each $modes {
    incr total [report_corner_slack $stage $each [expr {$mode eq "ALL" ? "${each}_" : ""}]]
  }
  return $total
}

# The constraints of one mode as written for the repair of all modes
proc mode_sdc_file {mode} {
  return $::flow_dir/eco_mode_[string tolower $mode].sdc
}

# Run one step of the stage in a session of its own, and return its log
proc run_step {step mode from} {
  global eco_threads
  set log [exec env ECO_STEP=$step ECO_MODE=$mode ECO_FROM=$from openroad -no_init -exit -threads $eco_threads flow/eco.tcl 2>@1]
  puts $log
  return $log
}

# Open a database in one mode, on its extracted wires
proc open_extracted {mode from} {
  global platform_dir clock_wire_layer
  read_platform {SS FF}
  read_db $from
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  read_built_mode $mode
  load_parasitics
}

# Report one mode on a database
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "report"} {
  set mode $::env(ECO_MODE)
  open_extracted $mode $::env(ECO_FROM)
  report_corner_slack "[file rootname [file tail $::env(ECO_FROM)]]" $mode
  write_mode_report $flow_dir/[file rootname [file tail $::env(ECO_FROM)]]_timing_[string tolower $mode].txt
  exit
}

# Write one mode's constraints on a database, for a session of several modes
#
# The port budgets count from the registers' mean clock arrival, which the constraints measure as
# they are read (set_port_budget), and that takes one mode in the session. The written file names
# the register at the mean as each budget's reference pin, so that a session of several modes
# reads every mode's budgets from the same registers, as the single-mode steps read them.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "sdc"} {
  set mode $::env(ECO_MODE)
  open_extracted $mode $::env(ECO_FROM)
  write_sdc -digits 4 -no_timestamp [mode_sdc_file $mode]
  puts "eco: wrote [mode_sdc_file $mode]"
  exit
}

# Repair one mode, or all modes together, on the routed parasitics
#
# Each mode is repaired in a session of its own, on the database that the last one wrote, and the
# wires of every net whose pins changed or moved are removed.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "repair"} {
  set mode $::env(ECO_MODE)
  if {$mode eq "ALL"} {
    set modes {FULL COMPAT SHIFT}
    read_platform_scenes {SS FF}
    read_db $::env(ECO_FROM)
    set spef_scenes [read_written_modes $modes {SS FF} [lmap each $modes {mode_sdc_file $each}]]
  } else {
    set modes [list $mode]
    read_platform {SS FF}
    read_db $::env(ECO_FROM)
  }
  set block [ord::get_db_block]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

  # Remove fillers
  set fillers [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getType}] CORE_SPACER]]
  if {$fillers > 0} {
    remove_fillers
    puts "eco: $fillers fillers removed"
  }

  if {$mode ne "ALL"} {
    read_built_mode $mode
  }
  load_parasitics
  report_modes_slack "before $mode repair"

  # Note each cell's master and place, and each routed net's pins
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set routed_pins [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
      dict set routed_pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
  }

  # Let the repair estimate from placement
  #
  # On a routed database the repair estimates the nets that it changes from global routes. Those
  # failed here (RSZ-0074, found route to 1 pins, expected 2) both with the route stage's guides and
  # after a new global route, and without global routes the repair crashed. The wire of the net at
  # the worst hold endpoint, which the repair buffers anyway, is removed first, so that the design
  # counts as unrouted and the changed nets are estimated from placement as in the earlier stages.
  if {[design_is_routed]} {
    set endpoint [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] endpoint]
    set net [[sta::sta_to_db_pin $endpoint] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "eco: wire of [$net getName] removed ahead of the repair"
  }

  # Repair slew and capacitance, then setup, then hold
  #
  # Run r12 missed the slew limit on 1,260 pins at SS, most by under 20 ps, on the extracted wires
  # that the global-route stage's repair could not see. SHIFT is repaired only together with the
  # other modes (ALL), and only while its misses are few: on run r09, whose scan clock reached the
  # lclk tree about 310 ps after the cclk tree at SS, 1,542 endpoints failed by up to 403 ps, and the
  # repair added 6,066 buffers and still left 745. The top-level session then keeps the database
  # of the mode before. Repaired alone after FULL (run r17), SHIFT put four hold buffers on the
  # input wr_valid into rd_ready, and FULL's setup went from -12.6 to -113.8 ps once routed. With
  # every mode at both corners in one session, the hold repair sees each mode's setup slack: from
  # run r17's COMPAT repair, two rounds ended FULL at -9.2 ps setup and every mode's hold at +0.8
  # ps or better on the repair's estimates (run r19). The slew repair there keeps each mode's case
  # analysis, since FULL and COMPAT repaired the held nets before.
  if {"SHIFT" in $modes} {
    set prefix [expr {$mode eq "ALL" ? "SHIFT_" : ""}]
    set failing [expr {max([llength [find_timing_paths -path_delay min -scenes ${prefix}SS -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]], [llength [find_timing_paths -path_delay min -scenes ${prefix}FF -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]])}]
    if {$failing >= $::shift_limit} {
      puts "eco: SHIFT left unrepaired, $failing hold endpoints failing"
      exit
    }
  }
  # Repair in rounds
  #
  # Each round is judged on the extracted wires of the nets that it left alone and estimates of the
  # others, and on run r12's database the first FULL round left 14 setup and 3 hold endpoints.
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {$mode eq "ALL"} {
      repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    } else {
      repair_design_unheld $mode -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    }
    if {$mode ne "SHIFT"} {
      repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    }
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use [get_lib_cells $hold_delay_cells]

    # Legalize only the new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Find the cells that changed
    set changed [dict create]
    set added 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells $name]} {
        incr added
        dict set changed $name 1
      } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        dict set changed $name 1
      }
    }
    set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
    puts "eco: $mode repair added $added cells, removed $removed and changed [expr {[dict size $changed] - $added}]"

    # Remove the wires of nets whose pins changed or moved
    set unrouted 0
    dict for {name pins} $routed_pins {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
      }
      set touched [expr {[lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]] ne $pins}]
      foreach pin $pins {
        if {$touched} {
          break
        }
        set touched [dict exists $changed [lindex $pin 0]]
      }
      if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
    puts "eco: wires of $unrouted nets removed"

    load_parasitics
    set failing [report_modes_slack "after $mode repair, round $round"]
    if {$failing == 0} {
      break
    }
  }
  write_db $flow_dir/eco_repair_[string tolower $mode].odb
  puts "eco: $mode repaired after [expr {[clock seconds] - $start}] s"
  exit
}

# Route the repaired design again along the route stage's guides
#
# A global route of the repaired database routes only the nets without wires and gives them guides;
# every other net keeps the guide that the global-route stage gave it (3,520 nets routed in 26 s on
# run r13, the other 170,410 guides unchanged). Keeping the wires as well failed: the detailed
# router ended its first pass with 8.4 million violations, broke net connectivity and crashed
# # (signal 11, 40 GB), and routing afresh after a new global route of the whole design (run r13)
# gave wires different enough to undo the repairs (FULL setup +4.9 ps on the repaired wires, -45.4
# ps after). Every wire is removed instead, and all nets are routed again along the kept guides,
# as the route stage routed them.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "route"} {
  read_platform {SS}
  read_db $::env(ECO_FROM)
  set block [ord::get_db_block]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $flow_dir/eco_congestion.rpt
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "eco: $unguided nets have no guide after the global route"
  }
  puts "eco: $unrouted nets routed globally after [expr {[clock seconds] - $start}] s"
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: wires of $removed nets removed, guides kept"
  detailed_route -output_drc $flow_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  puts "eco: detailed route done after [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"
  if {[drt::detailed_route_num_drvs] > 0} {
    error "eco: [drt::detailed_route_num_drvs] routing violations"
  }

  # Stop on antenna violations or unrouted nets
  set antenna_violations [check_antennas -report_file $flow_dir/eco_antennas.rpt]
  if {$antenna_violations > 0} {
    error "eco: $antenna_violations antenna violations"
  }
  if {![design_is_routed]} {
    error "eco: unrouted nets remain"
  }

  write_db $flow_dir/eco.odb
  puts "eco: routed after [expr {[clock seconds] - $start}] s"
  exit
}

# Repair FULL, then COMPAT, then every mode together
#
# This session only starts the others, so that it holds no database while the router runs. FULL
# and COMPAT are repaired alone first, since only a session of one mode can take back its case
# analysis for the slew repair. The repair of all modes reads each mode's constraints as written
# on the database before it, in sessions of their own side by side, and is left out when SHIFT
# misses hold on too many endpoints.
set from $flow_dir/route.odb
foreach mode {FULL COMPAT ALL} {
  if {$mode eq "ALL"} {
    set pipes {}
    foreach each {FULL COMPAT SHIFT} {
      file delete -force [mode_sdc_file $each]
      lappend pipes [open "|env ECO_STEP=sdc ECO_MODE=$each ECO_FROM=$from openroad -no_init -exit -threads 4 flow/eco.tcl 2>@1" r]
    }
    foreach pipe $pipes {
      puts [read $pipe]
      close $pipe
    }
    foreach each {FULL COMPAT SHIFT} {
      if {![file exists [mode_sdc_file $each]]} {
        error "eco: no constraints written for $each"
      }
    }
  }
  set repaired $flow_dir/eco_repair_[string tolower $mode].odb
  file delete -force $repaired
  set log [run_step repair $mode $from]
  if {![file exists $repaired]} {
    if {$mode ne "ALL"} {
      error "eco: the $mode repair wrote no database"
    }
    puts "eco: the repair of all modes was left out"
    continue
  }
  set from $repaired
}

# Route the changes
run_step route {} $from

# Report every mode on the routed database, side by side
set pipes {}
foreach mode {FULL COMPAT SHIFT} {
  lappend pipes [open "|env ECO_STEP=report ECO_MODE=$mode ECO_FROM=$flow_dir/eco.odb openroad -no_init -exit -threads 4 flow/eco.tcl 2>@1" r]
}
foreach pipe $pipes {
  puts [read $pipe]
  close $pipe
}
puts "eco: wrote $flow_dir/eco.odb after [expr {[clock seconds] - $start}] s"
