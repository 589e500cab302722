# Scan chain check

set odb_file [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "build/flow/final.odb"}]
set exclude_file [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "build/flow/scan_exclude.txt"}]
set report_dir [expr {[info exists ::env(SCAN_REPORT_DIR)] ? $::env(SCAN_REPORT_DIR) : "build/checks/scan"}]
set fault [expr {[info exists ::env(FAULT)] && $::env(FAULT) eq "1"}]

# Place chains 0 to 2 on cclk and the rest on the link clock, as the port constraints do
set chain_count 16
set cclk_chains {0 1 2}
set length_spread_limit 0.10

set failures {}
proc fault_found {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 40} {
    puts "check-scan-chains: ERROR $message"
  }
}

proc finish {verdict detail} {
  puts "check-scan-chains: $verdict $detail"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Name without the escapes that the database keeps for brackets
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Cells that pass a signal on from pin A, and whether they invert it
proc pass_cell {master_name} {
  if {[regexp {^(INV|CKINV)} $master_name]} {
    return invert
  }
  if {[regexp {^(BUF|HB)} $master_name]} {
    return buffer
  }
  return ""
}

# Follow a net back through buffers and inverters to its source
#
# The result is {kind object inversions cells}, where kind is port, flop (the object is the
# driving instance) or stop (the object describes the cell or fault that ended the walk).
proc trace_back {net} {
  set inversions 0
  set cells 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list stop "an unconnected pin" $inversions $cells]
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $ports] + [llength $drivers] != 1} {
      return [list stop "net [$net getName] with [expr {[llength $ports] + [llength $drivers]}] drivers" $inversions $cells]
    }
    if {[llength $ports]} {
      return [list port [lindex $ports 0] $inversions $cells]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
      return [list flop $inst $inversions $cells]
    }
    set kind [pass_cell $master_name]
    set input [$inst findITerm A]

    # Pass a scan output gate whose other input comes from scan_mode
    if {[string match AND2* $master_name]} {
      lassign [trace_back [[$inst findITerm B] getNet]] gate_kind gate_source
      if {$gate_kind eq "port" && $gate_source eq "scan_mode"} {
        set kind buffer
      }
    }
    if {$kind eq "" || $input eq "NULL"} {
      return [list stop "[plain_name $inst] ($master_name)" $inversions $cells]
    }
    incr cells
    if {$kind eq "invert"} {
      incr inversions
    }
    set net [$input getNet]
  }
  return [list stop "a path of more than 64 cells" $inversions $cells]
}

# Follow a clock pin back through the tree buffers and clock gates to its root
#
# The root is cclk or lclk at the test multiplexers, or the port that drives a clock directly.
set root_of_net [dict create]
proc clock_root {iterm} {
  set net [$iterm getNet]
  set visited {}
  set root none
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    if {[dict exists $::root_of_net $net]} {
      set root [dict get $::root_of_net $net]
      break
    }
    lappend visited $net
    set port [lindex [$net getBTerms] 0]
    if {$port ne "" && [$port getIoType] eq "INPUT"} {
      set root "port [$port getName]"
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    if {[string match u_cclk_test_mux.* $name]} {
      set root cclk
      break
    }
    if {[string match u_lclk_test_mux.* $name]} {
      set root lclk
      break
    }
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[pass_cell $master_name] ne ""} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root "none ($name)"
      break
    }
  }
  foreach net $visited {
    dict set ::root_of_net $net $root
  }
  return $root
}

# Walk one chain from scan_out back to scan_in
#
# Each net has one driver, so the walk from the output is unique, where a walk forward from a QN
# would have to pick the scan input among the functional loads. The stages come back in shift
# order, first flop first.
proc walk_chain {block chain} {
  set stages {}
  set inversions 0
  set cells 0
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    fault_found "chain $chain: no port scan_out\[$chain\]"
    return [list {} 0 0 0]
  }
  set net [$bterm getNet]
  set seen [dict create]
  while 1 {
    lassign [trace_back $net] kind object path_inversions path_cells
    incr inversions $path_inversions
    incr cells $path_cells
    if {$kind eq "port"} {
      if {$object ne "scan_in\[$chain\]"} {
        fault_found "chain $chain: starts at $object instead of scan_in\[$chain\]"
        return [list [lreverse $stages] $inversions $cells 0]
      }
      return [list [lreverse $stages] $inversions $cells 1]
    }
    if {$kind eq "stop"} {
      set where [expr {[llength $stages] ? "before [plain_name [lindex $stages end]]" : "at scan_out\[$chain\]"}]
      fault_found "chain $chain: the walk $where ends on $object"
      return [list [lreverse $stages] $inversions $cells 0]
    }
    set name [plain_name $object]
    set master_name [[$object getMaster] getName]
    if {![string match SDFH* $master_name]} {
      set role [expr {[dict exists $::synchronizers $name] ? "synchronizer flop" : "flop without a scan input"}]
      if {[dict exists $::first_stages $name]} {
        set role "synchronizer first stage"
      }
      set where [expr {[llength $stages] ? "feeds [plain_name [lindex $stages end]]" : "feeds scan_out\[$chain\]"}]
      fault_found "chain $chain: $role $name ($master_name) $where"
      return [list [lreverse $stages] $inversions $cells 0]
    }
    if {[dict exists $seen $name]} {
      fault_found "chain $chain: loops back to $name"
      return [list [lreverse $stages] $inversions $cells 0]
    }
    dict set seen $name 1
    lappend stages $object
    set net [[$object findITerm SI] getNet]
  }
}

# Read the database
puts "check-scan-chains: $odb_file"
if {![file exists $odb_file]} {
  finish FAIL "$odb_file does not exist"
}
if {![file exists $exclude_file]} {
  finish FAIL "$exclude_file does not exist"
}
if {[catch {read_db $odb_file} message]} {
  finish FAIL "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
file mkdir $report_dir

# Read the synchronizer flops, which must stay out of the chains
set synchronizers [dict create]
set exclude_channel [open $exclude_file]
foreach line [split [read $exclude_channel] \n] {
  if {$line ne ""} {
    dict set synchronizers [regsub {^[^/]*/} $line ""] 1
  }
}
close $exclude_channel

# Find the scan flops and the synchronizer first stages
#
# A first stage samples a signal from another clock or a constant, where a later stage takes the
# QN of a flop on its own clock, through an inverter at most.
set scan_flops {}
set first_stages [dict create]
set synchronizer_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
    continue
  }
  set name [plain_name $inst]
  if {![dict exists $synchronizers $name] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  incr synchronizer_flops
  lassign [trace_back [[$inst findITerm D] getNet]] kind source
  if {$kind ne "flop" || [clock_root [$source findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} {
    dict set first_stages $name 1
  }
}
puts "check-scan-chains: [llength $scan_flops] scan flops, $synchronizer_flops synchronizer flops,\
  [dict size $first_stages] of them first stages"
if {[llength $scan_flops] == 0} {
  finish FAIL "no scan flops in $odb_file"
}

# Swap two flops between a cclk chain and a link clock chain in memory, to show the check failing
#
# The database on disk is never written. Each flop takes the other's scan input, and the flop after
# each takes the other's output net, so both chains keep their lengths and each holds one flop of
# the wrong clock.
if {$fault} {
  set cclk_stages [lindex [walk_chain $block 1] 0]
  set lclk_stages [lindex [walk_chain $block 8] 0]
  set position [expr {min([llength $cclk_stages], [llength $lclk_stages]) / 2}]
  set cclk_flop [lindex $cclk_stages $position]
  set lclk_flop [lindex $lclk_stages $position]
  set cclk_next [lindex $cclk_stages [expr {$position + 1}]]
  set lclk_next [lindex $lclk_stages [expr {$position + 1}]]
  if {$cclk_next eq "" || $lclk_next eq ""} {
    finish FAIL "FAULT=1 found no pair of flops to swap"
  }
  foreach {first second} [list $cclk_flop $lclk_flop $cclk_next $lclk_next] {
    set first_pin [$first findITerm SI]
    set second_pin [$second findITerm SI]
    set first_net [$first_pin getNet]
    set second_net [$second_pin getNet]
    $first_pin disconnect
    $second_pin disconnect
    $first_pin connect $second_net
    $second_pin connect $first_net
  }
  puts "check-scan-chains: FAULT=1, [plain_name $cclk_flop] (chain 1) and [plain_name $lclk_flop] (chain 8)\
    swapped in memory"

  # Gate chain 0's scan output with scan_en in place of scan_mode
  set gate [$block findInst scan_out_gate_0]
  if {$gate ne "NULL"} {
    set gate_pin [$gate findITerm B]
    $gate_pin disconnect
    $gate_pin connect [[$block findBTerm scan_en] getNet]
    puts "check-scan-chains: FAULT=1, scan_out_gate_0 gated by scan_en in memory"
  }
}

# Walk every chain and record its flops and clocks
set on_chain [dict create]
set table {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [walk_chain $block $chain] stages inversions cells complete
  set domains [dict create]
  foreach inst $stages {
    set name [plain_name $inst]
    if {[dict exists $on_chain $name]} {
      fault_found "$name is on chain [dict get $on_chain $name] and on chain $chain"
    }
    dict set on_chain $name $chain
    dict lappend domains [clock_root [$inst findITerm CLK]] $name
  }
  set expected [expr {$chain in $cclk_chains ? "cclk" : "lclk"}]
  set domain_text [join [lmap {domain members} $domains {format "%s %d" $domain [llength $members]}] ", "]
  foreach {domain members} $domains {
    if {$domain ne $expected} {
      set count [llength $members]
      fault_found "chain $chain: $count [expr {$count == 1 ? "flop" : "flops"}] on $domain instead of $expected, first [lindex $members 0]"
    }
  }

  # Each stage inverts once, and the cells inserted between stages must add no inversion
  set length [llength $stages]
  if {$complete && ($inversions % 2) != 0} {
    fault_found "chain $chain: $inversions inverters between its stages, an odd count"
  }
  set first [expr {$length ? [plain_name [lindex $stages 0]] : "-"}]
  set last [expr {$length ? [plain_name [lindex $stages end]] : "-"}]
  lappend lengths $length
  lappend table [list $chain $length $domain_text $expected [expr {($length + $inversions) % 2 ? "yes" : "no"}] \
    $cells $first $last]
  puts [format "check-scan-chains: chain %2d, %4d flops, %s, %d buffers and inverters" $chain $length $domain_text $cells]
}

# Check that every scan flop is on exactly one chain
set missing {}
foreach inst $scan_flops {
  if {![dict exists $on_chain [plain_name $inst]]} {
    lappend missing [plain_name $inst]
  }
}
if {[llength $missing]} {
  fault_found "[llength $missing] scan flops on no chain, first [join [lrange $missing 0 2] {, }]"
}

# Check that no synchronizer flop is a scan flop
foreach inst $scan_flops {
  if {[dict exists $synchronizers [plain_name $inst]]} {
    fault_found "synchronizer flop [plain_name $inst] is a scan flop"
  }
}

# Check the scan enable of every scan flop
set loose_enables 0
set enable_source [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if {![dict exists $enable_source $net]} {
    dict set enable_source $net [trace_back $net]
  }
  lassign [dict get $enable_source $net] kind object
  if {$kind ne "port" || $object ne "scan_en"} {
    incr loose_enables
    if {$loose_enables == 1} {
      fault_found "SE of [plain_name $inst] does not come from scan_en"
    }
  }
}
if {$loose_enables > 1} {
  fault_found "$loose_enables scan flops in all have SE away from scan_en"
}

# Judge the balance, allowing the longest chain 10% over the shortest
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
if {$spread > $length_spread_limit} {
  fault_found [format "chain lengths %d to %d differ by %.1f%% of the shortest, over %.0f%%" \
    $shortest $longest [expr {100 * $spread}] [expr {100 * $length_spread_limit}]]
}

# Write the table
set report_file $report_dir/chains_[file rootname [file tail $odb_file]][expr {$fault ? "_fault" : ""}].txt
set report [open $report_file w]
puts $report "Scan chains of $odb_file[expr {$fault ? ", two flops swapped by FAULT=1" : ""}]"
puts $report ""
set row_format "%-5s %-6s %-20s %-8s %-7s %-5s %-60s %s"
puts $report [format $row_format chain length clock expected inverts cells "first flop" "last flop"]
foreach row $table {
  puts $report [format $row_format {*}$row]
}
puts $report ""
puts $report [format "%d scan flops on chains of %d to %d flops (%.1f%% of the shortest apart, limit %.0f%%)" \
  [dict size $on_chain] $shortest $longest [expr {100 * $spread}] [expr {100 * $length_spread_limit}]]
puts $report "[llength $failures] faults"
foreach message $failures {
  puts $report "  $message"
}
puts $report ""
puts $report "Synchronizer first stages, kept out of every chain"
foreach name [lsort [dict keys $first_stages]] {
  puts $report "  $name"
}
close $report
puts "check-scan-chains: table in $report_file"

if {[llength $failures]} {
  finish FAIL "[llength $failures] faults, first: [lindex $failures 0]"
}
finish PASS [format "%d chains, %d scan flops, lengths %d to %d (%.1f%% apart), each chain on one clock" \
  $chain_count [llength $scan_flops] $shortest $longest [expr {100 * $spread}]]
