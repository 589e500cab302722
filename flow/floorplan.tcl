# Caprera-MLS floorplan

source flow/platform.tcl
source flow/settings.tcl
set_thread_count $thread_count

# Read the netlist
read_platform SS
read_verilog $flow_dir/synth.v
link_design caprera_mls

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round a length in um to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Sort cells into standard cells and SRAMs
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  } elseif {[$master isBlock]} {
    error "floorplan: unexpected macro [$inst getName] ([$master getName])"
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
puts [format "floorplan: %d SRAMs, %.0f um2 of standard cells, %.0f um2 of SRAM" [llength $srams] $cell_area $sram_area]
if {[llength $srams] != 8} {
  error "floorplan: expected 8 SRAMs, found [llength $srams]"
}

# Take the outline fixed at RTL freeze
#
# It was sized for the utilization target outside the keep-out on the frozen netlist, with the
# core on a 0.216 um by 2.16 um grid, since the row height is 0.27 um and the M4 pitch 0.048 um and
# heights on a 2.16 um grid keep the SRAM pins on track and the SRAM edges on row boundaries.
lassign $keepout_size keepout_width keepout_height
set keepout_in_core [expr {($keepout_width - $core_margin) * ($keepout_height - $core_margin)}]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height - $keepout_in_core)}]
puts [format "floorplan: die %.3f x %.3f um, utilization %.1f%% outside the keep-out" \
  $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Block the keep-out for cells and for every routing layer
set keepout [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] $die_width $die_height]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]
  }
}

# Cut the rows short of the keep-out
set row_limit [um [expr {$keepout_x1 - $macro_halo}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um [expr {$keepout_y1 - $macro_halo}]] || [$box xMax] <= $row_limit} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($row_limit - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}

# Assign each named cell to its region by unit
#
# The west strip holds the cclk units and the three crossing FIFOs, the link strip holds the eight
# links and the reassembly buffer access, and the spine holds the rest of the link-side core. The
# region areas set the x positions of the two SRAM columns.
set region_patterns {
  link {^u_core\.g_link}
  link {^u_core\.u_reassembly_buffer}
  west {^u_(ingress|egress|regfile|traffic_cclk|cmd_fifo|wd_fifo|eg_fifo|config_sync|counter_sync|status_sync|crst_sync|lrst_cclk_sync|cclk_test_mux)\.}
  spine {^u_}
}
proc region_of_name {name} {
  foreach {region pattern} $::region_patterns {
    if {[regexp $pattern $name]} {
      return $region
    }
  }
  return ""
}

set region_of [dict create]
set waiting {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set region [region_of_name [$inst getName]]
  if {$region ne ""} {
    dict set region_of [$inst getName] $region
    lappend waiting $inst
  }
}

# Give unnamed logic the region of the register or named cell that it feeds
#
# Clock, reset and other high-fanout nets are left out, since they join no logic cone.
while {[llength $waiting]} {
  set next {}
  foreach inst $waiting {
    set region [dict get $region_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getITermCount] > 64} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {![dict exists $region_of $source_name] && ![[$source getMaster] isBlock]} {
        dict set region_of $source_name $region
        lappend next $source
      }
    }
  }
  set waiting $next
}

# Add up the area of each region
set region_area [dict create west 0.0 spine 0.0 link 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set region [expr {[dict exists $region_of $name] ? [dict get $region_of $name] : "spine"}]
  dict set region_of $name $region
  dict set region_area $region [expr {[dict get $region_area $region] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict for {region area} $region_area {
  puts [format "floorplan: %-5s region %.0f um2" $region $area]
}

# Set the region widths at equal density, with the keep-out taken from the link strip
set density [expr {$cell_area / ($core_width * $core_height - $keepout_in_core - $sram_area)}]
set west_width [snap_up [expr {max(10, [dict get $region_area west] / ($density * $core_height))}] 0.216]
set link_width [snap_up [expr {([dict get $region_area link] / $density + $keepout_in_core) / $core_height}] 0.216]
set link_width [expr {max($link_width, $keepout_width - $core_margin + $macro_halo)}]
set column_width [snap_up [expr {$sram_width + 2 * $macro_halo}] 0.216]
set write_column_x [expr {$core_margin + $west_width}]
set spine_x [expr {$write_column_x + $column_width}]
set link_x [expr {$die_width - $core_margin - $link_width}]
set reassembly_column_x [expr {$link_x - $column_width}]
set spine_width [expr {$reassembly_column_x - $spine_x}]
puts [format "floorplan: west %.2f, write buffer column %.2f, spine %.2f, reassembly column %.2f, links %.2f um wide" \
  $west_width $column_width $spine_width $column_width $link_width]
if {$spine_width < 10} {
  error "floorplan: the spine is only $spine_width um wide"
}

# Place the SRAMs in two columns of four, mirrored so that their pins face east
#
# Each column is centred on the core height with bank 0 to the south. Heights on the 2.16 um grid
# keep the M4 pins on track.
set stack_height [expr {4 * $sram_height + 3 * $sram_gap}]
set stack_y [snap_down [expr {$core_margin + ($core_height - $stack_height) / 2}] 2.16]
set sram_pitch [snap_up [expr {$sram_height + $sram_gap}] 2.16]
foreach {buffer pattern column_x} [list write {write} $write_column_x reassembly {reassembl} $reassembly_column_x] {
  set banks [lsort -dictionary [lmap inst $srams {
    if {![regexp -nocase $pattern [$inst getName]]} continue
    $inst getName
  }]]
  if {[llength $banks] != 4} {
    error "floorplan: expected four $buffer buffer SRAMs, found [llength $banks]"
  }
  set x [snap_up [expr {$column_x + $macro_halo}] 0.054]
  set y $stack_y
  foreach name $banks {
    place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f MY" $name $x $y]
    set y [expr {$y + $sram_pitch}]
  }
}

# Check the SRAM placement
set core_box [$block getCoreArea]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMax] > [um $keepout_x1] && [$box yMax] > [um $keepout_y1]} {
    error "floorplan: [$inst getName] enters the keep-out"
  }
  if {[$inst getOrient] ne "MY"} {
    error "floorplan: [$inst getName] does not face east"
  }
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins by interface
#
# Each link owns one band of the east edge below the keep-out, link 0 to the south. The manager
# streams take the west edge, write cells to the north, egress to the south. The link clocks enter
# on the north edge just west of the keep-out, and cclk, scan, the resets and the register port on
# the south edge under the west strip and the write buffer column.
#
# Each data pin gets a window of its own, in bit order along its band, so that its port register
# sits beside it. Left to the pin placer, the 591 west pins of run r21 crowded into 58 um beside the
# logic that they reach, and the port registers and hold buffers behind them crowded with them.
proc spread_pins {side names low high} {
  set step [expr {($high - $low) / [llength $names]}]
  set position $low
  foreach name $names {
    set_io_pin_constraint -pin_names [list $name] -region [format "%s:%.3f-%.3f" $side $position [expr {$position + $step}]]
    set position [expr {$position + $step}]
  }
}

# Name a bus's ports from bit low to bit high
proc bus_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set band_bottom [expr {$core_margin + 0.5}]
set band_top [expr {$keepout_y1 - $macro_halo}]
set band_height [expr {($band_top - $band_bottom) / 8}]
for {set link 0} {$link < 8} {incr link} {
  set low [expr {64 * $link}]
  set names [concat "tx_ctl\[$link\]" [bus_bits tx_data $low [expr {$low + 63}]] \
    "rx_ctl\[$link\]" [bus_bits rx_data $low [expr {$low + 63}]]]
  set y1 [expr {$band_bottom + $link * $band_height}]
  spread_pins right $names $y1 [expr {$y1 + $band_height - 0.5}]
}

# Egress to the south, read requests in the middle, write cells to the north
set west_names [concat \
  [bus_bits eg_data 0 255] [bus_bits eg_queue 0 4] {eg_last eg_error eg_valid eg_ready} \
  [bus_bits rd_queue 0 4] [bus_bits rd_addr 0 29] {rd_valid rd_ready} \
  {wr_valid wr_ready wr_last} [bus_bits wr_addr 0 29] [bus_bits wr_data 0 255]]
set west_ports [get_ports {eg_* rd_* wr_*}]
if {[llength $west_names] != [llength $west_ports]} {
  error "floorplan: [llength $west_names] west pins named, [llength $west_ports] ports"
}
spread_pins left $west_names [expr {$core_margin + 0.5}] [expr {$die_height - $core_margin - 0.5}]

set_io_pin_constraint -pin_names {lclk_a lclk_b} \
  -region [format "top:%.3f-%.3f" [expr {$keepout_x1 - 12}] [expr {$keepout_x1 - 2}]]
set_io_pin_constraint -pin_names {cclk scan_clk crst_n lrst_n reg_* scan_*} \
  -region [format "bottom:%.3f-%.3f" $core_margin $spine_x]

place_pins -hor_layers $pin_layers_east_west -ver_layers $pin_layers_north_south -corner_avoidance 2

# Keep the SRAMs where they are
foreach inst $srams {
  $inst setPlacementStatus LOCKED
}

write_db $flow_dir/floorplan.odb
puts "floorplan: wrote $flow_dir/floorplan.odb"
