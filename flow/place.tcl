# Caprera-MLS placement

source flow/platform.tcl
source flow/settings.tcl
source flow/modes.tcl
set_thread_count $thread_count
set start [clock seconds]

read_platform {SS FF}

# Report timing in one mode at the slow corner
proc report_mode {mode} {
  global flow_dir
  estimate_parasitics -placement
  set report $flow_dir/place_timing_[string tolower $mode].txt
  report_checks -path_delay max -scenes SS -group_path_count 5 -format full > $report
  report_checks -path_delay min -scenes SS -group_path_count 5 -format full >> $report
  sta::redirect_string_begin
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  set summary [string map {\n " "} [string trim [sta::redirect_string_end]]]
  puts "place: $mode, $summary"
  report_checks -path_delay max -scenes SS -format end -group_path_count 3
}

# Report a placed database in another mode, when called for that alone
if {[info exists ::env(PLACE_REPORT_MODE)]} {
  set mode $::env(PLACE_REPORT_MODE)
  read_db $flow_dir/place.odb
  source $platform_dir/setRC.tcl
  read_mode_sdc constraints/[string tolower $mode].sdc
  check_constrained $mode
  report_mode $mode
  exit
}

read_db $flow_dir/pdn.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set db [ord::get_db]

# Swap plain flops for scan flops
#
# The scan flop has two more pins than the plain one, so each flop is replaced by a new instance of
# the same name on the same nets. The synchronizer flops keep their plain cells, so that nothing but
# the next stage loads a first stage. Flops with asynchronous reset have no scan twin and stay too.
set excluded [dict create]
set exclude_file [open $flow_dir/scan_exclude.txt]
foreach line [split [read $exclude_file] \n] {
  if {$line ne ""} {
    dict set excluded [regsub {^[^/]*/} $line ""] 1
  }
}
close $exclude_file

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[dict exists $excluded [string map {\\ ""} $name]]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  lappend swapped $scan_flop
}
puts "place: [llength $swapped] flops swapped to scan flops, [dict size $excluded] synchronizer flops kept"

# Join the test enable of each synthesized clock gate to scan_en
#
# Only the gates that synthesis added have a tied test enable; the clock multiplexer's own gates
# keep theirs at 0, since scan_clk reaches the flops through the test multiplexers instead.
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match u_lclk_mux* [$inst getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates_joined
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie_inst
    odb::dbNet_destroy $tie_net
  }
}
puts "place: $gates_joined clock gates joined to scan_en"

# Read the FULL constraints
read_mode_sdc constraints/full.sdc

# Place globally
global_placement -density $place_density
puts "place: global placement done after [expr {[clock seconds] - $start}] s"

# Move the clock roots beside their clock pins
#
# The placer pulls both test clock muxes to the scan_clk pin on the south edge, which would start
# the lclk tree 300 um from lclk_a and lclk_b. The link clock mux, its synchronizers and its test
# mux go just inside the north edge by the link clock pins, and the cclk test mux stays by the cclk
# pin. Legalization below settles them.
proc move_beside_pin {insts pin_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin_box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin] + 1000), [$core yMax] - 2000)}]
  foreach inst $insts {
    $inst setLocation $x $y
  }
  puts "place: [llength $insts] clock root cells moved beside $pin_name"
}

# Collect the cells whose names match, and the cells that a source clock port drives
proc clock_root_cells {patterns ports} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set cells $inst 1
      }
    }
  }
  foreach port $ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      dict set cells [$iterm getInst] 1
    }
  }

  # Take along the tie cells that drive only these cells
  #
  # In run r17 the TIEHI on the reset pin of the link clock multiplexer's active_a flop stayed where
  # global placement had put it, 360 um away at (92.7, 10.0) um, and sign-off read a 655 ps slew
  # at the pin against 320 ps; repair leaves nets from tie cells alone.
  foreach inst [dict keys $cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set tie ""
      set outside 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tie [$other getInst]
        } elseif {![dict exists $cells [$other getInst]]} {
          set outside 1
        }
      }
      if {$tie ne "" && !$outside} {
        dict set cells $tie 1
      }
    }
  }

  # Take along the gate that drives each synchronizer stage alone
  #
  # In run r07 the inverter between the two stages stayed behind, and the path between them ran
  # through ten wire buffers.
  foreach inst [dict keys $cells] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver ne "" && $loads == 1 && ![[$driver getMaster] isSequential]} {
      dict set cells $driver 1
    }
  }
  return [dict keys $cells]
}
move_beside_pin [clock_root_cells {u_lclk_mux.* u_lclk_test_mux.*} {lclk_a lclk_b}] lclk_a
move_beside_pin [clock_root_cells {u_cclk_test_mux.*} {}] cclk

# Stitch the scan chains by location
#
# The cclk and lclk flops get chains of their own, split between the domains so that the chain
# lengths differ least. Within a domain the flops are cut into vertical strips by x, and each strip
# is walked by y.
set cclk_flops [dict create]
foreach cell [all_registers -clock cclk -cells] {
  dict set cclk_flops [get_full_name $cell] 1
}
set domain_flops [dict create cclk {} lclk {}]
foreach inst $swapped {
  set name [string map {\\ ""} [$inst getName]]
  dict lappend domain_flops [expr {[dict exists $cclk_flops $name] ? "cclk" : "lclk"}] $inst
}
set cclk_count [llength [dict get $domain_flops cclk]]
set lclk_count [llength [dict get $domain_flops lclk]]
set cclk_chains $scan_cclk_chains
set cclk_length [expr {double($cclk_count) / $cclk_chains}]
set lclk_length [expr {double($lclk_count) / ($scan_chains - $cclk_chains)}]
set best_spread [expr {abs($cclk_length - $lclk_length) / max($cclk_length, $lclk_length)}]
puts [format "place: scan chain lengths differ by %.1f%%" [expr {100.0 * $best_spread}]]
set chain_counts [dict create cclk $cclk_chains lclk [expr {$scan_chains - $cclk_chains}]]
puts [format "place: %d cclk and %d lclk scan flops on %d and %d chains" \
  $cclk_count $lclk_count $cclk_chains [expr {$scan_chains - $cclk_chains}]]

proc location_order {insts key} {
  set keyed [lmap inst $insts {
    lassign [$inst getLocation] x y
    list [expr {$key eq "x" ? $x : $y}] $inst
  }]
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# Place a scan output gate inside the core beside its pin
set scan_out_gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
proc scan_out_location {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin] + 1000), [$core yMax] - 2000)}]
  return [list $x $y]
}

set chain 0
foreach domain {cclk lclk} {
  set flops [location_order [dict get $domain_flops $domain] x]
  set count [dict get $chain_counts $domain]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * [llength $flops] / $count}]
    set last [expr {($strip + 1) * [llength $flops] / $count - 1}]
    set members [location_order [lrange $flops $first $last] y]
    if {$strip % 2} {
      set members [lreverse $members]
    }

    # Feed the chain from its scan input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # Drive the scan output from the last flop, gated by scan_mode
    #
    # The last flop of a chain may have no reset, and in run r36's routed netlist scan_out showed
    # its unknown value after reset in FULL. The gate holds scan_out low outside test, as the RTL
    # ties it.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode_net
    set net [odb::dbNet_create $block "scan_out_gated\[$chain\]"]
    [$gate findITerm Y] connect $net
    lassign [scan_out_location $scan_out] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set drivers [$tie_net getITerms]
      if {[llength $drivers] == 1 && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $drivers 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    }
    puts "place: chain $chain ($domain) holds [llength $members] flops"
    incr chain
  }
}

# Check that every endpoint is constrained
check_constrained FULL

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
puts "place: design repaired after [expr {[clock seconds] - $start}] s"

# Repair setup at the slow corner
#
# Synthesis maps for delay with small cells, so sizing and buffering here take the placed paths
# from several hundred picoseconds short to within the uncertainty. A 20 ps margin leaves room for
# the legalization that follows. Hold waits for the clock tree.
repair_timing -setup -setup_margin 20 -repair_tns 100
puts "place: setup repaired after [expr {[clock seconds] - $start}] s"

# Legalize, then repair once more on the legal placement
#
# The first round leaves paths that legalization moved; a second round on the legal placement took
# the worst FULL path from -83 to -36 ps in run r05.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
puts "place: setup repaired again after [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
puts "place: detailed placement done after [expr {[clock seconds] - $start}] s"

# Connect the supplies of the new cells
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

write_db $flow_dir/place.odb
puts "place: wrote $flow_dir/place.odb"

report_mode FULL

# Report COMPAT in a session of its own, since a session holds one set of constraints
puts [exec env PLACE_REPORT_MODE=COMPAT openroad -no_init -exit -threads $thread_count flow/place.tcl 2>@1]

puts "place: done in [expr {[clock seconds] - $start}] s"
