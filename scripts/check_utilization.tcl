# Caprera-MLS utilization check

set odb_file [expr {[info exists ::env(UTILIZATION_ODB)] ? $::env(UTILIZATION_ODB) : "build/flow/final.odb"}]
set start_file [expr {[info exists ::env(UTILIZATION_START_ODB)] ? $::env(UTILIZATION_START_ODB) : "build/flow/floorplan.odb"}]
set report_dir [expr {[info exists ::env(UTILIZATION_DIR)] ? $::env(UTILIZATION_DIR) : "build/checks/utilization"}]
file mkdir $report_dir

# Figures of the specification
#
# The die is sized so that the synthesized cells and the SRAMs fill 54% of the core outside the
# keep-out. The core height is rounded up to whole SRAM pin grids (2.16 um), which takes the figure
# up to half a point lower, so one point either side is accepted.
set target_utilization 54.0
set utilization_tolerance 1.0
set keepout_size {30 40}

# Judge the finished layout as if it were the starting netlist, when FAULT is 1
#
# Scan, the clock trees and repair have grown the cells since the floorplan, so the die looks sized
# too small for them and the check must fail.
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "1"} {
  set start_file $odb_file
  puts "utilization: FAULT=1, $odb_file taken as the starting netlist"
}
puts "utilization: $odb_file, starting netlist $start_file"

foreach file [list $odb_file $start_file] {
  if {![file exists $file]} {
    puts "utilization: FAIL $file does not exist"
    exit 1
  }
}

# Measure the die, the core and the cells of a database
#
# Fill, decap and tap cells count as free area. The keep-out is the die's north-east corner, and only
# its part inside the core is taken off.
proc measure {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign $::keepout_size keepout_width keepout_height
  set keepout_x [expr {[$die xMax] / $dbu - $keepout_width}]
  set keepout_y [expr {[$die yMax] / $dbu - $keepout_height}]
  set overlap_width [expr {max(0.0, min([$core xMax] / $dbu, [$die xMax] / $dbu) - max([$core xMin] / $dbu, $keepout_x))}]
  set overlap_height [expr {max(0.0, min([$core yMax] / $dbu, [$die yMax] / $dbu) - max([$core yMin] / $dbu, $keepout_y))}]

  set cell_area 0.0
  set cells 0
  set sram_area 0.0
  set srams 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set type [$master getType]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
      incr srams
    } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      incr skipped
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }

  set figures [dict create \
    die_width [expr {[$die dx] / $dbu}] die_height [expr {[$die dy] / $dbu}] \
    core_width [expr {[$core dx] / $dbu}] core_height [expr {[$core dy] / $dbu}] \
    keepout_area [expr {$overlap_width * $overlap_height}] \
    cells $cells cell_area $cell_area srams $srams sram_area $sram_area skipped $skipped]
  dict set figures die_area [expr {[dict get $figures die_width] * [dict get $figures die_height]}]
  dict set figures core_area [expr {[dict get $figures core_width] * [dict get $figures core_height]}]
  dict set figures free_area [expr {[dict get $figures core_area] - [dict get $figures keepout_area]}]
  dict set figures utilization [expr {100.0 * ($cell_area + $sram_area) / [dict get $figures free_area]}]
  odb::dbDatabase_destroy $db
  return $figures
}

# Measure the starting netlist and the judged layout
set start [measure $start_file]
puts [format "utilization: starting netlist %d cells, %.0f um2, and %d SRAMs, %.0f um2" \
  [dict get $start cells] [dict get $start cell_area] [dict get $start srams] [dict get $start sram_area]]
set layout [measure $odb_file]
puts [format "utilization: layout %d cells, %.0f um2, and %d SRAMs, %.0f um2 (%d fill, decap and tap cells left out)" \
  [dict get $layout cells] [dict get $layout cell_area] [dict get $layout srams] [dict get $layout sram_area] [dict get $layout skipped]]

# Write the figures
set report [open $report_dir/utilization.txt w]
puts $report "Utilization of the core outside the keep-out\n"
puts $report "Layout: $odb_file\nStarting netlist: $start_file\n"
puts $report [format "%-34s %12s %12s" Figure Starting Layout]
foreach {key label format} {
  die_width "Die width (um)" %.3f
  die_height "Die height (um)" %.3f
  die_area "Die area (um2)" %.1f
  core_width "Core width (um)" %.3f
  core_height "Core height (um)" %.3f
  core_area "Core area (um2)" %.1f
  keepout_area "Keep-out inside the core (um2)" %.1f
  free_area "Core outside the keep-out (um2)" %.1f
  cells "Standard cells" %d
  cell_area "Standard cell area (um2)" %.1f
  srams "SRAMs" %d
  sram_area "SRAM area (um2)" %.1f
  utilization "Utilization (%)" %.2f
} {
  puts $report [format "%-34s %12s %12s" $label [format $format [dict get $start $key]] [format $format [dict get $layout $key]]]
}
foreach {name figures} [list "Starting netlist" $start Layout $layout] {
  puts [format "utilization: %s die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%.1f um2), %.1f um2 outside the keep-out" \
    [string tolower $name] [dict get $figures die_width] [dict get $figures die_height] [dict get $figures die_area] \
    [dict get $figures core_width] [dict get $figures core_height] [dict get $figures core_area] [dict get $figures free_area]]
}

# Judge the starting utilization and the die it was sized on
set faults {}
set starting [dict get $start utilization]
if {abs($starting - $target_utilization) > $utilization_tolerance} {
  lappend faults [format "starting utilization %.2f%% is not within %.0f point of %.0f%%" $starting $utilization_tolerance $target_utilization]
}
foreach key {die_width die_height core_width core_height} {
  if {abs([dict get $start $key] - [dict get $layout $key]) > 0.001} {
    lappend faults [format "%s is %.3f um in the layout and %.3f um at the start" \
      [string map {_ " "} $key] [dict get $layout $key] [dict get $start $key]]
  }
}
if {[dict get $layout srams] != 8 || [dict get $start srams] != 8} {
  lappend faults "expected 8 SRAMs, found [dict get $start srams] at the start and [dict get $layout srams] in the layout"
}
puts $report [format "\nThe specification's starting utilization is %.0f%%, accepted within %.0f point. The layout's figure is the\ncells after scan, clock trees and repair, and has no limit of its own." \
  $target_utilization $utilization_tolerance]
foreach item $faults {
  puts $report "Fault: $item"
}
close $report

set summary [format "starting %.2f%% against %.0f%%, layout %.2f%%, die %.3f x %.3f um" $starting $target_utilization \
  [dict get $layout utilization] [dict get $layout die_width] [dict get $layout die_height]]
if {[llength $faults]} {
  puts "utilization: FAIL [join $faults {, }]; $summary"
  exit 1
}
puts "utilization: PASS $summary"
