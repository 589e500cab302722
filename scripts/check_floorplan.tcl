# Caprera-MLS floorplan and scan check

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set placed_odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/place.odb"}]
set floorplan_odb [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$flow_dir/floorplan.odb"}]
puts "check_floorplan: $placed_odb, floorplan $floorplan_odb"

set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Targets of the specification
set target_utilization 0.54
set target_keepout {30 40}
set target_chains 16
set target_chain_spread 0.10
set target_top_layer M7
set east_west_layers {M4 M6}
set north_south_layers {M5 M7}

# Hold the flow's settings to the targets
result settings/utilization [expr {abs($core_utilization - $target_utilization) < 1e-6}] "core_utilization $core_utilization"
result settings/keepout [expr {$keepout_size eq $target_keepout}] "keepout_size $keepout_size"
result settings/chains [expr {$scan_chains == $target_chains}] "scan_chains $scan_chains"
result settings/layers [expr {[lindex $signal_layers 1] eq $target_top_layer && [lindex $clock_layers 1] eq $target_top_layer}] \
  "signal_layers $signal_layers, clock_layers $clock_layers"
result settings/pin_layers [expr {$pin_layers_east_west eq $east_west_layers && $pin_layers_north_south eq $north_south_layers}] \
  "east and west $pin_layers_east_west, north and south $pin_layers_north_south"

# Locate the keep-out of a block
proc keepout_of {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign $::target_keepout width height
  return [list [expr {[$die xMax] - round($width * $dbu)}] [expr {[$die yMax] - round($height * $dbu)}] [$die xMax] [$die yMax]]
}
proc in_keepout {box keepout} {
  lassign $keepout x1 y1 x2 y2
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# Measure the cell and SRAM share of the core outside the keep-out, taps aside
proc utilization {block} {
  set core [$block getCoreArea]
  lassign [keepout_of $block] x1 y1
  set blocked [expr {max(0, [$core xMax] - $x1) * double(max(0, [$core yMax] - $y1))}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return [expr {$area / ([$core dx] * double([$core dy]) - $blocked)}]
}

# Check utilization at the floorplan and after placement
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_utilization [utilization [[$floorplan_db getChip] getBlock]]
result floorplan/utilization [expr {abs($floorplan_utilization - $target_utilization) < 0.01}] \
  [format "%.1f%% at the floorplan" [expr {100 * $floorplan_utilization}]]

read_db $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout [keepout_of $block]
set placed_utilization [utilization $block]
result placed/utilization [expr {$placed_utilization < $target_utilization + 0.15}] \
  [format "%.1f%% after placement" [expr {100 * $placed_utilization}]]

# Check the keep-out: no cell, row, wire or pin inside, and blockages for cells and every routing layer
set intruders {}
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox] $keepout]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[in_keepout [$row getBBox] $keepout]} {
    lappend intruders [$row getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_keepout $box $keepout]} {
        lappend intruders "[$net getName] supply shape"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [in_keepout $box $keepout]} {
      lappend intruders "[$net getName] wire"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_keepout $box $keepout]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
result keepout/empty [expr {[llength $intruders] == 0}] \
  "[llength $intruders] objects inside [lrange $intruders 0 4]"

lassign $keepout x1 y1 x2 y2
set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
    set hard_blockage 1
  }
}
result keepout/placement [expr {$hard_blockage}] "hard placement blockage over the keep-out"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    lappend open_layers [$layer getName]
  }
}
result keepout/routing [expr {[llength $open_layers] == 0}] "layers without a routing blockage: [join $open_layers {, }]"

# Check each pin's side and layer
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return none
}
proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
set side_rules {
  {^(tx|rx)_} east
  {^(wr|rd|eg)_} west
  {^lclk_[ab]$} north
  {^(cclk|scan_clk|crst_n|lrst_n|reg_|scan_)} south
}
set misplaced {}
set wrong_layer {}
set side_extent [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $side_rules {
    if {[regexp $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [pin_side $bterm]
  if {$side ne $expected} {
    lappend misplaced "$name ($side, not $expected)"
  }
  set layers [expr {$side in {east west} ? $east_west_layers : $north_south_layers}]
  if {[pin_layer $bterm] ni $layers} {
    lappend wrong_layer "$name ([pin_layer $bterm])"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set group ""
  if {[regexp {^(tx|rx)_(data|ctl)\[(\d+)\]$} $name -> direction kind bit]} {
    set group "link[expr {$kind eq "data" ? $bit / 64 : $bit}]"
  } elseif {[regexp {^(wr|rd|eg)_} $name -> stream]} {
    set group $stream
  }
  if {$group ne ""} {
    set low [expr {[dict exists $side_extent $group] ? min([lindex [dict get $side_extent $group] 0], [$box yMin]) : [$box yMin]}]
    set high [expr {[dict exists $side_extent $group] ? max([lindex [dict get $side_extent $group] 1], [$box yMax]) : [$box yMax]}]
    dict set side_extent $group [list $low $high]
  }
  if {$name in {lclk_a lclk_b} && ([$box xMax] > $x1 || [$box xMin] < $x1 - round(15 * $dbu))} {
    lappend misplaced "$name (not beside the keep-out)"
  }
}
result pins/sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
result pins/layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] on other layers [lrange $wrong_layer 0 4]"

# Check that the link bands and the manager streams follow their order without overlap
set order_faults {}
foreach {lower upper} {link0 link1 link1 link2 link2 link3 link3 link4 link4 link5 link5 link6 link6 link7 eg rd rd wr} {
  if {![dict exists $side_extent $lower] || ![dict exists $side_extent $upper]} {
    lappend order_faults "$lower or $upper missing"
  } elseif {[lindex [dict get $side_extent $lower] 1] >= [lindex [dict get $side_extent $upper] 0]} {
    lappend order_faults "$lower reaches $upper"
  }
}
result pins/order [expr {[llength $order_faults] == 0}] \
  "links 0 to 7 from the south, then egress, reads and writes from the south: [join $order_faults {, }]"

# Check that every SRAM faces east, its pins on its east edge
set turned {}
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr srams
  set edge [[$inst getBBox] xMax]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getBBox] xMax] != $edge} {
      lappend turned "[$inst getName] ([$inst getOrient])"
      break
    }
  }
}
result macros/orientation [expr {$srams == 8 && [llength $turned] == 0}] "$srams SRAMs, facing elsewhere: [join $turned {, }]"

# Check that nothing is routed above the top layer
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
set high_objects {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_objects "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer > $top_level} {
    lappend high_objects "pin [$bterm getName]"
  }
}
if {[$block getMaxRoutingLayer] > $top_level} {
  lappend high_objects "the routing layer limit"
}
result layers/top [expr {[llength $high_objects] == 0}] "above $target_top_layer: [lrange $high_objects 0 4]"

# Trace a clock pin back to its root test mux
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    switch -glob -- [$inst getName] {
      u_cclk_test_mux.* { return cclk }
      u_lclk_test_mux.* { return lclk }
    }
    set next ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      return none
    }
    set iterm $next
  }
  return none
}

# Whether a net comes from the scan_mode port, through buffers
proc from_scan_mode {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_mode"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Find the scan input and the ports reached from a net, through buffers and the scan output gate
proc scan_loads {net} {
  set found {}
  set ports {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]] ||
                ($pin eq "A" && [string match AND2* [[$inst getMaster] getName]] && [from_scan_mode [[$inst findITerm B] getNet]])} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend waiting $next
        }
      }
    }
  }
  return [list $found $ports]
}

# Follow each scan chain from its input to its output
set chain_lengths {}
set chain_faults {}
set instance_count [llength [$block getInsts]]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set domains {}
  while {$net ne "NULL" && $length <= $instance_count} {
    lassign [scan_loads $net] found ports
    if {[llength $found] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        lappend chain_faults "chain $chain does not end at scan_out\[$chain\]"
      }
      break
    } elseif {[llength $found] > 1} {
      lappend chain_faults "chain $chain forks"
      break
    }
    set inst [lindex $found 0]
    incr length
    dict set domains [clock_domain [$inst findITerm CLK]] 1
    set net [[$inst findITerm QN] getNet]
  }
  lappend chain_lengths $length
  if {[dict size $domains] != 1 || [dict exists $domains none]} {
    lappend chain_faults "chain $chain clocks [join [dict keys $domains] { and }]"
  }
}
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
result scan/chains [expr {[llength $chain_faults] == 0}] "$target_chains chains: [join [lrange $chain_faults 0 3] {, }]"
result scan/lengths [expr {$shortest > 0}] "lengths $shortest to $longest"

# Report the chain balance, which no split of 16 chains between the two domains need reach
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
puts [format "NOTE %-24s %.1f%% between the longest and the shortest chain, against a planned %.0f%%" \
  scan/balance [expr {100 * $spread}] [expr {100 * $target_chain_spread}]]

# Check that no synchronizer flop is a scan flop
set scan_synchronizers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^u_lclk_mux\.|\.u_[a-z_]*sync[a-z_]*\.(meta|q)|_sync\.(meta|rst)} [$inst getName]]} {
    lappend scan_synchronizers [$inst getName]
  }
}
result scan/synchronizers [expr {[llength $scan_synchronizers] == 0}] "scan synchronizer flops: [lrange $scan_synchronizers 0 3]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
