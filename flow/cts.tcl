# Caprera-MLS clock trees

source flow/platform.tcl
source flow/settings.tcl
source flow/settings_layout.tcl
source flow/modes.tcl
set_thread_count $thread_count
set start [clock seconds]

read_platform {SS FF}

# Open the database that the last session of this stage wrote, in one mode
proc open_tree_db {mode} {
  global flow_dir platform_dir clock_wire_layer dont_use_cells signal_layers clock_layers
  read_db $flow_dir/cts.odb
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  read_built_mode $mode
}

# Balance the scan clock between the two trees, when called for that alone
if {[info exists ::env(CTS_BALANCE_SCAN)]} {
  open_tree_db SHIFT
  estimate_parasitics -placement
  source flow/clock_tree.tcl
  lassign [list CLOCK 0 0] ::tree_signal_type ::clock_tree_buffers ::scan_delay_count
  set gap [balance_scan_clock [dict keys $clock_tree_levels] B1 $scan_delay_buffer $scan_delay_guess]
  detailed_placement
  check_placement -verbose
  global_connect
  write_db $flow_dir/cts.odb
  puts [format "cts: scan clock balanced to %.1f ps between the trees after %d s" $gap [expr {[clock seconds] - $start}]]
  exit
}

# Balance the leaves of each tree, when called for that alone
if {[info exists ::env(CTS_BALANCE_LEAVES)]} {
  open_tree_db FULL
  source flow/clock_tree.tcl
  lassign [list CLOCK 0 0] ::tree_signal_type ::clock_tree_buffers ::clock_balance_count
  set added [balance_tree_leaves [dict keys $clock_tree_levels] $clock_balance_buffer $clock_balance_delay $clock_balance_quantile $clock_balance_passes $clock_balance_launch_margin]
  check_placement -verbose
  global_connect
  write_db $flow_dir/cts.odb
  puts "cts: $added balance buffers after [expr {[clock seconds] - $start}] s"
  exit
}

# Repair one more mode on the database of the previous session, when called for that alone
#
# A session holds one set of constraints, so each mode is repaired in a session of its own, starting
# from the database that the last one wrote.
if {[info exists ::env(CTS_REPAIR_MODE)]} {
  set mode $::env(CTS_REPAIR_MODE)
  open_tree_db $mode
  estimate_parasitics -placement
  report_slack_summary "cts: before $mode repair" $mode
  if {$mode ne "SHIFT"} {
    repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
  }
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $cts_hold_margin
  set_dont_use [get_lib_cells $hold_delay_cells]
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_slack_summary "cts: after $mode repair" $mode
  write_mode_report $flow_dir/cts_timing_[string tolower $mode].txt
  write_db $flow_dir/cts.odb
  puts "cts: $mode repaired after [expr {[clock seconds] - $start}] s"
  exit
}

# Print the latest, mean and earliest clock arrival of each tree's registers at the slow corner
#
# The arrivals are those that the clock tree check reads, with the constraints' derate, at the
# registers below each tree's root.
proc report_tree_latency {stage} {
  foreach root [dict keys $::clock_tree_levels] {
    set members [tree_registers $root]
    set times {}
    foreach pin [all_registers -clock_pins] {
      if {![dict exists $members [sta::sta_to_db_inst [$pin instance]]]} {
        continue
      }
      set time [get_property $pin arrival_max_rise]
      if {[string is double -strict $time] && abs($time) < 1e6} {
        lappend times $time
      }
    }
    set times [lsort -real $times]
    puts [format "%s: %s insertion %.1f to %.1f ps, mean %.1f, skew %.1f, %d registers" $stage $root \
      [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
  }
}

read_db $flow_dir/place.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_mode_sdc constraints/full.sdc

# Estimate clock wires on M5
#
# The platform's estimate takes 51 ohm/um for clock wires, where the M5 that the trees use has about
# 19, so the stock setting would build a tree for wires almost three times too resistive.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# Build the trees
#
# The stock tree builder makes a binary tree of ten or more levels over 10,000 registers, and
# balanced the gated groups 190 to 260 ps apart, so each tree is built here instead.
foreach {name master} $clock_root_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: clock root cell $name not found"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
source flow/clock_tree.tcl
set ::clock_trunk_buffer $clock_trunk_buffer
set ::tree_buffer $clock_buffer
set ::tree_local_buffer $clock_local_buffer
set ::tree_upper_buffer $clock_htree_buffer
set ::tree_signal_type CLOCK
set ::clock_gate_cell $clock_gate_cell
set ::clock_gate_cluster $clock_gate_cluster
set ::clock_gate_span $clock_gate_span
set ::clock_sink_wire_load $clock_sink_wire_load
set ::clock_min_cluster $clock_min_cluster
set ::clock_tree_buffers 0
set ::clock_trunk_at_root $clock_trunk_at_root
set dbu [$block getDbUnitsPerMicron]
foreach {root levels} $clock_tree_levels {
  build_clock_tree [[$block findInst $root] findITerm Y] $levels $clock_leaf_size $clock_local_load $clock_local_fanout [expr {round($clock_trunk_step * $dbu)}]
}
buffer_port_branch scan_clk [[$block findInst u_lclk_test_mux.u_ao] findITerm B1] [expr {round($clock_trunk_step * $dbu)}]

# Give the link clock ports' own registers a buffer
#
# Each link clock port drives the two synchronizer stages of the glitch-free multiplexer, ahead of
# the trees, and sign-off counts a register that a clock port drives with no buffer between as a
# clock without a tree (run r12). A clock buffer at their centroid drives them.
foreach port {lclk_a lclk_b} {
  set port_net [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [$master getName]]} {
      lassign [iterm_location $iterm] x y
      lappend registers [list $x $y $iterm 0 1]
    }
  }
  if {[llength $registers] == 0} {
    error "cts: $port drives no register"
  }
  lassign [items_centroid $registers] x y
  foreach register $registers {
    [lindex $register 2] disconnect
  }
  set net [add_clock_buffer clktree_${port}_registers $clock_port_register_buffer $port_net $x $y]
  foreach register $registers {
    [lindex $register 2] connect $net
  }
  puts "cts: $port drives its [llength $registers] registers through a buffer"
}
puts "cts: $::clock_tree_buffers clock buffers after [expr {[clock seconds] - $start}] s"

# Follow a net through buffers to the input pins that it reaches
proc reached_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pins {*}[reached_pins [$output getNet]]
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Trace one chain from its scan input to the flop that feeds its scan output
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set next {}
    foreach pin [reached_pins $net] {
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend next [$pin getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "cts: chain $chain branches after [llength $flops] flops"
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return $flops
}

# Order each chain by clock arrival
#
# Neighbours in a chain on different leaves see the skew between them as a hold miss on the scan
# input, whose hold arc does not depend on SE. Ordered by the leaves' mean height, run r27's chains
# stepped from an earlier leaf to a later one about half of their 150 to 300 steps between leaves,
# and the first FULL repair added 9,138 hold buffers at 3,204 endpoints. Each chain now keeps its
# flops and runs through its leaves from the latest to the earliest, in bands of scan_order_band ps
# of mean leaf arrival (SS, placement estimates). Within a band it runs along its strip, upward and
# downward in turn, through one leaf's flops before the next leaf's. A step to a later leaf is then
# shorter than the band, a step between bands goes to an earlier leaf, and each band adds one pass
# along the strip.
proc chain_order {flops arrivals band upward} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  set latest -1e9
  dict for {leaf members} $leaves {
    set time 0.0
    set height 0
    foreach flop $members {
      set time [expr {$time + [dict get $arrivals $flop]}]
      incr height [lindex [$flop getLocation] 1]
    }
    set time [expr {$time / [llength $members]}]
    set latest [expr {max($latest, $time)}]
    lappend keyed [list $time [expr {$height / [llength $members]}] $members]
  }
  set bands [dict create]
  foreach leaf $keyed {
    dict lappend bands [expr {int(($latest - [lindex $leaf 0]) / $band)}] $leaf
  }
  set ordered {}
  foreach index [lsort -integer [dict keys $bands]] {
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    foreach leaf [lsort -integer $direction -index 1 [dict get $bands $index]] {
      set members [lmap flop [lindex $leaf 2] {list [lindex [$flop getLocation] 1] $flop}]
      lappend ordered {*}[lmap pair [lsort -integer $direction -index 0 $members] {lindex $pair 1}]
    }
    set upward [expr {!$upward}]
  }
  return [list $ordered [dict size $leaves] [dict size $bands]]
}

# Sum of the distances between neighbours in a chain, in um
proc chain_length {flops} {
  set total 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    incr total [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  return [expr {double($total) / $dbu}]
}

detailed_placement
check_placement -verbose
global_connect
read_built_mode FULL
estimate_parasitics -placement
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {[string is double -strict $time] && abs($time) < 1e6} {
    dict set arrivals [sta::sta_to_db_inst [$pin instance]] $time
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [trace_chain $chain]
  foreach flop $flops {
    if {![dict exists $arrivals $flop]} {
      error "cts: scan flop [$flop getName] of chain $chain has no clock arrival"
    }
  }
  set first_y [lindex [[lindex $flops 0] getLocation] 1]
  set last_y [lindex [[lindex $flops end] getLocation] 1]
  lassign [chain_order $flops $arrivals $scan_order_band [expr {$last_y >= $first_y}]] ordered leaf_count band_count

  # The largest step to a later leaf, before and after
  set steps {}
  foreach order [list $flops $ordered] {
    set worst 0.0
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
      set worst [expr {max($worst, [dict get $arrivals $b] - [dict get $arrivals $a])}]
    }
    lappend steps $worst
  }
  set length_before [chain_length $flops]

  # Move the scan input, the links between flops and the scan output
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set tail_net [[[lindex $flops end] findITerm QN] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  # Move only the port's own output buffer: a wire buffer between it and the last flop can also
  # drive that flop's functional loads, and moving it broke link 3's receiver in run r09.
  set tail_pin ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tail_pin [[$iterm getInst] findITerm A]
    }
  }
  # Where placement gated the scan output, move the gate's chain input instead
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate ne "NULL"} {
    set tail_pin [$gate findITerm A]
  }
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set net $head_net
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  if {$tail_pin ne ""} {
    $tail_pin disconnect
    $tail_pin connect $net
  } elseif {$out_net eq $tail_net} {
    $scan_out disconnect
    $scan_out connect $net
  } else {
    error "cts: the scan output of chain $chain is not driven from its last flop"
  }
  if {[llength [trace_chain $chain]] != [llength $flops]} {
    error "cts: chain $chain lost flops when it was reordered"
  }
  puts [format "cts: chain %d ordered over %d clock leaves in %d bands, %d flops, largest step to a later flop %.1f ps (was %.1f), %.0f um between neighbours (was %.0f)" \
    $chain $leaf_count $band_count [llength $flops] [lindex $steps 1] [lindex $steps 0] [chain_length $ordered] $length_before]
}

# Save the built trees
estimate_parasitics -placement
report_slack_summary "cts: trees built" FULL
report_tree_latency "cts: trees built"
report_clock_latency -scenes SS > $flow_dir/cts_latency_full.txt
report_clock_skew -scenes SS >> $flow_dir/cts_latency_full.txt
write_db $flow_dir/cts.odb
puts "cts: trees built after [expr {[clock seconds] - $start}] s"
if {[info exists ::env(CTS_TREES_ONLY)]} {
  exit
}

# Repair FULL, balance the leaves within its setup slack and the scan clock, then repair each mode
# in a session of its own
#
# Balanced before any repair, the leaves lifted the launch branch of first_valid_q, whose logic to
# fetch_slot_q meets timing only with an early launch, and FULL ended the stage at -46.3 ps (run
# r17). FULL is repaired again last, since the hold buffers of the other modes can cost it setup.
puts [exec env CTS_REPAIR_MODE=FULL openroad -no_init -exit -threads $thread_count flow/cts.tcl 2>@1]
puts [exec env CTS_BALANCE_LEAVES=1 openroad -no_init -exit -threads $thread_count flow/cts.tcl 2>@1]
puts [exec env CTS_BALANCE_SCAN=1 openroad -no_init -exit -threads $thread_count flow/cts.tcl 2>@1]
foreach mode {COMPAT SHIFT FULL} {
  puts [exec env CTS_REPAIR_MODE=$mode openroad -no_init -exit -threads $thread_count flow/cts.tcl 2>@1]
}

puts "cts: done in [expr {[clock seconds] - $start}] s"
