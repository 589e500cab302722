# Caprera-MLS clock tree builder

# Split items of the form {x y payload level weight} into count groups of equal weight
#
# Each cut runs across the longer side of the group's bounding box, so the groups stay compact and
# buffers at their centroids sit at similar distances from the parent.
proc split_items {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set low_count [expr {$count / 2}]
  set target [expr {[items_weight $sorted] * double($low_count) / $count}]
  set cut 0
  set weight 0.0
  foreach item $sorted {
    if {$weight >= $target && $cut > 0} {
      break
    }
    set weight [expr {$weight + [lindex $item 4]}]
    incr cut
  }
  if {$cut >= [llength $sorted]} {
    set cut [expr {[llength $sorted] - 1}]
  }
  return [concat \
    [split_items [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [split_items [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

proc items_weight {items} {
  set total 0.0
  foreach item $items {
    set total [expr {$total + [lindex $item 4]}]
  }
  return $total
}

proc items_centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Add a buffer at a location, driven from a net, and return its output net
proc add_clock_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block $name]
  $net setSigType $::tree_signal_type
  [$inst findITerm Y] connect $net
  incr ::clock_tree_buffers
  return $net
}

# Build levels of buffers under a net, attaching each sink at its own level
#
# A sink is {x y iterm level}: registers attach at the deepest level, and clock gates, which stand
# in for leaf buffers, one level higher. The fanout of each level spreads the leaf count evenly over
# the levels left, and the levels above the last two use the stronger trunk buffer.
proc build_levels {name net sinks level depth leaf_size} {
  set rest {}
  foreach sink $sinks {
    if {[lindex $sink 3] == $level} {
      [lindex $sink 2] connect $net
    } else {
      lappend rest $sink
    }
  }
  if {[llength $rest] == 0} {
    return
  }
  if {$level >= $depth} {
    error "clock tree: [llength $rest] sinks below the last level of $name"
  }
  set leaves [expr {max(1.0, [items_weight $rest] / $leaf_size)}]
  set fanout [expr {max(1, int(ceil(pow($leaves, 1.0 / ($depth - $level)))))}]
  set index 0
  foreach group [split_items $rest $fanout] {
    if {[llength $group] == 0} {
      continue
    }
    lassign [items_centroid $group] x y
    set child_name ${name}_${index}
    set master [expr {$level + 2 < $depth ? $::tree_upper_buffer : $::tree_buffer}]
    set child [add_clock_buffer $child_name $master $net $x $y]
    build_levels $child_name $child $group [expr {$level + 1}] $depth $leaf_size
    incr index
  }
}

# Split a clock gate into one gate for each leaf-sized cluster of its registers
#
# Synthesis gives each register group one gate, and the placer spreads a FIFO entry over 80 by 110
# um, so a gate with a subtree of its own arrived up to 240 ps away from its neighbours. Each
# cluster gets a gate at its centroid on the same enables instead, and the gates stand in for leaf
# buffers.
proc split_gate {gate leaf_size} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_gate_cell]
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_location $iterm] x y
      lappend registers [list $x $y $iterm 0 1]
      $iterm disconnect
    }
  }
  set groups [split_items $registers [expr {max(1, int(ceil(double([llength $registers]) / $::clock_gate_cluster)))}]]
  set groups [split_wide $groups [expr {round($::clock_gate_span * [$block getDbUnitsPerMicron])}]]
  $gate swapMaster $master
  set gates {}
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
      set net $gated_net
    } else {
      set name [$gate getName]_split$index
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm CLK] connect [[$gate findITerm CLK] getNet]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
    }
    lassign [items_centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach register $group {
      [lindex $register 2] connect $net
    }
    lappend gates $clone
    incr index
  }
  return [lmap clone $gates {list $clone [llength [[[$clone findITerm GCLK] getNet] getITerms]]}]
}

# Halve each cluster whose bounding box is wider and taller than a span in all
#
# A gate's registers can lie far apart even in a cluster of 16: with placement estimates, 14 gates
# in run r14's first tree stage still left 63 clock pins over 60 ps at TT, on clusters spread over
# a FIFO's rows. No half holds fewer than clock_min_cluster registers, since a gate with one
# register arrives about 19 ps before one with twelve, unless the cluster spans more than twice the
# span: in run r27 a gate kept a register 87 um away and reached it with a 99 ps slew.
proc split_wide {groups span} {
  set result {}
  foreach group $groups {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent > $span && ([llength $group] >= 2 * $::clock_min_cluster || $extent > 2 * $span)} {
      lappend result {*}[split_wide [split_items $group 2] $span]
    } else {
      lappend result $group
    }
  }
  return $result
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer the branch from a clock port to one far sink
proc buffer_port_branch {port_name sink_iterm step_length} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  lassign [bterm_location $port] x y
  lassign [iterm_location $sink_iterm] target_x target_y
  set length [expr {abs($target_x - $x) + abs($target_y - $y)}]
  set steps [expr {max(1, int(ceil(double($length) / $step_length)))}]
  $sink_iterm disconnect
  set net $port_net
  for {set step 1} {$step <= $steps} {incr step} {
    set bx [expr {$x + ($target_x - $x) * $step / $steps}]
    set by [expr {$y + ($target_y - $y) * $step / $steps}]
    set net [add_clock_buffer clktree_${port_name}_branch$step $::clock_trunk_buffer $net $bx $by]
  }
  $sink_iterm connect $net
  puts "clock tree: $port_name to [[$sink_iterm getInst] getName] over $steps buffers"
}

# Run a chain of buffers from a driver pin to a point, and return the net at its end
proc add_trunk {name driver_iterm target_x target_y step_length} {
  lassign [iterm_location $driver_iterm] x y
  set length [expr {abs($target_x - $x) + abs($target_y - $y)}]
  set steps [expr {max(1, int(ceil(double($length) / $step_length)))}]
  set net [$driver_iterm getNet]
  set first [expr {$::clock_trunk_at_root ? 0 : 1}]
  for {set step $first} {$step <= $steps} {incr step} {
    set bx [expr {$x + ($target_x - $x) * $step / $steps}]
    set by [expr {$y + ($target_y - $y) * $step / $steps}]
    set net [add_clock_buffer ${name}_trunk$step $::clock_trunk_buffer $net $bx $by]
  }
  puts "clock tree: [expr {$steps + 1 - $first}] trunk buffers from [[$driver_iterm getInst] getName] over [expr {$length / 1000}] um"
  return $net
}

# Split a box and its items in two across its longer side, cuts times over
#
# Returns {box items} for each part. The cuts halve the box, not the items, so that each part's
# centre lies the same wire length from its parent's centre as its siblings' do.
proc split_box {box items cuts} {
  if {$cuts == 0} {
    return [list [list $box $items]]
  }
  lassign $box x1 y1 x2 y2
  set low {}
  set high {}
  if {$x2 - $x1 >= $y2 - $y1} {
    set middle [expr {($x1 + $x2) / 2}]
    set low_box [list $x1 $y1 $middle $y2]
    set high_box [list $middle $y1 $x2 $y2]
    set index 0
  } else {
    set middle [expr {($y1 + $y2) / 2}]
    set low_box [list $x1 $y1 $x2 $middle]
    set high_box [list $x1 $middle $x2 $y2]
    set index 1
  }
  foreach item $items {
    if {[lindex $item $index] < $middle} {
      lappend low $item
    } else {
      lappend high $item
    }
  }
  return [concat [split_box $low_box $low [expr {$cuts - 1}]] [split_box $high_box $high [expr {$cuts - 1}]]]
}

# Load of a leaf driver's clock input on its local buffer, in fF
#
# The Liberty capacitance of the pin at the first corner, and the wire that reaches it. Weighed by
# their pins alone, local groups of 43 leaf buffers came out with 66 ps slews (run r23).
proc input_capacitance {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[get_property [lindex [get_lib_pins */$master/[[$iterm getMTerm] getName]] 0] capacitance] + $::clock_sink_wire_load}]
}

# Add count buffers side by side at one point, driven from one net, and return their output nets
proc add_clock_drivers {name master input_net x y count} {
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    lappend nets [add_clock_buffer [expr {$index ? "${name}_p$index" : $name}] $master $input_net $x $y]
  }
  return $nets
}

# Group leaf drivers for local buffers, at most local_load fF to a group
proc local_groups {items local_load} {
  return [split_items $items [expr {max(1, int(ceil([items_weight $items] / $local_load)))}]]
}

# Build the levels of an H-tree under a net, and the local buffers at its ends
#
# Each level cuts its box into parts of equal size and puts a buffer at the centre of each part that
# holds items, so that every branch of a level runs the same length of wire. Below the last level
# the items of each part are grouped by their load, at most local_load fF to a group, and each group
# gets a local buffer at its centroid. The last level's part gets one buffer for every
# local_fanout local buffers, side by side, each driving a compact share of them: one buffer with 18
# local buffers took 60 ps where one with 4 took 39 (run r23). Items are {x y iterm level weight},
# the clock inputs of the leaf drivers, weighted by their load in fF.
proc build_htree {name net box items levels local_load local_fanout} {
  set rest [lrange $levels 1 end]
  set index 0
  foreach part [split_box $box $items [lindex $levels 0]] {
    lassign $part part_box members
    if {[llength $members] == 0} {
      incr index
      continue
    }
    lassign $part_box x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {[llength $rest]} {
      set child [add_clock_buffer ${name}_$index $::tree_upper_buffer $net $x $y]
      build_htree ${name}_$index $child $part_box $members $rest $local_load $local_fanout
      incr index
      continue
    }

    # Share the part's local buffers out over drivers side by side
    set groups [local_groups $members $local_load]
    set drivers [expr {int(ceil(double([llength $groups]) / $local_fanout))}]
    set nets [add_clock_drivers ${name}_$index $::tree_upper_buffer $net $x $y $drivers]
    set local 0
    foreach group $groups {
      lassign [items_centroid $group] group_x group_y
      set driver_net [lindex $nets [expr {$local * $drivers / [llength $groups]}]]
      set child [add_clock_buffer ${name}_${index}_$local $::tree_local_buffer $driver_net $group_x $group_y]
      foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $child
      }
      incr local
    }
    incr index
  }
}

# Build one clock tree from a root driver pin
#
# Every register hangs on a leaf driver: a split clock gate of its group, or a leaf buffer over at
# most leaf_size plain registers. The root drives a trunk of buffers in a straight line to the
# centre of the leaf drivers' bounding box, an H-tree spreads from there, and local buffers at its
# ends drive the leaf drivers. Every register is then the same number of cells from the root.
proc build_clock_tree {root_iterm levels leaf_size local_load local_fanout trunk_step} {
  set block [ord::get_db_block]
  set root_net [$root_iterm getNet]
  set name clktree_[$root_net getName]
  set drivers {}
  set registers {}
  set macros {}
  set gates 0
  foreach iterm [$root_net getITerms] {
    if {$iterm eq $root_iterm} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach pair [split_gate $inst $leaf_size] {
        set gate_clock [[lindex $pair 0] findITerm CLK]
        lassign [iterm_location $gate_clock] x y
        lappend drivers [list $x $y $gate_clock 0 [input_capacitance $gate_clock]]
        incr gates
      }
      continue
    }
    lassign [iterm_location $iterm] x y
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
      set pin_box [$iterm getBBox]
      lappend macros [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $iterm 0 1]
    } else {
      lappend registers [list $x $y $iterm 0 1]
    }
  }

  # Give the plain registers leaf buffers, and hang each SRAM clock pin on a local buffer
  #
  # An SRAM clock pin takes 25 fF, as much as a whole leaf of registers, and counts with that load
  # in its local group. It stands where a leaf driver's input stands, one leaf stage ahead of the
  # registers. On its own leaf buffer the SRAMs were clocked with the registers (425 to 441 ps at
  # the tree stage), and their write data, address and enables missed hold by up to 36.5 ps at FF
  # (median 12.5 ps over 2,112 pins) while their setup slack was 556 ps or more at SS and that of
  # their read data 660 ps or more; the first FULL repair put most of its 9,136 hold buffers on
  # those paths. Clocked a leaf stage early, the SRAMs need no delay on them.
  set groups [split_items $registers [expr {max(1, int(ceil(double([llength $registers]) / $leaf_size)))}]]
  set groups [split_wide $groups [expr {round($::clock_gate_span * [$block getDbUnitsPerMicron])}]]
  foreach macro $macros {
    lassign $macro x y iterm
    lappend drivers [list $x $y $iterm 0 [input_capacitance $iterm]]
  }
  set index 0
  foreach group $groups {
    if {[llength $group] == 0} {
      continue
    }
    lassign [items_centroid $group] x y
    set leaf_net [add_clock_buffer ${name}_leaf$index $::tree_buffer $root_net $x $y]
    foreach register $group {
      [lindex $register 2] connect $leaf_net
    }
    set input [[$block findInst ${name}_leaf$index] findITerm A]
    lappend drivers [list $x $y $input 0 [input_capacitance $input]]
    incr index
  }

  # Run the trunk to the centre of the leaf drivers and spread the H-tree from there
  #
  # The box leaves out the outermost 0.5% of the leaf drivers on each side, which join the parts at
  # its edges, since a few cclk registers that placement pulled 140 um east of the west strip
  # stretched the whole cclk tree with them (run r23).
  set xs [lsort -integer [lmap driver $drivers {lindex $driver 0}]]
  set ys [lsort -integer [lmap driver $drivers {lindex $driver 1}]]
  set low [expr {int(0.005 * [llength $drivers])}]
  set high [expr {[llength $drivers] - 1 - $low}]
  set box [list [lindex $xs $low] [lindex $ys $low] [expr {[lindex $xs $high] + 1}] [expr {[lindex $ys $high] + 1}]]
  lassign $box x1 y1 x2 y2
  set net [add_trunk $name $root_iterm [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $trunk_step]
  [$block findInst [$net getName]] swapMaster [[ord::get_db] findMaster $::tree_upper_buffer]
  build_htree $name $net $box $drivers $levels $local_load $local_fanout
  puts [format "clock tree: %s, %d leaf drivers (%d gates, %d leaf buffers over %d registers and %d SRAMs), H-tree levels {%s} over %.1f x %.1f um" \
    [$root_net getName] [llength $drivers] $gates $index [llength $registers] [llength $macros] $levels \
    [expr {($x2 - $x1) / 1000.0}] [expr {($y2 - $y1) / 1000.0}]]
}

# Buffer a high-fanout signal from its port with a trunk and the same levels
#
# An upper buffer beside the port, or the port's own input buffer made one, drives a trunk to the
# centroid of the loads. Without them the port drove eleven branches spread over the die, and the
# first level of the scan enable tree reached a 1.6 ns slew at SS in run r10.
proc build_fanout_tree {port_name depth leaf_size buffer upper_buffer trunk_step} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [list SIGNAL $buffer $upper_buffer $upper_buffer 0] \
    ::tree_signal_type ::tree_buffer ::tree_upper_buffer ::clock_trunk_buffer ::clock_trunk_at_root
  set before $::clock_tree_buffers
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[lindex $loads 0] getInst]
    $root swapMaster [[ord::get_db] findMaster $upper_buffer]
  } else {
    lassign [bterm_location [$block findBTerm $port_name]] x y
    foreach iterm $loads {
      $iterm disconnect
    }
    set root [$block findInst [[add_clock_buffer tree_${port_name}_input $upper_buffer $net $x $y] getName]]
    foreach iterm $loads {
      $iterm connect [[$root findITerm Y] getNet]
    }
  }
  set net [[$root findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_location $iterm] x y
      $iterm disconnect
      lappend sinks [list $x $y $iterm $depth 1]
    }
  }
  lassign [items_centroid $sinks] x y
  set net [add_trunk tree_$port_name [$root findITerm Y] $x $y $trunk_step]
  build_levels tree_$port_name $net $sinks 0 $depth $leaf_size
  puts "fanout tree: $port_name, [llength $sinks] sinks, [expr {$::clock_tree_buffers - $before}] buffers"
}

# Collect the registers below a clock root, through clock buffers and gates
proc tree_registers {root_inst} {
  set registers [dict create]
  set waiting [list [[[ord::get_db_block] findInst $root_inst] findITerm Y]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting output]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        lappend waiting [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      } else {
        dict set registers $inst 1
      }
    }
  }
  return $registers
}

# Mean scan clock latency of the registers of each tree, in ps
proc scan_clock_means {members {corner SS}} {
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies scan_clk]} {
    error "balance: scan_clk reaches no register"
  }
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} [dict get $latencies scan_clk] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict for {root registers} $members {
      if {[dict exists $registers $inst]} {
        dict incr counts $root
        dict set sums $root [expr {([dict exists $sums $root] ? [dict get $sums $root] : 0.0) + [dict get $corners $corner] * 1e12}]
      }
    }
  }
  set means [dict create]
  dict for {root registers} $members {
    if {![dict exists $counts $root]} {
      error "balance: no scan_clk register found below $root"
    }
    dict set means $root [expr {[dict get $sums $root] / [dict get $counts $root]}]
    puts [format "clock tree: scan_clk reaches %d of %d registers below %s at %.1f ps on average at %s" \
      [dict get $counts $root] [dict size $registers] $root [dict get $means $root] $corner]
  }
  return $means
}

# Delay the scan clock into the earlier of two trees, so that both shift on the same mean edge
#
# In SHIFT the scan clock enters both test muxes, and the port budgets count from its mean arrival.
# The lclk tree is deeper and starts across the die, so without a delay ahead of the cclk tree the
# two trees shift about 380 ps apart and every scan port path of the earlier tree misses hold. The
# chain of buffers goes on the earlier tree's test clock pin. Its length is set again from the
# delay that the first chain measured, and the last pass only reports.
proc balance_scan_clock {roots test_pin buffer buffer_delay} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach root $roots {
    dict set members $root [tree_registers $root]
  }
  set means [scan_clock_means $members]
  lassign [lsort -real -stride 2 -index 1 $means] early early_mean late late_mean
  set first_gap [expr {$late_mean - $early_mean}]
  set input [[$block findInst $early] findITerm $test_pin]
  lassign [[$input getInst] getLocation] x y
  set source [$input getNet]
  set chain {}
  set count [expr {int(floor($first_gap / $buffer_delay + 0.5))}]
  foreach pass {1 2} {
    puts [format "clock tree: pass %d, %s is %.1f ps early, chain of %d buffers" $pass $early $first_gap $count]

    # Lengthen or shorten the chain to count buffers
    $input disconnect
    while {[llength $chain] > $count} {
      set last [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set net [[$last findITerm Y] getNet]
      odb::dbInst_destroy $last
      odb::dbNet_destroy $net
    }
    set net [expr {[llength $chain] ? [[[lindex $chain end] findITerm Y] getNet] : $source}]
    while {[llength $chain] < $count} {
      set net [add_clock_buffer clktree_scan_delay[incr ::scan_delay_count] $buffer $net $x $y]
      lappend chain [$block findInst [$net getName]]
    }
    $input connect $net
    estimate_parasitics -placement

    set means [scan_clock_means $members]
    set gap [expr {[dict get $means $late] - [dict get $means $early]}]
    if {$pass == 1 && $count > 0} {
      set buffer_delay [expr {max(1.0, ($first_gap - $gap) / $count)}]
      set count [expr {int(floor($first_gap / $buffer_delay + 0.5))}]
    }
    puts [format "clock tree: pass %d, %s now %.1f ps early, %.1f ps a buffer" $pass $early $gap $buffer_delay]
  }
  set fast [scan_clock_means $members FF]
  puts [format "clock tree: at FF %s is %.1f ps early" $early [expr {[dict get $fast $late] - [dict get $fast $early]}]]
  return $gap
}

# Collect the buffers and gates of a tree below a root instance
#
# Returns {node {parent children registers}} for each buffer and gate, with the root as the node
# of no parent; registers are the instances that a node's output clocks directly.
proc tree_nodes {root_inst} {
  set nodes [dict create $root_inst [list "" {} {}]]
  set waiting [list $root_inst]
  while {[llength $waiting]} {
    set waiting [lassign $waiting name]
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set children {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
        lappend children [$load getName]
        dict set nodes [$load getName] [list $name {} {}]
        lappend waiting [$load getName]
      } else {
        lappend registers [$load getName]
      }
    }
    dict set nodes $name [list [lindex [dict get $nodes $name] 0] $children $registers]
  }
  return $nodes
}

# Late SS clock arrival of each register, in ps, by instance name
proc register_arrivals {} {
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners SS]} {
        error "balance: no SS arrival at [get_full_name $pin]"
      }
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      set time [expr {[dict get $corners SS] * 1e12}]
      if {![dict exists $arrivals $name] || [dict get $arrivals $name] < $time} {
        dict set arrivals $name $time
      }
    }
  }
  return $arrivals
}

# Worst setup slack, in ps, of the paths that each register launches, by instance name
proc register_launch_slacks {} {
  set slacks [dict create]
  foreach pin [all_registers -output_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    set value [expr {$slack * 1e12}]
    if {![dict exists $slacks $name] || [dict get $slacks $name] > $value} {
      dict set slacks $name $value
    }
  }
  return $slacks
}

# Delay the early branches of each tree by buffers on their inputs
#
# The leaves of a tree reach their registers at different times: a gate leaf is slower than a
# buffer leaf, and the first level below the trunk drives branches over very different lengths of
# wire (53 to 82 ps to far branches at SS in run r12, against 13 to a near one). Each node of the
# tree may be lifted as far as its latest register stays at or before the target, the given
# quantile of the tree's register arrivals; a chain of buffers at the node's input lifts it, from the
# top down, so that a whole early branch shares one chain. Each pass measures afresh, and takes the
# buffers' delay from what the last pass's buffers moved.
proc balance_tree_leaves {roots buffer buffer_delay quantile passes {launch_margin ""}} {
  set block [ord::get_db_block]
  set added 0
  set before {}
  for {set pass 1} {$pass <= $passes + 1} {incr pass} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set launch [expr {$launch_margin eq "" ? [dict create] : [register_launch_slacks]}]

    # Delay of one buffer, from the registers that the last pass lifted
    if {[dict size $before]} {
      set moved 0.0
      set buffers 0
      dict for {register count} $before {
        if {$count > 0 && [dict exists $arrivals $register] && [dict exists $old_arrivals $register]} {
          set moved [expr {$moved + [dict get $arrivals $register] - [dict get $old_arrivals $register]}]
          incr buffers $count
        }
      }
      if {$buffers > 0} {
        set buffer_delay [expr {max(5.0, $moved / $buffers)}]
      }
      puts [format "clock tree: pass %d, %.1f ps a balance buffer" $pass $buffer_delay]
    }
    set before [dict create]
    set old_arrivals $arrivals

    set inserted 0
    foreach root $roots {
      set nodes [tree_nodes $root]
      set names [dict keys $nodes]

      # The latest register below each node, and the target
      set latest [dict create]
      set slack [dict create]
      set times {}
      foreach name [lreverse $names] {
        lassign [dict get $nodes $name] parent children registers
        foreach register $registers {
          if {[dict exists $arrivals $register]} {
            set time [dict get $arrivals $register]
            lappend times $time
            if {![dict exists $latest $name] || [dict get $latest $name] < $time} {
              dict set latest $name $time
            }
          }
          if {[dict exists $launch $register] && (![dict exists $slack $name] || [dict get $slack $name] > [dict get $launch $register])} {
            dict set slack $name [dict get $launch $register]
          }
        }
        foreach child $children {
          if {[dict exists $latest $child] && (![dict exists $latest $name] || [dict get $latest $name] < [dict get $latest $child])} {
            dict set latest $name [dict get $latest $child]
          }
          if {[dict exists $slack $child] && (![dict exists $slack $name] || [dict get $slack $name] > [dict get $slack $child])} {
            dict set slack $name [dict get $slack $child]
          }
        }
      }
      if {[llength $times] == 0} {
        error "balance: no register arrival below $root"
      }
      set times [lsort -real $times]
      set target [lindex $times [expr {min([llength $times] - 1, int(floor($quantile * [llength $times])))}]]
      puts [format "clock tree: pass %d, %s: %d registers, %.1f to %.1f ps (skew %.1f), target %.1f ps" \
        $pass $root [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] $target]

      # The last pass only measures
      if {$pass > $passes} {
        continue
      }

      # From the top down, lift each node by what its parents have not
      set lifted [dict create $root 0]
      set waiting [lindex [dict get $nodes $root] 1]
      while {[llength $waiting]} {
        set waiting [lassign $waiting name]
        lassign [dict get $nodes $name] parent children registers
        set above [dict get $lifted $parent]
        set count 0
        if {[dict exists $latest $name]} {
          set room [expr {$target - [dict get $latest $name] - $above * $buffer_delay}]
          # A register that launches a path with little setup slack keeps its early clock
          if {[dict exists $slack $name]} {
            set room [expr {min($room, [dict get $slack $name] - $launch_margin - $above * $buffer_delay)}]
          }
          set count [expr {$room < $buffer_delay ? 0 : int(floor($room / $buffer_delay))}]
        }
        if {$count > 0} {
          set inst [$block findInst $name]
          set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
          lassign [$inst getLocation] x y
          set net [$input getNet]
          $input disconnect
          for {set i 0} {$i < $count} {incr i} {
            set net [add_clock_buffer clktree_balance[incr ::clock_balance_count] $buffer $net $x $y]
          }
          $input connect $net
          incr inserted $count
        }
        dict set lifted $name [expr {$above + $count}]
        foreach register $registers {
          dict set before $register [expr {$above + $count}]
        }
        lappend waiting {*}$children
      }
    }
    if {$pass > $passes} {
      break
    }
    puts "clock tree: pass $pass, $inserted balance buffers added"
    incr added $inserted
    if {$inserted == 0} {
      break
    }
    detailed_placement
  }
  return $added
}
