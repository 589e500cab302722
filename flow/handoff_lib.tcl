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

# Read the parasitics into the timer: extracted on a routed database, else the placement estimate
proc load_parasitics {spef_file} {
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
  if {$routed && $unrouted} {
    error "handoff: $routed signal nets are routed and $unrouted are not"
  }
  if {$routed} {
    puts "handoff: parasitics extracted from $routed routed nets with rcx_patterns.rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
  } else {
    puts "handoff: the database has no wires, so the parasitics are the placement estimate of $unrouted nets"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $spef_file
  }
  return [expr {$routed + $unrouted}]
}

# Check the abstract against the block: outline, pins, supplies and obstructions
proc check_lef {file routing_layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [dict create]
  set obstructions [dict create]
  set macro ""
  set size {}
  set pin ""
  set section ""
  foreach line [split [read_text $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
      PIN {
        set pin [lindex $words 1]
        set section pin
        if {[dict exists $pins $pin]} {
          view_problem "$file has pin $pin twice"
        }
        dict set pins $pin {direction "" use "" shapes 0}
      }
      DIRECTION { if {$section eq "pin"} { dict set pins $pin direction [string tolower [lindex $words 1]] } }
      USE { if {$section eq "pin"} { dict set pins $pin use [lindex $words 1] } }
      OBS { set section obs }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$section eq "pin"} {
          dict with pins $pin { incr shapes }
        } elseif {$section eq "obs"} {
          dict lappend obstructions $layer [lrange $words 1 4]
        }
      }
      END { if {[lindex $words 1] eq $pin} { set section "" } }
    }
  }

  # Outline
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  if {$macro ne [$block getName]} {
    view_problem "$file describes macro '$macro', not [$block getName]"
  }
  if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
    view_problem "$file gives the size '$size', the die is $width by $height um"
  }

  # Pins against ports
  compare_with_ports $file $pins [block_ports all]
  dict for {name fields} $pins {
    if {[$block findBTerm $name] eq "NULL"} continue
    if {[dict get $fields shapes] == 0} {
      view_problem "$file gives pin $name no shape"
    }
    set expected [port_direction $name]
    if {[dict get $fields direction] ne $expected} {
      view_problem "$file gives pin $name the direction '[dict get $fields direction]', the port is $expected"
    }
  }
  foreach name [block_ports supply] {
    set use [[$block findBTerm $name] getSigType]
    if {[dict exists $pins $name] && [dict get $pins $name use] ne $use} {
      view_problem "$file gives supply pin $name the use '[dict get $pins $name use]', not $use"
    }
  }

  # Obstructions over the routing layers and the block's own blockages
  foreach layer $routing_layers {
    if {![dict exists $obstructions $layer]} {
      view_problem "$file has no obstruction on $layer"
    }
  }
  set blockages 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set wanted [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    set covered 0
    foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= [lindex $wanted 0] + 0.001 && $y1 <= [lindex $wanted 1] + 0.001 &&
          $x2 >= [lindex $wanted 2] - 0.001 && $y2 >= [lindex $wanted 3] - 0.001} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      view_problem "$file does not obstruct the block's blockage on $layer at $wanted"
    }
    incr blockages
  }

  set rects 0
  dict for {layer list} $obstructions {
    incr rects [llength $list]
  }
  set supplies [lmap name [block_ports supply] { if {![dict exists $pins $name]} continue; set name }]
  return [format "%d pins (%d signal, supplies %s), obstructions on %d layers (%d rectangles), %d blockages" \
    [dict size $pins] [expr {[dict size $pins] - [llength $supplies]}] [join $supplies /] \
    [dict size $obstructions] $rects $blockages]
}

# Check a netlist's ports and instances against the block
proc check_netlist {file ports instance_count} {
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
  return "[dict size $declared] ports, $instances instances"
}

# Read a Liberty file written by write_timing_model into pins, directions and arcs
proc parse_liberty {file} {
  set parsed [dict create library "" cells {} pins {}]
  set pin ""
  set arc {}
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
      set arc [dict create related "" type "" delay {}]
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
      dict set arc related $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set arc type $type
      set arcs [dict get $parsed pins $pin arcs]
      dict set parsed pins $pin arcs [lappend arcs $arc]
    } elseif {[regexp {^\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      set arcs [dict get $parsed pins $pin arcs]
      if {[llength $arcs]} {
        set last [lindex $arcs end]
        dict lappend last delay $value
        dict set parsed pins $pin arcs [lreplace $arcs end end $last]
      }
    }
  }
  return $parsed
}

# Largest clock-to-output delay at the smallest load
proc slowest_output {parsed} {
  set slowest ""
  dict for {pin fields} [dict get $parsed pins] {
    foreach arc [dict get $fields arcs] {
      if {[dict get $arc type] ne "rising_edge"} continue
      foreach value [lrange [dict get $arc delay] 0 1] {
        if {$slowest eq "" || $value > $slowest} {
          set slowest $value
        }
      }
    }
  }
  return $slowest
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
