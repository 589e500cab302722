# Caprera-MLS cell count by kind

# Sort an instance into the kind of cell that it is, by its cell and the name its stage gave it
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    FILLER* { return fill }
    TAPCELL* { return tap }
    DECAP* { return decap }
    TIEHI* - TIELO* { return tie }
  }
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  switch -regexp -- $name {
    {^clktree_balance} { return "clock balance" }
    {^clktree_scan_delay} { return "clock balance" }
    {^clktree_} { return "clock tree" }
    {_split[0-9]+$} { return "split clock gate" }
    {^tree_scan_en} { return "scan enable tree" }
    {^hold[0-9]+$} { return "hold buffer" }
    {^(wire|max_length|fanout|load_slew)[0-9]+$} { return "slew and load buffer" }
    {^(rebuffer|split|gate)[0-9]+$} { return "setup buffer" }
    {^(input|output)[0-9]+$} { return "port buffer" }
  }
  return synthesized
}

# Count the database
set odb_file [expr {[info exists ::env(COUNT_ODB)] ? $::env(COUNT_ODB) : "build/flow/final.odb"}]
if {![file exists $odb_file]} {
  puts "count_cells: $odb_file does not exist"
  exit 1
}
read_db $odb_file
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set kind [cell_kind $inst]
  dict incr counts $kind
  if {$kind ne "fill"} {
    incr total
  }
}
puts "count_cells: $odb_file"
foreach kind {synthesized sram "split clock gate" "clock tree" "clock balance" "scan enable tree" "port buffer" "setup buffer" "slew and load buffer" "hold buffer" tie tap decap fill} {
  puts [format "  %-22s %8d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts [format "  %-22s %8d" "all but fill" $total]
