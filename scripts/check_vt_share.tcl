# SLVT share of standard cells

# Read the database named by VT_ODB (default: the placed database)
set odb_file [expr {[info exists ::env(VT_ODB)] ? $::env(VT_ODB) : "build/flow/place.odb"}]
set limit_pct 28.0
if {![file exists $odb_file]} {
  puts "vt_share: FAIL, $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every RVT cell to SLVT in memory, to show the check failing, when FAULT is 1
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "1"} {
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_R$} $master_name -> base]} continue
    set slvt [$db findMaster ${base}_SL]
    if {$slvt eq "NULL"} continue
    $inst swapMaster $slvt
    incr swapped
  }
  puts "vt_share: FAULT=1, $swapped RVT cells swapped to SLVT in memory"
}

# Count standard cells by threshold flavour, taps and macros aside
set counts [dict create SLVT 0 LVT 0 RVT 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set master_name [$master getName]
  if {[string match TAPCELL* $master_name]} continue
  incr total
  if {[string match *_SL $master_name]} {
    dict incr counts SLVT
  } elseif {[string match *_L $master_name]} {
    dict incr counts LVT
  } elseif {[string match *_R $master_name]} {
    dict incr counts RVT
  } else {
    puts "vt_share: FAIL, cell [$inst getName] of $master_name has no known flavour"
    exit 1
  }
}
if {$total == 0} {
  puts "vt_share: FAIL, no standard cells in $odb_file"
  exit 1
}

# Judge the SLVT share
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "vt_share: %d cells, SLVT %d, LVT %d, RVT %d" $total \
  [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT]]
if {$share > $limit_pct} {
  puts [format "vt_share: FAIL, SLVT share %.1f%% is over %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "vt_share: PASS, SLVT share %.1f%% (limit %.0f%%)" $share $limit_pct]
