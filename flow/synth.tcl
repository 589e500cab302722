# Caprera-MLS synthesis

yosys -import
source flow/platform.tcl
source flow/settings.tcl

set rtl_files [concat rtl/mls_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/mls_pkg.sv]]]
puts "synth: [llength $rtl_files] RTL files"

# Unpack the slow-corner Liberty files, which ABC reads uncompressed
file mkdir $flow_dir/lib
set libs {}
foreach source [concat [cell_libs LVT SS] [cell_libs RVT SS]] {
  set target $flow_dir/lib/[file rootname [file tail $source]]
  if {[file extension $source] ne ".gz"} {
    set target $flow_dir/lib/[file tail $source]
  }
  exec gzip -dcf $source > $target
  lappend libs $target
}

# Read the kit cells and the SRAM as black boxes
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $sram_lib

# Read the RTL
read_slang --keep-hierarchy --top caprera_mls {*}$rtl_files
hierarchy -check -top caprera_mls

# Mark the synchronizer flops, which stay out of the scan chains
setattr -set scan_exclude 1 mls_sync*/t:* mls_reset_sync*/t:* mls_clock_mux*/t:*

# Synthesize flat, leaving the mapping to the Liberty ABC run below
synth -flatten -noabc -top caprera_mls
opt_clean -purge

# Gate the clock of every wide register group that shares an enable
#
# ASAP7 has no enable flop, so each enable would otherwise cost a multiplexer per bit. Narrow groups
# keep their multiplexers, because each gate starts a subtree of its own, and hundreds of gates on
# a few flops each left the trees of run r07 190 ps apart. The test enable of each gate is tied low
# here and joined to scan_en when the scan flops go in.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_bits

# Keep register names, one bit each
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops to LVT cells that have a scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lsearch -inline $libs *SEQ_LVT*] {*}$dont_use_args
opt

# Map logic for delay at the 1000 ps period
setundef -zero
set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -D 1000 -constr $flow_dir/abc.constr {*}$lib_args {*}$dont_use_args
opt_clean -purge

# Tie constants
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# Buffer ports that would otherwise be joined by assignments
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Check and report
check -assert -mapped
tee -q -o $flow_dir/synth_stat.txt stat {*}$lib_args -liberty $sram_lib
set stat_text [read [set stat_file [open $flow_dir/synth_stat.txt]]]
close $stat_file
regexp {(\d+)\s+\S+\s+cells} $stat_text -> cell_count
regexp {Chip area for module[^:]*:\s*([0-9.]+)} $stat_text -> cell_area
puts "synth: $cell_count cells, $cell_area um2 with the SRAMs"
select -write $flow_dir/scan_exclude.txt a:scan_exclude

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
puts "synth: wrote $flow_dir/synth.v"
