# Caprera-MLS power grid

source flow/platform.tcl
source flow/settings.tcl
set_thread_count $thread_count

read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, and M7 straps that carry the block's supply pins
#
# The M6 to M7 vias are spread to 78 nm because the default cut pitch breaks the V6 spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Reach the SRAM supply pins on M4 from the M5 straps that cross them
#
# The core grid leaves out its vias within the halo, and with the halo on all four sides the rail
# along the halo's lower edge, which the row below an SRAM uses, had no via to the straps for 43 um
# (x 105 to 148 um under reassembly bank 0): sign-off of run r17 read a 4.45% VSS drop there
# against 3%. The halo stays on the sides, where the SRAM's pins are; the placement halo keeps cells
# out of the rows above and below as before.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check that no supply shape enters the keep-out
lassign $keepout_size keepout_width keepout_height
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - round($keepout_width * $dbu)}]
set keepout_y [expr {[$die yMax] - round($keepout_height * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
        error "pdn: a $net_name shape at [$box xMin] [$box yMin] enters the keep-out"
      }
    }
  }
}

# Check that every supply pin is connected and that each grid reaches every instance
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $flow_dir/pdn.odb
puts "pdn: wrote $flow_dir/pdn.odb"
