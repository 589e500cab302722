# Caprera-MLS timing ECO

source flow/platform.tcl
source flow/settings.tcl
source flow/settings_layout.tcl
source flow/modes.tcl
source flow/repair.tcl
set eco_threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : $route_threads}]
set_thread_count $eco_threads
set start [clock seconds]

# One SPEF file for each mode, since the closing reports run side by side
set eco_spef $flow_dir/eco_[string tolower [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne "" ? $::env(ECO_MODE) : "route"}]].spef
# The repair estimates the nets that it changes from placement. Routed along the kept guides, run
# r15's repairs lost up to 46 ps on 37 endpoints (FULL, SS) against the +4.9 ps that the repair had
# reached with a margin of 5 ps.
set eco_setup_margin 20
set eco_hold_margin 5
set eco_slew_margin 5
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
  foreach corner {SS FF} {
    read_spef -corner $corner $eco_spef
  }
  est::set_parasitics_src placement
  foreach name $unrouted {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  puts "eco: $renamed nets renamed apart from their instances, [llength $unrouted] unrouted nets estimated"
}

# Print the worst slack and the failing endpoints of each check at each corner
proc report_corner_slack {stage mode} {
  set figures {}
  set endpoints {}
  set total 0
  foreach corner {SS FF} {
    foreach {delay check} {max setup min hold} {
      set worst ""
      foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_pin [get_full_name [get_property $path_end endpoint]]
        }
      }
      if {$worst ne "" && $worst < 0} {
        lappend endpoints "$corner $check $worst_pin"
      }
      set failing [llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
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

# Run one step of the stage in a session of its own, and return its log
proc run_step {step mode from} {
  global eco_threads
  set log [exec env ECO_STEP=$step ECO_MODE=$mode ECO_FROM=$from openroad -no_init -exit -threads $eco_threads flow/eco.tcl 2>@1]
  puts $log
  return $log
}

# Report one mode on a database
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "report"} {
  set mode $::env(ECO_MODE)
  read_platform {SS FF}
  read_db $::env(ECO_FROM)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  read_built_mode $mode
  load_parasitics
  report_corner_slack "[file rootname [file tail $::env(ECO_FROM)]]" $mode
  write_mode_report $flow_dir/[file rootname [file tail $::env(ECO_FROM)]]_timing_[string tolower $mode].txt
  exit
}

# Repair one mode on the routed parasitics
#
# Each mode is repaired in a session of its own, on the database that the last one wrote, and the
# wires of every net whose pins changed or moved are removed.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "repair"} {
  set mode $::env(ECO_MODE)
  read_platform {SS FF}
  read_db $::env(ECO_FROM)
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

  read_built_mode $mode
  load_parasitics
  report_corner_slack "before $mode repair" $mode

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
  # that the global-route stage's repair could not see. SHIFT is repaired for hold alone, as in the
  # clock tree stage, and only while its misses are few: on run r09, whose scan clock reached the
  # lclk tree about 310 ps after the cclk tree at SS, 1,542 endpoints failed by up to 403 ps, and the
  # repair added 6,066 buffers and still left 745. The top-level session then keeps the database
  # of the mode before.
  if {$mode eq "SHIFT"} {
    set failing [expr {max([llength [find_timing_paths -path_delay min -scenes SS -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]], [llength [find_timing_paths -path_delay min -scenes FF -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]])}]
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
    repair_design_unheld $mode -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    if {$mode ne "SHIFT"} {
      repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    }
    repair_timing -hold -hold_margin $eco_hold_margin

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
    set failing [report_corner_slack "after $mode repair, round $round" $mode]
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

# Repair each mode
#
# This session only starts the others, so that it holds no database while the router runs. The
# SHIFT repair is kept only when it closes SHIFT hold at both corners.
set from $flow_dir/route.odb
foreach mode {FULL COMPAT SHIFT} {
  set repaired $flow_dir/eco_repair_[string tolower $mode].odb
  file delete -force $repaired
  set log [run_step repair $mode $from]
  if {![file exists $repaired]} {
    if {$mode ne "SHIFT"} {
      error "eco: the $mode repair wrote no database"
    }
    continue
  }
  set last_round [lindex [regexp -all -inline -line {^eco: after SHIFT repair, .*$} $log] end]
  if {$mode eq "SHIFT" && ![regexp {after SHIFT repair, round \d, SHIFT, SS setup \S+ ps \(\d+ failing\), SS hold \S+ ps \(0 failing\), FF setup \S+ ps \(\d+ failing\), FF hold \S+ ps \(0 failing\)} $last_round]} {
    puts "eco: SHIFT repair left hold misses and is not kept"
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
