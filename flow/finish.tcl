# Caprera-MLS fill and final views

source flow/platform.tcl
source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count $thread_count

read_platform {SS}
read_db $flow_dir/[expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "fix.odb"}]
set block [ord::get_db_block]

# Fill every row
#
# Plain fillers only, in each threshold flavour, since decap cells placed after routing can break
# spacing to the wires above them and each row takes its own flavour.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check that every supply pin is connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "finish: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# Rename nets that share a name with an instance
#
# The clock tree names each buffer and gate after its output net, and Verilator rejects a netlist
# in which an instance and a net have the same name.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from their instances"

# Write the database, DEF and netlists before any extraction
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v
puts "finish: wrote $flow_dir/final.odb, final.def, final.v and final_pg.v"
