# Caprera-MLS hand-off checks

set handoff_problems {}

# Note a problem with a view; the session fails at its end
proc view_problem {message} {
  global handoff_problems
  lappend handoff_problems $message
  puts "handoff: problem: $message"
}

# Check that a view file exists and is not empty
proc check_written {file} {
  if {![file exists $file]} {
    view_problem "$file was not written"
    return 0
  }
  if {[file size $file] == 0} {
    view_problem "$file is empty"
    return 0
  }
  return 1
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Print the summary line of one view file
proc view_summary {file counts} {
  set size [expr {[file exists $file] ? [file size $file] : 0}]
  puts [format "handoff: view %-26s %11d bytes  %s" [file tail $file] $size $counts]
}

# Give a check a damaged copy of its view under FAULT=1, and the view itself otherwise
#
# The view stays intact, so that the sessions that read it still run and show their own checks failing.
proc checked_file {file damage} {
  global fault damaged_copies
  if {!$fault || ![file exists $file]} {
    return $file
  }
  set copy $file.fault
  write_text $copy [apply [list text $damage] [read_text $file]]
  lappend damaged_copies $copy
  return $copy
}

# End the session with its verdict
proc finish_session {view start} {
  global handoff_problems damaged_copies
  if {[info exists damaged_copies]} {
    file delete {*}$damaged_copies
  }
  set seconds [expr {[clock seconds] - $start}]
  if {[llength $handoff_problems]} {
    puts "handoff: FAIL $view, [llength $handoff_problems] problem(s) after $seconds s: [lindex $handoff_problems 0]"
    exit 1
  }
  puts "handoff: PASS $view in $seconds s"
}

# Compare a set of names with the block's ports and report the difference
proc compare_with_ports {what names ports} {
  set known [dict create]
  foreach port $ports {
    dict set known $port 1
  }
  set missing [lmap port $ports {
    if {[dict exists $names $port]} continue
    set port
  }]
  set foreign [lmap name [dict keys $names] {
    if {[dict exists $known $name]} continue
    set name
  }]
  if {[llength $missing]} {
    view_problem "$what lacks [llength $missing] port(s): [lrange $missing 0 4]"
  }
  if {[llength $foreign]} {
    view_problem "$what has [llength $foreign] name(s) that are no port of the block: [lrange $foreign 0 4]"
  }
}

# Ports of the block by kind
proc block_ports {kind} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$kind eq "all" || ($kind eq "supply") == $supply} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

proc port_direction {name} {
  string map {INPUT input OUTPUT output INOUT inout} [[[ord::get_db_block] findBTerm $name] getIoType]
}

# Extract the routed database, write the parasitics and read them back
proc extract_routed {spef_file} {
  global platform_dir
  set routed 0
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } else {
      incr routed
    }
  }
  if {$unrouted} {
    puts "handoff: FAIL, $unrouted of [expr {$routed + $unrouted}] signal nets have no wires, so the database is not routed"
    exit 1
  }
  puts "handoff: parasitics extracted from $routed routed nets with rcx_patterns.rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  return $routed
}

# Kind of a cell without function: fill, decap, tap, or nothing
proc physical_kind {master} {
  set name [$master getName]
  switch -glob -- [$master getType] {
    CORE_WELLTAP { return tap }
    CORE_SPACER { return [expr {[string match DECAP* $name] ? "decap" : "fill"}] }
  }
  return ""
}

# Check a netlist's ports and instances against the block
proc check_netlist {file ports instance_count left_out} {
  set text [read_text $file]
  set block_name [[ord::get_db_block] getName]
  if {![regexp -line "^module $block_name \\(" $text]} {
    view_problem "$file holds no module $block_name"
  }
  if {![regexp -line {^endmodule} $text]} {
    view_problem "$file ends before endmodule"
  }
  set declared [dict create]
  set declarations [regexp -all -inline -line {^ (input|output|inout) (\[\d+:\d+\] )?(\S+);$} $text]
  foreach {match direction range name} $declarations {
    if {$range eq ""} {
      dict set declared $name $direction
    } else {
      regexp {(\d+):(\d+)} $range -> first last
      for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
        dict set declared "$name\[$bit\]" $direction
      }
    }
  }
  compare_with_ports "$file port list" $declared $ports
  dict for {name direction} $declared {
    if {$name in $ports && $direction ne [port_direction $name]} {
      view_problem "$file declares $name as $direction"
    }
  }
  set instances [regexp -all -line {^ [A-Za-z_][A-Za-z0-9_]* +\S+ *\(} $text]
  if {$instances != $instance_count} {
    view_problem "$file holds $instances instances, the block $instance_count"
  }
  foreach master $left_out {
    if {[regexp -line "^ $master " $text]} {
      view_problem "$file still holds $master cells"
    }
  }
  return "[dict size $declared] ports, $instances instances"
}

# Read a Liberty file written by write_timing_model into pins, directions, arcs and tables
proc parse_liberty {file} {
  set parsed [dict create library "" cells {} pins {}]
  set pin ""
  set table ""
  foreach line [split [read_text $file] \n] {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      dict set parsed library $name
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      dict lappend parsed cells $name
    } elseif {[regexp {^\s*(pg_)?pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pg name]} {
      set pin $name
      dict set parsed pins $pin [dict create direction "" arcs {}]
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set parsed pins $pin direction $direction
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set arcs [dict get $parsed pins $pin arcs]
      dict set parsed pins $pin arcs [lappend arcs [dict create related "" type "" tables {}]]
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
      update_last_arc parsed $pin related $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      update_last_arc parsed $pin type $type
    } elseif {[regexp {^\s*(\w+)\s*\(\s*\w*\s*\)\s*\{} $line -> table]} {
      update_last_arc parsed $pin tables $table index {}
    } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> values]} {
      update_last_arc parsed $pin tables $table index [regexp -all -inline {[-0-9.eE+]+} $values]
    } elseif {[regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> values]} {
      update_last_arc parsed $pin tables $table values [regexp -all -inline {[-0-9.eE+]+} $values]
    }
  }
  return $parsed
}

# Set one field of the last arc of a pin
proc update_last_arc {parsed_name pin args} {
  upvar $parsed_name parsed
  set arcs [dict get $parsed pins $pin arcs]
  if {![llength $arcs]} return
  set arc [lindex $arcs end]
  dict set arc {*}$args
  dict set parsed pins $pin arcs [lreplace $arcs end end $arc]
}

# Largest clock-to-output delay at the smallest load
proc slowest_output {parsed} {
  set slowest {}
  dict for {pin fields} [dict get $parsed pins] {
    foreach arc [dict get $fields arcs] {
      if {[dict get $arc type] ne "rising_edge"} continue
      foreach table {cell_rise cell_fall} {
        if {![dict exists $arc tables $table values]} continue
        set value [lindex [dict get $arc tables $table values] 0]
        if {![llength $slowest] || $value > [lindex $slowest 1]} {
          set slowest [list $pin $value]
        }
      }
    }
  }
  return $slowest
}

# Damage a Liberty copy under FAULT=1: make the rising table of eg_data[0] 5 ps late, and rename a pin
proc damage_liberty {text} {
  set start [string first {pin("eg_data[0]")} $text]
  set start [string first {cell_rise(} $text $start]
  set start [string first {values("} $text $start]
  set end [string first {")} $text $start]
  set values [regexp -all -inline {[-0-9.eE+]+} [string range $text [expr {$start + 8}] [expr {$end - 1}]]]
  set late [join [lmap value $values {format %.5f [expr {$value + 5.0}]}] ,]
  set text [string replace $text [expr {$start + 8}] [expr {$end - 1}] $late]
  regsub {pin\("([^"]+)"\)} $text {pin("\1_fault")} text
  return $text
}

# Arrival at an output port for one edge, from the timer's worst path
proc output_arrival {port edge} {
  sta::redirect_string_begin
  report_checks -${edge}_to [get_ports $port] -path_delay max -format full -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {\n\s*([-0-9.]+)\s+data arrival time} $text -> value]} {
    return ""
  }
  return $value
}

# Load that the constraints put on an output port, in fF
proc port_load {port} {
  return [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
}

# Value of a one-dimensional table at a point, linear between its entries and beyond its ends
proc table_value {index values point} {
  set last [expr {[llength $index] - 1}]
  set at 0
  while {$at < $last - 1 && $point > [lindex $index [expr {$at + 1}]]} {
    incr at
  }
  set x0 [lindex $index $at]
  set x1 [lindex $index [expr {$at + 1}]]
  set y0 [lindex $values $at]
  set y1 [lindex $values [expr {$at + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}]
}

# Compare a few arcs of a model with the block's own timing in this session
#
# write_timing_model leaves out the derates and the clock uncertainty, so both are removed here
# first. An output table holds the port's arrival at the load of the constraints and moves from
# there with the output driver's own table, so it is read at that load and compared with the
# arrival that the timer gives. An input is given a zero input delay on its clock: its setup value
# is then the period less the setup slack, and its hold value the negative hold slack.
proc compare_arcs {parsed} {
  set tolerance 2.0
  set outputs [list tx_data\[0\] tx_ctl\[7\] eg_data\[0\] eg_valid wr_ready reg_ack]
  set inputs [list rx_data\[0\] rx_ctl\[7\] wr_data\[0\] rd_addr\[0\] eg_ready reg_req]
  set slowest [slowest_output $parsed]
  if {[llength $slowest] && [lindex $slowest 0] ni $outputs} {
    lappend outputs [lindex $slowest 0]
  }
  unset_timing_derate
  unset_clock_uncertainty -setup -hold [all_clocks]
  set compared 0
  set worst 0.0
  set worst_arc ""

  # Clock to output at the load of the constraints
  foreach port $outputs {
    if {![dict exists $parsed pins $port]} {
      view_problem "the model has no pin $port to compare"
      continue
    }
    set arcs [lmap arc [dict get $parsed pins $port arcs] {
      if {[dict get $arc type] ne "rising_edge"} continue
      set arc
    }]
    if {[llength $arcs] != 1} {
      view_problem "$port has [llength $arcs] clock-to-output arcs, not one"
      continue
    }
    set arc [lindex $arcs 0]
    set load [port_load $port]
    foreach {table edge} {cell_rise rise cell_fall fall} {
      if {![dict exists $arc tables $table values]} {
        view_problem "$port has no $table table"
        continue
      }
      set model [table_value [dict get $arc tables $table index] [dict get $arc tables $table values] $load]
      set own [output_arrival $port $edge]
      if {$own eq ""} {
        view_problem "$port $edge has no arrival to compare"
        continue
      }
      incr compared
      set difference [expr {$model - $own}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_arc [format "%s %s at %.2f fF" $port $edge $load]
      }
      if {abs($difference) > $tolerance} {
        view_problem [format "%s %s at %.2f fF: model %.1f ps, block %.1f ps" $port $edge $load $model $own]
      }
    }
  }

  # Setup and hold against each input's own clock
  foreach port $inputs {
    if {![dict exists $parsed pins $port]} {
      view_problem "the model has no pin $port to compare"
      continue
    }
    set checks [lmap arc [dict get $parsed pins $port arcs] {
      if {[dict get $arc type] ni {setup_rising hold_rising}} continue
      set arc
    }]
    set clocks [lsort -unique [lmap arc $checks {dict get $arc related}]]
    if {[llength $clocks] != 1} {
      view_problem "$port has setup and hold arcs on the clocks '$clocks', not on one"
      continue
    }
    set clock [lindex $clocks 0]
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    foreach arc $checks {
      foreach {table edge} {rise_constraint rise fall_constraint fall} {
        set model [lindex [dict get $arc tables $table values] 0]
        if {[dict get $arc type] eq "setup_rising"} {
          set slack [get_property [get_ports $port] slack_max_$edge]
          set own [expr {$period - $slack}]
        } else {
          set slack [get_property [get_ports $port] slack_min_$edge]
          set own [expr {-$slack}]
        }
        if {$model eq "" || ![string is double -strict $slack]} {
          view_problem "$port [dict get $arc type] $edge has nothing to compare"
          continue
        }
        incr compared
        set difference [expr {$model - $own}]
        if {abs($difference) > abs($worst)} {
          set worst $difference
          set worst_arc "$port [dict get $arc type] $edge"
        }
        if {abs($difference) > $tolerance} {
          view_problem [format "%s %s %s: model %.1f ps, block %.1f ps" $port [dict get $arc type] $edge $model $own]
        }
      }
    }
  }
  puts [format "handoff: %d arcs compared with the block's own timing, largest difference %.2f ps (%s)" \
    $compared $worst $worst_arc]
  return $compared
}

# Ports that the timer sees at a constant value, from tie cells or case analysis
proc constant_ports {} {
  set constants {}
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend constants [get_full_name $pin]
    }
  }
  $pins finish
  return $constants
}

# Check a timing model against the block's ports and count its arcs
proc check_liberty {file library cell} {
  if {[catch {exec env TMPDIR=/tmp yosys -p "read_liberty -lib $file" 2>@1} message] ||
      ![regexp {Imported 1 cell types} $message]} {
    view_problem "Yosys does not read $file as one cell: [lindex [split [string trim $message] \n] end]"
    return ""
  }
  set parsed [parse_liberty $file]
  if {[dict get $parsed library] ne $library} {
    view_problem "$file holds library '[dict get $parsed library]', not $library"
  }
  if {[dict get $parsed cells] ne [list $cell]} {
    view_problem "$file holds the cells '[dict get $parsed cells]', not $cell alone"
  }

  # The tool writes the supply ports as plain pins without arcs, so they may stand or not
  set supplies [block_ports supply]
  set signal_pins [dict filter [dict get $parsed pins] script {name fields} { expr {$name ni $supplies} }]
  compare_with_ports $file $signal_pins [block_ports signal]

  # An output that the layout ties to a constant has no arc
  set counts [dict create setup 0 hold 0 clock_to_output 0 other 0]
  set constants [constant_ports]
  set unclocked {}
  dict for {name fields} $signal_pins {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} continue
    set direction [port_direction $name]
    if {[dict get $fields direction] ne $direction} {
      view_problem "$file gives pin $name the direction '[dict get $fields direction]', the port is $direction"
    }
    set clocked 0
    foreach arc [dict get $fields arcs] {
      switch -glob -- [dict get $arc type] {
        setup_* { dict incr counts setup }
        hold_* { dict incr counts hold }
        rising_edge - falling_edge {
          dict incr counts clock_to_output
          set clocked 1
        }
        default { dict incr counts other }
      }
    }
    if {$direction eq "output" && !$clocked && $name ni $constants} {
      lappend unclocked $name
    }
  }
  if {[llength $unclocked]} {
    view_problem "$file has no clock-to-output arc on [llength $unclocked] output(s): [lrange $unclocked 0 4]"
  }
  if {[dict get $counts setup] == 0 || [dict get $counts hold] == 0} {
    view_problem "$file has no setup or no hold arc"
  }
  dict set counts constant [llength $constants]
  dict set parsed counts $counts
  return $parsed
}

# Check a SPEF file's header and that it holds every signal net
proc check_spef {file design expected} {
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![regexp {\*SPEF} $head] || ![regexp "\\*DESIGN \"$design\"" $head]} {
    view_problem "$file has no SPEF header for $design"
  }
  if {[catch {exec grep -c {^\*D_NET} $file} nets]} {
    set nets 0
  }
  if {$nets != $expected} {
    view_problem "$file holds $nets nets, the block $expected"
  }
  return $nets
}

# Check that a written SDC constrains every port that it should
proc check_sdc {file clocks exempt_inputs} {
  set text [read_text $file]
  set created [regexp -all -line {^create_clock } $text]
  if {$created != [llength $clocks]} {
    view_problem "$file creates $created clocks, the mode [llength $clocks]"
  }
  set delayed [dict create input {} output {}]
  set delays [regexp -all -inline -line {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $text]
  foreach {match side ports} $delays {
    foreach port $ports {
      dict set delayed $side $port 1
    }
  }
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set side [port_direction $name]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $exempt_inputs} continue
    if {![dict exists $delayed $side $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    view_problem "$file gives [llength $missing] port(s) no delay: [lrange $missing 0 4]"
  }
  set exceptions [regexp -all -line {^set_(false_path|max_delay|min_delay|multicycle_path)} $text]
  set held [regexp -all -line {^set_case_analysis } $text]
  return [format "%d clocks, %d input and %d output ports delayed, %d case analyses, %d exceptions" \
    $created [dict size [dict get $delayed input]] [dict size [dict get $delayed output]] $held $exceptions]
}
