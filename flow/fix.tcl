# Caprera-MLS routed fix: repair what the ECO stage's route left, and route only what changed
#
# The ECO stage repairs on the routed extraction, estimating from placement each net that it
# touches, and then routes every net again along the kept guides. That lost 31 ps (run r30) and
# 55 ps (run r31) of FULL setup against its estimates: run r31's worst path, the register port's
# read multiplexer, carried BUFx2, AO21x1 and AND5x1 cells at 188 to 264 ps of slew on routed
# wires that the estimates had put shorter. This stage repairs the residue on the whole extraction
# of the ECO stage's database, in one session of every mode at SS and FF, so that its estimates
# cover only the few nets that it changes, and then routes the design again along the guides.
#
# The procedures that read the platform, the written constraints and the extraction are those of
# the ECO stage, read from flow/eco.tcl without running its steps.

source flow/platform.tcl
source flow/settings.tcl
source flow/settings_layout.tcl
source flow/modes.tcl
source flow/repair.tcl

# Define each procedure of a script without running its other commands
proc source_procs {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set command ""
  set defined 0
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*proc\s} $command]} {
      uplevel #0 $command
      incr defined
    }
    set command ""
  }
  if {$command ne ""} {
    error "source_procs: $file ends inside a command"
  }
  return $defined
}
foreach name {read_platform_scenes define_mode_scenes read_written_modes load_parasitics report_corner_slack report_modes_slack mode_sdc_file} {
  if {[info procs $name] ne ""} {
    error "fix: $name is defined before flow/eco.tcl is read"
  }
}
source_procs flow/eco.tcl
foreach name {read_platform_scenes define_mode_scenes read_written_modes load_parasitics report_corner_slack report_modes_slack mode_sdc_file} {
  if {[info procs $name] eq ""} {
    error "fix: flow/eco.tcl defines no procedure $name"
  }
}

set fix_threads [expr {[info exists ::env(FIX_THREADS)] ? $::env(FIX_THREADS) : $route_threads}]
set_thread_count $fix_threads
set start [clock seconds]
set eco_spef $flow_dir/fix_[string tolower [expr {[info exists ::env(FIX_STEP)] ? $::env(FIX_STEP) : "top"}]].spef
set spef_scenes {SS FF}
set modes {FULL COMPAT SHIFT}
# Every mode in one session: report_modes_slack then names the scenes MODE_CORNER
set mode ALL
set fix_from [expr {[info exists ::env(FIX_FROM)] ? $::env(FIX_FROM) : "$flow_dir/eco.odb"}]
set fix_repaired $flow_dir/fix_repair.odb
set fix_to [expr {[info exists ::env(FIX_TO)] ? $::env(FIX_TO) : "$flow_dir/fix.odb"}]
set fix_round [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]

# Margins on the whole extraction. The changed nets are estimated from placement, and every net is
# routed again afterwards. With a setup margin of 10 ps, run r33's second trial reached COMPAT
# -4.4 ps on its estimates and -19.5 ps routed, at the register port's read multiplexer, whose
# long wires came out slower once routed again; FF hold went from +9.3 to +9.1 ps. Run r30's ECO
# lost 7.3 ps of hold from its estimates with every net routed again.
set fix_setup_margin 25
set fix_hold_margin 5
# Percent of the slew limit: run r31's sign-off found one pin 4.9 ps (1.5%) over 320 ps at SS
set fix_slew_margin 5
# Useful skew: a register whose data input still misses the setup margin after the first repair
# gets up to this many buffers ahead of its clock pin, each only while the worst path that the
# register launches stays better than its data input by more than one step (so that the worse of
# the two gains) and its data input keeps the hold margin, in every mode at SS and FF.
# Run r31's FULL misses that the repair could not mend were first_valid_q into fetch_slot_q and
# the descriptor registers: 870 ps of SLVT logic, captured 55 ps earlier than launched. There the
# registers' own launched paths had 18.7 to 32.8 ps (run r33), under the setup margin and one
# step, so a rule that held those to the margin put no buffer in.
set fix_skew_buffer BUFx2_ASAP7_75t_SL
set fix_skew_depth 3
# A bound on what one such buffer beside its register takes from the paths that the register
# launches and from its hold, in ps at any corner, so that a buffer goes in only where hold keeps
# its margin and the launched paths stay no worse than the data input after it (remove_buffers
# cannot take one back: on a tree database it stripped the whole lclk tree). On run r31's ECO
# database, six such buffers took 13.1 to 15.0 ps from launch and 7.7 to 9.4 ps from hold (run
# r33).
set fix_skew_step 16
# A delayed register stays this far inside its tree's insertion limit at SS (specification, section
# Clock trees), or inside the tree's latest register where the tree already misses its limit, so
# that useful skew never makes a tree's latest register later. The limits are keyed
# by the root cell of each tree, since the clocks that a pin carries depend on the mode.
set fix_skew_insertion_limits {u_cclk_test_mux.u_ao 350 u_lclk_test_mux.u_ao 420}
set fix_skew_insertion_margin 5
# Passes over the registers that still miss setup, since delaying one register's clock gives the
# registers that launch into it room to be delayed as well
set fix_skew_passes 3

# The functional data inputs of a register: every input but its clock and scan pins
proc data_inputs {register} {
  return [get_pins -of_objects $register -filter "direction == input && !is_register_clock && name != SE && name != SI"]
}

# Whether a register sits at a port. The port budgets count from the tree's mean arrival, so a
# register at a port gets a skew buffer only where that brings it no later than the mean
# (tree_mean). A port's pin has no hierarchy separator in its name.
proc at_port {register} {
  foreach pin [data_inputs $register] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[string first / [get_full_name $start]] < 0} {
        return 1
      }
    }
  }
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[string first / [get_full_name $end]] < 0} {
        return 1
      }
    }
  }
  return 0
}

# The root cell of the tree that clocks a register pin, followed back from the pin through the
# drivers' clock or buffer inputs; empty where no listed root is reached
proc clock_root {clock_pin} {
  global fix_skew_insertion_limits
  set iterm [sta::sta_to_db_pin $clock_pin]
  for {set level 0} {$level < 64} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach each [$net getITerms] {
      if {[$each isOutputSignal]} {
        set driver $each
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $fix_skew_insertion_limits [$inst getName]]} {
      return [$inst getName]
    }
    set iterm ""
    foreach name {CLK A} {
      set each [$inst findITerm $name]
      if {$each ne "NULL" && [$each getNet] ne "NULL"} {
        set iterm $each
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# The clock's late arrival at a register's clock pin in FULL at SS, with the constraints' derate:
# the capture clock's delay on the register's worst hold path there, which uses the late clock;
# empty where no hold path ends at it. A pin's own arrival property is the latest over every scene
# of the session, and SHIFT's scan clock reaches the lclk tree's registers at 551 to 565 ps (run
# r33, fourth trial). A query from the register (find_timing_paths -from) searched the whole design
# again for each call and did not end in 20 minutes.
proc full_ss_arrival {register} {
  set path_ends [find_timing_paths -path_delay min -to [data_inputs $register] -scenes FULL_SS -group_path_count 1]
  if {[llength $path_ends] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $path_ends 0] target_clk_delay]]
}

# The mean and the latest arrival in FULL at SS over the registers of the tree with the given root
# cell, worked out once for every tree. In run r34 a sample of every 64th register put the lclk
# tree's latest at 432.2 ps against 438.7 ps for the whole tree, which held fetch_slot_q[2] back.
proc tree_mean {root} {
  if {![info exists ::fix_tree_means]} {
    set started [clock seconds]
    set sums [dict create]
    foreach register [all_registers -edge_triggered] {
      set clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock"]
      if {[llength $clock_pin] != 1} {
        continue
      }
      set each [clock_root $clock_pin]
      if {$each eq ""} {
        continue
      }
      set arrival [full_ss_arrival $register]
      if {$arrival eq ""} {
        continue
      }
      dict lappend sums $each $arrival
    }
    set ::fix_tree_means [dict create]
    dict for {each arrivals} $sums {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set latest [tcl::mathfunc::max {*}$arrivals]
      dict set ::fix_tree_means $each [list $mean $latest]
      puts [format "fix: skew: tree %s arrival in FULL at SS over %d registers: mean %.1f ps, latest %.1f ps (%d s)" $each [llength $arrivals] $mean $latest [expr {[clock seconds] - $started}]]
    }
  }
  if {![dict exists $::fix_tree_means $root]} {
    error "fix: skew: no register of the tree at $root"
  }
  return [dict get $::fix_tree_means $root]
}

# Worst slack of the paths through a pin, over every scene; a large figure when there is none
proc worst_slack {delay args} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Delay the clock of each register whose data input misses setup, where its other paths allow
proc skew_failing_registers {} {
  global fix_skew_buffer fix_skew_depth fix_skew_step fix_skew_passes fix_setup_margin fix_hold_margin
  global fix_skew_insertion_limits fix_skew_insertion_margin
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inserted 0
  global fix_skew_depths
  set depths $fix_skew_depths
  for {set pass 1} {$pass <= $fix_skew_passes} {incr pass} {
    set registers {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $fix_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
      # An output port's endpoint has no hierarchy separator
      set endpoint [get_property $path_end endpoint]
      if {[string first / [get_full_name $endpoint]] < 0} {
        continue
      }
      set register [get_cells -of_objects $endpoint]
      if {[get_full_name $register] ni [lmap each $registers {get_full_name $each}]} {
        lappend registers $register
      }
    }
    set inserted_pass 0
    foreach register $registers {
      set name [get_full_name $register]
      set clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock"]
      if {[llength $clock_pin] != 1} {
        if {$pass == 1} {
          puts "fix: skew: $name left alone (no single clock pin)"
        }
        continue
      }
      set port [at_port $register]
      set data_pins [data_inputs $register]
      set output_pins [get_pins -of_objects $register -filter "direction == output"]
      set depth [expr {[dict exists $depths $name] ? [dict get $depths $name] : 0}]
      while {$depth < $fix_skew_depth} {
        set setup_in [worst_slack max -to $data_pins]
        if {$setup_in >= $fix_setup_margin} {
          break
        }
        set setup_out [worst_slack max -from $output_pins]
        set hold_in [worst_slack min -to $data_pins]
        set arrival [full_ss_arrival $register]
        if {$arrival eq ""} {
          puts "fix: skew: $name left alone (no hold path ends at it in FULL at SS)"
          break
        }
        set clock [clock_root $clock_pin]
        if {$clock eq ""} {
          puts "fix: skew: $name left alone (no tree root found behind its clock pin)"
          break
        }
        lassign [tree_mean $clock] mean tree_latest
        set latest [expr {max([dict get $fix_skew_insertion_limits $clock], $tree_latest) - $fix_skew_insertion_margin - $fix_skew_step}]
        if {$port} {
          set latest [expr {min($latest, $mean - $fix_skew_step)}]
        }
        if {$setup_out - $fix_skew_step <= $setup_in || $hold_in < $fix_hold_margin + $fix_skew_step || $arrival > $latest} {
          puts [format "fix: skew: pass %d, %s%s stays at %d buffers (data in %.1f ps, launch %.1f ps, hold %.1f ps, %s arrival %.1f ps, latest %.1f ps)" $pass $name [expr {$port ? " (at a port)" : ""}] $depth $setup_in $setup_out $hold_in $clock $arrival $latest]
          break
        }
        incr depth
        set buffer_name "fix${::fix_round}_skew_${depth}_[llength [$block getInsts]]"
        lassign [[sta::sta_to_db_inst $register] getLocation] x y
        insert_buffer -buffer_cell $fix_skew_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name $buffer_name -net_name ${buffer_name}_net
        incr inserted_pass
        puts [format "fix: skew: pass %d, %s clock buffer %d: data in %.1f to %.1f ps, launch %.1f to %.1f ps, hold %.1f to %.1f ps" $pass $name $depth \
          $setup_in [worst_slack max -to $data_pins] $setup_out [worst_slack max -from $output_pins] $hold_in [worst_slack min -to $data_pins]]
      }
      dict set depths $name $depth
    }
    incr inserted $inserted_pass
    if {$inserted_pass == 0} {
      break
    }
  }
  set fix_skew_depths $depths
  puts "fix: skew: $inserted clock buffers ahead of [dict size $depths] registers that missed the setup margin"
}

# Swap the hold cells on paths that miss the setup margin for smaller ones, while every hold
# through them keeps the hold margin (run r33's second trial lost 0.2 ps of FF hold once routed
# again)
#
# The ECO stage buffers hold with a margin of 15 ps, so its delay cells can hold a path back by
# more than the hold margin needs. On run r33's repair the COMPAT miss at rd_ready ran from the
# rd_valid input through two HB4xp67 cells of 104 and 136 ps at SS, which the setup repair cannot
# resize while the HB cells are barred.
proc trim_hold_cells {} {
  global fix_hold_margin fix_setup_margin
  # Name the cells first: a path's points do not outlive a change of the netlist
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $fix_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^HB[2-4]xp67_} [get_property $cell ref_name]] && [get_full_name $cell] ni $names} {
        lappend names [get_full_name $cell]
      }
    }
  }
  set trimmed 0
  foreach name $names {
    set cell [get_cells $name]
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    if {![regexp {^HB([2-4])xp67_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> size flavor]} {
      error "fix: trim: $name is [get_property $cell ref_name], no HB2 to HB4 cell"
    }
    for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
      set was [get_property $cell ref_name]
      set setup_before [worst_slack max -through $pin]
      replace_cell $cell HB${smaller}xp67_ASAP7_75t_$flavor
      set hold_after [worst_slack min -through $pin]
      if {$hold_after < $fix_hold_margin} {
        replace_cell $cell $was
        break
      }
      incr trimmed
      puts [format "fix: trim: %s %s to HB%dxp67: setup %.1f to %.1f ps, hold %.1f ps" $name $was $smaller \
        $setup_before [worst_slack max -through $pin] $hold_after]
    }
  }
  puts "fix: trim: $trimmed hold cells made smaller"
}

# Repair every mode at SS and FF on the whole extraction
if {[info exists ::env(FIX_STEP)] && $::env(FIX_STEP) eq "repair"} {
  read_platform_scenes {SS FF}
  read_db $fix_from
  set spef_scenes [read_written_modes $modes {SS FF} [lmap each $modes {mode_sdc_file $each}]]
  set block [ord::get_db_block]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  if {![design_is_routed]} {
    error "fix: $fix_from is not routed"
  }
  load_parasitics
  report_modes_slack "fix before repair"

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

  # Let the repair estimate from placement, as the ECO stage's does: on a routed database the
  # repair estimates the nets that it changes from global routes, which failed there (RSZ-0074).
  # The wire of the net into the worst setup endpoint is removed first, so that the design counts
  # as unrouted; that net keeps its extracted values until the repair changes it.
  set endpoint [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] endpoint]
  set net [[sta::sta_to_db_pin $endpoint] getNet]
  odb::dbWire_destroy [$net getWire]
  puts "fix: wire of [$net getName] removed ahead of the repair"

  # Slew and capacitance with each mode's case analysis, then setup, then hold
  # Useful skew first, while every net still has its extracted wire: in run r33 the setup repair
  # had changed the register port's read multiplexer and estimated it at +23.5 ps (COMPAT,
  # reg_rdata[5]), and routed it read -33.2 ps, so no register on it was left for the skew step
  set fix_skew_depths [dict create]
  repair_design -slew_margin $fix_slew_margin -cap_margin $fix_slew_margin
  skew_failing_registers
  repair_timing -setup -setup_margin $fix_setup_margin -repair_tns 100
  trim_hold_cells
  skew_failing_registers
  repair_timing -setup -setup_margin $fix_setup_margin -repair_tns 100
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $fix_hold_margin -setup_margin $fix_setup_margin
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
  puts "fix: repair added $added cells, removed $removed and changed [expr {[dict size $changed] - $added}]"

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
  puts "fix: wires of $unrouted nets removed"
  load_parasitics
  report_modes_slack "fix after repair"
  write_db $fix_repaired
  puts "fix: repaired after [expr {[clock seconds] - $start}] s"
  exit
}

# Route the changed nets again along new guides, and every other net along its kept guide
#
# Routing only the changed nets and those of their neighbours, with every other wire kept and its
# guide cleared, was tried first on run r31's ECO database (run r33): 166 changed nets and the
# 15,390 nets of their 580 cells' neighbours got guides, and the detailed router's first pass
# ended with 6,862,323 violations, broke the connectivity of kept nets and crashed (signal 11).
# The router in this version routes kept wires again whether or not they have guides, so every
# wire is removed and all nets are routed along their guides, as the ECO stage's route does. The
# guides of the unchanged nets are those that the ECO stage routed them on.
if {[info exists ::env(FIX_STEP)] && $::env(FIX_STEP) eq "route"} {
  read_platform {SS}
  read_db $fix_repaired
  set block [ord::get_db_block]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $flow_dir/fix_congestion.rpt
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "fix: $unguided nets have no guide after the global route"
  }
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "fix: $unrouted nets routed globally, wires of $removed nets removed, guides kept, after [expr {[clock seconds] - $start}] s"
  detailed_route -output_drc $flow_dir/fix_drc.rpt -drc_report_iter_step 5 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "fix: detailed route done after [expr {[clock seconds] - $start}] s, $violations violations"
  if {$violations > 0} {
    error "fix: $violations routing violations"
  }
  set antenna_violations [check_antennas -report_file $flow_dir/fix_antennas.rpt]
  if {$antenna_violations > 0} {
    error "fix: $antenna_violations antenna violations"
  }
  if {![design_is_routed]} {
    error "fix: unrouted nets remain"
  }
  write_db $fix_to
  puts "fix: wrote $fix_to after [expr {[clock seconds] - $start}] s"
  exit
}

# Run one step in a session of its own
proc run_fix_step {step round from to} {
  global fix_threads
  global flow_dir
  puts [exec env FIX_STEP=$step FIX_ROUND=$round FIX_FROM=$from FIX_TO=$to openroad -no_init -exit -threads $fix_threads flow/fix.tcl |& tee $flow_dir/logs/fix_${step}_$round.log]
}

# Write each mode's constraints on a database, side by side, as the ECO stage does
proc write_mode_constraints {from} {
  global modes
  set pipes {}
  foreach each $modes {
    file delete -force [mode_sdc_file $each]
    lappend pipes [open "|env ECO_STEP=sdc ECO_MODE=$each ECO_FROM=$from openroad -no_init -exit -threads 4 flow/eco.tcl 2>@1" r]
  }
  foreach pipe $pipes {
    puts [read $pipe]
    close $pipe
  }
  foreach each $modes {
    if {![file exists [mode_sdc_file $each]]} {
      error "fix: no constraints written for $each"
    }
  }
}

# Each round repairs the routed database that the one before it wrote, on its whole extraction,
# and routes it again. A second round sees the wires that the first round's repair had only
# estimated: in run r33 the repair estimated the register port's read multiplexer at +23.5 ps
# (COMPAT, reg_rdata[5]), and routed it read -33.2 ps, since the nets that the repair changed were
# routed for up to 84 um on M2 where their estimate assumed the platform's average layer.
#
# FIX_ROUNDS is the most rounds that the stage runs. A round's routed database that has no failing
# setup or hold endpoint in any mode at SS or FF on its own extraction ends the stage early: run
# r34's two rounds left FULL at -6.7 ps, and a third round (run r35, outside make) met every mode,
# but each round takes about an hour.
set fix_rounds [expr {[info exists ::env(FIX_ROUNDS)] ? $::env(FIX_ROUNDS) : 3}]

# The failing endpoints of every mode on a routed database, from one report session per mode
proc routed_failing {odb} {
  global modes
  set pipes {}
  foreach mode $modes {
    lappend pipes [open "|env ECO_STEP=report ECO_MODE=$mode ECO_FROM=$odb openroad -no_init -exit -threads 4 flow/eco.tcl 2>@1" r]
  }
  set text ""
  foreach pipe $pipes {
    set output [read $pipe]
    puts $output
    close $pipe
    append text $output
  }
  set stage [file rootname [file tail $odb]]
  set failing 0
  foreach mode $modes {
    set lines [regexp -all -inline -line "^eco: $stage, $mode, .*\$" $text]
    if {[llength $lines] != 1} {
      error "fix: [llength $lines] report lines for $mode on $odb, one expected"
    }
    set counts [regexp -all -inline {\((\d+) failing\)} [lindex $lines 0]]
    if {[llength $counts] != 8} {
      error "fix: the report line of $mode on $odb gives [expr {[llength $counts] / 2}] figures, four expected"
    }
    foreach {all count} $counts {
      incr failing $count
    }
  }
  return $failing
}

set from $fix_from
for {set round 1} {$round <= $fix_rounds} {incr round} {
  set to [expr {$round == $fix_rounds ? $fix_to : "$flow_dir/fix_round$round.odb"}]
  puts "fix: round $round of at most $fix_rounds, from $from to $to"
  write_mode_constraints $from
  file delete -force $fix_repaired $to
  run_fix_step repair $round $from $to
  if {![file exists $fix_repaired]} {
    error "fix: the repair of round $round wrote no database"
  }
  run_fix_step route $round $from $to
  if {![file exists $to]} {
    error "fix: the route of round $round wrote no database"
  }
  set from $to
  if {$round < $fix_rounds} {
    set failing [routed_failing $to]
    puts "fix: round $round leaves $failing failing endpoints over every mode at SS and FF"
    if {$failing == 0} {
      file copy -force $to $fix_to
      puts "fix: round $round meets every mode; no further round"
      break
    }
  }
}

# Report every mode on the routed database, side by side
set pipes {}
foreach mode $modes {
  lappend pipes [open "|env ECO_STEP=report ECO_MODE=$mode ECO_FROM=$fix_to openroad -no_init -exit -threads 4 flow/eco.tcl 2>@1" r]
}
foreach pipe $pipes {
  puts [read $pipe]
  close $pipe
}
puts "fix: wrote $fix_to after [expr {[clock seconds] - $start}] s"
