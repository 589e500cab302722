# ASAP7 platform files

set platform_dir /opt/orfs/flow/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# Liberty files of one threshold flavour at one corner (SS, FF or TT)
proc cell_libs {vt corner} {
  global nldm_dir
  set files {}
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $nldm_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib.gz
  }
  lappend files $nldm_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef $platform_dir/lef/fakeram7_64x256.lef
set sram_lib $nldm_dir/fakeram7_64x256.lib

# Cells that no stage may use: the platform's congestion list, plus flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx*}

# Read the technology, the cells and the SRAM, with Liberty at each named corner
proc read_platform {corners} {
  global tech_lef cell_lefs sram_lef sram_lib dont_use_cells
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
      foreach lib [cell_libs $vt $corner] {
        read_liberty {*}$corner_args $lib
      }
    }
    read_liberty {*}$corner_args $sram_lib
  }
}

# Stop the stage when a message that the flow treats as fatal was logged
proc stop_on_messages {log_text patterns what} {
  foreach pattern $patterns {
    set hits [regexp -all -inline -line "^.*$pattern.*$" $log_text]
    if {[llength $hits]} {
      puts [join $hits \n]
      error "$what: [llength $hits] line(s) match '$pattern'"
    }
  }
}
