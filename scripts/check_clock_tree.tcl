# Caprera-MLS clock tree check

set report_dir [expr {[info exists ::env(CLOCK_TREE_DIR)] ? $::env(CLOCK_TREE_DIR) : "build/checks/clock_tree"}]
file mkdir $report_dir

# Limits of the specification, in ps
set skew_limit 80
set insertion_limits {cclk 350 lclk 420}

# Join the results of the four sessions into one table and one verdict
if {[info exists ::env(CLOCK_TREE_STEP)] && $::env(CLOCK_TREE_STEP) eq "summary"} {
  set table [open $report_dir/table.txt w]
  set header [format "%-7s %-6s %-5s %-7s %9s %8s %8s %8s %8s %10s %s" \
    Mode Corner Tree Clock Registers Min_ps Max_ps Mean_ps Skew_ps Limit_ps Result]
  puts $table $header
  puts $header
  set failures {}
  set sessions {FULL SS FULL FF COMPAT SS COMPAT FF}
  set parasitics unknown
  set worst_skew 0.0
  set worst_margin inf
  foreach {mode corner} $sessions {
    set row_file $report_dir/[string tolower ${mode}_$corner].rows
    if {![file exists $row_file]} {
      lappend failures "$mode $corner gave no result"
      set line [format "%-7s %-6s %-5s %s" $mode $corner - "no result, see [string tolower ${mode}_$corner].log"]
      puts $table $line
      puts $line
      continue
    }
    set in [open $row_file]
    set rows [split [string trim [read $in]] \n]
    close $in
    if {[llength $rows] != 2} {
      lappend failures "$mode $corner gave [llength $rows] trees, not 2"
    }
    foreach row $rows {
      if {[llength $row] != 12} {
        lappend failures "$mode $corner: unread row '$row'"
        continue
      }
      lassign $row row_mode row_corner tree clock count minimum maximum mean skew limit result parasitics
      set line [format "%-7s %-6s %-5s %-7s %9d %8.1f %8.1f %8.1f %8.1f %4d / %3d %s" \
        $row_mode $row_corner $tree $clock $count $minimum $maximum $mean $skew $limit $skew_limit $result]
      puts $table $line
      puts $line
      if {$result ne "PASS"} {
        lappend failures "$mode $corner $tree"
      }
      set worst_skew [expr {max($worst_skew, $skew)}]
      set worst_margin [expr {min($worst_margin, $limit - $maximum)}]
    }
  }
  puts $table "\nParasitics: $parasitics. Arrivals are late rising arrivals from the clock source port, with the\nconstraints' 5% derate. Limits: insertion / skew."
  close $table
  if {[llength $failures]} {
    puts "clock_tree: FAIL [join $failures {, }]"
    exit 1
  }
  puts [format "clock_tree: PASS skew at most %.1f ps, insertion at least %.1f ps inside its limit, in FULL and COMPAT at SS and FF" \
    $worst_skew $worst_margin]
  exit 0
}

# Measure one mode at one corner
set mode [expr {[info exists ::env(CLOCK_TREE_MODE)] ? $::env(CLOCK_TREE_MODE) : "FULL"}]
set corner [expr {[info exists ::env(CLOCK_TREE_CORNER)] ? $::env(CLOCK_TREE_CORNER) : "SS"}]
set odb_file [expr {[info exists ::env(CLOCK_TREE_ODB)] ? $::env(CLOCK_TREE_ODB) : "build/flow/final.odb"}]
set fault [expr {[info exists ::env(FAULT)] && $::env(FAULT) eq "1"}]
set session [string tolower ${mode}_$corner]
set row_file $report_dir/$session.rows
file delete $row_file
puts "clock_tree: $mode at $corner on $odb_file"

if {$mode ni {FULL COMPAT} || $corner ni {SS FF}} {
  puts "clock_tree: FAIL unknown mode $mode or corner $corner"
  exit 1
}
if {![file exists $odb_file]} {
  puts "clock_tree: FAIL $odb_file does not exist"
  exit 1
}

source flow/platform.tcl
source flow/settings.tcl
source flow/settings_layout.tcl
read_platform $corner
read_db $odb_file
set block [ord::get_db_block]

# Read the mode's constraints with propagated clocks
set ::clock_tree_built 1
read_sdc constraints/[string tolower $mode].sdc
set link_clock [expr {$mode eq "FULL" ? "lclk_a" : "lclk_b"}]

# Collect the register clock pins of a tree
#
# The walk passes buffers, inverters, delay cells and, unless told to stop there, clock gates. It
# ends at register clock pins, SRAM clock pins included. Any other load of a clock net is listed,
# since registers behind it would be missed.
proc trace_tree {root_net {follow_gates 1}} {
  set sinks {}
  set gated 0
  set nets {}
  set other_loads {}
  set waiting [list [list $root_net 0]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net gates
    lappend nets $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_register_clock]} {
        lappend sinks $load
        if {$gates} {
          incr gated
        }
        continue
      }
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF|INV|HB|ICG)} $master] || (!$follow_gates && [string match ICG* $master])} {
        lappend other_loads "[get_full_name $load] ($master)"
        continue
      }
      set next_gates [expr {$gates + [string match ICG* $master]}]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next_net [get_nets -quiet -of_objects $output]
        if {$next_net ne ""} {
          lappend waiting [list $next_net $next_gates]
        }
      }
    }
  }
  return [list $sinks $gated $nets $other_loads]
}

set trees [list cclk u_cclk_test_mux.u_ao/Y cclk lclk u_lclk_test_mux.u_ao/Y $link_clock]
set tree_data [dict create]
foreach {tree root clock} $trees {
  set root_net [get_nets -quiet -of_objects [get_pins -quiet $root]]
  if {$root_net eq ""} {
    puts "clock_tree: FAIL root pin $root of the $tree tree not found"
    exit 1
  }
  dict set tree_data $tree [trace_tree $root_net]
  lassign [dict get $tree_data $tree] sinks gated nets other_loads
  puts "clock_tree: $tree tree from $root, [llength $sinks] register clock pins on [llength $nets] nets, $gated behind clock gates"
}

# Note the link clock mux synchronizers, which the source clocks ahead of the mux gates
set source_registers [dict create]
set source_net [get_nets [[[$block findBTerm $link_clock] getNet] getName]]
foreach pin [lindex [trace_tree $source_net 0] 0] {
  dict set source_registers [get_full_name $pin] 1
}

# Move one leaf clock buffer of the lclk tree to a far corner of the core, when FAULT is 1
#
# The database is changed in memory only, so that the check is seen to fail on a tree with one bad
# leaf. On a routed database the wires of the moved buffer are removed as well, since extraction
# would otherwise follow the old wires. A clock gate that drives registers stands in for the buffer
# on a database without a tree.
if {$fault} {
  set moved ""
  set named_sinks [lmap pin [lindex [dict get $tree_data lclk] 0] {list [get_full_name $pin] $pin}]
  foreach entry [lsort -index 0 $named_sinks] {
    set sink [lindex $entry 1]
    set driver_pins [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
    if {$driver_pins eq ""} {
      continue
    }
    set driver_cell [get_cells -of_objects [lindex $driver_pins 0]]
    set driver_master [get_property $driver_cell ref_name]
    if {[regexp {^(BUF|INV)} $driver_master]} {
      set moved [sta::sta_to_db_inst $driver_cell]
      break
    }
    if {$moved eq "" && [string match ICG* $driver_master]} {
      set moved [sta::sta_to_db_inst $driver_cell]
    }
  }
  if {$moved eq "" || $moved eq "NULL"} {
    puts "clock_tree: FAIL FAULT=1 found no leaf clock buffer to move"
    exit 1
  }
  set core [$block getCoreArea]
  lassign [$moved getLocation] x y
  set corners [list [list [$core xMin] [$core yMin]] [list [$core xMax] [$core yMin]] [list [$core xMin] [$core yMax]]]
  set far [lindex [lsort -real -decreasing -index 0 [lmap point $corners {
    lassign $point corner_x corner_y
    list [expr {hypot($corner_x - $x, $corner_y - $y)}] $corner_x $corner_y
  }]] 0]
  lassign $far distance far_x far_y
  set far_x [expr {min($far_x, [$core xMax] - [[$moved getMaster] getWidth])}]
  set far_y [expr {min($far_y, [$core yMax] - [[$moved getMaster] getHeight])}]
  $moved setLocation $far_x $far_y
  foreach iterm [$moved getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "clock_tree: FAULT=1, leaf cell %s moved %.0f um to %.1f %.1f" [$moved getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}] \
    [expr {$far_x / double([$block getDbUnitsPerMicron])}] [expr {$far_y / double([$block getDbUnitsPerMicron])}]]
}

# Extract parasitics on a routed database, else estimate them from the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The tree stage names each clock buffer after its output net, and the SPEF reader takes the nodes
  # of such a net for pins of the instance: on run r21's route database (before the ECO stage
  # renames them) that left the clock nets partly unannotated and the trees 200 ps early. Such nets
  # are renamed in this session first, as the ECO and fill stages rename them.
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "clock_tree: $renamed nets renamed apart from their instances"
  set parasitics "extracted (rcx_patterns.rules)"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $report_dir/$session.spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  # Estimate clock wires on the layer the trees were built for, as the flow does
  set parasitics "placement estimate, clock wires on $clock_wire_layer"
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
puts "clock_tree: parasitics $parasitics"

# Measure insertion and skew of each tree
set report [open $report_dir/$session.rpt w]
puts $report "Clock trees in $mode at $corner\n\nDatabase: $odb_file\nParasitics: $parasitics\nArrivals: late rising arrival at each register clock pin from the clock source port, propagated"
set rows {}
foreach {tree root clock} $trees {
  lassign [dict get $tree_data $tree] sinks gated nets other_loads
  set limit [dict get $insertion_limits $tree]
  set faults {}

  # Check that the trace found every register of the clock
  set clocked [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
  set traced [dict create]
  foreach pin $sinks {
    dict set traced [get_full_name $pin] 1
  }
  set outside {}
  set ahead_of_mux 0
  foreach name [dict keys $clocked] {
    if {[dict exists $traced $name]} {
      continue
    }
    if {[dict exists $source_registers $name]} {
      incr ahead_of_mux
    } else {
      lappend outside $name
    }
  }
  if {[llength $sinks] == 0} {
    lappend faults "no registers found"
  }
  if {[llength $outside]} {
    lappend faults "[llength $outside] registers of $clock outside the tree"
  }
  if {[llength $other_loads]} {
    lappend faults "[llength $other_loads] clock net loads that are neither registers nor tree cells"
  }

  # Read each register's arrival
  set arrivals {}
  set missing {}
  set srams 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr srams
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $clocked $name] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend missing $name
      continue
    }
    lappend arrivals [list $arrival $name]
  }
  if {[llength $missing]} {
    lappend faults "[llength $missing] registers without an arrival from $clock"
  }

  # Check that a routed tree carries its wires
  if {$routed} {
    set unrouted 0
    foreach net $nets {
      if {[[sta::sta_to_db_net $net] getWire] eq "NULL"} {
        incr unrouted
      }
    }
    if {$unrouted} {
      lappend faults "$unrouted tree nets without wires"
    }
  }

  # Judge insertion and skew
  set count [llength $arrivals]
  if {$count} {
    set sorted [lsort -real -index 0 $arrivals]
    set minimum [lindex $sorted 0 0]
    set maximum [lindex $sorted end 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / $count}]
  } else {
    set sorted {}
    lassign {0 0 0} minimum maximum mean
  }
  set skew [expr {$maximum - $minimum}]
  if {$maximum > $limit} {
    lappend faults [format "insertion %.1f ps over %d ps" $maximum $limit]
  }
  if {$skew > $skew_limit} {
    lappend faults [format "skew %.1f ps over %d ps" $skew $skew_limit]
  }
  set result [expr {[llength $faults] ? "FAIL" : "PASS"}]
  lappend rows [list $mode $corner $tree $clock [llength $sinks] $minimum $maximum $mean $skew $limit $result $parasitics]

  # Write the tree's figures and its earliest and latest registers
  set summary [format "%s %s: %d registers (%d flops, %d SRAMs, %d behind clock gates), insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps, %s" \
    $tree $clock [llength $sinks] [expr {[llength $sinks] - $srams}] $srams $gated $minimum $maximum $mean $skew $result]
  puts "clock_tree: $summary"
  puts $report "\n$summary\n  Limits: insertion $limit ps, skew $skew_limit ps\n  Nets in the tree: [llength $nets]"
  if {$ahead_of_mux} {
    puts $report "  Registers of $clock ahead of the link clock mux, not in the tree: $ahead_of_mux"
  }
  foreach item $faults {
    puts $report "  Fault: $item"
    puts "clock_tree:   $item"
  }
  foreach name [lrange $outside 0 9] {
    puts $report "  Outside the tree: $name"
  }
  foreach name [lrange $missing 0 9] {
    puts $report "  No arrival: $name"
  }
  foreach load [lrange $other_loads 0 9] {
    puts $report "  Other load: $load"
  }
  puts $report "  Latest registers:"
  foreach entry [lrange [lreverse $sorted] 0 4] {
    puts $report [format "    %8.1f ps  %s" {*}$entry]
  }
  puts $report "  Earliest registers:"
  foreach entry [lrange $sorted 0 4] {
    puts $report [format "    %8.1f ps  %s" {*}$entry]
  }
}
close $report

# Leave the rows for the summary
set out [open $row_file w]
puts $out [join $rows \n]
close $out
if {[lsearch -exact -index 10 $rows FAIL] >= 0} {
  puts "clock_tree: FAIL in $mode at $corner"
  exit 1
}
puts "clock_tree: PASS in $mode at $corner"
